// Control port front end and its request/acknowledge crossing into clk_qtr.
module cll_ctrl_if
  import cll_pkg::*;
(
  input  logic                      clk_cfg_pin,
  input  logic                      clk_dsp,
  input  logic                      clk_qtr,
  input  logic                      test_mode,
  input  logic                      rst_cfg_n,
  input  logic                      rst_dsp_n,
  input  logic                      rst_control_n,
  output logic                      clk_cfg,

  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0] cfg_wdata,
  output logic                      cfg_ack,
  output logic [CFG_DATA_WIDTH-1:0] cfg_rdata,
  output logic                      cfg_irq,

  output logic                      bus_valid,
  output logic                      bus_write,
  output logic [CFG_ADDR_WIDTH-1:0] bus_addr,
  output logic [CFG_DATA_WIDTH-1:0] bus_wdata,
  input  logic                      bus_done,
  input  logic [CFG_DATA_WIDTH-1:0] bus_rdata,
  input  logic                      irq
);

  logic                      dsp_alive;
  logic                      request;
  logic                      permit;
  logic                      raise;
  logic                      ack_seen;
  logic                      request_seen;
  logic                      holding;
  logic                      done;
  logic [CFG_DATA_WIDTH-1:0] read_data;

  // SCAN CLOCK MUX
  cll_clock_mux u_cfg_clock_mux (
    .clk0    (clk_cfg_pin),
    .clk1    (clk_dsp),
    .select  (test_mode),
    .clk_out (clk_cfg)
  );

  // DSP RESET SEEN ON CLK_CFG
  // A plain synchronizer, because dsp_alive enables cfg_ack and cfg_rdata and must change only
  // on a clk_cfg edge. cfg_ack can therefore still rise on the first two or three clk_cfg
  // edges after rst_dsp_n asserts.
  cll_sync2 u_dsp_alive (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (rst_dsp_n),
    .q     (dsp_alive)
  );

  // HELD ACCESS
  // These have no reset, because a control reset alone must not turn a request already seen
  // on clk_qtr into a different access. They load only under the permit flag, which a reset
  // clears and which comes back only once the clk_qtr side is seen idle.
  always_ff @(posedge clk_cfg) begin
    if (permit && !request && !ack_seen) begin
      bus_write <= cfg_write;
      bus_addr <= cfg_addr;
      bus_wdata <= cfg_wdata;
    end
  end

  // HANDSHAKE ON CLK_CFG
  // The acknowledge synchronizer resets high, so after a control reset no request is
  // raised until the clk_qtr side has seen the old one drop.
  cll_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (done),
    .q     (ack_seen)
  );

  assign raise = cfg_req & permit & ~request & ~ack_seen & ~cfg_ack;

  // The acknowledge of the port's own request also proves the clk_qtr side done, so the
  // permit returns at once and back-to-back accesses keep their pace.
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      request <= 1'b0;
      permit <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (raise) begin
        request <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
      end

      if (raise) begin
        permit <= 1'b0;
      end else if (request && ack_seen) begin
        permit <= 1'b1;
      end else if (!request && !ack_seen) begin
        permit <= 1'b1;
      end

      if (request && ack_seen && dsp_alive) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= read_data;
      end else if (!cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // HANDSHAKE ON CLK_QTR
  // An access that has been seen here is held until it is done, also when a control reset
  // drops the request meanwhile.
  cll_sync2 u_request_sync (
    .clk   (clk_qtr),
    .rst_n (rst_control_n),
    .d     (request),
    .q     (request_seen)
  );

  assign bus_valid = (request_seen | holding) & ~done;

  always_ff @(posedge clk_qtr or negedge rst_control_n) begin
    if (!rst_control_n) begin
      holding <= 1'b0;
      done <= 1'b0;
    end else begin
      holding <= bus_valid & ~bus_done;
      if (bus_valid && bus_done) begin
        done <= 1'b1;
      end else if (!request_seen) begin
        done <= 1'b0;
      end
    end
  end

  // No reset here, so the word stays still while cfg_rdata may load it, also when the control
  // reset clears done under an acknowledge in flight.
  always_ff @(posedge clk_qtr) begin
    if (bus_valid && bus_done) begin
      read_data <= bus_rdata;
    end
  end

  // INTERRUPT
  cll_sync2 u_irq_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (irq),
    .q     (cfg_irq)
  );

endmodule
