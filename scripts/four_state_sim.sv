`timescale 1ns/10ps

module four_state_sim;

  localparam real DSP_PERIOD = 5.787;
  localparam real BB_PERIOD  = 10.0;
  localparam real CFG_PERIOD = 20.0;

  // Minimum reset lengths, in cycles of the reset's own clock
  localparam int DSP_RESET_CYCLES = 12;
  localparam int BB_RESET_CYCLES  = 7;
  localparam int CFG_RESET_CYCLES = 13;

  localparam int RUN_CYCLES = 500;              // clk_dsp cycles watched after the last release

  // CLOCKS
  // clk_bb and clk_cfg start off the clk_dsp grid, so edges of the three domains never coincide.
  logic clk_dsp = 1'b0;
  logic clk_bb  = 1'b0;
  logic clk_cfg = 1'b0;

  always #(DSP_PERIOD / 2.0) clk_dsp = ~clk_dsp;

  initial begin
    #1.3;
    forever #(BB_PERIOD / 2.0) clk_bb = ~clk_bb;
  end

  initial begin
    #3.1;
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  // DESIGN
  // Every input other than the resets is held at a known idle value.
  logic        rst_dsp_n = 1'b0;
  logic        rst_bb_n  = 1'b0;
  logic        rst_cfg_n = 1'b0;

  wire         bb_ready;
  wire  [13:0] dac_data;
  wire         adc_phase;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         cfg_irq;
  wire  [3:0]  scan_out;

  cll_top dut (
    .clk_dsp    (clk_dsp),
    .clk_bb     (clk_bb),
    .clk_cfg    (clk_cfg),
    .rst_dsp_n  (rst_dsp_n),
    .rst_bb_n   (rst_bb_n),
    .rst_cfg_n  (rst_cfg_n),
    .bb_valid   (1'b0),
    .bb_iq      (32'd0),
    .bb_carrier (2'd0),
    .bb_ready   (bb_ready),
    .adc_data   (12'd0),
    .dac_data   (dac_data),
    .adc_phase  (adc_phase),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (12'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_irq    (cfg_irq),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // RESETS
  // All three are asserted from time zero and each is released after its own minimum length.
  int released = 0;

  initial begin
    repeat (DSP_RESET_CYCLES) @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    released++;
  end

  initial begin
    repeat (BB_RESET_CYCLES) @(negedge clk_bb);
    rst_bb_n = 1'b1;
    released++;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    released++;
  end

  // OUTPUT WATCH
  // Outputs are sampled on every falling clk_dsp edge once all resets are released, and the first
  // unknown time of each is kept.
  localparam int OUTPUTS = 7;

  string   names [OUTPUTS] = '{"bb_ready", "cfg_ack", "cfg_rdata", "cfg_irq", "adc_phase",
                               "dac_data", "scan_out"};
  realtime first_unknown [OUTPUTS];
  logic    unknown [OUTPUTS];

  // An unknown that an if statement reads as false can hold the DSP release back, and every
  // output then sits at its known reset value. The watch therefore also asks for a toggling
  // adc_phase and a raised bb_ready, which idle inputs give once all resets are released.
  int   adc_phase_changes = 0;
  logic last_adc_phase;

  function automatic void sample(realtime now);
    if (adc_phase !== last_adc_phase)
      adc_phase_changes++;
    last_adc_phase = adc_phase;
    unknown[0] = $isunknown(bb_ready);
    unknown[1] = $isunknown(cfg_ack);
    unknown[2] = $isunknown(cfg_rdata);
    unknown[3] = $isunknown(cfg_irq);
    unknown[4] = $isunknown(adc_phase);
    unknown[5] = $isunknown(dac_data);
    unknown[6] = $isunknown(scan_out);
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown[index] && first_unknown[index] < 0)
        first_unknown[index] = now;
  endfunction

  initial begin
    int failures;
    realtime release_time;

    for (int index = 0; index < OUTPUTS; index++)
      first_unknown[index] = -1;

    wait (released == 3);
    release_time = $realtime;
    $display("RELEASED %0.1f ns", release_time);
    last_adc_phase = adc_phase;

    repeat (RUN_CYCLES) begin
      @(negedge clk_dsp);
      sample($realtime);
    end

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_unknown[index] < 0) begin
        $display("OUTPUT %-9s KNOWN", names[index]);
      end else begin
        $display("OUTPUT %-9s UNKNOWN from %0.1f ns", names[index], first_unknown[index]);
        failures++;
      end
    end
    $display("FINAL bb_ready %b cfg_ack %b cfg_rdata %h cfg_irq %b adc_phase %b dac_data %h scan_out %b",
             bb_ready, cfg_ack, cfg_rdata, cfg_irq, adc_phase, dac_data, scan_out);
    $display("ACTIVITY adc_phase changes %0d bb_ready %b", adc_phase_changes, bb_ready);
    $display("DONE %0d cycles after release, %0d outputs unknown", RUN_CYCLES, failures);
    $finish;
  end

endmodule
