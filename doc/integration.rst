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
of 3,064.80 x 1,568.70 um (run release_1_6), which contains the four pair
partitions of 726.24 x 1,326.78 um and their eight SRAMs. Release 1.1 added
STATUS bit 4 (RESET_SEEN) by an ECO on the routed top of release 1.0.
Release 1.2 implements both levels again from the RTL with that change and
with islands of spare cells (section 10). Release 1.3 holds the clock-loss
flag at 0 in scan mode, by a change of the routed top of release 1.2 in
five metal and via masks (section 11). Release 1.4 implements both levels
again from the RTL, with that change in the RTL and the aligner of each
partition as a clock-gated circular buffer, on release 1.3's outlines,
LEFs and pins (section 12). Release 1.5 builds the top again with a
clock tree laid out by the flow, on release 1.4's partition, outlines,
LEFs and pins (section 13). Release 1.6 makes scan capture a signed-off
mode, with the top's hold repaired in capture, on release 1.5's
partition, outlines, LEFs and pins (section 14). Its ports and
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
the north edge. The pin order of each edge is delivered with the views
(section 3.4).

3. Hand-off views
=================

``make handoff`` builds the views into ``build/handoff/``, each from the
routed database of its level that the sign-off runs read (each level's
``route.odb``) or from the GDS of the top's sign-off. None of them is committed. The files are listed below.

=========================  ===================================================
File                       Contents
=========================  ===================================================
``blw_top.gds``            ``blw_top`` merged with the partitions' GDS and
                           their SRAMs, the GDS that the top's sign-off checks
``blw_top.lef``            abstract of ``blw_top``: size, pins with their
                           layers, and obstructions on Metal1 to TopMetal2
``blw_top_slow.lib``       timing model at slow (1.08 V, 125 C)
``blw_top_typ.lib``        timing model at typical (1.20 V, 25 C)
``blw_top_fast.lib``       timing model at fast (1.32 V, -40 C)
``blw_top.v``              Verilog of ``blw_top``, with the four partitions as
                           ``blw_pair`` instances, without fill cells
``blw_pair.v``             Verilog of ``blw_pair``, without fill cells
``blw_top_slow.spef``      parasitics of the top at slow
``blw_top_typ.spef``       parasitics of the top at typical
``blw_top_fast.spef``      parasitics of the top at fast
``blw_pair_slow.spef``     parasitics of one partition at slow
``blw_pair_typ.spef``      parasitics of one partition at typical
``blw_pair_fast.spef``     parasitics of one partition at fast
``blw_top.func.sdc``       constraints of functional mode
``blw_top.shift.sdc``      constraints of scan shift mode
``blw_top.capture.sdc``    constraints of scan capture mode
``blw_top_pins.csv``       pin order, every pin with its direction, edge,
                           layer and position
=========================  ===================================================

3.1 Parasitics
--------------

Each level is extracted three times from its routed database by the
router's own extraction. Typical takes the platform's rules, which are
nominal. Slow and fast take the same rules with every capacitance times
1.12 and 0.88, the maximum and minimum RC at which sign-off times those
corners, and with the resistance unchanged. A partition's file is read
once for each instance (``read_spef -path u_pair_a`` and so on). The
sign-off command extracts afresh with another extractor, so the delays of
long nets differ between the two (section 3.6).

3.2 Timing model
----------------

Each corner's model is written in a session of its own, from both netlists
linked flat with that corner's parasitics of both levels, so that no
partition view stands between the levels. The functional constraints are
read without the port drivers, since the chip's cells drive the pins, and
with ``scan_en`` free, so that the model also holds the scan chain ends on
the functional clocks. The model covers functional mode only. Scan shift and
capture are timed from the netlists, parasitics and their constraints.

The model's setup and hold values contain the block's own 5% derates. Its
clock-to-output arcs do not, and take the chip's cell derate like any cell.
Its arcs count from the clock pins with the clock tree inside, so the model
must be timed with propagated clocks, because the timer takes the tree's
insertion off the arcs of an ideal clock. ``rst_n`` and ``cfg_rst_n`` have
setup arcs in the model, where flat timing has recovery checks and a
maximum delay from the pin.

3.3 Constraints
---------------

Each file is the committed constraint file of its mode, made to read on its
own. The port budgets count from the mean clock arrival at the registers.
The committed files find that register through a script of the sign-off
command, and the hand-off files name it instead, as chosen on the routed
top at slow and fast with the partitions timed by their views, as sign-off
chooses it. The partitions' clocks reach no register of the top, so the
ports on ``pclk_a`` to ``pclk_d`` have no reference register. Each file ends
by propagating every clock.

Two switches of the flow stay in the files. Without ``::blw_block_view``
every input is driven by ``sg13g2_buf_4``, and without
``::blw_scan_en_free`` functional mode holds ``scan_en`` low. Both are unset
for timing the block as it was signed off, and the models were written with
both set.

3.4 Pin order
-------------

``blw_top_pins.csv`` holds one row per pin shape with the columns ``edge``,
``order``, ``pin``, ``direction``, ``layer``, ``x_um`` and ``y_um``. The
position is the centre of the shape, from the south-west corner of the die.
West and east are ordered from south to north, and north from west to
east. ``VDD`` and ``VSS`` are listed where their TopMetal2 straps reach the
west and east edges.

