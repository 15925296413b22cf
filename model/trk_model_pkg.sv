`timescale 1ns/1ps

package trk_model_pkg;

  localparam int CODE_LENGTH = 10230;
  localparam int SECONDARY_LENGTH = 100;
  localparam int HISTORY_DEPTH = 128;
  localparam int QUEUE_DEPTH = 32;
  localparam int PREDICTION_RING = 512;
  localparam longint TARGET_LEAD = 65472;
  localparam int SAMPLE_RING = 1 << 19;
  localparam int CHANNELS = 64;

  // load outcomes of a rate write that meets a channel's epoch
  localparam int RACE_BEFORE_DUMP = 0;
  localparam int RACE_WRITE_WINS = 1;
  localparam int RACE_AFTER_LOAD = 2;

  typedef enum int {
    EVENT_CONFIG,
    EVENT_CARRIER_RATE,
    EVENT_CARRIER_ACCEL,
    EVENT_CODE_RATE
  } event_kind_t;

  // arithmetic helpers

  function automatic longint sext(longint value, int width);
    return (value <<< (64 - width)) >>> (64 - width);
  endfunction

  function automatic longint zext(longint value, int width);
    longint mask;
    mask = (longint'(1) <<< width) - 1;
    return value & mask;
  endfunction

  function automatic longint sat(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint round_away(real value);
    if (value >= 0.0) return longint'($floor(value + 0.5));
    return -longint'($floor(-value + 0.5));
  endfunction

  function automatic longint abs64(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // carrier wipe-off

  function automatic longint carrier_cos(int p);
    case (p & 7)
      0: return 2;
      1: return 1;
      2: return -1;
      3: return -2;
      4: return -2;
      5: return -1;
      6: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic longint carrier_sin(int p);
    case (p & 7)
      0: return 1;
      1: return 2;
      2: return 2;
      3: return 1;
      4: return -1;
      5: return -2;
      6: return -2;
      default: return -1;
    endcase
  endfunction

  // primary codes

  function automatic bit lfsr_feedback(int state, int taps);
    return ^(state & taps);
  endfunction

  // cell r[i] is held in bit i-1, and the initial state of register 2 is
  // CODE_INIT with bit 0 in r[1]
  typedef byte unsigned chip_table_t[];

  function automatic chip_table_t primary_code(bit system, int code_init);
    chip_table_t chips;
    int cells;
    int taps1;
    int taps2;
    int reg1;
    int reg2;
    int ones;
    int feedback1;
    int feedback2;
    chips = new[CODE_LENGTH];
    if (system == 1'b0) begin
      cells = 13;
      taps1 = (1 << 8) | (1 << 9) | (1 << 11) | (1 << 12);
      taps2 = (1 << 0) | (1 << 2) | (1 << 3) | (1 << 5) | (1 << 6) | (1 << 7) | (1 << 11) | (1 << 12);
    end else begin
      cells = 14;
      taps1 = (1 << 0) | (1 << 5) | (1 << 7) | (1 << 13);
      taps2 = (1 << 3) | (1 << 4) | (1 << 6) | (1 << 7) | (1 << 11) | (1 << 13);
    end
    ones = (1 << cells) - 1;
    reg1 = ones;
    reg2 = code_init & ones;
    for (int k = 0; k < CODE_LENGTH; k++) begin
      chips[k] = byte'(((reg1 >> (cells - 1)) ^ (reg2 >> (cells - 1))) & 1);
      feedback1 = lfsr_feedback(reg1, taps1);
      feedback2 = lfsr_feedback(reg2, taps2);
      reg1 = ((reg1 << 1) | feedback1) & ones;
      reg2 = ((reg2 << 1) | feedback2) & ones;
      if (system == 1'b0 && ((k + 1) % 8190) == 0) reg1 = ones;
    end
    return chips;
  endfunction

  // counter-rotation table

  function automatic longint rotation_cos(int k);
    return round_away(16384.0 * $cos(2.0 * 3.14159265358979323846 * real'(k & 255) / 256.0));
  endfunction

  function automatic longint rotation_sin(int k);
    return round_away(16384.0 * $sin(2.0 * 3.14159265358979323846 * real'(k & 255) / 256.0));
  endfunction

  // phase discriminator

  function automatic longint cordic_step_angle(int i);
    return round_away(65536.0 * $atan($pow(2.0, -real'(i))) / (2.0 * 3.14159265358979323846));
  endfunction

  function automatic longint phase_discriminator(longint sum_i, longint sum_q);
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint next_y;
    x = sext(sum_i, 28) >>> 4;
    y = sext(sum_q, 28) >>> 4;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    x = sext(x, 26);
    y = sext(y, 26);
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        next_y = y - (x >>> i);
        z = z + cordic_step_angle(i);
      end else begin
        next_x = x - (y >>> i);
        next_y = y + (x >>> i);
        z = z - cordic_step_angle(i);
      end
      x = sext(next_x, 26);
      y = sext(next_y, 26);
      z = zext(z, 16);
    end
    return sext(z, 16);
  endfunction

  function automatic longint magnitude(longint value_i, longint value_q);
    longint a;
    longint b;
    a = abs64(value_i);
    b = abs64(value_q);
    if (a >= b) return a + (b >> 1);
    return b + (a >> 1);
  endfunction

  // projection

  typedef struct {
    longint t0;
    longint vx;
    longint vy;
    longint vz;
    longint ax;
    longint ay;
    longint az;
    longint accepted_at;
  } prediction_t;

  typedef struct {
    int tag;
    int epoch;
    longint phase;
    longint accel;
  } correction_t;

  function automatic bit later_than(longint a, longint b);
    longint difference;
    difference = zext(a - b, 32);
    return difference >= 1 && difference <= 64'h7fff_ffff;
  endfunction

  function automatic longint project_velocity(longint v, longint a, longint dt);
    return sext(v + ((sext(a, 16) * dt * 33587) >>> 40), 32);
  endfunction

  function automatic void project(prediction_t p, longint dt, longint ux, longint uy, longint uz,
                                  longint range_rate, longint gain_v, longint gain_a,
                                  output longint phase, output longint accel);
    longint vix;
    longint viy;
    longint viz;
    longint dot_v;
    longint dot_a;
    longint v_los;
    longint a_los;
    vix = project_velocity(p.vx, p.ax, dt);
    viy = project_velocity(p.vy, p.ay, dt);
    viz = project_velocity(p.vz, p.az, dt);
    dot_v = sext(sext(ux, 16) * vix + sext(uy, 16) * viy + sext(uz, 16) * viz, 40);
    v_los = sext((dot_v >>> 15) - sext(range_rate, 32), 32);
    dot_a = sext(sext(ux, 16) * sext(p.ax, 16) + sext(uy, 16) * sext(p.ay, 16) + sext(uz, 16) * sext(p.az, 16), 40);
    a_los = sext(dot_a >>> 15, 32);
    phase = zext((v_los * zext(gain_v, 16)) >>> 16, 16);
    accel = sat((a_los * zext(gain_a, 16)) >>> 8, 24);
  endfunction

  // measurement record

  typedef struct {
    string name;
    int beat;
    int msb;
    int lsb;
    bit from_dut;
  } field_t;

  function automatic void record_fields(ref field_t fields[$]);
    fields = {};
    fields.push_back('{"sequence", 0, 63, 56, 1'b1});
    fields.push_back('{"channel", 0, 55, 50, 1'b0});
    fields.push_back('{"config_tag", 0, 49, 46, 1'b0});
    fields.push_back('{"epoch", 0, 45, 30, 1'b0});
    fields.push_back('{"time_valid", 0, 29, 29, 1'b0});
    fields.push_back('{"aided", 0, 28, 28, 1'b0});
    fields.push_back('{"queued", 0, 27, 27, 1'b1});
    fields.push_back('{"locked", 0, 26, 26, 1'b0});
    fields.push_back('{"reserved", 0, 25, 24, 1'b0});
    fields.push_back('{"load_latency", 0, 23, 16, 1'b1});
    fields.push_back('{"phase_error", 0, 15, 0, 1'b0});
    fields.push_back('{"time", 1, 63, 32, 1'b0});
    fields.push_back('{"carrier_phase", 1, 31, 0, 1'b0});
    fields.push_back('{"carrier_rate", 2, 63, 16, 1'b0});
    fields.push_back('{"aiding_phase", 2, 15, 0, 1'b0});
    fields.push_back('{"code_phase", 3, 63, 32, 1'b0});
    fields.push_back('{"code_rate", 3, 31, 0, 1'b0});
    fields.push_back('{"carrier_accel", 4, 63, 40, 1'b0});
    fields.push_back('{"load_offset", 4, 39, 32, 1'b1});
    fields.push_back('{"code_error", 4, 31, 0, 1'b0});
    fields.push_back('{"sum_i", 5, 63, 32, 1'b0});
    fields.push_back('{"sum_q", 5, 31, 0, 1'b0});
  endfunction

  function automatic logic [63:0] field_value(logic [63:0] beat, int msb, int lsb);
    logic [63:0] value;
    value = beat >> lsb;
    if (msb - lsb + 1 < 64) value = value & ((64'd1 << (msb - lsb + 1)) - 64'd1);
    return value;
  endfunction

  class trk_record;
    int channel;
    int tag;
    int epoch;
    longint time_stamp;
    longint epoch_end_sample;
    bit aided;
    bit locked;
    longint phase_error;
    longint carrier_phase;
    longint carrier_rate;
    longint aiding_phase;
    longint code_phase;
    longint code_rate;
    longint carrier_accel;
    longint code_error;
    longint sum_i;
    longint sum_q;
    bit resolves_load;
    bit raced;

    function logic [63:0] beat(int index);
      logic [63:0] value;
      value = '0;
      case (index)
        0: begin
          value[55:50] = channel[5:0];
          value[49:46] = tag[3:0];
          value[45:30] = epoch[15:0];
          value[29] = 1'b1;
          value[28] = aided;
          value[26] = locked;
          value[15:0] = phase_error[15:0];
        end
        1: begin
          value[63:32] = time_stamp[31:0];
          value[31:0] = carrier_phase[31:0];
        end
        2: begin
          value[63:16] = carrier_rate[47:0];
          value[15:0] = aiding_phase[15:0];
        end
        3: begin
          value[63:32] = code_phase[31:0];
          value[31:0] = code_rate[31:0];
        end
        4: begin
          value[63:40] = carrier_accel[23:0];
          value[31:0] = code_error[31:0];
        end
        default: begin
          value[63:32] = sum_i[31:0];
          value[31:0] = sum_q[31:0];
        end
      endcase
      return value;
    endfunction
  endclass

  typedef class trk_model;

  class trk_write_event;
    longint position;
    event_kind_t kind;
    bit aimed;
    longint value;
    int config_word;
    int code_init;
    longint base_rate;
    bit [99:0] secondary;
    longint carrier_rate;
    longint carrier_accel;
    longint code_start;
  endclass

  // one channel's state as the model follows it; a write that races an epoch
  // splits the channel into one state for each permitted order
  class trk_channel_state;
    trk_model model;
    int channel;
    int part;
    string label;

    bit enable;
    bit system;
    int coherent;
    int sec_start;
    bit [99:0] secondary;
    int code_init;
    int tag;
    longint base_rate;
    chip_table_t chips;

    longint theta;
    longint carrier_rate;
    longint carrier_accel;
    longint code_phase;
    longint code_rate;
    int chip;
    longint early_i;
    longint early_q;
    longint prompt_i;
    longint prompt_q;
    longint late_i;
    longint late_q;

    longint accel_int;
    longint error_prev;
    bit error_prev_small;
    bit locked;
    int sec_index;
    longint sum_i;
    longint sum_q;
    longint code_error;
    int summed;
    int epoch_count;

    int history_i[HISTORY_DEPTH];
    int history_q[HISTORY_DEPTH];
    int history_written;

    correction_t queue[$];
    int queue_dropped;

    bit waiting;
    longint load_at;
    longint load_delta;
    longint load_accel;
    longint load_rate;
    longint load_accel_int;
    longint old_accel_int;

    trk_record expected[$];
    trk_write_event events[$];
    longint position;

    int reports;
    int corrections_sent;
    int corrections_skipped;
    int completions;

    function new(trk_model model, int channel);
      this.model = model;
      this.channel = channel;
      this.part = channel / 16;
      label = "";
      enable = 0;
      system = 0;
      coherent = 1;
      sec_start = 0;
      secondary = '0;
      code_init = 0;
      tag = 0;
      base_rate = 0;
      theta = 0;
      carrier_rate = 0;
      carrier_accel = 0;
      code_phase = 0;
      code_rate = 0;
      chip = 0;
      clear_lane_sums();
      accel_int = 0;
      error_prev = 0;
      error_prev_small = 0;
      locked = 0;
      sec_index = 0;
      sum_i = 0;
      sum_q = 0;
      code_error = 0;
      summed = 0;
      epoch_count = 0;
      history_written = 0;
      queue_dropped = 0;
      waiting = 0;
      load_at = 0;
      position = 0;
      reports = 0;
      corrections_sent = 0;
      corrections_skipped = 0;
      completions = 0;
    endfunction

    function trk_channel_state copy();
      trk_channel_state other;
      other = new(model, channel);
      other.label = label;
      other.enable = enable;
      other.system = system;
      other.coherent = coherent;
      other.sec_start = sec_start;
      other.secondary = secondary;
      other.code_init = code_init;
      other.tag = tag;
      other.base_rate = base_rate;
      other.chips = chips;
      other.theta = theta;
      other.carrier_rate = carrier_rate;
      other.carrier_accel = carrier_accel;
      other.code_phase = code_phase;
      other.code_rate = code_rate;
      other.chip = chip;
      other.early_i = early_i;
      other.early_q = early_q;
      other.prompt_i = prompt_i;
      other.prompt_q = prompt_q;
      other.late_i = late_i;
      other.late_q = late_q;
      other.accel_int = accel_int;
      other.error_prev = error_prev;
      other.error_prev_small = error_prev_small;
      other.locked = locked;
      other.sec_index = sec_index;
      other.sum_i = sum_i;
      other.sum_q = sum_q;
      other.code_error = code_error;
      other.summed = summed;
      other.epoch_count = epoch_count;
      other.history_i = history_i;
      other.history_q = history_q;
      other.history_written = history_written;
      other.queue = queue;
      other.queue_dropped = queue_dropped;
      other.waiting = waiting;
      other.load_at = load_at;
      other.load_delta = load_delta;
      other.load_accel = load_accel;
      other.load_rate = load_rate;
      other.load_accel_int = load_accel_int;
      other.old_accel_int = old_accel_int;
      other.expected = expected;
      other.events = events;
      other.position = position;
      other.reports = reports;
      other.corrections_sent = corrections_sent;
      other.corrections_skipped = corrections_skipped;
      other.completions = completions;
      return other;
    endfunction

    function void clear_lane_sums();
      early_i = 0;
      early_q = 0;
      prompt_i = 0;
      prompt_q = 0;
      late_i = 0;
      late_q = 0;
    endfunction

    function int chip_value(int index);
      return chips[index] ? -1 : 1;
    endfunction

    // configuration and rate writes

    function void configure(trk_write_event w);
      int start_chip;
      enable = w.config_word[0];
      system = w.config_word[1];
      coherent = (w.config_word >> 2) & 8'h7f;
      if (coherent == 0) coherent = 1;
      if (coherent > 100) coherent = 100;
      sec_start = (w.config_word >> 9) & 8'h7f;
      secondary = w.secondary;
      code_init = w.code_init;
      base_rate = zext(w.base_rate, 32);
      chips = model.code_table(system, code_init);
      tag = (tag + 1) & 15;
      queue = {};
      epoch_count = 0;
      sum_i = 0;
      sum_q = 0;
      code_error = 0;
      summed = 0;
      accel_int = sext(w.carrier_accel, 24);
      error_prev = 0;
      error_prev_small = 0;
      locked = 0;
      sec_index = sec_start;
      theta = 0;
      start_chip = int'(w.code_start & 14'h3fff);
      if (start_chip > CODE_LENGTH - 1) start_chip = 0;
      chip = start_chip;
      code_phase = zext(w.code_start, 32) & 64'hffff_0000;
      carrier_rate = sext(w.carrier_rate, 48);
      carrier_accel = sext(w.carrier_accel, 24);
      code_rate = base_rate;
      clear_lane_sums();
      waiting = 0;
    endfunction

    function void apply_event(trk_write_event w);
      case (w.kind)
        EVENT_CONFIG: configure(w);
        EVENT_CARRIER_RATE: if (enable) carrier_rate = sext(w.value, 48);
        EVENT_CARRIER_ACCEL: begin
          if (enable) begin
            carrier_accel = sext(w.value, 24);
            accel_int = sext(w.value, 24);
          end
        end
        default: begin
          base_rate = zext(w.value, 32);
          if (enable) code_rate = base_rate;
        end
      endcase
    endfunction

    // a write that lands between the epoch's last sample and its load
    function void race(trk_write_event w, int outcome);
      case (outcome)
        RACE_BEFORE_DUMP: begin
          apply_event(w);
          apply_load();
        end
        RACE_WRITE_WINS: begin
          accel_int = old_accel_int;
          apply_event(w);
        end
        default: begin
          apply_load();
          apply_event(w);
        end
      endcase
      waiting = 0;
      if (expected.size() > 0 && expected[expected.size() - 1].epoch_end_sample == load_at) begin
        expected[expected.size() - 1].resolves_load = 0;
        expected[expected.size() - 1].raced = 1;
      end
    endfunction

    function void apply_load();
      carrier_rate = sext(carrier_rate + load_delta, 48);
      carrier_accel = load_accel;
      code_rate = load_rate;
      accel_int = load_accel_int;
    endfunction

    // per sample

    function void step(int sample_i, int sample_q);
      int p;
      longint wiped_i;
      longint wiped_q;
      longint early;
      longint prompt;
      longint late;
      longint next_phase;
      p = int'((theta >> 29) & 7);
      wiped_i = sample_i * carrier_cos(p) + sample_q * carrier_sin(p);
      wiped_q = sample_q * carrier_cos(p) - sample_i * carrier_sin(p);
      prompt = chip_value(chip);
      if (code_phase[31]) begin
        early = chip_value((chip + 1) % CODE_LENGTH);
        late = chip_value(chip);
      end else begin
        early = chip_value(chip);
        late = chip_value((chip + CODE_LENGTH - 1) % CODE_LENGTH);
      end
      early_i = sext(early_i + early * wiped_i, 22);
      early_q = sext(early_q + early * wiped_q, 22);
      prompt_i = sext(prompt_i + prompt * wiped_i, 22);
      prompt_q = sext(prompt_q + prompt * wiped_q, 22);
      late_i = sext(late_i + late * wiped_i, 22);
      late_q = sext(late_q + late * wiped_q, 22);

      theta = zext(theta + (carrier_rate >>> 24), 32);
      carrier_rate = sext(carrier_rate + carrier_accel, 48);
      next_phase = code_phase + code_rate;
      code_phase = zext(next_phase, 32);
      if (next_phase[32]) begin
        chip = chip + 1;
        if (chip == CODE_LENGTH) begin
          chip = 0;
          epoch();
        end
      end
    endfunction

    // loop unit

    function void epoch();
      longint epoch_time;
      longint gain_p;
      longint gain_r;
      longint gain_a;
      longint gain_d;
      longint aiding_phase;
      longint aiding_accel;
      bit aided;
      correction_t kept[$];
      longint cv;
      longint sv;
      longint rotated_i;
      longint rotated_q;
      longint error;
      longint delta;
      longint new_accel_int;
      longint new_rate;
      longint rate_24;
      bit complete;
      trk_record record;
      correction_t correction;
      bit corrected;

      epoch_time = position + 1;
      model.gains_at(part, epoch_time, gain_p, gain_r, gain_a, gain_d);

      aiding_phase = 0;
      aiding_accel = 0;
      aided = 0;
      kept = {};
      foreach (queue[i]) begin
        if (queue[i].tag != tag || sext(queue[i].epoch - epoch_count, 16) < 0) begin
          continue;
        end
        if (queue[i].epoch == (epoch_count & 16'hffff) && !aided) begin
          aided = 1;
          aiding_phase = queue[i].phase;
          aiding_accel = queue[i].accel;
          continue;
        end
        kept.push_back(queue[i]);
      end
      queue = kept;

      cv = rotation_cos(int'((aiding_phase >> 8) & 255));
      sv = rotation_sin(int'((aiding_phase >> 8) & 255));
      rotated_i = (prompt_i * cv + prompt_q * sv) >>> 14;
      rotated_q = (prompt_q * cv - prompt_i * sv) >>> 14;

      if (secondary[sec_index]) begin
        rotated_i = -rotated_i;
        rotated_q = -rotated_q;
      end
      sec_index = (sec_index + 1) % SECONDARY_LENGTH;

      history_i[history_written % HISTORY_DEPTH] = int'(sat(rotated_i >>> 6, 16));
      history_q[history_written % HISTORY_DEPTH] = int'(sat(rotated_q >>> 6, 16));
      history_written++;

      sum_i = sext(sum_i + rotated_i, 28);
      sum_q = sext(sum_q + rotated_q, 28);
      code_error = sext(code_error + magnitude(early_i, early_q) - magnitude(late_i, late_q), 32);
      summed++;

      complete = (summed == coherent);
      delta = 0;
      new_accel_int = accel_int;
      new_rate = code_rate;
      error = 0;
      if (complete) begin
        error = phase_discriminator(sum_i, sum_q);
        delta = sext((gain_p * (error - error_prev) + gain_r * error) <<< 8, 48);
        new_accel_int = sext(accel_int + ((gain_a * error) <<< 8), 24);
        locked = (abs64(error) < 2048) && error_prev_small;
        error_prev_small = abs64(error) < 2048;
        error_prev = error;
        rate_24 = sext(carrier_rate + delta, 48) >>> 24;
        new_rate = zext(base_rate + ((rate_24 * 570) >>> 16) + ((gain_d * (code_error >>> 8)) >>> 8), 32);

        record = new();
        record.channel = channel;
        record.tag = tag;
        record.epoch = epoch_count & 16'hffff;
        record.time_stamp = zext(epoch_time, 32);
        record.epoch_end_sample = epoch_time;
        record.aided = aided;
        record.locked = locked;
        record.phase_error = error;
        record.carrier_phase = theta;
        record.carrier_rate = carrier_rate;
        record.aiding_phase = aiding_phase;
        record.code_phase = code_phase;
        record.code_rate = code_rate;
        record.carrier_accel = carrier_accel;
        record.code_error = code_error;
        record.sum_i = sum_i;
        record.sum_q = sum_q;
        record.raced = 0;
        expected.push_back(record);
        completions++;

        sum_i = 0;
        sum_q = 0;
        code_error = 0;
        summed = 0;
      end

      model.note_epoch(channel, epoch_time);
      reports++;
      model.project_report(channel, tag, epoch_count, epoch_time, corrected, correction);
      if (corrected) begin
        corrections_sent++;
        if (queue.size() < QUEUE_DEPTH) queue.push_back(correction);
        else queue_dropped++;
      end else begin
        corrections_skipped++;
      end

      load_delta = delta;
      load_accel = sext(new_accel_int + aiding_accel, 24);
      load_rate = new_rate;
      load_accel_int = new_accel_int;
      old_accel_int = accel_int;
      load_at = epoch_time;
      epoch_count = (epoch_count + 1) & 16'hffff;
      clear_lane_sums();

      if (delta == 0 && load_accel == carrier_accel && load_rate == code_rate) begin
        accel_int = new_accel_int;
        if (complete) expected[expected.size() - 1].resolves_load = 0;
      end else begin
        waiting = 1;
        if (complete) expected[expected.size() - 1].resolves_load = 1;
        else model.error($sformatf("channel %0d: a load at epoch %0d without a measurement changes the rates, and its time is not reported", channel, epoch_count - 1));
      end
    endfunction

    // sample processing up to, not including, sample 'limit'
    function void run_to(longint limit);
      forever begin
        while (events.size() > 0 && events[0].position <= position) begin
          if (waiting && !(events[0].aimed && events[0].position == load_at)) return;
          if (waiting) model.split(this, events.pop_front());
          else apply_event(events.pop_front());
        end
        if (waiting || position >= limit) return;
        if (enable) begin
          step(model.sample_i(position), model.sample_q(position));
        end
        position++;
      end
    endfunction

    // the measurement arrived: finish the load that it reports
    function void resolve(int offset);
      if (!waiting) return;
      waiting = 0;
      for (int k = 0; k < offset; k++) begin
        if (position >= model.samples_pushed) begin
          model.error($sformatf("channel %0d: load_offset %0d points past the samples sent", channel, offset));
          break;
        end
        while (events.size() > 0 && events[0].position <= position) begin
          model.error($sformatf("channel %0d: rate load after a write that came later (load_offset %0d)", channel, offset));
          apply_event(events.pop_front());
        end
        step(model.sample_i(position), model.sample_q(position));
        position++;
      end
      apply_load();
    endfunction

    function longint status_word();
      return longint'(epoch_count & 16'hffff) | (longint'(tag & 15) << 16) | (longint'(enable) << 20) | (longint'(locked) << 21);
    endfunction

    function longint queue_word();
      return longint'(queue.size() & 63) | (longint'(queue_dropped > 65535 ? 65535 : queue_dropped) << 16);
    endfunction

    function longint history_word(int age);
      int index;
      if (age >= history_written || age >= HISTORY_DEPTH) return -1;
      index = (history_written - 1 - age) % HISTORY_DEPTH;
      return (longint'(history_i[index] & 16'hffff) << 16) | longint'(history_q[index] & 16'hffff);
    endfunction
  endclass

  class trk_model;
    byte unsigned samples[];
    longint samples_pushed;

    trk_channel_state states[CHANNELS][$];
    bit active[CHANNELS];
    bit lost[CHANNELS];

    prediction_t predictions[$];
    longint los_time[CHANNELS * 4][$];
    longint los_value[CHANNELS * 4][$];
    longint gain_time[4][$];
    longint gain_value[4][$];
    longint proj_time[$];
    longint proj_gain_v[$];
    longint proj_gain_a[$];

    chip_table_t code_cache[int];
    bit los_reconfigure;
    bit debug;
    int missing_records;
    string errors[$];

    longint epoch_log_time[4][$];
    int epoch_log_channel[4][$];

    function new();
      samples = new[SAMPLE_RING];
      samples_pushed = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        trk_channel_state state;
        state = new(this, ch);
        states[ch].push_back(state);
        active[ch] = 0;
        lost[ch] = 0;
      end
      for (int p = 0; p < 4; p++) begin
        gain_time[p].push_back(0);
        gain_value[p].push_back(0);
      end
      proj_time.push_back(0);
      proj_gain_v.push_back(0);
      proj_gain_a.push_back(0);
      los_reconfigure = 0;
      missing_records = 0;
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    function chip_table_t code_table(bit system, int code_init);
      int key;
      key = (int'(system) << 16) | (code_init & 16'h3fff);
      if (!code_cache.exists(key)) code_cache[key] = primary_code(system, code_init);
      return code_cache[key];
    endfunction

    // samples

    function int sample_i(longint t);
      int index;
      int value;
      index = int'(t & (SAMPLE_RING - 1));
      value = int'(samples[index] >> 4);
      return (value > 7) ? value - 16 : value;
    endfunction

    function int sample_q(longint t);
      int index;
      int value;
      index = int'(t & (SAMPLE_RING - 1));
      value = int'(samples[index] & 15);
      return (value > 7) ? value - 16 : value;
    endfunction

    function void push_sample(byte unsigned data);
      int index;
      index = int'(samples_pushed & (SAMPLE_RING - 1));
      samples[index] = data;
      samples_pushed++;
      advance();
    endfunction

    function void advance();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (!active[ch]) continue;
        advance_channel(ch);
      end
    endfunction

    function void advance_channel(int ch);
      for (int b = 0; b < states[ch].size(); b++) begin
        if (samples_pushed - states[ch][b].position > SAMPLE_RING - 1024) begin
          error($sformatf("channel %0d: the model fell %0d samples behind", ch, samples_pushed - states[ch][b].position));
        end
        states[ch][b].run_to(samples_pushed);
      end
    endfunction

    // register writes that reach a channel, at the current sample time
    function void add_event(int ch, trk_write_event w);
      w.position = samples_pushed;
      foreach (states[ch][b]) states[ch][b].events.push_back(w);
      active[ch] = 1;
      advance_channel(ch);
    endfunction

    function void split(trk_channel_state state, trk_write_event w);
      trk_channel_state wins;
      trk_channel_state after;
      wins = state.copy();
      after = state.copy();
      wins.label = {state.label, "W"};
      after.label = {state.label, "A"};
      state.label = {state.label, "B"};
      state.race(w, RACE_BEFORE_DUMP);
      wins.race(w, RACE_WRITE_WINS);
      after.race(w, RACE_AFTER_LOAD);
      states[state.channel].push_back(wins);
      states[state.channel].push_back(after);
    endfunction

    // partition gains, projection gains and line-of-sight entries by sample time

    function void set_gains(int part, longint packed_gains);
      gain_time[part].push_back(samples_pushed);
      gain_value[part].push_back(packed_gains);
    endfunction

    function void gains_at(int part, longint t, output longint p, output longint r, output longint a, output longint d);
      longint value;
      value = gain_value[part][0];
      foreach (gain_time[part][i]) begin
        if (gain_time[part][i] <= t) value = gain_value[part][i];
        if (gain_time[part][i] > t - 8 && gain_time[part][i] <= t + 64) begin
          error($sformatf("partition %0d: gains changed at sample %0d, too near an epoch at %0d", part, gain_time[part][i], t));
        end
      end
      p = zext(value, 16);
      r = zext(value >> 16, 16);
      a = zext(value >> 32, 16);
      d = zext(value >> 48, 16);
    endfunction

    function void set_projection_gains(longint gain_v, longint gain_a);
      proj_time.push_back(samples_pushed);
      proj_gain_v.push_back(zext(gain_v, 16));
      proj_gain_a.push_back(zext(gain_a, 16));
    endfunction

    function void set_los(int ch, int word, longint value);
      los_time[ch * 4 + word].push_back(samples_pushed);
      los_value[ch * 4 + word].push_back(value);
    endfunction

    function bit los_at(int ch, int word, longint t, output longint value);
      bit found;
      found = 0;
      value = 0;
      foreach (los_time[ch * 4 + word][i]) begin
        if (los_time[ch * 4 + word][i] <= t) begin
          value = los_value[ch * 4 + word][i];
          found = 1;
        end else if (los_time[ch * 4 + word][i] <= t + 256 && !los_reconfigure) begin
          error($sformatf("channel %0d: line-of-sight word %0d written at sample %0d, too near a report at %0d",
                          ch, word, los_time[ch * 4 + word][i], t));
        end
      end
      return found;
    endfunction

    function void add_prediction(prediction_t p);
      p.accepted_at = samples_pushed;
      predictions.push_back(p);
    endfunction

    function void note_epoch(int ch, longint t);
      epoch_log_time[ch / 16].push_back(t);
      epoch_log_channel[ch / 16].push_back(ch);
    endfunction

    function int find_prediction(longint target, longint accepted_by);
      int held;
      held = 0;
      for (int i = predictions.size() - 1; i >= 0; i--) begin
        if (predictions[i].accepted_at > accepted_by) continue;
        held++;
        if (held > PREDICTION_RING) return -1;
        if (!later_than(predictions[i].t0, target)) return i;
      end
      return -1;
    endfunction

    function void project_report(int ch, int tag, int epoch, longint t, output bit corrected, output correction_t correction);
      longint target;
      longint gain_v;
      longint gain_a;
      longint ux;
      longint uy;
      longint uz;
      longint range_rate;
      longint dt;
      int newest;
      bit have_los;
      corrected = 0;
      correction = '{default: 0};
      target = zext(t + TARGET_LEAD, 32);

      gain_v = proj_gain_v[0];
      gain_a = proj_gain_a[0];
      foreach (proj_time[i]) begin
        if (proj_time[i] <= t) begin
          gain_v = proj_gain_v[i];
          gain_a = proj_gain_a[i];
        end else if (proj_time[i] <= t + 256) begin
          error($sformatf("projection gains written at sample %0d, too near a report at %0d", proj_time[i], t));
        end
      end

      // a prediction accepted between the dump and the projection makes the answer depend on timing
      newest = find_prediction(target, t - 4);
      if (newest != find_prediction(target, t + 2048)) begin
        error($sformatf("channel %0d: the prediction for the report at %0d depends on when it is projected", ch, t));
      end
      if (debug) $display("model: report of channel %0d epoch %0d at %0d, prediction %0d", ch, epoch, t,
                          newest < 0 ? -1 : predictions[newest].t0);
      if (newest < 0) return;
      dt = zext(target - predictions[newest].t0, 32);
      if (dt > TARGET_LEAD) return;

      have_los = los_at(ch, 0, t, ux);
      have_los &= los_at(ch, 1, t, uy);
      have_los &= los_at(ch, 2, t, uz);
      have_los &= los_at(ch, 3, t, range_rate);
      if (!have_los) error($sformatf("channel %0d: projection without a line-of-sight entry", ch));
      project(predictions[newest], dt, ux, uy, uz, range_rate, gain_v, gain_a, correction.phase, correction.accel);
      correction.tag = tag;
      correction.epoch = (epoch + 2) & 16'hffff;
      corrected = 1;
    endfunction

    // a measurement record from the port; returns the differences, empty when it matches
    function string check_record(logic [63:0] beats[6], output trk_record matched);
      int ch;
      int epoch;
      string report;
      string first_report;
      trk_channel_state keep[$];
      int offset;
      field_t fields[$];
      matched = null;
      ch = int'(beats[0][55:50]);
      epoch = int'(beats[0][45:30]);
      offset = int'(beats[4][39:32]);
      if (!active[ch]) return $sformatf("record for channel %0d, which was never configured", ch);
      if (lost[ch]) return "";
      advance_channel(ch);
      record_fields(fields);
      first_report = "";
      keep = {};
      foreach (states[ch][b]) begin
        trk_channel_state state;
        trk_record expected;
        state = states[ch][b];
        while (state.expected.size() > 0 && state.expected[0].epoch != epoch &&
               sext(state.expected[0].epoch - epoch, 16) < 0) begin
          void'(state.expected.pop_front());
          missing_records++;
        end
        if (state.expected.size() == 0) begin
          if (first_report == "") first_report = $sformatf("channel %0d epoch %0d: no record expected", ch, epoch);
          continue;
        end
        expected = state.expected[0];
        report = "";
        foreach (fields[f]) begin
          logic [63:0] want;
          logic [63:0] got;
          if (fields[f].from_dut) continue;
          want = field_value(expected.beat(fields[f].beat), fields[f].msb, fields[f].lsb);
          got = field_value(beats[fields[f].beat], fields[f].msb, fields[f].lsb);
          if (want != got) report = {report, $sformatf("\n    %s: expected 0x%0h, got 0x%0h", fields[f].name, want, got)};
        end
        if (report != "") begin
          if (first_report == "") first_report = $sformatf("channel %0d epoch %0d time %0d:%s", ch, epoch, expected.time_stamp, report);
          continue;
        end
        void'(state.expected.pop_front());
        if (expected.resolves_load) begin
          state.resolve(offset);
          state.run_to(samples_pushed);
        end
        matched = expected;
        keep.push_back(state);
      end
      // after a difference the channel's state is unknown, so it is not followed further
      if (keep.size() == 0) begin
        lost[ch] = 1;
        return first_report;
      end
      states[ch] = keep;
      return "";
    endfunction

    // views for register reads
    function trk_channel_state channel_state(int ch);
      advance_channel(ch);
      return states[ch][0];
    endfunction

    function bit settled(int ch);
      return states[ch].size() == 1 && !lost[ch];
    endfunction

    function int counter_sum(int which);
      int total;
      total = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        case (which)
          0: total += states[ch][0].corrections_sent;
          1: total += states[ch][0].corrections_skipped;
          default: total += states[ch][0].reports;
        endcase
      end
      return total;
    endfunction

    function int pending_records(longint older_than);
      int count;
      count = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (lost[ch]) continue;
        foreach (states[ch][0].expected[i]) begin
          if (states[ch][0].expected[i].epoch_end_sample < older_than) count++;
        end
      end
      return count;
    endfunction

    function int waiting_channels();
      int count;
      count = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (!lost[ch] && states[ch][0].waiting) count++;
      end
      return count;
    endfunction
  endclass

  // checks of the model against the formulas it implements

  function automatic int self_check();
    int failures;
    chip_table_t chips;
    int ones;
    int corr;
    real angle;
    real expect_angle;
    longint z;
    longint cv;
    longint sv;
    longint si;
    longint sq;
    failures = 0;

    // balanced codes with low sidelobes, for both systems
    for (int system = 0; system < 2; system++) begin
      for (int init = 1; init < 16000; init += 3331) begin
        chips = primary_code(system[0], init);
        ones = 0;
        foreach (chips[k]) ones += chips[k];
        if (ones < 5115 - 160 || ones > 5115 + 160) begin
          $display("MODEL: code %0d/%0d has %0d ones in %0d chips", system, init, ones, CODE_LENGTH);
          failures++;
        end
        for (int lag = 1; lag < 40; lag += 7) begin
          corr = 0;
          for (int k = 0; k < CODE_LENGTH; k++) corr += (chips[k] == chips[(k + lag) % CODE_LENGTH]) ? 1 : -1;
          if (corr > 600 || corr < -600) begin
            $display("MODEL: code %0d/%0d autocorrelation %0d at lag %0d", system, init, corr, lag);
            failures++;
          end
        end
      end
    end

    // with register 2 held at zero the L5 chips repeat after the 8190 shifts of register 1
    chips = primary_code(1'b0, 0);
    for (int k = 0; k < 100; k++) begin
      if (chips[k] != chips[k + 8190]) begin
        $display("MODEL: L5 register 1 does not restart at 8190");
        failures++;
        break;
      end
    end

    // rotation table
    for (int k = 0; k < 256; k++) begin
      cv = rotation_cos(k);
      sv = rotation_sin(k);
      if (cv * cv + sv * sv > 268435456 + 32768 || cv * cv + sv * sv < 268435456 - 32768) begin
        $display("MODEL: rotation entry %0d (%0d, %0d) is not on the circle", k, cv, sv);
        failures++;
      end
    end
    if (rotation_cos(0) != 16384 || rotation_sin(64) != 16384 || rotation_cos(128) != -16384 ||
        rotation_sin(32) != 11585 || rotation_cos(32) != 11585 || rotation_sin(1) != 402) begin
      $display("MODEL: rotation table entries differ from the formula");
      failures++;
    end
    if (cordic_step_angle(0) != 8192 || cordic_step_angle(1) != 4836 || cordic_step_angle(2) != 2555 ||
        cordic_step_angle(13) != 1 || cordic_step_angle(15) != 0) begin
      $display("MODEL: CORDIC angle table differs from the formula");
      failures++;
    end

    // CORDIC against atan2, within its resolution
    for (int k = 0; k < 720; k++) begin
      angle = 2.0 * 3.14159265358979323846 * (real'(k) + 0.37) / 720.0;
      si = round_away(4000000.0 * $cos(angle)) * 16;
      sq = round_away(4000000.0 * $sin(angle)) * 16;
      si = sat(si, 28);
      sq = sat(sq, 28);
      z = phase_discriminator(si, sq);
      expect_angle = $atan2(real'(sq), real'(si)) / (2.0 * 3.14159265358979323846) * 65536.0;
      if (abs64(round_away(expect_angle) - z) > 6 && abs64(round_away(expect_angle) - z) < 65532) begin
        $display("MODEL: CORDIC gives %0d for angle %f units", z, expect_angle);
        failures++;
      end
    end

    // projection: a unit vector on x and one sample period of acceleration
    begin
      prediction_t p;
      longint phase;
      longint accel;
      p = '{t0: 0, vx: 1000, vy: 0, vz: 0, ax: 0, ay: 0, az: 0, accepted_at: 0};
      project(p, 0, 32767, 0, 0, 0, 65535, 256, phase, accel);
      if (phase != zext(((1000 * 32767) >>> 15) * 65535 >>> 16, 16) || accel != 0) begin
        $display("MODEL: projection gives %0d, %0d", phase, accel);
        failures++;
      end
      if (project_velocity(0, 1024, 65472) != ((1024 * 65472 * 33587) >>> 40)) failures++;
      if (project_velocity(0, 1024, 65472) != 2) begin
        $display("MODEL: interpolation over two epochs at 1024 mm/s2 gives %0d mm/s", project_velocity(0, 1024, 65472));
        failures++;
      end
    end

    if (magnitude(-3, 4) != 5 || magnitude(7, -2) != 8) begin
      $display("MODEL: magnitude approximation differs");
      failures++;
    end
    if (!later_than(5, 3) || later_than(3, 5) || !later_than(2, 32'hffff_fff0) || later_than(7, 7)) begin
      $display("MODEL: timestamp comparison differs");
      failures++;
    end
    return failures;
  endfunction

endpackage
