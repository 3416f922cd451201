.. ----------------------------------------------------------------------
.. plan.rst  Implementation plan, floorplan and clocking of IAPETUS-SF
.. ----------------------------------------------------------------------

================================
IAPETUS-SF Implementation Plan
================================

1 Design
========

IAPETUS-SF is the coarse-vector snoop filter of one home node in a 64-core
server processor. The processor has 32 home nodes, and each filter tracks
which of 32 caching agents (core pairs) may hold a line of its share of
memory. The filter orders the requests to one line, sends the snoops that a
request needs, collects their responses and returns one completion for each
request.

Requests arrive from the mesh stop on a 96-bit credit-based request
channel. Snoops leave on a 64-bit channel and completions on a 48-bit
channel, both flow-controlled by credits from the mesh stop. Configuration,
status, memory BIST and power control sit behind a 32-bit AHB-Lite slave on
the fabric clock.

The block is implemented in ASAP7 at 850 MHz as one top level and four
copies of one hardened bank partition. The top holds a 32-entry tracker and
steers each request by region to one of the four banks. A bank keeps, for
each of its 256 sets, eight precise ways (line tag, 32-bit sharer vector,
state and age) and two coarse ways, each of which records a 1 KB region
with one bit per group of four agents. When a set fills, the bank merges
one region's precise entries into a coarse entry instead of evicting them.
The four partitions sit on a separate rail (VDD_SF), which the package
regulator drops when all cores are in package idle with their caches flushed.
The top stays on VDD and keeps answering I/O-coherent requests.

The first synthesis (``make synth-bank`` and ``make synth-top``) gave
8,402 cells (1,604 registers) for a bank and 21,545 cells (5,557 registers)
for the top's own logic, against the specification's limits of 40,000 and
36,000. The bank is far below the planned 20,000 cells, so the planned size
is corrected and nothing is added. The top is above its estimate of 18,000
cells, because each tracker entry keeps 46 bits of fields and a 24-bit
eviction tag, matched by three banks of comparators, and it stays inside
its limit. The whole design is therefore about 8,400 x 4 + 21,500 = 55,000
cells before scan, the clock tree and repair, with 27 SRAM macros. The
number of precise ways per set moves the size most, and it stays at the
planned 8 (section 4).

Ports, message formats, registers, the power sequence, memory test, resets
and the order of requests that meet on one address or resource are
specified in the IAPETUS-SF Interface Specification, and this plan does not
repeat them.

2 Levels and Names
==================

The names in the table below are used by the sign-off limits and the
constraints, and they must be kept exactly.

==================================== =========================================
Item                                 Name
==================================== =========================================
Top level and its configuration      ``iapetus_sf``
Bank partition and its configuration ``sf_bank``, instances ``u_bank0`` to ``u_bank3``
Functional clock                     ``clk``, 1176 ps
Fabric clock                         ``hclk``, 2500 ps, asynchronous to ``clk``
Resets, active low                   ``rst_n`` (clk domain), ``hresetn`` (hclk domain)
Top modes                            ``func`` (banks on), ``banks_off``, ``shift``
Partition modes                      ``func``, ``shift``
Supplies                             ``VDD`` (top), ``VDD_SF`` (partitions), ``VSS``
Port prefixes                        ``req_``, ``snp_``, ``cmp_`` (mesh), ``ahb_`` (AHB-Lite), ``pwr_`` (regulator), ``scan_`` and ``test_mode`` (test)
==================================== =========================================

Bank ``k`` is the instance ``u_bank<k>`` and serves the addresses whose
bits [11:10] equal ``k``.

3 Units and Pipeline
====================

3.1 Units
---------

The units are listed in the table below in the order a request passes them.

================= ========== ==================================================
Unit              Level      Function
================= ========== ==================================================
Ingress           top        Request input register, decode, credit return, ``req_link_active``
Tracker           top        32 entries, line and region match over all entries in one cycle, attributes in two 32x46 macros
Steering          top        One issue queue per bank, set-busy check, one bank start per edge, bank root clock enables
Isolation clamps  top        One AND gate on each partition output, enabled from an always-on register
Snoop engine      top        Expands sharers, groups and region invalidations into snoops, 64x64 snoop queue, response counting
Completion        top        Builds the 48-bit completion and arbitrates the completion channel
AHB-Lite slave    top        Configuration, status, error log, memory test and power control registers, on ``hclk``
Power sequencer   top        Banks-off entry and wake, isolation, bank reset and clock enables, ``pwr_sf_en`` and ``pwr_good``
BIST              top, bank  March C- test of each macro, started and read over AHB-Lite
Lookup pipeline   bank       Reads six macros, compares line and region tags over all ways, rewrites the set
Merge             bank       Folds one region's precise ways into a coarse entry when the set is full
Init              bank       Clears all 256 sets after reset and after a memory test
================= ========== ==================================================

3.2 Bank set
------------

The physical address is 44 bits, a line is 64 bytes and a region is 1 KB
(16 lines). Address bits [11:10] select the bank and bits [19:12] the set,
so all lines of a region fall in one set of one bank. The mesh selects the
home node from bits above the region offset, and the filter therefore
stores the full tag.

A set is 512 bits wide across the four 256x128 macros of a bank. A precise
way is 64 bits (28-bit line tag, 32-bit sharer vector, 2-bit state and
2-bit age), and eight ways fill the set. A coarse way is 34 bits, one in
each 256x34 macro (24-bit region tag, 8 group bits, valid and age).

When a miss finds the set full, the bank merges a region in the same
access. It ORs the sharer vectors of all ways of that region into group
bits, writes a coarse entry and frees those ways. When both coarse ways
hold other regions, the older coarse entry is evicted and its region and
group bits return with the result. The entry of the request that caused the
eviction then sends region invalidation snoops to those groups and
completes only after all responses have arrived.

3.3 Pipeline
------------

A request is accepted into the ingress register, matched against the
tracker and issued to one bank. The bank never stalls after its input
register, so its latency is fixed. The top carries the issued entry number
beside the bank pipeline and uses it to read the request attributes when
the result arrives. The table below counts clock edges from acceptance for
an uncontended request.

==== ====== ======== ==========================================================
Edge Level  Stage    Action
==== ====== ======== ==========================================================
0    top    Ingress  Request accepted into the ingress register
1    top    Tracker  Line and region match over 32 entries, allocation registered
2    top    Steering Bank issue register
3    bank   B0       Access registered at the partition input
4    bank   B1       Six macros read
5    bank   B2       Read data registered with the line tag compares over eight ways and the region tag compares over eight precise and two coarse ways
6    bank   B3       Decision (hit kind, sharers or groups, victim) and new set registered, result at the partition output
7    bank   B4       New set written to the macros
7    top    Result   Result registered after the clamps, attribute macros read from the issued entry number
8    top    Output   First snoop (snoop queue bypassed when empty) or completion at the output register
==== ====== ======== ==========================================================

Steering starts at most one bank access per edge over all four banks. At
most one result therefore returns on any edge, and the attribute macros,
which have a single read port, are read once per edge at most.

A bank takes one access every two cycles, and a start is refused one or
three edges after another start in the same bank. A start three edges later
would read the single-port macros on the edge of the earlier access's
write. An idle bank starts on any edge.

3.4 Set busy and evicted regions
--------------------------------

Steering does not issue an access to a bank set while another access to
that set is in flight, whatever the ages of the two entries. The bank
therefore holds at most one access to a set and needs no forwarding. An
access holds its set busy from its issue until its result is registered in
the top at edge 7.

When the registered result carries an evicted coarse region, the tracker
compares that region with the region of every allocated entry in the next
cycle and registers the blocking bits at edge 8. The set of that access
stays busy for issue until edge 8 inclusive, so no access to the set is
issued before the blocking is in place. All entries of the evicted region,
whatever their age, then wait until the last region invalidation response
of the evicting entry has arrived. The outcomes of these rules are given in
the Order section of the IAPETUS-SF Interface Specification.

4 Memories
==========

Each macro sits behind a wrapper that also holds its BIST multiplexer, and
the RTL instantiates only the wrappers. The 27 macros are listed in the
table below with their outlines from the kit's LEF views.

================== ===================== ====================== ============ ======== ==== =====
Use                Kit macro             Wrapper                Size (um)    Per bank Top  Total
================== ===================== ====================== ============ ======== ==== =====
Precise ways       ``fakeram_256x128``   ``sf_sram_sp_256x128`` 16.72 x 84.0 4        0    16
Coarse ways        ``fakeram7_256x34``   ``sf_sram_sp_256x34``  8.93 x 42.0  2        0    8
Request attributes ``fakeregfile_32x46`` ``sf_sram_tp_32x46``   6.08 x 16.8  0        2    2
Snoop queue        ``fakeregfile_64x64`` ``sf_sram_tp_64x64``   8.36 x 28.0  0        1    1
================== ===================== ====================== ============ ======== ==== =====

The bank macros are single-port, and the top macros have one read and one
write port. The two attribute macros are read together as one 92-bit word.
All macros have their signal pins on M4 along the west edge when placed R0
(267 of them on the 84 um edge of a 256x128). A macro therefore faces its
logic by mirroring alone and is never rotated, because a quarter turn would
take its M4 pins off the horizontal M4 tracks.

