.. ===========================================================================
.. function_tests_1_5.rst : survivors of release 1.4 traced and tested
.. ===========================================================================

==========================
Run function_tests_1_5
==========================

Release 1.4's two mutant draws on ``blw_pair`` left ten survivors, five in
each, all outside the aligner (run function_release_1_4). Each was applied
by hand to a scratch copy of the RTL under ``build/``, and the copy and the
design were run side by side through the testbench with a probe that
printed the registers of pair a at every edge. The probe and the copies
are not part of the project. Three survivors now fail the bench, and the
other seven were shown to reach no port of the block. The testbench and
the model may change from this release, so the checks were added to the
testbench itself. The RTL and the draw are unchanged.

The partition's design, bench and mutant checks were then run with the
sign-off seed and with seed 1, then the top's design and bench checks,
and once more the pair's design and bench checks alone for their time,
one at a time on four cores, at commit 38ace54:

.. code-block:: text

   signoff run signoff/blw_pair.toml --only lock,design,bench,mutants -j 4 --out build/signoff/pair_mutants_seed0
   signoff run signoff/blw_pair.toml --only lock,design,bench,mutants --seed 1 -j 4 --out build/signoff/pair_mutants_seed1
   signoff run signoff/blw_top.toml --only lock,design,bench -j 4 --out build/signoff/top_bench
   signoff run signoff/blw_pair.toml --only lock,design,bench -j 4 --out build/signoff/pair_bench

1. Traces
=========

The first difference of each survivor inside pair a is listed below, with
the run in which it appears. Times are those of the testbench.

======  ===========================  ===========================================  =====================
Number  Run                          First difference                             At the block's ports
======  ===========================  ===========================================  =====================
23      ``test=table``               3,964 ns, first table write: port A of copy  none
                                     U reads, and ``stage_b_raw`` takes the word
92      ``test=stopwake``            73,680 ns, release of a soft reset taken     masked by the top
                                     while stopped: ``corrected_valid`` is 1
103     ``test=stopwake``            73,680 ns, as 92: ``sample_valid`` is 1      masked by the top
105     ``test=scan`` (new)          108,282 ns, release of a pulse that met a    none
                                     table request in stage A
113     ``test=regs``                120,428 ns, a cycle without an update in     none
                                     stage B: ``port_b_word`` loads a word that
                                     port B does not write
11      ``test=workload``            204 ns, during the clear: ``stage_b_hit``    none
                                     is 1 for an empty stage
18      ``test=collide``             2,276 ns, first update read that meets the   none
                                     write of its address: port A reads
95      ``test=scan`` (new)          108,282 ns, as 105: ``stage_a_write`` is 1   none
98      ``test=table``               22,348 ns, first table read in stage A:      none
                                     ``stage_a_read`` is 0, no register differs
99      ``test=scan`` (1.4)          134,946 ns, the clear after an entry into    none in release 1.4's
                                     scan mode with the flag up writes zeros      runs
                                     into copy U
======  ===========================  ===========================================  =====================

