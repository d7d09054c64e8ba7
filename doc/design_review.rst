.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

==========================
Listowel-BLW design review
==========================

1. Review of the plan
=====================

The plan of Listowel-BLW, as given in "Listowel-BLW plan" and "Listowel-BLW
interface and function", was reviewed against the requirements before design
work began. Concrete cases were worked through it step by step, and its
budgets were recomputed. Each fault below was shown with a failing case, and
the plan was changed as stated. Where no change was made, the reason is
given.

The findings of the first review are listed below.

====  ========================================  ========  ========================================  ==============================
Row   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ==============================
R1    Copy C port A reads the cancellation      high      On an address match the port A read is    test=collide, with constant,
      address in the cycle in which port B                dropped and the written or forwarded      alternating and random
      writes it, about once in 190 cycles with            word is used. The SRAM wrapper asserts    transmit patterns and the
      random symbols and every cycle with a               that port A never reads an address that   wrapper assertion live.
      constant or alternating pattern. The                port B writes.                            Fault r1_collision_read fails
      macro has no collision handling.                                                              every run at the wrapper
                                                                                                    assertion, and
                                                                                                    r1_collision_forward fails
                                                                                                    test=collide

R2    A readback of a stopped pair's table      high      The top answers BUSY without raising      test=table (during a stop and
      raises ``tbl_req``, nothing clocked                 ``tbl_req`` while the pair's gate is      a soft reset), test=stopwake
      answers, and later packets for the other            closed or its reset is asserted. A stop   and test=clockloss, each
      pairs are lost. A soft reset or a clock             waits for an open transfer, and commands  followed by a register write
      loss does the same.                                 are REFUSED while the clock is lost.      to another pair. Faults
                                                                                                    r2_stopped_request (fails
                                                                                                    test=table and test=stopwake)
                                                                                                    and r2_stop_wait (fails
                                                                                                    test=stopwake)

R3    A four-phase handshake takes 6 to 10      high      An asynchronous command FIFO of eight     test=table, a 225-word load at
      ``cfg_clk`` cycles per transfer while a             entries with Gray pointers, reset by      the full byte rate and
      table word arrives every 4 cycles, so               ``rst_n`` only. A full FIFO answers       readback of every word
      words are lost during a table load.                 REFUSED. The depth is derived in
                                                          Listowel-BLW plan, section 7.4.

R4    The pair reset registers are scan flops,  high      In scan mode every reset that a register  scan shift check
      so shifting through them asserts a pair             drives is replaced by the ``rst_n`` pin   (``make scan-sim``) of both
      reset and about 3,000 flops clear                   through a mux after its last register.    levels, alternating and random
      mid-shift.                                                                                    bits through every chain

R5    The clock-loss toggle stops at any        high      The clock-loss flag resets a two-stage    test=clockloss, stopping
      count, so its first change after the                ``dsp_clk`` synchronizer and a 4-bit      ``dsp_clk`` at each phase of
      clock returns can end the loss within               counter, and the pairs leave reset after  the divider. Fault
      about 6 cycles, and the release reaches             16 counted edges of the returning clock.  r5_relock_count fails every
      the pairs through a single ``dsp_clk``                                                        run at the first release
      register.

R6    ``cfg_rst_n`` clears the request and      high      The bridge is reset by ``rst_n`` only,    test=resets, ``cfg_rst_n``
      data of a transfer between synchronizer             and ``cfg_rst_n`` resets only the         pulsed at every cycle offset
      stages, and the ``dsp_clk`` side writes             decoder, which pushes whole commands      of a register write. Fault
      the cleared data to register 0.                     (see S1).                                 r6_bridge_reset fails
                                                                                                    test=resets

R7    During a stop the top's output register   high      ``out_valid[x]`` stays low while the      test=stopwake, checking the
      keeps the last sample with ``out_valid``            gate is closed and until the pipeline     baseline across the stop and
      high, and after wake about 24 decisions             holds new samples, and for ALIGN_DEPTH +  the outputs against the model
      that answer samples from before the stop            4 = 32 edges after wake the integrators   after wake. Faults
      drive the integrator.                               take d = 0 and the updates are held off.  r7_valid_mask and
                                                                                                    r7_decision_hold fail
                                                                                                    test=stopwake, test=resets,
                                                                                                    test=clockloss and test=table

R8    The SRAM starts unknown, so the first     high      After every pair reset both copies are    four-state reset check
      cancellation read, the update, the gain             cleared through port B in 256 cycles,     (``make xprop``), and
      and the integrator become unknown and               with corrections at 0 and adaptation      test=resets with traffic from
      stay so.                                            held off.                                 the first cycle after reset.
                                                                                                    Fault r8_table_clear fails
                                                                                                    every run

R9    With optional repeater stages in the      high      ALIGN_DEPTH = D + 3 for a decoder         test=converge, with the
      spine the decisions arrive two cycles               latency D, with no repeater stage in the  decoder model at D =
      later than the aligner expects, so every            spine (Listowel-BLW plan, section 7.2).   ALIGN_DEPTH - 3 = 25. Fault
      update pairs the wrong sample and                                                             r9_align_depth fails every
      decision.                                                                                     run

R10   The sample pipeline left out the SRAM's   medium    The sample path has seven register        test=workload, bit-exact
      own address latch, so the partition                 edges, and the loop stays at five         against the model at a fixed
      input register and the registered table             cycles.                                   latency, loop of 5 cycles
      word could not both hold.

R11   The clock gate could open as late as      medium    The gate opens by cycle 30, and the       test=stopwake, measuring all
      cycle 40, which left no cycles for the              latency counts to the first restored      25 wakes of single pairs and
      pipeline before the restored sample                 sample of a symbol taken after wake       of low-power idle, 12 cycles
      reaches the port.                                   (Listowel-BLW plan, section 7.3).         at worst

