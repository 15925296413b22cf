`timescale 1ns/1ps

module trk_reset_x_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;
  logic [63:0] pred_data = '0;
  logic [31:0] apb_pwdata = '0;
  logic [15:0] apb_paddr = '0;
  wire pred_ready;
  wire [63:0] meas_data;
  wire meas_last;
  wire meas_valid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [19:0] scan_out;
  int failures = 0;

  trk_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .scan_clk    (1'b0),
    .rst_n       (rst_n),
    .prst_n      (prst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'h0),
    .scan_out    (scan_out),
    .smp_data    (8'h0),
    .smp_valid   (1'b0),
    .pred_data   (pred_data),
    .pred_last   (1'b0),
    .pred_valid  (1'b0),
    .pred_ready  (pred_ready),
    .meas_data   (meas_data),
    .meas_last   (meas_last),
    .meas_valid  (meas_valid),
    .meas_ready  (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  always #3.8184 clk = !clk;

  initial begin
    #1.7;
    forever #10.0 pclk = !pclk;
  end

  task automatic check_controls(string phase);
    if ($isunknown(pred_ready)) begin
      $display("pred_ready is %b %s", pred_ready, phase);
      failures++;
    end
    if ($isunknown(meas_valid)) begin
      $display("meas_valid is %b %s", meas_valid, phase);
      failures++;
    end
    if ($isunknown(meas_last)) begin
      $display("meas_last is %b %s", meas_last, phase);
      failures++;
    end
    if ($isunknown(apb_pready)) begin
      $display("apb_pready is %b %s", apb_pready, phase);
      failures++;
    end
    if ($isunknown(apb_pslverr)) begin
      $display("apb_pslverr is %b %s", apb_pslverr, phase);
      failures++;
    end
    if ($isunknown(scan_out)) begin
      $display("scan_out is %b %s", scan_out, phase);
      failures++;
    end
  endtask

  // both resets from time zero; the outputs are judged once the resets have acted
  initial begin
    repeat (8) @(posedge pclk);
    check_controls("in reset");
    #2.3;
    prst_n = 1'b1;
    #5.1;
    rst_n = 1'b1;
    repeat (64) begin
      @(negedge clk);
      check_controls("after reset");
    end
    if (failures != 0) begin
      $error("%0d control outputs unknown", failures);
    end else begin
      $display("no control output is unknown after reset");
    end
    $finish;
  end

endmodule
