module link_rx_buffer (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_enable,
  input  logic         link_start,

  input  logic [255:0] frame_payload,

  input  logic         req_write,
  input  logic         req_write_store,
  input  logic [2:0]   req_write_dest,
  input  logic [6:0]   req_write_tag,
  input  logic [27:0]  req_write_addr,
  output logic         req_full,

  input  logic         rsp_reserve,
  input  logic         rsp_reserve_error,
  input  logic         rsp_commit,
  input  logic [7:0]   rsp_commit_node,
  input  logic [6:0]   rsp_commit_tag,
  input  logic         rsp_cancel,
  input  logic         rsp_write_hold,
  output logic         rsp_full,

  input  logic         local_rsp_valid,
  input  logic [7:0]   local_rsp_node,
  input  logic [6:0]   local_rsp_tag,
  input  logic [3:0]   local_rsp_opcode,
  output logic         local_rsp_ready,

  output logic         rx_pending_req,
  output logic         rx_pending_rsp,
  input  logic         rx_grant_req,
  input  logic         rx_grant_rsp,
  output logic         rx_valid,
  output logic [47:0]  rx_header,
  output logic [255:0] rx_data,

  output logic [2:0]   rx_drained_count,
  output logic         rx_buffers_empty,
  output logic         rx_load_delivered
);

  localparam int REQ_FRAMES = link_pkg::REQ_BUFFER_FRAMES;
  localparam int REQ_INDEX_BITS = $clog2(REQ_FRAMES);
  localparam int REQ_COUNT_BITS = $clog2(REQ_FRAMES + 1);
  localparam int RSP_FRAMES = link_pkg::RSP_BUFFER_FRAMES;
  localparam int RSP_INDEX_BITS = $clog2(RSP_FRAMES);
  localparam int RSP_COUNT_BITS = $clog2(RSP_FRAMES + 1);

  function automatic logic [REQ_INDEX_BITS-1:0] req_next(input logic [REQ_INDEX_BITS-1:0] index);
    return (index == REQ_INDEX_BITS'(REQ_FRAMES - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [RSP_INDEX_BITS-1:0] rsp_next(input logic [RSP_INDEX_BITS-1:0] index);
    return (index == RSP_INDEX_BITS'(RSP_FRAMES - 1)) ? '0 : index + 1'b1;
  endfunction

  // request buffer
  typedef struct packed {
    logic         store;
    logic [2:0]   dest;
    logic [6:0]   tag;
    logic [27:0]  addr;
    logic [255:0] data;
  } request_entry_t;

  request_entry_t            req_entry [REQ_FRAMES];
  request_entry_t            req_head;
  logic [REQ_INDEX_BITS-1:0] req_write_index;
  logic [REQ_INDEX_BITS-1:0] req_read_index;
  logic [REQ_INDEX_BITS-1:0] req_beat_index;
  logic [REQ_COUNT_BITS-1:0] req_used;
  logic [REQ_COUNT_BITS-1:0] req_waiting;
  logic                      req_beat;

  for (genvar entry = 0; entry < REQ_FRAMES; entry++) begin : g_req_entry
    logic           entry_clk;
    request_entry_t stored;

    link_clock_gate u_gate (
      .clk(clk_core),
      .enable(req_write && req_write_index == REQ_INDEX_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored.store <= req_write_store;
      stored.dest <= req_write_dest;
      stored.tag <= req_write_tag;
      stored.addr <= req_write_addr;
      stored.data <= frame_payload;
    end

    assign req_entry[entry] = stored;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      req_write_index <= '0;
      req_read_index <= '0;
      req_beat_index <= '0;
      req_beat <= 1'b0;
      req_used <= '0;
      req_waiting <= '0;
    end else begin
      if (req_write) begin
        req_write_index <= req_next(req_write_index);
      end
      if (rx_grant_req) begin
        req_read_index <= req_next(req_read_index);
        req_beat_index <= req_read_index;
      end
      req_beat <= rx_grant_req;
      req_used <= req_used + REQ_COUNT_BITS'(req_write) - REQ_COUNT_BITS'(req_beat);
      req_waiting <= req_waiting + REQ_COUNT_BITS'(req_write) - REQ_COUNT_BITS'(rx_grant_req);
    end
  end

  assign req_full = req_used == REQ_COUNT_BITS'(REQ_FRAMES);
  assign rx_pending_req = req_waiting != '0;

  // response buffer
  // A response from the link takes its entry when it arrives and waits there
  // for the ledger's node and tag, so it is offered only once committed. Local
  // responses are held off meanwhile, which keeps the reserved entry last.
  typedef struct packed {
    logic         error;
    logic         zero;
    logic [7:0]   node;
    logic [6:0]   tag;
    logic [255:0] data;
  } response_entry_t;

  response_entry_t           rsp_entry [RSP_FRAMES];
  response_entry_t           rsp_head;
  logic [RSP_INDEX_BITS-1:0] rsp_write_index;
  logic [RSP_INDEX_BITS-1:0] rsp_read_index;
  logic [RSP_INDEX_BITS-1:0] rsp_beat_index;
  logic [RSP_INDEX_BITS-1:0] rsp_reserved_index;
  logic                      rsp_reserved;
  logic [RSP_COUNT_BITS-1:0] rsp_used;
  logic [RSP_COUNT_BITS-1:0] rsp_waiting;
  logic                      rsp_beat;
  logic                      local_write;

  assign local_rsp_ready = (rsp_used != RSP_COUNT_BITS'(RSP_FRAMES)) && !rsp_reserved && !rsp_write_hold;
  assign local_write = local_rsp_valid && local_rsp_ready;

  // node and tag of both entries, loaded by a local response or a commit
  logic route_clk;

  link_clock_gate u_route_gate (
    .clk(clk_core),
    .enable(local_write || rsp_commit),
    .test_enable(test_enable),
    .gated_clk(route_clk)
  );

  for (genvar entry = 0; entry < RSP_FRAMES; entry++) begin : g_rsp_entry
    logic            entry_clk;
    logic            fill;
    logic            error;
    logic            zero;
    logic [255:0]    data;
    logic [7:0]      node;
    logic [6:0]      tag;

    assign fill = (rsp_reserve || local_write) && rsp_write_index == RSP_INDEX_BITS'(entry);

    link_clock_gate u_gate (
      .clk(clk_core),
      .enable(fill),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= frame_payload;
      zero <= local_write;
      if (local_write) begin
        error <= local_rsp_opcode == link_pkg::OP_ERROR_RSP;
      end else begin
        error <= rsp_reserve_error;
      end
    end

    always_ff @(posedge route_clk) begin
      if (fill && local_write) begin
        node <= local_rsp_node;
        tag <= local_rsp_tag;
      end else if (rsp_commit && rsp_reserved_index == RSP_INDEX_BITS'(entry)) begin
        node <= rsp_commit_node;
        tag <= rsp_commit_tag;
      end
    end

    assign rsp_entry[entry] = '{error: error, zero: zero, node: node, tag: tag, data: data};
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rsp_write_index <= '0;
      rsp_read_index <= '0;
      rsp_beat_index <= '0;
      rsp_reserved_index <= '0;
      rsp_reserved <= 1'b0;
      rsp_beat <= 1'b0;
      rsp_used <= '0;
      rsp_waiting <= '0;
    end else begin
      if (rsp_cancel) begin
        rsp_write_index <= rsp_reserved_index;
      end else if (rsp_reserve || local_write) begin
        rsp_write_index <= rsp_next(rsp_write_index);
      end
      if (rsp_reserve) begin
        rsp_reserved_index <= rsp_write_index;
      end
      if (rsp_reserve) begin
        rsp_reserved <= 1'b1;
      end else if (rsp_commit || rsp_cancel) begin
        rsp_reserved <= 1'b0;
      end
      if (rx_grant_rsp) begin
        rsp_read_index <= rsp_next(rsp_read_index);
        rsp_beat_index <= rsp_read_index;
      end
      rsp_beat <= rx_grant_rsp;
      rsp_used <= rsp_used + RSP_COUNT_BITS'(rsp_reserve || local_write) - RSP_COUNT_BITS'(rsp_beat) - RSP_COUNT_BITS'(rsp_cancel);
      rsp_waiting <= rsp_waiting + RSP_COUNT_BITS'(rsp_commit || local_write) - RSP_COUNT_BITS'(rx_grant_rsp);
    end
  end

  assign rsp_full = rsp_used == RSP_COUNT_BITS'(RSP_FRAMES);
  assign rx_pending_rsp = rsp_waiting != '0;

  // beat to the top
  logic [27:0]  beat_addr;
  logic [6:0]   beat_tag;
  logic [7:0]   beat_node;
  logic [3:0]   beat_opcode;
  logic [255:0] beat_data;
  logic         beat_clk;

  always_comb begin
    req_head = req_entry[0];
    for (int entry = 1; entry < REQ_FRAMES; entry++) begin
      if (req_beat_index == REQ_INDEX_BITS'(entry)) begin
        req_head = req_entry[entry];
      end
    end
  end

  assign rsp_head = rsp_entry[rsp_beat_index];

  always_comb begin
    if (req_beat) begin
      beat_addr = req_head.addr;
      beat_tag = req_head.tag;
      beat_node = {5'b00000, req_head.dest};
      beat_opcode = req_head.store ? link_pkg::OP_STORE : link_pkg::OP_LOAD;
      beat_data = req_head.data;
    end else begin
      beat_addr = '0;
      beat_tag = rsp_head.tag;
      beat_node = rsp_head.node;
      beat_opcode = rsp_head.error ? link_pkg::OP_ERROR_RSP : link_pkg::OP_LOAD_RSP;
      beat_data = rsp_head.zero ? '0 : rsp_head.data;
    end
  end

  link_clock_gate u_beat_gate (
    .clk(clk_core),
    .enable(req_beat || rsp_beat),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_header[46:0] <= '0;
      rx_data <= '0;
    end else begin
      rx_header[46:0] <= {beat_addr, beat_tag, beat_node, beat_opcode};
      rx_data <= beat_data;
    end
  end

  assign rx_header[47] = 1'b0;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_load_delivered <= 1'b0;
    end else begin
      rx_valid <= req_beat || rsp_beat;
      rx_load_delivered <= req_beat && !req_head.store;
    end
  end

  // credit count and drain state
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rx_drained_count <= '0;
    end else if (link_start) begin
      rx_drained_count <= '0;
    end else if (req_beat) begin
      rx_drained_count <= rx_drained_count + 1'b1;
    end
  end

  assign rx_buffers_empty = (req_used == '0) && (rsp_used == '0) && !rx_valid;

  // receive bus and write port rules
  grant_only_pending_req: assert property (@(posedge clk_core) disable iff (!rst_n)
      rx_grant_req |-> rx_pending_req);
  grant_only_pending_rsp: assert property (@(posedge clk_core) disable iff (!rst_n)
      rx_grant_rsp |-> rx_pending_rsp);
  one_grant_per_cycle: assert property (@(posedge clk_core) disable iff (!rst_n)
      !(rx_grant_req && rx_grant_rsp));
  req_write_with_room: assert property (@(posedge clk_core) disable iff (!rst_n)
      req_write |-> !req_full);
  rsp_reserve_with_room: assert property (@(posedge clk_core) disable iff (!rst_n)
      rsp_reserve |-> !rsp_full && !rsp_reserved);
  rsp_commit_when_reserved: assert property (@(posedge clk_core) disable iff (!rst_n)
      (rsp_commit || rsp_cancel) |-> rsp_reserved);

endmodule
