.. ===========================================================================
.. release_1_4.rst : the release run of release 1.4
.. ===========================================================================

=================
Run release_1_4
=================

Release 1.4 is a new implementation of both levels from the RTL with the
aligner as a clock-gated circular buffer ("Listowel-BLW plan", section
14). The release run is one ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` from a clean clone of commit acf1c05 with an empty build
folder. It built both levels from the RTL to GDS, ran the sign-off command
on the partition and on the top, and ran the project's own checks. It
ended with exit 0 after 46 min 11 s (2,771 s). The sign-off command's release bars
(``signoff run --release``) were then run on each configuration on the
same build.

1. Verdicts
===========

The closing lines of the two sign-off runs and of the release bars, in
that order, are below. The release bars compared every figure with the
recorded one (record 17 of 17 items for the partition, 18 of 18 for the
top).

.. code-block:: text

   SIGNOFF PASS blw_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS blw_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS blw_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blw_top: 32 passed; not applicable: frozen, rebuilt

The record check wrote 15 figures of each level to ``runs/signoff.csv``.
The top's faults check caught all 16 planted faults, fault eco_scan_flag
of release 1.3 among them, and its levels check read the partition's
verdict. The own checks closed with these lines:

.. code-block:: text

   xprop: PASS on the RTL
   xprop: PASS on build/handoff/blw_top.v build/handoff/blw_pair.v
   scan: four states, PASS, 4 chains over 3024 shift cycles
   scan: four states, PASS, 20 chains over 3164 shift cycles
   PASS flat func  slow setup WNS   0.466 TNS     0.000  hold WNS   0.202 THS     0.000  (58516 register data pins)
   PASS flat func  fast setup WNS   2.376 TNS     0.000  hold WNS   0.082 THS     0.000  (58516 register data pins)
   PASS flat shift slow setup WNS   3.599 TNS     0.000  hold WNS   0.162 THS     0.000  (58516 register data pins)
   PASS flat shift fast setup WNS   6.274 TNS     0.000  hold WNS   0.080 THS     0.000  (58516 register data pins)
   PASS clock slow dsp_clk insertion 4.189 ns (limit 4.6), skew 0.680 ns (limit 0.7), 13227 sinks
   PASS clock fast dsp_clk insertion 1.659 ns (limit 4.6), skew 0.225 ns (limit 0.7), 13227 sinks
   PASS utilization u_pair_a 53.8% (target 53%, within 1 point)
   spares: PASS pair, 30 islands, 540 spare cells, reach within 200.0 um on route.odb
   spares: PASS top, 31 islands, 558 spare cells, reach within 200.0 um on route.odb
   PASS view check: 0 figures off by more than 0.02 ns
   PASS handoff check (views model): no negative slack in the views, every model arc within 20 ps of flat timing
   PASS release check: flow/pair/views/blw_pair.lef equals the release's
   PASS release check: flow/handoff/pins/blw_pair_pins.csv equals the release's
   PASS release check: handoff/blw_top.lef equals the release's
   PASS release check: handoff/blw_top_pins.csv equals the release's
   PASS pin order blw_pair: north edge, 344 signal pins as in the release
   aligner-checks: PASS, every run of the bench with the aligner's checks bound

The floorplan checks of both levels passed every item, and both
outlines are release 1.3's to the hundredth of a micron. The LEFs are
compared without their ``ANTENNA`` lines, which give each pin's antenna
areas from the level's own wiring and so changed (3,166 lines in the
partition's LEF and 2,309 in the top's). The pin orders are release 1.3's
byte for byte.

2. Power before and after
=========================

The power of both levels on the workload run at the typical corner, by
unit and by group, is listed below from ``scripts/power_breakdown.py`` on
the sign-off folders of runs release_1_3 (the ECO'd top) and release_1_4.
A unit holds its registers, clock gates and the unnamed cells that reach
them most; the clock tree is its own row (run power_baseline, section 1).

=============================  ===========  ===========
Unit or group (mW)             Release 1.3  Release 1.4
=============================  ===========  ===========
``u_input``                    2.547        2.190
``u_restorer``                 4.153        3.652
``u_canceller``                3.825        3.092
``u_aligner``                  17.171       5.268
``u_monitor``                  0.910        0.852
SRAMs                          14.872       14.866
clock tree                     6.929        3.402
ports and spare islands        0.385        0.393
partition                      50.791       33.714
partition: clock network       6.996        3.533
partition: registers           25.630       11.495
partition: combinational       3.293        3.820
partition: macros              14.872       14.866
partition: leakage             0.0045       0.0045
top's own units and ports      13.647       12.612
top: clock tree                4.171        3.946
four partitions                203.166      134.858
block                          220.984      151.416
top: clock network             4.196        3.970
top: registers                 9.775        8.861
top: combinational             3.848        3.727
=============================  ===========  ===========

The partition saves 17.1 mW (34%), 11.9 mW of it in the aligner and 3.5
mW in the clock tree, and the block 69.6 mW (31%), against goals of 44.0
and 194.0 mW. Combinational power grew by 0.5 mW, the write bus that now
fans out to 27 entries and the read tree.

3. Clock gating, area and timing
================================

The clock-gating figures, the area and the clock of the partition are
listed below. The average enable is each gated clock's toggle rate over
the root's, from the workload's activity.

===================================  ===============  ===============
Figure                               Release 1.3      Release 1.4
===================================  ===============  ===============
clock gates                          16               43
flop clock pins behind a gate        530 of 3,013     2,339 of 3,022
                                     (17.6%)          (77.4%)
average enable per gated flop        0.640            0.175
average enable per gate              0.616            0.254
cell area                            320,840 um2      319,790 um2
delay cells (``dlygate``)            341, 5,392 um2   291, 4,643 um2
hold cells                           1,077            472
utilization                          53.9%            53.8%
insertion at slow, partition         1.388 ns         1.916 ns
clock pins' spread, partition        0.233 ns         0.289 ns
``dsp_clk`` insertion, block (slow)  3.10 ns          4.19 ns
``dsp_clk`` skew, block (slow)       0.39 ns          0.68 ns
setup and hold, partition            0.228, 0.082 ns  0.195, 0.087 ns
setup and hold, top                  0.624, 0.054 ns  0.862, 0.087 ns
===================================  ===============  ===============

The block's skew of 0.68 ns is within 0.02 ns of its limit. The
partition's clock pins spread by 0.29 ns, and the top's own registers by
0.49 ns, mostly its input registers on the west edge, which its tree
reaches last.

4. Not run or not checked
=========================

CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed at commit
98154c4 in 20 min 8 s, beside the top's release bars on the same machine.
Scan capture is not simulated, dynamic IR drop is not computed, and the
LEFs' antenna lines are not compared with release 1.3's. The aligner's
delay-cell count of run power_baseline has no counterpart in release 1.4,
whose aligner has no stage-to-stage paths.
