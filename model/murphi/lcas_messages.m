-- LCAS source and sink of one group, exchanged as messages with path delays

const
  MEMBERS: 2;
  PERIODS: 7;
  PATH_DEPTH: 2;
  QUEUE_DEPTH: 3;
  FAILURES: 1;
  -- a member in ADD counts toward the group's release before its first NORM or EOS
  ADD_JOINS_RELEASE: true;
  -- a failed member rejoins only through a packet received after it recovered
  FAIL_CLEARS_CTRL: true;

type
  member_t: 0..MEMBERS-1;
  order_t: 0..MEMBERS-1;
  size_t: 0..MEMBERS;
  period_t: 0..PERIODS;
  ctrl_t: enum { IDLE, ADD, NORM, EOS, DNU };
  sink_state_t: enum { SINK_IDLE, SINK_OK };
  kind_t: enum { PACKET, DATA };

  message_t: record
    kind: kind_t;
    ctrl: ctrl_t;
    sq: order_t;
    period: period_t;
    used: boolean;
    order: order_t;
  end;

  path_t: record
    count: 0..PATH_DEPTH;
    slot: array [0..PATH_DEPTH-1] of message_t;
  end;

  event_t: record
    member: member_t;
    ctrl: ctrl_t;
    sq: order_t;
    period: period_t;
  end;

  table_t: record
    count: size_t;
    member: array [order_t] of member_t;
  end;

  announce_t: record
    ctrl: ctrl_t;
    sq: order_t;
  end;

var
  -- source
  plan: array [member_t] of announce_t;
  announced: array [member_t] of announce_t;
  sent: period_t;
  next_kind: kind_t;
  source_mst_fail: array [member_t] of boolean;
  source_mst_period: array [member_t] of period_t;
  add_period: array [member_t] of period_t;
  awaiting_rsack: boolean;
  change_period: period_t;
  adds_left: 0..1;
  removes_left: 0..1;

  -- paths; MST and RS-Ack reach the source as levels, sampled after a delay
  path: array [member_t] of path_t;
  source_rsack: boolean;
  failures_left: 0..FAILURES;
  failed: array [member_t] of boolean;
  hit: array [member_t] of boolean;

  -- sink
  record_ctrl: array [member_t] of ctrl_t;
  record_sq: array [member_t] of order_t;
  sink_state: array [member_t] of sink_state_t;
  mst_fail: array [member_t] of boolean;
  mst_period: array [member_t] of period_t;
  queue_count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of event_t;
  table: table_t;
  pending: table_t;
  pending_valid: boolean;
  pending_period: period_t;
  read_period: period_t;
  rsack: boolean;
  rsack_period: period_t;

function data_ctrl(ctrl: ctrl_t): boolean;
begin
  return ctrl = NORM | ctrl = EOS;
end;

function in_table(t: table_t; m: member_t): boolean;
begin
  for i: order_t do
    if i < t.count & t.member[i] = m then
      return true;
    endif;
  endfor;
  return false;
end;

function same_table(a: table_t; b: table_t): boolean;
begin
  if a.count != b.count then
    return false;
  endif;
  for i: order_t do
    if i < a.count & a.member[i] != b.member[i] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_table(var t: table_t);
begin
  t.count := 0;
  undefine t.member;
end;

-- active members in SQ order, ties by member index
function build_table(): table_t;
var
  t: table_t;
  taken: array [member_t] of boolean;
  best: member_t;
  found: boolean;
begin
  clear_table(t);
  for m: member_t do
    taken[m] := failed[m] | !(sink_state[m] = SINK_OK & data_ctrl(record_ctrl[m]));
  endfor;
  for i: order_t do
    found := false;
    best := 0;
    for m: member_t do
      if !taken[m] then
        if !found | record_sq[m] < record_sq[best] then
          best := m;
          found := true;
        endif;
      endif;
    endfor;
    if found then
      t.member[t.count] := best;
      t.count := t.count + 1;
      taken[best] := true;
    endif;
  endfor;
  return t;
end;

