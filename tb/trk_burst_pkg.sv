`timescale 1ns/1ps

package trk_burst_pkg;

  localparam int ROUNDS      = 6;
  localparam int MAX_SAMPLES = 5;

  // chip 10229 with a code rate of 1/1024 chip a sample, so the first epoch after a
  // configuration lasts 1024 samples and every one of them meets the same prompt chip
  localparam logic [31:0] CODE_RATE  = 32'h0040_0000;
  localparam logic [31:0] CODE_START = 32'd10229;
  localparam logic [31:0] CODE_INIT  = 32'h0000_0A5B;
  localparam logic [31:0] CONFIG     = 32'h0000_0005;

  typedef logic [MAX_SAMPLES-1:0] taken_t;

  typedef struct {
    taken_t taken [4];
    int     overruns;
  } expected_t;

  // cycle offsets of the samples of each burst, from its first sample
  function automatic void burst_offsets(input int round, output int offsets [$]);
    case (round)
      0:       offsets = '{0, 2, 4};
      1:       offsets = '{0, 1, 2, 3};
      2:       offsets = '{0, 2, 4, 6};
      3:       offsets = '{0, 3, 6};
      4:       offsets = '{0, 1, 4, 5, 8};
      default: offsets = '{0, 3, 4, 7};
    endcase
  endfunction

  // sample k of a burst adds 2^k to I' and one of these to Q' at carrier phase 0
  function automatic logic [7:0] burst_sample(input int k);
    case (k)
      0:       return {4'd0, 4'd1};
      1:       return {4'd1, 4'd0};
      2:       return {4'd2, 4'd0};
      3:       return {4'd4, 4'd0};
      default: return {4'd7, 4'd2};
    endcase
  endfunction

  function automatic int wiped_q(input int k);
    logic signed [3:0] i;
    logic signed [3:0] q;
    {i, q} = burst_sample(k);
    return 2 * int'(q) - int'(i);
  endfunction

  // what the Interface chapter states: a sample is an overrun when it arrives less than
  // four cycles after the last sample that was not one. Ring position r is the slot that
  // takes the held sample r cycles after the first sample of the burst, modulo 4.
  function automatic expected_t burst_expected(input int offsets [$]);
    expected_t result;
    logic [3:0] pending;
    int held;
    int last_fresh;
    int next;

    result.overruns = 0;
    for (int r = 0; r < 4; r++) result.taken[r] = '0;
    pending    = 4'd0;
    held       = -1;
    last_fresh = -4;
    next       = 0;

    for (int c = 0; c <= offsets[offsets.size() - 1] + 4; c++) begin
      if (pending[c % 4] && held >= 0) result.taken[c % 4][held] = 1'b1;
      pending[c % 4] = 1'b0;
      if (next < offsets.size() && offsets[next] == c) begin
        held = next;
        if (c - last_fresh < 4) begin
          result.overruns++;
        end else begin
          last_fresh = c;
          pending    = 4'hF;
        end
        next++;
      end
    end
    return result;
  endfunction

  // the prompt sums of a slot give the samples it took, with the prompt chip as sign
  function automatic bit burst_decode(input longint si, input longint sq, input int count, output taken_t taken);
    longint magnitude;
    longint sign;
    longint expected_q;

    sign      = si < 0 ? -1 : 1;
    magnitude = si * sign;
    taken     = taken_t'(magnitude);
    if (magnitude >= (64'd1 << count)) return 1'b0;
    expected_q = 0;
    for (int k = 0; k < count; k++) begin
      if (taken[k]) expected_q += sign * wiped_q(k);
    end
    return expected_q == sq;
  endfunction

  // ring positions of slot 0 that fit what the four slots took
  function automatic logic [3:0] burst_fits(input expected_t expected, input taken_t seen [4]);
    logic [3:0] fits;
    fits = 4'hF;
    for (int base = 0; base < 4; base++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (seen[slot] != expected.taken[(slot - base + 4) % 4]) fits[base] = 1'b0;
      end
    end
    return fits;
  endfunction

  function automatic string taken_text(input taken_t taken, input int count);
    string text;
    text = "";
    for (int k = 0; k < count; k++) begin
      if (taken[k]) text = {text, text == "" ? "" : " ", $sformatf("s%0d", k)};
    end
    return text == "" ? "none" : text;
  endfunction

endpackage