The outline and the LEF changed from release 1.1. The die is 37.80 um
taller (3,064.80 x 1,568.70 um), the west and east pins moved up with the
spine by the same amount, and the north pins kept their x. Every signal pin
keeps its edge and its place in the order along it, at both levels:
``make pin-order-check`` compares the signal pins of ``blw_top_pins.csv``
and of the partition's own list with those of release 1.1 (runs
release_1_5 and release_1_6). The supply strap ends are not compared, since they follow the
outline. ``make handoff-unchanged`` also holds both pin orders and both
LEFs to those of the release before, release 1.5's from release 1.6: the
pin orders byte for byte, the LEFs without their ``ANTENNA`` lines, which
give each pin's antenna areas from the level's own wiring and change with
it. The partition's LEF of release 1.6 is release 1.5's in full, and
``make partition-unchanged`` holds the partition's netlists, DEF, GDS,
timing views and parasitics to release 1.5's by checksum.

3.5 Check of the views
----------------------

``make handoff-check`` loads the views once in one timer session: both
netlists, the parasitics of every corner and the constraints of the three
modes, as nine scenes. It reports the worst setup and hold of each mode and corner
beside the figures of the top's and the partition's sign-off runs, which it
reads from ``build/signoff/blw_top/report.json`` and
``build/signoff/blw_pair/report.json`` (``HANDOFF_SIGNOFF`` names others),
and it fails where a top figure is missing.
It then sets each corner's model against flat timing of the same ports,
with the same clocks, loads and derates and every port delay at zero, and
compares every input's setup and hold and every output's latest and
earliest clock-to-output. It fails on a missing file or report, a driver
with loads but no parasitics, a negative slack, or a model arc more than
20 ps from flat timing. It writes
``build/flow/handoff/check/handoff_check.rpt``. ``make handoff-check-fails``
gives it the fast model as the slow one, and passes only if the check fails
on its arcs.

The worst slack of the views of release 1.6 is listed below in ns, beside
the top's sign-off (run release_1_6). Hold includes removal. The models
agree with flat timing within 8.5 ps at slow, 2.5 ps at typical and 1.7 ps
at fast, over 586 arcs a corner.

=======  =======  ============  ============  ============  ============
Mode     Corner   Setup, views  Setup, top    Hold, views   Hold, top
=======  =======  ============  ============  ============  ============
func     slow     0.466         0.896         0.316         0.320
func     typical  1.879         1.862         0.173         0.176
func     fast     2.399         2.383         0.084         0.088
shift    slow     3.532         3.526         0.396         0.415
shift    typical  5.270         5.255         0.222         0.237
shift    fast     6.247         6.227         0.115         0.129
capture  slow     20.017        20.035        0.319         0.332
capture  typical  23.529        23.529        0.192         0.217
capture  fast     25.476        25.462        0.101         0.128
=======  =======  ============  ============  ============  ============

3.6 Differences from sign-off
-----------------------------

A figure of the check that differs from the top's sign-off by more than
20 ps is marked, but not failed, because the two time different things.
The known causes are listed below.

=================================  ==========================================
Cause                              Effect
=================================  ==========================================
extraction                         the router's extraction and sign-off's
                                   give long nets different delays at the
                                   same capacitance factor, in either
                                   direction
partition's own run                shown beside for reference only, since
                                   its worst paths are often its port
                                   budgets, which flat timing does not have
=================================  ==========================================

In run release_1_6 three figures differ from the top's sign-off by more
than 20 ps. Functional setup at slow reads 0.466 ns in the check against
0.896 ns at the top's sign-off, because its worst path lies inside a
partition, which the top's sign-off times through the partition's views.
The partition's own sign-off reads 0.195 ns, at its port budgets. Capture
hold at typical and fast reads 25 and 27 ps below the top's sign-off, on
the removal of ``cfg_rst_n`` at the decoder's reset synchronizer, which
the two extractions give different delays. Every other figure agrees
within 20 ps.

The views are final once every level has passed its whole sign-off run on
the layouts that they are built from and the hand-off check passes on them,
as in run release_1_6.

4. Clocks and resets
====================

The clocks at the block's pins are listed below.

============  =========  =====================================================
Clock         Frequency  Requirement
============  =========  =====================================================
``dsp_clk``   125 MHz    symbol clock, may stop when the PLL loses lock
``cfg_clk``   50 MHz     asynchronous to the others
``ref_clk``   25 MHz     free-running, must run whenever the block is in use
``scan_clk``  25 MHz     scan shift and capture only
============  =========  =====================================================

