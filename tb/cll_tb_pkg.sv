`timescale 1ns / 1ps

package cll_tb_pkg;

  // ARITHMETIC
  function automatic longint rnd(input longint value, input int shift);
    if (shift == 0) return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic longint clamp(input longint value, input longint limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic int signed16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  // NCO TABLE
  function automatic int sine_entry(input int index);
    real value;
    value = 32767.0 * $sin(2.0 * 3.14159265358979323846 * (index + 0.5) / 1024.0);
    return $rtoi(value + 0.5);
  endfunction

  // Returns {cos, sin} for a 16-bit phase.
  function automatic void sine_cosine(input logic [15:0] phase, output int cosine, output int sine);
    logic [9:0] index;
    int         r;
    int         direct;
    int         mirror;
    index  = phase[15:6];
    r      = int'(index[7:0]);
    direct = sine_entry(r);
    mirror = sine_entry(255 - r);
    case (index[9:8])
      2'd0: begin sine =  direct; cosine =  mirror; end
      2'd1: begin sine =  mirror; cosine = -direct; end
      2'd2: begin sine = -direct; cosine = -mirror; end
      default: begin sine = -mirror; cosine =  direct; end
    endcase
  endfunction

  // REFERENCE INTERPOLATOR COEFFICIENTS
  // Coefficient k of phase p; k = 0 multiplies the newest sample.
  function automatic int coeff(input int p, input int k);
    int row[4];
    case (p)
      0: row = '{  -679,   4146, 128913,  -1308};
      1: row = '{ -2030,  12800, 123849,  -3547};
      2: row = '{ -3333,  21824, 117903,  -5322};
      3: row = '{ -4556,  31119, 111173,  -6664};
      4: row = '{ -5667,  40591, 103754,  -7606};
      5: row = '{ -6633,  50144,  95739,  -8178};
      6: row = '{ -7423,  59680,  87229,  -8414};
      7: row = '{ -8005,  69104,  78319,  -8346};
      8: row = '{ -8346,  78319,  69104,  -8005};
      9: row = '{ -8414,  87229,  59680,  -7423};
      10: row = '{ -8178,  95739,  50144,  -6633};
      11: row = '{ -7606, 103754,  40591,  -5667};
      12: row = '{ -6664, 111173,  31119,  -4556};
      13: row = '{ -5322, 117903,  21824,  -3333};
      14: row = '{ -3547, 123849,  12800,  -2030};
      15: row = '{ -1308, 128913,   4146,   -679};
      default: row = '{0, 0, 0, 0};
    endcase
    return row[k];
  endfunction

  localparam int U_LIMIT = 23170;

  function automatic int halfband_midpoint(input int older, input int first, input int second, input int newer);
    return int'(rnd(longint'(9 * (first + second) - (older + newer)), 4));
  endfunction

  // OPEN-LOOP TRANSMIT CHAIN
  // One carrier from its reference input to tx_data, one loop sample per step. The
  // stream relations are exact; the fixed register delays are left to the caller,
  // which aligns the output with the DAC by search.
  class tx_chain;
    int     gain = 256;
    bit     active = 1;                  // MODE 1 when set, MODE 0 otherwise
    logic [31:0] fcw = '0;
    logic [31:0] acc = '0;
    int     stored_i[4];
    int     stored_q[4];
    int     phase = 15;
    int     u_i[4];                      // u[n-3] .. u[n]
    int     u_q[4];
    int     s1_i[4];                     // stage-1 output history, newest last
    int     s1_q[4];
    int     out[4];                      // tx samples of the last step, oldest first

    function new();
      reset();
    endfunction

    function void reset();
      for (int k = 0; k < 4; k++) begin
        stored_i[k] = 0;
        stored_q[k] = 0;
        u_i[k] = 0;
        u_q[k] = 0;
        s1_i[k] = 0;
        s1_q[k] = 0;
        out[k] = 0;
      end
      phase = 15;
      acc = '0;
    endfunction

    function tx_chain copy();
      tx_chain other;
      other = new();
      other.gain = gain;
      other.active = active;
      other.fcw = fcw;
      other.acc = acc;
      other.phase = phase;
      other.stored_i = stored_i;
      other.stored_q = stored_q;
      other.u_i = u_i;
      other.u_q = u_q;
      other.s1_i = s1_i;
      other.s1_q = s1_q;
      other.out = out;
      return other;
    endfunction

    local function int interpolate(input int stored[4]);
      longint sum;
      sum = 0;
      for (int k = 0; k < 4; k++) sum += longint'(coeff(phase, k)) * stored[k];
      return int'(sat(rnd(sum, 17), 16));
    endfunction

    local function int open_loop(input int z);
      longint value;
      value = clamp(rnd(longint'(z) * gain, 8), U_LIMIT);
      return active ? int'(value) : 0;
    endfunction

    local function int upconvert(input int y_i, input int y_q);
      int     cosine;
      int     sine;
      longint value;
      longint result;
      sine_cosine(acc[31:16], cosine, sine);
      acc += fcw;
      value = longint'(y_i) * cosine - longint'(y_q) * sine;
      result = sat(rnd(value, 15), 16);
      return int'(result);
    endfunction

    // Advances one loop sample. A reference word given with valid is stored before
    // the interpolator output of this step is formed.
    function void step(input bit valid, input logic [31:0] word);
      int z_i;
      int z_q;
      int b_i[2];
      int b_q[2];
      int c_i[4];
      int c_q[4];

      if (valid) begin
        for (int k = 3; k > 0; k--) begin
          stored_i[k] = stored_i[k-1];
          stored_q[k] = stored_q[k-1];
        end
        stored_i[0] = signed16(word[31:16]);
        stored_q[0] = signed16(word[15:0]);
        phase = 0;
      end else if (phase < 15) begin
        phase++;
      end
      z_i = interpolate(stored_i);
      z_q = interpolate(stored_q);

      for (int k = 0; k < 3; k++) begin
        u_i[k] = u_i[k+1];
        u_q[k] = u_q[k+1];
      end
      u_i[3] = open_loop(z_i);
      u_q[3] = open_loop(z_q);

      // stage 1: the pair centred between u[n-2] and u[n-1]
      b_i[0] = u_i[1];
      b_q[0] = u_q[1];
      b_i[1] = halfband_midpoint(u_i[0], u_i[1], u_i[2], u_i[3]);
      b_q[1] = halfband_midpoint(u_q[0], u_q[1], u_q[2], u_q[3]);

      // stage 2: two stage-1 samples in, four tx samples out
      for (int m = 0; m < 2; m++) begin
        for (int k = 0; k < 3; k++) begin
          s1_i[k] = s1_i[k+1];
          s1_q[k] = s1_q[k+1];
        end
        s1_i[3] = b_i[m];
        s1_q[3] = b_q[m];
        c_i[2*m]   = s1_i[1];
        c_q[2*m]   = s1_q[1];
        c_i[2*m+1] = halfband_midpoint(s1_i[0], s1_i[1], s1_i[2], s1_i[3]);
        c_q[2*m+1] = halfband_midpoint(s1_q[0], s1_q[1], s1_q[2], s1_q[3]);
      end

      for (int k = 0; k < 4; k++) out[k] = upconvert(c_i[k], c_q[k]);
    endfunction
  endclass

  // SUMMER
  function automatic int dac_word(input int tx0, input int tx1, input int tx2, input int tx3, output bit clip);
    longint sum;
    longint word;
    sum = longint'(tx0 + tx1) + longint'(tx2 + tx3);
    word = sat(rnd(sum, 4), 14);
    clip = (word != rnd(sum, 4));
    return int'(word);
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // The bench keeps its own generator so that runs repeat exactly on every simulator.
  class prng;
    logic [31:0] state;
    function new(input logic [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction
    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction
    function int below(input int limit);
      return int'(next() % limit);
    endfunction
  endclass

endpackage
