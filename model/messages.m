-- one slice, one set, every request atomic at its issue

const
  LINES: 2;
  WAYS: 2;
  SLOTS: 2;
  INGRESS_DEPTH: 2;
  SNOOP_DEPTH: 2;
  LOCAL_DEPTH: 1;
  LSNP_DEPTH: 4;
  HRSP_DEPTH: 4;
  VERSIONS: 3;

  -- the RTL's skid buffer has two entries, but a two-entry crossbar runs past
  -- the time-out of make model
  CROSSBAR_DEPTH: 1;

  -- the ingress read of a snoop waits while the crossbar holds a local request
  -- to its line, and lreq is closed meanwhile
  CROSSBAR_ORDER: true;

  -- the device cache may drop a line when it answers a downgrade, without
  -- posting Evict; false keeps the line in S until an Evict is posted
  DOWNGRADE_DROPS: false;

  -- a core reset empties the egress FIFO; true keeps the messages that were
  -- complete in it
  CORE_RESET_KEEPS_EGRESS: false;

  -- the host takes a core reset as the loss of every line it granted, and gives
  -- up on each snoop that the reset lost; false leaves it waiting
  CORE_RESET_TIMEOUT: true;

type
  line_t: scalarset(LINES);
  way_t: scalarset(WAYS);
  slot_t: scalarset(SLOTS);
  version_t: 0..VERSIONS-1;
  slot_count_t: 0..SLOTS;
  local_count_t: 0..LOCAL_DEPTH;
  local_index_t: 0..LOCAL_DEPTH-1;
  crossbar_index_t: 0..CROSSBAR_DEPTH-1;
  hold_t: 0..LOCAL_DEPTH+CROSSBAR_DEPTH;

  state_t: enum { ST_I, ST_S, ST_E };
  snoop_op_t: enum { SNP_DATA, SNP_INV };
  local_op_t: enum { FILL_S, FILL_E, UPGRADE, EVICT, WRITEBACK };
  phase_t: enum { PH_FREE, PH_FILL, PH_PARKED, PH_FWD, PH_DRAIN, PH_DSNP };
  dsnp_op_t: enum { DS_PULL, DS_INVALIDATE, DS_DOWNGRADE, DS_RELEASE };
  answer_t: enum { ANS_NONE, ANS_CLEAN, ANS_DATA };
  kind_t: enum { MSG_RESPONSE, MSG_FORWARD, MSG_WRITEBACK };
  code_t: enum { RSP_I, RSP_S, RSP_I_FWD, RSP_S_FWD };

  local_request_t: record
    op: local_op_t;
    line: line_t;
    way: way_t;
  end;

  snoop_t: record
    op: snoop_op_t;
    line: line_t;
    hold: hold_t;
    earlier: hold_t;
  end;

  device_snoop_t: record
    op: dsnp_op_t;
    slot: slot_t;
    line: line_t;
  end;

  message_t: record
    kind: kind_t;
    code: code_t;
    line: line_t;
    data: version_t;
    slot: slot_t;
  end;

var
  -- engine
  way: array [way_t] of record
    tag: line_t;
    state: state_t;
  end;

  slot: array [slot_t] of record
    phase: phase_t;
    line: line_t;
    op: dsnp_op_t;
    answer: answer_t;
    data: version_t;
  end;

  ingress: array [0..INGRESS_DEPTH-1] of record
    op: snoop_op_t;
    line: line_t;
  end;
  ingress_count: 0..INGRESS_DEPTH;

  crossbar: array [crossbar_index_t] of local_request_t;
  crossbar_count: 0..CROSSBAR_DEPTH;

  local_queue: array [local_index_t] of local_request_t;
  local_count: local_count_t;

  snoop_queue: array [0..SNOOP_DEPTH-1] of snoop_t;
  snoop_count: 0..SNOOP_DEPTH;

  lsnp: array [0..LSNP_DEPTH-1] of device_snoop_t;
  lsnp_count: 0..LSNP_DEPTH;

  hrsp: array [0..HRSP_DEPTH-1] of message_t;
  hrsp_count: 0..HRSP_DEPTH;
  hrsp_void: 0..HRSP_DEPTH;

  free_min: 1..SLOTS;
  reset_used: boolean;

  -- host
  host: array [line_t] of record
    view: state_t;
    memory: version_t;
    snooping: boolean;
    op: snoop_op_t;
  end;
  latest: array [line_t] of version_t;

  -- device cache
  cache: array [way_t] of record
    tag: line_t;
    state: state_t;
    dirty: boolean;
    data: version_t;
  end;

  written_back: array [line_t] of record
    held: boolean;
    dirty: boolean;
    data: version_t;
    blocked: boolean;
    awaiting: boolean;
    release_slot: slot_t;
  end;

  data_out: array [slot_t] of boolean;

