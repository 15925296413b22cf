module trk_part_ctrl #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        test_run,
  input  logic [3:0]  test_slot,

  // command port
  input  logic [71:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,

  // result port
  output logic [63:0] res_data,
  output logic        res_last,
  output logic        res_valid,
  input  logic        res_ready,

  // channel commands to the loop unit
  output logic        command_valid,
  output logic [3:0]  command_op,
  output logic [3:0]  command_slot,
  output logic [7:0]  command_register,
  output logic [63:0] command_word,
  input  logic        command_done,
  input  logic [31:0] read_data,

  // partition registers
  output logic [47:0] staged_carrier_rate,
  output logic [23:0] staged_carrier_accel,
  output logic [13:0] staged_start_chip,
  output logic [15:0] staged_start_fraction,
  output logic [15:0] gain_k1,
  output logic [15:0] gain_k2,
  output logic [15:0] gain_k3,
  output logic [15:0] gain_kd,
  input  logic        overrun,

  // records from the loop unit
  output logic [4:0]  result_free,
  input  logic        result_hold,
  input  logic        result_write,
  input  logic [63:0] result_data,
  input  logic        result_last,
  input  logic        result_drop
);

  localparam int SLOTS = LANES * 4;

  localparam logic [3:0] OP_WRITE   = 4'd1;
  localparam logic [3:0] OP_READ    = 4'd2;
  localparam logic [3:0] OP_CORRECT = 4'd3;

  localparam logic [7:0] REG_CONFIG     = 8'h00;
  localparam logic [7:0] REG_CODE_INIT  = 8'h01;
  localparam logic [7:0] REG_RATE_LOW   = 8'h02;
  localparam logic [7:0] REG_RATE_HIGH  = 8'h03;
  localparam logic [7:0] REG_ACCEL      = 8'h04;
  localparam logic [7:0] REG_CODE_RATE  = 8'h05;
  localparam logic [7:0] REG_CODE_START = 8'h06;
  localparam logic [7:0] REG_SECONDARY0 = 8'h08;
  localparam logic [7:0] REG_SECONDARY3 = 8'h0B;
  localparam logic [7:0] REG_STATUS     = 8'h10;
  localparam logic [7:0] REG_QUEUE      = 8'h11;
  localparam logic [7:0] REG_HISTORY    = 8'h20;
  localparam logic [7:0] REG_K1         = 8'h40;
  localparam logic [7:0] REG_K2         = 8'h41;
  localparam logic [7:0] REG_K3         = 8'h42;
  localparam logic [7:0] REG_KD         = 8'h43;
  localparam logic [7:0] REG_OVERRUNS   = 8'h44;
  localparam logic [7:0] REG_DROPS      = 8'h45;

  localparam logic [7:0] TYPE_READ = 8'd3;

  typedef enum logic [1:0] {
    CONTROL_IDLE,
    CONTROL_DECODE,
    CONTROL_LOOP,
    CONTROL_RESPOND
  } control_state_t;

  control_state_t control_state;
  logic [71:0]    command;
  logic [31:0]    rate_low;
  logic [15:0]    rate_high;
  logic [15:0]    overruns;
  logic [15:0]    result_drops;
  logic [31:0]    response_data;
  logic           response_error;

  // command fields
  logic [3:0] op;
  logic [3:0] slot;
  logic [7:0] register_index;
  logic [31:0] write_data;
  logic       slot_built;
  logic       is_write;
  logic       is_read;
  logic       is_correct;
  logic       loop_write;
  logic       loop_read;
  logic       local_read;
  logic       forward;
  logic [31:0] local_data;

  assign op             = command[71:68];
  assign slot           = command[67:64];
  assign register_index = command[63:56];
  assign write_data     = command[31:0];
  assign slot_built     = {1'b0, slot} < 5'(SLOTS);
  assign is_write       = op == OP_WRITE;
  assign is_read        = op == OP_READ;
  assign is_correct     = op == OP_CORRECT;

  assign loop_write = register_index == REG_CONFIG || register_index == REG_CODE_INIT ||
                      register_index == REG_RATE_HIGH || register_index == REG_ACCEL ||
                      register_index == REG_CODE_RATE ||
                      (register_index >= REG_SECONDARY0 && register_index <= REG_SECONDARY3);
  assign loop_read  = register_index == REG_CONFIG || register_index == REG_CODE_INIT ||
                      register_index == REG_CODE_RATE ||
                      (register_index >= REG_SECONDARY0 && register_index <= REG_SECONDARY3) ||
                      register_index == REG_STATUS || register_index == REG_QUEUE || register_index == REG_HISTORY;
  assign forward    = slot_built && ((is_write && loop_write) || (is_read && loop_read) || is_correct);

  always_comb begin
    local_read = 1'b1;
    local_data = 32'd0;
    case (register_index)
      REG_K1:         local_data = {16'd0, gain_k1};
      REG_K2:         local_data = {16'd0, gain_k2};
      REG_K3:         local_data = {16'd0, gain_k3};
      REG_KD:         local_data = {16'd0, gain_kd};
      REG_OVERRUNS:   local_data = {16'd0, overruns};
      REG_DROPS:      local_data = {16'd0, result_drops};
      REG_RATE_LOW:   local_data = rate_low;
      REG_RATE_HIGH:  local_data = {16'd0, rate_high};
      REG_ACCEL:      local_data = {8'd0, staged_carrier_accel};
      REG_CODE_START: local_data = {staged_start_fraction, 2'b00, staged_start_chip};
      default:        local_read = 1'b0;
    endcase
    if (register_index < REG_K1 && !slot_built) begin
      local_read = 1'b0;
    end
  end

  assign command_valid    = control_state == CONTROL_LOOP;
  assign command_op       = op;
  assign command_slot     = slot;
  assign command_register = register_index;
  assign command_word     = command[63:0];

  assign staged_carrier_rate = {rate_high, rate_low};

  // command port and sequencing
  logic accept;
  logic respond;
  logic finish;

  assign accept  = cmd_valid && cmd_ready;
  assign respond = control_state == CONTROL_RESPOND && result_free != 5'd0 && !result_hold;

  always_comb begin
    finish = 1'b0;
    case (control_state)
      CONTROL_DECODE: finish = !forward && !is_read;
      CONTROL_LOOP:   finish = command_done && !is_read;
      CONTROL_RESPOND: finish = respond;
      default:        finish = 1'b0;
    endcase
  end

  // the loop unit's array test reads by the command's slot field
  logic test_select;

  assign test_select = test_mode && test_run;

  always_ff @(posedge clk) begin
    if (accept) begin
      command <= cmd_data;
    end
    if (test_select) begin
      command[67:64] <= test_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_state <= CONTROL_IDLE;
      cmd_ready     <= 1'b0;
    end else begin
      case (control_state)
        CONTROL_IDLE: begin
          if (accept) begin
            control_state <= CONTROL_DECODE;
          end
        end
        CONTROL_DECODE: begin
          if (forward) begin
            control_state <= CONTROL_LOOP;
          end else if (is_read) begin
            control_state <= CONTROL_RESPOND;
          end else begin
            control_state <= CONTROL_IDLE;
          end
        end
        CONTROL_LOOP: begin
          if (command_done) begin
            control_state <= is_read ? CONTROL_RESPOND : CONTROL_IDLE;
          end
        end
        default: begin
          if (respond) begin
            control_state <= CONTROL_IDLE;
          end
        end
      endcase
      cmd_ready <= (control_state == CONTROL_IDLE && !accept) || finish;
    end
  end

  // read response
  always_ff @(posedge clk) begin
    if (control_state == CONTROL_DECODE) begin
      response_data  <= local_data;
      response_error <= !local_read && !forward;
    end else if (control_state == CONTROL_LOOP && command_done) begin
      response_data  <= read_data;
      response_error <= 1'b0;
    end
  end

  // partition registers and staging registers
  logic register_write;

  assign register_write = control_state == CONTROL_DECODE && is_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_k1               <= 16'd0;
      gain_k2               <= 16'd0;
      gain_k3               <= 16'd0;
      gain_kd               <= 16'd0;
      rate_low              <= 32'd0;
      rate_high             <= 16'd0;
      staged_carrier_accel  <= 24'd0;
      staged_start_chip     <= 14'd0;
      staged_start_fraction <= 16'd0;
    end else if (register_write) begin
      case (register_index)
        REG_K1: gain_k1 <= write_data[15:0];
        REG_K2: gain_k2 <= write_data[15:0];
        REG_K3: gain_k3 <= write_data[15:0];
        REG_KD: gain_kd <= write_data[15:0];
        REG_RATE_LOW: begin
          if (slot_built) begin
            rate_low <= write_data;
          end
        end
        REG_RATE_HIGH: begin
          if (slot_built) begin
            rate_high <= write_data[15:0];
          end
        end
        REG_ACCEL: begin
          if (slot_built) begin
            staged_carrier_accel <= write_data[23:0];
          end
        end
        REG_CODE_START: begin
          if (slot_built) begin
            staged_start_chip     <= write_data[13:0];
            staged_start_fraction <= write_data[31:16];
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overruns     <= 16'd0;
      result_drops <= 16'd0;
    end else begin
      if (overrun && overruns != 16'hFFFF) begin
        overruns <= overruns + 16'd1;
      end
      if (result_drop && result_drops != 16'hFFFF) begin
        result_drops <= result_drops + 16'd1;
      end
    end
  end

  // result buffer, 16 beats including the output register
  // with res_valid low the buffer holds one beat at most, so 15 entries are enough
  logic [14:0][64:0] buffer;
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic [4:0]        buffer_count;
  logic              buffer_write;
  logic [64:0]       buffer_input;
  logic [64:0]       buffer_hold;
  logic [14:0]       buffer_enable;
  logic              output_load;
  logic              gates_open;

  assign buffer_write = result_write || respond;
  assign buffer_input = result_write ? {result_last, result_data} : {1'b1, TYPE_READ, command[55:48], 15'd0, response_error, response_data};
  assign output_load  = buffer_count != 5'd0 && (!res_valid || res_ready);
  assign result_free  = 5'd16 - buffer_count - 5'(res_valid);
  assign gates_open   = scan_en || !rst_n;

  // the records' beats change at every edge, so a beat waits a cycle in buffer_hold while
  // its latch entry is open
  logic       march_write;
  logic [3:0] march_entry;
  logic       march_value;
  logic       march_ones;
  logic       march_error;
  logic [3:0] march_entry_next;

  always_ff @(posedge clk) begin
    buffer_hold <= test_select ? {65{march_value}} : buffer_input;
  end

  for (genvar e = 0; e < 15; e++) begin : g_buffer_enable
    assign buffer_enable[e] = test_select ? march_write && march_entry == 4'(e) : buffer_write && write_pointer == 4'(e);
  end

  trk_state_rf #(
    .WIDTH (65),
    .DEPTH (15)
  ) u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (gates_open),
    .write_enable (buffer_enable),
    .write_data   (buffer_hold),
    .data         (buffer)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      buffer_count  <= 5'd0;
      res_valid     <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer == 4'd14 ? 4'd0 : write_pointer + 4'd1;
      end
      if (output_load) begin
        read_pointer <= read_pointer == 4'd14 ? 4'd0 : read_pointer + 4'd1;
      end
      if (test_select) begin
        read_pointer <= march_entry_next;
      end
      buffer_count  <= buffer_count + 5'(buffer_write) - 5'(output_load);
      if (output_load) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  logic [64:0] buffer_oldest;

  assign buffer_oldest = buffer[read_pointer];

  always_ff @(posedge clk) begin
    if (output_load) begin
      res_data <= buffer_oldest[63:0];
      res_last <= buffer_oldest[64];
    end
  end

  // array test
  assign march_error = march_ones ? !(&buffer_oldest) : |buffer_oldest;

  trk_array_test #(
    .ENTRIES      (15),
    .ADDRESS_BITS (4)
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

  no_double_write : assert property (@(posedge clk) disable iff (!rst_n) !(result_write && respond));

endmodule
