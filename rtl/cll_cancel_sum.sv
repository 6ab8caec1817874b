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
  // added (carry select). After it, the carry chooses the high bits and the
  // saturation follows on the way to the carriers' cancel_in pins. cancel_in
  // still follows the exports by exactly one clk_dsp cycle and is formed from
  // registers alone.
  logic [17:0] word [CARRIERS];
  logic [17:0] first_sum, first_carry, second_sum, second_carry;
  logic [9:0]  low_next;
  logic [8:0]  low_bits;     // total[8:0]
  logic        low_carry;
  logic [8:0]  high_zero;    // total[17:9] without and with the low carry
  logic [8:0]  high_one;
  logic [17:0] total;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      word[c] = 18'(signed'(cancel_out[c]));
    end
    first_sum    = word[0] ^ word[1] ^ word[2];
    first_carry  = {(word[0][16:0] & word[1][16:0]) | (word[0][16:0] & word[2][16:0])
                    | (word[1][16:0] & word[2][16:0]), 1'b0};
    second_sum   = first_sum ^ first_carry ^ word[3];
    second_carry = {(first_sum[16:0] & first_carry[16:0]) | (first_sum[16:0] & word[3][16:0])
                    | (first_carry[16:0] & word[3][16:0]), 1'b0};
    low_next     = 10'(second_sum[8:0]) + 10'(second_carry[8:0]);
  end

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      low_bits  <= '0;
      low_carry <= 1'b0;
      high_zero <= '0;
      high_one  <= '0;
    end else begin
      low_bits  <= low_next[8:0];
      low_carry <= low_next[9];
      high_zero <= second_sum[17:9] + second_carry[17:9];
      high_one  <= second_sum[17:9] + second_carry[17:9] + 9'd1;
    end
  end

  // SATURATION
  always_comb begin
    total = {low_carry ? high_one : high_zero, low_bits};
    if (!total[17] && (total[16] || total[15])) begin
      cancel_in = 16'h7fff;
    end else if (total[17] && !(total[16] && total[15])) begin
      cancel_in = 16'h8000;
    end else begin
      cancel_in = total[15:0];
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
