`timescale 1ns/1ps

module hxu_power;

  hxu_tb tb ();

  string file;

  initial begin
    if (!$value$plusargs("vcd=%s", file)) begin
      file = "workload.vcd";
    end
    $dumpfile(file);
    $dumpvars(0, tb.dut);
  end

endmodule
