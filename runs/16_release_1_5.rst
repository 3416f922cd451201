.. ----------------------------------------------------------------------
.. 16_release_1_5.rst  Runs 48 to 51, the tops of release 1.5
.. ----------------------------------------------------------------------

==============================================
Runs 48 to 51: The Tops of Release 1.5
==============================================

1 Scope
=======

Release 1.5 applies three mends of the top's RTL to every part (the link
fall, the bank test length and the late completion hold), and lays every
top out afresh from the patched sources on one 50 um bump array. The
partitions are untouched: every partition's final DEF keeps the SHA-256
of runs 20, 33, 42 and 45. Runs 48 and 49 were made in one working
build, runs 50 and 51 in another, after the machine had been replaced;
run 51 is the release run.

2 Run 48: First Tops from the Patched Sources
=============================================

Each top was laid out from the patched sources with the layout scripts
of release 1.4, then on the grid of run 49, and sign-off's slack check
alone (``--only slack``) ran on each result. On the new grid it gave:

================== ========= ========
Top                Setup     Hold
================== ========= ========
Release 1.1's part +107.2 ps +13.8 ps
1 GHz part         +63.0 ps  +8.9 ps
Recovered part     +29.9 ps  +7.5 ps
================== ========= ========

The recovered top, routed with the router's own extraction, first read
+30 ps at a path that sign-off timed at -8.5 ps. Its top settings now
time the routed layout with sign-off's extraction and timer setting, as
the derivative's partition did since run 43, and the next layout passed.

The 1 GHz top failed the clamp check: five partition outputs (scan
outputs among them) drove an ``OA21`` cell instead of their clamp gate,
since synthesis had joined the clamp's AND with the logic behind it.

3 Run 49: The Bump Array and the Grid
=====================================

All three nets were fed from one 50 um array of 5 x 7 bumps centred on
the die, with ``VDD_SF`` over the partitions, ``VDD`` over the strip and
``VSS`` on every other site and on the row next to the strip. On release
1.4's grid the drop failed its 1.7% limit:

========== ======= ========== =======
Top        ``VDD`` ``VDD_SF`` ``VSS``
========== ======= ========== =======
Recovered  2.01%   passed     2.19%
1 GHz      2.12%   1.79%      2.32%
========== ======= ========== =======

The new grid has ``M8`` straps of 2.0 um at a 6 um pitch in every
partition row and the channel, with a ``VDD`` and ``VSS`` pair in the
channel and the strip's straps up to the core's top, and ``M9`` straps
of 3.0 um at 12.5 um. On it release 1.1's top read 1.60% on ``VDD`` and
1.64% on ``VSS``, and a trial layout of the recovered top passed both IR
and routing with no violation. That run's ``VDD_SF`` read 0%, which was
not traced; the other tops' IR runs stopped there, since their
partitions' sign-off reports were missing. Run 50's IR runs, each after
its partition's whole sign-off, read 0.72 to 1.15% on ``VDD_SF``.

4 Run 50: Layouts and the Record
================================

The build was made anew on a replaced machine. Each partition's whole
sign-off passed with its final DEF at its earlier SHA-256. Each top was
laid out at four threads, and sign-off ran every check but ``drc`` on it
with ``--record``. Four faults were found and mended on the way.

