.. ===========================================================================
.. integration.rst : notes for the chip team on using the block
.. ===========================================================================

===============================
Listowel-BLW integration notes
===============================

1. Design
=========

Listowel-BLW is the baseline-wander and nonlinear echo compensator of the
1000BASE-T PHY's DSP. The PHY has one instance of it, between the equalizer
sum and the trellis decoder. It is delivered as the hardened top ``blw_top``
of 3,375.84 x 1,409.94 um (run top_signoff_pass), which contains the four
pair partitions of 804.00 x 1,168.02 um and their eight SRAMs. Its ports and
registers are specified in "Listowel-BLW interface and function", and its
floorplan and budgets in "Listowel-BLW plan".

2. Instantiation
================

The block is instantiated as below, with no parameter. The net names on the
chip's side are examples.

.. code-block:: systemverilog

   blw_top u_blw (
     .dsp_clk       (dsp_clk),
     .cfg_clk       (mgmt_clk),
     .ref_clk       (xtal_clk),
     .scan_clk      (scan_clk),
     .rst_n         (phy_rst_n),
     .cfg_rst_n     (mgmt_rst_n),

     .rx_sample     (eq_sample),
     .rx_valid      (eq_valid),
     .tx_symbol     (tx_symbol),
     .dec_symbol    (dec_symbol),
     .dec_valid     (dec_valid),
     .out_sample    (blw_sample),
     .out_valid     (blw_valid),

     .cfg_in_data   (mgmt_to_blw_data),
     .cfg_in_valid  (mgmt_to_blw_valid),
     .cfg_in_start  (mgmt_to_blw_start),
     .cfg_in_end    (mgmt_to_blw_end),
     .cfg_out_data  (blw_to_mgmt_data),
     .cfg_out_valid (blw_to_mgmt_valid),
     .cfg_out_start (blw_to_mgmt_start),
     .cfg_out_end   (blw_to_mgmt_end),

     .pwr_stop      (pair_stop),
     .pwr_lpi       (lpi_request),
     .pwr_awake     (pair_awake),

     .scan_en       (scan_en),
     .scan_mode     (scan_mode),
     .scan_in       (scan_in),
     .scan_out      (scan_out)
   );

The samples and transmit symbols enter on the west edge, the decisions enter
and the restored samples leave on the east edge, and every other pin is on
the north edge. The pin order of each edge is delivered with the views.

3. Hand-off views
=================

The views are built by the Makefile from the routed databases. They are listed
below.

==================  ===========================================================
View                Contents
==================  ===========================================================
GDS                 ``blw_top`` merged with the partitions and SRAMs
LEF                 abstract of ``blw_top``, with size, pins and obstructions
Liberty             timing models at slow (1.08 V, 125 C), typical (1.20 V,
                    25 C) and fast (1.32 V, -40 C), one corner per model
netlist             Verilog of ``blw_top`` with its partitions
SDC                 one file per mode, ``func`` and ``shift``
SPEF                parasitics of each level at each corner
pin order           every pin with its edge, layer and position
==================  ===========================================================

The views are final only once every level has passed its whole sign-off
run. The partition passed in run pair_signoff_pass, and the top passed on
that partition's views in run top_signoff_pass, so the views built from
the layouts of those two runs are final.

4. Clocks and resets
====================

The clocks at the block's pins are listed below.

============  =========  =====================================================
Clock         Frequency  Requirement
============  =========  =====================================================
``dsp_clk``   125 MHz    symbol clock, may stop when the PLL loses lock
``cfg_clk``   50 MHz     asynchronous to the others
``ref_clk``   25 MHz     free-running, must run whenever the block is in use
``scan_clk``  25 MHz     scan shift only
============  =========  =====================================================

The ``dsp_clk`` insertion delay of the block, from its pin to every flop and
SRAM clock pin and through the top's clock gates, is at most 4.6 ns, and its
skew across the top and all partitions is at most 0.7 ns. The equalizer and
decoder neighbours are balanced against that insertion. On the routed top
the insertion is 3.43 ns at slow and 1.42 ns at fast, with a skew of
0.48 ns and 0.21 ns, and the ``dsp_clk`` port registers have a mean arrival
of 3.22 ns at slow (run top_signoff_pass). These figures were taken on the
layout of the final views, with the parasitics of each corner that the
sign-off runs of both levels wrote. The port budgets count from the mean
clock arrival at the port registers.

