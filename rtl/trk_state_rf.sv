module trk_state_rf #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic [DEPTH-1:0]            write_enable,
  input  logic [WIDTH-1:0]            write_data,
  output logic [DEPTH-1:0][WIDTH-1:0] data
);

  // an entry is open while clk is high in the cycle after its enable, so write_data must
  // hold its value from that rising edge to the falling edge. Readers see the new value in
  // that cycle, as from a register written on the rising edge.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic gate;

    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[entry]),
      .test_enable (test_enable),
      .gated_clk   (gate)
    );

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      sg13g2_dlhrq_1 u_latch (
        .D       (write_data[bit_index]),
        .GATE    (gate),
        .RESET_B (rst_n),
        .Q       (data[entry][bit_index])
      );
    end
  end

endmodule
