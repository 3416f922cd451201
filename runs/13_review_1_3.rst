.. ----------------------------------------------------------------------
.. 13_review_1_3.rst  Run 43, review of release 1.3
.. ----------------------------------------------------------------------

=================================
Run 43: Review of Release 1.3
=================================

1 Idle Power against Sign-off's Power Run
=========================================

Run 43 made no layout. It traced three checks of release 1.3 on run 42's
layouts. The idle-power check (``make own-power``) read full load rising
from 16.0 mW in release 1.1 to 16.5 mW in the recovered part, while
sign-off's power run of the partition fell from 4.5 to 2.6 mW of
standard cells. The check's figure covers the whole design (the top and
four partitions), sign-off's one partition, and over the whole design
sign-off's figures fall from 23.98 to 16.23 mW. The check takes its
activity from a four-state simulation of both final netlists, sign-off
from a two-state one of the RTL top with the partition netlist in each
bank slot, in which an unknown becomes a random value.

The recovered partition's netlist was timed in the router with each
side's inputs, as the table below gives (TT, mW). With sign-off's
activity the timer gives sign-off's report exactly.

=============== ============= ========== ===== ===== ========== =========
Activity        Clock defined Parasitics Flops Logic Clock tree Std cells
=============== ============= ========== ===== ===== ========== =========
Sign-off        none          sign-off   1.564 0.370 0.706      2.641
Sign-off        none          own        1.566 0.376 0.724      2.667
Check, u_bank0  none          sign-off   1.573 0.385 0.706      2.665
Check, u_bank0  partition SDC sign-off   1.772 0.385 0.801      2.958
Check, flat     top SDC       own        1.575 0.391 0.724      2.691
=============== ============= ========== ===== ===== ========== =========

A partition timed alone under its own SDC reads 0.32 mW more, because
its clock then runs throughout, while the workload stops it for 12% of
the time. In release 1.1 the activity is the whole cause. Its macro
model drives the read data unknown after every edge without ``ce``, and
the macros were clocked on every cycle, so 8,310 of the partition's
10,557 cells have an unknown pin under load. The four-state run counts
no transition at an unknown, and the two-state run draws new data there.
The split of release 1.1's partition is given below (mW).

================================ ============== =================
Release 1.1 partition            Check activity Sign-off activity
================================ ============== =================
2,247 cells never unknown        1.179          1.177
8,310 cells with an unknown pin  1.285          3.334
Standard cells                   2.465          4.511
================================ ============== =================

The recovered part clocks each macro only on its access, so the read
data hold their last word. Sign-off lost its random read-data switching,
and the check now counts the logic behind known read data and the six
new gates, so a partition rose from 2.46 to 2.66 mW. The top fell from
6.14 to 5.86 mW with 2,544 fewer cells, most of them hold buffers. The
two methods now agree within 2%, per partition (2.69 against 2.64 mW)
and for the whole design (16.50 against 16.23 mW).

2 Corrections to the Idle-power Check
=====================================

The check ran both simulations of the 1 GHz part at 1.176 ns, while its
timer clocked the clock network at 1 GHz from the part's SDC. Idle power
is mostly that network, so idle was timed at 1 GHz and full load mostly
at 850 MHz. The 1 GHz idle run gives 1.141 mW under the 850 MHz SDC,
1.317 mW under the 1 GHz SDC and 1.318 mW under none. The check also
took an unknown as quiet. Under load that only lowers full load, and
release 1.1 and the 1 GHz part miss about 2 mW per partition this way.
No idle cell of the three parts has an unknown pin beside a switching
pin, so the idle figures stand.

Both simulations now run at the part's ``clk`` period. The check fails
when a run's period is more than 1% off the SDC's, or when an idle cell
has an unknown pin beside a switching pin. Under load it reports that
count and then calls full load a lower bound. It prints each level's
power and checks that the levels add up. The three power cases of
``make own-cases`` ran on release 1.1 and fail:

::

    cannot run: tests/cases/power_unmatched.saif annotates only 0.0% of the pins
    cannot run: the idle run may hide switching: 1 cells have a pin at X beside a switching pin (first boundary_clock_delay4372)
    cannot run: the load run clocks clk at 1.176 ns, the SDC at 1.000 ns

