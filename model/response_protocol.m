-- Vault response protocol

const
  VAULTS: 1;
  SLOTS: 2;
  TAGS: 3;
  MAX_BEATS: 3;
  LANES: 4;
  BUFFER_FLITS: 4;
  BUFFER_PACKETS: 2;
  CREDIT_INIT: 2;
  LINK_FRAMES: 2;
  SEQUENCE_WRAP: 2;
  TOKEN_POOL_MAX: 1;
  TOKENS_PER_TAIL: 1;
  PORT_DEPTH: 1;
  ERROR_BUDGET: 1;
  RESET_BUDGET: 1;

  -- deliberate faults, for showing that the checks fire
  FAULT_NO_RULE_E: false;
  FAULT_COUNT_RESET_CREDITS: false;
  FAULT_RESTART_IN_PLACE: false;

type
  vault_t: 0..VAULTS-1;
  slot_t: 0..SLOTS-1;
  tag_t: scalarset(TAGS);
  index_t: 0..MAX_BEATS-1;
  count_t: 0..MAX_BEATS;
  flit_t: 0..MAX_BEATS;
  lane_count_t: 0..LANES;
  port_count_t: 0..PORT_DEPTH;
  port_index_t: 0..PORT_DEPTH-1;
  buffer_count_t: 0..BUFFER_PACKETS;
  buffer_index_t: 0..BUFFER_PACKETS-1;
  credit_t: 0..CREDIT_INIT+LINK_FRAMES;
  frames_t: 0..LINK_FRAMES;
  sequence_t: 0..SEQUENCE_WRAP-1;
  pool_t: 0..TOKEN_POOL_MAX;
  budget_t: 0..ERROR_BUDGET;
  reset_budget_t: 0..RESET_BUDGET;

  -- abstract beat: which response and which index it carries
  beat_t: record
    tag: tag_t;
    index: index_t;
    last: boolean;
  end;

  slot_state_t: enum { FREE, OPEN, COMPLETE };

  slot_t_rec: record
    state: slot_state_t;
    tag: tag_t;
    expected: count_t;
    flagged: boolean;
    bank: array [index_t] of beat_t;
  end;

  packet_t: record
    tag: tag_t;
    beats: count_t;
    flagged: boolean;
    data: array [index_t] of beat_t;
  end;

  vault_tag_t: record
    active: boolean;
    next: count_t;
  end;

  phase_t: enum { RUN, IN_RESET, AWAIT_RELOAD };

var
  -- vault side, with the ghost state of each tag
  vault_tags: array [vault_t] of array [tag_t] of vault_tag_t;
  errors_left: budget_t;
  resets_left: reset_budget_t;

  -- port between vault and ingest
  port: array [vault_t] of array [port_index_t] of beat_t;
  port_count: array [vault_t] of port_count_t;

  -- slot table and completion order
  slots: array [vault_t] of array [slot_t] of slot_t_rec;
  allocate_pointer: array [vault_t] of slot_t;
  complete_queue: array [vault_t] of array [slot_t] of slot_t;
  complete_count: array [vault_t] of 0..SLOTS;

  -- prefetch buffer, packets in announce order
  buffer: array [vault_t] of array [buffer_index_t] of packet_t;
  buffer_count: array [vault_t] of buffer_count_t;
  head_offset: array [vault_t] of flit_t;

  -- top
  phase: phase_t;
  credits: credit_t;
  sequence: sequence_t;
  token_pool: pool_t;
  current_vault: vault_t;
  packet_open: boolean;

  -- link controller
  link_frames: frames_t;
  credit_wire: frames_t;
  link_in_packet: boolean;
  link_vault: vault_t;
  link_tag: tag_t;
  link_flit: flit_t;
  link_beats: count_t;
  link_sequence: sequence_t;
  link_tokens_owed: pool_t;

-- slot functions

function open_slot_exists(v: vault_t; t: tag_t): boolean;
begin
  return exists s: slot_t do
    slots[v][s].state = OPEN & slots[v][s].tag = t
  end;
end;

function open_slot_of(v: vault_t; t: tag_t): slot_t;
begin
  for s: slot_t do
    if slots[v][s].state = OPEN & slots[v][s].tag = t then
      return s;
    end;
  end;
  error "no open slot for tag";
end;

function free_slot_exists(v: vault_t): boolean;
begin
  return exists s: slot_t do slots[v][s].state = FREE end;
end;

