.. ===========================================================================
.. plan.rst : floorplan, clocking and budgets of the block
.. ===========================================================================

=================
Listowel-BLW plan
=================

1. Design
=========

Listowel-BLW is the baseline-wander and nonlinear echo compensator of a
1000BASE-T PHY. It sits between the equalizer sum and the trellis decoder,
serves four pairs at one symbol per 8 ns cycle and never stalls. It is built
in IHP SG13G2 at 125 MHz as one top, ``blw_top``, holding four instances of
one hardened partition, ``blw_pair``. The instances ``u_pair_a`` to
``u_pair_d`` stand from west to east. Behaviour at the ports and registers is
specified in "Listowel-BLW interface and function" and is not repeated here.

The two levels are listed below with their logic cells after synthesis,
buffers and ties aside, as measured in the runs named in section 5.1.

==========  =========  ==================================================  ======  =====
Level       Instances  Contents                                            Cells   SRAMs
==========  =========  ==================================================  ======  =====
blw_pair    4          input and error formation, baseline restorer,        9,058  2
                       lookup canceller, adaptation aligner, error-power
                       monitor
blw_top     1          configuration decoder, command bridge, register      6,758  0
                       banks, clock-stop and reset controller, clock
                       gates, distribution pipelines
==========  =========  ==================================================  ======  =====

The partition's modules are listed below.

=================  ========================================================
Module             Unit
=================  ========================================================
``blw_input``      input registers, decision to level map, error formation
``blw_restorer``   baseline and ungained integrators, gain update
``blw_canceller``  table address, table copies C and U, table update
``blw_aligner``    delay of restored samples, address and U, a gated
                   circular buffer from release 1.4 (section 14)
``blw_monitor``    error-power monitor
``blw_table_ram``  wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``
=================  ========================================================

``ALIGN_DEPTH`` is the only sizing parameter. It is 28, and the accepted
range is 16 to 28. The partition came out at about half of its planned
size, so the end of the range nearest that size was taken. Section 7.2 ties
the depth to the decoder's latency, which is 25 cycles at 28.

2. Clocks and modes
===================

The block has five clock inputs, and the top generates one clock per
partition at its clock gate. Setup uncertainty is 3% of each period and hold
uncertainty is 0.05 ns. The clocks are listed below with their SDC names.

==============================  ======  ===========  ===================================  =====
Clock                           Period  Uncertainty  Registers                            Mode
==============================  ======  ===========  ===================================  =====
``dsp_clk``                     8 ns    0.24 ns      the top's pipelines, register        func
                                                     banks, bridge read side, pair
                                                     reset registers, clock gates
``pclk_a`` to ``pclk_d``        8 ns    0.24 ns      one partition each, on its           func
                                                     ``pclk`` port
``cfg_clk``                     20 ns   0.60 ns      configuration decoder, bridge        func
                                                     write side
``ref_clk``                     40 ns   1.20 ns      clock-stop and reset controller,     func
                                                     clock-loss detector
``scan_clk``                    40 ns   1.20 ns      every register                       shift
                                                                                          and
                                                                                          capture
==============================  ======  ===========  ===================================  =====

``dsp_clk`` comes from the PHY's timing-recovery PLL and stops whenever the
PLL loses lock. ``cfg_clk`` comes from the management controller and
``ref_clk`` from the crystal. Both are asynchronous, and ``ref_clk`` never
stops. Each ``pclk_x`` is ``dsp_clk`` through its own ``blw_clock_gate``
(``sg13g2_slgcp_1`` behind a wrapper) above the partition. A gate closes
alone for cable diagnostics and two-pair downshift, and all four close in
low-power idle.

The three modes are ``func``, ``shift`` and ``capture``. In both scan
modes, ``scan_mode`` is 1 and selects ``scan_clk`` at the root of every
domain through a ``blw_clock_mux``. In ``shift`` ``scan_en`` is 1 and
enables every clock gate through its test enable. In ``capture`` it is an
input timed on ``scan_clk``, so the paths between domains, which capture
clocks from one root, are timed too (section 16). Inside the partition,
``scan_clk`` arrives on the ``pclk`` port in both scan modes. Up to release
1.5 capture was not timed as a mode of its own.

``dsp_clk``, ``cfg_clk`` and ``ref_clk`` are asynchronous to each other. Every
crossing passes a two-stage synchronizer or the Gray-coded command FIFO and is
bounded by a maximum delay of at most one ``dsp_clk`` period (8.0 ns), with
its hold check removed. No crossing is cut by a false path or a clock group.

3. Resets
=========

Every domain's reset asserts asynchronously and releases through a
``blw_reset_sync`` of its own clock. The domains, their sources and what a
reset of one domain alone does are given in "Listowel-BLW interface and
function", section 6.2.

Each pair's reset is launched by one ``dsp_clk`` register in the spine, placed
above the partition's centre. It enters the partition on its ``rst_n`` pin and
reaches the reset pins of all 2,957 flops of the partition (run
pair_signoff_pass). Its release is timed as a synchronous path of one
period, and recovery and removal are closed at both corners (section 6.5).

The clock-loss flag of the ``ref_clk`` controller asynchronously resets the
two-stage ``dsp_clk`` synchronizer and the 4-bit ``dsp_clk`` counter that
gate the release of the pair resets, so no pair leaves reset before the
returning clock has run 16 cycles.

In ``scan_mode`` every reset that a register drives, the four pair resets
included, is replaced by the ``rst_n`` pin through a mux placed after its last
register. Shift therefore never clears a flop.

4. Floorplan
============

4.1 Outline
-----------

The die is 3,064.80 x 1,568.70 um (4.81 mm2, aspect 1.95), the outline of
every release from 1.2 on. The four partitions stand in a row along the
south, and a spine 182 um tall runs along the north edge and holds all of
the top's logic. The regions are listed below in um, rounded to the
micron, with the origin at the south-west corner, as placed in the routed
top of release 1.6 (run release_1_6).

=========================  ==============  ==============  ===========
Region                     x               y               Size
=========================  ==============  ==============  ===========
``u_pair_a``                  50 to   776     40 to 1,367    726 x 1,327
``u_pair_b``                 796 to 1,523     40 to 1,367    726 x 1,327
``u_pair_c``               1,543 to 2,269     40 to 1,367    726 x 1,327
``u_pair_d``               2,289 to 3,015     40 to 1,367    726 x 1,327
channel below the spine        0 to 3,065  1,367 to 1,387  3,065 x 20
spine                          0 to 3,065  1,387 to 1,569  3,065 x 182
=========================  ==============  ==============  ===========

The outline follows from two conditions. The die must be about twice as
wide as it is tall, and the partition must hold its cells at 53%
utilization within one point (section 5.2). With a partition outline of
W x H, the die is 4W + 3 x 20 + 2 x 50 = 4W + 160 um wide and
40 + H + 20 + 180 = H + 240 um tall, so a 2:1 die needs H = 2W - 160.
Release 1.0's partition needed about 936,000 um2 at 53%, and
W x (2W - 160) = 936,000 gives W = 726 um and H = 1,292 um. The
partition's core was therefore set 722.40 um wide, the nearest width on
the 0.48 um site grid, and every later release keeps that width.

The height was set by the area in release 1.2, when the core took the
spare islands as well and was sized for 53.5%. That gave 349 rows of
3.78 um, which every later release keeps (section 5.2), and a core of
722.40 x 1,319.22 um. The floorplan keeps one row clear along the south
and north edges and 1.92 um along the west and east edges, so the
partition is 726.24 x 1,326.78 um (963,561 um2, within the sign-off goal
of 965,000 um2). The die is 4 x 726.24 + 160 = 3,064.96 um wide, which
the site grid makes 3,064.80 um, and 40 + 1,326.78 + 20 + 180 =
1,566.78 um tall, rounded up to 415 whole rows of 3.78 um, which gives
1,568.70 um (4,807,752 um2, within the goal of 4,850,000 um2). The spine
takes the rounding and is 1,568.70 - 40 - 1,326.78 - 20 = 181.92 um
tall. The aspect is 3,064.80 / 1,568.70 = 1.95, inside the range of 1.9
to 2.1 that the floorplan check allows (run release_1_6).

Each partition's west edge is rounded to the site grid, which puts the
partitions at x = 49.92, 796.32, 1,542.72 and 2,288.64 um. The
channels between them are 20.16, 20.16 and 19.68 um wide, within the
specification's 30 um, and the east margin is 49.92 um (run
release_1_6). The channel below the spine gives the top's wires room to
reach the partition pins. The margins of about 50 um at the west and east
ends and 40 um along the south keep the partitions clear of the die edge.

Releases 1.0 and 1.1 used a partition of 726.24 x 1,288.98 um, whose core
of 339 rows was sized without islands, and a die of 3,064.80 x 1,530.90 um
(aspect 2.00) with the same spine of 181.92 um (run release_1_0).
Release 1.2 added ten rows, 37.80 um, to the partition and to the die
(section 12). Earlier layouts used a partition of 804.00 x 1,168.02 um,
whose width was set by the SRAMs lying flat across it, and a die of
3,375.84 x 1,409.94 um (aspect 2.39, run top_signoff_pass). Section 4.4
describes that change.

The top routes signals up to TopMetal1, which is vertical, and partitions use
TopMetal1 for their own grid. No horizontal top signal can therefore cross a
partition, and every path between the west and east edges runs in the spine.

The routed top of release 1.6 (run release_1_6) is shown below, drawn by
``make picture-top``. The partitions are drawn as their abstracts, the
spare islands in green and the clock trunk in red, and the top's signal
wires are drawn faintly.

