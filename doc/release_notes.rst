.. ===========================================================================
.. release_notes.rst : releases of the block
.. ===========================================================================

============================
Listowel-BLW release notes
============================

1. Release 1.9
==============

Release 1.9 mends two faults of release 1.8's RTL, found after its
release, and builds every level again from RTL in its released outline
with release 1.8's pins ("Listowel-BLW design review", section 14).

- A self-test started at the partition's own pins while the table clear
  ran failed element 1 on fault-free macros, for a start in any cycle from
  0 to 250 after a pair reset. The clear counted its addresses in port B's
  address register and took port B ahead of the test's writes. It now
  counts in an address register of its own and writes only while no test
  runs, so the test holds port B whole. ``sts_clearing`` is unchanged
  ("Listowel-BLW interface and function", sections 4.7 and 4.10). The top
  refuses a start while the pair clears, so a block used through its ports
  never met the fault.
- The packet tag register, which only ``rst_n`` resets, counted packet
  starts. A start depends on the decoder state, which ``cfg_rst_n`` clears
  between two clock edges, so ``cfg_rst_n`` falling just before an edge
  while a start byte waited during another packet's answer could tear the
  count into that packet's tag, and its late response would answer the
  next packet. The register now loads one more than each pushed tag, which
  only registers reset by ``rst_n`` drive, and a packet takes the tag after
  the previous packet's, or after a decoder reset the tag after the last
  one pushed (section 5.4). No register that only ``rst_n`` resets takes an
  unguarded value from the decoder, and ``cfg_rst_n``'s path into the
  decoder's reset synchronizer has a crossing entry of its own that says
  so.

The release figures come from run release_1_9: one ``make signoff`` from a
clean checkout of commit f6de0f7, which ended with exit 0 after 115 min
18 s. The three levels are listed below beside release 1.8, at slow for
setup and fast for hold.

==================================  ===================  ===================  ===================
Figure                              ``blw_pair``         ``blw_top``          ``blw_top_2x2``
                                    1.8 / 1.9            1.8 / 1.9            1.8 / 1.9
==================================  ===================  ===================  ===================
setup, func                         0.130 / 0.252        1.064 / 0.950        1.407 / 1.426
hold, func                          0.097 / 0.072        0.100 / 0.045        0.013 / 0.061
minimum period at ``pclk``                               0.017 / 0.242        0.017 / 0.242
setup, capture                      7.530 / 7.631        19.280 / 20.327      19.101 / 18.799
hold, capture                       0.134 / 0.126        0.123 / 0.120        0.106 / 0.117
removal, capture                    0.240 / 0.214        0.137 / 0.171        0.114 / 0.123
flat setup, func, slow                                   0.017 / 0.242        0.017 / 0.242
flat hold, func, fast                                    0.085 / 0.075        0.085 / 0.075
``dsp_clk`` insertion, slow                              3.01 / 2.86          2.84 / 2.67
``dsp_clk`` skew, slow                                   0.31 / 0.35          0.31 / 0.30
power, typical (mW)                 33.95 / 33.67        152.6 / 151.2        149.6 / 148.5
static IR drop                      0.036% / 0.065%      0.30% / 0.29%        0.09% / 0.09%
cell area (um2)                     315,693 / 316,190    229,865 / 226,816    215,837 / 214,896
utilization                         53.33% / 53.38%
wire length (um)                    845,110 / 838,601    1,825,523 /          1,211,377 /
                                                         1,819,089            1,199,987
placed instances                    15,330 / 15,253      13,914 / 13,530      12,350 / 12,383
spare islands                       35 / 37              35 / 39              33 / 34
==================================  ===================  ===================  ===================

Each top's fault check passed 20 of 20, the clear and the tag register as
they were before the mends among them, caught by the project's own checks
(``make pair-mbist-check`` and ``make tag-tear-check``). The own checks of
both tops passed, with the checksum checks against release 1.9's lists and
release 1.8's abstracts and pin orders. The release bars (``signoff run
--release``) started on that build did not end, as the machine stopped. A
second build of the same commit by the same command gave the same sign-off
record in every figure, and on it the release bars gave SIGNOFF PASS for
``blw_pair`` (30), ``blw_top`` (32) and ``blw_top_2x2`` (32), each with
every recorded figure met (17 of 17 and 18 of 18). At release 1.9
``signoff/pending`` is empty.

2. Release 1.8
==============

Release 1.8 adds a memory self-test to each partition: a March C- test of
both table copies at the pair clock, started and read through a new
register, 0x14 MBIST, of each pair's bank ("Listowel-BLW interface and
function", sections 4.10 and 5.3, and "Listowel-BLW plan", section 18).
The test drives the macros through their functional ports, as one more
source of the table request path and of copy C's read address, and leaves
every ``*_BIST_EN`` at 0. A run takes 5,168 pair cycles (41.3 us at
125 MHz), all four pairs may run at once, and a run that passes leaves
every word at 0. The production test is given in the integration notes,
section 18.1.

The partition gains 17 pins on its north edge, so its LEF, netlists and
views change, and every level is built again from RTL in its released
outline: the partition at 726.24 x 1,326.78 um, ``blw_top`` at 3,064.80 x
1,568.70 um and the derivative ``blw_top_2x2`` at 1,532.64 x 3,107.16
um, each with release 1.7's floorplan, trees and grid. ``blw_top``'s LEF
without its antenna lines and its pin order equal release 1.5's. The
checks that held the levels to release 1.5's, 1.6's and 1.1's files are
based again on release 1.8's (plan, section 18.3).

The release figures come from run release_1_8: one ``make signoff`` from a
clean checkout of commit c25091d, which ended with exit 0 after 102 min
59 s. The three levels are listed below beside
release 1.7, at slow for setup and fast for hold.

