module trk_part #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // scan chains are stitched by the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic [1:0]  part_id,
  input  logic [7:0]  smp_data,
  input  logic        smp_valid,
  input  logic        smp_mark,
  input  logic [71:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic [63:0] res_data,
  output logic        res_last,
  output logic        res_valid,
  input  logic        res_ready
);

  // reset, synchronized again and bypassed in test mode
  logic reset_sync_n;
  // the assertions' disable conditions read the reset as data
  /* verilator lint_off SYNCASYNCNET */
  logic reset_n;
  /* verilator lint_on SYNCASYNCNET */

  trk_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (reset_sync_n)
  );

  assign reset_n = test_mode ? rst_n : reset_sync_n;

  assign scan_out = 4'd0;

  // array test run, set only by a scan load in test mode
  logic       array_test_run;
  logic [3:0] test_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      array_test_run <= 1'b0;
    end else begin
      array_test_run <= test_mode && array_test_run;
    end
  end

  // sample capture and sample time
  logic [1:0]  part_id_q;
  logic [7:0]  sample_data_q;
  logic        sample_valid_q;
  logic        sample_mark_q;
  logic [3:0]  held_i;
  logic [3:0]  held_q;
  logic [15:0] held_time;
  logic        held_time_valid;
  logic [3:0]  sample_pending;
  logic [3:0]  pending_after_take;
  logic        sample_take;
  logic        overrun;
  logic [1:0]  phase;
  logic [15:0] time_stage [3];
  logic [2:0]  time_valid_stage;
  logic [15:0] dump_time;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      part_id_q      <= 2'd0;
      sample_valid_q <= 1'b0;
      sample_mark_q  <= 1'b0;
    end else begin
      part_id_q      <= part_id;
      sample_valid_q <= smp_valid;
      sample_mark_q  <= smp_mark;
    end
  end

  always_ff @(posedge clk) begin
    sample_data_q <= smp_data;
  end

  // a sample is held until each of the four slots has taken it
  assign sample_take        = sample_pending[phase];
  assign pending_after_take = sample_pending & ~(4'd1 << phase);
  assign overrun            = sample_valid_q && pending_after_take != 4'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase           <= 2'd0;
      sample_pending  <= 4'd0;
      held_time       <= 16'd0;
      held_time_valid <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (sample_valid_q && !overrun) begin
        sample_pending <= 4'hF;
      end else begin
        sample_pending <= pending_after_take;
      end
      if (sample_valid_q) begin
        held_time       <= sample_mark_q ? 16'd0 : held_time + 16'd1;
        held_time_valid <= held_time_valid || sample_mark_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid_q) begin
      held_i <= sample_data_q[7:4];
      held_q <= sample_data_q[3:0];
    end
  end

  // time of the sample that each ring stage is working on, for the dump
  always_ff @(posedge clk) begin
    time_stage[0]    <= held_time;
    time_stage[1]    <= time_stage[0];
    time_stage[2]    <= time_stage[1];
    time_valid_stage <= {time_valid_stage[1:0], held_time_valid};
  end

  assign dump_time = time_stage[2] + 16'd1;

  // lanes
  logic [LANES-1:0]             dump_valid;
  logic [LANES-1:0][7:0]        pass_count;
  logic [1:0]                   sums_slot;
  logic [LANES-1:0][5:0][21:0]  sums;
  logic [1:0]                   state_slot;
  logic [LANES-1:0][31:0]       state_carrier_phase;
  logic [LANES-1:0][47:0]       state_carrier_rate;
  logic [LANES-1:0][23:0]       state_carrier_accel;
  logic [LANES-1:0][31:0]       state_code_phase;
  logic [LANES-1:0][31:0]       state_code_rate;
  logic [LANES-1:0][15:0]       state_time;
  logic [LANES-1:0]             state_time_valid;
  logic [LANES-1:0][3:0][13:0]  code_init;
  logic [LANES-1:0]             load_valid;
  logic [1:0]                   load_slot;
  logic                         load_config;
  logic                         load_enable;
  logic                         load_system;
  logic                         load_freq_set;
  logic                         load_freq_add;
  logic                         load_accel_set;
  logic                         load_rate_set;
  logic [47:0]                  load_freq;
  logic [23:0]                  load_accel;
  logic [31:0]                  load_rate;
  logic [15:0]                  load_code_fraction;
  logic [13:0]                  load_chip;
  logic [13:0]                  load_code1;
  logic [13:0]                  load_code2;
  logic                         load_prev_chip;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    trk_lane u_lane (
      .clk                 (clk),
      .rst_n               (reset_n),
      .scan_en             (scan_en),
      .test_mode           (test_mode),
      .test_run            (array_test_run),
      .phase               (phase),
      .sample_take         (sample_take),
      .sample_i            (held_i),
      .sample_q            (held_q),
      .dump_time           (dump_time),
      .dump_time_valid     (time_valid_stage[2]),
      .code_init           (code_init[i]),
      .load_valid          (load_valid[i]),
      .load_slot           (load_slot),
      .load_config         (load_config),
      .load_enable         (load_enable),
      .load_system         (load_system),
      .load_freq_set       (load_freq_set),
      .load_freq_add       (load_freq_add),
      .load_accel_set      (load_accel_set),
      .load_rate_set       (load_rate_set),
      .load_freq           (load_freq),
      .load_accel          (load_accel),
      .load_rate           (load_rate),
      .load_code_fraction  (load_code_fraction),
      .load_chip           (load_chip),
      .load_code1          (load_code1),
      .load_code2          (load_code2),
      .load_prev_chip      (load_prev_chip),
      .dump_valid          (dump_valid[i]),
      .pass_count          (pass_count[i]),
      .sums_slot           (sums_slot),
      .sums                (sums[i]),
      .state_slot          (state_slot),
      .state_carrier_phase (state_carrier_phase[i]),
      .state_carrier_rate  (state_carrier_rate[i]),
      .state_carrier_accel (state_carrier_accel[i]),
      .state_code_phase    (state_code_phase[i]),
      .state_code_rate     (state_code_rate[i]),
      .state_time          (state_time[i]),
      .state_time_valid    (state_time_valid[i])
    );
  end

  // loop unit and control
  logic        command_valid;
  logic [3:0]  command_op;
  logic [3:0]  command_slot;
  logic [7:0]  command_register;
  logic [63:0] command_word;
  logic        command_done;
  logic [31:0] read_data;
  logic [47:0] staged_carrier_rate;
  logic [23:0] staged_carrier_accel;
  logic [13:0] staged_start_chip;
  logic [15:0] staged_start_fraction;
  logic [15:0] gain_k1;
  logic [15:0] gain_k2;
  logic [15:0] gain_k3;
  logic [15:0] gain_kd;
  logic [4:0]  result_free;
  logic        result_hold;
  logic        result_write;
  logic [63:0] result_data;
  logic        result_last;
  logic        result_drop;

  trk_loop #(
    .LANES (LANES)
  ) u_loop (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .test_run              (array_test_run),
    .test_slot             (test_slot),
    .part_id               (part_id_q),
    .phase                 (phase),
    .dump_valid            (dump_valid),
    .pass_count            (pass_count),
    .sums_slot             (sums_slot),
    .sums                  (sums),
    .state_slot            (state_slot),
    .state_carrier_phase   (state_carrier_phase),
    .state_carrier_rate    (state_carrier_rate),
    .state_carrier_accel   (state_carrier_accel),
    .state_code_phase      (state_code_phase),
    .state_code_rate       (state_code_rate),
    .state_time            (state_time),
    .state_time_valid      (state_time_valid),
    .code_init             (code_init),
    .load_valid            (load_valid),
    .load_slot             (load_slot),
    .load_config           (load_config),
    .load_enable           (load_enable),
    .load_system           (load_system),
    .load_freq_set         (load_freq_set),
    .load_freq_add         (load_freq_add),
    .load_accel_set        (load_accel_set),
    .load_rate_set         (load_rate_set),
    .load_freq             (load_freq),
    .load_accel            (load_accel),
    .load_rate             (load_rate),
    .load_code_fraction    (load_code_fraction),
    .load_chip             (load_chip),
    .load_code1            (load_code1),
    .load_code2            (load_code2),
    .load_prev_chip        (load_prev_chip),
    .command_valid         (command_valid),
    .command_op            (command_op),
    .command_slot          (command_slot),
    .command_register      (command_register),
    .command_word          (command_word),
    .command_done          (command_done),
    .read_data             (read_data),
    .staged_carrier_rate   (staged_carrier_rate),
    .staged_carrier_accel  (staged_carrier_accel),
    .staged_start_chip     (staged_start_chip),
    .staged_start_fraction (staged_start_fraction),
    .gain_k1               (gain_k1),
    .gain_k2               (gain_k2),
    .gain_k3               (gain_k3),
    .gain_kd               (gain_kd),
    .result_free           (result_free),
    .result_hold           (result_hold),
    .result_write          (result_write),
    .result_data           (result_data),
    .result_last           (result_last),
    .result_drop           (result_drop)
  );

  trk_part_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .test_run              (array_test_run),
    .test_slot             (test_slot),
    .cmd_data              (cmd_data),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .res_data              (res_data),
    .res_last              (res_last),
    .res_valid             (res_valid),
    .res_ready             (res_ready),
    .command_valid         (command_valid),
    .command_op            (command_op),
    .command_slot          (command_slot),
    .command_register      (command_register),
    .command_word          (command_word),
    .command_done          (command_done),
    .read_data             (read_data),
    .staged_carrier_rate   (staged_carrier_rate),
    .staged_carrier_accel  (staged_carrier_accel),
    .staged_start_chip     (staged_start_chip),
    .staged_start_fraction (staged_start_fraction),
    .gain_k1               (gain_k1),
    .gain_k2               (gain_k2),
    .gain_k3               (gain_k3),
    .gain_kd               (gain_kd),
    .overrun               (overrun),
    .result_free           (result_free),
    .result_hold           (result_hold),
    .result_write          (result_write),
    .result_data           (result_data),
    .result_last           (result_last),
    .result_drop           (result_drop)
  );

endmodule