The kit provides only a typical timing model for these macros (0.7 V and
25 C). The slow and fast corners use the same model with a 10% derate,
and all timing figures on paths into or out of a macro are estimates. This covers
the slack of bank stages B1 and B2 and of the attribute read at edge 7. The
model gives a read clock-to-output of about 218 ps (estimate). The register
files' simulation models have ports that differ from their LEF views, and
the project writes a replacement model for each.

Because a precise way must stay 64 bits to hold the full tag, the four
256x128 macros of a bank hold eight ways at most. The number of ways can
therefore only move down, and 6 to 8 ways are accepted in this design, not
10.

The 256x256 derivative holds the eight precise ways of a bank in two
``fakeram7_256x256`` macros instead, and has 19 macros in all (section
15.1).

5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

The clocks are listed in the table below with the modes in which they are
timed. The ``clk`` period is set by 850 MHz at the slow corner (SS, 0.63 V,
100 C).

=============== =================== ======= ================= ================
Clock           Modes               Period  Setup uncertainty Hold uncertainty
=============== =================== ======= ================= ================
``clk``         func, banks_off     1176 ps 35 ps             8 ps
``hclk``        func, banks_off     2500 ps 75 ps             8 ps
``clk, hclk``   shift               10 ns   35 ps             8 ps
=============== =================== ======= ================= ================

``clk`` enters on the north edge at the middle of the strip. A root clock
gate for each bank sits next to the root, and the partition's clock pin
receives ``clk`` after that gate. Top registers sit behind unit-level
gates. Clock gates, synchronizers and SRAMs are instantiated only through
wrappers. ``hclk`` clocks only the AHB-Lite slave at the west end of the
strip. In shift the tester drives ``clk`` and ``hclk`` at 100 MHz, and the
constraints keep the names ``clk`` and ``hclk`` with a 10 ns period.

The mesh ports have 470 ps of input delay and 530 ps of output delay on
``clk``. After the setup uncertainty this leaves 671 ps and 611 ps for the
paths to the ingress register and from the output registers, which sit
directly below the mesh pins. The AHB-Lite ports have 1,375 ps each way on
``hclk``, and the scan ports have 4.0 ns each way in shift.

5.2 Crossings and resets
------------------------

Register writes cross from ``hclk`` to ``clk`` by a request and acknowledge
handshake, and status crosses back the same way. ``pwr_good`` enters
through a two-flop synchronizer. The crossings and the asynchronous inputs
are bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk``
period (1.176 ns) with the hold check removed. The handshake holds its data
for at least two cycles of the receiving clock, and only the settling time
of the data needs a bound.

``rst_n`` resets the clk domain and ``hresetn`` the hclk domain, and each
is synchronized to its clock inside the block. All functional flops use a
synchronous reset, because no scan flop in the kit (``SDFH``, ``SDFL``) has
an asynchronous one. The bank partitions have a separate reset, which
``rst_n`` asserts directly through an AND gate with the power sequencer's
bank reset register. Its release comes from that register, which the
synchronized reset sets while ``rst_n`` is still low, as the minimum low
time of the Resets section of the IAPETUS-SF Interface Specification
ensures. A reset of one domain leaves the
other running, with the effects given in the Resets section of the
IAPETUS-SF Interface Specification.

5.3 Modes
---------

The constraints state each mode by case values, as listed in the table
below.

=========== =================================== ============================================
Mode        Case values                         Timed
=========== =================================== ============================================
func        ``scan_en`` 0, ``test_mode`` 0      Top and partitions on ``clk`` and ``hclk``
banks_off   as func, clamp enable 0 (clamped)   Top only, partition paths are not timed
shift       ``scan_en`` 1, ``test_mode`` 1      All chains at 10 ns
=========== =================================== ============================================

In shift, ``test_mode`` opens all clock gates, forces ``pwr_sf_en`` high
and forces the clamps open. The rail then stays up and the partition chains
stay visible while the power sequencer's registers shift. The partition has
no ``test_mode`` port, because its only clock gate is its root gate in the
top, and its shift mode sets ``scan_en`` alone. The recovered part of
release 1.3 adds a clock gate to each partition macro (section 14.3),
which follows the macro's ``ce`` in shift as well, since the macros are on
no chain.

6 Power
=======

6.1 Domains
-----------

``VDD`` feeds the top and ``VDD_SF`` the four partitions, at the same
voltage and with a common ``VSS``. Inside a partition its rail is called
``VDD``. The UPF describes both domains. No level shifters are needed,
because the voltages are equal. Each partition output is clamped to 0 by a
plain AND gate in the top, whose enable comes from an always-on register of
the power sequencer. Because every ``res_*`` output of a bank is zero while
``res_valid`` is low, a clamped bank looks like a bank with no result.
The partition inputs need no clamps, because they are driven from the
powered top into the switched domain.

6.2 Power sequence
------------------

Banks off is entered by software in two steps. A write of ``PWR_CMD.ARM``
sets ``PWR_STATUS.ARMED`` once the clk domain has seen it. Software then
checks that the caches are flushed and writes ``PWR_CMD.OFF``. The
sequencer stops new bank issues, waits until no access is in a bank,
asserts isolation, stops the bank clocks, asserts the bank reset and drops
``pwr_sf_en``. It reaches the off state once ``pwr_good`` has been seen low
and a minimum off time has passed.

A caching request (``RD_SHARED`` or ``RD_UNIQUE``) accepted while armed, or
after OFF and before isolation, clears ``ARMED``, aborts the sequence and
sets ``ERR_STATUS.ABORT``. OFF written while not armed gets an AHB error
response and does nothing. With the banks off, I/O requests complete
without snoops, because the caches were flushed, and I/O entries that were
waiting for a bank take the same path.

Wake starts on the level of any caching entry waiting while the banks are
off, or on a ``PWR_CMD.WAKE`` write. The sequencer raises ``pwr_sf_en``,
waits for a rising synchronized ``pwr_good``, starts the bank clocks with
the reset held, releases the reset and lets the banks clear their 256 sets.
Isolation is then released and issues resume. The filter therefore starts
empty after each wake.

If the synchronized ``pwr_good`` falls while the banks are powered (any
state with ``pwr_sf_en`` high after ``pwr_good`` was seen high), isolation
is asserted at once, ``ERR_STATUS.PWR_LOST`` is set, bank issues stop,
results in flight are discarded and the power state becomes FAILED. Every
class 0 request that has not received its lookup result is held without a
completion until ``rst_n`` is asserted, and requests whose results had
returned complete normally. Software must then reset the node and
invalidate the caches. The states and registers of the sequence are given
in the Power sequence section of the IAPETUS-SF Interface Specification.

6.3 Grid and bumps
------------------

A partition's grid stops at ``M6``, with its supply pins on ``M6``. In the
top, ``M7`` straps over each partition drop onto those pins. ``M8`` carries
``VDD`` over the strip and the channel below it and ``VDD_SF`` over the
partitions, with ``VSS`` between them throughout, in 2.0 um straps at a
6 um pitch. ``M9`` carries all three nets across the die in 3.0 um straps
that repeat every 12.5 um, a quarter of the bump pitch, centred on the
die like the bumps. Each ``M9`` strap joins only the ``M8`` straps of its
own net, and the two rails meet nowhere. The top's straps on ``M5`` to
``M7`` stop at the partition edges and are on ``VDD`` in the channels, like
the clamps and repeaters there.

The bumps of all three nets share one array on a 50 um pitch. On the die
of 235.5 x 319.7 um it holds 5 x 7 sites, centred on the die. A site over
the strip is ``VDD`` and a site over the partitions ``VDD_SF``. ``VSS``
takes every other site in a checkerboard, phased so that the strip's
middle site, over the tracker and the attribute macros, is ``VDD``, and
the whole row next to the strip, where the strip's ground current joins
the partitions'. This gives the bumps listed in the table below. ``make
bumps-top`` generates their feed points from the floorplan into
``signoff/iapetus_sf_bumps.toml``.

========== ===== =====================
Rail       Bumps Placed over
========== ===== =====================
``VDD_SF`` 13    The four partitions
``VDD``    3     The strip
``VSS``    19    The whole die
========== ===== =====================

6.4 IR-drop budget
------------------

The static IR-drop limit is 3% on each rail at 1.25 times the power of the
sustained overflow-heavy workload. Sign-off measures at the workload's
power, so the measured drop must stay within 3% / 1.25 = 2.4%. The drops of
the two levels add on the path from a bump to a bank cell, and the budget
is shared as in the table below.

============== ====== ==========================================================
Level          Limit  Path
============== ====== ==========================================================
``sf_bank``    0.7%   From the ``M6`` pins, which cover the 130 um core, down to the cells and the macro pins on ``M4``
``iapetus_sf`` 1.7%   From the bumps through ``M9``, ``M8`` and ``M7`` to the partition pins and the strip's cells
============== ====== ==========================================================

The partition's share is the smaller one because it is fed from above at
each ``M6`` strap and its current travels at most half a strap pitch
sideways. The top carries the current of all four partitions from the
nearest bumps.

