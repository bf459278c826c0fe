// behavioural stand-ins for the kit cells that the RTL instantiates, for local
// simulation only; the sign-off supplies its own cell models
module sg13g2_slgcp_1 (
  output logic GCLK,
  input logic GATE,
  input logic CLK,
  input logic SCE
);
  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_1 (
  output logic X,
  input logic A0,
  input logic A1,
  input logic S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_tielo (
  output logic L_LO
);
  assign L_LO = 1'b0;
endmodule

module sg13g2_tiehi (
  output logic L_HI
);
  assign L_HI = 1'b1;
endmodule
