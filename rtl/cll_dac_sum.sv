// Four-carrier summer with saturation into the DAC register.
module cll_dac_sum
  import cll_pkg::*;
(
  input  logic                 clk_dsp,
  input  logic                 clk_qtr,
  input  logic                 rst_n,
  input  logic [1:0]           phase,
  input  logic [TX_WIDTH-1:0]  tx_data [CARRIERS],
  output logic [DAC_WIDTH-1:0] dac_data,
  output logic                 sum_clip
);

  localparam logic signed [18:0] DAC_MAX = 19'sd8191;
  localparam logic signed [18:0] DAC_MIN = -19'sd8192;

  logic signed [TX_WIDTH:0] pair_low;
  logic signed [TX_WIDTH:0] pair_high;
  logic signed [18:0]       total;
  logic signed [18:0]       scaled;
  logic                     clip;
  logic                     clip_window;

  // PAIR SUMS
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      pair_low <= '0;
      pair_high <= '0;
    end else begin
      pair_low <= {tx_data[0][TX_WIDTH-1], tx_data[0]} + {tx_data[1][TX_WIDTH-1], tx_data[1]};
      pair_high <= {tx_data[2][TX_WIDTH-1], tx_data[2]} + {tx_data[3][TX_WIDTH-1], tx_data[3]};
    end
  end

  // SUM, ROUND AND SATURATE
  assign total = 19'(pair_low) + 19'(pair_high) + 19'sd8;
  assign scaled = total >>> 4;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= '0;
      clip <= 1'b0;
    end else if (scaled > DAC_MAX) begin
      dac_data <= DAC_MAX[DAC_WIDTH-1:0];
      clip <= 1'b1;
    end else if (scaled < DAC_MIN) begin
      dac_data <= DAC_MIN[DAC_WIDTH-1:0];
      clip <= 1'b1;
    end else begin
      dac_data <= scaled[DAC_WIDTH-1:0];
      clip <= 1'b0;
    end
  end

  // CLIP STRETCH
  // The window collects the clip flag of the first three clk_dsp cycles of a clk_qtr cycle,
  // and the clk_qtr register adds the fourth, so each flag covers one whole clk_qtr cycle.
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      clip_window <= 1'b0;
    end else if (phase == 2'd0) begin
      clip_window <= 1'b0;
    end else begin
      clip_window <= clip_window | clip;
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      sum_clip <= 1'b0;
    end else begin
      sum_clip <= clip_window | clip;
    end
  end

endmodule
