.. ----------------------------------------------------------------------
.. integration.rst  What chip integration needs from IAPETUS-SF
.. ----------------------------------------------------------------------

================================
IAPETUS-SF Integration Notes
================================

1 Design
========

IAPETUS-SF is the snoop filter of one home node, delivered as a hardened
block ``iapetus_sf`` of 235.494 x 319.680 um in ASAP7. Its four bank
partitions (``sf_bank``, 112.428 x 132.300 um each) sit 2x2 below a strip
of top logic along the north edge. The mesh stop abuts the north edge,
where the mesh channels, ``clk`` and ``rst_n`` enter. The AHB-Lite,
regulator and test ports are on the west edge. The partitions run on a
switched rail (``VDD_SF``) that the package regulator drops while every
cache is flushed, and the rest of the block stays on ``VDD``. Ports,
registers and sequences are specified in the IAPETUS-SF Interface
Specification, and this document does not repeat them.

This document describes release 1.5, in four parts with one function,
outline and set of pins: release 1.1's function with the mends of
release 1.5, and on every top one bump array and grid. Sections 1 to 8
describe release 1.1's 850 MHz part: release 1.0's partitions and a top
laid out from the patched sources in release 1.0's floorplan and pins.
Sections 9, 10 and 11 list what differs in the 1 GHz part, the recovered
850 MHz part, which new chip integrations take, and its 256x256
derivative. Figures marked *hand-off run* come from ``make handoff`` and
``make netlist-sims`` in the checkout of the release run of release 1.5
(run 51), after its ``make signoff``. Figures marked with a run number
come from that run in the IAPETUS-SF Run Records.

2 Pins and Abutment
===================

Every signal pin lies on the north or the west edge, as listed in the
table below (hand-off run, abstract read-back). The south and east edges
have no pins.

===== ===== ==== ==================== ==================== ================================================
Edge  Layer Pins Span (um)            Pitch (um)           Ports
===== ===== ==== ==================== ==================== ================================================
North M5    218  x 52.188 to 182.748  0.192, closest 0.096 Mesh channels, ``clk``, ``rst_n``
West  M4    114  y 274.140 to 318.492 0.192                AHB-Lite, ``hclk``, ``hresetn``, ``pwr_*``, test
===== ===== ==== ==================== ==================== ================================================

The pitch of 0.192 um is one track in four, and every pin shape touches
the die edge. The mesh stop abuts the north edge and meets the pins on
``M5`` at the positions that the abstract gives, so no channel wire is
routed across either block. The abstract blocks ``M1`` to ``M9`` over the
whole outline. Nothing may be routed over the block, because its grid
fills ``M8`` and ``M9``.

The supply pins are the ``M9`` straps, which run north to south across
the die. The abstract holds 18 straps of ``VDD``, 19 of ``VDD_SF`` and 18
of ``VSS`` (hand-off run). The bumps land on them (section 6.2).

3 Clocks, Resets and Modes
==========================

3.1 Clocks
----------

The clocks are listed in the table below. The ``clk`` period is set by
850 MHz at the slow corner (SS, 0.63 V, 100 C).

======== ===== ======= ================= ================ ===============================
Clock    Edge  Period  Setup uncertainty Hold uncertainty Source
======== ===== ======= ================= ================ ===============================
``clk``  North 1176 ps 35 ps             8 ps             Shared with the mesh stop
``hclk`` West  2500 ps 75 ps             8 ps             Fabric, asynchronous to ``clk``
Shift    both  10 ns   35 ps             8 ps             Tester, on ``clk`` and ``hclk``
======== ===== ======= ================= ================ ===============================

The clock insertion delay from each clock pin to the registers on the port
paths is given in the table below for each corner (hand-off run, timer
read-back with the functional constraints and the hand-off SPEF). A
register's arrival is the mean of its early and late arrival with the 5%
derates. Insertion runs from the earliest early arrival to the latest late
arrival, and the spread is that of the mean arrivals. The mesh ports have
224 such registers and the AHB-Lite ports 58.

