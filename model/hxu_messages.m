const
  CORES: 3;
  LAYERS: 2;
  RING_ROWS: 2;
  MAX_LENGTH: 2;
  MAX_DEPTH: 1;
  INGRESS_DEPTH: 2;
  ROW_IDS: 2;
  RESET_CORE: 1;
  WEST: 0;
  EAST: 1;

type
  core_t: 0..CORES-1;
  layer_t: 0..LAYERS-1;
  side_t: 0..1;
  slot_t: 0..RING_ROWS-1;
  rows_t: 0..RING_ROWS;
  beat_t: 0..MAX_LENGTH-1;
  length_t: 1..MAX_LENGTH;
  depth_t: 1..MAX_DEPTH;
  index_t: 0..MAX_DEPTH-1;
  row_id_t: 0..ROW_IDS-1;
  ingress_count_t: 0..INGRESS_DEPTH;
  ingress_index_t: 0..INGRESS_DEPTH-1;

  beat_record: record
    layer: layer_t;
    id: row_id_t;
    beat: beat_t;
  end;

  ingress_entry: record
    payload: beat_record;
    taken: array [side_t] of boolean;
  end;

  slot_state_t: enum { Free, Writing, Complete, Reading };

  ring_t: record
    state: array [slot_t] of slot_state_t;
    data: array [slot_t] of array [beat_t] of row_id_t;
    write_slot: slot_t;
    read_slot: slot_t;
    written: beat_t;
    held: rows_t;
    complete: rows_t;
  end;

  bank_t: record
    ring: array [layer_t] of array [side_t] of ring_t;
    next_layer: layer_t;
    reading: boolean;
    read_layer: layer_t;
    read_side: side_t;
    read_index: index_t;
    discarding: boolean;
    expected: array [layer_t] of array [side_t] of row_id_t;
  end;

  position_t: record
    layer: layer_t;
    side: side_t;
    index: index_t;
  end;

  returned_row: record
    position: position_t;
    fill: boolean;
    id: row_id_t;
  end;

  reset_phase_t: enum { Running, InReset, Draining, Rewinding, Holding };

  port_t: record
    ingress: array [ingress_index_t] of ingress_entry;
    ingress_count: ingress_count_t;
    row_beat: beat_t;
    length: length_t;
    loaded: boolean;
    phase: reset_phase_t;
    rewound: array [side_t] of boolean;
  end;

  sender_phase_t: enum { Sending, Waiting };

  sender_t: record
    phase: sender_phase_t;
    layer: layer_t;
    row: index_t;
    beat: beat_t;
    next_id: array [layer_t] of row_id_t;
  end;

  core_state_t: record
    sender: sender_t;
    credits: 0..3;
    expect_known: boolean;
    expect: position_t;
  end;

var
  core: array [core_t] of core_state_t;
  port: array [core_t] of port_t;
  bank: array [core_t] of bank_t;
  west_link: sender_t;
  west_link_credits: 0..3;
  west_out_rows: 0..MAX_DEPTH;
  row_length: length_t;
  halo_depth: depth_t;
  packet_pending: boolean;
  packet_length: length_t;
  packet_depth: depth_t;

function IsBorder(b: core_t; s: side_t): boolean;
begin
  return b = CORES-1 & s = EAST;
end;

function PartialRow(b: core_t; s: side_t): boolean;
begin
  return exists n: layer_t do bank[b].ring[n][s].written != 0 endexists;
end;

function CanWrite(b: core_t; s: side_t; payload: beat_record): boolean;
begin
  return payload.beat != 0 | bank[b].ring[payload.layer][s].held < RING_ROWS;
end;

function SenderPayload(sender: sender_t): beat_record;
var payload: beat_record;
begin
  payload.layer := sender.layer;
  payload.id := sender.next_id[sender.layer];
  payload.beat := sender.beat;
  return payload;
end;

function HeldSlots(ring: ring_t): rows_t;
var held: rows_t;
begin
  held := 0;
  for k: slot_t do
    if ring.state[k] = Complete | ring.state[k] = Reading then
      held := held + 1;
    endif;
  endfor;
  return held;
end;