-- queries

function device_holds(l: line_t): boolean;
begin
  return exists w: way_t do cache[w].state != ST_I & cache[w].tag = l end;
end;

function device_state(l: line_t): state_t;
begin
  for w: way_t do
    if cache[w].state != ST_I & cache[w].tag = l then
      return cache[w].state;
    end;
  end;
  return ST_I;
end;

function set_locked_by_other(k: slot_t): boolean;
begin
  return exists j: slot_t do
    j != k & (slot[j].phase = PH_FILL | slot[j].phase = PH_FWD |
              slot[j].phase = PH_DRAIN | slot[j].phase = PH_DSNP)
  end;
end;

function set_locked(): boolean;
begin
  return exists j: slot_t do
    slot[j].phase = PH_FILL | slot[j].phase = PH_FWD |
    slot[j].phase = PH_DRAIN | slot[j].phase = PH_DSNP
  end;
end;

function free_slots(): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for k: slot_t do
    if slot[k].phase = PH_FREE then n := n + 1; end;
  end;
  return n;
end;

function drain_due(): boolean;
var n: slot_count_t;
begin
  n := 0;
  for k: slot_t do
    if slot[k].phase = PH_FREE | slot[k].phase = PH_DRAIN then n := n + 1; end;
  end;
  return n < free_min;
end;

function parked_match(l: line_t): boolean;
begin
  return exists k: slot_t do slot[k].phase = PH_PARKED & slot[k].line = l end;
end;

function snoop_waits(): boolean;
begin
  if CROSSBAR_ORDER & ingress_count > 0 then
    for i: crossbar_index_t do
      if i < crossbar_count then
        if crossbar[i].line = ingress[0].line then return true; end;
      end;
    end;
  end;
  return false;
end;

function lreq_open(): boolean;
begin
  return (local_count < LOCAL_DEPTH | crossbar_count < CROSSBAR_DEPTH) & !snoop_waits();
end;

function local_pending(l: line_t): hold_t;
var n: hold_t;
begin
  n := 0;
  for i: local_index_t do
    if i < local_count then
      if local_queue[i].line = l then n := n + 1; end;
    end;
  end;
  for i: crossbar_index_t do
    if i < crossbar_count then
      if crossbar[i].line = l then n := n + 1; end;
    end;
  end;
  return n;
end;

-- queue steps

procedure take_mask();
begin
  if snoop_count > 0 then
    snoop_queue[0].hold := 0;
    for i: local_index_t do
      if i < local_count then
        if local_queue[i].line = snoop_queue[0].line then
          snoop_queue[0].hold := i + 1;
        end;
      end;
    end;
  end;
end;

procedure post_local(op: local_op_t; l: line_t; w: way_t);
begin
  if local_count < LOCAL_DEPTH then
    local_queue[local_count].op := op;
    local_queue[local_count].line := l;
    local_queue[local_count].way := w;
    local_count := local_count + 1;
  else
    assert crossbar_count < CROSSBAR_DEPTH "lreq taken with the crossbar full";
    crossbar[crossbar_count].op := op;
    crossbar[crossbar_count].line := l;
    crossbar[crossbar_count].way := w;
    crossbar_count := crossbar_count + 1;
  end;
end;

