module hxu_port
  import hxu_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  clk_fab,
  input  logic                  rst_fab_n,

  input  logic [DATA_WIDTH-1:0] in_data,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  input  logic                  in_valid,
  output logic                  in_ready,
  output logic [DATA_WIDTH-1:0] out_data,
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [3:0]            credit,
  output logic                  in_error,

  output logic [DATA_WIDTH-1:0] to_west_data,
  output logic [TAG_WIDTH-1:0]  to_west_tag,
  output logic                  to_west_valid,
  input  logic                  to_west_ready,
  output logic [DATA_WIDTH-1:0] to_east_data,
  output logic [TAG_WIDTH-1:0]  to_east_tag,
  output logic                  to_east_valid,
  input  logic                  to_east_ready,
  input  logic [DATA_WIDTH-1:0] from_bank_data,
  input  logic [TAG_WIDTH-1:0]  from_bank_tag,
  input  logic                  from_bank_valid,
  input  logic                  from_bank_fill,
  output logic [3:0]            from_bank_freed,
  input  logic [3:0]            grant_gray,
  output logic                  wake,
  output logic                  fab_busy,
  output logic                  core_reset,
  output logic                  grant_hold,

  input  logic [1:0]            cfg_layers,
  input  logic [4:0]            cfg_row_length,
  input  logic                  cfg_west_border,
  input  logic                  cfg_east_border,
  input  logic                  cfg_load,

  input  logic                  clk_scan,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  logic                  core_clock;
  logic                  core_gated_clock;
  logic                  core_enable;
  logic [1:0]            core_hold;
  logic                  core_pending;
  logic                  base_pending;

  logic                  fab_reset_n;
  logic                  core_own_reset_n;
  logic                  core_reset_n;
  logic                  core_fab_reset_n;
  logic                  core_run;

  logic [3:0]            grant_sync;
  logic [3:0]            credit_register;

  logic                  cfg_load_sync;
  logic                  cfg_load_seen;
  logic [1:0]            layers;
  logic [4:0]            row_length;

  logic                  flush_request;
  logic                  flush_release;
  logic                  flush_again;
  logic                  flush_idle;
  logic                  flush_ack_seen;

  logic                  in_ready_register;
  logic                  in_accept;
  logic [3:0]            in_occupied;
  logic                  beat_valid;
  logic [DATA_WIDTH-1:0] beat_data;
  logic [TAG_WIDTH-1:0]  beat_tag;
  logic                  check_valid;
  logic [TAG_WIDTH-1:0]  check_tag;
  logic                  check_error;
  logic                  check_last;
  logic [4:0]            check_count;
  logic [3:0]            partial_beats;
  logic                  error_register;
  logic                  ingress_write;
  logic [3:0]            ingress_level;

  logic                  out_register_valid;
  logic                  west_register_valid;
  logic                  east_register_valid;
  logic                  egress_read_pending;

  logic                  flush_request_seen;
  logic                  flush_active;
  logic                  flush_fresh;
  logic                  flush_ack;
  logic                  rewind_request;
  logic                  flush_closing;
  logic                  base_pending_seen;
  logic                  fab_hold;
  logic                  ingress_pending;
  logic                  ingress_drained;
  logic                  egress_pending;

  // core clock
  hxu_clock_mux u_core_clock_mux (
    .select   (scan_mode),
    .clock_a  (clk_core),
    .clock_b  (clk_scan),
    .clock_out(core_clock)
  );

  hxu_clock_gate u_core_root_gate (
    .enable     (core_enable),
    .test_enable(scan_en),
    .clock      (core_clock),
    .gated_clock(core_gated_clock)
  );

  // resets
  hxu_reset_sync u_fab_reset_sync (
    .clock      (clk_fab),
    .reset_in_n (rst_fab_n),
    .reset_out_n(fab_reset_n)
  );

  hxu_reset_sync u_core_reset_sync (
    .clock      (core_clock),
    .reset_in_n (rst_core_n),
    .reset_out_n(core_own_reset_n)
  );

  // the fab reset reaches the core side through a plain synchronizer, so that it
  // asserts on a clk_core edge and never cuts a transfer at a running core. Taking
  // it from fab_reset_n releases the core side only after the fab side.
  hxu_sync u_core_fab_reset_sync (
    .clock   (core_clock),
    .data_in (fab_reset_n),
    .data_out(core_fab_reset_n)
  );

  assign core_reset_n = core_own_reset_n & core_fab_reset_n;

  // root gate enable
  assign core_pending = in_valid || core_hold != 2'd0 || beat_valid || error_register || ingress_level != 4'd0 || egress_read_pending || !flush_idle || base_pending;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      core_enable <= 1'b1;
      core_hold <= 2'd2;
    end else begin
      core_enable <= core_pending;
      if (core_hold != 2'd0) begin
        core_hold <= core_hold - 2'd1;
      end
    end
  end

  // credit
  hxu_sync #(.WIDTH(4)) u_grant_sync (
    .clock   (core_clock),
    .data_in (grant_gray),
    .data_out(grant_sync)
  );

  always_ff @(posedge core_clock) begin
    credit_register <= grant_sync;
  end

  assign credit = credit_register & {4{core_reset_n}};

  // credit base
  // after every reset the root gate stays open until in_ready has been high at
  // one edge, because the core takes its credit base at that edge even when it
  // has nothing to send.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      base_pending <= 1'b1;
    end else if (in_ready) begin
      base_pending <= 1'b0;
    end
  end

  // configuration
  // these registers sit on the ungated clock because a new configuration must
  // hold from the fourth clk_core cycle even when the root gate was closed.
  hxu_sync u_cfg_load_sync (
    .clock   (core_clock),
    .data_in (cfg_load),
    .data_out(cfg_load_sync)
  );

  always_ff @(posedge core_clock) begin
    cfg_load_seen <= cfg_load_sync;
  end

  always_ff @(posedge core_clock) begin
    if (!core_fab_reset_n) begin
      layers <= 2'd1;
      row_length <= 5'd31;
    end else if (flush_request || cfg_load_sync != cfg_load_seen) begin
      layers <= cfg_layers;
      row_length <= cfg_row_length;
    end
  end

  // core flush handshake
  // a core reset does not reset the pointers that cross. Writes stop with
  // core_run, at least one edge before the request rises, so the fab side
  // never sees the request ahead of the last write pointer.
  hxu_sync u_flush_ack_sync (
    .clock   (core_gated_clock),
    .data_in (flush_ack),
    .data_out(flush_ack_seen)
  );

  hxu_sync u_core_run_sync (
    .clock   (core_gated_clock),
    .data_in (core_reset_n),
    .data_out(core_run)
  );

  // a reset during the release phase is remembered and flushed again once the
  // acknowledge has fallen, so that the fab side sees the request low between
  // two flushes and discards what the bank sent in between.
  always_ff @(posedge core_gated_clock) begin
    if (!core_fab_reset_n) begin
      flush_request <= 1'b1;
      flush_release <= 1'b0;
      flush_again <= 1'b0;
    end else if (flush_release) begin
      if (!flush_ack_seen) begin
        flush_request <= !core_run || flush_again;
        flush_release <= 1'b0;
        flush_again <= 1'b0;
      end else if (!core_run) begin
        flush_again <= 1'b1;
      end
    end else if (!core_run) begin
      flush_request <= 1'b1;
    end else if (flush_request && flush_ack_seen) begin
      flush_request <= 1'b0;
      flush_release <= 1'b1;
    end
  end

  assign flush_idle = !flush_request && !flush_release;

  always_ff @(posedge core_gated_clock) begin
    if (!core_reset_n) begin
      wake <= 1'b1;
    end else begin
      wake <= ingress_level != 4'd0 || flush_request;
    end
  end

  // input register
  assign in_ready = in_ready_register & core_enable & core_reset_n;
  assign in_accept = in_valid & in_ready;

  // the data register loads whenever ready is set, so that the late in_valid
  // does not drive the enable of 272 flops.
  always_ff @(posedge core_gated_clock) begin
    if (in_ready_register) begin
      beat_data <= in_data;
      beat_tag <= in_tag;
    end
  end

  always_ff @(posedge core_gated_clock) begin
    if (!core_reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_accept;
    end
  end

  // ready keeps room for the beat in the input register and the one that may be
  // accepted at this edge.
  assign in_occupied = ingress_level + 4'(beat_valid);

  always_ff @(posedge core_gated_clock) begin
    if (!core_reset_n) begin
      in_ready_register <= 1'b0;
    end else if (in_accept) begin
      in_ready_register <= core_run && flush_idle && in_occupied <= 4'(FIFO_DEPTH - 2);
    end else begin
      in_ready_register <= core_run && flush_idle && in_occupied <= 4'(FIFO_DEPTH - 1);
    end
  end

  // tag check
  hxu_core_check u_check (
    .clock      (core_gated_clock),
    .reset_n    (core_reset_n),
    .layers     (layers),
    .row_length (row_length),
    .beat_valid (beat_valid),
    .beat_tag   (beat_tag),
    .write_valid(check_valid),
    .write_tag  (check_tag),
    .write_last (check_last),
    .write_count(check_count),
    .error      (check_error)
  );

  always_ff @(posedge core_gated_clock) begin
    if (!core_reset_n) begin
      error_register <= 1'b0;
    end else begin
      error_register <= check_error;
    end
  end

  assign in_error = error_register & core_reset_n;
  assign ingress_write = check_valid && core_run;

  // beats of the open row in the ingress FIFO, up to its depth and one more.
  // The fab side reads this only during a core flush, two clk_fab edges or
  // more after the last write, so it needs no synchronizer.
  always_ff @(posedge core_gated_clock) begin
    if (!core_fab_reset_n) begin
      partial_beats <= 4'd0;
    end else if (ingress_write) begin
      if (check_last) begin
        partial_beats <= 4'd0;
      end else if (check_count > 5'(FIFO_DEPTH + 1)) begin
        partial_beats <= 4'(FIFO_DEPTH + 1);
      end else begin
        partial_beats <= check_count[3:0];
      end
    end
  end

  // ingress FIFO
  hxu_ingress_fifo u_ingress (
    .write_clock  (core_gated_clock),
    .write_reset_n(core_fab_reset_n),
    .write_store  (beat_valid),
    .write_valid  (ingress_write),
    .write_data   (beat_data),
    .write_tag    (check_tag),
    .write_level  (ingress_level),
    .read_clock   (clk_fab),
    .read_reset_n (fab_reset_n),
    .read_hold    (flush_fresh),
    .read_trim    (flush_request_seen),
    .trim_count   (partial_beats),
    .west_border  (cfg_west_border),
    .east_border  (cfg_east_border),
    .west_data    (to_west_data),
    .west_tag     (to_west_tag),
    .west_valid   (west_register_valid),
    .west_ready   (to_west_ready),
    .east_data    (to_east_data),
    .east_tag     (to_east_tag),
    .east_valid   (east_register_valid),
    .east_ready   (to_east_ready),
    .read_pending (ingress_pending),
    .read_drained (ingress_drained)
  );

  // partition 0 and 7 drive the link outputs, whose valid falls with rst_fab_n
  assign to_west_valid = west_register_valid & fab_reset_n;
  assign to_east_valid = east_register_valid & fab_reset_n;

  // egress FIFO
  hxu_egress_fifo u_egress (
    .write_clock         (clk_fab),
    .write_reset_n       (fab_reset_n),
    .write_fresh         (flush_fresh),
    .write_discard       (fab_hold),
    .write_valid         (from_bank_valid),
    .write_fill          (from_bank_fill),
    .write_data          (from_bank_data),
    .write_tag           (from_bank_tag),
    .write_freed         (from_bank_freed),
    .write_pending       (egress_pending),
    .sync_clock          (core_clock),
    .read_clock          (core_gated_clock),
    .read_pointer_reset_n(core_fab_reset_n),
    .read_reset_n        (core_reset_n),
    .read_enable         (core_run && flush_idle),
    .read_drain          (flush_request),
    .read_data           (out_data),
    .read_tag            (out_tag),
    .read_valid          (out_register_valid),
    .read_ready          (out_ready),
    .read_pending        (egress_read_pending)
  );

  assign out_valid = out_register_valid & core_enable & core_reset_n;

  // fab flush
  // after its own reset the fab side flushes without reading the ingress FIFO,
  // because the write pointer synchronizer may still show a value from before
  // the reset. A core reset alone drops only the open row's beats and lets the
  // completed rows drain to both banks, because the core cannot tell which of
  // its rows were counted.
  hxu_sync u_flush_request_sync (
    .clock   (clk_fab),
    .data_in (flush_request),
    .data_out(flush_request_seen)
  );

  assign fab_hold = flush_request_seen || flush_active;
  assign flush_closing = flush_active && flush_ack && !flush_request_seen;

  // the acknowledge falls one edge after the discard window closes, so that the
  // grant count of the last discarded set crosses ahead of it.
  always_ff @(posedge clk_fab) begin
    if (!fab_reset_n) begin
      flush_active <= 1'b1;
      flush_fresh <= 1'b1;
      flush_ack <= 1'b0;
    end else if (!flush_active) begin
      flush_active <= flush_request_seen;
      flush_ack <= 1'b0;
    end else if (flush_closing) begin
      flush_active <= 1'b0;
      flush_fresh <= 1'b0;
    end else if (flush_request_seen && rewind_request && ingress_drained && !egress_pending) begin
      flush_ack <= 1'b1;
    end
  end

  // the neighbour banks drop the partial row while core_reset is high, so it
  // rises only after the last beat has left the ingress FIFO. Bank i discards
  // every set that it starts while it is high.
  always_ff @(posedge clk_fab) begin
    if (!fab_reset_n) begin
      rewind_request <= 1'b1;
    end else if (flush_closing) begin
      rewind_request <= 1'b0;
    end else if (flush_active && ingress_drained) begin
      rewind_request <= 1'b1;
    end
  end

  assign core_reset = rewind_request;

  // bank i starts no set from the end of the discard window until the core side
  // has taken its base, so the credit at that edge counts exactly the discarded
  // sets. A new flush ends the hold, because its own window discards.
  hxu_sync u_base_sync (
    .clock   (clk_fab),
    .data_in (base_pending),
    .data_out(base_pending_seen)
  );

  always_ff @(posedge clk_fab) begin
    if (!fab_reset_n) begin
      grant_hold <= 1'b0;
    end else if (flush_closing) begin
      grant_hold <= 1'b1;
    end else if (!base_pending_seen || flush_request_seen) begin
      grant_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_reset_n) begin
      fab_busy <= 1'b1;
    end else begin
      fab_busy <= fab_hold || ingress_pending || egress_pending || grant_hold;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = 2'b00;

endmodule
