.. ===========================================================================
.. release_1_5.rst : the release run of release 1.5
.. ===========================================================================

=================
Run release_1_5
=================

Release 1.5 is a new implementation of both levels from the RTL of release
1.4, with the top's ``dsp_clk`` tree laid out by the flow ("Listowel-BLW
plan", section 15). The release run is one ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of commit
ce46bb8 with an empty build folder. It built both levels from the
RTL to GDS, ran the sign-off command on the partition and on the top, and
ran the project's own checks. It ended with exit 0 after 50 min 52 s (3,052 s). The
sign-off command's release bars (``signoff run --release``) were then run
on each configuration on the same build.

1. Verdicts
===========

The closing lines of the two sign-off runs and of the release bars, in
that order, are below.

.. code-block:: text

   SIGNOFF PASS blw_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS blw_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS blw_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blw_top: 32 passed; not applicable: frozen, rebuilt

The release bars compared every figure with the recorded one (record 17
of 17 items for the partition, 18 of 18 for the top). The record check of
the release run wrote the top's new figures to ``runs/signoff.csv``; the
partition's are release 1.4's. The top's faults check caught all 16
planted faults, and its levels check read the partition's verdict. CI
(``.ci/run`` from a clean clone of commit ebfa183, whose code is that of
ce46bb8, with an empty home folder) passed in 17 min 48 s, beside the
top's release bars on the same machine. The own checks closed with these
lines:

.. code-block:: text

   xprop: PASS on the RTL
   xprop: PASS on build/handoff/blw_top.v build/handoff/blw_pair.v
   scan: four states, PASS, 4 chains over 3024 shift cycles
   scan: four states, PASS, 20 chains over 3164 shift cycles
   PASS flat func  slow setup WNS   0.466 TNS     0.000  hold WNS   0.333 THS     0.000  (58516 register data pins)
   PASS flat func  fast setup WNS   2.416 TNS     0.000  hold WNS   0.084 THS     0.000  (58516 register data pins)
   PASS flat shift slow setup WNS   3.290 TNS     0.000  hold WNS   0.383 THS     0.000  (58516 register data pins)
   PASS flat shift fast setup WNS   6.172 TNS     0.000  hold WNS   0.110 THS     0.000  (58516 register data pins)
   PASS clock slow dsp_clk insertion 3.302 ns (limit 4.6), skew 0.369 ns (limit 0.7), 13227 sinks
   goal clock slow dsp_clk insertion 3.302 ns, goal 3.90 ns: met
   goal clock slow dsp_clk skew      0.369 ns, goal 0.50 ns: met
   PASS clock fast dsp_clk insertion 1.351 ns (limit 4.6), skew 0.141 ns (limit 0.7), 13227 sinks
   PASS clock slow scan_clk insertion 3.445 ns, skew 0.369 ns, 14045 sinks (figures only)
   PASS clock fast scan_clk insertion 1.411 ns, skew 0.141 ns, 14045 sinks (figures only)
   PASS utilization u_pair_a 53.8% (target 53%, within 1 point)
   check_floorplan: clean
   check_floorplan: clean
   spares: PASS pair, 30 islands, 540 spare cells, reach within 200.0 um on route.odb
   spares: PASS top, 31 islands, 558 spare cells, reach within 200.0 um on route.odb
   PASS view check: 0 figures off by more than 0.02 ns
   PASS handoff check (views model): no negative slack in the views, every model arc within 20 ps of flat timing
   PASS release check: flow/pair/views/blw_pair.lef equals the release's
   PASS release check: flow/handoff/pins/blw_pair_pins.csv equals the release's
   PASS release check: handoff/blw_top.lef equals the release's
   PASS release check: handoff/blw_top_pins.csv equals the release's
   PASS pin order blw_pair: north edge, 344 signal pins as in the release
   aligner-checks: PASS, every run of the bench with the aligner's checks bound

The floorplan checks of both levels passed every item, and both outlines
are release 1.4's to the hundredth of a micron. The partition's GDS, LEF,
netlist, Liberty views and SPEF are byte for byte those of run
release_1_4, since its inputs and scripts gave the same layout. The top's
LEF is compared without its ``ANTENNA`` lines (2,242 against 2,309 in
release 1.4), and both pin orders are release 1.4's byte for byte.

2. Clock before and after
=========================

The clock of both releases at both corners is listed below from the clock
check (``make clock-check``) on each release's hand-off netlists and
parasitics, release 1.4's as read in run clock_baseline_1_4. Arrivals are
in ns from the block's pin. A level's share is the latest pclk pin for the
top, and the latest sink behind its pclk pin for the partition.

