.. ----------------------------------------------------------------------
.. index.rst  Table of layout and sign-off runs
.. ----------------------------------------------------------------------

==============
Run Records
==============

1 Table of Runs
===============

Every layout run that decided something is listed below, failed ones
too. Slacks are at the slow corner with 35 ps of uncertainty and 5%
derates. WNS, TNS and hold come from the router's own report of the
routed database unless the stage is a sign-off run. Overflow counts the
global-route edges over capacity that have no free track. DRC counts the
detailed router's markers, or the sign-off deck's where it ran. Area is
the router's design area (macros included) for a route stage and the
sign-off command's standard-cell area for a sign-off stage. Run 5 timed
nothing because its parasitics could not be read, and its DRC column
counts the sign-off router check's end-of-line and short markers. Run 1
left no area in its report. Run 11 ran only the netlist simulation and
crossing checks, and run 14 gives the partition's ECO stage as committed,
with its scratch cases in its record. Run 17 built release 1.0's commit
from an empty build folder and was judged by its final DEF alone. Run
18's figures are the router's report of the routed top, and run 19's ECO
row the ECO stage's own report of the whole top. Run 21 is a proof and
has no layout. The rows of runs 22 to 32 marked eco give the ECO stage's
own report of the routed level, before its changes. Run 28's top stopped
before its DRC had ended, and run 29 ran only the power and IR checks on
three grids, whose figures its record gives. Run 33 is the release run
of release 1.2, whose 850 MHz rows equal run 20's. Run 34 timed nothing
of its own; its area is the breakdown's standard-cell area. The rows of
runs 35 to 41 marked eco give the ECO stage's own report before its
changes, and their area is the standard-cell area of the final DEF. Run
40's partition row is the whole sign-off run of run 36's partition, which
runs 40 and 41 rebuilt byte for byte, and run 40's top run was stopped
after its slack and electrical checks had failed. Run 42 is the release
run of release 1.3, at one commit, whose 850 MHz and 1 GHz rows equal
runs 20 and 33 and whose recovered rows equal runs 40 and 41. Run 43
made no layout, and its rows give the router's re-time of run 42's
recovered databases with sign-off's extraction and each gate input
timed alone. The eco rows of runs 44 and 45 give the router's report of
the ECO stage's result, with the design area, and run 45's top row is
the sign-off of run 42's top with run 45's partition views. Run 46
rebuilt the derivative in a clean clone with the record compared. Run
47 is the release run of release 1.4, at one commit, whose rows equal
runs 20, 33, 42 and 45. Runs 48 and 49 ran sign-off's slack or IR check
alone on trial tops, and their figures stand in their record. Run 50's
top rows are sign-off runs of every check but drc, recorded, and run 51
is the release run of release 1.5, whose partition rows equal runs 20,
33, 42 and 45. The overflow of their tops counts the entries of the
global route's congestion report, all in the strip, which detailed
routing cleared.

