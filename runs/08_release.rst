.. ----------------------------------------------------------------------
.. 08_release.rst  Whole sign-off runs and release 1.0
.. ----------------------------------------------------------------------

==========================================
Runs 15 and 16: Whole Runs and Release 1.0
==========================================

Run 15 is ``make signoff SIGNOFF_FLAGS=--record`` on commit d46a85d in
the working build: both layouts from their stamps, the partition's whole
sign-off run to its end, then the top's, then the own checks, with
nothing else writing the build meanwhile. The ``--record`` flag wrote the
figures of both levels into ``runs/signoff.csv``. The top's run took each
partition at its own run's power.

::

    SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS iapetus_sf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks passed

The whole of run 15 took 95.5 minutes at four threads, about 63 of them
in the top's sign-off run.

Run 16 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of commit 14db1d6 with an empty build folder and an empty home folder.
Both levels pass the release bars, and the record check holds every main
figure to within 2% of run 15's.

::

    SIGNOFF PASS sf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 3756 s
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS iapetus_sf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clean checkout had no copy of the locked limits beside it, so lock
was not applicable there. ``signoff lock`` passes in the project's tree,
and run 15 passed lock at both levels. The DRC deck ran on a sample of
154 of the top's 768 windows, as it draws them. The own checks then
passed with the same figures as in run 15, and the whole of run 16 took
103 minutes at four threads.

The layouts of runs 15 and 16 are the same: the final DEF of each level
has the same SHA-256 in both builds, so the figures below hold for both.

============================== ============== ============== ==============
Figure                         First landing  sf_bank        iapetus_sf
============================== ============== ============== ==============
Setup at SS                    +149, +92 ps   +149 ps        +52 ps
Hold, worst corner             +12, +8 ps     +15.8 ps       +12.9 ps
Static IR drop, worst net      0.30, 1.58%    0.30%          1.56%
Workload power                 29.69, 140.4   29.38 mW       139.4 mW
Synthesized cells              8,396, 21,569  8,393          22,353
Mutants caught, all, control   27/30 28/30    26/30, 18/20   28/30, 15/20
Boundary skew, slow            43.1 ps        24.4 ps (both levels, own check)
Flat timing, setup and hold    +71, +7.7 ps   +38.6, +12.2 ps (own check)
============================== ============== ============== ==============

The top's setup slack fell from +92 to +52 ps. Its worst path now ends
on the steering pointer (``u_result.select_q[3]`` to
``u_steer.upper_mask_q[22]``), which gained the stop rule of DR-22. The
first landing's top power was taken from an ``--only power,ir`` run, and
its whole run had read the partitions at 0 mW. Here the whole run reads
them at their own run's 29.38 mW. Mutant counts come from a fresh draw,
because the RTL changed.

The hand-off target ran on the build of run 15 after it: ``make handoff
netlist-sims`` wrote every view of both levels, read them back (12
checks passed, the final netlists of both levels proved equivalent to
the RTL) and passed all five netlist runs, in 34 minutes. Most of that
time goes to preparing the netlists for the equivalence proofs.

