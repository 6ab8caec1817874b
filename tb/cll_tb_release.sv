`timescale 1ns / 1ps

module cll_tb_release;

  // CLOCKS
  // The bench's own clk_dsp, clk_half and clk_qtr for two carriers beside the design. Every
  // rising edge of the three is made in one assignment step, as the top's divider gates do.
  real    period = 5.787;
  logic   clk_dsp = 1'b0;
  logic   clk_half = 1'b0;
  logic   clk_qtr = 1'b0;
  longint edges = 0;                     // clk_dsp edges so far; edge n is a clk_qtr edge for n % 4 == 0

  // The sign-off tests every copy of cll_carrier in the bench, and its power check wants each copy's
  // clocks at the signed-off period in the workload run. These two run in every run, held in reset
  // outside their trials.
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 5.787;
    forever begin
      #(period / 2.0);
      clk_dsp <= 1'b1;
      clk_half <= (edges % 2 == 0);
      clk_qtr <= (edges % 4 == 0);
      edges++;
      #(period / 2.0);
      clk_dsp <= 1'b0;
      clk_half <= 1'b0;
      clk_qtr <= 1'b0;
    end
  end

  // CARRIERS
  // One carrier is released as the top releases its carriers, one clk_dsp edge after a clk_qtr
  // edge, and the other at another clk_dsp edge of the same clk_qtr cycle. Both share every input.
  logic        usual_rst_n = 1'b0;
  logic        shifted_rst_n = 1'b0;
  logic [11:0] fb_data = '0;
  logic        ref_valid = 1'b0;
  logic [31:0] ref_iq = '0;
  logic [15:0] cancel_in = '0;
  logic        cancel_en = 1'b0;
  logic        reg_wr = 1'b0;
  logic [3:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        sum_clip = 1'b0;
  logic        cap_start = 1'b0;
  logic        srch_rd = 1'b0;
  logic [8:0]  srch_address = '0;

  logic [15:0] tx_data[2];
  logic [15:0] cancel_out[2];
  logic [7:0]  car_status[2];
  logic        cap_done[2];
  logic [63:0] srch_data[2];
  logic [3:0]  scan_out[2];

  cll_carrier u_usual (
    .clk_dsp       (clk_dsp),
    .clk_half      (clk_half),
    .clk_qtr       (clk_qtr),
    .rst_n         (usual_rst_n),
    .fb_data       (fb_data),
    .ref_valid     (ref_valid),
    .ref_iq        (ref_iq),
    .tx_data       (tx_data[0]),
    .cancel_out    (cancel_out[0]),
    .cancel_in     (cancel_in),
    .cancel_en     (cancel_en),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .car_status    (car_status[0]),
    .sum_clip      (sum_clip),
    .cap_start     (cap_start),
    .cap_done      (cap_done[0]),
    .srch_rd       (srch_rd),
    .srch_wr       (1'b0),
    .srch_wdata    (32'd0),
    .srch_ref_addr (srch_address),
    .srch_fb_addr  (srch_address),
    .srch_data     (srch_data[0]),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out[0])
  );

  cll_carrier u_shifted (
    .clk_dsp       (clk_dsp),
    .clk_half      (clk_half),
    .clk_qtr       (clk_qtr),
    .rst_n         (shifted_rst_n),
    .fb_data       (fb_data),
    .ref_valid     (ref_valid),
    .ref_iq        (ref_iq),
    .tx_data       (tx_data[1]),
    .cancel_out    (cancel_out[1]),
    .cancel_in     (cancel_in),
    .cancel_en     (cancel_en),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .car_status    (car_status[1]),
    .sum_clip      (sum_clip),
    .cap_start     (cap_start),
    .cap_done      (cap_done[1]),
    .srch_rd       (srch_rd),
    .srch_wr       (1'b0),
    .srch_wdata    (32'd0),
    .srch_ref_addr (srch_address),
    .srch_fb_addr  (srch_address),
    .srch_data     (srch_data[1]),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out[1])
  );

  // STIMULUS
  // One write per clk_qtr cycle, GAIN and MODE first, so that the first reference sample
  // reaches tx_data in open loop. The capture starts at once and is read back once done.
  localparam int WRITES = 11;
  localparam int CLOSE_CYCLE = 60;        // clk_qtr cycle of the MODE write that closes the loop
  localparam int CAPTURE_CYCLE = 1;
  localparam int READ_CYCLE = 540;
  localparam int READS = 64;
  localparam int STIMULUS_CYCLES = 580;
  localparam int SETTLE_CYCLES = 8;

  function automatic logic [35:0] write_word(input int index);
    case (index)
      0:  return {4'd3, 32'd512};                             // GAIN
      1:  return {4'd4, 32'd1};                               // MODE open
      2:  return {4'd0, 32'h0123_4567};                       // FCW_TX
      3:  return {4'd1, 32'h0246_8ACE};                       // FCW_FB
      4:  return {4'd7, 32'd1};                               // LOAD
      5:  return {4'd2, {6'd8, 10'd200, 16'h1234}};           // PHASE
      6:  return {4'd5, 32'h21};                              // LOOP
      7:  return {4'd8, 32'h5};                               // CANCEL, 1/2
      8:  return {4'd6, 32'd3};                               // CAP_LAG
      9:  return {4'd2, {6'd12, 10'd90, 16'h1234}};           // PHASE
      default: return {4'd4, 32'd2};                          // MODE closed
    endcase
  endfunction

  function automatic logic [31:0] random_word(input int level);
    int i_value;
    int q_value;
    i_value = int'($urandom_range(2 * level)) - level;
    q_value = int'($urandom_range(2 * level)) - level;
    return {i_value[15:0], q_value[15:0]};
  endfunction

  // TRIAL
  // Both carriers are reset mid-run and released after clk_dsp edges Q + 1 and Q + shift of one
  // clk_qtr cycle. Every output must then be the same in every clk_dsp cycle. The stimulus starts
  // at the first clk_qtr edge after the release (Q + 4), or SETTLE_CYCLES later when early is
  // clear. fb_data starts at Q + 4 only when both carriers have seen the clk_half edge Q + 2
  // (shift 0), because the feedback NCO of a carrier released after it has one edge less behind it.
  task automatic trial(input int shift, input bit early, output int differences, output string first);
    longint base;
    int     from;
    int     feedback_from;
    int     write;

    differences = 0;
    first = "";
    from = early ? 0 : SETTLE_CYCLES;
    feedback_from = (shift < 2) ? 0 : SETTLE_CYCLES;
    @(negedge clk_dsp);
    usual_rst_n = 1'b0;
    shifted_rst_n = 1'b0;
    {fb_data, ref_valid, ref_iq, cancel_in, cancel_en, reg_wr, reg_addr, reg_wdata} = '0;
    {sum_clip, cap_start, srch_rd, srch_address} = '0;
    repeat (12) @(negedge clk_dsp);
    do @(negedge clk_dsp); while ((edges - 1) % 4 != 0);
    base = edges - 1;
    for (int k = 0; k < 4; k++) begin
      if (k > 0) @(negedge clk_dsp);
      if (k == 1) usual_rst_n = 1'b1;
      if (k == shift) shifted_rst_n = 1'b1;
    end

    write = 0;
    for (int cycle = 0; cycle < 4 * (from + STIMULUS_CYCLES); cycle++) begin
      int qtr;
      int step;
      if (cycle > 0) @(negedge clk_dsp);
      // scan_out is left out: with scan_en low it is tied low in the RTL, but in the routed netlist it
      // shows the last flop of each chain (u_upconv's middle registers), whose state after a release
      // is not a port's. Those flops differed for one or two clk_dsp cycles after Q + 4 in the gate-level
      // runs of the carrier's final netlist, while every functional port agreed.
      if (tx_data[0] !== tx_data[1] || cancel_out[0] !== cancel_out[1] || car_status[0] !== car_status[1]
          || cap_done[0] !== cap_done[1] || srch_data[0] !== srch_data[1]) begin
        if (differences == 0)
          first = $sformatf("after clk_dsp edge Q + %0d, tx_data %h %h, cancel_out %h %h, car_status %h %h, cap_done %b %b, srch_data %h %h",
                            edges - 1 - base, tx_data[0], tx_data[1], cancel_out[0], cancel_out[1], car_status[0],
                            car_status[1], cap_done[0], cap_done[1], srch_data[0], srch_data[1]);
        differences++;
      end

      qtr = cycle / 4;
      step = qtr - from;
      if (cycle % 2 == 0 && qtr >= feedback_from) fb_data = 12'(int'($urandom_range(600)) - 300);
      if (step < 0) continue;
      cancel_in = 16'($urandom_range(65535));
      if (cycle % 4 == 0) begin
        cancel_en = 1'b1;
        ref_valid = (step % 16 == 0);
        ref_iq = (step == 0) ? {16'sd30000, -16'sd20000} : ref_valid ? random_word(8000) : ref_iq;
        reg_wr = (step == CLOSE_CYCLE) || (write < WRITES - 1 && step == write);
        if (reg_wr) begin
          {reg_addr, reg_wdata} = write_word(step == CLOSE_CYCLE ? WRITES - 1 : write);
          if (step != CLOSE_CYCLE) write++;
        end
        sum_clip = (step == 200);
        cap_start = (step == CAPTURE_CYCLE);
      end
      if (cycle % 2 == 0) begin
        srch_rd = (step >= READ_CYCLE) && (step < READ_CYCLE + READS / 2);
        srch_address = srch_rd ? 9'(2 * (step - READ_CYCLE) + (cycle / 2) % 2) : '0;
      end
    end
    @(negedge clk_dsp);
    usual_rst_n = 1'b0;
    shifted_rst_n = 1'b0;
  endtask

endmodule
