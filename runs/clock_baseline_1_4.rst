.. ===========================================================================
.. clock_baseline_1_4.rst : dsp_clk of release 1.4, by sink group
.. ===========================================================================

=========================
Run clock_baseline_1_4
=========================

Release 1.4 is signed off with ``dsp_clk`` insertion 4.19 ns and skew
0.68 ns at slow, against 3.10 and 0.39 ns in release 1.3. This run reads
both routed levels of release 1.4 (the hand-off netlists and parasitics
of run release_1_4, and the top's routed DEF) with the extended clock check
``scripts/clock_check.tcl``, before any tree was changed. The same check
was also run on release 1.3's routed levels for comparison; it fails there
only because release 1.3 has no gated aligner entries to group.

.. code-block:: text

   make clock-check   (CHECK_* defaulting to the release_1_4 build)
   PASS clock slow dsp_clk insertion 4.189 ns (limit 4.6), skew 0.680 ns (limit 0.7), 13227 sinks
   goal clock slow dsp_clk insertion 4.189 ns, goal 3.90 ns: missed
   goal clock slow dsp_clk skew      0.680 ns, goal 0.50 ns: missed
   PASS clock fast dsp_clk insertion 1.659 ns (limit 4.6), skew 0.225 ns (limit 0.7), 13227 sinks
   PASS clock slow scan_clk insertion 4.545 ns, skew 0.680 ns, 14045 sinks (figures only)
   PASS clock fast scan_clk insertion 1.805 ns, skew 0.225 ns, 14045 sinks (figures only)

The extended check was seen failing on two bad inputs, the partition's
parasitics eight times heavier (limits) and a top DEF without the west
port registers (sinks without a region):

.. code-block:: text

   make clock-check-fails
   FAIL clock func slow: insertion 8.610 ns over 4.6 ns
   clock check failed on a partition with heavier parasitics, as it must
   FAIL clock func slow: 97 sinks or groups without an arrival, such as rx_sample_q[0]$_DFF_PN0_/CLK: not placed in build/flow/checks/top/bad/blw_top_no_west.def
   clock check failed on a top DEF without the west port registers, as it must

1. Arrival by sink group
========================

The table below gives the arrival of every sink group at both corners, in
ns from the ``dsp_clk`` pin. The top's registers are grouped by where they
are placed, and a partition's pclk pin is read at its first cells.

=============================  ======  ============================  ============================
Group                           Sinks  Slow (earliest, latest)       Fast (earliest, latest)
=============================  ======  ============================  ============================
top west ports                    111  3.704, 4.189                  1.506, 1.659
top spine over u_pair_a           157  3.704, 3.942                  1.506, 1.558
top spine over u_pair_b           245  3.839, 4.025                  1.546, 1.584
top spine over u_pair_c           330  3.823, 4.027                  1.530, 1.585
top spine over u_pair_d           177  3.702, 3.862                  1.506, 1.557
top east ports                    103  3.702, 3.866                  1.507, 1.568
pclk pins (a, b, c, d)              8  1.909, 1.872, 1.877, 1.895    0.783, 0.774, 0.766, 0.779
partition SRAM clock pins          16  3.509, 3.587                  1.434, 1.467
partition gated entries          7236  3.688, 3.861                  1.487, 1.567
partition other registers        4852  3.551, 3.800                  1.446, 1.557
=============================  ======  ============================  ============================

Behind its pclk pin the partition spans 1.637 to 1.952 ns at slow (share
1.952 ns, spread 0.315 ns), inside its 2.3 ns and 0.35 ns. The skew of
0.680 ns runs from u_pair_b's SRAM clock pin (3.509 ns) to a west port
register (4.189 ns). The top's registers are centred at about 3.87 ns,
which is the partition's latest sink (the view's ``max_clock_tree_path``)
and not its middle (3.68 ns).

2. The path to the latest sink
==============================

The latest sink is ``rx_sample_q[5]``, a west port register. Its clock
path from the pin (lines from the check's report, slow):

.. code-block:: text

   0.158    0.158 ^ u_dsp_clock_mux.u_cell/X (sg13g2_mux2_1)
   0.147    0.305 ^ clkbuf_0__00578_/X (sg13g2_buf_8)
   ...      ...     eight more buffers along the spine, 110 to 150 um apart
   0.146    1.489 ^ clkbuf_10_0__f__00578_/X (sg13g2_buf_8)
   0.128    1.617 ^ clkbuf_11_0_0__00578_/X (sg13g2_buf_4)
   ...      ...     fourteen more buffers of fanout 1
   0.357    3.598 ^ clkbuf_25_0_0__00578_/X (sg13g2_buf_1)    59 fF
   0.333    3.931 ^ clkbuf_26_0__f__00578_/X (sg13g2_buf_2)
   0.253    4.185 ^ clkbuf_leaf_7__00578_/X (sg13g2_buf_4)

The path to the partition's gate shares the first eleven buffers, then
takes a leaf buffer (1.601 ns), the gate (1.745 ns) and a buffer after it
(1.909 ns at the partition's pin).

3. Where the top's time went
============================

The top's share grew from 1.71 ns in release 1.3 to 2.27 ns (insertion
less the partition's latest sink). It splits in two parts.

* The pclk pins arrive 0.35 ns later than in release 1.3 (1.91 against
  1.56 ns). Release 1.3 reached gate a's clock pin at 1.256 ns through
  nine buffers after the mux, five of them buf_16. Release 1.4 reaches it
  at 1.601 ns through eleven, four of them buf_2. The tree
  builder balanced the top's registers to the view's later latency (1.92
  against 1.40 ns behind the pin) and put part of that delay on the trunk
  that the partitions share. The buffer distance of 150 um sets the
  trunk's pitch in both releases.
* The west port registers lag the other top registers by 0.32 ns. Their
  branch leaves the shared trunk at x = 486 um and runs to the west edge
  as a chain of sixteen single-fanout buffers, whose last two (buf_1 and
  buf_2) drive the wire into the port region with slews of 0.38 and
  0.15 ns. The spread of every other region is 0.16 to 0.24 ns.

The gate cells stand right above the pclk pins in both releases (gate a
at x = 332 um, d at 2,578 um), so their placement is not a cause. The
root mux stands 200 um west of the ``dsp_clk`` pin (86 um in release 1.3).

4. What followed
================

The top's tree is designed by the flow script ``flow/top/clock_tree.tcl``
(run clock_top_tree_1_5): a trunk of its own from the pin to the gates,
with the top's registers on branches that are delayed to the middle of
the partition's spread. The partition's tree is unchanged, since its
share and spread are inside the plan's split.
