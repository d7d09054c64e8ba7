.. ==========================================================================
.. eco_function.rst : function checks of the release 1.1 copy
.. ==========================================================================

==================
Run eco_function
==================

The function checks of the ECO's patched copy (``make eco-sources``, then
``signoff run signoff/blw_top_eco.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco_function``)
ran on commit 59fcf03, with the faults check of the same configuration and
the mutants aimed at the register bank (``signoff/blw_top_eco_bank.toml``,
``--only lock,design,bench,mutants``). The released top's ``--only
lock,design,bench`` ran on commit ae0b55a, on which the released bench and
design are the same. Every check passed.

1. Results
==========

The verdicts and wall times at four cores are listed below.

=====================================  ===========================================  =========
Run                                    Result                                       Time
=====================================  ===========================================  =========
blw_top_eco, lock and design           PASS, PASS                                   1 s
blw_top_eco, bench                     PASS, 11 runs (test=status 171 us, 0.5 s)    385 s
blw_top_eco, coverage                  PASS, lines 99.4%, branches 98.7%            385 s
blw_top_eco, mutants                   PASS, 29 of 30 and 20 of 20                  584 s
blw_top_eco, whole run                 SIGNOFF PARTIAL, five checks passed          9 min 46 s
blw_top_eco, faults                    PASS, 1 of 1 (eco_clear_wins)                4 min 44 s
blw_top_eco_bank, whole run            PASS, see section 2                          5 min 5 s
blw_top, lock, design and bench        PASS, PASS, PASS (10 runs)                   1 min 35 s
both ECO runs of ``ci``, no coverage   PASS (lock, design, bench, mutants), twice   14 min 50 s
=====================================  ===========================================  =========

The eleven runs of the patched bench took 11.3 s of simulation together,
against the limit of 40 s. The two runs that ``make signoff-function-eco``
added to ``ci`` at first took 14 min 50 s at four cores, on top of the
6.5 min that ``ci`` took before, about 21 min in all. ``ci`` now runs only
the draw aimed at the bank (5 min 5 s), whose bench is the whole patched
bench, and leaves the draw over all modules to the ECO's whole sign-off. The survivor of the draw over all modules is the
one of release 1.0 (``u_pair_c.u_aligner.stage is never reset``, run
function_mutants), and none of its mutants fell in the new logic. The
planted fault was caught as follows:

.. code-block:: text

   caught by bench:run/test=status: BENCH FAIL, after: ERROR at 65133.3 ns,
   cycle 7841: RESET_SEEN of pair b is 0 after a STATUS clear of pair b
   after a clock loss at place -1

2. Mutants of the register bank
===============================

The configuration ``blw_top_eco_bank.toml`` keeps every module of the top
except ``blw_reg_bank`` out of the draw. The top itself cannot be kept, so
its own logic shares the draw with the four banks. Two further draws were
made for review with ``--seed 1`` and ``--seed 2``. Each draw is listed
below with the mutants that fell in the RESET_SEEN logic.

=====  ============  ============  ======================================  ====================
Seed   All           Control       RESET_SEEN mutants                      Caught
=====  ============  ============  ======================================  ====================
0      27 of 30      20 of 20      address bit 1 of the clear, write       both
                                   enable of the clear
1      28 of 30      20 of 20      bit 4 of the clear data, lost reset     the first
                                   of ``reset_seen``
2      26 of 30      20 of 20      bit 4 of the clear data, the cleared    both
                                   value
=====  ============  ============  ======================================  ====================

Four survivors in the bank were answered by better tests in
``eco/tb.patch``:

- address bit 1 stuck at 0 in the clear of bank c, which lets a write to
  GAIN clear the bit: ``test=status`` writes bit 4 to the five addresses
  one bit away from STATUS in every bank;
- bit 24 stuck at 0 on a LEVEL write of bank c: ``test=regs`` writes every
  level of every pair with each field bit inverted and reads it back;
- bit 0 of MON_WINDOW of bank d stuck at 0, and GAIN_ADAPT of bank a
  without its reset: ``test=status`` moves every bank register away from
  its reset value and reads each one back after ``rst_n``.

3. Not caught
=============

The lost reset of ``reset_seen`` survives. The bank leaves its own reset
about 17 edges before the pair reset that follows ``rst_n`` ends, and the
bit is set at its first edge after that with or without the reset. The
earliest command after ``rst_n`` executes about 16 edges later (one cycle
before the pair's release in ``test=status``), so no port can see the
difference.

The other survivors are in the top's own logic of release 1.0. Six are
scan pins of the clock and reset multiplexers (``scan_clk``, ``scan_mode``),
which the functional bench holds constant. One of them, ``scan_mode``
inverted at the reset multiplexer of the bank and bridge, lets ``rst_n``
release them without their synchronizer, two edges early, which a
simulation without delays does not show. It failed ``test=status`` on
commit ae0b55a only because that run then met the first cycle after a
clock loss by chance, and the mutant moved the chance away. Two more came
from seed 2 and have no test yet: ``table_in_flight`` of the gate of pair c stuck at 0 (a
stop that meets a table load is tested on pair d only) and the gate-open
input of the command executor for pair c stuck at 1 (the synchronized stop
request gives the same BUSY except in the few cycles between the request
falling and the gate opening).

The status run places commands by a latency that it measures on its soft
resets (14 edges at both phases of cfg_clk), and assumes that a table
command takes the same latency as a register write. A clear in the first
cycle after ``rst_n`` or a soft reset, and a read in the first cycle after
a soft reset, cannot be sent from the ports and were not tested. The first
clear after ``rst_n`` landed 11 cycles after the release. The gate-level
simulation check was not run.
