module link_status (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        rx_good,
  input  logic        tx_new_frame,
  input  logic        rx_error,
  input  logic        tx_nack_sent,
  input  logic        replay_started,
  input  logic        replay_active,
  input  logic        rx_drop_full,
  input  logic [2:0]  discard,

  input  logic        rx_lock,
  input  logic        link_up,
  input  logic        link_down,

  input  logic [2:0]  status_select,
  output logic [31:0] status_data
);

  logic [31:0] counter [7];
  logic [1:0]  step [7];
  logic [6:0]  stepped;

  // the pulses come from deep logic in other units, so they are registered first
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 7; index++) begin
        step[index] <= 2'd0;
      end
    end else begin
      step[0] <= {1'b0, rx_good};
      step[1] <= {1'b0, tx_new_frame};
      step[2] <= {1'b0, rx_error};
      step[3] <= {1'b0, tx_nack_sent};
      step[4] <= {1'b0, replay_started};
      step[5] <= {1'b0, rx_drop_full};
      step[6] <= 2'(discard[0]) + 2'(discard[1]) + 2'(discard[2]);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stepped <= 7'd0;
    end else begin
      for (int index = 0; index < 7; index++) begin
        stepped[index] <= step[index] != 2'd0;
      end
    end
  end

  // Each counter is four 8-bit segments. A segment above the lowest takes its
  // value plus one from a register, so no carry runs through 32 bits. That
  // register is a cycle late after the segment changes, which is harmless:
  // the next carry into it comes at least 85 cycles later. A counter changes
  // only on a step and plus_one in the cycle after, so the counter's gate
  // opens for both. plus_one is first read when the lowest segment wraps, long
  // after a step has loaded it, so it resets to 0 like the counter.
  for (genvar index = 0; index < 7; index++) begin : g_counter
    logic [31:0] value;
    logic [8:0]  low_sum;
    logic [23:0] plus_one;
    logic [3:1]  carry;
    logic        count_clk;

    link_clock_gate u_count_gate (
      .clk(clk_core),
      .enable(step[index] != 2'd0 || stepped[index]),
      .test_enable(test_enable),
      .gated_clk(count_clk)
    );

    assign low_sum = {1'b0, value[7:0]} + 9'(step[index]);
    assign carry[1] = low_sum[8];
    assign carry[2] = carry[1] && &value[15:8];
    assign carry[3] = carry[2] && &value[23:16];

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
        plus_one <= 24'd0;
      end else begin
        value[7:0] <= low_sum[7:0];
        for (int segment = 1; segment < 4; segment++) begin
          if (carry[segment]) begin
            value[8*segment +: 8] <= plus_one[8*(segment-1) +: 8];
          end
          plus_one[8*(segment-1) +: 8] <= value[8*segment +: 8] + 8'd1;
        end
      end
    end

    assign counter[index] = value;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      status_data <= 32'd0;
    end else begin
      case (status_select)
        3'd0: status_data <= counter[0];
        3'd1: status_data <= counter[1];
        3'd2: status_data <= counter[2];
        3'd3: status_data <= counter[3];
        3'd4: status_data <= counter[4];
        3'd5: status_data <= counter[5];
        3'd6: status_data <= counter[6];
        default: status_data <= {28'd0, replay_active, link_down, link_up, rx_lock};
      endcase
    end
  end

endmodule
