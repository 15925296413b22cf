module trk_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        rvalid
);

  logic        read_issued;
  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [7:0]  macro_addr;
  logic [31:0] macro_din;
  logic [31:0] macro_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      rvalid      <= 1'b0;
    end else begin
      read_issued <= req && !write;
      rvalid      <= read_issued;
    end
  end

  // launch on the falling edge for half a cycle of hold margin at the macro
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write  <= 1'b0;
      macro_read   <= 1'b0;
    end else begin
      macro_enable <= req;
      macro_write  <= req && write;
      macro_read   <= req && !write;
    end
  end

  always_ff @(negedge clk) begin
    if (req) begin
      macro_addr <= addr;
      macro_din  <= wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_dout;
    end
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (macro_addr),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
