`timescale 1ns/1ps

module hxu_tb;

  import hxu_tb_pkg::*;

  // clocks and resets
  real period_ns = 1.0;
  real drive_skew = 0.1;
  logic clk_fab = 1'b0;
  logic clk_scan = 1'b0;
  logic [7:0] clk_core = '0;
  logic rst_fab_n;
  logic [7:0] rst_core_n;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;
  logic [7:0] core_fab_live = '0;
  wire [7:0] core_live = rst_core_n & core_fab_live;
  int core_edge_count [8];
  int fab_assert_edge [8];
  bit checks_on = 1'b0;
  bit clocks_stopped = 1'b0;
  logic [7:0] wake_check = '0;
  longint fab_cycle_count = 0;

  // core ports
  logic [255:0] core_in_data [8];
  logic [15:0] core_in_tag [8];
  logic [7:0] core_in_valid = '0;
  wire [7:0] core_in_ready;
  wire [255:0] core_out_data [8];
  wire [15:0] core_out_tag [8];
  wire [7:0] core_out_valid;
  logic [7:0] core_out_ready = '1;
  wire [3:0] core_credit [8];
  wire [7:0] core_in_error;

  // link ports, west then east
  logic [255:0] link_in_data [2];
  logic [15:0] link_in_tag [2];
  logic [1:0] link_in_valid = '0;
  wire [1:0] link_in_ready;
  wire [255:0] link_out_data [2];
  wire [15:0] link_out_tag [2];
  wire [1:0] link_out_valid;
  logic [1:0] link_out_ready = '1;
  wire [1:0] link_in_error;
  wire west_cfg_reject;

  hxu_top dut (
    .core0_in_data(core_in_data[0]),
    .core0_in_tag(core_in_tag[0]),
    .core0_in_valid(core_in_valid[0]),
    .core0_in_ready(core_in_ready[0]),
    .core0_out_data(core_out_data[0]),
    .core0_out_tag(core_out_tag[0]),
    .core0_out_valid(core_out_valid[0]),
    .core0_out_ready(core_out_ready[0]),
    .core0_credit(core_credit[0]),
    .core0_in_error(core_in_error[0]),
    .core1_in_data(core_in_data[1]),
    .core1_in_tag(core_in_tag[1]),
    .core1_in_valid(core_in_valid[1]),
    .core1_in_ready(core_in_ready[1]),
    .core1_out_data(core_out_data[1]),
    .core1_out_tag(core_out_tag[1]),
    .core1_out_valid(core_out_valid[1]),
    .core1_out_ready(core_out_ready[1]),
    .core1_credit(core_credit[1]),
    .core1_in_error(core_in_error[1]),
    .core2_in_data(core_in_data[2]),
    .core2_in_tag(core_in_tag[2]),
    .core2_in_valid(core_in_valid[2]),
    .core2_in_ready(core_in_ready[2]),
    .core2_out_data(core_out_data[2]),
    .core2_out_tag(core_out_tag[2]),
    .core2_out_valid(core_out_valid[2]),
    .core2_out_ready(core_out_ready[2]),
    .core2_credit(core_credit[2]),
    .core2_in_error(core_in_error[2]),
    .core3_in_data(core_in_data[3]),
    .core3_in_tag(core_in_tag[3]),
    .core3_in_valid(core_in_valid[3]),
    .core3_in_ready(core_in_ready[3]),
    .core3_out_data(core_out_data[3]),
    .core3_out_tag(core_out_tag[3]),
    .core3_out_valid(core_out_valid[3]),
    .core3_out_ready(core_out_ready[3]),
    .core3_credit(core_credit[3]),
    .core3_in_error(core_in_error[3]),
    .core4_in_data(core_in_data[4]),
    .core4_in_tag(core_in_tag[4]),
    .core4_in_valid(core_in_valid[4]),
    .core4_in_ready(core_in_ready[4]),
    .core4_out_data(core_out_data[4]),
    .core4_out_tag(core_out_tag[4]),
    .core4_out_valid(core_out_valid[4]),
    .core4_out_ready(core_out_ready[4]),
    .core4_credit(core_credit[4]),
    .core4_in_error(core_in_error[4]),
    .core5_in_data(core_in_data[5]),
    .core5_in_tag(core_in_tag[5]),
    .core5_in_valid(core_in_valid[5]),
    .core5_in_ready(core_in_ready[5]),
    .core5_out_data(core_out_data[5]),
    .core5_out_tag(core_out_tag[5]),
    .core5_out_valid(core_out_valid[5]),
    .core5_out_ready(core_out_ready[5]),
    .core5_credit(core_credit[5]),
    .core5_in_error(core_in_error[5]),
    .core6_in_data(core_in_data[6]),
    .core6_in_tag(core_in_tag[6]),
    .core6_in_valid(core_in_valid[6]),
    .core6_in_ready(core_in_ready[6]),
    .core6_out_data(core_out_data[6]),
    .core6_out_tag(core_out_tag[6]),
    .core6_out_valid(core_out_valid[6]),
    .core6_out_ready(core_out_ready[6]),
    .core6_credit(core_credit[6]),
    .core6_in_error(core_in_error[6]),
    .core7_in_data(core_in_data[7]),
    .core7_in_tag(core_in_tag[7]),
    .core7_in_valid(core_in_valid[7]),
    .core7_in_ready(core_in_ready[7]),
    .core7_out_data(core_out_data[7]),
    .core7_out_tag(core_out_tag[7]),
    .core7_out_valid(core_out_valid[7]),
    .core7_out_ready(core_out_ready[7]),
    .core7_credit(core_credit[7]),
    .core7_in_error(core_in_error[7]),
    .west_in_data(link_in_data[0]),
    .west_in_tag(link_in_tag[0]),
    .west_in_valid(link_in_valid[0]),
    .west_in_ready(link_in_ready[0]),
    .west_out_data(link_out_data[0]),
    .west_out_tag(link_out_tag[0]),
    .west_out_valid(link_out_valid[0]),
    .west_out_ready(link_out_ready[0]),
    .west_in_error(link_in_error[0]),
    .east_in_data(link_in_data[1]),
    .east_in_tag(link_in_tag[1]),
    .east_in_valid(link_in_valid[1]),
    .east_in_ready(link_in_ready[1]),
    .east_out_data(link_out_data[1]),
    .east_out_tag(link_out_tag[1]),
    .east_out_valid(link_out_valid[1]),
    .east_out_ready(link_out_ready[1]),
    .east_in_error(link_in_error[1]),
    .west_cfg_reject(west_cfg_reject),
    .clk_fab(clk_fab),
    .clk_core0(clk_core[0]),
    .clk_core1(clk_core[1]),
    .clk_core2(clk_core[2]),
    .clk_core3(clk_core[3]),
    .clk_core4(clk_core[4]),
    .clk_core5(clk_core[5]),
    .clk_core6(clk_core[6]),
    .clk_core7(clk_core[7]),
    .clk_scan(clk_scan),
    .rst_fab_n(rst_fab_n),
    .rst_core0_n(rst_core_n[0]),
    .rst_core1_n(rst_core_n[1]),
    .rst_core2_n(rst_core_n[2]),
    .rst_core3_n(rst_core_n[3]),
    .rst_core4_n(rst_core_n[4]),
    .rst_core5_n(rst_core_n[5]),
    .rst_core6_n(rst_core_n[6]),
    .rst_core7_n(rst_core_n[7]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scoreboard sb = new;

  // clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_fab = !clk_fab && !clocks_stopped;
    end
  end

  always @(posedge clk_fab) begin
    fab_cycle_count++;
  end

  // 0.909 ns, each core at its own phase; a test may change a period and delay the next rising edge
  real core_high [8] = '{8{0.454}};
  real core_low [8] = '{8{0.455}};
  real core_shift [8] = '{8{0.0}};
  realtime core_rise [8];

  // core_rise holds the time of the next rising edge from each falling edge on
  for (genvar c = 0; c < 8; c++) begin : core_clock
    initial begin
      #(0.071 + 0.113 * c);
      forever begin
        core_edge_count[c] += !clocks_stopped;
        clk_core[c] = !clocks_stopped;
        #(core_high[c]);
        clk_core[c] = 1'b0;
        core_rise[c] = $realtime + core_low[c] + core_shift[c];
        #(core_low[c] + core_shift[c]);
        core_shift[c] = 0.0;
      end
    end
  end

  function automatic bit core_quiet(int c);
    return core_in_ready[c] === 1'b0 && core_out_valid[c] === 1'b0 && core_credit[c] === 4'h0 &&
           core_in_error[c] === 1'b0;
  endfunction

  function automatic void core_quiet_check(int c, string when);
    if (!core_quiet(c)) begin
      fail($sformatf("core %0d %s: in_ready %b out_valid %b credit %h in_error %b, all must be 0", c, when,
                     core_in_ready[c], core_out_valid[c], core_credit[c], core_in_error[c]));
    end
  endfunction

  function automatic void link_quiet_check(string when);
    if (link_in_ready !== 2'b00 || link_out_valid !== 2'b00 || link_in_error !== 2'b00) begin
      fail($sformatf("link ports %s: in_ready %b out_valid %b in_error %b (east, west), all must be 0", when,
                     link_in_ready, link_out_valid, link_in_error));
    end
  endfunction

  for (genvar c = 0; c < 8; c++) begin : core_model

    // rst_fab_n reaches the core port at the second clk_core edge after its assertion, and the agents treat the
    // port as live until just after that edge. Under the late synchronizer model the port may stay live for one
    // edge more, as the interface allows for a synchronizer that resolves late.
    always @(negedge rst_fab_n) begin
      fab_assert_edge[c] = core_edge_count[c];
      while (rst_fab_n === 1'b0 && core_edge_count[c] < fab_assert_edge[c] + 2 + (sync_late_percent > 0)) begin
        @(posedge clk_core[c] or posedge rst_fab_n);
      end
      #0.001;
      if (rst_fab_n === 1'b0) begin
        core_fab_live[c] = 1'b0;
      end
    end

    always @(posedge rst_fab_n) begin
      core_fab_live[c] = 1'b1;
    end

    // outputs toward the core come from clk_core registers, so they move only at clk_core edges and at the
    // assertion of rst_core_n
    int core_reset_events = 0;

    always @(rst_core_n[c]) begin
      core_reset_events++;
    end

    always @(posedge clk_core[c]) begin
      logic [6:0] early;
      int events;
      #0.02;
      early = {core_in_ready[c], core_out_valid[c], core_credit[c], core_in_error[c]};
      events = core_reset_events;
      #0.43;
      if (checks_on && scan_mode === 1'b0 && events == core_reset_events &&
          {core_in_ready[c], core_out_valid[c], core_credit[c], core_in_error[c]} !== early) begin
        fail($sformatf("core %0d: port changed in mid-cycle, {in_ready, out_valid, credit, in_error} %b to %b", c,
                       early, {core_in_ready[c], core_out_valid[c], core_credit[c], core_in_error[c]}));
      end
      #0.44;
      if (checks_on && scan_mode === 1'b0 && events == core_reset_events &&
          {core_in_ready[c], core_out_valid[c], core_credit[c], core_in_error[c]} !== early) begin
        fail($sformatf("core %0d: port changed before the clk_core edge, {in_ready, out_valid, credit, %s} %b to %b",
                       c, "in_error", early, {core_in_ready[c], core_out_valid[c], core_credit[c],
                       core_in_error[c]}));
      end
    end

    // a reset pulse can fall between two steps of an agent, so each agent compares this count with its own
    int resets_seen = 0;

    always @(negedge core_live[c]) begin
      resets_seen++;
    end

    // sender
    initial begin
      beat_t item;
      bit holding;
      bit presenting;
      int wait_cycles;
      int resets_handled;
      holding = 1'b0;
      presenting = 1'b0;
      wait_cycles = 0;
      resets_handled = 0;
      core_in_data[c] = '0;
      core_in_tag[c] = '0;
      forever begin
        @(posedge clk_core[c] or negedge core_live[c]);
        if (core_live[c] === 1'b1 && resets_handled == resets_seen) begin
          if (presenting) begin
            sb.core_valid_cycles[c]++;
            sb.core_held[c] += core_in_ready[c] !== 1'b1;
          end
          if (presenting && core_in_ready[c] === 1'b1) begin
            if (sb.core_valid_cycles[c] == 1 && item.gap > 0) begin
              sb.short_valid[c]++;
            end
            if (rst_fab_n === 1'b1) begin
              sb.core_accepted[c]++;
              sb.core_accept(c, core_in_data[c], core_in_tag[c]);
            end else begin
              sb.fab_reset_taken[c]++;
            end
            presenting = 1'b0;
          end
          #(drive_skew);
        end
        if (core_live[c] !== 1'b1 || resets_handled != resets_seen) begin
          core_in_valid[c] = 1'b0;
          sb.core_queue[c].delete();
          holding = 1'b0;
          presenting = 1'b0;
          sb.core_sending[c] = 1'b0;
          wait (core_live[c] === 1'b1);
          resets_handled = resets_seen;
        end
        if (!presenting) begin
          if (!holding && sb.core_queue[c].size() > 0) begin
            item = sb.core_queue[c].pop_front();
            holding = 1'b1;
            wait_cycles = item.gap;
          end
          if (holding && wait_cycles > 0) begin
            wait_cycles--;
          end else if (holding && (item.credit < 0 || sb.credit_count[c] >= item.credit)) begin
            core_in_data[c] = item.data;
            core_in_tag[c] = item.tag;
            sb.core_valid_cycles[c] = 0;
            presenting = 1'b1;
            holding = 1'b0;
          end
        end
        core_in_valid[c] = presenting;
        sb.core_sending[c] = presenting || holding;
      end
    end

    // reader
    initial begin
      bit held;
      logic [255:0] held_data;
      logic [15:0] held_tag;
      int resets_handled;
      held = 1'b0;
      resets_handled = 0;
      forever begin
        @(posedge clk_core[c]);
        if (checks_on && core_live[c] === 1'b1 && resets_handled == resets_seen) begin
          // the edge that the late model adds finds the port quiet if the fab reset came at the usual edge
          if (held && (core_out_valid[c] !== 1'b1 || core_out_data[c] !== held_data ||
                       core_out_tag[c] !== held_tag) &&
              !(rst_fab_n !== 1'b1 && core_edge_count[c] - fab_assert_edge[c] > 2 && core_quiet(c))) begin
            fail($sformatf("core %0d: out beat withdrawn or changed before it was taken", c));
          end
          held = core_out_valid[c] === 1'b1 && core_out_ready[c] !== 1'b1;
          sb.out_held[c] += held;
          held_data = core_out_data[c];
          held_tag = core_out_tag[c];
          if (core_out_valid[c] === 1'b1 && core_out_ready[c] === 1'b1 && rst_fab_n === 1'b1) begin
            sb.out_taken[c]++;
            sb.core_deliver(c, core_out_data[c], core_out_tag[c]);
          end else if (core_out_valid[c] === 1'b1 && rst_fab_n !== 1'b1) begin
            sb.gap_beat(c, core_out_data[c], core_out_tag[c], core_out_ready[c] === 1'b1,
                        core_edge_count[c] - fab_assert_edge[c]);
          end
        end else begin
          held = 1'b0;
        end
        if (core_live[c] === 1'b1) begin
          resets_handled = resets_seen;
        end
        #(drive_skew);
        core_out_ready[c] = sb.ready_next(1 + c, sb.out_hold[c], sb.out_stall_percent[c], sb.out_stall_left[c],
                                       sb.out_pulse_period[c], sb.out_pulse_count[c]);
      end
    end

    initial begin
      forever begin
        wait (wake_check[c] === 1'b1);
        check_wake_access(c);
        wake_check[c] = 1'b0;
      end
    end

    // port checks
    always @(negedge core_live[c]) begin
      #0.001;
      if (checks_on) begin
        core_quiet_check(c, "at reset assertion");
      end
    end

    always @(negedge rst_core_n[c]) begin
      if (checks_on && rst_fab_n === 1'b1) begin
        sb.core_reset_scoreboard(c);
      end
    end

    always @(posedge clk_core[c]) begin
      if (checks_on) begin
        if (core_live[c] !== 1'b1) begin
          core_quiet_check(c, "during reset");
          sb.credit_resync[c] = 1'b1;
          sb.resync_cycles[c] = 0;
        end else begin
          if ($isunknown({core_in_ready[c], core_out_valid[c], core_credit[c], core_in_error[c]})) begin
            fail($sformatf("core %0d: unknown value on in_ready %b out_valid %b credit %b in_error %b", c,
                           core_in_ready[c], core_out_valid[c], core_credit[c], core_in_error[c]));
          end
          if (rst_fab_n === 1'b1) begin
            sb.credit_step(c, core_credit[c], core_in_ready[c]);
            sb.error_step(c, core_in_error[c]);
          end else begin
            sb.gap_credit(c, core_credit[c], core_edge_count[c] - fab_assert_edge[c]);
          end
        end
      end
    end

  end

  for (genvar l = 0; l < 2; l++) begin : link_model

    int resets_seen = 0;

    always @(negedge rst_fab_n) begin
      resets_seen++;
    end

    // sender
    initial begin
      beat_t item;
      bit holding;
      bit presenting;
      int wait_cycles;
      int resets_handled;
      holding = 1'b0;
      presenting = 1'b0;
      wait_cycles = 0;
      resets_handled = 0;
      link_in_data[l] = '0;
      link_in_tag[l] = '0;
      forever begin
        @(posedge clk_fab or negedge rst_fab_n);
        if (rst_fab_n === 1'b1 && resets_handled == resets_seen) begin
          if (presenting && link_in_ready[l] === 1'b1) begin
            sb.link_accepted[l]++;
            sb.link_accept_time[l] = $realtime;
            sb.link_accept(l, link_in_data[l], link_in_tag[l]);
            presenting = 1'b0;
          end
          #(drive_skew * period_ns);
        end
        if (rst_fab_n !== 1'b1 || resets_handled != resets_seen) begin
          link_in_valid[l] = 1'b0;
          sb.link_queue[l].delete();
          holding = 1'b0;
          presenting = 1'b0;
          sb.link_sending[l] = 1'b0;
          wait (rst_fab_n === 1'b1);
          resets_handled = resets_seen;
        end
        if (!presenting) begin
          if (!holding && sb.link_queue[l].size() > 0) begin
            item = sb.link_queue[l].pop_front();
            holding = 1'b1;
            wait_cycles = item.gap;
          end
          if (holding && wait_cycles > 0) begin
            wait_cycles--;
          end else if (holding) begin
            link_in_data[l] = item.data;
            link_in_tag[l] = item.tag;
            presenting = 1'b1;
            holding = 1'b0;
          end
        end
        link_in_valid[l] = presenting;
        sb.link_sending[l] = presenting || holding;
      end
    end

    // reader
    initial begin
      bit held;
      logic [255:0] held_data;
      logic [15:0] held_tag;
      int unused_pulse;
      int resets_handled;
      held = 1'b0;
      unused_pulse = 0;
      resets_handled = 0;
      forever begin
        @(posedge clk_fab);
        if (checks_on && rst_fab_n === 1'b1 && resets_handled == resets_seen) begin
          if (sb.link_border(l) && link_out_valid[l] !== 1'b0) begin
            fail($sformatf("%s_out_valid raised although this end is a border", link_name(l)));
          end
          if (held && (link_out_valid[l] !== 1'b1 || link_out_data[l] !== held_data ||
                       link_out_tag[l] !== held_tag)) begin
            fail($sformatf("%s_out: beat withdrawn or changed before it was taken", link_name(l)));
          end
          held = link_out_valid[l] === 1'b1 && link_out_ready[l] !== 1'b1;
          held_data = link_out_data[l];
          held_tag = link_out_tag[l];
          if (link_out_valid[l] === 1'b1 && link_out_ready[l] === 1'b1) begin
            sb.link_deliver(l, link_out_data[l], link_out_tag[l]);
          end
        end else begin
          held = 1'b0;
        end
        if (rst_fab_n === 1'b1) begin
          resets_handled = resets_seen;
        end
        #(drive_skew * period_ns);
        link_out_ready[l] = sb.ready_next(9 + l, sb.link_hold[l], sb.link_stall_percent[l], sb.link_stall_left[l], 0,
                                       unused_pulse);
      end
    end

  end

  // link and configuration checks
  always @(negedge rst_fab_n) begin
    if (checks_on) begin
      sb.note_gap_beats();
      sb.fab_reset_scoreboard();
      #0.001;
      link_quiet_check("at reset assertion");
    end
  end

  always @(posedge rst_fab_n) begin
    sb.reject_settle = $realtime + 4.0 * period_ns;
  end

  always @(posedge clk_fab) begin
    if (checks_on) begin
      if (rst_fab_n !== 1'b1) begin
        link_quiet_check("during reset");
      end else begin
        if ($isunknown({link_in_ready, link_out_valid, link_in_error, west_cfg_reject})) begin
          fail($sformatf("unknown value on a link port: in_ready %b out_valid %b in_error %b cfg_reject %b",
                         link_in_ready, link_out_valid, link_in_error, west_cfg_reject));
        end
        // west_in_ready rises at the second edge after the edge that took the forwarded copy
        if (sb.forward_time > 0 && $realtime > sb.forward_time + 1.5 * period_ns) begin
          if ($realtime < sb.forward_time + 2.5 * period_ns && link_in_ready[WEST] !== 1'b0) begin
            fail("west_in_ready rose before the second edge after the forwarded packet left");
          end
          if ($realtime > sb.forward_time + 2.5 * period_ns) begin
            if (link_in_ready[WEST] !== 1'b1) begin
              fail("west_in_ready did not rise at the second edge after the forwarded packet left");
            end
            $display("%0.3f ns: west_in_ready rose at the second edge after the forwarded packet left", $realtime);
            sb.forward_time = 0;
          end
        end
        if (sb.packets_taken > 0 && $realtime > sb.packet_time + 1.5 * period_ns &&
            $realtime < sb.packet_time + 2.5 * period_ns && link_in_ready[WEST] !== 1'b0) begin
          fail("west_in_ready is high in the second cycle after a packet was taken");
        end
        if (sb.packet_pending) begin
          if (sb.cluster_idle()) begin
            sb.packet_apply();
          end else if (sb.packet_hold_check && $realtime > sb.packet_time + 1.5 * period_ns &&
                       link_in_ready[WEST] !== 1'b0) begin
            fail("west_in_ready is high while a packet is held behind pending traffic");
          end
        end
        sb.error_step(SOURCE_WEST, link_in_error[WEST]);
        sb.error_step(SOURCE_EAST, link_in_error[EAST]);
        if ($realtime >= sb.reject_settle && west_cfg_reject !== sb.reject_expected) begin
          fail($sformatf("west_cfg_reject is %b, expected %b", west_cfg_reject, sb.reject_expected));
        end
      end
    end
  end

  // link ready, error and valid come from registers, so they hold still from just after one clk_fab edge to
  // just before the next unless rst_fab_n moves in between
  int fab_reset_events = 0;

  always @(rst_fab_n) begin
    fab_reset_events++;
  end

  always @(posedge clk_fab) begin
    logic [5:0] early;
    int events;
    #(0.02 * period_ns);
    early = {link_in_ready, link_in_error, link_out_valid};
    events = fab_reset_events;
    #(0.5 * period_ns);
    if (checks_on && scan_mode === 1'b0 && events == fab_reset_events &&
        {link_in_ready, link_in_error, link_out_valid} !== early) begin
      fail($sformatf("link ports changed in mid-cycle: in_ready %b to %b, in_error %b to %b, out_valid %b to %b",
                     early[5:4], link_in_ready, early[3:2], link_in_error, early[1:0], link_out_valid));
    end
    #(0.44 * period_ns);
    if (checks_on && scan_mode === 1'b0 && events == fab_reset_events &&
        {link_in_ready, link_in_error, link_out_valid} !== early) begin
      fail($sformatf("link ports changed before the clk_fab edge: in_ready %b to %b, in_error %b to %b, %s %b to %b",
                     early[5:4], link_in_ready, early[3:2], link_in_error, "out_valid", early[1:0],
                     link_out_valid));
    end
  end

  // a constant index for each clock, which the simulator needs in an event control
  task automatic core_edge(int c);
    case (c)
      0: @(posedge clk_core[0]);
      1: @(posedge clk_core[1]);
      2: @(posedge clk_core[2]);
      3: @(posedge clk_core[3]);
      4: @(posedge clk_core[4]);
      5: @(posedge clk_core[5]);
      6: @(posedge clk_core[6]);
      default: @(posedge clk_core[7]);
    endcase
  endtask

  task automatic set_core_clock(int c, real period, real shift);
    core_high[c] = $floor(period * 500.0) / 1000.0;
    core_low[c] = period - core_high[c];
    core_shift[c] = shift;
  endtask

  // test steps look at the scoreboard just after an edge, once every agent has handled that edge
  task automatic fab_tick();
    @(posedge clk_fab);
    #0.01;
  endtask

  task automatic core_tick(int c);
    core_edge(c);
    #0.01;
  endtask

  task automatic fab_cycles(int count);
    repeat (count) fab_tick();
  endtask

  // rst_fab_n asserted in the same time step as a clock edge, or as a sample of the link port checks, races
  // the checks that sample then. A reset placed by one clk_core edge can meet such a time once the late model
  // has moved the traffic, so it is delayed by 50 ps until it meets none.
  real fab_marks [4] = '{0.5, 0.52, 0.02, 0.46};

  function automatic bit near(real a, real b);
    return a - b < 0.0005 && b - a < 0.0005;
  endfunction

  task automatic off_clock_edges();
    real offset;
    bit clear;
    do begin
      offset = $realtime / period_ns - $floor($realtime / period_ns);
      clear = 1'b1;
      foreach (fab_marks[m]) begin
        clear &= !near(offset, fab_marks[m]);
      end
      for (int c = 0; c < 8; c++) begin
        clear &= !near($realtime, core_rise[c]);
      end
      if (!clear) begin
        #0.05;
      end
    end while (!clear);
  endtask

  task automatic drain(string phase);
    sb.last_progress = $realtime;
    while (!sb.drained()) begin
      fab_tick();
      if ($realtime - sb.last_progress > 5000.0) begin
        fail($sformatf("%s: nothing moved for 5 us with work outstanding:%s", phase, sb.pending_text()));
      end
    end
    fab_cycles(50);
    if (!sb.drained()) begin
      fail($sformatf("%s: work appeared after the drain:%s", phase, sb.pending_text()));
    end
    sb.link_expect[WEST].delete();
    sb.link_expect[EAST].delete();
    $display("%0.3f ns: %s done, grants %0d %0d %0d %0d %0d %0d %0d %0d", $realtime, phase, sb.credit_count[0],
             sb.credit_count[1], sb.credit_count[2], sb.credit_count[3], sb.credit_count[4], sb.credit_count[5],
             sb.credit_count[6], sb.credit_count[7]);
  endtask

  function automatic bit grants_reached(int base [8], int count, bit every);
    bit reached;
    reached = every;
    for (int c = 0; c < 8; c++) begin
      if (every && sb.credit_count[c] < base[c] + count) begin
        reached = 1'b0;
      end
      if (!every && sb.credit_count[c] >= base[c] + count) begin
        reached = 1'b1;
      end
    end
    return reached;
  endfunction

  task automatic wait_grants(int base [8], int count, bit every, int limit = 20000);
    for (int cycle = 0; cycle < limit; cycle++) begin
      fab_tick();
      if (grants_reached(base, count, every)) begin
        return;
      end
    end
    fail($sformatf("grant %0d did not arrive within %0d cycles:%s", count, limit, sb.pending_text()));
  endtask

  // first access at every core and link after the release of rst_fab_n
  task automatic check_fab_release();
    int finished;
    finished = 0;
    for (int c = 0; c < 8; c++) begin
      automatic int core = c;
      fork
        begin
          check_first_access(core, 15, 13);
          finished++;
        end
      join_none
    end
    for (int l = 0; l < 2; l++) begin
      automatic int link = l;
      fork
        begin
          check_first_link_access(link, 60);
          finished++;
        end
      join_none
    end
    while (finished < 10) begin
      fab_tick();
    end
  endtask

  // the beat presented before in_ready rises must be taken at the first edge that has in_ready high. After a
  // fab reset in_ready rises at edge lowest to limit counted from the release, and the credit shows 0 until then.
  task automatic check_first_access(int c, int limit, int lowest = 0);
    int earlier;
    int cycles;
    // the late model can add an edge at each of the release's three crossings, and the crossing into clk_fab a
    // clk_fab cycle, which can span two clk_core edges
    if (lowest > 0 && sync_late_percent > 0) begin
      limit += 4;
    end
    earlier = sb.core_accepted[c];
    cycles = 0;
    forever begin
      core_edge(c);
      if (core_in_ready[c] === 1'b1) begin
        break;
      end
      if (lowest > 0 && core_credit[c] !== 4'h0) begin
        fail($sformatf("core %0d: credit %h at edge %0d after the fab reset release, expected 0", c, core_credit[c],
                       cycles + 1));
      end
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("core %0d: in_ready still low %0d cycles after reset", c, cycles));
      end
    end
    if (cycles < lowest) begin
      fail($sformatf("core %0d: in_ready rose at edge %0d after the fab reset release, expected %0d to %0d", c,
                     cycles, lowest, limit));
    end
    if (core_in_valid[c] !== 1'b1) begin
      fail($sformatf("bench: core %0d had no beat waiting when in_ready rose", c));
    end
    #(drive_skew / 2.0);
    if (sb.core_accepted[c] != earlier + 1) begin
      fail($sformatf("core %0d: the beat waiting when in_ready rose was not taken", c));
    end
    $display("%0.3f ns: core %0d in_ready rose %0d cycles after reset release, first beat taken", $realtime, c,
             cycles);
  endtask

  // a gated port takes its first beat one edge later than an open one, at the second edge after in_valid
  task automatic check_wake_access(int c);
    int earlier;
    int edges;
    earlier = sb.core_accepted[c];
    wait (core_in_valid[c] === 1'b1);
    for (edges = 1; edges < 8; edges++) begin
      core_edge(c);
      #(drive_skew / 2.0);
      if (sb.core_accepted[c] != earlier) begin
        break;
      end
    end
    if (edges != 2) begin
      fail($sformatf("core %0d: first beat after idle taken at edge %0d after in_valid rose, expected edge 2", c,
                     edges));
    end
  endtask

  // beats already held in the egress FIFO leave at one per clk_core cycle once the reader is ready
  task automatic check_out_burst(int c, int count);
    int taken;
    taken = sb.out_taken[c];
    for (int edges = 0; sb.out_taken[c] == taken; edges++) begin
      core_tick(c);
      if (edges > 4) begin
        fail($sformatf("core %0d: no out beat within 4 cycles of out_ready rising", c));
      end
    end
    for (int k = 1; k < count; k++) begin
      core_tick(c);
      if (sb.out_taken[c] != taken + 1 + k) begin
        fail($sformatf("core %0d: stored out beat %0d of %0d was not offered in the next cycle", c, k + 1, count));
      end
    end
  endtask

  // a set returned to a core whose root gate has closed: in_ready shows the gate's enable flop while the ingress
  // FIFO is empty, and the out register behind the gate can load only at an edge after that flop has opened it
  task automatic check_out_wake(int c, int limit);
    bit ready_before;
    core_tick(c);
    if (core_in_ready[c] !== 1'b0 || core_out_valid[c] !== 1'b0) begin
      fail($sformatf("bench: core %0d root gate was open before its set was granted", c));
    end
    ready_before = 1'b0;
    for (int cycle = 0; core_out_valid[c] !== 1'b1; cycle++) begin
      ready_before = core_in_ready[c];
      core_tick(c);
      if (core_in_valid[c] !== 1'b0) begin
        fail($sformatf("bench: core %0d sent while its set was returned into a closed root gate", c));
      end
      if (cycle > limit) begin
        fail($sformatf("core %0d: no out beat within %0d cycles:%s", c, limit, sb.pending_text()));
      end
    end
    if (ready_before !== 1'b1) begin
      fail($sformatf("core %0d: out_valid rose at an edge before which in_ready was low, so the closed root gate %s",
                     c, "passed that edge"));
    end
  endtask

  task automatic check_first_link_access(int link, int limit);
    int earlier;
    int cycles;
    earlier = sb.link_accepted[link];
    cycles = 0;
    forever begin
      @(posedge clk_fab);
      if (link_in_ready[link] === 1'b1) begin
        break;
      end
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s_in_ready still low %0d cycles after reset", link_name(link), cycles));
      end
    end
    if (link_in_valid[link] !== 1'b1) begin
      fail($sformatf("bench: %s link had no beat waiting when in_ready rose", link_name(link)));
    end
    #(drive_skew * period_ns / 2.0);
    if (sb.link_accepted[link] != earlier + 1) begin
      fail($sformatf("%s link: the beat waiting when in_ready rose was not taken", link_name(link)));
    end
    $display("%0.3f ns: %s_in_ready rose %0d cycles after reset release, first beat taken", $realtime,
             link_name(link), cycles);
  endtask

  // returns once the packet is applied, its forwarded copy has left and west_in takes beats again
  task automatic send_packet(int hop, config_t next, bit west_rows_behind = 1'b0, int steps = 0);
    beat_t item;
    int taken;
    int applied;
    taken = sb.packets_taken;
    applied = sb.config_count;
    item.data = config_packet(hop, next, sb.random_word(0));
    item.tag = make_tag(3, KIND_CONFIG, 32'h5a5);
    item.gap = 0;
    item.credit = -1;
    sb.link_queue[WEST].push_back(item);
    if (west_rows_behind) begin
      for (int s = 0; s < steps; s++) begin
        for (int h = 0; h < next.halo; h++) begin
          sb.push_link_row(WEST, s % next.layers, 0, 0, next.row_length);
        end
      end
    end
    for (int cycle = 0; sb.packets_taken == taken; cycle++) begin
      fab_tick();
      if (cycle > 20000) begin
        fail($sformatf("packet hop %0d was never taken:%s", hop, sb.pending_text()));
      end
    end

    // into an empty link buffer, the beat right behind the packet is taken at the next edge
    if (west_rows_behind) begin
      fab_cycles(2);
      if (sb.awaiting_behind || sb.behind_time != sb.packet_time + period_ns) begin
        fail($sformatf("west_in: the beat behind a packet taken at %0.3f ns was %s, expected at the next edge",
                       sb.packet_time, sb.awaiting_behind ? "not taken" : $sformatf("taken at %0.3f ns",
                       sb.behind_time)));
      end
    end
    for (int cycle = 0; sb.config_count == applied || $realtime < sb.packet_time + 3.0 * period_ns ||
                        sb.link_expect_pending(EAST) > 0 || link_in_ready[WEST] !== 1'b1; cycle++) begin
      fab_tick();
      if (cycle > 20000) begin
        fail($sformatf("packet hop %0d was never applied:%s", hop, sb.pending_text()));
      end
    end
  endtask

  // cores start from the fourth clk_core cycle after the packet is seen applied
  task automatic packet_then_steps(int hop, config_t next, int steps, bit west_rows_behind = 1'b0);
    bit applied;
    int finished;
    applied = 1'b0;
    finished = 0;
    fork
      begin
        send_packet(hop, next, west_rows_behind, steps);
        applied = 1'b1;
        if (!west_rows_behind) begin
          sb.push_link_steps(WEST, steps, sb.common_layer());
        end
        sb.push_link_steps(EAST, steps, sb.common_layer());
        finished++;
      end
    join_none
    for (int c = 0; c < 8; c++) begin
      automatic int core = c;
      fork
        begin
          while (!applied) begin
            core_tick(core);
          end
          repeat (3) begin
            core_edge(core);
          end
          sb.push_core_steps(core, steps, sb.common_layer());
          finished++;
        end
      join_none
    end
    while (finished < 9) begin
      fab_tick();
    end
    drain($sformatf("traffic after packet hop %0d", hop));
  endtask

  // sustained load, then an idle window for power, then a wake burst. Every core sends a layer's rows as soon as
  // its credit changes and every reader takes each beat at once. A bank's figure is the slope of the start
  // times of its core's sets, fitted over the sets after the first skip, while the lag between neighbors builds
  // up, and divided by the 2H rows written and read per set. The slowest bank gives the figure.
  localparam real ROW_CYCLES_TARGET = 66.0;

  task automatic test_workload();
    int steps;
    int skip;
    int base [8];
    int seen [8];
    realtime started [8][$];
    realtime power_start;
    realtime power_end;
    real mean_index;
    real mean_time;
    real products;
    real squares;
    real per_row;
    real worst;
    int busiest;
    realtime idle_start;
    longint idle_transfers;
    bit done;
    steps = 128;
    skip = 32;
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
      seen[c] = sb.sets_started[c];
    end
    sb.push_steps(steps);

    // the power analysis rebuilds this window from the credit ports by the same grant counts
    done = 1'b0;
    power_start = 0.0;
    power_end = 0.0;
    for (int cycle = 0; !done; cycle++) begin
      fab_tick();
      if (power_start == 0.0 && grants_reached(base, 2, 1'b1)) begin
        power_start = $realtime;
      end
      if (power_start > 0.0 && power_end == 0.0 && grants_reached(base, 15, 1'b0)) begin
        power_end = $realtime;
        $display("power window: every core's second grant to the first core's fifteenth, over %0.0f cycles",
                 (power_end - power_start) / period_ns);
      end
      done = 1'b1;
      for (int c = 0; c < 8; c++) begin
        if (sb.sets_started[c] != seen[c]) begin
          started[c].push_back(sb.set_time[c]);
          seen[c] = sb.sets_started[c];
        end
        done &= started[c].size() >= steps;
      end
      if (cycle > 100 * steps * sb.cfg.row_length) begin
        fail($sformatf("workload: sets did not start:%s", sb.pending_text()));
      end
    end

    worst = 0.0;
    busiest = 0;
    for (int b = 0; b < 8; b++) begin
      mean_index = (skip + steps - 1) / 2.0;
      mean_time = 0.0;
      for (int s = skip; s < steps; s++) begin
        mean_time += started[b][s] / (steps - skip);
      end
      products = 0.0;
      squares = 0.0;
      for (int s = skip; s < steps; s++) begin
        products += (s - mean_index) * (started[b][s] - mean_time);
        squares += (s - mean_index) * (s - mean_index);
      end
      per_row = products / squares / period_ns / (2.0 * sb.cfg.halo);
      $display("bank %0d: sets %0d to %0d, %0.2f cycles per row", b, skip, steps - 1, per_row);
      if (per_row > worst) begin
        worst = per_row;
        busiest = b;
      end
    end
    $display("busiest bank %0d", busiest);
    $display("FIGURE bank_cycles_per_row %0.2f", worst);
    if (worst > ROW_CYCLES_TARGET) begin
      fail($sformatf("bank %0d: %0.2f clk_fab cycles per row in and out under sustained load, target %0.0f", busiest,
                     worst, ROW_CYCLES_TARGET));
    end
    drain("workload");

    // every gate closes within 20 cycles of the last transfer, and a closed root gate holds in_ready low
    fab_cycles(40);
    idle_start = $realtime;
    idle_transfers = sb.transfers;
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(posedge clk_fab);
      if (core_out_valid !== '0 || link_out_valid !== '0 || core_in_valid !== '0 || link_in_valid !== '0) begin
        fail("a port was active during the idle window");
      end
      if (core_in_ready !== '0) begin
        fail($sformatf("core in_ready %b during the idle window, so a root gate stayed open", core_in_ready));
      end
    end
    if (sb.transfers != idle_transfers) begin
      fail("a transfer happened during the idle window");
    end
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    wake_check = '1;
    sb.push_steps(2);
    while (wake_check !== '0) begin
      fab_tick();
    end
    drain("burst after idle");
  endtask

  // fab reset in mid-traffic, then every port's first access after in_ready rises
  task automatic test_fab_reset();
    int base [8];
    int open_rows;
    int open_sets;
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
    end
    sb.push_steps(6, 10);
    wait_grants(base, 2, 1'b0);
    fab_cycles(23);
    #(0.37 * period_ns);
    off_clock_edges();
    open_rows = 0;
    open_sets = 0;
    for (int p = 0; p < 10; p++) begin
      open_rows += sb.row_open[p];
    end
    for (int c = 0; c < 8; c++) begin
      open_sets += sb.set_open[c];
    end
    $display("%0.3f ns: rst_fab_n asserted with %0d rows and %0d sets part way through", $realtime, open_rows,
             open_sets);
    if (open_rows == 0) begin
      fail("bench: no row was in progress at the fab reset");
    end
    rst_fab_n = 1'b0;
    #15.0;
    sb.push_steps(3);
    #0.29;
    rst_fab_n = 1'b1;

    // in_ready rises at the 12th to 14th clk_core edge after the release
    check_fab_release();
    drain("traffic after fab reset");

    // the shortest pulses allowed, five clk_core cycles and a little more, at several phases of the clocks
    for (int pulse = 0; pulse < 6; pulse++) begin
      short_fab_reset(4.6 + 0.45 * (pulse % 3), 40 + 7 * pulse, pulse < 3);
    end
  endtask

  task automatic short_fab_reset(real width, int after, bit traffic);
    int base [8];
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
    end
    if (traffic) begin
      sb.push_steps(3, 10);
      wait_grants(base, 1, 1'b0);
    end
    fab_cycles(after);
    #(0.37 * period_ns);
    off_clock_edges();
    $display("%0.3f ns: rst_fab_n pulsed for %0.2f ns", $realtime, width);
    rst_fab_n = 1'b0;
    #(width);
    rst_fab_n = 1'b1;
    sb.push_steps(2);
    check_fab_release();
    drain($sformatf("traffic after a %0.2f ns fab reset", width));
  endtask

  // each core reset alone in the middle of a row while the rest of the cluster runs
  task automatic test_core_reset();
    int layer;
    int base [8];
    int beats;
    int earlier;
    sb.push_steps(1);
    drain("warm-up");
    for (int k = 0; k < 8; k++) begin
      layer = sb.common_layer();
      for (int c = 0; c < 8; c++) begin
        base[c] = sb.credit_count[c];
      end
      beats = 5 + 3 * k;

      // neighbors send one row now and the rest after the reset, so no set of core k is due meanwhile
      for (int c = 0; c < 8; c++) begin
        if (c == k) begin
          sb.push_core_row(k, layer, base[k]);
          sb.push_core_row(k, layer, -1, 150);
        end else if (c == k - 1 || c == k + 1) begin
          sb.push_core_row(c, layer, base[c]);
        end else begin
          for (int h = 0; h < sb.cfg.halo; h++) begin
            sb.push_core_row(c, layer, h == 0 ? base[c] : -1, 0, 20);
          end
        end
      end
      for (int h = 0; h < (k == 0 ? 1 : sb.cfg.halo); h++) begin
        sb.push_link_row(WEST, layer);
      end
      for (int h = 0; h < (k == 7 ? 1 : sb.cfg.halo); h++) begin
        sb.push_link_row(EAST, layer);
      end

      earlier = sb.core_accepted[k];
      while (sb.core_accepted[k] < earlier + sb.cfg.row_length + beats) begin
        core_tick(k);
      end
      #(0.23 + 0.05 * k);
      if (!sb.row_open[k]) begin
        fail($sformatf("bench: core %0d had no open row at its reset", k));
      end
      $display("%0.3f ns: rst_core%0d_n asserted after %0d beats of a row", $realtime, k, beats);
      rst_core_n[k] = 1'b0;
      #12.0;
      for (int h = 1; h < sb.cfg.halo; h++) begin
        sb.push_core_row(k, layer, -1);
      end
      #0.31;
      rst_core_n[k] = 1'b1;
      check_first_access(k, 60);

      for (int c = k - 1; c <= k + 1; c += 2) begin
        if (c >= 0 && c < 8) begin
          for (int h = 1; h < sb.cfg.halo; h++) begin
            sb.push_core_row(c, layer, -1);
          end
        end
      end
      if (k == 0) begin
        for (int h = 1; h < sb.cfg.halo; h++) begin
          sb.push_link_row(WEST, layer);
        end
      end
      if (k == 7) begin
        for (int h = 1; h < sb.cfg.halo; h++) begin
          sb.push_link_row(EAST, layer);
        end
      end
      drain($sformatf("core %0d reset", k));
    end

    for (int k = 0; k < 8; k += 7) begin
      reset_during_set(k, 0, 1'b0);
      reset_across_grant(k);
    end
    reset_during_set(3, 0, 1'b0);
    reset_across_grant(3);

    // a second reset that meets the release of the first flush
    for (int bounce = 2; bounce < 10; bounce++) begin
      reset_during_set(0, bounce, 1'b1);
    end
  endtask

  // core k reset while its set is returned, so the rest of the set is discarded; the reader either stalls
  // mostly or holds, and a bounce asserts the reset again that many cycles after the release
  task automatic reset_during_set(int k, int bounce, bit hold);
    int base;
    base = sb.credit_count[k];
    if (hold) begin
      sb.out_hold[k] = 1'b1;
    end else begin
      sb.out_stall_percent[k] = 95;
    end
    sb.push_steps(1);
    for (int cycle = 0; !(sb.credit_count[k] == base + 1 && sb.core_queue[k].size() == 0 && !sb.core_sending[k] &&
                          (hold || (sb.set_open[k] && sb.sets_started[k] == base + 1 && sb.set_beat[k] >= 10)));
         cycle++) begin
      fab_tick();
      if (cycle > 20000) begin
        fail($sformatf("core %0d set did not start:%s", k, sb.pending_text()));
      end
    end
    fab_cycles(100);
    if (!hold && !sb.set_open[k]) begin
      fail($sformatf("bench: core %0d set ended before its reset", k));
    end
    core_edge(k);
    #0.23;
    $display("%0.3f ns: rst_core%0d_n asserted at beat %0d of its set", $realtime, k, sb.set_beat[k]);
    rst_core_n[k] = 1'b0;
    #12.0;
    rst_core_n[k] = 1'b1;
    if (bounce > 0) begin
      repeat (bounce) begin
        core_edge(k);
      end
      #0.3;
      $display("%0.3f ns: rst_core%0d_n asserted again %0d cycles after its release", $realtime, k, bounce);
      rst_core_n[k] = 1'b0;
      #3.0;
      rst_core_n[k] = 1'b1;
    end
    sb.out_hold[k] = 1'b0;
    sb.out_stall_percent[k] = 0;
    drain($sformatf("core %0d reset during its set", k));
  endtask

  // core k held in reset while its next set is granted
  task automatic reset_across_grant(int k);
    int layer;
    bit others_busy;
    layer = sb.common_layer();
    core_edge(k);
    #0.41;
    rst_core_n[k] = 1'b0;
    $display("%0.3f ns: rst_core%0d_n asserted while its neighbors send", $realtime, k);
    for (int c = 0; c < 8; c++) begin
      if (c != k) begin
        for (int h = 0; h < sb.cfg.halo; h++) begin
          sb.push_core_row(c, layer, h == 0 ? sb.credit_count[c] : -1);
        end
      end
    end
    for (int h = 0; h < sb.cfg.halo; h++) begin
      sb.push_link_row(WEST, layer);
      sb.push_link_row(EAST, layer);
    end
    do begin
      fab_tick();
      others_busy = 1'b0;
      for (int c = 0; c < 8; c++) begin
        others_busy |= c != k && (sb.core_queue[c].size() > 0 || sb.core_sending[c]);
      end
      for (int l = 0; l < 2; l++) begin
        others_busy |= sb.link_queue[l].size() > 0 || sb.link_sending[l];
      end
    end while (others_busy);
    fab_cycles(400);
    rst_core_n[k] = 1'b1;
    for (int h = 0; h < sb.cfg.halo; h++) begin
      sb.push_core_row(k, layer, -1);
    end
    drain($sformatf("set granted during a core %0d reset", k));
  endtask

  // bound on the answer to the last link beat of a set: the beat lands within 4 clk_fab edges of the edge
  // that took it (closed bank gate included), the tracker takes 2 more to count the row and register the
  // grant, and the credit reaches the port through the core root gate's wake, a 2-flop synchronizer and the
  // output register, with up to one clk_core period of phase, so 6 clk_fab and 5 clk_core periods in all
  task automatic link_latency(int link, int tail = 1);
    int base [8];
    int target;
    beat_t last [$];
    int earlier;
    int credit_before;
    int started_before;
    realtime taken;
    realtime answered;
    real latency;
    real bound;
    bit others_done;
    target = link == WEST ? 0 : 7;
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
    end
    sb.push_steps(1);
    repeat (tail) begin
      last.push_front(sb.link_queue[link].pop_back());
    end

    // the other seven sets are returned, then every gate closes
    others_done = 1'b0;
    for (int cycle = 0; !others_done; cycle++) begin
      fab_tick();
      others_done = sb.agents_idle();
      for (int c = 0; c < 8; c++) begin
        if (c != target && (sb.sets_done[c] != base[c] + 1 || sb.credit_count[c] != base[c] + 1)) begin
          others_done = 1'b0;
        end
      end
      if (cycle > 20000) begin
        fail($sformatf("link latency setup did not finish:%s", sb.pending_text()));
      end
    end
    fab_cycles(60);
    if (sb.credit_count[target] != base[target] || sb.sets_started[target] != base[target]) begin
      fail($sformatf("core %0d was answered before the last link beat", target));
    end

    earlier = sb.link_accepted[link];
    credit_before = sb.credit_count[target];
    started_before = sb.sets_started[target];
    foreach (last[b]) begin
      sb.link_queue[link].push_back(last[b]);
    end
    while (sb.link_accepted[link] != earlier + tail) begin
      fab_tick();
    end
    taken = sb.link_accept_time[link];
    for (int cycle = 0; sb.credit_count[target] == credit_before && sb.sets_started[target] == started_before;
         cycle++) begin
      fab_tick();
      if (cycle > 200) begin
        fail($sformatf("core %0d: no credit and no beat 200 cycles after the last %s link beat", target,
                       link_name(link)));
      end
    end
    answered = 1.0e12;
    if (sb.credit_count[target] != credit_before) begin
      answered = sb.credit_time[target];
    end
    if (sb.sets_started[target] != started_before && sb.set_time[target] < answered) begin
      answered = sb.set_time[target];
    end
    latency = answered - taken;
    bound = 6.0 * period_ns + 5.0 * 0.909;
    $display("%s link: last beat taken at %0.3f ns, core %0d answered after %0.3f ns (bound %0.3f ns)",
             link_name(link), taken, target, latency, bound);
    if (latency > bound) begin
      fail($sformatf("core %0d answered %0.3f ns after the last %s link beat, bound %0.3f ns", target, latency,
                     link_name(link), bound));
    end
    drain($sformatf("%s link latency", link_name(link)));
  endtask

  // R rows fill the ring of one link side, then a further row waits at the head of the input buffer. The
  // buffer and the capture register take exactly three of its beats, none after in_ready falls, and the rows
  // into the empty ring pass at one beat per cycle, the link being alone on its bank
  task automatic link_buffer_full(int link);
    int layer;
    int earlier;
    int filled;
    int first;
    int stalled;
    int ready_low;
    realtime start;
    real rate_cycles;
    if (sb.cfg.layers != 2 || sb.cfg.ring != sb.cfg.halo) begin
      fail("bench: the full-ring case needs two layers and a ring of one set");
    end
    layer = sb.common_layer();
    earlier = sb.link_accepted[link];
    filled = sb.cfg.ring * sb.cfg.row_length;
    for (int r = 0; r <= sb.cfg.ring; r++) begin
      sb.push_link_row(link, layer);
    end
    while (sb.link_accepted[link] == earlier) begin
      fab_tick();
    end
    start = sb.link_accept_time[link];
    while (sb.link_accepted[link] < earlier + filled) begin
      fab_tick();
    end
    // a closed bank gate costs one write edge, and the registered ready turns it into two cycles without a beat
    rate_cycles = (sb.link_accept_time[link] - start) / period_ns;
    $display("%s link: %0d beats into an empty ring in %0.1f cycles", link_name(link), filled, rate_cycles);
    if (rate_cycles > filled + 1.0) begin
      fail($sformatf("%s link: %0d beats alone on the bank took %0.1f cycles from the first to the last, %s",
                     link_name(link), filled, rate_cycles, "more than one beat per cycle and a gate opening allow"));
    end

    stalled = 0;
    ready_low = 0;
    first = sb.link_accepted[link];
    for (int cycle = 0; stalled < 60; cycle++) begin
      fab_tick();
      if (link_in_ready[link] !== 1'b1) begin
        ready_low++;
      end else if (ready_low > 0) begin
        fail($sformatf("%s_in_ready rose again while the ring of its side was full", link_name(link)));
      end
      stalled = sb.link_accepted[link] == first ? stalled + 1 : 0;
      first = sb.link_accepted[link];
      if (cycle > 2000) begin
        fail($sformatf("%s link never stalled on a full ring", link_name(link)));
      end
    end
    if (sb.link_accepted[link] != earlier + filled + 3 || link_in_ready[link] !== 1'b0) begin
      fail($sformatf("%s link: %0d beats of the row behind a full ring were taken, in_ready %b, expected 3 and 0",
                     link_name(link), sb.link_accepted[link] - earlier - filled, link_in_ready[link]));
    end
    $display("%s link: 3 beats taken behind a full ring, in_ready low", link_name(link));

    // the ring frees once the layer's sets are read, and the waiting row is the first of the third step
    for (int c = 0; c < 8; c++) begin
      sb.push_core_steps(c, 3, layer);
    end
    sb.push_link_steps(1 - link, 3, layer);
    for (int h = 0; h < sb.cfg.halo; h++) begin
      sb.push_link_row(link, (layer + 1) % sb.cfg.layers);
    end
    for (int h = 1; h < sb.cfg.halo; h++) begin
      sb.push_link_row(link, layer);
    end
    drain($sformatf("%s link behind a full ring", link_name(link)));
  endtask

  task automatic test_link();
    link_latency(WEST);
    link_latency(EAST);
    link_latency(WEST, 32);
    link_latency(EAST, 32);
    link_buffer_full(WEST);
    link_buffer_full(EAST);

    // bursts into closed gates at every port
    fab_cycles(60);
    sb.push_steps(1);
    drain("burst into closed gates");
    fab_cycles(90);
    sb.push_steps(2);
    drain("second burst into closed gates");

    // the links alone after idle, then the cores
    fab_cycles(60);
    sb.push_link_steps(WEST, 1, sb.common_layer());
    sb.push_link_steps(EAST, 1, sb.common_layer());
    fab_cycles(120);
    for (int c = 0; c < 8; c++) begin
      sb.push_core_steps(c, 1, sb.common_layer());
    end
    drain("link rows ahead of the cores");
  endtask

  task automatic test_config();
    int base [8];
    sb.push_steps(2);
    drain("default traffic");

    // hop 0: applied here, not forwarded
    packet_then_steps(0, make_config(4, 1, 32, 1), 4);

    // hop 3: forwarded with hop 2, not applied
    packet_then_steps(3, make_config(1, 3, 8, 4), 4);

    // broadcast: applied and forwarded unchanged
    packet_then_steps(31, make_config(3, 2, 16, 2), 3);

    // split beyond 256 words, then a ring shallower than the halo: both rejected
    packet_then_steps(0, make_config(4, 2, 32, 2), 3);
    if (sb.reject_expected !== 1'b1) begin
      fail("bench: the oversized split was taken as valid");
    end
    packet_then_steps(31, make_config(1, 3, 4, 2), 3);

    // partial rows on both links end when a packet reaches the head of the west link
    sb.push_link_row(EAST, sb.common_layer());
    while (sb.link_queue[EAST].size() > 5) begin
      void'(sb.link_queue[EAST].pop_back());
    end
    while (sb.link_queue[EAST].size() > 0 || sb.link_sending[EAST]) begin
      fab_tick();
    end
    sb.push_link_row(WEST, sb.common_layer());
    while (sb.link_queue[WEST].size() > 7) begin
      void'(sb.link_queue[WEST].pop_back());
    end
    packet_then_steps(0, make_config(2, 2, 16, 2), 2);

    // west rows right behind the packet wait in the link buffer and are written under the new configuration
    packet_then_steps(0, make_config(2, 1, 32, 2), 2, 1'b1);

    // a packet behind pending traffic is held with west_in_ready low until the cluster is idle
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
    end
    sb.out_stall_percent[5] = 90;
    sb.push_steps(3);
    for (int cycle = 0; !(sb.sets_done[0] == base[0] + 3 && sb.link_queue[WEST].size() == 0 &&
                          !sb.link_sending[WEST]); cycle++) begin
      fab_tick();
      if (cycle > 20000) begin
        fail($sformatf("west traffic did not finish:%s", sb.pending_text()));
      end
    end
    fab_cycles(20);
    fork
      begin
        fab_cycles(200);
        sb.out_stall_percent[5] = 0;
      end
    join_none
    packet_then_steps(0, default_config(), 2);
    if (!sb.packet_met_traffic || !sb.packet_hold_check) begin
      fail("bench: the packet was not held behind traffic");
    end
    $display("packet behind traffic held %0.1f ns", sb.config_time - sb.packet_time);

    east_row_behind_packet();

    // one layer and one halo row, so each set ends on the layer that the next set reads
    packet_then_steps(0, make_config(1, 1, 8, 2), 1);
    set_end_one_side(10'h108);
    set_end_one_side(10'h044);
    set_end_one_side(10'h022);
    set_end_one_side(10'h011);
  endtask

  // an east row whose first beat is taken one edge after a packet is taken at west_in is written and returned.
  // The east link drops only rows written at the two edges after the packet was taken, and this first beat
  // passes the capture register and the input buffer, so it is written at the third edge at the earliest.
  task automatic east_row_behind_packet();
    beat_t item;
    int layer;
    int taken;
    int applied;
    int east_before;
    layer = sb.common_layer();
    sb.push_link_steps(WEST, 1, layer);
    while (sb.link_queue[WEST].size() > 0 || sb.link_sending[WEST]) begin
      fab_tick();
    end
    fab_cycles(10);

    taken = sb.packets_taken;
    applied = sb.config_count;
    item.data = config_packet(0, make_config(2, 2, 16, 2), sb.random_word(0));
    item.tag = make_tag(0, KIND_CONFIG, 32'h0a5);
    item.gap = 0;
    item.credit = -1;
    sb.link_queue[WEST].push_back(item);
    for (int cycle = 0; sb.packets_taken == taken; cycle++) begin
      fab_tick();
      if (cycle > 100) begin
        fail("bench: the packet behind the west rows was not taken");
      end
    end
    east_before = sb.link_accepted[EAST];
    sb.push_link_steps(EAST, 1, layer);
    for (int c = 0; c < 8; c++) begin
      sb.push_core_steps(c, 1, layer);
    end
    while (sb.link_accepted[EAST] == east_before) begin
      fab_tick();
    end
    if (sb.link_accept_time[EAST] != sb.packet_time + period_ns) begin
      fail($sformatf("bench: east row started %0.3f ns after the packet was taken, not one cycle",
                     sb.link_accept_time[EAST] - sb.packet_time));
    end
    $display("%0.3f ns: east row started one cycle after the packet was taken", sb.link_accept_time[EAST]);

    for (int cycle = 0; sb.config_count == applied || sb.link_expect_pending(EAST) > 0 ||
                        link_in_ready[WEST] !== 1'b1; cycle++) begin
      fab_tick();
      if (cycle > 20000) begin
        fail($sformatf("packet behind the east row was never applied:%s", sb.pending_text()));
      end
    end
    drain("east row behind a packet");
    sb.push_steps(2);
    drain("traffic after the packet behind the east row");
  endtask

  // readers hold while every core takes a grant, then only the sources in early (cores 0 to 7, west link 8,
  // east link 9) send their next row, so a bank with an early west source and a late east source ends its set
  // with one side ready and must not grant again until the east row arrives
  task automatic set_end_one_side(logic [9:0] early);
    int base [8];
    int layer;
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
      sb.out_hold[c] = 1'b1;
    end
    layer = sb.common_layer();
    sb.push_steps(1);
    wait_grants(base, 1, 1'b1);
    while (!sb.agents_idle()) begin
      fab_tick();
    end

    for (int c = 0; c < 8; c++) begin
      if (early[c]) begin
        sb.push_core_steps(c, 1, layer);
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (early[8 + l]) begin
        sb.push_link_steps(l, 1, layer);
      end
    end
    while (!sb.agents_idle()) begin
      fab_tick();
    end
    fab_cycles(100);

    for (int c = 0; c < 8; c++) begin
      sb.out_hold[c] = 1'b0;
    end
    for (int cycle = 0; cycle < 400; cycle++) begin
      fab_tick();
    end
    for (int c = 0; c < 8; c++) begin
      if (!early[c]) begin
        sb.push_core_steps(c, 1, layer);
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (!early[8 + l]) begin
        sb.push_link_steps(l, 1, layer);
      end
    end
    drain($sformatf("sets ending with one side early (%b)", early));
  endtask

  task automatic test_border();
    // west end, its link output never ready
    sb.link_hold[WEST] = 1'b1;
    packet_then_steps(0, make_config(2, 2, 32, 2, 1, 0), 2);

    // halo beats into the border link are dropped and reported
    sb.push_link_row(WEST, 0);
    while (sb.link_queue[WEST].size() > 3) begin
      void'(sb.link_queue[WEST].pop_back());
    end
    drain("halo beats into a border link");

    // east end
    sb.link_hold[WEST] = 1'b0;
    sb.link_hold[EAST] = 1'b1;
    packet_then_steps(0, make_config(2, 2, 32, 2, 0, 1), 2);

    // both ends, broadcast, which the east border keeps from being forwarded
    sb.link_hold[WEST] = 1'b1;
    packet_then_steps(31, make_config(2, 1, 16, 2, 1, 1), 2);

    // back to an inner cluster
    sb.link_hold[WEST] = 1'b0;
    sb.link_hold[EAST] = 1'b0;
    packet_then_steps(0, default_config(), 2);
  endtask

  task automatic test_tag_errors();
    int layer;
    int base;
    beat_t item;

    // halo beats at both links before any start beat
    for (int l = 0; l < 2; l++) begin
      item.data = beat_data(SOURCE_WEST + l, 0, 7, 0, 32'hbadf);
      item.tag = make_tag(0, KIND_HALO, 7);
      item.gap = 0;
      item.credit = -1;
      sb.link_queue[l].push_back(item);
      sb.link_queue[l].push_back(item);
    end
    fab_cycles(30);

    layer = sb.common_layer();
    for (int c = 0; c < 8; c++) begin
      base = sb.credit_count[c];
      for (int s = 0; s < 4; s++) begin
        for (int h = 0; h < sb.cfg.halo; h++) begin
          sb.push_core_row_with_errors(c, (layer + s) % sb.cfg.layers, h == 0 ? base + s : -1);
        end
      end
    end
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < 4; s++) begin
        for (int h = 0; h < sb.cfg.halo; h++) begin
          sb.push_link_row_with_errors(l, (layer + s) % sb.cfg.layers);
        end
      end
    end
    drain("rows with tag errors");

    // at each link, a beat whose row field differs from its row's in one bit, for every bit in turn. One step
    // at a time, so that no row waits for ring space and each error is reported soon after its beat.
    for (int base = 0; base < 12; base += sb.cfg.halo) begin
      sb.push_steps(1);
      for (int l = 0; l < 2; l++) begin
        beat_t rows [$];
        int flip;
        rows = sb.link_queue[l];
        sb.link_queue[l].delete();
        flip = base;
        foreach (rows[i]) begin
          sb.link_queue[l].push_back(rows[i]);
          if (i > 0 && rows[i - 1].tag[13:12] == KIND_START) begin
            item = rows[i];
            item.tag[flip % 12] = !item.tag[flip % 12];
            item.data = ~item.data;
            item.gap = 0;
            sb.link_queue[l].push_back(item);
            flip++;
          end
        end
      end
      drain($sformatf("link beats one row bit off, bits %0d to %0d", base, base + sb.cfg.halo - 1));
    end

    for (int p = 0; p < 10; p++) begin
      $display("%s: %0d in_error pulses", port_name(p), sb.errors_reported[p]);
      if (sb.errors_reported[p] == 0) begin
        fail($sformatf("bench: no tag error was sent at the %s", port_name(p)));
      end
    end
  endtask

  task automatic test_stalls();
    int slow;
    for (int c = 0; c < 8; c++) begin
      sb.out_stall_percent[c] = sb.random_below(0, 50);
    end
    slow = sb.random_below(0, 8);
    sb.out_stall_percent[slow] = 85;
    sb.out_stall_percent[(slow + 3) % 8] = 70;
    sb.link_stall_percent[WEST] = 20 + sb.random_below(0, 40);
    sb.link_stall_percent[EAST] = 20 + sb.random_below(0, 40);
    $display("reader stalls %0d %0d %0d %0d %0d %0d %0d %0d percent, links %0d %0d", sb.out_stall_percent[0],
             sb.out_stall_percent[1], sb.out_stall_percent[2], sb.out_stall_percent[3], sb.out_stall_percent[4],
             sb.out_stall_percent[5], sb.out_stall_percent[6], sb.out_stall_percent[7], sb.link_stall_percent[WEST],
             sb.link_stall_percent[EAST]);
    sb.push_steps(8, 30);
    drain("random stalls");

    // back-to-back rows into readers that mostly refuse, so rings and FIFOs fill
    for (int c = 0; c < 8; c++) begin
      sb.out_stall_percent[c] = 60 + sb.random_below(0, 30);
    end
    sb.push_steps(4);
    drain("full rings");

    // readers always ready and senders with long gaps, so FIFOs run empty
    for (int c = 0; c < 8; c++) begin
      sb.out_stall_percent[c] = 0;
    end
    sb.link_stall_percent[WEST] = 0;
    sb.link_stall_percent[EAST] = 0;
    sb.push_steps(2, 60);
    drain("empty FIFOs");
    for (int c = 0; c < 8; c++) begin
      $display("core %0d: in_valid held off for %0d cycles, out_valid waited for %0d cycles", c, sb.core_held[c],
               sb.out_held[c]);
    end
  endtask

  task automatic test_gates();
    int base [8];

    // every reader holds off until each gate that may close has closed, then reads alone
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
      sb.out_hold[c] = 1'b1;
    end
    sb.push_steps(1);
    wait_grants(base, 1, 1'b1);
    while (!sb.agents_idle()) begin
      fab_tick();
    end
    fab_cycles(200);
    for (int c = 0; c < 8; c++) begin
      sb.out_hold[c] = 1'b0;
      check_out_burst(c, 4);
      for (int cycle = 0; sb.sets_done[c] != base[c] + 1; cycle++) begin
        fab_tick();
        if (cycle > 5000) begin
          fail($sformatf("core %0d: its set did not drain once it read alone:%s", c, sb.pending_text()));
        end
      end
      fab_cycles(60);
    end
    drain("readers after the gates closed");

    // one reader taking a beat every 30 cycles
    sb.out_pulse_period[5] = 30;
    sb.push_steps(1);
    drain("slow reader");
    sb.out_pulse_period[5] = 0;

    // the last beat of each row alone after pauses around the time the gates close; when in_ready is still
    // high it is taken in its first cycle, so in_valid is a one-cycle pulse
    sb.push_steps(2);
    for (int c = 0; c < 8; c++) begin
      for (int row = 0; row < 2 * sb.cfg.halo; row++) begin
        sb.core_queue[c][(row + 1) * sb.cfg.row_length - 1].gap = 4 + 3 * c + 17 * row;
      end
      sb.short_valid[c] = 0;
    end
    for (int l = 0; l < 2; l++) begin
      for (int row = 0; row < 2 * sb.cfg.halo; row++) begin
        sb.link_queue[l][(row + 1) * sb.cfg.row_length - 1].gap = 10 + 17 * row;
      end
    end
    drain("last beats after a pause");
    for (int c = 0; c < 8; c++) begin
      $display("core %0d: %0d of %0d last beats taken in their first cycle", c, sb.short_valid[c], 2 * sb.cfg.halo);
    end

    // first beat of a row after a pause
    sb.push_steps(1, 0, 70);
    drain("first beats after a pause");

    sets_into_closed_gates();
    wake_latency();
    scan_capture();
  endtask

  // a beat into a partition whose fab gate has closed reaches its banks later than one into an open gate, by the
  // wake through the tracker's synchronizer. Core 1's last beat of a step completes core 0's set in both runs,
  // once after every gate has closed and once while core 1 leaves its own set unread, which keeps the gate open.
  // The wake costs three or four clk_fab cycles; the check asks for two, since the credit's synchronizer at core 0
  // can take up to a clk_core cycle of the difference.
  task automatic wake_latency();
    real closed_ns;
    real open_ns;
    last_beat_latency(1'b0, closed_ns);
    last_beat_latency(1'b1, open_ns);
    $display("core 1 last beat to core 0 credit: %0.3f ns after an idle period, %0.3f ns with the fab gate open",
             closed_ns, open_ns);
    if (closed_ns - open_ns < 2.0 * period_ns) begin
      fail($sformatf("core 1: a beat after an idle period reached bank 0 only %0.3f ns later than one into an open fab gate",
                     closed_ns - open_ns));
    end
  endtask

  // only core 0's grant counts, so the other cores' bases lie out of reach
  task automatic last_beat_latency(input bit hold_open, output real latency);
    int base [8];
    int last;
    for (int c = 0; c < 8; c++) begin
      base[c] = c == 0 ? sb.credit_count[0] : 1 << 20;
    end
    sb.out_hold[1] = hold_open;
    sb.push_steps(1);
    last = sb.cfg.halo * sb.cfg.row_length - 1;
    sb.core_queue[1][last].gap = 400;
    wait_grants(base, 1, 1'b0, 5000);
    latency = sb.credit_time[0] - sb.core_accept_time[1];
    sb.out_hold[1] = 1'b0;
    drain(hold_open ? "last beat into an open gate" : "last beat after an idle period");
  endtask

  // the even cores wait while the odd cores and both links send, so that each even core's set is returned into
  // its closed root gate, and then the other way round. Bank 7 gets core 6's rows in the second half.
  task automatic sets_into_closed_gates();
    int layer;
    int base [8];
    int finished;
    layer = sb.common_layer();
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
    end
    for (int half = 0; half < 2; half++) begin
      fab_cycles(60);
      finished = 0;
      for (int c = half; c < 8; c += 2) begin
        automatic int core = c;
        fork
          begin
            check_out_wake(core, 5000);
            finished++;
          end
        join_none
      end
      for (int c = 1 - half; c < 8; c += 2) begin
        sb.push_core_steps(c, 1, layer);
      end
      if (half == 0) begin
        sb.push_link_steps(WEST, 1, layer);
        sb.push_link_steps(EAST, 1, layer);
      end
      while (finished < 4) begin
        fab_tick();
      end
      for (int c = half; c < 8; c += 2) begin
        wait_for("set", c, base[c] + 1, 5000);
      end
      while (!sb.agents_idle()) begin
        fab_tick();
      end
    end
    drain("sets into closed root gates");
  endtask

  // scan_mode alone selects clk_scan at every clock mux, and the gates work as in functional mode. With clk_fab
  // and every clk_core held low, each core port must open at the first clk_scan edge, take a beat of the
  // reserved kind at the second and report it on in_error. Shift itself is left out, because in a stitched
  // netlist scan_en turns the flops into chains.
  task automatic scan_capture();
    logic [7:0] ready_seen [10];
    logic [7:0] error_seen [10];
    int pulses;
    clocks_stopped = 1'b1;
    #(4.0 * period_ns);
    scan_mode = 1'b1;
    scan_en = 1'b0;
    for (int c = 0; c < 8; c++) begin
      core_in_data[c] = beat_data(c, 0, 0, 0, 32'hbad5);
      core_in_tag[c] = make_tag(0, KIND_RESERVED, 0);
    end
    core_in_valid = '1;
    #5.0;
    ready_seen[0] = core_in_ready;
    error_seen[0] = core_in_error;

    // 100 MHz, sampled before each rising edge
    for (int edge_number = 1; edge_number < 10; edge_number++) begin
      clk_scan = 1'b1;
      #1.0;
      if (edge_number == 2) begin
        core_in_valid = '0;
      end
      #4.0;
      clk_scan = 1'b0;
      #5.0;
      ready_seen[edge_number] = core_in_ready;
      error_seen[edge_number] = core_in_error;
    end
    scan_mode = 1'b0;
    #1.0;
    clocks_stopped = 1'b0;

    for (int c = 0; c < 8; c++) begin
      if (ready_seen[0][c] !== 1'b0 || error_seen[0][c] !== 1'b0) begin
        fail($sformatf("core %0d: in_ready %b in_error %b with clk_scan selected and no clk_scan edge yet", c,
                       ready_seen[0][c], error_seen[0][c]));
      end
      if (ready_seen[1][c] !== 1'b1) begin
        fail($sformatf("core %0d: in_ready %b after the first clk_scan edge in scan mode, so the core side %s", c,
                       ready_seen[1][c], "is not clocked by clk_scan"));
      end
      pulses = 0;
      for (int e = 1; e < 10; e++) begin
        if (error_seen[e][c] === 1'b1) begin
          pulses++;
        end else if (error_seen[e][c] !== 1'b0) begin
          fail($sformatf("core %0d: in_error unknown after clk_scan edge %0d", c, e));
        end
      end
      if (pulses != 1) begin
        fail($sformatf("core %0d: %0d clk_scan cycles of in_error for one beat dropped in scan mode", c, pulses));
      end
    end
    $display("%0.3f ns: every core port took and dropped a beat on clk_scan edges alone", $realtime);
    fab_cycles(20);
    sb.push_steps(1);
    drain("traffic after scan capture");
  endtask

  // second review, case 5: both FIFO pointers of a partition rest away from zero with its gates closed when a
  // five-cycle core reset comes, so a reset that loaded either pointer would show phantom or lost beats
  task automatic test_reset_timing();
    packet_then_steps(0, make_config(2, 2, 31, 2), 1);
    for (int k = 0; k < 8; k++) begin
      core_reset_at_rest(k);
    end
    for (int p = 0; p < 7; p++) begin
      fab_reset_at_phase(p, 0.005 + 0.15 * p, 5.0 + 0.13 * p);
    end
  endtask

  // rst_fab_n asserts in mid-burst at a given delay after an edge of clk_core k, and the other cores see it at
  // their own phases. Each port keeps working for two edges, is quiet from the second, and after the release
  // takes its waiting beat at the edge after in_ready rises.
  task automatic fab_reset_at_phase(int k, real phase, real width);
    int earlier;
    int taken [8];
    sb.push_steps(2);
    earlier = sb.core_accepted[k];
    while (sb.core_accepted[k] < earlier + sb.cfg.halo * sb.cfg.row_length + 10 || sb.credit_count[k] == 0) begin
      core_tick(k);
    end
    for (int c = 0; c < 8; c++) begin
      taken[c] = sb.fab_reset_taken[c];
    end
    for (int tries = 0; ; tries++) begin
      core_edge(k);
      #(phase);
      if (core_in_valid[k] === 1'b1 && core_in_ready[k] === 1'b1) begin
        break;
      end
      if (tries > 200) begin
        fail($sformatf("bench: core %0d was never in mid-burst for the fab reset", k));
      end
    end
    off_clock_edges();
    $display("%0.3f ns: rst_fab_n asserted %0.3f ns after a clk_core%0d edge, for %0.2f ns", $realtime, phase, k,
             width);
    rst_fab_n = 1'b0;
    #(width - 1.0);
    sb.push_steps(2);
    #1.0;
    rst_fab_n = 1'b1;
    check_fab_release();
    $display("beats taken in the two edges after the assertion and discarded: %0d %0d %0d %0d %0d %0d %0d %0d",
             sb.fab_reset_taken[0] - taken[0], sb.fab_reset_taken[1] - taken[1], sb.fab_reset_taken[2] - taken[2],
             sb.fab_reset_taken[3] - taken[3], sb.fab_reset_taken[4] - taken[4], sb.fab_reset_taken[5] - taken[5],
             sb.fab_reset_taken[6] - taken[6], sb.fab_reset_taken[7] - taken[7]);
    drain($sformatf("fab reset %0.3f ns after a clk_core%0d edge", phase, k));
  endtask

  // rst_fab_n at 24 phases of a clk_core period while every reader stalls at random, so that each egress FIFO
  // holds beats and is being read when the fab side's pointers and grant counts return to 0. Core k is in
  // mid-burst, and its grant count of 2 to 4 has a code that differs from 0 in one or two bits.
  task automatic test_reset_gap();
    int taken;
    for (int p = 0; p < 24; p++) begin
      fab_reset_in_set(p % 8, 2 + p % 3, 0.02 + 0.909 * (p * 7 % 24) / 24.0);
    end
    taken = 0;
    for (int c = 0; c < 8; c++) begin
      taken += sb.gap_taken[c];
    end
    $display("beats taken in the reset gaps: %0d", taken);
  endtask

  task automatic fab_reset_in_set(int k, int steps, real phase);
    int taken [8];
    for (int c = 0; c < 8; c++) begin
      sb.out_stall_percent[c] = 50;
      taken[c] = sb.gap_taken[c];
    end
    sb.push_steps(steps + 1);
    for (int cycle = 0; !(sb.credit_count[k] >= steps && sb.set_open[k] && sb.set_beat[k] >= 8); cycle++) begin
      fab_tick();
      if (cycle > 20000) begin
        fail($sformatf("bench: core %0d set %0d did not start:%s", k, steps, sb.pending_text()));
      end
    end
    for (int tries = 0; ; tries++) begin
      core_edge(k);
      #(phase);
      if (core_in_valid[k] === 1'b1 && core_in_ready[k] === 1'b1) begin
        break;
      end
      if (tries > 200) begin
        fail($sformatf("bench: core %0d was never in mid-burst for the fab reset", k));
      end
    end

    off_clock_edges();
    $display("%0.3f ns: rst_fab_n asserted %0.3f ns after a clk_core%0d edge at beat %0d of set %0d, %s",
             $realtime, phase, k, sb.set_beat[k], sb.sets_started[k],
             $sformatf("credits %h %h %h %h %h %h %h %h", core_credit[0], core_credit[1], core_credit[2],
                       core_credit[3], core_credit[4], core_credit[5], core_credit[6], core_credit[7]));
    rst_fab_n = 1'b0;
    #4.2;
    sb.push_steps(2);
    for (int c = 0; c < 8; c++) begin
      sb.out_stall_percent[c] = 0;
    end
    #1.0;
    rst_fab_n = 1'b1;
    check_fab_release();
    $display("beats taken between the assertion and the core side's reset: %0d %0d %0d %0d %0d %0d %0d %0d",
             sb.gap_taken[0] - taken[0], sb.gap_taken[1] - taken[1], sb.gap_taken[2] - taken[2],
             sb.gap_taken[3] - taken[3], sb.gap_taken[4] - taken[4], sb.gap_taken[5] - taken[5],
             sb.gap_taken[6] - taken[6], sb.gap_taken[7] - taken[7]);
    drain($sformatf("fab reset %0.3f ns after a clk_core%0d edge in set %0d", phase, k, steps));
  endtask

  task automatic core_reset_at_rest(int k);
    int base [8];
    int layer;
    int ingress_count;
    int egress_count;
    logic [7:0] other_ready;
    logic [7:0] other_valid;
    logic [3:0] other_credit [8];
    int cycles;
    int earlier;
    for (int extra = 0; extra < 3; extra++) begin
      ingress_count = sb.ingress_written[k] % (2 * hxu_pkg::FIFO_DEPTH);
      egress_count = sb.egress_written[k] % (2 * hxu_pkg::FIFO_DEPTH);
      if (ingress_count != 0 && egress_count != 0) begin
        break;
      end
      sb.push_steps(1);
      drain("a step that moves the pointers off zero");
    end
    if (ingress_count == 0 || egress_count == 0) begin
      fail($sformatf("bench: core %0d FIFO pointers rest at %0d and %0d, not away from zero", k, ingress_count,
                     egress_count));
    end
    layer = sb.common_layer();
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
    end

    // every gate closes within 20 clk_fab cycles of idle, and a closed root gate holds in_ready low
    fab_cycles(60);
    core_tick(k);
    if (core_in_ready[k] !== 1'b0 || core_out_valid[k] !== 1'b0) begin
      fail($sformatf("core %0d: in_ready %b out_valid %b after 110 idle cycles, expected a closed root gate", k,
                     core_in_ready[k], core_out_valid[k]));
    end
    other_ready = core_in_ready;
    other_valid = core_out_valid;
    for (int c = 0; c < 8; c++) begin
      other_credit[c] = core_credit[c];
    end

    core_edge(k);
    #0.23;
    $display("%0.3f ns: rst_core%0d_n asserted for five cycles with pointers at %0d (ingress) and %0d (egress)",
             $realtime, k, ingress_count, egress_count);
    rst_core_n[k] = 1'b0;
    repeat (2) begin
      core_edge(k);
    end
    sb.push_core_row(k, layer, -1);
    sb.core_queue[k][1].gap = 30;
    repeat (3) begin
      core_edge(k);
    end
    #0.23;
    rst_core_n[k] = 1'b1;

    // the beat waiting at the release is the first of a new row, then the row stops for 30 cycles
    earlier = sb.core_accepted[k];
    cycles = 0;
    while (core_in_ready[k] !== 1'b1) begin
      core_edge(k);
      cycles++;
      if (cycles > 60) begin
        fail($sformatf("core %0d: in_ready still low %0d cycles after a reset at rest", k, cycles));
      end
    end
    if (core_credit[k] !== gray(base[k])) begin
      fail($sformatf("core %0d: credit %h when in_ready rose after a reset at rest, expected %h", k, core_credit[k],
                     gray(base[k])));
    end
    #(drive_skew / 2.0);
    if (core_in_valid[k] !== 1'b1 || sb.core_accepted[k] != earlier + 1) begin
      fail($sformatf("core %0d: the beat waiting when in_ready rose was not taken at that edge", k));
    end
    $display("%0.3f ns: core %0d in_ready rose at edge %0d after the release, first beat taken", $realtime, k,
             cycles);
    for (int c = 0; c < 8; c++) begin
      if (c != k && (core_in_ready[c] !== other_ready[c] || core_out_valid[c] !== other_valid[c] ||
                     core_credit[c] !== other_credit[c])) begin
        fail($sformatf("core %0d: port changed during the reset of core %0d at rest", c, k));
      end
    end

    // the rest of the layer from every source, then one grant each
    sb.push_core_row(k, layer, -1);
    for (int c = 0; c < 8; c++) begin
      if (c != k) begin
        sb.push_core_steps(c, 1, layer);
      end
    end
    sb.push_link_steps(WEST, 1, layer);
    sb.push_link_steps(EAST, 1, layer);
    drain($sformatf("core %0d reset at rest", k));
    for (int c = 0; c < 8; c++) begin
      if (sb.credit_count[c] != base[c] + 1 || sb.sets_done[c] != base[c] + 1) begin
        fail($sformatf("core %0d: %0d grants and %0d sets after the reset of core %0d at rest, expected %0d", c,
                       sb.credit_count[c] - base[c], sb.sets_done[c] - base[c], k, 1));
      end
    end
  endtask

  // cases from the counterexamples of the protocol models, in the order of their list, with the core reset
  // after a complete row last
  task automatic test_protocol();
    protocol_first_beat_after_release();
    protocol_grant_during_reset();
    protocol_packet_during_traffic();
    protocol_slot_freed_while_read();
    protocol_grant_on_last_beat();
    protocol_read_wrap();
    protocol_border_ends();
    protocol_row_length_change();
    protocol_reader_only();
    protocol_burst_into_closed_gates();
    protocol_link_latency();
    protocol_three_requesters();
    protocol_reset_after_row();
  endtask

  task automatic protocol_case(int number, string text);
    $display("%0.3f ns: protocol case %0d, %s", $realtime, number, text);
  endtask

  function automatic int core_count(string kind, int c);
    case (kind)
      "set": return sb.sets_done[c];
      "grant": return sb.credit_count[c];
      default: return sb.core_accepted[c];
    endcase
  endfunction

  // waits until core c has reached target sets returned, grants or beats sent
  task automatic wait_for(string kind, int c, int target, int limit);
    for (int cycle = 0; core_count(kind, c) < target; cycle++) begin
      fab_tick();
      if (cycle > limit) begin
        fail($sformatf("core %0d: %s %0d did not come within %0d cycles:%s", c, kind, target, limit,
                       sb.pending_text()));
      end
    end
  endtask

  task automatic reset_core(int c, real width);
    core_edge(c);
    #0.23;
    $display("%0.3f ns: rst_core%0d_n asserted", $realtime, c);
    rst_core_n[c] = 1'b0;
    #(width);
    rst_core_n[c] = 1'b1;
  endtask

  // one layer, one halo row and a ring of one row, so a first beat waits in a bank whose reader holds, and
  // rows longer than the ingress FIFO, so that the reset always cuts the row
  task automatic protocol_first_beat_after_release();
    int base [8];
    int earlier;
    protocol_case(2, "first beat after the release");
    packet_then_steps(0, make_config(1, 1, 32, 1), 1);

    // the cut row has reached bank 0 only, because bank 2 still holds core 1's last row
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
    end
    sb.out_hold[2] = 1'b1;
    sb.push_steps(1);
    wait_for("set", 0, base[0] + 1, 20000);
    wait_for("grant", 1, base[1] + 1, 20000);
    while (!sb.agents_idle()) begin
      fab_tick();
    end
    earlier = sb.core_accepted[1];
    sb.push_core_row(1, 0, -1);
    wait_for("beat", 1, earlier + 4, 2000);
    fab_cycles(20);
    reset_core(1, 12.0);
    sb.push_core_row(1, 0, -1);
    check_first_access(1, 60);
    sb.out_hold[2] = 1'b0;
    for (int c = 0; c < 8; c++) begin
      if (c != 1) begin
        sb.push_core_steps(c, 1, 0);
      end
    end
    sb.push_link_steps(WEST, 1, 0);
    sb.push_link_steps(EAST, 1, 0);
    drain("cut row in bank 0 only");

    // the cut row is in neither bank, and both hold an unread row of core 1
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
    end
    sb.out_hold[0] = 1'b1;
    sb.out_hold[2] = 1'b1;
    sb.push_steps(1);
    wait_for("grant", 1, base[1] + 1, 20000);
    while (!sb.agents_idle()) begin
      fab_tick();
    end
    earlier = sb.core_accepted[1];
    sb.push_core_row(1, 0, -1);
    wait_for("beat", 1, earlier + 3, 2000);
    fab_cycles(20);
    reset_core(1, 12.0);
    sb.push_core_row(1, 0, -1);
    check_first_access(1, 60);
    sb.out_hold[0] = 1'b0;
    sb.out_hold[2] = 1'b0;
    for (int c = 0; c < 8; c++) begin
      if (c != 1) begin
        sb.push_core_steps(c, 1, 0);
      end
    end
    sb.push_link_steps(WEST, 1, 0);
    sb.push_link_steps(EAST, 1, 0);
    drain("cut row in neither bank");

    // cut rows of 4 to 7 beats, which the ingress FIFO holds whole
    cut_row_waiting(0, 4);
    cut_row_waiting(0, 7);
    cut_row_waiting(3, 5);
    cut_row_waiting(6, 6);
    packet_then_steps(0, default_config(), 1);
  endtask

  // core k sends only the first beats of a row, and they stay in its ingress FIFO because bank k+1 still holds
  // core k's last row for a reader that holds. The reset drops them, so in_ready rises without that reader.
  task automatic cut_row_waiting(int k, int beats);
    int base [8];
    int earlier;
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
    end
    sb.out_hold[k + 1] = 1'b1;
    sb.push_steps(1);
    wait_for("grant", k + 1, base[k + 1] + 1, 20000);
    while (!sb.agents_idle()) begin
      fab_tick();
    end
    earlier = sb.core_accepted[k];
    sb.push_core_row(k, 0, -1);
    while (sb.core_queue[k].size() > beats) begin
      void'(sb.core_queue[k].pop_back());
    end
    wait_for("beat", k, earlier + beats, 2000);
    fab_cycles(20);
    if (sb.credit_count[k + 1] != base[k + 1] + 1 || sb.sets_done[k + 1] != base[k + 1] || !sb.row_open[k]) begin
      fail($sformatf("bench: core %0d row not cut while bank %0d holds its last row", k, k + 1));
    end
    reset_core(k, 12.0);
    sb.push_core_row(k, 0, -1);
    check_first_access(k, 60);
    sb.out_hold[k + 1] = 1'b0;
    for (int c = 0; c < 8; c++) begin
      if (c != k) begin
        sb.push_core_steps(c, 1, 0);
      end
    end
    sb.push_link_steps(WEST, 1, 0);
    sb.push_link_steps(EAST, 1, 0);
    drain($sformatf("cut row of %0d beats in core %0d, bank %0d full", beats, k, k + 1));
  endtask

  // core 1 reset in mid-row while bank 1 reads a set for it, then held in reset in mid-row while cores 0
  // and 2 complete its next set
  task automatic protocol_grant_during_reset();
    int base;
    int layer;
    int earlier;
    protocol_case(3, "grant during a core reset");
    layer = sb.common_layer();
    base = sb.credit_count[1];
    sb.out_stall_percent[1] = 95;
    sb.push_steps(1);
    wait_for("grant", 1, base + 1, 20000);
    for (int cycle = 0; !(sb.set_open[1] && sb.set_beat[1] >= 4 && sb.agents_idle()); cycle++) begin
      fab_tick();
      if (cycle > 20000) begin
        fail($sformatf("core 1 set did not start:%s", sb.pending_text()));
      end
    end
    earlier = sb.core_accepted[1];
    sb.push_core_steps(1, 1, (layer + 1) % sb.cfg.layers);
    wait_for("beat", 1, earlier + sb.cfg.row_length / 2, 2000);
    if (!sb.set_open[1]) begin
      fail("bench: core 1 had no set open at its reset");
    end
    reset_core(1, 12.0);
    sb.out_stall_percent[1] = 0;
    sb.push_core_steps(1, 1, (layer + 1) % sb.cfg.layers);
    check_first_access(1, 60);
    core_tick(1);
    if (sb.credit_count[1] != base + 1) begin
      fail($sformatf("core 1: credit shows %0d grants after the reset, expected %0d with the set read during it",
                     sb.credit_count[1], base + 1));
    end
    for (int c = 0; c < 8; c++) begin
      if (c != 1) begin
        sb.push_core_steps(c, 1, (layer + 1) % sb.cfg.layers);
      end
    end
    sb.push_link_steps(WEST, 1, (layer + 1) % sb.cfg.layers);
    sb.push_link_steps(EAST, 1, (layer + 1) % sb.cfg.layers);
    drain("reset while a set is read");

    layer = sb.common_layer();
    base = sb.credit_count[1];
    earlier = sb.core_accepted[1];
    sb.push_core_steps(1, 1, layer);
    wait_for("beat", 1, earlier + sb.cfg.row_length / 2, 2000);
    core_edge(1);
    #0.23;
    rst_core_n[1] = 1'b0;
    $display("%0.3f ns: rst_core1_n asserted in mid-row", $realtime);
    for (int c = 0; c < 8; c++) begin
      if (c != 1) begin
        sb.push_core_steps(c, 1, layer);
      end
    end
    sb.push_link_steps(WEST, 1, layer);
    sb.push_link_steps(EAST, 1, layer);
    while (sb.core_queue[0].size() > 0 || sb.core_sending[0] || sb.core_queue[2].size() > 0 || sb.core_sending[2]) begin
      fab_tick();
    end
    fab_cycles(300);
    rst_core_n[1] = 1'b1;
    sb.push_core_steps(1, 1, layer);
    check_first_access(1, 60);
    core_tick(1);
    if (sb.credit_count[1] != base + 1) begin
      fail($sformatf("core 1: credit shows %0d grants after the reset, expected %0d with the grant made during it",
                     sb.credit_count[1], base + 1));
    end
    drain("grant during a core reset");
  endtask

  // the packet waits with west_in_ready low behind traffic and changes the row length
  task automatic protocol_packet_during_traffic();
    int base [8];
    protocol_case(4, "packet during traffic");
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
    end
    sb.out_stall_percent[5] = 90;
    sb.push_steps(3);
    for (int cycle = 0; !(sb.sets_done[0] == base[0] + 3 && sb.link_queue[WEST].size() == 0 &&
                          !sb.link_sending[WEST]); cycle++) begin
      fab_tick();
      if (cycle > 20000) begin
        fail($sformatf("west traffic did not finish:%s", sb.pending_text()));
      end
    end
    fab_cycles(20);
    fork
      begin
        fab_cycles(200);
        sb.out_stall_percent[5] = 0;
      end
    join_none
    packet_then_steps(0, make_config(2, 2, 16, 2), 2);
    if (!sb.packet_met_traffic || !sb.packet_hold_check) begin
      fail("bench: the packet was not held behind traffic");
    end
    packet_then_steps(0, default_config(), 1);
  endtask

  // the neighbours of core 3 send the next two passes of a layer while its set is read slowly
  task automatic protocol_slot_freed_while_read();
    int base [8];
    protocol_case(5, "slot freed while a set is read");
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
    end
    sb.out_hold[3] = 1'b1;
    sb.push_steps(5);
    wait_for("grant", 3, base[3] + 1, 20000);
    fab_cycles(1500);
    sb.out_hold[3] = 1'b0;
    sb.out_pulse_period[3] = 4;
    drain("slot freed while a set is read");
    sb.out_pulse_period[3] = 0;
  endtask

  // the last beat of the last row of a side comes 200 cycles late, and the credit check of the scoreboard
  // fails if cores 0 or 1 are granted before it
  task automatic protocol_grant_on_last_beat();
    int last;
    int earlier_core;
    int earlier_link;
    protocol_case(6, "grant on the last beat");
    earlier_core = sb.core_accepted[2];
    earlier_link = sb.link_accepted[WEST];
    sb.push_steps(1);
    last = sb.cfg.halo * sb.cfg.row_length - 1;
    sb.core_queue[2][last].gap = 200;
    sb.link_queue[WEST][last].gap = 200;
    while (sb.core_accepted[2] < earlier_core + last + 1 || sb.link_accepted[WEST] < earlier_link + last + 1) begin
      fab_tick();
    end
    drain("grant on the last beat");
  endtask

  task automatic protocol_read_wrap();
    protocol_case(7, "read pointer wrap");
    sb.push_steps(2 * sb.cfg.layers * sb.cfg.ring + 2);
    drain("more sets than ring rows");
  endtask

  task automatic protocol_border_ends();
    protocol_case(8, "border ends");
    sb.link_hold[WEST] = 1'b1;
    packet_then_steps(0, make_config(2, 2, 32, 2, 1, 0), 2);
    sb.link_hold[WEST] = 1'b0;
    sb.link_hold[EAST] = 1'b1;
    packet_then_steps(0, make_config(2, 2, 32, 2, 0, 1), 2);
    sb.link_hold[EAST] = 1'b0;
    packet_then_steps(0, default_config(), 1);
  endtask

  task automatic protocol_row_length_change();
    protocol_case(9, "row length change");
    packet_then_steps(0, make_config(2, 2, 16, 2), 2);
    packet_then_steps(0, make_config(2, 2, 8, 4), 2);
    packet_then_steps(0, default_config(), 2);
  endtask

  // core 0 only reads, and its set is granted after every gate has closed
  task automatic protocol_reader_only();
    int base;
    int layer;
    protocol_case(10, "reader only");
    fab_cycles(100);
    layer = sb.common_layer();
    base = sb.sets_done[0];
    sb.push_link_steps(WEST, 1, layer);
    sb.push_core_steps(1, 1, layer);
    wait_for("set", 0, base + 1, 5000);
    for (int c = 0; c < 8; c++) begin
      if (c != 1) begin
        sb.push_core_steps(c, 1, layer);
      end
    end
    sb.push_link_steps(EAST, 1, layer);
    drain("reader only");
  endtask

  // partition 1 and the west link each send a first beat, pause until the gates have closed, then burst
  task automatic protocol_burst_into_closed_gates();
    int layer;
    protocol_case(11, "burst into closed gates");
    fab_cycles(100);
    layer = sb.common_layer();
    sb.push_link_steps(WEST, 1, layer);
    sb.push_core_steps(1, 1, layer);
    sb.link_queue[WEST][1].gap = 60;
    sb.core_queue[1][1].gap = 60;
    sb.link_queue[WEST][sb.cfg.row_length].gap = 60;
    sb.core_queue[1][sb.cfg.row_length].gap = 60;
    fab_cycles(300);
    for (int c = 0; c < 8; c++) begin
      if (c != 1) begin
        sb.push_core_steps(c, 1, layer);
      end
    end
    sb.push_link_steps(EAST, 1, layer);
    drain("burst into closed gates");
  endtask

  task automatic protocol_link_latency();
    protocol_case(12, "link latency");
    link_latency(WEST, 1);
    link_latency(WEST, 8);
    link_latency(EAST, 8);
  endtask

  // bank 0 sees the west link, core 1 and the read for core 0 together; the link input buffer empties
  // only through bank writes, so a link that streams is taken at most two cycles in three
  task automatic protocol_three_requesters();
    int base [8];
    int layer;
    int taken [$];
    int start_link;
    int start_out;
    int start_core;
    int window;
    protocol_case(13, "three requesters at once");
    layer = sb.common_layer();
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
    end
    sb.out_hold[0] = 1'b1;
    sb.push_steps(1);
    wait_grants(base, 1, 1'b1);
    while (!sb.agents_idle()) begin
      fab_tick();
    end
    fab_cycles(20);
    sb.push_link_steps(WEST, 1, (layer + 1) % sb.cfg.layers);
    sb.push_core_steps(1, 1, (layer + 1) % sb.cfg.layers);
    sb.out_hold[0] = 1'b0;
    while (link_in_valid[WEST] !== 1'b1) begin
      fab_tick();
    end
    start_link = sb.link_accepted[WEST];
    start_out = sb.out_taken[0];
    start_core = sb.core_accepted[1];
    for (int cycle = 0; cycle < 60; cycle++) begin
      fab_tick();
      taken.push_back(sb.link_accepted[WEST]);
    end
    for (int cycle = 30; cycle < 60; cycle++) begin
      window = taken[cycle] - taken[cycle - 30];
      if (window > 22) begin
        fail($sformatf("west link took %0d beats in 30 cycles, more than two in three and its buffer", window));
      end
    end
    if (sb.out_taken[0] == start_out || sb.core_accepted[1] == start_core) begin
      fail($sformatf("bank 0: in 60 cycles core 0 took %0d beats and core 1 sent %0d beats beside the link",
                     sb.out_taken[0] - start_out, sb.core_accepted[1] - start_core));
    end
    $display("%0.3f ns: in 60 cycles the west link sent %0d beats, core 1 %0d, core 0 took %0d", $realtime,
             sb.link_accepted[WEST] - start_link, sb.core_accepted[1] - start_core, sb.out_taken[0] - start_out);
    for (int c = 0; c < 8; c++) begin
      if (c != 1) begin
        sb.push_core_steps(c, 1, (layer + 1) % sb.cfg.layers);
      end
    end
    sb.push_link_steps(EAST, 1, (layer + 1) % sb.cfg.layers);
    drain("three requesters at once");
  endtask

  // core 1 is reset while the last beats of a complete row are still in its ingress FIFO, so banks 0 and 2
  // must still count that row
  task automatic protocol_reset_after_row();
    int base [8];
    int layer;
    int next;
    int earlier;
    realtime reset_time;
    protocol_case(1, "reset after a complete row");

    // cores 0 and 2 leave a set unread, which they read later while core 1 streams
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
    end
    layer = (sb.common_layer() + 1) % sb.cfg.layers;
    next = (layer + 1) % sb.cfg.layers;
    sb.out_hold[0] = 1'b1;
    sb.out_hold[2] = 1'b1;
    sb.push_steps(1);
    wait_grants(base, 1, 1'b1);
    while (!sb.agents_idle()) begin
      fab_tick();
    end

    // every other source sends the next layer, so core 1's credit changes before it sends its own rows
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
      if (c != 1) begin
        sb.push_core_steps(c, 1, layer);
      end
    end
    sb.push_link_steps(WEST, 1, layer);
    sb.push_link_steps(EAST, 1, layer);
    for (int c = 1; c < 8; c++) begin
      if (c != 2) begin
        wait_for("grant", c, base[c] + 1, 20000);
      end
    end
    while (!sb.agents_idle()) begin
      fab_tick();
    end

    // core 1 streams both layers without a gap, and from its second row on banks 0 and 2 also serve the west
    // link, core 3 and the reads of cores 0 and 2
    earlier = sb.core_accepted[1];
    for (int h = 0; h < 2 * sb.cfg.halo; h++) begin
      sb.push_core_row(1, h < sb.cfg.halo ? layer : next, -1);
    end
    wait_for("beat", 1, earlier + sb.cfg.row_length, 4000);
    sb.out_hold[0] = 1'b0;
    sb.out_hold[2] = 1'b0;
    sb.push_link_steps(WEST, 1, next);
    sb.push_core_steps(3, 1, next);
    wait_for("beat", 1, earlier + sb.cfg.halo * sb.cfg.row_length + 3, 4000);
    reset_core(1, 12.0);
    reset_time = $realtime;

    // core 1 resends the row that the reset cut, and the rest of its layer
    for (int h = 0; h < sb.cfg.halo; h++) begin
      sb.push_core_row(1, next, -1);
    end
    for (int cycle = 0; sb.credit_count[0] == base[0] || sb.credit_count[2] == base[2]; cycle++) begin
      fab_tick();
      if (cycle > 5000) begin
        for (int c = 0; c < 4; c += 2) begin
          if (sb.credit_count[c] == base[c]) begin
            fail($sformatf("core %0d: credit %h 5 us after rst_core1_n at %0.3f ns, expected %h: bank %0d lost %s",
                           c, gray(base[c]), reset_time - 12.0, gray(base[c] + 1), c,
                           $sformatf("core 1's layer %0d row, taken whole at core1_in before the reset", layer)));
          end
        end
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (c != 1 && c != 3) begin
        sb.push_core_steps(c, 1, next);
      end
    end
    sb.push_link_steps(EAST, 1, next);
    drain("reset after a complete row");
  endtask

  // bound on the rise of in_ready after a core reset, in clk_core edges after the release. The interface gives
  // no figure for a core reset alone, so it is built from the fab reset's: in_ready rises by the 14th edge after
  // the release of rst_fab_n, the fab side's own release included. A core reset adds the core side's release
  // (2 edges) and a round trip for the fab side's acknowledge, raised once the fab side has seen the request
  // through its synchronizer (3 clk_fab cycles, 4 edges) and seen back through the core side's (3 edges), so
  // 14 + 2 + 4 + 3 = 23 edges.
  localparam int IDLE_RISE_EDGES = 23;

  task automatic test_idle_reset();
    int cores [4] = '{0, 2, 4, 7};
    sb.push_steps(1);
    drain("warm-up");
    foreach (cores[i]) begin
      idle_reset(cores[i], 0);
      idle_reset(cores[i], 1);
    end
  endtask

  // core k has sent every row and holds no beat; with grants 1 the other sources complete its next set while
  // it is held in reset, so the set is discarded and must be counted at the first rise of in_ready
  task automatic idle_reset(int k, int grants);
    int layer;
    int base;
    int edges;
    logic [3:0] shown;
    layer = sb.common_layer();
    base = sb.credit_count[k];
    sb.strict_base[k] = 1'b1;
    fab_cycles(60);
    if (!sb.agents_idle() || core_in_valid[k] !== 1'b0 || sb.set_open[k]) begin
      fail($sformatf("bench: core %0d was not idle before its reset", k));
    end

    core_edge(k);
    #0.23;
    $display("%0.3f ns: rst_core%0d_n asserted with nothing to send, %0d grants to come during the reset",
             $realtime, k, grants);
    rst_core_n[k] = 1'b0;
    if (grants > 0) begin
      for (int c = 0; c < 8; c++) begin
        if (c != k) begin
          sb.push_core_steps(c, 1, layer);
        end
      end
      sb.push_link_steps(WEST, 1, layer);
      sb.push_link_steps(EAST, 1, layer);
      while (!sb.agents_idle()) begin
        fab_tick();
      end
      fab_cycles(100);
    end else begin
      repeat (6) begin
        core_edge(k);
      end
      #0.23;
    end
    rst_core_n[k] = 1'b1;

    edges = 0;
    forever begin
      core_edge(k);
      edges++;
      if (core_in_ready[k] === 1'b1) begin
        break;
      end
      if (core_in_valid[k] !== 1'b0) begin
        fail($sformatf("bench: core %0d presented a beat before in_ready rose", k));
      end
      if (edges >= IDLE_RISE_EDGES) begin
        fail($sformatf("core %0d: in_ready still low %0d clk_core edges after the release of a reset with %s",
                       k, edges, "nothing to send, so the core cannot take its credit base"));
      end
    end
    shown = core_credit[k];
    if (shown !== gray(base + grants)) begin
      fail($sformatf("core %0d: credit %h where in_ready first rose after the reset, expected %h: the base must %s",
                     k, shown, gray(base + grants), $sformatf("count exactly the %0d sets discarded", grants)));
    end
    $display("%0.3f ns: core %0d in_ready rose at edge %0d after the release, credit %h", $realtime, k, edges, shown);

    // the discarded set's neighbors still wait for core k's rows, then the next set is delivered
    if (grants > 0) begin
      sb.push_core_steps(k, 1, layer);
      drain($sformatf("rows of core %0d after its reset", k));
    end
    sb.push_steps(1);
    drain($sformatf("set after the reset of idle core %0d", k));
    if (sb.sets_done[k] != base + grants + 1) begin
      fail($sformatf("core %0d: %0d sets after its idle reset, expected %0d", k, sb.sets_done[k] - base,
                     grants + 1));
    end
  endtask

  // core k is reset while a completed row waits in its ingress FIFO for ring space in bank k+1, held back by
  // core k+2; once core k+2 sends, the row drains and core k+1 completes core k's next set as the flush ends.
  // Before that, a fab reset that core k outlasts in its own reset, released as its neighbors finish its set.
  task automatic test_flush_end();
    real periods [5] = '{0.909, 1.3, 1.8, 2.4, 3.0};
    foreach (periods[p]) begin
      for (int early = 0; early < 60; early += 6) begin
        flush_end_fab(3, periods[p], 0.29 * (early / 6 % 3), early);
      end
    end
    set_core_clock(3, 0.909, 0.0);

    // a completed row fills the ingress FIFO but one entry, so the row behind it starts in the partition
    packet_then_steps(0, make_config(1, 2, hxu_pkg::FIFO_DEPTH - 1, 2), 1);
    foreach (periods[p]) begin
      for (int k = 2; k < 4; k++) begin
        for (int gap = 0; gap < 10; gap++) begin
          flush_end_core(k, periods[p], 0.37 * (k - 2) * periods[p], gap);
        end
      end
    end
    set_core_clock(2, 0.909, 0.0);
    set_core_clock(3, 0.909, 0.0);
  endtask

  task automatic push_step_after(int c, int layer, int credit);
    for (int h = 0; h < sb.cfg.halo; h++) begin
      sb.push_core_row(c, layer, h == 0 ? credit : -1);
    end
  endtask

  task automatic flush_end_core(int k, real period, real shift, int gap);
    int layer;
    int held;
    int base [8];
    int earlier;
    int length;
    length = sb.cfg.row_length;
    held = k + 2;
    layer = sb.common_layer();
    for (int c = 0; c < 8; c++) begin
      base[c] = sb.credit_count[c];
    end
    set_core_clock(k, period, shift);
    sb.strict_base[k] = 1'b1;

    // every source but core k+2 sends a step, and cores k-1 and k send the next one as their credit allows
    earlier = sb.core_accepted[k];
    for (int c = 0; c < 8; c++) begin
      if (c != held) begin
        sb.push_core_steps(c, c == k || c == k - 1 ? 2 : 1, layer);
      end
    end
    sb.push_link_steps(WEST, 1, layer);
    sb.push_link_steps(EAST, 1, layer);
    for (int cycle = 0; !(sb.core_accepted[k] >= earlier + 3 * length && sb.sets_done[k] == base[k] + 1 &&
                          sb.core_queue[k - 1].size() == 0 && !sb.core_sending[k - 1]); cycle++) begin
      fab_tick();
      if (cycle > 5000) begin
        fail($sformatf("bench: core %0d did not fill its ingress FIFO behind bank %0d:%s", k, k + 1,
                       sb.pending_text()));
      end
    end
    fab_cycles(30);
    if (core_in_valid[k] !== 1'b1 || sb.core_accepted[k] >= earlier + 4 * length) begin
      fail($sformatf("bench: core %0d had no row waiting behind its completed row", k));
    end

    core_edge(k);
    #(0.23 * period);
    $display("%0.3f ns: rst_core%0d_n asserted, clk_core %0.3f ns, core %0d sends %0d cycles after its credit",
             $realtime, k, period, k + 1, gap);
    rst_core_n[k] = 1'b0;
    #(5.0 * period + 0.3);
    sb.push_core_row(k, layer, -1);
    rst_core_n[k] = 1'b1;

    sb.push_core_steps(held, 1, layer);
    push_step_after(held, layer, base[held] + 1);
    fork
      begin
        while (sb.credit_count[k + 1] == base[k + 1]) begin
          core_tick(k + 1);
        end
        repeat (gap) begin
          core_edge(k + 1);
        end
        sb.push_core_steps(k + 1, 1, layer);
      end
    join_none
    for (int c = 0; c < 8; c++) begin
      if (c < k - 1 || c > held) begin
        push_step_after(c, layer, base[c] + 1);
      end
    end
    sb.push_link_steps(WEST, 1, layer);
    sb.push_link_steps(EAST, 1, layer);
    check_base(k, $sformatf("core %0d reset at clk_core %0.3f ns, core %0d %0d cycles late", k, period, k + 1,
                            gap));
  endtask

  task automatic flush_end_fab(int k, real period, real shift, int early);
    int earlier [8];
    int length;
    set_core_clock(k, period, shift);
    sb.strict_base[k] = 1'b1;
    core_edge(k);
    #(0.23 * period);
    off_clock_edges();
    $display("%0.3f ns: rst_fab_n and rst_core%0d_n asserted, clk_core %0.3f ns, core released %0d beats early",
             $realtime, k, period, early);
    rst_fab_n = 1'b0;
    rst_core_n[k] = 1'b0;
    #(5.0 * period + 1.0);
    rst_fab_n = 1'b1;

    length = sb.cfg.row_length;
    for (int c = 0; c < 8; c++) begin
      earlier[c] = sb.core_accepted[c];
      if (c != k) begin
        sb.push_core_steps(c, 1, 0);
      end
    end
    sb.push_link_steps(WEST, 1, 0);
    sb.push_link_steps(EAST, 1, 0);
    for (int cycle = 0; sb.core_accepted[k - 1] < earlier[k - 1] + sb.cfg.halo * length - early ||
                        sb.core_accepted[k + 1] < earlier[k + 1] + sb.cfg.halo * length - early; cycle++) begin
      fab_tick();
      if (cycle > 2000) begin
        fail($sformatf("bench: cores %0d and %0d did not send after the fab reset:%s", k - 1, k + 1,
                       sb.pending_text()));
      end
    end
    sb.push_core_steps(k, 1, 0);
    rst_core_n[k] = 1'b1;
    check_base(k, $sformatf("fab reset with core %0d at clk_core %0.3f ns released %0d beats early", k, period,
                            early));
  endtask

  // the credit where in_ready first rises is the base; every set in it must stay discarded, which the
  // scoreboard checks on each delivered beat, and every set counted after it must arrive
  task automatic check_base(int k, string trial);
    realtime released;
    released = $realtime;
    for (int cycle = 0; sb.credit_resync[k]; cycle++) begin
      fab_tick();
      if (cycle > 3000) begin
        fail($sformatf("%s: core %0d in_ready did not rise within 3 us of the release:%s", trial, k,
                       sb.pending_text()));
      end
    end
    $display("%0.3f ns: core %0d base %0d taken %0.1f ns after the release", $realtime, k, sb.base_count[k],
             sb.base_time[k] - released);
    for (int cycle = 0; !sb.drained(); cycle++) begin
      fab_tick();
      if (sb.credit_count[k] > sb.sets_started[k] && !sb.set_open[k] && $realtime - sb.credit_time[k] > 500.0) begin
        fail($sformatf("%s: core %0d set %0d, granted after the base of %0d, never arrived, so it was %s", trial, k,
                       sb.credit_count[k], sb.base_count[k], "discarded and the base missed it"));
      end
      if (cycle > 20000) begin
        fail($sformatf("%s: the cluster stopped:%s", trial, sb.pending_text()));
      end
    end
    drain(trial);
  endtask

  // rows of one link streamed back to back into a ring with free slots, at one beat per clk_fab cycle across
  // row boundaries; the first beats may lose two cycles to a closed bank gate
  task automatic check_link_stream(int link, int beats, int length);
    longint edge_of [$];
    int counted;
    counted = sb.link_accepted[link];
    for (int cycle = 0; edge_of.size() < beats; cycle++) begin
      fab_tick();
      if (sb.link_accepted[link] != counted) begin
        edge_of.push_back(fab_cycle_count);
        counted = sb.link_accepted[link];
      end
      if (cycle > 20 * beats + 100) begin
        fail($sformatf("%s link: %0d of %0d beats taken", link_name(link), edge_of.size(), beats));
      end
    end
    if (edge_of.size() > 4 && edge_of[4] - edge_of[0] > 6) begin
      fail($sformatf("%s_in: the first 5 beats of %0d-beat rows spread over %0d edges, more than the 7 that a %s",
                     link_name(link), length, edge_of[4] - edge_of[0] + 1, "closed bank gate allows"));
    end
    for (int b = 5; b < beats; b++) begin
      if (edge_of[b] != edge_of[b - 1] + 1) begin
        fail($sformatf("%s_in: beat %0d of row %0d (%0d-beat rows, ring free) taken %0d edges after the previous %s",
                       link_name(link), b % length, b / length, length, edge_of[b] - edge_of[b - 1],
                       "beat, expected the next edge"));
      end
    end
    $display("%0.3f ns: %s_in took %0d beats of %0d-beat rows in %0d edges", $realtime, link_name(link), beats,
             length, edge_of[beats - 1] - edge_of[0] + 1);
  endtask

  task automatic test_link_stream();
    int lengths [6] = '{1, 2, 3, 4, 8, 16};
    foreach (lengths[i]) begin
      send_packet(0, make_config(1, 1, lengths[i], 8));
      fab_cycles(20);
      link_patterns(lengths[i]);
    end
    packet_then_steps(0, default_config(), 1);
  endtask

  // each pattern fills the ring of both links' sides, then the cores send the other sides and take the sets
  task automatic link_patterns(int length);
    int ring;
    ring = sb.cfg.ring;
    for (int pattern = 0; pattern < 4; pattern++) begin
      fab_cycles(60);
      // back to back, single beats, bursts of rows, and into closed bank gates
      for (int link = 0; link < 2; link++) begin
        for (int r = 0; r < ring; r++) begin
          case (pattern)
            0: sb.push_link_row(link, 0);
            1: sb.push_link_row(link, 0, 2, 100);
            2: sb.push_link_row(link, 0, r % 3 == 0 ? 40 : 0);
            default: begin
              sb.push_link_row(link, 0, 40);
              if (length > 2) begin
                sb.link_queue[link][sb.link_queue[link].size() - length / 2].gap = 40;
              end
            end
          endcase
        end
      end
      if (pattern == 0) begin
        fork
          check_link_stream(WEST, ring * length, length);
          check_link_stream(EAST, ring * length, length);
        join
      end
      for (int c = 0; c < 8; c++) begin
        sb.push_core_steps(c, ring, 0);
      end
      drain($sformatf("link pattern %0d of %0d-beat rows", pattern, length));
    end
  endtask

  // run control
  initial begin
    string test;
    int seed;
    real timeout_ns;
    seed = 1;
    timeout_ns = 400000.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_ns=%f", timeout_ns));
    sb.period_ns = period_ns;
    sb.random_seed(seed);
    sb.fab_reset_scoreboard();
    $display("test %s seed %0d clk_fab %0.3f ns", test, seed, period_ns);
    fork
      begin
        #(timeout_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns:%s", timeout_ns, sb.pending_text()));
      end
    join_none

    // resets fall before the first clock edge, so that four-state runs and assertions start in reset
    #0.001;
    rst_fab_n = 1'b0;
    rst_core_n = '0;
    #2.2;
    checks_on = 1'b1;
    #18.3;
    rst_fab_n = 1'b1;
    for (int c = 0; c < 8; c++) begin
      #0.17;
      rst_core_n[c] = 1'b1;
    end
    fab_cycles(40);

    case (test)
      "workload": test_workload();
      // the reset gap runs inside fab_reset, since sign-off takes at most twelve runs
      "fab_reset": begin
        test_reset_gap();
        test_fab_reset();
      end
      "core_reset": begin
        test_core_reset();
        test_idle_reset();
      end
      "link": begin
        test_link();
        test_link_stream();
      end
      "config": test_config();
      "border": test_border();
      "tag_errors": test_tag_errors();
      "stalls": test_stalls();
      "gates": test_gates();
      "protocol": test_protocol();
      "reset_timing": begin
        test_reset_timing();
        test_flush_end();
      end
      "idle_reset": test_idle_reset();
      "reset_gap": test_reset_gap();
      "flush_end": test_flush_end();
      "link_stream": test_link_stream();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("FIGURE cycles %0d", fab_cycle_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