procedure pop_local();
var l: line_t;
begin
  l := local_queue[0].line;
  for i: local_index_t do
    if i + 1 < local_count then
      local_queue[i] := local_queue[i + 1];
    end;
  end;
  local_count := local_count - 1;
  undefine local_queue[local_count];

  if crossbar_count > 0 then
    local_queue[local_count] := crossbar[0];
    local_count := local_count + 1;
    for i: crossbar_index_t do
      if i + 1 < crossbar_count then
        crossbar[i] := crossbar[i + 1];
      end;
    end;
    crossbar_count := crossbar_count - 1;
    undefine crossbar[crossbar_count];
  end;

  if snoop_count > 0 then
    if snoop_queue[0].hold > 0 then
      snoop_queue[0].hold := snoop_queue[0].hold - 1;
    end;
  end;
  for i: 0..SNOOP_DEPTH-1 do
    if i < snoop_count then
      if snoop_queue[i].line = l then
        if snoop_queue[i].earlier > 0 then
          snoop_queue[i].earlier := snoop_queue[i].earlier - 1;
        end;
      end;
    end;
  end;
end;

procedure pop_snoop();
begin
  for i: 0..SNOOP_DEPTH-2 do
    if i + 1 < snoop_count then
      snoop_queue[i] := snoop_queue[i + 1];
    end;
  end;
  snoop_count := snoop_count - 1;
  undefine snoop_queue[snoop_count];
  take_mask();
end;

procedure send_lsnp(op: dsnp_op_t; k: slot_t; l: line_t);
begin
  assert lsnp_count < LSNP_DEPTH "lsnp queue overflow";
  lsnp[lsnp_count].op := op;
  lsnp[lsnp_count].slot := k;
  lsnp[lsnp_count].line := l;
  lsnp_count := lsnp_count + 1;
end;

procedure send_response(code: code_t; l: line_t);
begin
  assert hrsp_count < HRSP_DEPTH "hrsp queue overflow";
  hrsp[hrsp_count].kind := MSG_RESPONSE;
  hrsp[hrsp_count].code := code;
  hrsp[hrsp_count].line := l;
  hrsp_count := hrsp_count + 1;
end;

procedure send_line(kind: kind_t; code: code_t; l: line_t; d: version_t; k: slot_t);
begin
  assert hrsp_count < HRSP_DEPTH "hrsp queue overflow";
  hrsp[hrsp_count].kind := kind;
  if kind = MSG_FORWARD then
    hrsp[hrsp_count].code := code;
  end;
  hrsp[hrsp_count].line := l;
  hrsp[hrsp_count].data := d;
  hrsp[hrsp_count].slot := k;
  hrsp_count := hrsp_count + 1;
end;

procedure free_slot(k: slot_t);
begin
  slot[k].phase := PH_FREE;
  undefine slot[k].line;
  undefine slot[k].op;
  undefine slot[k].data;
  slot[k].answer := ANS_NONE;
end;

procedure answer(k: slot_t; a: answer_t; d: version_t);
begin
  assert slot[k].answer = ANS_NONE "second answer for one slot";
  assert slot[k].phase = PH_FILL | slot[k].phase = PH_DSNP "answer for a slot that awaits none";
  slot[k].answer := a;
  if a = ANS_DATA then
    slot[k].data := d;
    assert !data_out[k] "data answer on a slot not yet released";
    data_out[k] := true;
  end;
end;

-- start

startstate
begin
  for w: way_t do
    undefine way[w].tag;
    way[w].state := ST_I;
    undefine cache[w].tag;
    cache[w].state := ST_I;
    undefine cache[w].dirty;
    undefine cache[w].data;
  end;
  for k: slot_t do
    undefine slot[k];
    slot[k].phase := PH_FREE;
    slot[k].answer := ANS_NONE;
    data_out[k] := false;
  end;
  undefine ingress;
  ingress_count := 0;
  crossbar_count := 0;
  undefine crossbar;
  undefine local_queue;
  local_count := 0;
  undefine snoop_queue;
  snoop_count := 0;
  undefine lsnp;
  lsnp_count := 0;
  undefine hrsp;
  hrsp_count := 0;
  hrsp_void := 0;
  free_min := 1;
  reset_used := false;
  for l: line_t do
    host[l].view := ST_I;
    host[l].memory := 0;
    host[l].snooping := false;
    undefine host[l].op;
    latest[l] := 0;
    undefine written_back[l];
    written_back[l].held := false;
    written_back[l].blocked := false;
    written_back[l].awaiting := false;
  end;
