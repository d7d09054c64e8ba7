.. ==========================================================================
.. function_release_1_3.rst : function checks of release 1.3
.. ==========================================================================

==========================
Run function_release_1_3
==========================

Release 1.3 holds the clock-loss flag at 0 in scan mode (``eco/rtl.patch``).
The scan-mode run of the patched testbench (``eco/tb.patch``) now
configures the block in scan mode, loads the table, compares every
restored sample after the clear, and moves in and out of scan mode with
the flag up and down. The function checks of ``blw_top_eco``, an aimed
draw of mutants and the faults check were run on the patched copy
(``make eco-sources``) at four cores, with the commands below.

.. code-block:: text

   signoff run signoff/blw_top_eco.toml --only lock,design,bench,coverage,mutants -j 4 \
       --out build/signoff/eco_function
   signoff run signoff/blw_top_eco_power.toml --only lock,design,bench,mutants -j 4 \
       --out build/signoff/eco_power
   signoff run signoff/blw_top_eco_power.toml --only lock,design,bench,mutants -j 4 --seed 1 \
       --out build/signoff/eco_power1
   signoff run signoff/blw_top_eco.toml --only faults -j 4 --out build/signoff/eco_faults

``make signoff-function-eco`` and ``make signoff-mutants-eco-power`` (with
``MUTANT_SEED=1`` for the third) make the first three.

1. Results
==========

The runs below were made on commit 810964d, whose testbench is the final
one. The verdicts and wall times are listed below.

=================================  ============================================  ==========
Check                              Result                                        Time
=================================  ============================================  ==========
blw_top_eco, lock and design       PASS, PASS                                    1 s
blw_top_eco, bench                 PASS, 12 runs, 16.6 s of simulation           583 s
blw_top_eco, coverage              PASS, lines 99.37%, branches 98.75%           590 s
blw_top_eco, mutants               PASS, 29 of 30 and 20 of 20                   839 s
blw_top_eco, whole run             SIGNOFF PARTIAL, five checks passed           14 min
blw_top_eco_power, bench           PASS, 12 runs, 20.4 s of simulation           404 s
blw_top_eco_power, mutants         PASS, 29 of 30 and 17 of 20                   525 s
blw_top_eco_power, whole run       SIGNOFF PARTIAL, four checks passed           8 min 45 s
blw_top_eco_power, seed 1          SIGNOFF FAIL, mutants 25 of 30 and 20 of 20   8 min 26 s
blw_top_eco, faults                PASS, 1 of 1 (eco_scan_flag)                  7 min 7 s
=================================  ============================================  ==========

The whole runs close with these lines:

.. code-block:: text

   SIGNOFF PARTIAL blw_top_eco (not signed off): 5 passed; not run: gatesim, size, ...
   SIGNOFF PARTIAL blw_top_eco_power (not signed off): 4 passed; not run: coverage, ...
   SIGNOFF FAIL blw_top_eco_power (not signed off): 3 passed; failed: mutants; not run: ...
   SIGNOFF PARTIAL blw_top_eco (not signed off): 1 passed; not run: lock, design, ...

The draw with seed 1 is a review draw over the same logic, made to find
more survivors. It misses the bar of 26, and section 4 gives the reasons.

The simulation times of each run, as Verilator gave them in the bench
check of ``blw_top_eco``, are listed below against those of release 1.2
(run function_release_1_2).

===================  ===========  ==========
Run                  1.2 (s)      1.3 (s)
===================  ===========  ==========
workload             0.27         0.16
converge             0.42         0.38
stopwake             6.76         7.72
resets               0.69         0.72
clockloss            0.27         0.40
table                0.98         1.06
collide              0.12         0.13
regs                 0.66         0.70
decay                0.32         0.26
monitor              3.86         4.03
status               0.37         0.60
scan                 0.02         0.45
total                14.7         16.6
===================  ===========  ==========

The limit is 40 s. Only ``test=scan`` changed, and it now simulates 255 us
against 18 us. The same bench took 20.4 s in the check of
``blw_top_eco_power``, and 23.3 s (``test=scan`` 0.44 s) in a first run of
the function checks on commit 43c020d, on a machine shared with other
work.

