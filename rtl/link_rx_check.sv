module link_rx_check (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        rx_lock,
  input  logic        frame_valid,
  input  logic        frame_crc_ok,
  input  logic [63:0] frame_header,
  output logic        relock,

  input  logic        link_up,
  input  logic        link_start,

  output logic        rx_good,
  output logic [5:0]  rx_good_ack,
  output logic        rx_good_nack,
  output logic [2:0]  rx_good_credit,
  output logic [3:0]  rx_good_opcode,
  output logic        rx_init,
  output logic        rx_init_ack,
  output logic [11:0] rx_expected_seq,
  output logic        rx_send_nack,
  output logic        rx_ack_request,

  output logic        rsp_lookup_valid,
  output logic [6:0]  rsp_lookup_tag,
  input  logic        lookup_done,
  input  logic        lookup_ok,
  input  logic [7:0]  lookup_node,
  input  logic [6:0]  lookup_tag,

  input  logic        req_full,
  input  logic        rsp_full,
  output logic        req_write,
  output logic        req_write_store,
  output logic [2:0]  req_write_dest,
  output logic [6:0]  req_write_tag,
  output logic [27:0] req_write_addr,
  output logic        rsp_reserve,
  output logic        rsp_reserve_error,
  output logic        rsp_commit,
  output logic [7:0]  rsp_commit_node,
  output logic [6:0]  rsp_commit_tag,
  output logic        rsp_cancel,
  output logic        rsp_write_hold,

  output logic        rx_crc_error,
  output logic        rx_opcode_error,
  output logic        rx_drop_full,
  output logic        rx_rsp_discard
);

  link_pkg::link_header_t header;
  logic                   good;
  logic                   numbered;
  logic                   request;
  logic                   taken;
  logic [11:0]            distance;
  logic                   in_order;
  logic                   ahead;
  logic                   room;
  logic                   deliver;

  assign header = frame_header;
  assign good = frame_valid && frame_crc_ok;

  // every good frame, for its ack, nack and credit
  assign rx_good = good;
  assign rx_good_ack = header.ack;
  assign rx_good_nack = header.nack;
  assign rx_good_credit = header.credit;
  assign rx_good_opcode = header.opcode;

  assign rx_init = good && header.opcode == link_pkg::OP_INIT;
  assign rx_init_ack = header.tag[0];

  // sequence check
  // Numbers 1 to 2047 above the expected one are out of sequence, and the 2048
  // below it are duplicates.
  assign numbered = link_pkg::is_request(header.opcode) || link_pkg::is_response(header.opcode);
  assign request = link_pkg::is_request(header.opcode);
  assign taken = good && numbered && link_up;
  assign distance = header.seq - rx_expected_seq;
  assign in_order = distance == '0;
  assign ahead = !in_order && !distance[11];
  assign room = request ? !req_full : !rsp_full;
  assign deliver = taken && in_order && room;

  assign rx_drop_full = taken && in_order && !room;
  assign rx_ack_request = taken && !(in_order && room);

  // Every change of the sequence state and of the lookup tag comes with
  // frame_valid or link_start.
  logic sequence_clk;

  link_clock_gate u_sequence_gate (
    .clk(clk_core),
    .enable(frame_valid || link_start),
    .test_enable(test_enable),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_expected_seq <= '0;
      rx_send_nack <= 1'b0;
    end else if (link_start) begin
      rx_expected_seq <= '0;
      rx_send_nack <= 1'b0;
    end else if (deliver) begin
      rx_expected_seq <= rx_expected_seq + 1'b1;
      rx_send_nack <= 1'b0;
    end else if (rx_drop_full || (taken && ahead)) begin
      rx_send_nack <= 1'b1;
    end
  end

  // requests straight into the request buffer
  assign req_write = deliver && request;
  assign req_write_store = header.opcode == link_pkg::OP_STORE;
  assign req_write_dest = header.dest;
  assign req_write_tag = header.tag;
  assign req_write_addr = header.addr;

  // responses wait in their entry for the ledger lookup
  logic lookup_pending;

  assign rsp_reserve = deliver && !request;
  assign rsp_reserve_error = header.opcode == link_pkg::OP_ERROR_RSP;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rsp_lookup_valid <= 1'b0;
      lookup_pending <= 1'b0;
    end else begin
      rsp_lookup_valid <= rsp_reserve;
      if (rsp_reserve) begin
        lookup_pending <= 1'b1;
      end else if (lookup_done) begin
        lookup_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_lookup_tag <= '0;
    end else if (rsp_reserve) begin
      rsp_lookup_tag <= header.tag;
    end
  end

  assign rsp_commit = lookup_done && lookup_pending && lookup_ok;
  assign rsp_cancel = lookup_done && lookup_pending && !lookup_ok;
  assign rsp_commit_node = lookup_node;
  assign rsp_commit_tag = lookup_tag;
  assign rsp_write_hold = frame_valid || lookup_pending;

  // consecutive crc failures
  logic [1:0] crc_failures;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      crc_failures <= '0;
    end else if (!rx_lock || good || relock) begin
      crc_failures <= '0;
    end else if (rx_crc_error) begin
      crc_failures <= crc_failures + 1'b1;
    end
  end

  assign relock = rx_crc_error && crc_failures == 2'd3;

  // status
  assign rx_crc_error = frame_valid && !frame_crc_ok;
  assign rx_opcode_error = good && header.opcode > link_pkg::OP_ERROR_RSP;
  assign rx_rsp_discard = rsp_cancel;

  // ledger answers at its fixed latency
  lookup_answered_in_time: assert property (@(posedge clk_core) disable iff (!rst_n)
      $past(rsp_lookup_valid, link_pkg::LEDGER_LATENCY) && lookup_pending |-> lookup_done);
  lookup_only_when_asked: assert property (@(posedge clk_core) disable iff (!rst_n)
      lookup_done |-> lookup_pending && $past(rsp_lookup_valid, link_pkg::LEDGER_LATENCY));

endmodule
