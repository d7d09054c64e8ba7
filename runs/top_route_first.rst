.. ==========================================================================
.. top_route_first.rst : first routed top on the pair's final views
.. ==========================================================================

===================
Run top_route_first
===================

The top was taken from its placement to GDS by ``make top`` (commit
1d22ed4) on the pair's final views of the routed partition, and checked by
``make flat-timing``, ``make clock-check`` and ``make utilization``. Each
stage was timed one mode and corner a session, at slow_1p08V_125C and
fast_1p32V_m40C, with the uncertainties and 5% derates of the constraints.
Placement and global route use estimated wires, the detailed route the
extracted parasitics.

Clock tree
==========

The first tree was built under the functional constraints. It balanced
dsp_clk to the partitions, but left cfg_clk at 1.3 ns and ref_clk at 0.7 ns
of insertion against 2.6 ns for dsp_clk. In shift, where scan_clk drives all
three through the clock muxes, the outputs of the ref_clk domain then
missed hold by 1.45 ns at slow against the mean arrival of every register:

.. code-block:: text

   Startpoint: u_power_ctrl.u_awake_sync.second_stage[2]$_DFF_PN0_
   Endpoint: scan_out[3] (output port clocked by scan_clk)
              -1.446   slack (VIOLATED)

The tree is now built under the shift constraints, so that one tree on
scan_clk balances the registers of the three domains and the four gates
together, and timing is repaired under the functional ones. The gate, its
enable register, the pair reset register and its scan mux of each pair
are placed above the partition's ``pclk`` and ``rst_n`` pins first. The
flat clock check reads the insertion listed below.

=========  =====  ===============  ===============
Part       Sinks  Slow, ns         Fast, ns
=========  =====  ===============  ===============
top         1079  2.161 to 2.354   0.911 to 0.978
u_pair_a    2961  2.393 to 2.551   1.017 to 1.089
u_pair_b    2961  2.401 to 2.559   1.017 to 1.089
u_pair_c    2961  2.358 to 2.516   1.001 to 1.074
u_pair_d    2961  2.402 to 2.560   1.017 to 1.089
=========  =====  ===============  ===============

Insertion is 2.56 ns and skew 0.40 ns at slow (1.09 and 0.18 ns at fast),
against 4.6 and 0.7 ns. The top's registers arrive about 0.24 ns before
the partitions' mean at slow. The tree balances them to the partition's
insertion as its timing view gives it (``max_clock_tree_path`` of 0.95 to
1.2 ns at slow), while the partition's own figures give 1.16 to 1.32 ns.
The views of the partition are written after an extraction that does not
reach the timer, so their arcs carry no wire delay. The offset stays within
the 0.35 ns that the plan gives the top about the partitions' mean.

Outputs in shift
================

Flat timing counts the shift outputs from the mean arrival of every
scan_clk register, the partitions' flops included, which arrive later than
the top's own view of them shows. ``cfg_out_start`` missed hold by 3 ps at
fast in flat timing while the top's own timing gave it 0.109 ns. A hold
margin of 0.25 ns on every shift path closed it, but with 1,714 hold
buffers, most of them on the chains. The run now pads only the outputs
short of 0.20 ns of hold in shift, with one delay cell each (128 outputs).

Routing
=======

The first detailed route left 8 shorts between north pins and VDD. The
grid drops a via stack from each TopMetal1 strap onto the rail at the north
edge, with pads on Metal2 to Metal5, and 8 pins lay under such pads. The
clock tree stage now moves those pins along the edge to free tracks.

Global route with the adjustments of 0.65 on Metal2 and 0.5 on Metal3
left 2,949 gcell edges over the adjusted capacity, most of them on Metal3
in the spine above ``u_pair_b``. With 0.5, 0.3, 0.15 and 0.1 on Metal2 to
Metal5 it left 113 edges, each with free tracks, and no real overflow. A
diode stands beside each of the partitions' 884 inputs and each of the
489 gate inputs that a partition output drives (1,373 in all).

Stages
======

The figures of each stage are listed below, setup at slow and hold at the
worse corner, in functional mode and in shift. Placement is timed at slow
alone with ideal clocks.

==============  ==========  ==========  ==========  ==========  =========  =====
Stage           Setup func  Hold func   Setup       Hold        Cell area  Rows
                (ns)        (ns)        shift (ns)  shift (ns)  (um2)      used
==============  ==========  ==========  ==========  ==========  =========  =====
placement       2.702       0.177       --          --          203,004    21.1%
clock tree      2.344       0.052       1.648       0.050       210,048    21.9%
global route    1.436       0.069       1.315       0.032       219,818    22.9%
detailed route  1.090       0.049       1.719       0.049       219,818    22.9%
==============  ==========  ==========  ==========  ==========  =========  =====

The detailed route has no violation by the router's checker and no
antenna violation by the technology's rules. The routed top has 12,635
cells without fill: 474 clock buffers, 290 port buffers, 234 hold cells,
128 output delay cells in shift and 1,373 diodes.

Flat checks
===========

Both levels' final netlists were linked, the top's parasitics read and the
partition's read under each instance's path.

=================  ===============================================  ======
Check              Figure                                           Result
=================  ===============================================  ======
flat func slow     setup 0.376 ns, hold 0.200 ns                    PASS
flat func fast     setup 2.860 ns, hold 0.048 ns                    PASS
flat shift slow    setup 1.719 ns, hold 0.181 ns                    PASS
flat shift fast    setup 5.409 ns, hold 0.029 ns                    PASS
clock slow         insertion 2.560 ns, skew 0.399 ns                PASS
clock fast         insertion 1.089 ns, skew 0.179 ns                PASS
utilization        51.4% against 53% within one point               FAIL
=================  ===============================================  ======

The worst setup of flat timing lies inside the partition and equals its
own. The pair resets, from their register above each partition to the
reset pins inside it, meet recovery and removal as listed below.

=========  ==================  =================
Partition  Recovery, slow, ns  Removal, fast, ns
=========  ==================  =================
u_pair_a   3.79                0.82
u_pair_b   4.67                0.50
u_pair_c   3.63                0.89
u_pair_d   2.97                1.23
=========  ==================  =================

In the partition's parasitics, 73 drivers of each instance whose nets
reach its pins are read without their own wire, because the two levels'
files both describe those nets.

Not checked
===========

The utilization of the routed partition misses the target, and its
outline belongs to the partition's flow. The first whole sign-off of the
top and the strict antenna deck on its GDS are recorded in run
top_signoff_first.
