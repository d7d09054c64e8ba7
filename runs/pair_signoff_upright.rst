.. ===========================================================================
.. pair_signoff_upright.rst : whole sign-off of the upright partition
.. ===========================================================================

===================================
Run pair_signoff_upright (blw_pair)
===================================

The whole sign-off of the partition with upright SRAMs (run
pair_route_upright, commit 41db49c) gave SIGNOFF PASS. It ran with eight
jobs and ``--record`` in about 12 minutes. The verdict line is below.

::

    SIGNOFF PASS blw_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first whole run on the build without the Metal5 straps (commit 1778f51)
failed only its record check, on the wire length of the new floorplan
(564,770 um against 612,600 um recorded), since it ran without
``--record``. Every other check passed, DRC and LVS of the rotated SRAMs
among them.

1. Figures
==========

The main figures of the run are listed below beside those of run
pair_signoff_pass, the partition with flat SRAMs.

=========================  ==================  ===================
Figure                     pair_signoff_pass   pair_signoff_upright
=========================  ==================  ===================
outline (um)               804.00 x 1,168.02   726.24 x 1,288.98
die area (um2)             939,088             936,109 (goal 965,000)
utilization                53.6%               53.8%
placed cells               13,851              13,862
setup slack, slow          0.279 ns            0.316 ns
hold slack, fast           0.088 ns            0.088 ns
``pclk`` latency, slow     1.05 ns             1.27 ns
wire length                612,599 um          570,787 um
static IR drop             0.040%              0.055% (0.66 mV)
power on the workload      48.4 mW             48.8 mW
DRC, LVS                   clean               clean
=========================  ==================  ===================

The hold slack of 0.088 ns at fast is at an SRAM data input, after a repair
aimed 0.15 ns above zero. Setup slack at typical is 0.985 ns. In shift mode
setup is 7.53 ns and hold 0.135 ns at fast.

2. Notes
========

The function checks ran on the testbench of that commit: 28 of 30 mutants
and 16 of 20 control mutants caught, with the survivors listed in the
design review. Density was not checked, since fill and the density rules
are left to the chip.
