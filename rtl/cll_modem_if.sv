// Modem port, per-carrier crossing FIFOs and the reference scheduler.
module cll_modem_if
  import cll_pkg::*;
(
  input  logic                     clk_bb_pin,
  input  logic                     clk_dsp,
  input  logic                     clk_qtr,
  input  logic                     test_mode,
  input  logic                     rst_bb_n,  // modem side, also asserted by the DSP reset
  input  logic                     rst_dsp_n,
  input  logic                     rst_control_n,
  output logic                     clk_bb,

  input  logic                     bb_valid,
  input  logic [IQ_WIDTH-1:0]      bb_iq,
  input  logic [1:0]               bb_carrier,
  output logic                     bb_ready,

  output logic [CARRIERS-1:0]      ref_valid,
  output logic [IQ_WIDTH-1:0]      ref_iq,

  input  logic [CARRIERS-1:0]      underflow_clear,
  input  logic [CARRIERS-1:0]      stall_clear,
  output logic [COUNTER_WIDTH-1:0] underflow_count [CARRIERS],
  output logic [COUNTER_WIDTH-1:0] stall_count [CARRIERS],
  output logic                     underflow_event,
  output logic                     stall_event
);

  localparam int GRAY_WIDTH = 4;

  logic                  wr_rst_n;
  logic                  wr_reset_seen_n;
  logic                  wr_clear_n;
  logic                  rd_reset_seen_n;
  logic                  rd_rst_n;
  logic                  rd_alive;
  logic                  ready_q;
  logic                  hold_valid;
  logic                  hold_valid_next;
  logic [IQ_WIDTH-1:0]   hold_iq;
  logic [1:0]            hold_carrier;
  logic                  accept;
  logic                  push;
  logic                  stalled;
  logic [CARRIERS-1:0]   fifo_full;
  logic [CARRIERS-1:0]   fifo_empty;
  logic [CARRIERS-1:0]   fifo_pop;
  logic [IQ_WIDTH-1:0]   fifo_data [CARRIERS];
  logic [3:0]            frame;
  logic [1:0]            served;
  logic                  serve;
  logic [CARRIERS-1:0]   underflow;
  logic [CARRIERS-1:0]   streaming;
  logic [CARRIERS-1:0]   stall_seen;

  // SCAN CLOCK MUX
  cll_clock_mux u_bb_clock_mux (
    .clk0    (clk_bb_pin),
    .clk1    (clk_dsp),
    .select  (test_mode),
    .clk_out (clk_bb)
  );

  // FIFO RESETS
  // Either reset empties every FIFO from both ends, and the read side is released after the write side.
  // Both sides are cleared on their own clock edges, because the FIFO storage, ref_iq, the event
  // outputs and the register bank sample them without being cleared with them. Only bb_ready
  // falls at once.
  assign wr_rst_n = rst_bb_n;

  cll_sync2 u_wr_reset (
    .clk   (clk_bb),
    .rst_n (1'b1),
    .d     (wr_rst_n),
    .q     (wr_reset_seen_n)
  );

  assign wr_clear_n = test_mode ? wr_rst_n : wr_reset_seen_n;

  cll_sync2 u_rd_reset (
    .clk   (clk_qtr),
    .rst_n (1'b1),
    .d     (wr_rst_n),
    .q     (rd_reset_seen_n)
  );

  assign rd_rst_n = test_mode ? wr_rst_n : rd_reset_seen_n;

  cll_sync2 u_rd_alive (
    .clk   (clk_bb),
    .rst_n (wr_clear_n),
    .d     (rd_rst_n),
    .q     (rd_alive)
  );

  // HOLDING REGISTER
  // Words offered in the few clk_bb cycles between the assertion and the clear are taken here
  // although bb_ready is already low, and the clear discards them.
  assign accept = bb_valid & ready_q;
  assign push = hold_valid & ~fifo_full[hold_carrier];
  assign stalled = hold_valid & ~push;
  assign hold_valid_next = accept | stalled;

  always_ff @(posedge clk_bb or negedge wr_clear_n) begin
    if (!wr_clear_n) begin
      hold_valid <= 1'b0;
      hold_carrier <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      ready_q <= rd_alive & ~hold_valid_next;
      if (accept) begin
        hold_carrier <= bb_carrier;
      end
    end
  end

  assign bb_ready = ready_q & wr_rst_n;

  always_ff @(posedge clk_bb) begin
    if (accept) begin
      hold_iq <= bb_iq;
    end
  end

  // CARRIER FIFOS
  for (genvar c = 0; c < CARRIERS; c++) begin : g_fifo
    cll_async_fifo #(
      .WIDTH      (IQ_WIDTH),
      .DEPTH_LOG2 (3)
    ) u_fifo (
      .wr_clk   (clk_bb),
      .wr_rst_n (wr_clear_n),
      .wr_en    (hold_valid & (hold_carrier == 2'(c))),
      .wr_data  (hold_iq),
      .wr_full  (fifo_full[c]),
      .rd_clk   (clk_qtr),
      .rd_rst_n (rd_rst_n),
      .rd_en    (fifo_pop[c]),
      .rd_data  (fifo_data[c]),
      .rd_empty (fifo_empty[c])
    );
  end

  // REFERENCE SCHEDULER
  // Carrier c is served at frame count 4c of every 16-cycle frame, one sample per 2.7 MS/s period.
  // The frame is cleared through D by the control reset, because the read sides and the
  // underflow event sample it. It holds 0 up to e5 as ref_valid and ref_iq do.
  assign served = frame[3:2];
  assign serve = (frame[1:0] == 2'd0);

  always_ff @(posedge clk_qtr) begin
    if (!rst_control_n) begin
      frame <= 4'd0;
    end else begin
      frame <= frame + 4'd1;
    end
  end

  // An empty slot counts as an underflow only once the carrier's stream has started.
  for (genvar c = 0; c < CARRIERS; c++) begin : g_serve
    assign fifo_pop[c] = serve & (served == 2'(c));
    assign underflow[c] = fifo_pop[c] & fifo_empty[c] & streaming[c];

    always_ff @(posedge clk_qtr or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        streaming[c] <= 1'b0;
      end else if (fifo_pop[c] && !fifo_empty[c]) begin
        streaming[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      ref_valid <= '0;
      ref_iq <= '0;
    end else begin
      ref_valid <= fifo_pop;
      if (serve) begin
        ref_iq <= (fifo_empty[served] || !rd_rst_n) ? '0 : fifo_data[served];
      end
    end
  end

  // UNDERFLOW COUNTERS
  // The counters are cleared through D, so a count that the register bank reads moves only on
  // a clock edge.
  for (genvar c = 0; c < CARRIERS; c++) begin : g_underflow
    always_ff @(posedge clk_qtr) begin
      if (!rd_rst_n) begin
        underflow_count[c] <= '0;
      end else if (underflow_clear[c]) begin
        underflow_count[c] <= COUNTER_WIDTH'(underflow[c]);
      end else if (underflow[c] && underflow_count[c] != '1) begin
        underflow_count[c] <= underflow_count[c] + COUNTER_WIDTH'(1);
      end
    end
  end

  // STALL COUNTERS
  // Stall cycles are counted on clk_bb in small Gray counters and summed on clk_qtr, where at
  // most three clk_bb edges fall between two samples.
  for (genvar c = 0; c < CARRIERS; c++) begin : g_stall
    logic [GRAY_WIDTH-1:0] gray;
    logic [GRAY_WIDTH-1:0] gray_next;
    logic [GRAY_WIDTH-1:0] binary;
    logic [GRAY_WIDTH-1:0] gray_on_qtr;
    logic [GRAY_WIDTH-1:0] seen_binary;
    logic [GRAY_WIDTH-1:0] seen_last;
    logic [GRAY_WIDTH-1:0] delta;

    always_comb begin
      binary[GRAY_WIDTH-1] = gray[GRAY_WIDTH-1];
      for (int i = GRAY_WIDTH - 2; i >= 0; i--) begin
        binary[i] = binary[i+1] ^ gray[i];
      end
    end

    assign gray_next = (binary + GRAY_WIDTH'(1)) ^ ((binary + GRAY_WIDTH'(1)) >> 1);

    always_ff @(posedge clk_bb or negedge wr_clear_n) begin
      if (!wr_clear_n) begin
        gray <= '0;
      end else if (stalled && hold_carrier == 2'(c)) begin
        gray <= gray_next;
      end
    end

    for (genvar i = 0; i < GRAY_WIDTH; i++) begin : g_sync
      cll_sync2 u_sync (
        .clk   (clk_qtr),
        .rst_n (rd_rst_n),
        .d     (gray[i]),
        .q     (gray_on_qtr[i])
      );
    end

    always_comb begin
      seen_binary[GRAY_WIDTH-1] = gray_on_qtr[GRAY_WIDTH-1];
      for (int i = GRAY_WIDTH - 2; i >= 0; i--) begin
        seen_binary[i] = seen_binary[i+1] ^ gray_on_qtr[i];
      end
    end

    always_ff @(posedge clk_qtr or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        seen_last <= '0;
      end else begin
        seen_last <= seen_binary;
      end
    end

    assign delta = seen_binary - seen_last;
    assign stall_seen[c] = (delta != '0);

    always_ff @(posedge clk_qtr) begin
      if (!rd_rst_n) begin
        stall_count[c] <= '0;
      end else if (stall_clear[c]) begin
        stall_count[c] <= COUNTER_WIDTH'(delta);
      end else begin
        stall_count[c] <= stall_count[c] + COUNTER_WIDTH'(delta);
      end
    end
  end

  // EVENTS
  assign underflow_event = rd_rst_n & (|underflow);
  assign stall_event = rd_rst_n & (|stall_seen);

endmodule
