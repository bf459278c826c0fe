module link_deskew #(
  parameter int DESKEW_DEPTH = 8
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [63:0] lane_word,
  input  logic        slot_start,
  input  logic        relock,
  output logic [63:0] aligned_word,
  output logic        rx_lock
);

  localparam int LANES = link_pkg::LANES;
  localparam int MAX_SKEW = DESKEW_DEPTH - 2;
  localparam int AGE_BITS = $clog2(MAX_SKEW + 1);
  localparam logic [AGE_BITS-1:0] OLDEST_AGE = AGE_BITS'(MAX_SKEW);
  localparam logic [15:0] IDLE_SYMBOL = 16'h0707;

  // A marker counts only after this many idle symbols on its lane. Back-to-back
  // slots give at most 7, init frames at least 16, so lock is never taken
  // inside a burst.
  localparam int IDLE_RUN = 16;
  localparam int RUN_BITS = $clog2(IDLE_RUN + 1);

  logic [LANES-1:0] marker;
  logic [LANES-1:0] marker_recent;
  logic             take_lock;

  logic [AGE_BITS-1:0] age_next [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0]         symbol;
    logic [RUN_BITS-1:0] idle_run;
    logic                seen;
    logic                seen_next;
    logic [AGE_BITS-1:0] age;
    logic [AGE_BITS-1:0] tap;
    logic [15:0]         delay_line [MAX_SKEW+1];
    logic [15:0]         tapped;

    assign symbol = lane_word[16*lane +: 16];

    // idle run and marker
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        idle_run <= '0;
      end else if (symbol != IDLE_SYMBOL) begin
        idle_run <= '0;
      end else if (idle_run != RUN_BITS'(IDLE_RUN)) begin
        idle_run <= idle_run + 1'b1;
      end
    end

    assign marker[lane] = (symbol == link_pkg::PREAMBLE_WORD[16*lane +: 16]) && (idle_run == RUN_BITS'(IDLE_RUN));

    // age of the lane's last marker
    always_comb begin
      if (marker[lane]) begin
        seen_next = 1'b1;
        age_next[lane] = '0;
      end else if (seen && age != OLDEST_AGE) begin
        seen_next = 1'b1;
        age_next[lane] = age + 1'b1;
      end else begin
        seen_next = 1'b0;
        age_next[lane] = age;
      end
    end

    assign marker_recent[lane] = seen_next;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        seen <= 1'b0;
        age <= '0;
      end else begin
        seen <= seen_next;
        age <= age_next[lane];
      end
    end

    // delay line
    always_ff @(posedge clk_core) begin
      delay_line[0] <= symbol;
      for (int stage = 1; stage <= MAX_SKEW; stage++) begin
        delay_line[stage] <= delay_line[stage-1];
      end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        tap <= '0;
      end else if (take_lock) begin
        tap <= age_next[lane];
      end
    end

    always_comb begin
      tapped = delay_line[0];
      for (int stage = 1; stage <= MAX_SKEW; stage++) begin
        if (tap == AGE_BITS'(stage)) begin
          tapped = delay_line[stage];
        end
      end
    end

    // aligned word, idle while unlocked so that the first slot is seen
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        aligned_word[16*lane +: 16] <= '0;
      end else if (rx_lock) begin
        aligned_word[16*lane +: 16] <= tapped;
      end else begin
        aligned_word[16*lane +: 16] <= IDLE_SYMBOL;
      end
    end
  end

  // The lock is taken on the cycle of the latest lane's marker, when every
  // other lane has seen its own within MAX_SKEW words. The tap of each lane is
  // then the age of its marker.
  assign take_lock = !rx_lock && (|marker) && (&marker_recent);

  // slot timeout
  logic [7:0] slot_wait;
  logic       slot_timeout;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot_wait <= '0;
    end else if (!rx_lock || slot_start) begin
      slot_wait <= '0;
    end else begin
      slot_wait <= slot_wait + 1'b1;
    end
  end

  assign slot_timeout = (slot_wait == 8'hFF) && !slot_start;

  // lock
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rx_lock <= 1'b0;
    end else if (!rx_lock) begin
      rx_lock <= take_lock;
    end else if (relock || slot_timeout) begin
      rx_lock <= 1'b0;
    end
  end

  depth_in_range: assert property (@(posedge clk_core) disable iff (!rst_n)
      DESKEW_DEPTH >= 4 && DESKEW_DEPTH <= 16);

endmodule