``test=scan`` closes with these lines on the patched RTL:

.. code-block:: text

   dsp_clk back after scan mode: first valid samples 40 edges after the restart
   dsp_clk back in functional mode: first valid samples 45 edges after the restart
   scan run: 13131 root edges, outputs changed in scan mode 3916 times on dsp_clk, 807 on cfg_clk, 21 on ref_clk
   scan run: 114 packets in scan mode, none sent again
   scan run: 34691 restored samples compared, 2492 of them with a loaded word
   BENCH PASS

2. The run on release 1.2's RTL
===============================

The patched testbench was run with ``make bench TEST=scan`` on a scratch
copy of release 1.2's ``rtl/``, ``model/`` and ``tb/`` with
``eco/tb.patch`` alone applied. It failed, as it must, at the first level
read of the configuration sweep:

.. code-block:: text

   ERROR at 3548.1 ns, cycle 443: configuration after rst_n, LEVEL0 read in scan mode: status 2 (REFUSED)
   ERROR at 3548.1 ns, cycle 443: configuration after rst_n: LEVEL0 of pair a reads 00000000, written 063b01a5
   ERROR at 17588.1 ns, cycle 2198: configuration after rst_n, LEVEL1 write in scan mode: status 2 (REFUSED)
   ...
   scan run: 114 packets in scan mode, none sent again
   54 errors
   BENCH FAIL

Release 1.2's own ``test=scan`` had passed on that RTL by sending each
refused packet again (once in its run).

3. Planted fault
================

``tests/faults/eco_scan_flag.patch`` removes the hold term from the
patched copy's ``blw_power_ctrl``, which restores release 1.2's flag rule.
The faults check caught it in the named run:

.. code-block:: text

   eco_scan_flag: caught by bench:run/test=scan: BENCH FAIL, after: ERROR at
   3548.1 ns, cycle 443: configuration after rst_n, LEVEL0 read in scan mode:
   status 2 (REFUSED)

