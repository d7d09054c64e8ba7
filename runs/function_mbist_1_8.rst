.. ===========================================================================
.. function_mbist_1_8.rst : testbench and model for the memory self-test
.. ===========================================================================

=========================
Run function_mbist_1_8
=========================

Release 1.8 adds a March C- self-test of both table copies in each
partition, started and read through register 0x14 MBIST ("Listowel-BLW
interface and function", sections 4.10, 5.3 and 7). The reference model
now gives the register in every cycle, and the testbench carries the
self-test cases in its existing runs, with faults planted in the
project's SRAM model (tests README, sections 10.5 and 10.6). The RTL was
not changed. The model's own cases pass (``make model-check``, 65 checks
of the self-test among them), and every run of both design files passes
in ``make bench``.

The testbench and model were written on the controller of commit 5d81db3,
the first one. Commit 562241e, which the release carries, made the
controller smaller: its compare flag comes from the request path and its
idle cycles between elements are counted on the address. The behaviour at
the ports is the same, and every run passes on both. The checks of
sections 3 to 5 ran on the first controller; the draws over the released
one are in section 4.1, and the release's bars in run release_1_8.

The sign-off's checks below ran on commit a1b84fa, one at a time on four
cores, each into a folder of its own outside the project:

.. code-block:: text

   signoff run signoff/blw_top.toml --only faults -j 4
   signoff run signoff/blw_pair.toml --only function -j 4
   signoff run signoff/blw_top.toml --only function -j 4

Mutants over ``blw_mbist`` alone were drawn from a design file of that
module with the partition's testbench, runs and limits, which the
sign-off's mutant check took as it takes the partition's (three seeds,
0 to 2). That file stayed outside the project.

1. Cases
========

The cases stand in five of the existing runs, all of which both design
files list. Their numbers are given below.

=============  ============================================================  ==========
Run            Cases                                                         Self-test
                                                                             runs
=============  ============================================================  ==========
``table``      7 refused starts, one write with bit 0 at 0, table read and   265
               load refused, four pairs at once on clean macros with copy U
               read back at 0, 64 rounds of one stuck bit per copy and
               pair, four faults found late by element 5
``monitor``    one run beside traffic with adaptation turned on during it,   15
               14 fault cases
``resets``     soft reset and ``rst_n`` during runs that had found a fault,  4
               starts and reads on known edges
``clockloss``  a clock loss during a run that had found a fault              1
``stopwake``   starts at a wake and at a stop, stops that hold a run, a      3
               read on its first done cycle, a soft reset while stopped
=============  ============================================================  ==========

A start is placed on a known edge once two soft resets have measured the
command latency (14 edges at both phases of ``cfg_clk``). The reads placed
from such starts met the last running cycle (``resets``), the last cycle
before a result shows and the first in which it shows (``resets``, words
120 and 7), and, after one stop of pair d, its first done cycle
(``stopwake``). At a stop of pair a, STATUS read the gate open at place
-11 and closed at -10, counted from the edge after the ``ref_clk`` edge
that takes the stop, and a start of pair d at -11 was refused and one at
-12 taken:

.. code-block:: text

   STATUS of pair a read -11 edges after the stop: 0000001c
   STATUS of pair a read -10 edges after the stop: 00000018
   self-test start of pair d -11 edges after its stop: status 1
   self-test start of pair d -12 edges after its stop: status 0
   self-test of pair d read done in its first cycle after 1 stops

2. Faults in the macros
=======================

Each fault case was checked three ways: against the value derived by
hand, against the model, which plants the same fault in its own copy of
each table, and against the design. All three agreed in every case. The
results of the monitor run are listed below, with MBIST at the end of
each run.

=================================================================  ==========
Fault                                                              MBIST
=================================================================  ==========
pair c, copy C, word 130, bit 21 stuck at 0                        0x00048206
pair d, copy U, word 45, bit 12 stuck at 0                         0x00022D0A
pair c, copy U, address 12 decoded as 240                          0x0002F00A
pair d, copy C, word 200, bit 8 stuck at 1                         0x0004C806
pair c, copy U, word 7, bit 31 stuck at 1                          0x0002070A
pair d, copy C, word 64, bit 6 falling inverts bit 7               0x00044006
pair c, copy U, word 181, bit 15 rising clears bit 14              0x0005B50A
pair d, copy C, address 90 decoded as 17                           0x00025A06
pair c, copy U, address 13 decoded as 12                           0x00000002
pair d, copy C, address 52 decoded as 50                           0x00000002
pair c, copy U word 30 bit 3 at 1, copy C word 20 bit 3 at 0       0x00021E0E
pair d, copy C, words 10 and 200, bit 15 falling clears bit 14     0x0006C806
pair c, copy U, word 60, bit 8 stuck at 0                          0x00023C0A
pair d, copy C, word 61, bit 9 stuck at 0                          0x00043D06
=================================================================  ==========

