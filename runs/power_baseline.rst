.. ===========================================================================
.. power_baseline.rst : power and area of release 1.3 by unit and group
.. ===========================================================================

===================
Run power_baseline
===================

Release 1.3 of Listowel-BLW is signed off at 221.0 mW on the workload run at
the typical corner (1.20 V, 25 C), with 50.8 mW in each of the four
partitions and 17.8 mW in the top. Release 1.4 replaces the aligner of
``blw_pair``, a shift register of 28 stages by 67 bits (``u_aligner.stage``,
1,876 scan flops), by a clock-gated circular buffer. This run measures where
the power and the area of release 1.3 go, as the baseline of release 1.4,
counts the delay cells that the shift register needs, and restates the new
aligner's area against the room that the locked outline leaves.

The run read only the sign-off output of run release_1_3 (commit 1cfb945,
the clean release build): the partition's folder ``blw_pair`` and the
released top ``blw_top_eco``, whose power folder exists. The rebuilt top
``blw_top`` was read once more as a cross-check and gives the same unit and
group tables to 0.001 mW. The scripts are ``scripts/power_breakdown.py`` and
``scripts/aligner_hold_cells.py`` at commit d3fb137, run by the command
below with ``REL13`` set to that build's folder. The Makefile did not yet
include ``flow/power.mk``, so make was given both files. The new aligner's
RTL had already landed (commit f017f9c, 16 minutes before this record);
it takes nothing from this run, and its area was met in the layout (run
pair_fit_1_4).

::

    make -f Makefile -f flow/power.mk power-baseline \
        POWER_PAIR_DIR=$REL13/signoff/blw_pair POWER_TOP_DIR=$REL13/signoff/blw_top_eco

1. Rules of the breakdown
=========================

Every figure is the sign-off command's own per-instance power
(``power/instances.tsv``), so the tables add up to its totals. The rules
below decide where each instance goes.

* A cell with a unit's hierarchical name (registers, clock gates, named
  muxes) stays in that unit. A clock gate counts in its unit's row and in
  the clock network group, where the sign-off places it.
* The two ``RM_IHPSG13_2P`` macros form the SRAM row. Cells that drive
  their pins count for the canceller, which holds them.
* An unnamed cell (synthesized gates, hold, repair, fanout and port buffers)
  is traced forward in ``layout/final.v`` through logic to the registers,
  macros and ports that it reaches, and goes to the unit reached most. A tie
  goes to the first name in alphabetical order (62 cells of the partition
  and 230 of the top). Cells that reach output ports most form the row
  "ports", and in the top, cells that reach partition pins most form the
  row "partition pins".
* Clock buffers and inverters form the clock tree row. Each one's power is
  also split evenly over the register and macro clock pins below it, which
  gives each unit's share of the tree.
* Ties, fillers and antenna cells count as other.
* Groups follow ``power/clocks.log``: the clock group is the clock network,
  the sequential group less the macros is the registers, the macros are the
  macros, and every other cell is combinational. Leakage is part of each
  group and is given again in its own column.

The scripts fail when an input is missing, a column or section is absent, a
line does not parse, or a group sum differs from ``report.json`` by more
than 0.5%. Every sum below agrees with the report to better than 0.001%.

2. Partition
============

2.1 By unit
-----------

The power of ``blw_pair`` by unit is listed below in mW. Area is the
cell area of the routed partition in um2, antenna cells included.

