// Sum of the four carriers' cancellation exports and the enable that every carrier receives.
module cll_cancel_sum
  import cll_pkg::*;
(
  input  logic                  clk_dsp,
  input  logic                  clk_qtr,
  input  logic                  rst_n,
  input  logic [15:0]           cancel_out [CARRIERS],
  input  logic [CARRIERS-1:0]   open_loop,      // MODE copy reads 1
  output logic [15:0]           cancel_in,
  output logic                  cancel_en
);

  // EXPORTS SUM
  // Every carrier exports on the same beats, so the sum runs on every clk_dsp
  // edge and each carrier picks its I and Q by its own beat. The exports come
  // from up to 1.5 mm away late in the cycle, and cancel_in goes as far, so the
  // sum is split across its register. Before it, the four words are compressed
  // to two and bits [8:0] and, for either carry out of them, bits [17:9] are
  // added; each of these adds is a carry select of two blocks, with the upper
  // block formed for both carries in, so no carry ripples over more than five
  // bits. After it, the carry chooses the high bits and the saturation, which
  // is decided for both high words alike, on the way to the carriers' cancel_in
  // pins. cancel_in still follows the exports by exactly one clk_dsp cycle and
  // is formed from registers alone.
  logic [17:0] word [CARRIERS];
  logic [17:0] first_sum, first_carry, second_sum, second_carry;
  logic [5:0]  low_block;          // bits [4:0] and their carry out
  logic [4:0]  low_upper_zero;     // bits [8:5] and their carry out,
  logic [4:0]  low_upper_one;      // without and with a carry in
  logic [5:0]  high_block_zero;    // bits [13:9] and their carry out,
  logic [5:0]  high_block_one;     // without and with a carry in
  logic [3:0]  high_upper_zero;    // bits [17:14], without and with a carry in
  logic [3:0]  high_upper_one;
  logic [8:0]  low_bits;           // total[8:0]
  logic        low_carry;
  logic [8:0]  high_zero;          // total[17:9] without and with the low carry
  logic [8:0]  high_one;
  logic        above_zero, below_zero, above_one, below_one, above, below;
  logic [15:0] total;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      word[c] = 18'(signed'(cancel_out[c]));
    end
    first_sum       = word[0] ^ word[1] ^ word[2];
    first_carry     = {(word[0][16:0] & word[1][16:0]) | (word[0][16:0] & word[2][16:0])
                       | (word[1][16:0] & word[2][16:0]), 1'b0};
    second_sum      = first_sum ^ first_carry ^ word[3];
    second_carry    = {(first_sum[16:0] & first_carry[16:0]) | (first_sum[16:0] & word[3][16:0])
                       | (first_carry[16:0] & word[3][16:0]), 1'b0};
    low_block       = 6'(second_sum[4:0]) + 6'(second_carry[4:0]);
    low_upper_zero  = 5'(second_sum[8:5]) + 5'(second_carry[8:5]);
    low_upper_one   = 5'(second_sum[8:5]) + 5'(second_carry[8:5]) + 5'd1;
    high_block_zero = 6'(second_sum[13:9]) + 6'(second_carry[13:9]);
    high_block_one  = 6'(second_sum[13:9]) + 6'(second_carry[13:9]) + 6'd1;
    high_upper_zero = second_sum[17:14] + second_carry[17:14];
    high_upper_one  = second_sum[17:14] + second_carry[17:14] + 4'd1;
  end

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      low_bits  <= '0;
      low_carry <= 1'b0;
      high_zero <= '0;
      high_one  <= '0;
    end else begin
      low_bits  <= {low_block[5] ? low_upper_one[3:0] : low_upper_zero[3:0], low_block[4:0]};
      low_carry <= low_block[5] ? low_upper_one[4] : low_upper_zero[4];
      high_zero <= {high_block_zero[5] ? high_upper_one : high_upper_zero, high_block_zero[4:0]};
      high_one  <= {high_block_one[5] ? high_upper_one : high_upper_zero, high_block_one[4:0]};
    end
  end

  // SATURATION
  // total[17:15] are high word bits [8:6]: the sum lies above the 16-bit range when
  // total[17] is clear and either of the other two is set, below it when total[17]
  // is set and the other two are not both set.
  always_comb begin
    above_zero = !high_zero[8] && (high_zero[7] || high_zero[6]);
    below_zero = high_zero[8] && !(high_zero[7] && high_zero[6]);
    above_one  = !high_one[8] && (high_one[7] || high_one[6]);
    below_one  = high_one[8] && !(high_one[7] && high_one[6]);
    above      = low_carry ? above_one : above_zero;
    below      = low_carry ? below_one : below_zero;
    total      = {low_carry ? high_one[6:0] : high_zero[6:0], low_bits};
    if (above) begin
      cancel_in = 16'h7fff;
    end else if (below) begin
      cancel_in = 16'h8000;
    end else begin
      cancel_in = total;
    end
  end

  // RESIDUAL ENABLE
  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      cancel_en <= 1'b0;
    end else begin
      cancel_en <= !(|open_loop);
    end
  end

endmodule
