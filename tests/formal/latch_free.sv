module sg13g2_dlhrq_1 (
  input  logic D,
  input  logic GATE,
  input  logic RESET_B,
  output logic Q
);

  // a latch array's word is left free, which allows every content that the real one can hold
  (* anyseq *) logic value;

  assign Q = value;

endmodule

module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
