module link_tx_framer
  import link_pkg::*;
(
  input  logic           clk_core,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           test_enable,

  input  logic           link_up,
  input  logic           link_accept,
  input  logic           link_init,
  input  logic           link_start,
  input  logic           init_flag,
  output logic           init_sent,

  input  logic           req_valid,
  input  fabric_header_t req_header,
  input  logic [255:0]   req_data,
  output logic           req_take,
  input  logic           rsp_valid,
  input  fabric_header_t rsp_header,
  input  logic [255:0]   rsp_data,
  output logic           rsp_take,

  input  logic           alloc_ready,
  input  logic [7:0]     dest_open,
  input  logic [6:0]     alloc_tag,
  output logic           alloc_valid,
  output logic [2:0]     alloc_dest,
  output logic [7:0]     alloc_node,
  output logic [6:0]     alloc_fabric_tag,

  input  logic [11:0]    rx_expected_seq,
  input  logic           rx_send_nack,
  input  logic [2:0]     rx_drained_count,
  input  logic           rx_ack_request,
  input  logic           rx_good,
  input  logic [2:0]     rx_good_credit,
  input  logic [3:0]     rx_good_opcode,

  input  logic [SEQ_BITS-1:0] next_seq,
  input  logic           replay_pending,
  input  logic           window_full,
  output logic           new_frame_sent,
  output logic           replay_frame_start,

  output logic           buffer_write,
  output logic [7:0]     buffer_write_address,
  output logic [63:0]    buffer_write_data,
  input  logic [63:0]    buffer_read_data,

  output logic [WORD_BITS-1:0] tx_word,
  output logic           tx_nack_sent
);

  typedef enum logic [1:0] {
    KIND_INIT,
    KIND_CONTROL,
    KIND_DATA,
    KIND_REPLAY
  } frame_kind_t;

  logic        active;
  logic [2:0]  word_index;
  frame_kind_t kind;
  logic        from_response;

  // link request credits
  logic [CREDIT_BITS-1:0] link_credits;
  logic [CREDIT_BITS-1:0] credit_seen;
  logic                   take_credit;
  logic [CREDIT_BITS-1:0] credit_gain;

  assign take_credit = rx_good && link_accept && carries_fields(rx_good_opcode);
  assign credit_gain = take_credit ? rx_good_credit - credit_seen : 3'd0;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      link_credits <= 3'd0;
      credit_seen <= 3'd0;
    end else if (link_start) begin
      link_credits <= 3'(REQ_BUFFER_FRAMES);
      credit_seen <= 3'd0;
    end else begin
      link_credits <= link_credits + credit_gain - {2'd0, req_take};
      if (take_credit) begin
        credit_seen <= rx_good_credit;
      end
    end
  end

  // fields written afresh into every header
  logic [9:0] fields_now;
  logic [9:0] fields_sent;
  logic       ack_requested;
  logic [5:0] quiet_cycles;
  logic [4:0] idle_gap;

  assign fields_now = {rx_drained_count, rx_send_nack, rx_expected_seq[5:0]};

  // frame choice
  logic at_boundary;
  logic request_ok;
  logic response_ok;
  logic control_due;
  logic init_due;
  logic choose_replay;
  logic choose_init;
  logic choose_response;
  logic choose_request;
  logic choose_control;
  logic slot_start;

  assign at_boundary = !active || word_index == 3'(SLOT_WORDS - 1);
  assign response_ok = rsp_valid && !window_full;
  assign request_ok = req_valid && !window_full && link_credits != 3'd0
                      && (req_header.opcode != OP_LOAD || (alloc_ready && dest_open[req_header.node[2:0]]));
  // a control frame starts at most 64 cycles after the last slot start, which
  // keeps the far lane lock alive
  assign control_due = fields_now != fields_sent || ack_requested || quiet_cycles >= 6'd62;
  assign init_due = link_init && idle_gap >= 5'd16;

  always_comb begin
    choose_replay = 1'b0;
    choose_init = 1'b0;
    choose_response = 1'b0;
    choose_request = 1'b0;
    choose_control = 1'b0;
    if (at_boundary) begin
      if (link_up && replay_pending) begin
        choose_replay = 1'b1;
      end else if (init_due) begin
        choose_init = 1'b1;
      end else if (link_up && response_ok) begin
        choose_response = 1'b1;
      end else if (link_up && request_ok) begin
        choose_request = 1'b1;
      end else if (link_up && control_due) begin
        choose_control = 1'b1;
      end
    end
  end

  assign slot_start = choose_replay || choose_init || choose_response || choose_request || choose_control;
  assign replay_frame_start = choose_replay;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      word_index <= 3'd0;
      kind <= KIND_CONTROL;
      from_response <= 1'b0;
      init_sent <= 1'b0;
    end else begin
      if (slot_start) begin
        active <= 1'b1;
        word_index <= 3'd0;
        from_response <= choose_response;
        if (choose_replay) begin
          kind <= KIND_REPLAY;
        end else if (choose_init) begin
          kind <= KIND_INIT;
        end else if (choose_control) begin
          kind <= KIND_CONTROL;
        end else begin
          kind <= KIND_DATA;
        end
      end else if (active) begin
        word_index <= word_index + 3'd1;
        active <= word_index != 3'(SLOT_WORDS - 1);
      end
      init_sent <= choose_init;
    end
  end

  // cycle counters for control and init frames
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= 6'd0;
      idle_gap <= 5'd0;
    end else begin
      if (slot_start || !link_up) begin
        quiet_cycles <= 6'd0;
      end else if (quiet_cycles != 6'd63) begin
        quiet_cycles <= quiet_cycles + 6'd1;
      end
      if (active) begin
        idle_gap <= 5'd0;
      end else if (idle_gap != 5'd31) begin
        idle_gap <= idle_gap + 5'd1;
      end
    end
  end

  // frame registers, loaded in the preamble cycle
  logic           first_word;
  fabric_header_t source_header;
  logic [255:0]   source_data;
  link_header_t   header;
  logic [255:0]   payload;
  logic           source_load;

  assign first_word = active && word_index == 3'd0;
  assign source_header = from_response ? rsp_header : req_header;
  assign source_data = from_response ? rsp_data : req_data;
  assign source_load = source_header.opcode == OP_LOAD;

  assign req_take = first_word && kind == KIND_DATA && !from_response;
  assign rsp_take = first_word && kind == KIND_DATA && from_response;
  assign new_frame_sent = first_word && kind == KIND_DATA;

  assign alloc_valid = req_take && source_load;
  assign alloc_dest = req_header.node[2:0];
  assign alloc_node = req_header.node;
  assign alloc_fabric_tag = req_header.tag;

  logic header_clk;
  logic payload_clk;

  link_clock_gate u_header_gate (
    .clk(clk_core),
    .enable(first_word),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  link_clock_gate u_payload_gate (
    .clk(clk_core),
    .enable(first_word && kind == KIND_DATA),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= '0;
    case (kind)
      KIND_INIT: begin
        header.opcode <= OP_INIT;
        header.tag <= {6'd0, init_flag};
      end
      KIND_CONTROL: begin
        header.opcode <= OP_CONTROL;
      end
      default: begin
        header.seq <= next_seq;
        header.opcode <= source_header.opcode;
        header.tag <= source_load ? alloc_tag : source_header.tag;
        header.dest <= source_header.node[2:0];
        header.addr <= source_header.addr;
      end
    endcase
  end

  // loads and error responses carry no data
  always_ff @(posedge payload_clk) begin
    if (source_header.opcode == OP_STORE || source_header.opcode == OP_LOAD_RSP) begin
      payload <= source_data;
    end else begin
      payload <= '0;
    end
  end

  logic [6:0] unused_bits;

  assign unused_bits = {rx_expected_seq[11:6], source_header.reserved};

  // serialization
  link_header_t stored_header;
  link_header_t fresh_header;
  logic [63:0]  payload_word;
  logic [63:0]  out_word;
  logic [31:0]  crc;

  always_comb begin
    stored_header = kind == KIND_REPLAY ? link_header_t'(buffer_read_data) : header;
    fresh_header = stored_header;
    if (kind != KIND_INIT) begin
      fresh_header.ack = rx_expected_seq[5:0];
      fresh_header.nack = rx_send_nack;
      fresh_header.credit = rx_drained_count;
    end

    case (word_index)
      3'd2: payload_word = payload[63:0];
      3'd3: payload_word = payload[127:64];
      3'd4: payload_word = payload[191:128];
      default: payload_word = payload[255:192];
    endcase
    if (kind == KIND_REPLAY) begin
      payload_word = buffer_read_data;
    end else if (kind != KIND_DATA) begin
      payload_word = 64'd0;
    end

    if (!active) begin
      out_word = IDLE_WORD;
    end else begin
      case (word_index)
        3'd0: out_word = PREAMBLE_WORD;
        3'd1: out_word = fresh_header;
        3'd6: out_word = {IDLE_HALF, ~crc};
        3'd7: out_word = IDLE_WORD;
        default: out_word = payload_word;
      endcase
    end
  end

  assign tx_word = out_word;

  logic crc_clk;

  link_clock_gate u_crc_gate (
    .clk(clk_core),
    .enable(active && word_index <= 3'd5),
    .test_enable(test_enable),
    .gated_clk(crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    if (first_word) begin
      crc <= 32'hFFFF_FFFF;
    end else begin
      crc <= crc32_word(crc, out_word);
    end
  end

  // new frames go into the replay buffer as they leave
  assign buffer_write = active && kind == KIND_DATA && word_index >= 3'd1 && word_index <= 3'd5;
  assign buffer_write_address = {header.seq[4:0], word_index};
  assign buffer_write_data = out_word;

  // fields last sent, and the frames that ask for them
  logic header_leaves;

  assign header_leaves = active && word_index == 3'd1 && kind != KIND_INIT;
  assign tx_nack_sent = header_leaves && rx_send_nack;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fields_sent <= 10'd0;
      ack_requested <= 1'b0;
    end else if (link_start) begin
      fields_sent <= 10'd0;
      ack_requested <= 1'b0;
    end else begin
      if (header_leaves) begin
        fields_sent <= fields_now;
      end
      if (rx_ack_request) begin
        ack_requested <= 1'b1;
      end else if (header_leaves) begin
        ack_requested <= 1'b0;
      end
    end
  end

  // credits held never exceed the far request buffer
  credits_within_buffer: assert property (@(posedge clk_core) disable iff (!rst_n)
      take_credit |-> 4'(link_credits) + 4'(credit_gain) <= 4'(REQ_BUFFER_FRAMES));
  request_with_credit: assert property (@(posedge clk_core) disable iff (!rst_n)
      req_take |-> link_credits != 3'd0);

endmodule
