module trk_spine #(
  parameter int RESULT_DEPTH = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             test_run,
  input  logic             scan_en,

  input  logic [7:0]       smp_data,
  input  logic             smp_valid,
  output logic [31:0]      time_now,

  output logic [3:0]       part_rst_n,
  output logic [3:0][7:0]  part_smp_data,
  output logic [3:0]       part_smp_valid,
  output logic [3:0]       part_smp_mark,
  output logic [3:0][71:0] part_cmd_data,
  output logic [3:0]       part_cmd_valid,
  input  logic [3:0]       part_cmd_ready,
  input  logic [3:0][63:0] part_res_data,
  input  logic [3:0]       part_res_last,
  input  logic [3:0]       part_res_valid,
  output logic [3:0]       part_res_ready,

  input  logic             apb_cmd_valid,
  input  logic [1:0]       apb_cmd_part,
  input  logic [71:0]      apb_cmd_data,
  output logic             apb_cmd_accept,

  input  logic             corr_valid,
  input  logic [1:0]       corr_part,
  input  logic [71:0]      corr_cmd,
  output logic             corr_ready,
  output logic             config_seen,
  output logic [5:0]       config_channel,

  output logic             epoch_valid,
  output logic [63:0]      epoch_data,
  output logic             read_valid,
  output logic [7:0]       read_tag,
  output logic             read_error,
  output logic [31:0]      read_data,
  output logic             meas_in_valid,
  output logic [63:0]      meas_in_data,
  output logic             meas_in_last
);

  localparam logic [7:0] TYPE_EPOCH = 8'd1;
  localparam logic [7:0] TYPE_MEAS  = 8'd2;
  localparam logic [7:0] TYPE_READ  = 8'd3;

  localparam int BODY_DEPTH   = RESULT_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(BODY_DEPTH);
  localparam int COUNT_BITS   = $clog2(RESULT_DEPTH + 1);

  // samples
  logic        capture_valid;
  logic [7:0]  capture_data;
  logic [31:0] sample_time;
  logic        spread_valid;
  logic        spread_mark;
  logic [7:0]  spread_data;

  // partition reset
  logic        reset_stage;
  logic [3:0]  part_reset_q;

  // commands
  logic        corr_held;
  logic [1:0]  corr_held_part;
  logic [71:0] corr_held_cmd;
  logic        apb_turn;
  logic [3:0]  cmd_busy;
  logic [3:0]  cmd_sent;
  logic [3:0]  cmd_ready_q;
  logic [3:0]  cmd_done;
  logic [3:0]  cmd_free;
  logic        corr_want;
  logic        apb_want;
  logic        conflict;
  logic        corr_grant;
  logic        apb_grant;
  logic [3:0]  load_corr;
  logic [3:0]  load_apb;

  // results
  logic [3:0][63:0]             res_data_q;
  logic [3:0]                   res_last_q;
  logic [3:0]                   res_valid_q;
  logic [3:0]                   ready_d;
  logic [3:0]                   beat_in;
  logic                         gates_open;
  logic [3:0][BODY_DEPTH-1:0]   body_enable;
  logic [3:0][64:0]             body_word;
  logic [BODY_DEPTH-1:0][64:0]  body [4];
  logic [3:0][64:0]             body_oldest;

  // array test over the four bodies at once
  logic                         test_select;
  logic                         march_write;
  logic [POINTER_BITS-1:0]      march_entry;
  logic                         march_value;
  logic                         march_ones;
  logic                         march_error;
  logic [POINTER_BITS-1:0]      march_entry_next;

  assign test_select = test_mode && test_run;
  logic [3:0][POINTER_BITS-1:0] write_pointer;
  logic [3:0][POINTER_BITS-1:0] read_pointer;
  logic [3:0][COUNT_BITS-1:0]   count;
  logic [3:0]                   body_empty;
  logic [3:0]                   head_load;
  logic [3:0]                   bypass;
  logic [3:0]                   body_write;
  logic [3:0]                   body_read;
  logic [3:0][64:0]             queue_head;
  logic [3:0]                   crowded;
  logic [3:0]                   waiting;
  logic [3:0]                   candidates;
  logic [3:0]                   pop;
  logic                         go;
  logic [1:0]                   current;
  logic                         in_record;
  logic                         record_open;
  logic                         go_next;
  logic [1:0]                   select;
  logic [1:0]                   next_start;
  logic                         meas_record;
  logic [63:0]                  head_data;
  logic                         head_last;
  logic [7:0]                   head_type;
  logic                         head_epoch;
  logic                         head_meas;
  logic                         head_read;
  logic [63:0]                  result_data;

  // sample capture at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= smp_data;
  end

  // sample time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_time <= 32'd0;
    end else if (capture_valid) begin
      sample_time <= sample_time + 32'd1;
    end
  end

  assign time_now = sample_time;

  // sample distribution, same latency to every partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_valid   <= 1'b0;
      spread_mark    <= 1'b0;
      part_smp_valid <= 4'd0;
      part_smp_mark  <= 4'd0;
    end else begin
      spread_valid   <= capture_valid;
      spread_mark    <= capture_valid && sample_time[15:0] == 16'd0;
      part_smp_valid <= {4{spread_valid}};
      part_smp_mark  <= {4{spread_mark}};
    end
  end

  always_ff @(posedge clk) begin
    spread_data   <= capture_data;
    part_smp_data <= {4{spread_data}};
  end

  // partition reset, asserted at once and released through the spine registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_stage  <= 1'b0;
      part_reset_q <= 4'd0;
    end else begin
      reset_stage  <= 1'b1;
      part_reset_q <= {4{reset_stage}};
    end
  end

  assign part_rst_n = test_mode ? {4{rst_n}} : part_reset_q;

  // correction intake
  assign corr_ready = !corr_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_held <= 1'b0;
    end else if (corr_valid && !corr_held) begin
      corr_held <= 1'b1;
    end else if (corr_grant) begin
      corr_held <= 1'b0;
    end
  end

  // a correction that will follow a configuration write of its channel
  // onto the command bus is marked stale, so the partition discards it
  logic held_configured;
  logic new_configured;

  assign held_configured = config_seen && (config_channel == {corr_held_part, corr_held_cmd[67:64]});
  assign new_configured  = config_seen && (config_channel == {corr_part, corr_cmd[67:64]});

  always_ff @(posedge clk) begin
    if (corr_valid && !corr_held) begin
      corr_held_part <= corr_part;
      corr_held_cmd  <= {corr_cmd[71:1], corr_cmd[0] || new_configured};
    end else if (corr_held && held_configured) begin
      corr_held_cmd[0] <= 1'b1;
    end
  end

  // arbitration, alternating when both sources want one partition
  assign cmd_done   = cmd_sent & cmd_ready_q;
  assign cmd_free   = ~cmd_busy | cmd_done;
  assign corr_want  = corr_held && cmd_free[corr_held_part];
  assign apb_want   = apb_cmd_valid && cmd_free[apb_cmd_part];
  assign conflict   = corr_want && apb_want && corr_held_part == apb_cmd_part;
  assign corr_grant = corr_want && !(conflict && apb_turn);
  assign apb_grant  = apb_want && !(conflict && !apb_turn);

  assign apb_cmd_accept = apb_grant;

  // configuration writes, in the order the partitions take them
  assign config_seen    = apb_grant && (apb_cmd_data[71:68] == 4'd1) && (apb_cmd_data[63:56] == 8'h00);
  assign config_channel = {apb_cmd_part, apb_cmd_data[67:64]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_turn <= 1'b0;
    end else if (conflict) begin
      apb_turn <= !apb_turn;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      load_corr[p] = corr_grant && corr_held_part == 2'(p);
      load_apb[p]  = apb_grant && apb_cmd_part == 2'(p);
    end
  end

  // command ports: a word is shown for one cycle, then resent unless cmd_ready was seen with it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_busy       <= 4'd0;
      cmd_sent       <= 4'd0;
      cmd_ready_q    <= 4'd0;
      part_cmd_valid <= 4'd0;
    end else begin
      cmd_busy       <= load_corr | load_apb | (cmd_busy & ~cmd_done);
      cmd_sent       <= part_cmd_valid;
      cmd_ready_q    <= part_cmd_ready;
      part_cmd_valid <= load_corr | load_apb | (cmd_busy & ~cmd_done & ~part_cmd_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (load_corr[p]) begin
        part_cmd_data[p] <= corr_held_cmd;
      end else if (load_apb[p]) begin
        part_cmd_data[p] <= apb_cmd_data;
      end
    end
  end

  // result capture at the partition ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q    <= 4'd0;
      ready_d        <= 4'd0;
      part_res_ready <= 4'd0;
    end else begin
      res_valid_q <= part_res_valid;
      ready_d     <= part_res_ready;
      for (int p = 0; p < 4; p++) begin
        part_res_ready[p] <= count[p] <= COUNT_BITS'(RESULT_DEPTH - 3);
      end
    end
  end

  always_ff @(posedge clk) begin
    res_data_q <= part_res_data;
    res_last_q <= part_res_last;
  end

  assign beat_in = res_valid_q & ready_d;

  // result queues, each a head register and a body behind it
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      body_empty[p] = count[p] <= COUNT_BITS'(1);
      head_load[p]  = pop[p] || count[p] == '0;
      bypass[p]     = beat_in[p] && head_load[p] && body_empty[p];
      body_write[p] = beat_in[p] && !bypass[p];
      body_read[p]  = head_load[p] && !body_empty[p];
    end
  end

  // body, a latch array for each queue
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int entry = 0; entry < BODY_DEPTH; entry++) begin
        if (test_select) begin
          body_enable[p][entry] = march_write && march_entry == POINTER_BITS'(entry);
        end else begin
          body_enable[p][entry] = body_write[p] && write_pointer[p] == POINTER_BITS'(entry);
        end
      end
    end
  end

  // an entry opens in the cycle after its enable, when the capture register holds the next
  // beat, so the beat waits in a write-data register for that cycle
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (test_select) begin
        body_word[p] <= {65{march_value}};
      end else if (body_write[p]) begin
        body_word[p] <= {res_last_q[p], res_data_q[p]};
      end
    end
  end

  // write gates open in shift and reset
  assign gates_open = scan_en || !rst_n;

  for (genvar queue = 0; queue < 4; queue++) begin : g_queue
    trk_state_rf #(
      .WIDTH (65),
      .DEPTH (BODY_DEPTH)
    ) u_body (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (gates_open),
      .write_enable (body_enable[queue]),
      .write_data   (body_word[queue]),
      .data         (body[queue])
    );
  end

  // body read by compare, not by index. An index past the last entry gives x, and although
  // read_pointer never holds 6 or 7, the RTL proof cannot conclude while those values read x.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      body_oldest[p] = '0;
      for (int entry = 0; entry < BODY_DEPTH; entry++) begin
        if (read_pointer[p] == POINTER_BITS'(entry)) begin
          body_oldest[p] = body[p][entry];
        end
      end
    end
  end

  always_comb begin
    march_error = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (march_ones ? !(&body_oldest[p]) : |body_oldest[p]) begin
        march_error = 1'b1;
      end
    end
  end

  trk_array_test #(
    .ENTRIES      (BODY_DEPTH),
    .ADDRESS_BITS (POINTER_BITS)
  ) u_array_test (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_select   (test_select),
    .read_error    (march_error),
    .address       (march_entry),
    .address_next  (march_entry_next),
    .read          (),
    .expect_ones   (march_ones),
    .write         (march_write),
    .write_value   (march_value),
    .open_value    ()
  );

  // head register
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (body_read[p]) begin
        queue_head[p] <= body_oldest[p];
      end else if (bypass[p]) begin
        queue_head[p] <= {res_last_q[p], res_data_q[p]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (body_write[p]) begin
          write_pointer[p] <= write_pointer[p] == POINTER_BITS'(BODY_DEPTH - 1) ? '0 : write_pointer[p] + 1'b1;
        end
        if (body_read[p]) begin
          read_pointer[p] <= read_pointer[p] == POINTER_BITS'(BODY_DEPTH - 1) ? '0 : read_pointer[p] + 1'b1;
        end
        if (test_select) begin
          read_pointer[p] <= march_entry_next;
        end
        count[p] <= count[p] + COUNT_BITS'(beat_in[p]) - COUNT_BITS'(pop[p]);
      end
    end
  end

  // merge, with the queue chosen a cycle ahead. A beat leaves a head register
  // near its partition and passes only a 4:1 mux on its way along the spine.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pop[p] = go && current == 2'(p);
    end
  end

  assign head_data  = queue_head[current][63:0];
  assign head_last  = queue_head[current][64];
  assign head_type  = head_data[63:56];
  assign head_epoch = !in_record && head_type == TYPE_EPOCH;
  assign head_meas  = !in_record && head_type == TYPE_MEAS;
  assign head_read  = !in_record && head_type == TYPE_READ;

  // queue state after this cycle's pop, a beat written now counts next cycle
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      waiting[p] = count[p] > COUNT_BITS'(pop[p]);
      crowded[p] = count[p] >= COUNT_BITS'(RESULT_DEPTH / 2);
    end
  end

  // a partition keeps the path until the last beat of its record
  assign record_open = go ? !head_last : in_record;

  // queues past half full go first, so that no res_ready stays low for long
  assign candidates = |crowded ? crowded : waiting;

  always_comb begin
    select  = current;
    go_next = record_open && waiting[current];
    if (!record_open) begin
      for (int step = 3; step >= 0; step--) begin
        if (candidates[2'(next_start + 2'(step))]) begin
          select  = 2'(next_start + 2'(step));
          go_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go         <= 1'b0;
      current    <= 2'd0;
      in_record  <= 1'b0;
      next_start <= 2'd0;
    end else begin
      go        <= go_next;
      current   <= select;
      in_record <= record_open;
      if (go_next && !record_open) begin
        next_start <= select + 2'd1;
      end
    end
  end

  // routing by record type, with the channel made global
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_record   <= 1'b0;
      epoch_valid   <= 1'b0;
      read_valid    <= 1'b0;
      meas_in_valid <= 1'b0;
      meas_in_last  <= 1'b0;
    end else begin
      if (go && !in_record) begin
        meas_record <= head_meas;
      end
      epoch_valid   <= go && head_epoch;
      read_valid    <= go && head_read;
      meas_in_valid <= go && (head_meas || (in_record && meas_record));
      meas_in_last  <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      result_data <= head_data;
      if (head_epoch || head_meas) begin
        result_data[55:54] <= current;
      end
    end
  end

  assign epoch_data   = result_data;
  assign meas_in_data = result_data;
  assign read_tag     = result_data[55:48];
  assign read_error   = result_data[32];
  assign read_data    = result_data[31:0];

endmodule
