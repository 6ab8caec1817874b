// Search filter of one component of one SRAM stream (datapath chapter, Search filter).
// A first-order high-pass y = X - s, s = s + (y >>> 3), with X the read word and four fraction
// bits, whose state starts at the first word of its stream. The window state serves the lag
// period's window reads and the energy state the reference energy reads; a cycle carries at most
// one of them. The output register holds the filtered word, or with enable low the word itself.
module cll_search_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sample,
  input  logic        enable,
  input  logic        window_next,        // the stream flags of the word that the next edge brings
  input  logic        window_first_next,
  input  logic        energy_next,
  input  logic        energy_first_next,
  output logic [15:0] filtered
);

  localparam int POLE_SHIFT = 3;  // pole at 1 - 2^-3, a corner near 860 kHz at 43.2 MS/s

  // STREAM FLAGS
  // Registered here, one copy a filter, so that the state selection starts at a local flop.
  logic window;
  logic first;
  logic energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
      first <= 1'b0;
      energy <= 1'b0;
    end else begin
      window <= window_next;
      first <= energy_next ? energy_first_next : window_first_next;
      energy <= energy_next;
    end
  end

  // ARITHMETIC
  // X has four zero low bits, so (X - s) >>> 3 is (X >>> 3) - (s >>> 3), less one when s has
  // any of its three low bits set. The state's next value is then one carry-save row and a
  // carry select in blocks of five bits, each block formed for both carries in, because the
  // state loops back within one clk_half cycle.
  logic signed [19:0] window_state;
  logic signed [19:0] energy_state;
  logic signed [19:0] scaled;
  logic signed [19:0] base;
  logic [19:0]        step;
  logic [19:0]        inverse;
  logic [19:0]        row_sum;
  logic [19:0]        row_carry;
  logic [5:0]         block_zero [4];
  logic [5:0]         block_one [4];
  logic [3:0]         block_carry;
  logic [19:0]        next_state;
  logic signed [21:0] biased;
  logic signed [17:0] rounded;
  logic signed [15:0] output_word;
  logic               low_bits;

  assign scaled = {sample, 4'd0};
  assign base = first ? scaled : (energy ? energy_state : window_state);
  assign low_bits = |base[POLE_SHIFT-1:0];

  always_comb begin
    step = {{POLE_SHIFT{scaled[19]}}, scaled[19:POLE_SHIFT]};
    inverse = ~{{POLE_SHIFT{base[19]}}, base[19:POLE_SHIFT]};
    row_sum = base ^ step ^ inverse;
    row_carry = {(base[18:0] & step[18:0]) | (base[18:0] & inverse[18:0]) | (step[18:0] & inverse[18:0]),
                 ~low_bits};
    for (int b = 0; b < 4; b++) begin
      block_zero[b] = 6'(row_sum[5 * b +: 5]) + 6'(row_carry[5 * b +: 5]);
      block_one[b] = 6'(row_sum[5 * b +: 5]) + 6'(row_carry[5 * b +: 5]) + 6'd1;
    end
    block_carry[0] = 1'b0;
    for (int b = 1; b < 4; b++) begin
      block_carry[b] = block_carry[b-1] ? block_one[b-1][5] : block_zero[b-1][5];
    end
    for (int b = 0; b < 4; b++) begin
      next_state[5 * b +: 5] = block_carry[b] ? block_one[b][4:0] : block_zero[b][4:0];
    end
  end

  // y + 8 = X - s + 8, rounded to the word
  assign biased = {scaled[19], scaled[19], scaled} + {~base[19], ~base[19], ~base} + 22'sd9;
  assign rounded = biased[21:4];
  assign output_word = (rounded > 18'sd32767) ? 16'sh7FFF : (rounded < -18'sd32768) ? 16'sh8000 : rounded[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= '0;
      energy_state <= '0;
      filtered <= '0;
    end else begin
      if (window && !energy) begin
        window_state <= signed'(next_state);
      end
      if (energy) begin
        energy_state <= signed'(next_state);
      end
      filtered <= enable ? output_word : sample;
    end
  end

endmodule
