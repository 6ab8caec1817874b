// Divided DSP clocks by pulse swallowing on the clk_dsp root.
module cll_clkgen (
  input  logic       clk_dsp_root,
  input  logic       test_mode,
  input  logic       rst_divider_n,  // asserted on a clk_qtr edge, released at e1
  input  logic       rst_n,
  output logic       clk_dsp,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic [1:0] phase,
  output logic       adc_phase
);

  logic enable_half;
  logic enable_qtr;
  logic clearing;  // clear seen on the last clk_dsp edge

  // GATES
  cll_clock_gate u_gate_dsp (
    .clk         (clk_dsp_root),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (clk_dsp)
  );

  cll_clock_gate u_gate_half (
    .clk         (clk_dsp_root),
    .enable      (enable_half),
    .test_enable (test_mode),
    .gated_clk   (clk_half)
  );

  cll_clock_gate u_gate_qtr (
    .clk         (clk_dsp_root),
    .enable      (enable_qtr),
    .test_enable (test_mode),
    .gated_clk   (clk_qtr)
  );

  // PHASE COUNTER
  // The counter is cleared through its D input and the gates are held open by a register of the
  // clear, because an asynchronous change between two edges could move a gate's enable while its
  // latch closes and cut a pulse short. The clear is released one edge after e0, so it loads 1,
  // which leaves the counter where a release at e0 would.
  always_ff @(posedge clk_dsp) begin
    if (!rst_divider_n) begin
      phase <= 2'd1;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk_dsp) begin
    clearing <= ~rst_divider_n;
  end

  assign enable_half = ~phase[0] | clearing;
  assign enable_qtr = (phase == 2'd0) | clearing;

  // CONVERTER PHASE
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      adc_phase <= 1'b0;
    end else begin
      adc_phase <= phase[0];
    end
  end

endmodule
