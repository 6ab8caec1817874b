// Numerically controlled oscillator with a split phase accumulator and quarter-wave sine table.
module cll_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        frequency,       // phase increment per clock
  input  logic [15:0]        phase_offset,
  input  logic               clear,           // accumulator reads zero after this edge
  output logic [23:0]        cosine_digits,     // radix-4 Booth digits {negate, one, two}, digit k at 3k
  output logic [23:0]        minus_sine_digits  // both users subtract the sine product
);

  // ACCUMULATOR
  // The upper half runs one edge behind the lower half so that each 16-bit add
  // and its carry fit one clk_dsp cycle.
  logic [15:0] accumulator_low;
  logic        carry;
  logic        clear_high;
  logic [15:0] accumulator_high;
  logic [16:0] low_sum;

  assign low_sum = {1'b0, accumulator_low} + {1'b0, frequency[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_low <= '0;
      carry <= 1'b0;
      clear_high <= 1'b0;
    end else begin
      clear_high <= clear;
      if (clear) begin
        accumulator_low <= '0;
        carry <= 1'b0;
      end else begin
        accumulator_low <= low_sum[15:0];
        carry <= low_sum[16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_high <= '0;
    end else if (clear_high) begin
      accumulator_high <= '0;
    end else begin
      accumulator_high <= accumulator_high + frequency[31:16] + {15'd0, carry};
    end
  end

  // PHASE
  // The offset is delayed by one edge so that it pairs with the accumulator
  // value of the same edge.
  logic [15:0] offset_delayed;
  logic [9:0]  phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_delayed <= '0;
      phase <= '0;
    end else begin
      offset_delayed <= phase_offset;
      phase <= 10'((accumulator_high + offset_delayed) >> 6);
    end
  end

  // TABLE LOOKUP
  // Both table reads are needed every cycle because sine and cosine of one
  // phase fall in neighbouring quadrants.
  logic [7:0]  index;
  logic [14:0] direct_lookup;
  logic [14:0] mirror_lookup;
  logic [14:0] direct;
  logic [14:0] mirror;
  logic [1:0]  quadrant;

  assign index = phase[7:0];

  cll_sine_rom u_direct_rom (
    .index     (index),
    .magnitude (direct_lookup)
  );

  cll_sine_rom u_mirror_rom (
    .index     (~index),
    .magnitude (mirror_lookup)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct <= '0;
      mirror <= '0;
      quadrant <= '0;
    end else begin
      direct <= direct_lookup;
      mirror <= mirror_lookup;
      quadrant <= phase[9:8];
    end
  end

  // QUADRANT FOLDING
  // Both users multiply by these words, so they leave as radix-4 Booth digits.
  // The digits of a table magnitude are formed directly, and a negative value
  // only flips every negate bit, which needs no adder.
  function automatic logic [23:0] digits(input logic [14:0] magnitude, input logic negative);
    logic [16:0] bits;
    logic [23:0] code;
    bits = {1'b0, magnitude, 1'b0};
    for (int k = 0; k < 8; k++) begin
      code[3 * k + 2] = bits[2 * k + 2] ^ negative;
      code[3 * k + 1] = bits[2 * k + 1] ^ bits[2 * k];
      code[3 * k] = (bits[2 * k + 2] & !bits[2 * k + 1] & !bits[2 * k]) | (!bits[2 * k + 2] & bits[2 * k + 1] & bits[2 * k]);
    end
    return code;
  endfunction

  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;

  assign sine_magnitude = quadrant[0] ? mirror : direct;
  assign cosine_magnitude = quadrant[0] ? direct : mirror;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minus_sine_digits <= '0;
      cosine_digits <= '0;
    end else begin
      minus_sine_digits <= digits(sine_magnitude, !quadrant[1]);
      cosine_digits <= digits(cosine_magnitude, quadrant[1] ^ quadrant[0]);
    end
  end

endmodule
