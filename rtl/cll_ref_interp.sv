// Polyphase interpolator by sixteen for the reference I/Q.
module cll_ref_interp (
  input  logic               clk_dsp,
  input  logic               clk_qtr,
  input  logic               rst_n,
  input  logic [1:0]         dsp_phase,      // clk_dsp cycles since the last clk_qtr edge
  input  logic               sample_valid,
  input  logic [31:0]        sample,         // {I, Q}
  output logic signed [15:0] interpolated_i,
  output logic signed [15:0] interpolated_q
);

  // SAMPLE HISTORY
  // The multipliers work one clk_qtr cycle ahead, on the state that the next
  // clk_qtr edge loads, so the sum is ready for the output register one clk_qtr
  // cycle after that state loads. Only the phase that follows without a new
  // sample is stored (the phase counter itself is that value one edge late),
  // so sample_valid only steers the last selects.
  logic signed [15:0] history [0:1][0:3];
  logic [3:0]         phase_after;
  logic [3:0]         next_phase;

  assign next_phase = sample_valid ? 4'd0 : phase_after;

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        history[0][k] <= '0;
        history[1][k] <= '0;
      end
      phase_after <= 4'd1;
    end else begin
      if (sample_valid) begin
        history[0][0] <= sample[31:16];
        history[1][0] <= sample[15:0];
        for (int k = 1; k < 4; k++) begin
          history[0][k] <= history[0][k-1];
          history[1][k] <= history[1][k-1];
        end
      end
      phase_after <= (next_phase == 4'd15) ? next_phase : next_phase + 4'd1;
    end
  end

  // COEFFICIENTS
  // A new sample restarts at phase 0, so the table is addressed with the phase
  // that the next clk_qtr edge loads.
  logic signed [17:0] coefficients [0:3];

  cll_ref_coeffs u_coeffs (
    .phase  (next_phase),
    .coeff0 (coefficients[0]),
    .coeff1 (coefficients[1]),
    .coeff2 (coefficients[2]),
    .coeff3 (coefficients[3])
  );

  // OPERAND SELECT
  // One multiplier per rail takes the four taps in turn on clk_dsp, tap k in
  // the clk_dsp cycle whose phase is k.
  logic signed [15:0] operand [0:1];
  logic signed [17:0] coefficient;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      operand[0] <= '0;
      operand[1] <= '0;
      coefficient <= '0;
    end else begin
      for (int rail = 0; rail < 2; rail++) begin
        if (!sample_valid) begin
          operand[rail] <= history[rail][dsp_phase];
        end else if (dsp_phase == 2'd0) begin
          operand[rail] <= signed'(rail == 0 ? sample[31:16] : sample[15:0]);
        end else begin
          operand[rail] <= history[rail][dsp_phase - 2'd1];
        end
      end
      coefficient <= coefficients[dsp_phase];
    end
  end

  // PRODUCT TREES
  // A library multiplier ends in a carry-propagate add that does not fit a
  // clk_dsp cycle after its array. Each product is therefore formed as eight
  // radix-4 Booth rows of the sample, reduced by 3:2 compressors to a sum and
  // a carry word, and kept in that form. Each row's sign bit is inverted, and
  // the offsets that this costs are a constant in the row of negate bits.
  localparam int ROWS = 9;
  localparam int LEVELS = 4;
  localparam logic [35:0] SIGN_OFFSETS = 36'((64'd1 << 36) - (64'h5555 << 19));

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int k = 0; k < level; k++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  // Digit k of the multiplier is -2 b[2k+1] + b[2k] + b[2k-1], returned as
  // {negate, one, two}.
  function automatic logic [2:0] digit(
    input logic signed [15:0] multiplier,
    input int                 k
  );
    logic high;
    logic middle;
    logic low;
    high = multiplier[2 * k + 1];
    middle = multiplier[2 * k];
    low = (k == 0) ? 1'b0 : multiplier[2 * k - 1];
    return {high, middle ^ low, (high & !middle & !low) | (!high & middle & low)};
  endfunction

  function automatic logic [35:0] row(
    input logic signed [17:0] multiplicand,
    input logic [2:0]         code,
    input int                 k
  );
    logic [19:0] wide;
    logic [19:0] selected;
    logic [35:0] bits;
    wide = 20'(multiplicand);
    selected = ({20{code[1]}} & wide) | ({20{code[0]}} & {wide[18:0], 1'b0});
    selected = selected ^ {20{code[2]}};
    selected[19] = !selected[19];
    bits = '0;
    bits[2 * k +: 20] = selected;
    return bits;
  endfunction

  function automatic logic [71:0] compress(
    input logic [35:0] first,
    input logic [35:0] second,
    input logic [35:0] third
  );
    logic [34:0] carry;
    carry = (first[34:0] & second[34:0]) | (first[34:0] & third[34:0]) | (second[34:0] & third[34:0]);
    return {first ^ second ^ third, carry, 1'b0};
  endfunction

  logic [35:0] product_sum [0:1];
  logic [35:0] product_carry [0:1];

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic [2:0]  code [0:7];
    logic [35:0] negate;
    logic [35:0] rows [0:ROWS-1];

    always_comb begin
      negate = SIGN_OFFSETS;
      for (int k = 0; k < 8; k++) begin
        code[k] = digit(operand[rail], k);
        negate[2 * k] = code[k][2];
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_row
      assign rows[k] = row(coefficient, code[k], k);
    end
    assign rows[8] = negate;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = rows_at(level);
      localparam int NEXT = rows_at(level + 1);
      logic [35:0] current [0:COUNT-1];
      logic [35:0] next [0:NEXT-1];

      if (level == 0) begin : g_first
        assign current = rows;
      end else begin : g_later
        assign current = g_level[level - 1].next;
      end
      for (genvar group = 0; group < COUNT / 3; group++) begin : g_compress
        assign {next[2 * group], next[2 * group + 1]} = compress(current[3 * group], current[3 * group + 1], current[3 * group + 2]);
      end
      for (genvar left = 0; left < COUNT % 3; left++) begin : g_pass
        assign next[2 * (COUNT / 3) + left] = current[3 * (COUNT / 3) + left];
      end
    end

    always_ff @(posedge clk_dsp or negedge rst_n) begin
      if (!rst_n) begin
        product_sum[rail] <= '0;
        product_carry[rail] <= '0;
      end else begin
        product_sum[rail] <= g_level[LEVELS - 1].next[0];
        product_carry[rail] <= g_level[LEVELS - 1].next[1];
      end
    end
  end

  // ACCUMULATE
  // The sum stays in carry-save form. Tap 0 arrives in phase 2, when the
  // accumulator restarts from the rounding constant.
  logic        restart;
  logic [35:0] sum_bits [0:1];
  logic [35:0] carry_bits [0:1];

  assign restart = (dsp_phase == 2'd2);

  for (genvar rail = 0; rail < 2; rail++) begin : g_accumulate
    logic [71:0] first_level;
    logic [71:0] second_level;

    assign first_level = compress(restart ? 36'd65536 : sum_bits[rail], restart ? 36'd0 : carry_bits[rail], product_sum[rail]);
    assign second_level = compress(first_level[71:36], first_level[35:0], product_carry[rail]);

    always_ff @(posedge clk_dsp or negedge rst_n) begin
      if (!rst_n) begin
        sum_bits[rail] <= '0;
        carry_bits[rail] <= '0;
      end else begin
        sum_bits[rail] <= second_level[71:36];
        carry_bits[rail] <= second_level[35:0];
      end
    end
  end

  // RESOLVE
  // The low 17 bits give only a carry. Bits 26:17 and 35:27 are added for
  // both values of their carry-in, so the cycle before the output is a pair
  // of selects and the clamp.
  logic        low_carry [0:1];
  logic [10:0] middle [0:1];
  logic [10:0] middle_plus_one [0:1];
  logic [8:0]  upper [0:1];
  logic [8:0]  upper_plus_one [0:1];

  for (genvar rail = 0; rail < 2; rail++) begin : g_resolve
    logic low_carry_next;

    assign low_carry_next = 18'({1'b0, sum_bits[rail][16:0]} + {1'b0, carry_bits[rail][16:0]}) >= 18'd131072;

    always_ff @(posedge clk_dsp or negedge rst_n) begin
      if (!rst_n) begin
        low_carry[rail] <= 1'b0;
        middle[rail] <= '0;
        middle_plus_one[rail] <= '0;
        upper[rail] <= '0;
        upper_plus_one[rail] <= '0;
      end else begin
        low_carry[rail] <= low_carry_next;
        middle[rail] <= {1'b0, sum_bits[rail][26:17]} + {1'b0, carry_bits[rail][26:17]};
        middle_plus_one[rail] <= {1'b0, sum_bits[rail][26:17]} + {1'b0, carry_bits[rail][26:17]} + 11'd1;
        upper[rail] <= sum_bits[rail][35:27] + carry_bits[rail][35:27];
        upper_plus_one[rail] <= sum_bits[rail][35:27] + carry_bits[rail][35:27] + 9'd1;
      end
    end
  end

  // CLAMP AND OUTPUT
  // The clk_qtr register loads on the edge after the resolve registers take
  // the complete sum.
  function automatic logic signed [15:0] clamp(
    input logic        carry_in,
    input logic [10:0] middle_sum,
    input logic [10:0] middle_sum_plus_one,
    input logic [8:0]  upper_sum,
    input logic [8:0]  upper_sum_plus_one
  );
    logic [10:0]        middle_part;
    logic signed [18:0] value;
    middle_part = carry_in ? middle_sum_plus_one : middle_sum;
    value = signed'({middle_part[10] ? upper_sum_plus_one : upper_sum, middle_part[9:0]});
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      interpolated_i <= '0;
      interpolated_q <= '0;
    end else begin
      interpolated_i <= clamp(low_carry[0], middle[0], middle_plus_one[0], upper[0], upper_plus_one[0]);
      interpolated_q <= clamp(low_carry[1], middle[1], middle_plus_one[1], upper[1], upper_plus_one[1]);
    end
  end

endmodule
