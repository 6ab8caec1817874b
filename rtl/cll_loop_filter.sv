// Proportional-integral loop filter that closes the carrier loop in one clk_qtr cycle.
module cll_loop_filter (
  input  logic               clk_qtr,
  input  logic               rst_n,
  input  logic signed [15:0] reference_i,
  input  logic signed [15:0] reference_q,
  input  logic signed [15:0] feedback_i,
  input  logic signed [15:0] feedback_q,
  input  logic [9:0]         gain,          // unsigned, 8 fraction bits
  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,
  input  logic [1:0]         mode,
  input  logic               freeze,
  output logic signed [15:0] loop_i,
  output logic signed [15:0] loop_q,
  output logic signed [15:0] loop_next_i,   // value loaded on the next edge
  output logic signed [15:0] loop_next_q,
  output logic               limited        // output clamp acted this sample
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_OPEN = 2'd1;
  localparam logic [1:0] MODE_CLOSED = 2'd2;
  localparam logic [1:0] MODE_HOLD = 2'd3;

  localparam int OUTPUT_LIMIT = 23170;
  localparam int INTEGRATOR_LIMIT = 23170 * 256;

  // MODE TRACKING
  logic [1:0] previous_mode;
  logic       open_loop;
  logic       preload;

  assign open_loop = (mode == MODE_OPEN);
  assign preload = (mode == MODE_CLOSED) && (previous_mode != MODE_CLOSED);

  // ONE RAIL
  // Returns {integrator, output, clamp flag} for one of I and Q. The output
  // uses the integrator from before the edge, so the integrator adder is off
  // the output path. Every input is an argument, because a continuous
  // assignment re-evaluates a function call only when its arguments change.
  function automatic logic [40:0] rail(
    input logic signed [15:0] reference,
    input logic signed [15:0] feedback,
    input logic signed [23:0] integrator,
    input logic signed [15:0] previous,
    input logic               open,
    input logic               closing,
    input logic               frozen,
    input logic [9:0]         scale,
    input logic [3:0]         proportional_shift,
    input logic [3:0]         integral_shift
  );
    logic signed [16:0] error;
    logic signed [27:0] weighted;
    logic signed [18:0] scaled;
    logic signed [19:0] proportional_sum;
    logic signed [18:0] proportional;
    logic signed [26:0] step;
    logic signed [19:0] step_sum;
    logic [3:0]         step_shift;
    logic signed [27:0] integrated;
    logic signed [28:0] preloaded;
    logic signed [23:0] integrator_next;
    logic signed [20:0] target;
    logic signed [15:0] output_next;
    logic               clamped;

    // error and gain
    error = open ? 17'(reference) : 17'(reference) - 17'(feedback);
    weighted = error * signed'({1'b0, scale});
    scaled = 19'((weighted + 28'sd128) >>> 8);

    // proportional term, rounded by proportional_shift
    proportional_sum = 20'(scaled) + 20'(signed'((20'd1 << proportional_shift) >> 1));
    proportional = 19'(proportional_sum >>> proportional_shift);

    // integrator step with eight fraction bits
    step_shift = integral_shift - 4'd8;
    step_sum = 20'(scaled) + 20'(signed'((20'd1 << step_shift) >> 1));
    if (integral_shift <= 4'd8) begin
      step = 27'(scaled) <<< (4'd8 - integral_shift);
    end else begin
      step = 27'(step_sum >>> step_shift);
    end
    if (frozen) begin
      step = '0;
    end

    // integrator
    if (closing) begin
      preloaded = (29'(previous) - 29'(proportional)) <<< 8;
      integrator_next = 24'(clamp(preloaded));
    end else begin
      integrated = 28'(integrator) + 28'(step);
      integrator_next = 24'(clamp(29'(integrated)));
    end

    // output
    if (open) begin
      target = 21'(scaled);
    end else if (closing) begin
      target = 21'(previous);
    end else begin
      target = 21'(proportional) + 21'((25'(integrator) + 25'sd128) >>> 8);
    end
    clamped = 1'b1;
    if (target > 21'(OUTPUT_LIMIT)) begin
      output_next = 16'(OUTPUT_LIMIT);
    end else if (target < -21'(OUTPUT_LIMIT)) begin
      output_next = -16'(OUTPUT_LIMIT);
    end else begin
      output_next = target[15:0];
      clamped = 1'b0;
    end

    return {integrator_next, output_next, clamped};
  endfunction

  function automatic logic signed [28:0] clamp(input logic signed [28:0] value);
    if (value > 29'(INTEGRATOR_LIMIT)) begin
      return 29'(INTEGRATOR_LIMIT);
    end else if (value < -29'(INTEGRATOR_LIMIT)) begin
      return -29'(INTEGRATOR_LIMIT);
    end
    return value;
  endfunction

  // UPDATE
  logic signed [23:0] integrator_i;
  logic signed [23:0] integrator_q;
  logic [40:0]        rail_i;
  logic [40:0]        rail_q;

  assign rail_i = rail(reference_i, feedback_i, integrator_i, loop_i, open_loop, preload, freeze, gain, kp_shift, ki_shift);
  assign rail_q = rail(reference_q, feedback_q, integrator_q, loop_q, open_loop, preload, freeze, gain, kp_shift, ki_shift);

  logic signed [23:0] integrator_next_i;
  logic signed [23:0] integrator_next_q;
  logic               limited_next;

  always_comb begin
    integrator_next_i = integrator_i;
    integrator_next_q = integrator_q;
    loop_next_i = loop_i;
    loop_next_q = loop_q;
    limited_next = 1'b0;
    case (mode)
      MODE_IDLE: begin
        integrator_next_i = '0;
        integrator_next_q = '0;
        loop_next_i = '0;
        loop_next_q = '0;
      end
      MODE_OPEN: begin
        integrator_next_i = '0;
        integrator_next_q = '0;
        loop_next_i = rail_i[16:1];
        loop_next_q = rail_q[16:1];
        limited_next = rail_i[0] | rail_q[0];
      end
      MODE_CLOSED: begin
        integrator_next_i = rail_i[40:17];
        integrator_next_q = rail_q[40:17];
        loop_next_i = rail_i[16:1];
        loop_next_q = rail_q[16:1];
        limited_next = rail_i[0] | rail_q[0];
      end
      MODE_HOLD: begin
      end
    endcase
  end

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      previous_mode <= MODE_IDLE;
      integrator_i <= '0;
      integrator_q <= '0;
      loop_i <= '0;
      loop_q <= '0;
      limited <= 1'b0;
    end else begin
      previous_mode <= mode;
      integrator_i <= integrator_next_i;
      integrator_q <= integrator_next_q;
      loop_i <= loop_next_i;
      loop_q <= loop_next_q;
      limited <= limited_next;
    end
  end

endmodule
