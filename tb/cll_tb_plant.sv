`timescale 1ns / 1ps

module cll_tb_plant (
  input  logic              clk_dsp,
  input  logic signed [13:0] dac_data,
  input  logic              adc_phase,
  output logic signed [11:0] adc_data
);

  localparam int HISTORY = 512;
  localparam int HALF_TAPS = 15;  // Hilbert filter reaches 15 samples either side

  // SETTINGS
  bit     enable         = 1'b0;
  int     delay          = 40;    // clk_dsp cycles from DAC launch to ADC capture, Hilbert delay included
  real    gain           = 0.25;
  real    rotation       = 0.0;   // radians, added to the carrier phase
  bit     override       = 1'b0;
  logic signed [11:0] override_value = '0;

  // STATE
  real    history[HISTORY];
  int     head = 0;
  real    hilbert[2*HALF_TAPS+1];
  longint clipped = 0;
  logic signed [11:0] converted = '0;

  initial begin
    for (int i = 0; i < HISTORY; i++) history[i] = 0.0;
    for (int i = -HALF_TAPS; i <= HALF_TAPS; i++) begin
      real window;
      window = 0.42 + 0.5 * $cos(3.14159265358979 * i / (HALF_TAPS + 1))
                    + 0.08 * $cos(2.0 * 3.14159265358979 * i / (HALF_TAPS + 1));
      if (i % 2 == 0) hilbert[i + HALF_TAPS] = 0.0;
      else            hilbert[i + HALF_TAPS] = window * 2.0 / (3.14159265358979 * i);
    end
  end

  function automatic real past(input int age);
    return history[(head - age + 2 * HISTORY) % HISTORY];
  endfunction

  // The output for a capture at edge k+1 is centred on the DAC sample launched at
  // edge k+1-delay. The rotation is cos(r) x - sin(r) H{x}, and the Hilbert filter
  // looks HALF_TAPS samples ahead of that centre, so delay must exceed HALF_TAPS
  // unless the rotation is zero.
  function automatic logic signed [11:0] response();
    real direct;
    real quadrature;
    real value;
    direct = past(delay - 1);
    quadrature = 0.0;
    for (int i = -HALF_TAPS; i <= HALF_TAPS; i++)
      quadrature += hilbert[i + HALF_TAPS] * past(delay - 1 + i);
    value = gain * ($cos(rotation) * direct - $sin(rotation) * quadrature);
    if (value > 2047.0) begin
      clipped++;
      return 12'sd2047;
    end
    if (value < -2048.0) begin
      clipped++;
      return -12'sd2048;
    end
    return 12'($rtoi(value >= 0.0 ? value + 0.5 : value - 0.5));
  endfunction

  // DAC samples are taken mid-cycle, and the ADC word for the next clk_half edge is
  // put out in the same half cycle.
  always @(negedge clk_dsp) begin
    head = (head + 1) % HISTORY;
    history[head] = real'(dac_data);
    if (!enable)
      converted <= '0;
    else if (adc_phase)
      converted <= response();
  end

  assign adc_data = override ? override_value : converted;

endmodule