.. figure:: images/blw_top_routed.png
   :width: 640
   :alt: floorplan of the routed top, four partitions in a row under the spine

   Routed top, run release_1_6

4.2 Spine
---------

The west end of the spine holds the input registers of ``rx_sample``,
``rx_valid`` and ``tx_symbol``. The east end holds the input registers of
``dec_symbol`` and ``dec_valid`` and the output registers of ``out_sample`` and
``out_valid``. Each group is kept to a region 240 um wide at its end of the
spine (run top_place_ports). Above each partition's centre stand its clock
gate, its reset register, its register bank and its distribution taps, so
that ``reg_*``, ``tbl_*`` and ``sts_*`` run straight down to the partition's
north edge. The configuration decoder, both sides of the command bridge and
the clock-stop and reset controller sit at the centre of the spine beside
their pins.

The spine has about 430 horizontal tracks on each of Metal3 and Metal5
(181.92 um at a pitch of 0.42 um) over its whole length of 3,064.80 um.
Its busiest cut, between two partitions, carries about 210 signals: the
samples of up to three pairs, decisions and restored samples of one or two
pairs, and the command and response buses (an estimate from the port
widths). That is about a quarter of the tracks, before the top's power
straps are taken out. The top's global route of release 1.6 has no
overflow, and its detailed route has no violation (run release_1_6), as in
release 1.0 (run top_route_upright).

4.3 Pin edges
-------------

The pins of each edge are listed below, as counted in the routed top of
release 1.6 (run release_1_6).

========  ==================================================================  ====
Edge      Ports                                                               Pins
========  ==================================================================  ====
west      ``rx_sample``, ``rx_valid``, ``tx_symbol``                          109
east      ``dec_symbol``, ``dec_valid``, ``out_sample``, ``out_valid``        113
north     ``cfg_in_*``, ``cfg_out_*``, ``pwr_*``, clocks, resets, scan        79
south     none                                                                0
========  ==================================================================  ====

The west and east pins are placed on the spine's part of their edge, beside
their registers, on Metal3 and Metal5, between 1,387 and 1,467 um above
the south edge. Every pin keeps its place in release 1.1's order along its
edge (section 12). ``dsp_clk`` enters near the centre of the north edge,
at x = 1,706 um with ``cfg_clk``, ``ref_clk`` and ``scan_clk`` beside it.
The farthest clock gate, above ``u_pair_a``, stands 1,372 um west of the
pin and 196 um below it (run release_1_6). The configuration and stop
pins are placed beside the centre of the north edge, and the scan pins
beside the partitions that their chains serve.

Each partition has 344 pins, every one on its north edge facing the spine, on
the vertical layers Metal2 and Metal4. The edge offers about 3,000 vertical
tracks on those two layers (2 x 722 um / 0.48 um), so the pins take about 11%
of them.

4.4 Inside a partition
----------------------

The two SRAMs stand upright in the south-west and south-east corners of the
partition, flush with the core's edges, with their pins facing the logic
between them. Copy C is placed in R90 on the west edge, and copy U in MXR90
on the east edge. Each is 136.97 um wide and 702.83 um tall, which leaves a
column of 448.46 um between them and 616.39 um of full-width rows above
them (578.59 um in release 1.0). The ports, the input stage, the restorer,
the aligner and the monitor fill the rows above, and the canceller and the
table logic fill the column between the copies. From release 1.4 the
aligner also reaches down into the upper part of the column. Placement
draws the logic toward the ports. In release 1.6 the column holds about
4,900 um2 of cells below 500 um from the south edge, besides its spare
islands, against 22,000 to 34,000 um2 in each 100 um band from there up
to 1,300 um (routed partition, run release_1_6). In release 1.0 the
lowest 250 um or so held few cells (run pair_signoff_upright). The wires
from the lower SRAM pins run up into the column.

The arrangement was chosen from the data flow of the tables:

- Both read words are registered beside the macro with no logic after them
  in that cycle (about 5.5 ns from clock to ``DOUT`` at slow). With the pins
  along the column, each bit's register stands beside its pin, and the
  correction subtract and the update logic take the words in the next
  cycle from the middle of the column.
- The one write goes to both copies. Its data and mask registers stand in
  the column, about 224 um from each copy's pins.
- The address, enable and clock pins are in the middle of each copy's
  edge, about 315 to 387 um above the south edge, so the clear counter and
  the table access path from the north pins reach both copies in the same
  place.
- Each SRAM blocks Metal1 to Metal4 over its own column only. The clock
  tree, which runs on Metal3 to Metal5, and the signal wires between the
  ports and the canceller keep the whole width above the SRAMs and the
  whole column between them. The side channels of the earlier
  arrangement, which carried about 160 signals past copy C, are gone, so
  every plain channel in the partition is gone with them.

The bit order is the same on both copies (bit 0 at the north end of the
macro, 11.9 um below its top edge for ``A_DIN[0]``), so each bit of the
write word drives the same height on both edges.

Every SRAM input needs about 0.85 to 1.07 ns of hold at slow (section 5.4),
so the registers that drive a macro are placed in the column beside its
pins, with a halo of 3.84 um beside and 3.78 um above each macro that keeps
cells off its edge and leaves the rows beside the pins for delay cells. Both corners
bind, because the macro needs the most hold at slow while a delay cell gives
the least delay at fast. Hold is repaired at both corners with a margin of
0.15 ns, because routing took up to 0.1 ns of hold from the SRAM data inputs
after repair (run pair_signoff_pass). The SRAM read word is registered at the
macro with no logic after it in that cycle.

The routed partition is shown below, drawn by ``make picture-pair`` from
release 1.4's layout, which releases 1.5 and 1.6 keep byte for byte (run
release_1_6). The clock tree is drawn in red, with the leaf nets to the
registers lighter than the trunk, and the spare islands in green.

.. figure:: images/blw_pair_routed.png
   :width: 400
   :alt: routed partition with copy C on the west edge, copy U on the east
         edge and the clock tree over the cells

   Routed partition, releases 1.4 to 1.6

4.5 Routing layers
------------------

The layers of each level are listed below.

==========  ==========================  ===================================
Level       Signals                     Power
==========  ==========================  ===================================
blw_pair    Metal1 to Metal5            Metal1 rails, Metal5 over the
                                        SRAMs, and TopMetal1
blw_top     Metal1 to TopMetal1         TopMetal2 over the die, and in the
                                        spine as in a partition
==========  ==========================  ===================================

Metal1, Metal3 and Metal5 are horizontal, and Metal2, Metal4 and TopMetal1 are
vertical.

4.6 Power grid
--------------

In a partition the cell rails on Metal1 are strapped by vertical TopMetal1,
and the partition's supply pins are its TopMetal1 straps. The SRAMs'
supply pins are Metal4 bars 4.42 um wide at a pitch of 17.68 um, which
run across the upright macros from east to west. A Metal5 strap of the
same width lies along each bar and is joined to it by vias over its whole
length, which also joins the ``VDD!`` and ``VDDARRAY!`` parts of a bar (both
on VDD). The TopMetal1 straps cross the Metal5 straps and join them by
vias. At the top,
TopMetal2 straps run east to west over the whole die and drop onto the
partitions' TopMetal1 pins and onto the spine's own grid. Strap widths and
pitches are set in the grid script and judged by the IR-drop check of each
level (section 6.6).

5. Sizes
========

5.1 Cell counts
---------------

The plan estimated 16,800 cells for a partition and 9,000 for the top's own
logic, at an average of 24 um2 per cell with scan flops and repair buffers
included. Synthesis gave about half of each. The estimate was about twice
the size of the function, and nothing was added to reach it. The counts
below are logic cells without buffers and ties unless stated otherwise.

=======================================  ======  ======================
Item                                     Cells   Run
=======================================  ======  ======================
partition, first synthesis at 28         9,012   pair_place_depth28
partition, synthesis at sign-off         9,058   pair_signoff_pass
partition, flops                         2,957   pair_signoff_pass
partition, routed, buffers included      13,851  pair_signoff_pass
the top's own logic, synthesis           6,762   top_signoff_pass
the top, routed, buffers included        12,149  top_signoff_pass
whole block, logic cells                 42,994  top_signoff_pass
SRAMs                                    8       two per partition
=======================================  ======  ======================

The whole-block count is 4 x 9,058 + 6,762. Trial syntheses of the
partition at ``ALIGN_DEPTH`` 16 and 24, made to choose the depth and kept in
no run record, gave 8,344 and 8,809 logic cells. The routed partition
averages 305,420 / 13,851 = 22.1 um2 per cell, close to the 24 um2 that the
estimate assumed. A scan flop (``sg13g2_sdfrbp_1``) alone is 68.9 um2.

5.2 Partition core
------------------

Utilization counts standard cells (without fill) and macros over the core,
on the routed database. Its target is 53%, and the project's check holds it
within one point. The core is 722.40 um wide (section 4.1) and 349 rows of
3.78 um tall, 722.40 x 1,319.22 um (953,005 um2). The rows were derived in
release 1.2, and from release 1.4 on they are a setting, so that the block
drops into the chip's floorplan unchanged. The floorplan still estimates
the routed area from the synthesized netlist and prints it against the
held core. Its figures for the netlist of release 1.6 (run release_1_6)
are:

- standard cells at synthesis: 223,590 um2
- growth of the flops to q-only scan flops (``sg13g2_sdfrbpq_1``):
  42,994 um2
- clock tree, hold and timing repair: 16.5% of both, the growth measured
  on the first routed partition with islands (run spare_islands,
  264,935 um2 to 309,658 um2, 16.9%)