======== ======== ======= ============== ============= =============
Ports    Clock    Corner  Insertion (ps) Mean (ps)     Spread (ps)
======== ======== ======= ============== ============= =============
Mesh     ``clk``  slow    223.2 to 374.5 323.0         105.2
Mesh     ``clk``  typical 156.6 to 260.1 227.8         72.6
Mesh     ``clk``  fast    118.9 to 199.6 174.0         57.5
AHB-Lite ``hclk`` slow    57.2 to 70.9   63.9          1.2
AHB-Lite ``hclk`` typical 40.2 to 49.8   44.8          1.3
AHB-Lite ``hclk`` fast    31.0 to 38.4   34.4          1.3
======== ======== ======= ============== ============= =============

The mesh stop can balance its own registers against the mean arrival. The
port budgets of section 4 count from that mean, as sign-off measures them.

3.2 Resets
----------

``rst_n`` resets the clk domain and ``hresetn`` the hclk domain. Each is
synchronized inside the block and can be asserted alone. ``rst_n`` also
holds the partitions in reset from the first ``clk`` edge at which it is
low, whatever state the block started in. ``rst_n`` must stay low for at
least four ``clk`` cycles, so that the synchronized reset holds the
partitions in reset before ``rst_n`` rises. ``req_link_active`` rises
within 8 ``clk`` cycles after ``rst_n`` is released, and the clk-domain
registers answer AHB accesses with an error response for up to 16 ``clk``
cycles, counted from the first ``clk`` edge that samples ``rst_n`` high,
while the ``hclk`` period is below three ``clk`` periods. The hclk domain
leaves reset two ``hclk`` cycles after ``hresetn`` is released. The effects of each reset are given in the
Resets section of the IAPETUS-SF Interface Specification.

3.3 Modes
---------

Each mode has constraints of its own, which the hand-off carries, as
listed in the table below.

============= ============================== ==========================================
Mode          Case values                    Timed
============= ============================== ==========================================
``func``      ``scan_en`` 0, ``test_mode`` 0 Top and partitions on ``clk`` and ``hclk``
``banks_off`` As ``func``, clamps closed     Top alone, partition paths untimed
``shift``     ``scan_en`` 1, ``test_mode`` 1 Every chain at 10 ns
============= ============================== ==========================================

In functional use ``scan_en`` and ``test_mode`` must be tied low.

4 Port Budgets
==============

The budgets at each edge are listed in the table below. An input delay is
the time after the clock edge by which the driver outside has its data
stable, and an output delay the time that the receiver outside needs
before the next edge. Every input is timed with a ``BUFx4_ASAP7_75t_R``
driver and every output with a 5 fF load. The mesh inputs are
``req_valid``, ``req_data``, ``snp_credit`` and ``cmp_credit``, and the
mesh outputs are the other ``req_``, ``snp_`` and ``cmp_`` ports.

===== ========================= ======== ======= ======= ===============
Edge  Ports                     Clock    Input   Output  Modes
===== ========================= ======== ======= ======= ===============
North Mesh inputs               ``clk``  470 ps  none    func, banks_off
North Mesh outputs              ``clk``  none    530 ps  func, banks_off
West  ``pwr_sf_en``             ``clk``  none    530 ps  func, banks_off
West  ``ahb_*``                 ``hclk`` 1375 ps 1375 ps func, banks_off
North ``rst_n``                 none     1176 ps none    all
West  ``hresetn``, ``pwr_good`` none     1176 ps none    all
West  ``scan_in``, ``scan_out`` ``clk``  4000 ps 4000 ps shift
===== ========================= ======== ======= ======= ===============

The minimum input and output delays are 0 ps, so the mesh stop and the
fabric must hold their data at least up to the clock edge. ``rst_n``,
``hresetn`` and ``pwr_good`` are asynchronous. Each is bounded at one
``clk`` period into its synchronizer and has no hold check. Chain 2 of the
scan ports counts from ``hclk``, and outside shift the scan ports get the
mesh budgets, or the AHB-Lite budgets for chain 2.

5 Interfaces
============

5.1 Mesh stop
-------------

The mesh stop sends a class 0 or class 1 message only against a credit of
that class. A class 1 credit returns in the second cycle after the edge
that sampled its response. The mesh stop acts on the link state that it
registered at the previous edge. It may send in the first cycle after
``req_link_active`` falls. From the second it sends nothing and discards
every class 0 and class 1 credit it holds, until the link rises. After
each rise the filter returns the 4 class 1 credits afresh and, while
``LINK_EN`` is 1, a class 0 credit for each free tracker entry (all 32
after a rise that ``LINK_EN`` causes), one per cycle on each wire, and the
mesh stop returns its snoop and completion credits (at most 15 of each). A message is accepted only if
``req_link_active`` was high in one of the two cycles before the edge that
samples it. A class 0 message on the falling edge keeps the link up, and
one on the edge after it raises the link again until it has completed, so
both are answered without ``LINK_EN`` being set. A later message is
dropped and logged as a protocol error.

