.. ===========================================================================
.. scan_en_trace_1_8.rst : the latest scan_en path of release 1.7 traced
.. ===========================================================================

=====================
Run scan_en_trace_1_8
=====================

``scan_en`` reaches its last pin 8.11 ns after the block's pin in
``blw_top`` and 10.03 ns in ``blw_top_2x2`` at slow ("Listowel-BLW
integration notes", sections 8 and 17). Both figures are the last line of the flat
check's class report of run release_1_7, and no record said where the time
goes. This run traces the latest path at each level of the release 1.7
build (run release_1_7) with ``scripts/scan_en_trace.tcl``. Nothing was
rebuilt or changed in that build.

The script walks the ``scan_en`` tree from the port through every buffer,
inverter and delay cell, takes the leaf with the latest arrival (a scan
flop's or clock gate's ``SCE``, a logic input or a partition pin), and
prints the stages of the path to it. It reads the capture constraints of
the level, because capture is the one sign-off mode in which ``scan_en``
is not held by case analysis. Wire lengths are read from the level's
routed database. It runs in OpenROAD at slow with four threads, on three
reads of the levels:

- ``top`` links both levels' netlists and parasitics flat through
  ``scripts/flat_design.tcl``, as the flat checks do.
- ``view`` links the top's netlist with the partition's slow Liberty view,
  as sign-off times the top.
- ``pair`` reads the partition alone.

The commands below read sign-off's netlists and extraction. ``B`` is the
folder of the release 1.7 build, laid out as ``build/``, and ``FLOW_HOME``
and ``PDK_ROOT`` are those of the machine. The flat read of the hand-off
set takes ``$B/handoff/blw_top.v``, ``blw_top_slow.spef``, ``blw_pair.v``
and ``blw_pair_slow.spef`` (``handoff_2x2`` for the derivative) in place
of the four ``CHECK_`` files.

.. code-block:: sh

   S=$B/signoff
   export CHECK_CORNER=slow CHECK_THREADS=4

   # partition alone
   TRACE_LEVEL=pair \
   CHECK_PAIR_NETLIST=$S/blw_pair/layout/final.v \
   CHECK_PAIR_SPEF=$S/blw_pair/parasitics/slow_1p08V_125C.spef \
   TRACE_PAIR_ODB=$S/blw_pair/layout/final.odb \
   openroad -exit scripts/scan_en_trace.tcl

   # both levels flat, TOP=blw_top or blw_top_2x2
   TRACE_LEVEL=top \
   CHECK_TOP_NETLIST=$S/$TOP/layout/final.v \
   CHECK_TOP_SPEF=$S/$TOP/parasitics/slow_1p08V_125C.spef \
   CHECK_PAIR_NETLIST=$S/blw_pair/layout/final.v \
   CHECK_PAIR_SPEF=$S/blw_pair/parasitics/slow_1p08V_125C.spef \
   TRACE_TOP_ODB=$S/$TOP/layout/final.odb \
   TRACE_PAIR_ODB=$S/blw_pair/layout/final.odb \
   openroad -exit scripts/scan_en_trace.tcl

   # top over the partition's view, to the partition pins
   TRACE_LEVEL=view TRACE_TO='u_pair_*/scan_en' \
   CHECK_TOP_NETLIST=$S/$TOP/layout/final.v \
   CHECK_TOP_SPEF=$S/$TOP/parasitics/slow_1p08V_125C.spef \
   TRACE_PAIR_LEF=$B/flow/pair/views/blw_pair.lef \
   TRACE_PAIR_LIB=$B/flow/pair/views/blw_pair_slow.lib \
   TRACE_TOP_ODB=$S/$TOP/layout/final.odb \
   openroad -exit scripts/scan_en_trace.tcl

The closing lines of the flat reads and of the partition were these (the
derivative's netlist names its module ``blw_top`` too):

.. code-block:: text

   blw_top scan_en: 2738 tree cells, 14213 leaves, latest arrival 7.987 ns after the port over 29 stages and 4197 um of nets, setup slack there 20.080 ns
   blw_top scan_en: worst setup 19.981 ns at u_pair_a/u_aligner.g_entry[20].u_gate.u_cell/SCE, worst hold 0.463 ns at u_cmd_fifo.stage_command[0][4]$_DFFE_PN0P_/SCE
   blw_top capture: worst setup 19.981 ns, worst hold 0.225 ns

   blw_top scan_en: 2650 tree cells, 14215 leaves, latest arrival 9.802 ns after the port over 34 stages and 4983 um of nets, setup slack there 18.273 ns
   blw_top scan_en: worst setup 18.195 ns at u_pair_b/u_aligner.g_entry[20].u_gate.u_cell/SCE, worst hold 0.570 ns at spare_dsp09_dff1/SCE
   blw_top capture: worst setup 18.195 ns, worst hold 0.275 ns

   blw_pair scan_en: 579 tree cells, 3066 leaves, latest arrival 3.193 ns after the port over 15 stages and 2168 um of nets, setup slack there 7.501 ns
   blw_pair scan_en: worst setup 7.424 ns at u_aligner.g_entry[20].u_gate.u_cell/SCE, worst hold 0.558 ns at spare_g32_dff0/SCE
   blw_pair capture: worst setup 7.424 ns, worst hold 0.381 ns

1. Latest arrival
=================

The latest pin is the same in every flat read and in the partition alone,
``u_restorer.restored_ungained[9]``'s ``SCE``, in the partition farthest
from the port (``u_pair_a`` in ``blw_top``, ``u_pair_b`` in the
derivative). Its arrival after the port is listed below in ns for each
read. The last column adds the view's arrival at the partition pin
to the partition's own arrival from its pin, so it is an estimate.

=============  ==================  ==========  ==========  =================
Level          Flat check of       Flat,       Flat,       View and
               run release_1_7     hand-off    sign-off    partition
=============  ==================  ==========  ==========  =================
blw_top        8.111               8.000       7.987       5.002 + 3.193
blw_top_2x2    10.034              9.849       9.802       6.736 + 3.193
blw_pair       not run             not run     3.193       not run
=============  ==================  ==========  ==========  =================

The flat check of run release_1_7 ran in the router's timer, on the hand-off
files. OpenROAD reads the same files 0.11 and 0.19 ns lower, with the same
pin and the same cells on the path. Sign-off's extraction gives 0.01 and
0.05 ns less than the flow's. The tables below are of sign-off's files.

2. Stages in blw_top
====================

The port sits on the north edge at x = 1,619 um, and ``u_pair_a``'s pin at
(502.6, 1,366.4) um, 1,319 um away. The stages from the flat read are
listed below. Positions are the cells' lower left corners in um, delays
and arrivals are in ns, lengths are of whole nets with every branch, and
fanout counts every load pin, antenna diodes included.

=====  =================  ==========  ================  ======  =======  ======  =====  =====  =====
Stage  Driver             Cell        Position          Fanout  Load fF  Net um  Cell   Wire   At
=====  =================  ==========  ================  ======  =======  ======  =====  =====  =====
0      ``scan_en`` port   port        1,619.4, 1,568.0  1       3.3      3.1     0.000  0.004  0.004
1      rebuffer4965       inv_1       1,617.6, 1,564.9  3       15.7     62.0    0.102  0.001  0.108
2      rebuffer2811       buf_1       1,602.2, 1,519.6  6       90.1     335.6   0.527  0.022  0.656
3      fanout4505         buf_1       1,400.6, 1,451.5  5       49.0     203.6   0.479  0.005  1.140
4      rebuffer2760       buf_1       1,308.5, 1,489.3  6       40.3     144.8   0.382  0.004  1.526
5      rebuffer2773       buf_1       1,220.6, 1,519.6  3       39.6     145.4   0.361  0.004  1.890
6      rebuffer2782       buf_1       1,078.1, 1,515.8  6       69.1     265.9   0.488  0.014  2.392
7      load_slew3537      buf_1       937.9, 1,519.6    6       45.5     172.3   0.433  0.006  2.831
8      load_slew3538      buf_1       781.9, 1,504.4    5       52.3     241.9   0.428  0.007  3.266
9      rebuffer4977       inv_1       575.0, 1,481.8    1       16.4     75.6    0.229  0.002  3.497
10     rebuffer4978       inv_1       556.3, 1,425.1    4       24.2     56.8    0.223  0.002  3.722
11     rebuffer4988       inv_1       514.1, 1,436.4    8       48.2     70.6    0.309  0.002  4.034
12     rebuffer5178       buf_1       504.5, 1,436.4    6       50.3     139.6   0.374  0.003  4.410
13     fanout3693         buf_1       500.2, 1,428.8    5       31.1     54.4    0.303  0.003  4.716
14     fanout6086         buf_1       498.7, 1,413.7    6       17.0     98.3    0.218  0.000  4.934
15-28  ``u_pair_a``       section 4                                                               7.987
=====  =================  ==========  ================  ======  =======  ======  =====  =====  =====

The view read times stage 14 with its net, 33.6 fF in place of 17.0 fF,
and puts the partition pin at 5.002 ns. The partition's 14 stages took
3.053 ns in the flat read.

3. Stages in blw_top_2x2
========================

The port sits on the west edge at y = 1,548 um, in the spine between the
two rows, and ``u_pair_b``'s pin at (1,229.3, 1,740.4) um on the south edge
of the mirrored north row, 1,421 um away. The stages from the flat read
are listed below.

=====  =================  ==============  ================  ======  =======  ======  =====  =====  =====
Stage  Driver             Cell            Position          Fanout  Load fF  Net um  Cell   Wire   At
=====  =================  ==============  ================  ======  =======  ======  =====  =====  =====
0      ``scan_en`` port   port            0.0, 1,548.4      1       18.4     154.0   0.000  0.025  0.025
1      hold4768           dlygate4sd1_1   113.3, 1,587.6    2       10.9     53.1    0.257  0.001  0.283
2      load_slew2998      buf_1           113.8, 1,546.0    3       17.2     98.5    0.191  0.001  0.475
3      rebuffer2028       buf_1           124.8, 1,546.0    3       34.3     252.3   0.286  0.005  0.766
4      rebuffer2215       buf_1           361.9, 1,546.0    5       33.4     112.6   0.320  0.004  1.090
5      rebuffer2308       buf_1           362.9, 1,444.0    4       56.7     265.5   0.423  0.008  1.521
6      load_slew2989      buf_1           615.8, 1,440.2    6       50.5     149.3   0.437  0.008  1.966
7      load_slew2996      buf_1           745.9, 1,444.0    3       34.1     138.8   0.355  0.005  2.327
8      load_slew2997      buf_1           878.9, 1,444.0    5       45.2     182.5   0.373  0.004  2.704
9      load_slew2995      buf_1           1,020.5, 1,470.4  3       34.1     176.6   0.346  0.003  3.053
10     rebuffer2318       buf_1           1,117.0, 1,466.6  3       58.8     362.0   0.431  0.011  3.495
11     rebuffer2313       buf_1           1,349.3, 1,470.4  3       36.0     241.2   0.377  0.004  3.876
12     rebuffer2074       buf_1           1,285.4, 1,640.5  5       37.7     152.0   0.343  0.004  4.223
13     rebuffer2073       buf_1           1,182.2, 1,598.9  6       40.8     96.3    0.360  0.003  4.587
14     rebuffer2072       buf_1           1,155.8, 1,598.9  7       38.1     56.3    0.355  0.003  4.945
15     rebuffer2095       buf_1           1,161.6, 1,621.6  8       41.7     53.9    0.367  0.001  5.313
16     rebuffer2132       buf_1           1,162.1, 1,659.4  8       47.1     81.9    0.397  0.001  5.712
17     rebuffer2036       buf_1           1,153.9, 1,667.0  8       43.0     54.4    0.389  0.005  6.106
18     fanout3183         buf_1           1,157.3, 1,701.0  6       32.4     46.9    0.334  0.002  6.442
19     fanout4839         buf_1           1,171.2, 1,708.6  3       3.7      128.0   0.176  0.000  6.618
20-33  ``u_pair_b``       section 4                                                                   9.802
=====  =================  ==============  ================  ======  =======  ======  =====  =====  =====

The view read times stage 19 with 28.0 fF in place of 3.7 fF and puts the
partition pin at 6.736 ns. The partition's 14 stages took 3.184 ns in the
flat read.

4. Stages in the partition
==========================

The partition's pin sits on its north edge at x = 452.5 um, and the latest
flop about 430 um south-west of it. The stages of the partition alone, with
its constraints' ``sg13g2_buf_4`` at the port, are listed below in the
partition's coordinates.

=====  ===================  ==============  ==============  ======  =======  ======  =====  =====  =====
Stage  Driver               Cell            Position        Fanout  Load fF  Net um  Cell   Wire   At
=====  ===================  ==============  ==============  ======  =======  ======  =====  =====  =====
0      ``scan_en`` port     port            452.5, 1,326.1  2       8.7      41.4    0.000  0.012  0.012
1      hold5246             dlygate4sd1_1   447.4, 1,319.2  1       3.2      4.3     0.213  0.000  0.225
2      port_buffer_scan_en  buf_2           452.6, 1,319.2  6       84.9     346.0   0.296  0.009  0.530
3      load_slew3250        buf_16          447.8, 1,236.1  6       95.7     215.3   0.233  0.008  0.771
4      rebuffer1971         inv_4           297.1, 1,239.8  3       40.1     141.7   0.083  0.003  0.857
5      rebuffer2680         buf_8           177.6, 1,239.8  6       89.3     371.2   0.171  0.009  1.037
6      rebuffer1965         inv_4           179.0, 1,077.3  2       16.9     33.5    0.063  0.001  1.102
7      fanout3834           buf_8           206.4, 1,069.7  6       43.8     107.9   0.130  0.004  1.235
8      rebuffer2014         buf_8           275.0, 1,047.1  6       80.1     306.8   0.153  0.010  1.398
9      rebuffer2672         buf_1           293.3, 971.5    8       46.7     90.1    0.326  0.003  1.727
10     rebuffer2674         buf_2           281.3, 997.9    4       24.3     57.8    0.275  0.001  2.002
11     fanout3434           buf_2           278.4, 1,031.9  5       34.3     115.1   0.218  0.003  2.223
12     rebuffer2675         buf_1           323.5, 1,001.7  7       45.5     86.8    0.338  0.004  2.566
13     rebuffer2185         buf_2           376.3, 994.1    8       47.4     83.8    0.332  0.002  2.899
14     rebuffer2188         buf_2           357.1, 994.1    6       51.2     166.4   0.288  0.005  3.193
=====  ===================  ==============  ==============  ======  =======  ======  =====  =====  =====

5. Cause
========

No wire is long enough to matter. The slowest wire on any of the three paths
takes 0.025 ns, and all wires together take 0.14 ns of 7.99 ns in
``blw_top`` and 0.16 ns of 9.80 ns in the derivative. The time is in the
cells, and at each level the tree is a chain of small cells that each drive
a few local enables and the next cell, as the flow's electrical and timing
repair left it (cells named ``fanout``, ``load_slew``, ``rebuffer`` and
``hold``):

- In ``blw_top``, 14 cells of the smallest size (10 ``buf_1``, 4 ``inv_1``)
  carry ``scan_en`` 1.3 mm west along the north channel to ``u_pair_a``, at
  0.10 to 0.53 ns each, 4.93 ns in all. The last five of them stand within
  60 um of each other and add 1.44 ns.
- In the derivative, a delay cell at the port and 18 ``buf_1`` carry it east
  along the spine to x = 1,349 um and back north-west to ``u_pair_b``, 6.62
  ns in all. The last seven stand within 30 x 110 um and add 2.40 ns. Of
  the 1.82 ns over ``blw_top``, 1.68 ns is in the top, on the longer way
  to the farthest pin and its five more cells.
- Inside the partition, a trunk of ``buf_8`` and ``buf_16`` cells reaches
  the restorer's flops at 1.40 ns, after the port's delay cell and
  ``buf_2`` port buffer. Six ``buf_1`` and ``buf_2`` cells within
  100 x 60 um then add 1.80 ns to the last flop. The partition's part is
  3.05 to 3.19 ns of either top's figure.

6. Shift and capture
====================

The arrival bounds capture timing alone, and leaves at least 18.16 ns of
setup there at slow. Sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in
``shift`` by case analysis, at both levels, so neither mode has a path from
it. In ``capture`` it is an input on ``scan_clk`` that changes 0 to 10 ns
after the mean clock arrival (27.5 ns at the partition's pin in the
partition's own constraints), and every ``SCE`` is checked at the next
rising edge, 40 ns on, with 1.2 ns of setup uncertainty. That one check
covers both changes of a pattern, into capture and back to shift. The
figures at slow are listed below in ns. The time allowed is the arrival
that the latest pin could have after the port with zero slack.

=============  ==========  ==========  ==========  ==========================  ===========
Level          Latest      Allowed     Slack at    Worst ``scan_en`` setup     Worst setup
               arrival                 that pin                                of capture
=============  ==========  ==========  ==========  ==========================  ===========
blw_top        7.987       28.067      20.080      19.981, aligner gate        19.981
blw_top_2x2    9.802       28.075      18.273      18.195, aligner gate        18.195
blw_pair       3.193       10.694      7.501       7.424, aligner gate         7.424
=============  ==========  ==========  ==========  ==========================  ===========

The worst ``scan_en`` path is not the latest one. It ends at the clock
gate of aligner entry 20 in the same partition, whose clock arrives earlier
than the flops'. It is the worst setup path of ``capture`` at every level,
so a tester could move ``scan_en`` about 18 ns later than the 10 ns of
"Listowel-BLW integration notes", section 8, before capture failed, in the
derivative first. Sign-off's own capture reports at slow agree. They give
20.035 ns at ``u_pair_a``'s pin in ``blw_top`` and 18.164 ns at
``u_pair_b``'s in the derivative, as the view read does, and 7.424 ns at
the same gate in the partition, as the partition read does.

Capture hold does not depend on the latest arrival. The earliest
``scan_en`` paths keep 0.463 and 0.570 ns of hold in the flat reads, above
the mode's worst of 0.225 and 0.275 ns.

7. What was read and what was not
=================================

Read: sign-off's final netlists, slow extraction and routed databases of
the three levels, the hand-off netlists and slow parasitics of both tops,
the partition's slow Liberty view and LEF, the capture constraints of both
levels from the working tree (unchanged since the release run's commit), and
the capture setup reports and flat check reports of that build.

Not run or not traced:

- The fast corner was not traced. The integration notes give 3.07 and
  3.90 ns there (section 17).
- The 0.11 and 0.19 ns between the router's timer and OpenROAD on the same
  hand-off files were not traced to a cause.
- In OpenROAD the flat read links no parasitics to the nets that cross a
  partition boundary. It reports 2,870 unannotated drivers (partition
  drivers of the nets out to the top, and spare cells' unconnected outputs)
  and 862 partially annotated ones (the top's drivers into the partitions)
  for ``blw_top``, on sign-off's files and on the hand-off files alike. On
  this path the gap costs the flat figure 0.07 ns in ``blw_top`` and
  0.12 ns in the derivative at the partition pin, the view read's arrival
  against the flat one. The flat checks of run release_1_7 ran in the
  router's timer and report 2,378 and 2,392 unannotated drivers and no
  partially annotated one. On release 1.8's hand-off files the router's
  timer, with ``scripts/flat_design.tcl``, lists 2,444 unannotated drivers
  for ``blw_top`` at slow: the outputs of the spare cells of both levels
  (2,184), the unconnected ``B_DOUT`` pins of the eight SRAMs (256) and
  one partition buffer in each instance (``rebuffer127``), and no driver
  of a net that crosses a partition boundary, so the flat checks do not
  share the gap. The estimates of section 1 (8.195 and
  9.929 ns) lie within 0.11 ns of the router's figures, which fits. Nothing
  was changed.
- The estimates in section 1 add a partition timed from its constraints'
  ``sg13g2_buf_4`` driver, whose slew differs from that of the top's
  ``buf_1``.
- Net lengths are of whole nets. The length of the branch that the path
  takes was not measured.

8. The script's failing case
============================

The script fails with exit status 1 when the port is missing, when the tree
has no leaf or none matches ``TRACE_TO``, when no constrained path starts at
the port, or when a file or a net of the routed database is missing. It was
seen to fail on a wrong port name and on a pattern that matches no leaf of
the partition:

.. code-block:: text

   TRACE_PORT=scan_enable TRACE_LEVEL=pair ...   exit 1
   FAIL scan_en trace: blw_pair has no port scan_enable
   TRACE_TO='u_pair_*/scan_en' TRACE_LEVEL=pair ...   exit 1
   FAIL scan_en trace: no leaf of scan_en in blw_pair matches u_pair_*/scan_en
