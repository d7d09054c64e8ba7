.. ==========================================================================
.. faults_top.rst : planted faults of the review findings at the top
.. ==========================================================================

===============
Run faults_top
===============

The faults check of the top was run alone (``signoff run
signoff/blw_top.toml --only faults -j 2 --out build/signoff/faults_top``)
on commit fa900a0. It plants each of the 14 patches under
``tests/faults/`` in its own copy of the project, builds the testbench and
makes all ten runs, and passes a fault only when its named run goes from
pass to fail. The check took 1,122 s. The verdict is SIGNOFF FAIL, with 13
of the 14 faults caught:

.. code-block:: text

   FAIL  faults       13 of 14 items passed, 1122 s
   pass r1_collision_read: caught by bench:run/test=collide: %Error: blw_table_ram.sv:67: Assertion failed ...
   pass s3_reset_abort: caught by bench:run/test=clockloss: BENCH FAIL, after: ERROR at 26713.3 ns, cycle 2739: table read met by a clock loss on pair c: status 4 ...
   fail s1_staged_push: no item of bench:run/test=resets went from pass to fail

Results
=======

The first error of each fault in its named run is listed below.

====================  ==================  ==================================================
Fault                 Named run           First error
====================  ==================  ==================================================
r1_collision_read     collide             SRAM wrapper assertion at 200 ns
r1_collision_forward  collide             pair a output differs from the model, cycle 289
r2_stopped_request    table               table read during a stop answered TIMEOUT
r2_stop_wait          stopwake            table load met by a stop returns a wrong count
r5_relock_count       clockloss           pair a valid at cycle 14, before its release
r6_bridge_reset       resets              register read after a cut write differs from model
r7_valid_mask         stopwake            pair a holds a stale sample as valid, cycle 1511
r7_decision_hold      stopwake            pair a output differs after wake, cycle 1852
r8_table_clear        resets              pair b output differs from the model, cycle 80
r9_align_depth        converge            pair b output differs from the model, cycle 289
s1_staged_push        resets              none
s2_clear_service      table               table read during the clear answered OK
s3_reset_abort        clockloss           table read met by a clock loss answered TIMEOUT
s4_gain_step          converge            pair a output differs from the model, cycle 291
====================  ==================  ==================================================

Before this run every fault was applied by hand to a copy of the RTL and
all ten runs were made with ``make bench``. The hand runs failed the same
named runs and passed s1_staged_push.

Misses
======

Fault s1_staged_push takes out the guard of review row S1, and no run
failed in this check. The guard drops a staged command only when the
decoder's reset falls in the cycle after the capture, which is inside the
window in which the specification leaves the command free to run or not,
and the tear that the guard prevents cannot occur in a simulation without
delays. The bridge was then given an assertion of its guard: a push must
follow three cycles in which the decoder was running. With the patch
applied by hand to a copy, test=resets stops on it at 13,281 ns, and it
passes on the RTL. The synthesized netlist of the top is the same with and
without the assertion.
The faults check of the release run covers the fault again.

Dropping only the reset term of the top's BUSY answer for row R2 passed
all ten runs by hand, because the fix of S3 and the clear give the same
answer at the ports. It is not planted.

Later runs
==========

The readback checks for surviving mutants (run function_mutants) added a
probe of the gate's opening cycle to test=stopwake, which moved the later
stop of pair d to a phase at which no table word was in flight. In the
first release attempt (run release_1_0) r2_stop_wait then passed every
run. The stop that meets the table load is now raised at eight offsets
three cycles apart (commit 2148f92), and test=stopwake fails on the fault
again, at a table read answered with a word that the load never wrote.