function releases(m: member_t): boolean;
begin
  if failed[m] then
    return false;
  endif;
  if in_table(table, m) | (pending_valid & in_table(pending, m)) then
    return true;
  endif;
  return sink_state[m] = SINK_OK & (data_ctrl(record_ctrl[m]) | record_ctrl[m] = DNU
                                    | (ADD_JOINS_RELEASE & record_ctrl[m] = ADD));
end;

procedure report_mst(m: member_t);
begin
  mst_fail[m] := failed[m] | sink_state[m] != SINK_OK;
end;

procedure remove_now(m: member_t);
var
  t: table_t;
begin
  clear_table(t);
  for i: order_t do
    if i < table.count & table.member[i] != m then
      t.member[t.count] := table.member[i];
      t.count := t.count + 1;
    endif;
  endfor;
  table := t;
  if pending_valid then
    clear_table(t);
    for i: order_t do
      if i < pending.count & pending.member[i] != m then
        t.member[t.count] := pending.member[i];
        t.count := t.count + 1;
      endif;
    endfor;
    pending := t;
  endif;
end;

function carried(m: member_t; period: period_t): boolean;
begin
  for i: 0..PATH_DEPTH-1 do
    if i < path[m].count then
      if path[m].slot[i].kind = DATA & path[m].slot[i].period = period & path[m].slot[i].used then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure purge(m: member_t);
var
  kept: 0..QUEUE_DEPTH;
begin
  kept := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].member != m then
      queue[kept] := queue[i];
      kept := kept + 1;
    endif;
  endfor;
  for i: 0..QUEUE_DEPTH-1 do
    if i >= kept then
      undefine queue[i];
    endif;
  endfor;
  queue_count := kept;
end;

procedure push(m: member_t; message: message_t);
begin
  path[m].slot[path[m].count] := message;
  path[m].count := path[m].count + 1;
end;

procedure pop(m: member_t);
begin
  for i: 0..PATH_DEPTH-2 do
    path[m].slot[i] := path[m].slot[i + 1];
  endfor;
  path[m].count := path[m].count - 1;
  undefine path[m].slot[path[m].count];
end;

function highest_sq(): order_t;
var
  top: order_t;
begin
  top := 0;
  for m: member_t do
    if plan[m].ctrl != IDLE & plan[m].ctrl != ADD & plan[m].sq > top then
      top := plan[m].sq;
    endif;
  endfor;
  return top;
end;

function members_in_sequence(): size_t;
var
  count: size_t;
begin
  count := 0;
  for m: member_t do
    if data_ctrl(plan[m].ctrl) | plan[m].ctrl = DNU then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

startstate "provisioned"
begin
  for m: member_t do
    plan[m].ctrl := IDLE;
    plan[m].sq := 0;
    record_ctrl[m] := IDLE;
    record_sq[m] := 0;
    sink_state[m] := SINK_IDLE;
    mst_fail[m] := true;
    source_mst_fail[m] := true;
    source_mst_period[m] := 0;
    mst_period[m] := 0;
    add_period[m] := 0;
    failed[m] := false;
    hit[m] := false;
    path[m].count := 0;
    undefine path[m].slot;
  endfor;

  -- the last member waits to be added, the others carry the group
  for m: member_t do
    if m < MEMBERS - 1 then
      plan[m].ctrl := NORM;
      plan[m].sq := m;
    endif;
  endfor;
  plan[MEMBERS - 2].ctrl := EOS;
  for m: 0..MEMBERS-2 do
    record_ctrl[m] := plan[m].ctrl;
    record_sq[m] := plan[m].sq;
    sink_state[m] := SINK_OK;
    mst_fail[m] := false;
    source_mst_fail[m] := false;
  endfor;
  announced := plan;
  table := build_table();
  clear_table(pending);
  pending_valid := false;
  pending_period := 0;
  read_period := 0;
  rsack := false;
  sent := 0;
  next_kind := DATA;
  awaiting_rsack := false;
  adds_left := 1;
  removes_left := 1;
  failures_left := FAILURES;
  source_rsack := false;
  rsack_period := 0;
  change_period := 0;
  queue_count := 0;
  undefine queue;
end;

-- source: one message on every member's path, data and packets alternating
rule "source sends"
  sent < PERIODS & forall m: member_t do path[m].count < PATH_DEPTH endforall
==>
var
  message: message_t;
  rank: size_t;
