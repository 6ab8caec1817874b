// Sum of the four carriers' cancellation exports and the enable that every carrier receives.
module cll_cancel_sum
  import cll_pkg::*;
(
  input  logic                  clk_dsp,
  input  logic                  clk_qtr,
  input  logic                  rst_n,
  input  logic [15:0]           cancel_out [CARRIERS],
  input  logic [CARRIERS-1:0]   open_loop,      // MODE copy reads 1
  output logic [15:0]           cancel_in,
  output logic                  cancel_en
);

  // EXPORTS SUM
  // Every carrier exports on the same beats, so the sum runs on every clk_dsp
  // edge and each carrier picks its I and Q by its own beat.
  logic signed [17:0] total;

  always_comb begin
    total = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      total = total + 18'(signed'(cancel_out[c]));
    end
  end

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      cancel_in <= '0;
    end else if (total > 18'sd32767) begin
      cancel_in <= 16'h7fff;
    end else if (total < -18'sd32768) begin
      cancel_in <= 16'h8000;
    end else begin
      cancel_in <= total[15:0];
    end
  end

  // RESIDUAL ENABLE
  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      cancel_en <= 1'b0;
    end else begin
      cancel_en <= !(|open_loop);
    end
  end

endmodule
