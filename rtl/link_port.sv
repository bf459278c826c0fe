module link_port
  import link_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [63:0]  lane_rx_data,
  output logic [63:0]  lane_tx_data,
  output logic         rx_pending_req,
  output logic         rx_pending_rsp,
  input  logic         rx_grant_req,
  input  logic         rx_grant_rsp,
  output logic         rx_valid,
  output logic [47:0]  rx_header,
  output logic [255:0] rx_data,
  input  logic         tx_valid,
  input  logic [47:0]  tx_header,
  input  logic [255:0] tx_data,
  output logic         tx_credit_req,
  output logic         tx_credit_rsp,
  input  logic [15:0]  cfg_replay_timeout,
  input  logic [4:0]   cfg_dest_limit,
  input  logic [3:0]   cfg_down_limit,
  input  logic [2:0]   status_select,
  output logic [31:0]  status_data
);

  // scan chains are stitched after synthesis
  logic [7:0] unused_scan;

  assign unused_scan = scan_in;
  assign scan_out = 8'd0;

  // The clock gates added for power stand open in shift and in capture, so that
  // every register they serve loads in test as it did ungated.
  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // link state
  logic link_up;
  logic link_init;
  logic link_accept;
  logic link_start;
  logic link_down;
  logic init_flag;
  logic init_sent;
  logic flush_start;
  logic down_request;

  // receive path results
  logic        rx_lock;
  logic        rx_good;
  logic [5:0]  rx_good_ack;
  logic        rx_good_nack;
  logic [2:0]  rx_good_credit;
  logic [3:0]  rx_good_opcode;
  logic        rx_init;
  logic        rx_init_ack;
  logic [11:0] rx_expected_seq;
  logic        rx_send_nack;
  logic        rx_ack_request;
  logic [2:0]  rx_drained_count;
  logic        rx_buffers_empty;
  logic        rx_load_delivered;
  logic        rx_crc_error;
  logic        rx_drop_full;
  logic        rx_opcode_error;
  logic        rx_rsp_discard;
  logic        rsp_lookup_valid;
  logic [6:0]  rsp_lookup_tag;

  // ledger answers and local responses
  logic        lookup_done;
  logic        lookup_ok;
  logic [7:0]  lookup_node;
  logic [6:0]  lookup_tag;
  logic        local_rsp_valid;
  logic [7:0]  local_rsp_node;
  logic [6:0]  local_rsp_tag;
  logic [3:0]  local_rsp_opcode;
  logic        local_rsp_ready;

  // receive path
  logic [63:0]  lane_word;
  logic [63:0]  aligned_word;
  logic         slot_start;
  logic         relock;
  logic         frame_valid;
  logic         frame_crc_ok;
  logic [63:0]  frame_header;
  logic [255:0] frame_payload;
  logic         req_write;
  logic         req_write_store;
  logic [2:0]   req_write_dest;
  logic [6:0]   req_write_tag;
  logic [27:0]  req_write_addr;
  logic         req_full;
  logic         rsp_reserve;
  logic         rsp_reserve_error;
  logic         rsp_commit;
  logic [7:0]   rsp_commit_node;
  logic [6:0]   rsp_commit_tag;
  logic         rsp_cancel;
  logic         rsp_write_hold;
  logic         rsp_full;

  link_lane_rx u_lane_rx (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .lane_rx_data(lane_rx_data),
    .lane_word(lane_word)
  );

  link_deskew u_deskew (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .lane_word(lane_word),
    .slot_start(slot_start),
    .relock(relock),
    .aligned_word(aligned_word),
    .rx_lock(rx_lock)
  );

  link_rx_framer u_rx_framer (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .rx_lock(rx_lock),
    .aligned_word(aligned_word),
    .slot_start(slot_start),
    .frame_valid(frame_valid),
    .frame_crc_ok(frame_crc_ok),
    .frame_header(frame_header),
    .frame_payload(frame_payload)
  );

  link_rx_check u_rx_check (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .rx_lock(rx_lock),
    .frame_valid(frame_valid),
    .frame_crc_ok(frame_crc_ok),
    .frame_header(frame_header),
    .relock(relock),
    .link_up(link_accept),
    .link_start(link_start),
    .rx_good(rx_good),
    .rx_good_ack(rx_good_ack),
    .rx_good_nack(rx_good_nack),
    .rx_good_credit(rx_good_credit),
    .rx_good_opcode(rx_good_opcode),
    .rx_init(rx_init),
    .rx_init_ack(rx_init_ack),
    .rx_expected_seq(rx_expected_seq),
    .rx_send_nack(rx_send_nack),
    .rx_ack_request(rx_ack_request),
    .rsp_lookup_valid(rsp_lookup_valid),
    .rsp_lookup_tag(rsp_lookup_tag),
    .lookup_done(lookup_done),
    .lookup_ok(lookup_ok),
    .lookup_node(lookup_node),
    .lookup_tag(lookup_tag),
    .req_full(req_full),
    .rsp_full(rsp_full),
    .req_write(req_write),
    .req_write_store(req_write_store),
    .req_write_dest(req_write_dest),
    .req_write_tag(req_write_tag),
    .req_write_addr(req_write_addr),
    .rsp_reserve(rsp_reserve),
    .rsp_reserve_error(rsp_reserve_error),
    .rsp_commit(rsp_commit),
    .rsp_commit_node(rsp_commit_node),
    .rsp_commit_tag(rsp_commit_tag),
    .rsp_cancel(rsp_cancel),
    .rsp_write_hold(rsp_write_hold),
    .rx_crc_error(rx_crc_error),
    .rx_opcode_error(rx_opcode_error),
    .rx_drop_full(rx_drop_full),
    .rx_rsp_discard(rx_rsp_discard)
  );

  link_rx_buffer u_rx_buffer (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_enable(test_enable),
    .link_start(link_start),
    .frame_payload(frame_payload),
    .req_write(req_write),
    .req_write_store(req_write_store),
    .req_write_dest(req_write_dest),
    .req_write_tag(req_write_tag),
    .req_write_addr(req_write_addr),
    .req_full(req_full),
    .rsp_reserve(rsp_reserve),
    .rsp_reserve_error(rsp_reserve_error),
    .rsp_commit(rsp_commit),
    .rsp_commit_node(rsp_commit_node),
    .rsp_commit_tag(rsp_commit_tag),
    .rsp_cancel(rsp_cancel),
    .rsp_write_hold(rsp_write_hold),
    .rsp_full(rsp_full),
    .local_rsp_valid(local_rsp_valid),
    .local_rsp_node(local_rsp_node),
    .local_rsp_tag(local_rsp_tag),
    .local_rsp_opcode(local_rsp_opcode),
    .local_rsp_ready(local_rsp_ready),
    .rx_pending_req(rx_pending_req),
    .rx_pending_rsp(rx_pending_rsp),
    .rx_grant_req(rx_grant_req),
    .rx_grant_rsp(rx_grant_rsp),
    .rx_valid(rx_valid),
    .rx_header(rx_header),
    .rx_data(rx_data),
    .rx_drained_count(rx_drained_count),
    .rx_buffers_empty(rx_buffers_empty),
    .rx_load_delivered(rx_load_delivered)
  );

  // transmit queue
  logic           req_valid;
  fabric_header_t req_header;
  logic [255:0]   req_data;
  logic           req_take;
  logic           rsp_valid;
  fabric_header_t rsp_header;
  logic [255:0]   rsp_data;
  logic           rsp_take;
  logic           refuse_valid;
  logic [7:0]     refuse_node;
  logic [6:0]     refuse_tag;
  logic           refuse_ready;
  logic           rsp_arrived;
  logic           discard_store;
  logic           discard_rsp;
  logic           ledger_cleared;

  link_tx_queue u_tx_queue (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tx_valid(tx_valid),
    .tx_header(tx_header),
    .tx_data(tx_data),
    .tx_credit_req(tx_credit_req),
    .tx_credit_rsp(tx_credit_rsp),
    .ledger_cleared(ledger_cleared),
    .link_up(link_up),
    .req_valid(req_valid),
    .req_header(req_header),
    .req_data(req_data),
    .req_take(req_take),
    .rsp_valid(rsp_valid),
    .rsp_header(rsp_header),
    .rsp_data(rsp_data),
    .rsp_take(rsp_take),
    .refuse_valid(refuse_valid),
    .refuse_node(refuse_node),
    .refuse_tag(refuse_tag),
    .refuse_ready(refuse_ready),
    .rsp_arrived(rsp_arrived),
    .discard_store(discard_store),
    .discard_rsp(discard_rsp)
  );

  // credit ledger
  logic        alloc_ready;
  logic [7:0]  dest_open;
  logic [6:0]  alloc_tag;
  logic        alloc_valid;
  logic [2:0]  alloc_dest;
  logic [7:0]  alloc_node;
  logic [6:0]  alloc_fabric_tag;
  logic        flush_busy;
  logic        flush_rsp_valid;
  logic [7:0]  flush_rsp_node;
  logic [6:0]  flush_rsp_tag;
  logic        flush_rsp_ready;
  logic        ledger_read;
  logic        ledger_write;
  logic [7:0]  ledger_address;
  logic [31:0] ledger_write_data;
  logic [31:0] ledger_read_data;

  logic ledger_used_clk;
  logic ledger_search_clk;
  logic ledger_alloc_clk;
  logic ledger_lookup_clk;
  logic ledger_count_clk;
  logic ledger_used_enable;
  logic ledger_search_enable;
  logic ledger_lookup_enable;
  logic ledger_count_enable;

  link_clock_gate u_ledger_used_gate (
    .clk(clk_core),
    .enable(ledger_used_enable),
    .test_enable(test_enable),
    .gated_clk(ledger_used_clk)
  );

  link_clock_gate u_ledger_search_gate (
    .clk(clk_core),
    .enable(ledger_search_enable),
    .test_enable(test_enable),
    .gated_clk(ledger_search_clk)
  );

  link_clock_gate u_ledger_alloc_gate (
    .clk(clk_core),
    .enable(alloc_valid),
    .test_enable(test_enable),
    .gated_clk(ledger_alloc_clk)
  );

  link_clock_gate u_ledger_lookup_gate (
    .clk(clk_core),
    .enable(ledger_lookup_enable),
    .test_enable(test_enable),
    .gated_clk(ledger_lookup_clk)
  );

  link_clock_gate u_ledger_count_gate (
    .clk(clk_core),
    .enable(ledger_count_enable),
    .test_enable(test_enable),
    .gated_clk(ledger_count_clk)
  );

  link_ledger u_credit_ledger (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .used_clk(ledger_used_clk),
    .search_clk(ledger_search_clk),
    .alloc_clk(ledger_alloc_clk),
    .lookup_clk(ledger_lookup_clk),
    .count_clk(ledger_count_clk),
    .used_enable(ledger_used_enable),
    .search_enable(ledger_search_enable),
    .lookup_enable(ledger_lookup_enable),
    .count_enable(ledger_count_enable),
    .cfg_dest_limit(cfg_dest_limit),
    .cleared(ledger_cleared),
    .alloc_ready(alloc_ready),
    .dest_open(dest_open),
    .alloc_tag(alloc_tag),
    .alloc_valid(alloc_valid),
    .alloc_dest(alloc_dest),
    .alloc_node(alloc_node),
    .alloc_fabric_tag(alloc_fabric_tag),
    .rsp_lookup_valid(rsp_lookup_valid),
    .rsp_lookup_tag(rsp_lookup_tag),
    .lookup_done(lookup_done),
    .lookup_ok(lookup_ok),
    .lookup_node(lookup_node),
    .lookup_tag(lookup_tag),
    .flush_start(flush_start),
    .flush_busy(flush_busy),
    .flush_rsp_valid(flush_rsp_valid),
    .flush_rsp_node(flush_rsp_node),
    .flush_rsp_tag(flush_rsp_tag),
    .flush_rsp_ready(flush_rsp_ready),
    .sram_read(ledger_read),
    .sram_write(ledger_write),
    .sram_address(ledger_address),
    .sram_write_data(ledger_write_data),
    .sram_read_data(ledger_read_data)
  );

  link_sram_1p u_ledger (
    .clk(clk_core),
    .read(ledger_read),
    .write(ledger_write),
    .address(ledger_address),
    .write_data(ledger_write_data),
    .read_data(ledger_read_data)
  );

  // local error responses, the ledger flush first
  assign local_rsp_valid = flush_rsp_valid || refuse_valid;
  assign local_rsp_node = flush_rsp_valid ? flush_rsp_node : refuse_node;
  assign local_rsp_tag = flush_rsp_valid ? flush_rsp_tag : refuse_tag;
  assign local_rsp_opcode = OP_ERROR_RSP;
  assign flush_rsp_ready = local_rsp_ready;
  assign refuse_ready = local_rsp_ready && !flush_rsp_valid;

  // transmit framer, window and replay buffer
  logic [11:0] next_seq;
  logic        replay_pending;
  logic        replay_active;
  logic        window_full;
  logic        replay_started;
  logic        new_frame_sent;
  logic        replay_frame_start;
  logic        buffer_write;
  logic [7:0]  buffer_write_address;
  logic [63:0] buffer_write_data;
  logic        buffer_read;
  logic [7:0]  buffer_read_address;
  logic [63:0] buffer_read_data;
  logic [63:0] tx_word;
  logic        tx_nack_sent;
  link_tx_framer u_tx_framer (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_enable(test_enable),
    .link_up(link_up),
    .link_accept(link_accept),
    .link_init(link_init),
    .link_start(link_start),
    .init_flag(init_flag),
    .init_sent(init_sent),
    .req_valid(req_valid),
    .req_header(req_header),
    .req_data(req_data),
    .req_take(req_take),
    .rsp_valid(rsp_valid),
    .rsp_header(rsp_header),
    .rsp_data(rsp_data),
    .rsp_take(rsp_take),
    .alloc_ready(alloc_ready),
    .dest_open(dest_open),
    .alloc_tag(alloc_tag),
    .alloc_valid(alloc_valid),
    .alloc_dest(alloc_dest),
    .alloc_node(alloc_node),
    .alloc_fabric_tag(alloc_fabric_tag),
    .rx_expected_seq(rx_expected_seq),
    .rx_send_nack(rx_send_nack),
    .rx_drained_count(rx_drained_count),
    .rx_ack_request(rx_ack_request),
    .rx_good(rx_good),
    .rx_good_credit(rx_good_credit),
    .rx_good_opcode(rx_good_opcode),
    .next_seq(next_seq),
    .replay_pending(replay_pending),
    .window_full(window_full),
    .new_frame_sent(new_frame_sent),
    .replay_frame_start(replay_frame_start),
    .buffer_write(buffer_write),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data(buffer_write_data),
    .buffer_read_data(buffer_read_data),
    .tx_word(tx_word),
    .tx_nack_sent(tx_nack_sent)
  );

  link_replay u_replay (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .cfg_replay_timeout(cfg_replay_timeout),
    .cfg_down_limit(cfg_down_limit),
    .link_up(link_up),
    .link_accept(link_accept),
    .link_start(link_start),
    .rx_good(rx_good),
    .rx_good_ack(rx_good_ack),
    .rx_good_nack(rx_good_nack),
    .rx_good_opcode(rx_good_opcode),
    .new_frame_sent(new_frame_sent),
    .replay_frame_start(replay_frame_start),
    .next_seq(next_seq),
    .replay_pending(replay_pending),
    .replay_active(replay_active),
    .window_full(window_full),
    .replay_started(replay_started),
    .down_request(down_request),
    .replay_read(buffer_read),
    .replay_read_address(buffer_read_address)
  );

  link_sram_2p u_replay_lo (
    .clk(clk_core),
    .write(buffer_write),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data[31:0]),
    .read(buffer_read),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data[31:0])
  );

  link_sram_2p u_replay_hi (
    .clk(clk_core),
    .write(buffer_write),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data[63:32]),
    .read(buffer_read),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data[63:32])
  );

  link_lane_tx u_lane_tx (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .tx_word(tx_word),
    .lane_tx_data(lane_tx_data)
  );

  // link control and status
  link_control u_control (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .rx_lock(rx_lock),
    .rx_good(rx_good),
    .rx_good_opcode(rx_good_opcode),
    .rx_init(rx_init),
    .rx_init_ack(rx_init_ack),
    .rx_buffers_empty(rx_buffers_empty),
    .rx_load_delivered(rx_load_delivered),
    .rsp_arrived(rsp_arrived),
    .ledger_busy(flush_busy),
    .init_sent(init_sent),
    .down_request(down_request),
    .link_up(link_up),
    .link_init(link_init),
    .link_accept(link_accept),
    .link_start(link_start),
    .init_flag(init_flag),
    .flush_start(flush_start),
    .link_down(link_down)
  );

  link_status u_status (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .rx_good(rx_good),
    .tx_new_frame(new_frame_sent),
    .rx_error(rx_crc_error || rx_opcode_error),
    .tx_nack_sent(tx_nack_sent),
    .replay_started(replay_started),
    .replay_active(replay_active),
    .rx_drop_full(rx_drop_full),
    .discard({rx_rsp_discard, discard_rsp, discard_store}),
    .rx_lock(rx_lock),
    .link_up(link_up),
    .link_down(link_down),
    .status_select(status_select),
    .status_data(status_data)
  );

endmodule