end;

-- host

ruleset l: line_t; op: snoop_op_t do
  rule "host sends a snoop"
    !host[l].snooping & ingress_count < INGRESS_DEPTH
  ==>
  begin
    host[l].snooping := true;
    host[l].op := op;
    ingress[ingress_count].op := op;
    ingress[ingress_count].line := l;
    ingress_count := ingress_count + 1;
  end;
end;

rule "host takes a message"
  hrsp_count > 0
==>
var m: message_t;
    l: line_t;
begin
  m := hrsp[0];
  l := m.line;
  for i: 0..HRSP_DEPTH-2 do
    if i + 1 < hrsp_count then
      hrsp[i] := hrsp[i + 1];
    end;
  end;
  hrsp_count := hrsp_count - 1;
  undefine hrsp[hrsp_count];

  if m.kind = MSG_WRITEBACK then
    assert m.data = latest[l] "host got a stale writeback";
    host[l].memory := m.data;
  else
    assert host[l].snooping "response to no snoop";
    if m.kind = MSG_FORWARD then
      assert m.data = latest[l] "host got stale data";
      host[l].memory := m.data;
    else
      assert host[l].memory = latest[l] "dirty data lost";
    end;
    if m.code = RSP_I | m.code = RSP_I_FWD then
      assert !device_holds(l) "device keeps a line the host was told is invalid";
      host[l].view := ST_I;
    else
      assert host[l].op = SNP_DATA "shared response to SnpInv";
      assert device_state(l) != ST_E "device keeps E after a shared response";
      host[l].view := ST_S;
    end;
    host[l].snooping := false;
    undefine host[l].op;
  end;

  -- a message that was complete in the egress FIFO at a core reset names a
  -- slot of the voided table, so it frees nothing and sends no release
  if hrsp_void > 0 then
    hrsp_void := hrsp_void - 1;
  elsif m.kind != MSG_RESPONSE then
    assert slot[m.slot].phase = PH_FWD | slot[m.slot].phase = PH_DRAIN "message from a slot not sending";
    assert slot[m.slot].line = l "message and slot name different lines";
    free_slot(m.slot);
    send_lsnp(DS_RELEASE, m.slot, l);
  end;
end;

-- crossbar

rule "ingress read"
  ingress_count > 0 & snoop_count < SNOOP_DEPTH & !snoop_waits()
==>
begin
  snoop_queue[snoop_count].op := ingress[0].op;
  snoop_queue[snoop_count].line := ingress[0].line;
  snoop_queue[snoop_count].earlier := local_pending(ingress[0].line);
  snoop_count := snoop_count + 1;
  for i: 0..INGRESS_DEPTH-2 do
    if i + 1 < ingress_count then
      ingress[i] := ingress[i + 1];
    end;
  end;
  ingress_count := ingress_count - 1;
  undefine ingress[ingress_count];
  if snoop_count = 1 then
    take_mask();
  end;
end;

-- device cache

ruleset l: line_t; w: way_t; exclusive: boolean do
  rule "device fetches a line"
    !device_holds(l) & cache[w].state = ST_I & !written_back[l].blocked &
    !host[l].snooping & lreq_open()
  ==>
  begin
    assert host[l].memory = latest[l] "device fetched stale data";
    cache[w].tag := l;
    cache[w].dirty := false;
    cache[w].data := host[l].memory;
    if exclusive then
      host[l].view := ST_E;
      cache[w].state := ST_E;
      post_local(FILL_E, l, w);
    else
      host[l].view := ST_S;
      cache[w].state := ST_S;
      post_local(FILL_S, l, w);
    end;
  end;
end;

