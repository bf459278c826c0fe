module link_status (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        rx_good,
  input  logic        tx_new_frame,
  input  logic        rx_error,
  input  logic        tx_nack_sent,
  input  logic        replay_started,
  input  logic        rx_drop_full,
  input  logic [2:0]  discard,

  input  logic        rx_lock,
  input  logic        link_up,
  input  logic        link_down,

  input  logic [2:0]  status_select,
  output logic [31:0] status_data
);

  logic [31:0] counter [7];
  logic [2:0]  step [7];

  // discards can come from three places in one cycle
  always_comb begin
    step[0] = {2'd0, rx_good};
    step[1] = {2'd0, tx_new_frame};
    step[2] = {2'd0, rx_error};
    step[3] = {2'd0, tx_nack_sent};
    step[4] = {2'd0, replay_started};
    step[5] = {2'd0, rx_drop_full};
    step[6] = 3'(discard[0]) + 3'(discard[1]) + 3'(discard[2]);
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 7; index++) begin
        counter[index] <= 32'd0;
      end
    end else begin
      for (int index = 0; index < 7; index++) begin
        counter[index] <= counter[index] + 32'(step[index]);
      end
    end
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
        default: status_data <= {29'd0, link_down, link_up, rx_lock};
      endcase
    end
  end

endmodule