=============  ======  ========  =====  =========  =====  ======  ======  =======
Unit           Cells   Area um2  Clock  Registers  Comb.  Macros  Total   Share %
=============  ======  ========  =====  =========  =====  ======  ======  =======
u_input           873    27,285  0.006      2.390  0.152   0.000   2.547      5.0
u_restorer      4,514    59,082  0.016      2.581  1.556   0.000   4.153      8.2
u_canceller     1,905    41,007  0.032      2.812  0.981   0.000   3.825      7.5
u_aligner       3,765   145,034  0.000     16.919  0.251   0.000  17.170     33.8
u_monitor       1,548    21,479  0.013      0.592  0.305   0.000   0.910      1.8
SRAMs               2         0  0.000      0.000  0.000  14.872  14.872     29.3
clock tree        743    11,877  6.929      0.000  0.000   0.000   6.929     13.6
ports             189     1,678  0.000      0.000  0.047   0.000   0.047      0.1
spare islands     442     7,646  0.000      0.337  0.002   0.000   0.338      0.7
other          37,431     5,710  0.000      0.000  0.000   0.000   0.000      0.0
unreached           5        42  0.000      0.000  0.000   0.000   0.000      0.0
total          51,417   320,840  6.996     25.630  3.293  14.872  50.791    100.0
=============  ======  ========  =====  =========  =====  ======  ======  =======

The aligner's 3,765 cells are its 1,876 flops (129,345 um2) and 1,889
traced cells. Of these, 763 belong to the reset tree (6,521 um2) and 577 to
the scan-enable tree (4,670 um2), because the aligner holds most of the
pins of both, 376 stand on its data paths and 173 on its scan links only.
The five unreached cells are
a chain of repair buffers (``rebuffer1`` to ``rebuffer141``) whose last
output drives nothing.

With the clock tree divided over the pins that it serves, each unit's
cost per partition is as follows (mW).

=============  ======  ==========  ======  =======
Unit           Own     Clock tree  Total   Share %
=============  ======  ==========  ======  =======
u_aligner      17.170       4.705  21.875     43.1
SRAMs          14.872       0.000  14.872     29.3
u_restorer      4.153       0.575   4.727      9.3
u_canceller     3.825       0.544   4.369      8.6
u_input         2.547       0.702   3.249      6.4
u_monitor       0.910       0.162   1.072      2.1
spare islands   0.338       0.242   0.580      1.1
ports           0.047       0.000   0.047      0.1
=============  ======  ==========  ======  =======

The SRAM clock pins count in the canceller's share.

2.2 By group
------------

The groups of ``blw_pair`` are listed below against the sign-off report
(mW).

=============  ======  ========  =========  =======  ======  ======  ==========
Group          Cells   Internal  Switching  Leakage  Total   Report  Difference
=============  ======  ========  =========  =======  ======  ======  ==========
clock network     759     3.610      3.386   0.0003   6.996   6.996     +0.000%
registers       3,013    24.485      1.143   0.0024  25.630  25.630     +0.000%
combinational  47,643     1.246      2.046   0.0014   3.293   3.293     +0.000%
macros              2    14.827      0.044   0.0003  14.872  14.872     +0.000%
total          51,417    44.168      6.619   0.0045  50.791  50.791     -0.000%
=============  ======  ========  =========  =======  ======  ======  ==========

Registers take half of the partition, and the aligner's flops are two
thirds of them. Leakage is 4.5 uW at 25 C and plays no part.

3. Top and block
================

The power of ``blw_top_eco`` by unit is listed below in mW. The
instance table lists each partition at 0 W, so the partitions' row takes
the partition's own figure four times, which equals the top report's
macro power.

