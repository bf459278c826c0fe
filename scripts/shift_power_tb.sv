module shift_power_tb;

  localparam realtime PERIOD = 40ns;
  localparam int CHAINS = 8;

  logic clk_core = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;
  int flush_cycles = 0;
  int window_cycles = 0;

  always #(PERIOD / 2) clk_core = ~clk_core;

  // Scan shift: test mode and scan enable high, resets inactive, every other input low.
  link_top dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .rst_axi_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_rx_data_0(64'h0),
    .lane_rx_data_1(64'h0),
    .lane_rx_data_2(64'h0),
    .lane_rx_data_3(64'h0),
    .lane_tx_data_0(),
    .lane_tx_data_1(),
    .lane_tx_data_2(),
    .lane_tx_data_3(),
    .fab_in_req_valid(1'b0),
    .fab_in_req_header(48'h0),
    .fab_in_req_data(256'h0),
    .fab_in_req_ready(),
    .fab_in_rsp_valid(1'b0),
    .fab_in_rsp_header(48'h0),
    .fab_in_rsp_data(256'h0),
    .fab_in_rsp_ready(),
    .fab_out_req_valid(),
    .fab_out_req_header(),
    .fab_out_req_data(),
    .fab_out_req_ready(1'b0),
    .fab_out_rsp_valid(),
    .fab_out_rsp_header(),
    .fab_out_rsp_data(),
    .fab_out_rsp_ready(1'b0),
    .axi_aclk(),
    .axi_awvalid(1'b0),
    .axi_awaddr(12'h0),
    .axi_awready(),
    .axi_wvalid(1'b0),
    .axi_wdata(32'h0),
    .axi_wstrb(4'h0),
    .axi_wready(),
    .axi_bvalid(),
    .axi_bresp(),
    .axi_bready(1'b0),
    .axi_arvalid(1'b0),
    .axi_araddr(12'h0),
    .axi_arready(),
    .axi_rvalid(),
    .axi_rdata(),
    .axi_rresp(),
    .axi_rready(1'b0)
  );

  // The chains are first flushed with random bits, then shifted for the
  // window. The bit driven before edge e must leave at scan_out before edge
  // e + length, which shows that the window's data went through every chain.
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])
          || length[chain] < 1) begin
        $error("shift power: no length or inversion given for chain %0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    void'($value$plusargs("flush_cycles=%d", flush_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    if (flush_cycles < longest || window_cycles < 2 * longest) begin
      $error("shift power: flush %0d and window %0d cycles, the longest chain has %0d registers", flush_cycles,
             window_cycles, longest);
      $finish;
    end

    // The simulator records activity from the falling edge at which the
    // window's first bit is driven, and the run ends window_cycles periods later.
    for (int edge_count = 1; edge_count <= flush_cycles + window_cycles; edge_count++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = 1'($urandom);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      #(PERIOD / 2 - 1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int entered = edge_count - length[chain];
        if (edge_count > flush_cycles && entered >= 1) begin
          automatic logic expected = sent[chain][entered - 1] ^ 1'(inverted[chain]);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
      end
    end
    @(negedge clk_core);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("shift power: chain %0d, length %0d, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != window_cycles) begin
        failed++;
      end
    end
    $display("shift power: window cycles %0d to %0d, longest chain %0d", flush_cycles, flush_cycles + window_cycles,
             longest);
    if (failed == 0) begin
      $display("shift power bench: PASS");
    end else begin
      $display("shift power bench: FAIL, %0d chains", failed);
    end
    $finish;
  end

endmodule
