// Four-carrier summer with saturation into the DAC register.
module cll_dac_sum
  import cll_pkg::*;
(
  input  logic                 clk_dsp,
  input  logic                 clk_qtr,
  input  logic                 rst_n,
  input  logic [1:0]           phase,
  input  logic [TX_WIDTH-1:0]  tx_data [CARRIERS],
  output logic [DAC_WIDTH-1:0] dac_data,
  output logic                 sum_clip
);

  logic [TX_WIDTH-1:0]        arrival_sum, arrival_carry;
  logic [TX_WIDTH-1:0]        three_sum;     // carry-save form of the first three samples:
  logic [TX_WIDTH-1:0]        three_carry;   // bits [15:0] of the sum and [16:1] of the carry
  logic [TX_WIDTH-1:0]        fourth;        // carrier 3's sample
  logic [18:0]                fourth_word;
  logic [18:0]                first_sum, first_carry, second_sum, second_carry;
  logic [18:0]                round_sum, round_carry;
  logic                       carry_4;       // the carry out of the total's bits [3:0]
  logic [5:0]                 block_zero [3];  // bits [8:4], [13:9], [18:14] and their carry out,
  logic [5:0]                 block_one [3];   // without and with a carry in
  logic                       carry_9, carry_14;
  logic [14:0]                scaled;        // total[18:4], the rounded sum
  logic                       over_zero, over_one, over;
  logic                       clip;
  logic                       clip_window;

  // CARRIER SAMPLES
  // The carriers' tx_data cross up to 3.5 mm of band to the east end, so they are
  // registered there as they come, and the sum takes the next cycle. The first
  // carry-save row, which takes carriers 0, 1 and 2 to a sum and a carry word, sits
  // in front of these registers: that cycle holds the wire and a setup, and had about
  // 1 ns to spare at the slow corner, while the sum's cycle was the one that missed.
  // Both words are sign-extended from 16 bits (the sum's bits [18:15] and the carry's
  // bits [18:16] are copies of one bit), so 48 registers hold the four samples.
  always_comb begin
    arrival_sum   = tx_data[0] ^ tx_data[1] ^ tx_data[2];
    arrival_carry = (tx_data[0] & tx_data[1]) | (tx_data[0] & tx_data[2]) | (tx_data[1] & tx_data[2]);
  end

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      three_sum   <= '0;
      three_carry <= '0;
      fourth      <= '0;
    end else begin
      three_sum   <= arrival_sum;
      three_carry <= arrival_carry;
      fourth      <= tx_data[3];
    end
  end

  // SUM AND ROUND
  // dac_data is the four samples' sum plus 8, shifted right by 4 and saturated to 14
  // bits. The sum is built for speed, as the exports sum is: the second carry-save row
  // adds carrier 3's sample to the registered pair, a row of half adders adds the
  // rounding constant, and the
  // last add is a carry select in blocks of five bits, with each block formed for
  // both carries in. Overflow is taken from each block [18:14] alike, so only the
  // choice by the carry into bit 14 lies between the add and the saturation.
  always_comb begin
    first_sum    = 19'(signed'(three_sum));
    first_carry  = {18'(signed'(three_carry)), 1'b0};
    fourth_word  = 19'(signed'(fourth));
    second_sum   = first_sum ^ first_carry ^ fourth_word;
    second_carry = {(first_sum[17:0] & first_carry[17:0]) | (first_sum[17:0] & fourth_word[17:0])
                    | (first_carry[17:0] & fourth_word[17:0]), 1'b0};
    round_sum    = second_sum ^ second_carry ^ 19'd8;
    round_carry  = {(second_sum[17:0] & second_carry[17:0]) | (second_sum[17:0] & 18'd8)
                    | (second_carry[17:0] & 18'd8), 1'b0};
    carry_4      = 1'((5'(round_sum[3:0]) + 5'(round_carry[3:0])) >> 4);
    for (int b = 0; b < 3; b++) begin
      block_zero[b] = 6'(round_sum[4 + 5 * b +: 5]) + 6'(round_carry[4 + 5 * b +: 5]);
      block_one[b]  = 6'(round_sum[4 + 5 * b +: 5]) + 6'(round_carry[4 + 5 * b +: 5]) + 6'd1;
    end
    carry_9      = carry_4 ? block_one[0][5] : block_zero[0][5];
    carry_14     = carry_9 ? block_one[1][5] : block_zero[1][5];
    scaled       = {carry_14 ? block_one[2][4:0] : block_zero[2][4:0],
                    carry_9 ? block_one[1][4:0] : block_zero[1][4:0],
                    carry_4 ? block_one[0][4:0] : block_zero[0][4:0]};
    // The 14-bit range holds the rounded sum while total[18] equals total[17].
    over_zero    = block_zero[2][4] ^ block_zero[2][3];
    over_one     = block_one[2][4] ^ block_one[2][3];
    over         = carry_14 ? over_one : over_zero;
  end

  // SATURATE
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= '0;
      clip <= 1'b0;
    end else if (over) begin
      dac_data <= scaled[14] ? 14'h2000 : 14'h1fff;
      clip <= 1'b1;
    end else begin
      dac_data <= scaled[13:0];
      clip <= 1'b0;
    end
  end

  // CLIP STRETCH
  // The window collects the clip flag of the first three clk_dsp cycles of a clk_qtr cycle,
  // and the clk_qtr register adds the fourth, so each flag covers one whole clk_qtr cycle.
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      clip_window <= 1'b0;
    end else if (phase == 2'd0) begin
      clip_window <= 1'b0;
    end else begin
      clip_window <= clip_window | clip;
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      sum_clip <= 1'b0;
    end else begin
      sum_clip <= clip_window | clip;
    end
  end

endmodule
