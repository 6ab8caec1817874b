// Reset synchronizer with asynchronous assertion and clocked release.
module cll_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= '0;
    end else begin
      stage <= (stage << 1) | STAGES'(1);
    end
  end

  // Scan shift takes the reset straight from the pin so the flops stay controllable.
  assign rst_out_n = test_mode ? rst_in_n : stage[STAGES-1];

endmodule
