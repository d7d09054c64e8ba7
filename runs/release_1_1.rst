.. ===========================================================================
.. release_1_1.rst : the release run of release 1.1 from a clean checkout
.. ===========================================================================

===============
Run release_1_1
===============

The release run of release 1.1 is one ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` from a clean clone of commit 927899e with an empty build
folder. It rebuilt both levels of release 1.0 from the RTL to GDS, ran the
sign-off command on the partition and on the released top, checked the
rebuild against the checksums of release 1.0, applied the ECO (RESET_SEEN,
five stages in ``eco/``), ran the sign-off command on the ECO'd top, and
ran the project's own checks on it. It ended with exit 0 after 2,535 s
(42.3 minutes) of wall time.

1. Verdicts
===========

::

    SIGNOFF PASS blw_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS blw_top: 31 passed; not applicable: frozen, rebuilt, record
    PASS release check: 9 checksums equal those of eco/release_1_0.sha256
    SIGNOFF PASS blw_top_eco: 32 passed; not applicable: rebuilt, record
    PASS  frozen       4 of 4 items passed, 86 s      (blw_top_eco)
    PASS  equiv        6 of 6 items passed, 160 s     (blw_top_eco)
    PASS  goals        9 of 9 items passed, 0 s       (blw_top_eco)
    PASS  faults       1 of 1 items passed, 143 s     (blw_top_eco)

The project's own checks on the ECO'd top gave the lines below.

::

    xprop: PASS on the RTL
    xprop: PASS on build/handoff/blw_top.v build/handoff/blw_pair.v
    scan: four states, PASS, 20 chains over 3100 shift cycles
    scan: two states, PASS, 20 chains over 3100 shift cycles
    PASS flat func  slow setup WNS   0.163 TNS     0.000  hold WNS   0.317 THS     0.000
    PASS flat func  fast setup WNS   2.414 TNS     0.000  hold WNS   0.099 THS     0.000
    PASS flat shift slow setup WNS   2.524 TNS     0.000  hold WNS   0.175 THS     0.000
    PASS flat shift fast setup WNS   5.869 TNS     0.000  hold WNS   0.045 THS     0.000
    PASS clock slow dsp_clk insertion 3.114 ns (limit 4.6), skew 0.429 ns (limit 0.7), 12927 sinks
    PASS clock fast dsp_clk insertion 1.242 ns (limit 4.6), skew 0.119 ns (limit 0.7), 12927 sinks
    PASS utilization u_pair_a 53.8% (target 53%, within 1 point)
    check_floorplan: clean
    PASS view check: 0 figures off by more than 0.02 ns
    PASS handoff check (views model): no negative slack in the views, every model arc within 20 ps of flat timing
    PASS handoff: blw_top.lef equals release 1.0's
    PASS handoff: blw_top_pins.csv equals release 1.0's

The scan check of the partition passed too, the floorplan check at both
levels, the view check at all three corners and the utilization check on
all four partitions. The four-state reset check ran on the patched RTL
and on the ECO'd hand-off netlists.

The hand-off check of this run compared the views with the partition's
sign-off alone, because it keyed the top's figures by the name
``blw_top`` and the ECO'd top's run is ``blw_top_eco``. It showed ``-`` in
the top's column and passed. Commit cd45ab5 makes it take the ECO'd top's
run and fail where a top figure is missing. Run on the same build, the
fixed check failed 12 times with the partition's report alone and passed
with both, with the figures of section 3.

2. The ECO
==========

The frozen figures of the ECO, from the sign-off of ``blw_top_eco``, are
listed below.

======================  =====  ==============================================
Figure                  Value  Note
======================  =====  ==============================================
cells added             34     goal at most 34
cells removed           0      fill is not counted
cells resized           0
cells moved             0      every released cell locked while legalizing
nets routed again       116    70 on the new cells' pins, 46 neighbours
fill cells removed      242    in six windows, filled again after the route
======================  =====  ==============================================

The timing of the top before and after the ECO is listed below, from the
sign-off runs of ``blw_top`` and ``blw_top_eco`` in this run and from the
own checks.

==============================  ==================  ==================
Figure                          release 1.0 top     release 1.1 top
==============================  ==================  ==================
setup slack, slow               0.107 ns            0.095 ns
hold slack, fast                0.059 ns            0.059 ns
flat setup, func slow           0.177 ns            0.163 ns
flat hold, shift fast           0.046 ns            0.045 ns
``dsp_clk`` insertion, slow     3.114 ns            3.114 ns
skew, slow                      0.429 ns            0.429 ns
clock sinks                     12,923              12,927
placed cells of the top         12,998              13,032
wire length of the top          1,729,910 um        1,739,642 um
power on the workload           212.2 mW            212.2 mW
static IR drop, top             0.31%               0.31%
==============================  ==================  ==================

The release 1.0 flat figures are those of run release_1_0. The worst
setup path of both tops runs from bit 3 of the command address to bit 7 of
the result register. Its 12 ps loss is spread along the path: 4.5 ps at
the command register's output, whose wire the ECO left as it was, and 1 to
3 ps at a few later stages. The new wires that run beside those nets add
coupling capacitance to them. No new cell loads a Q output (run
eco_route).

The top's scan chains after the ECO are listed below. Chains 0 and 1 pass
the banks, and each took two RESET_SEEN flops.

=====  ============  ============
Chain  release 1.0   release 1.1
=====  ============  ============
0      538           540
1      541           543
2      775           775
3      21            21
=====  ============  ============

3. Hand-off
===========

``make handoff`` built the views from the ECO'd top. The abstract and the
pin order equal those written from the released top, byte for byte. The
views against the sign-off runs are listed below in ns, from the fixed
comparison on this run's build.

======  =======  ============  ============  ============  ============
Mode    Corner   Setup, views  Setup, top    Hold, views   Hold, top
======  =======  ============  ============  ============  ============
func    slow     0.164         0.095         0.317         0.338
func    typical  1.926         1.906         0.167         0.171
func    fast     2.409         2.399         0.084         0.088
shift   slow     2.524         2.536         0.175         0.182
shift   typical  4.688         4.683         0.117         0.109
shift   fast     5.869         5.853         0.051         0.059
======  =======  ============  ============  ============  ============

Functional setup at slow differs by 69 ps and hold at slow by 21 ps, for
the causes given in the integration notes (section 3.6). The models agree
with flat timing within 7.3 ps at slow, 2.5 ps at typical and 2.0 ps at
fast, over 586 arcs a corner.

4. Earlier attempt
==================

A first release run from a clone outside the project's parent folder was
stopped after the partition's sign-off, because the lock check found no
locked files there and was not applicable (28 checks passed instead of
29). The run above was made from a clone beside them.

5. Release bars
===============

After the release run, the sign-off command was run again with
``--release`` on each configuration, in the same clone and on the same
build, one at a time. Nothing was pending. All three gave SIGNOFF PASS,
and their record checks found every main figure within 2% of the figures
that the release run had recorded.

::

    SIGNOFF PASS blw_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS blw_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS blw_top_eco: 33 passed; not applicable: rebuilt
    PASS  record       17 of 17 items passed, 0 s   (blw_pair)
    PASS  record       18 of 18 items passed, 0 s   (blw_top)
    PASS  record       18 of 18 items passed, 0 s   (blw_top_eco)

The three runs took 6.2, 9.3 and 8.9 minutes. CI (``.ci/run``) ran at the
same time from a clean clone of commit 7b34e64 with an empty home folder,
and passed in 11.1 minutes (``ci: every step passed``).
