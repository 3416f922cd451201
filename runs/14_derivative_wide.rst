.. ----------------------------------------------------------------------
.. 14_derivative_wide.rst  Runs 44 to 46, the 256x256 derivative
.. ----------------------------------------------------------------------

==============================================
Runs 44 to 46: The 256x256 Derivative
==============================================

1 Starting Point
================

The derivative (IAPETUS-SF Implementation Plan, section 15) puts the
eight precise ways of each partition in two ``fakeram7_256x256``
macros, patched on top of the recovered part's RTL. Its RTL passed the
sign-off bench at both levels (941 lookups per kcycle, latency 8), the
partition's mutants and coverage, and the stuck-cell memory-test bench
on the 19 macros (142 stuck cells found, and two bad engines that must
miss some) before the first layout. The section of the plan and the
review of plan and patch (DR-43 to DR-47) were committed before it.

The recovered part's partition and top were rebuilt in ``build/wide/lp``
with the changed floorplan script and partition constraints. Both final
DEFs kept run 42's SHA-256, so the derivative's top is run 42's:

::

    build/wide/lp/sf_bank/5_final.def: OK
    build/wide/lp/iapetus_sf/5_final.def: OK

2 First Layout (run 44)
=======================

Run 44 laid the partition out with the recovered part's settings, the
two wide macros at the outer core edges facing one 43.77 um column,
and the recovered partition's pins. The floorplan check passed every
rule. The ECO stage inserted 509 hold cells for 64 endpoints under the
9 ps margin, nearly all at the write data of ``precise[0]``, whose clock
gate sits one level above the leaves:

::

    [INFO RSZ-0046] Found 64 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 509 hold buffers.

The partition's sign-off passed every check but the record, for which
no figure stood yet: setup +81.8 ps, hold +15.7 ps, 1,287.6 um2 of
standard cells and 19.13 mW at the workload. Flat timing of the
derivative in the functional mode failed on a chain input:

::

    setup slow     -46.6 ps  scan_in[8] -> u_bank2/u_lookup.b2_precise[338]$_DFF_P_/SI

The partition's port budget (320 ps) takes every input as coming from a
top flop. A chain input comes from the top's ``scan_in`` port instead,
at the mesh budget of 470 ps, across 385 ps of the top's wires to the
partition pin. The first flop of the chain stood at the south end of
the column, 130 um from the pin, behind two ``INVx1`` repeaters: 225 ps
from the pin, against 155 ps in the recovered partition, whose chain
start had a ``BUFx4``. The partition's own timing had 528 ps to spare
there, so no repair touched it.

3 Second Layout (run 45)
========================

Three changes went into run 45 together:

