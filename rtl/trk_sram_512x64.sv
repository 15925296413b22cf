module trk_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic        ready,
  output logic [63:0] rdata,
  output logic        rvalid
);

  logic        accepted;
  logic        busy;
  logic        read_issued;
  logic        read_wait;
  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [8:0]  macro_addr;
  logic [63:0] macro_din;
  logic [63:0] macro_mask;
  logic [63:0] macro_dout;

  assign ready    = !busy;
  assign accepted = req && !busy;

  // one access every two cycles, so the read data is held for the capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      read_issued <= 1'b0;
      read_wait   <= 1'b0;
      rvalid      <= 1'b0;
    end else begin
      busy        <= accepted;
      read_issued <= accepted && !write;
      read_wait   <= read_issued;
      rvalid      <= read_wait;
    end
  end

  // launch on the falling edge for half a cycle of hold margin at the macro
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write  <= 1'b0;
      macro_read   <= 1'b0;
    end else begin
      macro_enable <= accepted;
      macro_write  <= accepted && write;
      macro_read   <= accepted && !write;
    end
  end

  always_ff @(negedge clk) begin
    if (accepted) begin
      macro_addr <= addr;
      macro_din  <= wdata;
      macro_mask <= wmask;
    end
  end

  // two-cycle path from the macro clock to these registers
  always_ff @(posedge clk) begin
    if (read_wait) begin
      rdata <= macro_dout;
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (macro_addr),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (macro_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  hold_two_cycles : assert property (@(posedge clk) disable iff (!rst_n) accepted |=> !accepted);

endmodule
