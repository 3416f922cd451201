.. ----------------------------------------------------------------------
.. 12_recovery_lp.rst  Runs 34 to 42, the recovered 850 MHz part
.. ----------------------------------------------------------------------

=============================================
Runs 34 to 42: Recovered 850 MHz Part
=============================================

1 Starting Point (run 34)
=========================

Run 34 rebuilt release 1.1's layouts from an empty build (both final
DEFs with run 20's SHA-256) and broke each level down with ``make
breakdown``: sign-off's workload power of every instance (a power run
of the sign-off command), leakage at SS from the libraries, cell areas,
and each hold buffer classed by the worst hold path through it. The
tables stand in the plan's section 14.1. Two lines decided the plan:

::

    class            cells   area_um2   power_mw dynamic_mw leak_tt_mw  leak_ss_mw
    macro                6    6368.04     13.267     12.493     0.7734      0.7734
    hold_buffer       1269     106.22      0.230      0.230     0.0002      0.0017
    standard_cells   10557    1434.21      4.511      4.510     0.0014      0.0178

    Hold buffers by the worst hold path through each, at either corner
      macro pin (register to macro)                       162
      port or boundary (partition to register)            149
      port or boundary (port to register)                 371
      register to register                                 35
      scan shift                                         2212

The first block is the partition, the second the top's hold classes.
The sample paths had 24 to 58 ps of hold slack left through their
buffers, at the fast corner, on the routed layouts. The macros' clock
edges were 13.3 mW of each partition's 17.8 mW of Liberty power.

2 Partition (runs 35 and 36)
============================

Run 35 laid the partition out with the macro clock gates, hold repair
only on the routed layout (9 ps) and the delay cells free. Each gate
stood on the input net of its nearest leaf buffer. The gate takes about
50 ps into the macro's clock pin, so the macros clocked some 40 ps after
the registers that launch their inputs:

::

    ECO of sf_bank on 4_route, margins: setup 0 ps, hold 9 ps
    fast     hold          -35.8      -2928.9       303         10.8          0.0         0
    [INFO RSZ-0032] Inserted 1023 hold buffers.

Run 36 put each gate one level above the leaves (DR-42). Three pins
missed hold before the last repair, by 1.5 ps at most, and the repair
to 9 ps added 390 cells. The partition then met every target of the
release (section 5). Run 38 left the partition's setup repair out where
setup met, as the top does, and its area rose from 1,351 to 1,358 um2,
so the partition keeps the repair.

3 Top (runs 37 to 40)
=====================

Run 37 put the top on run 36's partition with release 1.1's pins, the
spares at placement, hold repair only on the routed layout (5 ps) and
the delay cells free. It reached 2,021 hold cells, 1,524 of them on
shift paths between the branches of different clock gates, and its cell
area (4,393 um2) and leakage stayed above the targets. The setup repair
at global routing had started from a layout that met setup and still
added 801 buffers and 4,223 threshold swaps:

::

    0 |  0 |    0 |   0 | 0 | 0 | +0.0% |  7.777 | 0.0 | 0 | u_snoop.credit_q[2]/D
    final | 140 | 6869 | 801 | 0 | 24 | +0.1% | 53.697 | 0.0 | 0 | u_steer.upper_mask_q[1]/D
    [INFO RSZ-0051] Resized 6869 instances: 1496 up, 0 up match, 1150 down, 4223 VT

Run 38 ordered each chain by clock gate and ran the setup repair only
where setup missed. The hold cells fell to 413 and the area to
4,193 um2. After the tree, five bank gate enables missed by 27 ps, and
the repair that then ran swapped 13,622 cells' threshold voltage for
them (2,350 SLVT and 2,943 LVT cells in the end). Run 39 limited that
repair to the failing paths (``-few_cells``): 27 cells resized, 2 swaps.
Placement's own repair still left about 5,000 LVT and SLVT cells. Run 40
takes them back to RVT on the routed layout where setup keeps 10 ps
(plan section 14.6):

