.. ===========================================================================
.. release_1_8.rst : the release run of release 1.8
.. ===========================================================================

=================
Run release_1_8
=================

Release 1.8 adds a March C- self-test of both table copies to each
partition, started and read through register 0x14 MBIST ("Listowel-BLW
plan", section 18). Every level is built again from RTL in its released
outline. The release run is one ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` from a clean clone of commit c25091d beside the project, with
an empty build folder. It built the partition once and both tops from the
RTL to GDS, ran the sign-off command on the partition, on ``blw_top`` and
on ``blw_top_2x2`` in ``func``, ``shift`` and ``capture`` at every corner,
and ran the project's own checks on each top. It ended with exit 0 after
102 min 59 s (6,179 s). The release bars (``signoff run --release``) were
then run on each configuration on the same build.

1. A first attempt
==================

A first run, from a clean clone of commit edb9608, stopped at
``blw_top``'s sign-off with its fault check at 13 of 18:

.. code-block:: text

   fail r2_stop_wait: ... c++: fatal error: Killed signal terminated program cc1plus
   error mbist_compare_bit: patch exited with 1: 1 out of 1 hunk FAILED

Four planted faults could not build their bench. The fault check builds
one bench a core, each of which takes about 3.5 GB from release 1.8, and
another sign-off run of the testbench was building benches beside it, so
the machine ran out of its 48 GB. The fifth, the self-test controller's
compare fault, was a patch written on the controller's first source, which
commit 562241e had changed. Commit c25091d makes every sign-off run take
``THREADS`` cores and writes both of the controller's patches again on its
released source. The run below was started after the other run had ended,
and nothing else built a bench beside its fault checks.

2. Verdicts
===========

The closing lines of the three sign-off runs, in order, are below.

.. code-block:: text

   SIGNOFF PASS blw_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS blw_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS blw_top_2x2: 31 passed; not applicable: frozen, rebuilt, record

The release bars, run afterwards on the same build, one configuration at a
time and each into a folder of its own, closed as below, in 995 s,
1,804 s and 1,745 s.

.. code-block:: text

   SIGNOFF PASS blw_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blw_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS blw_top_2x2: 32 passed; not applicable: frozen, rebuilt

Each compared every recorded figure with the new one (record 17 of 17
items for the partition, 18 of 18 for each top).

Each top's fault check passed 18 of 18, the two faults of the self-test
controller among them: bit 12 of copy U's compare held at its expected
value fails ``monitor`` and ``table``, and element 3 skipped fails
``table``, ``monitor``, ``resets`` and ``stopwake``. The function bars with
the sign-off seed were 29 of 30 and 19 of 20 for the partition, and 30 of
30 and 19 of 20 for each top, with coverage of 100% of lines and branches
in the partition and 99.4% and 98.9% at the top. The survivors are given
in run function_mbist_1_8; the top's, mutant 111, got a test after the
release commit.

3. Own checks
=============

The own checks of ``blw_top`` closed with these lines, the checks of what
both tops share among them:

.. code-block:: text

   xprop: PASS on the RTL
   xprop: PASS on build/handoff/blw_top.v build/handoff/blw_pair.v
   scan: four states, PASS, 4 chains over 3068 shift cycles
   scan: four states, PASS, 20 chains over 3172 shift cycles
   capture: PASS, 32 patterns, 452608 bits compared and 2208 masked on 20 chains
   capture-sim-fails: the check failed on fault swap, as it must
   capture-sim-fails: the check failed on fault clock, as it must
   PASS flat func    slow setup WNS   0.017 TNS     0.000  hold WNS   0.252 THS     0.000  recovery   3.639  removal   0.802  (59252 register data pins)
   PASS flat func    fast setup WNS   2.462 TNS     0.000  hold WNS   0.085 THS     0.000  recovery   6.139  removal   0.274  (59252 register data pins)
   PASS flat capture fast setup WNS  25.054 TNS     0.000  hold WNS   0.125 THS     0.000  recovery  26.828  removal   0.184  (59252 register data pins)
   PASS clock slow dsp_clk insertion 3.014 ns (limit 4.6), skew 0.306 ns (limit 0.7), 13405 sinks
   PASS utilization u_pair_a 53.3% (target 53%, within 1 point)
   check_floorplan: clean
   check_floorplan: clean
   spares: PASS pair, 35 islands, 630 spare cells, reach within 200.0 um on route.odb
   spares: PASS top, 35 islands, 630 spare cells, reach within 200.0 um on route.odb
   PASS view check: 0 figures off by more than 0.02 ns
   PASS handoff check (views model): no negative slack in the views, every model arc within 20 ps of flat timing
   top-unchanged-fails: the check failed on a changed flow/top/route/route.def, as it must
   PASS pin order blw_top: west edge, 109 signal pins as in the release
   PASS pin order blw_pair: north edge, 361 signal pins as in the release
   aligner-checks: PASS, every run of the bench with the aligner's checks bound
   spare-check-order-fails: the check failed on two islands swapped, as it must
   sram-model: PASS
   sram-model-fails: the comparison failed on every case, as it must

The checksum checks passed on 37 files against release 1.8's lists, which
``make release-lists`` had written from a build of the working tree
before the release commit, with the same layout scripts: both LEFs without their antenna lines and both pin
orders (4), the partition (14) and ``blw_top`` (19). The clean build gave
every file again. The derivative's own checks closed with these lines:

.. code-block:: text

   xprop: PASS on build/handoff_2x2/blw_top.v build/handoff_2x2/blw_pair.v
   scan: four states, PASS, 20 chains over 3180 shift cycles
   capture: PASS, 32 patterns, 452864 bits compared and 1824 masked on 20 chains
   PASS flat func    slow setup WNS   0.017 TNS     0.000  hold WNS   0.252 THS     0.000  recovery   4.322  removal   0.695  (59236 register data pins)
   PASS flat capture fast setup WNS  25.298 TNS     0.000  hold WNS   0.097 THS     0.000  recovery  26.827  removal   0.110  (59236 register data pins)
   PASS clock slow dsp_clk insertion 2.843 ns (limit 4.6), skew 0.306 ns (limit 0.7), 13399 sinks
   check_floorplan: clean
   check_floorplan: failures on the spoiled derivative: 13
   spares: PASS top, 33 islands, 594 spare cells, reach within 200.0 um on route.odb
   PASS handoff check (views model): no negative slack in the views, every model arc within 20 ps of flat timing
   PASS pin order blw_top_2x2: west edge, 188 signal pins as in the release
   spare-check-order-fails: the check failed on two islands swapped, as it must
   sram-model: PASS

4. Three levels against release 1.7
===================================

The sign-off figures of the three levels are listed below beside those of
run release_1_7, at slow for setup and fast for hold, in ns unless given
otherwise.

==================================  ===================  ===================  ===================
Figure                              ``blw_pair``         ``blw_top``          ``blw_top_2x2``
                                    1.7 / 1.8            1.7 / 1.8            1.7 / 1.8
==================================  ===================  ===================  ===================
setup, func                         0.195 / 0.130        0.896 / 1.064        1.410 / 1.407
hold, func                          0.087 / 0.097        0.088 / 0.100        0.096 / 0.013
minimum period at ``pclk``                               0.466 / 0.017        0.466 / 0.017
setup, capture                      7.424 / 7.530        20.035 / 19.280      18.164 / 19.101
hold, capture                       0.130 / 0.134        0.129 / 0.123        0.112 / 0.106
removal, capture                    0.239 / 0.240        0.128 / 0.137        0.148 / 0.114
flat setup, func, slow                                   0.466 / 0.017        0.466 / 0.017
flat hold, func, fast                                    0.084 / 0.085        0.084 / 0.085
``dsp_clk`` insertion, slow                              3.29 / 3.01          3.09 / 2.84
``dsp_clk`` skew, slow                                   0.37 / 0.31          0.33 / 0.31
power, typical (mW)                 33.71 / 33.95        151.2 / 152.6        148.4 / 149.6
static IR drop, VDD                 0.061% / 0.036%      0.29% / 0.30%        0.08% / 0.09%
cell area (um2)                     319,790 / 315,693    223,810 / 229,865    214,286 / 215,837
utilization                         53.76% / 53.33%
wire length (um)                    890,634 / 845,110    1,732,829 /          1,161,472 /
                                                         1,825,523            1,211,377
placed instances                    16,028 / 15,330      13,216 / 13,914      12,438 / 12,350
spare islands                       30 / 35              31 / 35              32 / 33
==================================  ===================  ===================  ===================

The self-test takes 3,026 um2 of each partition and 0.04 mW of its
33.95 mW in the workload, in which its clock gate stays closed.

5. Thinnest margins
===================

- The partition's setup at slow fell from 0.195 to 0.130 ns, on the
  restorer's gain multiply (``error_sum[1]`` to ``gain_product[34]``).
  Timed flat, with the derates on the top's part of the clock path, the
  same path keeps 0.017 ns in both tops, and each top's sign-off reads the
  same figure as the minimum period of the partition view at ``pclk``. In
  release 1.7 it kept 0.466 ns there.
- The derivative's hold at fast is 0.013 ns, on ``scan_in[8]`` into
  ``u_pair_b``'s ``scan_in[0]`` in ``func``, a port path through the
  top's hold cells to the partition view's hold requirement. The flat
  check, which reads register data pins, gives 0.085 ns.
- The partition's recovery at slow is 0.185 ns, on ``rst_n`` at its
  port budget.
- Capture removal at fast is 0.137 ns in ``blw_top`` and 0.114 ns in the
  derivative, at the decoder's reset synchronizer.

6. Not run or not traced
========================

- The fall of the partition's setup and of the derivative's port hold
  were not traced beyond the paths above.
- The mutant draws over ``blw_mbist`` alone, with three seeds, ran on the
  released controller with the testbench of commit a1b84fa, not in this
  run (run function_mbist_1_8).
- The release bars were run on this build after the run, one at a time,
  each into a folder of its own.
