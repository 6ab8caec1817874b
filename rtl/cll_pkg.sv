// Shared sizes and constants of the linearizer top.
package cll_pkg;

  // SEARCH SIZING
  localparam int SEARCH_LAGS = 1;  // lags scored in parallel; the search is built for 1
  localparam int LAG_COUNT = 64;
  localparam int LAG_PERIOD = 464;  // clk_half cycles per lag step and per prologue pass
  localparam int LAG_PERIOD_WIDTH = 9;
  localparam int TERM_FIRST = 32;
  localparam int TERM_LAST = 479;

  // WIDTHS
  localparam int CARRIERS = 4;
  localparam int IQ_WIDTH = 32;
  localparam int SAMPLE_WIDTH = 16;
  localparam int ADC_WIDTH = 12;
  localparam int DAC_WIDTH = 14;
  localparam int TX_WIDTH = 16;
  localparam int CFG_ADDR_WIDTH = 12;
  localparam int CFG_DATA_WIDTH = 32;
  localparam int CHANNEL_WIDTH = 9;
  localparam int SRAM_ADDR_WIDTH = 9;
  localparam int SEARCH_DATA_WIDTH = 64;
  localparam int ACC_WIDTH = 42;
  localparam int PHASE_WIDTH = 16;
  localparam int LAG_WIDTH = 6;
  localparam int GAIN_WIDTH = 10;
  localparam int COUNTER_WIDTH = 16;

  // CONSTANTS
  localparam logic [31:0] BLOCK_ID = 32'h434C_4C01;
  localparam logic [31:0] CHAN_STEP_RESET = 32'd621378;  // 25 kHz at 172.8 MHz
  localparam int SETTLE_CYCLES = 64;  // clk_qtr cycles in open loop before capture
  localparam logic [15:0] ENERGY_MIN_RESET = 16'd128;  // reference energy 2^23
  localparam logic [15:0] RETRY_CYCLES_RESET = 16'd2048;  // clk_qtr cycles

endpackage