begin
  for m: member_t do
    undefine message;
    message.kind := next_kind;
    message.period := sent;
    if next_kind = DATA then
      message.used := data_ctrl(announced[m].ctrl);
      rank := 0;
      for other: member_t do
        if data_ctrl(announced[other].ctrl) & announced[other].sq < announced[m].sq then
          rank := rank + 1;
        endif;
      endfor;
      if message.used then
        message.order := rank;
      endif;
    else
      message.ctrl := plan[m].ctrl;
      message.sq := plan[m].sq;
    endif;
    push(m, message);
  endfor;
  if next_kind = DATA then
    next_kind := PACKET;
    sent := sent + 1;
  else
    -- a change is acknowledged only by a switch at or after its own boundary
    for m: member_t do
      if plan[m].ctrl != announced[m].ctrl | plan[m].sq != announced[m].sq then
        if awaiting_rsack & change_period = 0 then
          change_period := sent;
        endif;
      endif;
    endfor;
    for m: member_t do
      if plan[m].ctrl = ADD & announced[m].ctrl != ADD then
        add_period[m] := sent;
      endif;
    endfor;
    announced := plan;
    next_kind := DATA;
  endif;
end;

ruleset m: member_t do
  rule "source adds a member"
    adds_left > 0 & !awaiting_rsack & plan[m].ctrl = IDLE
  ==>
  begin
    adds_left := adds_left - 1;
    plan[m].ctrl := ADD;
    plan[m].sq := members_in_sequence();
  end;

  -- MST counts only when it was set by the ADD packet or later
  rule "source puts the added member in sequence"
    plan[m].ctrl = ADD & announced[m].ctrl = ADD & !source_mst_fail[m] & !awaiting_rsack
    & add_period[m] != 0 & source_mst_period[m] >= add_period[m]
  ==>
  begin
    for other: member_t do
      if plan[other].ctrl = EOS then
        plan[other].ctrl := NORM;
      endif;
    endfor;
    plan[m].sq := members_in_sequence();
    plan[m].ctrl := EOS;
    add_period[m] := 0;
    awaiting_rsack := true;
  end;

  rule "source removes a member"
    removes_left > 0 & !awaiting_rsack & data_ctrl(plan[m].ctrl) & members_in_sequence() > 1
  ==>
  var
    gone: order_t;
  begin
    removes_left := removes_left - 1;
    gone := plan[m].sq;
    plan[m].ctrl := IDLE;
    plan[m].sq := 0;
    for other: member_t do
      if plan[other].ctrl != IDLE & plan[other].ctrl != ADD & plan[other].sq > gone then
        plan[other].sq := plan[other].sq - 1;
      endif;
    endfor;
    for other: member_t do
      if plan[other].ctrl = NORM & plan[other].sq = highest_sq() then
        plan[other].ctrl := EOS;
      endif;
    endfor;
    awaiting_rsack := true;
  end;

  rule "path fails"
    failures_left > 0 & !failed[m]
  ==>
  begin
    failures_left := failures_left - 1;
    failed[m] := true;
    hit[m] := true;
    if FAIL_CLEARS_CTRL then
      record_ctrl[m] := DNU;
      purge(m);
    endif;
    remove_now(m);
    report_mst(m);
  end;

  rule "path recovers"
    failed[m]
  ==>
  begin
    failed[m] := false;
    report_mst(m);
  end;

  -- sink: a control packet goes to the event queue, data waits for the read
  -- the queue drains within cycles while packets are milliseconds apart, so a full queue holds the path
  rule "packet arrives"
    path[m].count > 0 & path[m].slot[0].kind = PACKET & (failed[m] | queue_count < QUEUE_DEPTH)
  ==>
  begin
    if !failed[m] then
      queue[queue_count].member := m;
      queue[queue_count].ctrl := path[m].slot[0].ctrl;
      queue[queue_count].sq := path[m].slot[0].sq;
      queue[queue_count].period := path[m].slot[0].period;
      queue_count := queue_count + 1;
    endif;
    pop(m);
  end;

  rule "data behind the read position is dropped"
    path[m].count > 0 & path[m].slot[0].kind = DATA & path[m].slot[0].period < read_period
  ==>
  begin
    pop(m);
  end;