ruleset w: way_t do
  rule "device upgrades"
    cache[w].state = ST_S & !host[cache[w].tag].snooping & lreq_open()
  ==>
  begin
    assert cache[w].data = latest[cache[w].tag] "device upgraded a stale copy";
    host[cache[w].tag].view := ST_E;
    cache[w].state := ST_E;
    post_local(UPGRADE, cache[w].tag, w);
  end;

  rule "device writes"
    cache[w].state = ST_E & !cache[w].dirty
  ==>
  begin
    cache[w].data := (cache[w].data + 1) % VERSIONS;
    cache[w].dirty := true;
    latest[cache[w].tag] := cache[w].data;
  end;

  rule "device evicts"
    (cache[w].state = ST_S | (cache[w].state = ST_E & !cache[w].dirty)) & lreq_open()
  ==>
  begin
    post_local(EVICT, cache[w].tag, w);
    cache[w].state := ST_I;
    undefine cache[w].tag;
    undefine cache[w].dirty;
    undefine cache[w].data;
  end;

  rule "device writes back"
    cache[w].state = ST_E & lreq_open()
  ==>
  var l: line_t;
  begin
    l := cache[w].tag;
    post_local(WRITEBACK, l, w);
    written_back[l].held := true;
    written_back[l].dirty := cache[w].dirty;
    written_back[l].data := cache[w].data;
    written_back[l].blocked := true;
    cache[w].state := ST_I;
    undefine cache[w].tag;
    undefine cache[w].dirty;
    undefine cache[w].data;
  end;
end;

ruleset keep: boolean do
  rule "device takes a device snoop"
    lsnp_count > 0 & (keep | (DOWNGRADE_DROPS & lsnp[0].op = DS_DOWNGRADE))
  ==>
  var d: device_snoop_t;
      l: line_t;
  begin
    d := lsnp[0];
    for i: 0..LSNP_DEPTH-2 do
      if i + 1 < lsnp_count then
        lsnp[i] := lsnp[i + 1];
      end;
    end;
    lsnp_count := lsnp_count - 1;
    undefine lsnp[lsnp_count];

    if d.op = DS_RELEASE then
      assert data_out[d.slot] "release of a slot that holds no device data";
      data_out[d.slot] := false;
      for j: line_t do
        if written_back[j].awaiting then
          if written_back[j].release_slot = d.slot then
            assert j = d.line "release names another line";
          end;
        end;
      end;
      if written_back[d.line].awaiting then
        if written_back[d.line].release_slot = d.slot then
          written_back[d.line].awaiting := false;
          undefine written_back[d.line].release_slot;
          written_back[d.line].blocked := false;
        end;
      end;
    else
      l := d.line;
      if d.op = DS_PULL then
        assert written_back[l].held "pull for a line not written back";
      end;

      if device_holds(l) then
        assert d.op != DS_PULL "pull for a line still cached";
        for w: way_t do
          if cache[w].state != ST_I & cache[w].tag = l then
            assert d.op = DS_INVALIDATE | cache[w].state = ST_E "downgrade for a shared line";
            if cache[w].dirty then
              answer(d.slot, ANS_DATA, cache[w].data);
            else
              answer(d.slot, ANS_CLEAN, 0);
            end;
            if d.op = DS_INVALIDATE | !keep then
              cache[w].state := ST_I;
              undefine cache[w].tag;
              undefine cache[w].dirty;
              undefine cache[w].data;
            else
              cache[w].state := ST_S;
              cache[w].dirty := false;
            end;
          end;
        end;
      elsif written_back[l].held then
        -- the written-back copy answers whichever device snoop reaches it first,
        -- and the line stays blocked until that slot is released
        if written_back[l].dirty then
          answer(d.slot, ANS_DATA, written_back[l].data);
          written_back[l].awaiting := true;
          written_back[l].release_slot := d.slot;
        else
          answer(d.slot, ANS_CLEAN, 0);
          written_back[l].blocked := false;
        end;
        written_back[l].held := false;
        undefine written_back[l].dirty;
        undefine written_back[l].data;
      else
        answer(d.slot, ANS_CLEAN, 0);
      end;
    end;
  end;
end;

-- slice

rule "local request issues"
  local_count > 0 & !set_locked() &
  (local_queue[0].op != WRITEBACK | free_slots() > 0)
==>
var r: local_request_t;
    hit: boolean;
    k: slot_t;
