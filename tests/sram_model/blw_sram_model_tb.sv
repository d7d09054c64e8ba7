// ===========================================================================
// blw_sram_model_tb.sv : project SRAM model against the kit's
// ===========================================================================

`timescale 1ns/1ps

module blw_sram_model_tb;

  import blw_sram_faults_pkg::*;

  localparam int PERIOD      = 10;
  localparam int SEGMENT     = 500;
  localparam int MAX_REPORTS = 10;

  // Addresses that most accesses use, so that both ports often meet
  localparam logic [7:0] HOT [8] = '{8'h00, 8'h01, 8'h02, 8'h7f, 8'h80, 8'hc3, 8'hfe, 8'hff};

  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic        dly;
    logic [7:0]  addr;
    logic [31:0] din;
    logic [31:0] bm;
  } port_t;

  // =========================================================================
  // Models
  // =========================================================================
  // Two sides, each with the kit's model and the project's. The joined side
  // is wired as the wrapper wires the macro, with one clock net for both
  // ports and every BIST pin tied low. On the split side port B has clocks
  // of its own, which rise half a period late in the offset segments, and
  // the BIST pins are driven.
  localparam int JOINED = 0;
  localparam int SPLIT  = 1;

  logic  a_clk = 1'b0;
  logic  b_clk = 1'b0;
  logic  a_bist_clk = 1'b0;
  logic  b_bist_clk = 1'b0;
  logic  a_bist_en = 1'b0;
  logic  b_bist_en = 1'b0;
  port_t a_port = '0;
  port_t b_port = '0;
  port_t a_bist = '0;
  port_t b_bist = '0;

  wire [31:0] kit_a_dout [2];
  wire [31:0] kit_b_dout [2];
  wire [31:0] own_a_dout [2];
  wire [31:0] own_b_dout [2];

  `define BLW_SRAM_MODEL_FUNCTIONAL(B_CLOCK, A_OUT, B_OUT) \
    .A_CLK (a_clk), .A_MEN (a_port.men), .A_WEN (a_port.wen), .A_REN (a_port.ren), .A_ADDR (a_port.addr), \
    .A_DIN (a_port.din), .A_DLY (a_port.dly), .A_DOUT (A_OUT), .A_BM (a_port.bm), \
    .B_CLK (B_CLOCK), .B_MEN (b_port.men), .B_WEN (b_port.wen), .B_REN (b_port.ren), .B_ADDR (b_port.addr), \
    .B_DIN (b_port.din), .B_DLY (b_port.dly), .B_DOUT (B_OUT), .B_BM (b_port.bm)

  `define BLW_SRAM_MODEL_BIST_TIED \
    .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), \
    .A_BIST_ADDR (8'd0), .A_BIST_DIN (32'd0), .A_BIST_BM (32'd0), \
    .B_BIST_CLK (1'b0), .B_BIST_EN (1'b0), .B_BIST_MEN (1'b0), .B_BIST_WEN (1'b0), .B_BIST_REN (1'b0), \
    .B_BIST_ADDR (8'd0), .B_BIST_DIN (32'd0), .B_BIST_BM (32'd0)

  `define BLW_SRAM_MODEL_BIST_DRIVEN \
    .A_BIST_CLK (a_bist_clk), .A_BIST_EN (a_bist_en), .A_BIST_MEN (a_bist.men), .A_BIST_WEN (a_bist.wen), \
    .A_BIST_REN (a_bist.ren), .A_BIST_ADDR (a_bist.addr), .A_BIST_DIN (a_bist.din), .A_BIST_BM (a_bist.bm), \
    .B_BIST_CLK (b_bist_clk), .B_BIST_EN (b_bist_en), .B_BIST_MEN (b_bist.men), .B_BIST_WEN (b_bist.wen), \
    .B_BIST_REN (b_bist.ren), .B_BIST_ADDR (b_bist.addr), .B_BIST_DIN (b_bist.din), .B_BIST_BM (b_bist.bm)

  blw_sram_model_kit u_kit_joined (
    `BLW_SRAM_MODEL_FUNCTIONAL(a_clk, kit_a_dout[JOINED], kit_b_dout[JOINED]),
    `BLW_SRAM_MODEL_BIST_TIED
  );

  blw_sram_model_kit u_kit_split (
    `BLW_SRAM_MODEL_FUNCTIONAL(b_clk, kit_a_dout[SPLIT], kit_b_dout[SPLIT]),
    `BLW_SRAM_MODEL_BIST_DRIVEN
  );

  // The project's models stand where their names make them copy U of
  // pair b
  if (1) begin : u_pair_b
    RM_IHPSG13_2P_256x32_c2_bm_bist u_table_u (
      `BLW_SRAM_MODEL_FUNCTIONAL(a_clk, own_a_dout[JOINED], own_b_dout[JOINED]),
      `BLW_SRAM_MODEL_BIST_TIED
    );
  end

  if (1) begin : u_split
    if (1) begin : u_pair_b
      RM_IHPSG13_2P_256x32_c2_bm_bist u_table_u (
        `BLW_SRAM_MODEL_FUNCTIONAL(b_clk, own_a_dout[SPLIT], own_b_dout[SPLIT]),
        `BLW_SRAM_MODEL_BIST_DRIVEN
      );
    end
  end

  `undef BLW_SRAM_MODEL_FUNCTIONAL
  `undef BLW_SRAM_MODEL_BIST_TIED
  `undef BLW_SRAM_MODEL_BIST_DRIVEN

  // =========================================================================
  // Random numbers
  // =========================================================================
  // A generator of its own gives both simulators the same sequence
  int unsigned state = 32'h1;
  bit          four_state;

  function automatic int unsigned next();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(int unsigned one_in);
    return next() % one_in == 0;
  endfunction

  // Some bits of a word unknown, in one draw of 64
  function automatic logic [31:0] spoiled(logic [31:0] value, int width);
    logic [31:0] result;
    int unsigned pattern;
    result = value;
    if (!chance(64)) return result;
    pattern = next();
    for (int position = 0; position < width; position++) if (pattern[position]) result[position] = 1'bx;
    return result;
  endfunction

  function automatic port_t random_port();
    port_t port;
    int unsigned kind;
    port.men  = next() % 5 != 0;
    port.wen  = next() % 2;
    port.ren  = next() % 2;
    port.dly  = next() % 2;
    port.addr = next() % 4 != 0 ? HOT[next() % 8] : 8'(next());
    port.din  = next();
    kind = next() % 4;
    port.bm   = kind == 0 ? '1 : kind == 1 ? '0 : 32'(next());
    port.men  = spoiled(32'(port.men), 1);
    port.wen  = spoiled(32'(port.wen), 1);
    port.ren  = spoiled(32'(port.ren), 1);
    port.addr = spoiled(32'(port.addr), 8);
    port.din  = spoiled(port.din, 32);
    port.bm   = spoiled(port.bm, 32);
    return port;
  endfunction

  // =========================================================================
  // Comparison
  // =========================================================================
  string       fault = "none";
  bit          quiet = 1'b0;
  int          mismatches = 0;
  int          stray = 0;
  longint      compared = 0;
  longint      unknown_outputs = 0;

  // Address of the last word loaded into each output register, per side
  logic [7:0]  a_last [2] = '{default: 'x};
  logic [7:0]  b_last [2] = '{default: 'x};

  // Words and bits that the fault under test may change at the ports
  logic [7:0]  fault_word = 'x;
  logic [7:0]  fault_other = 'x;
  logic [31:0] fault_bits = '1;

  // Bits that differ in four states
  function automatic logic [31:0] differing(logic [31:0] own, logic [31:0] kit);
    logic [31:0] result;
    for (int position = 0; position < 32; position++) result[position] = own[position] !== kit[position];
    return result;
  endfunction

  function automatic bit expected(logic [7:0] last, logic [31:0] difference);
    if (fault == "none" || fault == "elsewhere" || $isunknown(last)) return 1'b0;
    if (last !== fault_word && last !== fault_other) return 1'b0;
    return (difference & ~fault_bits) == '0;
  endfunction

  task automatic compare(string when);
    logic [31:0] own;
    logic [31:0] kit;
    logic [7:0]  last;
    if (quiet) return;
    for (int side = JOINED; side <= SPLIT; side++)
      for (int port = 0; port < 2; port++) begin
        own  = port == 0 ? own_a_dout[side] : own_b_dout[side];
        kit  = port == 0 ? kit_a_dout[side] : kit_b_dout[side];
        last = port == 0 ? a_last[side] : b_last[side];
        compared++;
        if ($isunknown(kit)) unknown_outputs++;
        if (own !== kit) begin
          mismatches++;
          if (!expected(last, differing(own, kit))) stray++;
          if (mismatches <= MAX_REPORTS)
            $display("sram-model: mismatch at %0t (%s), %s side, port %s after a read of %h: kit %h, project %h, bits %h differ",
                     $time, when, side == JOINED ? "joined" : "split", port == 0 ? "A" : "B", last, kit, own,
                     differing(own, kit));
        end
      end
  endtask

  // =========================================================================
  // Cycle
  // =========================================================================
  // Port A rises at 0, and port B of the split side rises with it, or at 5
  // when offset is set. Inputs change at 3 and the mode at 7, away from
  // every edge. The pins that BIST_EN leaves out get spare values, and an
  // unused BIST clock toggles at random between 3 and 7. The counts are
  // those of the joined side, whose functional pins stay in use through
  // the BIST segments.
  bit     offset = 1'b0;
  bit     next_offset = 1'b0;
  bit     next_bist = 1'b0;
  port_t  a_next = '0;
  port_t  b_next = '0;
  port_t  a_spare = '0;
  port_t  b_spare = '0;
  longint cycles = 0;

  // Counts of what the kit's model was given
  longint reads = 0;
  longint writes = 0;
  longint write_throughs = 0;
  longint partial_masks = 0;
  longint unknown_inputs = 0;
  longint read_beside_write = 0;
  longint write_beside_write = 0;
  longint offset_edges = 0;
  longint bist_edges = 0;

  function automatic port_t active(logic bist_en, port_t port, port_t bist);
    return bist_en ? bist : port;
  endfunction

  task automatic loaded(port_t port, ref logic [7:0] last);
    if (port.men === 1'b1 && port.ren === 1'b1) last = port.addr;
  endtask

  task automatic count(port_t port);
    if (quiet) return;
    if (port.men === 1'b1 && port.wen === 1'b1) begin
      if (port.ren === 1'b1) write_throughs++;
      else writes++;
      if (port.bm !== '1 && port.bm !== '0) partial_masks++;
    end else if (port.men === 1'b1 && port.ren === 1'b1) reads++;
    if ($isunknown({port.men, port.wen, port.ren, port.addr, port.din, port.bm})) unknown_inputs++;
  endtask

  task automatic meetings(port_t a, port_t b);
    bit a_write;
    bit b_write;
    bit a_read;
    bit b_read;
    if (quiet || $isunknown(a.addr) || $isunknown(b.addr) || a.addr != b.addr) return;
    a_write = a.men === 1'b1 && a.wen === 1'b1;
    b_write = b.men === 1'b1 && b.wen === 1'b1;
    a_read  = a.men === 1'b1 && a.ren === 1'b1;
    b_read  = b.men === 1'b1 && b.ren === 1'b1;
    if (a_write && b_write) write_beside_write++;
    else if ((a_read && b_write) || (b_read && a_write)) read_beside_write++;
  endtask

  task automatic cycle();
    port_t a;
    port_t b;
    a = active(a_bist_en, a_port, a_bist);
    b = active(b_bist_en, b_port, b_bist);
    a_clk = 1'b1;
    if (a_bist_en) a_bist_clk = 1'b1;
    count(a_port);
    count(b_port);
    meetings(a_port, b_port);
    loaded(a_port, a_last[JOINED]);
    loaded(b_port, b_last[JOINED]);
    loaded(a, a_last[SPLIT]);
    if (!offset) begin
      b_clk = 1'b1;
      if (b_bist_en) b_bist_clk = 1'b1;
      loaded(b, b_last[SPLIT]);
    end
    if (!quiet && (a_bist_en || b_bist_en)) bist_edges++;
    #1;
    compare("after the edge");
    #2;
    a_port = a_bist_en ? a_spare : a_next;
    a_bist = a_bist_en ? a_next : a_spare;
    b_port = b_bist_en ? b_spare : b_next;
    b_bist = b_bist_en ? b_next : b_spare;
    if (!a_bist_en && !quiet) a_bist_clk = next() % 2;
    if (!b_bist_en && !quiet) b_bist_clk = next() % 2;
    #2;
    a_clk = 1'b0;
    if (a_bist_en) a_bist_clk = 1'b0;
    if (offset) begin
      b = active(b_bist_en, b_port, b_bist);
      b_clk = 1'b1;
      loaded(b, b_last[SPLIT]);
      if (!quiet) offset_edges++;
    end else begin
      b_clk = 1'b0;
      if (b_bist_en) b_bist_clk = 1'b0;
    end
    #1;
    compare("after the fall of A");
    #1;
    a_bist_clk = 1'b0;
    b_bist_clk = 1'b0;
    offset = next_offset;
    a_bist_en = next_bist;
    b_bist_en = next_bist;
    #1;
    b_clk = 1'b0;
    #2;
    if (!quiet) cycles++;
  endtask

  // =========================================================================
  // Directed checks of each fault kind
  // =========================================================================
  // Port B writes and port A reads at the same edge, on different words.
  int directed_failures = 0;
  int directed_checks = 0;

  task automatic access(logic [7:0] write_address, logic [31:0] data, logic [31:0] mask, bit do_write,
                        logic [7:0] read_address, bit do_read);
    a_next = '{men: do_read, wen: 1'b0, ren: do_read, dly: 1'b1, addr: read_address, din: '0, bm: '0};
    b_next = '{men: do_write, wen: do_write, ren: 1'b0, dly: 1'b1, addr: write_address, din: data, bm: mask};
    cycle();
  endtask

  task automatic write_word(logic [7:0] address, logic [31:0] data, logic [31:0] mask = '1);
    access(address, data, mask, 1'b1, 8'h00, 1'b0);
    access(8'h00, '0, '0, 1'b0, 8'h00, 1'b0);
  endtask

  task automatic read_check(string name, logic [7:0] address, logic [31:0] want);
    access(8'h00, '0, '0, 1'b0, address, 1'b1);
    access(8'h00, '0, '0, 1'b0, 8'h00, 1'b0);
    for (int side = JOINED; side <= SPLIT; side++) begin
      directed_checks++;
      if (own_a_dout[side] !== want) begin
        directed_failures++;
        $display("sram-model: directed %s, read of %h gave %h, not %h", name, address, own_a_dout[side], want);
      end
    end
  endtask

  task automatic directed();
    quiet = 1'b1;
    next_offset = 1'b0;
    next_bist = 1'b0;
    a_spare = '0;
    b_spare = '0;
    access(8'h00, '0, '0, 1'b0, 8'h00, 1'b0);
    clear_all();

    // Stuck bits, a write never changes them
    write_word(8'h40, 32'h0000_0000);
    write_word(8'h41, 32'hffff_ffff);
    set_stuck(PAIR_B, COPY_U, 8'h40, 3, 1);
    set_stuck(PAIR_B, COPY_U, 8'h41, 30, 0);
    read_check("stuck at 1", 8'h40, 32'h0000_0008);
    read_check("stuck at 0", 8'h41, 32'hbfff_ffff);
    write_word(8'h40, 32'hffff_fff0);
    read_check("stuck at 1 after a write", 8'h40, 32'hffff_fff8);
    write_word(8'h41, 32'h4000_0000, 32'h4000_0000);
    read_check("stuck at 0 after a masked write", 8'h41, 32'hbfff_ffff);
    clear_all();

    // Aliased addresses share the target's word
    write_word(8'h50, 32'h1111_1111);
    write_word(8'h51, 32'h2222_2222);
    set_alias(PAIR_B, COPY_U, 8'h50, 8'h51);
    read_check("alias read", 8'h50, 32'h2222_2222);
    write_word(8'h50, 32'h3333_3333);
    read_check("alias write to the address", 8'h51, 32'h3333_3333);
    write_word(8'h51, 32'h4444_4444);
    read_check("alias write to the target", 8'h50, 32'h4444_4444);
    clear_all();
    read_check("alias leaves the address's word", 8'h50, 32'h1111_1111);

    // Coupling of neighbouring bits
    write_word(8'h60, 32'h0000_0000);
    set_coupling(PAIR_B, COPY_U, 8'h60, 4, 5, 1, FORCE_1);
    write_word(8'h60, 32'h0000_0010);
    read_check("coupling rising, force 1", 8'h60, 32'h0000_0030);
    write_word(8'h60, 32'h0000_0000);
    read_check("coupling rising, falling aggressor", 8'h60, 32'h0000_0000);
    clear_all();

    write_word(8'h61, 32'h0000_0200);
    set_coupling(PAIR_B, COPY_U, 8'h61, 9, 8, 0, INVERT);
    write_word(8'h61, 32'h0000_0100);
    read_check("coupling falling, invert", 8'h61, 32'h0000_0000);
    write_word(8'h61, 32'h0000_0300);
    read_check("coupling falling, rising aggressor", 8'h61, 32'h0000_0300);
    clear_all();

    write_word(8'h62, 32'hffef_ffff);
    set_coupling(PAIR_B, COPY_U, 8'h62, 20, 19, 1, FORCE_0);
    write_word(8'h62, 32'hffff_ffff, 32'h0010_0000);
    read_check("coupling rising, force 0, masked write", 8'h62, 32'hfff7_ffff);
    write_word(8'h62, 32'hffff_ffff, 32'h0010_0000);
    read_check("coupling with no transition", 8'h62, 32'hfff7_ffff);
    clear_all();

    // A fault of another instance changes nothing here
    write_word(8'h63, 32'h0000_0000);
    set_stuck(PAIR_A, COPY_U, 8'h63, 0, 1);
    set_stuck(PAIR_B, COPY_C, 8'h63, 1, 1);
    read_check("stuck bits of other instances", 8'h63, 32'h0000_0000);
    clear_all();
    quiet = 1'b0;
  endtask

  // =========================================================================
  // Run
  // =========================================================================
  // Fault under test, set on this instance after the settling writes
  task automatic set_fault();
    case (fault)
      "none": ;
      "stuck": begin
        set_stuck(PAIR_B, COPY_U, HOT[2], 13, 1);
        fault_word = HOT[2];
        fault_bits = 32'h0000_2000;
      end
      "alias": begin
        set_alias(PAIR_B, COPY_U, HOT[3], HOT[5]);
        fault_word  = HOT[3];
        fault_other = HOT[5];
      end
      "coupling": begin
        set_coupling(PAIR_B, COPY_U, HOT[1], 6, 7, 1, INVERT);
        fault_word = HOT[1];
        fault_bits = 32'h0000_0080;
      end
      "elsewhere": begin
        set_stuck(PAIR_A, COPY_U, HOT[2], 13, 1);
        set_alias(PAIR_B, COPY_C, HOT[3], HOT[5]);
        set_coupling(PAIR_C, COPY_U, HOT[1], 6, 7, 1, INVERT);
        set_stuck(PAIR_D, COPY_U, HOT[0], 0, 1);
        set_alias(PAIR_A, COPY_C, HOT[0], HOT[1]);
        set_coupling(PAIR_C, COPY_C, HOT[2], 0, 1, 0, FORCE_1);
        set_stuck(PAIR_D, COPY_C, HOT[6], 31, 0);
      end
      default: $fatal(1, "sram-model: unknown fault %s", fault);
    endcase
  endtask

  initial begin
    int   seed;
    int   total;
    int   power_up_faults;
    bit   settle;
    bit   names_right;
    logic probe;
    int   mode;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", total)) total = 20000;
    void'($value$plusargs("fault=%s", fault));
    settle = $test$plusargs("settle");
    state = 32'(seed) * 32'h9e37_79b9 + 32'h1;
    probe = 1'bx;
    four_state = $isunknown(probe);
    power_up_faults = faults;

    // Instance names as the model reads them, netlist names included
    #1;
    names_right = u_pair_b.u_table_u.pair == PAIR_B && u_pair_b.u_table_u.copy == COPY_U
                  && u_split.u_pair_b.u_table_u.pair == PAIR_B && u_split.u_pair_b.u_table_u.copy == COPY_U
                  && pair_from_path("blw_tb.dut.u_pair_c.u_canceller.u_table_c.u_macro") == PAIR_C
                  && copy_from_path("blw_tb.dut.u_pair_c.u_canceller.u_table_c.u_macro") == COPY_C
                  && pair_from_path("blw_tb.dut.u_pair_d.\\u_canceller.u_table_u.u_macro ") == PAIR_D
                  && copy_from_path("blw_tb.dut.u_pair_d.\\u_canceller.u_table_u.u_macro ") == COPY_U
                  && pair_from_path("blw_pair.u_canceller.u_table_u.u_macro") == PAIR_A
                  && pair_from_path("blw_tb.dut.u_pair_gate_b.u_gate") == PAIR_A
                  && copy_from_path("blw_tb.u_other") == -1;
    if (!names_right)
      $display("sram-model: instance names read wrongly, pair %0d copy %0d", u_pair_b.u_table_u.pair,
               u_pair_b.u_table_u.copy);
    if (power_up_faults != 0) $display("sram-model: %0d faults set at power-up", power_up_faults);

    // A two-state simulator starts from random words and output registers,
    // so every word is written and both outputs loaded before the
    // comparison starts. A four-state one is compared from power-up.
    if (settle) begin
      quiet = 1'b1;
      for (int address = 0; address < 256; address++) begin
        a_next = '0;
        b_next = '{men: 1'b1, wen: 1'b1, ren: 1'b1, dly: 1'b1, addr: 8'(address), din: next(), bm: '1};
        cycle();
      end
      a_next = '{men: 1'b1, wen: 1'b0, ren: 1'b1, dly: 1'b1, addr: '0, din: '0, bm: '0};
      b_next = a_next;
      cycle();
      a_next = '0;
      b_next = '0;
      cycle();
      quiet = 1'b0;
    end
    compare("at the start");

    set_fault();

    // Segments of 500 cycles: two with both ports on one edge, one with
    // port B half a period late, one through the BIST pins
    for (int index = 0; index < total; index++) begin
      mode = ((index + 1) / SEGMENT) % 4;
      next_offset = mode == 2;
      next_bist = mode == 3;
      a_next = random_port();
      b_next = random_port();
      a_spare = random_port();
      b_spare = random_port();
      cycle();
    end

    $display("sram-model: seed %0d, fault %s, %0d cycles, %0d outputs compared, %0d of them unknown at the kit",
             seed, fault, cycles, compared, unknown_outputs);
    $display("sram-model: %0d reads, %0d writes, %0d write-throughs, %0d partial masks, %0d inputs with unknown bits",
             reads, writes, write_throughs, partial_masks, unknown_inputs);
    $display("sram-model: %0d reads and %0d writes beside a write of the word, %0d late port B edges, %0d BIST edges",
             read_beside_write, write_beside_write, offset_edges, bist_edges);
    $display("sram-model: %0d mismatches, %0d outside the fault's words and bits", mismatches, stray);

    directed();
    $display("sram-model: %0d directed checks of the faults, %0d wrong", directed_checks, directed_failures);

    if (names_right && power_up_faults == 0 && directed_failures == 0 && directed_checks > 0 && mismatches == 0
        && reads > 0 && writes > 0 && write_throughs > 0 && partial_masks > 0 && read_beside_write > 0
        && write_beside_write > 0 && offset_edges > 0 && bist_edges > 0
        && (!four_state || (unknown_inputs > 0 && unknown_outputs > 0)))
      $display("sram-model: PASS");
    else $display("sram-model: FAIL");
    $finish;
  end

endmodule
