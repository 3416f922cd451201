.. ----------------------------------------------------------------------
.. 07_eco_stage.rst  Scripted ECO stage on the routed database
.. ----------------------------------------------------------------------

=====================
Run 14: The ECO Stage
=====================

Each level now has an ECO stage between routing and finishing
(``flow/common/eco.tcl`` with the level's margins in
``flow/<level>/eco.tcl``). It stops when the route stage left any routing
violation, extracts the routes for the slow and fast corners, repairs
slew, load, setup and hold only where a check misses the flow's margin
(setup 0 ps, hold 10 ps), places only new or resized cells, reroutes the
touched nets incrementally and writes ``reports/4_eco.rpt`` and
``reports/4_eco_changes.rpt``.

Its first use stopped the top at once. The routed top held 15 M8 spacing
violations between the strip's VDD and VSS straps, which were 2 um wide
and 0.5 um apart, where the rules ask for 1 um. The straps now stand at a
6 um pitch (DR-27).

::

    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (3.0240, 275.5500) - (230.3680, 276.0500) on Layer M8

The cases below were run on scratch copies of the flow. The slack
figures are in ps, before and after the stage.

================================== ============== ============== ============== ==========================
Case                               Slow setup     Slow hold      Fast hold      Changes
================================== ============== ============== ============== ==========================
Partition, as committed            136.3, 135.7   13.7, 35.7     8.9, 16.4      181 cells, 411 nets
Partition, hold misses planted     108.8, 109.0   -0.5, 35.1     -9.8, 15.0     1,121 cells, 1,859 nets
Partition, setup margin 150 ps     136.3, 152.4                                 181 cells, 27 resized
Top, after the strap fix           52.0, 52.0     26.6, 26.6     10.0, 10.0     no change
================================== ============== ============== ============== ==========================

With no change needed the stage saves the routed design as it was and
says so. After every repair the routing was clean, no unchanged cell had
moved and no slew, load or fanout limit was missed. A run cut short in
routing left 482 violations and stopped make, as it should.

Hold repair pads endpoints that meet the margin narrowly too, so a 1 ps
shortfall on the partition cost 181 buffers. The extracted figures after
the stage were not compared with the sign-off command's.