::

    vt recovery: 4040 of 5441 LVT and SLVT cells back to RVT (101 taken back), 88 s

    ECO of iapetus_sf on 4_route, margins: setup 0 ps, hold 5 ps
    slow     setup          30.7          0.0         0         10.1          0.0         0
    slow     hold          -36.3      -2585.1        94         20.1          0.0         0
    fast     hold          -25.4      -1946.2       100          6.5          0.0         0

The runs are compared in the table below, from their final DEFs (cells,
area and hold cells) and, where the sign-off command's power run was
made, their power. Run 39's top was built on run 38's partition.

=== ========= ====== ======== ===== ====================== ========================
Run Level     Cells  Area um2 Hold  RVT / LVT / SLVT       Power mW
=== ========= ====== ======== ===== ====================== ========================
34  partition 10,557 1,434.2  1,269 10,501 / 52 / 4        29.38
35  partition --     --       --    --                     --
36  partition 9,656  1,351.4  404   9,611 / 41 / 4         21.80
38  partition 9,745  1,358.4  419   9,680 / 61 / 4         --
34  top       28,909 4,500.0  2,929 25,147 / 2,522 / 1,240 21.94 (own)
37  top       28,682 4,393.1  2,021 24,319 / 2,769 / 1,594 19.93 (own)
38  top       26,200 4,193.3  413   20,907 / 2,943 / 2,350 --
39  top       26,347 4,196.9  405   21,410 / 2,834 / 2,103 --
40  top       26,382 4,203.8  557   24,888 / 478 / 1,016   --
41  top       26,365 4,203.1  539   24,450 / 1,118 / 797   108.86 (with partitions)
=== ========= ====== ======== ===== ====================== ========================

Power marked own is the top's without its partitions. Run 35's ECO
stage added 1,023 hold cells, and its other figures were not taken. Runs 35, 38 and 39 were judged from their router reports and
final DEFs only.

4 Sign-off of the part (run 41)
===============================

Run 40's partition had been signed off whole on run 36's layout, which
runs 40 and 41 rebuilt byte for byte (SIGNOFF PASS, figures recorded).
Run 40's top then failed sign-off on two checks:

::

    FAIL  electrical   16 of 19 items passed, 534 s
            fail slew/shift/SS: 5 pins over; worst load_slew5454/A 0.3661 ns (at most 0.32)
    FAIL  slack        52 of 54 items passed, 536 s
            fail setup/func/SS: -0.011626 ns (at least 0), u_result.select_q[0]$_SDFF_PP0_/QN
            to u_snoop.count_q[18]$_SDFFE_PP0P_/D; 51 of 11596 endpoints miss
    FAIL  clocks       21 of 24 items passed, 1255 s
            fail slew/func/TT: 79.693 ps (at most 60), u_result.g_bank[3].bits_q[25]$_DFF_P_/CLK

The router had read +10.2 ps on the failing path, whose ``OA331x1`` took
107 ps there and 147 ps in sign-off. Endpoint by endpoint, at the 806
endpoints under 60 ps, the router read a median 12 ps below sign-off and
up to 27 ps above it (99% within 25 ps), while the worst slacks of runs
20 and 33 had shown it only below. The slew misses were on the test
enable trees: the recovery had swapped buffers there while the test
inputs were held constant, so the router timed no slew on them. The
clock slew came from a ``BUFx2`` boundary delay buffer ahead of 26 result
registers. Run 41 keeps 30 ps in the recovery, frees the test inputs and
keeps every slew and load limit while it swaps, leaves registers and
clock gates in their flavour, tries LVT where RVT fails, and bounds the
boundary buffers' clock-pin slew at 90 ps at SS. Its top passed sign-off
whole:

::

    PASS  electrical   19 of 19 items passed, 615 s
    PASS  slack        54 of 54 items passed, 616 s
    PASS  clocks       24 of 24 items passed, 1314 s
    PASS  ir           3 of 3 items passed, 978 s
    PASS  mutants      2 of 2 items passed, 2256 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS iapetus_sf_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures with ``--record``. The own checks passed on
