  // lane conditions at the limits: largest PHY latency both ways, skews up to the largest accepted
  task automatic lanes_at_limits();
    int pattern[PORTS][4] = '{'{0, 6, 3, 1}, '{6, 0, 2, 4}, '{1, 1, 6, 0}, '{3, 5, 0, 6}};
    for (int port = 0; port < PORTS; port++) begin
      to_dut[port].latency = MAX_PHY_LATENCY;
      from_dut[port].latency = MAX_PHY_LATENCY;
      for (int lane = 0; lane < 4; lane++) begin
        to_dut[port].skew[lane] = (pattern[port][lane] * MAX_SKEW_WORDS) / 6;
      end
    end
  endtask

  int route_loads[PORTS][DESTS];

  task automatic count_route_loads();
    for (int port = 0; port < PORTS; port++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        route_loads[port][dest] = 0;
      end
    end
  endtask

  // sustained traffic, all four ports, both directions
  task automatic test_workload();
    real worst;
    real mixed;
    lanes_at_limits();
    start();
    counter_base();

    // loads and stores alternate on every port and both fabrics answer after fixed delays, so that
    // every port carries the same mix at the same pace
    requester.paired = 1;
    requester.alternate = 1;
    responder.delay_min = 4;
    responder.delay_max = 4;
    for (int port = 0; port < PORTS; port++) begin
      partners[port].gen_alternate = 1;
      partners[port].rsp_delay_min = 6;
      partners[port].rsp_delay_max = 6;
    end
    traffic(0, 50, 50);
    measure_rates(4'hF, 400, 2000, 1, 1, worst, "workload");
    $display("FIGURE frame_interval_cycles %0.2f", worst);
    expect_rate(worst, 8.0, "sustained workload");

    // loads and stores drawn at random: the mix moves between ports, and the beat at the head of
    // fab_in_req waits for its own port's queue
    requester.alternate = 0;
    responder.delay_min = 1;
    responder.delay_max = 8;
    for (int port = 0; port < PORTS; port++) begin
      partners[port].gen_alternate = 0;
      partners[port].rsp_delay_min = 2;
      partners[port].rsp_delay_max = 12;
    end
    measure_rates(4'hF, 200, 2000, 1, 1, mixed, "random mix");
    $display("FIGURE mixed_frame_interval_cycles %0.2f", mixed);
    drain(3000, "workload");
    counter_check(4'hF, "workload", 1);
    check_pool_idle("workload");
    for (int port = 0; port < PORTS; port++) begin
      if (partners[port].stat_requests_done == 0 || partners[port].stat_responses_done == 0) begin
        link_report::error($sformatf("workload: port %0d carried no loads or no responses", port));
      end
    end
    link_report::note($sformatf("workload: %0d local loads (%0d with data), %0d local stores, %0d requests to fab_out_req",
                                board.local_loads, board.responses_data, board.local_stores,
                                board.fabric_requests));
  endtask

  // the sustained workload with each request beat offered to a port drawn at random
  task automatic test_random_order();
    real worst;
    real bound;
    lanes_at_limits();
    start();
    counter_base();

    requester.paired = 0;
    requester.alternate = 1;
    responder.delay_min = 4;
    responder.delay_max = 4;
    for (int port = 0; port < PORTS; port++) begin
      partners[port].gen_alternate = 1;
      partners[port].rsp_delay_min = 6;
      partners[port].rsp_delay_max = 6;
    end
    traffic(0, 50, 50);
    measure_rates(4'hF, 400, 2000, 1, 1, worst, "random order");
    $display("FIGURE random_order_frame_interval_cycles %0.2f", worst);

    // worst of +verilator+seed+1 to 3000 (10.89) rounded up to a quarter cycle
    bound = 11.00;
    void'($value$plusargs("random_order_bound=%f", bound));
    expect_rate(worst, bound, "random port order");

    drain(3000, "random order");
    counter_check(4'hF, "random order", 1);
    check_pool_idle("random order");
    for (int port = 0; port < PORTS; port++) begin
      if (partners[port].stat_requests_done == 0 || partners[port].stat_responses_done == 0) begin
        link_report::error($sformatf("random order: port %0d carried no loads or no responses", port));
      end
    end

    // the sustained workload over many starts rides on this run, since the sign-off takes twelve runs at most
    if ($test$plusargs("starts")) begin
      test_starts();
    end
  endtask

  // sustained workload over many link starts
  // Each far end holds its transmitter for a random number of cycles before its first init, so
  // that the links come up at different cycles. Traffic begins only once all four are up, so the
  // phase of the loads is drawn as well: the first operation of every far end and local port, the
  // port served first on fab_in_req, and 0 to 7 more cycles before the first beat.
  localparam int START_HOLD_MAX = 255;
  localparam int START_DELAY_MAX = 7;
  localparam int START_WINDOW = 2000;
  localparam int START_CYCLES_MAX = 8000;

  real start_worst = 0.0;
  int start_slow = 0;
  int link_up_cycle[PORTS];

  // the cycle after the reset's release at which each far end sees its link up
  task automatic watch_link_ups();
    int released;
    bit all_up;
    for (int port = 0; port < PORTS; port++) begin
      link_up_cycle[port] = -1;
    end
    wait (!rst_core_n);
    wait (rst_core_n);
    released = cycle;
    for (int waited = 0; waited < 4000; waited++) begin
      all_up = 1;
      for (int port = 0; port < PORTS; port++) begin
        if (link_up_cycle[port] < 0 && port_ready(port)) begin
          link_up_cycle[port] = cycle - released;
        end
        all_up &= (link_up_cycle[port] >= 0);
      end
      if (all_up) begin
        return;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic workload_start(int index);
    string step;
    string direction_name[2] = '{"sends", "receives"};
    int hold[PORTS];
    int first_port;
    int delay;
    int requests_before[PORTS];
    int responses_before[PORTS];
    real interval[2];
    int frames[2];
    int span[2];
    real worst;
    step = $sformatf("start %0d", index);
    stop_traffic();

    // after the first start, power-on moves test_mode while clk_core and axi_aclk are both low
    if (reset_acted) begin
      while (axi_aclk !== 1'b0) begin
        @(negedge clk_core);
      end
      #0.1;
      judge = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      to_dut[port] = new();
      from_dut[port] = new();
      partners[port].reset();
      hold[port] = $urandom_range(START_HOLD_MAX);
      partners[port].tx_hold_until = cycle + hold[port];
    end
    lanes_at_limits();
    fork
      watch_link_ups();
    join_none
    start();
    counter_base();

    requester.paired = 1;
    requester.alternate = 1;
    first_port = $urandom_range(PORTS - 1);
    requester.pair_index = 2 * first_port;
    responder.delay_min = 4;
    responder.delay_max = 4;
    for (int port = 0; port < PORTS; port++) begin
      requester.last_load[port] = 1'($urandom_range(1));
      partners[port].gen_alternate = 1;
      partners[port].gen_last_load = 1'($urandom_range(1));
      partners[port].rsp_delay_min = 6;
      partners[port].rsp_delay_max = 6;
      requests_before[port] = partners[port].stat_requests_done;
      responses_before[port] = partners[port].stat_responses_done;
    end
    delay = $urandom_range(START_DELAY_MAX);
    wait_cycles(delay);
    traffic(0, 50, 50);
    for (int port = 0; port < PORTS; port++) begin
      partners[port].measure(cycle + 400, cycle + 400 + START_WINDOW);
    end
    wait_cycles(400 + START_WINDOW + 16);

    // each port's own frames are counted at its far end's receiver, and the far end's at its transmitter
    worst = 0.0;
    for (int port = 0; port < PORTS; port++) begin
      interval[0] = partners[port].rx_interval();
      frames[0] = partners[port].meas_rx_count;
      span[0] = partners[port].meas_rx_last - partners[port].meas_rx_first;
      interval[1] = partners[port].tx_interval();
      frames[1] = partners[port].meas_tx_count;
      span[1] = partners[port].meas_tx_last - partners[port].meas_tx_first;
      for (int direction = 0; direction < 2; direction++) begin
        if (interval[direction] > worst) begin
          worst = interval[direction];
        end
        if (frames[direction] < START_WINDOW / 16) begin
          link_report::error($sformatf("%s: port %0d %s only %0d new frames in %0d cycles", step, port,
                                       direction_name[direction], frames[direction], START_WINDOW));
        end else if (interval[direction] > 8.0) begin
          link_report::error($sformatf("%s: port %0d %s a new frame every %0.3f cycles (%0d frames in %0d cycles%s), above 8",
                                       step, port, direction_name[direction], interval[direction], frames[direction],
                                       span[direction],
                                       direction == 0 ? $sformatf(", control frames %0d", partners[port].meas_rx_control) : ""));
        end
      end
    end
    link_report::note($sformatf("%s: far ends held %0d %0d %0d %0d, links up %0d %0d %0d %0d cycles after the release, port %0d first after %0d cycles, slowest %0.3f cycles per frame",
                                step, hold[0], hold[1], hold[2], hold[3], link_up_cycle[0], link_up_cycle[1],
                                link_up_cycle[2], link_up_cycle[3], first_port, delay, worst));
    if (worst > start_worst) begin
      start_worst = worst;
    end
    if (worst > 8.0) begin
      start_slow++;
    end

    drain(3000, step);
    counter_check(4'hF, step, 1);
    check_pool_idle(step);
    for (int port = 0; port < PORTS; port++) begin
      if (partners[port].stat_requests_done == requests_before[port] ||
          partners[port].stat_responses_done == responses_before[port]) begin
        link_report::error($sformatf("%s: port %0d carried no loads or no responses", step, port));
      end
    end
  endtask

  task automatic test_starts();
    int starts = 80;
    void'($value$plusargs("start_count=%d", starts));
    watchdog_cycles = cycle + starts * START_CYCLES_MAX;
    start_worst = 0.0;
    start_slow = 0;
    for (int index = 0; index < starts; index++) begin
      workload_start(index);
    end
    link_report::note($sformatf("starts: %0d of %0d below one frame per 8 cycles on some port", start_slow, starts));
    $display("FIGURE start_frame_interval_cycles %0.3f", start_worst);
  endtask

  // isolated frames timed from the lane inputs to the fabric outputs
  task automatic wait_timed(int expected, string step);
    int waited;
    waited = 0;
    while (probe_results.size() < expected || lane_probe_waiting() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 400) begin
        link_report::error($sformatf("%s: %0d of %0d frames timed after %0d cycles", step, probe_results.size(),
                                     expected, waited));
        return;
      end
    end
    wait_cycles(2 * SLOT_WORDS);
  endtask

  task automatic timed_far_requests(bit [3:0] ports, int load_percent);
    int expected;
    expected = probe_results.size();
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        partners[port].gen_load_percent = load_percent;
        partners[port].gen_remaining = 1;
        partners[port].gen_enable = 1;
        expected++;
      end
    end
    wait_timed(expected, load_percent == 0 ? "timed stores" : "timed loads");
    for (int port = 0; port < PORTS; port++) begin
      partners[port].gen_enable = 0;
    end
  endtask

  task automatic timed_responses(bit [3:0] ports, int round);
    int expected;
    expected = probe_results.size();
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        requester.force_beat(OP_LOAD, node_for(port, (port + 3 * round) % DESTS), 7'(96 + 4 * (round % 8) + port));
        while (requester.valid) begin
          @(posedge clk_core);
        end
        expected++;
      end
    end
    wait_timed(expected, "timed responses");
  endtask

  // Each far end sends one frame at a time: first one port at a time, then all four at once,
  // where frames that end on the lanes within a slot of each other are reported apart.
  task automatic lane_to_fabric_frames(int rounds);
    lane_probe_start();
    requester.enable = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        timed_far_requests(4'(1 << port), 0);
        timed_far_requests(4'(1 << port), 100);
        timed_responses(4'(1 << port), round);
      end
    end
    for (int round = 0; round < rounds; round++) begin
      timed_far_requests(4'hF, 0);
      timed_far_requests(4'hF, 100);
      timed_responses(4'hF, round);
    end
    lane_probe_finish("lane to fabric");
    drain(2000, "lane to fabric");
  endtask

  task automatic test_fabric_latency();
    start();
    lane_to_fabric_frames(3);
    check_pool_idle("lane to fabric");
  endtask

  // loads to every destination of every port, and route table checks
  task automatic loads_everywhere(string step);
    requester.paired = 0;
    requester.load_percent = 100;
    for (int port = 0; port < PORTS; port++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        requester.force_beat(OP_LOAD, node_for(port, dest), 7'(port * 8 + dest));
        while (requester.valid) begin
          @(posedge clk_core);
        end
      end
    end
    wait_cycles(300);
    if (board.loads.size() != 0) begin
      link_report::error($sformatf("%s: %0d of the loads to every destination unanswered", step,
                                   board.loads.size()));
    end
  endtask

  // one nack sample; returns the latency or -1 when the transmitter was not idle
  task automatic nack_sample(int port, output int latency, input int extra_wait = 0);
    link_endpoint far;
    int waited;
    int nacked;
    int first_slot;
    int latest;
    int replay_pin;
    far = partners[port];
    latency = -1;
    far.hold_tx = 1;
    far.plan_fault(1, FAULT_DROP, 1 << OP_STORE, 0, 0, 0);
    requester.paired = 0;
    requester.port_mask = 4'(1 << port);
    requester.load_percent = 0;
    requester.remaining = 2;
    requester.enable = 1;
    waited = 0;
    while (!far.send_nack) begin
      @(posedge clk_core);
      waited++;
      if (waited > 400) begin
        link_report::error($sformatf("nack probe: port %0d sent no second store", port));
        far.hold_tx = 0;
        requester.enable = 0;
        return;
      end
    end
    requester.enable = 0;
    nacked = int'(far.expected);

    // let a keepalive frame pass so that the transmitter is idle for a while
    first_slot = tx_slot_start[port].size() > 0 ? tx_slot_start[port][$] : -1;
    waited = 0;
    while ((tx_slot_start[port].size() == 0 || tx_slot_start[port][$] == first_slot) && waited < 80) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(9 + extra_wait);
    far.watch_seq = 12'(nacked);
    far.watch_from = cycle;
    far.watch_cycle = -1;
    nack_word6 = -1;
    nack_replay_pin = -1;
    nack_frames = word6_count[port];
    nack_release = cycle;
    far.hold_tx = 0;
    @(posedge clk_core);
    if (far.slot_opcode != OP_CONTROL) begin
      link_report::error($sformatf("nack probe: port %0d far end sent %s instead of the nack", port,
                                   opcode_name(far.slot_opcode)));
    end
    probe_serial[port] = far.slot_serial;
    for (int lane = 0; lane < 4; lane++) begin
      probe_lane_cycle[port][lane] = -1;
    end
    waited = 0;
    while (far.watch_cycle < 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 300) begin
        link_report::error($sformatf("nack probe: port %0d did not replay frame %0d", port, nacked));
        probe_serial[port] = -1;
        far.watch_from = -1;
        return;
      end
    end
    probe_serial[port] = -1;
    far.watch_from = -1;
    latest = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (probe_lane_cycle[port][lane] > latest) begin
        latest = probe_lane_cycle[port][lane];
      end
      if (probe_lane_cycle[port][lane] < 0) begin
        link_report::error($sformatf("nack probe: lane %0d of port %0d never showed word 6", lane, port));
        return;
      end
    end
    replay_pin = far.watch_cycle - from_dut[port].latency;
    foreach (tx_slot_start[port][i]) begin
      if (tx_slot_start[port][i] > latest) begin
        if (tx_slot_start[port][i] != replay_pin) begin
          link_report::note($sformatf("nack probe: port %0d sent another frame at %0d before the replay at %0d",
                                      port, tx_slot_start[port][i], replay_pin));
          return;
        end
        break;
      end
    end
    // the header, one word after the preamble, is the first word read back from the replay buffer
    latency = replay_pin + 1 - latest;
    nack_word6 = latest;
    nack_replay_pin = replay_pin;
    link_report::note($sformatf("nack probe: port %0d latency %0d, skews %0d %0d %0d %0d, phy latency %0d", port,
                                latency, to_dut[port].skew[0], to_dut[port].skew[1], to_dut[port].skew[2],
                                to_dut[port].skew[3], to_dut[port].latency));
  endtask

  // Counter 7 bit 3, replay in progress, around the replay of a nack with the transmitter idle.
  // With word 6 of the nacking frame on the latest lane in cycle L, the nack starts the replay in
  // T = L+4 (Nack to replay), and the framer chooses the slot of the last replayed frame in S,
  // 2 cycles before its preamble is on the lane output. status_data shows the bit from T+2 up to
  // S+5, and a read completing at E returns status_data as held in cycle E-2. For each nack, four
  // reads of the port follow back to back, raised 0 to 5 cycles after L, and together they must
  // have sampled T+1, T+2, S+5 and S+6.
  int replay_read_edge[$];
  logic [31:0] replay_read_data[$];
  bit replay_reads_done = 0;

  task automatic replay_state_reads(int port, int delay);
    logic [31:0] data;
    int edge_cycle;
    while (nack_release < 0 || word6_count[port] == nack_frames) begin
      @(posedge clk_core);
    end
    wait_cycles(delay);
    for (int read = 0; read < 4; read++) begin
      reg_read_timed(REG_STATUS_PORT0 + 12'(4 * port), data, edge_cycle);
      replay_read_edge.push_back(edge_cycle);
      replay_read_data.push_back(data);
    end
    replay_reads_done = 1;
  endtask

  task automatic replay_state_samples();
    int latency;
    int port;
    int replayed;
    int start_seq;
    int last_pin;
    int first;
    int last;
    int sampled;
    int expected;
    int seen[4];
    int waited;
    bit found;
    reg_write(REG_STATUS_SELECT, 32'(STATUS_LINK));
    status_select_now = STATUS_LINK;
    seen = '{0, 0, 0, 0};
    for (int sample = 0; sample < 12; sample++) begin
      port = sample % PORTS;
      replay_read_edge.delete();
      replay_read_data.delete();
      replay_reads_done = 0;
      nack_release = -1;
      fork
        replay_state_reads(port, sample % 6);
      join_none
      start_seq = int'(partners[port].expected);
      nack_sample(port, latency, sample / 6);
      waited = 0;
      while (!replay_reads_done && waited < 400) begin
        @(posedge clk_core);
        waited++;
      end
      if (!replay_reads_done) begin
        link_report::error($sformatf("replay state: reads of port %0d not done", port));
        return;
      end
      wait_cycles(40);
      if (latency < 0 || nack_word6 < 0 || nack_replay_pin != nack_word6 + 7) begin
        link_report::note($sformatf("replay state: port %0d sample %0d left out, the transmitter was not idle", port,
                                    sample));
        continue;
      end
      // every frame from the nacked one to the last sent is replayed back to back
      replayed = int'(12'(partners[port].expected - 12'(start_seq)));
      last_pin = nack_replay_pin + SLOT_WORDS * (replayed - 1);
      found = 0;
      foreach (tx_slot_start[port][i]) begin
        if (tx_slot_start[port][i] == last_pin) begin
          found = 1;
        end
      end
      if (replayed < 1 || !found) begin
        link_report::error($sformatf("replay state: port %0d replayed %0d frames, no slot at %0d", port, replayed,
                                     last_pin));
        continue;
      end
      // T and S in the bench's count of clk_core edges
      first = nack_word6 + 4;
      last = last_pin - 2;
      foreach (replay_read_edge[i]) begin
        sampled = replay_read_edge[i] - 2;
        expected = (sampled >= first + 2 && sampled <= last + 5) ? 1 : 0;
        link_report::note($sformatf("replay state: port %0d T %0d S %0d, read at %0d samples T%0s%0d: %h", port, first,
                                    last, replay_read_edge[i], sampled >= first ? "+" : "-",
                                    sampled >= first ? sampled - first : first - sampled, replay_read_data[i]));
        if (replay_read_edge[i] < 0) begin
          link_report::error($sformatf("replay state: port %0d read not timed", port));
        end else if (replay_read_data[i][3] !== expected[0] || replay_read_data[i][2:0] !== 3'b011 || replay_read_data[i][31:4] !== '0) begin
          link_report::error($sformatf("replay state: port %0d counter 7 reads %h in cycle %0d, T %0d and S %0d, expected bit 3 %0d",
                                       port, replay_read_data[i], sampled, first, last, expected));
        end
        if (sampled == first + 1) seen[0]++;
        if (sampled == first + 2) seen[1]++;
        if (sampled == last + 5) seen[2]++;
        if (sampled == last + 6) seen[3]++;
      end
    end
    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0 || seen[3] == 0) begin
      link_report::error($sformatf("replay state: cycles T+1, T+2, S+5 and S+6 sampled %0d, %0d, %0d and %0d times, each needed",
                                   seen[0], seen[1], seen[2], seen[3]));
    end
  endtask

  // nack to replay latency, replay contents, ack loss
  task automatic test_nack_latency();
    int worst;
    int latency;
    int replays_before[PORTS];
    int replay_seen[PORTS];
    int window_empty[PORTS];
    int samples;
    int waited;
    int sent_before;
    int skews[PORTS][4] = '{'{0, 0, 0, 0}, '{0, 1, 2, 3}, '{6, 0, 6, 0}, '{2, 6, 1, 4}};
    for (int port = 0; port < PORTS; port++) begin
      to_dut[port].latency = port + 1;
      from_dut[port].latency = 4 - port;
      for (int lane = 0; lane < 4; lane++) begin
        to_dut[port].skew[lane] = (skews[port][lane] * MAX_SKEW_WORDS) / 6;
      end
      partners[port].replay_timeout = 4000;
    end
    start(65535);
    worst = -1;
    samples = 0;
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        nack_sample(port, latency);
        wait_cycles(60);
        if (latency >= 0) begin
          samples++;
          if (latency > worst) begin
            worst = latency;
          end
        end
      end
    end
    drain(2000, "nack probes");
    if (samples < 4) begin
      link_report::error($sformatf("nack probe: only %0d of 8 samples had the transmitter idle", samples));
    end
    $display("FIGURE nack_replay_cycles %0d", worst);
    if (worst > 11) begin
      link_report::error($sformatf("nack to replay latency %0d cycles, above 11", worst));
    end
    replay_state_samples();

    // a replay long after the first copy carries fresh ack and credit fields
    reg_write(REG_REPLAY_TIMEOUT, 32'd480);
    for (int port = 0; port < PORTS; port++) begin
      partners[port].held_ack = partners[port].expected[5:0];
      partners[port].ack_hold = 1;
    end
    requester.port_mask = 4'hF;
    requester.paired = 1;
    requester.load_percent = 30;
    requester.remaining = 12;
    requester.enable = 1;
    for (int port = 0; port < PORTS; port++) begin
      partners[port].gen_load_percent = 30;
      partners[port].gen_remaining = 40;
      partners[port].gen_enable = 1;
    end
    wait_cycles(600);
    for (int port = 0; port < PORTS; port++) begin
      partners[port].ack_hold = 0;
    end
    requester.remaining = -1;
    drain(3000, "late replay");
    for (int port = 0; port < PORTS; port++) begin
      if (partners[port].stat_rx_replays == 0) begin
        link_report::error($sformatf("late replay: port %0d replayed nothing after the replay timeout", port));
      end
    end

    // The ack of the last frame is lost and the far end replays it at once. The duplicate must
    // bring the current ack in the next header, well before the 64-cycle control repeat.
    for (int port = 0; port < PORTS; port++) begin
      replays_before[port] = partners[port].stat_replays;
      replay_seen[port] = -1;
      window_empty[port] = -1;
      partners[port].replay_timeout = 6;
      partners[port].plan_fault(1, FAULT_DROP, 1 << OP_CONTROL, 0, 0, 0);
      partners[port].gen_load_percent = 0;
      partners[port].gen_remaining = 1;
      partners[port].gen_enable = 1;
    end
    for (waited = 0; waited < 300; waited++) begin
      @(posedge clk_core);
      for (int port = 0; port < PORTS; port++) begin
        if (replay_seen[port] < 0 && partners[port].stat_replays != replays_before[port]) begin
          replay_seen[port] = cycle;
        end
        if (replay_seen[port] >= 0 && window_empty[port] < 0 && partners[port].window_count() == 0) begin
          window_empty[port] = cycle;
        end
      end
    end
    worst = -1;
    for (int port = 0; port < PORTS; port++) begin
      partners[port].replay_timeout = 1024;
      if (replay_seen[port] < 0) begin
        link_report::error($sformatf("lost ack: far end %0d never replayed its frame", port));
      end else if (window_empty[port] < 0) begin
        link_report::error($sformatf("lost ack: port %0d never acknowledged the replayed frame", port));
      end else if (window_empty[port] - replay_seen[port] > worst) begin
        worst = window_empty[port] - replay_seen[port];
      end
    end
    $display("FIGURE duplicate_ack_cycles %0d", worst);
    if (worst > 48) begin
      link_report::error($sformatf("lost ack: the ack came %0d cycles after the replay, as if only by the control repeat",
                                   worst));
    end
    drain(2000, "lost ack");
    read_status(STATUS_REPLAYS);
    for (int port = 0; port < PORTS; port++) begin
      if (status_value[port] == 0) begin
        link_report::error($sformatf("port %0d counted no replays after nacks", port));
      end
    end
  endtask

  // all stores, one-way stores, far fabric stalled past the replay timeout
  task automatic test_stores();
    real worst;
    real one_way;
    real direction;
    int restarts_before[PORTS];
    lanes_at_limits();
    start();
    traffic(0, 0, 0);
    measure_rates(4'hF, 300, 1500, 1, 1, worst, "all stores");
    $display("FIGURE store_interval_cycles %0.2f", worst);
    expect_rate(worst, 8.0, "all-store workload");
    drain(3000, "all stores");

    requester.load_percent = 0;
    requester.enable = 1;
    measure_rates(4'hF, 300, 1200, 0, 1, one_way, "stores toward the far ends");
    drain(3000, "one-way stores out");
    for (int port = 0; port < PORTS; port++) begin
      partners[port].gen_load_percent = 0;
      partners[port].gen_enable = 1;
    end
    measure_rates(4'hF, 300, 1200, 1, 0, direction, "stores from the far ends");
    drain(3000, "one-way stores in");
    if (direction > one_way) begin
      one_way = direction;
    end
    $display("FIGURE one_way_store_interval_cycles %0.2f", one_way);
    expect_rate(one_way, 8.0, "one-way stores");

    // far fabric stalls longer than the replay timeout
    reg_write(REG_REPLAY_TIMEOUT, 32'd64);
    read_status(STATUS_REPLAYS);
    for (int port = 0; port < PORTS; port++) begin
      restarts_before[port] = board.restarts[port];
      tx_new_base[port] = status_value[port];
      partners[port].drain_hold_until = cycle + 400;
    end
    requester.load_percent = 0;
    requester.enable = 1;
    wait_cycles(500);
    measure_rates(4'hF, 100, 800, 0, 1, worst, "stores after the far fabric stall");
    expect_rate(worst, 8.0, "stores after the far fabric stall");
    drain(3000, "far fabric stall");
    request_sink.hold_until = cycle + 400;
    for (int port = 0; port < PORTS; port++) begin
      partners[port].gen_load_percent = 0;
      partners[port].gen_enable = 1;
    end
    wait_cycles(500);
    measure_rates(4'hF, 100, 800, 1, 0, worst, "stores after the local fabric stall");
    expect_rate(worst, 8.0, "stores after the local fabric stall");
    drain(3000, "local fabric stall");
    for (int port = 0; port < PORTS; port++) begin
      if (board.restarts[port] != restarts_before[port]) begin
        link_report::error($sformatf("fabric stall: link %0d restarted", port));
      end
    end
    read_status(STATUS_REPLAYS);
    for (int port = 0; port < PORTS; port++) begin
      if (status_value[port] != tx_new_base[port]) begin
        link_report::error($sformatf("fabric stall: port %0d replayed %0d times although every frame was acknowledged",
                                     port, status_value[port] - tx_new_base[port]));
      end
    end
  endtask

  // all responses; back-to-back loads and responses on one destination
  task automatic test_responses();
    real worst;
    int answered_before;
    lanes_at_limits();
    start();
    for (int port = 0; port < PORTS; port++) begin
      partners[port].rsp_delay_min = 0;
      partners[port].rsp_delay_max = 2;
    end
    requester.paired = 1;
    traffic(0, 100, 0);
    measure_rates(4'hF, 400, 1500, 1, 0, worst, "all responses");
    $display("FIGURE response_interval_cycles %0.2f", worst);
    expect_rate(worst, 8.0, "all-response workload");
    drain(3000, "all responses");
    check_pool_idle("all responses");

    // Allocate and retire on one destination word in adjacent cycles. Loads leave and responses
    // arrive on slot boundaries, so the lane delays are stepped to move one grid against the other.
    for (int phase = 0; phase < 8; phase++) begin
      int limit;
      limit = 2 + phase % 2;
      reg_write(REG_DEST_LIMIT, 32'(limit));
      for (int port = 0; port < PORTS; port++) begin
        to_dut[port].latency = phase % (MAX_PHY_LATENCY + 1);
        from_dut[port].latency = (phase + port) % (MAX_PHY_LATENCY + 1);
        for (int lane = 0; lane < 4; lane++) begin
          to_dut[port].skew[lane] = (lane == 3) ? (phase / 2) % (MAX_SKEW_WORDS + 1) : 0;
        end
        partners[port].rsp_delay_min = 0;
        partners[port].rsp_delay_max = 1;
        partners[port].reset();
      end
      wait_links(4'hF, 3000, $sformatf("one destination, phase %0d", phase));
      answered_before = board.responses_data;
      requester.paired = 1;
      requester.dest_mask = 8'(1 << phase);
      requester.load_percent = 100;
      requester.enable = 1;
      for (int port = 0; port < PORTS; port++) begin
        partners[port].gen_dest_mask = 8'(1 << phase);
        partners[port].gen_load_percent = 50;
        partners[port].gen_enable = 1;
      end
      wait_cycles(300);
      drain(2000, $sformatf("one destination, phase %0d", phase));
      if (board.responses_data - answered_before < 12) begin
        link_report::error($sformatf("one destination, phase %0d: only %0d loads answered in 300 cycles", phase,
                                     board.responses_data - answered_before));
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      link_report::note($sformatf("one destination: port %0d had at most %0d loads open at one destination", port,
                                  partners[port].stat_max_near_outstanding));
    end
    requester.dest_mask = 8'hFF;
    for (int port = 0; port < PORTS; port++) begin
      partners[port].gen_dest_mask = 8'hFF;
    end
    reg_write(REG_DEST_LIMIT, 32'd16);
    check_pool_idle("one destination");
  endtask

  // lane errors on each frame kind, drops at full buffers, then the request rate
  task automatic test_lane_errors();
    real worst;
    int restarts_before[PORTS];
    int corrupt_before[PORTS];
    int crc_base[PORTS];
    int drops_base[PORTS];
    int response_drops;
    for (int port = 0; port < PORTS; port++) begin
      to_dut[port].latency = 2;
      from_dut[port].latency = 2;
    end
    start(256);
    read_status(STATUS_RX_CRC);
    for (int port = 0; port < PORTS; port++) begin
      crc_base[port] = status_value[port];
      corrupt_before[port] = partners[port].stat_sent_corrupt;
    end

    // one-way requests: the far ends return credit in control frames, some of them lost
    for (int port = 0; port < PORTS; port++) begin
      partners[port].plan_fault(0, FAULT_CORRUPT, 1 << OP_CONTROL, 2, 1, port);
      partners[port].plan_fault(0, FAULT_CORRUPT, 1 << OP_CONTROL, 1, 1, 3 - port);
      partners[port].plan_fault(0, FAULT_DROP, 1 << OP_CONTROL, 1, 0, 0);
      partners[port].plan_fault(0, FAULT_CORRUPT, 1 << OP_LOAD_RSP, 2, 5, 0);
      partners[port].plan_fault(0, FAULT_DROP, 1 << OP_LOAD_RSP, 3, 0, 0);
      partners[port].plan_fault(1, FAULT_CORRUPT, 1 << OP_STORE, 2, 0, 0);
      partners[port].plan_fault(1, FAULT_DROP, 1 << OP_LOAD, 3, 0, 0);
    end
    requester.paired = 1;
    requester.load_percent = 50;
    requester.enable = 1;
    wait_cycles(1000);
    stop_traffic();
    wait_cycles(200);

    // three CRC failures in a row keep the lock, a fourth drops it
    for (int port = 0; port < PORTS; port++) begin
      restarts_before[port] = partners[port].stat_restarts;
    end
    traffic(100, 50, 50);
    for (int port = 0; port < PORTS; port++) begin
      repeat (3) partners[port].plan_fault(0, FAULT_CORRUPT, 'h3E, 0, 3, port);
    end
    wait_cycles(200);
    for (int port = 0; port < PORTS; port++) begin
      if (partners[port].stat_restarts != restarts_before[port]) begin
        link_report::error($sformatf("lane errors: port %0d restarted after three CRC failures in a row", port));
      end
    end
    board.link_restart(0, 0);
    repeat (4) partners[0].plan_fault(0, FAULT_CORRUPT, 'h3E, 0, 3, 0);
    for (int waited = 0; waited < 400 && partners[0].stat_restarts == restarts_before[0]; waited++) begin
      @(posedge clk_core);
    end
    if (partners[0].stat_restarts == restarts_before[0]) begin
      link_report::error("lane errors: port 0 kept its lock after four CRC failures in a row");
    end
    wait_links(4'hF, 3000, "after four CRC failures");
    drain(4000, "CRC failures in a row");
    credit_from_bad_frame();

    // both ways: numbered frames lost, a store sent 2048 numbers away from its own, and the near
    // end's control frames
    for (int port = 0; port < PORTS; port++) begin
      partners[port].plan_fault(0, FAULT_RENUMBER, 1 << OP_STORE, 1, 0, 0);
      partners[port].plan_fault(0, FAULT_CORRUPT, 1 << OP_STORE, 3, 2 + port, 1);
      partners[port].plan_fault(0, FAULT_CORRUPT, 1 << OP_LOAD, 4, 6, 1);
      partners[port].plan_fault(0, FAULT_DROP, 1 << OP_STORE, 6, 0, 0);
      partners[port].plan_fault(1, FAULT_CORRUPT, 1 << OP_LOAD_RSP, 1, 0, 0);
      partners[port].plan_fault(1, FAULT_DROP, 1 << OP_STORE, 4, 0, 0);
    end
    traffic(1000, 50, 50);
    for (int port = 0; port < PORTS; port++) begin
      partners[port].plan_fault(1, FAULT_CORRUPT, 1 << OP_CONTROL, 0, 0, 0);
      partners[port].plan_fault(1, FAULT_DROP, 1 << OP_CONTROL, 1, 0, 0);
    end
    stop_traffic();
    for (int port = 0; port < PORTS; port++) begin
      partners[port].gen_load_percent = 0;
      partners[port].gen_remaining = 20;
      partners[port].gen_enable = 1;
    end
    wait_cycles(400);
    drain(4000, "lane faults");
    for (int port = 0; port < PORTS; port++) begin
      partners[port].gen_remaining = -1;
      foreach (partners[port].tx_faults[i]) begin
        link_report::error($sformatf("lane errors: port %0d never sent a frame for the fault on opcodes %b",
                                     port, partners[port].tx_faults[i].opcode_mask));
      end
      foreach (partners[port].rx_faults[i]) begin
        link_report::error($sformatf("lane errors: port %0d never received a frame for the fault on opcodes %b",
                                     port, partners[port].rx_faults[i].opcode_mask));
      end
    end
    read_status(STATUS_RX_CRC);
    for (int port = 0; port < PORTS; port++) begin
      if (status_value[port] - crc_base[port] != partners[port].stat_sent_corrupt - corrupt_before[port]) begin
        link_report::error($sformatf("lane errors: port %0d counted %0d CRC errors, %0d frames were corrupted", port,
                                     status_value[port] - crc_base[port],
                                     partners[port].stat_sent_corrupt - corrupt_before[port]));
      end
    end
    read_status(STATUS_NACKS);
    for (int port = 0; port < PORTS; port++) begin
      if (status_value[port] == 0) begin
        link_report::error($sformatf("lane errors: port %0d counted no nacks", port));
      end
    end

    // responses dropped at a full response buffer while fab_out_rsp stalls
    read_status(STATUS_DROPS);
    for (int port = 0; port < PORTS; port++) begin
      drops_base[port] = status_value[port];
    end
    response_sink.hold_until = cycle + 400;
    requester.paired = 1;
    requester.load_percent = 100;
    requester.enable = 1;
    wait_cycles(500);
    stop_traffic();
    drain(4000, "full response buffers");
    read_status(STATUS_DROPS);
    response_drops = 0;
    for (int port = 0; port < PORTS; port++) begin
      response_drops += status_value[port] - drops_base[port];
      drops_base[port] = status_value[port];
    end
    if (response_drops == 0) begin
      link_report::error("lane errors: no response frame was dropped at a full response buffer");
    end

    // requests beyond the link credits, dropped at a full request buffer
    partners[1].ignore_credits = 1;
    partners[1].gen_load_percent = 0;
    partners[1].gen_enable = 1;
    request_sink.hold_until = cycle + 150;
    wait_cycles(300);
    partners[1].ignore_credits = 0;
    drain(4000, "request overrun");
    read_status(STATUS_DROPS);
    if (status_value[1] == drops_base[1]) begin
      link_report::error("lane errors: port 1 counted no request frames dropped at a full buffer");
    end

    // random bit errors
    for (int port = 0; port < PORTS; port++) begin
      to_dut[port].error_per_million = 3000;
      from_dut[port].error_per_million = 3000;
    end
    traffic(1200, 50, 50);
    for (int port = 0; port < PORTS; port++) begin
      to_dut[port].error_per_million = 0;
      from_dut[port].error_per_million = 0;
    end
    wait_links(4'hF, 3000, "after bit errors");
    drain(5000, "bit errors");

    // every credit came back: requests flow at full rate both ways
    for (int port = 0; port < PORTS; port++) begin
      if (partners[port].link_credits != REQUEST_SLOTS) begin
        link_report::error($sformatf("lane errors: far end %0d holds %0d link credits at rest", port,
                                     partners[port].link_credits));
      end
    end
    traffic(0, 0, 0);
    measure_rates(4'hF, 200, 1200, 1, 1, worst, "requests after lane errors");
    $display("FIGURE recovered_request_interval_cycles %0.2f", worst);
    expect_rate(worst, 8.0, "requests after lane errors");
    drain(3000, "after lane errors");
    check_pool_idle("lane errors");
    status_counter_carries();
  endtask

  // Status counters carried into their upper segments: ports 1 to 3 receive back-to-back frames
  // with a good CRC and a reserved opcode until counters 0 and 2 pass 65,535, while port 0 sends
  // stores with REPLAY_TIMEOUT at 1, so that each store is replayed until its ack arrives, until
  // counter 4 passes 32,767. Counter 4 must lie between the replayed copies that far end 0
  // received and that number plus the new frames, since an ack can cancel a replay before its
  // first frame leaves. The run ends here, with ports 1 to 3 left to lose their lock.
  task automatic status_counter_carries();
    link_frame_t frame;
    logic [31:0] crc;
    int counter_base[3][PORTS];
    int selects[3] = '{STATUS_RX_GOOD, STATUS_RX_CRC, STATUS_REPLAYS};
    int duplicates_base;
    int new_base;
    int duplicates;
    int new_frames;
    int replays;
    int waited;
    int far_frames[PORTS];
    int expected;
    int carry_frames = 65536 + 8;
    int carry_replays = 32768 + 8;
    void'($value$plusargs("carry_frames=%d", carry_frames));
    void'($value$plusargs("carry_replays=%d", carry_replays));
    hold_partners(1);
    wait_cycles(30);
    for (int side = 0; side < 3; side++) begin
      read_status(selects[side]);
      counter_base[side] = status_value;
    end
    duplicates_base = partners[0].stat_rx_dup;
    new_base = partners[0].stat_rx_new;

    // a control frame from each far end just before, so that the lock holds without the far ends
    for (int port = 0; port < PORTS; port++) begin
      far_frames[port] = word6_count[port];
    end
    hold_partners(0);
    waited = 0;
    while ((word6_count[1] == far_frames[1] || word6_count[2] == far_frames[2] || word6_count[3] == far_frames[3]) &&
           waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    hold_partners(1);
    wait_cycles(12);
    frame = '0;
    frame.header.opcode = 4'hF;
    crc = link_crc::of_frame(frame);
    @(negedge clk_core);
    for (int port = 1; port < PORTS; port++) begin
      for (int index = 0; index < SLOT_WORDS; index++) begin
        lane_pattern[port][index] = slot_word(frame, crc, index);
      end
      lane_pattern_start[port] = cycle + 2;
      lane_pattern_frames[port] = 0;
      lane_override[port] = 2;
    end
    partners[0].hold_tx = 0;
    reg_write(REG_DOWN_LIMIT, 32'd15);
    reg_write(REG_REPLAY_TIMEOUT, 32'd1);
    requester.paired = 0;
    requester.port_mask = 4'b0001;
    requester.load_percent = 0;
    requester.enable = 1;
    watchdog_cycles = cycle + 8 * carry_frames + 20000;
    while (lane_pattern_frames[1] < carry_frames - counter_base[1][1] ||
           partners[0].stat_rx_dup - duplicates_base < carry_replays - counter_base[2][0]) begin
      wait_cycles(1000);
    end

    // settle port 0, then stop the frames at a slot boundary
    stop_traffic();
    waited = 0;
    while (!everything_idle(4'b0001) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    reg_write(REG_REPLAY_TIMEOUT, 32'd1024);
    while ((cycle - lane_pattern_start[1]) % SLOT_WORDS != SLOT_WORDS - 1) begin
      @(negedge clk_core);
    end
    for (int port = 1; port < PORTS; port++) begin
      lane_script[port].delete();
      lane_override[port] = 1;
    end
    wait_cycles(20);

    for (int side = 0; side < 2; side++) begin
      read_status(selects[side]);
      for (int port = 1; port < PORTS; port++) begin
        expected = counter_base[side][port] + lane_pattern_frames[port];
        if (side == 0) begin
          expected += word6_count[port] - far_frames[port];
        end
        if (status_value[port] != expected) begin
          link_report::error($sformatf("counter carries: port %0d counter %0d reads %h, expected %h", port,
                                       selects[side], status_value[port], expected));
        end
      end
    end
    read_status(STATUS_REPLAYS);
    duplicates = partners[0].stat_rx_dup - duplicates_base;
    new_frames = partners[0].stat_rx_new - new_base;
    replays = status_value[0] - counter_base[2][0];
    link_report::note($sformatf("counter carries: %0d reserved frames on ports 1 to 3, port 0 counted %0d replays, far end 0 received %0d copies of %0d stores",
                                lane_pattern_frames[1], replays, duplicates, new_frames));
    if (replays < duplicates || replays > duplicates + new_frames) begin
      link_report::error($sformatf("counter carries: port 0 counter 4 reads %h, from %0d replayed copies of %0d frames",
                                   status_value[0], duplicates, new_frames));
    end
  endtask

  // A frame that fails its CRC returns no link credit. Each far end in turn holds its request
  // buffer full, with stores waiting at its port, and sends a control frame whose credit field
  // is changed after its CRC was computed. A credit taken from it would send a store into the
  // full buffer, which the far end reports.
  task automatic credit_from_bad_frame();
    link_endpoint far;
    int waited;
    int accepted_before;
    for (int port = 0; port < PORTS; port++) begin
      far = partners[port];
      accepted_before = requester.accepted_per_port[port];
      far.drain_hold_until = far.cycle + 100000;
      requester.paired = 0;
      requester.port_mask = 4'(1 << port);
      requester.load_percent = 0;
      requester.enable = 1;
      waited = 0;
      while (far.req_buf.size() < REQUEST_SLOTS && waited < 1000) begin
        @(posedge clk_core);
        waited++;
      end
      if (far.req_buf.size() < REQUEST_SLOTS) begin
        link_report::error($sformatf("credit from a bad frame: far end %0d holds only %0d requests", port,
                                     far.req_buf.size()));
      end
      wait_cycles(40);
      far.plan_fault(0, FAULT_CORRUPT, 1 << OP_CONTROL, 0, 1, 1, 16'h0008);
      waited = 0;
      while (far.tx_faults.size() > 0 && waited < 200) begin
        @(posedge clk_core);
        waited++;
      end
      if (far.tx_faults.size() > 0) begin
        link_report::error($sformatf("credit from a bad frame: far end %0d sent no control frame", port));
      end
      wait_cycles(60);
      if (requester.accepted_per_port[port] - accepted_before <= REQUEST_SLOTS) begin
        link_report::error($sformatf("credit from a bad frame: no store waited at port %0d", port));
      end
      far.drain_hold_until = 0;
      stop_traffic();
      drain(4000, "credit from a bad frame");
    end
    requester.port_mask = 4'hF;
  endtask

  // far-end resets, stale responses, restart with a full request buffer
  task automatic test_restart();
    int restarts_before;
    int drops_before[PORTS];
    int discards_before[PORTS];
    int waited;
    start();
    traffic(600, 50, 50);

    // far end reset alone in mid-traffic, then full traffic
    partners[0].reset();
    wait_cycles(200);
    partners[1].reset();
    partners[3].reset();
    wait_links(4'hF, 3000, "after far-end resets");
    wait_cycles(800);
    drain(4000, "far-end resets");

    read_status(STATUS_DISCARDS);
    for (int port = 0; port < PORTS; port++) begin
      discards_before[port] = status_value[port];
    end

    // Loads of the far end held in the local fabric across its reset. The answers are held well
    // past the lock timeout and the ledger flush, so that only the wait for them keeps the port
    // in quiesce.
    responder.hold_until = cycle + 1300;
    partners[2].gen_load_percent = 100;
    partners[2].gen_remaining = 4;
    partners[2].gen_enable = 1;
    wait_cycles(100);
    if (responder.pending.size() != 4) begin
      link_report::error($sformatf("stale responses: %0d loads reached the local fabric, expected 4",
                                   responder.pending.size()));
    end
    partners[2].reset();
    partners[2].gen_enable = 0;
    partners[2].gen_remaining = -1;
    for (waited = 0; waited < 1150; waited++) begin
      @(posedge clk_core);
      if (port_ready(2)) begin
        link_report::error($sformatf("stale responses: link 2 came up %0d cycles after the far end's reset, before its delivered loads were answered",
                                     waited));
        break;
      end
    end

    // the new loads reuse the link tags of the stale ones
    partners[2].gen_remaining = 4;
    partners[2].gen_enable = 1;
    wait_links(4'b0100, 2000, "after stale responses");
    wait_cycles(300);
    drain(2000, "stale responses");
    read_status(STATUS_DISCARDS);
    if (status_value[2] - discards_before[2] < 4) begin
      link_report::error($sformatf("stale responses: port 2 counted %0d discarded responses, expected 4",
                                   status_value[2] - discards_before[2]));
    end

    // local loads held by the far end across its reset
    partners[3].rsp_hold_until = partners[3].cycle + 400;
    requester.paired = 0;
    requester.port_mask = 4'b1000;
    requester.load_percent = 100;
    requester.remaining = 6;
    requester.enable = 1;
    wait_cycles(100);
    partners[3].reset();
    wait_links(4'b1000, 2000, "after held loads");
    requester.remaining = 6;
    requester.enable = 1;
    wait_cycles(300);
    requester.port_mask = 4'hF;
    requester.paired = 1;
    requester.remaining = -1;
    drain(2000, "held loads");

    // restart while the receive request buffer is full
    read_status(STATUS_DROPS);
    for (int port = 0; port < PORTS; port++) begin
      drops_before[port] = status_value[port];
    end
    request_sink.hold_until = cycle + 700;
    partners[1].gen_load_percent = 0;
    partners[1].gen_enable = 1;
    wait_cycles(200);
    partners[1].reset();
    wait_cycles(300);
    if (port_ready(1)) begin
      link_report::error("full buffer: link 1 came up while its request buffer was full");
    end
    waited = 0;
    wait_links(4'b0010, 3000, "after the full-buffer restart");
    partners[1].gen_enable = 1;
    request_sink.ready_percent = 30;
    wait_cycles(600);
    request_sink.ready_percent = 100;
    drain(3000, "full-buffer restart");
    read_status(STATUS_DROPS);
    for (int port = 0; port < PORTS; port++) begin
      if (status_value[port] != drops_before[port]) begin
        link_report::error($sformatf("full buffer: port %0d dropped %0d request frames after the restart", port,
                                     status_value[port] - drops_before[port]));
      end
    end
    // An init with the flag clear restarts port 0 while far end 0 stays up and goes on sending
    // stores. The port must take none of them, in quiesce or in init.
    board.link_restart(0, 0);
    partners[0].gen_load_percent = 0;
    partners[0].gen_enable = 1;
    wait_cycles(50);
    restarts_before = partners[0].stat_restarts;
    partners[0].stray_init = 1;
    for (waited = 0; waited < 2000 && partners[0].stat_restarts == restarts_before; waited++) begin
      @(posedge clk_core);
    end
    wait_links(4'b0001, 3000, "after the stray init");
    if (partners[0].stat_sent_after_stray == 0) begin
      link_report::error("stray init: far end 0 sent no store while port 0 restarted");
    end
    drain(3000, "stray init");

    restart_lookups();

    traffic(600, 50, 50);
    drain(3000, "after restarts");
    check_pool_idle("restart");
  endtask

  // lookups at a link restart
  // With DOWN_LIMIT at 0 the first replay trigger takes the link down, and the ledger starts to
  // drain while a response taken in that cycle or the next is still looked up. Such a response
  // must leave on fab_out_rsp with its data, and its load must get no error response. A response
  // compared once the port is in quiesce is ignored, and the flush answers its load with an
  // error. Neither is counted in status counters 2, 5 or 6, and the trigger starts no replay.
  localparam int LOOKUP_TIMEOUT = 100;
  localparam int CRC_WORD = 6;
  localparam int COMPARE_AFTER_WORD6 = 4;
  localparam int PREAMBLE_AFTER_TRIGGER = 3;
  localparam int LOOKUP_COUNTERS[4] = '{STATUS_RX_CRC, STATUS_REPLAYS, STATUS_DROPS, STATUS_DISCARDS};

  task automatic lookup_counters(int port, output int values[4]);
    for (int i = 0; i < 4; i++) begin
      read_status(LOOKUP_COUNTERS[i]);
      values[i] = status_value[port];
    end
  endtask

  // a load through one port, held by the far fabric until released; the far end has acknowledged
  // it, so the port's window is empty
  task automatic held_load(int port, logic [6:0] fabric_tag, output int key, output logic [6:0] link_tag,
                           input string step);
    link_endpoint far;
    int waited;
    far = partners[port];
    key = -1;
    link_tag = '0;
    far.rsp_hold_until = cycle + 100000;
    requester.force_beat(OP_LOAD, node_for(port, int'(fabric_tag) % DESTS), fabric_tag);
    waited = 0;
    while (far.far_pending.size() == 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 300) begin
        link_report::error($sformatf("%s: the load never reached far end %0d", step, port));
        return;
      end
    end
    link_tag = far.far_pending[0].frame.header.tag;
    foreach (board.loads[other]) begin
      if (board.loads[other].routed && board.loads[other].port == port) begin
        key = other;
      end
    end
    // the far end's last frame carries its ack and has passed the port's compare
    waited = 0;
    while (far.last_ack_out != far.expected[5:0] || far.since_frame < 4 * SLOT_WORDS) begin
      @(posedge clk_core);
      waited++;
      if (waited > 300) begin
        link_report::error($sformatf("%s: far end %0d did not acknowledge the load", step, port));
        return;
      end
    end
  endtask

  // the cycle in which word 6 of one far-end frame is on the port's latest lane input
  task automatic frame_word6(int port, int serial, output int word6);
    int waited;
    probe_serial[port] = serial;
    for (int lane = 0; lane < 4; lane++) begin
      probe_lane_cycle[port][lane] = -1;
    end
    word6 = -1;
    for (waited = 0; waited < 4 * SLOT_WORDS; waited++) begin
      @(posedge clk_core);
    end
    probe_serial[port] = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (probe_lane_cycle[port][lane] < 0) begin
        word6 = -1;
        return;
      end
      if (probe_lane_cycle[port][lane] > word6) begin
        word6 = probe_lane_cycle[port][lane];
      end
    end
  endtask

  // the cycle in which the port's frame with number seq first leaves on its lane output after
  // the call, as the far end receives it
  task automatic frame_leaves(int port, logic [11:0] seq, int limit, output int pin);
    link_endpoint far;
    int waited;
    far = partners[port];
    pin = -1;
    far.watch_seq = seq;
    far.watch_from = cycle;
    far.watch_cycle = -1;
    waited = 0;
    while (far.watch_cycle < 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    far.watch_from = -1;
    if (far.watch_cycle >= 0) begin
      pin = far.watch_cycle - from_dut[port].latency;
    end
  endtask

  // the answer to the held load and the counters, once the link is up again
  task automatic lookup_outcome(int port, int key, bit taken, int counters_before[4], int restarts_before,
                                string step);
    int waited;
    int counters_after[4];
    // the far end is still up until it sees the port's init or loses its lock
    waited = 0;
    while (partners[port].stat_restarts == restarts_before && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    if (partners[port].stat_restarts == restarts_before) begin
      link_report::error($sformatf("%s: far end %0d saw no restart of the link", step, port));
    end
    wait_links(4'(1 << port), 3000, step);
    waited = 0;
    while (!board.answer_opcode.exists(key) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!board.answer_opcode.exists(key)) begin
      link_report::error($sformatf("%s: the load through port %0d was never answered", step, port));
    end else if (taken && board.answer_opcode[key] != OP_LOAD_RSP) begin
      link_report::error($sformatf("%s: the load through port %0d was answered with %s, expected its load response",
                                   step, port, opcode_name(board.answer_opcode[key])));
    end else if (!taken && board.answer_opcode[key] != OP_ERROR_RSP) begin
      link_report::error($sformatf("%s: the load through port %0d was answered with %s, expected the flush's error response",
                                   step, port, opcode_name(board.answer_opcode[key])));
    end
    lookup_counters(port, counters_after);
    for (int i = 0; i < 4; i++) begin
      if (counters_after[i] != counters_before[i]) begin
        link_report::error($sformatf("%s: port %0d status counter %0d moved by %0d, expected no change", step, port,
                                     LOOKUP_COUNTERS[i], counters_after[i] - counters_before[i]));
      end
    end
  endtask

  task automatic expect_link_down(int port, string step);
    read_status(STATUS_LINK);
    if (status_value[port][2:1] != 2'b10) begin
      link_report::error($sformatf("%s: port %0d link state %b after the trigger, expected down and not up", step,
                                   port, status_value[port][2:0]));
    end
  endtask

  // The far end loses the first of two stores and puts its nack on the load response, the next
  // frame in sequence. The nack lies in the window and makes no progress, so it is the trigger in
  // the response's compare cycle. The replay timeout, at 1024 cycles, cannot come first.
  task automatic nack_on_response(int port);
    link_endpoint far;
    string step;
    int key;
    logic [6:0] link_tag;
    int counters_before[4];
    int rx_new_before;
    int restarts_before;
    logic [11:0] lost_seq;
    logic [11:0] response_seq;
    int serial;
    int word6;
    int waited;
    far = partners[port];
    step = "nack on a response";
    lookup_counters(port, counters_before);
    held_load(port, 7'd101, key, link_tag, step);

    far.hold_tx = 1;
    far.plan_fault(1, FAULT_DROP, 1 << OP_STORE, 0, 0, 0);
    lost_seq = far.expected;
    requester.force_beat(OP_STORE, node_for(port, 1), 7'd0);
    while (requester.valid) begin
      @(posedge clk_core);
    end
    requester.force_beat(OP_STORE, node_for(port, 2), 7'd0);
    waited = 0;
    while (!far.send_nack && waited < 300) begin
      @(posedge clk_core);
      waited++;
    end
    if (!far.send_nack) begin
      link_report::error($sformatf("%s: far end %0d saw no store after the lost one", step, port));
      far.hold_tx = 0;
      return;
    end
    far.rsp_hold_until = 0;
    while (far.rsp_q.size() == 0) begin
      @(posedge clk_core);
    end

    rx_new_before = far.stat_rx_new;
    restarts_before = far.stat_restarts;
    far.hold_tx = 0;
    @(posedge clk_core);
    @(posedge clk_core);
    response_seq = far.next_seq - 12'd1;
    if (far.slot_opcode != OP_LOAD_RSP || !far.last_nack_out || far.last_ack_out != lost_seq[5:0]) begin
      link_report::error($sformatf("%s: far end %0d sent %s ack %0d nack %0d, expected the load response with nack %0d",
                                   step, port, opcode_name(far.slot_opcode), far.last_ack_out, far.last_nack_out,
                                   lost_seq[5:0]));
    end
    serial = far.slot_serial;
    frame_word6(port, serial, word6);
    if (word6 < 0) begin
      link_report::error($sformatf("%s: word 6 of the response never reached every lane of port %0d", step, port));
    end
    expect_link_down(port, step);
    // a replay would resend the lost store, which the far end would take as new
    if (far.stat_rx_new != rx_new_before || far.expected != lost_seq) begin
      link_report::error($sformatf("%s: port %0d resent the nacked store instead of taking the link down", step,
                                   port));
    end
    link_report::note($sformatf("%s: port %0d link tag %0d response %0d compared in cycle %0d, far end's window from %0d",
                                step, port, link_tag, response_seq, word6 + COMPARE_AFTER_WORD6, far.oldest));
    lookup_outcome(port, key, 1, counters_before, restarts_before, step);
  endtask

  // The replay timeout of a lone frame, from its preamble at the lane output to the trigger, seen
  // through the replay that it starts with the transmitter idle. The replay's preamble is on the
  // lane output 3 cycles after its trigger (Nack to replay), and the delay is taken as it runs.
  task automatic timeout_delay(int port, output int delay);
    link_endpoint far;
    string step;
    logic [11:0] seq;
    int sent_pin;
    int replay_pin;
    int waited;
    far = partners[port];
    step = "timeout delay";
    delay = -1;
    far.ack_hold = 1;
    far.held_ack = far.expected[5:0];
    seq = far.expected;
    requester.force_beat(OP_STORE, node_for(port, 3), 7'd0);
    frame_leaves(port, seq, 200, sent_pin);
    frame_leaves(port, seq, LOOKUP_TIMEOUT + 200, replay_pin);
    far.ack_hold = 0;
    far.ack_request = 1;
    if (sent_pin < 0 || replay_pin < 0) begin
      link_report::error($sformatf("%s: port %0d store sent at %0d, replayed at %0d", step, port, sent_pin,
                                   replay_pin));
      return;
    end
    foreach (tx_slot_start[port][i]) begin
      if (tx_slot_start[port][i] < replay_pin && tx_slot_start[port][i] >= replay_pin - SLOT_WORDS - 4) begin
        link_report::error($sformatf("%s: port %0d sent a frame at %0d, just before the replay at %0d", step, port,
                                     tx_slot_start[port][i], replay_pin));
        return;
      end
    end
    delay = replay_pin - PREAMBLE_AFTER_TRIGGER - sent_pin;
    link_report::note($sformatf("%s: port %0d store at the lane output in cycle %0d, replayed from %0d, trigger %0d cycles after the store with REPLAY_TIMEOUT %0d",
                                step, port, sent_pin, replay_pin, delay, LOOKUP_TIMEOUT));
    waited = 0;
    while (far.last_ack_out != far.expected[5:0] || far.since_frame < 4 * SLOT_WORDS) begin
      @(posedge clk_core);
      waited++;
      if (waited > 300) begin
        link_report::error($sformatf("%s: far end %0d did not acknowledge the store", step, port));
        return;
      end
    end
  endtask

  // The far end holds its ack, so a lone store times out, and the load response is compared shift
  // cycles after the trigger, with the nack bit clear. The port leaves up at the end of the cycle
  // after the trigger, so it takes the response at shifts 0 and 1 and ignores it at 2.
  task automatic timeout_on_response(int port, int delay, int shift);
    link_endpoint far;
    string step;
    int key;
    logic [6:0] link_tag;
    int counters_before[4];
    int restarts_before;
    logic [11:0] seq;
    int sent_pin;
    int trigger;
    int lane_delay;
    int slot_start;
    int word6;
    far = partners[port];
    step = $sformatf("timeout, response %0d cycles after the trigger", shift);
    lookup_counters(port, counters_before);
    held_load(port, 7'(104 + shift), key, link_tag, step);
    // an ignored response leaves the load to the flush's error response
    if (shift >= 2 && key >= 0) begin
      board.loads[key].at_risk = 1;
    end

    restarts_before = far.stat_restarts;
    far.ack_hold = 1;
    far.held_ack = far.expected[5:0];
    seq = far.expected;
    requester.force_beat(OP_STORE, node_for(port, 4), 7'd0);
    frame_leaves(port, seq, 200, sent_pin);
    if (sent_pin < 0) begin
      link_report::error($sformatf("%s: port %0d sent no store", step, port));
      far.ack_hold = 0;
      return;
    end

    // slot start for a compare in the trigger's cycle plus shift
    trigger = sent_pin + delay;
    lane_delay = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (to_dut[port].delay_of(lane) > lane_delay) begin
        lane_delay = to_dut[port].delay_of(lane);
      end
    end
    slot_start = trigger + shift - COMPARE_AFTER_WORD6 - CRC_WORD - lane_delay;
    if (slot_start - cycle < 2 * SLOT_WORDS) begin
      link_report::error($sformatf("%s: port %0d trigger at %0d leaves no time for the response", step, port,
                                   trigger));
      far.ack_hold = 0;
      return;
    end
    far.tx_hold_until = slot_start;
    far.rsp_hold_until = 0;
    while (cycle < slot_start + 2) begin
      @(posedge clk_core);
    end
    far.ack_hold = 0;
    if (far.slot_opcode != OP_LOAD_RSP) begin
      link_report::error($sformatf("%s: far end %0d sent %s, expected the load response", step, port,
                                   opcode_name(far.slot_opcode)));
    end
    frame_word6(port, far.slot_serial, word6);
    if (word6 < 0 || word6 + COMPARE_AFTER_WORD6 != trigger + shift) begin
      link_report::error($sformatf("%s: port %0d compared the response in cycle %0d, expected %0d with the trigger in %0d",
                                   step, port, word6 + COMPARE_AFTER_WORD6, trigger + shift, trigger));
    end
    expect_link_down(port, step);
    link_report::note($sformatf("%s: port %0d link tag %0d, store at the lane output in %0d, trigger %0d, response compared in %0d, far end's window from %0d",
                                step, port, link_tag, sent_pin, trigger, word6 + COMPARE_AFTER_WORD6, far.oldest));
    lookup_outcome(port, key, shift <= 1, counters_before, restarts_before, step);
  endtask

  task automatic restart_lookups();
    int delay;
    requester.enable = 0;
    reg_write(REG_DOWN_LIMIT, 32'd0);
    nack_on_response(1);
    reg_write(REG_REPLAY_TIMEOUT, 32'(LOOKUP_TIMEOUT));
    reg_write(REG_DOWN_LIMIT, 32'd8);
    timeout_delay(2, delay);
    if (delay >= 0) begin
      reg_write(REG_DOWN_LIMIT, 32'd0);
      for (int shift = 0; shift <= 2; shift++) begin
        timeout_on_response(2, delay, shift);
      end
    end
    reg_write(REG_REPLAY_TIMEOUT, 32'd1024);
    reg_write(REG_DOWN_LIMIT, 32'd8);
    requester.port_mask = 4'hF;
    requester.paired = 1;
    requester.remaining = -1;
    drain(3000, "lookups at a restart");
  endtask

  task automatic test_restart_lookup();
    start();
    restart_lookups();
    check_pool_idle("lookups at a restart");
  endtask

  // a dead link leaves the others at full rate; link down after replays without progress
  task automatic test_dead_link();
    real worst;
    int stores_to_dead;
    int discards_before;
    int restarts_before;
    to_dut[2].silent = 4'hF;
    from_dut[2].silent = 4'hF;
    live_ports = 4'b1011;
    start();
    read_status(STATUS_DISCARDS);
    discards_before = status_value[2];
    stores_to_dead = board.stores_to_port[2];
    requester.paired = 1;
    requester.alternate = 1;
    for (int port = 0; port < PORTS; port++) begin
      partners[port].gen_alternate = 1;
    end
    traffic(0, 50, 50);
    measure_rates(4'b1011, 300, 1500, 1, 1, worst, "three live ports");
    requester.alternate = 0;
    for (int port = 0; port < PORTS; port++) begin
      partners[port].gen_alternate = 0;
    end
    $display("FIGURE live_port_interval_cycles %0.2f", worst);
    expect_rate(worst, 8.0, "live ports beside a dead link");
    drain(3000, "dead link");
    read_status(STATUS_DISCARDS);
    if (status_value[2] - discards_before != board.stores_to_port[2] - stores_to_dead) begin
      link_report::error($sformatf("dead link: port 2 counted %0d discarded stores, %0d were sent to it",
                                   status_value[2] - discards_before, board.stores_to_port[2] - stores_to_dead));
    end
    read_status(STATUS_LINK);
    if (status_value[2][1] != 1'b0) begin
      link_report::error("dead link: port 2 reports the link up");
    end
    if (requester.accepted_per_port[2] == 0) begin
      link_report::error("dead link: no request was sent to the dead port");
    end

    // a link dies with loads outstanding
    traffic(300, 70, 50);
    board.link_restart(0, 1);
    to_dut[1].silent = 4'hF;
    from_dut[1].silent = 4'hF;
    live_ports = 4'b1001;
    partners[1].gen_enable = 0;
    wait_cycles(800);
    read_status(STATUS_LINK);
    if (status_value[1][2:1] != 2'b10) begin
      link_report::error($sformatf("dead link: port 1 link state %b after its lanes went silent, expected down and not up",
                                   status_value[1][2:0]));
    end
    if (status_value[2][2] != 1'b0) begin
      link_report::error("dead link: port 2 reports link down although it was never up");
    end
    drain(3000, "link died");
    to_dut[1].silent = 4'h0;
    from_dut[1].silent = 4'h0;
    live_ports = 4'b1011;
    wait_links(4'b0010, 3000, "after the link came back");
    wait_cycles(100);
    read_status(STATUS_LINK);
    if (status_value[1][2:0] != 3'b011) begin
      link_report::error($sformatf("dead link: port 1 link state %b after it came back", status_value[1][2:0]));
    end

    // 230 cycles without a slot start keep the lock, 300 drop it
    restarts_before = partners[0].stat_restarts;
    partners[0].hold_tx = 1;
    wait_cycles(230);
    partners[0].hold_tx = 0;
    wait_cycles(100);
    if (partners[0].stat_restarts != restarts_before) begin
      link_report::error("dead link: port 0 dropped its lock after 230 cycles without a slot start");
    end
    partners[0].hold_tx = 1;
    wait_cycles(300);
    partners[0].hold_tx = 0;
    for (int waited = 0; waited < 300 && partners[0].stat_restarts == restarts_before; waited++) begin
      @(posedge clk_core);
    end
    if (partners[0].stat_restarts == restarts_before) begin
      link_report::error("dead link: port 0 kept its lock through 300 cycles without a slot start");
    end
    wait_links(4'b1011, 3000, "after the idle lanes");

    // no progress on the far side: the near end gives up after DOWN_LIMIT replays
    reg_write(REG_REPLAY_TIMEOUT, 32'd100);
    reg_write(REG_DOWN_LIMIT, 32'd3);
    restarts_before = partners[3].stat_restarts;
    board.link_restart(0, 3);
    partners[3].deaf_numbered = 1;
    requester.paired = 0;
    requester.port_mask = 4'b1000;
    requester.load_percent = 0;
    requester.remaining = 3;
    requester.enable = 1;
    wait_cycles(900);
    partners[3].deaf_numbered = 0;
    if (partners[3].stat_restarts == restarts_before) begin
      link_report::error("link down: port 3 kept the link up through replays without progress");
    end
    requester.remaining = -1;
    requester.port_mask = 4'hF;
    wait_links(4'b1011, 3000, "after link down");
    reg_write(REG_REPLAY_TIMEOUT, 32'd1024);
    reg_write(REG_DOWN_LIMIT, 32'd8);
    traffic(600, 50, 50);
    drain(3000, "after link down");
    check_pool_idle("dead link");
  endtask

  // lane skew over the whole accepted range, slips and false markers
  task automatic test_skew();
    int vectors[11][4] = '{'{0, 2, 4, 6}, '{1, 3, 5, 0}, '{2, 4, 6, 1}, '{3, 5, 0, 2}, '{4, 6, 1, 3},
                           '{5, 0, 2, 4}, '{6, 1, 3, 5}, '{0, 6, 0, 6}, '{6, 0, 6, 0}, '{0, 0, 0, 6},
                           '{6, 6, 6, 0}};
    int crc_before;
    int restarts_before;
    int flagged;
    start();
    for (int round = 0; round < 11; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int lane = 0; lane < 4; lane++) begin
          to_dut[port].skew[lane] = (vectors[(round + 3 * port) % 11][lane] * MAX_SKEW_WORDS) / 6;
        end
        to_dut[port].latency = (round + port) % (MAX_PHY_LATENCY + 1);
        from_dut[port].latency = (round + 2 * port) % (MAX_PHY_LATENCY + 1);
        partners[port].reset();
      end
      wait_links(4'hF, 3000, $sformatf("skew round %0d", round));
      traffic(250, 50, 50);
      stop_traffic();
    end
    drain(3000, "skew rounds");

    // lane 3 slips by a whole slot under back-to-back traffic
    read_status(STATUS_RX_CRC);
    crc_before = status_value[0];
    restarts_before = partners[0].stat_restarts;
    traffic(200, 0, 0);
    board.link_restart(0, 0);
    to_dut[0].skew[3] += SLOT_WORDS;
    for (int waited = 0; waited < LOCK_IDLE_CYCLES + 200 && partners[0].stat_restarts == restarts_before; waited++) begin
      @(posedge clk_core);
    end
    if (partners[0].stat_restarts == restarts_before) begin
      link_report::error("slot slip: port 0 kept its lock with lane 3 one slot late");
    end
    to_dut[0].skew[3] -= SLOT_WORDS;
    wait_links(4'hF, 3000, "after the slot slip");
    traffic(400, 50, 50);
    drain(3000, "slot slip");
    read_status(STATUS_RX_CRC);
    if (status_value[0] - crc_before < LOCK_FAIL_FRAMES) begin
      link_report::error($sformatf("slot slip: port 0 counted %0d CRC errors before dropping lock",
                                   status_value[0] - crc_before));
    end

    // a false marker one slot after each init frame on lane 3
    for (int port = 0; port < PORTS; port++) begin
      partners[port].fake_markers = 6;
      partners[port].reset();
    end
    wait_links(4'hF, 3000, "after false markers");
    traffic(600, 50, 50);
    drain(3000, "false markers");
    $display("FIGURE max_skew_words %0d", MAX_SKEW_WORDS);
    flagged = 0;
    for (int port = 0; port < PORTS; port++) begin
      flagged += partners[port].stat_flagged_first_init;
    end
    link_report::note($sformatf("skew: %0d restarts began with the near end's first init already flagged", flagged));
  endtask

  // the release sequence after a core reset, seen at the pins
  int release_cycle = 0;
  int first_axi_edge = -1;

  task automatic check_release(string step);
    realtime rise_time;
    rise_time = axi_rise_time;
    for (int edge_number = 1; edge_number <= 6; edge_number++) begin
      @(negedge clk_core);
      if (edge_number < 3 && (fab_in_req_ready === 1'b1 || fab_in_rsp_ready === 1'b1)) begin
        link_report::error($sformatf("%s: a fabric input is ready after edge %0d of the release", step, edge_number));
      end
      if (edge_number == 3 && (fab_in_req_ready !== 1'b1 || fab_in_rsp_ready !== 1'b1)) begin
        link_report::error($sformatf("%s: the fabric inputs are not ready after edge 3 of the release", step));
      end
      if (axi_rise_time != rise_time && first_axi_edge < 0) begin
        first_axi_edge = edge_number;
      end
    end
    if (first_axi_edge != 5) begin
      link_report::error($sformatf("%s: first rising edge of axi_aclk at edge %0d of the release, not 5", step,
                                   first_axi_edge));
    end
    first_axi_edge = -1;
  endtask

  // A load to each port, taken in the first cycles after a core reset, waits for the port's first
  // transmit credit and is refused. A core reset leaves the same state wherever it falls, so the
  // refusals come at the same cycles after every release as after power-on.
  // The first port in line shows its own credit, since the others wait behind it, so the first
  // port is varied and each order is compared with its own first run.
  int refusal_reference[PORTS][PORTS];
  bit refusal_known[PORTS];

  task automatic first_refusals(string step, int head);
    int key[PORTS];
    int answer;
    int earliest;
    bit answered;
    bit reference;
    reference = !refusal_known[head];
    for (int port = 0; port < PORTS; port++) begin
      reg_write(REG_ROUTE0 + 12'(4 * node_for(port, 0)), {26'd0, 1'b1, 2'(port), 3'd0});
    end
    for (int place = 0; place < PORTS; place++) begin
      int port;
      port = (head + place) % PORTS;
      key[port] = board.load_key(far_node(port, 3'd0), 7'(7'h20 + port));
      board.answer_cycle.delete(key[port]);
      requester.force_beat(OP_LOAD, node_for(port, 0), 7'(7'h20 + port));
      while (requester.valid) begin
        @(negedge clk_core);
      end
    end
    while (cycle - release_cycle < 400) begin
      answered = 1;
      for (int port = 0; port < PORTS; port++) begin
        if (!board.answer_cycle.exists(key[port])) begin
          answered = 0;
        end
      end
      if (answered) begin
        break;
      end
      @(negedge clk_core);
    end
    earliest = -1;
    for (int port = 0; port < PORTS; port++) begin
      if (!board.answer_cycle.exists(key[port])) begin
        link_report::error($sformatf("%s: the load to port %0d sent before the link came up got no error response",
                                     step, port));
        continue;
      end
      answer = board.answer_cycle[key[port]] - release_cycle;
      if (earliest < 0 || answer < earliest) begin
        earliest = answer;
      end
      if (answer < 138) begin
        link_report::error($sformatf("%s: a beat reached port %0d %0d cycles after the release, before its ledger clear",
                                     step, port, answer));
      end
      if (reference) begin
        refusal_reference[head][port] = answer;
      end else if (answer != refusal_reference[head][port]) begin
        link_report::error($sformatf("%s: port %0d refused its first load %0d cycles after the release, %0d after the first reset with port %0d first in line",
                                     step, port, answer, refusal_reference[head][port], head));
      end
    end
    refusal_known[head] = 1;
  endtask

  // The lane inputs are ignored in reset, and the partitions leave reset after edge 2 of the
  // release, so a marker needs 16 idle symbols sampled from edge 3 on. Every lane input is idle
  // through a core reset and after it, but for two init frames with their preambles sampled at
  // edges 18 and 80. The first follows only 15 idle symbols sampled out of reset and takes no
  // lock, so reads of counter 0 (the selection after reset) return 0 until the second is counted.
  task automatic lanes_in_reset();
    link_frame_t frame;
    logic [31:0] crc;
    logic [31:0] data;
    int release_at;
    frame = '0;
    frame.header.opcode = OP_INIT;
    crc = link_crc::of_frame(frame);
    for (int port = 0; port < PORTS; port++) begin
      lane_script[port].delete();
      lane_override[port] = 1;
    end
    wait_cycles(8);
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    judge = 0;
    repeat (reset_core_cycles) @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    judge = 1;
    // the word scripted at cycle c is sampled at edge c + 1 - release_at of the release
    release_at = cycle;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < SLOT_WORDS; index++) begin
        lane_script[port][release_at + 17 + index] = slot_word(frame, crc, index);
        lane_script[port][release_at + 79 + index] = slot_word(frame, crc, index);
      end
    end
    while (cycle < release_at + 34) begin
      @(posedge clk_core);
    end
    for (int port = 0; port < PORTS; port++) begin
      reg_read(REG_STATUS_PORT0 + 12'(4 * port), data);
      if (cycle > release_at + 90) begin
        link_report::error($sformatf("lanes in reset: read of port %0d came after edge 90", port));
      end else if (data !== 32'd0) begin
        link_report::error($sformatf("lanes in reset: port %0d counted %0d frames before edge %0d, the init at edge 18 follows 15 idle words out of reset",
                                     port, data, cycle - release_at));
      end
    end
    while (cycle < release_at + 100) begin
      @(posedge clk_core);
    end
    for (int port = 0; port < PORTS; port++) begin
      reg_expect(REG_STATUS_PORT0 + 12'(4 * port), 32'd1, $sformatf("lanes in reset: port %0d, init at edge 80", port));
    end
    for (int port = 0; port < PORTS; port++) begin
      lane_override[port] = 0;
    end
    configure();
    wait_links(4'hF, 3000, "after lanes in reset");
    traffic(300, 50, 50);
    drain(3000, "lanes in reset");
  endtask

  // core reset mid-traffic, in each phase of clk_axi and of a register transfer
  task automatic test_core_reset();
    logic [31:0] data;
    int ticket;
    power_on();
    release_cycle = cycle;
    first_refusals("power-on", 0);
    $display("FIGURE first_refusal_cycles %0d", refusal_reference[0][0]);
    configure();
    wait_links(4'hF, 3000, "start");
    traffic(600, 50, 50);

    // core reset alone in mid-traffic, with a load waiting from its first cycle on
    stop_traffic();
    while (requester.valid) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    judge = 0;
    @(negedge clk_core);
    #0.1;
    requester.force_beat(OP_LOAD, node_for(1, 2), 7'h11);
    repeat (reset_core_cycles - 1) @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    judge = 1;
    check_release("core reset");
    while (requester.valid) begin
      @(negedge clk_core);
    end
    requester.force_beat(OP_STORE, node_for(2, 1), 7'h12);
    while (requester.valid) begin
      @(negedge clk_core);
    end
    wait_cycles(50);
    if (board.loads.size() != 0) begin
      link_report::error("core reset: the load taken right after reset got no error response");
    end
    reg_expect(REG_ROUTE_DROPS, 32'd1, "core reset: store taken right after reset");
    reg_expect(REG_ID, ID_VALUE, "core reset");
    reg_expect(REG_POOL_SIZE, 32'h100, "core reset: POOL_SIZE");
    reg_expect(REG_REPLAY_TIMEOUT, 32'h400, "core reset: REPLAY_TIMEOUT");
    reg_expect(REG_DEST_LIMIT, 32'h10, "core reset: DEST_LIMIT");
    reg_expect(REG_DOWN_LIMIT, 32'h8, "core reset: DOWN_LIMIT");
    reg_expect(REG_POOL_USED, 32'h0, "core reset: POOL_USED");
    reg_expect(REG_STATUS_SELECT, 32'h0, "core reset: STATUS_SELECT");
    reg_expect(REG_ROUTE0 + 12'(4 * node_for(3, 3)), 32'h0, "core reset: route entry");
    configure();
    wait_links(4'hF, 3000, "after core reset");
    traffic(800, 50, 50);
    drain(3000, "core reset");
    lanes_in_reset();

    // core reset asserted in each phase of clk_axi
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge axi_aclk);
      #(phase * period_ns / 2.0 + 0.3);
      rst_core_n = 1'b0;
      judge = 0;
      #(RESET_CORE_MIN_CYCLES * period_ns);
      @(negedge clk_core);
      #0.1;
      rst_core_n = 1'b1;
      judge = 1;
      check_release($sformatf("core reset in phase %0d of clk_axi", phase));
      reg_expect(REG_ID, ID_VALUE, $sformatf("core reset in phase %0d of clk_axi", phase));
    end

    // core reset in each cycle of a register read and write
    for (int offset = 0; offset < 10; offset++) begin
      axi_ops.push_back('{write: 1'b0, addr: REG_STATUS_PORT0, data: '0, strb: 4'h0});
      axi_issued++;
      ticket = axi_issued;
      repeat (offset) @(negedge clk_core);
      core_reset_pulse(reset_core_cycles, 0);
      wait_cycles(100);
      if (axi_completed < ticket) begin
        failure_reason = $sformatf("register read not answered after a core reset %0d cycles into it", offset);
        finish_test();
      end else if (axi_result_resp[ticket] != 2'b00) begin
        link_report::error($sformatf("register read across a core reset answered %0d", axi_result_resp[ticket]));
      end
      reg_expect(REG_ID, ID_VALUE, $sformatf("read after a core reset %0d cycles into a read", offset));

      axi_ops.push_back('{write: 1'b1, addr: REG_POOL_SIZE, data: 32'h55, strb: 4'hF});
      axi_issued++;
      ticket = axi_issued;
      repeat (offset) @(negedge clk_core);
      core_reset_pulse(reset_core_cycles, 0);
      wait_cycles(100);
      if (axi_completed < ticket) begin
        failure_reason = $sformatf("register write not answered after a core reset %0d cycles into it", offset);
        finish_test();
      end else if (axi_result_resp[ticket] != 2'b00) begin
        link_report::error($sformatf("register write across a core reset answered %0d", axi_result_resp[ticket]));
      end
      reg_read(REG_POOL_SIZE, data);
      if (data != 32'h100 && data != 32'h55) begin
        link_report::error($sformatf("POOL_SIZE reads %h after a core reset %0d cycles into its write", data,
                                     offset));
      end
    end

    // both resets together in mid-traffic, then full traffic
    core_reset_pulse(reset_core_cycles, 1);
    configure();
    wait_links(4'hF, 3000, "after both resets");
    traffic(600, 50, 50);
    core_reset_pulse(reset_core_cycles, 1);
    // the route table is empty after the reset: no new beats until it is written again
    stop_traffic();
    check_release("both resets");
    while (requester.valid) begin
      @(negedge clk_core);
    end
    configure();
    wait_links(4'hF, 3000, "after both resets in traffic");
    stop_traffic();
    traffic(800, 50, 50);
    drain(3000, "after both resets");

    // Core resets with loads at full rate, in each of the eight cycles after a slot start on the
    // port first in line afterwards, so that every point of its ledger's pipeline is met by some
    // reset. A beat left on fab_in_req is withdrawn in the reset, when the design ignores it.
    for (int shot = 0; shot < 8 * PORTS; shot++) begin
      int last_slot;
      int head;
      head = shot / 8;
      traffic(120, 100, 0);
      last_slot = tx_slot_start[head][$];
      while (tx_slot_start[head][$] == last_slot) begin
        @(negedge clk_core);
      end
      repeat (shot % 8) @(negedge clk_core);
      #0.1;
      rst_core_n = 1'b0;
      judge = 0;
      stop_traffic();
      requester.valid = 0;
      repeat (reset_core_cycles) @(negedge clk_core);
      #0.1;
      rst_core_n = 1'b1;
      judge = 1;
      release_cycle = cycle;
      first_refusals($sformatf("core reset %0d in full traffic", shot), head);
      configure();
      wait_links(4'hF, 3000, $sformatf("after core reset %0d in full traffic", shot));
    end
    drain(3000, "core resets in full traffic");

    // In test_mode the pins drive the resets directly, so the AXI4-Lite channel and the fabric
    // inputs are ready after the first edge that follows the release. test_mode changes while
    // clk_core and clk_axi are both low.
    while (axi_aclk !== 1'b0) begin
      @(negedge clk_core);
    end
    #0.1;
    test_mode = 1'b1;
    axi_reset_pulse(reset_axi_cycles);
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
      link_report::error("test_mode: the AXI4-Lite channel is ready in AXI reset");
    end
    @(negedge clk_core);
    if (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1) begin
      link_report::error("test_mode: the AXI4-Lite channel is not ready after the first edge of the AXI reset release");
    end
    core_reset_pulse(reset_core_cycles, 0);
    @(negedge clk_core);
    if (fab_in_req_ready !== 1'b1 || fab_in_rsp_ready !== 1'b1) begin
      link_report::error("test_mode: the fabric inputs are not ready after the first edge of the core reset release");
    end
    wait_cycles(20);

    // back to func inside a core reset, once the divider has stopped
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    judge = 0;
    repeat (reset_core_cycles) @(negedge clk_core);
    #0.1;
    test_mode = 1'b0;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    judge = 1;
    check_release("both resets after test_mode");
    configure();
    wait_links(4'hF, 3000, "after test_mode");
    traffic(400, 50, 50);
    drain(3000, "after test_mode");
    stages_across_reset();
    check_pool_idle("core reset");
  endtask

  // fabric output stages across a core reset
  // Each round holds both fabric outputs while a known number of beats reaches each, so that
  // every beat after the first is stored behind the head. The stages enter the second reset
  // with 4 beats stored since the first (1 modulo their three entries) and the third with 2, so
  // that a pointer left behind by a reset meets both offsets. The first round fills all three
  // entries, so that such a pointer reads a beat from before the reset.
  task automatic stages_across_reset();
    stage_reset("output stages, first reset");
    stage_round(0, 1, 4, "output stages, 3 stored");
    stage_round(0, 1, 2, "output stages, 1 stored");
    stage_reset("output stages, reset after 4 stored");
    stage_round(2, 3, 3, "output stages after a reset with 4 stored");
    stage_reset("output stages, reset after 2 stored");
    stage_round(3, 2, 3, "output stages after a reset with 2 stored");
  endtask

  task automatic test_stage_reset();
    start();
    stages_across_reset();
    check_pool_idle("stages across a reset");
  endtask

  task automatic stage_reset(string step);
    stop_traffic();
    core_reset_pulse(reset_core_cycles, 0);
    configure();
    wait_links(4'hF, 3000, step);
  endtask

  function automatic string cycle_list(int cycles[$]);
    string text;
    if (cycles.size() == 0) begin
      return "none";
    end
    text = "";
    foreach (cycles[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", cycles[i])};
    end
    return text;
  endfunction

  // Stores from the far end of request_port reach fab_out_req, and the answers to as many loads
  // through response_port reach fab_out_rsp. Once released, each output must pass its beats in
  // consecutive cycles, which shows that all of them were in the stage. With a fixed answer
  // delay at the far end, the responses' link order is the order of the loads.
  task automatic stage_round(int request_port, int response_port, int beats, string step);
    int request_base;
    int response_base;
    int loads_base;
    int key[$];
    int taken_request[$];
    int taken_response[$];
    int waited;
    logic [2:0] dest;
    logic [6:0] tag;

    // hold both outputs
    stop_traffic();
    request_sink.hold_until = cycle + 100000;
    response_sink.hold_until = cycle + 100000;
    wait_cycles(2);
    request_base = board.fabric_requests;
    response_base = board.responses_data + board.responses_error;

    // beats toward both stages
    partners[request_port].gen_alternate = 0;
    partners[request_port].gen_load_percent = 0;
    partners[request_port].gen_remaining = beats;
    partners[request_port].gen_enable = 1;
    partners[response_port].rsp_delay_min = 6;
    partners[response_port].rsp_delay_max = 6;
    loads_base = partners[response_port].stat_requests_done;
    for (int index = 0; index < beats; index++) begin
      dest = 3'(index);
      tag = 7'(7'h40 + index);
      key.push_back(board.load_key(far_node(response_port, dest), tag));
      board.answer_cycle.delete(key[index]);
      requester.force_beat(OP_LOAD, node_for(response_port, int'(dest)), tag);
      while (requester.valid) begin
        @(negedge clk_core);
      end
    end

    // every beat sent and acknowledged on its link, then time to cross the top
    waited = 0;
    while (partners[request_port].gen_remaining != 0 || !partners[request_port].idle() ||
           partners[response_port].stat_requests_done < loads_base + beats || !partners[response_port].idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited > 1000) begin
        link_report::error($sformatf("%s: the beats were not sent and acknowledged within %0d cycles", step, waited));
        break;
      end
    end
    wait_cycles(48);
    if (fab_out_req_valid !== 1'b1 || fab_out_rsp_valid !== 1'b1) begin
      link_report::error($sformatf("%s: fab_out_req_valid %b and fab_out_rsp_valid %b with %0d beats held for each",
                                   step, fab_out_req_valid, fab_out_rsp_valid, beats));
    end
    if (board.fabric_requests != request_base || board.responses_data + board.responses_error != response_base) begin
      link_report::error($sformatf("%s: a beat was taken while ready was low", step));
    end

    // release, and note the cycle of every beat taken
    request_sink.hold_until = 0;
    response_sink.hold_until = 0;
    for (int count = 1; count <= 4 * beats + 16; count++) begin
      @(posedge clk_core);
      if (board.fabric_requests - request_base > taken_request.size()) begin
        taken_request.push_back(count);
      end
      if (board.responses_data + board.responses_error - response_base > taken_response.size()) begin
        taken_response.push_back(count);
      end
    end
    if (taken_request.size() != beats || taken_request[beats - 1] - taken_request[0] != beats - 1) begin
      link_report::error($sformatf("%s: fab_out_req passed %0d beats, in cycles %s after the release, expected %0d in consecutive cycles",
                                   step, taken_request.size(), cycle_list(taken_request), beats));
    end
    if (taken_response.size() != beats || taken_response[beats - 1] - taken_response[0] != beats - 1) begin
      link_report::error($sformatf("%s: fab_out_rsp passed %0d beats, in cycles %s after the release, expected %0d in consecutive cycles",
                                   step, taken_response.size(), cycle_list(taken_response), beats));
    end
    for (int index = 1; index < beats; index++) begin
      if (board.answer_cycle.exists(key[index - 1]) && board.answer_cycle.exists(key[index]) &&
          board.answer_cycle[key[index]] <= board.answer_cycle[key[index - 1]]) begin
        link_report::error($sformatf("%s: the response to load tag %0d left in cycle %0d, not after that to tag %0d in cycle %0d",
                                     step, 7'h40 + index, board.answer_cycle[key[index]], 7'h40 + index - 1,
                                     board.answer_cycle[key[index - 1]]));
      end
    end
    link_report::note($sformatf("%s: %0d beats held on each output, fab_out_req passed them in cycles %s and fab_out_rsp in %s after the release",
                                step, beats, cycle_list(taken_request), cycle_list(taken_response)));
    partners[request_port].gen_remaining = -1;
    partners[response_port].rsp_delay_min = 2;
    partners[response_port].rsp_delay_max = 12;
    drain(2000, step);
  endtask

  // axi reset alone: configuration and traffic untouched
  task automatic test_axi_reset();
    logic [31:0] data;
    int restarts_before[PORTS];
    int ticket;
    start();
    // the lane to fabric frames ride on this run, since the sign-off takes twelve runs at most
    if ($test$plusargs("fabric_latency")) begin
      lane_to_fabric_frames(3);
    end
    reg_write(REG_POOL_SIZE, 32'd200);
    reg_write(REG_REPLAY_TIMEOUT, 32'h0300);
    reg_write(REG_DEST_LIMIT, 32'd12);
    reg_write(REG_DOWN_LIMIT, 32'd6);
    reg_write(REG_STATUS_SELECT, 32'd1);
    status_select_now = 1;
    for (int port = 0; port < PORTS; port++) begin
      restarts_before[port] = board.restarts[port];
    end
    traffic(400, 50, 50);
    axi_reset_pulse(reset_axi_cycles);
    wait_cycles(300);

    // an access waiting from the first cycle after the reset ends
    for (int alignment = 0; alignment < 2; alignment++) begin
      @(negedge clk_core);
      #0.1;
      rst_axi_n = 1'b0;
      axi_ops.push_back('{write: 1'b1, addr: REG_ROUTE0 + 12'(4 * 8'hFE), data: 32'h2A, strb: 4'hF});
      axi_issued++;
      ticket = axi_issued;
      repeat (reset_axi_cycles) @(negedge clk_core);
      // release before a rising edge of axi_aclk, or before a falling one
      while ((axi_aclk === 1'b1) != (alignment == 1)) begin
        @(negedge clk_core);
      end
      #0.1;
      rst_axi_n = 1'b1;
      axi_cycle();
      wait_cycles(100);
      if (axi_completed < ticket) begin
        link_report::error("axi reset: the write waiting at its end was not answered");
      end else begin
        board.route[8'hFE] = 6'h2A;
      end
      reg_expect(REG_ROUTE0 + 12'(4 * 8'hFE), 32'h2A, "axi reset: write in the first cycle after it");
      reg_write(REG_ROUTE0 + 12'(4 * 8'hFE), 32'h0);
    end

    // axi reset in each cycle of a read and of a write
    for (int offset = 0; offset < 8; offset++) begin
      axi_ops.push_back('{write: 1'b0, addr: REG_STATUS_PORT0 + 12'h004, data: '0, strb: 4'h0});
      axi_issued++;
      repeat (offset) @(negedge clk_core);
      axi_reset_pulse(reset_axi_cycles);
      wait_cycles(40);
      axi_ops.push_back('{write: 1'b1, addr: REG_DEST_LIMIT, data: 32'd12, strb: 4'hF});
      axi_issued++;
      repeat (offset) @(negedge clk_core);
      axi_reset_pulse(reset_axi_cycles);
      wait_cycles(40);
    end
    wait_cycles(200);
    if (axi_completed != axi_issued) begin
      link_report::error($sformatf("axi reset: %0d transactions never closed", axi_issued - axi_completed));
    end

    // configuration kept through every axi reset
    reg_expect(REG_POOL_SIZE, 32'd200, "axi reset: POOL_SIZE");
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0300, "axi reset: REPLAY_TIMEOUT");
    reg_expect(REG_DEST_LIMIT, 32'd12, "axi reset: DEST_LIMIT");
    reg_expect(REG_DOWN_LIMIT, 32'd6, "axi reset: DOWN_LIMIT");
    reg_expect(REG_STATUS_SELECT, 32'd1, "axi reset: STATUS_SELECT");
    for (int port = 0; port < PORTS; port++) begin
      reg_expect(REG_ROUTE0 + 12'(4 * node_for(port, port + 1)), {26'd0, 1'b1, 2'(port), 3'(port + 1)},
                 "axi reset: route entry");
    end
    drain(3000, "axi reset");
    for (int port = 0; port < PORTS; port++) begin
      if (board.restarts[port] != restarts_before[port]) begin
        link_report::error($sformatf("axi reset: link %0d restarted", port));
      end
    end
    check_pool_idle("axi reset");
    status_read_cycle();
    status_sample_cycle();
  endtask

  // A read of STATUS_PORTn completing at E returns status_data as held in cycle E-2. A frame whose
  // word 6 is on its latest lane in cycle L reaches counter 0 in status_data at L+7, so a read
  // completing at L+8 returns the count before it and one at L+9 the count with it. Each far end
  // is held until its control frame is due, then all are let go at once, and port n's read is
  // raised 2 to 5 cycles after word 6, from releases at both parities of the clk_core count.
  task automatic status_sample_cycle();
    logic [31:0] data;
    int base[PORTS];
    int frames[PORTS];
    int edge_cycle;
    int port;
    int last;
    int expected;
    int waited;
    int old_reads;
    int new_reads;
    reg_write(REG_STATUS_SELECT, 32'(STATUS_RX_GOOD));
    status_select_now = STATUS_RX_GOOD;
    hold_partners(1);
    old_reads = 0;
    new_reads = 0;
    for (int attempt = 0; attempt < 16; attempt++) begin
      port = attempt % PORTS;
      wait_cycles(60);
      for (int other = 0; other < PORTS; other++) begin
        reg_read(REG_STATUS_PORT0 + 12'(4 * other), data);
        base[other] = int'(data);
        frames[other] = word6_count[other];
      end
      wait_cycles(1 + attempt % 2);
      hold_partners(0);
      waited = 0;
      while (word6_count[port] == frames[port] && waited < 100) begin
        @(posedge clk_core);
        waited++;
      end
      hold_partners(1);
      if (word6_count[port] == frames[port]) begin
        link_report::error($sformatf("status sample cycle: far end %0d sent no frame", port));
        continue;
      end
      last = word6_last[port];
      wait_cycles(2 + (attempt / 2) % 4);
      reg_read_timed(REG_STATUS_PORT0 + 12'(4 * port), data, edge_cycle);
      expected = base[port] + ((last + 7 <= edge_cycle - 2) ? 1 : 0);
      link_report::note($sformatf("status sample cycle: port %0d word 6 at %0d, read at %0d (L+%0d): %0d, expected %0d",
                                  port, last, edge_cycle, edge_cycle - last, data, expected));
      if (edge_cycle < 0 || word6_count[port] != frames[port] + 1) begin
        link_report::error($sformatf("status sample cycle: port %0d read not timed against a single frame", port));
      end else if (data !== 32'(expected)) begin
        link_report::error($sformatf("status sample cycle: port %0d read at L+%0d returns %0d, expected %0d", port,
                                     edge_cycle - last, data, expected));
      end
      if (edge_cycle - last == 8) begin
        old_reads++;
      end
      if (edge_cycle - last == 9) begin
        new_reads++;
      end
    end
    hold_partners(0);
    if (old_reads == 0 || new_reads == 0) begin
      link_report::error($sformatf("status sample cycle: %0d reads at L+8 and %0d at L+9, both needed", old_reads,
                                   new_reads));
    end
  endtask

  // STATUS_PORTn read completing at W, W+2 and W+4 after a STATUS_SELECT write that takes
  // effect at W: the first two return the previous selection's counter, the third the new one
  task automatic status_read_cycle();
    int counter[2][PORTS];
    int selects[2] = '{STATUS_TX_NEW, STATUS_LINK};
    int from;
    int expected;
    int write_edge;
    int read_edge;
    logic [31:0] data;
    for (int side = 0; side < 2; side++) begin
      read_status(selects[side]);
      counter[side] = status_value;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (counter[0][port] == counter[1][port]) begin
        link_report::error($sformatf("status read cycle: port %0d shows %0d under both selections", port,
                                     counter[0][port]));
      end
    end

    from = 1;
    for (int delay = 0; delay < 3; delay++) begin
      for (int port = 0; port < PORTS; port++) begin
        status_select_race(selects[1 - from], port, delay, data, write_edge, read_edge);
        expected = (delay == 2) ? counter[1 - from][port] : counter[from][port];
        link_report::note($sformatf("status read cycle: select %0d to %0d at W = edge %0d, port %0d read at W+%0d: %0d (old %0d, new %0d)",
                                    selects[from], selects[1 - from], write_edge, port, read_edge - write_edge, data,
                                    counter[from][port], counter[1 - from][port]));
        if (write_edge < 0 || read_edge - write_edge != 2 * delay) begin
          link_report::error($sformatf("status read cycle: port %0d read completed at edge %0d, the write at %0d, not %0d apart",
                                       port, read_edge, write_edge, 2 * delay));
        end else if (data !== 32'(expected)) begin
          link_report::error($sformatf("status read cycle: port %0d read at W+%0d returns %0d, expected %0d", port,
                                       2 * delay, data, expected));
        end
        from = 1 - from;
      end
    end

    // counters unchanged over the case
    for (int side = 0; side < 2; side++) begin
      read_status(selects[side]);
      for (int port = 0; port < PORTS; port++) begin
        if (status_value[port] != counter[side][port]) begin
          link_report::error($sformatf("status read cycle: port %0d counter %0d moved from %0d to %0d", port,
                                       selects[side], counter[side][port], status_value[port]));
        end
      end
    end
  endtask

  // route table, pool limit, invalid routes, registers
  task automatic test_routes();
    logic [31:0] data;
    int full_reads;
    int used;
    int worst_used;
    power_on();

    // identity, reset values, field widths, byte strobes, unmapped space
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_POOL_SIZE, 32'h100, "POOL_SIZE reset value");
    reg_expect(REG_REPLAY_TIMEOUT, 32'h400, "REPLAY_TIMEOUT reset value");
    reg_expect(REG_DEST_LIMIT, 32'h10, "DEST_LIMIT reset value");
    reg_expect(REG_DOWN_LIMIT, 32'h8, "DOWN_LIMIT reset value");
    reg_expect(REG_POOL_USED, 32'h0, "POOL_USED reset value");
    reg_write(REG_POOL_SIZE, 32'h0);
    reg_expect(REG_POOL_USED, 32'h0001_0000, "POOL_USED with POOL_SIZE 0, FULL");
    reg_write(REG_POOL_SIZE, 32'h100);
    reg_expect(REG_POOL_USED, 32'h0, "POOL_USED with POOL_SIZE restored");
    reg_expect(REG_ROUTE_DROPS, 32'h0, "ROUTE_DROPS reset value");
    reg_expect(REG_STATUS_SELECT, 32'h0, "STATUS_SELECT reset value");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_REPLAY_TIMEOUT, 32'hFFFF_FFFF);
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_FFFF, "REPLAY_TIMEOUT width");
    reg_write(REG_REPLAY_TIMEOUT, 32'h0000_1234, 4'b0010);
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_12FF, "REPLAY_TIMEOUT byte strobe");
    reg_write(REG_REPLAY_TIMEOUT, 32'h0000_0400);
    reg_write(REG_REPLAY_TIMEOUT, 32'h0000_FF00, 4'b0001);
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_0400, "REPLAY_TIMEOUT high byte without its strobe");
    reg_write(REG_POOL_SIZE, 32'hFFFF_FF00, 4'b0001);
    reg_expect(REG_POOL_SIZE, 32'h0000_0100, "POOL_SIZE high bits without their strobe");
    reg_write(REG_POOL_SIZE, 32'h0000_01FF, 4'b1110);
    reg_expect(REG_POOL_SIZE, 32'h0000_0100, "POOL_SIZE low byte without its strobe");
    reg_write(REG_DEST_LIMIT, 32'h0000_0003, 4'b1110);
    reg_expect(REG_DEST_LIMIT, 32'h10, "DEST_LIMIT without its strobe");
    reg_write(REG_DOWN_LIMIT, 32'h0000_0003, 4'b1110);
    reg_expect(REG_DOWN_LIMIT, 32'h8, "DOWN_LIMIT without its strobe");
    reg_write(REG_STATUS_SELECT, 32'h0000_0003, 4'b1110);
    reg_expect(REG_STATUS_SELECT, 32'h0, "STATUS_SELECT without its strobe");
    reg_write(REG_POOL_SIZE, 32'hFFFF_FFFF);
    reg_expect(REG_POOL_SIZE, 32'h0000_03FF, "POOL_SIZE width");
    reg_write(REG_STATUS_SELECT, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS_SELECT, 32'h7, "STATUS_SELECT width");
    reg_write(REG_STATUS_SELECT, 32'h0);
    reg_write(REG_ROUTE0 + 12'h3FC, 32'hFFFF_FFFF);
    reg_expect(REG_ROUTE0 + 12'h3FC, 32'h3F, "route entry width");
    reg_write(REG_ROUTE0 + 12'h3FC, 32'h0);
    reg_expect(12'h003, ID_VALUE, "ID at an address with its low bits set");
    reg_expect(12'h034, 32'h0, "unmapped register");
    reg_expect(12'h3FC, 32'h0, "unmapped register");
    reg_write(12'h100, 32'hFFFF_FFFF);
    reg_expect(12'h100, 32'h0, "unmapped register after a write");

    // revision of the base layers and of the metal, read-only
    reg_read(REG_REVISION, data);
    if (data[15:8] !== REVISION_BASE || data[3:0] !== REVISION_METAL) begin
      link_report::error($sformatf("REVISION reads %h: BASE %h and METAL %h, expected %h and %h", data, data[15:8],
                                   data[3:0], REVISION_BASE, REVISION_METAL));
    end
    if (data[31:16] !== 16'h0 || data[7:4] !== 4'h0) begin
      link_report::error($sformatf("REVISION reads %h: bits 31:16 and 7:4 must read 0", data));
    end
    reg_write(REG_REVISION, 32'hFFFF_FFFF);
    reg_write(REG_REVISION + 12'h003, 32'h0000_0000);
    reg_expect(REG_REVISION, {16'h0, REVISION_BASE, 4'h0, REVISION_METAL}, "REVISION after writes");

    // every route entry written and read back (the odd ones only until release 1.3's
    // sign-off left a mutant in the write logic of the route table's group 8)
    for (int node = 0; node < 256; node++) begin
      logic [5:0] entry;
      entry = {node % 9 != 4, 2'((node * 5) >> 3), 3'(node * 3)};
      reg_write(REG_ROUTE0 + 12'(4 * node), {26'd0, entry});
    end
    for (int node = 0; node < 256; node++) begin
      reg_expect(REG_ROUTE0 + 12'(4 * node), {26'd0, board.route[node]}, $sformatf("route entry %0d", node));
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        requester.node_of[port][dest] = 8'h00;
      end
    end
    for (int node = 0; node < 256; node++) begin
      if (board.route[node][5]) begin
        requester.node_of[board.route[node][4:3]][board.route[node][2:0]] = 8'(node);
      end
    end
    requester.invalid_nodes.delete();
    for (int node = 4; node < 256; node += 9) begin
      requester.invalid_nodes.push_back(8'(node));
    end
    wait_links(4'hF, 3000, "start");

    // loads to every destination of every port
    loads_everywhere("every destination");

    // 48 loads open on one port at once: the link tags in use are never taken again
    partners[1].rsp_hold_until = partners[1].cycle + 700;
    requester.paired = 0;
    requester.port_mask = 4'b0010;
    requester.load_percent = 100;
    requester.remaining = 48;
    requester.enable = 1;
    wait_cycles(600);
    if (board.loads_to_port(1) < 48) begin
      link_report::error($sformatf("many open loads: only %0d loads open on port 1", board.loads_to_port(1)));
    end
    requester.remaining = -1;
    requester.port_mask = 4'hF;
    drain(2000, "many open loads");

    // a far end that answers one link tag twice: the second answer is discarded and counted
    read_status(STATUS_DISCARDS);
    for (int port = 0; port < PORTS; port++) begin
      tx_new_base[port] = status_value[port];
      partners[port].duplicate_responses = 2;
    end
    requester.paired = 1;
    requester.load_percent = 100;
    requester.remaining = 16;
    requester.enable = 1;
    wait_cycles(400);
    requester.remaining = -1;
    drain(2000, "duplicate responses");
    read_status(STATUS_DISCARDS);
    for (int port = 0; port < PORTS; port++) begin
      if (status_value[port] - tx_new_base[port] != 2) begin
        link_report::error($sformatf("duplicate responses: port %0d counted %0d discarded responses, expected 2", port,
                                     status_value[port] - tx_new_base[port]));
      end
    end

    // pool at its limit with loads and stores to invalid routes
    reg_write(REG_POOL_SIZE, 32'd3);
    board.max_admitted = 0;
    for (int port = 0; port < PORTS; port++) begin
      partners[port].rsp_delay_min = 20;
      partners[port].rsp_delay_max = 60;
    end
    requester.paired = 0;
    requester.invalid_percent = 30;
    requester.load_percent = 70;
    requester.enable = 1;
    worst_used = 0;
    full_reads = 0;
    for (int sample = 0; sample < 30; sample++) begin
      reg_read(REG_POOL_USED, data);
      if (int'(data[9:0]) > worst_used) begin
        worst_used = int'(data[9:0]);
      end
      if (data[16] !== (data[9:0] >= 10'd3) || data[31:17] !== '0 || data[15:10] !== '0) begin
        link_report::error($sformatf("POOL_USED reads %h with POOL_SIZE 3", data));
      end
      full_reads += data[16];
    end
    if (full_reads == 0) begin
      link_report::error("POOL_USED: the pool at 3 was never read full");
    end
    if (worst_used > 3) begin
      link_report::error($sformatf("POOL_USED read %0d with POOL_SIZE 3", worst_used));
    end
    requester.enable = 0;
    while (requester.valid) begin
      @(negedge clk_core);
    end
    requester.force_beat(OP_LOAD, requester.invalid_nodes[1], 7'h7E);
    while (requester.valid) begin
      @(negedge clk_core);
    end
    requester.force_beat(OP_STORE, requester.invalid_nodes[2], 7'h7F);
    while (requester.valid) begin
      @(negedge clk_core);
    end
    drain(3000, "pool limit");
    if (board.max_admitted != 3) begin
      link_report::error($sformatf("pool limit: at most %0d loads were past the pool at once with POOL_SIZE 3",
                                   board.max_admitted));
    end
    check_pool_idle("pool limit");
    if (board.route_drops == 0) begin
      link_report::error("pool limit: no store went to an invalid route");
    end

    // POOL_SIZE written below the loads already past the pool: none more pass until it falls under
    reg_write(REG_POOL_SIZE, 32'd256);
    for (int port = 0; port < PORTS; port++) begin
      partners[port].rsp_delay_min = 60;
      partners[port].rsp_delay_max = 90;
    end
    requester.paired = 1;
    requester.invalid_percent = 0;
    requester.load_percent = 100;
    requester.enable = 1;
    wait_cycles(200);
    worst_used = board.admitted;
    reg_write(REG_POOL_SIZE, 32'd2);
    reg_read(REG_POOL_USED, data);
    if (data[16] !== 1'b1 || data[9:0] < 10'd2) begin
      link_report::error($sformatf("POOL_USED reads %h after POOL_SIZE was written to 2 below it", data));
    end
    wait_cycles(400);
    stop_traffic();
    drain(3000, "pool size lowered");
    if (worst_used < 8) begin
      link_report::error($sformatf("pool size lowered: only %0d loads were past the pool when it was lowered",
                                   worst_used));
    end

    // error answers from both fabrics, all routes in use
    reg_write(REG_POOL_SIZE, 32'd256);
    for (int port = 0; port < PORTS; port++) begin
      partners[port].rsp_delay_min = 1;
      partners[port].rsp_delay_max = 10;
      partners[port].rsp_error_percent = 20;
    end
    responder.error_percent = 20;
    requester.any_node = 1;
    traffic(1500, 50, 50);
    requester.any_node = 0;
    drain(3000, "error answers");
    check_pool_idle("error answers");
    link_report::note($sformatf("routes: %0d loads with data, %0d error responses, %0d stores dropped for no route",
                                board.responses_data, board.responses_error, board.route_drops));
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "nack_latency": test_nack_latency();
      "stores": test_stores();
      "responses": test_responses();
      "lane_errors": test_lane_errors();
      "restart": test_restart();
      "dead_link": test_dead_link();
      "skew": test_skew();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "routes": test_routes();
      "random_order": test_random_order();
      "starts": test_starts();
      "fabric_latency": test_fabric_latency();
      "restart_lookup": test_restart_lookup();
      "stage_reset": test_stage_reset();
      default: begin
        failure_reason = $sformatf("unknown test %s", name);
      end
    endcase
  endtask
