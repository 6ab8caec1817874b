`timescale 1ns / 1ps

// The top's two four-word summers, cll_cancel_sum and cll_dac_sum, as the bench's own copies
// beside the design, driven with words that the carriers rarely or never export together: every
// corner of the 16-bit range and random words, so that both saturations are reached from either
// carry of the split adds. Each output is compared in every clk_dsp cycle with the sum that the
// specification gives (datapath chapter, Summer; interface, cancel_in):
//   cancel_in after edge t = sat16(cancel_out_0 + ... + cancel_out_3 before edge t)
//   dac_data after edge t  = sat14(rnd(tx_0 + ... + tx_3 before edge t - 1, 4))
// sum_clip and cancel_en are not compared here; test=fullscale checks sum_clip on the design.
module cll_tb_sums;

  real    period = 5.787;
  logic   clk_dsp = 1'b0;
  logic   clk_qtr = 1'b0;
  logic   rst_n = 1'b0;
  longint edges = 0;
  bit     running = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 5.787;
    forever begin
      wait (running);
      #(period / 2.0);
      clk_dsp <= 1'b1;
      clk_qtr <= (edges % 4 == 0);
      edges++;
      #(period / 2.0);
      clk_dsp <= 1'b0;
      clk_qtr <= 1'b0;
    end
  end

  logic [15:0] words [4];
  logic [15:0] cancel_in;
  logic        cancel_en;
  logic [1:0]  phase = '0;      // the clip window is not compared here
  logic [13:0] dac_data;
  logic        sum_clip;

  cll_cancel_sum u_cancel_sum (
    .clk_dsp    (clk_dsp),
    .clk_qtr    (clk_qtr),
    .rst_n      (rst_n),
    .cancel_out (words),
    .open_loop  (4'b0000),
    .cancel_in  (cancel_in),
    .cancel_en  (cancel_en)
  );

  cll_dac_sum u_dac_sum (
    .clk_dsp  (clk_dsp),
    .clk_qtr  (clk_qtr),
    .rst_n    (rst_n),
    .phase    (phase),
    .tx_data  (words),
    .dac_data (dac_data),
    .sum_clip (sum_clip)
  );

  function automatic logic [15:0] cancel_sum_of(input logic [15:0] w [4]);
    int total;
    total = 0;
    for (int c = 0; c < 4; c++) total += int'($signed(w[c]));
    if (total > 32767) return 16'h7fff;
    if (total < -32768) return 16'h8000;
    return 16'(total);
  endfunction

  function automatic logic [13:0] dac_sum_of(input logic [15:0] w [4]);
    int total;
    total = 8;
    for (int c = 0; c < 4; c++) total += int'($signed(w[c]));
    total = total >>> 4;
    if (total > 8191) return 14'h1fff;
    if (total < -8192) return 14'h2000;
    return 14'(total);
  endfunction

  // Word c of vector n: the first vectors walk the corners (-32768, -32767, -1, 0, 1, 32766,
  // 32767 and the values either side of the carry boundaries of both adds' blocks) four at a
  // time; the rest are random, mostly large.
  localparam int CORNERS = 14;
  localparam logic [15:0] CORNER [CORNERS] = '{16'h8000, 16'h8001, 16'hffff, 16'h0000, 16'h0001,
                                               16'h7ffe, 16'h7fff, 16'h01ff, 16'h0200, 16'hfe00,
                                               16'h3fff, 16'hc000, 16'h2000, 16'he000};

  function automatic logic [15:0] word_of(input int n, input int c);
    int index;
    if (n < CORNERS * CORNERS * 4) begin
      index = (c % 2 == 0) ? (n / CORNERS) % CORNERS : n % CORNERS;
      return (c < 2) ? CORNER[index] : CORNER[(index + n / (CORNERS * CORNERS)) % CORNERS];
    end
    case ($urandom_range(3))
      0: return 16'($urandom_range(65535));
      1: return 16'($urandom_range(32767, 24000));
      2: return 16'(-int'($urandom_range(32768, 24000)));
      default: return 16'(int'($urandom_range(1023)) - 512);
    endcase
  endfunction

  localparam int VECTORS = CORNERS * CORNERS * 4 + 4000;

  task automatic trial(output int errors, output string first, output int saturated_high,
                       output int saturated_low);
    logic [15:0] current [4];
    logic [15:0] previous [4];
    errors = 0;
    first = "";
    saturated_high = 0;
    saturated_low = 0;
    running = 1'b1;
    rst_n = 1'b0;
    for (int c = 0; c < 4; c++) words[c] = '0;
    repeat (4) @(negedge clk_dsp);
    rst_n = 1'b1;
    previous = words;
    for (int n = 0; n < VECTORS + 2; n++) begin
      int total;
      @(negedge clk_dsp);
      // The last rising edge took the words set one cycle ago, and the one before it theirs.
      current = words;
      total = 0;
      for (int c = 0; c < 4; c++) total += int'($signed(current[c]));
      if (n >= 1) begin
        if (total > 32767) saturated_high++;
        if (total < -32768) saturated_low++;
        if (cancel_in !== cancel_sum_of(current)) begin
          if (errors == 0)
            first = $sformatf("cancel_in %h after words %h %h %h %h, expected %h", cancel_in, current[0],
                              current[1], current[2], current[3], cancel_sum_of(current));
          errors++;
        end
      end
      if (n >= 2 && dac_data !== dac_sum_of(previous)) begin
        if (errors == 0)
          first = $sformatf("dac_data %h after words %h %h %h %h, expected %h", dac_data, previous[0],
                            previous[1], previous[2], previous[3], dac_sum_of(previous));
        errors++;
      end
      previous = current;
      if (n < VECTORS)
        for (int c = 0; c < 4; c++) words[c] = word_of(n, c);
    end
    running = 1'b0;
  endtask

endmodule