The ``dsp_clk`` insertion delay of the block, from its pin to every flop and
SRAM clock pin and through the top's clock gates, is at most 4.6 ns, and its
skew across the top and all partitions is at most 0.7 ns. The equalizer and
decoder neighbours are balanced against that insertion. On the routed top
of release 1.6 the insertion is 3.29 ns at slow and 1.34 ns at fast, with a
skew of 0.37 ns and 0.14 ns over 13,227 sinks, the spare flops included
(run release_1_6, the project's clock check on the hand-off netlists with
each corner's parasitics of both levels). Release 1.6 keeps release 1.5's
trees, and its arrivals at slow lie within 0.05 ns of those listed below
for release 1.5 (pclk pins 1.25 to 1.29 ns, top's registers 3.02 to
3.15 ns). Release 1.4 had 4.19 ns and
0.68 ns at slow, and release 1.3 3.10 ns and 0.39 ns. The arrivals at slow
are listed below, in ns from the ``dsp_clk`` pin.

===============================  ==============  ==============
Sinks                            Release 1.4     Release 1.5
===============================  ==============  ==============
pclk pins of the partitions      1.87 to 1.91    1.26 to 1.31
partitions' SRAM clock pins      3.51 to 3.59    2.93 to 3.03
partitions' other sinks          3.55 to 3.86    2.97 to 3.30
top's registers                  3.70 to 4.19    3.04 to 3.20
===============================  ==============  ==============

A partition's latency from its pclk pin is 1.68 to 1.99 ns at slow and
0.68 to 0.80 ns at fast (1.64 to 1.95 ns at slow in release 1.4, whose
gates drove a buffer ahead of the pin). Its timing view carries the
latest, and is release 1.4's. The block's Liberty views carry the new insertion of 3.30 ns at
slow. The top's registers are centred on the middle of the partitions'
spread, and the chip balances its neighbours against the block's pin as
before. In shift and capture, ``scan_clk`` reaches every register through
the same trees with 3.43 ns and 0.37 ns at slow in release 1.6, figures
without a limit. The
port budgets count from the mean clock arrival at the port registers.

``rst_n`` and ``cfg_rst_n`` may assert at any time. Both are synchronized
inside, so their release needs no timing at the pin. After ``rst_n`` is
released, each pair leaves reset after a synchronizer and 16 counted
``dsp_clk`` cycles, and then clears its table in 256 cycles. ``cfg_rst_n`` resets only the configuration
decoder.

A loss of ``dsp_clk`` is handled inside the block. All four pairs are reset
and restart 30 to 43 ``dsp_clk`` cycles after the clock returns, at the
rated clocks. The watchdog's toggle changes within eight cycles, the change
crosses two ``ref_clk`` stages before the clock-loss flag clears, and two
``dsp_clk`` stages and 16 counted edges follow ("Listowel-BLW interface and
function", sections 6.2 and 6.3). The pairs' settings are kept, but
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

From release 1.1, STATUS bit 4 (RESET_SEEN) shows that the pair has been
reset since the host last cleared it. Every pair reset (a loss of
``dsp_clk``, SOFT_RESET or ``rst_n``) clears the table and restarts the
adaptation, and the bit is the only trace of it once the pair runs again.
The host clears the bit by writing STATUS with bit 4 set, and a reset in
the cycle of that write wins. After a reset the table is reloaded as
follows:

1. Write STATUS with bit 4 set.
2. Read STATUS until bits 0, 1 and 4 all read 0, which shows that the
   table clear has ended. Bits 0 and 1 alone are not enough, because both
   read 0 in the first cycle after the pair's release, before the clear
   starts. If bit 4 reads 1, start again at step 1.
3. Load the table as below, then read STATUS. If bit 4 reads 1, a reset
   came during the load, and the host starts again at step 1.

A load during the clear is answered BUSY and writes nothing ("Listowel-BLW
interface and function", section 5.3).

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
latency is at most 15 cycles from the release of the request to the first
valid sample. A request released just after a ``ref_clk`` edge waits up to
five ``dsp_clk`` cycles for the next ``ref_clk`` edge to register it, and
the two synchronizer stages, the gate enable, five ``pclk`` edges and the
top's output register take ten more.

8. Scan
=======

The block has 20 scan chains, ``scan_in[3:0]`` and ``scan_out[3:0]`` for the
top and chains ``4x+4`` to ``4x+7`` for pair x. ``scan_mode`` is static. It
is 1 for the whole of a test, during which every clock root takes
``scan_clk`` and every reset that a register drives is replaced by
``rst_n``, and 0 in functional use. ``rst_n`` must be held high while
shifting. ``scan_en`` selects shift on ``scan_clk`` at up to 25 MHz. A
partition chain holds 756 or 754 flops, and the top's chains 562, 561, 791
and 27, spare flops included (scan shift check of run release_1_4). Every
flop behind one of the aligner's clock gates follows the others of that
gate in its chain, and every gate is open in shift. In capture each gate
follows its functional enable, so the flops behind a gate whose enable is
loaded closed keep their load.

From release 1.6 capture is a signed-off mode of both levels
(``capture``). The paths between the functional clock domains, the
``scan_en`` tree to every scan flop and clock gate, and recovery and
removal at every reset pin are timed on ``scan_clk`` at both corners, so
patterns may capture across domains. The tester's timing on ``scan_clk``
is listed below. As every port budget of the block, it counts from the mean
arrival of ``scan_clk`` at the registers, 3.23 ns after the pin at slow and
1.38 ns at fast (run release_1_6).

=========================  =========  ============================================
Signal                     Direction  Timing on ``scan_clk``
=========================  =========  ============================================
``scan_clk``               input      40 ns period at least, 25 MHz
``scan_en``                input      changes 0 to 10 ns after a rising edge
``scan_in[19:0]``          input      changes 0 to 10 ns after a rising edge
``rst_n``, ``cfg_rst_n``   input      change 0 to 10 ns after a rising edge
``scan_out[19:0]``         output     valid from 30 ns after a rising edge until
                                      the next rising edge
=========================  =========  ============================================

``scan_en`` reaches its last pin, a scan flop's enable in a partition,
8.11 ns after the block's pin at slow and 3.07 ns at fast, with the 5%
derates (run release_1_6). The capture simulation compares every chain bit of the
hand-off netlists with the synthesized netlists (run capture_sim_1_6).
Its reference masks the 256 registers that take an SRAM's read word,
``u_canceller.cancel_word[31:0]`` and ``u_canceller.stage_b_raw[31:0]`` in
each partition, because both SRAMs are idle in scan mode and return no
known word. Pattern generation must take their captures as unknown.

From release 1.3 the clock-loss flag of the reference domain loads 0 at
every ``scan_clk`` edge while ``scan_mode`` is 1 and ``scan_en`` is 0, and
shifts as a chain bit while ``scan_en`` is 1. In release 1.2 the flag rose
for a few edges in every 16 in scan mode, and every configuration packet
was refused while it was up ("Listowel-BLW interface and function",
section 6.3). Scan capture on the ``ref_clk`` chain (chain 3) has changed
with it: a capture that gave a flag of 1 in release 1.2 gives 0. Test
patterns must therefore be generated again from the release 1.3 netlist,
and release 1.2 patterns must not be used on release 1.3 silicon. Release
1.4 has new netlists, new scan flops (``sg13g2_sdfrbpq_1``) and new chain
orders and lengths, so patterns must be generated again from the release
1.4 netlist. Release 1.5 keeps the chains' orders and lengths, but the
top's netlist is new, with its new clock tree and hold cells, so patterns
must be generated again from the release 1.5 netlist. Release 1.6 has a
new top netlist with hold cells for capture, and keeps the chains' orders
and lengths, so patterns must be generated again from the release 1.6
netlists.

A test on the tester runs as follows:

1. Set ``scan_mode`` to 1 and keep it there for the whole test.
2. Assert ``rst_n`` for at least two ``scan_clk`` cycles with ``scan_clk``
   running, then release it. Every register then starts from its reset.
3. Keep ``rst_n`` high, set ``scan_en`` to 1 and shift for at least 791
   ``scan_clk`` cycles, the longest chain.
4. Set ``scan_en`` to 0 for one capture pulse, then set it to 1 and
   shift the response out while the next load shifts in.
5. Leave with ``scan_en`` at 0, set ``scan_mode`` to 0, and reset the block
   with ``rst_n`` before functional use.

The scan shift check simulates step 3 alone, from unknown register states
with ``rst_n`` held high, and checks that every partition reset stays
inactive during it. The capture simulation runs steps 1 to 4 with 32
captures of pseudo-random loads and data inputs. Step 5 is not simulated.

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
partition drop         0.061% (0.74 mV)    release_1_6
top drop               0.29% (3.50 mV)     release_1_6
partition power        33.7 mW             release_1_6
block power            151.2 mW            release_1_6
=====================  ==================  ====================

Power is taken at the typical corner (1.20 V, 25 C). The top's figures
count each partition at 33.71 mW, the power of its own run. Release 1.3
took 50.8 mW per partition and 221.0 mW for the block, and release 1.4
33.7 and 151.4 mW. The release 1.4 record gives both by unit and by group
(run release_1_4, section 2), and the release 1.5 record the top's clock
network (run release_1_5).

10. Spare cells
===============

Both levels hold islands of spare cells for metal-only changes. An island
contains the cells below, and four ``sg13g2_tielo`` cells, each driving at
most seven spare inputs. Every input of a spare gate is tied low and its
output is open. Each spare flop has D tied low, is clocked from the root of
its island's clock and balanced in that clock's tree, is reset by a reset
net of the same clock, and lies on that clock's scan chain, so its Q
drives the next flop's scan input only. Spare gates and ties are kept from
resizing and removal, and every spare cell is fixed where it was first
legalized.

The cells of one island are listed below.

====================  =====  ==================
Cell                  Count  Use
====================  =====  ==================
``sg13g2_sdfrbp_1``   2      register
``sg13g2_nand2_1``    2      gate
``sg13g2_nor2_1``     2      gate
``sg13g2_a21oi_1``    1      gate
``sg13g2_o21ai_1``    1      gate
``sg13g2_nand3_1``    1      gate
``sg13g2_xor2_1``     1      gate
``sg13g2_mux2_1``     1      gate
``sg13g2_inv_2``      2      inverter
``sg13g2_buf_4``      1      buffer
``sg13g2_tielo``      4      ties of the spares
====================  =====  ==================

Every logic cell lies within 200 um (Manhattan, between cell centres) of a
spare of each gate kind, and within 200 um of a spare flop on its own
clock (runs release_1_4 and release_1_5, the spare check on both routed
levels). A cell
whose output reaches registers belongs to their clocks. A cell that
reaches none belongs to the clocks of the registers that feed it. Cells on
resets or on the scan path alone need spare gates only.

The partition has 30 islands on ``pclk``: a 4 x 5 grid (``g00`` to
``g43``, row 0 at the south), one beside the pins of each SRAM (``sram_c``
and ``sram_u``), and eight in the band between the SRAMs (``x00`` to
``x07``). Their centres are given below in the partition's own
coordinates. The table was written by ``scripts/spare_table.py`` from the
routed partition of run release_1_4, and the script gives the same table
for run release_1_5.

======  =====  ======  ======  =====
Island  Clock  x (um)  y (um)  Cells
======  =====  ======  ======  =====
g00     pclk   152     604     18
g01     pclk   272     602     18
g02     pclk   450     606     18
g03     pclk   568     609     18
g10     pclk   110     768     18
g11     pclk   273     763     18
g12     pclk   439     766     18
g13     pclk   579     765     18
g20     pclk   93      917     18
g21     pclk   271     920     18
g22     pclk   446     919     18
g23     pclk   632     927     18
g30     pclk   87      1081    18
g31     pclk   269     1080    18
g32     pclk   446     1085    18
g33     pclk   617     1082    18
g40     pclk   94      1244    18
g41     pclk   273     1239    18
g42     pclk   445     1242    18
g43     pclk   622     1239    18
sram_c  pclk   152     353     18
sram_u  pclk   566     352     18
x00     pclk   151     113     18
x01     pclk   154     208     18
x02     pclk   273     67      18
x03     pclk   242     350     18
x04     pclk   361     140     18
x05     pclk   382     445     18
x06     pclk   520     245     18
x07     pclk   571     63      18
======  =====  ======  ======  =====

The top has 31 islands. Twenty on ``dsp_clk`` stand in a row along the
spine, about 156 um apart, from the west edge to the east edge (``dsp00``
to ``dsp19``). Eight on ``cfg_clk`` (``cfg`` and ``cfg01`` to ``cfg07``)
follow the configuration decoder and the command FIFO along the spine.
Three on ``ref_clk`` (``ref``, ``ref01`` and ``ref02``) stand at the
clock-stop and reset controller and its ports. The table below was
written by ``scripts/spare_table.py`` from the routed top of run
release_1_4, and the script gives the same table for run release_1_5,
whose islands are placed before the clock tree. The islands of release 1.3, and the two spares that its
change used, are gone with the new implementation (section 12).

======  =======  ======  ======  =====
Island  Clock    x (um)  y (um)  Cells
======  =======  ======  ======  =====
cfg     cfg_clk  1741    1539    18
cfg01   cfg_clk  742     1502    18
cfg02   cfg_clk  952     1524    18
cfg03   cfg_clk  1182    1543    18
cfg04   cfg_clk  1406    1517    18
cfg05   cfg_clk  1568    1462    18
cfg06   cfg_clk  1774    1389    18
cfg07   cfg_clk  1956    1529    18
dsp00   dsp_clk  21      1378    18
dsp01   dsp_clk  244     1468    18
dsp02   dsp_clk  337     1467    18
dsp03   dsp_clk  488     1469    18
dsp04   dsp_clk  641     1469    18
dsp05   dsp_clk  811     1468    18
dsp06   dsp_clk  960     1465    18
dsp07   dsp_clk  1114    1469    18
dsp08   dsp_clk  1268    1467    18
dsp09   dsp_clk  1434    1468    18
dsp10   dsp_clk  1590    1470    18
dsp11   dsp_clk  1745    1470    18
dsp12   dsp_clk  1896    1470    18
dsp13   dsp_clk  2049    1468    18
dsp14   dsp_clk  2209    1468    18
dsp15   dsp_clk  2367    1472    18
dsp16   dsp_clk  2517    1468    18
dsp17   dsp_clk  2678    1468    18
dsp18   dsp_clk  2812    1466    18
dsp19   dsp_clk  2993    1377    18
ref     ref_clk  2123    1558    18
ref01   ref_clk  1568    1563    18
ref02   ref_clk  1810    1543    18
======  =======  ======  ======  =====

11. Release 1.3 change
======================

Release 1.3 changes the top's metal and via masks only. The flag register
``u_power_ctrl.clock_lost`` now takes D and not ``scan_mode`` from two
spare gates of island ``ref04``, 12 um from it: ``spare_ref04_nand20``
takes the released D net and the output of the first inverter of the
``scan_mode`` tree, and ``spare_ref04_inv1`` drives the flag's D pin. No
cell was added, removed, moved or resized. Six nets were routed again on
Metal1 to Metal3, every other wire is as released, and sign-off's frozen
check found the base layers, placement, clock tree, pins, pin order,
outline and every layer from Via3 up unchanged (run release_1_3). The
changes to the hand-off views are listed below.

=========================  ===================================================
View                       Release 1.3 against release 1.2
=========================  ===================================================
``blw_top.v``              changed: the two spare gates connected, two new
                           nets
``blw_top.gds``            changed on Metal1, Via1, Metal2, Via2 and Metal3
``blw_top_*.spef``         changed on the six nets and their neighbours
``blw_top_*.lib``          rewritten from the new netlist and parasitics
``blw_top.lef``            unchanged, byte for byte
``blw_top_pins.csv``       unchanged, byte for byte
``blw_pair.v``, GDS, LEF   unchanged: the partition is release 1.2's
and views
=========================  ===================================================

.. figure:: images/blw_top_eco_routed.png
   :width: 640
   :alt: the routed top with the two used spares and the nets routed again

   The ECO'd top with the used spares in orange and the nets routed again
   in magenta (run release_1_3), drawn by ``make picture-eco`` at commit
   1cfb945.

.. figure:: images/blw_top_eco_window.png
   :width: 700
   :alt: the window of the change, from the scan_mode inverter to island ref04

   The window of the change: the inverted ``scan_mode`` runs from its
   inverter at the west end to island ``ref04`` and the flag register at
   the east end.

The mask list of the respin comes from ``make mask-list`` at commit
1cfb945, which compares
release 1.2's and release 1.3's GDS layer by layer. Five masks differ,
all in the top: Metal1, Via1, Metal2, Via2 and Metal3. The partition's
GDS and every other layer of the top are unchanged. Behaviour in
functional mode is unchanged. From release 1.4 the change stands in the
RTL of ``blw_power_ctrl`` and is built with the rest, and the ECO's stages
and checks stay at commit 1cfb945.

12. Release 1.4 change
======================

Release 1.4 replaces each partition's aligner, a shift register of 28
stages by 67 bits, by a circular buffer of 27 entries of 67 bits, each
behind its own clock gate, with one output register ("Listowel-BLW plan",
section 14). The ports, clocks, modes, latencies, registers and timing
targets are release 1.3's, so the block is used as before. Every scan flop
is now the q-only ``sg13g2_sdfrbpq_1`` but the spare flops. The changes to
the hand-off views are listed below.

=========================  ===================================================
View                       Release 1.4 against release 1.3
=========================  ===================================================
``blw_top.v``,             new: both levels built again from the RTL
``blw_pair.v``
``blw_top.gds``            new, on every layer
``blw_top_*.spef``,        new
``blw_pair_*.spef``
``blw_top_*.lib``          new, from the new netlists and parasitics
``blw_top.lef``            outline, pins, layers and obstructions unchanged;
                           the pins' antenna figures changed
``blw_top_pins.csv``       unchanged, byte for byte
``blw_top.*.sdc``          unchanged
=========================  ===================================================

Power on the workload run fell from 50.8 to 33.7 mW per partition and
from 221.0 to 151.4 mW for the block (section 9). The ``dsp_clk``
insertion rose from 3.10 to 4.19 ns at slow and the skew from 0.39 to
0.68 ns, within 4.6 and 0.7 ns (section 4). Scan patterns must be
generated again from the release 1.4 netlist (section 8), and the spare
islands are new (section 10).

13. Release 1.5 change
======================

Release 1.5 builds both levels again from the RTL of release 1.4 with the
top's ``dsp_clk`` tree laid out by the flow ("Listowel-BLW plan", section
15). A trunk runs from the root mux at the ``dsp_clk`` pin to taps of equal
delay above the four clock gates, and the top's registers hang on branches
of their own in six regions, each delayed to the middle of the partitions'
clock spread. The partition comes out byte for byte as in release 1.4.
The ports, clocks, modes, latencies, registers and timing targets are
release 1.4's, so the block is used as before. The changes to the hand-off
views are listed below.

=========================  ===================================================
View                       Release 1.5 against release 1.4
=========================  ===================================================
``blw_top.v``              new: the top's clock tree and its repairs
``blw_pair.v``             unchanged
``blw_top.gds``            new in the top's cells and wiring; the partitions'
                           GDS unchanged
``blw_top_*.spef``         new
``blw_pair_*.spef``        unchanged
``blw_top_*.lib``          new, with the ``dsp_clk`` insertion of 3.30 ns at
                           slow and 1.35 ns at fast
``blw_top.lef``            outline, pins, layers and obstructions unchanged;
                           the pins' antenna figures changed
``blw_top_pins.csv``       unchanged, byte for byte
``blw_top.*.sdc``          unchanged
=========================  ===================================================

The ``dsp_clk`` insertion fell from 4.19 to 3.30 ns at slow and the skew
from 0.68 to 0.37 ns, and the partition's latency behind its pclk pin is
1.68 to 1.99 ns at slow (section 4). Power is 33.7 mW per partition and
151.2 mW for the block (section 9). Scan patterns must be generated again
from the release 1.5 netlist (section 8). The spare islands are those of
release 1.4 (section 10).

14. Release 1.6 change
======================

Release 1.6 makes scan capture a signed-off mode of both levels
("Listowel-BLW plan", section 16). The top's hold is repaired in
``capture`` too, after the tree and again on global routes, which added
88 hold cells to the top. The partition
is release 1.5's byte for byte. The ports, clocks, latencies, registers
and functional timing targets are release 1.5's, so the block is used as
before. The changes to the hand-off views are listed below.

=========================  ===================================================
View                       Release 1.6 against release 1.5
=========================  ===================================================
``blw_top.v``              new: hold cells and resized cells of the capture
                           repair
``blw_pair.v``             unchanged
``blw_top.gds``            new in the top's cells and wiring; the partitions'
                           GDS unchanged
``blw_top_*.spef``         new
``blw_pair_*.spef``        unchanged
``blw_top_*.lib``          new, functional mode as before
``blw_top.lef``            outline, pins, layers and obstructions unchanged;
                           the pins' antenna figures changed
``blw_top_pins.csv``       unchanged, byte for byte
``blw_top.capture.sdc``    new
``blw_top.func.sdc``,      unchanged
``blw_top.shift.sdc``
=========================  ===================================================

The restriction on captures across domains is removed (section 8). Scan
patterns must be generated again from the release 1.6 netlists.

15. Fill and density
====================

The block is delivered without metal or active fill, and the PDK's density
rules were not run on it. Fill and the density check belong to the chip,
for three reasons. The density rules are judged over windows that cross
the block's edge and the chip's own wiring around it, so a block filled on
its own can still fail them on the chip. Fill in the block would have to be
taken out and drawn again wherever the chip's top-level wires and straps
cross it. The chip's fill is drawn on the whole die in one pass after
assembly, which the block's GDS leaves room for, since every cell row is
filled with filler cells but no metal fill is drawn.

The chip team must therefore fill the block's area with the rest of the
die and run the PDK's density rules on the assembled chip.

16. Not checked
===============

The checks that were not made on the block are listed below.

- The PDK's density rules, and any fill (section 15).
- The inside of the SRAMs, which DRC and LVS take as black boxes.
- Scan pattern generation. No ATPG was run on this machine, so the block's
  fault coverage is not known. Shift is simulated through all 20 chains,
  and capture with 32 pseudo-random patterns, without delays and with the
  256 SRAM read registers masked (section 8). The testbench runs the block
  in scan mode with ``scan_en`` low through its ports.
- Dynamic IR drop. The drop is static, on the workload's average power.

17. Derivative ``blw_top_2x2``
==============================

Release 1.7 adds a derivative of the block for a second PHY's slot, at
most 1,560 um wide and 3,110 um tall, with its equalizer to the west, its
decoder to the east, and its clocks, management and test signals arriving
from the west ("Listowel-BLW plan", section 17). It is the RTL and
synthesized netlist of ``blw_top`` of release 1.6 with four instances of
release 1.6's partition, in a layout of its own. Its ports, function,
latencies, registers, clocks, modes, constraints and port budgets are
those of ``blw_top``, and sections 2 and 4 to 9 hold for it as written,
with the figures of this section where they differ. Both layouts are the
cell ``blw_top``, so a chip takes one of them, never both.

The derivative departs from the specification's floorplan section, which
asks for a die of about 2:1, the partitions in a row, and configuration,
requests and clocks on the north edge. That section describes the first
PHY's slot. The derivative follows the second PHY's slot in its own locked
limits instead, and ``blw_top`` keeps the specification's floorplan.

17.1 Outline and partitions
---------------------------

The die is 1,532.64 x 3,107.16 um (4.76 mm2). The partitions stand in two
columns of two about a spine across the middle of the die, as listed below
in um from the south-west corner.

=============  =====================  ===========  ========================
Instance       Origin of its outline  Orientation  Pins face
=============  =====================  ===========  ========================
``u_pair_a``   30.24, 1,740.38        MX           south, onto the spine
``u_pair_b``   776.64, 1,740.38       MX           south, onto the spine
``u_pair_c``   30.24, 40.00           R0           north, onto the spine
``u_pair_d``   776.64, 40.00          R0           north, onto the spine
=============  =====================  ===========  ========================

The spine runs from 1,386.78 to 1,720.38 um, with a channel of 20 um
between it and each row, and the columns are 20.16 um apart. The top's
cells stay between the rows (1,366.78 to 1,740.38 um). No top signal
crosses a partition, since the partition's abstract obstructs every layer
up to TopMetal1 over its whole area, and the derivative's LEF obstructs
Metal1 to TopMetal2 over the die, as ``blw_top``'s does.

17.2 Edges and pin order
------------------------

The pins of each edge are listed below. Every signal pin lies between
1,366.78 and 1,740.38 um, on Metal3 or Metal5, 1.68 um from its
neighbours.

========  ==================================================================  ====
Edge      Ports                                                               Pins
========  ==================================================================  ====
west      ``rx_sample``, ``rx_valid``, ``tx_symbol``, ``cfg_in_*``,           188
          ``cfg_out_*``, ``pwr_*``, ``dsp_clk``, ``cfg_clk``,
          ``ref_clk``, ``scan_clk``, ``rst_n``, ``cfg_rst_n``, scan
east      ``dec_symbol``, ``dec_valid``, ``out_sample``, ``out_valid``        113
north     none                                                                0
south     none                                                                0
========  ==================================================================  ====

Each edge runs from north to south through the north pairs' data (pairs
a and b), the shared ports, and the south pairs' data (pairs c and d). The
west pins span 1,390.62 to 1,704.78 um and the east pins 1,459.50 to
1,647.66 um. The derivative's pin order is in its hand-off set as
``blw_top_pins.csv``, in the format of section 3.4, and equals the
committed ``flow/handoff/release_1_7/blw_top_2x2_pins.csv`` (``make
ARRANGEMENT=2x2 pin-order-check``). The supply pins are the ends of
TopMetal2 straps, 8 um wide at a pitch of 60 um, at the west and east
edges over the whole height.

17.3 Clock entry
----------------

``dsp_clk`` enters on the west edge on the spine's middle line, at y =
1,553.58 um, with ``scan_clk`` (1,551.90 um), ``ref_clk`` (1,555.26 um)
and ``cfg_clk`` (1,556.94 um) beside it. Its trunk runs east along the
middle line to two equal arms, one to each column's tap, which drives the
column's two clock gates across the spine. The insertion at slow is 3.09
ns and the skew 0.33 ns over 13,223 sinks (1.24 and 0.12 ns at fast),
against 3.29 and 0.37 ns in ``blw_top`` (run release_1_7). The mean
``scan_clk`` arrival at the top's registers, from which the port budgets
count, is 3.05 ns at slow and 1.29 ns at fast.

17.4 Hand-off set and figures
-----------------------------

``make ARRANGEMENT=2x2 handoff`` builds the derivative's views into
``build/handoff_2x2/``, with the files of section 3 under the same names:
GDS, LEF, Liberty at three corners, the netlists of both levels, SPEF of
both levels at three corners, the constraints of the three modes and the
pin order. ``make ARRANGEMENT=2x2 handoff-check`` times them against flat
timing and the derivative's sign-off, and passed in run release_1_7. The
partition's files are those of ``blw_top``'s set.

The figures that differ from ``blw_top``'s are listed below (run
release_1_7).

