// response lookups at least SPACING cycles apart, allocations only when ready
module ledger_forwarding_check (
  input logic clk_core,
  input logic rst_n,
  input logic rsp_lookup_valid,
  input logic alloc_valid,
  input logic alloc_ready,
  input logic count_data_valid,
  input logic count_write_valid
);
  logic started = 1'b0;
  logic [3:0] since_lookup;

  always @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      since_lookup <= 4'd15;
    end else if (rsp_lookup_valid) begin
      since_lookup <= 4'd1;
    end else if (since_lookup != 4'd15) begin
      since_lookup <= since_lookup + 4'd1;
    end
  end

  always_comb begin
    assume (rst_n == started);
    if (rst_n) begin
      assume (!rsp_lookup_valid || since_lookup >= 4'(`SPACING));
      assume (!alloc_valid || alloc_ready);
    end
  end

  // a count read never finds a write still waiting in count_write
  always @(posedge clk_core) begin
    if (rst_n) begin
      assert (!(count_data_valid && count_write_valid));
    end
  end
endmodule

bind link_ledger ledger_forwarding_check u_forwarding_check (
  .clk_core(clk_core),
  .rst_n(rst_n),
  .rsp_lookup_valid(rsp_lookup_valid),
  .alloc_valid(alloc_valid),
  .alloc_ready(alloc_ready),
  .count_data_valid(count_data_valid),
  .count_write_valid(count_write_valid)
);
