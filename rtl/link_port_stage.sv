module link_port_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic config_rst_n,
  input  logic scan_en,
  input  logic test_enable,

  input  logic send,
  input  logic [47:0] beat_header,
  input  logic [255:0] beat_data,
  output logic tx_valid,
  output logic [47:0] tx_header,
  output logic [255:0] tx_data,

  input  logic tx_credit_req,
  input  logic tx_credit_rsp,
  output logic return_req,
  output logic return_rsp,

  input  logic [15:0] replay_timeout,
  input  logic [4:0] dest_limit,
  input  logic [3:0] down_limit,
  input  logic [2:0] status_select,
  input  logic config_write,
  output logic [15:0] cfg_replay_timeout,
  output logic [4:0] cfg_dest_limit,
  output logic [3:0] cfg_down_limit,
  output logic [2:0] cfg_status_select
);

  // transmit register of this port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= send;
    end
  end

  logic beat_clk;

  link_clock_gate u_beat_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    tx_header <= beat_header;
    tx_data <= beat_data;
  end

  // credit returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_req <= 1'b0;
      return_rsp <= 1'b0;
    end else begin
      return_req <= tx_credit_req;
      return_rsp <= tx_credit_rsp;
    end
  end

  // configuration copy
  // It resets with the register file and to the same values, so the port sees
  // the reset values until the first write, one cycle after the register file.
  // The register file changes only at an edge where config_write was high, so the
  // copy is clocked only at the edge after it, where it loads the new value, and in
  // reset, where simulation needs a clock edge to load the reset values.
  logic config_load;
  logic config_clk;

  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      config_load <= 1'b0;
    end else begin
      config_load <= config_write;
    end
  end

  link_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load | ~config_rst_n),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      cfg_replay_timeout <= 16'h0400;
      cfg_dest_limit <= 5'h10;
      cfg_down_limit <= 4'h8;
      cfg_status_select <= 3'd0;
    end else begin
      cfg_replay_timeout <= replay_timeout;
      cfg_dest_limit <= dest_limit;
      cfg_down_limit <= down_limit;
      cfg_status_select <= status_select;
    end
  end

endmodule