6.5 Macro power
---------------

Macro power for IR analysis is fixed per macro, as listed in the table
below. Standard-cell power is taken from the workload's activity.

===================== ========== ===== ======= ===========
Macro                 Each       Count Total   Rail
===================== ========== ===== ======= ===========
``fakeram_256x128``   2.5 mW     16    40.0 mW ``VDD_SF``
``fakeram7_256x34``   0.8 mW     8     6.4 mW  ``VDD_SF``
``fakeregfile_32x46`` 0.6 mW     2     1.2 mW  ``VDD``
``fakeregfile_64x64`` 0.6 mW     1     0.6 mW  ``VDD``
===================== ========== ===== ======= ===========

A partition's six macros draw 11.6 mW, and the top's three draw 1.8 mW.

7 Floorplan
===========

7.1 Partition size
------------------

The partition outline is derived in the table below from the macro outlines
and the cell area of the first synthesis. The floorplan script counts every
flop at the size of its scan flop, which replaces it after the floorplan.

================= ============================================== ==================
Item              Derivation                                     Value
================= ============================================== ==================
Macro area        4 x 16.72 x 84.0 + 2 x 8.93 x 42.0             6,368 um2
Cell area         8,402 cells, flops at scan flop size           1,237 um2
Core area at 53%  (6,368 + 1,237) / 0.53                         14,349 um2
Core height       84.0 + 4.0 band + 42.0, in whole 0.27 um rows  130.14 um
Way-logic column  (14,349 / 130.14 - 4 x 16.72) / 2              21.69 um
Core width        4 x 16.72 + 2 x 21.69, in whole sites          110.27 um
Aspect            130.14 / 110.27                                1.18
Outline           Core and a 1.08 um margin on each side         112.43 x 132.30 um
================= ============================================== ==================

The height is fixed by the stack of one 256x128 macro, the band under the
coarse macro and one 256x34 macro. The width is the free dimension, and the
way-logic columns take what 53% leaves of it. Utilization is 53.0% at the
floorplan and 54% to 55% after placement and routing (``make layout-bank``).
The margin holds no power ring, because the grid is fed from above on
``M6``.

7.2 Partition layout
--------------------

The four 256x128 macros stand in a row along the south edge as two
face-to-face pairs. Each pair stands around a column of way logic (read
data, tag compares and write data) 21.7 um wide. From west to east their
orientations are MY, R0, MY, R0, and the middle two stand back to back.
The two 256x34 macros stand above the outer 256x128 macros at the west and
east edges, with their pins facing inward (MY at the west, R0 at the east),
on a 4 um band that holds no rows. Rows stop 1.08 um short of every macro.
Port registers, the access scheduler, the merge and the result logic fill
the north band between the coarse macros.

The 137 signal and clock pins of a partition are on ``M5`` along its north
edge, clustered toward the east corner, and they end beside the east
coarse macro. With the eastern copies mirrored in the top, the cluster
faces the central channel in all four banks. Using one ``M5`` track in
four (0.192 um), the pins take about 26 um of the edge. The supply pins are
on ``M6``, and the partition routes on ``M1`` to ``M6``.

7.3 Top level
-------------

The top is a rectangle. A strip of top logic runs along the north edge, and
the four partitions sit 2x2 below it with plain channels between them. The
sizes are derived in the table below from the partition outline.

================== ===================================================== ==================
Item               Derivation                                            Value
================== ===================================================== ==================
Partition outline  From the partition's LEF view                         112.43 x 132.30 um
Row channels       30 rows of 0.27 um                                    8.10 um
Central channel    167 ``M5`` tracks of 0.048 um                         8.02 um
Strip height       134 rows, holding the 28.0 um snoop queue and halos   36.18 um
Die width          1.30 + 112.43 + 8.02 + 112.43 + 1.30, in whole sites  235.49 um
Die height         1.35 + 2 x (132.30 + 8.10) + 36.18 + 1.35             319.68 um
================== ===================================================== ==================

The strip starts at y 282.15 um. Its height is set by the snoop queue
macro rather than by area. The top's cells take about 3,700 um2 at the
floorplan, a third of the row area in the strip and the row channels,
which leaves room for repeaters and clamps in the channels. The central channel is
a whole number of ``M5`` tracks, so that the pins of the mirrored copies
land on the top's tracks.

Bank 0 is placed north-west, bank 1 north-east, bank 2 south-west and
bank 3 south-east. The western copies are placed R0 and the eastern copies MY,
which brings the pins of each bank toward the central channel. The northern
banks face the strip across the channel below it, and the southern banks
face the crossing of the two channels. The top reaches the southern banks
through the central channel and on ``M7`` over the northern banks, which
route no higher than ``M6``. The central channel holds 167 ``M5`` and about
125 ``M7`` tracks for the 274 signal and clock wires of the two southern
banks, and ``M7`` over the northern banks takes the rest. The central
channel holds no rows where it runs between two partitions, because global
routing overflowed there while it held cells. Its crossing with the row
channels keeps its rows.

In the strip, the ingress and the tracker sit in the middle under the
request pins, with the clock pin at the centre of the north edge. The
attribute macros flank the tracker. The snoop queue stands toward the snoop
pins at the east, with the snoop engine between it and the tracker, and the
completion logic sits toward the completion pins at the west. The AHB-Lite
slave and the power sequencer sit at the west end, where the AHB-Lite,
regulator and test pins enter on the west edge. The bank root clock gates
sit at the clock entry.

The top holds 344 clamps, one for each of the 86 outputs of a bank in all
four banks. Each clamp is placed
directly at its partition output pin, in the channel next to the pin, and
nothing is buffered between the pin and its clamp. A buffer there would be
on ``VDD`` with a floating input while ``VDD_SF`` is off. The clamp check
(``make check-clamps-top``) reads the placed netlist and requires every
partition output net to drive exactly one clamp input and nothing else.

The partitions route on ``M1`` to ``M6`` and the top on ``M1`` to ``M7``.
The grid above them is described in section 6.3.

8 Budgets
=========

8.1 Latency
-----------

An uncontended request produces its first snoop or completion 8 cycles
after acceptance, against a bound of 9, as counted in the table below.

============================================== ======== ======
Segment                                        Edges    Cycles
============================================== ======== ======
Ingress register to tracker                    0 to 1   1
Tracker to bank issue register                 1 to 2   1
Issue register to result at partition output   2 to 6   4
Result registered in the top, attributes read  6 to 7   1
Snoop or completion at the output register     7 to 8   1
Total                                          0 to 8   8
============================================== ======== ======

The count holds on either clock parity, because an idle bank starts on any
edge. The uncontended latency run (``test=latency``) measures every request
kind on both parities and prints ``FIGURE uncontended_latency_cycles N``
with the longest. The workload does not print it, because its latency is
contended.

8.2 Throughput
--------------

The top accepts one message per cycle, and steering starts at most one bank
access per edge. The peak is therefore 1.0 lookups per cycle, and the
target is 0.9. Snoop responses share the request channel with class 0
requests, and lookups can reach 0.9 per cycle only while responses stay at
or below 0.1 per cycle.

In steady overflow both coarse ways are full. Each merge then evicts a
coarse entry, and all agents of its marked groups answer the region
invalidation. A merge frees about as many ways as the merged region held
lines (k). An allocating lookup then brings about 4g/k responses for g
marked groups. The workload therefore uses regions of eight lines shared
within one group, with at most 20% of lookups allocating. This gives
0.9 x 0.2 x 4/8 = 0.09 responses per cycle.

By Little's law, 32 tracker entries carry 0.9 requests per cycle only if
the credit loop (entry lifetime plus credit return to the next arrival)
stays within 32 / 0.9 = 35.6 cycles. Credit return and the mesh stop's turn
take at least 2 cycles, so the mean entry lifetime is budgeted at 33
cycles. The workload states its snoop response delay and reports the lookup
rate, the response rate, merges, evictions, the mean entry lifetime and the
credit return time. It prints ``FIGURE lookups_per_kcycle N``.

8.3 Boundary timing
-------------------

All partition inputs and outputs are registered on both sides of the
boundary, so a boundary path is one register, one wire and, on outputs, one
clamp. The longest wire runs about 170 um, from the strip down the central
channel to the pins of a southern bank, which lie 148.5 um below the strip.
The partition's port budgets are derived in the table below for the slow
corner. They count from the mean clock arrival at the port registers, as
sign-off measures them.

============================================ ======== ========
Item                                         Input    Output
============================================ ======== ========
Top register clock to output                 130 ps   none
Clamp at the partition pin                   none     30 ps
Buffered channel wire of about 170 um        150 ps   150 ps
Top register setup                           none     20 ps
Spread of clock arrival between the levels   40 ps    40 ps
Maximum delay budget                         320 ps   240 ps
============================================ ======== ========

