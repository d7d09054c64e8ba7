.. ===========================================================================
.. capture_baseline_1_5.rst : release 1.5 timed in scan capture
.. ===========================================================================

==========================
Run capture_baseline_1_5
==========================

Release 1.5 is signed off in ``func`` and ``shift``. This run wrote the
``capture`` constraints of both levels (``constraints/blw_pair.capture.sdc``
and ``constraints/blw_top.capture.sdc``) and a ``capture`` mode in both
sign-off configurations, and timed release 1.5's routed levels with them
before any layout script was changed. The levels were a rebuild of release
1.5's commit (50a42ee) with an empty build folder. The partition of that
build is the one whose checksums were written to
``flow/handoff/release_1_5_pair.sha256``.

.. code-block:: text

   signoff run signoff/blw_pair.toml --only timing,crossings --out build/signoff/base_pair
   SIGNOFF PARTIAL blw_pair (not signed off): 9 passed
   signoff run signoff/blw_top.toml --only timing,crossings --out build/signoff/base_top
   SIGNOFF PARTIAL blw_top (not signed off): 9 passed
   make flat-timing-one MODE=... CORNER=...   (release 1.5 hand-off netlists and parasitics)

In ``capture``, ``scan_mode`` is 1, the functional clock pins are held at 0
and ``scan_clk`` runs at 40 ns with 1.2 ns of setup and 0.05 ns of hold
uncertainty. ``scan_en``, ``rst_n`` and ``cfg_rst_n`` are inputs on
``scan_clk`` with the scan ports' 10 ns outside the top (27.5 ns at the
partition's pins, its shift split). The files hold no false path, clock
group or multicycle path.

1. Slack by level
=================

Every item of both levels passed in all three modes. The table below gives
the worst slack in ns in ``capture`` from sign-off's report and, for the
flat block, from the own flat check on the hand-off views.

=======================  ========  ========  ========  ========
Check                    Pair      Top       Flat      Corner
=======================  ========  ========  ========  ========
setup                    7.424     19.867    19.713    slow
hold                     0.381     0.329     0.383     slow
recovery                 9.235     23.850    23.704    slow
removal                  0.651     0.399     0.507     slow
setup                    9.741     25.406    25.399    fast
hold                     0.130     0.105     0.110     fast
recovery                 10.416    26.841    26.835    fast
removal                  0.239     0.154     0.144     fast
=======================  ========  ========  ========  ========

The flat check in the two other modes, on the same views, gave the figures
below. Shift has no removal check, since its constraints remove the resets'
hold check.

=======  ======  ========  ========  ==========  ==========
Mode     Corner  Setup     Hold      Recovery    Removal
=======  ======  ========  ========  ==========  ==========
func     slow    0.466     0.333     3.513       0.724
func     fast    2.416     0.084     6.095       0.253
shift    slow    3.290     0.383     3.290       none
shift    fast    6.172     0.110     6.172       none
=======  ======  ========  ========  ==========  ==========

2. Endpoints by class
=====================

No endpoint failed in any class. The worst capture hold of each class at
fast is listed below, from the flat check's class report
(``scripts/capture_classes.tcl``) on sign-off's own netlists and
parasitics of both levels, in ns.

=========================  =======  =============================================================
Class                      Hold     Worst path
=========================  =======  =============================================================
cfg_clk to dsp_clk         0.107    u_cmd_fifo.memory[1][47] to u_cmd_exec.command_op[0]/D
ref_clk to dsp_clk         0.173    u_power_ctrl.stop_request[3] to u_pair_gate_d.u_stop_sync
ref_clk to cfg_clk         0.212    u_power_ctrl.clock_lost to u_cmd_fifo.u_clock_lost_sync
dsp_clk to ref_clk         0.276    u_pair_gate_d.awake to u_power_ctrl.u_awake_sync
dsp_clk to cfg_clk         0.281    u_cmd_fifo.read_gray[0] to u_read_pointer_sync
dsp_clk to pclk_a to _d    0.349    u_reg_bank_a.level_phase0[2][3] to u_pair_a/u_input
pclk_a to _d to dsp_clk    0.386    u_pair_b/u_canceller.tbl_rdata[6] to u_cmd_exec.ack_rdata[6]
inside dsp_clk             0.117    out_sample[21] to out_sample[0]/SCD
inside cfg_clk, ref_clk    0.145    spare_cfg_dff1 to u_cfg_decoder.code[3]/SCD
inside a partition         0.130    u_restorer.restored_ungained[26] to an aligner entry's SCD
scan_en to scan flops      0.158    scan_en to u_cmd_exec.closing/SCE
scan_en to clock gates     1.464    scan_en to u_pair_b/u_restorer.u_gate_product_stage
rst_n removal              0.198    rst_n to u_pair_reset.u_relock_reset_sync.first_stage
cfg_rst_n removal          0.196    cfg_rst_n to u_decoder_reset_sync.first_stage
=========================  =======  =============================================================

The same paths read on the flow's own extraction (the hand-off parasitics)
gave 0.153 ns for the ``cfg_clk`` to ``dsp_clk`` crossing, so sign-off's
extraction put that crossing 0.046 ns lower. Sign-off's own worst capture
hold at fast, 0.105 ns, is a path of the same class
(``u_cmd_fifo.memory[1][47]`` to ``u_cmd_exec.command_op[0]``).

3. Clocks item and crossings
============================

The clocks item passed in ``capture`` at every corner. The clock pins
that it reads are those of the flip-flops and the macros, 1,945 at the top
(the four partitions' pclk pins among them) and 3,026 in the partition
(the four SRAM clock pins among them), and no clock gate is among them. It
holds the 1,941 and 3,022 flip-flops as port registers. The worst offset was 0.168 ns at slow at the top
(``rx_sample_q[70]``) and 0.203 ns in the partition, within 1.2 ns. No
``[[timing.offset]]`` list is therefore written.

The crossings item searched ``capture`` with every register on
``scan_clk``, found no crossing, and passed (10 of 10 items at the top, 4 of
4 in the partition). ``shift`` is not searched by that item.

4. Conclusion
=============

Release 1.5 passes ``capture`` as built at both levels and flat. The
thinnest capture margin between two trees is the command FIFO's entries
(``cfg_clk``) into the executor (``dsp_clk``) at fast, about 0.1 ns at
sign-off, the same figure by which run clock_top_tree_1_5 found the
estimates of the trunk and the ``cfg_clk`` tree to differ. The flow's hold
repair therefore gains ``capture`` after the tree and on global routes,
with 0.1 ns of margin on the registers that take data from another domain
(run capture_margin_1_6). The partition needs no change: its capture paths
are its functional paths at 40 ns, and its smallest capture margin (0.130
ns at fast) is the one of ``shift``.
