module xcheck_tb;

  localparam realtime PERIOD = 7.5ns;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 300;
  localparam logic [63:0] IDLE = 64'h0707070707070707;

  logic clk_core = 1'b0;
  logic rst_core_n;
  logic rst_axi_n;
  logic [7:0] scan_out;
  logic [63:0] lane_tx_data [4];
  logic fab_in_req_ready;
  logic fab_in_rsp_ready;
  logic fab_out_req_valid;
  logic [47:0] fab_out_req_header;
  logic [255:0] fab_out_req_data;
  logic fab_out_rsp_valid;
  logic [47:0] fab_out_rsp_header;
  logic [255:0] fab_out_rsp_data;
  logic axi_aclk;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  always #(PERIOD / 2) clk_core = ~clk_core;

  // Every input is held at a known, idle value: lanes idle, fabric and AXI4-Lite quiet.
  link_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .lane_rx_data_0(IDLE),
    .lane_rx_data_1(IDLE),
    .lane_rx_data_2(IDLE),
    .lane_rx_data_3(IDLE),
    .lane_tx_data_0(lane_tx_data[0]),
    .lane_tx_data_1(lane_tx_data[1]),
    .lane_tx_data_2(lane_tx_data[2]),
    .lane_tx_data_3(lane_tx_data[3]),
    .fab_in_req_valid(1'b0),
    .fab_in_req_header(48'h0),
    .fab_in_req_data(256'h0),
    .fab_in_req_ready(fab_in_req_ready),
    .fab_in_rsp_valid(1'b0),
    .fab_in_rsp_header(48'h0),
    .fab_in_rsp_data(256'h0),
    .fab_in_rsp_ready(fab_in_rsp_ready),
    .fab_out_req_valid(fab_out_req_valid),
    .fab_out_req_header(fab_out_req_header),
    .fab_out_req_data(fab_out_req_data),
    .fab_out_req_ready(1'b1),
    .fab_out_rsp_valid(fab_out_rsp_valid),
    .fab_out_rsp_header(fab_out_rsp_header),
    .fab_out_rsp_data(fab_out_rsp_data),
    .fab_out_rsp_ready(1'b1),
    .axi_aclk(axi_aclk),
    .axi_awvalid(1'b0),
    .axi_awaddr(12'h0),
    .axi_awready(axi_awready),
    .axi_wvalid(1'b0),
    .axi_wdata(32'h0),
    .axi_wstrb(4'h0),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_bresp(axi_bresp),
    .axi_bready(1'b1),
    .axi_arvalid(1'b0),
    .axi_araddr(12'h0),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rready(1'b1)
  );

  // control outputs of the top and of the partitions at its boundary
  typedef struct {
    string name;
    logic [63:0] value;
  } probe_t;

  function automatic void collect(ref probe_t probes[$]);
    probes.delete();
    probes.push_back('{"fab_in_req_ready", 64'(fab_in_req_ready)});
    probes.push_back('{"fab_in_rsp_ready", 64'(fab_in_rsp_ready)});
    probes.push_back('{"fab_out_req_valid", 64'(fab_out_req_valid)});
    probes.push_back('{"fab_out_rsp_valid", 64'(fab_out_rsp_valid)});
    probes.push_back('{"axi_aclk", 64'(axi_aclk)});
    probes.push_back('{"axi_awready", 64'(axi_awready)});
    probes.push_back('{"axi_wready", 64'(axi_wready)});
    probes.push_back('{"axi_bvalid", 64'(axi_bvalid)});
    probes.push_back('{"axi_bresp", 64'(axi_bresp)});
    probes.push_back('{"axi_arready", 64'(axi_arready)});
    probes.push_back('{"axi_rvalid", 64'(axi_rvalid)});
    probes.push_back('{"axi_rresp", 64'(axi_rresp)});
    probes.push_back('{"scan_out", 64'(scan_out)});
    for (int lane = 0; lane < 4; lane++) begin
      probes.push_back('{$sformatf("lane_tx_data_%0d", lane), lane_tx_data[lane]});
    end
    probes.push_back('{"u_port0.rx_valid", 64'(dut.u_port0.rx_valid)});
    probes.push_back('{"u_port0.rx_pending_req", 64'(dut.u_port0.rx_pending_req)});
    probes.push_back('{"u_port0.rx_pending_rsp", 64'(dut.u_port0.rx_pending_rsp)});
    probes.push_back('{"u_port0.tx_credit_req", 64'(dut.u_port0.tx_credit_req)});
    probes.push_back('{"u_port0.tx_credit_rsp", 64'(dut.u_port0.tx_credit_rsp)});
    probes.push_back('{"u_port1.rx_valid", 64'(dut.u_port1.rx_valid)});
    probes.push_back('{"u_port1.rx_pending_req", 64'(dut.u_port1.rx_pending_req)});
    probes.push_back('{"u_port1.rx_pending_rsp", 64'(dut.u_port1.rx_pending_rsp)});
    probes.push_back('{"u_port1.tx_credit_req", 64'(dut.u_port1.tx_credit_req)});
    probes.push_back('{"u_port1.tx_credit_rsp", 64'(dut.u_port1.tx_credit_rsp)});
    probes.push_back('{"u_port2.rx_valid", 64'(dut.u_port2.rx_valid)});
    probes.push_back('{"u_port2.rx_pending_req", 64'(dut.u_port2.rx_pending_req)});
    probes.push_back('{"u_port2.rx_pending_rsp", 64'(dut.u_port2.rx_pending_rsp)});
    probes.push_back('{"u_port2.tx_credit_req", 64'(dut.u_port2.tx_credit_req)});
    probes.push_back('{"u_port2.tx_credit_rsp", 64'(dut.u_port2.tx_credit_rsp)});
    probes.push_back('{"u_port3.rx_valid", 64'(dut.u_port3.rx_valid)});
    probes.push_back('{"u_port3.rx_pending_req", 64'(dut.u_port3.rx_pending_req)});
    probes.push_back('{"u_port3.rx_pending_rsp", 64'(dut.u_port3.rx_pending_rsp)});
    probes.push_back('{"u_port3.tx_credit_req", 64'(dut.u_port3.tx_credit_req)});
    probes.push_back('{"u_port3.tx_credit_rsp", 64'(dut.u_port3.tx_credit_rsp)});
  endfunction

  // Both resets at their shared minimum of 30 ns, from power-up, then every
  // probe is sampled at each falling edge of clk_core.
  int unknown = 0;
  int samples = 0;
  probe_t probes[$];

  initial begin
    // Driven at time 0 rather than declared low, so that the asynchronous
    // clears see a falling edge as they would at power-up.
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      collect(probes);
      foreach (probes[index]) begin
        samples++;
        if ($isunknown(probes[index].value)) begin
          unknown++;
          if (unknown <= 20) begin
            $error("xcheck: %s is unknown at %0t: %h", probes[index].name, $time, probes[index].value);
          end
        end
      end
    end
    $display("xcheck: %0d probes, %0d samples over %0d cycles after reset, %0d unknown",
             probes.size(), samples, CHECK_CYCLES, unknown);
    if (unknown == 0 && samples > 0) begin
      $display("xcheck: PASS");
    end else begin
      $error("xcheck: FAIL");
    end
    $finish;
  end

endmodule