======================================  ==================  ==================
Figure                                  ``blw_top``         ``blw_top_2x2``
======================================  ==================  ==================
setup slack, func, slow                 0.896 ns            1.410 ns
hold slack, func, fast                  0.088 ns            0.096 ns
capture hold and removal, fast          0.129, 0.128 ns     0.112, 0.148 ns
power of the block, typical             151.2 mW            148.4 mW
static IR drop, VDD                     0.29%               0.08%
top's chains                            562, 561, 791, 27   564, 555, 795, 29
``scan_en`` latest arrival, slow/fast   8.11, 3.07 ns       10.03, 3.90 ns
masked capture bits                     2,080               2,304
======================================  ==================  ==================

A tester shifts the derivative's chains for at least 795 ``scan_clk``
cycles, its longest chain, in step 3 of section 8. Its chains and masked
bit positions are its own, so its patterns are generated from its own
netlists, ``build/handoff_2x2/blw_top.v`` and ``blw_pair.v``.

18. Release 1.8 memory self-test
================================

Release 1.8 adds a March C- test of both table copies in each partition
("Listowel-BLW interface and function", sections 4.10 and 5.3). The top's
ports, clocks, modes and functional timing targets are release 1.7's, and
both tops keep their outlines, edges and pin orders. The partition gains
the pins listed below, all on its north edge between x = 570.72 and
586.08 um on Metal2 (``flow/handoff/release_1_8/blw_pair_pins.csv``), so
its LEF, netlists and views change, and both tops are built again around
it.

