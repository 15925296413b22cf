module sram_read_check (
  input logic        rst_n,
  input logic        req,
  input logic        write,
  input logic [8:0]  addr,
  input logic [63:0] wdata
);

  logic        clk = 1'b0;
  logic        ready;
  logic [63:0] rdata;
  logic        rvalid;
  logic [63:0] rdata_early;
  logic        rvalid_early;
  logic        started = 1'b0;

  always @($global_clock) begin
    clk     <= !clk;
    started <= 1'b1;
  end

  // start in reset. The reset may change at any time.
  always @($global_clock) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // requests from registers, and the request bit cleared by the same reset, as in the
  // prediction buffer (mem_req). Without that, a read in the first cycle after the reset
  // meets the reset value of the read-issued flag, and the early capture is lost.
  logic        req_q;
  logic        write_q;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= write;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  trk_sram_512x64_check u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (req_q),
    .write        (write_q),
    .addr         (addr_q),
    .wdata        (wdata_q),
    .wmask        ({64{1'b1}}),
    .ready        (ready),
    .rdata        (rdata),
    .rvalid       (rvalid),
    .rdata_early  (rdata_early),
    .rvalid_early (rvalid_early)
  );

  // the reader takes the word only with rvalid
  always @($global_clock) begin
    if (started && rst_n && rvalid) begin
      assert (rdata_early == rdata);
    end
  end

endmodule
