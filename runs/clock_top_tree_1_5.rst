.. ===========================================================================
.. clock_top_tree_1_5.rst : the top's designed dsp_clk tree
.. ===========================================================================

=========================
Run clock_top_tree_1_5
=========================

Run clock_baseline_1_4 found the top's share of release 1.4's insertion in
two places: delay that the tree builder put on the trunk shared with the
partitions, and a chain of small buffers to the west port registers. This
run replaces the builder's top tree by one laid out in the flow
(``flow/top/clock_tree.tcl``, "Listowel-BLW plan", section 15.2) and
builds the top seven times on the unchanged partition of release 1.4, each
with eight threads. Each build was judged on the flat clock check of the
routed levels (``make clock-check``), and on the flow's own timing report
of the routed top. The partition was not rebuilt.

1. Builds
=========

The builds are listed below with the change that each one made and what
it showed. Insertion and skew are the clock check's figures at slow. The
shift hold is the worst in shift mode at fast in the flow's routed report.

=====  ======================================  =========  =======  ==========  ==============================
Build  Change                                  Insertion  Skew     Shift hold  Outcome
=====  ======================================  =========  =======  ==========  ==============================
1      trunk, taps and delayed branches        3.291 ns   0.397    -0.006 ns   two branch roots over the
                                                          ns                   fanout limit, shift hold missed
2      trunk estimated on Metal4 and Metal5,   3.307 ns   0.401    0.031 ns    kept
       large branch roots split                           ns
3      port branches from the arms, not the    3.295 ns   0.375    0.024 ns    kept
       outer taps                                         ns
4      nets between delay buffers routed as    3.294 ns   0.377    0.053 ns    kept; sign-off PASS, hold
       any other                                          ns                   0.016 ns in shift at fast
5      trunk at double width and spacing       3.305 ns   0.387    0.028 ns    no gain, dropped
                                                          ns
6      trunk held to Metal3 and Metal4         3.282 ns   0.361    -0.011 ns   estimate worse, dropped
                                                          ns
7      crossing registers get 0.1 ns more      3.302 ns   0.369    0.115 ns    kept; sign-off slack 0.948 ns
       hold margin in shift repair                        ns                   setup, 0.097 ns hold
=====  ======================================  =========  =======  ==========  ==============================

Every build met both goals (3.9 and 0.50 ns) and both limits at both
corners. At fast, build 7 gives 1.351 ns and 0.141 ns.

2. Build 1
==========

The trunk ran from the root mux, moved to the ``dsp_clk`` pin, through a
buf_16 to the middle of the four gates (x = 1,456 um), then to the middle
of each pair of gates (704 and 2,200 um), and to a buf_8 tap four rows
above each gate. Each region's registers got a buf_8 root at their middle,
a tree from the builder below it, and a chain of buf_2 above it. The
chains were grown in rounds until each region's mean arrival met the
target under the shift constraints, 3.373 ns at slow: 142 buffers in all,
about 0.098 ns each. The flat check gave:

.. code-block:: text

   PASS clock slow dsp_clk insertion 3.291 ns (limit 4.6), skew 0.397 ns (limit 0.7), 13227 sinks
   goal clock slow dsp_clk insertion 3.291 ns, goal 3.90 ns: met
   goal clock slow dsp_clk skew      0.397 ns, goal 0.50 ns: met
   PASS clock fast dsp_clk insertion 1.338 ns (limit 4.6), skew 0.142 ns (limit 0.7), 13227 sinks

The pclk pins arrived at 1.22 to 1.30 ns (1.87 to 1.91 ns in release
1.4), and the top's registers between 3.03 and 3.13 ns, inside the
partitions' 2.90 to 3.29 ns. Two faults showed in the routed top.

.. code-block:: text

   clock_branch_west4346/X                   8     14     -6 (VIOLATED)
   clock_branch_east4344/X                   8     13     -5 (VIOLATED)
   -0.006   slack (VIOLATED)   u_pair_reset.divider[3] -> u_power_ctrl.u_clock_toggle_sync.first_stage (shift, fast)

The port regions are compact, so the builder made one level of 14 and 13
clusters under their roots. The hold miss is a crossing from ``dsp_clk``
to ``ref_clk`` that is timed only in shift. Routed, the top's ``dsp_clk``
registers arrived 0.19 ns before the ``cfg_clk`` and ``ref_clk`` registers
at slow (3.225 against 3.412 and 3.401 ns), where the estimates had put
them together. The estimates took the trunk's long nets at the clock wire
values, 3.6 to 3.9 times the resistance of Metal4 and Metal5 on which they were
routed, so the pclk pins came out 0.18 ns earlier than estimated.

3. Builds 2 to 4
================

Build 2 held the trunk's nets to Metal4 and Metal5 (``set_net_routing``),
which the estimates then use, and split a branch root of more than eight
loads into groups of eight along the spine. The estimated pclk arrival in
shift fell from 1.606 to 1.347 ns, against about 1.42 ns routed, and the
fanout misses were gone. Build 3 moved the port branches from the outer
taps to the arms: the outer taps had driven a third load, a long wire, and
arrived 0.05 ns after the inner ones, with a slower edge into their gates.
The pclk pins then spread by 0.058 ns in place of 0.086 ns. Build 4 kept
the nets between the delay buffers off the trunk's layers, which they had
taken over from the tap nets, so that the short nets did not climb to
Metal4 and Metal5 through stacks of vias.

Build 4 passed a whole sign-off run of the top (``signoff run
signoff/blw_top.toml``, 24 minutes, 32 checks) with setup 0.911 ns and
power 151.09 mW, but hold stood at 0.016 ns in shift at fast:

.. code-block:: text

   u_power_ctrl.stop_request[3] (ref_clk branch, clock 1.266 ns)
     -> u_pair_gate_d.u_stop_sync.first_stage (dsp_clk, clock 1.516 ns)   0.0160 slack (MET)

Routed, the ``dsp_clk`` registers now came 0.14 ns after ``cfg_clk`` at
slow and 0.08 ns at fast, the other way round from build 1.

4. Builds 5 to 7
================

Build 5 gave the trunk double width and spacing, to cut the coupling to
the spine's buses that the estimates leave out. The offset stayed (0.17 ns
at slow), so the rule was dropped. Build 6 held the trunk to Metal3 and
Metal4, whose values are nearer the extracted ones. The estimate then put
the pclk pins 0.26 ns late, and the routed top missed hold in shift by
0.011 ns, so build 7 went back to Metal4 and Metal5.

The estimates misjudge the trunk's long wires against the other domains'
short ones by up to 0.1 ns at fast in either direction, and no layer
setting removed that. Build 7 therefore keeps the branches centred as
before and gives the registers that take data from another domain in
shift (118 of them, found by their fanin) 0.1 ns more hold uncertainty
while hold is repaired in shift after the tree. Sign-off's slack and
electrical checks then passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   figures: setup_slack_ns=0.94843 hold_slack_ns=0.097309
   hold_slack_shift_fast_1p32V_m40C_ns: 0.105263

5. Not done
===========

The partition's tree was not changed, since its share (1.99 ns with the
gate's slower edge at its pin) and spread (0.32 ns) fit the plan's split.
The delay chains are made of buf_2, which track the partition's buffers
across corners. A delay cell would have needed fewer cells, but was not
tried.
