.. ===========================================================================
.. release_1_7.rst : the release run of release 1.7
.. ===========================================================================

=================
Run release_1_7
=================

Release 1.7 adds the derivative ``blw_top_2x2``: release 1.6's top with
the four partitions two by two about a spine across the middle of a die
for a second PHY's slot ("Listowel-BLW plan", section 17). ``blw_top``
and ``blw_pair`` stay as released. The release run is one ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of commit 5a55b3f
beside the project, with an empty build folder. It built the partition
once and both tops from the RTL to GDS, ran the sign-off command on the
partition, on ``blw_top`` and on ``blw_top_2x2`` in ``func``, ``shift``
and ``capture`` at every corner, and ran the project's own checks on each
top. It ended with exit 0 after 71 min 47 s (4,307 s). The release bars
(``signoff run --release``) were then run on each configuration on the
same build.

1. Verdicts
===========

The closing lines of the three sign-off runs, in order, are below.

.. code-block:: text

   SIGNOFF PASS blw_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS blw_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS blw_top_2x2: 31 passed; not applicable: frozen, rebuilt, record

The release bars, run afterwards on the same build, one configuration at a
time, closed as below.

.. code-block:: text

   SIGNOFF PASS blw_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blw_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS blw_top_2x2: 32 passed; not applicable: frozen, rebuilt

Each compared every recorded figure with the new one (record 17 of 17
items for the partition, 18 of 18 for each top). CI (``.ci/run`` from a
clean clone of commit 685d0ce, with an empty home folder, after the
release bars) passed in 10 min 25 s, with the derivative's early check and
its floorplan check on its stitched placement over the partition's
abstract among its steps.