After the 35 ps setup uncertainty this leaves 821 ps in the partition for
an input and 901 ps for an output, and each needs only the short route
between the pin and its port register. For hold, an input counts 20 of the
50 ps that a top register takes at the fast corner, which gives a minimum
of 20 ps. An output counts nothing beyond its clamp at the pin and has a
minimum of 0 ps. In shift the partition's scan ports have 5,000 ps each way, which
is the top's 4.0 ns scan port budget and up to 1 ns of wire and buffers
across the top. Every partition input is driven by ``BUFx4_ASAP7_75t_R``,
and every output carries 2 fF. The partition's boundary constraints and its
sign-off configuration hold these values.

The top's clock tree balances its port registers against the insertion
delay behind each partition clock pin, which includes the bank's root clock
gate. The budgets hold in the first routed runs. The routed partition and
the routed top both show positive setup and hold slack at the slow corner
in the router's timing, and the partition also in its sign-off timing. The
figures are kept with the run records. In banks_off the clamp enable is
constant and the paths from the partitions are not timed.

9 Idle Power
============

Standard-cell power with the clocks running and no requests must stay
within 15% of the power at full load. With no requests the data is quiet,
but ungated clock buffers and register clock pins still toggle each cycle.
The banks hold about 33,600 of the 55,000 cells and 6,416 of the 11,973
registers. At full load each bank's clock runs nearly all the time (0.225
starts per cycle in each bank, each keeping the clock on for five edges).
In a register-heavy design the clock network takes a third or more of the
full-load power (estimate). Bank trees left running at idle would use up
the budget by themselves.

A root clock gate for each bank therefore sits next to the ``clk`` root and
stops that bank's whole tree, including the top's branch to the partition.
At idle only the root segment, the top's ungated registers (ingress,
credits, power sequencer and the AHB-Lite slave on ``hclk``) and leakage
remain. The units of the top sit behind unit-level gates, and the limit of
28% SLVT cells keeps the leakage share down.

A bank's gate is enabled while an access to the bank is in flight, from
its issue register through the write at B4, and while the bank leaves
reset, clears its sets or runs its memory test. ``test_mode`` opens it.
The enable is the steering selection of the cycle together with the
registered in-flight state from the issue register to B4. The gate sees
the clock earlier than the registers that drive its enable, by about the
depth of the top's tree, so the enable path is one of the longest of the
top. The 1 GHz part takes the registered in-flight state alone (section
13.2). The gate's delay adds to the bank's insertion delay, which the
top's clock tree balances against its port registers.

10 Test
=======

10.1 Scan
---------

Full scan is inserted after the floorplan. Functional registers are
replaced by ``SDFH`` scan flops, and the chains are stitched by location
after the first global placement. The top has two ``clk`` chains and one
``hclk`` chain, and each partition has two chains. No chain mixes clocks,
and no lockup latches are needed. No chain ends on the first stage of a
synchronizer. ``scan_en`` is distributed through a buffer tree.

The top's ports ``scan_in[10:0]`` and ``scan_out[10:0]`` carry the eleven
chains. Indices 0 and 1 are the top's ``clk`` chains, 2 is its ``hclk``
chain, and 3 + 2k and 4 + 2k are the chains of bank k, on the partition's
``scan_in[1:0]`` and ``scan_out[1:0]``. The chain numbering is listed in
the Ports section of the IAPETUS-SF Interface Specification. The scan
outputs of a partition pass through their clamps, which ``test_mode``
opens. Chain lengths are balanced within each level, and the scan shift
simulation shifts alternating patterns through each chain.

10.2 Memory BIST
----------------

Memory BIST runs a March C- test on each macro at the functional clock,
started and read over AHB-Lite. A start is accepted only when the top is
quiesced (``req_link_active`` low for at least 2 cycles, the tracker empty
and no bank access in flight), and otherwise the write gets an error
response. A bank test destroys the filter contents, so it needs flushed
caches as for banks off, and it ends with the clearing of all sets. The
registers are given in the Memory test section of the IAPETUS-SF Interface
Specification.

11 Protocol Model Check
=======================

Two Murphi models in ``model/`` check the protocol before and beside the
RTL. ``make model`` runs them outside CI with rumur (Debian package
``rumur``), builds the checkers with ``-O2 -mcx16``, and then runs a copy of
each model with one fix removed, which must fail. The properties checked
are listed below.

=========== ================================================================
Property    Rule
=========== ================================================================
Ownership   At most one agent holds a line unique, and none holds it shared beside it
Data        Every cached copy and every I/O read holds the latest value
Order       No snoop reaches an agent ahead of a completion that it covers, and completions to one line leave in acceptance order
Deadlock    With input stopped, every open request completes
=========== ================================================================

Both models have two agents in one group, two regions of two lines in one
bank set, one precise and one coarse way, and two tracker entries. This is
the smallest size at which a merge evicts a coarse entry while requests
collide, because two precise ways let one region fill the set by itself.
The sizes and run times of the last ``make model`` are given below.

============= ================================================ ========== ========
Model         Contents                                         States     Run
============= ================================================ ========== ========
sf_messages   Agents, per-agent message order, sharers, group  5,927,096  86 s
              bits, merge, coarse eviction, tracker rules,
              region snoop wait, banks-off sequence
sf_pipeline   The same edge by edge, with steering, B0 to B4,  3,825,065  162 s
              blocking one edge after the result, one snoop
              and one completion per edge
============= ================================================ ========== ========

The models leave out a separate I/O agent, more than one open request per
agent, other sets and banks, the input register, the snoop queue, the
attribute macros, the sharing of the request channel with responses,
separate snoop and completion credits, loss of ``pwr_good``, the link state,
memory test and resets.

Where the plan was silent, the models take the rules of the interface
specification, with these additions. The steering order is free, and the
snoop engine and completion arbiter serve the oldest entry first. A snoop
and a completion to one agent on one edge are queued snoop first. When an
abort and isolation fall on one edge the abort wins. I/O requests on the
no-snoop path still wait for older requests to their line. The set stays
busy at edge 8 only after a result that carries an evicted region. Both
models complete I/O requests and evicts without the banks while they are
off, as the interface specification (section 5.2) requires, and only a
caching request starts wake. No evict can wait in banks off in the models,
since every agent holds nothing once the sequence is armed.

Each removed fix gives a counterexample, listed below with its length in
pipeline and message steps. The testbench run ``test=model_cases`` replays
all seven at the ports on the full-size design, filling the eight-way set
so that the same merges and evictions happen, and checks the outcome that
the fix gives. Each case was seen to fail on a copy of the RTL without its
fix. The runs named in the table below cover the same findings with
other sequences.

=============================================== ======= ===================
Fix removed                                     Steps   Run
=============================================== ======= ===================
Set busy for accesses of any age (DR-01)        18, 12  test=hazards
Region snoop waits for completions (DR-02)      31, 15  test=hazards
Region block for entries of any age (DR-03)     31, 18  test=hazards
Block registered at edge 8 (DR-13)              28, 17  test=hazards
Abort on a caching request while armed (DR-15)  14, 12  test=banks_off
Wake on a waiting caching entry (DR-06)         6, 6    test=banks_off
I/O entries take the no-snoop path (DR-06)      5, 6    test=banks_off
=============================================== ======= ===================

12 Sign-off
===========

Each level has a sign-off configuration, ``signoff/sf_bank.toml`` and
``signoff/iapetus_sf.toml``, and each includes the locked limits of the
same name. The partition is signed off first, and the top reads its views.
Timing runs in all modes at the slow corner (SS, 0.63 V, 100 C) and the
fast corner (FF, 0.77 V, 0 C) with extracted parasitics and 5% OCV derates.

The project's scripts cover the checks that the sign-off command does not
make:

* flat timing across the hierarchy, with each partition's parasitics read
  at its instance,
* the scan shift simulation through every chain,
* a short four-state simulation in which no control output is unknown after
  reset,
* the netlist simulation with ``VDD_SF`` off, in which no unknown reaches a
  top output or register and I/O requests complete,
* the clamp check on the placed netlist,
* the share of SLVT cells,
* idle power against full-load power,
* utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers of the placed design, also run in CI,
* clock skew and insertion delay of the bank trees against the top's port
  registers.

The testbench figures ``lookups_per_kcycle`` and
``uncontended_latency_cycles`` are held to the goals in the limits. A
target that is not met yet stands in ``signoff/pending`` with its figure,
under a key without a colon for the project's scripts.

13 Speed Grade at 1 GHz
=======================

13.1 Clocks and budgets
-----------------------

The 1 GHz part is the same block at the same slow corner (SS, 0.63 V,
100 C), with release 1.1's function, on release 1.1's outlines and pins.
Its own limits, constraints and sign-off configurations carry the suffix
``_1g``. The clocks and the mesh budgets that change are listed in the
table below. ``hclk``, scan shift, the AHB-Lite budgets, the IR-drop
shares, the cell ceilings, the routing layers and the outlines stay.

============================= =========== ===========
Item                          850 MHz     1 GHz
============================= =========== ===========
``clk`` period                1176 ps     1000 ps
Setup and hold uncertainty    35 ps, 8 ps 35 ps, 8 ps
Mesh input delay              470 ps      400 ps
Mesh output delay             530 ps      451 ps
Crossing and reset bound      1176 ps     1000 ps
Macro power for IR analysis   as 6.5      scaled by 1176/1000
============================= =========== ===========

