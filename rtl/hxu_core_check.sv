module hxu_core_check
  import hxu_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic [1:0]           layers,
  input  logic [4:0]           row_length,
  input  logic                 beat_valid,
  input  logic [TAG_WIDTH-1:0] beat_tag,
  output logic                 write_valid,
  output logic [TAG_WIDTH-1:0] write_tag,
  output logic                 write_last,
  output logic [4:0]           write_count,
  output logic                 error
);

  logic                 row_open;
  logic [4:0]           beat_count;
  logic [TAG_WIDTH-1:0] row_tag;
  logic [1:0]           layer;
  logic [1:0]           kind;
  logic                 bad_kind;
  logic                 bad_layer;
  logic                 bad_tag;
  logic                 dropped;
  logic                 row_last;

  // checks
  assign layer = beat_tag[TAG_LAYER_MSB:TAG_LAYER_LSB];
  assign kind = beat_tag[TAG_KIND_MSB:TAG_KIND_LSB];
  assign bad_kind = kind != KIND_HALO;
  assign bad_layer = layer > layers;
  assign bad_tag = row_open && beat_tag != row_tag;
  assign dropped = bad_kind || bad_layer || bad_tag;

  assign error = beat_valid && dropped;
  assign write_valid = beat_valid && !dropped;

  // row start mark
  assign write_tag = row_open ? beat_tag : {layer, KIND_ROW_START, beat_tag[TAG_ROW_MSB:TAG_ROW_LSB]};

  // row state
  assign row_last = row_open ? beat_count == row_length : row_length == 5'd0;
  assign write_last = row_last;
  assign write_count = row_open ? beat_count + 5'd1 : 5'd1;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      row_open <= 1'b0;
      beat_count <= 5'd0;
    end else if (write_valid) begin
      row_open <= !row_last;
      beat_count <= row_open ? beat_count + 5'd1 : 5'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (write_valid && !row_open) begin
      row_tag <= beat_tag;
    end
  end

endmodule
