`timescale 1ns/1ps

module trk_part_work_tb;
  import trk_part_work_pkg::*;

  trk_part_work_if pins ();
  trk_part_bench   bench = null;
  real             period_ns = 7.6368;

  trk_part dut (
    .clk       (pins.clk),
    .rst_n     (pins.rst_n),
    .test_mode (pins.test_mode),
    .scan_en   (pins.scan_en),
    .scan_in   (pins.scan_in),
    .scan_out  (pins.scan_out),
    .part_id   (pins.part_id),
    .smp_data  (pins.smp_data),
    .smp_valid (pins.smp_valid),
    .smp_mark  (pins.smp_mark),
    .cmd_data  (pins.cmd_data),
    .cmd_valid (pins.cmd_valid),
    .cmd_ready (pins.cmd_ready),
    .res_data  (pins.res_data),
    .res_last  (pins.res_last),
    .res_valid (pins.res_valid),
    .res_ready (pins.res_ready)
  );

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    wait (bench != null);
    bench.period_ns = period_ns;
    forever begin
      #(period_ns * 0.5);
      pins.clk = 1'b1;
      #(period_ns * 0.5);
      pins.clk = 1'b0;
    end
  end

  // transfers are taken at the rising edge, and the sample source drives at the falling one
  always @(posedge pins.clk) begin
    if (bench != null) bench.rising();
  end

  always @(negedge pins.clk) begin
    if (bench != null) bench.falling();
  end

  initial begin
    bench = new(pins);
    fork
      bench.send_corrections();
    join_none
    bench.run();
  end

endmodule