==== =============== ========================= =========== ======== ======= ======== ======== ===== ========
Run  Level           Change                    Stage       WNS ps   TNS ps  Hold ps  Overflow DRC   Area um2
==== =============== ========================= =========== ======== ======= ======== ======== ===== ========
1    sf_bank         First RTL, 30 um columns  route       +244     0       +13      0        0
2    sf_bank         Columns 21.7 um           route       +125     0       +11      0        0     7,879
3    sf_bank         As run 2                  sign-off    +205     0       +10      0        0     1,427
4    iapetus_sf      First RTL on run 2        route       +53      0       +10      0        0     64,293
5    iapetus_sf      Views changed under it    sign-off                              0        2,320
6    iapetus_sf      Consistent rebuild        sign-off    +86      0       +10      0        0     4,381
7    iapetus_sf      Strip grid, test nets     route       +36      0       +11      0        0     64,251
8    sf_bank         Test nets after the tree  sign-off    +149     0       +12      0        0     1,420
9    iapetus_sf      Reset register, bumps     route       +57      0       +10      0        0     64,232
10   iapetus_sf      As run 9                  sign-off    +92      0       +8       0        0     4,250
11   iapetus_sf      Partition reset from port gatesim                                                
12   iapetus_sf      Before the clock changes  route       +43      0       +10      0        0
13   iapetus_sf      Tree latency, boundary    route       +58      0       +11      0        0
14   sf_bank         ECO stage                 eco         +136     0       +16      0        0
15   sf_bank         Whole run, recorded       sign-off    +149     0       +16      0        0     1,434
15   iapetus_sf      Whole run, recorded       sign-off    +52      0       +13      0        0     4,455
16   sf_bank         Release, clean checkout   sign-off    +149     0       +16      0        0     1,434
16   iapetus_sf      Release, clean checkout   sign-off    +52      0       +13      0        0     4,455
17   iapetus_sf      1.0 commit, empty build   route
18   iapetus_sf      Build order, make -j4     route       +19      0       +11      0        0
19   iapetus_sf      Functional ECO and spares eco         +41      0       +13      0        0
19   iapetus_sf      As the ECO stage          sign-off    +51      0       +13      0        0     4,500
20   sf_bank         Release 1.1, clean        sign-off    +149     0       +16      0        0     1,434
20   iapetus_sf      Release 1.1, clean        sign-off    +51      0       +13      0        0     4,500
21   iapetus_sf      Tracker mutant 98 proof   proof
22   sf_bank_1g      First layout at 1000 ps   eco         +56      0       +13      0        0
23   iapetus_sf_1g   On run 22's partition     route
24   sf_bank_1g      Release 1.1's core        eco         +90      0       +12      0        0
25   iapetus_sf_1g   Bank gates at the root    eco         -10.5    -20     +10      0        0     64,579
26   iapetus_sf_1g   Bank gates at the pins    eco         +15      0       +12      0        0     64,680
27   iapetus_sf_1g   M7 over register files    eco         +17      0       +9       0        0     64,574
28   sf_bank_1g      Whole run, recorded       sign-off    +98      0       +8       0        0     1,469
28   iapetus_sf_1g   Whole run, stopped at drc sign-off    +20      0       +10      0
29   iapetus_sf_1g   Three grids, power and ir sign-off
30   iapetus_sf_1g   M7 onto partitions 3.6 um eco         +8       0       +9       0        0     64,629
31   iapetus_sf_1g   Release 1.1's pins        eco         -41      -72     +8       0        0     64,562
31   iapetus_sf_1g   Gate latency model 105 ps eco         -50      -113    +10      0        0     64,541
32   iapetus_sf_1g   Enable from registers     eco         +45      0       +10      0        0     64,547
33   sf_bank         Release 1.2, 850 MHz      sign-off    +149     0       +16      0        0     1,434
33   iapetus_sf      Release 1.2, 850 MHz      sign-off    +51      0       +13      0        0     4,500
33   sf_bank_1g      Release 1.2, 1 GHz        sign-off    +98      0       +8       0        0     1,469
33   iapetus_sf_1g   Release 1.2, 1 GHz        sign-off    +56      0       +9       0        0     4,565
34   sf_bank         Release 1.1 rebuilt       breakdown                                                1,434
34   iapetus_sf      Release 1.1 rebuilt       breakdown                                                4,500
35   sf_bank_lp      Gates on the leaf inputs  eco         +67      0       -36      0        0
36   sf_bank_lp      Gates a level up          eco         +70      0       -2       0        0     1,351
37   iapetus_sf_lp   First layout              eco         +66      0       -49      0        0     4,393
38   sf_bank_lp      Setup repair where missed eco         +81      0       -1       0        0     1,358
38   iapetus_sf_lp   Chains by clock gate      eco         +73      0       -50      0        0     4,193
39   iapetus_sf_lp   Setup repair, few cells   eco         +50      0       -46      0        0     4,197
40   iapetus_sf_lp   RVT recovery at 10 ps     eco         +31      0       -36      0        0     4,204
40   sf_bank_lp      Whole run, recorded       sign-off    +79      0       +16      0        0     1,351
40   iapetus_sf_lp   Whole run, stopped        sign-off    -12      -258
41   iapetus_sf_lp   RVT recovery at 30 ps     eco         +35      0       -35      0        0     4,203
41   iapetus_sf_lp   Whole run, recorded       sign-off    +16      0       +8       0        0     4,203
42   sf_bank         Release 1.3, 850 MHz      sign-off    +149     0       +16      0        0     1,434
42   iapetus_sf      Release 1.3, 850 MHz      sign-off    +51      0       +13      0        0     4,500
42   sf_bank_1g      Release 1.3, 1 GHz        sign-off    +98      0       +8       0        0     1,469
42   iapetus_sf_1g   Release 1.3, 1 GHz        sign-off    +56      0       +9       0        0     4,565
42   sf_bank_lp      Release 1.3, recovered    sign-off    +79      0       +16      0        0     1,351
42   iapetus_sf_lp   Release 1.3, recovered    sign-off    +16      0       +8       0        0     4,203
43   sf_bank_lp      Re-time as sign-off       re-time     +78.5    0       +15.5
43   iapetus_sf_lp   Re-time as sign-off       re-time     +15.9    0       +8.0
44   sf_bank_wide    First layout, 256x256     eco         +73      0       +16      0        0     7,664
44   sf_bank_wide    As above                  sign-off    +82      0       +16      0        0     1,288
45   sf_bank_wide    Chain input, timing, hold eco         +79      0       +15      0        0     7,637
45   sf_bank_wide    Whole run, recorded       sign-off    +176     0       +14      0        0     1,261
45   iapetus_sf_wide Run 42's top, new views   sign-off    +16      0       +8       0        0     4,203
46   sf_bank_wide    Clean clone, --release    sign-off    +176     0       +14      0        0     1,261
46   iapetus_sf_wide Clean clone, --release    sign-off    +16      0       +8       0        0     4,203
47   sf_bank         Release 1.4, 850 MHz      sign-off    +149     0       +16      0        0     1,434
47   iapetus_sf      Release 1.4, 850 MHz      sign-off    +51      0       +13      0        0     4,500
47   sf_bank_1g      Release 1.4, 1 GHz        sign-off    +98      0       +8       0        0     1,469
47   iapetus_sf_1g   Release 1.4, 1 GHz        sign-off    +56      0       +9       0        0     4,565
47   sf_bank_lp      Release 1.4, recovered    sign-off    +79      0       +16      0        0     1,351
47   iapetus_sf_lp   Release 1.4, recovered    sign-off    +16      0       +8       0        0     4,203
47   sf_bank_wide    Release 1.4, derivative   sign-off    +176     0       +14      0        0     1,261
47   iapetus_sf_wide Release 1.4, derivative   sign-off    +16      0       +8       0        0     4,203
48   iapetus_sf      Patched sources, new grid slack       +107     0       +14
48   iapetus_sf_1g   Patched sources, new grid slack       +63      0       +9
48   iapetus_sf_lp   Patched sources, new grid slack       +30      0       +8
50   iapetus_sf      Held clamps, slew bound   sign-off    +78      0       +13      111      0     4,560
50   iapetus_sf_1g   Held clamps               sign-off    +66      0       +9       175      0     4,591
50   iapetus_sf_lp   Held clamps               sign-off    +30      0       +8       171      0     4,248
50   iapetus_sf_wide Recovered top, new views  sign-off    +30      0       +8       171      0     4,248
51   sf_bank         Release 1.5, 850 MHz      sign-off    +149     0       +16      0        0     1,434
51   iapetus_sf      Release 1.5, 850 MHz      sign-off    +78      0       +13      111      0     4,560
51   sf_bank_1g      Release 1.5, 1 GHz        sign-off    +98      0       +8       0        0     1,469
51   iapetus_sf_1g   Release 1.5, 1 GHz        sign-off    +66      0       +9       175      0     4,591
51   sf_bank_lp      Release 1.5, recovered    sign-off    +79      0       +16      0        0     1,351
51   iapetus_sf_lp   Release 1.5, recovered    sign-off    +30      0       +8       171      0     4,248
51   sf_bank_wide    Release 1.5, derivative   sign-off    +176     0       +14      0        0     1,261
51   iapetus_sf_wide Release 1.5, derivative   sign-off    +30      0       +8       171      0     4,248
==== =============== ========================= =========== ======== ======= ======== ======== ===== ========