function FirstUntaken(c: core_t; s: side_t): ingress_count_t;
begin
  for i: ingress_index_t do
    if i < port[c].ingress_count & !port[c].ingress[i].taken[s] then
      return i;
    endif;
  endfor;
  return INGRESS_DEPTH;
end;

function NextPosition(p: position_t): position_t;
var next: position_t;
begin
  next := p;
  if p.index + 1 < halo_depth then
    next.index := p.index + 1;
  else
    next.index := 0;
    if p.side = WEST then
      next.side := EAST;
    else
      next.side := WEST;
      next.layer := (p.layer + 1) % LAYERS;
    endif;
  endif;
  return next;
end;

function ClusterIdle(): boolean;
begin
  return forall c: core_t do
           port[c].ingress_count = 0 &
           port[c].phase = Running & port[c].loaded & !bank[c].reading &
           forall n: layer_t do forall s: side_t do
             bank[c].ring[n][s].held = 0 & bank[c].ring[n][s].written = 0
           endforall endforall
         endforall;
end;

-- sender position
procedure AdvanceSender(var sender: sender_t);
begin
  if sender.beat + 1 < row_length then
    sender.beat := sender.beat + 1;
    return;
  endif;

  sender.beat := 0;
  sender.next_id[sender.layer] := (sender.next_id[sender.layer] + 1) % ROW_IDS;
  if sender.row + 1 < halo_depth then
    sender.row := sender.row + 1;
  else
    sender.phase := Waiting;
    undefine sender.row;
    undefine sender.beat;
  endif;
end;

-- ring write
procedure WriteBeat(b: core_t; s: side_t; payload: beat_record);
begin
  if payload.beat >= row_length then
    error "beat beyond the row length";
  endif;

  alias ring: bank[b].ring[payload.layer][s] do
    if payload.beat = 0 then
      if PartialRow(b, s) then
        error "row start while a row of this side is partly written";
      endif;
      assert ring.held < RING_ROWS "first beat written without a free slot";
      if ring.state[ring.write_slot] != Free then
        error "unread row overwritten";
      endif;
      ring.state[ring.write_slot] := Writing;
    else
      if ring.written != payload.beat then
        error "beat out of order within its row";
      endif;
      if ring.data[ring.write_slot][0] != payload.id then
        error "beat of another row continues a partial row";
      endif;
    endif;

    ring.data[ring.write_slot][payload.beat] := payload.id;
    if payload.beat + 1 = row_length then
      ring.state[ring.write_slot] := Complete;
      ring.write_slot := (ring.write_slot + 1) % RING_ROWS;
      ring.written := 0;
      ring.held := ring.held + 1;
      ring.complete := ring.complete + 1;
    else
      ring.written := payload.beat + 1;
    endif;
  endalias;
end;

-- ingress retire
procedure MarkTaken(c: core_t; i: ingress_index_t; s: side_t);
begin
  alias p: port[c] do
    p.ingress[i].taken[s] := true;
    while p.ingress_count > 0 & p.ingress[0].taken[WEST] & p.ingress[0].taken[EAST] do
      for j := 0 to INGRESS_DEPTH - 2 do
        p.ingress[j] := p.ingress[j + 1];
      endfor;
      undefine p.ingress[INGRESS_DEPTH - 1];
      p.ingress_count := p.ingress_count - 1;
    endwhile;
  endalias;
end;

-- returned rows at the core
procedure TakeRow(c: core_t; entry: returned_row);
begin
  if core[c].expect_known & entry.position != core[c].expect then
    error "returned row out of set order";
  endif;
  if !core[c].expect_known & (entry.position.side != WEST | entry.position.index != 0) then
    error "part of a halo set returned after a core reset";
  endif;
  if entry.fill != IsBorder(c, entry.position.side) then
    error "zero fill on a side that has a neighbour";
  endif;
  core[c].expect_known := true;
  core[c].expect := NextPosition(entry.position);
end;

