`timescale 1ns/1ps

interface trk_tb_if;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic apb_clk = 1'b0;
  // resets start released so that asserting them at time 0 is an edge
  logic rst_n = 1'b1;
  logic prst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic [7:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic [63:0] pred_data = '0;
  logic pred_last = 1'b0;
  logic pred_valid = 1'b0;
  logic pred_ready;
  logic [63:0] meas_data;
  logic meas_last;
  logic meas_valid;
  logic meas_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
endinterface
