.. ----------------------------------------------------------------------
.. 06_top_clock_estimate.rst  Placement estimate and boundary skew at the top
.. ----------------------------------------------------------------------

===================================================
Runs 12 and 13: Top Placement Estimate and Boundary
===================================================

Placement read the top's worst slack at -12 to -353 ps from netlist to
netlist, while the tree stage met the clock every time. The partitions'
insertion delay was not the cause. Under an ideal clock the timer already
puts each partition's clock pin ahead by its own insertion, so the
boundary paths stood at +181 ps into the partitions and +653 ps out of
them. The worst placement paths were long paths inside the strip.

::

    Startpoint: u_ctrl.u_pwr_seq.fail_hold_q$_SDFF_PP0_
    Endpoint: u_snoop.queue_used_q[6]$_SDFF_PP0_
       0.0    0.0   clock network delay (ideal)
                   1280.2   data arrival time
                   -177.8   slack (VIOLATED)

The spread from run to run did not come from the tools. Two layouts of
each level from the same inputs, in two folders at four threads, gave
identical databases and reports at every stage. The placement figure
moved with its inputs: the same top netlist read -178 ps on the earlier
partition views and -353 ps on the current ones, and the current netlist
read -12 ps.

Two causes of the gap to the tree stage were found. Placement repaired no setup, since only the tree
stage ran a setup repair, which took the top from -235 ps to +48 ps by
resizing 19,765 cells. The ideal clock also hid how early the tree clocks
the clock gates. Once the tree existed, the enables of the partitions'
root gates lost 274 to 358 ps and those of the unit gates about 130 ps.

::

    0.3  387.0 ^ u_result.bist_busy[2]$_SDFF_PP0_/CLK
    0.8 1209.6 ^ u_bank_gate2.u_icg/CLK
                  -235.2   slack (VIOLATED)   (clock gating check at ENA)

Placement now gives the top's ideal clock the tree's latency (365 ps at
registers, macros and partition pins, 40 ps less at the partitions' root
gates and 70 ps less at unit gates, read off the routed tree) and repairs
setup. The sign-off constraints are unchanged.

The boundary skew of 43.1 ps came from the top's tree reaching bank 1's
result registers about 40 ps after bank 1's own output registers. After
the tree, the clock is timed on global routes and each partition's
register arrival is taken as its clock pin's arrival plus the middle of
the insertion range in its slow view, scaled by 1.06 (the ratio of
global-route to extracted delay on the top's clock, measured on these
runs). Each partition's clock pin gets a delay buffer to even the four
out, and each leaf net gets up to three delay buffers ahead of its early
boundary registers. The run added 4 pin buffers and 55 register buffers.

The figures below are the router's reports and ``make own-boundary`` on
layouts of the same netlist before and after the change (run 12 before,
run 13 after).

============================ ============ ============
Figure                       Run 12       Run 13
============================ ============ ============
Placement WNS                -11.8 ps     +69.3 ps
After the tree               +28.2 ps     +40.0 ps
Routed WNS, hold             +43.0, +10.0 +57.7, +10.5
Boundary skew, slow          36.7 ps      33.3 ps
Boundary skew, fast          24.4 ps      18.5 ps
Flat timing, func            not run      +71.2, +9.4
============================ ============ ============

The skew of each bank in run 13, in ps at the slow and fast corners, is
listed below.

====== ============= ==============
Bank   Into the bank Out of the bank
====== ============= ==============
0      26.2 / 16.1   16.8 / 10.6
1      21.4 / 13.3   18.9 / 8.5
2      33.3 / 17.5   22.3 / 16.4
3      23.8 / 14.6   20.2 / 18.5
====== ============= ==============

The alignment works from estimates made before detailed routing, so
single registers can land up to about 35 ps off their extracted timing,
and the margin to 40 ps is thin. Hold repair after the tree costs the
tree stage 20 ps of setup on a path into a register file's address. The
latencies that placement assumes were read off one routed tree and must
be refreshed if the tree changes much.
