module hxu_clock_gate (
  input  logic enable,
  input  logic test_enable,
  input  logic clock,
  output logic gated_clock
);

  ICGx2_ASAP7_75t_R u_cell (
    .ENA (enable),
    .SE  (test_enable),
    .CLK (clock),
    .GCLK(gated_clock)
  );

endmodule
