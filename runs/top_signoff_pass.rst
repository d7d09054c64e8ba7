.. ==========================================================================
.. top_signoff_pass.rst : first passing sign-off of the top
.. ==========================================================================

====================
Run top_signoff_pass
====================

The top of run top_route_shift, rebuilt on the pair's views of its first
passing run (build/signoff/blw_pair) and on the register bank with its new
GAIN_MU reset value, was judged by a whole sign-off run with ``--record``
(``signoff run signoff/blw_top.toml -j 8 --record --out
build/signoff/blw_top_full``). The verdict is SIGNOFF PASS, with 30 checks
passed and frozen, rebuilt, faults and record not applicable. Its figures
are recorded in runs/signoff.csv.

Supply points
=============

A first try on this layout stopped in the drop check:

.. code-block:: text

   error drop/VDD: power.sources: ['TopMetal2', 1.0, 1420.0] lies on no wire of VDD

The resized partition left the die 1,410 um tall, and the top VDD strap of
the grid went with it. The sources now follow the 23 VDD and 24 VSS straps,
and that run was stopped and started again.

Figures
=======

The main figures of the passing run are listed below.

======================  ==============  =================================
Figure                  Value           Note
======================  ==============  =================================
setup slack             0.290 ns        worst of both modes at slow
hold slack              0.021 ns        worst of both modes at fast
clock latency           3.57 ns         the top's own registers only
clock skew              0.22 ns         the top's own registers only
port skew               0.12 ns
clock slew              83 ps
static IR drop          0.32% (3.9 mV)  limit 1.0%
power                   210.4 mW        four partitions of their own runs
router violations       0
DRC markers             0               main and extra rules
LVS                     clean           the partition as a black box
cell area               219,766 um2     without fill
======================  ==============  =================================

The project's checks on the same layout are listed below, once on the
flow's netlists and nominal extraction and once on the final netlists and
the parasitics of each corner that the sign-off runs of both levels wrote
(slow with 1.12 times the capacitance, fast with 0.88).

=================  ================================  ================================  ======
Check              Flow's extraction                 Sign-off's parasitics             Result
=================  ================================  ================================  ======
flat func slow     setup 0.288 ns, hold 0.266 ns     setup 0.278 ns, hold 0.263 ns     PASS
flat func fast     setup 2.402 ns, hold 0.087 ns     setup 2.426 ns, hold 0.082 ns     PASS
flat shift slow    setup 3.214 ns, hold 0.107 ns     setup 2.828 ns, hold 0.079 ns     PASS
flat shift fast    setup 6.007 ns, hold 0.035 ns     setup 5.919 ns, hold 0.057 ns     PASS
clock slow         insertion 3.314, skew 0.459 ns    insertion 3.431, skew 0.482 ns    PASS
clock fast         insertion 1.407, skew 0.202 ns    insertion 1.423, skew 0.210 ns    PASS
utilization        53.6% against 53% within a point                                    PASS
=================  ================================  ================================  ======

Antennas were judged by the sign-off run's antenna and drc checks alone.

Not checked
===========

Density was not checked.
