module trk_apb #(
  parameter int LANES = 1
) (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,

  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  output logic        proj_bus_req,
  input  logic        proj_bus_ack,
  input  logic [31:0] proj_bus_rdata,
  input  logic        proj_bus_err,
  output logic        pred_bus_req,
  input  logic        pred_bus_ack,
  input  logic [31:0] pred_bus_rdata,
  input  logic        pred_bus_err,
  output logic        meas_bus_req,
  input  logic        meas_bus_ack,
  input  logic [31:0] meas_bus_rdata,
  input  logic        meas_bus_err,

  output logic        cmd_valid,
  output logic [1:0]  cmd_part,
  output logic [71:0] cmd_data,
  input  logic        cmd_accept,

  input  logic        read_valid,
  input  logic [7:0]  read_tag,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID_VALUE = 32'h54524B31;

  localparam logic [1:0] TARGET_PROJ = 2'd0;
  localparam logic [1:0] TARGET_PRED = 2'd1;
  localparam logic [1:0] TARGET_MEAS = 2'd2;
  localparam logic [1:0] TARGET_PART = 2'd3;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  localparam logic [6:0] INDEX_HISTORY = 7'h20;

  typedef enum logic [1:0] {
    IDLE,
    BUS,
    COMMAND,
    READ
  } state_t;

  // pclk side
  logic        setup_seen;
  logic        setup_seen_before;
  logic        start;
  logic        pending;
  logic        req;
  logic        ack_seen;
  logic        clk_live_seen;
  logic [31:0] scratch;
  logic [6:0]  hist_sel;

  logic [3:0]  word;
  logic        aligned;
  logic        global_page;
  logic        local_hit;
  logic        proj_hit;
  logic        pred_hit;
  logic        meas_hit;
  logic        part_hit;
  logic [6:0]  channel_index;
  logic        channel_index_valid;
  logic        channel_slot_valid;
  logic        channel_hit;
  logic        remote_hit;
  logic [1:0]  target;
  logic [31:0] local_rdata;

  // held while req is high
  logic [15:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic [1:0]  req_target;
  logic [6:0]  req_history;

  // clk side
  logic        req_seen;
  logic        pclk_live;
  logic        clk_live;
  logic        idle_seen;
  logic        owned;
  logic        ack;
  logic        take;
  logic        finish;
  state_t      state;
  logic [15:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [1:0]  target_q;
  logic [6:0]  history_q;
  logic [7:0]  tag;
  logic        channel_q;
  logic [1:0]  command_part;
  logic [3:0]  command_slot;
  logic [7:0]  command_register;
  logic [6:0]  command_history;
  logic        bus_ack_any;
  logic [31:0] bus_rdata_selected;
  logic        bus_err_selected;
  logic        read_match;
  logic [31:0] resp_data;
  logic        resp_error;

  // address decode
  assign word                = apb_paddr[5:2];
  assign aligned             = apb_paddr[1:0] == 2'b00;
  assign global_page         = apb_paddr[15:6] == 10'h000;
  assign channel_index       = apb_paddr[8:2];
  assign channel_slot_valid  = {1'b0, apb_paddr[12:9]} < 5'(LANES * 4);

  always_comb begin
    local_hit = 1'b0;
    proj_hit  = 1'b0;
    pred_hit  = 1'b0;
    meas_hit  = 1'b0;
    if (global_page) begin
      case (word)
        4'h0, 4'h1, 4'h2, 4'h3: local_hit = 1'b1;
        4'h4, 4'h5, 4'h9, 4'hA: proj_hit  = 1'b1;
        4'h6, 4'h8:             pred_hit  = 1'b1;
        4'h7:                   meas_hit  = 1'b1;
        default:                ;
      endcase
    end
    if (apb_paddr[15:10] == 6'b000100) begin
      proj_hit = 1'b1;
    end
  end

  always_comb begin
    case (channel_index)
      7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h05, 7'h06: channel_index_valid = 1'b1;
      7'h08, 7'h09, 7'h0A, 7'h0B:                       channel_index_valid = 1'b1;
      7'h10, 7'h11, INDEX_HISTORY:                      channel_index_valid = 1'b1;
      default:                                          channel_index_valid = 1'b0;
    endcase
  end

  assign part_hit    = apb_paddr[15:7] == 9'h002 && apb_paddr[4:2] <= 3'd5;
  assign channel_hit = apb_paddr[15] && channel_slot_valid && channel_index_valid;
  assign remote_hit  = aligned && (proj_hit || pred_hit || meas_hit || part_hit || channel_hit);

  always_comb begin
    if (pred_hit) begin
      target = TARGET_PRED;
    end else if (meas_hit) begin
      target = TARGET_MEAS;
    end else if (proj_hit) begin
      target = TARGET_PROJ;
    end else begin
      target = TARGET_PART;
    end
  end

  always_comb begin
    case (word[1:0])
      2'd0:    local_rdata = ID_VALUE;
      2'd1:    local_rdata = {31'd0, !clk_live_seen};
      2'd2:    local_rdata = scratch;
      default: local_rdata = {25'd0, hist_sel};
    endcase
  end

  // a setup phase met while prst_n is still being released starts its transfer in the access
  // phase. Two edges of history are kept because the synchronizer holds the reset for two edges.
  assign start = apb_psel && !apb_pready && !pending && (!apb_penable || setup_seen || setup_seen_before);

  always_ff @(posedge pclk) begin
    setup_seen        <= apb_psel && !apb_penable;
    setup_seen_before <= setup_seen;
  end

  // pclk registers
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      scratch  <= 32'd0;
      hist_sel <= 7'd0;
    end else if (start && apb_pwrite && aligned && local_hit) begin
      if (word[1:0] == 2'd2) begin
        scratch <= apb_pwdata;
      end
      if (word[1:0] == 2'd3) begin
        hist_sel <= apb_pwdata[6:0];
      end
    end
  end

  // request data, kept through prst_n for a request that the clk side may still take
  always_ff @(posedge pclk) begin
    if (start && remote_hit) begin
      req_addr    <= apb_paddr;
      req_write   <= apb_pwrite;
      req_wdata   <= apb_pwdata;
      req_target  <= target;
      req_history <= hist_sel;
    end
  end

  // transfer control
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
      pending     <= 1'b0;
      req         <= 1'b0;
    end else if (apb_pready) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (start) begin
      if (aligned && local_hit) begin
        apb_pready <= 1'b1;
        apb_prdata <= apb_pwrite ? 32'd0 : local_rdata;
      end else if (!remote_hit || !clk_live_seen) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= 32'd0;
      end else begin
        pending <= 1'b1;
        req     <= !ack_seen;
      end
    end else if (pending) begin
      if (!clk_live_seen) begin
        pending     <= 1'b0;
        req         <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= 32'd0;
      end else if (req && ack_seen) begin
        pending     <= 1'b0;
        req         <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= resp_error;
        apb_prdata  <= resp_data;
      end else if (!ack_seen) begin
        req <= 1'b1;
      end
    end
  end

  // acknowledge starts busy so that a stale one is never taken after prst_n
  trk_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  // clk domain reset as seen in pclk, for assertion and release alike
  trk_sync #(
    .RESET_VALUE (1'b0)
  ) u_clk_live_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (clk_live),
    .data_out (clk_live_seen)
  );

  // request starts busy so that the clk side must see it idle after rst_n
  trk_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (req),
    .data_out (req_seen)
  );

  // pclk reset as seen in clk
  trk_sync #(
    .RESET_VALUE (1'b0)
  ) u_pclk_live_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (prst_n),
    .data_out (pclk_live)
  );

  // clk side handshake
  assign take   = state == IDLE && req_seen && idle_seen && pclk_live;
  assign finish = (state == BUS && bus_ack_any) || (state == COMMAND && cmd_accept && write_q) || (state == READ && read_match);

  // stays low after rst_n until the request line has been seen idle, which also ends a stale request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_live <= 1'b0;
    end else if (!req_seen) begin
      clk_live <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
    end else if (take) begin
      idle_seen <= 1'b0;
    end else if (!req_seen) begin
      idle_seen <= 1'b1;
    end
  end

  // a command taken before prst_n runs to its end, and its result is discarded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= 1'b0;
    end else if (!pclk_live) begin
      owned <= 1'b0;
    end else if (take) begin
      owned <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (!pclk_live || !req_seen) begin
      ack <= 1'b0;
    end else if (finish && owned) begin
      ack <= 1'b1;
    end
  end

  // request capture
  always_ff @(posedge clk) begin
    if (take) begin
      addr_q    <= req_addr;
      write_q   <= req_write;
      wdata_q   <= req_wdata;
      target_q  <= req_target;
      history_q <= req_history;
    end
  end

  // command engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      tag          <= 8'd0;
      proj_bus_req <= 1'b0;
      pred_bus_req <= 1'b0;
      meas_bus_req <= 1'b0;
    end else begin
      proj_bus_req <= 1'b0;
      pred_bus_req <= 1'b0;
      meas_bus_req <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            if (req_target == TARGET_PART) begin
              state <= COMMAND;
              if (!req_write) begin
                tag <= tag + 8'd1;
              end
            end else begin
              state        <= BUS;
              proj_bus_req <= req_target == TARGET_PROJ;
              pred_bus_req <= req_target == TARGET_PRED;
              meas_bus_req <= req_target == TARGET_MEAS;
            end
          end
        end
        BUS: begin
          if (bus_ack_any) begin
            state <= IDLE;
          end
        end
        COMMAND: begin
          if (cmd_accept) begin
            state <= write_q ? IDLE : READ;
          end
        end
        default: begin
          if (read_match) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // responses
  always_comb begin
    case (target_q)
      TARGET_PROJ: begin
        bus_ack_any        = proj_bus_ack;
        bus_rdata_selected = proj_bus_rdata;
        bus_err_selected   = proj_bus_err;
      end
      TARGET_PRED: begin
        bus_ack_any        = pred_bus_ack;
        bus_rdata_selected = pred_bus_rdata;
        bus_err_selected   = pred_bus_err;
      end
      default: begin
        bus_ack_any        = meas_bus_ack;
        bus_rdata_selected = meas_bus_rdata;
        bus_err_selected   = meas_bus_err;
      end
    endcase
  end

  assign read_match = read_valid && read_tag == tag;

  always_ff @(posedge clk) begin
    if (state == BUS && bus_ack_any) begin
      resp_data  <= write_q ? 32'd0 : bus_rdata_selected;
      resp_error <= bus_err_selected;
    end else if (state == COMMAND && cmd_accept && write_q) begin
      resp_data  <= 32'd0;
      resp_error <= 1'b0;
    end else if (state == READ && read_match) begin
      resp_data  <= read_data;
      resp_error <= read_error;
    end
  end

  // register bus
  assign bus_write = write_q;
  assign bus_addr  = addr_q;
  assign bus_wdata = wdata_q;

  // partition command (channel space from 0x8000, partition registers from 0x0100)
  assign channel_q        = addr_q[15];
  assign command_part     = channel_q ? addr_q[14:13] : addr_q[6:5];
  assign command_slot     = channel_q ? addr_q[12:9] : 4'd0;
  assign command_register = channel_q ? {1'b0, addr_q[8:2]} : {5'b01000, addr_q[4:2]};
  assign command_history  = channel_q && addr_q[8:2] == INDEX_HISTORY ? history_q : 7'd0;

  assign cmd_valid = state == COMMAND;
  assign cmd_part  = command_part;

  always_comb begin
    if (write_q) begin
      cmd_data = {OP_WRITE, command_slot, command_register, 24'd0, wdata_q};
    end else begin
      cmd_data = {OP_READ, command_slot, command_register, tag, 1'b0, command_history, 40'd0};
    end
  end

endmodule
