module link_rx_framer (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rx_lock,
  input  logic [63:0]  aligned_word,
  output logic         slot_start,
  output logic         frame_valid,
  output logic         frame_crc_ok,
  output logic [63:0]  frame_header,
  output logic [255:0] frame_payload
);

  localparam logic [2:0] HUNT = 3'd0;
  localparam logic [2:0] CRC_WORD = 3'd6;

  // slot delimiting
  logic       previous_idle;
  logic [2:0] slot_word;
  logic       capture;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      previous_idle <= 1'b0;
    end else begin
      previous_idle <= aligned_word == link_pkg::IDLE_WORD;
    end
  end

  assign slot_start = (slot_word == HUNT) && previous_idle && (aligned_word == link_pkg::PREAMBLE_WORD);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot_word <= HUNT;
    end else if (!rx_lock || slot_word == CRC_WORD) begin
      slot_word <= HUNT;
    end else if (slot_start || slot_word != HUNT) begin
      slot_word <= slot_word + 1'b1;
    end
  end

  assign capture = (slot_word != HUNT) && (slot_word != CRC_WORD);

  // header and payload, words 1 to 5
  // The words hold still from word 6 until the next slot's header, which
  // leaves the receive check and the buffers two cycles to take them.
  logic        frame_clk;
  logic [63:0] frame_words [5];

  link_clock_gate u_frame_gate (
    .clk(clk_core),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_words[0] <= aligned_word;
    for (int word = 1; word < 5; word++) begin
      frame_words[word] <= frame_words[word-1];
    end
  end

  assign frame_header = frame_words[4];
  assign frame_payload = {frame_words[0], frame_words[1], frame_words[2], frame_words[3]};

  // crc over words 1 to 5
  logic [31:0] crc;

  always_ff @(posedge clk_core) begin
    if (slot_start) begin
      crc <= 32'hFFFF_FFFF;
    end else if (capture) begin
      crc <= link_pkg::crc32_word(crc, aligned_word);
    end
  end

  // compare with word 6
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_crc_ok <= 1'b0;
    end else begin
      frame_valid <= rx_lock && (slot_word == CRC_WORD);
      frame_crc_ok <= (slot_word == CRC_WORD) && (~crc == aligned_word[31:0]);
    end
  end

endmodule
