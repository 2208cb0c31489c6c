module hxu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] held = '0;
  logic [WIDTH-1:0] input_last;
  logic [WIDTH-1:0] last_change = '0;
  realtime change_time = 0.0;
  realtime edge_time = 0.0;
  int late_percent = 50;
  int unsigned state;

  // each instance draws from its own stream, made from the bench seed and its path, so that a run repeats in
  // either simulator whatever order the instances are evaluated in
  initial begin
    string path;
    int seed;
    seed = 1;
    void'($value$plusargs("late_percent=%d", late_percent));
    void'($value$plusargs("seed=%d", seed));
    hxu_tb_pkg::sync_late_percent = late_percent;
    path = $sformatf("%m");
    state = 32'h811c_9dc5 ^ (32'(seed) * 32'h9e37_79b9);
    for (int i = 0; i < path.len(); i++) begin
      state = (state ^ 32'(path.getc(i))) * 32'h0100_0193;
    end
    if (state == 0) begin
      state = 1;
    end
  end

  function automatic bit draw_late();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % 100 < 32'(late_percent);
  endfunction

  // only the bits of the input's last change, made after the previous edge and not at a capture edge, can
  // resolve late. An older change has settled, and letting it lag would show a Gray pointer that stepped twice
  // between two edges at a code off its path.
  always @(data_in) begin
    last_change = data_in ^ input_last;
    input_last = data_in;
    change_time = $realtime;
  end

  // such a bit keeps its old value for this edge at the given chance and takes the new one at the next edge,
  // so it is late by one edge at most. Unknown values pass as in the design.
  always @(posedge clock) begin
    for (int b = 0; b < WIDTH; b++) begin
      if (late_percent > 0 && !held[b] && last_change[b] === 1'b1 && change_time > edge_time &&
          change_time < $realtime && !$isunknown({data_in[b], first_stage[b]}) && data_in[b] != first_stage[b] &&
          draw_late()) begin
        held[b] <= 1'b1;
      end else begin
        first_stage[b] <= data_in[b];
        held[b] <= 1'b0;
      end
    end
    second_stage <= first_stage;
    edge_time = $realtime;
  end

  assign data_out = second_stage;

endmodule