R12   The ``reg_*`` inputs were called static,  medium    ``reg_*`` and ``sts_*`` are timed         test=regs, writing step size
      so a field could be taken a cycle late              single-cycle paths, every field of a      and leak in mid-traffic
      or torn, with a step size seen as 0 for             register changes at one edge, and the
      one cycle.                                          landing edge is specified.

R13   The gain enters the only integrator, so   medium    A second, ungained integrator U drives    test=converge, starting from
      a gain that starts at 0 never moves.                the gain update.                          gain 0

R14   ``B_BM`` tied low like the other unused   medium    ``B_BM`` is tied to all ones.             test=table, load and readback
      SRAM inputs masks every write.

R15   With about 20 bits, truncation of S >>>   medium    The integrators carry at least as many    test=decay, after a long
      L leaves a dead zone of up to 32 LSB.               fraction bits as the largest leak shift.  DC-heavy pattern

R16   Every SRAM input needs 0.85 to 1.0 ns of  medium    The registers that drive a macro sit      run pair_signoff_pass, hold
      hold at slow, which the plan did not                beside it with room for delay cells, and  slack 0.324 ns at slow and
      provide for.                                        hold is repaired at both corners with a   0.088 ns at fast
                                                          margin of 0.15 ns.

R17   With the output registers balanced to     none      No change. The port budgets count from    run top_signoff_first, every
      3.9 ns of insertion delay, the 2.8 ns               the mean clock arrival at the port        port budget met, outputs with
      output budget seemed to leave about 0.26            registers, so insertion delay is not      3.22 ns of slack at slow
      ns.                                                 part of them (Listowel-BLW plan, section
                                                          6.4).
====  ========================================  ========  ========================================  ==============================

2. Second review
================

The plan with the fixes above was reviewed again for resets, clears and
transfers that meet in mid-traffic. Row S4 was found later, by the
``converge`` run of the testbench. The findings are listed below. The fixes
of S1 to S3 are specified in "Listowel-BLW interface and function", sections
4.7, 4.9 and 5.4, and that of S4 in section 5.3.

====  ========================================  ========  ========================================  ==============================
Row   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ==============================
S1    ``cfg_rst_n`` in mid-traffic could tear   high      Each command is staged in registers       test=resets, ``cfg_rst_n``
      a command or corrupt the FIFO write                 reset only by ``rst_n`` and pushed three  pulsed at every ``cfg_clk``
      pointer, because the decoder's push and             ``cfg_clk`` cycles later, only if a       offset of a register write and
      command registers clear asynchronously              synchronized copy of the decoder's reset  of a table load. Fault
      while the FIFO keeps running on                     stayed inactive since the capture.        s1_staged_push, caught by the
      ``cfg_clk``.                                                                                  bridge's assertion in
                                                                                                    test=resets (section 5)

S2    A table load during the 256-cycle clear   high      The end of the clear is a condition for   test=table, a load from the
      after a pair reset was accepted and then            service, requests during the clear are    first cycle after a soft reset
      lost, because every stated condition for            answered BUSY, and ``sts_clearing``       ends and through the clear.
      service held while port B was busy with             shows the clear.                          Fault s2_clear_service fails
      the clear.                                                                                    test=table

S3    A pair reset during an open table         high      Assertion of a pair's reset ends its      test=clockloss, a loss during
      transfer left the transfer open for ever            open transfers in the top with BUSY and   a readback followed by a stop
      and blocked later stops.                            releases the stop interlock, and the      of that pair. Fault
                                                          pair's acknowledges are ignored until     s3_reset_abort fails
                                                          its reset has ended.                      test=clockloss. In
                                                                                                    test=resets ``rst_n`` also
                                                                                                    resets the executor, so that
                                                                                                    run does not reach this fix

S4    With the reset GAIN_MU of 8 and           high      PARAM resets with GAIN_MU 10              test=converge and test=decay.
      ALIGN_DEPTH 28 the gain update diverged             (0x060A0408), a gain step at which the    Fault s4_gain_step fails
      in the converge run. The gain reached               loop converges.                           every run
      4.6 times the droop and the error power
      100065, and DC-heavy symbols made the
      loop unstable.
====  ========================================  ========  ========================================  ==============================

3. Review of the changed floorplan
==================================

The floorplan was changed after the RTL freeze to bring the die to 2:1,
with the SRAMs of each partition standing upright along its west and east
edges ("Listowel-BLW plan", sections 4 and 5). The changed plan was reviewed
again against the requirements alone, and each fault was shown with a
failing case. The findings are listed below.

====  ========================================  ========  ========================================  ==============================
Row   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ==============================
F1    The grid of a partition must be on        high      A Metal5 strap lies along each Metal4     run pair_signoff_upright,
      Metal5 and TopMetal1, and the plan had              supply bar of the upright SRAMs and       checks grid, ir and lvs; the
      dropped Metal5. The reviewer also                   meets the TopMetal1 straps. The bars      floorplan check holds the grid
      expected the SRAMs' supply bars to run              run east to west in R90, so TopMetal1     to Metal5 and TopMetal1
      parallel to TopMetal1 and stay open.                crosses them, and no bar is left open.

F2    Pins of a rotated SRAM lie along a        high      No change. The router reached every       run pair_signoff_upright,
      vertical edge, which Metal2 runs                    SRAM pin with no violation.               checks routing, drc and lvs;
      parallel to, so each needs a wrong-way                                                        run pair_route_upright, no
      stub or a Metal3 escape on tracks of                                                          routing violation
      another pitch.

F3    Budgets, flat timing, the pair reset,     high      Both levels are signed off again on the   runs pair_signoff_upright and
      IR drop and the scan chains were                    upright layouts, and the project's own    top_signoff_upright, with the
      measured on the old layouts.                        checks run on them.                       project's own checks

