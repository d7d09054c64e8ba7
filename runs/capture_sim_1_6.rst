.. ===========================================================================
.. capture_sim_1_6.rst : first runs of the scan capture check
.. ===========================================================================

=====================
Run capture_sim_1_6
=====================

Release 1.6 makes scan test a signed-off mode ("Listowel-BLW plan",
section 16), and the new own check simulates capture through all 20
chains of the hand-off netlists (tests README, section 9). The netlists
of release 1.6 do not exist yet, so the check was run on a copy of a
finished release 1.5 build: the synthesized netlists of both levels, their
spares and stitched checkpoints and the two hand-off netlists, whose
checksums are below. The longest chain has 791 flops, as in the scan shift
check of run release_1_5. No synthesis or layout stage ran. The stitched
netlists were written from the copied checkpoints by the check itself.

.. code-block:: text

   93734f78161a2eb1645b4e49da4b56e213bdd4d17f02d4480ce40dba04b26626  build/handoff/blw_top.v
   6cc3a0992aa2971543fbce22dba42e319c504b9d4d3f9af5588b45a985ae1457  build/handoff/blw_pair.v

The runs were made one at a time at commit 2a2a3e6, with the simulator on
three threads:

.. code-block:: text

   make capture-sim
   make capture-sim-fails
   make capture-sim SEED=2
   make capture-sim SEED=3
   make capture-sim CAPTURE_PATTERNS=8
   make capture-sim-fails SEED=2
   make capture-sim-fails SEED=3

The run has no line in the run table, which holds layout runs.

1. Hand-off netlists
====================

The run with seed 1 passed. Its table and closing lines are below. A bit
is counted as changed where the reference's capture differs from the
bit's load.

.. code-block:: text

   capture_plan: 20 chains, 13727 registers and 302 spare flops, 0 registers outside the chains, 32 patterns of 791 shift cycles
   capture: 32 patterns of seed 1 on 20 chains of 14029 flops, 14029 registers in the netlist
   chain  flops  compared   changed SRAM output     wrong   unknown
       0    562     17984      2973           0         0         0
       1    561     17952      3346           0         0         0
       2    791     25312      2311           0         0         0
       3     27       864       423           0         0         0
       4    756     23967      1630         225         0         0
       5    756     24129      1804          63         0         0
       6    756     24192      1534           0         0         0
       7    754     23808      2411         320         0         0
       8    756     23992      1796         200         0         0
       9    756     24136      1930          56         0         0
      10    756     24192      1834           0         0         0
      11    754     23936      2858         192         0         0
      12    756     23942      1495         250         0         0
      13    756     24122      1614          70         0         0
      14    756     24192      1508           0         0         0
      15    754     23968      2306         160         0         0
      16    756     23967      1335         225         0         0
      17    756     24129      1470          63         0         0
      18    756     24192      1314           0         0         0
      19    754     23872      2091         256         0         0
     all  14029    446848     37983        2080         0         0
   capture: masked for SRAM output: 256 registers, 2080 bits
   capture: u_pair_a clocked in 17 of 32 captures
   capture: u_pair_b clocked in 19 of 32 captures
   capture: u_pair_c clocked in 16 of 32 captures
   capture: u_pair_d clocked in 14 of 32 captures
   capture: PASS, 32 patterns, 446848 bits compared and 2080 masked on 20 chains

Every masked bit has the same reason, an SRAM output. The masked
registers are listed below with the bits masked in the 32 captures. Each
is masked only in the captures in which its gate was open, since it keeps
its load otherwise and is then compared.

=========  ==================================  =========  ===========
Partition  Registers                           Count      Bits masked
=========  ==================================  =========  ===========
a          ``u_canceller.cancel_word[31:0]``   32         288
a          ``u_canceller.stage_b_raw[31:0]``   32         320
b          ``u_canceller.cancel_word[31:0]``   32         256
b          ``u_canceller.stage_b_raw[31:0]``   32         192
c          ``u_canceller.cancel_word[31:0]``   32         320
c          ``u_canceller.stage_b_raw[31:0]``   32         160
d          ``u_canceller.cancel_word[31:0]``   32         288
d          ``u_canceller.stage_b_raw[31:0]``   32         256
=========  ==================================  =========  ===========

``cancel_word`` takes the read word of copy C and ``stage_b_raw`` that of
copy U. Both SRAMs are disabled in scan mode and hold no known word in the
simulation. No register of the synthesized netlists is outside the chains,
and no bit was unknown in the reference without a source.

The check found no fault of the design. The other runs gave the figures
below.

=====  ========  =============  =======  ======  ======
Seed   Captures  Bits compared  Changed  Masked  Result
=====  ========  =============  =======  ======  ======
1      32        446,848        37,983   2,080   pass
2      32        447,008        37,699   1,920   pass
3      32        446,592        37,387   2,336   pass
1      8         111,816        7,508    416     pass
=====  ========  =============  =======  ======  ======

