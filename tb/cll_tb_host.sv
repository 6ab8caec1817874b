`timescale 1ns / 1ps

module cll_tb_host (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_dsp_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  int unsigned ack_timeout = 400;  // clk_cfg cycles
  int          failures    = 0;

  initial begin
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
  end

  // ACCESS
  // The request edge is the rising edge after cfg_req is raised, when the port is
  // idle. The acknowledge must follow 5 to 8 cycles later for a register and 7 to 12
  // for the channel table, and must fall on the first edge that sees cfg_req low.
  longint  cycle = 0;
  longint  last_ack = -1000;
  longint  released = -1000;               // clk_cfg cycle of the last reset release
  realtime raised_at = 0;                  // last request raised
  realtime acked_at = 0;                   // last acknowledge seen
  bit      reset_seen = 0;

  always @(posedge clk_cfg) cycle <= cycle + 1;

  always @(negedge rst_cfg_n or negedge rst_dsp_n) reset_seen = 1;
  always @(posedge rst_cfg_n or posedge rst_dsp_n) released = cycle;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int unsigned waited;
    longint      raised;
    int          latest;
    bit          table_access;

    rdata   = '0;
    table_access = (address >= 12'h200 && address <= 12'h3FF);
    latest = table_access ? 12 : 8;

    // A carrier register write may wait for a sequencer burst, and a switch write for
    // the close of an older switch.
    if (write && address >= 12'h040 && address <= 12'h07F) latest += 10;
    if (write && address >= 12'h010 && address <= 12'h013) latest += 2;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    raised    = cycle;
    raised_at = $realtime;
    // The first access after a release may wait for the synchronizers.
    reset_seen = !rst_cfg_n || !rst_dsp_n || (cycle - released < 24);

    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (!cfg_ack && waited < ack_timeout);

    if (!cfg_ack) begin
      failures++;
      $display("BENCH FAIL: %0t cfg_ack missing %0d clk_cfg cycles after request to 0x%03h (write %0d)",
               $time, waited, address, write);
      cfg_req = 1'b0;
      return;
    end
    if (!reset_seen) begin
      if (raised - last_ack >= 8) begin
        if (waited - 1 < (table_access ? 7 : 5) || waited - 1 > latest) begin
          failures++;
          $display("BENCH FAIL: %0t cfg_ack rose %0d clk_cfg cycles after the request edge to 0x%03h, %0d to %0d expected",
                   $time, waited - 1, address, table_access ? 7 : 5, latest);
        end
      end else if (cycle - last_ack > 8 + latest) begin
        failures++;
        $display("BENCH FAIL: %0t cfg_ack rose %0d clk_cfg cycles after the previous one (0x%03h), at most %0d expected",
                 $time, cycle - last_ack, address, 8 + latest);
      end
    end
    last_ack = cycle;
    acked_at = $realtime;
    rdata   = cfg_rdata;
    cfg_req = 1'b0;

    @(negedge clk_cfg);
    if (cfg_ack && !reset_seen) begin
      failures++;
      $display("BENCH FAIL: %0t cfg_ack still high after the first edge that sampled cfg_req low (0x%03h)",
               $time, address);
    end
    waited = 0;
    while (cfg_ack && waited < ack_timeout) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack) begin
      failures++;
      $display("BENCH FAIL: %0t cfg_ack stuck high after access to 0x%03h", $time, address);
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  // Starts a request without waiting, for accesses cut by a reset.
  task automatic raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
  endtask

  task automatic drop();
    cfg_req = 1'b0;
  endtask

  // HANDSHAKE RULES
  logic req_seen  = 1'b0;
  logic ack_seen  = 1'b0;
  logic [11:0] addr_seen  = '0;
  logic [31:0] wdata_seen = '0;
  logic        write_seen = 1'b0;

  always @(negedge clk_cfg) begin
    if (rst_cfg_n && rst_dsp_n) begin
      if (cfg_ack && !ack_seen && !req_seen) begin
        failures++;
        $display("BENCH FAIL: %0t cfg_ack rose without a request", $time);
      end
      if (!cfg_ack && ack_seen && cfg_req && req_seen) begin
        failures++;
        $display("BENCH FAIL: %0t cfg_ack fell while cfg_req was still high", $time);
      end
    end
    if (cfg_req && req_seen && (cfg_addr != addr_seen || cfg_wdata != wdata_seen || cfg_write != write_seen)) begin
      failures++;
      $display("BENCH FAIL: %0t bench changed a request while cfg_req was high", $time);
    end
    req_seen   <= cfg_req;
    ack_seen   <= cfg_ack;
    addr_seen  <= cfg_addr;
    wdata_seen <= cfg_wdata;
    write_seen <= cfg_write;
  end

endmodule
