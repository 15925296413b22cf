module trk_clk_rst (
  input  logic clk,
  input  logic pclk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic prst_n,
  input  logic test_mode,
  output logic clk_root,
  output logic pclk_root,
  output logic clk_rst_n,
  output logic pclk_rst_n
);

  logic clk_rst_synced_n;
  logic pclk_rst_synced_n;

  // clock roots
  trk_clock_mux u_clk_mux (
    .functional_clk (clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_root)
  );

  trk_clock_mux u_pclk_mux (
    .functional_clk (pclk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (pclk_root)
  );

  // reset synchronizers
  trk_sync #(
    .RESET_VALUE (1'b0)
  ) u_rst_sync (
    .clk      (clk_root),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (clk_rst_synced_n)
  );

  trk_sync #(
    .RESET_VALUE (1'b0)
  ) u_prst_sync (
    .clk      (pclk_root),
    .rst_n    (prst_n),
    .data_in  (1'b1),
    .data_out (pclk_rst_synced_n)
  );

  // the pins reset every register directly in test mode
  assign clk_rst_n  = test_mode ? rst_n : clk_rst_synced_n;
  assign pclk_rst_n = test_mode ? prst_n : pclk_rst_synced_n;

endmodule
