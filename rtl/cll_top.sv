// Top level of the four-carrier Cartesian-loop transmit linearizer.
module cll_top
  import cll_pkg::*;
(
  input  logic                      clk_dsp,
  input  logic                      clk_bb,
  input  logic                      clk_cfg,
  input  logic                      rst_dsp_n,
  input  logic                      rst_bb_n,
  input  logic                      rst_cfg_n,

  input  logic                      bb_valid,
  input  logic [IQ_WIDTH-1:0]       bb_iq,
  input  logic [1:0]                bb_carrier,
  output logic                      bb_ready,

  input  logic [ADC_WIDTH-1:0]      adc_data,
  output logic [DAC_WIDTH-1:0]      dac_data,
  output logic                      adc_phase,

  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0] cfg_wdata,
  output logic                      cfg_ack,
  output logic [CFG_DATA_WIDTH-1:0] cfg_rdata,
  output logic                      cfg_irq,

  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  // CLOCKS AND RESETS
  logic                       dsp_clock;
  logic                       half_clock;
  logic                       qtr_clock;
  logic                       bb_clock;
  logic                       cfg_clock;
  logic [1:0]                 divider_phase;
  logic                       rst_divider_n;
  logic                       rst_sync_dsp_n;
  logic                       rst_control_n;
  logic                       table_run;
  logic                       rst_sync_bb_n;
  logic                       rst_sync_cfg_n;
  logic [CARRIERS-1:0]        carrier_rst_n;

  // MODEM PATH
  logic [CARRIERS-1:0]        ref_valid;
  logic [IQ_WIDTH-1:0]        ref_iq;
  logic [CARRIERS-1:0]        underflow_clear;
  logic [CARRIERS-1:0]        stall_clear;
  logic [COUNTER_WIDTH-1:0]   underflow_count [CARRIERS];
  logic [COUNTER_WIDTH-1:0]   stall_count [CARRIERS];
  logic                       underflow_event;
  logic                       stall_event;

  // CONTROL PATH
  logic                       bus_valid;
  logic                       bus_write;
  logic [CFG_ADDR_WIDTH-1:0]  bus_addr;
  logic [CFG_DATA_WIDTH-1:0]  bus_wdata;
  logic                       bus_done;
  logic [CFG_DATA_WIDTH-1:0]  bus_rdata;
  logic                       irq;
  logic                       fb_invert;
  logic [31:0]                chan_base;
  logic [31:0]                chan_step;
  logic [7:0]                 loop_shifts;
  logic [CARRIERS-1:0]        reg_wr;
  logic [3:0]                 reg_addr;
  logic [31:0]                reg_wdata;
  logic [PHASE_WIDTH-1:0]     shadow_phase [CARRIERS];
  logic [15:0]                shadow_model [CARRIERS];
  logic [CARRIERS-1:0]        open_loop;
  logic [CARRIERS-1:0]        cancel_on;
  logic [31:0]                fcw_tx [CARRIERS];
  logic [GAIN_WIDTH-1:0]      shadow_gain [CARRIERS];
  logic [LAG_WIDTH-1:0]       shadow_cap_lag [CARRIERS];

  // SEQUENCER
  logic [CARRIERS-1:0]        switch_start;
  logic [CHANNEL_WIDTH-1:0]   switch_channel;
  logic [CARRIERS-1:0]        switch_hold;
  logic [CARRIERS-1:0]        switch_busy;
  logic [CARRIERS-1:0]        switch_done;
  logic [CHANNEL_WIDTH-1:0]   seq_channel [CARRIERS];
  logic [3:0]                 seq_state [CARRIERS];
  logic                       queue_pending;
  logic [PHASE_WIDTH-1:0]     result_theta [CARRIERS];
  logic [LAG_WIDTH-1:0]       result_lag [CARRIERS];
  logic [CARRIERS-1:0]        result_valid;
  logic [CARRIERS-1:0]        result_kept;
  logic [15:0]                retrain_cycles;
  logic                       seq_cfg_claim;
  logic                       seq_cfg_write;
  logic [1:0]                 seq_cfg_carrier;
  logic [3:0]                 seq_cfg_address;
  logic [31:0]                seq_cfg_data;
  logic [CARRIERS-1:0]        cap_start;
  logic [CARRIERS-1:0]        cap_done;

  // CHANNEL TABLE
  logic                       seq_table_request;
  logic                       seq_table_write;
  logic [CHANNEL_WIDTH-1:0]   seq_table_address;
  logic [31:0]                seq_table_write_data;
  logic                       seq_table_done;
  logic                       host_table_request;
  logic                       host_table_write;
  logic [CHANNEL_WIDTH-1:0]   host_table_address;
  logic [31:0]                host_table_write_data;
  logic                       host_table_grant;
  logic                       host_table_done;
  logic [31:0]                table_read_data;
  logic                       sram_enable;
  logic                       sram_write;
  logic                       sram_read;
  logic [CHANNEL_WIDTH-1:0]   sram_address;
  logic [31:0]                sram_write_data;
  logic [31:0]                sram_read_data;

  // SEARCH
  logic                       search_run;
  logic [1:0]                 search_carrier;
  logic                       search_active;
  logic                       search_done;
  logic                       search_valid;
  logic [15:0]                energy_min;
  logic [15:0]                retry_cycles;
  logic [CARRIERS-1:0]        train_failed;
  logic                       train_fail_event;
  logic [PHASE_WIDTH-1:0]     search_theta;
  logic [LAG_WIDTH-1:0]       search_lag;
  logic                       search_lag_kept;
  logic [CARRIERS-1:0]        srch_rd;
  logic [CARRIERS-1:0]        srch_wr;
  logic [31:0]                srch_wdata;
  logic [SRAM_ADDR_WIDTH-1:0] srch_ref_addr;
  logic [SRAM_ADDR_WIDTH-1:0] srch_fb_addr;
  logic [SEARCH_DATA_WIDTH-1:0] srch_data [CARRIERS];
  logic                       cordic_start;
  logic signed [ACC_WIDTH-1:0] cordic_x;
  logic signed [ACC_WIDTH-1:0] cordic_y;
  logic                       cordic_done;
  logic [PHASE_WIDTH-1:0]     cordic_theta;
  logic [31:0]                cordic_magnitude;
  logic                       estimate_start;
  logic [31:0]                best_magnitude;
  logic [27:0]                scaled_reference;
  logic                       estimate_ready;
  logic [GAIN_WIDTH-1:0]      model_gain;

  // CONVERTERS
  logic [ADC_WIDTH-1:0]       fb_data;
  logic [TX_WIDTH-1:0]        tx_data [CARRIERS];
  logic                       sum_clip;
  logic [7:0]                 car_status [CARRIERS];

  // NEIGHBOUR CANCELLATION
  logic [15:0]                cancel_out [CARRIERS];
  logic [15:0]                cancel_in;
  logic                       cancel_en;

  // SCAN CHAINS
  logic [3:0]                 chain [CARRIERS+1];

  // CLOCK GENERATOR
  cll_clkgen u_clkgen (
    .clk_dsp_root (clk_dsp),
    .test_mode    (test_mode),
    .rst_divider_n (rst_divider_n),
    .rst_n        (rst_sync_dsp_n),
    .clk_dsp      (dsp_clock),
    .clk_half     (half_clock),
    .clk_qtr      (qtr_clock),
    .phase        (divider_phase),
    .adc_phase    (adc_phase)
  );

  // RESET GENERATOR
  cll_rstgen u_rstgen (
    .clk_dsp       (dsp_clock),
    .clk_qtr       (qtr_clock),
    .clk_bb        (bb_clock),
    .clk_cfg       (cfg_clock),
    .test_mode     (test_mode),
    .rst_dsp_pin_n (rst_dsp_n),
    .rst_bb_pin_n  (rst_bb_n),
    .rst_cfg_pin_n (rst_cfg_n),
    .phase         (divider_phase),
    .rst_divider_n (rst_divider_n),
    .rst_dsp_n     (rst_sync_dsp_n),
    .rst_control_n (rst_control_n),
    .table_run     (table_run),
    .rst_bb_n      (rst_sync_bb_n),
    .rst_cfg_n     (rst_sync_cfg_n)
  );

  // MODEM INTERFACE
  cll_modem_if u_modem_if (
    .clk_bb_pin      (clk_bb),
    .clk_dsp         (dsp_clock),
    .clk_qtr         (qtr_clock),
    .test_mode       (test_mode),
    .rst_bb_n        (rst_sync_bb_n),
    .rst_dsp_n       (rst_sync_dsp_n),
    .rst_control_n   (rst_control_n),
    .clk_bb          (bb_clock),
    .bb_valid        (bb_valid),
    .bb_iq           (bb_iq),
    .bb_carrier      (bb_carrier),
    .bb_ready        (bb_ready),
    .ref_valid       (ref_valid),
    .ref_iq          (ref_iq),
    .underflow_clear (underflow_clear),
    .stall_clear     (stall_clear),
    .underflow_count (underflow_count),
    .stall_count     (stall_count),
    .underflow_event (underflow_event),
    .stall_event     (stall_event)
  );

  // CONTROL INTERFACE
  cll_ctrl_if u_ctrl_if (
    .clk_cfg_pin   (clk_cfg),
    .clk_dsp       (dsp_clock),
    .clk_qtr       (qtr_clock),
    .test_mode     (test_mode),
    .rst_cfg_n     (rst_sync_cfg_n),
    .rst_dsp_n     (rst_sync_dsp_n),
    .rst_control_n (rst_control_n),
    .clk_cfg       (cfg_clock),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_irq       (cfg_irq),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_done      (bus_done),
    .bus_rdata     (bus_rdata),
    .irq           (irq)
  );

  // REGISTER BANK
  cll_regs u_regs (
    .clk              (qtr_clock),
    .rst_n            (rst_control_n),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_done         (bus_done),
    .bus_rdata        (bus_rdata),
    .irq              (irq),
    .fb_invert        (fb_invert),
    .chan_base        (chan_base),
    .chan_step        (chan_step),
    .loop_shifts      (loop_shifts),
    .energy_min       (energy_min),
    .retry_cycles     (retry_cycles),
    .switch_start     (switch_start),
    .switch_channel   (switch_channel),
    .switch_hold      (switch_hold),
    .switch_busy      (switch_busy),
    .switch_done      (switch_done),
    .seq_channel      (seq_channel),
    .seq_state        (seq_state),
    .search_busy      (search_run | search_active),
    .queue_pending    (queue_pending),
    .result_theta     (result_theta),
    .result_lag       (result_lag),
    .result_valid     (result_valid),
    .result_kept      (result_kept),
    .retrain_cycles   (retrain_cycles),
    .train_failed     (train_failed),
    .train_fail_event (train_fail_event),
    .sum_clip         (sum_clip),
    .underflow_event  (underflow_event),
    .stall_event      (stall_event),
    .underflow_count  (underflow_count),
    .stall_count      (stall_count),
    .underflow_clear  (underflow_clear),
    .stall_clear      (stall_clear),
    .car_status       (car_status),
    .table_request    (host_table_request),
    .table_write      (host_table_write),
    .table_address    (host_table_address),
    .table_write_data (host_table_write_data),
    .table_grant      (host_table_grant),
    .table_done       (host_table_done),
    .table_read_data  (table_read_data),
    .seq_cfg_claim    (seq_cfg_claim),
    .seq_cfg_write    (seq_cfg_write),
    .seq_cfg_carrier  (seq_cfg_carrier),
    .seq_cfg_address  (seq_cfg_address),
    .seq_cfg_data     (seq_cfg_data),
    .reg_wr           (reg_wr),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .shadow_phase     (shadow_phase),
    .shadow_model     (shadow_model),
    .shadow_gain      (shadow_gain),
    .shadow_cap_lag   (shadow_cap_lag),
    .open_loop        (open_loop),
    .cancel_on        (cancel_on),
    .fcw_tx           (fcw_tx)
  );

  // CHANNEL SEQUENCER
  cll_chan_seq u_chan_seq (
    .clk              (qtr_clock),
    .rst_n            (rst_control_n),
    .switch_start     (switch_start),
    .switch_channel   (switch_channel),
    .switch_hold      (switch_hold),
    .switch_busy      (switch_busy),
    .switch_done      (switch_done),
    .chan_base        (chan_base),
    .chan_step        (chan_step),
    .fb_invert        (fb_invert),
    .loop_shifts      (loop_shifts),
    .retry_cycles     (retry_cycles),
    .shadow_phase     (shadow_phase),
    .shadow_model     (shadow_model),
    .shadow_gain      (shadow_gain),
    .shadow_cap_lag   (shadow_cap_lag),
    .cfg_claim        (seq_cfg_claim),
    .cfg_write        (seq_cfg_write),
    .cfg_carrier      (seq_cfg_carrier),
    .cfg_address      (seq_cfg_address),
    .cfg_data         (seq_cfg_data),
    .table_request    (seq_table_request),
    .table_write      (seq_table_write),
    .table_address    (seq_table_address),
    .table_write_data (seq_table_write_data),
    .table_done       (seq_table_done),
    .table_read_data  (table_read_data),
    .cap_start        (cap_start),
    .cap_done         (cap_done),
    .search_run       (search_run),
    .search_carrier   (search_carrier),
    .search_active    (search_active),
    .search_done      (search_done),
    .search_valid     (search_valid),
    .search_theta     (search_theta),
    .search_lag       (search_lag),
    .search_lag_kept  (search_lag_kept),
    .estimate_ready   (estimate_ready),
    .model_gain       (model_gain),
    .channel          (seq_channel),
    .state            (seq_state),
    .queue_pending    (queue_pending),
    .result_theta     (result_theta),
    .result_lag       (result_lag),
    .result_valid     (result_valid),
    .result_kept      (result_kept),
    .train_failed     (train_failed),
    .train_fail_event (train_fail_event),
    .retrain_cycles   (retrain_cycles)
  );

  // CHANNEL TABLE
  cll_chan_table u_table_port (
    .clk             (qtr_clock),
    .rst_n           (rst_control_n),
    .table_run       (table_run),
    .seq_request     (seq_table_request),
    .seq_write       (seq_table_write),
    .seq_address     (seq_table_address),
    .seq_write_data  (seq_table_write_data),
    .seq_done        (seq_table_done),
    .host_request    (host_table_request),
    .host_write      (host_table_write),
    .host_address    (host_table_address),
    .host_write_data (host_table_write_data),
    .host_grant      (host_table_grant),
    .host_done       (host_table_done),
    .read_data       (table_read_data),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_read       (sram_read),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data)
  );

  cll_sram_512x32 u_chan_table (
    .clk        (qtr_clock),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // PHASE SEARCH
  cll_search u_search (
    .clk              (half_clock),
    .rst_n            (rst_control_n),
    .search_run       (search_run),
    .search_carrier   (search_carrier),
    .search_cancel    (cancel_on),
    .fcw_tx           (fcw_tx),
    .search_active    (search_active),
    .energy_min       (energy_min),
    .search_done      (search_done),
    .search_valid     (search_valid),
    .search_theta     (search_theta),
    .search_lag       (search_lag),
    .search_lag_kept  (search_lag_kept),
    .srch_rd          (srch_rd),
    .srch_wr          (srch_wr),
    .srch_wdata       (srch_wdata),
    .srch_ref_addr    (srch_ref_addr),
    .srch_fb_addr     (srch_fb_addr),
    .srch_data        (srch_data),
    .cordic_start     (cordic_start),
    .cordic_x         (cordic_x),
    .cordic_y         (cordic_y),
    .cordic_done      (cordic_done),
    .cordic_theta     (cordic_theta),
    .cordic_magnitude (cordic_magnitude),
    .estimate_start   (estimate_start),
    .best_magnitude   (best_magnitude),
    .scaled_reference (scaled_reference)
  );

  cll_cordic u_cordic (
    .clk       (half_clock),
    .rst_n     (rst_control_n),
    .start     (cordic_start),
    .x_in      (cordic_x),
    .y_in      (cordic_y),
    .done      (cordic_done),
    .theta     (cordic_theta),
    .magnitude (cordic_magnitude)
  );

  cll_gain_estimate u_gain_estimate (
    .clk        (half_clock),
    .rst_n      (rst_control_n),
    .start      (estimate_start),
    .magnitude  (best_magnitude),
    .scaled_ref (scaled_reference),
    .gain       (shadow_gain[search_carrier]),
    .ready      (estimate_ready),
    .estimate   (model_gain)
  );

  // CONVERTER PATHS
  cll_adc_if u_adc_if (
    .clk_half (half_clock),
    .rst_n    (rst_sync_dsp_n),
    .adc_data (adc_data),
    .fb_data  (fb_data)
  );

  cll_dac_sum u_dac_sum (
    .clk_dsp  (dsp_clock),
    .clk_qtr  (qtr_clock),
    .rst_n    (rst_sync_dsp_n),
    .phase    (divider_phase),
    .tx_data  (tx_data),
    .dac_data (dac_data),
    .sum_clip (sum_clip)
  );

  cll_cancel_sum u_cancel_sum (
    .clk_dsp    (dsp_clock),
    .clk_qtr    (qtr_clock),
    .rst_n      (rst_sync_dsp_n),
    .cancel_out (cancel_out),
    .open_loop  (open_loop),
    .cancel_in  (cancel_in),
    .cancel_en  (cancel_en)
  );

  // CARRIERS
  assign chain[0] = scan_in;
  assign scan_out = chain[CARRIERS];

  cll_reset_sync #(
    .STAGES (1)
  ) u_carrier_reset0 (
    .clk       (dsp_clock),
    .rst_in_n  (rst_sync_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (carrier_rst_n[0])
  );

  cll_carrier u_carrier0 (
    .clk_dsp       (dsp_clock),
    .clk_half      (half_clock),
    .clk_qtr       (qtr_clock),
    .rst_n         (carrier_rst_n[0]),
    .fb_data       (fb_data),
    .ref_valid     (ref_valid[0]),
    .ref_iq        (ref_iq),
    .tx_data       (tx_data[0]),
    .cancel_out    (cancel_out[0]),
    .cancel_in     (cancel_in),
    .cancel_en     (cancel_en),
    .reg_wr        (reg_wr[0]),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .car_status    (car_status[0]),
    .sum_clip      (sum_clip),
    .cap_start     (cap_start[0]),
    .cap_done      (cap_done[0]),
    .srch_rd       (srch_rd[0]),
    .srch_wr       (srch_wr[0]),
    .srch_wdata    (srch_wdata),
    .srch_ref_addr (srch_ref_addr),
    .srch_fb_addr  (srch_fb_addr),
    .srch_data     (srch_data[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (chain[0]),
    .scan_out      (chain[1])
  );

  cll_reset_sync #(
    .STAGES (1)
  ) u_carrier_reset1 (
    .clk       (dsp_clock),
    .rst_in_n  (rst_sync_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (carrier_rst_n[1])
  );

  cll_carrier u_carrier1 (
    .clk_dsp       (dsp_clock),
    .clk_half      (half_clock),
    .clk_qtr       (qtr_clock),
    .rst_n         (carrier_rst_n[1]),
    .fb_data       (fb_data),
    .ref_valid     (ref_valid[1]),
    .ref_iq        (ref_iq),
    .tx_data       (tx_data[1]),
    .cancel_out    (cancel_out[1]),
    .cancel_in     (cancel_in),
    .cancel_en     (cancel_en),
    .reg_wr        (reg_wr[1]),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .car_status    (car_status[1]),
    .sum_clip      (sum_clip),
    .cap_start     (cap_start[1]),
    .cap_done      (cap_done[1]),
    .srch_rd       (srch_rd[1]),
    .srch_wr       (srch_wr[1]),
    .srch_wdata    (srch_wdata),
    .srch_ref_addr (srch_ref_addr),
    .srch_fb_addr  (srch_fb_addr),
    .srch_data     (srch_data[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (chain[1]),
    .scan_out      (chain[2])
  );

  cll_reset_sync #(
    .STAGES (1)
  ) u_carrier_reset2 (
    .clk       (dsp_clock),
    .rst_in_n  (rst_sync_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (carrier_rst_n[2])
  );

  cll_carrier u_carrier2 (
    .clk_dsp       (dsp_clock),
    .clk_half      (half_clock),
    .clk_qtr       (qtr_clock),
    .rst_n         (carrier_rst_n[2]),
    .fb_data       (fb_data),
    .ref_valid     (ref_valid[2]),
    .ref_iq        (ref_iq),
    .tx_data       (tx_data[2]),
    .cancel_out    (cancel_out[2]),
    .cancel_in     (cancel_in),
    .cancel_en     (cancel_en),
    .reg_wr        (reg_wr[2]),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .car_status    (car_status[2]),
    .sum_clip      (sum_clip),
    .cap_start     (cap_start[2]),
    .cap_done      (cap_done[2]),
    .srch_rd       (srch_rd[2]),
    .srch_wr       (srch_wr[2]),
    .srch_wdata    (srch_wdata),
    .srch_ref_addr (srch_ref_addr),
    .srch_fb_addr  (srch_fb_addr),
    .srch_data     (srch_data[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (chain[2]),
    .scan_out      (chain[3])
  );

  cll_reset_sync #(
    .STAGES (1)
  ) u_carrier_reset3 (
    .clk       (dsp_clock),
    .rst_in_n  (rst_sync_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (carrier_rst_n[3])
  );

  cll_carrier u_carrier3 (
    .clk_dsp       (dsp_clock),
    .clk_half      (half_clock),
    .clk_qtr       (qtr_clock),
    .rst_n         (carrier_rst_n[3]),
    .fb_data       (fb_data),
    .ref_valid     (ref_valid[3]),
    .ref_iq        (ref_iq),
    .tx_data       (tx_data[3]),
    .cancel_out    (cancel_out[3]),
    .cancel_in     (cancel_in),
    .cancel_en     (cancel_en),
    .reg_wr        (reg_wr[3]),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .car_status    (car_status[3]),
    .sum_clip      (sum_clip),
    .cap_start     (cap_start[3]),
    .cap_done      (cap_done[3]),
    .srch_rd       (srch_rd[3]),
    .srch_wr       (srch_wr[3]),
    .srch_wdata    (srch_wdata),
    .srch_ref_addr (srch_ref_addr),
    .srch_fb_addr  (srch_fb_addr),
    .srch_data     (srch_data[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (chain[3]),
    .scan_out      (chain[4])
  );

endmodule
