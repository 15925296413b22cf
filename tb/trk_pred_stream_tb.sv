`timescale 1ns/1ps

module trk_pred_stream_tb;
  import trk_aid_pkg::*;

  localparam int          CHANNEL       = 33;
  localparam int          DEEP_CHANNEL  = 18;
  localparam int          RECORDS       = 1000;
  localparam int          EPOCH_SAMPLES = 300;
  localparam int          LEAD_CYCLES   = 300;
  localparam logic [31:0] PROJ_KV       = 32'h2345;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        prst_n = 1'b0;
  logic [19:0] scan_out;
  logic [7:0]  smp_data = 8'd0;
  logic        smp_valid = 1'b0;
  logic [63:0] pred_data = 64'd0;
  logic        pred_last = 1'b0;
  logic        pred_valid = 1'b0;
  logic        pred_ready;
  logic [63:0] meas_data;
  logic        meas_last;
  logic        meas_valid;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = 16'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  trk_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .prst_n      (prst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .pred_data   (pred_data),
    .pred_last   (pred_last),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .meas_data   (meas_data),
    .meas_last   (meas_last),
    .meas_valid  (meas_valid),
    .meas_ready  (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  real    period_ns = 7.6368;
  string  test_name = "stream";
  int     errors = 0;
  longint cycle = 0;

  // clocks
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

  always #10.0 pclk = !pclk;
  always #20.0 scan_clk = !scan_clk;

  initial begin
    #1500000.0;
    $display("FAIL [%s] watchdog: no end after 1.5 ms", test_name);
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

  // zero samples every four cycles once started, the first at T = 0
  bit     samples_on = 1'b0;
  longint sample_next = 0;
  longint samples_sent = 0;

  always @(negedge clk) begin
    smp_valid = 1'b0;
    if (samples_on && cycle + 1 >= sample_next) begin
      smp_valid   = 1'b1;
      sample_next = cycle + 5;
      samples_sent++;
    end
  end

  // measurement records, taken at the falling edge before each transfer
  record_t     records [$];
  longint      record_starts [$];
  longint      start_cycle;
  logic [63:0] beats [6];
  int          beat_index = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      beat_index = 0;
    end else if (meas_valid) begin
      beats[beat_index] = meas_data;
      if (beat_index == 0) start_cycle = cycle + 1;
      if (meas_last !== (beat_index == 5)) fail($sformatf("meas_last is %b on beat %0d", meas_last, beat_index));
      if (meas_last) begin
        records.push_back('{int'(beats[0][55:50]), int'(beats[0][49:46]), int'(beats[0][45:30]), beats[0][29], beats[0][28],
                            longint'(beats[1][63:32]), int'(beats[2][15:0]), cycle + 1});
        record_starts.push_back(start_cycle);
      end
      beat_index = meas_last ? 0 : beat_index + 1;
    end
  end

  // pred_ready must be 1 from shortly after reset on
  bit ready_watch = 1'b0;

  always @(negedge clk) begin
    if (ready_watch && pred_ready !== 1'b1) fail($sformatf("pred_ready is %b", pred_ready));
  end

  // APB master
  longint apb_started;

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(posedge pclk);
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    apb_started = cycle;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 400);
    rdata = apb_prdata;
    if (apb_pready !== 1'b1) fail($sformatf("APB access of 0x%04h did not end", addr));
    else if (apb_pslverr !== 1'b0) fail($sformatf("APB access of 0x%04h ended with an error", addr));
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, addr, data, ignored);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, 32'd0, data);
  endtask

  // prediction records and the cycle at which each was accepted whole
  prediction_t predictions [2 * RECORDS];
  longint      accepted [2 * RECORDS];
  int          accepted_count = 0;
  int          stream_first = 0;
  int          stream_length = RECORDS;
  bit          stream_done = 1'b0;

  task automatic send_stream(input longint first_cycle, input bit random_valid);
    int  index;
    int  beat;
    int  duty;
    bit  transfer;

    index = stream_first;
    beat  = 0;
    duty  = 100;
    stream_done = 1'b0;
    while (cycle + 1 < first_cycle) @(negedge clk);
    while (index < stream_first + stream_length) begin
      if (random_valid && cycle % 64 == 0) duty = $urandom_range(95, 50);
      pred_valid = random_valid ? $urandom_range(99, 0) < duty : 1'b1;
      pred_data  = pred_beat(predictions[index], beat);
      pred_last  = beat == 2;
      transfer   = pred_valid && pred_ready;
      @(posedge clk);
      if (transfer) begin
        if (beat == 2) begin
          accepted[index] = cycle;
          accepted_count = index + 1;
          index++;
          beat = 0;
        end else begin
          beat++;
        end
      end
      @(negedge clk);
    end
    pred_valid = 1'b0;
    pred_last  = 1'b0;
    stream_done = 1'b1;
  endtask

  // newest record accepted whole at or before a cycle
  function automatic int newest_at(input longint at);
    int newest;
    newest = -1;
    for (int k = 0; k < accepted_count; k++) begin
      if (accepted[k] <= at) newest = k;
    end
    return newest;
  endfunction

  // the counters while the stream runs
  longint answered_at = -1;

  task automatic poll_counters();
    logic [31:0] sent;
    logic [31:0] skipped;
    int          reads;
    bit          sent_seen;
    bit          skipped_seen;
    reads        = 0;
    sent_seen    = 1'b0;
    skipped_seen = 1'b0;
    while (!stream_done) begin
      read_register(REG_CORR_SENT, sent);
      if (sent != 0 && answered_at < 0) answered_at = cycle;
      read_register(REG_CORR_SKIPPED, skipped);
      if (sent > 1 && !sent_seen) fail($sformatf("CORR_SENT reads %0d while the stream runs, expected at most 1", sent));
      if (skipped != 0 && !skipped_seen) fail($sformatf("CORR_SKIPPED reads %0d while the stream runs", skipped));
      sent_seen    = sent_seen || sent > 1;
      skipped_seen = skipped_seen || skipped != 0;
      reads++;
    end
    $display("[%s] %0d reads of the counters while the stream ran, CORR_SENT first 1 at cycle %0d",
             test_name, reads, answered_at);
  endtask

  task automatic test_stream(input bit random_valid);
    sight_t      sight;
    logic [31:0] data;
    longint      last_sample;
    longint      target;
    longint      waited;
    longint      stream_end;
    int          first;
    int          last;
    int          matched;
    int          phase;
    bit          found [3];
    record_t     epoch_records [3];

    // line of sight, gain and one channel with a 300-sample first epoch
    sight.u[0] = 20000;
    sight.u[1] = -9000;
    sight.u[2] = 11000;
    sight.range_rate = -150000;
    for (int word = 0; word < 3; word++) write_register(sight_reg(CHANNEL, word), 32'(sight.u[word]));
    write_register(sight_reg(CHANNEL, 3), 32'(sight.range_rate));
    write_register(REG_PROJ_KV, PROJ_KV);
    write_register(channel_reg(CHANNEL, CH_CODE_RATE), 32'hFFFF_FFFF);
    write_register(channel_reg(CHANNEL, CH_CODE_START), 32'(CODE_LENGTH - EPOCH_SAMPLES + 1));
    write_register(channel_reg(CHANNEL, CH_CONFIG), CONFIG_ENABLE);
    repeat (200) @(posedge clk);

    // samples start only now, so the first sample after the load is T = 0 and the
    // epoch's last sample is known to the cycle
    @(negedge clk);
    sample_next = cycle + 1;
    last_sample = sample_next + 4 * (EPOCH_SAMPLES - 1);
    samples_on  = 1'b1;
    target      = EPOCH_SAMPLES + TARGET_LEAD;

    // velocities step with the record, so the aiding phase tells which one was used
    for (int k = 0; k < RECORDS; k++) begin
      predictions[k].t    = target - 60000 + k;
      predictions[k].v[0] = 30000 + 400 * k;
      predictions[k].v[1] = -20000 + 25 * k;
      predictions[k].v[2] = 5000 - 10 * k;
      for (int axis = 0; axis < 3; axis++) predictions[k].a[axis] = 0;
    end

    fork
      send_stream(last_sample - LEAD_CYCLES, random_valid);
      poll_counters();
    join
    stream_end = cycle;
    $display("[%s] %0d records from cycle %0d to %0d, epoch's last sample at cycle %0d",
             test_name, accepted_count, accepted[0], accepted[RECORDS - 1], last_sample);
    if (answered_at < 0 || answered_at > accepted[RECORDS - 1]) begin
      fail("the report was not answered while the stream ran");
    end

    // the counters once the projection is done
    waited = 0;
    do begin
      read_register(REG_CORR_SENT, data);
      first = int'(data);
      read_register(REG_CORR_SKIPPED, data);
      last = int'(data);
      waited++;
    end while (first + last == 0 && waited < 200);
    if (first != 1 || last != 0) fail($sformatf("CORR_SENT reads %0d and CORR_SKIPPED %0d, expected 1 and 0", first, last));
    read_register(REG_PRED_COUNT, data);
    if (data != RECORDS) fail($sformatf("PRED_COUNT reads %0d, expected %0d", data, RECORDS));

    // epochs 0 to 2 of the channel
    while (cycle < last_sample + 4 * 2 * CODE_LENGTH + 4000) @(posedge clk);
    found = '{1'b0, 1'b0, 1'b0};
    foreach (records[n]) begin
      if (records[n].channel != CHANNEL) begin
        fail($sformatf("record from channel %0d", records[n].channel));
      end else if (records[n].epoch < 3) begin
        found[records[n].epoch] = 1'b1;
        epoch_records[records[n].epoch] = records[n];
      end
    end
    for (int e = 0; e < 3; e++) begin
      if (!found[e]) fail($sformatf("no measurement record of epoch %0d", e));
    end
    if (found[0] && (epoch_records[0].sample_time != EPOCH_SAMPLES || !epoch_records[0].time_valid)) begin
      fail($sformatf("epoch 0 has time %0d and time_valid %0b, expected %0d and 1",
                     epoch_records[0].sample_time, epoch_records[0].time_valid, EPOCH_SAMPLES));
    end
    if (!found[2]) return;

    // the newest record held at the report lies between the one accepted by the
    // epoch's last sample and the one accepted by the read that saw the correction sent
    first = newest_at(last_sample);
    last  = newest_at(answered_at < 0 ? stream_end : answered_at);
    matched = -1;
    for (int k = first; k <= last && k >= 0; k++) begin
      if (aiding_phase(predictions[k], sight, target, PROJ_KV) == epoch_records[2].aiding_phase) matched = k;
    end
    if (!epoch_records[2].aided) begin
      fail($sformatf("epoch 2 ran unaided (aiding phase 0x%04h)", epoch_records[2].aiding_phase));
    end else if (matched < 0) begin
      phase = first >= 0 ? aiding_phase(predictions[first], sight, target, PROJ_KV) : 0;
      fail($sformatf("epoch 2 aiding phase 0x%04h fits no record from %0d to %0d (0x%04h for record %0d)",
                     epoch_records[2].aiding_phase, first, last, phase, first));
    end else begin
      $display("[%s] epoch 2 aided with phase 0x%04h, from record %0d of %0d to %0d",
               test_name, epoch_records[2].aiding_phase, matched, first, last);
    end
  endtask

  // deep searches while a gapless stream runs
  localparam int DEEP_SAMPLES    = 2100;
  localparam int COUNT_ALLOWANCE = 8;

  typedef struct {
    int     channel;
    int     first;
    int     length;
    int     held_at_dump;
    int     later_held;
    int     later_min;
    int     later_max;
    bit     full;
    int     target_index;
    longint target;
    longint last_sample;
  } deep_case_t;

  longint sent_reads_started [$];
  longint sent_reads_ended [$];
  int     sent_reads_value [$];

  // CORR_SENT until it reaches a count and the channel's epoch 0 measurement has left
  task automatic poll_sent(input int channel, input int count);
    logic [31:0] sent;
    bit          measured;
    int          reads;
    sent_reads_started.delete();
    sent_reads_ended.delete();
    sent_reads_value.delete();
    measured = 1'b0;
    reads    = 0;
    do begin
      read_register(REG_CORR_SENT, sent);
      sent_reads_started.push_back(apb_started);
      sent_reads_ended.push_back(cycle);
      sent_reads_value.push_back(int'(sent));
      foreach (records[n]) measured = measured || (records[n].channel == channel && records[n].epoch == 0);
      reads++;
    end while (!(measured && sent >= count) && reads < 2000);
  endtask

  task automatic deep_case(input deep_case_t deep, input int count);
    logic [31:0] data;
    longint      left;
    longint      deadline;
    longint      old_start;
    longint      new_start;
    longint      new_end;
    int          newest;
    int          later;
    int          sent;
    int          held;

    stream_first  = deep.first;
    stream_length = deep.length;
    fork
      send_stream(deep.last_sample - 3 * deep.held_at_dump, 1'b0);
      poll_sent(deep.channel, count);
    join

    // the epoch 0 measurement and the records held as it left
    left = -1;
    foreach (records[n]) begin
      if (records[n].channel == deep.channel && records[n].epoch == 0) left = record_starts[n];
    end
    if (left < 0) begin
      fail($sformatf("no epoch 0 measurement of channel %0d", deep.channel));
      return;
    end
    newest = newest_at(left);
    later  = newest - deep.target_index;
    sent   = newest - deep.first + 1;
    held   = newest + 1 < 512 ? newest + 1 : 512;
    if (later < deep.later_min || later > deep.later_max) begin
      fail($sformatf("%0d records later than the target held as the measurement left, expected %0d to %0d",
                     later, deep.later_min, deep.later_max));
    end
    if (deep.full ? sent <= 512 : newest + 1 >= 512) begin
      fail($sformatf("%0d records sent by the stream and %0d in all as the measurement left, the ring should be %s",
                     sent, newest + 1, deep.full ? "full" : "partly filled"));
    end
    // the report leaves its partition ahead of the measurement, so the bound runs from the
    // measurement's first beat with only the correction's handoff and the count allowed for
    deadline = left + 6 * later + 32 + COUNT_ALLOWANCE;

    // a read samples the count only after it begins, so one begun after the bound must see it
    old_start = -1;
    new_start = -1;
    new_end   = -1;
    foreach (sent_reads_value[n]) begin
      if (sent_reads_value[n] < count) begin
        old_start = sent_reads_started[n];
      end else if (new_start < 0) begin
        new_start = sent_reads_started[n];
        new_end   = sent_reads_ended[n];
      end
    end
    if (new_start < 0) begin
      fail($sformatf("CORR_SENT never read %0d for channel %0d", count, deep.channel));
    end else if (old_start >= deadline) begin
      fail($sformatf("CORR_SENT read %0d in a read begun at cycle %0d, %0d cycles past the bound at cycle %0d",
                     count - 1, old_start, old_start - deadline, deadline));
    end
    if (new_end > accepted[deep.first + deep.length - 1]) begin
      fail($sformatf("channel %0d answered after the stream ended", deep.channel));
    end
    $display("[%s] channel %0d: measurement left at cycle %0d with %0d records sent by the stream, %0d held, r = %0d later than target record %0d, bound at cycle %0d",
             test_name, deep.channel, left, sent, held, later, deep.target_index, deadline);
    $display("[%s] channel %0d: CORR_SENT %0d in the read of cycles %0d to %0d, %0d in the read begun at cycle %0d",
             test_name, deep.channel, count, new_start, new_end, count - 1, old_start);

    read_register(REG_CORR_SENT, data);
    if (data != count) fail($sformatf("CORR_SENT reads %0d, expected %0d", data, count));
    read_register(REG_CORR_SKIPPED, data);
    if (data != 0) fail($sformatf("CORR_SKIPPED reads %0d, expected 0", data));
  endtask

  task automatic test_stream_deep();
    sight_t      sight;
    deep_case_t  deep [2];
    longint      first_sample;
    int          channel;
    int          phase;
    int          matched;
    bit          found;
    record_t     epoch_record;

    // both channels see the same line of sight
    sight.u[0] = 20000;
    sight.u[1] = -9000;
    sight.u[2] = 11000;
    sight.range_rate = -150000;
    write_register(REG_PROJ_KV, PROJ_KV);

    // the ring partly filled, then full and overwritten
    deep[0] = '{CHANNEL, 0, 500, 300, 20, 20, 60, 1'b0, 0, 0, 0};
    deep[1] = '{DEEP_CHANNEL, 500, 1000, 700, 55, 50, 100, 1'b1, 0, 0, 0};
    for (int c = 0; c < 2; c++) begin
      channel = deep[c].channel;
      for (int word = 0; word < 3; word++) write_register(sight_reg(channel, word), 32'(sight.u[word]));
      write_register(sight_reg(channel, 3), 32'(sight.range_rate));
      write_register(channel_reg(channel, CH_CODE_RATE), 32'hFFFF_FFFF);
      write_register(channel_reg(channel, CH_CODE_START),
                     32'(CODE_LENGTH - (c == 0 ? EPOCH_SAMPLES : DEEP_SAMPLES) + 1));
      write_register(channel_reg(channel, CH_CONFIG), CONFIG_ENABLE);
    end
    repeat (200) @(posedge clk);

    @(negedge clk);
    sample_next  = cycle + 1;
    first_sample = sample_next;
    samples_on   = 1'b1;

    // velocities step with the record, and one record of each stream lies exactly on the target
    for (int c = 0; c < 2; c++) begin
      deep[c].last_sample  = first_sample + 4 * ((c == 0 ? EPOCH_SAMPLES : DEEP_SAMPLES) - 1);
      deep[c].target       = (c == 0 ? EPOCH_SAMPLES : DEEP_SAMPLES) + TARGET_LEAD;
      deep[c].target_index = deep[c].first + deep[c].held_at_dump - deep[c].later_held;
      for (int k = deep[c].first; k < deep[c].first + deep[c].length; k++) begin
        predictions[k].t    = deep[c].target - deep[c].target_index + k;
        predictions[k].v[0] = 30000 + 400 * k;
        predictions[k].v[1] = -20000 + 25 * k;
        predictions[k].v[2] = 5000 - 10 * k;
        for (int axis = 0; axis < 3; axis++) predictions[k].a[axis] = 0;
      end
    end

    deep_case(deep[0], 1);
    deep_case(deep[1], 2);

    // epoch 2 of each channel
    while (cycle < deep[1].last_sample + 4 * 2 * CODE_LENGTH + 4000) @(posedge clk);
    for (int c = 0; c < 2; c++) begin
      found = 1'b0;
      foreach (records[n]) begin
        if (records[n].channel == deep[c].channel && records[n].epoch == 2) begin
          found        = 1'b1;
          epoch_record = records[n];
        end
      end
      phase = aiding_phase(predictions[deep[c].target_index], sight, deep[c].target, PROJ_KV);
      if (!found) begin
        fail($sformatf("no measurement record of epoch 2 of channel %0d", deep[c].channel));
      end else if (!epoch_record.aided || epoch_record.aiding_phase != phase) begin
        matched = -1;
        for (int k = deep[c].first; k < deep[c].first + deep[c].length; k++) begin
          if (aiding_phase(predictions[k], sight, deep[c].target, PROJ_KV) == epoch_record.aiding_phase) matched = k;
        end
        fail($sformatf("channel %0d epoch 2 aided %0b with phase 0x%04h (record %0d), expected 0x%04h of record %0d",
                       deep[c].channel, epoch_record.aided, epoch_record.aiding_phase, matched, phase,
                       deep[c].target_index));
      end else begin
        $display("[%s] channel %0d epoch 2 aided with phase 0x%04h of record %0d",
                 test_name, deep[c].channel, epoch_record.aiding_phase, deep[c].target_index);
      end
    end
  endtask

  // a report whose target record is the oldest of a full, overwritten ring
  localparam int RING_RECORDS = 662;
  localparam int RING_LATER   = 511;
  localparam int RING_STEP    = 4;
  localparam int RING_AGE     = 40000;

  task automatic test_ring_deep();
    sight_t      sight;
    logic [31:0] data;
    longint      last_sample;
    longint      target;
    longint      left;
    longint      deadline;
    longint      old_start;
    longint      new_start;
    longint      new_end;
    int          target_index;
    int          newest;
    int          phase;
    int          matched;
    bit          found;
    record_t     epoch_zero;
    record_t     epoch_two;

    sight.u[0] = 20000;
    sight.u[1] = -9000;
    sight.u[2] = 11000;
    sight.range_rate = -150000;
    for (int word = 0; word < 3; word++) write_register(sight_reg(CHANNEL, word), 32'(sight.u[word]));
    write_register(sight_reg(CHANNEL, 3), 32'(sight.range_rate));
    write_register(REG_PROJ_KV, PROJ_KV);
    write_register(channel_reg(CHANNEL, CH_CODE_RATE), 32'hFFFF_FFFF);
    write_register(channel_reg(CHANNEL, CH_CODE_START), 32'(CODE_LENGTH - EPOCH_SAMPLES + 1));
    write_register(channel_reg(CHANNEL, CH_CONFIG), CONFIG_ENABLE);

    // the target record is RING_AGE ticks before the target and the next one a tick after
    // it, so only a search of all 512 slots finds it
    target       = EPOCH_SAMPLES + TARGET_LEAD;
    target_index = RING_RECORDS - 1 - RING_LATER;
    for (int k = 0; k < RING_RECORDS; k++) begin
      if (k <= target_index) predictions[k].t = target - RING_AGE - RING_STEP * (target_index - k);
      else                   predictions[k].t = target + 1 + RING_STEP * (k - target_index - 1);
      predictions[k].v[0] = 30000 + 400 * k;
      predictions[k].v[1] = -20000 + 25 * k;
      predictions[k].v[2] = 5000 - 10 * k;
      predictions[k].a[0] = 20000;
      predictions[k].a[1] = -15000;
      predictions[k].a[2] = 9000 - 20 * k;
    end

    // the whole ring is written and overwritten before the first sample, so the search
    // runs with no write beside it
    stream_first  = 0;
    stream_length = RING_RECORDS;
    send_stream(cycle + 1, 1'b0);
    repeat (20) @(posedge clk);
    read_register(REG_PRED_COUNT, data);
    if (data != RING_RECORDS) fail($sformatf("PRED_COUNT reads %0d, expected %0d", data, RING_RECORDS));

    @(negedge clk);
    sample_next = cycle + 1;
    last_sample = sample_next + 4 * (EPOCH_SAMPLES - 1);
    samples_on  = 1'b1;

    // CORR_SENT for half an epoch at most, so the report of epoch 1 cannot be counted
    sent_reads_started.delete();
    sent_reads_ended.delete();
    sent_reads_value.delete();
    do begin
      read_register(REG_CORR_SENT, data);
      sent_reads_started.push_back(apb_started);
      sent_reads_ended.push_back(cycle);
      sent_reads_value.push_back(int'(data));
    end while (data == 0 && cycle < last_sample + 2 * CODE_LENGTH);

    // epoch 0 measurement and the bound from its first beat
    left = -1;
    foreach (records[n]) begin
      if (records[n].channel == CHANNEL && records[n].epoch == 0) begin
        left = record_starts[n];
        epoch_zero = records[n];
      end
    end
    if (left < 0) begin
      fail("no epoch 0 measurement");
      return;
    end
    if (epoch_zero.sample_time != EPOCH_SAMPLES || !epoch_zero.time_valid) begin
      fail($sformatf("epoch 0 has time %0d and time_valid %0b, expected %0d and 1",
                     epoch_zero.sample_time, epoch_zero.time_valid, EPOCH_SAMPLES));
    end
    newest = newest_at(left);
    if (newest != RING_RECORDS - 1) begin
      fail($sformatf("record %0d the newest as the measurement left, expected %0d", newest, RING_RECORDS - 1));
    end
    deadline = left + 2 * RING_LATER + 32 + COUNT_ALLOWANCE;

    old_start = -1;
    new_start = -1;
    new_end   = -1;
    foreach (sent_reads_value[n]) begin
      if (sent_reads_value[n] < 1) begin
        old_start = sent_reads_started[n];
      end else if (new_start < 0) begin
        new_start = sent_reads_started[n];
        new_end   = sent_reads_ended[n];
      end
    end
    if (new_start < 0) begin
      fail("CORR_SENT never read 1");
    end else if (old_start >= deadline) begin
      fail($sformatf("CORR_SENT read 0 in a read begun at cycle %0d, %0d cycles past the bound at cycle %0d",
                     old_start, old_start - deadline, deadline));
    end
    $display("[%s] %0d records, the last accepted at cycle %0d, measurement left at cycle %0d, r = %0d later than target record %0d, bound at cycle %0d",
             test_name, RING_RECORDS, accepted[RING_RECORDS - 1], left, RING_LATER, target_index, deadline);
    if (new_start >= 0) begin
      $display("[%s] CORR_SENT 1 in the read of cycles %0d to %0d, 0 in the read begun at cycle %0d",
               test_name, new_start, new_end, old_start);
    end

    read_register(REG_CORR_SENT, data);
    if (data != 1) fail($sformatf("CORR_SENT reads %0d, expected 1", data));
    read_register(REG_CORR_SKIPPED, data);
    if (data != 0) fail($sformatf("CORR_SKIPPED reads %0d, expected 0", data));

    // epoch 2, aided from the target record
    found = 1'b0;
    while (!found && cycle < last_sample + 4 * 2 * CODE_LENGTH + 4000) begin
      @(posedge clk);
      foreach (records[n]) begin
        if (records[n].channel == CHANNEL && records[n].epoch == 2) begin
          found = 1'b1;
          epoch_two = records[n];
        end
      end
    end
    phase = aiding_phase(predictions[target_index], sight, target, PROJ_KV);
    if (!found) begin
      fail("no measurement record of epoch 2");
    end else if (!epoch_two.aided || epoch_two.aiding_phase != phase) begin
      matched = -1;
      for (int k = 0; k < RING_RECORDS; k++) begin
        if (aiding_phase(predictions[k], sight, target, PROJ_KV) == epoch_two.aiding_phase) matched = k;
      end
      fail($sformatf("epoch 2 aided %0b with phase 0x%04h (record %0d), expected 0x%04h of record %0d",
                     epoch_two.aided, epoch_two.aiding_phase, matched, phase, target_index));
    end else begin
      $display("[%s] epoch 2 aided with phase 0x%04h of record %0d", test_name, phase, target_index);
    end
  endtask

  initial begin
    logic [31:0] data;
    int          polls;

    void'($value$plusargs("test=%s", test_name));
    repeat (20) @(posedge clk);
    #1.0;
    rst_n  = 1'b1;
    prst_n = 1'b1;
    polls = 0;
    do begin
      read_register(REG_STATUS, data);
      polls++;
    end while (data[0] && polls < 50);
    if (data[0]) fail("STATUS shows the clk domain in reset");
    ready_watch = 1'b1;

    case (test_name)
      "stream":        test_stream(1'b0);
      "stream_random": test_stream(1'b1);
      "stream_deep":   test_stream_deep();
      "ring_deep":     test_ring_deep();
      default:         fail($sformatf("no test %s", test_name));
    endcase

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
