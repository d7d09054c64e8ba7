.. ===========================================================================
.. eco_metal.rst : the release 1.3 metal-only ECO on the routed top
.. ===========================================================================

===========================
Run eco_metal (blw_top_eco)
===========================

Release 1.3 holds the clock-loss flag at 0 in scan mode. The change is made
on the routed top of release 1.2 from two spare gates, with every cell in
place and only Metal1 to Metal3 and Via1 to Via2 changed. Run eco_metal is
the ECO of commits 3d561d5 to 170b84e on the working build, which passed
the release check first (``PASS release check: 14 checksums equal those
of eco/release_1_2.sha256``). The stages and their figures are those that
``make signoff`` runs. Each stage gave the same files on every run, and
the clean-clone run release_1_3 (commit 1cfb945) gave the same DEF, GDS
and database byte for byte.

1. Objects found by query
=========================

``eco/edit.tcl`` finds the flag register by the name of its output, the
ref_clk islands by the names of their spares, and the nets of the
``scan_mode`` tree by tracing buffers and inverters from the port.

::

    eco: flag register u_power_ctrl.clock_lost$_DFFE_PN0P_ (sg13g2_sdfrbp_1) at 2448.0 1532.8, D on _06181_
    eco: island ref04 chosen, 12.3 um from the flag
    eco: scan_mode taken from _00599_ (inverted), 604.8 um from the island
    eco: used spare_ref04_nand20 (nand2) of island ref04
    eco: used spare_ref04_inv1 (inv) of island ref04

The layers of the released wiring of the ``scan_mode`` tree are listed
below (``build/eco/edit/layers.rpt``). Every net that carries ``scan_mode``
itself is routed on Metal4 and Metal5 as well, because the global router
takes long runs up there. Routing any of them again whole would change the
held masks, so none of them may take a new pin. The only net of the tree
within Metal1 to Metal3 is ``_00599_``, the output of the first inverter,
which carries ``scan_mode`` inverted.

::

    net              polarity  loads    length    pin um  layers
    net1             true          4     709.5     345.3  Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    net5             true          2     439.1     345.3  Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    scan_mode        true          6    2721.6     376.1  Metal1 ... Metal5 TopMetal1 TopVia1 Via1 ... Via4
    net6             true          6     805.7     454.8  Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    _00600_          true          3     110.9     589.5  Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    _00599_          inverted      1       1.4     604.8  Metal1 Metal2 Via1
    net2             true          4    1013.4     642.9  Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

With ``scan_mode`` inverted the gate is a nand2 of D and ``_00599_``
followed by an inverter, which gives D and not ``scan_mode``, the function
that the plan's inverter and nor2 give with ``scan_mode`` itself. Both
kinds are held twice in every island, so island ref04 keeps one nand2 and
one inverter. The mux2 is not used. The released wiring of every net whose
pins change lies within the five layers:

::

    net                    role                        pins    length  layers
    _06181_                D of the flag                  2      20.4  Metal1 Metal2 Metal3 Via1 Via2
    _00599_                scan_mode                      2       1.4  Metal1 Metal2 Via1
    spare_ref04_low0       tie of spare_ref04_nand20      8      20.8  Metal1 Metal2 Metal3 Via1 Via2
    spare_ref04_low3       tie of spare_ref04_inv1        7      12.8  Metal1 Metal2 Metal3 Via1 Via2

2. Route
========

``eco/route.tcl`` reads the edited DEF into a scratch session, turns the
12,703 other routed nets into special nets with their 272,797 shapes as
special wires, and routes the six changed nets between Metal2 and Metal3
with antenna cures by metal alone. Global routing found 749 um of wire.
Detailed routing ended with 0 violations and check_antennas with 0 net and
0 pin violations, so no cure was needed. ``eco/splice.py`` replaced the six
nets' entries in the edited DEF, and ``eco/database.tcl`` laid the same
wiring into the edited database, whose DEF then equalled the spliced one
byte for byte. Metal4 and Via3 were not needed.

The nets routed again and their lengths are given below.

=========================  ====  =========  ===============================
Net                        Pins  Length um  Layers
=========================  ====  =========  ===============================
``_06181_``                2     4.4        Metal1, Metal2, Via1
``_00599_``                3     617.5      Metal1 to Metal3, Via1, Via2
``spare_ref04_low0``       6     16.5       Metal1 to Metal3, Via1, Via2
``spare_ref04_low3``       6     13.1       Metal1 to Metal3, Via1, Via2
``eco_clock_lost_gate``    2     15.3       Metal1 to Metal3, Via1, Via2
``eco_clock_lost_d``       2     20.0       Metal1 to Metal3, Via1, Via2
=========================  ====  =========  ===============================

3. Timing and loads of the new paths
====================================

``make eco-paths`` times the flag's D pin on the hand-off parasitics of
the ECO'd top in each mode and corner. In shift ``scan_mode`` is 1 by case
analysis, so the nand2's output is constant and the D pin is not timed.

==========  =============  ============  ======================================
Mode        Corner         Setup ns      Hold ns
==========  =============  ============  ======================================
func        slow           37.330        0.842
func        fast           38.251        0.312
shift       slow and fast  not timed     not timed (D constant)
==========  =============  ============  ======================================

``_00599_`` is constant in both modes, so no slew is computed on it. Its
load on the inverter ``_06205_`` (sg13g2_inv_1, limit 300 fF) is 131 fF at
slow and 105 fF at fast, and sign-off's electrical check passed. The other
nets carry 3 to 20 fF.

4. Sign-off and own checks
==========================

A whole sign-off run of ``blw_top_eco`` (``--out build/signoff/eco_try1``)
passed every check but ``record``, which needs the release run's row.

::

    PASS  frozen       14 of 14 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 57 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  drc          3 of 3 items passed, 584 s
    PASS  lvs          10 of 10 items passed, 267 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6
    SIGNOFF FAIL blw_top_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The crossing check does not see the new load of the inverted ``scan_mode``
on the flag's data input: its table (``crossings/crossings.tsv``) holds
no row from ``scan_mode`` in either mode, since case analysis holds it.
Nothing was added to the crossing entries.

The own checks passed on the ECO'd top with the same flat timing, dsp_clk
insertion and skew as release 1.2 (0.102 ns setup, 0.069 ns hold, 3.096 ns
and 0.387 ns). The spare check names the two used spares, and the worst
reach of the remaining ones is 182.6 um to a gate kind and 169.4 um to an
own-clock flop. The mask list gives five masks: Metal1, Via1, Metal2, Via2
and Metal3.

5. What failed on the way
=========================

The first database of the result was read from the spliced DEF. Its
technology held the LEF's layer and via resistances, because the flow
sets its wire values in the technology in the units of the cell Liberty,
and extraction from it gave a third more resistance and 38 ps more
``dsp_clk`` insertion (3.134 ns). With the Liberty and the wire values
read first, extraction equalled the flow's, but that database's abstract
gained supply pins, and the hand-off LEF differed from release 1.2's. The
scratch session's wiring is now laid into the edited database itself.
