module link_replay
  import link_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [15:0] cfg_replay_timeout,
  input  logic [3:0]  cfg_down_limit,

  input  logic        link_up,
  input  logic        link_accept,
  input  logic        link_start,

  input  logic        rx_good,
  input  logic [ACK_BITS-1:0] rx_good_ack,
  input  logic        rx_good_nack,
  input  logic [3:0]  rx_good_opcode,

  input  logic        new_frame_sent,
  input  logic        replay_frame_start,

  output logic [SEQ_BITS-1:0] next_seq,
  output logic        replay_pending,
  output logic        replay_active,
  output logic        window_full,
  output logic        replay_started,
  output logic        down_request,

  output logic        replay_read,
  output logic [7:0]  replay_read_address
);

  // The window is kept in 6 bits, modulo 64 like the ack field, so an ack
  // needs no 12-bit arithmetic: the new oldest is the ack field itself.
  logic [5:0] oldest;
  logic [5:0] send;
  logic [5:0] next_low;
  logic [5:0] span;
  logic [5:0] send_distance;
  logic       replaying;

  assign next_low = next_seq[5:0];
  assign span = next_low - oldest;
  assign send_distance = send - oldest;
  assign replaying = send != next_low;
  assign replay_pending = replaying;
  assign window_full = span == 6'(WINDOW_FRAMES);

  // ack field, taken only within the window
  logic       take_fields;
  logic [5:0] ack_distance;
  logic       ack_in_window;
  logic       progress;
  logic [5:0] oldest_next;

  assign take_fields = rx_good && link_accept && carries_fields(rx_good_opcode);
  assign ack_distance = rx_good_ack - oldest;
  assign ack_in_window = take_fields && ack_distance <= span;
  assign progress = ack_in_window && rx_good_ack != oldest;
  assign oldest_next = ack_in_window ? rx_good_ack : oldest;

  // replay triggers
  // A nack is acted on only when no replay runs: the far end repeats its nack
  // until the lost frame arrives, and restarting on each repeat would never
  // let the replay finish.
  logic [15:0] timer;
  logic [3:0]  fruitless;
  logic        nack_trigger;
  logic        timeout_trigger;
  logic        trigger;
  logic        give_up;

  // the configuration pins are slow, so they are compared a cycle ahead
  logic [3:0] down_limit;
  logic       timed_out;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      down_limit <= 4'd0;
      timed_out <= 1'b0;
    end else begin
      down_limit <= cfg_down_limit;
      timed_out <= timer >= cfg_replay_timeout && !trigger && !progress;
    end
  end

  assign nack_trigger = ack_in_window && rx_good_nack && rx_good_ack != next_low && !replaying;
  assign timeout_trigger = timed_out && link_up && span != 6'd0 && !replaying;
  assign trigger = nack_trigger || timeout_trigger;
  assign give_up = trigger && fruitless >= down_limit && !progress;

  // A new frame chosen just before a nack rewound the window is sent all the
  // same, and the replay then covers it, so it does not move the send pointer.
  logic [5:0] send_sent;

  assign send_sent = send + 6'((new_frame_sent && !replaying) || replay_frame_start);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      next_seq <= '0;
      oldest <= 6'd0;
      send <= 6'd0;
      timer <= 16'd0;
      fruitless <= 4'd0;
      replay_started <= 1'b0;
      down_request <= 1'b0;
    end else if (link_start) begin
      next_seq <= '0;
      oldest <= 6'd0;
      send <= 6'd0;
      timer <= 16'd0;
      fruitless <= 4'd0;
      replay_started <= 1'b0;
      down_request <= 1'b0;
    end else begin
      if (new_frame_sent) begin
        next_seq <= next_seq + 1'b1;
      end
      oldest <= oldest_next;

      // frames acknowledged during a replay are not sent again
      if (trigger && !give_up) begin
        send <= oldest_next;
      end else if (ack_in_window && ack_distance > send_distance) begin
        send <= rx_good_ack;
      end else begin
        send <= send_sent;
      end

      if (trigger || progress || replaying || span == 6'd0) begin
        timer <= 16'd0;
      end else if (timer != 16'hFFFF) begin
        timer <= timer + 16'd1;
      end

      if (progress) begin
        fruitless <= trigger ? 4'd1 : 4'd0;
      end else if (trigger && fruitless != 4'hF) begin
        fruitless <= fruitless + 4'd1;
      end

      replay_started <= trigger && !give_up;
      down_request <= give_up;
    end
  end

  // replay buffer read, one word ahead of the framer
  logic       reading;
  logic [4:0] read_slot;
  logic [2:0] read_word;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_slot <= 5'd0;
      read_word <= 3'd0;
    end else if (replay_frame_start) begin
      reading <= 1'b1;
      read_slot <= send[4:0];
      read_word <= 3'd2;
    end else if (reading) begin
      reading <= read_word != 3'd5;
      read_word <= read_word + 3'd1;
    end
  end

  assign replay_read = replay_frame_start || reading;

  // from the replay's start until the last replayed frame has left the buffer
  assign replay_active = replaying || reading;
  assign replay_read_address = replay_frame_start ? {send[4:0], 3'd1} : {read_slot, read_word};

  // window bounds
  window_at_most_full: assert property (@(posedge clk_core) disable iff (!rst_n)
      span <= 6'(WINDOW_FRAMES));
  send_within_window: assert property (@(posedge clk_core) disable iff (!rst_n)
      send_distance <= span);
  one_frame_at_a_time: assert property (@(posedge clk_core) disable iff (!rst_n)
      !(new_frame_sent && replay_frame_start));

endmodule