run 41's layouts (``make GRADE=lp own-checks``), and ``make handoff-lp``
read back all 12 views and ran the netlist simulations there.

5 Figures against release 1.1
=============================

The figures of the sign-off runs and own checks of runs 40 and 41 are
set against release 1.1's in the table below.

==================================== ====================== ======================
Figure                               Release 1.1 (run 20)   Recovered (runs 40, 41)
==================================== ====================== ======================
Setup at SS, partition and top       +149 ps, +51 ps        +78.6 ps, +16.2 ps
Hold, partition and top              +15.8 ps, +12.9 ps     +15.5 ps, +8.0 ps
Flat timing, setup and hold          +36.9 ps, +12.2 ps     +18.7 ps, +7.3 ps
Workload power, top with partitions  139.5 mW               108.9 mW
Partition power                      29.4 mW                21.8 mW
IR drop, partition                   0.30%                  0.34%
IR drop, VSS, VDD, VDD_SF            1.56%, 1.45%, 1.39%    1.16%, 1.44%, 1.03%
Idle standard-cell power             1.136 mW, 7.1%         1.112 mW, 6.7%
Cells, partition                     10,557                 9,656
Cells, top                           28,909                 26,365
Hold cells, partition and top        1,269, 2,929           404, 539
Cell area, partition and top         1,434 um2, 4,500 um2   1,351 um2, 4,203 um2
RVT / LVT / SLVT, top                25,147 / 2,522 / 1,240 24,450 / 1,118 / 797
Leakage at SS, partition and top     17.8 uW, 217 uW        16.0 uW, 158 uW
SLVT share, partition and top        0.04%, 4.3%            0.04%, 3.0%
Boundary skew, slow and fast         24.4 ps, 16.8 ps       30.8 ps, 22.4 ps
Mutants, partition                   87%, 90%               90%, 85%
Mutants, top                         97%, 75%               97%, 75%
==================================== ====================== ======================

``make breakdown-lp`` on run 41's layouts gave the top's classes below,
against run 34's in the plan's section 14.1 (standard cells 28,909,
4,500 um2, 5.93 mW, 217 uW at SS):

::

    class            cells   area_um2   power_mw dynamic_mw leak_tt_mw  leak_ss_mw
    hold_buffer        539      34.85      0.036      0.036     0.0000      0.0002
    setup_buffer      2016     180.53      0.576      0.574     0.0027      0.0150
    standard_cells   26365    4203.11      5.668      5.645     0.0226      0.1582

    Hold buffers by the worst hold path through each, at either corner
      macro pin (register to macro)                       125
      port or boundary (partition to register)             51
      port or boundary (port to register)                 288
      register to register                                 17
      scan shift                                           58

The partition's power fell by 7.6 mW, of which 5.7 mW in the macros'
Liberty power and 1.9 mW in its standard cells, whose logic no longer
toggles on unknown read data after every edge without an access.

6 Checks written or changed
===========================

The floorplan check took the recovered partition's placement as off
``scan_en`` at 48 flops, because a ``CKINVDCx20`` stood in the scan
enable tree, and failed the six macro gates for their tied test enable.
It now follows clock inverters and passes gates that clock no register.
On a copy of run 36's placed partition with one flop moved behind a
macro gate, it still fails:

::

    FAIL  test_enable            clock gates without  on SE: 1 {precise\[0\].u_sram.u_gate.u_icg}
    FLOORPLAN FAIL: 1 rules failed

Release 1.1's and the 1 GHz partition pass it as before. The new flow
settings default to the flow's earlier behaviour. Both final DEFs of
release 1.1 and of the 1 GHz grade were rebuilt from the changed flow
with their earlier SHA-256.

7 Release run (run 42)
=====================

