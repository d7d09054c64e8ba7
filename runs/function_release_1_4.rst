.. ===========================================================================
.. function_release_1_4.rst : function checks of the new aligner
.. ===========================================================================

============================
Run function_release_1_4
============================

Release 1.4 replaces the aligner's shift register by a clock-gated
circular buffer ("Listowel-BLW plan", section 14). The locked testbench and
model of release 1.3 judge the new RTL. At the first landing of the RTL
(commit 39bf6a5, whose RTL is that of f017f9c) the partition's design,
bench and mutant checks were run twice, with the sign-off seed and with
seed 1, each into a folder of its own:

.. code-block:: text

   signoff run signoff/blw_pair.toml --only lock,design,bench,mutants --out build/signoff/pair_mutants_seed0
   signoff run signoff/blw_pair.toml --only lock,design,bench,mutants --seed 1 --out build/signoff/pair_mutants_seed1

Both ran beside the first layout trial of the new partition, which had
started two minutes before them. Nothing of that trial went into the RTL.

1. Results
==========

The verdicts of both draws are listed below. The bars are 26 of 30 mutants
over all modules and 14 of 20 in control logic.

=====================  ================================  ================================
Check                  Sign-off seed                     Seed 1
=====================  ================================  ================================
lock, design           PASS, PASS                        PASS, PASS
bench                  PASS, 13 of 13 items, 195 s       PASS, 13 of 13 items, 200 s
mutants, all modules   29 of 30 (one proved equivalent)  28 of 30 (two proved equivalent)
mutants, control       16 of 20 (five proved equiv.)     17 of 20 (two set aside)
whole run              SIGNOFF PARTIAL, 328 s mutants    SIGNOFF PARTIAL, 315 s mutants
=====================  ================================  ================================

The aligner drew 9 mutants in the first draw (5 over all modules, 4 in
control logic) and 13 in the second (8 and 5), and every one was caught,
by ``test=collide`` first. Among them were a wrong decode constant, an
inverted or stuck write select, an inverted counter bit, an inverted entry
bit, a gate enable stuck at 1 or inverted, the test enable stuck at 1, and
the reset term of a gate enable stuck at 1.

The survivors of both draws lie outside the aligner, and are those of
release 1.3's kinds:

.. code-block:: text

   sign-off seed
   survivor 23 (all): rtl/blw_canceller.sv:197: u_input.request_write stuck at 0 in '~request_write', in the logic of u_canceller.issue_read
   survivor 92 (control): rtl/blw_restorer.sv:49: u_restorer.corrected_valid is never reset
   survivor 103 (control): rtl/blw_input.sv:160: u_input.sample_valid is never reset
   survivor 105 (control): rtl/blw_canceller.sv:231: u_canceller.stage_a_request is never reset
   survivor 113 (control): rtl/blw_canceller.sv:455: u_canceller.in_reset stuck at 1 in 'stage_b_store | in_reset', in the logic of u_canceller.u_gate_port_b_word.enable
   seed 1
   survivor 11 (all): rtl/blw_canceller.sv:303: 'stage_a_serve & ~stage_a_write' inverted in 'stage_a_update | (stage_a_serve & ~stage_a_write)', in the logic of u_canceller.stage_a_read
   survivor 18 (all): rtl/blw_canceller.sv:201: '~issue_collision' stuck at 1, in the logic of u_canceller.update_read_enable
   survivor 95 (control): rtl/blw_canceller.sv:231: u_canceller.stage_a_write is never reset
   survivor 98 (control): rtl/blw_canceller.sv:303: u_canceller.stage_a_serve stuck at 0 in 'stage_a_serve & ~stage_a_write', in the logic of u_canceller.stage_a_read
   survivor 99 (control): rtl/blw_table_ram.sv:23: '~scan_mode' stuck at 1, in the logic of u_canceller.u_table_u.write_active

The lost resets of the canceller and the restorer are likely cleared by
the first clock edge in reset, and mutant 99 lets copy U be written in
scan mode, where the testbench loads no table. The other five change the
table path or a gate enable. None of the ten was studied further in this
run, since the bars are met and none lies in the changed unit.

2. Aligner mutants that no port shows
=====================================

A lost reset of the write counter, of the output register or of an entry
changes nothing at the pair's ports: every gate is open in reset, so the
first clock edge in reset clears an entry and the output register, and the
counter's start value does not change the delay. None was drawn. The
assertion module ``tests/blw_aligner_checks.sv`` checks all three on the
registers, and ``make aligner-checks-fails`` showed each patch failing
(tests README, section 7.1). It could not join the sign-off's bench:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tests/blw_aligner_checks.sv:61 bind blw_aligner

The mutant runs use a flat netlist of the pair in any case, which holds no
``blw_aligner`` for the module to bind to. With the module in the bench
files the two draws gave the same bars and survivors. The module therefore
runs as the project's own check, ``make aligner-checks``, on every run of
the bench (``make signoff``), and a lost reset in the aligner that a later
draw picks would be a survivor to list with this reason.

3. Bench on the new RTL
=======================

``make bench`` on commit f017f9c passed every run of the top's design file
(12 runs), with the figures of release 1.3: 1.000 symbol per cycle, loop
latency 5 and wake latency 12 cycles.