2 Records
=========

The records below give the cause and the fix of each decisive run.

========================== ==================================================
Record                     Subject
========================== ==================================================
01_bank_utilization.rst    Runs 1 and 2, partition utilization
02_bank_first_signoff.rst  Run 3, first partition sign-off
03_top_first_signoff.rst   Runs 5 and 6, first top sign-off
04_top_ir_drop.rst         Runs 6 to 10, top IR drop
05_top_gatesim_reset.rst   Run 11, partition reset at start
06_top_clock_estimate.rst  Runs 12 and 13, top placement estimate and boundary skew
07_eco_stage.rst           Run 14, the ECO stage
08_release.rst             Runs 15 and 16, whole runs and release 1.0
09_release_1_1.rst         Runs 17 to 20, functional ECO and release 1.1
10_mutant_98_proof.rst     Run 21, proof of tracker mutant 98 from reset
11_speed_grade_1g.rst      Runs 22 to 31, the 1 GHz speed grade and release 1.2
12_recovery_lp.rst         Runs 34 to 42, the recovered 850 MHz part and release 1.3
13_review_1_3.rst          Run 43, review of release 1.3 on run 42's layouts
14_derivative_wide.rst     Runs 44 to 46, the 256x256 derivative
15_release_1_4.rst         Run 47, the release run of release 1.4
16_release_1_5.rst         Runs 48 to 51, the tops of release 1.5
========================== ==================================================

