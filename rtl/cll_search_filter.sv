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
  input  logic        window,
  input  logic        window_first,
  input  logic        energy,
  input  logic        energy_first,
  output logic [15:0] filtered
);

  localparam int POLE_SHIFT = 3;  // pole at 1 - 2^-3, a corner near 860 kHz at 43.2 MS/s

  logic signed [19:0] window_state;
  logic signed [19:0] energy_state;
  logic signed [19:0] scaled;
  logic signed [19:0] base;
  logic signed [20:0] difference;
  logic signed [21:0] biased;
  logic signed [17:0] rounded;
  logic signed [19:0] next_state;
  logic signed [15:0] output_word;

  assign scaled = {sample, 4'd0};
  always_comb begin
    if (energy) begin
      base = energy_first ? scaled : energy_state;
    end else begin
      base = window_first ? scaled : window_state;
    end
  end

  // The state is a low-pass of X and stays within its range, so 20 bits hold it.
  assign difference = {scaled[19], scaled} - {base[19], base};
  assign next_state = base + 20'(difference >>> POLE_SHIFT);
  assign biased = {difference[20], difference} + 22'sd8;
  assign rounded = biased[21:4];
  assign output_word = (rounded > 18'sd32767) ? 16'sh7FFF : (rounded < -18'sd32768) ? 16'sh8000 : rounded[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= '0;
      energy_state <= '0;
      filtered <= '0;
    end else begin
      if (window && !energy) begin
        window_state <= next_state;
      end
      if (energy) begin
        energy_state <= next_state;
      end
      filtered <= enable ? output_word : sample;
    end
  end

endmodule