Survivors 95 and 105 showed no difference in any register of pair a in
the runs traced from release 1.4's testbench (``stopwake``, ``resets``,
``clockloss``, ``status``, ``table`` and ``regs``). The lines of the probe
at the first difference of 92 are given below (``cv`` is
``corrected_valid``, ``rv`` the partition's ``out_valid``). The pair's
reset fell at 73,216 ns while pair a was stopped and rose at 73,680 ns.
The probe prints at the falling edges of ``pclk``, and the first after the
wake came at 74,068 ns.

.. code-block:: text

   design P 73680000 R rst1 cv0 rv0 r000000 g0000 b000000000
   mutant P 73680000 R rst1 cv1 rv0 r000000 g0000 b000000000
   design P 74076000 R rst1 cv0 rv0 r000000 g0000 b000000000
   mutant P 74076000 R rst1 cv0 rv1 r000000 g0000 b000000000

2. Survivors with a new test
============================

2.1 Lost resets of the valid pipeline (92, 103)
-----------------------------------------------

A lost reset shows only if the pair's reset asserts and releases with no
edge of ``pclk`` in between. Three cases at the block's ports were worked
through against "Listowel-BLW interface and function", section 6:

- A stopped pair. A SOFT_RESET written and cleared during a stop, or a
  clock loss during a stop, resets the pair with its gate closed, and the
  stale valid bit leaves the partition at the first or second edge after
  the wake, as in the lines above. The top marks ``out_valid`` only from
  the fifth edge after the gate reopens, and holds the decisions for
  ``ALIGN_DEPTH`` + 4 edges, so the stale bit reaches neither
  ``out_valid`` nor an update or the monitor. ``test=stopwake`` already
  makes this case.
- The clock-loss sequence with the pair running. The pair's gate stays
  open, and the pair resets release only after 16 edges of the returning
  clock, which clear both registers.
- Scan mode. Every pair reset is then the ``rst_n`` pin through the reset
  mux, and the top's masks are reset by the same pin. A pulse of ``rst_n``
  inside one low phase of ``scan_clk``, as a capture that pulses the reset
  pin makes, resets every other register with no edge.

The specification gives no least number of edges in reset in scan mode,
so the third case is allowed, and ``test=scan`` now makes it: five pulses
of ``rst_n``, each after a table write to pair a, with every sample valid
since the write was sent. The run's existing check of ``out_valid``
applies, under which no sample taken before the release may be marked
valid. The pair's design file now runs ``test=scan`` too.

On the scratch copies the run failed at the first pulse:

.. code-block:: text

   92:  ERROR at 83826.1 ns, cycle 8002: pair a out_valid is 1 at root edge 2096, should be 0
   103: ERROR at 83866.1 ns, cycle 8006: pair a out_valid is 1 at root edge 2097, should be 0

2.2 Copy U written in scan mode (99)
------------------------------------

Section 6.3 of the interface document says that a table write in scan
mode is answered but not stored, and that the block is reset after scan
mode, with two listed exceptions when it is not. Release 1.4's run always
reset the block after scan mode, which clears both copies, and the pair's
bench did not run in scan mode at all. ``test=scan`` now writes word 33 of
pair a in scan mode after an entry with the flag down, leaves scan mode
without ``rst_n`` at phase 5 of the clock-loss divider, checks that
RESET_SEEN stays 0 in all four pairs, and reads the word back, which must
be the word from before scan mode. Phases 0 to 2 raised the flag and
reset the pairs, and phases 3 to 7 did not. On the scratch copy:

.. code-block:: text

   99:  ERROR at 315830.1 ns, cycle 22674: word 33 of pair a reads 5a5a0f0f after a write in scan mode, 00000000 before

The design passed every run of both design files with these checks.

3. Survivors that no port shows
===============================

3.1 Lost resets of stage A (95, 105)
------------------------------------

These registers can hold 1 at a reset only if a table request is in stage
A. A stop waits until every acknowledge has come back, and no request is
made once the synchronized stop request is 1, so stage A is empty when a
gate closes, and both stopped-pair cases leave the registers at 0. In the
clock-loss sequence the pair takes 16 edges in reset. In scan mode the new
pulses 8, 9 and 10 edges after the write's last byte meet the request in
the input register, in stage A and in stage B. The trace of the pulse
that meets stage A shows what follows:

- 105: ``stage_b_request`` and then ``tbl_ack`` and ``tbl_busy`` are 1 for
  one cycle at the second edge after the release. The top's command
  executor was reset by the same pulse and has no request in flight, so it
  takes no acknowledge.
- 95: ``stage_b_write`` is 1 for one cycle. Its operand and write word are
  the reset values (0), the clear holds port B, and ``tbl_rdata`` needs a
  served read, so no word changes.

No sequence at the ports shows either, so both stay survivors with this
reason.

3.2 Table reads that meet a write (11, 98)
------------------------------------------

Both change only the catch of a word at stage A for a table read that
meets a write of its address on port B (98 drops it, 11 drops it and adds
catches for empty stages and writes, whose word no output uses). A table
read is served only with adaptation off and the update pipeline empty, so
it can meet only a table write issued one to three cycles before it. The
top never sends one that close: the commands of a packet are of one kind,
and the top's command executor starts a command of the next packet only
when every acknowledge of the last has come back. The next table request
is then made eight cycles after the last write, where three or fewer are
needed. No run of the testbench can reach the case at the block's ports.

At the partition's own pins, section 4.9 of the interface document allows
a request in every cycle, so the new project check ``make
pair-table-check`` (tests README, section 8.3) drives the partition alone
with back-to-back requests. It fails on both copies from cycle 39
(``tbl_rdata is 065d2ece, expected 6b5dcbbb``) and passes on the design.
The sign-off's mutant runs take only the block's bench, so both stay
survivors.

3.3 Update read at the written address (18)
-------------------------------------------

The copy reads port A of copy U in the cycle in which port B writes the
same address. ``stage_a_hit`` is still set, so the update takes the
forwarded word, and the word read is never used. The kit's SRAM model
returns the old word and keeps the write, so nothing differs at any port,
the partition's included (``pair-table-check`` passes on this copy). The
macro has no collision handling, so in silicon the read could disturb the
write. The RTL's assertion ``no_read_during_write`` in ``blw_table_ram``
stops the bench on the copy at 2,280 ns in ``test=collide``, but the
sign-off's mutant runs take the RTL without assertions. It stays a
survivor.

3.4 Extra read during a table write (23)
----------------------------------------

A served table write also reads copy U at its address. The read is never
at an address that port B writes in that cycle, since ``issue_collision``
still drops it, and ``stage_b_raw`` takes a word that no write or read
uses. Only power and the macro's pins change. It stays a survivor.

3.5 Port B word clocked in every cycle (113)
--------------------------------------------

The register ``port_b_word`` is read only while ``port_b_write`` is 1. That
happens after a cycle with a write in stage B, when both designs load the
same word, or during the clear, when the copy loads the new word of an
empty stage B, which is 0 because the operand, the caught words and the
raw word are all at their reset values until the clear ends. The enable
only saves power. It stays a survivor.

4. Results
==========

The verdicts of release 1.4's bench (run function_release_1_4) and of
this one are listed below. The bars are 26 of 30 over all modules and 14
of 20 in control logic.

====================  ==================  ==================  ==================  ==================
Figure                Sign-off seed, 1.4  Sign-off seed, 1.5  Seed 1, 1.4         Seed 1, 1.5
====================  ==================  ==================  ==================  ==================
all modules, caught   29 of 30            29 of 30            28 of 30            28 of 30
control, caught       16 of 20            18 of 20            17 of 20            18 of 20
replaced              6 equivalent        6 equivalent        2 equivalent,       2 equivalent,
                                                              2 set aside         2 set aside
survivors             23, 92, 103, 105,   23, 105, 113        11, 18, 95, 98, 99  11, 18, 95, 98
                      113
bench check           195 s               443 s               200 s               476 s
mutant check          328 s               666 s               315 s               660 s
====================  ==================  ==================  ==================  ==================

``test=scan`` caught 92 and 103 in the first draw and 99 in the second.
Both draws picked the same mutants as in release 1.4, so the survivors
that remain are exactly those of section 3. The top's design and bench
checks passed, 18 of 18 items in 228 s, with the figures of release 1.4
(1.000 symbol per cycle, loop latency 5 and wake latency 12 cycles).

The bench's eleven runs took 26.5 s together in the sign-off's build of
the first draw (``test=scan`` 0.87 s, ``test=stopwake`` 11.0 s,
``test=monitor`` 6.9 s), and the top's twelve 26.0 s, both within the
design files' 40 s, which is unchanged. The scan-mode run is the pair's
only new run. The bench check's time is mostly its build: the two draws
ran beside clock-tree layout runs at a load of about ten, and their
builds took about seven minutes. A further run of the pair's design and
bench checks alone, beside this run's own traces, took 251 s, of which
the build took about 240 s and the runs 11 s on four cores, against 195 s
in release 1.4. The mutant checks took 666 and 660 s under the same load,
against 328 and 315 s, and each mutant that no earlier run catches now
also runs ``test=scan`` (0.9 s).

5. Clock gate model
===================

``make gate-model`` compares the project's model of ``sg13g2_slgcp_1``
(``tests/scan/sg13g2_slgcp_1.v``, which the aligner's proof reads) with
the kit's UDP-based cell, read from ``$PDK_ROOT``, over every sequence of
eight moves of the clock and the enables from each of four starts (tests
README, section 8.2):

.. code-block:: text

   gate-model: 262144 sequences of 8 moves from 4 starts, 2097153 levels compared
   gate-model: 590592 enable changes with the clock high and 982272 with it low, 26244 sequences without a clock edge
   gate-model: 245568 rising edges of the gated clock, 0 unknown levels of the kit's cell, 0 mismatches
   gate-model: PASS

``make gate-model-fails`` runs it on a copy whose latch is open while the
clock is high, and the check fails:

.. code-block:: text

   gate-model: mismatch at power-up: kit GCLK x, project GCLK 0
   gate-model: mismatch after move 1 (start GATE 0 SCE 0, moves 0 1 0 0 0 0 0 0): kit GCLK 0, project GCLK 1, levels differ
   gate-model-fails: the check failed on the wrong latch phase, as it must

Both targets and ``pair-table-check`` with its ``-fails`` target joined
``make ci``. Each takes seconds.

6. Not checked
==============

- Seven survivors remain: 11, 18, 23, 95, 98, 105 and 113, for the reasons
  above. The draw and the RTL were not changed.
- The scan-mode exit without ``rst_n`` is placed at a divider phase found
  in this run. A later change that moves the phase shows as RESET_SEEN at 1
  and fails the run, but a new phase must then be chosen.
- The write in scan mode is checked against copy U by its readback. Copy
  C is seen only through restored samples that meet word 33 after the
  exit, which the run does not count.
- The partition check and the gate model check are the project's own, and
  count in neither draw.
- The sign-off's gate-level runs, which now take ``test=scan`` on the
  pair's netlists too, and its coverage check were not run here. They run
  in ``make signoff`` and, for coverage, in CI.
- The run table (``runs.csv``) holds layout runs, so this run has no line
  there.
