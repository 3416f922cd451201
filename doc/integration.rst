.. ----------------------------------------------------------------------
.. integration.rst  What chip integration needs from IAPETUS-SF
.. ----------------------------------------------------------------------

================================
IAPETUS-SF Integration Notes
================================

1 Design
========

IAPETUS-SF is the snoop filter of one home node, delivered as a hardened
block of 235.5 x 319.7 um. The mesh stop abuts its north edge, where the
mesh channels, ``clk`` and ``rst_n`` enter. The AHB-Lite, regulator and
test ports are on the west edge. The four bank partitions run on a switched
rail (``VDD_SF``) that the package regulator drops while the caches are
flushed, and the rest of the block stays on ``VDD``. Ports, registers
and sequences are specified in the IAPETUS-SF Interface Specification.

2 Views
=======

The Makefile builds the views listed in the table below from a clean
checkout.

======== ==================================================================
View     Content
======== ==================================================================
GDS      Top level with the four partitions and all macros merged
LEF      Abstract of the top level, with signal pins and supply pins
Liberty  Top level at the slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C) corners
Netlist  Routed top and partition netlists, with scan stitched
SPEF     Parasitics of the top and of each partition, for each corner
SDC      Constraints for the modes ``func``, ``banks_off`` and ``shift``
UPF      Both supply domains, the clamps and the always-on control
======== ==================================================================

The kit models its macros at the typical corner only, so timing figures on
macro paths are estimates.

3 Supplies and Bumps
====================

``VDD`` and ``VDD_SF`` are at the same voltage and share ``VSS``. Bumps lie
on a 50 um pitch for each rail, with ``VSS`` bumps offset by half a pitch.
The block has the bumps listed in the table below, and their positions are
in ``signoff/iapetus_sf_bumps.toml``, which ``make bumps-top`` generates
from the floorplan.

========== ===== =====================
Rail       Bumps Placed over
========== ===== =====================
``VDD_SF`` 25    The four partitions
``VDD``    5     The north strip
``VSS``    24    The whole die
========== ===== =====================

``M9`` carries all three nets across the die. ``M8`` carries ``VDD`` over
the strip and ``VDD_SF`` over the partitions, with ``VSS`` between them.
The static IR drop on the die is budgeted at 2.4% at the power of the
sustained workload (3% at 1.25 times that power), and the package and
bumps need a separate budget.

4 Mesh Stop
===========

The mesh stop shares ``clk`` with the filter. Its outputs must arrive
within 470 ps of the clock edge, and the filter's outputs are valid 530 ps
before the next edge.

The mesh stop sends a class 0 or class 1 message only against a credit of
that class. A class 1 credit returns in the second cycle after the edge
that sampled its response. ``req_link_active`` governs the credits. While
it is low, the mesh stop sends nothing and discards every class 0 and
class 1 credit it holds. After each rise, the filter returns 32 class 0 and
4 class 1 credits afresh, one per cycle on each wire, and the mesh stop
returns its snoop and completion credits (at most 15 of each). A message
is accepted only if ``req_link_active`` was high in the cycle before. A
later one is dropped and logged as a protocol error.

``req_link_active`` is low while ``rst_n`` is asserted and until the clk
domain has left reset, and while ``CTRL.LINK_EN`` is 0 once the tracker has
drained. The mesh stop must keep the snoops and completions of this home
node to one agent in the order in which they leave the filter, because the
filter orders a line's snoops after earlier completions on that line.

The filter sustains 0.9 lookups per cycle only while snoop responses stay
at or below 0.1 per cycle, because both share the request channel.

5 AHB-Lite Master
=================

The master must issue word accesses only (``ahb_hsize`` 3'b010). Other
sizes and unmapped addresses get a two-cycle error response. So do an OFF
write while not armed, a BIST start while the top is not quiesced, and any
access to a register behind the clk domain while ``rst_n`` is asserted, as
given in the IAPETUS-SF Interface Specification. The master must handle the
error response. Registers behind the clk domain are reached by a handshake,
and the master must accept several wait states. ``hclk`` is asynchronous to
``clk``, and the AHB-Lite ports have 1,375 ps each way.

The master must not start a transfer in the two ``hclk`` cycles after
``hresetn`` is released. Such a transfer is not performed, and it completes
without wait states with an OKAY response and zero read data. After
``rst_n`` is released, registers behind the clk domain answer with an error
response for up to 16 ``clk`` cycles, so software must wait that long, or
retry, before it relies on them. The Resets section of the IAPETUS-SF
Interface Specification gives both rules.

6 Regulator
===========

``pwr_sf_en`` is driven from an always-on register and asks for
``VDD_SF``. ``pwr_good`` is asynchronous and is synchronized inside the
block. The regulator must raise ``pwr_good`` only once ``VDD_SF`` is in
regulation, and must lower it after ``pwr_sf_en`` falls, because banks off
completes only after ``pwr_good`` has been seen low and the minimum off time
in ``PWR_OFF_TIME`` has passed. A fall of ``pwr_good`` while the banks are
powered is treated as a failure (FAILED, ``ERR_STATUS.PWR_LOST``), after
which the node must be reset and the caches invalidated.

7 Software Sequences
====================

Banks off does not need the link to be taken down. Software enters it as
follows:

1. Write ``PWR_CMD.ARM`` and poll until ``PWR_STATUS.ARMED`` is 1.
2. Check that every cache is flushed and idle.
3. Write ``PWR_CMD.OFF`` and poll ``PWR_STATUS.STATE`` until it reads OFF.
4. If ``ERR_STATUS.ABORT`` is set instead, a caching request arrived and
   the banks stay on. Clear the bit and start again from step 1 when the
   caches are flushed again.

Wake needs no software, because the first caching request starts it. A
``PWR_CMD.WAKE`` write can start it earlier.

Memory BIST needs the link down, and a bank test needs flushed caches as
for banks off:

1. Clear ``CTRL.LINK_EN`` and poll until ``STATUS.QUIESCED`` is 1.
2. Write ``BIST_CTRL`` (``TOP``, ``BANKS`` or both) and poll until
   ``BIST_STATUS.BUSY`` is 0.
3. Read ``BIST_STATUS`` and ``BIST_FAIL``.
4. Set ``CTRL.LINK_EN``, after which the credits are returned afresh.

8 Scan
======

The block has ``scan_in[10:0]``, ``scan_out[10:0]``, ``scan_en`` and
``test_mode``. Chains 0 and 1 are the top's ``clk`` chains, chain 2 its
``hclk`` chain, and chains 3 + 2k and 4 + 2k belong to bank k. Shift runs at
100 MHz on both ``clk`` and ``hclk``, with 4.0 ns of budget on each scan
port. ``test_mode`` holds ``pwr_sf_en`` high and the clamps open, so
``VDD_SF`` must be supplied throughout scan test. In functional use
``scan_en`` and ``test_mode`` must be tied low.
