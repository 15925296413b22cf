`timescale 1ns/1ps

module trk_array_test_tb;

  localparam int ENGINES           = 14;
  localparam int PART_TEST_CYCLES  = 100;
  localparam int TOP_TEST_CYCLES   = 200;

  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  wire pred_ready;
  wire [63:0] meas_data;
  wire meas_last;
  wire meas_valid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [19:0] scan_out;

  trk_top dut (
    .clk         (1'b0),
    .pclk        (1'b0),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .prst_n      (rst_n),
    .test_mode   (1'b1),
    .scan_en     (1'b0),
    .scan_in     (20'h0),
    .scan_out    (scan_out),
    .smp_data    (8'h0),
    .smp_valid   (1'b0),
    .pred_data   (64'h0),
    .pred_last   (1'b0),
    .pred_valid  (1'b0),
    .pred_ready  (pred_ready),
    .meas_data   (meas_data),
    .meas_last   (meas_last),
    .meas_valid  (meas_valid),
    .meas_ready  (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  always #20.0 scan_clk = !scan_clk;

  // engines and the length of each march
  logic [ENGINES-1:0] done;
  logic [ENGINES-1:0] fail;
  int                 done_cycle [ENGINES];
  string              name [ENGINES] = '{
    "top u_meas_out",
    "top u_spine",
    "u_part0 lane",
    "u_part0 u_loop",
    "u_part0 u_ctrl",
    "u_part1 lane",
    "u_part1 u_loop",
    "u_part1 u_ctrl",
    "u_part2 lane",
    "u_part2 u_loop",
    "u_part2 u_ctrl",
    "u_part3 lane",
    "u_part3 u_loop",
    "u_part3 u_ctrl"
  };
  int                 march [ENGINES] = '{192, 36, 24, 24, 90, 24, 24, 90, 24, 24, 90, 24, 24, 90};

  assign done[0] = dut.u_meas_out.u_array_test.array_test_done;
  assign fail[0] = dut.u_meas_out.u_array_test.array_test_fail;
  assign done[1] = dut.u_spine.u_array_test.array_test_done;
  assign fail[1] = dut.u_spine.u_array_test.array_test_fail;
  assign done[2] = dut.u_part0.g_lane[0].u_lane.u_array_test.array_test_done;
  assign fail[2] = dut.u_part0.g_lane[0].u_lane.u_array_test.array_test_fail;
  assign done[3] = dut.u_part0.u_loop.u_array_test.array_test_done;
  assign fail[3] = dut.u_part0.u_loop.u_array_test.array_test_fail;
  assign done[4] = dut.u_part0.u_ctrl.u_array_test.array_test_done;
  assign fail[4] = dut.u_part0.u_ctrl.u_array_test.array_test_fail;
  assign done[5] = dut.u_part1.g_lane[0].u_lane.u_array_test.array_test_done;
  assign fail[5] = dut.u_part1.g_lane[0].u_lane.u_array_test.array_test_fail;
  assign done[6] = dut.u_part1.u_loop.u_array_test.array_test_done;
  assign fail[6] = dut.u_part1.u_loop.u_array_test.array_test_fail;
  assign done[7] = dut.u_part1.u_ctrl.u_array_test.array_test_done;
  assign fail[7] = dut.u_part1.u_ctrl.u_array_test.array_test_fail;
  assign done[8] = dut.u_part2.g_lane[0].u_lane.u_array_test.array_test_done;
  assign fail[8] = dut.u_part2.g_lane[0].u_lane.u_array_test.array_test_fail;
  assign done[9] = dut.u_part2.u_loop.u_array_test.array_test_done;
  assign fail[9] = dut.u_part2.u_loop.u_array_test.array_test_fail;
  assign done[10] = dut.u_part2.u_ctrl.u_array_test.array_test_done;
  assign fail[10] = dut.u_part2.u_ctrl.u_array_test.array_test_fail;
  assign done[11] = dut.u_part3.g_lane[0].u_lane.u_array_test.array_test_done;
  assign fail[11] = dut.u_part3.g_lane[0].u_lane.u_array_test.array_test_fail;
  assign done[12] = dut.u_part3.u_loop.u_array_test.array_test_done;
  assign fail[12] = dut.u_part3.u_loop.u_array_test.array_test_fail;
  assign done[13] = dut.u_part3.u_ctrl.u_array_test.array_test_done;
  assign fail[13] = dut.u_part3.u_ctrl.u_array_test.array_test_fail;

  // faults put in by +stuck=N
  task automatic insert_fault(int kind);
    case (kind)
      1: force dut.u_part2.g_lane[0].u_lane.store[1][200] = 1'b1;
      2: force dut.u_part1.u_loop.slot_epoch[3][5] = 1'b0;
      3: force dut.u_part0.u_ctrl.buffer[9][40] = 1'b1;
      4: force dut.u_meas_out.store[2][4][10] = 1'b0;
      5: force dut.u_spine.body[3][5][64] = 1'b1;
      6: force dut.u_part3.u_ctrl.read_pointer[1] = 1'b0;
      7: force dut.u_spine.body_enable[0][2] = 1'b0;
      8: force dut.u_part1.u_loop.command_slot[0] = 1'b1;
      9: force dut.u_part2.u_loop.service_slot[1] = 1'b0;
      10: force dut.u_part3.g_lane[0].u_lane.sums_slot[0] = 1'b1;
      default: begin
      end
    endcase
  endtask

  int stuck = 0;
  int cycle = 0;
  int errors = 0;

  initial begin
    void'($value$plusargs("stuck=%d", stuck));
    foreach (done_cycle[i]) begin
      done_cycle[i] = 0;
    end

    // reset pulse, then the run registers as a scan load would leave them
    repeat (2) @(posedge scan_clk);
    @(negedge scan_clk);
    rst_n = 1'b1;
    force dut.array_test_run = 1'b1;
    force dut.u_part0.array_test_run = 1'b1;
    force dut.u_part1.array_test_run = 1'b1;
    force dut.u_part2.array_test_run = 1'b1;
    force dut.u_part3.array_test_run = 1'b1;
    insert_fault(stuck);

    repeat (TOP_TEST_CYCLES) begin
      @(posedge scan_clk);
      cycle++;
      #1;
      for (int i = 0; i < ENGINES; i++) begin
        if (done[i] === 1'b1 && done_cycle[i] == 0) begin
          done_cycle[i] = cycle;
        end
      end
      if (cycle == PART_TEST_CYCLES) begin
        for (int i = 2; i < ENGINES; i++) begin
          if (done[i] !== 1'b1) begin
            $display("%s: not done after %0d cycles", name[i], PART_TEST_CYCLES);
            errors++;
          end
        end
      end
    end

    for (int i = 0; i < ENGINES; i++) begin
      if (done_cycle[i] != march[i]) begin
        $display("%s: done after %0d cycles, the march takes %0d", name[i], done_cycle[i], march[i]);
        errors++;
      end
      if (fail[i] !== 1'b0) begin
        $display("%s: fail is %b", name[i], fail[i]);
        errors++;
      end
    end

    if (errors != 0) begin
      $error("ARRAY TEST FAIL: %0d errors", errors);
    end else begin
      $display("ARRAY TEST PASS: %0d engines done, none failed", ENGINES);
    end
    $finish;
  end

endmodule
