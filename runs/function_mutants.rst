.. ==========================================================================
.. function_mutants.rst : surviving mutants answered by testbench checks
.. ==========================================================================

=====================
Run function_mutants
=====================

The mutants check of both levels was run on commit c096ed7
(``signoff run signoff/blw_pair.toml --only mutants --out
build/signoff/mutants_before_pair``, and the same for the top into
``mutants_before_top``). After the testbench changes below, the function
checks ran on commit f388866 (``--only design,bench,coverage,mutants``, into
``build/signoff/fn_pair`` and ``build/signoff/fn_top``). All four checks
passed at both levels.

1. Survivors before
===================

The first runs left these mutants alive:

.. code-block:: text

   pair: survivor 6 (all): rtl/blw_aligner.sv:25: u_aligner.stage is never reset
   pair: survivor 21 (all): rtl/blw_canceller.sv:197: u_input.request_write stuck at 0 in '~request_write', in the logic of u_canceller.issue_read
   pair: survivor 91 (control): rtl/blw_restorer.sv:49: u_restorer.corrected_valid is never reset
   pair: survivor 101 (control): rtl/blw_input.sv:160: u_input.sample_valid is never reset
   pair: survivor 103 (control): rtl/blw_canceller.sv:231: u_canceller.stage_a_request is never reset
   pair: survivor 109 (control): rtl/blw_canceller.sv:455: u_canceller.in_reset stuck at 1 in 'stage_b_store | in_reset', in the logic of u_canceller.u_gate_port_b_word.enable
   top:  survivor 14 (all): rtl/blw_aligner.sv:25: u_pair_c.u_aligner.stage is never reset
   top:  survivor 110 (control): rtl/blw_canceller.sv:308: u_pair_b.u_canceller.stage_b_update is never reset

2. Cause
========

Five of the eight are registers without their reset. Such a register loads
its input at every edge in reset, and its input comes from a register that
is reset, so one or two edges in reset clear it. Every reset of a pair has
edges in it, except a soft reset or clock loss taken while the pair is
stopped. After such a reset the wake hides what the stale register leaves:
``out_valid`` is masked for the first four edges and ``in_dec_valid`` is
held at 0 for ``ALIGN_DEPTH`` + 4 edges. The mutant netlists show that
mutants 6 and 14 remove the reset of one aligner stage (21 and 23), not of
the whole aligner.

Mutant 110 is the exception. A pair stopped with table updates in flight
keeps the last valid bit of its update pipeline through a reset in the
stop, and after the wake that bit holds ``sts_idle`` at 0 for one cycle,
during the clear. STATUS then reads 0x5 in place of 0xD.

Mutants 21 and 109 change only work that nothing uses. The first lets a
served table write read copy U, into registers that every later read or
update loads for itself. The second loads the port B word in every cycle,
but the word is used only while port B writes, and in those cycles it holds
the same value as before. Section 3 of "Listowel-BLW design review" lists
the reason for each survivor.

3. Fix
======

Three checks were added to the testbench:

- ``test=stopwake`` places a STATUS read on a chosen ``dsp_clk`` edge
  against a wake. It finds the first edge at which STATUS shows the gate
  open by halving on pair a (six plain stops, the gate was first seen open
  at place -10), then reads STATUS one edge later on every pair after a soft
  reset taken in a stop, and requires 0xD. This catches mutant 110.
- ``test=resets`` reads the error power of every pair after the first
  monitor window that follows its last ``rst_n``, which holds the pairs for
  25 edges, fewer than the 28 aligner stages.
- ``test=converge`` turns adaptation off at the end and reads back STATUS,
  GAIN, BASELINE and sixteen table words of every pair (addresses 7 to 217
  in steps of 14), each compared bit for bit with the model.

Each new check was seen to fail on an uncommitted copy of the RTL in the
build folder: the STATUS read on a copy without the reset of
``stage_b_update`` (all four pairs read 0x5), the error power read on a copy
whose whole aligner has no reset (all four pairs differ, for example 0xa571
against 0xa5c7 on pair a), and the table readback on a copy that inverts
bit 0 of ``tbl_rdata``.

4. Results
==========

The figures before and after are listed below.

==================================  =====================  =====================
Figure                              Before                 After
==================================  =====================  =====================
pair mutants caught                 28 of 30               28 of 30
pair control mutants caught         16 of 20               16 of 20
top mutants caught                  29 of 30               29 of 30
top control mutants caught          19 of 20               20 of 20
pair line and branch coverage       (not run)              100%, 100%
top line and branch coverage        (not run)              99.4%, 98.7%
simulated time of the ten runs      1,686 us               1,745 us
==================================  =====================  =====================

The ten runs took 11.5 s of wall time together in the top's bench check,
against the limit of 40 s.

5. Not checked
==============

The six partition survivors and survivor 14 of the top were traced through
the RTL by hand, not proved. The readback after ``test=converge`` takes 16
of the 225 words that updates reach in each pair, because each read costs
about 60 cycles and the rest would add about 400 us of simulated time to
the run. The gate-level simulation check did not run on the new bench. The
STATUS read depends on the drift of ``ref_clk`` against ``dsp_clk`` in
``test=stopwake`` (40.3 ns) to reach every place, and fails with a message
when no pair of edges gives the place asked for.
