module link_clock_divider (
  input  logic clk_core,
  input  logic rst_n,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic clk_axi,
  output logic axi_aclk,
  output logic axi_phase,
  output logic config_rst_n
);

  logic run;
  logic phase;

  // The stop request is synchronized again, because rst_n asserts asynchronously and a
  // change near an edge of the divider register could cut a phase of clk_axi short.
  link_synchronizer u_run_sync (
    .clk(clk_core),
    .data_in(rst_n),
    .data_out(run)
  );

  // divide by two
  // No asynchronous reset here: the register stops only at a clock edge, after a whole
  // high phase, and then stays low until run returns.
  always_ff @(posedge clk_core) begin
    phase <= run & ~phase;
  end

  // scan bypass
  link_clock_mux u_clock_mux (
    .clk0(phase),
    .clk1(clk_core),
    .select(test_mode),
    .clk(clk_axi)
  );

  assign axi_aclk = clk_axi;

  // low in the core cycle that ends with a rising edge of clk_axi, while it runs
  assign axi_phase = phase;

  // The register file enters reset at the edge after the last clk_axi edge and leaves it
  // one core cycle before the next, so no AXI4-Lite transfer meets it in reset.
  assign config_rst_n = test_mode ? rst_pin_n : run;

endmodule
