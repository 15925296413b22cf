module trk_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // kept as one cell so that the tree starts at a known pin
  sg13g2_mux2_2 u_cell (
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
