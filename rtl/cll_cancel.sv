// Neighbour cancellation by residual split, which forms the carrier's corrected feedback.
module cll_cancel (
  input  logic               clk_dsp,
  input  logic               clk_qtr,
  input  logic               rst_n,
  input  logic [1:0]         dsp_phase,       // clk_dsp cycles since the last clk_qtr edge
  input  logic [1:0]         dsp_phase_next,  // its value after the next clk_dsp edge
  input  logic [1:0]         mode,
  input  logic               enable,          // CANCEL[2]
  input  logic [1:0]         share,           // CANCEL[1:0]
  input  logic               cancel_enable,   // port register, low while a carrier trains
  input  logic [9:0]         forward_gain,    // K, value/1024, after the next clk_qtr edge
  input  logic [5:0]         model_lag,       // L in loop samples, after the next clk_qtr edge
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
  localparam int         LINE_WORDS = 27;     // u words behind the loop register, for L up to 32

  // MODEL DELAY LINE
  // Word k holds u from k clk_qtr edges before loop_i. The model register takes the read
  // at L - 5 on edge T - 12, ahead of the move, which gives it u[T - 4(L - 1)]. L below 5
  // reads as 5, because u[T - 12] itself leaves the loop filter only at that edge.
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
    if (model_lag <= 6'd5) begin
      read_index = 5'd0;
    end else if (model_lag >= 6'(LINE_WORDS + 5)) begin
      read_index = 5'(LINE_WORDS);
    end else begin
      read_index = 5'(model_lag - 6'd5);
    end
  end

  // One word is selected, so the read is an AND-OR of the words rather than a
  // chain of two-way selections.
  always_comb begin
    read_word = {32{read_index == 5'd0}} & {loop_i, loop_q};
    for (int k = 1; k <= LINE_WORDS; k++) begin
      read_word = read_word | ({32{read_index == 5'(k)}} & line[k]);
    end
  end

  // OWN MODEL
  // K x u for I and Q, each on a multiplier of its own, from clk_qtr registers into
  // clk_qtr registers. The rotation takes v from them at the end of beats 1 and 2.
  logic signed [15:0] model_i;
  logic signed [15:0] model_q;
  logic signed [10:0] model_gain;
  logic signed [26:0] model_product_i;
  logic signed [26:0] model_product_q;

  assign model_gain = signed'({1'b0, forward_gain});
  assign model_product_i = signed'(read_word[31:16]) * model_gain;
  assign model_product_q = signed'(read_word[15:0]) * model_gain;

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      model_i <= '0;
      model_q <= '0;
    end else begin
      model_i <= 16'((model_product_i + 27'sd512) >>> 10);
      model_q <= 16'((model_product_q + 27'sd512) >>> 10);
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

  logic signed [15:0] sum_next_i;
  logic signed [15:0] sum_next_q;

  assign sum_next_i = (dsp_phase == 2'd2) ? signed'(cancel_in) : sum_i;
  assign sum_next_q = (dsp_phase == 2'd3) ? signed'(cancel_in) : sum_q;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= sum_next_i;
      sum_q <= sum_next_q;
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
  logic               use_model;
  logic               flip;

  // The operands are registered: each clk_dsp edge loads those of the next beat
  // from what the model and sum registers take at that edge, so the rotation's
  // cycle starts at flops. The digits' selection and the flip are decoded from the
  // next phase into registers too: use_model in beats 2 and 3, flip in beats 3 and 0.
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      use_model <= 1'b0;
      flip <= 1'b0;
      first_operand <= '0;
      second_operand <= '0;
    end else begin
      use_model <= dsp_phase_next[1];
      flip <= (dsp_phase_next == 2'd3) || (dsp_phase_next == 2'd0);
      case (dsp_phase_next)
        2'd2: begin
          first_operand <= model_i;
          second_operand <= model_q;
        end
        2'd3: begin
          first_operand <= model_q;
          second_operand <= model_i;
        end
        2'd0: begin
          first_operand <= sum_next_i;
          second_operand <= sum_next_q;
        end
        default: begin
          first_operand <= sum_next_q;
          second_operand <= sum_next_i;
        end
      endcase
    end
  end

  always_comb begin
    if (use_model) begin
      first_digits = cosine;
      second_digits = minus_sine;
    end else begin
      first_digits = cosine_hold[1];
      second_digits = minus_sine_hold[1];
    end
    for (int k = 0; k < 8; k++) begin
      second_digits[3 * k + 2] = second_digits[3 * k + 2] ^ flip;
    end
  end

  // PRODUCT TREE
  // Booth rows of both products with inverted row sign bits, reduced to three
  // words, which the export and back rotation registers take on their beats,
  // as in the up-converter. The offsets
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

  // ROTATION RESULT
  // rnd and sat16 of three product words. The words are added in carry-save form, and
  // bits [33:15] of the sum are formed for either carry out of the low 15 bits and each
  // saturated, the carry then choosing one (carry select).
  // Returns {carry out of the low bits, high part without and with that carry}.
  function automatic logic [38:0] rotation_sums(
    input logic [33:0] first,
    input logic [33:0] second,
    input logic [33:0] third
  );
    logic [67:0] level;
    logic [15:0] low;
    level = compress(first, second, third);
    low = 16'(level[48:34]) + 16'(level[14:0]);
    return {low[15], level[67:49] + level[33:15], level[67:49] + level[33:15] + 19'd1};
  endfunction

  function automatic logic signed [15:0] rotation_limit(input logic [38:0] sums);
    logic signed [18:0] high;
    high = sums[38] ? signed'(sums[18:0]) : signed'(sums[37:19]);
    if (high > 19'sd32767) begin
      return 16'sh7fff;
    end else if (high < -19'sd32768) begin
      return 16'sh8000;
    end
    return high[15:0];
  endfunction

  function automatic logic signed [15:0] rotation_result(
    input logic [33:0] first,
    input logic [33:0] second,
    input logic [33:0] third
  );
    return rotation_limit(rotation_sums(first, second, third));
  endfunction

  // EXPORT
  // The export's product words are taken into registers of their own, I at the end of
  // beat 2 and Q at the end of beat 3, and cancel_out takes x from them two clk_dsp
  // cycles later, I at the end of beat 0 and Q at the end of beat 1, each word set with
  // its own adder. The carrier's SDC times these paths over two clk_dsp cycles; the
  // bench probe cll_tb_export_window checks that the words hold over them. An open or
  // switched-off carrier has no trained model, so it exports zero. Both halves of a
  // sample follow the gate as it was at the load of the I words, so a sample is
  // exported whole or not at all.
  logic        exporting;
  logic [33:0] export_i [0:2];
  logic [33:0] export_q [0:2];
  logic        export_on;

  assign exporting = enable && (mode != MODE_OPEN);

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      export_i[0] <= 34'd16384;
      export_i[1] <= '0;
      export_i[2] <= '0;
      export_on <= 1'b0;
      export_q[0] <= 34'd16384;
      export_q[1] <= '0;
      export_q[2] <= '0;
    end else begin
      if (dsp_phase == 2'd2) begin
        export_i[0] <= g_level[LEVELS - 1].next[0];
        export_i[1] <= g_level[LEVELS - 1].next[1];
        export_i[2] <= g_level[LEVELS - 1].next[2];
        export_on <= exporting;
      end
      if (dsp_phase == 2'd3) begin
        export_q[0] <= g_level[LEVELS - 1].next[0];
        export_q[1] <= g_level[LEVELS - 1].next[1];
        export_q[2] <= g_level[LEVELS - 1].next[2];
      end
    end
  end

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      cancel_out <= '0;
    end else if (dsp_phase == 2'd0) begin
      cancel_out <= export_on ? rotation_result(export_i[0], export_i[1], export_i[2]) : 16'd0;
    end else if (dsp_phase == 2'd1) begin
      cancel_out <= export_on ? rotation_result(export_q[0], export_q[1], export_q[2]) : 16'd0;
    end
  end

  // BACK ROTATION
  // The back rotation's product words are also taken into registers of their own, I at
  // the end of beat 0 and Q at the end of beat 1, and their sums one clk_dsp cycle later.
  // The clk_qtr edge after the sums saturates them into the N hold, so the residual of a
  // loop sample uses N of the sample before (datapath chapter, Schedule).
  logic [33:0]        back_i [0:2];
  logic [33:0]        back_q [0:2];
  logic [38:0]        neighbours_i;
  logic [38:0]        neighbours_q;
  logic signed [15:0] neighbours_hold_i;
  logic signed [15:0] neighbours_hold_q;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      back_i[0] <= 34'd16384;
      back_i[1] <= '0;
      back_i[2] <= '0;
      back_q[0] <= 34'd16384;
      back_q[1] <= '0;
      back_q[2] <= '0;
      neighbours_i <= '0;
      neighbours_q <= '0;
    end else begin
      if (dsp_phase == 2'd0) begin
        back_i[0] <= g_level[LEVELS - 1].next[0];
        back_i[1] <= g_level[LEVELS - 1].next[1];
        back_i[2] <= g_level[LEVELS - 1].next[2];
      end
      if (dsp_phase == 2'd1) begin
        back_q[0] <= g_level[LEVELS - 1].next[0];
        back_q[1] <= g_level[LEVELS - 1].next[1];
        back_q[2] <= g_level[LEVELS - 1].next[2];
        neighbours_i <= rotation_sums(back_i[0], back_i[1], back_i[2]);
      end
      if (dsp_phase == 2'd2) begin
        neighbours_q <= rotation_sums(back_q[0], back_q[1], back_q[2]);
      end
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      neighbours_hold_i <= '0;
      neighbours_hold_q <= '0;
    end else begin
      neighbours_hold_i <= rotation_limit(neighbours_i);
      neighbours_hold_q <= rotation_limit(neighbours_q);
    end
  end

  // RESIDUAL
  // The residual r = filtered - n enters the low-pass and the corrected feedback
  // through one adder each after the decimator, with every
  // term that depends on registers alone formed beforehand. With m = ~n = -n - 1,
  // r = f + m + 1, and each rounded share of r splits exactly into shifted f, shifted m
  // and a carry from their low bits:
  //   floor((r + 1) / 2) = floor(f / 2) + floor(m / 2) + (f[0] & m[0]) + 1
  //   floor((r + 2) / 4) = floor(f / 4) + floor(m / 4) + floor((f[1:0] + m[1:0] + 3) / 4)
  // The results equal those of the formulas in the datapath chapter bit for bit.
  logic signed [17:0] complement_i;
  logic signed [17:0] complement_q;

  assign complement_i = ~18'(neighbours_hold_i);
  assign complement_q = ~18'(neighbours_hold_q);

  // DECIMATOR HOLD
  // N is one loop sample late, so the shares, the low-pass and an open carrier's whole
  // residual take the decimator's sample of that loop sample too. The open carrier's
  // feedback only feeds the capture, which counts the extra sample in its lag. A closed
  // carrier with the cancellation switched off takes the whole residual with the sample
  // itself and keeps the loop latency.
  logic signed [15:0] filtered_hold_i;
  logic signed [15:0] filtered_hold_q;

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      filtered_hold_i <= '0;
      filtered_hold_q <= '0;
    end else begin
      filtered_hold_i <= filtered_i;
      filtered_hold_q <= filtered_q;
    end
  end

  // RESIDUAL LOW-PASS
  // One pole near 54 kHz for a carrier with no neighbour within 100 kHz:
  // s' = s + floor((256 r - s) / 128) in 26 bits, kept to 25. As 256 r is a multiple of
  // 128, that is s + floor(-s / 128) + 2 r, so the state's part is formed from the
  // register and r adds in as 2 f + 2 m + 2.
  logic signed [24:0] lowpass_i;
  logic signed [24:0] lowpass_q;
  logic               filtering;

  assign filtering = enable && (share == 2'd0);

  function automatic logic signed [24:0] lowpass_next(
    input logic signed [24:0] state,
    input logic signed [17:0] complement
  );
    logic signed [25:0] negated;
    logic [24:0]        kept;
    negated = -26'(state);
    kept = 25'(26'(state) + (negated >>> 7) + 26'sd2);
    return signed'(kept + (25'(complement) << 1));
  endfunction

  // The state's part and the back rotation's come from registers alone; the
  // decimator's sample adds to them last.
  logic [24:0] lowpass_base_i;
  logic [24:0] lowpass_base_q;

  assign lowpass_base_i = lowpass_next(lowpass_i, complement_i);
  assign lowpass_base_q = lowpass_next(lowpass_q, complement_q);

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      lowpass_i <= '0;
      lowpass_q <= '0;
    end else if (filtering) begin
      lowpass_i <= signed'(lowpass_base_i + (25'(filtered_hold_i) << 1));
      lowpass_q <= signed'(lowpass_base_q + (25'(filtered_hold_q) << 1));
    end
  end

  // CORRECTED FEEDBACK
  // Own model plus a share of the residual: 1/4, 1/2 or the low-passed whole (CANCEL).
  // An open or switched-off carrier takes the whole residual, which is its decimated
  // sample less the other carriers' models, and a closed one beside an open carrier
  // (cancel_en low) its model alone. The sum is saturated to 16 bits.
  // The terms of registers alone (own model, low-pass, back rotation, constants) are
  // summed into base first; the decimator's sample then adds to base with the carry
  // of its low bits.
  function automatic logic [17:0] base_part(
    input logic signed [15:0] own,
    input logic signed [17:0] complement,
    input logic signed [24:0] lowpass,
    input logic               whole,
    input logic               alone,
    input logic [1:0]         part
  );
    logic [17:0] fixed;
    logic [17:0] from_complement;
    fixed = 18'(own);
    from_complement = '0;
    if (whole) begin
      fixed = '0;
      from_complement = complement;
    end else if (!alone) begin
      case (part)
        2'd0: fixed = 18'(own) + 18'((lowpass + 25'sd128) >>> 8);
        2'd1: begin
          fixed = 18'(own) + 18'd1;
          from_complement = 18'(complement >>> 1);
        end
        2'd2: from_complement = 18'(complement >>> 2);
        default: ;
      endcase
    end
    return fixed + from_complement;
  endfunction

  function automatic logic signed [15:0] corrected(
    input logic [17:0]        base,
    input logic signed [15:0] filtered,
    input logic signed [17:0] complement,
    input logic               whole,
    input logic               alone,
    input logic [1:0]         part
  );
    logic [17:0]        from_filtered;
    logic [1:0]         low;
    logic [3:0]         low_bits;
    logic signed [17:0] sum;
    low_bits = 4'(filtered[1:0]) + 4'(complement[1:0]) + 4'd3;
    from_filtered = '0;
    low = '0;
    if (whole) begin
      from_filtered = 18'(filtered);
      low = 2'd1;
    end else if (!alone) begin
      case (part)
        2'd1: begin
          from_filtered = 18'(filtered >>> 1);
          low = {1'b0, filtered[0] & complement[0]};
        end
        2'd2: begin
          from_filtered = 18'(filtered >>> 2);
          low = low_bits[3:2];
        end
        default: ;
      endcase
    end
    sum = signed'(base + from_filtered + 18'(low));
    if (sum > 18'sd32767) begin
      return 16'sh7fff;
    end else if (sum < -18'sd32768) begin
      return 16'sh8000;
    end
    return sum[15:0];
  endfunction

  // The decimator's own sample enters only the whole residual of a closed carrier, so its
  // clk_half path sees no selection of the mode. Every other case, the open carrier's whole
  // residual included, adds the held sample to a base chosen from registers.
  logic               whole;
  logic               alone;
  logic               opened;
  logic               direct;
  logic [17:0]        base_i;
  logic [17:0]        base_q;
  logic [17:0]        whole_base_i;
  logic [17:0]        whole_base_q;
  logic [17:0]        held_base_i;
  logic [17:0]        held_base_q;

  assign whole = !exporting;
  assign alone = !cancel_enable;
  assign opened = (mode == MODE_OPEN);
  assign direct = whole && !opened;
  assign base_i = base_part(own_i[1], complement_i, lowpass_i, 1'b0, alone, share);
  assign base_q = base_part(own_q[1], complement_q, lowpass_q, 1'b0, alone, share);
  assign whole_base_i = base_part(own_i[1], complement_i, lowpass_i, 1'b1, alone, share);
  assign whole_base_q = base_part(own_q[1], complement_q, lowpass_q, 1'b1, alone, share);
  assign held_base_i = opened ? whole_base_i : base_i;
  assign held_base_q = opened ? whole_base_q : base_q;

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      feedback_i <= '0;
      feedback_q <= '0;
    end else if (direct) begin
      feedback_i <= corrected(whole_base_i, filtered_i, complement_i, 1'b1, alone, share);
      feedback_q <= corrected(whole_base_q, filtered_q, complement_q, 1'b1, alone, share);
    end else begin
      feedback_i <= corrected(held_base_i, filtered_hold_i, complement_i, opened, alone, share);
      feedback_q <= corrected(held_base_q, filtered_hold_q, complement_q, opened, alone, share);
    end
  end

endmodule
