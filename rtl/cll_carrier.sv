// One carrier loop of the linearizer, from feedback and reference to the transmit sample.
module cll_carrier (
  input  logic        clk_dsp,
  input  logic        clk_half,
  input  logic        clk_qtr,
  input  logic        rst_n,
  input  logic [11:0] fb_data,
  input  logic        ref_valid,
  input  logic [31:0] ref_iq,
  output logic [15:0] tx_data,
  output logic [15:0] cancel_out,
  input  logic [15:0] cancel_in,
  input  logic        cancel_en,
  input  logic        reg_wr,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [7:0]  car_status,
  input  logic        sum_clip,
  input  logic        cap_start,
  output logic        cap_done,
  input  logic        srch_rd,
  input  logic        srch_wr,
  input  logic [31:0] srch_wdata,
  input  logic [8:0]  srch_ref_addr,
  input  logic [8:0]  srch_fb_addr,
  output logic [63:0] srch_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam logic [1:0] MODE_CLOSED = 2'd2;

  // INPUT PORT REGISTERS
  logic signed [11:0] feedback_port;
  logic               reference_valid_port;
  logic [31:0]        reference_port;
  logic               write_port;
  logic [3:0]         address_port;
  logic [31:0]        write_data_port;
  logic               sum_clip_port;
  logic               capture_start_port;
  logic               cancel_enable_port;
  logic               search_read_port;
  logic               search_write_port;
  logic [31:0]        search_data_port;
  logic [8:0]         search_reference_port;
  logic [8:0]         search_feedback_port;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      feedback_port <= '0;
      search_read_port <= 1'b0;
      search_write_port <= 1'b0;
      search_data_port <= '0;
      search_reference_port <= '0;
      search_feedback_port <= '0;
    end else begin
      feedback_port <= fb_data;
      search_read_port <= srch_rd;
      search_write_port <= srch_wr;
      search_data_port <= srch_wdata;
      search_reference_port <= srch_ref_addr;
      search_feedback_port <= srch_fb_addr;
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      reference_valid_port <= 1'b0;
      reference_port <= '0;
      write_port <= 1'b0;
      address_port <= '0;
      write_data_port <= '0;
      sum_clip_port <= 1'b0;
      capture_start_port <= 1'b0;
      cancel_enable_port <= 1'b0;
    end else begin
      reference_valid_port <= ref_valid;
      reference_port <= ref_iq;
      write_port <= reg_wr;
      address_port <= reg_addr;
      write_data_port <= reg_wdata;
      sum_clip_port <= sum_clip;
      capture_start_port <= cap_start;
      cancel_enable_port <= cancel_en;
    end
  end

  // PHASE REFERENCE
  // Crossings among the three clocks are timed as one cycle of the faster
  // clock, so logic on a faster clock reads a slower register only in a known
  // phase. The phase comes from toggles of clk_qtr and clk_half sampled on the
  // faster clocks. dsp_phase counts clk_dsp cycles since the last clk_qtr edge,
  // and half_phase is high in the clk_half cycle that ends on a clk_qtr edge.
  // The reset values match a release two clk_dsp cycles before a clk_qtr edge,
  // and the sampled toggles correct any other release by the first clk_qtr edge.
  logic       qtr_toggle;
  logic       half_toggle;
  logic       qtr_seen_half;
  logic       qtr_seen_dsp;
  logic       half_seen_dsp;
  logic       half_phase;
  logic [1:0] dsp_phase;
  logic       qtr_began_half;
  logic       qtr_began_dsp;
  logic       half_began_dsp;

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      qtr_toggle <= 1'b0;
    end else begin
      qtr_toggle <= !qtr_toggle;
    end
  end

  assign qtr_began_half = qtr_toggle ^ qtr_seen_half;
  assign qtr_began_dsp = qtr_toggle ^ qtr_seen_dsp;
  assign half_began_dsp = half_toggle ^ half_seen_dsp;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      half_toggle <= 1'b0;
      qtr_seen_half <= 1'b0;
      half_phase <= 1'b0;
    end else begin
      half_toggle <= !half_toggle;
      qtr_seen_half <= qtr_toggle;
      half_phase <= qtr_began_half || !half_phase;
    end
  end

  // The next phase goes to the cancellation too, which decodes its operand selection
  // from it into registers of its own.
  logic [1:0] dsp_phase_next;

  always_comb begin
    if (qtr_began_dsp) begin
      dsp_phase_next = 2'd1;
    end else if (half_began_dsp) begin
      dsp_phase_next = 2'd3;
    end else begin
      dsp_phase_next = dsp_phase + 2'd1;
    end
  end

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      qtr_seen_dsp <= 1'b0;
      half_seen_dsp <= 1'b0;
      dsp_phase <= 2'd1;
    end else begin
      qtr_seen_dsp <= qtr_toggle;
      half_seen_dsp <= half_toggle;
      dsp_phase <= dsp_phase_next;
    end
  end

  // CONFIGURATION REGISTERS
  logic [31:0] pending_transmit_frequency;
  logic [31:0] pending_feedback_frequency;
  logic [31:0] transmit_frequency;
  logic [31:0] feedback_frequency;
  logic [15:0] phase_offset;
  logic [9:0]  forward_gain;
  logic [5:0]  model_lag;
  logic        cancel_on;
  logic [1:0]  cancel_share;
  logic [9:0]  gain;
  logic [1:0]  mode;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [5:0]  capture_lag;
  logic        load;
  logic        mode_write;

  assign load = write_port && (address_port == 4'd7) && write_data_port[0];
  assign mode_write = write_port && (address_port == 4'd4);

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      pending_transmit_frequency <= '0;
      pending_feedback_frequency <= '0;
      feedback_frequency <= '0;
      phase_offset <= '0;
      forward_gain <= '0;
      model_lag <= '0;
      cancel_on <= 1'b0;
      cancel_share <= '0;
      gain <= '0;
      mode <= '0;
      kp_shift <= '0;
      ki_shift <= '0;
      capture_lag <= '0;
    end else begin
      if (write_port) begin
        case (address_port)
          4'd0: pending_transmit_frequency <= write_data_port;
          4'd1: pending_feedback_frequency <= write_data_port;
          4'd2: begin
            phase_offset <= write_data_port[15:0];
            forward_gain <= write_data_port[25:16];
            model_lag <= write_data_port[31:26];
          end
          4'd3: gain <= write_data_port[9:0];
          4'd4: mode <= write_data_port[1:0];
          4'd5: begin
            kp_shift <= write_data_port[3:0];
            ki_shift <= write_data_port[7:4];
          end
          4'd6: capture_lag <= write_data_port[5:0];
          4'd8: begin
            cancel_share <= write_data_port[1:0];
            cancel_on <= write_data_port[2];
          end
          default: begin
          end
        endcase
      end
      if (load) begin
        feedback_frequency <= pending_feedback_frequency;
      end
    end
  end

  // The cancellation's model register takes K and L at the edge that writes them.
  logic        phase_write;
  logic [9:0]  forward_gain_next;
  logic [5:0]  model_lag_next;

  assign phase_write = write_port && (address_port == 4'd2);
  assign forward_gain_next = phase_write ? write_data_port[25:16] : forward_gain;
  assign model_lag_next = phase_write ? write_data_port[31:26] : model_lag;

  // The active transmit word sits on clk_dsp and loads on the edge that is
  // also the LOAD clk_qtr edge, so the accumulator add has no crossing.
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      transmit_frequency <= '0;
    end else if (load && (dsp_phase == 2'd3)) begin
      transmit_frequency <= pending_transmit_frequency;
    end
  end

  // FEEDBACK PATH
  // A load clears both accumulators on the clk_qtr edge that takes the new
  // words, so each NCO sees the clear in its own cycle that ends there.
  logic [23:0]        feedback_cosine;
  logic [23:0]        feedback_minus_sine;
  logic signed [15:0] baseband_i;
  logic signed [15:0] baseband_q;
  logic signed [15:0] filtered_i;
  logic signed [15:0] filtered_q;

  cll_nco u_feedback_nco (
    .clk          (clk_half),
    .rst_n        (rst_n),
    .frequency    (feedback_frequency),
    .phase_offset (phase_offset),
    .clear        (load && half_phase),
    .cosine_digits     (feedback_cosine),
    .minus_sine_digits (feedback_minus_sine)
  );

  cll_downconv u_downconv (
    .clk_half   (clk_half),
    .rst_n      (rst_n),
    .feedback   (feedback_port),
    .cosine     (feedback_cosine),
    .minus_sine (feedback_minus_sine),
    .baseband_i (baseband_i),
    .baseband_q (baseband_q)
  );

  cll_decim2 u_decim2 (
    .clk_half   (clk_half),
    .rst_n      (rst_n),
    .sample_i   (baseband_i),
    .sample_q   (baseband_q),
    .filtered_i (filtered_i),
    .filtered_q (filtered_q)
  );

  // REFERENCE PATH
  logic signed [15:0] reference_i;
  logic signed [15:0] reference_q;

  cll_ref_interp u_ref_interp (
    .clk_dsp        (clk_dsp),
    .clk_qtr        (clk_qtr),
    .rst_n          (rst_n),
    .dsp_phase      (dsp_phase),
    .sample_valid   (reference_valid_port),
    .sample         (reference_port),
    .interpolated_i (reference_i),
    .interpolated_q (reference_q)
  );

  // LOOP FILTER
  logic signed [15:0] loop_i;
  logic signed [15:0] loop_q;
  logic signed [15:0] decimated_i;
  logic signed [15:0] decimated_q;
  logic signed [15:0] loop_next_i;
  logic signed [15:0] loop_next_q;
  logic               limited;

  cll_loop_filter u_loop_filter (
    .clk_qtr     (clk_qtr),
    .rst_n       (rst_n),
    .reference_i (reference_i),
    .reference_q (reference_q),
    .feedback_i  (decimated_i),
    .feedback_q  (decimated_q),
    .gain        (gain),
    .kp_shift    (kp_shift),
    .ki_shift    (ki_shift),
    .mode        (mode),
    .freeze      (sum_clip_port),
    .loop_i      (loop_i),
    .loop_q      (loop_q),
    .loop_next_i (loop_next_i),
    .loop_next_q (loop_next_q),
    .limited     (limited)
  );

  // NEIGHBOUR CANCELLATION
  cll_cancel u_cancel (
    .clk_dsp       (clk_dsp),
    .clk_qtr       (clk_qtr),
    .rst_n         (rst_n),
    .dsp_phase     (dsp_phase),
    .dsp_phase_next (dsp_phase_next),
    .mode          (mode),
    .enable        (cancel_on),
    .share         (cancel_share),
    .cancel_enable (cancel_enable_port),
    .forward_gain  (forward_gain_next),
    .model_lag     (model_lag_next),
    .loop_i        (loop_i),
    .loop_q        (loop_q),
    .cosine        (feedback_cosine),
    .minus_sine    (feedback_minus_sine),
    .filtered_i    (filtered_i),
    .filtered_q    (filtered_q),
    .cancel_in     (cancel_in),
    .cancel_out    (cancel_out),
    .feedback_i    (decimated_i),
    .feedback_q    (decimated_q)
  );

  // TRANSMIT PATH
  logic signed [17:0] interpolated_i;
  logic signed [17:0] interpolated_q;
  logic [23:0]        transmit_cosine;
  logic [23:0]        transmit_minus_sine;
  logic signed [15:0] transmit;

  cll_interp4 u_interp4 (
    .clk_dsp        (clk_dsp),
    .clk_half       (clk_half),
    .clk_qtr        (clk_qtr),
    .rst_n          (rst_n),
    .half_after_qtr (!half_phase),
    .dsp_after_half (!dsp_phase[0]),
    .loop_i         (loop_i),
    .loop_q         (loop_q),
    .loop_next_i    (loop_next_i),
    .loop_next_q    (loop_next_q),
    .interpolated_i (interpolated_i),
    .interpolated_q (interpolated_q)
  );

  cll_nco u_transmit_nco (
    .clk          (clk_dsp),
    .rst_n        (rst_n),
    .frequency    (transmit_frequency),
    .phase_offset (16'd0),
    .clear        (load && (dsp_phase == 2'd3)),
    .cosine_digits     (transmit_cosine),
    .minus_sine_digits (transmit_minus_sine)
  );

  cll_upconv u_upconv (
    .clk_dsp    (clk_dsp),
    .rst_n      (rst_n),
    .baseband_i (interpolated_i),
    .baseband_q (interpolated_q),
    .cosine     (transmit_cosine),
    .minus_sine (transmit_minus_sine),
    .transmit   (transmit)
  );

  // CAPTURE
  logic        capture_busy;
  logic        capture_done;
  logic        reference_enable;
  logic        reference_write;
  logic [8:0]  reference_address;
  logic        feedback_enable;
  logic        feedback_write;
  logic [8:0]  feedback_address;
  logic        search_read;
  logic        search_write;
  logic [31:0] reference_word;
  logic [31:0] feedback_word;

  cll_capture u_capture (
    .clk_qtr                  (clk_qtr),
    .rst_n                    (rst_n),
    .half_phase               (half_phase),
    .start                    (capture_start_port),
    .lag                      (capture_lag),
    .search_read              (search_read_port),
    .search_write             (search_write_port),
    .search_reference_address (search_reference_port),
    .search_feedback_address  (search_feedback_port),
    .busy                     (capture_busy),
    .done                     (capture_done),
    .reference_enable         (reference_enable),
    .reference_write          (reference_write),
    .reference_address        (reference_address),
    .feedback_enable          (feedback_enable),
    .feedback_write           (feedback_write),
    .feedback_address         (feedback_address),
    .read                     (search_read),
    .write                    (search_write)
  );

  cll_sram_512x32 u_sram_ref (
    .clk        (clk_half),
    .enable     (reference_enable),
    .write      (reference_write),
    .read       (search_read),
    .address    (reference_address),
    .write_data (search_write ? search_data_port : {reference_i, reference_q}),
    .read_data  (reference_word)
  );

  cll_sram_512x32 u_sram_fb (
    .clk        (clk_half),
    .enable     (feedback_enable),
    .write      (feedback_write),
    .read       (search_read),
    .address    (feedback_address),
    .write_data ({decimated_i, decimated_q}),
    .read_data  (feedback_word)
  );

  // STATUS
  // The loop filter's limited flag after a MODE write comes from the sample of the
  // write's own cycle, which the write clears, so it is skipped once.
  logic limited_seen;
  logic frozen_seen;
  logic mode_written;

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      mode_written <= 1'b0;
    end else begin
      mode_written <= mode_write;
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      limited_seen <= 1'b0;
      frozen_seen <= 1'b0;
    end else if (mode_write) begin
      limited_seen <= 1'b0;
      frozen_seen <= 1'b0;
    end else begin
      limited_seen <= limited_seen || (limited && !mode_written);
      frozen_seen <= frozen_seen || (sum_clip_port && (mode == MODE_CLOSED));
    end
  end

  // OUTPUT PORT REGISTERS
  logic search_data_due;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= '0;
    end else begin
      tx_data <= transmit;
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      car_status <= '0;
      cap_done <= 1'b0;
    end else begin
      car_status <= {4'd0, frozen_seen, capture_busy, limited_seen, mode == MODE_CLOSED};
      cap_done <= capture_done;
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      search_data_due <= 1'b0;
      srch_data <= '0;
    end else begin
      search_data_due <= search_read;
      if (search_data_due) begin
        srch_data <= {reference_word, feedback_word};
      end
    end
  end

  // SCAN
  // Chains are stitched at synthesis, so the RTL drives scan_out low and
  // leaves test_mode, scan_en and scan_in unread.
  assign scan_out = '0;

endmodule