F4    The frozen outlines of the plan           high      The plan lists the new outlines and the   make check-floorplan, which
      (section 10) and the floorplan check                first ones as history. The floorplan      holds the new outline and fails
      still held the old partition and die.               check holds the new outline, the          on one 30% wider
                                                          orientations and the die's aspect.

F5    The hold paragraph still placed the       low       The text now places them in the column    run pair_signoff_upright, hold
      SRAM drivers in the old canceller band,             beside the pins and gives the halo        at the SRAM inputs at both
      and the halo was not given.                         (3.84 by 3.78 um).                        corners

F6    The clock budget was argued from the      low       Argued from the new reach: north edge to  make clock-check on the
      side channels, which are gone.                      the SRAM clock pins about 340 um above    upright layouts
                                                          the south edge.

F7    The spine area, the longest spine path    low       Recomputed: 0.558 mm2, 2.97 mm and        the plan's sections 5.3, 6.3
      and the pair reset's reach were those               1.75 mm.                                  and 6.5
      of the old die.

F8    3,064.96 um rounded down to 3,064.80 um   low       The partitions' origins are snapped to    make check-floorplan-top,
      cannot keep every 20 um channel and 50              the 0.48 um grid by the floorplan, which  every partition on the 0.48
      um margin exact, and an origin off the              leaves channels of 19.68 to 20.16 um and  um grid; run top_route_upright,
      0.48 um grid puts partition pins off                margins of 49.92 um.                      no routing violation
      the top's tracks.
====  ========================================  ========  ========================================  ==============================

4. Coverage
===========

The runs named ``test=`` are runs of the top-level testbench. The scan shift
check and the four-state reset check are the project's own checks, and the
hold and port budget checks are part of the whole sign-off run named.

All ten testbench runs passed on the RTL and on the synthesized and routed
netlists of both levels in run release_1_0, which also met the line,
branch and mutant coverage of both levels and caught every planted fault of
section 5. The four-state reset check passed on the RTL, and the scan shift
check passed through all 20 chains of the stitched netlists, in the same
run. The port budgets of R17 were met in the top's sign-off of that run.

The function checks of run function_mutants caught 28 of 30 mutants and
16 of 20 control mutants of the partition, and 29 of 30 and all 20 control
mutants of the top. The survivors are listed below. Each was traced through
the RTL by hand, and none can show at the ports. Five are registers without
their reset, which differ only after a reset with no edge in it, and such a
reset happens only in a stop. The other two add work that nothing uses. The
sign-off command neither proved nor set aside any of them.

=====  ======  ============================================  ==================================================
Level  Mutant  Change                                        Why no port shows it
=====  ======  ============================================  ==================================================
pair   6       aligner stage 21 never reset                  The first edge in reset loads it from the stage
                                                             before, which is reset. After a reset in a stop,
                                                             the wake hold keeps ``in_dec_valid`` at 0 until
                                                             the stage has left the aligner.
top    14      aligner stage 23 of pair c never reset        As for mutant 6 of the pair.
pair   91      ``corrected_valid`` never reset               The second edge in reset clears it. After a reset
                                                             in a stop, the top's output mask hides
                                                             ``out_valid`` for the first four edges and the
                                                             wake hold covers the aligned valid bit.
pair   101     ``sample_valid`` never reset                  As for mutant 91, from the first edge in reset.
pair   103     ``stage_a_request`` never reset               The first edge in reset clears it. A gate closes
                                                             only after the last acknowledge, so the request
                                                             pipeline is empty in every stop.
pair   21      a served table write also reads copy U        The read lands in the raw word and forward
                                                             registers, which every later update or read loads
                                                             for itself before it uses them.
pair   109     the port B word register loads every cycle    The word is used only while port B writes, and it
                                                             is loaded for every such cycle as before (0 during
                                                             the clear), so only the macros' idle data pins
                                                             change.
=====  ======  ============================================  ==================================================

A lost reset of the last valid register of the update pipeline (mutant 110
of the top) showed only in STATUS, in the cycle after a pair's first edge out
of a reset taken in a stop. ``test=stopwake`` now reads STATUS in that cycle
on every pair, and catches it.

5. Planted faults
=================

The fix of every high-severity row that lies in the RTL is taken out by a
patch under ``tests/faults/``, marked in its first lines as a deliberate
test bug. The top's sign-off configuration lists each patch as a fault,
with the run that must fail on it, and the faults check plants each one in
a copy of the project. Every patch was also applied by hand to a clean copy
of the RTL, where all ten runs were made (``make bench``). The faults and
the runs that failed by hand are listed below. In run faults_top, the
faults check of the top, 13 of the 14 faults failed their named run and
s1_staged_push did not, which led to the bridge's assertion below.

====================  ===  ============================================  ==================================
Fault                 Row  Change                                        Runs that fail
====================  ===  ============================================  ==================================
r1_collision_read     R1   port A read kept and the written word not     all ten, at the SRAM wrapper's
                           forwarded                                     assertion in the first cycle of
                                                                         the clear
r1_collision_forward  R1   read dropped, but the written word not used   all ten
r2_stopped_request    R2   request raised to a stopped or stopping pair  stopwake and table
r2_stop_wait          R2   gate closes with requests in flight           stopwake
r5_relock_count       R5   release without the 16 counted edges          all ten
r6_bridge_reset       R6   bridge write side reset by ``cfg_rst_n``      resets
r7_valid_mask         R7   ``out_valid`` not masked after a stop         stopwake, resets, clockloss and
                                                                         table
r7_decision_hold      R7   decisions not held off after a wake           stopwake, resets, clockloss and
                                                                         table
r8_table_clear        R8   no table clear after a pair reset             all ten
r9_align_depth        R9   aligner two stages short                      all ten
s1_staged_push        S1   staged command pushed after the decoder's     resets, at the bridge's assertion
                           reset was seen
