// Capture sequencer and SRAM port control for the reference and feedback captures.
module cll_capture (
  input  logic        clk_qtr,
  input  logic        rst_n,
  input  logic        half_phase,                 // clk_half cycle ends on a clk_qtr edge
  input  logic        start,
  input  logic [5:0]  lag,
  input  logic        search_read,
  input  logic        search_write,             // the search's projected reference word
  input  logic [8:0]  search_reference_address,
  input  logic [8:0]  search_feedback_address,
  output logic        busy,
  output logic        done,
  output logic        reference_enable,
  output logic        reference_write,
  output logic [8:0]  reference_address,
  output logic        feedback_enable,
  output logic        feedback_write,
  output logic [8:0]  feedback_address,
  output logic        read,
  output logic        write
);

  // SEQUENCE
  // One counter covers both captures: reference samples are written while it
  // is below 512, feedback samples from the lag plus one to the lag plus 512.
  // The open carrier's feedback runs one loop sample behind the decimator
  // output, and the extra count keeps the lag that the search reports.
  logic [9:0] elapsed;
  logic [5:0] capture_lag;
  logic [9:0] first;
  logic [9:0] last;
  logic [8:0] feedback_offset;

  assign first = {4'd0, capture_lag} + 10'd1;
  assign last = {4'd0, capture_lag} + 10'd512;
  assign feedback_offset = 9'(elapsed - first);

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      elapsed <= '0;
      capture_lag <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      elapsed <= '0;
      capture_lag <= lag;
    end else if (busy) begin
      if (elapsed == last) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      elapsed <= elapsed + 10'd1;
    end
  end

  // SRAM ACCESS
  // Each sample is written on the clk_half edge halfway through its clk_qtr
  // cycle, so it is written once and the clk_qtr data has a full clk_half
  // cycle of setup.
  logic write_slot;

  assign write_slot = busy && !half_phase;
  assign reference_write = (write_slot && !elapsed[9]) || write;
  assign feedback_write = write_slot && (elapsed >= first);
  assign read = search_read && !busy;
  assign write = search_write && !busy;
  assign reference_address = busy ? elapsed[8:0] : search_reference_address;
  assign feedback_address = busy ? feedback_offset : search_feedback_address;

  assign reference_enable = reference_write || read;
  assign feedback_enable = feedback_write || read;

endmodule
