.. ===========================================================================
.. eco_route.rst : first runs of the release 1.1 ECO
.. ===========================================================================

===========================
Run eco_route (blw_top_eco)
===========================

The ECO of release 1.1 adds RESET_SEEN to the four register banks of the
routed top of release 1.0. Its five stages (``make eco``) were run three
times on a top rebuilt at commit 0141bcf, which equals release 1.0 by the
release check. Each try was judged by the route stage's timing report and
by a sign-off subset (``--only frozen,equiv,slack,electrical,structure``).
The third try is the ECO of commit 28ca8f6, and its sign-off subset passed.

1. First try: inputs on the registers' own nets
===============================================

The new gates were joined to the Q nets of the command registers and of
``pair_running``. The route stage's report read a setup slack of -0.078 ns
at slow, from ``u_pair_reset.pair_running[0]`` to the result register. That
flop's Q net had grown from one short load to a 0.215 pF wire to the window
of bank a, with a slew of 1.35 ns.

2. Second try: inputs on buffered copies
========================================

Each input was moved to the nearest copy of its source behind the released
buffers, and the clear request and pair selects got double drive. The
route stage's report read 0.381 ns, but the sign-off subset failed:

::

    fail setup/func/slow_1p08V_125C: -0.15261 ns (at least 0),
         u_cmd_exec.command_address[1]$_DFFE_PN0P_/Q to u_cmd_exec.result[21]$_DFFE_PN0P_/D;
         5 of 4639 endpoints miss, by 0.5572 ns in all
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer3049/X 9 (at most 8)

The paths from the executor's command address to the result register are
the top's most critical (0.107 ns in run release_1_0). A few femtofarads
more on those Q nets cost about 0.2 ns. The fanout miss was bank b's reset
net, which the new flop had joined at eight loads.

Yosys also refused the netlist, because each new cell and its output net
had the same name.

3. Third try: complement outputs
================================

Every new gate reads its register through Q_N, which the release leaves
open on all of them. The Q pin's delay does not depend on the Q_N load, so
the released paths keep their timing. The decode was rewritten for the
complements (34 cells in all, two more than before). The new flops take the
nearest clock leaf, reset net and scan enable of their bank that has room
under the fanout limit of 8. Output nets are named after their cell with
``_out``. The sign-off subset then passed, and the hold on the new paths
needed no repair.

The figures of the three tries are compared below.

=============================  ===========  ===========  ===========
Figure                         first        second       third
=============================  ===========  ===========  ===========
setup, route stage report      -0.078 ns    0.381 ns     0.625 ns
setup at sign-off              not run      -0.153 ns    0.095 ns
hold at sign-off               not run      0.059 ns     0.059 ns
fanout misses at sign-off      not run      6            0
equivalence                    not run      not read     PASS
cells added                    32           32           34
cells moved, removed, resized  not run      not run      0, 0, 0
nets routed again              not run      not run      116
=============================  ===========  ===========  ===========

Release 1.0 read 0.107 ns of setup and 0.059 ns of hold at sign-off. Of the
116 nets routed again, 70 are on the new cells' pins (53 new and 17
released). The router took up the other 46, neighbours of the new wires,
to clear its own spacing faults.

4. Windows
==========

The fill removed in each window is listed below, from the place stage's
``windows.txt``.

=========  ======================================  ==========
Window     Box (um)                                Fill cells
=========  ======================================  ==========
command    1600.69, 1380.75 to 1648.69, 1426.11    84
bank a     1396.80, 1385.37 to 1425.60, 1415.61    42
bank b     1358.40, 1381.59 to 1387.20, 1411.83    37
bank c     1897.44, 1408.05 to 1926.24, 1438.29    33
bank d     2322.24, 1381.59 to 2351.04, 1411.83    43
read       1842.24, 1392.93 to 1851.84, 1408.05    3
=========  ======================================  ==========

5. Release check
================

Before the tries, ``make release-check`` compared the working tree's build
with ``eco/release_1_0.sha256``, which was written from the build of run
release_1_0. That build's two GDS files were older than the release run's,
and the check failed on them (their cause was not looked into, because
they were then rebuilt):

::

    FAIL release check: pair/views/blw_pair.gds differs from the release
    FAIL release check: top/gds/blw_top.gds differs from the release

A rebuild from a clean clone of commit 0141bcf then passed (9 checksums
equal), and so did the working tree after ``make top``. ``make
release-check-fails`` gives the check the rebuilt files with one line
added to the routed top's DEF:

::

    FAIL release check: top/route/route.def differs from the release
    release-check-fails: the check failed on a changed DEF, as it must

Not run in these tries: the bench, coverage, mutants and gate simulation
of the patched sources, and the layout decks. Those are in run
release_1_1.