s2_clear_service      S2   table requests served during the clear        table
s3_reset_abort        S3   pair reset leaves its requests in flight      clockloss
s4_gain_step          S4   GAIN_MU resets to 8                           all ten
====================  ===  ============================================  ==================================

Fault s1_staged_push passed every run of the testbench at first. The guard
of S1 drops a staged command only when the decoder's reset falls in the
cycle after the capture. The specification leaves a command captured within
three ``cfg_clk`` cycles before ``cfg_rst_n`` falls free to run or not, so
the ports accept both outcomes, and the torn command that the guard
prevents needs ``cfg_rst_n`` to fall inside the setup and hold window of
the capture edge, which a simulation without delays cannot produce. The
bridge therefore asserts its guard (``no_push_after_decoder_reset`` in
``blw_cmd_fifo``): every push must follow three ``cfg_clk`` cycles in which
the decoder was running. The assertion has no effect on the synthesized
netlist. With the patch applied, test=resets fails on it (the first time at
13,281 ns).

The reset term of the top's BUSY answer (``pair_running`` in
``table_allowed`` of ``blw_cmd_exec``) is not planted. With that term
removed by hand all ten runs passed, because the ports show the same answer
without it. The request then reaches a pair in reset, and the executor ends
it as BUSY one cycle later through the fix of S3, or the pair leaves reset
in that cycle and answers BUSY because its clear has begun.

The fix of S3 is reached only by test=clockloss. In test=resets the pair
reset comes from ``rst_n``, which also resets the command executor.

R3 and R4 have no planted fault. The fix of R3 is the command FIFO itself,
which no small change takes out, and whether any run fills the FIFO, and so
exercises its REFUSED answer, was not checked. The fix of R4 is checked by
the scan shift check on stitched netlists, whose own faults include pair
reset muxes that select their registers in scan mode (Listowel-BLW reset
and scan checks, section 3.3).

6. Review of the release 1.1 ECO
================================

The ECO of release 1.1 adds RESET_SEEN (STATUS bit 4) to the top's register
banks on the routed top of release 1.0 ("Listowel-BLW plan", section 10).
Its plan was reviewed against the requirements in the same way as the
first plan. The findings are listed below.

====  ========================================  ========  ========================================  ==============================
Row   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ==============================
E1    The routed top is filled, so a new cell   medium    Every released cell is locked. Fill is    frozen check of blw_top_eco
      overlaps fill. Removing fill or                     removed only in six windows, one beside   (placement, with figures
      legalizing around the new cells                     each bank, one beside the command         cells_moved 0 and
      removes or moves released cells, and                registers and one beside the result       cells_removed 0 held as
      the frozen placement check fails.                   register. Each window grows until its     goals), run release_1_1;
                                                          fill is twice the width of its cells.     windows in run eco_route
                                                          The new cells are legalized there and
                                                          the windows are filled again after the
                                                          hold check. The frozen table states
                                                          that fill is not compared.

E2    The released netlist has tree, repair     medium    The edit is written directly from the     equiv and rtl of
      and hold buffers, stitched scan and                 change to ``blw_reg_bank``, in            blw_top_eco against the
      generated names that a fresh synthesis              ``eco/edit.tcl``, and finds each          resynthesized patched RTL,
      of the patched RTL lacks, so a                      register by the net that it drives. The   and the goal cells_added of
      difference of whole netlists reports                ECO'd top is proved equal to the          at most 34, run release_1_1
      hundreds of cells outside the bank.                 patched RTL, resynthesized by the
                                                          release's script.

E3    The host clears RESET_SEEN and reloads    none      No change. A table load or readback is    test=status: a load during the
      while the 256-cycle clear still runs,               answered BUSY until the clear ends (row   clear after a clock loss
      so words at addresses not yet cleared               S2). The host sequence (clear the bit,    answered BUSY, and a load in
      seem lost.                                          wait for the clear to end, reload) is     the first cycle after the
                                                          given in "Listowel-BLW interface and      clear answered OK
                                                          function" and the integration notes.

E4    make rebuilds release 1.0 before the      low       ``eco/release_1_0.sha256`` holds the      the release check of make
      ECO. Another tool version or thread                 SHA-256 of both levels' synthesized and   signoff, run release_1_1;
      count gives another routed top, and the             final netlists, routed DEFs and GDS,      make release-check-fails,
      ECO's frozen and equivalence checks                 and of the tool versions, written by      which fails on a DEF with one
      compare only with that rebuild.                     ``scripts/release_checksums.sh`` from     line added
                                                          the build of run release_1_0. The
                                                          ECO starts only once the rebuild
                                                          matches.
====  ========================================  ========  ========================================  ==============================

Two of the six windows do not lie beside a bank. The shared STATUS decode
and the read select stand beside the command registers, and the last gate
of the read path beside the result register, because the banks' address,
write data and read value pass through the executor's registers in the
flat netlist.

The scripts of the ECO (``eco/``), its checksums and its configurations
remain at commit 30af965, from which release 1.1 is built.

7. Review of the release 1.2 plan
=================================

Release 1.2 is a new implementation of both levels from the RTL with the
RESET_SEEN change, and spare-cell islands for later metal-only ECOs
("Listowel-BLW plan", section 11). Its plan was reviewed against the
requirements. The findings are listed below.

====  ========================================  ========  ========================================  ==============================
Row   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ==============================
G1    A taller outline might miss the area      none      No change. The goals are 965,000 um2      die_area_um2 goals of both
      goals, if these were the estimates of               for the partition and 4,850,000 um2 for   sign-off runs, run
      the first floorplan (941,700 and                    the die. The partition is 726.24 x        release_1_2
      4,697,100 um2).                                     1,326.78 um (963,561 um2) and the die
                                                          3,064.80 x 1,568.70 um (4,807,752 um2).

