.. ----------------------------------------------------------------------
.. 11_speed_grade_1g.rst  Runs 22 to 33, the 1 GHz speed grade
.. ----------------------------------------------------------------------

===================================
Runs 22 to 33: 1 GHz Speed Grade
===================================

1 Starting Point
================

The grade is release 1.1's function at 1000 ps, on release 1.1's
outline, laid out afresh at both levels with the flow's scripts and the
settings in ``grade_1g/``. Run 20's layouts timed at 1000 ps gave the
path groups that the plan lists in its speed grade section: the top's
steering pointer at -139 ps, the bank root clock gate enables at -128 ps
(their launch 372 ps after the gate's clock), the register file accesses
at -118 ps, and the partition's decision and merge paths at -42 ps.
Release 1.1 had used almost none of the SLVT budget (top 4.3%, partition
0.04%).

Both levels were synthesized again at 1000 ps, so that synthesis could
spend the budget where the paths need it. The partition came out at
8,512 cells with 2.9% SLVT, the top at 22,433 cells with 11.1% SLVT.

2 Partition (runs 22 and 24)
============================

Run 22 laid the partition out from its new netlist. Its floorplan sizes
the core from the cell area at 53% utilization, and 4 um2 more cells
widened the core by one site (112.482 um against release 1.1's 112.428
um). The top then could not route (run 23): the mirrored banks' pins no
longer fell on the top's M5 tracks.

::

    [ERROR DRT-0073] No access point for u_bank1/res_valid (sf_bank). 274 pins have none

The grade now fixes the partition's core at release 1.1's 110.268 x
130.14 um (``fixed_core``), which the floorplan takes in place of its
estimate. Run 24 kept the outline (112.428 x 132.3 um) and met 1000 ps
with room. Its sign-off run (run 28) passed whole.

================================ ================== ==================
Partition                        Release 1.1        Run 24
================================ ================== ==================
Setup slack at SS (sign-off)     +149 ps            +97.7 ps
Hold slack at FF (sign-off)      +15.8 ps           +7.9 ps
Synthesized cells                8,393              8,512
Cells, RVT / LVT / SLVT          10,501 / 52 / 4    10,680 / 184 / 50
Buffers (of which hold)          1,808 (1,269)      1,953 (1,441)
Power at its own workload        29.7 mW            34.6 mW
IR drop (own share 0.7%)         0.30%              0.47%
================================ ================== ==================

3 Top Timing (runs 25 to 27)
============================

Run 25 put the top on run 24's partition with only the period changed.
After routing, with extracted parasitics, two endpoints failed, both the
enables of the bank root clock gates:

::

    Startpoint: u_result.g_bank[2].bits_q[43]$_DFF_P_ ... 385.2 clock network delay
    Endpoint:   u_bank_gate2.u_icg ...                     27.6 clock network delay
                           -10.5   slack (VIOLATED)

The gates stood under the clock port, so that a stopped bank leaves only
the root segment running. Their clock therefore arrived 360 ps ahead of
the registers that compute the enable, which took most of the cycle
through 22 SLVT cells. Repair could not gain more. The grade stands each
gate two rows above its partition's clock pin instead
(``bank_gates_at_pins``), where the tree reaches it about 120 ps later,
and the trunks to the banks run while the banks are stopped. Run 26
closed the top after routing at +15.3 ps. The trunks' toggling is part of
the idle power, which the own check measures.

The ECO stage of run 26 aimed its hold repair at the flow's 10 ps margin
and added 779 buffers for 2 ps of fast-corner hold. The routed top is
timed from extraction within a few ps of sign-off, so the grade aims the
last repair at 3 ps (``routed_hold_margin``). In run 27 the ECO stage
changed nothing: setup +17.2 ps and hold +9.4 ps from the router's report.

4 IR Drop (runs 26 to 29)
=========================

At 1 GHz the top draws 164.2 mW with its partitions at the workload
(release 1.1: 139.5 mW), as the plan derived. The first power run on run
26's layout failed ``VDD`` at the attribute register file, which draws
its 0.71 mW through ``M6`` to the core's nearest ``M7`` strap:

::

    FAIL  ir   fail drop/VDD: 1.7064 % (at most 1.7), 11.9 mV at u_tracker.u_attr0.u_macro (102.707, 300.384)

The register files got ``M7`` straps of their own at 2.16 um (run 27),
after which ``VDD`` passed at 1.32%. The whole run of run 27, the first
with the partitions' own power counted, then failed ``VSS`` in the
south-east partition, whose east half has a single ``VSS`` feed column:

::

    FAIL  ir   fail drop/VSS: 1.8354 % (at most 1.7), 12.8 mV at u_bank3 (177.954, 67.743)

The bumps and ``M9`` stay, so that the package and the top's supply pins
do not change. Three grids were tried on copies of the grade's build
(run 29), each routed and run through sign-off's power and IR checks
alone. They are compared in the table below.

=================================== ======== ======== ======== ===============================
Grid                                VDD      VSS      VDD_SF   Result
=================================== ======== ======== ======== ===============================
Run 27 (register file ``M7``)       1.32%    1.84%    1.64%    ``VSS`` over the limit
``M8`` over the partitions 2.0 um   none     none     none     routing violation on ``M8``
``M7`` onto partitions at 5.4 um    1.32%    1.69%    1.54%    passed, 0.01% to spare
``M7`` onto partitions at 3.6 um    1.32%    1.61%    1.47%    passed, chosen
=================================== ======== ======== ======== ===============================

``M8`` straps can be at most 2.0 um wide, and at 2.0 um pdngen drew
narrow ``VDD`` and ``VSS`` shapes at the top of the strip 60 nm apart,
which the router reported as a spacing violation, so that grid was not
taken further. The denser ``M7`` straps use tracks over the partitions,
which few of the top's nets cross. The run 27 figures for ``VDD_SF`` come
from the whole run.

5 Release 1.1's Pins (runs 30 and 31)
=====================================

Run 30 is the top with the chosen grid. Its route is clean and the ECO
stage changed nothing (setup +8.0 ps, hold +8.9 ps in the router's
timing). Sign-off's timing alone gave setup +3.2 ps at SS and hold
+8.6 ps at FF, and the own flat timing +1.7 ps, on a path into the snoop
queue's register file. Its hand-off abstract, written in the working
tree, then showed that the top had placed its own pins: the comparison
with release 1.1's abstract failed on about 300 of the 332 signal pins
(the AHB-Lite pins 2 to 10 um along the west edge, the mesh pins
reordered within their groups).

::

    FAIL pin ahb_hrdata[10]: ... RECT 0 283.344 0.084 283.368 ... against ... RECT 0 281.232 0.084 281.256 ...

The floorplan places pins by the netlist's connections, which changed
with the new synthesis. ``scripts/pin_table.py`` now writes the signal
pins of release 1.1's top floorplan into ``grade_1g/iapetus_sf_pins.tcl``,
and the grade's floorplan creates them shape for shape. With those pins
(run 31) the placement moved, and the bank gate enables failed again
after routing, for the south-east bank, whose gate lies farthest from the
steering logic:

::

    u_result.init_busy[3]$_SDFF_PP0_/CLK ... 392.0 clock network delay
    ... rebuffer3874/Y (BUFx6f_ASAP7_75t_SL) ... 1056.6
    u_bank_gate3.u_icg/CLK ... 105.2 clock network delay
                             -41.2   slack (VIOLATED)

The model of the tree used before it is built had put the gates' clock at
170 ps. The routed trees of runs 26 to 31 gave 105 to 117 ps, and with
105 ps the placement saw the miss (-180 ps) but could not repair it, and
the ECO stage ended at -50.3 ps. The enable takes the steering selection
of the cycle, some 500 ps of logic after the registers' 392 ps of tree,
and then about 100 ps of wire to the gate. The layout had closed it in
runs 26 to 30 only by the placement that the free pins allowed.

6 Gate Enable from Registers (run 32)
=====================================

As the plan requires for a path that the layout cannot close, the fix is
a change of the RTL, made as a patch of the grade
(``grade_1g/steer_gate_rtl.patch``), so that releases 1.0 and 1.1 build
unchanged. Each bank's gate enable drops the steering selection of the
cycle and keeps the registered in-flight state from the issue register
to B4. An idle bank then no longer sees the issue edge, at which it has
nothing to register, and it sees the edge that registers the access and
every edge to B4, as before. The change was reviewed against the plan and
the specification alone, case by case, with no fault found (DR-39). All
12 runs of the grade's bench passed on the patched RTL in the two-state
simulator (workload 941 lookups per kcycle, latency 8 cycles), and the
workload, latency, banks_off and bist runs in the four-state simulator.

Run 32 laid the top out on the patched RTL. The placement came out at
+53.3 ps, the route at +23.4 ps and the ECO stage at +44.7 ps of setup
with +9.5 ps of hold, in the router's timing. The buffers and the
threshold voltage mix of the final netlists are given in the table below.

=============================== ======== ======== ======= ======= ===============
Level                           Cells    RVT      LVT     SLVT    Buffers (hold)
=============================== ======== ======== ======= ======= ===============
``sf_bank`` (release 1.1)       10,557   10,501   52      4       1,808 (1,269)
``sf_bank_1g`` (run 24)         10,914   10,680   184     50      1,953 (1,441)
``iapetus_sf`` (release 1.1)    28,909   25,147   2,522   1,240   5,678 (2,929)
``iapetus_sf_1g`` (run 32)      29,175   22,340   3,470   3,365   5,211 (2,535)
=============================== ======== ======== ======= ======= ===============

The cells count the spares and ties and leave out fill and tap cells.
The grade's partition keeps SLVT to 0.5% and the top to 11.5%, against
28%. The top's ECO stage aims its hold repair at 3 ps and added nothing.

7 Recording and Release (run 33)
================================

A release run cannot record figures, so the grade's figures were recorded
first: the partition's in its whole run (run 28) and the top's in a run
of sign-off's lock, function, size, layout, power, IR and timing checks on
run 32's layout. The release run then started from a clean checkout with
an empty build folder and an empty HOME, beside the locked limits.

The release checkout was a clone of commit 20fa74e in a folder beside the
locked limits. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt release
1.0's layouts and release 1.1's ECO stage and gave SIGNOFF PASS for
``sf_bank`` (29 passed) and ``iapetus_sf`` (31 passed), the own checks
passed, and both final DEFs kept run 20's SHA-256 (116 minutes at four
threads, on a loaded machine). Its figures equal run 20's.

