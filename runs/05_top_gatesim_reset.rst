.. ----------------------------------------------------------------------
.. 05_top_gatesim_reset.rst  Partition reset from random starts
.. ----------------------------------------------------------------------

================================
Run 11: Partition Reset at Start
================================

The top's netlist simulation in sign-off run 10 failed on the synthesized
netlist from a random start, in every run.

::

    FAIL  gatesim      0 of 24 items passed
            fail synth/test=credits: fails from seed1: %Error: sf_bank_lookup.v:253: Assertion failed in iapetus_sf_tb.dut.u_u_bank0.u_lookup

The partitions' reset came only from the sequencer's bank reset register,
which is reset by the synchronized reset. From a random start that
register could hold 0, so for the first three clk edges the partitions ran
out of reset on random state until the synchronized reset reached the
register. The partition's check that no macro is read and written on one
edge then fired. Starts with every flop at 1 passed, since the register is
held active high.

The reset port now also drives the bank reset through one AND gate, so
the partitions are in reset from the first edge at which ``rst_n`` is low.
The release is unchanged and still comes from the register, which the
synchronized reset holds set, so only the assertion is asynchronous. The
Interface Specification, section 7, states the rule. The partition's check
is unchanged. This is the one RTL change after the freeze.

The crossing check then found the new path, since the raw reset reached a
partition pin and not a synchronizer.

::

    FAIL  crossings    9 of 10 items passed, 114 s
            fail reset/rst_n: rst_n reaches u_bank0.rst_n, which is no flip-flop, ...

The path is listed as a crossing of scheme ``other`` with its reason, which
sign-off takes without a structural proof. The assertion is tested by the
testbench's reset runs and by the netlist simulations below.

Run 11 is ``signoff run signoff/iapetus_sf.toml --only crossings,gatesim``
on a layout of the changed RTL, followed by an ``--only crossings`` run
with the new entry.

========================== ===================== =====================
Check                      Run 10                Run 11
========================== ===================== =====================
gatesim (synth and final)  0 of 24 passed        24 of 24 passed
crossings                  10 of 10 passed       11 of 11 passed
========================== ===================== =====================

Each gatesim item runs one of the twelve testbench runs on one netlist
from three random starts and from all ones.
