module hxu_ingress_fifo
  import hxu_pkg::*;
#(
  parameter int DEPTH = FIFO_DEPTH
) (
  input  logic                  write_clock,
  input  logic                  write_reset_n,
  input  logic                  write_store,
  input  logic                  write_valid,
  input  logic [DATA_WIDTH-1:0] write_data,
  input  logic [TAG_WIDTH-1:0]  write_tag,
  output logic [3:0]            write_level,

  input  logic                  read_clock,
  input  logic                  read_reset_n,
  input  logic                  read_hold,
  input  logic                  read_trim,
  input  logic [3:0]            trim_count,
  input  logic                  west_border,
  input  logic                  east_border,
  output logic [DATA_WIDTH-1:0] west_data,
  output logic [TAG_WIDTH-1:0]  west_tag,
  output logic                  west_valid,
  input  logic                  west_ready,
  output logic [DATA_WIDTH-1:0] east_data,
  output logic [TAG_WIDTH-1:0]  east_tag,
  output logic                  east_valid,
  input  logic                  east_ready,
  output logic                  read_pending,
  output logic                  read_drained
);

  if (DEPTH < 4 || DEPTH > 7) begin : g_depth_check
    $error("FIFO depth %0d is outside 4 to 7", DEPTH);
  end

  logic [ENTRY_WIDTH-1:0] entries [DEPTH];

  logic [3:0] write_index;
  logic [3:0] write_index_next;
  logic [3:0] write_code;
  logic [3:0] write_code_next;
  logic [2:0] write_slot;
  logic [3:0] write_code_sync;
  logic [3:0] write_seen;

  logic [3:0] west_index;
  logic [2:0] west_slot;
  logic       west_available;
  logic       west_drop;
  logic       west_retract;
  logic [3:0] west_loaded_index;
  logic       west_load;
  logic       west_step;
  logic [ENTRY_WIDTH-1:0] west_entry;

  logic [3:0] east_index;
  logic [2:0] east_slot;
  logic       east_available;
  logic       east_drop;
  logic       east_retract;
  logic [3:0] east_loaded_index;
  logic       east_load;
  logic       east_step;
  logic [ENTRY_WIDTH-1:0] east_entry;

  logic [3:0] freed_index;
  logic [3:0] freed_index_next;
  logic       freed_advance;
  logic [3:0] freed_code;
  logic [3:0] freed_code_next;
  logic [3:0] freed_code_sync;

  // write side
  assign write_index_next = write_valid ? pointer_next(write_index, DEPTH) : write_index;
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

  // an entry is stored before the pointer steps over it, so that a beat that is
  // then dropped leaves only a slot that the next beat overwrites.
  always_ff @(posedge write_clock) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write_store && write_slot == 3'(e)) begin
        entries[e] <= {write_tag, write_data};
      end
    end
  end

  hxu_sync #(.WIDTH(4)) u_freed_sync (
    .clock   (write_clock),
    .data_in (freed_code),
    .data_out(freed_code_sync)
  );

  assign write_level = pointer_distance(pointer_decode(freed_code_sync, DEPTH), write_index, DEPTH);

  // read sides
  hxu_sync #(.WIDTH(4)) u_write_sync (
    .clock   (read_clock),
    .data_in (write_code),
    .data_out(write_code_sync)
  );

  assign write_seen = pointer_decode(write_code_sync, DEPTH);

  // a border side retires each entry as it arrives. During a hold nothing is
  // loaded and no pointer steps. A trim retires the last trim_count entries
  // unread, once the write pointer has stopped.
  assign west_available = west_index != write_seen && !read_hold;
  assign west_drop = read_trim && pointer_distance(west_index, write_seen, DEPTH) <= trim_count;
  assign west_load = west_available && !west_border && !west_drop && (!west_valid || west_ready);
  assign west_step = west_available && (west_border || west_drop || !west_valid || west_ready);
  assign west_slot = pointer_slot(west_index, DEPTH);

  assign east_available = east_index != write_seen && !read_hold;
  assign east_drop = read_trim && pointer_distance(east_index, write_seen, DEPTH) <= trim_count;
  assign east_load = east_available && !east_border && !east_drop && (!east_valid || east_ready);
  assign east_step = east_available && (east_border || east_drop || !east_valid || east_ready);

  // a beat of the trimmed tail that waits in an output register is withdrawn,
  // because the bank that it waits for may take no first beat until its ring
  // is read.
  assign west_retract = read_trim && west_valid && pointer_distance(west_loaded_index, write_seen, DEPTH) <= trim_count;
  assign east_retract = read_trim && east_valid && pointer_distance(east_loaded_index, write_seen, DEPTH) <= trim_count;
  assign east_slot = pointer_slot(east_index, DEPTH);

  always_comb begin
    west_entry = '0;
    east_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      west_entry = west_entry | (entries[e] & {ENTRY_WIDTH{west_slot == 3'(e)}});
      east_entry = east_entry | (entries[e] & {ENTRY_WIDTH{east_slot == 3'(e)}});
    end
  end

  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      west_index <= 4'd0;
      west_valid <= 1'b0;
    end else begin
      if (west_step) begin
        west_index <= pointer_next(west_index, DEPTH);
      end
      if (west_load) begin
        west_valid <= 1'b1;
      end else if (west_ready || west_retract) begin
        west_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      east_index <= 4'd0;
      east_valid <= 1'b0;
    end else begin
      if (east_step) begin
        east_index <= pointer_next(east_index, DEPTH);
      end
      if (east_load) begin
        east_valid <= 1'b1;
      end else if (east_ready || east_retract) begin
        east_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clock) begin
    if (west_load) begin
      {west_tag, west_data} <= west_entry;
      west_loaded_index <= west_index;
    end
    if (east_load) begin
      {east_tag, east_data} <= east_entry;
      east_loaded_index <= east_index;
    end
  end

  // an entry is freed at the edge at which the later side passes it. Each side
  // steps at most once an edge, so the freed pointer does too, and the late
  // ready inputs only select between two precomputed pointers.
  assign freed_advance = (freed_index != west_index || west_step) && (freed_index != east_index || east_step);
  assign freed_index_next = freed_advance ? pointer_next(freed_index, DEPTH) : freed_index;
  assign freed_code_next = pointer_encode(freed_index_next, DEPTH);

  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      freed_index <= 4'd0;
      freed_code <= pointer_encode(4'd0, DEPTH);
    end else begin
      freed_index <= freed_index_next;
      freed_code <= freed_code_next;
    end
  end

  assign read_pending = freed_index != write_seen || west_valid || east_valid;
  assign read_drained = west_index == write_seen && east_index == write_seen && freed_index == write_seen && !west_valid && !east_valid;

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
      else $error("ingress write pointer code changes in more than one bit");
    assert (!write_checked || !write_reset_n || !write_store || write_level < 4'(DEPTH))
      else $error("ingress FIFO written while full");
    assert (!write_checked || !write_reset_n || !write_valid || write_store)
      else $error("ingress write pointer steps over an entry that was not stored");
  end

  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      read_checked <= 1'b1;
    end
    assert (!read_checked || !read_reset_n || $countones(freed_code ^ freed_code_next) <= 1)
      else $error("ingress freed pointer code changes in more than one bit");
  end
  // synthesis translate_on

endmodule