The grade's first three release attempts in the same checkout stopped.
The first was refused, because a release run cannot record figures. The
second was stopped by hand while its partition ran, when the working
build's abstract showed the moved pins (section 5). The third failed the
partition's record check, since the gate enable change had lowered the
partition's power at the top's workload by 3% (33.55 against 34.57 mW).
After each fix the checkout was moved forward to the fix's commit and
the grade's build folder emptied. ``make signoff-1g SIGNOFF_FLAGS=--release`` then
ran from commit 53da189 at eight threads. The partition passed whole
(29 passed, record 16 of 16). Once it had passed, the top's workload
power was recorded again in the same checkout by a run of the power
check (160.1 mW, the partitions now counted at 33.55 mW), and the file
of recorded figures in the checkout then equals commit 9c07468's. The
top's sign-off ran beside that run and read the record at its end.
The top gave SIGNOFF PASS (30 passed, record 17 of 17) with setup
+56.3 ps at SS, hold +8.9 ps, 160.1 mW at the workload and static drops
of 1.57% (VSS), 1.31% (VDD) and 1.43% (VDD_SF). The own checks passed: flat timing +43.2 ps of setup and +7.4 ps of
hold, boundary skew 29.0 ps (slow) and 28.0 ps (fast) against 40 ps, idle
power 8.3% of full load (7.1% with the check as corrected in run 43),
SLVT 0.5% in the partition and 11.5% at the top,
and the rail-off run with 28 of 28 I/O completions and no unknown.

