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
  input  logic                  forward_held,

  output logic [1:0]            cfg_layers,
  output logic [1:0]            cfg_halo_depth,
  output logic [4:0]            cfg_row_length,
  output logic [2:0]            cfg_ring_depth,
  output logic                  cfg_west_border,
  output logic                  cfg_east_border,
  output logic [7:0]            cfg_odd_base [4],
  output logic                  cfg_load,
  output logic                  cfg_apply,

  output logic [1:0]            middle_layers,
  output logic [1:0]            middle_halo_depth,
  output logic [4:0]            middle_row_length,
  output logic [2:0]            middle_ring_depth,
  output logic                  middle_west_border,
  output logic                  middle_east_border,
  output logic [7:0]            middle_odd_base [4],
  output logic                  middle_load,
  output logic                  middle_apply,

  output logic [1:0]            west_copy_layers,
  output logic [4:0]            west_copy_row_length,
  output logic                  west_copy_load,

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
  logic [5:0]            length_plus;
  logic [3:0]            depth_plus;
  logic [7:0]            ring_low_q;
  logic [6:0]            ring_high_q;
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
  logic                  apply_q;
  logic                  reject_q;

  logic [1:0]            middle_layers_q;
  logic [1:0]            middle_halo_depth_q;
  logic [4:0]            middle_row_length_q;
  logic [2:0]            middle_ring_depth_q;
  logic                  middle_west_border_q;
  logic                  middle_east_border_q;
  logic [7:0]            middle_odd_base_q [4];
  logic                  middle_load_q;
  logic                  middle_apply_q;
  logic [1:0]            west_copy_layers_q;
  logic [4:0]            west_copy_row_length_q;
  logic                  west_copy_load_q;

  logic [DATA_WIDTH-1:0] forward_data_q;
  logic [TAG_WIDTH-1:0]  forward_tag_q;
  logic                  forward_valid_q;
  logic [DATA_WIDTH-1:0] middle_data_q;
  logic [TAG_WIDTH-1:0]  middle_tag_q;
  logic                  middle_valid_q;
  logic                  middle_busy_q;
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

  // a packet is applied only in its second idle cycle at the head and after three
  // cycles there. the ring size is worked out from the held head in two register
  // steps and the checks in a third, so the apply itself stays short. the strobe
  // then leaves through registers, and the bank gates, opened a cycle after the
  // first idle cycle, pass its edge.
  assign length_plus = {1'b0, new_row_length} + 6'd1;
  assign depth_plus = {1'b0, new_ring_depth} + 4'd1;

  always_ff @(posedge clk) begin
    ring_low_q <= 8'(length_plus * depth_plus[1:0]);
    ring_high_q <= 7'(length_plus * depth_plus[3:2]);
    ring_words_q <= {1'b0, ring_low_q} + {ring_high_q, 2'b00};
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
      end else if (head_age_q != 2'd3) begin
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

  assign forward_busy = forward_stays;
  assign apply = packet_valid & (head_age_q == 2'd3) & idle_seen_q & cluster_idle & ~forward_busy;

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
      apply_q <= 1'b0;
      reject_q <= 1'b0;
    end else begin
      apply_q <= apply & accept;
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

  // middle copy
  // the west registers feed the banks of the west half. this copy takes values and
  // strobe a cycle later for the east half and the partitions, so that no stage
  // spans more than half the die and every bank takes both at one edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      middle_layers_q <= 2'd1;
      middle_halo_depth_q <= 2'd1;
      middle_row_length_q <= 5'd31;
      middle_ring_depth_q <= 3'd1;
      middle_west_border_q <= 1'b0;
      middle_east_border_q <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        middle_odd_base_q[k] <= 8'(64 * (2 * k + 1));
      end
      middle_load_q <= 1'b0;
      middle_apply_q <= 1'b0;
    end else begin
      middle_apply_q <= apply_q;
      if (apply_q) begin
        middle_layers_q <= layers_q;
        middle_halo_depth_q <= halo_depth_q;
        middle_row_length_q <= row_length_q;
        middle_ring_depth_q <= ring_depth_q;
        middle_west_border_q <= west_border_q;
        middle_east_border_q <= east_border_q;
        for (int k = 0; k < 4; k++) begin
          middle_odd_base_q[k] <= odd_base_q[k];
        end
        middle_load_q <= load_q;
      end
    end
  end

  // partition copy at the west end
  // partitions 0 and 1 lie as far from the middle copy as the west half's banks
  // lie from the west registers, so they load the same values at the same edge
  // from a copy of their own.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_copy_layers_q <= 2'd1;
      west_copy_row_length_q <= 5'd31;
      west_copy_load_q <= 1'b0;
    end else if (apply_q) begin
      west_copy_layers_q <= layers_q;
      west_copy_row_length_q <= row_length_q;
      west_copy_load_q <= load_q;
    end
  end

  // packet pop and forward
  // the packet leaves the link and is copied for forwarding one cycle after the
  // apply, so neither the wide head mux nor the copy hangs on the idle path. by
  // then the east border bit already holds its value after the packet. the copy
  // then passes a middle stage to a relay register placed at the east end,
  // because the west link head and east_out lie the whole die apart.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_q <= 1'b0;
      forward_valid_q <= 1'b0;
      middle_valid_q <= 1'b0;
      middle_busy_q <= 1'b0;
      relay_valid_q <= 1'b0;
    end else begin
      pop_q <= apply;
      forward_valid_q <= pop_q & (hop != 5'd0) & ~east_border_q;
      middle_valid_q <= forward_valid_q;
      middle_busy_q <= middle_valid_q | relay_valid_q | forward_held;
      if (middle_valid_q) begin
        relay_valid_q <= 1'b1;
      end else if (forward_ready) begin
        relay_valid_q <= 1'b0;
      end
    end
  end

  // the west link and the apply see the relay and the east output buffer through
  // a copy in the middle. the copy falls a cycle after the packet leaves on
  // east_out, and west_in_ready a cycle later.
  assign forward_stays = forward_valid_q | middle_valid_q | middle_busy_q;

  // only one packet is in flight, since the next one waits for forward_stays to fall
  always_ff @(posedge clk) begin
    if (reset_n) assert (!(middle_valid_q && relay_valid_q))
      else $error("forwarded packet reached a full relay");
  end

  always_ff @(posedge clk) begin
    if (pop_q) begin
      forward_data_q <= {packet_data[DATA_WIDTH-1:5], forward_hop};
      forward_tag_q <= packet_tag;
    end
    if (forward_valid_q) begin
      middle_data_q <= forward_data_q;
      middle_tag_q <= forward_tag_q;
    end
    if (middle_valid_q) begin
      relay_data_q <= middle_data_q;
      relay_tag_q <= middle_tag_q;
    end
  end

  assign cfg_layers = layers_q;
  assign cfg_halo_depth = halo_depth_q;
  assign cfg_row_length = row_length_q;
  assign cfg_ring_depth = ring_depth_q;
  assign cfg_west_border = west_border_q;
  assign cfg_east_border = east_border_q;
  assign cfg_load = load_q;
  assign cfg_apply = apply_q;
  assign packet_pop = pop_q;
  assign cfg_reject = reject_q;
  assign forward_data = relay_data_q;
  assign forward_tag = relay_tag_q;
  assign forward_valid = relay_valid_q;

  assign middle_layers = middle_layers_q;
  assign middle_halo_depth = middle_halo_depth_q;
  assign middle_row_length = middle_row_length_q;
  assign middle_ring_depth = middle_ring_depth_q;
  assign middle_west_border = middle_west_border_q;
  assign middle_east_border = middle_east_border_q;
  assign middle_load = middle_load_q;
  assign middle_apply = middle_apply_q;
  assign west_copy_layers = west_copy_layers_q;
  assign west_copy_row_length = west_copy_row_length_q;
  assign west_copy_load = west_copy_load_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cfg_odd_base[k] = odd_base_q[k];
      middle_odd_base[k] = middle_odd_base_q[k];
    end
  end

endmodule