The mesh stop runs on ``clk`` as well, so its budgets keep their share of
the period (40% and 45.1%). The mesh paths inside the top then have 565 ps
and 514 ps after the uncertainty.

13.2 Paths at 1000 ps
---------------------

Run 20's routed layouts, timed at 1000 ps with their extracted parasitics
and the grade's constraints, give the worst path groups in the table
below. Slack is at the slow corner, and the fix is the one that is
planned for each group.

================================ ======= ========= ==================================================
Group                            Slack   Endpoints Planned fix
================================ ======= ========= ==================================================
Steering pointer and issue       -139 ps 120       Synthesis and repair at 1000 ps, SLVT, sizing
Bank root clock gate enables     -128 ps 4         Clock tree: gates at the partition clock pins
Register file access             -118 ps 10        Synthesis at 1000 ps, LVT and SLVT, sizing
Status counters (``LOOKUPS``)    -114 ps 12        Synthesis and repair at 1000 ps
Snoop queue read                 -111 ps 84        Synthesis and repair at 1000 ps
Result to snoop counters         -76 ps  157       Synthesis and repair at 1000 ps
Result to tracker                -57 ps  66        Synthesis and repair at 1000 ps
Tracker match                    -30 ps  35        Synthesis and repair at 1000 ps
Partition decision, B2 to B3     -42 ps  95        Synthesis of the partition at 1000 ps
Partition merge, B2 to B3        -10 ps  2         Synthesis of the partition at 1000 ps
================================ ======= ========= ==================================================

In all, the partition misses by 42.2 ps at 97 endpoints, the top with the
partitions' views by 139.1 ps at 520, and flat timing by 139.1 ps at 908,
while hold stays positive (+14.3 ps and +12.2 ps at the fast corner).
These slacks come from an extraction of the project's own, which reads
about 14 ps below sign-off's at 1176 ps. The worst paths of the first
groups run from ``u_result.select_q`` to ``u_steer.upper_mask_q`` (32
cells, 55% of them SLVT), from ``u_result.select_q`` to
``u_bank_gate3.u_icg`` (24 cells, all LVT or SLVT) and from
``u_complete.reading_entry_q`` to the address of ``u_tracker.u_attr0``.
The partition's decision path is all RVT. Flat timing across the hierarchy
shows the same top groups, since the partition's paths inside it come out
at -42 ps and better.

Only the clock gate enables have a structural cause. The enable of a
bank's root gate is the steering selection of the cycle together with the
in-flight state (section 9), and the selection takes most of the cycle
after the tree. With the gate under the clock port, its clock comes about
370 ps before the registers that launch the enable, so no sizing closes
it at 1000 ps. The grade places each gate two rows above its partition's
clock pin, where the tree reaches it about 120 ps before the partition's
registers, and the trunks to the banks then keep running while the banks
are stopped. No useful skew is planned. The other groups have no
structure in common, and release 1.1 had used 4.3% SLVT at the top and
0.04% in the partition, against the 28% allowed, so both levels are
synthesized again at 1000 ps and repaired with every threshold flavour.
No change of the RTL was planned. One would need a path report from which
the layout cannot close, and then the plan's review. With release 1.1's
pins in place the gate enables missed again by 41 to 50 ps after routing,
so the 1 GHz part drops the selection of the cycle from the enable and
keeps the registered in-flight state from the issue register to B4. An
idle bank then no longer sees the issue edge, at which it has nothing to
register, and still sees the edge at which it registers the access (B0)
and every edge to B4. The enable starts at registers, and the latency
and the start rules do not change. The change was reviewed against this
plan and the specification (DR-39).

The partition keeps its outline and pin places, because the top's tracks
and the mirrored copies depend on them. Its floorplan takes release
1.1's core (110.268 x 130.14 um) in place of the estimate from the cell
area.

13.3 Power and IR drop
----------------------

Run 20 measured 139.5 mW for the top with its partitions at the workload.
Leakage, about 3.5 mW at SS, does not scale with the clock, and the rest
does, so the grade draws about (139.5 - 3.5) x 1.176 + 3.5 = 163.5 mW.
The static drops of run 20, scaled by the same factor, would exceed the
top's 1.7% share on two rails, as the table below shows.

=========== ============== ================== ================
Rail        Run 20         Scaled to 1 GHz    Top share
=========== ============== ================== ================
``VDD``     1.45%          1.71%              1.7%
``VSS``     1.56%          1.83%              1.7%
``VDD_SF``  1.39%          1.63%              1.7%
=========== ============== ================== ================

``VDD``'s worst point is the attribute register file, whose 0.71 mW
(scaled) reaches ``M8`` only along ``M6`` to the core's nearest ``M7``
strap of its net, up to 10.8 um away. Each register file gets ``M7``
straps of its own at 2.16 um. ``VSS``'s worst point lies in the south-east
partition, which has the fewest ``VSS`` feed points over it. The straps
that drop ``M8`` onto the partitions' ``M6`` pins become denser (section
13.4). They take ``M7`` tracks over the partitions, which the top uses
only for the few nets that cross them. ``M8`` straps cannot be wider than 2.0 um, and ``M9`` and the bumps
stay, so that the top's supply pins and the package do not change. The
partition's own share of 0.7% is not at risk (0.30% in run 20).

13.4 Grid change
----------------

The grade's top grid differs from section 6.3 in the two places listed
below. Everything else, the bumps and ``M9`` included, is release 1.1's.

===================================== ===================== =====================
Straps                                850 MHz               1 GHz
===================================== ===================== =====================
``M7`` over each register file        none                  0.544 um at 2.16 um
``M7`` over the partitions            0.544 um at 10.8 um   0.544 um at 3.6 um
===================================== ===================== =====================

13.5 Clock skew across the boundary
-----------------------------------

The skew allowance between the levels is the spread item of the
partition's port budgets (section 8.3), 40 ps on inputs and on outputs.
The other items of the budget, the top register's clock to output, the
clamp, the channel wire and the setup, do not depend on the period, so
the budgets stay 320 ps and 240 ps at 1000 ps. After the 35 ps
uncertainty they leave 645 ps in the partition for an input and 725 ps
for an output, against the short route from a pin to its port register.
The allowance therefore stays 40 ps, and the own check holds the
grade's boundary to it. The move of the bank gates changes the tree's
path to each partition, so the figure is measured again.

13.6 Latency and throughput
---------------------------

The pipeline does not change, so the uncontended latency stays 8 cycles
against 9, and the workload's lookup rate (939 to 943 per kcycle) stays
above 900. Both are measured again on the grade's RTL and netlists.

14 Power and Area Recovery at 850 MHz
=====================================

14.1 Breakdown of release 1.1
-----------------------------

Release 1.3 lays the 850 MHz part out again as ``sf_bank_lp`` and
``iapetus_sf_lp``, on release 1.1's function, outlines and pins, to take
back power and area without spending any margin of the specification.
The starting point is run 20's layouts, rebuilt in run 34 with the same
SHA-256, broken down by ``make breakdown``. Power is sign-off's workload
power at TT (power run of the sign-off command), leakage at SS comes from
the libraries, and areas are cell outlines. The partition's table is
given below, for one copy.

============== ====== ========== ========== ===============
Class          Cells  Area (um2) Power (mW) Leakage SS (uW)
============== ====== ========== ========== ===============
Macros         6      6,368      13.27      773
Clock buffers  63     16.5       0.754      0.4
Registers      1,604  587.4      2.094      5.9
Logic          7,145  677.7      1.216      8.9
Hold buffers   1,269  106.2      0.230      1.7
Setup buffers  336    32.2       0.209      0.7
Port buffers   136    13.9       0.005      0.3
Other repair   4      0.3        0.004      0.0
Standard cells 10,557 1,434.2    4.511      17.8
============== ====== ========== ========== ===============

Sign-off adds the macros' 11.6 mW for IR analysis (section 6.5) to the
13.27 mW that their Liberty gives, so the partition draws 29.38 mW. The
top's table follows.

============== ====== ========== ========== ===============
Class          Cells  Area (um2) Power (mW) Leakage SS (uW)
============== ====== ========== ========== ===============
Macros         7      59,935     14.21      387
Clock gates    93     51.9       0.166      25.3
Clock buffers  492    95.3       1.559      3.4
Registers      5,557  2,036.0    2.160      32.0
Logic          17,229 1,757.8    1.056      96.8
Hold buffers   2,929  235.4      0.162      3.5
Setup buffers  1,793  227.6      0.713      48.1
Port buffers   308    30.6       0.065      0.7
Other repair   156    22.6       0.053      7.2
Spare cells    352    42.9       0.000      0.3
Standard cells 28,909 4,500.0    5.933      217.2
============== ====== ========== ========== ===============

The macros are four partitions' 24.87 mW each and the top's register
files: 115.5 of the 139.4 mW. The standard cells draw 18.0 mW in the
partitions and 5.9 mW in the top. Leakage is under 0.3 mW in all, so
threshold voltage changes do little for power. Three causes stand out.