G2    A 4 x 4 grid over the northern logic      high      The grid covers the extent of the         own spare check on the placed
      leaves the band between the SRAMs, with             placed logic (4 x 5), one island stands   and routed partition (reach
      the read and macro-input registers and              beside each SRAM's pin edge outside its   of each gate kind and of a
      the collision bypass, about 510 um from             halo, and islands are added where a       pclk spare flop), and
      a spare.                                            cell is out of reach. The reach is 200    spare-check-fails, which
                                                          um, Manhattan.                            fails with island g21 removed

G3    Ten top islands are 306 um apart, and a   medium    The dsp_clk islands stand in a row at a   own spare check on the routed
      dsp_clk cell beside the decoder passes              pitch of 156 um, derived from the reach   top, with the distance to a
      a domain-blind check with a cfg_clk                 and the spine's height, and the reach     spare flop of each cell's own
      flop 306 um away.                                   to a spare flop is measured by clock      clock
                                                          domain. Islands of cfg_clk and ref_clk
                                                          are added wherever their logic is out
                                                          of reach.

G4    One tie cell drives 27 spare inputs,      medium    Four tie cells an island, at most seven   fanout check of both sign-off
      over the library's default fan-out                  loads each, counted in the island's       runs; tie loads in the own
      limit of 8.                                         area. Ties and their nets are kept from   spare check
                                                          repair.
====  ========================================  ========  ========================================  ==============================

The partition needed 28 islands, not about 22. Besides the 4 x 5 grid
and the two SRAM islands, six were added in the band between the SRAMs,
where global placement leaves repair buffers out of the SRAM islands'
reach. The top needed 35 islands, not about 17: 20 on dsp_clk, 10 on
cfg_clk and 5 on ref_clk. The command FIFO's 573 cfg_clk registers spread
over about 1,700 um of the spine, and the clock-stop controller's logic
and ports over about 600 um, so one island of each clock cannot reach
them.

8. Review of the release 1.3 plan
=================================

Release 1.3 is a metal-only ECO of the released top of release 1.2
("Listowel-BLW plan", section 13). The plan first proposed that the
error-power monitor skip the table clear, and was reviewed with that
change (M1 to M4). M1 showed the change wrong, so the plan now holds the
scan-mode hold of the clock-loss flag, which a second review read (M5 to
M7). The findings are listed below.

====  ========================================  ========  ========================================  ==============================
Row   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ==============================
M1    With ALIGN_DEPTH 28 the update cycles     high      The monitor change is dropped. The host   test=status of blw_top_eco
      that carry the clear's zero corrections             learns of every reset from RESET_SEEN,    (RESET_SEEN through each
      run from cycle 33 to 288 after the                  and release 1.3 changes the clock-loss    reset alone), test=scan
      release, so a rule on the clearing bit              flag instead. The monitor is as in        (RESET_SEEN after a clock
      admits 257 to 288, and the table stays              release 1.2.                              loss after scan mode) and
      zero until it is reloaded or adapts.                                                          test=monitor, run
      ERR_POWER still reads high after every                                                        function_release_1_3
      reset.

M2    A net whose pins change is routed again   medium    Before the edit a script lists the        layer listing in the ECO's
      whole. Release 1.2 routes long signal               layers of the released wiring of every    run record, frozen check of
      runs on Metal4 and Metal5, so such a                net whose pins change, and the            blw_top_eco, GDS mask list
      reroute can change Metal4 or Metal5, and            connections are chosen so that those      (make mask-list)
      the mask list grows from five to seven              nets lie within Metal1 to Metal3.
      or the frozen layers fail.

M3    Nothing holds the five-mask target. A     low       The frozen layers hold Metal4, Via3 and   frozen check of blw_top_eco,
      Metal4 jog on a new net passes the                  everything above, and the ECO route's     GDS mask list (make
      frozen check and the goals, and the mask            top layer is Metal3. Metal4 and Via3      mask-list)
      list shows seven masks with no record.              are released only with a written reason.

M4    New partition views cannot reach the      low       No longer applies: release 1.3 does not   checksum check of the
      top's sign-off, because a shared layout             change the partition. A later partition   partition's views before the
      file names them and no configuration can            ECO writes its views to a folder of its   ECO (make release-check)
      override it.                                        own.

M5    A mux2 with the tie on A0, S on           low       The gate gives D and not scan_mode from   equivalence in blw_top_eco
      scan_mode and A1 on the released D gives            two kinds held twice in every island,     (scan_mode free), and
      D only in scan mode, so in functional               and no mux2. The plan's inv_2 and nor2    test=clockloss and test=scan,
      mode the flag never rises and a lost                need scan_mode itself, which release 1.2  which both fail on the
      dsp_clk neither resets the pairs nor                carries only on nets with Metal4 and      inverse rule (runs
      refuses packets.                                    Metal5 wiring (M2), so the layout uses a  function_release_1_3 and
                                                          nand2 of D and the inverted scan_mode     eco_metal)
                                                          and an inv_2.

M6    In scan mode the flag takes scan_clk,     low       The rule is stated as: while scan_mode    test=scan of blw_top_eco, in
      and with scan_en at 1 it loads its chain            is 1 and scan_en is 0 the flag loads 0    which every packet in scan
      input, so a 1 shifted into it stays up              at every edge of its clock, and in        mode must be answered OK, and
      for up to three edges after scan_en                 shift it is a chain bit ("Listowel-BLW    fault eco_scan_flag; section
      falls.                                              interface and function", section 6.3).    6.3 of the interface
                                                                                                    document

M7    A release 1.2 pattern that captures the   low       The integration and release notes say     release notes of release 1.3
      flag at 1 miscompares on release 1.3                that capture on the ref_clk chain
      silicon, which captures 0, and rejects a            changed and that patterns must be
      good die.                                           generated again from the release 1.3
                                                          netlist.
====  ========================================  ========  ========================================  ==============================

The RTL has no shift, so the case of M6 in which a 1 is shifted into the
flag cannot be simulated on the RTL. test=scan covers capture with
``scan_en`` at 0 and the refusals that the old rule gave there.

9. Review of the release 1.4 plan
=================================

Release 1.4 replaces the aligner's shift register by a clock-gated
circular buffer on release 1.3's outlines ("Listowel-BLW plan", section
14). The review of that plan showed the faults listed below, each of which
changed the plan.

