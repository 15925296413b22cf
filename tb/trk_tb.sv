`timescale 1ns/1ps

module trk_tb;
  import trk_bench_pkg::*;

  trk_tb_if pins ();
  trk_bench bench = null;
  real clk_period = 7.6368;

  trk_top dut (
    .clk         (pins.clk),
    .pclk        (pins.pclk),
    .scan_clk    (pins.scan_clk),
    .rst_n       (pins.rst_n),
    .prst_n      (pins.prst_n),
    .test_mode   (pins.test_mode),
    .scan_en     (pins.scan_en),
    .scan_in     (pins.scan_in),
    .scan_out    (pins.scan_out),
    .smp_data    (pins.smp_data),
    .smp_valid   (pins.smp_valid),
    .pred_data   (pins.pred_data),
    .pred_last   (pins.pred_last),
    .pred_valid  (pins.pred_valid),
    .pred_ready  (pins.pred_ready),
    .meas_data   (pins.meas_data),
    .meas_last   (pins.meas_last),
    .meas_valid  (pins.meas_valid),
    .meas_ready  (pins.meas_ready),
    .apb_psel    (pins.apb_psel),
    .apb_penable (pins.apb_penable),
    .apb_pwrite  (pins.apb_pwrite),
    .apb_paddr   (pins.apb_paddr),
    .apb_pwdata  (pins.apb_pwdata),
    .apb_prdata  (pins.apb_prdata),
    .apb_pready  (pins.apb_pready),
    .apb_pslverr (pins.apb_pslverr)
  );

  // inputs change just before the falling edge and outputs are read just before
  // the rising edge, both in the time step of that edge
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    wait (bench != null);
    bench.clk_period = clk_period;
    // the first rising edge comes after the resets have been asserted
    #(clk_period * 0.5);
    forever begin
      pins.clk = !bench.clocks_stopped;
      bench.cycle++;
      #(clk_period * 0.5);
      bench.clk_drive();
      pins.smp_valid = bench.smp_valid;
      pins.smp_data = bench.smp_data;
      if (!bench.scan_clocked) pred_pins();
      pins.meas_ready = bench.meas_ready;
      pins.clk = 1'b0;
      #(clk_period * 0.5);
      bench.clk_sample();
    end
  end

  task automatic pred_pins();
    pins.pred_valid = bench.pred_valid;
    pins.pred_data = bench.pred_data;
    pins.pred_last = bench.pred_last;
  endtask

  task automatic apb_pins();
    pins.apb_psel = bench.apb_psel;
    pins.apb_penable = bench.apb_penable;
    pins.apb_pwrite = bench.apb_pwrite;
    pins.apb_paddr = bench.apb_paddr;
    pins.apb_pwdata = bench.apb_pwdata;
  endtask

  initial begin
    wait (bench != null);
    #3.1;
    forever begin
      if (bench.scan_clocked) begin
        // test mode: scan_clk clocks both roots. The APB and prediction inputs are idle
        // around each falling edge, so a root that takes the wrong edge sees no transfer.
        pins.scan_clk = 1'b1;
        pins.apb_clk = 1'b1;
        bench.pcycle++;
        #10.0;
        bench.pclk_drive();
        bench.pred_drive();
        apb_pins();
        pred_pins();
        #5.0;
        pins.apb_psel = 1'b0;
        pins.apb_penable = 1'b0;
        pins.apb_paddr = ~pins.apb_paddr;
        pins.apb_pwdata = ~pins.apb_pwdata;
        pins.pred_valid = 1'b0;
        pins.pred_data = ~pins.pred_data;
        #5.0;
        pins.scan_clk = 1'b0;
        pins.apb_clk = 1'b0;
        #5.0;
        apb_pins();
        pred_pins();
        #15.0;
        bench.pclk_sample();
        bench.pred_sample();
      end else begin
        pins.pclk = !bench.clocks_stopped;
        pins.apb_clk = !bench.clocks_stopped;
        bench.pcycle++;
        #10.0;
        bench.pclk_drive();
        apb_pins();
        pins.pclk = 1'b0;
        pins.apb_clk = 1'b0;
        #10.0;
        bench.pclk_sample();
      end
    end
  end

  initial begin
    wait (bench != null);
    forever begin
      #100000.0;
      if (bench.debug) $display("%0.0f ns: cycle %0d, %0d samples, %0d records, hold %0d, mode %0d",
                                $realtime, bench.cycle, bench.samples_sent, bench.records_checked, bench.sample_hold, bench.sample_mode);
      if (bench.watchdog_ns > 0.0 && $realtime > bench.watchdog_ns) begin
        $display("FAIL [%s] watchdog: the run did not finish by %0.0f ns", bench.test_name, bench.watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // resets and test_mode change between clock edges, whenever a test asks
  initial begin
    wait (bench != null);
    pins.rst_n = bench.rst_n;
    pins.prst_n = bench.prst_n;
    forever begin
      @(bench.resets_changed);
      pins.rst_n = bench.rst_n;
      pins.prst_n = bench.prst_n;
      pins.test_mode = bench.test_mode;
    end
  end

  initial begin
    bench = new(pins);
    bench.run();
  end

endmodule
