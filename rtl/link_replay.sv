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
  output logic        window_full,
  output logic        replay_started,
  output logic        down_request,

  output logic        replay_read,
  output logic [7:0]  replay_read_address
);

  logic [11:0] oldest;
  logic [11:0] send_pointer;
  logic [5:0]  span;
  logic        replaying;

  assign span = 6'(next_seq - oldest);
  assign replaying = send_pointer != next_seq;
  assign replay_pending = replaying;
  assign window_full = span == 6'(WINDOW_FRAMES);

  // ack field, taken only within the window
  logic        take_fields;
  logic [5:0]  ack_distance;
  logic        ack_in_window;
  logic [11:0] acked;
  logic        progress;

  assign take_fields = rx_good && link_accept && rx_good_opcode != OP_INIT;
  assign ack_distance = rx_good_ack - oldest[5:0];
  assign ack_in_window = take_fields && ack_distance <= span;
  assign acked = oldest + 12'(ack_distance);
  assign progress = ack_in_window && ack_distance != 6'd0;

  logic [11:0] oldest_next;

  assign oldest_next = ack_in_window ? acked : oldest;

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

  assign nack_trigger = ack_in_window && rx_good_nack && acked != next_seq && !replaying;
  assign timeout_trigger = link_up && span != 6'd0 && !replaying && timer >= cfg_replay_timeout;
  assign trigger = nack_trigger || timeout_trigger;
  assign give_up = trigger && fruitless >= cfg_down_limit && !progress;

  // send pointer after this cycle's frame and acks
  logic [11:0] pointer_sent;
  logic [5:0]  pointer_distance;

  // A new frame chosen just before a nack rewound the pointer is sent all the
  // same, and the replay then covers it, so it must not move the pointer.
  always_comb begin
    pointer_sent = send_pointer;
    if ((new_frame_sent && !replaying) || replay_frame_start) begin
      pointer_sent = send_pointer + 12'd1;
    end
    pointer_distance = 6'(pointer_sent - oldest);
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      next_seq <= 12'd0;
      oldest <= 12'd0;
      send_pointer <= 12'd0;
      timer <= 16'd0;
      fruitless <= 4'd0;
      replay_started <= 1'b0;
      down_request <= 1'b0;
    end else if (link_start) begin
      next_seq <= 12'd0;
      oldest <= 12'd0;
      send_pointer <= 12'd0;
      timer <= 16'd0;
      fruitless <= 4'd0;
      replay_started <= 1'b0;
      down_request <= 1'b0;
    end else begin
      if (new_frame_sent) begin
        next_seq <= next_seq + 12'd1;
      end

      oldest <= oldest_next;

      // frames acknowledged during a replay are not sent again
      if (trigger && !give_up) begin
        send_pointer <= oldest_next;
      end else if (ack_in_window && ack_distance > pointer_distance) begin
        send_pointer <= acked;
      end else begin
        send_pointer <= pointer_sent;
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
      read_slot <= send_pointer[4:0];
      read_word <= 3'd2;
    end else if (reading) begin
      reading <= read_word != 3'd5;
      read_word <= read_word + 3'd1;
    end
  end

  assign replay_read = replay_frame_start || reading;
  assign replay_read_address = replay_frame_start ? {send_pointer[4:0], 3'd1} : {read_slot, read_word};

  // window bounds
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (rst_n) begin
      assert (span <= 6'd32);
      assert (6'(send_pointer - oldest) <= span);
      assert (!(new_frame_sent && replay_frame_start));
    end
  end

endmodule
