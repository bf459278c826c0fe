module idle_power_tb;
  import link_ref_model::*;

  localparam realtime PERIOD = 7.5ns;
  localparam int LINK_LIMIT_CYCLES = 3000;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic [63:0] lane_rx [PORTS];
  wire [63:0] lane_tx [PORTS];
  wire fab_out_req_valid;
  wire fab_out_rsp_valid;
  wire fab_in_req_ready;
  wire fab_in_rsp_ready;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire axi_arready;
  wire axi_rvalid;

  always #(PERIOD / 2) clk_core = ~clk_core;

  // Links only: the fabric and AXI4-Lite inputs stay idle and the fabric is ready.
  link_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(),
    .lane_rx_data_0(lane_rx[0]),
    .lane_rx_data_1(lane_rx[1]),
    .lane_rx_data_2(lane_rx[2]),
    .lane_rx_data_3(lane_rx[3]),
    .lane_tx_data_0(lane_tx[0]),
    .lane_tx_data_1(lane_tx[1]),
    .lane_tx_data_2(lane_tx[2]),
    .lane_tx_data_3(lane_tx[3]),
    .fab_in_req_valid(1'b0),
    .fab_in_req_header(48'h0),
    .fab_in_req_data(256'h0),
    .fab_in_req_ready(fab_in_req_ready),
    .fab_in_rsp_valid(1'b0),
    .fab_in_rsp_header(48'h0),
    .fab_in_rsp_data(256'h0),
    .fab_in_rsp_ready(fab_in_rsp_ready),
    .fab_out_req_valid(fab_out_req_valid),
    .fab_out_req_header(),
    .fab_out_req_data(),
    .fab_out_req_ready(1'b1),
    .fab_out_rsp_valid(fab_out_rsp_valid),
    .fab_out_rsp_header(),
    .fab_out_rsp_data(),
    .fab_out_rsp_ready(1'b1),
    .axi_aclk(),
    .axi_awvalid(1'b0),
    .axi_awaddr(12'h0),
    .axi_awready(axi_awready),
    .axi_wvalid(1'b0),
    .axi_wdata(32'h0),
    .axi_wstrb(4'h0),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_bresp(),
    .axi_bready(1'b0),
    .axi_arvalid(1'b0),
    .axi_araddr(12'h0),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rdata(),
    .axi_rresp(),
    .axi_rready(1'b0)
  );

  // far ends
  link_board board;
  link_endpoint partners [PORTS];
  link_lane_channel to_dut [PORTS];
  link_lane_channel from_dut [PORTS];
  int cycle = 0;
  bit models_running = 0;
  int window_start = 4000;
  int window_cycles = 4000;
  bit in_window = 0;
  int beats_seen = 0;
  int links_lost = 0;

  always @(posedge clk_core) begin
    cycle++;
  end

  // The far ends take the lane words at the falling edge, as the top testbench does.
  always @(negedge clk_core) begin
    logic [63:0] arrived;
    logic [63:0] word;
    int serial;
    int index;
    if (models_running) begin
      for (int port = 0; port < PORTS; port++) begin
        arrived = from_dut[port].step(lane_tx[port], -1, -1);
        word = partners[port].step(arrived, cycle, serial, index);
        lane_rx[port] = to_dut[port].step(word, serial, index);
      end
    end
    if (in_window) begin
      if (fab_out_req_valid !== 1'b0 || fab_out_rsp_valid !== 1'b0) begin
        beats_seen++;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (partners[port].state != STATE_UP) begin
          links_lost++;
        end
      end
    end
  end

  function automatic bit all_links_up();
    for (int port = 0; port < PORTS; port++) begin
      if (partners[port].state != STATE_UP || !partners[port].peer_up_seen) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int up_cycle;
    void'($value$plusargs("window_start=%d", window_start));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    board = new();
    for (int port = 0; port < PORTS; port++) begin
      lane_rx[port] = IDLE_WORD;
      partners[port] = new(port, port, $sformatf("far end %0d", port), board);
      to_dut[port] = new();
      from_dut[port] = new();
      partners[port].reset();
    end

    // both resets at their minimum length
    #0.5ns;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    models_running = 1;
    repeat (RESET_CORE_MIN_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;

    // training
    while (!all_links_up() && cycle < LINK_LIMIT_CYCLES) begin
      @(posedge clk_core);
    end
    up_cycle = cycle;
    if (!all_links_up()) begin
      link_report::error($sformatf("idle power: links not up after %0d cycles", LINK_LIMIT_CYCLES));
    end else if (up_cycle >= window_start) begin
      link_report::error($sformatf("idle power: links up at cycle %0d, after the window start %0d", up_cycle,
                                   window_start));
    end
    $display("idle power: all four links up at cycle %0d", up_cycle);

    // The simulator records activity from the falling edge after rising edge
    // window_start, and the run ends at the falling edge after the window's last
    // rising edge, so the record holds exactly window_cycles clock cycles.
    if (link_report::errors == 0) begin
      wait (cycle == window_start);
      @(negedge clk_core);
      in_window = 1;
      wait (cycle == window_start + window_cycles);
      @(negedge clk_core);
      in_window = 0;
    end
    $display("idle power: window cycles %0d to %0d, %0d fabric beats, %0d link-down samples", window_start,
             window_start + window_cycles, beats_seen, links_lost);
    if (beats_seen != 0) begin
      link_report::error("idle power: a fabric output was valid in the window");
    end
    if (links_lost != 0) begin
      link_report::error("idle power: a link left its up state in the window");
    end
    if (link_report::errors == 0) begin
      $display("idle power bench: PASS");
    end else begin
      $display("idle power bench: FAIL, %0d errors, first: %s", link_report::errors, link_report::first_error);
    end
    $finish;
  end

endmodule
