const
  LAYERS: 2;
  RING_ROWS: 2;
  ROW_LENGTH: 2;
  RING_WORDS: RING_ROWS * ROW_LENGTH;
  HALO_DEPTH: 1;
  LINK_BUFFER: 2;
  EGRESS_DEPTH: 2;
  SEQUENCES: 4;
  LINK_EDGES: 4;
  WEST: 0;
  EAST: 1;
  WEST_WRITE: 0;
  EAST_WRITE: 1;
  READ: 2;

type
  layer_t: 0..LAYERS-1;
  side_t: 0..1;
  requester_t: 0..2;
  slot_t: 0..RING_ROWS-1;
  rows_t: 0..RING_ROWS;
  word_t: 0..RING_WORDS-1;
  beat_t: 0..ROW_LENGTH-1;
  sequence_t: 0..SEQUENCES-1;
  age_t: 0..LINK_EDGES;
  link_count_t: 0..LINK_BUFFER;
  link_index_t: 0..LINK_BUFFER-1;
  egress_count_t: 0..EGRESS_DEPTH;

  beat_record: record
    sequence: sequence_t;
    beat: beat_t;
  end;

  link_entry: record
    payload: beat_record;
    age: age_t;
    timed: boolean;
  end;

  slot_state_t: enum { Free, Writing, Complete, Reading };

  ring_t: record
    write_word: word_t;
    read_word: word_t;
    held: rows_t;
    complete: rows_t;
    word: array [word_t] of beat_record;
    state: array [slot_t] of slot_state_t;
  end;

var
  -- west link input
  link_next: beat_record;
  west_in_valid: boolean;
  west_in_ready: boolean;
  link_buffer: array [link_index_t] of link_entry;
  link_count: link_count_t;
  link_history: array [0..1] of boolean;

  -- west read side of the east port
  east_next: beat_record;
  east_pending: boolean;
  east_bus_valid: boolean;
  east_bus: beat_record;

  -- ring tables and SRAM
  ring: array [layer_t] of array [side_t] of ring_t;

  -- tracker and read engine
  next_layer: layer_t;
  reading: boolean;
  read_layer: layer_t;
  read_side: side_t;
  credits: egress_count_t;
  sram_out_valid: boolean;
  sram_out: beat_record;
  sram_out_layer: layer_t;
  sram_out_side: side_t;

  -- egress of the own port
  egress_count: egress_count_t;
  credit_return: egress_count_t;

  -- arbiter and gates
  last_served: requester_t;
  bank_enable: boolean;
  own_port_enable: boolean;
  east_port_enable: boolean;

  -- reference order
  expected_write: array [side_t] of beat_record;
  expected_read: array [layer_t] of array [side_t] of beat_record;

  -- environment
  sources_stopped: boolean;

function LayerOf(payload: beat_record): layer_t;
begin
  return payload.sequence % LAYERS;
end;

function NextBeat(payload: beat_record): beat_record;
var next: beat_record;
begin
  next := payload;
  if payload.beat + 1 < ROW_LENGTH then
    next.beat := payload.beat + 1;
  else
    next.beat := 0;
    next.sequence := (payload.sequence + 1) % SEQUENCES;
  endif;
  return next;
end;

-- a first beat waits for a free slot
function MayWrite(payload: beat_record; s: side_t): boolean;
begin
  return payload.beat != 0 | ring[LayerOf(payload)][s].held < RING_ROWS;
end;

function HeldSlots(r: ring_t): rows_t;
var held: rows_t;
begin
  held := 0;
  for k: slot_t do
    if r.state[k] = Complete | r.state[k] = Reading then
      held := held + 1;
    endif;
  endfor;
  return held;
end;

-- the requester served last ranks lowest
function Rank(r: requester_t): requester_t;
begin
  return (r + 5 - last_served) % 3;
end;

function LinkRequest(): boolean;
begin
  return link_count > 0 & MayWrite(link_buffer[0].payload, WEST);
