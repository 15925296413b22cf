module trk_pred_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  pred_data,
  input  logic         pred_last,
  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic         rec_req,
  input  logic [8:0]   rec_index,
  output logic         rec_ready,
  output logic [8:0]   rec_newest,
  output logic [9:0]   rec_count,
  output logic         rec_rvalid,
  output logic         rec_stale,
  output logic [191:0] rec_rdata,
  input  logic         bus_req,
  input  logic         bus_write,
  input  logic [15:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,
  output logic         bus_err
);

  typedef enum logic [1:0] {
    BEAT0,
    BEAT1,
    BEAT2,
    DISCARD
  } frame_t;

  frame_t       frame;
  frame_t       frame_next;
  logic         beat_valid;
  logic         beat_last;
  logic [63:0]  beat_data;
  logic [2:0]   beat_write;
  logic         beat_error;
  logic         record_done;
  logic         slot_reused;
  logic [8:0]   write_index;
  logic         read_grant;
  logic [2:0]   read_pending;
  logic [2:0]   read_accept;
  logic [8:0]   read_index;
  logic         read_torn;
  logic         read_torn_now;
  logic         read_last;
  logic [2:0]   read_done;
  logic [2:0]   read_stale;
  logic         reuse_held;
  logic [8:0]   reuse_index;
  logic [15:0]  framing_errors;
  logic [31:0]  record_total;

  logic [2:0]   mem_req;
  logic [2:0]   port_req;
  logic [8:0]   port_addr [3];
  logic [8:0]   mem_addr [3];
  logic [63:0]  mem_wdata [3];
  logic [2:0]   mem_ready;
  logic [63:0]  mem_rdata [3];
  logic [2:0]   mem_rvalid;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      pred_ready <= 1'b1;
      beat_valid <= pred_valid && pred_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= pred_data;
    beat_last <= pred_last;
  end

  // record framing
  // a beat is written only in its own place, and beat 2 only with pred_last,
  // so two writes to one memory are always at least two cycles apart
  always_comb begin
    frame_next = frame;
    beat_write = 3'b000;
    beat_error = 1'b0;
    if (beat_valid) begin
      case (frame)
        BEAT0: begin
          beat_write[0] = !beat_last;
          beat_error    = beat_last;
          frame_next    = beat_last ? BEAT0 : BEAT1;
        end
        BEAT1: begin
          beat_write[1] = !beat_last;
          beat_error    = beat_last;
          frame_next    = beat_last ? BEAT0 : BEAT2;
        end
        BEAT2: begin
          beat_write[2] = beat_last;
          beat_error    = !beat_last;
          frame_next    = beat_last ? BEAT0 : DISCARD;
        end
        default: begin
          frame_next = beat_last ? BEAT0 : DISCARD;
        end
      endcase
    end
  end

  assign record_done = beat_write[2];
  assign write_index = rec_newest + 9'd1;

  // beat 0 of a record lands on the oldest slot once the ring is full, so
  // that record leaves the count before its first word is overwritten
  assign slot_reused = beat_write[0] && (rec_count == 10'd512);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame          <= BEAT0;
      rec_newest     <= 9'h1ff;
      rec_count      <= 10'd0;
      framing_errors <= 16'd0;
      record_total   <= 32'd0;
    end else begin
      frame <= frame_next;
      if (record_done) begin
        rec_newest   <= write_index;
        rec_count    <= rec_count + 10'd1;
        record_total <= record_total + 32'd1;
      end
      if (slot_reused) begin
        rec_count <= rec_count - 10'd1;
      end
      if (beat_error && (framing_errors != 16'hffff)) begin
        framing_errors <= framing_errors + 16'd1;
      end
    end
  end

  // memory requests
  // a record read goes to each memory in the first cycle that the memory is
  // free and has no write waiting, so a write waits for a read by one cycle
  // at most and the stream never stalls. The three reads can fall in
  // different cycles, and the record comes out when the last one is back.
  // A slot that is being given up for a new record is not read, since the
  // projection learns of the loss two cycles later.
  assign rec_ready  = (read_pending == 3'b000) &&
                      !(slot_reused && (rec_index == write_index)) &&
                      !(reuse_held && (rec_index == reuse_index));
  assign read_grant = rec_req && rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= 3'b000;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (beat_write[k]) begin
          mem_req[k] <= 1'b1;
        end else if (mem_ready[k]) begin
          mem_req[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (beat_write[k]) begin
        mem_addr[k]  <= write_index;
        mem_wdata[k] <= beat_data;
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_port
    assign read_accept[k] = read_pending[k] && !mem_req[k] && mem_ready[k];
    assign port_req[k]    = mem_req[k] || read_pending[k];
    assign port_addr[k]   = mem_req[k] ? mem_addr[k] : read_index;
  end

  // a new record that takes the slot before every read has been issued
  // makes the read stale, and the projection drops it
  assign read_last     = (read_pending != 3'b000) && ((read_pending & ~read_accept) == 3'b000);
  assign read_torn_now = (read_pending & ~read_accept) != 3'b000 && slot_reused && (write_index == read_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 3'b000;
      read_torn    <= 1'b0;
      read_done    <= 3'b000;
      read_stale   <= 3'b000;
      reuse_held   <= 1'b0;
    end else begin
      read_pending <= (read_pending & ~read_accept) | {3{read_grant}};
      if (read_grant) begin
        read_torn <= 1'b0;
      end else if (read_torn_now) begin
        read_torn <= 1'b1;
      end
      read_done  <= {read_done[1:0], read_last};
      read_stale <= {read_stale[1:0], read_torn || read_torn_now};
      reuse_held <= slot_reused;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_index <= rec_index;
    end
    if (slot_reused) begin
      reuse_index <= write_index;
    end
  end

  trk_sram_512x64 u_sram0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (port_req[0]),
    .write  (mem_req[0]),
    .addr   (port_addr[0]),
    .wdata  (mem_wdata[0]),
    .wmask  ({64{1'b1}}),
    .ready  (mem_ready[0]),
    .rdata  (mem_rdata[0]),
    .rvalid (mem_rvalid[0])
  );

  trk_sram_512x64 u_sram1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (port_req[1]),
    .write  (mem_req[1]),
    .addr   (port_addr[1]),
    .wdata  (mem_wdata[1]),
    .wmask  ({64{1'b1}}),
    .ready  (mem_ready[1]),
    .rdata  (mem_rdata[1]),
    .rvalid (mem_rvalid[1])
  );

  trk_sram_512x64 u_sram2 (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (port_req[2]),
    .write  (mem_req[2]),
    .addr   (port_addr[2]),
    .wdata  (mem_wdata[2]),
    .wmask  ({64{1'b1}}),
    .ready  (mem_ready[2]),
    .rdata  (mem_rdata[2]),
    .rvalid (mem_rvalid[2])
  );

  // each memory's output register holds its word until that memory's next
  // read, which is issued only after this record's last read
  assign rec_rvalid = read_done[2];
  assign rec_stale  = read_stale[2];
  assign rec_rdata  = {mem_rdata[2], mem_rdata[1], mem_rdata[0]};

  // register bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ack   <= 1'b0;
      bus_err   <= 1'b0;
      bus_rdata <= 32'd0;
    end else begin
      bus_ack <= bus_req;
      if (bus_req) begin
        bus_err   <= 1'b0;
        bus_rdata <= 32'd0;
        if (bus_addr == 16'h0018) begin
          if (!bus_write) begin
            bus_rdata <= {16'd0, framing_errors};
          end
        end else if (bus_addr == 16'h0020) begin
          if (!bus_write) begin
            bus_rdata <= record_total;
          end
        end else begin
          bus_err <= 1'b1;
        end
      end
    end
  end

  write_slot_free : assert property (@(posedge clk) disable iff (!rst_n)
    (beat_write != 3'b000) |-> ((mem_req & ~mem_ready & beat_write) == 3'b000));

  count_below_ring : assert property (@(posedge clk) disable iff (!rst_n)
    record_done |-> (rec_count != 10'd512));

endmodule
