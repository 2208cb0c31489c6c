module hxu_bank
  import hxu_pkg::*;
#(
  parameter bit WEST_LINK = 1'b0,
  parameter bit EAST_LINK = 1'b0
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  enable,

  input  logic [DATA_WIDTH-1:0] west_data,
  input  logic                  west_first,
  input  logic [1:0]            west_layer,
  input  logic                  west_valid,
  output logic                  west_ready,
  input  logic                  west_enable,
  input  logic                  west_rewind,

  input  logic [DATA_WIDTH-1:0] east_data,
  input  logic                  east_first,
  input  logic [1:0]            east_layer,
  input  logic                  east_valid,
  output logic                  east_ready,
  input  logic                  east_enable,
  input  logic                  east_rewind,

  output logic [DATA_WIDTH-1:0] from_bank_data,
  output logic [TAG_WIDTH-1:0]  from_bank_tag,
  output logic                  from_bank_valid,
  output logic                  from_bank_fill,
  input  logic [3:0]            from_bank_freed,
  output logic [3:0]            grant_gray,
  input  logic                  port_enable,
  input  logic                  port_reset,
  input  logic                  port_hold,

  input  logic [1:0]            cfg_layers,
  input  logic [1:0]            cfg_halo_depth,
  input  logic [4:0]            cfg_row_length,
  input  logic [2:0]            cfg_ring_depth,
  input  logic                  cfg_west_border,
  input  logic                  cfg_east_border,
  input  logic [7:0]            cfg_odd_base [4],
  input  logic                  cfg_apply,
  output logic [1:0]            local_layers,
  output logic [4:0]            local_row_length,
  output logic                  local_east_border,

  output logic                  gate_request,
  output logic                  set_active,
  output logic                  idle
);

  localparam int WEST = 0;
  localparam int EAST = 1;
  localparam int READ = 2;

  localparam logic [7:0] RESET_RING_BASE [9] = '{8'd0, 8'd64, 8'd128, 8'd192, 8'd0, 8'd64, 8'd128, 8'd192, 8'd0};

  // local configuration
  logic [1:0]            layers_q;
  logic [1:0]            halo_depth_q;
  logic [4:0]            row_length_q;
  logic [2:0]            ring_depth_q;
  logic                  west_border_q;
  logic                  east_border_q;
  logic [7:0]            odd_base_q [4];
  logic [7:0]            ring_base [9];
  logic [7:0]            start_base [9];
  logic [1:0]            apply_q;
  logic                  applying;

  // write sides
  logic [1:0]            source_valid;
  logic [1:0]            source_enable;
  logic [1:0]            source_rewind;
  logic [1:0]            source_first;
  logic [1:0]            source_layer [2];
  logic [1:0]            slot_free;
  logic [1:0]            write_request;
  logic [1:0]            current_layer [2];
  logic [7:0]            current_address [2];
  logic [7:0]            next_address [2];
  logic [1:0]            row_done;
  logic [1:0]            row_active_q;
  logic [4:0]            row_beat_q [2];
  logic [1:0]            row_layer_q [2];
  logic [7:0]            write_address_q [2];
  logic [7:0]            complete_start [2];
  logic [7:0]            complete_end [2];

  // ring tables per layer and side
  logic [7:0]            write_slot_q [4][2];
  logic [7:0]            read_slot_q [4][2];
  logic [3:0]            held_q [4][2];
  logic [3:0]            held_next [4][2];
  logic [1:0]            held_up [4];
  logic [1:0]            held_down [4];
  logic [1:0]            ring_open_q [4];
  logic [1:0]            rows_ready_q [4];
  logic                  freed_q;
  logic [1:0]            freed_layer_q;
  logic                  freed_side_q;
  logic                  rings_empty;

  // read engine
  logic [1:0]            border;
  logic [1:0]            side_ready;
  logic                  grant_due;
  logic                  start_set;
  logic                  reading_q;
  logic                  discard_q;
  logic                  read_side_q;
  logic [1:0]            read_index_q;
  logic [4:0]            read_beat_q;
  logic [7:0]            read_address_q;
  logic [1:0]            next_layer_q;
  logic                  read_border;
  logic                  deliver;
  logic                  read_go;
  logic                  read_request;
  logic                  fill_beat;
  logic                  read_beat;
  logic                  read_row_done;
  logic                  read_side_done;
  logic [7:0]            read_next_address;
  logic [7:0]            read_wrapped_address;
  logic [7:0]            read_ring_start;
  logic [7:0]            read_ring_end;
  logic [3:0]            grant_count_q;
  logic [3:0]            grant_gray_q;
  logic [3:0]            sent_q;
  logic [3:0]            outstanding;
  logic                  room_q;
  logic                  room_after_beat_q;
  logic                  credit_ok;
  logic                  from_bank_valid_q;
  logic [1:0]            from_bank_layer_q;
  logic                  from_bank_side_q;
  logic [1:0]            from_bank_index_q;

  // arbiter
  logic [2:0]            request;
  logic [2:0]            allowed;
  logic [2:0]            grant;
  logic [1:0]            last_served_q;
  logic                  link_request;
  logic                  other_request;
  logic                  link_throttled;
  logic                  link_granted;

  // sram
  logic                  sram_enable;
  logic                  sram_write;
  logic [7:0]            sram_address;
  logic [DATA_WIDTH-1:0] sram_write_data;

  // local configuration
  // the bank takes its own copy of the configuration at the edge that takes the
  // strobe, so the ring logic reads only registers of this bank.
  always_ff @(posedge clock) begin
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
    end else if (cfg_apply) begin
      layers_q <= cfg_layers;
      halo_depth_q <= cfg_halo_depth;
      row_length_q <= cfg_row_length;
      ring_depth_q <= cfg_ring_depth;
      west_border_q <= cfg_west_border;
      east_border_q <= cfg_east_border;
      for (int k = 0; k < 4; k++) begin
        odd_base_q[k] <= cfg_odd_base[k];
      end
    end
  end

  // ring bases
  // only the odd multiples of the ring size are held, the even ones are the same
  // words shifted. the ring tables take the reset bases in reset, because the copy
  // above changes at the same edge.
  assign ring_base[0] = 8'd0;
  assign ring_base[1] = odd_base_q[0];
  assign ring_base[2] = {odd_base_q[0][6:0], 1'b0};
  assign ring_base[3] = odd_base_q[1];
  assign ring_base[4] = {odd_base_q[0][5:0], 2'b00};
  assign ring_base[5] = odd_base_q[2];
  assign ring_base[6] = {odd_base_q[1][6:0], 1'b0};
  assign ring_base[7] = odd_base_q[3];
  assign ring_base[8] = {odd_base_q[0][4:0], 3'b000};

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      start_base[j] = reset_n ? ring_base[j] : RESET_RING_BASE[j];
    end
  end

  // every SRAM access, grant and ring change waits for two cycles after a new
  // configuration, while the ring tables reload from the new bases.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      apply_q <= 2'b00;
    end else begin
      apply_q <= {apply_q[0], cfg_apply};
    end
  end

  assign applying = |apply_q;

  // write requests
  assign source_valid = {east_valid, west_valid};
  assign source_enable = {east_enable, west_enable};
  assign source_rewind = {east_rewind, west_rewind};
  assign source_first = {east_first, west_first};
  assign source_layer[WEST] = west_layer;
  assign source_layer[EAST] = east_layer;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_free[s] = ring_open_q[source_layer[s]][s];
      write_request[s] = source_valid[s] & source_enable[s] & ~source_rewind[s] & (~source_first[s] | slot_free[s]);
      current_layer[s] = source_first[s] ? source_layer[s] : row_layer_q[s];
      current_address[s] = source_first[s] ? write_slot_q[source_layer[s]][s] : write_address_q[s];
      next_address[s] = current_address[s] + 8'd1;
      row_done[s] = grant[s] & (source_first[s] ? row_length_q == 5'd0 : row_beat_q[s] == row_length_q);
    end
  end

  // egress room
  // the room flags are registered from the freed count of the cycle before,
  // which only errs on the safe side and keeps the count out of the arbiter.
  assign outstanding = sent_q - from_bank_freed;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      room_q <= 1'b0;
      room_after_beat_q <= 1'b0;
    end else begin
      room_q <= outstanding < 4'(FIFO_DEPTH);
      room_after_beat_q <= outstanding < 4'(FIFO_DEPTH - 1);
    end
  end

  assign credit_ok = from_bank_valid_q ? room_after_beat_q : room_q;

  // read requests
  // a set that meets a reset of its core is read to the end without beats.
  assign border = {EAST_LINK & east_border_q, WEST_LINK & west_border_q};
  assign read_border = border[read_side_q];
  assign deliver = ~discard_q & ~port_reset;
  assign read_go = reading_q & (~deliver | (credit_ok & port_enable));
  assign read_request = read_go & ~read_border;
  assign fill_beat = read_go & read_border & enable & ~applying;

  // arbiter
  // a link goes first but never three cycles running while another requester
  // waits, and its grants leave the round robin where it was, so the read is not
  // starved behind a busy link.
  assign request = {read_request, write_request} & {3{enable & ~applying}};
  assign link_request = (WEST_LINK & request[WEST]) | (EAST_LINK & request[EAST]);
  assign other_request = request[READ] | (~WEST_LINK & request[WEST]) | (~EAST_LINK & request[EAST]);

  always_comb begin
    allowed = request;
    if (link_throttled) begin
      allowed[WEST] = request[WEST] & ~WEST_LINK;
      allowed[EAST] = request[EAST] & ~EAST_LINK;
    end
    if (link_request & ~link_throttled) begin
      grant = {1'b0, EAST_LINK, WEST_LINK};
    end else begin
      case (last_served_q)
        2'd0: grant = allowed[EAST] ? 3'b010 : allowed[READ] ? 3'b100 : {2'b00, allowed[WEST]};
        2'd1: grant = allowed[READ] ? 3'b100 : allowed[WEST] ? 3'b001 : {1'b0, allowed[EAST], 1'b0};
        default: grant = allowed[WEST] ? 3'b001 : allowed[EAST] ? 3'b010 : {allowed[READ], 2'b00};
      endcase
    end
  end

  assign link_granted = (WEST_LINK & grant[WEST]) | (EAST_LINK & grant[EAST]);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last_served_q <= 2'd2;
    end else if (|grant & ~link_granted) begin
      last_served_q <= grant[WEST] ? 2'd0 : grant[EAST] ? 2'd1 : 2'd2;
    end
  end

  if (WEST_LINK || EAST_LINK) begin : g_link_history
    logic [1:0] link_history_q;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        link_history_q <= 2'b00;
      end else begin
        link_history_q <= {link_history_q[0], link_granted};
      end
    end

    assign link_throttled = &link_history_q & other_request;
  end else begin : g_no_link
    assign link_throttled = 1'b0;
  end

  assign west_ready = grant[WEST];
  assign east_ready = grant[EAST];

  // sram
  assign sram_enable = |grant;
  assign sram_write = grant[WEST] | grant[EAST];
  assign sram_address = grant[WEST] ? current_address[WEST] : grant[EAST] ? current_address[EAST] : read_address_q;
  assign sram_write_data = grant[EAST] ? east_data : west_data;

  hxu_sram_256x128 u_sram_low (
    .clock       (clock),
    .enable      (sram_enable),
    .write_enable(sram_write),
    .address     (sram_address),
    .write_data  (sram_write_data[127:0]),
    .read_data   (from_bank_data[127:0])
  );

  hxu_sram_256x128 u_sram_high (
    .clock       (clock),
    .enable      (sram_enable),
    .write_enable(sram_write),
    .address     (sram_address),
    .write_data  (sram_write_data[255:128]),
    .read_data   (from_bank_data[255:128])
  );

  // row writes
  // a finished row enters the ring tables at the edge that writes its last beat,
  // so that its side can take the next row's first beat in the next cycle. The
  // wrap reaches only the table registers, never the grant.
  always_ff @(posedge clock) begin
    if (!reset_n || applying) begin
      row_active_q <= 2'b00;
      for (int s = 0; s < 2; s++) begin
        row_beat_q[s] <= 5'd0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (source_rewind[s]) begin
          row_active_q[s] <= 1'b0;
        end else if (grant[s]) begin
          row_active_q[s] <= ~row_done[s];
          row_beat_q[s] <= source_first[s] ? 5'd1 : row_beat_q[s] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int s = 0; s < 2; s++) begin
      if (grant[s]) begin
        row_layer_q[s] <= current_layer[s];
        write_address_q[s] <= next_address[s];
      end
    end
  end

  // ring tables
  // a row read to its end leaves the held count one cycle later for the same
  // reason, and no grant is taken in that cycle.
  always_ff @(posedge clock) begin
    if (!reset_n || applying) begin
      freed_q <= 1'b0;
    end else begin
      freed_q <= read_row_done & ~read_border;
    end
  end

  always_ff @(posedge clock) begin
    if (read_row_done) begin
      freed_layer_q <= next_layer_q;
      freed_side_q <= read_side_q;
    end
  end

  always_comb begin
    rings_empty = 1'b1;
    for (int n = 0; n < 4; n++) begin
      for (int s = 0; s < 2; s++) begin
        held_up[n][s] = row_done[s] & (current_layer[s] == 2'(n));
        held_down[n][s] = freed_q & (freed_layer_q == 2'(n)) & (freed_side_q == 1'(s));
        held_next[n][s] = held_q[n][s] + 4'(held_up[n][s]) - 4'(held_down[n][s]);
        rings_empty = rings_empty & (held_q[n][s] == 4'd0);
      end
    end
    for (int s = 0; s < 2; s++) begin
      complete_start[s] = ring_base[{1'b0, current_layer[s], 1'(s)}];
      complete_end[s] = ring_base[{1'b0, current_layer[s], 1'(s)} + 4'd1];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || applying) begin
      for (int n = 0; n < 4; n++) begin
        for (int s = 0; s < 2; s++) begin
          write_slot_q[n][s] <= start_base[2 * n + s];
          read_slot_q[n][s] <= start_base[2 * n + s];
          held_q[n][s] <= 4'd0;
          ring_open_q[n][s] <= 1'b1;
          rows_ready_q[n][s] <= 1'b0;
        end
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        for (int s = 0; s < 2; s++) begin
          held_q[n][s] <= held_next[n][s];
          ring_open_q[n][s] <= held_next[n][s] <= {1'b0, ring_depth_q};
          rows_ready_q[n][s] <= held_next[n][s] > {2'b00, halo_depth_q};
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (row_done[s]) begin
          write_slot_q[current_layer[s]][s] <= (next_address[s] == complete_end[s]) ? complete_start[s] : next_address[s];
        end
      end
      if (read_row_done & ~read_border) begin
        read_slot_q[next_layer_q][read_side_q] <= read_wrapped_address;
      end
    end
  end

  // grant and read sequencing
  assign side_ready = rows_ready_q[next_layer_q];
  assign grant_due = ~reading_q & ~freed_q & (border[WEST] | side_ready[WEST]) & (border[EAST] | side_ready[EAST]);
  assign start_set = grant_due & enable & ~applying & ~port_hold;

  assign read_beat = grant[READ] | fill_beat;
  assign read_row_done = read_beat & (read_beat_q == row_length_q);
  assign read_side_done = read_row_done & (read_index_q == halo_depth_q);
  assign read_next_address = read_address_q + 8'd1;
  assign read_ring_start = ring_base[{1'b0, next_layer_q, read_side_q}];
  assign read_ring_end = ring_base[{1'b0, next_layer_q, read_side_q} + 4'd1];
  assign read_wrapped_address = (read_next_address == read_ring_end) ? read_ring_start : read_next_address;

  always_ff @(posedge clock) begin
    if (!reset_n || applying) begin
      reading_q <= 1'b0;
      discard_q <= 1'b0;
      read_side_q <= 1'b0;
      read_index_q <= 2'd0;
      read_beat_q <= 5'd0;
      next_layer_q <= 2'd0;
    end else if (start_set) begin
      reading_q <= 1'b1;
      discard_q <= port_reset;
      read_side_q <= 1'b0;
      read_index_q <= 2'd0;
      read_beat_q <= 5'd0;
    end else begin
      if (reading_q & port_reset) begin
        discard_q <= 1'b1;
      end
      if (read_beat) begin
        read_beat_q <= read_row_done ? 5'd0 : read_beat_q + 5'd1;
        if (read_row_done) begin
          read_index_q <= read_side_done ? 2'd0 : read_index_q + 2'd1;
        end
        if (read_side_done) begin
          read_side_q <= 1'b1;
        end
        if (read_side_done & read_side_q) begin
          reading_q <= 1'b0;
          next_layer_q <= (next_layer_q == layers_q) ? 2'd0 : next_layer_q + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (start_set) begin
      read_address_q <= read_slot_q[next_layer_q][WEST];
    end else if (read_beat) begin
      read_address_q <= (read_side_done & ~read_side_q) ? read_slot_q[next_layer_q][EAST] : read_wrapped_address;
    end
  end

  // grant count and egress credits
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      grant_count_q <= 4'd0;
      grant_gray_q <= 4'd0;
      sent_q <= 4'd0;
    end else begin
      if (start_set) begin
        grant_count_q <= grant_count_q + 4'd1;
        grant_gray_q <= gray_encode(grant_count_q + 4'd1);
      end
      if (read_beat & deliver) begin
        sent_q <= sent_q + 4'd1;
      end
    end
  end

  // beat toward the egress FIFO
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      from_bank_valid_q <= 1'b0;
    end else begin
      from_bank_valid_q <= read_beat & deliver;
    end
  end

  always_ff @(posedge clock) begin
    if (read_beat) begin
      from_bank_layer_q <= next_layer_q;
      from_bank_side_q <= read_side_q;
      from_bank_index_q <= read_index_q;
    end
  end

  if (WEST_LINK || EAST_LINK) begin : g_fill
    logic from_bank_fill_q;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        from_bank_fill_q <= 1'b0;
      end else begin
        from_bank_fill_q <= fill_beat & deliver;
      end
    end

    assign from_bank_fill = from_bank_fill_q;
  end else begin : g_no_fill
    assign from_bank_fill = 1'b0;
  end

  assign from_bank_valid = from_bank_valid_q;
  assign from_bank_tag = {from_bank_layer_q, KIND_HALO, from_bank_side_q, 9'b0, from_bank_index_q};
  assign grant_gray = grant_gray_q;
  assign local_layers = layers_q;
  assign local_row_length = row_length_q;
  assign local_east_border = east_border_q;

  // gate and idle terms
  assign gate_request = |(source_valid & (~source_first | slot_free)) | |(source_rewind & row_active_q) | freed_q | reading_q | grant_due | from_bank_valid_q | applying;
  assign set_active = reading_q | grant_due;
  assign idle = rings_empty & ~|row_active_q & ~freed_q & ~reading_q & ~from_bank_valid_q;

endmodule
