.. ==========================================================================
.. pair_place_first.rst : first placement of the pair partition
.. ==========================================================================

===========================================
Run pair_place_first and pair_place_depth28
===========================================

The pair partition was taken from the first complete RTL through
synthesis, floorplan, scan swap, power grid, global placement, scan
stitching and detailed placement (``make place-pair``), and timed at
slow_1p08V_125C with the functional constraints, 5% derates, 0.24 ns of
setup uncertainty and ideal clocks. The run was repeated after
``ALIGN_DEPTH`` moved from 24 to 28. Both runs were made from a clean
export of the commit in the table.

Outline
=======

The plan sized the partition at 800 x 1,400 um from an estimate of 16,800
cells. The first synthesis gave far fewer, so the floorplan now derives the
height from the netlist: cell area, the growth of each flop to
``sg13g2_sdfrbp_1`` and an 18% share for the clock tree and repair, with
the SRAMs, over 53%.

=========================  ===============  ===============
Figure                     ALIGN_DEPTH 24   ALIGN_DEPTH 28
=========================  ===============  ===============
cells after synthesis      9,072            9,202
logic cells                8,873            9,012
flops                      2,688            2,957
cell area, synthesis       193,997 um2      205,412 um2
scan growth                53,648 um2       59,017 um2
core                       800 x 1,145 um   800 x 1,191 um
cell area, placed          263,384 um2      281,961 um2
utilization, placed        49.7%            49.8%
=========================  ===============  ===============

Placed utilization stays below the 53% that the routed database must
reach, which leaves the tree and hold repair about 3 points.

Timing
======

Both runs meet the slow corner. The ten worst endpoints of the second run
are listed below.

==============================================  ========  ============================
Endpoint                                        Slack     Path
==============================================  ========  ============================
``u_input.level_phase0[*]`` RESET_B (recovery)  0.48 ns   ``rst_n`` pin, 1.5 ns of tree
``u_input.table_address[3]``                    0.52 ns   ``in_tx`` pin through logic
``u_restorer.gain_product[34]``                 0.57 ns   14 x 34 bit product
``u_monitor.square[25]``                        0.69 ns   square of the error
``u_restorer.ungained_sum[28]``                 0.70 ns   one-cycle integrator U
``u_restorer.gain[*]``                          0.70 ns   gain update
``u_canceller.stage_b_raw[28]``                 0.74 ns   SRAM read, 5.4 ns of macro
==============================================  ========  ============================

The product ``gain_product`` takes 6.84 ns of logic from ``error_sum``,
and the integrators 6.7 to 6.9 ns from the registered leak shift, so the
partition has about 0.5 ns before the clock tree, its skew and the
extracted wires. The table address is formed from the ``in_tx`` pins
before their register, against the interface's rule that every input goes
straight to a register; it takes 1.36 ns of the 2.5 ns input budget.

Checks
======

``make ci-place`` passed in both modes: no unconstrained endpoint, no
query that matched nothing, both SRAMs fixed inside the core on the grid
with no rows under them, and every supply pin on its net.
``make ci-place-fails`` made that check fail on a spoiled copy of the
global placement (``tests/cases/placed_bad.tcl``): a query that matches
nothing, outputs without a delay, copy C unfixed, off the grid, over rows
and over copy U, and a VDD pin off its net. ``make check-floorplan``
passed, and ``make check-floorplan-fails`` made it fail with 10 findings on
the spoiled copy of ``tests/cases/floorplan_bad.tcl``. The netlist of
global placement proved equal to the RTL with ``scan_en`` at 0
(``make equiv-pair``). The early
sign-off checks (lock, sdc, constrained, exceptions) passed on the placed
DEF.

Not checked
===========

Clock tree, hold at the fast corner, routing, DRC and IR drop were not
run. The hold figure above is with ideal clocks and is no measure yet.
