// Asynchronous FIFO with Gray-coded pointers between two clocks.
module cll_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  // Pointers carry one bit beyond the address to tell full from empty, and cross in Gray
  // code so a sample taken mid-change is either the old or the new count, as described in
  // "FIFO (computing and electronics)", sections "Asynchronous FIFO" and "Memory address registers".
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_WIDTH = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0]     memory [DEPTH];
  logic [PTR_WIDTH-1:0] wr_binary;
  logic [PTR_WIDTH-1:0] wr_gray;
  logic [PTR_WIDTH-1:0] wr_binary_next;
  logic [PTR_WIDTH-1:0] rd_binary;
  logic [PTR_WIDTH-1:0] rd_gray;
  logic [PTR_WIDTH-1:0] rd_binary_next;
  logic [PTR_WIDTH-1:0] rd_gray_on_wr;
  logic [PTR_WIDTH-1:0] wr_gray_on_rd;
  logic                 wr_push;
  logic                 rd_pop;

  // WRITE SIDE
  assign wr_full = (wr_gray == {~rd_gray_on_wr[PTR_WIDTH-1:PTR_WIDTH-2], rd_gray_on_wr[PTR_WIDTH-3:0]});
  assign wr_push = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + PTR_WIDTH'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // READ SIDE
  assign rd_empty = (rd_gray == wr_gray_on_rd);
  assign rd_pop = rd_en & ~rd_empty;
  assign rd_binary_next = rd_binary + PTR_WIDTH'(1);
  assign rd_data = memory[rd_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // POINTER SYNCHRONIZERS
  for (genvar i = 0; i < PTR_WIDTH; i++) begin : g_sync
    cll_sync2 u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_on_wr[i])
    );

    cll_sync2 u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_on_rd[i])
    );
  end

endmodule
