.. ----------------------------------------------------------------------
.. 15_release_1_4.rst  Run 47, the release run of release 1.4
.. ----------------------------------------------------------------------

==========================================
Run 47: Release Run of Release 1.4
==========================================

1 Run
=====

Release 1.4 was signed off at commit 531783f in one clean clone of that
commit beside the locked limits, with an empty build folder and an empty
HOME. ``make signoff``, ``make signoff-1g``, ``make signoff-lp`` and
``make signoff-wide`` ran with ``SIGNOFF_FLAGS=--release`` side by side
at four threads each on a machine of 15 cores. They took 133, 138, 139
and 139 minutes, of which each top's DRC took 76 to 78 minutes. Release
1.1's top abstract was then written (``make
build/eco/iapetus_sf/views/iapetus_sf.lef``), and ``make handoff
netlist-sims``, ``make handoff-1g``, ``make handoff-lp`` and ``make
handoff-wide`` ran side by side at four threads each in 33 to 34 minutes.
``git status`` of the checkout was empty before and after.

Commit 531783f differs from run 46's commit only in the Makefile's CI
target and content stamps and in documents. A CI run of the commit
before it had failed when the derivative's early and function checks
copied its patched sources into one folder side by side, so the copies
are now made before those checks start.

2 Verdicts
==========

Every level passed with the record compared, and each sign-off target
ended with ``own checks passed`` and the SHA-256 check of the final DEFs
that it holds to an earlier run. The verdicts, trimmed to the lines that
differ between the levels:

::

    signoff run -j 4 signoff/sf_bank.toml --release --out build/signoff/sf_bank
    SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run -j 4 signoff/iapetus_sf_eco.toml --release --out build/signoff/iapetus_sf
    PASS  frozen       7 of 7 items passed, 218 s
    PASS  drc          3 of 3 items passed, 4653 s
    SIGNOFF PASS iapetus_sf: 31 passed; not applicable: antenna, rebuilt, faults
    build/sf_bank/5_final.def: OK
    build/eco/iapetus_sf/6_eco.def: OK

    signoff run -j 4 signoff/sf_bank_1g.toml --release --out build/1g/signoff/sf_bank_1g
    SIGNOFF PASS sf_bank_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run -j 4 signoff/iapetus_sf_1g.toml --release --out build/1g/signoff/iapetus_sf_1g
    SIGNOFF PASS iapetus_sf_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    build/1g/sf_bank/5_final.def: OK
    build/1g/iapetus_sf/5_final.def: OK

    signoff run -j 4 signoff/sf_bank_lp.toml --release --out build/lp/signoff/sf_bank_lp
    SIGNOFF PASS sf_bank_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run -j 4 signoff/iapetus_sf_lp.toml --release --out build/lp/signoff/iapetus_sf_lp
    SIGNOFF PASS iapetus_sf_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    build/lp/sf_bank/5_final.def: OK
    build/lp/iapetus_sf/5_final.def: OK

    signoff run -j 4 signoff/sf_bank_wide.toml --release --out build/wide/signoff/sf_bank_wide
    SIGNOFF PASS sf_bank_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    build/wide/lp/sf_bank/5_final.def: OK
    build/wide/lp/iapetus_sf/5_final.def: OK
    signoff run -j 4 signoff/iapetus_sf_wide.toml --release --out build/wide/signoff/iapetus_sf_wide
    PASS  drc          3 of 3 items passed, 4628 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS iapetus_sf_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The derivative's partition DEF has run 45's SHA-256 (4066eb98...3211222),
so both levels of the derivative are the layouts of run 45. The 1 GHz
top, which had not been rebuilt since the partition's floorplan script
and constraints changed in this release, kept run 33's SHA-256.

3 Figures
=========

Every figure in ``runs/signoff.csv`` for seven of the levels equals run
47's at the record's six digits. The exception is release 1.1's top, whose
record is release 1.0's (run 15). Its figures are those of run 20, and
they stand within the record's 2% (cell area 4,500 against 4,455 um2,
setup +50.8 against +52.1 ps), as in runs 20, 33 and 42. The own checks'
figures of the four parts are listed in the table below.

============================== ============ ============ ============ ============
Own check                      Release 1.1  1 GHz        Recovered    Derivative
============================== ============ ============ ============ ============
Flat setup, slow               +36.9 ps     +43.2 ps     +18.7 ps     +18.7 ps
Flat hold, fast                +12.2 ps     +7.4 ps      +7.3 ps      +7.3 ps
Boundary skew, slow and fast   24.4, 16.8   29.0, 28.0   30.8, 22.4   23.0, 19.1
SLVT, partition and top        0.04%, 4.29% 0.46%, 11.5% 0.04%, 3.02% 0.12%, 3.02%
Idle power, full load          1.136, 16.00 1.317, 18.49 1.112, 16.50 1.111, 15.75
Idle share                     7.1%         7.1%         6.7%         7.1%
Partition utilization          54.7%        55.0%        54.2%        53.2%
Rail off, I/O completions      28 of 28     28 of 28     28 of 28     28 of 28
============================== ============ ============ ============ ============

