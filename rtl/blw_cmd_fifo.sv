// ===========================================================================
// blw_cmd_fifo.sv : asynchronous command FIFO with Gray pointers
// ===========================================================================

module blw_cmd_fifo
  import blw_cfg_pkg::*;
(
  // Write side, cfg_clk
  input  logic       write_clk,
  input  logic       write_rst_n,
  input  logic       decoder_rst_n,
  input  logic       clock_lost,
  input  logic       capture_valid,
  input  command_t   capture_command,
  output logic       push_done,
  output logic       push_refused,
  output logic       push_last,
  output logic [3:0] push_tag,

  // Read side, dsp_clk
  input  logic       read_clk,
  input  logic       read_rst_n,
  input  logic       pop,
  output logic       empty,
  output command_t   head
);

  localparam int DEPTH = 8;

  logic       decoder_held;
  logic       decoder_running;
  logic       loss_seen;
  logic [2:0] stage_valid;
  command_t   stage_command [3];
  logic       full;
  logic       write;
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_binary_next;
  logic [3:0] read_gray_synced;
  command_t   memory [DEPTH];
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_synced;

  // ===========================================================================
  // Write side
  // ===========================================================================

  // Crossing, synchroniser: the decoder reset asserts asynchronously. It is
  // taken inverted so that this synchronizer leaves rst_n showing the
  // decoder running. The decoder's own synchronizer of rst_n may release an
  // edge before this one, and a packet it then takes must not be dropped.
  blw_sync u_decoder_held_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (!decoder_rst_n),
    .data_out (decoder_held)
  );

  assign decoder_running = !decoder_held;

  // Crossing, synchroniser: clock-loss flag from ref_clk
  blw_sync u_clock_lost_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (clock_lost),
    .data_out (loss_seen)
  );

  // Crossing, synchroniser: Gray read pointer from dsp_clk
  blw_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // Staging. A command waits three cycles and is dropped if the decoder
  // reset was seen meanwhile, because a capture in the cycles around the
  // reset edge may hold a half-cleared command.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid[0] <= capture_valid;
      stage_valid[1] <= stage_valid[0] && decoder_running;
      stage_valid[2] <= stage_valid[1] && decoder_running;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      stage_command[0] <= '0;
      stage_command[1] <= '0;
      stage_command[2] <= '0;
    end else begin
      if (capture_valid) begin
        stage_command[0] <= capture_command;
      end
      if (stage_valid[0]) begin
        stage_command[1] <= stage_command[0];
      end
      if (stage_valid[1]) begin
        stage_command[2] <= stage_command[1];
      end
    end
  end

  // A command staged while the decoder's reset was seen may be half
  // cleared, and must never be pushed. The ports accept such a command run
  // or dropped, so the guard is checked here.
  /* verilator lint_off SYNCASYNCNET */
  no_push_after_decoder_reset: assert property (
    @(posedge write_clk) disable iff (!write_rst_n)
    push_done |-> decoder_running && $past(decoder_running) && $past(decoder_running, 2)
  );
  /* verilator lint_on SYNCASYNCNET */

  // Push
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign push_done = stage_valid[2] && decoder_running;
  assign push_refused = full || loss_seen;
  assign push_last = stage_command[2].last;
  assign push_tag = stage_command[2].tag;
  assign write = push_done && !push_refused;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= '0;
      end
    end else if (write) begin
      memory[write_binary[2:0]] <= stage_command[2];
    end
  end

  // ===========================================================================
  // Read side
  // ===========================================================================

  // Crossing, synchroniser: Gray write pointer from cfg_clk
  blw_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign empty = read_gray == write_gray_synced;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (pop && !empty) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Crossing, qualified: an entry is read only after the synchronized write
  // pointer has passed it, and it stays unchanged until the read pointer
  // has come back through the read pointer synchronizer.
  assign head = memory[read_binary[2:0]];

endmodule
