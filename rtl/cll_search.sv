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
  // The imaginary sum is kept negated, which is the CORDIC's input without another adder.
  for (genvar k = 0; k < LAGS; k++) begin : g_lag
    logic signed [31:0] product_ii;
    logic signed [31:0] product_qq;
    logic signed [31:0] product_iq;
    logic signed [31:0] product_qi;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_ii <= '0;
        product_qq <= '0;
        product_iq <= '0;
        product_qi <= '0;
      end else begin
        product_ii <= ref_i[k] * fb_i;
        product_qq <= ref_q[k] * fb_q;
        product_iq <= ref_i[k] * fb_q;
        product_qi <= ref_q[k] * fb_i;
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
        acc_re[k] <= acc_re[k] + ACC_WIDTH'(product_ii) + ACC_WIDTH'(product_qq);
        acc_im[k] <= acc_im[k] + ACC_WIDTH'(product_iq) - ACC_WIDTH'(product_qi);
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