- spare islands: 30 of 284.9 um2, 8,546 um2
- SRAMs: 2 x 702.83 x 136.97 um2 = 192,533 um2
- estimate: (223,590 + 42,994) x 1.165 + 8,546 + 192,533 = 511,649 um2,
  which is 53.7% of the core

The routed partition of release 1.6 holds 319,790 um2 of standard cells,
8,546 um2 of them in its islands, and its utilization is
(319,790 + 192,533) / 953,005 = 53.76% (run release_1_6). The estimate of
319,116 um2 of cells lies 0.2% below it. At 53.5% this netlist would need
351 rows, two more than the held core, in which its estimate of 53.7% is
still within a point of the 53% target.

The rows come from release 1.2, which added the islands (run
spare_islands). Its first build kept release 1.0's sizing, 53% with a
growth of 12.5%, added the islands' area, and routed at 54.2% in a core
1,304.10 um tall, because the routed cells grew by 16.9% over the scan
netlist. At 53% and that growth the partition would have been about
969,000 um2, over its goal of 965,000 um2, so the core was sized for 53.5%
with a growth of 16.5%. That gave 349 rows, and release 1.2 routed at
53.9% (run release_1_2). Release 1.3 changed metal only, and releases 1.4
to 1.6 route at 53.8% in the same core (runs release_1_4 to release_1_6).

Release 1.0 sized its core for 53% from the figures of run
pair_signoff_pass: 205,918 um2 of standard cells at synthesis, 59,017 um2
of growth of its 2,957 flops to scan flops, 12.5% for the clock tree and
repair (the growth from placement to routing in run pair_route_first,
264,429 um2 to 297,460 um2) and the SRAMs. A core of
((205,918 + 59,017) x 1.125 + 192,533) / 0.53 = 925,632 um2 gave 339 rows,
722.40 x 1,281.42 um, which routed at
(305,414 + 192,533) / 925,699 = 53.8% (run pair_route_upright). With the
SRAMs flat across the partition (run pair_signoff_pass), the core was
800.16 x 1,160.46 um and the utilization 53.6%. The first routed partition
(run pair_route_first) took an 18% share for repair and reached only 51.4%
in a core 1,190.70 um tall, and the outline was then sized again with the
measured 12.5%.

In release 1.0 the aligner was a shift register, and one stage held 67
bits (two 12-bit samples, an 8-bit address, the 34-bit U and valid), which
is 67 x 68.9 = 4,620 um2 of scan flops. The trial syntheses have 2,153
flops at ``ALIGN_DEPTH`` 16 against 2,957 at 28, which is 12 x 67. On
release 1.0's sizing the core at 16 would have been at least
12 x 4,620 x 1.125 / 0.53 / 722.40 = 163 um shorter (estimate, flops
only). From release 1.4 the outline is held, and the depth no longer
moves it.

5.3 Spine
---------

The spine is 3,064.80 x 181.92 um = 0.558 mm2 (section 4.1). Release 1.2
raised the partition and the die by the same 37.80 um and left the spine
as tall as in release 1.0. The top's cells stand in the 53 rows above the
partitions, from 1,368.36 um up to the north edge. The routed top of
release 1.6 holds 223,810 um2 of cells (run release_1_6), 214,979 um2 of
logic and 8,831 um2 in its 31 spare islands. That is 36.2% of the spine
and the channel below it together (3,064.80 x 201.92 um = 618,845 um2),
which leaves room for the repeaters of the long spine wires and the hold
cells of the port registers. The plan estimated 0.216 mm2 and 36%. In
release 1.0 the top held about 206,000 um2 of cells at placement, about
33% of the same area (run top_route_upright).

5.4 SRAM
--------

