module trk_meas_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        test_run,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic [31:0] time_now,

  output logic [63:0] meas_data,
  output logic        meas_last,
  output logic        meas_valid,
  input  logic        meas_ready,

  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_err
);

  localparam int RECORDS = 4;
  localparam int BEATS   = 6;

  localparam logic [15:0] DROPS_ADDR = 16'h001C;

  logic [7:0]  sequence_number;
  logic [15:0] drops;
  logic        in_record;
  logic        keeping;
  logic [2:0]  in_beat;
  logic        first_beat;
  logic        room;
  logic        accept_record;
  logic        write_beat;
  logic [15:0] stamp;
  logic        stamp_wrapped;
  logic [63:0] write_data;

  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  read_beat;
  logic [2:0]  slots_used;
  logic [2:0]  slots_complete;
  logic        slot_allocated;
  logic        slot_written;
  logic        slot_released;
  logic        load_output;
  logic [63:0] read_word;

  logic                          gates_open;
  logic [RECORDS-1:0][BEATS-1:0] store_enable;
  logic [63:0]                   write_word;
  logic [BEATS-1:0][63:0]        store [RECORDS];

  // array test, record in the upper address bits and beat in the lower three
  logic                          test_select;
  logic                          march_write;
  logic                          march_value;
  logic                          march_ones;
  logic                          march_error;
  logic [4:0]                    march_entry;
  logic [4:0]                    march_entry_next;

  assign test_select = test_mode && test_run;

  // record framing at the input
  assign first_beat    = in_valid && !in_record;
  assign room          = slots_used != 3'(RECORDS);
  assign accept_record = first_beat && room;
  assign write_beat    = in_valid && (accept_record || (in_record && keeping));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      keeping   <= 1'b0;
      in_beat   <= 3'd0;
    end else if (in_valid) begin
      in_record <= !in_last;
      if (first_beat) begin
        keeping <= room;
      end
      in_beat <= in_last ? 3'd0 : in_beat + 3'd1;
    end
  end

  // sequence number and drop count, one per record offered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= 8'd0;
      drops           <= 16'd0;
    end else if (first_beat) begin
      sequence_number <= sequence_number + 8'd1;
      if (!room && drops != 16'hFFFF) begin
        drops <= drops + 16'd1;
      end
    end
  end

  // sample time to 32 bits: the latest time not after time_now with these low bits
  assign stamp         = in_data[47:32];
  assign stamp_wrapped = stamp > time_now[15:0];

  always_comb begin
    write_data = in_data;
    if (in_beat == 3'd0) begin
      write_data[63:56] = sequence_number;
    end
    if (in_beat == 3'd1) begin
      write_data[63:32] = {time_now[31:16] - {15'd0, stamp_wrapped}, stamp};
    end
  end

  // record store, a latch array with one entry per beat
  always_comb begin
    for (int slot = 0; slot < RECORDS; slot++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        if (test_select) begin
          store_enable[slot][beat] = march_write && march_entry == {2'(slot), 3'(beat)};
        end else begin
          store_enable[slot][beat] = write_beat && write_slot == 2'(slot) && in_beat == 3'(beat);
        end
      end
    end
  end

  // an entry opens in the cycle after its enable, when in_data and time_now have already
  // moved on, so the beat is held in a register for that cycle
  always_ff @(posedge clk) begin
    if (test_select) begin
      write_word <= {64{march_value}};
    end else if (write_beat) begin
      write_word <= write_data;
    end
  end

  // write gates open in shift and reset
  assign gates_open = scan_en || !rst_n;

  for (genvar slot = 0; slot < RECORDS; slot++) begin : g_record
    trk_state_rf #(
      .WIDTH (64),
      .DEPTH (BEATS)
    ) u_store (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (gates_open),
      .write_enable (store_enable[slot]),
      .write_data   (write_word),
      .data         (store[slot])
    );
  end

  assign slot_allocated = accept_record;
  assign slot_written   = write_beat && in_last;
  assign load_output    = slots_complete != 3'd0 && (!meas_valid || meas_ready);
  assign slot_released  = load_output && read_beat == 3'(BEATS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot     <= 2'd0;
      read_slot      <= 2'd0;
      read_beat      <= 3'd0;
      slots_used     <= 3'd0;
      slots_complete <= 3'd0;
    end else begin
      if (slot_written) begin
        write_slot <= write_slot + 2'd1;
      end
      if (load_output) begin
        if (slot_released) begin
          read_beat <= 3'd0;
          read_slot <= read_slot + 2'd1;
        end else begin
          read_beat <= read_beat + 3'd1;
        end
      end
      if (test_select) begin
        read_slot <= march_entry_next[4:3];
        read_beat <= march_entry_next[2:0];
      end
      slots_used     <= slots_used + {2'd0, slot_allocated} - {2'd0, slot_released};
      slots_complete <= slots_complete + {2'd0, slot_written} - {2'd0, slot_released};
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
      meas_last  <= 1'b0;
    end else if (!meas_valid || meas_ready) begin
      meas_valid <= slots_complete != 3'd0;
      meas_last  <= slot_released;
    end
  end

  always_comb begin
    case (read_beat)
      3'd0:    read_word = store[read_slot][0];
      3'd1:    read_word = store[read_slot][1];
      3'd2:    read_word = store[read_slot][2];
      3'd3:    read_word = store[read_slot][3];
      3'd4:    read_word = store[read_slot][4];
      default: read_word = store[read_slot][5];
    endcase
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      meas_data <= read_word;
    end
  end

  // beats 6 and 7 of a record are not stored, so their reads are not compared
  assign march_error = march_entry[2:0] < 3'(BEATS) && (march_ones ? !(&read_word) : |read_word);

  trk_array_test #(
    .ENTRIES      (32),
    .ADDRESS_BITS (5)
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

  // drop count on the register bus, writes ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ack <= 1'b0;
    end else begin
      bus_ack <= bus_req;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_req) begin
      bus_rdata <= {16'd0, drops};
      bus_err   <= bus_addr != DROPS_ADDR;
    end
  end

endmodule
