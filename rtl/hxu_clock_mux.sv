module hxu_clock_mux (
  input  logic select,
  input  logic clock_a,
  input  logic clock_b,
  output logic clock_out
);

  assign clock_out = select ? clock_b : clock_a;

endmodule
