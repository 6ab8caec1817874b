// Reset synchronizers for the DSP, modem and control clocks.
module cll_rstgen (
  input  logic       clk_dsp,
  input  logic       clk_bb,
  input  logic       clk_cfg,
  input  logic       test_mode,
  input  logic       rst_dsp_pin_n,
  input  logic       rst_bb_pin_n,
  input  logic       rst_cfg_pin_n,
  input  logic [1:0] phase,
  output logic       rst_first_n,
  output logic       rst_dsp_n,
  output logic       rst_bb_n,
  output logic       rst_cfg_n
);

  logic rst_second_n;
  logic release_q;

  // DSP RESET
  cll_reset_sync #(
    .STAGES (1)
  ) u_dsp_first (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_pin_n),
    .test_mode (test_mode),
    .rst_out_n (rst_first_n)
  );

  cll_reset_sync #(
    .STAGES (1)
  ) u_dsp_second (
    .clk       (clk_dsp),
    .rst_in_n  (rst_first_n),
    .test_mode (test_mode),
    .rst_out_n (rst_second_n)
  );

  // Release on the clk_dsp edge that is also a clk_qtr edge, so every DSP clock starts a full cycle after it.
  always_ff @(posedge clk_dsp or negedge rst_second_n) begin
    if (!rst_second_n) begin
      release_q <= 1'b0;
    end else if (phase == 2'd0) begin
      release_q <= 1'b1;
    end
  end

  assign rst_dsp_n = test_mode ? rst_dsp_pin_n : release_q;

  // MODEM AND CONTROL RESETS
  // The modem side also takes the DSP reset, so a reset on either side empties the FIFOs.
  cll_reset_sync u_bb_sync (
    .clk       (clk_bb),
    .rst_in_n  (rst_bb_pin_n & rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (rst_bb_n)
  );

  cll_reset_sync u_cfg_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_pin_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cfg_n)
  );

endmodule
