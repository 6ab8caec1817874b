// Two half-band interpolators from the loop rate to the DAC rate.
module cll_interp4 (
  input  logic               clk_dsp,
  input  logic               clk_half,
  input  logic               clk_qtr,
  input  logic               rst_n,
  input  logic               half_after_qtr,  // clk_half cycle began on a clk_qtr edge
  input  logic               dsp_after_half,  // clk_dsp cycle began on a clk_half edge
  input  logic signed [15:0] loop_i,          // loop filter output, a clk_qtr register
  input  logic signed [15:0] loop_q,
  input  logic signed [15:0] loop_next_i,     // its value after the next clk_qtr edge
  input  logic signed [15:0] loop_next_q,
  output logic signed [17:0] interpolated_i,
  output logic signed [17:0] interpolated_q
);

  // FIRST STAGE
  // Odd outputs are loaded on the clk_half edge halfway through a clk_qtr
  // cycle, even outputs on the clk_qtr edge.
  logic signed [17:0] half_rate_i;
  logic signed [17:0] half_rate_q;
  logic signed [17:0] half_rate_next_i;
  logic signed [17:0] half_rate_next_q;

  cll_halfband_interp u_first (
    .clk_in        (clk_qtr),
    .clk_out       (clk_half),
    .rst_n         (rst_n),
    .odd_next      (half_after_qtr),
    .sample_i      (18'(loop_i)),
    .sample_q      (18'(loop_q)),
    .sample_next_i (18'(loop_next_i)),
    .sample_next_q (18'(loop_next_q)),
    .output_i      (half_rate_i),
    .output_q      (half_rate_q),
    .output_next_i (half_rate_next_i),
    .output_next_q (half_rate_next_q)
  );

  // SECOND STAGE
  logic signed [17:0] unused_next_i;
  logic signed [17:0] unused_next_q;

  cll_halfband_interp u_second (
    .clk_in        (clk_half),
    .clk_out       (clk_dsp),
    .rst_n         (rst_n),
    .odd_next      (dsp_after_half),
    .sample_i      (half_rate_i),
    .sample_q      (half_rate_q),
    .sample_next_i (half_rate_next_i),
    .sample_next_q (half_rate_next_q),
    .output_i      (interpolated_i),
    .output_q      (interpolated_q),
    .output_next_i (unused_next_i),
    .output_next_q (unused_next_q)
  );

endmodule
