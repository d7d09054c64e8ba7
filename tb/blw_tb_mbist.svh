// ===========================================================================
// blw_tb_mbist.svh : memory self-test steps of the testbench
// ===========================================================================

// Polls of MBIST stop this many cycles after the start
localparam int MBIST_LIMIT = MBIST_CYCLES + 600;

// Table words read back after a run: both ends, words that only a load
// reaches, and words spread over the symbol addresses
localparam int ZERO_ADDRESSES [8] = '{0, 37, 90, 112, 187, 224, 225, 255};

// =========================================================================
// Commands on known edges
// =========================================================================
// Once the command latency is measured at both phases of cfg_clk, the edge
// that executes a packet is known when its last byte is taken, and every
// candidate of the model is made to run it at that edge.
function automatic longint edge_time_ps(longint target);
  return picoseconds(dsp_rise) + (target - edge_no) * picoseconds(dsp_period);
endfunction

function automatic void pin_command(int pair, int packet, longint target);
  blw_slot_model set [$];
  int            pinned = 0;
  get_set(pair, set);
  foreach (set[i]) begin
    foreach (set[i].commands[j]) begin
      if (set[i].commands[j].packet == 16'(packet)) begin
        set[i].commands[j].ready_ps = 64'(edge_time_ps(target) - 1000);
        set[i].commands[j].waited   = '0;
        set[i].commands[j].limit    = '0;
        pinned++;
      end
    end
  end
  check(pinned == set.size(), $sformatf("packet %0d is queued in %0d of %0d candidates of pair %s", packet,
                                        pinned, set.size(), pair_name(pair)));
endfunction

task automatic transact_pinned(packet_t bytes, output logic [55:0] response, output longint executed);
  bit    got;
  string what = $sformatf("packet %02h %02h", bytes[0], bytes[1]);
  int    pair = (bytes[0] == CODE_WRITE || bytes[0] == CODE_READ) ? int'(bytes[1][7:6]) : int'(bytes[1][1:0]);
  packet_id++;
  send_packet(bytes, packet_id);
  executed = executed_edge();
  pin_command(pair, packet_id, executed);
  wait_response(response, got);
  if (!got) begin
    fail($sformatf("%s: no response", what));
    return;
  end
  check_header(response, bytes, what);
  void'(answer(pair, packet_id, response[47:40], response[31:0], what));
endtask

// The packet runs at the first edge from first on that its timing allows
task automatic transact_placed(packet_t bytes, longint first, output logic [55:0] response,
                               output longint executed);
  longint planned;
  place_packet(bytes.size(), first, planned);
  transact_pinned(bytes, response, executed);
  check(executed == planned, $sformatf("packet placed at edge %0d ran at %0d", planned, executed));
endtask

// Command latency at both phases, from two soft resets of one pair, which
// is left running with adaptation off
task automatic measure_latency(int pair);
  for (int phase = 0; phase < 2; phase++) begin
    soft_reset(pair, phase);
    write_register(pair, REG_CTRL, 32'h0);
    wait_cycles(40);
  end
endtask

// =========================================================================
// Register steps
// =========================================================================
task automatic mbist_start(int pair, logic [7:0] expected, string what);
  logic [55:0] response;
  transact(write_packet(pair, REG_MBIST, 32'h1), response);
  check(response[47:40] == expected, $sformatf("MBIST start of pair %s %s: status %0d", pair_name(pair), what,
                                               response[47:40]));
endtask

// A start on a known edge, which the function gives
task automatic mbist_start_pinned(int pair, string what, output longint executed);
  logic [55:0] response;
  transact_pinned(write_packet(pair, REG_MBIST, 32'h1), response, executed);
  check(response[47:40] == STATUS_OK, $sformatf("MBIST start of pair %s %s: status %0d", pair_name(pair), what,
                                                response[47:40]));
endtask

task automatic expect_mbist(int pair, logic [31:0] expected, string what);
  logic [31:0] value;
  read_register(pair, REG_MBIST, value);
  check(value == expected, $sformatf("MBIST of pair %s %s reads %08h, not %08h", pair_name(pair), what, value,
                                     expected));
endtask

// Reads MBIST until done, and gives the last value
task automatic mbist_finish(int pair, longint started, string what, output logic [31:0] value);
  do read_register(pair, REG_MBIST, value);
  while (!value[1] && edge_no < started + MBIST_LIMIT);
  check(value[1] && !value[0], $sformatf("MBIST of pair %s %s reads %08h %0d cycles after the start",
                                         pair_name(pair), what, value, edge_no - started));
endtask

// Copy U read back; copy C shows in the restored samples, which the model
// checks in every cycle
task automatic expect_zero_table(int pair, string what);
  logic [31:0] value;
  logic [7:0]  status;
  foreach (ZERO_ADDRESSES[i]) begin
    table_read(pair, ZERO_ADDRESSES[i], value, status);
    check(status == STATUS_OK && value == 0, $sformatf("word %0d of pair %s %s: status %0d %08h",
                                                       ZERO_ADDRESSES[i], pair_name(pair), what, status, value));
  end
endtask

// First cycle in which the pair shows done, if its clock keeps running
function automatic longint mbist_end(int pair);
  blw_slot_model set [$];
  longint        end_cycle = -1;
  get_set(pair, set);
  foreach (set[i]) begin
    longint cycle = edge_no + MBIST_CYCLES - longint'(set[i].p.st.mb_offset);
    if (!set[i].p.running()) cycle = -1;
    if (i > 0 && cycle != end_cycle) begin
      fail($sformatf("candidates of pair %s end the self-test at cycles %0d and %0d", pair_name(pair), end_cycle,
                     cycle));
      return -1;
    end
    end_cycle = cycle;
  end
  return end_cycle;
endfunction

// Whether a packet of two bytes sent from now on can run at this edge
function automatic bit reachable(longint target);
  for (int n = 2; n < 4000; n++) begin
    real    at = cfg_rise + n * cfg_period;
    longint taken = edge_no + longint'($floor((at - dsp_rise) / dsp_period));
    int     latency = command_latency[phase_at(at)];
    if (latency < 0) return 1'b0;
    if (taken + latency == target) return 1'b1;
    if (taken + latency > target + 4) return 1'b0;
  end
  return 1'b0;
endfunction

// =========================================================================
// Faults of the table macros
// =========================================================================
// A fault is set in the SRAM model's package and in every candidate of the
// model between two edges, so that both see it from the next edge on.
function automatic table_fault_t stuck_fault(int copy_index, int address, int bit_index, int value);
  table_fault_t fault = '0;
  fault.kind      = TABLE_FAULT_STUCK;
  fault.copy      = copy_index[0];
  fault.address   = 8'(address);
  fault.bit_index = 5'(bit_index);
  fault.value     = value[0];
  return fault;
endfunction

function automatic table_fault_t alias_fault(int copy_index, int address, int target);
  table_fault_t fault = '0;
  fault.kind    = TABLE_FAULT_ALIAS;
  fault.copy    = copy_index[0];
  fault.address = 8'(address);
  fault.target  = 8'(target);
  return fault;
endfunction

function automatic table_fault_t coupling_fault(int copy_index, int address, int aggressor, int victim, int rising,
                                                int effect);
  table_fault_t fault = '0;
  fault.kind      = TABLE_FAULT_COUPLING;
  fault.copy      = copy_index[0];
  fault.address   = 8'(address);
  fault.bit_index = 5'(aggressor);
  fault.victim    = 5'(victim);
  fault.rising    = rising[0];
  fault.effect    = 2'(effect);
  return fault;
endfunction

function automatic void plant_fault(int pair, table_fault_t fault);
  blw_slot_model set [$];
  case (fault.kind)
    TABLE_FAULT_STUCK:
      blw_sram_faults_pkg::set_stuck(pair, int'(fault.copy), int'(fault.address), int'(fault.bit_index),
                                     int'(fault.value));
    TABLE_FAULT_ALIAS:
      blw_sram_faults_pkg::set_alias(pair, int'(fault.copy), int'(fault.address), int'(fault.target));
    default:
      blw_sram_faults_pkg::set_coupling(pair, int'(fault.copy), int'(fault.address), int'(fault.bit_index),
                                        int'(fault.victim), int'(fault.rising), int'(fault.effect));
  endcase
  get_set(pair, set);
  foreach (set[i]) set[i].p.plant(fault);
endfunction

function automatic void clear_faults();
  blw_sram_faults_pkg::clear_all();
  for (int x = 0; x < 4; x++) begin
    blw_slot_model set [$];
    get_set(x, set);
    foreach (set[i]) set[i].p.remove_faults();
  end
endfunction

// Fault cases of the monitor run, each kind in each copy, then faults in
// both copies at once, two words that a descending element finds, and
// single bits that only one input of the compare sees, with the MBIST value
// at the end of the run: element in 19:17, background in 16, address in
// 15:8, fail U and C in 3:2 and done in 1. An alias between words one or
// two apart is not found: the read of the next two words latches before
// the write of the word lands on port B, and the macro then gives the word
// as it was before the write.
localparam int FAULT_CASES = 14;

function automatic void fault_case(int index, output table_fault_t faults [$], output logic [31:0] result,
                                   output string name);
  faults.delete();
  case (index)
    0: begin
      faults.push_back(stuck_fault(COPY_C, 130, 21, 0));
      result = 32'h0004_8206;
      name   = "copy C, word 130, bit 21 stuck at 0";
    end
    1: begin
      faults.push_back(stuck_fault(COPY_U, 45, 12, 0));
      result = 32'h0002_2D0A;
      name   = "copy U, word 45, bit 12 stuck at 0";
    end
    2: begin
      faults.push_back(alias_fault(COPY_U, 12, 240));
      result = 32'h0002_F00A;
      name   = "copy U, address 12 decoded as 240";
    end
    3: begin
      faults.push_back(stuck_fault(COPY_C, 200, 8, 1));
      result = 32'h0004_C806;
      name   = "copy C, word 200, bit 8 stuck at 1";
    end
    4: begin
      faults.push_back(stuck_fault(COPY_U, 7, 31, 1));
      result = 32'h0002_070A;
      name   = "copy U, word 7, bit 31 stuck at 1";
    end
    5: begin
      faults.push_back(coupling_fault(COPY_C, 64, 6, 7, 0, EFFECT_INVERT));
      result = 32'h0004_4006;
      name   = "copy C, word 64, bit 6 falling inverts bit 7";
    end
    6: begin
      faults.push_back(coupling_fault(COPY_U, 181, 15, 14, 1, EFFECT_FORCE_0));
      result = 32'h0005_B50A;
      name   = "copy U, word 181, bit 15 rising clears bit 14";
    end
    7: begin
      faults.push_back(alias_fault(COPY_C, 90, 17));
      result = 32'h0002_5A06;
      name   = "copy C, address 90 decoded as 17";
    end
    8: begin
      faults.push_back(alias_fault(COPY_U, 13, 12));
      result = 32'h0000_0002;
      name   = "copy U, address 13 decoded as 12";
    end
    9: begin
      faults.push_back(alias_fault(COPY_C, 52, 50));
      result = 32'h0000_0002;
      name   = "copy C, address 52 decoded as 50";
    end
    10: begin
      faults.push_back(stuck_fault(COPY_U, 30, 3, 1));
      faults.push_back(stuck_fault(COPY_C, 20, 3, 0));
      result = 32'h0002_1E0E;
      name   = "copy U, word 30, bit 3 stuck at 1 and copy C, word 20, bit 3 stuck at 0";
    end
    11: begin
      faults.push_back(coupling_fault(COPY_C, 10, 15, 14, 0, EFFECT_FORCE_0));
      faults.push_back(coupling_fault(COPY_C, 200, 15, 14, 0, EFFECT_FORCE_0));
      result = 32'h0006_C806;
      name   = "copy C, words 10 and 200, bit 15 falling clears bit 14";
    end
    12: begin
      faults.push_back(stuck_fault(COPY_U, 60, 8, 0));
      result = 32'h0002_3C0A;
      name   = "copy U, word 60, bit 8 stuck at 0";
    end
    default: begin
      faults.push_back(stuck_fault(COPY_C, 61, 9, 0));
      result = 32'h0004_3D06;
      name   = "copy C, word 61, bit 9 stuck at 0";
    end
  endcase
endfunction

// =========================================================================
// Every input of both compares
// =========================================================================
// Each round gives every pair one stuck bit at word 0 of each copy, so that
// the bit is the only wrong one in its copy and one input of the compare
// alone decides the copy's fail flag. Every pair takes every input, because
// the top's mutants are drawn in one pair at a time. Rounds 0 to 31 are
// found by element 1, which reads 0x5555_5555 (stuck at 0 on even bits,
// then stuck at 1 on odd bits), and rounds 32 to 63 by element 2, which
// reads 0xAAAA_AAAA (stuck at 0 on odd bits, then stuck at 1 on even bits).
// A clock loss ends the runs. The starts run on known edges, because the
// tables are at 0 and the samples would not show the start of each run to
// the model.
localparam int SWEEP_ROUNDS = 64;

function automatic table_fault_t sweep_fault(int copy_index, int round);
  int kind = round / 16;
  int index = round % 16;
  return stuck_fault(copy_index, 0, 2 * index + (kind == 1 || kind == 2), kind == 1 || kind == 3);
endfunction

task automatic compare_sweep();
  logic [31:0]  value;
  table_fault_t fault;
  measure_latency(0);
  wait_cycles(300);
  for (int round = 0; round < SWEEP_ROUNDS; round++) begin
    longint started;
    fault = sweep_fault(COPY_C, round);
    for (int x = 0; x < 4; x++) begin
      plant_fault(x, sweep_fault(COPY_C, round));
      plant_fault(x, sweep_fault(COPY_U, round));
    end
    for (int x = 0; x < 4; x++) mbist_start_pinned(x, "with a stuck bit at word 0 of each copy", started);
    wait_until(started + (round < 32 ? 300 : 820));
    for (int x = 0; x < 4; x++) begin
      read_register(x, REG_MBIST, value);
      check(value[3:2] == 2'b11 && value[0],
            $sformatf("MBIST of pair %s reads %08h with bit %0d stuck at %0d at word 0 of both copies", pair_name(x),
                      value, fault.bit_index, fault.value));
    end
    clear_faults();
    stop_clock();
    #1200;
    restart_clock();
    wait_cycles(320);
  end
  $display("compare sweep: %0d rounds, each input of both compares of every pair seen alone", SWEEP_ROUNDS);
endtask

// =========================================================================
// Results of every pair
// =========================================================================
// A stuck bit set in each pair while element 5 of the solid background
// runs, after element 4 has passed its word, is found first by element 5.
// With the words below, every result field of every pair is seen at 1
// over the cases of the testbench, and a clock loss then clears them.
localparam int LATE_WORDS [4] = '{248, 252, 85, 170};

task automatic late_faults();
  longint      started [4];
  logic [31:0] value;
  logic [31:0] result;
  for (int x = 0; x < 4; x++) mbist_start_pinned(x, "before a late fault", started[x]);
  for (int x = 0; x < 4; x++) begin
    wait_until(started[x] + 2 + BACKGROUND_CYCLES + 2276);
    plant_fault(x, stuck_fault(x % 2, LATE_WORDS[x], 0, 1));
  end
  wait_until(started[3] + MBIST_CYCLES);
  for (int x = 0; x < 4; x++) begin
    result = {12'h0, 3'd5, 1'b1, 8'(LATE_WORDS[x]), 4'h0, x % 2 == 1, x % 2 == 0, 1'b1, 1'b0};
    mbist_finish(x, started[x], "with a late fault", value);
    $display("self-test of pair %s with bit 0 of word %0d of copy %s stuck at 1 late in the run: MBIST %08h",
             pair_name(x), LATE_WORDS[x], x % 2 == 0 ? "C" : "U", value);
    check(value == result, $sformatf("MBIST of pair %s reads %08h with a late fault at word %0d, not %08h",
                                     pair_name(x), value, LATE_WORDS[x], result));
  end
  clear_faults();

  // A clock loss clears every result field
  stop_clock();
  #1200;
  restart_clock();
  wait_cycles(40);
  for (int x = 0; x < 4; x++) expect_mbist(x, 32'h0, "after a clock loss that followed a late fault");
endtask
