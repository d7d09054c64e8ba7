.. ==========================================================================
.. pair_signoff_pass.rst : first passing whole sign-off of the pair
.. ==========================================================================

=====================
Run pair_signoff_pass
=====================

The pair partition of commit afce827 was taken from synthesis to its views
for the top (``make pair``) and judged by a whole sign-off run
(``signoff run signoff/blw_pair.toml``). The verdict is SIGNOFF PASS, with
28 checks passed and the other six not applicable. The register bank and the
model of that run already reset PARAM to 0x060A0408, which was committed
next (e826476). The register bank lies in the top, so the partition's layout
is that of afce827.

1. Changes since the first run
==============================

The first whole run, pair_signoff_first, was made on a core 1,190.70 um
tall, sized with an 18% share for clock tree and repair. Its routed
utilization was 51.4%, because repair grew the cell area by 12.5% (264,429
um2 with scan before placement, 297,460 um2 routed). The floorplan now takes
the measured 12.5%, which gives 1,156.8 um for the netlist of afce827,
rounded up to 307 rows as 800.16 x 1,160.46 um.

The first rebuild on the new outline failed the port buffer check on one
input. Setup repair had removed the buffer of ``in_tx[0]`` from a critical
path, where the table address is formed ahead of the input register:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 51 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: in_tx[0]

The clock tree stage now marks every port buffer as not to be touched, so
timing repair keeps them (b9899c5).

A whole run on the second rebuild then missed hold by 0.7 ps at the fast
corner, on the data input of copy U:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 755 s
           fail hold/func/fast_1p32V_m40C: -0.000728 ns (at least 0), u_canceller.port_b_word[15]$_DFF_PN0_/Q to u_canceller.u_table_u.u_macro/B_DIN[15]; 1 of 6034 endpoints miss, by 0.000728 ns in all

Hold was repaired with a margin of 0.10 ns, and routing took up to 0.1 ns
of it from the SRAM data inputs (0.100 ns after global route, 0.025 ns
routed, both at fast). The margin is now 0.15 ns (afce827), which leaves
0.115 ns at fast in the flow and 0.088 ns in sign-off. The added hold cells
raised the routed cells from 13,039 to 13,851 and the utilization from 52.9%
to 53.6%.

2. Report
=========

The check lines and the figures of the run include the following:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 665 s
   PASS  coverage     3 of 3 items passed, 605 s
   PASS  mutants      2 of 2 items passed, 964 s
   PASS  gatesim      20 of 20 items passed, 843 s
   PASS  electrical   19 of 19 items passed, 667 s
   PASS  slack        42 of 42 items passed, 668 s
   PASS  ir           2 of 2 items passed, 903 s
   PASS  drc          3 of 3 items passed, 836 s
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 304 s
   figures: bench_symbols_per_cycle=1 bench_loop_latency_cycles=5 bench_wake_latency_cycles=12 synth_cells=9264 die_area_um2=9.3909e+05 core_area_um2=9.2855e+05 cell_area_um2=3.0542e+05 wire_length_um=6.126e+05 power_mw=48.437 period_ns=8 setup_slack_ns=0.27866 hold_slack_ns=0.087775 timed_endpoints=18124 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS blw_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup binds at slow on the gain product (``u_restorer.error_sum[9]`` to
``u_restorer.gain_product[34]``), and hold at fast on the data inputs of
copy U (``u_canceller.port_b_word[25]`` to ``B_DIN[25]``).

3. Figures
==========

The figures of the first whole run and of this one are listed below.

============================  ====================  ====================
Figure                        pair_signoff_first    pair_signoff_pass
============================  ====================  ====================
commit                        61488c8               afce827
core                          800.16 x 1,190.70 um  800.16 x 1,160.46 um
die                           804.00 x 1,198.26 um  804.00 x 1,168.02 um
logic cells, synthesis        9,012                 9,058
routed cells                  12,897                13,851
cell area                     297,460 um2           305,420 um2
utilization                   51.4%                 53.6%
setup slack, func, slow       0.339 ns              0.279 ns
hold slack, func, fast        0.068 ns              0.088 ns
hold slack, func, slow        0.259 ns              0.324 ns
clock latency, slow (mean)    1.276 ns              1.091 ns
clock skew                    0.161 ns              0.146 ns
power, workload               48.3 mW               48.4 mW
static drop, worst rail       0.037%                0.040%
bench items passed            11 of 12              13 of 13
verdict                       SIGNOFF FAIL          SIGNOFF PASS
============================  ====================  ====================

4. Not checked
==============

DRC density was not checked, and the SRAMs are black boxes for DRC and LVS,
so their insides are not checked. Equivalence was proved with ``scan_en`` at
0 only, and 55 of 9,606 compare points against the RTL rest on 20,000
random cycles rather than a proof. Power comes from activity without cell
delays, so glitch power is left out. The static drop is fed over the whole
length of each TopMetal1 supply pin, which is slightly optimistic. Two of 30
mutants and four of 20 control mutants survived, within the limits.
