module trk_proj (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         epoch_valid,
  input  logic [63:0]  epoch_data,
  input  logic [31:0]  time_now,
  input  logic [8:0]   rec_newest,
  input  logic [9:0]   rec_count,
  input  logic         rec_ready,
  input  logic         rec_rvalid,
  input  logic         rec_stale,
  input  logic [191:0] rec_rdata,
  output logic         rec_req,
  output logic [8:0]   rec_index,
  input  logic         config_seen,
  input  logic [5:0]   config_channel,
  output logic         corr_valid,
  output logic [1:0]   corr_part,
  output logic [71:0]  corr_cmd,
  input  logic         corr_ready,
  input  logic         bus_req,
  input  logic         bus_write,
  input  logic [15:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,
  output logic         bus_err
);

  localparam int          QUEUE_DEPTH   = 16;
  localparam logic [31:0] TARGET_OFFSET = 32'd65472;
  localparam logic [31:0] MAX_AGE       = 32'd65472;
  localparam logic [32:0] SAMPLE_PERIOD = 33'd33587;
  localparam logic [4:0]  LAST_STEP     = 5'd20;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    COMPUTE,
    SEND
  } state_t;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_TIME,
    OP_ACCEL_X,
    OP_ACCEL_Y,
    OP_ACCEL_Z,
    OP_VELOCITY_X,
    OP_VELOCITY_Y,
    OP_VELOCITY_Z,
    OP_ACCEL_GAIN,
    OP_LOS_X,
    OP_LOS_Y,
    OP_LOS_Z,
    OP_PHASE_GAIN
  } operation_t;

  // registers
  logic [15:0]  proj_kv;
  logic [15:0]  proj_ka;
  logic [31:0]  corr_sent;
  logic [31:0]  corr_skipped;

  // report queue
  logic [43:0]  queue_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_stale;
  logic [3:0]   queue_head;
  logic [3:0]   queue_tail;
  logic [4:0]   queue_used;
  logic         queue_push;
  logic         queue_pop;
  logic         report_skip;
  logic         report_borrow;
  logic [1:0]   report_time_high;
  logic [43:0]  head_entry;
  logic [15:0]  head_time_high;
  logic [1:0]   head_time_lag;
  logic [31:0]  head_time;

  // job
  state_t       state;
  logic [5:0]   job_channel;
  logic [3:0]   job_tag;
  logic         job_stale;
  logic         push_stale;
  logic [15:0]  target_epoch;
  logic [31:0]  target_time;
  logic         job_skip;

  // record search
  logic [9:0]   search_left;
  logic [9:0]   search_left_next;
  logic [9:0]   count_seen;
  logic         count_dropped;
  logic         rec_grant;
  logic [2:0]   reads_out;
  logic         search_stop;
  logic         search_found;
  logic         search_end;
  logic [31:0]  record_age;
  logic         record_later;
  logic         record_usable;
  logic         record_check;

  // prediction
  logic [15:0]  delta_time;
  logic [31:0]  velocity_x;
  logic [31:0]  velocity_y;
  logic [31:0]  velocity_z;
  logic [15:0]  accel_x;
  logic [15:0]  accel_y;
  logic [15:0]  accel_z;

  // line of sight
  logic         los_proj_issue;
  logic [1:0]   los_proj_word;
  logic         los_bus_issue;
  logic         los_req;
  logic         los_write;
  logic [7:0]   los_addr;
  logic [31:0]  los_wdata;
  logic [31:0]  los_rdata;
  logic         los_rvalid;
  logic [2:0]   los_bus_read;
  logic         los_bus_pending;
  logic         los_bus_write;
  logic [7:0]   los_bus_addr;

  // arithmetic
  logic [4:0]   step;
  operation_t   operation;
  logic [16:0]  operand_a;
  logic [32:0]  operand_b;
  operation_t   mul_op;
  logic signed [16:0] mul_a;
  logic [32:0]  mul_b;
  logic signed [10:0] mul_b_high;
  logic signed [11:0] mul_b_middle;
  logic signed [11:0] mul_b_low;
  operation_t   partial_op;
  logic signed [27:0] partial_high;
  logic signed [28:0] partial_middle;
  logic signed [28:0] partial_low;
  operation_t   product_op;
  logic signed [49:0] product;
  logic [31:0]  time_scale;
  logic [32:0]  accel_sum;
  logic [39:0]  los_sum;
  logic [31:0]  accel_los;
  logic [31:0]  velocity_los;
  logic [15:0]  aiding_phase;
  logic [23:0]  aiding_accel;

  // report arrival
  // only the low two bits of the upper time half are queued. A report waits
  // far less than 65536 samples, so they select the upper half at the pop.
  assign report_borrow    = epoch_data[15:0] > time_now[15:0];
  assign report_time_high = time_now[17:16] - {1'b0, report_borrow};
  assign queue_push       = epoch_valid && epoch_data[29] && ((queue_used != 5'(QUEUE_DEPTH)) || queue_pop);
  assign report_skip      = epoch_valid && !queue_push;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_tail] <= {epoch_data[55:30], report_time_high, epoch_data[15:0]};
    end
  end

  // configuration writes seen on the command bus
  // a report queued or in work when its channel is configured again gives a
  // correction marked stale, which the partition discards as it arrives. The
  // 4-bit tag alone would let a correction through once sixteen writes have
  // stepped it back to its own value.
  assign push_stale = config_seen && (config_channel == epoch_data[55:50]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_stale <= '0;
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (queue_push && (queue_tail == 4'(e))) begin
          queue_stale[e] <= push_stale;
        end else if (config_seen && (config_channel == queue_entry[e][43:38])) begin
          queue_stale[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_used <= 5'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 4'd1;
      end
      queue_used <= queue_used + 5'(queue_push) - 5'(queue_pop);
    end
  end

  // time extension at the pop
  assign head_entry     = queue_entry[queue_head];
  assign head_time_lag  = time_now[17:16] - head_entry[17:16];
  assign head_time_high = time_now[31:16] - {14'd0, head_time_lag};
  assign head_time      = {head_time_high, head_entry[15:0]};

  // job control
  assign queue_pop = (state == IDLE) && (queue_used != 5'd0) && (reads_out == 3'd0);

  assign rec_grant     = rec_req && rec_ready;
  assign count_dropped = rec_count < count_seen;

  assign record_age    = target_time - rec_rdata[63:32];
  assign record_later  = record_age[31] && (record_age[30:0] != 31'd0);
  assign record_usable = record_age <= MAX_AGE;
  assign record_check  = (state == SEARCH) && !search_stop && rec_rvalid && !rec_stale;

  assign search_end = (state == SEARCH) && !search_stop && (search_left == 10'd0) && (reads_out == 3'd0) && !rec_req;
  assign job_skip   = search_end || ((state == SEARCH) && search_stop && !search_found);

  // a slot that the buffer gives up for a new record is always the oldest
  // unread one, so it comes off the records still to be searched
  always_comb begin
    search_left_next = search_left;
    if (rec_grant) begin
      search_left_next = search_left_next - 10'd1;
    end
    if (count_dropped && (search_left_next != 10'd0)) begin
      search_left_next = search_left_next - 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      rec_req      <= 1'b0;
      rec_index    <= 9'd0;
      search_left  <= 10'd0;
      search_stop  <= 1'b0;
      search_found <= 1'b0;
      count_seen   <= 10'd0;
      reads_out    <= 3'd0;
      step         <= 5'd0;
    end else begin
      count_seen <= rec_count;
      reads_out  <= reads_out + 3'(rec_grant) - 3'(rec_rvalid);
      rec_req    <= 1'b0;
      case (state)
        IDLE: begin
          if (queue_pop) begin
            state        <= SEARCH;
            rec_req      <= rec_count != 10'd0;
            rec_index    <= rec_newest;
            search_left  <= rec_count;
            search_stop  <= 1'b0;
            search_found <= 1'b0;
          end
        end
        SEARCH: begin
          search_left <= search_left_next;
          if (rec_grant) begin
            rec_index <= rec_index - 9'd1;
          end
          if (record_check && !record_later) begin
            search_stop  <= 1'b1;
            search_found <= record_usable;
          end
          rec_req <= !search_stop && !(record_check && !record_later) && (search_left_next != 10'd0);
          if (job_skip) begin
            state <= IDLE;
          end else if (search_found) begin
            state <= COMPUTE;
            step  <= 5'd0;
          end
        end
        COMPUTE: begin
          step <= step + 5'd1;
          if (step == LAST_STEP) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (corr_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_stale <= 1'b0;
    end else if (queue_pop) begin
      job_stale <= queue_stale[queue_head] || (config_seen && (config_channel == head_entry[43:38]));
    end else if (config_seen && (config_channel == job_channel)) begin
      job_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      job_channel  <= head_entry[43:38];
      job_tag      <= head_entry[37:34];
      target_epoch <= head_entry[33:18] + 16'd2;
      target_time  <= head_time + TARGET_OFFSET;
    end
  end

  // prediction at the found record
  always_ff @(posedge clk) begin
    if (record_check && !record_later) begin
      delta_time <= record_age[15:0];
      velocity_x <= rec_rdata[31:0];
      velocity_y <= rec_rdata[127:96];
      velocity_z <= rec_rdata[95:64];
      accel_x    <= rec_rdata[191:176];
      accel_y    <= rec_rdata[175:160];
      accel_z    <= rec_rdata[159:144];
    end else if (product_op == OP_VELOCITY_X) begin
      velocity_x <= velocity_x + 32'(signed'(product[49:40]));
    end else if (product_op == OP_VELOCITY_Y) begin
      velocity_y <= velocity_y + 32'(signed'(product[49:40]));
    end else if (product_op == OP_VELOCITY_Z) begin
      velocity_z <= velocity_z + 32'(signed'(product[49:40]));
    end
  end

  // line-of-sight port
  // the projection reads each table word three steps before the step that
  // uses it, straight from the memory's output register. A bus read issued in
  // between returns after that step, so it can take any cycle the projection
  // leaves free.
  always_comb begin
    los_proj_issue = 1'b0;
    los_proj_word  = 2'd0;
    if (state == COMPUTE) begin
      case (step)
        5'd0, 5'd7: begin
          los_proj_issue = 1'b1;
          los_proj_word  = 2'd0;
        end
        5'd1, 5'd8: begin
          los_proj_issue = 1'b1;
          los_proj_word  = 2'd1;
        end
        5'd2, 5'd9: begin
          los_proj_issue = 1'b1;
          los_proj_word  = 2'd2;
        end
        5'd13: begin
          los_proj_issue = 1'b1;
          los_proj_word  = 2'd3;
        end
        default: begin
          los_proj_issue = 1'b0;
        end
      endcase
    end
  end

  assign los_bus_issue = los_bus_pending && !los_proj_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      los_req      <= 1'b0;
      los_write    <= 1'b0;
      los_bus_read <= 3'd0;
    end else begin
      los_req      <= los_proj_issue || los_bus_issue;
      los_write    <= los_bus_issue && los_bus_write;
      los_bus_read <= {los_bus_read[1:0], los_bus_issue && !los_bus_write};
    end
  end

  always_ff @(posedge clk) begin
    if (los_proj_issue) begin
      los_addr <= {job_channel, los_proj_word};
    end else if (los_bus_issue) begin
      los_addr <= los_bus_addr;
    end
  end

  trk_sram_256x32 u_los (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (los_req),
    .write  (los_write),
    .addr   (los_addr),
    .wdata  (los_wdata),
    .rdata  (los_rdata),
    .rvalid (los_rvalid)
  );

  // multiplier schedule
  // an operation issued at step s has its result in the destination
  // register for step s + 4, which sets the gaps below
  assign accel_los    = 32'(signed'(accel_sum[32:15]));
  assign velocity_los = 32'(signed'(los_sum[39:15])) - los_rdata;

  always_comb begin
    operation = OP_NONE;
    operand_a = 17'd0;
    operand_b = 33'd0;
    if (state == COMPUTE) begin
      case (step)
        5'd2: begin
          operation = OP_TIME;
          operand_a = {1'b0, delta_time};
          operand_b = SAMPLE_PERIOD;
        end
        5'd3: begin
          operation = OP_ACCEL_X;
          operand_a = 17'(signed'(los_rdata[15:0]));
          operand_b = 33'(signed'(accel_x));
        end
        5'd4: begin
          operation = OP_ACCEL_Y;
          operand_a = 17'(signed'(los_rdata[15:0]));
          operand_b = 33'(signed'(accel_y));
        end
        5'd5: begin
          operation = OP_ACCEL_Z;
          operand_a = 17'(signed'(los_rdata[15:0]));
          operand_b = 33'(signed'(accel_z));
        end
        5'd6: begin
          operation = OP_VELOCITY_X;
          operand_a = 17'(signed'(accel_x));
          operand_b = {1'b0, time_scale};
        end
        5'd7: begin
          operation = OP_VELOCITY_Y;
          operand_a = 17'(signed'(accel_y));
          operand_b = {1'b0, time_scale};
        end
        5'd8: begin
          operation = OP_VELOCITY_Z;
          operand_a = 17'(signed'(accel_z));
          operand_b = {1'b0, time_scale};
        end
        5'd9: begin
          operation = OP_ACCEL_GAIN;
          operand_a = {1'b0, proj_ka};
          operand_b = 33'(signed'(accel_los));
        end
        5'd10: begin
          operation = OP_LOS_X;
          operand_a = 17'(signed'(los_rdata[15:0]));
          operand_b = 33'(signed'(velocity_x));
        end
        5'd11: begin
          operation = OP_LOS_Y;
          operand_a = 17'(signed'(los_rdata[15:0]));
          operand_b = 33'(signed'(velocity_y));
        end
        5'd12: begin
          operation = OP_LOS_Z;
          operand_a = 17'(signed'(los_rdata[15:0]));
          operand_b = 33'(signed'(velocity_z));
        end
        5'd16: begin
          operation = OP_PHASE_GAIN;
          operand_a = {1'b0, proj_kv};
          operand_b = 33'(signed'(velocity_los));
        end
        default: begin
          operation = OP_NONE;
        end
      endcase
    end
  end

  // shared multiplier, 17 x 33 bits signed in two stages
  assign mul_b_high   = mul_b[32:22];
  assign mul_b_middle = {1'b0, mul_b[21:11]};
  assign mul_b_low    = {1'b0, mul_b[10:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_op     <= OP_NONE;
      partial_op <= OP_NONE;
      product_op <= OP_NONE;
    end else begin
      mul_op     <= operation;
      partial_op <= mul_op;
      product_op <= partial_op;
    end
  end

  always_ff @(posedge clk) begin
    mul_a          <= operand_a;
    mul_b          <= operand_b;
    partial_high   <= mul_a * mul_b_high;
    partial_middle <= mul_a * mul_b_middle;
    partial_low    <= mul_a * mul_b_low;
    product        <= (50'(partial_high) <<< 22) + (50'(partial_middle) <<< 11) + 50'(partial_low);
  end

  // results
  always_ff @(posedge clk) begin
    case (product_op)
      OP_TIME: begin
        time_scale <= product[31:0];
      end
      OP_ACCEL_X: begin
        accel_sum <= product[32:0];
      end
      OP_ACCEL_Y, OP_ACCEL_Z: begin
        accel_sum <= accel_sum + product[32:0];
      end
      OP_LOS_X: begin
        los_sum <= product[39:0];
      end
      OP_LOS_Y, OP_LOS_Z: begin
        los_sum <= los_sum + product[39:0];
      end
      OP_ACCEL_GAIN: begin
        if (product[49:31] == {19{product[49]}}) begin
          aiding_accel <= product[31:8];
        end else begin
          aiding_accel <= {product[49], {23{!product[49]}}};
        end
      end
      OP_PHASE_GAIN: begin
        aiding_phase <= product[31:16];
      end
      default: begin
      end
    endcase
  end

  // correction out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
    end else if ((state == COMPUTE) && (step == LAST_STEP)) begin
      corr_valid <= 1'b1;
    end else if (corr_ready) begin
      corr_valid <= 1'b0;
    end
  end

  // job and result registers hold still until the command is taken
  assign corr_part = job_channel[5:4];
  assign corr_cmd  = {4'd3, job_channel[3:0], job_tag, target_epoch, aiding_phase, aiding_accel, 3'd0, job_stale};

  // counters and registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_sent    <= 32'd0;
      corr_skipped <= 32'd0;
    end else begin
      if (corr_valid && corr_ready) begin
        corr_sent <= corr_sent + 32'd1;
      end
      corr_skipped <= corr_skipped + 32'(report_skip) + 32'(job_skip);
    end
  end

  // register bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proj_kv         <= 16'd0;
      proj_ka         <= 16'd0;
      bus_ack         <= 1'b0;
      bus_err         <= 1'b0;
      bus_rdata       <= 32'd0;
      los_bus_pending <= 1'b0;
    end else begin
      bus_ack <= (los_bus_issue && los_bus_write) || (los_rvalid && los_bus_read[2]);
      if (los_bus_issue) begin
        los_bus_pending <= 1'b0;
      end
      if (los_rvalid && los_bus_read[2]) begin
        bus_rdata <= los_rdata;
      end
      if (bus_req) begin
        bus_err   <= 1'b0;
        bus_rdata <= 32'd0;
        if ((bus_addr[15:10] == 6'b000100) && (bus_addr[1:0] == 2'b00)) begin
          los_bus_pending <= 1'b1;
        end else begin
          bus_ack <= 1'b1;
          case (bus_addr)
            16'h0010: begin
              if (bus_write) begin
                proj_kv <= bus_wdata[15:0];
              end else begin
                bus_rdata <= {16'd0, proj_kv};
              end
            end
            16'h0014: begin
              if (bus_write) begin
                proj_ka <= bus_wdata[15:0];
              end else begin
                bus_rdata <= {16'd0, proj_ka};
              end
            end
            16'h0024: begin
              if (!bus_write) begin
                bus_rdata <= corr_sent;
              end
            end
            16'h0028: begin
              if (!bus_write) begin
                bus_rdata <= corr_skipped;
              end
            end
            default: begin
              bus_err <= 1'b1;
            end
          endcase
        end
      end
    end
  end

  // reserved upper halves of the unit vector words are stored as zero. The
  // projection only reads the table, so bus data can wait at the memory port.
  always_ff @(posedge clk) begin
    if (bus_req) begin
      los_bus_write <= bus_write;
      los_bus_addr  <= bus_addr[9:2];
      los_wdata     <= (bus_addr[3:2] == 2'd3) ? bus_wdata : {16'd0, bus_wdata[15:0]};
    end
  end

  queue_no_overrun : assert property (@(posedge clk) disable iff (!rst_n)
    queue_used <= 5'(QUEUE_DEPTH));

  reads_balanced : assert property (@(posedge clk) disable iff (!rst_n)
    rec_rvalid |-> (reads_out != 3'd0));

endmodule
