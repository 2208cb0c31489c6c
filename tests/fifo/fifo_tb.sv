module fifo_tb #(
  parameter int DEPTH = 6,
  parameter int BEATS = 2000
);
  import hxu_pkg::*;

  logic core_clock;
  logic fab_clock;
  logic core_reset_n;
  logic fab_reset_n;

  // ingress FIFO
  logic                  ingress_write_valid;
  logic [DATA_WIDTH-1:0] ingress_write_data;
  logic [TAG_WIDTH-1:0]  ingress_write_tag;
  logic [3:0]            ingress_level;
  logic                  ingress_hold;
  logic                  west_border;
  logic                  east_border;
  logic [DATA_WIDTH-1:0] west_data;
  logic [TAG_WIDTH-1:0]  west_tag;
  logic                  west_valid;
  logic                  west_ready;
  logic [DATA_WIDTH-1:0] east_data;
  logic [TAG_WIDTH-1:0]  east_tag;
  logic                  east_valid;
  logic                  east_ready;
  logic                  ingress_pending;
  logic                  ingress_drained;
  logic [3:0]            held_level;
  logic                  ingress_trim;
  logic [3:0]            trim_count;
  int                    west_before;
  int                    east_before;

  // egress FIFO
  logic                  egress_fresh;
  logic                  egress_discard;
  logic                  egress_write_valid;
  logic                  egress_write_fill;
  logic [DATA_WIDTH-1:0] egress_write_data;
  logic [TAG_WIDTH-1:0]  egress_write_tag;
  logic [3:0]            egress_freed;
  logic                  egress_write_pending;
  logic                  egress_read_reset_n;
  logic                  egress_read_enable;
  logic                  egress_drain;
  logic [DATA_WIDTH-1:0] egress_read_data;
  logic [TAG_WIDTH-1:0]  egress_read_tag;
  logic                  egress_read_valid;
  logic                  egress_read_ready;
  logic                  egress_read_pending;

  // traffic state
  int ingress_limit;
  int ingress_sent;
  int west_expect;
  int east_expect;
  int egress_limit;
  int egress_sent;
  int egress_received;
  int write_rate;
  int ready_rate;
  int egress_seq_queue [$];
  bit egress_fill_queue [$];

  function automatic logic [DATA_WIDTH-1:0] beat_data(input int seq);
    return {8{32'(seq) ^ 32'h9e37_79b9}};
  endfunction

  function automatic logic [TAG_WIDTH-1:0] beat_tag(input int seq);
    return 16'(seq * 40503);
  endfunction

  hxu_ingress_fifo #(.DEPTH(DEPTH)) u_ingress (
    .write_clock  (core_clock),
    .write_reset_n(core_reset_n),
    .write_store  (ingress_write_valid),
    .write_valid  (ingress_write_valid),
    .write_data   (ingress_write_data),
    .write_tag    (ingress_write_tag),
    .write_level  (ingress_level),
    .read_clock   (fab_clock),
    .read_reset_n (fab_reset_n),
    .read_hold    (ingress_hold),
    .read_trim    (ingress_trim),
    .trim_count   (trim_count),
    .west_border  (west_border),
    .east_border  (east_border),
    .west_data    (west_data),
    .west_tag     (west_tag),
    .west_valid   (west_valid),
    .west_ready   (west_ready),
    .east_data    (east_data),
    .east_tag     (east_tag),
    .east_valid   (east_valid),
    .east_ready   (east_ready),
    .read_pending (ingress_pending),
    .read_drained (ingress_drained)
  );

  hxu_egress_fifo #(.DEPTH(DEPTH)) u_egress (
    .write_clock         (fab_clock),
    .write_reset_n       (fab_reset_n),
    .write_fresh         (egress_fresh),
    .write_discard       (egress_discard),
    .write_valid         (egress_write_valid),
    .write_fill          (egress_write_fill),
    .write_data          (egress_write_data),
    .write_tag           (egress_write_tag),
    .write_freed         (egress_freed),
    .write_pending       (egress_write_pending),
    .sync_clock          (core_clock),
    .read_clock          (core_clock),
    .read_pointer_reset_n(core_reset_n),
    .read_reset_n        (egress_read_reset_n),
    .read_enable         (egress_read_enable),
    .read_drain          (egress_drain),
    .read_data           (egress_read_data),
    .read_tag            (egress_read_tag),
    .read_valid          (egress_read_valid),
    .read_ready          (egress_read_ready),
    .read_pending        (egress_read_pending)
  );

  // clocks, 1.1 GHz and 1.0 GHz from random phases
  initial begin
    core_clock = 1'b0;
    #(1 + $urandom_range(900));
    forever begin
      #(454 + $urandom_range(1));
      core_clock = !core_clock;
    end
  end

  initial begin
    fab_clock = 1'b0;
    #(1 + $urandom_range(1000));
    forever begin
      #500;
      fab_clock = !fab_clock;
    end
  end

  // ingress writer
  always @(posedge core_clock) begin
    if (ingress_write_valid) begin
      ingress_sent <= ingress_sent + 1;
    end
    if (core_reset_n && ingress_sent + int'(ingress_write_valid) < ingress_limit
        && int'(ingress_level) + int'(ingress_write_valid) < DEPTH && $urandom_range(99) < write_rate) begin
      ingress_write_valid <= 1'b1;
      ingress_write_data <= beat_data(ingress_sent + int'(ingress_write_valid));
      ingress_write_tag <= beat_tag(ingress_sent + int'(ingress_write_valid));
    end else begin
      ingress_write_valid <= 1'b0;
    end
  end

  // ingress readers
  always @(posedge fab_clock) begin
    if (west_valid && west_border) begin
      $error("%t west valid on a border side", $time);
    end
    if (west_valid && west_ready) begin
      if (west_data !== beat_data(west_expect) || west_tag !== beat_tag(west_expect)) begin
        $error("%t west beat %0d wrong: tag %h, expected %h", $time, west_expect, west_tag, beat_tag(west_expect));
      end
      west_expect <= west_expect + 1;
    end
    west_ready <= $urandom_range(99) < ready_rate;
  end

  always @(posedge fab_clock) begin
    if (east_valid && east_border) begin
      $error("%t east valid on a border side", $time);
    end
    if (east_valid && east_ready) begin
      if (east_data !== beat_data(east_expect) || east_tag !== beat_tag(east_expect)) begin
        $error("%t east beat %0d wrong: tag %h, expected %h", $time, east_expect, east_tag, beat_tag(east_expect));
      end
      east_expect <= east_expect + 1;
    end
    east_ready <= $urandom_range(99) < ready_rate;
  end

  // egress writer, at most DEPTH beats not yet freed
  always @(posedge fab_clock) begin
    logic [3:0] outstanding;
    if (egress_write_valid) begin
      egress_sent <= egress_sent + 1;
      if (!egress_discard) begin
        egress_seq_queue.push_back(egress_sent);
        egress_fill_queue.push_back(egress_write_fill);
      end
    end
    outstanding = 4'(egress_sent + int'(egress_write_valid)) - egress_freed;
    if (fab_reset_n && egress_sent + int'(egress_write_valid) < egress_limit
        && int'(outstanding) < DEPTH && $urandom_range(99) < write_rate) begin
      egress_write_valid <= 1'b1;
      egress_write_fill <= $urandom_range(3) == 0;
      egress_write_data <= beat_data(egress_sent + int'(egress_write_valid));
      egress_write_tag <= beat_tag(egress_sent + int'(egress_write_valid));
    end else begin
      egress_write_valid <= 1'b0;
    end
  end

  // egress reader
  always @(posedge core_clock) begin
    if (egress_read_valid && egress_read_ready) begin
      if (egress_seq_queue.size() == 0) begin
        $error("%t egress beat with none expected", $time);
      end else begin
        int seq;
        bit fill;
        seq = egress_seq_queue.pop_front();
        fill = egress_fill_queue.pop_front();
        if (egress_read_tag !== beat_tag(seq) || egress_read_data !== (fill ? '0 : beat_data(seq))) begin
          $error("%t egress beat %0d wrong: tag %h, expected %h", $time, seq, egress_read_tag, beat_tag(seq));
        end
      end
      egress_received <= egress_received + 1;
    end
    egress_read_ready <= $urandom_range(99) < ready_rate;
  end

  task automatic wait_ingress_done(input string name);
    int cycles;
    cycles = 0;
    while ((west_expect != ingress_sent && !west_border) || (east_expect != ingress_sent && !east_border)
           || ingress_sent != ingress_limit || ingress_pending) begin
      @(posedge fab_clock);
      cycles++;
      if (cycles > 50 * BEATS) begin
        $fatal(1, "%s: ingress stalled, sent %0d, west %0d, east %0d", name, ingress_sent, west_expect, east_expect);
      end
    end
  endtask

  task automatic wait_egress_done(input string name);
    int cycles;
    cycles = 0;
    while (egress_sent != egress_limit || egress_seq_queue.size() != 0 || egress_write_pending) begin
      @(posedge fab_clock);
      cycles++;
      if (cycles > 50 * BEATS) begin
        $fatal(1, "%s: egress stalled, sent %0d, queued %0d", name, egress_sent, egress_seq_queue.size());
      end
    end
  endtask

  initial begin
    core_reset_n = 1'b0;
    fab_reset_n = 1'b0;
    ingress_limit = 0;
    ingress_sent = 0;
    west_expect = 0;
    east_expect = 0;
    egress_limit = 0;
    egress_sent = 0;
    egress_received = 0;
    write_rate = 80;
    ready_rate = 70;
    ingress_write_valid = 1'b0;
    ingress_hold = 1'b0;
    ingress_trim = 1'b0;
    trim_count = 4'd3;
    west_border = 1'b0;
    east_border = 1'b0;
    west_ready = 1'b0;
    east_ready = 1'b0;
    egress_fresh = 1'b1;
    egress_discard = 1'b0;
    egress_write_valid = 1'b0;
    egress_read_reset_n = 1'b0;
    egress_read_enable = 1'b1;
    egress_drain = 1'b0;
    egress_read_ready = 1'b0;

    // resets, fab side first
    repeat (8) @(negedge fab_clock);
    fab_reset_n = 1'b1;
    repeat (4) @(negedge core_clock);
    core_reset_n = 1'b1;
    egress_read_reset_n = 1'b1;
    repeat (8) @(negedge fab_clock);
    egress_fresh = 1'b0;

    // both read sides, random stalls on every side
    ingress_limit = BEATS;
    egress_limit = BEATS;
    wait_ingress_done("two sides");
    wait_egress_done("two sides");

    // west border
    west_border = 1'b1;
    ingress_limit = ingress_limit + BEATS / 2;
    wait_ingress_done("west border");
    west_border = 1'b0;
    west_expect = ingress_sent;

    // east border, full speed
    east_border = 1'b1;
    write_rate = 100;
    ready_rate = 100;
    ingress_limit = ingress_limit + BEATS / 2;
    egress_limit = egress_limit + BEATS / 2;
    wait_ingress_done("east border");
    wait_egress_done("full speed");
    east_border = 1'b0;
    east_expect = ingress_sent;

    // hold with full FIFOs, then a core-side flush: the egress FIFO discards
    // while the ingress FIFO drains to both sides in order
    write_rate = 100;
    ready_rate = 0;
    ingress_limit = ingress_limit + DEPTH + 1;
    egress_limit = egress_limit + DEPTH + 5;
    repeat (40) @(posedge fab_clock);
    if (ingress_level != 4'(DEPTH)) begin
      $error("ingress level %0d before the hold, expected %0d", ingress_level, DEPTH);
    end
    @(negedge fab_clock);
    ingress_hold = 1'b1;
    ready_rate = 100;
    repeat (4) @(posedge fab_clock);
    held_level = ingress_level;
    repeat (20) begin
      @(posedge fab_clock);
      if (west_valid || east_valid) begin
        $error("%t ingress valid during a hold", $time);
      end
    end
    if (ingress_level != held_level) begin
      $error("ingress level moved from %0d to %0d during a hold", held_level, ingress_level);
    end
    @(negedge core_clock);
    egress_read_reset_n = 1'b0;
    egress_read_enable = 1'b0;
    egress_drain = 1'b1;
    @(negedge fab_clock);
    ingress_hold = 1'b0;
    ingress_trim = 1'b1;
    egress_discard = 1'b1;
    repeat (2) @(posedge fab_clock);
    while (!ingress_drained || egress_write_pending || egress_sent != egress_limit) begin
      @(posedge fab_clock);
    end
    if (west_expect != ingress_sent - 3 || east_expect != ingress_sent - 3) begin
      $error("trim of 3 entries: west read %0d, east read %0d of %0d written", west_expect, east_expect, ingress_sent);
    end
    ingress_trim = 1'b0;
    west_expect = ingress_sent;
    east_expect = ingress_sent;
    repeat (10) @(posedge core_clock);
    if (ingress_level != 4'd0 || egress_read_pending) begin
      $error("flush left ingress level %0d, egress pending %0d", ingress_level, egress_read_pending);
    end
    @(negedge fab_clock);
    egress_discard = 1'b0;
    @(negedge core_clock);
    egress_read_reset_n = 1'b1;
    egress_read_enable = 1'b1;
    egress_drain = 1'b0;
    egress_seq_queue.delete();
    egress_fill_queue.delete();

    // traffic after the drain
    write_rate = 80;
    ready_rate = 70;
    ingress_limit = ingress_limit + BEATS / 2;
    egress_limit = egress_limit + BEATS / 2;
    wait_ingress_done("after drain");
    wait_egress_done("after drain");

    // a trim of every entry withdraws the beats held in the output registers
    ready_rate = 0;
    ingress_limit = ingress_limit + DEPTH + 1;
    repeat (40) @(posedge fab_clock);
    if (!west_valid || !east_valid) begin
      $error("no beat held in the output registers before the full trim");
    end
    west_before = west_expect;
    east_before = east_expect;
    @(negedge fab_clock);
    trim_count = 4'(DEPTH + 1);
    ingress_trim = 1'b1;
    repeat (2) @(posedge fab_clock);
    while (!ingress_drained) begin
      @(posedge fab_clock);
    end
    if (west_valid || east_valid || west_expect != west_before || east_expect != east_before) begin
      $error("full trim delivered west %0d, east %0d beats", west_expect - west_before, east_expect - east_before);
    end
    @(negedge fab_clock);
    ingress_trim = 1'b0;
    west_expect = ingress_sent;
    east_expect = ingress_sent;

    repeat (20) @(posedge fab_clock);
    $display("FIFO test at depth %0d passed: %0d ingress beats written, %0d egress beats read", DEPTH, ingress_sent, egress_received);
    $finish;
  end

  initial begin
    #(200us);
    $fatal(1, "FIFO test at depth %0d timed out", DEPTH);
  end

endmodule
