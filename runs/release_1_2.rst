.. ===========================================================================
.. release_1_2.rst : the release run of release 1.2 from a clean checkout
.. ===========================================================================

===============
Run release_1_2
===============

The release run of release 1.2 is one ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` from a clean clone of commit 2d0137f with an empty build
folder. It built both levels from the RTL with RESET_SEEN to GDS, spare
islands included, ran the sign-off command on the partition and on the
top, built the hand-off views, and ran the project's own checks. It ended
with exit 0 after 2,134 s (35.6 minutes) of wall time.

1. Verdicts
===========

::

    SIGNOFF PASS blw_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS blw_top: 31 passed; not applicable: frozen, rebuilt, record
    PASS  equiv        6 of 6 items passed, 158 s     (blw_top, spares in the netlist)
    PASS  drc          3 of 3 items passed, 698 s     (blw_top)
    PASS  faults       15 of 15 items passed, 506 s   (blw_top, eco_clear_wins included)

The project's own checks gave the lines below.

::

    xprop: PASS on the RTL
    xprop: PASS on build/handoff/blw_top.v build/handoff/blw_pair.v
    scan: four states, PASS, 20 chains over 3180 shift cycles
    scan: two states, PASS, 20 chains over 3180 shift cycles
    PASS flat func  slow setup WNS   0.102 TNS     0.000  hold WNS   0.271 THS     0.000
    PASS flat func  fast setup WNS   2.399 TNS     0.000  hold WNS   0.079 THS     0.000
    PASS flat shift slow setup WNS   2.261 TNS     0.000  hold WNS   0.207 THS     0.000
    PASS flat shift fast setup WNS   5.749 TNS     0.000  hold WNS   0.069 THS     0.000
    PASS clock slow dsp_clk insertion 3.096 ns (limit 4.6), skew 0.387 ns (limit 0.7), 13191 sinks
    PASS clock fast dsp_clk insertion 1.248 ns (limit 4.6), skew 0.113 ns (limit 0.7), 13191 sinks
    PASS utilization u_pair_a 53.9% (target 53%, within 1 point)
    check_floorplan: clean
    spares: PASS pair, 28 islands, 504 spare cells, reach within 200.0 um on route.odb
    spares: PASS top, 35 islands, 630 spare cells, reach within 200.0 um on route.odb
    PASS view check: 0 figures off by more than 0.02 ns
    PASS handoff check (views model): no negative slack in the views, every model arc within 20 ps of flat timing
    PASS pin order blw_top: west edge, 109 signal pins as in the release
    PASS pin order blw_pair: north edge, 344 signal pins as in the release

The scan check of the partition (4 chains over 3,016 cycles) passed too,
the floorplan check at both levels, the view check at all three corners,
the utilization check on all four partitions and the pin order on the
top's north and east edges. The routed DEFs and GDS of both levels, and the
top's LEF, are byte for byte those of the working build of the same commit.

2. Before and after
===================

The main figures are listed below against release 1.1 (run release_1_1,
ECO'd top).

=============================  ======================  ======================
Figure                         Release 1.1             Release 1.2
=============================  ======================  ======================
partition                      726.24 x 1,288.98 um    726.24 x 1,326.78 um
die                            3,064.80 x 1,530.90 um  3,064.80 x 1,568.70 um
partition utilization          53.8%                   53.9%
setup slack, pair / top        0.316 / 0.095 ns        0.228 / 0.624 ns
hold slack, pair / top         0.088 / 0.059 ns        0.082 / 0.054 ns
flat setup / hold              0.163 / 0.045 ns        0.102 / 0.069 ns
insertion / skew, slow         3.114 / 0.429 ns        3.096 / 0.387 ns
dsp_clk sinks                  12,927                  13,191
top chains                     540, 543, 775, 21       561, 562, 795, 31
partition chains               740, 740, 740, 737      754, 754, 754, 751
placed instances               68,480                  73,145
power                          212.2 mW                221.0 mW
spare islands, pair / top      none                    28 / 35
=============================  ======================  ======================

The top's setup slack at sign-off was 0.163 ns on commit f37a419 and
0.624 ns once the slew repair on global routes kept a 15% margin (commit
4b3cefc), with the rest of the flow unchanged; the paths behind the
change were not compared. Flat setup follows the partition: its worst
path runs inside pair a, from the restorer's ``error_sum[9]`` to its
``gain_product[34]``.

3. Release bars
===============

``signoff run --release`` was then run on each configuration, one after
the other, on the same build. Both passed, the record check included:

::

    SIGNOFF PASS blw_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS blw_top: 32 passed; not applicable: frozen, rebuilt

``signoff/pending`` was empty.

4. Earlier attempts
===================

Two earlier clean-clone runs did not make the release. The run of commit
9bc4e94 passed the partition's sign-off, and its top failed setup by
0.011 ns at slow (``u_cmd_exec.command_pair[0]`` to
``u_cmd_exec.result[22]``). It was stopped once the pin order was found
changed from release 1.1, which commit f37a419 then held. The run of
commit a4cdedd passed both sign-offs (31 checks at the top, faults 15 of
15), and its own checks stopped at the four-state check of the hand-off
netlists, which make had not yet written:

::

    build/handoff/blw_top.v:0: error: cannot read this file
    xprop: FAIL on build/handoff/blw_top.v build/handoff/blw_pair.v

Commit 2d0137f builds the hand-off views first in the own checks.

5. Not run
==========

The density rules and fill are left to the chip, as in release 1.0.
Scan capture was not simulated, and dynamic IR drop was not computed.
