`timescale 1ns/1ps

interface trk_part_work_if;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  logic [3:0]  scan_out;
  logic [1:0]  part_id = 2'd0;
  logic [7:0]  smp_data = 8'd0;
  logic        smp_valid = 1'b0;
  logic        smp_mark = 1'b0;
  logic [71:0] cmd_data = 72'd0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [63:0] res_data;
  logic        res_last;
  logic        res_valid;
  logic        res_ready = 1'b1;
endinterface
