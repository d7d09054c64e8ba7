.. ===========================================================================
.. tests_mbist_clear_tag_tear.rst : checks of the two mends of 7169737
.. ===========================================================================

===============
Run tests_1_9
===============

Commit 7169737 mends two faults of release 1.8's RTL. The table clear
counted its addresses in port B's address register and held port B until
address 255, so a self-test started at the partition's pins during the
clear lost its writes of element 0 and failed element 1 on fault-free
macros. The configuration decoder's tag register, which only ``rst_n``
resets, counted packet starts, and a start can rise between two
``cfg_clk`` edges when ``cfg_rst_n`` clears the decoder's state, so its
count could tear into the tag of a packet still waiting for its answer.
This run adds a check for each fault (tests README, section 11), each with
a patch that puts the fault back into a copy of the RTL. No RTL, sign-off
configuration or flow file changed.

The runs were made one at a time at commit b8ec31b:

.. code-block:: text

   make pair-mbist-check
   make pair-mbist-check-fails
   make tag-tear-check
   make tag-tear-check-fails

The run has no line in the run table, which holds layout runs.

1. Self-test start during the clear
===================================

``make pair-mbist-check`` builds ``tests/pair_mbist/blw_pair_mbist_tb.sv``
with ``blw_pair`` alone and the project's SRAM model, and runs seeds 1 and
2. Each seed resets the pair 17 times and starts a run in cycle s after the
release: 0, 1, 2, 5, 50, 100, 200, 249, 250, 251, 255, 256, 257 and 300,
and three cycles drawn from the seed. In every cycle ``sts_clearing`` must
be 1 from cycle 1 to 256, ``sts_mbist_running`` 1 from s+2 to s+5169,
``sts_mbist_done`` 1 from s+5170, and every result field 0. Then all 256
words of copy U are read back through table requests and must be 0. On
the RTL it printed:

.. code-block:: text

   pair-mbist: seed 1, 17 starts, 0 failed, 0 errors
   pair-mbist: seed 2, 17 starts, 0 failed, 0 errors
   pair-mbist: PASS

``make pair-mbist-check-fails`` applies ``tests/cases/pair_mbist_clear.patch``,
which gives the canceller of commit 8fb91bd, and printed:

.. code-block:: text

   pair-mbist-check-fails: seed 1, starts that failed: 0 1 2 5 19 50 100 139 200 249 250
   pair-mbist-check-fails: seed 2, starts that failed: 0 1 2 5 50 100 166 200 204 249 250
   pair-mbist: start 0: FAIL, 5171 errors, first at cycle 265: sts_mbist_fail is 3 (address 0, background 0, element 1), expected 0
   pair-mbist-check-fails: the check failed on the self-test's writes lost to the clear, as it must

Every failing start failed first in cycle s+265 with that result. The
run's first write, of address 0 in cycle s+2, reaches port B's registers
at edge s+5, while the clear holds them up to edge 255, so the last start
that fails is cycle 250. A probe with starts 248 to 260 on the patched
copy, outside the project, failed 248 to 250 and passed 251 to 260.

2. Decoder reset against the packet tag
=======================================

``make tag-tear-check`` simulates ``tests/tag_tear/blw_tag_tear_tb.sv``
with ``blw_top`` in four states. In each of 14 scenarios packet P waits
for its answer, a start byte is at the pins in cycle n, and ``cfg_rst_n``
falls 0.2, 1.0, 4.0 or 9.0 ns before edge n+2. The bench reads the tag
register's input ``next_tag_d`` before and 0.1 ns after the fall and
forces the bits that moved unknown in ``next_tag`` across the next edge.
Packet Q then reads CTRL, which was written earlier. Two scenarios have no
start byte. On the RTL it printed, of 14 lines like the first:

.. code-block:: text

   tag-tear: start byte in CLOSE, fall 0.2 ns before the edge: P tag 2, next_tag_d 0011 before the fall and 0011 after, no bit moved; Q tag 0011, answered 82 00 40 00 00 00 01: pass
   tag-tear: 14 scenarios, 0 failed
   tag-tear: PASS

``make tag-tear-check-fails`` applies
``tests/cases/tag_tear_begin_count.patch``, whose tag register counts
packet starts as at commit 8fb91bd and feeds through ``next_tag_d``, and
printed, among its 14 lines:

.. code-block:: text

   tag-tear: start byte in CLOSE, fall 0.2 ns before the edge: P tag 2, next_tag_d 0011 before the fall and 0100 after, bits 2 1 0 taken as unknown (a torn load can equal P's tag); Q tag 0xxx, FAIL, Q answered 82 04 40 00 00 00 00, expected 82 00 40 00 00 00 01
   tag-tear: no start byte, P in WAIT, fall 0.2 ns before the edge: P tag 2, next_tag_d 0011 before the fall and 0011 after, no bit moved; Q tag 0011, answered 82 00 40 00 00 00 01: pass
   tag-tear: 14 scenarios, 12 failed
   tag-tear: FAIL
   tag-tear-check-fails: the check failed on the torn tag count, as it must

Every scenario with a start byte moved the register's input at the fall,
and Q, whose tag was then unknown in the moved bits, was answered TIMEOUT.
A scratch copy of the bench without the force, outside the project, passed
all 14 scenarios on the patched copy, so the fault is seen only through the
checker.

3. Results
==========

The results before and after the mend are listed below.

=====================================  ===================================  ===================================
Check                                  Before (patched copy)                After (RTL)
=====================================  ===================================  ===================================
``pair-mbist-check``, seed 1           11 of 17 starts fail, all at         17 of 17 pass
                                       element 1, address 0
``pair-mbist-check``, seed 2           11 of 17 starts fail                 17 of 17 pass
``tag-tear-check``                     12 of 14 scenarios fail, Q answered  14 of 14 pass, no input moved
                                       TIMEOUT
=====================================  ===================================  ===================================

The times of the four targets were 9.6, 10.2, 1.8 and 2.5 s, mostly the
build of the partition's bench. A seed of that bench ran in under 0.5 s,
and the partition's bench also passed once in the four-state simulator
(seed 3), outside the targets.

4. Not checked
==============

- Neither check is in CI, and the partition's bench is not yet an extra
  bench of its sign-off configuration, so no sign-off run has taken it.
- The tag check watches ``next_tag`` alone, examines the fall of
  ``cfg_rst_n`` and not its release, and runs on the RTL only. It shows a
  torn tag as unknown, not as P's late answer taken for Q's.
- The self-test bench runs on fault-free macros only.