The inverse rule of review row M5 (the flag loads 0 while ``scan_mode`` is
0) was applied by hand to a scratch copy of the patched RTL. It failed
``test=clockloss`` (41 errors, the first "pwr_awake is 1111 while dsp_clk
is lost" at 5029.0 ns) and ``test=scan`` (40 errors, REFUSED in scan mode,
because that rule keeps release 1.2's flag in scan mode).

4. Mutants of the clock-stop controller
=======================================

The draw over all modules of ``blw_top_eco`` put one mutant in
``blw_power_ctrl`` (number 16, ``toggle_synced`` stuck at 1 in the change
test, which hung ``test=clockloss``) and none on the hold term. Its one survivor
is number 14, the aligner stage of pair c without reset, which survives
from release 1.0 for the reason given in run function_release_1_2. The
sign-off command set aside 4, 31 and 100 without proof (a RAM's idle
pins, unused reads or scan mode).

``signoff/blw_top_eco_power.toml`` keeps every other module of the top
out of the draw, which then falls on the controller, its two
synchronizers and the top's own logic. The mutants of its default draw in
the controller and its synchronizers are listed below. Lines are those of
the patched ``blw_power_ctrl.sv``, where the hold term is lines 74 to 76.

======  =======  ==================================================  ==========  ==============
Number  Draw     Change                                              Verdict     Run
======  =======  ==================================================  ==========  ==============
1       all      ``toggle_synced`` stuck at 1 in the change test     hung        clockloss
2       all      first stage of the toggle synchronizer stuck at 0   caught      collide
9       all      ``toggle_last`` stuck at 1                          hung        clockloss
17      all      bit 1 of the count stuck at 0 in the test for 5     equivalent
23      all      count never reset                                   caught      status
24      all      ``stop_request`` never reset                        survived
90      control  the value after the hold (line 75) stuck at 1       caught      collide
93      control  flag's value in the count branch inverted           caught      collide
95      control  ``toggle_last`` stuck at 0                          caught      clockloss
96      control  bit 1 of the count stuck at 1                       caught      clockloss
97      control  ``toggle_last`` stuck at 1 in the change test       hung        clockloss
98      control  test for 5 stuck at 0                               caught      clockloss
99      control  test for 6 stuck at 1, in the flag's logic          equivalent
100     control  second stage of the toggle synchronizer stuck at 1  caught      collide
102     control  test for 6 stuck at 1, in the count's logic         survived
103     control  first stage of the toggle synchronizer never reset  survived
104     control  flag stuck at 0                                     caught      clockloss
105     control  bit 0 of the count inverted in the test for 6       survived
108     control  flag stuck at 1 where it rises                      caught      collide
109     control  bit 0 of the count's increment inverted             caught      clockloss
110     control  change test inverted in the count's logic           caught      clockloss
======  =======  ==================================================  ==========  ==============

The draw also put two mutants on the controller's pins in the top, both
caught: ``stop_request[0]`` stuck at 0 at the gate of pair a
(``test=table``) and ``scan_mode`` stuck at 0 at the ``dsp_clk`` reset
multiplexer (``test=scan``). Mutant 90 is the only one on the hold term.
The term's condition stuck at 0 is release 1.2's rule, which the planted
fault covers, and a flag that never rises in functional mode is caught by
``test=clockloss`` (mutants 104 and the M5 rule above).

The four survivors were traced by hand. None can be answered by a test
that the specification supports:

- 24, ``stop_request`` never reset: it differs only while the reference
  domain is held in reset after ``rst_n`` with a stop request at the pin,
  when the gate closes earlier. The pair stays in reset until cycle c+19
  in both cases. A probe on two scratch copies, with and without the
  mutant, held ``pwr_stop[0]`` through ``rst_n`` released at 20 offsets 2
  ns apart, and sent a STATUS read of pair a at the first ``cfg_clk`` edge
  after the release. It read 0x10 in all 40 runs, so the gate was closed
  in both designs by the first cycle that a command can reach, which came
  after the pair left reset (bit 1 at 0).
- 102, the count's saturation test stuck at 1: the count wraps after 7
  instead of stopping at 6, and the flag rises again at each step from 5
  to 6. That differs only when the flag is 0 with the count at 6 and no
  toggle change to come, which release 1.3 makes possible (section 5,
  second case). There the mutant raises the flag, as section 6.3 of the
  interface document asks without ``rst_n``, and the patched RTL does not.
- 103, the first stage of the toggle synchronizer without reset: during
  ``rst_n`` it samples the toggle, which the divider's reset holds at 0.
  It differs from the reset stage only if the toggle's first change, 72 to
  80 ns after ``rst_n`` rises, comes before the reference domain leaves
  reset two ``ref_clk`` edges after ``rst_n``. The synchronized toggle then
  changes one ``ref_clk`` cycle earlier, which moves the flag by one cycle
  if ``dsp_clk`` is lost at that moment. The ports see the flag only
  through its synchronizer into the asynchronous ``cfg_clk``, so either
  cycle is a correct answer.
- 105, bit 0 of the count inverted in the saturation test: the count
  stops at 7 instead of 6. The flag's own logic rises only at the step
  from 5 and does nothing at 6 or 7, so the mutant is equivalent. The
  proof was not decided within the command's time.

The review draw with seed 1 fell on the top's own logic more than on the
controller, and left seven survivors on commit 1ba6ecd (23 of 30, 20 of 20
in control logic). Two were answered by better tests in ``test=scan``, and
the draw on commit 810964d gave 25 of 30. Both new tests were first seen to
fail on scratch copies with the mutant applied by hand:

- 5, the gate-open input of bank b stuck at 1: each pair is now stopped
  and woken in scan mode, with STATUS read in the stop and after the wake
  ("STATUS of pair b reads 0000000c in its stop", 61268.1 ns).
- 10, the flag's test for 5 turned into a test for 4, so that five silent
  cycles raise it: ``dsp_clk`` now runs at 29 ns in functional mode, where
  the toggle changes every 5.8 ``ref_clk`` cycles and the flag must stay
  down ("pair a out_valid is 0 at root edge 12254, should be 1", 223396.4
  ns, and the same for the other pairs).

The five survivors left are listed below with the reason that no port
shows them.

======  ===============================================  ==================================================
Number  Change                                           Why no port shows it
======  ===============================================  ==================================================
15      first stage of the ``pwr_awake`` synchronizer    The pair's awake register is cleared by ``rst_n``
        never reset                                      and stays 0 until the pairs leave reset at cycle
                                                         c+19, and the reference domain stays in reset for
                                                         two ``ref_clk`` edges, in which the stage loads 0.
20      the count's saturation test stuck at 1           As for mutant 102 of the default draw.
22      the ``dsp_clk`` reset synchronizer of the top    The top's ``dsp_clk`` domain leaves reset one edge
        clocked on the falling edge                      earlier. The pairs have their own synchronizer and
                                                         leave reset at c+19, and the first command
                                                         executes later than that edge (the probe of
                                                         mutant 24 read STATUS 0x10 there). Scan mode
                                                         bypasses the synchronizer.
24      the top's transmit symbol register never reset   It loads the port during the top's reset, and the
                                                         reset one loads it from cycle c+3 on. The pairs,
                                                         which read it, stay in reset until c+19.
26      the ``scan_mode`` input of the bridge's reset    The bridge's ``dsp_clk`` side leaves reset with
        multiplexer stuck at 1                           ``rst_n`` itself, two edges before its
                                                         synchronizer would release it. No command reaches
                                                         the bridge that early, and a simulation without
                                                         delays shows no other difference.
======  ===============================================  ==================================================

Mutant 22 and mutant 26 are of the kind that run function_release_1_2 and
run eco_function describe for the reset multiplexers of release 1.1. The
draw with seed 1 therefore stays under the bar, and no more of it can be
caught by the testbench. Its control draw put mutant 109, ``scan_mode``
stuck at 1 in the hold term, on the changed logic. It was caught, by
``test=clockloss`` in the last draw and by ``test=scan`` in the first.

5. Weaknesses found by probes
=============================

Three probes ran on scratch copies of the patched RTL outside the
project, each a short loop added to ``test=scan``.

Leaving scan mode with ``dsp_clk`` lost, at each of the divider's eight
phases and 20 or more ``scan_clk`` edges after the entry, the flag rose
every time. Whenever the count stands at 6 in scan mode, the next toggle
change is already in the synchronizer. This case is now part of
``test=scan``.

Leaving scan mode with ``dsp_clk`` running and without ``rst_n``, at each
of the eight phases, reset the pairs once (STATUS 0x1D with RESET_SEEN)
at two phases, where the count stood at 4 or 5 and reached 6 before the
running toggle's first change came through. Release 1.2's RTL did so at
four phases. The integration notes already require ``rst_n`` after scan
mode (section 8), so ``test=scan`` resets the block there.

Entering scan mode with the flag up and leaving it after n ``scan_clk``
edges with ``dsp_clk`` still lost, the packet sent 1.5 us later was
answered as below.

=========  ============================================
n          Answer
=========  ============================================
0          REFUSED, the flag still 1
1, 2       TIMEOUT, flag 0 and count 6
3          REFUSED
4 to 7     TIMEOUT, flag 0 and count 6
8 to 12    REFUSED
=========  ============================================

The hold clears the flag at the first edge, but the count stays at 6,
where it no longer moves. If no toggle change has reached the reference
domain before scan mode ends, the flag stays 0 while ``dsp_clk`` is lost.
The pairs stay in reset, because their counter has not seen 16 edges,
but packets are queued and end in TIMEOUT. Release 1.2 cannot reach this
state. It needs ``rst_n`` to be skipped after scan mode, against the
integration notes, and section 6.3 of the interface document states it.
Holding the count's bit 2 at 0 in scan mode as well, with one more pair
of spare gates, would remove it. The RTL patch was not changed, and
``test=scan`` does not include the case.

6. Not checked
==============

The gate-level simulation check was not run, so the new ``test=scan`` has
not run on netlists. It compares samples after a clear in scan mode only
for pairs whose table was cleared in functional mode before, because the
macros are idle in scan mode and keep their last output. The load of zero
words in scan mode therefore shows that the packet is served, not that
words reach the table. The RTL has no shift, so a flag shifted to 1 (review
row M6) is not simulated. Each release of a pair after a clock loss or an
entry with the flag up is checked for order and bounds, from the pair's
first valid sample, not for its exact edge.
