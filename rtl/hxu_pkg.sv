package hxu_pkg;

  // sizes
  localparam int FIFO_DEPTH = 7;
  localparam int DATA_WIDTH = 256;
  localparam int TAG_WIDTH = 16;
  localparam int ENTRY_WIDTH = DATA_WIDTH + TAG_WIDTH;

  // tag fields
  localparam int TAG_LAYER_MSB = 15;
  localparam int TAG_LAYER_LSB = 14;
  localparam int TAG_KIND_MSB = 13;
  localparam int TAG_KIND_LSB = 12;
  localparam int TAG_ROW_MSB = 11;
  localparam int TAG_ROW_LSB = 0;

  // tag kinds
  localparam logic [1:0] KIND_HALO = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_ROW_START = 2'd2;

  // reflected gray code
  function automatic logic [3:0] gray_encode(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_decode(input logic [3:0] code);
    logic [3:0] value;
    value[3] = code[3];
    value[2] = value[3] ^ code[2];
    value[1] = value[2] ^ code[1];
    value[0] = value[1] ^ code[0];
    return value;
  endfunction

  function automatic logic [3:0] gray_increment(input logic [3:0] code);
    return gray_encode(gray_decode(code) + 4'd1);
  endfunction

  // FIFO pointers count modulo 2 x depth. Index k is sent as the reflected code
  // of k + 8 - depth, whose two end codes differ only in bit 3.
  function automatic logic [3:0] pointer_encode(input logic [3:0] index, input int depth);
    return gray_encode(index + 4'(8 - depth));
  endfunction

  function automatic logic [3:0] pointer_decode(input logic [3:0] code, input int depth);
    return gray_decode(code) - 4'(8 - depth);
  endfunction

  function automatic logic [3:0] pointer_next(input logic [3:0] index, input int depth);
    if (index == 4'(2 * depth - 1)) begin
      return 4'd0;
    end
    return index + 4'd1;
  endfunction

  function automatic logic [3:0] pointer_distance(input logic [3:0] origin, input logic [3:0] target, input int depth);
    if (target >= origin) begin
      return target - origin;
    end
    return target + 4'(2 * depth) - origin;
  endfunction

  function automatic logic [2:0] pointer_slot(input logic [3:0] index, input int depth);
    if (int'(index) >= depth) begin
      return 3'(int'(index) - depth);
    end
    return index[2:0];
  endfunction

endpackage