==================================  ===================  ===================  ===================
Figure                              ``blw_pair``         ``blw_top``          ``blw_top_2x2``
                                    1.7 / 1.8            1.7 / 1.8            1.7 / 1.8
==================================  ===================  ===================  ===================
setup, func                         0.195 / 0.130        0.896 / 1.064        1.410 / 1.407
hold, func                          0.087 / 0.097        0.088 / 0.100        0.096 / 0.013
minimum period at ``pclk``                               0.466 / 0.017        0.466 / 0.017
setup, capture                      7.424 / 7.530        20.035 / 19.280      18.164 / 19.101
hold, capture                       0.130 / 0.134        0.129 / 0.123        0.112 / 0.106
removal, capture                    0.239 / 0.240        0.128 / 0.137        0.148 / 0.114
flat setup, func, slow                                   0.466 / 0.017        0.466 / 0.017
flat hold, func, fast                                    0.084 / 0.085        0.084 / 0.085
``dsp_clk`` insertion, slow                              3.29 / 3.01          3.09 / 2.84
``dsp_clk`` skew, slow                                   0.37 / 0.31          0.33 / 0.31
power, typical (mW)                 33.71 / 33.95        151.2 / 152.6        148.4 / 149.6
static IR drop, VDD                 0.061% / 0.036%      0.29% / 0.30%        0.08% / 0.09%
cell area (um2)                     319,790 / 315,693    223,810 / 229,865    214,286 / 215,837
utilization                         53.76% / 53.33%
wire length (um)                    890,634 / 845,110    1,732,829 /          1,161,472 /
                                                         1,825,523            1,211,377
placed instances                    16,028 / 15,330      13,216 / 13,914      12,438 / 12,350
spare islands                       30 / 35              31 / 35              32 / 33
==================================  ===================  ===================  ===================

The own checks of both tops passed, with the comparison of the project's
SRAM model with the kit's (``make sram-model`` and its failing case) and
the failing case of the spare check's numbering, which release 1.7 ran by
hand, now among them. ``blw_pair``, ``blw_top`` and ``blw_top_2x2`` then
passed the sign-off command's release bars (``signoff run --release``) on
the build of run release_1_8. At release 1.8 ``signoff/pending`` is empty.

The self-test finds a stuck bit in either copy, a coupling between
neighbouring columns, and two addresses that select one word when they are
three or more apart, each with its copy, address, background and element.
An alias of two addresses one or two apart is not found, because a write
reaches the macro four edges after its cycle while the next two reads are
latched earlier (section 13 and run function_mbist_1_8).

3. Release 1.7
==============

Release 1.7 adds a derivative of the block for a second PHY's slot, at
most 1,560 um wide and 3,110 um tall, with its equalizer to the west, its
decoder to the east, and its clocks, management and test signals arriving
from the west: ``blw_top_2x2``, the RTL and synthesized netlist of
``blw_top`` of release 1.6 with four instances of release 1.6's partition,
in a layout of its own ("Listowel-BLW plan", section 17). The partitions
stand in two columns of two about a spine across the middle of a die of
1,532.64 x 3,107.16 um, the north row mirrored so that its pins face the
spine, and every signal pin lies on the west edge (188) or the east edge
(113) beside the spine. The derivative departs from the specification's
floorplan section, which describes the first PHY's slot, and follows the
second PHY's slot in its own locked limits. Both layouts are the cell
``blw_top``, so a chip takes one of them.

``blw_top`` and ``blw_pair`` are release 1.6's. The same ``make signoff``
rebuilds them and shows them equal to release 1.6 by checksums of their
netlists, routed DEF, GDS, LEF, Liberty views, SPEF and pin orders
(``make top-unchanged``, ``make partition-unchanged``). The top's layout
scripts take the arrangement as a setting, and the derivative builds,
hands off and is checked in folders of its own (``make ARRANGEMENT=2x2``).
The top's sign-off configuration is split into a part that both tops
include and a file of supply points for each, and ``blw_top``'s sign-off
gives release 1.6's figures after the split.

The release figures come from run release_1_7: one ``make signoff`` from a
clean checkout of commit 5a55b3f. The derivative's results are listed
below beside ``blw_top``'s, at fast unless a corner is named.

=================================  ===============  ===================  ===================
Requirement                        Limit (goal)     ``blw_top``          ``blw_top_2x2``
=================================  ===============  ===================  ===================
die                                slot 1,560 x                          1,532.64 x
                                   3,110 um                              3,107.16 um
die area (goal of ``blw_top``)     4,850,000 um2    4,807,752 um2        4,762,158 um2
setup slack, three modes, slow     0 ns or more     0.896 ns             1.410 ns
hold slack, three modes            0 ns or more     0.088 ns             0.096 ns
capture hold and removal           0 ns or more     0.129 and 0.128 ns   0.112 and 0.148 ns
flat setup (slow) and hold         0 ns or more     0.466 and 0.084 ns   0.466 and 0.084 ns
``dsp_clk`` insertion, slow        4.6 ns (3.9 ns)  3.29 ns              3.09 ns
``dsp_clk`` skew, slow             0.7 ns (0.50)    0.37 ns              0.33 ns
power of the block                 (159.0 mW)       151.2 mW             148.4 mW
static IR drop, VDD                1.0%             0.29%                0.08%
top hold cells                                      280                  353
top cell area                                       223,810 um2          214,286 um2
wire length                                         1,732,829 um         1,161,472 um
=================================  ===============  ===================  ===================

