.. ===========================================================================
.. release_1_0.rst : the release run of both levels from a clean checkout
.. ===========================================================================

===================
Run release_1_0
===================

The release run is one ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
from a clean clone of commit 2148f92 with an empty build folder. It
synthesized both levels, built the partition and the top to GDS and their
views, ran the sign-off command on the partition and then on the top, and
ran the project's own checks. It ended with exit 0 after 1,347 s (22.5
minutes) of wall time. The routed databases of both levels are the same,
byte for byte, as those of the working tree's runs pair_signoff_upright and
top_route_upright.

1. Verdicts
===========

::

    SIGNOFF PASS blw_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS blw_top: 31 passed; not applicable: frozen, rebuilt, record
    PASS  faults       14 of 14 items passed, 148 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s

The project's own checks gave the lines below.

::

    xprop: PASS on the RTL
    scan: four states, PASS, 20 chains over 3100 shift cycles
    PASS flat func  slow setup WNS   0.177 TNS     0.000  hold WNS   0.317 THS     0.000
    PASS flat func  fast setup WNS   2.414 TNS     0.000  hold WNS   0.099 THS     0.000
    PASS flat shift slow setup WNS   2.524 TNS     0.000  hold WNS   0.175 THS     0.000
    PASS flat shift fast setup WNS   5.869 TNS     0.000  hold WNS   0.046 THS     0.000
    PASS clock slow dsp_clk insertion 3.114 ns (limit 4.6), skew 0.429 ns (limit 0.7), 12923 sinks
    PASS clock fast dsp_clk insertion 1.240 ns (limit 4.6), skew 0.117 ns (limit 0.7), 12923 sinks
    PASS utilization u_pair_a 53.8% (target 53%, within 1 point)
    check_floorplan: clean
    PASS view check: 0 figures off by more than 0.02 ns
    PASS handoff check (views model): no negative slack in the views, every model arc within 20 ps of flat timing

The floorplan check ran at both levels, and the view check at all three
corners, each with the same verdict. The utilization check gave 53.8% for
each of the four partitions.

2. Figures
==========

The main figures of both sign-off runs are listed below.

=========================  ==================  ==================
Figure                     blw_pair            blw_top
=========================  ==================  ==================
setup slack, slow          0.316 ns            0.107 ns
hold slack, fast           0.088 ns            0.059 ns (shift)
die area                   936,109 um2         4,691,902 um2
placed cells               13,862              12,998
wire length                570,787 um          1,729,910 um
static IR drop             0.055% (0.66 mV)    0.31% (3.75 mV)
power on the workload      48.8 mW             212.2 mW
line and branch coverage   100%, 100%          99.4%, 98.7%
mutants caught             93.3%, control 80%  96.7%, control 100%
=========================  ==================  ==================

3. Earlier attempts
===================

Three attempts came before this run.

- At commit c70ca8f, with ``SIGNOFF_FLAGS="--release --record"``, the
  partition's run stopped at once (``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own``). The
  release bars are therefore run after this run (section 4).
- A run with ``--record`` was stopped after a minute and the build folder
  emptied, so that the release run would start clean.
- At commit c70ca8f, from a clean build, the partition passed and the top
  failed its faults check: fault r2_stop_wait passed every run of the
  testbench (13 of 14 faults caught), because a probe added to
  test=stopwake had moved the stop that meets a table load. The run ended
  with exit 2 after 1,279 s. Commit 2148f92 raises that stop at eight
  offsets (run faults_top).

4. Release bars
===============

After the release run, the sign-off command was run on each level again
with ``--release``, in the same clone and on the same build, the partition
first. Nothing was pending. Both gave SIGNOFF PASS, and their record checks
found every main figure within 2% of the figures that the release run had
recorded.

::

    SIGNOFF PASS blw_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS blw_top: 32 passed; not applicable: frozen, rebuilt
    PASS  record       17 of 17 items passed, 0 s   (blw_pair)
    PASS  record       18 of 18 items passed, 0 s   (blw_top)

The partition's release run took 4.5 minutes and the top's 8 minutes. A
release of a level of over 10,000 cells leaves out the PDK's extra DRC
rules. Both whole runs of run release_1_0 ran them, the top's with the
partitions as black boxes that their own run had judged, and run
top_signoff_upright ran them over the whole flat layout, partitions
included, with no marker.
