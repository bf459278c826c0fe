module link_rx_framer (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_enable,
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
  // Word k of the slot goes straight to frame_words[5-k], where a shift would
  // have left it, so each register is clocked once per slot. The words hold
  // from their capture until the same word of the next slot.
  logic [63:0] frame_words [5];

  for (genvar word = 0; word < 5; word++) begin : g_word
    logic        word_clk;
    logic [63:0] stored;

    link_clock_gate u_gate (
      .clk(clk_core),
      .enable(slot_word == 3'(5 - word)),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= aligned_word;
    end

    assign frame_words[word] = stored;
  end

  assign frame_header = frame_words[4];
  assign frame_payload = {frame_words[0], frame_words[1], frame_words[2], frame_words[3]};

  // crc over words 1 to 5
  logic        crc_clk;
  logic [31:0] crc;

  link_clock_gate u_crc_gate (
    .clk(clk_core),
    .enable(slot_start || capture),
    .test_enable(test_enable),
    .gated_clk(crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    if (slot_start) begin
      crc <= 32'hFFFF_FFFF;
    end else begin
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
