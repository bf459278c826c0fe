module link_dispatch
  import link_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_enable,

  input  logic fab_in_req_valid,
  input  logic [47:0] fab_in_req_header,
  input  logic [255:0] fab_in_req_data,
  output logic fab_in_req_ready,
  input  logic fab_in_rsp_valid,
  input  logic [47:0] fab_in_rsp_header,
  input  logic [255:0] fab_in_rsp_data,
  output logic fab_in_rsp_ready,

  input  logic pool_available,
  output logic pool_take,
  output logic [7:0] lookup_node,
  input  logic [5:0] lookup_entry,

  output logic error_valid,
  output logic [47:0] error_header,
  input  logic error_taken,

  output logic [3:0] tx_send,
  output logic [47:0] tx_beat_header,
  output logic [255:0] tx_beat_data,
  input  logic [3:0] return_req,
  input  logic [3:0] return_rsp,

  output logic [31:0] route_drops
);

  // request input stage
  logic a_valid;
  logic a_advance;
  logic [303:0] a_beat;
  fabric_header_t a_header;
  logic a_load;

  link_input_stage #(
    .WIDTH(304)
  ) u_input_req (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(fab_in_req_valid),
    .in_beat({fab_in_req_header, fab_in_req_data}),
    .in_ready(fab_in_req_ready),
    .out_valid(a_valid),
    .out_take(a_advance),
    .out_beat(a_beat)
  );

  assign a_header = a_beat[303:256];
  assign a_load = a_header.opcode == OP_LOAD;
  assign lookup_node = a_header.node;

  // lookup stage
  // A load takes its pool credit as it enters, before its route is known, because the
  // error response for an invalid route returns a credit like any other response.
  logic b_valid;
  logic b_load;
  logic [7:0] b_node;
  logic [6:0] b_tag;
  logic [27:0] b_addr;
  logic [255:0] b_data;
  logic b_route_valid;
  logic [1:0] b_route_port;
  logic [2:0] b_route_dest;
  logic b_leave;
  logic b_drop;
  logic b_sent;
  logic b_enter;

  assign a_advance = a_valid & (~b_valid | b_leave) & (~a_load | pool_available);
  assign pool_take = a_advance & a_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (a_advance) begin
      b_valid <= 1'b1;
    end else if (b_leave) begin
      b_valid <= 1'b0;
    end
  end

  logic b_clk;

  link_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(a_advance),
    .test_enable(scan_en),
    .gated_clk(b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_load <= a_load;
    b_node <= a_header.node;
    b_tag <= a_header.tag;
    b_addr <= a_header.addr;
    b_data <= a_beat[255:0];
    b_route_valid <= lookup_entry[5];
    b_route_port <= lookup_entry[4:3];
    b_route_dest <= lookup_entry[2:0];
  end

  // invalid route
  assign b_drop = b_valid & ~b_route_valid & ~b_load;
  assign error_valid = b_valid & ~b_route_valid & b_load;
  assign error_header = {1'b0, 28'd0, b_tag, b_node, OP_ERROR_RSP};
  assign b_leave = b_sent | b_enter | b_drop | error_taken;

  logic drops_clk;

  link_clock_gate u_drops_gate (
    .clk(clk),
    .enable(b_drop | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      route_drops <= '0;
    end else if (b_drop) begin
      route_drops <= route_drops + 32'd1;
    end
  end

  // response input stage
  logic r_valid;
  logic [303:0] r_beat;
  fabric_header_t r_header;
  logic [1:0] r_port;
  logic rsp_send;

  link_input_stage #(
    .WIDTH(304)
  ) u_input_rsp (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(fab_in_rsp_valid),
    .in_beat({fab_in_rsp_header, fab_in_rsp_data}),
    .in_ready(fab_in_rsp_ready),
    .out_valid(r_valid),
    .out_take(rsp_send),
    .out_beat(r_beat)
  );

  assign r_header = r_beat[303:256];
  assign r_port = r_header.node[4:3];

  // transmit credits, two per port and class
  // The credit pulses arrive through a register in each port's stage.
  logic [3:0][1:0] credit_req;
  logic [3:0][1:0] credit_rsp;
  logic [3:0] send_req;
  logic [3:0] send_rsp;

  // Responses go first, so no request can hold one back.
  assign rsp_send = r_valid & (credit_rsp[r_port] != 2'd0);

  // port queues
  // A request whose port holds no transmit credit moves on into its port's queue,
  // so that the lookup stage takes the next beat whatever its port. Only a beat for
  // a port whose queue is full holds up the beats behind it.
  typedef struct packed {
    logic load;
    logic [6:0] tag;
    logic [27:0] addr;
    logic [2:0] dest;
    logic [255:0] data;
  } queued_request_t;

  queued_request_t b_request;
  queued_request_t port_head [4];
  logic [3:0] port_ready;
  logic [3:0] grant;
  logic [3:0] queue_push;
  logic [3:0] queue_pop;
  logic [3:0][1:0] queue_count;
  assign b_request = '{load: b_load, tag: b_tag, addr: b_addr, dest: b_route_dest, data: b_data};

  // two entries per port, the head always in entry 0
  for (genvar port = 0; port < 4; port++) begin : g_queue
    queued_request_t head;
    queued_request_t tail;
    logic head_from_tail;
    logic head_load;
    logic tail_load;
    logic head_clk;
    logic tail_clk;

    assign head_from_tail = queue_pop[port] && queue_count[port] == 2'd2;
    assign head_load = head_from_tail
                       || (queue_push[port] && (queue_count[port] == 2'd0 || (queue_count[port] == 2'd1 && queue_pop[port])));
    assign tail_load = queue_push[port]
                       && ((queue_count[port] == 2'd1 && !queue_pop[port]) || (queue_count[port] == 2'd2 && queue_pop[port]));

    link_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    link_clock_gate u_tail_gate (
      .clk(clk),
      .enable(tail_load),
      .test_enable(scan_en),
      .gated_clk(tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= head_from_tail ? tail : b_request;
    end

    always_ff @(posedge tail_clk) begin
      tail <= b_request;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_count[port] <= 2'd0;
      end else begin
        queue_count[port] <= queue_count[port] + {1'b0, queue_push[port]} - {1'b0, queue_pop[port]};
      end
    end

    // an empty queue lets the lookup stage's beat go straight to its port
    assign port_head[port] = (queue_count[port] != 2'd0) ? head : b_request;
    assign port_ready[port] = (queue_count[port] != 2'd0 || (b_valid && b_route_valid && b_route_port == port[1:0]))
                              && credit_req[port] != 2'd0;
    assign queue_pop[port] = grant[port] && queue_count[port] != 2'd0;
    assign queue_push[port] = b_enter && b_route_port == port[1:0];
  end

  // request grant, round robin over the ports
  logic [1:0] turn;

  always_comb begin
    grant = '0;
    if (!rsp_send) begin
      for (int step = 3; step >= 0; step--) begin
        if (port_ready[2'(turn + step)]) begin
          grant = '0;
          grant[2'(turn + step)] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (grant[port]) begin
          turn <= 2'(port + 1);
        end
      end
    end
  end

  assign b_sent = b_valid & b_route_valid & grant[b_route_port] & (queue_count[b_route_port] == 2'd0);
  assign b_enter = b_valid & b_route_valid & ~b_sent & ((queue_count[b_route_port] != 2'd2) | queue_pop[b_route_port]);

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      send_req[port] = grant[port];
      send_rsp[port] = rsp_send & (r_port == port[1:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_req <= '0;
      credit_rsp <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        credit_req[port] <= credit_req[port] + {1'b0, return_req[port]} - {1'b0, send_req[port]};
        credit_rsp[port] <= credit_rsp[port] + {1'b0, return_rsp[port]} - {1'b0, send_rsp[port]};
      end
    end
  end

  // transmit beat
  // Each port's stage holds its own transmit register and loads this beat when
  // its send strobe is high. The opcode is rebuilt from the channel, so that a
  // port always files a beat under the class whose credit the top spent.
  queued_request_t granted;
  logic [1:0] granted_port;
  logic [3:0] opcode_req;
  logic [3:0] opcode_rsp;

  always_comb begin
    granted = '0;
    granted_port = 2'd0;
    for (int port = 0; port < 4; port++) begin
      if (grant[port]) begin
        granted = granted | port_head[port];
        granted_port = granted_port | port[1:0];
      end
    end
  end

  assign opcode_req = granted.load ? OP_LOAD : OP_STORE;
  assign opcode_rsp = (r_header.opcode == OP_LOAD_RSP) ? OP_LOAD_RSP : OP_ERROR_RSP;
  assign tx_send = send_req | send_rsp;

  always_comb begin
    if (rsp_send) begin
      tx_beat_header = {1'b0, r_header.addr, r_header.tag, r_header.node, opcode_rsp};
      tx_beat_data = r_beat[255:0];
    end else begin
      tx_beat_header = {1'b0, granted.addr, granted.tag, 3'b000, granted_port, granted.dest, opcode_req};
      tx_beat_data = granted.data;
    end
  end

  send_onehot: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(tx_send));

  // a port returns no more credits than it was given
  for (genvar port = 0; port < 4; port++) begin : g_credit_bound
    credit_bound: assert property (@(posedge clk) disable iff (!rst_n)
        credit_req[port] != 2'd3 && credit_rsp[port] != 2'd3);
    queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
        queue_count[port] != 2'd3);
  end

endmodule
