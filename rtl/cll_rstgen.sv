// Reset synchronizers for the DSP, modem and control clocks.
module cll_rstgen (
  input  logic       clk_dsp,
  input  logic       clk_qtr,
  input  logic       clk_bb,
  input  logic       clk_cfg,
  input  logic       test_mode,
  input  logic       rst_dsp_pin_n,
  input  logic       rst_bb_pin_n,
  input  logic       rst_cfg_pin_n,
  input  logic [1:0] phase,
  output logic       rst_divider_n,
  output logic       rst_dsp_n,
  output logic       rst_control_n,
  output logic       table_run,
  output logic       rst_bb_n,
  output logic       rst_cfg_n
);

  logic rst_synced_n;
  logic release_q;
  logic release_seen;
  logic stop_seen_n;
  logic stop_n;
  logic table_run_q;
  logic control_q;

  // DSP RESET
  cll_reset_sync u_dsp_sync (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_pin_n),
    .test_mode (test_mode),
    .rst_out_n (rst_synced_n)
  );

  // Release on the clk_dsp edge that is also a clk_qtr edge, so every DSP clock starts a full cycle after it.
  always_ff @(posedge clk_dsp or negedge rst_synced_n) begin
    if (!rst_synced_n) begin
      release_q <= 1'b0;
    end else if (phase == 2'd0) begin
      release_q <= 1'b1;
    end
  end

  assign rst_dsp_n = test_mode ? rst_dsp_pin_n : release_q;

  // CONTROL RESET
  // The logic that sets up channel-table accesses must not be cleared between two clk_qtr
  // edges. The pin is synchronized without reset, the table stop falls on the next clk_qtr
  // edge and the control reset one clk_qtr edge later.
  cll_sync2 u_stop_sync (
    .clk   (clk_dsp),
    .rst_n (1'b1),
    .d     (rst_dsp_pin_n),
    .q     (stop_seen_n)
  );

  assign stop_n = test_mode ? rst_dsp_pin_n : stop_seen_n;

  // control_q rises on the clk_qtr edge that follows release_seen, which is e5 with release_q,
  // whichever clk_dsp edge the two synchronizers see the pin on. release_seen is a register of
  // the synchronizer output, so control_q never samples that output's asynchronous clear.
  always_ff @(posedge clk_dsp) begin
    release_seen <= rst_synced_n;
  end

  always_ff @(posedge clk_qtr) begin
    table_run_q <= stop_n;
    control_q <= control_q ? table_run_q : (stop_n & release_seen);
  end

  assign table_run = table_run_q;

  // Each OR asserts when control_q falls, its other input being low by then, and releases
  // with the other input, so the release timing of the top stays that of release_q.
  assign rst_control_n = test_mode ? rst_dsp_pin_n : (release_q | control_q);
  assign rst_divider_n = test_mode ? rst_dsp_pin_n : (rst_synced_n | control_q);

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
