module hxu_top
  import hxu_pkg::*;
(
  input  logic                  clk_fab,
  input  logic                  clk_core0,
  input  logic                  clk_core1,
  input  logic                  clk_core2,
  input  logic                  clk_core3,
  input  logic                  clk_core4,
  input  logic                  clk_core5,
  input  logic                  clk_core6,
  input  logic                  clk_core7,
  input  logic                  clk_scan,
  input  logic                  rst_fab_n,
  input  logic                  rst_core0_n,
  input  logic                  rst_core1_n,
  input  logic                  rst_core2_n,
  input  logic                  rst_core3_n,
  input  logic                  rst_core4_n,
  input  logic                  rst_core5_n,
  input  logic                  rst_core6_n,
  input  logic                  rst_core7_n,

  input  logic [DATA_WIDTH-1:0] core0_in_data,
  input  logic [TAG_WIDTH-1:0]  core0_in_tag,
  input  logic                  core0_in_valid,
  output logic                  core0_in_ready,
  output logic [DATA_WIDTH-1:0] core0_out_data,
  output logic [TAG_WIDTH-1:0]  core0_out_tag,
  output logic                  core0_out_valid,
  input  logic                  core0_out_ready,
  output logic [3:0]            core0_credit,
  output logic                  core0_in_error,

  input  logic [DATA_WIDTH-1:0] core1_in_data,
  input  logic [TAG_WIDTH-1:0]  core1_in_tag,
  input  logic                  core1_in_valid,
  output logic                  core1_in_ready,
  output logic [DATA_WIDTH-1:0] core1_out_data,
  output logic [TAG_WIDTH-1:0]  core1_out_tag,
  output logic                  core1_out_valid,
  input  logic                  core1_out_ready,
  output logic [3:0]            core1_credit,
  output logic                  core1_in_error,

  input  logic [DATA_WIDTH-1:0] core2_in_data,
  input  logic [TAG_WIDTH-1:0]  core2_in_tag,
  input  logic                  core2_in_valid,
  output logic                  core2_in_ready,
  output logic [DATA_WIDTH-1:0] core2_out_data,
  output logic [TAG_WIDTH-1:0]  core2_out_tag,
  output logic                  core2_out_valid,
  input  logic                  core2_out_ready,
  output logic [3:0]            core2_credit,
  output logic                  core2_in_error,

  input  logic [DATA_WIDTH-1:0] core3_in_data,
  input  logic [TAG_WIDTH-1:0]  core3_in_tag,
  input  logic                  core3_in_valid,
  output logic                  core3_in_ready,
  output logic [DATA_WIDTH-1:0] core3_out_data,
  output logic [TAG_WIDTH-1:0]  core3_out_tag,
  output logic                  core3_out_valid,
  input  logic                  core3_out_ready,
  output logic [3:0]            core3_credit,
  output logic                  core3_in_error,

  input  logic [DATA_WIDTH-1:0] core4_in_data,
  input  logic [TAG_WIDTH-1:0]  core4_in_tag,
  input  logic                  core4_in_valid,
  output logic                  core4_in_ready,
  output logic [DATA_WIDTH-1:0] core4_out_data,
  output logic [TAG_WIDTH-1:0]  core4_out_tag,
  output logic                  core4_out_valid,
  input  logic                  core4_out_ready,
  output logic [3:0]            core4_credit,
  output logic                  core4_in_error,

  input  logic [DATA_WIDTH-1:0] core5_in_data,
  input  logic [TAG_WIDTH-1:0]  core5_in_tag,
  input  logic                  core5_in_valid,
  output logic                  core5_in_ready,
  output logic [DATA_WIDTH-1:0] core5_out_data,
  output logic [TAG_WIDTH-1:0]  core5_out_tag,
  output logic                  core5_out_valid,
  input  logic                  core5_out_ready,
  output logic [3:0]            core5_credit,
  output logic                  core5_in_error,

  input  logic [DATA_WIDTH-1:0] core6_in_data,
  input  logic [TAG_WIDTH-1:0]  core6_in_tag,
  input  logic                  core6_in_valid,
  output logic                  core6_in_ready,
  output logic [DATA_WIDTH-1:0] core6_out_data,
  output logic [TAG_WIDTH-1:0]  core6_out_tag,
  output logic                  core6_out_valid,
  input  logic                  core6_out_ready,
  output logic [3:0]            core6_credit,
  output logic                  core6_in_error,

  input  logic [DATA_WIDTH-1:0] core7_in_data,
  input  logic [TAG_WIDTH-1:0]  core7_in_tag,
  input  logic                  core7_in_valid,
  output logic                  core7_in_ready,
  output logic [DATA_WIDTH-1:0] core7_out_data,
  output logic [TAG_WIDTH-1:0]  core7_out_tag,
  output logic                  core7_out_valid,
  input  logic                  core7_out_ready,
  output logic [3:0]            core7_credit,
  output logic                  core7_in_error,

  input  logic [DATA_WIDTH-1:0] west_in_data,
  input  logic [TAG_WIDTH-1:0]  west_in_tag,
  input  logic                  west_in_valid,
  output logic                  west_in_ready,
  output logic [DATA_WIDTH-1:0] west_out_data,
  output logic [TAG_WIDTH-1:0]  west_out_tag,
  output logic                  west_out_valid,
  input  logic                  west_out_ready,
  output logic                  west_in_error,
  output logic                  west_cfg_reject,

  input  logic [DATA_WIDTH-1:0] east_in_data,
  input  logic [TAG_WIDTH-1:0]  east_in_tag,
  input  logic                  east_in_valid,
  output logic                  east_in_ready,
  output logic [DATA_WIDTH-1:0] east_out_data,
  output logic [TAG_WIDTH-1:0]  east_out_tag,
  output logic                  east_out_valid,
  input  logic                  east_out_ready,
  output logic                  east_in_error,

  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [17:0]           scan_in,
  output logic [17:0]           scan_out
);

  logic                  clk_root;
  logic                  fab_reset_n;
  logic                  west_reset_n;
  logic                  east_reset_n;
  logic [7:0]            clk_port;
  logic [7:0]            clk_bank;
  logic [7:0]            enable_port;
  logic [7:0]            enable_bank;
  logic [7:0]            port_open;
  logic [7:0]            bank_open;

  logic [DATA_WIDTH-1:0] to_west_data [8];
  logic [TAG_WIDTH-1:0]  to_west_tag [8];
  logic [7:0]            to_west_valid;
  logic [7:0]            to_west_ready;
  logic [DATA_WIDTH-1:0] to_east_data [8];
  logic [TAG_WIDTH-1:0]  to_east_tag [8];
  logic [7:0]            to_east_valid;
  logic [7:0]            to_east_ready;
  logic [DATA_WIDTH-1:0] from_bank_data [8];
  logic [TAG_WIDTH-1:0]  from_bank_tag [8];
  logic [7:0]            from_bank_valid;
  logic [7:0]            from_bank_fill;
  logic [3:0]            from_bank_freed [8];
  logic [3:0]            grant_gray [8];
  logic [7:0]            wake;
  logic [7:0]            fab_busy;
  logic [7:0]            core_reset;
  logic [7:0]            grant_hold;

  logic [7:0]            bank_west_ready;
  logic [7:0]            bank_east_ready;
  logic [7:0]            bank_gate_request;
  logic [7:0]            bank_request;
  logic [7:0]            bank_set_active;
  logic [7:0]            bank_idle;
  logic                  cluster_idle;

  logic [DATA_WIDTH-1:0] west_capture_data;
  logic [TAG_WIDTH-1:0]  west_capture_tag;
  logic                  west_capture_valid;
  logic [DATA_WIDTH-1:0] east_capture_data;
  logic [TAG_WIDTH-1:0]  east_capture_tag;
  logic                  east_capture_valid;
  logic                  west_skid_ready;
  logic                  west_skid_valid;
  logic                  west_skid_busy;
  logic [DATA_WIDTH-1:0] east_skid_data;
  logic [TAG_WIDTH-1:0]  east_skid_tag;
  logic                  east_skid_in_valid;
  logic                  east_skid_ready;
  logic                  east_skid_valid;
  logic                  east_skid_busy;
  logic                  forward_held;

  logic [DATA_WIDTH-1:0] west_beat_data;
  logic                  west_beat_first;
  logic [1:0]            west_beat_layer;
  logic                  west_beat_valid;
  logic                  west_abort_request;
  logic                  west_beat_abort;
  logic                  west_ready_register;
  logic                  west_error_register;
  logic [DATA_WIDTH-1:0] east_beat_data;
  logic                  east_beat_first;
  logic [1:0]            east_beat_layer;
  logic                  east_beat_valid;
  logic                  east_abort_request;
  logic                  east_beat_abort;
  logic                  east_ready_register;
  logic                  east_error_register;

  logic [DATA_WIDTH-1:0] packet_data;
  logic [TAG_WIDTH-1:0]  packet_tag;
  logic                  packet_valid;
  logic                  packet_pop;
  logic                  packet_at_head;
  logic                  packet_held;
  logic                  packet_waiting_q;
  logic                  packet_waiting_east_q;
  logic [DATA_WIDTH-1:0] forward_data;
  logic [TAG_WIDTH-1:0]  forward_tag;
  logic                  forward_valid;
  logic                  forward_stays;

  logic [1:0]            cfg_layers;
  logic [1:0]            cfg_halo_depth;
  logic [4:0]            cfg_row_length;
  logic [2:0]            cfg_ring_depth;
  logic                  cfg_west_border;
  logic                  cfg_east_border;
  logic [7:0]            cfg_odd_base [4];
  logic                  cfg_load;
  logic                  cfg_apply;
  logic [1:0]            middle_layers;
  logic [1:0]            middle_halo_depth;
  logic [4:0]            middle_row_length;
  logic [2:0]            middle_ring_depth;
  logic                  middle_west_border;
  logic                  middle_east_border;
  logic [7:0]            middle_odd_base [4];
  logic                  middle_load;
  logic [1:0]            west_copy_layers;
  logic [4:0]            west_copy_row_length;
  logic                  west_copy_load;
  logic                  middle_apply;
  logic [1:0]            east_layers;
  logic [4:0]            east_row_length;
  logic                  east_border;

  // fab clock and reset
  hxu_clock_mux u_fab_clock_mux (
    .select   (scan_mode),
    .clock_a  (clk_fab),
    .clock_b  (clk_scan),
    .clock_out(clk_root)
  );

  hxu_reset_sync u_fab_reset_sync (
    .clock      (clk_root),
    .reset_in_n (rst_fab_n),
    .reset_out_n(fab_reset_n)
  );

  // link end resets
  // each end of the row keeps its own copy of the synchronized reset, cleared with
  // rst_fab_n, so the link outputs fall at once and no reset wire crosses the die.
  // the copy releases one cycle after the synchronizer, in the same cycle as the
  // link's ready register.
  always_ff @(posedge clk_root or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      west_reset_n <= 1'b0;
      east_reset_n <= 1'b0;
    end else begin
      west_reset_n <= fab_reset_n;
      east_reset_n <= fab_reset_n;
    end
  end

  // regional gates
  hxu_clock_gate u_gate_port0 (
    .enable     (enable_port[0]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_port[0])
  );

  hxu_clock_gate u_gate_port1 (
    .enable     (enable_port[1]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_port[1])
  );

  hxu_clock_gate u_gate_port2 (
    .enable     (enable_port[2]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_port[2])
  );

  hxu_clock_gate u_gate_port3 (
    .enable     (enable_port[3]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_port[3])
  );

  hxu_clock_gate u_gate_port4 (
    .enable     (enable_port[4]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_port[4])
  );

  hxu_clock_gate u_gate_port5 (
    .enable     (enable_port[5]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_port[5])
  );

  hxu_clock_gate u_gate_port6 (
    .enable     (enable_port[6]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_port[6])
  );

  hxu_clock_gate u_gate_port7 (
    .enable     (enable_port[7]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_port[7])
  );

  hxu_clock_gate u_gate_bank0 (
    .enable     (enable_bank[0]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_bank[0])
  );

  hxu_clock_gate u_gate_bank1 (
    .enable     (enable_bank[1]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_bank[1])
  );

  hxu_clock_gate u_gate_bank2 (
    .enable     (enable_bank[2]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_bank[2])
  );

  hxu_clock_gate u_gate_bank3 (
    .enable     (enable_bank[3]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_bank[3])
  );

  hxu_clock_gate u_gate_bank4 (
    .enable     (enable_bank[4]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_bank[4])
  );

  hxu_clock_gate u_gate_bank5 (
    .enable     (enable_bank[5]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_bank[5])
  );

  hxu_clock_gate u_gate_bank6 (
    .enable     (enable_bank[6]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_bank[6])
  );

  hxu_clock_gate u_gate_bank7 (
    .enable     (enable_bank[7]),
    .test_enable(scan_en),
    .clock      (clk_root),
    .gated_clock(clk_bank[7])
  );

  hxu_tracker u_tracker (
    .clock          (clk_root),
    .reset_n        (fab_reset_n),
    .wake           (wake),
    .fab_busy       (fab_busy),
    .port_valid     (to_west_valid | to_east_valid),
    .core_reset     (core_reset),
    .set_active     (bank_set_active),
    .from_bank_valid(from_bank_valid),
    .bank_request   (bank_request),
    .bank_idle      (bank_idle),
    .packet_valid   (packet_valid),
    .link_busy      (west_skid_busy | east_skid_busy),
    .enable_port    (enable_port),
    .enable_bank    (enable_bank),
    .port_open      (port_open),
    .bank_open      (bank_open),
    .cluster_idle   (cluster_idle)
  );

  // a link beat opens its bank gate from the capture stage, while it moves to the
  // head, so that the gate costs no edge of the link's 4-edge budget.
  assign bank_request = bank_gate_request | {east_abort_request, 6'b0, west_abort_request} | {east_capture_valid, 6'b0, west_capture_valid};

  // port partitions
  hxu_port u_port0 (
    .clk_core       (clk_core0),
    .rst_core_n     (rst_core0_n),
    .clk_fab        (clk_port[0]),
    .rst_fab_n      (rst_fab_n),
    .in_data        (core0_in_data),
    .in_tag         (core0_in_tag),
    .in_valid       (core0_in_valid),
    .in_ready       (core0_in_ready),
    .out_data       (core0_out_data),
    .out_tag        (core0_out_tag),
    .out_valid      (core0_out_valid),
    .out_ready      (core0_out_ready),
    .credit         (core0_credit),
    .in_error       (core0_in_error),
    .to_west_data   (to_west_data[0]),
    .to_west_tag    (to_west_tag[0]),
    .to_west_valid  (to_west_valid[0]),
    .to_west_ready  (to_west_ready[0]),
    .to_east_data   (to_east_data[0]),
    .to_east_tag    (to_east_tag[0]),
    .to_east_valid  (to_east_valid[0]),
    .to_east_ready  (to_east_ready[0]),
    .from_bank_data (from_bank_data[0]),
    .from_bank_tag  (from_bank_tag[0]),
    .from_bank_valid(from_bank_valid[0]),
    .from_bank_fill (from_bank_fill[0]),
    .from_bank_freed(from_bank_freed[0]),
    .grant_gray     (grant_gray[0]),
    .wake           (wake[0]),
    .fab_busy       (fab_busy[0]),
    .core_reset     (core_reset[0]),
    .grant_hold     (grant_hold[0]),
    .cfg_layers     (west_copy_layers),
    .cfg_row_length (west_copy_row_length),
    .cfg_west_border(cfg_west_border),
    .cfg_east_border(1'b0),
    .cfg_load       (west_copy_load),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  hxu_port u_port1 (
    .clk_core       (clk_core1),
    .rst_core_n     (rst_core1_n),
    .clk_fab        (clk_port[1]),
    .rst_fab_n      (rst_fab_n),
    .in_data        (core1_in_data),
    .in_tag         (core1_in_tag),
    .in_valid       (core1_in_valid),
    .in_ready       (core1_in_ready),
    .out_data       (core1_out_data),
    .out_tag        (core1_out_tag),
    .out_valid      (core1_out_valid),
    .out_ready      (core1_out_ready),
    .credit         (core1_credit),
    .in_error       (core1_in_error),
    .to_west_data   (to_west_data[1]),
    .to_west_tag    (to_west_tag[1]),
    .to_west_valid  (to_west_valid[1]),
    .to_west_ready  (to_west_ready[1]),
    .to_east_data   (to_east_data[1]),
    .to_east_tag    (to_east_tag[1]),
    .to_east_valid  (to_east_valid[1]),
    .to_east_ready  (to_east_ready[1]),
    .from_bank_data (from_bank_data[1]),
    .from_bank_tag  (from_bank_tag[1]),
    .from_bank_valid(from_bank_valid[1]),
    .from_bank_fill (from_bank_fill[1]),
    .from_bank_freed(from_bank_freed[1]),
    .grant_gray     (grant_gray[1]),
    .wake           (wake[1]),
    .fab_busy       (fab_busy[1]),
    .core_reset     (core_reset[1]),
    .grant_hold     (grant_hold[1]),
    .cfg_layers     (west_copy_layers),
    .cfg_row_length (west_copy_row_length),
    .cfg_west_border(1'b0),
    .cfg_east_border(1'b0),
    .cfg_load       (west_copy_load),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  hxu_port u_port2 (
    .clk_core       (clk_core2),
    .rst_core_n     (rst_core2_n),
    .clk_fab        (clk_port[2]),
    .rst_fab_n      (rst_fab_n),
    .in_data        (core2_in_data),
    .in_tag         (core2_in_tag),
    .in_valid       (core2_in_valid),
    .in_ready       (core2_in_ready),
    .out_data       (core2_out_data),
    .out_tag        (core2_out_tag),
    .out_valid      (core2_out_valid),
    .out_ready      (core2_out_ready),
    .credit         (core2_credit),
    .in_error       (core2_in_error),
    .to_west_data   (to_west_data[2]),
    .to_west_tag    (to_west_tag[2]),
    .to_west_valid  (to_west_valid[2]),
    .to_west_ready  (to_west_ready[2]),
    .to_east_data   (to_east_data[2]),
    .to_east_tag    (to_east_tag[2]),
    .to_east_valid  (to_east_valid[2]),
    .to_east_ready  (to_east_ready[2]),
    .from_bank_data (from_bank_data[2]),
    .from_bank_tag  (from_bank_tag[2]),
    .from_bank_valid(from_bank_valid[2]),
    .from_bank_fill (from_bank_fill[2]),
    .from_bank_freed(from_bank_freed[2]),
    .grant_gray     (grant_gray[2]),
    .wake           (wake[2]),
    .fab_busy       (fab_busy[2]),
    .core_reset     (core_reset[2]),
    .grant_hold     (grant_hold[2]),
    .cfg_layers     (middle_layers),
    .cfg_row_length (middle_row_length),
    .cfg_west_border(1'b0),
    .cfg_east_border(1'b0),
    .cfg_load       (middle_load),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  hxu_port u_port3 (
    .clk_core       (clk_core3),
    .rst_core_n     (rst_core3_n),
    .clk_fab        (clk_port[3]),
    .rst_fab_n      (rst_fab_n),
    .in_data        (core3_in_data),
    .in_tag         (core3_in_tag),
    .in_valid       (core3_in_valid),
    .in_ready       (core3_in_ready),
    .out_data       (core3_out_data),
    .out_tag        (core3_out_tag),
    .out_valid      (core3_out_valid),
    .out_ready      (core3_out_ready),
    .credit         (core3_credit),
    .in_error       (core3_in_error),
    .to_west_data   (to_west_data[3]),
    .to_west_tag    (to_west_tag[3]),
    .to_west_valid  (to_west_valid[3]),
    .to_west_ready  (to_west_ready[3]),
    .to_east_data   (to_east_data[3]),
    .to_east_tag    (to_east_tag[3]),
    .to_east_valid  (to_east_valid[3]),
    .to_east_ready  (to_east_ready[3]),
    .from_bank_data (from_bank_data[3]),
    .from_bank_tag  (from_bank_tag[3]),
    .from_bank_valid(from_bank_valid[3]),
    .from_bank_fill (from_bank_fill[3]),
    .from_bank_freed(from_bank_freed[3]),
    .grant_gray     (grant_gray[3]),
    .wake           (wake[3]),
    .fab_busy       (fab_busy[3]),
    .core_reset     (core_reset[3]),
    .grant_hold     (grant_hold[3]),
    .cfg_layers     (middle_layers),
    .cfg_row_length (middle_row_length),
    .cfg_west_border(1'b0),
    .cfg_east_border(1'b0),
    .cfg_load       (middle_load),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  hxu_port u_port4 (
    .clk_core       (clk_core4),
    .rst_core_n     (rst_core4_n),
    .clk_fab        (clk_port[4]),
    .rst_fab_n      (rst_fab_n),
    .in_data        (core4_in_data),
    .in_tag         (core4_in_tag),
    .in_valid       (core4_in_valid),
    .in_ready       (core4_in_ready),
    .out_data       (core4_out_data),
    .out_tag        (core4_out_tag),
    .out_valid      (core4_out_valid),
    .out_ready      (core4_out_ready),
    .credit         (core4_credit),
    .in_error       (core4_in_error),
    .to_west_data   (to_west_data[4]),
    .to_west_tag    (to_west_tag[4]),
    .to_west_valid  (to_west_valid[4]),
    .to_west_ready  (to_west_ready[4]),
    .to_east_data   (to_east_data[4]),
    .to_east_tag    (to_east_tag[4]),
    .to_east_valid  (to_east_valid[4]),
    .to_east_ready  (to_east_ready[4]),
    .from_bank_data (from_bank_data[4]),
    .from_bank_tag  (from_bank_tag[4]),
    .from_bank_valid(from_bank_valid[4]),
    .from_bank_fill (from_bank_fill[4]),
    .from_bank_freed(from_bank_freed[4]),
    .grant_gray     (grant_gray[4]),
    .wake           (wake[4]),
    .fab_busy       (fab_busy[4]),
    .core_reset     (core_reset[4]),
    .grant_hold     (grant_hold[4]),
    .cfg_layers     (middle_layers),
    .cfg_row_length (middle_row_length),
    .cfg_west_border(1'b0),
    .cfg_east_border(1'b0),
    .cfg_load       (middle_load),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  hxu_port u_port5 (
    .clk_core       (clk_core5),
    .rst_core_n     (rst_core5_n),
    .clk_fab        (clk_port[5]),
    .rst_fab_n      (rst_fab_n),
    .in_data        (core5_in_data),
    .in_tag         (core5_in_tag),
    .in_valid       (core5_in_valid),
    .in_ready       (core5_in_ready),
    .out_data       (core5_out_data),
    .out_tag        (core5_out_tag),
    .out_valid      (core5_out_valid),
    .out_ready      (core5_out_ready),
    .credit         (core5_credit),
    .in_error       (core5_in_error),
    .to_west_data   (to_west_data[5]),
    .to_west_tag    (to_west_tag[5]),
    .to_west_valid  (to_west_valid[5]),
    .to_west_ready  (to_west_ready[5]),
    .to_east_data   (to_east_data[5]),
    .to_east_tag    (to_east_tag[5]),
    .to_east_valid  (to_east_valid[5]),
    .to_east_ready  (to_east_ready[5]),
    .from_bank_data (from_bank_data[5]),
    .from_bank_tag  (from_bank_tag[5]),
    .from_bank_valid(from_bank_valid[5]),
    .from_bank_fill (from_bank_fill[5]),
    .from_bank_freed(from_bank_freed[5]),
    .grant_gray     (grant_gray[5]),
    .wake           (wake[5]),
    .fab_busy       (fab_busy[5]),
    .core_reset     (core_reset[5]),
    .grant_hold     (grant_hold[5]),
    .cfg_layers     (middle_layers),
    .cfg_row_length (middle_row_length),
    .cfg_west_border(1'b0),
    .cfg_east_border(1'b0),
    .cfg_load       (middle_load),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  hxu_port u_port6 (
    .clk_core       (clk_core6),
    .rst_core_n     (rst_core6_n),
    .clk_fab        (clk_port[6]),
    .rst_fab_n      (rst_fab_n),
    .in_data        (core6_in_data),
    .in_tag         (core6_in_tag),
    .in_valid       (core6_in_valid),
    .in_ready       (core6_in_ready),
    .out_data       (core6_out_data),
    .out_tag        (core6_out_tag),
    .out_valid      (core6_out_valid),
    .out_ready      (core6_out_ready),
    .credit         (core6_credit),
    .in_error       (core6_in_error),
    .to_west_data   (to_west_data[6]),
    .to_west_tag    (to_west_tag[6]),
    .to_west_valid  (to_west_valid[6]),
    .to_west_ready  (to_west_ready[6]),
    .to_east_data   (to_east_data[6]),
    .to_east_tag    (to_east_tag[6]),
    .to_east_valid  (to_east_valid[6]),
    .to_east_ready  (to_east_ready[6]),
    .from_bank_data (from_bank_data[6]),
    .from_bank_tag  (from_bank_tag[6]),
    .from_bank_valid(from_bank_valid[6]),
    .from_bank_fill (from_bank_fill[6]),
    .from_bank_freed(from_bank_freed[6]),
    .grant_gray     (grant_gray[6]),
    .wake           (wake[6]),
    .fab_busy       (fab_busy[6]),
    .core_reset     (core_reset[6]),
    .grant_hold     (grant_hold[6]),
    .cfg_layers     (middle_layers),
    .cfg_row_length (middle_row_length),
    .cfg_west_border(1'b0),
    .cfg_east_border(1'b0),
    .cfg_load       (middle_load),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  hxu_port u_port7 (
    .clk_core       (clk_core7),
    .rst_core_n     (rst_core7_n),
    .clk_fab        (clk_port[7]),
    .rst_fab_n      (rst_fab_n),
    .in_data        (core7_in_data),
    .in_tag         (core7_in_tag),
    .in_valid       (core7_in_valid),
    .in_ready       (core7_in_ready),
    .out_data       (core7_out_data),
    .out_tag        (core7_out_tag),
    .out_valid      (core7_out_valid),
    .out_ready      (core7_out_ready),
    .credit         (core7_credit),
    .in_error       (core7_in_error),
    .to_west_data   (to_west_data[7]),
    .to_west_tag    (to_west_tag[7]),
    .to_west_valid  (to_west_valid[7]),
    .to_west_ready  (to_west_ready[7]),
    .to_east_data   (to_east_data[7]),
    .to_east_tag    (to_east_tag[7]),
    .to_east_valid  (to_east_valid[7]),
    .to_east_ready  (to_east_ready[7]),
    .from_bank_data (from_bank_data[7]),
    .from_bank_tag  (from_bank_tag[7]),
    .from_bank_valid(from_bank_valid[7]),
    .from_bank_fill (from_bank_fill[7]),
    .from_bank_freed(from_bank_freed[7]),
    .grant_gray     (grant_gray[7]),
    .wake           (wake[7]),
    .fab_busy       (fab_busy[7]),
    .core_reset     (core_reset[7]),
    .grant_hold     (grant_hold[7]),
    .cfg_layers     (middle_layers),
    .cfg_row_length (middle_row_length),
    .cfg_west_border(1'b0),
    .cfg_east_border(east_border),
    .cfg_load       (middle_load),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

  // ring banks
  hxu_bank #(
    .WEST_LINK(1'b1)
  ) u_bank0 (
    .clock          (clk_bank[0]),
    .reset_n        (fab_reset_n),
    .enable         (bank_open[0]),
    .west_data      (west_beat_data),
    .west_first     (west_beat_first),
    .west_layer     (west_beat_layer),
    .west_valid     (west_beat_valid),
    .west_ready     (bank_west_ready[0]),
    .west_enable    (1'b1),
    .west_rewind    (west_beat_abort),
    .east_data      (to_west_data[1]),
    .east_first     (to_west_tag[1][TAG_KIND_MSB:TAG_KIND_LSB] == KIND_ROW_START),
    .east_layer     (to_west_tag[1][TAG_LAYER_MSB:TAG_LAYER_LSB]),
    .east_valid     (to_west_valid[1]),
    .east_ready     (bank_east_ready[0]),
    .east_enable    (port_open[1]),
    .east_rewind    (core_reset[1]),
    .from_bank_data (from_bank_data[0]),
    .from_bank_tag  (from_bank_tag[0]),
    .from_bank_valid(from_bank_valid[0]),
    .from_bank_fill (from_bank_fill[0]),
    .from_bank_freed(from_bank_freed[0]),
    .grant_gray     (grant_gray[0]),
    .port_enable    (port_open[0]),
    .port_reset     (core_reset[0]),
    .port_hold      (grant_hold[0]),
    .cfg_layers     (cfg_layers),
    .cfg_halo_depth (cfg_halo_depth),
    .cfg_row_length (cfg_row_length),
    .cfg_ring_depth (cfg_ring_depth),
    .cfg_west_border(cfg_west_border),
    .cfg_east_border(cfg_east_border),
    .cfg_odd_base   (cfg_odd_base),
    .cfg_apply      (cfg_apply),
    .local_layers   (),
    .local_row_length(),
    .local_east_border(),
    .gate_request   (bank_gate_request[0]),
    .set_active     (bank_set_active[0]),
    .idle           (bank_idle[0])
  );

  hxu_bank u_bank1 (
    .clock          (clk_bank[1]),
    .reset_n        (fab_reset_n),
    .enable         (bank_open[1]),
    .west_data      (to_east_data[0]),
    .west_first     (to_east_tag[0][TAG_KIND_MSB:TAG_KIND_LSB] == KIND_ROW_START),
    .west_layer     (to_east_tag[0][TAG_LAYER_MSB:TAG_LAYER_LSB]),
    .west_valid     (to_east_valid[0]),
    .west_ready     (bank_west_ready[1]),
    .west_enable    (port_open[0]),
    .west_rewind    (core_reset[0]),
    .east_data      (to_west_data[2]),
    .east_first     (to_west_tag[2][TAG_KIND_MSB:TAG_KIND_LSB] == KIND_ROW_START),
    .east_layer     (to_west_tag[2][TAG_LAYER_MSB:TAG_LAYER_LSB]),
    .east_valid     (to_west_valid[2]),
    .east_ready     (bank_east_ready[1]),
    .east_enable    (port_open[2]),
    .east_rewind    (core_reset[2]),
    .from_bank_data (from_bank_data[1]),
    .from_bank_tag  (from_bank_tag[1]),
    .from_bank_valid(from_bank_valid[1]),
    .from_bank_fill (from_bank_fill[1]),
    .from_bank_freed(from_bank_freed[1]),
    .grant_gray     (grant_gray[1]),
    .port_enable    (port_open[1]),
    .port_reset     (core_reset[1]),
    .port_hold      (grant_hold[1]),
    .cfg_layers     (cfg_layers),
    .cfg_halo_depth (cfg_halo_depth),
    .cfg_row_length (cfg_row_length),
    .cfg_ring_depth (cfg_ring_depth),
    .cfg_west_border(cfg_west_border),
    .cfg_east_border(cfg_east_border),
    .cfg_odd_base   (cfg_odd_base),
    .cfg_apply      (cfg_apply),
    .local_layers   (),
    .local_row_length(),
    .local_east_border(),
    .gate_request   (bank_gate_request[1]),
    .set_active     (bank_set_active[1]),
    .idle           (bank_idle[1])
  );

  hxu_bank u_bank2 (
    .clock          (clk_bank[2]),
    .reset_n        (fab_reset_n),
    .enable         (bank_open[2]),
    .west_data      (to_east_data[1]),
    .west_first     (to_east_tag[1][TAG_KIND_MSB:TAG_KIND_LSB] == KIND_ROW_START),
    .west_layer     (to_east_tag[1][TAG_LAYER_MSB:TAG_LAYER_LSB]),
    .west_valid     (to_east_valid[1]),
    .west_ready     (bank_west_ready[2]),
    .west_enable    (port_open[1]),
    .west_rewind    (core_reset[1]),
    .east_data      (to_west_data[3]),
    .east_first     (to_west_tag[3][TAG_KIND_MSB:TAG_KIND_LSB] == KIND_ROW_START),
    .east_layer     (to_west_tag[3][TAG_LAYER_MSB:TAG_LAYER_LSB]),
    .east_valid     (to_west_valid[3]),
    .east_ready     (bank_east_ready[2]),
    .east_enable    (port_open[3]),
    .east_rewind    (core_reset[3]),
    .from_bank_data (from_bank_data[2]),
    .from_bank_tag  (from_bank_tag[2]),
    .from_bank_valid(from_bank_valid[2]),
    .from_bank_fill (from_bank_fill[2]),
    .from_bank_freed(from_bank_freed[2]),
    .grant_gray     (grant_gray[2]),
    .port_enable    (port_open[2]),
    .port_reset     (core_reset[2]),
    .port_hold      (grant_hold[2]),
    .cfg_layers     (cfg_layers),
    .cfg_halo_depth (cfg_halo_depth),
    .cfg_row_length (cfg_row_length),
    .cfg_ring_depth (cfg_ring_depth),
    .cfg_west_border(cfg_west_border),
    .cfg_east_border(cfg_east_border),
    .cfg_odd_base   (cfg_odd_base),
    .cfg_apply      (cfg_apply),
    .local_layers   (),
    .local_row_length(),
    .local_east_border(),
    .gate_request   (bank_gate_request[2]),
    .set_active     (bank_set_active[2]),
    .idle           (bank_idle[2])
  );

  hxu_bank u_bank3 (
    .clock          (clk_bank[3]),
    .reset_n        (fab_reset_n),
    .enable         (bank_open[3]),
    .west_data      (to_east_data[2]),
    .west_first     (to_east_tag[2][TAG_KIND_MSB:TAG_KIND_LSB] == KIND_ROW_START),
    .west_layer     (to_east_tag[2][TAG_LAYER_MSB:TAG_LAYER_LSB]),
    .west_valid     (to_east_valid[2]),
    .west_ready     (bank_west_ready[3]),
    .west_enable    (port_open[2]),
    .west_rewind    (core_reset[2]),
    .east_data      (to_west_data[4]),
    .east_first     (to_west_tag[4][TAG_KIND_MSB:TAG_KIND_LSB] == KIND_ROW_START),
    .east_layer     (to_west_tag[4][TAG_LAYER_MSB:TAG_LAYER_LSB]),
    .east_valid     (to_west_valid[4]),
    .east_ready     (bank_east_ready[3]),
    .east_enable    (port_open[4]),
    .east_rewind    (core_reset[4]),
    .from_bank_data (from_bank_data[3]),
    .from_bank_tag  (from_bank_tag[3]),
    .from_bank_valid(from_bank_valid[3]),
    .from_bank_fill (from_bank_fill[3]),
    .from_bank_freed(from_bank_freed[3]),
    .grant_gray     (grant_gray[3]),
    .port_enable    (port_open[3]),
    .port_reset     (core_reset[3]),
    .port_hold      (grant_hold[3]),
    .cfg_layers     (cfg_layers),
    .cfg_halo_depth (cfg_halo_depth),
    .cfg_row_length (cfg_row_length),
    .cfg_ring_depth (cfg_ring_depth),
    .cfg_west_border(cfg_west_border),
    .cfg_east_border(cfg_east_border),
    .cfg_odd_base   (cfg_odd_base),
    .cfg_apply      (cfg_apply),
    .local_layers   (),
    .local_row_length(),
    .local_east_border(),
    .gate_request   (bank_gate_request[3]),
    .set_active     (bank_set_active[3]),
    .idle           (bank_idle[3])
  );

  hxu_bank u_bank4 (
    .clock          (clk_bank[4]),
    .reset_n        (fab_reset_n),
    .enable         (bank_open[4]),
    .west_data      (to_east_data[3]),
    .west_first     (to_east_tag[3][TAG_KIND_MSB:TAG_KIND_LSB] == KIND_ROW_START),
    .west_layer     (to_east_tag[3][TAG_LAYER_MSB:TAG_LAYER_LSB]),
    .west_valid     (to_east_valid[3]),
    .west_ready     (bank_west_ready[4]),
    .west_enable    (port_open[3]),
    .west_rewind    (core_reset[3]),
    .east_data      (to_west_data[5]),
    .east_first     (to_west_tag[5][TAG_KIND_MSB:TAG_KIND_LSB] == KIND_ROW_START),
    .east_layer     (to_west_tag[5][TAG_LAYER_MSB:TAG_LAYER_LSB]),
    .east_valid     (to_west_valid[5]),
    .east_ready     (bank_east_ready[4]),
    .east_enable    (port_open[5]),
    .east_rewind    (core_reset[5]),
    .from_bank_data (from_bank_data[4]),
    .from_bank_tag  (from_bank_tag[4]),
    .from_bank_valid(from_bank_valid[4]),
    .from_bank_fill (from_bank_fill[4]),
    .from_bank_freed(from_bank_freed[4]),
    .grant_gray     (grant_gray[4]),
    .port_enable    (port_open[4]),
    .port_reset     (core_reset[4]),
    .port_hold      (grant_hold[4]),
    .cfg_layers     (middle_layers),
    .cfg_halo_depth (middle_halo_depth),
    .cfg_row_length (middle_row_length),
    .cfg_ring_depth (middle_ring_depth),
    .cfg_west_border(middle_west_border),
    .cfg_east_border(middle_east_border),
    .cfg_odd_base   (middle_odd_base),
    .cfg_apply      (middle_apply),
    .local_layers   (),
    .local_row_length(),
    .local_east_border(),
    .gate_request   (bank_gate_request[4]),
    .set_active     (bank_set_active[4]),
    .idle           (bank_idle[4])
  );

  hxu_bank u_bank5 (
    .clock          (clk_bank[5]),
    .reset_n        (fab_reset_n),
    .enable         (bank_open[5]),
    .west_data      (to_east_data[4]),
    .west_first     (to_east_tag[4][TAG_KIND_MSB:TAG_KIND_LSB] == KIND_ROW_START),
    .west_layer     (to_east_tag[4][TAG_LAYER_MSB:TAG_LAYER_LSB]),
    .west_valid     (to_east_valid[4]),
    .west_ready     (bank_west_ready[5]),
    .west_enable    (port_open[4]),
    .west_rewind    (core_reset[4]),
    .east_data      (to_west_data[6]),
    .east_first     (to_west_tag[6][TAG_KIND_MSB:TAG_KIND_LSB] == KIND_ROW_START),
    .east_layer     (to_west_tag[6][TAG_LAYER_MSB:TAG_LAYER_LSB]),
    .east_valid     (to_west_valid[6]),
    .east_ready     (bank_east_ready[5]),
    .east_enable    (port_open[6]),
    .east_rewind    (core_reset[6]),
    .from_bank_data (from_bank_data[5]),
    .from_bank_tag  (from_bank_tag[5]),
    .from_bank_valid(from_bank_valid[5]),
    .from_bank_fill (from_bank_fill[5]),
    .from_bank_freed(from_bank_freed[5]),
    .grant_gray     (grant_gray[5]),
    .port_enable    (port_open[5]),
    .port_reset     (core_reset[5]),
    .port_hold      (grant_hold[5]),
    .cfg_layers     (middle_layers),
    .cfg_halo_depth (middle_halo_depth),
    .cfg_row_length (middle_row_length),
    .cfg_ring_depth (middle_ring_depth),
    .cfg_west_border(middle_west_border),
    .cfg_east_border(middle_east_border),
    .cfg_odd_base   (middle_odd_base),
    .cfg_apply      (middle_apply),
    .local_layers   (),
    .local_row_length(),
    .local_east_border(),
    .gate_request   (bank_gate_request[5]),
    .set_active     (bank_set_active[5]),
    .idle           (bank_idle[5])
  );

  hxu_bank u_bank6 (
    .clock          (clk_bank[6]),
    .reset_n        (fab_reset_n),
    .enable         (bank_open[6]),
    .west_data      (to_east_data[5]),
    .west_first     (to_east_tag[5][TAG_KIND_MSB:TAG_KIND_LSB] == KIND_ROW_START),
    .west_layer     (to_east_tag[5][TAG_LAYER_MSB:TAG_LAYER_LSB]),
    .west_valid     (to_east_valid[5]),
    .west_ready     (bank_west_ready[6]),
    .west_enable    (port_open[5]),
    .west_rewind    (core_reset[5]),
    .east_data      (to_west_data[7]),
    .east_first     (to_west_tag[7][TAG_KIND_MSB:TAG_KIND_LSB] == KIND_ROW_START),
    .east_layer     (to_west_tag[7][TAG_LAYER_MSB:TAG_LAYER_LSB]),
    .east_valid     (to_west_valid[7]),
    .east_ready     (bank_east_ready[6]),
    .east_enable    (port_open[7]),
    .east_rewind    (core_reset[7]),
    .from_bank_data (from_bank_data[6]),
    .from_bank_tag  (from_bank_tag[6]),
    .from_bank_valid(from_bank_valid[6]),
    .from_bank_fill (from_bank_fill[6]),
    .from_bank_freed(from_bank_freed[6]),
    .grant_gray     (grant_gray[6]),
    .port_enable    (port_open[6]),
    .port_reset     (core_reset[6]),
    .port_hold      (grant_hold[6]),
    .cfg_layers     (middle_layers),
    .cfg_halo_depth (middle_halo_depth),
    .cfg_row_length (middle_row_length),
    .cfg_ring_depth (middle_ring_depth),
    .cfg_west_border(middle_west_border),
    .cfg_east_border(middle_east_border),
    .cfg_odd_base   (middle_odd_base),
    .cfg_apply      (middle_apply),
    .local_layers   (),
    .local_row_length(),
    .local_east_border(),
    .gate_request   (bank_gate_request[6]),
    .set_active     (bank_set_active[6]),
    .idle           (bank_idle[6])
  );

  hxu_bank #(
    .EAST_LINK(1'b1)
  ) u_bank7 (
    .clock          (clk_bank[7]),
    .reset_n        (fab_reset_n),
    .enable         (bank_open[7]),
    .west_data      (to_east_data[6]),
    .west_first     (to_east_tag[6][TAG_KIND_MSB:TAG_KIND_LSB] == KIND_ROW_START),
    .west_layer     (to_east_tag[6][TAG_LAYER_MSB:TAG_LAYER_LSB]),
    .west_valid     (to_east_valid[6]),
    .west_ready     (bank_west_ready[7]),
    .west_enable    (port_open[6]),
    .west_rewind    (core_reset[6]),
    .east_data      (east_beat_data),
    .east_first     (east_beat_first),
    .east_layer     (east_beat_layer),
    .east_valid     (east_beat_valid),
    .east_ready     (bank_east_ready[7]),
    .east_enable    (1'b1),
    .east_rewind    (east_beat_abort),
    .from_bank_data (from_bank_data[7]),
    .from_bank_tag  (from_bank_tag[7]),
    .from_bank_valid(from_bank_valid[7]),
    .from_bank_fill (from_bank_fill[7]),
    .from_bank_freed(from_bank_freed[7]),
    .grant_gray     (grant_gray[7]),
    .port_enable    (port_open[7]),
    .port_reset     (core_reset[7]),
    .port_hold      (grant_hold[7]),
    .cfg_layers     (middle_layers),
    .cfg_halo_depth (middle_halo_depth),
    .cfg_row_length (middle_row_length),
    .cfg_ring_depth (middle_ring_depth),
    .cfg_west_border(middle_west_border),
    .cfg_east_border(middle_east_border),
    .cfg_odd_base   (middle_odd_base),
    .cfg_apply      (middle_apply),
    .local_layers   (east_layers),
    .local_row_length(east_row_length),
    .local_east_border(east_border),
    .gate_request   (bank_gate_request[7]),
    .set_active     (bank_set_active[7]),
    .idle           (bank_idle[7])
  );

  // bank grants toward the partitions
  assign to_east_ready[6:0] = bank_west_ready[7:1];
  assign to_west_ready[7:1] = bank_east_ready[6:0];

  // link capture stages beside the pins
  hxu_link_capture u_west_capture (
    .clk      (clk_root),
    .reset_n  (fab_reset_n),
    .in_data  (west_in_data),
    .in_tag   (west_in_tag),
    .in_valid (west_in_valid),
    .in_ready (west_in_ready),
    .out_data (west_capture_data),
    .out_tag  (west_capture_tag),
    .out_valid(west_capture_valid)
  );

  hxu_link_capture u_east_capture (
    .clk      (clk_root),
    .reset_n  (fab_reset_n),
    .in_data  (east_in_data),
    .in_tag   (east_in_tag),
    .in_valid (east_in_valid),
    .in_ready (east_in_ready),
    .out_data (east_capture_data),
    .out_tag  (east_capture_tag),
    .out_valid(east_capture_valid)
  );

  // cluster links
  hxu_link_in #(
    .ACCEPT_CONFIG(1'b1)
  ) u_link_west (
    .clk           (clk_root),
    .reset_n       (fab_reset_n),
    .in_data       (west_capture_data),
    .in_tag        (west_capture_tag),
    .in_valid      (west_capture_valid),
    .in_ready      (west_ready_register),
    .in_error      (west_error_register),
    .cfg_layers    (cfg_layers),
    .cfg_row_length(cfg_row_length),
    .cfg_border    (cfg_west_border),
    .beat_data     (west_beat_data),
    .beat_first    (west_beat_first),
    .beat_layer    (west_beat_layer),
    .beat_valid    (west_beat_valid),
    .beat_ready    (bank_west_ready[0]),
    .abort_request (west_abort_request),
    .abort_ready   (bank_open[0]),
    .beat_abort    (west_beat_abort),
    .packet_data   (packet_data),
    .packet_tag    (packet_tag),
    .packet_valid  (packet_valid),
    .packet_ready  (packet_pop),
    .forward_stays (forward_stays),
    .packet_waiting(packet_at_head),
    .packet_at_head(packet_at_head),
    .packet_held   (packet_held)
  );

  // the east link sees a packet from the cycle after the port took it, two cycles
  // late, through a register in the middle of the die and one at the east end, and
  // so discards the row that is partial two cycles after the packet was taken. no
  // packet is applied before that row is gone, because a partial row keeps bank 7
  // busy, and the apply waits for an idle cluster.
  always_ff @(posedge clk_root) begin
    if (!fab_reset_n) begin
      packet_waiting_q <= 1'b0;
      packet_waiting_east_q <= 1'b0;
    end else begin
      packet_waiting_q <= packet_held;
      packet_waiting_east_q <= packet_waiting_q;
    end
  end

  hxu_link_in u_link_east (
    .clk           (clk_root),
    .reset_n       (fab_reset_n),
    .in_data       (east_capture_data),
    .in_tag        (east_capture_tag),
    .in_valid      (east_capture_valid),
    .in_ready      (east_ready_register),
    .in_error      (east_error_register),
    .cfg_layers    (east_layers),
    .cfg_row_length(east_row_length),
    .cfg_border    (east_border),
    .beat_data     (east_beat_data),
    .beat_first    (east_beat_first),
    .beat_layer    (east_beat_layer),
    .beat_valid    (east_beat_valid),
    .beat_ready    (bank_east_ready[7]),
    .abort_request (east_abort_request),
    .abort_ready   (bank_open[7]),
    .beat_abort    (east_beat_abort),
    .packet_data   (),
    .packet_tag    (),
    .packet_valid  (),
    .packet_ready  (1'b0),
    .forward_stays (1'b0),
    .packet_waiting(packet_waiting_east_q),
    .packet_at_head(),
    .packet_held   ()
  );

  // configuration
  hxu_config u_config (
    .clk            (clk_root),
    .reset_n        (fab_reset_n),
    .packet_data    (packet_data),
    .packet_tag     (packet_tag),
    .packet_valid   (packet_valid),
    .packet_pop     (packet_pop),
    .cluster_idle   (cluster_idle),
    .forward_data   (forward_data),
    .forward_tag    (forward_tag),
    .forward_valid  (forward_valid),
    .forward_stays  (forward_stays),
    .forward_ready  (east_skid_ready),
    .forward_held   (forward_held),
    .cfg_layers     (cfg_layers),
    .cfg_halo_depth (cfg_halo_depth),
    .cfg_row_length (cfg_row_length),
    .cfg_ring_depth (cfg_ring_depth),
    .cfg_west_border(cfg_west_border),
    .cfg_east_border(cfg_east_border),
    .cfg_odd_base   (cfg_odd_base),
    .cfg_load       (cfg_load),
    .cfg_apply      (cfg_apply),
    .middle_layers     (middle_layers),
    .middle_halo_depth (middle_halo_depth),
    .middle_row_length (middle_row_length),
    .middle_ring_depth (middle_ring_depth),
    .middle_west_border(middle_west_border),
    .middle_east_border(middle_east_border),
    .middle_odd_base   (middle_odd_base),
    .middle_load       (middle_load),
    .middle_apply      (middle_apply),
    .west_copy_layers    (west_copy_layers),
    .west_copy_row_length(west_copy_row_length),
    .west_copy_load      (west_copy_load),
    .cfg_reject     (west_cfg_reject)
  );

  // link output buffers beside the pins
  // a partition's link valid and ready wait for its gate, which can open a cycle
  // after the valid rises, so that the partition sees the edge of every transfer.
  hxu_link_skid u_west_skid (
    .clk        (clk_root),
    .reset_n    (fab_reset_n),
    .in_data    (to_west_data[0]),
    .in_tag     (to_west_tag[0]),
    .in_valid   (to_west_valid[0] & port_open[0]),
    .in_ready   (west_skid_ready),
    .out_data   (west_out_data),
    .out_tag    (west_out_tag),
    .out_valid  (west_skid_valid),
    .out_ready  (west_out_ready),
    .busy       (west_skid_busy),
    .packet_held()
  );

  assign to_west_ready[0] = west_skid_ready & port_open[0] & west_reset_n;

  // a forwarded packet goes ahead of partition 7, which waits between rows
  assign east_skid_data = forward_valid ? forward_data : to_east_data[7];
  assign east_skid_tag = forward_valid ? forward_tag : to_east_tag[7];
  assign east_skid_in_valid = forward_valid | (to_east_valid[7] & port_open[7]);
  assign to_east_ready[7] = east_skid_ready & port_open[7] & ~forward_valid & east_reset_n;

  hxu_link_skid u_east_skid (
    .clk        (clk_root),
    .reset_n    (fab_reset_n),
    .in_data    (east_skid_data),
    .in_tag     (east_skid_tag),
    .in_valid   (east_skid_in_valid),
    .in_ready   (east_skid_ready),
    .out_data   (east_out_data),
    .out_tag    (east_out_tag),
    .out_valid  (east_skid_valid),
    .out_ready  (east_out_ready),
    .busy       (east_skid_busy),
    .packet_held(forward_held)
  );

  // link ports
  // each end's reset copy asserts with rst_fab_n, so these outputs fall at once
  assign west_in_ready = west_ready_register & west_reset_n;
  assign west_in_error = west_error_register & west_reset_n;
  assign west_out_valid = west_skid_valid & west_reset_n;
  assign east_in_ready = east_ready_register & east_reset_n;
  assign east_in_error = east_error_register & east_reset_n;
  assign east_out_valid = east_skid_valid & east_reset_n;

  // every bank takes the configuration strobe at an edge that its gate passes
  always_ff @(posedge clk_root) begin
    if (fab_reset_n) assert (!(cfg_apply && !(&enable_bank[3:0])) && !(middle_apply && !(&enable_bank[7:4])))
      else $error("configuration strobe met a closed bank gate");
  end

  // link landing check
  // a halo beat taken at a link port must be written into its bank at most four
  // clk_fab edges after the edge that took it, unless another requester of the
  // bank had a request, its ring had no free slot, a packet held the link or a
  // configuration was applied while it waited.
  // synthesis translate_off
  typedef struct {
    logic [DATA_WIDTH-1:0] data;
    longint                taken;
    bit                    excused;
  } landing_t;

  landing_t              landing [2][$];
  longint                fab_edges = 0;
  logic [1:0]            landing_excused;
  logic [1:0]            landing_written;
  logic [DATA_WIDTH-1:0] landing_data [2];
  logic [1:0]            landing_taken;
  logic [DATA_WIDTH-1:0] landing_input [2];

  // link 0 is west_in into bank 0, link 1 east_in into bank 7
  assign landing_excused[0] = u_bank0.write_request[1] | u_bank0.read_request | u_bank0.applying | (west_beat_valid & west_beat_first & ~u_bank0.ring_open_q[west_beat_layer][0]) | u_link_west.packet_held | u_link_west.abort_request;
  assign landing_excused[1] = u_bank7.write_request[0] | u_bank7.read_request | u_bank7.applying | (east_beat_valid & east_beat_first & ~u_bank7.ring_open_q[east_beat_layer][1]) | u_link_east.abort_request;
  assign landing_written = {u_bank7.grant[1], u_bank0.grant[0]};
  assign landing_data[0] = u_bank0.west_data;
  assign landing_data[1] = u_bank7.east_data;
  assign landing_taken = {east_in_valid & east_in_ready, west_in_valid & west_in_ready};
  assign landing_input[0] = west_in_data;
  assign landing_input[1] = east_in_data;

  always @(posedge clk_root) begin
    fab_edges <= fab_edges + 1;
    for (int link = 0; link < 2; link++) begin
      if (!fab_reset_n) begin
        landing[link].delete();
      end else begin
        foreach (landing[link][k]) landing[link][k].excused |= landing_excused[link];
        if (landing_written[link]) begin
          while (landing[link].size() != 0 && landing[link][0].data != landing_data[link]) void'(landing[link].pop_front());
          assert (landing[link].size() != 0)
            else $error("bank %0d wrote a %s link beat that the port did not take", 7 * link, link ? "east" : "west");
          if (landing[link].size() != 0) begin
            assert (landing[link][0].excused || fab_edges - landing[link][0].taken <= 4)
              else $error("%s link beat written %0d clk_fab edges after the edge that took it", link ? "east" : "west", fab_edges - landing[link][0].taken);
            void'(landing[link].pop_front());
          end
        end
        if (landing_taken[link]) landing[link].push_back('{landing_input[link], fab_edges, 1'b0});
      end
    end
  end
  // synthesis translate_on

  // top chains are stitched in the layout
  assign scan_out[17:16] = 2'b00;

endmodule
