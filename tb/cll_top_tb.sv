`timescale 1ns / 1ps

module cll_top_tb;
  import cll_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CAPABILITY = 12'h001;
  localparam logic [11:0] ADDR_CONTROL    = 12'h002;
  localparam logic [11:0] ADDR_STATUS     = 12'h003;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h005;
  localparam logic [11:0] ADDR_CHAN_BASE  = 12'h006;
  localparam logic [11:0] ADDR_CHAN_STEP  = 12'h007;
  localparam logic [11:0] ADDR_LOOP       = 12'h008;
  localparam logic [11:0] ADDR_RETRAIN    = 12'h009;
  localparam logic [11:0] ADDR_TRAIN      = 12'h00B;
  localparam logic [11:0] ADDR_SWITCH     = 12'h010;
  localparam logic [11:0] ADDR_RESULT     = 12'h014;
  localparam logic [11:0] ADDR_UNDERFLOW  = 12'h018;
  localparam logic [11:0] ADDR_STALL      = 12'h01C;
  localparam logic [11:0] ADDR_CAR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_CARRIER    = 12'h040;
  localparam logic [11:0] ADDR_TABLE      = 12'h200;

  localparam logic [31:0] BLOCK_ID        = 32'h434C_4C01;
  localparam logic [31:0] CHAN_STEP_RESET = 32'd621378;
  localparam logic [31:0] TRAIN_RESET     = 32'h0800_0080;  // retry 2048, energy_min 128

  // carrier registers
  localparam int REG_FCW_TX  = 0;
  localparam int REG_FCW_FB  = 1;
  localparam int REG_PHASE   = 2;
  localparam int REG_GAIN    = 3;
  localparam int REG_MODE    = 4;
  localparam int REG_LOOP    = 5;
  localparam int REG_CAP_LAG = 6;
  localparam int REG_LOAD    = 7;
  localparam int REG_CANCEL  = 8;

  localparam int MODE_IDLE   = 0;
  localparam int MODE_OPEN   = 1;
  localparam int MODE_CLOSED = 2;
  localparam int MODE_HOLD   = 3;

  // interrupt bits
  localparam int IRQ_CLIP      = 4;
  localparam int IRQ_UNDERFLOW = 5;
  localparam int IRQ_STALL     = 6;
  localparam int IRQ_FAILED    = 7;
  localparam logic [31:0] IRQ_ALL = 32'hFF;

  // TIMING
  localparam int SLOT_CYCLES = 64;        // clk_dsp cycles per reference sample of one carrier
  localparam int LATENCY_BOUND = 40;
  localparam int RESET_DSP_CYCLES = 12;   // minimum low time of each reset, in its own clock
  localparam int RESET_BB_CYCLES = 7;
  localparam int RESET_CFG_CYCLES = 13;

  // CLOCKS
  real  dsp_period = 5.787;
  real  bb_period  = 10.0;
  real  cfg_period = 20.0;
  logic clk_dsp = 1'b0;
  logic clk_bb  = 1'b0;
  logic clk_cfg = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", dsp_period)) dsp_period = 5.787;
    forever #(dsp_period / 2.0) clk_dsp = ~clk_dsp;
  end

  // The bench clocks start off the clk_dsp grid, so edges of the three domains never coincide.
  // The scan clock check stops clk_bb low.
  bit bb_running = 1'b1;

  initial begin
    #1.3;
    forever begin
      #(bb_period / 2.0);
      if (bb_running || clk_bb) clk_bb = ~clk_bb;
    end
  end

  initial begin
    #3.1;
    forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
  end

  // DESIGN
  // The reset pins start high, so the first assertion is an edge that clears registers from any
  // start state, also in gate-level runs from random values.
  logic        rst_dsp_n = 1'b1;
  logic        rst_bb_n  = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        bb_valid;
  logic [31:0] bb_iq;
  logic [1:0]  bb_carrier;
  logic        bb_ready;
  logic signed [11:0] adc_data;
  logic signed [13:0] dac_data;
  logic        adc_phase;
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  logic [3:0]  scan_out;
  logic        test_mode = 1'b0;

  cll_top dut (
    .clk_dsp    (clk_dsp),
    .clk_bb     (clk_bb),
    .clk_cfg    (clk_cfg),
    .rst_dsp_n  (rst_dsp_n),
    .rst_bb_n   (rst_bb_n),
    .rst_cfg_n  (rst_cfg_n),
    .bb_valid   (bb_valid),
    .bb_iq      (bb_iq),
    .bb_carrier (bb_carrier),
    .bb_ready   (bb_ready),
    .adc_data   (adc_data),
    .dac_data   (dac_data),
    .adc_phase  (adc_phase),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_irq    (cfg_irq),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (scan_out)
  );

  // BENCH UNITS
  longint dsp_cycle = 0;

  always @(posedge clk_dsp) dsp_cycle <= dsp_cycle + 1;

  cll_tb_host host (
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .rst_dsp_n (rst_dsp_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  cll_tb_modem modem (
    .clk_bb     (clk_bb),
    .rst_bb_n   (rst_bb_n),
    .bb_ready   (bb_ready),
    .dsp_cycle  (dsp_cycle),
    .bb_valid   (bb_valid),
    .bb_iq      (bb_iq),
    .bb_carrier (bb_carrier)
  );

  cll_tb_plant plant (
    .clk_dsp   (clk_dsp),
    .dac_data  (dac_data),
    .adc_phase (adc_phase),
    .adc_data  (adc_data)
  );

  cll_tb_release carrier_release ();
  cll_tb_sums summers ();

  // RESULTS
  int    failures = 0;
  int    checks = 0;
  bit    show_checks = 0;                // print passed checks too
  string test = "";

  task automatic fail(input string text);
    failures++;
    $display("BENCH FAIL: %0t %s", $time, text);
  endtask

  // One check, with its figures in the text. A miss never stops the run, so a run with
  // a listed miss still judges and prints everything after it.
  task automatic judge(input bit passed, input string text);
    checks++;
    if (!passed) fail(text);
    else if (show_checks) $display("check passed: %s", text);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    judge(seen === wanted, $sformatf("%s read 0x%08h, expected 0x%08h", what, seen, wanted));
  endtask

  function automatic string pick(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  task automatic figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // CONTROL PORT ACCESS
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    host.write(address, data);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    host.read(address, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    host.read(address, data);
    expect_equal($sformatf("%s (0x%03h)", what, address), data, wanted);
  endtask

  // cfg_irq at the clk_cfg edge at which cfg_ack last rose, and the time of that edge
  logic    irq_at_ack = 1'b0;
  realtime ack_rose_at = 0.0;
  logic    ack_before = 1'b0;

  always @(negedge clk_cfg) begin
    if (cfg_ack && !ack_before) begin
      irq_at_ack = cfg_irq;
      ack_rose_at = $realtime - cfg_period / 2.0;
    end
    ack_before = cfg_ack;
  end

  // The upper half of PHASE ({L, K}) is kept here for the switch checks, because the
  // sequencer carries it over at LOAD and replaces only L at edge A.
  logic [15:0] phase_upper[4] = '{16'h0, 16'h0, 16'h0, 16'h0};

  task automatic carrier_write(input int carrier, input int register, input logic [31:0] data);
    host.write(ADDR_CARRIER + 12'(16 * carrier + register), data);
    if (register == REG_PHASE) phase_upper[carrier] = data[31:16];
  endtask

  // TIME
  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(negedge clk_dsp);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(negedge clk_cfg);
  endtask

  task automatic wait_bb(input int cycles);
    repeat (cycles) @(negedge clk_bb);
  endtask

  // Waits for the negedge before a clk_half edge; the next rising edge captures adc_data.
  task automatic wait_adc_slot();
    do @(negedge clk_dsp); while (!adc_phase);
  endtask

  // RESET RULES
  // Each reset clears its outputs without a clock edge, and no port takes a transfer
  // while the logic behind it is in reset.
  int   rule_failures = 0;

  task automatic rule_fail(input string text);
    if (rule_failures < 8) fail(text);
    else failures++;
    rule_failures++;
  endtask

  // From random start values a simulator clears a register only on an edge of its reset or
  // clock, and a reset that reaches a synchronizer through a gate already low makes no edge.
  // So at power-on the rules wait for two edges of each clock in reset; later resets are judged
  // from their first edge.
  bit rules_armed = 1'b0;

  initial begin
    wait (rst_dsp_n === 1'b0);
    repeat (2) @(posedge clk_bb);
    repeat (2) @(posedge clk_cfg);
    rules_armed = 1'b1;
  end

  // The checks run just after the falling edge, so a reset that the bench asserts on
  // that edge has already acted.
  always @(negedge clk_dsp) begin
    #0.2;
    if (rules_armed && !rst_dsp_n && (dac_data !== 14'h0 || adc_phase !== 1'b0))
      rule_fail($sformatf("dac_data %0d, adc_phase %b while rst_dsp_n is low", dac_data, adc_phase));
  end

  always @(posedge clk_bb)
    if (rules_armed && (!rst_bb_n || !rst_dsp_n) && bb_ready !== 1'b0) rule_fail("bb_ready high while a reset holds the modem port");

  always @(negedge clk_cfg) begin
    #0.2;
    if (rules_armed && !rst_cfg_n && (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0 || cfg_irq !== 1'b0))
      rule_fail($sformatf("cfg_ack %b, cfg_rdata 0x%08h, cfg_irq %b while rst_cfg_n is low", cfg_ack, cfg_rdata, cfg_irq));
  end

  // The DSP reset reaches the acknowledge through a synchronizer on clk_cfg, so cfg_ack may
  // still rise at the first three clk_cfg edges after the assertion.
  realtime dsp_reset_fell = 0.0;

  always @(negedge rst_dsp_n) dsp_reset_fell = $realtime;

  always @(posedge cfg_ack)
    if (!rst_dsp_n && $realtime > dsp_reset_fell + 3.0 * cfg_period)
      rule_fail($sformatf("cfg_ack rose %0.1f ns after rst_dsp_n fell, after the third clk_cfg edge",
                          $realtime - dsp_reset_fell));

  // RESET PULSES
  longint qtr_base = 0;                     // dsp_cycle of a clk_qtr edge after the first release

  task automatic reset_all();
    rst_dsp_n = 1'b0;
    rst_bb_n  = 1'b0;
    rst_cfg_n = 1'b0;
    wait_cfg(RESET_CFG_CYCLES + 4);
    @(negedge clk_dsp) rst_dsp_n = 1'b1;
    qtr_base = dsp_cycle + 2;
    @(negedge clk_bb) rst_bb_n = 1'b1;
    @(negedge clk_cfg) rst_cfg_n = 1'b1;
    wait_cfg(4);
  endtask

  // Pulses rst_bb_n low for the given number of clk_bb cycles, from a falling edge.
  task automatic pulse_bb_reset(input int cycles);
    @(negedge clk_bb);
    rst_bb_n = 1'b0;
    modem.holding = 1'b0;
    wait_bb(cycles);
    rst_bb_n = 1'b1;
  endtask

  // DAC TRACE
  localparam int TRACE_DEPTH = 65536;
  int     trace[TRACE_DEPTH];
  longint trace_start = 0;
  int     trace_length = 0;
  bit     tracing = 0;

  always @(negedge clk_dsp) begin
    if (tracing && trace_length < TRACE_DEPTH) begin
      trace[trace_length] = int'(dac_data);
      trace_length++;
    end
  end

  task automatic start_trace();
    @(negedge clk_dsp);
    trace_length = 0;
    trace_start  = dsp_cycle;
    tracing      = 1;
  endtask

  task automatic stop_trace();
    @(negedge clk_dsp);
    tracing = 0;
  endtask

  // OPEN-LOOP DECODER
  // One carrier transmits its reference in open loop while the others are idle. The
  // DAC trace is rebuilt with the bit-exact chain, one reference slot at a time: a
  // slot holds the next accepted word of that carrier or, on an underflow, zero.
  // A word that fits neither, or a word out of order, fails the decode.
  int          decode_carrier = 0;
  int          decode_gain = 256;
  logic [31:0] decode_fcw = 32'h4000_0000;
  int          decode_first_word = 0;
  longint      flush_time[$];              // clk_dsp cycle of a reset that flushes the FIFOs
  int          flush_next[$];              // first word accepted after that reset
  longint      flush_window = 512;         // clk_dsp cycles in which older words may still come out

  int          decoded_words = 0;
  int          decoded_underflows = 0;
  int          decoded_gaps = 0;               // underflows between words
  int          gaps_at_last_word = 0;
  int          decode_reached = 0;
  int          decoded_next = 0;               // index of the next word after the last one decoded
  string       decode_error = "";
  int          decoded_last = 0;

  function automatic bit window_matches(tx_chain chain, int d, int n, bit valid, logic [31:0] word,
                                        bit report);
    bit clip;
    for (int step = 0; step < 16; step++) begin
      int index;
      chain.step(valid && step == 0, word);
      index = d + 4 * (n + step);
      for (int k = 0; k < 4; k++) begin
        int expected;
        expected = dac_word(chain.out[k], 0, 0, 0, clip);
        if (index + k >= trace_length) return 1;
        if (trace[index + k] != expected) begin
          if (report)
            decode_error = $sformatf("DAC sample at clk_dsp cycle %0d is %0d, the model gives %0d",
                                     trace_start + index + k, trace[index + k], expected);
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic bit word_allowed(int w, longint slot_time);
    for (int e = 0; e < flush_time.size(); e++)
      if (w < flush_next[e] && slot_time >= flush_time[e] + flush_window) return 0;
    return 1;
  endfunction

  // The contents a slot may hold: an underflow, the next word, or after a reset the
  // first word accepted after it.
  function automatic void slot_choices(input int w, input longint slot_time, output logic [31:0] word[4],
                                       output int next[4], output int count);
    int words;
    words = modem.accepted[decode_carrier];
    count = 0;
    word[count] = '0;
    next[count] = w;
    count++;
    if (w < words && word_allowed(w, slot_time)) begin
      word[count] = modem.accepted_iq[decode_carrier][w];
      next[count] = w + 1;
      count++;
    end
    for (int e = 0; e < flush_time.size() && count < 4; e++) begin
      if (w < flush_next[e] && flush_next[e] < words && slot_time >= flush_time[e]) begin
        word[count] = modem.accepted_iq[decode_carrier][flush_next[e]];
        next[count] = flush_next[e] + 1;
        count++;
      end
    end
  endfunction

  // Returns 1 when the whole trace decodes with this alignment: d is the DAC sample
  // offset of the loop-sample grid, s the slot phase in loop samples and nco the
  // starting phase of the transmit NCO in steps of the word.
  function automatic bit decode_run(int d, int s, int nco, bit report);
    tx_chain chain;
    int      words;
    int      w;
    int      n;
    int      steps;
    chain = new();
    chain.gain = decode_gain;
    chain.fcw = decode_fcw;
    chain.acc = decode_fcw * nco;
    words = modem.accepted[decode_carrier];
    w = decode_first_word;
    steps = (trace_length - d) / 4;
    decoded_words = 0;
    decoded_underflows = 0;
    decoded_gaps = 0;
    gaps_at_last_word = 0;
    decode_reached = 0;
    decoded_next = w;

    // loop samples ahead of the first slot
    for (n = 0; n < s; n++) begin
      chain.step(1'b0, '0);
      for (int k = 0; k < 4; k++) begin
        bit clip;
        if (d + 4 * n + k < trace_length && trace[d + 4 * n + k] != dac_word(chain.out[k], 0, 0, 0, clip)) begin
          if (report)
            decode_error = $sformatf("DAC sample at clk_dsp cycle %0d is %0d ahead of the first slot",
                                     trace_start + d + 4 * n + k, trace[d + 4 * n + k]);
          return 0;
        end
      end
    end

    while (n + 32 <= steps) begin
      logic [31:0] choice_word[4];
      int          choice_next[4];
      bit          choice_valid[4];
      int          choices;
      int          viable;
      int          pick;
      longint      slot_time;

      slot_time = trace_start + d + 4 * n;
      slot_choices(w, slot_time, choice_word, choice_next, choices);

      // A choice must match its own slot and leave some choice for the next one.
      viable = 0;
      pick = 0;
      for (int h = 0; h < choices; h++) begin
        tx_chain trial;
        trial = chain.copy();
        choice_valid[h] = window_matches(trial, d, n, 1'b1, choice_word[h], 1'b0);
        if (choice_valid[h]) begin
          logic [31:0] later_word[4];
          int          later_next[4];
          int          later_choices;
          bit          continues;
          slot_choices(choice_next[h], slot_time + SLOT_CYCLES, later_word, later_next, later_choices);
          continues = 0;
          for (int g = 0; g < later_choices && !continues; g++)
            continues = window_matches(trial.copy(), d, n + 16, 1'b1, later_word[g], 1'b0);
          choice_valid[h] = continues;
        end
        if (choice_valid[h]) begin
          viable++;
          pick = h;
        end
      end

      if (viable == 0) begin
        if (report) begin
          void'(window_matches(chain.copy(), d, n, 1'b1,
                               (choices > 1) ? choice_word[1] : 32'h0, 1'b1));
          decode_error = $sformatf("carrier %0d slot at clk_dsp cycle %0d fits neither an underflow nor word %0d (0x%08h): %s",
                                   decode_carrier, slot_time, w,
                                   (w < words) ? modem.accepted_iq[decode_carrier][w] : 32'h0, decode_error);
        end
        return 0;
      end
      if (viable > 1) begin
        if (report)
          decode_error = $sformatf("carrier %0d slot at clk_dsp cycle %0d is ambiguous", decode_carrier, slot_time);
        return 0;
      end

      void'(window_matches(chain, d, n, 1'b1, choice_word[pick], 1'b0));
      if (pick == 0) decoded_underflows++;
      else           decoded_words++;
      if (pick == 0 && decoded_words > 0) decoded_gaps++;
      if (pick != 0) gaps_at_last_word = decoded_gaps;
      w = choice_next[pick];
      n += 16;
      decode_reached = n;
      decoded_next = w;
    end
    return 1;
  endfunction

  // Finds the one alignment under which the trace decodes, and reports the words and
  // underflows seen. Fails when no alignment or more than one fits.
  task automatic decode_trace(input string what, output int words, output int underflows, output int gaps);
    int fits;
    int best_reach;
    int best[3];
    fits = 0;
    best_reach = -1;
    words = 0;
    underflows = 0;
    gaps = 0;
    for (int d = 0; d < 4; d++)
      for (int s = 0; s < 16; s++)
        for (int nco = 0; nco < 4; nco++) begin
          if (decode_run(d, s, nco, 1'b0)) begin
            fits++;
            words = decoded_words;
            underflows = decoded_underflows;
            gaps = gaps_at_last_word;
            decoded_last = decoded_next;
          end else if (decode_reached > best_reach) begin
            best_reach = decode_reached;
            best = '{d, s, nco};
          end
        end
    if (fits == 1) begin
      $display("%s: carrier %0d decoded %0d words, %0d underflows, %0d of them between words",
               what, decode_carrier, words, underflows, gaps);
      return;
    end
    if (fits > 1) begin
      fail($sformatf("%s: carrier %0d trace decodes under %0d alignments", what, decode_carrier, fits));
      return;
    end
    void'(decode_run(best[0], best[1], best[2], 1'b1));
    fail($sformatf("%s: %s", what, decode_error));
  endtask

  // MODEM TRAFFIC
  prng random = new(32'h0C11_0001);

  // Words are large, distinct and of random sign, so every slot shows in the DAC trace.
  function automatic logic [31:0] next_word();
    logic [31:0] r;
    int          i_value;
    int          q_value;
    r = random.next();
    i_value = 4096 + 3 * int'(r[11:0]);
    q_value = 4096 + 3 * int'(r[23:12]);
    if (r[24]) i_value = -i_value;
    if (r[25]) q_value = -q_value;
    return {i_value[15:0], q_value[15:0]};
  endfunction

  // Feeds every carrier one word per slot on average, in runs of the given length:
  // each period of run slots starts with run words for carrier 0, then carrier 1 and
  // so on. The pace follows clk_dsp, as a modem locked to the same reference would.
  task automatic feed_runs(input int run, input int periods, input int prefill);
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < prefill; k++) modem.push(c, next_word());
    for (int p = 0; p < periods; p++) begin
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < run; k++) modem.push(c, next_word());
      wait_dsp(run * SLOT_CYCLES);
    end
  endtask

  // Waits until the modem port has passed on its last word, then for the Gray-coded
  // copy of the stall counters to catch up.
  task automatic wait_held_word();
    int waited;
    waited = 0;
    while (modem.holding && waited < 200) begin
      wait_bb(1);
      waited++;
    end
    if (modem.holding) fail("the modem port held a word for 200 clk_bb cycles");
    wait_dsp(16);
  endtask

  task automatic wait_modem_idle(input int limit_cycles);
    int waited;
    waited = 0;
    while (modem.pending() > 0 && waited < limit_cycles) begin
      wait_dsp(16);
      waited += 16;
    end
    if (modem.pending() > 0) fail($sformatf("modem still holds %0d words after %0d clk_dsp cycles",
                                            modem.pending(), limit_cycles));
  endtask

  // CARRIER SETUP
  task automatic carrier_idle(input int carrier);
    carrier_write(carrier, REG_MODE, MODE_IDLE);
  endtask

  task automatic carrier_load(input int carrier, input logic [31:0] fcw_tx, input logic [31:0] fcw_fb);
    carrier_write(carrier, REG_FCW_TX, fcw_tx);
    carrier_write(carrier, REG_FCW_FB, fcw_fb);
    carrier_write(carrier, REG_LOAD, 32'd1);
  endtask

  // REGISTER TEST
  // Implemented bits of carrier register r
  function automatic logic [31:0] carrier_mask(input int r);
    case (r)
      REG_FCW_TX, REG_FCW_FB: return 32'hFFFF_FFFF;
      REG_PHASE:   return 32'hFFFF_FFFF;
      REG_GAIN:    return 32'h0000_03FF;
      REG_MODE:    return 32'h0000_0003;
      REG_LOOP:    return 32'h0000_00FF;
      REG_CAP_LAG: return 32'h0000_003F;
      REG_LOAD:    return 32'h0000_0001;
      REG_CANCEL:  return 32'h0000_0007;
      default:     return 32'h0;
    endcase
  endfunction

  task automatic expect_irq(input logic level, input string when);
    wait_cfg(2);
    if (cfg_irq !== level) fail($sformatf("cfg_irq is %b %s, %b expected", cfg_irq, when, level));
  endtask

  // INTERRUPT CLEAR AGAINST ITS ACKNOWLEDGE
  // Whether cfg_irq is low when cfg_ack rises depends only on the lead of the access edge W
  // on the next clk_cfg edge. Each trial takes the first request edge whose W falls in a
  // part of the clk_cfg cycle that no earlier trial of its kind has covered. W is the third
  // clk_qtr edge after an idle request edge, and the time of cfg_ack confirms it.
  localparam int  CLEAR_BINS = 20;
  localparam real CLEAR_BIN_NS = 1.0;

  int clear_missed = 0;                   // trials with cfg_irq high at the acknowledge

  task automatic clear_at_phase(input logic [11:0] address, input logic [31:0] data, input string what,
                                inout bit covered[CLEAR_BINS]);
    realtime qtr_edge;
    realtime qtr_period;
    realtime request_edge;
    realtime access_edge;
    real     lead;
    real     seen_lead;
    int      bin;
    int      waited;

    // clk_qtr grid, measured on clk_dsp edges
    wait_cfg(8);
    do begin
      @(posedge clk_dsp);
      #0.1;
    end while (!on_clock(dsp_cycle, 4));
    qtr_edge = $realtime - 0.1;
    repeat (4) @(posedge clk_dsp);
    qtr_period = $realtime - qtr_edge;
    qtr_edge = $realtime;

    // request edge
    waited = 0;
    do begin
      @(posedge clk_cfg);
      request_edge = $realtime + cfg_period;
      access_edge = qtr_edge + ($floor((request_edge - qtr_edge) / qtr_period) + 3.0) * qtr_period;
      lead = cfg_period * $ceil((access_edge - request_edge) / cfg_period) - (access_edge - request_edge);
      bin = int'($floor(lead / CLEAR_BIN_NS));
      if (bin >= CLEAR_BINS) bin = CLEAR_BINS - 1;
      waited++;
    end while (covered[bin] && waited < 1000);
    if (covered[bin]) begin
      fail($sformatf("%s: no request edge in 1000 clk_cfg cycles puts W in a part of the clk_cfg cycle not yet covered",
                     what));
      return;
    end

    host.write(address, data);
    seen_lead = ack_rose_at - 2.0 * cfg_period - access_edge;
    judge(seen_lead > lead - 0.5 && seen_lead < lead + 0.5,
          $sformatf("%s: cfg_ack rose %0.2f ns off the third clk_cfg edge after the access edge that the sweep placed",
                    what, seen_lead - lead));
    judge(irq_at_ack === 1'b0,
          $sformatf("%s, W %0.2f ns before the next clk_cfg edge: cfg_irq %b at the edge at which cfg_ack rose, 0 expected",
                    what, lead, irq_at_ack));
    if (irq_at_ack !== 1'b0) clear_missed++;
    covered[bin] = 1'b1;
  endtask

  // Each trial sets IRQ_STATUS[5] by one underflow on carrier 1, whose stream rst_bb_n then
  // ends, and clears the interrupt once by IRQ_ENABLE = 0 and once by IRQ_STATUS.
  task automatic clear_sweep();
    bit covered_enable[CLEAR_BINS];
    bit covered_status[CLEAR_BINS];

    foreach (covered_enable[k]) begin
      covered_enable[k] = 1'b0;
      covered_status[k] = 1'b0;
    end
    clear_missed = 0;
    for (int k = 0; k < CLEAR_BINS; k++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_UNDERFLOW);
      modem.push(1, next_word());
      wait_modem_idle(2000);
      wait_dsp(3 * SLOT_CYCLES);
      pulse_bb_reset(RESET_BB_CYCLES);
      expect_irq(1'b1, "after one underflow");
      clear_at_phase(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE = 0", covered_enable);
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_UNDERFLOW);
      expect_irq(1'b1, "with the underflow source enabled again");
      clear_at_phase(ADDR_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW, "IRQ_STATUS write of 1", covered_status);
    end
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the clear sweep");
    $display("interrupt clear sweep: %0d trials of each clearing write, W in every %0.1f ns of the clk_cfg cycle, cfg_irq high at the acknowledge in %0d",
             CLEAR_BINS, CLEAR_BIN_NS, clear_missed);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    logic [11:0] unmapped[10] = '{12'h00A, 12'h00F, 12'h024, 12'h03F, 12'h100, 12'h1FF,
                                  12'h406, 12'h440, 12'h802, 12'hFFF};
    logic [31:0] table_data[11];
    int          lags;
    longint      accepted_at;
    longint      read_at;
    int          low;
    int          high;

    // RESET VALUES
    if (cfg_irq !== 1'b0) fail("cfg_irq high after reset");
    reg_expect(ADDR_ID, BLOCK_ID, "ID");
    reg_read(ADDR_CAPABILITY, data);
    lags = int'(data[3:0]);
    if (lags < 1 || lags > 2) fail($sformatf("CAPABILITY gives %0d search lags, 1 or 2 expected", lags));
    expect_equal("CAPABILITY", data, {16'h0, 8'd64, 4'd4, 4'(lags)});
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    reg_expect(ADDR_CHAN_BASE, 32'h0, "CHAN_BASE after reset");
    reg_expect(ADDR_CHAN_STEP, CHAN_STEP_RESET, "CHAN_STEP after reset");
    reg_expect(ADDR_LOOP, 32'h0, "LOOP after reset");
    reg_expect(ADDR_RETRAIN, 32'h0, "RETRAIN after reset");
    reg_expect(ADDR_TRAIN, TRAIN_RESET, "TRAIN after reset");
    for (int c = 0; c < 4; c++) begin
      reg_expect(ADDR_SWITCH + 12'(c), 32'h0, $sformatf("SWITCH_%0d after reset", c));
      reg_expect(ADDR_RESULT + 12'(c), 32'h0, $sformatf("RESULT_%0d after reset", c));
      reg_expect(ADDR_UNDERFLOW + 12'(c), 32'h0, $sformatf("UNDERFLOW_%0d after reset", c));
      reg_expect(ADDR_STALL + 12'(c), 32'h0, $sformatf("STALL_%0d after reset", c));
      reg_expect(ADDR_CAR_STATUS + 12'(c), 32'h0, $sformatf("CAR_STATUS_%0d after reset", c));
      for (int r = 0; r < 16; r++)
        reg_expect(ADDR_CARRIER + 12'(16 * c + r), 32'h0, $sformatf("carrier %0d register %0d after reset", c, r));
    end

    // READ-ONLY REGISTERS
    reg_write(ADDR_ID, ~BLOCK_ID);
    reg_expect(ADDR_ID, BLOCK_ID, "ID after a write");
    reg_write(ADDR_CAPABILITY, 32'hFFFF_FFFF);
    reg_expect(ADDR_CAPABILITY, {16'h0, 8'd64, 4'd4, 4'(lags)}, "CAPABILITY after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_write(ADDR_RETRAIN, 32'hFFFF_FFFF);
    reg_expect(ADDR_RETRAIN, 32'h0, "RETRAIN after a write");
    for (int c = 0; c < 4; c++) begin
      reg_write(ADDR_RESULT + 12'(c), 32'hFFFF_FFFF);
      reg_expect(ADDR_RESULT + 12'(c), 32'h0, $sformatf("RESULT_%0d after a write", c));
      reg_write(ADDR_CAR_STATUS + 12'(c), 32'hFFFF_FFFF);
      reg_expect(ADDR_CAR_STATUS + 12'(c), 32'h0, $sformatf("CAR_STATUS_%0d after a write", c));
    end

    // READ-WRITE REGISTERS
    foreach (patterns[i]) begin
      reg_write(ADDR_CONTROL, patterns[i]);
      reg_write(ADDR_CHAN_BASE, patterns[i]);
      reg_write(ADDR_CHAN_STEP, ~patterns[i]);
      reg_write(ADDR_LOOP, patterns[i] ^ 32'h0000_0F00);
      reg_write(ADDR_TRAIN, patterns[i] ^ 32'h00FF_0000);
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      reg_expect(ADDR_CONTROL, patterns[i] & 32'h1, "CONTROL");
      reg_expect(ADDR_CHAN_BASE, patterns[i], "CHAN_BASE");
      reg_expect(ADDR_CHAN_STEP, ~patterns[i], "CHAN_STEP");
      reg_expect(ADDR_LOOP, (patterns[i] ^ 32'h0000_0F00) & 32'hFF, "LOOP");
      reg_expect(ADDR_TRAIN, patterns[i] ^ 32'h00FF_0000, "TRAIN");
    end
    reg_write(ADDR_TRAIN, TRAIN_RESET);
    for (int b = 0; b < 8; b++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << b);
      reg_expect(ADDR_IRQ_ENABLE, 32'h1 << b, "IRQ_ENABLE");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_CHAN_STEP, CHAN_STEP_RESET);

    // CARRIER REGISTER COPIES
    // The register number also goes into the low bits, so that a copy written from
    // another address reads back wrong in narrow registers such as CANCEL.
    foreach (patterns[i]) begin
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 16; r++)
          carrier_write(c, r, patterns[i] ^ {8'(c), 8'(r), 12'h0, 4'(r)});
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 16; r++)
          reg_expect(ADDR_CARRIER + 12'(16 * c + r),
                     (patterns[i] ^ {8'(c), 8'(r), 12'h0, 4'(r)}) & carrier_mask(r),
                     $sformatf("carrier %0d register %0d copy", c, r));
    end
    for (int c = 0; c < 4; c++) carrier_idle(c);

    // CHANNEL TABLE
    for (int b = 0; b < 9; b++) begin
      table_data[b] = (32'h1000_0001 * (b + 1)) ^ (32'h0001_0203 << b);
      reg_write(ADDR_TABLE + 12'(1 << b), table_data[b]);
    end
    table_data[9] = 32'hFFFF_FFFF;
    reg_write(ADDR_TABLE, table_data[9]);
    table_data[10] = 32'h0BAD_F00D;
    reg_write(ADDR_TABLE + 12'h1FF, table_data[10]);
    for (int b = 0; b < 9; b++)
      reg_expect(ADDR_TABLE + 12'(1 << b), table_data[b], $sformatf("CHAN_TABLE[%0d]", 1 << b));
    reg_expect(ADDR_TABLE, table_data[9], "CHAN_TABLE[0]");
    reg_expect(ADDR_TABLE + 12'h1FF, table_data[10], "CHAN_TABLE[511]");
    reg_write(ADDR_TABLE + 12'h0AA, 32'h0);
    reg_write(ADDR_TABLE + 12'h155, 32'hFFFF_FFFF);
    reg_expect(ADDR_TABLE + 12'h0AA, 32'h0, "CHAN_TABLE[170]");
    reg_expect(ADDR_TABLE + 12'h155, 32'hFFFF_FFFF, "CHAN_TABLE[341]");

    // UNLISTED ADDRESSES
    reg_write(ADDR_CHAN_BASE, 32'h1357_9BDF);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hDEAD_BEEF);
      reg_expect(unmapped[i], 32'h0, "unlisted address");
    end
    reg_expect(ADDR_CHAN_BASE, 32'h1357_9BDF, "CHAN_BASE after writes to unlisted addresses");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after writes to unlisted addresses");
    reg_expect(ADDR_CARRIER, patterns[3], "carrier 0 FCW_TX after writes to unlisted addresses");
    reg_expect(ADDR_TABLE + 12'h1FF, table_data[10], "CHAN_TABLE[511] after writes to unlisted addresses");

    // UNDERFLOW COUNTER AND INTERRUPT
    // Carrier 1 gets two words and then runs dry; carrier 0 has no stream and is never counted.
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    expect_irq(1'b0, "with every source enabled and no event");
    modem.push(1, next_word());
    modem.push(1, next_word());
    wait_modem_idle(2000);
    accepted_at = modem.accepted_at[1][modem.accepted[1] - 1];
    wait_dsp(20 * SLOT_CYCLES);
    reg_read(ADDR_UNDERFLOW + 12'd1, data);
    read_at = dsp_cycle;
    low  = int'((read_at - accepted_at - 200) / SLOT_CYCLES) - 3;
    high = int'((read_at - accepted_at) / SLOT_CYCLES);
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("UNDERFLOW_1 reads %0d, %0d to %0d expected from the time since the last word", data, low, high));
    reg_expect(ADDR_UNDERFLOW, 32'h0, "UNDERFLOW_0 of a carrier without a stream");
    reg_read(ADDR_IRQ_STATUS, data);
    expect_equal("IRQ_STATUS after underflows", data, 32'h1 << IRQ_UNDERFLOW);
    expect_irq(1'b1, "after an underflow");
    reg_write(ADDR_UNDERFLOW + 12'd1, 32'h0);
    reg_read(ADDR_UNDERFLOW + 12'd1, data);
    if (data > 2) fail($sformatf("UNDERFLOW_1 reads %0d just after a clear", data));
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_STALL);
    expect_irq(1'b0, "with the underflow source masked");
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_UNDERFLOW);
    expect_irq(1'b1, "with the underflow source enabled again");

    // Underflows keep coming until rst_bb_n ends the stream; the status bit survives that reset.
    // Carrier 1 underflows once per slot, so the read waits for the next slot.
    reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW);
    wait_dsp(2 * SLOT_CYCLES);
    reg_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW, "IRQ_STATUS set again by the next underflow");
    pulse_bb_reset(RESET_BB_CYCLES);
    wait_dsp(4 * SLOT_CYCLES);
    reg_expect(ADDR_UNDERFLOW + 12'd1, 32'h0, "UNDERFLOW_1 after rst_bb_n");
    reg_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW, "IRQ_STATUS after rst_bb_n");
    wait_dsp(4 * SLOT_CYCLES);
    reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW);
    if (irq_at_ack !== 1'b0) fail("cfg_irq still high when the acknowledge of its clearing write rose");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a clear with no new underflow");
    reg_expect(ADDR_UNDERFLOW + 12'd1, 32'h0, "UNDERFLOW_1 with no stream after rst_bb_n");
    clear_sweep();

    // STALL COUNTER
    // Twelve words in a row for carrier 2 fill its FIFO, so the held word waits.
    modem.clear_stalls(2);
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_STALL);
    for (int k = 0; k < 12; k++) modem.push(2, next_word());
    wait_modem_idle(40 * SLOT_CYCLES);
    wait_held_word();
    reg_read(ADDR_STALL + 12'd2, data);
    if (modem.stalls[2] == 0) fail("a run of 12 words to one carrier caused no stall at the modem port");
    expect_equal("STALL_2 against the stalls seen at the modem port", data, modem.stalls[2]);
    reg_expect(ADDR_STALL + 12'd0, 32'h0, "STALL_0 without a stall");
    reg_read(ADDR_IRQ_STATUS, data);
    if (!data[IRQ_STALL]) fail($sformatf("IRQ_STATUS 0x%02h misses the stall bit", data));
    expect_irq(1'b1, "after a stall");
    reg_write(ADDR_STALL + 12'd2, 32'h0);
    reg_expect(ADDR_STALL + 12'd2, 32'h0, "STALL_2 after a clear");
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    wait_dsp(24 * SLOT_CYCLES);
    reg_write(ADDR_UNDERFLOW + 12'd2, 32'h0);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[IRQ_STALL] || data[3:0] != 0 || data[IRQ_CLIP])
      fail($sformatf("IRQ_STATUS reads 0x%02h after clearing every bit", data));
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "with every source masked");
    scan_clock();
  endtask

  // SCAN CLOCK OF THE MODEM PORT
  // test_mode high replaces clk_bb with clk_dsp. clk_bb is stopped and a word is held
  // on the port, so bb_ready must toggle on rising clk_dsp edges alone while the
  // carrier 0 FIFO takes words. Both switches of test_mode are made with clk_dsp and
  // clk_bb low, so neither multiplexer gives a pulse, and a reset clears what the
  // scan clocks did.
  task automatic scan_clock();
    logic seen;
    int   rising;
    int   falling;

    modem.paused = 1;
    wait_modem_idle(16 * SLOT_CYCLES);
    wait_bb(2);
    bb_running = 1'b0;
    wait_dsp(8);
    force bb_valid = 1'b1;
    force bb_carrier = 2'd0;
    force bb_iq = 32'h1234_5678;
    @(negedge clk_dsp);
    test_mode = 1'b1;
    seen = bb_ready;
    rising = 0;
    falling = 0;
    for (int k = 0; k < 64; k++) begin
      @(posedge clk_dsp);
      #0.2;
      if (bb_ready !== seen) rising++;
      seen = bb_ready;
      @(negedge clk_dsp);
      #0.2;
      if (bb_ready !== seen) falling++;
      seen = bb_ready;
    end
    $display("test_mode high: bb_ready changed at %0d rising and %0d falling clk_dsp edges with clk_bb stopped", rising, falling);
    judge(rising >= 8 && falling == 0,
          $sformatf("test_mode high: bb_ready changed at %0d rising and %0d falling clk_dsp edges, at 8 or more rising edges alone expected",
                    rising, falling));
    @(negedge clk_dsp);
    test_mode = 1'b0;
    release bb_valid;
    release bb_carrier;
    release bb_iq;
    bb_running = 1'b1;
    modem.paused = 0;
    reset_all();
  endtask

  // MODEM CROSSING
  task automatic open_loop_carrier(input int carrier, input int gain);
    for (int c = 0; c < 4; c++) carrier_idle(c);
    carrier_load(carrier, 32'h4000_0000, 32'h8000_0000);
    carrier_write(carrier, REG_PHASE, 32'h0);
    carrier_write(carrier, REG_GAIN, gain);
    carrier_write(carrier, REG_MODE, MODE_OPEN);
  endtask

  task automatic prepare_decode(input int carrier);
    decode_carrier = carrier;
    decode_gain = 256;
    decode_fcw = 32'h4000_0000;
    decode_first_word = modem.accepted[carrier];
    flush_time.delete();
    flush_next.delete();
  endtask

  // Queues every carrier's words at once in runs of the given length, so the modem
  // offers a word whenever bb_ready is high and the port sets the pace.
  task automatic feed_ahead(input int run, input int runs_per_carrier);
    for (int k = 0; k < runs_per_carrier; k++)
      for (int c = 0; c < 4; c++)
        for (int m = 0; m < run; m++) modem.push(c, next_word());
  endtask

  // One carrier transmits while all four are fed; its words must come out once each
  // and in order, and the counters must agree with the trace and the modem port.
  task automatic modem_runs(input int carrier, input int run, input int count, input bit ahead,
                            input bit allowed);
    logic [31:0] underflow_count;
    logic [31:0] stall_count[4];
    int          words;
    int          underflows;
    int          gaps;
    int          stall_total;
    string       what;

    what = $sformatf("runs of %0d%s, carrier %0d", run, pick(ahead, " queued ahead", " paced"), carrier);
    open_loop_carrier(carrier, 256);
    wait_dsp(8 * SLOT_CYCLES);
    prepare_decode(carrier);
    for (int c = 0; c < 4; c++) begin
      reg_write(ADDR_STALL + 12'(c), 32'h0);
      modem.clear_stalls(c);
    end
    start_trace();
    reg_write(ADDR_UNDERFLOW + 12'(carrier), 32'h0);
    if (ahead) feed_ahead(run, count);
    else       feed_runs(run, count, 0);
    wait_modem_idle(400 * SLOT_CYCLES);
    wait_held_word();
    wait_dsp(10 * SLOT_CYCLES);
    reg_read(ADDR_UNDERFLOW + 12'(carrier), underflow_count);
    for (int c = 0; c < 4; c++) reg_read(ADDR_STALL + 12'(c), stall_count[c]);
    wait_dsp(3 * SLOT_CYCLES);
    stop_trace();

    decode_trace(what, words, underflows, gaps);
    if (words != modem.accepted[carrier] - decode_first_word)
      fail($sformatf("%s: %0d words accepted at the modem port, %0d reached the carrier",
                     what, modem.accepted[carrier] - decode_first_word, words));
    if (underflow_count > underflows || underflow_count < gaps)
      fail($sformatf("%s: UNDERFLOW reads %0d, the trace shows %0d underflows, %0d between words",
                     what, underflow_count, underflows, gaps));
    if (allowed && gaps != 0)
      fail($sformatf("%s: %0d underflows between words within the modem rule", what, gaps));
    stall_total = 0;
    for (int c = 0; c < 4; c++) begin
      stall_total += modem.stalls[c];
      if (stall_count[c] != modem.stalls[c])
        fail($sformatf("%s: STALL_%0d reads %0d, the modem port saw %0d", what, c, stall_count[c], modem.stalls[c]));
    end
    if (!allowed && stall_total == 0 && underflows == 0)
      fail($sformatf("%s: a run beyond the rule showed neither stalls nor underflows", what));
    $display("%s: UNDERFLOW %0d, stalls %0d %0d %0d %0d", what, underflow_count,
             stall_count[0], stall_count[1], stall_count[2], stall_count[3]);
  endtask

  // UNDERFLOW COUNTS
  // Every carrier gets two words after rst_bb_n and then runs dry, so each counter must follow
  // the slots since its own last word, as UNDERFLOW_1 does in the register test.
  task automatic underflow_counts();
    logic [31:0] data;
    longint      accepted_at;
    longint      read_at;
    int          low;
    int          high;

    pulse_bb_reset(RESET_BB_CYCLES);
    wait_dsp(4 * SLOT_CYCLES);
    for (int c = 0; c < 4; c++) begin
      modem.push(c, next_word());
      modem.push(c, next_word());
    end
    wait_modem_idle(2000);
    wait_dsp(20 * SLOT_CYCLES);

    for (int c = 0; c < 4; c++) begin
      accepted_at = modem.accepted_at[c][modem.accepted[c] - 1];
      reg_read(ADDR_UNDERFLOW + 12'(c), data);
      read_at = dsp_cycle;
      low  = int'((read_at - accepted_at - 200) / SLOT_CYCLES) - 3;
      high = int'((read_at - accepted_at) / SLOT_CYCLES);
      if (int'(data) < low || int'(data) > high)
        fail($sformatf("UNDERFLOW_%0d reads %0d, %0d to %0d expected from the time since the last word",
                       c, data, low, high));
      else
        $display("UNDERFLOW_%0d reads %0d, %0d to %0d expected", c, data, low, high);
    end
  endtask

  task automatic test_modem();
    check_bench_chain();
    for (int c = 0; c < 4; c++) modem_runs(c, 4, 6, 1'b1, 1'b1);
    modem_runs(1, 1, 24, 1'b0, 1'b1);
    modem_runs(2, 4, 6, 1'b0, 1'b1);
    modem_runs(0, 8, 3, 1'b1, 1'b0);
    modem_runs(3, 16, 2, 1'b1, 1'b0);
    bb_reset_sweep();
    dsp_reset_sweep();
    underflow_counts();
  endtask

  // MODEL VECTORS
  localparam int MODEL_REF_WORDS = 40;
  localparam int MODEL_DAC_WORDS = 2775;

  logic [31:0] model_ref_in[MODEL_REF_WORDS];
  logic [13:0] model_dac_open[MODEL_DAC_WORDS];
  int          model_dac_lead = 0;  // zero words ahead of the first non-zero one

  task automatic read_model_vectors();
    $readmemh("tests/cases/model_ref_in.hex", model_ref_in);
    $readmemh("tests/cases/model_dac_open.hex", model_dac_open);
    model_dac_lead = -1;
    for (int k = 0; k < MODEL_DAC_WORDS && model_dac_lead < 0; k++)
      if (model_dac_open[k] != 0) model_dac_lead = k;
    if (model_dac_lead < 0) fail("model_dac_open.hex holds no non-zero word");
  endtask

  // The decoder's chain must reproduce the model's open-loop vectors before it judges
  // the design.
  task automatic check_bench_chain();
    tx_chain chain;
    int      produced[$];
    int      first;
    int      mismatches;
    bit      clip;
    read_model_vectors();
    chain = new();
    chain.gain = 384;
    chain.fcw = 32'h4000_0000;
    for (int nco = 0; nco < 4; nco++) begin
      chain.reset();
      chain.acc = 32'h4000_0000 * nco;
      produced.delete();
      for (int n = 0; n < 16 * (MODEL_REF_WORDS + 8); n++) begin
        bit valid;
        valid = (n % 16 == 0);
        chain.step(valid, (n / 16 < MODEL_REF_WORDS) ? model_ref_in[n / 16] : 32'h0);
        for (int k = 0; k < 4; k++) produced.push_back(dac_word(chain.out[k], 0, 0, 0, clip));
      end
      first = -1;
      foreach (produced[k]) if (first < 0 && produced[k] != 0) first = k;
      first -= model_dac_lead;
      mismatches = 0;
      for (int k = 0; k < MODEL_DAC_WORDS; k++)
        if (first < 0 || first + k >= produced.size() || produced[first + k] != int'($signed(model_dac_open[k])))
          mismatches++;
      if (mismatches == 0) begin
        $display("bench chain reproduces the model's open-loop DAC vectors (NCO start %0d)", nco);
        return;
      end
    end
    fail("bench chain does not reproduce the model's open-loop DAC vectors at any NCO start");
  endtask

  // The open-loop vectors: one carrier at 43.2 MHz with GAIN 384, the others idle,
  // compared from the first non-zero DAC word.
  // Writes that must leave the open-loop output of carrier alone: every register
  // of an idle carrier, and the pending NCO words and feedback settings of carrier
  // itself. The idle carrier loads a new word while it outputs zero.
  task automatic quiet_writes(input int carrier, input int other);
    carrier_write(other, REG_GAIN, 32'h3FF);
    carrier_write(other, REG_PHASE, 32'h1234);
    carrier_write(other, REG_LOOP, 32'h5A);
    carrier_write(other, REG_CAP_LAG, 32'h2B);
    carrier_write(other, REG_MODE, MODE_HOLD);
    carrier_write(other, REG_MODE, MODE_IDLE);
    carrier_write(other, REG_FCW_TX, 32'h1234_5678);
    carrier_write(other, REG_FCW_FB, 32'h2468_ACF0);
    carrier_write(other, REG_LOAD, 32'h1);
    carrier_write(other, 9, 32'hFFFF_FFFF);
    wait_dsp(16 * SLOT_CYCLES);

    carrier_write(carrier, REG_FCW_TX, 32'h2000_0000);
    carrier_write(carrier, REG_FCW_FB, 32'h4000_0000);
    carrier_write(carrier, REG_PHASE, 32'h4321);
    carrier_write(carrier, REG_LOOP, 32'hA5);
    carrier_write(carrier, REG_CAP_LAG, 32'h15);
    carrier_write(carrier, 12, 32'hFFFF_FFFF);
  endtask

  task automatic open_loop_vectors(input int carrier, input int other = -1);
    int first;
    int mismatches;
    read_model_vectors();

    open_loop_carrier(carrier, 384);
    wait_dsp(8 * SLOT_CYCLES);
    start_trace();
    for (int k = 0; k < MODEL_REF_WORDS; k++) modem.push(carrier, model_ref_in[k]);
    if (other >= 0) quiet_writes(carrier, other);
    wait_dsp((MODEL_REF_WORDS + 8) * SLOT_CYCLES + 400);
    stop_trace();

    first = -1;
    for (int k = 0; k < trace_length && first < 0; k++)
      if (trace[k] != 0) first = k;
    if (first < 0) begin
      fail($sformatf("open-loop vectors, carrier %0d: the DAC stayed at zero", carrier));
      return;
    end
    first -= model_dac_lead;
    if (first < 0) begin
      fail($sformatf("open-loop vectors, carrier %0d: DAC moved at trace index %0d, before the trace had room",
                     carrier, first + model_dac_lead));
      return;
    end
    if (first + MODEL_DAC_WORDS > trace_length) begin
      fail($sformatf("open-loop vectors, carrier %0d: first non-zero DAC word too late (trace index %0d)",
                     carrier, first));
      return;
    end
    mismatches = 0;
    for (int k = 0; k < MODEL_DAC_WORDS; k++) begin
      if (trace[first + k] != int'($signed(model_dac_open[k]))) begin
        if (mismatches < 4)
          fail($sformatf("open-loop vectors, carrier %0d: DAC word %0d is %0d, the model gives %0d",
                         carrier, k, trace[first + k], $signed(model_dac_open[k])));
        mismatches++;
      end
    end
    for (int k = first + MODEL_DAC_WORDS; k < trace_length; k++)
      if (trace[k] != 0) begin
        fail($sformatf("open-loop vectors, carrier %0d: DAC word %0d after the vectors is %0d, not zero",
                       carrier, k - first, trace[k]));
        break;
      end
    if (mismatches > 0)
      fail($sformatf("open-loop vectors, carrier %0d: %0d of %0d DAC words differ from the model",
                     carrier, mismatches, MODEL_DAC_WORDS));
    else
      $display("open-loop vectors, carrier %0d: %0d DAC words match the model", carrier, MODEL_DAC_WORDS);
    carrier_idle(carrier);
  endtask

  // FULL SCALE
  localparam int CORNERS = 6;

  function automatic logic [31:0] corner(input int k);
    case (k)
      0: return 32'h7FFF_7FFF;
      1: return 32'h7FFF_8000;
      2: return 32'h8000_7FFF;
      3: return 32'h8000_8000;
      4: return 32'h7FFF_0000;
      default: return 32'h0000_8000;
    endcase
  endfunction

  task automatic all_open_loop(input logic [31:0] fcw, input int gain, input int mode);
    for (int c = 0; c < 4; c++) begin
      carrier_idle(c);
      carrier_write(c, REG_FCW_TX, fcw);
      carrier_write(c, REG_FCW_FB, fcw << 1);
      carrier_write(c, REG_PHASE, 32'h0);
      carrier_write(c, REG_GAIN, gain);
      carrier_write(c, REG_LOOP, 32'h0);
    end
    for (int c = 0; c < 4; c++) carrier_write(c, REG_LOAD, 32'h1);
    for (int c = 0; c < 4; c++) carrier_write(c, REG_MODE, mode);
  endtask

  // Four carriers on one constant corner word settle to one tx value per NCO phase,
  // so the DAC repeats four words that the bench chain gives exactly.
  task automatic corners_together();
    tx_chain chain;
    int      expected[4];
    int      matched;
    bit      clip;
    logic [31:0] data;

    all_open_loop(32'h4000_0000, 256, MODE_OPEN);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    for (int c = 0; c < 4; c++) reference_word[c] = 32'h0;
    training = 0;
    start_feeding(2);
    for (int k = 0; k < CORNERS; k++) begin
      for (int c = 0; c < 4; c++) reference_word[c] = corner(k);
      wait_dsp(12 * SLOT_CYCLES);
      chain = new();
      chain.fcw = 32'h4000_0000;
      for (int n = 0; n < 16 * 8; n++) chain.step(n % 16 == 0, corner(k));
      for (int m = 0; m < 4; m++) expected[m] = dac_word(chain.out[m], chain.out[m], chain.out[m], chain.out[m], clip);
      start_trace();
      wait_dsp(64);
      stop_trace();
      matched = -1;
      for (int r = 0; r < 4 && matched < 0; r++) begin
        bit good;
        good = 1;
        for (int i = 0; i < 64; i++) if (trace[i] != expected[(i + r) % 4]) good = 0;
        if (good) matched = r;
      end
      if (matched < 0)
        fail($sformatf("corner 0x%08h on four carriers: DAC %0d %0d %0d %0d, the chain gives %0d %0d %0d %0d",
                       corner(k), trace[0], trace[1], trace[2], trace[3],
                       expected[0], expected[1], expected[2], expected[3]));
      else
        $display("corner 0x%08h on four carriers: DAC repeats %0d %0d %0d %0d", corner(k),
                 expected[matched], expected[(matched + 1) % 4], expected[(matched + 2) % 4], expected[(matched + 3) % 4]);
    end
    stop_feeding();
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[IRQ_CLIP]) fail("DAC clip flag set by four carriers at the I/Q corners, which stay below the DAC limit");
    for (int c = 0; c < 4; c++) carrier_idle(c);
    wait_dsp(8 * SLOT_CYCLES);
  endtask

  // All four carriers held at u = (23170, -23170) while a slow transmit NCO passes
  // 45 degrees, where each tx reaches 32767 and the sum reaches the DAC limit. The
  // negated word reaches -32767 on every carrier, which fits without a clip.
  task automatic clip_run(input int mode, input logic [31:0] word, input bit clip_expected);
    logic [31:0] data;
    int          previous;
    int          highest;
    int          lowest;
    int          jumps;
    string       what;

    what = $sformatf("slow NCO, word 0x%08h, MODE %0d", word, mode);
    plant.enable = 1'b0;
    for (int c = 0; c < 4; c++) reference_word[c] = word;
    training = 0;
    start_feeding(2);
    wait_dsp(8 * SLOT_CYCLES);
    all_open_loop(32'h0001_0000, 256, mode);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[IRQ_CLIP]) fail($sformatf("%s: clip flag set before the NCO neared 45 degrees", what));
    for (int c = 0; c < 4; c++) begin
      reg_read(ADDR_CAR_STATUS + 12'(c), data);
      if (data[3]) fail($sformatf("%s: carrier %0d integrator frozen before any clip", what, c));
    end

    previous = int'(dac_data);
    highest = previous;
    lowest = previous;
    jumps = 0;
    for (int k = 0; k < 150 * 64; k++) begin
      @(negedge clk_dsp);
      if (int'(dac_data) - previous > 64 || previous - int'(dac_data) > 64) jumps++;
      previous = int'(dac_data);
      if (previous > highest) highest = previous;
      if (previous < lowest) lowest = previous;
    end
    stop_feeding();
    if (jumps > 0) fail($sformatf("%s: DAC jumped by more than 64 LSB %0d times", what, jumps));
    reg_read(ADDR_IRQ_STATUS, data);
    $display("%s: DAC from %0d to %0d, clip flag %0d", what, lowest, highest, data[IRQ_CLIP]);
    if (clip_expected) begin
      if (highest != 8191) fail($sformatf("%s: DAC peaked at %0d, the limit 8191 expected", what, highest));
      if (!data[IRQ_CLIP]) fail($sformatf("%s: no DAC clip flag", what));
    end else begin
      if (lowest != -8192) fail($sformatf("%s: DAC bottomed at %0d, -8192 expected", what, lowest));
      if (data[IRQ_CLIP]) fail($sformatf("%s: DAC clip flag set, the sum fits", what));
    end
    for (int c = 0; c < 4; c++) begin
      reg_read(ADDR_CAR_STATUS + 12'(c), data);
      if (mode == MODE_CLOSED && clip_expected && !data[3])
        fail($sformatf("%s: carrier %0d integrator not frozen by the clip (CAR_STATUS 0x%02h)", what, c, data));
      if ((mode != MODE_CLOSED || !clip_expected) && data[3])
        fail($sformatf("%s: carrier %0d integrator marked frozen (CAR_STATUS 0x%02h)", what, c, data));
      if (!data[1])
        fail($sformatf("%s: carrier %0d loop output not marked limited (CAR_STATUS 0x%02h)", what, c, data));
    end

    // The sticky flags clear on a MODE write once the reference has run out.
    wait_dsp(8 * SLOT_CYCLES);
    for (int c = 0; c < 4; c++) begin
      carrier_write(c, REG_MODE, mode);
      reg_read(ADDR_CAR_STATUS + 12'(c), data);
      if (data[3:1] != 0)
        fail($sformatf("%s: carrier %0d sticky flags not cleared by a MODE write (CAR_STATUS 0x%02h)", what, c, data));
    end
    for (int c = 0; c < 4; c++) carrier_idle(c);
    wait_dsp(8 * SLOT_CYCLES);
  endtask

  // MODE WRITE UNDER THE LIMIT
  // Open loops at GAIN 1023 on a full-scale word keep their outputs limited in every cycle.
  // A write of MODE 0 or 3, where no limit acts, must clear the limited flag although the
  // output is limited in the cycle of the write. Carriers 2 and 3 stay open as a reference.
  task automatic mode_write_under_limit();
    logic [31:0] data;
    string       what;

    what = "MODE write while the loop output is limited";
    plant.enable = 1'b0;
    for (int c = 0; c < 4; c++) reference_word[c] = 32'h7FFF_8000;
    training = 0;
    start_feeding(2);
    wait_dsp(8 * SLOT_CYCLES);
    all_open_loop(32'h0001_0000, 1023, MODE_OPEN);
    wait_dsp(8 * SLOT_CYCLES);
    for (int c = 0; c < 4; c++) reg_expect(ADDR_CAR_STATUS + 12'(c), 32'h2, $sformatf("%s: carrier %0d before", what, c));
    carrier_write(0, REG_MODE, MODE_IDLE);
    carrier_write(1, REG_MODE, MODE_HOLD);
    carrier_write(2, REG_MODE, MODE_OPEN);
    wait_dsp(4 * SLOT_CYCLES);
    reg_expect(ADDR_CAR_STATUS + 12'd0, 32'h0, $sformatf("%s: carrier 0 after MODE 0", what));
    reg_expect(ADDR_CAR_STATUS + 12'd1, 32'h0, $sformatf("%s: carrier 1 after MODE 3", what));
    reg_expect(ADDR_CAR_STATUS + 12'd2, 32'h2, $sformatf("%s: carrier 2 after MODE 1, limited again", what));
    reg_expect(ADDR_CAR_STATUS + 12'd3, 32'h2, $sformatf("%s: carrier 3 without a write", what));
    stop_feeding();
    for (int c = 0; c < 4; c++) carrier_idle(c);
    wait_dsp(8 * SLOT_CYCLES);
  endtask

  // SUMMERS AT THEIR LIMITS
  // The bench's own copies of the exports sum and the DAC summer (cll_tb_sums) take corner and
  // random words that drive both saturations from either carry of their split adds, and must
  // give the specification's sums in every cycle.
  task automatic summers_exact();
    int    errors;
    int    high;
    int    low;
    string first;
    summers.trial(errors, first, high, low);
    judge(errors == 0, $sformatf("bench's own exports sum and DAC summer: %0d cycles differ from the specification's sums, first %s",
                                 errors, first));
    judge(high >= 500 && low >= 500, $sformatf("bench's own exports sum: the words reached the high limit %0d times and the low limit %0d times, at least 500 each expected",
                                               high, low));
    $display("summers at their limits: %0d errors, exports sum over the high limit %0d times, under the low limit %0d times",
             errors, high, low);
  endtask

  task automatic test_fullscale();
    summers_exact();
    for (int c = 0; c < 4; c++) open_loop_vectors(c);
    open_loop_vectors(2, 0);
    corners_together();
    clip_run(MODE_OPEN, 32'h7FFF_8000, 1'b1);
    clip_run(MODE_OPEN, 32'h8000_7FFF, 1'b0);
    clip_run(MODE_CLOSED, 32'h7FFF_8000, 1'b1);
    mode_write_under_limit();
    saturate_exact(1'b0);
    saturate_exact(1'b1);
    saturate_whole_exact(1'b0);
    saturate_whole_exact(1'b1);
    close_without_step(MODE_OPEN);
    close_without_step(MODE_HOLD);
  endtask

  // REGISTER BANK
  // Writable addresses with the value the bench last wrote, for comparing the whole
  // bank after a disturbed access.
  logic [31:0] bank[logic [11:0]];
  logic [31:0] bank_mask[logic [11:0]];

  task automatic bank_fill(input logic [31:0] seed);
    logic [11:0] address;
    bank.delete();
    bank_mask.delete();
    bank_mask[ADDR_CONTROL] = 32'h1;
    bank_mask[ADDR_IRQ_ENABLE] = IRQ_ALL;
    bank_mask[ADDR_TRAIN] = 32'hFFFF_FFFF;
    bank_mask[ADDR_CHAN_BASE] = 32'hFFFF_FFFF;
    bank_mask[ADDR_CHAN_STEP] = 32'hFFFF_FFFF;
    bank_mask[ADDR_LOOP] = 32'hFF;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 7; r++)
        if (r != REG_MODE) bank_mask[ADDR_CARRIER + 12'(16 * c + r)] = carrier_mask(r);
    for (int b = 0; b < 9; b++) bank_mask[ADDR_TABLE + 12'(1 << b)] = 32'hFFFF_FFFF;
    bank_mask[ADDR_TABLE] = 32'hFFFF_FFFF;
    bank_mask[ADDR_TABLE + 12'h1FF] = 32'hFFFF_FFFF;
    bank_mask[ADDR_TABLE + 12'h0FF] = 32'hFFFF_FFFF;
    foreach (bank_mask[address]) begin
      bank[address] = (seed ^ (32'h9E37_79B9 * address)) & bank_mask[address];
      if (address == ADDR_IRQ_ENABLE) bank[address] = 32'h0;
      reg_write(address, bank[address]);
    end
  endtask

  task automatic bank_compare(input string what, input logic [11:0] changed, input logic [31:0] new_value);
    logic [11:0] address;
    logic [31:0] data;
    foreach (bank[address]) begin
      reg_read(address, data);
      if (address == changed && data == (new_value & bank_mask[address])) begin
        bank[address] = data;
      end else if (data != bank[address]) begin
        if (address == changed)
          fail($sformatf("%s: 0x%03h reads 0x%08h, neither its old value 0x%08h nor the written 0x%08h",
                         what, address, data, bank[address], new_value & bank_mask[address]));
        else
          fail($sformatf("%s: 0x%03h changed from 0x%08h to 0x%08h", what, address, bank[address], data));
        bank[address] = data;
      end
    end
  endtask

  // CONTROL PORT RESET
  // rst_cfg_n is asserted for its minimum length at each clk_cfg cycle of one access.
  // The access must take place once or not at all, no other register may change, and
  // the front end must come back for an access raised at the release.
  task automatic cfg_reset_sweep(input bit write, input logic [11:0] target, input int offset, input bit keep_request);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] old_value;
    string       what;
    bit          acked;
    int          waited;

    value = 32'hC0DE_0000 ^ (offset << 8) ^ {31'h0, write} ^ (32'h1111_0000 * target);
    old_value = bank.exists(target) ? bank[target] : 32'h0;
    what = $sformatf("rst_cfg_n at cycle %0d of a %s of 0x%03h%s", offset, pick(write, "write", "read"), target,
                     pick(keep_request, " with cfg_req held", ""));
    acked = 0;
    @(negedge clk_cfg);
    host.raise(write, target, value);
    for (int k = 0; k <= offset + RESET_CFG_CYCLES; k++) begin
      if (k == offset) rst_cfg_n = 1'b0;
      if (k == offset + RESET_CFG_CYCLES) rst_cfg_n = 1'b1;
      if (cfg_req && cfg_ack && rst_cfg_n) begin
        acked = 1;
        host.drop();
      end
      if (!rst_cfg_n && !keep_request) host.drop();
      if (k < offset + RESET_CFG_CYCLES) begin
        @(negedge clk_cfg);
        if (rules_armed && !rst_cfg_n && (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0 || cfg_irq !== 1'b0))
          fail($sformatf("%s: control outputs not cleared in reset (ack %b, rdata 0x%08h, irq %b)",
                         what, cfg_ack, cfg_rdata, cfg_irq));
      end
    end

    // A request still high at the release is a new access.
    if (cfg_req) begin
      waited = 0;
      while (!cfg_ack && waited < 40) begin
        @(negedge clk_cfg);
        waited++;
      end
      if (!cfg_ack) fail($sformatf("%s: request held through the reset never acknowledged", what));
      if (waited < 9) fail($sformatf("%s: held request acknowledged %0d cycles after the release", what, waited));
      host.drop();
      while (cfg_ack) @(negedge clk_cfg);
    end else begin
      // first-cycle access after the release
      host.read(ADDR_ID, data);
      expect_equal({what, ": ID read raised at the release"}, data, BLOCK_ID);
    end
    wait_cfg(4);
    if (write) bank_compare(what, target, value);
    else       bank_compare(what, 12'hFFF, 32'h0);
    $display("%s: %s", what, (write && bank.exists(target) && bank[target] != old_value) ? string'("written") : string'("not written"));
  endtask

  // CONTROL PORT RESET WITH NEW PINS
  // rst_cfg_n at each clk_cfg cycle of access A, and the host turns its pins to another
  // access B right after the assertion, with cfg_req low from then on. B must never be
  // performed, and A only once or not at all.
  task automatic cfg_hold_sweep(input bit write, input logic [11:0] target, input logic [11:0] other,
                                input bit other_write, input int offset);
    logic [31:0] value;
    logic [31:0] other_value;
    logic [31:0] data;
    string       what;

    value = 32'hA5C3_0000 ^ (offset << 4) ^ (32'h0101_0000 * target);
    other_value = 32'h3C5A_0000 ^ (offset << 4) ^ (32'h0101_0000 * other);
    what = $sformatf("rst_cfg_n at cycle %0d of a %s of 0x%03h, pins turned to a %s of 0x%03h", offset,
                     pick(write, "write", "read"), target, pick(other_write, "write", "read"), other);
    @(negedge clk_cfg);
    host.raise(write, target, value);
    for (int k = 0; k < offset; k++) begin
      @(negedge clk_cfg);
      if (cfg_ack) host.drop();
    end
    #(cfg_period * real'(random.below(1000)) / 2000.0);
    rst_cfg_n = 1'b0;
    #0.1;
    host.drop();
    host.cfg_write = other_write;
    host.cfg_addr = other;
    host.cfg_wdata = other_value;
    #(RESET_CFG_CYCLES * cfg_period - 0.1);
    rst_cfg_n = 1'b1;

    // B stays on the pins with cfg_req low until the port must have settled.
    wait_cfg(24);
    if (cfg_ack !== 1'b0) fail({what, ": cfg_ack high with no request"});
    if (bank.exists(other) && write) begin
      reg_read(other, data);
      if (data == (other_value & bank_mask[other]) && data != bank[other])
        fail($sformatf("%s: 0x%03h holds the data of access B", what, other));
    end
    bank_compare(what, write ? target : 12'hFFF, value);
    reg_read(target, data);
    if (bank.exists(target) && data == (other_value & bank_mask[target]) && data != bank[target])
      fail($sformatf("%s: 0x%03h holds the data of access B", what, target));
  endtask

  task automatic test_cfg_reset();
    bank_fill(32'h5EED_0001);
    for (int k = 0; k < 18; k++) cfg_reset_sweep(1'b1, ADDR_CHAN_STEP, k, 1'b0);
    for (int k = 0; k < 18; k++) cfg_reset_sweep(1'b1, ADDR_TABLE + 12'h1FF, k, 1'b0);
    for (int k = 0; k < 18; k++) cfg_reset_sweep(1'b0, ADDR_CHAN_STEP, k, 1'b0);
    for (int k = 0; k < 20; k += 2) cfg_reset_sweep(1'b1, ADDR_CARRIER + 12'(16 * 2 + REG_PHASE), k, 1'b0);
    cfg_reset_sweep(1'b1, ADDR_CHAN_BASE, 1, 1'b1);
    cfg_reset_sweep(1'b1, ADDR_CHAN_BASE, 6, 1'b1);

    // pins turned to another access during the reset
    bank_fill(32'h5EED_0004);
    for (int k = 0; k < 14; k++) cfg_hold_sweep(1'b1, ADDR_CHAN_STEP, ADDR_CHAN_BASE, 1'b0, k);
    for (int k = 0; k < 14; k++) cfg_hold_sweep(1'b0, ADDR_CHAN_STEP, ADDR_CHAN_BASE, 1'b1, k);
    for (int k = 0; k < 16; k++) cfg_hold_sweep(1'b1, ADDR_TABLE + 12'h1FF, ADDR_TABLE + 12'h0FF, 1'b1, k);
    for (int k = 0; k < 16; k++) cfg_hold_sweep(1'b0, ADDR_TABLE + 12'h1FF, ADDR_TABLE + 12'h0FF, 1'b1, k);
    for (int k = 0; k < 22; k += 3) cfg_hold_sweep(1'b1, ADDR_CARRIER + 12'(16 * 3 + REG_GAIN), ADDR_LOOP, 1'b0, k);
  endtask

  // RESETS
  task automatic bank_refresh();
    logic [11:0] address;
    logic [31:0] data;
    foreach (bank[address]) begin
      reg_read(address, data);
      bank[address] = data;
    end
  endtask

  // Registers after rst_dsp_n; the table entries of the bank are kept.
  task automatic check_dsp_reset_values(input string what, input logic [31:0] chan_base_value,
                                        input logic [31:0] loop_value, input logic [31:0] irq_ignored);
    logic [31:0] data;
    logic [11:0] address;
    reg_expect(ADDR_CONTROL, 32'h0, {what, ": CONTROL"});
    reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS"});
    reg_read(ADDR_IRQ_STATUS, data);
    expect_equal({what, ": IRQ_STATUS"}, data & ~irq_ignored, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
    reg_expect(ADDR_CHAN_BASE, chan_base_value, {what, ": CHAN_BASE"});
    reg_expect(ADDR_CHAN_STEP, CHAN_STEP_RESET, {what, ": CHAN_STEP"});
    reg_expect(ADDR_LOOP, loop_value, {what, ": LOOP"});
    reg_expect(ADDR_RETRAIN, 32'h0, {what, ": RETRAIN"});
    reg_expect(ADDR_TRAIN, TRAIN_RESET, {what, ": TRAIN"});
    for (int c = 0; c < 4; c++) begin
      reg_expect(ADDR_SWITCH + 12'(c), 32'h0, $sformatf("%s: SWITCH_%0d", what, c));
      reg_expect(ADDR_RESULT + 12'(c), 32'h0, $sformatf("%s: RESULT_%0d", what, c));
      reg_expect(ADDR_STALL + 12'(c), 32'h0, $sformatf("%s: STALL_%0d", what, c));
      reg_expect(ADDR_CAR_STATUS + 12'(c), 32'h0, $sformatf("%s: CAR_STATUS_%0d", what, c));
      for (int r = 0; r < 8; r++)
        reg_expect(ADDR_CARRIER + 12'(16 * c + r), 32'h0, $sformatf("%s: carrier %0d register %0d", what, c, r));
    end
    foreach (bank[address]) begin
      if (address >= ADDR_TABLE) reg_expect(address, bank[address], {what, ": channel table kept"});
      else if (address == ADDR_CHAN_BASE) bank[address] = chan_base_value;
      else if (address == ADDR_CHAN_STEP) bank[address] = CHAN_STEP_RESET;
      else if (address == ADDR_LOOP) bank[address] = loop_value;
      else if (address == ADDR_TRAIN) bank[address] = TRAIN_RESET;
      else bank[address] = 32'h0;
    end
  endtask

  // After a release of rst_dsp_n on a falling clk_dsp edge: adc_phase first rises for
  // the cycle from e6 to e7 and then toggles, and dac_data stays 0 with every carrier idle.
  task automatic watch_dsp_release(input string what);
    for (int e = 0; e <= 14; e++) begin
      bit wanted;
      @(negedge clk_dsp);
      wanted = (e >= 6) && (e % 2 == 0);
      if (adc_phase !== wanted)
        fail($sformatf("%s: adc_phase %b after e%0d, %b expected", what, adc_phase, e, wanted));
      if (dac_data !== 14'h0) fail($sformatf("%s: dac_data %0d after e%0d", what, dac_data, e));
    end
  endtask

  // Time of the first rising clk_bb edge at which bb_ready is seen high.
  task automatic watch_bb_ready(input realtime limit, output realtime seen);
    seen = 0;
    while ($realtime < limit) begin
      @(posedge clk_bb);
      if (bb_ready === 1'b1) begin
        seen = $realtime;
        return;
      end
    end
  endtask

  // Counts rising clk_bb edges from b0, the first after the release. bb_ready must
  // rise after b6 to b11, so that the first transfer can fall on b7 to b12.
  task automatic watch_first_transfer(input string what);
    for (int b = 0; b < 40; b++) begin
      @(posedge clk_bb);
      if (bb_ready === 1'b1) begin
        if (b < 7 || b > 12) fail($sformatf("%s: bb_ready first seen high at b%0d, b7 to b12 expected", what, b));
        else if (!bb_valid) fail($sformatf("%s: bench offered no word at b%0d", what, b));
        else $display("%s: first transfer at b%0d", what, b);
        return;
      end
    end
    fail($sformatf("%s: bb_ready low for 40 clk_bb cycles after the release", what));
  endtask

  task automatic random_delay(input real span_ns);
    #(span_ns * real'(random.below(1000)) / 1000.0);
  endtask

  // MODEM RESET ALONE
  task automatic bb_reset_alone();
    logic [31:0] data;
    int          words;
    int          underflows;
    int          gaps;
    string       what;

    what = "rst_bb_n alone in traffic";
    open_loop_carrier(0, 256);
    bank_refresh();
    distinct = 1;
    wait_dsp(8 * SLOT_CYCLES);
    prepare_decode(0);
    flush_window = 8 * SLOT_CYCLES;
    start_trace();
    start_feeding(2);
    wait_dsp(8 * SLOT_CYCLES);

    // a gap in the stream, so the counters hold something to clear, and a backlog
    // so that the modem offers a word at the release
    modem.paused = 1;
    wait_dsp(8 * SLOT_CYCLES);
    modem.paused = 0;
    wait_dsp((12 + random.below(12)) * SLOT_CYCLES);
    reg_read(ADDR_UNDERFLOW, data);
    if (data == 0) fail({what, ": no underflow counted before the reset"});

    random_delay(bb_period);
    flush_time.push_back(dsp_cycle);
    flush_next.push_back(modem.accepted[0]);
    rst_bb_n = 1'b0;
    modem.holding = 1'b0;
    #(RESET_BB_CYCLES * bb_period);
    rst_bb_n = 1'b1;
    fork
      watch_first_transfer(what);
      begin
        for (int c = 0; c < 4; c++) begin
          reg_read(ADDR_UNDERFLOW + 12'(c), data);
          if (data > 1) fail($sformatf("%s: UNDERFLOW_%0d reads %0d just after the reset", what, c, data));
        end
      end
    join

    wait_dsp(16 * SLOT_CYCLES);
    stop_feeding();
    wait_modem_idle(64 * SLOT_CYCLES);
    wait_dsp(10 * SLOT_CYCLES);
    stop_trace();
    decode_trace(what, words, underflows, gaps);
    if (decoded_last != modem.accepted[0])
      fail($sformatf("%s: decode ended at word %0d of %0d", what, decoded_last, modem.accepted[0]));
    bank_compare(what, 12'hFFF, 32'h0);
    reg_expect(ADDR_CAR_STATUS, 32'h0, {what, ": carrier 0 status"});
    reg_expect(ADDR_CARRIER + REG_MODE, MODE_OPEN, {what, ": carrier 0 MODE"});
    flush_time.delete();
    flush_next.delete();
  endtask

  // CONTROL RESET ALONE
  // A switch is running and an interrupt is pending when rst_cfg_n hits.
  task automatic cfg_reset_alone();
    logic [31:0] data;
    realtime     unused_early;
    realtime     unused_late;
    string       what;

    what = "rst_cfg_n alone in traffic";
    setup_channels();
    reg_write(ADDR_TABLE + 12'd300, table_entry(256, 12, 1234));
    reg_write(ADDR_SWITCH + 12'd2, 32'd300);
    wait_state(2, 4, 50, unused_early, unused_late);
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_UNDERFLOW);
    bank_refresh();
    wait_cfg(4);
    if (cfg_irq !== 1'b1) fail({what, ": cfg_irq low with the underflow bit set and enabled"});

    random_delay(cfg_period);
    rst_cfg_n = 1'b0;
    #(RESET_CFG_CYCLES * cfg_period);
    random_delay(cfg_period);
    rst_cfg_n = 1'b1;
    reg_read(ADDR_SWITCH + 12'd2, data);
    if (data[8:0] != 300 || data[12:9] < 4 || data[12:9] > 6)
      fail($sformatf("%s: SWITCH_2 reads 0x%04h after the reset, the switch must go on", what, data));
    if (cfg_irq !== 1'b1) fail({what, ": cfg_irq not back when the first access after the reset was acknowledged"});
    bank_compare(what, 12'hFFF, 32'h0);
  endtask

  // DSP RESET ALONE
  // The modem stops offering at the assertion, so a word that outlived the reset would
  // start an UNDERFLOW count. A write raised during the reset completes after it.
  task automatic dsp_reset_alone();
    logic [31:0] data;
    realtime     e0;
    realtime     ready_seen;
    int          words;
    int          underflows;
    int          gaps;
    string       what;

    what = "rst_dsp_n alone in traffic";
    wait_dsp((4 + random.below(16)) * SLOT_CYCLES);
    random_delay(dsp_period);
    modem.paused = 1;
    rst_dsp_n = 1'b0;
    fork
      begin
        wait_cfg(1);
        reg_write(ADDR_CHAN_BASE, 32'h2468_ACE0);
      end
      begin
        #(RESET_DSP_CYCLES * dsp_period);
        @(negedge clk_dsp);
        rst_dsp_n = 1'b1;
        @(posedge clk_dsp);
        e0 = $realtime;
        fork
          watch_dsp_release(what);
          watch_bb_ready(e0 + 400.0, ready_seen);
        join
      end
    join
    if (host.acked_at < e0 + 16.0 * dsp_period + 2.0 * cfg_period)
      fail($sformatf("%s: write raised in reset acknowledged %0.1f ns after e0, before e17 and two clk_cfg edges",
                     what, host.acked_at - e0));
    if (ready_seen == 0 || ready_seen < e0 + 85.0 || ready_seen > e0 + 175.0)
      fail($sformatf("%s: bb_ready rose %0.1f ns after e0, about 95 to 165 ns expected", what, ready_seen - e0));

    wait_dsp(20 * SLOT_CYCLES);
    for (int c = 0; c < 4; c++) begin
      reg_read(ADDR_UNDERFLOW + 12'(c), data);
      if (data != 0) fail($sformatf("%s: UNDERFLOW_%0d reads %0d, a word from before the reset came out", what, c, data));
    end
    check_dsp_reset_values(what, 32'h2468_ACE0, 32'h0, 32'h0);

    // traffic after the reset
    stop_feeding();
    modem.flush_queue();
    modem.paused = 0;
    open_loop_carrier(0, 256);
    wait_dsp(4 * SLOT_CYCLES);
    prepare_decode(0);
    start_trace();
    start_feeding(2);
    wait_dsp(20 * SLOT_CYCLES);
    stop_feeding();
    wait_modem_idle(64 * SLOT_CYCLES);
    wait_dsp(10 * SLOT_CYCLES);
    stop_trace();
    decode_trace({what, ", traffic after it"}, words, underflows, gaps);
    if (decoded_last != modem.accepted[0] || gaps != 0)
      fail($sformatf("%s: after the reset %0d of %0d words decoded, %0d gaps", what,
                     decoded_last - decode_first_word, modem.accepted[0] - decode_first_word, gaps));
  endtask

  // EVERY RESET TOGETHER
  task automatic all_resets_together();
    logic [31:0] data;
    realtime     e0;
    string       what;

    what = "all resets together";
    bank_fill(32'h5EED_0003);
    open_loop_carrier(1, 256);
    setup_channels();
    reg_write(ADDR_TABLE + 12'd301, table_entry(256, 20, 777));
    reg_write(ADDR_SWITCH + 12'd1, 32'd301);
    bank_refresh();
    distinct = 1;
    start_feeding(2);
    wait_dsp((2 + random.below(300)) * 4);
    feed_ahead(1, 4);
    random_delay(dsp_period);
    rst_dsp_n = 1'b0;
    rst_bb_n = 1'b0;
    rst_cfg_n = 1'b0;
    modem.holding = 1'b0;
    fork
      begin
        #(RESET_DSP_CYCLES * dsp_period);
        @(negedge clk_dsp);
        rst_dsp_n = 1'b1;
        @(posedge clk_dsp);
        e0 = $realtime;
        watch_dsp_release(what);
      end
      begin
        #(RESET_BB_CYCLES * bb_period);
        @(negedge clk_bb);
        rst_bb_n = 1'b1;
        watch_first_transfer(what);
      end
      begin
        #(RESET_CFG_CYCLES * cfg_period);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
        reg_write(ADDR_LOOP, 32'h0000_0035);
      end
    join
    // Modem events after the release may set their interrupt bits.
    check_dsp_reset_values(what, 32'h0, 32'h35, (32'h1 << IRQ_UNDERFLOW) | (32'h1 << IRQ_STALL));
    stop_feeding();
    wait_modem_idle(64 * SLOT_CYCLES);
    bank_compare(what, 12'hFFF, 32'h0);
  endtask

  // CROSSING SWEEPS
  // A reset at each cycle after a word enters the modem port: the word may be lost,
  // but it never comes out after the reset, and later words come out in order.
  task automatic bb_reset_sweep();
    logic [31:0] data;
    int          words;
    int          underflows;
    int          gaps;
    int          taken;
    string       what;

    open_loop_carrier(0, 256);
    distinct = 1;
    for (int k = 0; k <= 12; k++) begin
      what = $sformatf("rst_bb_n %0d clk_bb cycles after a transfer", k);
      wait_dsp(6 * SLOT_CYCLES);
      prepare_decode(0);
      flush_window = 8 * SLOT_CYCLES;
      start_trace();
      taken = modem.accepted[0];
      modem.push(0, next_word());
      while (modem.accepted[0] == taken) @(negedge clk_bb);
      repeat (k) @(negedge clk_bb);
      flush_time.push_back(dsp_cycle);
      flush_next.push_back(modem.accepted[0]);
      modem.paused = 1;
      rst_bb_n = 1'b0;
      modem.holding = 1'b0;
      wait_bb(RESET_BB_CYCLES);
      rst_bb_n = 1'b1;
      wait_dsp(16 * SLOT_CYCLES);
      reg_read(ADDR_UNDERFLOW, data);
      if (data != 0) fail($sformatf("%s: UNDERFLOW_0 reads %0d, the word came out after the reset", what, data));
      modem.paused = 0;
      modem.push(0, next_word());
      modem.push(0, next_word());
      wait_dsp(10 * SLOT_CYCLES);
      stop_trace();
      decode_trace(what, words, underflows, gaps);
      if (decoded_last != modem.accepted[0])
        fail($sformatf("%s: decode ended at word %0d of %0d", what, decoded_last, modem.accepted[0]));
      flush_time.delete();
      flush_next.delete();
    end
  endtask

  task automatic dsp_reset_sweep();
    logic [31:0] data;
    int          taken;
    longint      accepted_at;
    string       what;

    for (int k = 0; k < 8; k++) begin
      what = $sformatf("rst_dsp_n %0d clk_qtr cycles after a transfer", k);
      taken = modem.accepted[1];
      modem.push(1, next_word());
      while (modem.accepted[1] == taken) @(negedge clk_dsp);
      accepted_at = modem.accepted_at[1][taken];
      while (dsp_cycle < accepted_at + 4 * k) @(negedge clk_dsp);
      modem.paused = 1;
      rst_dsp_n = 1'b0;
      #(RESET_DSP_CYCLES * dsp_period);
      rst_dsp_n = 1'b1;
      wait_dsp(20 * SLOT_CYCLES);
      reg_read(ADDR_UNDERFLOW + 12'd1, data);
      if (data != 0) fail($sformatf("%s: UNDERFLOW_1 reads %0d, the word came out after the reset", what, data));
      modem.paused = 0;
    end
  endtask

  // NCO WORDS AFTER A RESET
  // Carrier 0 loads FCW_FB 0x8000_0000, which turns a DC input into the decimator's stop
  // band, and then sees rst_dsp_n. Its words are 0 after the reset, so with the loop
  // closed and no LOAD a DC step on adc_data must move dac_data exactly as it does after
  // a LOAD of zero words, by about -1 LSB per ADC LSB (8x in the down-converter, 1/16
  // in the DAC summer).
  task automatic dc_step(input string what, output int step);
    int baseline;

    plant.override = 1'b1;
    plant.override_value = '0;
    carrier_write(0, REG_GAIN, 32'd256);
    carrier_write(0, REG_LOOP, 32'h0000_00F0);
    carrier_write(0, REG_MODE, MODE_CLOSED);
    wait_dsp(200);
    baseline = int'(dac_data);
    plant.override_value = 12'sd256;
    wait_dsp(160);
    step = int'(dac_data) - baseline;
    $display("%s: DC step of 256 on adc_data moved dac_data by %0d", what, step);
    carrier_idle(0);
    plant.override_value = '0;
    plant.override = 1'b0;
  endtask

  task automatic nco_words_after_reset();
    int    cleared;
    int    loaded;
    string what;

    what = "NCO words after rst_dsp_n";
    for (int c = 0; c < 4; c++) carrier_idle(c);
    carrier_load(0, 32'h0, 32'h8000_0000);
    wait_dsp(SLOT_CYCLES);
    @(negedge clk_dsp);
    rst_dsp_n = 1'b0;
    #(RESET_DSP_CYCLES * dsp_period);
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    wait_dsp(4 * SLOT_CYCLES);

    dc_step({what, ", no LOAD"}, cleared);
    carrier_load(0, 32'h0, 32'h0);
    dc_step({what, ", LOAD of zero words"}, loaded);
    judge(loaded <= -224 && loaded >= -288,
          $sformatf("%s: dac_data moved by %0d after a LOAD of zero words, about -256 expected", what, loaded));
    judge(cleared == loaded,
          $sformatf("%s: dac_data moved by %0d without a LOAD and by %0d after a LOAD of zero words", what, cleared, loaded));
  endtask

  // CARRIER RELEASE PHASE
  // Two carriers of the bench's own (cll_tb_release) are reset together
  // mid-run and released on two clk_dsp edges of one clk_qtr cycle: one edge after the clk_qtr
  // edge, as the top releases its carriers, and each other edge in turn. Their functional ports must then
  // agree in every cycle. A release at the clk_qtr edge itself shares the first clk_half edge, and
  // its ports are driven from the first clk_qtr edge on. Releases two and three edges after it are
  // driven from eight clk_qtr cycles later, because their dsp_phase is still wrong in the first
  // clk_dsp cycle after that edge (Design review, Carrier release phase). +release_early drives
  // them from the first edge too, which fails: a listed miss.
  task automatic carrier_release_phases();
    bit early;
    early = $test$plusargs("release_early");
    for (int shift = 0; shift < 4; shift++) begin
      int    differences;
      string first;
      if (shift == 1) continue;
      carrier_release.trial(shift, shift == 0 || early, differences, first);
      judge(differences == 0, $sformatf("carrier released %0d clk_dsp edges after a clk_qtr edge: %0d cycles differ from one released after 1, first %s",
                                        shift, differences, first));
      if (differences == 0)
        $display("carrier released %0d clk_dsp edges after a clk_qtr edge: every functional port as with a release after 1", shift);
    end
  endtask

  task automatic test_resets();
    bank_fill(32'h5EED_0002);
    bb_reset_alone();
    cfg_reset_alone();
    dsp_reset_alone();
    all_resets_together();
    nco_words_after_reset();
    carrier_release_phases();

  endtask

  // LOOP LATENCY
  // One carrier closed at zero frequency with the proportional path alone, and an
  // impulse on adc_data. The DAC sample of largest magnitude marks the centre taps.
  // The second impulse is an odd number of clk_half cycles after the first, so the
  // two fall on both clk_qtr phases.
  int latency_by_phase[2] = '{-1, -1};    // worst peak per clk_half phase, over the carriers

  task automatic measure_latency(input int carrier, output int worst);
    longint capture_edge;
    int     phase;
    longint first_capture;
    int     best;
    int     best_value;
    int     baseline;

    plant.override = 1'b1;
    plant.override_value = '0;
    for (int c = 0; c < 4; c++) carrier_idle(c);
    carrier_load(carrier, 32'h0, 32'h0);
    carrier_write(carrier, REG_PHASE, 32'h0);
    carrier_write(carrier, REG_GAIN, 32'd256);
    carrier_write(carrier, REG_LOOP, 32'h0000_00F0);
    carrier_write(carrier, REG_MODE, MODE_CLOSED);
    wait_dsp(200);

    worst = -1;
    first_capture = 0;
    for (int shot = 0; shot < 2; shot++) begin
      baseline = int'(dac_data);
      do wait_adc_slot();
      while (shot == 1 && ((dsp_cycle + 1 - first_capture) / 2) % 2 == 0);
      plant.override_value = 12'sd1024;
      capture_edge = dsp_cycle + 1;
      if (shot == 0) first_capture = capture_edge;
      @(negedge clk_dsp);
      plant.override_value = '0;

      best = -1;
      best_value = 0;
      for (int k = 0; k < 80; k++) begin
        int magnitude;
        @(negedge clk_dsp);
        magnitude = int'(dac_data) - baseline;
        if (magnitude < 0) magnitude = -magnitude;
        if (magnitude > best_value) begin
          best_value = magnitude;
          best = int'(dsp_cycle - capture_edge);
        end
      end
      $display("latency carrier %0d, impulse %0d: %0d clk_dsp cycles to a peak of %0d LSB",
               carrier, shot, best, best_value);
      if (best_value < 64) begin
        fail($sformatf("carrier %0d: impulse response peak only %0d LSB", carrier, best_value));
        worst = -1;
        break;
      end
      if (best > worst) worst = best;
      phase = on_clock(capture_edge, 4) ? 0 : 1;
      if (best > latency_by_phase[phase]) latency_by_phase[phase] = best;
    end
    carrier_idle(carrier);
    plant.override = 1'b0;
  endtask

  // FEEDBACK PATH, BIT-EXACT
  // One carrier is closed on a zero reference while the bench drives random ADC words.
  // dac_data then follows from those words alone, and the bench forms every register
  // of the chain from the datapath rules. The NCO load edge can't be seen at the ports,
  // so each clk_qtr edge around the LOAD write is tried and exactly one must fit.
  localparam int          EXACT_LENGTH = 3200;           // clk_dsp cycles of random ADC words
  localparam int          EXACT_SPAN = EXACT_LENGTH + 80;
  localparam logic [31:0] EXACT_FCW = 32'h1F5C_28F6;     // 21.2 MHz
  localparam logic [15:0] EXACT_PHASE = 16'h3A5C;
  localparam int          EXACT_GAIN = 1023;
  localparam int          EXACT_KI = 12;                 // kp_shift 0
  localparam int          EXACT_MARGIN = 16;             // zeros ahead of the first word

  int    exact_adc[EXACT_SPAN + EXACT_MARGIN];           // ADC word captured at each edge
  int    exact_dac[EXACT_SPAN];
  string exact_error = "";
  int    x_i[EXACT_SPAN + EXACT_MARGIN];
  int    x_q[EXACT_SPAN + EXACT_MARGIN];
  int    y_i[EXACT_SPAN + EXACT_MARGIN];
  int    y_q[EXACT_SPAN + EXACT_MARGIN];
  int    u_i[EXACT_SPAN + EXACT_MARGIN];
  int    u_q[EXACT_SPAN + EXACT_MARGIN];
  int    s1_i[EXACT_SPAN + EXACT_MARGIN];
  int    s1_q[EXACT_SPAN + EXACT_MARGIN];
  int    s2_i[EXACT_SPAN + EXACT_MARGIN];
  int    s2_q[EXACT_SPAN + EXACT_MARGIN];
  int    tx[EXACT_SPAN + EXACT_MARGIN];

  function automatic bit on_clock(input longint cycle, input int divide);
    return ((cycle - qtr_base) % divide + divide) % divide == 0;
  endfunction

  function automatic int decimate(input bit quadrature, input int j);
    int x[5];
    int back[5] = '{2, 6, 8, 10, 14};
    for (int k = 0; k < 5; k++) x[k] = quadrature ? x_q[j - back[k]] : x_i[j - back[k]];
    return int'(sat(rnd(longint'(-x[0] + 9 * x[1] + 16 * x[2] + 9 * x[3] - x[4]), 5), 16));
  endfunction

  // DAC words that differ from the model when both NCOs were loaded at clk_dsp cycle
  // load; the first difference goes to exact_error. Index j is the cycle after start
  // plus EXACT_MARGIN, and each register is kept at the cycles of its own clock.
  function automatic int exact_mismatches(input longint start, input longint load);
    longint integrator_i;
    longint integrator_q;
    int     mismatches;
    exact_error = "";
    integrator_i = 0;
    integrator_q = 0;
    mismatches = 0;
    for (int j = 0; j < EXACT_SPAN + EXACT_MARGIN; j++) begin
      x_i[j] = 0;
      x_q[j] = 0;
      y_i[j] = 0;
      y_q[j] = 0;
      u_i[j] = 0;
      u_q[j] = 0;
      s1_i[j] = 0;
      s1_q[j] = 0;
      s2_i[j] = 0;
      s2_q[j] = 0;
      tx[j] = 0;
    end
    for (int j = EXACT_MARGIN; j < EXACT_SPAN + EXACT_MARGIN; j++) begin
      longint      t;
      logic [31:0] accumulator;
      int          cosine;
      int          sine;
      bit          clip;
      int          dac;
      t = start + j - EXACT_MARGIN;

      // down-converter, decimator and loop filter on a zero reference
      if (on_clock(t, 2)) begin
        accumulator = 32'((t - 10 - load) / 2) * (EXACT_FCW << 1);
        sine_cosine(accumulator[31:16] + EXACT_PHASE, cosine, sine);
        x_i[j] = int'(rnd(longint'(exact_adc[j - 4]) * cosine, 11));
        x_q[j] = int'(rnd(-(longint'(exact_adc[j - 4]) * sine), 11));
      end
      if (on_clock(t, 4)) begin
        longint scaled_i;
        longint scaled_q;
        y_i[j] = decimate(1'b0, j);
        y_q[j] = decimate(1'b1, j);
        scaled_i = rnd(longint'(-y_i[j - 4]) * EXACT_GAIN, 8);
        scaled_q = rnd(longint'(-y_q[j - 4]) * EXACT_GAIN, 8);
        u_i[j] = int'(clamp(scaled_i + rnd(integrator_i, 8), U_LIMIT));
        u_q[j] = int'(clamp(scaled_q + rnd(integrator_q, 8), U_LIMIT));
        integrator_i = clamp(integrator_i + rnd(scaled_i, EXACT_KI - 8), U_LIMIT * 256);
        integrator_q = clamp(integrator_q + rnd(scaled_q, EXACT_KI - 8), U_LIMIT * 256);
      end

      // interpolators
      if (on_clock(t, 4)) begin
        s1_i[j] = u_i[j - 8];
        s1_q[j] = u_q[j - 8];
      end else if (on_clock(t, 2)) begin
        s1_i[j] = halfband_midpoint(u_i[j - 14], u_i[j - 10], u_i[j - 6], u_i[j - 2]);
        s1_q[j] = halfband_midpoint(u_q[j - 14], u_q[j - 10], u_q[j - 6], u_q[j - 2]);
      end
      if (on_clock(t - 4, 2)) begin
        s2_i[j] = s1_i[j - 4];
        s2_q[j] = s1_q[j - 4];
      end else begin
        s2_i[j] = halfband_midpoint(s1_i[j - 7], s1_i[j - 5], s1_i[j - 3], s1_i[j - 1]);
        s2_q[j] = halfband_midpoint(s1_q[j - 7], s1_q[j - 5], s1_q[j - 3], s1_q[j - 1]);
      end

      // up-converter and summer
      accumulator = 32'(t - 7 - load) * EXACT_FCW;
      sine_cosine(accumulator[31:16], cosine, sine);
      tx[j] = int'(sat(rnd(longint'(s2_i[j - 3]) * cosine - longint'(s2_q[j - 3]) * sine, 15), 16));
      dac = dac_word(tx[j - 2], 0, 0, 0, clip);
      if (dac != exact_dac[j - EXACT_MARGIN]) begin
        if (mismatches == 0)
          exact_error = $sformatf("dac_data after clk_dsp cycle %0d is %0d, the model gives %0d", t,
                                  exact_dac[j - EXACT_MARGIN], dac);
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  task automatic feedback_exact(input int carrier);
    longint load_from;
    longint load_to;
    longint start;
    int     fits;
    int     fewest;
    longint best;
    string  best_error;
    string  what;

    what = $sformatf("bit-exact feedback path, carrier %0d", carrier);
    plant.override = 1'b1;
    plant.override_value = '0;
    for (int c = 0; c < 4; c++) carrier_idle(c);
    carrier_write(carrier, REG_FCW_TX, EXACT_FCW);
    carrier_write(carrier, REG_FCW_FB, EXACT_FCW << 1);
    load_from = dsp_cycle;
    carrier_write(carrier, REG_LOAD, 32'h1);
    load_to = dsp_cycle;
    carrier_write(carrier, REG_PHASE, {16'h0, EXACT_PHASE});
    carrier_write(carrier, REG_GAIN, EXACT_GAIN);
    carrier_write(carrier, REG_LOOP, EXACT_KI << 4);
    carrier_write(carrier, REG_MODE, MODE_OPEN);
    carrier_write(carrier, REG_MODE, MODE_CLOSED);
    wait_dsp(300);

    // Most words are small, so that the clamp of u seldom hides a difference, and one in
    // sixteen spans the whole ADC range.
    start = -1;
    for (int j = 0; j <= EXACT_MARGIN; j++) exact_adc[j] = 0;
    for (int k = 0; k < EXACT_SPAN; k++) begin
      @(negedge clk_dsp);
      if (k == 0) start = dsp_cycle;
      exact_dac[k] = int'(dac_data);
      if (adc_phase !== on_clock(dsp_cycle + 1, 2))
        fail($sformatf("%s: adc_phase %b before clk_dsp cycle %0d", what, adc_phase, dsp_cycle + 1));
      if (adc_phase) begin
        int value;
        value = 0;
        if (k < EXACT_LENGTH)
          value = (random.below(16) == 0) ? random.below(4096) - 2048 : random.below(601) - 300;
        plant.override_value = 12'(value);
        if (k + 1 < EXACT_SPAN) exact_adc[k + 1 + EXACT_MARGIN] = value;
      end else if (k + 1 < EXACT_SPAN) begin
        exact_adc[k + 1 + EXACT_MARGIN] = 0;
      end
    end
    plant.override_value = '0;

    fits = 0;
    fewest = EXACT_SPAN + 1;
    best = 0;
    for (longint load = load_from; load <= load_to + 8; load++) begin
      int mismatches;
      if (!on_clock(load, 4)) continue;
      mismatches = exact_mismatches(start, load);
      if (mismatches == 0) fits++;
      if (mismatches < fewest) begin
        fewest = mismatches;
        best = load;
        best_error = exact_error;
      end
    end
    if (fits == 1)
      $display("%s: %0d DAC words match the model, NCOs loaded at clk_dsp cycle %0d", what, EXACT_SPAN, best);
    else if (fits > 1)
      fail($sformatf("%s: %0d load edges fit the DAC words", what, fits));
    else
      fail($sformatf("%s: no load edge fits, at best %0d of %0d DAC words differ: %s", what, fewest, EXACT_SPAN,
                     best_error));
    carrier_idle(carrier);
    plant.override = 1'b0;
  endtask

  // CANCELLATION PATH, BIT-EXACT
  // Two carriers are closed with the cancellation on, at zero transmit and feedback
  // frequency, so that both NCOs hold their phase and no load edge needs to be found.
  // The model gives the ADC words, which start on a clk_qtr edge, and the DAC words from
  // the first non-zero one. The settings are those of model/gen_cases.py: case 0 runs
  // on carriers 0 and 1 (low-passed whole and 1/2), case 1 on carriers 2 and 3 (1/4 with
  // L beyond 32, and the low-passed whole with L below 4).
  localparam int CANCEL_ADC_WORDS = 1500;
  localparam int CANCEL_DAC_WORDS = 3200;

  logic [11:0] model_cancel_adc[CANCEL_ADC_WORDS];
  logic [13:0] model_cancel_dac[CANCEL_DAC_WORDS];
  logic [13:0] cancel_dac[CANCEL_DAC_WORDS + 80];

  function automatic logic [31:0] cancel_setting(input int case_index, input int carrier, input int field);
    logic [31:0] phase[4] = '{{6'd9, 10'd150, 16'h2468}, {6'd20, 10'd100, 16'h9ABC},
                              {6'd40, 10'd100, 16'h1357}, {6'd2, 10'd120, 16'hE0F1}};
    logic [31:0] share[4] = '{32'h4, 32'h5, 32'h6, 32'h4};
    logic [31:0] gain[4] = '{32'd256, 32'd300, 32'd256, 32'd200};
    int          k;
    k = 2 * case_index + carrier;
    case (field)
      REG_PHASE: return phase[k];
      REG_CANCEL: return share[k];
      default: return gain[k];
    endcase
  endfunction

  // Drives the ADC words from the next clk_qtr-coincident ADC edge and records dac_data.
  task automatic drive_cancel_words();
    int next;
    do @(negedge clk_dsp); while (!(adc_phase && on_clock(dsp_cycle + 1, 4)));
    next = 0;
    for (int k = 0; k < CANCEL_DAC_WORDS + 80; k++) begin
      if (k > 0) @(negedge clk_dsp);
      cancel_dac[k] = dac_data;
      if (adc_phase) begin
        plant.override_value = (next < CANCEL_ADC_WORDS) ? model_cancel_adc[next] : '0;
        next++;
      end
    end
    plant.override_value = '0;
  endtask

  // Compares the recorded DAC words with the model's from the first non-zero one.
  task automatic compare_cancel_words(input string what);
    int first;
    int mismatches;
    first = -1;
    for (int k = 0; k < 80 && first < 0; k++) if (cancel_dac[k] != 0) first = k;
    mismatches = 0;
    if (first < 0) begin
      fail($sformatf("%s: no DAC word within 80 cycles of the first ADC word", what));
      return;
    end
    for (int k = 0; k < CANCEL_DAC_WORDS; k++) begin
      if (cancel_dac[first + k] !== model_cancel_dac[k]) begin
        if (mismatches == 0)
          fail($sformatf("%s: DAC word %0d is 0x%04h, the model gives 0x%04h", what, k, cancel_dac[first + k],
                         model_cancel_dac[k]));
        mismatches++;
      end
    end
    judge(mismatches == 0, $sformatf("%s: %0d of %0d DAC words differ from the model, first non-zero word %0d cycles into the record",
                                     what, mismatches, CANCEL_DAC_WORDS, first));
  endtask

  task automatic cancel_exact(input int case_index);
    int    first_carrier;
    string what;

    first_carrier = 2 * case_index;
    what = $sformatf("bit-exact cancellation path, carriers %0d and %0d", first_carrier, first_carrier + 1);
    if (case_index == 0) begin
      $readmemh("tests/cases/model_cancel_adc.hex", model_cancel_adc);
      $readmemh("tests/cases/model_cancel_dac.hex", model_cancel_dac);
    end else begin
      $readmemh("tests/cases/model_cancel_quarter_adc.hex", model_cancel_adc);
      $readmemh("tests/cases/model_cancel_quarter_dac.hex", model_cancel_dac);
    end
    plant.override = 1'b1;
    plant.override_value = '0;
    for (int c = 0; c < 4; c++) carrier_idle(c);
    for (int k = 0; k < 2; k++) begin
      int c;
      c = first_carrier + k;
      carrier_load(c, 32'h0, 32'h0);
      carrier_write(c, REG_PHASE, cancel_setting(case_index, k, REG_PHASE));
      carrier_write(c, REG_GAIN, cancel_setting(case_index, k, REG_GAIN));
      carrier_write(c, REG_LOOP, 32'h21);
      carrier_write(c, REG_CANCEL, cancel_setting(case_index, k, REG_CANCEL));
      carrier_write(c, REG_MODE, MODE_OPEN);
      carrier_write(c, REG_MODE, MODE_CLOSED);
    end
    wait_dsp(400);
    drive_cancel_words();
    compare_cancel_words(what);
    for (int c = 0; c < 4; c++) begin
      carrier_write(c, REG_CANCEL, 32'h0);
      carrier_idle(c);
    end
    plant.override = 1'b0;
  endtask

  // A turning feedback NCO brings every Booth digit to the rotations, but its phase then
  // depends on the LOAD edge, which the ports don't show. The model writes the DAC words
  // for every distance from the LOAD edge to the first ADC word that the bench can give,
  // and exactly one must fit, at a distance inside the window of the LOAD write. Each
  // carrier runs it alone, with L = 4 so that the delay-line read passes every stage.
  localparam int          TURNING_ADC_WORDS = 1000;
  localparam int          TURNING_DAC_WORDS = 1600;
  localparam int          TURNING_FIRST = 392;        // first distance in the vectors, clk_dsp cycles
  localparam int          TURNING_COUNT = 23;         // distances, one clk_qtr cycle apart
  localparam logic [31:0] TURNING_FCW_FB = 32'h1234_5679;

  logic [11:0] model_turning_adc[TURNING_ADC_WORDS];
  logic [13:0] model_turning_dac[TURNING_COUNT * TURNING_DAC_WORDS];

  task automatic cancel_turning(input int carrier);
    longint load_from;
    longint load_to;
    longint start;
    int     next;
    int     first;
    int     fits;
    int     fit;
    string  what;

    what = $sformatf("bit-exact cancellation path with a turning NCO, carrier %0d", carrier);
    $readmemh("tests/cases/model_cancel_turning_adc.hex", model_turning_adc);
    $readmemh("tests/cases/model_cancel_turning_dac.hex", model_turning_dac);
    plant.override = 1'b1;
    plant.override_value = '0;
    for (int c = 0; c < 4; c++) carrier_idle(c);
    carrier_write(carrier, REG_PHASE, {6'd4, 10'd140, 16'h5A5A});
    carrier_write(carrier, REG_GAIN, 32'd256);
    carrier_write(carrier, REG_LOOP, 32'h21);
    carrier_write(carrier, REG_CANCEL, 32'h6);
    carrier_write(carrier, REG_MODE, MODE_OPEN);
    carrier_write(carrier, REG_MODE, MODE_CLOSED);
    carrier_write(carrier, REG_FCW_TX, 32'h0);
    carrier_write(carrier, REG_FCW_FB, TURNING_FCW_FB);
    load_from = dsp_cycle;
    carrier_write(carrier, REG_LOAD, 32'h1);
    load_to = dsp_cycle;
    // The first ADC word then lies at least TURNING_FIRST cycles after the latest LOAD edge.
    wait_dsp(TURNING_FIRST + 7);

    do @(negedge clk_dsp); while (!(adc_phase && on_clock(dsp_cycle + 1, 4)));
    start = dsp_cycle + 1;
    next = 0;
    for (int k = 0; k < TURNING_DAC_WORDS + 80; k++) begin
      if (k > 0) @(negedge clk_dsp);
      cancel_dac[k] = dac_data;
      if (adc_phase) begin
        plant.override_value = (next < TURNING_ADC_WORDS) ? model_turning_adc[next] : '0;
        next++;
      end
    end
    plant.override_value = '0;

    first = -1;
    for (int k = 0; k < 80 && first < 0; k++) if (cancel_dac[k] != 0) first = k;
    fits = 0;
    fit = -1;
    for (int j = 0; j < TURNING_COUNT && first >= 0; j++) begin
      bit same;
      same = 1;
      for (int k = 0; k < TURNING_DAC_WORDS && same; k++)
        if (cancel_dac[first + k] !== model_turning_dac[j * TURNING_DAC_WORDS + k]) same = 0;
      if (same) begin
        fits++;
        fit = TURNING_FIRST + 4 * j;
      end
    end
    if (fits != 1) begin
      fail($sformatf("%s: %0d of %0d LOAD distances fit the DAC words, exactly one expected", what, fits, TURNING_COUNT));
    end else begin
      judge(start - fit >= load_from && start - fit <= load_to + 8 && start - load_from <= TURNING_FIRST + 4 * (TURNING_COUNT - 1),
            $sformatf("%s: %0d DAC words match the model, LOAD at clk_dsp cycle %0d, the write ran from %0d to %0d",
                      what, TURNING_DAC_WORDS, start - fit, load_from, load_to));
    end
    carrier_write(carrier, REG_CANCEL, 32'h0);
    carrier_idle(carrier);
    plant.override = 1'b0;
  endtask

  // REGISTER WRITE INSIDE THE COMPARED WORDS
  // Carriers 0 and 1 with the settings and ADC words of case 0, but at the shares 1/2 and 1/4,
  // which don't use the low-pass, since it keeps its state from case 0. One register of carrier 0
  // is written at the same offset REWRITE_AT clk_dsp cycles after the first ADC word: the PHASE,
  // to a new K and L, which the own model must take at the clk_qtr edge of the write, or CANCEL
  // with bit 2 clear, after which no sample may be exported by halves. The write's edge can't be
  // seen at the ports, so the model gives the DAC words for each edge the write can take, and
  // exactly one must fit, inside the window of the write.
  localparam int          REWRITE_AT = 1200;
  localparam int          REWRITE_FIRST = 1196;      // first edge in the vectors, from the first ADC word
  localparam int          REWRITE_COUNT = 16;        // edges in the vectors, one clk_qtr cycle apart
  localparam int          REWRITE_DAC_WORDS = 2400;
  localparam logic [31:0] REWRITE_PHASE = {6'd14, 10'd60, 16'h2468};
  localparam logic [31:0] REWRITE_CANCEL_OFF = 32'h1;

  logic [13:0] model_rewrite_dac[REWRITE_COUNT * REWRITE_DAC_WORDS];

  task automatic cancel_rewrite(input int register, input logic [31:0] value, input string vectors);
    longint start;
    longint write_from;
    longint write_to;
    int     next;
    int     first;
    int     fits;
    longint fit;
    int     longest;
    string  what;

    what = $sformatf("bit-exact cancellation path with a write of 0x%08h to carrier 0 register %0d, carriers 0 and 1",
                     value, register);
    $readmemh("tests/cases/model_cancel_adc.hex", model_cancel_adc);
    $readmemh(vectors, model_rewrite_dac);
    plant.override = 1'b1;
    plant.override_value = '0;
    for (int c = 0; c < 4; c++) carrier_idle(c);
    for (int c = 0; c < 2; c++) begin
      carrier_load(c, 32'h0, 32'h0);
      carrier_write(c, REG_PHASE, cancel_setting(0, c, REG_PHASE));
      carrier_write(c, REG_GAIN, cancel_setting(0, c, REG_GAIN));
      carrier_write(c, REG_LOOP, 32'h21);
      carrier_write(c, REG_CANCEL, 32'h5 + c);
      carrier_write(c, REG_MODE, MODE_OPEN);
      carrier_write(c, REG_MODE, MODE_CLOSED);
    end
    wait_dsp(400);

    do @(negedge clk_dsp); while (!(adc_phase && on_clock(dsp_cycle + 1, 4)));
    start = dsp_cycle + 1;
    write_from = 0;
    write_to = 0;
    fork
      begin
        next = 0;
        for (int k = 0; k < REWRITE_DAC_WORDS + 80; k++) begin
          if (k > 0) @(negedge clk_dsp);
          cancel_dac[k] = dac_data;
          if (adc_phase) begin
            plant.override_value = (next < CANCEL_ADC_WORDS) ? model_cancel_adc[next] : '0;
            next++;
          end
        end
        plant.override_value = '0;
      end
      begin
        wait_dsp(REWRITE_AT - 1);
        write_from = dsp_cycle;
        carrier_write(0, register, value);
        write_to = dsp_cycle;
      end
    join

    first = -1;
    for (int k = 0; k < 80 && first < 0; k++) if (cancel_dac[k] != 0) first = k;
    fits = 0;
    fit = -1;
    longest = 0;
    for (int j = 0; j < REWRITE_COUNT && first >= 0; j++) begin
      int same;
      same = 0;
      while (same < REWRITE_DAC_WORDS && cancel_dac[first + same] === model_rewrite_dac[j * REWRITE_DAC_WORDS + same]) same++;
      if (same > longest) longest = same;
      if (same == REWRITE_DAC_WORDS) begin
        fits++;
        fit = start + REWRITE_FIRST + 4 * j;
      end
    end
    if (fits != 1)
      fail($sformatf("%s: %0d of %0d write edges fit the DAC words, exactly one expected (at best the first %0d words; the write ran from %0d to %0d cycles after the first ADC word)",
                     what, fits, REWRITE_COUNT, longest, write_from - start, write_to - start));
    else begin
      $display("%s: %0d DAC words match the model, the write taken %0d clk_dsp cycles after the first ADC word, the write ran from %0d to %0d",
               what, REWRITE_DAC_WORDS, fit - start, write_from - start, write_to - start);
      judge(fit >= write_from && fit <= write_to + 8,
            $sformatf("%s: the write taken at clk_dsp cycle %0d, outside the write from %0d to %0d", what, fit, write_from, write_to));
    end
    for (int c = 0; c < 4; c++) begin
      carrier_write(c, REG_CANCEL, 32'h0);
      carrier_idle(c);
    end
    plant.override = 1'b0;
  endtask

  // While a carrier is in open loop, cancel_en is low and every closed carrier runs on its
  // own model alone, whatever its share. On zero references the DAC words then stay zero
  // under random ADC words. Carrier 1 is open beside carriers 0, 2 and 3 at shares 1/2,
  // 1/4 and the low-passed whole, then carrier 0 beside carrier 1 at the low-passed whole.
  // With all four closed at share none (CANCEL 7) and cancel_en high, the words must
  // still be zero. Once carrier 0 alone is closed at 1/2, the same words must reach the
  // DAC through its residual.
  task automatic expect_quiet_dac(input string what);
    int moved;
    drive_cancel_words();
    moved = 0;
    foreach (cancel_dac[k]) if (cancel_dac[k] != 0) moved++;
    judge(moved == 0, $sformatf("%s: %0d DAC words non-zero from random ADC words, none expected", what, moved));
    wait_dsp(40);
  endtask

  task automatic cancel_alone();
    logic [31:0] share[4] = '{32'h5, 32'h4, 32'h6, 32'h4};
    int          moved;
    string       what;

    plant.override = 1'b1;
    plant.override_value = '0;
    $readmemh("tests/cases/model_cancel_adc.hex", model_cancel_adc);
    for (int c = 0; c < 4; c++) begin
      carrier_idle(c);
      carrier_load(c, 32'h0, 32'h0);
      carrier_write(c, REG_PHASE, cancel_setting(c / 2, c % 2, REG_PHASE));
      carrier_write(c, REG_GAIN, 32'd256);
      carrier_write(c, REG_LOOP, 32'h21);
      carrier_write(c, REG_CANCEL, share[c]);
    end
    carrier_write(1, REG_MODE, MODE_OPEN);
    for (int c = 0; c < 4; c++) begin
      if (c == 1) continue;
      carrier_write(c, REG_MODE, MODE_OPEN);
      carrier_write(c, REG_MODE, MODE_CLOSED);
    end
    wait_dsp(400);
    expect_quiet_dac("closed carriers 0, 2 and 3 beside carrier 1 in open loop");

    // cancel_en stays low while carrier 0 opens before carrier 1 closes
    carrier_write(0, REG_MODE, MODE_OPEN);
    carrier_write(1, REG_MODE, MODE_CLOSED);
    expect_quiet_dac("closed carriers 1, 2 and 3 beside carrier 0 in open loop");

    for (int c = 0; c < 4; c++) carrier_write(c, REG_CANCEL, 32'h7);
    carrier_write(0, REG_MODE, MODE_CLOSED);
    wait_dsp(40);
    expect_quiet_dac("four closed carriers with a share of none");

    what = "closed carrier 0 at 1/2 with the other carriers idle";
    for (int c = 1; c < 4; c++) carrier_idle(c);
    carrier_write(0, REG_CANCEL, 32'h5);
    wait_dsp(40);
    drive_cancel_words();
    moved = 0;
    foreach (cancel_dac[k]) if (cancel_dac[k] != 0) moved++;
    judge(moved > 0, $sformatf("%s: the ADC words must reach the DAC", what));
    for (int c = 0; c < 4; c++) begin
      carrier_write(c, REG_CANCEL, 32'h0);
      carrier_idle(c);
    end
    plant.override = 1'b0;
  endtask

  // DECIMATOR SATURATION, BIT-EXACT
  // All four carriers are closed on zero references with the cancellation off, and
  // full-scale ADC bursts of either sign saturate the decimator high and low. A feedback
  // phase of 0 or 0x4000 puts the bursts on one rail of a carrier's decimator, so the
  // turned run repeats the words with the phases swapped. FCW_TX is a quarter turn per
  // clk_dsp cycle, which brings both rails of u to the DAC whichever clk_qtr edge took
  // the LOAD. GAIN 256 keeps u inside its limit, so a one-LSB change of the saturated
  // word reaches the DAC words.
  localparam logic [31:0] SATURATE_FCW_TX = 32'h4000_0000;

  task automatic saturate_exact(input bit turned);
    string what;

    what = $sformatf("bit-exact decimator saturation, feedback phases %s", pick(turned, "turned", "as first set"));
    $readmemh("tests/cases/model_saturate_adc.hex", model_cancel_adc);
    if (turned) $readmemh("tests/cases/model_saturate_turned_dac.hex", model_cancel_dac);
    else        $readmemh("tests/cases/model_saturate_dac.hex", model_cancel_dac);
    plant.override = 1'b1;
    plant.override_value = '0;
    for (int c = 0; c < 4; c++) carrier_idle(c);
    for (int c = 0; c < 4; c++) begin
      carrier_load(c, SATURATE_FCW_TX, 32'h0);
      carrier_write(c, REG_PHASE, (c % 2 == int'(turned)) ? 32'h4000 : 32'h0);
      carrier_write(c, REG_GAIN, 32'd256);
      carrier_write(c, REG_LOOP, 32'h21);
      carrier_write(c, REG_CANCEL, 32'h0);
      carrier_write(c, REG_MODE, MODE_OPEN);
      carrier_write(c, REG_MODE, MODE_CLOSED);
    end
    wait_dsp(400);
    drive_cancel_words();
    compare_cancel_words(what);
    for (int c = 0; c < 4; c++) carrier_idle(c);
    plant.override = 1'b0;
  endtask

  // WHOLE RESIDUAL SATURATION, BIT-EXACT
  // The saturation words again on four closed carriers. Carriers 1 and 3 export (CANCEL 5 and 6)
  // beside carriers 0 and 2 with the cancellation off, whose bursts sit on the Q and the I rail,
  // so N is not zero under the bursts and the whole residual of carriers 0 and 2 passes both rails.
  // At K 1023 on carriers 1 and 3 the exports sum passes its own rails as well. The summer decides
  // its low saturation apart for either carry out of bits [8:0], and some of the sums below -32768
  // here come with that carry set.
  task automatic saturate_whole_exact(input bit full_gain);
    logic [31:0] phase[4] = '{{6'd0, 10'd0, 16'h4000}, {6'd9, 10'd150, 16'h2000},
                              {6'd0, 10'd0, 16'h0000}, {6'd14, 10'd120, 16'hE000}};
    logic [31:0] share[4] = '{32'h0, 32'h5, 32'h0, 32'h6};
    string       what;

    what = "bit-exact whole residual saturation beside two exporting carriers";
    $readmemh("tests/cases/model_saturate_adc.hex", model_cancel_adc);
    if (full_gain) begin
      what = {what, " at K 1023"};
      phase[1][25:16] = 10'd1023;
      phase[3][25:16] = 10'd1023;
      $readmemh("tests/cases/model_saturate_sum_dac.hex", model_cancel_dac);
    end else begin
      $readmemh("tests/cases/model_saturate_whole_dac.hex", model_cancel_dac);
    end
    plant.override = 1'b1;
    plant.override_value = '0;
    for (int c = 0; c < 4; c++) carrier_idle(c);
    for (int c = 0; c < 4; c++) begin
      carrier_load(c, SATURATE_FCW_TX, 32'h0);
      carrier_write(c, REG_PHASE, phase[c]);
      carrier_write(c, REG_GAIN, 32'd256);
      carrier_write(c, REG_LOOP, 32'h21);
      carrier_write(c, REG_CANCEL, share[c]);
      carrier_write(c, REG_MODE, MODE_OPEN);
      carrier_write(c, REG_MODE, MODE_CLOSED);
    end
    wait_dsp(400);
    drive_cancel_words();
    compare_cancel_words(what);
    for (int c = 0; c < 4; c++) begin
      carrier_write(c, REG_CANCEL, 32'h0);
      carrier_idle(c);
    end
    plant.override = 1'b0;
  endtask

  // CLOSING WITHOUT A STEP
  // Carrier 0 runs open at FCW_TX 0, where dac_data follows u of the I rail alone
  // (u / 16). The ADC is held at zero and both shifts are 15, so after the close u moves
  // by under one LSB per loop sample, and the preload must leave dac_data where it was.
  // The close is made from open loop and again from hold.
  localparam logic [31:0] CLOSE_WORD = {16'sd16000, 16'sd0};

  task automatic close_without_step(input int from_mode);
    int    level;
    int    highest;
    int    lowest;
    string what;

    what = $sformatf("close from MODE %0d", from_mode);
    plant.override = 1'b1;
    plant.override_value = '0;
    for (int c = 0; c < 4; c++) carrier_idle(c);
    for (int c = 0; c < 4; c++) reference_word[c] = (c == 0) ? CLOSE_WORD : 32'h0;
    distinct = 0;
    training = 0;
    start_feeding(2);
    carrier_load(0, 32'h0, 32'h0);
    carrier_write(0, REG_PHASE, 32'h0);
    carrier_write(0, REG_GAIN, 32'd256);
    carrier_write(0, REG_LOOP, 32'h0000_00FF);
    carrier_write(0, REG_CANCEL, 32'h0);
    carrier_write(0, REG_MODE, MODE_OPEN);
    wait_dsp(16 * SLOT_CYCLES);
    if (from_mode == MODE_HOLD) carrier_write(0, REG_MODE, MODE_HOLD);
    wait_dsp(SLOT_CYCLES);

    level = int'(dac_data);
    judge(level >= 960 && level <= 1040, $sformatf("%s: dac_data %0d before the close, about 1000 expected", what, level));
    highest = level;
    lowest = level;
    fork
      carrier_write(0, REG_MODE, MODE_CLOSED);
      for (int k = 0; k < 4 * SLOT_CYCLES; k++) begin
        @(negedge clk_dsp);
        if (int'(dac_data) > highest) highest = int'(dac_data);
        if (int'(dac_data) < lowest) lowest = int'(dac_data);
      end
    join
    $display("%s: dac_data %0d before, from %0d to %0d over the close", what, level, lowest, highest);
    judge(highest - lowest <= 8, $sformatf("%s: dac_data from %0d to %0d over the close, within 8 LSB of %0d expected",
                                           what, lowest, highest, level));

    stop_feeding();
    for (int c = 0; c < 4; c++) carrier_idle(c);
    reference_word[0] = 32'h0;
    plant.override = 1'b0;
    wait_dsp(8 * SLOT_CYCLES);
  endtask

  task automatic test_latency(output int worst);
    int latency;
    bit valid;
    worst = 0;
    valid = 1;
    for (int c = 0; c < 4; c++) begin
      measure_latency(c, latency);
      if (latency < 0) valid = 0;
      if (latency > worst) worst = latency;
    end
    if (!valid) return;
    figure("loop_latency_cycles", worst);

    // Phase 0 captures the ADC word on a clk_half edge that is also a clk_qtr edge.
    for (int phase = 0; phase < 2; phase++) begin
      if (latency_by_phase[phase] < 0) begin
        fail($sformatf("loop latency not measured on clk_half phase %0d", phase));
        continue;
      end
      $display("loop latency on clk_half phase %0d: %0d clk_dsp cycles", phase, latency_by_phase[phase]);
      figure($sformatf("loop_latency_cycles_half%0d", phase), latency_by_phase[phase]);
    end
    if (worst > LATENCY_BOUND) fail($sformatf("loop latency %0d exceeds %0d clk_dsp cycles", worst, LATENCY_BOUND));
  endtask

  // REFERENCE STREAMS
  // A paced stream gives each carrier one word per slot, either a pseudo-random
  // training word or the carrier's constant reference word.
  bit          feeding = 0;
  bit          training = 0;
  bit          distinct = 0;              // large distinct words that the decoder can tell apart
  logic [31:0] reference_word[4] = '{32'h0, 32'h0, 32'h0, 32'h0};

  function automatic logic [31:0] training_word();
    logic [31:0] r;
    int          i_value;
    int          q_value;
    r = random.next();
    i_value = int'(r[12:0]) - 4096;
    q_value = int'(r[28:16]) - 4096;
    if (i_value > 3000 || i_value < -3000) i_value = i_value / 2;
    if (q_value > 3000 || q_value < -3000) q_value = q_value / 2;
    return {i_value[15:0], q_value[15:0]};
  endfunction

  // Other streams, chosen per carrier
  localparam int STREAM_SHARED   = 0;     // training or reference_word, as above
  localparam int STREAM_CHANNEL  = 1;     // random points at 25 kHz, joined by straight lines
  localparam int STREAM_ENVELOPE = 2;     // constant phase, envelope changing linearly
  localparam int STREAM_NOISE    = 3;     // low-level random words
  localparam int STREAM_QUIET    = 4;     // training words scaled to 0.3, within 900
  localparam int STREAM_TONE     = 5;     // phasor of tone_level turning at tone_hertz
  localparam int SYMBOL_WORDS    = 108;   // 2.7 MS/s words per 25 kHz symbol

  int          stream_kind[4] = '{STREAM_SHARED, STREAM_SHARED, STREAM_SHARED, STREAM_SHARED};
  real         symbol_from[4][2];
  real         symbol_to[4][2];
  int          symbol_count[4] = '{0, 0, 0, 0};
  real         channel_level = 2400.0;
  real         envelope_level = 2000.0;
  real         envelope_step = 0.0;        // change per word, as a fraction of envelope_level
  real         envelope_degrees = 35.0;
  int          envelope_count = 0;
  int          noise_level = 40;
  real         tone_level = 1500.0;
  real         tone_hertz = 3100.0;
  real         tone_degrees = 0.0;

  function automatic real random_component(input real level);
    return level * (real'(random.below(20001)) / 10000.0 - 1.0);
  endfunction

  function automatic logic [31:0] channel_word(input int carrier);
    real fraction;
    int  i_value;
    int  q_value;
    if (symbol_count[carrier] == 0) begin
      symbol_from[carrier] = symbol_to[carrier];
      symbol_to[carrier][0] = random_component(channel_level / 1.4142);
      symbol_to[carrier][1] = random_component(channel_level / 1.4142);
    end
    fraction = real'(symbol_count[carrier]) / SYMBOL_WORDS;
    symbol_count[carrier] = (symbol_count[carrier] + 1) % SYMBOL_WORDS;
    i_value = $rtoi(symbol_from[carrier][0] + fraction * (symbol_to[carrier][0] - symbol_from[carrier][0]));
    q_value = $rtoi(symbol_from[carrier][1] + fraction * (symbol_to[carrier][1] - symbol_from[carrier][1]));
    return {i_value[15:0], q_value[15:0]};
  endfunction

  function automatic logic [31:0] envelope_word();
    real level;
    level = envelope_level * (1.0 + envelope_step * envelope_count);
    envelope_count++;
    return phasor(level, envelope_degrees);
  endfunction

  function automatic logic [31:0] noise_word();
    int i_value;
    int q_value;
    i_value = random.below(2 * noise_level + 1) - noise_level;
    q_value = random.below(2 * noise_level + 1) - noise_level;
    return {i_value[15:0], q_value[15:0]};
  endfunction

  function automatic logic [31:0] quiet_word();
    logic [31:0] word;
    int          i_value;
    int          q_value;
    word = training_word();
    i_value = int'($signed(word[31:16])) * 3 / 10;
    q_value = int'($signed(word[15:0])) * 3 / 10;
    return {i_value[15:0], q_value[15:0]};
  endfunction

  function automatic logic [31:0] tone_word();
    logic [31:0] word;
    word = phasor(tone_level, tone_degrees);
    tone_degrees += 360.0 * tone_hertz / 2.7e6;
    if (tone_degrees >= 360.0) tone_degrees -= 360.0;
    return word;
  endfunction

  function automatic logic [31:0] stream_word(input int carrier);
    if (distinct) return next_word();
    case (stream_kind[carrier])
      STREAM_CHANNEL:  return channel_word(carrier);
      STREAM_ENVELOPE: return envelope_word();
      STREAM_NOISE:    return noise_word();
      STREAM_QUIET:    return quiet_word();
      STREAM_TONE:     return tone_word();
      default:         return training ? training_word() : reference_word[carrier];
    endcase
  endfunction

  task automatic start_feeding(input int prefill);
    feeding = 1;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < prefill; k++) modem.push(c, stream_word(c));
    fork
      while (feeding) begin
        for (int c = 0; c < 4; c++) modem.push(c, stream_word(c));
        wait_dsp(SLOT_CYCLES);
      end
    join_none
  endtask

  task automatic stop_feeding();
    feeding = 0;
    wait_dsp(SLOT_CYCLES);
  endtask

  function automatic logic [31:0] phasor(input real magnitude, input real degrees);
    int i_value;
    int q_value;
    i_value = $rtoi(magnitude * $cos(degrees * 3.14159265358979 / 180.0));
    q_value = $rtoi(magnitude * $sin(degrees * 3.14159265358979 / 180.0));
    return {i_value[15:0], q_value[15:0]};
  endfunction

  // CARRIER AMPLITUDES
  // Hann-windowed correlation of dac_data and adc_data with each carrier's IF, which
  // gives the complex amplitude of every carrier apart from the others.
  bit          measuring = 0;
  logic [31:0] measure_fcw[4] = '{32'h0, 32'h0, 32'h0, 32'h0};
  longint      measure_start = 0;
  int          measure_length = 4096;
  real         dac_re[4];
  real         dac_im[4];
  real         adc_re[4];
  real         adc_im[4];
  real         dac_weight = 0.0;
  real         adc_weight = 0.0;

  function automatic real carrier_angle(input logic [31:0] fcw, input longint cycle);
    logic [63:0] product;
    product = 64'(fcw) * 64'(cycle);
    return 2.0 * 3.14159265358979 * real'(product[31:0]) / 4294967296.0;
  endfunction

  always @(posedge clk_dsp) begin
    if (measuring && dsp_cycle - measure_start < measure_length) begin
      real window;
      window = 0.5 - 0.5 * $cos(2.0 * 3.14159265358979 * real'(dsp_cycle - measure_start) / measure_length);
      dac_weight += window;
      if (adc_phase) adc_weight += window;
      for (int c = 0; c < 4; c++) begin
        real angle;
        angle = carrier_angle(measure_fcw[c], dsp_cycle);
        dac_re[c] += window * real'(dac_data) * $cos(angle);
        dac_im[c] -= window * real'(dac_data) * $sin(angle);
        if (adc_phase) begin
          angle = carrier_angle(measure_fcw[c], dsp_cycle + 1);
          adc_re[c] += window * real'(adc_data) * $cos(angle);
          adc_im[c] -= window * real'(adc_data) * $sin(angle);
        end
      end
    end
  end

  task automatic measure_carriers(input int length);
    for (int c = 0; c < 4; c++) begin
      dac_re[c] = 0.0;
      dac_im[c] = 0.0;
      adc_re[c] = 0.0;
      adc_im[c] = 0.0;
    end
    dac_weight = 0.0;
    adc_weight = 0.0;
    @(negedge clk_dsp);
    measure_length = length;
    measure_start = dsp_cycle + 1;
    measuring = 1;
    wait_dsp(length + 2);
    measuring = 0;
    for (int c = 0; c < 4; c++) begin
      dac_re[c] = 2.0 * dac_re[c] / dac_weight;
      dac_im[c] = 2.0 * dac_im[c] / dac_weight;
      adc_re[c] = 2.0 * adc_re[c] / adc_weight;
      adc_im[c] = 2.0 * adc_im[c] / adc_weight;
    end
  endtask

  function automatic real magnitude(input real re, input real im);
    return $sqrt(re * re + im * im);
  endfunction

  // Angle of b relative to a, in degrees from -180 to 180.
  function automatic real relative_angle(input real a_re, input real a_im, input real b_re, input real b_im);
    return $atan2(b_im * a_re - b_re * a_im, b_re * a_re + b_im * a_im) * 180.0 / 3.14159265358979;
  endfunction

  function automatic real word_magnitude(input logic [31:0] word);
    return magnitude(real'(signed16(word[31:16])), real'(signed16(word[15:0])));
  endfunction

  function automatic real word_angle(input logic [31:0] word);
    return $atan2(real'(signed16(word[15:0])), real'(signed16(word[31:16]))) * 180.0 / 3.14159265358979;
  endfunction

  // CHANNEL SWITCH
  localparam logic [31:0] WORKLOAD_BASE = 32'd377795034;  // 15.2 MHz, so channel 256 sits at 21.6 MHz
  localparam int          STATE_SEARCH = 6;
  localparam int          STATE_CLOSED = 8;

  logic [31:0] chan_base = WORKLOAD_BASE;
  logic [31:0] chan_step = CHAN_STEP_RESET;
  logic [7:0]  loop_setting = 8'h21;

  function automatic logic [31:0] channel_fcw(input int channel);
    return chan_base + chan_step * channel;
  endfunction

  function automatic logic [31:0] table_entry(input int gain, input int lag, input int phase);
    return {gain[9:0], lag[5:0], phase[15:0]};
  endfunction

  // PLANT PHASE
  // The PHASE value that cancels the plant on transmit word fcw. The DAC word runs two
  // edges behind tx_data and the feedback NCO three edges behind the DAC's carrier
  // phase, so the feedback arrives turned by (delay + 3) x fcw beside the plant rotation.
  // A phase error takes the same angle off the loop's phase margin of about 75 degrees.
  // The search alone lands within a few LSB here, so 3 degrees is a wide bound.
  localparam int PHASE_TOLERANCE = 546;     // 3 degrees

  function automatic logic [15:0] plant_phase(input logic [31:0] fcw);
    logic [63:0] turned;
    real         turns;
    turned = 64'(fcw) * 64'(plant.delay + 3);
    turns = plant.rotation / (2.0 * 3.14159265358979) - real'(turned[31:0]) / 4294967296.0;
    turns -= $floor(turns);
    return 16'($rtoi(turns * 65536.0 + 0.5));
  endfunction

  // Loop sample delay from reference to feedback, for a plant delay of 3 mod 4.
  function automatic int plant_lag();
    return (33 + plant.delay) / 4;
  endfunction

  // After a switch has closed: RESULT, the write-back, the state and the carrier
  // registers that the sequencer wrote. A true lag of -1 skips the lag check, and lag_kept
  // expects RESULT's lag-kept bit set.
  task automatic check_switch_result(input int carrier, input int channel, input logic [31:0] entry,
                                     input int true_lag, output logic [15:0] theta, output int lag,
                                     input bit lag_kept = 1'b0);
    logic [31:0] result;
    logic [31:0] fcw_tx;
    int          offset;
    logic [15:0] phase;
    string       what;

    what = $sformatf("switch of carrier %0d to channel %0d", carrier, channel);
    reg_read(ADDR_RESULT + 12'(carrier), result);
    theta = result[15:0];
    offset = int'($signed(result[21:16]));
    lag = int'(entry[21:16]) + offset;
    if (lag < 0) lag = 0;
    if (lag > 63) lag = 63;
    phase = entry[15:0] + theta;
    judge(result[31] === 1'b1, $sformatf("%s: RESULT_%0d 0x%08h, valid bit expected", what, carrier, result));
    judge(result[30:22] == {lag_kept, 8'h0},
          $sformatf("%s: RESULT_%0d 0x%08h, %s expected", what, carrier, result,
                    pick(lag_kept, "bit 30 set and bits 29 to 22 clear", "bits 30 to 22 clear")));
    reg_expect(ADDR_TABLE + 12'(channel), {entry[31:22], 6'(lag), phase}, $sformatf("%s: table write-back", what));
    reg_expect(ADDR_SWITCH + 12'(carrier), (STATE_CLOSED << 9) | channel, $sformatf("%s: SWITCH_%0d", what, carrier));

    fcw_tx = channel_fcw(channel);
    reg_expect(ADDR_CARRIER + 12'(16 * carrier + REG_FCW_TX), fcw_tx, $sformatf("%s: FCW_TX", what));
    reg_expect(ADDR_CARRIER + 12'(16 * carrier + REG_FCW_FB), fcw_tx << 1, $sformatf("%s: FCW_FB", what));
    // K comes from the training and is held to the plant's gain, L follows the trained lag.
    reg_read(ADDR_CARRIER + 12'(16 * carrier + REG_PHASE), result);
    expect_equal($sformatf("%s: PHASE[15:0]", what), 32'(result[15:0]), 32'(phase));
    expect_equal($sformatf("%s: PHASE[31:26], L", what), 32'(result[31:26]), (lag < 4) ? 32'd4 : 32'(lag));
    begin
      real wanted_gain;
      wanted_gain = plant.gain * 512.0;
      $display("%s: K %0d/1024, the plant gives %0.1f", what, result[25:16], wanted_gain);
      judge(real'(result[25:16]) >= 0.97 * wanted_gain && real'(result[25:16]) <= 1.03 * wanted_gain,
            $sformatf("%s: K %0d/1024 against the plant's %0.1f (3%% allowed)", what, result[25:16], wanted_gain));
    end
    phase_upper[carrier] = result[31:16];
    reg_expect(ADDR_CARRIER + 12'(16 * carrier + REG_GAIN), {22'h0, entry[31:22]}, $sformatf("%s: GAIN", what));
    reg_expect(ADDR_CARRIER + 12'(16 * carrier + REG_MODE), MODE_CLOSED, $sformatf("%s: MODE", what));
    reg_expect(ADDR_CARRIER + 12'(16 * carrier + REG_LOOP), {24'h0, loop_setting}, $sformatf("%s: LOOP", what));
    reg_expect(ADDR_CARRIER + 12'(16 * carrier + REG_CAP_LAG), {26'h0, entry[21:16]}, $sformatf("%s: CAP_LAG", what));
    reg_expect(ADDR_CARRIER + 12'(16 * carrier + REG_LOAD), 32'h1, $sformatf("%s: LOAD", what));
    // The limited flag may stay from the closing transient.
    reg_read(ADDR_CAR_STATUS + 12'(carrier), result);
    expect_equal($sformatf("%s: CAR_STATUS without the limited flag", what), result & ~32'h2, 32'h1);

    $display("%s: theta %0d, j* %0d, lag %0d", what, theta, offset, lag);
    if (true_lag >= 0)
      judge(lag - true_lag <= 1 && true_lag - lag <= 1,
            $sformatf("%s: trained lag %0d, the plant gives %0d (1 allowed)", what, lag, true_lag));
  endtask

  task automatic setup_channels();
    reg_write(ADDR_CHAN_BASE, chan_base);
    reg_write(ADDR_CHAN_STEP, chan_step);
    reg_write(ADDR_LOOP, {24'h0, loop_setting});
    reg_write(ADDR_CONTROL, 32'h0);
  endtask

  // Waits for the state of one carrier's switch to reach at least the given value,
  // and returns the window in which it changed: after the request of the last read
  // below the state and before the acknowledge of the first read at it.
  task automatic wait_state(input int carrier, input int state, input int limit_us,
                            output realtime earliest, output realtime latest);
    logic [31:0] data;
    realtime     deadline;
    earliest = $realtime;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      earliest = host.raised_at;
      reg_read(ADDR_SWITCH + 12'(carrier), data);
    end while (int'(data[12:9]) < state && $realtime < deadline);
    latest = host.acked_at;
    judge(int'(data[12:9]) >= state,
          $sformatf("carrier %0d switch state %0d after at most %0d us, %0d or later expected", carrier, data[12:9],
                    limit_us, state));
  endtask

  // SWITCH
  function automatic int phase_distance(input logic [15:0] a, input logic [15:0] b);
    int difference;
    difference = int'(a) - int'(b);
    if (difference > 32768) difference -= 65536;
    if (difference < -32768) difference += 65536;
    return (difference < 0) ? -difference : difference;
  endfunction

  task automatic run_switch(input int carrier, input int channel, input logic [31:0] entry, input int true_lag,
                            output logic [15:0] phase, output int lag);
    logic [15:0] theta;
    realtime     unused_early;
    realtime     unused_late;
    reg_write(ADDR_TABLE + 12'(channel), entry);
    reg_write(ADDR_SWITCH + 12'(carrier), channel);
    wait_state(carrier, STATE_CLOSED, 500, unused_early, unused_late);
    check_switch_result(carrier, channel, entry, true_lag, theta, lag);
    phase = entry[15:0] + theta;
  endtask

  // Closed-loop check of one carrier on a constant reference, then back to training.
  task automatic check_settled(input int carrier, input string what);
    training = 0;
    reference_word[carrier] = phasor(3000.0, 40.0);
    wait_dsp(8000);
    measure_carriers(4096);
    check_amplitude(carrier, reference_word[carrier], what);
    training = 1;
  endtask

  task automatic test_switch();
    logic [15:0] phase_first;
    logic [15:0] phase_again;
    logic [15:0] phase_moved;
    logic [15:0] phase;
    int          lag_first;
    int          lag;
    logic [31:0] data;
    logic [31:0] entry;
    realtime     unused_early;
    realtime     unused_late;

    setup_channels();
    plant.enable = 1'b1;
    plant.gain = 0.25;
    plant.rotation = 1.1;
    plant.delay = 31;
    measure_fcw[1] = channel_fcw(150);
    training = 1;
    start_feeding(2);
    wait_dsp(8 * SLOT_CYCLES);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // Starting phase 20000 and a table lag of 8 against a true 16; the host writes to
    // the carrier while it switches, which must be dropped.
    entry = table_entry(256, 8, 20000);
    reg_write(ADDR_TABLE + 12'd150, entry);
    reg_write(ADDR_SWITCH + 12'd1, 32'd150);
    wait_state(1, 3, 20, unused_early, unused_late);
    carrier_write(1, REG_GAIN, 32'h3FF);
    carrier_write(1, REG_MODE, MODE_IDLE);
    reg_expect(ADDR_CARRIER + 12'(16 + REG_GAIN), 32'd256, "carrier 1 GAIN copy after a host write during its switch");
    reg_expect(ADDR_CARRIER + 12'(16 + REG_MODE), MODE_OPEN, "carrier 1 MODE copy after a host write during its switch");
    wait_state(1, STATE_CLOSED, 500, unused_early, unused_late);
    begin
      logic [15:0] theta;
      check_switch_result(1, 150, entry, 16, theta, lag_first);
      phase_first = entry[15:0] + theta;
    end
    reg_read(ADDR_IRQ_STATUS, data);
    expect_equal("IRQ_STATUS after the switch of carrier 1", data & 32'h1F, 32'h2);
    check_settled(1, "after the first switch");

    // The same channel again starts from the trained values and finds no correction.
    reg_read(ADDR_TABLE + 12'd150, entry);
    run_switch(1, 150, entry, 16, phase_again, lag);
    $display("second switch to channel 150: phase %0d against %0d, lag %0d against %0d",
             phase_again, phase_first, lag, lag_first);
    if (phase_distance(phase_again, phase_first) > 200)
      fail($sformatf("second switch to the same channel moved the phase from %0d to %0d", phase_first, phase_again));

    // Another starting phase and a lag far on the other side give the same absolute values.
    run_switch(1, 150, table_entry(256, 40, int'(phase_first) + 30000), 16, phase_moved, lag);
    if (phase_distance(phase_moved, phase_first) > 200)
      fail($sformatf("switch from phase %0d trained to %0d, the first switch found %0d",
                     (int'(phase_first) + 30000) % 65536, phase_moved, phase_first));
    check_settled(1, "after a switch from another starting point");

    // The lag follows the plant delay at both ends of the search range.
    plant.rotation = 0.0;
    plant.delay = 3;
    run_switch(1, 150, table_entry(256, 16, 0), 9, phase, lag);
    plant.delay = 91;
    run_switch(1, 150, table_entry(320, 16, 0), 31, phase, lag);
    check_settled(1, "with a plant delay of 91 clk_dsp cycles and GAIN 320");

    // A true lag of 64 from L0 = 40 is written back clamped to 63.
    plant.delay = 223;
    run_switch(1, 150, table_entry(256, 40, 0), 63, phase, lag);
    if (lag != 63) fail($sformatf("lag beyond the table range written back as %0d, 63 expected", lag));
    stop_feeding();
  endtask

  // ADJACENT CHANNELS
  localparam int          ADJACENT_CHANNEL = 240;
  localparam int          NARROW_LENGTH = 27648;     // four periods of 25 kHz, so the neighbours fall on window zeros
  localparam int          NOMINAL_MODEL_GAIN = 128;  // K of the plant at gain 0.25, value/1024
  localparam logic [31:0] CANCEL_QUARTER = 32'h6;    // on, a quarter of the residual: four carriers within 4 channels
  localparam logic [31:0] CANCEL_ALONE = 32'h4;      // on, the whole residual and the low-pass: no other carrier within 4 channels

  // channel plan of the four closed carriers, set by each test
  int          plan_channel[4];
  logic [31:0] plan_cancel;
  string       plan_name;            // follows "four carriers closed"
  string       plan_neighbours;      // follows "retraining k of carrier c"

  task automatic use_plan(input int first, input int spacing, input logic [31:0] cancel, input string name,
                          input string neighbours);
    for (int c = 0; c < 4; c++) plan_channel[c] = first + spacing * c;
    plan_cancel = cancel;
    plan_name = name;
    plan_neighbours = neighbours;
  endtask

  // {L, K} of the cancellation's model for the workload plant
  function automatic logic [15:0] plant_model();
    return {6'(plant_lag()), 10'(NOMINAL_MODEL_GAIN)};
  endfunction

  // Programs a carrier straight into open loop with the plant's own phase and model.
  task automatic open_by_host(input int carrier, input int channel, input logic [31:0] cancel);
    carrier_idle(carrier);
    carrier_load(carrier, channel_fcw(channel), channel_fcw(channel) << 1);
    carrier_write(carrier, REG_PHASE, {plant_model(), plant_phase(channel_fcw(channel))});
    carrier_write(carrier, REG_GAIN, 32'd256);
    carrier_write(carrier, REG_LOOP, {24'h0, loop_setting});
    carrier_write(carrier, REG_CANCEL, cancel);
    carrier_write(carrier, REG_MODE, MODE_OPEN);
  endtask

  task automatic check_no_limits(input int carrier, input string what);
    logic [31:0] data;
    reg_read(ADDR_CAR_STATUS + 12'(carrier), data);
    judge(data[3:1] == 0 && data[0] === 1'b1,
          $sformatf("%s: carrier %0d CAR_STATUS 0x%02h, closed without limit or freeze expected", what, carrier, data));
  endtask

  // Two windows on the constant references: every loop within 3% of its reference and
  // moving by at most 1% between the windows, without limit or freeze.
  task automatic check_plan_settled(input string what);
    real first_re[4];
    real first_im[4];

    measure_carriers(NARROW_LENGTH);
    for (int c = 0; c < 4; c++) begin
      first_re[c] = adc_re[c];
      first_im[c] = adc_im[c];
    end
    measure_carriers(NARROW_LENGTH);
    for (int c = 0; c < 4; c++) begin
      real drift;
      real allowed;
      check_amplitude(c, reference_word[c], what);
      drift = magnitude(adc_re[c] - first_re[c], adc_im[c] - first_im[c]);
      allowed = 0.01 * word_magnitude(reference_word[c]) / 8.0;
      judge(drift <= allowed, $sformatf("%s: carrier %0d feedback moved by %0.1f between two windows, %0.1f allowed",
                                        what, c, drift, allowed));
      check_no_limits(c, what);
    end
  endtask

  // The four carriers of the channel plan, opened by the host with the plant's phase and
  // model, then closed together on constant references of different size and phase.
  task automatic adjacent_closed();
    logic [31:0] data;
    string       what;

    what = {"four carriers closed ", plan_name};
    for (int c = 0; c < 4; c++) carrier_idle(c);
    plant.delay = WORKLOAD_DELAY;
    plant.rotation = 0.7;
    plant.gain = 0.25;
    plant.clipped = 0;
    setup_channels();
    // The reset and modem tests leave distinct set, which would feed every carrier the decoder's
    // large random words in place of these references.
    distinct = 0;
    training = 0;
    reference_word[0] = phasor(2400.0, 20.0);
    reference_word[1] = phasor(2000.0, 130.0);
    reference_word[2] = phasor(2800.0, 240.0);
    reference_word[3] = phasor(1600.0, 350.0);
    for (int c = 0; c < 4; c++) measure_fcw[c] = channel_fcw(plan_channel[c]);
    start_feeding(2);
    for (int c = 0; c < 4; c++) open_by_host(c, plan_channel[c], plan_cancel);
    wait_dsp(4 * SLOT_CYCLES);
    for (int c = 0; c < 4; c++) carrier_write(c, REG_MODE, MODE_CLOSED);
    wait_dsp(8000);

    // fresh sticky flags, then two windows to see the loops settled
    for (int c = 0; c < 4; c++) carrier_write(c, REG_MODE, MODE_CLOSED);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    check_plan_settled(what);
    reg_read(ADDR_IRQ_STATUS, data);
    judge(!data[IRQ_CLIP], $sformatf("%s: IRQ_STATUS 0x%02h, DAC clip flag clear expected", what, data));
    judge(plant.clipped == 0, $sformatf("%s: the ADC clipped %0d samples, none expected", what, plant.clipped));
  endtask

  // Carrier 1 retrains on its channel while carriers 0, 2 and 3 stay closed beside it on
  // channel-rate references. The written-back phase must land within PHASE_TOLERANCE of
  // the plant's, and the closed carriers must come through without limit or freeze.
  task automatic adjacent_training();
    logic [15:0] wanted;
    logic [15:0] phase;
    int          lag;
    string       what;

    what = "training of carrier 1 beside three closed carriers";
    wanted = plant_phase(channel_fcw(plan_channel[1]));
    for (int c = 0; c < 4; c++) stream_kind[c] = (c == 1) ? STREAM_SHARED : STREAM_CHANNEL;
    training = 1;
    wait_dsp(4000);
    for (int c = 0; c < 4; c++) if (c != 1) carrier_write(c, REG_MODE, MODE_CLOSED);
    run_switch(1, plan_channel[1], table_entry(256, plant_lag(), int'(wanted) + 12000), plant_lag(), phase, lag);
    $display("%s: written-back phase %0d, the plant gives %0d", what, phase, wanted);
    judge(phase_distance(phase, wanted) <= PHASE_TOLERANCE,
          $sformatf("%s: carrier 1 trained to phase %0d, %0d LSB from the plant's %0d (%0d allowed)",
                    what, phase, phase_distance(phase, wanted), wanted, PHASE_TOLERANCE));
    for (int c = 0; c < 4; c++) if (c != 1) check_no_limits(c, what);
  endtask

  // One retraining of a carrier on its channel of the plan, beside the other three closed on
  // their constant references. The trainee gets quiet training words, so its feedback is small
  // beside its neighbours', and a table entry within 3000 LSB and 2 samples of the plant's. The
  // written-back phase must land within PHASE_TOLERANCE of the plant's, the lag within 1 and K
  // within 3% (check_switch_result), and the closed carriers must come through without limit or
  // freeze. The signed phase error is returned.
  task automatic retrain(input int carrier, input string what, output int error);
    logic [15:0] wanted;
    logic [15:0] phase;
    int          lag;
    int          distance;

    wanted = plant_phase(channel_fcw(plan_channel[carrier]));
    // fresh sticky flags on the closed carriers, read again once the trainee has closed
    for (int c = 0; c < 4; c++) if (c != carrier) carrier_write(c, REG_MODE, MODE_CLOSED);
    stream_kind[carrier] = STREAM_QUIET;
    run_switch(carrier, plan_channel[carrier],
               table_entry(256, plant_lag() + random.below(5) - 2, int'(wanted) + random.below(6001) - 3000),
               plant_lag(), phase, lag);
    stream_kind[carrier] = STREAM_SHARED;
    error = signed16(phase - wanted);
    distance = phase_distance(phase, wanted);
    $display("%s: written-back phase %0d, %0d LSB from the plant's %0d", what, phase, distance, wanted);
    judge(distance <= PHASE_TOLERANCE,
          $sformatf("%s: phase %0d LSB from the plant's (%0d allowed)", what, distance, PHASE_TOLERANCE));
    for (int c = 0; c < 4; c++) if (c != carrier) check_no_limits(c, what);
    wait_dsp(8000);
  endtask

  // Retrainings of all four carriers in turn, in a shuffled order. Nothing is restored between
  // trainings: every carrier keeps the K, L and PHASE that its own last training wrote, as in a
  // radio (in test=adjacent, carrier 1's first from adjacent_training). Afterwards all four must
  // hold their feedback within 3% of their references.
  // +trainings=N sets the count, for longer runs outside the sign-off.
  localparam int ADJACENT_TRAININGS = 8;

  task automatic adjacent_retraining();
    int    count;
    int    carrier;
    int    worst;
    int    missed;
    int    order[4];
    string what;

    if (!$value$plusargs("trainings=%d", count)) count = ADJACENT_TRAININGS;
    watchdog_us += 500.0 + 600.0 * count;
    training = 0;
    for (int c = 0; c < 4; c++) stream_kind[c] = STREAM_SHARED;
    wait_dsp(8000);
    worst = 0;
    missed = 0;
    for (int k = 0; k < count; k++) begin
      int error;
      // a new shuffle of the four carriers every four trainings
      if (k % 4 == 0) begin
        for (int c = 0; c < 4; c++) order[c] = c;
        for (int c = 3; c > 0; c--) begin
          int other;
          int held;
          other = random.below(c + 1);
          held = order[c];
          order[c] = order[other];
          order[other] = held;
        end
      end
      carrier = order[k % 4];
      retrain(carrier, $sformatf("retraining %0d of carrier %0d %s", k, carrier, plan_neighbours), error);
      if (error < 0) error = -error;
      if (error > worst) worst = error;
      if (error > PHASE_TOLERANCE) missed++;
    end
    $display("retrainings %s: %0d, worst phase %0d LSB, %0d beyond %0d LSB",
             plan_neighbours, count, worst, missed, PHASE_TOLERANCE);

    // all four on their constant references with the trained values, fresh sticky flags
    what = {"four carriers closed ", plan_name, " after the retrainings"};
    wait_dsp(8000);
    for (int c = 0; c < 4; c++) carrier_write(c, REG_MODE, MODE_CLOSED);
    check_plan_settled(what);
  endtask

  task automatic test_adjacent();
    show_checks = 1;
    plant.enable = 1'b1;
    use_plan(ADJACENT_CHANNEL, 1, CANCEL_QUARTER, "one channel apart",
             "beside three closed carriers that keep their trained values");
    adjacent_closed();
    adjacent_training();
    adjacent_retraining();
    stop_feeding();
    for (int c = 0; c < 4; c++) begin
      stream_kind[c] = STREAM_SHARED;
      carrier_idle(c);
    end
  endtask

  // SECOND SWITCH
  task automatic expect_untouched(input int channel, input logic [31:0] entry, input string what);
    reg_expect(ADDR_TABLE + 12'(channel), entry, $sformatf("%s: CHAN_TABLE[%0d] of a cancelled switch", what, channel));
  endtask

  task automatic expect_no_close(input int carrier, input string what);
    logic [31:0] data;
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[carrier]) fail($sformatf("%s: switch-done interrupt of carrier %0d raised", what, carrier));
    reg_read(ADDR_RESULT + 12'(carrier), data);
    if (data[31]) fail($sformatf("%s: RESULT_%0d valid (0x%08h)", what, carrier, data));
  endtask

  task automatic test_switch_cancel();
    logic [31:0] entry[int];
    logic [31:0] data;
    logic [15:0] theta;
    int          lag;
    realtime     start_early;
    realtime     start_late;
    realtime     unused_early;
    realtime     unused_late;
    realtime     edge_a;
    int          retrain;
    bit          applied;
    string       what;

    setup_channels();
    // CANCEL[2] on both carriers, as the host keeps it beside a closed carrier
    for (int c = 0; c < 2; c++) carrier_write(c, REG_CANCEL, 32'h4);
    plant.enable = 1'b1;
    plant.gain = 0.25;
    plant.rotation = 0.5;
    plant.delay = 31;
    foreach (entry[ch]) entry.delete(ch);
    for (int ch = 20; ch <= 180; ch += 20) begin
      entry[ch] = table_entry(256, 12 + ch / 20, 1000 * ch);
      reg_write(ADDR_TABLE + 12'(ch), entry[ch]);
    end
    entry[400] = table_entry(256, 14, 3333);
    reg_write(ADDR_TABLE + 12'd400, entry[400]);
    training = 1;
    start_feeding(2);
    wait_dsp(8 * SLOT_CYCLES);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // carrier 1 takes the search engine first
    reg_write(ADDR_SWITCH + 12'd1, 32'd400);
    wait_state(1, 3, 20, unused_early, unused_late);

    // READ or LOAD: a second write right behind the first, with the feedback
    // spectrum marked inverted for both
    what = "second switch in READ or LOAD";
    reg_write(ADDR_CONTROL, 32'h1);
    reg_write(ADDR_SWITCH, 32'd20);
    reg_write(ADDR_SWITCH, 32'd40);
    reg_read(ADDR_SWITCH, data);
    if (data[8:0] != 40 || data[12:9] > 3) fail($sformatf("%s: SWITCH_0 reads 0x%04h", what, data));
    wait_state(0, 3, 20, unused_early, unused_late);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_expect(ADDR_CARRIER + 12'(REG_FCW_FB), -(channel_fcw(40) << 1), {what, ": FCW_FB with fb_invert"});
    expect_no_close(0, what);

    // SETTLE, with a host write to the switching carrier that must be dropped
    what = "second switch in SETTLE";
    reg_write(ADDR_SWITCH, 32'd60);
    wait_state(0, 3, 20, unused_early, unused_late);
    carrier_write(0, REG_GAIN, 32'h155);
    reg_expect(ADDR_CARRIER + 12'(REG_GAIN), 32'd256, {what, ": GAIN copy after a host write during the switch"});
    reg_expect(ADDR_CARRIER + 12'(REG_FCW_FB), channel_fcw(60) << 1, {what, ": FCW_FB"});
    reg_write(ADDR_SWITCH, 32'd80);
    expect_no_close(0, what);

    // CAPTURE
    what = "second switch in CAPTURE";
    wait_state(0, 4, 20, unused_early, unused_late);
    reg_write(ADDR_SWITCH, 32'd100);
    reg_read(ADDR_SWITCH, data);
    if (data[8:0] != 100 || data[12:9] > 3) fail($sformatf("%s: SWITCH_0 reads 0x%04h", what, data));
    expect_no_close(0, what);

    // QUEUED behind the search of carrier 1
    what = "second switch in QUEUED";
    wait_state(0, 5, 40, unused_early, unused_late);
    reg_read(ADDR_STATUS, data);
    if (data[5:4] != 2'b11) fail($sformatf("%s: STATUS 0x%02h with carrier 0 queued", what, data));
    reg_write(ADDR_SWITCH, 32'd120);
    wait_state(0, 5, 40, unused_early, unused_late);
    expect_no_close(0, what);

    // A host write to carrier 1's entry during its search is overwritten by the write-back.
    reg_write(ADDR_TABLE + 12'd400, 32'hFFFF_FFFF);
    wait_state(1, STATE_CLOSED, 500, unused_early, unused_late);
    check_switch_result(1, 400, entry[400], -1, theta, lag);

    // SEARCH: the engine drops carrier 0 at once and has nothing else queued.
    what = "second switch in SEARCH";
    wait_state(0, STATE_SEARCH, 20, unused_early, unused_late);
    wait_dsp(2000);
    reg_write(ADDR_SWITCH, 32'd140);
    reg_read(ADDR_STATUS, data);
    if (data[5:4] != 2'b00 || data[0] != 1'b1)
      fail($sformatf("%s: STATUS 0x%02h after the cancel, the engine must be idle", what, data));
    expect_no_close(0, what);
    wait_state(0, STATE_CLOSED, 500, unused_early, unused_late);
    check_switch_result(0, 140, entry[140], -1, theta, lag);
    for (int ch = 20; ch <= 120; ch += 20) expect_untouched(ch, entry[ch], "cancel sequence");
    reg_read(ADDR_IRQ_STATUS, data);
    expect_equal("IRQ_STATUS after the cancel sequence", data & 32'hF, 32'h3);
    reg_read(ADDR_RETRAIN, data);
    retrain = int'(data[15:0]);

    // APPLY: a new write aimed just before and just after edge A of the running search.
    // Either the old switch closes in full before the new one starts, or it does nothing.
    for (int trial = 0; trial < 2; trial++) begin
      int old_channel;
      int new_channel;
      old_channel = (trial == 0) ? 160 : 180;
      new_channel = (trial == 0) ? 180 : 20;
      what = $sformatf("second switch %s edge A", pick(trial == 0, "just before", "just after"));
      reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
      if (trial == 0) reg_write(ADDR_SWITCH, old_channel);
      wait_state(0, STATE_SEARCH, 40, start_early, start_late);
      edge_a = (start_early + start_late) / 2.0 + retrain * 2.0 * dsp_period;
      while ($realtime < edge_a + ((trial == 0) ? -5.0 : 1.0) * cfg_period) @(negedge clk_cfg);
      reg_write(ADDR_SWITCH, new_channel);
      reg_read(ADDR_IRQ_STATUS, data);
      applied = data[0];
      reg_read(ADDR_TABLE + 12'(old_channel), data);
      if (applied && data == entry[old_channel])
        fail($sformatf("%s: interrupt raised but CHAN_TABLE[%0d] not written back", what, old_channel));
      if (!applied && data != entry[old_channel])
        fail($sformatf("%s: CHAN_TABLE[%0d] written back (0x%08h) without the interrupt", what, old_channel, data));
      if (applied) entry[old_channel] = data;
      $display("%s: old switch %s", what, pick(applied, "closed", "cancelled"));
    end
    wait_state(0, STATE_CLOSED, 500, unused_early, unused_late);
    check_switch_result(0, 20, entry[20], -1, theta, lag);
    stop_feeding();
    for (int c = 0; c < 2; c++) carrier_write(c, REG_CANCEL, 32'h0);
  endtask

  // CANCEL AT EACH STEP
  // Carrier 0's projected search is cancelled by a second SWITCH_0 at one step while carrier 1
  // waits in QUEUED. Carrier 1's search must then train as if it ran alone, and carrier 0's
  // repeated switch after it.
  localparam int CANCEL_STEPS = 9;

  // clk_half cycles from the search's start at which the host starts its write, from the schedule
  // of the search unit's cancel cases; the write takes effect 30 to 70 cycles later
  int    cancel_cycle[CANCEL_STEPS] = '{200, 700, 1150, 1365, 1430, 2000, 3100, 17900, 32300};
  string cancel_step[CANCEL_STEPS] = '{"prologue pass 0", "prologue pass 1", "prologue pass 2",
                                       "the solve's first steps", "the solve's last steps", "the write-back",
                                       "lag period -32", "lag period 0", "lag period 31"};

  task automatic check_trained_phase(input int carrier, input int channel, input string what);
    logic [31:0] data;
    logic [15:0] wanted;
    int          distance;
    reg_read(ADDR_CARRIER + 12'(16 * carrier + REG_PHASE), data);
    wanted = plant_phase(channel_fcw(channel));
    distance = phase_distance(data[15:0], wanted);
    $display("%s: phase %0d, %0d LSB from the plant's %0d", what, data[15:0], distance, wanted);
    judge(distance <= PHASE_TOLERANCE,
          $sformatf("%s: phase %0d LSB from the plant's (%0d allowed)", what, distance, PHASE_TOLERANCE));
  endtask

  task automatic test_cancel_steps();
    logic [31:0] entry_cancelled;
    logic [31:0] entry_queued;
    logic [31:0] data;
    logic [15:0] theta;
    int          lag;
    realtime     start_early;
    realtime     start_late;
    realtime     unused_early;
    realtime     unused_late;
    realtime     cancel_at;
    string       what;

    show_checks = 1;
    setup_channels();
    for (int c = 0; c < 4; c++) carrier_write(c, REG_CANCEL, 32'h4);
    plant.enable = 1'b1;
    plant.gain = 0.25;
    plant.rotation = 0.7;
    plant.delay = 31;
    // Carrier 0's words stay quiet, since its wideband signal 200 channels away would otherwise
    // leak through carrier 1's correlation window by as much as the bounds allow.
    training = 1;
    stream_kind[0] = STREAM_QUIET;
    stream_kind[1] = STREAM_NOISE;
    noise_level = 800;
    watchdog_us += 1000.0 * CANCEL_STEPS;
    start_feeding(2);
    wait_dsp(8 * SLOT_CYCLES);

    for (int k = 0; k < CANCEL_STEPS; k++) begin
      what = $sformatf("carrier 0's search cancelled in %s", cancel_step[k]);
      entry_cancelled = table_entry(256, plant_lag(), int'(plant_phase(channel_fcw(100))) + random.below(6001) - 3000);
      entry_queued = table_entry(256, plant_lag(), int'(plant_phase(channel_fcw(300))) + random.below(6001) - 3000);
      reg_write(ADDR_TABLE + 12'd100, entry_cancelled);
      reg_write(ADDR_TABLE + 12'd300, entry_queued);

      // carrier 1's capture ends while carrier 0 searches
      reg_write(ADDR_SWITCH, 32'd100);
      wait_dsp(200 + 150 * k);
      reg_write(ADDR_SWITCH + 12'd1, 32'd300);
      wait_state(0, STATE_SEARCH, 60, start_early, start_late);
      wait_state(1, 5, 60, unused_early, unused_late);
      cancel_at = start_late + cancel_cycle[k] * 2.0 * dsp_period;
      judge($realtime < cancel_at, $sformatf("%s: carrier 1 queued only %0.0f ns after the step", what,
                                             $realtime - cancel_at));
      while ($realtime < cancel_at - cfg_period) @(negedge clk_cfg);
      reg_read(ADDR_SWITCH + 12'd1, data);
      judge(int'(data[12:9]) == 5, $sformatf("%s: SWITCH_1 0x%04h at the cancel, QUEUED expected", what, data));
      reg_write(ADDR_SWITCH, 32'd100);
      $display("%s: cancel written %0.0f to %0.0f clk_half cycles after the search's start", what,
               ($realtime - start_late) / (2.0 * dsp_period), ($realtime - start_early) / (2.0 * dsp_period));

      wait_state(1, STATE_CLOSED, 500, unused_early, unused_late);
      check_switch_result(1, 300, entry_queued, plant_lag(), theta, lag);
      check_trained_phase(1, 300, {what, ", carrier 1"});
      wait_state(0, STATE_CLOSED, 500, unused_early, unused_late);
      check_switch_result(0, 100, entry_cancelled, plant_lag(), theta, lag);
      check_trained_phase(0, 100, {what, ", carrier 0 again"});
    end

    stop_feeding();
    stream_kind[0] = STREAM_SHARED;
    stream_kind[1] = STREAM_SHARED;
    noise_level = 40;
    for (int c = 0; c < 4; c++) carrier_write(c, REG_CANCEL, 32'h0);
  endtask

  // NARROWBAND LAG SEARCH
  // One carrier trains on a constant-phase reference whose envelope changes by 10% over
  // each 512-sample capture window, with the table lag already at the plant's. Its scores
  // have no distinct peak, so RESULT must show the lag kept and the write-back must keep
  // the lag, on the first switch and on a second one to the channel.
  localparam int ENVELOPE_CHANNEL = 300;
  real envelope_changes[2] = '{0.1, -0.1};

  task automatic envelope_switch(input real change, input logic [31:0] entry, input string what,
                                 output logic [31:0] written);
    logic [31:0] result;
    realtime     unused_early;
    realtime     unused_late;
    int          offset;
    logic [15:0] wanted;

    reg_write(ADDR_TABLE + 12'(ENVELOPE_CHANNEL), entry);
    envelope_step = change / 32.0;
    envelope_count = 0;
    reg_write(ADDR_SWITCH + 12'd2, ENVELOPE_CHANNEL);
    wait_state(2, STATE_SEARCH, 60, unused_early, unused_late);
    envelope_step = 0.0;
    wait_state(2, STATE_CLOSED, 500, unused_early, unused_late);
    reg_read(ADDR_RESULT + 12'd2, result);
    reg_read(ADDR_TABLE + 12'(ENVELOPE_CHANNEL), written);
    offset = int'($signed(result[21:16]));
    wanted = plant_phase(channel_fcw(ENVELOPE_CHANNEL));
    $display("%s: j* %0d, lag %0d written back from %0d, phase %0d against the plant's %0d", what, offset,
             written[21:16], entry[21:16], written[15:0], wanted);
    judge(result[31] === 1'b1, $sformatf("%s: RESULT_2 0x%08h, valid bit expected", what, result));
    judge(result[30] === 1'b1 && result[21:16] == 6'd0,
          $sformatf("%s: RESULT_2 0x%08h, lag kept with j* 0 expected", what, result));
    judge(int'(written[21:16]) == plant_lag(),
          $sformatf("%s: lag %0d written back, the plant gives %0d (j* %0d from L0 %0d)", what,
                    written[21:16], plant_lag(), offset, entry[21:16]));
    judge(phase_distance(written[15:0], wanted) <= PHASE_TOLERANCE,
          $sformatf("%s: phase %0d written back, %0d LSB from the plant's %0d (%0d allowed)", what, written[15:0],
                    phase_distance(written[15:0], wanted), wanted, PHASE_TOLERANCE));
  endtask

  task automatic test_envelope_lag();
    logic [31:0] entry;
    logic [31:0] written;

    show_checks = 1;
    setup_channels();
    plant.enable = 1'b1;
    plant.gain = 0.25;
    plant.rotation = 0.7;
    plant.delay = WORKLOAD_DELAY;
    stream_kind[2] = STREAM_ENVELOPE;
    envelope_level = 2000.0;
    envelope_step = 0.0;
    start_feeding(2);
    wait_dsp(8 * SLOT_CYCLES);

    foreach (envelope_changes[k]) begin
      string what;
      what = $sformatf("envelope %s 10%%", pick(envelope_changes[k] > 0.0, "rising", "falling"));
      entry = table_entry(256, plant_lag(), 9000 * (k + 1));
      envelope_switch(envelope_changes[k], entry, {what, ", first switch"}, written);
      envelope_switch(envelope_changes[k], written, {what, ", second switch to the channel"}, written);
    end
    stop_feeding();
    stream_kind[2] = STREAM_SHARED;
  endtask

  // SILENT REFERENCE
  // A switch trains on a silent, then on a weak noise-like reference. The table entry
  // must stay, the failure must show, and the retry must train once the reference is live.
  localparam int SILENT_CHANNEL = 320;
  localparam int STATE_RETRY = 9;

  task automatic silent_switch(input int kind, input int retry, input string what);
    logic [31:0] entry;
    logic [31:0] data;
    logic [15:0] theta;
    int          lag;
    realtime     failed_early;
    realtime     failed_late;
    realtime     left_early;
    realtime     left_late;
    real         qtr_period;
    int          shortest;
    int          longest;

    qtr_period = 4.0 * dsp_period;
    entry = table_entry(256, plant_lag(), int'(plant_phase(channel_fcw(SILENT_CHANNEL))) + 1500);
    reg_write(ADDR_TABLE + 12'(SILENT_CHANNEL), entry);
    reg_write(ADDR_TRAIN, {16'(retry), TRAIN_RESET[15:0]});
    training = 0;
    reference_word[3] = 32'h0;
    stream_kind[3] = kind;
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    reg_write(ADDR_SWITCH + 12'd3, SILENT_CHANNEL);
    wait_state(3, STATE_RETRY, 500, failed_early, failed_late);

    // failed training, nothing applied
    reg_expect(ADDR_SWITCH + 12'd3, (STATE_RETRY << 9) | SILENT_CHANNEL, {what, ": SWITCH_3 in RETRY"});
    reg_expect(ADDR_TABLE + 12'(SILENT_CHANNEL), entry, {what, ": table entry after the failed training"});
    reg_read(ADDR_STATUS, data);
    if (!data[3] || !data[11] || data[10:8] != 0)
      fail($sformatf("%s: STATUS 0x%03h, busy[3] and failed[3] alone expected", what, data));
    reg_read(ADDR_IRQ_STATUS, data);
    if (!data[IRQ_FAILED] || data[3])
      fail($sformatf("%s: IRQ_STATUS 0x%02h, the training-failed bit without switch done expected", what, data));
    reg_read(ADDR_RESULT + 12'd3, data);
    if (data[31]) fail($sformatf("%s: RESULT_3 valid (0x%08h) after a failed training", what, data));
    if (kind == STREAM_SHARED && data != 32'h0020_0000)
      fail($sformatf("%s: RESULT_3 0x%08h, j* -32 and theta 0 expected when no lag has energy", what, data));
    reg_expect(ADDR_CARRIER + 12'(48 + REG_MODE), MODE_CLOSED, {what, ": MODE after the failed training"});
    reg_expect(ADDR_CARRIER + 12'(48 + REG_PHASE), {phase_upper[3], entry[15:0]}, {what, ": PHASE from the table"});
    reg_expect(ADDR_CARRIER + 12'(48 + REG_CAP_LAG), {26'h0, entry[21:16]}, {what, ": CAP_LAG from the table"});
    reg_read(ADDR_CAR_STATUS + 12'd3, data);
    if (!data[0]) fail($sformatf("%s: CAR_STATUS_3 0x%02h, loop closed on the table values expected", what, data));

    // live reference for the retry, which comes TRAIN.retry + 2 to + 62 clk_qtr cycles after F
    training = 1;
    stream_kind[3] = STREAM_SHARED;
    do begin
      left_early = host.raised_at;
      reg_read(ADDR_SWITCH + 12'd3, data);
    end while (int'(data[12:9]) == STATE_RETRY && $realtime < failed_late + 2.0 * retry * qtr_period + 5000.0);
    left_late = host.acked_at;
    shortest = int'((left_early - failed_late) / qtr_period);
    longest = int'((left_late - failed_early) / qtr_period) + 1;
    $display("%s: retry left RETRY %0d to %0d clk_qtr cycles after F, TRAIN.retry %0d", what, shortest, longest, retry);
    if (longest < retry + 2 || shortest > retry + 62)
      fail($sformatf("%s: retry after %0d to %0d clk_qtr cycles, TRAIN.retry %0d + 2 to + 62 expected",
                     what, shortest, longest, retry));

    wait_state(3, STATE_CLOSED, 500, left_early, left_late);
    check_switch_result(3, SILENT_CHANNEL, entry, plant_lag(), theta, lag);
    if (phase_distance(entry[15:0] + theta, plant_phase(channel_fcw(SILENT_CHANNEL))) > PHASE_TOLERANCE)
      fail($sformatf("%s: retrained phase %0d, the plant gives %0d", what, entry[15:0] + theta,
                     plant_phase(channel_fcw(SILENT_CHANNEL))));
    reg_read(ADDR_STATUS, data);
    if (data[11:8] != 0 || data[3]) fail($sformatf("%s: STATUS 0x%03h after the retrained switch closed", what, data));
    reg_read(ADDR_IRQ_STATUS, data);
    if (!data[3]) fail($sformatf("%s: IRQ_STATUS 0x%02h without switch done after the retry", what, data));
    carrier_idle(3);
  endtask

  task automatic test_silent_switch();
    setup_channels();
    plant.enable = 1'b1;
    plant.gain = 0.25;
    plant.rotation = 0.7;
    plant.delay = WORKLOAD_DELAY;
    noise_level = 60;
    start_feeding(2);
    wait_dsp(8 * SLOT_CYCLES);
    silent_switch(STREAM_SHARED, 2048, "switch on a silent reference");
    silent_switch(STREAM_NOISE, 400, "switch on a weak noise reference");
    stop_feeding();
    reg_write(ADDR_TRAIN, TRAIN_RESET);
  endtask

  // WIDER SPACINGS
  // The retrainings of test=adjacent with the carriers 40 channels (1 MHz) and then 8 channels
  // (200 kHz) apart, each plan from its own reset. No carrier has another within 4 channels, so
  // every CANCEL is 4.
  task automatic test_spacing();
    int spacings[2] = '{40, 8};
    int firsts[2] = '{274, 204};

    show_checks = 1;
    plant.enable = 1'b1;
    foreach (spacings[k]) begin
      string name;
      name = $sformatf("%0d channels apart", spacings[k]);
      if (k > 0) begin
        stop_feeding();
        modem.flush_queue();
        reset_all();
      end
      use_plan(firsts[k], spacings[k], CANCEL_ALONE, name,
               $sformatf("beside three closed carriers %s that keep their trained values", name));
      adjacent_closed();
      adjacent_retraining();
    end
    stop_feeding();
    for (int c = 0; c < 4; c++) carrier_idle(c);
  endtask

  // NARROWBAND TRAINING BESIDE CLOSED CARRIERS
  // A carrier trains on a 3.1 kHz tone beside three closed carriers, all with CANCEL[2] set: carrier
  // 1 beside carriers 8 channels apart (test=narrow_cancel), or each of four carriers on adjacent
  // channels in turn, on two channel plans (test=narrow_adjacent). The peak is not distinct, so every
  // training must be valid with the lag kept, the write-back must keep L0, the phase must land within
  // PHASE_TOLERANCE of the plant's and K within 3% of it. Each switch must close without a failed
  // training. Its wait is bounded, so a carrier that keeps retrying fails here instead of running
  // into the watchdog.
  localparam int NARROW_FIRST = 204;
  localparam int NARROW_SPACING = 8;
  localparam int NARROW_LEAD = 200;         // clk_dsp cycles of tone before the switch
  localparam int NARROW_LIMIT_US = 1500;    // about four searches of 381 us

  int narrow_gain_low = 1023;               // K range over the trainings of a test
  int narrow_gain_high = 0;
  int narrow_missed = 0;                    // trainings with a failed check

  task automatic narrow_training(input int carrier);
    logic [31:0] entry;
    logic [31:0] data;
    logic [31:0] result;
    logic [31:0] written;
    logic [15:0] wanted;
    logic [15:0] theta;
    int          channel;
    int          lag;
    int          offset;
    int          state;
    int          retries;
    int          failures_before;
    bit          retrying;
    realtime     started;
    string       what;

    what = $sformatf("training of carrier %0d on a %0.0f Hz tone beside three closed carriers %s", carrier,
                     tone_hertz, plan_name);
    channel = plan_channel[carrier];
    wanted = plant_phase(channel_fcw(channel));
    // L0 off the plant's lag, so the write-back shows whether the lag was kept
    offset = random.below(4) - 2;
    if (offset >= 0) offset++;
    entry = table_entry(256, plant_lag() + offset, int'(wanted) + random.below(6001) - 3000);
    reg_write(ADDR_TABLE + 12'(channel), entry);
    for (int c = 0; c < 4; c++) if (c != carrier) carrier_write(c, REG_MODE, MODE_CLOSED);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    failures_before = failures;
    tone_level = 1500.0;
    tone_degrees = 0.0;
    stream_kind[carrier] = STREAM_TONE;
    wait_dsp(NARROW_LEAD);
    reg_write(ADDR_SWITCH + 12'(carrier), channel);

    // poll the state, counting the entries into RETRY
    started = $realtime;
    retries = 0;
    retrying = 0;
    do begin
      reg_read(ADDR_SWITCH + 12'(carrier), data);
      state = int'(data[12:9]);
      if (state == STATE_RETRY && !retrying) retries++;
      retrying = (state == STATE_RETRY);
    end while (state != STATE_CLOSED && $realtime - started < NARROW_LIMIT_US * 1000.0);
    stream_kind[carrier] = STREAM_SHARED;

    reg_read(ADDR_RESULT + 12'(carrier), result);
    reg_read(ADDR_STATUS, data);
    $display("%s: switch state %0d after %0.0f us, %0d entries into RETRY, RESULT_%0d 0x%08h, STATUS 0x%03h", what,
             state, ($realtime - started) / 1000.0, retries, carrier, result, data);
    judge(state == STATE_CLOSED, $sformatf("%s: switch state %0d after at most %0d us, %0d expected", what, state,
                                           NARROW_LIMIT_US, STATE_CLOSED));
    judge(retries == 0, $sformatf("%s: %0d entries into RETRY, none expected", what, retries));
    reg_read(ADDR_IRQ_STATUS, data);
    judge(!data[IRQ_FAILED], $sformatf("%s: IRQ_STATUS 0x%02h, training-failed bit clear expected", what, data));
    judge(result[31] === 1'b1 && result[30] === 1'b1 && result[21:16] == 6'd0,
          $sformatf("%s: RESULT_%0d 0x%08h, valid with the lag kept and j* 0 expected", what, carrier, result));

    if (state != STATE_CLOSED) begin
      fail($sformatf("%s: the switch did not close, so the write-back and the carrier registers are unchecked", what));
    end else begin
      check_switch_result(carrier, channel, entry, -1, theta, lag, 1'b1);
      if (int'(phase_upper[carrier][9:0]) < narrow_gain_low) narrow_gain_low = int'(phase_upper[carrier][9:0]);
      if (int'(phase_upper[carrier][9:0]) > narrow_gain_high) narrow_gain_high = int'(phase_upper[carrier][9:0]);
      reg_read(ADDR_TABLE + 12'(channel), written);
      $display("%s: lag %0d written back from L0 %0d, phase %0d against the plant's %0d", what, written[21:16],
               entry[21:16], written[15:0], wanted);
      judge(written[21:16] == entry[21:16],
            $sformatf("%s: lag %0d written back, L0 %0d expected", what, written[21:16], entry[21:16]));
      judge(phase_distance(written[15:0], wanted) <= PHASE_TOLERANCE,
            $sformatf("%s: phase %0d written back, %0d LSB from the plant's %0d (%0d allowed)", what, written[15:0],
                      phase_distance(written[15:0], wanted), wanted, PHASE_TOLERANCE));
      // back to the plant's values, so the next trainee's neighbours keep them
      carrier_write(carrier, REG_PHASE, {plant_model(), wanted});
    end
    for (int c = 0; c < 4; c++) if (c != carrier) check_no_limits(c, what);
    if (failures > failures_before) narrow_missed++;
    wait_dsp(8000);
  endtask

  task automatic test_narrow_cancel();
    show_checks = 1;
    plant.enable = 1'b1;
    use_plan(NARROW_FIRST, NARROW_SPACING, CANCEL_ALONE, $sformatf("%0d channels apart", NARROW_SPACING),
             "beside three closed carriers");
    adjacent_closed();
    wait_dsp(8000);
    narrow_training(1);
    stop_feeding();
    for (int c = 0; c < 4; c++) carrier_idle(c);
  endtask

  // Two plans of four adjacent carriers within channels 200 to 300, each from its own reset, and
  // every carrier trained once on each. +narrow_first=N trains one plan from channel N instead.
  task automatic test_narrow_adjacent();
    int firsts[$] = {207, 254};
    int first;

    show_checks = 1;
    plant.enable = 1'b1;
    narrow_gain_low = 1023;
    narrow_gain_high = 0;
    narrow_missed = 0;
    if ($value$plusargs("narrow_first=%d", first)) firsts = {first};
    watchdog_us += 2500.0 * firsts.size();
    foreach (firsts[k]) begin
      if (k > 0) begin
        stop_feeding();
        modem.flush_queue();
        reset_all();
      end
      use_plan(firsts[k], 1, CANCEL_QUARTER, $sformatf("on channels %0d to %0d", firsts[k], firsts[k] + 3),
               "beside three closed carriers");
      adjacent_closed();
      wait_dsp(8000);
      for (int c = 0; c < 4; c++) narrow_training(c);
    end
    $display("narrowband trainings one channel apart: %0d, K %0d to %0d, %0d with a failed check",
             4 * firsts.size(), narrow_gain_low, narrow_gain_high, narrow_missed);
    stop_feeding();
    for (int c = 0; c < 4; c++) carrier_idle(c);
  endtask

  // LOW CHANNELS
  // The four carriers on channels 0 to 3 with CANCEL 6, and carrier 1 trained again and again,
  // each time from a new table entry. Only carrier 1 trains, so its neighbours must keep the
  // plant's PHASE, K and L that the host wrote. Every training must land within PHASE_TOLERANCE,
  // a lag within 1 and K within 3% (retrain). The rms and the worst phase error and the lags are
  // printed. +trainings=N sets the count, for longer runs outside the sign-off.
  localparam int          LOW_TRAININGS = 10;
  localparam logic [31:0] LOW_SEED = 32'd17;

  realtime dsp_first_edge = 0.0;

  initial begin
    @(posedge clk_dsp);
    dsp_first_edge = $realtime;
  end

  function automatic longint common_multiple(input longint a, input longint b);
    longint x;
    longint y;
    longint rest;
    x = a;
    y = b;
    while (y != 0) begin
      rest = x % y;
      x = y;
      y = rest;
    end
    return a / x * b;
  endfunction

  // Waits for a rising clk_dsp edge that lies a whole common period of the three clocks after
  // the first one, so that what follows meets the same clock phases whatever ran before.
  task automatic align_clocks();
    longint period;
    longint common;
    longint edges;
    realtime previous;

    @(posedge clk_dsp);
    previous = $realtime;
    @(posedge clk_dsp);
    period = longint'(($realtime - previous) * 1000.0);
    common = common_multiple(common_multiple(period, longint'(cfg_period * 1000.0)),
                             longint'(bb_period * 1000.0));
    edges = 0;
    while (longint'(($realtime - dsp_first_edge) * 1000.0) % common != 0 && edges <= common / period) begin
      @(posedge clk_dsp);
      edges++;
    end
    judge(edges <= common / period, $sformatf("clk_dsp edge at a whole common period of %0d ps", common));
  endtask

  task automatic test_low_channels();
    int          count;
    int          worst;
    int          missed;
    int          lag_low;
    int          lag_high;
    int          lag_missed;
    logic [31:0] seed;
    real         squares;
    logic [31:0] data;
    string       what;

    // A lag 2 off comes in about one training of a hundred here, so ten trainings of an arbitrary
    // sequence seldom show one. The test repeats one sequence that does on release 1.4's RTL
    // (training 3, lag 18 from L0 15): a fresh reset at a fixed phase of the three clocks and the
    // bench's generator seeded with LOW_SEED, so that an earlier test in the same run changes
    // nothing. +seed=N gives another sequence.
    if (!$value$plusargs("seed=%d", seed)) seed = LOW_SEED;
    stop_feeding();
    modem.flush_queue();
    plant.override = 1'b0;
    for (int c = 0; c < 4; c++) stream_kind[c] = STREAM_SHARED;
    align_clocks();
    reset_all();
    random = new(seed);

    show_checks = 1;
    plant.enable = 1'b1;
    use_plan(0, 1, CANCEL_QUARTER, "on channels 0 to 3", "beside closed carriers on channels 0, 2 and 3");
    adjacent_closed();
    if (!$value$plusargs("trainings=%d", count)) count = LOW_TRAININGS;
    watchdog_us += 500.0 + 600.0 * count;
    wait_dsp(8000);

    worst = 0;
    missed = 0;
    lag_low = 63;
    lag_high = 0;
    lag_missed = 0;
    squares = 0.0;
    for (int k = 0; k < count; k++) begin
      int error;
      int lag;
      what = $sformatf("training %0d of carrier 1 %s", k, plan_neighbours);
      retrain(1, what, error);
      squares += real'(error) * real'(error);
      if (error * error > worst * worst) worst = error;
      if (error > PHASE_TOLERANCE || -error > PHASE_TOLERANCE) missed++;
      reg_read(ADDR_TABLE + 12'(plan_channel[1]), data);
      lag = int'(data[21:16]);
      if (lag < lag_low) lag_low = lag;
      if (lag > lag_high) lag_high = lag;
      if (lag > plant_lag() + 1 || lag < plant_lag() - 1) lag_missed++;
      for (int c = 0; c < 4; c++)
        if (c != 1) begin
          reg_read(ADDR_CARRIER + 12'(16 * c + REG_PHASE), data);
          expect_equal($sformatf("%s: carrier %0d PHASE", what, c), data,
                       {plant_model(), plant_phase(channel_fcw(plan_channel[c]))});
        end
    end
    $display("trainings of carrier 1 %s from seed %0d: %0d, rms phase error %0.1f LSB, worst %0s%0d LSB, %0d beyond %0d LSB",
             plan_neighbours, seed, count, $sqrt(squares / count), pick(worst > 0, "+", ""), worst, missed,
             PHASE_TOLERANCE);
    $display("trainings of carrier 1 %s: lags %0d to %0d, %0d more than 1 from the plant's %0d", plan_neighbours,
             lag_low, lag_high, lag_missed, plant_lag());
    stop_feeding();
    for (int c = 0; c < 4; c++) carrier_idle(c);
  endtask

  // TABLE WRITE UNDER RESET
  // rst_dsp_n hits a channel-table write at every clk_dsp phase of its clk_qtr cycles,
  // off the clock edges. Only the written entry may change, to its old or new value.
  localparam int TABLE_CHANNEL = 200;

  logic [31:0] table_image[512];
  realtime     qtr_origin = 0.0;              // a clk_qtr edge after the last release made here

  function automatic logic [31:0] table_pattern(input int index);
    return (32'h6A09_E667 * (index + 1)) ^ (32'hFFFF_0000 >> (index % 17));
  endfunction

  task automatic release_dsp();
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    @(posedge clk_dsp);
    qtr_origin = $realtime + dsp_period;      // e1
  endtask

  task automatic dsp_reset_at(input realtime when);
    if (when > $realtime) #(when - $realtime);
    rst_dsp_n = 1'b0;
    #(RESET_DSP_CYCLES * dsp_period);
    release_dsp();
  endtask

  // Writes with the request edge 6 to 9.5 ns after a clk_qtr edge, so the sequence
  // behind it has the same timing in every trial.
  task automatic aligned_write(input logic [11:0] address, input logic [31:0] data, output realtime request_edge);
    real phase;
    real qtr_period;
    qtr_period = 4.0 * dsp_period;
    do begin
      @(posedge clk_cfg);
      phase = $realtime + cfg_period - qtr_origin;
      phase -= qtr_period * $floor(phase / qtr_period);
    end while (phase < 6.0 || phase >= 9.5);
    request_edge = $realtime + cfg_period;
    host.write(address, data);
  endtask

  task automatic check_table_near(input string what, input logic [31:0] new_value, output bit written);
    logic [31:0] data;
    int          near[$];
    reg_read(ADDR_TABLE + 12'(TABLE_CHANNEL), data);
    written = (data == new_value);
    if (data != new_value && data != table_image[TABLE_CHANNEL])
      fail($sformatf("%s: CHAN_TABLE[%0d] reads 0x%08h, neither the old 0x%08h nor the new 0x%08h", what,
                     TABLE_CHANNEL, data, table_image[TABLE_CHANNEL], new_value));
    table_image[TABLE_CHANNEL] = data;
    near = '{TABLE_CHANNEL - 1, TABLE_CHANNEL + 1, 0, 72};
    for (int b = 0; b < 9; b++) near.push_back(TABLE_CHANNEL ^ (1 << b));
    foreach (near[k]) begin
      reg_read(ADDR_TABLE + 12'(near[k]), data);
      if (data != table_image[near[k]])
        fail($sformatf("%s: CHAN_TABLE[%0d] changed from 0x%08h to 0x%08h", what, near[k], table_image[near[k]], data));
      table_image[near[k]] = data;
    end
  endtask

  task automatic check_table_all(input string what);
    logic [31:0] data;
    int          changed;
    changed = 0;
    for (int e = 0; e < 512; e++) begin
      reg_read(ADDR_TABLE + 12'(e), data);
      if (data != table_image[e]) begin
        if (changed < 4) fail($sformatf("%s: CHAN_TABLE[%0d] reads 0x%08h, 0x%08h expected", what, e, data, table_image[e]));
        changed++;
      end
    end
    if (changed > 0) fail($sformatf("%s: %0d table entries changed", what, changed));
  endtask

  // A host write to the entry, with rst_dsp_n swept across it in steps of 1.3 clk_dsp
  // cycles. The access is pending through the reset, so it must end written.
  task automatic host_write_under_reset();
    realtime request_edge;
    logic [31:0] value;
    bit          written;
    string       what;

    for (int k = 0; k < 38; k++) begin
      what = $sformatf("rst_dsp_n %0.1f ns after the request edge of a host write to CHAN_TABLE[%0d]",
                       1.3 * k * dsp_period + 0.4, TABLE_CHANNEL);
      value = table_pattern(1000 + k);
      $display("%0t %s", $realtime, what);
      @(negedge clk_cfg);
      host.raise(1'b1, ADDR_TABLE + 12'(TABLE_CHANNEL), value);
      request_edge = $realtime + cfg_period / 2.0;
      fork
        dsp_reset_at(request_edge + 1.3 * k * dsp_period + 0.4);
        begin
          int waited;
          waited = 0;
          while (!cfg_ack && waited < 200) begin
            @(negedge clk_cfg);
            waited++;
          end
          if (!cfg_ack) fail({what, ": no cfg_ack"});
          host.drop();
          while (cfg_ack) @(negedge clk_cfg);
        end
      join
      check_table_near(what, value, written);
      if (!written) fail({what, ": the pending write was not performed after the reset"});
    end
  endtask

  // The sequencer's write-back at edge A of a switch, with rst_dsp_n at six points that
  // cover every clk_dsp phase across edge A. A first switch without a reset gives the new
  // value and, through cfg_irq, the time of edge A.
  task automatic writeback_under_reset();
    realtime     request_edge;
    realtime     irq_seen;
    realtime     edge_a;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    realtime     unused_early;
    realtime     unused_late;
    bit          written;
    int          outcomes[2];
    string       what;

    old_value = table_entry(256, plant_lag(), int'(plant_phase(channel_fcw(TABLE_CHANNEL))) + 7000);
    outcomes = '{0, 0};
    for (int k = -1; k < 6; k++) begin
      real offset;
      setup_channels();
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
      reg_write(ADDR_TABLE + 12'(TABLE_CHANNEL), old_value);
      table_image[TABLE_CHANNEL] = old_value;
      wait_dsp(16 * SLOT_CYCLES);
      aligned_write(ADDR_SWITCH, TABLE_CHANNEL, request_edge);

      if (k < 0) begin
        // cfg_irq follows the level register (edge A + 2) by two to three clk_cfg edges.
        irq_seen = 0;
        while (irq_seen == 0 && $realtime < request_edge + 600000.0) begin
          @(posedge clk_cfg);
          #0.1;
          if (cfg_irq === 1'b1) irq_seen = $realtime - 0.1;
        end
        if (irq_seen == 0) begin
          fail("write-back under reset: no switch-done interrupt in the calibration switch");
          return;
        end
        edge_a = irq_seen - 2.5 * cfg_period - 8.0 * dsp_period - request_edge;
        wait_state(0, STATE_CLOSED, 10, unused_early, unused_late);
        reg_read(ADDR_TABLE + 12'(TABLE_CHANNEL), new_value);
        $display("write-back under reset: edge A about %0.1f ns after the request edge, new entry 0x%08h",
                 edge_a, new_value);
        if (new_value == old_value) fail("write-back under reset: the calibration switch left the entry unchanged");
        reg_write(ADDR_TABLE + 12'(TABLE_CHANNEL), old_value);
        dsp_reset_at($realtime);
        continue;
      end

      offset = (-10.0 + 3.3 * k) * dsp_period + 0.37;
      what = $sformatf("rst_dsp_n %0.1f ns from edge A of the write-back to CHAN_TABLE[%0d]", offset, TABLE_CHANNEL);
      dsp_reset_at(request_edge + edge_a + offset);
      check_table_near(what, new_value, written);
      outcomes[written]++;
      $display("%s: entry %s", what, pick(written, "written", "kept"));
      reg_write(ADDR_TABLE + 12'(TABLE_CHANNEL), old_value);
      table_image[TABLE_CHANNEL] = old_value;
    end
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail($sformatf("write-back under reset: %0d trials kept and %0d wrote the entry, the sweep missed the write",
                     outcomes[0], outcomes[1]));
  endtask

  task automatic test_table_reset();
    plant.enable = 1'b1;
    plant.gain = 0.25;
    plant.rotation = 0.7;
    plant.delay = WORKLOAD_DELAY;
    training = 0;
    reference_word[0] = phasor(1800.0, 60.0);
    start_feeding(2);
    for (int e = 0; e < 512; e++) begin
      table_image[e] = table_pattern(e);
      reg_write(ADDR_TABLE + 12'(e), table_image[e]);
    end
    dsp_reset_at($realtime);
    host_write_under_reset();
    writeback_under_reset();
    check_table_all("table after every reset trial");
    stop_feeding();
  endtask

  // TIMED SWITCH WRITES
  // A request edge inside the clk_qtr cycle that begins at edge m is seen by the two
  // synchronizer stages at edges m + 1 and m + 2, and its access edge is m + 3. The request
  // edge is kept 2 ns clear of the clk_qtr edges on either side.
  localparam int ACCESS_EDGES = 3;

  // The clk_qtr edges are counted from e5 of the last release made here. Their period is
  // measured, because the simulator rounds the clk_dsp half period to whole picoseconds.
  realtime edge_anchor = 0.0;
  real     edge_period = 23.148;

  task automatic release_and_anchor();
    realtime first;
    dsp_reset_at($realtime);
    @(posedge clk_dsp);
    first = $realtime;
    repeat (4) @(posedge clk_dsp);
    edge_anchor = $realtime;
    edge_period = $realtime - first;
  endtask

  function automatic longint qtr_edge_now();
    return longint'($floor(($realtime - edge_anchor) / edge_period));
  endfunction

  // Writes with its access edge at clk_qtr edge number access_edge.
  task automatic write_at_edge(input logic [11:0] address, input logic [31:0] data, input longint access_edge,
                               input string what);
    realtime earliest;
    earliest = edge_anchor + real'(access_edge - ACCESS_EDGES) * edge_period + 2.0;
    @(posedge clk_cfg);
    if ($realtime + cfg_period >= earliest + cfg_period) begin
      fail($sformatf("%s: write of 0x%03h for clk_qtr edge %0d came too late", what, address, access_edge));
      return;
    end
    while ($realtime + cfg_period < earliest) @(posedge clk_cfg);
    host.write(address, data);
  endtask

  // SECOND SWITCH AT THE END OF A CAPTURE
  // Carrier 1 switches twice. The capture of the first switch takes its first word 86
  // clk_qtr edges after that switch's access edge (READ 11, LOAD 8 and SETTLE 64 edges,
  // cap_start at the next edge, the carrier's port register at the one after). The second
  // access edge follows that first word by the delay. With L0 = 10 the first capture ends
  // as the second switch issues its own cap_start, or one edge before, at delays 437 and
  // 438. Every trial checks at the ports that the carrier is never queued or searched while
  // its capture runs, and the trials at 300, 437 and 438 let the search finish and check
  // the written result.
  localparam int FIRST_WORD_EDGES = 86;
  localparam int END_CARRIER = 1;
  localparam int END_LAG = 10;
  localparam int END_FIRST_CHANNEL = 330;
  localparam int END_CHANNEL = 331;
  localparam int STATE_CAPTURE = 4;
  localparam int STATE_QUEUED = 5;

  realtime unused_time[2];

  task automatic capture_end_trial(input int delay, input int channel, input bit finish);
    longint      first_edge;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] entry;
    logic [15:0] theta;
    int          lag;
    int          seen_busy;
    int          seen_running;
    realtime     deadline;
    string       what;

    what = $sformatf("second switch of carrier %0d %0d clk_qtr cycles after the first capture started", END_CARRIER,
                     delay);
    reg_read(ADDR_TABLE + 12'(channel), entry);
    first_edge = qtr_edge_now() + 20;
    write_at_edge(ADDR_SWITCH + 12'(END_CARRIER), END_FIRST_CHANNEL, first_edge, what);
    write_at_edge(ADDR_SWITCH + 12'(END_CARRIER), channel, first_edge + FIRST_WORD_EDGES + delay, what);

    // SWITCH before CAR_STATUS, so a state read at or after QUEUED and a capture busy read
    // after it show a capture that ran while the carrier was queued or searched.
    seen_busy = 0;
    seen_running = 0;
    deadline = $realtime + 40000.0;
    do begin
      reg_read(ADDR_SWITCH + 12'(END_CARRIER), data);
      reg_read(ADDR_CAR_STATUS + 12'(END_CARRIER), status);
      if (int'(data[12:9]) >= STATE_QUEUED && int'(data[12:9]) <= STATE_SEARCH && status[2]) begin
        if (seen_busy == 0)
          fail($sformatf("%s: SWITCH_%0d 0x%04h (state %0d) with CAR_STATUS_%0d 0x%02h, the carrier is queued or searched while its capture runs",
                         what, END_CARRIER, data, data[12:9], END_CARRIER, status));
        seen_busy++;
      end
      if (int'(data[12:9]) == STATE_CAPTURE && status[2]) seen_running++;
      if (data[8:0] != 9'(channel))
        fail($sformatf("%s: SWITCH_%0d reads 0x%04h, channel %0d expected", what, END_CARRIER, data, channel));
    end while (!(int'(data[12:9]) == STATE_SEARCH && !status[2]) && int'(data[12:9]) <= STATE_SEARCH
               && $realtime < deadline);
    $display("%s: %0d reads in CAPTURE and %0d in QUEUED or SEARCH with the capture running", what, seen_running,
             seen_busy);
    judge(seen_running > 0, $sformatf("%s: the capture of the second switch was never seen running", what));
    judge(int'(data[12:9]) >= STATE_SEARCH,
          $sformatf("%s: SWITCH_%0d 0x%04h, the search expected within 40 us", what, END_CARRIER, data));
    expect_no_close(END_CARRIER, what);
    expect_untouched(END_FIRST_CHANNEL, table_entry(256, END_LAG, 5000), what);
    if (!finish) return;

    wait_state(END_CARRIER, STATE_CLOSED, 500, unused_time[0], unused_time[1]);
    check_switch_result(END_CARRIER, channel, entry, plant_lag(), theta, lag);
    judge(phase_distance(entry[15:0] + theta, plant_phase(channel_fcw(channel))) <= PHASE_TOLERANCE,
          $sformatf("%s: phase %0d written back, the plant gives %0d (%0d LSB allowed)", what, entry[15:0] + theta,
                    plant_phase(channel_fcw(channel)), PHASE_TOLERANCE));
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
  endtask

  task automatic test_capture_end();
    int delays[$];
    int finished;

    plant.enable = 1'b1;
    plant.gain = 0.25;
    plant.rotation = 0.9;
    plant.delay = WORKLOAD_DELAY;
    training = 1;
    start_feeding(2);
    release_and_anchor();
    setup_channels();
    for (int ch = END_FIRST_CHANNEL; ch <= END_CHANNEL + 3; ch++)
      reg_write(ADDR_TABLE + 12'(ch), table_entry(256, END_LAG, 5000 + 7000 * (ch - END_FIRST_CHANNEL)));
    wait_dsp(8 * SLOT_CYCLES);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // 437 and 438 hit the end of the first capture. 100 and 300 fall inside it, 524 on the
    // edge that queues the carrier, 525 on its search start and 700 during its search.
    delays = '{100, 300};
    for (int d = 430; d <= 445; d++) delays.push_back(d);
    delays.push_back(524);
    delays.push_back(525);
    delays.push_back(700);
    finished = 0;
    foreach (delays[k]) begin
      bit finish;
      finish = (delays[k] == 300 || delays[k] == 437 || delays[k] == 438);
      capture_end_trial(delays[k], finish ? END_CHANNEL + 1 + finished : END_CHANNEL, finish);
      if (finish) finished++;
    end
    stop_feeding();
  endtask

  // APPLY BEHIND SETUPS
  // Carrier 3 trains alone once, which gives the time from its access edge W to the end of
  // its search (state APPLY) with the setup and apply engine free: the search starts at
  // W + L0 + 601 (cap_start at W + 84, cap_done L0 + 514 edges after the carrier registers
  // it, then QUEUED and SEARCH on one edge each), and edge A follows the search start by
  // (RETRAIN + 1) / 2 edges, two edges after the search ends. Each trial then switches
  // lower carriers with access edges at given offsets from that end and reads carrier 3's
  // RETRAIN against 32,768/SEARCH_LAGS + 128. A DSP reset between trials clears the lower
  // carriers' switches, so each trial has the search engine to itself.
  localparam int APPLY_CARRIER = 3;
  localparam int APPLY_CHANNEL = 350;
  localparam int SETUP_CHANNEL = 360;       // carrier c switches to SETUP_CHANNEL + c
  localparam int SEARCH_START_EDGES = 601;  // plus L0

  task automatic apply_trial(input int carriers[$], input int offsets[$], input longint end_after, input string what,
                             output int retrain);
    logic [31:0] entry;
    logic [31:0] data;
    logic [15:0] theta;
    int          lag;
    longint      switch_edge;

    release_and_anchor();
    setup_channels();
    entry = table_entry(256, plant_lag(), 12000);
    reg_write(ADDR_TABLE + 12'(APPLY_CHANNEL), entry);
    wait_dsp(8 * SLOT_CYCLES);

    switch_edge = qtr_edge_now() + 20;
    write_at_edge(ADDR_SWITCH + 12'(APPLY_CARRIER), APPLY_CHANNEL, switch_edge, what);
    wait_state(APPLY_CARRIER, STATE_SEARCH, 40, unused_time[0], unused_time[1]);
    foreach (carriers[k])
      write_at_edge(ADDR_SWITCH + 12'(carriers[k]), SETUP_CHANNEL + carriers[k], switch_edge + end_after + offsets[k],
                    what);
    wait_state(APPLY_CARRIER, STATE_CLOSED, 500, unused_time[0], unused_time[1]);
    reg_read(ADDR_RETRAIN, data);
    retrain = int'(data[15:0]);
    check_switch_result(APPLY_CARRIER, APPLY_CHANNEL, entry, plant_lag(), theta, lag);
    foreach (carriers[k]) wait_state(carriers[k], 3, 20, unused_time[0], unused_time[1]);
  endtask

  task automatic test_apply_wait();
    logic [31:0] data;
    int          lags;
    int          longest;
    int          free;
    int          retrain;
    int          most;
    longint      end_after;
    int          offsets[$];
    bit          every;

    plant.enable = 1'b1;
    plant.gain = 0.25;
    plant.rotation = 0.4;
    plant.delay = WORKLOAD_DELAY;
    training = 1;
    start_feeding(2);
    for (int c = 0; c < 3; c++) reg_write(ADDR_TABLE + 12'(SETUP_CHANNEL + c), table_entry(256, plant_lag(), 3000 * c));
    reg_read(ADDR_CAPABILITY, data);
    lags = int'(data[3:0]);
    longest = 32768 / lags + 128;

    apply_trial('{}, '{}, 0, "carrier 3 alone", free);
    $display("carrier 3 alone: RETRAIN %0d clk_half cycles, at most %0d allowed", free, longest);
    judge(free <= longest, $sformatf("carrier 3 alone: retraining took %0d clk_half cycles, at most %0d allowed", free,
                                     longest));
    end_after = plant_lag() + SEARCH_START_EDGES + (free + 1) / 2 - 2;

    // One setup on carrier 0: its access edge on the end of the search (the setup is ready
    // at the apply's first edge), one edge before it (the setup starts as the search ends),
    // six before, and eleven before (its LOAD burst begins on the end of the search). With
    // +every the whole range from 21 edges before to one after.
    every = $test$plusargs("every");
    if (every) begin
      watchdog_us = 12000.0;
      for (int a = -21; a <= 1; a++) offsets.push_back(a);
    end else begin
      offsets = '{0, -1, -6, -11};
    end
    most = free;
    foreach (offsets[k]) begin
      string what;
      what = $sformatf("setup of carrier 0 at %0d clk_qtr edges from the end of carrier 3's search", offsets[k]);
      apply_trial('{0}, '{offsets[k]}, end_after, what, retrain);
      $display("%s: RETRAIN %0d clk_half cycles, %0d alone", what, retrain, free);
      judge(retrain <= longest, $sformatf("%s: retraining took %0d clk_half cycles, at most %0d allowed", what, retrain,
                                          longest));
      if (retrain > most) most = retrain;
    end

    // Setups of carriers 0, 1 and 2 written one after another across the end of the search
    apply_trial('{0, 1, 2}, '{-34, -16, 2}, end_after, "setups of carriers 0, 1 and 2", retrain);
    $display("setups of carriers 0, 1 and 2 at -34, -16 and 2 clk_qtr edges from the end of carrier 3's search: RETRAIN %0d clk_half cycles",
             retrain);
    judge(retrain <= longest,
          $sformatf("setups of carriers 0, 1 and 2 across the end of carrier 3's search: retraining took %0d clk_half cycles, at most %0d allowed",
                    retrain, longest));
    if (retrain > most) most = retrain;

    // A sweep that never delayed the apply would have missed the engine.
    judge(most > free, $sformatf("no trial delayed carrier 3's apply (RETRAIN %0d at most, %0d alone)", most, free));
    stop_feeding();
  endtask

  // WORKLOAD
  localparam int WORKLOAD_DELAY = 31;       // plant delay in clk_dsp cycles, 16 loop samples in all
  localparam int WORKLOAD_LAG[4] = '{12, 10, 14, 8};  // L0 in the table, both sides of the true lag

  task automatic test_workload();
    int          latency;
    logic [31:0] data;
    int          lags;
    int          channel[4] = '{60, 188, 316, 444};
    logic [31:0] entry[4];
    logic [15:0] theta;
    int          lag;
    realtime     start_after;
    realtime     start_before;
    realtime     end_after;
    realtime     end_before;
    real         half_period;
    int          retrain;
    int          longest;
    int          accepted_from[4];
    longint      rate_from;
    real         first_re[4];
    real         first_im[4];
    real         first_dac_re[4];
    real         first_dac_im[4];

    test_latency(latency);
    for (int c = 0; c < 4; c++) feedback_exact(c);
    cancel_exact(0);
    cancel_exact(1);
    cancel_rewrite(REG_PHASE, REWRITE_PHASE, "tests/cases/model_cancel_rewrite_dac.hex");
    cancel_rewrite(REG_CANCEL, REWRITE_CANCEL_OFF, "tests/cases/model_cancel_gate_dac.hex");
    for (int c = 0; c < 4; c++) cancel_turning(c);
    cancel_alone();
    reg_read(ADDR_CAPABILITY, data);
    lags = int'(data[3:0]);
    figure("search_lags", lags);
    half_period = 2.0 * dsp_period;
    longest = 32768 / lags + 128;

    // plant and channels
    plant.delay = WORKLOAD_DELAY;
    plant.gain = 0.25;
    plant.rotation = 0.7;
    plant.enable = 1'b1;
    setup_channels();
    for (int c = 0; c < 4; c++) begin
      entry[c] = table_entry(256, WORKLOAD_LAG[c], 4000 + 9000 * c);
      reg_write(ADDR_TABLE + 12'(channel[c]), entry[c]);
      measure_fcw[c] = channel_fcw(channel[c]);
      reference_word[c] = phasor(3000.0, 30.0 + 80.0 * c);
    end
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    reg_write(ADDR_IRQ_ENABLE, 32'hF);

    // four switches together, trained on a wideband reference
    training = 1;
    start_feeding(3);
    wait_dsp(8 * SLOT_CYCLES);
    rate_from = dsp_cycle;
    for (int c = 0; c < 4; c++) accepted_from[c] = modem.accepted[c];
    for (int c = 0; c < 4; c++) reg_write(ADDR_SWITCH + 12'(c), channel[c]);
    reg_read(ADDR_STATUS, data);
    if (data[3:0] != 4'hF) fail($sformatf("STATUS 0x%02h right after four switches, busy bits 0xF expected", data));

    wait_state(0, STATE_SEARCH, 100, start_after, start_before);
    wait_dsp(400);
    reg_read(ADDR_STATUS, data);
    if (data[5:4] != 2'b11) fail($sformatf("STATUS 0x%02h during the first of four searches", data));
    training = 0;
    wait_dsp(int'((32768 / lags - 400) * 2));
    wait_state(0, STATE_SEARCH + 1, 100, end_after, end_before);
    reg_read(ADDR_RETRAIN, data);
    retrain = int'(data[15:0]);
    begin
      int shortest_seen;
      int longest_seen;
      shortest_seen = int'((end_after - start_before) / half_period) - 2;
      longest_seen = int'((end_before - start_after) / half_period) + 2;
      $display("retrain: RETRAIN reads %0d clk_half cycles, the ports bound it to %0d .. %0d",
               retrain, shortest_seen, longest_seen);
      if (retrain < shortest_seen || retrain > longest_seen)
        fail($sformatf("RETRAIN %0d lies outside %0d .. %0d seen at the ports", retrain, shortest_seen, longest_seen));
      else
        figure("retrain_cycles", retrain);
      figure("retrain_cycles_port_bound", longest_seen);
      if (retrain > longest)
        fail($sformatf("retraining took %0d clk_half cycles, at most %0d allowed", retrain, longest));
    end

    // every loop closes in write order
    for (int c = 0; c < 4; c++) begin
      realtime unused_after;
      realtime unused_before;
      wait_state(c, STATE_CLOSED, 2 * longest * half_period / 1000.0 + 50, unused_after, unused_before);
      reg_read(ADDR_IRQ_STATUS, data);
      if (data[3:0] != 4'((1 << (c + 1)) - 1))
        fail($sformatf("IRQ_STATUS 0x%02h when carrier %0d closed, switches must finish in order", data, c));
    end
    if (cfg_irq !== 1'b1) fail("cfg_irq low with four switch-done bits set and enabled");
    for (int c = 0; c < 4; c++) check_switch_result(c, channel[c], entry[c], (33 + WORKLOAD_DELAY) / 4, theta, lag);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after every switch closed");
    for (int c = 0; c < 4; c++) reg_write(ADDR_UNDERFLOW + 12'(c), 32'h0);

    // settled loops: the feedback amplitude is the reference over 8, the DAC that
    // over the plant gain, and a change of reference turns both by its own angle
    wait_dsp(8000);
    measure_carriers(4096);
    for (int c = 0; c < 4; c++) begin
      first_re[c] = adc_re[c];
      first_im[c] = adc_im[c];
      first_dac_re[c] = dac_re[c];
      first_dac_im[c] = dac_im[c];
      check_amplitude(c, reference_word[c], "first reference");
    end
    for (int c = 0; c < 4; c++) reference_word[c] = phasor(2000.0, 30.0 + 80.0 * c - 100.0 + 45.0 * c);

    // NCO words written without LOAD stay pending and leave the loops alone
    for (int c = 0; c < 4; c++) begin
      carrier_write(c, REG_FCW_TX, measure_fcw[c] + 32'h0100_0000);
      carrier_write(c, REG_FCW_FB, (measure_fcw[c] << 1) + 32'h0200_0000);
    end
    wait_dsp(8000);
    measure_carriers(4096);
    for (int c = 0; c < 4; c++) begin
      real turn;
      real wanted;
      check_amplitude(c, reference_word[c], "second reference");
      wanted = word_angle(reference_word[c]) - (30.0 + 80.0 * c);
      turn = relative_angle(first_re[c], first_im[c], adc_re[c], adc_im[c]) - wanted;
      while (turn > 180.0) turn -= 360.0;
      while (turn < -180.0) turn += 360.0;
      if (turn > 2.0 || turn < -2.0)
        fail($sformatf("carrier %0d: feedback turned %0.2f degrees away from the reference change", c, turn));
      turn = relative_angle(first_dac_re[c], first_dac_im[c], dac_re[c], dac_im[c]) - wanted;
      while (turn > 180.0) turn -= 360.0;
      while (turn < -180.0) turn += 360.0;
      if (turn > 2.0 || turn < -2.0)
        fail($sformatf("carrier %0d: DAC output turned %0.2f degrees away from the reference change", c, turn));
    end

    // throughput from the switches on, and underflows over the closed-loop part
    for (int c = 0; c < 4; c++) begin
      real rate;
      rate = real'(modem.accepted[c] - accepted_from[c]) / (real'(dsp_cycle - rate_from) * dsp_period * 1.0e-9);
      figure($sformatf("modem_words_per_second_carrier%0d", c), longint'(rate));
      if (rate < 2.695e6 || rate > 2.705e6)
        fail($sformatf("carrier %0d took %0.0f words per second, 2.7 MS/s expected", c, rate));
      reg_expect(ADDR_UNDERFLOW + 12'(c), 32'h0, $sformatf("UNDERFLOW_%0d of a paced stream", c));
    end
    if (modem.pending() > 8) fail($sformatf("modem queue grew to %0d words", modem.pending()));
    if (plant.clipped != 0) fail($sformatf("the ADC clipped %0d samples, the loops overdrive the plant", plant.clipped));
    stop_feeding();
  endtask

  task automatic check_amplitude(input int carrier, input logic [31:0] word, input string what);
    real wanted;
    real seen;
    wanted = word_magnitude(word) / 8.0;
    seen = magnitude(adc_re[carrier], adc_im[carrier]);
    $display("carrier %0d, %s: feedback amplitude %0.1f (expected %0.1f), DAC amplitude %0.1f (expected %0.1f)",
             carrier, what, seen, wanted, magnitude(dac_re[carrier], dac_im[carrier]), wanted / plant.gain);
    judge(seen >= 0.97 * wanted && seen <= 1.03 * wanted,
          $sformatf("carrier %0d, %s: feedback amplitude %0.1f, %0.1f expected within 3%%", carrier, what, seen, wanted));
    seen = magnitude(dac_re[carrier], dac_im[carrier]);
    judge(seen >= 0.95 * wanted / plant.gain && seen <= 1.05 * wanted / plant.gain,
          $sformatf("carrier %0d, %s: DAC amplitude %0.1f, %0.1f expected within 5%%", carrier, what, seen,
                    wanted / plant.gain));
  endtask

  // RUN CONTROL
  // A run may list several tests, separated by commas. Each one after the first starts
  // from a reset of all three domains and has a watchdog of its own.
  real     watchdog_us = 5000.0;
  realtime test_began = 0.0;
  string   current = "";

  initial begin
    forever begin
      #100000.0;
      if ($realtime - test_began > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog: test %s still running after %0.0f us", current, watchdog_us));
        $finish;
      end
    end
  end

  initial begin
    string names[$];
    int    from;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    $timeformat(-9, 1, " ns", 0);
    $display("test %s, clk_dsp period %0.3f ns", test, dsp_period);
    from = 0;
    for (int k = 0; k <= test.len(); k++) begin
      if (k == test.len() || test[k] == ",") begin
        names.push_back(test.substr(from, k - 1));
        from = k + 1;
      end
    end

    // Power-on reset asserts 1 ns in, after any start values are in place.
    #1.0;
    foreach (names[k]) begin
      current = names[k];
      test_began = $realtime;
      if (k > 0) begin
        $display("test %s", current);
        phase_upper = '{16'h0, 16'h0, 16'h0, 16'h0};
      end
      reset_all();

      case (current)
        "regs":     test_regs();
        "modem":    test_modem();
        "fullscale": test_fullscale();
        "cfg_reset": test_cfg_reset();
        "resets":   test_resets();
        "switch":   test_switch();
        "adjacent": test_adjacent();
        "switch_cancel": test_switch_cancel();
        "workload": test_workload();
        "envelope_lag": test_envelope_lag();
        "table_reset": test_table_reset();
        "silent_switch": test_silent_switch();
        "spacing":  test_spacing();
        "narrow_cancel": test_narrow_cancel();
        "low_channels": test_low_channels();
        "cancel_steps": test_cancel_steps();
        "narrow_adjacent": test_narrow_adjacent();
        "capture_end": test_capture_end();
        "apply_wait": test_apply_wait();
        default:    fail($sformatf("unknown test %s", current));
      endcase
    end

    wait_cfg(2);
    failures += host.failures;
    if (show_checks) $display("test %s: %0d checks judged, %0d failures", test, checks, failures);
    if (failures == 0) $display("BENCH PASS");
    else               $display("BENCH FAIL: %0d checks failed in test %s", failures, test);
    $finish;
  end

endmodule
