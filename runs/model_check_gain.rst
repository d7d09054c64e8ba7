.. ==========================================================================
.. model_check_gain.rst : gain case of the reference model check
.. ==========================================================================

=====================
Run model_check_gain
=====================

``make model-check`` builds ``model/blw_model_check.sv`` with the reference
model and compares each hand-computed case with the model. It was run on
the check of release 1.0, as commit 30af965 still holds it, and on commit
6c79167, which takes the model changes of release 1.1 into ``model/``.

1. Cause
========

The gain case steps one update with a decision of +1 and an error of -504
from a gain of 0, and expects the gain step of the RTL's GAIN update
(``-504 * 65536 >>> (12 + GAIN_MU)``). Its expected value, 0xFFE0, holds
for GAIN_MU 8. The case took GAIN_MU from the reset value of PARAM, and row
S4 of "Listowel-BLW design review" moved that reset value from 8 to 10,
which gives a step of -8 in place of -32. The released check therefore
failed:

.. code-block:: text

   ERROR gain after -504 * 65536 >>> 20: 65528, expected 65504
   MODEL CHECK FAIL

2. Fix
======

The model change of release 1.1 sets GAIN_MU to 8 in the case itself, so
that the case no longer depends on the reset value of PARAM. The model's
function is unchanged, and the reset value of 10 stays covered by
``test=converge`` and ``test=decay`` through PARAM's reset. No further change
was needed on commit 6c79167.

The results are listed below.

=======================  ===================  ========  ======
Check                    Gain after update    Expected  Result
=======================  ===================  ========  ======
release 1.0 (30af965)    65528 (GAIN_MU 10)   65504     fail
release 1.2 (6c79167)    65504 (GAIN_MU 8)    65504     pass
=======================  ===================  ========  ======

3. Failure of the target
========================

The Verilator binary exits 0 whatever the cases give, and the target
passes only when the output holds ``MODEL CHECK PASS``, which the check
prints only with no error. The expected gain was set to 0xFFE1 in an
uncommitted copy to see this once. ``make model-check`` then stopped with
exit code 2:

.. code-block:: text

   ERROR gain after -504 * 65536 >>> 20: 65504, expected 65505
   make: *** [tb/bench.mk:63: model-check] Error 1

``make ci`` with both function sign-off runs taken as done (``-o``) failed
with the same lines and exit code 2, without reaching the steps after
``model-check``. The expected value was then restored, and the check
passed again.

4. Not checked
==============

The check holds hand-computed cases only, so it tests the model against
arithmetic that was worked out by hand, not against the RTL. The RTL is
compared with the model by the testbench.