end;

function BankWork(): boolean;
begin
  return link_count > 0 | east_bus_valid | reading;
end;

function OwnPortWork(): boolean;
begin
  return reading | credits < EGRESS_DEPTH | credit_return > 0;
end;

function EastPortWork(): boolean;
begin
  return east_pending | east_bus_valid;
end;

-- every beat is written, or waits for a slot that only the other source can free
function Drained(): boolean;
begin
  return !LinkRequest() & (!west_in_valid | !west_in_ready) &
         !(east_bus_valid & MayWrite(east_bus, EAST)) &
         !(east_pending & !east_bus_valid) &
         !reading & !sram_out_valid & egress_count = 0 &
         (ring[next_layer][WEST].complete < HALO_DEPTH |
          ring[next_layer][EAST].complete < HALO_DEPTH);
end;

procedure WriteBeat(payload: beat_record; s: side_t; sram_clocked: boolean);
var slot: slot_t;
begin
  if payload != expected_write[s] then
    error "beat lost or duplicated on its way to the bank";
  endif;
  expected_write[s] := NextBeat(payload);

  alias r: ring[LayerOf(payload)][s] do
    slot := r.write_word / ROW_LENGTH;
    if r.write_word % ROW_LENGTH != payload.beat then
      error "write pointer out of step with the row";
    endif;
    if payload.beat = 0 then
      if r.state[slot] != Free then
        error "unread row overwritten";
      endif;
      r.state[slot] := Writing;
    endif;

    if sram_clocked then
      r.word[r.write_word] := payload;
    endif;
    r.write_word := (r.write_word + 1) % RING_WORDS;
    if payload.beat = ROW_LENGTH - 1 then
      r.state[slot] := Complete;
      r.held := r.held + 1;
      r.complete := r.complete + 1;
    endif;
  endalias;
end;

startstate "bank reset"
begin
  link_next.sequence := 0;
  link_next.beat := 0;
  west_in_valid := false;
  west_in_ready := true;
  undefine link_buffer;
  link_count := 0;
  link_history[0] := false;
  link_history[1] := false;

  east_next.sequence := 0;
  east_next.beat := 0;
  east_pending := false;
  east_bus_valid := false;
  undefine east_bus;

  undefine ring;
  for n: layer_t do
    for s: side_t do
      ring[n][s].write_word := 0;
      ring[n][s].read_word := 0;
      ring[n][s].held := 0;
      ring[n][s].complete := 0;
      for k: slot_t do
        ring[n][s].state[k] := Free;
      endfor;
      expected_read[n][s].sequence := n;
      expected_read[n][s].beat := 0;
    endfor;
  endfor;

  next_layer := 0;
  reading := false;
  undefine read_layer;
  undefine read_side;
  credits := EGRESS_DEPTH;
  sram_out_valid := false;
  undefine sram_out;
  undefine sram_out_layer;
  undefine sram_out_side;

  egress_count := 0;
  credit_return := 0;

  last_served := READ;
  bank_enable := true;
  own_port_enable := true;
  east_port_enable := true;

  for s: side_t do
    expected_write[s].sequence := 0;
    expected_write[s].beat := 0;
  endfor;
  sources_stopped := false;
end;

