module trk_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              test_run,

  // ring position and the held sample
  input  logic [1:0]        phase,
  input  logic              sample_take,
  input  logic [3:0]        sample_i,
  input  logic [3:0]        sample_q,
  input  logic [15:0]       dump_time,
  input  logic              dump_time_valid,
  input  logic [3:0][13:0]  code_init,

  // rate and configuration load, applied as the slot leaves stage 3
  input  logic              load_valid,
  input  logic [1:0]        load_slot,
  input  logic              load_config,
  input  logic              load_enable,
  input  logic              load_system,
  input  logic              load_freq_set,
  input  logic              load_freq_add,
  input  logic              load_accel_set,
  input  logic              load_rate_set,
  input  logic [47:0]       load_freq,
  input  logic [23:0]       load_accel,
  input  logic [31:0]       load_rate,
  input  logic [15:0]       load_code_fraction,
  input  logic [13:0]       load_chip,
  input  logic [13:0]       load_code1,
  input  logic [13:0]       load_code2,
  input  logic              load_prev_chip,

  // epoch dump
  output logic              dump_valid,
  output logic [7:0]        pass_count,

  // dump store, read by the loop unit
  input  logic [1:0]        sums_slot,
  output logic [5:0][21:0]  sums,
  input  logic [1:0]        state_slot,
  output logic [31:0]       state_carrier_phase,
  output logic [47:0]       state_carrier_rate,
  output logic [23:0]       state_carrier_accel,
  output logic [31:0]       state_code_phase,
  output logic [31:0]       state_code_rate,
  output logic [15:0]       state_time,
  output logic              state_time_valid
);

  localparam logic [13:0] LAST_CHIP  = 14'd10229;
  localparam logic [13:0] L5_RESTART = 14'd8189;

  // sums are kept in the order EI, EQ, PI, PQ, LI, LQ
  localparam int EARLY_I  = 0;
  localparam int EARLY_Q  = 1;
  localparam int PROMPT_I = 2;
  localparam int PROMPT_Q = 3;
  localparam int LATE_I   = 4;
  localparam int LATE_Q   = 5;

  // feedback taps, bit k-1 for cell k
  localparam logic [13:0] L5_TAPS1  = 14'h1B00;
  localparam logic [13:0] L5_TAPS2  = 14'h18ED;
  localparam logic [13:0] E5A_TAPS1 = 14'h20A1;
  localparam logic [13:0] E5A_TAPS2 = 14'h28D8;

  // ring state, one slot per stage
  typedef struct packed {
    logic [31:0]      carrier_phase;
    logic [47:0]      carrier_rate;
    logic [23:0]      carrier_accel;
    logic [31:0]      code_phase;
    logic [31:0]      code_rate;
    logic [13:0]      chip;
    logic [13:0]      code1;
    logic [13:0]      code2;
    logic             prev_chip;
    logic [5:0][21:0] accum;
    logic [7:0]       count;
  } ring_t;

  ring_t stage0;
  ring_t stage1;
  ring_t stage2;
  ring_t stage3;

  // per-slot configuration
  logic [3:0]        slot_enable;
  logic [3:0]        slot_system;

  // pipeline flags that travel with the slot
  logic              active1;
  logic              carry1;
  logic signed [6:0] wiped_i1;
  logic signed [6:0] wiped_q1;
  logic              early1;
  logic              prompt1;
  logic              late1;
  logic              active2;
  logic              carry2;
  logic              epoch2;
  logic              epoch3;

  // dump store
  typedef struct packed {
    logic [5:0][21:0] sums;
    logic [31:0]      carrier_phase;
    logic [47:0]      carrier_rate;
    logic [23:0]      carrier_accel;
    logic [31:0]      code_phase;
    logic [31:0]      code_rate;
    logic [15:0]      time_stamp;
    logic             time_valid;
  } store_t;

  store_t [3:0] store;

  logic [1:0]        slot0;
  logic [1:0]        slot1;
  logic [1:0]        slot2;
  logic [1:0]        slot3;
  logic              load_hit;
  logic [3:0]        stage_enable;
  logic [3:0]        stage_clk;
  logic [3:0]        store_enable;

  assign slot0 = phase;
  assign slot1 = phase - 2'd1;
  assign slot2 = phase - 2'd2;
  assign slot3 = phase + 2'd1;

  assign load_hit = load_valid && load_slot == slot3;

  // clocks of the ring stages
  assign stage_enable[0] = slot_enable[slot3] || load_hit;
  assign stage_enable[1] = slot_enable[slot0];
  assign stage_enable[2] = slot_enable[slot1];
  assign stage_enable[3] = slot_enable[slot2];

  // reset holds every clock gate open, so that a register behind a gate also takes its
  // reset at a clock edge. A two-state simulation from a random start needs this where
  // the reset net starts low and never falls.
  logic gates_open;
  assign gates_open = scan_en || !rst_n;

  for (genvar k = 0; k < 4; k++) begin : g_gate
    trk_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (gates_open),
      .gated_clk   (stage_clk[k])
    );
  end

  // code generator helpers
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

  // stage 0 to 1: carrier and code wipe-off, code phase update
  logic        active0;
  logic        system0;
  logic [1:0]  init0;
  logic        prompt0;
  logic        next1_out;
  logic        next2_out;
  logic        early0;
  logic [32:0] code_phase_sum;
  logic signed [6:0] sample_i_signed;
  logic signed [6:0] sample_q_signed;
  logic signed [6:0] wipe_cos;
  logic signed [6:0] wipe_sin;
  logic signed [6:0] wiped_i0;
  logic signed [6:0] wiped_q0;

  assign active0 = sample_take && slot_enable[slot0];
  assign system0 = slot_system[slot0];
  assign init0   = code_init[slot0][13:12];

  always_comb begin
    case (stage0.carrier_phase[31:29])
      3'd0:    {wipe_cos, wipe_sin} = {7'sd2, 7'sd1};
      3'd1:    {wipe_cos, wipe_sin} = {7'sd1, 7'sd2};
      3'd2:    {wipe_cos, wipe_sin} = {-7'sd1, 7'sd2};
      3'd3:    {wipe_cos, wipe_sin} = {-7'sd2, 7'sd1};
      3'd4:    {wipe_cos, wipe_sin} = {-7'sd2, -7'sd1};
      3'd5:    {wipe_cos, wipe_sin} = {-7'sd1, -7'sd2};
      3'd6:    {wipe_cos, wipe_sin} = {7'sd1, -7'sd2};
      default: {wipe_cos, wipe_sin} = {7'sd2, -7'sd1};
    endcase
  end

  assign sample_i_signed = 7'(signed'(sample_i));
  assign sample_q_signed = 7'(signed'(sample_q));
  assign wiped_i0 = sample_i_signed * wipe_cos + sample_q_signed * wipe_sin;
  assign wiped_q0 = sample_q_signed * wipe_cos - sample_i_signed * wipe_sin;

  // early chip is the output of the next code state
  assign prompt0 = code_output(stage0.code1[13:12], system0) ^ code_output(stage0.code2[13:12], system0);

  always_comb begin
    if (stage0.chip == LAST_CHIP) begin
      next1_out = 1'b1;
      next2_out = code_output(init0, system0);
    end else begin
      next1_out = (!system0 && stage0.chip == L5_RESTART) ? 1'b1 : code_output(stage0.code1[12:11], system0);
      next2_out = code_output(stage0.code2[12:11], system0);
    end
  end

  assign early0 = next1_out ^ next2_out;

  assign code_phase_sum = {1'b0, stage0.code_phase} + {1'b0, stage0.code_rate};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active1 <= 1'b0;
      carry1  <= 1'b0;
    end else begin
      active1 <= active0;
      carry1  <= active0 && code_phase_sum[32];
    end
  end

  always_ff @(posedge clk) begin
    wiped_i1 <= wiped_i0;
    wiped_q1 <= wiped_q0;
    prompt1  <= prompt0;
    early1   <= stage0.code_phase[31] ? early0 : prompt0;
    late1    <= stage0.code_phase[31] ? prompt0 : stage0.prev_chip;
  end

  always_ff @(posedge stage_clk[1]) begin
    stage1.carrier_phase <= stage0.carrier_phase;
    stage1.carrier_rate  <= stage0.carrier_rate;
    stage1.carrier_accel <= stage0.carrier_accel;
    stage1.code_phase    <= active0 ? code_phase_sum[31:0] : stage0.code_phase;
    stage1.code_rate     <= stage0.code_rate;
    stage1.chip          <= stage0.chip;
    stage1.code1         <= stage0.code1;
    stage1.code2         <= stage0.code2;
    stage1.prev_chip     <= stage0.prev_chip;
    stage1.accum         <= stage0.accum;
    stage1.count         <= stage0.count;
  end

  // stage 1 to 2: accumulation, carrier phase update
  logic signed [6:0] term   [6];
  logic [31:0]       phase_step;

  always_comb begin
    term[EARLY_I]  = early1 ? -wiped_i1 : wiped_i1;
    term[EARLY_Q]  = early1 ? -wiped_q1 : wiped_q1;
    term[PROMPT_I] = prompt1 ? -wiped_i1 : wiped_i1;
    term[PROMPT_Q] = prompt1 ? -wiped_q1 : wiped_q1;
    term[LATE_I]   = late1 ? -wiped_i1 : wiped_i1;
    term[LATE_Q]   = late1 ? -wiped_q1 : wiped_q1;
  end

  assign phase_step = 32'(signed'(stage1.carrier_rate[47:24]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active2 <= 1'b0;
      carry2  <= 1'b0;
    end else begin
      active2 <= active1;
      carry2  <= carry1;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    stage2.carrier_phase <= active1 ? stage1.carrier_phase + phase_step : stage1.carrier_phase;
    stage2.carrier_rate  <= stage1.carrier_rate;
    stage2.carrier_accel <= stage1.carrier_accel;
    stage2.code_phase    <= stage1.code_phase;
    stage2.code_rate     <= stage1.code_rate;
    stage2.chip          <= stage1.chip;
    stage2.code1         <= stage1.code1;
    stage2.code2         <= stage1.code2;
    stage2.prev_chip     <= stage1.prev_chip;
    for (int j = 0; j < 6; j++) begin
      stage2.accum[j] <= active1 ? stage1.accum[j] + 22'(term[j]) : stage1.accum[j];
    end
    stage2.count         <= (active1 && stage1.count != 8'hFF) ? stage1.count + 8'd1 : stage1.count;
  end

  // stage 2 to 3: carrier rate update, code advance
  logic        system2;
  logic [13:0] init2;
  logic [13:0] all_ones2;
  logic [13:0] next_code1;
  logic [13:0] next_code2;

  assign system2   = slot_system[slot2];
  assign init2     = system2 ? code_init[slot2] : {1'b0, code_init[slot2][12:0]};
  assign all_ones2 = system2 ? 14'h3FFF : 14'h1FFF;
  assign epoch2    = carry2 && stage2.chip == LAST_CHIP;

  always_comb begin
    if (stage2.chip == LAST_CHIP) begin
      next_code1 = all_ones2;
      next_code2 = init2;
    end else begin
      next_code1 = (!system2 && stage2.chip == L5_RESTART) ? all_ones2 : code_shift(stage2.code1, system2 ? E5A_TAPS1 : L5_TAPS1, system2);
      next_code2 = code_shift(stage2.code2, system2 ? E5A_TAPS2 : L5_TAPS2, system2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch3 <= 1'b0;
    end else begin
      epoch3 <= epoch2;
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    stage3.carrier_phase <= stage2.carrier_phase;
    stage3.carrier_rate  <= active2 ? stage2.carrier_rate + 48'(signed'(stage2.carrier_accel)) : stage2.carrier_rate;
    stage3.carrier_accel <= stage2.carrier_accel;
    stage3.code_phase    <= stage2.code_phase;
    stage3.code_rate     <= stage2.code_rate;
    if (carry2) begin
      stage3.chip      <= stage2.chip == LAST_CHIP ? 14'd0 : stage2.chip + 14'd1;
      stage3.code1     <= next_code1;
      stage3.code2     <= next_code2;
      stage3.prev_chip <= code_output(stage2.code1[13:12], system2) ^ code_output(stage2.code2[13:12], system2);
    end else begin
      stage3.chip      <= stage2.chip;
      stage3.code1     <= stage2.code1;
      stage3.code2     <= stage2.code2;
      stage3.prev_chip <= stage2.prev_chip;
    end
    stage3.accum         <= stage2.accum;
    stage3.count         <= stage2.count;
  end

  // stage 3 to 0: dump, then loads
  assign dump_valid = epoch3;
  assign pass_count = stage3.count;

  always_ff @(posedge stage_clk[0]) begin
    stage0.carrier_phase <= stage3.carrier_phase;
    stage0.carrier_rate  <= stage3.carrier_rate;
    stage0.carrier_accel <= stage3.carrier_accel;
    stage0.code_phase    <= stage3.code_phase;
    stage0.code_rate     <= stage3.code_rate;
    stage0.chip          <= stage3.chip;
    stage0.code1         <= stage3.code1;
    stage0.code2         <= stage3.code2;
    stage0.prev_chip     <= stage3.prev_chip;
    stage0.accum         <= epoch3 ? '0 : stage3.accum;
    stage0.count         <= epoch3 ? 8'd0 : stage3.count;
    if (load_hit) begin
      if (load_freq_set) begin
        stage0.carrier_rate <= load_freq;
      end else if (load_freq_add) begin
        stage0.carrier_rate <= stage3.carrier_rate + load_freq;
      end
      if (load_accel_set) begin
        stage0.carrier_accel <= load_accel;
      end
      if (load_rate_set) begin
        stage0.code_rate <= load_rate;
      end
      if (load_config) begin
        stage0.carrier_phase <= 32'd0;
        stage0.code_phase    <= {load_code_fraction, 16'd0};
        stage0.chip          <= load_chip;
        stage0.code1         <= load_code1;
        stage0.code2         <= load_code2;
        stage0.prev_chip     <= load_prev_chip;
        stage0.accum         <= '0;
        stage0.count         <= 8'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_enable <= 4'd0;
      slot_system <= 4'd0;
    end else if (load_hit && load_config) begin
      slot_enable[slot3] <= load_enable;
      slot_system[slot3] <= load_system;
    end
  end

  // dump store, one latch entry per slot
  // the entry is enabled from stage 2, a cycle ahead of the dump, so that it is open while
  // stage 3 holds the dumped slot. The loop unit never reads a slot's entry in its dump cycle.
  store_t store_input;

  assign store_input.sums          = stage3.accum;
  assign store_input.carrier_phase = stage3.carrier_phase;
  assign store_input.carrier_rate  = stage3.carrier_rate;
  assign store_input.carrier_accel = stage3.carrier_accel;
  assign store_input.code_phase    = stage3.code_phase;
  assign store_input.code_rate     = stage3.code_rate;
  assign store_input.time_stamp    = dump_time;
  assign store_input.time_valid    = dump_time_valid;

  // array test, in step with the loop unit's engine, whose slot registers select the reads
  logic                       test_select;
  logic [1:0]                 march_slot;
  logic                       march_write;
  logic                       march_value;
  logic                       march_ones;
  logic                       march_error;
  logic [$bits(store_t)-1:0]  store_data;
  logic [184:0]               state_word;

  assign test_select = test_mode && test_run;

  for (genvar k = 0; k < 4; k++) begin : g_store_enable
    assign store_enable[k] = test_select ? march_write && march_slot == 2'(k) : epoch2 && slot2 == 2'(k);
  end

  assign store_data = test_select ? {$bits(store_t){march_value}} : store_input;

  trk_state_rf #(
    .WIDTH ($bits(store_t)),
    .DEPTH (4)
  ) u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (gates_open),
    .write_enable (store_enable),
    .write_data   (store_data),
    .data         (store)
  );

  assign state_word  = {state_carrier_phase, state_carrier_rate, state_carrier_accel, state_code_phase,
                        state_code_rate, state_time, state_time_valid};
  assign march_error = march_ones ? !(&sums) || !(&state_word) : |sums || |state_word;

  trk_array_test #(
    .ENTRIES      (4),
    .ADDRESS_BITS (2)
  ) u_array_test (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_select   (test_select),
    .read_error    (march_error),
    .address       (march_slot),
    .address_next  (),
    .read          (),
    .expect_ones   (march_ones),
    .write         (march_write),
    .write_value   (),
    .open_value    (march_value)
  );

  assign sums                = store[sums_slot].sums;
  assign state_carrier_phase = store[state_slot].carrier_phase;
  assign state_carrier_rate  = store[state_slot].carrier_rate;
  assign state_carrier_accel = store[state_slot].carrier_accel;
  assign state_code_phase    = store[state_slot].code_phase;
  assign state_code_rate     = store[state_slot].code_rate;
  assign state_time          = store[state_slot].time_stamp;
  assign state_time_valid    = store[state_slot].time_valid;

endmodule