startstate "cluster reset"
begin
  undefine core;
  undefine port;
  undefine bank;
  for c: core_t do
    core[c].sender.phase := Sending;
    core[c].sender.layer := 0;
    core[c].sender.row := 0;
    core[c].sender.beat := 0;
    for n: layer_t do
      core[c].sender.next_id[n] := 0;
    endfor;
    core[c].credits := 0;
    core[c].expect_known := true;
    core[c].expect.layer := 0;
    core[c].expect.side := WEST;
    core[c].expect.index := 0;

    port[c].ingress_count := 0;
    port[c].row_beat := 0;
    port[c].length := MAX_LENGTH;
    port[c].loaded := true;
    port[c].phase := Running;

    for n: layer_t do
      for s: side_t do
        alias ring: bank[c].ring[n][s] do
          for k: slot_t do
            ring.state[k] := Free;
          endfor;
          ring.write_slot := 0;
          ring.read_slot := 0;
          ring.written := 0;
          ring.held := 0;
          ring.complete := 0;
        endalias;
        bank[c].expected[n][s] := 0;
      endfor;
    endfor;
    bank[c].next_layer := 0;
    bank[c].reading := false;
    bank[c].discarding := false;
  endfor;

  west_link.phase := Sending;
  west_link.layer := 0;
  west_link.row := 0;
  west_link.beat := 0;
  for n: layer_t do
    west_link.next_id[n] := 0;
  endfor;
  west_link_credits := 0;
  west_out_rows := 0;

  row_length := MAX_LENGTH;
  halo_depth := 1;
  packet_pending := false;
  undefine packet_length;
  undefine packet_depth;
end;

-- cores
ruleset c: core_t do
  rule "core sends beat"
    core[c].sender.phase = Sending & port[c].phase = Running &
    port[c].ingress_count < INGRESS_DEPTH
  ==>
  var entry: ingress_entry;
  begin
    entry.payload.layer := core[c].sender.layer;
    entry.payload.id := core[c].sender.next_id[core[c].sender.layer];
    entry.payload.beat := port[c].row_beat;
    entry.taken[WEST] := false;
    entry.taken[EAST] := c = CORES-1;
    port[c].ingress[port[c].ingress_count] := entry;
    port[c].ingress_count := port[c].ingress_count + 1;
    port[c].row_beat := (port[c].row_beat + 1) % port[c].length;

    AdvanceSender(core[c].sender);
  end;

  rule "core starts next layer"
    core[c].sender.phase = Waiting & core[c].credits > 0 &
    (core[c].sender.layer + 1 < LAYERS | !packet_pending & port[c].loaded)
  ==>
  begin
    core[c].credits := core[c].credits - 1;
    core[c].sender.phase := Sending;
    core[c].sender.layer := (core[c].sender.layer + 1) % LAYERS;
    core[c].sender.row := 0;
    core[c].sender.beat := 0;
  end;
endruleset;

-- ingress read sides
ruleset c: 1..CORES-1 do
  rule "port writes west neighbour bank"
    FirstUntaken(c, WEST) < port[c].ingress_count &
    CanWrite(c - 1, EAST, port[c].ingress[FirstUntaken(c, WEST)].payload)
  ==>
  var i: ingress_index_t;
  begin
    i := FirstUntaken(c, WEST);
    WriteBeat(c - 1, EAST, port[c].ingress[i].payload);
    MarkTaken(c, i, WEST);
  end;
endruleset;

ruleset c: 0..CORES-2 do
  rule "port writes east neighbour bank"
    FirstUntaken(c, EAST) < port[c].ingress_count &
    CanWrite(c + 1, WEST, port[c].ingress[FirstUntaken(c, EAST)].payload)
  ==>
  var i: ingress_index_t;
  begin
    i := FirstUntaken(c, EAST);
    WriteBeat(c + 1, WEST, port[c].ingress[i].payload);
    MarkTaken(c, i, EAST);
  end;
endruleset;

rule "west link output takes beat"
  FirstUntaken(0, WEST) < port[0].ingress_count
==>
var i: ingress_index_t;
begin
  i := FirstUntaken(0, WEST);
  if port[0].ingress[i].payload.beat + 1 = row_length then
    if west_out_rows + 1 = halo_depth then
      west_out_rows := 0;
      if west_link_credits = 2 then
        error "west neighbour grant count more than two ahead";
      endif;
      west_link_credits := west_link_credits + 1;
    else
      west_out_rows := west_out_rows + 1;
    endif;
  endif;
  MarkTaken(0, i, WEST);
end;

