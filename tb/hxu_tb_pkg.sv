`timescale 1ns/1ps

package hxu_tb_pkg;

  localparam int WEST = 0;
  localparam int EAST = 1;

  localparam int KIND_HALO = 0;
  localparam int KIND_CONFIG = 1;
  localparam int KIND_START = 2;
  localparam int KIND_RESERVED = 3;

  // sources 0 to 7 are the cores
  localparam int SOURCE_WEST = 8;
  localparam int SOURCE_EAST = 9;

  // an odd stride, so that consecutive rows of one source toggle every bit of the row field
  localparam int ROW_STRIDE = 677;

  // set by the late synchronizer model, which stands in for rtl/hxu_sync.sv in make bench-late
  int sync_late_percent = 0;

  typedef struct {
    int layers;
    int halo;
    int row_length;
    int ring;
    bit west_border;
    bit east_border;
  } config_t;

  typedef struct {
    logic [255:0] data;
    logic [15:0] tag;
    int gap;
    int credit;
  } beat_t;

  typedef struct {
    logic [255:0] data [32];
    int length;
    bit zero;
  } row_t;

  typedef struct {
    logic [255:0] data;
    logic [15:0] tag;
    bit optional;
  } link_beat_t;

  typedef struct {
    logic [255:0] data;
    logic [15:0] tag;
  } out_beat_t;

  function automatic config_t make_config(int layers, int halo, int row_length, int ring,
                                          bit west_border = 0, bit east_border = 0);
    config_t cfg;
    cfg.layers = layers;
    cfg.halo = halo;
    cfg.row_length = row_length;
    cfg.ring = ring;
    cfg.west_border = west_border;
    cfg.east_border = east_border;
    return cfg;
  endfunction

  function automatic config_t default_config();
    return make_config(2, 2, 32, 2);
  endfunction

  function automatic bit config_valid(config_t cfg);
    return cfg.layers * 2 * cfg.ring * cfg.row_length <= 256 && cfg.ring >= cfg.halo;
  endfunction

  function automatic string config_text(config_t cfg);
    return $sformatf("NL %0d H %0d L %0d R %0d west border %0d east border %0d",
                     cfg.layers, cfg.halo, cfg.row_length, cfg.ring, cfg.west_border, cfg.east_border);
  endfunction

  // bits above 18 carry the filler, which the block must ignore and forward as it came
  function automatic logic [255:0] config_packet(int hop, config_t cfg, logic [255:0] filler);
    logic [255:0] packet;
    packet = filler;
    packet[4:0] = hop[4:0];
    packet[6:5] = 2'(cfg.layers - 1);
    packet[8:7] = 2'(cfg.halo - 1);
    packet[13:9] = 5'(cfg.row_length - 1);
    packet[16:14] = 3'(cfg.ring - 1);
    packet[17] = cfg.west_border;
    packet[18] = cfg.east_border;
    return packet;
  endfunction

  function automatic config_t decode_packet(logic [255:0] packet);
    config_t cfg;
    cfg.layers = int'(packet[6:5]) + 1;
    cfg.halo = int'(packet[8:7]) + 1;
    cfg.row_length = int'(packet[13:9]) + 1;
    cfg.ring = int'(packet[16:14]) + 1;
    cfg.west_border = packet[17];
    cfg.east_border = packet[18];
    return cfg;
  endfunction

  function automatic logic [15:0] make_tag(int layer, int kind, int row);
    return {layer[1:0], kind[1:0], row[11:0]};
  endfunction

  function automatic logic [3:0] gray(int count);
    logic [3:0] binary;
    binary = count[3:0];
    return binary ^ (binary >> 1);
  endfunction

  function automatic int gray_count(logic [3:0] code);
    logic [3:0] binary;
    binary[3] = code[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ code[i];
    end
    return int'(binary);
  endfunction

  // the low word reads in hex as c5, serial, source, layer, row and beat, and is inverted on every other
  // beat so that each of its fixed bits is also carried at the other value
  function automatic logic [255:0] beat_data(int source, int layer, int row, int beat, int serial);
    logic [63:0] key;
    logic [255:0] data;
    key = '0;
    key[63:56] = 8'hc5;
    key[55:40] = serial[15:0];
    key[35:32] = source[3:0];
    key[25:24] = layer[1:0];
    key[19:8] = row[11:0];
    key[4:0] = beat[4:0];
    data[63:0] = (beat[0] ^ serial[0]) ? ~key : key;
    data[127:64] = key * 64'h9e37_79b9_7f4a_7c15;
    data[191:128] = ~key ^ 64'h0f1e_2d3c_4b5a_6978;
    data[255:192] = {key[31:0], key[63:32]} + 64'h3243_f6a8_885a_308d;
    return data;
  endfunction

  function automatic string data_text(logic [255:0] data);
    logic [63:0] key;
    if (data === '0) begin
      return "zero";
    end
    key = data[63:56] == 8'hc5 ? data[63:0] : ~data[63:0];
    if (data !== beat_data(int'(key[35:32]), int'(key[25:24]), int'(key[19:8]), int'(key[4:0]),
                           int'(key[55:40]))) begin
      return $sformatf("unknown pattern %h", data[63:0]);
    end
    return $sformatf("source %0d layer %0d row %0d beat %0d serial %0d", key[35:32], key[25:24], key[19:8],
                     key[4:0], key[55:40]);
  endfunction

  function automatic string tag_text(logic [15:0] tag);
    return $sformatf("{layer %0d kind %0d row %0d}", tag[15:14], tag[13:12], tag[11:0]);
  endfunction

  // failure
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic string link_name(int link);
    return link == WEST ? "west" : "east";
  endfunction

  function automatic string port_name(int port);
    return port < 8 ? $sformatf("core %0d", port) : $sformatf("%s link", link_name(port - 8));
  endfunction

  class scoreboard;

    real period_ns;

    // random streams: 0 for the test, 1 to 8 for core readers, 9 and 10 for link readers
    int unsigned random_state [16];

    // scoreboard state
    config_t cfg;
    bit reject_expected;
    realtime reject_settle;
    int config_count;
    realtime config_time;
    bit packet_pending;
    logic [255:0] packet_data;
    logic [15:0] packet_tag;
    realtime packet_time;
    int packets_taken;
    bit packet_met_traffic;
    bit packet_hold_check;
    bit awaiting_behind;
    realtime forward_time;
    realtime behind_time;
    link_beat_t west_behind [$];

    row_t bank_queue [64][$];

    // ports are cores 0 to 7, west link 8 and east link 9; arrays indexed by port are sized to a power of
    // two, because Verilator 5.046 drops queue pushes made through a bounds-checked index
    bit row_open [16];
    logic [15:0] row_tag [16];
    row_t row_beats [16];
    int row_number [16];
    int serial;

    bit set_open [8];
    int set_layer [8];
    int set_beat [8];
    row_t set_rows [8][$];
    int next_layer [8];
    int sets_started [8];
    int sets_done [8];
    realtime set_time [8];
    int credit_count [8];
    realtime credit_time [8];
    bit credit_resync [8];
    int resync_cycles [8];
    logic [3:0] last_credit [8];
    int last_count [8];
    bit strict_base [8];
    int base_count [8];
    realtime base_time [8];
    logic [255:0] discarded_beats [8][$];

    // between rst_fab_n and the core side's entry into it
    out_beat_t gap_beats [8][$];
    bit gap_grant_due [8];
    bit gap_credit_zero [8];
    int gap_taken [8];

    link_beat_t link_expect [2][$];
    realtime error_due [16][$];
    int errors_reported [16];

    longint bank_in [8];
    longint bank_out [8];
    longint transfers;
    realtime last_progress;

    // stimulus queues and reader controls
    beat_t core_queue [8][$];
    bit core_sending [8];
    int core_accepted [8];
    realtime core_accept_time [8];
    int core_valid_cycles [8];
    int short_valid [8];
    int core_held [8];
    int out_held [8];
    int out_taken [8];
    int ingress_written [8];
    int fab_reset_taken [8];
    int egress_written [8];
    bit out_hold [8];
    int out_stall_percent [8];
    int out_stall_left [8];
    int out_pulse_period [8];
    int out_pulse_count [8];

    beat_t link_queue [2][$];
    bit link_sending [2];
    int link_accepted [2];
    realtime link_accept_time [2];
    bit link_hold [2];
    int link_stall_percent [2];
    int link_stall_left [2];

    function void random_seed(int seed);
      for (int s = 0; s < 11; s++) begin
        random_state[s] = 32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (s + 1);
        if (random_state[s] == 0) begin
          random_state[s] = 1;
        end
      end
    endfunction

    function int unsigned random_next(int stream);
      int unsigned x;
      x = random_state[stream];
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
      random_state[stream] = x;
      return x;
    endfunction

    function int random_below(int stream, int limit);
      return int'(random_next(stream) % limit);
    endfunction

    function bit random_chance(int stream, int percent);
      return random_below(stream, 100) < percent;
    endfunction

    function logic [255:0] random_word(int stream);
      logic [255:0] word;
      for (int w = 0; w < 8; w++) begin
        word[w * 32 +: 32] = random_next(stream);
      end
      return word;
    endfunction

    function int queue_index(int bank, int layer, int side);
      return (bank * 4 + layer) * 2 + side;
    endfunction

    function bit is_border(int bank, int side);
      return (bank == 0 && side == WEST && cfg.west_border) || (bank == 7 && side == EAST && cfg.east_border);
    endfunction

    function bit link_border(int link);
      return link == WEST ? cfg.west_border : cfg.east_border;
    endfunction

    function void note_transfer();
      transfers++;
      last_progress = $realtime;
    endfunction

    // halo sets that the rows already sent can form, beyond the one being returned
    function int sets_available(int c);
      int used [8];
      int count;
      int layer;
      bit ready;
      for (int i = 0; i < 8; i++) begin
        used[i] = 0;
      end
      count = 0;
      layer = next_layer[c];
      for (int k = 0; k < 16; k++) begin
        ready = 1'b1;
        for (int side = 0; side < 2; side++) begin
          if (!is_border(c, side) &&
              bank_queue[queue_index(c, layer, side)].size() < used[layer * 2 + side] + cfg.halo) begin
            ready = 1'b0;
          end
        end
        if (!ready) begin
          break;
        end
        used[layer * 2] += cfg.halo;
        used[layer * 2 + 1] += cfg.halo;
        count++;
        layer = (layer + 1) % cfg.layers;
      end
      return count;
    endfunction

    function bit cluster_idle();
      for (int i = 0; i < 64; i++) begin
        if (bank_queue[i].size() > 0) begin
          return 1'b0;
        end
      end
      for (int p = 0; p < 10; p++) begin
        if (row_open[p]) begin
          return 1'b0;
        end
      end
      for (int c = 0; c < 8; c++) begin
        if (set_open[c]) begin
          return 1'b0;
        end
      end
      return link_expect[WEST].size() == 0 && link_expect[EAST].size() == 0;
    endfunction

    function void commit_row(int source, row_t row, int layer);
      if (source == SOURCE_WEST) begin
        bank_queue[queue_index(0, layer, WEST)].push_back(row);
      end else if (source == SOURCE_EAST) begin
        bank_queue[queue_index(7, layer, EAST)].push_back(row);
      end else begin
        if (source > 0) begin
          bank_queue[queue_index(source - 1, layer, EAST)].push_back(row);
        end
        if (source < 7) begin
          bank_queue[queue_index(source + 1, layer, WEST)].push_back(row);
        end
      end
    endfunction

    // beats of an unfinished row of core 0 or 7 may or may not have left on the link
    function void mark_optional(int link, int count);
      int size;
      size = link_expect[link].size();
      for (int i = size - count; i < size; i++) begin
        if (i >= 0) begin
          link_expect[link][i].optional = 1'b1;
        end
      end
    endfunction

    // beat taken at a core port
    function void core_accept(int c, logic [255:0] data, logic [15:0] tag);
      int layer;
      int kind;
      link_beat_t out_beat;
      note_transfer();
      core_accept_time[c] = $realtime;
      layer = int'(tag[15:14]);
      kind = int'(tag[13:12]);
      if (kind != KIND_HALO || layer >= cfg.layers || (row_open[c] && tag !== row_tag[c])) begin
        error_due[c].push_back($realtime);
        return;
      end
      if (!row_open[c]) begin
        row_open[c] = 1'b1;
        row_tag[c] = tag;
        row_beats[c].length = 0;
        row_beats[c].zero = 1'b0;
      end
      ingress_written[c]++;
      out_beat.data = data;
      out_beat.tag = row_beats[c].length == 0 ? make_tag(layer, KIND_START, int'(tag[11:0])) : tag;
      out_beat.optional = 1'b0;
      row_beats[c].data[row_beats[c].length] = data;
      row_beats[c].length++;
      if (c > 0) begin
        bank_in[c - 1]++;
      end
      if (c < 7) begin
        bank_in[c + 1]++;
      end
      if (c == 0 && !cfg.west_border) begin
        link_expect[WEST].push_back(out_beat);
      end
      if (c == 7 && !cfg.east_border) begin
        link_expect[EAST].push_back(out_beat);
      end
      if (row_beats[c].length == cfg.row_length) begin
        commit_row(c, row_beats[c], layer);
        row_open[c] = 1'b0;
      end
    endfunction

    // a packet taken at west_in waits at the head of the link buffer and ends a partial row on either link
    function void packet_accept(logic [255:0] data, logic [15:0] tag);
      bit west_clear;
      west_clear = !row_open[SOURCE_WEST];
      for (int layer = 0; layer < 4; layer++) begin
        if (bank_queue[queue_index(0, layer, WEST)].size() > 0) begin
          west_clear = 1'b0;
        end
      end
      for (int l = 0; l < 2; l++) begin
        if (row_open[SOURCE_WEST + l]) begin
          row_open[SOURCE_WEST + l] = 1'b0;
          error_due[SOURCE_WEST + l].push_back($realtime);
        end
      end
      packet_pending = 1'b1;
      packet_data = data;
      packet_tag = tag;
      packet_time = $realtime;
      packets_taken++;
      awaiting_behind = 1'b1;
      packet_met_traffic = !cluster_idle();
      packet_hold_check = west_clear && packet_met_traffic;
      if (packet_met_traffic) begin
        $display("%0.3f ns: packet hop %0d taken and held behind traffic", $realtime, data[4:0]);
      end else begin
        $display("%0.3f ns: packet hop %0d taken with the cluster idle", $realtime, data[4:0]);
      end
    endfunction

    // the packet is applied once the cluster is idle, then the beat that waited behind it goes on
    function void packet_apply();
      int hop;
      config_t next;
      link_beat_t forwarded;
      link_beat_t behind;
      hop = int'(packet_data[4:0]);
      next = decode_packet(packet_data);
      if (hop == 0 || hop == 31) begin
        if (config_valid(next)) begin
          cfg = next;
          reject_expected = 1'b0;
          for (int c = 0; c < 8; c++) begin
            next_layer[c] = 0;
          end
        end else begin
          reject_expected = 1'b1;
        end
        reject_settle = $realtime + 16.0 * period_ns;
      end
      if (hop != 0 && !cfg.east_border) begin
        forwarded.data = packet_data;
        if (hop != 31) begin
          forwarded.data[4:0] = 5'(hop - 1);
        end
        forwarded.tag = packet_tag;
        forwarded.optional = 1'b0;
        link_expect[EAST].push_back(forwarded);
      end
      packet_pending = 1'b0;
      config_count++;
      config_time = $realtime;
      $display("%0.3f ns: packet hop %0d due (%s, valid %0d), now %s", $realtime, hop, config_text(next),
               config_valid(next), config_text(cfg));
      while (west_behind.size() > 0 && !packet_pending) begin
        behind = west_behind.pop_front();
        link_accept(WEST, behind.data, behind.tag);
      end
    endfunction

    // beat taken at a link input
    function void link_accept(int link, logic [255:0] data, logic [15:0] tag);
      int port;
      int layer;
      int kind;
      int bank;
      note_transfer();
      port = SOURCE_WEST + link;
      layer = int'(tag[15:14]);
      kind = int'(tag[13:12]);
      bank = link == WEST ? 0 : 7;
      if (link == WEST && awaiting_behind) begin
        awaiting_behind = 1'b0;
        behind_time = $realtime;
      end
      if (link == WEST && packet_pending) begin
        if (west_behind.size() > 0) begin
          fail("west_in took a second beat behind a held packet");
        end
        west_behind.push_back('{data, tag, 1'b0});
        return;
      end
      if (link == WEST && kind == KIND_CONFIG) begin
        packet_accept(data, tag);
        return;
      end
      if (kind == KIND_RESERVED || kind == KIND_CONFIG || layer >= cfg.layers || link_border(link)) begin
        error_due[port].push_back($realtime);
        return;
      end
      if (kind == KIND_HALO) begin
        if (!row_open[port] || tag[15:14] !== row_tag[port][15:14] || tag[11:0] !== row_tag[port][11:0]) begin
          error_due[port].push_back($realtime);
          return;
        end
      end else begin
        if (row_open[port]) begin
          error_due[port].push_back($realtime);
        end
        row_open[port] = 1'b1;
        row_tag[port] = tag;
        row_beats[port].length = 0;
        row_beats[port].zero = 1'b0;
      end
      row_beats[port].data[row_beats[port].length] = data;
      row_beats[port].length++;
      bank_in[bank]++;
      if (row_beats[port].length == cfg.row_length) begin
        commit_row(port, row_beats[port], layer);
        row_open[port] = 1'b0;
      end
    endfunction

    function void start_set(int c);
      row_t row;
      set_layer[c] = next_layer[c];
      set_rows[c].delete();
      for (int side = 0; side < 2; side++) begin
        for (int h = 0; h < cfg.halo; h++) begin
          if (is_border(c, side)) begin
            row.zero = 1'b1;
            row.length = cfg.row_length;
          end else begin
            row = bank_queue[queue_index(c, set_layer[c], side)].pop_front();
          end
          set_rows[c].push_back(row);
        end
      end
      set_open[c] = 1'b1;
      set_beat[c] = 0;
      sets_started[c]++;
      set_time[c] = $realtime;
      next_layer[c] = (set_layer[c] + 1) % cfg.layers;
    endfunction

    // beat returned at a core port
    function void core_deliver(int c, logic [255:0] data, logic [15:0] tag);
      int row_index;
      int beat;
      int side;
      int index;
      logic [255:0] expected_data;
      logic [15:0] expected_tag;
      note_transfer();
      foreach (discarded_beats[c][b]) begin
        if (data === discarded_beats[c][b]) begin
          fail($sformatf("core %0d: beat %s of a discarded set was delivered (base %0d taken at %0.3f ns)", c,
                         data_text(data), base_count[c], base_time[c]));
        end
      end
      if (!set_open[c]) begin
        if (sets_available(c) == 0) begin
          fail($sformatf("core %0d: beat returned with no halo set due (%s, tag %s)", c, data_text(data),
                         tag_text(tag)));
        end
        start_set(c);
      end
      row_index = set_beat[c] / cfg.row_length;
      beat = set_beat[c] % cfg.row_length;
      side = row_index / cfg.halo;
      index = row_index % cfg.halo;
      expected_tag = make_tag(set_layer[c], KIND_HALO, side * 2048 + index);
      expected_data = set_rows[c][row_index].zero ? '0 : set_rows[c][row_index].data[beat];
      if (tag !== expected_tag || data !== expected_data) begin
        fail($sformatf("core %0d: set %0d (layer %0d) %s row %0d beat %0d returned %s tag %s, expected %s tag %s",
                       c, sets_started[c], set_layer[c], side == WEST ? "west" : "east", index, beat,
                       data_text(data), tag_text(tag), data_text(expected_data), tag_text(expected_tag)));
      end
      if (!set_rows[c][row_index].zero) begin
        bank_out[c]++;
      end
      egress_written[c]++;
      set_beat[c]++;
      if (set_beat[c] == 2 * cfg.halo * cfg.row_length) begin
        set_open[c] = 1'b0;
        sets_done[c]++;
      end
    endfunction

    // beat or packet leaving on a link output
    function void link_deliver(int link, logic [255:0] data, logic [15:0] tag);
      link_beat_t expected;
      note_transfer();
      while (link_expect[link].size() > 0 && link_expect[link][0].optional &&
             (link_expect[link][0].data !== data || link_expect[link][0].tag !== tag)) begin
        void'(link_expect[link].pop_front());
      end
      if (link_expect[link].size() == 0) begin
        fail($sformatf("%s_out: unexpected beat %s tag %s", link_name(link), data_text(data), tag_text(tag)));
      end
      expected = link_expect[link].pop_front();
      if (link == EAST && tag[13:12] == KIND_CONFIG) begin
        forward_time = $realtime;
      end
      if (expected.data !== data || expected.tag !== tag) begin
        fail($sformatf("%s_out: got %s tag %s, expected %s tag %s", link_name(link), data_text(data), tag_text(tag),
                       data_text(expected.data), tag_text(expected.tag)));
      end
    endfunction

    // a set granted to core c and not yet fully returned never reaches the port
    function void discard_set(int c);
      if (!set_open[c]) begin
        start_set(c);
      end
      foreach (set_rows[c][r]) begin
        for (int b = 0; b < set_rows[c][r].length && !set_rows[c][r].zero; b++) begin
          discarded_beats[c].push_back(set_rows[c][r].data[b]);
        end
      end
      while (discarded_beats[c].size() > 512) begin
        void'(discarded_beats[c].pop_front());
      end
      $display("%0.3f ns: core %0d set %0d (layer %0d) discarded after %0d beats", $realtime, c, sets_started[c],
               set_layer[c], set_beat[c]);
      set_open[c] = 1'b0;
      sets_done[c]++;
    endfunction

    function void core_reset_scoreboard(int c);
      if (row_open[c]) begin
        if (c == 0 && !cfg.west_border) begin
          mark_optional(WEST, row_beats[0].length);
        end
        if (c == 7 && !cfg.east_border) begin
          mark_optional(EAST, row_beats[7].length);
        end
      end
      row_open[c] = 1'b0;
      error_due[c].delete();
      credit_resync[c] = 1'b1;
      resync_cycles[c] = 0;
      if (set_open[c]) begin
        discard_set(c);
      end
      while (sets_started[c] < credit_count[c]) begin
        discard_set(c);
      end
    endfunction

    // beats that bank c may have read for its core and that can still be offered before the core side enters
    // the fab reset: the rest of the open set and the sets that the rows already sent can form, in order. A core
    // in its own reset or flush is offered none.
    function void note_gap_beats();
      int side;
      int index;
      out_beat_t beat;
      for (int c = 0; c < 8; c++) begin
        gap_beats[c].delete();
        gap_credit_zero[c] = 1'b0;
        gap_grant_due[c] = !credit_resync[c] && credit_count[c] < sets_started[c] + sets_available(c);
        if (credit_resync[c]) begin
          continue;
        end
        for (int sets = 0; sets < 3 && (set_open[c] || sets_available(c) > 0); sets++) begin
          if (!set_open[c]) begin
            start_set(c);
          end
          for (int b = set_beat[c]; b < 2 * cfg.halo * cfg.row_length; b++) begin
            side = b / cfg.row_length / cfg.halo;
            index = b / cfg.row_length % cfg.halo;
            beat.tag = make_tag(set_layer[c], KIND_HALO, side * 2048 + index);
            beat.data = set_rows[c][b / cfg.row_length].zero ? '0 :
                        set_rows[c][b / cfg.row_length].data[b % cfg.row_length];
            gap_beats[c].push_back(beat);
          end
          set_open[c] = 1'b0;
        end
      end
    endfunction

    // a beat offered in that gap must be the next one that the bank read for core c
    function void gap_beat(int c, logic [255:0] data, logic [15:0] tag, bit taken, int edge_number);
      if (gap_beats[c].size() == 0) begin
        fail($sformatf("core %0d: out_valid with %s tag %s at clk_core edge %0d after rst_fab_n asserted, %s", c,
                       data_text(data), tag_text(tag), edge_number, "but bank read no beat for it"));
      end
      if (data !== gap_beats[c][0].data || tag !== gap_beats[c][0].tag) begin
        fail($sformatf("core %0d: out_valid with %s tag %s at clk_core edge %0d after rst_fab_n asserted, %s %s tag %s",
                       c, data_text(data), tag_text(tag), edge_number, "expected the next beat read by the bank,",
                       data_text(gap_beats[c][0].data), tag_text(gap_beats[c][0].tag)));
      end
      if (taken) begin
        void'(gap_beats[c].pop_front());
        gap_taken[c]++;
      end
    endfunction

    // the credit keeps its old code, or the next one if a grant was due, until it falls to 0 and stays there. A
    // grant count sampled during its jump to 0 shows any other code.
    function void gap_credit(int c, logic [3:0] credit, int edge_number);
      if (credit === 4'h0) begin
        gap_credit_zero[c] = 1'b1;
        return;
      end
      if (gap_credit_zero[c] || (credit !== last_credit[c] &&
                                 !(gap_grant_due[c] && credit === gray(last_count[c] + 1)))) begin
        fail($sformatf("core %0d: credit %h at clk_core edge %0d after rst_fab_n asserted, %s %h%s", c, credit,
                       edge_number, "expected 0 or the old code", last_credit[c],
                       gap_grant_due[c] ? $sformatf(" or %h", gray(last_count[c] + 1)) : ""));
      end
    endfunction

    function void fab_reset_scoreboard();
      cfg = default_config();
      reject_expected = 1'b0;
      for (int i = 0; i < 64; i++) begin
        bank_queue[i].delete();
      end
      for (int p = 0; p < 10; p++) begin
        row_open[p] = 1'b0;
        error_due[p].delete();
      end
      for (int c = 0; c < 8; c++) begin
        set_open[c] = 1'b0;
        set_rows[c].delete();
        discarded_beats[c].delete();
        next_layer[c] = 0;
        sets_started[c] = 0;
        sets_done[c] = 0;
        credit_count[c] = 0;
        ingress_written[c] = 0;
        egress_written[c] = 0;
        credit_resync[c] = 1'b1;
        resync_cycles[c] = 0;
      end
      link_expect[WEST].delete();
      link_expect[EAST].delete();
      packet_pending = 1'b0;
      awaiting_behind = 1'b0;
      forward_time = 0;
      west_behind.delete();
    endfunction

    function void error_step(int port, logic error);
      if (error === 1'b1) begin
        if (error_due[port].size() == 0) begin
          fail($sformatf("%s: in_error pulse with no dropped beat", port_name(port)));
        end
        void'(error_due[port].pop_front());
        errors_reported[port]++;
      end
      if (error_due[port].size() > 0 && $realtime - error_due[port][0] > 12.0) begin
        fail($sformatf("%s: beat dropped at %0.3f ns was never reported on in_error", port_name(port),
                       error_due[port][0]));
      end
    endfunction

    // sets granted while core c was in reset or flushing are discarded whole. A strict core takes its base only
    // where in_ready first rises; the others also take it after 40 cycles, for a reset with nothing to resend.
    function void credit_step(int c, logic [3:0] credit, logic in_ready);
      int granted;
      if (credit_resync[c]) begin
        resync_cycles[c]++;
        if (in_ready === 1'b1 || (!strict_base[c] && resync_cycles[c] > 40)) begin
          granted = (gray_count(credit) - credit_count[c]) & 15;
          if (strict_base[c] && granted > 0 && sets_started[c] > credit_count[c]) begin
            fail($sformatf("core %0d: credit %h where in_ready first rose counts set %0d as discarded, but %s", c,
                           credit, credit_count[c] + 1, "beats of it were delivered before that edge"));
          end
          if (granted > sets_available(c)) begin
            fail($sformatf("core %0d: credit %h after reset, expected %h or a grant that its rows allow:%s", c,
                           credit, gray(credit_count[c]), pending_text()));
          end
          repeat (granted) begin
            credit_count[c]++;
            discard_set(c);
          end
          credit_resync[c] = 1'b0;
          last_credit[c] = credit;
          last_count[c] = credit_count[c];
          base_count[c] = credit_count[c];
          base_time[c] = $realtime;
          credit_time[c] = $realtime;
        end
        return;
      end
      if (credit === last_credit[c]) begin
        return;
      end
      if (credit !== gray(credit_count[c] + 1)) begin
        fail($sformatf("core %0d: credit stepped from %h to %h, expected %h", c, last_credit[c], credit,
                       gray(credit_count[c] + 1)));
      end
      credit_count[c]++;
      credit_time[c] = $realtime;
      last_credit[c] = credit;
      last_count[c] = credit_count[c];
      if (credit_count[c] > sets_started[c] + sets_available(c)) begin
        fail($sformatf("core %0d: grant %0d shown before the rows of its set were sent", c, credit_count[c]));
      end
    endfunction

    function bit ready_next(input int stream, input bit hold, input int percent, inout int stall_left,
                            input int pulse_period, inout int pulse_count);
      if (hold) begin
        return 1'b0;
      end
      if (pulse_period > 0) begin
        pulse_count++;
        return pulse_count % pulse_period == 0;
      end
      if (stall_left > 0) begin
        stall_left--;
        return 1'b0;
      end
      if (percent > 0 && random_chance(stream, percent)) begin
        if (random_chance(stream, 4)) begin
          stall_left = 8 + random_below(stream, 24);
        end
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // stimulus
    function int random_gap(int percent, int longest);
      if (percent == 0 || !random_chance(0, percent)) begin
        return 0;
      end
      return 1 + random_below(0, longest);
    endfunction

    function void push_core_row(int c, int layer, int credit, int first_gap = 0, int gap_percent = 0);
      beat_t item;
      int row;
      row = row_number[c];
      row_number[c] = (row_number[c] + ROW_STRIDE) % 4096;
      serial++;
      for (int b = 0; b < cfg.row_length; b++) begin
        item.data = beat_data(c, layer, row, b, serial);
        item.tag = make_tag(layer, KIND_HALO, row);
        item.gap = b == 0 ? first_gap : random_gap(gap_percent, 6);
        item.credit = b == 0 ? credit : -1;
        core_queue[c].push_back(item);
      end
    endfunction

    function void push_link_row(int link, int layer, int first_gap = 0, int gap_percent = 0, int length = 0);
      beat_t item;
      int row;
      int source;
      source = SOURCE_WEST + link;
      row = row_number[source];
      row_number[source] = (row_number[source] + ROW_STRIDE) % 4096;
      serial++;
      if (length == 0) begin
        length = cfg.row_length;
      end
      for (int b = 0; b < length; b++) begin
        item.data = beat_data(source, layer, row, b, serial);
        item.tag = make_tag(layer, b == 0 ? KIND_START : KIND_HALO, row);
        item.gap = b == 0 ? first_gap : random_gap(gap_percent, 4);
        item.credit = -1;
        link_queue[link].push_back(item);
      end
    endfunction

    function int common_layer();
      for (int c = 1; c < 8; c++) begin
        if (next_layer[c] != next_layer[0]) begin
          fail($sformatf("bench: banks 0 and %0d expect layers %0d and %0d", c, next_layer[0], next_layer[c]));
        end
      end
      return next_layer[0];
    endfunction

    // each step sends H rows of one layer and waits for the grant of that layer
    function void push_core_steps(int c, int steps, int first_layer, int gap_percent = 0,
                                            int first_gap = 0);
      int base;
      base = credit_count[c];
      for (int s = 0; s < steps; s++) begin
        for (int h = 0; h < cfg.halo; h++) begin
          push_core_row(c, (first_layer + s) % cfg.layers, h == 0 ? base + s : -1, s == 0 && h == 0 ? first_gap : 0,
                        gap_percent);
        end
      end
    endfunction

    function void push_link_steps(int link, int steps, int first_layer, int gap_percent = 0);
      if (link_border(link)) begin
        return;
      end
      for (int s = 0; s < steps; s++) begin
        for (int h = 0; h < cfg.halo; h++) begin
          push_link_row(link, (first_layer + s) % cfg.layers, 0, gap_percent);
        end
      end
    endfunction

    function void push_steps(int steps, int gap_percent = 0, int first_gap = 0);
      int layer;
      layer = common_layer();
      for (int c = 0; c < 8; c++) begin
        push_core_steps(c, steps, layer, gap_percent, first_gap);
      end
      push_link_steps(WEST, steps, layer, gap_percent);
      push_link_steps(EAST, steps, layer, gap_percent);
    endfunction

    function bit agents_idle();
      for (int c = 0; c < 8; c++) begin
        if (core_queue[c].size() > 0 || core_sending[c]) begin
          return 1'b0;
        end
      end
      for (int l = 0; l < 2; l++) begin
        if (link_queue[l].size() > 0 || link_sending[l]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function int link_expect_pending(int link);
      int count;
      count = 0;
      for (int i = 0; i < link_expect[link].size(); i++) begin
        if (!link_expect[link][i].optional) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit drained();
      if (!agents_idle()) begin
        return 1'b0;
      end
      for (int c = 0; c < 8; c++) begin
        if (set_open[c] || sets_available(c) > 0 || credit_count[c] != sets_done[c] || credit_resync[c]) begin
          return 1'b0;
        end
      end
      for (int i = 0; i < 64; i++) begin
        if (bank_queue[i].size() > 0) begin
          return 1'b0;
        end
      end
      for (int p = 0; p < 10; p++) begin
        if (row_open[p] || error_due[p].size() > 0) begin
          return 1'b0;
        end
      end
      return link_expect_pending(WEST) == 0 && link_expect_pending(EAST) == 0;
    endfunction

    function string pending_text();
      string text;
      int count;
      text = "";
      for (int c = 0; c < 8; c++) begin
        if (core_queue[c].size() > 0 || core_sending[c]) begin
          text = {text, $sformatf(" core %0d has %0d beats to send;", c, core_queue[c].size() + 1)};
        end
        if (set_open[c]) begin
          text = {text, $sformatf(" core %0d stopped at beat %0d of set %0d;", c, set_beat[c], sets_started[c])};
        end
        count = sets_available(c);
        if (count > 0) begin
          text = {text, $sformatf(" core %0d has %0d sets due, layer %0d next;", c, count, next_layer[c])};
        end
        if (credit_count[c] != sets_done[c]) begin
          text = {text, $sformatf(" core %0d credit count %0d after %0d sets;", c, credit_count[c], sets_done[c])};
        end
      end
      for (int b = 0; b < 8; b++) begin
        for (int layer = 0; layer < 4; layer++) begin
          for (int side = 0; side < 2; side++) begin
            count = bank_queue[queue_index(b, layer, side)].size();
            if (count > 0) begin
              text = {text, $sformatf(" bank %0d layer %0d %s side holds %0d rows;", b, layer,
                                      side == WEST ? "west" : "east", count)};
            end
          end
        end
      end
      for (int l = 0; l < 2; l++) begin
        if (link_queue[l].size() > 0 || link_sending[l]) begin
          text = {text, $sformatf(" %s link has %0d beats to send;", link_name(l), link_queue[l].size() + 1)};
        end
        if (link_expect_pending(l) > 0) begin
          text = {text, $sformatf(" %s_out owes %0d beats;", link_name(l), link_expect_pending(l))};
        end
      end
      for (int p = 0; p < 10; p++) begin
        if (row_open[p]) begin
          text = {text, $sformatf(" %s has an open row;", port_name(p))};
        end
        if (error_due[p].size() > 0) begin
          text = {text, $sformatf(" %s owes %0d in_error pulses;", port_name(p), error_due[p].size())};
        end
      end
      return text;
    endfunction

    function void push_bad_core_beat(int c, int layer, int row, int beat, bit row_started, int credit);
      beat_t item;
      int choice;
      choice = random_below(0, row_started ? 6 : 4);
      item.data = beat_data(c, layer, row, beat, 32'hbad0 + choice);
      item.gap = random_gap(30, 3);
      item.credit = credit;
      case (choice)
        0: item.tag = make_tag(layer, KIND_CONFIG, row);
        1: item.tag = make_tag(layer, KIND_START, row);
        2: item.tag = make_tag(layer, KIND_RESERVED, row);
        3: item.tag = make_tag(cfg.layers + random_below(0, 4 - cfg.layers), KIND_HALO, row);
        4: item.tag = make_tag(layer, KIND_HALO, row ^ 32'h801);
        default: item.tag = make_tag((layer + 1) % cfg.layers, KIND_HALO, row);
      endcase
      core_queue[c].push_back(item);
    endfunction

    function void push_core_row_with_errors(int c, int layer, int credit);
      beat_t item;
      int row;
      row = row_number[c];
      row_number[c] = (row_number[c] + ROW_STRIDE) % 4096;
      serial++;
      if (random_chance(0, 30)) begin
        push_bad_core_beat(c, layer, row, 0, 1'b0, credit);
        credit = -1;
      end
      for (int b = 0; b < cfg.row_length; b++) begin
        item.data = beat_data(c, layer, row, b, serial);
        item.tag = make_tag(layer, KIND_HALO, row);
        item.gap = 0;
        item.credit = b == 0 ? credit : -1;
        core_queue[c].push_back(item);
        if (b < cfg.row_length - 1 && random_chance(0, 8)) begin
          push_bad_core_beat(c, layer, row, b, 1'b1, -1);
        end
      end
    endfunction

    function void push_bad_link_beat(int link, int layer, int row, int beat);
      beat_t item;
      int choice;
      int source;
      source = SOURCE_WEST + link;
      choice = random_below(0, 4);
      item.data = beat_data(source, layer, row, beat, 32'hbad0 + choice);
      item.gap = random_gap(30, 3);
      item.credit = -1;
      case (choice)
        0: item.tag = make_tag(layer, link == EAST ? KIND_CONFIG : KIND_RESERVED, row);
        1: item.tag = make_tag(cfg.layers + random_below(0, 4 - cfg.layers), KIND_HALO, row);
        2: item.tag = make_tag(layer, KIND_HALO, row ^ 32'h404);
        default: item.tag = make_tag((layer + 1) % cfg.layers, KIND_HALO, row);
      endcase
      link_queue[link].push_back(item);
    endfunction

    function void push_link_row_with_errors(int link, int layer);
      beat_t item;
      int row;
      int source;
      int restart;
      source = SOURCE_WEST + link;

      // halo beat with no row started, and a start beat with a layer out of range
      if (random_chance(0, 20)) begin
        push_bad_link_beat(link, layer, row_number[source], 0);
        link_queue[link][$].tag = make_tag(layer, KIND_HALO, row_number[source]);
      end
      if (random_chance(0, 15)) begin
        push_bad_link_beat(link, layer, row_number[source], 0);
        link_queue[link][$].tag = make_tag(cfg.layers + random_below(0, 4 - cfg.layers), KIND_START,
                                           row_number[source]);
      end

      // a row cut short by the next kind 2 beat
      if (random_chance(0, 25)) begin
        push_link_row(link, layer);
        restart = 1 + random_below(0, cfg.row_length - 1);
        for (int b = restart; b < cfg.row_length; b++) begin
          void'(link_queue[link].pop_back());
        end
      end

      row = row_number[source];
      row_number[source] = (row_number[source] + ROW_STRIDE) % 4096;
      serial++;
      for (int b = 0; b < cfg.row_length; b++) begin
        item.data = beat_data(source, layer, row, b, serial);
        item.tag = make_tag(layer, b == 0 ? KIND_START : KIND_HALO, row);
        item.gap = 0;
        item.credit = -1;
        link_queue[link].push_back(item);
        if (b < cfg.row_length - 1 && random_chance(0, 8)) begin
          push_bad_link_beat(link, layer, row, b);
        end
      end
    endfunction

  endclass

endpackage
