package link_pkg;

  // link word
  localparam int WORD_BITS = 64;
  localparam int LANES = 4;
  localparam int SLOT_WORDS = 8;
  localparam logic [63:0] IDLE_WORD = 64'h0707_0707_0707_0707;
  localparam logic [63:0] PREAMBLE_WORD = 64'hD555_5555_5555_5555;
  localparam logic [31:0] IDLE_HALF = 32'h0707_0707;

  // compact header fields
  localparam int SEQ_BITS = 12;
  localparam int ACK_BITS = 6;
  localparam int CREDIT_BITS = 3;
  localparam int LINK_TAG_BITS = 7;
  localparam int DEST_BITS = 3;
  localparam int ADDR_BITS = 28;

  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [DEST_BITS-1:0] dest;
    logic [LINK_TAG_BITS-1:0] tag;
    logic [3:0] opcode;
    logic [CREDIT_BITS-1:0] credit;
    logic nack;
    logic [ACK_BITS-1:0] ack;
    logic [SEQ_BITS-1:0] seq;
  } link_header_t;

  // frame kinds
  localparam logic [3:0] OP_INIT = 4'd0;
  localparam logic [3:0] OP_CONTROL = 4'd1;
  localparam logic [3:0] OP_LOAD = 4'd2;
  localparam logic [3:0] OP_STORE = 4'd3;
  localparam logic [3:0] OP_LOAD_RSP = 4'd4;
  localparam logic [3:0] OP_ERROR_RSP = 4'd5;

  // fabric header
  typedef struct packed {
    logic reserved;
    logic [27:0] addr;
    logic [6:0] tag;
    logic [7:0] node;
    logic [3:0] opcode;
  } fabric_header_t;

  // window and buffers
  localparam int WINDOW_FRAMES = 32;
  localparam int REQ_BUFFER_FRAMES = 7;
  localparam int RSP_BUFFER_FRAMES = 2;
  localparam int LEDGER_LATENCY = 3;

  // ieee 802.3 crc-32, reflected, one 64-bit word per call
  function automatic logic [31:0] crc32_serial(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] next;
    next = crc;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (next[0] ^ data[bit_index]) begin
        next = (next >> 1) ^ 32'hEDB8_8320;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  // The serial form unrolls into XOR chains about 20 gates deep. The update is
  // linear, so each bit is taken instead as the parity of a constant mask over
  // {data, crc}, which synthesis builds as a balanced tree.
  typedef logic [31:0][95:0] crc_masks_t;

  function automatic crc_masks_t crc32_masks();
    crc_masks_t masks;
    logic [31:0] image;
    for (int column = 0; column < 96; column++) begin
      if (column < 32) begin
        image = crc32_serial(32'd1 << column, 64'd0);
      end else begin
        image = crc32_serial(32'd0, 64'd1 << (column - 32));
      end
      for (int row = 0; row < 32; row++) begin
        masks[row][column] = image[row];
      end
    end
    return masks;
  endfunction

  localparam crc_masks_t CRC32_MASKS = crc32_masks();

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] next;
    for (int row = 0; row < 32; row++) begin
      next[row] = ^({data, crc} & CRC32_MASKS[row]);
    end
    return next;
  endfunction

  function automatic logic is_request(input logic [3:0] opcode);
    return (opcode == OP_LOAD) || (opcode == OP_STORE);
  endfunction

  function automatic logic is_response(input logic [3:0] opcode);
    return (opcode == OP_LOAD_RSP) || (opcode == OP_ERROR_RSP);
  endfunction

  // frames whose ack, nack and credit fields are read
  function automatic logic carries_fields(input logic [3:0] opcode);
    return opcode == OP_CONTROL || is_request(opcode) || is_response(opcode);
  endfunction

endpackage
