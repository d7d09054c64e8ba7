.. ===========================================================================
.. release_notes.rst : release 1.0 of the block
.. ===========================================================================

============================
Listowel-BLW release notes
============================

1. Release 1.0
==============

Release 1.0 delivers Listowel-BLW, the four-pair baseline-wander and
nonlinear echo compensator of a 1000BASE-T PHY, as the hardened top
``blw_top`` in IHP SG13G2 at 125 MHz. The top is 3,064.80 x 1,530.90 um and
holds four ``blw_pair`` partitions of 726.24 x 1,288.98 um, each with two
two-port SRAMs, under a spine that carries the configuration decoder, the
register banks, the clock-stop and reset controller and the pipelines
between the ports and the partitions.

The release figures come from run release_1_0: one ``make signoff`` from a
clean checkout of commit 2148f92, which rebuilt both levels from the
RTL to GDS, ran the sign-off command on each and then the project's own
checks.

2. Delivered
============

The block is delivered as the repository at the release commit and the
views that ``make handoff`` builds from its routed databases. The files are
listed below. "Listowel-BLW integration notes", section 3, describes each.

======================================  ==================================================
Item                                    Content
======================================  ==================================================
RTL                                     SystemVerilog of both levels, ``rtl/``
testbench and reference model           ``tb/`` and ``model/``
constraints                             functional and scan shift mode of each level
flow                                    synthesis, floorplan, power grid, scan, placement,
                                        clock tree, routing, GDS and views of each level
sign-off configuration                  ``signoff/`` with the locked limits of each level
GDS                                     ``blw_top.gds``, the partitions merged
LEF                                     ``blw_top.lef``
Liberty                                 ``blw_top_slow.lib``, ``blw_top_typ.lib``,
                                        ``blw_top_fast.lib``
netlists                                ``blw_top.v`` and ``blw_pair.v``
parasitics                              each level at slow, typical and fast
constraints for the chip                ``blw_top.func.sdc`` and ``blw_top.shift.sdc``
pin order                               ``blw_top_pins.csv``
======================================  ==================================================

3. Results
==========

The results of run release_1_0 are listed below against the
specification. Flat timing, insertion and skew are the project's own
checks, on the hand-off netlists of both levels with each corner's
parasitics. The other figures are the sign-off command's.

=================================  ===============  ==========================================
Requirement                        Limit            Result
=================================  ===============  ==========================================
clock                              125 MHz          met at slow, typical and fast, both modes
throughput per pair                1 symbol/cycle   1.000 symbol/cycle
loop latency, decision to output   at most 7        5 cycles
wake latency                       at most 40       12 cycles
setup slack                        0 ns or more     partition 0.316 ns, top 0.107 ns (slow)
hold slack                         0 ns or more     partition 0.088 ns, top 0.059 ns (fast)
flat setup and hold                0 ns or more     0.177 ns and 0.046 ns
``dsp_clk`` insertion              at most 4.6 ns   3.11 ns (slow), 1.24 ns (fast)
skew, top and partitions           at most 0.7 ns   0.43 ns (slow), 0.12 ns (fast)
partition utilization              53%              53.8%
static IR drop                     1.5% and 1.0%    partition 0.055%, top 0.31%
DRC and LVS                        clean            clean at both levels
outline                            about 2:1        2.00:1, 3,064.80 x 1,530.90 um
die area goal                      4,850,000 um2    4,691,902 um2
partition area goal                965,000 um2      936,109 um2
power on the workload              (none)           212.2 mW
=================================  ===============  ==========================================

The block holds 68,446 placed instances (four partitions of 13,862 and the
top's 12,998) against the estimate of 76,000. The design is 9,058 logic
cells per partition and 6,762 at the top, against estimates of 16,800 and
9,000, with ``ALIGN_DEPTH`` at 28. Nothing was added to reach the
estimates.

4. Known limitations
====================

- The block has no metal fill, and the PDK's density rules were not run.
  Both are left to the chip (integration notes, section 10).
- Capture through the scan chains is not simulated, and no ATPG was run.
  Shift is simulated through all 20 chains.
- The static IR drop is computed on the workload's average power. Dynamic
  drop was not computed.
- The SRAMs are black boxes to DRC and LVS.
- Seven mutants survive the function checks within their bars. None can
  show at the ports ("Listowel-BLW design review", section 4).
- The top's ``dsp_clk`` trunk takes about 0.05 ns more than its share of
  the insertion budget, within the budget's margin (plan, section 6.2).

5. Open items
=============

Nothing is pending at release 1.0: ``signoff/pending`` is empty.
Both levels passed the sign-off command's release bars (``signoff run
--release``) on the build of run release_1_0, with every main figure
within 2% of the recorded one (run release_1_0, section 4).