- The layout holds ``scan_in`` to a 920 ps arrival after the mean clock
  arrival (``constraints/sf_bank_func_wide.sdc``, the layout's only).
  Sign-off keeps the port budget.
- The routed layout is extracted and timed as sign-off does it, with
  the settings of run 43 (``extraction_cut_ohms``, ``timer_settings``).
- The hold margin falls from 9 to 5 ps, from run 43's pairs.

The ECO stage then found 9 endpoints under the margin and inserted 51
hold cells. The partition gave SIGNOFF PASS (28 passed) and the record
was written:

::

    figures: bench_lookups_per_kcycle=941 bench_uncontended_latency_cycles=8 synth_cells=8067
      cell_area_um2=1260.6 wire_length_um=94542 power_mw=19.11 setup_slack_ns=0.17579
      hold_slack_ns=0.014272 timed_endpoints=9160
    SIGNOFF PASS sf_bank_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first whole run of run 45 read 21.67 mW. Its bench took the gated
macro models of DR-41, which invert the read data a quarter period
after each access in the two-state simulator, and the workload run that
gives sign-off its activity switched the read data and the logic behind
them twice per access. The workload run now passes ``+macro_hold``, so
that the models hold their read data as the macros do, and every other
run keeps the check. The partition then read 19.11 mW, as run 44 had
with the kit's models.

The own checks passed on the derivative (the recovered top with four
run 45 partitions): scan shift through every chain, the reset runs, the
rail-off run (28 of 28 I/O completions, no unknown), SLVT 0.12% and
3.02%, idle power 1.111 mW at 7.1% of full load, shape, boundary skew
23.0 ps (slow) and 19.1 ps (fast), and flat timing in every mode:

::

    setup slow      18.7 ps  u_ingress.msg_data_q[15]$_DFF_P_/QN -> u_tracker.region_valid_q[7]$_SDFFE_PP0P_/D
    hold  fast       7.3 ps  u_steer.stage_setbank_q[0]$_SDFF_PP0_/QN -> u_steer.stage_setbank_q[5]$_SDFF_PP0_/SI
    FIGURE flat_setup_slack_shift_slow_ps 233.7
    FIGURE flat_hold_slack_shift_fast_ps 11.1

The worst flat paths are the recovered top's own, as in run 42.

The top's sign-off with run 45's partition views, on run 42's top
layout, gave SIGNOFF PASS, with every slack item passed in every mode and
corner, hold at the fast corner on the result registers included
(DR-43). The record was written:

::

    PASS  slack        54 of 54 items passed, 490 s
    PASS  drc          3 of 3 items passed, 2083 s
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
    figures: synth_cells=22194 cell_area_um2=4203.1 wire_length_um=2.7135e+05 power_mw=98.114
      setup_slack_ns=0.016189 hold_slack_ns=0.007976 timed_endpoints=34931
    SIGNOFF PASS iapetus_sf_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its setup and hold slacks are run 42's to the digit, since the worst
paths are the top's own. The static drop is 1.44% at the top and 0.20%
in the partition, and the top with four partitions draws 98.1 mW against
run 42's 108.9 mW. The first start of this run failed LVS with
fault ``sf_bank is not drawn as in its library``: the top's GDS still
held run 44's partition, because the make rule named the partition's
GDS through a variable that the flow sets later. The rule now names the
file.

4 Partition Figures
===================

The derivative's partition is set against the recovered one in the
table below. Both columns come from ``make breakdown`` on the final
layout (run 42 with ``GRADE=lp``, run 45 with ``GRADE=wide``). All
buffers count the hold, setup, design and port buffers, clock buffers
apart.

=================================== ================= =================
Figure                              Recovered, run 42 Derivative, run 45
=================================== ================= =================
Macros                              6                 4
Hold cells                          404               61
All buffers (clock buffers)         870 (86)          314 (79)
Threshold mix, R / L / SL           9,611 / 41 / 4    8,574 / 49 / 10
Standard cells                      9,656             8,633
Standard-cell area                  1,351.45 um2      1,260.62 um2
Standard-cell power, workload       2.641 mW          2.458 mW
Macro power, workload               7.554 mW          5.052 mW
Partition power (``power_mw``)      21.79 mW          19.11 mW
Leakage at SS, standard cells       16.0 uW           15.3 uW
Leakage, macros                     773 uW            516 uW
=================================== ================= =================

The hold cells of run 45 sit at macro pins (42), ports (7) and shift
paths (12). The macros' share follows the kit's view, which gives a
256x256 the clock energy and leakage of a 256x128, so the power and
leakage of the macros are estimates (plan section 15.6).

5 Hand-off and Rebuilds
=======================

``make handoff-wide`` in the working build wrote the derivative's 27
views with their SHA-256 sums, read back 12 of them, and passed the five
netlist runs (scan shift of the partition and the top, the reset runs
and the rail-off run). The top's abstract has release 1.1's outline and
pins:

::

    FIGURE abstract_pins 335
    FIGURE abstract_pins_changed 0
    FIGURE abstract_pins_missing 0
    FIGURE abstract_pins_extra 0

Its abstract check made release 1.1's views in ``build/``, whose inputs
had changed with the partition's constraints and floorplan script, so
release 1.1's partition, top and ECO stage were rebuilt there first.
Both final DEFs kept run 20's SHA-256. The 1 GHz partition, rebuilt in a
scratch folder, kept run 33's.

6 Clean Clone (run 46)
======================

Run 46 ran ``make signoff-wide SIGNOFF_FLAGS=--release`` at six threads
in a clean clone of commit 76d72fc beside the locked limits, with an
empty build folder and an empty HOME, alone on the machine but for CI
and the hand-off above. It took 95 minutes. Both levels passed with the
record of run 45 compared, the own checks passed, and ``git status`` was
empty at the end:

::

    SIGNOFF PASS sf_bank_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    build/wide/lp/sf_bank/5_final.def: OK
    build/wide/lp/iapetus_sf/5_final.def: OK
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS iapetus_sf_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks passed

The partition's final DEF equals run 45's (SHA-256 4066eb98...3211222).
Run 46 is not release 1.4's release run, which runs the four parts side
by side at one commit.

7 Not Checked
=============

- Run 44's breakdown was not run; its hold-cell count is the ECO
  stage's report.
- The window of boundary insertion of plan section 15.7 is judged by
  the boundary check on the flat derivative, not inside the partition
  flow (DR-44).
