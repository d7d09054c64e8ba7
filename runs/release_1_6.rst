.. ===========================================================================
.. release_1_6.rst : the release run of release 1.6
.. ===========================================================================

=================
Run release_1_6
=================

Release 1.6 makes scan capture a signed-off mode (``capture``) of both
levels, with the partition of release 1.5 and the top's hold repaired in
capture too ("Listowel-BLW plan", section 16). The release run is one
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of
commit 1393334 beside the project, with an empty build folder. It built
both levels from the RTL to GDS, ran the sign-off command on the partition
and on the top in ``func``, ``shift`` and ``capture`` at every corner, and
ran the project's own checks. It ended with exit 0 after 48 min 0 s
(2,880 s). The sign-off command's release bars (``signoff run
--release``) were then run on each configuration on the same build.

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
the release run wrote both levels' new figures to ``runs/signoff.csv``, since ``capture`` adds timed endpoints and two case
analyses to each level. The top's faults check caught all 16 planted
faults, and its levels check read the partition's verdict. CI (``.ci/run``
from a clean clone of commit 3104859, whose code is that of 1393334, with
an empty home folder) passed in 15 min 22 s. A first CI run, started
beside the top's release bars, stopped in the top's coverage item when the
compiler was killed for lack of memory (``c++: fatal error: Killed signal
terminated program cc1plus``). It was run again alone on a fresh clone. The own checks
closed with these lines:

.. code-block:: text

   xprop: PASS on the RTL
   xprop: PASS on build/handoff/blw_top.v build/handoff/blw_pair.v
   scan: four states, PASS, 4 chains over 3024 shift cycles
   scan: four states, PASS, 20 chains over 3164 shift cycles
   capture: PASS, 32 patterns, 446848 bits compared and 2080 masked on 20 chains
   capture-sim-fails: the check failed on fault swap, as it must
   capture-sim-fails: the check failed on fault clock, as it must
   PASS flat func    slow setup WNS   0.466 TNS     0.000  hold WNS   0.333 THS     0.000  recovery   3.456  removal   0.733  (58516 register data pins)
   PASS flat func    fast setup WNS   2.397 TNS     0.000  hold WNS   0.084 THS     0.000  recovery   6.085  removal   0.255  (58516 register data pins)
   PASS flat shift   slow setup WNS   3.532 TNS     0.000  hold WNS   0.396 THS     0.000  recovery   3.532  removal    none  (58516 register data pins)
   PASS flat shift   fast setup WNS   6.247 TNS     0.000  hold WNS   0.115 THS     0.000  recovery   6.247  removal    none  (58516 register data pins)
   PASS flat capture slow setup WNS  19.868 TNS     0.000  hold WNS   0.396 THS     0.000  recovery  23.879  removal   0.456  (58516 register data pins)
   PASS flat capture fast setup WNS  25.449 TNS     0.000  hold WNS   0.115 THS     0.000  recovery  26.892  removal   0.125  (58516 register data pins)
   PASS clock slow dsp_clk insertion 3.285 ns (limit 4.6), skew 0.365 ns (limit 0.7), 13227 sinks
   goal clock slow dsp_clk insertion 3.285 ns, goal 3.90 ns: met
   goal clock slow dsp_clk skew      0.365 ns, goal 0.50 ns: met
   PASS clock fast dsp_clk insertion 1.343 ns (limit 4.6), skew 0.138 ns (limit 0.7), 13227 sinks
   PASS clock slow scan_clk insertion 3.428 ns, skew 0.365 ns, 14045 sinks (figures only)
   PASS clock fast scan_clk insertion 1.403 ns, skew 0.138 ns, 14045 sinks (figures only)
   PASS utilization u_pair_a 53.8% (target 53%, within 1 point)
   check_floorplan: clean
   check_floorplan: clean
   spares: PASS pair, 30 islands, 540 spare cells, reach within 200.0 um on route.odb
   spares: PASS top, 31 islands, 558 spare cells, reach within 200.0 um on route.odb
   PASS view check: 0 figures off by more than 0.02 ns
   PASS handoff check (views model): no negative slack in the views, every model arc within 20 ps of flat timing
   PASS release check: handoff/blw_top.lef equals the release's
   PASS release check: handoff/blw_top_pins.csv equals the release's
   PASS release check: flow/pair/route/route.def equals the release's
   PASS release check: flow/pair/gds/blw_pair.gds equals the release's
   PASS pin order blw_pair: north edge, 344 signal pins as in the release
   aligner-checks: PASS, every run of the bench with the aligner's checks bound

``make partition-unchanged`` passed on all 14 files of the partition: its
synthesized and final netlists, routed DEF, both GDS, LEF, the three
Liberty views and parasitics, and both clock figures equal release 1.5's
byte for byte, so the partition is not declared rebuilt. The top's LEF
equals release 1.5's without its ``ANTENNA`` lines (2,241 against 2,242),
and both pin orders are release 1.5's byte for byte.

2. Timing before and after
==========================

