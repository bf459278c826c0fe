module link_input_stage #(
  parameter int WIDTH = 304
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_beat,
  output logic in_ready,
  output logic out_valid,
  input  logic out_take,
  output logic [WIDTH-1:0] out_beat
);

  logic head_valid;
  logic skid_valid;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] skid;
  logic ready;
  logic accept;
  logic pop;
  logic head_valid_next;
  logic skid_valid_next;

  assign accept = in_valid & ready;
  assign pop = head_valid & out_take;

  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (pop) begin
      head_valid_next = skid_valid | accept;
      skid_valid_next = skid_valid & accept;
    end else if (!head_valid) begin
      head_valid_next = accept;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      ready <= ~skid_valid_next;
    end
  end

  // beats
  // A free register takes any offered beat, accepted or not; the flags decide whether
  // it counts. The skid is never refilled in the cycle it empties, because ready was
  // low while it was full. It loads only behind a valid head, since a beat accepted
  // into an empty head leaves the skid empty and unread.
  logic head_clk;
  logic skid_clk;

  link_clock_gate u_head_gate (
    .clk(clk),
    .enable((pop | ~head_valid) & (skid_valid | in_valid)),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  link_clock_gate u_skid_gate (
    .clk(clk),
    .enable(~skid_valid & in_valid & head_valid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : in_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid <= in_beat;
  end

  assign in_ready = ready;
  assign out_valid = head_valid;
  assign out_beat = head;

endmodule
