.. ===========================================================================
.. pair_fit_1_4.rst : the new aligner within release 1.3's outline
.. ===========================================================================

==================
Run pair_fit_1_4
==================

Release 1.4 keeps the partition at release 1.3's 726.24 x 1,326.78 um,
whose core holds 953,005 um2, and its utilization at 53% within one point.
Release 1.3 was routed at 53.87%, 1,249 um2 below 54.0%. Run
power_baseline had estimated that the new aligner adds 14,000 to 18,000
um2 more than it saves. This run is the series of partition builds on the
working tree, from commit f017f9c (the new aligner) to commit 7312a0e,
that made it fit, and its last two builds, which kept the flat skew of
``dsp_clk`` within its limit and passed DRC (commit e81a2cd). Each stage was run with
eight threads from the stage that changed. The figures after the clock tree are the flow's own
(``build/flow/pair/cts/figures.rpt``), those of the last row the routed
partition's.

1. The aligner in release 1.3's flow
====================================

With the release 1.3 flow and ``sg13g2_sdfrbp_1`` everywhere, synthesis
gave 11,084 cells and 416,995 um2 against 9,266 cells and 398,405 um2, and
the partition reached 58.2% after the tree. Hold repair had put 1,992 hold
cells into the partition, 1,560 of them on the scan inputs (``SCD``) of
the aligner's entries:

.. code-block:: text

   1560 u_aligner.g_entry[].data[] SCD
     60 u_input.level_phase1[] D
     60 u_input.level_phase0[] D

The chains are stitched by location, and the placer puts the aligner
bit-sliced, with one bit of every entry together. Nearly every link of a
chain therefore went from one gate's subtree to another's, whose clocks
differ by up to 0.2 ns.

2. Measures
===========

The measures below were taken in turn. The utilization is that after the
tree unless marked.

==========================================  ===========  ====================================
Measure                                     Utilization  Effect
==========================================  ===========  ====================================
release 1.3's flow, as above                58.2%        1,992 hold cells
q-only scan flop, and the flops behind one  54.5%        -16,058 um2 of flops, 357 hold cells
gate kept together in a chain
clusters of 150 um (from 60)                54.3%        clock tree 20,675 to 18,436 um2
skew bound 0.45 ns (from 0.20)              54.0%        clock tree 17,667 um2
synthesis at high effort, placement         53.9%        943 um2 less logic at synthesis,
density 0.70, first ``scan_en`` budget      (53.96%      461 delay cells on ``scan_en``
                                            routed)
two pclk cycles for ``scan_en``             53.6%        ``scan_en`` buffers 6,056 to 4,342
                                            (routed)     um2, 440 hold cells
skew bound back at 0.20 ns                  54.09%       flat skew 0.845 to 0.556 ns
                                            (routed)
SRAM pins share ties after repair           53.76%       440 tie cells fewer, -3,200 um2
                                            (routed)
==========================================  ===========  ====================================

Each gate's 67 flops stand across the whole aligner, so with clusters of
60 um the tree's leaves held two or three flops and a gate's subtree grew
to 30 to 45 cells. The bound on skew counts the gates' own clock pins,
which the tree reaches about 0.85 ns before the registers on purpose, and
at 0.20 ns it padded every gated subtree to seven levels. The registers'
skew stayed near 0.10 ns after the tree at every bound tried.

With the bound at 0.45 ns the routed partition's clock pins spread from
1.501 ns (copy U) to 2.136 ns (the latest entries) at slow, and the own
clock check of the whole block gave:

.. code-block:: text

   FAIL clock slow dsp_clk insertion 4.042 ns (limit 4.6), skew 0.845 ns (limit 0.7), 13227 sinks

   part       sinks earliest   latest   spread
   top         1123    3.701    4.042    0.341
   u_pair_a    3026    3.203    3.869    0.665

The SRAMs' clock pins stood 0.3 to 0.45 ns before the flops, and the
entries behind their gates came last. At 0.20 ns, release 1.3's bound, the
partition spread from 1.626 to 1.918 ns and the block's skew fell to 0.556
ns, but the partition rose to 54.09%. Tie cells shared by neighbouring
SRAM pins, after the last repair on global routes and routed again there,
brought it to 53.76%. The first such build joined two neighbouring pins of
one tie (``A_WEN`` and ``A_BIST_EN`` of copy C, 0.25 um apart) into a
Metal2 notch that the router passed and sign-off's DRC did not:

.. code-block:: text

   fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (138.57, 372.73) in blw_pair

Since then each run of 16 pins by height gives one tie to its even pins
and one to its odd ones, so that no two neighbouring pins share a tie, and
DRC passed.

``scan_en`` is held constant by sign-off in both modes, but the flow frees
it for hold repair on the shift paths, and so timed it as a functional
input with the pins' budget of 2.5 ns to its 3,000 loads. The first try
set its maximum input delay to -4.5 ns, which gives the 12.5 ns of shift
mode's split. The timer then took the minimum of 0 down to -4.5 ns, hold
repair put 461 delay cells on ``scan_en`` (3,398 ends missed hold by up to
3.95 ns after the tree), and the routed partition stood at 53.96%. Two
cycles of setup for the paths from ``scan_en``, with hold at the first
edge, left the minimum alone.

3. Tries that did not serve
===========================

The tries below changed nothing or made it worse, and were dropped.

* Up to eight SRAM pins on one tie cell before the tree. The partition
  has 509 ties, one for each constant SRAM pin, and the tree builder's
  repair split them again (``RSZ-9912 Tie cells held too many pins or too
  much wire: added 442``). Shared after the last repair, on global routes,
  they stay (section 2).
* ``repair_timing -recover_power`` after setup repair. It was taken back
  (``RSZ-9930 ... it saved no area, or it cost slack``).
* The gated subtrees built first, and the tree from ``pclk`` to the gates
  after them. The clock tree grew to 49,000 to 55,000 um2 (58.4% to
  58.9%).
* A tree of buffers only. The clock tree grew to 24,148 um2 (54.9%).

Between builds that differ only in placement the result moved by up to
0.3 points, mostly in the reset tree from ``rst_n`` (6,800 to 11,800 um2)
and in the hold cells of the level registers' input pins.

4. Result
=========

The routed partition of commit e81a2cd is listed below against release
1.3 (run release_1_3).

==================  =============  =============
Figure              Release 1.3    This run
==================  =============  =============
cell area           320,840 um2    319,790 um2
utilization         53.87%         53.76%
setup at slow       0.247 ns       0.217 ns
hold at fast        0.105 ns       0.088 ns
insertion at slow   1.388 ns       1.916 ns
clock pins spread   0.233 ns       0.289 ns
skew of registers   0.136 ns       0.246 ns
==================  =============  =============

The insertion grew by 0.53 ns and the spread by 0.06 ns, inside the
partition's shares of 2.3 ns and 0.35 ns. The routed partition has no DRC
violation and no antenna fault.
