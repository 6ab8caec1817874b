`timescale 1ns / 1ps

package cll_tb_probe_count;
  int failures = 0;
  int tables = 0;
  int gates = 0;
  int dividers = 0;
  int cleared_edges = 0;
  int export_windows = 0;
  int export_captures = 0;
  int ack_ports = 0;
  int read_sides = 0;
  int storages = 0;
  int releases = 0;
  int early_stops = 0;
  int late_stops = 0;
endpackage

// SRAM INPUT TIMING
// Bound to every 512x32 macro. The channel table's inputs must move only in the time
// step of an A_CLK rising edge, also when rst_dsp_n asserts between edges. The capture
// SRAMs sit behind the carriers' asynchronous reset, which the specification allows
// to move them, so only the table instance is judged.
module cll_tb_sram_timing (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_WEN,
  input logic       A_REN,
  input logic [8:0] A_ADDR,
  input logic [31:0] A_DIN
);

  realtime last_edge = -1.0;
  bit      judged = 0;
  int      reported = 0;

  initial begin
    string name;
    name = $sformatf("%m");
    for (int k = 0; k + 12 <= name.len(); k++)
      if (name.substr(k, k + 11) == "u_chan_table") judged = 1;
    if (judged) cll_tb_probe_count::tables++;
  end

  always @(posedge A_CLK) last_edge = $realtime;

  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN) begin
    if (judged && $realtime > 0.0 && $realtime != last_edge) begin
      cll_tb_probe_count::failures++;
      if (reported < 4)
        $display("BENCH FAIL: %0t channel-table SRAM input moved %0.3f ns after the last A_CLK edge (MEN %b WEN %b REN %b ADDR %0d)",
                 $realtime, $realtime - last_edge, A_MEN, A_WEN, A_REN, A_ADDR);
      reported++;
    end
  end

endmodule

// CLOCK GATE TIMING
// Bound to every scan clock gate cell. The enable must move only in the time step of a
// CLK rising edge, and a gated pulse must last as long as the CLK high time.
module cll_tb_gate_timing (
  input logic CLK,
  input logic GATE,
  input logic GCLK
);

  realtime last_edge = -1.0;
  realtime clock_rose = 0.0;
  realtime clock_high = 0.0;
  realtime gated_rose = 0.0;
  int      reported = 0;

  initial cll_tb_probe_count::gates++;

  always @(posedge CLK) begin
    last_edge = $realtime;
    clock_rose = $realtime;
  end

  always @(negedge CLK) clock_high = $realtime - clock_rose;

  always @(GATE) begin
    if ($realtime > 0.0 && $realtime != last_edge) begin
      cll_tb_probe_count::failures++;
      if (reported < 4)
        $display("BENCH FAIL: %0t clock gate %m enable moved %0.3f ns after the last clk_dsp edge",
                 $realtime, $realtime - last_edge);
      reported++;
    end
  end

  always @(posedge GCLK) gated_rose = $realtime;

  always @(negedge GCLK) begin
    if (clock_high > 0.0 && $realtime - gated_rose < clock_high - 0.001) begin
      cll_tb_probe_count::failures++;
      if (reported < 4)
        $display("BENCH FAIL: %0t clock gate %m gave a %0.3f ns pulse, the clk_dsp high time is %0.3f ns",
                 $realtime, $realtime - gated_rose, clock_high);
      reported++;
    end
  end

endmodule

// DIVIDER RESET PATTERN
// Bound to the divider. From the clk_dsp edge after the divider clear is first sampled
// low up to e2, the edge after the clear is released, clk_half and clk_qtr must both
// pass every clk_dsp edge.
module cll_tb_divider_pattern (
  input logic clk_dsp_root,
  input logic rst_divider_n,
  input logic clk_half,
  input logic clk_qtr
);

  logic cleared = 1'b0;
  int   reported = 0;

  initial cll_tb_probe_count::dividers++;

  always @(posedge clk_dsp_root) begin
    if (cleared) begin
      #0.1;
      cll_tb_probe_count::cleared_edges++;
      if (clk_half !== 1'b1 || clk_qtr !== 1'b1) begin
        cll_tb_probe_count::failures++;
        if (reported < 4)
          $display("BENCH FAIL: %0t divider clear sampled low on the last clk_dsp edge, clk_half %b and clk_qtr %b",
                   $realtime, clk_half, clk_qtr);
        reported++;
      end
    end
  end

  always @(posedge clk_dsp_root) cleared <= (rst_divider_n === 1'b0);

endmodule

// EXPORT WINDOW
// Bound to every cll_cancel. cancel_out is timed over two clk_dsp cycles from the export's
// word registers (the carrier's SDC): export_i and its on flag must hold from the end of
// beat 2 to the end of beat 0, and export_q from the end of beat 3 to the end of beat 1.
// The words seen at each capture edge must equal those seen at the edge before it.
module cll_tb_export_window (
  input logic        clk_dsp,
  input logic        rst_n,
  input logic [1:0]  dsp_phase,
  input logic [33:0] export_i [0:2],
  input logic        export_i_on,
  input logic [33:0] export_q [0:2],
  input logic [15:0] cancel_out
);

  // cancel_out loads only at the ends of beats 0 and 1, the edges that the SDC times it to.
  always @(posedge clk_dsp) begin
    logic [15:0] earlier;
    logic [1:0]  phase;
    earlier = cancel_out;
    phase = dsp_phase;
    #0.1;
    if (rst_n === 1'b1 && phase !== 2'd0 && phase !== 2'd1 && cancel_out !== earlier) begin
      cll_tb_probe_count::failures++;
      $display("BENCH FAIL: %0t %m: cancel_out loaded at the end of beat %0d", $realtime, phase);
    end
  end

  logic [102:0] previous_i;
  logic [101:0] previous_q;
  logic [1:0]   previous_phase;
  logic [102:0] words_i;
  logic [101:0] words_q;
  int           reported = 0;

  assign words_i = {export_i_on, export_i[0], export_i[1], export_i[2]};
  assign words_q = {export_q[0], export_q[1], export_q[2]};

  initial cll_tb_probe_count::export_windows++;

  always @(posedge clk_dsp) begin
    if (rst_n === 1'b1 && dsp_phase === 2'd0 && previous_phase === 2'd3) begin
      cll_tb_probe_count::export_captures++;
      if (words_i !== previous_i) begin
        cll_tb_probe_count::failures++;
        if (reported < 4)
          $display("BENCH FAIL: %0t %m: export I words moved inside the two-cycle window", $realtime);
        reported++;
      end
    end
    if (rst_n === 1'b1 && dsp_phase === 2'd1 && previous_phase === 2'd0) begin
      cll_tb_probe_count::export_captures++;
      if (words_q !== previous_q) begin
        cll_tb_probe_count::failures++;
        if (reported < 4)
          $display("BENCH FAIL: %0t %m: export Q words moved inside the two-cycle window", $realtime);
        reported++;
      end
    end
    previous_i <= words_i;
    previous_q <= words_q;
    previous_phase <= dsp_phase;
  end

endmodule

// ACKNOWLEDGE INPUTS
// Bound to the control front end. cfg_ack and cfg_rdata load when request, ack_seen and
// dsp_alive are high, so those two flags may move only in the time step of a clk_cfg edge,
// also when rst_dsp_n asserts between edges, and read_data must hold while the port may load it.
module cll_tb_ack_timing (
  input logic        clk_cfg,
  input logic        rst_cfg_n,
  input logic        request,
  input logic        ack_seen,
  input logic        dsp_alive,
  input logic [31:0] read_data
);

  realtime last_edge = -1.0;
  int      reported = 0;

  initial cll_tb_probe_count::ack_ports++;

  always @(posedge clk_cfg) last_edge = $realtime;

  always @(ack_seen or dsp_alive) begin
    if ($realtime > 0.0 && rst_cfg_n === 1'b1 && $realtime != last_edge) begin
      cll_tb_probe_count::failures++;
      if (reported < 4)
        $display("BENCH FAIL: %0t acknowledge enable moved %0.3f ns after the last clk_cfg edge (ack_seen %b, dsp_alive %b)",
                 $realtime, $realtime - last_edge, ack_seen, dsp_alive);
      reported++;
    end
  end

  always @(read_data) begin
    if ($realtime > 0.0 && rst_cfg_n === 1'b1 && request === 1'b1 && ack_seen === 1'b1 && dsp_alive === 1'b1) begin
      cll_tb_probe_count::failures++;
      if (reported < 4)
        $display("BENCH FAIL: %0t read_data moved to 0x%08h while cfg_rdata may load it", $realtime, read_data);
      reported++;
    end
  end

endmodule

// READ SIDE OUTPUTS
// Bound to the modem interface. ref_iq and the register bank sample the FIFO read sides, the
// events and the counters on clk_qtr without being cleared with them, so each value they can
// take (a carrier's word or zero, an event, a count) may move only in the time step of a clk_qtr
// edge, also when rst_bb_n or rst_dsp_n asserts between edges.
module cll_tb_read_side_timing (
  input logic         clk_qtr,
  input logic [127:0] words,
  input logic [1:0]   events,
  input logic [127:0] counts
);

  realtime last_edge = -1.0;
  int      reported = 0;

  initial cll_tb_probe_count::read_sides++;

  always @(posedge clk_qtr) last_edge = $realtime;

  always @(words or events or counts) begin
    if ($realtime > 0.0 && $realtime != last_edge) begin
      cll_tb_probe_count::failures++;
      if (reported < 4)
        $display("BENCH FAIL: %0t FIFO read side output moved %0.3f ns after the last clk_qtr edge (events %b)",
                 $realtime, $realtime - last_edge, events);
      reported++;
    end
  end

endmodule

// FIFO STORAGE INPUTS
// Bound to every modem FIFO. The storage has no reset, so its write enable, address and data
// may move only in the time step of a clk_bb edge, also when rst_bb_n or rst_dsp_n asserts
// between edges.
module cll_tb_storage_timing (
  input logic        wr_clk,
  input logic        wr_push,
  input logic [3:0]  wr_binary,
  input logic [31:0] wr_data
);

  realtime last_edge = -1.0;
  int      reported = 0;

  initial cll_tb_probe_count::storages++;

  always @(posedge wr_clk) last_edge = $realtime;

  always @(wr_push or wr_binary or wr_data) begin
    if ($realtime > 0.0 && $realtime != last_edge) begin
      cll_tb_probe_count::failures++;
      if (reported < 4)
        $display("BENCH FAIL: %0t %m: FIFO storage input moved %0.3f ns after the last clk_bb edge (push %b, address %0d)",
                 $realtime, $realtime - last_edge, wr_push, wr_binary[2:0]);
      reported++;
    end
  end

endmodule

// CONTROL RESET RELEASE
// Bound to the bench. The two synchronizers of rst_dsp_n in the reset generator may see the
// pin one clk_dsp edge apart. At every third release the table-stop synchronizer's output is
// forced high one edge ahead of the DSP reset synchronizer, and at every third one edge behind
// it. The control reset must then still rise together with release_q, and control_q must be
// high whenever release_q is, so that release_q's asynchronous fall never reaches the control
// reset.
module cll_tb_control_release;

  bit      first_stage = 1'b0;
  bit      control_was = 1'b0;
  int      reported = 0;

  task automatic report(input string text);
    cll_tb_probe_count::failures++;
    if (reported < 4) $display("BENCH FAIL: %0t %s", $realtime, text);
    reported++;
  endtask

  always @(posedge cll_top_tb.dut.u_rstgen.clk_dsp) begin
    #0.1;
    if (cll_top_tb.test_mode === 1'b0 && cll_top_tb.dut.u_rstgen.u_dsp_sync.stage[0] === 1'b1 && !first_stage) begin
      cll_tb_probe_count::releases++;
      case (cll_tb_probe_count::releases % 3)
        1: begin
          cll_tb_probe_count::early_stops++;
          force cll_top_tb.dut.u_rstgen.u_stop_sync.q = 1'b1;
          @(negedge cll_top_tb.dut.u_rstgen.clk_dsp);
          release cll_top_tb.dut.u_rstgen.u_stop_sync.q;
        end
        2: begin
          cll_tb_probe_count::late_stops++;
          @(posedge cll_top_tb.dut.u_rstgen.clk_dsp);
          #0.1;
          force cll_top_tb.dut.u_rstgen.u_stop_sync.q = 1'b0;
          @(negedge cll_top_tb.dut.u_rstgen.clk_dsp);
          release cll_top_tb.dut.u_rstgen.u_stop_sync.q;
        end
        default: begin
        end
      endcase
    end
    first_stage = (cll_top_tb.dut.u_rstgen.u_dsp_sync.stage[0] === 1'b1);
  end

  always @(posedge cll_top_tb.dut.u_rstgen.clk_dsp) begin
    #0.2;
    if (cll_top_tb.dut.u_rstgen.release_q === 1'b1 && cll_top_tb.dut.u_rstgen.control_q !== 1'b1)
      report("control_q low while release_q is high");
    if (cll_top_tb.dut.u_rstgen.rst_control_n === 1'b1 && !control_was && cll_top_tb.dut.u_rstgen.release_q !== 1'b1)
      report("control reset released before release_q");
    control_was = (cll_top_tb.dut.u_rstgen.rst_control_n === 1'b1);
  end

endmodule

// PROBE SUMMARY
// A probe that was never bound judges nothing, so the count is checked at the end.
module cll_tb_probe_summary;
  final begin
    if (cll_tb_probe_count::tables != 1 || cll_tb_probe_count::gates < 3)
      $display("BENCH FAIL: probes bound to %0d channel-table SRAMs and %0d clock gates, 1 and at least 3 expected",
               cll_tb_probe_count::tables, cll_tb_probe_count::gates);
    else if (cll_tb_probe_count::dividers != 1 || cll_tb_probe_count::cleared_edges == 0)
      $display("BENCH FAIL: divider probe bound %0d times and judged %0d cleared edges, 1 and some expected",
               cll_tb_probe_count::dividers, cll_tb_probe_count::cleared_edges);
    else if (cll_tb_probe_count::export_windows != 6 || cll_tb_probe_count::export_captures == 0)
      $display("BENCH FAIL: export window probe bound %0d times and judged %0d captures, 6 (four carriers and the bench's two) and some expected",
               cll_tb_probe_count::export_windows, cll_tb_probe_count::export_captures);
    else if (cll_tb_probe_count::ack_ports != 1 || cll_tb_probe_count::read_sides != 1 || cll_tb_probe_count::storages != 4
             || cll_tb_probe_count::early_stops == 0)
      $display("BENCH FAIL: acknowledge, read side and FIFO storage probes bound %0d, %0d and %0d times, %0d releases with an early stop, 1, 1, 4 and some expected",
               cll_tb_probe_count::ack_ports, cll_tb_probe_count::read_sides, cll_tb_probe_count::storages,
               cll_tb_probe_count::early_stops);
    else begin
      $display("control release probe: %0d releases of rst_dsp_n, %0d with the stop forced early and %0d late",
               cll_tb_probe_count::releases, cll_tb_probe_count::early_stops, cll_tb_probe_count::late_stops);
      $display("export window probe: %0d captures judged in the four carriers and the bench's two", cll_tb_probe_count::export_captures);
      $display("divider probe: %0d clk_dsp edges judged after a cleared edge", cll_tb_probe_count::cleared_edges);
      $display("probes: %0d channel-table SRAM, %0d clock gates, %0d timing failures",
               cll_tb_probe_count::tables, cll_tb_probe_count::gates, cll_tb_probe_count::failures);
    end
  end
endmodule

bind cll_top_tb cll_tb_probe_summary u_probe_summary ();

bind cll_top_tb cll_tb_control_release u_control_release ();

bind cll_ctrl_if cll_tb_ack_timing u_ack_timing_check (
  .clk_cfg   (clk_cfg),
  .rst_cfg_n (rst_cfg_n),
  .request   (request),
  .ack_seen  (ack_seen),
  .dsp_alive (dsp_alive),
  .read_data (read_data)
);

bind cll_async_fifo cll_tb_storage_timing u_storage_check (
  .wr_clk    (wr_clk),
  .wr_push   (wr_push),
  .wr_binary (wr_binary),
  .wr_data   (wr_data)
);

bind cll_modem_if cll_tb_read_side_timing u_read_side_check (
  .clk_qtr (clk_qtr),
  .words   ({fifo_empty[0] ? 32'h0 : fifo_data[0], fifo_empty[1] ? 32'h0 : fifo_data[1],
             fifo_empty[2] ? 32'h0 : fifo_data[2], fifo_empty[3] ? 32'h0 : fifo_data[3]}),
  .events  ({underflow_event, stall_event}),
  .counts  ({underflow_count[0], underflow_count[1], underflow_count[2], underflow_count[3],
             stall_count[0], stall_count[1], stall_count[2], stall_count[3]})
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist cll_tb_sram_timing u_timing_check (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_REN  (A_REN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN)
);

bind sg13g2_slgcp_1 cll_tb_gate_timing u_timing_check (
  .CLK  (CLK),
  .GATE (GATE),
  .GCLK (GCLK)
);

bind cll_clkgen cll_tb_divider_pattern u_pattern_check (
  .clk_dsp_root  (clk_dsp_root),
  .rst_divider_n (rst_divider_n),
  .clk_half      (clk_half),
  .clk_qtr       (clk_qtr)
);

bind cll_cancel cll_tb_export_window u_export_window_check (
  .clk_dsp     (clk_dsp),
  .rst_n       (rst_n),
  .dsp_phase   (dsp_phase),
  .export_i    (export_i),
  .export_i_on (export_i_on),
  .export_q    (export_q),
  .cancel_out  (cancel_out)
);