The worst slack of each check at both corners is listed below in ns,
release 1.5 first (run capture_baseline_1_5, whose ``capture`` constraints
are this release's) and release 1.6 second. Setup includes output setup
and hold includes output hold. Shift has no removal check at the top,
since its constraints remove the resets' hold check.

=======  =======  =========  ===============  ===============
Level    Mode     Check      Slow, 1.5 / 1.6  Fast, 1.5 / 1.6
=======  =======  =========  ===============  ===============
pair     func     setup      0.234 / 0.234    1.349 / 1.349
pair     func     hold       0.313 / 0.313    0.087 / 0.087
pair     func     recovery   0.195 / 0.195    1.376 / 1.376
pair     func     removal    0.651 / 0.651    0.239 / 0.239
pair     shift    setup      7.678 / 7.678    8.389 / 8.389
pair     shift    hold       0.381 / 0.381    0.130 / 0.130
pair     shift    recovery   9.235 / 9.235    10.416 / 10.416
pair     shift    removal    0.651 / 0.651    0.239 / 0.239
pair     capture  setup      7.424 / 7.424    8.389 / 8.389
pair     capture  hold       0.381 / 0.381    0.130 / 0.130
pair     capture  recovery   9.235 / 9.235    10.416 / 10.416
pair     capture  removal    0.651 / 0.651    0.239 / 0.239
top      func     setup      0.948 / 0.896    2.401 / 2.383
top      func     hold       0.310 / 0.320    0.097 / 0.088
top      func     recovery   3.494 / 3.468    6.059 / 6.072
top      func     removal    0.717 / 0.727    0.248 / 0.250
top      shift    setup      5.318 / 5.255    6.945 / 6.911
top      shift    hold       0.393 / 0.415    0.105 / 0.129
top      shift    recovery   3.299 / 3.526    6.157 / 6.227
top      capture  setup      19.867 / 20.035  25.406 / 25.462
top      capture  hold       0.329 / 0.332    0.105 / 0.129
top      capture  recovery   23.850 / 24.011  26.841 / 26.892
top      capture  removal    0.399 / 0.340    0.154 / 0.128
flat     func     setup      0.466 / 0.466    2.416 / 2.397
flat     func     hold       0.333 / 0.333    0.084 / 0.084
flat     func     recovery   3.513 / 3.456    6.095 / 6.085
flat     func     removal    0.724 / 0.733    0.253 / 0.255
flat     shift    setup      3.290 / 3.532    6.172 / 6.247
flat     shift    hold       0.383 / 0.396    0.110 / 0.115
flat     shift    recovery   3.290 / 3.532    6.172 / 6.247
flat     capture  setup      19.713 / 19.868  25.399 / 25.449
flat     capture  hold       0.383 / 0.396    0.110 / 0.115
flat     capture  recovery   23.704 / 23.879  26.835 / 26.892
flat     capture  removal    0.507 / 0.456    0.144 / 0.125
=======  =======  =========  ===============  ===============

Sign-off timed 8,704 endpoints of the top and 12,237 of the partition in
``capture`` at each corner, against 6,864 and 9,276 in ``func`` and 6,760
and 9,172 in ``shift``. The smallest capture margin of the top is the
removal of ``cfg_rst_n`` at the decoder's reset synchronizer, 0.128 ns at
fast against 0.154 ns in release 1.5. Its input delay counts from the mean
arrival of ``scan_clk``, which moved 0.011 ns earlier, and the rest of the
change was not traced. The crossings between the
top's domains hold 0.261 ns or more at fast on sign-off's extraction (run
capture_margin_1_6), against 0.107 ns in release 1.5.

The clocks item passed in ``capture`` at every corner with the same port
registers as in ``shift``, the 1,941 flip-flops of the top and the 3,022
of the partition. Its clock pins are those of the flip-flops and the
macros, with no clock gate among them, so no ``[[timing.offset]]`` list
was written.

The hand-off check timed the views in nine scenes. Capture hold at fast
reads 0.101 ns there against 0.128 ns at the top's sign-off, on the same
removal path, so it is marked as more than 20 ps apart. The cause is the
difference between the router's extraction and sign-off's, as for the
other marked figures.

3. Cells, power and clock
=========================

The top's cells are counted in its hand-off netlist as in run
capture_margin_1_6, and power is on the workload run at the typical
corner. The top's own power is the block's less its four partitions.

=====================================  ===============  ===============
Figure                                 Release 1.5      Release 1.6
=====================================  ===============  ===============
top: hold cells                        192              280
top: shift port delay cells            281              281
top: clock buffers                     527              527
top: cell area                         222,035 um2      223,810 um2
top: clock network power               3.73 mW          3.72 mW
top: own power                         16.30 mW         16.30 mW
block power (goal 159.0 mW)            151.16 mW        151.16 mW
partition: hold cells                  472              472
partition: clock buffers               1,176            1,176
partition: cell area                   319,790 um2      319,790 um2
partition: utilization                 53.76%           53.76%
partition power (goal 35.4 mW)         33.71 mW         33.71 mW
``dsp_clk`` insertion, slow and fast   3.30, 1.35 ns    3.29, 1.34 ns
``dsp_clk`` skew, slow and fast        0.37, 0.14 ns    0.37, 0.14 ns
``scan_clk`` insertion, slow           3.45 ns          3.43 ns
placed instances                       77,232           77,328
=====================================  ===============  ===============

The top has 88 hold cells more than release 1.5, of which the two capture
repairs inserted 81 (3 after the tree and 78 on global routes, with 58
cells resized), and 1,775 um2 more cell area, 0.8%. The clock trees and the partition are
unchanged, so both clock goals (3.9 and 0.50 ns at slow) hold with the
same margin as in release 1.5.

4. Capture simulation
=====================

The capture check ran on this build's hand-off netlists with 32 patterns
of seed 1. It compared 446,848 chain bits with the synthesized netlists
and masked 2,080 bits of the 256 SRAM read registers, with no wrong or
unknown bit. Both planted faults failed on every bit they must change (38
for two neighbours swapped on chain 0, and 9 for an aligner register
moved to another entry's gate). The figures equal those of run
capture_sim_1_6 on release 1.5's netlists.

5. Not checked
==============

No ATPG was run, so the fault coverage of the chains is not known. The
capture simulation runs without delays. The clock check reads the router's
extraction of both levels, and its ``scan_clk`` figures are taken in
shift, whose trees are those of capture.