function next_free_slot(v: vault_t): slot_t;
var s: slot_t;
begin
  s := allocate_pointer[v];
  for i: slot_t do
    if slots[v][s].state = FREE then
      return s;
    end;
    s := (s + 1) % SLOTS;
  end;
  error "no free slot";
end;

function all_slots_open(v: vault_t): boolean;
begin
  return forall s: slot_t do slots[v][s].state = OPEN end;
end;

function vault_open_count(v: vault_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if vault_tags[v][t].active then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure close_slot(v: vault_t; s: slot_t; flagged: boolean);
begin
  assert slots[v][s].state = OPEN "close of a slot that is not open";
  slots[v][s].state := COMPLETE;
  if flagged then
    slots[v][s].flagged := true;
  end;
  complete_queue[v][complete_count[v]] := s;
  complete_count[v] := complete_count[v] + 1;
end;

procedure free_slot(v: vault_t; s: slot_t);
begin
  undefine slots[v][s];
  slots[v][s].state := FREE;
end;

procedure write_beat(v: vault_t; s: slot_t; b: beat_t);
begin
  assert slots[v][s].state = OPEN "beat written to a slot that is not open";
  assert slots[v][s].tag = b.tag "beat written to a slot of another tag";
  assert slots[v][s].expected = b.index "beat written out of order";
  assert isundefined(slots[v][s].bank[b.index].index) "bank row already written";
  slots[v][s].bank[b.index] := b;
  slots[v][s].expected := b.index + 1;
end;

-- vault sends

procedure send(v: vault_t; b: beat_t);
begin
  assert phase = RUN "beat transferred while ready is low";
  assert port_count[v] < PORT_DEPTH "beat transferred into a full port";
  port[v][port_count[v]] := b;
  port_count[v] := port_count[v] + 1;
end;

function port_ready(v: vault_t): boolean;
begin
  return phase = RUN & port_count[v] < PORT_DEPTH;
end;

-- start or continue a response in order; a start beyond SLOTS open costs an error
ruleset v: vault_t; t: tag_t; last: boolean do
  rule "send next beat"
    port_ready(v) &
    (vault_tags[v][t].active | vault_open_count(v) < SLOTS | errors_left > 0) &
    (last | !vault_tags[v][t].active | vault_tags[v][t].next < MAX_BEATS - 1)
  ==>
  var b: beat_t;
  begin
    if !vault_tags[v][t].active then
      if vault_open_count(v) >= SLOTS then
        errors_left := errors_left - 1;
      end;
      vault_tags[v][t].active := true;
      vault_tags[v][t].next := 0;
    end;
    b.tag := t;
    b.index := vault_tags[v][t].next;
    b.last := last;
    send(v, b);
    if last then
      vault_tags[v][t].active := false;
      vault_tags[v][t].next := 0;
    else
      vault_tags[v][t].next := vault_tags[v][t].next + 1;
    end;
  end;
end;

-- error a: an index other than the expected one (beat 0 is error c)
ruleset v: vault_t; t: tag_t; i: index_t do
  rule "send wrong index"
    port_ready(v) & errors_left > 0 & vault_tags[v][t].active &
    i != 0 & i != vault_tags[v][t].next
  ==>
  var b: beat_t;
  begin
    errors_left := errors_left - 1;
    b.tag := t;
    b.index := i;
    b.last := false;
    send(v, b);
  end;
end;

-- error b: a later beat with no open response
ruleset v: vault_t; t: tag_t; i: index_t do
  rule "send orphan"
    port_ready(v) & errors_left > 0 & !vault_tags[v][t].active & i != 0
  ==>
  var b: beat_t;
  begin
    errors_left := errors_left - 1;
    b.tag := t;
    b.index := i;
    b.last := false;
    send(v, b);
  end;
end;

-- error c: beat 0 for an open tag, abandoning its response
ruleset v: vault_t; t: tag_t; last: boolean do
  rule "send restart"
    port_ready(v) & errors_left > 0 & vault_tags[v][t].active
  ==>
  var b: beat_t;
  begin
    errors_left := errors_left - 1;
    b.tag := t;
    b.index := 0;
    b.last := last;
    send(v, b);
    vault_tags[v][t].active := !last;
    vault_tags[v][t].next := last ? 0 : 1;
  end;
end;

-- error d: the highest beat without last
ruleset v: vault_t; t: tag_t do
  rule "send highest beat without last"
    port_ready(v) & errors_left > 0 & vault_tags[v][t].active &
    vault_tags[v][t].next = MAX_BEATS - 1
  ==>
  var b: beat_t;
  begin
    errors_left := errors_left - 1;
    b.tag := t;
    b.index := MAX_BEATS - 1;
    b.last := false;
    send(v, b);
    vault_tags[v][t].active := false;
    vault_tags[v][t].next := 0;
  end;
end;

-- ingest

-- the head beat waits only when it is a beat 0 with no free slot and rule e does not apply
function ingest_can_act(v: vault_t): boolean;
var b: beat_t;
begin
  if port_count[v] = 0 then
    return false;
  end;
  b := port[v][0];
  if b.index != 0 then
    return true;
  end;
  return open_slot_exists(v, b.tag) | free_slot_exists(v) |
         (!FAULT_NO_RULE_E & all_slots_open(v));
end;

procedure pop_port(v: vault_t);
begin
  for i: port_index_t do
    if i < port_count[v] - 1 then
      port[v][i] := port[v][i + 1];
    end;
  end;
  undefine port[v][port_count[v] - 1];
  port_count[v] := port_count[v] - 1;
end;

ruleset v: vault_t do
  rule "ingest head beat"
    phase = RUN & ingest_can_act(v)
  ==>
  var b: beat_t;
      s: slot_t;
  begin
    b := port[v][0];
    if b.index = 0 then
      if FAULT_RESTART_IN_PLACE & open_slot_exists(v, b.tag) then
        s := open_slot_of(v, b.tag);
        slots[v][s].expected := 0;
        write_beat(v, s, b);
        if b.last then
          close_slot(v, s, false);
        end;
        pop_port(v);
      elsif open_slot_exists(v, b.tag) then
        -- error c closes the open response now, even if the new beat 0 then waits for a slot
        close_slot(v, open_slot_of(v, b.tag), true);
      elsif free_slot_exists(v) then
        s := next_free_slot(v);
        slots[v][s].state := OPEN;
        slots[v][s].tag := b.tag;
        slots[v][s].expected := 0;
        slots[v][s].flagged := false;
        write_beat(v, s, b);
        allocate_pointer[v] := (s + 1) % SLOTS;
        if b.last then
          close_slot(v, s, false);
        end;
        pop_port(v);
      else
        -- error e: the beat 0 stays at the head
        assert all_slots_open(v) "ingest acted on a blocked beat 0";
        close_slot(v, allocate_pointer[v], true);
      end;
    elsif open_slot_exists(v, b.tag) then
      s := open_slot_of(v, b.tag);
      if b.index = slots[v][s].expected then
        write_beat(v, s, b);
        if b.last then
          close_slot(v, s, false);
        elsif b.index = MAX_BEATS - 1 then
          -- error d
          close_slot(v, s, true);
        end;
      else
        -- error a, the beat is dropped
        close_slot(v, s, true);
      end;
      pop_port(v);
    else
      -- error b, the beat is dropped
      pop_port(v);
    end;
  end;
end;

-- drain: announce, read the rows and free the slot in one step

function buffer_flits(v: vault_t): 0..BUFFER_FLITS + MAX_BEATS + 1;
var n: 0..BUFFER_FLITS + MAX_BEATS + 1;
begin
  n := 0;
  for i: buffer_index_t do
    if i < buffer_count[v] then
      n := n + buffer[v][i].beats + 1;
    end;
  end;
  return n - head_offset[v];
end;

ruleset v: vault_t do
  rule "drain oldest complete slot"
    phase = RUN & complete_count[v] > 0 & buffer_count[v] < BUFFER_PACKETS &
    buffer_flits(v) + slots[v][complete_queue[v][0]].expected + 1 <= BUFFER_FLITS
  ==>
  var s: slot_t;
      p: packet_t;
  begin
    s := complete_queue[v][0];
    assert slots[v][s].state = COMPLETE "drain read of a slot that is not complete";
    p.tag := slots[v][s].tag;
    p.beats := slots[v][s].expected;
    p.flagged := slots[v][s].flagged;
    for i: index_t do
      if i < p.beats then
        assert !isundefined(slots[v][s].bank[i].index) "drain read an unwritten row";
        p.data[i] := slots[v][s].bank[i];
      else
        undefine p.data[i];
      end;
    end;
    buffer[v][buffer_count[v]] := p;
    buffer_count[v] := buffer_count[v] + 1;
    free_slot(v, s);
    for i: slot_t do
      if i < complete_count[v] - 1 then
        complete_queue[v][i] := complete_queue[v][i + 1];
      end;
    end;
    undefine complete_queue[v][complete_count[v] - 1];
    complete_count[v] := complete_count[v] - 1;
  end;
end;

-- link controller receives one FLIT

procedure link_receive(v: vault_t; flit: flit_t; tokens: pool_t);
var p: packet_t;
begin
  p := buffer[v][0];
  if flit = 0 then
    assert !link_in_packet "header inside another packet";
    assert p.beats >= 1 "empty packet";
    for i: index_t do
      if i < p.beats then
        assert p.data[i].tag = p.tag "packet carries a beat of another response";
        assert p.data[i].index = i "packet beats out of order";
        assert p.data[i].last = (i = p.beats - 1 & !p.flagged)
          "packet length disagrees with last and error flag";
      end;
    end;
    link_in_packet := true;
    link_vault := v;
    link_tag := p.tag;
    link_beats := p.beats;
    link_flit := 1;
  else
    assert link_in_packet "FLIT outside a packet";
    assert link_vault = v & link_tag = p.tag "packets interleaved on the link";
    assert link_flit = flit "FLITs of a packet out of order";
    if flit = link_beats then
      assert sequence = link_sequence "sequence number out of order";
      assert tokens <= link_tokens_owed "tokens returned that were never added";
      link_tokens_owed := link_tokens_owed - tokens;
      link_sequence := (link_sequence + 1) % SEQUENCE_WRAP;
      link_in_packet := false;
      undefine link_vault;
      undefine link_tag;
      undefine link_beats;
      undefine link_flit;
    else
      link_flit := link_flit + 1;
    end;
  end;
end;

-- top sends one FLIT of vault v into a lane, sealing a tail
procedure emit_flit(v: vault_t);
var tokens: pool_t;
    p: packet_t;
begin
  assert buffer_count[v] > 0 "lane given to a partition with nothing announced";
  p := buffer[v][0];
  tokens := 0;
  if head_offset[v] = p.beats then
    tokens := token_pool < TOKENS_PER_TAIL ? token_pool : TOKENS_PER_TAIL;
    token_pool := token_pool - tokens;
  end;
  link_receive(v, head_offset[v], tokens);
  if head_offset[v] = p.beats then
    sequence := (sequence + 1) % SEQUENCE_WRAP;
    for i: buffer_index_t do
      if i < buffer_count[v] - 1 then
        buffer[v][i] := buffer[v][i + 1];
      end;
    end;
    undefine buffer[v][buffer_count[v] - 1];
    buffer_count[v] := buffer_count[v] - 1;
    head_offset[v] := 0;
    packet_open := false;
    undefine current_vault;
  else
    head_offset[v] := head_offset[v] + 1;
    packet_open := true;
    current_vault := v;
  end;
end;

function packets_waiting(): boolean;
begin
  return exists v: vault_t do buffer_count[v] > 0 end;
end;

-- one frame: the open packet continues, then at most two starts, preferred vault first
ruleset first: vault_t do
  rule "send frame"
    phase = RUN & credits > 0 & packets_waiting() &
    (packet_open | buffer_count[first] > 0)
  ==>
  var lanes: lane_count_t;
      starts: 0..2;
      v: vault_t;
      progress: boolean;
  begin
    assert link_frames < LINK_FRAMES "frame sent to a full link controller";
    credits := credits - 1;
    link_frames := link_frames + 1;
    lanes := 0;
    starts := 0;

    -- finish the open packet
    while packet_open & lanes < LANES do
      emit_flit(current_vault);
      lanes := lanes + 1;
    end;

    -- start packets in rotating order from the preferred vault
    v := first;
    progress := true;
    while lanes < LANES & starts < 2 & progress do
      progress := false;
      for k: vault_t do
        if !progress & buffer_count[(first + k) % VAULTS] > 0 then
          v := (first + k) % VAULTS;
          progress := true;
        end;
      end;
      if progress then
        starts := starts + 1;
        emit_flit(v);
        lanes := lanes + 1;
        while packet_open & lanes < LANES do
          emit_flit(current_vault);
          lanes := lanes + 1;
        end;
      end;
    end;

    -- a frame is short only when nothing more may start
    assert lanes = LANES | starts = 2 | !packets_waiting() | packet_open
      "short frame while packets wait";
  end;
end;

-- link controller frees a frame buffer and returns its credit
rule "link frees a frame"
  link_frames > 0
==>
begin
  link_frames := link_frames - 1;
  credit_wire := credit_wire + 1;
end;

rule "credit pulse arrives"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  switch phase
  case IN_RESET:
    if FAULT_COUNT_RESET_CREDITS then
      credits := credits + 1;
    end;
  case AWAIT_RELOAD:
    -- counted, and overwritten by the reload
    if credits < CREDIT_INIT + LINK_FRAMES then
      credits := credits + 1;
    end;
  case RUN:
    assert credits < CREDIT_INIT "credit returned beyond the initial count";
    credits := credits + 1;
  end;
end;

-- return tokens added by a register write
rule "add return token"
  phase = RUN & token_pool < TOKEN_POOL_MAX
==>
begin
  token_pool := token_pool + 1;
  link_tokens_owed := link_tokens_owed + 1;
end;

-- reset of clk's logic alone, with the link controller reset by the same rst_n
rule "assert reset"
  resets_left > 0 & phase = RUN
==>
begin
  resets_left := resets_left - 1;
  phase := IN_RESET;
  for v: vault_t do
    undefine port[v];
    port_count[v] := 0;
    for s: slot_t do
      free_slot(v, s);
    end;
    allocate_pointer[v] := 0;
    undefine complete_queue[v];
    complete_count[v] := 0;
    undefine buffer[v];
    buffer_count[v] := 0;
    head_offset[v] := 0;
  end;
  credits := 0;
  sequence := 0;
  token_pool := 0;
  packet_open := false;
  undefine current_vault;
  link_frames := 0;
  link_in_packet := false;
  undefine link_vault;
  undefine link_tag;
  undefine link_beats;
  undefine link_flit;
  link_sequence := 0;
  link_tokens_owed := 0;
end;

-- pulses already on the wire land while rst_n is low
rule "release reset"
  phase = IN_RESET & credit_wire = 0
==>
begin
  phase := AWAIT_RELOAD;
end;

rule "configuration reload"
  phase = AWAIT_RELOAD
==>
begin
  if FAULT_COUNT_RESET_CREDITS then
    credits := credits + CREDIT_INIT;
  else
    credits := CREDIT_INIT;
  end;
  phase := RUN;
end;

startstate
begin
  for v: vault_t do
    for t: tag_t do
      vault_tags[v][t].active := false;
      vault_tags[v][t].next := 0;
    end;
    undefine port[v];
    port_count[v] := 0;
    for s: slot_t do
      free_slot(v, s);
    end;
    allocate_pointer[v] := 0;
    undefine complete_queue[v];
    complete_count[v] := 0;
    undefine buffer[v];
    buffer_count[v] := 0;
    head_offset[v] := 0;
  end;
  errors_left := ERROR_BUDGET;
  resets_left := RESET_BUDGET;
  phase := RUN;
  credits := CREDIT_INIT;
  sequence := 0;
  token_pool := 0;
  packet_open := false;
  undefine current_vault;
  link_frames := 0;
  credit_wire := 0;
  link_in_packet := false;
  undefine link_vault;
  undefine link_tag;
  undefine link_beats;
  undefine link_flit;
  link_sequence := 0;
  link_tokens_owed := 0;
end;

-- ownership: one open slot per tag, and a slot holds only its own response
invariant "one open slot per tag"
  forall v: vault_t do forall s1: slot_t do forall s2: slot_t do
    (s1 != s2 & slots[v][s1].state = OPEN & slots[v][s2].state = OPEN)
      -> slots[v][s1].tag != slots[v][s2].tag
  end end end;

invariant "slot rows belong to the slot"
  forall v: vault_t do forall s: slot_t do forall i: index_t do
    slots[v][s].state != FREE ->
      (i < slots[v][s].expected
        -> (slots[v][s].bank[i].tag = slots[v][s].tag &
            slots[v][s].bank[i].index = i))
  end end end;

invariant "completion queue holds complete slots"
  forall v: vault_t do forall i: slot_t do
    i < complete_count[v] -> slots[v][complete_queue[v][i]].state = COMPLETE
  end end;

invariant "credits and frames in flight add up"
  phase = RUN -> credits + link_frames + credit_wire = CREDIT_INIT;

invariant "nothing moves while clk's logic is in reset"
  phase != RUN ->
    (forall v: vault_t do port_count[v] = 0 & buffer_count[v] = 0 end &
     link_frames = 0);