====  ========================================  ========  ========================================  ==============================
Row   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ==============================
P1    A gate-level run from a random start      medium    Every entry's gate opens in its write     gatesim of both sign-offs
      with the pair's reset low from time 0               cycle or while the pair is in reset, as   (random starts and all ones,
      and never falling: the counter clears               every other gate of the partition. The    synthesized and routed
      at the first edge, so only entry 0's                unit comparison with the shift register   netlists), the unit proof and
      gate opens in reset, and entries 1 to               starts from random register values.       bench of the aligner (make
      26 keep their power-up values and reach                                                       aligner-proof, make
      ``aligned_*`` 2 to 27 edges after the                                                         aligner-check), and make
      release.                                                                                      aligner-checks

P2    The outline plan relaxed the locked die-  high      The locked goals stay, and the partition  run power_baseline, run
      area goals, and the area estimate left              and the die keep release 1.3's outlines,  pair_fit_1_4, the die-area
      out the hold cells of the shift                     LEFs and pins. The shift register's       goals of both sign-offs, the
      register, so any growth breaks a locked             delay cells were counted first (364       utilization check, make
      target.                                             cells, 3,003 um2). The aligner did not    handoff-unchanged
                                                          fit (58.2% after the tree), and the q-
                                                          only scan flop with its scripts, a clock
                                                          tree and chains fitted to the gated
                                                          entries, a flow budget for ``scan_en``
                                                          and shared SRAM ties brought the
                                                          partition to 53.8%.

P3    A lost reset of the write counter, of     medium    The pair's function and mutant checks     run function_release_1_4 (two
      the output register or of an entry                  ran on the new RTL before the layout,     seeds at the first landing),
      shows at no port, and the locked bench              with the sign-off seed and seed 1. No     the mutant check of blw_pair
      cannot gain a run.                                  aligner mutant survived either draw. An   at release, and make
                                                          assertion module bound to the aligner     aligner-checks with make
                                                          checks the three resets, but sign-off's   aligner-checks-fails
                                                          design check takes a bind as the bench
                                                          reaching inside the design, so it runs
                                                          as the project's own check.
====  ========================================  ========  ========================================  ==============================

Sign-off's mutant runs replace the pair by one flat netlist, so a module
bound to ``blw_aligner`` is not built into them in any case. A lost reset
in the aligner that a future draw picks would have to be caught by the
ports, or be listed with its reason.

From release 1.4 the change of release 1.3 stands in the RTL, and the
rows of section 8 that name ``blw_top_eco`` are covered by the same runs
and fault in the top's own configuration, which plants fault
eco_scan_flag with the others. ``blw_top_eco`` and the ECO's own checks
(``make mask-list``, ``make release-check`` and their failing cases) stay
buildable at commit 1cfb945.

10. Review of the release 1.5 plan
==================================

Release 1.5 builds both levels again with a designed top clock tree and
the partition of release 1.4 ("Listowel-BLW plan", section 15). The review
of that plan showed the faults listed below, each of which changed the
plan.

====  ========================================  ========  ========================================  ==============================
Row   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ==============================
C1    Gate clones made by the tree builder      high      Clones, if used, are made at a fixed      the utilization check and the
      come after the scan stitch, so each                 count per entry before the stitch, and    partition's hold-cell count in
      clone boundary inside an entry's chain              every partition tree change is checked    run release_1_5
      becomes a link between subtrees that                against the 2,288 um2 left under 54.0%.
      needs a hold cell. Four clones per                  No clone was made: the partition's tree
      entry cost about 2,460 um2 against                  is release 1.4's, and the top's tree is
      2,288 um2 of headroom.                              built with gate clones off.

C2    Balancing the SRAM clock pins to the      medium    The SRAM clock pins stay the partition's  the partition's sign-off hold
      entries adds about one delay cell to                earliest sinks. The partition's tree is   figures, the hold-cell count
      each of the 104 SRAM inputs, about                  unchanged, and the top centres its own    and the clock check's groups in
      1,700 um2.                                          registers on the partition's spread.      run release_1_5

C3    A top balanced to the view's latest       medium    The partition's flow writes its earliest  the clock check's skew and goal
      sink (1.916 ns) centres the top's                   and latest sink behind pclk, and the      (runs clock_top_tree_1_5 and
      registers on the gated entries and                  top's flow delays each branch to their    release_1_5)
      gives 0.534 ns of skew, over the goal               middle. The result is judged on the flat
      of 0.50 ns.                                         clock check.

C4    The first power goals contradicted        low       35.4 mW per partition and 159.0 mW for    the power goals of both
      each other: four partitions at 36.0 mW              the block, within 5% of release 1.4.      configurations in run
      and the top's 16.56 mW exceed 160.0 mW.                                                       release_1_5
====  ========================================  ========  ========================================  ==============================

11. Review of the release 1.6 plan
==================================

Release 1.6 makes scan capture a signed-off mode of both levels, with the
partition of release 1.5 ("Listowel-BLW plan", section 16). The review of
that plan showed the faults listed below, each of which changed the plan.

====  ========================================  ========  ========================================  ==============================
Row   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ==============================
D1    In scan mode ``rst_n`` drives about       high      In ``capture`` ``rst_n`` and              the recovery and removal items
      13,000 reset pins through the reset                 ``cfg_rst_n`` are inputs on ``scan_clk``  of both sign-offs in capture,
      muxes with no synchronizer. Bounded as              with the tester's 10 ns share, so both    and the flat check's capture
      in ``shift``, with its hold check                   checks stand at every reset pin. The      rows (runs capture_baseline_1_5
      removed, removal is unchecked, so a                 flat check fails capture when a reset     and release_1_6);
      release near a capture edge could free              pin has no removal check.                 ``make flat-timing-capture-fails``
      part of a partition before the edge and
      part after.

