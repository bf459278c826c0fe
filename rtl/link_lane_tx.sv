module link_lane_tx
  import link_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [63:0] tx_word,
  output logic [63:0] lane_tx_data
);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lane_tx_data <= IDLE_WORD;
    end else begin
      lane_tx_data <= tx_word;
    end
  end

endmodule
