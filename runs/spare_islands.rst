.. ===========================================================================
.. spare_islands.rst : first builds of both levels with spare islands
.. ===========================================================================

=================================
Run spare_islands (both levels)
=================================

Release 1.2 adds islands of spare cells after global placement
(``flow/spares.tcl``) and sizes the partition for them. Both levels were
built eight times at commits 42ea187 to f37a419 while the islands were
placed, and each build was judged by the project's spare check
(``make spare-check``) on the routed levels.

1. Outline
==========

The first build kept the partition's sizing of release 1.0 (53% with a
growth of 12.5%) and added the islands' area. It came out at 54.2%
routed, over the tolerance of one point, because the routed cells grew by
16.9% over the scan netlist (264,935 um2 to 309,658 um2 without the
islands) against 12.5% before. At 53% and the measured growth the
partition would be 969,000 um2, over its goal of 965,000 um2, so the
partition is sized for 53.5% with a growth of 16.5%.

=====================  ======================  ======================
Figure                 first build             final build
=====================  ======================  ======================
Core                   722.40 x 1,304.10 um    722.40 x 1,319.22 um
Partition              726.24 x 1,311.66 um    726.24 x 1,326.78 um
Utilization, routed    54.2%                   53.5%
Die                    not recorded            3,064.80 x 1,568.70 um
=====================  ======================  ======================

2. Reach at the top
===================

The first islands covered the registers of each clock, not its logic, and
the row of dsp_clk islands spanned the logic at global placement. The
spare check failed on the routed top:

::

    flop ref_clk     4    82    834.1    4  output5381
    flop cfg_clk    18  3372    242.0    2  max_length3707
    FAIL  reach flop ref_clk: 4 of 82 cells beyond 200 um, worst 834.1 um at output5381

Port buffers are placed at the west and east pins after the islands, the
tree's legalization had pushed island dsp00 about 200 um east, and the
ports and long nets of cfg_clk and ref_clk lay outside the islands' reach.
Four changes followed. Each cell takes the clocks of the registers that
its output reaches, or if none, of those that feed it, and long nets count
at points every 60 um along the way, where repeaters will go. The row runs
from edge to edge at a pitch set by the reach, less a margin of 14 um, and
by the height of all points of logic (164 um at first). Spares are fixed after the
first legalization. Spare flops take the nearest reset net that is not
tied high behind buffers.

3. Resets and the islands' own spread
=====================================

The top's first sign-off subsets then failed twice. Spare flops of
islands cfg09 and ref01 had taken the net of ``rst_n`` itself, and later
the reset of the decoder's reset synchronizer, both unsynchronized:

::

    fail unlisted/func: 4 crossings with no [[crossing]] entry: rst_n (asynchronous) to spare_cfg09_dff1 (cfg_clk), ...
    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

A spare flop now takes the nearest reset net of its clock that is neither
tied high, nor driven from a top-level port, nor the reset of a reset
synchronizer's stages. After the pins were held at release 1.1's places
(run release_1_2, section 1) one mux2 of the top lay 201.8 um from the
nearest spare mux2. Kinds with one cell an island now take the middle of
the island's block, and the top's margin is 18 um (pitch 156 um).

4. Results
==========

The spare check passed on both routed levels of commit f37a419:

::

    spares: PASS pair, 28 islands, 504 spare cells, reach within 200.0 um on route.odb
    spares: PASS top, 35 islands, 630 spare cells, reach within 200.0 um on route.odb

The partition has the 4 x 5 grid, the two SRAM islands and six islands
added in the band between the SRAMs, where global placement leaves repair
buffers. The top has 20 dsp_clk, 10 cfg_clk and 5 ref_clk islands, against
about 17 in the plan, because the command FIFO's registers spread over
1,700 um of the spine and the clock-stop controller's logic and ports over
about 600 um. The check's own rule was changed on the way: cells that
reach only resets, the scan path or the scan outputs need spare gates and
no spare flop, in the check as in the stage.

The worst distances of that build are listed below (um, against 200).

=========  ==========  ==========
Target     partition   top
=========  ==========  ==========
gate kind  189.1       181.9
own flop   179.3       169.4
=========  ==========  ==========
