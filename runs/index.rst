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
left no area in its report.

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
========================== ==================================================

3 Last Sign-off Runs
====================

The verdicts of the last whole runs (runs 8 and 10) are quoted below.

::

    signoff run signoff/sf_bank.toml --record
    SIGNOFF PASS sf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    signoff run signoff/iapetus_sf.toml --record
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=credits: fails from seed1: %Error: sf_bank_lookup.v:253: Assertion failed in iapetus_sf_tb.dut.u_u_bank0.u_lookup
    FAIL  levels       0 of 1 items passed
            fail sf_bank: no run of its own has judged this GDS
    SIGNOFF FAIL iapetus_sf (not signed off): 27 passed; failed: gatesim, levels

    signoff run signoff/iapetus_sf.toml --only levels
    PASS  levels       1 of 1 items passed

    signoff run signoff/iapetus_sf.toml --only power,ir
    PASS  power        4 of 4 items passed
            note: each sf_bank counts with the 29.69 mW of its own run
    PASS  ir           3 of 3 items passed
