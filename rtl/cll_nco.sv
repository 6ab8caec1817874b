// Numerically controlled oscillator with a split phase accumulator and quarter-wave sine table.
module cll_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        frequency,       // phase increment per clock
  input  logic [15:0]        phase_offset,
  input  logic               clear,           // accumulator reads zero after this edge
  output logic signed [15:0] cosine,
  output logic signed [15:0] minus_sine       // both users subtract the sine product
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
  logic signed [15:0] sine_magnitude;
  logic signed [15:0] cosine_magnitude;

  assign sine_magnitude = quadrant[0] ? {1'b0, mirror} : {1'b0, direct};
  assign cosine_magnitude = quadrant[0] ? {1'b0, direct} : {1'b0, mirror};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minus_sine <= '0;
      cosine <= '0;
    end else begin
      minus_sine <= quadrant[1] ? sine_magnitude : -sine_magnitude;
      cosine <= (quadrant[1] ^ quadrant[0]) ? -cosine_magnitude : cosine_magnitude;
    end
  end

endmodule
