// Forward gain K of a training from the best lag's correlation, the reference energy and GAIN.
module cll_gain_estimate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] magnitude,       // CORDIC magnitude of the best lag, held until the next search
  input  logic [27:0] scaled_ref,      // G, the reference energy >> 12, held likewise
  input  logic [9:0]  gain,            // GAIN during the training
  output logic        ready,
  output logic [9:0]  estimate         // K, value/1024
);

  // K = 4 x 39797 x magnitude / (G x GAIN), truncated and limited to 1023. 39797 is
  // 2^16 / 1.64676, which takes out the CORDIC's gain.
  localparam logic [15:0] INVERSE_GAIN = 16'd39797;

  typedef enum logic [1:0] {
    G_IDLE,
    G_MULTIPLY,
    G_SCALE,
    G_DIVIDE
  } estimate_state_t;

  estimate_state_t state;
  logic [3:0]      step;
  logic [49:0]     remainder;
  logic [47:0]     divisor;
  logic [10:0]     quotient;
  logic            dividing;
  logic [50:0]     augend;
  logic [50:0]     addend;
  logic [50:0]     trial;
  logic [37:0]     divisor_step;  // G x GAIN stays below 2^38

  // One adder takes the dividend's steps and then the trial subtractions.
  assign dividing = (state == G_DIVIDE);
  assign augend = dividing ? {1'b0, remainder} : {1'b0, remainder[48:0], 1'b0};
  assign addend = dividing ? ~{3'd0, divisor} : INVERSE_GAIN[step] ? {19'd0, magnitude} : 51'd0;
  assign trial = augend + addend + 51'(dividing);
  assign divisor_step = {divisor[36:0], 1'b0} + (gain[step] ? {10'd0, scaled_ref} : 38'd0);

  // Both products are formed by shift and add, MSB first, the dividend over the 16 bits
  // of the constant and the divisor over GAIN's bits in the last 10 of those steps. The
  // division then takes one quotient bit a cycle, from 2^10 down.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= G_IDLE;
      step <= '0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      ready <= 1'b0;
    end else if (start) begin
      state <= G_MULTIPLY;
      step <= 4'd15;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      ready <= 1'b0;
    end else begin
      case (state)
        G_MULTIPLY: begin
          remainder <= trial[49:0];
          if (step < 4'd10) begin
            divisor <= {10'd0, divisor_step};
          end
          step <= step - 4'd1;
          if (step == '0) begin
            state <= G_SCALE;
          end
        end
        G_SCALE: begin
          remainder <= {remainder[47:0], 2'b00};
          divisor <= {divisor[37:0], 10'd0};
          step <= 4'd10;
          state <= G_DIVIDE;
        end
        G_DIVIDE: begin
          if (!trial[50]) begin
            remainder <= trial[49:0];
          end
          quotient <= {quotient[9:0], !trial[50]};
          divisor <= {1'b0, divisor[47:1]};
          step <= step - 4'd1;
          if (step == '0) begin
            ready <= 1'b1;
            state <= G_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // A quotient of 1024 or more, or no divisor, gives the largest K.
  assign estimate = quotient[10] ? 10'd1023 : quotient[9:0];

endmodule
