// Down-converter from real feedback samples to baseband I/Q.
module cll_downconv (
  input  logic               clk_half,
  input  logic               rst_n,
  input  logic signed [11:0] feedback,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] minus_sine,
  output logic signed [15:0] baseband_i,
  output logic signed [15:0] baseband_q
);

  // MIX AND ROUND
  // The products stay within 2048 x 32767, so the rounded results fit 16 bits
  // and need no saturation.
  logic signed [27:0] product_i;
  logic signed [27:0] product_q;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  assign product_i = feedback * cosine;
  assign product_q = feedback * minus_sine;
  assign rounded_i = 16'((product_i + 28'sd1024) >>> 11);
  assign rounded_q = 16'((product_q + 28'sd1024) >>> 11);

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      baseband_i <= '0;
      baseband_q <= '0;
    end else begin
      baseband_i <= rounded_i;
      baseband_q <= rounded_q;
    end
  end

endmodule
