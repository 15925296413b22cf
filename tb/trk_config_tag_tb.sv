`timescale 1ns/1ps

module trk_config_tag_tb;
  import trk_aid_pkg::*;

  localparam int          PARTS         = 4;
  localparam int          SLOTS         = 4;
  localparam int          CHANNELS      = PARTS * SLOTS;
  localparam int          LATER_RECORDS = 510;
  localparam int          EPOCH_SAMPLES = 61;
  localparam logic [31:0] PROJ_KV       = 32'h4000;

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
  string  test_name = "config_tag";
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
  logic [63:0] beats [6];
  int          beat_index = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      beat_index = 0;
    end else if (meas_valid) begin
      beats[beat_index] = meas_data;
      if (meas_last !== (beat_index == 5)) fail($sformatf("meas_last is %b on beat %0d", meas_last, beat_index));
      if (meas_last) begin
        records.push_back('{int'(beats[0][55:50]), int'(beats[0][49:46]), int'(beats[0][45:30]), beats[0][29], beats[0][28],
                            longint'(beats[1][63:32]), int'(beats[2][15:0]), cycle + 1});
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

  // prediction records, sent back to back
  prediction_t predictions [LATER_RECORDS + 1];

  task automatic send_predictions();
    int index;
    int beat;
    bit transfer;

    index = 0;
    beat  = 0;
    @(negedge clk);
    while (index <= LATER_RECORDS) begin
      pred_valid = 1'b1;
      pred_data  = pred_beat(predictions[index], beat);
      pred_last  = beat == 2;
      transfer   = pred_ready;
      @(posedge clk);
      if (transfer) begin
        index = beat == 2 ? index + 1 : index;
        beat  = beat == 2 ? 0 : beat + 1;
      end
      @(negedge clk);
    end
    pred_valid = 1'b0;
    pred_last  = 1'b0;
  endtask

  function automatic int channel_of(input int index);
    return index / SLOTS * 16 + index % SLOTS;
  endfunction

  function automatic sight_t sight_of(input int channel);
    sight_t sight;
    sight.u[0] = 12000 + 211 * channel;
    sight.u[1] = -7000 + 97 * channel;
    sight.u[2] = 15000 - 173 * channel;
    sight.range_rate = 40000 - 2500 * channel;
    return sight;
  endfunction

  task automatic reconfigure(input int channel);
    write_register(channel_reg(channel, CH_CODE_START), 32'd0);
    write_register(channel_reg(channel, CH_CODE_RATE), 32'h0100_0000);
    write_register(channel_reg(channel, CH_CONFIG), CONFIG_ENABLE);
  endtask

  task automatic test_config_tag();
    int          changes [CHANNELS];
    int          tags [CHANNELS];
    int          order [CHANNELS];
    int          answered [CHANNELS];
    bit          first_seen [CHANNELS];
    sight_t      sight;
    logic [31:0] data;
    logic [31:0] sent;
    logic [31:0] skipped;
    logic [31:0] expected;
    longint      last_sample;
    longint      target;
    longint      waited;
    int          channel;
    int          index;
    int          count;
    int          phase;
    bit          found [CHANNELS][3];
    record_t     epoch_records [CHANNELS][3];

    // line of sight of every channel, and the gain
    for (int ch = 0; ch < 64; ch++) begin
      sight = sight_of(ch);
      for (int word = 0; word < 3; word++) write_register(sight_reg(ch, word), 32'(sight.u[word]));
      write_register(sight_reg(ch, 3), 32'(sight.range_rate));
    end
    write_register(REG_PROJ_KV, PROJ_KV);

    // one record just before the target, then 510 after it, which each report must walk past
    target = EPOCH_SAMPLES + TARGET_LEAD;
    predictions[0].t = target - 5;
    predictions[0].v = '{21000, -14000, 9000};
    predictions[0].a = '{300, -200, 100};
    for (int k = 1; k <= LATER_RECORDS; k++) begin
      predictions[k].t = target + k;
      predictions[k].v = '{-40000 + 97 * k, 25000 - 31 * k, 12000 + 5 * k};
      predictions[k].a = '{0, 0, 0};
    end
    send_predictions();
    read_register(REG_PRED_COUNT, data);
    if (data != LATER_RECORDS + 1) fail($sformatf("PRED_COUNT reads %0d, expected %0d", data, LATER_RECORDS + 1));

    // every channel ends its first epoch on sample 60, since no sample arrives before all are loaded
    for (int i = 0; i < CHANNELS; i++) begin
      channel = channel_of(i);
      write_register(channel_reg(channel, CH_CODE_START), 32'(CODE_LENGTH - EPOCH_SAMPLES + 1));
      write_register(channel_reg(channel, CH_CODE_RATE), 32'hFFFF_FFFF);
      write_register(channel_reg(channel, CH_CONFIG), CONFIG_ENABLE);
    end
    repeat (200) @(posedge clk);
    @(negedge clk);
    sample_next = cycle + 1;
    last_sample = sample_next + 4 * (EPOCH_SAMPLES - 1);
    samples_on  = 1'b1;

    // first epochs
    waited = 0;
    while (records.size() < CHANNELS && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    foreach (first_seen[i]) first_seen[i] = 1'b0;
    foreach (records[n]) begin
      index = records[n].channel / 16 * SLOTS + records[n].channel % 16;
      if (records[n].channel % 16 >= SLOTS || records[n].epoch != 0 || first_seen[index]) begin
        fail($sformatf("record of channel %0d epoch %0d before the reconfigurations", records[n].channel, records[n].epoch));
      end else begin
        first_seen[index] = 1'b1;
        tags[index]       = records[n].tag;
        order[index]      = n;
        if (records[n].sample_time != EPOCH_SAMPLES || !records[n].time_valid) begin
          fail($sformatf("channel %0d epoch 0 has time %0d and time_valid %0b, expected %0d and 1",
                         records[n].channel, records[n].sample_time, records[n].time_valid, EPOCH_SAMPLES));
        end
      end
    end
    for (int i = 0; i < CHANNELS; i++) begin
      if (!first_seen[i]) fail($sformatf("no record of channel %0d epoch 0", channel_of(i)));
    end
    $display("[%s] first epochs ended at cycle %0d, their records in by cycle %0d", test_name, last_sample, cycle);

    // 51 and 35 step their tag sixteen times, back to where their reports left it. The
    // two reports that arrived last get one and three steps, after those of 51 and 35.
    foreach (changes[i]) changes[i] = 0;
    changes[15] = 16;
    changes[11] = 16;
    count = 0;
    for (int n = CHANNELS - 1; n >= 0 && count < 2; n--) begin
      index = records[n].channel / 16 * SLOTS + records[n].channel % 16;
      if (changes[index] != 0) continue;
      changes[index] = count == 0 ? 1 : 3;
      count++;
    end

    // reconfigurations while the reports wait
    for (int round = 0; round < 16; round++) begin
      reconfigure(51);
      reconfigure(35);
    end
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < CHANNELS; i++) begin
        if (changes[i] > round && changes[i] < 16) reconfigure(channel_of(i));
      end
    end
    for (int i = 0; i < CHANNELS; i++) begin
      if (changes[i] == 0) continue;
      read_register(REG_CORR_SENT, sent);
      read_register(REG_CORR_SKIPPED, skipped);
      answered[i] = sent + skipped;
    end
    read_register(REG_CORR_SENT, sent);
    read_register(REG_CORR_SKIPPED, skipped);
    $display("[%s] reconfigurations done at cycle %0d with %0d reports answered", test_name, cycle, sent + skipped);

    // reports are answered in arrival order, which the first records show, and each
    // reconfigured channel's report must still be waiting after its last reconfiguration
    for (int i = 0; i < CHANNELS; i++) begin
      if (changes[i] != 0) begin
        $display("[%s] channel %0d: report %0d to arrive, %0d reconfigurations, %0d reports answered after the last",
                 test_name, channel_of(i), order[i] + 1, changes[i], answered[i]);
      end
      if (changes[i] != 0 && answered[i] > order[i]) begin
        fail($sformatf("channel %0d's report, number %0d to arrive, may have been answered before its reconfigurations ended",
                       channel_of(i), order[i] + 1));
      end
    end
    for (int i = 0; i < CHANNELS; i++) begin
      if (changes[i] == 0) continue;
      read_register(channel_reg(channel_of(i), CH_STATUS), data);
      if (int'(data[19:16]) != (tags[i] + changes[i]) % 16) begin
        fail($sformatf("channel %0d has config tag %0d after %0d reconfigurations, expected %0d",
                       channel_of(i), data[19:16], changes[i], (tags[i] + changes[i]) % 16));
      end
    end

    // every report answered
    waited = 0;
    do begin
      read_register(REG_CORR_SENT, sent);
      read_register(REG_CORR_SKIPPED, skipped);
      waited++;
    end while (sent + skipped < CHANNELS && waited < 1000);
    $display("[%s] CORR_SENT %0d and CORR_SKIPPED %0d at cycle %0d", test_name, sent, skipped, cycle);
    if (sent != CHANNELS || skipped != 0) begin
      fail($sformatf("CORR_SENT reads %0d and CORR_SKIPPED %0d, expected %0d and 0", sent, skipped, CHANNELS));
    end

    // a correction for an old configuration never reaches the queue
    repeat (200) @(posedge clk);
    for (int i = 0; i < CHANNELS; i++) begin
      channel  = channel_of(i);
      expected = changes[i] == 0 ? 32'h0000_0001 : 32'h0000_0000;
      read_register(channel_reg(channel, CH_QUEUE), data);
      if (data !== expected) begin
        fail($sformatf("QUEUE of channel %0d reads 0x%08h after %0d reconfigurations, expected 0x%08h",
                       channel, data, changes[i], expected));
      end
    end

    // epochs 1 and 2 of the channels left alone
    while (cycle < last_sample + 4 * 2 * CODE_LENGTH + 4000) @(posedge clk);
    foreach (found[i, e]) found[i][e] = 1'b0;
    foreach (records[n]) begin
      index = records[n].channel / 16 * SLOTS + records[n].channel % 16;
      if (records[n].epoch == 0) continue;
      if (changes[index] != 0 || records[n].epoch > 2) begin
        fail($sformatf("record of channel %0d epoch %0d", records[n].channel, records[n].epoch));
      end else begin
        found[index][records[n].epoch] = 1'b1;
        epoch_records[index][records[n].epoch] = records[n];
      end
    end
    count = 0;
    for (int i = 0; i < CHANNELS; i++) begin
      channel = channel_of(i);
      if (changes[i] != 0) continue;
      phase = aiding_phase(predictions[0], sight_of(channel), target, PROJ_KV);
      if (!found[i][1] || !found[i][2]) begin
        fail($sformatf("channel %0d sent no record of epoch %0d", channel, found[i][1] ? 2 : 1));
      end else if (epoch_records[i][1].aided) begin
        fail($sformatf("channel %0d epoch 1 was aided", channel));
      end else if (!epoch_records[i][2].aided || epoch_records[i][2].aiding_phase != phase) begin
        fail($sformatf("channel %0d epoch 2 has aided %0b and aiding phase 0x%04h, expected 1 and 0x%04h",
                       channel, epoch_records[i][2].aided, epoch_records[i][2].aiding_phase, phase));
      end else begin
        count++;
      end
    end
    $display("[%s] %0d channels aided at epoch 2 as projected", test_name, count);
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
      "config_tag": test_config_tag();
      default:      fail($sformatf("no test %s", test_name));
    endcase

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
