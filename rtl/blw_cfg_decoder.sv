// ===========================================================================
// blw_cfg_decoder.sv : configuration packet decoder and response sender
// ===========================================================================

module blw_cfg_decoder
  import blw_cfg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bridge_rst_n,

  // Packet stream
  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_valid,
  input  logic        cfg_in_start,
  input  logic        cfg_in_end,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_valid,
  output logic        cfg_out_start,
  output logic        cfg_out_end,

  // Command capture
  output logic        capture_valid,
  output command_t    capture_command,

  // Push outcome
  input  logic        push_done,
  input  logic        push_refused,
  input  logic        push_last,
  input  logic [3:0]  push_tag,

  // Responses from dsp_clk
  input  logic        response_valid,
  input  logic [3:0]  response_tag,
  input  logic        response_busy,
  input  logic [31:0] response_data
);

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    CLOSE,
    WAIT,
    SEND
  } state_t;

  logic [7:0]  in_data;
  logic        in_valid;
  logic        in_start;
  logic        in_end;
  logic [3:0]  next_tag;
  logic [3:0]  next_tag_d;
  logic        tag_known;

  state_t      state;
  logic [7:0]  code;
  logic [7:0]  address_byte;
  logic [10:0] byte_count;
  logic [1:0]  word_phase;
  logic [8:0]  word_count;
  logic [7:0]  table_address;
  logic [23:0] data_shift;
  logic [3:0]  packet_tag;
  logic        malformed;
  logic        refused_seen;
  logic [7:0]  wait_count;
  logic [3:0]  send_index;
  logic [7:0]  reply_status;
  logic [31:0] reply_data;

  logic        begin_packet;
  logic        take_byte;
  logic        end_packet;
  logic [31:0] byte_word;
  logic        word_accepted;
  logic        single_capture;
  logic        end_capture;
  logic        outcome;
  logic        response_match;
  logic        reply;
  logic [7:0]  reply_status_next;
  logic [31:0] reply_data_next;

  // ===========================================================================
  // Input registers and tag
  // ===========================================================================

  // The input registers have no reset and load while the decoder is held,
  // so a start byte taken on the edge that releases the decoder is still
  // seen after rst_n as after cfg_rst_n. Nothing reads them in reset.
  always_ff @(posedge clk) begin
    in_data  <= cfg_in_data;
    in_valid <= cfg_in_valid;
    in_start <= cfg_in_start;
    in_end   <= cfg_in_end;
  end

  // A packet takes the tag after the previous packet's. After a reset of
  // the decoder it takes the tag after the last one pushed, which a
  // register reset by rst_n only holds, so the late response of a dropped
  // packet cannot match a newer one. That register follows the pushes
  // alone, because cfg_rst_n clears the decoder between clock edges and
  // would tear a count of packets.
  assign next_tag_d = push_done ? push_tag + 4'd1 : next_tag;

  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      next_tag <= 4'd0;
    end else begin
      next_tag <= next_tag_d;
    end
  end

  // ===========================================================================
  // Packet parsing
  // ===========================================================================

  assign begin_packet = in_valid && in_start && (state == IDLE || state == RECEIVE);
  assign take_byte = in_valid && !in_start && state == RECEIVE;
  assign end_packet = take_byte && in_end;
  assign byte_word = {data_shift, in_data};

  // Table words, at most 256 per packet
  assign word_accepted = take_byte && code == CODE_TBL_LOAD && byte_count >= 11'd3 && word_phase == 2'd3 && !word_count[8];

  // Single commands and the closing marker of a cut table load
  always_comb begin
    case (code)
      CODE_WRITE:    single_capture = end_packet && byte_count == 11'd5;
      CODE_READ:     single_capture = end_packet && byte_count == 11'd1;
      CODE_TBL_READ: single_capture = end_packet && byte_count == 11'd2;
      default:       single_capture = 1'b0;
    endcase
  end

  assign end_capture = end_packet && code == CODE_TBL_LOAD && !word_accepted && word_count != 9'd0;
  assign capture_valid = word_accepted || single_capture || end_capture;

  always_comb begin
    capture_command = '0;
    capture_command.last = in_end;
    capture_command.tag = packet_tag;
    case (code)
      CODE_WRITE: begin
        capture_command.op = OP_WRITE;
        capture_command.pair = address_byte[7:6];
        capture_command.address = address_byte;
        capture_command.data = byte_word;
      end
      CODE_READ: begin
        capture_command.op = OP_READ;
        capture_command.pair = in_data[7:6];
        capture_command.address = in_data;
      end
      CODE_TBL_READ: begin
        capture_command.op = OP_TABLE_READ;
        capture_command.pair = address_byte[1:0];
        capture_command.address = in_data;
      end
      default: begin
        capture_command.op = word_accepted ? OP_TABLE_WRITE : OP_END;
        capture_command.pair = address_byte[1:0];
        capture_command.address = table_address;
        capture_command.data = byte_word;
      end
    endcase
  end

  // ===========================================================================
  // Answer
  // ===========================================================================

  assign outcome = push_done && push_tag == packet_tag;
  assign response_match = response_valid && response_tag == packet_tag;

  always_comb begin
    reply = 1'b0;
    reply_status_next = STATUS_OK;
    reply_data_next = 32'd0;
    case (state)
      IDLE, RECEIVE: begin
        if ((begin_packet && in_end) || (end_packet && !capture_valid)) begin
          reply = 1'b1;
          reply_status_next = STATUS_MALFORMED;
        end
      end
      CLOSE: begin
        if (outcome && push_last && push_refused) begin
          reply = 1'b1;
          reply_status_next = malformed ? STATUS_MALFORMED : STATUS_REFUSED;
        end else if (wait_count == 8'hFF) begin
          reply = 1'b1;
          reply_status_next = STATUS_TIMEOUT;
        end
      end
      WAIT: begin
        if (response_match) begin
          reply = 1'b1;
          reply_data_next = response_data;
          if (malformed) begin
            reply_status_next = STATUS_MALFORMED;
          end else if (refused_seen) begin
            reply_status_next = STATUS_REFUSED;
          end else if (response_busy) begin
            reply_status_next = STATUS_BUSY;
          end
        end else if (wait_count == 8'hFF) begin
          reply = 1'b1;
          reply_status_next = STATUS_TIMEOUT;
        end
      end
      default: begin
      end
    endcase
  end

  // ===========================================================================
  // State
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      code          <= 8'd0;
      address_byte  <= 8'd0;
      byte_count    <= 11'd0;
      word_phase    <= 2'd0;
      word_count    <= 9'd0;
      table_address <= 8'd0;
      data_shift    <= 24'd0;
      packet_tag    <= 4'd0;
      tag_known     <= 1'b0;
      malformed     <= 1'b0;
      refused_seen  <= 1'b0;
      wait_count    <= 8'd0;
      send_index    <= 4'd0;
      reply_status  <= 8'd0;
      reply_data    <= 32'd0;
    end else begin

      // Packet start
      if (begin_packet) begin
        state        <= RECEIVE;
        code         <= in_data;
        address_byte <= 8'd0;
        byte_count   <= 11'd1;
        word_phase   <= 2'd0;
        word_count   <= 9'd0;
        packet_tag   <= tag_known ? packet_tag + 4'd1 : next_tag_d;
        tag_known    <= 1'b1;
        malformed    <= 1'b0;
        refused_seen <= 1'b0;
      end

      // Packet bytes
      if (take_byte) begin
        if (byte_count != 11'h7FF) begin
          byte_count <= byte_count + 11'd1;
        end
        if (byte_count == 11'd1) begin
          address_byte <= in_data;
        end
        if (byte_count == 11'd2) begin
          table_address <= in_data;
        end
        if (byte_count >= 11'd3) begin
          word_phase <= word_phase + 2'd1;
        end
        data_shift <= byte_word[23:0];
      end

      if (word_accepted) begin
        word_count    <= word_count + 9'd1;
        table_address <= table_address + 8'd1;
      end

      // The answer is timed from the last byte of the packet
      if (end_packet && capture_valid) begin
        state      <= CLOSE;
        malformed  <= end_capture;
        wait_count <= 8'd0;
      end

      // Push outcomes of this packet
      if (outcome && push_refused) begin
        refused_seen <= 1'b1;
      end

      if (state == CLOSE && outcome && push_last && !push_refused) begin
        state <= WAIT;
      end

      if (state == CLOSE || state == WAIT) begin
        wait_count <= wait_count + 8'd1;
      end

      // Response, sent one cycle after the decision
      if (reply) begin
        state        <= SEND;
        send_index   <= 4'd0;
        reply_status <= reply_status_next;
        reply_data   <= reply_data_next;
      end

      // Packets that start before the cycle after the last response byte
      // are ignored, so the index runs one past the last byte.
      if (state == SEND) begin
        send_index <= send_index + 4'd1;
        if (send_index == 4'd8) begin
          state <= IDLE;
        end
      end

    end
  end

  // ===========================================================================
  // Response bytes
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_data  <= 8'd0;
      cfg_out_valid <= 1'b0;
      cfg_out_start <= 1'b0;
      cfg_out_end   <= 1'b0;
    end else begin
      cfg_out_valid <= state == SEND && send_index <= 4'd6;
      cfg_out_start <= state == SEND && send_index == 4'd0;
      cfg_out_end   <= state == SEND && send_index == 4'd6;
      if (state == SEND) begin
        case (send_index)
          4'd0:    cfg_out_data <= {1'b1, code[6:0]};
          4'd1:    cfg_out_data <= reply_status;
          4'd2:    cfg_out_data <= address_byte;
          4'd3:    cfg_out_data <= reply_data[31:24];
          4'd4:    cfg_out_data <= reply_data[23:16];
          4'd5:    cfg_out_data <= reply_data[15:8];
          4'd6:    cfg_out_data <= reply_data[7:0];
          default: cfg_out_data <= 8'd0;
        endcase
      end else begin
        cfg_out_data <= 8'd0;
      end
    end
  end

endmodule
