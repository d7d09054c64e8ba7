.. ==========================================================================
.. pair_route_first.rst : first clock tree, route and sign-off of the pair
.. ==========================================================================

===========================================
Run pair_route_first and pair_signoff_first
===========================================

The pair partition was taken from the placed database of run
pair_place_depth28 (``ALIGN_DEPTH`` 28) through clock tree, global route,
detailed route, fill, GDS and the views for the top (``make pair``), and
then through a whole sign-off run (``signoff run signoff/blw_pair.toml``).
Every stage from the clock tree on repairs and times slow_1p08V_125C and
fast_1p32V_m40C together, with the SRAM's fast view at -55 C.

1. Clock tree
=============

The tree of ``pclk`` was built with leaf clusters of at most 8 sinks, for
the Liberty fanout limit of 8, and a skew bound of 0.2 ns. The constraints
were then read again, so that the port budgets count from the mean arrival
of the built tree, and setup and hold were repaired at both corners. Hold
was repaired with a margin of 0.1 ns, because every SRAM input needs about
0.9 ns of hold at slow and the macro's fast view is colder than the cells'.

The tree has 908 buffers in up to 17 levels over 2,961 sinks (2,957
flops and the four SRAM clock pins). Its figures after the route, taken
at the middle of each pin's early and late arrival, are listed below
against the partition's share of the clock budget.

=========================  ========  ========  ===========
Figure                     slow      fast      Budget
=========================  ========  ========  ===========
insertion, latest sink     1.32 ns   0.56 ns   2.3 ns
insertion, earliest sink   1.16 ns   0.49 ns
skew                       0.16 ns   0.07 ns   0.35 ns
SRAM clock pins            1.16 ns   0.49 ns
=========================  ========  ========  ===========

The SRAMs are clocked with the earliest sinks, which helps the read path
(the word is registered at the macro) and costs hold on the macro inputs.

2. Route
========

Global route used Metal2 to Metal5, with capacity cut by 0.65 on Metal2,
0.5 on Metal3 and 0.15 above. It ended with one gcell edge one track over
the cut capacity and none over the real one. After repair on the global
routes and antenna repair, detailed routing on 8 threads reached zero
violations in its third iteration, with no wire on TopMetal1, and the
rows were filled with plain fill cells. Every stage from the clock tree
to the GDS took under a minute. At this run ``make picture-pair`` drew
the picture of the routed pair from this GDS. It is now drawn from the
routed DEF.

The flow's figures at each stage are listed below. The clock tree and
global route stages time with the flow's constraints, in which
``scan_en`` is free. The routed figures are extracted and use the
sign-off constraints.

=======================  ==========  ============  =========
Figure                   Tree        Global route  Routed
=======================  ==========  ============  =========
setup WNS, slow          0.289 ns    0.374 ns      0.376 ns
setup TNS                0           0             0
hold WNS, slow           0.149 ns    0.305 ns      0.255 ns
hold WNS, fast           0.100 ns    0.100 ns      0.076 ns
overflow                                           0
router violations                                  0
cell area                296,079     297,460       297,460
utilization              51.3%       51.4%         51.4%
=======================  ==========  ============  =========

3. Sign-off
===========

The whole run on the layout of commit 61488c8 ended SIGNOFF FAIL. Every
check of the layout, timing and decks passed. The failures all come from
one testbench run, ``test=resets``, which fails on the RTL as well as on
both netlists. It stands open in the testbench's pending list, so
``bench`` reads OPEN, while ``coverage``, ``mutants`` and ``gatesim``,
which rerun it, fail::

    OPEN  bench        11 of 12 items passed
            fail run/test=resets: BENCH FAIL, after: ERROR at 114793.3 ns,
            cycle 14349: packet 02 81: no response
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      16 of 18 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF FAIL blw_pair (not signed off): 24 passed; failed: coverage,
    mutants, gatesim; open: bench

The sign-off figures are listed below. Setup binds at slow on the gain
product (``u_restorer.error_sum`` to ``u_restorer.gain_product[34]``), and
hold at fast on the address of copy U (``u_aligner.stage[27][30]`` to
``A_ADDR[6]``).

===========================  =========================
Figure                       Value
===========================  =========================
setup slack, func, slow      0.339 ns
setup slack, func, fast      1.347 ns
setup slack, shift, slow     7.658 ns
hold slack, func, fast       0.068 ns
hold slack, func, slow       0.257 ns
hold slack, shift, fast      0.076 ns
clock latency, slow          1.276 ns (mean)
clock skew                   0.161 ns
port register skew, slow     0.092 ns
clock slew, typical          49 ps
router violations            0
DRC, LVS, antennas           clean
utilization                  51.4%
power, workload              48.3 mW
static drop, VDD and VSS     0.037% and 0.035%
===========================  =========================

The figures were written to ``runs/signoff.csv`` by the run's
``--record``.

4. Fixes
========

The first route failed three checks of the layout, each mended in the
flow scripts and run again:

- ``electrical`` failed ``port_buffers``: 35 ports met logic with no
  buffer between (``in_tx[1]``, ``out_sample[0]`` and 33 more), where the
  table address is formed before its register or a port register also
  feeds the aligner. The clock tree stage now gives each port whose net
  reaches logic or several cells a buffer of its own (83 ports).
- The first port buffers moved the port to a new net, and the written
  netlist then named an inner net after the port. ``structure`` found 76
  loops and 80 nets with fighting drivers, and ``equiv`` 2,956 registers
  that differed. The cells now move to the new inner net instead.
- The port diodes were named after their ports, brackets included
  (``port_diode_in_dec[0]``), which the parasitics reader took for a bus
  index. ``parasitics`` found 211 input nets partly unannotated, and
  ``power`` and ``ir`` could not run. The names now take no brackets.

The figures of each check before and after its fix are listed below.

==============================  ============================  =============
Check                           Before                        After
==============================  ============================  =============
electrical, port_buffers        35 ports                      0
structure, loops and drivers    76 loops, 80 nets             0
equiv, registers                2,956 of 2,957 differ         0
parasitics, unannotated nets    211 of 12,960                 0
power and ir                    could not run                 pass
==============================  ============================  =============

5. Not checked
==============

The static drop is fed over the whole length of each TopMetal1 supply
pin, while the top feeds those straps through TopMetal2 vias every 60 um,
so the measured drop is slightly optimistic. The drop within the top is
the top's own figure. DRC density was not checked, and the SRAMs are
black boxes for DRC and LVS.
