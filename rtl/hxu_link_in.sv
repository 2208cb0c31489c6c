module hxu_link_in
  import hxu_pkg::*;
#(
  parameter bit ACCEPT_CONFIG = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic [DATA_WIDTH-1:0] in_data,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  input  logic                  in_valid,
  output logic                  in_ready,
  output logic                  in_error,

  input  logic [1:0]            cfg_layers,
  input  logic [4:0]            cfg_row_length,
  input  logic                  cfg_border,

  output logic [DATA_WIDTH-1:0] beat_data,
  output logic                  beat_first,
  output logic [1:0]            beat_layer,
  output logic                  beat_valid,
  input  logic                  beat_ready,
  output logic                  abort_request,
  input  logic                  abort_ready,
  output logic                  beat_abort,

  output logic [DATA_WIDTH-1:0] packet_data,
  output logic [TAG_WIDTH-1:0]  packet_tag,
  output logic                  packet_valid,
  input  logic                  packet_ready,
  input  logic                  forward_stays,
  input  logic                  packet_waiting,
  output logic                  packet_at_head,
  output logic                  packet_held
);

  logic [DATA_WIDTH-1:0] head_data_q;
  logic [TAG_WIDTH-1:0]  head_tag_q;
  logic [DATA_WIDTH-1:0] first_data_q;
  logic [TAG_WIDTH-1:0]  first_tag_q;
  logic [DATA_WIDTH-1:0] second_data_q;
  logic [TAG_WIDTH-1:0]  second_tag_q;
  logic [1:0]            count_q;
  logic [1:0]            count_d;
  logic                  ready_q;
  logic                  push;
  logic                  pop;
  logic                  head_valid;
  logic                  load_head;
  logic                  head_from_first;
  logic                  load_first;
  logic                  first_from_second;
  logic                  load_second;
  logic                  packet_next;

  logic                  started_q;
  logic [4:0]            beat_count_q;
  logic [13:0]           row_tag_q;
  logic                  match_q;
  logic [13:0]           head_id;
  logic [13:0]           first_id;
  logic [13:0]           in_id;
  logic                  take_start;
  logic                  match_d;
  logic                  error_q;

  logic [1:0]            head_kind;
  logic [1:0]            head_layer;
  logic                  layer_ok;
  logic                  tag_match;
  logic                  is_start;
  logic                  is_halo;
  logic                  is_packet;
  logic                  packet_seen_q;
  logic                  packet_arrived;
  logic                  discard_q;
  logic                  discard_request;
  logic                  start_ok;
  logic                  drop;
  logic                  beat_taken;
  logic                  last_beat;

  // three-entry input buffer
  // beats arrive from the capture stage a cycle after the port took them, so the
  // registered ready falls once two beats are held. the beat in the capture stage
  // and one more taken in the same cycle then still fit.
  assign push = in_valid;
  assign head_valid = count_q != 2'd0;
  assign count_d = count_q + {1'b0, push} - {1'b0, pop};

  assign load_head = (push & (count_q == 2'd0)) | (pop & (count_q == 2'd1) & push) | (pop & (count_q >= 2'd2));
  assign head_from_first = count_q >= 2'd2;
  assign load_first = (push & ~pop & (count_q == 2'd1)) | (pop & push & (count_q == 2'd2)) | (pop & (count_q == 2'd3));
  assign first_from_second = count_q == 2'd3;
  assign load_second = (push & ~pop & (count_q == 2'd2)) | (pop & push & (count_q == 2'd3));

  // the west link takes nothing more once a packet enters the buffer, until the
  // cycle after it leaves the head and while its forwarded copy stays.
  assign packet_next = ACCEPT_CONFIG && ((push && in_tag[TAG_KIND_MSB:TAG_KIND_LSB] == KIND_CONFIG) || (count_q >= 2'd2 && first_tag_q[TAG_KIND_MSB:TAG_KIND_LSB] == KIND_CONFIG) || (count_q == 2'd3 && second_tag_q[TAG_KIND_MSB:TAG_KIND_LSB] == KIND_CONFIG));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count_q <= count_d;
      ready_q <= (count_d <= 2'd1) & ~packet_next & ~(head_valid & is_packet) & ~(ACCEPT_CONFIG & forward_stays);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) assert (!(push && !pop && count_q == 2'd3))
      else $error("link input buffer overflow");
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_data_q <= head_from_first ? first_data_q : in_data;
      head_tag_q <= head_from_first ? first_tag_q : in_tag;
    end
    if (load_first) begin
      first_data_q <= first_from_second ? second_data_q : in_data;
      first_tag_q <= first_from_second ? second_tag_q : in_tag;
    end
    if (load_second) begin
      second_data_q <= in_data;
      second_tag_q <= in_tag;
    end
  end

  // a packet discards only the row that is partial when it reaches the head, so
  // that rows which start while it waits are written and keep the cluster busy.
  assign packet_arrived = packet_waiting & ~packet_seen_q;
  assign discard_request = packet_arrived | discard_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_seen_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      packet_seen_q <= packet_waiting;
      discard_q <= started_q & discard_request & ~beat_abort;
    end
  end

  // row checks on the head beat
  assign head_kind = head_tag_q[TAG_KIND_MSB:TAG_KIND_LSB];
  assign head_layer = head_tag_q[TAG_LAYER_MSB:TAG_LAYER_LSB];
  assign layer_ok = head_layer <= cfg_layers;
  assign tag_match = match_q;
  assign is_start = head_kind == KIND_ROW_START;
  assign is_halo = head_kind == KIND_HALO;
  assign is_packet = ACCEPT_CONFIG && (head_kind == KIND_CONFIG);
  assign start_ok = is_start & layer_ok & ~cfg_border;

  // a row start behind a partial row first rewinds the bank side and stays at the
  // head, so the bank never sees a rewind and a write in one cycle. a packet at the
  // west head rewinds a partial row on either link in the same way.
  assign abort_request = started_q & ((head_valid & start_ok) | discard_request);
  assign beat_abort = abort_request & abort_ready;

  assign beat_valid = head_valid & ~abort_request & ((~started_q & start_ok) | (started_q & is_halo & tag_match));
  assign packet_valid = head_valid & is_packet & ~started_q;
  assign drop = head_valid & ~abort_request & ~beat_valid & ~packet_valid;

  assign beat_taken = beat_valid & beat_ready;
  assign pop = drop | beat_taken | (packet_valid & packet_ready);
  assign last_beat = beat_count_q == cfg_row_length;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started_q <= 1'b0;
      beat_count_q <= 5'd0;
    end else if (beat_abort) begin
      started_q <= 1'b0;
    end else if (beat_taken) begin
      if (is_start) begin
        started_q <= cfg_row_length != 5'd0;
        beat_count_q <= 5'd1;
      end else begin
        started_q <= ~last_beat;
        beat_count_q <= beat_count_q + 5'd1;
      end
    end
  end

  // row tag and its match with the head
  // the match is worked out as a beat enters the head, against the row tag that
  // holds after this edge, which keeps the comparator out of the bank path.
  assign head_id = {head_layer, head_tag_q[TAG_ROW_MSB:TAG_ROW_LSB]};
  assign first_id = {first_tag_q[TAG_LAYER_MSB:TAG_LAYER_LSB], first_tag_q[TAG_ROW_MSB:TAG_ROW_LSB]};
  assign in_id = {in_tag[TAG_LAYER_MSB:TAG_LAYER_LSB], in_tag[TAG_ROW_MSB:TAG_ROW_LSB]};
  assign take_start = beat_taken & is_start;

  always_comb begin
    if (!load_head) begin
      match_d = take_start | match_q;
    end else if (head_from_first) begin
      match_d = take_start ? first_id == head_id : first_id == row_tag_q;
    end else begin
      match_d = take_start ? in_id == head_id : in_id == row_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    match_q <= match_d;
    if (take_start) begin
      row_tag_q <= head_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_q <= 1'b0;
    end else begin
      error_q <= drop | beat_abort;
    end
  end

  assign in_ready = ready_q;
  assign packet_at_head = head_valid & is_packet;
  assign packet_held = packet_next | packet_at_head;
  assign in_error = error_q;
  assign beat_data = head_data_q;
  assign beat_first = is_start;
  assign beat_layer = head_layer;
  assign packet_data = head_data_q;
  assign packet_tag = head_tag_q;

endmodule
