module link_synchronizer (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], data_in};
  end

  assign data_out = stages[1];

endmodule