D2    With ``scan_en`` timed, every clock gate  high      Listed as registers clocked apart where   the clocks item of both
      would be a port register, about 1.8 ns              the clocks item counts them. It does      sign-offs in capture (run
      before its flops' mean arrival, far                 not: its clock pins are the flip-flops'   capture_baseline_1_5)
      beyond 2% of the period or 300 ps.                  and the macros' alone, so no list is
                                                          written and no tree was bent.

D3    The spare flops are chain bits in         high      The capture simulation's reference takes  the capture simulation and its
      neither the RTL nor the synthesized                 them from the spare list: the tied data   masked count (run
      netlist, so every pattern would fail on             input where their clock pulses, their     capture_sim_1_6)
      them or skip them unseen.                           load where it does not. Registers that
                                                          depend on SRAM outputs or registers
                                                          outside the chains are masked, counted
                                                          and listed.

D4    A crossing in ``capture`` has no common   medium    Hold in capture is repaired after the     the capture hold of the top's
      clock path below the ``scan_clk`` split,            tree and again on global routes, with     crossings at fast, flow against
      so the estimate errors of both trees add            0.1 ns more uncertainty on the 118        sign-off (runs
      up and a crossing repaired to 0.1 ns can            registers that take data from another     capture_margin_1_6 and
      end at -0.05 ns at sign-off.                        domain. The margin was set from the       release_1_6)
                                                          flow's and sign-off's hold on those
                                                          crossings.

D5    Adding ``capture`` to the partition's     medium    The partition's layout scripts stay as    ``make partition-unchanged`` in
      repair re-implements it, and nothing                in release 1.5, ``capture`` joins only    the release run (run
      would show that its netlist, parasitics,            its constraints and sign-off              release_1_6)
      GDS and views equal release 1.5's.                  configuration, and checksums of its
                                                          netlists, DEF, GDS, LEF, views and
                                                          parasitics are compared with release
                                                          1.5's.

D6    Every root carries ``scan_clk`` in scan   low       The capture simulation is seen failing    the capture simulation's two
      mode, so a register moved to another                on two neighbours of one chain swapped    failing runs (run
      root captures the same value and a                  and on one register's clock moved to a    capture_sim_1_6)
      "wrong root" fault cannot fail the                  gate whose enable is loaded differently.
      capture simulation.

D7    The plan's fixed names listed only        low       The modes are ``func``, ``shift`` and     the lock and sdc items of both
      ``func`` and ``shift``, with                        ``capture``, and ``scan_clk`` is bound    sign-offs
      ``scan_clk`` in shift alone, while the              in ``shift`` and ``capture`` at both
      locked limits bind it in ``capture``                levels (on the ``pclk`` port inside the
      too.                                                partition).
====  ========================================  ========  ========================================  ==============================

12. Review of the release 1.7 plan
==================================

Release 1.7 adds the derivative ``blw_top_2x2``, the release 1.6 RTL of the
top with four release 1.6 partitions two by two about a spine across the
middle of a die for a second PHY's slot ("Listowel-BLW plan", section 17).
The review of that plan showed the faults listed below, each of which
changed the plan.

====  ========================================  ========  ========================================  ==============================
Row   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ==============================
V1    Rounded up to whole rows of 3.78 um, a    medium    The die is 822 rows, 3,107.16 um, the     the ``die_height_um`` and
      die of two partitions, two channels, a              tallest within the slot, so the spine     ``die_width_um`` goals of the
      40 um margin at each end and a spine of             and both end margins take at most         derivative's sign-off, and the
      336 um is 823 rows, 3,110.94 um, over               413.6 um; with margins of 40 um the       outline lines of the floorplan
      the slot's 3,110 um.                                spine is 333.60 um. The width is          check (run release_1_7)
                                                          1,532.64 um on the site grid.

V2    The top's layout configuration held the   medium    Split into a common file that both tops   the ir, crossings and equiv
      crossings, scan entry and port budgets              include and a supply-point file for       items of both tops' sign-offs
      of every top with the supply points of              each top, written by                      (run release_1_7)
      the 3,064.80 um die. Included by the                ``scripts/power_sources.py`` from that
      derivative, half its points lie outside             top's routed grid. ``blw_top``'s
      a 1,532.64 um die; an included file                 configuration holds the same entries
      can't be overridden.                                as before.

V3    The derivative's outline (about 1:2,      medium    The plan, README and integration notes    the floorplan check of each top
      two by two, configuration and clocks on             say that the derivative follows the       in ``make signoff`` and its
      the west edge) departs from the                     second PHY's slot in its own locked       failing case
      specification's floorplan section, and              limits in place of that section. The      (``make check-floorplan-2x2-fails``),
      the floorplan check would fail it or be             floorplan check has targets for each      and ``make ci-floorplan-2x2`` in
      loosened for both tops.                             top: ``blw_top`` keeps the 1.9 to 2.1     CI (run release_1_7)
                                                          aspect, the row and the north edge.

V4    The clock path lengths were understated:  low       The figures were corrected; an            the derivative's clock check
      the ``blw_top`` pin stands at x =                   insertion close to release 1.6's          against the 3.9 and 0.50 ns
      1,705.9 um, and the derivative's path               still follows.                            goals (run release_1_7)
      counts the ``pclk`` pin's place and
      half the spine, about 1,380 um each,
      not 1,140 um.

