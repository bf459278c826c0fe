package link_ref_model;

  // link constants
  localparam int PORTS = 4;
  localparam int DESKEW_DEPTH = 8;
  localparam int MAX_SKEW_WORDS = DESKEW_DEPTH - 2;
  localparam int MAX_PHY_LATENCY = 4;
  localparam int REQUEST_SLOTS = 7;
  localparam int RESPONSE_SLOTS = 2;
  localparam int WINDOW_FRAMES = 32;
  localparam int SLOT_WORDS = 8;
  localparam int INIT_GAP_WORDS = 16;
  localparam int CONTROL_PERIOD = 64;
  localparam int QUIESCE_CYCLES = 64;
  localparam int LOCK_FAIL_FRAMES = 4;
  localparam int LOCK_IDLE_CYCLES = 256;
  localparam int LINK_TAGS = 128;
  localparam int DESTS = 8;

  // shortest reset pulses, in clk_core periods
  // The core minimum is four periods, set by the divider's stop, and the AXI minimum two clk_axi
  // periods. Both are counted in cycles: at 6.667 ns a 30 ns pulse would last a fifth edge that
  // the 7.5 ns grade does not see.
  localparam int RESET_CORE_MIN_CYCLES = 4;
  localparam int RESET_AXI_MIN_CYCLES = 4;

  localparam logic [63:0] IDLE_WORD = 64'h0707_0707_0707_0707;
  localparam logic [63:0] PREAMBLE_WORD = 64'hD555_5555_5555_5555;
  localparam logic [31:0] IDLE_HALF = 32'h0707_0707;

  localparam logic [3:0] OP_INIT = 4'd0;
  localparam logic [3:0] OP_CONTROL = 4'd1;
  localparam logic [3:0] OP_LOAD = 4'd2;
  localparam logic [3:0] OP_STORE = 4'd3;
  localparam logic [3:0] OP_LOAD_RSP = 4'd4;
  localparam logic [3:0] OP_ERROR_RSP = 4'd5;

  typedef struct packed {
    logic [27:0] addr;
    logic [2:0] dest;
    logic [6:0] tag;
    logic [3:0] opcode;
    logic [2:0] credit;
    logic nack;
    logic [5:0] ack;
    logic [11:0] seq;
  } frame_header_t;

  typedef struct packed {
    logic [255:0] data;
    frame_header_t header;
  } link_frame_t;

  typedef struct packed {
    logic reserved;
    logic [27:0] addr;
    logic [6:0] tag;
    logic [7:0] node;
    logic [3:0] opcode;
  } fabric_header_t;

  typedef enum int {
    STATE_QUIESCE = 0,
    STATE_INIT = 1,
    STATE_UP = 2
  } link_state_e;

  typedef enum int {
    FAULT_CORRUPT = 0,
    FAULT_DROP = 1,
    FAULT_RENUMBER = 2
  } fault_kind_e;

  // one planned fault on frames of the kinds in opcode_mask
  typedef struct {
    fault_kind_e kind;
    int opcode_mask;
    int skip;
    int word;
    int lane;
    logic [15:0] flip;
  } fault_t;

  typedef struct packed {
    logic [3:0] opcode;
    logic [2:0] dest;
    logic [6:0] tag;
    logic [27:0] addr;
    logic [255:0] data;
    logic check_tag;
    logic at_risk;
  } expected_request_t;

  typedef struct {
    int due;
    link_frame_t frame;
  } pending_frame_t;

  typedef struct {
    int due;
    fabric_header_t header;
    logic [255:0] data;
  } pending_beat_t;

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      OP_INIT: return "init";
      OP_CONTROL: return "control";
      OP_LOAD: return "load";
      OP_STORE: return "store";
      OP_LOAD_RSP: return "load-rsp";
      OP_ERROR_RSP: return "error-rsp";
      default: return $sformatf("reserved-%0d", opcode);
    endcase
  endfunction

  function automatic bit is_request_op(logic [3:0] opcode);
    return (opcode == OP_LOAD) || (opcode == OP_STORE);
  endfunction

  function automatic bit is_response_op(logic [3:0] opcode);
    return (opcode == OP_LOAD_RSP) || (opcode == OP_ERROR_RSP);
  endfunction

  function automatic logic [7:0] far_node(int port, logic [2:0] dest);
    return {3'b000, 2'(port), dest};
  endfunction

  // data that a fabric returns for a load, from its node and address
  function automatic logic [255:0] load_data(logic [7:0] node, logic [27:0] addr);
    logic [255:0] data;
    logic [31:0] mix;
    for (int i = 0; i < 8; i++) begin
      mix = {addr, 4'(i)} ^ {node, 24'h3C5A96};
      mix = mix * 32'h9E37_79B1;
      mix = mix ^ (mix >> 15);
      mix = mix * 32'h85EB_CA77;
      mix = mix ^ (mix >> 13);
      data[32*i +: 32] = mix;
    end
    return data;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = $urandom;
    end
    return data;
  endfunction

  // errors and notes of every model
  class link_report;
    static int errors = 0;
    static int max_print = 40;
    static string first_error = "";
    static bit verbose = 0;

    static function void error(string message);
      if (errors < max_print) begin
        $display("[%0t] ERROR %s", $time, message);
      end
      if (errors == 0) begin
        first_error = message;
      end
      errors++;
    endfunction

    static function void note(string message);
      $display("[%0t] %s", $time, message);
    endfunction

    static function void debug(string message);
      if (verbose) begin
        $display("[%0t] %s", $time, message);
      end
    endfunction
  endclass

  // ieee 802.3 crc-32, table driven, bytes in wire order
  class link_crc;
    static logic [31:0] table_entry[256];
    static bit built = 0;

    static function void build();
      logic [31:0] value;
      for (int index = 0; index < 256; index++) begin
        value = 32'(index);
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          if (value[0]) begin
            value = (value >> 1) ^ 32'hEDB8_8320;
          end else begin
            value = value >> 1;
          end
        end
        table_entry[index] = value;
      end
      built = 1;
    endfunction

    static function logic [31:0] update(logic [31:0] crc, logic [7:0] value);
      if (!built) begin
        build();
      end
      return (crc >> 8) ^ table_entry[crc[7:0] ^ value];
    endfunction

    static function logic [31:0] over_words(logic [63:0] words[5]);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int word = 0; word < 5; word++) begin
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          crc = update(crc, words[word][8*byte_index +: 8]);
        end
      end
      return ~crc;
    endfunction

    static function logic [31:0] of_frame(link_frame_t frame);
      logic [63:0] words[5];
      words[0] = frame.header;
      for (int word = 0; word < 4; word++) begin
        words[word + 1] = frame.data[64*word +: 64];
      end
      return over_words(words);
    endfunction
  endclass

  // words of one slot
  function automatic logic [63:0] slot_word(link_frame_t frame, logic [31:0] crc, int index);
    case (index)
      0: return PREAMBLE_WORD;
      1: return frame.header;
      2, 3, 4, 5: return frame.data[64*(index - 2) +: 64];
      6: return {IDLE_HALF, crc};
      default: return IDLE_WORD;
    endcase
  endfunction

  // expected requests of one direction, in order
  class request_stream;
    string name;
    expected_request_t entries[$];
    int delivered = 0;
    int skipped = 0;

    function new(string name);
      this.name = name;
    endfunction

    function void push(logic [3:0] opcode, logic [2:0] dest, logic [6:0] tag, logic [27:0] addr,
                       logic [255:0] data, bit check_tag, bit at_risk);
      expected_request_t entry;
      entry.opcode = opcode;
      entry.dest = dest;
      entry.tag = tag;
      entry.addr = addr;
      entry.data = data;
      entry.check_tag = check_tag;
      entry.at_risk = at_risk;
      entries.push_back(entry);
    endfunction

    function void mark_risk();
      foreach (entries[i]) begin
        entries[i].at_risk = 1;
      end
    endfunction

    function void drop_risk();
      expected_request_t kept[$];
      foreach (entries[i]) begin
        if (!entries[i].at_risk) begin
          kept.push_back(entries[i]);
        end else begin
          skipped++;
        end
      end
      entries = kept;
    endfunction

    function bit same_request(expected_request_t entry, logic [3:0] opcode, logic [2:0] dest, logic [6:0] tag,
                         logic [27:0] addr, logic [255:0] data);
      if (entry.opcode != opcode || entry.dest != dest || entry.addr != addr) begin
        return 0;
      end
      if (entry.check_tag && opcode == OP_LOAD && entry.tag != tag) begin
        return 0;
      end
      return entry.data == data;
    endfunction

    function int required();
      int count;
      count = 0;
      foreach (entries[i]) begin
        if (!entries[i].at_risk) begin
          count++;
        end
      end
      return count;
    endfunction

    // an observed request must be the oldest one not lost to a restart
    function void observe(logic [3:0] opcode, logic [2:0] dest, logic [6:0] tag, logic [27:0] addr,
                          logic [255:0] data);
      int found;
      found = -1;
      for (int i = 0; i < entries.size(); i++) begin
        if (same_request(entries[i], opcode, dest, tag, addr, data)) begin
          found = i;
          break;
        end
        if (!entries[i].at_risk) begin
          break;
        end
      end
      if (found >= 0) begin
        for (int i = 0; i < found; i++) begin
          void'(entries.pop_front());
          skipped++;
        end
        void'(entries.pop_front());
        delivered++;
        return;
      end
      found = -1;
      for (int i = 0; i < entries.size(); i++) begin
        if (same_request(entries[i], opcode, dest, tag, addr, data)) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        if (entries.size() > 0) begin
          link_report::error($sformatf("%s: unexpected %s dest %0d tag %0d addr %h (next expected %s dest %0d addr %h)",
                                       name, opcode_name(opcode), dest, tag, addr,
                                       opcode_name(entries[0].opcode), entries[0].dest, entries[0].addr));
        end else begin
          link_report::error($sformatf("%s: unexpected %s dest %0d tag %0d addr %h (none expected)",
                                       name, opcode_name(opcode), dest, tag, addr));
        end
        return;
      end
      link_report::error($sformatf("%s: %s addr %h arrived ahead of %0d older request(s), first %s addr %h",
                                   name, opcode_name(opcode), addr, found, opcode_name(entries[0].opcode),
                                   entries[0].addr));
      for (int i = 0; i <= found; i++) begin
        void'(entries.pop_front());
      end
      delivered++;
    endfunction
  endclass

  // what the models tell each other about traffic; the default checks nothing
  class link_board;
    virtual function void request_sent(int side, int port, link_frame_t frame);
    endfunction
    virtual function void request_received(int side, int port, link_frame_t frame);
    endfunction
    virtual function void request_after_stray_init(int side, int port, link_frame_t frame);
    endfunction
    virtual function void far_answer(int side, int port, link_frame_t load, bit error);
    endfunction
    virtual function bit response_error_allowed(int side, int port, logic [6:0] tag);
      return 1;
    endfunction
    virtual function void link_restart(int side, int port);
    endfunction
    virtual function void link_stable(int side, int port);
    endfunction
  endclass

  // lane faults between a transmitter and a receiver
  class link_lane_channel;
    int latency = 0;
    int skew[4];
    bit [3:0] silent = 4'b0000;
    bit [3:0] noise = 4'b0000;
    int error_per_million = 0;
    int errors_injected = 0;
    logic [15:0] history[4][32];
    int serial_history[4][32];
    int index_history[4][32];
    int head = 0;
    int out_serial[4];
    int out_index[4];

    function new();
      for (int lane = 0; lane < 4; lane++) begin
        skew[lane] = 0;
        out_serial[lane] = -1;
        out_index[lane] = -1;
        for (int i = 0; i < 32; i++) begin
          history[lane][i] = 16'h0707;
          serial_history[lane][i] = -1;
          index_history[lane][i] = -1;
        end
      end
    endfunction

    function int delay_of(int lane);
      return latency + skew[lane];
    endfunction

    function logic [63:0] step(logic [63:0] word, int serial, int index);
      logic [63:0] result;
      int position;
      head = (head + 1) % 32;
      for (int lane = 0; lane < 4; lane++) begin
        history[lane][head] = word[16*lane +: 16];
        serial_history[lane][head] = serial;
        index_history[lane][head] = index;
      end
      for (int lane = 0; lane < 4; lane++) begin
        position = (head - delay_of(lane) + 64) % 32;
        result[16*lane +: 16] = history[lane][position];
        out_serial[lane] = serial_history[lane][position];
        out_index[lane] = index_history[lane][position];
        if (silent[lane]) begin
          result[16*lane +: 16] = 16'h0000;
          out_serial[lane] = -1;
        end
        if (noise[lane]) begin
          result[16*lane +: 16] = 16'($urandom);
          out_serial[lane] = -1;
        end
      end
      if (error_per_million > 0 && $urandom_range(999999) < error_per_million) begin
        position = $urandom_range(63);
        result[position] = ~result[position];
        errors_injected++;
      end
      return result;
    endfunction

    // cycle at which the latest lane shows a given word of a frame
    function int lane_serial(int lane);
      return out_serial[lane];
    endfunction

    function int lane_index(int lane);
      return out_index[lane];
    endfunction

    function bit all_lanes_at(int serial, int index);
      for (int lane = 0; lane < 4; lane++) begin
        if (out_serial[lane] != serial || out_index[lane] != index) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // far end of one link: port protocol, its top and its fabric
  class link_endpoint;
    int side;
    int port;
    string name;
    link_board board;

    // protocol settings
    int replay_timeout = 1024;
    int down_limit = 8;
    int init_gap = INIT_GAP_WORDS;
    int control_period = CONTROL_PERIOD;
    int nack_holdoff = 48;
    bit hold_tx = 0;
    int tx_hold_until = 0;
    bit ignore_credits = 0;
    bit check_credits = 1;
    bit check_acks = 1;
    int dest_limit = 16;
    int near_dest_limit = 16;
    bit ack_hold = 0;
    logic [5:0] held_ack = 0;
    bit deaf_numbered = 0;
    int fake_markers = 0;
    int duplicate_responses = 0;

    // deliberate faults of this model, to see its checks fail
    int mutation = 0;

    // replay watch
    logic [11:0] watch_seq = 0;
    int watch_from = -1;
    int watch_cycle = -1;

    // far fabric settings
    bit gen_enable = 0;
    bit gen_alternate = 0;
    bit gen_last_load = 0;
    int gen_load_percent = 50;
    int gen_gap = 0;
    int gen_remaining = -1;
    logic [7:0] gen_dest_mask = 8'hFF;
    int rsp_delay_min = 2;
    int rsp_delay_max = 12;
    int rsp_error_percent = 0;
    int rsp_hold_until = 0;
    int drain_percent = 100;
    int drain_hold_until = 0;

    // link control
    int cycle = 0;
    link_state_e state = STATE_QUIESCE;
    bit ack_flag = 0;
    bit sent_init = 0;
    bit peer_up_seen = 0;
    int quiesce_start = 0;
    int last_init_rx = -1000;

    // transmitter
    logic [11:0] next_seq = 0;
    logic [11:0] oldest = 0;
    link_frame_t window[64];
    int sent_cycle[64];
    bit replaying = 0;
    logic [11:0] replay_ptr = 0;
    int oldest_wait = 0;
    int replays_without_progress = 0;
    logic [11:0] last_nack_seq = 0;
    bit last_nack_valid = 0;
    int last_replay_cycle = -1000;
    int link_credits = REQUEST_SLOTS;
    logic [2:0] last_credit_in = 0;
    logic [5:0] last_ack_in = 0;
    logic [5:0] last_ack_out = 0;
    bit last_nack_out = 0;
    logic [2:0] last_credit_out = 0;
    bit ack_request = 0;
    int since_frame = 0;
    link_frame_t req_q[$];
    link_frame_t rsp_q[$];

    // far fabric
    pending_frame_t far_pending[$];
    bit ledger_valid[LINK_TAGS];
    logic [2:0] ledger_dest[LINK_TAGS];
    logic [27:0] ledger_addr[LINK_TAGS];
    int dest_count[DESTS];
    int tag_ptr = 0;
    logic [25:0] addr_counter = 0;
    int gen_wait = 0;
    int near_outstanding[DESTS];
    bit near_tag_busy[LINK_TAGS];

    // serializer
    logic [63:0] slot[8];
    int slot_pos = 8;
    int idle_run = 64;
    int frame_serial = 0;
    int slot_serial = -1;
    logic [3:0] slot_opcode = 0;
    bit slot_new = 0;
    fault_t tx_faults[$];
    fault_t rx_faults[$];

    // receiver
    logic [63:0] rx_words[8];
    int rx_pos = 0;
    bit rx_prev_idle = 0;
    bit locked = 0;
    int crc_fail_run = 0;
    int no_slot_cycles = 0;
    int rx_start_cycle = 0;
    logic [11:0] expected = 0;
    bit send_nack = 0;
    logic [2:0] drained = 0;
    link_frame_t req_buf[$];
    link_frame_t copy[int];

    // statistics
    int stat_sent_new = 0;
    int stat_sent_replay = 0;
    int stat_sent_control = 0;
    int stat_sent_init = 0;
    int stat_sent_corrupt = 0;
    int stat_sent_dropped = 0;
    int stat_sent_renumbered = 0;
    int stat_sent_after_stray = 0;
    bit stray_init = 0;
    bit after_stray = 0;
    int stat_rx_good = 0;
    int stat_rx_crc = 0;
    int stat_rx_new = 0;
    int stat_rx_dup = 0;
    int stat_rx_ooo = 0;
    int stat_rx_nacks = 0;
    int stat_rx_replays = 0;
    int stat_replays = 0;
    int stat_restarts = 0;
    int stat_ups = 0;
    int stat_drops = 0;
    int stat_discarded = 0;
    int stat_lock_losses = 0;
    int stat_requests_done = 0;
    int stat_responses_done = 0;
    int stat_max_near_outstanding = 0;
    int stat_flagged_first_init = 0;
    bit init_heard = 0;

    // frame rate measurement
    int meas_from = -1;
    int meas_to = -1;
    int meas_tx_count = 0;
    int meas_tx_first = 0;
    int meas_tx_last = 0;
    int meas_rx_count = 0;
    int meas_rx_first = 0;
    int meas_rx_last = 0;
    int meas_rx_control = 0;
    int meas_rx_responses = 0;

    function new(int side, int port, string name, link_board board);
      this.side = side;
      this.port = port;
      this.name = name;
      this.board = board;
      for (int i = 0; i < LINK_TAGS; i++) begin
        ledger_valid[i] = 0;
        ledger_dest[i] = 0;
        ledger_addr[i] = 0;
        near_tag_busy[i] = 0;
      end
      for (int i = 0; i < DESTS; i++) begin
        dest_count[i] = 0;
        near_outstanding[i] = 0;
      end
      for (int i = 0; i < 64; i++) begin
        window[i] = '0;
        sent_cycle[i] = 0;
      end
      for (int i = 0; i < 8; i++) begin
        slot[i] = IDLE_WORD;
        rx_words[i] = IDLE_WORD;
      end
      addr_counter = 26'($urandom);
    endfunction

    function string describe();
      return $sformatf("%s state %0d lock %0d next %0d oldest %0d expected %0d credits %0d req_buf %0d",
                       name, state, locked, next_seq, oldest, expected, link_credits, req_buf.size());
    endfunction

    // far end reset: every state cleared, init follows
    function void reset();
      link_report::debug($sformatf("%s: reset", name));
      if (state != STATE_QUIESCE) begin
        board.link_restart(side, port);
      end
      req_q.delete();
      rsp_q.delete();
      far_pending.delete();
      req_buf.delete();
      for (int i = 0; i < LINK_TAGS; i++) begin
        ledger_valid[i] = 0;
        near_tag_busy[i] = 0;
      end
      for (int i = 0; i < DESTS; i++) begin
        dest_count[i] = 0;
        near_outstanding[i] = 0;
      end
      locked = 0;
      crc_fail_run = 0;
      rx_pos = 0;
      slot_pos = 8;
      idle_run = 0;
      replaying = 0;
      ack_hold = 0;
      stray_init = 0;
      after_stray = 0;
      state = STATE_QUIESCE;
      quiesce_start = cycle;
      stat_restarts++;
    endfunction

    function int window_count();
      return int'(12'(next_seq - oldest));
    endfunction

    function void enter_quiesce(string reason);
      if (state == STATE_QUIESCE) begin
        return;
      end
      link_report::debug($sformatf("%s: quiesce (%s)", name, reason));
      after_stray = 0;
      state = STATE_QUIESCE;
      quiesce_start = cycle;
      stat_restarts++;
      board.link_restart(side, port);
      stat_discarded += rsp_q.size();
      req_q.delete();
      rsp_q.delete();
      for (int i = 0; i < LINK_TAGS; i++) begin
        ledger_valid[i] = 0;
      end
      for (int i = 0; i < DESTS; i++) begin
        dest_count[i] = 0;
      end
      replaying = 0;
    endfunction

    function void leave_quiesce();
      state = STATE_INIT;
      next_seq = 0;
      oldest = 0;
      replaying = 0;
      oldest_wait = 0;
      replays_without_progress = 0;
      last_nack_valid = 0;
      link_credits = REQUEST_SLOTS;
      last_credit_in = 0;
      last_ack_in = 0;
      expected = 0;
      send_nack = 0;
      drained = 0;
      last_ack_out = 0;
      last_nack_out = 0;
      last_credit_out = 0;
      ack_request = 0;
      ack_flag = 0;
      sent_init = 0;
      init_heard = 0;
      peer_up_seen = 0;
      tag_ptr = 0;
      copy.delete();
      for (int i = 0; i < LINK_TAGS; i++) begin
        near_tag_busy[i] = 0;
      end
      for (int i = 0; i < DESTS; i++) begin
        near_outstanding[i] = 0;
      end
    endfunction

    function void lose_lock(string reason);
      if (!locked) begin
        return;
      end
      link_report::debug($sformatf("%s: lock lost (%s)", name, reason));
      locked = 0;
      stat_lock_losses++;
      enter_quiesce("lock lost");
    endfunction

    function void go_up();
      state = STATE_UP;
      stat_ups++;
      since_frame = 0;
      link_report::debug($sformatf("%s: up", name));
    endfunction

    // transmitter
    function void freshen(ref link_frame_t frame);
      frame.header.ack = ack_hold ? held_ack : expected[5:0];
      frame.header.nack = ack_hold ? 1'b0 : send_nack;
      frame.header.credit = drained;
      last_ack_out = expected[5:0];
      last_nack_out = send_nack;
      last_credit_out = drained;
      ack_request = 0;
      since_frame = 0;
    endfunction

    function void number(ref link_frame_t frame);
      frame.header.seq = next_seq;
      if (window_count() == 0) begin
        oldest_wait = 0;
      end
      window[next_seq[5:0]] = frame;
      sent_cycle[next_seq[5:0]] = cycle;
      next_seq = next_seq + 1;
      stat_sent_new++;
      slot_new = 1;
      if (cycle >= meas_from && meas_from >= 0 && (meas_to < 0 || cycle < meas_to)) begin
        if (meas_tx_count == 0) begin
          meas_tx_first = cycle;
        end
        meas_tx_last = cycle;
        meas_tx_count++;
      end
    endfunction

    function bit control_due();
      if (ack_hold) begin
        return since_frame >= control_period;
      end
      if (expected[5:0] != last_ack_out || send_nack != last_nack_out || drained != last_credit_out) begin
        return 1;
      end
      return ack_request || since_frame >= control_period;
    endfunction

    function bit choose_frame(output link_frame_t frame);
      frame = '0;
      slot_new = 0;
      // a hold to a cycle lets a bench start the next slot in exactly that cycle
      if (hold_tx || cycle < tx_hold_until || state == STATE_QUIESCE) begin
        return 0;
      end
      if (state == STATE_INIT) begin
        if (idle_run < init_gap) begin
          return 0;
        end
        frame.header.opcode = OP_INIT;
        frame.header.tag = {6'b000000, ack_flag};
        sent_init = 1;
        stat_sent_init++;
        return 1;
      end
      // an init with its flag clear while up, as from an end that restarted, and no restart here
      if (state == STATE_UP && stray_init) begin
        frame.header.opcode = OP_INIT;
        stray_init = 0;
        after_stray = 1;
        stat_sent_init++;
        return 1;
      end
      if (replaying) begin
        frame = window[replay_ptr[5:0]];
        if (mutation != 1) begin
          freshen(frame);
        end
        replay_ptr = replay_ptr + 1;
        if (replay_ptr == next_seq) begin
          replaying = 0;
        end
        stat_sent_replay++;
        return 1;
      end
      if (window_count() < WINDOW_FRAMES) begin
        if (rsp_q.size() > 0) begin
          frame = rsp_q.pop_front();
          number(frame);
          freshen(frame);
          if (mutation == 1) begin
            window[frame.header.seq[5:0]] = frame;
          end
          return 1;
        end
        if (req_q.size() > 0 && (link_credits > 0 || ignore_credits)) begin
          frame = req_q.pop_front();
          link_credits--;
          number(frame);
          freshen(frame);
          if (mutation == 1) begin
            window[frame.header.seq[5:0]] = frame;
          end
          if (after_stray) begin
            stat_sent_after_stray++;
            board.request_after_stray_init(side, port, frame);
          end else begin
            board.request_sent(side, port, frame);
          end
          return 1;
        end
      end
      if (control_due()) begin
        frame.header.opcode = OP_CONTROL;
        freshen(frame);
        stat_sent_control++;
        return 1;
      end
      return 0;
    endfunction

    function bit fault_hits(bit on_receive, logic [3:0] opcode, output fault_t hit);
      fault_t faults[$];
      bit found;
      found = 0;
      faults = on_receive ? rx_faults : tx_faults;
      for (int i = 0; i < faults.size(); i++) begin
        if (faults[i].opcode_mask[opcode]) begin
          if (faults[i].skip > 0) begin
            faults[i].skip--;
          end else begin
            hit = faults[i];
            faults.delete(i);
            found = 1;
          end
          break;
        end
      end
      if (on_receive) begin
        rx_faults = faults;
      end else begin
        tx_faults = faults;
      end
      return found;
    endfunction

    function void start_slot(link_frame_t frame);
      logic [31:0] crc;
      fault_t fault;
      crc = link_crc::of_frame(frame);
      for (int i = 0; i < 8; i++) begin
        slot[i] = slot_word(frame, crc, i);
      end
      slot_opcode = frame.header.opcode;
      frame_serial++;
      slot_serial = frame_serial;
      if (fault_hits(0, frame.header.opcode, fault)) begin
        if (fault.kind == FAULT_DROP) begin
          for (int i = 0; i < 8; i++) begin
            slot[i] = IDLE_WORD;
          end
          stat_sent_dropped++;
        end else if (fault.kind == FAULT_RENUMBER) begin
          // a frame with a good CRC, other data and a number 2048 away from its own
          frame.header.seq = frame.header.seq ^ 12'h800;
          frame.data = ~frame.data;
          crc = link_crc::of_frame(frame);
          for (int i = 0; i < 8; i++) begin
            slot[i] = slot_word(frame, crc, i);
          end
          stat_sent_renumbered++;
        end else begin
          slot[fault.word][16*fault.lane +: 16] ^= fault.flip;
          stat_sent_corrupt++;
        end
      end
      slot_pos = 0;
      fake_pending = 0;
      if (frame.header.opcode == OP_INIT && fake_markers > 0) begin
        fake_markers--;
        fake_pending = 1;
      end
    endfunction

    bit fake_pending = 0;

    function logic [63:0] transmit(output int serial, output int index);
      link_frame_t frame;
      logic [63:0] word;
      if (slot_pos >= 8) begin
        if (choose_frame(frame)) begin
          start_slot(frame);
        end
      end
      if (slot_pos < 8) begin
        word = slot[slot_pos];
        serial = slot_serial;
        index = slot_pos;
        slot_pos++;
        idle_run = 0;
      end else begin
        word = IDLE_WORD;
        serial = -1;
        index = -1;
        idle_run++;
        // lane 3 shows an idle-to-preamble marker one slot after the init frame
        if (fake_pending && idle_run == 1) begin
          word[63:48] = PREAMBLE_WORD[63:48];
          fake_pending = 0;
        end
      end
      return word;
    endfunction

    function void start_replay(logic [11:0] from, string reason);
      replaying = 1;
      replay_ptr = from;
      oldest_wait = 0;
      last_replay_cycle = cycle;
      stat_replays++;
      replays_without_progress++;
      link_report::debug($sformatf("%s: replay from %0d (%s)", name, from, reason));
      if (replays_without_progress > down_limit) begin
        enter_quiesce("down");
      end
    endfunction

    function void transmit_timers();
      since_frame++;
      if (state != STATE_UP) begin
        return;
      end
      if (window_count() > 0 && !replaying) begin
        oldest_wait++;
        if (oldest_wait >= replay_timeout) begin
          start_replay(oldest, "timeout");
        end
      end
    endfunction

    // acks and credits from a good frame
    function void take_ack(logic [5:0] ack, bit nack, logic [3:0] opcode);
      int distance;
      int span;
      distance = int'(6'(ack - oldest[5:0]));
      span = window_count();
      if (distance > span) begin
        if (check_acks) begin
          link_report::error($sformatf("%s: %s carries ack %0d outside the window %0d..%0d",
                                       name, opcode_name(opcode), ack, oldest, next_seq));
        end
        return;
      end
      if (distance > 0) begin
        oldest = oldest + 12'(distance);
        oldest_wait = 0;
        replays_without_progress = 0;
        if (replaying && 12'(replay_ptr - oldest) > 12'(next_seq - oldest)) begin
          replay_ptr = oldest;
        end
        if (replaying && replay_ptr == next_seq) begin
          replaying = 0;
        end
      end
      last_ack_in = ack;
      if (nack) begin
        stat_rx_nacks++;
        if (oldest != next_seq && !replaying) begin
          if (!(last_nack_valid && last_nack_seq == oldest && cycle - last_replay_cycle < nack_holdoff)) begin
            last_nack_valid = 1;
            last_nack_seq = oldest;
            start_replay(oldest, "nack");
          end
        end
      end
    endfunction

    function void take_credit(logic [2:0] credit, logic [3:0] opcode);
      int delta;
      delta = int'(3'(credit - last_credit_in));
      last_credit_in = credit;
      link_credits += delta;
      if (check_credits && link_credits > REQUEST_SLOTS) begin
        link_report::error($sformatf("%s: %s credit %0d returns %0d slots, %0d credits exceed the %0d-slot buffer",
                                     name, opcode_name(opcode), credit, delta, link_credits, REQUEST_SLOTS));
        link_credits = REQUEST_SLOTS;
      end
    endfunction

    // replayed frames must match their first copy apart from fresh fields
    function void compare_copy(link_frame_t frame);
      link_frame_t first;
      int key;
      key = int'(frame.header.seq);
      if (!copy.exists(key)) begin
        copy[key] = frame;
        return;
      end
      first = copy[key];
      first.header.ack = frame.header.ack;
      first.header.nack = frame.header.nack;
      first.header.credit = frame.header.credit;
      if (first != frame) begin
        link_report::error($sformatf("%s: replayed frame %0d differs from its first copy: header %h data %h, first header %h data %h",
                                     name, frame.header.seq, frame.header, frame.data[63:0], first.header,
                                     first.data[63:0]));
      end else begin
        stat_rx_replays++;
      end
    endfunction

    function void deliver_response(link_frame_t frame);
      logic [6:0] tag;
      logic [255:0] expected_data;
      tag = frame.header.tag;
      if (!ledger_valid[tag]) begin
        link_report::error($sformatf("%s: %s for link tag %0d with no load outstanding", name,
                                     opcode_name(frame.header.opcode), tag));
        return;
      end
      if (frame.header.opcode == OP_LOAD_RSP) begin
        expected_data = load_data(far_node(port, ledger_dest[tag]), ledger_addr[tag]);
        if (frame.data != expected_data) begin
          link_report::error($sformatf("%s: load response tag %0d addr %h data %h, expected %h", name, tag,
                                       ledger_addr[tag], frame.data[63:0], expected_data[63:0]));
        end
      end else begin
        if (frame.data != '0) begin
          link_report::error($sformatf("%s: error response tag %0d carries data", name, tag));
        end
        if (!board.response_error_allowed(side, port, tag)) begin
          link_report::error($sformatf("%s: error response for link tag %0d addr %h that was answered with data",
                                       name, tag, ledger_addr[tag]));
        end
      end
      ledger_valid[tag] = 0;
      dest_count[ledger_dest[tag]]--;
      stat_responses_done++;
    endfunction

    function void take_numbered(link_frame_t frame);
      int distance;
      if (deaf_numbered) begin
        return;
      end
      if (watch_from >= 0 && watch_cycle < 0 && frame.header.seq == watch_seq && rx_start_cycle > watch_from) begin
        watch_cycle = rx_start_cycle;
      end
      distance = int'(12'(frame.header.seq - expected));
      link_report::debug($sformatf("%s: got %s seq %0d (expected %0d) tag %0d dest %0d addr %h ack %0d nack %0d credit %0d",
                                   name, opcode_name(frame.header.opcode), frame.header.seq, expected,
                                   frame.header.tag, frame.header.dest, frame.header.addr, frame.header.ack,
                                   frame.header.nack, frame.header.credit));
      if (frame.header.opcode == OP_LOAD && frame.data != '0) begin
        link_report::error($sformatf("%s: load %0d carries data", name, frame.header.seq));
      end
      compare_copy(frame);
      if (distance == 0) begin
        if (is_request_op(frame.header.opcode)) begin
          if (req_buf.size() >= REQUEST_SLOTS) begin
            stat_drops++;
            send_nack = 1;
            if (check_credits) begin
              link_report::error($sformatf("%s: request %0d arrived with the request buffer full (no link credit)",
                                           name, frame.header.seq));
            end
            copy.delete(int'(frame.header.seq));
            return;
          end
          req_buf.push_back(frame);
        end else begin
          deliver_response(frame);
        end
        copy.delete(int'(12'(frame.header.seq - 64)));
        expected = expected + 1;
        send_nack = 0;
        stat_rx_new++;
        if (cycle >= meas_from && meas_from >= 0 && (meas_to < 0 || cycle < meas_to)) begin
          if (meas_rx_count == 0) begin
            meas_rx_first = rx_start_cycle;
          end
          meas_rx_last = rx_start_cycle;
          meas_rx_count++;
        end
      end else if (distance < 2048) begin
        send_nack = 1;
        stat_rx_ooo++;
        if (mutation == 2) begin
          drained = drained + 1;
        end
      end else begin
        ack_request = 1;
        stat_rx_dup++;
        if (mutation == 2) begin
          drained = drained + 1;
        end
      end
    endfunction

    function void take_init(bit flag);
      case (state)
        STATE_INIT: begin
          // the near end heard our init before it sent its first: the handshake needs the second way into up
          if (!init_heard && flag) begin
            stat_flagged_first_init++;
          end
          init_heard = 1;
          ack_flag = 1;
          if (flag && sent_init) begin
            go_up();
          end
        end
        STATE_UP: begin
          if (!flag) begin
            enter_quiesce("peer restart");
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void check_init(link_frame_t frame);
      frame_header_t header;
      header = frame.header;
      if (header.seq != 0 || header.ack != 0 || header.nack != 0 || header.credit != 0 || header.tag[6:1] != 0) begin
        link_report::error($sformatf("%s: init frame header %h carries more than its ack flag", name, header));
      end
      // word 7 of the slot is taken as one of the idle words between init frames
      if (cycle - last_init_rx < SLOT_WORDS - 1 + INIT_GAP_WORDS) begin
        link_report::error($sformatf("%s: init frames %0d cycles apart, fewer than %0d idle words between them",
                                     name, cycle - last_init_rx, INIT_GAP_WORDS));
      end
      last_init_rx = cycle;
    endfunction

    function void take_frame(link_frame_t frame);
      logic [3:0] opcode;
      opcode = frame.header.opcode;
      if (opcode > OP_ERROR_RSP) begin
        link_report::error($sformatf("%s: frame with reserved opcode %0d", name, opcode));
        return;
      end
      if (opcode == OP_INIT) begin
        check_init(frame);
        locked = 1;
        take_init(frame.header.tag[0]);
        return;
      end
      if (!locked) begin
        return;
      end
      // a far end that is up sends control and numbered frames only after our init set its flag
      if (state == STATE_INIT && ack_flag && mutation != 3) begin
        go_up();
      end
      if (state != STATE_UP) begin
        return;
      end
      if (!peer_up_seen) begin
        peer_up_seen = 1;
        board.link_stable(side, port);
      end
      if (in_window()) begin
        if (opcode == OP_CONTROL) begin
          meas_rx_control++;
        end
        if (is_response_op(opcode)) begin
          meas_rx_responses++;
        end
      end
      take_credit(frame.header.credit, opcode);
      take_ack(frame.header.ack, frame.header.nack, opcode);
      if (state == STATE_UP && opcode >= OP_LOAD) begin
        take_numbered(frame);
      end
    endfunction

    function void frame_received();
      link_frame_t frame;
      logic [63:0] words[5];
      bit good;
      fault_t fault;
      frame.header = rx_words[1];
      for (int i = 0; i < 4; i++) begin
        frame.data[64*i +: 64] = rx_words[i + 2];
      end
      for (int i = 0; i < 5; i++) begin
        words[i] = rx_words[i + 1];
      end
      good = (rx_words[6][31:0] == link_crc::over_words(words)) && (rx_words[6][63:32] == IDLE_HALF);
      if (good && fault_hits(1, frame.header.opcode, fault)) begin
        if (fault.kind == FAULT_DROP) begin
          return;
        end
        good = 0;
      end
      if (!good) begin
        stat_rx_crc++;
        crc_fail_run++;
        if (crc_fail_run >= LOCK_FAIL_FRAMES) begin
          lose_lock("crc failures");
        end
        return;
      end
      crc_fail_run = 0;
      stat_rx_good++;
      take_frame(frame);
    endfunction

    function void receive(logic [63:0] word);
      no_slot_cycles++;
      if (rx_pos == 0) begin
        if (rx_prev_idle && word == PREAMBLE_WORD) begin
          rx_pos = 1;
          no_slot_cycles = 0;
          rx_start_cycle = cycle;
        end
      end else begin
        rx_words[rx_pos] = word;
        rx_pos++;
        if (rx_pos == 7) begin
          rx_pos = 0;
          frame_received();
        end
      end
      rx_prev_idle = (word == IDLE_WORD);
      if (no_slot_cycles >= LOCK_IDLE_CYCLES) begin
        lose_lock("no slot start");
      end
    endfunction

    // far fabric: drain, answer, generate
    function int pick_dest();
      int choices[$];
      for (int dest = 0; dest < DESTS; dest++) begin
        if (gen_dest_mask[dest]) begin
          choices.push_back(dest);
        end
      end
      if (choices.size() == 0) begin
        return 0;
      end
      return choices[$urandom_range(choices.size() - 1)];
    endfunction

    function int free_tag();
      for (int i = 0; i < LINK_TAGS; i++) begin
        int tag;
        tag = (tag_ptr + i) % LINK_TAGS;
        if (!ledger_valid[tag]) begin
          return tag;
        end
      end
      return -1;
    endfunction

    function void accept_near_request(link_frame_t frame);
      pending_frame_t answer;
      int dest;
      logic [6:0] tag;
      board.request_received(side, port, frame);
      stat_requests_done++;
      if (frame.header.opcode != OP_LOAD) begin
        return;
      end
      dest = frame.header.dest;
      tag = frame.header.tag;
      if (near_tag_busy[tag]) begin
        link_report::error($sformatf("%s: load with link tag %0d while that tag is still outstanding", name, tag));
      end
      if (near_outstanding[dest] >= near_dest_limit) begin
        link_report::error($sformatf("%s: load to dest %0d with %0d already outstanding, limit %0d", name, dest,
                                     near_outstanding[dest], near_dest_limit));
      end
      near_tag_busy[tag] = 1;
      near_outstanding[dest]++;
      if (near_outstanding[dest] > stat_max_near_outstanding) begin
        stat_max_near_outstanding = near_outstanding[dest];
      end
      answer.due = cycle + $urandom_range(rsp_delay_max, rsp_delay_min);
      answer.frame = '0;
      answer.frame.header.tag = tag;
      answer.frame.header.dest = frame.header.dest;
      if ($urandom_range(99) < rsp_error_percent) begin
        answer.frame.header.opcode = OP_ERROR_RSP;
        board.far_answer(side, port, frame, 1);
      end else begin
        answer.frame.header.opcode = OP_LOAD_RSP;
        answer.frame.data = load_data(far_node(port, frame.header.dest), frame.header.addr);
        board.far_answer(side, port, frame, 0);
      end
      far_pending.push_back(answer);
    endfunction

    function void far_fabric();
      link_frame_t frame;
      if (req_buf.size() > 0 && cycle >= drain_hold_until && $urandom_range(99) < drain_percent) begin
        frame = req_buf.pop_front();
        drained = drained + 1;
        accept_near_request(frame);
      end
      if (cycle >= rsp_hold_until) begin
        for (int i = 0; i < far_pending.size(); i++) begin
          if (far_pending[i].due <= cycle) begin
            frame = far_pending[i].frame;
            far_pending.delete(i);
            near_tag_busy[frame.header.tag] = 0;
            near_outstanding[frame.header.dest]--;
            if (state == STATE_UP) begin
              rsp_q.push_back(frame);
              // a faulty far end answering one link tag twice
              if (duplicate_responses > 0) begin
                duplicate_responses--;
                rsp_q.push_back(frame);
              end
            end else begin
              stat_discarded++;
            end
            break;
          end
        end
      end
      if (state == STATE_QUIESCE && req_buf.size() == 0 && far_pending.size() == 0 &&
          cycle - quiesce_start >= QUIESCE_CYCLES) begin
        leave_quiesce();
      end
      if (gen_wait > 0) begin
        gen_wait--;
      end
      if (gen_enable && state == STATE_UP && req_q.size() < 2 && gen_remaining != 0 && gen_wait == 0) begin
        generate_request();
      end
    endfunction

    function void generate_request();
      link_frame_t frame;
      int dest;
      int tag;
      frame = '0;
      dest = pick_dest();
      frame.header.dest = 3'(dest);
      addr_counter = addr_counter + 1;
      frame.header.addr = {2'(port), addr_counter};
      if (gen_alternate ? !gen_last_load : $urandom_range(99) < gen_load_percent) begin
        tag = free_tag();
        if (tag < 0 || dest_count[dest] >= dest_limit) begin
          return;
        end
        frame.header.opcode = OP_LOAD;
        frame.header.tag = 7'(tag);
        ledger_valid[tag] = 1;
        ledger_dest[tag] = 3'(dest);
        ledger_addr[tag] = frame.header.addr;
        dest_count[dest]++;
        tag_ptr = (tag + 1) % LINK_TAGS;
        gen_last_load = 1;
      end else begin
        gen_last_load = 0;
        frame.header.opcode = OP_STORE;
        frame.header.tag = 7'($urandom);
        frame.data = random_data();
      end
      req_q.push_back(frame);
      if (gen_remaining > 0) begin
        gen_remaining--;
      end
      gen_wait = gen_gap;
    endfunction

    function int loads_outstanding();
      int count;
      count = 0;
      for (int i = 0; i < LINK_TAGS; i++) begin
        if (ledger_valid[i]) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit idle();
      return req_q.size() == 0 && rsp_q.size() == 0 && far_pending.size() == 0 && req_buf.size() == 0 &&
             window_count() == 0 && loads_outstanding() == 0;
    endfunction

    // one core cycle: the word from the near end in, the word to it out
    function logic [63:0] step(logic [63:0] rx_word, int now, output int serial, output int index);
      cycle = now;
      receive(rx_word);
      far_fabric();
      transmit_timers();
      return transmit(serial, index);
    endfunction

    function real tx_interval();
      if (meas_tx_count < 2) begin
        return 1.0e6;
      end
      return real'(meas_tx_last - meas_tx_first) / real'(meas_tx_count - 1);
    endfunction

    function real rx_interval();
      if (meas_rx_count < 2) begin
        return 1.0e6;
      end
      return real'(meas_rx_last - meas_rx_first) / real'(meas_rx_count - 1);
    endfunction

    function bit in_window();
      return meas_from >= 0 && cycle >= meas_from && (meas_to < 0 || cycle < meas_to);
    endfunction

    function void measure(int from, int to);
      meas_from = from;
      meas_to = to;
      meas_tx_count = 0;
      meas_rx_count = 0;
      meas_rx_control = 0;
      meas_rx_responses = 0;
    endfunction

    function void plan_fault(bit on_receive, fault_kind_e kind, int opcode_mask, int skip, int word, int lane,
                             logic [15:0] flip = 16'h0100);
      fault_t fault;
      fault.kind = kind;
      fault.flip = flip;
      fault.opcode_mask = opcode_mask;
      fault.skip = skip;
      fault.word = word;
      fault.lane = lane;
      if (on_receive) begin
        rx_faults.push_back(fault);
      end else begin
        tx_faults.push_back(fault);
      end
    endfunction
  endclass

  // two far ends against each other, for the model's own test
  class link_pair_board extends link_board;
    request_stream streams[2];
    bit error_choice[2][LINK_TAGS];

    function new();
      streams[0] = new("requests to end 0");
      streams[1] = new("requests to end 1");
      for (int side = 0; side < 2; side++) begin
        for (int tag = 0; tag < LINK_TAGS; tag++) begin
          error_choice[side][tag] = 0;
        end
      end
    endfunction

    virtual function void request_sent(int side, int port, link_frame_t frame);
      streams[1 - side].push(frame.header.opcode, frame.header.dest, frame.header.tag, frame.header.addr, frame.data,
                             1, 0);
    endfunction

    virtual function void request_received(int side, int port, link_frame_t frame);
      streams[side].observe(frame.header.opcode, frame.header.dest, frame.header.tag, frame.header.addr,
                            frame.data);
    endfunction

    virtual function void far_answer(int side, int port, link_frame_t load, bit error);
      error_choice[1 - side][load.header.tag] = error;
    endfunction

    virtual function bit response_error_allowed(int side, int port, logic [6:0] tag);
      return error_choice[side][tag];
    endfunction

    virtual function void link_restart(int side, int port);
      streams[0].mark_risk();
      streams[1].mark_risk();
    endfunction
  endclass

endpackage
