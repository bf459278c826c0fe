module link_output_stage #(
  parameter int WIDTH = 304
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_beat,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_beat
);

  // The head register drives the pins. Three entries behind it make four in all; the
  // arbiter's reservation count keeps a fourth beat from arriving while they are full.
  localparam int ENTRIES = 3;

  logic head_valid;
  logic [WIDTH-1:0] head;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [1:0] count;
  logic head_free;
  logic from_entry;
  logic bypass;
  logic store;
  logic [WIDTH-1:0] oldest;
  logic [WIDTH-1:0] refill;

  assign head_free = ~head_valid | out_ready;
  assign from_entry = head_free & (count != 2'd0);
  assign bypass = in_valid & head_free & (count == 2'd0);
  assign store = in_valid & ~bypass;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_comb begin
    case (read_pointer)
      2'd0: oldest = g_entry[0].value;
      2'd1: oldest = g_entry[1].value;
      default: oldest = g_entry[2].value;
    endcase
  end

  assign refill = (count != 2'd0) ? oldest : in_beat;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (head_free) begin
        head_valid <= from_entry | in_valid;
      end
      if (from_entry) begin
        read_pointer <= advance(read_pointer);
      end
      if (store) begin
        write_pointer <= advance(write_pointer);
      end
      count <= count + {1'b0, store} - {1'b0, from_entry};
    end
  end

  // head
  // out_ready arrives late, so it reaches only the head's clock gate.
  logic head_clk;

  link_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_free & (from_entry | in_valid)),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= refill;
  end

  // entries
  // Only a stored beat opens an entry's gate. A beat that bypasses to the head would
  // leave the pointer in place and go unread, so out_ready reaches these gates too,
  // through the same two cells as the head's.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    link_clock_gate u_entry_gate (
      .clk(clk),
      .enable(store & (write_pointer == 2'(index))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_beat;
    end
  end

  assign out_valid = head_valid;
  assign out_beat = head;

endmodule