V5    "TopMetal1 is vertical" no longer keeps   low       The cause is the partition abstract's     the routing item of the
      top signals off the partitions, since a             obstruction of every layer it uses over   derivative's sign-off (run
      vertical TopMetal1 wire could cross a               its whole area.                           release_1_7)
      partition in a two-by-two layout.
====  ========================================  ========  ========================================  ==============================

13. Review of the release 1.8 plan
==================================

Release 1.8 adds a March test of both table copies in each partition,
started and read through the register bank ("Listowel-BLW plan", section
18). A first plan of the release, which made the error-power monitor skip
the table clear, was reviewed first and dropped (rows W1 to W4). The
review of the self-test plan showed the faults in rows W5 to W9, each of
which changed the plan.

====  ========================================  ========  ========================================  ==============================
Row   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ==============================
W1    The first plan of release 1.8 made the    high      That change was dropped, as in review M1  not applicable: the plan was
      error-power monitor skip the table                  of release 1.3. The host learns of every  replaced by the memory self-
      clear. With ``ALIGN_DEPTH`` 28 the                  reset from RESET_SEEN.                    test
      clear's zero corrections reach update
      cycles 33 to 288, so with a window of 0
      or 1 the first result after a reset is
      still made of clear-time samples, and
      the table stays at zero until reloaded.

W2    The ``converge`` run and the model check  medium    None needed, since the change was         not applicable
      count the clear's cycles in the monitor,            dropped.
      and planted faults rely on it; the
      dropped change would have broken them.

W3    The tops cannot take new partition views  high      Release 1.8 builds every level again, so  not applicable
      without being rebuilt: both include one             the case does not arise.
      macro entry for the partition, whose
      views every top stage hashes.

W4    The nets of a partition ECO would likely  medium    Release 1.8 is no metal-only change, so   not applicable
      reach Metal5, outside the masks of a                the case does not arise.
      metal-only change.

W5    Driving the macros' BIST inputs switches  high      The controller drives the macros through  the wrapper's collision
      ``*_BIST_EN`` beside functional                     their functional ports as one more        assertion in every bench run
      accesses, which the datasheet forbids               source of the request path and of copy    and the self-test cases on the
      and no timing check sees.                           C's address, and every ``*_BIST_EN``      project's SRAM model (run
                                                          stays 0.                                  function_mbist_1_8)

W6    Raising the partition's and               high      The lock and both outlines stand. The     the area goals of the three
      ``blw_top``'s locked area goals relaxes             controller uses the functional ports and  sign-offs and the utilization
      a target and moves ``blw_top`` off the              the request path, and the partition is    check (runs pair_fit_1_8 and
      first PHY's floorplan.                              routed at 53.33% (run pair_fit_1_8).      release_1_8)

W7    The bench has no run to spare and may     medium    The self-test cases go into existing      ``make sram-model`` and its
      not reach inside the design, so it                  runs, and the project's own SRAM model,   failing case, and the bench
      cannot plant a stuck bit, an alias or a             declared as the macro's model, reads its  runs with the planted
      coupling in the kit's SRAM model.                   faults from a package of the bench. It    controller faults (run
                                                          is compared with the kit's model with no  function_mbist_1_8)
                                                          fault set.

W8    ``make signoff`` holds the levels to      medium    The checksum lists of the partition,      ``make signoff`` of run
      release 1.5's abstracts and pin orders,             ``blw_top`` and both abstracts and pin    release_1_8
      release 1.6's files and release 1.1's               orders are written again from release
      partition pin order, so every such check            1.8's build, and the partition's pin
      fails once partition pins are added.                order file has a successor with the
                                                          self-test pins. Both tops keep their pin
                                                          order files.

W9    The plan said that bits 0 to 2 of a       low       The reason was restated: copy C has no    the plan's section 18
      correction never reach a port, but they             readback, words 225 to 255 of copy C are
      decide ``out_sample`` whenever bit 3 is             never read by cancellation, and nothing
      1, and every bit matters with a                     tests the macros at speed.
      baseline.
====  ========================================  ========  ========================================  ==============================

14. Faults found after release 1.8
==================================

Two faults of the RTL were found after release 1.8 and are mended in
release 1.9, which builds every level again. Each row below is covered by
a check that fails on the RTL before the mend (run tests_1_9) and by a
planted fault of both tops' sign-off.

====  ========================================  ========  ========================================  ==============================
Row   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ==============================
X1    A self-test started at the partition's    medium    The clear counts in an address register   ``make pair-mbist-check`` and
      pins in cycles 0 to 250 after a pair                of its own and writes only while no run   its failing case, the extra
      reset failed element 1 on fault-free                is active, so the run holds port B        bench of ``blw_pair``'s
      macros (``sts_mbist_fail`` 3, address               whole. ``sts_clearing`` is unchanged.     sign-off, and planted fault
      0). The clear counted its addresses in              The top refuses a start while the pair    ``x1_clear_port_b``
      port B's address register and took                  clears, so the fault shows only at the
      port B ahead of the test's writes.                  partition's pins.

X2    The tag register, reset by ``rst_n``      high      The register loads one more than each     ``make tag-tear-check`` and
      only, counted packet starts, which                  pushed tag, which only registers reset    its failing case, planted
      depend on the decoder state that                    by ``rst_n`` and guarded by the staging   fault ``x2_tag_begin_count``,
      ``cfg_rst_n`` clears between edges. A               (row S1) drive, and a packet takes the    and the crossing entry of
      start byte waiting during another                   tag after the previous packet's, or       ``cfg_rst_n`` into the
      packet's answer and ``cfg_rst_n`` just              after a decoder reset the tag after the   decoder's reset synchronizer
      before an edge could tear the count                 last one pushed. The staging registers
      into the waiting packet's tag, and its              are the only other registers reset by
      late response would then answer the                 ``rst_n`` alone that sample the decoder,
      next packet.                                        and S1 drops what they take around the
                                                          decoder's reset.
====  ========================================  ========  ========================================  ==============================
