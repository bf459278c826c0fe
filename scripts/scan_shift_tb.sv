module scan_shift_tb;

  localparam realtime PERIOD = 40ns;
  localparam int CHAINS = 8;
  localparam int PATTERN = 256;

  logic clk_core = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;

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

  // A random bit enters each chain before every rising edge. The bit driven
  // before edge e must appear at scan_out before edge e + length, after the
  // lockup latch at the chain's end has opened on the falling edge.
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])
          || length[chain] < 1) begin
        $error("scan shift: no length or inversion given for chain %0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    for (int edge_count = 1; edge_count <= longest + PATTERN; edge_count++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = 1'($urandom);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      #(PERIOD / 2 - 1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int entered = edge_count - length[chain];
        if (entered >= 1 && entered <= PATTERN) begin
          automatic logic expected = sent[chain][entered - 1] ^ 1'(inverted[chain]);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan shift: chain %0d bit %0d expected %b, scan_out %b before edge %0d",
                       chain, entered, expected, scan_out[chain], edge_count);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: length %0d, %0d bits compared, %0d mismatches",
               chain, length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan shift: PASS");
    end else begin
      $error("scan shift: FAIL, %0d chains", failed);
    end
    $finish;
  end

endmodule
