.. ==========================================================================
.. top_place_first.rst : first placement of the top
.. ==========================================================================

=======================================
Run top_place_first and top_place_ports
=======================================

The top was synthesized with ``blw_pair`` as a black box, and placed with
the four partitions as blocks from the pair's abstract of run
pair_place_depth28 (``make place-top``). It was timed at slow_1p08V_125C
with the pair's slow Liberty view, ideal clocks, 5% derates and the
uncertainties of each clock.

Floorplan
=========

The partitions stand along the south with 20 um channels, and the spine
takes the north 180 um. With the partition at 804 x 1,198 um the die is
3,376 x 1,440 um, against the plan's 3,360 x 1,640 um for a partition of
1,400 um.

=======================  ===========================
Figure                   Value
=======================  ===========================
cells after synthesis    7,465
logic cells              6,811
flops                    1,875
cell area, placed        206,911 um2
spine rows used          21.5%
chains                   540 and 539 on dsp_clk, 775 on cfg_clk, 21 on ref_clk
=======================  ===========================

Timing
======

The worst setup slack is 2.71 ns, on ``u_cmd_exec`` in ``dsp_clk``. The
tightest paths into a partition run from the west input registers to
``u_pair_d/in_tx`` (3.2 ns of slack), whose required time is early because
the pair forms its table address before its input register. Each crossing
and the resets meet their 8 ns bound with more than 3 ns to spare.

Checks
======

``make ci-place-top`` passed in both modes, and ``make check-floorplan-top``
passed. The early sign-off checks of the top passed once the scan ports of
the pairs had their budgets written per chain: a generated clock has no
period while the constraints are read, so the first try gave those ports a
zero delay. The first early run also called the pair's view typical only;
the abstract stage now writes slow, typical and fast views.

Port registers
==============

In the first run the timing-driven placer pulled the west input registers
of ``rx_sample`` up to 890 um into the spine, toward the partitions that
read them, where the plan puts them at the west end beside their pins.
Run top_place_ports keeps the port registers in regions 240 um wide at
each end of the spine.

==============================  ===============  ===============
Figure                          top_place_first  top_place_ports
==============================  ===============  ===============
``rx_sample_q`` x range         303 to 892 um    35 to 222 um
``out_sample`` registers x      2,675 to 3,027   3,136 to 3,292
worst setup slack               2.71 ns          2.45 ns
tightest path into a partition  3.2 ns           3.2 ns
==============================  ===============  ===============

The utilization column of ``runs.csv`` gives, for the top, the density of
its own cells in the spine's rows.

Not checked
===========

The top's timing rests on the pair's placed abstract, before its clock
tree, so the pair's clock latency is not in it. The scan ports of the
pairs are not timed in shift, because the pair's views are written in the
functional mode. Clock tree, routing and IR drop were not run.
