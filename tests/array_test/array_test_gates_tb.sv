`timescale 1ns/1ps

module array_test_gates_tb;

`ifdef ARRAY_GATES_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_SHIFT = 8192;
  localparam int MAX_FLAGS = 1024;

  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef ARRAY_GATES_TOP
  trk_top dut (
    .clk         (1'b0),
    .pclk        (1'b0),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .prst_n      (1'b1),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .smp_data    (8'h0),
    .smp_valid   (1'b0),
    .pred_data   (64'h0),
    .pred_last   (1'b0),
    .pred_valid  (1'b0),
    .pred_ready  (),
    .meas_data   (),
    .meas_last   (),
    .meas_valid  (),
    .meas_ready  (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr ()
  );
`else
  trk_part dut (
    .clk       (scan_clk),
    .rst_n     (rst_n),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .part_id   (2'd0),
    .smp_data  (8'h0),
    .smp_valid (1'b0),
    .smp_mark  (1'b0),
    .cmd_data  (72'h0),
    .cmd_valid (1'b0),
    .cmd_ready (),
    .res_data  (),
    .res_last  (),
    .res_valid (),
    .res_ready (1'b1)
  );
`endif

  int fault;
  int shift_cycles;
  int capture_cycles;
  int flags;
  int watch_cycle[MAX_FLAGS];
  int watch_chain[MAX_FLAGS];
  logic [CHAINS-1:0] load[MAX_SHIFT];
  logic [CHAINS-1:0] unload[MAX_SHIFT];
  string load_file;
  string watch_file;

  initial begin
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end
  end

`include "array_fault.svh"

  // one cycle from a falling edge, as in the scan shift test: scan_in changes 5 ns after it,
  // scan_out is sampled 15 ns after it, and the rising edge follows at 20 ns
  task automatic cycle(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] sampled);
    #5 scan_in = data;
    #10 sampled = scan_out;
    #5 scan_clk = 1'b1;
    #20 scan_clk = 1'b0;
  endtask

  initial begin
    automatic int file;
    automatic logic [CHAINS-1:0] ignored;

    if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("watch=%s", watch_file)
        || !$value$plusargs("shift=%d", shift_cycles) || !$value$plusargs("capture=%d", capture_cycles)) begin
      $fatal(1, "array test needs +load, +watch, +shift and +capture");
    end
    if (shift_cycles < 1 || shift_cycles > MAX_SHIFT) begin
      $fatal(1, "array test: %0d shift cycles", shift_cycles);
    end
    $readmemb(load_file, load, 0, shift_cycles - 1);
    file = $fopen(watch_file, "r");
    if (file == 0) begin
      $fatal(1, "array test: no %s", watch_file);
    end
    flags = 0;
    while ($fscanf(file, "%d %d", watch_cycle[flags], watch_chain[flags]) == 2) begin
      flags++;
      if (flags == MAX_FLAGS) begin
        $fatal(1, "array test: more than %0d flags", MAX_FLAGS - 1);
      end
    end
    $fclose(file);

    // reset, released for the rest of the test
    #20 rst_n = 1'b0;
    #40 rst_n = 1'b1;
    #20 scan_en = 1'b1;

    // load
    for (int index = 0; index < shift_cycles; index++) begin
      cycle(load[index], ignored);
    end

    // march, with the fault present only here because a forced net may also carry a chain
    #10 scan_en = 1'b0;
    inject_fault(1'b1);
    for (int index = 0; index < capture_cycles; index++) begin
      cycle('0, ignored);
    end
    inject_fault(1'b0);

    // unload
    #10 scan_en = 1'b1;
    for (int index = 0; index < shift_cycles; index++) begin
      cycle('0, unload[index]);
    end

    for (int index = 0; index < flags; index++) begin
      $display("array test flag %0d value %b", index, unload[watch_cycle[index]][watch_chain[index]]);
    end
    $display("array test bench finished at %0t", $realtime);
    $finish;
  end

endmodule
