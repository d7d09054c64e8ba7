.. ===========================================================================
.. pair_route_upright.rst : partition with upright SRAMs, to routing
.. ===========================================================================

=================================
Run pair_route_upright (blw_pair)
=================================

The partition was rebuilt with both SRAMs turned upright along its west and
east edges (copy C in R90, copy U in MXR90), pins facing the logic, and a
core of 722.40 um, so that four partitions in a row give a 2:1 die. It took
three builds, each from synthesis to the routed partition with eight
threads, about three minutes each.

1. Builds
=========

The first build (commit 1778f51) joined the SRAMs' supply bars to the
TopMetal1 straps by via stacks and left the partition without Metal5 in its
grid, which the specification asks for. The second added a Metal5 strap
along each supply bar. Its global placement was the same to the micron
(HPWL 471,208 um), but the tree builder then kept to buffers (CTS-0934),
whose trunk levels take 0.11 ns against 0.06 ns for an inverter, and the
tree grew from 634 to 831 buffers and from 1.13 to 1.83 ns. Hold repair
then took about 1,400 more cells, and utilization rose to 54.4%, outside
the 53% target. Narrower straps (2 um) still gave 1.50 ns. Moving each
clock gate to the centre of its registers changed nothing (1.87 ns), which
showed that the gates were not the cause. The third build (commit 41db49c)
names inverters and buffers for the tree.

The figures of the flow's final report are listed below. The slow corner's
setup and the fast corner's hold are given.

======================  ==============  =============  ============  ===========
Figure                  flat SRAMs      upright, via   Metal5        inverters
                        (sign-off run)  stacks         straps        named
======================  ==============  =============  ============  ===========
outline (um)            804 x 1,168     726 x 1,289    726 x 1,289   726 x 1,289
setup (ns)              0.279           0.224          0.163         0.345
hold (ns)               0.088           0.118          0.101         0.121
pclk insertion (ns)     1.00 to 1.13    0.91 to 1.13   1.59 to 1.83  1.02 to 1.26
skew (ns)               0.146           0.221          0.248         0.247
cells with buffers      13,851          13,268         14,438        13,862
utilization             53.6%           53.5%          54.4%         53.8%
routing violations      0               0              0             0
======================  ==============  =============  ============  ===========

The first column is run pair_signoff_pass, by sign-off's extraction. The
others are the flow's own extraction.

2. Notes
========

The router reached every pin of the upright SRAMs with no violation, on
Metal2 pins that now lie along a vertical edge. Global routing was 811,230
um in the third build. The skew of 0.247 ns is within the partition's share
of 0.35 ns. Sign-off of this layout is run pair_signoff_upright.