The derivative's sign-off passed every item: lock (its locked limits, 2
of 2), DRC and LVS with the partitions as black boxes (3 of 3, 10 of 10),
antenna, grid, routing, IR drop, power, slack, clocks and electrical items
in all three modes, its levels check on the partition's verdict, its
goals (6 of 6, the slot's width and height and the power goal among them)
and all 16 planted faults. Its record check wrote its figures to
``runs/signoff.csv`` for the first time.

``blw_top``'s sign-off, after the split of its layout configuration into
``signoff/blw_top_common.layout.toml`` and ``signoff/blw_top.supply.toml``,
gave every figure of release 1.6 again: each figure of its report equals
that of run release_1_6, the RTL simulation's run time alone aside.

2. Own checks
=============

The own checks of ``blw_top`` closed with these lines, the checks of
what both tops share among them:

.. code-block:: text

   xprop: PASS on the RTL
   xprop: PASS on build/handoff/blw_top.v build/handoff/blw_pair.v
   scan: four states, PASS, 4 chains over 3024 shift cycles
   scan: four states, PASS, 20 chains over 3164 shift cycles
   capture: PASS, 32 patterns, 446848 bits compared and 2080 masked on 20 chains
   capture-sim-fails: the check failed on fault swap, as it must
   capture-sim-fails: the check failed on fault clock, as it must
   PASS flat capture fast setup WNS  25.449 TNS     0.000  hold WNS   0.115 THS     0.000  recovery  26.892  removal   0.125  (58516 register data pins)
   PASS clock slow dsp_clk insertion 3.285 ns (limit 4.6), skew 0.365 ns (limit 0.7), 13227 sinks
   PASS utilization u_pair_a 53.8% (target 53%, within 1 point)
   check_floorplan: clean
   check_floorplan: clean
   spares: PASS pair, 30 islands, 540 spare cells, reach within 200.0 um on route.odb
   spares: PASS top, 31 islands, 558 spare cells, reach within 200.0 um on route.odb
   PASS view check: 0 figures off by more than 0.02 ns
   PASS handoff check (views model): no negative slack in the views, every model arc within 20 ps of flat timing
   PASS release check: handoff/blw_top_pins.csv equals the release's
   top-unchanged-fails: the check failed on a changed flow/top/route/route.def, as it must
   PASS pin order blw_top: west edge, 109 signal pins as in the release
   aligner-checks: PASS, every run of the bench with the aligner's checks bound

All six flat runs of ``blw_top`` passed with release 1.6's figures. The
checksum checks passed on 37 files: both LEFs without their antenna lines
and both pin orders against release 1.5 (``make handoff-unchanged``, 4),
the partition against release 1.6 (``make partition-unchanged``, 14), and
``blw_top`` against release 1.6 (``make top-unchanged``, 19: the
synthesized and final netlists, routed DEF, GDS, LEF, Liberty views at
three corners and SPEF in its layout folder and its hand-off set, and its
pin order). The derivative's own checks closed with these lines:

.. code-block:: text

   xprop: PASS on build/handoff_2x2/blw_top.v build/handoff_2x2/blw_pair.v
   scan: four states, PASS, 20 chains over 3180 shift cycles
   scan: two states, PASS, 20 chains over 3180 shift cycles
   capture: PASS, 32 patterns, 446688 bits compared and 2304 masked on 20 chains
   capture-sim-fails: the check failed on fault swap, as it must
   capture-sim-fails: the check failed on fault clock, as it must
   PASS flat func    slow setup WNS   0.466 TNS     0.000  hold WNS   0.333 THS     0.000  recovery   4.301  removal   0.546  (58524 register data pins)
   PASS flat func    fast setup WNS   2.564 TNS     0.000  hold WNS   0.084 THS     0.000  recovery   6.424  removal   0.170  (58524 register data pins)
   PASS flat shift   slow setup WNS   3.551 TNS     0.000  hold WNS   0.385 THS     0.000  recovery   3.551  removal    none  (58524 register data pins)
   PASS flat shift   fast setup WNS   6.262 TNS     0.000  hold WNS   0.101 THS     0.000  recovery   6.262  removal    none  (58524 register data pins)
   PASS flat capture slow setup WNS  17.984 TNS     0.000  hold WNS   0.385 THS     0.000  recovery  23.915  removal   0.563  (58524 register data pins)
   PASS flat capture fast setup WNS  24.623 TNS     0.000  hold WNS   0.101 THS     0.000  recovery  26.925  removal   0.167  (58524 register data pins)
   PASS clock slow dsp_clk insertion 3.086 ns (limit 4.6), skew 0.330 ns (limit 0.7), 13223 sinks
   goal clock slow dsp_clk insertion 3.086 ns, goal 3.90 ns: met
   goal clock slow dsp_clk skew      0.330 ns, goal 0.50 ns: met
   PASS clock fast dsp_clk insertion 1.243 ns (limit 4.6), skew 0.119 ns (limit 0.7), 13223 sinks
   check_floorplan: clean
   check_floorplan: failures on the spoiled derivative: 13
   spares: PASS top, 32 islands, 576 spare cells, reach within 200.0 um on route.odb
   PASS handoff check (views model): no negative slack in the views, every model arc within 20 ps of flat timing
   PASS pin order blw_top_2x2: east edge, 113 signal pins as in the release
   PASS pin order blw_top_2x2: west edge, 188 signal pins as in the release

The four-state reset check on the RTL, the partition's scan shift,
utilization, floorplan and views, and the aligner's bound checks are the
same for both tops and ran once, with ``blw_top``. The derivative's capture
simulation masks 2,304 bits against 2,080 in ``blw_top``, because its
top chains are stitched in another order, so the SRAM read registers
stand at other bit positions of the patterns. Run by hand on the same
build after the release run, ``make spare-check-order-fails`` failed on two
islands of one row swapped in either top, as it must (added at commit
3a13066, after the release commit).

3. Both tops side by side
=========================

The sign-off figures of both tops are listed below, at slow and fast, in
ns unless given otherwise. Shift has no removal check, since the resets
are bounded by a maximum delay there and their hold check is removed.

=============================================  ==================  ==================
Figure                                         ``blw_top``         ``blw_top_2x2``
=============================================  ==================  ==================
setup, func, slow / fast                       0.896 / 2.383       1.410 / 2.559
hold, func, slow / fast                        0.320 / 0.088       0.267 / 0.096
recovery, func, slow / fast                    3.468 / 6.072       4.309 / 6.414
removal, func, slow / fast                     0.727 / 0.250       0.530 / 0.163
setup, shift, slow / fast                      5.255 / 6.911       5.462 / 6.983
hold, shift, slow / fast                       0.415 / 0.129       0.397 / 0.112
recovery, shift, slow / fast                   3.526 / 6.227       3.570 / 6.254
setup, capture, slow / fast                    20.035 / 25.462     18.164 / 24.643
hold, capture, slow / fast                     0.332 / 0.129       0.397 / 0.112
recovery, capture, slow / fast                 24.011 / 26.892     24.047 / 26.931
removal, capture, slow / fast                  0.340 / 0.128       0.447 / 0.148
flat setup (func slow) / hold (func fast)      0.466 / 0.084       0.466 / 0.084
flat capture hold / removal, fast              0.115 / 0.125       0.101 / 0.167
``dsp_clk`` insertion, slow / fast             3.285 / 1.343       3.086 / 1.243
``dsp_clk`` skew, slow / fast                  0.365 / 0.138       0.330 / 0.119
hold cells (and port hold cells of shift)      280 (281)           353 (254)
clock buffers                                  527                 531
cell area                                      223,810 um2         214,286 um2
die                                            3,064.80 x          1,532.64 x
                                               1,568.70 um         3,107.16 um
power of the block, typical                    151.2 mW            148.4 mW
static IR drop, VDD                            0.291%              0.083%
wire length                                    1,732,829 um        1,161,472 um
placed instances of the top                    13,216              12,438
=============================================  ==================  ==================

The derivative's spine wires are shorter: its longest path runs from the
west edge to the far side of an east-column partition, about 1.5 mm, where
``blw_top``'s spine is 3.06 mm long. The wire length falls by a third,
the top's switching power from 6.07 to 3.46 mW, its clock network from 3.72
to 3.38 mW, and the block from 151.2 to 148.4 mW. The flat figures inside
the partitions (setup 0.466 ns, hold 0.084 ns) are the same in both. The
insertion is 0.20 ns shorter, because the trunk from the west edge to the
middle of the columns and the arms are shorter than ``blw_top``'s trunk
and arms along a 3 mm spine. The derivative has 73 more hold cells and 27
fewer port hold cells of shift. In both, most hold cells stand on the data
inputs of the executor and the response capture, the crossings that the
capture repair pads: 84 and 33 chains of them in ``blw_top``, 95 and 36 in
the derivative.

4. Capture margin on the derivative's routes
============================================

The flow repairs hold in ``capture`` after the tree and again on global
routes, with 0.1 ns more uncertainty on the 118 registers that take data
from another domain, as in release 1.6. The worst capture hold of each
crossing at fast is listed below: the flow's estimate on global routes,
the flow's own extraction after detailed routing, and flat timing on
sign-off's netlists and parasitics (``make flat-timing-one MODE=capture
CORNER=fast`` with sign-off's files, as the integration notes describe).

==========================  ==============  ==============  ==============
Crossing                    global route    routed (flow)   sign-off
==========================  ==============  ==============  ==============
``dsp_clk`` to ``cfg_clk``  0.283           0.285           0.280
``dsp_clk`` to ``ref_clk``  0.285           0.267           0.268
``cfg_clk`` to ``dsp_clk``  0.279           0.270           0.263
``ref_clk`` to ``dsp_clk``  0.287           0.289           0.267
``ref_clk`` to ``cfg_clk``  0.300           0.330           0.304
``rst_n`` removal           0.187           0.184           0.193
``cfg_rst_n`` removal       0.285           0.319           0.320
==========================  ==============  ==============  ==============

The global routes' estimate lies within 0.02 ns of sign-off on every
crossing, against up to 0.025 ns in ``blw_top`` (run capture_margin_1_6),
so the margin of 0.1 ns is kept. Every crossing holds 0.26 ns or more at
sign-off. On the same files ``blw_top``'s crossings hold 0.261 ns
(``dsp_clk`` to ``cfg_clk``) to 0.421 ns.

5. Thinnest capture removal
===========================

The thinnest capture removal of each top at fast is at the decoder's reset
synchronizer, whose reset is the AND of ``rst_n`` and ``cfg_rst_n``. Both
inputs count from the mean ``scan_clk`` arrival of the top's registers
(the ``at_mean_arrival`` reference of the constraints), which sign-off
takes from one register near that mean. Their stages in sign-off's report
are listed below.

=================================  ==============================  ==============================
Stage                              ``blw_top``                     ``blw_top_2x2``
=================================  ==============================  ==============================
input                              ``cfg_rst_n``                   ``rst_n``
endpoint                           ``first_stage`` RESET_B         ``second_stage`` RESET_B
launch reference                   1.328 (``out_sample[0]``)       1.221 (``u_cfg_decoder``)
input pin and buffers              0.072 (``buf_1``)               0.181 (three hold ``buf_1``
                                                                   and a ``buf_8``)
``and2``                           0.087                           0.069
data arrival                       1.487                           1.472
capture clock at the flop          1.380                           1.344
uncertainty, removal time          +0.050, -0.071                  +0.050, -0.070
slack                              0.128                           0.148
=================================  ==============================  ==============================

In the derivative the hold repair put three ``buf_1`` on ``rst_n`` ahead of
a slew buffer, and the ``cfg_rst_n`` input reaches the same synchronizer
with 0.320 ns.

Release 1.6's fall of this removal in ``blw_top`` from 0.154 to 0.128 ns at
sign-off was traced on the flat check, which reads the hand-off netlists
and parasitics of releases 1.5 and 1.6 (0.144 to 0.125 ns there). The
cells and their places are the same in both releases (``input4063`` at
1,615.68, 1,564.92 um and ``_11652_`` at 1,728.48, 1,512.00 um), and the
capture clock at the synchronizer moved by 1 ps. Three parts make up the
0.019 ns:

- The launch reference, the mean ``scan_clk`` arrival, moved 0.007 ns
  earlier.
- The detailed route of release 1.6, made again after the capture repair,
  laid ``net4018`` (the input buffer to the ``and2``) with 19.6 fF against
  24.0 fF at fast, and the buffer's delay fell from 0.078 to 0.070 ns.
- ``_06115_`` (the ``and2`` to both synchronizer flops) fell from 4.4 to
  3.4 fF, and the ``and2`` from 0.091 to 0.086 ns.

Sign-off's report of release 1.5 is not kept, so the sign-off figure's
0.026 ns is taken to have the same parts. It was not traced at sign-off's
extraction.

6. Not done
===========

- The derivative's sign-off takes the partitions as black boxes in DRC
  and LVS, as ``blw_top``'s does, and the partitions' own runs passed.
- The clock picture of the derivative and the placement picture were drawn
  after the release run by commits a96efed and 3a13066, whose only changes
  to the flow are the picture scripts and a test target.