=====================  ======  ========  =====  =========  =====  =======  =======  =======
Unit                   Cells   Area um2  Clock  Registers  Comb.  Macros   Total    Share %
=====================  ======  ========  =====  =========  =====  =======  =======  =======
u_cmd_fifo              2,448    56,105  0.000      1.312  0.001    0.000    1.313      0.6
u_cmd_exec              2,904    38,912  0.000      1.134  0.011    0.000    1.144      0.5
u_reg_bank_*            2,404    53,864  0.000      3.029  0.000    0.000    3.030      1.4
u_cfg_decoder             844    16,796  0.000      0.336  0.001    0.000    0.337      0.2
u_pair_reset               77     1,758  0.000      0.100  0.003    0.000    0.103      0.0
u_response_capture        147     3,687  0.000      0.088  0.000    0.000    0.088      0.0
u_pair_gate_*             233     5,293  0.000      0.281  0.000    0.000    0.281      0.1
u_power_ctrl               65     1,747  0.000      0.027  0.001    0.000    0.028      0.0
port registers            925    22,651  0.000      3.171  2.072    0.000    5.243      2.4
u_pair_*                    4         0  0.000      0.000  0.000  203.166  203.166     91.9
clock tree                479     7,715  4.171      0.000  0.000    0.000    4.171      1.9
clock and reset muxes      37       896  0.007      0.022  0.000    0.000    0.029      0.0
partition pins            915     7,091  0.000      0.000  1.330    0.000    1.330      0.6
ports                     316     3,562  0.000      0.000  0.429    0.000    0.429      0.2
spare islands             529     9,259  0.000      0.275  0.000    0.000    0.275      0.1
u_clock_gate_*              5       131  0.018      0.000  0.000    0.000    0.018      0.0
other                  34,015     8,491  0.000      0.000  0.000    0.000    0.000      0.0
total                  46,347   237,957  4.196      9.775  3.848  203.166  220.984    100.0
=====================  ======  ========  =====  =========  =====  =======  =======  =======

The top's clock tree of 4.171 mW serves the register banks (1.683 mW), the
command executor (0.697 mW), the port registers (0.643 mW) and the command
FIFO (0.541 mW), and less than 0.2 mW each for the rest.

The groups of the top and of the whole block are listed below (mW). The
top's own groups agree with its report to better than 0.001%.

==============  ======  ==========  =======
Group           Top     Partitions  Block
==============  ======  ==========  =======
clock network    4.196      27.984   32.180
registers        9.775     102.521  112.296
combinational    3.848      13.173   17.020
macros (SRAMs)   0.000      59.487   59.487
total           17.818     203.166  220.984
==============  ======  ==========  =======

The four aligners take 87.5 mW of the block's 221.0 mW (39.6%) with
their clock-tree share.

4. Clock gating
===============

The activity file of the workload run holds a toggle rate (transitions per
second) and a static probability for every pin of the routed netlist. A
gate's enable is taken as the toggle rate of its ``GCLK`` pin over that of
its ``CLK`` pin (2.4996e8 per second, two per cycle at 125 MHz). All 530
gated flops show their gate's rate on their own clock pins, within 1%. A
flop counts as gated when its clock pin traces back through clock buffers
and inverters in ``final.v`` to an ``sg13g2_slgcp_1``. The figures are
listed below.

==========================================  ===================  ==================
Figure                                      blw_pair             blw_top_eco
==========================================  ===================  ==================
flop clock pins                             3,013                1,949
behind a clock gate                         530 (17.6%)          0
the same without the spare flops            17.9% (of 2,957)     0
clock gates                                 16                   4
average enable, per gated flop              0.640                n/a
average enable, per gate                    0.616                1.000
macro clock pins behind a gate              0 of 4 (SRAMs)       4 of 4 (pairs)
==========================================  ===================  ==================

Ten of the partition's gates are open nearly every cycle (enable 0.97 to
1.00, 344 flops) and six nearly never (0.002 to 0.012, 186 flops, the
forwarding and update registers of the canceller and the monitor's
result). The top's four gates feed the partitions' ``pclk`` and stayed open
through the whole run, which stops no pair. Across the block, 2,120 of
14,001 flop clock pins (15.1%) are gated, and none of the aligner's.

5. Delay cells of the aligner
=============================

Each path from ``u_aligner.stage[i]`` Q to ``u_aligner.stage[i+1]`` D of
the same bit was traced in the routed netlist, and a cell counts when it
lies both behind that D pin and ahead of that Q pin. Scan links were
traced the same way from the SCD pin of every register back to the Q pin
that feeds it, wherever either end is a stage register. The cells found
are listed below, where repair cells are ``sg13g2_dlygate*`` cells and
buffers outside the clock tree.

