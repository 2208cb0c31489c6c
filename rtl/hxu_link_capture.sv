module hxu_link_capture
  import hxu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic [DATA_WIDTH-1:0] in_data,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  input  logic                  in_valid,
  input  logic                  in_ready,

  output logic [DATA_WIDTH-1:0] out_data,
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic                  out_valid
);

  logic [DATA_WIDTH-1:0] data_q;
  logic [TAG_WIDTH-1:0]  tag_q;
  logic                  valid_q;
  logic                  ready_q;

  // the pins go straight into flops, and the port's own ready is sampled beside
  // them, so a beat counts only if the edge that took it also saw in_ready.
  always_ff @(posedge clk) begin
    data_q <= in_data;
    tag_q <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      ready_q <= in_ready;
    end
  end

  assign out_data = data_q;
  assign out_tag = tag_q;
  assign out_valid = valid_q & ready_q;

endmodule
