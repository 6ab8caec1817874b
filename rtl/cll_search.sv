// Lag search correlating captured reference against captured feedback.
module cll_search
  import cll_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                search_run,
  input  logic [1:0]                          search_carrier,
  input  logic [CARRIERS-1:0]                 search_cancel,    // CANCEL[2] of each carrier
  input  logic [31:0]                         fcw_tx [CARRIERS],
  input  logic [15:0]                         energy_min,
  output logic                                search_active,
  output logic                                search_done,
  output logic                                search_valid,
  output logic [PHASE_WIDTH-1:0]              search_theta,
  output logic [LAG_WIDTH-1:0]                search_lag,
  output logic                                search_lag_kept,

  output logic [CARRIERS-1:0]                 srch_rd,
  output logic [CARRIERS-1:0]                 srch_wr,          // write srch_wdata at srch_ref_addr
  output logic [31:0]                         srch_wdata,
  output logic [SRAM_ADDR_WIDTH-1:0]          srch_ref_addr,
  output logic [SRAM_ADDR_WIDTH-1:0]          srch_fb_addr,
  input  logic [SEARCH_DATA_WIDTH-1:0]        srch_data [CARRIERS],

  output logic                                cordic_start,
  output logic signed [ACC_WIDTH-1:0]         cordic_x,
  output logic signed [ACC_WIDTH-1:0]         cordic_y,
  input  logic                                cordic_done,
  input  logic [PHASE_WIDTH-1:0]              cordic_theta,
  input  logic [31:0]                         cordic_magnitude,

  output logic                                estimate_start,   // best lag and reference energy final
  output logic [31:0]                         best_magnitude,
  output logic [27:0]                         scaled_reference
);

  localparam int LAGS = SEARCH_LAGS;
  localparam int TERMS = TERM_LAST - TERM_FIRST + 1;
  localparam int READS = TERMS + LAGS - 1;
  localparam int WINDOW_READS = READS + 2;  // the feedback low-pass reads a word beyond each end
  localparam int CHUNK = TERMS * LAGS / LAG_COUNT;  // reference energy reads per lag period
  localparam int PIPE = 8;  // output register, three carrier edges, data mux, operands, carry-save sums, products
  localparam int DATA_STAGE = 4;  // the tag stage of the data mux register
  localparam int CORDIC_CYCLE = WINDOW_READS + PIPE + 1;
  localparam int CYCLE_WIDTH = LAG_PERIOD_WIDTH;
  localparam logic signed [LAG_WIDTH-1:0] LAG_FIRST = -LAG_WIDTH'(LAG_COUNT / 2);
  localparam logic signed [LAG_WIDTH-1:0] LAG_LAST_BASE = LAG_WIDTH'(LAG_COUNT / 2 - LAGS);

  // SCORE WIDTHS
  localparam int ENERGY_WIDTH = 40;
  localparam int SCORE_SHIFT = 12;
  localparam int MAGNITUDE_WIDTH = 29;  // |acc >>> 12| is at most 2^28
  localparam int SQUARE_WIDTH = 58;
  localparam int SCALED_WIDTH = 28;  // energy >> 12
  localparam int WORK_WIDTH = 86;  // S(j) F(b) - S(b) F(j) lies within plus and minus 2^85
  localparam int CORRELATION_SHIFT = 10;  // rho_min^2 = 2^-10
  localparam int VALIDITY_WIDTH = 56;  // G F(best) is below 2^56
  localparam int CONTRAST_SHIFT = 2;  // the peak's score must exceed four times the lowest

  if (SEARCH_LAGS != 1) begin : g_lags
    $error("the neighbour projection is built for one lag a period");
  end

  if (TERM_FIRST != LAG_COUNT / 2) begin : g_window
    $error("the feedback address adds the lag offset from LAG_FIRST as a 6-bit word");
  end

  logic                          running;     // lag periods
  logic                          prologue;    // the projection's three passes
  logic                          solving;     // the solver has the trees
  logic                          writing;     // the projected reference goes back into the SRAM
  logic [1:0]                    beat;        // its tone
  logic [3:0]                    drain;
  logic                          write_read;
  logic                          fb_conjugate;  // fb's imaginary half enters the trees negated
  logic                          solver_done;
  logic                          solver_measured;
  logic                          reading;
  logic [1:0]                    pass;
  logic                          start;
  logic [1:0]                    carrier;
  logic [CYCLE_WIDTH-1:0]        cycle;
  logic signed [LAG_WIDTH-1:0]   lag_base;
  logic                          last_period;
  logic                          issue;
  logic                          energy_issue;
  logic [SRAM_ADDR_WIDTH-1:0]    energy_address;
  logic [LAGS-1:0]               term_valid;
  logic [LAGS-1:0]               tag [PIPE];
  logic                          energy_tag [PIPE];
  logic                          energy_sum;  // an energy read that the reference energy sums
  logic                          edge_term;   // lag -32's first term, whose feedback word 0 has no neighbour
  logic                          edge_tag [PIPE];
  logic                          energy_sum_tag [PIPE];
  logic                          read_tag [PIPE];
  logic                          pipe_busy;
  logic [SEARCH_DATA_WIDTH-1:0]  data_q;
  logic signed [SAMPLE_WIDTH-1:0] fb_i;
  logic signed [SAMPLE_WIDTH-1:0] fb_q;
  logic signed [SAMPLE_WIDTH-1:0] ref_i [LAGS];
  logic signed [SAMPLE_WIDTH-1:0] ref_q [LAGS];
  logic signed [ACC_WIDTH-1:0]   acc_re [LAGS];
  logic signed [ACC_WIDTH-1:0]   acc_im [LAGS];
  logic [ENERGY_WIDTH-1:0]       energy_lag [LAGS];
  logic [ENERGY_WIDTH-1:0]       energy_ref;
  logic                          cordic_index;  // one or two lags

  // READ ADDRESSES
  // After the window, each lag period reads CHUNK reference words for the reference energy,
  // so the whole window has been read once for it by the end of the search.
  assign reading = running | prologue;
  assign issue = reading & (cycle < (running ? CYCLE_WIDTH'(WINDOW_READS) : CYCLE_WIDTH'(READS)));
  assign energy_issue = running & (cycle >= CYCLE_WIDTH'(WINDOW_READS)) & (cycle < CYCLE_WIDTH'(WINDOW_READS + CHUNK));

  // A lag period's term k pairs reference word 32 + k, read at cycle k + 2, with the filtered
  // feedback word centred on the read before.
  assign term_valid[0] = issue & (running ? (cycle >= CYCLE_WIDTH'(2)) : (cycle <= CYCLE_WIDTH'(TERMS - 1)));
  assign edge_term = issue & running & (cycle == CYCLE_WIDTH'(2)) & (lag_base == LAG_FIRST);
  assign energy_sum = energy_issue;

  // A lag period reads reference words 30 to 479 and the write-back words 31 to 480.
  logic [SRAM_ADDR_WIDTH-1:0] ref_offset;

  assign ref_offset = running ? SRAM_ADDR_WIDTH'(TERM_FIRST - 2)
                    : writing ? SRAM_ADDR_WIDTH'(TERM_FIRST - 1) : SRAM_ADDR_WIDTH'(TERM_FIRST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srch_rd <= '0;
      srch_ref_addr <= '0;
      srch_fb_addr <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        srch_rd[c] <= (issue | energy_issue | write_read) & (carrier == 2'(c));
      end
      // the write-back counts its words in cycle and its writes in energy_address
      srch_ref_addr <= (issue | write_read) ? ref_offset + SRAM_ADDR_WIDTH'(cycle) : energy_address;
      srch_fb_addr <= SRAM_ADDR_WIDTH'(cycle) + SRAM_ADDR_WIDTH'(unsigned'(lag_base - LAG_FIRST)) - SRAM_ADDR_WIDTH'(1);
    end
  end

  // TERM TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < PIPE; s++) begin
        tag[s] <= '0;
        energy_tag[s] <= 1'b0;
        energy_sum_tag[s] <= 1'b0;
        read_tag[s] <= 1'b0;
        edge_tag[s] <= 1'b0;
      end
    end else begin
      tag[0] <= term_valid;
      energy_tag[0] <= energy_issue;
      energy_sum_tag[0] <= energy_sum;
      read_tag[0] <= issue | write_read;
      edge_tag[0] <= edge_term;
      for (int s = 1; s < PIPE; s++) begin
        tag[s] <= tag[s-1];
        energy_tag[s] <= energy_tag[s-1];
        energy_sum_tag[s] <= energy_sum_tag[s-1];
        read_tag[s] <= read_tag[s-1];
        edge_tag[s] <= edge_tag[s-1];
      end
    end
  end

  always_comb begin
    pipe_busy = 1'b0;
    for (int s = 0; s < PIPE; s++) begin
      pipe_busy = pipe_busy | (|tag[s]) | energy_tag[s];
    end
  end

  // DATA MUX
  // The 64-bit read data from four carriers is registered here before any arithmetic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= srch_data[carrier];
    end
  end

  // NEIGHBOUR TONES
  // Slot s is the s-th other carrier in carrier order. It gets a tone when CANCEL[2] of the trainee
  // and of that carrier are set at the search's start. The phase step is the FCW_TX difference
  // times four, in units of 2^-16 turn a capture word, and the phase runs from the window's
  // centre, so the tones' Gram matrix is symmetric. Each tone has 16 phases of amplitude 8192.
  logic [15:0]        increment [3];
  logic [2:0]         used;
  logic [16:0]        start_phase [3];
  logic [16:0]        tone_phase [3];
  logic [3:0]         tone_index [3];
  logic               window_first_next;
  logic [1:0]         pass_next;
  logic [1:0]         tone_select;
  logic signed [19:0] pair_sum;

  assign window_first_next = read_tag[DATA_STAGE-1] & ~read_tag[DATA_STAGE];
  assign pass_next = (pass == 2'd2) ? 2'd0 : pass + 2'd1;
  assign tone_select = writing ? beat : pass;

  // -447 steps, and half a phase step so that the index is the top four bits
  function automatic logic [16:0] phase_start(input logic [15:0] step);
    return 17'((17'(step) << 6) + 17'(step) - (17'(step) << 9) + 17'd4096);
  endfunction

  function automatic logic [31:0] quarter_turns(input logic [31:0] word, input logic [1:0] quadrant);
    case (quadrant)
      2'd0: return word;
      2'd1: return {-word[15:0], word[31:16]};
      2'd2: return {-word[31:16], -word[15:0]};
      default: return {word[15:0], -word[31:16]};
    endcase
  endfunction

  function automatic logic [31:0] tone_word(input logic [3:0] index);
    case (index[1:0])
      2'd0: return quarter_turns({16'sd8192, 16'sd0}, index[3:2]);
      2'd1: return quarter_turns({16'sd7568, 16'sd3136}, index[3:2]);
      2'd2: return quarter_turns({16'sd5792, 16'sd5792}, index[3:2]);
      default: return quarter_turns({16'sd3136, 16'sd7568}, index[3:2]);
    endcase
  endfunction

  // 1024 cos(2 pi m / 16) for the phase difference m
  function automatic logic signed [11:0] cosine_of(input logic [3:0] difference);
    case (difference)
      4'd0: return 12'sd1024;
      4'd1, 4'd15: return 12'sd946;
      4'd2, 4'd14: return 12'sd724;
      4'd3, 4'd13: return 12'sd392;
      4'd5, 4'd11: return -12'sd392;
      4'd6, 4'd10: return -12'sd724;
      4'd7, 4'd9: return -12'sd946;
      4'd8: return -12'sd1024;
      default: return 12'sd0;
    endcase
  endfunction

  // The phases are those of the word that the data register holds.
  // The prologue's first three cycles take one slot's step and start phase each, from one
  // subtractor, before the first word reaches the data register.
  logic [1:0]  setup_slot;
  logic [1:0]  setup_carrier;
  logic [15:0] setup_step;     // FCW_TX fields, without the borrow of the bits below

  assign setup_slot = 2'(cycle);
  assign setup_carrier = (setup_slot >= carrier) ? setup_slot + 2'd1 : setup_slot;
  assign setup_step = fcw_tx[setup_carrier][29:14] - fcw_tx[carrier][29:14];

  for (genvar t = 0; t < 3; t++) begin : g_tone
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        increment[t] <= '0;
        start_phase[t] <= '0;
      end else if (prologue && pass == 2'd0 && cycle == CYCLE_WIDTH'(t)) begin
        increment[t] <= setup_step;
        start_phase[t] <= phase_start(setup_step);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tone_phase[t] <= '0;
      end else if (solving && solver_done) begin
        tone_phase[t] <= start_phase[t];
      end else if (writing && beat == 2'd2 && cycle != '0) begin
        tone_phase[t] <= tone_phase[t] + {increment[t], 1'b0};
      end else if (window_first_next) begin
        tone_phase[t] <= start_phase[t];
      end else if (read_tag[DATA_STAGE-1]) begin
        tone_phase[t] <= tone_phase[t] + {increment[t], 1'b0};
      end
    end

    assign tone_index[t] = tone_phase[t][16:13];
  end

  // Gram entry of the pass's tone and the next one, from their phase difference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum <= '0;
    end else if (prologue && cycle == '0) begin
      pair_sum <= '0;
    end else if (prologue && read_tag[DATA_STAGE] && used[pass] && used[pass_next]) begin
      pair_sum <= pair_sum + 20'(cosine_of(tone_index[pass] - tone_index[pass_next]));
    end
  end

  // WRITE-BACK WORDS
  // After the solve the search writes each window reference word back less the tones' share
  // T = (sum of b * tone) >>> 15, one tone a cycle on the trees, so the lag periods read the
  // projected reference from the SRAM.
  logic [31:0]        weight [3];
  logic [2:0]         write_first;
  logic [2:0]         write_more;
  logic signed [15:0] write_i;
  logic signed [15:0] write_q;
  logic               write_new;      // write_i and write_q took a word last cycle
  logic [1:0]         write_count;    // projected words so far, up to three
  logic [31:0]        write_word;     // filtered, centred on the delay line's last word
  logic               write_valid;

  // The tones' share reaches 3 x 11585 when every b saturates, so the difference takes 19 bits.
  function automatic logic signed [15:0] saturate19(input logic signed [18:0] value);
    if (value > 19'sd32767) return 16'sd32767;
    if (value < -19'sd32768) return -16'sd32768;
    return 16'(value);
  endfunction

  // LOW-PASS
  // (a + c + 1) / 2 of the words either side, on I and Q. Its zero at 10.8 MHz takes the
  // down-converter's mixing image near 12.8 MHz, which on the lowest and highest channels outweighs
  // an open carrier's own feedback, 11 dB down. The write-back passes the projected reference
  // through it and the lag periods the feedback, one word a cycle, so K keeps its scale. Both share
  // the delay line and the adders.
  logic [31:0] line_last;
  logic [31:0] line_older;
  logic [31:0] line_newer;
  logic [31:0] line_filtered;
  logic        line_shift;
  logic signed [16:0] outer_i;
  logic signed [16:0] outer_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_last <= '0;
      line_older <= '0;
    end else if (line_shift) begin
      line_last <= line_newer;
      line_older <= line_last;
    end
  end

  assign outer_i = 17'(signed'(line_older[31:16])) + 17'(signed'(line_newer[31:16])) + 17'sd1;
  assign outer_q = 17'(signed'(line_older[15:0])) + 17'(signed'(line_newer[15:0])) + 17'sd1;
  assign line_filtered = {16'(outer_i >>> 1), 16'(outer_q >>> 1)};

  // OPERANDS
  // The trees form ref * conj(fb). Between the prologue and the lag periods the solver has them.
  logic        solver_issue;
  logic [31:0] solver_a;
  logic [31:0] solver_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_i <= '0;
      fb_q <= '0;
      ref_i[0] <= '0;
      ref_q[0] <= '0;
    end else if (solver_issue) begin
      {ref_i[0], ref_q[0]} <= solver_a;
      {fb_i, fb_q} <= solver_b;
    end else begin
      // A prologue pass puts the tone in the reference's place and the reference in fb's, so that
      // the trees return R = sum of ref * conj(tone) with its imaginary part the right way round.
      // The write-back puts the tone there and b, conjugated by its digits, in fb's place.
      {fb_i, fb_q} <= writing ? weight[beat] : prologue ? data_q[63:32] : edge_tag[DATA_STAGE] ? 32'd0 : line_filtered;
      if (prologue || writing) begin
        {ref_i[0], ref_q[0]} <= used[tone_select] ? tone_word(tone_index[tone_select]) : 32'd0;
      end else begin
        ref_i[0] <= data_q[63:48];
        ref_q[0] <= data_q[47:32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_conjugate <= 1'b0;
    end else begin
      fb_conjugate <= writing;
    end
  end

  // With two lags the second pairs each feedback word with the previous reference word.
  for (genvar k = 1; k < LAGS; k++) begin : g_ref_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ref_i[k] <= '0;
        ref_q[k] <= '0;
      end else begin
        ref_i[k] <= ref_i[k-1];
        ref_q[k] <= ref_q[k-1];
      end
    end
  end

  // PRODUCTS AND ACCUMULATORS
  // Each lag's real sum refI fbI + refQ fbQ and negated imaginary sum
  // refI fbQ - refQ fbI are formed as one carry-save tree each, from radix-4
  // Booth rows of the reference word over the digits of the feedback word, and
  // registered as two resolved words. The imaginary sum is kept negated, which
  // is the CORDIC's input without another adder. Each row's sign bit is
  // inverted, and the offsets that this costs sit in the first negate row.
  localparam int PRODUCT_WIDTH = 34;
  localparam int SUM_WIDTH = 33;  // two products of at most 2^30 each
  localparam int ENERGY_TERM_WIDTH = 32;  // i^2 + q^2 is at most 2^31
  localparam logic [PRODUCT_WIDTH-1:0] SIGN_OFFSETS = PRODUCT_WIDTH'((64'd1 << PRODUCT_WIDTH) - (64'h5555 << 18));

  function automatic logic [23:0] digits(input logic signed [SAMPLE_WIDTH-1:0] value, input logic negative);
    logic [16:0] bits;
    logic [23:0] code;
    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      code[3 * k + 2] = bits[2 * k + 2] ^ negative;
      code[3 * k + 1] = bits[2 * k + 1] ^ bits[2 * k];
      code[3 * k] = (bits[2 * k + 2] & !bits[2 * k + 1] & !bits[2 * k]) | (!bits[2 * k + 2] & bits[2 * k + 1] & bits[2 * k]);
    end
    return code;
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] row(
    input logic signed [SAMPLE_WIDTH-1:0] multiplicand,
    input logic [2:0]                     code,
    input int                             k
  );
    logic [17:0]              wide;
    logic [17:0]              selected;
    logic [PRODUCT_WIDTH-1:0] bits;
    wide = 18'(multiplicand);
    selected = ({18{code[1]}} & wide) | ({18{code[0]}} & {wide[16:0], 1'b0});
    selected = selected ^ {18{code[2]}};
    selected[17] = !selected[17];
    bits = '0;
    bits[2 * k +: 18] = selected;
    return bits;
  endfunction

  function automatic logic [2 * PRODUCT_WIDTH-1:0] compress(
    input logic [PRODUCT_WIDTH-1:0] first,
    input logic [PRODUCT_WIDTH-1:0] second,
    input logic [PRODUCT_WIDTH-1:0] third
  );
    logic [PRODUCT_WIDTH-1:0] carry;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {first ^ second ^ third, carry};
  endfunction

  // Returns a x digits(b) + c x digits(d) for two words and their digit codes, as a sum
  // word and a carry word whose total modulo 2^34 is the result.
  function automatic logic [2 * PRODUCT_WIDTH-1:0] dot(
    input logic signed [SAMPLE_WIDTH-1:0] first,
    input logic [23:0]                    first_code,
    input logic signed [SAMPLE_WIDTH-1:0] second,
    input logic [23:0]                    second_code
  );
    logic [PRODUCT_WIDTH-1:0] words [0:17];
    logic [PRODUCT_WIDTH-1:0] first_level [0:11];
    logic [PRODUCT_WIDTH-1:0] second_level [0:7];
    logic [PRODUCT_WIDTH-1:0] third_level [0:5];
    logic [PRODUCT_WIDTH-1:0] fourth_level [0:3];
    logic [PRODUCT_WIDTH-1:0] fifth_level [0:2];
    logic [PRODUCT_WIDTH-1:0] sum;
    logic [PRODUCT_WIDTH-1:0] carry;
    words[16] = SIGN_OFFSETS;
    words[17] = '0;
    for (int k = 0; k < 8; k++) begin
      words[k] = row(first, first_code[3 * k +: 3], k);
      words[8 + k] = row(second, second_code[3 * k +: 3], k);
      words[16][2 * k] = first_code[3 * k + 2];
      words[17][2 * k] = second_code[3 * k + 2];
    end
    for (int g = 0; g < 6; g++) begin
      {first_level[2 * g], first_level[2 * g + 1]} = compress(words[3 * g], words[3 * g + 1], words[3 * g + 2]);
    end
    for (int g = 0; g < 4; g++) begin
      {second_level[2 * g], second_level[2 * g + 1]} = compress(first_level[3 * g], first_level[3 * g + 1], first_level[3 * g + 2]);
    end
    {third_level[0], third_level[1]} = compress(second_level[0], second_level[1], second_level[2]);
    {third_level[2], third_level[3]} = compress(second_level[3], second_level[4], second_level[5]);
    third_level[4] = second_level[6];
    third_level[5] = second_level[7];
    {fourth_level[0], fourth_level[1]} = compress(third_level[0], third_level[1], third_level[2]);
    {fourth_level[2], fourth_level[3]} = compress(third_level[3], third_level[4], third_level[5]);
    {fifth_level[0], fifth_level[1]} = compress(fourth_level[0], fourth_level[1], fourth_level[2]);
    fifth_level[2] = fourth_level[3];
    {sum, carry} = compress(fifth_level[0], fifth_level[1], fifth_level[2]);
    return {sum, carry};
  endfunction

  logic signed [SAMPLE_WIDTH-1:0]  energy_i;
  logic signed [SAMPLE_WIDTH-1:0]  energy_q;
  logic [2 * PRODUCT_WIDTH-1:0]    energy_partial;
  logic [ENERGY_TERM_WIDTH-1:0]    energy_term;

  logic [23:0] fb_i_code;
  logic [23:0] fb_q_code;
  logic [23:0] fb_i_negated_code;

  assign fb_i_code = digits(fb_i, 1'b0);
  assign fb_q_code = digits(fb_q, fb_conjugate);
  assign fb_i_negated_code = digits(fb_i, 1'b1);

  // The trees and the final adders are one stage each, so the read data never meets a
  // carry chain in the cycle it arrives.
  logic                            solver_init;
  logic signed [15:0]              init_re;
  logic signed [15:0]              init_im;
  logic [3:0]                      solver_mode;
  logic                            solver_subtract;
  logic [2:0]                      op_valid;
  logic [3:0]                      op_mode [3];
  logic [2:0]                      op_subtract;
  logic signed [SUM_WIDTH-1:0]     first_re;
  logic signed [SUM_WIDTH-1:0]     first_im;
  logic signed [SUM_WIDTH-1:0]     scaled_re;
  logic signed [SUM_WIDTH-1:0]     scaled_im;
  logic signed [ACC_WIDTH-1:0]     step_re;
  logic signed [ACC_WIDTH-1:0]     step_im;

  for (genvar k = 0; k < LAGS; k++) begin : g_lag
    logic [2 * PRODUCT_WIDTH-1:0]    partial_re;
    logic [2 * PRODUCT_WIDTH-1:0]    partial_im;
    logic signed [SUM_WIDTH-1:0]     product_re;
    logic signed [SUM_WIDTH-1:0]     product_im;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_re <= '0;
        partial_im <= '0;
        product_re <= '0;
        product_im <= '0;
      end else begin
        partial_re <= dot(ref_i[k], fb_i_code, ref_q[k], fb_q_code);
        partial_im <= dot(ref_i[k], fb_q_code, ref_q[k], fb_i_negated_code);
        product_re <= SUM_WIDTH'(partial_re[2 * PRODUCT_WIDTH-1:PRODUCT_WIDTH] + partial_re[PRODUCT_WIDTH-1:0]);
        product_im <= SUM_WIDTH'(partial_im[2 * PRODUCT_WIDTH-1:PRODUCT_WIDTH] + partial_im[PRODUCT_WIDTH-1:0]);
      end
    end

    // The solver's operations share the accumulators' adders.
    // A subtracting step adds its inverted value and a carry in.
    logic signed [ACC_WIDTH-1:0] addend_re;
    logic signed [ACC_WIDTH-1:0] addend_im;
    logic                        addend_carry;

    always_comb begin
      addend_re = ACC_WIDTH'(product_re);
      addend_im = ACC_WIDTH'(product_im);
      if (!tag[PIPE-1][k] && !write_more[2]) begin
        addend_re = step_re;
        addend_im = step_im;
      end
    end

    assign addend_carry = op_subtract[2] & !tag[PIPE-1][k] & !write_more[2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_re[k] <= '0;
        acc_im[k] <= '0;
        energy_lag[k] <= '0;
      end else if (reading && cycle == '0) begin
        acc_re[k] <= '0;
        acc_im[k] <= '0;
        energy_lag[k] <= '0;
      end else if (solver_init) begin
        acc_re[k] <= ACC_WIDTH'(init_re);
        acc_im[k] <= ACC_WIDTH'(init_im);
      end else if (write_first[2]) begin
        acc_re[k] <= ACC_WIDTH'(product_re);
        acc_im[k] <= ACC_WIDTH'(product_im);
      end else if (tag[PIPE-1][k] || op_valid[2] || write_more[2]) begin
        acc_re[k] <= acc_re[k] + addend_re + ACC_WIDTH'(addend_carry);
        acc_im[k] <= acc_im[k] + addend_im + ACC_WIDTH'(addend_carry);
        if (tag[PIPE-1][k]) begin
          energy_lag[k] <= energy_lag[k] + ENERGY_WIDTH'(energy_term);
        end
      end
    end

    if (k == 0) begin : g_products
      assign first_re = product_re;
      assign first_im = product_im;
    end
  end

  // SOLVER OPERATIONS
  // A solver operation reaches the products three cycles after its issue. A vector operation
  // multiplies a complex word by a real one placed in fb's imaginary half, which returns the
  // components swapped.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= '0;
      op_subtract <= '0;
      for (int k = 0; k < 3; k++) begin
        op_mode[k] <= '0;
      end
    end else begin
      op_valid <= {op_valid[1:0], solver_issue};
      op_subtract <= {op_subtract[1:0], solver_subtract};
      op_mode[0] <= solver_mode;
      op_mode[1] <= op_mode[0];
      op_mode[2] <= op_mode[1];
    end
  end

  always_comb begin
    case (op_mode[2][2:0])
      3'd1: begin scaled_re = first_re >>> 14; scaled_im = first_im >>> 14; end
      3'd2: begin scaled_re = first_re >>> 11; scaled_im = first_im >>> 11; end
      3'd3: begin scaled_re = first_re >>> 13; scaled_im = first_im >>> 13; end
      3'd4: begin scaled_re = first_re; scaled_im = first_im; end
      default: begin scaled_re = first_re >>> 15; scaled_im = first_im >>> 15; end
    endcase
    step_re = ACC_WIDTH'(op_mode[2][3] ? scaled_im : scaled_re);
    step_im = ACC_WIDTH'(scaled_re);
    if (op_subtract[2]) begin
      step_re = ~step_re;
      step_im = ~step_im;
    end
  end

  function automatic logic signed [15:0] saturate16(input logic signed [ACC_WIDTH-1:0] value);
    if (value > 42'sd32767) return 16'sd32767;
    if (value < -42'sd32768) return -16'sd32768;
    return 16'(value);
  endfunction

  function automatic logic signed [15:0] window_word(input logic signed [ACC_WIDTH-1:0] value);
    logic signed [ACC_WIDTH-1:0] shifted;
    shifted = value >>> 20;
    if (shifted > 42'sd32767) return 16'sd32767;
    if (shifted < -42'sd32768) return -16'sd32768;
    return 16'(shifted);
  endfunction

  cll_search_solver u_solver (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (prologue & (cycle == CYCLE_WIDTH'(CORDIC_CYCLE))),
    .pass       (pass),
    .pair       (16'(pair_sum >>> 4)),
    .sum_re     (window_word(acc_re[0])),
    .sum_im     (window_word(acc_im[0])),
    .run        (solving & ~pipe_busy),
    .issue      (solver_issue),
    .operand_a  (solver_a),
    .operand_b  (solver_b),
    .init       (solver_init),
    .init_re    (init_re),
    .init_im    (init_im),
    .mode       (solver_mode),
    .subtract   (solver_subtract),
    .result_re  (saturate16(acc_re[0])),
    .result_im  (saturate16(acc_im[0])),
    .weight     (weight),
    .measured   (solver_measured),
    .done       (solver_done)
  );

  // NARROWBAND TEST
  // A reference that the neighbour tones nearly span would leave only noise once projected. When
  // the tones' single fits, sum |R|^2 * 256 / 7, take 4/7 of the window's energy, no tone is used
  // and the words go back filtered only. The prologue's last pass left that energy in the lag energy.
  logic narrowband;

  assign narrowband = {acc_re[0][33:0], 6'd0} >= energy_lag[0];

  // ENERGIES
  // One squared-magnitude tree takes the feedback word of every window read and the
  // reference word of every energy read.
  assign energy_i = energy_tag[PIPE-3] ? ref_i[0] : fb_i;
  assign energy_q = energy_tag[PIPE-3] ? ref_q[0] : fb_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_partial <= '0;
      energy_term <= '0;
    end else begin
      energy_partial <= dot(energy_i, digits(energy_i, 1'b0), energy_q, digits(energy_q, 1'b0));
      energy_term <= ENERGY_TERM_WIDTH'(energy_partial[2 * PRODUCT_WIDTH-1:PRODUCT_WIDTH] + energy_partial[PRODUCT_WIDTH-1:0]);
    end
  end

  // The energy reads take the projected words. Their 448 terms stay below 2^40.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_ref <= '0;
    end else if (start) begin
      energy_ref <= '0;
    end else if (energy_sum_tag[PIPE-1]) begin
      energy_ref <= energy_ref + ENERGY_WIDTH'(energy_term);
    end
  end

  // CORDIC HAND-OFF
  assign cordic_x = acc_re[cordic_index];
  assign cordic_y = acc_im[cordic_index];

  // LAG SNAPSHOTS
  // The score of a lag is worked out while the next lag period reads its window, so the
  // scaled sums and energies are copied when the CORDIC starts.
  function automatic logic [MAGNITUDE_WIDTH-1:0] magnitude(input logic signed [ACC_WIDTH-1:0] value);
    logic signed [ACC_WIDTH-SCORE_SHIFT-1:0] scaled;
    scaled = (ACC_WIDTH - SCORE_SHIFT)'(value >>> SCORE_SHIFT);
    return MAGNITUDE_WIDTH'(scaled[ACC_WIDTH-SCORE_SHIFT-1] ? -scaled : scaled);
  endfunction

  logic [MAGNITUDE_WIDTH-1:0]    snap_x [LAGS];
  logic [MAGNITUDE_WIDTH-1:0]    snap_y [LAGS];
  logic [SCALED_WIDTH-1:0]       snap_energy [LAGS];
  logic [PHASE_WIDTH-1:0]        snap_theta [LAGS];
  logic [31:0]                   snap_magnitude [LAGS];
  logic signed [LAG_WIDTH-1:0]   snap_base;
  logic                          snap_last;
  logic                          snap_take;

  assign snap_take = running & (cycle == CYCLE_WIDTH'(CORDIC_CYCLE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LAGS; k++) begin
        snap_x[k] <= '0;
        snap_y[k] <= '0;
        snap_energy[k] <= '0;
        snap_theta[k] <= '0;
        snap_magnitude[k] <= '0;
      end
      snap_base <= '0;
      snap_last <= 1'b0;
    end else begin
      if (snap_take) begin
        for (int k = 0; k < LAGS; k++) begin
          snap_x[k] <= magnitude(acc_re[k]);
          snap_y[k] <= magnitude(acc_im[k]);
          snap_energy[k] <= energy_lag[k][ENERGY_WIDTH-1:SCORE_SHIFT];
        end
        snap_base <= lag_base;
        snap_last <= last_period;
      end
      if (cordic_done) begin
        snap_theta[cordic_index] <= cordic_theta;
        snap_magnitude[cordic_index] <= cordic_magnitude;
      end
    end
  end

  // SCORE UNIT
  // One shift-and-add step per cycle, MSB first: S(j) = x^2 + y^2, the signs of
  // S(j) F(best) - S(best) F(j) and S(j) F(low) - S(low) F(j), and after the last lag
  // G F(best) for validity and (S(best) >> 2) F(low) - S(low) F(best) for the peak test.
  // The addend is selected a step ahead, so a step holds only the adder and the first
  // step of each product adds zero.
  typedef enum logic [3:0] {
    M_IDLE,
    M_SUM,
    M_SQUARE,
    M_PREPARE,
    M_COMPARE,
    M_TAKE,
    M_DECIDE,
    M_VALIDITY,
    M_CORRELATED,
    M_VERDICT
  } score_state_t;

  typedef enum logic [1:0] {
    K_BEST,
    K_LOW,
    K_CONTRAST
  } compare_kind_t;

  score_state_t                  score_state;
  compare_kind_t                 compare_kind;
  logic                          score_index;
  logic [4:0]                    step;
  logic signed [WORK_WIDTH-1:0]  work;
  logic signed [WORK_WIDTH-1:0]  work_next;
  logic signed [SQUARE_WIDTH+1:0] operand;
  logic signed [SQUARE_WIDTH+1:0] selected;
  logic signed [SQUARE_WIDTH+1:0] addend;  // selected a cycle ahead
  logic [SQUARE_WIDTH-1:0]       square;
  logic [MAGNITUDE_WIDTH-1:0]    lag_x;
  logic [MAGNITUDE_WIDTH-1:0]    lag_y;
  logic [SCALED_WIDTH-1:0]       lag_energy;
  logic signed [LAG_WIDTH-1:0]   lag_index;
  logic                          best_valid;
  logic [SQUARE_WIDTH-1:0]       best_square;
  logic [SCALED_WIDTH-1:0]       best_energy;
  logic [PHASE_WIDTH-1:0]        best_theta;
  logic signed [LAG_WIDTH-1:0]   best_lag;
  logic [SQUARE_WIDTH-1:0]       low_square;  // lowest score so far
  logic [SCALED_WIDTH-1:0]       low_energy;
  logic [PHASE_WIDTH-1:0]        zero_theta;  // angle at the stored lag
  logic                          correlated;
  logic                          distinct;
  logic [MAGNITUDE_WIDTH-1:0]    multiplier_a;
  logic [MAGNITUDE_WIDTH-1:0]    multiplier_b;
  logic signed [SQUARE_WIDTH+1:0] term_a;
  logic signed [SQUARE_WIDTH+1:0] term_b;
  logic [SCALED_WIDTH-1:0]       scaled_ref;
  logic [SQUARE_WIDTH-1:0]       minuend;
  logic [SQUARE_WIDTH-1:0]       subtrahend;
  logic signed [SQUARE_WIDTH+1:0] difference;
  logic signed [SQUARE_WIDTH+1:0] negated;

  assign lag_x = snap_x[score_index];
  assign lag_y = snap_y[score_index];
  assign lag_energy = snap_energy[score_index];
  assign lag_index = snap_base + LAG_WIDTH'(score_index);
  assign scaled_ref = energy_ref[ENERGY_WIDTH-1:SCORE_SHIFT];

  always_comb begin
    case ({multiplier_a[MAGNITUDE_WIDTH-1], multiplier_b[MAGNITUDE_WIDTH-1]})
      2'b10:   selected = term_a;
      2'b01:   selected = term_b;
      2'b11:   selected = operand;
      default: selected = '0;
    endcase
  end

  // One subtractor and one negator serve the three comparisons.
  assign minuend = (score_state == M_CORRELATED) ? best_square >> CONTRAST_SHIFT : square;
  assign subtrahend = (score_state == M_PREPARE) ? best_square : low_square;
  assign difference = (SQUARE_WIDTH + 2)'(minuend) - (SQUARE_WIDTH + 2)'(subtrahend);
  assign negated = -(SQUARE_WIDTH + 2)'(subtrahend);

  assign work_next = (work <<< 1) + WORK_WIDTH'(addend);
  assign distinct = best_valid & (work > 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_state <= M_IDLE;
      compare_kind <= K_BEST;
      score_index <= 1'b0;
      step <= '0;
      work <= '0;
      operand <= '0;
      addend <= '0;
      multiplier_a <= '0;
      multiplier_b <= '0;
      term_a <= '0;
      term_b <= '0;
      square <= '0;
      best_valid <= 1'b0;
      best_square <= '0;
      best_energy <= '0;
      best_theta <= '0;
      best_magnitude <= '0;
      best_lag <= LAG_FIRST;
      low_square <= '0;
      low_energy <= '0;
      zero_theta <= '0;
      correlated <= 1'b0;
      search_done <= 1'b0;
      search_valid <= 1'b0;
      search_theta <= '0;
      search_lag <= '0;
      search_lag_kept <= 1'b0;
    end else if (!search_run) begin
      score_state <= M_IDLE;
      search_done <= 1'b0;
    end else begin
      addend <= '0;
      case (score_state)
        M_IDLE: begin
          if (start) begin
            best_valid <= 1'b0;
            best_theta <= '0;
            best_magnitude <= '0;
            best_lag <= LAG_FIRST;
            zero_theta <= '0;
          end
          if (snap_take) begin
            score_index <= 1'b0;
            score_state <= M_SUM;
          end
        end
        M_SUM: begin
          multiplier_a <= lag_x;
          multiplier_b <= lag_y;
          term_a <= (SQUARE_WIDTH + 2)'(lag_x);
          term_b <= (SQUARE_WIDTH + 2)'(lag_y);
          operand <= (SQUARE_WIDTH + 2)'(lag_x) + (SQUARE_WIDTH + 2)'(lag_y);
          work <= '0;
          step <= 5'(MAGNITUDE_WIDTH);
          score_state <= M_SQUARE;
        end
        M_SQUARE: begin
          work <= work_next;
          addend <= selected;
          multiplier_a <= multiplier_a << 1;
          multiplier_b <= multiplier_b << 1;
          step <= step - 5'd1;
          if (step == '0) begin
            square <= SQUARE_WIDTH'(work_next);
            score_state <= M_PREPARE;
          end
        end
        // The first lag with energy is taken without a product, and a lag without energy never wins.
        M_PREPARE: begin
          multiplier_a <= {best_energy, 1'b0};
          multiplier_b <= {lag_energy, 1'b0};
          term_a <= (SQUARE_WIDTH + 2)'(square);
          term_b <= negated;
          operand <= difference;
          work <= '0;
          step <= 5'(SCALED_WIDTH);
          compare_kind <= K_BEST;
          if (lag_index == '0) begin
            zero_theta <= snap_theta[score_index];
          end
          if (lag_energy == '0) begin
            score_state <= M_DECIDE;
          end else if (!best_valid) begin
            best_valid <= 1'b1;
            best_square <= square;
            best_energy <= lag_energy;
            best_theta <= snap_theta[score_index];
            best_magnitude <= snap_magnitude[score_index];
            best_lag <= lag_index;
            low_square <= square;
            low_energy <= lag_energy;
            score_state <= M_DECIDE;
          end else begin
            score_state <= M_COMPARE;
          end
        end
        M_COMPARE: begin
          work <= work_next;
          addend <= selected;
          multiplier_a <= multiplier_a << 1;
          multiplier_b <= multiplier_b << 1;
          step <= step - 5'd1;
          if (step == '0 && compare_kind == K_CONTRAST) begin
            score_state <= M_VERDICT;
          end else if (step == '0) begin
            score_state <= M_TAKE;
          end
        end
        // Strictly greater or less, so the earlier lag keeps a tie. A new best can't be the lowest.
        M_TAKE: begin
          if (compare_kind == K_BEST && work > 0) begin
            best_square <= square;
            best_energy <= lag_energy;
            best_theta <= snap_theta[score_index];
            best_magnitude <= snap_magnitude[score_index];
            best_lag <= lag_index;
            score_state <= M_DECIDE;
          end else if (compare_kind == K_BEST) begin
            multiplier_a <= {low_energy, 1'b0};
            multiplier_b <= {lag_energy, 1'b0};
            term_a <= (SQUARE_WIDTH + 2)'(square);
            term_b <= negated;
            operand <= difference;
            work <= '0;
            step <= 5'(SCALED_WIDTH);
            compare_kind <= K_LOW;
            score_state <= M_COMPARE;
          end else begin
            if (work < 0) begin
              low_square <= square;
              low_energy <= lag_energy;
            end
            score_state <= M_DECIDE;
          end
        end
        M_DECIDE: begin
          multiplier_a <= {best_energy, 1'b0};
          multiplier_b <= '0;
          term_a <= (SQUARE_WIDTH + 2)'(scaled_ref);
          work <= '0;
          step <= 5'(SCALED_WIDTH);
          if (LAGS > 1 && !score_index) begin
            score_index <= 1'b1;
            score_state <= M_SUM;
          end else if (snap_last) begin
            score_state <= M_VALIDITY;
          end else begin
            score_state <= M_IDLE;
          end
        end
        M_VALIDITY: begin
          work <= work_next;
          addend <= selected;
          multiplier_a <= multiplier_a << 1;
          multiplier_b <= multiplier_b << 1;
          step <= step - 5'd1;
          if (step == '0) begin
            score_state <= M_CORRELATED;
          end
        end
        M_CORRELATED: begin
          correlated <= ((SQUARE_WIDTH + CORRELATION_SHIFT)'(best_square) << CORRELATION_SHIFT)
                        >= (SQUARE_WIDTH + CORRELATION_SHIFT)'(work[VALIDITY_WIDTH-1:0]);
          multiplier_a <= {low_energy, 1'b0};
          multiplier_b <= {best_energy, 1'b0};
          term_a <= (SQUARE_WIDTH + 2)'(best_square >> CONTRAST_SHIFT);
          term_b <= negated;
          operand <= difference;
          work <= '0;
          step <= 5'(SCALED_WIDTH);
          compare_kind <= K_CONTRAST;
          score_state <= M_COMPARE;
        end
        // Without a distinct peak the stored lag stays, with the angle measured there.
        default: begin
          search_done <= 1'b1;
          search_valid <= best_valid & (energy_ref[ENERGY_WIDTH-1:16] >= 24'(energy_min)) & correlated;
          search_theta <= (distinct || !best_valid) ? best_theta : zero_theta;
          search_lag <= (distinct || !best_valid) ? best_lag : '0;
          search_lag_kept <= best_valid & !distinct;
          score_state <= M_IDLE;
        end
      endcase
    end
  end

  // GAIN ESTIMATE
  // The best lag is final once the last lag has been decided, so the estimate runs
  // beside the validity and peak tests.
  assign estimate_start = search_run & (score_state == M_DECIDE) & !(LAGS > 1 && !score_index) & snap_last;
  assign scaled_reference = scaled_ref;

  // WRITE-BACK
  // The three products of word n reach the accumulators three to five cycles after its first
  // tone's issue, and its reference word the data register six cycles after it (the read is issued
  // on the second beat). Words 31 to 480 are projected, and each window word goes back through the
  // low-pass once its next word is projected, on a third beat, between the reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_first <= '0;
      write_more <= '0;
      write_i <= '0;
      write_q <= '0;
      write_new <= 1'b0;
      write_count <= '0;
      write_word <= '0;
      write_valid <= 1'b0;
      srch_wr <= '0;
    end else begin
      write_first <= {write_first[1:0], writing & (beat == 2'd0)};
      write_more <= {write_more[1:0], writing & (beat != 2'd0)};
      write_new <= 1'b0;
      if (start) begin
        write_count <= '0;
        write_valid <= 1'b0;
      end else if (read_tag[DATA_STAGE] && (writing || drain != '0)) begin
        write_i <= saturate19(19'(signed'(data_q[63:48])) - 19'(acc_re[0] >>> 15));
        write_q <= saturate19(19'(signed'(data_q[47:32])) + 19'(acc_im[0] >>> 15));
        write_new <= 1'b1;
        if (write_count != 2'd3) begin
          write_count <= write_count + 2'd1;
        end
      end
      if (write_new) begin
        write_word <= line_filtered;
        write_valid <= (write_count == 2'd3);
      end
      for (int c = 0; c < CARRIERS; c++) begin
        srch_wr[c] <= write_valid & (writing || drain != '0) & (beat == 2'd2) & (carrier == 2'(c));
      end
    end
  end

  assign srch_wdata = write_word;

  // The delay line takes each projected word as the next one arrives, and each feedback word in the
  // lag periods.
  assign line_newer = running ? data_q[31:0] : {write_i, write_q};
  assign line_shift = running | (read_tag[DATA_STAGE] & (writing | (drain != '0)));

  // SEQUENCE
  logic [1:0]  other_carrier [3];
  logic        tree_busy;

  for (genvar t = 0; t < 3; t++) begin : g_other
    assign other_carrier[t] = (2'(t) >= search_carrier) ? 2'(t + 1) : 2'(t);
  end

  assign last_period = (lag_base == LAG_LAST_BASE);
  assign write_read = writing & (beat == 2'd1);
  // Solver and write-back operations still in the trees after a cancel keep the engine busy.
  assign tree_busy = (op_valid != '0) | (write_first != '0) | (write_more != '0);
  assign search_active = running | prologue | solving | writing | (drain != '0) | pipe_busy | tree_busy
                         | (score_state != M_IDLE);
  assign start = search_run & ~running & ~prologue & ~solving & ~writing & (drain == '0) & ~search_done & ~pipe_busy
                 & ~tree_busy & (score_state == M_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      prologue <= 1'b0;
      solving <= 1'b0;
      writing <= 1'b0;
      beat <= '0;
      drain <= '0;
      pass <= '0;
      carrier <= 2'd0;
      used <= '0;
      cycle <= '0;
      lag_base <= LAG_FIRST;
      energy_address <= SRAM_ADDR_WIDTH'(TERM_FIRST);
      cordic_start <= 1'b0;
      cordic_index <= 1'b0;
    end else begin
      cordic_start <= 1'b0;
      if (!search_run) begin
        running <= 1'b0;
        prologue <= 1'b0;
        solving <= 1'b0;
        writing <= 1'b0;
        drain <= '0;
      end else if (start) begin
        prologue <= 1'b1;
        pass <= '0;
        carrier <= search_carrier;
        for (int t = 0; t < 3; t++) begin
          used[t] <= search_cancel[search_carrier] & search_cancel[other_carrier[t]];
        end
        cycle <= '0;
      end else if (prologue) begin
        cycle <= cycle + CYCLE_WIDTH'(1);
        if (cycle == CYCLE_WIDTH'(LAG_PERIOD - 1)) begin
          cycle <= '0;
          pass <= pass_next;
          if (pass == 2'd2) begin
            prologue <= 1'b0;
            solving <= 1'b1;
          end
        end
      end else if (solving) begin
        if (solver_measured && narrowband) begin
          used <= '0;
        end
        if (solver_done) begin
          solving <= 1'b0;
          writing <= 1'b1;
          cycle <= '0;
          energy_address <= SRAM_ADDR_WIDTH'(TERM_FIRST);
          beat <= '0;
        end
      end else if (writing || drain != '0) begin
        beat <= (beat == 2'd2) ? 2'd0 : beat + 2'd1;
        if (beat == 2'd2) begin
          cycle <= cycle + CYCLE_WIDTH'(1);
        end
        if (write_valid && beat == 2'd2) begin
          energy_address <= energy_address + SRAM_ADDR_WIDTH'(1);
        end
        if (writing && beat == 2'd2 && cycle == CYCLE_WIDTH'(TERMS + 1)) begin
          writing <= 1'b0;
          drain <= 4'd9;
        end
        if (drain != '0) drain <= drain - 4'd1;
        if (drain == 4'd1) begin
          running <= 1'b1;
          cycle <= '0;
          lag_base <= LAG_FIRST;
          energy_address <= SRAM_ADDR_WIDTH'(TERM_FIRST);
        end
      end else if (running) begin
        cycle <= cycle + CYCLE_WIDTH'(1);

        if (energy_issue) begin
          energy_address <= energy_address + SRAM_ADDR_WIDTH'(1);
        end

        if (cycle == CYCLE_WIDTH'(CORDIC_CYCLE)) begin
          cordic_start <= 1'b1;
          cordic_index <= 1'b0;
        end

        if (cordic_done && LAGS > 1 && !cordic_index) begin
          cordic_index <= 1'b1;
          cordic_start <= 1'b1;
        end

        if (cycle == CYCLE_WIDTH'(LAG_PERIOD - 1)) begin
          cycle <= '0;
          lag_base <= lag_base + LAG_WIDTH'(LAGS);
          if (last_period) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

endmodule
