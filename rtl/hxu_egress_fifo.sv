module hxu_egress_fifo
  import hxu_pkg::*;
#(
  parameter int DEPTH = FIFO_DEPTH
) (
  input  logic                  write_clock,
  input  logic                  write_reset_n,
  input  logic                  write_fresh,
  input  logic                  write_discard,
  input  logic                  write_valid,
  input  logic                  write_fill,
  input  logic [DATA_WIDTH-1:0] write_data,
  input  logic [TAG_WIDTH-1:0]  write_tag,
  output logic [3:0]            write_freed,
  output logic                  write_pending,

  input  logic                  sync_clock,
  input  logic                  read_clock,
  input  logic                  read_pointer_reset_n,
  input  logic                  read_reset_n,
  input  logic                  read_enable,
  input  logic                  read_drain,
  output logic [DATA_WIDTH-1:0] read_data,
  output logic [TAG_WIDTH-1:0]  read_tag,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic                  read_pending
);

  if (DEPTH < 4 || DEPTH > 7) begin : g_depth_check
    $error("FIFO depth %0d is outside 4 to 7", DEPTH);
  end

  logic [ENTRY_WIDTH-1:0] entries [DEPTH];

  logic       write_accept;
  logic [3:0] write_index;
  logic [3:0] write_index_next;
  logic [3:0] write_code;
  logic [3:0] write_code_next;
  logic [2:0] write_slot;
  logic [3:0] write_code_sync;

  logic [3:0] read_index;
  logic [3:0] read_index_next;
  logic [3:0] read_code;
  logic [3:0] read_code_next;
  logic [2:0] read_slot;
  logic       read_available;
  logic       read_load;
  logic       read_step;
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic [3:0] read_code_sync;
  logic [3:0] read_seen;
  logic [3:0] read_seen_next;
  logic [3:0] freed_count;

  // write side
  assign write_accept = write_valid && !write_discard;
  assign write_index_next = write_accept ? pointer_next(write_index, DEPTH) : write_index;
  assign write_code_next = pointer_encode(write_index_next, DEPTH);
  assign write_slot = pointer_slot(write_index, DEPTH);

  always_ff @(posedge write_clock) begin
    if (!write_reset_n) begin
      write_index <= 4'd0;
      write_code <= pointer_encode(4'd0, DEPTH);
    end else begin
      write_index <= write_index_next;
      write_code <= write_code_next;
    end
  end

  always_ff @(posedge write_clock) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write_accept && write_slot == 3'(e)) begin
        entries[e] <= {write_tag, write_fill ? DATA_WIDTH'(0) : write_data};
      end
    end
  end

  // freed count
  // right after a fab reset the synchronizer can still hold a read pointer from
  // before it, so the seen pointer stays at its reset value until the flush ends.
  // The count leaves combinationally from the synchronizer, which saves the bank
  // a cycle of its credit loop. Discarded writes join it a cycle later.
  hxu_sync #(.WIDTH(4)) u_read_sync (
    .clock   (write_clock),
    .data_in (read_code),
    .data_out(read_code_sync)
  );

  assign read_seen_next = write_fresh ? read_seen : pointer_decode(read_code_sync, DEPTH);

  assign write_freed = freed_count + pointer_distance(read_seen, read_seen_next, DEPTH);

  always_ff @(posedge write_clock) begin
    if (!write_reset_n) begin
      read_seen <= 4'd0;
      freed_count <= 4'd0;
    end else begin
      read_seen <= read_seen_next;
      freed_count <= write_freed + 4'(write_valid && write_discard);
    end
  end

  assign write_pending = write_index != read_seen;

  // read side
  hxu_sync #(.WIDTH(4)) u_write_sync (
    .clock   (sync_clock),
    .data_in (write_code),
    .data_out(write_code_sync)
  );

  assign read_available = read_code != write_code_sync;
  assign read_load = read_enable && read_available && (!read_valid || read_ready);
  assign read_step = read_load || (read_drain && read_available);
  assign read_index_next = read_step ? pointer_next(read_index, DEPTH) : read_index;
  assign read_code_next = pointer_encode(read_index_next, DEPTH);
  assign read_slot = pointer_slot(read_index, DEPTH);

  always_ff @(posedge read_clock) begin
    if (!read_pointer_reset_n) begin
      read_index <= 4'd0;
      read_code <= pointer_encode(4'd0, DEPTH);
    end else begin
      read_index <= read_index_next;
      read_code <= read_code_next;
    end
  end

  always_comb begin
    read_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_entry = read_entry | (entries[e] & {ENTRY_WIDTH{read_slot == 3'(e)}});
    end
  end

  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      read_valid <= 1'b0;
    end else if (read_load) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_load) begin
      {read_tag, read_data} <= read_entry;
    end
  end

  assign read_pending = read_available || read_valid;

  // pointer checks
  // they start once each side has seen its reset, because a random start state
  // before the reset holds codes that do not match their pointers.
  // synthesis translate_off
  logic write_checked = 1'b0;
  logic read_checked = 1'b0;

  always_ff @(posedge write_clock) begin
    if (!write_reset_n) begin
      write_checked <= 1'b1;
    end
    assert (!write_checked || !write_reset_n || $countones(write_code ^ write_code_next) <= 1)
      else $error("egress write pointer code changes in more than one bit");
    assert (!write_checked || !write_reset_n || !write_accept || pointer_distance(read_seen, write_index, DEPTH) < 4'(DEPTH))
      else $error("egress FIFO written while full");
  end

  always_ff @(posedge read_clock) begin
    if (!read_pointer_reset_n) begin
      read_checked <= 1'b1;
    end
    assert (!read_checked || !read_pointer_reset_n || $countones(read_code ^ read_code_next) <= 1)
      else $error("egress read pointer code changes in more than one bit");
  end
  // synthesis translate_on

endmodule
