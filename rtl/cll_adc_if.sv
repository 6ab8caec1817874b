// ADC input register that feeds every carrier.
module cll_adc_if
  import cll_pkg::*;
(
  input  logic                 clk_half,
  input  logic                 rst_n,
  input  logic [ADC_WIDTH-1:0] adc_data,
  output logic [ADC_WIDTH-1:0] fb_data
);

  // The ADC bus goes straight into this row, which drives the four carrier ports.
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      fb_data <= '0;
    end else begin
      fb_data <= adc_data;
    end
  end

endmodule
