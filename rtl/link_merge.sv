module link_merge
  import link_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [3:0] rx_pending_req,
  input  logic [3:0] rx_pending_rsp,
  output logic [3:0] rx_grant_req,
  output logic [3:0] rx_grant_rsp,
  input  logic [3:0] rx_valid,
  input  logic [3:0][47:0] rx_header,
  input  logic [3:0][255:0] rx_data,

  input  logic error_valid,
  input  logic [47:0] error_header,
  output logic error_taken,

  output logic fab_out_req_valid,
  input  logic fab_out_req_ready,
  output logic [47:0] fab_out_req_header,
  output logic [255:0] fab_out_req_data,
  output logic fab_out_rsp_valid,
  input  logic fab_out_rsp_ready,
  output logic [47:0] fab_out_rsp_header,
  output logic [255:0] fab_out_rsp_data
);

  // requesters: 2p and 2p+1 for port p's classes, 8 for the dispatch's error response
  localparam int REQUESTERS = 9;
  localparam int ERROR = 8;
  localparam logic [2:0] STAGE_ENTRIES = 3'd4;

  logic [3:0] grant_req;
  logic [3:0] grant_rsp;
  logic grant_error;
  logic [2:0] error_delay;
  logic error_busy;
  logic [2:0] reserved_req;
  logic [2:0] reserved_rsp;
  logic room_req;
  logic room_rsp;
  logic [REQUESTERS-1:0] candidates;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] pick;
  logic [REQUESTERS-1:0] priority_mask;
  logic pick_req;
  logic pick_rsp;
  logic pop_req;
  logic pop_rsp;

  // room in the output stages
  // A beat holds its place from the grant until it leaves on the pins.
  assign room_req = reserved_req != STAGE_ENTRIES;
  assign room_rsp = reserved_rsp != STAGE_ENTRIES;
  assign error_busy = grant_error | (|error_delay);

  // A port's pending flag does not yet show a grant of the cycle before, so that port and
  // class wait one cycle after each grant.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      candidates[2 * port] = rx_pending_req[port] & ~grant_req[port] & room_req;
      candidates[2 * port + 1] = rx_pending_rsp[port] & ~grant_rsp[port] & room_rsp;
    end
    candidates[ERROR] = error_valid & ~error_busy & room_rsp;
  end

  // round robin
  assign masked = candidates & priority_mask;
  assign pick = (masked != '0) ? (masked & (~masked + 1'b1)) : (candidates & (~candidates + 1'b1));

  always_comb begin
    pick_req = 1'b0;
    pick_rsp = pick[ERROR];
    for (int port = 0; port < 4; port++) begin
      pick_req = pick_req | pick[2 * port];
      pick_rsp = pick_rsp | pick[2 * port + 1];
    end
  end

  assign pop_req = fab_out_req_valid & fab_out_req_ready;
  assign pop_rsp = fab_out_rsp_valid & fab_out_rsp_ready;

  // grants and reservations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_req <= '0;
      grant_rsp <= '0;
      grant_error <= 1'b0;
      error_delay <= '0;
      priority_mask <= '1;
      reserved_req <= '0;
      reserved_rsp <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        grant_req[port] <= pick[2 * port];
        grant_rsp[port] <= pick[2 * port + 1];
      end
      grant_error <= pick[ERROR];
      error_delay <= {error_delay[1:0], grant_error};
      if (pick != '0) begin
        priority_mask <= ~(pick | (pick - 1'b1));
      end
      reserved_req <= reserved_req + {2'b00, pick_req} - {2'b00, pop_req};
      reserved_rsp <= reserved_rsp + {2'b00, pick_rsp} - {2'b00, pop_rsp};
    end
  end

  assign rx_grant_req = grant_req;
  assign rx_grant_rsp = grant_rsp;

  // pair merge, at ports 1 and 2
  logic west_valid;
  logic west_response;
  logic [47:0] west_header;
  logic [255:0] west_data;
  logic east_valid;
  logic east_response;
  logic [47:0] east_header;
  logic [255:0] east_data;

  link_pair_merge #(
    .OUTER_PORT(2'd0),
    .INNER_PORT(2'd1)
  ) u_pair_west (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .outer_valid(rx_valid[0]),
    .outer_header(rx_header[0]),
    .outer_data(rx_data[0]),
    .inner_valid(rx_valid[1]),
    .inner_header(rx_header[1]),
    .inner_data(rx_data[1]),
    .pair_valid(west_valid),
    .pair_response(west_response),
    .pair_header(west_header),
    .pair_data(west_data)
  );

  link_pair_merge #(
    .OUTER_PORT(2'd3),
    .INNER_PORT(2'd2)
  ) u_pair_east (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .outer_valid(rx_valid[3]),
    .outer_header(rx_header[3]),
    .outer_data(rx_data[3]),
    .inner_valid(rx_valid[2]),
    .inner_header(rx_header[2]),
    .inner_data(rx_data[2]),
    .pair_valid(east_valid),
    .pair_response(east_response),
    .pair_header(east_header),
    .pair_data(east_data)
  );

  // centre
  // An error response is granted like a port and enters three cycles after its grant, in
  // the slot that a port's beat would have taken, so it meets no pair beat.
  logic centre_valid;
  logic centre_response;
  logic [303:0] centre_beat;

  assign error_taken = error_delay[2];
  assign centre_valid = west_valid | east_valid | error_taken;

  always_comb begin
    if (west_valid) begin
      centre_response = west_response;
      centre_beat = {west_header, west_data};
    end else if (east_valid) begin
      centre_response = east_response;
      centre_beat = {east_header, east_data};
    end else begin
      centre_response = 1'b1;
      centre_beat = {error_header, 256'd0};
    end
  end

  // output stages, whose head registers drive the pins
  logic [303:0] out_req_beat;
  logic [303:0] out_rsp_beat;

  link_output_stage #(
    .WIDTH(304)
  ) u_stage_req (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(centre_valid & ~centre_response),
    .in_beat(centre_beat),
    .out_valid(fab_out_req_valid),
    .out_ready(fab_out_req_ready),
    .out_beat(out_req_beat)
  );

  link_output_stage #(
    .WIDTH(304)
  ) u_stage_rsp (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(centre_valid & centre_response),
    .in_beat(centre_beat),
    .out_valid(fab_out_rsp_valid),
    .out_ready(fab_out_rsp_ready),
    .out_beat(out_rsp_beat)
  );

  assign fab_out_req_header = out_req_beat[303:256];
  assign fab_out_req_data = out_req_beat[255:0];
  assign fab_out_rsp_header = out_rsp_beat[303:256];
  assign fab_out_rsp_data = out_rsp_beat[255:0];

  // receive bus contract
  logic [3:0] rx_response;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      rx_response[port] = rx_valid[port] & is_response(rx_header[port][3:0]);
    end
  end

  grant_onehot: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({grant_req, grant_rsp, grant_error}));
  beat_follows_grant: assert property (@(posedge clk) disable iff (!rst_n)
      rx_valid == $past(grant_req | grant_rsp, 2));
  class_follows_grant: assert property (@(posedge clk) disable iff (!rst_n)
      rx_response == $past(grant_rsp, 2));
  reserved_bound: assert property (@(posedge clk) disable iff (!rst_n)
      reserved_req <= STAGE_ENTRIES && reserved_rsp <= STAGE_ENTRIES);

endmodule
