`timescale 1ns/1ps

package trk_part_work_pkg;
  import trk_model_pkg::*;


  localparam int SLOTS = 4;
  localparam int QUEUE_DEPTH = 32;
  localparam int RESULT_BEATS = 16;
  localparam int EPOCH_LEAD = 65472;
  localparam int PREDICTION_PERIOD = 8184;
  localparam int SAMPLE_RING = 1 << 17;

  localparam logic [3:0] OP_WRITE   = 4'd1;
  localparam logic [3:0] OP_READ    = 4'd2;
  localparam logic [3:0] OP_CORRECT = 4'd3;

  localparam logic [7:0] REG_CONFIG       = 8'h00;
  localparam logic [7:0] REG_CODE_INIT    = 8'h01;
  localparam logic [7:0] REG_CARR_RATE_LO = 8'h02;
  localparam logic [7:0] REG_CARR_RATE_HI = 8'h03;
  localparam logic [7:0] REG_CARR_ACCEL   = 8'h04;
  localparam logic [7:0] REG_CODE_RATE    = 8'h05;
  localparam logic [7:0] REG_CODE_START   = 8'h06;
  localparam logic [7:0] REG_SEC_CODE0    = 8'h08;
  localparam logic [7:0] REG_SEC_CODE3    = 8'h0B;
  localparam logic [7:0] REG_STATUS       = 8'h10;
  localparam logic [7:0] REG_QUEUE        = 8'h11;
  localparam logic [7:0] REG_HISTORY      = 8'h20;
  localparam logic [7:0] REG_K1           = 8'h40;
  localparam logic [7:0] REG_K2           = 8'h41;
  localparam logic [7:0] REG_K3           = 8'h42;
  localparam logic [7:0] REG_KD           = 8'h43;
  localparam logic [7:0] REG_OVERRUNS     = 8'h44;
  localparam logic [7:0] REG_RESULT_DROPS = 8'h45;

  localparam logic [7:0] TYPE_EPOCH = 8'd1;
  localparam logic [7:0] TYPE_MEAS  = 8'd2;
  localparam logic [7:0] TYPE_READ  = 8'd3;

  // rate words: 0.9 chip a sample, half a chip a sample, 5 kHz of Doppler and 100 g
  localparam longint FAST_RATE    = 64'd3865470566;
  localparam longint HALF_RATE    = 64'h8000_0000;
  localparam longint DOPPLER_5KHZ = 64'd11006034943734;
  localparam longint ACCEL_100G   = 64'd258852;

  typedef struct {
    logic [5:0][63:0] beat;
    int               size;
    longint           first_cycle;
    longint           samples_at;
  } record_t;

  function automatic logic [7:0] record_type(record_t r);
    return r.beat[0][63:56];
  endfunction

  function automatic int record_slot(record_t r);
    return int'(r.beat[0][53:50]);
  endfunction

  function automatic int record_epoch(record_t r);
    return int'(r.beat[0][45:30]);
  endfunction

  function automatic logic [71:0] command_word(logic [3:0] op, logic [3:0] slot, logic [63:0] payload);
    return {op, slot, payload};
  endfunction

  function automatic logic [63:0] correction(logic [3:0] tag, int epoch, logic [15:0] phase,
                                             logic [23:0] accel = 24'd0);
    return {tag, 16'(epoch), phase, accel, 4'd0};
  endfunction

  function automatic logic [31:0] config_word(bit enable, bit system, int length, int start);
    return {16'd0, 7'(start), 7'(length), system, enable};
  endfunction

  // a written length of 0 reads as 1 and one above 100 as 100
  function automatic logic [31:0] config_readback(logic [31:0] value);
    int length;
    length = int'(value[8:2]);
    if (length == 0) length = 1;
    if (length > 100) length = 100;
    return {16'd0, value[15:9], 7'(length), value[1:0]};
  endfunction

  // the 32-bit sample time of a 16-bit stamp, as the projection extends it
  function automatic longint extend_time(longint now, logic [15:0] stamp);
    return now - longint'(16'(now[15:0] - stamp));
  endfunction

  localparam int AIDING_NONE = 0;
  localparam int AIDING_PROJECTED = 1;
  localparam int AIDING_PHASE = 2;
  localparam int AIDING_FULL = 3;

  class trk_part_bench;
    virtual trk_part_work_if vif;
    bit     debug = 1'b0;

    // counts of the directed runs, kept here rather than in the tasks that loop over waits
    int     lone_latency;
    int     worst_config;
    int     discarded_from;
    int     first_queued [SLOTS];
    int     free;
    int     drops;
    int     expected_records;
    int     count;
    int     expected;
    int     reads;
    real    period_ns = 7.6368;
    string  test_name = "workload";
    int     errors = 0;
    longint cycle = 0;
    longint cycle_limit = 100000;

    function new(virtual trk_part_work_if vif);
      this.vif = vif;
    endfunction

    // stimulus that no simulator seed changes
    longint unsigned rng_state = 64'h5DEE_CE66_D1CE_4E5B;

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

    function void finish_run();
      $display("[%s] %0d cycles, %0d errors", test_name, cycle, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endfunction

    function void fail(input string message);
      errors++;
      $display("FAIL [%s] cycle %0d: %s", test_name, cycle, message);
      if (errors >= 20) begin
        $display("too many failures, stopping");
        finish_run();
      end
    endfunction

    // inputs change at the falling edge, and every transfer is taken at the rising edge
    task tick();
      @(negedge vif.clk);
    endtask

    task ticks(input int count);
      repeat (count) @(negedge vif.clk);
    endtask

    // model and mirrors of the partition's registers

    trk_model    model = null;
    bit          use_model = 1'b0;
    bit          model_on = 1'b0;
    logic [15:0] gain_value [4];
    logic [31:0] staged_low;
    logic [31:0] staged_high;
    logic [31:0] staged_accel;
    logic [31:0] staged_start;
    logic [31:0] config_value [SLOTS];
    logic [31:0] code_init_value [SLOTS];
    logic [31:0] code_rate_value [SLOTS];
    logic [31:0] secondary_value [SLOTS][4];
    logic [3:0]  tag_value [SLOTS];
    int          drops_value [SLOTS];
    bit          aim_write = 1'b0;

    function int channel_of(input int slot);
      return int'(vif.part_id) * 16 + slot;
    endfunction

    function bit [99:0] secondary_of(input int slot);
      return {secondary_value[slot][3][3:0], secondary_value[slot][2], secondary_value[slot][1], secondary_value[slot][0]};
    endfunction

    function void model_event(input int slot, input event_kind_t kind, input longint value);
      trk_write_event w;
      if (!model_on) return;
      w = new();
      w.kind = kind;
      w.aimed = aim_write;
      w.value = value;
      w.config_word = int'(value & 32'hffff);
      w.code_init = int'(code_init_value[slot]);
      w.base_rate = longint'(code_rate_value[slot]);
      w.secondary = secondary_of(slot);
      w.carrier_rate = (longint'(staged_high[15:0]) << 32) | longint'(staged_low);
      w.carrier_accel = longint'(staged_accel[23:0]);
      w.code_start = longint'(staged_start);
      model.add_event(channel_of(slot), w);
    endfunction

    function void mirror_write(input int slot, input logic [7:0] index, input logic [31:0] value);
      if (index >= REG_K1) begin
        if (index <= REG_KD) begin
          gain_value[index - REG_K1] = value[15:0];
          if (model_on) begin
            model.set_gains(int'(vif.part_id), longint'(gain_value[0]) | (longint'(gain_value[1]) << 16) |
                                           (longint'(gain_value[2]) << 32) | (longint'(gain_value[3]) << 48));
          end
        end
        return;
      end
      if (slot >= SLOTS) return;
      case (index)
        REG_CONFIG: begin
          config_value[slot] = config_readback(value);
          tag_value[slot] = tag_value[slot] + 4'd1;
          next_epoch[slot] = 0;
          epoch_open[slot] = 1'b0;
          model_event(slot, EVENT_CONFIG, longint'(value));
        end
        REG_CODE_INIT:    code_init_value[slot] = value & 32'h3fff;
        REG_CARR_RATE_LO: staged_low = value;
        REG_CARR_RATE_HI: begin
          staged_high = value & 32'hffff;
          model_event(slot, EVENT_CARRIER_RATE, (longint'(staged_high) << 32) | longint'(staged_low));
        end
        REG_CARR_ACCEL: begin
          staged_accel = value & 32'hff_ffff;
          model_event(slot, EVENT_CARRIER_ACCEL, longint'(staged_accel));
        end
        REG_CODE_RATE: begin
          code_rate_value[slot] = value;
          model_event(slot, EVENT_CODE_RATE, longint'(value));
        end
        REG_CODE_START: staged_start = value & 32'hffff_3fff;
        8'h08, 8'h09, 8'h0A: secondary_value[slot][index - REG_SEC_CODE0] = value;
        REG_SEC_CODE3: secondary_value[slot][3] = value & 32'hf;
        default: begin
        end
      endcase
    endfunction

    // the value a read must return; known is 0 where the bench cannot tell
    function logic [31:0] expected_value(input int slot, input logic [7:0] index, input int age,
                                                   output bit known);
      trk_channel_state state;
      longint word;
      known = 1'b1;
      if (index >= REG_K1) begin
        if (index <= REG_KD) return {16'd0, gain_value[index - REG_K1]};
        known = 1'b0;
        return 32'd0;
      end
      state = null;
      if (model_on && (index == REG_STATUS || index == REG_QUEUE || index == REG_HISTORY)) begin
        state = model.channel_state(channel_of(slot));
        if (!model.settled(channel_of(slot))) known = 1'b0;
      end
      case (index)
        REG_CONFIG:       return config_value[slot];
        REG_CODE_INIT:    return code_init_value[slot];
        REG_CARR_RATE_LO: return staged_low;
        REG_CARR_RATE_HI: return staged_high;
        REG_CARR_ACCEL:   return staged_accel;
        REG_CODE_RATE:    return code_rate_value[slot];
        REG_CODE_START:   return staged_start;
        8'h08, 8'h09, 8'h0A, REG_SEC_CODE3: return secondary_value[slot][index - REG_SEC_CODE0];
        REG_STATUS: begin
          if (state == null) known = 1'b0;
          else return 32'(state.status_word());
        end
        REG_QUEUE: begin
          if (state == null) known = 1'b0;
          else return 32'(state.queue_word());
        end
        REG_HISTORY: begin
          if (state == null) begin
            known = 1'b0;
          end else begin
            word = state.history_word(age);
            if (word < 0) known = 1'b0;
            return 32'(word);
          end
        end
        default: known = 1'b0;
      endcase
      return 32'd0;
    endfunction

    // pin monitor

    longint      samples_sent = 0;
    longint      sample_cycle [SAMPLE_RING];
    real         first_sample_ns = -1.0;
    longint      accept_cycle = -1;
    int          commands_taken = 0;
    logic [63:0] held_data;
    logic        held_last;
    bit          stalled = 1'b0;
    logic [63:0] building [6];
    int          built = 0;
    longint      building_cycle;
    record_t     read_records [$];
    record_t     track_records [$];
    int          epoch_reports = 0;
    longint      epoch_report_cycle = 0;
    bit          checks_on = 1'b0;

    function int beats_of(input logic [7:0] kind);
      case (kind)
        TYPE_EPOCH, TYPE_READ: return 1;
        TYPE_MEAS:             return 6;
        default:               return 0;
      endcase
    endfunction

    function void take_beat(input logic [63:0] data, input logic last);
      record_t r;
      int size;
      if (built == 0) building_cycle = cycle;
      size = beats_of(built == 0 ? data[63:56] : building[0][63:56]);
      if (size == 0) begin
        fail($sformatf("result beat %h starts a record of unknown type 0x%02h", data, data[63:56]));
        return;
      end
      building[built] = data;
      built++;
      if (last != (built == size)) begin
        fail($sformatf("res_last is %b on beat %0d of a %0d-beat record of type %0d", last, built, size, building[0][63:56]));
        built = 0;
        return;
      end
      if (!last) return;
      built = 0;
      r.beat = '0;
      for (int b = 0; b < size; b++) r.beat[b] = building[b];
      r.size = size;
      r.first_cycle = building_cycle;
      r.samples_at = samples_sent;
      if (record_type(r) == TYPE_READ) begin
        read_records.push_back(r);
        return;
      end
      track_records.push_back(r);
      if (record_type(r) == TYPE_EPOCH) begin
        epoch_reports++;
        epoch_report_cycle = r.first_cycle;
      end
      if (checks_on) check_track(r);
    endfunction

    function void rising();
      cycle++;
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: the run did not end within %0d cycles", cycle_limit));
        finish_run();
      end
      if (vif.smp_valid === 1'b1) begin
        if (model_on && samples_sent > 0 && cycle - sample_cycle[(samples_sent - 1) % SAMPLE_RING] < 4) begin
          fail($sformatf("sample %0d came %0d cycles after the one before, which the model cannot follow", samples_sent,
                         cycle - sample_cycle[(samples_sent - 1) % SAMPLE_RING]));
        end
        if (samples_sent == 0) first_sample_ns = $realtime;
        sample_cycle[samples_sent % SAMPLE_RING] = cycle;
        samples_sent++;
        if (model_on) model.push_sample(vif.smp_data);
      end
      if (vif.cmd_valid === 1'b1 && vif.cmd_ready === 1'b1) begin
        accept_cycle = cycle;
        commands_taken++;
      end
      if (vif.rst_n !== 1'b1) begin
        built = 0;
        stalled = 1'b0;
      end else begin
        if (vif.res_valid !== 1'b0 && vif.res_valid !== 1'b1) fail($sformatf("res_valid is %b", vif.res_valid));
        if (vif.cmd_ready !== 1'b0 && vif.cmd_ready !== 1'b1) fail($sformatf("cmd_ready is %b", vif.cmd_ready));
        if (stalled && (vif.res_valid !== 1'b1 || vif.res_data !== held_data || vif.res_last !== held_last)) begin
          fail($sformatf("beat %h (last %b) held by res_ready 0 changed to %h (last %b, valid %b)",
                         held_data, held_last, vif.res_data, vif.res_last, vif.res_valid));
        end
        if (vif.res_valid === 1'b1 && $isunknown({vif.res_data, vif.res_last})) fail($sformatf("res_data %h has unknown bits", vif.res_data));
        stalled = vif.res_valid === 1'b1 && vif.res_ready !== 1'b1;
        held_data = vif.res_data;
        held_last = vif.res_last;
        if (vif.res_valid === 1'b1 && vif.res_ready === 1'b1) take_beat(vif.res_data, vif.res_last);
      end
      if (model_on) begin
        while (model.errors.size() > 0) fail({"model: ", model.errors.pop_front()});
      end
    endfunction

    // sample source

    typedef struct {
      bit        present;
      bit        system;
      int        code_init;
      real       amplitude;
      real       doppler;
      real       code_rate;
      real       code_phase;
      int        sec_offset;
      bit [99:0] secondary;
    } satellite_t;

    satellite_t        satellites [2];
    byte unsigned      satellite_chips [2][];
    real               noise_sigma = 1.5;
    bit                sampler_on = 1'b0;
    int                sampler_hold = 0;
    longint            sampler_stop = -1;
    longint            last_sample_cycle = -100;
    longint            mark_from = 0;
    int                sample_source = 0;

    function real gaussian();
      real total;
      total = 0.0;
      for (int k = 0; k < 4; k++) total += real'(rand64() % 1000000) / 1000000.0 - 0.5;
      return total * 1.7320508;
    endfunction

    function logic [7:0] quantize(input real i_value, input real q_value);
      longint i_int;
      longint q_int;
      i_int = round_away(i_value);
      q_int = round_away(q_value);
      if (i_int > 7) i_int = 7;
      if (i_int < -8) i_int = -8;
      if (q_int > 7) q_int = 7;
      if (q_int < -8) q_int = -8;
      return {i_int[3:0], q_int[3:0]};
    endfunction

    function logic [7:0] signal_sample(input longint t);
      real i_value;
      real q_value;
      real code;
      real angle;
      longint period;
      int index;
      int symbol;
      i_value = noise_sigma * gaussian();
      q_value = noise_sigma * gaussian();
      for (int s = 0; s < 2; s++) begin
        if (!satellites[s].present) continue;
        code = satellites[s].code_phase + satellites[s].code_rate * real'(t);
        period = longint'($floor(code / 10230.0));
        index = int'(longint'($floor(code)) - period * 10230);
        symbol = satellite_chips[s][index] ? -1 : 1;
        if (satellites[s].secondary[int'((period + satellites[s].sec_offset) % 100)]) symbol = -symbol;
        angle = 2.0 * 3.14159265358979 * satellites[s].doppler * real'(t);
        i_value += satellites[s].amplitude * real'(symbol) * $cos(angle);
        q_value += satellites[s].amplitude * real'(symbol) * $sin(angle);
      end
      return quantize(i_value, q_value);
    endfunction

    function bit mark_of(input longint index);
      return index >= mark_from && (index - mark_from) % 65536 == 0;
    endfunction

    bit ready_random = 1'b0;

    // one sample every four cycles while the sampler runs
    function void falling();
      if (ready_random) vif.res_ready = rand64() % 3 != 0;
      if (sampler_on) begin
        if (sampler_hold == 0 && vif.rst_n && (sampler_stop < 0 || samples_sent <= sampler_stop) &&
            cycle + 1 - last_sample_cycle >= 4) begin
          vif.smp_valid = 1'b1;
          vif.smp_mark  = mark_of(samples_sent);
          vif.smp_data  = sample_source == 1 ? signal_sample(samples_sent) : 8'(rand64());
          last_sample_cycle = cycle + 1;
        end else begin
          vif.smp_valid = 1'b0;
          vif.smp_mark  = 1'b0;
          vif.smp_data  = 8'(rand64());
        end
      end
    endfunction

    task start_sampler();
      sampler_stop = -1;
      sampler_hold = 0;
      sampler_on = 1'b1;
    endtask

    // a sample offered at this edge is withdrawn
    task stop_sampler();
      sampler_on = 1'b0;
      vif.smp_valid = 1'b0;
      vif.smp_mark  = 1'b0;
    endtask

    task wait_samples(input longint count);
      longint target;
      target = samples_sent + count;
      while (samples_sent < target) tick();
    endtask

    task wait_sample_time(input longint t);
      while (samples_sent < t) tick();
    endtask

    // samples with one command at a fixed cycle, for directed runs with the sampler off
    task run_samples(input int count, input int command_at = -1, input logic [71:0] command = 72'd0);
      for (int c = 0; c < 4 * count; c++) begin
        vif.smp_valid = c % 4 == 0;
        vif.smp_mark  = vif.smp_valid && mark_of(samples_sent);
        vif.smp_data  = 8'(rand64());
        if (c == command_at) begin
          if (vif.cmd_ready !== 1'b1) fail("cmd_ready is 0 where a command is due");
          vif.cmd_valid = 1'b1;
          vif.cmd_data  = command;
        end else if (command_at >= 0) begin
          vif.cmd_valid = 1'b0;
        end
        tick();
      end
      vif.smp_valid = 1'b0;
      vif.smp_mark  = 1'b0;
      if (command_at >= 0) vif.cmd_valid = 1'b0;
    endtask

    // command port, shared by the runs and the correction sender
    bit         port_busy = 1'b0;
    logic [7:0] next_tag = 8'd1;
    int         ready_limit = 2000;

    task send(input logic [3:0] op, input logic [3:0] slot, input logic [63:0] payload);
      int waited;
      while (port_busy) tick();
      port_busy = 1'b1;
      vif.cmd_valid = 1'b1;
      vif.cmd_data  = command_word(op, slot, payload);
      waited = 0;
      while (vif.cmd_ready !== 1'b1) begin
        tick();
        waited++;
        if (waited > ready_limit) begin
          fail($sformatf("cmd_ready stayed 0 for %0d cycles with command %h waiting", waited, vif.cmd_data));
          break;
        end
      end
      tick();
      vif.cmd_valid = 1'b0;
      vif.cmd_data  = {8'(rand64()), rand64()};
      port_busy = 1'b0;
    endtask

    // cycles after the last transfer until cmd_ready is 1 again
    task wait_ready(input int limit, input string what, output int waited);
      waited = 0;
      while (vif.cmd_ready !== 1'b1) begin
        tick();
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: cmd_ready still 0 %0d cycles after the command was taken", what, waited));
          return;
        end
      end
    endtask

    task write_register(input int slot, input logic [7:0] index, input logic [31:0] value);
      send(OP_WRITE, 4'(slot), {index, 24'd0, value});
      mirror_write(slot, index, value);
    endtask

    task read_raw(input int slot, input logic [7:0] index, input int age, output logic [31:0] data,
                            output logic error);
      logic [7:0] tag;
      record_t    r;
      int         waited;
      tag = next_tag;
      next_tag = next_tag + 8'd1;
      send(OP_READ, 4'(slot), {index, tag, 1'b0, 7'(age), 40'd0});
      waited = 0;
      while (read_records.size() == 0 && waited < ready_limit) begin
        tick();
        waited++;
      end
      data = 32'd0;
      error = 1'b1;
      if (read_records.size() == 0) begin
        fail($sformatf("no READ record for slot %0d register 0x%02h", slot, index));
        return;
      end
      r = read_records.pop_front();
      if (r.beat[0][55:48] != tag || r.beat[0][47:33] != 15'd0) begin
        fail($sformatf("READ of slot %0d register 0x%02h answered with %h, expected tag 0x%02h and bits 47:33 zero",
                       slot, index, r.beat[0], tag));
      end
      data = r.beat[0][31:0];
      error = r.beat[0][32];
    endtask

    task read_register(input int slot, input logic [7:0] index, output logic [31:0] data, input int age = 0);
      logic error;
      read_raw(slot, index, age, data, error);
      if (error !== 1'b0) fail($sformatf("READ of slot %0d register 0x%02h ended with an error", slot, index));
    endtask

    task expect_register(input int slot, input logic [7:0] index, input logic [31:0] expected,
                                   input string name, input int age = 0);
      logic [31:0] data;
      read_register(slot, index, data, age);
      if (data !== expected) fail($sformatf("%s of slot %0d reads 0x%08h, expected 0x%08h", name, slot, data, expected));
    endtask

    task expect_error(input int slot, input logic [7:0] index);
      logic [31:0] data;
      logic        error;
      read_raw(slot, index, 0, data, error);
      if (error !== 1'b1) fail($sformatf("READ of slot %0d register 0x%02h answered 0x%08h without an error", slot, index, data));
    endtask

    // compares with the mirrors and the model
    task check_register(input int slot, input logic [7:0] index, input int age = 0);
      logic [31:0] data;
      logic [31:0] expected;
      bit          known;
      read_register(slot, index, data, age);
      expected = expected_value(slot, index, age, known);
      if (known && data !== expected) begin
        fail($sformatf("register 0x%02h of slot %0d (age %0d) reads 0x%08h, expected 0x%08h", index, slot, age, data, expected));
      end
    endtask

    task expect_queue(input int slot, input int queued);
      expect_register(slot, REG_QUEUE, {16'(drops_value[slot]), 10'd0, 6'(queued)}, "QUEUE");
    endtask

    // corrections, from the runs or as the projection sends them

    typedef struct {
      int          slot;
      logic [63:0] word;
    } correction_entry_t;

    correction_entry_t correction_queue [$];
    int                aiding_mode [SLOTS];
    longint            line_of_sight [SLOTS][4];
    longint            projection_kv = 0;
    longint            projection_ka = 0;
    longint            vehicle_velocity [3];
    longint            vehicle_accel [3];
    int                quadrant [SLOTS];

    function prediction_t prediction_at(input longint t0);
      prediction_t p;
      longint step;
      step = t0 / PREDICTION_PERIOD;
      p.t0 = t0;
      p.vx = vehicle_velocity[0] + step * 3 * vehicle_accel[0] / 1000;
      p.vy = vehicle_velocity[1] + step * 3 * vehicle_accel[1] / 1000;
      p.vz = vehicle_velocity[2] + step * 3 * vehicle_accel[2] / 1000;
      p.ax = vehicle_accel[0];
      p.ay = vehicle_accel[1];
      p.az = vehicle_accel[2];
      p.accepted_at = 0;
      return p;
    endfunction

    function void queue_correction(input int slot, input logic [63:0] word);
      correction_t entry;
      int          ch;
      correction_queue.push_back('{slot, word});
      if (!model_on) return;
      entry.tag = int'(word[63:60]);
      entry.epoch = int'(word[59:44]);
      entry.phase = longint'(word[43:28]);
      entry.accel = sext(longint'(word[27:4]), 24);
      ch = channel_of(slot);
      for (int b = 0; b < model.states[ch].size(); b++) model.states[ch][b].queue.push_back(entry);
    endfunction

    // the correction for the epoch two ahead of a report
    function void answer_report(input int slot, input logic [3:0] tag, input int epoch, input longint t);
      prediction_t p;
      longint target;
      longint t0;
      longint phase;
      longint accel;
      case (aiding_mode[slot])
        AIDING_PROJECTED: begin
          target = t + EPOCH_LEAD;
          t0 = target - target % PREDICTION_PERIOD;
          p = prediction_at(t0);
          project(p, target - t0, line_of_sight[slot][0], line_of_sight[slot][1], line_of_sight[slot][2],
                  line_of_sight[slot][3], projection_kv, projection_ka, phase, accel);
        end
        AIDING_PHASE, AIDING_FULL: begin
          quadrant[slot]++;
          phase = longint'({2'(quadrant[slot]), 14'(rand64())});
          accel = aiding_mode[slot] == AIDING_FULL ? rand_range(-(1 << 18), 1 << 18) : 0;
        end
        default: return;
      endcase
      queue_correction(slot, correction(tag, epoch + 2, 16'(phase), 24'(accel)));
    endfunction

    task send_corrections();
      forever begin
        tick();
        if (correction_queue.size() != 0 && !port_busy && vif.rst_n === 1'b1) begin
          correction_entry_t entry;
          entry = correction_queue.pop_front();
          send(OP_CORRECT, 4'(entry.slot), entry.word);
        end
      end
    endtask

    // records against the model

    int          epochs_seen [SLOTS];
    int          next_epoch [SLOTS];
    logic [63:0] open_epoch [SLOTS];
    bit          epoch_open [SLOTS];
    longint      first_epoch_time [SLOTS];
    longint      last_epoch_time [SLOTS];
    int          meas_checked = 0;
    int          worst_lone_latency = -1;
    int          worst_queued_latency = -1;
    int          aided_late = 0;
    int          unaided_late = 0;
    bit          exact_offsets = 1'b0;
    bit          locked_seen [SLOTS];

    function bit epoch_logged(input int ch, input longint t);
      for (int i = model.epoch_log_time[ch / 16].size() - 1; i >= 0; i--) begin
        if (model.epoch_log_channel[ch / 16][i] == ch && model.epoch_log_time[ch / 16][i] == t) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void check_track(input record_t r);
      int          slot;
      int          ch;
      longint      t;
      string       report;
      trk_record   matched;
      logic [63:0] beats [6];
      int          latency;
      int          offset;
      slot = record_slot(r);
      if (r.beat[0][55:54] !== vif.part_id || slot >= SLOTS) begin
        fail($sformatf("record %h is for channel %0d, not a slot of partition %0d", r.beat[0], r.beat[0][55:50], vif.part_id));
        return;
      end
      ch = channel_of(slot);

      // epoch report
      if (record_type(r) == TYPE_EPOCH) begin
        t = extend_time(r.samples_at, r.beat[0][15:0]);
        if (r.beat[0][49:46] != tag_value[slot] || record_epoch(r) != (next_epoch[slot] & 16'hffff) ||
            r.beat[0][29] !== 1'b1 || r.beat[0][28:16] != 13'd0) begin
          fail($sformatf("EPOCH of slot %0d is %h, expected tag %0d, epoch %0d, time valid and bits 28:16 zero",
                         slot, r.beat[0], tag_value[slot], next_epoch[slot]));
        end
        if (!epoch_logged(ch, t)) fail($sformatf("EPOCH of slot %0d at sample time %0d, where the model has no epoch", slot, t));
        next_epoch[slot]++;
        epochs_seen[slot]++;
        if (first_epoch_time[slot] < 0) first_epoch_time[slot] = t;
        last_epoch_time[slot] = t;
        // a measurement follows only an epoch that completes a coherent sum
        open_epoch[slot] = r.beat[0];
        epoch_open[slot] = 1'b0;
        foreach (model.states[ch][0].expected[i]) begin
          if (model.states[ch][0].expected[i].epoch == record_epoch(r)) epoch_open[slot] = 1'b1;
        end
        answer_report(slot, r.beat[0][49:46], record_epoch(r), t);
        return;
      end

      // measurement, after its own epoch report
      if (!epoch_open[slot] || open_epoch[slot][55:29] !== r.beat[0][55:29] || r.beat[1][63:48] != 16'd0 ||
          r.beat[1][47:32] != open_epoch[slot][15:0]) begin
        fail($sformatf("MEAS of slot %0d (%h %h) does not follow its EPOCH (%h)", slot, r.beat[0], r.beat[1], open_epoch[slot]));
      end
      epoch_open[slot] = 1'b0;
      for (int b = 0; b < 6; b++) beats[b] = r.beat[b];
      beats[0][63:56] = 8'(meas_checked);
      beats[1][63:32] = 32'(extend_time(r.samples_at, r.beat[1][47:32]));
      if (debug) begin
        $display("cycle %0d: MEAS slot %0d epoch %0d error %0d locked %b aided %b queued %b latency %0d offset %0d",
                 cycle, slot, record_epoch(r), $signed(r.beat[0][15:0]), r.beat[0][26], r.beat[0][28], r.beat[0][27],
                 r.beat[0][23:16], r.beat[4][39:32]);
      end
      report = model.check_record(beats, matched);
      if (report != "") fail($sformatf("MEAS of slot %0d differs from the model: %s", slot, report));
      if (matched != null) meas_checked++;

      latency = int'(r.beat[0][23:16]);
      offset  = int'(r.beat[4][39:32]);
      if (latency % 4 != 0) fail($sformatf("slot %0d epoch %0d: load_latency %0d is not a multiple of 4", slot, record_epoch(r), latency));
      if (!r.beat[0][27]) begin
        if (latency > 40) fail($sformatf("slot %0d epoch %0d: load_latency %0d with no other epoch pending (bound 40)",
                                         slot, record_epoch(r), latency));
        if (latency > worst_lone_latency) worst_lone_latency = latency;
      end else begin
        if (latency > 40 + 32 * (SLOTS - 1)) fail($sformatf("slot %0d epoch %0d: queued load_latency %0d (bound %0d)",
                                                             slot, record_epoch(r), latency, 40 + 32 * (SLOTS - 1)));
        if (latency > worst_queued_latency) worst_queued_latency = latency;
      end
      if (exact_offsets && offset != latency / 4) begin
        fail($sformatf("slot %0d epoch %0d: load_offset %0d after load_latency %0d with a sample every 4 cycles, expected %0d",
                       slot, record_epoch(r), offset, latency, latency / 4));
      end
      if (r.beat[0][26]) locked_seen[slot] = 1'b1;
      if (record_epoch(r) >= 2) begin
        if (r.beat[0][28]) aided_late++;
        else unaided_late++;
      end
    endfunction

    // model views

    function longint samples_to_epoch(input int slot);
      trk_channel_state s;
      longint remaining;
      s = model.channel_state(channel_of(slot));
      if (!s.enable || s.code_rate == 0) return 64'h7fff_ffff;
      remaining = (longint'(CODE_LENGTH - s.chip) << 32) - s.code_phase;
      return (remaining + s.code_rate - 1) / s.code_rate - (samples_sent - s.position);
    endfunction

    function bit quiet(input int slot, input longint margin);
      trk_channel_state s;
      s = model.channel_state(channel_of(slot));
      if (!s.enable) return 1'b1;
      if (s.waiting || epoch_open[slot]) return 1'b0;
      if (samples_to_epoch(slot) < margin) return 1'b0;
      if (s.history_written > 0 && samples_sent < s.load_at + margin) return 1'b0;
      return 1'b1;
    endfunction

    function bit all_quiet(input longint margin);
      for (int s = 0; s < SLOTS; s++) if (!quiet(s, margin)) return 1'b0;
      return 1'b1;
    endfunction

    task wait_quiet(input int slot, input longint margin);
      int guard;
      guard = 0;
      while (!(slot < 0 ? all_quiet(margin) : quiet(slot, margin))) begin
        tick();
        guard++;
        if (guard > 200000) begin
          fail($sformatf("slot %0d never came %0d samples clear of its epochs", slot, margin));
          return;
        end
      end
    endtask

    // a write that must land between two known samples
    task paused_write(input int slot, input logic [7:0] index, input logic [31:0] value);
      int waited;
      sampler_hold++;
      ticks(4);
      write_register(slot, index, value);
      wait_ready(100, $sformatf("write of register 0x%02h of slot %0d", index, slot), waited);
      ticks(8);
      sampler_hold--;
    endtask

    // channel set-up

    typedef struct {
      bit        enable;
      bit        system;
      int        coherent;
      int        sec_start;
      bit [99:0] secondary;
      int        code_init;
      longint    code_rate;
      longint    carrier_rate;
      longint    carrier_accel;
      int        start_chip;
      int        start_fraction;
    } channel_config_t;

    function channel_config_t random_config(input longint code_rate);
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

    // every register of a configuration, CONFIG last
    task configure(input int slot, input channel_config_t c);
      int waited;
      write_register(slot, REG_CODE_INIT, 32'(c.code_init));
      write_register(slot, REG_CODE_RATE, c.code_rate[31:0]);
      for (int k = 0; k < 4; k++) begin
        write_register(slot, REG_SEC_CODE0 + 8'(k), k == 3 ? {28'd0, c.secondary[99:96]} : c.secondary[k * 32 +: 32]);
      end
      write_register(slot, REG_CARR_RATE_LO, c.carrier_rate[31:0]);
      write_register(slot, REG_CARR_RATE_HI, {16'd0, c.carrier_rate[47:32]});
      write_register(slot, REG_CARR_ACCEL, {8'd0, c.carrier_accel[23:0]});
      write_register(slot, REG_CODE_START, {16'(c.start_fraction), 2'b00, 14'(c.start_chip)});
      write_register(slot, REG_CONFIG, config_word(c.enable, c.system, c.coherent, c.sec_start));
      wait_ready(84, $sformatf("CONFIG of slot %0d", slot), waited);
    endtask

    task set_gains(input int k1, input int k2, input int k3, input int kd);
      write_register(0, REG_K1, 32'(k1));
      write_register(0, REG_K2, 32'(k2));
      write_register(0, REG_K3, 32'(k3));
      write_register(0, REG_KD, 32'(kd));
    endtask

    function void satellite(input int index, input bit system, input int code_init, input real doppler_hz,
                                      input real chip0, input int sec_offset);
      satellites[index].present = 1'b1;
      satellites[index].system = system;
      satellites[index].code_init = code_init;
      satellites[index].amplitude = 2.2;
      satellites[index].doppler = real'(carrier_word(doppler_hz)) / 72057594037927936.0;
      satellites[index].code_rate = real'(FAST_RATE) / 4294967296.0;
      satellites[index].code_phase = chip0;
      satellites[index].sec_offset = sec_offset;
      satellites[index].secondary = {rand64(), rand64()};
      satellite_chips[index] = primary_code(system, code_init);
    endfunction

    function longint carrier_word(input real doppler_hz);
      return round_away(doppler_hz / 32.736e6 * 72057594037927936.0);
    endfunction

    // a channel on a satellite, with a base code rate that leaves room for the carrier aiding
    function channel_config_t on_satellite(input int s, input real doppler_error_hz, input int coherent);
      channel_config_t c;
      longint word;
      word = carrier_word(satellites[s].doppler * 32.736e6 + doppler_error_hz);
      c.enable = 1'b1;
      c.system = satellites[s].system;
      c.coherent = coherent;
      c.sec_start = satellites[s].sec_offset;
      c.secondary = satellites[s].secondary;
      c.code_init = satellites[s].code_init;
      c.carrier_rate = word;
      c.carrier_accel = 0;
      c.code_rate = zext(FAST_RATE - (((word >>> 24) * 570) >>> 16), 32);
      c.start_chip = int'($floor(satellites[s].code_phase));
      c.start_fraction = int'($floor((satellites[s].code_phase - $floor(satellites[s].code_phase)) * 65536.0));
      return c;
    endfunction

    // reset release

    longint release_cycle = 0;

    function void clear_state();
      for (int k = 0; k < 4; k++) gain_value[k] = 16'd0;
      staged_low = 32'd0;
      staged_high = 32'd0;
      staged_accel = 32'd0;
      staged_start = 32'd0;
      for (int s = 0; s < SLOTS; s++) begin
        config_value[s] = 32'd0;
        code_init_value[s] = 32'd0;
        code_rate_value[s] = 32'd0;
        for (int k = 0; k < 4; k++) secondary_value[s][k] = 32'd0;
        tag_value[s] = 4'd0;
        drops_value[s] = 0;
        epochs_seen[s] = 0;
        next_epoch[s] = 0;
        epoch_open[s] = 1'b0;
        open_epoch[s] = '0;
        first_epoch_time[s] = -1;
        last_epoch_time[s] = -1;
      end
      samples_sent = 0;
      last_sample_cycle = -100;
      read_records.delete();
      track_records.delete();
      correction_queue.delete();
      if (use_model) begin
        model = new();
        model_on = 1'b1;
        checks_on = 1'b1;
      end else begin
        model = null;
        model_on = 1'b0;
        checks_on = 1'b0;
      end
    endfunction

    task hold_reset(input int cycles);
      for (int c = 0; c < cycles; c++) begin
        tick();
        if (vif.cmd_ready !== 1'b0 || vif.res_valid !== 1'b0) begin
          fail($sformatf("cmd_ready %b and res_valid %b while rst_n is 0, expected 0", vif.cmd_ready, vif.res_valid));
        end
      end
    endtask

    // released between two edges: the partition leaves reset at the second and cmd_ready is 1 from the third
    task release_reset();
      vif.rst_n = 1'b1;
      release_cycle = cycle;
      for (int edge_number = 1; edge_number <= 3; edge_number++) begin
        tick();
        if (vif.cmd_ready !== (edge_number == 3) || vif.res_valid !== 1'b0) begin
          fail($sformatf("cmd_ready %b and res_valid %b after rising edge %0d from the release of rst_n, expected %b and 0",
                         vif.cmd_ready, vif.res_valid, edge_number, edge_number == 3));
        end
      end
      clear_state();
    endtask

    // the release keeps one phase against the cycle count, so the lane ring does too
    task fresh_reset();
      vif.rst_n = 1'b0;
      ticks(3);
      hold_reset(6);
      while (cycle % 4 != 0) hold_reset(1);
      release_reset();
    endtask

    // end of a run with the model

    task check_accounting();
      trk_channel_state s;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (model.lost[channel_of(slot)]) continue;
        s = model.states[channel_of(slot)][0];
        if (s.expected.size() != 0 || s.waiting) begin
          fail($sformatf("slot %0d: %0d measurements expected but not received", slot, s.expected.size()));
        end
        if (s.reports != epochs_seen[slot]) begin
          fail($sformatf("slot %0d: %0d EPOCH records for %0d epochs in the model", slot, epochs_seen[slot], s.reports));
        end
      end
      if (model.missing_records != 0) fail($sformatf("%0d measurements never came", model.missing_records));
    endtask

    task read_every_state();
      for (int slot = 0; slot < SLOTS; slot++) begin
        check_register(slot, REG_CONFIG);
        check_register(slot, REG_CODE_RATE);
        check_register(slot, REG_STATUS);
        check_register(slot, REG_QUEUE);
      end
      expect_register(0, REG_OVERRUNS, 32'd0, "OVERRUNS");
      expect_register(0, REG_RESULT_DROPS, 32'd0, "RESULT_DROPS");
    endtask

    task history_sweep(input int slot, input int ages);
      for (int age = 0; age < ages && age < next_epoch[slot] && age < 128; age++) begin
        wait_quiet(slot, 200);
        check_register(slot, REG_HISTORY, age);
      end
    endtask

    // resets

    task test_resets();
      logic [31:0] data;
      logic        error;
      int          waited;
      channel_config_t c;
      vif.part_id = 2'd1;

      // a read held valid across the release is taken once, at the fourth rising edge
      vif.cmd_valid = 1'b1;
      vif.cmd_data  = command_word(OP_READ, 4'd0, {REG_K1, 8'hA5, 48'd0});
      hold_reset(8);
      release_reset();
      tick();
      vif.cmd_valid = 1'b0;
      if (accept_cycle != release_cycle + 4) begin
        fail($sformatf("the read held across the release was taken %0d edges after it, expected 4", accept_cycle - release_cycle));
      end
      ticks(20);
      if (read_records.size() != 1 || read_records[0].beat[0] !== {TYPE_READ, 8'hA5, 48'd0}) begin
        fail($sformatf("%0d READ records after one read across the release, first %h", read_records.size(),
                       read_records.size() > 0 ? read_records[0].beat[0] : 64'd0));
      end
      read_records.delete();

      // every register after the first reset
      reset_values();

      // a write, and then a correction, in the first cycle after the reset ends
      first_cycle_command(command_word(OP_WRITE, 4'd0, {REG_K2, 24'd0, 32'h0000_7E57}));
      mirror_write(0, REG_K2, 32'h0000_7E57);
      expect_register(0, REG_K2, 32'h0000_7E57, "K2 written in the first cycle after reset");
      first_cycle_command(command_word(OP_CORRECT, 4'd2, correction(4'd0, 9, 16'h1234)));
      expect_queue(2, 1);
      expect_register(0, REG_K2, 32'd0, "K2 after the next reset");

      // mid-traffic: every slot tracking, a queue full, records waiting and a configuration seeking
      set_gains('h0400, 'h0040, 'h0001, 'h0100);
      for (int s = 0; s < SLOTS; s++) begin
        c = random_config(HALF_RATE);
        c.start_chip = 10150 + 10 * s;
        configure(s, c);
      end
      for (int n = 0; n < QUEUE_DEPTH + 2; n++) send(OP_CORRECT, 4'd1, correction(tag_value[1], 1000 + n, 16'(n)));
      drops_value[1] = 2;
      expect_queue(1, QUEUE_DEPTH);
      vif.res_ready = 1'b0;
      start_sampler();
      wait_samples(300);
      if (track_records.size() != 0) fail("records left with res_ready at 0");
      write_register(3, REG_CODE_START, 32'd0);
      write_register(3, REG_CONFIG, 32'h0000_0005);
      ticks(5);
      assert_reset();
      vif.res_ready = 1'b1;
      hold_reset(5);
      release_reset();
      ticks(400);
      if (track_records.size() != 0 || read_records.size() != 0) begin
        fail($sformatf("%0d records came out after the reset, which must drop them", track_records.size() + read_records.size()));
      end
      reset_values();
      stop_sampler();

      // a reset pulse shorter than a cycle, around one rising edge, still resets
      write_register(0, REG_K3, 32'h0000_0033);
      write_register(2, REG_CARR_ACCEL, 32'h00AB_CDEF);
      #(period_ns * 0.2);
      vif.rst_n = 1'b0;
      #(period_ns * 0.6);
      vif.rst_n = 1'b1;
      tick();
      if (vif.cmd_ready !== 1'b0) fail("cmd_ready did not fall with a short reset pulse");
      for (int edge_number = 1; edge_number <= 3; edge_number++) begin
        tick();
        if (vif.cmd_ready !== (edge_number == 3)) begin
          fail($sformatf("cmd_ready %b after rising edge %0d from a short reset pulse, expected %b", vif.cmd_ready, edge_number,
                         edge_number == 3));
        end
      end
      clear_state();
      expect_register(0, REG_K3, 32'd0, "K3 after a short reset");
      expect_register(2, REG_CARR_ACCEL, 32'd0, "CARR_ACCEL after a short reset");

      // test_mode bypasses the synchronizer, so the release takes effect at the first edge
      vif.test_mode = 1'b1;
      vif.rst_n = 1'b0;
      hold_reset(4);
      vif.rst_n = 1'b1;
      tick();
      if (vif.cmd_ready !== 1'b1) fail($sformatf("cmd_ready %b after the first edge from a release in test mode, expected 1", vif.cmd_ready));
      ticks(4);
      vif.test_mode = 1'b0;
      ticks(2);
      clear_state();
      read_raw(0, REG_K1, 0, data, error);
      if (error !== 1'b0 || data !== 32'd0) fail($sformatf("K1 after the reset in test mode reads 0x%08h, error %b", data, error));
      reset_values();
    endtask

    task assert_reset();
      #(period_ns * 0.3);
      vif.rst_n = 1'b0;
      #(period_ns * 0.05);
      if (vif.cmd_ready !== 1'b0 || vif.res_valid !== 1'b0) fail($sformatf("cmd_ready %b and res_valid %b did not fall with rst_n", vif.cmd_ready, vif.res_valid));
      tick();
    endtask

    task first_cycle_command(input logic [71:0] command);
      int waited;
      assert_reset();
      vif.cmd_valid = 1'b1;
      vif.cmd_data  = command;
      hold_reset(4);
      release_reset();
      tick();
      vif.cmd_valid = 1'b0;
      if (accept_cycle != release_cycle + 4) begin
        fail($sformatf("command %h held across the release was taken %0d edges after it, expected 4", command,
                       accept_cycle - release_cycle));
      end
      wait_ready(20, "command in the first cycle after reset", waited);
    endtask

    task reset_values();
      logic [7:0] indexes [$];
      indexes = '{REG_CONFIG, REG_CODE_INIT, REG_CARR_RATE_LO, REG_CARR_RATE_HI, REG_CARR_ACCEL, REG_CODE_RATE,
                  REG_CODE_START, 8'h08, 8'h09, 8'h0A, REG_SEC_CODE3, REG_STATUS, REG_QUEUE};
      for (int s = 0; s < SLOTS; s++) begin
        foreach (indexes[i]) expect_register(s, indexes[i], 32'd0, $sformatf("register 0x%02h after reset", indexes[i]));
      end
      for (int k = 0; k < 6; k++) expect_register(0, REG_K1 + 8'(k), 32'd0, $sformatf("register 0x%02h after reset", REG_K1 + 8'(k)));
    endtask

    // registers

    task test_registers();
      logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
      logic [7:0]  unmapped [$];
      logic [31:0] value;
      int          lengths [8] = '{0, 1, 2, 99, 100, 101, 127, 64};
      int          starts [10] = '{0, 1, 15, 16, 255, 256, 8190, 10229, 10230, 16383};
      int          waited;
      channel_config_t c;
      vif.part_id = 2'd2;
      fresh_reset();
      reset_values();

      // slots that are not built answer with an error and change nothing
      for (int s = SLOTS; s < 16; s++) begin
        expect_error(s, REG_CONFIG);
        expect_error(s, REG_STATUS);
        expect_error(s, REG_CARR_RATE_LO);
        expect_error(s, REG_CODE_START);
        write_register(s, REG_CARR_RATE_LO, 32'hDEAD_BEEF);
        write_register(s, REG_CARR_RATE_HI, 32'h0000_BEEF);
        write_register(s, REG_CARR_ACCEL, 32'h00AD_BEEF);
        write_register(s, REG_CODE_START, 32'hBEEF_1234);
        write_register(s, REG_CONFIG, 32'h0000_0005);
        write_register(s, REG_CODE_RATE, 32'h1234_5678);
        send(OP_CORRECT, 4'(s), correction(4'd0, 5, 16'h1111));
      end
      expect_error(SLOTS, REG_HISTORY);
      expect_error(15, REG_QUEUE);
      expect_error(15, REG_SEC_CODE0);
      reset_values();

      // unmapped registers answer with an error, and writes to them change nothing
      unmapped = '{8'h07, 8'h0C, 8'h0F, 8'h12, 8'h1F, 8'h21, 8'h30, 8'h3F, 8'h46, 8'h47, 8'h80, 8'hFF};
      foreach (unmapped[i]) begin
        expect_error(0, unmapped[i]);
        expect_error(3, unmapped[i]);
        write_register(1, unmapped[i], 32'hFFFF_FFFF);
      end
      reset_values();

      // partition gains, and the counters that are read-only
      foreach (patterns[i]) begin
        for (int k = 0; k < 4; k++) write_register(0, REG_K1 + 8'(k), patterns[i] ^ (32'h1111 << k));
        for (int k = 3; k >= 0; k--) write_register(0, REG_K1 + 8'(k), patterns[i] ^ (32'h0101 << k));
        for (int k = 0; k < 4; k++) expect_register(0, REG_K1 + 8'(k), {16'd0, gain_value[k]}, $sformatf("K%0d", k + 1));
      end
      for (int k = 0; k < 4; k++) begin
        value = 32'(rand64());
        write_register(0, REG_K1 + 8'(k), value);
        for (int j = 0; j < 4; j++) expect_register(0, REG_K1 + 8'(j), {16'd0, gain_value[j]}, $sformatf("K%0d", j + 1));
      end
      write_register(0, REG_OVERRUNS, 32'hFFFF_FFFF);
      write_register(0, REG_RESULT_DROPS, 32'hFFFF_FFFF);
      expect_register(0, REG_OVERRUNS, 32'd0, "OVERRUNS");
      expect_register(0, REG_RESULT_DROPS, 32'd0, "RESULT_DROPS");

      // staging registers are shared by the slots of the partition
      for (int round = 0; round < 6; round++) begin
        value = round < 4 ? patterns[round] : 32'(rand64());
        write_register(round % SLOTS, REG_CARR_RATE_LO, value);
        write_register((round + 1) % SLOTS, REG_CARR_RATE_HI, ~value);
        write_register((round + 2) % SLOTS, REG_CARR_ACCEL, value ^ 32'h00F0_F0F0);
        write_register((round + 3) % SLOTS, REG_CODE_START, ~value ^ 32'h0001_0001);
        for (int s = 0; s < SLOTS; s++) begin
          check_register(s, REG_CARR_RATE_LO);
          check_register(s, REG_CARR_RATE_HI);
          check_register(s, REG_CARR_ACCEL);
          check_register(s, REG_CODE_START);
        end
      end

      // per-slot registers, each slot with its own values
      for (int round = 0; round < 6; round++) begin
        for (int s = 0; s < SLOTS; s++) begin
          value = round < 4 ? patterns[round] : 32'(rand64());
          write_register(s, REG_CODE_INIT, value ^ 32'(s * 'h111));
          write_register(s, REG_CODE_RATE, value ^ 32'(s * 'h1011));
          for (int k = 0; k < 4; k++) write_register(s, REG_SEC_CODE0 + 8'(k), (round < 2 ? value : 32'(rand64())) ^ 32'(k << s));
        end
        for (int s = 0; s < SLOTS; s++) begin
          check_register(s, REG_CODE_INIT);
          check_register(s, REG_CODE_RATE);
          for (int k = 0; k < 4; k++) check_register(s, REG_SEC_CODE0 + 8'(k));
        end
      end

      // CONFIG of disabled channels: length clamped, start index as written, tag counted
      for (int round = 0; round < 18; round++) begin
        for (int s = 0; s < SLOTS; s++) begin
          value = 32'(rand64());
          value[0] = 1'b0;
          value[8:2] = 7'(lengths[(round + s) % 8]);
          write_register(s, REG_CONFIG, value);
        end
        for (int s = 0; s < SLOTS; s++) begin
          check_register(s, REG_CONFIG);
          expect_register(s, REG_STATUS, {12'd0, tag_value[s], 16'd0}, "STATUS");
        end
      end

      // read-only channel registers
      for (int s = 0; s < SLOTS; s++) begin
        write_register(s, REG_STATUS, 32'hFFFF_FFFF);
        write_register(s, REG_QUEUE, 32'hFFFF_FFFF);
        write_register(s, REG_HISTORY, 32'hFFFF_FFFF);
        expect_register(s, REG_STATUS, {12'd0, tag_value[s], 16'd0}, "STATUS");
        expect_queue(s, 0);
      end

      // enabled channels, from start chips with every length of code seek
      worst_config = 0;
      foreach (starts[i]) begin
        c = random_config(FAST_RATE);
        c.start_chip = starts[i];
        c.system = i % 2;
        c.coherent = lengths[i % 8];
        configure(i % SLOTS, c);
        write_register(i % SLOTS, REG_CONFIG, config_word(1'b1, c.system, c.coherent, c.sec_start));
        wait_ready(84, $sformatf("CONFIG from start chip %0d", starts[i]), waited);
        if (waited > worst_config) worst_config = waited;
        check_register(i % SLOTS, REG_CONFIG);
        expect_register(i % SLOTS, REG_STATUS, {11'd0, 1'b1, tag_value[i % SLOTS], 16'd0}, "STATUS of an enabled channel");
      end
      $display("[registers] CONFIG answered within %0d cycles", worst_config);

      // rate writes to enabled channels go through the lane's load port
      for (int s = 0; s < SLOTS; s++) begin
        write_register(s, REG_CARR_RATE_LO, 32'(rand64()));
        write_register(s, REG_CARR_RATE_HI, 32'(rand64()));
        wait_ready(20, "CARR_RATE_HI of an enabled channel", waited);
        write_register(s, REG_CARR_ACCEL, 32'(rand64()));
        wait_ready(20, "CARR_ACCEL of an enabled channel", waited);
        write_register(s, REG_CODE_RATE, 32'(rand64()));
        wait_ready(20, "CODE_RATE of an enabled channel", waited);
        for (int k = REG_CODE_INIT; k <= REG_CODE_START; k++) check_register(s, 8'(k));
        for (int k = 0; k < 4; k++) check_register(s, REG_SEC_CODE0 + 8'(k));
      end

      // history of channels that never ran answers without an error
      for (int s = 0; s < SLOTS; s++) begin
        for (int age = 0; age < 3; age++) begin
          logic [31:0] data;
          read_register(s, REG_HISTORY, data, age * 63);
        end
      end

      // disabled again
      for (int s = 0; s < SLOTS; s++) begin
        write_register(s, REG_CONFIG, 32'h0000_0000);
        check_register(s, REG_CONFIG);
        expect_register(s, REG_STATUS, {12'd0, tag_value[s], 16'd0}, "STATUS of a disabled channel");
      end
    endtask

    // correction queue

    // correction for an epoch far ahead, so no epoch takes it from the queue
    task correct_far(input int slot, input int number);
      send(OP_CORRECT, 4'(slot), correction(tag_value[slot], 1000 + number, 16'(number * 7), 24'(number * 3)));
    endtask

    task enable_slot(input int slot);
      write_register(slot, REG_CONFIG, 32'h0000_0005);
    endtask

    logic [63:0] epoch_beats [$];
    logic [63:0] meas_flags [$];
    logic [63:0] meas_rates [$];

    task take_records(input string round);
      record_t r;
      epoch_beats.delete();
      meas_flags.delete();
      meas_rates.delete();
      while (track_records.size() != 0) begin
        r = track_records.pop_front();
        if (r.beat[0][55:50] != {vif.part_id, 4'd0}) begin
          fail($sformatf("%s: unexpected record of %0d beats, first %h", round, r.size, r.beat[0]));
        end else if (record_type(r) == TYPE_EPOCH) begin
          epoch_beats.push_back(r.beat[0]);
        end else begin
          meas_flags.push_back(r.beat[0]);
          meas_rates.push_back(r.beat[2]);
        end
      end
    endtask

    // start chip 10200, so that the first epoch ends after sample 59 at half a chip a sample
    task restart(input logic [31:0] rate);
      int waited;
      fresh_reset();
      write_register(0, REG_CODE_RATE, rate);
      write_register(0, REG_CODE_START, 32'd10200);
      enable_slot(0);
      wait_ready(84, "CONFIG", waited);
      track_records.delete();
    endtask

    // samples up to the next EPOCH record, then time for the MEAS record
    task run_epoch();
      int reports;
      reports = epoch_reports;
      for (int n = 0; n < 11000 && epoch_reports == reports; n++) run_samples(1);
      ticks(40);
    endtask

    // one epoch with count c, aided or not, and no other epoch pending
    task expect_epoch(input string round, input int count, input logic aided, input logic [15:0] phase);
      take_records(round);
      if (epoch_beats.size() != 1 || meas_flags.size() != 1) begin
        fail($sformatf("%s: %0d EPOCH and %0d MEAS records, expected one of each", round, epoch_beats.size(), meas_flags.size()));
        return;
      end
      if (epoch_beats[0][45:30] != 16'(count) || meas_flags[0][45:30] != 16'(count) || meas_flags[0][27] ||
          meas_flags[0][28] != aided || meas_rates[0][15:0] != phase) begin
        fail($sformatf("%s: epoch %0d, queued %b, aided %b, aiding phase %h, expected epoch %0d, queued 0, aided %b, phase %h",
                       round, meas_flags[0][45:30], meas_flags[0][27], meas_flags[0][28], meas_rates[0][15:0],
                       count, aided, phase));
      end
    endtask

    task test_queue();
      int extra [SLOTS] = '{3, 1, 6, 2};
      int pushes;
      vif.part_id = 2'd3;
      fresh_reset();

      // each queue filled past its depth
      for (int s = 0; s < SLOTS; s++) begin
        enable_slot(s);
        expect_register(s, REG_STATUS, {11'd0, 1'b1, tag_value[s], 16'd0}, "STATUS");
      end
      for (int s = 0; s < SLOTS; s++) begin
        for (int n = 0; n < QUEUE_DEPTH + extra[s]; n++) begin
          correct_far(s, n);
          if (n == QUEUE_DEPTH - 1) expect_queue(s, QUEUE_DEPTH);
        end
        drops_value[s] = extra[s];
        expect_queue(s, QUEUE_DEPTH);
      end
      for (int s = 0; s < SLOTS; s++) expect_queue(s, QUEUE_DEPTH);

      // CONFIG flushes the queue and keeps the drop count
      enable_slot(1);
      expect_queue(1, 0);
      for (int n = 0; n < QUEUE_DEPTH + 2; n++) correct_far(1, n);
      drops_value[1] += 2;
      expect_queue(1, QUEUE_DEPTH);
      enable_slot(3);
      expect_queue(3, 0);
      correct_far(3, 0);
      expect_queue(3, 1);

      // the drop count of slot 0 saturates
      pushes = 16'hFFFF - drops_value[0] - 1;
      for (int n = 0; n < pushes; n++) correct_far(0, n);
      drops_value[0] = 16'hFFFE;
      expect_queue(0, QUEUE_DEPTH);
      for (int n = 0; n < 4; n++) correct_far(0, n);
      drops_value[0] = 16'hFFFF;
      expect_queue(0, QUEUE_DEPTH);
      for (int s = 1; s < SLOTS; s++) expect_queue(s, s == 3 ? 1 : QUEUE_DEPTH);
      if (track_records.size() != 0) fail($sformatf("%0d records without any sample, first %h", track_records.size(), track_records[0].beat[0]));

      // arrival rules against epochs
      tag_rounds();
      past_round();
      order_round();
      full_round();
      dump_rounds();
    endtask

    // old-tag corrections ahead of the epoch's own never reach the queue, so the load keeps the
    // lone latency however many were sent
    task tag_rounds();
      int latency;
      lone_latency = -1;
      for (int stale = 0; stale <= 6; stale++) begin
        restart(HALF_RATE);
        for (int n = 0; n < stale; n++) send(OP_CORRECT, 4'd0, correction(tag_value[0] - 4'd1, 0, 16'h0100));
        send(OP_CORRECT, 4'd0, correction(tag_value[0], 0, 16'h0200));
        expect_queue(0, 1);
        track_records.delete();
        run_epoch();
        expect_epoch($sformatf("%0d old-tag corrections", stale), 0, 1'b1, 16'h0200);
        if (meas_flags.size() == 1) begin
          latency = int'(meas_flags[0][23:16]);
          if (lone_latency < 0) lone_latency = latency;
          if (latency != lone_latency || latency > 40 || latency % 4 != 0) begin
            fail($sformatf("%0d old-tag corrections: load_latency %0d, expected %0d as alone, a multiple of 4 and at most 40",
                           stale, latency, lone_latency));
          end
        end
        expect_queue(0, 0);
      end
      show_lone_latency();
    endtask

    // the simulator folds this count to its value before the loop above when it is read there
    function void show_lone_latency();
      $display("[queue] lone load latency %0d cycles", lone_latency);
    endfunction

    // another tag, and epochs before the count in 16-bit order
    task past_round();
      restart(HALF_RATE);
      send(OP_CORRECT, 4'd0, correction(tag_value[0] + 4'd1, 2, 16'h0100));
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 16'hFFFF, 16'h0200));
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 16'h8000, 16'h0300));
      expect_queue(0, 0);

      run_epoch();
      expect_epoch("epoch before the count", 0, 1'b0, 16'h0000);
      expect_register(0, REG_STATUS, {11'd0, 1'b1, tag_value[0], 16'd1}, "STATUS");
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 0, 16'h0400));
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 16'h8001, 16'h0500));
      expect_queue(0, 0);

      // the farthest epoch still to come, after which epoch 2 is not later
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 16'h8000, 16'h0600));
      expect_queue(0, 1);
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 2, 16'h0700));
      expect_queue(0, 1);
    endtask

    // Entries for epochs 1 and 2 are queued and the repeats around them discarded. Epoch 0 leaves
    // the head, and 1 and 2 apply their own. A code rate just under a chip a sample keeps a whole
    // epoch to 10231 samples.
    task order_round();
      restart(32'hFFFF_FFFF);
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 1, 16'h1100, 24'h00_0100));
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 1, 16'h2200));
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 0, 16'h3300));
      expect_queue(0, 1);
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 2, 16'h4400, 24'hFF_FF00));
      expect_queue(0, 2);
      track_records.delete();

      run_epoch();
      expect_epoch("queue order, epoch 0", 0, 1'b0, 16'h0000);
      expect_queue(0, 2);
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 2, 16'h5500));
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 1, 16'h6600));
      expect_queue(0, 2);
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 3, 16'h7700));
      expect_queue(0, 3);
      track_records.delete();

      run_epoch();
      expect_epoch("queue order, epoch 1", 1, 1'b1, 16'h1100);
      expect_queue(0, 2);
      track_records.delete();

      run_epoch();
      expect_epoch("queue order, epoch 2", 2, 1'b1, 16'h4400);
      expect_queue(0, 1);
      expect_register(0, REG_STATUS, {11'd0, 1'b1, tag_value[0], 16'd3}, "STATUS");
    endtask

    // a full queue drops and counts before any other check
    task full_round();
      restart(HALF_RATE);
      for (int n = 0; n < QUEUE_DEPTH - 1; n++) correct_far(0, n);
      send(OP_CORRECT, 4'd0, correction(tag_value[0] - 4'd1, 2000, 16'h0100));
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 1000 + QUEUE_DEPTH - 2, 16'h0200));
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 16'hFFFF, 16'h0300));
      expect_queue(0, QUEUE_DEPTH - 1);

      correct_far(0, QUEUE_DEPTH - 1);
      send(OP_CORRECT, 4'd0, correction(tag_value[0] - 4'd1, 2000, 16'h0100));
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 1000 + QUEUE_DEPTH - 1, 16'h0200));
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 16'hFFFF, 16'h0300));
      correct_far(0, QUEUE_DEPTH + 4);
      drops_value[0] = 4;
      expect_queue(0, QUEUE_DEPTH);

      enable_slot(0);
      send(OP_CORRECT, 4'd0, correction(tag_value[0] - 4'd1, 2000, 16'h0100));
      expect_queue(0, 0);
    endtask

    // A correction for epoch 0 is presented offset cycles from the epoch's last sample. At 16
    // cycles or more before that sample it is also 16 before the dump and must be applied. The
    // EPOCH record leaves no earlier than the load, which comes load_latency after the dump, so
    // from load_latency before the record on it must be discarded. In between either is allowed,
    // but the queue must be empty after the epoch, and no later offset may be applied once one has
    // been discarded.
    task dump_round(input int offset, output logic applied, output int report_offset);
      longint start;
      int     latency;
      int     last;
      applied = 1'b0;
      report_offset = 0;
      restart(HALF_RATE);
      last = 4 * 59;
      start = cycle;
      run_samples(80, last + offset, command_word(OP_CORRECT, 4'd0, correction(tag_value[0], 0, 16'h0A00)));
      ticks(40);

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
      report_offset = int'(epoch_report_cycle - start - 1) - last;
      applied = meas_flags[0][28];
      if (meas_rates[0][15:0] != (applied ? 16'h0A00 : 16'h0000)) begin
        fail($sformatf("correction at %0d: aided %b with aiding phase %h", offset, applied, meas_rates[0][15:0]));
      end
      if (offset <= -16 && !applied) fail($sformatf("correction %0d cycles before the epoch's last sample is not applied", -offset));
      if (offset >= report_offset - latency && applied) begin
        fail($sformatf("correction %0d cycles after the epoch's last sample is applied, EPOCH record at %0d, load_latency %0d",
                       offset, report_offset, latency));
      end
    endtask

    task dump_rounds();
      logic applied;
      int   report_offset;
      dump_round(-200, applied, report_offset);
      discarded_from = 1000;
      for (int offset = -24; offset < 70; offset++) begin
        dump_round(offset, applied, report_offset);
        if (applied && discarded_from < offset) fail($sformatf("correction at %0d is applied, one at %0d was discarded", offset, discarded_from));
        if (!applied && discarded_from > offset) discarded_from = offset;
        if (offset > report_offset + 4) break;
      end
      $display("[queue] own correction applied up to %0d cycles after the epoch's last sample, EPOCH record at %0d",
               discarded_from - 1, report_offset);
    endtask

    // epochs that meet in the loop unit

    logic [63:0] slot_epoch_beat [SLOTS];
    logic [63:0] slot_meas_beat [SLOTS];
    logic [63:0] slot_meas_rates [SLOTS];
    int          slot_epochs [SLOTS];
    int          slot_meas [SLOTS];
    int          slot_order [$];

    task sort_records(input string round);
      record_t r;
      int      slot;
      for (int s = 0; s < SLOTS; s++) begin
        slot_epochs[s] = 0;
        slot_meas[s] = 0;
      end
      slot_order.delete();
      while (track_records.size() != 0) begin
        r = track_records.pop_front();
        slot = record_slot(r);
        if (r.beat[0][55:54] != vif.part_id || slot >= SLOTS) begin
          fail($sformatf("%s: unexpected record of %0d beats, first %h", round, r.size, r.beat[0]));
        end else if (record_type(r) == TYPE_EPOCH) begin
          slot_epochs[slot]++;
          slot_epoch_beat[slot] = r.beat[0];
          slot_order.push_back(slot);
        end else begin
          slot_meas[slot]++;
          slot_meas_beat[slot] = r.beat[0];
          slot_meas_rates[slot] = r.beat[2];
          if (r.beat[0][55:29] != slot_epoch_beat[slot][55:29] || r.beat[1][47:32] != slot_epoch_beat[slot][15:0]) begin
            fail($sformatf("%s: MEAS %h of slot %0d does not match its EPOCH %h", round, r.beat[0], slot, slot_epoch_beat[slot]));
          end
        end
      end
    endtask

    // half a chip a sample
    task start_slot(input int slot, input logic [31:0] start);
      int waited;
      write_register(slot, REG_CODE_RATE, HALF_RATE);
      write_register(slot, REG_CODE_START, start);
      enable_slot(slot);
      wait_ready(84, "CONFIG", waited);
    endtask

    // the last command is done, and the first sample starts in the same lane phase in every round
    task align_samples();
      tick();
      while (vif.cmd_ready !== 1'b1 || cycle % 4 != 0) tick();
      track_records.delete();
    endtask

    task test_epochs();
      vif.part_id = 2'd2;
      first_epochs();
      pair_rounds();
      burst_rounds();
      held_read_rounds();
      config_rounds();
      arrival_rounds();
      mark_rounds();
    endtask

    // slots 0 and 1 end their first epoch on one sample, slot 2 forty samples later, slot 3 is disabled
    task first_epochs();
      int waited;
      int queued_pair;
      fresh_reset();
      for (int s = 0; s < SLOTS; s++) begin
        write_register(s, REG_CODE_RATE, HALF_RATE);
        write_register(s, REG_CODE_START, s == 2 ? 32'd10180 : 32'd10200);
        write_register(s, REG_CONFIG, s == 3 ? 32'h0000_0004 : 32'h0000_0005);
        wait_ready(84, "CONFIG", waited);
      end

      // slot 0 keeps an entry for a later epoch, slot 1 discards one with the old tag, slot 2 applies its own
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 3, 16'h0777));
      send(OP_CORRECT, 4'd1, correction(tag_value[1] - 4'd1, 0, 16'h0555));
      send(OP_CORRECT, 4'd2, correction(tag_value[2], 0, 16'h1234));
      expect_queue(0, 1);
      expect_queue(1, 0);
      expect_queue(2, 1);
      run_samples(300);
      ticks(200);

      sort_records("first epochs");
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_epochs[s] != (s == 3 ? 0 : 1) || slot_meas[s] != (s == 3 ? 0 : 1)) begin
          fail($sformatf("slot %0d sent %0d EPOCH and %0d MEAS records", s, slot_epochs[s], slot_meas[s]));
          return;
        end
      end
      for (int s = 0; s < 3; s++) begin
        if (slot_epoch_beat[s][49:46] != tag_value[s] || slot_epoch_beat[s][45:30] != 16'd0 || !slot_epoch_beat[s][29]) begin
          fail($sformatf("EPOCH of slot %0d is %h", s, slot_epoch_beat[s]));
        end
      end
      if (slot_epoch_beat[0][15:0] != slot_epoch_beat[1][15:0] || slot_epoch_beat[2][15:0] - slot_epoch_beat[0][15:0] != 16'd40) begin
        fail($sformatf("epoch times %0d, %0d and %0d", slot_epoch_beat[0][15:0], slot_epoch_beat[1][15:0], slot_epoch_beat[2][15:0]));
      end

      // the later of the pair finds the other pending
      queued_pair = int'(slot_meas_beat[0][27]) + int'(slot_meas_beat[1][27]);
      if (queued_pair != 1 || slot_meas_beat[2][27]) begin
        fail($sformatf("queued flags %b %b %b", slot_meas_beat[0][27], slot_meas_beat[1][27], slot_meas_beat[2][27]));
      end
      if (slot_meas_beat[0][28] || slot_meas_beat[1][28] || !slot_meas_beat[2][28] || slot_meas_rates[2][15:0] != 16'h1234 ||
          slot_meas_rates[0][15:0] != 16'd0 || slot_meas_rates[1][15:0] != 16'd0) begin
        fail($sformatf("aided flags %b %b %b, aiding phases %h %h %h", slot_meas_beat[0][28], slot_meas_beat[1][28],
                       slot_meas_beat[2][28], slot_meas_rates[0][15:0], slot_meas_rates[1][15:0], slot_meas_rates[2][15:0]));
      end
      expect_queue(0, 1);
      expect_queue(1, 0);
      expect_queue(2, 0);
      for (int s = 0; s < 3; s++) expect_register(s, REG_STATUS, {11'd0, 1'b1, tag_value[s], 16'd1}, "STATUS");
    endtask

    // Slot a ends an epoch and slot b ends its own some samples later. A slot dumps only when the
    // lane visits it, so with a sample every four cycles b's dump follows a's by 4 * delta + r - 4
    // or 4 * delta + r cycles, r being b's distance after a in the lane ring. Where both fall
    // inside a's time from dump to load, b must be reported queued, and where neither does it
    // must not be.
    int must_rounds;
    int pushes = 0;

    task pair_round(input int a, input int b, input int spacing, input int push_at, output int latency);
      int other;
      int delta;
      int early;
      int late;
      int bound;
      int waited;
      other = (a + 1) % SLOTS == b ? (a + 2) % SLOTS : (a + 1) % SLOTS;
      latency = 0;
      track_records.delete();
      write_register(a, REG_CODE_START, 32'd10220);
      enable_slot(a);
      wait_ready(84, "CONFIG", waited);
      write_register(b, REG_CODE_START, {spacing[0] ? 16'h8000 : 16'h0000, 2'b00, 14'(10220 - (spacing + 1) / 2)});
      enable_slot(b);
      wait_ready(84, "CONFIG", waited);

      // a's epoch reads an entry that it keeps for a later epoch
      send(OP_CORRECT, 4'(a), correction(tag_value[a], 5, 16'h0333));

      // both slots take the first sample, which starts in the same lane phase in every round
      tick();
      while (vif.cmd_ready !== 1'b1 || cycle % 4 != 0) tick();

      // a's last sample is number 19; a correction for another slot, written push_at cycles after
      // it, can hold up a's read of its queue. Each push is for a later epoch than the one before,
      // so that it is queued rather than discarded on arrival.
      run_samples(44 + spacing, 76 + push_at, command_word(OP_CORRECT, 4'(other), correction(tag_value[other], 1000 + pushes, 16'h0111)));
      pushes++;
      ticks(100);

      sort_records($sformatf("slot pair %0d and %0d", a, b));
      for (int s = 0; s < SLOTS; s++) begin
        if ((s == a || s == b) != (slot_epochs[s] == 1 && slot_meas[s] == 1) || (s != a && s != b && slot_epochs[s] + slot_meas[s] != 0)) begin
          fail($sformatf("slot pair %0d and %0d: slot %0d sent %0d EPOCH and %0d MEAS records", a, b, s, slot_epochs[s], slot_meas[s]));
          return;
        end
      end
      latency = int'(slot_meas_beat[a][23:16]);
      delta   = int'(signed'(slot_epoch_beat[b][15:0] - slot_epoch_beat[a][15:0]));
      early   = 4 * delta + (b - a + SLOTS) % 4 - 4;
      late    = early + 4;
      if (delta != spacing) fail($sformatf("slot %0d ends its epoch %0d samples after slot %0d, expected %0d", b, delta, a, spacing));
      if (slot_meas_beat[a][27] || latency > 40) begin
        fail($sformatf("slot %0d alone: queued %b, load_latency %0d (bound 40)", a, slot_meas_beat[a][27], latency));
      end
      bound = slot_meas_beat[b][27] ? 72 : 40;
      if (int'(slot_meas_beat[b][23:16]) > bound) begin
        fail($sformatf("slot %0d, queued %b: load_latency %0d (bound %0d)", b, slot_meas_beat[b][27], slot_meas_beat[b][23:16], bound));
      end
      if (early > 0 && late < latency) begin
        must_rounds++;
        if (!slot_meas_beat[b][27]) begin
          fail($sformatf("slot %0d dumped %0d or %0d cycles after slot %0d, whose load came after %0d, but is not queued",
                         b, early, late, a, latency));
        end
      end else if (late < 0 || early > latency) begin
        if (slot_meas_beat[b][27]) begin
          fail($sformatf("slot %0d dumped %0d or %0d cycles after slot %0d, whose load came after %0d, but is queued",
                         b, early, late, a, latency));
        end
      end
    endtask

    // The loop unit's latency is taken from a lone epoch. A correction written for another slot
    // around a's dump can delay a's read of its own queue by a cycle or two, which moves the end
    // of a's service against the lane ring, so the write is swept across the dump.
    task pair_rounds();
      int latency;
      int unused;
      must_rounds = 0;
      fresh_reset();
      for (int s = 0; s < SLOTS; s++) write_register(s, REG_CODE_RATE, HALF_RATE);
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

    // Every slot ends an epoch on one sample, so the slots dump in ring order and each waits for
    // the ones before it. The first is alone, and the k-th loads within 40 + 32 k cycles. From
    // round 4 on one slot is configured while the others wait in the loop unit's queue, which
    // must still serve them. The rounds follow each other without a reset, so the waiting epochs
    // take every entry of that queue in turn.
    task burst_rounds();
      int     waited;
      int     first;
      longint round_start;
      fresh_reset();
      for (int round = 0; round < 12; round++) begin
        for (int s = 0; s < SLOTS; s++) start_slot(s, 32'd10220);
        align_samples();
        round_start = samples_sent;
        first = round < 8 ? 0 : round - 7;
        if (round >= 4) begin
          run_samples(40, 4 * 19 + 20 + 4 * (round % 4), command_word(OP_WRITE, 4'(first), {REG_CONFIG, 24'd0, 32'h0000_0005}));
          mirror_write(first, REG_CONFIG, 32'h0000_0005);
        end else begin
          run_samples(40);
        end
        ticks(300);
        sort_records($sformatf("burst %0d", round));
        for (int s = 0; s < SLOTS; s++) begin
          if (round >= 4 && s == first) begin
            if (slot_epochs[s] > 1 || slot_meas[s] != slot_epochs[s]) begin
              fail($sformatf("burst %0d: slot %0d, configured in its epoch, sent %0d EPOCH and %0d MEAS records",
                             round, s, slot_epochs[s], slot_meas[s]));
            end
            continue;
          end
          if (slot_epochs[s] != 1 || slot_meas[s] != 1) begin
            fail($sformatf("burst %0d: slot %0d sent %0d EPOCH and %0d MEAS records, expected one of each", round, s,
                           slot_epochs[s], slot_meas[s]));
            return;
          end
        end
        foreach (slot_order[k]) begin
          int s;
          s = slot_order[k];
          if (k > 0 && slot_order[k] <= slot_order[k - 1]) fail($sformatf("burst %0d: slots reported in the order %p", round, slot_order));
          if (slot_meas_beat[s][27] != (s > 0)) fail($sformatf("burst %0d: slot %0d queued %b, dumping as number %0d of four",
                                                              round, s, slot_meas_beat[s][27], s));
          if (int'(slot_meas_beat[s][23:16]) > 40 + 32 * s) begin
            fail($sformatf("burst %0d: slot %0d load_latency %0d with %0d epochs pending (bound %0d)", round, s,
                           slot_meas_beat[s][23:16], s, 40 + 32 * s));
          end
          if (slot_epoch_beat[s][15:0] != 16'(round_start + 20)) begin
            fail($sformatf("burst %0d: slot %0d epoch at sample time %0d, expected %0d", round, s, slot_epoch_beat[s][15:0],
                           16'(round_start + 20)));
          end
        end
        wait_ready(100, "CONFIG in a burst", waited);
      end
    endtask

    // A slot's own correction for its first epoch waits in its queue while a correction for
    // another slot is written around the dump, so that the push and the epoch's read of the queue
    // meet at the memory. The epoch must still apply its own.
    task held_read_round(input int a, input int push_at);
      int other;
      other = (a + 1) % SLOTS;
      fresh_reset();
      start_slot(a, 32'd10220);
      send(OP_CORRECT, 4'(a), correction(tag_value[a], 0, 16'h5A00, 24'h00_0040));
      align_samples();
      run_samples(30, 4 * 19 + push_at, command_word(OP_CORRECT, 4'(other), correction(tag_value[other], 7, 16'h0123)));
      ticks(60);
      sort_records($sformatf("slot %0d with a push at %0d", a, push_at));
      if (slot_epochs[a] != 1 || slot_meas[a] != 1) begin
        fail($sformatf("slot %0d with a push at %0d: %0d EPOCH and %0d MEAS records, expected one of each", a, push_at,
                       slot_epochs[a], slot_meas[a]));
        return;
      end
      if (!slot_meas_beat[a][28] || slot_meas_rates[a][15:0] != 16'h5A00) begin
        fail($sformatf("slot %0d with a push for slot %0d at %0d: aided %b with aiding phase %h, expected its own correction",
                       a, other, push_at, slot_meas_beat[a][28], slot_meas_rates[a][15:0]));
      end
      expect_queue(a, 0);
      expect_queue(other, 1);
    endtask

    task held_read_rounds();
      for (int a = 0; a < SLOTS; a++) begin
        for (int push_at = -6; push_at <= 12; push_at += 2) held_read_round(a, push_at);
      end
    endtask

    // Slots 0 and y end their first epoch on sample 19. With the reset release and the samples
    // on one phase of the cycle count the slots take a sample in ring order, so y dumps y cycles
    // after slot 0. Slot 0 holds an entry for a later epoch, so its epoch starts a read of the
    // queue, and a CONFIG of slot 0 presented offset cycles from that sample either restarts the
    // slot, drops the dumped epoch or comes after its load.
    task config_round(input int y, input int offset, output logic reported, output logic queued);
      string      round;
      logic [3:0] old_tag;
      reported = 1'b0;
      queued   = 1'b0;
      round    = $sformatf("slot 0 configured at %0d, slot %0d", offset, y);
      fresh_reset();
      start_slot(0, 32'd10220);
      start_slot(y, 32'd10220);
      send(OP_CORRECT, 4'd0, correction(tag_value[0], 5, 16'h0333));
      align_samples();
      old_tag = tag_value[0];
      run_samples(28, 4 * 19 + offset, command_word(OP_WRITE, 4'd0, {REG_CONFIG, 24'd0, 32'h0000_0005}));
      mirror_write(0, REG_CONFIG, 32'h0000_0005);
      ticks(100);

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
    task config_rounds();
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
            fail($sformatf("slot 0 configured at %0d: slot %0d unqueued, but queued with a CONFIG at %0d", offset, y, first_queued[y]));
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
    task arrival_round(input int b, input int offset);
      string round;
      int    a;
      a = (b + 2) % SLOTS;
      round = $sformatf("slot %0d correction at %0d from slot %0d's last sample", b, offset, a);
      fresh_reset();
      start_slot(a, 32'd10220);
      start_slot(b, 32'd10210);
      align_samples();
      run_samples(44, 4 * 19 + offset, command_word(OP_CORRECT, 4'(b), correction(tag_value[b], 0, 16'h0C00)));
      ticks(60);

      sort_records(round);
      if (slot_epochs[a] != 1 || slot_meas[a] != 1 || slot_epochs[b] != 1 || slot_meas[b] != 1) begin
        fail($sformatf("%s: %0d and %0d EPOCH, %0d and %0d MEAS records, expected one of each",
                       round, slot_epochs[a], slot_epochs[b], slot_meas[a], slot_meas[b]));
        return;
      end
      if (slot_meas_beat[a][28] || !slot_meas_beat[b][28] || slot_meas_beat[b][45:30] != 16'd0 || slot_meas_rates[b][15:0] != 16'h0C00) begin
        fail($sformatf("%s: aided %b and %b, slot %0d epoch %0d with aiding phase %h", round, slot_meas_beat[a][28],
                       slot_meas_beat[b][28], b, slot_meas_beat[b][45:30], slot_meas_rates[b][15:0]));
      end
      expect_queue(b, 0);
    endtask

    task arrival_rounds();
      for (int b = 0; b < SLOTS; b++) begin
        for (int offset = -8; offset <= 8; offset++) arrival_round(b, offset);
      end
    endtask

    // The partition's time is valid from its first mark. Slot x ends its epoch before the mark and
    // slot y on the marked sample or after it, so the two records disagree in time_valid, and the
    // sample time counts from the mark.
    task mark_round(input int x, input int y, input int after);
      int last;
      last = 30 + after;
      fresh_reset();
      mark_from = 30;
      start_slot(x, 32'd10220);
      if (last % 2 == 1) start_slot(y, {16'h0000, 2'b00, 14'(10230 - (last + 1) / 2)});
      else start_slot(y, {16'h8000, 2'b00, 14'(10230 - (last + 2) / 2)});
      align_samples();
      run_samples(60 + after);
      ticks(200);
      mark_from = 0;
      sort_records($sformatf("mark round, slots %0d and %0d", x, y));
      if (slot_epochs[x] != 1 || slot_meas[x] != 1 || slot_epochs[y] != 1 || slot_meas[y] != 1) begin
        fail($sformatf("mark round: slots %0d and %0d sent %0d and %0d EPOCH, %0d and %0d MEAS records", x, y,
                       slot_epochs[x], slot_epochs[y], slot_meas[x], slot_meas[y]));
        return;
      end
      if (slot_epoch_beat[x][29] || slot_meas_beat[x][29]) fail($sformatf("slot %0d ended its epoch before the first mark, but its time is valid", x));
      if (!slot_epoch_beat[y][29] || !slot_meas_beat[y][29]) fail($sformatf("slot %0d ended its epoch after the first mark, but its time is not valid", y));
      if (slot_epoch_beat[y][15:0] != 16'(after + 1)) begin
        fail($sformatf("slot %0d ended its epoch on sample %0d after the mark, but reports sample time %0d", y, after,
                       slot_epoch_beat[y][15:0]));
      end
    endtask

    task mark_rounds();
      for (int x = 0; x < SLOTS; x++) begin
        mark_round(x, x ^ 1, 0);
        mark_round(x, x ^ 1, 3);
        mark_round(x, (x + 2) % SLOTS, 1);
      end
    endtask

    // result bus back-pressure

    // With res_ready low nothing leaves, so the buffer takes each record while it has room for all
    // of its beats and drops it otherwise. Every slot ends an epoch in a burst of four, once or
    // several times before res_ready rises again.
    logic [31:0] background_data;
    bit          background_done;

    task pressure_round(input int bursts, input bit read_waits);
      int waited;
      fresh_reset();
      write_register(0, REG_K1, 32'h0000_1357);
      for (int s = 0; s < SLOTS; s++) start_slot(s, 32'(10220 - 2 * s));
      align_samples();
      vif.res_ready = 1'b0;
      free = RESULT_BEATS;
      drops = 0;
      expected_records = 0;
      for (int burst = 0; burst < bursts; burst++) begin
        if (burst > 0) begin
          for (int s = 0; s < SLOTS; s++) start_slot(s, 32'(10220 - 2 * s));
          align_samples();
        end
        run_samples(40);
        ticks(300);
        for (int s = 0; s < SLOTS; s++) begin
          if (free >= 1) begin
            free -= 1;
            expected_records++;
          end else begin
            drops++;
          end
          if (free >= 6) begin
            free -= 6;
            expected_records++;
          end else begin
            drops++;
          end
        end
      end
      if (track_records.size() != 0) fail($sformatf("%0d records left with res_ready at 0", track_records.size()));

      // a read waits for room and is never dropped
      if (read_waits) begin
        background_done = 1'b0;
        fork
          begin
            read_register(0, REG_K1, background_data);
            background_done = 1'b1;
          end
        join_none
        ticks(300);
        if (read_records.size() != 0 || background_done) fail("a READ record left with res_ready at 0");
      end
      vif.res_ready = 1'b1;
      ticks(200);
      if (read_waits) begin
        while (!background_done) tick();
        if (background_data !== 32'h0000_1357) fail($sformatf("K1 read across the back-pressure gives 0x%08h", background_data));
      end
      sort_records($sformatf("%0d bursts against res_ready 0", bursts));
      expect_register(0, REG_RESULT_DROPS, 32'(drops), "RESULT_DROPS");
      if (slot_order.size() + slot_meas[0] + slot_meas[1] + slot_meas[2] + slot_meas[3] != expected_records) begin
        fail($sformatf("%0d bursts: %0d records came out, expected %0d with %0d dropped", bursts,
                       slot_order.size() + slot_meas[0] + slot_meas[1] + slot_meas[2] + slot_meas[3], expected_records, drops));
      end
      wait_ready(20, "after the back-pressure", waited);
    endtask

    task test_backpressure();
      int waited;
      vif.part_id = 2'd0;
      pressure_round(1, 1'b0);
      pressure_round(1, 1'b1);
      pressure_round(2, 1'b1);
      pressure_round(3, 1'b0);

      // records flow while res_ready changes at random, with reads between them
      fresh_reset();
      ready_random = 1'b1;
      count = 0;
      for (int round = 0; round < 6; round++) begin
        for (int s = 0; s < SLOTS; s++) start_slot(s, 32'(10200 + 5 * s + round));
        align_samples();
        background_done = 1'b0;
        fork
          begin
            run_samples(400);
            background_done = 1'b1;
          end
        join_none
        for (int n = 0; n < 8; n++) begin
          expect_register(n % SLOTS, REG_CONFIG, 32'h0000_0005, "CONFIG under back-pressure");
          ticks(150);
        end
        while (!background_done) tick();
        ticks(300);
        sort_records($sformatf("round %0d under back-pressure", round));
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_epochs[s] != 1 || slot_meas[s] != 1) begin
            fail($sformatf("round %0d under back-pressure: slot %0d sent %0d EPOCH and %0d MEAS records", round, s,
                           slot_epochs[s], slot_meas[s]));
          end
          count += slot_epochs[s] + slot_meas[s];
        end
      end
      ready_random = 1'b0;
      vif.res_ready = 1'b1;
      expect_register(0, REG_RESULT_DROPS, 32'd0, "RESULT_DROPS after back-pressure without a full buffer");
      wait_ready(20, "after the back-pressure", waited);
    endtask

    // sample overruns

    task overrun_burst(input int early, input int count);
      for (int n = 0; n < count; n++) begin
        vif.smp_valid = 1'b1;
        vif.smp_data  = 8'(rand64());
        tick();
        vif.smp_valid = 1'b0;
        ticks(early - 1);
        vif.smp_valid = 1'b1;
        vif.smp_data  = 8'(rand64());
        tick();
        vif.smp_valid = 1'b0;
        ticks(4 + n % 3);
      end
    endtask

    task test_overruns();
      vif.part_id = 2'd1;
      fresh_reset();
      for (int s = 0; s < SLOTS; s++) start_slot(s, 32'(10000 + s));

      // each early sample is followed by a gap of four cycles, so it counts once
      expected = 0;
      for (int early = 1; early <= 3; early++) begin
        overrun_burst(early, 5 * early);
        expected += 5 * early;
        expect_register(0, REG_OVERRUNS, 32'(expected), "OVERRUNS");
      end
      run_samples(200);
      expect_register(0, REG_OVERRUNS, 32'(expected), "OVERRUNS after samples on time");

      // a sample in every cycle saturates the count
      vif.smp_valid = 1'b1;
      for (int n = 0; n < 90000; n++) begin
        vif.smp_data = 8'(rand64());
        tick();
      end
      vif.smp_valid = 1'b0;
      ticks(4);
      expect_register(0, REG_OVERRUNS, 32'h0000_FFFF, "OVERRUNS after a sample in every cycle");
      overrun_burst(2, 3);
      expect_register(0, REG_OVERRUNS, 32'h0000_FFFF, "OVERRUNS once saturated");

      // the channels keep working, and a reset clears the count
      ticks(200);
      track_records.delete();
      for (int s = 0; s < SLOTS; s++) start_slot(s, 32'd10220);
      align_samples();
      run_samples(40);
      ticks(300);
      sort_records("after the overruns");
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_epochs[s] != 1 || slot_meas[s] != 1) fail($sformatf("slot %0d sent %0d EPOCH and %0d MEAS records after the overruns",
                                                                    s, slot_epochs[s], slot_meas[s]));
      end
      fresh_reset();
      expect_register(0, REG_OVERRUNS, 32'd0, "OVERRUNS after reset");
    endtask

    // tracking against the model

    // a rate write that lands between the dump of an epoch and its load wins
    task pause_after_epoch(input int slot, output longint last_sample);
      wait_quiet(slot, 100);
      last_sample = samples_sent + samples_to_epoch(slot) - 1;
      sampler_stop = last_sample;
      while (samples_sent <= last_sample) tick();
    endtask

    task release_pause();
      ticks(160);
      sampler_stop = -1;
    endtask

    task rate_race(input int slot, input int offset);
      longint last_sample;
      write_register(slot, REG_CARR_RATE_LO, 32'(rand64()));
      pause_after_epoch(slot, last_sample);
      while (cycle < sample_cycle[last_sample % SAMPLE_RING] + offset) tick();
      aim_write = 1'b1;
      write_register(slot, REG_CARR_RATE_HI, {16'd0, 16'(model.channel_state(channel_of(slot)).carrier_rate >> 32) ^ 16'h0001});
      aim_write = 1'b0;
      release_pause();
    endtask

    // a code initial state or a secondary-code word rewritten with the value it holds, in the
    // window where a rate write would win, leaves the epoch's load alone
    task rewrite_race(input int slot, input int offset, input logic [7:0] index);
      longint last_sample;
      pause_after_epoch(slot, last_sample);
      while (cycle < sample_cycle[last_sample % SAMPLE_RING] + offset) tick();
      if (index == REG_CODE_INIT) write_register(slot, index, code_init_value[slot]);
      else write_register(slot, index, secondary_value[slot][index - REG_SEC_CODE0]);
      release_pause();
    endtask

    // Slot 3 restarts near the end of its code for a first epoch of twenty samples, with its own
    // correction for that epoch, until the counter-rotation has taken 64 angles over all four
    // quadrants.
    task rotation_rounds();
      channel_config_t c;
      int meas_before;
      for (int angle = 0; angle < 256; angle += 4) begin
        wait_quiet(3, 200);
        c = random_config(HALF_RATE);
        c.start_chip = 10220;
        c.start_fraction = 0;
        c.carrier_accel = 0;
        sampler_hold++;
        ticks(4);
        configure(3, c);
        ticks(8);
        meas_before = meas_checked;
        queue_correction(3, correction(tag_value[3], 0, {8'(angle + angle / 64), 8'(rand64())}));
        sampler_hold--;
        while (meas_checked == meas_before) tick();
      end
    endtask

    task test_tracking();
      channel_config_t c;
      vif.part_id = 2'd3;
      use_model = 1'b1;
      fresh_reset();
      satellite(0, 1'b0, 'h0A5F, 1234.5, 10100.0, 17);
      satellite(1, 1'b1, 'h1C3A, -2345.25, 9000.5, 63);
      sample_source = 1;
      set_gains('h1000, 'h0100, 'h0008, 'h0200);

      // slots 0 and 1 lock on the two signals, slot 2 sums three epochs, slot 3 takes random
      // aiding and starts from a chip above 10229, which is taken as 0
      configure(0, on_satellite(0, 0.0, 1));
      configure(1, on_satellite(1, -2.0, 1));
      configure(2, on_satellite(0, 3.0, 3));
      c = random_config(FAST_RATE);
      c.start_chip = 10240;
      configure(3, c);
      aiding_mode = '{AIDING_NONE, AIDING_NONE, AIDING_PHASE, AIDING_FULL};
      start_sampler();

      // writes against the loop updates, each at the next epoch of its slot
      wait_samples(2000);
      rate_race(3, 8);
      rewrite_race(0, 12, REG_CODE_INIT);
      rewrite_race(1, 20, REG_SEC_CODE0);

      // rate writes to enabled channels, clear of their epochs; the staged rate-of-rate is not
      // slot 3's when its carrier rate is written
      wait_quiet(1, 400);
      paused_write(1, REG_CARR_ACCEL, 32'h0000_02A5);
      wait_quiet(2, 400);
      paused_write(2, REG_CODE_RATE, code_rate_value[2] - 32'h0000_4000);
      check_register(2, REG_CODE_RATE);
      wait_quiet(3, 400);
      paused_write(3, REG_CARR_RATE_LO, 32'(rand64()));
      paused_write(3, REG_CARR_RATE_HI, 32'(model.channel_state(channel_of(3)).carrier_rate >> 32));
      wait_quiet(3, 400);
      paused_write(3, REG_CARR_ACCEL, 32'h00FF_F000);

      // other gains, while no epoch is near
      wait_quiet(-1, 300);
      set_gains('h0C00, 'h00C0, 'h0004, 'h0180);
      rate_race(3, 16);
      wait_quiet(2, 400);
      check_register(2, REG_CODE_RATE);

      // state, history and the registers of every slot
      reads = 0;
      while (samples_sent < 30000) begin
        wait_quiet(reads % SLOTS, 300);
        check_register(reads % SLOTS, REG_STATUS);
        check_register(reads % SLOTS, REG_QUEUE);
        reads++;
        wait_samples(1500);
      end
      // the fourth epoch of slots 0 to 2 writes the upper half of the word that holds the second
      wait_sample_time(35600);
      for (int s = 0; s < SLOTS; s++) history_sweep(s, 8);
      rotation_rounds();
      stop_sampler();
      ticks(2000);
      wait_quiet(-1, 0);
      read_every_state();
      check_accounting();

      for (int s = 0; s < 2; s++) begin
        if (!locked_seen[s]) fail($sformatf("slot %0d on the synthesized signal never reported lock", s));
      end
      if (model.states[channel_of(3)].size() != 1 || model.states[channel_of(3)][0].label != "WW") begin
        fail($sformatf("slot 3's rate writes inside the epochs did not win (outcomes %0d, %s)", model.states[channel_of(3)].size(),
                       model.states[channel_of(3)][0].label));
      end
      if (meas_checked < 12) fail($sformatf("only %0d measurements were checked", meas_checked));
      $display("[tracking] %0d measurements checked, worst lone load %0d cycles, worst queued %0d", meas_checked,
               worst_lone_latency, worst_queued_latency);
    endtask

    // power virus

    real virus_start_ns = -1.0;

    task sample_rate_figure();
      real rate;
      real worst;
      worst = 1.0e9;
      for (int s = 0; s < SLOTS; s++) begin
        if (last_epoch_time[s] <= first_epoch_time[s]) begin
          fail($sformatf("slot %0d reported fewer than two epochs", s));
          continue;
        end
        rate = real'(last_epoch_time[s] - first_epoch_time[s]) * 1000.0 /
               (real'(sample_cycle[(last_epoch_time[s] - 1) % SAMPLE_RING] - sample_cycle[(first_epoch_time[s] - 1) % SAMPLE_RING]) * period_ns);
        if (rate < worst) worst = rate;
      end
      $display("FIGURE sample_rate_msps %0.4f", worst);
      if (worst < 250.0 / period_ns - 0.001) begin
        fail($sformatf("the slowest slot integrates %0.4f MS/s, expected a quarter of the clock rate, %0.4f MS/s", worst, 250.0 / period_ns));
      end
    endtask

    // Every slot tracks at 5 kHz and 100 g on full-scale random samples, and every epoch report is
    // answered with the projected correction for the epoch two ahead. Slots 0 and 1 end their
    // epochs on one sample, slot 2 twelve samples later and slot 3 forty later.
    task test_workload();
      channel_config_t c;
      int  slot;
      real x;
      real y;
      real z;
      real norm;
      vif.part_id = 2'd3;
      use_model = 1'b1;
      fresh_reset();
      set_gains('h0400, 'h0040, 'h0001, 'h0100);
      projection_kv = 'h3000;
      projection_ka = 'h0200;
      for (int axis = 0; axis < 3; axis++) begin
        vehicle_velocity[axis] = rand_range(-30000, 30000);
        vehicle_accel[axis] = rand_range(-20000, 20000);
      end
      for (int s = 0; s < SLOTS; s++) begin
        x = real'(rand_range(-1000, 1000));
        y = real'(rand_range(-1000, 1000));
        z = real'(rand_range(-1000, 1000));
        norm = $sqrt(x * x + y * y + z * z) + 1.0;
        line_of_sight[s] = '{longint'(32767.0 * x / norm), longint'(32767.0 * y / norm), longint'(32767.0 * z / norm),
                             rand_range(-800000, 800000)};
        c = random_config(FAST_RATE);
        c.carrier_rate = s % 2 ? -DOPPLER_5KHZ : DOPPLER_5KHZ;
        // the low bits of a rate-of-rate change only by aiding or writes, so each slot starts with its own
        c.carrier_accel = (s / 2 ? -1 : 1) * (ACCEL_100G + 'h95 + 8 * s);
        c.start_chip = s == 3 ? 10229 - 60 : (s == 2 ? 10229 - 35 : 10229 - 24);
        c.start_fraction = 0;
        configure(s, c);
        write_register(s, REG_CARR_ACCEL, {8'd0, c.carrier_accel[23:0]});
        aiding_mode[s] = AIDING_PROJECTED;
      end
      ticks(100);

      // the power window opens with the first sample, which every channel takes
      exact_offsets = 1'b1;
      start_sampler();
      while (samples_sent == 0) tick();
      virus_start_ns = first_sample_ns;
      while (samples_sent < 2 * 11367 + 700) begin
        slot = int'(rand_range(0, SLOTS - 1));
        wait_quiet(slot, 300);
        check_register(slot, REG_STATUS);
        check_register(slot, REG_QUEUE);
        wait_samples(3000);
      end
      stop_sampler();
      ticks(3000);
      exact_offsets = 1'b0;
      read_every_state();
      check_accounting();

      $display("FIGURE virus_start_ns %0d", longint'(virus_start_ns));
      sample_rate_figure();
      $display("FIGURE nco_load_cycles %0d", worst_lone_latency);
      if (worst_lone_latency < 0 || worst_lone_latency > 40) fail($sformatf("NCO load after a lone epoch %0d cycles (bound 40)", worst_lone_latency));
      if (unaided_late != 0 || aided_late < SLOTS) begin
        fail($sformatf("%0d epochs from epoch 2 on were aided and %0d were not, so a correction was missed", aided_late, unaided_late));
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (!model.channel_state(channel_of(s)).enable) fail($sformatf("slot %0d is not enabled at the end of the workload", s));
        if (epochs_seen[s] < 3) fail($sformatf("slot %0d completed only %0d epochs", s, epochs_seen[s]));
      end
      $display("[workload] %0d measurements checked, worst queued load %0d cycles", meas_checked, worst_queued_latency);
    endtask

    task run();
      debug = $test$plusargs("debug");
      if (self_check() != 0) fail("the reference model failed its own checks");
      void'($value$plusargs("test=%s", test_name));
      case (test_name)
        "workload": begin
          cycle_limit = 400000;
          test_workload();
        end
        "tracking": begin
          cycle_limit = 600000;
          test_tracking();
        end
        "resets": begin
          cycle_limit = 40000;
          test_resets();
        end
        "registers": begin
          cycle_limit = 60000;
          test_registers();
        end
        "queue": begin
          cycle_limit = 500000;
          test_queue();
        end
        "epochs": begin
          cycle_limit = 600000;
          test_epochs();
        end
        "backpressure": begin
          cycle_limit = 200000;
          test_backpressure();
        end
        "overruns": begin
          cycle_limit = 200000;
          test_overruns();
        end
        default: fail($sformatf("no run named %s", test_name));
      endcase
      ticks(4);
      finish_run();
    endtask
  endclass

endpackage
