.. ===========================================================================
.. pair_fit_1_8.rst : the self-test within the partition's outline
.. ===========================================================================

=================
Run pair_fit_1_8
=================

Release 1.8 adds the memory self-test to the partition at release 1.7's
726.24 x 1,326.78 um, whose core holds 953,005 um2. Release 1.7 was routed
at 53.76%, which left 2,299 um2 of cell area below 54.0%, the top of the
utilization check's window around 53%. Each build below ran the whole
partition flow with eight threads from synthesis, on the working tree
after commit 5d81db3. The figures are the flow's own
(``build/flow/pair/final/figures.rpt``) and the utilization check's.

1. First build
==============

The controller of commit 5d81db3 had 37 registers: 31 in ``blw_mbist``,
two that delayed the read flag to the compare, two in the canceller that
mark the self-test's cycles two stages on, and the start register.
Synthesis gave 11,164 cells and 2,999 registers against 10,932 and 2,962,
and 3,469 um2 more cells at the typical Liberty's areas, of which 1,813
um2 are the new flops before the scan swap. Four clock gates came in: the
controller's own and three that synthesis inferred for its result
registers.

The routed partition reached 54.05% (cell area 322,553 um2) and failed the
utilization check by 464 um2:

.. code-block:: text

   FAIL utilization u_pair_a 54.0% (target 53%, within 1 point)
   cells 16445, cell area 322553 um2, SRAM area 192533 um2, fill 430947 um2

2. Smaller controller
=====================

Two of the controller's registers duplicated state that the request path
already holds, and two more counted the idle cycles between elements:

- The compare now takes its valid flag from the canceller. A read of
  copy U served in stage B while the self-test flag of that stage is set
  can only be the self-test's, because table requests are refused while
  a run is active and the flag lags the run by the same two stages.
- The four idle cycles after each element are counted on the address
  counter, which no operation uses in those cycles.

The controller now has 31 registers in ``blw_mbist`` and two in the
canceller. Synthesis gave 11,146 cells, 2,995 registers and 3,336 um2 more
cells than release 1.7, about 3,800 um2 once the 33 flops are scan flops.

This build stopped in the spare islands stage (``spares: reach not met
after 40 added islands``). One ``pclk`` flop of that placement lay
farther than the reach from every combinational cell; which flop it was
was not recorded. The stage put an island at such a
seed only if the nearest logic was out of reach, and then moved it to that
logic all the same, so the flop stayed uncovered and islands were added
until the limit. An island that falls back to its seed now stays there
(``flow/spares.tcl``). No earlier build met the case, so release 1.7's
islands are unchanged by the fix.

3. Repair cells left unloaded
=============================

The second build routed at 53.76%, 5 um2 of cells above release 1.7,
with 30 spare islands against 28. Its repair put in 4,289 um2 fewer
rebuffers than release 1.7's, and its tree's insertion fell from 1.92 to
1.62 ns at slow, for no traced reason. The margin of 2,294 um2 below 54.0%
was of the size of those changes.

The flat check's parasitic annotation then showed an inverter in each
partition whose output reached no pin (``rebuffer127``; release 1.7 had
two). Timing-driven global placement had buffered the tie nets of the
SRAMs' constant pins, and ``repair_design`` later gave each of those pins
a tie of its own, which left the end of one buffer chain and, once the
buffers were removed, its tie without a load. Two builds removed such
cells after setup repair:

- removing the unloaded repair cells alone (six) gave 53.78%, with the
  unloaded tie left;
- removing the tie too gave 54.1% (cell area 323,139 um2), because the
  whole partition was placed again and its repair grew by 2,542 um2 of
  rebuffers.

A change of one cell thus moved the routed area by 3,146 um2. The global
placement stage itself had put 2,238 rebuffers (19,189 um2) into the
partition before any cell had a legal place, and those stayed.

4. Placement without its own buffering
======================================

Global placement is still weighted by timing, but now leaves the netlist
alone (``-keep_resize_below_overflow 0`` in ``flow/pair/global.tcl``),
so that buffering is done by the placement stage's repair from legal
places. No tie net is buffered, no cell is left unloaded, and the removal
above was dropped. The routed partition needs 3,658 um2 less than
release 1.7's, with better setup slack. The placement changed with it,
and the reach needed 31 spare islands.

The spare check of that build then found a repeater 229.9 um from every
island: ``rebuffer17673``, at the south edge between the SRAMs, on the
net from ``port_b_word[0]`` at (600, 877) um to copy C's ``B_DIN[0]`` at
(139, 13) um. The islands are placed before the placement stage's repair,
at points along the straight line from each driver to each load, and this
net runs south and then west along the channel between the copies. The
points in the partition now lie on both L-shaped paths from driver to
load (``flow/spares.tcl``), which needs 35 islands, and the floorplan's
estimate plans for 35 (``spare_islands_planned``). The top keeps the
straight line.

The builds are compared below. The last column is the released
partition, with 35 islands; its slacks are the flow's own, and those of
sign-off are in run release_1_8.

========================  ===========  ===========  ===========  ===========  ===========
Figure                    release 1.7  first build  second       no gpl       released
                                                    build        buffering
========================  ===========  ===========  ===========  ===========  ===========
registers at synthesis    2,962        2,999        2,995        2,995        2,995
cells, routed             16,028       16,445       15,982       15,437       15,330
cell area, routed         319,790 um2  322,553 um2  319,795 um2  316,132 um2  315,693 um2
utilization               53.76%       54.05%       53.76%       53.37%       53.33%
spare islands             28           28           30           31           35
setup slack, slow         0.217 ns     0.146 ns     0.264 ns     0.359 ns     0.213 ns
hold slack, fast          0.088 ns     0.088 ns     0.114 ns     0.078 ns     0.095 ns
insertion, slow           1.916 ns     1.950 ns     1.619 ns     1.854 ns     1.706 ns
skew, slow                0.288 ns     0.311 ns     0.320 ns     0.298 ns     0.275 ns
========================  ===========  ===========  ===========  ===========  ===========

The released partition leaves 6,397 um2 below 54.0%, about twice the
largest change seen between neighbouring builds.

5. Paths through the new sources
================================

The worst paths through the new sources of the macros and registers,
timed on the build without placement buffering at slow with the flow's extraction, all keep
more than 1.5 ns of setup slack and 0.23 ns of hold slack at slow:

=====================================  ========  ========
Endpoint                               Setup     Hold
=====================================  ========  ========
copy C ``A_ADDR`` (address mux)        5.365 ns  0.376 ns
copy C ``A_MEN`` (read enable)         2.490 ns  1.435 ns
copy U ``A_ADDR`` (issue mux)          4.015 ns  0.235 ns
``stage_a_wdata`` (write word mux)     4.303 ns  0.495 ns
fail flags (compare)                   2.985 ns  0.793 ns
corrected samples (zero correction)    1.597 ns  0.514 ns
=====================================  ========  ========

The compare's latest path runs from the element register through the
expected word and a 16-bit AND tree of copy C's word to ``fail[0]``, 4.37
ns after the clock. Hold at fast and the sign-off's own figures are in
run release_1_8.

6. Place of the controller
==========================

No region was set for the controller. In the released partition its 48
named cells (its registers and clock gate) stand along the east side of
the logic from x = 499 to 579 um and y = 703 to 1,062 um, just above
copy U and beside the canceller's request path, not in the south band
between the two SRAMs where the plan put its sequencer. The band holds
the SRAMs' pin drivers, clock branches and spare islands (``doc/images/
blw_pair_routed.png``).