The check's figures before and after the change are given in the table
below (mW). The last column counts the load run's cells with an unknown
pin beside a switching pin. Every part passes both times.

=========== ========= ========= ============== ===== ====== ===== =============
Part        Full load Full load Top, partition Idle  Share  Share Load cells
            before    after     after                before after hiding
=========== ========= ========= ============== ===== ====== ===== =============
Release 1.1 15.997    15.997    6.141, 2.464   1.136 7.1%   7.1%  20,810
1 GHz       15.955    18.494    7.441, 2.763   1.317 8.3%   7.1%  21,194
Recovered   16.495    16.495    5.863, 2.658   1.112 6.7%   6.7%  432, top only
=========== ========= ========= ============== ===== ====== ===== =============

3 Router against Sign-off Timing
================================

Run 40 had found the router a median 12 ps below sign-off and up to
27 ps above it (record of runs 34 to 42, section 4). Run 43 re-timed run
42's recovered databases both ways, and ``signoff run --only slack``
gave every slack line of run 42 again (``PASS slack 36 of 36`` and ``54
of 54``). The causes are given below as router minus sign-off (ps,
median and range) at the partition's 576 setup ends under 200 ps and
the top's 523 under 60 ps.

========================== ===================== ====================== ===========
Cause                      Partition setup       Top setup              Direction
========================== ===================== ====================== ===========
Extraction, in total       -6.8 (-15.3 to -2.9)  +10.1 (-23.7 to +21.6) both
Extraction, capacitance    -7.7 (-16.0 to -4.9)  -8.5 (-31.8 to +3.2)   pessimistic
Extraction, coupling place -1.7 to +2.4          +20.3 (-0.1 to +33.5)  optimistic
Two inputs on one net      -5.3 (-22.5 to 0)     -0.4 (-14.7 to 0)      pessimistic
Port reference register    0 to +5.2, input port -0.9 to +1.5           ports only
========================== ===================== ====================== ===========

Run 40's 27 ps is the place of the coupling. OpenRCX lumps a segment's
coupling at its far node, while the router's extractor spreads it along
pieces of about 49 ohm. At the top, ``net2735`` (25.0 fF, 1,869 ohm) is
one long segment in sign-off's SPEF with 18.89 fF of coupling at its far
node, and 40 resistors of about 48.8 ohm in the router's:

::

    *RES
    3 *24399:18 *24399:24 20.7128
    4 *24399:24 *24399:26 1658.46

In sign-off's timer the wire takes 36.05 ps with sign-off's SPEF and
21.96 ps with the router's. The partition's short wires read only below,
from the router's larger capacitance (0.055 fF plus 1.033 times
sign-off's per net) and from its timer, which by default times a gate
with two inputs on one net as both switching (``_12858_``, an
``OA331x1``, gains 8.8 ps). Derates and OCV, clock arrivals and
pessimism removal (12.22 ps on ``u_lookup.b3_precise[67]``), libraries,
corners and via resistance are equal on both sides.

A part can now take two settings, and both default to the flow's
earlier behaviour. With ``extraction_cut_ohms`` the routed stage is
extracted by OpenRCX with that via resistance per cut layer
(``extract_routed`` in ``flow/common/setup.tcl``), and run 42's
``4_eco.def`` then gives sign-off's SPEF net for net, in 9 s instead of
3 s at the partition. ``timer_settings`` names a file read at every
stage load, and ``tools/timer.tcl`` times each input alone. Without
either setting the ECO stage, run again on copies of run 42's routed
databases, wrote both levels' SPEF, ``4_eco.def`` and report byte-equal
to run 42's (partition SHA-256 ``edd8432a...1801``). A cut table naming
``V99`` stops the stage (``the technology has no cut layer V99``).

4 Pairs for the Derivative's Margins
====================================

Run 42's databases were re-timed with neither setting (base), with the
cut table (rc) and with both. The table below gives the router's WNS and
its range against sign-off on register paths, macros included (ps).
Sign-off reads setup 78.6 and hold 15.5 ps at the partition, 16.2 and
8.0 ps at the top.

