.. ===========================================================================
.. pair_views_parasitics.rst : partition views with their parasitics
.. ===========================================================================

====================================
Run pair_views_parasitics (blw_pair)
====================================

The partition's Liberty views were written after an extraction that stayed
in the database, which the timer never reads, so the ``pclk`` tree had no
wire delay in them (0.82 to 1.07 ns in the slow view against 1.05 ns inside
the partition, run top_signoff_pass). Each corner's view is now written in a
session of its own after that corner's extraction has been written to a
SPEF and read back. The corner rules take the platform's nominal rules with
every capacitance times 1.12 at slow and 0.88 at fast, as sign-off's
extraction does. The views were checked with ``make view-check`` on the
partition of run pair_signoff_upright (commit 0f6176d).

1. Ports
========

Each port is timed from a zero input or output delay, on the routed
partition with its parasitics and on a wrapper around the view alone. The
figures of six ports at each corner are listed below in ns, the partition's
own first and the view's second.

==================  ===============  ================  ================  ================
Port                Figure           slow              typical           fast
==================  ===============  ================  ================  ================
``in_sample[0]``    setup            0.046 / 0.046     0.126 / 0.126     0.164 / 0.164
``in_sample[0]``    hold             0.567 / 0.567     0.364 / 0.364     0.246 / 0.246
``tbl_addr[0]``     setup            -0.245 / -0.245   -0.050 / -0.050   0.048 / 0.048
``tbl_addr[0]``     hold             0.836 / 0.836     0.534 / 0.534     0.359 / 0.359
``rst_n``           setup            0.883 / 0.883     0.625 / 0.625     0.493 / 0.493
``out_sample[0]``   clock to output  2.270 / 2.270     1.492 / 1.493     1.055 / 1.055
``out_sample[0]``   minimum          1.739 / 1.739     1.049 / 1.049     0.670 / 0.670
``tbl_rdata[0]``    clock to output  2.368 / 2.368     1.546 / 1.547     1.085 / 1.085
==================  ===============  ================  ================  ================

All 36 figures of the check agree within 1 ps at every corner. The check
holds them to 20 ps, and it fails on the fast view set beside the slow
partition (``make view-check-fails``, 30 figures over).

2. Clock arrival
================

The latest and earliest ``pclk`` arrival at the registers inside the
partition are listed below beside the view's maximum and minimum clock
tree paths at the lowest input slew.

=========  ===============  ===============
Corner     partition        view
=========  ===============  ===============
slow       1.045 to 1.308   0.995 to 1.246
typical    0.654 to 0.819   0.622 to 0.780
fast       0.439 to 0.547   0.418 to 0.521
=========  ===============  ===============

The partition's arrivals carry the 5% late derate of the constraints, and
the view's tree paths carry none: 1.246 x 1.05 = 1.308 ns. Before the fix
the slow view gave 0.82 to 1.07 ns for a tree of 1.05 ns, which was short by
more than the derate.

The top was rebuilt on these views (run top_route_upright) and signed off
on them (run top_signoff_upright).