- Every edge of a macro's clock costs 1.345 pJ in its Liberty, with no
  condition on ``ce_in``. The macros are clocked on every edge on which
  the partition runs, whether they are accessed or not, and that is
  13.3 mW of each partition's 17.8 mW at the workload. A partition
  accesses its macros on at most two edges of a lookup (B1 read, B4
  write), and the workload makes 235 lookups per kcycle in each.
- The hold buffers, 12% and 10% of the cells, were placed on estimated
  wires after the tree and at global routing, each with a 10 ps margin.
  On the routed, extracted layouts, the worst hold path through each of
  them has 24 to 58 ps of slack (section 14.2), so most of them pad
  paths that never needed it.
- The top's 1,793 setup buffers and the sized-up logic behind them were
  placed at placement and global routing, where the top had 40 ps left
  at the end. Nothing took them back.

14.2 Hold buffers by place
--------------------------

Each hold buffer is classed by the worst hold path through it, at either
corner, on the routed layout with its extraction. The classes are listed
in the table below.

===================================== ========= =======
Class                                 Partition Top
===================================== ========= =======
Scan shift (flop to ``SI``)           58        2,212
Macro input pins                      1,154     162
Ports and the partition boundary      54        520
Register to register                  3         35
===================================== ========= =======

The paths read as follows (fast corner, run 34).

- Macro pins. The macros' hold time is 50 ps at every corner, and their
  clock buffer stands at the level of the leaf buffers, so a macro
  clocks about 20 ps after the register that launches its inputs. The
  sample (``u_lookup.b3_precise[86]`` to the write data of
  ``precise[0]``) needed about 30 ps, got three buffers (34 ps) and has
  42 ps left.
- Scan shift. The top's chains run between registers behind different
  clock gates: the sample from ``u_steer`` to a tracker entry launches at
  162 ps and captures at 206 ps. It needed about 4 ps, got 43 ps in two
  buffers, and has 39 ps left. The partition's chains stay within one
  ungated tree and need little.
- Ports and boundary. Inputs with 20 ps of minimum input delay into port
  registers, and partition outputs into the top's result registers:
  39 ps and 58 ps left in the samples.

The padding, not the need, sets the count. The flow repaired hold after
the tree on placement estimates and again on global routes, each time to
10 ps, and the estimates set the clock arrivals of macros and gated
branches tens of ps apart from extraction.

14.3 Planned changes
--------------------

The recovered part keeps the flow's scripts and takes its own settings,
as the 1 GHz grade does. The changes and their expected savings are
listed in the table below.

=== ========================================== ==================================== ==========================
No. Change                                     Reason                               Expected
=== ========================================== ==================================== ==========================
1   Hold repair only on the routed layout,     Estimates over-pad by 24 to 58 ps    Hold buffers under a
    from extraction, to the margins of 14.4                                         quarter at both levels
2   Delay cells (``HB1`` to ``HB4``) free for  More delay per cell where a path     Fewer, smaller hold cells
    the repair                                 needs 10 to 30 ps
3   A clock gate in front of each partition    Macro clock energy on edges without  Partition macros 13.3 to
    macro, enabled by its ``ce`` (RTL patch)   an access                            about 6.5 mW, top total
                                                                                    about 112 mW
4   Power recovery on paths with setup slack   Sized-up cells and setup buffers of  Some 5% of logic power
    (``repair_timing -recover_power``) at      the estimated stages                 and area
    global routing, RVT kept where it serves
=== ========================================== ==================================== ==========================

Change 3 is the only change of the RTL, and is applied as a patch of
this part on top of release 1.1's patches. The macro's clock pin then
takes the gate's output, and the gate takes the place of the SRAM clock
buffer. Its test enable is tied low, since the macros take no part in
scan and the memory test drives ``ce`` through the wrapper. The model's
read data after an edge without ``ce`` is unknown, and after the change
there is no such edge, so the data hold their last value. No logic reads
them then (section 3.3), but the model no longer shows a read one edge
late (DR-41). The change got the plan's review (DR-40 to DR-42).

The gate takes about 50 ps from its clock pin into the macro's, against
some 25 ps for a leaf buffer. The first layout (run 35) put it on the
input net of the nearest leaf buffer, and the macros then clocked about
40 ps after the registers that launch their inputs: the routed
partition missed hold by up to 35.8 ps at 303 macro pins, and the repair
took 1,023 delay cells. The gate therefore joins the tree one level above
the leaves (``sram_clock_levels_up``), where the macro clocks among its
registers (run 36: 3 endpoints under 0 ps before the repair).

Scan chains ordered by tree branch, a new tree structure and register
clock gating were considered and are not planned. The top's shift paths
are over-padded, not short of skew budget (14.2), the registers of every
top unit already sit behind a unit gate and the partitions behind their
root gates (section 9), and more gated branches raise the skew that hold
repair pays for.

14.4 Hold margins
-----------------

The specification's 8 ps hold uncertainty and 5% OCV are the timing
margin. On top of them, the repair aims only at what the router's
timing misses against sign-off's on the same layout. Runs 20 and 33 give
the pairs in the table below (fast corner, router's last report against
sign-off's hold slack).

=================== ====== ======== ==========
Layout              Router Sign-off Difference
=================== ====== ======== ==========
Partition, 850 MHz  16.4   15.8     0.6
Top, 850 MHz        12.9   12.9     0.0
Partition, 1 GHz    12.0   7.9      4.1
Top, 1 GHz          9.5    8.9      0.6
=================== ====== ======== ==========

The router reads at most 4.1 ps high, so the top's repair aims at 5 ps.
Flat timing across the hierarchy reads up to 3.6 ps below the partition
alone (12.2 against 15.8 ps in run 20), so the partition's repair aims at
5 + 3.6, rounded up to 9 ps. Setup keeps a zero margin.

Run 40 later gave the same comparison endpoint by endpoint, at the 3,318
top endpoints with under 30 ps of hold at sign-off (fast corner): the
router reads a median 0.5 ps above sign-off, 99% of them within 1.8 ps,
and one endpoint 9.6 ps above. The margins stay, and the release is
judged by sign-off and flat timing.

14.5 Expected figures
---------------------

The derived figures are set against each target of the release in the
table below.

=========================================== ================= ============== ==================
Figure                                      Release 1.1       Target         Expected
=========================================== ================= ============== ==================
Hold buffers, partition                     1,269             634            under 300
Hold buffers, top                           2,929             1,464          under 700
Standard-cell area, partition               1,434 um2         1,362 um2      about 1,340 um2
Standard-cell area, top, spares included    4,455 um2         4,232 um2      about 4,200 um2
Workload power, top with partitions         139.4 mW          132.4 mW       about 112 mW
Idle standard-cell power                    1.136 mW (7.1%)   not above      about 1.1 mW
Leakage at SS, standard cells               17.8 uW, 217 uW   not above      not above
=========================================== ================= ============== ==================

The partition's area falls by about 90 um2 of hold buffers and rises by
six clock gates (about 2 um2). Power falls mainly through change 3, by
about 6.8 mW in each partition, and the idle power does not change
because idle partitions are stopped at their root gates. Every other
target of the specification is measured again on the new layouts.

14.6 Changes after the first layouts
------------------------------------

The first layouts of the recovered part (runs 35 to 40, recorded in
``runs/``) met the partition's targets with changes 1 to 4 and the
gate's place of DR-42. At the top they showed four more causes, and the
part took the four changes in the table below.

=== ========================================== ======================================== ==========================
No. Change                                     Cause (run)                              Result (run)
=== ========================================== ======================================== ==========================
5   Setup repair after the tree and at global  The repair sizes every cell for slack    Vt swaps after the tree
    routing only where setup misses, and then  and area: 801 buffers and 4,223 swaps    from 13,622 to 2 (39)
    on the failing paths alone                 at global routing of a layout that met
                                               setup (37), 13,622 swaps after the tree
                                               for five gate enables 27 ps short (38)
6   Scan chains take the flops of one clock    1,524 of the top's 2,021 hold cells on   413 hold cells (38)
    gate in a row                              shift paths between gates' branches (37)
7   LVT and SLVT cells back to RVT on the      Placement's repair leaves about 5,000    Leakage under release
    routed top where setup keeps 30 ps         LVT and SLVT cells at the top, so its    1.1's (40, 41)
                                               leakage rose above release 1.1's (37)
8   Boundary delay buffers keep their clock    A ``BUFx2`` ahead of 26 result           Worst buffer: ``BUFx6f``
    pins' slew within 90 ps at SS              registers gave 80 ps at TT against       ahead of the 26 pins (41)
                                               sign-off's 60 ps (40)
=== ========================================== ======================================== ==========================

Change 8 takes typical slews as 0.61 times slow ones, as run 40 gave
them, so 90 ps at SS stands for 55 ps at TT. Change 7 first kept 10 ps of setup in the router's timing, from the
worst slacks of runs 20 and 33, where the router read 10 to 12 ps below
sign-off. Run 40 then missed setup at sign-off by 11.6 ps. Compared
endpoint by endpoint, at the 806 endpoints under 60 ps of run 40, the
router reads a median 12 ps below sign-off but up to 27 ps above it, and
flat timing reads about 10 ps below the router. The worst slacks of two
layouts had hidden that spread. Change 7 therefore keeps 30 ps, takes no
buffer or inverter back (their flavour serves slew and load) and no
register (its clock pin loads the tree), and keeps
every slew and load limit with the test inputs freed, since run 40's
swaps had left the test enable trees 46 ps over the slew limit. The
partition keeps change 4 and its setup repair as in release 1.1: without
it (run 38) its area rose by 7 um2, to 1,358 um2.

15 The 256x256 Derivative
=========================

15.1 Memories
-------------

The 256x256 derivative (``sf_bank_wide`` and ``iapetus_sf_wide``, with
its settings in ``grade_wide/``) is the recovered part of section 14 with
the precise ways of each bank in two ``fakeram7_256x256`` macros instead
of four ``fakeram_256x128``. Its function, ports, registers, partition
outline and pins are the recovered part's, and its top is the recovered
part's routed top (run 42's final DEF), byte for byte. The RTL change is a
patch applied on top of the recovered part's patches
(``grade_wide/wide_rtl.patch``). The macros of the derivative are listed
in the table below.