-- west neighbour cluster
-- its core 7 gets one grant for every H rows of core 0 that leave on west_out,
-- as its own west neighbour is taken to be always ready.
rule "west link writes bank"
  west_link.phase = Sending & CanWrite(0, WEST, SenderPayload(west_link))
==>
begin
  for j := 0 to row_length - 1 do
    WriteBeat(0, WEST, SenderPayload(west_link));
    AdvanceSender(west_link);
  endfor;
end;

rule "west link starts next layer"
  west_link.phase = Waiting & west_link_credits > 0 &
  (west_link.layer + 1 < LAYERS | !packet_pending)
==>
begin
  west_link_credits := west_link_credits - 1;
  west_link.phase := Sending;
  west_link.layer := (west_link.layer + 1) % LAYERS;
  west_link.row := 0;
  west_link.beat := 0;
end;

-- tracker and read engine
ruleset b: core_t do
  rule "bank grants halo set"
    !bank[b].reading & port[b].phase != Holding &
    forall s: side_t do
      IsBorder(b, s) | bank[b].ring[bank[b].next_layer][s].complete >= halo_depth
    endforall
  ==>
  begin
    alias k: bank[b] do
      for s: side_t do
        if !IsBorder(b, s) then
          alias ring: k.ring[k.next_layer][s] do
            for j := 0 to halo_depth - 1 do
              if ring.state[(ring.read_slot + j) % RING_ROWS] != Complete then
                error "grant precedes its rows";
              endif;
              ring.state[(ring.read_slot + j) % RING_ROWS] := Reading;
            endfor;
            ring.complete := ring.complete - halo_depth;
          endalias;
        endif;
      endfor;

      if core[b].credits = 2 then
        error "grant count more than two ahead of the core";
      endif;
      core[b].credits := core[b].credits + 1;

      k.reading := true;
      k.discarding := port[b].phase != Running & port[b].phase != Holding;
      k.read_layer := k.next_layer;
      k.read_side := WEST;
      k.read_index := 0;
      k.next_layer := (k.next_layer + 1) % LAYERS;
    endalias;
  end;

  -- a running core takes each row as it arrives. Taking it later only delays
  -- the bank's next read, which the interleaving of reads already covers.
  rule "bank returns row"
    bank[b].reading
  ==>
  var entry: returned_row;
  begin
    alias k: bank[b] do
      entry.position.layer := k.read_layer;
      entry.position.side := k.read_side;
      entry.position.index := k.read_index;

      if IsBorder(b, k.read_side) then
        entry.fill := true;
        undefine entry.id;
      else
        alias ring: k.ring[k.read_layer][k.read_side] do
          if ring.state[ring.read_slot] != Reading then
            error "read of a row that was not granted";
          endif;
          entry.fill := false;
          entry.id := ring.data[ring.read_slot][0];
          for j := 0 to row_length - 1 do
            if ring.data[ring.read_slot][j] != k.expected[k.read_layer][k.read_side] then
              error "returned row is not the next row written";
            endif;
          endfor;
          ring.state[ring.read_slot] := Free;
          undefine ring.data[ring.read_slot];
          ring.read_slot := (ring.read_slot + 1) % RING_ROWS;
          ring.held := ring.held - 1;
          k.expected[k.read_layer][k.read_side] := (entry.id + 1) % ROW_IDS;
        endalias;
      endif;

      if !k.discarding then
        if port[b].phase = Holding then
          error "halo set returned before the core took its base";
        endif;
        if port[b].phase != Running then
          error "halo set returned to a partition in reset";
        endif;
        TakeRow(b, entry);
      endif;

      if k.read_index + 1 < halo_depth then
        k.read_index := k.read_index + 1;
      elsif k.read_side = WEST then
        k.read_index := 0;
        k.read_side := EAST;
      else
        k.reading := false;
        k.discarding := false;
        undefine k.read_layer;
        undefine k.read_side;
        undefine k.read_index;
      endif;
    endalias;
  end;
endruleset;

-- core reset of the middle partition
rule "middle core reset in mid-row"
  core[RESET_CORE].sender.phase = Sending & core[RESET_CORE].sender.beat > 0 &
  port[RESET_CORE].phase = Running
