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
static IR drop          0.24% (2.9 mV)  estimate, see below
power                   16.4 mW         estimate, see below
router violations       0
DRC markers             0               main and extra rules
LVS                     clean           the partition as a black box
======================  ==============  =================================

The partition's timing view carries no power, and its own run reports
none, so the drop and the power leave out the four partitions and are
estimates. The slack figures time each partition by its view, so flat
timing (run top_route_first) is the one across the hierarchy.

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

Not checked
===========

The strict antenna deck, which counts a diode only where it joins the
net's own metal, is run apart from sign-off. Density was not checked.
