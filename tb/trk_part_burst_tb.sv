`timescale 1ns/1ps

module trk_part_burst_tb;
  import trk_burst_pkg::*;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  localparam logic [7:0] REG_CONFIG     = 8'h00;
  localparam logic [7:0] REG_CODE_INIT  = 8'h01;
  localparam logic [7:0] REG_RATE_LOW   = 8'h02;
  localparam logic [7:0] REG_RATE_HIGH  = 8'h03;
  localparam logic [7:0] REG_ACCEL      = 8'h04;
  localparam logic [7:0] REG_CODE_RATE  = 8'h05;
  localparam logic [7:0] REG_CODE_START = 8'h06;
  localparam logic [7:0] REG_OVERRUNS   = 8'h44;

  localparam logic [7:0] TYPE_MEAS = 8'd2;
  localparam logic [7:0] TYPE_READ = 8'd3;

  localparam int SLOTS = 4;
  localparam logic [1:0] PART_ID = 2'd1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  scan_out;
  logic [7:0]  smp_data = 8'd0;
  logic        smp_valid = 1'b0;
  logic [71:0] cmd_data = 72'd0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [63:0] res_data;
  logic        res_last;
  logic        res_valid;

  trk_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out),
    .part_id   (PART_ID),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_mark  (1'b0),
    .cmd_data  (cmd_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .res_data  (res_data),
    .res_last  (res_last),
    .res_valid (res_valid),
    .res_ready (1'b1)
  );

  real    period_ns = 7.6368;
  string  test_name = "burst";
  int     errors = 0;
  longint cycle = 0;
  longint cycle_limit = 200000;
  logic [7:0] next_tag = 8'd1;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5);
      clk = 1'b1;
      cycle++;
      #(period_ns * 0.5);
      clk = 1'b0;
    end
  end

  initial begin
    wait (cycle > cycle_limit);
    $display("FAIL [%s] watchdog: no end after %0d cycles", test_name, cycle_limit);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // inputs change and outputs are read at the falling edge
  task automatic tick();
    @(negedge clk);
  endtask

  // sample bus: a zero sample every four cycles, and bursts at chosen cycles
  bit          stream_on = 1'b0;
  longint      stream_next = 0;
  logic [7:0]  burst_data [longint];

  always @(negedge clk) begin
    smp_valid = 1'b0;
    smp_data  = 8'h00;
    if (burst_data.exists(cycle + 1)) begin
      smp_valid = 1'b1;
      smp_data  = burst_data[cycle + 1];
    end else if (stream_on && cycle + 1 >= stream_next) begin
      smp_valid   = 1'b1;
      stream_next = cycle + 5;
    end
  end

  task automatic send_burst(input int offsets [$], output longint start);
    tick();
    start = stream_next > cycle + 2 ? stream_next : cycle + 2;
    foreach (offsets[k]) burst_data[start + offsets[k]] = burst_sample(k);
    stream_next = start + offsets[offsets.size() - 1] + 4;
    while (cycle < start + offsets[offsets.size() - 1] + 4) tick();
  endtask

  // result monitor
  typedef struct {
    int     channel;
    longint si;
    longint sq;
  } record_t;

  record_t     records [$];
  logic [63:0] read_beats [$];
  logic [63:0] beat0;
  int          beat_index = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      beat_index = 0;
    end else if (res_valid) begin
      if (beat_index == 0) beat0 = res_data;
      if (beat_index == 0 && res_data[63:56] == TYPE_READ) read_beats.push_back(res_data);
      if (beat0[63:56] == TYPE_MEAS && beat_index == 5) begin
        records.push_back('{int'(beat0[55:50]), longint'(signed'(res_data[63:32])), longint'(signed'(res_data[31:0]))});
      end
      beat_index = res_last ? 0 : beat_index + 1;
    end
  end

  // command port
  task automatic send(input logic [3:0] op, input logic [3:0] slot, input logic [63:0] payload);
    int waited;
    waited = 0;
    cmd_valid = 1'b1;
    cmd_data  = {op, slot, payload};
    while (!cmd_ready && waited < 2000) begin
      tick();
      waited++;
    end
    if (!cmd_ready) fail("cmd_ready stayed 0");
    tick();
    cmd_valid = 1'b0;
    cmd_data  = ~cmd_data;
  endtask

  task automatic write_register(input int slot, input logic [7:0] index, input logic [31:0] data);
    send(OP_WRITE, 4'(slot), {index, 24'd0, data});
  endtask

  task automatic read_register(input int slot, input logic [7:0] index, output logic [31:0] data);
    logic [7:0] tag;
    int waited;
    tag = next_tag;
    next_tag = next_tag + 8'd1;
    send(OP_READ, 4'(slot), {index, tag, 48'd0});
    waited = 0;
    while (read_beats.size() == 0 && waited < 1000) begin
      tick();
      waited++;
    end
    data = 32'd0;
    if (read_beats.size() == 0) begin
      fail($sformatf("no READ record for register 0x%02h", index));
      return;
    end
    if (read_beats[0][55:48] != tag || read_beats[0][32]) fail($sformatf("READ record %h, expected tag 0x%02h", read_beats[0], tag));
    data = read_beats.pop_front()[31:0];
  endtask

  task automatic test_burst();
    logic [31:0] overruns_before;
    logic [31:0] overruns_after;
    logic [3:0]  fits_first;
    logic [3:0]  fits;
    logic [3:0]  shifted;
    longint      start_first;
    longint      start;
    int          offsets [$];
    expected_t   expected;
    taken_t      seen [SLOTS];
    bit          seen_valid [SLOTS];
    int          slot;
    int          waited;

    write_register(0, REG_RATE_LOW, 32'd0);
    write_register(0, REG_RATE_HIGH, 32'd0);
    write_register(0, REG_ACCEL, 32'd0);
    write_register(0, REG_CODE_START, CODE_START);
    for (int s = 0; s < SLOTS; s++) begin
      write_register(s, REG_CODE_INIT, CODE_INIT);
      write_register(s, REG_CODE_RATE, CODE_RATE);
    end

    for (int round = 0; round < ROUNDS; round++) begin
      burst_offsets(round, offsets);
      expected = burst_expected(offsets);
      read_register(0, REG_OVERRUNS, overruns_before);
      records.delete();
      for (int s = 0; s < SLOTS; s++) begin
        write_register(s, REG_CONFIG, CONFIG);
        seen_valid[s] = 1'b0;
      end
      repeat (120) tick();
      if (records.size() != 0) fail($sformatf("round %0d: %0d records before the burst", round, records.size()));
      send_burst(offsets, start);
      if (round == 0) start_first = start;

      waited = 0;
      while (records.size() < SLOTS && waited < 6000) begin
        tick();
        waited++;
      end
      repeat (20) tick();
      if (records.size() != SLOTS) fail($sformatf("round %0d: %0d records after the burst, expected %0d", round, records.size(), SLOTS));
      foreach (records[n]) begin
        slot = records[n].channel - int'(PART_ID) * 16;
        if (slot < 0 || slot >= SLOTS || seen_valid[slot]) begin
          fail($sformatf("round %0d: extra record of channel %0d", round, records[n].channel));
        end else if (!burst_decode(records[n].si, records[n].sq, offsets.size(), seen[slot])) begin
          fail($sformatf("round %0d: slot %0d sums SI %0d SQ %0d are no set of the burst's samples",
                         round, slot, records[n].si, records[n].sq));
        end else begin
          seen_valid[slot] = 1'b1;
        end
      end

      read_register(0, REG_OVERRUNS, overruns_after);
      if (overruns_after - overruns_before != 32'(expected.overruns)) begin
        fail($sformatf("round %0d: %0d overruns counted, expected %0d", round, overruns_after - overruns_before, expected.overruns));
      end
      fits = burst_fits(expected, seen);
      shifted = fits;
      if (round > 0) begin
        for (int base = 0; base < 4; base++) begin
          shifted[base] = fits[(base + int'((start - start_first) % 4)) % 4];
        end
        shifted = shifted & fits_first;
      end
      if (shifted == 4'd0) begin
        fail($sformatf("round %0d: slots took {%s} {%s} {%s} {%s}, expected {%s} {%s} {%s} {%s} in ring order%s", round,
                       taken_text(seen[0], offsets.size()), taken_text(seen[1], offsets.size()),
                       taken_text(seen[2], offsets.size()), taken_text(seen[3], offsets.size()),
                       taken_text(expected.taken[0], offsets.size()), taken_text(expected.taken[1], offsets.size()),
                       taken_text(expected.taken[2], offsets.size()), taken_text(expected.taken[3], offsets.size()),
                       fits == 4'd0 ? "." : ", at another ring position than the first burst."));
      end else begin
        fits_first = shifted;
        $display("round %0d: %0d overruns, slots took {%s} {%s} {%s} {%s}", round, overruns_after - overruns_before,
                 taken_text(seen[0], offsets.size()), taken_text(seen[1], offsets.size()),
                 taken_text(seen[2], offsets.size()), taken_text(seen[3], offsets.size()));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    repeat (8) tick();
    rst_n = 1'b1;
    stream_on = 1'b1;
    repeat (8) tick();
    test_burst();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
