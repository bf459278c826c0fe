module link_route_table (
  input  logic clk,
  input  logic rst_n,
  input  logic write_enable,
  input  logic [7:0] write_index,
  input  logic [5:0] write_entry,
  input  logic [7:0] read_index,
  output logic [5:0] read_entry,
  input  logic [7:0] lookup_index,
  output logic [5:0] lookup_entry
);

  // Entries are [5] valid, [4:3] port, [2:0] destination. A lookup registered at the edge
  // that writes its entry takes the old value.
  logic [5:0] entries [256];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 256; index++) begin
        entries[index] <= '0;
      end
    end else if (write_enable) begin
      entries[write_index] <= write_entry;
    end
  end

  assign read_entry = entries[read_index];
  assign lookup_entry = entries[lookup_index];

endmodule
