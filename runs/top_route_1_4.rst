.. ===========================================================================
.. top_route_1_4.rst : the top's setup on the spine after routing
.. ===========================================================================

====================
Run top_route_1_4
====================

The partition of release 1.4 has a later clock (2.14 ns of insertion at
slow against 1.39 ns), so the top's tree now delays its own registers by
about 4.2 ns to meet it. The top was rebuilt on the new partition's views
with release 1.3's flow, and its timing moved. This run is the series of
top builds from commit 7312a0e to commit e9e2a3f, each with eight or six
threads, and the sign-off runs of ``slack`` and ``electrical`` on them.

1. The miss
===========

The first build met setup by 0.378 ns on global routes, and missed it by
0.230 ns once routed (the flow's own report on the nominal parasitics).
With repair on global routes aimed 0.6 ns above setup, it met 0.606 ns on
global routes, 0.178 ns routed, and sign-off gave:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.27248 ns (at least 0),
     u_cmd_exec.command_address[5]$_DFFE_PN0P_/Q to u_cmd_exec.result[7]$_DFFE_PN0P_/D;
     5 of 4709 endpoints miss, by 0.6398 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer1236/X 328.2 fF (at most 300)

Every miss is in the executor's result mux, which gathers the register
banks of the four partitions along the spine. Its cells are the smallest
of their kinds (``a22oi_1`` into 113 fF, ``nand4_1`` into 72 fF, slews of
1.4 ns), and ``rebuffer1236`` is a ``buf_1`` that drives 1.23 mm to the
``out_sample[61]`` register.

2. Cause
========

The estimate that repair works on fell short of the routed load. On the
routed top the estimate from the global routes and the extracted load at
nominal RC of four nets on the failing path were:

==================  ==========  =========
Driver              Estimated   Extracted
==================  ==========  =========
``_06824_`` inv_2   0.137 pF    0.249 pF
rebuffer1643 buf_1  0.074 pF    0.130 pF
rebuffer2163 buf_1  0.086 pF    0.109 pF
``_07234_`` nand2   0.071 pF    0.098 pF
==================  ==========  =========

The difference is 1.3 to 1.8 times, mostly coupling between the wires of
the spine's buses, and sign-off's slow corner adds 1.12 times on top.

3. Tries
========

The tries are listed below, with the flow's routed slack at slow (nominal
parasitics) and sign-off's verdict where it was run.

=========================================  ========  ========================================
Try                                        Routed    Sign-off
=========================================  ========  ========================================
release 1.3's flow                         -0.230    not run
repair on global routes to 0.6 ns          0.178     setup -0.272 ns, one load over
repair again on the routed top, on wires   not used  repair estimated from the placement
extracted at slow                                    instead (EST-0328), was taken back, and
                                                     removed the wires of 4,530 nets
wires longer than 600 um buffered          -0.034    not run
capacitance taken 1.6 times for slew,      0.967     slack PASS, capacitance 319.9 fF
load and setup repair
and wires longer than 800 um buffered      0.886     slack PASS, electrical PASS
=========================================  ========  ========================================

The last two rows are the flow of commit e9e2a3f: on global routes, slew,
load and setup are repaired with every layer's capacitance taken 1.6
times and no wire longer than 800 um, and hold is repaired on the plain
estimate. The repair on global routes aims 0.6 ns above setup, for what
detailed routing takes beyond the estimate.
