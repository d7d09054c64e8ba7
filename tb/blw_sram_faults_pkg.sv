// ===========================================================================
// blw_sram_faults_pkg.sv : fault settings of the table SRAM model
// ===========================================================================

package blw_sram_faults_pkg;

  // =========================================================================
  // Instances, kinds and effects
  // =========================================================================
  localparam int PAIR_A = 0;
  localparam int PAIR_B = 1;
  localparam int PAIR_C = 2;
  localparam int PAIR_D = 3;

  localparam int COPY_C = 0;
  localparam int COPY_U = 1;

  // Coupling effect on the victim bit
  localparam int FORCE_0 = 0;
  localparam int FORCE_1 = 1;
  localparam int INVERT  = 2;

  localparam int SLOTS = 16;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_ALIAS,
    FAULT_COUPLING
  } fault_kind_t;

  // =========================================================================
  // Fault table
  // =========================================================================
  // Every entry is initialised, so that a simulator that fills variables at
  // random from power-up still starts without faults.
  int          faults                = 0;
  fault_kind_t fault_kind    [SLOTS] = '{default: FAULT_NONE};
  int          fault_pair    [SLOTS] = '{default: 0};
  int          fault_copy    [SLOTS] = '{default: 0};
  int          fault_address [SLOTS] = '{default: 0};
  int          fault_target  [SLOTS] = '{default: 0};
  int          fault_bit     [SLOTS] = '{default: 0};
  int          fault_victim  [SLOTS] = '{default: 0};
  int          fault_value   [SLOTS] = '{default: 0};
  int          fault_rising  [SLOTS] = '{default: 0};

  // =========================================================================
  // Settings, called by the testbench
  // =========================================================================
  function automatic void clear_all();
    faults = 0;
    for (int slot = 0; slot < SLOTS; slot++) fault_kind[slot] = FAULT_NONE;
  endfunction

  function automatic bit instance_valid(int pair, int copy, int address);
    if (pair >= PAIR_A && pair <= PAIR_D && copy >= COPY_C && copy <= COPY_U && address >= 0 && address < 256)
      return 1'b1;
    $error("blw_sram_faults_pkg: no SRAM word at pair %0d, copy %0d, address %0d", pair, copy, address);
    return 1'b0;
  endfunction

  function automatic int new_slot(fault_kind_t kind, int pair, int copy, int address);
    if (faults == SLOTS) begin
      $error("blw_sram_faults_pkg: more than %0d faults", SLOTS);
      return -1;
    end
    fault_kind[faults]    = kind;
    fault_pair[faults]    = pair;
    fault_copy[faults]    = copy;
    fault_address[faults] = address;
    faults++;
    return faults - 1;
  endfunction

  // Cell (address, bit_index) holds value whatever is written
  function automatic void set_stuck(int pair, int copy, int address, int bit_index, int value);
    int slot;
    if (!instance_valid(pair, copy, address)) return;
    if (bit_index < 0 || bit_index > 31 || value < 0 || value > 1) begin
      $error("blw_sram_faults_pkg: stuck bit %0d at %0d", bit_index, value);
      return;
    end
    slot = new_slot(FAULT_STUCK, pair, copy, address);
    if (slot < 0) return;
    fault_bit[slot]   = bit_index;
    fault_value[slot] = value;
  endfunction

  // The decoder selects the word of target for address, so that every read
  // and write of either address reaches one word, and the word of address
  // is never reached
  function automatic void set_alias(int pair, int copy, int address, int target);
    int slot;
    if (!instance_valid(pair, copy, address) || !instance_valid(pair, copy, target)) return;
    if (address == target) begin
      $error("blw_sram_faults_pkg: address %0d aliased to itself", address);
      return;
    end
    slot = new_slot(FAULT_ALIAS, pair, copy, address);
    if (slot < 0) return;
    fault_target[slot] = target;
  endfunction

  // A write that takes bit aggressor of the word at address from 0 to 1
  // (rising 1) or from 1 to 0 (rising 0) then applies effect to bit victim
  // of the same word: FORCE_0, FORCE_1 or INVERT
  function automatic void set_coupling(int pair, int copy, int address, int aggressor, int victim, int rising,
                                       int effect);
    int slot;
    if (!instance_valid(pair, copy, address)) return;
    if (aggressor < 0 || aggressor > 31 || victim < 0 || victim > 31 || aggressor == victim
        || rising < 0 || rising > 1 || effect < FORCE_0 || effect > INVERT) begin
      $error("blw_sram_faults_pkg: coupling of bit %0d to bit %0d, rising %0d, effect %0d", aggressor, victim,
             rising, effect);
      return;
    end
    slot = new_slot(FAULT_COUPLING, pair, copy, address);
    if (slot < 0) return;
    fault_bit[slot]    = aggressor;
    fault_victim[slot] = victim;
    fault_rising[slot] = rising;
    fault_value[slot]  = effect;
  endfunction

  // =========================================================================
  // Instance from the model's hierarchical name
  // =========================================================================
  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // The partition simulated alone has no pair level and counts as pair a
  function automatic int pair_from_path(string path);
    if (contains(path, "u_pair_b")) return PAIR_B;
    if (contains(path, "u_pair_c")) return PAIR_C;
    if (contains(path, "u_pair_d")) return PAIR_D;
    return PAIR_A;
  endfunction

  // An instance outside both copies gets -1 and no fault
  function automatic int copy_from_path(string path);
    if (contains(path, "u_table_c")) return COPY_C;
    if (contains(path, "u_table_u")) return COPY_U;
    return -1;
  endfunction

  // =========================================================================
  // Fault effects, called by the model
  // =========================================================================
  function automatic bit applies(int slot, fault_kind_t kind, int pair, int copy, logic [7:0] address);
    return fault_kind[slot] == kind && fault_pair[slot] == pair && fault_copy[slot] == copy
           && !$isunknown(address) && fault_address[slot] == int'(address);
  endfunction

  // Word reached by an access to address; an unknown address is left as it
  // is, so that the array access treats it as the kit's model does
  function automatic logic [7:0] decoded(int pair, int copy, logic [7:0] address);
    if (faults == 0) return address;
    for (int slot = 0; slot < faults; slot++)
      if (applies(slot, FAULT_ALIAS, pair, copy, address)) return 8'(fault_target[slot]);
    return address;
  endfunction

  // Word as its cells hold it
  function automatic logic [31:0] held(int pair, int copy, logic [7:0] word_address, logic [31:0] word);
    logic [31:0] result;
    result = word;
    if (faults == 0) return result;
    for (int slot = 0; slot < faults; slot++)
      if (applies(slot, FAULT_STUCK, pair, copy, word_address)) result[fault_bit[slot]] = fault_value[slot][0];
    return result;
  endfunction

  // Word stored when a write replaces stored with merged. Stuck cells keep
  // their value, so they never act as an aggressor, and a victim that is
  // stuck stays stuck.
  function automatic logic [31:0] written(int pair, int copy, logic [7:0] word_address, logic [31:0] stored,
                                          logic [31:0] merged);
    logic [31:0] old_word;
    logic [31:0] result;
    logic        from;
    if (faults == 0) return merged;
    old_word = held(pair, copy, word_address, stored);
    result   = held(pair, copy, word_address, merged);
    for (int slot = 0; slot < faults; slot++)
      if (applies(slot, FAULT_COUPLING, pair, copy, word_address)) begin
        from = fault_rising[slot] == 1 ? 1'b0 : 1'b1;
        if (old_word[fault_bit[slot]] === from && result[fault_bit[slot]] === !from) begin
          if (fault_value[slot] == INVERT) result[fault_victim[slot]] = !result[fault_victim[slot]];
          else result[fault_victim[slot]] = fault_value[slot][0];
        end
      end
    return held(pair, copy, word_address, result);
  endfunction

endpackage