``rst_n`` and ``cfg_rst_n`` may assert at any time. Both are synchronized
inside, so their release needs no timing at the pin. After ``rst_n`` is
released, each pair leaves reset after a synchronizer and 16 counted
``dsp_clk`` cycles, and then clears its table in 256 cycles. ``cfg_rst_n`` resets only the configuration
decoder.

A loss of ``dsp_clk`` is handled inside the block. All four pairs are reset
and restart 16 cycles after the clock returns. Their settings are kept, but
their tables, gains and baselines restart from zero, so a table that the
chip loaded must be loaded again.

5. Decoder latency
==================

``ALIGN_DEPTH`` is 28 in the delivered block. It assumes that the decision of
a symbol reaches ``dec_symbol`` exactly 25 ``dsp_clk`` cycles after its
restored sample leaves ``out_sample``, counted port to port. The block adds 5
cycles from ``dec_symbol`` to ``out_sample``, so the loop through the decoder
is 30 cycles. A decoder latency D between 13 and 25 cycles is served by a
block rebuilt with ``ALIGN_DEPTH`` = D + 3. Any other latency misaligns every
adaptation update.

6. Configuration
================

The management controller sends one packet at a time and waits for its
seven-byte response, or for TIMEOUT, before it sends the start byte of the
next. A packet that starts during another packet's answer is ignored and
gets no response.

Table adaptation must be frozen before a table load or readback. The
sequence is listed below.

1. WRITE CTRL of the pair with TBL_ADAPT at 0.
2. TBL_LOAD or TBL_READ, and check the status. BUSY means that the pair was
   stopped, in reset or clearing its table, and nothing was accessed.
3. WRITE CTRL with TBL_ADAPT at 1 again.

A table load may use the full byte rate, one word every four ``cfg_clk``
cycles. REFUSED means that ``dsp_clk`` was lost or the command FIFO was full,
and the packet may be sent again.

PARAM resets to 0x060A0408, which is LEAK 8, TBL_MU 4, GAIN_MU 10 and
MON_WINDOW 6. GAIN_MU is a shift, so a smaller value takes a larger gain
step. With GAIN_MU at 8 and ``ALIGN_DEPTH`` 28 the gain update diverged in
the ``converge`` run of the testbench, so values below 10 are not
recommended.

7. Stop, wake and low-power idle
================================

``pwr_stop[x]`` stops pair x and ``pwr_lpi`` stops all four. Both are
synchronous to ``ref_clk``. A stopped pair keeps its table, baseline and
settings, and ``out_valid[x]`` is 0 while it is stopped. The other pairs are
never affected. A stop waits for an open table transfer of that pair, and
table commands to a stopped pair are answered BUSY. Register writes to a
stopped pair are kept and reach it when its clock restarts.

When the request is released, ``out_valid[x]`` returns within 40 ``dsp_clk``
cycles. ``pwr_awake[x]`` is 1 while the pair's clock runs and its reset is
released. For ``ALIGN_DEPTH`` + 4 = 32 cycles after the wake the pair ignores
decisions for adaptation, so the decoder needs no special handling. The
testbench measured 12 cycles at worst from the release of the request to
the first valid sample (run pair_signoff_pass).

8. Scan
=======

The block has 20 scan chains, ``scan_in[3:0]`` and ``scan_out[3:0]`` for the
top and chains ``4x+4`` to ``4x+7`` for pair x. ``scan_mode`` is static. It
is 1 for the whole of a test, during which every clock root takes
``scan_clk`` and every reset that a register drives is replaced by
``rst_n``, and 0 in functional use. ``rst_n`` must be held high while
shifting. ``scan_en`` selects shift on ``scan_clk`` at up to 25 MHz. A
partition chain holds 740 or 737 flops, and the top's chains 541, 538, 775
and 21 (scan shift check at the stitch checkpoint). Capture between the
functional clock domains is not timed, so patterns must not rely on a
capture across domains.

9. Power
========

The supply pins are the block's TopMetal2 straps, one net each for VDD and
VSS. The block keeps its static drop within 2.5% per rail from those pins,
1.5% in a partition and 1.0% in the top. The chip's own drop to the pins is
outside that share. The measured figures on the workload run are listed
below.

=====================  ==================  ====================
Figure                 Value               Run
=====================  ==================  ====================
partition drop         0.040% (0.48 mV)    pair_signoff_pass
top drop               0.32% (3.9 mV)      top_signoff_pass
partition power        48.4 mW             pair_signoff_pass
block power            210.4 mW            top_signoff_pass
=====================  ==================  ====================

Power is taken at the typical corner (1.20 V, 25 C). The top's figures
count each partition at 48.44 mW, the power of run pair_signoff_pass.
