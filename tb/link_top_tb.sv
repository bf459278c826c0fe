module link_top_tb;
  import link_ref_model::*;
  import link_top_model::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_POOL_SIZE = 12'h004;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_DEST_LIMIT = 12'h00C;
  localparam logic [11:0] REG_DOWN_LIMIT = 12'h010;
  localparam logic [11:0] REG_POOL_USED = 12'h014;
  localparam logic [11:0] REG_ROUTE_DROPS = 12'h018;
  localparam logic [11:0] REG_STATUS_SELECT = 12'h01C;
  localparam logic [11:0] REG_STATUS_PORT0 = 12'h020;
  localparam logic [11:0] REG_REVISION = 12'h030;
  localparam logic [11:0] REG_ROUTE0 = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h514C_4E4B;
  localparam logic [7:0] REVISION_BASE = 8'h14;
  localparam logic [3:0] REVISION_METAL = 4'h0;

  localparam int STATUS_RX_GOOD = 0;
  localparam int STATUS_TX_NEW = 1;
  localparam int STATUS_RX_CRC = 2;
  localparam int STATUS_NACKS = 3;
  localparam int STATUS_REPLAYS = 4;
  localparam int STATUS_DROPS = 5;
  localparam int STATUS_DISCARDS = 6;
  localparam int STATUS_LINK = 7;

  // pins
  real period_ns = 7.5;
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  logic [63:0] lane_rx[PORTS];
  wire [63:0] lane_tx[PORTS];
  logic fab_in_req_valid = 1'b0;
  logic [47:0] fab_in_req_header = '0;
  logic [255:0] fab_in_req_data = '0;
  wire fab_in_req_ready;
  logic fab_in_rsp_valid = 1'b0;
  logic [47:0] fab_in_rsp_header = '0;
  logic [255:0] fab_in_rsp_data = '0;
  wire fab_in_rsp_ready;
  wire fab_out_req_valid;
  wire [47:0] fab_out_req_header;
  wire [255:0] fab_out_req_data;
  logic fab_out_req_ready = 1'b0;
  wire fab_out_rsp_valid;
  wire [47:0] fab_out_rsp_header;
  wire [255:0] fab_out_rsp_data;
  logic fab_out_rsp_ready = 1'b0;
  wire axi_aclk;
  logic axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  wire axi_awready;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  logic axi_rready = 1'b0;

  link_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_rx_data_0(lane_rx[0]),
    .lane_rx_data_1(lane_rx[1]),
    .lane_rx_data_2(lane_rx[2]),
    .lane_rx_data_3(lane_rx[3]),
    .lane_tx_data_0(lane_tx[0]),
    .lane_tx_data_1(lane_tx[1]),
    .lane_tx_data_2(lane_tx[2]),
    .lane_tx_data_3(lane_tx[3]),
    .fab_in_req_valid(fab_in_req_valid),
    .fab_in_req_header(fab_in_req_header),
    .fab_in_req_data(fab_in_req_data),
    .fab_in_req_ready(fab_in_req_ready),
    .fab_in_rsp_valid(fab_in_rsp_valid),
    .fab_in_rsp_header(fab_in_rsp_header),
    .fab_in_rsp_data(fab_in_rsp_data),
    .fab_in_rsp_ready(fab_in_rsp_ready),
    .fab_out_req_valid(fab_out_req_valid),
    .fab_out_req_header(fab_out_req_header),
    .fab_out_req_data(fab_out_req_data),
    .fab_out_req_ready(fab_out_req_ready),
    .fab_out_rsp_valid(fab_out_rsp_valid),
    .fab_out_rsp_header(fab_out_rsp_header),
    .fab_out_rsp_data(fab_out_rsp_data),
    .fab_out_rsp_ready(fab_out_rsp_ready),
    .axi_aclk(axi_aclk),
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
    .axi_rready(axi_rready)
  );

  // models
  link_top_board board;
  link_endpoint partners[PORTS];
  link_lane_channel to_dut[PORTS];
  link_lane_channel from_dut[PORTS];
  local_requester requester;
  local_responder responder;
  fabric_sink request_sink;
  fabric_sink response_sink;

  string test_name = "workload";
  int reset_core_cycles = RESET_CORE_MIN_CYCLES;
  int reset_axi_cycles = RESET_AXI_MIN_CYCLES;
  int cycle = 0;
  int watchdog_cycles = 60000;
  bit models_running = 0;
  bit judge = 0;
  int core_reset_cycles = 0;
  bit [3:0] live_ports = 4'hF;
  string failure_reason = "";

  // lane inputs driven by the bench instead of the far end: 1 from a script of words by cycle
  // (idle elsewhere, the far end still runs), 2 a repeated slot (the far end stopped)
  int lane_override[PORTS];
  logic [63:0] lane_script[PORTS][int];
  logic [63:0] lane_pattern[PORTS][8];
  int lane_pattern_start[PORTS];
  int lane_pattern_frames[PORTS];

  // cycle in which word 6 of each far-end frame is on its latest lane input
  int word6_last[PORTS];
  int word6_count[PORTS];
  bit [3:0] word6_lanes[PORTS][int];

  // slot starts at the lane outputs and the nack probe, with the release of the nacking frame
  int nack_release = -1;
  int nack_word6 = -1;
  int nack_replay_pin = -1;
  int nack_frames = 0;
  int tx_slot_start[PORTS][$];
  bit tx_prev_idle[PORTS];
  int probe_serial[PORTS];
  int probe_lane_cycle[PORTS][4];

  // clock
  // The high phase is half the period cut to whole picoseconds and the low phase takes the rest,
  // so that a period of 6.667 ns is not rounded up to two phases of 3.334 ns.
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      lane_rx[port] = IDLE_WORD;
      lane_override[port] = 0;
      word6_last[port] = -1;
      word6_count[port] = 0;
      tx_prev_idle[port] = 1'b0;
      probe_serial[port] = -1;
      for (int lane = 0; lane < 4; lane++) begin
        probe_lane_cycle[port][lane] = -1;
      end
    end
  end

  // Every model runs at the falling edge of clk_core: it takes the outputs that the design
  // held at the rising edge just passed and drives inputs for the next one. Sampling and
  // driving at the rising edge would race with the design's derived clocks.
  // a transfer needs the core out of reset at the edge itself
  bit core_run_at_edge = 0;

  always @(posedge clk_core) begin
    cycle++;
    core_run_at_edge = rst_core_n;
    if (cycle > watchdog_cycles) begin
      failure_reason = $sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
      finish_test();
    end
  end

  always @(negedge clk_core) begin
    if (lane_probe_on) begin
      lane_probe_fabric();
    end
    if (models_running) begin
      model_cycle();
    end
    axi_cycle();
  end

  // lane to fabric latency
  // A frame is timed from the cycle in which its word 6, the CRC and its last word, is on the
  // latest of its four lane inputs to the first cycle in which fab_out_req or fab_out_rsp offers
  // its beat. Frames come from the far ends' own words, and beats are matched by port and class.
  localparam int CLASS_REQUEST = 0;
  localparam int CLASS_RESPONSE = 1;

  typedef struct {
    int port;
    int serial;
    link_frame_t frame;
    bit [3:0] lanes;
    int last_word;
  } timed_frame_t;

  typedef struct {
    int port;
    int class_index;
    int last_word;
    int latency;
  } frame_latency_t;

  bit lane_probe_on = 0;
  timed_frame_t probe_building[PORTS];
  timed_frame_t probe_on_lanes[PORTS][$];
  timed_frame_t probe_arrived[2][$];
  frame_latency_t probe_results[$];
  bit probe_last_valid[2];

  function automatic void lane_probe_start();
    for (int port = 0; port < PORTS; port++) begin
      probe_building[port].serial = -1;
      probe_on_lanes[port].delete();
    end
    for (int class_index = 0; class_index < 2; class_index++) begin
      probe_arrived[class_index].delete();
      probe_last_valid[class_index] = 0;
    end
    probe_results.delete();
    lane_probe_on = 1;
  endfunction

  // called with each word a far end sends, once it is on the lane inputs
  function automatic void lane_probe_word(int port, logic [63:0] word, int serial, int index);
    timed_frame_t timed;
    if (serial >= 0 && index == 1) begin
      probe_building[port].port = port;
      probe_building[port].serial = serial;
      probe_building[port].frame = '0;
      probe_building[port].frame.header = word;
      probe_building[port].lanes = 4'b0000;
      probe_building[port].last_word = -1;
    end
    if (serial >= 0 && serial == probe_building[port].serial && index >= 2 && index <= 5) begin
      probe_building[port].frame.data[64*(index - 2) +: 64] = word;
      if (index == 5 && probe_building[port].frame.header.opcode >= OP_LOAD &&
          probe_building[port].frame.header.opcode <= OP_ERROR_RSP) begin
        probe_on_lanes[port].push_back(probe_building[port]);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      foreach (probe_on_lanes[port][i]) begin
        if (to_dut[port].lane_serial(lane) == probe_on_lanes[port][i].serial && to_dut[port].lane_index(lane) == 6) begin
          probe_on_lanes[port][i].lanes[lane] = 1'b1;
          probe_on_lanes[port][i].last_word = cycle;
        end
      end
    end
    while (probe_on_lanes[port].size() > 0 && probe_on_lanes[port][0].lanes == 4'hF) begin
      timed = probe_on_lanes[port].pop_front();
      probe_arrived[is_response_op(timed.frame.header.opcode) ? CLASS_RESPONSE : CLASS_REQUEST].push_back(timed);
    end
  endfunction

  // Runs before model_cycle, while the ready inputs still hold their value at the edge just
  // passed, so that a beat held for ready is not offered twice.
  function automatic void lane_probe_fabric();
    bit valid[2];
    bit held[2];
    fabric_header_t header[2];
    logic [255:0] data[2];
    timed_frame_t timed;
    frame_latency_t result;
    bit same;
    int found;
    valid[CLASS_REQUEST] = (fab_out_req_valid === 1'b1);
    header[CLASS_REQUEST] = fab_out_req_header;
    data[CLASS_REQUEST] = fab_out_req_data;
    held[CLASS_REQUEST] = probe_last_valid[CLASS_REQUEST] && !fab_out_req_ready;
    valid[CLASS_RESPONSE] = (fab_out_rsp_valid === 1'b1);
    header[CLASS_RESPONSE] = fab_out_rsp_header;
    data[CLASS_RESPONSE] = fab_out_rsp_data;
    held[CLASS_RESPONSE] = probe_last_valid[CLASS_RESPONSE] && !fab_out_rsp_ready;
    for (int class_index = 0; class_index < 2; class_index++) begin
      probe_last_valid[class_index] = valid[class_index];
      if (!valid[class_index] || held[class_index]) begin
        continue;
      end
      found = -1;
      foreach (probe_arrived[class_index][i]) begin
        if (probe_arrived[class_index][i].port == int'(header[class_index].node[4:3])) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        link_report::error($sformatf("lane to fabric: %s beat %h matches no frame that reached the lanes of port %0d",
                                     class_index == CLASS_REQUEST ? "fab_out_req" : "fab_out_rsp", header[class_index],
                                     header[class_index].node[4:3]));
        continue;
      end
      timed = probe_arrived[class_index][found];
      probe_arrived[class_index].delete(found);
      same = (header[class_index].opcode == timed.frame.header.opcode) && (data[class_index] == timed.frame.data);
      if (class_index == CLASS_REQUEST) begin
        same = same && header[class_index].node[2:0] == timed.frame.header.dest &&
               header[class_index].tag == timed.frame.header.tag && header[class_index].addr == timed.frame.header.addr;
      end
      if (!same) begin
        link_report::error($sformatf("lane to fabric: beat %h of port %0d is not the frame %h next on its lanes",
                                     header[class_index], timed.port, timed.frame.header));
      end
      result.port = timed.port;
      result.class_index = class_index;
      result.last_word = timed.last_word;
      result.latency = cycle - timed.last_word;
      probe_results.push_back(result);
    end
  endfunction

  function automatic int lane_probe_waiting();
    int count;
    count = probe_arrived[CLASS_REQUEST].size() + probe_arrived[CLASS_RESPONSE].size();
    for (int port = 0; port < PORTS; port++) begin
      count += probe_on_lanes[port].size();
    end
    return count;
  endfunction

  // A frame counts as alone when no other frame ended on the lanes within one slot of it, so
  // that no other beat can have held it up in the top. Responses wait in the partition for the
  // ledger's lookup and requests do not, so each class has its own figure besides the worst.
  function automatic void lane_probe_finish(string step);
    int count[PORTS][2];
    int spread[2][int];
    int worst[2];
    int contended;
    int contended_worst;
    bit alone;
    string text;
    lane_probe_on = 0;
    for (int port = 0; port < PORTS; port++) begin
      count[port][CLASS_REQUEST] = 0;
      count[port][CLASS_RESPONSE] = 0;
    end
    worst[CLASS_REQUEST] = -1;
    worst[CLASS_RESPONSE] = -1;
    contended = 0;
    contended_worst = -1;
    foreach (probe_results[i]) begin
      alone = 1;
      foreach (probe_results[j]) begin
        if (j != i && probe_results[j].last_word > probe_results[i].last_word - SLOT_WORDS &&
            probe_results[j].last_word < probe_results[i].last_word + SLOT_WORDS) begin
          alone = 0;
        end
      end
      if (!alone) begin
        contended++;
        if (probe_results[i].latency > contended_worst) begin
          contended_worst = probe_results[i].latency;
        end
        continue;
      end
      count[probe_results[i].port][probe_results[i].class_index]++;
      if (spread[probe_results[i].class_index].exists(probe_results[i].latency)) begin
        spread[probe_results[i].class_index][probe_results[i].latency]++;
      end else begin
        spread[probe_results[i].class_index][probe_results[i].latency] = 1;
      end
      if (probe_results[i].latency > worst[probe_results[i].class_index]) begin
        worst[probe_results[i].class_index] = probe_results[i].latency;
      end
    end
    if (lane_probe_waiting() > 0) begin
      link_report::error($sformatf("%s: %0d frames on the lanes never reached the fabric outputs", step,
                                   lane_probe_waiting()));
    end
    for (int port = 0; port < PORTS; port++) begin
      if (count[port][CLASS_REQUEST] == 0) begin
        link_report::error($sformatf("%s: no request frame of port %0d timed alone", step, port));
      end
      if (count[port][CLASS_RESPONSE] == 0) begin
        link_report::error($sformatf("%s: no response frame of port %0d timed alone", step, port));
      end
    end
    if (worst[CLASS_REQUEST] < 0 || worst[CLASS_RESPONSE] < 0) begin
      return;
    end
    text = "";
    foreach (spread[CLASS_REQUEST][latency]) begin
      text = {text, $sformatf(" %0d requests at %0d,", spread[CLASS_REQUEST][latency], latency)};
    end
    foreach (spread[CLASS_RESPONSE][latency]) begin
      text = {text, $sformatf(" %0d responses at %0d,", spread[CLASS_RESPONSE][latency], latency)};
    end
    link_report::note($sformatf("%s: frames alone:%s %0d frames within a slot of another, worst %0d",
                                step, text, contended, contended_worst));
    $display("FIGURE lane_to_fabric_cycles %0d",
             worst[CLASS_REQUEST] > worst[CLASS_RESPONSE] ? worst[CLASS_REQUEST] : worst[CLASS_RESPONSE]);
    $display("FIGURE lane_to_fabric_request_cycles %0d", worst[CLASS_REQUEST]);
    $display("FIGURE lane_to_fabric_response_cycles %0d", worst[CLASS_RESPONSE]);
  endfunction

  // outputs as held before the last rising edge
  bit seen_req_ready = 0;
  bit seen_rsp_ready = 0;
  bit seen_out_req_valid = 0;
  fabric_header_t seen_out_req_header = '0;
  logic [255:0] seen_out_req_data = '0;
  bit seen_out_rsp_valid = 0;
  fabric_header_t seen_out_rsp_header = '0;
  logic [255:0] seen_out_rsp_data = '0;

  // The simulator may move a read of a class member across a method call of the same object, so
  // every value a model hands to the pins comes back as the return value of its call.
  function automatic void model_cycle();
    logic [63:0] word;
    logic [63:0] arrived;
    int serial;
    int index;
    fabric_beat_t request_beat;
    fabric_beat_t response_beat;
    logic [1:0] request_side;
    logic [1:0] response_side;
    board.set_cycle(cycle);
    for (int port = 0; port < PORTS; port++) begin
      if (tx_prev_idle[port] && lane_tx[port] == PREAMBLE_WORD) begin
        tx_slot_start[port].push_back(cycle);
        if (tx_slot_start[port].size() > 16) begin
          void'(tx_slot_start[port].pop_front());
        end
      end
      tx_prev_idle[port] = (lane_tx[port] == IDLE_WORD);
      if (!rst_core_n && core_reset_cycles >= 2 && lane_tx[port] !== IDLE_WORD) begin
        link_report::error($sformatf("lane_tx_data_%0d is %h in core reset, not idle", port, lane_tx[port]));
      end
      if (lane_override[port] == 2) begin
        lane_rx[port] = (cycle < lane_pattern_start[port]) ? IDLE_WORD :
                        lane_pattern[port][(cycle - lane_pattern_start[port]) % 8];
        if (cycle >= lane_pattern_start[port] && (cycle - lane_pattern_start[port]) % 8 == 6) begin
          lane_pattern_frames[port]++;
        end
        continue;
      end
      arrived = from_dut[port].step(lane_tx[port], -1, -1);
      word = partners[port].step(arrived, cycle, serial, index);
      lane_rx[port] = to_dut[port].step(word, serial, index);
      if (lane_override[port] == 1) begin
        lane_rx[port] = lane_script[port].exists(cycle) ? lane_script[port][cycle] : IDLE_WORD;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (to_dut[port].lane_index(lane) == 6) begin
          serial = to_dut[port].lane_serial(lane);
          word6_lanes[port][serial] |= 4'(1 << lane);
          if (word6_lanes[port][serial] == 4'hF) begin
            word6_lanes[port].delete(serial);
            word6_last[port] = cycle;
            word6_count[port]++;
          end
        end
      end
      if (lane_probe_on) begin
        lane_probe_word(port, word, serial, index);
      end
      if (probe_serial[port] >= 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (to_dut[port].lane_serial(lane) == probe_serial[port] && to_dut[port].lane_index(lane) == 6) begin
            probe_lane_cycle[port][lane] = cycle;
          end
        end
      end
    end

    // reset rules at the fabric ports
    if (!rst_core_n && core_reset_cycles >= 2) begin
      if (fab_in_req_ready === 1'b1 || fab_in_rsp_ready === 1'b1) begin
        link_report::error("a fabric input is ready while the core is in reset");
      end
      if (fab_out_req_valid === 1'b1 || fab_out_rsp_valid === 1'b1) begin
        link_report::error("a fabric output is valid while the core is in reset");
      end
    end
    // the design forgets every transfer at the first falling edge that sees its core reset
    if (!rst_core_n && core_reset_cycles == 0) begin
      board.core_reset();
      responder.drop_all();
      status_select_now = -1;
    end
    if (!rst_core_n) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end

    // handshakes of the rising edge just passed, and the inputs for the next one
    request_beat = requester.step(seen_req_ready && core_run_at_edge);
    response_beat = responder.step(seen_rsp_ready && core_run_at_edge, cycle);
    request_side = request_sink.step(seen_out_req_valid && core_run_at_edge, seen_out_req_header,
                                     seen_out_req_data, cycle, judge);
    if (request_side[1]) begin
      if (board.fabric_request(seen_out_req_header, seen_out_req_data)) begin
        responder.accept_load(seen_out_req_header);
      end
    end
    response_side = response_sink.step(seen_out_rsp_valid && core_run_at_edge, seen_out_rsp_header,
                                       seen_out_rsp_data, cycle, judge);
    if (response_side[1]) begin
      board.fabric_response(seen_out_rsp_header, seen_out_rsp_data);
    end
    fab_in_req_valid = request_beat.valid;
    fab_in_req_header = request_beat.header;
    fab_in_req_data = request_beat.data;
    fab_in_rsp_valid = response_beat.valid;
    fab_in_rsp_header = response_beat.header;
    fab_in_rsp_data = response_beat.data;
    fab_out_req_ready = request_side[0];
    fab_out_rsp_ready = response_side[0];

    seen_req_ready = (fab_in_req_ready === 1'b1);
    seen_rsp_ready = (fab_in_rsp_ready === 1'b1);
    seen_out_req_valid = (fab_out_req_valid === 1'b1);
    seen_out_req_header = fab_out_req_header;
    seen_out_req_data = fab_out_req_data;
    seen_out_rsp_valid = (fab_out_rsp_valid === 1'b1);
    seen_out_rsp_header = fab_out_rsp_header;
    seen_out_rsp_data = fab_out_rsp_data;
  endfunction

  // clk_axi is stopped low in core reset and never carries a short phase; in test_mode it is
  // clk_core itself
  // From a random start the divider's synchronizer may let one short phase through before the
  // reset has reached it, so the phases are judged only from the first release on.
  realtime axi_rise_time = 0;
  realtime axi_fall_time = 0;
  bit axi_clock_seen = 0;
  bit reset_acted = 0;
  always @(posedge axi_aclk) begin
    if (axi_clock_seen && reset_acted && rst_core_n && !test_mode && ($realtime - axi_fall_time) < period_ns * 0.99) begin
      link_report::error($sformatf("axi_aclk low phase of %0.2f ns", $realtime - axi_fall_time));
    end
    axi_rise_time = $realtime;
  end
  always @(negedge axi_aclk) begin
    if (axi_clock_seen && reset_acted && !test_mode && ($realtime - axi_rise_time) < period_ns * 0.99) begin
      link_report::error($sformatf("axi_aclk high phase of %0.2f ns", $realtime - axi_rise_time));
    end
    axi_fall_time = $realtime;
    axi_clock_seen = 1;
  end
  // clk_axi is low by the fourth rising edge of clk_core after the reset pin falls
  int edges_in_reset = 0;
  always @(negedge rst_core_n) begin
    edges_in_reset = 0;
  end
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      edges_in_reset++;
    end else begin
      edges_in_reset = 0;
    end
  end
  always @(negedge clk_core) begin
    if (!rst_core_n && edges_in_reset >= 4 && axi_aclk === 1'b1) begin
      link_report::error($sformatf("axi_aclk high %0d edges into a core reset", edges_in_reset));
    end
  end

  // axi4-lite master
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
  } axi_op_t;

  axi_op_t axi_ops[$];
  int axi_issued = 0;
  int axi_completed = 0;
  logic [31:0] axi_result_data[int];
  int axi_result_edge[int];
  bit axi_rise_noted = 0;
  logic [1:0] axi_result_resp[int];
  bit axi_result_aborted[int];
  int axi_state = 0;
  bit axi_aw_done = 0;
  bit axi_w_done = 0;
  int axi_ready_percent = 100;
  bit axi_last_bvalid = 0;
  bit axi_last_bready = 0;
  bit axi_last_rvalid = 0;
  bit axi_last_rready = 0;
  logic [31:0] axi_last_rdata = '0;
  bit axi_judge = 0;

  function automatic void axi_complete(logic [31:0] data, logic [1:0] resp, bit aborted);
    axi_completed++;
    axi_result_data[axi_completed] = data;
    axi_result_resp[axi_completed] = resp;
    axi_result_aborted[axi_completed] = aborted;
    void'(axi_ops.pop_front());
    axi_state = 0;
  endfunction

  // axi_aclk edges; the master acts at the falling edge of clk_core after each one
  int axi_edges = 0;
  int axi_edges_seen = 0;
  int axi_edge_cycle = 0;
  bit seen_awready = 0;
  bit seen_wready = 0;
  bit seen_bvalid = 0;
  logic [1:0] seen_bresp = '0;
  bit seen_arready = 0;
  bit seen_rvalid = 0;
  logic [31:0] seen_rdata = '0;
  logic [1:0] seen_rresp = '0;

  always @(posedge axi_aclk) begin
    axi_edges++;
  end

  function automatic void axi_sample();
    seen_awready = (axi_awready === 1'b1);
    seen_wready = (axi_wready === 1'b1);
    seen_bvalid = (axi_bvalid === 1'b1);
    seen_bresp = axi_bresp;
    seen_arready = (axi_arready === 1'b1);
    seen_rvalid = (axi_rvalid === 1'b1);
    seen_rdata = axi_rdata;
    seen_rresp = axi_rresp;
  endfunction

  // From a random start the channel registers clear only at the first clk_axi edge, so after
  // power-on the master waits for that edge before it reads the channel.
  bit axi_hold = 0;

  // read raced against a write
  // When armed, the next write starts together with its address and data, and a read of
  // axi_race_addr raises its address 0, 1 or 2 axi_aclk edges after the write starts. The
  // edges at which axi_bvalid and axi_rvalid rise are kept in clk_core edges.
  bit axi_race_armed = 0;
  logic [11:0] axi_race_addr = '0;
  int axi_race_delay = 0;
  int axi_race_state = 0;
  int axi_race_edges = 0;
  int axi_race_write_edge = -1;
  int axi_race_read_edge = -1;
  logic [31:0] axi_race_data = '0;

  function automatic void axi_race_start();
    axi_race_armed = 0;
    axi_race_edges = 0;
    axi_race_write_edge = -1;
    axi_race_read_edge = -1;
    axi_race_data = 'x;
    axi_race_state = 1;
    if (axi_race_delay == 0) begin
      axi_race_raise();
    end
  endfunction

  function automatic void axi_race_raise();
    axi_arvalid = 1'b1;
    axi_araddr = axi_race_addr;
    axi_rready = 1'b1;
    axi_race_state = 2;
  endfunction

  function automatic void axi_race_edge();
    case (axi_race_state)
      1: begin
        axi_race_edges++;
        if (axi_race_edges >= axi_race_delay) begin
          axi_race_raise();
        end
      end
      2: begin
        if (axi_arvalid && seen_arready) begin
          axi_arvalid = 1'b0;
          axi_race_state = 3;
        end
      end
      3: begin
        if (axi_rready && seen_rvalid) begin
          axi_rready = 1'b0;
          axi_race_state = 0;
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void axi_race_watch();
    if (axi_race_state == 0) begin
      return;
    end
    if (axi_race_write_edge < 0 && seen_bvalid) begin
      axi_race_write_edge = axi_edge_cycle;
    end
    if (axi_race_state == 3 && axi_race_read_edge < 0 && seen_rvalid) begin
      axi_race_read_edge = axi_edge_cycle;
      axi_race_data = seen_rdata;
    end
  endfunction

  function automatic void axi_cycle();
    if (!rst_axi_n || axi_hold) begin
      if (axi_state != 0) begin
        axi_complete('0, 2'b11, 1);
      end
      axi_race_state = 0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      axi_last_bvalid = 0;
      axi_last_rvalid = 0;
      axi_edges_seen = axi_edges;
      axi_sample();
      return;
    end
    if (axi_edges != axi_edges_seen) begin
      axi_edges_seen = axi_edges;
      axi_edge_cycle = cycle;
      axi_edge();
      axi_race_edge();
    end
    if (axi_state == 0 && axi_race_state == 0 && axi_ops.size() > 0) begin
      axi_start(axi_ops[0]);
    end
    axi_sample();
    axi_race_watch();
    // the clk_core edge at which axi_rvalid rose for the read in progress
    if (axi_state == 3 && seen_rvalid && !axi_rise_noted) begin
      axi_result_edge[axi_completed + 1] = axi_edge_cycle;
      axi_rise_noted = 1;
    end
  endfunction

  // handshakes at the axi_aclk edge just passed
  function automatic void axi_edge();
    if (axi_judge && axi_last_bvalid && !axi_last_bready && !seen_bvalid) begin
      link_report::error("axi_bvalid withdrawn before bready");
    end
    if (axi_judge && axi_last_rvalid && !axi_last_rready && (!seen_rvalid || seen_rdata !== axi_last_rdata)) begin
      link_report::error("axi read data changed or withdrawn before rready");
    end
    axi_last_bvalid = seen_bvalid;
    axi_last_bready = axi_bready;
    axi_last_rvalid = seen_rvalid;
    axi_last_rready = axi_rready;
    axi_last_rdata = seen_rdata;
    if (axi_judge && axi_state == 0 && (seen_bvalid || (seen_rvalid && axi_race_state == 0))) begin
      link_report::error("axi response with no transaction open");
    end
    case (axi_state)
      1: begin
        if (axi_awvalid && seen_awready) begin
          axi_aw_done = 1;
          axi_awvalid = 1'b0;
        end
        if (axi_wvalid && seen_wready) begin
          axi_w_done = 1;
          axi_wvalid = 1'b0;
        end
        if (axi_bready && seen_bvalid) begin
          if (!(axi_aw_done && axi_w_done)) begin
            link_report::error("axi write response before address and data were taken");
          end
          axi_bready = 1'b0;
          axi_complete('0, seen_bresp, 0);
        end else begin
          axi_bready = ($urandom_range(99) < axi_ready_percent);
          // address and data in either order
          if (!axi_aw_done && !axi_awvalid) begin
            axi_awvalid = 1'b1;
          end
          if (!axi_w_done && !axi_wvalid) begin
            axi_wvalid = 1'b1;
          end
        end
      end
      2: begin
        if (axi_arvalid && seen_arready) begin
          axi_arvalid = 1'b0;
          axi_state = 3;
        end
        axi_rready = ($urandom_range(99) < axi_ready_percent);
      end
      3: begin
        if (axi_rready && seen_rvalid) begin
          axi_rready = 1'b0;
          axi_complete(seen_rdata, seen_rresp, 0);
        end else begin
          axi_rready = ($urandom_range(99) < axi_ready_percent);
        end
      end
      default: begin
      end
    endcase
  endfunction

  int axi_order = 0;

  function automatic void axi_start(axi_op_t op);
    if (op.write) begin
      // address first, data first, or both together
      axi_awvalid = (axi_order != 1);
      axi_awaddr = op.addr;
      axi_wvalid = (axi_order != 2);
      axi_wdata = op.data;
      axi_wstrb = op.strb;
      axi_order = (axi_order + 1) % 3;
      axi_aw_done = 0;
      axi_w_done = 0;
      axi_bready = 1'b0;
      axi_state = 1;
      if (axi_race_armed) begin
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        axi_race_start();
      end
    end else begin
      axi_arvalid = 1'b1;
      axi_araddr = op.addr;
      axi_rready = 1'b0;
      axi_state = 2;
      axi_rise_noted = 0;
    end
  endfunction

  int axi_last_ticket = 0;

  task automatic axi_access(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                            output logic [31:0] result, output logic [1:0] resp, output bit done);
    axi_op_t op;
    int ticket;
    int waited;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    axi_ops.push_back(op);
    axi_issued++;
    ticket = axi_issued;
    waited = 0;
    done = 0;
    while (axi_completed < ticket) begin
      @(posedge clk_core);
      waited++;
      if (waited > 4000) begin
        link_report::error($sformatf("axi %s of %h not answered in %0d cycles", write ? "write" : "read", addr,
                                     waited));
        return;
      end
    end
    axi_last_ticket = ticket;
    result = axi_result_data[ticket];
    resp = axi_result_resp[ticket];
    done = !axi_result_aborted[ticket];
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [31:0] result;
    logic [1:0] resp;
    bit done;
    axi_access(1, addr, data, strb, result, resp, done);
    if (done && resp != 2'b00) begin
      link_report::error($sformatf("write of %h answered %0d", addr, resp));
    end
    if (!done) begin
      return;
    end
    // the bench's copy of the configuration
    if (addr == REG_POOL_SIZE && strb == 4'hF) begin
      board.set_pool_size(int'(data[9:0]));
    end
    if (addr == REG_DEST_LIMIT && strb[0]) begin
      for (int port = 0; port < PORTS; port++) begin
        partners[port].near_dest_limit = int'(data[4:0]);
      end
    end
    if (addr >= REG_ROUTE0 && addr < REG_ROUTE0 + 12'h400 && strb[0]) begin
      board.route[(addr - REG_ROUTE0) >> 2] = data[5:0];
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axi_access(0, addr, '0, 4'h0, data, resp, done);
    if (done && resp != 2'b00) begin
      link_report::error($sformatf("read of %h answered %0d", addr, resp));
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      link_report::error($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
    end
  endtask

  // a read and the clk_core edge E at which axi_rvalid rose (-1 if not seen)
  task automatic reg_read_timed(logic [11:0] addr, output logic [31:0] data, output int edge_cycle);
    reg_read(addr, data);
    edge_cycle = axi_result_edge.exists(axi_last_ticket) ? axi_result_edge[axi_last_ticket] : -1;
  endtask

  int status_value[PORTS];
  int status_select_now = -1;

  task automatic read_status(int select);
    logic [31:0] data;
    if (status_select_now != select) begin
      reg_write(REG_STATUS_SELECT, 32'(select));
      status_select_now = select;
    end
    for (int port = 0; port < PORTS; port++) begin
      reg_read(REG_STATUS_PORT0 + 12'(4 * port), data);
      status_value[port] = int'(data);
    end
  endtask

  // a write of STATUS_SELECT with a read of STATUS_PORTn raised 0, 1 or 2 axi_aclk edges after it
  task automatic status_select_race(int select, int port, int delay, output logic [31:0] data, output int write_edge,
                                    output int read_edge);
    int waited;
    axi_race_addr = REG_STATUS_PORT0 + 12'(4 * port);
    axi_race_delay = delay;
    axi_race_armed = 1;
    reg_write(REG_STATUS_SELECT, 32'(select));
    status_select_now = select;
    waited = 0;
    while (axi_race_state != 0 && waited <= 100) begin
      @(posedge clk_core);
      waited++;
    end
    if (axi_race_armed || axi_race_state != 0) begin
      link_report::error($sformatf("status read after a STATUS_SELECT write: read of port %0d not answered", port));
    end
    axi_race_armed = 0;
    data = axi_race_data;
    write_edge = axi_race_write_edge;
    read_edge = axi_race_read_edge;
  endtask

  // helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic bit port_ready(int port);
    return partners[port].state == STATE_UP && partners[port].peer_up_seen;
  endfunction

  task automatic wait_links(bit [3:0] ports, int limit, string step);
    int waited;
    bit all_up;
    waited = 0;
    forever begin
      all_up = 1;
      for (int port = 0; port < PORTS; port++) begin
        if (ports[port] && !port_ready(port)) begin
          all_up = 0;
        end
      end
      if (all_up) begin
        return;
      end
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        for (int port = 0; port < PORTS; port++) begin
          if (ports[port] && !port_ready(port)) begin
            link_report::error($sformatf("%s: link %0d not up after %0d cycles: %s", step, port, limit,
                                         partners[port].describe()));
          end
        end
        return;
      end
    end
  endtask

  task automatic stop_traffic();
    requester.enable = 0;
    for (int port = 0; port < PORTS; port++) begin
      partners[port].gen_enable = 0;
    end
  endtask

  function automatic bit everything_idle(bit [3:0] ports);
    if (requester.valid || responder.valid || responder.pending.size() != 0) begin
      return 0;
    end
    if (!board.settled()) begin
      return 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port] && !partners[port].idle()) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic drain(int limit, string step);
    int waited;
    stop_traffic();
    waited = 0;
    while (!everything_idle(live_ports)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        link_report::error($sformatf("%s: traffic not drained after %0d cycles (%0d loads open, pool %0d)", step,
                                     limit, board.loads.size(), board.pool_used));
        for (int port = 0; port < PORTS; port++) begin
          if (live_ports[port]) begin
            link_report::note($sformatf("  %s, %0d requests expected there, %0d at fab_out_req",
                                        partners[port].describe(), board.to_partner[port].required(),
                                        board.to_fabric[port].required()));
          end
        end
        break;
      end
    end
    board.end_check(step);
  endtask

  // the node of each port and destination, spread so that node bits say nothing of the route
  function automatic logic [7:0] node_for(int port, int dest);
    return 8'(((port * 8 + dest) * 37) + 11);
  endfunction

  task automatic program_routes();
    for (int port = 0; port < PORTS; port++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        requester.node_of[port][dest] = node_for(port, dest);
        reg_write(REG_ROUTE0 + 12'(4 * node_for(port, dest)), {26'd0, 1'b1, 2'(port), 3'(dest)});
      end
    end
    requester.invalid_nodes.delete();
    for (int k = 32; k < 40; k++) begin
      requester.invalid_nodes.push_back(8'((k * 37) + 11));
    end
    // an entry with port and destination set but the valid bit clear
    reg_write(REG_ROUTE0 + 12'(4 * requester.invalid_nodes[0]), 32'h0000_001F);
  endtask

  // Resets change just after a falling edge, so that the models have taken that edge's
  // transfers before the design forgets them.
  task automatic core_reset_pulse(int cycles, bit with_axi);
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    if (with_axi) begin
      rst_axi_n = 1'b0;
    end
    judge = 0;
    repeat (cycles) @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    if (with_axi) begin
      rst_axi_n = 1'b1;
    end
    judge = 1;
  endtask

  task automatic axi_reset_pulse(int cycles);
    @(negedge clk_core);
    #0.1;
    rst_axi_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    #0.1;
    rst_axi_n = 1'b1;
  endtask

  // both resets at their minimum length from whatever state the design starts in
  // The resets fall just after time 0, so that their asynchronous clear acts before the first
  // clock edge on whatever state the design starts in.
  // In a two-state simulation a register that starts at 0 sees no falling edge of its
  // reset. The reset synchronizers' outputs start anywhere, so the partitions and the top's
  // registers may never see their reset fall, and a register whose clock stands gated in
  // reset then keeps its start value (sign-off's gate-level run of the synthesized top at
  // random start seed 2 read a partition's discard counter so). test_mode passes the reset
  // pins past the synchronizers: it stands high while both resets fall and drops while they
  // stay low, when the synchronizers already hold 0, so no cycle of the start moves.
  task automatic power_on();
    test_mode = 1'b1;
    #0.5;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    #0.1;
    test_mode = 1'b0;
    models_running = 1;
    axi_hold = 1;
    repeat (reset_core_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    judge = 1;
    reset_acted = 1;
    fork
      begin
        @(posedge axi_aclk);
        repeat (2) @(negedge clk_core);
        #0.1;
        axi_hold = 0;
        axi_judge = 1;
      end
    join_none
  endtask

  task automatic configure(int replay_timeout = 1024, int dest_limit = 16, int down_limit = 8);
    program_routes();
    reg_write(REG_REPLAY_TIMEOUT, 32'(replay_timeout));
    reg_write(REG_DEST_LIMIT, 32'(dest_limit));
    reg_write(REG_DOWN_LIMIT, 32'(down_limit));
  endtask

  task automatic start(int replay_timeout = 1024, int dest_limit = 16);
    power_on();
    configure(replay_timeout, dest_limit);
    wait_links(live_ports, 3000, "start");
  endtask

  task automatic traffic(int cycles, int local_load_percent, int far_load_percent);
    requester.load_percent = local_load_percent;
    requester.enable = 1;
    for (int port = 0; port < PORTS; port++) begin
      partners[port].gen_load_percent = far_load_percent;
      partners[port].gen_enable = live_ports[port];
    end
    wait_cycles(cycles);
  endtask

  // new frames per port in both directions over a window
  task automatic measure_rates(bit [3:0] ports, int warmup, int length, bit check_tx, bit check_rx,
                               output real worst, input string step);
    real interval;
    for (int port = 0; port < PORTS; port++) begin
      partners[port].measure(cycle + warmup, cycle + warmup + length);
    end
    wait_cycles(warmup + length + 16);
    worst = 0.0;
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port]) begin
        continue;
      end
      if (check_rx) begin
        interval = partners[port].rx_interval();
        link_report::note($sformatf("%s: port %0d sends a new frame every %0.2f cycles (%0d frames, %0d responses, %0d control frames)",
                                    step, port, interval, partners[port].meas_rx_count,
                                    partners[port].meas_rx_responses, partners[port].meas_rx_control));
        if (interval > worst) begin
          worst = interval;
        end
      end
      if (check_tx) begin
        interval = partners[port].tx_interval();
        link_report::note($sformatf("%s: port %0d receives a new frame every %0.2f cycles (%0d frames)", step,
                                    port, interval, partners[port].meas_tx_count));
        if (interval > worst) begin
          worst = interval;
        end
      end
    end
  endtask

  task automatic expect_rate(real worst, real limit, string what);
    if (worst > limit) begin
      link_report::error($sformatf("%s: %0.2f cycles per frame, above %0.2f", what, worst, limit));
    end
  endtask

  // counters that a clean run fixes exactly
  int rx_good_base[PORTS];
  int partner_sent_base[PORTS];
  int tx_new_base[PORTS];
  int partner_new_base[PORTS];

  function automatic int partner_delivered(int port);
    return partners[port].stat_sent_init + partners[port].stat_sent_control + partners[port].stat_sent_new +
           partners[port].stat_sent_replay - partners[port].stat_sent_corrupt - partners[port].stat_sent_dropped;
  endfunction

  task automatic hold_partners(bit hold);
    for (int port = 0; port < PORTS; port++) begin
      partners[port].hold_tx = hold;
    end
  endtask

  task automatic counter_base();
    hold_partners(1);
    wait_cycles(40);
    read_status(STATUS_RX_GOOD);
    for (int port = 0; port < PORTS; port++) begin
      rx_good_base[port] = status_value[port];
      partner_sent_base[port] = partner_delivered(port);
    end
    hold_partners(0);
    read_status(STATUS_TX_NEW);
    for (int port = 0; port < PORTS; port++) begin
      tx_new_base[port] = status_value[port];
      partner_new_base[port] = partners[port].stat_rx_new;
    end
  endtask

  task automatic counter_check(bit [3:0] ports, string step, bit clean);
    hold_partners(1);
    wait_cycles(40);
    read_status(STATUS_RX_GOOD);
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port] && status_value[port] - rx_good_base[port] != partner_delivered(port) - partner_sent_base[port]) begin
        link_report::error($sformatf("%s: port %0d counted %0d good frames, the far end delivered %0d intact", step,
                                     port, status_value[port] - rx_good_base[port],
                                     partner_delivered(port) - partner_sent_base[port]));
      end
    end
    hold_partners(0);
    read_status(STATUS_TX_NEW);
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port] && status_value[port] - tx_new_base[port] != partners[port].stat_rx_new - partner_new_base[port]) begin
        link_report::error($sformatf("%s: port %0d counted %0d new frames sent, the far end took %0d", step, port,
                                     status_value[port] - tx_new_base[port],
                                     partners[port].stat_rx_new - partner_new_base[port]));
      end
    end
    read_status(STATUS_LINK);
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port] && status_value[port][2:0] != 3'b011) begin
        link_report::error($sformatf("%s: port %0d link state %b, expected lock and up", step, port,
                                     status_value[port][2:0]));
      end
    end
    if (clean) begin
      for (int select = STATUS_RX_CRC; select <= STATUS_DISCARDS; select++) begin
        if (select == STATUS_TX_NEW) begin
          continue;
        end
        read_status(select);
        for (int port = 0; port < PORTS; port++) begin
          if (ports[port] && status_value[port] != 0) begin
            link_report::error($sformatf("%s: port %0d status counter %0d is %0d on a clean link", step, port,
                                         select, status_value[port]));
          end
        end
      end
    end
  endtask

  task automatic check_pool_idle(string step);
    reg_expect(REG_POOL_USED, 32'd0, $sformatf("%s: POOL_USED after drain", step));
    reg_expect(REG_ROUTE_DROPS, 32'(board.route_drops), $sformatf("%s: ROUTE_DROPS", step));
  endtask

  // tests
  `include "link_top_tests.svh"

  task automatic finish_test();
    if (failure_reason != "") begin
      link_report::error(failure_reason);
    end
    $display("errors: %0d", link_report::errors);
    if (link_report::errors > 0) begin
      $display("reason: %s", link_report::first_error);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    if ($test$plusargs("verbose")) begin
      link_report::verbose = 1;
    end
    board = new();
    requester = new(board);
    responder = new(board);
    request_sink = new("fab_out_req");
    response_sink = new("fab_out_rsp");
    for (int port = 0; port < PORTS; port++) begin
      partners[port] = new(port, port, $sformatf("far end %0d", port), board);
      to_dut[port] = new();
      from_dut[port] = new();
      partners[port].reset();
    end
    run_test(test_name);
    finish_test();
  end
endmodule
