`timescale 1ns/1ps

module trk_part_march_tb;

  localparam real SCAN_PERIOD       = 40.0;
  localparam int  SHIFT_CYCLES      = 1100;
  localparam int  ARRAY_TEST_CYCLES = 100;
  localparam int  SLOTS             = 4;
  localparam int  SAMPLES           = 400;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  localparam logic [7:0] REG_CONFIG     = 8'h00;
  localparam logic [7:0] REG_CODE_RATE  = 8'h05;
  localparam logic [7:0] REG_CODE_START = 8'h06;

  localparam logic [7:0] TYPE_EPOCH = 8'd1;
  localparam logic [7:0] TYPE_MEAS  = 8'd2;
  localparam logic [7:0] TYPE_READ  = 8'd3;

  localparam logic [31:0] CODE_RATE = 32'h8000_0000;
  localparam logic [1:0]  PART_ID   = 2'd1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  logic [3:0]  scan_out;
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

  trk_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .part_id   (PART_ID),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_mark  (smp_mark),
    .cmd_data  (cmd_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .res_data  (res_data),
    .res_last  (res_last),
    .res_valid (res_valid),
    .res_ready (res_ready)
  );

  int     errors = 0;
  longint cycle = 0;
  logic [7:0] next_tag = 8'd1;

  // the partition's clk pin carries scan_clk in test mode
  initial begin
    #(SCAN_PERIOD * 0.5);
    forever begin
      clk = 1'b1;
      cycle++;
      #(SCAN_PERIOD * 0.5);
      clk = 1'b0;
      #(SCAN_PERIOD * 0.5);
    end
  end

  initial begin
    wait (cycle > 20000);
    $display("FAIL watchdog: no end after 20000 scan_clk cycles");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // inputs change and outputs are read at the falling edge
  task automatic tick();
    @(negedge clk);
  endtask

  logic [64:0] beats [$];

  always @(negedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      beats.push_back({res_last, res_data});
    end
  end

  task automatic send(input logic [3:0] op, input logic [3:0] slot, input logic [63:0] payload);
    int waited;
    waited = 0;
    cmd_valid = 1'b1;
    cmd_data  = {op, slot, payload};
    while (!cmd_ready && waited < 200) begin
      tick();
      waited++;
    end
    if (!cmd_ready) begin
      fail("cmd_ready stayed 0 for 200 cycles");
    end
    tick();
    cmd_valid = 1'b0;
    cmd_data  = ~cmd_data;
  endtask

  task automatic write_register(input int slot, input logic [7:0] index, input logic [31:0] data);
    send(OP_WRITE, 4'(slot), {index, 24'd0, data});
  endtask

  task automatic expect_register(input int slot, input logic [7:0] index, input logic [31:0] expected);
    logic [7:0]  tag;
    logic [64:0] beat;
    int          waited;
    tag = next_tag;
    next_tag = next_tag + 8'd1;
    send(OP_READ, 4'(slot), {index, tag, 48'd0});
    waited = 0;
    while (beats.size() == 0 && waited < 200) begin
      tick();
      waited++;
    end
    if (beats.size() == 0) begin
      fail($sformatf("no READ record for slot %0d register 0x%02h", slot, index));
      return;
    end
    beat = beats.pop_front();
    if (beat[63:56] != TYPE_READ || !beat[64] || beat[55:48] != tag || beat[32] || beat[31:0] != expected) begin
      fail($sformatf("slot %0d register 0x%02h: record %h, expected a READ with tag 0x%02h and data 0x%08h",
                     slot, index, beat, tag, expected));
    end
  endtask

  task automatic shift(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      tick();
    end
  endtask

  // one EPOCH and one MEAS record for every slot, each from the slot's own state
  task automatic check_records();
    logic [63:0] record [$];
    logic [64:0] beat;
    int          epochs [SLOTS];
    int          measurements [SLOTS];
    int          slot;

    foreach (epochs[s]) begin
      epochs[s]       = 0;
      measurements[s] = 0;
    end
    while (beats.size() != 0) begin
      record.delete();
      do begin
        beat = beats.pop_front();
        record.push_back(beat[63:0]);
      end while (!beat[64] && beats.size() != 0);
      slot = int'(record[0][51:50]);
      if (!beat[64] || record[0][55:52] != {PART_ID, 2'd0} || record[0][49:46] != 4'd1) begin
        fail($sformatf("record of %0d beats with first beat %h", record.size(), record[0]));
      end else if (record[0][63:56] == TYPE_EPOCH && record.size() == 1) begin
        epochs[slot]++;
      end else if (record[0][63:56] == TYPE_MEAS && record.size() == 6) begin
        measurements[slot]++;
        if (record[0][45:30] != 16'd0 || record[0][28] || record[2] != 64'd0 || record[3][31:0] != CODE_RATE ||
            record[4][63:40] != 24'd0) begin
          fail($sformatf("slot %0d MEAS: beats 0, 2, 3 and 4 are %h %h %h %h", slot, record[0], record[2], record[3], record[4]));
        end
      end else begin
        fail($sformatf("record of %0d beats with first beat %h", record.size(), record[0]));
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (epochs[s] != 1 || measurements[s] != 1) begin
        fail($sformatf("slot %0d sent %0d EPOCH and %0d MEAS records, expected one of each", s, epochs[s], measurements[s]));
      end
    end
  endtask

  initial begin
    // latch-array test sequence. The layout flow stitches the chains, so in the RTL the
    // load reaches no register and every run register stays 0.
    #(SCAN_PERIOD * 0.25);
    test_mode = 1'b1;
    rst_n = 1'b0;
    shift(3);
    rst_n = 1'b1;
    scan_en = 1'b1;
    shift(SHIFT_CYCLES);
    scan_en = 1'b0;
    shift(ARRAY_TEST_CYCLES);
    scan_en = 1'b1;
    shift(SHIFT_CYCLES);
    scan_en = 1'b0;

    // reset after the unload, then function on scan_clk with every engine idle
    rst_n = 1'b0;
    shift(3);
    rst_n = 1'b1;
    shift(4);
    beats.delete();

    // half a chip per sample, so the slots' first epochs end 80 samples apart from sample 60
    for (int s = 0; s < SLOTS; s++) begin
      write_register(s, REG_CODE_RATE, CODE_RATE);
      write_register(s, REG_CODE_START, 32'(10200 - 40 * s));
      write_register(s, REG_CONFIG, 32'h0000_0005);
    end
    for (int s = 0; s < SLOTS; s++) begin
      expect_register(s, REG_CODE_RATE, CODE_RATE);
    end

    for (int n = 0; n < SAMPLES; n++) begin
      smp_valid = 1'b1;
      smp_mark  = n == 0;
      smp_data  = 8'($urandom);
      tick();
      smp_valid = 1'b0;
      smp_mark  = 1'b0;
      shift(3);
    end
    shift(200);
    check_records();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
