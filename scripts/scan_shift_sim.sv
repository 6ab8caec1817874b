`timescale 1ns/10ps

module scan_shift_sim;

  localparam int  CHAINS      = 4;
  localparam int  MARKER_BITS = 16;
  localparam int  MAX_CYCLES  = 65536;
  localparam real PERIOD      = 20.0;            // 50 MHz shift clock

  logic              clk_dsp = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk_dsp = ~clk_dsp;

  // LEVEL UNDER TEST
  // Data inputs are held low so that the functional logic behind the scan muxes stays known.
`ifdef LEVEL_TOP
  cll_top dut (
    .clk_dsp    (clk_dsp),
    .clk_bb     (1'b0),
    .clk_cfg    (1'b0),
    .rst_dsp_n  (1'b1),
    .rst_bb_n   (1'b1),
    .rst_cfg_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .adc_data   (12'd0),
    .adc_phase  (),
    .dac_data   (),
    .bb_valid   (1'b0),
    .bb_carrier (2'd0),
    .bb_iq      (32'd0),
    .bb_ready   (),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (12'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .cfg_irq    ()
  );
`else
  cll_carrier dut (
    .clk_dsp       (clk_dsp),
    .clk_half      (clk_dsp),
    .clk_qtr       (clk_dsp),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fb_data       (12'd0),
    .ref_valid     (1'b0),
    .ref_iq        (32'd0),
    .reg_wr        (1'b0),
    .reg_addr      (4'd0),
    .reg_wdata     (32'd0),
    .sum_clip      (1'b0),
    .cap_start     (1'b0),
    .cap_done      (),
    .car_status    (),
    .srch_rd       (1'b0),
    .srch_wr       (1'b0),
    .srch_wdata    (32'd0),
    .srch_ref_addr (9'd0),
    .srch_fb_addr  (9'd0),
    .srch_data     (),
    .tx_data       ()
  );
`endif

  // PATTERN
  // Each chain gets 0011 repeated with a marker of its own after the first eight bits. The marker
  // carries the chain number, so chains that trade segments are caught even when their lengths
  // agree, and its arrival at scan_out gives the length that the netlist really has.
  localparam int LEAD = 8;
  localparam int TAIL = 64;

  function automatic logic pattern_bit(int chain, int cycle);
    logic [MARKER_BITS-1:0] marker;
    marker = {12'b1110_1101_0000, 4'(chain)};
    if (cycle >= LEAD && cycle < LEAD + MARKER_BITS)
      return marker[MARKER_BITS - 1 - (cycle - LEAD)];
    return cycle % 4 >= 2;
  endfunction

  // SHIFT AND COMPARE
  // scan_out is sampled half a period before each rising edge, so for a chain of length L the
  // bit seen before edge t is the bit driven before edge t - L.
  int   length [CHAINS];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int   longest;
  int   cycles;
  int   misses;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("ERROR no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + LEAD + MARKER_BITS + TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR chains of %0d flops are longer than this bench takes", longest);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_dsp);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
    end

    misses = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      int found;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== pattern_bit(chain, cycle - length[chain])) begin
          if (first_wrong < 0)
            first_wrong = cycle;
          wrong++;
        end
      end

      found = -1;
      for (int delay = 0; delay + LEAD + MARKER_BITS <= cycles && found < 0; delay++) begin
        int match;
        match = 1;
        for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++)
          if (seen[delay + LEAD + bit_index][chain] !== pattern_bit(chain, LEAD + bit_index))
            match = 0;
        if (match)
          found = delay;
      end

      if (wrong == 0)
        $display("CHAIN %0d PASS length %0d marker %0d", chain, length[chain], found);
      else begin
        string window;
        window = "";
        for (int cycle = first_wrong; cycle < first_wrong + 24 && cycle < cycles; cycle++)
          window = {window, $sformatf("%b", seen[cycle][chain])};
        $display("CHAIN %0d FAIL length %0d marker %0d wrong %0d first %0d seen %s", chain,
                 length[chain], found, wrong, first_wrong, window);
        misses++;
      end
    end

    $display("DONE %0d cycles %0d failing chains", cycles, misses);
    $finish;
  end

endmodule
