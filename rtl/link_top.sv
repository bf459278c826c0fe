module link_top (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_axi_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic [63:0] lane_rx_data_0,
  input  logic [63:0] lane_rx_data_1,
  input  logic [63:0] lane_rx_data_2,
  input  logic [63:0] lane_rx_data_3,
  output logic [63:0] lane_tx_data_0,
  output logic [63:0] lane_tx_data_1,
  output logic [63:0] lane_tx_data_2,
  output logic [63:0] lane_tx_data_3,

  input  logic fab_in_req_valid,
  input  logic [47:0] fab_in_req_header,
  input  logic [255:0] fab_in_req_data,
  output logic fab_in_req_ready,
  input  logic fab_in_rsp_valid,
  input  logic [47:0] fab_in_rsp_header,
  input  logic [255:0] fab_in_rsp_data,
  output logic fab_in_rsp_ready,
  output logic fab_out_req_valid,
  output logic [47:0] fab_out_req_header,
  output logic [255:0] fab_out_req_data,
  input  logic fab_out_req_ready,
  output logic fab_out_rsp_valid,
  output logic [47:0] fab_out_rsp_header,
  output logic [255:0] fab_out_rsp_data,
  input  logic fab_out_rsp_ready,

  output logic axi_aclk,
  input  logic axi_awvalid,
  input  logic [11:0] axi_awaddr,
  output logic axi_awready,
  input  logic axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_wready,
  output logic axi_bvalid,
  output logic [1:0] axi_bresp,
  input  logic axi_bready,
  input  logic axi_arvalid,
  input  logic [11:0] axi_araddr,
  output logic axi_arready,
  output logic axi_rvalid,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  input  logic axi_rready
);

  // clocks and resets
  logic core_rst_n;
  logic clk_axi;
  logic config_rst_n;
  logic axi_phase;
  logic axi_rst_n;

  link_reset_sync u_reset_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  link_clock_divider u_clock_divider (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .rst_pin_n(rst_core_n),
    .test_mode(test_mode),
    .clk_axi(clk_axi),
    .axi_aclk(axi_aclk),
    .axi_phase(axi_phase),
    .config_rst_n(config_rst_n)
  );

  link_reset_sync u_reset_axi (
    .clk(clk_axi),
    .rst_in_n(rst_axi_n),
    .test_mode(test_mode),
    .rst_out_n(axi_rst_n)
  );

  // The gates added for power stand open through shift and capture, so that the
  // registers behind them load as they did without a gate in both test modes.
  logic gate_test_enable;

  assign gate_test_enable = scan_en | test_mode;

  // partition buses
  logic [3:0] rx_valid;
  logic [3:0][47:0] rx_header;
  logic [3:0][255:0] rx_data;
  logic [3:0] rx_pending_req;
  logic [3:0] rx_pending_rsp;
  logic [3:0] rx_grant_req;
  logic [3:0] rx_grant_rsp;
  logic [3:0] tx_valid;
  logic [3:0][47:0] tx_header;
  logic [3:0][255:0] tx_data;
  logic [3:0] tx_credit_req;
  logic [3:0] tx_credit_rsp;
  logic [3:0][31:0] status_data;

  // configuration
  logic [9:0] pool_size;
  logic [15:0] replay_timeout;
  logic [4:0] dest_limit;
  logic [3:0] down_limit;
  logic [2:0] status_select;
  logic [3:0][15:0] port_replay_timeout;
  logic [3:0][4:0] port_dest_limit;
  logic [3:0][3:0] port_down_limit;
  logic [3:0][2:0] port_status_select;
  logic config_write;

  // transmit beat and credit returns between the dispatch and the port stages
  logic [3:0] tx_send;
  logic [47:0] tx_beat_header;
  logic [255:0] tx_beat_data;
  logic [3:0] return_req;
  logic [3:0] return_rsp;

  // Each chain runs through ports 0 to 3 and then through the top's own segment,
  // inserted later between port 3 and scan_out.
  logic [4:0][7:0] scan_chain;

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[4];

  link_port u_port0 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]),
    .lane_rx_data(lane_rx_data_0),
    .lane_tx_data(lane_tx_data_0),
    .rx_valid(rx_valid[0]),
    .rx_header(rx_header[0]),
    .rx_data(rx_data[0]),
    .rx_pending_req(rx_pending_req[0]),
    .rx_pending_rsp(rx_pending_rsp[0]),
    .rx_grant_req(rx_grant_req[0]),
    .rx_grant_rsp(rx_grant_rsp[0]),
    .tx_valid(tx_valid[0]),
    .tx_header(tx_header[0]),
    .tx_data(tx_data[0]),
    .tx_credit_req(tx_credit_req[0]),
    .tx_credit_rsp(tx_credit_rsp[0]),
    .cfg_replay_timeout(port_replay_timeout[0]),
    .cfg_dest_limit(port_dest_limit[0]),
    .cfg_down_limit(port_down_limit[0]),
    .status_select(port_status_select[0]),
    .status_data(status_data[0])
  );

  link_port u_port1 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]),
    .lane_rx_data(lane_rx_data_1),
    .lane_tx_data(lane_tx_data_1),
    .rx_valid(rx_valid[1]),
    .rx_header(rx_header[1]),
    .rx_data(rx_data[1]),
    .rx_pending_req(rx_pending_req[1]),
    .rx_pending_rsp(rx_pending_rsp[1]),
    .rx_grant_req(rx_grant_req[1]),
    .rx_grant_rsp(rx_grant_rsp[1]),
    .tx_valid(tx_valid[1]),
    .tx_header(tx_header[1]),
    .tx_data(tx_data[1]),
    .tx_credit_req(tx_credit_req[1]),
    .tx_credit_rsp(tx_credit_rsp[1]),
    .cfg_replay_timeout(port_replay_timeout[1]),
    .cfg_dest_limit(port_dest_limit[1]),
    .cfg_down_limit(port_down_limit[1]),
    .status_select(port_status_select[1]),
    .status_data(status_data[1])
  );

  link_port u_port2 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3]),
    .lane_rx_data(lane_rx_data_2),
    .lane_tx_data(lane_tx_data_2),
    .rx_valid(rx_valid[2]),
    .rx_header(rx_header[2]),
    .rx_data(rx_data[2]),
    .rx_pending_req(rx_pending_req[2]),
    .rx_pending_rsp(rx_pending_rsp[2]),
    .rx_grant_req(rx_grant_req[2]),
    .rx_grant_rsp(rx_grant_rsp[2]),
    .tx_valid(tx_valid[2]),
    .tx_header(tx_header[2]),
    .tx_data(tx_data[2]),
    .tx_credit_req(tx_credit_req[2]),
    .tx_credit_rsp(tx_credit_rsp[2]),
    .cfg_replay_timeout(port_replay_timeout[2]),
    .cfg_dest_limit(port_dest_limit[2]),
    .cfg_down_limit(port_down_limit[2]),
    .status_select(port_status_select[2]),
    .status_data(status_data[2])
  );

  link_port u_port3 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4]),
    .lane_rx_data(lane_rx_data_3),
    .lane_tx_data(lane_tx_data_3),
    .rx_valid(rx_valid[3]),
    .rx_header(rx_header[3]),
    .rx_data(rx_data[3]),
    .rx_pending_req(rx_pending_req[3]),
    .rx_pending_rsp(rx_pending_rsp[3]),
    .rx_grant_req(rx_grant_req[3]),
    .rx_grant_rsp(rx_grant_rsp[3]),
    .tx_valid(tx_valid[3]),
    .tx_header(tx_header[3]),
    .tx_data(tx_data[3]),
    .tx_credit_req(tx_credit_req[3]),
    .tx_credit_rsp(tx_credit_rsp[3]),
    .cfg_replay_timeout(port_replay_timeout[3]),
    .cfg_dest_limit(port_dest_limit[3]),
    .cfg_down_limit(port_down_limit[3]),
    .status_select(port_status_select[3]),
    .status_data(status_data[3])
  );

  // receive merge
  logic error_valid;
  logic [47:0] error_header;
  logic error_taken;

  link_merge u_merge (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rx_pending_req(rx_pending_req),
    .rx_pending_rsp(rx_pending_rsp),
    .rx_grant_req(rx_grant_req),
    .rx_grant_rsp(rx_grant_rsp),
    .rx_valid(rx_valid),
    .rx_header(rx_header),
    .rx_data(rx_data),
    .error_valid(error_valid),
    .error_header(error_header),
    .error_taken(error_taken),
    .fab_out_req_valid(fab_out_req_valid),
    .fab_out_req_ready(fab_out_req_ready),
    .fab_out_req_header(fab_out_req_header),
    .fab_out_req_data(fab_out_req_data),
    .fab_out_rsp_valid(fab_out_rsp_valid),
    .fab_out_rsp_ready(fab_out_rsp_ready),
    .fab_out_rsp_header(fab_out_rsp_header),
    .fab_out_rsp_data(fab_out_rsp_data)
  );

  // transmit dispatch
  logic pool_available;
  logic pool_take;
  logic [9:0] pool_used;
  logic [7:0] lookup_node;
  logic [5:0] lookup_entry;
  logic [31:0] route_drops;

  link_dispatch u_dispatch (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_enable(gate_test_enable),
    .fab_in_req_valid(fab_in_req_valid),
    .fab_in_req_header(fab_in_req_header),
    .fab_in_req_data(fab_in_req_data),
    .fab_in_req_ready(fab_in_req_ready),
    .fab_in_rsp_valid(fab_in_rsp_valid),
    .fab_in_rsp_header(fab_in_rsp_header),
    .fab_in_rsp_data(fab_in_rsp_data),
    .fab_in_rsp_ready(fab_in_rsp_ready),
    .pool_available(pool_available),
    .pool_take(pool_take),
    .lookup_node(lookup_node),
    .lookup_entry(lookup_entry),
    .error_valid(error_valid),
    .error_header(error_header),
    .error_taken(error_taken),
    .tx_send(tx_send),
    .tx_beat_header(tx_beat_header),
    .tx_beat_data(tx_beat_data),
    .return_req(return_req),
    .return_rsp(return_rsp),
    .route_drops(route_drops)
  );

  // port stages, each placed over its partition
  // Each holds the port's transmit register, the first register of its credit
  // returns and its copy of the configuration, so that every north-edge input
  // of a partition comes from a register close to it.
  link_port_stage u_stage0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .config_rst_n(config_rst_n),
    .scan_en(scan_en),
    .test_enable(gate_test_enable),
    .send(tx_send[0]),
    .beat_header(tx_beat_header),
    .beat_data(tx_beat_data),
    .tx_valid(tx_valid[0]),
    .tx_header(tx_header[0]),
    .tx_data(tx_data[0]),
    .tx_credit_req(tx_credit_req[0]),
    .tx_credit_rsp(tx_credit_rsp[0]),
    .return_req(return_req[0]),
    .return_rsp(return_rsp[0]),
    .replay_timeout(replay_timeout),
    .dest_limit(dest_limit),
    .down_limit(down_limit),
    .status_select(status_select),
    .config_write(config_write),
    .cfg_replay_timeout(port_replay_timeout[0]),
    .cfg_dest_limit(port_dest_limit[0]),
    .cfg_down_limit(port_down_limit[0]),
    .cfg_status_select(port_status_select[0])
  );

  link_port_stage u_stage1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .config_rst_n(config_rst_n),
    .scan_en(scan_en),
    .test_enable(gate_test_enable),
    .send(tx_send[1]),
    .beat_header(tx_beat_header),
    .beat_data(tx_beat_data),
    .tx_valid(tx_valid[1]),
    .tx_header(tx_header[1]),
    .tx_data(tx_data[1]),
    .tx_credit_req(tx_credit_req[1]),
    .tx_credit_rsp(tx_credit_rsp[1]),
    .return_req(return_req[1]),
    .return_rsp(return_rsp[1]),
    .replay_timeout(replay_timeout),
    .dest_limit(dest_limit),
    .down_limit(down_limit),
    .status_select(status_select),
    .config_write(config_write),
    .cfg_replay_timeout(port_replay_timeout[1]),
    .cfg_dest_limit(port_dest_limit[1]),
    .cfg_down_limit(port_down_limit[1]),
    .cfg_status_select(port_status_select[1])
  );

  link_port_stage u_stage2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .config_rst_n(config_rst_n),
    .scan_en(scan_en),
    .test_enable(gate_test_enable),
    .send(tx_send[2]),
    .beat_header(tx_beat_header),
    .beat_data(tx_beat_data),
    .tx_valid(tx_valid[2]),
    .tx_header(tx_header[2]),
    .tx_data(tx_data[2]),
    .tx_credit_req(tx_credit_req[2]),
    .tx_credit_rsp(tx_credit_rsp[2]),
    .return_req(return_req[2]),
    .return_rsp(return_rsp[2]),
    .replay_timeout(replay_timeout),
    .dest_limit(dest_limit),
    .down_limit(down_limit),
    .status_select(status_select),
    .config_write(config_write),
    .cfg_replay_timeout(port_replay_timeout[2]),
    .cfg_dest_limit(port_dest_limit[2]),
    .cfg_down_limit(port_down_limit[2]),
    .cfg_status_select(port_status_select[2])
  );

  link_port_stage u_stage3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .config_rst_n(config_rst_n),
    .scan_en(scan_en),
    .test_enable(gate_test_enable),
    .send(tx_send[3]),
    .beat_header(tx_beat_header),
    .beat_data(tx_beat_data),
    .tx_valid(tx_valid[3]),
    .tx_header(tx_header[3]),
    .tx_data(tx_data[3]),
    .tx_credit_req(tx_credit_req[3]),
    .tx_credit_rsp(tx_credit_rsp[3]),
    .return_req(return_req[3]),
    .return_rsp(return_rsp[3]),
    .replay_timeout(replay_timeout),
    .dest_limit(dest_limit),
    .down_limit(down_limit),
    .status_select(status_select),
    .config_write(config_write),
    .cfg_replay_timeout(port_replay_timeout[3]),
    .cfg_dest_limit(port_dest_limit[3]),
    .cfg_down_limit(port_down_limit[3]),
    .cfg_status_select(port_status_select[3])
  );

  // Every response on fab_out_rsp answers a load of the local fabric, so each one that
  // leaves returns a pool credit.
  link_credit_pool u_credit_pool (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .pool_size(pool_size),
    .take(pool_take),
    .refund(fab_out_rsp_valid & fab_out_rsp_ready),
    .available(pool_available),
    .used(pool_used)
  );

  // registers
  logic route_write;
  logic [7:0] route_write_index;
  logic [5:0] route_write_entry;
  logic [7:0] route_read_index;
  logic [5:0] route_read_entry;

  link_route_table u_route_table (
    .clk(clk_core),
    .rst_n(config_rst_n),
    .test_enable(gate_test_enable),
    .write_enable(route_write),
    .write_index(route_write_index),
    .write_entry(route_write_entry),
    .read_index(route_read_index),
    .read_entry(route_read_entry),
    .lookup_index(lookup_node),
    .lookup_entry(lookup_entry)
  );

  link_axi_regs u_axi_regs (
    .clk_axi(clk_axi),
    .rst_axi_n(axi_rst_n),
    .clk_core(clk_core),
    .config_rst_n(config_rst_n),
    .axi_phase(axi_phase),
    .test_enable(gate_test_enable),
    .axi_awvalid(axi_awvalid),
    .axi_awaddr(axi_awaddr),
    .axi_awready(axi_awready),
    .axi_wvalid(axi_wvalid),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_bresp(axi_bresp),
    .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_araddr(axi_araddr),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rready(axi_rready),
    .pool_size(pool_size),
    .replay_timeout(replay_timeout),
    .dest_limit(dest_limit),
    .down_limit(down_limit),
    .status_select(status_select),
    .config_write(config_write),
    .pool_used(pool_used),
    .pool_full(~pool_available),
    .route_drops(route_drops),
    .status_data(status_data),
    .route_write(route_write),
    .route_write_index(route_write_index),
    .route_write_entry(route_write_entry),
    .route_read_index(route_read_index),
    .route_read_entry(route_read_entry)
  );

endmodule