The fields are element (19:17), background (16), address (15:8), fail U
and fail C (3:2) and done (1). The run of ``table`` with late faults gave
0x000BF806, 0x000BFC0A, 0x000B5506 and 0x000BAA0A in pairs a to d
(element 5, solid background, words 248, 252, 85 and 170), and its 64
rounds of single stuck bits all found both copies. In ``resets`` pair b
read 0x00020305 before its soft reset and before ``rst_n``, and 0 after
each, and in ``clockloss`` pair c read 0x0002F009 before the loss and 0
after it.

The aliases one and two words apart were not found, and the model agrees
that they cannot be. A read latches at the edge after its cycle, while a
write reaches port B four edges after its cycle, so the reads of the next
two addresses are made before the write of an address has landed, and
the macro gives the word as it was. The alias then reads back what was
written there before, in every element, under both backgrounds. These are
the most likely decoder faults, so this is a gap of the test itself, in
the specification and the RTL alike.

3. Planted faults
=================

Two faults of the controller were added to the configuration that both
tops share. Three older patches, for rows R1 and S2 of the design review,
no longer applied to release 1.8's canceller, whose self-test changed the
lines they touch, so the check first failed on them:

.. code-block:: text

   ERROR faults       15 of 18 items passed, 1534 s
           error r1_collision_read: patch exited with 1: 1 out of 1 hunk FAILED

They were made again on the new lines with the same change. The check
then passed:

.. code-block:: text

   PASS  faults       18 of 18 items passed, 1731 s

The first error of each new or remade fault in its named run is listed
below.

====================  =========  ==================================================================
Fault                 Named run  First error
====================  =========  ==================================================================
mbist_compare_bit     monitor    pair d reads 0x00000002, the model 0x00022D0A (copy U, bit 12
                                 stuck at 0); ``table`` fails too, in its sweep
mbist_element_skip    table      pair d reads 0x0008FF0E, the model 0x00000001 (element 4 finds
                                 every word); ``monitor``, ``resets`` and ``stopwake`` fail too
r1_collision_read     collide    SRAM wrapper assertion ``no_read_during_write``
r1_collision_forward  collide    pair a output differs from the model, cycle 289
s2_clear_service      table      table read of pair c during the clear answered OK, the model BUSY
====================  =========  ==================================================================

4. Mutants over the controller
==============================

The first draws over ``blw_mbist`` alone, made on the testbench as it
stood before the tests of this section, left survivors, each of which was
traced and then given a better test. The verdicts before and after are
listed below.

=====  ====  ===================================================  ==============  ==================
Seed   No.   Mutant                                               First draw      Commit a1b84fa
=====  ====  ===================================================  ==============  ==================
0      10    ``read_a`` never reset                               survived        caught, stopwake
0      24    copy U bit 8 stuck at 1 into ``&even_bits``          survived        caught, monitor
0      30    ``second`` inverted in the write of two-operation    survived        caught, monitor
             elements
1      17    ``address`` never reset                              survived        survived
1      19    copy U bit 2 stuck at 1 into ``&even_bits``          survived        caught, table
2      106   ``&odd_bits`` of copy U stuck at 1                   survived        caught, table
=====  ====  ===================================================  ==============  ==================

- 10: a soft reset that asserts and releases while a pair is stopped in a
  run gets no edge, so ``read_a`` keeps a read, and the next start compares
  it with the words from before the reset. ``stopwake`` now stops pair d
  right after a read, resets it while stopped and makes a run that must
  pass.
- 24, 19, 106: one input of a compare hides a wrong bit only if no other
  bit of that copy is wrong. ``table`` now gives every pair, in 64 rounds,
  one stuck bit at word 0 of each copy, each bit stuck both ways.
- 30: a write made one cycle early changes only what a read two addresses
  on sees of an aliased word. The alias two words apart of ``monitor``
  is found by the mutant and not by the design.
- 17: ``address`` is loaded at every start and used only while the run is
  active, so its reset value reaches no output. It stays a survivor.

Over the three seeds the controller's draws end at 30, 29 and 30 of 30
over all of it and 20 of 20 in control logic, with 2, 2 and 1 mutants
replaced as proved equivalent. The partition's and the top's draws, with
the sign-off seed, picked 15 and 13 mutants in the controller or in the
self-test's paths of the canceller and the pair, and caught all of them.
Two of the top's had survived the tests of commit 161239a, since the top
draws a mutant in one pair alone: a compare input of pair c (30) and pair
d's capture of the background (90). The sweep now covers every pair, and
the late faults give each pair a result in the solid background.

4.1 Draws over the released controller
--------------------------------------

The same three seeds were drawn again over ``blw_mbist`` of commit 562241e
with the testbench of commit a1b84fa. Each draw passed both bars. The three
survivors are registers whose value reaches no output outside a run: the
controller's clock gate opens only for a start, a run or a reset, a start
loads ``address`` and ``element``, and both are used only while the run is
active.

