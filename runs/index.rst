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
with its scratch cases in its record.

==== ========== ========================= =========== ======== ======= ======== ======== ===== ========
Run  Level      Change                    Stage       WNS ps   TNS ps  Hold ps  Overflow DRC   Area um2
==== ========== ========================= =========== ======== ======= ======== ======== ===== ========
1    sf_bank    First RTL, 30 um columns  route       +244     0       +13      0        0
2    sf_bank    Columns 21.7 um           route       +125     0       +11      0        0     7,879
3    sf_bank    As run 2                  sign-off    +205     0       +10      0        0     1,427
4    iapetus_sf First RTL on run 2        route       +53      0       +10      0        0     64,293
5    iapetus_sf Views changed under it    sign-off                              0        2,320
6    iapetus_sf Consistent rebuild        sign-off    +86      0       +10      0        0     4,381
7    iapetus_sf Strip grid, test nets     route       +36      0       +11      0        0     64,251
8    sf_bank    Test nets after the tree  sign-off    +149     0       +12      0        0     1,420
9    iapetus_sf Reset register, bumps     route       +57      0       +10      0        0     64,232
10   iapetus_sf As run 9                  sign-off    +92      0       +8       0        0     4,250
11   iapetus_sf Partition reset from port gatesim                                                
12   iapetus_sf Before the clock changes  route       +43      0       +10      0        0
13   iapetus_sf Tree latency, boundary    route       +58      0       +11      0        0
14   sf_bank    ECO stage                 eco         +136     0       +16      0        0
15   sf_bank    Whole run, recorded       sign-off    +149     0       +16      0        0     1,434
15   iapetus_sf Whole run, recorded       sign-off    +52      0       +13      0        0     4,455
16   sf_bank    Release, clean checkout   sign-off    +149     0       +16      0        0     1,434
16   iapetus_sf Release, clean checkout   sign-off    +52      0       +13      0        0     4,455
==== ========== ========================= =========== ======== ======= ======== ======== ===== ========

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
========================== ==================================================

3 Last Sign-off Runs
====================

The verdicts of the release run (run 16, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 14db1d6) are
quoted below. The clean checkout has no copy of the locked limits beside
it, so lock is not applicable there. ``signoff lock`` passes in the
project's own tree.

::

    signoff run -j 4 signoff/sf_bank.toml --release --out build/signoff/sf_bank
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    signoff run -j 4 signoff/iapetus_sf.toml --release --out build/signoff/iapetus_sf
    PASS  drc          3 of 3 items passed, 3756 s
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS iapetus_sf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
