module pia_clock_gate (
  input  wire clock,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clock
);

  ICGx2_ASAP7_75t_L icg (
    .CLK(clock),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clock)
  );

endmodule
