.. ==========================================================================
.. top_signoff_first.rst : first whole sign-off of the routed top
.. ==========================================================================

=====================
Run top_signoff_first
=====================

The routed top of run top_route_first was judged by a whole sign-off run
(``signoff run signoff/blw_top.toml --out build/signoff/blw_top_full``) on
the pair's final views. The verdict is SIGNOFF FAIL. Every check of the
layout, timing and decks passed, and the items that failed lie in the
design description, the testbench, the random-start simulation of the
netlists and the partition's own run.

Figures
=======

The main figures of the run are listed below.

======================  ==============  =================================
Figure                  Value           Note
======================  ==============  =================================
setup slack             0.621 ns        worst of both modes at slow
hold slack              0.022 ns        worst of both modes at fast
clock latency           2.68 ns         the top's own registers only
clock skew              0.20 ns         the top's own registers only
port skew               0.12 ns
clock slew              76 ps
static IR drop          0.31% (3.7 mV)  limit 1.0%, see below
power                   209.5 mW        four partitions of 48.26 mW each
router violations       0
DRC markers             0               main and extra rules
LVS                     clean           the partition as a black box
======================  ==============  =================================

The whole run found no power figure in the partition's own run, which
had failed before its power step, and gave 0.24% of drop and 16.4 mW for
the top alone. Once the partition's run reported its 48.26 mW, power and
drop were run again (``--only power,ir``), each partition counting with
that figure, and gave the values above. The worst drop lies at the spine's
centre on VDD and over ``u_pair_b`` on VSS. The slack figures time each
partition by its view, so flat timing (run top_route_first) is the one
across the hierarchy.

Failing items
=============

The items that failed are listed below with their figure.

================  ===========================================================
Item              Figure and cause
================  ===========================================================
design/macros     ``blw_pair`` is missing from the ``macros`` list of the
                  design description
bench             run ``test=resets`` fails: "packet 02 81: no response" at
                  114,793 ns, cycle 14,349
coverage          not run, because the bench's ``test=resets`` fails
mutants           not run, for the same reason
gatesim           18 of 18 runs fail on the synthesized and the final netlist
                  alike, from seeds 1 and 3: pair a gives ``out_sample``
                  adecfa with ``out_valid`` 0 at cycle 27, where the model
                  gives 0
levels            the partition's own run (build/signoff/blw_pair_full) says
                  FAIL
record            runs/signoff.csv has no row for the top yet
================  ===========================================================

Since gatesim fails on the synthesized netlist as on the routed one, and
equivalence and the register check against the RTL pass, its cause lies
ahead of the layout. The record is to be written by a whole run that
passes.

Antennas
========

Sign-off checks antennas by the technology LEF, which sees nothing inside
the partitions. The kit's antenna deck, changed so that a diode counts
only where it joins the net's own metal, was run apart on the top's GDS
with the partitions merged, and found no marker.

Not checked
===========

Density was not checked.