=====  ===============  ===============  ==========================================
Seed   All              Control          Survivor
=====  ===============  ===============  ==========================================
0      30 of 30         19 of 20         109: the held value of ``active`` taken
                                         as 1 where the last element ends, which
                                         only a clock edge outside a run could load
1      29 of 30         20 of 20         17: ``address`` never reset
2      29 of 30         20 of 20         27: ``element`` never reset
=====  ===============  ===============  ==========================================

With the sign-off seed in run release_1_8, the partition's draw left two
survivors in the self-test's logic: 16, ``~second`` taken as 1 in the read
enable, which adds a read of the address in its write cycle that returns
the same word as the read before it, since the write lands four edges
later; and 95, ``mbist_stage_b`` taken as 1 in the compare flag, which
would compare a table read served in the two cycles before a start. The
top never serves one there, because a start is a packet of its own. The
partition's bars were 29 of 30 and 19 of 20 there, against 30 of 30 and 19
of 20 on the first controller.

5. Function bars
================

The bars are 26 of 30 mutants over all modules and 14 of 20 in control
logic, and 90% of lines and branches. The figures with the sign-off seed
are listed below. The earlier partition figures are those that the README
gives for release 1.7, from run function_tests_1_5, and the earlier top
figures those of run function_release_1_2, the last run that recorded
them. The earlier simulation times are those of run function_tests_1_5,
made under a load of about ten.

=======================  ===============  ===============  ===============  ===============
Figure                   Partition,       Partition, 1.8   Top, earlier     Top, 1.8
                         earlier
=======================  ===============  ===============  ===============  ===============
lines, branches          100%, 100%       100%, 100%       99.4%, 98.7%     99.4%, 98.9%
mutants, all             29 of 30         30 of 30         29 of 30         30 of 30
mutants, control         18 of 20         19 of 20         20 of 20         20 of 20
runs, simulation time    11, 26.5 s       11, 21.4 s       12, 26.0 s       12, 22.4 s
=======================  ===============  ===============  ===============  ===============

The partition's survivor is 112, ``stage_a_request`` never reset, a lost
reset of stage A that no port shows (run function_tests_1_5, section 3.1).
Before the last two tests the top stood at 29 of 30 and 19 of 20 (commit
161239a). The longest runs took 8.3 s (``stopwake``), 4.5 s (``table``) and
4.5 s (``monitor``) in the top's bench check. The top's four uncovered lines
and branches are all in the configuration decoder.

With the sign-off seed in run release_1_8, the top's draw stood at 30 of
30 and 19 of 20. Its survivor was 111, ``tbl_adapt`` of pair d taken as 0
in ``issue_request``, which serves table requests while table adaptation
is on. The ``table`` run asked for table access with adaptation on only
while decisions arrived, and the request was then refused anyway, because
``sts_idle`` was 0. The run now stops the decisions and, in each pair in
turn, turns TBL_ADAPT on alone, reads STATUS as idle, expects BUSY for a
TBL_READ and a one-word TBL_LOAD, and reads the word back unchanged once
adaptation is off. The top's mutant check on that testbench (``--only
mutants -j 4``, 449 s) caught 111 in ``table`` and passed both bars with
30 of 30 and 20 of 20. The twelve runs took 23.3 s in the top's bench
check, with ``table`` at 4.7 s as in run release_1_8, and the partition's
bench check passed as well.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 449 s
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
   111,control,caught,test=table,"rtl/blw_canceller.sv:228: u_pair_d.u_input.tbl_adapt stuck at 0 in '~tbl_adapt', ..."
   ERROR at 190133.3 ns, cycle 23766: packet 04 03 on pair d: status 0 data ff2bfdb0, the model expects status 1 data 00000000

6. Not checked
==============

- The gate-level runs failed in both function checks, because this build
  holds no netlist of release 1.8 (``there is no file
  build/flow/pair/synth/blw_pair.v``). They need the layout flow.
- A start at the partition's pins in the last running cycle was ignored
  by the specification as first written and starts a new run in the RTL.
  The top never sends one, since it refuses a start while MBIST reads
  running, so only a probe of the partition alone outside the testbench
  showed it (running again at s+5171 after starts at s and s+5169). The
  specification now gives the RTL's behaviour; the model, which works at
  the block's ports, keeps the first wording, which no port can tell
  apart.
- Words 225 to 255 of copy C are read by no cancellation and have no
  readback, so their zeros after a run are not seen.
- A start refused only for idle at 0 cannot be sent. No table request was
  placed on the last running cycle or the first done cycle; requests
  during runs were checked away from their ends.
- The self-test in scan mode, and the derivative ``blw_top_2x2``, whose
  configuration shares the planted faults, were not run.
- The run table (``runs.csv``) holds layout runs, so this run has no line
  there.
