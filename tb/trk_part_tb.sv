`timescale 1ns/1ps

module trk_part_tb;

  localparam logic [3:0] OP_WRITE   = 4'd1;
  localparam logic [3:0] OP_READ    = 4'd2;
  localparam logic [3:0] OP_CORRECT = 4'd3;

  localparam logic [7:0] REG_CONFIG     = 8'h00;
  localparam logic [7:0] REG_CODE_RATE  = 8'h05;
  localparam logic [7:0] REG_CODE_START = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_QUEUE  = 8'h11;
  localparam logic [7:0] REG_K1     = 8'h40;
  localparam logic [7:0] REG_K2     = 8'h41;
  localparam logic [7:0] REG_K3     = 8'h42;
  localparam logic [7:0] REG_KD     = 8'h43;

  localparam logic [7:0] TYPE_EPOCH = 8'd1;
  localparam logic [7:0] TYPE_MEAS  = 8'd2;
  localparam logic [7:0] TYPE_READ  = 8'd3;

  localparam int SLOTS       = 4;
  localparam int QUEUE_DEPTH = 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  logic [3:0]  scan_out;
  logic [1:0]  part_id = 2'd2;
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
    .part_id   (part_id),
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

  real    period_ns = 7.6368;
  string  test_name = "queue";
  int     errors = 0;
  longint cycle = 0;
  longint cycle_limit = 400000;
  logic [7:0] next_tag = 8'd1;
  logic [3:0] slot_tag [SLOTS];
  int         expected_drops [SLOTS];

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

  // watchdog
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

  // result monitor: beats are read at the falling edge, and taken at the next rising one
  logic [64:0] beats [$];
  logic        first_beat = 1'b1;
  int          epoch_reports = 0;
  longint      epoch_report_cycle = 0;

  // the EPOCH record leaves after the rate load, so its cycle bounds the dump from above
  always @(negedge clk) begin
    if (!rst_n) begin
      first_beat = 1'b1;
    end else if (res_valid && res_ready) begin
      beats.push_back({res_last, res_data});
      if (first_beat && res_data[63:56] == TYPE_EPOCH) begin
        epoch_reports++;
        epoch_report_cycle = cycle;
      end
      first_beat = res_last;
    end
  end

  // inputs change and outputs are read at the falling edge
  task automatic tick();
    @(negedge clk);
  endtask

  task automatic send(input logic [3:0] op, input logic [3:0] slot, input logic [63:0] payload);
    int waited;
    waited = 0;
    cmd_valid = 1'b1;
    cmd_data  = {op, slot, payload};
    while (!cmd_ready) begin
      tick();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("cmd_ready stayed 0 for %0d cycles", waited));
        break;
      end
    end
    tick();
    cmd_valid = 1'b0;
    cmd_data  = ~cmd_data;
  endtask

  task automatic write_register(input logic [3:0] slot, input logic [7:0] index, input logic [31:0] data);
    send(OP_WRITE, slot, {index, 24'd0, data});
  endtask

  task automatic read_register(input logic [3:0] slot, input logic [7:0] index, output logic [31:0] data);
    logic [7:0] tag;
    logic [64:0] beat;
    int waited;
    tag = next_tag;
    next_tag = next_tag + 8'd1;
    send(OP_READ, slot, {index, tag, 48'd0});
    waited = 0;
    while (beats.size() == 0 && waited < 1000) begin
      tick();
      waited++;
    end
    data = 32'd0;
    if (beats.size() == 0) begin
      fail($sformatf("no READ record for slot %0d register 0x%02h", slot, index));
      return;
    end
    beat = beats.pop_front();
    if (beat[63:56] != TYPE_READ || beat[64] != 1'b1 || beat[55:48] != tag || beat[32] != 1'b0) begin
      fail($sformatf("slot %0d register 0x%02h: record %h, expected a READ with tag 0x%02h and no error",
                     slot, index, beat, tag));
    end
    data = beat[31:0];
  endtask

  task automatic expect_register(input logic [3:0] slot, input logic [7:0] index, input logic [31:0] expected,
                                 input string name);
    logic [31:0] data;
    read_register(slot, index, data);
    if (data !== expected) begin
      fail($sformatf("%s of slot %0d reads 0x%08h, expected 0x%08h", name, slot, data, expected));
    end
  endtask

  task automatic expect_queue(input int slot, input int queued);
    expect_register(4'(slot), REG_QUEUE, {16'(expected_drops[slot]), 10'd0, 6'(queued)}, "QUEUE");
  endtask

  // correction for an epoch far ahead, so no epoch takes it from the queue
  task automatic correct(input int slot, input int number);
    send(OP_CORRECT, 4'(slot), {slot_tag[slot], 16'(1000 + number), 16'(number * 7), 24'(number * 3), 4'd0});
  endtask

  task automatic configure(input int slot);
    // enabled, L5Q, 1 ms
    write_register(4'(slot), REG_CONFIG, 32'h0000_0005);
    slot_tag[slot] = slot_tag[slot] + 4'd1;
  endtask

  // reset release: the synchronizer takes two rising edges and cmd_ready one more
  task automatic release_reset();
    rst_n = 1'b1;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      tick();
      if (cmd_ready !== (edge_number == 3)) begin
        fail($sformatf("cmd_ready is %b after rising edge %0d from the release of rst_n, expected %b",
                       cmd_ready, edge_number, edge_number == 3));
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_tag[s] = 4'd0;
      expected_drops[s] = 0;
    end
  endtask

  task automatic hold_reset(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      tick();
      if (cmd_ready !== 1'b0 || res_valid !== 1'b0) begin
        fail($sformatf("cmd_ready %b and res_valid %b in reset, expected 0", cmd_ready, res_valid));
      end
    end
  endtask

  // tests
  task automatic test_resets();
    logic [31:0] data;

    // a command is held valid across the release, and is taken only once
    cmd_valid = 1'b1;
    cmd_data  = {OP_READ, 4'd0, REG_K1, 8'hA5, 48'd0};
    hold_reset(8);
    release_reset();
    tick();
    cmd_valid = 1'b0;
    repeat (40) tick();
    if (beats.size() != 1) begin
      fail($sformatf("%0d records after one read across the reset, expected 1", beats.size()));
    end else if (beats[0] !== {1'b1, TYPE_READ, 8'hA5, 48'd0}) begin
      fail($sformatf("read across the reset returned %h", beats[0]));
    end
    beats.delete();

    write_register(4'd0, REG_K1, 32'h0000_1234);
    write_register(4'd0, REG_K2, 32'h0000_5678);
    write_register(4'd0, REG_K3, 32'h0000_9ABC);
    write_register(4'd0, REG_KD, 32'h0000_DEF0);
    expect_register(4'd0, REG_K1, 32'h0000_1234, "K1");
    expect_register(4'd0, REG_KD, 32'h0000_DEF0, "KD");
    configure(2);
    for (int n = 0; n < QUEUE_DEPTH + 2; n++) begin
      correct(2, n);
    end
    expected_drops[2] = 2;
    expect_queue(2, QUEUE_DEPTH);

    // asynchronous assertion between edges
    #(period_ns * 0.25);
    rst_n = 1'b0;
    #(period_ns * 0.05);
    if (cmd_ready !== 1'b0) begin
      fail("cmd_ready did not fall with rst_n");
    end
    hold_reset(4);
    release_reset();
    expect_register(4'd0, REG_K1, 32'd0, "K1");
    expect_register(4'd0, REG_K3, 32'd0, "K3");
    expect_queue(2, 0);
    expect_register(4'd2, REG_STATUS, 32'd0, "STATUS");
    expect_register(4'd2, REG_CONFIG, 32'd0, "CONFIG");
    read_register(4'd0, REG_KD, data);
    if (data !== 32'd0) begin
      fail($sformatf("KD reads 0x%08h after reset", data));
    end
  endtask

  task automatic test_queue();
    int extra [SLOTS] = '{3, 1, 6, 2};
    int pushes;

    hold_reset(6);
    release_reset();

    // fill each queue past its depth
    for (int s = 0; s < SLOTS; s++) begin
      configure(s);
      expect_register(4'(s), REG_STATUS, {10'd0, 1'b0, 1'b1, slot_tag[s], 16'd0}, "STATUS");
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int n = 0; n < QUEUE_DEPTH + extra[s]; n++) begin
        correct(s, n);
        if (n == QUEUE_DEPTH - 1) begin
          expect_queue(s, QUEUE_DEPTH);
        end
      end
      expected_drops[s] = extra[s];
      expect_queue(s, QUEUE_DEPTH);
    end
    for (int s = 0; s < SLOTS; s++) begin
      expect_queue(s, QUEUE_DEPTH);
    end

    // CONFIG flushes the queue and keeps the drop count
    configure(1);
    expect_queue(1, 0);
    for (int n = 0; n < QUEUE_DEPTH + 2; n++) begin
      correct(1, n);
    end
    expected_drops[1] += 2;
    expect_queue(1, QUEUE_DEPTH);
    configure(3);
    expect_queue(3, 0);
    correct(3, 0);
    expect_queue(3, 1);

    // slot 0 saturates
    pushes = 16'hFFFF - expected_drops[0] - 1;
    for (int n = 0; n < pushes; n++) begin
      correct(0, n);
    end
    expected_drops[0] = 16'hFFFE;
    expect_queue(0, QUEUE_DEPTH);
    for (int n = 0; n < 4; n++) begin
      correct(0, n);
    end
    expected_drops[0] = 16'hFFFF;
    expect_queue(0, QUEUE_DEPTH);
    for (int s = 1; s < SLOTS; s++) begin
      expect_queue(s, s == 3 ? 1 : QUEUE_DEPTH);
    end

    // only READ records were sent
    if (beats.size() != 0) begin
      fail($sformatf("%0d unexpected records, first %h", beats.size(), beats[0]));
    end
  endtask

  // slots 0 and 1 end their first epoch on one sample, slot 2 forty samples later
  task automatic test_epochs();
    logic [63:0] record [$];
    logic [63:0] epoch_beat [SLOTS];
    logic [63:0] meas_beat [SLOTS][6];
    int          epoch_seen [SLOTS];
    int          meas_seen [SLOTS];
    int          slot;
    logic [64:0] beat;
    int          queued_pair;
    int          earlier_errors;

    hold_reset(6);
    release_reset();

    // half a chip per sample, so the first epochs end within a hundred samples
    for (int s = 0; s < SLOTS; s++) begin
      write_register(4'(s), REG_CODE_RATE, 32'h8000_0000);
      write_register(4'(s), REG_CODE_START, s == 2 ? 32'd10180 : 32'd10200);
      if (s == 3) begin
        write_register(4'(s), REG_CONFIG, 32'h0000_0004);
        slot_tag[s] = slot_tag[s] + 4'd1;
      end else begin
        configure(s);
      end
    end

    // slot 0 keeps an entry for a later epoch, slot 1 discards one with the old tag, slot 2 applies its own
    send(OP_CORRECT, 4'd0, {slot_tag[0], 16'd3, 16'h0777, 24'd0, 4'd0});
    send(OP_CORRECT, 4'd1, {slot_tag[1] - 4'd1, 16'd0, 16'h0555, 24'd0, 4'd0});
    send(OP_CORRECT, 4'd2, {slot_tag[2], 16'd0, 16'h1234, 24'd0, 4'd0});
    expect_queue(0, 1);
    expect_queue(1, 0);
    expect_queue(2, 1);

    for (int n = 0; n < 300; n++) begin
      smp_valid = 1'b1;
      smp_mark  = n == 0;
      smp_data  = 8'($urandom);
      tick();
      smp_valid = 1'b0;
      smp_mark  = 1'b0;
      repeat (3) tick();
    end
    repeat (200) tick();

    // sort the records by slot
    for (int s = 0; s < SLOTS; s++) begin
      epoch_seen[s] = 0;
      meas_seen[s]  = 0;
    end
    while (beats.size() != 0) begin
      record.delete();
      do begin
        beat = beats.pop_front();
        record.push_back(beat[63:0]);
      end while (!beat[64] && beats.size() != 0);
      slot = int'(record[0][51:50]);
      if (!beat[64] || record[0][55:52] != {2'd2, 2'd0}) begin
        fail($sformatf("unexpected record of %0d beats, first %h", record.size(), record[0]));
      end else if (record[0][63:56] == TYPE_EPOCH && record.size() == 1) begin
        epoch_seen[slot]++;
        epoch_beat[slot] = record[0];
      end else if (record[0][63:56] == TYPE_MEAS && record.size() == 6) begin
        meas_seen[slot]++;
        for (int b = 0; b < 6; b++) begin
          meas_beat[slot][b] = record[b];
        end
      end else begin
        fail($sformatf("unexpected record of %0d beats, first %h", record.size(), record[0]));
      end
    end

    earlier_errors = errors;
    for (int s = 0; s < SLOTS; s++) begin
      if (epoch_seen[s] != (s == 3 ? 0 : 1) || meas_seen[s] != (s == 3 ? 0 : 1)) begin
        fail($sformatf("slot %0d sent %0d EPOCH and %0d MEAS records", s, epoch_seen[s], meas_seen[s]));
      end
    end
    if (errors != earlier_errors) begin
      return;
    end

    for (int s = 0; s < 3; s++) begin
      if (epoch_beat[s][49:46] != slot_tag[s] || epoch_beat[s][45:30] != 16'd0 || !epoch_beat[s][29]) begin
        fail($sformatf("EPOCH of slot %0d is %h", s, epoch_beat[s]));
      end
      if (meas_beat[s][0][55:29] != epoch_beat[s][55:29] || meas_beat[s][1][63:48] != 16'd0 ||
          meas_beat[s][1][47:32] != epoch_beat[s][15:0]) begin
        fail($sformatf("MEAS of slot %0d is %h %h, its EPOCH %h", s, meas_beat[s][0], meas_beat[s][1], epoch_beat[s]));
      end
    end
    if (epoch_beat[0][15:0] != epoch_beat[1][15:0] || epoch_beat[2][15:0] - epoch_beat[0][15:0] != 16'd40) begin
      fail($sformatf("epoch times %0d, %0d and %0d", epoch_beat[0][15:0], epoch_beat[1][15:0], epoch_beat[2][15:0]));
    end

    // the later of the pair finds the other pending
    queued_pair = int'(meas_beat[0][0][27]) + int'(meas_beat[1][0][27]);
    if (queued_pair != 1 || meas_beat[2][0][27]) begin
      fail($sformatf("queued flags %b %b %b", meas_beat[0][0][27], meas_beat[1][0][27], meas_beat[2][0][27]));
    end
    if (meas_beat[0][0][28] || meas_beat[1][0][28] || !meas_beat[2][0][28] ||
        meas_beat[2][2][15:0] != 16'h1234 || meas_beat[0][2][15:0] != 16'd0 || meas_beat[1][2][15:0] != 16'd0) begin
      fail($sformatf("aided flags %b %b %b, aiding phases %h %h %h",
                     meas_beat[0][0][28], meas_beat[1][0][28], meas_beat[2][0][28],
                     meas_beat[0][2][15:0], meas_beat[1][2][15:0], meas_beat[2][2][15:0]));
    end
    expect_queue(0, 1);
    expect_queue(1, 0);
    expect_queue(2, 0);
    for (int s = 0; s < 3; s++) begin
      expect_register(4'(s), REG_STATUS, {10'd0, 1'b0, 1'b1, slot_tag[s], 16'd1}, "STATUS");
    end
    pair_rounds();
    tag_rounds();
    past_round();
    dump_rounds();
    order_round();
    full_round();
    config_rounds();
    arrival_rounds();
  endtask

  // Slot a ends an epoch and slot b ends its own some samples later. A slot dumps only when the
  // lane visits it, so with a sample every four cycles b's dump follows a's by 4 * delta + r - 4
  // or 4 * delta + r cycles, r being b's distance after a in the lane ring. Where both fall
  // inside a's time from dump to load, b must be reported queued, and where neither does it
  // must not be.
  int must_rounds;
  int pushes = 0;

  task automatic pair_round(input int a, input int b, input int spacing, input int push_at, output int latency);
    logic [63:0] record [$];
    logic [63:0] epoch_beat [SLOTS];
    logic [63:0] meas_beat [SLOTS];
    int          epoch_seen [SLOTS];
    int          meas_seen [SLOTS];
    logic [64:0] beat;
    int          other;
    int          slot;
    int          delta;
    int          early;
    int          late;
    int          bound;

    other = (a + 1) % SLOTS == b ? (a + 2) % SLOTS : (a + 1) % SLOTS;
    latency = 0;
    beats.delete();
    write_register(4'(a), REG_CODE_START, 32'd10220);
    configure(a);
    write_register(4'(b), REG_CODE_START, {spacing[0] ? 16'h8000 : 16'h0000, 2'b00, 14'(10220 - (spacing + 1) / 2)});
    configure(b);

    // a's epoch reads an entry that it keeps for a later epoch
    send(OP_CORRECT, 4'(a), {slot_tag[a], 16'd5, 16'h0333, 24'd0, 4'd0});

    // the last command is done, so both slots take the first sample, which starts in the
    // same lane phase in every round
    tick();
    while (!cmd_ready || cycle % 4 != 0) tick();

    // a's last sample is number 19; a correction for another slot, written push_at cycles
    // after it, can hold up a's read of its queue. Each push is for a later epoch than the
    // one before, so that it is queued rather than discarded on arrival.
    for (int c = 0; c < 4 * (44 + spacing); c++) begin
      smp_valid = c % 4 == 0;
      smp_data  = 8'($urandom);
      if (c == 76 + push_at) begin
        if (!cmd_ready) fail("cmd_ready is 0 where a correction is due");
        cmd_valid = 1'b1;
        cmd_data  = {OP_CORRECT, 4'(other), slot_tag[other], 16'(1000 + pushes), 16'h0111, 24'd0, 4'd0};
        pushes++;
      end else begin
        cmd_valid = 1'b0;
      end
      tick();
    end
    smp_valid = 1'b0;
    cmd_valid = 1'b0;
    repeat (100) tick();

    for (int s = 0; s < SLOTS; s++) begin
      epoch_seen[s] = 0;
      meas_seen[s]  = 0;
    end
    while (beats.size() != 0) begin
      record.delete();
      do begin
        beat = beats.pop_front();
        record.push_back(beat[63:0]);
      end while (!beat[64] && beats.size() != 0);
      slot = int'(record[0][51:50]);
      if (record[0][63:56] == TYPE_EPOCH && record.size() == 1 && (slot == a || slot == b)) begin
        epoch_seen[slot]++;
        epoch_beat[slot] = record[0];
      end else if (record[0][63:56] == TYPE_MEAS && record.size() == 6 && (slot == a || slot == b)) begin
        meas_seen[slot]++;
        meas_beat[slot] = record[0];
      end else begin
        fail($sformatf("slot pair %0d and %0d: unexpected record of %0d beats, first %h", a, b, record.size(), record[0]));
      end
    end
    if (epoch_seen[a] != 1 || meas_seen[a] != 1 || epoch_seen[b] != 1 || meas_seen[b] != 1) begin
      fail($sformatf("slot pair %0d and %0d: %0d and %0d EPOCH, %0d and %0d MEAS records, expected one of each",
                     a, b, epoch_seen[a], epoch_seen[b], meas_seen[a], meas_seen[b]));
      return;
    end

    latency = int'(meas_beat[a][23:16]);
    delta   = int'(signed'(epoch_beat[b][15:0] - epoch_beat[a][15:0]));
    early   = 4 * delta + (b - a + SLOTS) % 4 - 4;
    late    = early + 4;
    if (delta != spacing) begin
      fail($sformatf("slot %0d ends its epoch %0d samples after slot %0d, expected %0d", b, delta, a, spacing));
    end
    if (meas_beat[a][27] || latency > 40) begin
      fail($sformatf("slot %0d alone: queued %b, load_latency %0d (bound 40)", a, meas_beat[a][27], latency));
    end
    bound = meas_beat[b][27] ? 72 : 40;
    if (int'(meas_beat[b][23:16]) > bound) begin
      fail($sformatf("slot %0d, queued %b: load_latency %0d (bound %0d)", b, meas_beat[b][27], meas_beat[b][23:16], bound));
    end
    if (early > 0 && late < latency) begin
      must_rounds++;
      if (!meas_beat[b][27]) begin
        fail($sformatf("slot %0d dumped %0d or %0d cycles after slot %0d, whose load came after %0d, but is not queued",
                       b, early, late, a, latency));
      end
    end else if (late < 0 || early > latency) begin
      if (meas_beat[b][27]) begin
        fail($sformatf("slot %0d dumped %0d or %0d cycles after slot %0d, whose load came after %0d, but is queued",
                       b, early, late, a, latency));
      end
    end
  endtask

  // queue rounds, each from a fresh reset on slot 0 alone
  int          samples_sent;
  logic [63:0] epoch_beats [$];
  logic [63:0] meas_flags [$];
  logic [63:0] meas_rates [$];

  // the release keeps one phase against the cycle count, so the lane ring does too
  task automatic fresh_reset();
    rst_n = 1'b0;
    repeat (3) tick();
    hold_reset(6);
    while (cycle % 4 != 0) hold_reset(1);
    release_reset();
  endtask

  // start chip 10200, so at half a chip per sample the first epoch ends after sample 59
  task automatic restart(input logic [31:0] rate);
    fresh_reset();
    write_register(4'd0, REG_CODE_RATE, rate);
    write_register(4'd0, REG_CODE_START, 32'd10200);
    configure(0);
    while (!cmd_ready) tick();
    samples_sent = 0;
    beats.delete();
  endtask

  task automatic run_samples(input int count, input int command_at = -1, input logic [71:0] command = 72'd0);
    for (int c = 0; c < 4 * count; c++) begin
      smp_valid = c % 4 == 0;
      smp_mark  = smp_valid && samples_sent % 65536 == 0;
      smp_data  = 8'($urandom);
      if (c == command_at) begin
        if (!cmd_ready) fail("cmd_ready is 0 where a command is due");
        cmd_valid = 1'b1;
        cmd_data  = command;
      end else begin
        cmd_valid = 1'b0;
      end
      if (smp_valid) samples_sent++;
      tick();
    end
    smp_valid = 1'b0;
    smp_mark  = 1'b0;
    cmd_valid = 1'b0;
  endtask

  // samples up to the next EPOCH record, then time for the MEAS record
  task automatic run_epoch();
    int reports;
    reports = epoch_reports;
    for (int n = 0; n < 11000 && epoch_reports == reports; n++) run_samples(1);
    repeat (40) tick();
  endtask

  task automatic take_records(input string round);
    logic [63:0] record [$];
    logic [64:0] beat;
    epoch_beats.delete();
    meas_flags.delete();
    meas_rates.delete();
    while (beats.size() != 0) begin
      record.delete();
      do begin
        beat = beats.pop_front();
        record.push_back(beat[63:0]);
      end while (!beat[64] && beats.size() != 0);
      if (!beat[64] || record[0][55:50] != {2'd2, 4'd0}) begin
        fail($sformatf("%s: unexpected record of %0d beats, first %h", round, record.size(), record[0]));
      end else if (record[0][63:56] == TYPE_EPOCH && record.size() == 1) begin
        epoch_beats.push_back(record[0]);
      end else if (record[0][63:56] == TYPE_MEAS && record.size() == 6) begin
        meas_flags.push_back(record[0]);
        meas_rates.push_back(record[2]);
      end else begin
        fail($sformatf("%s: unexpected record of %0d beats, first %h", round, record.size(), record[0]));
      end
    end
  endtask

  // one epoch with count c, aided or not, and no other epoch pending
  task automatic expect_epoch(input string round, input int count, input logic aided, input logic [15:0] phase);
    take_records(round);
    if (epoch_beats.size() != 1 || meas_flags.size() != 1) begin
      fail($sformatf("%s: %0d EPOCH and %0d MEAS records, expected one of each", round, epoch_beats.size(),
                     meas_flags.size()));
      return;
    end
    if (epoch_beats[0][45:30] != 16'(count) || meas_flags[0][45:30] != 16'(count) || meas_flags[0][27] ||
        meas_flags[0][28] != aided || meas_rates[0][15:0] != phase) begin
      fail($sformatf("%s: epoch %0d, queued %b, aided %b, aiding phase %h, expected epoch %0d, queued 0, aided %b, phase %h",
                     round, meas_flags[0][45:30], meas_flags[0][27], meas_flags[0][28], meas_rates[0][15:0],
                     count, aided, phase));
    end
  endtask

  function automatic logic [63:0] correction(input logic [3:0] tag, input int epoch, input logic [15:0] phase);
    return {tag, 16'(epoch), phase, 24'd0, 4'd0};
  endfunction

  // old-tag corrections ahead of the epoch's own never reach the queue, so the load keeps the
  // lone latency however many were sent
  int lone_latency;

  task automatic tag_rounds();
    int latency;
    for (int stale = 0; stale <= 6; stale++) begin
      restart(32'h8000_0000);
      for (int n = 0; n < stale; n++) send(OP_CORRECT, 4'd0, correction(slot_tag[0] - 4'd1, 0, 16'h0100));
      send(OP_CORRECT, 4'd0, correction(slot_tag[0], 0, 16'h0200));
      expect_queue(0, 1);
      beats.delete();

      run_epoch();
      expect_epoch($sformatf("%0d old-tag corrections", stale), 0, 1'b1, 16'h0200);
      if (meas_flags.size() == 1) begin
        latency = int'(meas_flags[0][23:16]);
        if (stale == 0) lone_latency = latency;
        if (latency != lone_latency || latency > 40 || latency % 4 != 0) begin
          fail($sformatf("%0d old-tag corrections: load_latency %0d, expected %0d alone, a multiple of 4 and at most 40",
                         stale, latency, lone_latency));
        end
      end
      expect_queue(0, 0);
    end
    $display("[epochs] lone load latency %0d cycles", lone_latency);
  endtask

  // another tag, and epochs before the count in 16-bit order
  task automatic past_round();
    restart(32'h8000_0000);
    send(OP_CORRECT, 4'd0, correction(slot_tag[0] + 4'd1, 2, 16'h0100));
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 16'hFFFF, 16'h0200));
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 16'h8000, 16'h0300));
    expect_queue(0, 0);

    run_epoch();
    expect_epoch("epoch before the count", 0, 1'b0, 16'h0000);
    expect_register(4'd0, REG_STATUS, {10'd0, 1'b0, 1'b1, slot_tag[0], 16'd1}, "STATUS");
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 0, 16'h0400));
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 16'h8001, 16'h0500));
    expect_queue(0, 0);

    // the farthest epoch still to come, after which epoch 2 is not later
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 16'h8000, 16'h0600));
    expect_queue(0, 1);
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 2, 16'h0700));
    expect_queue(0, 1);
  endtask

  // A correction for epoch 0 is presented offset cycles from the epoch's last sample. At 16
  // cycles or more ahead of that sample it is also 16 ahead of the dump and must be applied.
  // The EPOCH record leaves no earlier than the load, which comes load_latency after the dump,
  // so from load_latency before the record on it must be discarded. In between either is
  // allowed, but the queue must be empty after the epoch, and no later offset may be applied
  // once one has been discarded.
  task automatic dump_round(input int offset, output logic applied, output int report_offset);
    longint start;
    int     latency;
    int     last;
    applied = 1'b0;
    report_offset = 0;
    restart(32'h8000_0000);
    last = 4 * 59;
    start = cycle;
    run_samples(80, last + offset, {OP_CORRECT, 4'd0, correction(slot_tag[0], 0, 16'h0A00)});
    repeat (40) tick();

    take_records($sformatf("correction at %0d", offset));
    expect_queue(0, 0);
    if (epoch_beats.size() != 1 || meas_flags.size() != 1) begin
      fail($sformatf("correction at %0d: %0d EPOCH and %0d MEAS records, expected one of each", offset,
                     epoch_beats.size(), meas_flags.size()));
      return;
    end
    if (epoch_beats[0][15:0] != 16'd60 || epoch_beats[0][45:30] != 16'd0 || meas_flags[0][45:30] != 16'd0) begin
      fail($sformatf("correction at %0d: epoch %0d ends at sample time %0d, expected epoch 0 at 60", offset,
                     epoch_beats[0][45:30], epoch_beats[0][15:0]));
    end
    latency = int'(meas_flags[0][23:16]);
    report_offset = int'(epoch_report_cycle - start) - last;
    applied = meas_flags[0][28];
    if (meas_rates[0][15:0] != (applied ? 16'h0A00 : 16'h0000)) begin
      fail($sformatf("correction at %0d: aided %b with aiding phase %h", offset, applied, meas_rates[0][15:0]));
    end
    if (offset <= -16 && !applied) begin
      fail($sformatf("correction %0d cycles before the epoch's last sample is not applied", -offset));
    end
    if (offset >= report_offset - latency && applied) begin
      fail($sformatf("correction %0d cycles after the epoch's last sample is applied, EPOCH record at %0d, load_latency %0d",
                     offset, report_offset, latency));
    end
  endtask

  task automatic dump_rounds();
    logic applied;
    int   report_offset;
    int   discarded_from;
    dump_round(-200, applied, report_offset);

    discarded_from = 1000;
    for (int offset = -24; offset < 70; offset++) begin
      dump_round(offset, applied, report_offset);
      if (applied && discarded_from < offset) begin
        fail($sformatf("correction at %0d is applied, one at %0d was discarded", offset, discarded_from));
      end
      if (!applied && discarded_from > offset) discarded_from = offset;
      if (offset > report_offset + 4) break;
    end
    $display("[epochs] own correction applied up to %0d cycles after the epoch's last sample, EPOCH record at %0d",
             discarded_from - 1, report_offset);
  endtask

  // Entries for epochs 1 and 2 are queued and the repeats around them discarded. Epoch 0 leaves
  // the head, and 1 and 2 apply their own. The code rate is set just under a chip per sample
  // to keep a whole epoch to 10231 samples.
  task automatic order_round();
    restart(32'hFFFF_FFFF);
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 1, 16'h1100));
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 1, 16'h2200));
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 0, 16'h3300));
    expect_queue(0, 1);
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 2, 16'h4400));
    expect_queue(0, 2);
    beats.delete();

    run_epoch();
    expect_epoch("queue order, epoch 0", 0, 1'b0, 16'h0000);
    expect_queue(0, 2);
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 2, 16'h5500));
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 1, 16'h6600));
    expect_queue(0, 2);
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 3, 16'h7700));
    expect_queue(0, 3);
    beats.delete();

    run_epoch();
    expect_epoch("queue order, epoch 1", 1, 1'b1, 16'h1100);
    expect_queue(0, 2);
    beats.delete();

    run_epoch();
    expect_epoch("queue order, epoch 2", 2, 1'b1, 16'h4400);
    expect_queue(0, 1);
    expect_register(4'd0, REG_STATUS, {10'd0, 1'b0, 1'b1, slot_tag[0], 16'd3}, "STATUS");
  endtask

  // a full queue drops and counts before any other check
  task automatic full_round();
    restart(32'h8000_0000);
    for (int n = 0; n < QUEUE_DEPTH - 1; n++) correct(0, n);
    send(OP_CORRECT, 4'd0, correction(slot_tag[0] - 4'd1, 2000, 16'h0100));
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 1000 + QUEUE_DEPTH - 2, 16'h0200));
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 16'hFFFF, 16'h0300));
    expect_queue(0, QUEUE_DEPTH - 1);

    correct(0, QUEUE_DEPTH - 1);
    send(OP_CORRECT, 4'd0, correction(slot_tag[0] - 4'd1, 2000, 16'h0100));
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 1000 + QUEUE_DEPTH - 1, 16'h0200));
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 16'hFFFF, 16'h0300));
    correct(0, QUEUE_DEPTH + 4);
    expected_drops[0] = 4;
    expect_queue(0, QUEUE_DEPTH);

    configure(0);
    send(OP_CORRECT, 4'd0, correction(slot_tag[0] - 4'd1, 2000, 16'h0100));
    expect_queue(0, 0);
  endtask

  // The loop unit's latency is taken from a lone epoch. A correction written for another slot
  // around a's dump can delay a's read of its own queue by a cycle or two, which moves the end
  // of a's service against the lane ring, so the write is swept across the dump.
  task automatic pair_rounds();
    int latency;
    int unused;
    must_rounds = 0;
    pair_round(0, 3, 40, -1000, latency);
    for (int push_at = -4; push_at < 12; push_at++) begin
      for (int a = 0; a < SLOTS; a++) begin
        for (int k = 0; k < 2; k++) pair_round(a, (a + SLOTS - 1) % SLOTS, latency / 4 - 1 + k, push_at, unused);
      end
    end

    // each slot waits behind a slot one or two places before it in the ring, the others idle
    for (int a = 0; a < SLOTS; a++) begin
      for (int r = 1; r <= 2; r++) pair_round(a, (a + r) % SLOTS, 1, -1000, unused);
    end
    if (must_rounds == 0) fail("no slot pair dumped inside the other's pending time");
    $display("[epochs] %0d slot pairs dumped inside the other's pending time", must_rounds);
  endtask

  // records of rounds on several slots, sorted by slot
  logic [63:0] slot_epoch_beat [SLOTS];
  logic [63:0] slot_meas_beat [SLOTS];
  logic [63:0] slot_meas_rates [SLOTS];
  int          slot_epochs [SLOTS];
  int          slot_meas [SLOTS];

  task automatic sort_records(input string round);
    logic [63:0] record [$];
    logic [64:0] beat;
    int          slot;
    for (int s = 0; s < SLOTS; s++) begin
      slot_epochs[s] = 0;
      slot_meas[s]   = 0;
    end
    while (beats.size() != 0) begin
      record.delete();
      do begin
        beat = beats.pop_front();
        record.push_back(beat[63:0]);
      end while (!beat[64] && beats.size() != 0);
      slot = int'(record[0][51:50]);
      if (!beat[64] || record[0][55:52] != {2'd2, 2'd0}) begin
        fail($sformatf("%s: unexpected record of %0d beats, first %h", round, record.size(), record[0]));
      end else if (record[0][63:56] == TYPE_EPOCH && record.size() == 1) begin
        slot_epochs[slot]++;
        slot_epoch_beat[slot] = record[0];
      end else if (record[0][63:56] == TYPE_MEAS && record.size() == 6) begin
        slot_meas[slot]++;
        slot_meas_beat[slot]  = record[0];
        slot_meas_rates[slot] = record[2];
      end else begin
        fail($sformatf("%s: unexpected record of %0d beats, first %h", round, record.size(), record[0]));
      end
    end
  endtask

  // half a chip per sample
  task automatic start_slot(input int slot, input logic [31:0] start);
    write_register(4'(slot), REG_CODE_RATE, 32'h8000_0000);
    write_register(4'(slot), REG_CODE_START, start);
    configure(slot);
  endtask

  // the last command is done, and the first sample starts in the same lane phase in every round
  task automatic align_samples();
    tick();
    while (!cmd_ready || cycle % 4 != 0) tick();
    samples_sent = 0;
    beats.delete();
  endtask

  // Slots 0 and y end their first epoch on sample 19. With the reset release and the samples
  // on one phase of the cycle count the slots take a sample in ring order, so y dumps y cycles
  // after slot 0. Slot 0 holds an entry for a later epoch, so its epoch starts a read of the
  // queue, and a CONFIG of slot 0 presented offset cycles from that sample either restarts the
  // slot, drops the dumped epoch or comes after its load.
  task automatic config_round(input int y, input int offset, output logic reported, output logic queued);
    string      round;
    logic [3:0] old_tag;
    reported = 1'b0;
    queued   = 1'b0;
    round    = $sformatf("slot 0 configured at %0d, slot %0d", offset, y);
    fresh_reset();
    start_slot(0, 32'd10220);
    start_slot(y, 32'd10220);
    send(OP_CORRECT, 4'd0, correction(slot_tag[0], 5, 16'h0333));
    align_samples();
    old_tag = slot_tag[0];
    run_samples(28, 4 * 19 + offset, {OP_WRITE, 4'd0, REG_CONFIG, 24'd0, 32'h0000_0005});
    slot_tag[0] = slot_tag[0] + 4'd1;
    repeat (100) tick();

    sort_records(round);
    if (slot_epochs[y] != 1 || slot_meas[y] != 1 || slot_epochs[0] > 1 || slot_meas[0] != slot_epochs[0]) begin
      fail($sformatf("%s: slot 0 sent %0d EPOCH and %0d MEAS records, slot %0d %0d and %0d, expected none or one of each and one of each",
                     round, slot_epochs[0], slot_meas[0], y, slot_epochs[y], slot_meas[y]));
      return;
    end
    reported = slot_epochs[0] == 1;
    queued   = slot_meas_beat[y][27];

    // the loop's steps put slot 0's load at least 23 cycles after its dump, and y dumps within 3
    if (reported && (slot_epoch_beat[0][49:46] != old_tag || !queued)) begin
      fail($sformatf("%s: slot 0 reported with tag %0d (expected %0d), slot %0d queued %b, expected 1",
                     round, slot_epoch_beat[0][49:46], old_tag, y, queued));
    end
    if (!queued && slot_meas_beat[y][23:16] > 8'd40) begin
      fail($sformatf("%s: slot %0d unqueued, load_latency %0d (bound 40)", round, y, slot_meas_beat[y][23:16]));
    end
  endtask

  // The queued flag says whether slot 0's epoch was still pending at y's dump, and a CONFIG that
  // drops the epoch ends it. The CONFIG meets an idle command path, so it takes effect a fixed
  // time after it is presented, and the first CONFIG time that leaves y queued must move one
  // cycle later with each cycle that y's dump moves, whether or not slot 0's read of its queue
  // is still in flight.
  task automatic config_rounds();
    int   first_queued [SLOTS];
    logic reported;
    logic queued;
    logic was_reported;
    for (int y = 1; y < SLOTS; y++) begin
      first_queued[y] = 1000;
      was_reported = 1'b0;
      for (int offset = -4; offset <= 48 && !was_reported; offset++) begin
        config_round(y, offset, reported, queued);
        if (queued && first_queued[y] > offset) first_queued[y] = offset;
        if (!queued && first_queued[y] < offset) begin
          fail($sformatf("slot 0 configured at %0d: slot %0d unqueued, but queued with a CONFIG at %0d",
                         offset, y, first_queued[y]));
        end
        was_reported = reported;
      end
      if (!was_reported || first_queued[y] <= -4) begin
        fail($sformatf("slot %0d: the CONFIG sweep does not span slot 0's epoch (queued from %0d, reported %b)",
                       y, first_queued[y], was_reported));
      end else if (first_queued[y] - first_queued[1] != y - 1) begin
        fail($sformatf("slot %0d dumps %0d cycles after slot 1 and is queued from a CONFIG at %0d, slot 1 from %0d",
                       y, y - 1, first_queued[y], first_queued[1]));
      end
    end
    $display("[epochs] slots 1 to 3 queued from a CONFIG of slot 0 at %0d, %0d and %0d cycles", first_queued[1],
             first_queued[2], first_queued[3]);
  endtask

  // Slot b's correction for its epoch 0 arrives around the dump of slot a, which ends an epoch
  // on sample 19. b's own epoch ends on sample 39, so the correction must be applied.
  task automatic arrival_round(input int b, input int offset);
    string round;
    int    a;
    a = (b + 2) % SLOTS;
    round = $sformatf("slot %0d correction at %0d from slot %0d's last sample", b, offset, a);
    fresh_reset();
    start_slot(a, 32'd10220);
    start_slot(b, 32'd10210);
    align_samples();
    run_samples(44, 4 * 19 + offset, {OP_CORRECT, 4'(b), correction(slot_tag[b], 0, 16'h0C00)});
    repeat (60) tick();

    sort_records(round);
    if (slot_epochs[a] != 1 || slot_meas[a] != 1 || slot_epochs[b] != 1 || slot_meas[b] != 1) begin
      fail($sformatf("%s: %0d and %0d EPOCH, %0d and %0d MEAS records, expected one of each",
                     round, slot_epochs[a], slot_epochs[b], slot_meas[a], slot_meas[b]));
      return;
    end
    if (slot_meas_beat[a][28] || !slot_meas_beat[b][28] || slot_meas_beat[b][45:30] != 16'd0 ||
        slot_meas_rates[b][15:0] != 16'h0C00) begin
      fail($sformatf("%s: aided %b and %b, slot %0d epoch %0d with aiding phase %h", round, slot_meas_beat[a][28],
                     slot_meas_beat[b][28], b, slot_meas_beat[b][45:30], slot_meas_rates[b][15:0]));
    end
    expect_queue(b, 0);
  endtask

  task automatic arrival_rounds();
    for (int b = 0; b < SLOTS; b++) begin
      for (int offset = -8; offset <= 8; offset++) arrival_round(b, offset);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "resets": begin
        cycle_limit = 5000;
        test_resets();
      end
      "epochs": begin
        cycle_limit = 400000;
        test_epochs();
      end
      "queue": begin
        cycle_limit = 260000;
        test_queue();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (4) tick();
    $display("[%s] %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
