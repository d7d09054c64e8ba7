.. ===========================================================================
.. top_2x2_place_first.rst : first placements of the derivative top
.. ===========================================================================

==========================
Run top_2x2_place_first
==========================

The derivative ``blw_top_2x2`` is release 1.6's synthesized top in a die of
1,532.64 x 3,107.16 um, with the four partitions two by two about a spine
333.60 um tall (``make ARRANGEMENT=2x2``, build folder
``build/flow/top_2x2``). The partitions, their pins and views are release
1.6's. Four floorplans were placed and judged at global placement or
global route before any was routed for sign-off. The builds used
``THREADS=8``; each took under a minute from floorplan to global route.

1. Fenced local logic
=====================

The first floorplan kept each pair's local logic (register bank, clock
gate, enable and awake registers) to a region 480 um wide in its half of
the spine, and the west port registers with the configuration decoder,
bridge and clock-stop controller to a region 240 um wide at the west end.
A region is a fence for the placer: its rows take its own cells only, so
the regions took 438,000 um2 of the spine's 573,000 um2, and the placer
was left 104,000 um2 for the other 85,000 um2 of cells.

.. code-block:: text

   [INFO GPL-1002] Placed Cell Area            85189.7119
   [INFO GPL-1003] Available Free Area        104150.1982
   [INFO GPL-1004] Minimum Feasible Density        0.8180 (cell_area / free_area)

The other cells were packed at 82% into what was left, so the floorplan
was dropped at global placement, and the local logic is no longer fenced.

2. Port regions 240 um wide
===========================

The second floorplan fenced the port registers alone, at both ends over
the spine's height, as ``blw_top`` does (240 um). It placed and routed
cleanly: overflow 2 at global route, 0 violations after detailed route.
Three faults were found on the way, each fixed in the flow.

- The root mux of ``dsp_clk`` and the buffer of ``scan_clk`` stood 170 um
  and 580 um from their pins, which lie inside the west fence. The mux then
  drove 92 fF and the ``pclk`` pins arrived at 2.06 ns in ``shift`` at slow
  (1.35 ns in ``blw_top``). Each end region now leaves a strip of 15 um
  along its edge free for the port buffers and clock roots, after which the
  ``pclk`` pins arrived at 1.26 ns.
- One net, ``scan_in[19]``, broke the antenna rule on TopMetal1 after
  detailed routing (ratio 368 against 200), which the repair on global
  routes had not foreseen. The route stage now repairs antennas and routes
  again when the detailed route leaves a violation; ``blw_top`` has none,
  so its route is unchanged.
- Sign-off's LVS and DRC found the mirrored north row one partition height
  too low in the GDS: the DEF reader placed the partitions while their cell
  was still empty, so an MX instance lost its outline's height. The GDS
  merge now moves each turned block by the corner of its LEF outline.

The cell area by region, from ``scripts/spine_density.tcl``, is given
below, with ``blw_top`` of release 1.6 beside it. The west and east
regions reach from the die's edge over the port regions, and each pair's
region is its column's half of the spine with the channel beside it.

=========================  ==============  ==============  =============
Region                     2x2, placed     2x2, routed     blw_top, routed
=========================  ==============  ==============  =============
west end                   9.9%            16.9%           21.2%
east end                   10.0%           14.1%           21.7%
``u_pair_a`` (north-west)  48.4%           50.9%           29.3%
``u_pair_c`` (south-west)  49.6%           51.4%           50.4%
``u_pair_b`` (north-east)  42.2%           45.1%           48.3%
``u_pair_d`` (south-east)  40.4%           43.4%           19.8%
=========================  ==============  ==============  =============

The west column's halves stood above the busiest region of ``blw_top``
(50.4% routed), against the plan's rule for the spine's height. The spine
is already as tall as the slot allows, so the fenced ends were the lever:
they held 10% to 17% while the columns took the rest.

3. Decoder and bridge fenced at the west end
============================================

The plan places the configuration decoder, the command bridge and the
clock-stop controller at the west end beside their pins. The third
floorplan fenced them there with the west port registers, in a region as
wide as their synthesized area needs at 45% (313.6 um). Global route then
stopped with congestion.

.. code-block:: text

   Total           715986        206239           28.80%            21 /  5 / 8106
   [INFO GRT-9011] Tightest area (288.0, 1339.2) (316.8, 1368.0) um: 431% of what detailed routing can fill; 1.4% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 1772201 um

The tightest gcells lie at the fence's south-east corner, where the
decoder's buses to all four register banks and the buffers that repair
pushed out of the fence meet the pins of ``u_pair_c``. Wire length grew
28%. The fence was dropped: these blocks follow their pins by connection
instead, and settle between the west end and the middle of the die.

4. Port regions sized by their registers
========================================

The fourth floorplan, which is the one built since, fences only the port
registers, each region as wide as its registers' synthesized area needs at
45%, plus the strip along the edge: 50.4 um at the west (109 registers,
5,340 um2) and 51.8 um at the east (113 registers, 5,536 um2). Spare
islands stand in rows over each clock's logic (32 islands, 576 cells).

=========================  ==============  ==============
Region                     placed          routed
=========================  ==============  ==============
west end                   39.3%           64.3%
east end                   38.3%           55.4%
``u_pair_a`` (north-west)  39.7%           41.8%
``u_pair_c`` (south-west)  39.1%           41.0%
``u_pair_b`` (north-east)  28.5%           30.8%
``u_pair_d`` (south-east)  27.9%           29.6%
=========================  ==============  ==============

Each pair's local logic (about 10,000 um2) stands in its column and its
half of the spine, and the columns' halves stay below the busiest region
of ``blw_top``. The ends are dense but narrow: they hold the port
registers, their input buffers, the clock roots and the hold cells of the
ports. Global route left no overflow, and the tightest gcell is at 100% of
what detailed routing can fill.

.. code-block:: text

   Total           686157        162473           23.68%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (604.8, 1670.4) (633.6, 1699.2) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 1396412 um

At placement, with ideal clocks, the worst setup path is the input budget
of ``tx_symbol[10]`` into its register (3.001 ns, the port's 4.4 ns budget
taken), and the worst hold path the relock reset into
``u_pair_gate_c.awake`` (0.734 ns). The spine's middle third from x = 1,150
um east holds little logic, as the picture shows, since every input enters
at the west edge.

.. figure:: ../doc/images/blw_top_2x2_placed.png
   :width: 320
   :alt: placed derivative, the spine between the two rows of partitions

   Placed derivative, floorplan 4 (``make ARRANGEMENT=2x2 picture-top-placed``)

5. Not done
===========

The floorplans of sections 1 and 3 were judged at global placement and
global route and never routed. The density figures of section 2 come from
a build whose scripts were then changed, so they cannot be rebuilt from a
commit.
