// Register file and step sequence of the neighbour projection's solve, which runs on the search's trees.
module cll_search_solver
  import cll_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               load,          // prologue pass end
  input  logic [1:0]         pass,
  input  logic signed [15:0] pair,          // Gram entry of the pass's tone and the next one
  input  logic signed [15:0] sum_re,        // R of the pass's tone
  input  logic signed [15:0] sum_im,
  input  logic               run,           // trees and accumulators free

  output logic               issue,         // operands below go to the trees this cycle
  output logic [31:0]        operand_a,     // {i, q}
  output logic [31:0]        operand_b,
  output logic               init,          // the accumulators take init_re and init_im this cycle
  output logic signed [15:0] init_re,
  output logic signed [15:0] init_im,
  output logic [3:0]         mode,          // {vector, shift select}, with issue
  output logic               subtract,      // with issue
  input  logic signed [15:0] result_re,     // the accumulators, saturated
  input  logic signed [15:0] result_im,

  output logic [31:0]        weight [3],     // b of each tone
  output logic               measured,      // result_wide holds the sum of |R|^2 this cycle
  output logic               done
);

  localparam logic signed [15:0] RECIPROCAL = 16'sd18725;  // 2^29 / 28672
  localparam logic signed [15:0] DIAGONAL = 16'sd28672;
  localparam logic signed [15:0] PIVOT_MIN = 16'sd2049;

  localparam logic [3:0] SHIFT_15 = 4'd0;
  localparam logic [3:0] SHIFT_14 = 4'd1;
  localparam logic [3:0] SHIFT_11 = 4'd2;
  localparam logic [3:0] SHIFT_13 = 4'd3;  // l3, in Q13 as it can pass 1
  localparam logic [3:0] SHIFT_0 = 4'd4;
  localparam logic [3:0] VECTOR = 4'd8;

  // REGISTERS
  logic signed [15:0] g01;                  // l3 once step 4 has run
  logic signed [15:0] g02;
  logic signed [15:0] g12;                  // e once step 3 has run
  logic signed [15:0] l1;
  logic signed [15:0] l2;
  logic signed [15:0] r2;
  logic signed [15:0] r3;
  logic signed [15:0] slot_re [3];
  logic signed [15:0] slot_im [3];
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      weight[t] = {slot_re[t], slot_im[t]};
    end
  end

  // STEPS
  // One tree operation every five cycles: issue, two tree stages, the accumulators, the write.
  // Three measuring operations sum |R|^2 of the slots first. Steps 0 to 6 then factor the Gram
  // matrix, and 7 to 15 run on both components at once.
  typedef enum logic [2:0] {S_IDLE, S_OPERATE, S_DIVIDE, S_DONE, S_MEASURE} state_t;

  state_t             state;
  logic [4:0]         step;
  logic [2:0]         beat;
  logic [16:0]        remainder;
  logic [14:0]        quotient;
  logic [3:0]         count;
  logic signed [15:0] pivot;
  logic [1:0]         slot;                 // measured slot

  logic               first;                // the step's first operation loads init
  logic               last;                 // the step's result is written
  logic               divide;               // the result is a pivot

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    init_re = '0;
    init_im = '0;
    mode = SHIFT_15;
    subtract = 1'b1;
    first = 1'b1;
    last = 1'b1;
    divide = 1'b0;
    case (step)
      5'd0: begin operand_a = {g01, 16'd0}; operand_b = {RECIPROCAL, 16'd0}; mode = SHIFT_14; subtract = 1'b0; end
      5'd1: begin operand_a = {g02, 16'd0}; operand_b = {RECIPROCAL, 16'd0}; mode = SHIFT_14; subtract = 1'b0; end
      5'd2: begin operand_a = {l1, 16'd0}; operand_b = {g01, 16'd0}; init_re = DIAGONAL; divide = 1'b1; end
      5'd3: begin operand_a = {l2, 16'd0}; operand_b = {g01, 16'd0}; init_re = g12; end
      5'd4: begin operand_a = {g12, 16'd0}; operand_b = {r2, 16'd0}; mode = SHIFT_13; subtract = 1'b0; end
      5'd5: begin operand_a = {l2, 16'd0}; operand_b = {g02, 16'd0}; init_re = DIAGONAL; last = 1'b0; end
      5'd6: begin operand_a = {g01, 16'd0}; operand_b = {g12, 16'd0}; mode = SHIFT_13; first = 1'b0; divide = 1'b1; end
      5'd7: begin operand_a = {slot_re[0], slot_im[0]}; operand_b = {16'd0, l1}; mode = VECTOR;
                  init_re = slot_re[1]; init_im = slot_im[1]; end
      5'd8: begin operand_a = {slot_re[0], slot_im[0]}; operand_b = {16'd0, l2}; mode = VECTOR;
                  init_re = slot_re[2]; init_im = slot_im[2]; last = 1'b0; end
      5'd9: begin operand_a = {slot_re[1], slot_im[1]}; operand_b = {16'd0, g01}; mode = VECTOR | SHIFT_13; first = 1'b0; end
      5'd10: begin operand_a = {slot_re[0], slot_im[0]}; operand_b = {16'd0, RECIPROCAL};
                   mode = VECTOR | SHIFT_14; subtract = 1'b0; end
      5'd11: begin operand_a = {slot_re[1], slot_im[1]}; operand_b = {16'd0, r2}; mode = VECTOR | SHIFT_11; subtract = 1'b0; end
      5'd12: begin operand_a = {slot_re[2], slot_im[2]}; operand_b = {16'd0, r3}; mode = VECTOR | SHIFT_11; subtract = 1'b0; end
      5'd13: begin operand_a = {slot_re[2], slot_im[2]}; operand_b = {16'd0, g01}; mode = VECTOR | SHIFT_13;
                   init_re = slot_re[1]; init_im = slot_im[1]; end
      5'd14: begin operand_a = {slot_re[1], slot_im[1]}; operand_b = {16'd0, l1}; mode = VECTOR;
                   init_re = slot_re[0]; init_im = slot_im[0]; last = 1'b0; end
      default: begin operand_a = {slot_re[2], slot_im[2]}; operand_b = {16'd0, l2}; mode = VECTOR; first = 1'b0; end
    endcase
    if (state == S_MEASURE) begin
      operand_a = {slot_re[slot], slot_im[slot]};
      operand_b = {slot_re[slot], slot_im[slot]};
      init_re = '0;
      init_im = '0;
      mode = SHIFT_0;
      subtract = 1'b0;
      first = (slot == 2'd0);
      last = 1'b0;
      divide = 1'b0;
    end
  end

  assign issue = (state == S_OPERATE || state == S_MEASURE) & (beat == 3'd0);
  assign init = issue & first;

  // DIVIDER
  // 2^26 / pivot, one quotient bit a cycle; below PIVOT_MIN the pivot drops its tone.
  logic [16:0] remainder_shifted;
  logic        fits;

  assign remainder_shifted = {remainder[15:0], 1'b0};
  assign fits = (remainder_shifted >= 17'(pivot));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      step <= '0;
      beat <= '0;
      remainder <= '0;
      quotient <= '0;
      count <= '0;
      pivot <= '0;
      slot <= '0;
      g01 <= '0;
      g02 <= '0;
      g12 <= '0;
      l1 <= '0;
      l2 <= '0;
      r2 <= '0;
      r3 <= '0;
      for (int t = 0; t < 3; t++) begin
        slot_re[t] <= '0;
        slot_im[t] <= '0;
      end
    end else begin
      if (load) begin
        slot_re[pass] <= sum_re;
        slot_im[pass] <= sum_im;
        case (pass)
          2'd0: g01 <= pair;
          2'd1: g12 <= pair;
          default: g02 <= pair;
        endcase
        state <= S_IDLE;
      end

      case (state)
        S_IDLE: begin
          if (run && !load) begin
            step <= '0;
            beat <= '0;
            slot <= '0;
            state <= S_MEASURE;
          end
        end
        S_MEASURE: begin
          beat <= (beat == 3'd4) ? 3'd0 : beat + 3'd1;
          if (beat == 3'd4) begin
            slot <= slot + 2'd1;
            if (slot == 2'd2) begin
              state <= S_OPERATE;
            end
          end
        end
        S_OPERATE: begin
          beat <= (beat == 3'd4) ? 3'd0 : beat + 3'd1;
          if (beat == 3'd4) begin
            step <= step + 5'd1;
            if (last) begin
              case (step)
                5'd0: l1 <= result_re;
                5'd1: l2 <= result_re;
                5'd3: g12 <= result_re;
                5'd4: g01 <= result_re;
                5'd7, 5'd11, 5'd13: begin slot_re[1] <= result_re; slot_im[1] <= result_im; end
                5'd9, 5'd12: begin slot_re[2] <= result_re; slot_im[2] <= result_im; end
                5'd10, 5'd15: begin slot_re[0] <= result_re; slot_im[0] <= result_im; end
                default: begin
                end
              endcase
            end
            if (divide) begin
              pivot <= result_re;
              remainder <= 17'd2048;
              quotient <= '0;
              count <= '0;
              state <= S_DIVIDE;
            end
            if (step == 5'd15) begin
              state <= S_DONE;
            end
          end
        end
        S_DIVIDE: begin
          remainder <= fits ? remainder_shifted - 17'(pivot) : remainder_shifted;
          quotient <= {quotient[13:0], fits};
          count <= count + 4'd1;
          if (count == 4'd14) begin
            if (step == 5'd3) begin
              r2 <= (pivot < PIVOT_MIN) ? '0 : 16'({quotient[13:0], fits});
            end else begin
              r3 <= (pivot < PIVOT_MIN) ? '0 : 16'({quotient[13:0], fits});
            end
            beat <= '0;
            state <= S_OPERATE;
          end
        end
        default: begin
        end
      endcase
      // A cancelled search takes the trees back at any step.
      if (!run) begin
        state <= S_IDLE;
      end
    end
  end

  assign measured = (state == S_MEASURE) & (slot == 2'd2) & (beat == 3'd4);
  assign done = (state == S_DONE);

endmodule
