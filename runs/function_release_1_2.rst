.. ==========================================================================
.. function_release_1_2.rst : function checks of release 1.2
.. ==========================================================================

==========================
Run function_release_1_2
==========================

Release 1.2 takes the RESET_SEEN change of release 1.1 into the RTL, so the
function checks were run again on both levels (``signoff run
signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4``) and the
faults check on the top (``--only faults -j 4``), on commit f207d17. That
commit adds two checks to ``test=stopwake`` and the scan mode run
``test=scan`` (section 4 of "Listowel-BLW reset and scan checks"), which
answer mutants that no run caught in the draws of release 1.1.

1. Results
==========

The verdicts and wall times at four jobs are listed below.

======================  ===========================================  =========
Check                   Result                                       Time
======================  ===========================================  =========
blw_top, lock, design   PASS, PASS                                   1 s
blw_top, bench          PASS, 12 runs, 14.7 s of simulation          409 s
blw_top, coverage       PASS, lines 99.4%, branches 98.7%            405 s
blw_top, mutants        PASS, 29 of 30 and 20 of 20                  632 s
blw_top, whole run      SIGNOFF PARTIAL, five checks passed          10.5 min
blw_pair, lock, design  PASS, PASS                                   1 s
blw_pair, bench         PASS, 10 runs, 19.6 s of simulation          427 s
blw_pair, coverage      PASS, lines 100%, branches 100%              420 s
blw_pair, mutants       PASS, 28 of 30 and 16 of 20                  613 s
blw_pair, whole run     SIGNOFF PARTIAL, five checks passed          10.2 min
blw_top, faults         PASS, 15 of 15 faults fail their named run   929 s
======================  ===========================================  =========

The simulation times of the top's runs, as Verilator gave them in the bench
check, are listed below against those of the top's function check on
commit 0811042, whose bench had ten runs (before).

===================  ===========  ========
Run                  Before (s)   After (s)
===================  ===========  ========
workload             0.23         0.27
converge             0.32         0.42
stopwake             0.89         6.76
resets               1.04         0.69
clockloss            0.38         0.27
table                1.12         0.98
collide              0.10         0.12
regs                 0.73         0.66
decay                0.39         0.32
monitor              5.02         3.86
status               (not run)    0.37
scan                 (new)        0.02
total                10.2         14.7
===================  ===========  ========

The limit is 40 s. The pair's check makes the same bench's first ten runs
and gave 19.6 s, with ``test=stopwake`` at 8.1 s, on a machine shared with
other work. ``test=stopwake`` now meets a table load with a stop on
four pairs in place of one, and such a stop splits a pair of the model into
up to 936 candidates for about 130 cycles, which is most of its growth.

Every planted fault failed its named run. The stop that meets a table load
now fails on ``r2_stop_wait`` at pair a, the first pair of the loop:

.. code-block:: text

   r2_stop_wait pass caught by bench:run/test=stopwake,ref_ns=40.3: BENCH FAIL,
   after: ERROR at 149713.3 ns, cycle 18714: packet 03 00 on pair a: status 1
   data 000001bf, the model expects sta...

The draw over all modules of the top includes ``blw_reg_bank``: five of its
mutants fell in it (one in the draw over all modules, four in control
logic), and all were caught.

2. Mutants answered
===================

Eight mutants of the top that no run caught in the draws of release 1.1
are now caught. Each was applied by hand to a scratch copy of the RTL
outside the project and the run named was made with ``make bench`` on it.
The first errors are listed below.

===========================================  ==========  ================================================
Mutant in ``blw_top``                        Run         First error
===========================================  ==========  ================================================
``table_in_flight`` of pair c stuck at 0     stopwake    table load of pair c met by a stop at offset
at ``u_pair_gate_c``                                     165: status 4 (TIMEOUT), the model expects 1
gate-open input of ``u_cmd_exec`` for pair   stopwake    table read of pair c -11 edges after its wake:
c stuck at 1                                             status 0 (OK)
``scan_clk`` stuck at 0 at                   scan        pair a out_valid is 0, 7 edges after the release
``u_dsp_clock_mux``
``scan_clk`` stuck at 1 at                   scan        first PARAM read after rst_n in scan mode: no
``u_cfg_clock_mux``                                      response
``scan_clk`` stuck at 1 at                   scan        pwr_awake is 0000 40 edges after the release
``u_ref_clock_mux``
``scan_mode`` stuck at 0 at                  scan        pair a out_valid is 0, 7 edges after the release
``u_dsp_reset_mux``
``scan_mode`` inverted at                    scan        pair a out_valid is 0, 7 edges after the release
``u_dsp_reset_mux``
``scan_mode`` stuck at 0 at                  scan        first PARAM read after rst_n in scan mode: no
``u_decoder_reset_mux``                                  response
===========================================  ==========  ================================================

