// Lag search correlating captured reference against captured feedback.
module cll_search
  import cll_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                search_run,
  input  logic [1:0]                          search_carrier,
  output logic                                search_active,
  output logic                                search_done,
  output logic [PHASE_WIDTH-1:0]              search_theta,
  output logic [LAG_WIDTH-1:0]                search_lag,

  output logic [CARRIERS-1:0]                 srch_rd,
  output logic [SRAM_ADDR_WIDTH-1:0]          srch_ref_addr,
  output logic [SRAM_ADDR_WIDTH-1:0]          srch_fb_addr,
  input  logic [SEARCH_DATA_WIDTH-1:0]        srch_data [CARRIERS],

  output logic                                cordic_start,
  output logic signed [ACC_WIDTH-1:0]         cordic_x,
  output logic signed [ACC_WIDTH-1:0]         cordic_y,
  input  logic                                cordic_done,
  input  logic [31:0]                         cordic_magnitude,
  input  logic [PHASE_WIDTH-1:0]              cordic_theta
);

  localparam int LAGS = SEARCH_LAGS;
  localparam int TERMS = TERM_LAST - TERM_FIRST + 1;
  localparam int READS = TERMS + LAGS - 1;
  localparam int PIPE = 6;  // output register, three carrier edges, data mux, products
  localparam int CORDIC_CYCLE = READS + PIPE + 1;
  localparam int CYCLE_WIDTH = LAG_PERIOD_WIDTH;
  localparam logic signed [LAG_WIDTH-1:0] LAG_FIRST = -LAG_WIDTH'(LAG_COUNT / 2);
  localparam logic signed [LAG_WIDTH-1:0] LAG_LAST_BASE = LAG_WIDTH'(LAG_COUNT / 2 - LAGS);

  logic                          running;
  logic [1:0]                    carrier;
  logic [CYCLE_WIDTH-1:0]        cycle;
  logic signed [LAG_WIDTH-1:0]   lag_base;
  logic                          issue;
  logic [LAGS-1:0]               term_valid;
  logic [LAGS-1:0]               tag [PIPE];
  logic                          pipe_busy;
  logic [SEARCH_DATA_WIDTH-1:0]  data_q;
  logic signed [SAMPLE_WIDTH-1:0] fb_i;
  logic signed [SAMPLE_WIDTH-1:0] fb_q;
  logic signed [SAMPLE_WIDTH-1:0] ref_i [LAGS];
  logic signed [SAMPLE_WIDTH-1:0] ref_q [LAGS];
  logic signed [ACC_WIDTH-1:0]   acc_re [LAGS];
  logic signed [ACC_WIDTH-1:0]   acc_im [LAGS];
  logic                          cordic_index;  // one or two lags
  logic                          best_valid;
  logic [31:0]                   best_magnitude;
  logic signed [LAG_WIDTH-1:0]   current_lag;

  // READ ADDRESSES
  assign issue = running & (cycle < CYCLE_WIDTH'(READS));

  assign term_valid[0] = issue & (cycle <= CYCLE_WIDTH'(TERMS - 1));

  for (genvar k = 1; k < LAGS; k++) begin : g_term
    assign term_valid[k] = issue & (cycle >= CYCLE_WIDTH'(k)) & (cycle <= CYCLE_WIDTH'(TERMS - 1 + k));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srch_rd <= '0;
      srch_ref_addr <= '0;
      srch_fb_addr <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        srch_rd[c] <= issue & (carrier == 2'(c));
      end
      srch_ref_addr <= SRAM_ADDR_WIDTH'(TERM_FIRST) + SRAM_ADDR_WIDTH'(cycle);
      srch_fb_addr <= SRAM_ADDR_WIDTH'(TERM_FIRST) + SRAM_ADDR_WIDTH'(cycle) + SRAM_ADDR_WIDTH'(lag_base);
    end
  end

  // TERM TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < PIPE; s++) begin
        tag[s] <= '0;
      end
    end else begin
      tag[0] <= term_valid;
      for (int s = 1; s < PIPE; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  always_comb begin
    pipe_busy = 1'b0;
    for (int s = 0; s < PIPE; s++) begin
      pipe_busy = pipe_busy | (|tag[s]);
    end
  end

  assign search_active = running | pipe_busy;

  // DATA MUX
  // The 64-bit read data from four carriers is registered here before any arithmetic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= srch_data[carrier];
    end
  end

  assign fb_i = data_q[31:16];
  assign fb_q = data_q[15:0];
  assign ref_i[0] = data_q[63:48];
  assign ref_q[0] = data_q[47:32];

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

  // Returns a x digits(b) + c x digits(d) for two words and their digit codes.
  function automatic logic signed [PRODUCT_WIDTH-1:0] dot(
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
    return sum + carry;
  endfunction

  logic [23:0] fb_i_code;
  logic [23:0] fb_q_code;
  logic [23:0] fb_i_negated_code;

  assign fb_i_code = digits(fb_i, 1'b0);
  assign fb_q_code = digits(fb_q, 1'b0);
  assign fb_i_negated_code = digits(fb_i, 1'b1);

  for (genvar k = 0; k < LAGS; k++) begin : g_lag
    logic signed [PRODUCT_WIDTH-1:0] product_re;
    logic signed [PRODUCT_WIDTH-1:0] product_im;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_re <= '0;
        product_im <= '0;
      end else begin
        product_re <= dot(ref_i[k], fb_i_code, ref_q[k], fb_q_code);
        product_im <= dot(ref_i[k], fb_q_code, ref_q[k], fb_i_negated_code);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_re[k] <= '0;
        acc_im[k] <= '0;
      end else if (running && cycle == '0) begin
        acc_re[k] <= '0;
        acc_im[k] <= '0;
      end else if (tag[PIPE-1][k]) begin
        acc_re[k] <= acc_re[k] + ACC_WIDTH'(product_re);
        acc_im[k] <= acc_im[k] + ACC_WIDTH'(product_im);
      end
    end
  end

  // CORDIC HAND-OFF
  assign cordic_x = acc_re[cordic_index];
  assign cordic_y = acc_im[cordic_index];
  assign current_lag = lag_base + LAG_WIDTH'(cordic_index);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      carrier <= 2'd0;
      cycle <= '0;
      lag_base <= LAG_FIRST;
      cordic_start <= 1'b0;
      cordic_index <= 1'b0;
      best_valid <= 1'b0;
      best_magnitude <= '0;
      search_theta <= '0;
      search_lag <= '0;
      search_done <= 1'b0;
    end else begin
      cordic_start <= 1'b0;
      if (!search_run) begin
        running <= 1'b0;
        search_done <= 1'b0;
      end else if (!running && !search_done && !pipe_busy) begin
        running <= 1'b1;
        carrier <= search_carrier;
        cycle <= '0;
        lag_base <= LAG_FIRST;
        best_valid <= 1'b0;
      end else if (running) begin
        cycle <= cycle + CYCLE_WIDTH'(1);

        if (cycle == CYCLE_WIDTH'(CORDIC_CYCLE)) begin
          cordic_start <= 1'b1;
          cordic_index <= 1'b0;
        end

        // Lags are scored in ascending order and only a larger magnitude replaces the
        // best, so the lower lag wins a tie.
        if (cordic_done) begin
          if (!best_valid || cordic_magnitude > best_magnitude) begin
            best_valid <= 1'b1;
            best_magnitude <= cordic_magnitude;
            search_theta <= cordic_theta;
            search_lag <= current_lag;
          end
          if (LAGS > 1 && !cordic_index) begin
            cordic_index <= 1'b1;
            cordic_start <= 1'b1;
          end
        end

        if (cycle == CYCLE_WIDTH'(LAG_PERIOD - 1)) begin
          lag_base <= lag_base + LAG_WIDTH'(LAGS);
          if (lag_base == LAG_LAST_BASE) begin
            running <= 1'b0;
            search_done <= 1'b1;
          end
        end
      end
    end
  end

endmodule