=========================  =====  =========  ==================================
Pin                        Width  Direction  Function
=========================  =====  =========  ==================================
``reg_mbist_start``        1      in         start, one cycle
``sts_mbist_running``      1      out        run active
``sts_mbist_done``         1      out        run ended
``sts_mbist_fail``         2      out        copy C (bit 0), copy U (bit 1)
``sts_mbist_address``      8      out        first failing address
``sts_mbist_background``   1      out        its background
``sts_mbist_element``      3      out        its element
=========================  =====  =========  ==================================

18.1 Production test
--------------------

The tables are tested at speed through the configuration port, with
``dsp_clk`` at 125 MHz and every pair out of reset with its clear ended.
For each pair x, whose register addresses carry x in bits 7:6, the tester
sends the packets listed below. Each packet waits for the response of the
one before it.

====  ===============================  ===========================================
Step  Packet (bytes in hex)            Expected response and action
====  ===============================  ===========================================
1     ``01 x0 00 00 00 00``            OK; CTRL written with adaptation off
2     ``01 x14 00 00 00 01``           OK; the run starts. BUSY means that the
                                       pair was not ready: repeat step 2
3     wait 42 us                       5,170 ``dsp_clk`` cycles after step 2
4     ``02 x14``                       OK with data 0x0000_0002 passes
====  ===============================  ===========================================