The derivative's own checks passed: flat timing in all three modes with
recovery and removal, the clock check with both goals met, its floorplan
check and its failing case, the spare islands and their reach (32
islands), the four-state reset simulation and the scan shift through all
20 chains on its hand-off netlists, the capture simulation (446,688 bits
compared, 2,304 masked) and its two planted faults, the hand-off check and
its pin order. ``blw_pair``, ``blw_top`` and ``blw_top_2x2`` then passed
the sign-off command's release bars (``signoff run --release``) on the
build of run release_1_7. At release 1.7 ``signoff/pending`` is empty.

4. Release 1.6
==============

Release 1.6 makes scan capture a signed-off mode of both levels
(``capture``). Up to release 1.5 a capture between the clock domains was
timed in no mode, ``scan_en`` was held constant in both sign-off modes,
and capture through the chains was not simulated, so the integration
notes asked patterns not to rely on a capture across domains. In
``capture`` the functional clock pins are held at 0, ``scan_clk`` runs at
40 ns, and ``scan_en``, ``rst_n`` and ``cfg_rst_n`` are inputs on
``scan_clk`` with the scan ports' 10 ns, so every crossing, the scan
enable tree, and recovery and removal at every reset pin are timed on the
one clock at both corners ("Listowel-BLW plan", section 16). That
restriction on patterns is removed.

Release 1.5 passed ``capture`` as built, with about 0.1 ns of hold at fast
on the command FIFO's entries into the executor (run
capture_baseline_1_5). The top's hold is now repaired in ``capture`` after
the tree and again on global routes, with 0.1 ns of margin on the 118
registers that take data from another domain, which raised that crossing
to 0.330 ns on sign-off's extraction (run capture_margin_1_6). The
partition's layout is unchanged, and its netlists, DEF, GDS, LEF, views
and parasitics equal release 1.5's by checksum. A new own check simulates
capture through all 20 chains of the hand-off netlists and compares every
bit with the synthesized netlists (run capture_sim_1_6).

The outlines, LEFs (apart from the top's antenna figures), pin orders,
clock trees and power are release 1.5's. The top's netlist, Liberty views,
SPEF and GDS changed with 88 hold cells, so scan patterns must be
generated again from the release 1.6 netlists. The hand-off set gains
``blw_top.capture.sdc``.

The release figures come from run release_1_6: one ``make signoff`` from
a clean checkout of commit 1393334. The results are listed below beside
release 1.5's (runs release_1_5 and capture_baseline_1_5), at fast unless
a corner is named.

=================================  ===============  ===================  ===================
Requirement                        Limit (goal)     Release 1.5          Release 1.6
=================================  ===============  ===================  ===================
capture hold, pair and top         0 ns or more     0.130 and 0.105 ns   0.130 and 0.129 ns
capture removal, pair and top      0 ns or more     0.239 and 0.154 ns   0.239 and 0.128 ns
capture setup, pair and top, slow  0 ns or more     7.424 and 19.867 ns  7.424 and 20.035 ns
flat capture setup and hold        0 ns or more     25.399 and 0.110 ns  25.449 and 0.115 ns
worst crossing in capture, hold    0 ns or more     0.107 ns             0.261 ns
setup slack, pair and top, slow    0 ns or more     0.195 and 0.948 ns   0.195 and 0.896 ns
hold slack, pair and top           0 ns or more     0.087 and 0.097 ns   0.087 and 0.088 ns
flat setup (slow) and hold         0 ns or more     0.466 and 0.084 ns   0.466 and 0.084 ns
``dsp_clk`` insertion, slow        4.6 ns (3.9 ns)  3.30 ns              3.29 ns
``dsp_clk`` skew, slow             0.7 ns (0.50)    0.37 ns              0.37 ns
power per partition                (35.4 mW)        33.7 mW              33.7 mW
power of the block                 (159.0 mW)       151.2 mW             151.2 mW
partition utilization              53%, one point   53.8%                53.8%
top hold cells                                      192                  280
=================================  ===============  ===================  ===================

The capture simulation compared 446,848 chain bits in 32 patterns and
masked 2,080 bits of the 256 registers that take an SRAM's read word,
with no wrong bit, and failed as it must on two neighbours of one chain
swapped and on an aligner register moved to another entry's gate. At
release 1.6 ``signoff/pending`` is empty. ``blw_pair`` and ``blw_top``
passed the sign-off command's release bars (``signoff run --release``) on
the build of run release_1_6.

5. Release 1.5
==============

Release 1.5 is a new implementation of both levels from the RTL of
release 1.4 that gives the block's ``dsp_clk`` its margin back. In release
1.4 the tree builder had put part of the partitions' later clock on the
trunk that they share and hung the west port registers at the end of a
chain of small buffers, which left 0.41 ns of insertion margin and 0.02 ns
of skew margin to the chip (run clock_baseline_1_4). The top's tree is now
laid out by the flow: a trunk of buf_16 from the root mux at the
``dsp_clk`` pin to equal-delay taps above the four clock gates, and the
top's registers in six regions on branches of their own, each delayed to
the middle of the partitions' clock spread ("Listowel-BLW plan", section
15). The partition is release 1.4's, and its GDS, LEF, netlist, Liberty
views and SPEF come out byte for byte equal to release 1.4's. The
function, ports, clocks, modes, latencies, registers and timing targets
are release 1.4's.

The partition and the die keep release 1.4's outlines, and both pin orders
equal release 1.4's byte for byte. Both LEFs equal release 1.4's apart
from the pins' antenna figures, and the partition's LEF is equal in full.
The top's netlist, Liberty views, SPEF and GDS changed. The chains keep
their order and lengths, but the top's netlist is new, so scan patterns
must be generated again from the release 1.5 netlist.

