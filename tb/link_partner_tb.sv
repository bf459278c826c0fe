module link_partner_tb;
  import link_ref_model::*;

  logic clk = 1'b0;
  int cycle = 0;
  link_pair_board board;
  link_endpoint ends[2];
  link_lane_channel channels[2];
  logic [63:0] arriving[2];
  bit running = 0;

  always #5 clk = ~clk;

  // both ends, each through its own lane channel
  always @(posedge clk) begin
    if (running) begin
      logic [63:0] sent[2];
      int serial;
      int index;
      cycle++;
      for (int side = 0; side < 2; side++) begin
        sent[side] = ends[side].step(arriving[side], cycle, serial, index);
        arriving[1 - side] <= channels[side].step(sent[side], serial, index);
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_up(int limit, string step);
    int waited;
    waited = 0;
    while (!(ends[0].state == STATE_UP && ends[1].state == STATE_UP && ends[0].peer_up_seen &&
             ends[1].peer_up_seen)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        link_report::error($sformatf("%s: link not up after %0d cycles: %s | %s", step, limit, ends[0].describe(),
                                     ends[1].describe()));
        return;
      end
    end
  endtask

  task automatic drain(int limit, string step);
    int waited;
    ends[0].gen_enable = 0;
    ends[1].gen_enable = 0;
    waited = 0;
    while (!(ends[0].idle() && ends[1].idle())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        link_report::error($sformatf("%s: traffic not drained after %0d cycles: %s | %s", step, limit,
                                     ends[0].describe(), ends[1].describe()));
        return;
      end
    end
    for (int side = 0; side < 2; side++) begin
      if (ends[side].state == STATE_UP && ends[side].link_credits != REQUEST_SLOTS) begin
        link_report::error($sformatf("%s: end %0d holds %0d link credits at rest", step, side,
                                     ends[side].link_credits));
      end
      if (board.streams[side].required() != 0) begin
        link_report::error($sformatf("%s: %0d requests never reached end %0d", step,
                                     board.streams[side].required(), side));
      end
      board.streams[side].drop_risk();
    end
  endtask

  task automatic traffic(int cycles, int load_percent);
    for (int side = 0; side < 2; side++) begin
      ends[side].gen_enable = 1;
      ends[side].gen_load_percent = load_percent;
    end
    wait_cycles(cycles);
  endtask

  task automatic check_rates(string step, real limit);
    for (int side = 0; side < 2; side++) begin
      real tx;
      tx = ends[side].tx_interval();
      $display("%s: end %0d sends a new frame every %0.2f cycles (%0d frames)", step, side, tx,
               ends[side].meas_tx_count);
      if (tx > limit) begin
        link_report::error($sformatf("%s: end %0d new frame interval %0.2f above %0.2f", step, side, tx, limit));
      end
    end
  endtask

  task automatic check_crc();
    logic [31:0] crc;
    logic [63:0] words[5];
    string text;
    text = "123456789";
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) begin
      crc = link_crc::update(crc, text[i]);
    end
    if (~crc != 32'hCBF4_3926) begin
      link_report::error($sformatf("crc of the check string is %h", ~crc));
    end
    // 40-byte vectors, values from zlib.crc32
    for (int i = 0; i < 40; i++) begin
      words[i / 8][8*(i % 8) +: 8] = 8'(i);
    end
    if (link_crc::over_words(words) != 32'h0DA6_2E3C) begin
      link_report::error($sformatf("crc of bytes 0..39 is %h", link_crc::over_words(words)));
    end
    for (int i = 0; i < 40; i++) begin
      words[i / 8][8*(i % 8) +: 8] = 8'(i * 37 + 11);
    end
    if (link_crc::over_words(words) != 32'h837E_7E78) begin
      link_report::error($sformatf("crc of the mixed bytes is %h", link_crc::over_words(words)));
    end
  endtask

  initial begin
    int seed;
    arriving[0] = IDLE_WORD;
    arriving[1] = IDLE_WORD;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($test$plusargs("verbose")) begin
      link_report::verbose = 1;
    end
    check_crc();
    board = new();
    for (int side = 0; side < 2; side++) begin
      ends[side] = new(side, 2, $sformatf("end%0d", side), board);
      channels[side] = new();
      channels[side].latency = 4;
    end
    void'($value$plusargs("mutation=%d", ends[1].mutation));
    ends[0].reset();
    ends[1].reset();
    running = 1;

    // start and clean traffic
    wait_up(400, "start");
    for (int side = 0; side < 2; side++) begin
      ends[side].measure(cycle + 300, cycle + 2300);
    end
    traffic(2400, 50);
    check_rates("clean traffic", 8.05);
    drain(2000, "clean traffic");

    // all stores, one way
    ends[0].gen_load_percent = 0;
    ends[0].gen_enable = 1;
    ends[0].measure(cycle + 200, cycle + 1200);
    wait_cycles(1300);
    $display("one-way stores: end 0 sends a new frame every %0.2f cycles", ends[0].tx_interval());
    if (ends[0].tx_interval() > 8.05) begin
      link_report::error("one-way stores slower than one frame per 8 cycles");
    end
    drain(2000, "one-way stores");

    // corrupted and dropped frames of each kind
    for (int side = 0; side < 2; side++) begin
      ends[side].plan_fault(0, FAULT_CORRUPT, 1 << OP_CONTROL, 3, 1, 2);
      ends[side].plan_fault(0, FAULT_CORRUPT, 1 << OP_STORE, 5, 3, 1);
      ends[side].plan_fault(0, FAULT_DROP, 1 << OP_LOAD, 4, 0, 0);
      ends[side].plan_fault(0, FAULT_DROP, 1 << OP_LOAD_RSP, 2, 0, 0);
      ends[side].plan_fault(1, FAULT_CORRUPT, 1 << OP_CONTROL, 1, 0, 0);
      ends[side].plan_fault(1, FAULT_DROP, 1 << OP_LOAD_RSP, 3, 0, 0);
    end
    traffic(3000, 50);
    for (int side = 0; side < 2; side++) begin
      ends[side].measure(cycle + 100, cycle + 1600);
    end
    wait_cycles(1700);
    check_rates("after lane faults", 8.05);
    drain(3000, "lane faults");

    // random bit errors
    channels[0].error_per_million = 2000;
    channels[1].error_per_million = 2000;
    traffic(3000, 50);
    channels[0].error_per_million = 0;
    channels[1].error_per_million = 0;
    wait_up(2000, "after bit errors");
    drain(6000, "bit errors");
    $display("bit errors: %0d and %0d injected, restarts %0d and %0d", channels[0].errors_injected,
             channels[1].errors_injected, ends[0].stat_restarts, ends[1].stat_restarts);

    // far fabric stalled past the replay timeout
    ends[1].replay_timeout = 64;
    ends[0].replay_timeout = 64;
    ends[1].drain_hold_until = ends[1].cycle + 600;
    traffic(1500, 30);
    drain(4000, "stalled drain");
    if (ends[0].state != STATE_UP || ends[1].state != STATE_UP) begin
      link_report::error("stalled drain took the link down");
    end

    // reset of one end in mid-traffic
    for (int side = 0; side < 2; side++) begin
      ends[side].replay_timeout = 1024;
      ends[side].rsp_error_percent = 10;
    end
    traffic(600, 50);
    ends[1].reset();
    wait_up(2000, "after far reset");
    traffic(1500, 50);
    drain(4000, "far reset");

    // one end hears an init before it sends one, so its first init has the flag set
    drain(2000, "before init race");
    ends[0].reset();
    ends[1].reset();
    ends[1].hold_tx = 1;
    wait_cycles(200);
    ends[1].hold_tx = 0;
    wait_up(1000, "init race");
    traffic(300, 50);
    drain(2000, "init race");

    // lost lock on one direction
    channels[0].silent = 4'b1111;
    traffic(400, 50);
    channels[0].silent = 4'b0000;
    wait_up(3000, "after silent lanes");
    traffic(1000, 50);
    drain(4000, "silent lanes");

    running = 0;
    for (int side = 0; side < 2; side++) begin
      $display("end %0d: sent %0d new %0d replayed %0d control %0d init, received %0d good %0d crc %0d replays compared, restarts %0d",
               side, ends[side].stat_sent_new, ends[side].stat_sent_replay, ends[side].stat_sent_control,
               ends[side].stat_sent_init, ends[side].stat_rx_good, ends[side].stat_rx_crc,
               ends[side].stat_rx_replays, ends[side].stat_restarts);
      $display("end %0d: requests delivered %0d skipped %0d, responses %0d", side,
               board.streams[side].delivered, board.streams[side].skipped, ends[side].stat_responses_done);
    end
    if (link_report::errors > 0) begin
      $display("%0d errors, first: %s", link_report::errors, link_report::first_error);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(10 * 200000);
    $display("watchdog: self test did not finish");
    $display("BENCH FAIL");
    $finish;
  end
endmodule
