module link_pair_merge
  import link_pkg::*;
#(
  parameter logic [1:0] OUTER_PORT = 2'd0,
  parameter logic [1:0] INNER_PORT = 2'd1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic outer_valid,
  input  logic [47:0] outer_header,
  input  logic [255:0] outer_data,
  input  logic inner_valid,
  input  logic [47:0] inner_header,
  input  logic [255:0] inner_data,
  output logic pair_valid,
  output logic pair_response,
  output logic [47:0] pair_header,
  output logic [255:0] pair_data
);

  fabric_header_t header;
  fabric_header_t filled;
  logic response;
  logic [1:0] port;

  // The arbiter grants one port a cycle, so the two beats never meet here.
  assign header = outer_valid ? outer_header : inner_header;
  assign port = outer_valid ? OUTER_PORT : INNER_PORT;
  assign response = is_response(header.opcode);

  // node fill
  // A request arrives with node {5'b00000, dest} and leaves with {3'b000, port, dest}.
  always_comb begin
    filled = header;
    if (!response) begin
      filled.node = {3'b000, port, header.node[2:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_response <= 1'b0;
    end else begin
      pair_valid <= outer_valid | inner_valid;
      if (outer_valid || inner_valid) begin
        pair_response <= response;
      end
    end
  end

  logic beat_clk;

  link_clock_gate u_beat_gate (
    .clk(clk),
    .enable(outer_valid | inner_valid),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    pair_header <= filled;
    pair_data <= outer_valid ? outer_data : inner_data;
  end

endmodule
