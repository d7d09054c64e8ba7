.. ==========================================================================
.. top_route_shift.rst : top routed again on the resized partition
.. ==========================================================================

===================
Run top_route_shift
===================

The partition's outline was sized again from the growth measured on the
first routed pair (1,168 um tall in place of 1,198 um), and the top was
rebuilt on its new views by ``make top`` (commit caa0c53), then
checked by the flat checks and by sign-off's timing and layout checks
(``--only timing,placement,macros,grid,routing,antenna,crossings``).

Reset trees in shift
====================

On the new floorplan the first rebuild missed setup in shift at slow. In
shift the ``rst_n`` pin drives every reset tree through the scan muxes,
bounded by 8 ns, while functional mode times each tree from its
synchronizer over a period of its clock: 20 ns for the ``cfg_clk`` trees,
whose buffers had grown into chains of 25 cells.

.. code-block:: text

   Startpoint: rst_n (input port clocked by scan_clk)
   Endpoint: u_cmd_fifo.memory[2][12]$_DFFE_PN0P_ (recovery check)
               -0.740   slack (VIOLATED)      after the tree
               -0.397   slack (VIOLATED)      after detailed route

A setup repair in the shift session mended shift but cost functional mode
1.2 ns on the register read path of ``u_cmd_exec``, because shift sees
slack on every functional path. Repairs in functional mode now hold each
tree behind its scan mux to 6 ns, a bound of the flow alone that sign-off
does not read, so that one repair serves both modes.

Ports in shift
==============

Flat timing still found shift outputs short of hold at fast, because the
top balances its registers to the partition's insertion as the timing
view states it, about 0.1 ns at fast and 0.2 ns at slow below the
partition's own figures. Every port short of 0.35 ns (outputs) or 0.20 ns
(inputs) of hold in shift now gets a delay cell at its pin, kept from the
later repairs: 292 cells in three rounds.

Figures
=======

The figures of each stage are listed below, setup at slow and hold at the
worse corner.

==============  ==========  ==========  ==========  ==========  =========  =====
Stage           Setup func  Hold func   Setup       Hold        Cell area  Rows
                (ns)        (ns)        shift (ns)  shift (ns)  (um2)      used
==============  ==========  ==========  ==========  ==========  =========  =====
placement       2.930       0.178       --          --          204,154    21.3%
clock tree      1.398       0.056       4.553       0.072       206,078    21.5%
global route    1.415       0.055       4.285       0.067       215,371    22.5%
detailed route  1.103       0.049       4.589       0.055       215,371    22.5%
==============  ==========  ==========  ==========  ==========  =========  =====

Global route left 13 gcell edges over the adjusted capacity, each with free
tracks. The detailed route has no violation and no antenna violation.
Sign-off's timing and layout checks all passed, with 0.588 ns of setup and
0.036 ns of hold slack. The project's checks gave the results below.

=================  ===============================================  ======
Check              Figure                                           Result
=================  ===============================================  ======
flat func slow     setup 0.306 ns, hold 0.078 ns                    PASS
flat func fast     setup 2.599 ns, hold 0.025 ns                    PASS
flat shift slow    setup 4.589 ns, hold 0.203 ns                    PASS
flat shift fast    setup 6.608 ns, hold 0.055 ns                    PASS
clock slow         insertion 2.477 ns, skew 0.376 ns                PASS
clock fast         insertion 1.063 ns, skew 0.177 ns                PASS
utilization        52.8% against 53% within one point               PASS
=================  ===============================================  ======

The worst hold of flat timing at fast, 0.025 ns, lies inside each
partition, into copy U of the table.

Not checked
===========

The tree's insertion moved between 2.48 and 3.54 ns at slow over the
trial rebuilds of this run, as the tree builder chose cells of one family, so
the figure above belongs to this layout alone.
