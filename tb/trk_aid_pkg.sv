`timescale 1ns/1ps

package trk_aid_pkg;

  localparam longint TARGET_LEAD = 65472;
  localparam int     CODE_LENGTH = 10230;

  // global registers
  localparam logic [15:0] REG_STATUS       = 16'h0004;
  localparam logic [15:0] REG_PROJ_KV      = 16'h0010;
  localparam logic [15:0] REG_PRED_COUNT   = 16'h0020;
  localparam logic [15:0] REG_CORR_SENT    = 16'h0024;
  localparam logic [15:0] REG_CORR_SKIPPED = 16'h0028;

  // channel registers
  localparam int CH_CONFIG     = 'h00;
  localparam int CH_CODE_RATE  = 'h05;
  localparam int CH_CODE_START = 'h06;
  localparam int CH_STATUS     = 'h10;
  localparam int CH_QUEUE      = 'h11;

  // enabled, coherent length 1 ms, start index 0
  localparam logic [31:0] CONFIG_ENABLE = 32'h0000_0005;

  typedef struct {
    longint t;
    longint v [3];
    longint a [3];
  } prediction_t;

  typedef struct {
    longint u [3];
    longint range_rate;
  } sight_t;

  typedef struct {
    int     channel;
    int     tag;
    int     epoch;
    bit     time_valid;
    bit     aided;
    longint sample_time;
    int     aiding_phase;
    longint cycle;
  } record_t;

  function automatic logic [15:0] channel_reg(input int channel, input int index);
    return 16'(16'h8000 + channel * 16'h200 + index * 4);
  endfunction

  function automatic logic [15:0] sight_reg(input int channel, input int word);
    return 16'(16'h1000 + channel * 16 + word * 4);
  endfunction

  function automatic longint sext(input longint value, input int width);
    return (value <<< (64 - width)) >>> (64 - width);
  endfunction

  function automatic logic [63:0] pred_beat(input prediction_t p, input int beat);
    case (beat)
      0:       return {32'(p.t), 32'(p.v[0])};
      1:       return {32'(p.v[1]), 32'(p.v[2])};
      default: return {16'(p.a[0]), 16'(p.a[1]), 16'(p.a[2]), 16'd0};
    endcase
  endfunction

  // aiding phase that the projection gives for a report with target time g
  function automatic int aiding_phase(input prediction_t p, input sight_t s, input longint g, input longint gain);
    longint dt;
    longint velocity;
    longint dot;
    longint v_los;

    dt  = (g - p.t) & 64'hFFFF_FFFF;
    dot = 0;
    for (int axis = 0; axis < 3; axis++) begin
      velocity = sext(p.v[axis] + ((sext(p.a[axis], 16) * dt * 33587) >>> 40), 32);
      dot += sext(s.u[axis], 16) * velocity;
    end
    dot   = sext(dot, 40);
    v_los = sext((dot >>> 15) - sext(s.range_rate, 32), 32);
    return int'(((v_los * (gain & 16'hFFFF)) >>> 16) & 16'hFFFF);
  endfunction

endpackage
