// ===========================================================================
// blw_canceller.sv : lookup canceller with two table copies
// ===========================================================================

module blw_canceller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  // Cancellation
  input  logic [7:0]  table_address,
  output logic [31:0] correction,
  output logic [7:0]  restored_address,

  // Update, in the update cycle
  input  logic [7:0]  aligned_address,
  input  logic        error_valid,
  input  logic        tbl_adapt,
  input  logic [3:0]  tbl_mu,
  input  logic [25:0] error_pair,

  // Table access, registered at the pins
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        tbl_ack,
  output logic        tbl_busy,
  output logic [31:0] tbl_rdata,

  // Self-test operations and read words
  input  logic        mbist_active,
  input  logic        mbist_read,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_address,
  input  logic        mbist_data,
  input  logic        mbist_alternate,
  output logic        mbist_word_valid,
  output logic [31:0] mbist_word_c,
  output logic [31:0] mbist_word_u,
  output logic [7:0]  mbist_word_address,

  // Status
  output logic        clearing,
  output logic        idle
);

  // Every clock gate here is also open while rst_n is low. In simulation a
  // register behind a closed gate is reset only at a falling edge of rst_n,
  // which a reset held low from power-up never has.
  logic in_reset;

  assign in_reset = !rst_n;

  // ===========================================================================
  // Port B, shared by the clear, the updates and table writes
  // ===========================================================================

  logic        port_b_write;
  logic [7:0]  port_b_address;
  logic [31:0] port_b_word;
  logic        clear_run;
  logic        clear_continue;
  logic        clear_write;
  logic [7:0]  clear_address;
  logic [7:0]  clear_address_next;

  // The port B registers come out of reset holding a write of zero to
  // address 0, so the clear lands its first word at the first edge.
  assign clear_continue = clear_run & (clear_address != 8'd255);
  assign clear_address_next = clear_address + 8'd1;

  // A self-test started during the clear takes port B whole, because the
  // clear's writes would drop the run's and carry its last pattern. The
  // clear counts on, and the run, which outlasts it, leaves every word at 0.
  assign clear_write = clear_continue & ~mbist_active;

  // The status follows the clear by one cycle, so that it reads 0 in reset
  // like every other output. Nothing can reach the table in the first
  // cycle after reset, because every input register still holds zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_run <= 1'b1;
      clear_address <= '0;
      clearing <= 1'b0;
    end else begin
      clear_run <= clear_continue;
      if (clear_continue) begin
        clear_address <= clear_address_next;
      end
      clearing <= clear_run;
    end
  end

  // ===========================================================================
  // Cancellation read of copy C
  // ===========================================================================

  logic [7:0]  cancel_address;
  logic        cancel_collision;
  logic        cancel_read_enable;
  logic [31:0] cancel_read_data;
  logic        cancel_read_made;
  logic        cancel_hit_early;
  logic        cancel_hit_late;
  logic        mbist_stage_a;
  logic        mbist_stage_b;
  logic [31:0] cancel_forward_early;
  logic [31:0] cancel_forward_late;
  logic [31:0] cancel_word;
  logic [7:0]  address_latched;
  logic [7:0]  address_read;
  logic [7:0]  address_corrected;
  logic        cancel_forward_early_clk;
  logic        cancel_forward_late_clk;
  logic        cancel_word_clk;

  // No reads during the clear keeps the word register at its reset value
  // of zero, which is the correction the clear calls for. The self-test
  // takes port A over and its reads give zero corrections.
  assign cancel_address = mbist_active ? mbist_address : table_address;
  assign cancel_collision = port_b_write & (port_b_address == cancel_address);
  assign cancel_read_enable = (mbist_active ? mbist_read : ~clearing) & ~cancel_collision;

  blw_table_ram u_table_c (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .read_enable   (cancel_read_enable),
    .read_address  (cancel_address),
    .read_data     (cancel_read_data),
    .write_enable  (port_b_write),
    .write_address (port_b_address),
    .write_data    (port_b_word)
  );

  // Address pipeline to the restored sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_latched <= '0;
      address_read <= '0;
      address_corrected <= '0;
      restored_address <= '0;
      cancel_read_made <= 1'b0;
      cancel_hit_early <= 1'b0;
      cancel_hit_late <= 1'b0;
      mbist_stage_a <= 1'b0;
      mbist_stage_b <= 1'b0;
    end else begin
      address_latched <= table_address;
      address_read <= address_latched;
      address_corrected <= address_read;
      restored_address <= address_corrected;
      cancel_read_made <= cancel_read_enable;
      cancel_hit_early <= cancel_collision;
      cancel_hit_late <= cancel_hit_early;
      mbist_stage_a <= mbist_active;
      mbist_stage_b <= mbist_stage_a;
    end
  end

  // Word written at the latch edge of a dropped read
  blw_clock_gate u_gate_cancel_forward_early (
    .clk         (clk),
    .enable      (cancel_collision | in_reset),
    .test_enable (scan_en),
    .gated_clk   (cancel_forward_early_clk)
  );

  always_ff @(posedge cancel_forward_early_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_forward_early <= '0;
    end else begin
      cancel_forward_early <= port_b_word;
    end
  end

  blw_clock_gate u_gate_cancel_forward_late (
    .clk         (clk),
    .enable      (cancel_hit_early | in_reset),
    .test_enable (scan_en),
    .gated_clk   (cancel_forward_late_clk)
  );

  always_ff @(posedge cancel_forward_late_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_forward_late <= '0;
    end else begin
      cancel_forward_late <= cancel_forward_early;
    end
  end

  // Table word at the macro, no logic in front
  blw_clock_gate u_gate_cancel_word (
    .clk         (clk),
    .enable      (cancel_read_made | in_reset),
    .test_enable (scan_en),
    .gated_clk   (cancel_word_clk)
  );

  always_ff @(posedge cancel_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_word <= '0;
    end else begin
      cancel_word <= cancel_read_data;
    end
  end

  always_comb begin
    if (mbist_stage_b) begin
      correction = '0;
    end else if (cancel_hit_late) begin
      correction = cancel_forward_late;
    end else begin
      correction = cancel_word;
    end
  end

  assign mbist_word_c = cancel_word;

  // ===========================================================================
  // Issue: update or table request in the update cycle
  // ===========================================================================

  logic        issue_update;
  logic        issue_request;
  logic        issue_serve;
  logic        issue_write;
  logic        issue_read;
  logic [7:0]  issue_address;
  logic        issue_collision;
  logic        issue_hit;
  logic        update_read_enable;
  logic [31:0] update_read_data;

  // Adaptation on and table requests exclude each other, so a served
  // request never meets an update in the same cycle. The self-test is
  // served alone.
  assign issue_update = error_valid & tbl_adapt & ~clearing & ~mbist_active;
  assign issue_request = request & ~tbl_adapt & idle & ~clearing & ~mbist_active;
  assign issue_serve = issue_request | mbist_read | mbist_write;
  assign issue_write = (issue_request & request_write) | mbist_write;
  assign issue_read = issue_update | (issue_request & ~request_write) | mbist_read;
  assign issue_address = mbist_active ? mbist_address : issue_request ? request_address : aligned_address;
  assign issue_collision = port_b_write & (port_b_address == issue_address);
  assign issue_hit = issue_read & issue_collision;
  assign update_read_enable = issue_read & ~issue_collision;

  blw_table_ram u_table_u (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .read_enable   (update_read_enable),
    .read_address  (issue_address),
    .read_data     (update_read_data),
    .write_enable  (port_b_write),
    .write_address (port_b_address),
    .write_data    (port_b_word)
  );

  // ===========================================================================
  // Stage A: read of copy U latched
  // ===========================================================================

  logic        stage_a_update;
  logic        stage_a_request;
  logic        stage_a_serve;
  logic        stage_a_write;
  logic        stage_a_read_made;
  logic        stage_a_hit;
  logic [7:0]  stage_a_address;
  logic [31:0] stage_a_forward;
  logic [31:0] stage_a_wdata;
  logic [31:0] mbist_pattern;
  logic        stage_a_forward_clk;
  logic        stage_a_wdata_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_update <= 1'b0;
      stage_a_request <= 1'b0;
      stage_a_serve <= 1'b0;
      stage_a_write <= 1'b0;
      stage_a_read_made <= 1'b0;
      stage_a_hit <= 1'b0;
      stage_a_address <= '0;
    end else begin
      stage_a_update <= issue_update;
      stage_a_request <= request;
      stage_a_serve <= issue_serve;
      stage_a_write <= issue_write;
      stage_a_read_made <= update_read_enable;
      stage_a_hit <= issue_hit;
      stage_a_address <= issue_address;
    end
  end

  blw_clock_gate u_gate_stage_a_forward (
    .clk         (clk),
    .enable      (issue_hit | in_reset),
    .test_enable (scan_en),
    .gated_clk   (stage_a_forward_clk)
  );

  always_ff @(posedge stage_a_forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_forward <= '0;
    end else begin
      stage_a_forward <= port_b_word;
    end
  end

  blw_clock_gate u_gate_stage_a_wdata (
    .clk         (clk),
    .enable      (issue_write | in_reset),
    .test_enable (scan_en),
    .gated_clk   (stage_a_wdata_clk)
  );

  // Alternating columns start with bit 0 set (0x5555_5555 for a 0)
  assign mbist_pattern = {16{mbist_data, mbist_data ^ mbist_alternate}};

  always_ff @(posedge stage_a_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_wdata <= '0;
    end else if (mbist_active) begin
      stage_a_wdata <= mbist_pattern;
    end else begin
      stage_a_wdata <= request_data;
    end
  end

  // ===========================================================================
  // Stage B: raw word of copy U
  // ===========================================================================

  logic        stage_a_read;
  logic        stage_a_match;
  logic        stage_a_capture;
  logic        stage_a_operand;
  logic        stage_b_update;
  logic        stage_b_request;
  logic        stage_b_serve;
  logic        stage_b_write;
  logic        stage_b_hit;
  logic [7:0]  stage_b_address;
  logic [31:0] stage_b_forward;
  logic [31:0] stage_b_raw;
  logic [31:0] stage_b_operand;
  logic        stage_b_forward_clk;
  logic        stage_b_raw_clk;
  logic        stage_b_operand_clk;

  // The word that lands at this edge is newer than one caught at stage A
  assign stage_a_read = stage_a_update | (stage_a_serve & ~stage_a_write);
  assign stage_a_match = port_b_write & (port_b_address == stage_a_address);
  assign stage_a_capture = stage_a_read & (stage_a_hit | stage_a_match);
  assign stage_a_operand = stage_a_update | stage_a_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_update <= 1'b0;
      stage_b_request <= 1'b0;
      stage_b_serve <= 1'b0;
      stage_b_write <= 1'b0;
      stage_b_hit <= 1'b0;
      stage_b_address <= '0;
    end else begin
      stage_b_update <= stage_a_update;
      stage_b_request <= stage_a_request;
      stage_b_serve <= stage_a_serve;
      stage_b_write <= stage_a_write;
      stage_b_hit <= stage_a_capture;
      stage_b_address <= stage_a_address;
    end
  end

  blw_clock_gate u_gate_stage_b_forward (
    .clk         (clk),
    .enable      (stage_a_capture | in_reset),
    .test_enable (scan_en),
    .gated_clk   (stage_b_forward_clk)
  );

  always_ff @(posedge stage_b_forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_forward <= '0;
    end else if (stage_a_match) begin
      stage_b_forward <= port_b_word;
    end else begin
      stage_b_forward <= stage_a_forward;
    end
  end

  // Table word at the macro, no logic in front
  blw_clock_gate u_gate_stage_b_raw (
    .clk         (clk),
    .enable      (stage_a_read_made | in_reset),
    .test_enable (scan_en),
    .gated_clk   (stage_b_raw_clk)
  );

  always_ff @(posedge stage_b_raw_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_raw <= '0;
    end else begin
      stage_b_raw <= update_read_data;
    end
  end


  // Errors of an update, or the word of a table write
  blw_clock_gate u_gate_stage_b_operand (
    .clk         (clk),
    .enable      (stage_a_operand | in_reset),
    .test_enable (scan_en),
    .gated_clk   (stage_b_operand_clk)
  );

  always_ff @(posedge stage_b_operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_operand <= '0;
    end else if (stage_a_write) begin
      stage_b_operand <= stage_a_wdata;
    end else begin
      stage_b_operand <= {6'd0, error_pair};
    end
  end

  // ===========================================================================
  // Stage C: new word, held on port B
  // ===========================================================================

  logic               stage_b_match;
  logic               stage_b_read;
  logic               stage_b_store;
  logic [31:0]        base_word;
  logic signed [12:0] error_phase0;
  logic signed [12:0] error_phase1;
  logic signed [16:0] scaled_phase0;
  logic signed [16:0] scaled_phase1;
  logic signed [16:0] step_phase0;
  logic signed [16:0] step_phase1;
  logic [17:0]        sum_phase0;
  logic [17:0]        sum_phase1;
  logic [15:0]        new_phase0;
  logic [15:0]        new_phase1;
  logic [31:0]        new_word;
  logic               port_b_word_clk;

  // Newest first: the word on port B now, then the caught word, then the macro
  assign stage_b_match = port_b_write & (port_b_address == stage_b_address);
  assign stage_b_read = stage_b_serve & ~stage_b_write;
  assign stage_b_store = stage_b_update | stage_b_write;

  always_comb begin
    if (stage_b_match) begin
      base_word = port_b_word;
    end else if (stage_b_hit) begin
      base_word = stage_b_forward;
    end else begin
      base_word = stage_b_raw;
    end
  end

  // LMS step of each phase
  assign error_phase0 = stage_b_operand[12:0];
  assign error_phase1 = stage_b_operand[25:13];
  assign scaled_phase0 = {error_phase0, 4'd0};
  assign scaled_phase1 = {error_phase1, 4'd0};
  assign step_phase0 = scaled_phase0 >>> tbl_mu;
  assign step_phase1 = scaled_phase1 >>> tbl_mu;
  assign sum_phase0 = {{2{base_word[15]}}, base_word[15:0]} + {step_phase0[16], step_phase0};
  assign sum_phase1 = {{2{base_word[31]}}, base_word[31:16]} + {step_phase1[16], step_phase1};

  // Saturate to 16 bits
  always_comb begin
    if (sum_phase0[17:15] == 3'b000 || sum_phase0[17:15] == 3'b111) begin
      new_phase0 = sum_phase0[15:0];
    end else begin
      new_phase0 = {sum_phase0[17], {15{~sum_phase0[17]}}};
    end
    if (sum_phase1[17:15] == 3'b000 || sum_phase1[17:15] == 3'b111) begin
      new_phase1 = sum_phase1[15:0];
    end else begin
      new_phase1 = {sum_phase1[17], {15{~sum_phase1[17]}}};
    end
  end

  assign new_word = stage_b_write ? stage_b_operand : {new_phase1, new_phase0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_write <= 1'b1;
      port_b_address <= '0;
    end else if (clear_write) begin
      port_b_write <= 1'b1;
      port_b_address <= clear_address_next;
    end else begin
      port_b_write <= stage_b_store;
      port_b_address <= stage_b_address;
    end
  end

  // The clear writes the reset value of this register
  blw_clock_gate u_gate_port_b_word (
    .clk         (clk),
    .enable      (stage_b_store | in_reset),
    .test_enable (scan_en),
    .gated_clk   (port_b_word_clk)
  );

  always_ff @(posedge port_b_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_word <= '0;
    end else begin
      port_b_word <= new_word;
    end
  end

  // ===========================================================================
  // Self-test read words
  // ===========================================================================

  // Only the self-test's reads are served in stage B two cycles into a run
  assign mbist_word_valid = stage_b_read & mbist_stage_b;
  assign mbist_word_u = stage_b_raw;
  assign mbist_word_address = stage_b_address;

  // ===========================================================================
  // Table access answer and idle status
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_ack <= 1'b0;
      tbl_busy <= 1'b0;
      tbl_rdata <= '0;
      idle <= 1'b0;
    end else begin
      tbl_ack <= stage_b_request;
      tbl_busy <= stage_b_request & (~stage_b_serve | mbist_stage_b);
      tbl_rdata <= stage_b_read & ~mbist_stage_b ? base_word : 32'd0;
      idle <= ~(issue_update | stage_a_update | stage_b_update);
    end
  end

endmodule
