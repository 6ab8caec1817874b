// Down-converter from real feedback samples to baseband I/Q.
module cll_downconv (
  input  logic               clk_half,
  input  logic               rst_n,
  input  logic signed [11:0] feedback,
  input  logic [23:0]        cosine,       // Booth digits of the NCO words
  input  logic [23:0]        minus_sine,
  output logic signed [15:0] baseband_i,
  output logic signed [15:0] baseband_q
);

  // MIX AND ROUND
  // Each product is summed from eight radix-4 Booth rows of the feedback
  // sample and a row that holds the negate bits, the offsets of the inverted
  // row sign bits and the rounding constant 2^10. The constant has bits 10 and
  // 14 set, where negate bits 5 and 7 also sit. Each such pair goes in as the
  // inverted negate bit in place and the negate bit one position up, which
  // adds the same value. The products stay within 2048 x 32767, so the
  // rounded results fit 16 bits and need no saturation.
  localparam logic [27:0] CONSTANT_ROW = 28'((64'd1 << 28) - (64'h5555 << 13) + 64'd1024);

  function automatic logic [27:0] row(
    input logic signed [11:0] multiplicand,
    input logic [2:0]         code,
    input int                 k
  );
    logic [13:0] wide;
    logic [13:0] selected;
    logic [27:0] bits;
    wide = 14'(multiplicand);
    selected = ({14{code[1]}} & wide) | ({14{code[0]}} & {wide[12:0], 1'b0});
    selected = selected ^ {14{code[2]}};
    selected[13] = !selected[13];
    bits = '0;
    bits[2 * k +: 14] = selected;
    return bits;
  endfunction

  function automatic logic signed [15:0] mix(
    input logic signed [11:0] sample,
    input logic [23:0]        code
  );
    logic [27:0] rows [0:8];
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
    logic [27:0] sum_f;
    logic [27:0] carry_f;
    logic [27:0] sum_g;
    logic [27:0] carry_g;
    rows[8] = CONSTANT_ROW;
    for (int k = 0; k < 8; k++) begin
      rows[k] = row(sample, code[3 * k +: 3], k);
      if (CONSTANT_ROW[2 * k]) begin
        rows[8][2 * k] = !code[3 * k + 2];
        rows[8][2 * k + 1] = code[3 * k + 2];
      end else begin
        rows[8][2 * k] = code[3 * k + 2];
      end
    end
    sum_a = rows[0] ^ rows[1] ^ rows[2];
    carry_a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum_b = rows[3] ^ rows[4] ^ rows[5];
    carry_b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    sum_c = rows[6] ^ rows[7] ^ rows[8];
    carry_c = ((rows[6] & rows[7]) | (rows[6] & rows[8]) | (rows[7] & rows[8])) << 1;
    sum_d = sum_a ^ carry_a ^ sum_b;
    carry_d = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    sum_e = carry_b ^ sum_c ^ carry_c;
    carry_e = ((carry_b & sum_c) | (carry_b & carry_c) | (sum_c & carry_c)) << 1;
    sum_f = sum_d ^ carry_d ^ sum_e;
    carry_f = ((sum_d & carry_d) | (sum_d & sum_e) | (carry_d & sum_e)) << 1;
    sum_g = sum_f ^ carry_f ^ carry_e;
    carry_g = ((sum_f & carry_f) | (sum_f & carry_e) | (carry_f & carry_e)) << 1;
    return 16'((sum_g + carry_g) >> 11);
  endfunction

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      baseband_i <= '0;
      baseband_q <= '0;
    end else begin
      baseband_i <= mix(feedback, cosine);
      baseband_q <= mix(feedback, minus_sine);
    end
  end

endmodule