::

    signoff run -j 8 signoff/iapetus_sf_1g.toml --release --out build/1g/signoff/iapetus_sf_1g
    PASS  drc          3 of 3 items passed, 2297 s
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS iapetus_sf_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The commits after 20fa74e change only the grade's files, the recorded
figures, the documents and two branches of the flow that release 1.1
does not take (the top floorplan's pin table and the partition proof's
flop libraries). A rebuild of release 1.1 in a scratch folder at commit
1180fa5 gave the same SHA-256 for the partition (``6b981e60...``),
release 1.0's top (``fc240a04...``) and release 1.1's ECO top
(``20fd0ed7...``). The grade's final DEFs were the same in the release
checkout as in the working build (top ``69cfa013...``, partition
``d12428c3...``), built there at six and four threads.

``make handoff-1g`` ran in the release checkout beside the top's
sign-off: the 12 read-backs passed (the partition's and the top's
hand-off netlists proved equal to their RTL), the five netlist runs
passed (78,612 scan bits checked at the top, 28 I/O completions with the
rail off), and the top's abstract has release 1.1's outline and all 335
pins in place (38 minutes at four threads).

::

    FIGURE abstract_pins 335
    FIGURE abstract_pins_changed 0
    FIGURE abstract_pins_missing 0
    FIGURE abstract_pins_extra 0

The figures before and after the grade are compared in the table below,
all from sign-off runs.

================================ ==================== ====================
Figure                           Run 20 (850 MHz)     Run 33 (1 GHz)
================================ ==================== ====================
Top setup at SS                  +50.8 ps             +56.3 ps
Top hold                         +12.9 ps             +8.9 ps
Partition setup at SS            +148.8 ps            +97.7 ps
Partition hold                   +15.8 ps             +7.9 ps
Workload power with partitions   139.5 mW             160.1 mW
Top drop VSS, VDD, VDD_SF        1.56, 1.45, 1.39%    1.57, 1.31, 1.43%
Partition drop                   0.30%                0.45%
Top wire length                  253,814 um           256,679 um
Top standard-cell area           4,500 um2            4,565 um2
================================ ==================== ====================

Not run in the release checkout: release 1.1's own hand-off, which is
run 20's, and the partition's own draw on release 1.0's bench, which the
850 MHz part keeps.

