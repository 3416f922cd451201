.. ----------------------------------------------------------------------
.. 10_mutant_98_proof.rst  Run 21, proof of tracker mutant 98 from reset
.. ----------------------------------------------------------------------

=====================================
Run 21, Tracker Mutant 98 from Reset
=====================================

1 Cause
=======

Mutant 98 of the top's draw holds ``valid_q[29]`` at 1 in the
evicted-region match of the tracker (``region_hit``), and it survives
every run. It can only write ``region_valid_q[29]`` and the region field
of entry 29 while that entry is free. Every reader qualifies those fields
with the valid bit, and allocation loads them again. Until now this
rested on reading the RTL.

2 Proof
=======

``make proof-mutants`` makes the mutated tracker from the RTL with one sed
edit and reads it as generic gates, before gate optimisation. The
equivalence checker first proves these gates equal to the mutated RTL
register by register, then compares them with the tracker's RTL.
The claim covers every output and macro pin, in every cycle after two
clocks with ``rst_n`` low, for every input sequence, with registers not
paired. Register-by-register comparison cannot hold, since the two
next-state functions of ``region_valid_q[29]`` differ. With the tracker
alone, its inputs are free, so the claim covers more than the top can
drive.

The checker's own search found no relation between the two designs
within its budget, and the proof ended with no answer. The invariant
that closes the proof is that the region fields of entry 29 agree while
the entry is valid. It is given as a hint, and the checker proves the
invariant too. The same job on mutant 100, which the bench kills (the
region tag compare of entry 6 held at 0), must end in a difference, so
the proof is seen to fail.

The following table lists the runs, at four threads.

================================== ================================ ========
Job                                Result                           Time
================================== ================================ ========
Mutant gates against mutated RTL   equal, register by register      2 s
Mutant 98, registers paired        no answer, entry 29 unpaired     6 s
Mutant 98, from reset, no hint     no answer, no relation found     477 s
Mutant 98, from reset, invariant   equal, certificate checked       10 s
Mutant 100, same job               different at ``wait_ready[6]``   36 s
Unmutated tracker, same job        equal                            2.5 s
================================== ================================ ========

3 Not covered
=============

The proof is of the tracker as a unit, in release 1.1's RTL, in which the
tracker is unchanged by the patch. A proof of the whole top from reset was
tried once and ended without an answer after 600 s. Its reset, as the
job gave it, set one of about 5,650 registers, so that job was no fair
attempt, and it was not taken further. The mutant still counts as a
survivor in sign-off's draw.