Release 1.3 was signed off at commit 65b9913 in one clean clone of that
commit beside the locked limits, with an empty build folder and an empty
HOME. ``make signoff``, ``make signoff-1g`` and ``make signoff-lp`` ran
with ``SIGNOFF_FLAGS=--release`` side by side at five threads each, on a
machine of 15 cores; they took 110, 110 and 111 minutes, most of it the
tops' DRC (62 to 65 minutes each). The top's abstract of release 1.1 was
then written (``make build/eco/iapetus_sf/views/iapetus_sf.lef``, which
the two other hand-offs compare with), and ``make handoff netlist-sims``,
``make handoff-1g`` and ``make handoff-lp`` ran side by side at four
threads each in 37, 40 and 39 minutes. ``git status`` of the checkout was
empty before and after. Each sign-off target ended with its own checks
(``own checks passed``) and, for the two earlier parts, with the SHA-256
check of their final DEFs. The verdicts, trimmed to the lines that
differ between the levels:

::

    signoff run -j 5 signoff/sf_bank.toml --release --out build/signoff/sf_bank
    SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run -j 5 signoff/iapetus_sf_eco.toml --release --out build/signoff/iapetus_sf
    PASS  frozen       7 of 7 items passed, 204 s
    PASS  drc          3 of 3 items passed, 3714 s
    SIGNOFF PASS iapetus_sf: 31 passed; not applicable: antenna, rebuilt, faults
    build/sf_bank/5_final.def: OK
    build/eco/iapetus_sf/6_eco.def: OK

    signoff run -j 5 signoff/sf_bank_1g.toml --release --out build/1g/signoff/sf_bank_1g
    SIGNOFF PASS sf_bank_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run -j 5 signoff/iapetus_sf_1g.toml --release --out build/1g/signoff/iapetus_sf_1g
    PASS  drc          3 of 3 items passed, 3869 s
    SIGNOFF PASS iapetus_sf_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    build/1g/sf_bank/5_final.def: OK
    build/1g/iapetus_sf/5_final.def: OK

    signoff run -j 5 signoff/sf_bank_lp.toml --release --out build/lp/signoff/sf_bank_lp
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sf_bank_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run -j 5 signoff/iapetus_sf_lp.toml --release --out build/lp/signoff/iapetus_sf_lp
    PASS  drc          3 of 3 items passed, 3791 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS iapetus_sf_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every recorded figure of ``sf_bank_lp`` and ``iapetus_sf_lp`` in
``runs/signoff.csv`` (runs 40 and 41) equals run 42's at the record's
six digits, wire length included, and so do the own checks' figures of
section 5 (flat +18.7 ps and +7.3 ps, boundary 30.8 ps and 22.4 ps, SLVT
3.02% and 0.04%, idle 1.112 mW at 6.7%). The working build of runs 40
and 41 did not survive to the release run, so their DEFs were not
compared byte for byte with run 42's. Run 42's final DEFs have these
SHA-256, for a later rebuild to compare with:

::

    10487bde42ff4360aed16bb7f2cf1def1b95b6d36d60b49c945f457856ecd1db  build/lp/sf_bank/5_final.def
    e9b5e88b012d90cbcb67775879e6a66b61fb6251b28453e38ae1a8a56a8995eb  build/lp/iapetus_sf/5_final.def

``make handoff-lp`` wrote the part's 27 views and their ``SHA256SUMS`` into
``build/lp/handoff/views``, read back all 12 of them that a tool reads
(three Liberty views and the LEF of the top, three SPEF files and the
netlist of each level), ran the netlist simulations, and found the top's
abstract to have release 1.1's outline and its 335 pins, none changed,
missing or added.

After the run had ended, ``make breakdown-lp`` ran on a copy of its
build folder, outside the release checkout. Its classes of both levels
equal those of run 41 in section 5 (partition 9,656 cells, 1,351.45 um2,
404 hold buffers, 16.0 uW at SS; top 26,365 cells, 4,203.11 um2, 539
hold buffers, 158 uW at SS).

8 Not checked
=============

- The macros' read data now hold their last word after an access, so
  a read of them one edge late passes every run of this part (DR-41).
- Runs 35, 38 and 39 have no power figure, and run 35 no breakdown.
