module trk_sram_512x64 #(
  // every write fills one half of a word with wdata[31:0], as the mask's two halves select
  parameter bit HALF_WRITES = 1'b0,
  // every write fills the whole word, so the bit mask is tied high
  parameter bit WORD_WRITES = 1'b0
) (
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
    end
  end

  if (HALF_WRITES) begin : g_half
    logic [31:0] half_din;
    logic        mask_high;
    logic        mask_low;

    always_ff @(negedge clk) begin
      if (accepted) begin
        half_din  <= wdata[31:0];
        mask_high <= wmask[63];
        mask_low  <= wmask[0];
      end
    end

    assign macro_din  = {half_din, half_din};
    assign macro_mask = {{32{mask_high}}, {32{mask_low}}};

    halves_alike : assert property (@(posedge clk) disable iff (!rst_n)
      accepted && write |-> wdata[63:32] == wdata[31:0] && wmask == {{32{wmask[63]}}, {32{wmask[0]}}});
  end else begin : g_word
    always_ff @(negedge clk) begin
      if (accepted) begin
        macro_din <= wdata;
      end
    end

    if (WORD_WRITES) begin : g_unmasked
      assign macro_mask = {64{1'b1}};

      whole_words : assert property (@(posedge clk) disable iff (!rst_n) accepted && write |-> &wmask);
    end else begin : g_masked
      always_ff @(negedge clk) begin
        if (accepted) begin
          macro_mask <= wmask;
        end
      end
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
