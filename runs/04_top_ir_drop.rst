.. ----------------------------------------------------------------------
.. 04_top_ir_drop.rst  Static drop of the top's supplies
.. ----------------------------------------------------------------------

=========================
Runs 6 to 10: Top IR Drop
=========================

The first consistent top sign-off (run 6) failed the static drop on both
strip supplies, at the workload's power (21.8 mW in the top).

::

    FAIL  ir   fail drop/VDD: 3.916 % (at most 1.7), 27.4 mV at u_tracker.u_attr0.u_macro (102.707, 300.384)
               fail drop/VSS: 4.3761 % (at most 1.7), 30.6 mV at u_tracker.u_attr0.u_macro (102.707, 299.616)

The voltage map showed two causes. The two attribute macros sat 17 mV
below the cells around them, because their M4 supply stripes met the
core's M5 straps only every 5.4 um. The strip's VSS had no bump of its
own, because the VSS lattice was offset half a pitch both ways and its
rows fell on the channel below the strip and outside the die. The strip's
cells therefore drew ground current 25 um down to the partitions' rows.

Three changes followed. Each register file got its own M5 straps at a
fifth of the core pitch, joined to its M4 stripes and to M6. The strip's
M8 straps became 2.0 um wide at half the pitch. The strip's VSS bumps
were put in its single bump row, half a pitch along from VDD, while the
partitions keep the lattice offset both ways. An intermediate try that
moved the whole VSS lattice into the power rows fixed the strip but left
the partitions' ground at 1.84%. The results are compared below.

================ ========== ========== ========= ===========
Supply           Run 6      Grid only  VSS rows  Final
================ ========== ========== ========= ===========
VDD (strip)      3.92%      1.93%      passed    1.42%
VSS              4.38%      2.31%      1.84%     1.58%
VDD_SF           no load    no load    passed    1.41%
================ ========== ========== ========= ===========

In the first two columns no partition run had been written under
build/signoff yet, so the partitions drew no current and VDD_SF carried
none. The final figures come from ``signoff run signoff/iapetus_sf.toml --only
power,ir`` on the layout of run 9, with each partition at the 29.69 mW of
its own run. The whole sign-off run 10 had read the partitions at 0 mW, because the
partition's own run was being rewritten while it ran, and its drops are
not used. The limits are the top's 1.7% share of the 2.4% that the specification's
3% at 1.25 times the workload power leaves. Macro power is the
specification's 0.6 mW a register file and the partitions' own run's.
The macros have only typical power views, so these drops are estimates.
