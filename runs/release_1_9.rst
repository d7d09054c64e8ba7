.. ===========================================================================
.. release_1_9.rst : the release run of release 1.9
.. ===========================================================================

=================
Run release_1_9
=================

Release 1.9 mends two faults of release 1.8's RTL, rows X1 and X2 of the
design review: a self-test started at the partition's pins during the
table clear, and the tag register that ``cfg_rst_n`` could tear. Every
level is built again from RTL in its released outline with release 1.8's
pins. The release run is one ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` from a clean clone of commit f6de0f7 beside the project, with
an empty build folder. It built the partition once and both tops from the
RTL to GDS, ran the sign-off command on the partition, on ``blw_top`` and
on ``blw_top_2x2`` in ``func``, ``shift`` and ``capture`` at every corner,
and ran the project's own checks on each top. It ended with exit 0 after
115 min 18 s (6,918 s). The release bars (``signoff run --release``) were
then started on the same build and did not end, because the machine
stopped and the build was lost. The same command was run again from a new
clean clone of commit f6de0f7 with an empty build folder (section 7). It
ended with exit 0 after 193 min 47 s (11,627 s), with a sign-off record
equal to the first run's in every figure, and the release bars were run
on its build.

1. A first attempt
==================

A first run, from a clean clone of commit abadff0, passed the partition's
sign-off and stopped at ``blw_top``'s fault check at 19 of 20:

.. code-block:: text

   error r8_table_clear: patch exited with 1: 1 out of 1 hunk FAILED -- saving rejects to file rtl/blw_canceller.sv.rej

The planted fault of row R8 had been written on the clear as it stood
before the mend, whose reset block now also clears the new address
register. Commit 39ca2d5 writes the patch again on the mended source, and
every other patch of ``tests/faults`` and ``tests/cases`` was seen to
apply. Between the attempts the testbench gained the cases that answer
mutant survivors of that attempt's draw (section 4), so the run below is
the one whose figures are given. Both attempts built the same layout: the
partition's and ``blw_top``'s sign-off figures agree to the last digit.

2. Verdicts
===========

The closing lines of the three sign-off runs, in order, are below.

.. code-block:: text

   SIGNOFF PASS blw_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS blw_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS blw_top_2x2: 31 passed; not applicable: frozen, rebuilt, record

The release bars, run on the second build (section 7), one configuration
at a time and each into a folder of its own, closed as below, in 1,671 s,
3,724 s and 3,577 s.

.. code-block:: text

   SIGNOFF PASS blw_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blw_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS blw_top_2x2: 32 passed; not applicable: frozen, rebuilt

Each compared every recorded figure with the new one (record 17 of 17
items for the partition, 18 of 18 for each top).

Each top's fault check passed 20 of 20. The two new faults are caught by
the project's own checks, which the fault entries run: the clear as it
was before the mend fails ``make pair-mbist-check`` with ``sts_mbist_fail
is 3``, and the tag register counting packet starts fails ``make
tag-tear-check`` with its moving bits taken as unknown.

3. Own checks
=============

The own checks of ``blw_top`` closed with these lines, the checks of what
both tops share among them:

.. code-block:: text

   xprop: PASS on the RTL
   xprop: PASS on build/handoff/blw_top.v build/handoff/blw_pair.v
   scan: four states, PASS, 4 chains over 3080 shift cycles
   scan: four states, PASS, 20 chains over 3192 shift cycles
   capture: PASS, 32 patterns, 454912 bits compared and 1728 masked on 20 chains
   capture-sim-fails: the check failed on fault swap, as it must
   capture-sim-fails: the check failed on fault clock, as it must
   PASS flat func    slow setup WNS   0.242 TNS     0.000  hold WNS   0.316 THS     0.000  recovery   3.584  removal   0.751  (59480 register data pins)
   PASS flat func    fast setup WNS   2.422 TNS     0.000  hold WNS   0.075 THS     0.000  recovery   6.133  removal   0.272  (59480 register data pins)
   PASS flat capture fast setup WNS  25.456 TNS     0.000  hold WNS   0.117 THS     0.000  recovery  26.775  removal   0.200  (59480 register data pins)
   PASS clock slow dsp_clk insertion 2.861 ns (limit 4.6), skew 0.350 ns (limit 0.7), 13451 sinks
   PASS utilization u_pair_a 53.4% (target 53%, within 1 point)
   check_floorplan: clean
   spares: PASS pair, 37 islands, 666 spare cells, reach within 200.0 um on route.odb
   spares: PASS top, 39 islands, 702 spare cells, reach within 200.0 um on route.odb
   PASS view check: 0 figures off by more than 0.02 ns
   PASS handoff check (views model): no negative slack in the views, every model arc within 20 ps of flat timing
   top-unchanged-fails: the check failed on a changed flow/top/route/route.def, as it must
   PASS pin order blw_pair: north edge, 361 signal pins as in the release
   aligner-checks: PASS, every run of the bench with the aligner's checks bound
   spare-check-order-fails: the check failed on two islands swapped, as it must
   sram-model: PASS
   pair-mbist: PASS
   pair-mbist-check-fails: the check failed on the self-test's writes lost to the clear, as it must
   tag-tear: 14 scenarios, 0 failed
   tag-tear-check-fails: the check failed on the torn tag count, as it must

The checksum checks passed on 37 files: both LEFs without their antenna
lines and both pin orders against release 1.8's list (4), and the
partition (14) and ``blw_top`` (19) against release 1.9's lists, which
``make release-lists`` had written from a build of the working tree at
commit 879686e with the same RTL and layout scripts. The clean build gave
every file again.

The derivative's own checks closed with these lines:

.. code-block:: text

   xprop: PASS on build/handoff_2x2/blw_top.v build/handoff_2x2/blw_pair.v
   capture: PASS, 32 patterns, 454144 bits compared and 2176 masked on 20 chains
   PASS flat func    slow setup WNS   0.242 TNS     0.000  hold WNS   0.316 THS     0.000  recovery   4.453  removal   0.697  (59440 register data pins)
   PASS flat capture fast setup WNS  24.906 TNS     0.000  hold WNS   0.118 THS     0.000  recovery  27.187  removal   0.166  (59440 register data pins)
   PASS clock slow dsp_clk insertion 2.673 ns (limit 4.6), skew 0.295 ns (limit 0.7), 13447 sinks
   check_floorplan: clean
   check_floorplan: failures on the spoiled derivative: 13
   spares: PASS top, 34 islands, 612 spare cells, reach within 200.0 um on route.odb
   PASS handoff check (views model): no negative slack in the views, every model arc within 20 ps of flat timing
   PASS pin order blw_top_2x2: west edge, 188 signal pins as in the release
   spare-check-order-fails: the check failed on two islands swapped, as it must
   sram-model: PASS

4. Mutants
==========

The partition's draw with the sign-off seed left three survivors in the
first attempt (29 of 30, 18 of 20). Mutant 96, the self-test taking a
table read still in stage B in its first running cycles, is now caught by
the partition's own bench, an extra bench of ``blw_pair``'s sign-off,
which gives 29 of 30 and 19 of 20 in this run. The release bars count the
top's bench alone. Mutants 16 and 112 change no output at the
partition's pins by simulation over 300,000 cycles; neither was proved
("Listowel-BLW reset, scan shift and spare-cell checks", section 11.3).
``blw_top``'s draw caught 30 of 30 and 20 of 20, and coverage is 100% of
lines and branches in the partition and 99.4% and 98.9% at the top.

5. Three levels against release 1.8
===================================

The sign-off figures of the three levels are listed below beside those of
run release_1_8, at slow for setup and fast for hold, in ns unless given
otherwise.

==================================  ===================  ===================  ===================
Figure                              ``blw_pair``         ``blw_top``          ``blw_top_2x2``
                                    1.8 / 1.9            1.8 / 1.9            1.8 / 1.9
==================================  ===================  ===================  ===================
setup, func                         0.130 / 0.252        1.064 / 0.950        1.407 / 1.426
hold, func                          0.097 / 0.072        0.100 / 0.045        0.013 / 0.061
minimum period at ``pclk``                               0.017 / 0.242        0.017 / 0.242
setup, capture                      7.530 / 7.631        19.280 / 20.327      19.101 / 18.799
hold, capture                       0.134 / 0.126        0.123 / 0.120        0.106 / 0.117
removal, capture                    0.240 / 0.214        0.137 / 0.171        0.114 / 0.123
flat setup, func, slow                                   0.017 / 0.242        0.017 / 0.242
flat hold, func, fast                                    0.085 / 0.075        0.085 / 0.075
``dsp_clk`` insertion, slow                              3.01 / 2.86          2.84 / 2.67
``dsp_clk`` skew, slow                                   0.31 / 0.35          0.31 / 0.30
power, typical (mW)                 33.95 / 33.67        152.6 / 151.2        149.6 / 148.5
static IR drop                      0.036% / 0.065%      0.30% / 0.29%        0.09% / 0.09%
cell area (um2)                     315,693 / 316,190    229,865 / 226,816    215,837 / 214,896
utilization                         53.33% / 53.38%
wire length (um)                    845,110 / 838,601    1,825,523 /          1,211,377 /
                                                         1,819,089            1,199,987
placed instances                    15,330 / 15,253      13,914 / 13,530      12,350 / 12,383
spare islands                       35 / 37              35 / 39              33 / 34
==================================  ===================  ===================  ===================

The thinnest margin is the hold at fast of a scan port into a partition
in ``func``: ``scan_in[4]`` into ``u_pair_a``'s ``scan_in[0]`` keeps
0.045 ns in ``blw_top``, a port path through one ``dlygate4sd3`` to the
partition view's hold requirement of 0.234 ns. The derivative keeps 0.061 ns on ``scan_in[18]`` into ``u_pair_d``. In
release 1.8 the same kind of path kept 0.100 ns in ``blw_top`` and 0.013
ns in the derivative.
The flat check, which reads the partition's register data pins, gives
0.075 ns. The restorer's gain multiply keeps 0.242 ns of setup timed flat
and as the partition view's minimum period at ``pclk`` (0.017 ns in
release 1.8), and the partition's own setup rose from 0.130 to 0.252 ns.

6. Not run or not traced
========================

- The moves of the partition's setup and of the port hold were not traced
  beyond the paths above; the placement of the mended netlist differs
  throughout.
- ``blw_top`` passed sign-off's parasitics item without release 1.8's
  re-tie of a spare input on a build at four threads and again in this
  run at eight. Why release 1.8's route split in sign-off's extraction was
  not traced.
- The release bars started on the first build did not end: the machine
  stopped while they ran, and the build folder was lost with it. They
  were run on the second build of section 7.
- Why the second build took 193 min against the first's 115 was not
  traced. Its release bars for ``blw_top`` and the derivative shared the
  machine with a run of the CI's test command at four threads, which
  lengthened them; the build itself ran alone.
- The targets of the CI's test command (``make ci``) were run on commit
  ef36637, which changes documents only, from a clean clone with an
  empty ``HOME`` at four threads beside the release bars. The function
  checks of both levels passed; ``aligner-check`` then stopped on a
  missing cell model because that run had been started with an emptied
  environment, without ``PDK_ROOT``; the remaining targets, run again
  with the environment kept, all passed in 731 s. The test command was not
  timed at the CI's eight threads on a free machine.

7. Second build
===============

The second build is the same ``make signoff SIGNOFF_FLAGS=--record
THREADS=8``, run from a new clean clone of commit f6de0f7 beside the
project, with an empty build folder. It ended with exit 0, with SIGNOFF
PASS for the three levels, 29, 31 and 31 items as in section 2, and each
top's 20 of 20 planted faults. Its sign-off record (``runs/signoff.csv``)
equals the first run's in every line, every closing line of the own
checks quoted in section 3 came out again, and the checksum checks passed
on the same 37 files, so the build gave every file of the lists again.
The figures of sections 3 to 5 stand for both builds.