ruleset link_offers: boolean; east_port_offers: boolean; core_reads: boolean;
        close_bank: boolean; close_own_port: boolean; close_east_port: boolean do
  rule "clock edge"
    (!link_offers | !west_in_valid | west_in_ready) &
    (!link_offers | !sources_stopped | link_next.beat != 0) &
    (!east_port_offers | !east_pending | east_port_enable) &
    (!east_port_offers | !sources_stopped | east_next.beat != 0) &
    (!core_reads | egress_count > 0) &
    (!close_bank | bank_enable & !BankWork()) &
    (!close_own_port | own_port_enable & !OwnPortWork()) &
    (!close_east_port | east_port_enable & !EastPortWork())
  ==>
  var request: array [requester_t] of boolean;
  var winner: requester_t;
  var granted: array [requester_t] of boolean;
  var grants: 0..3;
  var link_blocked: boolean;
  var bus_taken: boolean;
  var bank_work: boolean;
  var own_port_work: boolean;
  var east_port_work: boolean;
  var grant_set: boolean;
  begin
    -- registered requests
    request[WEST_WRITE] := LinkRequest();
    request[EAST_WRITE] := east_bus_valid & MayWrite(east_bus, EAST);
    request[READ] := reading & credits > 0;
    link_blocked := link_count > 0 & !request[WEST_WRITE];
    bank_work := BankWork();
    own_port_work := OwnPortWork();
    east_port_work := EastPortWork();

    -- arbitration
    undefine winner;
    if request[WEST_WRITE] & !(link_history[0] & link_history[1]) then
      winner := WEST_WRITE;
    else
      for rank := 0 to 2 do
        for r: requester_t do
          if isundefined(winner) & r != WEST_WRITE & request[r] & Rank(r) = rank then
            winner := r;
          endif;
        endfor;
      endfor;
    endif;

    -- each grant is qualified by the gates of the regions it faces
    for r: requester_t do
      granted[r] := !isundefined(winner) & bank_enable;
      if granted[r] then
        granted[r] := winner = r;
      endif;
    endfor;
    granted[EAST_WRITE] := granted[EAST_WRITE] & east_port_enable;
    granted[READ] := granted[READ] & own_port_enable;

    grants := 0;
    for r: requester_t do
      if granted[r] then
        grants := grants + 1;
      endif;
    endfor;
    if grants > 1 then
      error "two accesses to the bank in one cycle";
    endif;

    -- tracker grant, from the counts before this edge
    grant_set := !reading &
                 ring[next_layer][WEST].complete >= HALO_DEPTH &
                 ring[next_layer][EAST].complete >= HALO_DEPTH;

    -- capture of the previous read in the own port
    if sram_out_valid then
      if !own_port_enable then
        error "returned beat lost at a closed partition gate";
      endif;
      if egress_count = EGRESS_DEPTH then
        error "returned beat without egress space";
      endif;
      alias expected: expected_read[sram_out_layer][sram_out_side] do
        if sram_out != expected then
          error "returned beat is not the next beat written on its side";
        endif;
        if sram_out.beat + 1 < ROW_LENGTH then
          expected.beat := sram_out.beat + 1;
        else
          expected.beat := 0;
          expected.sequence := (sram_out.sequence + LAYERS) % SEQUENCES;
        endif;
      endalias;
      egress_count := egress_count + 1;
      sram_out_valid := false;
      undefine sram_out;
      undefine sram_out_layer;
      undefine sram_out_side;
    endif;

    -- link write
    if granted[WEST_WRITE] then
      WriteBeat(link_buffer[0].payload, WEST, bank_enable);
      for i: link_index_t do
        if i + 1 < LINK_BUFFER then
          link_buffer[i] := link_buffer[i + 1];
        endif;
      endfor;
      undefine link_buffer[LINK_BUFFER - 1];
      link_count := link_count - 1;
    endif;

    -- east port write
    bus_taken := false;
    if granted[EAST_WRITE] then
      WriteBeat(east_bus, EAST, bank_enable);
      bus_taken := east_port_enable;
    endif;

    -- read, data one cycle later
    if granted[READ] then
      alias r: ring[read_layer][read_side] do
        if r.state[r.read_word / ROW_LENGTH] != Reading then
          error "read of a row that was not granted";
        endif;
        sram_out_valid := true;
        sram_out := r.word[r.read_word];
        sram_out_layer := read_layer;
        sram_out_side := read_side;
        credits := credits - 1;
        if r.read_word % ROW_LENGTH = ROW_LENGTH - 1 then
          r.state[r.read_word / ROW_LENGTH] := Free;
          for j: beat_t do
            undefine r.word[(r.read_word / ROW_LENGTH) * ROW_LENGTH + j];
          endfor;
          r.held := r.held - 1;
          if read_side = WEST then
            read_side := EAST;
          else
            reading := false;
            undefine read_layer;
            undefine read_side;
          endif;
        endif;
        r.read_word := (r.read_word + 1) % RING_WORDS;
      endalias;
    endif;

    -- arbiter state, which a link grant leaves alone
    for r: requester_t do
      if granted[r] & r != WEST_WRITE then
        last_served := r;
      endif;
    endfor;
    link_history[1] := link_history[0];
    link_history[0] := granted[WEST_WRITE];

    -- tracker
    if grant_set then
      for s: side_t do
        alias r: ring[next_layer][s] do
          if r.state[r.read_word / ROW_LENGTH] != Complete then
            error "grant precedes its rows";
          endif;
          r.state[r.read_word / ROW_LENGTH] := Reading;
          r.complete := r.complete - HALO_DEPTH;
        endalias;
      endfor;
      reading := true;
      read_layer := next_layer;
      read_side := WEST;
      next_layer := (next_layer + 1) % LAYERS;
    endif;

    -- egress credits come back through the own port
    if own_port_enable then
      credits := credits + credit_return;
      credit_return := 0;
    endif;
    if core_reads then
      egress_count := egress_count - 1;
      credit_return := credit_return + 1;
    endif;

    -- east port output register
    if east_port_enable then
      if bus_taken then
        east_bus_valid := false;
        undefine east_bus;
      endif;
      if !east_bus_valid & east_pending then
        east_bus_valid := true;
        east_bus := east_next;
        east_next := NextBeat(east_next);
        east_pending := false;
      endif;
    endif;
    if east_port_offers then
      east_pending := true;
    endif;

    -- link input buffer
    if link_blocked then
      for i: link_index_t do
        if i < link_count then
          link_buffer[i].timed := false;
        endif;
      endfor;
    endif;
    for i: link_index_t do
      if i < link_count then
        if !link_buffer[i].timed then
          link_buffer[i].age := 0;
        elsif link_buffer[i].age < LINK_EDGES then
          link_buffer[i].age := link_buffer[i].age + 1;
        endif;
      endif;
    endfor;
    if west_in_valid & west_in_ready then
      link_buffer[link_count].payload := link_next;
      link_buffer[link_count].age := 0;
      link_buffer[link_count].timed := true;
      link_count := link_count + 1;
      link_next := NextBeat(link_next);
      west_in_valid := false;
    endif;
    if link_offers then
      west_in_valid := true;
    endif;
    west_in_ready := link_count < LINK_BUFFER;

    -- gate enables, from the requests before this edge
    bank_enable := bank_work | bank_enable & !close_bank;
    own_port_enable := own_port_work | own_port_enable & !close_own_port;
    east_port_enable := east_port_work | east_port_enable & !close_east_port;
  end;
endruleset;

-- sources may stop after any row, as a core does that waits for a credit.
-- They resume only once what they sent has drained, so a pipeline that
-- cannot drain by itself is reported as a deadlock.
rule "sources stop sending"
  !sources_stopped
==>
begin
  sources_stopped := true;
end;

rule "sources resume"
  sources_stopped & Drained()
==>
begin
  sources_stopped := false;
end;

invariant "link beat lands within four edges"
  forall i: link_index_t do
    i >= link_count | !link_buffer[i].timed | link_buffer[i].age < LINK_EDGES
  endforall;

invariant "ring tables match slot states"
  forall n: layer_t do forall s: side_t do
    ring[n][s].held = HeldSlots(ring[n][s])
  endforall endforall;

invariant "egress credits conserved"
  credits + credit_return + egress_count + (sram_out_valid ? 1 : 0) = EGRESS_DEPTH;
