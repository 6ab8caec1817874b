// Up-converter from baseband I/Q to a real intermediate-frequency sample.
module cll_upconv (
  input  logic               clk_dsp,
  input  logic               rst_n,
  input  logic signed [17:0] baseband_i,
  input  logic signed [17:0] baseband_q,
  input  logic [23:0]        cosine,        // Booth digits of the NCO words
  input  logic [23:0]        minus_sine,
  output logic signed [15:0] transmit      // rounded and clamped, for the port register
);

  // PRODUCT TREE
  // A library multiplier ends in a carry-propagate add that does not fit a
  // clk_dsp cycle after its array. I x cos and Q x (-sin) are therefore formed
  // as radix-4 Booth rows, eight per NCO word, whose digits come registered
  // from the NCO. The rows are reduced together by 3:2 compressors to three
  // words and registered in that form. Each row's sign
  // bit is inverted, and the offsets that this costs are a constant added to
  // the first negate row. The negate bits of each product fill the even bits
  // of their own row, so the rounding constant 2^14 goes in as 2^13 in each.
  localparam int ROWS = 18;
  localparam int LEVELS = 5;
  localparam logic [35:0] SIGN_OFFSETS = 36'((64'd1 << 36) - (64'h5555 << 20));
  localparam logic [35:0] HALF_ROUNDING = 36'd8192;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int k = 0; k < level; k++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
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

  logic [35:0] negate_cosine;
  logic [35:0] negate_sine;
  logic [35:0] rows [0:ROWS-1];
  logic [35:0] product [0:2];

  always_comb begin
    negate_cosine = SIGN_OFFSETS | HALF_ROUNDING;
    negate_sine = HALF_ROUNDING;
    for (int k = 0; k < 8; k++) begin
      negate_cosine[2 * k] = cosine[3 * k + 2];
      negate_sine[2 * k] = minus_sine[3 * k + 2];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_row
    assign rows[k] = row(baseband_i, cosine[3 * k +: 3], k);
    assign rows[8 + k] = row(baseband_q, minus_sine[3 * k +: 3], k);
  end
  assign rows[16] = negate_cosine;
  assign rows[17] = negate_sine;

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

  // A reset triple sums to the rounding constant alone, so it reads as zero.
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      product[0] <= 36'd16384;
      product[1] <= '0;
      product[2] <= '0;
    end else begin
      product[0] <= g_level[LEVELS - 1].next[0];
      product[1] <= g_level[LEVELS - 1].next[1];
      product[2] <= g_level[LEVELS - 1].next[2];
    end
  end

  // RESULT
  // One more compressor leaves a sum and a carry word. Their low 15 bits fall
  // below the rounding point and give only a carry. Bits
  // 25:15 and 35:26 are added for both values of their carry-in, so the port
  // register is left with a pair of selects and the clamp.
  logic [71:0] last_level;
  logic [35:0] product_sum;
  logic [35:0] product_carry;
  logic        low_carry_next;
  logic        low_carry;
  logic [11:0] middle;
  logic [11:0] middle_plus_one;
  logic [9:0]  upper;
  logic [9:0]  upper_plus_one;

  assign last_level = compress(product[0], product[1], product[2]);
  assign product_sum = last_level[71:36];
  assign product_carry = last_level[35:0];
  assign low_carry_next = 16'({1'b0, product_sum[14:0]} + {1'b0, product_carry[14:0]}) >= 16'd32768;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      low_carry <= 1'b0;
      middle <= '0;
      middle_plus_one <= '0;
      upper <= '0;
      upper_plus_one <= '0;
    end else begin
      low_carry <= low_carry_next;
      middle <= {1'b0, product_sum[25:15]} + {1'b0, product_carry[25:15]};
      middle_plus_one <= {1'b0, product_sum[25:15]} + {1'b0, product_carry[25:15]} + 12'd1;
      upper <= product_sum[35:26] + product_carry[35:26];
      upper_plus_one <= product_sum[35:26] + product_carry[35:26] + 10'd1;
    end
  end

  // CLAMP
  // Feeds the tx_data port register.
  logic [11:0]        middle_part;
  logic signed [20:0] scaled;

  assign middle_part = low_carry ? middle_plus_one : middle;
  assign scaled = signed'({middle_part[11] ? upper_plus_one : upper, middle_part[10:0]});

  always_comb begin
    if (scaled > 21'sd32767) begin
      transmit = 16'sh7fff;
    end else if (scaled < -21'sd32768) begin
      transmit = 16'sh8000;
    end else begin
      transmit = scaled[15:0];
    end
  end

endmodule