The testbench gained two cases in its scan-mode run, a reset pulse with no
clock edge and a table write in scan mode, and the partition's own bench
runs it too. They catch three of release 1.4's ten mutant survivors, and
the other seven are listed with the reason that no port shows them (run
function_tests_1_5). ``make gate-model`` now checks the project's model of
the clock gate cell against the PDK's, and ``make pair-table-check`` drives
table reads right after writes at the partition's pins.

The release figures come from run release_1_5: one ``make signoff`` from a
clean checkout of commit ce46bb8, which built both levels from the
RTL to GDS, ran the sign-off command on each and then the project's own
checks. The results are listed below beside release 1.4's (run
release_1_4), at slow unless a corner is named.

=================================  ===============  ===================  ===================
Requirement                        Limit (goal)     Release 1.4          Release 1.5
=================================  ===============  ===================  ===================
``dsp_clk`` insertion, slow        4.6 ns (3.9 ns)  4.19 ns              3.30 ns
``dsp_clk`` skew, slow             0.7 ns (0.50)    0.68 ns              0.37 ns
``dsp_clk`` insertion and skew,    4.6 and 0.7 ns   1.66 and 0.23 ns     1.35 and 0.14 ns
fast
``scan_clk`` insertion and skew    (figures only)   4.55 and 0.68 ns     3.45 and 0.37 ns
in shift
power per partition                (35.4 mW)        33.7 mW              33.7 mW
power of the block                 (159.0 mW)       151.4 mW             151.2 mW
setup slack, pair and top          0 ns or more     0.195 and 0.862 ns   0.195 and 0.948 ns
hold slack, pair and top           0 ns or more     0.087 and 0.087 ns   0.087 and 0.097 ns
flat setup and hold                0 ns or more     0.466 and 0.080 ns   0.466 and 0.084 ns
partition utilization              53%, one point   53.8%                53.8%
static IR drop, pair and top       1.5% and 1.0%    0.061% and 0.29%     0.061% and 0.29%
spare reach, gate and own flop     200 um           189.3 and 161.5 um   189.4 and 161.3 um
(top)
=================================  ===============  ===================  ===================

The pclk pins now arrive at 1.26 to 1.31 ns (1.87 to 1.91 ns), the top's
registers at 3.04 to 3.20 ns (3.70 to 4.19 ns), and the partitions' sinks
at 2.93 to 3.30 ns, with the SRAM clock pins still the earliest. Run
release_1_5 gives every sink group at both corners, the clock buffers,
clock-tree power and hold cells. At release 1.5 ``signoff/pending`` is
empty. ``blw_pair`` and ``blw_top`` passed the sign-off command's release
bars (``signoff run --release``) on the build of run release_1_5.

6. Release 1.4
==============

Release 1.4 is a new implementation of both levels from the RTL that
lowers the block's power. Each partition's aligner, a shift register of 28
stages by 67 bits that moved every bit in every cycle, is now a circular
buffer of 27 entries of 67 bits, each behind its own clock gate, with one
output register. An entry is clocked once in 27 cycles, and the output
register holds what the shift register's last stage held, in every cycle
from reset ("Listowel-BLW plan", section 14). The function, ports, clocks,
modes, latencies, registers and timing targets are release 1.3's, and
release 1.3's scan-mode hold of the clock-loss flag now stands in the RTL.

The partition and the die keep release 1.3's outlines, and both pin orders
equal release 1.3's byte for byte. Both LEFs equal release 1.3's apart
from the pins' antenna figures, which give the antenna areas of each
level's own wiring behind its pins. The netlists, Liberty views, SPEF and
GDS changed. Every scan flop but the spares is now the q-only
``sg13g2_sdfrbpq_1``, and the chains keep their count with new orders and
lengths, so scan patterns must be generated again from the release 1.4
netlist.

The release figures come from run release_1_4: one ``make signoff`` from a
clean checkout of commit acf1c05, which built both levels from the RTL to
GDS, ran the sign-off command on each and then the project's own checks.
The results are listed below beside release 1.3's (run release_1_3).

=================================  ===============  ===================  ===================
Requirement                        Limit            Release 1.3          Release 1.4
=================================  ===============  ===================  ===================
power per partition (goal)         at most 44.0 mW  50.8 mW              33.7 mW
power of the block (goal)          at most 194.0    221.0 mW             151.4 mW
                                   mW
setup slack, pair and top          0 ns or more     0.228 and 0.624 ns   0.195 and 0.862 ns
hold slack, pair and top           0 ns or more     0.082 and 0.054 ns   0.087 and 0.087 ns
flat setup and hold                0 ns or more     0.102 and 0.069 ns   0.466 and 0.080 ns
``dsp_clk`` insertion, slow        at most 4.6 ns   3.10 ns              4.19 ns
``dsp_clk`` skew, slow             at most 0.7 ns   0.39 ns              0.68 ns
partition utilization              53%, one point   53.9%                53.8%
static IR drop, pair and top       1.5% and 1.0%    0.068% and 0.33%     0.061% and 0.29%
die area (goal)                    4,850,000 um2    4,807,752 um2        4,807,752 um2
partition area (goal)              965,000 um2      963,561 um2          963,561 um2
spare reach, gate and own flop     200 um           189.1 and 179.3 um   192.8 and 163.3 um
                                                    (pair)               (pair)
spare islands                      (none)           28 and 35            30 and 31
flop clock pins behind a gate      (none)           17.6%                77.4%
=================================  ===============  ===================  ===================

