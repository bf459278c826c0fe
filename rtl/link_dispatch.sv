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
  logic req_send;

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
  assign b_leave = req_send | b_drop | error_taken;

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
  assign req_send = b_valid & b_route_valid & (credit_req[b_route_port] != 2'd0) & ~rsp_send;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      send_req[port] = req_send & (b_route_port == port[1:0]);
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
  logic [3:0] opcode_req;
  logic [3:0] opcode_rsp;

  assign opcode_req = b_load ? OP_LOAD : OP_STORE;
  assign opcode_rsp = (r_header.opcode == OP_LOAD_RSP) ? OP_LOAD_RSP : OP_ERROR_RSP;
  assign tx_send = send_req | send_rsp;

  always_comb begin
    if (rsp_send) begin
      tx_beat_header = {1'b0, r_header.addr, r_header.tag, r_header.node, opcode_rsp};
      tx_beat_data = r_beat[255:0];
    end else begin
      tx_beat_header = {1'b0, b_addr, b_tag, 3'b000, b_route_port, b_route_dest, opcode_req};
      tx_beat_data = b_data;
    end
  end

  send_onehot: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(tx_send));

  // a port returns no more credits than it was given
  for (genvar port = 0; port < 4; port++) begin : g_credit_bound
    credit_bound: assert property (@(posedge clk) disable iff (!rst_n)
        credit_req[port] != 2'd3 && credit_rsp[port] != 2'd3);
  end

endmodule