The first two came from the draw with seed 2. ``test=stopwake`` raised a
stop during a table load on pair d alone, and it now does so on every pair,
eight times each. The gate-open input makes a difference only in the one
cycle in which the synchronized stop request has fallen and the gate is
still closed. The run now sends a table read of every pair that executes in
that cycle (the last place at which a STATUS read shows the gate closed,
-11) and requires BUSY, and one in the next cycle that must be served. The
model accepts either answer there, because it lets the gate open at any of
several edges, so the explicit check is what catches the mutant.

The six scan pins showed only in scan mode, which no run set.
``test=scan`` runs the design in scan mode with ``scan_en`` at 0. In the
default draw it also caught ``scan_mode`` inverted at ``u_ref_clock_mux``.

3. Survivors
============

The mutants that survived are listed below, with the reason that no port
shows them. Each was traced through the RTL by hand in run function_mutants
and was not proved. The sign-off command set aside three more at the top
without proof (numbers 4, 31 and 100), each changing only a macro's idle
pins, unused reads or scan mode.

The survivors of both levels are listed below.

=====  ======  ============================================  ==================================================
Level  Mutant  Place and change                              Why no port shows it
=====  ======  ============================================  ==================================================
top    14      ``rtl/blw_aligner.sv:25``, a stage of the     The first edge in reset loads the stage from the
               aligner of pair c never reset                 stage before, which is reset. After a reset taken
                                                             in a stop, which has no edge, the wake hold keeps
                                                             ``in_dec_valid`` at 0 until the stage has left
                                                             the aligner.
pair   6       ``rtl/blw_aligner.sv:25``, a stage of the     As for mutant 14 of the top.
               aligner never reset
pair   21      ``rtl/blw_canceller.sv:197``,                 A served table write also reads copy U, into the
               ``request_write`` stuck at 0 in the read      raw word and forward registers, which every later
               issue                                         update or read loads for itself before use.
pair   91      ``rtl/blw_restorer.sv:49``,                   The second edge in reset clears it. After a reset
               ``corrected_valid`` never reset               in a stop, the top masks ``out_valid`` for the
                                                             first edges after the wake and the wake hold
                                                             covers the aligned valid bit.
pair   101     ``rtl/blw_input.sv:160``, ``sample_valid``    As for mutant 91, from the first edge in reset.
               never reset
pair   103     ``rtl/blw_canceller.sv:231``,                 The first edge in reset clears it, and a gate
               ``stage_a_request`` never reset               closes only after the last acknowledge, so the
                                                             request pipeline is empty in every stop.
pair   109     ``rtl/blw_canceller.sv:455``, ``in_reset``    The port B word is used only while port B writes,
               stuck at 1 in the enable of the port B word   and is loaded in every such cycle as before, so
               register                                      only the macros' idle data pins change.
=====  ======  ============================================  ==================================================

These are the survivors of release 1.0 (section 4 of "Listowel-BLW design
review"), and the new checks changed none of them. The lost reset of
``reset_seen`` in ``blw_reg_bank``, which survived a draw of release 1.1,
did not fall in this draw. It still has no test: the bank leaves its own
reset about 17 edges before the pair reset that follows ``rst_n`` ends, the
bit is set at its first edge after that with or without the reset, and the
earliest command after ``rst_n`` executes later than that edge.

4. Not checked
==============

The gate-level simulation check was not run, so ``test=scan`` and the new
checks of ``test=stopwake`` have not run on netlists. The draws with seeds 1
and 2 were not repeated in the sign-off mutants check on this commit. The
two mutants of seed 2 were shown caught on scratch copies only. In scan
mode the clock-loss watchdog raises its flag for a few edges in every 16
(section 4.2 of "Listowel-BLW reset and scan checks"), and the command FIFO
refuses packets then. ``test=scan`` sends a refused packet again, so it does
not check when the refusals fall.
