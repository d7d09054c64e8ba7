.. ===========================================================================
.. capture_margin_1_6.rst : the top's hold repair in capture
.. ===========================================================================

========================
Run capture_margin_1_6
========================

Release 1.5 passed ``capture`` as built, with about 0.1 ns of hold at
fast on the command FIFO's entries (``cfg_clk``) into the executor
(``dsp_clk``) at sign-off (run capture_baseline_1_5). The plan sets the
top's hold repair in ``capture`` with 0.1 ns more hold uncertainty on the
registers that take data from another domain, and asks that this margin be
set by comparing the flow's capture hold on the crossings at fast with
sign-off's. Two builds of the top were made from release 1.5's partition,
each judged by sign-off's timing items (``--only timing,crossings``) and
by the flat class report on sign-off's own netlists and parasitics. The
partition was not rebuilt.

1. Build 1: repair after the tree
=================================

A third round of ``flow/top/cts_repair.tcl`` repairs hold in ``capture``
after those of ``func`` and ``shift``. It found the same 118 crossing
registers as the shift round and raised their uncertainty to 0.15 ns.

.. code-block:: text

   cts: 118 registers take data from another domain in capture
           0 |       0 |       0 |            0 |    +0.0% |  -0.008 |  -0.008 | u_cmd_fifo.u_clock_lost_sync.first_stage$_DFF_PN0_/SCE
       final |       1 |       3 |            0 |    +0.0% |   0.100 |   0.000 | u_cmd_exec.packet_tag\[0\]$_DFFE_PN0P_/D

The round added three cells, since the shift round had already given the
same registers the same margin. Build 1 was not committed: it is commit
9d24c5f with the capture stage of the global-route rule left out. Sign-off then read 0.096 ns of capture
hold at fast, on ``u_cmd_fifo.memory[6][1]`` to
``u_cmd_exec.command_data[1]``, against 0.105 ns in release 1.5. The
crossing's estimate fell by 0.10 ns from the tree stage to sign-off, as
the table in section 3 shows, so a repair on placement estimates cannot
hold the margin.

A first script for the second repair read the global routes back from the
guide file. The routes rebuilt from it overflowed their gcell edges by
1,438 tracks (``GRT-1276``), which incremental routing does not mend, so
it was dropped before any detailed route, and the global routes are made
again from the checkpoint instead.

2. Build 2: repair again on global routes
=========================================

``flow/top/grt_hold.tcl`` runs after the functional repair on global
routes. It routes the repaired checkpoint again, reads the capture
constraints, gives the crossing registers the same 0.15 ns of hold
uncertainty and repairs hold, then routes incrementally and repairs
antennas.

.. code-block:: text

   grt: capture setup 20.341 ns, hold 0.101 ns
   grt: 118 registers take data from another domain in capture
           0 |       0 |       0 |            0 |    +0.0% |   0.001 |   0.000 | u_cmd_exec.command_data\[4\]$_DFFE_PN0P_/D
       final |      57 |      78 |            0 |    +0.0% |   0.101 |   0.000 | u_cmd_exec.command_data\[21\]$_DFFE_PN0P_/SCD

The detailed route had no violation and no antenna fault. Sign-off then
read 0.128 ns of capture hold at fast, on a scan path inside ``dsp_clk``
(``out_sample[21]`` to ``out_sample[0]``), and every crossing at 0.261 ns
or more.

3. Flow against sign-off
========================

The capture hold of each crossing class at fast is listed below in ns,
from the flow's stage reports, the flat check on the flow's own
extraction (the hand-off views) and the flat check on sign-off's
extraction. The flow's figures use the capture constraints' own 0.05 ns
of hold uncertainty, without the repair's margin.

=====================  ======  ======  ======  ========  ========
Build 1                Tree    Global  Routed  Hand-off  Sign-off
=====================  ======  ======  ======  ========  ========
cfg_clk to dsp_clk     0.200   0.079   0.136   0.142     0.098
ref_clk to dsp_clk     0.270   0.154   0.211   0.228     0.182
ref_clk to cfg_clk     0.288   0.242   0.248   0.235     0.227
dsp_clk to cfg_clk     0.203   0.333   0.264   0.252     0.272
dsp_clk to ref_clk     0.206   0.276   0.246   0.229     0.268
=====================  ======  ======  ======  ========  ========

=====================  ======  ======  ======  ========  ========
Build 2                Tree    Global  Routed  Hand-off  Sign-off
=====================  ======  ======  ======  ========  ========
cfg_clk to dsp_clk     0.200   0.342   0.369   0.371     0.330
ref_clk to dsp_clk     0.270   0.421   0.451   0.468     0.421
ref_clk to cfg_clk     0.288   0.303   0.299   0.286     0.279
dsp_clk to cfg_clk     0.203   0.277   0.248   0.237     0.261
dsp_clk to ref_clk     0.206   0.273   0.242   0.225     0.264
=====================  ======  ======  ======  ========  ========

The tree stage's placement estimates put the crossings into ``dsp_clk``
up to 0.10 ns above sign-off and those out of it up to 0.07 ns below. The
global routes' estimates lie within 0.025 ns of sign-off in both
directions. The margin therefore stays at 0.10 ns in both repairs: it
covers the tree stage's measured error, and on global routes it leaves at
least 0.075 ns beyond that stage's error.

4. Cells, area and power
========================

The top's cells are counted in its hand-off netlist: hold cells are the
repairs' ``hold`` instances, apart from the port delay cells of shift, and
clock buffers are the tree builder's and the flow's own tree cells. Area
and power are sign-off's (workload at typical), for build 2 in the working
tree's whole sign-off run.

=================================  ==============  ==============
Figure                             Release 1.5     Build 2
=================================  ==============  ==============
hold cells                         192             280
shift port delay cells             281             281
clock buffers                      527             527
cell area                          222,035 um2     223,810 um2
clock network power                3.73 mW         3.72 mW
block power                        151.16 mW       151.16 mW
capture hold at fast, sign-off     0.105 ns        0.128 ns
func hold at fast, sign-off        0.097 ns        0.088 ns
=================================  ==============  ==============

The functional hold at fast moved from 0.097 to 0.088 ns. Its worst path
is now a scan port path of functional mode (``scan_in[7]`` to
``u_pair_a/scan_in[3]``), whose routes changed with the new cells. Its
cause was not traced further, since it keeps a positive margin.