================== ===================== ====================== ============ ======== ==== =====
Use                Kit macro             Wrapper                Size (um)    Per bank Top  Total
================== ===================== ====================== ============ ======== ==== =====
Precise ways       ``fakeram7_256x256``  ``sf_sram_sp_256x256`` 33.25 x 84.0 2        0    8
Coarse ways        ``fakeram7_256x34``   ``sf_sram_sp_256x34``  8.93 x 42.0  2        0    8
Request attributes ``fakeregfile_32x46`` ``sf_sram_tp_32x46``   6.08 x 16.8  0        2    2
Snoop queue        ``fakeregfile_64x64`` ``sf_sram_tp_64x64``   8.36 x 28.0  0        1    1
All macros                                                                   4        3    19
================== ===================== ====================== ============ ======== ==== =====

A 256x256 has its 523 signal and clock pins on ``M4`` along its west
edge when placed R0. The read data ``rd_out[255:0]`` lie from y 0.05 to
36.79 um, the write data from 39.74 to 76.49 um, and the address, write
enable, chip enable and clock from 79.44 to 83.74 um. The data pins are
0.144 um apart, one on every third ``M4`` track, which is half the pitch
of a 256x128.

The kit's view of the 256x256 is that of the 256x128 with twice the
width and area. It has the same 218 ps read, the same setup and hold
times, 1.345 pJ for each clock edge and 128.9 uW of leakage, at the
typical corner only, so the figures on macro paths remain estimates as
in section 4. For IR analysis the derivative's limits take 5.0 mW for
each 256x256, since one access moves the bits of two 256x128 accesses,
and 0.8 mW for each 256x34. A partition's four macros therefore draw
11.6 mW, as its six did.

15.2 Ways and memory test
-------------------------

Way w sits in precise macro w/4. Macro 0 holds ways 0 to 3 and macro 1
ways 4 to 7, and each way keeps its 64-bit place in the 512-bit set.
Every lookup reads both precise macros and both coarse macros at B1 and
writes them at B4. The precise-ways parameter stays 8. It accepts 6 to 8
ways, as in the recovered part, because 9 or 10 ways of 64 bits do not fit
in two 256-bit words. With fewer ways the top of macro 1's word is left
unused, as the top of the last word is in the recovered part.

Each 256x256 has its own clock gate, enabled by its chip enable, and its
wrapper holds its BIST multiplexer. The memory test has four March C-
engines, two of 256 bits and two of 34 bits, one for each macro, and
they run in parallel. Together they cover every cell of the four macros,
2 x 256 x 256 + 2 x 256 x 34 = 148,480 bits in each bank, which are the
same cells that the recovered part's six engines cover. Each engine makes
10 operations on each of the 256 words (2,560 cycles), and the clear of
the 256 sets follows, so a bank test takes as long as in the recovered
part.

The partition's ports do not change, and ``bist_fail[5:0]`` keeps its
width. Each bit keeps its ways, as the table below shows, so bits 1 and 3
always equal bits 0 and 2.

=== =============================== ===============================
Bit Recovered part                  Derivative
=== =============================== ===============================
0   Precise macro 0, ways 0 and 1   Precise macro 0, ways 0 to 3
1   Precise macro 1, ways 2 and 3   Precise macro 0, ways 0 to 3
2   Precise macro 2, ways 4 and 5   Precise macro 1, ways 4 to 7
3   Precise macro 3, ways 6 and 7   Precise macro 1, ways 4 to 7
4   Coarse macro 0                  Coarse macro 0
5   Coarse macro 1                  Coarse macro 1
=== =============================== ===============================

The top does not change, and bit m of bank k stays bit ``3 + 6k + m`` of
``BIST_FAIL``. A fault in a 256x256 therefore sets two bits, and a set
bit names four ways instead of two. The Memory test section of the
IAPETUS-SF Interface Specification gives the bits as software reads
them.

15.3 Changes for the chip
-------------------------

The items that change for the chip are listed in the table below, for
one bank unless the node is named.

=============================================== ============== ==========
Item                                            Recovered part Derivative
=============================================== ============== ==========
Macros in the node                              27             19
Precise macros                                  4              2
Precise macro clock edges in one lookup         8              4
All macro clock edges in one lookup             12             8
Macro wrappers with a BIST multiplexer          6              4
Macro clock gates                               6              4
March C- engines                                6              4
Bits under the memory test                      148,480        148,480
Macro power for IR analysis                     11.6 mW        11.6 mW
=============================================== ============== ==========

A lookup clocks each macro on two edges (B1 and B4), so two precise
macros halve the precise edges. The node has eight wrappers and eight
clock gates fewer. Each partition's power at the workload is expected to
fall by about 2.6 mW, and its macros' leakage by a third (section 15.6).
Both figures follow the kit's typical view, which prices a 256x256 edge
like a 256x128 edge, and they are estimates. The top's own power, clock
tree and leakage are run 42's, since its layout does not change.

The partition's timing views are new. Its slow, typical and fast Liberty
views are written from the derivative's own layout, with the same ports
and arcs as the recovered partition's and its own delays, and the top is
signed off with them on run 42's top layout and extraction. The top's
boundary registers were placed against the recovered partition's clock
insertion, so the derivative's partition must keep its own boundary
registers within the window of section 15.7.

15.4 Partition floorplan
------------------------

The partition keeps release 1.1's outline (112.43 x 132.30 um) and core
(110.268 x 130.14 um). Its pins are placed from a table taken from the
recovered partition's floorplan. The sizes are derived in the table
below.

=================================== ====================================== ============
Item                                Derivation                             Value
=================================== ====================================== ============
Precise macros                      2 x 33.25                              66.50 um
Way-logic column                    110.268 - 66.50                        43.77 um
Rows in the column                  43.77 - 2 x 1.08 (halos)               41.61 um
Rows in the recovered columns       2 x (21.69 - 2 x 1.08)                 39.07 um
Macro area                          2 x 33.25 x 84.0 + 2 x 8.93 x 42.0     6,336 um2
Utilization (estimate)              (6,336 + 1,310 + 54 taps) / 14,350     53.7%
=================================== ====================================== ============

The cell area of 1,310 um2 is the estimate of section 15.6, and the tap
area is run 42's. The macros are placed as in the table below, in the
partition's coordinates. The precise macros stand on the south core
edge from y 1.10 to 85.10 um, and the coarse macros from y 89.09 to
131.09 um, as in run 42's layout.

=========== =========== ================= ===================
Macro       Orientation x (um)            Pins face
=========== =========== ================= ===================
precise[0]  MY          1.08 to 34.33     East, at x 34.33
precise[1]  R0          78.10 to 111.35   West, at x 78.10
coarse[0]   MY          1.08 to 10.01     East, at x 10.01
coarse[1]   R0          102.42 to 111.35  West, at x 102.42
=========== =========== ================= ===================

The two 256x256 macros stand at the outer core edges, so both pin edges
face one way-logic column between them, from x 34.33 to 78.10 um. The
column holds the read data registers, the line and region tag compares
over all eight ways and the write data of the set. In the recovered part
the same logic stood in two columns of 21.69 um (x 17.80 to 39.49 and
72.93 to 94.63 um in run 42), each faced by two 256x128 macros, and the
compares over all ways, the victim choice and the merge joined across
the 55 um between the columns' centres.

Along each macro's edge the read data enter the column at its south end
(y 1.15 to 37.90 um), the write data leave in the middle (y 40.85 to
77.59 um), and the address, enables and clock sit at the north end
(y 80.54 to 84.84 um), nearest to the access scheduler in the north band.
The column takes 1,024 data pins over 43.77 um, the same number per um of
width as each recovered column (512 over 21.69 um). On each macro edge
they stand twice as dense as before, one on every third ``M4`` track, so
pin access at the two edges is the first thing to check in the router's
report of the first layout.

The coarse macros stand as before, above the outer precise macros at the
west and east core edges with their pins facing inward, on the 4.0 um
band that holds no rows. Rows stop 1.08 um short of every macro. Port
registers, the access scheduler, the merge and the result logic fill the
north band between the coarse macros.

