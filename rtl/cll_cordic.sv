// Iterative vectoring CORDIC giving the angle of a correlation sum.
module cll_cordic
  import cll_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic signed [ACC_WIDTH-1:0] x_in,
  input  logic signed [ACC_WIDTH-1:0] y_in,
  output logic                        done,
  output logic        [PHASE_WIDTH-1:0] theta,
  output logic        [31:0]            magnitude  // 1.6468 times |(x_in, y_in)| >> 12, with done
);

  localparam int INPUT_SHIFT = 12;
  localparam int ITERATIONS = 16;
  localparam int ANGLE_WIDTH = 20;  // full circle is 2^20

  logic signed [31:0]            x;
  logic signed [31:0]            y;
  logic        [ANGLE_WIDTH-1:0] z;
  logic        [3:0]             step;
  logic                          busy;
  logic signed [31:0]            x_scaled;
  logic signed [31:0]            y_scaled;
  logic signed [31:0]            x_shifted;
  logic signed [31:0]            y_shifted;
  logic        [ANGLE_WIDTH-1:0] arctangent;
  logic                          y_negative;

  // INPUT SCALING
  assign x_scaled = 32'(x_in >>> INPUT_SHIFT);
  assign y_scaled = 32'(y_in >>> INPUT_SHIFT);

  // ARCTANGENT TABLE
  always_comb begin
    case (step)
      4'd0:    arctangent = 20'd131072;
      4'd1:    arctangent = 20'd77376;
      4'd2:    arctangent = 20'd40884;
      4'd3:    arctangent = 20'd20753;
      4'd4:    arctangent = 20'd10417;
      4'd5:    arctangent = 20'd5213;
      4'd6:    arctangent = 20'd2607;
      4'd7:    arctangent = 20'd1304;
      4'd8:    arctangent = 20'd652;
      4'd9:    arctangent = 20'd326;
      4'd10:   arctangent = 20'd163;
      4'd11:   arctangent = 20'd81;
      4'd12:   arctangent = 20'd41;
      4'd13:   arctangent = 20'd20;
      4'd14:   arctangent = 20'd10;
      default: arctangent = 20'd5;
    endcase
  end

  // ITERATIONS
  // One adder for each register, subtracting through the inverted operand and the carry in.
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign y_negative = y[31];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      step <= 4'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= 4'd0;
        // A vector in the left half-plane is turned by 180 degrees first.
        if (x_scaled < 0) begin
          x <= -x_scaled;
          y <= -y_scaled;
          z <= 20'h80000;
        end else begin
          x <= x_scaled;
          y <= y_scaled;
          z <= '0;
        end
      end else if (busy) begin
        x <= x + (y_shifted ^ {32{y_negative}}) + 32'(y_negative);
        y <= y + (x_shifted ^ {32{!y_negative}}) + 32'(!y_negative);
        z <= z + (arctangent ^ {ANGLE_WIDTH{y_negative}}) + ANGLE_WIDTH'(y_negative);
        step <= step + 4'd1;
        if (step == 4'(ITERATIONS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // RESULT
  assign theta = PHASE_WIDTH'((z + 20'd8) >> 4);
  assign magnitude = x;

endmodule
