.. ===========================================================================
.. top_route_upright.rst : top on the upright partitions, to routing
.. ===========================================================================

===============================
Run top_route_upright (blw_top)
===============================

The top was rebuilt on the partition of run pair_route_upright and its
views with parasitics (run pair_views_parasitics), at commit 0f6176d, from
the floorplan to the GDS with eight threads in about five minutes. The
floorplan derives the die from the partition's abstract: 3,064.80 x
1,530.90 um, 2.00:1. The hold repair margin of the top was raised from
0.05 to 0.10 ns for this run, because sign-off's parasitics had taken 0.03
ns of it in run top_signoff_pass.

1. Floorplan
============

The partitions' origins, snapped to the 0.48 um site grid, are listed below.

=========  ===========  ==================
Partition  x (um)       gap to the west
=========  ===========  ==================
u_pair_a       49.92    49.92 (die edge)
u_pair_b      796.32    20.16
u_pair_c    1,542.72    20.16
u_pair_d    2,288.64    19.68
=========  ===========  ==================

The east margin is 49.92 um. The spine is 3,064.80 um long against 3,375.84
um before, so its longest wires are about 310 um shorter.

2. Results
==========

The figures of the flow and of the project's flat checks are listed below
beside those of the old floorplan. The flat checks read the hand-off
netlists and each corner's parasitics of both levels.

===================================  ======================  ======================
Figure                               old floorplan           upright partitions
===================================  ======================  ======================
flow, setup at slow (func)           0.290 ns (sign-off)     0.636 ns
flow, hold at fast (func, shift)     0.021 ns (sign-off)     0.096 ns, 0.068 ns
global route wire length             not recorded            2,123,295 um
routing violations, antennas         0, 0                    0, 0
flat setup at slow (func)            0.278 ns                0.177 ns
flat hold at fast (func, shift)      0.082 ns, 0.057 ns      0.099 ns, 0.046 ns
``dsp_clk`` insertion, slow / fast   3.43 / 1.42 ns          3.11 / 1.24 ns
skew, slow / fast                    0.48 / 0.21 ns          0.43 / 0.12 ns
===================================  ======================  ======================

The old floorplan's flat figures were read with sign-off's parasitics, the
new ones with the flow's corner extraction. Global routing left an overflow
of 81 after its first incremental pass and cleared it in its extra passes.
The flat setup of 0.177 ns is a path inside a partition, which the
partition's own sign-off reads at 0.316 ns with its own extraction.
