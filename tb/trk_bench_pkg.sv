`timescale 1ns/1ps

package trk_bench_pkg;
  import trk_model_pkg::*;

  localparam real PCLK_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam logic [31:0] ID_VALUE = 32'h54524B31;
  localparam int APB_LIMIT = 200;
  localparam int RELEASE_CYCLES = 8;

  localparam longint FAST_RATE = 64'd3865470566;
  localparam longint DOPPLER_5KHZ = 64'd11006034943734;
  localparam longint ACCEL_100G = 64'd258852;
  localparam int SAMPLE_CYCLE_RING = 1 << 19;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_SCRATCH = 16'h0008;
  localparam logic [15:0] REG_HIST_SEL = 16'h000C;
  localparam logic [15:0] REG_PROJ_KV = 16'h0010;
  localparam logic [15:0] REG_PROJ_KA = 16'h0014;
  localparam logic [15:0] REG_FRAMING = 16'h0018;
  localparam logic [15:0] REG_MEAS_DROPS = 16'h001C;
  localparam logic [15:0] REG_PRED_COUNT = 16'h0020;
  localparam logic [15:0] REG_CORR_SENT = 16'h0024;
  localparam logic [15:0] REG_CORR_SKIPPED = 16'h0028;
  localparam int CH_CONFIG = 'h00;
  localparam int CH_CODE_INIT = 'h01;
  localparam int CH_CARR_RATE_LO = 'h02;
  localparam int CH_CARR_RATE_HI = 'h03;
  localparam int CH_CARR_ACCEL = 'h04;
  localparam int CH_CODE_RATE = 'h05;
  localparam int CH_CODE_START = 'h06;
  localparam int CH_SEC_CODE0 = 'h08;
  localparam int CH_STATUS = 'h10;
  localparam int CH_QUEUE = 'h11;
  localparam int CH_HISTORY = 'h20;

  class trk_bench;
    virtual trk_tb_if vif;
    bit debug = 1'b0;
    int lanes = 0;
    int slots = 0;

    // inputs of the design, copied onto its pins by the clock processes
    logic rst_n = 1'b0;
    logic prst_n = 1'b0;
    logic [7:0] smp_data = '0;
    logic smp_valid = 1'b0;
    logic [63:0] pred_data = '0;
    logic pred_last = 1'b0;
    logic pred_valid = 1'b0;
    logic meas_ready = 1'b1;
    logic test_mode = 1'b0;
    bit clocks_stopped = 1'b0;
    bit scan_clocked = 1'b0;
    bit offer_while_stopped = 1'b0;
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [15:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    event resets_changed;
    // run state

    string test_name = "";
    int failures = 0;
    real clk_period = 7.6368;
    longint cycle = 0;
    longint pcycle = 0;
    real watchdog_ns = 0.0;
    trk_model model = null;
    bit checks_armed = 1'b0;
    longint release_cycle = 0;
    int worst_unqueued_latency = -1;
    int records_checked = 0;

    // deterministic stimulus, so that reseeding the simulator changes nothing
    longint unsigned rng_state = 64'h2545_f491_4f6c_dd1d;

    function longint unsigned rand64();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state;
    endfunction

    function longint rand_range(longint low, longint high);
      longint unsigned span;
      span = high - low + 1;
      return low + longint'(rand64() % span);
    endfunction

    function void fail(string message);
      failures++;
      $display("FAIL [%s] %0.1f ns: %s", test_name, $realtime, message);
      if (failures >= 25) begin
        $display("too many failures, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // clocks

    // long waits sleep through most of the cycles at once
    task clk_wait(int cycles);
      if (cycles > 8) begin
        #(clk_period * (cycles - 2));
        cycles = 2;
      end
      repeat (cycles) @(posedge vif.clk);
    endtask

    // the APB master follows pclk, or scan_clk in test mode
    task pclk_wait(int cycles);
      if (cycles > 8) begin
        #((scan_clocked ? SCAN_PERIOD : PCLK_PERIOD) * (cycles - 2));
        cycles = 2;
      end
      repeat (cycles) @(posedge vif.apb_clk);
    endtask




    // sample bus

    int sample_mode = 0;
    int sample_hold = 0;
    longint pause_after = -1;
    longint last_sample_cycle = -100;
    longint samples_sent = 0;
    longint sample_cycle[];
    int overrun_requests = 0;
    bit early_pending = 1'b0;
    int overruns_sent = 0;


    function longint sample_presented(longint t);
      int index;
      index = int'(t & (SAMPLE_CYCLE_RING - 1));
      return sample_cycle[index];
    endfunction

    function void samples_restart();
      samples_sent = 0;
      pause_after = -1;
      last_sample_cycle = cycle;
    endfunction

    // synthesized satellites

    typedef struct {
      bit present;
      bit system;
      int code_init;
      real amplitude;
      real doppler;
      real carrier_phase;
      real code_rate;
      real code_phase;
      int sec_offset;
      bit [99:0] secondary;
    } satellite_t;

    satellite_t satellites[2];
    byte unsigned satellite_chips[2][];
    real noise_sigma = 1.5;

    function real gaussian();
      real total;
      total = 0.0;
      for (int k = 0; k < 4; k++) total += real'(rand64() % 1000000) / 1000000.0 - 0.5;
      return total * 1.7320508;
    endfunction

    function byte unsigned quantize(real i_value, real q_value);
      longint i_int;
      longint q_int;
      i_int = round_away(i_value);
      q_int = round_away(q_value);
      if (i_int > 7) i_int = 7;
      if (i_int < -8) i_int = -8;
      if (q_int > 7) q_int = 7;
      if (q_int < -8) q_int = -8;
      return byte'(((i_int & 15) << 4) | (q_int & 15));
    endfunction

    function byte unsigned signal_sample(longint t);
      real i_value;
      real q_value;
      real code;
      real angle;
      longint period;
      longint chip_index;
      int index;
      int sec_index;
      int symbol;
      i_value = noise_sigma * gaussian();
      q_value = noise_sigma * gaussian();
      for (int s = 0; s < 2; s++) begin
        if (!satellites[s].present) continue;
        code = satellites[s].code_phase + satellites[s].code_rate * real'(t);
        period = longint'($floor(code / 10230.0));
        chip_index = longint'($floor(code)) - period * 10230;
        index = int'(chip_index);
        sec_index = int'((period + satellites[s].sec_offset) % 100);
        symbol = satellite_chips[s][index] ? -1 : 1;
        if (satellites[s].secondary[sec_index]) symbol = -symbol;
        angle = 2.0 * 3.14159265358979 * (satellites[s].carrier_phase + satellites[s].doppler * real'(t));
        i_value += satellites[s].amplitude * real'(symbol) * $cos(angle);
        q_value += satellites[s].amplitude * real'(symbol) * $sin(angle);
      end
      return quantize(i_value, q_value);
    endfunction

    function byte unsigned next_sample_value();
      case (sample_mode)
        2: return signal_sample(samples_sent);
        default: return byte'(rand64() & 255);
      endcase
    endfunction

    // prediction port

    typedef struct {
      logic [63:0] data;
      logic last;
    } beat_t;

    beat_t pred_beats[$];
    bit pred_taken = 1'b0;
    bit pred_prev_taken = 1'b0;
    int pred_prev_slot = -1;
    int frame_index = 0;
    bit frame_discard = 1'b0;
    logic [63:0] frame_beats[3];
    int framing_errors = 0;
    int predictions_accepted = 0;

    // the memory that the next accepted beat goes to, or -1 while a long record is discarded
    function int pred_next_slot();
      return frame_discard ? -1 : frame_index;
    endfunction

    function void pred_accept(logic [63:0] data, logic last);
      prediction_t p;
      if (frame_discard) begin
        if (last) begin
          frame_discard = 1'b0;
          frame_index = 0;
        end
        return;
      end
      frame_beats[frame_index] = data;
      if (frame_index < 2) begin
        if (last) begin
          framing_errors++;
          frame_index = 0;
        end else begin
          frame_index++;
        end
        return;
      end
      frame_index = 0;
      if (!last) begin
        framing_errors++;
        frame_discard = 1'b1;
        return;
      end
      p.t0 = longint'(frame_beats[0][63:32]);
      p.vx = sext(longint'(frame_beats[0][31:0]), 32);
      p.vy = sext(longint'(frame_beats[1][63:32]), 32);
      p.vz = sext(longint'(frame_beats[1][31:0]), 32);
      p.ax = sext(longint'(frame_beats[2][63:48]), 16);
      p.ay = sext(longint'(frame_beats[2][47:32]), 16);
      p.az = sext(longint'(frame_beats[2][31:16]), 16);
      p.accepted_at = 0;
      predictions_accepted++;
      if (model != null) model.add_prediction(p);
    endfunction

    function void pred_reset();
      pred_beats = {};
      pred_taken = 1'b0;
      pred_prev_taken = 1'b0;
      pred_prev_slot = -1;
      frame_index = 0;
      frame_discard = 1'b0;
      framing_errors = 0;
      predictions_accepted = 0;
    endfunction

    function void pred_sample();
      int slot;
      bit may_stall;
      if (!rst_n) begin
        if (checks_armed && vif.pred_ready !== 1'b0) fail($sformatf("pred_ready is %b while rst_n is asserted", vif.pred_ready));
        pred_taken = 1'b0;
        pred_prev_taken = 1'b0;
        return;
      end
      slot = pred_next_slot();
      may_stall = (cycle + 1 - release_cycle) <= RELEASE_CYCLES;
      if (pred_prev_taken && (pred_prev_slot < 0 || slot < 0 || slot != (pred_prev_slot + 1) % 3)) may_stall = 1'b1;
      if (checks_armed && vif.pred_ready !== 1'b1) begin
        if (vif.pred_ready !== 1'b0) fail($sformatf("pred_ready is %b", vif.pred_ready));
        else if (!may_stall) fail("pred_ready is 0 although no memory is busy with the previous beat");
      end
      pred_taken = pred_valid && (vif.pred_ready === 1'b1);
      pred_prev_taken = pred_taken;
      if (pred_taken) begin
        pred_prev_slot = slot;
        pred_accept(pred_data, pred_last);
      end
    endfunction

    function void pred_drive();
      if (pred_taken) begin
        void'(pred_beats.pop_front());
        pred_taken = 1'b0;
      end
      if (!rst_n) pred_beats = {};
      if (pred_beats.size() > 0) begin
        pred_valid = 1'b1;
        pred_data = pred_beats[0].data;
        pred_last = pred_beats[0].last;
      end else begin
        pred_valid = 1'b0;
        pred_data = rand64();
        pred_last = rand64() & 1;
      end
    endfunction

    function void pred_push_record(longint t0, longint vx, longint vy, longint vz,
                                             longint ax, longint ay, longint az);
      beat_t beat;
      beat.data = {t0[31:0], vx[31:0]};
      beat.last = 1'b0;
      pred_beats.push_back(beat);
      beat.data = {vy[31:0], vz[31:0]};
      pred_beats.push_back(beat);
      beat.data = {ax[15:0], ay[15:0], az[15:0], 16'(rand64())};
      beat.last = 1'b1;
      pred_beats.push_back(beat);
    endfunction

    // prediction stream: record t0 is sent once the sample time reaches t0 - lead

    bit stream_on = 1'b0;
    longint stream_period = 8184;
    longint stream_lead = 65472 + 12000;
    longint stream_next = 0;
    longint stream_gap_from = -1;
    longint stream_gap_to = -1;
    longint stream_v[3];
    longint stream_a[3];

    function void stream_record(longint t0);
      for (int axis = 0; axis < 3; axis++) begin
        stream_v[axis] = stream_v[axis] + rand_range(-300, 300);
        if (stream_v[axis] > 40000) stream_v[axis] = 40000;
        if (stream_v[axis] < -40000) stream_v[axis] = -40000;
        stream_a[axis] = rand_range(-32768, 32767);
      end
      pred_push_record(t0, stream_v[0], stream_v[1], stream_v[2], stream_a[0], stream_a[1], stream_a[2]);
    endfunction

    function void stream_step();
      while (stream_on && stream_next - stream_lead <= samples_sent) begin
        if (!(stream_next >= stream_gap_from && stream_next < stream_gap_to)) stream_record(stream_next);
        stream_next += stream_period;
      end
    endfunction

    function void stream_start(longint period, longint lead, longint first);
      stream_period = period;
      stream_lead = lead;
      stream_next = first;
      for (int axis = 0; axis < 3; axis++) begin
        stream_v[axis] = rand_range(-30000, 30000);
        stream_a[axis] = 0;
      end
      stream_on = 1'b1;
      stream_step();
    endfunction

    // measurement port

    int meas_mode = 0;
    bit meas_taken = 1'b0;
    bit meas_was_stalled = 1'b0;
    logic [63:0] meas_held_data = '0;
    logic meas_held_last = 1'b0;
    logic [63:0] meas_beats[6];
    int meas_index = 0;
    int last_sequence = -1;
    int sequence_gaps = 0;
    int records_received = 0;
    int received_sequence[$];

    typedef struct {
      int channel;
      int epoch;
      longint time_stamp;
      longint time_field;
      int seq_number;
      bit queued;
      int latency;
      int offset;
      bit raced;
      bit aided;
      longint arrival;
    } seen_t;

    seen_t seen[$];

    function void meas_reset();
      meas_index = 0;
      meas_taken = 1'b0;
      meas_was_stalled = 1'b0;
      last_sequence = -1;
      sequence_gaps = 0;
      records_received = 0;
      received_sequence = {};
      seen = {};
    endfunction

    function void meas_sample();
      if (!rst_n) begin
        if (checks_armed && vif.meas_valid !== 1'b0) fail($sformatf("meas_valid is %b while rst_n is asserted", vif.meas_valid));
        meas_index = 0;
        meas_was_stalled = 1'b0;
        meas_taken = 1'b0;
        return;
      end
      if (!checks_armed) return;
      if (vif.meas_valid !== 1'b1 && vif.meas_valid !== 1'b0) fail($sformatf("meas_valid is %b", vif.meas_valid));
      if (meas_was_stalled) begin
        if (vif.meas_valid !== 1'b1) fail("meas_valid fell before its beat was accepted");
        else if (vif.meas_data !== meas_held_data || vif.meas_last !== meas_held_last) fail("meas_data changed while meas_ready was 0");
      end
      if (vif.meas_valid === 1'b1) begin
        if (vif.meas_last !== (meas_index == 5)) fail($sformatf("meas_last is %b on beat %0d", vif.meas_last, meas_index));
        if ($isunknown(vif.meas_data)) fail("meas_data has unknown bits");
      end
      meas_taken = (vif.meas_valid === 1'b1) && meas_ready;
      meas_was_stalled = (vif.meas_valid === 1'b1) && !meas_ready;
      meas_held_data = vif.meas_data;
      meas_held_last = vif.meas_last;
      if (meas_taken) begin
        meas_beats[meas_index] = vif.meas_data;
        meas_index++;
        if (meas_index == 6) begin
          meas_index = 0;
          meas_record();
        end
      end
    endfunction

    function void meas_drive();
      case (meas_mode)
        1: meas_ready = (rand64() % 4) != 0;
        2: meas_ready = 1'b0;
        default: meas_ready = 1'b1;
      endcase
    endfunction

    // per-channel window for the constant between load_latency and load_offset
    longint delta_low[64];
    longint delta_high[64];

    function void meas_record();
      string report;
      trk_record matched;
      seen_t entry;
      int number;
      int gap;
      longint last_sample;
      longint low;
      longint high;
      number = int'(meas_beats[0][63:56]);
      gap = (number - last_sequence - 1) & 255;
      if (last_sequence < 0) gap = number;
      sequence_gaps += gap;
      last_sequence = number;
      records_received++;
      received_sequence.push_back(number);
      if (debug) $display("%0.1f ns: record %0d channel %0d epoch %0d", $realtime, number, meas_beats[0][55:50], meas_beats[0][45:30]);
      if (model == null) begin
        fail("measurement record with no model running");
        return;
      end
      report = model.check_record(meas_beats, matched);
      if (report != "") begin
        fail($sformatf("measurement record %0d differs from the model: %s", number, report));
        return;
      end
      if (matched == null) return;
      records_checked++;
      entry.channel = int'(meas_beats[0][55:50]);
      entry.epoch = int'(meas_beats[0][45:30]);
      entry.time_stamp = matched.epoch_end_sample;
      entry.time_field = longint'(meas_beats[1][63:32]);
      entry.seq_number = number;
      entry.queued = meas_beats[0][27];
      entry.latency = int'(meas_beats[0][23:16]);
      entry.offset = int'(meas_beats[4][39:32]);
      entry.raced = matched.raced;
      entry.aided = meas_beats[0][28];
      entry.arrival = cycle;
      seen.push_back(entry);
      if (entry.raced) return;
      if (!entry.queued) begin
        if (entry.latency > 40) fail($sformatf("channel %0d epoch %0d: load_latency %0d with no other epoch pending (bound 40)",
                                               entry.channel, entry.epoch, entry.latency));
        if (entry.latency > worst_unqueued_latency) worst_unqueued_latency = entry.latency;
      end

      // load_offset counts the samples that the lane took between the epoch and the load
      if (entry.latency < 255 && entry.offset < 255) begin
        last_sample = sample_presented(entry.time_stamp - 1);
        low = -1000000;
        high = 1000000;
        if (entry.offset > 0) low = sample_presented(entry.time_stamp + entry.offset - 1) - last_sample - entry.latency;
        if (entry.time_stamp + entry.offset < samples_sent) high = sample_presented(entry.time_stamp + entry.offset) - last_sample - entry.latency + 1;
        if (low > delta_low[entry.channel]) delta_low[entry.channel] = low;
        if (high < delta_high[entry.channel]) delta_high[entry.channel] = high;
        if (delta_low[entry.channel] > delta_high[entry.channel]) begin
          fail($sformatf("channel %0d epoch %0d: load_offset %0d does not fit load_latency %0d and the sample times (window %0d..%0d)",
                         entry.channel, entry.epoch, entry.offset, entry.latency, delta_low[entry.channel], delta_high[entry.channel]));
          delta_low[entry.channel] = -1000000;
          delta_high[entry.channel] = 1000000;
        end
      end
    endfunction

    // clock domain cycle

    function void clk_drive();
      if (!scan_clocked) pred_drive();
      meas_drive();
      if (offer_while_stopped) begin
        smp_valid = 1'b1;
        smp_data = 8'(rand64());
        return;
      end
      if (sample_mode != 0 && sample_hold == 0 && rst_n && (pause_after < 0 || samples_sent <= pause_after) &&
          (cycle + 1 - last_sample_cycle >= 4 + 4 * early_pending ||
           (overrun_requests > 0 && !early_pending && cycle + 1 - last_sample_cycle == 2))) begin
        smp_valid = 1'b1;
        smp_data = next_sample_value();
      end else begin
        smp_valid = 1'b0;
        smp_data = 8'(rand64());
      end
    endfunction

    function void clk_sample();
      int index;
      if (clocks_stopped) return;
      if (smp_valid && rst_n) begin
        // an early sample is followed by a gap of at least four cycles, so it counts once
        // whether the next spacing is taken from it or from the sample before it
        early_pending = 1'b0;
        if (cycle + 1 - last_sample_cycle < 4) begin
          overruns_sent++;
          overrun_requests--;
          early_pending = 1'b1;
        end
        last_sample_cycle = cycle + 1;
        index = int'(samples_sent & (SAMPLE_CYCLE_RING - 1));
        sample_cycle[index] = cycle + 1;
        samples_sent++;
        if (model != null) model.push_sample(smp_data);
        stream_step();
      end
      if (!scan_clocked) pred_sample();
      meas_sample();
      if (model != null) begin
        while (model.errors.size() > 0) fail({"model: ", model.errors.pop_front()});
      end
    endfunction

    // APB master

    typedef struct {
      bit write;
      logic [15:0] addr;
      logic [31:0] wdata;
    } apb_request_t;

    typedef struct {
      logic [31:0] data;
      bit error;
      int waits;
      bit aborted;
    } apb_result_t;

    apb_request_t apb_requests[$];
    apb_result_t apb_results[$];
    int apb_state = 0;
    bit apb_completing = 1'b0;
    bit apb_abort = 1'b0;
    apb_result_t apb_current;

    function void pclk_drive();
      if (apb_state == 2 && apb_completing) begin
        apb_state = 0;
        apb_completing = 1'b0;
      end
      if (apb_abort) begin
        if (apb_state != 0 || apb_requests.size() > 0) begin
          apb_current.aborted = 1'b1;
          apb_results.push_back(apb_current);
          void'(apb_requests.pop_front());
        end
        apb_state = 0;
        apb_abort = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (apb_state == 1) begin
        apb_penable = 1'b1;
        apb_state = 2;
        apb_current.waits = 0;
      end else if (apb_state == 0) begin
        if (apb_requests.size() > 0 && prst_n) begin
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = apb_requests[0].write;
          apb_paddr = apb_requests[0].addr;
          apb_pwdata = apb_requests[0].write ? apb_requests[0].wdata : 32'(rand64());
          apb_current = '{default: 0};
          apb_state = 1;
        end else begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_paddr = 16'(rand64());
          apb_pwrite = rand64() & 1;
          apb_pwdata = 32'(rand64());
        end
      end
    endfunction

    function void pclk_sample();
      if (apb_state != 2 || apb_completing) return;
      if (vif.apb_pready === 1'b1) begin
        if (vif.apb_pslverr !== 1'b0 && vif.apb_pslverr !== 1'b1) fail($sformatf("apb_pslverr is %b", vif.apb_pslverr));
        apb_current.data = vif.apb_prdata;
        apb_current.error = (vif.apb_pslverr === 1'b1);
        apb_current.aborted = 1'b0;
        apb_results.push_back(apb_current);
        void'(apb_requests.pop_front());
        apb_completing = 1'b1;
      end else begin
        if (vif.apb_pready !== 1'b0 && prst_n) fail($sformatf("apb_pready is %b", vif.apb_pready));
        apb_current.waits++;
        if (apb_current.waits > APB_LIMIT) begin
          fail($sformatf("APB %s of 0x%04h did not end within %0d pclk cycles",
                         apb_pwrite ? "write" : "read", apb_paddr, APB_LIMIT));
          apb_abort = 1'b1;
        end
      end
    endfunction

    task apb_start(bit write, logic [15:0] addr, logic [31:0] wdata);
      apb_request_t request;
      request.write = write;
      request.addr = addr;
      request.wdata = wdata;
      apb_requests.push_back(request);
    endtask

    task apb_finish(output apb_result_t result);
      while (apb_results.size() == 0) @(posedge vif.apb_clk or negedge vif.apb_clk);
      result = apb_results.pop_front();
    endtask

    // reads that reached a partition since rst_n, which the read tags count
    int partition_reads = 0;

    task apb_access(bit write, logic [15:0] addr, logic [31:0] wdata, output apb_result_t result);
      apb_start(write, addr, wdata);
      apb_finish(result);
      if (!write && !result.error && !result.aborted && (addr >= 16'h8000 || (addr >= 16'h0100 && addr < 16'h0180))) partition_reads++;
      if (debug) $display("%0.1f ns APB %s 0x%04h 0x%08h -> 0x%08h err %0b waits %0d", $realtime, write ? "write" : "read",
                          addr, wdata, result.data, result.error, result.waits);
    endtask

    // register map



    function logic [15:0] part_reg(int part, int index);
      return 16'(16'h0100 + part * 16'h20 + index * 4);
    endfunction

    function logic [15:0] channel_reg(int ch, int index);
      return 16'(16'h8000 + ch * 16'h200 + index * 4);
    endfunction

    function logic [15:0] los_reg(int ch, int word);
      return 16'(16'h1000 + ch * 16 + word * 4);
    endfunction

    function int channel_of(int part, int lane, int slot);
      return part * 16 + lane * 4 + slot;
    endfunction

    logic [31:0] scratch_mirror = '0;
    logic [31:0] hist_sel_mirror = '0;
    logic [31:0] proj_kv_mirror = '0;
    logic [31:0] proj_ka_mirror = '0;
    logic [31:0] gain_mirror[4][4];
    logic [31:0] staging_lo[4];
    logic [31:0] staging_hi[4];
    logic [31:0] staging_accel[4];
    logic [31:0] staging_start[4];
    logic [31:0] config_mirror[64];
    logic [31:0] code_init_mirror[64];
    logic [31:0] code_rate_mirror[64];
    logic [31:0] sec_mirror[64][4];
    logic [31:0] los_mirror[64][4];
    bit los_known[64][4];
    int overruns_at_reset = 0;

    function void mirror_reset_clk();
      proj_kv_mirror = '0;
      proj_ka_mirror = '0;
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 4; k++) gain_mirror[p][k] = '0;
        staging_lo[p] = '0;
        staging_hi[p] = '0;
        staging_accel[p] = '0;
        staging_start[p] = '0;
      end
      for (int ch = 0; ch < 64; ch++) begin
        config_mirror[ch] = '0;
        code_init_mirror[ch] = '0;
        code_rate_mirror[ch] = '0;
        for (int k = 0; k < 4; k++) sec_mirror[ch][k] = '0;
      end
      overruns_at_reset = overruns_sent;
    endfunction

    function void mirror_reset_pclk();
      scratch_mirror = '0;
      hist_sel_mirror = '0;
    endfunction

    function bit slot_built(int ch);
      return (ch & 15) < slots;
    endfunction

    // a written length of 0 reads as 1 and one above 100 as 100; the reset value reads as 0
    function logic [31:0] config_read_value(logic [31:0] value);
      int length;
      length = int'(value[8:2]);
      if (length == 0) length = 1;
      if (length > 100) length = 100;
      return {16'h0, value[15:9], 7'(length), value[1:0]};
    endfunction

    function bit [99:0] secondary_of(int ch);
      return {sec_mirror[ch][3][3:0], sec_mirror[ch][2], sec_mirror[ch][1], sec_mirror[ch][0]};
    endfunction

    // expected answer to a read; known is 0 where the specification leaves the value open
    function void expect_read(logic [15:0] addr, output logic [31:0] value, output bit error, output bit known);
      int index;
      int ch;
      int part;
      trk_channel_state state;
      longint word;
      value = '0;
      error = 1'b0;
      known = 1'b1;
      if (addr[1:0] != 2'b00) begin
        error = 1'b1;
        return;
      end
      if (addr < 16'h0100) begin
        case (addr)
          REG_ID: value = ID_VALUE;
          REG_STATUS: value = 32'h0;
          REG_SCRATCH: value = scratch_mirror;
          REG_HIST_SEL: value = hist_sel_mirror & 32'h7f;
          REG_PROJ_KV: value = proj_kv_mirror & 32'hffff;
          REG_PROJ_KA: value = proj_ka_mirror & 32'hffff;
          REG_FRAMING: value = framing_errors > 65535 ? 32'hffff : 32'(framing_errors);
          REG_MEAS_DROPS: value = 32'(expected_drops() > 65535 ? 65535 : expected_drops());
          REG_PRED_COUNT: value = 32'(predictions_accepted);
          REG_CORR_SENT: value = 32'(model.counter_sum(0));
          REG_CORR_SKIPPED: value = 32'(model.counter_sum(1));
          default: error = 1'b1;
        endcase
        return;
      end
      if (addr < 16'h0180) begin
        part = (addr - 16'h0100) / 16'h20;
        index = ((addr - 16'h0100) % 16'h20) / 4;
        case (index)
          0, 1, 2, 3: value = gain_mirror[part][index] & 32'hffff;
          4: value = 32'(overruns_sent - overruns_at_reset > 65535 ? 65535 : overruns_sent - overruns_at_reset);
          5: value = 32'h0;
          default: error = 1'b1;
        endcase
        return;
      end
      if (addr >= 16'h1000 && addr < 16'h1400) begin
        ch = (addr - 16'h1000) / 16;
        index = ((addr - 16'h1000) % 16) / 4;
        known = los_known[ch][index];
        value = (index == 3) ? los_mirror[ch][index] : (los_mirror[ch][index] & 32'hffff);
        return;
      end
      if (addr < 16'h8000) begin
        error = 1'b1;
        return;
      end
      ch = (addr - 16'h8000) / 16'h200;
      index = ((addr - 16'h8000) % 16'h200) / 4;
      part = ch / 16;
      if (!slot_built(ch)) begin
        error = 1'b1;
        return;
      end
      case (index)
        CH_CONFIG: value = config_mirror[ch];
        CH_CODE_INIT: value = code_init_mirror[ch] & 32'h3fff;
        CH_CARR_RATE_LO: value = staging_lo[part];
        CH_CARR_RATE_HI: value = staging_hi[part] & 32'hffff;
        CH_CARR_ACCEL: value = staging_accel[part] & 32'hffffff;
        CH_CODE_RATE: value = code_rate_mirror[ch];
        CH_CODE_START: value = staging_start[part] & 32'hffff3fff;
        CH_SEC_CODE0, CH_SEC_CODE0 + 1, CH_SEC_CODE0 + 2: value = sec_mirror[ch][index - CH_SEC_CODE0];
        CH_SEC_CODE0 + 3: value = sec_mirror[ch][3] & 32'hf;
        CH_STATUS: value = 32'(model.channel_state(ch).status_word());
        CH_QUEUE: value = 32'(model.channel_state(ch).queue_word());
        CH_HISTORY: begin
          word = model.channel_state(ch).history_word(int'(hist_sel_mirror & 32'h7f));
          if (word < 0) known = 1'b0;
          value = 32'(word);
        end
        default: error = 1'b1;
      endcase
      if ((index == CH_STATUS || index == CH_QUEUE || index == CH_HISTORY) && !model.settled(ch)) known = 1'b0;
    endfunction

    // the specification leaves the answer to a write of a read-only register open
    function bit read_only(logic [15:0] addr);
      int index;
      if (addr == REG_ID || addr == REG_STATUS || addr == REG_FRAMING || addr == REG_MEAS_DROPS ||
          addr == REG_PRED_COUNT || addr == REG_CORR_SENT || addr == REG_CORR_SKIPPED) return 1'b1;
      if (addr >= 16'h0100 && addr < 16'h0180 && addr[1:0] == 2'b00) begin
        index = ((addr - 16'h0100) % 16'h20) / 4;
        return index == 4 || index == 5;
      end
      if (addr >= 16'h8000 && addr[1:0] == 2'b00 && slot_built((addr - 16'h8000) / 16'h200)) begin
        index = ((addr - 16'h8000) % 16'h200) / 4;
        return index == CH_STATUS || index == CH_QUEUE || index == CH_HISTORY;
      end
      return 1'b0;
    endfunction

    // while meas_ready is held low, the buffer keeps the first four records offered
    longint hold_from = -1;
    int hold_drops_before = 0;

    function int expected_drops();
      int offered;
      if (hold_from < 0) return sequence_gaps;
      offered = 0;
      for (int ch = 0; ch < 64; ch++) begin
        foreach (model.states[ch][0].expected[i]) begin
          if (model.states[ch][0].expected[i].epoch_end_sample > hold_from) offered++;
        end
      end
      return hold_drops_before + (offered > 4 ? offered - 4 : 0);
    endfunction

    function bit is_pclk_register(logic [15:0] addr);
      return addr == REG_ID || addr == REG_STATUS || addr == REG_SCRATCH || addr == REG_HIST_SEL;
    endfunction

    task reg_read(logic [15:0] addr, output logic [31:0] value);
      apb_result_t result;
      logic [31:0] want;
      logic [31:0] want_before;
      bit want_error;
      bit known;
      bit known_before;
      expect_read(addr, want_before, want_error, known_before);
      apb_access(1'b0, addr, 32'h0, result);
      value = result.data;
      expect_read(addr, want, want_error, known);
      if (result.aborted) return;
      if (is_pclk_register(addr) && result.waits != 0) fail($sformatf("read of 0x%04h: apb_pready came after %0d wait cycles", addr, result.waits));
      if (result.error != want_error) begin
        fail($sformatf("read of 0x%04h: apb_pslverr %0b, expected %0b", addr, result.error, want_error));
      end else if (want_error && result.data !== 32'h0 && !is_pclk_register(addr & 16'hfffc)) begin
        value = result.data;
      end else if (!want_error && known && known_before && result.data !== want && result.data !== want_before) begin
        fail($sformatf("read of 0x%04h: 0x%08h, expected 0x%08h", addr, result.data, want));
      end
    endtask

    task reg_check(logic [15:0] addr);
      logic [31:0] value;
      reg_read(addr, value);
    endtask

    // a write changes the mirror and, for channel registers, the model at the current sample time
    task reg_write(logic [15:0] addr, logic [31:0] value);
      apb_result_t result;
      logic [31:0] want;
      bit want_error;
      bit known;
      expect_read(addr, want, want_error, known);
      apb_access(1'b1, addr, value, result);
      if (result.aborted) return;
      if (is_pclk_register(addr) && result.waits != 0) fail($sformatf("write of 0x%04h: apb_pready came after %0d wait cycles", addr, result.waits));
      if (!read_only(addr)) begin
        if (result.error && !want_error) fail($sformatf("write of 0x%04h: unexpected apb_pslverr", addr));
        if (!result.error && want_error) fail($sformatf("write of 0x%04h: apb_pslverr expected", addr));
      end
      if (!result.error && !want_error) mirror_write(addr, value);
    endtask

    function void mirror_write(logic [15:0] addr, logic [31:0] value);
      int ch;
      int part;
      int index;
      trk_write_event w;
      case (addr)
        REG_SCRATCH: scratch_mirror = value;
        REG_HIST_SEL: hist_sel_mirror = value & 32'h7f;
        REG_PROJ_KV: begin
          proj_kv_mirror = value & 32'hffff;
          model.set_projection_gains(proj_kv_mirror, proj_ka_mirror);
        end
        REG_PROJ_KA: begin
          proj_ka_mirror = value & 32'hffff;
          model.set_projection_gains(proj_kv_mirror, proj_ka_mirror);
        end
        default: ;
      endcase
      if (addr >= 16'h0100 && addr < 16'h0180) begin
        part = (addr - 16'h0100) / 16'h20;
        index = ((addr - 16'h0100) % 16'h20) / 4;
        if (index < 4) begin
          gain_mirror[part][index] = value & 32'hffff;
          model.set_gains(part, longint'(gain_mirror[part][0]) | (longint'(gain_mirror[part][1]) << 16) |
                                (longint'(gain_mirror[part][2]) << 32) | (longint'(gain_mirror[part][3]) << 48));
        end
      end
      if (addr >= 16'h1000 && addr < 16'h1400) begin
        ch = (addr - 16'h1000) / 16;
        index = ((addr - 16'h1000) % 16) / 4;
        los_mirror[ch][index] = value;
        los_known[ch][index] = 1'b1;
        model.set_los(ch, index, index == 3 ? sext(longint'(value), 32) : sext(longint'(value), 16));
      end
      if (addr < 16'h8000) return;
      ch = (addr - 16'h8000) / 16'h200;
      index = ((addr - 16'h8000) % 16'h200) / 4;
      part = ch / 16;
      case (index)
        CH_CONFIG: begin
          config_mirror[ch] = config_read_value(value);
          w = new();
          w.kind = EVENT_CONFIG;
          w.aimed = 1'b0;
          w.config_word = int'(value & 32'hffff);
          w.code_init = int'(code_init_mirror[ch]);
          w.base_rate = longint'(code_rate_mirror[ch]);
          w.secondary = secondary_of(ch);
          w.carrier_rate = (longint'(staging_hi[part] & 32'hffff) << 32) | longint'(staging_lo[part]);
          w.carrier_accel = longint'(staging_accel[part] & 32'hffffff);
          w.code_start = longint'(staging_start[part]);
          model.add_event(ch, w);
        end
        CH_CODE_INIT: code_init_mirror[ch] = value & 32'h3fff;
        CH_CARR_RATE_LO: staging_lo[part] = value;
        CH_CARR_RATE_HI: begin
          staging_hi[part] = value & 32'hffff;
          w = new();
          w.kind = EVENT_CARRIER_RATE;
          w.aimed = aim_next_write;
          w.value = (longint'(staging_hi[part]) << 32) | longint'(staging_lo[part]);
          model.add_event(ch, w);
        end
        CH_CARR_ACCEL: begin
          staging_accel[part] = value & 32'hffffff;
          w = new();
          w.kind = EVENT_CARRIER_ACCEL;
          w.aimed = 1'b0;
          w.value = longint'(staging_accel[part]);
          model.add_event(ch, w);
        end
        CH_CODE_RATE: begin
          code_rate_mirror[ch] = value;
          w = new();
          w.kind = EVENT_CODE_RATE;
          w.aimed = 1'b0;
          w.value = longint'(value);
          model.add_event(ch, w);
        end
        CH_CODE_START: staging_start[part] = value & 32'hffff3fff;
        CH_SEC_CODE0, CH_SEC_CODE0 + 1, CH_SEC_CODE0 + 2, CH_SEC_CODE0 + 3: sec_mirror[ch][index - CH_SEC_CODE0] = value;
        default: ;
      endcase
    endfunction

    bit aim_next_write = 1'b0;

    // sample pauses around writes that must land between two known samples

    task samples_pause();
      sample_hold++;
      clk_wait(4);
    endtask

    task samples_resume();
      clk_wait(160);
      sample_hold--;
    endtask

    // channel set-up

    typedef struct {
      bit enable;
      bit system;
      int coherent;
      int sec_start;
      bit [99:0] secondary;
      int code_init;
      longint code_rate;
      longint carrier_rate;
      longint carrier_accel;
      int start_chip;
      int start_fraction;
    } channel_config_t;

    function channel_config_t random_config(longint code_rate);
      channel_config_t c;
      c.enable = 1'b1;
      c.system = rand64() & 1;
      c.coherent = 1;
      c.sec_start = int'(rand_range(0, 99));
      c.secondary = {rand64(), rand64()};
      c.code_init = int'(rand_range(1, 16383));
      c.code_rate = code_rate;
      c.carrier_rate = rand_range(-DOPPLER_5KHZ, DOPPLER_5KHZ);
      c.carrier_accel = rand_range(-ACCEL_100G, ACCEL_100G);
      c.start_chip = int'(rand_range(0, 10229));
      c.start_fraction = int'(rand_range(0, 65535));
      return c;
    endfunction

    function logic [31:0] config_word(channel_config_t c);
      return {16'h0, 7'(c.sec_start), 7'(c.coherent), c.system, c.enable};
    endfunction

    // every register of a configuration but CONFIG itself
    task stage_config(int ch, channel_config_t c);
      logic [31:0] word;
      int part;
      part = ch / 16;
      if (code_init_mirror[ch] != (c.code_init & 32'h3fff)) reg_write(channel_reg(ch, CH_CODE_INIT), 32'(c.code_init));
      if (code_rate_mirror[ch] != c.code_rate[31:0]) reg_write(channel_reg(ch, CH_CODE_RATE), c.code_rate[31:0]);
      for (int k = 0; k < 4; k++) begin
        word = (k == 3) ? {28'h0, c.secondary[99:96]} : c.secondary[k * 32 +: 32];
        if (sec_mirror[ch][k] != word) reg_write(channel_reg(ch, CH_SEC_CODE0 + k), word);
      end
      reg_write(channel_reg(ch, CH_CARR_RATE_LO), c.carrier_rate[31:0]);
      reg_write(channel_reg(ch, CH_CARR_RATE_HI), {16'h0, c.carrier_rate[47:32]});
      reg_write(channel_reg(ch, CH_CARR_ACCEL), {8'h0, c.carrier_accel[23:0]});
      reg_write(channel_reg(ch, CH_CODE_START), {16'(c.start_fraction), 2'b00, 14'(c.start_chip)});
    endtask

    task configure(int ch, channel_config_t c);
      stage_config(ch, c);
      reg_write(channel_reg(ch, CH_CONFIG), config_word(c));
      if (debug) $display("channel %0d configured: rate %0d accel %0d (0x%06h) chip %0d code rate 0x%08h",
                          ch, c.carrier_rate, c.carrier_accel, c.carrier_accel[23:0], c.start_chip, c.code_rate[31:0]);
    endtask

    task set_gains(int part, int k1, int k2, int k3, int kd);
      reg_write(part_reg(part, 0), 32'(k1));
      reg_write(part_reg(part, 1), 32'(k2));
      reg_write(part_reg(part, 2), 32'(k3));
      reg_write(part_reg(part, 3), 32'(kd));
    endtask

    task set_los(int ch, int ux, int uy, int uz, int range_rate);
      reg_write(los_reg(ch, 0), 32'(ux) & 32'hffff);
      reg_write(los_reg(ch, 1), 32'(uy) & 32'hffff);
      reg_write(los_reg(ch, 2), 32'(uz) & 32'hffff);
      reg_write(los_reg(ch, 3), 32'(range_rate));
    endtask

    task random_los(int ch);
      real x;
      real y;
      real z;
      real norm;
      x = real'(rand_range(-1000, 1000));
      y = real'(rand_range(-1000, 1000));
      z = real'(rand_range(-1000, 1000));
      norm = $sqrt(x * x + y * y + z * z) + 1.0;
      set_los(ch, int'(32767.0 * x / norm), int'(32767.0 * y / norm), int'(32767.0 * z / norm), int'(rand_range(-800000, 800000)));
    endtask

    // samples until the end of the channel's current epoch, from the model
    function longint samples_to_epoch(int ch);
      trk_channel_state s;
      longint remaining;
      s = model.channel_state(ch);
      if (!s.enable || s.code_rate == 0) return 64'h7fff_ffff;
      remaining = (longint'(CODE_LENGTH - s.chip) << 32) - s.code_phase;
      return (remaining + s.code_rate - 1) / s.code_rate - (samples_sent - s.position);
    endfunction

    function bit quiet(int ch, longint margin);
      trk_channel_state s;
      s = model.channel_state(ch);
      if (!s.enable) return 1'b1;
      if (s.waiting) return 1'b0;
      if (cycle - last_sample_cycle > 600 && samples_sent == s.position) return 1'b1;
      if (samples_to_epoch(ch) < margin) return 1'b0;
      if (s.history_written > 0 && samples_sent < s.load_at + margin) return 1'b0;
      return 1'b1;
    endfunction

    // a wait on a channel that the model no longer follows would never end
    task followed(int ch);
      if (model.lost[ch]) begin
        fail($sformatf("the run needs channel %0d, which differed from the model", ch));
        finish_run();
      end
    endtask

    task wait_quiet(int ch, longint margin);
      int guard;
      guard = 0;
      followed(ch);
      while (!quiet(ch, margin)) begin
        followed(ch);
        clk_wait(16);
        guard++;
        if (guard > 100000) begin
          fail($sformatf("channel %0d never became quiet", ch));
          return;
        end
      end
    endtask

    task wait_samples(longint count);
      longint target;
      target = samples_sent + count;
      while (samples_sent < target) clk_wait(64);
    endtask

    task wait_sample_time(longint t);
      while (samples_sent < t) clk_wait(4);
    endtask

    task read_channel_state(int ch);
      wait_quiet(ch, 300);
      reg_check(channel_reg(ch, CH_STATUS));
      wait_quiet(ch, 300);
      reg_check(channel_reg(ch, CH_QUEUE));
    endtask

    task read_history(int ch, int age);
      if (hist_sel_mirror != age) reg_write(REG_HIST_SEL, 32'(age));
      wait_quiet(ch, 300);
      reg_check(channel_reg(ch, CH_HISTORY));
    endtask

    // resets

    task start_run(string name, real limit_ns);
      test_name = name;
      watchdog_ns = limit_ns;
      sample_cycle = new[SAMPLE_CYCLE_RING];
      for (int ch = 0; ch < 64; ch++) begin
        for (int k = 0; k < 4; k++) los_known[ch][k] = 1'b0;
      end
      reset_both();
      discover_slots();
    endtask

    // the built slots answer CONFIG reads, the others end them with pslverr
    task discover_slots();
      apb_result_t result;
      bit built[4][16];
      for (int p = 0; p < 4; p++) begin
        for (int slot = 0; slot < 16; slot++) begin
          apb_access(1'b0, channel_reg(p * 16 + slot, CH_CONFIG), 32'h0, result);
          built[p][slot] = !result.error;
          if (!result.error && result.data !== 32'h0) fail($sformatf("CONFIG of channel %0d reads 0x%08h after reset", p * 16 + slot, result.data));
        end
      end
      slots = 0;
      while (slots < 16 && built[0][slots]) slots++;
      for (int p = 0; p < 4; p++) begin
        for (int slot = 0; slot < 16; slot++) begin
          if (built[p][slot] != (slot < slots)) fail($sformatf("partition %0d slot %0d built %0b, unlike slot %0d of partition 0", p, slot, built[p][slot], slot));
        end
      end
      if (slots == 0 || slots % 4 != 0) begin
        fail($sformatf("%0d slots answer in each partition, not a whole number of lanes", slots));
        finish_run();
      end
      lanes = slots / 4;
      $display("%0d lanes, %0d channels in each partition", lanes, slots);
    endtask

    task clear_state_after_clk_reset();
      partition_reads = 0;
      model = new();
      model.debug = debug;
      mirror_reset_clk();
      pred_reset();
      meas_reset();
      samples_restart();
      stream_on = 1'b0;
      stream_gap_from = -1;
      stream_gap_to = -1;
      for (int ch = 0; ch < 64; ch++) begin
        delta_low[ch] = -1000000;
        delta_high[ch] = 1000000;
      end
    endtask

    task reset_both();
      sample_mode = 0;
      rst_n = 1'b0;
      -> resets_changed;
      prst_n = 1'b0;
      -> resets_changed;
      clk_wait(3);
      checks_armed = 1'b1;
      clear_state_after_clk_reset();
      mirror_reset_pclk();
      pclk_wait(4);
      #1.3;
      prst_n = 1'b1;
      -> resets_changed;
      clk_wait(2);
      #(clk_period * 0.55);
      rst_n = 1'b1;
      -> resets_changed;
      release_cycle = cycle;
      pclk_wait(4);
      wait_clk_released();
    endtask

    // STATUS[0] reads 1 until the pclk domain has seen the release
    task wait_clk_released();
      apb_result_t result;
      int polls;
      polls = 0;
      do begin
        apb_access(1'b0, REG_STATUS, 32'h0, result);
        polls++;
        if (result.error || result.waits != 0) fail($sformatf("STATUS read: apb_pslverr %0b after %0d waits", result.error, result.waits));
        if (polls > 12) begin
          fail("STATUS[0] still 1 twelve reads after rst_n was released");
          return;
        end
      end while (result.data[0] !== 1'b0);
      if (result.data !== 32'h0) fail($sformatf("STATUS reads 0x%08h after the release", result.data));
    endtask

    // end of run

    task drain(int cycles);
      sample_hold++;
      clk_wait(cycles);
      sample_hold--;
    endtask

    // the projection may still be working through reports, so its counters are read until they settle
    task counter_settles(logic [15:0] addr);
      apb_result_t result;
      logic [31:0] want;
      bit want_error;
      bit known;
      for (int attempt = 0; attempt < 40; attempt++) begin
        apb_access(1'b0, addr, 32'h0, result);
        expect_read(addr, want, want_error, known);
        if (!result.error && result.data === want) return;
        clk_wait(1000);
      end
      fail($sformatf("read of 0x%04h: 0x%08h pslverr %0b, expected 0x%08h after 40000 cycles", addr, result.data, result.error, want));
    endtask

    task check_counters();
      reg_check(REG_FRAMING);
      reg_check(REG_MEAS_DROPS);
      reg_check(REG_PRED_COUNT);
      counter_settles(REG_CORR_SENT);
      counter_settles(REG_CORR_SKIPPED);
      for (int p = 0; p < 4; p++) begin
        reg_check(part_reg(p, 4));
        reg_check(part_reg(p, 5));
      end
    endtask

    // every record up to the end of sampling has arrived or is a counted drop
    task check_accounting();
      int outstanding;
      outstanding = model.pending_records(samples_sent + 1);
      if (model.waiting_channels() > 0) fail($sformatf("%0d channels still wait for a measurement that never came", model.waiting_channels()));
      if (outstanding + model.missing_records != sequence_gaps) begin
        fail($sformatf("%0d records expected but not received, %0d skipped, but the sequence numbers show %0d drops",
                       outstanding, model.missing_records, sequence_gaps));
      end
    endtask

    // cycles from one dump to a later one in the same partition, from the pin cycles of their
    // last samples. A lane visits slot (cycle mod 4), so only the ring's phase is unknown. The
    // range holds only where neither sample overran the one before it.
    function bit dump_spread(seen_t later, seen_t earlier, output longint low, output longint high);
      longint pin_later;
      longint pin_earlier;
      longint spread;
      low = 64'sh7fff_ffff;
      high = -64'sh7fff_ffff;
      if (later.time_stamp < 2 || earlier.time_stamp < 2) return 1'b0;
      pin_later = sample_presented(later.time_stamp - 1);
      pin_earlier = sample_presented(earlier.time_stamp - 1);
      if (pin_later - sample_presented(later.time_stamp - 2) < 4) return 1'b0;
      if (pin_earlier - sample_presented(earlier.time_stamp - 2) < 4) return 1'b0;
      for (int ring = 0; ring < 4; ring++) begin
        spread = pin_later - pin_earlier + ((longint'(later.channel + ring) - pin_later) & 3) -
                 ((longint'(earlier.channel + ring) - pin_earlier) & 3);
        if (spread < low) low = spread;
        if (spread > high) high = spread;
      end
      return 1'b1;
    endfunction

    // queued against the epochs that were pending at the dump, per partition
    task check_queued();
      longint dump_i;
      longint dump_j;
      longint low;
      longint high;
      bit must;
      bit may;
      int pending_channel;
      longint pending_low;
      longint pending_high;
      foreach (seen[i]) begin
        if (seen[i].raced) continue;
        if (seen[i].time_stamp < 1) continue;
        dump_i = sample_presented(seen[i].time_stamp - 1);
        must = 1'b0;
        may = 1'b0;

        // an epoch that dumps surely after another's dump and before that one's load is queued
        pending_channel = -1;
        foreach (seen[j]) begin
          if (j == i || seen[j].channel / 16 != seen[i].channel / 16 || seen[j].raced || seen[j].latency >= 255) continue;
          if (!dump_spread(seen[i], seen[j], low, high)) continue;
          if (low > 0 && high < seen[j].latency) begin
            pending_channel = j;
            pending_low = low;
            pending_high = high;
          end
        end
        if (pending_channel >= 0 && !seen[i].queued) begin
          fail($sformatf("channel %0d epoch %0d: queued is 0 although it dumped %0d to %0d cycles after channel %0d, whose load came %0d cycles after its dump",
                         seen[i].channel, seen[i].epoch, pending_low, pending_high, seen[pending_channel].channel,
                         seen[pending_channel].latency));
        end

        foreach (seen[j]) begin
          if (j == i || seen[j].channel / 16 != seen[i].channel / 16) continue;
          dump_j = sample_presented(seen[j].time_stamp - 1);
          if (seen[j].time_stamp == seen[i].time_stamp && (seen[j].channel & 3) == (seen[i].channel & 3)) begin
            if (seen[j].channel < seen[i].channel) must = 1'b1;
            continue;
          end
          if (!seen[j].raced && seen[j].latency < 255 && dump_j + 6 < dump_i && dump_i + 6 < dump_j + seen[j].latency) must = 1'b1;
        end
        foreach (model.epoch_log_time[seen[i].channel / 16][k]) begin
          longint t;
          t = model.epoch_log_time[seen[i].channel / 16][k];
          if (model.epoch_log_channel[seen[i].channel / 16][k] == seen[i].channel && t == seen[i].time_stamp) continue;
          if (t < 1) continue;
          dump_j = sample_presented(t - 1);
          if (dump_j <= dump_i + 6 && dump_i <= dump_j + 560) may = 1'b1;
        end
        if (must && !seen[i].queued) fail($sformatf("channel %0d epoch %0d: queued is 0 although another epoch of its partition was pending", seen[i].channel, seen[i].epoch));
        if (!may && seen[i].queued) fail($sformatf("channel %0d epoch %0d: queued is 1 with no other epoch of its partition near", seen[i].channel, seen[i].epoch));
      end
    endtask

    task finish_run();
      if (model != null) begin
        while (model.errors.size() > 0) fail({"model: ", model.errors.pop_front()});
      end
      if (records_checked == 0) fail("no measurement record was checked");
      if (worst_unqueued_latency >= 0) $display("FIGURE nco_load_cycles %0d", worst_unqueued_latency);
      $display("run %s: %0d records checked, %0d cycles, %0d samples", test_name, records_checked, cycle, samples_sent);
      if (failures > 0) $display("BENCH FAIL");
      else $display("BENCH PASS");
      $finish;
    endtask

    // shared set-ups

    function int channel_at(int part, int k);
      return part * 16 + (k % slots);
    endfunction

    function channel_config_t fast_config(int start_chip);
      channel_config_t c;
      c = random_config(FAST_RATE);
      c.start_chip = start_chip;
      return c;
    endfunction

    // writes reach the lanes some cycles after their APB transfers end
    task start_samples(int mode);
      clk_wait(200);
      samples_restart();
      sample_mode = mode;
    endtask

    task sample_rate_figure();
      longint first[64];
      longint last[64];
      real rate;
      real worst;
      int channels;
      for (int ch = 0; ch < 64; ch++) begin
        first[ch] = -1;
        last[ch] = -1;
      end
      foreach (seen[i]) begin
        if (first[seen[i].channel] < 0) first[seen[i].channel] = seen[i].time_stamp;
        last[seen[i].channel] = seen[i].time_stamp;
      end
      worst = 1.0e9;
      channels = 0;
      for (int ch = 0; ch < 64; ch++) begin
        if (!slot_built(ch)) continue;
        if (last[ch] <= first[ch]) begin
          fail($sformatf("channel %0d delivered fewer than two measurements", ch));
          continue;
        end
        rate = real'(last[ch] - first[ch]) * 1000.0 /
               (real'(sample_presented(last[ch] - 1) - sample_presented(first[ch] - 1)) * clk_period);
        if (rate < worst) worst = rate;
        channels++;
      end
      $display("FIGURE sample_rate_msps %0.4f", worst);
      $display("sample rate over %0d channels, slowest %0.4f MS/s", channels, worst);
    endtask

    // end-of-run checks shared by every run
    task close_run(int drain_cycles);
      drain(drain_cycles);
      sample_hold++;
      check_accounting();
      check_queued();
      check_counters();
      sample_hold--;
    endtask

    // power virus: every channel at 5 kHz and 100 g on full-scale random samples. The fast
    // code rate gives every channel two full epochs and a third that shows the acceleration
    // applied by its first correction in a short run.

    task test_workload();
      channel_config_t c;
      int index;
      int ch;
      int over_range[3] = '{16383, 10230, 10235};
      start_run("workload", 2.0e6);
      reg_write(REG_PROJ_KV, 32'h3000);
      reg_write(REG_PROJ_KA, 32'h0200);
      for (int p = 0; p < 4; p++) set_gains(p, 'h0400, 'h0040, 'h0001, 'h0100);
      index = 0;
      for (int k = 0; k < slots; k++) begin
        for (int p = 0; p < 4; p++) begin
          ch = channel_at(p, k);
          random_los(ch);
          c = random_config(FAST_RATE);
          c.carrier_rate = index[0] ? -DOPPLER_5KHZ : DOPPLER_5KHZ;
          c.carrier_accel = index[1] ? -ACCEL_100G : ACCEL_100G;
          c.start_chip = CODE_LENGTH - 1 - 12 * (index + 1);

          // partitions 2 and 3 dump their slots together, and start chips above 10229 read as 0
          if (p >= 2) c.start_chip = CODE_LENGTH - 1 - 12 * (p + 1);
          if (p < 3 && k == slots - 1) c.start_chip = over_range[p];
          configure(ch, c);
          reg_write(channel_reg(ch, CH_CARR_ACCEL), {8'h0, c.carrier_accel[23:0]});
          index++;
        end
      end
      stream_start(8184, 65472 + 12000, 0);
      start_samples(1);

      // the power window opens with the first sample, which every channel takes
      while (samples_sent == 0) clk_wait(1);
      virus_start_ns = $realtime;
      while (samples_sent + 3000 < 3 * 11367 + 14 * 4 * slots + 400) begin
        read_channel_state(channel_at(int'(rand_range(0, 3)), int'(rand_range(0, slots - 1))));
        wait_samples(3000);
      end
      wait_sample_time(3 * 11367 + 14 * 4 * slots + 400);
      close_run(3000);
      sample_rate_figure();
      virus_window_check();
    endtask

    // Every epoch report in the power window must come back as a correction for the epoch two
    // ahead, so that the projection runs back to back through each burst of reports. The count
    // of reports is taken from the records at the port, one for each epoch of each channel.
    real virus_start_ns = -1.0;

    task virus_window_check();
      apb_result_t result;
      int last_epoch[64];
      int reports;
      int aided[$];
      int unaided[$];
      int first_unaided;
      int rounds;
      $display("FIGURE virus_start_ns %0d", longint'(virus_start_ns));

      for (int ch = 0; ch < 64; ch++) last_epoch[ch] = -1;
      first_unaided = -1;
      foreach (seen[i]) begin
        if (seen[i].epoch > last_epoch[seen[i].channel]) last_epoch[seen[i].channel] = seen[i].epoch;
        if (seen[i].epoch < 2) continue;
        while (aided.size() <= seen[i].epoch - 2) begin
          aided.push_back(0);
          unaided.push_back(0);
        end
        if (seen[i].aided) aided[seen[i].epoch - 2]++;
        else begin
          unaided[seen[i].epoch - 2]++;
          if (first_unaided < 0) first_unaided = i;
        end
      end
      reports = 0;
      rounds = 1000;
      for (int ch = 0; ch < 64; ch++) begin
        if (!slot_built(ch)) continue;
        if (!model.channel_state(ch).enable) fail($sformatf("power window: channel %0d is not enabled at the end of the run", ch));
        reports += last_epoch[ch] + 1;
        if (last_epoch[ch] + 1 < rounds) rounds = last_epoch[ch] + 1;
      end
      if (rounds < 3) fail($sformatf("power window: a channel completed only %0d epochs, too few to show its aiding", rounds));

      apb_access(1'b0, REG_CORR_SKIPPED, 32'h0, result);
      if (result.error || result.data !== 32'h0) begin
        fail($sformatf("power window: CORR_SKIPPED reads %0d (pslverr %0b), so the projection left epoch reports without a correction",
                       result.data, result.error));
      end
      apb_access(1'b0, REG_CORR_SENT, 32'h0, result);
      if (result.error || result.data !== 32'(reports)) begin
        fail($sformatf("power window: CORR_SENT reads %0d (pslverr %0b) after %0d epoch reports, expected one correction for each",
                       result.data, result.error, reports));
      end
      foreach (aided[e]) begin
        $display("power window: epoch %0d aided on %0d channels, not aided on %0d", e + 2, aided[e], unaided[e]);
      end
      if (first_unaided >= 0) begin
        fail($sformatf("power window: channel %0d epoch %0d was not aided, so the projection did not keep up with the reports",
                       seen[first_unaided].channel, seen[first_unaided].epoch));
      end
    endtask

    // rst_n alone with records queued, a prediction half sent and a read in flight,
    // then prst_n alone with partition reads in flight while tracking goes on

    function bit reset_answer_ok(apb_result_t result);
      return result.error && result.data === 32'h0;
    endfunction

    task access_in_clk_reset(bit write, logic [15:0] addr);
      apb_result_t result;
      apb_access(write, addr, 32'h1234_5678, result);
      if (!reset_answer_ok(result)) fail($sformatf("%s of 0x%04h in rst_n: pslverr %0b data 0x%08h, expected pslverr and 0",
                                                 write ? "write" : "read", addr, result.error, result.data));
      if (result.waits > 2) fail($sformatf("%s of 0x%04h in rst_n stalled %0d cycles", write ? "write" : "read", addr, result.waits));
    endtask

    task pclk_register_check(logic [15:0] addr, logic [31:0] value);
      apb_result_t result;
      apb_access(1'b0, addr, 32'h0, result);
      if (result.error || result.waits != 0 || result.data !== value) begin
        fail($sformatf("read of 0x%04h: 0x%08h pslverr %0b after %0d waits, expected 0x%08h at once",
                       addr, result.data, result.error, result.waits, value));
      end
    endtask

    int resets_channels[$];

    task resets_setup();
      reg_write(REG_PROJ_KV, 32'h2000);
      reg_write(REG_PROJ_KA, 32'h0100);
      for (int p = 0; p < 4; p++) set_gains(p, 'h0800, 'h0080, 'h0002, 'h0080);
      foreach (resets_channels[i]) begin
        random_los(resets_channels[i]);
        configure(resets_channels[i], fast_config(int'(rand_range(9950, 10200))));
      end
    endtask

    // every slot of a partition on one code phase
    task same_phase(int part, int start_chip);
      channel_config_t same;
      channel_config_t c;
      same = fast_config(start_chip);
      same.carrier_accel = 0;
      for (int k = 0; k < slots; k++) begin
        c = same;
        c.code_init = int'(rand_range(1, 16383));
        c.secondary = {rand64(), rand64()};
        random_los(channel_at(part, k));
        configure(channel_at(part, k), c);
      end
    endtask

    // prst_n while a read of K1 waits behind a burst of partition 1 records; the
    // first read after the release must answer with K2, never with the old K1
    task prst_attempt(int attempt);
      apb_result_t result;
      apb_result_t flight;
      if (debug) $display("%0.1f ns: prst_n attempt %0d at sample %0d", $realtime, attempt, samples_sent);
      apb_start(1'b0, part_reg(1, 0), 32'h0);
      pclk_wait(1 + attempt % 4);
      #1.0;
      prst_n = 1'b0;
      -> resets_changed;
      apb_abort = 1'b1;
      apb_finish(flight);
      mirror_reset_pclk();
      pclk_wait(3);
      #1.0;
      prst_n = 1'b1;
      -> resets_changed;
      apb_access(1'b0, part_reg(1, 1), 32'h0, result);
      if (result.error || result.data !== (gain_mirror[1][1] & 32'hffff)) begin
        fail($sformatf("first read after prst_n (attempt %0d): 0x%08h pslverr %0b, expected K2 0x%08h",
                       attempt, result.data, result.error, gain_mirror[1][1]));
      end
      reg_check(part_reg(1, 0));
    endtask

    task test_resets();
      apb_result_t result;
      apb_result_t flight;
      int aided;
      int ch;
      longint burst_at;
      channel_config_t c;

      start_run("resets", 3.0e6);
      for (int p = 0; p < 4; p++) begin
        resets_channels.push_back(channel_at(p, 0));
        if (slots > 1) resets_channels.push_back(channel_at(p, slots - 1));
      end
      resets_setup();
      stream_start(8184, 65472 + 12000, 0);
      meas_mode = 2;
      start_samples(1);
      wait_samples(1200);

      // the first measurements wait in the output buffer; a prediction is half sent
      stream_on = 1'b0;
      while (pred_beats.size() > 0) clk_wait(1);
      pred_push_record(longint'(samples_sent + 200000), 1, 2, 3, 4, 5, 6);
      void'(pred_beats.pop_back());
      while (pred_beats.size() > 0) clk_wait(1);
      clk_wait(2);
      if (frame_index != 2) fail("the half prediction record was not taken");
      apb_start(1'b0, channel_reg(resets_channels[0], CH_STATUS), 32'h0);
      pclk_wait(2);
      @(posedge vif.clk);
      #(clk_period * 0.3);
      rst_n = 1'b0;
      -> resets_changed;
      sample_mode = 0;

      // the read in flight ends with pslverr or with its data
      apb_finish(flight);
      if (flight.error && flight.data !== 32'h0) fail($sformatf("read ended by rst_n returned 0x%08h with pslverr", flight.data));
      clear_state_after_clk_reset();
      pclk_wait(3);
      access_in_clk_reset(1'b0, part_reg(0, 0));
      access_in_clk_reset(1'b1, REG_PROJ_KV);
      access_in_clk_reset(1'b0, channel_reg(resets_channels[1], CH_CONFIG));
      access_in_clk_reset(1'b0, los_reg(5, 3));
      access_in_clk_reset(1'b1, channel_reg(resets_channels[2], CH_CONFIG));
      access_in_clk_reset(1'b0, REG_PRED_COUNT);
      pclk_register_check(REG_STATUS, 32'h1);
      pclk_register_check(REG_ID, ID_VALUE);
      reg_write(REG_SCRATCH, 32'hC0FF_EE11);
      pclk_register_check(REG_SCRATCH, 32'hC0FF_EE11);
      pclk_wait(40);

      // release, with a beat offered from the first cycle and bad records after the first good one
      @(posedge vif.clk);
      #(clk_period * 0.3);
      rst_n = 1'b1;
      -> resets_changed;
      release_cycle = cycle;
      pred_push_record(0, 100, -200, 300, 1000, -2000, 3000);
      pred_push_record(7, 7, 7, 7, 7, 7, 7);
      void'(pred_beats.pop_back());
      pred_beats[pred_beats.size() - 1].last = 1'b1;
      pred_push_record(8184, -100, 200, -300, -1000, 2000, -3000);
      pred_push_record(9, 9, 9, 9, 9, 9, 9);
      pred_beats[pred_beats.size() - 1].last = 1'b0;
      pred_beats.push_back('{data: 64'h1111_2222_3333_4444, last: 1'b1});
      pred_push_record(16368, 150, 250, 350, 1500, 2500, 3500);
      pred_beats.push_back('{data: 64'h5555_6666_7777_8888, last: 1'b1});
      pred_push_record(24552, -150, -250, -350, -1500, -2500, -3500);
      apb_access(1'b0, REG_PROJ_KA, 32'h0, result);
      if (!(reset_answer_ok(result) || (!result.error && result.data === 32'h0))) begin
        fail($sformatf("first read after rst_n: pslverr %0b data 0x%08h", result.error, result.data));
      end
      wait_clk_released();
      reg_write(REG_PROJ_KV, 32'h2400);
      reg_check(REG_PROJ_KV);
      clk_wait(100);
      if (framing_errors != 3) fail($sformatf("bench framing count %0d after the three bad records", framing_errors));
      check_counters();
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 4; k++) reg_check(part_reg(p, k));
      end
      foreach (resets_channels[i]) begin
        reg_check(channel_reg(resets_channels[i], CH_CONFIG));
        reg_check(channel_reg(resets_channels[i], CH_STATUS));
        reg_check(channel_reg(resets_channels[i], CH_CODE_RATE));
      end
      reg_check(channel_reg(0, CH_CARR_RATE_LO));
      reg_check(channel_reg(0, CH_CODE_START));

      // tracking restarts: partitions 0 and 1 run every slot on one code phase, so that their
      // epochs meet in the loop unit, and partitions 2 and 3 take rate writes timed against it
      reg_write(REG_PROJ_KA, 32'h0000);
      set_gains(0, 0, 0, 0, 0);
      set_gains(1, 'h0011, 'h0022, 0, 0);
      set_gains(2, 'h2800, 'h0280, 'h0004, 'h0100);
      set_gains(3, 'h3000, 'h0300, 'h0004, 'h0100);
      same_phase(0, 10229 - 90);
      same_phase(1, 10229 - 8550);
      racers = {};
      for (int k = 0; k < 2 * slots; k++) begin
        ch = channel_at(2 + k % 2, k / 2);
        c = fast_config(10229 - 900 * (k + 1));
        c.carrier_accel = 0;
        random_los(ch);
        configure(ch, c);
        racers.push_back(ch);
      end
      meas_mode = 1;
      stream_start(8184, 65472 + 12000, 32736);
      start_samples(1);
      rate_write_races();
      code_rate_write(channel_at(3, 2));
      rewrite_races(3);

      // prst_n alone while partition 1 sends a burst of records
      reg_write(REG_SCRATCH, 32'h5A5A_C3C3);
      reg_write(REG_HIST_SEL, 32'h5);
      burst_at = samples_sent + samples_to_epoch(channel_at(1, 0));
      wait_sample_time(burst_at - 12);
      for (int attempt = 0; attempt < 6; attempt++) begin
        prst_attempt(attempt);
        if (attempt == 0) begin
          reg_check(REG_SCRATCH);
          reg_check(REG_HIST_SEL);
          reg_check(REG_STATUS);
          reg_check(REG_ID);
        end
      end

      // a write that overlaps prst_n takes effect once or not at all
      reg_write(los_reg(15, 0), 32'h0000_1357);
      apb_start(1'b1, los_reg(15, 0), 32'h0000_2468);
      pclk_wait(2);
      #1.0;
      prst_n = 1'b0;
      -> resets_changed;
      apb_abort = 1'b1;
      apb_finish(flight);
      pclk_wait(3);
      #1.0;
      prst_n = 1'b1;
      -> resets_changed;
      apb_access(1'b0, los_reg(15, 0), 32'h0, result);
      if (result.error || (result.data !== 32'h1357 && result.data !== 32'h2468)) begin
        fail($sformatf("line-of-sight word written across prst_n reads 0x%08h pslverr %0b", result.data, result.error));
      end
      los_mirror[15][0] = result.data;

      read_channel_state(channel_at(1, 0));
      wait_sample_time(rewrite_end > 23400 ? rewrite_end : 23400);
      aided = 0;
      foreach (seen[i]) if (seen[i].aided) aided++;
      if (seen.size() == 0 || seen[0].seq_number != 0) fail("the first record after rst_n does not carry sequence 0");
      if (aided == 0) fail("no record after rst_n was aided by the predictions sent around the reset");
      close_run(2000);
      check_bursts();
      check_races();
      load_port_races();
      test_mode_checks();
    endtask

    // test_mode rises and falls while every clock is low, so the clock roots see no edge
    // and the sample offered meanwhile is never taken
    task test_mode_pulse();
      samples_pause();
      clocks_stopped = 1'b1;
      #20.0;
      offer_while_stopped = 1'b1;
      #50.0;
      test_mode = 1'b1;
      -> resets_changed;
      #100.0;
      test_mode = 1'b0;
      -> resets_changed;
      #50.0;
      offer_while_stopped = 1'b0;
      #30.0;
      clocks_stopped = 1'b0;
      samples_resume();
    endtask

    // test mode: rst_n reaches the clk domain with every clock low, then scan_clk clocks
    // both roots while registers and predictions are written and checked
    task test_mode_checks();
      sample_mode = 0;
      stream_on = 1'b0;
      meas_mode = 0;
      while (pred_beats.size() > 0) clk_wait(1);
      clk_wait(200);
      checks_armed = 1'b0;
      if (vif.pred_ready !== 1'b1) fail("pred_ready is not 1 before the reset in test mode");
      clocks_stopped = 1'b1;
      #50.0;
      test_mode = 1'b1;
      -> resets_changed;
      #50.0;
      rst_n = 1'b0;
      -> resets_changed;
      #20.0;
      if (vif.pred_ready !== 1'b0 || vif.meas_valid !== 1'b0) begin
        fail($sformatf("rst_n in test mode leaves pred_ready %b and meas_valid %b", vif.pred_ready, vif.meas_valid));
      end
      clear_state_after_clk_reset();
      scan_clocked = 1'b1;
      pclk_wait(3);
      pclk_register_check(REG_STATUS, 32'h1);
      access_in_clk_reset(1'b0, REG_PROJ_KV);
      pclk_wait(1);
      #5.0;
      rst_n = 1'b1;
      -> resets_changed;
      wait_clk_released();
      check_read_write(REG_SCRATCH, 32'h3C5A_A5C3);
      check_read_write(REG_PROJ_KV, 32'h0000_9A5B);
      check_read_write(part_reg(2, 0), 32'h0000_4321);
      check_read_write(los_reg(9, 1), 32'h0000_0ACE);
      reg_check(channel_reg(channel_at(3, 1), CH_CONFIG));

      // predictions on scan_clk, one of them short
      pred_push_record(4000, 11, 22, 33, 44, 55, 66);
      pred_beats.push_back('{data: 64'h0123_4567_89AB_CDEF, last: 1'b1});
      pred_push_record(8000, -11, -22, -33, -44, -55, -66);
      while (pred_beats.size() > 0) pclk_wait(1);
      pclk_wait(2);
      if (predictions_accepted != 2 || framing_errors != 1) fail("the predictions sent in test mode were not taken");
      reg_check(REG_PRED_COUNT);
      reg_check(REG_FRAMING);

      // prst_n clears the pclk registers and leaves the clk domain alone
      pclk_wait(1);
      #5.0;
      prst_n = 1'b0;
      -> resets_changed;
      mirror_reset_pclk();
      pclk_wait(2);
      #5.0;
      prst_n = 1'b1;
      -> resets_changed;
      pclk_wait(2);
      reg_check(REG_SCRATCH);
      reg_check(REG_PROJ_KV);
      reg_check(REG_STATUS);
    endtask

    // meas_ready low for more than 2 ms, with the register map checked meanwhile

    int hold_channels[$];

    function bit tracking_channel(int ch);
      foreach (hold_channels[i]) if (hold_channels[i] == ch) return 1'b1;
      return 1'b0;
    endfunction

    task check_reset_values();
      reg_check(REG_ID);
      reg_check(REG_STATUS);
      reg_check(REG_SCRATCH);
      reg_check(REG_HIST_SEL);
      reg_check(REG_PROJ_KV);
      reg_check(REG_PROJ_KA);
      check_counters();
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 4; k++) reg_check(part_reg(p, k));
      end
      for (int ch = 0; ch < 64; ch++) begin
        if (!slot_built(ch)) continue;
        for (int index = 0; index <= CH_QUEUE; index++) begin
          if (index == 7 || (index > CH_SEC_CODE0 + 3 && index < CH_STATUS)) continue;
          reg_check(channel_reg(ch, index));
        end
      end
    endtask

    task check_decode_errors();
      logic [15:0] unmapped[$];
      logic [31:0] value;
      unmapped = '{16'h0001, 16'h0002, 16'h0003, 16'h000A, 16'h002C, 16'h0030, 16'h00FC, 16'h0106,
                   16'h0118, 16'h011C, 16'h0178, 16'h017C, 16'h0180, 16'h0200, 16'h0FFC, 16'h1002,
                   16'h1400, 16'h2000, 16'h7FFC, 16'h8001, 16'h8003,
                   16'h801C, 16'h8030, 16'h803C, 16'h8048, 16'h807C, 16'h8084, 16'h81FC};
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], value);
        reg_write(unmapped[i], 32'hFFFF_FFFF);
      end
      for (int p = 0; p < 4; p++) begin
        for (int slot = slots; slot < 16; slot++) begin
          reg_check(channel_reg(p * 16 + slot, CH_CONFIG));
          reg_check(channel_reg(p * 16 + slot, CH_STATUS));
          reg_check(channel_reg(p * 16 + slot, CH_HISTORY));
          reg_write(channel_reg(p * 16 + slot, CH_CODE_RATE), 32'h1234_5678);
        end
      end
    endtask

    task check_read_write(logic [15:0] addr, logic [31:0] value);
      reg_write(addr, value);
      reg_check(addr);
    endtask

    // projection and loop gains, before tracking starts
    task check_global_read_write();
      logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
      foreach (patterns[i]) begin
        check_read_write(REG_SCRATCH, patterns[i]);
        check_read_write(REG_HIST_SEL, patterns[i]);
        check_read_write(REG_PROJ_KV, patterns[i]);
        check_read_write(REG_PROJ_KA, patterns[i]);
        for (int p = 0; p < 4; p++) begin
          for (int k = 0; k < 4; k++) check_read_write(part_reg(p, k), patterns[i] ^ (32'h1111 << k) ^ (32'h0101 * p));
        end
      end
      reg_write(REG_ID, 32'h0);
      reg_check(REG_ID);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_check(REG_STATUS);
      reg_write(REG_PRED_COUNT, 32'hFFFF_FFFF);
      reg_check(REG_PRED_COUNT);
      reg_write(REG_CORR_SENT, 32'hFFFF_FFFF);
      reg_check(REG_CORR_SENT);
      reg_write(REG_MEAS_DROPS, 32'hFFFF_FFFF);
      reg_check(REG_MEAS_DROPS);
      reg_write(part_reg(2, 4), 32'hFFFF_FFFF);
      reg_check(part_reg(2, 4));
      reg_write(part_reg(3, 5), 32'hFFFF_FFFF);
      reg_check(part_reg(3, 5));
      for (int ch = 0; ch < 64; ch++) begin
        if (!slot_built(ch)) continue;
        for (int index = CH_SEC_CODE0; index < CH_SEC_CODE0 + 4; index++) check_read_write(channel_reg(ch, index), 32'(rand64()));
      end
    endtask

    // channel registers of idle channels and the shared staging registers, during tracking
    task check_channel_read_write();
      int ch;
      int other;
      logic [31:0] value;
      for (int p = 0; p < 4; p++) begin
        for (int slot = 0; slot < slots; slot++) begin
          ch = p * 16 + slot;
          if (tracking_channel(ch)) continue;
          value = 32'(rand64());
          value[0] = 1'b0;
          value[15:9] = 7'(rand_range(0, 99));
          check_read_write(channel_reg(ch, CH_CONFIG), value);
          for (int index = CH_CODE_INIT; index <= CH_CODE_START; index++) begin
            check_read_write(channel_reg(ch, index), 32'(rand64()));
          end
          for (int index = CH_SEC_CODE0; index < CH_SEC_CODE0 + 4; index++) begin
            check_read_write(channel_reg(ch, index), 32'(rand64()));
          end
          reg_write(channel_reg(ch, CH_STATUS), 32'hFFFF_FFFF);
          reg_check(channel_reg(ch, CH_STATUS));
          reg_write(channel_reg(ch, CH_QUEUE), 32'hFFFF_FFFF);
          reg_check(channel_reg(ch, CH_QUEUE));
          reg_write(channel_reg(ch, CH_HISTORY), 32'hFFFF_FFFF);
          other = channel_at(p, int'(rand_range(0, slots - 1)));
          for (int index = CH_CARR_RATE_LO; index <= CH_CODE_START; index++) begin
            if (index != CH_CODE_RATE) reg_check(channel_reg(other, index));
          end
          value = 32'h0000_0000;
          check_read_write(channel_reg(ch, CH_CONFIG), value);
          value[8:2] = 7'd127;
          check_read_write(channel_reg(ch, CH_CONFIG), value);
          value[8:2] = 7'd101;
          check_read_write(channel_reg(ch, CH_CONFIG), value);
        end
      end
      for (int ch = 1; ch < 64; ch += 5) begin
        if (tracking_channel(ch)) continue;
        for (int word = 0; word < 4; word++) check_read_write(los_reg(ch, word), 32'(rand64()));
      end
      for (int word = 0; word < 4; word++) check_read_write(los_reg(63, word), 32'(rand64()));
    endtask

    // CONFIG of partition 3's idle slot lands while two epochs of its hold channels wait in
    // the loop unit's queue, which must still serve them. The write is repeated at the next
    // group of epochs, which waits in the other two entries of the queue.
    task config_across_queue();
      longint last_sample;
      for (int k = 0; k < 2; k++) begin
        wait_quiet(channel_at(3, 2), 600);
        last_sample = samples_sent + samples_to_epoch(channel_at(3, 0)) - 1;
        wait_sample_time(last_sample + 1);
        while (cycle < sample_presented(last_sample) + 20) @(posedge vif.clk);
        reg_write(channel_reg(channel_at(3, slots - 1), CH_CONFIG), {16'h0, 7'(rand_range(0, 99)), 7'(rand_range(1, 100)), 2'b10});
      end
    endtask

    // The carrier rate of each hold channel puts 0x03 and a read tag in bits [63:48] of its
    // record's beat 2, where a READ record has its type and tag. A read of the partition
    // follows each first epoch, four cycles later for every channel, so that some read waits
    // behind a record that carries its own tag. Only these reads follow the set-up.
    task reads_across_records();
      longint epoch_end[$];
      foreach (hold_channels[i]) epoch_end.push_back(samples_sent + samples_to_epoch(hold_channels[i]));
      foreach (hold_channels[i]) begin
        wait_sample_time(epoch_end[i]);
        clk_wait(4 * i);
        reg_check(part_reg(hold_channels[i] / 16, 0));
      end
    endtask

    task test_hold();
      channel_config_t c;
      int sequence_before;
      int kept;
      int pick;
      int ch;
      real hold_end;
      longint release_at;

      start_run("hold", 4.0e6);
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 3 && k < slots; k++) hold_channels.push_back(channel_at(p, k));
      end
      check_reset_values();
      check_decode_errors();
      check_global_read_write();

      // loads after the first epoch change nothing, so the records dropped leave the model exact
      reg_write(REG_PROJ_KV, 32'h2C00);
      reg_write(REG_PROJ_KA, 32'h0000);
      for (int p = 0; p < 4; p++) set_gains(p, 0, 0, 0, 0);
      foreach (hold_channels[i]) begin
        random_los(hold_channels[i]);
        c = fast_config(10229 - 60 * (i + 1));

        // partition 3's epochs end about a sample apart, so that two of them wait in the
        // loop unit's queue while the first is served
        if (hold_channels[i] / 16 == 3) begin
          c.start_chip = 10229 - 600 - hold_channels[i] % 16;
          c.start_fraction = 0;
        end
        c.carrier_accel = 0;
        c.carrier_rate = (longint'(3) << 40) | (longint'((partition_reads + 1 + i) & 255) << 32) | longint'(rand64() & 32'hffff_ffff);
        configure(hold_channels[i], c);

        // partition 3's middle channel is configured twice, so that the records of its queued
        // epochs carry different config tags
        if (hold_channels[i] / 16 == 3 && hold_channels[i] % 2 == 1) configure(hold_channels[i], c);
      end
      stream_start(8184, 65472 + 12000, 0);
      meas_mode = 1;
      start_samples(1);
      reads_across_records();
      wait_sample_time(1200);
      foreach (hold_channels[i]) begin
        if (model.channel_state(hold_channels[i]).completions == 0 || model.channel_state(hold_channels[i]).expected.size() != 0) begin
          fail($sformatf("channel %0d has not delivered its first measurement before the hold", hold_channels[i]));
        end
      end
      foreach (hold_channels[i]) read_channel_state(hold_channels[i]);
      test_mode_pulse();

      // the hold ends shortly before a group of epochs, after more than 2 ms
      meas_mode = 2;
      clk_wait(2);
      sequence_before = last_sequence;
      kept = records_received;
      hold_from = samples_sent;
      hold_drops_before = sequence_gaps;
      release_at = samples_sent + samples_to_epoch(hold_channels[0]);
      while (release_at - 250 < samples_sent + longint'(2.01e6 / (4.0 * clk_period))) release_at += 11367;
      release_at -= 250;
      hold_end = $realtime + 2.0e6;
      check_channel_read_write();
      config_across_queue();
      while (samples_sent + 1500 < release_at) begin
        pick = int'(rand_range(0, hold_channels.size() - 1));
        ch = hold_channels[pick];
        read_history(ch, int'(rand_range(0, 3)));
        read_channel_state(ch);
        wait_quiet(hold_channels[0], 400);
        counter_settles(REG_CORR_SENT);
        reg_check(REG_MEAS_DROPS);
        reg_check(REG_PRED_COUNT);
        clk_wait(1000);
      end
      wait_sample_time(release_at);
      if ($realtime < hold_end) fail("the hold ended before 2 ms");
      if (debug) $display("%0.1f ns: hold ends at sample %0d", $realtime, samples_sent);
      if (records_received != kept) fail("records left while meas_ready was 0");
      meas_mode = 0;
      hold_from = -1;
      while (records_received < kept + 4) clk_wait(1);
      for (int k = 0; k < 4; k++) begin
        if (received_sequence[kept + k] != ((sequence_before + 1 + k) & 255)) begin
          fail($sformatf("buffered record %0d after the hold carries sequence %0d, expected %0d",
                         k, received_sequence[kept + k], (sequence_before + 1 + k) & 255));
        end
      end
      meas_mode = 1;
      wait_samples(900);
      if (sequence_gaps < 10) fail($sformatf("only %0d records were dropped over the hold", sequence_gaps));
      $display("hold: %0d records dropped while meas_ready was 0", sequence_gaps);
      if (records_received < kept + 4 + hold_channels.size() / 2) fail("records did not flow again after the hold");
      close_run(2000);

      // overruns, once no channel needs the model any more
      samples_pause();
      foreach (hold_channels[i]) reg_write(channel_reg(hold_channels[i], CH_CONFIG), 32'h0);
      sample_hold--;
      overrun_requests = 20;
      while (overrun_requests > 0) clk_wait(4);
      wait_samples(4);
      sample_mode = 0;
      clk_wait(64);
      for (int p = 0; p < 4; p++) reg_check(part_reg(p, 4));
      abandoned_write();
    endtask

    // A gain write that waits behind a CONFIG and a K1 write of partition 0 is abandoned by
    // prst_n. Start chip 0 gives the CONFIG its longest seek, so the write is still waiting
    // when the next request arrives. That request, to line-of-sight word 0x1008, has the
    // address bits of K3 in the gain space, so K3 shows whether the write kept its address.
    task abandoned_write();
      apb_result_t first;
      apb_result_t second;
      apb_result_t flight;
      reg_write(part_reg(0, 1), 32'h0000_0B0B);
      reg_write(part_reg(0, 2), 32'h0000_0A0A);
      reg_write(channel_reg(channel_at(0, 3), CH_CODE_START), 32'h0);
      apb_start(1'b1, channel_reg(channel_at(0, 3), CH_CONFIG), 32'h0);
      apb_start(1'b1, part_reg(0, 0), 32'h0000_0C0C);
      apb_start(1'b1, part_reg(0, 1), 32'h0000_0D0D);
      apb_finish(first);
      apb_finish(second);
      if (first.error || second.error) fail("CONFIG or K1 write before the abandoned write ended with pslverr");
      mirror_write(channel_reg(channel_at(0, 3), CH_CONFIG), 32'h0);
      mirror_write(part_reg(0, 0), 32'h0000_0C0C);
      pclk_wait(6);
      #1.0;
      prst_n = 1'b0;
      -> resets_changed;
      apb_abort = 1'b1;
      apb_finish(flight);
      mirror_reset_pclk();
      pclk_wait(3);
      #1.0;
      prst_n = 1'b1;
      -> resets_changed;
      reg_write(los_reg(0, 2), 32'h0000_7777);

      apb_access(1'b0, part_reg(0, 1), 32'h0, flight);
      if (flight.error || (flight.data !== 32'h0B0B && flight.data !== 32'h0D0D)) begin
        fail($sformatf("K2 written across prst_n reads 0x%08h pslverr %0b", flight.data, flight.error));
      end
      gain_mirror[0][1] = flight.data;
      reg_check(part_reg(0, 2));
      reg_check(part_reg(0, 0));
      reg_check(los_reg(0, 2));
    endtask

    // late and missing predictions, ring overwrite, and reconfiguration with stale
    // and in-flight corrections

    int aiding_channels[$];

    // a sample time at least 'margin' samples from every epoch of the aided channels
    function longint free_time(longint after, longint span, longint margin);
      longint next_epoch[$];
      longint t;
      bit clear;
      for (int ch = 0; ch < 64; ch++) begin
        if (!model.active[ch] || !model.channel_state(ch).enable) continue;
        t = samples_sent + samples_to_epoch(ch);
        for (int k = 0; k < 4; k++) next_epoch.push_back(t + k * 11367);
      end
      for (t = after; t < after + 40000; t += 50) begin
        clear = 1'b1;
        foreach (next_epoch[i]) begin
          if (next_epoch[i] > t - margin && next_epoch[i] < t + span + margin) clear = 1'b0;
        end
        if (clear) return t;
      end
      return -1;
    endfunction

    task pause_after_epoch(int ch, output longint last_sample);
      followed(ch);
      while (model.channel_state(ch).waiting || samples_sent - model.channel_state(ch).position > 0) begin
        clk_wait(4);
        followed(ch);
      end
      last_sample = samples_sent + samples_to_epoch(ch) - 1;
      pause_after = last_sample;
      while (samples_sent <= last_sample) clk_wait(1);
    endtask

    task release_pause();
      clk_wait(160);
      pause_after = -1;
    endtask

    int y_channel;
    int z_channel;
    int early_channel;

    task aiding_setup();
      channel_config_t c;
      y_channel = channel_at(3, 0);
      z_channel = channel_at(1, 2);
      early_channel = channel_at(2, 2);
      aiding_channels = '{y_channel, z_channel, early_channel, channel_at(1, 3), channel_at(2, 3), channel_at(2, 1), channel_at(3, 3)};
      foreach (aiding_channels[i]) begin
        random_los(aiding_channels[i]);
        c = fast_config(int'(rand_range(0, 10229)));
        if (aiding_channels[i] == y_channel) c.start_chip = 10229 - 1620;
        if (aiding_channels[i] == z_channel) c.start_chip = 10229 - 1000;
        if (aiding_channels[i] == early_channel) c.start_chip = 10200;
        configure(aiding_channels[i], c);
      end
    endtask

    // the first reports come before any prediction and find none; the stream then withholds
    // t0 from 16184 on, so later reports find only a record more than two epochs old, until
    // the burst that holds y's correction back brings newer ones
    task aiding_scenario();
      channel_config_t c;
      longint last_sample;
      longint burst_at;
      wait_samples(700);
      stream_gap_from = 16184;
      stream_gap_to = 81840;
      stream_start(8184, 65472 + 12000, 0);

      // z is reconfigured with the correction for its old epoch 2 still queued
      wait_sample_time(1500);
      wait_quiet(z_channel, 300);
      samples_pause();
      random_los(z_channel);
      configure(z_channel, fast_config(10229 - 100));
      samples_resume();

      // y is reconfigured while the correction from its last report waits behind a burst of predictions
      pause_after_epoch(y_channel, last_sample);
      for (int k = 1; k <= 150; k++) begin
        stream_record(stream_next);
        stream_next += 100;
      end
      stream_next += 8184;
      model.los_reconfigure = 1'b1;
      random_los(y_channel);
      model.los_reconfigure = 1'b0;
      c = fast_config(10229 - 100);
      c.system = !model.channel_state(y_channel).system;
      configure(y_channel, c);
      while (pred_beats.size() > 0) clk_wait(1);
      release_pause();

      // 520 predictions overwrite the whole ring
      burst_at = free_time(17500, 700, 150);
      if (burst_at < 0) fail("no time free of reports for the prediction burst");
      wait_sample_time(burst_at);
      for (int k = 0; k < 520; k++) begin
        stream_record(stream_next);
        stream_next += 1;
      end
      stream_next += 8184;
      foreach (aiding_channels[i]) if (aiding_channels[i] != y_channel) read_channel_state(aiding_channels[i]);
    endtask

    function void aiding_reached();
      int reached;
      reached = 0;
      foreach (seen[i]) begin
        if ((seen[i].channel == y_channel || seen[i].channel == z_channel) && seen[i].epoch == 2) reached++;
      end
      if (reached < 2) fail("the reconfigured channels did not reach their epoch 2");
    endfunction

    // epochs one cycle apart and in the same cycle, and rate writes against the loop update

    typedef struct {
      int channel;
      longint offset_cycles;
    } attempt_t;

    attempt_t attempts[$];

    task check_bursts();
      seen_t group[$];
      int bursts;
      bit used[];
      used = new[seen.size()];
      bursts = 0;
      foreach (seen[i]) begin
        if (used[i] || seen[i].raced) continue;
        group = {};
        foreach (seen[j]) begin
          if (!used[j] && !seen[j].raced && seen[j].channel / 16 == seen[i].channel / 16 && seen[j].time_stamp == seen[i].time_stamp) begin
            group.push_back(seen[j]);
            used[j] = 1'b1;
          end
        end
        if (group.size() < 2) continue;
        bursts++;
        group.sort(x) with (x.latency * 64 + x.channel);
        foreach (group[k]) begin
          if (group[k].latency < 255 && group[k].latency > 40 + 32 * k) begin
            fail($sformatf("channel %0d: load_latency %0d with %0d epochs pending (bound %0d)", group[k].channel, group[k].latency, k, 40 + 32 * k));
          end
          if (group[k].latency == 255 && 40 + 32 * k < 255) begin
            fail($sformatf("channel %0d: load_latency saturated with %0d epochs pending", group[k].channel, k));
          end
          if (group[k].queued != (k > 0)) begin
            fail($sformatf("channel %0d: queued %0b as number %0d of %0d epochs in one burst", group[k].channel, group[k].queued, k, group.size()));
          end
        end
      end
      if (bursts < 3) fail($sformatf("only %0d bursts of simultaneous epochs were seen", bursts));
    endtask

    int racers[$];

    // each write is timed a few cycles later after the epoch's last sample than the one before
    task rate_write_races();
      longint last_sample;
      longint target;
      int step;
      int ch;
      step = 64 / racers.size();
      if (step < 4) step = 4;
      foreach (racers[i]) begin
        ch = racers[i];
        reg_write(channel_reg(ch, CH_CARR_RATE_LO), 32'(rand64()));
        pause_after_epoch(ch, last_sample);
        target = sample_presented(last_sample) + step * i;
        while (cycle < target) @(posedge vif.clk);
        aim_next_write = 1'b1;
        reg_write(channel_reg(ch, CH_CARR_RATE_HI), {16'h0, 16'(model.channel_state(ch).carrier_rate >> 32) ^ 16'h0001});
        aim_next_write = 1'b0;
        attempts.push_back('{ch, step * i});
        release_pause();
      end
    endtask

    // A code initial state and a secondary-code word are rewritten with the values they hold,
    // inside the window in which a rate write wins. Neither is a rate write, so each epoch's
    // update must still load, as the channel's next epoch shows.
    longint rewrite_end = 0;

    task rewrite_races(int part);
      longint last_sample;
      longint target;
      int ch;
      for (int k = 0; k < 2; k++) begin
        ch = channel_at(part, k);
        pause_after_epoch(ch, last_sample);
        target = sample_presented(last_sample) + 12 + 8 * k;
        while (cycle < target) @(posedge vif.clk);
        if (k == 0) reg_write(channel_reg(ch, CH_SEC_CODE0), sec_mirror[ch][0]);
        else reg_write(channel_reg(ch, CH_CODE_INIT), code_init_mirror[ch]);
        release_pause();
        wait_quiet(ch, 300);
        if (samples_sent + samples_to_epoch(ch) + 300 > rewrite_end) rewrite_end = samples_sent + samples_to_epoch(ch) + 300;
      end
    endtask

    // a code rate written to an enabled channel reads back and loads at the next pass
    task code_rate_write(int ch);
      wait_quiet(ch, 600);
      samples_pause();
      reg_write(channel_reg(ch, CH_CODE_RATE), code_rate_mirror[ch] - 32'h0010_0000);
      reg_check(channel_reg(ch, CH_CODE_RATE));
      samples_resume();
    endtask

    task check_races();
      string label;
      int wins;
      wins = 0;
      foreach (attempts[i]) begin
        label = "";
        foreach (model.states[attempts[i].channel][b]) label = {label, " ", model.states[attempts[i].channel][b].label};
        $display("rate write %0d cycles after channel %0d's last sample: outcome%s", attempts[i].offset_cycles, attempts[i].channel, label);
        if (model.states[attempts[i].channel].size() == 1 && model.states[attempts[i].channel][0].label == "W") wins++;
      end
      if (wins == 0) fail("no rate write landed between a dump and its load, so the write-wins case went unchecked");
    endtask

    // load-port races: configurations whose load meets an epoch's load in the loop unit

    // every slot of the partition on the code rate 2^31 (half a chip a sample), with no gains,
    // carrier rate or acceleration, so that its epochs load the rates that it already has
    task park_partition(int part);
      channel_config_t c;
      bit all_quiet;
      int guard;
      guard = 0;
      do begin
        all_quiet = 1'b1;
        for (int k = 0; k < slots; k++) begin
          followed(channel_at(part, k));
          if (!quiet(channel_at(part, k), 200)) all_quiet = 1'b0;
        end
        if (!all_quiet) clk_wait(16);
        guard++;
      end while (!all_quiet && guard < 100000);
      if (!all_quiet) fail($sformatf("partition %0d never became quiet", part));
      samples_pause();
      set_gains(part, 0, 0, 0, 0);
      for (int k = 0; k < slots; k++) begin
        c = fast_config(0);
        c.code_rate = 64'h8000_0000;
        c.carrier_rate = 0;
        c.carrier_accel = 0;
        configure(channel_at(part, k), c);
      end
      samples_resume();
    endtask

    // a parked slot starts again from another chip, with the staging registers still at zero
    task restart(int ch, int start_chip, int start_fraction);
      reg_write(channel_reg(ch, CH_CODE_START), {16'(start_fraction), 2'b00, 14'(start_chip)});
      reg_write(channel_reg(ch, CH_CONFIG), config_mirror[ch]);
    endtask

    // a start chip whose code seek takes the given number of cycles, for start index 16q + r
    function int seek_chip(int cycles);
      return cycles < 16 ? cycles + 1 : 16 * (cycles - 15) + 16;
    endfunction

    // slot 2 dumps 26 or 30 cycles after slot 0, while slot 1's configuration load is swept
    // across slot 0's loop update. A load just before the update holds slot 0 back to 32
    // cycles and leaves the loop unit free for a cycle or two, and slot 2 must be queued
    // whether it waits behind slot 0 or starts in that gap.
    task gap_round(int part, int ring, int seek);
      longint last_sample;
      int first;
      int second;
      int target;
      first = channel_at(part, 0);
      target = channel_at(part, 1);
      second = channel_at(part, 2);
      samples_pause();
      restart(first, 10209, 0);
      restart(second, 10205, 16'h8000);
      reg_write(channel_reg(target, CH_CODE_START), 32'(seek_chip(seek)));
      if (samples_to_epoch(second) != samples_to_epoch(first) + 7) begin
        fail($sformatf("channels %0d and %0d end their epochs %0d and %0d samples on, not 7 apart",
                       first, second, samples_to_epoch(first), samples_to_epoch(second)));
      end
      last_sample = samples_sent + samples_to_epoch(first) - 1;
      clk_wait(160);
      while (cycle % 4 != ring) @(posedge vif.clk);
      sample_hold--;
      wait_sample_time(last_sample + 1);
      reg_write(channel_reg(target, CH_CONFIG), config_mirror[target]);
      wait_sample_time(last_sample + 40);
    endtask

    // slots 0 to 2 end an epoch on one sample while slot 3's code seek ends across their
    // loads. Its configuration must wait for the load port and still load, so that slot 3
    // ends its first epoch and answers.
    task seek_round(int part, int seek);
      longint last_sample;
      int target;
      target = channel_at(part, 3);
      samples_pause();
      reg_write(channel_reg(channel_at(part, 0), CH_CODE_START), 32'd10205);
      for (int k = 0; k < 3; k++) reg_write(channel_reg(channel_at(part, k), CH_CONFIG), config_mirror[channel_at(part, k)]);

      // start index 10208 + r seeks in 53 + r cycles
      reg_write(channel_reg(target, CH_CODE_START), 32'(10209 + seek));
      last_sample = samples_sent + samples_to_epoch(channel_at(part, 0)) - 1;
      pause_after = last_sample;
      samples_resume();
      wait_sample_time(last_sample + 1);

      // written 16 cycles after the last sample, the seek ends around the third load
      while (cycle < sample_presented(last_sample) + 16) @(posedge vif.clk);
      reg_write(channel_reg(target, CH_CONFIG), config_mirror[target]);
      release_pause();
      wait_sample_time(samples_sent + samples_to_epoch(target) + 40);
      reg_check(channel_reg(target, CH_STATUS));
    endtask

    // samples restart on each of the four ring positions in turn, since slot 2 dumps in the
    // gap only where the ring takes slot 0 before it in the same pass
    task load_port_races();
      park_partition(2);
      park_partition(3);
      for (int seek = 12; seek < 28; seek++) begin
        for (int ring = 0; ring < 4; ring++) gap_round(3, ring, seek);
      end
      for (int seek = 0; seek < 16; seek++) seek_round(2, seek);
      park_partition(3);
      close_run(2000);
    endtask

    // tracking of a synthesized signal, open and closed loop

    function void satellite(int index, bit system, int code_init, real doppler_hz, real chip0, int sec_offset);
      satellites[index].present = 1'b1;
      satellites[index].system = system;
      satellites[index].code_init = code_init;
      satellites[index].amplitude = 2.2;
      satellites[index].doppler = real'(carrier_word(doppler_hz)) / 72057594037927936.0;
      satellites[index].carrier_phase = 0.0;
      satellites[index].code_rate = real'(FAST_RATE) / 4294967296.0;
      satellites[index].code_phase = chip0;
      satellites[index].sec_offset = sec_offset;
      satellites[index].secondary = {rand64(), rand64()};
      satellite_chips[index] = primary_code(system, code_init);
    endfunction

    function longint carrier_word(real doppler_hz);
      return round_away(doppler_hz / 32.736e6 * 72057594037927936.0);
    endfunction

    // a channel on satellite s; the base rate leaves room for the carrier aiding
    function channel_config_t on_satellite(int s, real doppler_error_hz, int coherent);
      channel_config_t c;
      longint word;
      c.enable = 1'b1;
      c.system = satellites[s].system;
      c.coherent = coherent;
      c.sec_start = satellites[s].sec_offset;
      c.secondary = satellites[s].secondary;
      c.code_init = satellites[s].code_init;
      word = carrier_word(satellites[s].doppler * 32.736e6 + doppler_error_hz);
      c.carrier_rate = word;
      c.carrier_accel = 0;
      c.code_rate = zext(FAST_RATE - (((word >>> 24) * 570) >>> 16), 32);
      c.start_chip = int'($floor(satellites[s].code_phase));
      c.start_fraction = int'($floor((satellites[s].code_phase - $floor(satellites[s].code_phase)) * 65536.0));
      return c;
    endfunction

    task test_tracking();
      int locked_channels[$];
      int pairs;
      int a;
      int b;

      start_run("tracking", 2.5e6);
      satellite(0, 1'b0, 'h0A5F, 1234.5, 10100.0, 17);
      satellite(1, 1'b1, 'h1C3A, -2345.25, 9000.5, 63);
      reg_write(REG_PROJ_KV, 32'h1800);
      reg_write(REG_PROJ_KA, 32'h0100);
      set_gains(0, 0, 0, 0, 0);
      set_gains(1, 'h1000, 'h0100, 'h0008, 'h0200);
      set_gains(2, 0, 0, 0, 0);
      set_gains(3, 'h0800, 'h0080, 'h0004, 'h0100);

      // zero line of sight means no aiding, so the open-loop channels lock
      a = channel_at(0, 0);
      b = channel_at(2, 0);
      locked_channels = '{a, b};
      if (slots > 1) locked_channels.push_back(channel_at(0, 1));
      foreach (locked_channels[i]) set_los(locked_channels[i], 0, 0, 0, 0);
      configure(a, on_satellite(0, 0.0, 1));
      configure(b, on_satellite(0, 0.0, 1));
      configure(channel_at(1, 0), on_satellite(0, 3.0, 1));
      random_los(channel_at(1, 0));
      configure(channel_at(3, 2), on_satellite(1, 0.0, 3));
      set_los(channel_at(3, 2), 0, 0, 0, 0);
      if (slots > 1) begin
        configure(channel_at(0, 1), on_satellite(1, 0.0, 1));
        configure(channel_at(1, 1), on_satellite(1, -2.0, 1));
        set_los(channel_at(1, 1), 0, 0, 0, 0);
        locked_channels.push_back(channel_at(1, 1));
        configure(channel_at(3, 1), on_satellite(0, 1.5, 1));
        random_los(channel_at(3, 1));
      end
      if (slots > 2) begin
        set_los(channel_at(0, 2), 0, 0, 0, 0);
        configure(channel_at(0, 2), on_satellite(0, 0.0, 2));
        random_los(channel_at(0, 3));
        configure(channel_at(0, 3), random_config(FAST_RATE));
      end

      aiding_setup();
      start_samples(2);
      aiding_scenario();
      wait_sample_time(23100);
      for (int age = 0; age < 3; age++) begin
        read_history(a, age);
        read_history(channel_at(3, 2), age);
        read_history(channel_at(1, 0), age);
      end
      read_channel_state(a);
      read_channel_state(channel_at(3, 2));
      read_channel_state(channel_at(1, 1));
      wait_sample_time(25300);
      read_channel_state(y_channel);
      for (int ch = 0; ch < 64; ch++) begin
        if (slot_built(ch) && ch != y_channel) read_channel_state(ch);
      end
      close_run(2000);
      aiding_reached();

      foreach (locked_channels[i]) begin
        if (!model.channel_state(locked_channels[i]).locked) fail($sformatf("channel %0d on the synthesized signal did not lock", locked_channels[i]));
      end
      pairs = 0;
      foreach (seen[i]) begin
        if (seen[i].channel != a) continue;
        foreach (seen[j]) begin
          if (seen[j].channel == b && seen[j].epoch == seen[i].epoch) begin
            pairs++;
            if (seen[j].time_field != seen[i].time_field) begin
              fail($sformatf("channels %0d and %0d on one signal report epoch %0d at %0d and %0d", a, b, seen[i].epoch, seen[i].time_field, seen[j].time_field));
            end
          end
        end
      end
      if (pairs < 3) fail($sformatf("channels %0d and %0d did not both report their epochs", a, b));
    endtask

    function new(virtual trk_tb_if vif);
      this.vif = vif;
    endfunction

    task run();
      string name;
      int model_failures;
      debug = $test$plusargs("debug");
      model_failures = self_check();
      if (model_failures > 0) fail($sformatf("the reference model failed %0d of its own checks", model_failures));
      if (!$value$plusargs("test=%s", name)) name = "workload";
      case (name)
        "workload": test_workload();
        "resets": test_resets();
        "hold": test_hold();
        "tracking": test_tracking();
        default: begin
          test_name = name;
          fail($sformatf("no test named %s", name));
        end
      endcase
      finish_run();
    endtask
  endclass

endpackage
