module link_output_stage #(
  parameter int WIDTH = 304
) (
  input  logic clk,
  input  logic rst_n,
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
  logic [WIDTH-1:0] entry [ENTRIES];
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
      2'd0: oldest = entry[0];
      2'd1: oldest = entry[1];
      default: oldest = entry[2];
    endcase
  end

  // out_ready arrives late and fans out to every bit: it only chooses between the head
  // and a refill that is ready without it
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

  // beats
  // An arriving beat is written at the write pointer even when it bypasses to the head,
  // which keeps out_ready off the entries' enables; the pointer then stays put.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= refill;
    end
    for (int index = 0; index < ENTRIES; index++) begin
      if (in_valid && write_pointer == index[1:0]) begin
        entry[index] <= in_beat;
      end
    end
  end

  assign out_valid = head_valid;
  assign out_beat = head;

endmodule