With 8 captures, partition b was clocked in only 2 of them, which is why
the check takes 32 by default.

2. Planted faults
=================

``make capture-sim-fails`` passed. Its lines are below.

.. code-block:: text

   capture_fault: chain 0, bits 146 and 147 (\rx_sample_q[6]$_DFF_PN0_ and \rx_sample_q[34]$_DFF_PN0_) swapped, 38 bits must fail
   capture: 38 of the 38 failures expected of the fault seen
   capture: FAIL chain 0, bit 147 (\rx_sample_q[34]$_DFF_PN0_), pattern 0: unloaded 0, expected 1
   capture: FAIL chain 0, bit 146 (\rx_sample_q[6]$_DFF_PN0_), pattern 0: unloaded 1, expected 0
   capture: FAIL chain 0, bit 147 (\rx_sample_q[34]$_DFF_PN0_), pattern 4: unloaded 0, expected 1
   capture-sim-fails: the check failed on fault swap, as it must
   capture_fault: \u_aligner.g_entry[16].data[17]$_DFF_PN0_ of blw_pair moved from gate \u_aligner.g_entry[16].u_gate.u_cell to clknet_leaf_7__00148_, a clock of gate \u_aligner.g_entry[19].u_gate.u_cell, 9 bits must fail
   capture: 9 of the 9 failures expected of the fault seen
   capture: FAIL chain 4, bit 280 (u_pair_a/\u_aligner.g_entry[16].data[17]$_DFF_PN0_), pattern 5: unloaded 1, expected 0
   capture: FAIL chain 12, bit 280 (u_pair_c/\u_aligner.g_entry[16].data[17]$_DFF_PN0_), pattern 13: unloaded 1, expected 0
   capture: FAIL chain 16, bit 280 (u_pair_d/\u_aligner.g_entry[16].data[17]$_DFF_PN0_), pattern 13: unloaded 1, expected 0
   capture-sim-fails: the check failed on fault clock, as it must

The swap changes three scan inputs of the top's copy, so that the chain
runs through ``rx_sample_q[34]`` before ``rx_sample_q[6]``. Both are
clocked in every capture and read neither's state, so each unloads the
other's capture, and the two differ in 19 captures. The check also found
20 wrong bits in the input registers of pairs a and b that read the two
(``u_input.sample_input[6]`` of pair a, ``u_input.sample_input[10]`` of
pair b), 58 in all. The clock fault moves the clock pin of one entry
register of the partition's copy to a leaf net of entry 19's gate. It
failed on the 9 listed bits and no other, in all four partitions. With
seeds 2 and 3 the script chose the same swap, which comes first in chain
order (30 and 24 listed bits), and other entry registers (8 and 9), and
both faults failed on every listed bit.

The check was also probed on inputs made by hand outside the project,
which are not kept. Each of them failed, with the line below.

===============================================  ==============================================================
Input                                            Failure
===============================================  ==============================================================
``CAPTURE_TIMEOUT=0.3``                          ``capture: FAIL, the reference did not run``
record cut at 20,000 of 26,103 shift cycles      ``20000 shift cycles recorded, 26103 expected``
one unloaded bit made unknown                    ``chain 19, bit 529 (...), pattern 24: unloaded x, expected 1``
a line of text in the partition's netlist        ``expected '(', found 'not'``
a flop of the partition renamed                  ``register u_pair_a/u_input.sample_extra of the netlist is on
                                                 no chain of the stitch, so the reference cannot map it``
one SRAM read register stripped of its source    ``unknown in the reference with no unknown source``
===============================================  ==============================================================

3. Run times
============

The times below were measured on this run, on three simulator threads.

================================  ============
Step                              Time
================================  ============
plan                              3.2 s
reference simulation              3.3 s
simulation of the netlists        4.1 to 4.5 s
judge                             2.9 s
``make capture-sim``              15 to 16 s
``make capture-sim-fails``        38 s
================================  ============

The fault script takes 2 s for the swap and 10 s for the clock fault,
which tries every gated register against every other gate. The
simulations took under 1 GB.

4. Misses and weaknesses
========================

- The check ran on release 1.5's netlists. It must be run again on the
  netlists of release 1.6, whose repair in ``capture`` changes the top.
- The victims of the faults are chosen from the reference, so another
  build or seed may pick others. Seeds 1 to 3 were run.
- The simulation has no delays, so capture timing is left to the
  sign-off's ``capture`` mode. A race between clock branches was not seen
  in 37,983 changed bits, but it was not ruled out.
- The reference is the synthesized netlist with models made from Liberty
  and the project's gate model. The equivalence of that netlist with the
  RTL was not run again here.
- The 256 SRAM read registers are never compared in a capture that clocks
  them, and the data outputs of the block are not observed.
- A fault among flops behind a gate closed in every capture, or among
  flops that capture equal values in every pattern, cannot fail the check.