begin
  r := local_queue[0];
  hit := way[r.way].state != ST_I & way[r.way].tag = r.line;
  assert way[r.way].state = ST_I | hit | r.op = FILL_S | r.op = FILL_E
    "local request found another line in its way";

  switch r.op
  case FILL_S, FILL_E:
    assert way[r.way].state = ST_I "fill found its way in use";
    way[r.way].tag := r.line;
    if r.op = FILL_S then way[r.way].state := ST_S; else way[r.way].state := ST_E; end;

  case UPGRADE:
    assert hit & way[r.way].state = ST_S "upgrade did not find its line shared";
    way[r.way].state := ST_E;

  case EVICT:
    if hit then
      way[r.way].state := ST_I;
      undefine way[r.way].tag;
    end;

  case WRITEBACK:
    if hit then
      if way[r.way].state = ST_E then
        for j: slot_t do
          if slot[j].phase = PH_FREE then k := j; end;
        end;
        slot[k].phase := PH_FILL;
        slot[k].line := r.line;
        slot[k].op := DS_PULL;
        send_lsnp(DS_PULL, k, r.line);
      end;
      way[r.way].state := ST_I;
      undefine way[r.way].tag;
    end;
  end;

  pop_local();
end;

rule "snoop issues"
  snoop_count > 0 & !set_locked() & snoop_queue[0].hold = 0 &
  (parked_match(snoop_queue[0].line) | free_slots() > 0)
==>
var s: snoop_t;
    found: boolean;
    w: way_t;
    k: slot_t;
begin
  s := snoop_queue[0];
  assert s.earlier = 0 "snoop overtook an earlier local request to its line";

  if parked_match(s.line) then
    for j: slot_t do
      if slot[j].phase = PH_PARKED & slot[j].line = s.line then k := j; end;
    end;
    slot[k].phase := PH_FWD;
    send_line(MSG_FORWARD, RSP_I_FWD, s.line, slot[k].data, k);
  else
    found := false;
    for j: way_t do
      if way[j].state != ST_I & way[j].tag = s.line then
        found := true;
        w := j;
      end;
    end;

    if !found then
      send_response(RSP_I, s.line);
    elsif way[w].state = ST_S & s.op = SNP_DATA then
      send_response(RSP_S, s.line);
    else
      for j: slot_t do
        if slot[j].phase = PH_FREE then k := j; end;
      end;
      slot[k].phase := PH_DSNP;
      slot[k].line := s.line;
      if s.op = SNP_DATA then
        slot[k].op := DS_DOWNGRADE;
        way[w].state := ST_S;
      else
        slot[k].op := DS_INVALIDATE;
        way[w].state := ST_I;
        undefine way[w].tag;
      end;
      send_lsnp(slot[k].op, k, s.line);
    end;
  end;

  pop_snoop();
end;

ruleset k: slot_t do
  rule "device snoop completes"
    slot[k].answer != ANS_NONE & !set_locked_by_other(k)
  ==>
  begin
    if slot[k].phase = PH_FILL then
      if slot[k].answer = ANS_DATA then
        slot[k].phase := PH_PARKED;
        slot[k].answer := ANS_NONE;
        undefine slot[k].op;
      else
        free_slot(k);
      end;
    else
      assert slot[k].phase = PH_DSNP "completion for a slot without a device snoop";
      if slot[k].answer = ANS_DATA then
        slot[k].phase := PH_FWD;
        if slot[k].op = DS_INVALIDATE then
          send_line(MSG_FORWARD, RSP_I_FWD, slot[k].line, slot[k].data, k);
        else
          send_line(MSG_FORWARD, RSP_S_FWD, slot[k].line, slot[k].data, k);
        end;
        slot[k].answer := ANS_NONE;
        undefine slot[k].op;
      else
        if slot[k].op = DS_INVALIDATE then
          send_response(RSP_I, slot[k].line);
        else
          send_response(RSP_S, slot[k].line);
        end;
        free_slot(k);
      end;
    end;
  end;

  rule "slot drains"
    slot[k].phase = PH_PARKED & drain_due() & !set_locked_by_other(k)
  ==>
  begin
    slot[k].phase := PH_DRAIN;
    send_line(MSG_WRITEBACK, RSP_I, slot[k].line, slot[k].data, k);
  end;
end;

-- control

ruleset v: 1..SLOTS do
  rule "control writes FREE_MIN"
    free_min != v
  ==>
  begin
    free_min := v;
  end;
end;

-- resets