The 137 pins stay where run 42's partition had them, on ``M5`` along the
north edge from x 66.59 to 99.23 um, with ``clk`` at 92.12 um. The
cluster starts 11.5 um inside the column's east edge and runs east over
macro 1 toward the east coarse macro. Its centre (82.9 um) lies 26.7 um
east of the column's centre (56.2 um) and 47 um above the macros. In
the recovered part it stood over the east column (centre 83.8 um), and
the west column's far edge lay 65 um from its centre. That distance is
49 um in the derivative.

Each macro's clock gate joins the tree one level above the leaves, as in
the recovered part (section 14.3).

15.5 Grid over the macros
-------------------------

The grid script does not change. It draws the ``M1`` and ``M2`` rails,
the ``M5`` and ``M6`` straps at 5.4 um pitch, and the macro grid, which
joins each macro's ``M4`` supply stripes to the ``M5`` straps that cross
it, with the 1.08 um halo. A 256x256 brings its supply on 109 ``VDD`` and
110 ``VSS`` stripes at 0.768 um pitch across its 33.25 um, as a 256x128
does across its 16.72 um. Run 42's straps stand at x 1.38 + 5.4n um
(``VDD``) with ``VSS`` 0.192 um east of each, so seven strap pairs cross
macro 0 and six cross macro 1, against three for each 256x128. A pair
then carries 0.71 to 0.83 mW of a 5.0 mW macro, where each of a
256x128's three pairs carried 0.83 mW of its 2.5 mW. The partition's
macro power for IR analysis stays 11.6 mW, so its static drop is
expected near run 42's 0.34%, against its 0.7% share (estimate).

15.6 Expected power, area and repair
------------------------------------

The derivative's figures are derived from the recovered partition of
run 42 (its sign-off and ``make breakdown-lp``), as follows.

- Macros. In run 42 each macro drew 1.118 mW of clock energy at the
  workload behind its gate and 0.129 mW of leakage, and the read data of
  the four precise macros switched 0.068 mW and of the coarse ones
  0.005 mW. Every macro sees the same edges, and the kit gives every
  macro the same clock energy and leakage, whatever its width. The four
  macros of the derivative then draw 4 x 1.247 + 0.073 = 5.06 mW against
  run 42's 7.55 mW. The saving of two macros (2.49 mW) is the model's,
  since a real 256x256 edge moves the bits of two 256x128 edges.
- Memory test. Two 256-bit engines hold the compare trees of four
  128-bit ones and two control parts fewer. In run 42 an engine's 28
  registers took 10.2 um2 and 0.025 mW. A mapping of the engine alone at
  128 and at 256 bits with Yosys and ABC gave 166 and 246 logic cells, so
  the derivative saves about 170 logic cells (15 um2).
- Wrappers and gates. Two wrappers and two engine ports fewer remove
  about 40 multiplexer and gate cells on addresses and enables (about
  4 um2), and two clock gates (``ICGx4``, 0.61 um2, 0.013 mW) with their
  two tie cells.
- Hold. Traced through run 42's final netlist, 328 of the partition's
  404 hold cells drive macro pins: 275 write data, 32 precise addresses
  (8 for each macro), 2 write enables and 19 the coarse macros. The
  write data keep their 512 pins and the precise addresses fall to 16
  pins, so about 17 fewer are expected.
- Other buffers. The ports and the compare logic do not change, so the
  setup and port buffers are expected as in run 42. The tree loses 58 of
  its 1,610 sinks, one or two leaf buffers.

The expected figures are set against run 42's in the table below.

========================================= ================ ================
Figure                                    Run 42           Derivative
========================================= ================ ================
Macros, Liberty power at the workload     7.55 mW          5.06 mW
Standard cells, power at the workload     2.64 mW          2.58 mW
Macros, power for IR analysis             11.6 mW          11.6 mW
Partition, sign-off power                 21.79 mW         19.24 mW
Top with partitions, sign-off power       108.86 mW        98.6 mW
Standard cells, partition                 9,656            about 9,370
Standard-cell area, partition             1,351 um2        about 1,310 um2
Hold cells, partition                     404              about 390
Setup, port and clock buffers             328, 136, 86     about the same
Leakage at SS, standard cells, partition  16.0 uW          about 15.5 uW
Macro leakage, partition                  773 uW           516 uW
Idle standard-cell power, share of load   1.112 mW, 6.7%   1.112 mW, 6.9%
========================================= ================ ================

Every figure in the derivative's column is an estimate. The top's own
share of its sign-off power was 21.68 mW in run 42 (its macros' 14.21 mW
and 1.8 mW for IR analysis, and 5.67 mW of standard cells), and
sign-off adds each partition's power, so the top with partitions draws
21.68 + 4 x 19.24 = 98.6 mW. The top's standard-cell leakage stays
158 uW at SS. The idle check stops the partitions at their root gates,
so the idle power stays the top's 1.112 mW, while the check's full load
(16.50 mW in run 42) falls by the partitions' 0.26 mW. The partition's
leakage falls by the 56 registers (0.2 uW) and about 210 logic cells
(0.25 uW) that leave.

15.7 Clock insertion at the boundary
------------------------------------

The top is not rebuilt, so its boundary registers keep run 42's clock
arrivals, and the derivative's partition must put its own boundary
registers where the recovered partition had them. Run 42's netlists and
extraction were timed again flat with the functional constraints, on
the boundary check's register pairs (section 12), and the arrival at
each partition's clock pin was reported as well. An arrival is the mean
of the early and the late one with the 5% derates, as the check counts
it. The figures are given in the table below.

================================================== ======================= =======================
Item                                               Slow                    Fast
================================================== ======================= =======================
Arrival at the four partition clock pins           168.4 to 170.6 ps       88.4 to 94.7 ps
Partition boundary registers, after the clock pin  178.1 to 194.1 ps       105.5 to 118.6 ps
Mean of those registers                            186.4 ps                109.4 ps
Top boundary registers, after the clock port       342.9 to 385.1 ps       183.5 to 221.9 ps
Largest skew across the boundary                   30.8 ps                 22.4 ps
Window for every partition boundary register       174.5 to 214.4 ps       87.2 to 135.1 ps
Common shift that keeps run 42's pairs in 40 ps    -9.2 to +22.4 ps        -21.0 to +17.6 ps
================================================== ======================= =======================

The window is counted from the clock pin. For each bank it runs from the
latest top boundary register less 40 ps to the earliest plus 40 ps, less
the arrival at that bank's clock pin, and the table keeps what the four
banks share. A partition register inside it is within 40 ps of every top
register that it can meet, whatever the pairing. The shift row keeps run
42's pairs and spread instead and moves all the partition's boundary
registers together. The lower edge at the slow corner is set by bank
2's result register ``u_result.g_bank[2].bits_q[46]`` at 385.1 ps, so
the earliest boundary register has only 3.6 ps to spare there, while
later arrivals have 20 ps.

The budget is therefore every boundary register of the derivative's
partition from 175 to 214 ps after its clock pin at the slow corner and
from 88 to 135 ps at the fast corner, aimed at run 42's means of 186 ps
and 109 ps. The window bounds the skew only, not the slack of the paths
that cross the boundary. At the fast corner a register at its lower edge
clocks 18.3 ps before run 42's earliest, and the partition's outputs have
a 0 ps minimum delay, so the top's result registers, whose hold repair
aimed at 5 ps (section 14.4), lose that much against run 42's arcs. The
top cannot be repaired, so its boundary slack decides. The derivative's
partition is accepted when the top's sign-off with its views
(``iapetus_sf_wide``) passes in every mode and at both corners, hold at
the fast corner on the ``u_result`` boundary registers included, and
when flat timing and the boundary check pass on the flat derivative.

The partition's own sign-off reports the mean arrival at its port
registers from its clock port, 205.3 ps at SS and 111.8 ps at FF in run
42. That is 18.9 ps and 2.4 ps above the flat means of the same layout,
so the derivative's own figure is compared with run 42's and not with
the window. Run 42's slow view gives 146.9 to 203.3 ps from the clock
pin to the earliest and the latest register at zero input slew, and
clock-to-output arcs of 310.8 to 431.6 ps (162.0 to 223.0 ps fast),
which carry the insertion into the top's timing. Its clock pin loads the
top's last clock buffer (a ``BUFx12f``) with 10.87 fF at SS and 11.30 fF
at FF. That buffer is not resized, so the derivative's clock pin should
stay near that load.

The partition is laid out with the recovered part's clock script and
settings. Its sinks change by 58 of 1,610, but the 1,024 precise data
registers of B2 and B3 now stand in one column instead of two, so the
tree is built afresh, and its insertion is expected near run 42's
(estimate). The partition's own report cannot resolve the 3.6 ps at the
slow corner's lower edge, so the measure is the boundary check on the
flat derivative, at both corners and at every layout of the partition.
If it misses, the partition tree's settings are changed first: where the
macro gates join the tree (``sram_clock_levels_up``) and the root buffer
(``clock_root_buffer``). A delay buffer is added inside the partition
only if the check still misses.
