// Half-band decimator by two from the feedback rate to the loop rate.
module cll_decim2 (
  input  logic               clk_half,
  input  logic               rst_n,
  input  logic signed [15:0] sample_i,    // newest sample, a clk_half register
  input  logic signed [15:0] sample_q,
  output logic signed [15:0] filtered_i,   // for the clk_qtr register of the corrected feedback
  output logic signed [15:0] filtered_q
);

  // DELAY LINE
  logic signed [15:0] delay_i [1:6];
  logic signed [15:0] delay_q [1:6];

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 6; k++) begin
        delay_i[k] <= '0;
        delay_q[k] <= '0;
      end
    end else begin
      delay_i[1] <= sample_i;
      delay_q[1] <= sample_q;
      for (int k = 2; k <= 6; k++) begin
        delay_i[k] <= delay_i[k-1];
        delay_q[k] <= delay_q[k-1];
      end
    end
  end

  // FILTER
  // Taps -1, 0, 9, 16, 9, 0, -1 over 32. The sum is formed from clk_half
  // registers and captured only on clk_qtr edges, after the neighbour
  // cancellation, which picks every other output.
  function automatic logic signed [15:0] filter(
    input logic signed [15:0] newest,
    input logic signed [15:0] third,
    input logic signed [15:0] centre,
    input logic signed [15:0] fifth,
    input logic signed [15:0] oldest
  );
    logic signed [21:0] total;
    logic signed [16:0] scaled;
    // One sum of all terms, with no shared partial sum, so that synthesis reduces
    // it in carry-save form ahead of a single carry-propagate adder.
    total = (22'(centre) <<< 4) + (22'(third) <<< 3) + 22'(third) + (22'(fifth) <<< 3)
          + 22'(fifth) - 22'(newest) - 22'(oldest) + 22'sd16;
    scaled = 17'(total >>> 5);
    if (scaled > 17'sd32767) begin
      return 16'sh7fff;
    end else if (scaled < -17'sd32768) begin
      return 16'sh8000;
    end
    return scaled[15:0];
  endfunction

  assign filtered_i = filter(sample_i, delay_i[2], delay_i[3], delay_i[4], delay_i[6]);
  assign filtered_q = filter(sample_q, delay_q[2], delay_q[3], delay_q[4], delay_q[6]);

endmodule