procedure clear_engine();
begin
  for w: way_t do
    way[w].state := ST_I;
    undefine way[w].tag;
  end;
  for k: slot_t do
    free_slot(k);
  end;
  crossbar_count := 0;
  undefine crossbar;
  local_count := 0;
  undefine local_queue;
  snoop_count := 0;
  undefine snoop_queue;
  lsnp_count := 0;
  undefine lsnp;
end;

procedure clear_device();
begin
  for w: way_t do
    cache[w].state := ST_I;
    undefine cache[w].tag;
    undefine cache[w].dirty;
    undefine cache[w].data;
  end;
  for l: line_t do
    undefine written_back[l];
    written_back[l].held := false;
    written_back[l].blocked := false;
    written_back[l].awaiting := false;
  end;
  for k: slot_t do
    data_out[k] := false;
  end;
end;

-- one reset per run, so the liveness property cannot be met by resetting.
-- The states after a link reset repeat those from the start state.

-- the ingress FIFO keeps its snoops, and the egress FIFO keeps its first keep
-- messages; the device cache is reset with the core
ruleset keep: 0..HRSP_DEPTH do
  rule "core reset"
    !reset_used & keep <= hrsp_count & (CORE_RESET_KEEPS_EGRESS | keep = 0)
  ==>
  var answered: boolean;
  begin
    reset_used := true;
    clear_engine();
    clear_device();

    for i: 0..HRSP_DEPTH-1 do
      if i >= keep then
        undefine hrsp[i];
      end;
    end;
    hrsp_count := keep;
    hrsp_void := keep;

    for l: line_t do
      latest[l] := host[l].memory;
      answered := false;
      for i: 0..HRSP_DEPTH-1 do
        if i < keep then
          if hrsp[i].line = l then
            if hrsp[i].kind != MSG_RESPONSE then
              latest[l] := hrsp[i].data;
            end;
            if hrsp[i].kind != MSG_WRITEBACK then
              answered := true;
            end;
          end;
        end;
      end;
      for i: 0..INGRESS_DEPTH-1 do
        if i < ingress_count then
          if ingress[i].line = l then
            answered := true;
          end;
        end;
      end;
      if host[l].snooping & !answered then
        if CORE_RESET_TIMEOUT then
          host[l].snooping := false;
          undefine host[l].op;
        else
          error "core reset lost a snoop";
        end;
      end;
      if CORE_RESET_TIMEOUT then
        host[l].view := ST_I;
      end;
    end;
  end;
end;

rule "link reset"
  !reset_used
==>
begin
  reset_used := true;
  clear_engine();
  clear_device();
  ingress_count := 0;
  undefine ingress;
  hrsp_count := 0;
  hrsp_void := 0;
  undefine hrsp;
  for l: line_t do
    host[l].view := ST_I;
    host[l].snooping := false;
    undefine host[l].op;
    latest[l] := host[l].memory;
  end;
end;

-- properties

invariant "single writer"
  forall l: line_t do
    (device_state(l) = ST_E -> host[l].view = ST_E) &
    (device_state(l) = ST_S -> host[l].view != ST_I)
  end;

invariant "one way per line"
  forall v: way_t do
    forall w: way_t do
      (v != w & way[v].state != ST_I & way[w].state != ST_I -> way[v].tag != way[w].tag) &
      (v != w & cache[v].state != ST_I & cache[w].state != ST_I -> cache[v].tag != cache[w].tag)
    end
  end;

invariant "a line in the buffer is not cached"
  forall k: slot_t do
    ((slot[k].phase = PH_FILL & slot[k].answer != ANS_CLEAN) |
     slot[k].phase = PH_PARKED | slot[k].phase = PH_DRAIN) ->
      (!device_holds(slot[k].line) &
       forall w: way_t do way[w].state = ST_I | way[w].tag != slot[k].line end)
  end;

liveness "every request completes"
  forall l: line_t do !host[l].snooping end &
  ingress_count = 0 & snoop_count = 0 & local_count = 0 & crossbar_count = 0 &
  lsnp_count = 0 & hrsp_count = 0 &
  forall k: slot_t do
    (slot[k].phase = PH_FREE | slot[k].phase = PH_PARKED) & slot[k].answer = ANS_NONE
  end;