========= ============= ===== ===== ================ ================
Level     Setting       Setup Hold  Setup, registers Hold, registers
========= ============= ===== ===== ================ ================
Partition base          70.3  16.0  -37.9 to +4.8    -12.0 to +4.5
Partition rc            77.7  15.5  -22.6 to +1.0    -12.6 to +1.1
Partition rc and timer  78.5  15.5  -0.9 to +1.0     -0.9 to +1.2
Top       base          30.0  8.0   -46.2 to +29.1   -23.3 to +14.6
Top       rc            11.1  8.0   -23.5 to +1.7    -17.9 to +2.8
Top       rc and timer  15.9  8.0   -0.9 to +1.7     -2.8 to +2.9
========= ============= ===== ===== ================ ================

With both settings the router is optimistic by at most 1.0 and 1.7 ps
for setup on register paths (partition, top), 6.2 and 1.5 ps from input
ports, and 1.2 and 2.9 ps for hold on register paths. Hold at the ports
is never optimistic. The derivative's partition takes both settings, so
its routed hold margin is the 1.2 ps left plus the 3.6 ps that flat
timing loses against the partition alone (section 14.4 of the IAPETUS-SF
Implementation Plan), rounded up to 5 ps. The released parts keep their
margins from the uncorrected gap (30 ps of RVT recovery, 9 and 5 ps of
hold repair).

5 Late Read of a Gated Macro (DR-41)
====================================

With the macro clocks gated, read data keep their last word, so logic
that reads them one edge late passes every lone access (IAPETUS-SF
Design Review, DR-41). The testbench models in ``tests/models`` measure
the clock period from their own edges and spoil the read data a quarter
period after the first ungated edge that follows an access (unknown in
the four-state simulator, inverted in the two-state one). ``make
gated-macro-check`` changes ``.precise_data (b2_precise)`` to
``(mem_read_precise)`` in ``sf_bank_lookup.v``, so that the B3 decision
takes the precise read data one edge late. On the recovered part and on
the derivative, the copy fails ``test=latency`` in the four-state and
the two-state simulator, and the sources as given pass:

::

    ERROR cycle 2426: RD_SHARED agent 1 txn 4 addr 0001070a8c0 not completed after 2000 cycles
    ERROR cycle 437: RD_SHARED agent 1 txn 4 addr 0001070a8c0 snoops agent 0, expected agents 00000000

With the stock models the same copy passes latency, random and seven
other runs, and fails workload, hazards and pwr_lost. With the new
models the recovered part's sign-off bench passes at both levels (``15
of 15`` and ``16 of 16`` items, 941 lookups per kcycle, latency 8), and
so do its partition netlist simulations (``24 of 24``).

6 Not Run or Not Checked
========================

- No layout was made, so the repairs and the RVT recovery have not run
  on sign-off's parasitics. Only the recovered part's ECO stage was
  rebuilt byte for byte; earlier stages, the 1 GHz part and release 1.1
  were not rebuilt. Only the functional mode was compared, and the port
  reference register was not corrected.
- Uncorrected, run 42's top reads up to 14.6 ps more hold than sign-off
  at ``u_result.g_bank[0].bits_q[51]`` and ``[52]``, above its 5 ps
  margin. The flat timing check still uses the router's extraction and
  timer, and was neither changed nor run again.
- Of ``make own-cases`` only the three power cases ran, on release 1.1.
  ``make own-checks`` and sign-off's power stage were not run.
- No load run had read data that hold or two-state activity, so the full
  load of release 1.1 and the 1 GHz part lies only between the check's
  figure and sign-off's random reading (about 24 mW for release 1.1).
  The top's register-file models leave 432 to 433 cells unknown under
  load in every part.
- The record of runs 22 to 33 (section 7) gives the former 8.3%.
- The new macro models check no access before they know the period, and
  assume a free-running clock. In the two-state simulator a compare of
  two late words, both inverted, can pass. An access on the very next
  edge leaves nothing to spoil, so a late read between back-to-back
  accesses is not caught.