====================  =====  ======  ============  ========  ========
Paths                 Delay  Buffer  Repair cells  Area um2  Power mW
====================  =====  ======  ============  ========  ========
stage paths              45     319           364   3,002.8     0.178
stage paths only         10     218           228   1,761.8     0.091
stage and scan paths     35     101           136   1,241.0     0.087
scan paths only          24     208           232   1,917.8     0.100
====================  =====  ======  ============  ========  ========

Of the 1,809 stage-to-stage paths, 362 carry a cell, and none carries more
than two. All 364 cells were put there by hold repair (``hold`` names): 45
``sg13g2_dlygate4sd1_1`` and 309 ``sg13g2_buf_1``, 7 ``sg13g2_buf_2`` and 3
``sg13g2_buf_4``. No stage output reaches a scan-enable pin, whose tree
starts at ``scan_en``. Of the 2,038 scan links into or out of a stage
register, 1,714 join two stage registers. The partition as a whole has 341
delay cells (5,392 um2, 0.167 mW), most of them ``sg13g2_dlygate4sd3_1``
outside the aligner, and 1,077 hold cells (10,814 um2, 0.440 mW).

The circular buffer removes every stage path. The 136 cells that also
carry a scan link may stay for the new chain's hold, so the cells that go
are between 228 (1,762 um2) and 364 (3,003 um2), and the power that goes
with them is at most 0.18 mW.

6. Area
=======

The area of the routed partition is listed below. Utilization counts
cells, antenna cells and macros over the core of 953,004.5 um2.

======================  ======  =========
Kind                    Cells   Area um2
======================  ======  =========
cells (logic and ties)  14,605  319,637.4
antenna cells              221    1,202.9
tap cells                    0        0.0
fillers                 36,589  432,660.0
SRAMs                        2  192,533.3
utilization                        53.87%
======================  ======  =========

The kit has no tap cells, and none was found. At 54.0% the core holds
514,622.4 um2, so 1,248.8 um2 of cell area is left. The partition's outline
is 963,560.7 um2, which is 1,439.3 um2 under the locked goal of
965,000 um2. Release 1.4 keeps the outline, so only the first figure is
room for cells.

The new aligner's cells are counted below from the kit's LEF sizes. Its
1,809 entry flops and 67 output flops equal the shift register's 1,876
flops, so only the counter's flops are new. One bit of the read tree is 13
``sg13g2_a22oi_1`` and one ``sg13g2_nand2_1`` for the 27 entries, then
three ``sg13g2_nand4_1``, one ``sg13g2_nand2_1`` and one ``sg13g2_or4_1``
(203.2 um2). The low column is this smallest mapping, and the high one
allows 10% more for the read tree and larger buffer trees.

==================================================================  ========  ========
Item                                                                Low um2   High um2
==================================================================  ========  ========
read tree, 67 bits of 203.2 um2                                       13,615    14,976
27 clock gates ``sg13g2_slgcp_1``                                        833       833
write counter, 5 ``sg13g2_sdfrbp_1`` with increment and wrap             448       448
decode of 27 lines and their OR with the reset                           570       648
select buffers, 27 lines of 67 loads                                     637     1,176
input bus buffers, 67 bits of 27 loads                                   973     1,945
added                                                                 17,075    20,026
stage-path repair cells removed                                       -3,003    -1,762
net growth                                                            14,072    18,264
room below 54.0%                                                       1,249     1,249
shortfall                                                             12,823    17,015
utilization with the new aligner                                      55.35%    55.79%
==================================================================  ========  ========