end;

-- the sink acts on one event; a rebuild for another boundary waits for the pending switch
rule "sink acts on a control packet"
  queue_count > 0 & !(pending_valid & pending_period != queue[0].period)
==>
var
  event: event_t;
  m: member_t;
  t: table_t;
begin
  event := queue[0];
  m := event.member;
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  if event.ctrl = ADD & in_table(table, m) then
    error "ADD for an active member";
  endif;
  if sink_state[m] = SINK_IDLE & data_ctrl(event.ctrl) then
    error "NORM or EOS without ADD";
  endif;

  record_ctrl[m] := event.ctrl;
  record_sq[m] := event.sq;
  if record_ctrl[m] = IDLE then
    sink_state[m] := SINK_IDLE;
  elsif !failed[m] then
    sink_state[m] := SINK_OK;
  endif;
  report_mst(m);
  mst_period[m] := event.period;

  -- a packet for a boundary already read changes the record only
  t := build_table();
  if event.period < read_period then
    return;
  endif;
  if pending_valid then
    if !same_table(t, pending) then
      pending := t;
    endif;
  elsif !same_table(t, table) then
    pending := t;
    pending_valid := true;
    pending_period := event.period;
  endif;
  if pending_valid & pending_period < read_period then
    error "switch position already passed";
  endif;
end;

-- a queued event for this boundary is acted on first
rule "sink reads one period"
  read_period < PERIODS
  & forall i: 0..QUEUE_DEPTH-1 do i >= queue_count | queue[i].period > read_period endforall
  & forall m: member_t do
      !releases(m) | (path[m].count > 0 & path[m].slot[0].kind = DATA & path[m].slot[0].period = read_period)
    endforall
==>
var
  impaired: boolean;
begin
  if pending_valid & pending_period = read_period then
    table := pending;
    clear_table(pending);
    pending_valid := false;
    rsack := !rsack;
    rsack_period := read_period;
  endif;

  -- ownership, data and order; a failure loses payload until the source stops using the member
  impaired := exists m: member_t do hit[m] & carried(m, read_period) endexists;
  for i: order_t do
    if i < table.count & !impaired then
      if !releases(table.member[i]) then
        error "table member outside the release set";
      endif;
      if !path[table.member[i]].slot[0].used then
        error "payload read from a member that carries none";
      endif;
      if path[table.member[i]].slot[0].order != i then
        error "payload read out of sequence order";
      endif;
    endif;
  endfor;
  for m: member_t do
    if !failed[m] & !(carried(m, read_period) & !in_table(table, m)) then
      hit[m] := false;
    endif;
    if carried(m, read_period) & !impaired & !in_table(table, m) then
      error "payload of an active member not read";
    endif;
    if path[m].count > 0 & path[m].slot[0].kind = DATA & path[m].slot[0].period = read_period then
      pop(m);
    endif;
  endfor;
  read_period := read_period + 1;
end;

-- source: feedback from the sink
rule "RS-Ack reaches the source"
  source_rsack != rsack
==>
begin
  source_rsack := rsack;
  if awaiting_rsack & change_period != 0 & rsack_period >= change_period then
    awaiting_rsack := false;
    change_period := 0;
  endif;
end;

ruleset m: member_t do
  rule "MST reaches the source"
    source_mst_fail[m] != mst_fail[m] | source_mst_period[m] != mst_period[m]
  ==>
  begin
    source_mst_fail[m] := mst_fail[m];
    source_mst_period[m] := mst_period[m];
    if mst_fail[m] & data_ctrl(plan[m].ctrl) then
      plan[m].ctrl := DNU;
    elsif !mst_fail[m] & plan[m].ctrl = DNU then
      if plan[m].sq = highest_sq() then
        plan[m].ctrl := EOS;
      else
        plan[m].ctrl := NORM;
      endif;
    endif;
  end;
end;

rule "finished"
  sent = PERIODS & read_period = PERIODS & queue_count = 0
  & forall m: member_t do path[m].count = 0 endforall
==>
begin
end;

invariant "no failed member in the table"
  forall i: order_t do
    i >= table.count | !failed[table.member[i]]
  endforall;