The mesh stop must keep the snoops and completions of this home node to
one agent in the order in which they leave the filter, because the filter
orders a line's snoops after earlier completions on that line. The filter
sustains 0.9 lookups per cycle only while snoop responses stay at or
below 0.1 per cycle, because both share the request channel.

5.2 AHB-Lite master
-------------------

The master must issue word accesses only (``ahb_hsize`` 3'b010). Other
sizes and unmapped addresses get a two-cycle error response, and so do an
OFF write while not armed, a BIST start while the top is not quiesced,
and any access to a register behind the clk domain while that domain is
in reset. Registers behind the clk domain are reached by a handshake, so
the master must accept several wait states. The master must not start a
transfer in the two ``hclk`` cycles after ``hresetn`` is released. Such a
transfer is not performed, and it completes without wait states with an
OKAY response and zero read data.

6 Power
=======

6.1 Domains
-----------

``VDD`` and ``VDD_SF`` are at the same voltage and share ``VSS``. The
domains are listed in the table below. The UPF of each level describes
them (``upf/iapetus_sf.upf`` and ``upf/sf_bank.upf``, in the hand-off as
``iapetus_sf.upf`` and ``sf_bank.upf``).

========== ========== ========================================================================
Domain     Supply     Contents
========== ========== ========================================================================
``PD_TOP`` ``VDD``    Strip, clamps, power sequencer, bank root clock gates, channel repeaters
``PD_SF``  ``VDD_SF`` The four partitions ``u_bank0`` to ``u_bank3``
========== ========== ========================================================================

Each of the 86 outputs of each partition is clamped to 0 in ``PD_TOP`` by
a plain AND gate placed at the partition pin, 344 clamps in all. Their
enable comes from an always-on register of the power sequencer, and
nothing is buffered between a pin and its clamp. The UPF therefore asks
for no isolation cell, and for no level shifter, because the voltages are
equal. The rail is switched by the package regulator, so the die has no
power switch. A partition has no retention, and its whole state is lost
while the rail is off.

6.2 Bumps and grid
------------------

The bumps of all three nets share one array of 5 x 7 sites on a 50 um
pitch, centred on the die. A site over the strip is ``VDD`` and a site
over the partitions ``VDD_SF``, and ``VSS`` takes every other site in a
checkerboard and the whole row next to the strip. The block has the
bumps listed in the table below, whose feed points ``make bumps-top``
writes from the floorplan into the top's sign-off configuration.

========== ===== ==================================
Rail       Bumps Placed over
========== ===== ==================================
``VDD_SF`` 13    The four partitions
``VDD``    3     The north strip
``VSS``    19    The whole die
========== ===== ==================================

``M9`` carries all three nets across the die at a quarter of the bump
pitch, so that every pad has straps of each net under it. ``M8`` carries
``VDD`` over the strip and ``VDD_SF`` over the partitions, with ``VSS``
between them, in 2.0 um straps at a 6 um pitch.

The static IR drop on the die is budgeted at 2.4% at the power of the
sustained workload (3% at 1.25 times that power), 1.7% in the top and
0.7% in a partition. The package and the bumps need a budget of their
own.

6.3 Regulator handshake
-----------------------

``pwr_sf_en`` is driven from an always-on register and asks for
``VDD_SF``. ``pwr_good`` is asynchronous and is synchronized inside the
block. The regulator must raise ``pwr_good`` only once ``VDD_SF`` is in
regulation, and must lower it after ``pwr_sf_en`` falls, because banks off
completes only after ``pwr_good`` has been seen low and the minimum off
time in ``PWR_OFF_TIME`` (256 ``clk`` cycles after reset) has passed.
Once ``pwr_sf_en`` has risen again, also after a reset of the clk domain,
``pwr_good`` must stay high unless ``VDD_SF`` is lost, which is a loss of
the rail (IAPETUS-SF Interface Specification, section 5.4).
``test_mode`` holds ``pwr_sf_en`` high.

6.4 Software steps
------------------

The power sequence needs the software steps listed in the table below. The
states and registers are given in the Power sequence section of the
IAPETUS-SF Interface Specification.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Step
     - Software action and result
   * - Arm
     - Write ``PWR_CMD.ARM`` and poll until ``PWR_STATUS.ARMED`` is 1.
       Then check that every cache is still flushed and idle.
   * - Banks off
     - Write ``PWR_CMD.OFF`` and poll ``PWR_STATUS.STATE`` until it reads
       OFF (3). The link stays up, and I/O requests and evicts complete
       without snoops meanwhile.
   * - Abort
     - A caching request accepted while armed or stopping clears ``ARMED``,
       sets ``ERR_STATUS.ABORT`` and leaves the banks on. Clear the bit and
       arm again once the caches are flushed again.
   * - Wake
     - Needs no software, because the first caching request starts it. A
       ``PWR_CMD.WAKE`` write starts it earlier. The filter is empty after
       every wake.
   * - Loss of ``pwr_good``
     - A fall of ``pwr_good`` while the banks are powered sets
       ``ERR_STATUS.PWR_LOST`` and the state FAILED (6). Requests that had
       no lookup result are held without a completion. Reset the node with
       ``rst_n`` and invalidate every cache.

6.5 Power figures
-----------------

The power figures are listed in the table below. The macros have typical
views only, so every figure in it is an estimate.

============================================= ============= =============================================
Figure                                        Value         Run
============================================= ============= =============================================
Partition at the sustained workload           29.38 mW      Run 51, sign-off of ``sf_bank``
Block at the sustained workload               139.6 mW      Run 51, sign-off of ``iapetus_sf``
Idle standard-cell power against full load    7.3%          Run 51, ``make own-power``
Static IR drop in a partition                 0.30%         Run 51, sign-off of ``sf_bank``
Static IR drop at the top on ``VDD``, ``VSS`` 1.60%, 1.65%  Run 51, sign-off of ``iapetus_sf``
Static IR drop of ``VDD_SF`` at the top       1.11%         Run 51, sign-off of ``iapetus_sf``
============================================= ============= =============================================

The block's figure counts each partition at its own run's power. Idle
means the clocks running and no requests. The bank root clock gates then
stop the partitions' trees, so the idle power is that of the top's
ungated registers, the root segment of the tree and leakage.

7 Test
======

7.1 Scan
--------

The block has eleven scan chains, shifted at 100 MHz on ``clk`` and
``hclk`` with ``scan_en`` and ``test_mode`` at 1. They are listed in the
table below with their lengths (hand-off run, scan shift simulation).

============== =============================================== ========================== ==========
Chains         Ports                                           Registers                  Flops each
============== =============================================== ========================== ==========
0, 1           ``scan_in[1:0]``, ``scan_out[1:0]``             Top, ``clk`` domain        2741, 2742
2              ``scan_in[2]``, ``scan_out[2]``                 Top, ``hclk`` domain       71
3 + 2k, 4 + 2k ``scan_in[4+2k:3+2k]``, ``scan_out[4+2k:3+2k]`` Bank k, through its clamps 802
============== =============================================== ========================== ==========

``test_mode`` opens every clock gate, holds ``pwr_sf_en`` high and opens
the clamps, so ``VDD_SF`` must be supplied throughout scan test. No chain
mixes clocks, and no lockup latches are needed.

7.2 Memory BIST
---------------

Each of the 27 macros has a March C- test, started and read over
AHB-Lite. A bank test destroys the filter contents, so it needs flushed
caches as for banks off. The steps are as follows.

1. Clear ``CTRL.LINK_EN`` and poll until ``STATUS.QUIESCED`` is 1.
2. Write ``BIST_CTRL`` (``TOP``, ``BANKS`` or both) and poll until
   ``BIST_STATUS.BUSY`` is 0.
3. Read ``BIST_STATUS`` and ``BIST_FAIL``. In ``BIST_FAIL`` bits 0 and 1
   are the attribute macros, bit 2 the snoop queue and bit ``3 + 6k + m``
   macro ``m`` of bank ``k``.
4. Set ``CTRL.LINK_EN``, after which the credits are returned afresh.

8 Hand-off
==========

8.1 Views
---------

``make handoff`` writes the views listed in the table below into
``build/handoff/views`` for both levels, from the final databases that
``make signoff`` signs, and then reads each one back. ``LEVEL`` is
``sf_bank`` or ``iapetus_sf``. The file ``SHA256SUMS`` lists them all. The
views are generated and are not kept in the repository.

============================ ==========================================================
File                         Content
============================ ==========================================================
``LEVEL.odb``, ``LEVEL.def`` Final database of the level, and the same as DEF
``LEVEL.gds``                GDS, the top's with the partition's GDS at each instance
``LEVEL.lef``                Abstract with signal and supply pins and full obstructions
``LEVEL_slow.lib``           Timing model at SS, 0.63 V, 100 C
``LEVEL_typical.lib``        Timing model at TT, 0.70 V, 25 C
``LEVEL_fast.lib``           Timing model at FF, 0.77 V, 0 C
``LEVEL.v``                  Final netlist, with the fill and tap cells
``LEVEL_pg.v``               Final netlist with supply pins, for power-aware simulation
``LEVEL.spef``               Parasitics of the final layout, for every corner
``LEVEL_MODE.sdc``           Constraints of each mode, as the timer holds them
``LEVEL.upf``                Power intent
============================ ==========================================================

Each timing model is written in a tool run of its own with one corner
loaded, from constraints without the driving cell on the inputs, so that
the model does not count a driver that the parent provides. The
partition's abstract, models and GDS are the ones that the top was built
on. The kit has one set of extraction rules, so one SPEF serves every
corner. The SDC of each mode is written back by the timer from the
committed constraints and stands alone. Each port budget in it counts from
the register whose clock arrival is the mean at the port registers. Times
are in ps and loads in fF. A timer takes the fill and tap cells of the
netlists as black boxes without pins.

8.2 Read-back
-------------

Each view is read once by the tool that an integrator would use, as listed
in the table below. Each check prints its figures and ends with PASS or
FAIL, and ``make handoff-cases`` shows that each one fails on a bad input
(a truncated model, a truncated SPEF, an abstract without one pin, and a
netlist with one gate changed). Views that sign-off reads are not read
again.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - View
     - Check
     - Hand-off run
   * - Top timing models
     - Timer. Each model is placed in a wrapper with the ports of the final
       netlist, clocked and timed. Every port must be a pin of the model,
       and a path must exist each way.
     - PASS at each corner, 332 pins, 619 arcs
   * - SPEF of both levels
     - Timer, at each corner. The final netlist with the partition's models
       at the top, the functional SDC and the SPEF. No cell may lack a
       model but fill and tap cells, and every driven net must carry
       parasitics.
     - PASS, 6 of 6
   * - Top abstract
     - Router. Pins against the ports of the netlist with supply pins, size
       against the DEF, every pin on an edge, ``M1`` to ``M9`` blocked.
     - PASS
   * - Final netlists
     - Equivalence to the RTL, with ``scan_en`` at 0 and the stitched scan
       outputs left out.
     - PASS at both levels
   * - Partition abstract and models
     - Sign-off at the top (macros, corners), on the same files.
     - not repeated
   * - GDS of both levels
     - Sign-off at each level (drc, lvs), on the same files.
     - not repeated
   * - All of the above
     - ``make handoff``
     - PASS, 12 of 12 (hand-off run)

The timer read-back also gives the worst slack of the functional
constraints at each corner, as listed in the table below (hand-off run).
Sign-off's own figures, from its own extraction, stand for the limits.

============== ========== ============= ========== ========= ============ =========
Level          Setup slow Setup typical Setup fast Hold slow Hold typical Hold fast
============== ========== ============= ========== ========= ============ =========
``iapetus_sf`` +65.2 ps   +295.2 ps     +359.9 ps  +24.6 ps  +18.2 ps     +13.0 ps
``sf_bank``    +135.7 ps  +442.1 ps     +537.1 ps  +35.9 ps  +24.7 ps     +16.4 ps
============== ========== ============= ========== ========= ============ =========

8.3 Netlist simulations
-----------------------

``make netlist-sims`` runs the project's own simulations on the hand-off
netlists, four-state and without timing, and writes a summary of each run
into ``build/handoff/sims``. It fails if any run fails, as ``make
handoff-cases`` shows on a partition netlist whose second chain holds an
inverter. The runs are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 13 47 20 20

   * - Run
     - What it shows
     - Netlists
     - Hand-off run
   * - ``scan-bank``
     - Alternating patterns shift through both chains of a partition.
     - ``sf_bank.v``
     - PASS, 3,220 bits checked
   * - ``scan-top``
     - The same through all eleven chains of the block, with no drop of
       ``pwr_sf_en`` while shifting.
     - ``iapetus_sf.v``, ``sf_bank.v``
     - PASS, 78,582 bits checked
   * - ``reset-bank``
     - No control output of a partition is unknown after reset, from
       unknown flops.
     - ``sf_bank.v``
     - PASS, 0 unknown cycles
   * - ``reset-top``
     - No control output of the block is unknown after either reset, from
       unknown flops, and requests then complete.
     - ``iapetus_sf.v``, ``sf_bank.v``
     - PASS, 0 unknown cycles, 36 completions
   * - ``rail``
     - With ``VDD_SF`` off no unknown reaches a top output or register,
       I/O requests complete, and no snoop after wake names a line held
       before, so the filter starts empty.
     - ``iapetus_sf.v``, partitions as RTL in a rail model
     - PASS, 0 unknown outputs and registers, 28 I/O completions
   * - All five
     - ``make netlist-sims``
     - all
     - PASS, 5 of 5 (hand-off run)

The rail run drives each partition's outputs unknown while its rail is
off, which the RTL inside the rail model does and a netlist without
supply pins cannot. Registers that the reset does not clear, and registers
between a loss of the rail and the following reset, are counted and not
judged (114 and 174 in the hand-off run). The first count depends on
the random start of the registers that no reset clears.

8.4 Spare cells
---------------

Each top's placement adds clusters of spare cells for later changes in
metal alone, one cell for each 100 logic cells: 28 clusters in every
part. Candidate places lie on every fourth row, clear of the partitions
and macros, and each cluster takes the candidate farthest from those
already taken, so the clusters spread over the strip and the channels.
They are placed before the clock tree, as ``spare_NN_KIND`` instances,
so their places are those of the hand-off DEF. Each cluster holds one
cell of each kind in the table below and two ``TIELOx1_ASAP7_75t_R``
cells that tie every input low, the flop's clock, scan input and scan
enable included, so that no spare joins a clock tree or a scan chain.
The outputs are left open. The kit has no multiplexer cell, so
``AO22x1`` with the cluster's inverter stands for one.

============ ======================= ============ ==========
Kind         Cell                    In a cluster In the top
============ ======================= ============ ==========
Inverter     ``INVx2_ASAP7_75t_R``   1            28
NAND         ``NAND2x1_ASAP7_75t_R`` 1            28
NOR          ``NOR2x1_ASAP7_75t_R``  1            28
AOI          ``AOI21x1_ASAP7_75t_R`` 1            28
OAI          ``OAI21x1_ASAP7_75t_R`` 1            28
AOI          ``AOI22x1_ASAP7_75t_R`` 1            28
OAI          ``OAI22x1_ASAP7_75t_R`` 1            28
Multiplexer  ``AO22x1_ASAP7_75t_R``  1            28
Scan flop    ``SDFHx1_ASAP7_75t_R``  1            28
Tie low      ``TIELOx1_ASAP7_75t_R`` 2            56
============ ======================= ============ ==========

The 308 cells take 37.6 um2, and their leakage is 0.3 uW at SS (the
breakdown script on run 50's top), under 0.2% of the top's standard-cell
leakage.

9 The 1 GHz Part
================

9.1 What differs
----------------

The 1 GHz part (``iapetus_sf_1g`` and ``sf_bank_1g``) is the same block
with release 1.1's function at a 1000 ps ``clk``, on the same die, the
same partition outline and the same pins. Its top abstract has release
1.1's outline and all 335 of its pins in place (``make handoff-1g``,
run 51). The items that differ for the chip are listed in the
table below, with the 850 MHz part's figures beside them.

=========================================== ====================== ======================
Item                                        850 MHz (run 51)       1 GHz (run 51)
=========================================== ====================== ======================
``clk`` period at SS                        1176 ps                1000 ps
Mesh budgets, input and output              470 ps, 530 ps         400 ps, 451 ps
Crossing and reset bound                    1176 ps                1000 ps
Workload power, top with partitions         139.6 mW               159.6 mW
Partition power at its workload             29.4 mW                33.4 mW
Idle standard-cell power, share of load     7.3%                   7.3%
Static drop at the top, VSS                 1.65%                  1.65%
Static drop at the top, VDD                 1.60%                  1.52%
Static drop at the top, VDD_SF              1.11%                  1.15%
Static drop in a partition                  0.30%                  0.44%
Setup slack at SS, top and partition        +78.1 ps, +148.8 ps    +65.9 ps, +97.7 ps
Hold slack, top and partition               +12.6 ps, +15.8 ps     +8.6 ps, +7.9 ps
SLVT share of cells, top and partition      7.3%, 0.04%            21.5%, 0.5%
Spare cells                                 308 in 28 clusters     308 in 28 clusters
=========================================== ====================== ======================

The 1 GHz part's bank clock gates take only the registered in-flight
state as their enable, so an idle bank does not see the edge at which the
top registers an access to it (IAPETUS-SF Implementation Plan, section
13.2). Nothing at the ports changes.

9.2 Timing views
----------------

The 1 GHz part's Liberty views of each level are written from its own
layout, one session a corner, from the grade's constraints with the
driving cells left out, as section 8.1 describes for the 850 MHz part.
Its constraints of each mode carry the suffix ``_1g`` and set the period
and the mesh budgets before reading the 850 MHz files. The views are in
``build/1g/handoff/views`` after ``make handoff-1g``. The top's tree
reaches the partitions' clock pins through each bank's root clock gate,
which in this part stands next to the partition's pin, so the branch from
the clock entry to each partition keeps running while its bank is
stopped.

9.3 Power and grid
------------------

The chip's package sees the same bumps on the same rails. The top's grid
adds ``M7`` straps over the three register files and doubles (3.6 um for
10.8 um) the ``M7`` straps that drop onto each partition's ``M6`` supply
pins. ``M8``, ``M9``, the bumps and the supply pins of the abstract are
those of every part (section 6.2). The drops above are at the workload's power, against the top's
1.7% and the partition's 0.7% share of the 2.4% that the specification's
3% at 1.25 times the workload leaves.

9.4 Spare cells
---------------

The 1 GHz top holds 28 spare clusters, placed as section 8.4 describes.

10 The Recovered 850 MHz Part
=============================

10.1 What differs
-----------------

The recovered part (``iapetus_sf_lp`` and ``sf_bank_lp``) is release
1.1's function at 850 MHz, laid out afresh for power and area on the
same die, partition outline and pins. It is the layout that new chip
integrations take. Chips that already carry release 1.1's layout keep
it; it is rebuilt from the commit of its release run, and release 1.5's
850 MHz part of sections 1 to 8 is a new top with the same pins. Its top
abstract has release
1.1's outline and all 335 pins in place (``make handoff-lp``). The items
that differ for the chip are listed in the table below, from the release
run (IAPETUS-SF run records, run 51), and the leakage from the breakdown
script on run 50's tops and on runs 34 and 42's partitions.

=========================================== ====================== ======================
Item                                        Release 1.1's part     Recovered
=========================================== ====================== ======================
Workload power, top with partitions         139.6 mW               108.1 mW
Partition power at its workload             29.4 mW                21.6 mW
Idle standard-cell power, share of load     1.173 mW, 7.3%         1.046 mW, 6.4%
Standard-cell leakage at SS, top            287 uW                 188 uW
Standard-cell leakage at SS, partition      17.8 uW                16.0 uW
Static drop at the top, VSS / VDD / VDD_SF  1.65%, 1.60%, 1.11%    1.65%, 1.58%, 0.82%
Static drop in a partition                  0.30%                  0.34%
Setup slack at SS, top and partition        +78.1 ps, +148.8 ps    +30.1 ps, +78.6 ps
Hold slack, top and partition               +12.6 ps, +15.8 ps     +7.9 ps, +15.5 ps
SLVT share of cells, top and partition      7.3%, 0.04%            4.0%, 0.04%
Spare cells                                 308 in 28 clusters     308 in 28 clusters
=========================================== ====================== ======================

Each partition macro's clock passes through a clock gate of its own,
enabled by the macro's chip enable, so a macro is clocked only on the
edges on which it is read or written. The gates follow the chip enable
in test mode too (Interface Specification, section 8). Nothing at the
ports changes. The clock gates sit inside the partition, on ``VDD_SF``.

10.2 Timing views
-----------------

The recovered part's Liberty views of each level are written from its own
layout, one session a corner, from the 850 MHz constraints with the
driving cells left out, as section 8.1 describes. The constraints are
release 1.1's. The views are in ``build/lp/handoff/views`` after ``make
handoff-lp``. The partition's views hold the same ports and arcs as
release 1.1's. Their delays are the new layout's, so a chip that takes
this part times its paths into the partitions again from these views.

10.3 Spare cells
----------------

The recovered top holds 28 spare clusters, placed as section 8.4
describes.

11 The 256x256 Derivative
=========================

The 256x256 derivative (``iapetus_sf_wide`` and ``sf_bank_wide``) is the
recovered part with the precise ways of each partition in two 256x256
macros instead of four 256x128 macros. Its top is the recovered part's
layout, byte for byte, so its die, abstract, pins, bumps, grid and clock
insertion at the ports are the recovered part's (section 10). The
partitions keep their outline, pins and ports. The items that differ for
the chip are listed in the table below, from the release run of release
1.5 (run 51), and the leakage from the breakdown script on run 50's top
and on runs 42 and 45's partitions. The
plan's estimates stand in the IAPETUS-SF Implementation Plan, section 15
(The 256x256 Derivative).

============================================== ===================== =====================
Item                                           Recovered             Derivative
============================================== ===================== =====================
Macros in the block                            27                    19
Precise macros in each partition               4 of 256x128          2 of 256x256
March C- engines in each partition             6                     4
Macro power for IR analysis, each partition    11.6 mW               11.6 mW
Workload power, top with partitions            108.1 mW              97.6 mW
Partition power at its workload                21.6 mW               19.0 mW
Macro leakage, each partition (typical view)   773 uW                516 uW
Standard-cell leakage at SS, top and partition 188 uW, 16.0 uW       188 uW, 15.3 uW
============================================== ===================== =====================

The memory test covers every cell of the bank macros and takes as long
as before. ``BIST_CTRL.BANKS`` tests 16 bank macros. In ``BIST_FAIL``
bits ``3 + 6k`` and ``4 + 6k`` both report precise macro 0 of bank k
(ways 0 to 3), and bits ``5 + 6k`` and ``6 + 6k`` precise macro 1
(ways 4 to 7), as the Memory test section of the IAPETUS-SF Interface
Specification gives. The kit's view of the 256x256 prices a clock edge
and its leakage as the 256x128's, so the savings of power and leakage
above come from that model. The IR analysis takes 5.0 mW for each
256x256, twice a 256x128, so the package sees the same bumps and the same
power for IR analysis.

The partition's Liberty views are written from the derivative's own
layout, one session a corner, as section 10.2 describes. They hold the
same ports and arcs as the recovered partition's with new delays, and
the top is signed off with them. A chip that takes this part times its
paths into the partitions again from these views. ``make handoff-wide``
writes the derivative's 27 views with their SHA-256 sums, reads back 12
of them, runs the netlist simulations on the hand-off netlists, and
finds the top's abstract with release 1.1's outline and 335 pins (run
51, in the release checkout).

12 Open Items
=============

The items below are open, or limit what the figures show.

- The macros have typical timing and power views only. The slow and fast
  corners use the typical view with a 10% derate, so every slack on a
  path into or out of a macro (bank stages B1 and B2 and the attribute
  read), every power figure and every IR drop is an estimate. The timing
  models hold no arc through a macro, because no port path of either
  level passes through one.
- A timing model leaves out the path exceptions that use ``-through`` or
  ``-to``, so it can be tighter than its level's own timing.
- No tool reads the UPF here. Sign-off takes every supply net as on and
  does not judge which supply a cell is on, the clamps as isolation, or
  behaviour with a domain off. The rail simulation stands in for the
  last.
- The tops' static drop on ``VSS`` reads 1.65% against their 1.7% share
  in every part, with the bump array of section 6.2, and peaks at the
  tracker's attribute macros in the strip. A package that places fewer
  ``VSS`` bumps near the strip leaves no margin.
- The mesh ports' registers spread over 105 ps of clock arrival at the
  slow corner (section 3.1), against 86 ps in release 1.1's ECO top. The
  port budgets count from the mean arrival, as sign-off measures them.