The new aligner as planned does not fit the locked outline: it leaves the
partition 12,800 to 17,000 um2 of cell area over 54.0%, before any hold
repair on its own paths. The stage-path repair cells pay for about a sixth
of the added area, not for the read tree. The q-only scan flop
(``sg13g2_sdfrbpq_1``) is 5.443 um2 smaller, and no ``Q_N`` pin of release
1.3's partition is connected. Used in the aligner's 1,881 flops it saves
10,238 um2 and leaves 2,585 to 6,777 um2 short. Used in all 3,018 flops of
the new partition it saves 16,427 um2, which covers the low estimate with
3,604 um2 to spare and leaves the high one 588 um2 short. A smaller read
tree, or a change beyond those two, is therefore needed before the RTL is
final.

7. Avoidable causes
===================

The aligner is the largest avoidable cause of power. With its share of the
clock tree it takes 21.9 mW per partition (43.1%), about twice the 10 mW
that the plan estimated, because all 1,876 flops take every clock edge
while each value is written once and read once. The SRAMs (14.9 mW) come
next, but both copies are read by the function in every cycle and are not
counted as avoidable.

Other units and groups that show about 1 mW or more per partition and
could be avoided are listed below. Each is a set of registers clocked on
every edge whose outputs change on fewer than 1 in 100 of them. The
input's set is the level map (``level_phase0``, ``level_phase1``), the
other settings (``gain_mu``, ``leak``, ``tbl_mu``, ``mon_window``), the
table request (``request_data``, ``request_address``) and nine valid
flags.

========================================  ========  =========  ===================
Registers                                 Level     Registers  mW with clock tree
========================================  ========  =========  ===================
``u_input`` settings and table request    blw_pair        186  1.48 per pair
``u_reg_bank_*``, one bank per pair       blw_top         564  4.71 (1.18 per pair)
========================================  ========  =========  ===================

Below that line stand the spare flops (0.58 mW per partition, clocked by
design so that an ECO never edits a clock tree), the idle registers of the
canceller (0.49 mW) and of the monitor (0.37 mW), and in the top the
command FIFO (1.85 mW) and the command executor (1.83 mW), which serve the
whole block and so amount to 0.46 mW per pair each. The top's 408 delay
cells take 0.79 mW. The port registers of the top (5.89 mW with their
clock share) carry the samples in every cycle and are not avoidable.

8. Checks, and what was not read
================================

``make power-breakdown-fails``, given both files as above, made three
spoiled copies of the partition's folder under ``build/power/spoiled`` and
passed because both scripts failed on them:

::

    power_breakdown: FAIL blw_pair: build/power/spoiled/short/power/instances.tsv:1000: 3 fields, 6 expected: ...
    aligner_hold_cells: FAIL build/power/spoiled/short/power/instances.tsv:1000: 3 fields, 6 expected: ...
    power_breakdown: FAIL blw_pair: missing file build/power/spoiled/no_clocks/power/clocks.log
    power_breakdown: FAIL blw_pair: group sums disagree with report.json by more than 0.5%: clock network 6.9961 mW against report.json 7.2000 mW (-2.83%)
    power-breakdown-fails: both scripts failed on every spoiled copy, as they must

The run read ``report.json``, ``power/instances.tsv``, ``power/clocks.log``,
``activity/activity.tcl``, ``layout/final.v`` and the components of
``layout/final.def`` of both levels and of the rebuilt top, and the kit's
standard-cell LEF. It read nothing else: no timing, parasitics, IR-drop or
macro views, neither the flow's databases nor the ``--release`` runs of the
same build.

The following was not checked, or has a known weakness.

* All figures are at the typical corner on the workload run, which never
  stops a pair. The SRAM power rests on the macro's typical model.
* The reset and scan-enable trees go to the aligner by the attribution
  rule. They are static in the workload (0.4 uW) but carry 11,191 um2 of
  the aligner's area, and they stay in release 1.4.
* Cells that reach several units (955 in the partition, 0.17 mW) go whole
  to the unit reached most.
* The new aligner's area is counted by hand from cell sizes. It was not
  synthesized, and its hold repair and power are not estimated.
