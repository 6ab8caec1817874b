`timescale 1ns / 1ps

module cll_tb_modem (
  input  logic        clk_bb,
  input  logic        rst_bb_n,
  input  logic        bb_ready,
  input  longint      dsp_cycle,
  output logic        bb_valid,
  output logic [31:0] bb_iq,
  output logic [1:0]  bb_carrier
);

  localparam int LOG_DEPTH = 8192;

  // PENDING WORDS
  logic [33:0] queue[$];

  // ACCEPTED WORDS, PER CARRIER
  logic [31:0] accepted_iq[4][LOG_DEPTH];
  longint      accepted_at[4][LOG_DEPTH];  // clk_dsp cycle of acceptance
  int          accepted[4];
  int          stalls[4];                  // edges at which a held word waited for a full FIFO
  bit          holding = 1'b0;
  int          held_carrier = 0;
  int          low_edges = 0;

  initial begin
    bb_valid         = 1'b0;
    bb_iq            = '0;
    bb_carrier       = '0;
    for (int c = 0; c < 4; c++) begin
      accepted[c] = 0;
      stalls[c] = 0;
    end
  end

  task automatic push(input int carrier, input logic [31:0] iq);
    queue.push_back({carrier[1:0], iq});
  endtask

  task automatic flush_queue();
    queue.delete();
  endtask

  function automatic int pending();
    return queue.size();
  endfunction

  task automatic clear_stalls(input int carrier);
    stalls[carrier] = 0;
  endtask

  // A word is taken on the rising edge where both bb_valid and bb_ready are high and
  // rst_bb_n is released, and the next word is put out half a cycle later. After a
  // transfer bb_ready stays low for one edge while the word moves on, and every
  // further low edge is a stall of the held word's carrier.
  always @(posedge clk_bb) begin
    if (!rst_bb_n) begin
      holding = 1'b0;
    end else if (holding) begin
      if (bb_ready) begin
        if (low_edges > 1) stalls[held_carrier] += low_edges - 1;
        holding = 1'b0;
      end else begin
        low_edges++;
      end
    end

    if (bb_valid && bb_ready && rst_bb_n) begin
      if (accepted[bb_carrier] < LOG_DEPTH) begin
        accepted_iq[bb_carrier][accepted[bb_carrier]] = bb_iq;
        accepted_at[bb_carrier][accepted[bb_carrier]] = dsp_cycle;
      end
      accepted[bb_carrier]++;
      void'(queue.pop_front());
      holding = 1'b1;
      held_carrier = int'(bb_carrier);
      low_edges = 0;
    end
  end

  bit          paused = 1'b0;            // holds bb_valid low and keeps the queue

  always @(negedge clk_bb) begin
    if (queue.size() > 0 && !paused) begin
      bb_valid   <= 1'b1;
      bb_carrier <= queue[0][33:32];
      bb_iq      <= queue[0][31:0];
    end else begin
      bb_valid   <= 1'b0;
      bb_carrier <= '0;
      bb_iq      <= '0;
    end
  end

endmodule
