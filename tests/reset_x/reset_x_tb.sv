`timescale 1ns/1ps

module reset_x_tb;

  logic clk_fab = 1'b0;
  logic clk_scan = 1'b0;
  logic [7:0] clk_core = '0;
  logic rst_fab_n = 1'b0;
  logic [7:0] rst_core_n = '0;
  int unknown_count = 0;
  int sample_count = 0;
  bit checking = 1'b0;

  wire [7:0] in_ready;
  wire [7:0] out_valid;
  wire [7:0] in_error;
  wire [3:0] credit [8];
  wire west_in_ready;
  wire east_in_ready;
  wire west_out_valid;
  wire east_out_valid;
  wire west_in_error;
  wire east_in_error;
  wire west_cfg_reject;
  wire [17:0] scan_out;

  always #0.5 clk_fab = ~clk_fab;
  for (genvar i = 0; i < 8; i++) begin : g_core_clock
    initial begin
      #(0.07 * i);
      forever #0.4545 clk_core[i] = ~clk_core[i];
    end
  end

  hxu_top dut (
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .clk_scan(clk_scan),
    .clk_core0(clk_core[0]), .rst_core0_n(rst_core_n[0]),
    .clk_core1(clk_core[1]), .rst_core1_n(rst_core_n[1]),
    .clk_core2(clk_core[2]), .rst_core2_n(rst_core_n[2]),
    .clk_core3(clk_core[3]), .rst_core3_n(rst_core_n[3]),
    .clk_core4(clk_core[4]), .rst_core4_n(rst_core_n[4]),
    .clk_core5(clk_core[5]), .rst_core5_n(rst_core_n[5]),
    .clk_core6(clk_core[6]), .rst_core6_n(rst_core_n[6]),
    .clk_core7(clk_core[7]), .rst_core7_n(rst_core_n[7]),
    .core0_in_data('0), .core0_in_tag('0), .core0_in_valid(1'b0), .core0_in_ready(in_ready[0]),
    .core0_out_data(), .core0_out_tag(), .core0_out_valid(out_valid[0]), .core0_out_ready(1'b1),
    .core0_credit(credit[0]), .core0_in_error(in_error[0]),
    .core1_in_data('0), .core1_in_tag('0), .core1_in_valid(1'b0), .core1_in_ready(in_ready[1]),
    .core1_out_data(), .core1_out_tag(), .core1_out_valid(out_valid[1]), .core1_out_ready(1'b1),
    .core1_credit(credit[1]), .core1_in_error(in_error[1]),
    .core2_in_data('0), .core2_in_tag('0), .core2_in_valid(1'b0), .core2_in_ready(in_ready[2]),
    .core2_out_data(), .core2_out_tag(), .core2_out_valid(out_valid[2]), .core2_out_ready(1'b1),
    .core2_credit(credit[2]), .core2_in_error(in_error[2]),
    .core3_in_data('0), .core3_in_tag('0), .core3_in_valid(1'b0), .core3_in_ready(in_ready[3]),
    .core3_out_data(), .core3_out_tag(), .core3_out_valid(out_valid[3]), .core3_out_ready(1'b1),
    .core3_credit(credit[3]), .core3_in_error(in_error[3]),
    .core4_in_data('0), .core4_in_tag('0), .core4_in_valid(1'b0), .core4_in_ready(in_ready[4]),
    .core4_out_data(), .core4_out_tag(), .core4_out_valid(out_valid[4]), .core4_out_ready(1'b1),
    .core4_credit(credit[4]), .core4_in_error(in_error[4]),
    .core5_in_data('0), .core5_in_tag('0), .core5_in_valid(1'b0), .core5_in_ready(in_ready[5]),
    .core5_out_data(), .core5_out_tag(), .core5_out_valid(out_valid[5]), .core5_out_ready(1'b1),
    .core5_credit(credit[5]), .core5_in_error(in_error[5]),
    .core6_in_data('0), .core6_in_tag('0), .core6_in_valid(1'b0), .core6_in_ready(in_ready[6]),
    .core6_out_data(), .core6_out_tag(), .core6_out_valid(out_valid[6]), .core6_out_ready(1'b1),
    .core6_credit(credit[6]), .core6_in_error(in_error[6]),
    .core7_in_data('0), .core7_in_tag('0), .core7_in_valid(1'b0), .core7_in_ready(in_ready[7]),
    .core7_out_data(), .core7_out_tag(), .core7_out_valid(out_valid[7]), .core7_out_ready(1'b1),
    .core7_credit(credit[7]), .core7_in_error(in_error[7]),
    .west_in_data('0), .west_in_tag('0), .west_in_valid(1'b0), .west_in_ready(west_in_ready),
    .west_out_data(), .west_out_tag(), .west_out_valid(west_out_valid), .west_out_ready(1'b1),
    .west_in_error(west_in_error), .west_cfg_reject(west_cfg_reject),
    .east_in_data('0), .east_in_tag('0), .east_in_valid(1'b0), .east_in_ready(east_in_ready),
    .east_out_data(), .east_out_tag(), .east_out_valid(east_out_valid), .east_out_ready(1'b1),
    .east_in_error(east_in_error),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // every control output, sampled on each fab edge once checking starts
  function automatic bit control_unknown();
    logic [7:0] credit_bits [4];
    for (int i = 0; i < 8; i++) begin
      if ($isunknown(credit[i])) return 1'b1;
    end
    return $isunknown({in_ready, out_valid, in_error, west_in_ready, east_in_ready,
                       west_out_valid, east_out_valid, west_in_error, east_in_error, west_cfg_reject});
  endfunction

  always @(negedge clk_fab) begin
    if (checking) begin
      sample_count++;
      if (control_unknown()) begin
        unknown_count++;
        if (unknown_count <= 5) begin
          $display("unknown control output at %0.3f ns: in_ready %b out_valid %b in_error %b links %b%b%b%b%b%b reject %b",
                   $realtime, in_ready, out_valid, in_error, west_in_ready, east_in_ready,
                   west_out_valid, east_out_valid, west_in_error, east_in_error, west_cfg_reject);
        end
      end
    end
  end

  // reset asserted from time zero, so outputs must be known from the first edge on
  initial begin
    #2.2;
    checking = 1'b1;
    #20;
    rst_fab_n = 1'b1;
    rst_core_n = '1;
    #200;
    if (sample_count == 0) begin
      $display("RESET X FAIL no sample taken");
      $error("no sample");
    end else if (unknown_count != 0) begin
      $display("RESET X FAIL %0d of %0d samples had an unknown control output", unknown_count, sample_count);
      $error("unknown control output");
    end else begin
      $display("RESET X PASS %0d samples", sample_count);
    end
    $finish;
  end

endmodule
