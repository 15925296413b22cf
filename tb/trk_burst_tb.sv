`timescale 1ns/1ps

module trk_burst_tb;
  import trk_burst_pkg::*;

  localparam int PARTS = 4;
  localparam int SLOTS = 4;

  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam int CH_CONFIG       = 'h00;
  localparam int CH_CODE_INIT    = 'h01;
  localparam int CH_CARR_RATE_LO = 'h02;
  localparam int CH_CARR_RATE_HI = 'h03;
  localparam int CH_CARR_ACCEL   = 'h04;
  localparam int CH_CODE_RATE    = 'h05;
  localparam int CH_CODE_START   = 'h06;
  localparam int PART_OVERRUNS   = 4;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        prst_n = 1'b0;
  logic [19:0] scan_out;
  logic [7:0]  smp_data = 8'd0;
  logic        smp_valid = 1'b0;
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
    .pred_data   (64'd0),
    .pred_last   (1'b0),
    .pred_valid  (1'b0),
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
  string  test_name = "burst";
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
    #3000000.0;
    $display("FAIL [%s] watchdog: no end after 3 ms", test_name);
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

  // the burst starts where the next zero sample was due, four cycles after the last one
  task automatic send_burst(input int offsets [$], output longint start);
    @(negedge clk);
    start = stream_next > cycle + 2 ? stream_next : cycle + 2;
    foreach (offsets[k]) burst_data[start + offsets[k]] = burst_sample(k);
    stream_next = start + offsets[offsets.size() - 1] + 4;
    while (cycle < start + offsets[offsets.size() - 1] + 4) @(negedge clk);
  endtask

  // measurement records
  typedef struct {
    int     channel;
    longint si;
    longint sq;
  } record_t;

  record_t     records [$];
  logic [63:0] beat0;
  int          beat_index = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_index = 0;
    end else if (meas_valid) begin
      if (beat_index == 0) beat0 = meas_data;
      if (beat_index == 5) begin
        records.push_back('{int'(beat0[55:50]), longint'(signed'(meas_data[63:32])), longint'(signed'(meas_data[31:0]))});
      end
      if (meas_last !== (beat_index == 5)) fail($sformatf("meas_last is %b on beat %0d", meas_last, beat_index));
      beat_index = meas_last ? 0 : beat_index + 1;
    end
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

  function automatic logic [15:0] channel_reg(input int channel, input int index);
    return 16'(16'h8000 + channel * 16'h200 + index * 4);
  endfunction

  function automatic logic [15:0] part_reg(input int part, input int index);
    return 16'(16'h0100 + part * 16'h20 + index * 4);
  endfunction

  // bursts
  task automatic test_burst();
    logic [31:0] data;
    logic [31:0] overruns_before [PARTS];
    logic [31:0] overruns_after;
    logic [3:0]  fits_first [PARTS];
    longint      start_first;
    longint      start;
    int          offsets [$];
    expected_t   expected;
    taken_t      seen [PARTS][SLOTS];
    bit          seen_valid [PARTS][SLOTS];
    int          channel;
    int          waited;
    logic [3:0]  fits;
    logic [3:0]  shifted;

    // every channel starts on the last chip with carrier rate and phase 0
    for (int part = 0; part < PARTS; part++) begin
      channel = part * 16;
      write_register(channel_reg(channel, CH_CARR_RATE_LO), 32'd0);
      write_register(channel_reg(channel, CH_CARR_RATE_HI), 32'd0);
      write_register(channel_reg(channel, CH_CARR_ACCEL), 32'd0);
      write_register(channel_reg(channel, CH_CODE_START), CODE_START);
      for (int slot = 0; slot < SLOTS; slot++) begin
        write_register(channel_reg(channel + slot, CH_CODE_INIT), CODE_INIT);
        write_register(channel_reg(channel + slot, CH_CODE_RATE), CODE_RATE);
      end
    end

    for (int round = 0; round < ROUNDS; round++) begin
      burst_offsets(round, offsets);
      expected = burst_expected(offsets);

      for (int part = 0; part < PARTS; part++) begin
        read_register(part_reg(part, PART_OVERRUNS), overruns_before[part]);
      end
      records.delete();
      for (int part = 0; part < PARTS; part++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          write_register(channel_reg(part * 16 + slot, CH_CONFIG), CONFIG);
          seen_valid[part][slot] = 1'b0;
        end
      end

      // every load lands within 80 cycles of its command
      repeat (120) @(posedge clk);
      if (records.size() != 0) fail($sformatf("round %0d: %0d records before the burst", round, records.size()));
      send_burst(offsets, start);
      if (round == 0) start_first = start;

      waited = 0;
      while (records.size() < PARTS * SLOTS && waited < 6000) begin
        @(posedge clk);
        waited++;
      end
      repeat (20) @(posedge clk);
      if (records.size() != PARTS * SLOTS) begin
        fail($sformatf("round %0d: %0d records after the burst, expected %0d", round, records.size(), PARTS * SLOTS));
      end
      foreach (records[n]) begin
        if (records[n].channel[3:0] >= SLOTS || seen_valid[records[n].channel / 16][records[n].channel % 16]) begin
          fail($sformatf("round %0d: extra record of channel %0d", round, records[n].channel));
        end else if (!burst_decode(records[n].si, records[n].sq, offsets.size(),
                                   seen[records[n].channel / 16][records[n].channel % 16])) begin
          fail($sformatf("round %0d: channel %0d sums SI %0d SQ %0d are no set of the burst's samples",
                         round, records[n].channel, records[n].si, records[n].sq));
        end else begin
          seen_valid[records[n].channel / 16][records[n].channel % 16] = 1'b1;
        end
      end

      for (int part = 0; part < PARTS; part++) begin
        read_register(part_reg(part, PART_OVERRUNS), overruns_after);
        if (overruns_after - overruns_before[part] != 32'(expected.overruns)) begin
          fail($sformatf("round %0d: partition %0d counted %0d overruns, expected %0d",
                         round, part, overruns_after - overruns_before[part], expected.overruns));
        end
        fits = burst_fits(expected, seen[part]);
        // a later burst starts (start - start_first) cycles further round the ring
        shifted = fits;
        if (round > 0) begin
          for (int base = 0; base < 4; base++) begin
            shifted[base] = fits[(base + int'((start - start_first) % 4)) % 4];
          end
          shifted = shifted & fits_first[part];
        end else begin
          fits_first[part] = fits;
        end
        if (shifted == 4'd0) begin
          fail($sformatf("round %0d: partition %0d slots took {%s} {%s} {%s} {%s}, expected {%s} {%s} {%s} {%s} in ring order%s",
                         round, part,
                         taken_text(seen[part][0], offsets.size()), taken_text(seen[part][1], offsets.size()),
                         taken_text(seen[part][2], offsets.size()), taken_text(seen[part][3], offsets.size()),
                         taken_text(expected.taken[0], offsets.size()), taken_text(expected.taken[1], offsets.size()),
                         taken_text(expected.taken[2], offsets.size()), taken_text(expected.taken[3], offsets.size()),
                         fits == 4'd0 ? "." : ", at another ring position than the first burst."));
        end else begin
          fits_first[part] = shifted;
          $display("round %0d partition %0d: %0d overruns, slots took {%s} {%s} {%s} {%s}", round, part,
                   overruns_after - overruns_before[part],
                   taken_text(seen[part][0], offsets.size()), taken_text(seen[part][1], offsets.size()),
                   taken_text(seen[part][2], offsets.size()), taken_text(seen[part][3], offsets.size()));
        end
      end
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
    stream_on = 1'b1;
    polls = 0;
    do begin
      read_register(REG_STATUS, data);
      polls++;
    end while (data[0] && polls < 50);
    if (data[0]) fail("STATUS shows the clk domain in reset");

    test_burst();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
