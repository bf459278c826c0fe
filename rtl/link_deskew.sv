module link_deskew #(
  parameter int DESKEW_DEPTH = 8
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_enable,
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

  // word rows, written in turn
  localparam int ROWS = MAX_SKEW + 1;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(ROWS - 1);

  function automatic logic [ROW_BITS-1:0] row_after(input logic [ROW_BITS-1:0] row);
    return (row == LAST_ROW) ? '0 : row + 1'b1;
  endfunction

  function automatic logic [ROW_BITS-1:0] row_back(input logic [ROW_BITS-1:0] row, input logic [AGE_BITS-1:0] count);
    logic [ROW_BITS:0] difference;
    difference = {1'b0, row} - (ROW_BITS+1)'(count);
    if (difference[ROW_BITS]) begin
      difference = difference + (ROW_BITS+1)'(ROWS);
    end
    return difference[ROW_BITS-1:0];
  endfunction

  logic [ROW_BITS-1:0] write_row;
  logic [63:0]         row_word [ROWS];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
    end else begin
      write_row <= row_after(write_row);
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic        row_clk;
    logic [63:0] word;

    link_clock_gate u_gate (
      .clk(clk_core),
      .enable(write_row == ROW_BITS'(row)),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      word <= lane_word;
    end

    assign row_word[row] = word;
  end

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
    logic [ROW_BITS-1:0] read_row;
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

    // The row written in the previous cycle holds tap 0, so a lane reads
    // write_row less one less its tap. At the largest skew that is the row
    // being written, which keeps its old word until the edge.
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        read_row <= LAST_ROW;
      end else if (take_lock) begin
        read_row <= row_back(write_row, age_next[lane]);
      end else begin
        read_row <= row_after(read_row);
      end
    end

    always_comb begin
      tapped = row_word[0][16*lane +: 16];
      for (int row = 1; row < ROWS; row++) begin
        if (read_row == ROW_BITS'(row)) begin
          tapped = row_word[row][16*lane +: 16];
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
