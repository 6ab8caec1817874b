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

  logic signed [TX_WIDTH-1:0] sample [CARRIERS];
  logic signed [18:0]         total;
  logic signed [18:0]         scaled;
  logic                       clip;
  logic                       clip_window;

  // CARRIER SAMPLES
  // The carriers' tx_data cross up to 3.5 mm of band to the east end, so they are
  // registered there as they come, and the sum takes the next cycle.
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        sample[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        sample[c] <= tx_data[c];
      end
    end
  end

  // SUM, ROUND AND SATURATE
  assign total = 19'(sample[0]) + 19'(sample[1]) + 19'(sample[2]) + 19'(sample[3]) + 19'sd8;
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