- Synthesis joined clamp ANDs with the logic behind them at the 1 GHz
  top (run 48). Holding each clamp instance kept the ANDs but gave each
  clamp its own enable, which the clamp check refuses (258 faults at
  release 1.1's top). Holding the clamped nets left eight scan outputs on
  an ``OA21`` that took the enable's OR. Holding the clamped nets and the
  first clamp's enable net put all 344 partition outputs of every top on
  an ``AND2`` with one enable, and the clamp check passed at every top.
- Release 1.1's new top failed sign-off's clock check: a ``BUFx2``
  boundary delay buffer ahead of 33 result registers gave 93.9 ps of
  slew at the typical corner against 60 ps, at 213 of 5,554 clock pins.
  The recovered part's bound of 90 ps at the slow corner on those
  buffers now holds in every top, and the next layout read 56.4 ps at
  most. The 1 GHz and recovered tops rebuilt byte for byte with it.
- The own flat timing failed at the recovered top and the derivative
  (-10.7 ps, ``u_ingress.msg_data_q[7]`` to ``u_tracker.prior_q[122]``),
  where sign-off passed at +30.1 ps. The same flat timing on sign-off's
  parasitics gave +33.5 ps on that path: the own extraction, the
  router's extractor without via resistance, gave 10 to 15% more
  capacitance. With the router's extractor and the kit's via resistance
  it gave -2.3 ps. Each level is now extracted by OpenROAD with the
  via resistance, as sign-off extracts, and flat setup at slow then
  equals sign-off's slack at every top. That extractor lists unused
  input ports and cell outputs as unannotated (23 at release 1.1's
  top), which are now counted apart from loaded drivers.
- The idle-power check gave up at the 1 GHz top: the new scan order put
  a flop at X ahead of ``u_ctrl.u_bist.u_bist_sq.fail_q``, whose scan
  input was then X beside its switching clock. A scan input at X now
  counts only where the scan enable leaves 0 in the run.

The recorded figures of the tops are listed below. In the last run of
each top every check that ran passed; ``drc`` was not run.

================== ======== ======== ======== ========= =========== =====================
Top                Setup    Hold     Power    Cell area Wire length IR VDD / VDD_SF / VSS
================== ======== ======== ======== ========= =========== =====================
Release 1.1's part +78.1 ps +12.6 ps 139.6 mW 4,560 um2 254,224 um  1.60%, 1.11%, 1.65%
1 GHz part         +65.9 ps +8.6 ps  159.6 mW 4,591 um2 254,779 um  1.52%, 1.15%, 1.65%
Recovered part     +30.1 ps +7.9 ps  108.1 mW 4,248 um2 275,061 um  1.58%, 0.82%, 1.65%
Derivative         +30.1 ps +7.9 ps  97.6 mW  4,248 um2 275,061 um  1.58%, 0.72%, 1.65%
================== ======== ======== ======== ========= =========== =====================

After the last two mends the own checks passed at every part; their figures stand in the
README's Targets. The breakdown script ran on the routed tops of release
1.1's part, the 1 GHz part and the recovered part with this run's power:
3,843, 2,138 and 591 hold buffers, and 287, 668 and 188 uW of
standard-cell leakage at SS. The recovered top's area misses its
recovery target (4,232 um2) by 16 um2.

With the new scripts ``make own-cases`` ran on release 1.1's part: every
bad input failed its check, the idle-power cases included.

5 Run 51: Release Run
=====================

Release 1.5 was signed off at commit 411f81a in one clean clone of that
commit beside the locked limits, with an empty build folder and an empty
HOME. ``make signoff``, ``make signoff-1g``, ``make signoff-lp`` and
``make signoff-wide`` ran with ``SIGNOFF_FLAGS=--release`` side by side
at four threads each on a machine of 15 cores, in 61, 61, 63 and 63
minutes, of which each top's DRC took 36 to 37 minutes. ``make
build/iapetus_sf/views/iapetus_sf.lef`` then wrote release 1.1's part's
top abstract, and ``make handoff netlist-sims``, ``make handoff-1g``,
``make handoff-lp`` and ``make handoff-wide`` ran side by side at four
threads each in 18 to 19 minutes. ``git status`` of the checkout was
empty before and after.

All eight levels gave SIGNOFF PASS with the record compared (16 figures
at each partition and 17 at each top within 2%), every part's own checks
passed, and every final DEF kept release 1.5's SHA-256: those of release
1.1's part, the 1 GHz part and the recovered part in their targets, and
the recovered part's again in ``build/wide/lp``. The tops' figures equal
run 50's at every digit that the table of section 4 gives. The verdicts
stand in the Run Records, section 3 (Last Sign-off Runs).

Each hand-off read back its views (12 checks passed) and ran the
netlist simulations, and the three other parts' top abstracts equal
release 1.1's part's in outline and all 335 pins (0 changed, missing or
extra). Figures of the hand-off of release 1.1's part:

::

    FIGURE liberty_ports 332
    FIGURE liberty_timing_arcs 619
    FIGURE setup_slack_slow_ps 65.2
    FIGURE hold_slack_fast_ps 13.0
    FIGURE mesh_clk_registers 224
    FIGURE mesh_clk_skew_slow_ps 105.2
    FIGURE lef_pins 335
    FIGURE lef_supply_VDD_M9_shapes 18
    FIGURE lef_supply_VSS_M9_shapes 18
    FIGURE lef_supply_VDD_SF_M9_shapes 19
    FIGURE iapetus_sf_scan_bits_checked 78582
    FIGURE rail_off_io_completions 28
    hand-off views read back: 12 checks passed
    netlist runs passed

The global route of each top left congested cells in the strip (111,
175 and 171 entries in its congestion report at release 1.1's part, the
1 GHz part and the recovered part), which detailed routing cleared: the
router and sign-off's routing check report no violation.

6 Not Checked
=============

- No top layout was tried to win back the recovered top's 16 um2.
- The new top mutant survivor of ``sf_ingress`` (README, Open items) was
  reasoned about from the RTL; no proof was run.
- ``make breakdown`` did not run on the release build; the breakdown
  figures above come from run 50's layouts, which run 51 rebuilt.
