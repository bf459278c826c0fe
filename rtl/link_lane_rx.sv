module link_lane_rx (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [63:0] lane_rx_data,
  output logic [63:0] lane_word
);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lane_word <= '0;
    end else begin
      lane_word <= lane_rx_data;
    end
  end

endmodule
