`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_SHIFT_TOP
  logic clk = 1'b0;
  logic pclk = 1'b0;

  trk_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .rst_n       (1'b1),
    .prst_n      (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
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

  // functional clocks keep running unless +quiet_clocks; the root muxes must shut them out
  initial begin
    if (!$test$plusargs("quiet_clocks")) begin
      fork
        forever #3.8184 clk = !clk;
        begin
          #1.7;
          forever #10.0 pclk = !pclk;
        end
      join_none
    end
  end
`else
  trk_part dut (
    .clk       (scan_clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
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

  int limit;
  int length[CHAINS];
  int unknown[CHAINS];
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];
  logic [CHAINS-1:0] stream[];
  logic [CHAINS-1:0] seen;

  // one shift cycle from a falling edge: scan_in changes 5 ns after it, the rising edge follows
  // at 20 ns and scan_out is sampled 15 ns later. The falling-edge registers at the head of a
  // chain take scan_in at the falling edge that ends the cycle, so they count a full cycle too.
  task automatic shift(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] sampled);
    #5 scan_in = data;
    #15 scan_clk = 1'b1;
    #15 sampled = scan_out;
    #5 scan_clk = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      $fatal(1, "no +limit given");
    end

    // flush every chain with zeros
    for (int cycle = 0; cycle < limit; cycle++) begin
      shift('0, seen);
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (seen[k] !== 1'b0) begin
        unknown[k]++;
      end
    end

    // a marker bit, random data and zeros, one stream a chain
    stream = new[limit];
    stream[0] = '1;
    for (int index = 1; index < limit; index++) begin
      for (int k = 0; k < CHAINS; k++) begin
        stream[index][k] = $urandom_range(1);
      end
    end

    // a chain's length is the cycle that brings its marker out, counting the marker's own as 1;
    // every bit after it must be the stream delayed by that length
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    for (int cycle = 0; cycle < 2 * limit; cycle++) begin
      shift(cycle < limit ? stream[cycle] : '0, seen);
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] < 0) begin
          if (seen[k] === 1'b1) begin
            length[k] = cycle + 1;
          end else if (seen[k] !== 1'b0) begin
            unknown[k]++;
          end
        end else begin
          automatic int index = cycle + 1 - length[k];
          automatic logic expected = index < limit ? stream[index][k] : 1'b0;
          if (seen[k] !== expected) begin
            if (mismatches[k] == 0) begin
              first_mismatch[k] = cycle;
            end
            mismatches[k]++;
          end
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("scan chain %0d measured %0d unknown %0d mismatches %0d first %0d",
               k, length[k], unknown[k], mismatches[k], mismatches[k] ? first_mismatch[k] : -1);
    end
    $display("scan shift bench finished at %0t", $realtime);
    $finish;
  end

endmodule
