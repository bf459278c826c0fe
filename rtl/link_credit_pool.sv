module link_credit_pool (
  input  logic clk,
  input  logic rst_n,
  input  logic [9:0] pool_size,
  input  logic take,
  input  logic refund,
  output logic available,
  output logic [9:0] used
);

  // A take and a return in one cycle leave the count as it was. The take is judged against
  // the count before that return.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else if (take != refund) begin
      used <= take ? used + 10'd1 : used - 10'd1;
    end
  end

  assign available = used < pool_size;

endmodule
