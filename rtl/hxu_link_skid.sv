module hxu_link_skid
  import hxu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic [DATA_WIDTH-1:0] in_data,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  input  logic                  in_valid,
  output logic                  in_ready,

  output logic [DATA_WIDTH-1:0] out_data,
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic                  out_valid,
  input  logic                  out_ready,

  output logic                  busy,
  output logic                  packet_held
);

  logic [DATA_WIDTH-1:0] main_data_q;
  logic [TAG_WIDTH-1:0]  main_tag_q;
  logic                  main_valid_q;
  logic                  main_packet_q;
  logic [DATA_WIDTH-1:0] spare_data_q;
  logic [TAG_WIDTH-1:0]  spare_tag_q;
  logic                  spare_valid_q;
  logic                  spare_packet_q;
  logic                  ready_q;
  logic                  push;
  logic                  main_free;
  logic                  load_main;
  logic                  main_from_spare;
  logic                  load_spare;
  logic                  spare_valid_d;
  logic                  in_packet;

  // two entries behind a registered ready
  // out_ready reaches only the load enables below and the ready flop, so the
  // neighbor's late input stops beside the pins.
  assign push = in_valid & ready_q;
  assign main_free = ~main_valid_q | out_ready;
  assign load_main = main_free & (spare_valid_q | push);
  assign main_from_spare = spare_valid_q;
  assign load_spare = push & ~(main_free & ~spare_valid_q);
  assign spare_valid_d = load_spare | (spare_valid_q & ~main_free);
  assign in_packet = in_tag[TAG_KIND_MSB:TAG_KIND_LSB] == KIND_CONFIG;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid_q <= 1'b0;
      main_packet_q <= 1'b0;
      spare_valid_q <= 1'b0;
      spare_packet_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid_q <= spare_valid_q | push;
      end
      if (load_main) begin
        main_packet_q <= main_from_spare ? spare_packet_q : in_packet;
      end
      if (load_spare) begin
        spare_packet_q <= in_packet;
      end
      spare_valid_q <= spare_valid_d;
      ready_q <= ~spare_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (load_main) begin
      main_data_q <= main_from_spare ? spare_data_q : in_data;
      main_tag_q <= main_from_spare ? spare_tag_q : in_tag;
    end
    if (load_spare) begin
      spare_data_q <= in_data;
      spare_tag_q <= in_tag;
    end
  end

  assign in_ready = ready_q;
  assign out_data = main_data_q;
  assign out_tag = main_tag_q;
  assign out_valid = main_valid_q;
  assign busy = main_valid_q | spare_valid_q;
  assign packet_held = (main_valid_q & main_packet_q) | (spare_valid_q & spare_packet_q);

endmodule
