module link_route_table (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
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
  localparam int GROUPS = 32;
  localparam int GROUP_ENTRIES = 8;

  logic [5:0] entries [256];

  // groups of eight entries, each clocked only by a write into it
  // The gates also open in reset. The reset is asynchronous, but simulation applies it
  // only at an edge of rst_n, which a reset held from power-up need not have, so the
  // clock edges in reset load the reset values as they do in the ungated registers.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_write;
    logic group_clk;
    logic [5:0] values [GROUP_ENTRIES];

    assign group_write = write_enable & (write_index[7:3] == 5'(group));

    link_clock_gate u_write_gate (
      .clk(clk),
      .enable(group_write | ~rst_n),
      .test_enable(test_enable),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int entry = 0; entry < GROUP_ENTRIES; entry++) begin
          values[entry] <= '0;
        end
      end else if (group_write) begin
        values[write_index[2:0]] <= write_entry;
      end
    end

    for (genvar entry = 0; entry < GROUP_ENTRIES; entry++) begin : g_entry
      assign entries[GROUP_ENTRIES * group + entry] = values[entry];
    end
  end

  assign read_entry = entries[read_index];
  assign lookup_entry = entries[lookup_index];

endmodule