Power figures are in mW. This is the recovered part's first whole
sign-off run with the gated macro models of DR-41 in its draws: the
partition's power read 21.795 mW, as in run 42.

4 Hand-off
==========

Each hand-off wrote its part's 27 views with their ``SHA256SUMS``, read
back all 12 of them that a tool reads (three Liberty views and the LEF
of the top, three SPEF files and the netlist of each level), proved both
hand-off netlists equal to their RTL, and passed the five netlist runs:
scan shift of the partition and of the top, the four-state reset run of
each level, and the rail-off run. The three hand-offs after release 1.1's
found the top's abstract with release 1.1's outline and its 335 pins.
The derivative's lines:

::

    hand-off views read back: 12 checks passed
    FIGURE sf_bank_scan_bits_checked 3108
    FIGURE iapetus_sf_scan_bits_checked 78836
    FIGURE iapetus_sf_reset_completions 36
    FIGURE abstract_pins 335
    FIGURE abstract_pins_changed 0
    FIGURE abstract_pins_missing 0
    FIGURE abstract_pins_extra 0

The derivative's views stand in ``build/wide/handoff/views`` of the
release checkout. The partition's Liberty views were written one
session a corner, from constraints without a driving cell on the clock
port.

5 Mutant Survivors
==================

The derivative's partition draw of run 47 leaves six survivors, and
its top's draw six at the same lines as the recovered top's draw, which
the README lists. Four of the partition's survivors are mutants of the
memory-test engine that the recovered part's draw also leaves alive. Each was applied by hand to a copy
of the derivative's patched sources, limited to the one instance that
the draw names, and run in the project's own benches in both simulators.
The table below gives the outcome.

====== ========================================== =====================================================
Number Mutant                                     Outcome
====== ========================================== =====================================================
0      Engine 2 ``op_value_q`` stuck at 0         Caught by the stuck-cell bench (134 of 142 found)
15     Engine 3 ``op_value_q`` stuck at 0         Caught by the stuck-cell bench (134 of 142 found)
106    ``merge`` stuck at 1 in ``res_merge``      Caught by ``make merges-check`` (MERGES 64, expected 0)
6      Precise macro 1 BIST write select held     Caught by the new read step of the 256x256 unit bench
98     Engine 1 chip enable held in idle cycles   Caught by the new enable count of the 256x256 unit bench
14     Engine 2 ``drained`` a cycle early         Not caught, since no port shows it (below)
====== ========================================== =====================================================

Mutant 106 makes ``MERGES`` count every lookup result. The sign-off
bench reads ``MERGES`` only as a lower bound, so the mutant passed it.
``tests/merges_bench.patch`` adds a run ``merges`` to a copy of a part's
patched bench, which issues one request at a time so that every set of
the bank model stays exact, and holds ``LOOKUPS``, ``MERGES`` and
``EVICTIONS`` to the model's counts after each phase (0, then 3 to 12,
then 13 merges). ``make merges-check`` fails the mutated copy and passes
the given one in both simulators, at release 1.1, the recovered part and
the derivative; CI runs it for all three.

Mutant 6 turns every memory-test read of precise macro 1 into a write
of the engine's write data, which on a read is the value that the
engine expects. The macro model returns the old word on a write, so the
read data do not change and no single stuck cell shows it. The unit
bench now reads a word through the memory-test port with write data
that differ from the stored word, and reads it again. Mutant 98 enables
the macro in the engine's start and drain cycles. The unit bench now
counts the macro's enables during one march (exactly 2,560, 1,280 of
them writes) and requires none while the engine is idle. Both new steps
fail a copy with the mutation in every instance of the module, in both
simulators, with known values. The unit bench holds no bank, so the
one-instance copies that the draw names were not run against it.

Mutant 14 ends engine 2's ``busy`` one cycle early once per march. The
four engines start together and run marches of equal length, so the
bank's memory-test busy still falls on the same cycle, and ``done`` is
not connected in the bank. The fail bit still samples the last check.
The mutant is equivalent at the bank's ports, and no proof of that was
run. The unit bench catches it in a copy where every engine carries it
(2,562 cycles against 2,563).

The sign-off draws still count these mutants as survivors, since they
run the sign-off bench alone.

6 Not Checked
=============

- No breakdown ran on the release build. The partition breakdowns of
  runs 42 and 45 stand, since run 47 rebuilt their final DEFs byte for
  byte.
- The new tests of section 5 ran in the working build after the release
  run, at the commit after it, and not in the release checkout.
