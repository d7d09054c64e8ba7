// ===========================================================================
// blw_cmd_exec.sv : command executor and table request tracking
// ===========================================================================

module blw_cmd_exec
  import blw_cfg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Command FIFO
  input  logic             queue_empty,
  input  command_t         queue_head,
  output logic             queue_pop,

  // Register banks
  output logic [3:0]       bank_write,
  output logic [5:0]       bank_address,
  output logic [31:0]      bank_write_data,
  input  logic [3:0][31:0] bank_read_data,

  // Pair state
  input  logic [3:0]       gate_open,
  input  logic [3:0]       stop_request,
  input  logic [3:0]       pair_running,
  input  logic [3:0]       mbist_ready,

  // Table access
  output logic [3:0]       tbl_req,
  output logic             tbl_write,
  output logic [7:0]       tbl_addr,
  output logic [31:0]      tbl_wdata,
  input  logic [3:0]       tbl_ack,
  input  logic [3:0]       tbl_busy,
  input  logic [3:0][31:0] tbl_rdata,
  output logic [3:0]       table_in_flight,

  // Response handshake
  output logic             response_toggle,
  output logic [3:0]       response_tag,
  output logic             response_busy,
  output logic [31:0]      response_data,
  input  logic             response_taken
);

  logic        command_valid;
  logic        command_first;
  command_op_t command_op;
  logic        command_last;
  logic [1:0]  command_pair;
  logic [7:0]  command_address;
  logic [31:0] command_data;

  logic        packet_open;
  logic [3:0]  packet_tag;
  logic        closing;
  logic        busy_seen;
  logic [31:0] result;

  logic [2:0]  in_flight;
  logic [1:0]  table_pair;
  logic        table_read;
  logic        ack_valid;
  logic        ack_busy;
  logic [31:0] ack_rdata;

  logic        response_taken_synced;
  logic        taken;
  logic        starts_packet;
  logic        packet_idle;
  logic        is_table;
  logic        is_mbist_start;
  logic        table_allowed;
  logic        start_refused;
  logic        issue;
  logic        refuse;
  logic        abort;
  logic        send;

  // ===========================================================================
  // Command stage
  // ===========================================================================

  // Commands of one packet run back to back. A command with a new tag waits
  // until the previous packet has no command, request or response left.
  assign starts_packet = !packet_open || queue_head.tag != packet_tag;
  assign packet_idle = !command_valid && !closing && in_flight == 3'd0;
  assign queue_pop = !queue_empty && (!starts_packet || packet_idle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid   <= 1'b0;
      command_first   <= 1'b0;
      command_op      <= OP_END;
      command_last    <= 1'b0;
      command_pair    <= 2'd0;
      command_address <= 8'd0;
      command_data    <= 32'd0;
    end else begin
      command_valid <= queue_pop;
      if (queue_pop) begin
        command_first   <= starts_packet;
        command_op      <= queue_head.op;
        command_last    <= queue_head.last;
        command_pair    <= queue_head.pair;
        command_address <= queue_head.address;
        command_data    <= queue_head.data;
      end
    end
  end

  // ===========================================================================
  // Execution
  // ===========================================================================

  // Register access. A self-test start has the conditions of table access
  // and those of its bank, and a refused one is not written.
  assign is_mbist_start = command_op == OP_WRITE && command_address[5:0] == REG_MBIST && command_data[0];
  assign start_refused = is_mbist_start && !(table_allowed && mbist_ready[command_pair]);

  for (genvar x = 0; x < 4; x++) begin : g_bank_write
    assign bank_write[x] = command_valid && command_op == OP_WRITE && command_pair == 2'(x) && !start_refused;
  end

  assign bank_address = command_address[5:0];
  assign bank_write_data = command_data;

  // Table access is refused here, without a request, to a pair that is
  // stopped, stopping or in reset, because no acknowledge would come back.
  assign is_table = command_op == OP_TABLE_WRITE || command_op == OP_TABLE_READ;
  assign table_allowed = gate_open[command_pair] && !stop_request[command_pair] && pair_running[command_pair];
  assign issue = command_valid && is_table && table_allowed;
  assign refuse = command_valid && (is_table ? !table_allowed : start_refused);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req   <= 4'd0;
      tbl_write <= 1'b0;
      tbl_addr  <= 8'd0;
      tbl_wdata <= 32'd0;
    end else begin
      for (int x = 0; x < 4; x++) begin
        tbl_req[x] <= issue && command_pair == 2'(x);
      end
      if (issue) begin
        tbl_write <= command_op == OP_TABLE_WRITE;
        tbl_addr  <= command_address;
        tbl_wdata <= command_data;
      end
    end
  end

  // ===========================================================================
  // Acknowledges
  // ===========================================================================

  // A pair reset ends its open requests as busy. The pair's outputs are
  // ignored while it is in reset, so no stale acknowledge is counted.
  assign abort = in_flight != 3'd0 && !pair_running[table_pair];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      ack_busy  <= 1'b0;
      ack_rdata <= 32'd0;
    end else begin
      ack_valid <= tbl_ack[table_pair] && pair_running[table_pair] && in_flight != 3'd0 && !abort;
      ack_busy  <= tbl_busy[table_pair];
      ack_rdata <= tbl_rdata[table_pair];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight  <= 3'd0;
      table_pair <= 2'd0;
      table_read <= 1'b0;
    end else begin
      if (abort) begin
        in_flight <= 3'd0;
      end else begin
        in_flight <= in_flight + 3'(issue) - 3'(ack_valid);
      end
      if (issue) begin
        table_pair <= command_pair;
        table_read <= command_op == OP_TABLE_READ;
      end
    end
  end

  for (genvar x = 0; x < 4; x++) begin : g_in_flight
    assign table_in_flight[x] = in_flight != 3'd0 && table_pair == 2'(x);
  end

  // ===========================================================================
  // Packet result
  // ===========================================================================

  // One result word serves every packet kind: the read value, the table
  // word, or the number of table words written.
  assign taken = response_taken_synced == response_toggle;
  assign send = closing && in_flight == 3'd0 && taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_tag  <= 4'd0;
      closing     <= 1'b0;
      busy_seen   <= 1'b0;
      result      <= 32'd0;
    end else begin
      if (queue_pop && starts_packet) begin
        packet_open <= 1'b1;
        packet_tag  <= queue_head.tag;
      end

      if (command_valid && command_first) begin
        busy_seen <= 1'b0;
        result    <= 32'd0;
      end

      if (command_valid && command_op == OP_READ) begin
        result <= bank_read_data[command_pair];
      end

      if (refuse || abort || (ack_valid && ack_busy)) begin
        busy_seen <= 1'b1;
      end

      if (ack_valid && !ack_busy) begin
        if (table_read) begin
          result <= ack_rdata;
        end else begin
          result <= {23'd0, result[8:0] + 9'd1};
        end
      end

      if (command_valid && command_last) begin
        closing <= 1'b1;
      end

      if (send) begin
        closing     <= 1'b0;
        packet_open <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Response
  // ===========================================================================

  // Crossing, synchroniser: acknowledge toggle from cfg_clk
  blw_sync u_response_taken_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (response_taken),
    .data_out (response_taken_synced)
  );

  // Crossing, qualified: tag, status and data stay unchanged from the toggle
  // until the acknowledge toggle has come back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_toggle <= 1'b0;
      response_tag    <= 4'd0;
      response_busy   <= 1'b0;
      response_data   <= 32'd0;
    end else if (send) begin
      response_toggle <= !response_toggle;
      response_tag    <= packet_tag;
      response_busy   <= busy_seen;
      response_data   <= result;
    end
  end

endmodule