==>
begin
  port[RESET_CORE].phase := InReset;
  port[RESET_CORE].row_beat := 0;
  core[RESET_CORE].sender.beat := 0;
  bank[RESET_CORE].discarding := bank[RESET_CORE].reading;
end;

-- only the beats of the partial row are dropped. Beats of rows that the core
-- completed still go to both banks, because the core cannot tell which of its
-- rows were counted and would never resend them.
rule "port flushes partial row"
  port[RESET_CORE].phase = InReset
==>
var kept: ingress_count_t;
begin
  alias p: port[RESET_CORE]; sender: core[RESET_CORE].sender do
    kept := 0;
    for i: ingress_index_t do
      if i < p.ingress_count then
        if p.ingress[i].payload.layer = sender.layer &
           p.ingress[i].payload.id = sender.next_id[sender.layer] then
          undefine p.ingress[i];
        else
          if kept != i then
            error "partial row beat ahead of a complete row";
          endif;
          kept := kept + 1;
        endif;
      endif;
    endfor;
    p.ingress_count := kept;
    p.phase := Draining;
  endalias;
end;

rule "port signals core reset to router"
  port[RESET_CORE].phase = Draining & port[RESET_CORE].ingress_count = 0
==>
begin
  port[RESET_CORE].phase := Rewinding;
  port[RESET_CORE].rewound[WEST] := false;
  port[RESET_CORE].rewound[EAST] := false;
end;

ruleset s: side_t do
  rule "bank rewinds partial row"
    port[RESET_CORE].phase = Rewinding & !port[RESET_CORE].rewound[s]
  ==>
  var b: core_t;
  var t: side_t;
  begin
    if s = WEST then
      b := RESET_CORE - 1;
      t := EAST;
    else
      b := RESET_CORE + 1;
      t := WEST;
    endif;
    for n: layer_t do
      alias ring: bank[b].ring[n][t] do
        if ring.written != 0 then
          ring.state[ring.write_slot] := Free;
          undefine ring.data[ring.write_slot];
          ring.written := 0;
        endif;
      endalias;
    endfor;
    port[RESET_CORE].rewound[s] := true;
  end;
endruleset;

-- the fab side ends the flush, so a set granted from here on would be
-- delivered. The core side raises in_ready and takes its base some cycles
-- later, and the bank holds its grants until then.
rule "middle core flush ends"
  port[RESET_CORE].phase = Rewinding &
  port[RESET_CORE].rewound[WEST] & port[RESET_CORE].rewound[EAST]
==>
begin
  port[RESET_CORE].phase := Holding;
  undefine port[RESET_CORE].rewound;
end;

rule "middle core takes its base"
  port[RESET_CORE].phase = Holding
==>
begin
  if bank[RESET_CORE].reading & !bank[RESET_CORE].discarding then
    error "set in the base is delivered";
  endif;
  port[RESET_CORE].phase := Running;
  core[RESET_CORE].credits := 0;
  core[RESET_CORE].expect_known := false;
  undefine core[RESET_CORE].expect;
end;

-- configuration between batches
ruleset length: length_t; depth: depth_t do
  rule "west link delivers configuration"
    !packet_pending & west_link.phase = Waiting & west_link.layer = LAYERS-1 &
    forall c: core_t do
      core[c].sender.phase = Waiting & core[c].sender.layer = LAYERS-1
    endforall
  ==>
  begin
    packet_pending := true;
    packet_length := length;
    packet_depth := depth;
  end;
endruleset;

rule "configuration applied"
  packet_pending & ClusterIdle()
==>
begin
  row_length := packet_length;
  halo_depth := packet_depth;
  packet_pending := false;
  undefine packet_length;
  undefine packet_depth;
  for c: core_t do
    port[c].loaded := false;
  endfor;
end;

ruleset c: core_t do
  rule "port loads configuration"
    !port[c].loaded
  ==>
  begin
    port[c].length := row_length;
    port[c].row_beat := 0;
    port[c].loaded := true;
  end;
endruleset;

-- properties
invariant "ring tables match slot states"
  forall b: core_t do forall n: layer_t do forall s: side_t do
    bank[b].ring[n][s].held = HeldSlots(bank[b].ring[n][s])
  endforall endforall endforall;
