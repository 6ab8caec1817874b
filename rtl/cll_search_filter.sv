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
  // any of its three low bits set. Each state has an add of its own straight from its register,
  // and a stream's first word loads X after the add, so the loop holds one add and a multiplexer.
  logic signed [19:0] window_state;
  logic signed [19:0] energy_state;
  logic signed [19:0] scaled;
  logic signed [19:0] window_next_state;
  logic signed [19:0] energy_next_state;
  logic signed [19:0] selected;
  logic signed [21:0] biased;
  logic signed [17:0] rounded;
  logic signed [15:0] output_word;

  function automatic logic signed [19:0] advance(input logic signed [19:0] state, input logic signed [19:0] word);
    return state + (word >>> POLE_SHIFT) + ~(state >>> POLE_SHIFT) + $signed({19'd0, ~|state[POLE_SHIFT-1:0]});
  endfunction

  assign scaled = {sample, 4'd0};
  assign window_next_state = first ? scaled : advance(window_state, scaled);
  assign energy_next_state = first ? scaled : advance(energy_state, scaled);

  // y + 8 = X - s + 8, rounded to the word; y is 0 at a stream's first word
  assign selected = energy ? energy_state : window_state;
  assign biased = {scaled[19], scaled[19], scaled} + {~selected[19], ~selected[19], ~selected} + 22'sd9;
  assign rounded = biased[21:4];
  assign output_word = first ? 16'sd0
                     : (rounded > 18'sd32767) ? 16'sh7FFF : (rounded < -18'sd32768) ? 16'sh8000 : rounded[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= '0;
      energy_state <= '0;
      filtered <= '0;
    end else begin
      if (window && !energy) begin
        window_state <= window_next_state;
      end
      if (energy) begin
        energy_state <= energy_next_state;
      end
      filtered <= enable ? output_word : sample;
    end
  end

endmodule