3 Last Sign-off Runs
====================

The verdicts of the release run of release 1.5 (run 51) are quoted
below: ``make signoff``, ``make signoff-1g``, ``make signoff-lp`` and
``make signoff-wide``, each with ``SIGNOFF_FLAGS=--release``, side by
side in one clean clone of commit 411f81a beside the locked limits, with
an empty build folder and an empty HOME (the record of run 51 gives the
order and the hand-offs).

::

    signoff run -j 4 signoff/sf_bank.toml --release --out build/signoff/sf_bank
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 653 s
            note: the deck ran on 36 of the die's 168 windows; --seed draws others
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run -j 4 signoff/iapetus_sf.toml --release --out build/signoff/iapetus_sf
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2176 s
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS iapetus_sf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    build/sf_bank/5_final.def: OK
    build/iapetus_sf/5_final.def: OK

    signoff run -j 4 signoff/sf_bank_1g.toml --release --out build/1g/signoff/sf_bank_1g
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 692 s
            note: the deck ran on 36 of the die's 168 windows; --seed draws others
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sf_bank_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run -j 4 signoff/iapetus_sf_1g.toml --release --out build/1g/signoff/iapetus_sf_1g
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2167 s
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS iapetus_sf_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    build/1g/sf_bank/5_final.def: OK
    build/1g/iapetus_sf/5_final.def: OK

    signoff run -j 4 signoff/sf_bank_lp.toml --release --out build/lp/signoff/sf_bank_lp
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 704 s
            note: the deck ran on 36 of the die's 168 windows; --seed draws others
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sf_bank_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run -j 4 signoff/iapetus_sf_lp.toml --release --out build/lp/signoff/iapetus_sf_lp
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2239 s
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS iapetus_sf_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    build/lp/sf_bank/5_final.def: OK
    build/lp/iapetus_sf/5_final.def: OK

    signoff run -j 4 signoff/sf_bank_wide.toml --release --out build/wide/signoff/sf_bank_wide
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 698 s
            note: the deck ran on 36 of the die's 168 windows; --seed draws others
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sf_bank_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    build/wide/lp/sf_bank/5_final.def: OK
    build/wide/lp/iapetus_sf/5_final.def: OK
    signoff run -j 4 signoff/iapetus_sf_wide.toml --release --out build/wide/signoff/iapetus_sf_wide
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2235 s
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS iapetus_sf_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