The block's skew of 0.68 ns is 0.02 ns within its limit: the aligner's
clock gates lengthen the partition's tree, whose clock pins spread by 0.29
ns, and the top delays its own registers to meet it. The partition's
power by unit and group before and after is given in run release_1_4,
section 2. At release 1.4 ``signoff/pending`` is empty. ``blw_pair`` and
``blw_top`` passed the sign-off command's release bars (``signoff run
--release``) on the build of run release_1_4, with every main figure within
2% of the recorded one.

7. Release 1.3
==============

Release 1.3 is release 1.2 with one metal-only change of the top. While
``scan_mode`` is 1 and ``scan_en`` is 0, the clock-loss flag of the
reference domain loads 0 at every edge of its clock, which is ``scan_clk``
in scan mode. In shift it is a chain bit as before, and while
``scan_mode`` is 0 it behaves as in release 1.2 ("Listowel-BLW interface
and function", section 6.3). In release 1.2 the flag rose in scan mode
whenever ``scan_en`` was low, and every configuration packet was refused
while it was up, so the block could not be configured or tested through
its ports in scan mode. Nothing changes in functional mode.

Scan capture on the ``ref_clk`` chain (chain 3) has changed: a capture that
gave the flag as 1 now gives 0. Test patterns must be generated again from
the release 1.3 netlist, and release 1.2 patterns must not be used on
release 1.3 silicon.

The change was made on the routed top of release 1.2, which make rebuilds
and checks against its checksums first, from two spare gates of island
``ref04`` 12 um from the flag register: a nand2 of the released D net and
the inverted ``scan_mode``, and an inverter onto the flag's D pin. No cell
was added, removed, moved or resized, and six nets were routed again on
Metal1 to Metal3 with every other wire held as released. The partition,
its GDS, LEF and views, the top's LEF, the ports and the pin order are
those of release 1.2.

The mask list of the respin, from the layer-by-layer comparison of release
1.2's and release 1.3's GDS (``make mask-list`` at commit 1cfb945), is given
below. Every
other mask of the top, and every mask of the partition, is unchanged.

=========  ======  ===================================
Mask       GDS     Change
=========  ======  ===================================
Metal1     8/0     new connections at the spare pins
Via1       19/0    new vias
Metal2     10/0    new wires
Via2       29/0    new vias
Metal3     30/0    new wires
=========  ======  ===================================

The change also gives the block's ``scan_mode`` net a new load: the
inverted ``scan_mode`` now runs 617.5 um on Metal1 to Metal3 to the island.
It is constant in both modes, and its load of 131 fF at slow is within the
300 fF limit of its inverter.

The release figures come from run release_1_3: one ``make signoff`` from a
clean checkout of commit 1cfb945, which rebuilt release 1.2 from the RTL
to GDS, checked it against release 1.2's checksums, applied the ECO, ran
the sign-off command on the partition, the rebuilt top and the ECO'd top,
and ran the project's own checks on the ECO'd top. The results that
concern the change are listed below. Every other figure of section 3 is
the same in run release_1_3, since the partition and the cells of the top
are release 1.2's.

=================================  ===============  ==========================================
Requirement                        Limit            Result of release 1.3
=================================  ===============  ==========================================
cells added, removed, moved or     0 (goal)         0, 0, 0 and 0
resized
nets routed again (goal)           at most 10       6
masks changed                      Metal1 to        Metal1, Via1, Metal2, Via2 and Metal3
                                   Metal3, Via1,
                                   Via2
setup and hold slack, top          0 ns or more     0.624 ns (slow) and 0.054 ns (fast)
flat setup and hold                0 ns or more     0.102 ns and 0.069 ns
``dsp_clk`` insertion and skew     4.6 and 0.7 ns   3.10 ns and 0.39 ns (slow), 13,191 sinks
flag D pin, setup and hold         0 ns or more     37.330 ns (slow) and 0.312 ns (fast)
spare reach, gate and own flop     200 um           182.6 and 169.4 um (top), the two used
                                                    spares excluded
power                              (none)           221.0 mW
=================================  ===============  ==========================================

At release 1.3 ``signoff/pending`` is empty. ``blw_pair``, ``blw_top`` and
``blw_top_eco`` passed the sign-off command's release bars (``signoff run
--release``) on the build of run release_1_3.

8. Release 1.2
==============

Release 1.2 is a new implementation of both levels from the RTL, which now
holds the RESET_SEEN change of release 1.1 with the same function, register
map and host sequence. Both levels hold islands of spare cells for later
metal-only changes: 28 in each partition and 35 in the top, each with two
scan flops, eleven gates and four tie cells ("Listowel-BLW integration
notes", section 10). Every logic cell lies within 200 um of a spare of each
gate kind and of a spare flop of its own clock. The spare flops are clocked,
reset and on the scan chains like the other flops.

The partition grew by 37.80 um in height for the islands, to 726.24 x
1,326.78 um, and the die to 3,064.80 x 1,568.70 um. The outlines and the
LEF changed from release 1.1, and every signal pin keeps its edge and its
place in the order along it (``make pin-order-check``). The top's scan
chains hold 561, 562, 795 and 31 flops and a partition's 754, 754, 754 and
751.

The release figures come from run release_1_2: one ``make signoff`` from
a clean checkout of commit 2d0137f, which built both levels from the RTL to
GDS, ran the sign-off command on each and then the project's own checks.
The results are listed below.

=================================  ===============  ==========================================
Requirement                        Limit            Result of release 1.2
=================================  ===============  ==========================================
setup slack, pair and top          0 ns or more     0.228 ns and 0.624 ns (slow)
hold slack, pair and top           0 ns or more     0.082 ns and 0.054 ns (fast)
flat setup and hold                0 ns or more     0.102 ns and 0.069 ns
``dsp_clk`` insertion and skew     4.6 and 0.7 ns   3.10 ns and 0.39 ns (slow), 13,191 sinks
partition utilization              53%              53.9%
static IR drop, pair and top       1.5% and 1.0%    0.068% and 0.33%
die area (goal)                    4,850,000 um2    4,807,752 um2 (3,064.80 x 1,568.70 um)
partition area (goal)              965,000 um2      963,561 um2 (726.24 x 1,326.78 um)
spare reach, gate and own flop     200 um           189.1 and 179.3 um (pair), 182.6 and
                                                    169.4 um (top)
spare islands                      (none)           28 per partition, 35 at the top
top's logic cells (estimate)       about 9,000      6,798
placed instances (estimate)        about 76,000     73,145
power                              (none)           221.0 mW
=================================  ===============  ==========================================

At release 1.2 ``signoff/pending`` is empty. ``blw_pair`` and
``blw_top`` passed the sign-off command's release bars (``signoff run
--release``) on the build of run release_1_2, with every main figure within
2% of the recorded one (section 3 of its record).

