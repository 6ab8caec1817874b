// Neighbour cancellation by residual split, which forms the carrier's corrected feedback.
module cll_cancel (
  input  logic               clk_dsp,
  input  logic               clk_qtr,
  input  logic               rst_n,
  input  logic [1:0]         dsp_phase,       // clk_dsp cycles since the last clk_qtr edge
  input  logic [1:0]         mode,
  input  logic               enable,          // CANCEL[2]
  input  logic [1:0]         share,           // CANCEL[1:0]
  input  logic               cancel_enable,   // port register, low while a carrier trains
  input  logic [9:0]         forward_gain,    // K, value/1024
  input  logic [5:0]         model_lag,       // L in loop samples
  input  logic signed [15:0] loop_i,          // u, a clk_qtr register
  input  logic signed [15:0] loop_q,
  input  logic [23:0]        cosine,          // feedback NCO Booth digits, clk_half registers
  input  logic [23:0]        minus_sine,
  input  logic signed [15:0] filtered_i,      // decimator tap sum, rounded and saturated
  input  logic signed [15:0] filtered_q,
  input  logic [15:0]        cancel_in,
  output logic [15:0]        cancel_out,
  output logic signed [15:0] feedback_i,      // corrected feedback, the loop's decimated sample
  output logic signed [15:0] feedback_q
);

  localparam logic [1:0] MODE_OPEN = 2'd1;
  localparam int         LINE_WORDS = 28;     // u words behind the loop register, for L up to 32

  // MODEL DELAY LINE
  // Word k holds u from k clk_qtr edges before loop_i, and the read at
  // L - 4 gives u[T - 4(L - 1)] to the model register at edge T - 11.
  logic [31:0] line [1:LINE_WORDS];
  logic [4:0]  read_index;
  logic [31:0] read_word;

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= LINE_WORDS; k++) begin
        line[k] <= '0;
      end
    end else begin
      line[1] <= {loop_i, loop_q};
      for (int k = 2; k <= LINE_WORDS; k++) begin
        line[k] <= line[k-1];
      end
    end
  end

  always_comb begin
    if (model_lag <= 6'd4) begin
      read_index = 5'd0;
    end else if (model_lag >= 6'(LINE_WORDS + 4)) begin
      read_index = 5'(LINE_WORDS);
    end else begin
      read_index = 5'(model_lag - 6'd4);
    end
  end

  always_comb begin
    read_word = {loop_i, loop_q};
    for (int k = 1; k <= LINE_WORDS; k++) begin
      if (read_index == 5'(k)) begin
        read_word = line[k];
      end
    end
  end

  // OWN MODEL
  // One multiplier forms K x u for I at beat 1 and Q at beat 2.
  logic signed [15:0] model_i;
  logic signed [15:0] model_q;
  logic signed [15:0] model_input;
  logic signed [10:0] model_gain;
  logic signed [26:0] model_product;
  logic signed [15:0] model_rounded;

  assign model_input = (dsp_phase == 2'd0) ? signed'(read_word[31:16]) : signed'(read_word[15:0]);
  assign model_gain = signed'({1'b0, forward_gain});
  assign model_product = model_input * model_gain;
  assign model_rounded = 16'((model_product + 27'sd512) >>> 10);

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      model_i <= '0;
      model_q <= '0;
    end else begin
      if (dsp_phase == 2'd0) begin
        model_i <= model_rounded;
      end
      if (dsp_phase == 2'd1) begin
        model_q <= model_rounded;
      end
    end
  end

  // HOLDS
  // The back rotation at beats 1 and 2 uses the centre-tap phase of its own
  // sample, which the NCO has left two clk_qtr edges before.
  logic [23:0]        cosine_hold [2];
  logic [23:0]        minus_sine_hold [2];
  logic signed [15:0] own_i [2];
  logic signed [15:0] own_q [2];

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        cosine_hold[k] <= '0;
        minus_sine_hold[k] <= '0;
        own_i[k] <= '0;
        own_q[k] <= '0;
      end
    end else begin
      cosine_hold[0] <= cosine;
      minus_sine_hold[0] <= minus_sine;
      own_i[0] <= model_i;
      own_q[0] <= model_q;
      cosine_hold[1] <= cosine_hold[0];
      minus_sine_hold[1] <= minus_sine_hold[0];
      own_i[1] <= own_i[0];
      own_q[1] <= own_q[0];
    end
  end

  // SUM PORT REGISTERS
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      if (dsp_phase == 2'd1) begin
        sum_i <= signed'(cancel_in);
      end
      if (dsp_phase == 2'd2) begin
        sum_q <= signed'(cancel_in);
      end
    end
  end

  // ROTATION OPERANDS
  // The first multiplier always takes the cosine digits and the second the
  // minus-sine digits. Flipping every negate bit negates the second product,
  // which gives +sin where the rotation needs it.
  //   beat 3: vI c,    vQ (-s)   export I
  //   beat 0: vQ c,    vI s      export Q
  //   beat 1: SxI c,   SxQ s     back rotation I
  //   beat 2: SxQ c,   SxI (-s)  back rotation Q
  logic signed [15:0] first_operand;
  logic signed [15:0] second_operand;
  logic [23:0]        first_digits;
  logic [23:0]        second_digits;
  logic               flip;

  always_comb begin
    case (dsp_phase)
      2'd2: begin
        first_operand = model_i;
        second_operand = model_q;
        first_digits = cosine;
        second_digits = minus_sine;
      end
      2'd3: begin
        first_operand = model_q;
        second_operand = model_i;
        first_digits = cosine;
        second_digits = minus_sine;
      end
      2'd0: begin
        first_operand = sum_i;
        second_operand = sum_q;
        first_digits = cosine_hold[1];
        second_digits = minus_sine_hold[1];
      end
      default: begin
        first_operand = sum_q;
        second_operand = sum_i;
        first_digits = cosine_hold[1];
        second_digits = minus_sine_hold[1];
      end
    endcase
    flip = (dsp_phase == 2'd3) || (dsp_phase == 2'd0);
    for (int k = 0; k < 8; k++) begin
      second_digits[3 * k + 2] = second_digits[3 * k + 2] ^ flip;
    end
  end

  // PRODUCT TREE
  // Booth rows of both products with inverted row sign bits, reduced to three
  // words and registered in that form, as in the up-converter. The offsets
  // of the sign bits and the rounding constant 2^14 (as 2^13 in each negate
  // row) sit in the negate rows.
  localparam int ROWS = 18;
  localparam int LEVELS = 5;
  localparam logic [33:0] SIGN_OFFSETS = 34'((64'd1 << 34) - (64'h5555 << 17));
  localparam logic [33:0] HALF_ROUNDING = 34'd8192;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int k = 0; k < level; k++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic logic [33:0] row(
    input logic signed [15:0] multiplicand,
    input logic [2:0]         code,
    input int                 k
  );
    logic [16:0] wide;
    logic [16:0] selected;
    logic [33:0] bits;
    wide = 17'(multiplicand);
    selected = ({17{code[1]}} & wide) | ({17{code[0]}} & {wide[15:0], 1'b0});
    selected = selected ^ {17{code[2]}};
    selected[16] = !selected[16];
    bits = '0;
    bits[2 * k +: 17] = selected;
    return bits;
  endfunction

  function automatic logic [67:0] compress(
    input logic [33:0] first,
    input logic [33:0] second,
    input logic [33:0] third
  );
    logic [32:0] carry;
    carry = (first[32:0] & second[32:0]) | (first[32:0] & third[32:0]) | (second[32:0] & third[32:0]);
    return {first ^ second ^ third, carry, 1'b0};
  endfunction

  logic [33:0] negate_first;
  logic [33:0] negate_second;
  logic [33:0] rows [0:ROWS-1];
  logic [33:0] product [0:2];

  always_comb begin
    negate_first = SIGN_OFFSETS | HALF_ROUNDING;
    negate_second = HALF_ROUNDING;
    for (int k = 0; k < 8; k++) begin
      negate_first[2 * k] = first_digits[3 * k + 2];
      negate_second[2 * k] = second_digits[3 * k + 2];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_row
    assign rows[k] = row(first_operand, first_digits[3 * k +: 3], k);
    assign rows[8 + k] = row(second_operand, second_digits[3 * k +: 3], k);
  end
  assign rows[16] = negate_first;
  assign rows[17] = negate_second;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int NEXT = rows_at(level + 1);
    logic [33:0] current [0:COUNT-1];
    logic [33:0] next [0:NEXT-1];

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
      product[0] <= 34'd16384;
      product[1] <= '0;
      product[2] <= '0;
    end else begin
      product[0] <= g_level[LEVELS - 1].next[0];
      product[1] <= g_level[LEVELS - 1].next[1];
      product[2] <= g_level[LEVELS - 1].next[2];
    end
  end

  // ROTATION RESULT
  logic [67:0]        last_level;
  logic [33:0]        total;
  logic signed [18:0] scaled;
  logic signed [15:0] rotated;

  assign last_level = compress(product[0], product[1], product[2]);
  assign total = last_level[67:34] + last_level[33:0];
  assign scaled = signed'(total[33:15]);

  always_comb begin
    if (scaled > 19'sd32767) begin
      rotated = 16'sh7fff;
    end else if (scaled < -19'sd32768) begin
      rotated = 16'sh8000;
    end else begin
      rotated = scaled[15:0];
    end
  end

  // EXPORT AND BACK ROTATION
  // An open or switched-off carrier has no trained model, so it exports zero.
  logic               exporting;
  logic signed [15:0] neighbours_i;
  logic signed [15:0] neighbours_q;

  assign exporting = enable && (mode != MODE_OPEN);

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      cancel_out <= '0;
      neighbours_i <= '0;
      neighbours_q <= '0;
    end else begin
      if (dsp_phase == 2'd3 || dsp_phase == 2'd0) begin
        cancel_out <= exporting ? rotated : 16'd0;
      end
      if (dsp_phase == 2'd1) begin
        neighbours_i <= rotated;
      end
      if (dsp_phase == 2'd2) begin
        neighbours_q <= rotated;
      end
    end
  end

  // RESIDUAL
  logic signed [16:0] residual_i;
  logic signed [16:0] residual_q;

  assign residual_i = 17'(filtered_i) - 17'(neighbours_i);
  assign residual_q = 17'(filtered_q) - 17'(neighbours_q);

  // RESIDUAL LOW-PASS
  // One pole near 54 kHz for a carrier with no neighbour within 100 kHz. The
  // feedback takes the register's old value, so the filter's adder stays out
  // of the feedback path.
  logic signed [24:0] lowpass_i;
  logic signed [24:0] lowpass_q;
  logic               filtering;

  assign filtering = enable && (share == 2'd0);

  function automatic logic signed [24:0] lowpass_next(
    input logic signed [24:0] state,
    input logic signed [16:0] residual
  );
    logic signed [25:0] difference;
    difference = (26'(residual) <<< 8) - 26'(state);
    return 25'(26'(state) + (difference >>> 7));
  endfunction

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      lowpass_i <= '0;
      lowpass_q <= '0;
    end else if (filtering) begin
      lowpass_i <= lowpass_next(lowpass_i, residual_i);
      lowpass_q <= lowpass_next(lowpass_q, residual_q);
    end
  end

  // CORRECTED FEEDBACK
  // Own model plus a share of the residual. An open or switched-off carrier
  // takes the whole residual, which is its decimated sample less the other
  // carriers' models, and a closed one beside an open carrier its model alone.
  function automatic logic signed [15:0] corrected(
    input logic signed [15:0] own,
    input logic signed [16:0] residual,
    input logic signed [24:0] lowpass,
    input logic               whole,
    input logic               alone,
    input logic [1:0]         part
  );
    logic signed [17:0] term;
    logic signed [17:0] sum;
    case (part)
      2'd0: term = 18'((lowpass + 25'sd128) >>> 8);
      2'd1: term = 18'((18'(residual) + 18'sd1) >>> 1);
      2'd2: term = 18'((18'(residual) + 18'sd2) >>> 2);
      default: term = '0;
    endcase
    if (alone) begin
      term = '0;
    end
    sum = whole ? 18'(residual) : 18'(own) + term;
    if (sum > 18'sd32767) begin
      return 16'sh7fff;
    end else if (sum < -18'sd32768) begin
      return 16'sh8000;
    end
    return sum[15:0];
  endfunction

  logic whole;
  logic alone;

  assign whole = !exporting;
  assign alone = !cancel_enable;

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      feedback_i <= '0;
      feedback_q <= '0;
    end else begin
      feedback_i <= corrected(own_i[1], residual_i, lowpass_i, whole, alone, share);
      feedback_q <= corrected(own_q[1], residual_q, lowpass_q, whole, alone, share);
    end
  end

endmodule
