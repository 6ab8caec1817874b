// Access port of the channel table shared by the sequencer and the control port.
module cll_chan_table
  import cll_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       table_run,  // low from one clk_qtr edge before rst_n

  input  logic                       seq_request,
  input  logic                       seq_write,
  input  logic [CHANNEL_WIDTH-1:0]   seq_address,
  input  logic [31:0]                seq_write_data,
  output logic                       seq_done,

  input  logic                       host_request,
  input  logic                       host_write,
  input  logic [CHANNEL_WIDTH-1:0]   host_address,
  input  logic [31:0]                host_write_data,
  output logic                       host_grant,
  output logic                       host_done,

  output logic [31:0]                read_data,

  output logic                       sram_enable,
  output logic                       sram_write,
  output logic                       sram_read,
  output logic [CHANNEL_WIDTH-1:0]   sram_address,
  output logic [31:0]                sram_write_data,
  input  logic [31:0]                sram_read_data
);

  logic                     enable_q;
  logic                     write_q;
  logic [CHANNEL_WIDTH-1:0] address_q;
  logic [31:0]              write_data_q;
  logic                     seq_pending;
  logic                     host_pending;

  // ARBITRATION
  // The sequencer asks for single edges only and always wins, and the control port retries
  // in the next cycle.
  assign host_grant = host_request & ~seq_request;

  // SRAM CONTROLS
  // These flops have no reset, so a reset never moves the macro's inputs between clock edges.
  // table_run falls one clk_qtr edge before rst_n, so an access set up while the logic is
  // being cleared never reaches the macro and the table keeps its contents.
  always_ff @(posedge clk) begin
    enable_q <= seq_request | host_grant;
    write_q <= seq_request ? seq_write : host_write;
    address_q <= seq_request ? seq_address : host_address;
    write_data_q <= seq_request ? seq_write_data : host_write_data;
  end

  assign sram_enable = enable_q & table_run;
  assign sram_write = enable_q & table_run & write_q;
  assign sram_read = enable_q & table_run & ~write_q;
  assign sram_address = address_q;
  assign sram_write_data = write_data_q;

  // COMPLETION
  // Read data leaves the macro after the edge that follows the grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_pending <= 1'b0;
      host_pending <= 1'b0;
      seq_done <= 1'b0;
      host_done <= 1'b0;
    end else begin
      seq_pending <= seq_request;
      host_pending <= host_grant;
      seq_done <= seq_pending;
      host_done <= host_pending;
    end
  end

  assign read_data = sram_read_data;

endmodule