=====================================  ===============  ===============  ===============  ===============
Figure                                 1.4 slow         1.5 slow         1.4 fast         1.5 fast
=====================================  ===============  ===============  ===============  ===============
``dsp_clk`` insertion, block           4.189            3.302            1.659            1.351
``dsp_clk`` skew, block                0.680            0.369            0.225            0.141
top's share (latest pclk pin)          1.909            1.311            0.783            0.555
partition's share                      1.952            1.991            0.784            0.796
partition's spread                     0.315            0.315            0.116            0.116
pclk pins                              1.872 to 1.909   1.258 to 1.311   0.765 to 0.783   0.530 to 0.555
SRAM clock pins                        3.509 to 3.587   2.933 to 3.028   1.434 to 1.467   1.210 to 1.251
gated entries                          3.688 to 3.861   3.112 to 3.302   1.487 to 1.567   1.263 to 1.351
other partition registers              3.551 to 3.800   2.974 to 3.241   1.446 to 1.557   1.222 to 1.341
top, west ports                        3.704 to 4.189   3.107 to 3.203   1.506 to 1.659   1.304 to 1.335
top, spine over u_pair_a               3.704 to 3.942   3.049 to 3.114   1.506 to 1.558   1.282 to 1.299
top, spine over u_pair_b               3.839 to 4.025   3.101 to 3.128   1.546 to 1.584   1.295 to 1.306
top, spine over u_pair_c               3.823 to 4.027   3.037 to 3.143   1.530 to 1.585   1.281 to 1.313
top, spine over u_pair_d               3.702 to 3.862   3.037 to 3.064   1.506 to 1.557   1.281 to 1.290
top, east ports                        3.702 to 3.866   3.060 to 3.145   1.507 to 1.568   1.290 to 1.321
``scan_clk`` insertion, shift          4.545            3.445            1.805            1.411
``scan_clk`` skew, shift               0.680            0.369            0.225            0.141
=====================================  ===============  ===============  ===============  ===============

The top's registers now sit inside the partitions' span at both corners,
so the block's skew is the partitions' own spread and the spread of their
pclk pins (0.053 ns at slow). Both goals are met: 3.30 ns against 3.9 ns
and 0.37 ns against 0.50 ns.

3. Cells, power and timing
==========================

The clock cells, hold cells, area, power and timing of both levels are
listed below. Clock buffers are the tree builder's cells and, in release
1.5, the trunk, taps, branch roots and delay chains of the top. Hold cells
are the flow's hold repair; the top's port delay cells of shift are
counted apart. Power is on the workload run at the typical corner, and
the top's own power is the block's less its four partitions.

=====================================  ===============  ===============
Figure                                 Release 1.4      Release 1.5
=====================================  ===============  ===============
top: clock buffers                     572              527 (138 in the
                                                        branch delays)
top: hold cells                        196              192
top: shift port delay cells            282              281
top: cell area                         220,912 um2      222,035 um2
top: clock network power               3.97 mW          3.73 mW
top: own power                         16.56 mW         16.30 mW
block power (goal 159.0 mW)            151.42 mW        151.16 mW
partition: clock buffers               1,176            1,176
partition: hold cells                  472              472
partition: cell area                   319,790 um2      319,790 um2
partition: utilization                 53.76%           53.76%
partition: clock network power         3.53 mW          3.53 mW
partition power (goal 35.4 mW)         33.71 mW         33.71 mW
setup and hold, partition              0.195, 0.087 ns  0.195, 0.087 ns
setup and hold, top                    0.862, 0.087 ns  0.948, 0.097 ns
flat setup and hold                    0.466, 0.080 ns  0.466, 0.084 ns
=====================================  ===============  ===============

The partition is unchanged, so its area, hold cells and power are release
1.4's, and the SRAM clock pins stay its earliest sinks (design review C1
and C2). The top's tree has 45 clock buffers fewer and takes 0.24 mW
less, since the trunk has four levels of buf_16 where the tree builder had
eleven of smaller cells. The top's cell area grew by 1,123 um2 with the
delay chains and the hold margin of the shift crossings, within a top
that is 4.6% cells.

4. Pictures
===========

The top's ``dsp_clk`` tree of this run is drawn below by ``make
picture-top`` from the routed DEF. Each line joins a driver to one of its
loads, and the spine is drawn three times taller than its width scale.
The trunk runs from the root mux at the pin to the middle of the gates
and out along both arms to the taps, each tap drives its gate into the
partition and the branch of the spine above it, and the port branches
leave the arms for the west and east ends. The partition's picture,
``doc/images/blw_pair_routed.png``, is the same as in release 1.4.

.. figure:: ../doc/images/blw_top_clock_tree.png
   :width: 700
   :alt: the top's dsp_clk tree over the spine, trunk, taps, branch delays and branch trees

   The top's ``dsp_clk`` tree (run release_1_5).

5. Not checked
==============

The clock check reads the router's extraction of both levels, not the
sign-off command's. The shift-mode crossings between the top's domains
depend on the 0.1 ns of hold margin that the flow gives their capturing
registers (run clock_top_tree_1_5), and the sign-off's worst hold in shift
at fast is 0.105 ns. A delay cell in place of the buf_2 chains, and a
tree for ``cfg_clk`` and ``ref_clk`` fed from the trunk's layers, were not
tried.
