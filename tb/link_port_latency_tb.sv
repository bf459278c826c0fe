module link_port_latency_tb;
  import link_ref_model::*;

  // pins
  real period_ns = 7.5;
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic [63:0] lane_rx_data;
  wire [63:0] lane_tx_data;
  wire rx_pending_req;
  wire rx_pending_rsp;
  logic rx_grant_req = 1'b0;
  logic rx_grant_rsp = 1'b0;
  wire rx_valid;
  wire [47:0] rx_header;
  wire [255:0] rx_data;
  logic tx_valid = 1'b0;
  logic [47:0] tx_header = '0;
  logic [255:0] tx_data = '0;
  wire tx_credit_req;
  wire tx_credit_rsp;
  wire [7:0] scan_out;
  wire [31:0] status_data;

  // configuration at the registers' reset values
  link_port dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .lane_rx_data(lane_rx_data),
    .lane_tx_data(lane_tx_data),
    .rx_pending_req(rx_pending_req),
    .rx_pending_rsp(rx_pending_rsp),
    .rx_grant_req(rx_grant_req),
    .rx_grant_rsp(rx_grant_rsp),
    .rx_valid(rx_valid),
    .rx_header(rx_header),
    .rx_data(rx_data),
    .tx_valid(tx_valid),
    .tx_header(tx_header),
    .tx_data(tx_data),
    .tx_credit_req(tx_credit_req),
    .tx_credit_rsp(tx_credit_rsp),
    .cfg_replay_timeout(16'h0400),
    .cfg_dest_limit(5'h10),
    .cfg_down_limit(4'h8),
    .status_select(3'd0),
    .status_data(status_data)
  );

  // far end and lanes, with no PHY latency, skew or faults
  link_board board;
  link_endpoint partner;
  link_lane_channel to_dut;
  link_lane_channel from_dut;

  int cycle = 0;
  int watchdog_cycles = 20000;
  bit running = 0;
  int rounds = 8;
  int grant_wait = 0;

  // clock
  initial begin
    real high_ns;
    lane_rx_data = IDLE_WORD;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      link_report::error($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
      finish_bench();
    end
  end

  // The bench acts at the falling edge of clk_core, as the top bench does: it takes the outputs
  // held at the rising edge just passed and drives the inputs for the next one.
  always @(negedge clk_core) begin
    if (running) begin
      bench_cycle();
    end
  end

  // frames on the lane input, timed from word 6 on the latest lane
  typedef struct {
    int serial;
    link_frame_t frame;
    bit [3:0] lanes;
    int last_word;
  } timed_frame_t;

  timed_frame_t building;
  timed_frame_t on_lanes[$];
  timed_frame_t arrived[2][$];
  int latencies[$];
  int classes[$];
  int class_count[2];
  int spread[int];

  // one load of the top's fabric open at a time
  bit load_open = 0;
  fabric_header_t load_header;

  function automatic void lane_word(logic [63:0] word, int serial, int index);
    timed_frame_t timed;
    if (serial >= 0 && index == 1) begin
      building.serial = serial;
      building.frame = '0;
      building.frame.header = word;
      building.lanes = 4'b0000;
      building.last_word = -1;
    end
    if (serial >= 0 && serial == building.serial && index >= 2 && index <= 5) begin
      building.frame.data[64*(index - 2) +: 64] = word;
      if (index == 5 && building.frame.header.opcode >= OP_LOAD && building.frame.header.opcode <= OP_ERROR_RSP) begin
        on_lanes.push_back(building);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      foreach (on_lanes[i]) begin
        if (to_dut.lane_serial(lane) == on_lanes[i].serial && to_dut.lane_index(lane) == 6) begin
          on_lanes[i].lanes[lane] = 1'b1;
          on_lanes[i].last_word = cycle;
        end
      end
    end
    while (on_lanes.size() > 0 && on_lanes[0].lanes == 4'hF) begin
      timed = on_lanes.pop_front();
      arrived[is_response_op(timed.frame.header.opcode) ? 1 : 0].push_back(timed);
    end
  endfunction

  // receive bus beat against the oldest frame of its class
  function automatic void receive_beat();
    fabric_header_t header;
    timed_frame_t timed;
    int class_index;
    bit same;
    int latency;
    header = rx_header;
    class_index = is_response_op(header.opcode) ? 1 : 0;
    if (arrived[class_index].size() == 0) begin
      link_report::error($sformatf("rx_valid with beat %h and no frame of its class on the lanes", header));
      return;
    end
    timed = arrived[class_index].pop_front();
    same = header.opcode == timed.frame.header.opcode && rx_data == timed.frame.data && header.reserved == 1'b0;
    if (class_index == 0) begin
      same = same && header.node == {5'b00000, timed.frame.header.dest} && header.tag == timed.frame.header.tag &&
             header.addr == timed.frame.header.addr;
    end else begin
      same = same && load_open && header.node == load_header.node && header.tag == load_header.tag;
      load_open = 0;
    end
    if (!same) begin
      link_report::error($sformatf("rx beat %h is not the frame %h", header, timed.frame.header));
    end
    latency = cycle - timed.last_word;
    latencies.push_back(latency);
    classes.push_back(class_index);
    class_count[class_index]++;
    if (spread.exists(latency)) begin
      spread[latency]++;
    end else begin
      spread[latency] = 1;
    end
  endfunction

  // The top's side grants from a register loaded from the pending flags, so a grant reaches the
  // pins in the cycle after the flag is first seen. A flag does not yet show the grant on the
  // pins, which is masked, so that no class is granted in two consecutive cycles.
  logic next_grant_req = 1'b0;
  logic next_grant_rsp = 1'b0;
  bit prefer_response = 0;
  int grant_hold = 0;

  function automatic void grant_cycle();
    bit request_ok;
    bit response_ok;
    rx_grant_req = next_grant_req;
    rx_grant_rsp = next_grant_rsp;
    next_grant_req = 1'b0;
    next_grant_rsp = 1'b0;
    request_ok = rx_pending_req === 1'b1 && !rx_grant_req;
    response_ok = rx_pending_rsp === 1'b1 && !rx_grant_rsp;
    if (!request_ok && !response_ok) begin
      grant_hold = -1;
      return;
    end
    // a late grant, drawn afresh for each pending flag, for the bench's own failing case
    if (grant_hold < 0) begin
      grant_hold = $urandom_range(grant_wait, 0);
    end
    if (grant_hold > 0) begin
      grant_hold--;
      return;
    end
    if (response_ok && (!request_ok || prefer_response)) begin
      next_grant_rsp = 1'b1;
      prefer_response = 0;
    end else begin
      next_grant_req = 1'b1;
      prefer_response = 1;
    end
    grant_hold = -1;
  endfunction

  // request credits, usable 3 cycles after their pulse; only loads are sent
  int credit_from[$];
  bit send_load = 0;
  logic [27:0] load_addr = 28'h0100000;
  logic [6:0] load_tag = 7'h40;

  function automatic void transmit_cycle();
    fabric_header_t header;
    if (tx_credit_req === 1'b1) begin
      credit_from.push_back(cycle + 3);
    end
    tx_valid = 1'b0;
    if (send_load && credit_from.size() > 0 && credit_from[0] <= cycle) begin
      void'(credit_from.pop_front());
      header = '0;
      header.opcode = OP_LOAD;
      header.node = {3'b000, 2'b00, 3'(load_tag)};
      header.tag = load_tag;
      load_addr = load_addr + 28'd1;
      header.addr = load_addr;
      tx_header = header;
      tx_data = '0;
      tx_valid = 1'b1;
      load_header = header;
      load_open = 1;
      load_tag = load_tag + 7'd1;
      send_load = 0;
    end
  endfunction

  function automatic void bench_cycle();
    logic [63:0] arrived_word;
    logic [63:0] word;
    int serial;
    int index;
    if (rx_valid === 1'b1) begin
      receive_beat();
    end
    grant_cycle();
    transmit_cycle();
    arrived_word = from_dut.step(lane_tx_data, -1, -1);
    word = partner.step(arrived_word, cycle, serial, index);
    lane_rx_data = to_dut.step(word, serial, index);
    lane_word(word, serial, index);
  endfunction

  // steps
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_timed(int expected, string step);
    int waited;
    waited = 0;
    while (latencies.size() < expected || on_lanes.size() > 0 || arrived[0].size() > 0 || arrived[1].size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 400) begin
        link_report::error($sformatf("%s: %0d of %0d frames timed after %0d cycles", step, latencies.size(), expected,
                                     waited));
        return;
      end
    end
    wait_cycles(2 * SLOT_WORDS);
  endtask

  task automatic far_request(int load_percent);
    int expected;
    expected = latencies.size() + 1;
    partner.gen_load_percent = load_percent;
    partner.gen_remaining = 1;
    partner.gen_enable = 1;
    wait_timed(expected, load_percent == 0 ? "timed store" : "timed load");
    partner.gen_enable = 0;
  endtask

  task automatic local_load();
    int expected;
    expected = latencies.size() + 1;
    send_load = 1;
    wait_timed(expected, "timed response");
  endtask

  // reset as the top's synchronizer gives it: asserted at once, released just after a rising
  // edge two edges after the core reset pin
  task automatic reset_port();
    #0.5;
    rst_n = 1'b0;
    running = 1;
    repeat (RESET_CORE_MIN_CYCLES) @(negedge clk_core);
    repeat (2) @(posedge clk_core);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic run();
    int waited;
    reset_port();
    waited = 0;
    while (!(partner.state == STATE_UP && partner.peer_up_seen)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 3000) begin
        link_report::error($sformatf("link not up after %0d cycles: %s", waited, partner.describe()));
        return;
      end
    end
    wait_cycles(200);
    for (int round = 0; round < rounds; round++) begin
      far_request(0);
      far_request(100);
      local_load();
    end
  endtask

  // Responses wait for the ledger's lookup and requests do not, so each class has its own count.
  task automatic finish_bench();
    string text;
    int worst[2];
    int differ[2];
    worst[0] = -1;
    worst[1] = -1;
    differ[0] = 0;
    differ[1] = 0;
    foreach (latencies[i]) begin
      if (worst[classes[i]] >= 0 && latencies[i] != worst[classes[i]]) begin
        differ[classes[i]]++;
      end
      if (latencies[i] > worst[classes[i]]) begin
        worst[classes[i]] = latencies[i];
      end
    end
    if (class_count[0] == 0 || class_count[1] == 0) begin
      link_report::error($sformatf("%0d request and %0d response frames timed, none may be missing", class_count[0],
                                   class_count[1]));
    end
    if (differ[0] > 0 || differ[1] > 0) begin
      link_report::error($sformatf("the frames of a class took different times from the lane input to rx_valid (%0d requests, %0d responses differ)",
                                   differ[0], differ[1]));
    end
    if (worst[0] >= 0 && worst[1] >= 0) begin
      text = "";
      foreach (spread[latency]) begin
        text = {text, $sformatf(" %0d at %0d,", spread[latency], latency)};
      end
      link_report::note($sformatf("lane to rx_valid: %0d requests at %0d, %0d responses at %0d, all frames%s",
                                  class_count[0], worst[0], class_count[1], worst[1], text));
      $display("FIGURE partition_lane_to_rx_valid_cycles %0d", worst[0] > worst[1] ? worst[0] : worst[1]);
      $display("FIGURE partition_lane_to_rx_valid_request_cycles %0d", worst[0]);
      $display("FIGURE partition_lane_to_rx_valid_response_cycles %0d", worst[1]);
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
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("grant_wait=%d", grant_wait));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    class_count[0] = 0;
    class_count[1] = 0;
    building.serial = -1;
    board = new();
    partner = new(0, 0, "far end", board);
    to_dut = new();
    from_dut = new();
    partner.reset();
    run();
    finish_bench();
  end
endmodule
