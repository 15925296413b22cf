module sg13g2_dlhrq_1 (
  input  logic D,
  input  logic GATE,
  input  logic RESET_B,
  output logic Q
);

  // the latch opens a step after its gate rises, as the cell does after its clock edge, so a
  // flop on that edge takes the old value. A model that wakes on every change of D, as the
  // one built from Liberty does, made the benches about 80 times slower.
  logic open;

  always @(GATE) begin
    open <= GATE;
  end

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (open) begin
      Q = D;
    end
  end

endmodule