The facts of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` that the plan uses are
listed below, read from the PDK's LEF and slow Liberty.

==========================  ===============================================
Item                        Value
==========================  ===============================================
size                        702.83 x 136.97 um (96,267 um2)
signal pins                 Metal2, every one on the lower edge in R0
supply pins                 Metal4 (``VDD!``, ``VSS!``, ``VDDARRAY!``)
obstructions                Metal1 and Metal3 whole, Metal2 and Metal4 in
                            part
clock to output, slow       about 5.3 to 5.5 ns
input hold, slow            0.85 to 0.95 ns (address), up to 1.07 ns (data)
input hold, fast            0.34 to 0.64 ns
input setup, slow           at most 0.85 ns
==========================  ===============================================

The macro's fast view is characterized at 1.32 V and -55 C, colder than the
cells' fast corner of 1.32 V and -40 C, and it is used as the macro's fast
view as it is.

6. Budgets
==========

6.1 Summary
-----------

The budgets below are for the slow corner (1.08 V, 125 C) with 5% OCV and
0.24 ns of setup uncertainty, unless stated otherwise. Each is given with
the figure measured and the run that measured it.

===============================================  ======================  =====================  ===================
Budget                                           Value                   Measured               Run
===============================================  ======================  =====================  ===================
partition, input pin to first register           2.5 ns at most          met                    pair_signoff_pass
partition, last register to output pin           2.0 ns at most          met, 0.68 ns spare     pair_signoff_pass
top, spine register to a partition pin or back   about 3.9 ns, 3.3 mm    met, 3.2 ns spare      top_place_first
``dsp_clk`` insertion, pin to every clock pin    4.6 ns limit            3.43 ns                top_signoff_pass
skew across the top and all partitions           0.7 ns limit            0.48 ns                top_signoff_pass
pair reset, spine register to every reset pin    one period              met, 2.97 ns spare     top_route_first
static IR drop per rail, partition               1.5%                    0.040%                 pair_signoff_pass
static IR drop per rail, top                     1.0%                    0.32%                  top_signoff_pass
wake, request to first restored sample           40 cycles limit         12 cycles              pair_signoff_pass
loop, decision to restored sample                7 cycles limit          5 cycles               pair_signoff_pass
===============================================  ======================  =====================  ===================

The wake and loop figures come from the ``stopwake`` and ``workload`` runs
of the testbench within that sign-off. The insertion and skew were taken
by the project's flat timing on the layout of run top_signoff_pass, with the
parasitics of each corner that the sign-off runs of both levels wrote. On
the same parasitics the flat setup slack is 0.278 ns and the flat hold slack
0.057 ns at worst.

6.2 Clock insertion and skew
----------------------------

The specification limits the ``dsp_clk`` insertion delay to 4.6 ns, from the
block pin to every flop and SRAM clock pin, through the top's clock gates.
It was split as listed below, with the measured figures beside each part.

=================================================  =======  ==========================  ===================
Part                                               Budget   Measured at slow            Run
=================================================  =======  ==========================  ===================
top trunk from the pin and the clock gate           1.6 ns  1.64 to 1.67 ns             top_route_upright
partition, ``pclk`` pin to every flop and SRAM      2.3 ns  1.05 to 1.31 ns             pair_views_parasitics
margin                                              0.7 ns
total                                               4.6 ns  3.11 ns                     top_route_upright
=================================================  =======  ==========================  ===================

The partition's share was made the larger, because its tree runs from the
north edge down to the SRAM clock pins, about 340 um above the south edge
and 990 um from the pin (950 um in release 1.0), beside macros that block
Metal1 to Metal4. The top's part is the flat arrival at the partitions'
sinks (2.68 to 2.97 ns) less the partition's own tree (1.05 to 1.31 ns,
with the 5% late derate), so the top's trunk takes about 0.05 ns more than
its share, which the margin covers. The top's registers are balanced to
the partitions' mean arrival.

The 0.7 ns skew limit is split into 0.35 ns inside a partition and 0.35 ns for
the spread of the four ``pclk`` arrivals and the top's registers about the
partitions' mean. The partition's own skew is 0.25 ns (run
pair_route_upright), and the skew across the whole block 0.429 ns at slow
and 0.117 ns at fast (run top_route_upright). The insertion is 3.114 ns at
slow and 1.240 ns at fast. Insertion and skew are measured by the project's
flat clock check on the hand-off netlists of both levels, with each
corner's parasitics extracted by the flow's corner rules, because the top's
own sign-off counts only its own registers. On the earlier floorplan they
were 3.431 ns and 0.482 ns at slow (run top_signoff_pass).

6.3 Spine paths
---------------

A path from a spine register to a partition pin can run from the west end of
the spine to the far edge of ``u_pair_d`` (3,015 - 50 = 2.97 mm), and the
decision path runs as far the other way. Every spine path closes in one
cycle, with no repeater stage (section 7.1). The budget of the spine wire is
derived below for a path into a partition.

================================================  ========
Item                                              Time
================================================  ========
period                                             8.00 ns
setup uncertainty                                 -0.24 ns
skew limit between the two registers              -0.70 ns
launch clock to output (``sg13g2_sdfrbp_1``)      -0.45 ns
partition's share, pin to register with setup     -2.50 ns
5% OCV on the remaining data path                 -0.20 ns
left for the spine wire and its repeaters          3.91 ns
================================================  ========

In the other direction the partition keeps 2.0 ns with its clock to output,
and the spine register needs about 0.35 ns of setup. With the same skew and
OCV that leaves about 4.5 ns. The delay of a repeated 3.3 mm wire was not
extracted on its own, so the 3.91 ns stays an estimate. At placement the
tightest path into a partition, to ``u_pair_d/in_tx``, had 3.2 ns of slack
(run top_place_first), and in flat timing of the routed top the worst setup
path lies inside a partition (run top_route_first).

6.4 Port budgets
----------------

The port delays of the specification count from the mean clock arrival at
the port registers, so insertion delay is not part of them. The time left
inside the block at slow is listed below. Every input also has a minimum
delay of 0.0 ns, held against the 0.05 ns hold uncertainty.

===========================  =========  ======  ===========  ===========  ===========
Ports                        Clock      Period  Delay        Uncertainty  Left inside
===========================  =========  ======  ===========  ===========  ===========
``rx_*``                     dsp_clk    8 ns     3.6 ns in   0.24 ns       4.16 ns
``tx_*``                     dsp_clk    8 ns     4.4 ns in   0.24 ns       3.36 ns
``dec_*``                    dsp_clk    8 ns     4.0 ns in   0.24 ns       3.76 ns
``out_*``                    dsp_clk    8 ns     2.8 ns out  0.24 ns       4.96 ns
``cfg_in_*``                 cfg_clk    20 ns    9.0 ns in   0.60 ns      10.40 ns
``cfg_out_*``                cfg_clk    20 ns    9.0 ns out  0.60 ns      10.40 ns
``pwr_stop``, ``pwr_lpi``    ref_clk    40 ns   18.0 ns in   1.20 ns      20.80 ns
``pwr_awake``                ref_clk    40 ns   18.0 ns out  1.20 ns      20.80 ns
===========================  =========  ======  ===========  ===========  ===========

The time left holds the port buffer, the short wire to the register at the
spine's end and its setup, or the clock to output and the wire out. The
transmit symbols have the least, 3.36 ns. Every port budget is met in the
top's sign-off. The outputs keep 2.37 ns at slow, and the ``dsp_clk`` port
registers lie within 0.12 ns of their mean arrival (run top_signoff_pass).

6.5 Pair reset
--------------

Each pair reset runs from its register above the partition's centre to the
reset pins of all its flops, the farthest about 1.79 mm away (363 um across,
1,327 um down and about 100 um in the spine), against 1.75 mm in release
1.0's outline. It must recover within one period, which leaves about
8.00 - 0.24 - 0.70 - 0.45 - 0.50 = 6.1 ns for the wire and its buffer
tree. The 0.5 ns of recovery time at the reset pins at slow is an estimate
for a slow reset edge. Removal is checked at fast against the same tree.

The pair resets meet recovery at slow with 2.97 to 4.67 ns to spare and
removal at fast with 0.50 to 1.23 ns in flat timing of the routed top (run
top_route_first). Inside the partition, recovery from the ``rst_n`` pin
meets the partition's input budget with 0.30 ns to spare (run
pair_signoff_pass).

6.6 IR drop and power
---------------------

The specification allows a static drop of 2.5% per rail. The partition's
grid hangs from its TopMetal1 pins, which the top feeds through TopMetal2, so
the drops of the two levels add. The 2.5% is split into 1.5% in a
partition and 1.0% in the top, which is 18 mV and 12 mV of the typical
1.20 V supply. The partition takes the larger share because it draws most of
the current through its thinner Metal5 and TopMetal1 straps, while the top's
TopMetal2 only carries the current across.

The measured drop and power on the workload run are listed below.

=====================  ==================  ====================
Figure                 Value               Run
=====================  ==================  ====================
partition drop         0.040% (0.48 mV)    pair_signoff_pass
top drop               0.32% (3.9 mV)      top_signoff_pass
partition power        48.4 mW             pair_signoff_pass
block power            210.4 mW            top_signoff_pass
=====================  ==================  ====================

The partition's power is taken at the typical corner, and 14.9 mW of it is
in the two SRAMs. The partition's drop is fed over the whole length of each
TopMetal1 supply pin, while the top feeds those straps through vias every
60 um, so it is slightly optimistic. The top's figures count each partition
at 48.44 mW, the power of run pair_signoff_pass.

7. Latencies and depths
=======================

7.1 Loop latency
----------------

The decision path has five register edges from ``dec_symbol`` to
``out_sample``: the top's east input register, the partition's input
register, the integrators, the restored sample register and the top's east
output register. A decision at the port in cycle 0 therefore first shows in
``out_sample`` in cycle 5, against a limit of 7 cycles, and the ``workload``
run measures 5 (run pair_signoff_pass). Because every spine path closes in
one cycle, no repeater stage is planned, and one would spend a cycle of the
2-cycle margin and move the relation of section 7.2.

7.2 Aligner depth
-----------------

The restored sample of a symbol is in the partition's output register from
cycle 6, counted from its sample at ``rx_sample``, and at ``out_sample`` in
cycle 7. With a decoder latency of D cycles from ``out_sample`` to
``dec_symbol``, its decision is at the port in cycle 7 + D and in the
partition's input register from cycle 9 + D. The aligner's last stage holds
the sample from cycle 6 + ``ALIGN_DEPTH``. The two meet when

``ALIGN_DEPTH = D + 3``

so ``ALIGN_DEPTH`` 28 matches a decoder latency of 25 cycles, and the
accepted range of 16 to 28 covers D = 13 to 25. Every pair has the same
stage count, so the four outputs stay aligned.

7.3 Wake
--------

The wake latency is counted from the cycle in which the stop request is first
seen low at the port to the first cycle with ``out_valid[x]`` high, and is
limited to 40 cycles. The budget gives the clock gate until cycle 30 and the
pipeline the rest. The structure takes the cycles listed below.

=====================================================  ===========
Step                                                   Cycles
=====================================================  ===========
capture in ``ref_clk`` (one period is 5 cycles)        up to 6
two-stage ``dsp_clk`` synchronizer                     up to 3
gate enable register                                   1
gate enable holds 1                                    by cycle 10
first ``pclk`` edge                                    1
five edges to the partition's output register          4
top's east output register                             1
first restored sample at the port                      by cycle 16
=====================================================  ===========

If the gate opens as late as its budget of cycle 30 allows, the first
restored sample leaves in cycle 36, which keeps 4 cycles of the limit. The
sample it carries was taken after the wake, because the partition's input
register takes its first sample at the first ``pclk`` edge. The ``stopwake``
run measures 12 cycles at worst over its 25 wakes of single pairs and of
low-power idle (run pair_signoff_pass), so the structural count of 16 is an
upper bound.

After the wake the pair takes ``in_dec_valid`` as 0 for ``ALIGN_DEPTH`` + 4
= 32 edges, so the decisions that answer samples from before the stop
never reach the integrators or the updates.

7.4 Command FIFO
----------------

The configuration stream has no backpressure. A table load brings four bytes
per word at one byte per ``cfg_clk`` cycle, so a command is captured at most
once every 4 cycles (80 ns). The ``dsp_clk`` side pops one command per 8 ns
cycle, ten times faster, so the FIFO never fills in steady state. Its depth
only has to cover the time for which the write side still counts an entry as
taken. That time is listed below.

==============================================================  ========
Step                                                            Time
==============================================================  ========
write pointer to the read side, two ``dsp_clk`` stages           24 ns
pop                                                               8 ns
read pointer back to the write side, two ``cfg_clk`` stages      60 ns
total                                                            92 ns
==============================================================  ========

Each synchronizer is counted at three cycles, one for the phase of the
asynchronous edge and two for its stages. 92 ns is less than 5 ``cfg_clk``
cycles, so with a push at most every 4 cycles the write side sees at most
two entries taken. Each command waits three ``cfg_clk`` cycles in its staging
registers before the push. That delays the pushes but keeps their spacing,
and since 3 cycles are fewer than 4, at most one command is staged at a
time. Counted with that one, three entries are needed, and eight leave five
spare.

While ``dsp_clk`` is lost nothing is popped. The clock-loss flag is set at
most 9 ``ref_clk`` cycles (360 ns) after the clock stops, three to see the
toggle's last change and six without a change, and reaches ``cfg_clk``
within 60 ns. In those 420 ns up to six more commands can be pushed, which
can just fill the FIFO. A command that finds the FIFO full is answered
REFUSED, so no word is lost without a report.

8. Scan
=======

Full scan uses ``sg13g2_sdfrbp`` flops in 20 chains. The top has four chains,
two on ``dsp_clk`` and one each on ``cfg_clk`` and ``ref_clk``. Each partition
has four chains. No chain crosses a clock domain or ends on a synchronizer's
first stage. Scan ports are declared in the RTL with outputs tied low, and
chains are stitched by location after global placement.

The chain lengths traced by the scan shift check (``make scan-sim``, seed
1) at the stitch checkpoint are listed below.

==============  ==========================  =====================
Chains          Flops each                  Domain
==============  ==========================  =====================
0, 1            541, 538                    ``dsp_clk`` of the top
2               775                         ``cfg_clk`` of the top
3               21                          ``ref_clk`` of the top
4x+4 to 4x+7    740, 740, 740, 737          ``pclk`` of pair x
==============  ==========================  =====================

The 20 chains hold 13,703 flops. One load of the longest chain takes
775 x 40 ns = 31 us at 25 MHz, and a partition chain 740 x 40 ns = 29.6 us.

9. Measured figures
===================

The figures that the plan left to be measured are listed below with the run
that measured each.

==================================  ===============  =======================  =========================
Figure                              Target           Measured                 Run
==================================  ===============  =======================  =========================
logic cells, partition and top      16,800, 9,000    9,058, 6,762             release_1_0
                                    (estimates)
partition utilization               53%              53.8%                    release_1_0
symbols per cycle                   at least 1.0     1.0                      release_1_0
loop latency                        at most 7        5                        release_1_0
wake latency                        at most 40       12                       release_1_0
``dsp_clk`` insertion delay         at most 4.6 ns   3.11 ns (slow)           release_1_0
skew                                at most 0.7 ns   0.43 ns (slow)           release_1_0
static IR drop                      1.5% and 1.0%    0.055% and 0.31%         release_1_0
power                                                48.8 mW, 212.2 mW        release_1_0
scan chain lengths                  about 750        737 to 740 (partition)   release_1_0
==================================  ===============  =======================  =========================

The figures below have no run of their own and remain estimates:

- the 210 signals of the spine's busiest cut (section 4.2)
- the delay of a repeated 3.3 mm spine wire, and so the 3.91 ns left for it
  (section 6.3)
- the 0.5 ns of recovery time at the reset pins (section 6.5)
- the structural wake count of 16 cycles (section 7.3)
- the 163 um by which the core would shrink at ``ALIGN_DEPTH`` 16
  (section 5.2)

Insertion and skew are the flat figures of the top and all four
partitions, on the hand-off netlists with each corner's parasitics of both
levels. Both levels passed their whole sign-off runs in run release_1_0,
one ``make signoff`` from a clean checkout.

10. RTL freeze
==============

The RTL is frozen at commit e826476. The frozen design and its outlines are
listed below.

=========================  ==================================================
Item                       Value
=========================  ==================================================
``ALIGN_DEPTH``            28 (decoder latency 25 cycles)
partition logic cells      9,012 at first synthesis (run pair_place_depth28)
top logic cells            6,762 (run top_signoff_pass)
partition outline          726.24 x 1,288.98 um, core 722.40 x 1,281.42 um
die outline                3,064.80 x 1,530.90 um
partition utilization      53.8% routed (run pair_route_upright)
=========================  ==================================================

The outlines were changed after the freeze, with the RTL unchanged, to
bring the die to 2:1 (section 4.4). One assertion was added to the RTL
after the freeze, at commit ec4bfa6, to check the staging guard of the
command bridge, which no port shows ("Listowel-BLW design review", section
5). It leaves the synthesized netlists as they were. The first frozen outlines were a
partition of 804.00 x 1,168.02 um and a die of 3,375.84 x 1,409.94 um.

A later change to the RTL needs a reason from a report, a review finding or
a failing test, given in its commit.

11. Release 1.1 ECO
===================

Release 1.1 adds RESET_SEEN (STATUS bit 4) to each pair's register bank by
a functional ECO on the routed top of release 1.0. The released RTL,
model, testbench and flow are not changed. The changes to them are patches
in ``eco/``, applied to a copy, and the layout is changed by five scripts
on the routed top, each with its own checkpoint. The ECO starts only once
the rebuilt release equals the checksums of release 1.0.

The logic is written from the change to ``blw_reg_bank``. In the flat
netlist a bank's address, write data and write strobes are the executor's
command registers, and a bank's read value reaches the result register
through the executor's select, so the shared decode stands beside the
command registers and the new term of the read value is ORed into bit 4 of
the result register's input. The paths from the command address to the
result register are the top's most critical (0.107 ns in release 1.0), so
the new logic reads every register through its complement output Q_N,
whose load does not slow Q.

The placement of the ECO is listed below.

=====================  ======================================================
Item                   Value
=====================  ======================================================
new cells              34: 18 shared, and 3 gates and a scan flop per bank
new flops              ``sg13g2_sdfrbp_1``, on the nearest clock leaf and
                       reset net of their bank with room under the fanout
                       limit of 8
scan                   after the nearest register of the bank on chain 0 or
                       1, whose lengths become 540 and 543
windows                one beside each bank, one beside the command
                       registers and one beside the result register, each
                       grown until its fill is twice its cells' width
released cells         locked while the new cells are legalized
hold                   checked on the new paths at both corners before the
                       route, and repaired only below the 0.10 ns margin
route                  wires removed from the nets on the new cells' pins
                       only, the other wires kept
=====================  ======================================================

The ECO was signed off as ``blw_top_eco`` in run release_1_1, with 34
cells added, none moved, removed or resized, and 116 nets routed again.

The ECO's scripts, patches and checksums remain at commit 30af965, from
which release 1.1 is built. Release 1.2 takes the change into the RTL.

12. Release 1.2 spare islands
=============================

Release 1.2 implements both levels again from the RTL with RESET_SEEN, and
adds islands of spare cells for metal-only changes. The islands are placed
by ``flow/spares.tcl`` after global placement, legalized with the rest in
the placement stage and fixed there. Their rules are listed below.

=====================  ======================================================
Item                   Value
=====================  ======================================================
island                 2 scan flops, 2 nand2, 2 nor2, a21oi, o21ai, nand3,
                       xor2, mux2, 2 inv_2, buf_4 and 4 tielo (7 loads
                       each at most), 284.9 um2
reach                  200 um Manhattan from every logic cell to a spare of
                       each gate kind and to a spare flop of its clock
margin                 14 um of the reach in the partition and 18 um at the
                       top are kept for legalization, since an island's
                       cells spread over about 20 um; kinds with one cell an
                       island take the middle of the island
partition              4 x 5 grid over the placed logic above the lowest 3%
                       of it, one island beside each SRAM's pins, and more
                       where a cell is out of reach: 28
top                    row of dsp_clk islands from edge to edge at a pitch of
                       2 x (200 - 18 - 101 - 3) = 156 um, where 101 um is
                       half the height of the spine's logic and pins, one
                       at the banks and the executor, and cfg_clk and
                       ref_clk islands where their logic is out of reach: 35
spare flop             clocked from the clock's root, reset from the nearest
                       synchronized reset net of its clock, on its clock's
                       chain by location
=====================  ======================================================

The partition's height follows from the islands' area. At the growth
measured on the first routed partition with islands (16.5% over the scan
netlist) and 53%, the partition would be 969,000 um2, over its goal of
965,000 um2, so it is sized for 53.5%. The core is 722.40 x 1,319.22 um, the
partition 726.24 x 1,326.78 um and the die 3,064.80 x 1,568.70 um (1.95:1).
The pins keep their edges and their order along each edge.

13. Release 1.3 metal-only ECO
==============================

Release 1.3 holds the clock-loss flag at 0 in scan mode with a change of
the routed top of release 1.2 that adds, moves and resizes no cell. The
partitions and the base layers of the whole die stay as released, and only
Metal1 to Metal3 and Via1 to Via2 of the top may change. The steps and
their rules are listed below.

=====================  ======================================================
Step                   Rule
=====================  ======================================================
start                  release 1.2 rebuilt by make and equal to
                       ``eco/release_1_2.sha256`` (netlists, routed DEFs,
                       GDS, LEFs and the partition's three Liberty views)
objects                found by query: the flag register by its output's
                       name, the nearest ref_clk island (within 200 um),
                       the nets of the ``scan_mode`` tree and their layers
gate                   D and not ``scan_mode``, from two spare kinds that
                       the island holds twice; an inverter and a nor2 where
                       a net of ``scan_mode`` itself qualifies, else a nand2
                       with the inverted ``scan_mode`` and an inverter
layers                 every net whose pins change lies within Metal1 to
                       Metal3 as released, and is routed again whole with
                       Metal3 as the top layer; antennas cured by metal
other nets             held exactly, as special wiring in a scratch session
                       from the edited DEF, with the new wiring spliced back
goals                  no cell added, removed, moved or resized, at most ten
                       nets routed again
masks                  found by comparing the two releases' GDS layer by
                       layer, and only the five allowed may differ
=====================  ======================================================

Every net of the ``scan_mode`` tree that carries the signal itself has long
runs on Metal4 and Metal5, so only the first inverter's output qualifies
and the gate is a nand2 and an inverter (run eco_metal).

14. Release 1.4 aligner
=======================

Release 1.4 implements both levels again from the RTL with a new aligner
that lowers the power of the block, with the ports, clocks, modes,
latencies, timing targets, outlines, LEFs and pins of release 1.3. The
shift register of 28 stages by 67 bits moved every bit in every cycle,
although each value is written once and read once. Its 1,876 flops and
their share of the clock tree took 21.9 mW of the partition's 50.8 mW (run
power_baseline).

14.1 Structure
--------------

From release 1.4 the aligner is a circular buffer with the same ports and
the same port-to-port behaviour from reset. Its parts are listed below.

======================  =====================================================
Part                    Function
======================  =====================================================
entries                 ``ALIGN_DEPTH`` - 1 = 27 registers of 67 bits
                        (``g_entry[i].data``), each clocked through its own
                        ``blw_clock_gate`` (``sg13g2_slgcp_1``, test enable
                        ``scan_en``)
write counter           ``write_index``, modulo ``ALIGN_DEPTH`` - 1, with its
                        one-hot decode ``write_select``
gate enable             ``write_select[i]`` or the pair in reset
read tree               AND-OR of every entry with its select bit, read in
                        the cycle in which the entry is written again
output register         ``aligned``, 67 bits
======================  =====================================================

The entry written in a cycle holds the value written 27 cycles earlier.
That value goes through the read tree into the output register at the same
edge, so the output register holds what the shift register's last stage
held, in every cycle from reset. Every register is reset by the pair reset,
so the outputs are 0 until the first value arrives. Every gate opens while
the pair is in reset, so that a gate-level run whose reset is low from time
0 clears every entry at its first clock edge (design review P1). In a stop
the pair's clock stands, and the counter holds with the rest. In shift
every gate is open and all flops shift as before. The read is one cycle
from register to register and needs no exception. The structure holds for
``ALIGN_DEPTH`` 16 to 28.

An entry's 67 flops see one clock edge in 27. Each cycle clocks one entry
and the output register, 134 flops against 1,876.

14.2 Layout
-----------

The q-only scan flop ``sg13g2_sdfrbpq_1`` takes the place of
``sg13g2_sdfrbp_1`` wherever ``Q_N`` is unused, which is every flop of the
partition and the top but the spare flops. It is 5.44 um2 smaller, which
gives 16,000 um2 of the partition back. The scan swap chooses the cell, and
the scan stitch, the floorplan check and the spare check take both kinds.

The placer puts the aligner bit-sliced along the data flow, with each bit
of all 27 entries together, so each entry's flops stand across the whole
aligner. The clock tree gives each gate a subtree of its 67 flops, with
clusters of up to 150 um (eight flops) and release 1.3's skew bound of
0.20 ns, which keeps the SRAMs' clock pins near the entries' and the whole
block's skew within 0.7 ns. The scan stitch keeps the flops behind one gate together in a
chain, so that few links cross between subtrees (a chain that jumped
between them needed a hold buffer on almost every link of the aligner).

The partition's area is set by the outline of release 1.3, which leaves no
room for growth. The measures that made the aligner fit are listed below,
with the routed utilization of the runs that decided them (run
pair_fit_1_4).

==========================================  ==================================
Measure                                     Effect
==========================================  ==================================
new aligner with ``sg13g2_sdfrbp_1``        58.2% after the tree
q-only scan flop                            -16,000 um2
flops of one gate kept together in a chain  1,560 hold buffers fewer on the
                                            aligner's scan links
clusters of 150 um                          about -2,200 um2 of clock tree
placement density 0.70 (from 0.62)          shorter aligner nets
synthesis at high effort                    about -1,000 um2 of logic
two pclk cycles for scan_en in the flow     about -2,700 um2 of ``scan_en``
                                            buffers
ties shared by neighbouring SRAM pins       -3,200 um2
routed                                      53.8% (53% within one point)
==========================================  ==================================

``scan_en`` is held constant by sign-off in ``func`` and ``shift`` (from
release 1.6 it is timed in ``capture``, section 16). The flow frees it so
that shift paths get hold repair, and then times it as a functional input
with the 2.5 ns budget of the pins, which built a fast tree to 3,000 pins.
It changes only between shift and capture on the 40 ns ``scan_clk``, whose
split of the period leaves it 12.5 ns inside the partition, so the flow
gives its paths two ``pclk`` cycles for setup and keeps hold at the first
edge. Sign-off reads neither line.

14.3 Power
----------

Each level's own configuration holds a goal on ``power_mw``, on the
workload run at the typical corner, 44.0 mW for ``blw_pair`` and 194.0 mW
for ``blw_top``, about 13% and 12% below release 1.3. The measured figures
are given in the release notes.


15. Release 1.5 clock trees
===========================

Release 1.5 implements both levels again from the RTL of release 1.4 and
gives the block's ``dsp_clk`` its margin back, with the function, ports,
outlines, LEFs, pins, timing targets, utilization and power of release
1.4. Release 1.4 reached an insertion of 4.19 ns and a skew of 0.68 ns at
slow. The tree builder had put part of the partitions' later latency on
the trunk that they share, and the west port registers hung at the end of
a long chain of small buffers (run clock_baseline_1_4).

15.1 Goals
----------

The goals of the release are listed below. The clock goals are judged at
slow by the clock check beside its limits, and the power goals by each
level's own configuration on the workload run.

==================================  ==========  ============  ============
Figure                              Goal        Limit         Release 1.4
==================================  ==========  ============  ============
``dsp_clk`` insertion, slow         3.9 ns      4.6 ns        4.19 ns
``dsp_clk`` skew, slow              0.50 ns     0.7 ns        0.68 ns
power per partition, typical        35.4 mW                   33.7 mW
power of the block, typical         159.0 mW                  151.4 mW
partition utilization               53%         54.0%         53.8%
==================================  ==========  ============  ============

The insertion goal is section 7's 4.6 ns less its 0.7 ns of margin. The
power goals are release 1.4's within 5%.

15.2 Top tree
-------------

The top's ``dsp_clk`` tree is laid out by the flow script
``flow/top/clock_tree.tcl``, which finds its objects by query. Its parts
are listed below.

======================  =====================================================
Part                    Placement and cells
======================  =====================================================
root                    the clock mux, moved to the ``dsp_clk`` pin, and a
                        buf_16 beside it
trunk                   a buf_16 at the middle of the four gates, and one
                        at the middle of each pair of gates (the arms), on
                        Metal4 and Metal5
taps                    a buf_8 four rows above each gate, driving the gate
                        and the branch of the spine over its partition
port branches           the west and east port registers, from the arms
branches                one buf_8 root at the middle of each region's
                        registers, a chain of buf_2 ahead of it, and a
                        tree below it with a skew bound of 0.15 ns
cfg_clk and ref_clk     a chain of buf_2 after each mux, and a tree below
======================  =====================================================

Every tap lies equally far from the root along the trunk, so the four
gates see the same arrival within the wires' differences. The partition's
timing view carries only its latest sink, so a tree balanced to it would
centre the top's registers on the gated entries (design review C3). The
partition's own flow therefore writes the arrival of its earliest and
latest sink behind the pclk pin, without derates, at slow, and the top's
flow delays every branch until the mean arrival of its registers meets
the middle of that span behind the mean pclk pin. The chains are built
under the shift constraints, in which ``scan_clk`` reaches every domain
through the muxes, so that ``cfg_clk`` and ``ref_clk`` meet the same
arrival in shift. No delay stands on the trunk. The trunk, the taps, the
chains and the branch roots are kept from later repair. A branch root of
more than eight loads, which the builder leaves in a compact region, has
its loads split in groups of eight. The layout's estimates misjudge the
trunk's long wires against the other domains' short ones by up to 0.1 ns
at fast, so the registers that take data from another domain in shift get
0.1 ns more hold margin while hold is repaired (run clock_top_tree_1_5).

15.3 Partition
--------------

The partition's tree is unchanged. Its share of 1.99 ns and its spread of
0.32 ns are inside section 7's 2.3 and 0.35 ns, and the SRAMs' clock pins
stay its earliest sinks (design review C2). Its utilization, hold cells
and power are therefore those of release 1.4 (design review C1).

16. Release 1.6 scan capture
============================

Release 1.6 makes scan capture a signed-off mode of both levels, with the
function, ports, outlines, LEFs, pins, clock goals, utilization and power
of release 1.5. In scan mode every clock root takes ``scan_clk``, so a
capture pulse clocks the ``dsp_clk``, ``pclk_a`` to ``pclk_d``,
``cfg_clk`` and ``ref_clk`` registers from one root. Up to release 1.5 a
capture between domains was timed in no mode, ``scan_en`` was held
constant in both modes, and capture through the chains was not simulated.

16.1 Capture mode
-----------------

Both levels have a third mode, ``capture``, with constraints of its own.
Its settings are listed below.

========================  =====================================================
Item                      Setting
========================  =====================================================
``scan_mode``             held at 1
functional clock pins     held at 0 (the top's ``dsp_clk``, ``cfg_clk``,
                          ``ref_clk``)
``scan_clk``              40 ns, 1.2 ns setup and 0.05 ns hold uncertainty,
                          5% derates (on the ``pclk`` port in the partition)
``scan_en``               an input on ``scan_clk``
``rst_n``, ``cfg_rst_n``  inputs on ``scan_clk``, so that recovery and
                          removal are checked at every reset pin
other ports               as in ``shift``
========================  =====================================================

Every input of the top, ``scan_en`` and both resets included, has 10 ns of
the period outside the block, and every output is strobed 10 ns before the
next edge. The partition keeps its shift split of 27.5 ns and 30.0 ns at
its pins. No false path, clock group or multicycle path is set in
``capture``, so the scan enable tree, the functional paths, the scan paths
and every crossing between domains are timed on the one clock. The clocks
item of sign-off counts only flip-flops as port registers, so the clock
gates, which clock well ahead of their flops, need no list of registers
clocked apart (run capture_baseline_1_5).

16.2 Repair
-----------

Release 1.5 passed ``capture`` as built, with its thinnest margin between
two trees on the command FIFO's entries into the executor, about 0.1 ns at
fast (run capture_baseline_1_5). The top's hold is repaired in
``capture`` after the tree and again on global routes, with 0.1 ns more
hold uncertainty on the 118 registers that take data from another domain,
the figure by which the estimates of the trunk and of the ``cfg_clk`` and
``ref_clk`` trees differ from extraction (run clock_top_tree_1_5). The
repair after the tree alone left that crossing at 0.096 ns at sign-off,
because the placement estimates put it 0.10 ns too high. The global
routes' estimate lies within 0.04 ns of sign-off, and the repair there
raised the crossing to 0.330 ns (run capture_margin_1_6).

The partition's capture paths are its functional paths at 40 ns, plus
``scan_en`` and the reset pins, so its layout scripts are release 1.5's and
``capture`` joins only its constraints and sign-off configuration.
Checksums of its netlists, routed DEF, GDS, LEF, timing views and
parasitics are compared with release 1.5's (``make partition-unchanged``).

16.3 Capture simulation
-----------------------

An own check (``make capture-sim``) loads all 20 chains of the hand-off
netlists with pseudo-random values, holds the data inputs at random
values, gives one capture pulse with ``scan_en`` at 0, and shifts the
response out while the next load goes in. The response is compared with a
reference evaluated from the synthesized netlists, into which each loaded
bit is written through the stitch's chain order. The clock gates follow
their loaded enables, the spare flops take their tied inputs where their
clock pulses, and the registers that depend on SRAM outputs are masked and
counted.

17. Release 1.7 derivative top
==============================

A second PHY gives the block a slot at most 1,560 um wide and 3,110 um
tall, with its equalizer to the west, its decoder to the east, and its
clocks, management and test signals arriving from the west. Release 1.7
adds a derivative for that slot, ``blw_top_2x2``: the RTL and synthesized
netlist of ``blw_top`` (release 1.6), four instances of release 1.6's
partition, and a top layout of its own. Its function, ports, clocks,
modes, constraints, port budgets, IR-drop share, layers and limits are
those of ``blw_top``; its outline, partition places, pins, grid, trees,
placement, scan stitch and routing are new. Both are the cell
``blw_top``, so a chip takes one of them.

The derivative departs from the specification's floorplan section, which
asks for a die of about 2:1 with the partitions in a row and the
configuration, requests and clocks on the north edge. That section
describes the first PHY's slot. The derivative's outline and edges are
this section's and its own locked limits' (``die_width_um`` at most 1,560,
``die_height_um`` at most 3,110, in place of the 2:1 die's area goal).
``blw_top`` keeps the specification's floorplan and its checks.
``blw_top`` and the partition are rebuilt in the same ``make signoff`` and
shown equal to release 1.6 by checksums (``make top-unchanged``, ``make
partition-unchanged``).

17.1 Arrangement
----------------

The partitions stand in two columns of two about a spine across the
middle of the die. The north row is mirrored about the x axis (MX), so
that its pins, on the partition's north edge, face south onto the spine;
the south row is upright (R0) with its pins facing north. The regions are
listed below in um, with the origin at the south-west corner.

=========================  ==============  ==============  =============  ======
Region                     x               y               Size           Turn
=========================  ==============  ==============  =============  ======
``u_pair_c``                  30 to   756     40 to 1,367  726 x 1,327    R0
``u_pair_d``                 777 to 1,503     40 to 1,367  726 x 1,327    R0
south channel                  0 to 1,533  1,367 to 1,387  1,533 x 20
spine                          0 to 1,533  1,387 to 1,720  1,533 x 334
north channel                  0 to 1,533  1,720 to 1,740  1,533 x 20
``u_pair_a``                  30 to   756  1,740 to 3,067  726 x 1,327    MX
``u_pair_b``                 777 to 1,503  1,740 to 3,067  726 x 1,327    MX
=========================  ==============  ==============  =============  ======

Each long edge of the spine carries 688 partition pins. No top signal
crosses a partition, because the partition's abstract obstructs every
layer up to TopMetal1 over its whole area, and TopMetal2 carries only the
supply. The flow takes the arrangement as a setting (``make
ARRANGEMENT=2x2``), and its floorplan, pin, grid and tree scripts find the
partitions, their ``pclk`` pins and their straps by query.

17.2 Sizes
----------

The die is 2 x 726.24 + 20 + 2 x 30 = 1,532.48 um wide, which the 0.48 um
site grid makes 1,532.64 um, with 20.16 um between the columns. Its
height is 2 x 1,326.78 + 2 x 20 + S + 2 x 40 um for a spine of height S,
in whole rows of 3.78 um. The tallest die within 3,110 um is 822 rows,
3,107.16 um, so S is at most 333.60 um with margins of 40 um at the north
and south edges. A spine of 336 um would round up to 823 rows, 3,110.94
um, over the slot.

The spine's height was set from the top's placed cell area by region in
release 1.6, measured by ``scripts/spine_density.tcl`` on its routed
database. Each pair's local logic (its register bank, clock gate, enable
and awake registers and reset register) is about 10,100 um2, and the
busiest region of ``blw_top``, the spine over ``u_pair_c``, holds its
cells at 50.4%. The whole top is 223,810 um2. Over the spine and its two
channels (1,532.64 x 373.60 um = 0.573 mm2) that is 39%, and a column of
the derivative, which holds two pairs' local logic, the pipelines of its
pairs and half of the shared logic, is expected at about that density
too. A spine of 250 um would already put the top at 50% on average, with
the west column, which holds the configuration decoder and bridge, above
it. The spine therefore takes the whole 333.60 um that the slot leaves.
Run top_2x2_place_first measured each column's halves at 41.8% and 41.0%
(west) and 30.8% and 29.6% (east) on the routed derivative.

17.3 Regions and pins
---------------------

The port registers are fenced at their ends of the spine, beside their
pins: the inputs of samples and transmit symbols at the west, and the
inputs of decisions and the outputs of restored samples at the east. Each
fence is as wide as its registers' synthesized area needs at 45%, and
leaves a strip of 15 um along the die's edge for the port buffers and the
clock roots: 50.4 um at the west and 51.8 um at the east. Each pair's
local logic is not fenced. It follows its partition's pins into its
column and its half of the spine. The configuration decoder, the command
bridge and the clock-stop controller are not fenced either. They settle by
connection between their pins in the middle of the west edge and the
register banks of all four pairs, from about x = 430 um (the decoder) to
960 um (the clock-stop controller). Fenced at the west end, they crowded
global routing at the fence's corner to 431% (run top_2x2_place_first).

The pins of each edge are listed below. Every signal pin lies within the
spine and its channels (1,366.78 to 1,740.38 um), on Metal3 and Metal5 in
turn, 1.68 um apart.

========  ==================================================================  ====
Edge      Ports                                                               Pins
========  ==================================================================  ====
west      ``rx_sample``, ``rx_valid``, ``tx_symbol``, ``cfg_in_*``,           188
          ``cfg_out_*``, ``pwr_*``, clocks, resets, scan
east      ``dec_symbol``, ``dec_valid``, ``out_sample``, ``out_valid``        113
north     none                                                                0
south     none                                                                0
========  ==================================================================  ====

Each edge lists its pins from north to south: the north pairs' samples
and symbols, the shared ports, then the south pairs'. On the west edge the
shared ports are the configuration stream, the resets, the stop and wake
ports, the four clocks and the scan ports, with ``dsp_clk`` on the spine's
middle line (y = 1,553.58 um) and ``scan_clk``, ``ref_clk`` and
``cfg_clk`` beside it. The pins span 1,390.62 to 1,704.78 um on the west
edge and 1,459.50 to 1,647.66 um on the east. The order is the committed
file ``flow/handoff/release_1_7/blw_top_2x2_pins.csv``, which the pin order
check holds.

17.4 Clock
----------

``dsp_clk`` enters at the west edge on the spine's middle line. Its root
mux stands beside the pin, and a trunk of ``sg13g2_buf_16`` runs along the
middle line to the point halfway between the two columns' taps (about x
= 690 um). Two equal arms reach a tap at each column's ``pclk`` x (314.9 and
1,061.3 um), and each tap drives the column's two clock gates, which face
each other across the spine two rows off their partitions' edges, and the
two pairs' register branches. The port registers' branches start at the
trunk's middle, so that both arms carry the same load. As in ``blw_top``,
each branch of the top's registers gets a chain of ``sg13g2_buf_2`` that
delays it to the middle of the partition's measured spread behind the
``pclk`` pins (``flow/top/clock_tree.tcl``, extended for the two-by-two
arrangement). ``cfg_clk``, ``ref_clk`` and ``scan_clk`` enter beside
``dsp_clk``.

The path from the pin to a gate is about 690 um of trunk, 373 um of arm
and 190 um from the middle line to the gate, about 1,250 um in all,
against about 1,370 um from ``blw_top``'s pin at x = 1,705.9 um on its
north edge to its outermost gates. Row V4 of the design review estimated 1,380 um
with the taps at the columns' centres; they stand at the ``pclk`` pins,
284.64 um from each partition's west edge, instead. The goals of release
1.5 stand: at slow, insertion at most 3.9 ns and skew at most 0.50 ns,
against limits of 4.6 and 0.7 ns.

17.5 Power grid, scan and repair
--------------------------------

TopMetal2 straps 8 um wide at a pitch of 60 um run east to west over the
whole die, onto the partitions' TopMetal1 pins and the spine's grid, with
the supply pins at the west and east ends (210 supply points). The straps
are half as long as in ``blw_top``, and the derivative's IR-drop check
gives 0.083% on VDD and 0.084% on VSS against the top's share of 1.0%
(0.29% in ``blw_top``, run release_1_7). The grid script of ``blw_top`` is therefore
kept: narrower or sparser straps would free nothing, since no signal uses
TopMetal2, and the chip's grid meets these straps at both edges.

The top's four chains are stitched again by location, and the partitions'
sixteen chains are unchanged. Hold is repaired in ``func``, ``shift`` and
``capture`` as in ``blw_top``, with 0.1 ns more uncertainty on the 118
registers that take data from another domain. Spare islands stand in rows
over each clock's logic: two rows of nine for ``dsp_clk``, one in each
half of the spine, two rows of five for ``cfg_clk`` and one row of four
for ``ref_clk`` (32 islands, 576 cells).

17.6 Measured figures
---------------------

The derivative's figures are listed below against its goals, from run
release_1_7.

==================================  ===============  =======================
Figure                              Goal or limit    Measured
==================================  ===============  =======================
die                                 1,560 x 3,110    1,532.64 x 3,107.16 um
                                    um at most
``dsp_clk`` insertion, slow         3.9 ns (4.6)     3.09 ns
``dsp_clk`` skew, slow              0.50 ns (0.7)    0.33 ns
``pclk`` pins, slow                                  1.08 to 1.10 ns
power of the block, typical         159.0 mW         148.4 mW
static IR drop, top                 1.0%             0.084%
busiest half of a column, routed    50.4%            41.8%
setup and hold slack, func          0 ns or more     1.410 ns (slow),
                                                     0.096 ns (fast)
capture hold and removal, fast      0 ns or more     0.112 and 0.148 ns
wire length                                          1,161,472 um
cell area of the top                                 214,286 um2
==================================  ===============  =======================

The insertion is 0.20 ns shorter than ``blw_top``'s, since the trunk and
arms from the west edge are shorter than those along a 3 mm spine, and
the wire length is a third shorter, which takes the block's power from
151.2 to 148.4 mW.

18. Release 1.8 memory self-test
================================

Up to release 1.7 the SRAMs had no production test beyond software
through the configuration port. Copy U can be written and read back word
by word, but copy C has no readback: testing it through the ports needs a
table load and a stream of samples for every word and pattern, read back
through the restorer's rounding, and words 225 to 255 of copy C are never
read by cancellation. Nothing tests the macros at speed. Release 1.8 adds
a March test in each partition, started and read through the register
bank, and builds the partition, ``blw_top`` and ``blw_top_2x2`` again from
RTL in their released outlines. The register, the start rule and the
run's cycles are given in "Listowel-BLW interface and function", sections
4.10 and 5.3.

18.1 Controller
---------------

One controller, ``blw_mbist``, stands in each partition on ``pclk``
behind a clock gate that opens only for a run. It applies March C-
({any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)}) to
both copies at once, first with alternating columns (0x5555_5555 and its
inverse) and then with solid words, so that a run that finds no fault
leaves every word at zero, as after the clear. A run is 2 x 10 x 256
operations, one a cycle, plus four idle cycles after each element: 5,168
cycles, 41.3 us at 125 MHz. All four pairs can run at once.

The controller drives the macros through their functional inputs as one
more source beside cancellation, the update and the table request. Every
``*_BIST_EN`` stays 0, so no guard cycle around a change of the BIST
inputs is needed, and the test also covers the paths that the function
uses. The sources are listed below.

=======================  ====================================================
Access                   Path
=======================  ====================================================
reads of copy U          the table request's issue stage, in its address mux
writes of both copies    the request path: the write word enters stage A
                         through a mux and reaches port B at the third edge
reads of copy C          port A's address mux, in front of cancellation's
                         address, with its read enable
compare                  copy C's word register and copy U's raw word
                         register, in stage B, against the expected word
=======================  ====================================================

The four idle cycles after an element let the request path drain, so no
read of a run meets a write of the same address in flight, no word is
forwarded, and every compare reads the macro itself. The element and
background registers cannot change before the last read of an element is
compared. The wrapper's collision assertion sits on the macro's ports and
covers every source.

While a run is active the partition answers as during the clear:
corrections are zero, update cycles are not valid for the table or the
gain, and table requests are refused. Two registers mark the run's cycles
two stages on, for the zero correction and for the refusal at stage B.
The executor at the top accepts a start only under the conditions of table
access and of its bank (TBL_ADAPT and GAIN_ADAPT at 0, the clear ended,
the update pipeline idle, no run active), and answers BUSY otherwise. A
packet holds one command, so the bank's view of those conditions is never
older than the partition's.

18.2 Pins and area
------------------

The partition has 17 new pins, placed by
``scripts/pin_order_successor.py`` into the widest gap among the register
and status pins of the north edge, on Metal2 at x = 570.72 to 586.08 um.
Every pin of release 1.1 keeps its edge, layer and place, and the file
``flow/handoff/release_1_8/blw_pair_pins.csv`` succeeds release 1.1's as
the partition's pin order.

Release 1.7 left 2,299 um2 of cell area below 54.0%, the top of the
utilization check's window around the specification's 53%. The
controller has 33 registers (31 in ``blw_mbist`` and two in the
canceller) and adds about 3,800 um2 of cells after the scan swap. The
first build reached 54.05%. The controller was then made smaller by
taking its compare flag from the request path and counting the idle
cycles on its address, and the partition's global placement, still
weighted by timing, no longer buffers the netlist before cells have
legal places. That buffering had moved the routed area by up to 3,000
um2 between nearly equal builds. The partition now routes at 53.33%,
6,397 um2 below 54.0%, with 35 spare islands, since the islands' reach now
also covers both L-shaped paths of each net (run pair_fit_1_8). The
outline is not grown. No region was set for the controller: the placer
put it beside the table request path, along the east side of the logic
just above copy U, and not in the south band between the two SRAMs where
this section first placed its sequencer. The band holds the SRAMs' pin
drivers and clock branches.

18.3 Levels
-----------

Every level is built again from RTL, because the partition's pins, LEF and
netlists change. ``blw_top`` keeps its row, and the derivative its two by
two arrangement, with release 1.7's floorplans, trees, grids and scripts.
The top's placement now puts each synchronizer's first stage beside its
second, after the derivative's stop synchronizer was buffered over 324 um.

The checks that hold a level to an earlier release's files are based
again on release 1.8, because each must fail on the new partition:

================================  ==================  ==================
Check                             Up to release 1.7   From release 1.8
================================  ==================  ==================
``make handoff-unchanged``        release 1.5's list  release 1.8's list
``make partition-unchanged``      release 1.6's list  release 1.8's list
``make top-unchanged``            release 1.6's list  release 1.8's list
partition's pin order             release 1.1's file  release 1.8's file
================================  ==================  ==================

Both tops keep their pin order files, since the top's ports do not change.

18.4 Measured figures
---------------------

The figures of the three levels are listed below against release 1.7's,
from run release_1_8, at slow for setup and fast for hold.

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

The controller's 33 registers and their logic take 3,026 um2 of each
partition and 0.04 mW of its 33.95 mW in the workload, in which its clock
gate stays closed. The partition's setup slack fell from 0.195 to 0.130 ns
on the restorer's gain multiply, which flat timing across the levels puts
at 0.017 ns, with the derates on the top's part of the clock path; the
top's sign-off reads the same figure as the partition view's minimum
period at ``pclk``.

19. Release 1.9 mends
=====================

Release 1.9 mends the two faults of rows X1 and X2 of the design review
and builds the partition, ``blw_top`` and ``blw_top_2x2`` again from RTL
in their released outlines, floorplans, trees and grids. No pin moves, so
both abstracts without their antenna lines and both pin orders stay
release 1.8's, and the checksum lists of the partition and ``blw_top`` are
written again from the new build.

19.1 Mends
----------

The clear gets an 8-bit address register of its own, which counts from
the release as the port B address register did, so ``sts_clearing`` keeps
cycles 1 to 256. Port B takes the clear's write only while no self-test
runs. A run outlasts the clear (5,168 against 256 cycles) and can end only
by completing or by a pair reset, which restarts the clear, so the clear
never writes after a run that it yielded to, and the run's last elements
leave every word at zero.

The decoder's tag register keeps its ``rst_n``-only reset and loads one
more than the tag of each command that the FIFO's staging pushes. A
decoder register, cleared with the decoder, remembers whether a packet
has begun since the decoder's reset: a packet takes the previous packet's
tag plus one, and the first packet after a decoder reset takes the tag
register. A command of a dropped packet can still be pushed up to two
cycles after ``cfg_rst_n`` falls, and the decoder releases two edges after
``cfg_rst_n`` rises, so the tag register is read with that push's tag
taken in, and the first packet's tag is newer than every tag still
queued. At most 13 tags are queued or under way (eight FIFO entries,
three staging stages, the command executing and the response in its
handshake), so the 4-bit tag never wraps onto one of them.

19.2 Layout
-----------

The mended netlist places differently, and the partition's spare reach
needs 37 islands, so the outline's area estimate plans 37 (35 before).
``blw_top``'s layout passes sign-off's parasitics item without release
1.8's re-tie of one spare input, which leaves the route stage for
``eco/release_1_8/``.

19.3 Measured figures
---------------------

The three levels of run release_1_9 are listed below beside release 1.8,
at slow for setup and fast for hold, in ns unless given otherwise.

==================================  ===================  ===================  ===================
Figure                              ``blw_pair``         ``blw_top``          ``blw_top_2x2``
                                    1.8 / 1.9            1.8 / 1.9            1.8 / 1.9
==================================  ===================  ===================  ===================
setup, func                         0.130 / 0.252        1.064 / 0.950        1.407 / 1.426
hold, func                          0.097 / 0.072        0.100 / 0.045        0.013 / 0.061
minimum period at ``pclk``                               0.017 / 0.242        0.017 / 0.242
setup, capture                      7.530 / 7.631        19.280 / 20.327      19.101 / 18.799
hold, capture                       0.134 / 0.126        0.123 / 0.120        0.106 / 0.117
removal, capture                    0.240 / 0.214        0.137 / 0.171        0.114 / 0.123
flat setup, func, slow                                   0.017 / 0.242        0.017 / 0.242
flat hold, func, fast                                    0.085 / 0.075        0.085 / 0.075
``dsp_clk`` insertion, slow                              3.01 / 2.86          2.84 / 2.67
``dsp_clk`` skew, slow                                   0.31 / 0.35          0.31 / 0.30
power, typical (mW)                 33.95 / 33.67        152.6 / 151.2        149.6 / 148.5
static IR drop                      0.036% / 0.065%      0.30% / 0.29%        0.09% / 0.09%
cell area (um2)                     315,693 / 316,190    229,865 / 226,816    215,837 / 214,896
utilization                         53.33% / 53.38%
wire length (um)                    845,110 / 838,601    1,825,523 /          1,211,377 /
                                                         1,819,089            1,199,987
placed instances                    15,330 / 15,253      13,914 / 13,530      12,350 / 12,383
spare islands                       35 / 37              35 / 39              33 / 34
==================================  ===================  ===================  ===================

The partition's cell area grew by 497 um2 for the clear's address
register and the reach's two more islands, and it routes at 53.38%. The
partition's setup and the flat setup of the restorer's gain multiply
recovered to 0.252 and 0.242 ns, and the thinnest margin moved to the
hold of a scan port into a partition at fast, 0.045 ns in ``blw_top``.
