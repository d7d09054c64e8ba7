.. ===========================================================================
.. top_signoff_upright.rst : whole sign-off of the top, upright partitions
.. ===========================================================================

=================================
Run top_signoff_upright (blw_top)
=================================

The whole sign-off of the top of run top_route_upright ran with eight jobs
and ``--record`` in about 80 minutes, most of it in the extra DRC rules. It
ended in SIGNOFF FAIL on two checks that failed for one cause.

::

    SIGNOFF FAIL blw_top (not signed off): 28 passed; failed: lvs, levels; not applicable: frozen, rebuilt, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
            fail blw_pair: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR lvs          10 of 11 items passed, 337 s
            error inside/blw_pair: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

1. Cause and fix
================

The partition's GDS was streamed again after its sign-off (run
pair_signoff_upright) from the same routed database, because a flow script
had changed. The new file differed from the judged one in its timestamps
alone, so the top's sign-off found no run that had judged it. For the same
reason the partitions' power fell back to their Liberty views, which hold
none, and the top's power and IR drop counted the top's own cells only.
Both GDS files are now written without timestamps (commit 25618b5),
and a stream of the same layout gives the same file. The release run
rebuilds the partition once and signs it off before the top.

2. Figures
==========

Every other check passed, DRC with the extra rules among them. The main
figures are listed below.

===============================  =====================================
Figure                           Value
===============================  =====================================
setup slack, slow (func)         0.107 ns (``u_cmd_exec`` command
                                 address to the response word)
hold slack, fast (func, shift)   0.088 ns, 0.059 ns
``dsp_clk`` port skew            0.132 ns
die area                         4,691,902 um2 (goal 4,850,000 um2)
placed cells of the top          12,998
static IR drop (top's cells)     0.27% (3.2 mV)
DRC                              0 markers, extra rules included
===============================  =====================================