Here ``x0`` and ``x14`` stand for the register address bytes 0x00 and
0x14 with the pair in bits 7:6 (0x00, 0x40, 0x80 and 0xC0 for CTRL, and
0x14, 0x54, 0x94 and 0xD4 for MBIST). The four pairs can run at once: the
tester sends steps 1 and 2 for every pair, waits once and reads all four.
If step 4 shows bit 0 (running) at 1, the run has not ended and the read
is repeated. Any other value fails the pair: bits 2 and 3 name the failing
copy, and bits 15:8, 16 and 19:17 give the first failing address, its
background and its element. A stop request or a clock loss during the
run must be avoided, because a stop holds the run and a clock loss resets
the pair and discards it.

Every word of both copies is 0 after a run that passed, as after a pair
reset. The host then sets CTRL again and reloads or adapts the table.

18.2 Scan
---------

The self-test's 33 registers are scan flops on the partition's chains,
which changes the chains of both tops. Scan patterns must be generated
again from the release 1.8 netlists of each top (``build/handoff`` and
``build/handoff_2x2``).

19. Release 1.9 mends
=====================

Release 1.9 mends two faults of release 1.8's RTL ("Listowel-BLW release
notes", section 1). The top's ports, clocks, modes, timing targets,
outlines, edges and pin orders are release 1.8's, and so are the
partition's pins and both abstracts without their antenna lines. Every
netlist, layout and view is built again, so the hand-off files of both
tops are new.

A chip that uses the block through its ports sees one change. After
``cfg_rst_n``, the late response of a dropped packet can no longer answer
the next packet, whatever the timing of the reset against ``cfg_clk``.
The self-test mend matters only where a partition is used through its own
pins, where a start during the table clear now runs as after it.

The partition gains 8 registers and the top one, all scan flops on their
level's chains. Scan patterns must be generated again from the release 1.9
netlists of each top (``build/handoff`` and ``build/handoff_2x2``).
