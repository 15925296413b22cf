`timescale 1ns/1ps

module trk_march_tb;

  localparam real SCAN_PERIOD       = 40.0;
  localparam int  SHIFT_CYCLES      = 1100;
  localparam int  ARRAY_TEST_CYCLES = 200;
  localparam int  PARTS             = 4;
  localparam int  SLOTS             = 4;
  localparam int  SAMPLES           = 400;
  localparam int  APB_LIMIT         = 200;

  localparam logic [15:0] REG_STATUS     = 16'h0004;
  localparam logic [15:0] REG_MEAS_DROPS = 16'h001C;
  localparam int          CH_CONFIG      = 'h00;
  localparam int          CH_CODE_RATE   = 'h05;
  localparam int          CH_CODE_START  = 'h06;

  localparam logic [31:0] CODE_RATE = 32'h8000_0000;

  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        prst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = 20'd0;
  logic [19:0] scan_out;
  logic [7:0]  smp_data = 8'd0;
  logic        smp_valid = 1'b0;
  logic        pred_ready;
  logic [63:0] meas_data;
  logic        meas_last;
  logic        meas_valid;
  logic        meas_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = 16'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // clk and pclk stay low: in test mode both clock roots take scan_clk
  trk_top dut (
    .clk         (1'b0),
    .pclk        (1'b0),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .prst_n      (prst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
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
    .meas_ready  (meas_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  int     errors = 0;
  longint cycle = 0;

  initial begin
    #(SCAN_PERIOD * 0.5);
    forever begin
      scan_clk = 1'b1;
      cycle++;
      #(SCAN_PERIOD * 0.5);
      scan_clk = 1'b0;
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
    @(negedge scan_clk);
  endtask

  task automatic shift(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      tick();
    end
  endtask

  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    apb_psel    = 1'b1;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    tick();
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready && waited < APB_LIMIT) begin
      tick();
      waited++;
    end
    read_data = apb_prdata;
    if (!apb_pready) begin
      fail($sformatf("APB access to 0x%04h did not end within %0d cycles", address, APB_LIMIT));
    end else if (apb_pslverr) begin
      fail($sformatf("APB access to 0x%04h ended with apb_pslverr", address));
    end
    tick();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = ~apb_paddr;
    apb_pwdata  = ~apb_pwdata;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_access(1'b0, address, 32'd0, data);
    if (data !== expected) begin
      fail($sformatf("APB read of 0x%04h gives 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  function automatic logic [15:0] channel_register(input int channel, input int index);
    return 16'(16'h8000 + channel * 16'h200 + index * 4);
  endfunction

  // measurement beats, taken where meas_valid and meas_ready meet
  logic [64:0] beats [$];

  always @(negedge scan_clk) begin
    if (rst_n && meas_valid && meas_ready) begin
      beats.push_back({meas_last, meas_data});
    end
  end

  // one MEAS record for every channel, in sequence and each from the channel's own state
  task automatic check_records();
    logic [63:0] record [$];
    logic [64:0] beat;
    int          seen [PARTS * SLOTS];
    int          records;
    int          channel;

    foreach (seen[c]) begin
      seen[c] = 0;
    end
    records = 0;
    while (beats.size() != 0) begin
      record.delete();
      do begin
        beat = beats.pop_front();
        record.push_back(beat[63:0]);
      end while (!beat[64] && beats.size() != 0);
      channel = int'(record[0][55:50]);
      if (!beat[64] || record.size() != 6) begin
        fail($sformatf("record of %0d beats with first beat %h", record.size(), record[0]));
      end else if (record[0][63:56] != 8'(records)) begin
        fail($sformatf("record %0d carries sequence %0d", records, record[0][63:56]));
      end else if (channel / 16 >= PARTS || channel % 16 >= SLOTS || record[0][49:46] != 4'd1 ||
                   record[0][45:30] != 16'd0 || record[0][28] || record[2] != 64'd0 || record[3][31:0] != CODE_RATE ||
                   record[4][63:40] != 24'd0) begin
        fail($sformatf("record %0d: beats 0, 2, 3 and 4 are %h %h %h %h", records, record[0], record[2], record[3], record[4]));
      end else begin
        seen[channel / 16 * SLOTS + channel % 16]++;
      end
      records++;
    end
    for (int c = 0; c < PARTS * SLOTS; c++) begin
      if (seen[c] != 1) begin
        fail($sformatf("channel %0d sent %0d MEAS records, expected one", c / SLOTS * 16 + c % SLOTS, seen[c]));
      end
    end
  endtask

  initial begin
    logic [31:0] status;
    int          polls;

    // latch-array test sequence. The layout flow stitches the chains, so in the RTL the
    // load reaches no register and every run register stays 0.
    #(SCAN_PERIOD * 0.25);
    test_mode = 1'b1;
    rst_n = 1'b0;
    prst_n = 1'b0;
    shift(3);
    rst_n = 1'b1;
    prst_n = 1'b1;
    scan_en = 1'b1;
    shift(SHIFT_CYCLES);
    scan_en = 1'b0;
    shift(ARRAY_TEST_CYCLES);
    scan_en = 1'b1;
    shift(SHIFT_CYCLES);
    scan_en = 1'b0;

    // reset after the unload, then function on scan_clk with every engine idle
    rst_n = 1'b0;
    prst_n = 1'b0;
    shift(3);
    rst_n = 1'b1;
    prst_n = 1'b1;
    polls = 0;
    do begin
      shift(4);
      apb_access(1'b0, REG_STATUS, 32'd0, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 12);
    if (status[0] !== 1'b0) begin
      fail("STATUS[0] still 1 twelve reads after rst_n was released");
    end
    beats.delete();

    // every partition's slot s has its first epoch at sample 60 + 80 * s, so four
    // records meet on the spine at each
    for (int p = 0; p < PARTS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        apb_write(channel_register(p * 16 + s, CH_CODE_RATE), CODE_RATE);
        apb_write(channel_register(p * 16 + s, CH_CODE_START), 32'(10200 - 40 * s));
        apb_write(channel_register(p * 16 + s, CH_CONFIG), 32'h0000_0005);
      end
    end
    for (int p = 0; p < PARTS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        apb_expect(channel_register(p * 16 + s, CH_CODE_RATE), CODE_RATE);
      end
    end

    for (int n = 0; n < SAMPLES; n++) begin
      smp_valid = 1'b1;
      smp_data  = 8'($urandom);
      tick();
      smp_valid = 1'b0;
      shift(3);
    end
    shift(200);
    check_records();
    apb_expect(REG_MEAS_DROPS, 32'd0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
