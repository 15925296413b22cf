module trk_top (
  input  logic        clk,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        prst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic [7:0]  smp_data,
  input  logic        smp_valid,
  input  logic [63:0] pred_data,
  input  logic        pred_last,
  input  logic        pred_valid,
  output logic        pred_ready,
  output logic [63:0] meas_data,
  output logic        meas_last,
  output logic        meas_valid,
  input  logic        meas_ready,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // must equal the partition's default
  localparam int LANES = 1;

  logic             clk_root;
  logic             pclk_root;
  logic             clk_rst_n;
  logic             pclk_rst_n;
  logic [31:0]      time_now;

  logic [3:0]       part_rst_n;
  logic [3:0][7:0]  part_smp_data;
  logic [3:0]       part_smp_valid;
  logic [3:0]       part_smp_mark;
  logic [3:0][71:0] part_cmd_data;
  logic [3:0]       part_cmd_valid;
  logic [3:0]       part_cmd_ready;
  logic [3:0][63:0] part_res_data;
  logic [3:0]       part_res_last;
  logic [3:0]       part_res_valid;
  logic [3:0]       part_res_ready;
  logic [3:0][3:0]  part_scan_out;

  logic             apb_cmd_valid;
  logic [1:0]       apb_cmd_part;
  logic [71:0]      apb_cmd_data;
  logic             apb_cmd_accept;
  logic             corr_valid;
  logic [1:0]       corr_part;
  logic [71:0]      corr_cmd;
  logic             corr_ready;
  logic             config_seen;
  logic [5:0]       config_channel;

  logic             epoch_valid;
  logic [63:0]      epoch_data;
  logic             read_valid;
  logic [7:0]       read_tag;
  logic             read_error;
  logic [31:0]      read_data;
  logic             meas_in_valid;
  logic [63:0]      meas_in_data;
  logic             meas_in_last;

  logic [8:0]       rec_newest;
  logic [9:0]       rec_count;
  logic             rec_ready;
  logic             rec_rvalid;
  logic             rec_stale;
  logic [191:0]     rec_rdata;
  logic             rec_req;
  logic [8:0]       rec_index;

  logic             bus_write;
  logic [15:0]      bus_addr;
  logic [31:0]      bus_wdata;
  logic             proj_bus_req;
  logic             proj_bus_ack;
  logic [31:0]      proj_bus_rdata;
  logic             proj_bus_err;
  logic             pred_bus_req;
  logic             pred_bus_ack;
  logic [31:0]      pred_bus_rdata;
  logic             pred_bus_err;
  logic             meas_bus_req;
  logic             meas_bus_ack;
  logic [31:0]      meas_bus_rdata;
  logic             meas_bus_err;

  // chains are stitched by the layout flow
  assign scan_out = 20'd0;

  trk_clk_rst u_clk_rst (
    .clk        (clk),
    .pclk       (pclk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .prst_n     (prst_n),
    .test_mode  (test_mode),
    .clk_root   (clk_root),
    .pclk_root  (pclk_root),
    .clk_rst_n  (clk_rst_n),
    .pclk_rst_n (pclk_rst_n)
  );

  // array test run, set only by a scan load in test mode
  logic array_test_run;

  always_ff @(posedge clk_root or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      array_test_run <= 1'b0;
    end else begin
      array_test_run <= test_mode && array_test_run;
    end
  end

  trk_spine u_spine (
    .clk            (clk_root),
    .rst_n          (clk_rst_n),
    .test_mode      (test_mode),
    .test_run       (array_test_run),
    .scan_en        (scan_en),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .time_now       (time_now),
    .part_rst_n     (part_rst_n),
    .part_smp_data  (part_smp_data),
    .part_smp_valid (part_smp_valid),
    .part_smp_mark  (part_smp_mark),
    .part_cmd_data  (part_cmd_data),
    .part_cmd_valid (part_cmd_valid),
    .part_cmd_ready (part_cmd_ready),
    .part_res_data  (part_res_data),
    .part_res_last  (part_res_last),
    .part_res_valid (part_res_valid),
    .part_res_ready (part_res_ready),
    .apb_cmd_valid  (apb_cmd_valid),
    .apb_cmd_part   (apb_cmd_part),
    .apb_cmd_data   (apb_cmd_data),
    .apb_cmd_accept (apb_cmd_accept),
    .corr_valid     (corr_valid),
    .corr_part      (corr_part),
    .corr_cmd       (corr_cmd),
    .corr_ready     (corr_ready),
    .config_seen    (config_seen),
    .config_channel (config_channel),
    .epoch_valid    (epoch_valid),
    .epoch_data     (epoch_data),
    .read_valid     (read_valid),
    .read_tag       (read_tag),
    .read_error     (read_error),
    .read_data      (read_data),
    .meas_in_valid  (meas_in_valid),
    .meas_in_data   (meas_in_data),
    .meas_in_last   (meas_in_last)
  );

  trk_apb #(
    .LANES (LANES)
  ) u_apb (
    .pclk           (pclk_root),
    .prst_n         (pclk_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk_root),
    .rst_n          (clk_rst_n),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .proj_bus_req   (proj_bus_req),
    .proj_bus_ack   (proj_bus_ack),
    .proj_bus_rdata (proj_bus_rdata),
    .proj_bus_err   (proj_bus_err),
    .pred_bus_req   (pred_bus_req),
    .pred_bus_ack   (pred_bus_ack),
    .pred_bus_rdata (pred_bus_rdata),
    .pred_bus_err   (pred_bus_err),
    .meas_bus_req   (meas_bus_req),
    .meas_bus_ack   (meas_bus_ack),
    .meas_bus_rdata (meas_bus_rdata),
    .meas_bus_err   (meas_bus_err),
    .cmd_valid      (apb_cmd_valid),
    .cmd_part       (apb_cmd_part),
    .cmd_data       (apb_cmd_data),
    .cmd_accept     (apb_cmd_accept),
    .read_valid     (read_valid),
    .read_tag       (read_tag),
    .read_error     (read_error),
    .read_data      (read_data)
  );

  trk_pred_buf u_pred_buf (
    .clk        (clk_root),
    .rst_n      (clk_rst_n),
    .pred_data  (pred_data),
    .pred_last  (pred_last),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .rec_newest (rec_newest),
    .rec_count  (rec_count),
    .rec_ready  (rec_ready),
    .rec_rvalid (rec_rvalid),
    .rec_stale  (rec_stale),
    .rec_rdata  (rec_rdata),
    .rec_req    (rec_req),
    .rec_index  (rec_index),
    .bus_req    (pred_bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_ack    (pred_bus_ack),
    .bus_rdata  (pred_bus_rdata),
    .bus_err    (pred_bus_err)
  );

  trk_proj u_proj (
    .clk         (clk_root),
    .rst_n       (clk_rst_n),
    .epoch_valid (epoch_valid),
    .epoch_data  (epoch_data),
    .time_now    (time_now),
    .rec_newest  (rec_newest),
    .rec_count   (rec_count),
    .rec_ready   (rec_ready),
    .rec_rvalid  (rec_rvalid),
    .rec_stale   (rec_stale),
    .rec_rdata   (rec_rdata),
    .rec_req     (rec_req),
    .rec_index   (rec_index),
    .corr_valid  (corr_valid),
    .corr_part   (corr_part),
    .corr_cmd    (corr_cmd),
    .corr_ready  (corr_ready),
    .config_seen (config_seen),
    .config_channel (config_channel),
    .bus_req     (proj_bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (proj_bus_ack),
    .bus_rdata   (proj_bus_rdata),
    .bus_err     (proj_bus_err)
  );

  trk_meas_out u_meas_out (
    .clk        (clk_root),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_run   (array_test_run),
    .in_valid   (meas_in_valid),
    .in_data    (meas_in_data),
    .in_last    (meas_in_last),
    .time_now   (time_now),
    .meas_data  (meas_data),
    .meas_last  (meas_last),
    .meas_valid (meas_valid),
    .meas_ready (meas_ready),
    .bus_req    (meas_bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_ack    (meas_bus_ack),
    .bus_rdata  (meas_bus_rdata),
    .bus_err    (meas_bus_err)
  );

  // partitions, u_part0 at the left
  trk_part u_part0 (
    .clk       (clk_root),
    .rst_n     (part_rst_n[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (part_scan_out[0]),
    .part_id   (2'd0),
    .smp_data  (part_smp_data[0]),
    .smp_valid (part_smp_valid[0]),
    .smp_mark  (part_smp_mark[0]),
    .cmd_data  (part_cmd_data[0]),
    .cmd_valid (part_cmd_valid[0]),
    .cmd_ready (part_cmd_ready[0]),
    .res_data  (part_res_data[0]),
    .res_last  (part_res_last[0]),
    .res_valid (part_res_valid[0]),
    .res_ready (part_res_ready[0])
  );

  trk_part u_part1 (
    .clk       (clk_root),
    .rst_n     (part_rst_n[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (part_scan_out[1]),
    .part_id   (2'd1),
    .smp_data  (part_smp_data[1]),
    .smp_valid (part_smp_valid[1]),
    .smp_mark  (part_smp_mark[1]),
    .cmd_data  (part_cmd_data[1]),
    .cmd_valid (part_cmd_valid[1]),
    .cmd_ready (part_cmd_ready[1]),
    .res_data  (part_res_data[1]),
    .res_last  (part_res_last[1]),
    .res_valid (part_res_valid[1]),
    .res_ready (part_res_ready[1])
  );

  trk_part u_part2 (
    .clk       (clk_root),
    .rst_n     (part_rst_n[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (part_scan_out[2]),
    .part_id   (2'd2),
    .smp_data  (part_smp_data[2]),
    .smp_valid (part_smp_valid[2]),
    .smp_mark  (part_smp_mark[2]),
    .cmd_data  (part_cmd_data[2]),
    .cmd_valid (part_cmd_valid[2]),
    .cmd_ready (part_cmd_ready[2]),
    .res_data  (part_res_data[2]),
    .res_last  (part_res_last[2]),
    .res_valid (part_res_valid[2]),
    .res_ready (part_res_ready[2])
  );

  trk_part u_part3 (
    .clk       (clk_root),
    .rst_n     (part_rst_n[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (part_scan_out[3]),
    .part_id   (2'd3),
    .smp_data  (part_smp_data[3]),
    .smp_valid (part_smp_valid[3]),
    .smp_mark  (part_smp_mark[3]),
    .cmd_data  (part_cmd_data[3]),
    .cmd_valid (part_cmd_valid[3]),
    .cmd_ready (part_cmd_ready[3]),
    .res_data  (part_res_data[3]),
    .res_last  (part_res_last[3]),
    .res_valid (part_res_valid[3]),
    .res_ready (part_res_ready[3])
  );

endmodule
