// Half-band interpolator by two that crosses from a clock to one twice as fast.
module cll_halfband_interp (
  input  logic               clk_in,
  input  logic               clk_out,
  input  logic               rst_n,
  input  logic               odd_next,         // next clk_out edge is not a clk_in edge
  input  logic signed [17:0] sample_i,         // newest input, a clk_in register
  input  logic signed [17:0] sample_q,
  input  logic signed [17:0] sample_next_i,    // value that register takes on the next clk_in edge
  input  logic signed [17:0] sample_next_q,
  output logic signed [17:0] output_i,
  output logic signed [17:0] output_q,
  output logic signed [17:0] output_next_i,
  output logic signed [17:0] output_next_q
);

  // INPUT HISTORY
  // The whole odd output is formed on the clk_in edge that brings the newest
  // input, from that input's next value, so the faster clock only selects.
  logic signed [17:0] previous_i;
  logic signed [17:0] previous_q;
  logic signed [17:0] older_i;
  logic signed [17:0] older_q;
  logic signed [22:0] difference_i;
  logic signed [22:0] difference_q;

  function automatic logic signed [22:0] odd_sum(
    input logic signed [17:0] newest,
    input logic signed [17:0] newer,
    input logic signed [17:0] older,
    input logic signed [17:0] oldest
  );
    logic signed [22:0] pair;
    pair = 23'(newer) + 23'(older);
    return (pair <<< 3) + pair - 23'(oldest) - 23'(newest) + 23'sd8;
  endfunction

  always_ff @(posedge clk_in or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
      older_i <= '0;
      older_q <= '0;
      difference_i <= '0;
      difference_q <= '0;
    end else begin
      previous_i <= sample_i;
      previous_q <= sample_q;
      older_i <= previous_i;
      older_q <= previous_q;
      difference_i <= odd_sum(sample_next_i, sample_i, previous_i, older_i);
      difference_q <= odd_sum(sample_next_q, sample_q, previous_q, older_q);
    end
  end

  // OUTPUT
  // Even outputs carry the centre tap alone (gain two cancels the 16/32).
  assign output_next_i = odd_next ? 18'(difference_i >>> 4) : previous_i;
  assign output_next_q = odd_next ? 18'(difference_q >>> 4) : previous_q;

  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      output_i <= '0;
      output_q <= '0;
    end else begin
      output_i <= output_next_i;
      output_q <= output_next_q;
    end
  end

endmodule
