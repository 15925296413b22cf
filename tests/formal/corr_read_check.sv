module corr_read_check (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic                 test_run,
  input  logic [1:0]           part_id,
  input  logic [1:0]           phase,
  input  logic [71:0]          cmd_data,
  input  logic                 cmd_valid,
  input  logic                 res_ready,
  input  logic                 overrun,
  input  logic [0:0]           dump_valid,
  input  logic [0:0][7:0]      pass_count,
  input  logic [0:0][5:0][21:0] sums,
  input  logic [0:0][31:0]     state_carrier_phase,
  input  logic [0:0][47:0]     state_carrier_rate,
  input  logic [0:0][23:0]     state_carrier_accel,
  input  logic [0:0][31:0]     state_code_phase,
  input  logic [0:0][31:0]     state_code_rate,
  input  logic [0:0][15:0]     state_time,
  input  logic [0:0]           state_time_valid
);

  // the loop unit and the partition control as the partition joins them, with the lanes'
  // side left free
  logic [3:0]  test_slot;
  logic        cmd_ready;
  logic [63:0] res_data;
  logic        res_last;
  logic        res_valid;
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

  logic [1:0]             sums_slot;
  logic [1:0]             state_slot;
  logic [0:0][3:0][13:0]  code_init;
  logic [0:0]             load_valid;
  logic [1:0]             load_slot;
  logic                   load_config;
  logic                   load_enable;
  logic                   load_system;
  logic                   load_freq_set;
  logic                   load_freq_add;
  logic                   load_accel_set;
  logic                   load_rate_set;
  logic [47:0]            load_freq;
  logic [23:0]            load_accel;
  logic [31:0]            load_rate;
  logic [15:0]            load_code_fraction;
  logic [13:0]            load_chip;
  logic [13:0]            load_code1;
  logic [13:0]            load_code2;
  logic                   load_prev_chip;

  // the array test runs only after a scan load, which the RTL has not
  always @* begin
    assume (!test_run);
  end

  trk_loop u_loop (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .test_run            (test_run),
    .test_slot           (test_slot),
    .part_id             (part_id),
    .phase               (phase),
    .dump_valid          (dump_valid),
    .pass_count          (pass_count),
    .sums_slot           (sums_slot),
    .sums                (sums),
    .state_slot          (state_slot),
    .state_carrier_phase (state_carrier_phase),
    .state_carrier_rate  (state_carrier_rate),
    .state_carrier_accel (state_carrier_accel),
    .state_code_phase    (state_code_phase),
    .state_code_rate     (state_code_rate),
    .state_time          (state_time),
    .state_time_valid    (state_time_valid),
    .code_init           (code_init),
    .load_valid          (load_valid),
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
    .command_valid       (command_valid),
    .command_op          (command_op),
    .command_slot        (command_slot),
    .command_register    (command_register),
    .command_word        (command_word),
    .command_done        (command_done),
    .read_data           (read_data),
    .staged_carrier_rate   (staged_carrier_rate),
    .staged_carrier_accel  (staged_carrier_accel),
    .staged_start_chip     (staged_start_chip),
    .staged_start_fraction (staged_start_fraction),
    .gain_k1             (gain_k1),
    .gain_k2             (gain_k2),
    .gain_k3             (gain_k3),
    .gain_kd             (gain_kd),
    .result_free         (result_free),
    .result_hold         (result_hold),
    .result_write        (result_write),
    .result_data         (result_data),
    .result_last         (result_last),
    .result_drop         (result_drop)
  );

  trk_part_ctrl u_ctrl (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .test_run              (test_run),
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
