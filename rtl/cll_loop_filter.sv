// Proportional-integral loop filter that closes the carrier loop in one clk_qtr cycle.
module cll_loop_filter (
  input  logic               clk_qtr,
  input  logic               rst_n,
  input  logic signed [15:0] reference_i,
  input  logic signed [15:0] reference_q,
  input  logic signed [15:0] feedback_i,
  input  logic signed [15:0] feedback_q,
  input  logic [9:0]         gain,          // unsigned, 8 fraction bits
  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,
  input  logic [1:0]         mode,
  input  logic               freeze,
  output logic signed [15:0] loop_i,
  output logic signed [15:0] loop_q,
  output logic signed [15:0] loop_next_i,   // value loaded on the next edge
  output logic signed [15:0] loop_next_q,
  output logic               limited        // output clamp acted this sample
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_OPEN = 2'd1;
  localparam logic [1:0] MODE_CLOSED = 2'd2;
  localparam logic [1:0] MODE_HOLD = 2'd3;

  localparam int OUTPUT_LIMIT = 23170;
  localparam int INTEGRATOR_LIMIT = 23170 * 256;

  // MODE TRACKING
  logic [1:0] previous_mode;
  logic       open_loop;
  logic       preload;

  assign open_loop = (mode == MODE_OPEN);
  assign preload = (mode == MODE_CLOSED) && (previous_mode != MODE_CLOSED);

  // GAIN PRODUCT
  // e x GAIN is summed from six radix-4 Booth rows of the unsigned gain, whose
  // digits are shared by both rails. Each row's sign bit is inverted, and the
  // offsets that this costs, with the rounding constant 128 of the following
  // shift by 8, sit in the row of negate bits.
  localparam logic [27:0] GAIN_OFFSETS = 28'((64'd1 << 28) - (64'h555 << 18) + 64'd128);

  function automatic logic [2:0] gain_digit(input logic [9:0] scale, input int k);
    logic [11:0] wide;
    logic        high;
    logic        middle;
    logic        low;
    wide = {2'b00, scale};
    high = wide[2 * k + 1];
    middle = wide[2 * k];
    low = (k == 0) ? 1'b0 : wide[2 * k - 1];
    return {high, middle ^ low, (high & !middle & !low) | (!high & middle & low)};
  endfunction

  function automatic logic [27:0] booth_row(
    input logic signed [16:0] multiplicand,
    input logic [2:0]         code,
    input int                 k
  );
    logic [18:0] wide;
    logic [18:0] selected;
    logic [27:0] bits;
    wide = 19'(multiplicand);
    selected = ({19{code[1]}} & wide) | ({19{code[0]}} & {wide[17:0], 1'b0});
    selected = selected ^ {19{code[2]}};
    selected[18] = !selected[18];
    bits = '0;
    for (int i = 0; i < 19; i++) begin
      if (2 * k + i < 28) begin
        bits[2 * k + i] = selected[i];
      end
    end
    return bits;
  endfunction

  function automatic logic [27:0] sum_rows(input logic [6:0][27:0] rows);
    logic [27:0] sum_a;
    logic [27:0] carry_a;
    logic [27:0] sum_b;
    logic [27:0] carry_b;
    logic [27:0] sum_c;
    logic [27:0] carry_c;
    logic [27:0] sum_d;
    logic [27:0] carry_d;
    logic [27:0] sum_e;
    logic [27:0] carry_e;
    sum_a = rows[0] ^ rows[1] ^ rows[2];
    carry_a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum_b = rows[3] ^ rows[4] ^ rows[5];
    carry_b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    sum_c = sum_a ^ carry_a ^ sum_b;
    carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    sum_d = carry_b ^ rows[6] ^ sum_c;
    carry_d = ((carry_b & rows[6]) | (carry_b & sum_c) | (rows[6] & sum_c)) << 1;
    sum_e = carry_c ^ sum_d ^ carry_d;
    carry_e = ((carry_c & sum_d) | (carry_c & carry_d) | (sum_d & carry_d)) << 1;
    return sum_e + carry_e;
  endfunction

  logic [17:0] gain_code;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      gain_code[3 * k +: 3] = gain_digit(gain, k);
    end
  end

  // ONE RAIL
  // Returns {integrator, output, clamp flag} for one of I and Q. The output
  // uses the integrator from before the edge, so the integrator adder is off
  // the output path. Every input is an argument, because a continuous
  // assignment re-evaluates a function call only when its arguments change.
  // Each rounding shift keeps one bit below the result and adds it back, which
  // gives (x + 2^(s-1)) >>> s without a variable rounding constant. The
  // integrator step is rnd(eg << 8, ki_shift), which equals eg << (8 - ki_shift)
  // up to 8 and rnd(eg, ki_shift - 8) above, so one shifter serves both ranges.
  function automatic logic [40:0] rail(
    input logic signed [15:0] reference,
    input logic signed [15:0] feedback,
    input logic signed [23:0] integrator,
    input logic signed [15:0] previous,
    input logic               open,
    input logic               closing,
    input logic               frozen,
    input logic [17:0]        digits,
    input logic [3:0]         proportional_shift,
    input logic [3:0]         integral_shift
  );
    logic signed [16:0] error;
    logic [6:0][27:0]   rows;
    logic [27:0]        weighted;
    logic signed [18:0] scaled;
    logic signed [19:0] proportional_wide;
    logic signed [18:0] proportional;
    logic signed [27:0] step_wide;
    logic signed [26:0] step;
    logic signed [27:0] integrated;
    logic signed [20:0] difference;
    logic signed [23:0] integrator_next;
    logic signed [20:0] target;
    logic signed [15:0] output_next;
    logic               clamped;

    // error and gain
    error = open ? 17'(reference) : 17'(reference) - 17'(feedback);
    rows[6] = GAIN_OFFSETS;
    for (int k = 0; k < 6; k++) begin
      rows[k] = booth_row(error, digits[3 * k +: 3], k);
      rows[6][2 * k] = digits[3 * k + 2];
    end
    weighted = sum_rows(rows);
    scaled = 19'(signed'(weighted) >>> 8);

    // proportional term
    proportional_wide = signed'({scaled, 1'b0}) >>> proportional_shift;
    proportional = 19'(proportional_wide >>> 1) + 19'(proportional_wide[0]);

    // integrator step with eight fraction bits
    step_wide = signed'({scaled, 9'd0}) >>> integral_shift;
    step = 27'(step_wide >>> 1) + 27'(step_wide[0]);
    if (frozen) begin
      step = '0;
    end

    // integrator, or the preload that keeps the output where it was
    if (closing) begin
      difference = 21'(previous) - 21'(proportional);
      if (difference > 21'(OUTPUT_LIMIT)) begin
        integrator_next = 24'(INTEGRATOR_LIMIT);
      end else if (difference < -21'(OUTPUT_LIMIT)) begin
        integrator_next = -24'(INTEGRATOR_LIMIT);
      end else begin
        integrator_next = {difference[15:0], 8'd0};
      end
    end else begin
      integrated = 28'(integrator) + 28'(step);
      if (integrated > 28'(INTEGRATOR_LIMIT)) begin
        integrator_next = 24'(INTEGRATOR_LIMIT);
      end else if (integrated < -28'(INTEGRATOR_LIMIT)) begin
        integrator_next = -24'(INTEGRATOR_LIMIT);
      end else begin
        integrator_next = integrated[23:0];
      end
    end

    // output
    if (open) begin
      target = 21'(scaled);
    end else if (closing) begin
      target = 21'(previous);
    end else begin
      target = 21'(proportional) + 21'(integrator >>> 8) + 21'(integrator[7]);
    end
    clamped = 1'b1;
    if (target > 21'(OUTPUT_LIMIT)) begin
      output_next = 16'(OUTPUT_LIMIT);
    end else if (target < -21'(OUTPUT_LIMIT)) begin
      output_next = -16'(OUTPUT_LIMIT);
    end else begin
      output_next = target[15:0];
      clamped = 1'b0;
    end

    return {integrator_next, output_next, clamped};
  endfunction

  // UPDATE
  logic signed [23:0] integrator_i;
  logic signed [23:0] integrator_q;
  logic [40:0]        rail_i;
  logic [40:0]        rail_q;

  assign rail_i = rail(reference_i, feedback_i, integrator_i, loop_i, open_loop, preload, freeze, gain_code, kp_shift, ki_shift);
  assign rail_q = rail(reference_q, feedback_q, integrator_q, loop_q, open_loop, preload, freeze, gain_code, kp_shift, ki_shift);

  logic signed [23:0] integrator_next_i;
  logic signed [23:0] integrator_next_q;
  logic               limited_next;

  always_comb begin
    integrator_next_i = integrator_i;
    integrator_next_q = integrator_q;
    loop_next_i = loop_i;
    loop_next_q = loop_q;
    limited_next = 1'b0;
    case (mode)
      MODE_IDLE: begin
        integrator_next_i = '0;
        integrator_next_q = '0;
        loop_next_i = '0;
        loop_next_q = '0;
      end
      MODE_OPEN: begin
        integrator_next_i = '0;
        integrator_next_q = '0;
        loop_next_i = rail_i[16:1];
        loop_next_q = rail_q[16:1];
        limited_next = rail_i[0] | rail_q[0];
      end
      MODE_CLOSED: begin
        integrator_next_i = rail_i[40:17];
        integrator_next_q = rail_q[40:17];
        loop_next_i = rail_i[16:1];
        loop_next_q = rail_q[16:1];
        limited_next = rail_i[0] | rail_q[0];
      end
      MODE_HOLD: begin
      end
    endcase
  end

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      previous_mode <= MODE_IDLE;
      integrator_i <= '0;
      integrator_q <= '0;
      loop_i <= '0;
      loop_q <= '0;
      limited <= 1'b0;
    end else begin
      previous_mode <= mode;
      integrator_i <= integrator_next_i;
      integrator_q <= integrator_next_q;
      loop_i <= loop_next_i;
      loop_q <= loop_next_q;
      limited <= limited_next;
    end
  end

endmodule
