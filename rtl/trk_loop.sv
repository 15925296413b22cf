module trk_loop #(
  parameter int LANES = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic                          test_run,
  output logic [3:0]                    test_slot,
  input  logic [1:0]                    part_id,
  input  logic [1:0]                    phase,

  // lanes
  input  logic [LANES-1:0]              dump_valid,
  input  logic [LANES-1:0][7:0]         pass_count,
  output logic [1:0]                    sums_slot,
  input  logic [LANES-1:0][5:0][21:0]   sums,
  output logic [1:0]                    state_slot,
  input  logic [LANES-1:0][31:0]        state_carrier_phase,
  input  logic [LANES-1:0][47:0]        state_carrier_rate,
  input  logic [LANES-1:0][23:0]        state_carrier_accel,
  input  logic [LANES-1:0][31:0]        state_code_phase,
  input  logic [LANES-1:0][31:0]        state_code_rate,
  input  logic [LANES-1:0][15:0]        state_time,
  input  logic [LANES-1:0]              state_time_valid,
  output logic [LANES-1:0][3:0][13:0]   code_init,

  output logic [LANES-1:0]              load_valid,
  output logic [1:0]                    load_slot,
  output logic                          load_config,
  output logic                          load_enable,
  output logic                          load_system,
  output logic                          load_freq_set,
  output logic                          load_freq_add,
  output logic                          load_accel_set,
  output logic                          load_rate_set,
  output logic [47:0]                   load_freq,
  output logic [23:0]                   load_accel,
  output logic [31:0]                   load_rate,
  output logic [15:0]                   load_code_fraction,
  output logic [13:0]                   load_chip,
  output logic [13:0]                   load_code1,
  output logic [13:0]                   load_code2,
  output logic                          load_prev_chip,

  // channel commands, held by the partition control until done
  input  logic                          command_valid,
  input  logic [3:0]                    command_op,
  input  logic [3:0]                    command_slot,
  input  logic [7:0]                    command_register,
  input  logic [63:0]                   command_word,
  output logic                          command_done,
  output logic [31:0]                   read_data,
  input  logic [47:0]                   staged_carrier_rate,
  input  logic [23:0]                   staged_carrier_accel,
  input  logic [13:0]                   staged_start_chip,
  input  logic [15:0]                   staged_start_fraction,
  input  logic [15:0]                   gain_k1,
  input  logic [15:0]                   gain_k2,
  input  logic [15:0]                   gain_k3,
  input  logic [15:0]                   gain_kd,

  // records to the result buffer
  input  logic [4:0]                    result_free,
  output logic                          result_hold,
  output logic                          result_write,
  output logic [63:0]                   result_data,
  output logic                          result_last,
  output logic                          result_drop
);

  localparam int SLOTS = LANES * 4;

  // sums in the order of the dump
  localparam int EARLY_I  = 0;
  localparam int EARLY_Q  = 1;
  localparam int PROMPT_I = 2;
  localparam int PROMPT_Q = 3;
  localparam int LATE_I   = 4;
  localparam int LATE_Q   = 5;

  localparam logic [3:0] OP_WRITE   = 4'd1;
  localparam logic [3:0] OP_READ    = 4'd2;
  localparam logic [3:0] OP_CORRECT = 4'd3;

  localparam logic [7:0] REG_CONFIG      = 8'h00;
  localparam logic [7:0] REG_CODE_INIT   = 8'h01;
  localparam logic [7:0] REG_RATE_HIGH   = 8'h03;
  localparam logic [7:0] REG_ACCEL       = 8'h04;
  localparam logic [7:0] REG_CODE_RATE   = 8'h05;
  localparam logic [7:0] REG_SECONDARY0  = 8'h08;
  localparam logic [7:0] REG_SECONDARY1  = 8'h09;
  localparam logic [7:0] REG_SECONDARY2  = 8'h0A;
  localparam logic [7:0] REG_SECONDARY3  = 8'h0B;
  localparam logic [7:0] REG_STATUS      = 8'h10;
  localparam logic [7:0] REG_QUEUE       = 8'h11;
  localparam logic [7:0] REG_HISTORY     = 8'h20;

  localparam logic [7:0] TYPE_EPOCH = 8'd1;
  localparam logic [7:0] TYPE_MEAS  = 8'd2;

  // service steps
  localparam logic [4:0] STEP_CORRECTION = 5'd3;
  localparam logic [4:0] STEP_SUMS_DONE  = 5'd12;
  localparam logic [4:0] STEP_CORDIC     = 5'd13;
  localparam logic [4:0] STEP_CORDIC_END = 5'd20;
  localparam logic [4:0] STEP_GAIN_RATE  = 5'd21;
  localparam logic [4:0] STEP_RATES_DONE = 5'd26;

  // code generator
  localparam logic [13:0] LAST_CHIP  = 14'd10229;
  localparam logic [13:0] L5_RESTART = 14'd8189;
  localparam logic [13:0] L5_PERIOD1 = 14'd8190;
  localparam logic [13:0] L5_TAPS1   = 14'h1B00;
  localparam logic [13:0] L5_TAPS2   = 14'h18ED;
  localparam logic [13:0] E5A_TAPS1  = 14'h20A1;
  localparam logic [13:0] E5A_TAPS2  = 14'h28D8;

  // tables generated by scripts/rotation_table.py
  localparam logic [64:0][14:0] SINE = {
    15'd16384, 15'd16379, 15'd16364, 15'd16340, 15'd16305, 15'd16261, 15'd16207, 15'd16143,
    15'd16069, 15'd15986, 15'd15893, 15'd15791, 15'd15679, 15'd15557, 15'd15426, 15'd15286,
    15'd15137, 15'd14978, 15'd14811, 15'd14635, 15'd14449, 15'd14256, 15'd14053, 15'd13842,
    15'd13623, 15'd13395, 15'd13160, 15'd12916, 15'd12665, 15'd12406, 15'd12140, 15'd11866,
    15'd11585, 15'd11297, 15'd11003, 15'd10702, 15'd10394, 15'd10080, 15'd9760, 15'd9434,
    15'd9102, 15'd8765, 15'd8423, 15'd8076, 15'd7723, 15'd7366, 15'd7005, 15'd6639,
    15'd6270, 15'd5897, 15'd5520, 15'd5139, 15'd4756, 15'd4370, 15'd3981, 15'd3590,
    15'd3196, 15'd2801, 15'd2404, 15'd2006, 15'd1606, 15'd1205, 15'd804, 15'd402,
    15'd0
  };
  localparam logic [15:0][15:0] ARC = {
    16'd0, 16'd1, 16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41,
    16'd81, 16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // code register jumps, one row mask per output cell
  function automatic logic [13:0][13:0] jump_rows(input logic [13:0] taps, input int cells, input int steps);
    logic [13:0][13:0] columns;
    logic [13:0][13:0] rows;
    logic [13:0]       state;
    for (int j = 0; j < 14; j++) begin
      state = 14'd1 << j;
      for (int n = 0; n < steps; n++) begin
        state = {state[12:0], ^(state & taps)};
        if (cells == 13) begin
          state[13] = 1'b0;
        end
      end
      columns[j] = state;
    end
    for (int i = 0; i < 14; i++) begin
      for (int j = 0; j < 14; j++) begin
        rows[i][j] = columns[j][i];
      end
    end
    return rows;
  endfunction

  localparam logic [13:0][13:0] L5_JUMP16_1   = jump_rows(L5_TAPS1, 13, 16);
  localparam logic [13:0][13:0] L5_JUMP16_2   = jump_rows(L5_TAPS2, 13, 16);
  localparam logic [13:0][13:0] L5_JUMP256_1  = jump_rows(L5_TAPS1, 13, 256);
  localparam logic [13:0][13:0] L5_JUMP256_2  = jump_rows(L5_TAPS2, 13, 256);
  localparam logic [13:0][13:0] E5A_JUMP16_1  = jump_rows(E5A_TAPS1, 14, 16);
  localparam logic [13:0][13:0] E5A_JUMP16_2  = jump_rows(E5A_TAPS2, 14, 16);
  localparam logic [13:0][13:0] E5A_JUMP256_1 = jump_rows(E5A_TAPS1, 14, 256);
  localparam logic [13:0][13:0] E5A_JUMP256_2 = jump_rows(E5A_TAPS2, 14, 256);

  function automatic logic [13:0] apply_rows(input logic [13:0][13:0] rows, input logic [13:0] state);
    logic [13:0] result;
    for (int i = 0; i < 14; i++) begin
      result[i] = ^(rows[i] & state);
    end
    return result;
  endfunction

  function automatic logic [13:0] code_shift(input logic [13:0] state, input logic [13:0] taps, input logic system);
    logic [13:0] shifted;
    shifted = {state[12:0], ^(state & taps)};
    if (!system) begin
      shifted[13] = 1'b0;
    end
    return shifted;
  endfunction

  function automatic logic code_output(input logic [1:0] top, input logic system);
    return system ? top[1] : top[0];
  endfunction

  // arithmetic helpers
  function automatic logic [21:0] magnitude22(input logic [21:0] value);
    return value[21] ? -value : value;
  endfunction

  function automatic logic [22:0] envelope(input logic [21:0] a, input logic [21:0] b);
    return a >= b ? {1'b0, a} + {2'b00, b[21:1]} : {1'b0, b} + {2'b00, a[21:1]};
  endfunction

  function automatic logic [15:0] saturate16(input logic [21:0] value);
    if (value[21] && value[20:15] != 6'h3F) begin
      return 16'h8000;
    end
    if (!value[21] && value[20:15] != 6'h00) begin
      return 16'h7FFF;
    end
    return value[15:0];
  endfunction

  // per-slot state, one register group per writer

  typedef struct packed {
    logic       enable;
    logic       system;
    logic [6:0] length;
    logic [6:0] start;
  } slot_config_t;

  typedef struct packed {
    logic [6:0]  index;
    logic [27:0] sum_i;
    logic [27:0] sum_q;
    logic [31:0] code_error;
    logic [6:0]  count;
    logic [15:0] error_prev;
    logic        locked;
    logic        in_range;
  } track_t;

  slot_config_t [SLOTS-1:0]  slot_config;
  logic [SLOTS-1:0][13:0]    slot_code_init;
  logic [SLOTS-1:0][31:0]    slot_code_rate;
  logic [SLOTS-1:0][99:0]    slot_secondary;
  logic [SLOTS-1:0][3:0]     slot_tag;
  logic [SLOTS-1:0][15:0]    slot_epoch;
  track_t [SLOTS-1:0]        slot_track;
  logic [SLOTS-1:0][23:0]    slot_accel_int;
  logic [SLOTS-1:0][5:0]     queue_head;
  logic [SLOTS-1:0][5:0]     queue_tail;
  logic [SLOTS-1:0][15:0]    queue_last;
  logic [SLOTS-1:0]          dumping;
  logic [SLOTS-1:0][15:0]    queue_drops;
  logic [SLOTS-1:0]          secondary_bit;
  logic [SLOTS-1:0]          slot_locked;
  logic [SLOTS-1:0]          pending;
  logic [SLOTS-1:0]          write_wins;
  logic [SLOTS-1:0]          configuring;

  // one slot of a per-slot array
  function automatic slot_config_t pick_config(input slot_config_t [SLOTS-1:0] table_in, input logic [3:0] slot);
    pick_config = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 4'(s)) begin
        pick_config = table_in[s];
      end
    end
  endfunction

  function automatic track_t pick_track(input track_t [SLOTS-1:0] table_in, input logic [3:0] slot);
    pick_track = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 4'(s)) begin
        pick_track = table_in[s];
      end
    end
  endfunction

  function automatic logic [31:0] pick32(input logic [SLOTS-1:0][31:0] table_in, input logic [3:0] slot);
    pick32 = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 4'(s)) begin
        pick32 = table_in[s];
      end
    end
  endfunction

  function automatic logic [23:0] pick24(input logic [SLOTS-1:0][23:0] table_in, input logic [3:0] slot);
    pick24 = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 4'(s)) begin
        pick24 = table_in[s];
      end
    end
  endfunction

  function automatic logic [15:0] pick16(input logic [SLOTS-1:0][15:0] table_in, input logic [3:0] slot);
    pick16 = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 4'(s)) begin
        pick16 = table_in[s];
      end
    end
  endfunction

  function automatic logic [13:0] pick14(input logic [SLOTS-1:0][13:0] table_in, input logic [3:0] slot);
    pick14 = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 4'(s)) begin
        pick14 = table_in[s];
      end
    end
  endfunction

  function automatic logic [5:0] pick6(input logic [SLOTS-1:0][5:0] table_in, input logic [3:0] slot);
    pick6 = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 4'(s)) begin
        pick6 = table_in[s];
      end
    end
  endfunction

  function automatic logic [3:0] pick4(input logic [SLOTS-1:0][3:0] table_in, input logic [3:0] slot);
    pick4 = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 4'(s)) begin
        pick4 = table_in[s];
      end
    end
  endfunction

  function automatic logic pick1(input logic [SLOTS-1:0] table_in, input logic [3:0] slot);
    pick1 = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 4'(s)) begin
        pick1 = table_in[s];
      end
    end
  endfunction

  // shared state

  logic [9:0]        stamp_counter;

  // epoch queue
  logic [3:0]        fifo_slot   [SLOTS];
  logic [9:0]        fifo_stamp  [SLOTS];
  logic              fifo_queued [SLOTS];
  logic [SLOTS-1:0]  fifo_live;
  logic [3:0]        fifo_write_pointer;
  logic [3:0]        fifo_read_pointer;
  logic [4:0]        fifo_count;

  // service
  logic              service_active;
  logic [3:0]        service_slot;
  logic [9:0]        service_stamp;
  logic              service_queued;
  logic [4:0]        service_step;
  logic              service_secondary;
  logic              service_complete;
  logic [6:0]        service_count;
  logic [21:0]       magnitude_i;
  logic [21:0]       magnitude_q;
  logic [22:0]       envelope_early;
  logic [22:0]       envelope_late;
  logic [31:0]       code_error_new;
  logic [31:0]       rate_base;
  logic              aided;
  logic [15:0]       aiding_phase;
  logic [23:0]       aiding_accel;
  logic [23:0]       accel_plain;
  logic signed [37:0] product_hold;
  logic [27:0]       rotated_i;
  logic [27:0]       rotated_q;
  logic [27:0]       sum_i_new;
  logic [27:0]       sum_q_new;
  logic [15:0]       history_i;
  logic signed [25:0] cordic_x;
  logic signed [25:0] cordic_y;
  logic [15:0]       cordic_z;
  logic [39:0]       freq_delta;
  logic [23:0]       freq_word;
  logic [23:0]       accel_int_new;
  logic [17:0]       code_aiding;
  logic [16:0]       gain_k12;

  // shared multiplier, two stages
  logic signed [23:0] mul_a;
  logic signed [17:0] mul_b;
  logic signed [32:0] mul_low;
  logic signed [32:0] mul_high;
  logic signed [39:0] mul_product;

  // array test
  logic              test_select;
  logic [3:0]        march_slot_next;

  assign test_select = test_mode && test_run;
  assign test_slot   = march_slot_next;

  // lane load port
  logic              load_pending;
  logic              load_service;
  logic [3:0]        load_target;

  // records
  logic              record_busy;
  logic [2:0]        record_beat;
  logic [3:0]        record_slot;
  logic [3:0]        record_tag;
  logic [15:0]       record_epoch;
  logic              record_aided;
  logic              record_queued;
  logic              record_locked;
  logic              record_complete;
  logic [15:0]       record_error;
  logic [15:0]       record_phase;
  logic [31:0]       record_code_error;
  logic [27:0]       record_sum_i;
  logic [27:0]       record_sum_q;
  logic [9:0]        record_stamp;
  logic [7:0]        record_latency;
  logic [7:0]        record_offset;

  // correction queue memory port
  logic              corr_request;
  logic              corr_write;
  logic [8:0]        corr_address;
  logic              corr_ready;
  // bits 3 to 0 of a correction are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]       corr_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              corr_rvalid;
  logic              corr_inflight;

  // history memory port
  logic [1:0]        hist_request;
  logic              hist_write;
  logic [8:0]        hist_address;
  logic              hist_half;
  logic [1:0]        hist_ready;
  logic [63:0]       hist_rdata [2];
  logic [1:0]        hist_rvalid;
  logic              hist_write_wanted;
  logic              hist_read_pending;

  // command unit
  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_SEEK,
    COMMAND_LOAD,
    COMMAND_APPLY,
    COMMAND_PUSH,
    COMMAND_HISTORY,
    COMMAND_HISTORY_WAIT
  } command_state_t;

  command_state_t    command_state;
  logic [13:0]       seek_code1;
  logic [13:0]       seek_code2;
  logic [13:0]       seek_left1;
  logic [13:0]       seek_left2;
  logic [13:0]       start_chip;
  logic [13:0]       start_index;

  // command decode

  logic [3:0]  cmd_slot;
  slot_config_t cmd_config;
  logic        cmd_locked;
  logic [15:0] cmd_epoch;
  logic [13:0] cmd_code_init;
  logic        cmd_write;
  logic        cmd_read;
  logic        cmd_correct;
  logic        cmd_enabled;
  logic        cmd_rate_write;
  logic        cmd_idle;
  logic [5:0]  cmd_head;
  logic [5:0]  cmd_tail;
  logic [5:0]  cmd_queue_count;
  logic [15:0] cmd_drops;
  logic        config_wanted;
  logic        config_accept;
  logic        init_write;
  logic        code_rate_write;
  logic        accel_write;
  logic        secondary_write;
  logic        push_accept;
  logic        push_drop;
  logic        push_grant;
  logic        push_stale;
  logic [15:0] push_epoch;
  logic        command_load_grant;
  logic        command_load_want;
  logic        history_read_start;

  assign cmd_slot        = command_slot;
  assign cmd_write       = command_valid && command_op == OP_WRITE;
  assign cmd_read        = command_valid && command_op == OP_READ;
  assign cmd_correct     = command_valid && command_op == OP_CORRECT;
  assign cmd_config      = pick_config(slot_config, cmd_slot);
  assign cmd_enabled     = cmd_config.enable;
  assign cmd_idle        = command_state == COMMAND_IDLE;
  assign cmd_rate_write  = cmd_write && (command_register == REG_RATE_HIGH || command_register == REG_ACCEL || command_register == REG_CODE_RATE);
  assign cmd_head        = pick6(queue_head, cmd_slot);
  assign cmd_tail        = pick6(queue_tail, cmd_slot);
  assign cmd_queue_count = cmd_tail - cmd_head;
  assign cmd_drops       = pick16(queue_drops, cmd_slot);
  assign cmd_locked      = pick1(slot_locked, cmd_slot);
  assign cmd_epoch       = pick16(slot_epoch, cmd_slot);
  assign cmd_code_init   = pick14(slot_code_init, cmd_slot);

  logic [31:0] cmd_code_rate;
  logic [15:0] cmd_last;

  assign cmd_code_rate = pick32(slot_code_rate, cmd_slot);
  assign cmd_last      = pick16(queue_last, cmd_slot);

  // service selection and the epoch queue

  logic [1:0]        dump_slot;
  logic [LANES-1:0]  dump_accept;
  logic              any_dump;
  logic [3:0]        first_dump_slot;
  logic              first_dump_queued;
  logic              service_free;
  logic              service_start;
  logic              start_from_fifo;
  logic              fifo_pop;
  logic [3:0]        head_slot;
  logic [3:0]        start_slot;
  logic              service_done;
  logic              service_request;
  logic              service_kill;
  logic              load_apply;
  logic              load_free;
  logic              record_start;
  logic [LANES-1:0]  push_lane;
  logic [LANES-1:0]  lane_queued;
  logic [4:0]        push_count;

  assign dump_slot = phase + 2'd1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      dump_accept[l] = dump_valid[l] && !pick1(configuring, 4'(l * 4) + 4'(dump_slot)) &&
                       !(config_accept && cmd_slot == 4'(l * 4) + 4'(dump_slot));
    end
  end

  always_comb begin
    any_dump          = 1'b0;
    first_dump_slot   = 4'd0;
    first_dump_queued = 1'b0;
    for (int l = LANES - 1; l >= 0; l--) begin
      lane_queued[l] = |pending;
      for (int m = 0; m < l; m++) begin
        if (dump_accept[m]) begin
          lane_queued[l] = 1'b1;
        end
      end
      if (dump_accept[l]) begin
        any_dump          = 1'b1;
        first_dump_slot   = 4'(l * 4) + 4'(dump_slot);
        first_dump_queued = lane_queued[l];
      end
    end
  end

  function automatic logic [3:0] fifo_advance(input logic [3:0] pointer, input logic [4:0] amount);
    logic [4:0] sum;
    sum = {1'b0, pointer} + amount;
    if (sum >= 5'(SLOTS)) begin
      sum = sum - 5'(SLOTS);
    end
    return sum[3:0];
  endfunction

  always_comb begin
    head_slot = 4'd0;
    for (int e = 0; e < SLOTS; e++) begin
      if (fifo_read_pointer == 4'(e)) begin
        head_slot = fifo_slot[e];
      end
    end
  end

  logic [9:0] head_stamp;
  logic       head_queued;
  logic       head_live;

  always_comb begin
    head_stamp  = 10'd0;
    head_queued = 1'b0;
    head_live   = 1'b0;
    for (int e = 0; e < SLOTS; e++) begin
      if (fifo_read_pointer == 4'(e)) begin
        head_stamp  = fifo_stamp[e];
        head_queued = fifo_queued[e];
        head_live   = fifo_live[e];
      end
    end
  end

  assign service_free    = !service_active && !corr_inflight && !(corr_request && !corr_write);
  assign fifo_pop        = service_free && fifo_count != 5'd0;
  assign start_from_fifo = fifo_pop && head_live && pick1(pending, head_slot) && !(config_accept && cmd_slot == head_slot);
  assign service_start   = start_from_fifo || (service_free && fifo_count == 5'd0 && any_dump);
  assign start_slot      = start_from_fifo ? head_slot : first_dump_slot;

  // the first dump goes straight into service when the queue is empty and the loop is free
  always_comb begin
    push_lane = dump_accept;
    if (service_free && fifo_count == 5'd0) begin
      for (int l = 0; l < LANES; l++) begin
        if (dump_accept[l] && 4'(l * 4) + 4'(dump_slot) == first_dump_slot) begin
          push_lane[l] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    push_count = 5'd0;
    for (int l = 0; l < LANES; l++) begin
      push_count = push_count + 5'(push_lane[l]);
    end
  end

  always_ff @(posedge clk) begin
    logic [4:0] offset;
    offset = 5'd0;
    for (int l = 0; l < LANES; l++) begin
      if (push_lane[l]) begin
        for (int e = 0; e < SLOTS; e++) begin
          if (fifo_advance(fifo_write_pointer, offset) == 4'(e)) begin
            fifo_slot[e]   <= 4'(l * 4) + 4'(dump_slot);
            fifo_stamp[e]  <= stamp_counter;
            fifo_queued[e] <= lane_queued[l];
          end
        end
        offset = offset + 5'd1;
      end
    end
  end

  // a configuration retires the slot's queued epoch, so that a later epoch cannot take its place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_live <= '0;
    end else begin
      logic [4:0] offset;
      offset = 5'd0;
      for (int e = 0; e < SLOTS; e++) begin
        if (config_accept && fifo_slot[e] == cmd_slot) begin
          fifo_live[e] <= 1'b0;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (push_lane[l]) begin
          for (int e = 0; e < SLOTS; e++) begin
            if (fifo_advance(fifo_write_pointer, offset) == 4'(e)) begin
              fifo_live[e] <= 1'b1;
            end
          end
          offset = offset + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= 4'd0;
      fifo_read_pointer  <= 4'd0;
      fifo_count         <= 5'd0;
      stamp_counter      <= 10'd0;
    end else begin
      fifo_write_pointer <= fifo_advance(fifo_write_pointer, push_count);
      fifo_read_pointer  <= fifo_advance(fifo_read_pointer, 5'(fifo_pop));
      fifo_count         <= fifo_count + push_count - 5'(fifo_pop);
      stamp_counter      <= stamp_counter + 10'd1;
    end
  end

  // per-slot reads for the service

  track_t      svc_track;
  logic [6:0]  svc_length;
  logic [23:0] svc_accel_int;
  logic [15:0] svc_epoch;
  logic [3:0]  svc_tag;
  logic [31:0] svc_code_rate;
  logic [5:0]  svc_head;
  logic        svc_wins;
  logic [1:0]  svc_lane;

  assign svc_track     = pick_track(slot_track, service_slot);
  // the reset length of 0 acts as 1, and a written 0 is stored as 1
  always_comb begin
    svc_length = 7'd1;
    for (int s = 0; s < SLOTS; s++) begin
      if (service_slot == 4'(s) && slot_config[s].length != 7'd0) begin
        svc_length = slot_config[s].length;
      end
    end
  end

  assign svc_accel_int = pick24(slot_accel_int, service_slot);
  assign svc_epoch     = pick16(slot_epoch, service_slot);
  assign svc_tag       = pick4(slot_tag, service_slot);
  assign svc_code_rate = pick32(slot_code_rate, service_slot);
  assign svc_head      = pick6(queue_head, service_slot);
  assign svc_wins      = pick1(write_wins, service_slot);
  assign svc_lane      = service_slot[3:2];

  logic svc_secondary_bit;

  assign svc_secondary_bit = pick1(secondary_bit, service_slot);

  // dump store reads: sums for the service, state for the records and the filter
  logic [5:0][21:0] svc_sums;
  logic [1:0]       state_lane;
  logic [31:0]      store_carrier_phase;
  logic [47:0]      store_carrier_rate;
  logic [23:0]      store_carrier_accel;
  logic [31:0]      store_code_phase;
  logic [31:0]      store_code_rate;
  logic [15:0]      store_time;
  logic             store_time_valid;
  logic [7:0]       target_pass_count;

  assign sums_slot  = service_slot[1:0];
  assign state_lane = record_busy ? record_slot[3:2] : service_slot[3:2];
  assign state_slot = record_busy ? record_slot[1:0] : service_slot[1:0];

  always_comb begin
    svc_sums            = '0;
    store_carrier_phase = '0;
    store_carrier_rate  = '0;
    store_carrier_accel = '0;
    store_code_phase    = '0;
    store_code_rate     = '0;
    store_time          = '0;
    store_time_valid    = 1'b0;
    target_pass_count   = '0;
    for (int l = 0; l < LANES; l++) begin
      if (svc_lane == 2'(l)) begin
        svc_sums = sums[l];
      end
      if (state_lane == 2'(l)) begin
        store_carrier_phase = state_carrier_phase[l];
        store_carrier_rate  = state_carrier_rate[l];
        store_carrier_accel = state_carrier_accel[l];
        store_code_phase    = state_code_phase[l];
        store_code_rate     = state_code_rate[l];
        store_time          = state_time[l];
        store_time_valid    = state_time_valid[l];
      end
      if (load_target[3:2] == 2'(l)) begin
        target_pass_count = pass_count[l];
      end
    end
  end

  // correction check

  logic [15:0] entry_epoch;
  logic        entry_match;
  logic        correction_wait;
  logic        service_pop;
  logic        service_read_now;
  logic [5:0]  start_queue_count;
  logic        corr_free;
  logic        corr_grant_read;
  logic        corr_grant_push;

  // the queue only takes entries for epochs still to come, in epoch order, so the head is for
  // this epoch or a later one and a single read serves the epoch
  assign entry_epoch    = corr_rdata[59:44];
  assign entry_match    = entry_epoch == svc_epoch;

  assign correction_wait = corr_inflight || (corr_request && !corr_write);
  assign service_pop     = service_active && service_step == STEP_CORRECTION && corr_rvalid && entry_match && !service_kill;

  assign start_queue_count = pick6(queue_tail, start_slot) - pick6(queue_head, start_slot);
  assign service_read_now  = service_start && start_queue_count != 6'd0;
  assign corr_free         = !corr_request || (corr_request && corr_ready);
  // The memory is busy only in the cycle after it takes an access, a service starts with no
  // read in flight, and the partition control passes corrections at least four cycles apart,
  // so the read of a starting service always finds the memory free and needs no retry.
  assign corr_grant_read   = service_read_now;
  assign corr_grant_push   = command_state == COMMAND_PUSH && corr_free && !service_read_now && !push_stale;

  correction_read_free : assert property (@(posedge clk) disable iff (!rst_n) service_read_now |-> corr_free);

  // counter-rotation table

  logic [7:0]         rotation_angle;
  logic [5:0]         rotation_fine;
  logic signed [15:0] sine_near;
  logic signed [15:0] sine_far;
  logic signed [15:0] rotation_cos;
  logic signed [15:0] rotation_sin;
  logic signed [15:0] applied_cos;
  logic signed [15:0] applied_sin;

  // the read register holds the entry until the next service reads the queue
  assign aiding_phase   = aided ? corr_rdata[43:28] : 16'd0;
  assign rotation_angle = corr_rdata[43:36];
  assign rotation_fine  = rotation_angle[5:0];
  assign sine_near      = 16'(SINE[rotation_fine]);
  assign sine_far       = 16'(SINE[7'd64 - 7'(rotation_fine)]);

  always_comb begin
    case (rotation_angle[7:6])
      2'd0: begin
        rotation_cos = sine_far;
        rotation_sin = sine_near;
      end
      2'd1: begin
        rotation_cos = -sine_near;
        rotation_sin = sine_far;
      end
      2'd2: begin
        rotation_cos = -sine_far;
        rotation_sin = -sine_near;
      end
      default: begin
        rotation_cos = sine_near;
        rotation_sin = -sine_far;
      end
    endcase
  end

  assign applied_cos = aided ? rotation_cos : 16'sd16384;
  assign applied_sin = aided ? rotation_sin : 16'sd0;

  // multiplier operands

  logic               mul_issue;
  logic signed [23:0] mul_next_a;
  logic signed [17:0] mul_next_b;

  always_comb begin
    mul_issue  = 1'b1;
    mul_next_a = mul_a;
    mul_next_b = mul_b;
    case (service_step)
      5'd4: begin
        mul_next_a = 24'(signed'(svc_sums[PROMPT_I]));
        mul_next_b = 18'(applied_cos);
      end
      5'd5: begin
        mul_next_a = 24'(signed'(svc_sums[PROMPT_Q]));
        mul_next_b = 18'(applied_sin);
      end
      5'd6: begin
        mul_next_a = 24'(signed'(svc_sums[PROMPT_Q]));
        mul_next_b = 18'(applied_cos);
      end
      5'd7: begin
        mul_next_a = 24'(signed'(svc_sums[PROMPT_I]));
        mul_next_b = 18'(applied_sin);
      end
      5'd9: begin
        mul_next_a = signed'(code_error_new[31:8]);
        mul_next_b = signed'({2'b00, gain_kd});
      end
      5'd19: begin
        mul_next_a = 24'(signed'(svc_track.error_prev));
        mul_next_b = signed'({2'b00, gain_k1});
      end
      STEP_CORDIC_END: begin
        mul_next_b = signed'({1'b0, gain_k12});
      end
      STEP_GAIN_RATE: begin
        mul_next_b = signed'({2'b00, gain_k3});
      end
      default: begin
        mul_issue = 1'b0;
      end
    endcase
  end

  // the phase error enters the first stage directly, a cycle earlier than through the operand register
  logic               mul_direct;
  logic signed [23:0] mul_stage_a;

  assign mul_stage_a = mul_direct ? 24'(signed'(cordic_z)) : mul_a;
  assign gain_k12    = {1'b0, gain_k1} + {1'b0, gain_k2};

  always_ff @(posedge clk) begin
    mul_direct <= service_active && (service_step == STEP_CORDIC_END || service_step == STEP_GAIN_RATE);
    if (service_active && mul_issue) begin
      mul_a <= mul_next_a;
      mul_b <= mul_next_b;
    end
    mul_low     <= mul_stage_a * signed'({1'b0, mul_b[8:0]});
    mul_high    <= mul_stage_a * signed'(mul_b[17:9]);
    mul_product <= (40'(mul_high) <<< 9) + 40'(mul_low);
  end

  // datapath of the service

  // low bits of the negated sums are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]        negation_i;
  logic [27:0]        negation_q;
  logic [47:0]        freq_sum;
  logic [33:0]        aiding_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0]        sum_q_next;
  logic [15:0]        history_q;
  logic               cordic_flip;
  logic [2:0]         cordic_round;
  logic [3:0]         shift_first;
  logic [3:0]         shift_second;
  logic signed [25:0] cordic_x1;
  logic signed [25:0] cordic_y1;
  logic [15:0]        cordic_z1;
  logic signed [25:0] cordic_x2;
  logic signed [25:0] cordic_y2;
  logic [15:0]        cordic_z2;
  logic [31:0]        rate_new;
  logic [23:0]        accel_new;
  logic               error_small;
  logic [6:0]         index_next;

  assign negation_i       = -rotated_i;
  assign negation_q       = -rotated_q;
  assign sum_q_next       = service_secondary ? svc_track.sum_q - rotated_q : svc_track.sum_q + rotated_q;
  assign cordic_flip      = sum_i_new[27];

  assign shift_first  = {cordic_round, 1'b0};
  assign shift_second = {cordic_round, 1'b1};

  always_comb begin
    if (!cordic_y[25]) begin
      cordic_x1 = cordic_x + (cordic_y >>> shift_first);
      cordic_y1 = cordic_y - (cordic_x >>> shift_first);
      cordic_z1 = cordic_z + ARC[shift_first];
    end else begin
      cordic_x1 = cordic_x - (cordic_y >>> shift_first);
      cordic_y1 = cordic_y + (cordic_x >>> shift_first);
      cordic_z1 = cordic_z - ARC[shift_first];
    end
    if (!cordic_y1[25]) begin
      cordic_x2 = cordic_x1 + (cordic_y1 >>> shift_second);
      cordic_y2 = cordic_y1 - (cordic_x1 >>> shift_second);
      cordic_z2 = cordic_z1 + ARC[shift_second];
    end else begin
      cordic_x2 = cordic_x1 - (cordic_y1 >>> shift_second);
      cordic_y2 = cordic_y1 + (cordic_x1 >>> shift_second);
      cordic_z2 = cordic_z1 - ARC[shift_second];
    end
  end

  // 570 * F32 as 512 + 64 - 8 + 2
  assign freq_sum    = store_carrier_rate + {freq_delta, 8'd0};
  assign aiding_sum  = (34'(signed'(freq_word)) <<< 9) + (34'(signed'(freq_word)) <<< 6) -
                       (34'(signed'(freq_word)) <<< 3) + (34'(signed'(freq_word)) <<< 1);
  assign rate_new    = rate_base + 32'(signed'(code_aiding));
  assign accel_new   = accel_int_new + aiding_accel;
  assign error_small = signed'(cordic_z) > -16'sd2048 && signed'(cordic_z) < 16'sd2048;
  assign index_next  = svc_track.index == 7'd99 ? 7'd0 : svc_track.index + 7'd1;

  // a configuration waits for a cycle in which no service writes back and no load lands
  assign load_apply      = load_pending && phase + 2'd1 == load_target[1:0];
  assign load_free       = !load_pending || load_apply;
  assign service_done    = service_active && load_free &&
                           ((service_step == STEP_SUMS_DONE && !service_complete) || service_step == STEP_RATES_DONE);
  assign config_wanted   = cmd_idle && cmd_write && command_register == REG_CONFIG;
  assign config_accept   = config_wanted && !service_done && !load_apply;
  assign service_kill    = config_accept && service_active && cmd_slot == service_slot;
  assign service_request = service_done;
  assign record_start    = load_apply && load_service;
  assign command_load_grant = command_load_want && load_free && !service_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      service_active <= 1'b0;
      service_step   <= 5'd0;
    end else begin
      if (service_start) begin
        service_active <= 1'b1;
        service_step   <= 5'd0;
      end else if (service_kill || service_request) begin
        service_active <= 1'b0;
      end else if (service_active) begin
        if (service_step == STEP_CORRECTION) begin
          if (corr_rvalid) begin
            service_step <= service_step + 5'd1;
          end else if (!correction_wait) begin
            service_step <= service_step + 5'd1;
          end
        end else if (service_step != STEP_SUMS_DONE || service_complete) begin
          if (service_step != STEP_RATES_DONE) begin
            service_step <= service_step + 5'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (service_start) begin
      service_slot   <= start_slot;
      service_stamp  <= start_from_fifo ? head_stamp : stamp_counter;
      service_queued <= start_from_fifo ? head_queued : first_dump_queued;
    end
    if (test_select) begin
      service_slot <= march_slot_next;
    end

    case (service_step)
      5'd0: begin
        magnitude_i       <= magnitude22(svc_sums[EARLY_I]);
        magnitude_q       <= magnitude22(svc_sums[EARLY_Q]);
        service_secondary <= svc_secondary_bit;
        service_count     <= svc_track.count + 7'd1;
        service_complete  <= svc_track.count + 7'd1 == svc_length;
      end
      5'd1: begin
        magnitude_i    <= magnitude22(svc_sums[LATE_I]);
        magnitude_q    <= magnitude22(svc_sums[LATE_Q]);
        envelope_early <= envelope(magnitude_i, magnitude_q);
      end
      5'd2: begin
        envelope_late <= envelope(magnitude_i, magnitude_q);
      end
      STEP_CORRECTION: begin
        aided        <= entry_match && corr_rvalid;
        aiding_accel <= (entry_match && corr_rvalid) ? corr_rdata[27:4] : 24'd0;
      end
      5'd4: begin
        accel_plain    <= svc_accel_int + aiding_accel;
        code_error_new <= svc_track.code_error + 32'(envelope_early) - 32'(envelope_late);
      end
      5'd7: begin
        product_hold <= 38'(mul_product);
      end
      5'd8: begin
        rotated_i <= 28'((40'(product_hold) + mul_product) >>> 14);
      end
      5'd9: begin
        product_hold <= 38'(mul_product);
        sum_i_new    <= service_secondary ? svc_track.sum_i - rotated_i : svc_track.sum_i + rotated_i;
      end
      5'd10: begin
        history_i <= saturate16(service_secondary ? negation_i[27:6] : rotated_i[27:6]);
        rotated_q <= 28'((40'(product_hold) - mul_product) >>> 14);
        cordic_x  <= cordic_flip ? -26'(signed'(sum_i_new[27:4])) : 26'(signed'(sum_i_new[27:4]));
        cordic_z  <= cordic_flip ? 16'h8000 : 16'h0000;
      end
      5'd11: begin
        sum_q_new <= sum_q_next;
      end
      STEP_SUMS_DONE: begin
        history_q <= saturate16(service_secondary ? negation_q[27:6] : rotated_q[27:6]);
        cordic_y  <= cordic_flip ? -26'(signed'(sum_q_new[27:4])) : 26'(signed'(sum_q_new[27:4]));
      end
      STEP_CORDIC: begin
        rate_base <= svc_code_rate + mul_product[39:8];
      end
      5'd22: begin
        freq_delta <= -mul_product;
      end
      5'd23: begin
        freq_delta <= freq_delta + mul_product;
      end
      5'd24: begin
        freq_word     <= freq_sum[47:24];
        accel_int_new <= svc_accel_int + {mul_product[15:0], 8'd0};
      end
      5'd25: begin
        code_aiding <= aiding_sum[33:16];
      end
      default: begin
      end
    endcase

    cordic_round <= service_step == STEP_SUMS_DONE ? 3'd0 : cordic_round + 3'd1;
    if (service_step >= STEP_CORDIC && service_step <= STEP_CORDIC_END) begin
      cordic_x <= cordic_x2;
      cordic_y <= cordic_y2;
      cordic_z <= cordic_z2;
    end
  end

  // lane load port

  logic        command_load_config;
  logic        command_freq_set;
  logic        command_accel_set;
  logic        command_rate_set;
  logic [13:0] final_code1;
  logic [13:0] final_code2;
  logic        final_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else if (service_request || command_load_grant) begin
      load_pending <= 1'b1;
    end else if (load_apply) begin
      load_pending <= 1'b0;
    end else if (config_accept && load_service && load_target == cmd_slot) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (service_request) begin
      load_service   <= 1'b1;
      load_target    <= service_slot;
      load_config    <= 1'b0;
      load_freq_set  <= 1'b0;
      load_freq_add  <= service_complete && !svc_wins;
      load_accel_set <= !svc_wins;
      load_rate_set  <= service_complete && !svc_wins;
      load_freq      <= {freq_delta, 8'd0};
      load_accel     <= service_complete ? accel_new : accel_plain;
      load_rate      <= rate_new;
    end else if (command_load_grant) begin
      load_service       <= 1'b0;
      load_target        <= cmd_slot;
      load_config        <= command_load_config;
      load_freq_set      <= command_freq_set;
      load_freq_add      <= 1'b0;
      load_accel_set     <= command_accel_set;
      load_rate_set      <= command_rate_set;
      load_freq          <= staged_carrier_rate;
      load_accel         <= staged_carrier_accel;
      load_rate          <= command_load_config ? cmd_code_rate : command_word[31:0];
    end
  end

  // the command, the staging registers and the seek stay put until the load lands, so the
  // lanes take these values without a register of their own
  assign load_slot          = load_target[1:0];
  assign load_enable        = command_word[0];
  assign load_system        = command_word[1];
  assign load_code_fraction = staged_start_fraction;
  assign load_chip          = start_chip;
  assign load_code1         = final_code1;
  assign load_code2         = final_code2;
  assign load_prev_chip     = final_prev;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      load_valid[l] = load_pending && load_target[3:2] == 2'(l);
    end
  end

  // records

  logic [9:0]  record_age;
  logic [5:0]  channel;
  logic [63:0] meas_beat;

  assign record_age   = stamp_counter - record_stamp;
  assign channel      = {part_id, record_slot};
  assign result_hold  = record_busy || record_start;

  always_ff @(posedge clk) begin
    if (service_request) begin
      record_slot       <= service_slot;
      record_tag        <= svc_tag;
      record_epoch      <= svc_epoch;
      record_aided      <= aided;
      record_queued     <= service_queued;
      record_locked     <= svc_track.in_range && error_small;
      record_complete   <= service_complete;
      record_error      <= cordic_z;
      record_phase      <= aiding_phase;
      record_code_error <= code_error_new;
      record_sum_i      <= sum_i_new;
      record_sum_q      <= sum_q_new;
      record_stamp      <= service_stamp;
    end
    if (test_select) begin
      record_slot <= march_slot_next;
    end
    if (record_start) begin
      record_latency <= record_age > 10'd255 ? 8'd255 : record_age[7:0];
      record_offset  <= target_pass_count;
    end
  end

  always_comb begin
    case (record_beat)
      3'd1:    meas_beat = {TYPE_MEAS, channel, record_tag, record_epoch, store_time_valid, record_aided, record_queued, record_locked, 2'b00, record_latency, record_error};
      3'd2:    meas_beat = {16'd0, store_time, store_carrier_phase};
      3'd3:    meas_beat = {store_carrier_rate, record_phase};
      3'd4:    meas_beat = {store_code_phase, store_code_rate};
      3'd5:    meas_beat = {store_carrier_accel, record_offset, record_code_error};
      3'd6:    meas_beat = {32'(signed'(record_sum_i)), 32'(signed'(record_sum_q))};
      default: meas_beat = {TYPE_EPOCH, channel, record_tag, record_epoch, store_time_valid, 13'd0, store_time};
    endcase
  end

  always_comb begin
    result_write = 1'b0;
    result_drop  = 1'b0;
    result_last  = 1'b0;
    result_data  = meas_beat;
    if (record_busy) begin
      if (record_beat == 3'd0) begin
        result_write = result_free != 5'd0;
        result_drop  = result_free == 5'd0;
        result_last  = 1'b1;
      end else if (record_beat == 3'd1) begin
        result_write = result_free >= 5'd6;
        result_drop  = result_free < 5'd6;
      end else begin
        result_write = 1'b1;
        result_last  = record_beat == 3'd6;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_busy <= 1'b0;
      record_beat <= 3'd0;
    end else if (record_start) begin
      record_busy <= 1'b1;
      record_beat <= 3'd0;
    end else if (record_busy) begin
      if (record_beat == 3'd0) begin
        record_busy <= record_complete;
        record_beat <= 3'd1;
      end else if (record_beat == 3'd1) begin
        record_busy <= result_free >= 5'd6;
        record_beat <= 3'd2;
      end else begin
        record_busy <= record_beat != 3'd6;
        record_beat <= record_beat + 3'd1;
      end
    end
  end

  // command unit

  logic        seek_done;
  logic        seek_system;
  logic [13:0] seek_init;
  logic [6:0]  history_index;
  logic [6:0]  start_secondary;
  logic [6:0]  clamped_length;

  // the start chip and the chip before it follow the staging register a cycle late
  always_ff @(posedge clk) begin
    start_chip  <= staged_start_chip > LAST_CHIP ? 14'd0 : staged_start_chip;
    start_index <= (staged_start_chip > LAST_CHIP || staged_start_chip == 14'd0) ? LAST_CHIP : staged_start_chip - 14'd1;
  end

  assign seek_system     = command_word[1];
  assign seek_init       = seek_system ? cmd_code_init : {1'b0, cmd_code_init[12:0]};
  assign seek_done       = seek_left1 == 14'd0 && seek_left2 == 14'd0;
  assign start_secondary = command_word[15:9] > 7'd99 ? 7'd0 : command_word[15:9];
  assign clamped_length  = command_word[8:2] == 7'd0 ? 7'd1 : (command_word[8:2] > 7'd100 ? 7'd100 : command_word[8:2]);
  assign history_index   = cmd_epoch[6:0] - 7'd1 - command_word[46:40];

  assign init_write      = cmd_idle && cmd_write && command_register == REG_CODE_INIT;
  assign secondary_write = cmd_idle && cmd_write && command_register >= REG_SECONDARY0 && command_register <= REG_SECONDARY3;
  assign push_drop       = cmd_idle && cmd_correct && cmd_queue_count == 6'd32;
  assign push_accept     = corr_grant_push;
  assign push_grant      = push_accept || (command_state == COMMAND_PUSH && push_stale);

  // an entry that no later epoch can use is discarded before it reaches the queue: another
  // configuration (by its tag, or marked stale at the top), an epoch already dumped or passed,
  // or out of order behind the last entry
  logic [15:0] push_from_next;
  logic [15:0] push_from_last;
  logic        push_dumped;

  assign push_epoch     = command_word[59:44];
  assign push_from_next = push_epoch - cmd_epoch;
  assign push_from_last = push_epoch - cmd_last;
  assign push_dumped    = pick1(pending, cmd_slot) || pick1(dumping, cmd_slot);
  assign push_stale     = command_word[63:60] != pick4(slot_tag, cmd_slot) || command_word[0] ||
                          push_from_next[15] || (push_from_next == 16'd0 && push_dumped) ||
                          (cmd_queue_count != 6'd0 && (push_from_last[15] || push_from_last == 16'd0));

  // rate writes to an enabled channel go through the load port, others only set registers
  assign command_load_want = (cmd_idle && cmd_rate_write && cmd_enabled) || command_load_config;
  assign code_rate_write   = cmd_idle && cmd_write && command_register == REG_CODE_RATE && (!cmd_enabled || command_load_grant);
  assign accel_write       = cmd_idle && cmd_write && command_register == REG_ACCEL && cmd_enabled && command_load_grant;

  // a configuration's load is asked for as the seek ends
  assign command_load_config = command_state == COMMAND_LOAD || (command_state == COMMAND_SEEK && seek_done);
  assign command_freq_set    = command_load_config || command_register == REG_RATE_HIGH;
  assign command_accel_set   = command_load_config || command_register == REG_ACCEL;
  assign command_rate_set    = command_load_config || command_register == REG_CODE_RATE;

  // last step of the seek, from the chip before the start to the start
  always_comb begin
    final_prev = code_output(seek_code1[13:12], seek_system) ^ code_output(seek_code2[13:12], seek_system);
    if (start_index == LAST_CHIP) begin
      final_code1 = seek_system ? 14'h3FFF : 14'h1FFF;
      final_code2 = seek_init;
    end else begin
      final_code1 = (!seek_system && start_index == L5_RESTART) ? 14'h1FFF : code_shift(seek_code1, seek_system ? E5A_TAPS1 : L5_TAPS1, seek_system);
      final_code2 = code_shift(seek_code2, seek_system ? E5A_TAPS2 : L5_TAPS2, seek_system);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_state     <= COMMAND_IDLE;
      hist_read_pending <= 1'b0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (config_accept) begin
            command_state <= COMMAND_SEEK;
          end else if (cmd_rate_write && cmd_enabled && command_load_grant) begin
            command_state <= COMMAND_APPLY;
          end else if (cmd_correct && !push_drop) begin
            command_state <= COMMAND_PUSH;
          end else if (cmd_read && command_register == REG_HISTORY) begin
            command_state     <= COMMAND_HISTORY;
            hist_read_pending <= 1'b1;
          end
        end
        COMMAND_SEEK: begin
          if (seek_done) begin
            command_state <= command_load_grant ? COMMAND_APPLY : COMMAND_LOAD;
          end
        end
        COMMAND_LOAD: begin
          if (command_load_grant) begin
            command_state <= COMMAND_APPLY;
          end
        end
        COMMAND_APPLY: begin
          if (load_apply) begin
            command_state <= COMMAND_IDLE;
          end
        end
        COMMAND_PUSH: begin
          if (push_grant) begin
            command_state <= COMMAND_IDLE;
          end
        end
        COMMAND_HISTORY: begin
          if (!hist_read_pending) begin
            command_state <= COMMAND_HISTORY_WAIT;
          end
        end
        default: begin
          if (|hist_rvalid) begin
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
      if (history_read_start) begin
        hist_read_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    command_done = 1'b0;
    case (command_state)
      COMMAND_IDLE: begin
        if (cmd_write) begin
          command_done = command_register != REG_CONFIG && !(cmd_rate_write && cmd_enabled);
        end else if (cmd_read) begin
          command_done = command_register != REG_HISTORY;
        end else if (command_valid) begin
          command_done = !cmd_correct || push_drop;
        end
      end
      COMMAND_APPLY: command_done = load_apply;
      COMMAND_PUSH: command_done = push_grant;
      COMMAND_HISTORY_WAIT: command_done = |hist_rvalid;
      default: command_done = 1'b0;
    endcase
  end

  // the seek starts when the configuration is first seen, also if its acceptance waits a cycle
  logic seek_started;
  logic seek_load;

  assign seek_load = config_wanted && !seek_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seek_started <= 1'b0;
    end else begin
      seek_started <= config_wanted && !config_accept;
    end
  end

  // code seek in jumps of 256, 16 and 1 shifts, each register on its own count
  always_ff @(posedge clk) begin
    if (seek_load) begin
      seek_code1 <= seek_system ? 14'h3FFF : 14'h1FFF;
      seek_code2 <= seek_init;
      seek_left1 <= (!seek_system && start_index >= L5_PERIOD1) ? start_index - L5_PERIOD1 : start_index;
      seek_left2 <= start_index;
    end else begin
      if (seek_left1 >= 14'd256) begin
        seek_code1 <= apply_rows(seek_system ? E5A_JUMP256_1 : L5_JUMP256_1, seek_code1);
        seek_left1 <= seek_left1 - 14'd256;
      end else if (seek_left1 >= 14'd16) begin
        seek_code1 <= apply_rows(seek_system ? E5A_JUMP16_1 : L5_JUMP16_1, seek_code1);
        seek_left1 <= seek_left1 - 14'd16;
      end else if (seek_left1 != 14'd0) begin
        seek_code1 <= code_shift(seek_code1, seek_system ? E5A_TAPS1 : L5_TAPS1, seek_system);
        seek_left1 <= seek_left1 - 14'd1;
      end
      if (seek_left2 >= 14'd256) begin
        seek_code2 <= apply_rows(seek_system ? E5A_JUMP256_2 : L5_JUMP256_2, seek_code2);
        seek_left2 <= seek_left2 - 14'd256;
      end else if (seek_left2 >= 14'd16) begin
        seek_code2 <= apply_rows(seek_system ? E5A_JUMP16_2 : L5_JUMP16_2, seek_code2);
        seek_left2 <= seek_left2 - 14'd16;
      end else if (seek_left2 != 14'd0) begin
        seek_code2 <= code_shift(seek_code2, seek_system ? E5A_TAPS2 : L5_TAPS2, seek_system);
        seek_left2 <= seek_left2 - 14'd1;
      end
    end
  end

  // read data

  logic [31:0]  register_data;
  logic [31:0]  history_data;
  logic         history_upper;
  logic [99:0]  cmd_secondary;

  always_comb begin
    cmd_secondary = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (cmd_slot == 4'(s)) begin
        cmd_secondary = slot_secondary[s];
      end
    end
  end

  always_comb begin
    case (command_register)
      REG_CONFIG:     register_data = {16'd0, cmd_config.start, cmd_config.length, cmd_config.system, cmd_config.enable};
      REG_CODE_INIT:  register_data = {18'd0, cmd_code_init};
      REG_CODE_RATE:  register_data = cmd_code_rate;
      REG_SECONDARY0: register_data = cmd_secondary[31:0];
      REG_SECONDARY1: register_data = cmd_secondary[63:32];
      REG_SECONDARY2: register_data = cmd_secondary[95:64];
      REG_SECONDARY3: register_data = {28'd0, cmd_secondary[99:96]};
      REG_STATUS:     register_data = {10'd0, cmd_locked, cmd_config.enable, pick4(slot_tag, cmd_slot), cmd_epoch};
      REG_QUEUE:      register_data = {cmd_drops, 10'd0, cmd_queue_count};
      default:        register_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (history_read_start) begin
      history_upper <= history_index[1];
    end
  end

  assign history_data = history_upper ? (hist_rvalid[1] ? hist_rdata[1][63:32] : hist_rdata[0][63:32]) : (hist_rvalid[1] ? hist_rdata[1][31:0] : hist_rdata[0][31:0]);
  assign read_data    = command_state == COMMAND_HISTORY_WAIT ? history_data : register_data;

  // per-slot state
  // an entry of a latch array is open in the cycle after its enable, so every group takes its
  // write data from registers that hold through that cycle, and config_written tells that cycle
  // which writer enabled it. Fields that count on from their own value stay in flops.

  typedef struct packed {
    logic [27:0] sum_i;
    logic [27:0] sum_q;
    logic [31:0] code_error;
    logic [6:0]  count;
  } track_sums_t;

  typedef struct packed {
    logic [15:0] error_prev;
    logic        locked;
    logic        in_range;
  } track_close_t;

  logic                       config_written;
  logic [3:0]                 tag_next;
  logic [6:0]                 index_new;
  logic [5:0]                 tail_next;
  slot_config_t               config_input;
  track_sums_t                sums_input;
  track_close_t               close_input;
  logic [23:0]                accel_input;
  logic [15:0]                epoch_input;
  logic [SLOTS-1:0]           config_enable;
  logic [SLOTS-1:0]           init_enable;
  logic [SLOTS-1:0]           code_rate_enable;
  logic [SLOTS*3-1:0]         secondary_enable;
  logic [SLOTS-1:0]           secondary_top_enable;
  logic [SLOTS-1:0]           sums_enable;
  logic [SLOTS-1:0]           close_enable;
  logic [SLOTS-1:0]           accel_enable;
  logic [SLOTS-1:0]           epoch_enable;
  logic [SLOTS-1:0]           last_enable;
  logic [SLOTS*3-1:0][31:0]   secondary_words;
  logic [SLOTS-1:0][3:0]      secondary_top;
  track_sums_t [SLOTS-1:0]    slot_sums;
  track_close_t [SLOTS-1:0]   slot_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_written <= 1'b0;
    end else begin
      config_written <= config_accept;
    end
  end

  assign tag_next  = pick4(slot_tag, cmd_slot) + 4'd1;
  assign index_new = config_accept ? start_secondary : index_next;
  assign tail_next = config_accept ? cmd_head : cmd_tail + 6'd1;

  assign config_input.enable = command_word[0];
  assign config_input.system = command_word[1];
  assign config_input.length = clamped_length;
  assign config_input.start  = command_word[15:9];

  // a configuration and a service never write in the same cycle, and a service that ends a
  // sum writes zeros
  assign sums_input  = (config_written || service_complete) ? '0 : {sum_i_new, sum_q_new, code_error_new, service_count};
  assign close_input = config_written ? '0 : {cordic_z, record_locked, error_small};
  assign accel_input = (load_service && !config_written) ? accel_int_new : staged_carrier_accel;
  assign epoch_input = config_written ? 16'd0 : record_epoch + 16'd1;

  // array test: the march writes every array of a slot at the slot's step
  logic                               march_write;
  logic [3:0]                         march_slot;
  logic                               march_value;
  logic                               march_ones;
  logic                               march_error;
  logic [SLOTS-1:0]                   march_enable;
  logic [SLOTS*3-1:0]                 march_word_enable;
  logic [$bits(slot_config_t)-1:0]    config_data;
  logic [31:0]                        command_data;
  logic [$bits(track_sums_t)-1:0]     sums_data;
  logic [$bits(track_close_t)-1:0]    close_data;
  logic [23:0]                        accel_data;
  logic [15:0]                        epoch_data;
  logic [15:0]                        last_data;

  for (genvar s = 0; s < SLOTS; s++) begin : g_march_enable
    assign march_enable[s] = march_write && march_slot == 4'(s);
    for (genvar w = 0; w < 3; w++) begin : g_word
      assign march_word_enable[s * 3 + w] = march_enable[s];
    end
  end

  assign config_data  = test_select ? {$bits(slot_config_t){march_value}} : config_input;
  assign command_data = test_select ? {32{march_value}} : command_word[31:0];
  assign sums_data    = test_select ? {$bits(track_sums_t){march_value}} : sums_input;
  assign close_data   = test_select ? {$bits(track_close_t){march_value}} : close_input;
  assign accel_data   = test_select ? {24{march_value}} : accel_input;
  assign epoch_data   = test_select ? {16{march_value}} : epoch_input;
  assign last_data    = test_select ? {16{march_value}} : push_epoch;

  // the arrays' gates stay shut in reset. A latch clears without a clock, and a gate held
  // open there would let the entry take its write data in the half cycle after the release.
  trk_state_rf #(
    .WIDTH ($bits(slot_config_t)),
    .DEPTH (SLOTS)
  ) u_config (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .write_enable (test_select ? march_enable : config_enable),
    .write_data   (config_data),
    .data         (slot_config)
  );

  trk_state_rf #(
    .WIDTH (14),
    .DEPTH (SLOTS)
  ) u_code_init (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .write_enable (test_select ? march_enable : init_enable),
    .write_data   (command_data[13:0]),
    .data         (slot_code_init)
  );

  trk_state_rf #(
    .WIDTH (32),
    .DEPTH (SLOTS)
  ) u_code_rate (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .write_enable (test_select ? march_enable : code_rate_enable),
    .write_data   (command_data),
    .data         (slot_code_rate)
  );

  trk_state_rf #(
    .WIDTH (32),
    .DEPTH (SLOTS * 3)
  ) u_secondary (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .write_enable (test_select ? march_word_enable : secondary_enable),
    .write_data   (command_data),
    .data         (secondary_words)
  );

  trk_state_rf #(
    .WIDTH (4),
    .DEPTH (SLOTS)
  ) u_secondary_top (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .write_enable (test_select ? march_enable : secondary_top_enable),
    .write_data   (command_data[3:0]),
    .data         (secondary_top)
  );

  trk_state_rf #(
    .WIDTH ($bits(track_sums_t)),
    .DEPTH (SLOTS)
  ) u_sums (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .write_enable (test_select ? march_enable : sums_enable),
    .write_data   (sums_data),
    .data         (slot_sums)
  );

  trk_state_rf #(
    .WIDTH ($bits(track_close_t)),
    .DEPTH (SLOTS)
  ) u_close (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .write_enable (test_select ? march_enable : close_enable),
    .write_data   (close_data),
    .data         (slot_close)
  );

  trk_state_rf #(
    .WIDTH (24),
    .DEPTH (SLOTS)
  ) u_accel_int (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .write_enable (test_select ? march_enable : accel_enable),
    .write_data   (accel_data),
    .data         (slot_accel_int)
  );

  trk_state_rf #(
    .WIDTH (16),
    .DEPTH (SLOTS)
  ) u_epoch (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .write_enable (test_select ? march_enable : epoch_enable),
    .write_data   (epoch_data),
    .data         (slot_epoch)
  );

  trk_state_rf #(
    .WIDTH (16),
    .DEPTH (SLOTS)
  ) u_last (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .write_enable (test_select ? march_enable : last_enable),
    .write_data   (last_data),
    .data         (queue_last)
  );

  // reset holds every clock gate open, so that a register behind a gate also takes its
  // reset at a clock edge. A two-state simulation from a random start needs this where
  // the reset net starts low and never falls.
  logic gates_open;
  assign gates_open = scan_en || !rst_n;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic config_here;
    logic command_here;
    logic service_here;
    logic tag_clk;
    logic index_clk;

    assign config_here  = config_accept && cmd_slot == 4'(s);
    assign command_here = cmd_slot == 4'(s);
    assign service_here = service_slot == 4'(s);
    assign dumping[s]   = dump_accept[s / 4] && dump_slot == 2'(s % 4);

    assign config_enable[s]        = config_here;
    assign init_enable[s]          = init_write && command_here;
    assign code_rate_enable[s]     = code_rate_write && command_here;
    assign secondary_top_enable[s] = secondary_write && command_here && command_register[1:0] == 2'd3;
    assign sums_enable[s]          = config_here || (service_request && service_here);
    assign close_enable[s]         = config_here || (service_request && service_here && service_complete);
    assign accel_enable[s]         = config_here || (accel_write && command_here) ||
                                     (service_request && service_here && service_complete && !svc_wins);
    assign epoch_enable[s]         = config_here || (record_start && load_target == 4'(s));
    assign last_enable[s]          = push_accept && command_here;

    for (genvar w = 0; w < 3; w++) begin : g_word
      assign secondary_enable[s * 3 + w] = secondary_write && command_here && command_register[1:0] == 2'(w);
    end

    trk_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (config_here),
      .test_enable (gates_open),
      .gated_clk   (tag_clk)
    );

    trk_clock_gate u_index_gate (
      .clk         (clk),
      .enable      (sums_enable[s]),
      .test_enable (gates_open),
      .gated_clk   (index_clk)
    );

    logic [3:0]   tag_q;
    logic [6:0]   index_q;
    logic [5:0]   head_q;
    logic [5:0]   tail_q;
    logic [15:0]  drops_q;
    logic         pending_q;
    logic         wins_q;
    logic         configuring_q;

    assign slot_secondary[s] = {secondary_top[s], secondary_words[s * 3 + 2], secondary_words[s * 3 + 1], secondary_words[s * 3]};
    assign slot_tag[s]       = tag_q;
    assign slot_track[s]     = {index_q, slot_sums[s], slot_close[s]};
    assign queue_head[s]     = head_q;
    assign queue_tail[s]     = tail_q;
    assign queue_drops[s]    = drops_q;
    assign secondary_bit[s]  = slot_secondary[s][index_q];
    assign slot_locked[s]    = slot_close[s].locked;
    assign pending[s]        = pending_q;
    assign write_wins[s]     = wins_q;
    assign configuring[s]    = configuring_q;

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_q <= 4'd0;
      end else begin
        tag_q <= tag_next;
      end
    end

    always_ff @(posedge index_clk or negedge rst_n) begin
      if (!rst_n) begin
        index_q <= 7'd0;
      end else begin
        index_q <= index_new;
      end
    end

    // correction queue pointers: the service pops at the head, commands push and flush at the tail
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q  <= 6'd0;
        tail_q  <= 6'd0;
        drops_q <= 16'd0;
      end else begin
        if (service_pop && service_here) begin
          head_q <= svc_head + 6'd1;
        end
        if ((config_accept || push_accept) && command_here) begin
          tail_q <= tail_next;
        end
        if (push_drop && command_here && cmd_drops != 16'hFFFF) begin
          drops_q <= cmd_drops + 16'd1;
        end
      end
    end

    // pending epochs
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_q     <= 1'b0;
        wins_q        <= 1'b0;
        configuring_q <= 1'b0;
      end else if (config_here) begin
        pending_q     <= 1'b0;
        wins_q        <= 1'b0;
        configuring_q <= 1'b1;
      end else begin
        if (dump_accept[s / 4] && dump_slot == 2'(s % 4)) begin
          pending_q <= 1'b1;
        end else if (record_start && load_target == 4'(s)) begin
          pending_q <= 1'b0;
        end
        if (record_start && load_target == 4'(s)) begin
          wins_q <= 1'b0;
        end else if (command_load_grant && cmd_rate_write && command_here && pending_q) begin
          wins_q <= 1'b1;
        end
        if (command_state == COMMAND_APPLY && load_apply && !load_service && load_config && load_target == 4'(s)) begin
          configuring_q <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 4; k++) begin
        code_init[l][k] = slot_code_init[l * 4 + k];
      end
    end
  end

  // array test reads, by command slot and by service slot
  logic [194:0] march_command_word;
  logic [185:0] march_service_word;
  logic         march_length_error;

  assign march_command_word = {cmd_config, cmd_code_init, cmd_code_rate, cmd_secondary, cmd_locked, cmd_epoch, cmd_last};
  assign march_service_word = {svc_track[$bits(track_t)-8:0], svc_accel_int, svc_epoch, svc_code_rate, svc_secondary_bit};

  // a stored length of 0 reads as 1
  assign march_length_error = svc_length != (march_ones ? 7'h7F : 7'd1);

  assign march_error = march_length_error ||
                       (march_ones ? !(&march_command_word) || !(&march_service_word) : |march_command_word || |march_service_word);

  trk_array_test #(
    .ENTRIES      (SLOTS),
    .ADDRESS_BITS (4)
  ) u_array_test (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_select   (test_select),
    .read_error    (march_error),
    .address       (march_slot),
    .address_next  (march_slot_next),
    .read          (),
    .expect_ones   (march_ones),
    .write         (march_write),
    .write_value   (),
    .open_value    (march_value)
  );

  // correction queue memory

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_request  <= 1'b0;
      corr_write    <= 1'b0;
      corr_inflight <= 1'b0;
    end else begin
      if (corr_grant_read) begin
        corr_request <= 1'b1;
        corr_write   <= 1'b0;
      end else if (corr_grant_push) begin
        corr_request <= 1'b1;
        corr_write   <= 1'b1;
      end else if (corr_free) begin
        corr_request <= 1'b0;
      end
      if (corr_request && corr_ready && !corr_write) begin
        corr_inflight <= 1'b1;
      end else if (corr_rvalid) begin
        corr_inflight <= 1'b0;
      end
    end
  end

  logic [4:0] read_head;

  assign read_head = 5'(pick6(queue_head, start_slot));

  always_ff @(posedge clk) begin
    if (corr_grant_read) begin
      corr_address <= {start_slot, read_head};
    end else if (corr_grant_push) begin
      corr_address <= {cmd_slot, cmd_tail[4:0]};
    end
  end

  trk_sram_512x64 #(
    .WORD_WRITES (1'b1)
  ) u_corrq (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (corr_request),
    .write  (corr_write),
    .addr   (corr_address),
    .wdata  (command_word),
    .wmask  ({64{1'b1}}),
    .ready  (corr_ready),
    .rdata  (corr_rdata),
    .rvalid (corr_rvalid)
  );

  // prompt history memories, entry index c mod 128 split over the two macros
  // a write takes its word and address from the history and record registers. The memory
  // accepts it within four cycles of the load, and the next service changes those registers
  // nine cycles after the load at the earliest.

  logic hist_free;
  logic history_write_start;

  assign hist_free           = hist_request == 2'b00 || (hist_request & hist_ready) != 2'b00;
  assign history_write_start = hist_write_wanted && hist_free;
  assign history_read_start  = hist_read_pending && hist_free && !hist_write_wanted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_request      <= 2'b00;
      hist_write_wanted <= 1'b0;
    end else begin
      if (history_write_start) begin
        hist_request <= record_epoch[0] ? 2'b10 : 2'b01;
      end else if (history_read_start) begin
        hist_request <= history_index[0] ? 2'b10 : 2'b01;
      end else if (hist_free) begin
        hist_request <= 2'b00;
      end
      if (record_start) begin
        hist_write_wanted <= 1'b1;
      end else if (history_write_start) begin
        hist_write_wanted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (history_write_start) begin
      hist_write   <= 1'b1;
      hist_address <= {record_slot, record_epoch[6:2]};
      hist_half    <= record_epoch[1];
    end else if (history_read_start) begin
      hist_write   <= 1'b0;
      hist_address <= {cmd_slot, history_index[6:2]};
      hist_half    <= history_index[1];
    end
  end

  trk_sram_512x64 #(
    .HALF_WRITES (1'b1)
  ) u_hist0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (hist_request[0]),
    .write  (hist_write),
    .addr   (hist_address),
    .wdata  ({history_i, history_q, history_i, history_q}),
    .wmask  ({{32{hist_half}}, {32{!hist_half}}}),
    .ready  (hist_ready[0]),
    .rdata  (hist_rdata[0]),
    .rvalid (hist_rvalid[0])
  );

  trk_sram_512x64 #(
    .HALF_WRITES (1'b1)
  ) u_hist1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (hist_request[1]),
    .write  (hist_write),
    .addr   (hist_address),
    .wdata  ({history_i, history_q, history_i, history_q}),
    .wmask  ({{32{hist_half}}, {32{!hist_half}}}),
    .ready  (hist_ready[1]),
    .rdata  (hist_rdata[1]),
    .rvalid (hist_rvalid[1])
  );

  records_never_overlap : assert property (@(posedge clk) disable iff (!rst_n) record_start |-> !record_busy);

endmodule
