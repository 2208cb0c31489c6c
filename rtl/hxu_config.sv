module hxu_config
  import hxu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic [DATA_WIDTH-1:0] packet_data,
  input  logic [TAG_WIDTH-1:0]  packet_tag,
  input  logic                  packet_valid,
  output logic                  packet_pop,
  input  logic                  cluster_idle,

  output logic [DATA_WIDTH-1:0] forward_data,
  output logic [TAG_WIDTH-1:0]  forward_tag,
  output logic                  forward_valid,
  output logic                  forward_stays,
  input  logic                  forward_ready,

  output logic [1:0]            cfg_layers,
  output logic [1:0]            cfg_halo_depth,
  output logic [4:0]            cfg_row_length,
  output logic [2:0]            cfg_ring_depth,
  output logic                  cfg_west_border,
  output logic                  cfg_east_border,
  output logic [7:0]            cfg_ring_base [9],
  output logic                  cfg_load,
  output logic                  cfg_apply,
  output logic                  cfg_reject
);

  logic [4:0]            hop;
  logic [1:0]            new_layers;
  logic [1:0]            new_halo_depth;
  logic [4:0]            new_row_length;
  logic [2:0]            new_ring_depth;
  logic                  new_west_border;
  logic                  new_east_border;

  logic                  idle_seen_q;
  logic [1:0]            head_age_q;
  logic                  fits_q;
  logic                  apply_here_q;
  logic                  forward_busy;
  logic [8:0]            ring_words_q;
  logic [10:0]           total_words;
  logic                  fits;
  logic                  apply_here;
  logic                  accept;
  logic                  apply;
  logic                  pop_q;
  logic [4:0]            forward_hop;
  logic [7:0]            odd_base_d [4];

  logic [1:0]            layers_q;
  logic [1:0]            halo_depth_q;
  logic [4:0]            row_length_q;
  logic [2:0]            ring_depth_q;
  logic                  west_border_q;
  logic                  east_border_q;
  logic [7:0]            odd_base_q [4];
  logic                  load_q;
  logic                  reject_q;
  logic [DATA_WIDTH-1:0] forward_data_q;
  logic [TAG_WIDTH-1:0]  forward_tag_q;
  logic                  forward_valid_q;
  logic [DATA_WIDTH-1:0] relay_data_q;
  logic [TAG_WIDTH-1:0]  relay_tag_q;
  logic                  relay_valid_q;

  // packet fields
  assign hop = packet_data[4:0];
  assign new_layers = packet_data[6:5];
  assign new_halo_depth = packet_data[8:7];
  assign new_row_length = packet_data[13:9];
  assign new_ring_depth = packet_data[16:14];
  assign new_west_border = packet_data[17];
  assign new_east_border = packet_data[18];

  // a packet is applied only in its second idle cycle at the head and after two
  // cycles there. the bank gates open on the first idle cycle, so every bank clock
  // sees the apply. the ring size and the checks are registered from the held head,
  // so the apply that crosses the die to every bank leaves flops and one gate.
  always_ff @(posedge clk) begin
    ring_words_q <= 9'({1'b0, new_ring_depth} + 4'd1) * 9'({1'b0, new_row_length} + 6'd1);
    fits_q <= fits;
    apply_here_q <= apply_here;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_seen_q <= 1'b0;
      head_age_q <= 2'd0;
    end else begin
      idle_seen_q <= packet_valid & ~apply & ~pop_q & cluster_idle;
      if (!packet_valid || pop_q) begin
        head_age_q <= 2'd0;
      end else if (head_age_q != 2'd2) begin
        head_age_q <= head_age_q + 2'd1;
      end
    end
  end

  // validity and hop rule
  assign total_words = 11'(ring_words_q) * 11'({1'b0, new_layers} + 3'd1);
  assign fits = (total_words <= 11'd128) & (new_ring_depth >= {1'b0, new_halo_depth});
  assign apply_here = (hop == 5'd0) | (hop == 5'd31);
  assign accept = apply_here_q & fits_q;
  assign forward_hop = (hop == 5'd31) ? hop : hop - 5'd1;

  assign forward_busy = forward_valid_q | relay_valid_q;
  assign apply = packet_valid & (head_age_q == 2'd2) & idle_seen_q & cluster_idle & ~forward_busy;

  // only the odd multiples of the ring size are stored. the even ones are the
  // same words shifted, so they need no registers of their own.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      odd_base_d[k] = 8'(ring_words_q * 9'(2 * k + 1));
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      layers_q <= 2'd1;
      halo_depth_q <= 2'd1;
      row_length_q <= 5'd31;
      ring_depth_q <= 3'd1;
      west_border_q <= 1'b0;
      east_border_q <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        odd_base_q[k] <= 8'(64 * (2 * k + 1));
      end
      load_q <= 1'b0;
      reject_q <= 1'b0;
    end else begin
      if (apply & accept) begin
        layers_q <= new_layers;
        halo_depth_q <= new_halo_depth;
        row_length_q <= new_row_length;
        ring_depth_q <= new_ring_depth;
        west_border_q <= new_west_border;
        east_border_q <= new_east_border;
        for (int k = 0; k < 4; k++) begin
          odd_base_q[k] <= odd_base_d[k];
        end
        load_q <= ~load_q;
      end
      if (apply & apply_here_q) begin
        reject_q <= ~fits_q;
      end
    end
  end

  // packet pop and forward
  // the packet leaves the link and is copied for forwarding one cycle after the
  // apply, so neither the wide head mux nor the copy hangs on the idle path. by
  // then the east border bit already holds its value after the packet. the copy
  // then moves to a relay register placed at the east end, because the west link
  // head and east_out lie the whole die apart.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_q <= 1'b0;
      forward_valid_q <= 1'b0;
      relay_valid_q <= 1'b0;
    end else begin
      pop_q <= apply;
      if (pop_q) begin
        forward_valid_q <= (hop != 5'd0) & ~east_border_q;
      end else if (!relay_valid_q) begin
        forward_valid_q <= 1'b0;
      end
      if (forward_valid_q && !relay_valid_q) begin
        relay_valid_q <= 1'b1;
      end else if (forward_ready) begin
        relay_valid_q <= 1'b0;
      end
    end
  end

  assign forward_stays = forward_valid_q | (relay_valid_q & ~forward_ready);

  always_ff @(posedge clk) begin
    if (pop_q) begin
      forward_data_q <= {packet_data[DATA_WIDTH-1:5], forward_hop};
      forward_tag_q <= packet_tag;
    end
    if (forward_valid_q && !relay_valid_q) begin
      relay_data_q <= forward_data_q;
      relay_tag_q <= forward_tag_q;
    end
  end

  assign cfg_layers = layers_q;
  assign cfg_halo_depth = halo_depth_q;
  assign cfg_row_length = row_length_q;
  assign cfg_ring_depth = ring_depth_q;
  assign cfg_west_border = west_border_q;
  assign cfg_east_border = east_border_q;
  assign cfg_load = load_q;
  assign cfg_apply = apply & accept;
  assign packet_pop = pop_q;
  assign cfg_reject = reject_q;
  assign forward_data = relay_data_q;
  assign forward_tag = relay_tag_q;
  assign forward_valid = relay_valid_q;

  // ring bases
  assign cfg_ring_base[0] = 8'd0;
  assign cfg_ring_base[1] = odd_base_q[0];
  assign cfg_ring_base[2] = {odd_base_q[0][6:0], 1'b0};
  assign cfg_ring_base[3] = odd_base_q[1];
  assign cfg_ring_base[4] = {odd_base_q[0][5:0], 2'b00};
  assign cfg_ring_base[5] = odd_base_q[2];
  assign cfg_ring_base[6] = {odd_base_q[1][6:0], 1'b0};
  assign cfg_ring_base[7] = odd_base_q[3];
  assign cfg_ring_base[8] = {odd_base_q[0][4:0], 3'b000};

endmodule
