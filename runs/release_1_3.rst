.. ===========================================================================
.. release_1_3.rst : the release run of release 1.3 from a clean checkout
.. ===========================================================================

===============
Run release_1_3
===============

The release run of release 1.3 is one ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` from a clean clone of commit 1cfb945 with an empty build
folder. It rebuilt release 1.2's partition and top from the RTL to GDS,
checked the rebuild against release 1.2's checksums, made the metal-only
ECO on the routed top, ran the sign-off command on the partition, the
rebuilt top and the ECO'd top, built the hand-off views from the ECO'd
top, and ran the project's own checks on it. It ended with exit 0 after
3,233 s (53.9 minutes) of wall time.

1. Verdicts
===========

::

    SIGNOFF PASS blw_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS blw_top: 31 passed; not applicable: frozen, rebuilt, record
    PASS release check: 14 checksums equal those of eco/release_1_2.sha256
    SIGNOFF PASS blw_top_eco: 32 passed; not applicable: rebuilt, record
    PASS  frozen       14 of 14 items passed, 104 s      (blw_top_eco)
    PASS  equiv        6 of 6 items passed, 69 s         (blw_top_eco, against the patched RTL)
    PASS  faults       1 of 1 items passed, 211 s        (blw_top_eco, eco_scan_flag)
    PASS  faults       15 of 15 items passed, 505 s      (blw_top)
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6

The ECO's stages and the project's own checks gave the lines below.

::

    eco: island ref04 chosen, 12.3 um from the flag
    eco: scan_mode taken from _00599_ (inverted), 604.8 um from the island
    eco: used spare_ref04_nand20 (nand2) of island ref04
    eco: used spare_ref04_inv1 (inv) of island ref04
    eco: wiring of 6 nets laid into the edited database, whose DEF equals the spliced DEF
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
    used  spare_ref04_nand20 (nand2) of island ref04
    used  spare_ref04_inv1 (inv) of island ref04
    spares: PASS top, 35 islands, 628 spare cells, reach within 200.0 um on route.odb
    PASS view check: 0 figures off by more than 0.02 ns
    PASS handoff check (views model): no negative slack in the views, every model arc within 20 ps of flat timing
    PASS handoff: blw_top.lef equals release 1.2's
    PASS handoff: blw_top_pins.csv equals release 1.2's
    PASS pin order blw_top: west edge, 109 signal pins as in the release
    PASS pin order blw_pair: north edge, 344 signal pins as in the release
    mask-list: PASS 5 masks differ, all of them among Metal1 Via1 Metal2 Via2 Metal3
    eco: func  slow flag D setup    37.33 hold    0.842
    eco: func  fast flag D setup   38.251 hold    0.312
    SIGNOFF PARTIAL blw_top_eco_power (not signed off): 4 passed; not run: ...

The scan check of the partition (4 chains over 3,016 cycles), the floorplan
check at both levels, the view check at all three corners, the utilization
check on all four partitions and the pin order on the top's north and east
edges passed too. The mutants drawn over the clock-stop controller were
caught 29 of 30 and 17 of 20. The ECO's DEF, GDS and database, and the
patched RTL's netlist, are byte for byte those of the working build, and
the rebuilt release 1.2 equals its checksums.

2. Before and after
===================

The figures of the ECO'd top are listed below against release 1.2's top
(run release_1_2).

=============================  ======================  ======================
Figure                         Release 1.2             Release 1.3
=============================  ======================  ======================
setup slack, top               0.624 ns                0.624 ns
hold slack, top                0.054 ns                0.054 ns
flat setup / hold              0.102 / 0.069 ns        0.102 / 0.069 ns
insertion / skew, slow         3.096 / 0.387 ns        3.096 / 0.387 ns
top's logic cells (synthesis)  6,798                   6,784 (patched RTL)
placed instances               73,145                  73,145
spare cells of the top         630                     628 (2 used)
power                          221.0 mW                221.0 mW
static IR drop, top            0.33%                   0.33%
masks changed                  (new outline)           Metal1, Via1, Metal2,
                                                       Via2, Metal3
=============================  ======================  ======================

The patched RTL synthesizes to 6,784 logic cells, which only the
equivalence check reads; the layout keeps release 1.2's cells.

3. Release bars
===============

``signoff run --release`` was then run on each configuration, one after
the other, on the same build. All three passed, the record check
included:

::

    SIGNOFF PASS blw_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS blw_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS blw_top_eco: 33 passed; not applicable: rebuilt

``signoff/pending`` was empty. CI (``.ci/run``, a clean clone of commit
ee37712 with an empty home folder) then passed in 966 s, on a machine
busy with the release bars.

4. Not run
==========

The density rules and fill are left to the chip, as in release 1.0.
Dynamic IR drop was not computed. Scan capture through the chains was not
simulated; the sign-off command's gate-level check of ``blw_top_eco``
(24 of 24) ran every testbench run, the new ``test=scan`` among them, on the
resynthesized patched RTL and on the ECO'd layout's netlist, with
``scan_en`` held at 0.