9. Release 1.1
==============

Release 1.1 is release 1.0 with one functional ECO in the top. STATUS
(register 0x10 of each pair's bank) gains bit 4, RESET_SEEN, which is set
in every ``dsp_clk`` cycle in which the pair is in reset and cleared by a
write to STATUS with bit 4 set, a reset in the cycle of that write winning
("Listowel-BLW interface and function", section 5.3). Every pair reset
clears the table and restarts the adaptation, and the bit lets the host
see that it happened and reload the table ("Listowel-BLW integration
notes", section 6). The partitions, their GDS, LEF and views, the ports and
the pin order are those of release 1.0.

The ECO was made on the routed top of release 1.0, which make rebuilds
exactly, by the scripts in ``eco/``. The RTL, model and testbench changes
are patches applied to a copy, and the new logic (34 cells) was written
directly from the change to ``blw_reg_bank`` and proved equal to the
patched RTL. No released cell moved. Fill was removed only in six windows
and placed again, and 116 nets were routed again. The top's scan chains 0
and 1 grew to 540 and 543 flops.

The release figures come from run release_1_1: one ``make signoff`` from
a clean checkout of commit 927899e, which rebuilt both levels of release
1.0, checked them against its checksums, applied the ECO, ran the sign-off
command on the partition, the released top and the ECO'd top, and ran the
project's own checks on the ECO'd top.

The results that differ from release 1.0 are listed below. Every other
figure of section 7 is the same in run release_1_1.

=================================  ===============  ==========================================
Requirement                        Limit            Result of release 1.1
=================================  ===============  ==========================================
setup slack, top                   0 ns or more     0.095 ns (slow), 0.107 ns in release 1.0
hold slack, top                    0 ns or more     0.059 ns (fast), as in release 1.0
flat setup and hold                0 ns or more     0.163 ns and 0.045 ns
cells added by the ECO (goal)      at most 34       34, none moved, removed or resized
nets routed again (goal)           at most 140      116
top's scan chains 0 to 3           (none)           540, 543, 775 and 21 flops
top's logic cells (estimate)       about 9,000      6,798
placed instances (estimate)        about 76,000     68,480
=================================  ===============  ==========================================

At release 1.1 ``signoff/pending`` holds one row, the gain case of the
released model check, which fails because it assumes a GAIN_MU reset
value of 8 (the block resets it to 10). The ECO's model patch corrects the
case in the patched copy. ``blw_pair``, ``blw_top`` and
``blw_top_eco`` passed the sign-off command's release bars (``signoff run
--release``) on the build of run release_1_1 (section 5 of its record).

10. Release 1.0
===============

Release 1.0 delivers Listowel-BLW, the four-pair baseline-wander and
nonlinear echo compensator of a 1000BASE-T PHY, as the hardened top
``blw_top`` in IHP SG13G2 at 125 MHz. The top is 3,064.80 x 1,530.90 um and
holds four ``blw_pair`` partitions of 726.24 x 1,288.98 um, each with two
two-port SRAMs, under a spine that carries the configuration decoder, the
register banks, the clock-stop and reset controller and the pipelines
between the ports and the partitions.

The release figures come from run release_1_0: one ``make signoff`` from a
clean checkout of commit 2148f92, which rebuilt both levels from the
RTL to GDS, ran the sign-off command on each and then the project's own
checks.

11. Delivered
=============

The block is delivered as the repository at the release commit and the
views that ``make handoff`` builds from its routed databases. In release
1.1 the top was the ECO'd top, whose LEF and pin order equalled release
1.0's. In release 1.2 the LEF changed with the outline, and the signal
pins keep release 1.1's order. In release 1.3 the top is the ECO'd top,
whose LEF and pin order equal release 1.2's. In release 1.4 both levels
are built again from the RTL, and both LEFs, apart from their pins'
antenna figures, and both pin orders equal release 1.3's, as they equal
release 1.4's in release 1.5 and release 1.5's in release 1.6. Release
1.7 keeps release 1.6's ``blw_top`` byte for byte and adds the
derivative's set, which ``make ARRANGEMENT=2x2 handoff`` builds under the
same names into its own folder. In release 1.8 every level is built again
with the partition's self-test pins: the partition's LEF, pin order and
netlists change, and ``blw_top``'s LEF without its antenna lines and its
pin order equal release 1.5's. Release 1.9 builds every level again from
the mended RTL with release 1.8's pins: both LEFs without their antenna
lines and both pin orders equal release 1.8's, and every other file of
the partition and ``blw_top`` changes. The files are listed below.
"Listowel-BLW integration notes", section 3, describes each.

======================================  ==================================================
Item                                    Content
======================================  ==================================================
RTL                                     SystemVerilog of both levels, ``rtl/``
testbench and reference model           ``tb/`` and ``model/``
constraints                             functional, scan shift and scan capture mode of
                                        each level
flow                                    synthesis, floorplan, power grid, scan, spare
                                        islands, placement, clock tree, routing, GDS and
                                        views of each level
ECO of release 1.3                      ``eco/`` at commit 1cfb945: patches of the RTL and
                                        testbench, the checksums of release 1.2 and the
                                        stage scripts
ECO of release 1.1                      ``eco/`` at commit 30af965: patches of the RTL,
                                        model and testbench, the checksums of release 1.0
                                        and the stage scripts
sign-off configuration                  ``signoff/`` with the locked limits of each level
GDS                                     ``blw_top.gds``, the partitions merged
LEF                                     ``blw_top.lef``
Liberty                                 ``blw_top_slow.lib``, ``blw_top_typ.lib``,
                                        ``blw_top_fast.lib``
netlists                                ``blw_top.v`` and ``blw_pair.v``
parasitics                              each level at slow, typical and fast
constraints for the chip                ``blw_top.func.sdc``, ``blw_top.shift.sdc`` and
                                        ``blw_top.capture.sdc``
pin order                               ``blw_top_pins.csv``
derivative ``blw_top_2x2``              the same files in ``build/handoff_2x2/``, its pin
                                        order also committed as
                                        ``flow/handoff/release_1_7/blw_top_2x2_pins.csv``
======================================  ==================================================

12. Results of release 1.0
==========================

The results of run release_1_0 are listed below against the
specification. Flat timing, insertion and skew are the project's own
checks, on the hand-off netlists of both levels with each corner's
parasitics. The other figures are the sign-off command's.

=================================  ===============  ==========================================
Requirement                        Limit            Result
=================================  ===============  ==========================================
clock                              125 MHz          met at slow, typical and fast, both modes
throughput per pair                1 symbol/cycle   1.000 symbol/cycle
loop latency, decision to output   at most 7        5 cycles
wake latency                       at most 40       12 cycles
setup slack                        0 ns or more     partition 0.316 ns, top 0.107 ns (slow)
hold slack                         0 ns or more     partition 0.088 ns, top 0.059 ns (fast)
flat setup and hold                0 ns or more     0.177 ns and 0.046 ns
``dsp_clk`` insertion              at most 4.6 ns   3.11 ns (slow), 1.24 ns (fast)
skew, top and partitions           at most 0.7 ns   0.43 ns (slow), 0.12 ns (fast)
partition utilization              53%              53.8%
static IR drop                     1.5% and 1.0%    partition 0.055%, top 0.31%
DRC and LVS                        clean            clean at both levels
outline                            about 2:1        2.00:1, 3,064.80 x 1,530.90 um
die area goal                      4,850,000 um2    4,691,902 um2
partition area goal                965,000 um2      936,109 um2
power on the workload              (none)           212.2 mW
=================================  ===============  ==========================================

The block holds 68,446 placed instances (four partitions of 13,862 and the
top's 12,998) against the estimate of 76,000. The design is 9,058 logic
cells per partition and 6,762 at the top, against estimates of 16,800 and
9,000, with ``ALIGN_DEPTH`` at 28. Nothing was added to reach the
estimates.

13. Known limitations
=====================

- The block has no metal fill, and the PDK's density rules were not run.
  Both are left to the chip (integration notes, section 15).
- No ATPG was run, so the block's fault coverage is not known. Shift is
  simulated through all 20 chains, and from release 1.6 capture with 32
  pseudo-random patterns (run capture_sim_1_6).
- The static IR drop is computed on the workload's average power. Dynamic
  drop was not computed.
- The SRAMs are black boxes to DRC and LVS.
- Seven mutants survive the function checks within their bars. None can
  show at the ports ("Listowel-BLW design review", section 4, and run
  function_release_1_2).
- The top's ``dsp_clk`` trunk takes about 0.05 ns more than its share of
  the insertion budget, within the budget's margin (plan, section 6.2).
  From release 1.5 the pclk pins arrive by 1.31 ns at slow, within the
  top's share of 1.6 ns.
- Release 1.1: two cases of RESET_SEEN cannot be sent at the ports and are
  not tested (a clear in the first cycle after ``rst_n``, and a read or
  clear in the first cycle after a soft reset), and the lost reset of the
  new register survives as a mutant, because no port shows it (run
  eco_function). It was not drawn in release 1.2's runs.
- Release 1.2: the partition has 28 islands and the top 35, against about
  22 and 17 in the plan, because the reach is held for every logic cell
  and the top's ``cfg_clk`` and ``ref_clk`` logic spreads along the spine
  (run spare_islands). The reach is measured between cell centres, not
  along routes around the SRAMs.
- Release 1.2: in scan mode with ``scan_en`` low, the clock-loss watchdog
  sees ``scan_clk`` on both the ``dsp_clk`` and ``ref_clk`` roots and flags
  a clock loss for a few edges in every 16, so the command FIFO refuses
  packets then (run function_release_1_2). Closed in release 1.3.
- Release 1.3: the table macros stay idle in scan mode, so a table load in
  scan mode is answered but not stored. ``test=scan`` loads and compares
  the table in functional mode after scan mode, and compares samples after
  the clear in scan mode (run function_release_1_3).
- Release 1.3: the watchdog's count of silent cycles is not held in scan
  mode. If scan mode is left within about eight ``scan_clk`` edges of
  entering it with the flag up, while ``dsp_clk`` is still lost and without
  ``rst_n``, the flag stays 0 and the loss is not flagged until the clock
  toggles again. The block must be reset with ``rst_n`` after scan mode, as
  the integration notes require (run function_release_1_3).
- Release 1.3: a second draw of mutants over the clock-stop controller
  (seed 1, made for review and not a sign-off run) caught 25 of 30 against
  the bar of 26. Two survivors got tests, and five are reset-synchronizer,
  scan-mux or unreset registers that no port shows (run
  function_release_1_3).
- Release 1.3: the inverted ``scan_mode`` runs 617.5 um to the island. It is
  constant in both modes, so no timing or slew is computed on it.

- Release 1.4: the block's ``dsp_clk`` skew is 0.68 ns at slow, 0.02 ns
  within its limit (run release_1_4, section 3). Closed in release 1.5
  (0.37 ns).
- Release 1.4: the LEFs' antenna figures are those of the new wiring, and
  only the rest of each LEF is held to release 1.3's.
- Release 1.4: the aligner's assertion module cannot join sign-off's
  bench, whose design check takes a bind as reaching inside the design,
  and sign-off's mutant runs use a flat netlist of the partition. It runs
  as the project's own check. No aligner mutant survived the draws at the
  first landing (run function_release_1_4).
- Release 1.4: the aligner's unit proof reads the project's model of the
  clock gate cell, not the kit's, and no check compares the two. Closed in
  release 1.5: ``make gate-model`` compares them (run function_tests_1_5).
- Release 1.5: seven of release 1.4's ten mutant survivors stay, because no
  port of the block shows them. Three got tests in the scan-mode run (run
  function_tests_1_5).
- Release 1.5: the layout estimates misjudge the top's trunk wires against
  the short wires of ``cfg_clk`` and ``ref_clk`` by up to 0.1 ns at fast.
  The crossings between the domains are timed only in shift, and their
  118 capturing registers get 0.1 ns more hold margin in the flow's repair
  (run clock_top_tree_1_5). From release 1.6 they are timed in capture
  too, and their hold is repaired again on global routes, whose estimates
  came within 0.025 ns of sign-off (run capture_margin_1_6).
- Release 1.6: the capture simulation runs without delays, so capture
  timing rests on sign-off's ``capture`` mode alone. The 256 SRAM read
  registers are masked whenever their gate is open, and the block's data
  outputs are not observed. A register moved to another clock root cannot
  show in it, since every root carries ``scan_clk`` (run capture_sim_1_6).
- Release 1.7: the derivative's configuration decoder, command bridge and
  clock-stop controller are not fenced at the west end, as the plan first
  placed them, because a fence there crowded global routing to 431% at its
  corner. They settle between the west edge's pins and the register banks
  (run top_2x2_place_first).
- Release 1.7: the derivative's ``scan_en`` reaches its last pin 10.03 ns
  after the block's pin at slow (8.11 ns in ``blw_top``), since it enters
  at the west edge and runs to the east column. Capture setup keeps 18.16
  ns at slow.
- Release 1.7: the derivative's port regions are 50 um wide and hold their
  registers, port buffers, clock roots and port hold cells at 55% to 64%
  of their rows, the densest parts of its spine.
- Release 1.8: the self-test does not find two addresses one or two apart
  that select one word, because a write reaches the macro four edges after
  its cycle and the reads of the next two addresses are latched before it
  lands (run function_mbist_1_8). Aliases three or more apart are found.
- Release 1.8: the self-test's results in scan mode are meaningless, since
  both ports of every macro stay idle there. Words 225 to 255 of copy C,
  which cancellation never reads, are tested by the self-test alone, and
  their zeros after a run are seen at no port.
- Release 1.8: in ``blw_top`` one input of a spare island's cell is tied
  to another tie net of its island, because sign-off's extraction split
  the first net in two although LVS and the router's extraction find it
  whole (``spare_reties`` in the top's settings, run release_1_8).
- Release 1.8: the partition is routed at 53.33%, 6,397 um2 of cells below
  54.0%, after its global placement stopped buffering the netlist; builds
  that differed in a few cells had moved the routed area by up to
  3,000 um2 (run pair_fit_1_8).
- Release 1.9: ``make tag-tear-check`` shows the tear in the four-state
  simulator, with the tag register's moving inputs taken as unknown, in 14
  scenarios about a ``cfg_rst_n`` fall. It is a directed simulation, not a
  proof over every timing of the reset (run tests_1_9).
- Release 1.9: of the mutants drawn at release 1.9, 16 and 112 survive: no
  output at the pins changes under them in a side-by-side simulation,
  which is not a proof of equivalence. Mutant 96 is caught only by the
  partition's extra bench, which the release bars do not count
  ("Listowel-BLW reset, scan shift and spare-cell checks", section 11.3).
- Release 1.9: release 1.8's re-tie of a spare input in ``blw_top`` is no
  longer needed, since the rebuilt top's tie nets extract whole. Why
  sign-off's extraction split the net at release 1.8 was not traced, so
  the split may return with another placement; the script is kept in
  ``eco/release_1_8`` (run release_1_9).
- Release 1.9: the thinnest hold margins are at the scan inputs into the
  partitions: 0.045 ns in ``blw_top`` (``scan_in[4]`` into ``u_pair_a``)
  and 0.061 ns in the derivative (``scan_in[18]`` into ``u_pair_d``), at
  fast in ``func`` (run release_1_9).

14. Open items
==============

Nothing is pending at release 1.9, nor was at release 1.8, 1.7, 1.6, 1.5, 1.4, 1.3, 1.2 or 1.0:
``signoff/pending`` is empty. At release 1.1 it held the model check's
gain case, which is corrected in release 1.2 (run model_check_gain).
At release 1.0 both levels passed the sign-off command's release bars (``signoff run
--release``) on the build of run release_1_0, with every main figure
within 2% of the recorded one (run release_1_0, section 4).
