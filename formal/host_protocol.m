-- UDP command protocol of the host port, two hosts against one image

const
  -- 0 is the design. Planted faults:
  --   1 the image matches a retry on client and sequence, not session
  --   2 the image keeps one stored reply for all clients
  --   3 the image executes a delayed copy of an older command
  --   4 a restarted host reuses its address at once, old copies in flight
  --   5 the image drops a retry instead of resending the stored reply
  --   6 the image runs a stamped command without comparing its start count
  fault: 0;

  -- the image may restart once, losing its stored replies
  image_restart: true;

  -- The last command of a session is stamped (a hold, readback or reboot):
  -- it names the start count it was meant for, and runs only in that start.
  stamped: true;

  DATAGRAMS: 2;
  COMMANDS: 2;
  SEQUENCES: 4;
  ENTRIES: 2;

type
  host_t: 0..1;
  session_t: 0..2;
  sequence_t: 0..SEQUENCES-1;
  index_t: 0..COMMANDS-1;
  count_t: 0..COMMANDS;
  start_t: 0..1;
  entry_t: 0..ENTRIES-1;
  lookup_t: 0..ENTRIES;
  place_t: scalarset(DATAGRAMS);
  kind_t: enum { Free, Command, Reply };

  -- origin_* is a ghost naming the command whose execution made a reply
  datagram_t: record
    kind: kind_t;
    client: host_t;
    session: session_t;
    sequence: sequence_t;
    index: index_t;
    origin_session: session_t;
    origin_index: index_t;
    stamp: start_t;
  end;

  host_state_t: record
    session: session_t;
    started: boolean;
    first: sequence_t;
    done: count_t;
    waiting: boolean;
    stamp: start_t;
  end;

  entry_state_t: record
    valid: boolean;
    client: host_t;
    session: session_t;
    sequence: sequence_t;
    origin_session: session_t;
    origin_index: index_t;
  end;

var
  network: array [place_t] of datagram_t;
  host: array [host_t] of host_state_t;
  stored: array [entry_t] of entry_state_t;

  -- ghosts
  executed: array [session_t] of array [index_t] of 0..2;
  may_rerun: array [session_t] of array [index_t] of boolean;
  host_restarted: boolean;
  may_restart: boolean;
  image_restarted: boolean;
  image_start: start_t;
  refused: array [session_t] of array [index_t] of boolean;

function stamped_command(i: index_t): boolean;
begin
  return stamped & i = COMMANDS - 1;
end;

function sequence_of(h: host_t): sequence_t;
begin
  return (host[h].first + host[h].done) % SEQUENCES;
end;

function command_in_flight(s: session_t): boolean;
begin
  return exists p: place_t do
    network[p].kind = Command & network[p].session = s
  endexists;
end;

function any_command_in_flight(): boolean;
begin
  return exists p: place_t do network[p].kind = Command endexists;
end;

procedure clear_place(p: place_t);
begin
  network[p].kind := Free;
  undefine network[p].client;
  undefine network[p].session;
  undefine network[p].sequence;
  undefine network[p].index;
  undefine network[p].origin_session;
  undefine network[p].origin_index;
  undefine network[p].stamp;
end;

procedure clear_entry(e: entry_t);
begin
  stored[e].valid := false;
  undefine stored[e].client;
  undefine stored[e].session;
  undefine stored[e].sequence;
  undefine stored[e].origin_session;
  undefine stored[e].origin_index;
end;

-- The reply leaves on the first free place, or is lost when the network is full.
procedure send_reply(e: entry_t);
var sent: boolean;
begin
  sent := false;
  for p: place_t do
    if !sent & network[p].kind = Free then
      network[p].kind := Reply;
      network[p].client := stored[e].client;
      network[p].session := stored[e].session;
      network[p].sequence := stored[e].sequence;
      network[p].origin_session := stored[e].origin_session;
      network[p].origin_index := stored[e].origin_index;
      sent := true;
    endif;
  endfor;
end;

-- ENTRIES when the client has none
function find_entry(client: host_t): lookup_t;
var found: lookup_t;
begin
  found := ENTRIES;
  if fault = 2 then
    -- a single stored reply for every client
    if stored[0].valid & stored[0].client = client then
      found := 0;
    endif;
    return found;
  endif;
  for e: entry_t do
    if stored[e].valid & stored[e].client = client then
      found := e;
    endif;
  endfor;
  return found;
end;

-- There is an entry for every client, so one is free whenever a client has none.
function free_entry(): entry_t;
var found: lookup_t;
begin
  if fault = 2 then
    return 0;
  endif;

  found := ENTRIES;
  for e: entry_t do
    if !stored[e].valid then
      found := e;
    endif;
  endfor;
  assert found != ENTRIES "no free entry";
  return found;
end;

procedure execute(d: datagram_t; e: entry_t);
begin
  -- A stamped command of an earlier start is answered with status 8, and
  -- the reply is kept for its retries like any other.
  if stamped_command(d.index) & d.stamp != image_start & fault != 6 then
    refused[d.session][d.index] := true;
  else
    -- at most once per host, session and sequence
    assert executed[d.session][d.index] = 0
      | (executed[d.session][d.index] = 1 & may_rerun[d.session][d.index])
      "command executed twice";
    executed[d.session][d.index] := executed[d.session][d.index] + 1;
  endif;

  stored[e].valid := true;
  stored[e].client := d.client;
  stored[e].session := d.session;
  stored[e].sequence := d.sequence;
  stored[e].origin_session := d.session;
  stored[e].origin_index := d.index;
  send_reply(e);
end;

procedure image_receive(d: datagram_t);
var e: lookup_t;
    distance: 0..SEQUENCES-1;
    same_session: boolean;
begin
  e := find_entry(d.client);

  if e = ENTRIES then
    execute(d, free_entry());
    return;
  endif;

  same_session := stored[e].session = d.session;
  if fault = 1 then
    same_session := true;
  endif;

  if !same_session then
    execute(d, e);
    return;
  endif;

  distance := (d.sequence + SEQUENCES - stored[e].sequence) % SEQUENCES;
  if distance = 0 then
    assert stored[e].origin_session = d.session & stored[e].origin_index = d.index
      "stored reply resent for another command";
    if fault != 5 then
      send_reply(e);
    endif;
  elsif distance < SEQUENCES / 2 then
    execute(d, e);
  elsif fault = 3 then
    execute(d, e);
  else
    -- a delayed copy of an older command
  endif;
end;

procedure host_receive(h: host_t; d: datagram_t);
begin
  if !host[h].started | d.session != host[h].session then
    -- a reply of an earlier session
    return;
  endif;
  if d.sequence != sequence_of(h) then
    -- a copy of an older reply
    return;
  endif;

  if !host[h].waiting then
    error "reply to a command not sent";
  endif;
  assert d.origin_session = host[h].session & d.origin_index = host[h].done
    "reply accepted for another command";
  host[h].waiting := false;
  host[h].done := host[h].done + 1;
  undefine host[h].stamp;
end;

startstate
begin
  for p: place_t do
    clear_place(p);
  endfor;

  for e: entry_t do
    clear_entry(e);
  endfor;

  for h: host_t do
    host[h].started := false;
    undefine host[h].first;
    host[h].done := 0;
    host[h].waiting := false;
    undefine host[h].stamp;
  endfor;
  host[0].session := 0;
  host[1].session := 2;

  -- the first session of host 0 numbers from 0 without loss of generality
  host[0].started := true;
  host[0].first := 0;

  for s: session_t do
    for i: index_t do
      executed[s][i] := 0;
      may_rerun[s][i] := false;
      refused[s][i] := false;
    endfor;
  endfor;
  host_restarted := false;
  may_restart := true;
  image_restarted := false;
  image_start := 0;
end;

-- Hosts

-- Host 1 starts on the same number as host 0, and the restarted host 0 on any.
rule "host 1 begins numbering"
  !host[1].started
==>
begin
  host[1].started := true;
  host[1].first := 0;
end;

ruleset s: sequence_t do
  rule "host 0 begins numbering"
    !host[0].started
  ==>
  begin
    host[0].started := true;
    host[0].first := s;
  end;
end;

ruleset h: host_t; p: place_t do
  rule "host sends next command"
    host[h].started & !host[h].waiting & host[h].done < COMMANDS
    & network[p].kind = Free
  ==>
  begin
    host[h].waiting := true;
    host[h].stamp := image_start;
    network[p].kind := Command;
    network[p].client := h;
    network[p].session := host[h].session;
    network[p].sequence := sequence_of(h);
    network[p].index := host[h].done;
    network[p].stamp := image_start;
  end;

  rule "host retries"
    host[h].waiting & network[p].kind = Free
  ==>
  begin
    network[p].kind := Command;
    network[p].client := h;
    network[p].session := host[h].session;
    network[p].sequence := sequence_of(h);
    network[p].index := host[h].done;
    network[p].stamp := host[h].stamp;
  end;
end;

-- A restart keeps the client address and port. The host stays quiet until
-- every command of its old session has left the network.
rule "host 0 restarts with a new session"
  may_restart & !host_restarted
  & (fault = 4 | !command_in_flight(host[0].session))
==>
begin
  host_restarted := true;
  host[0].session := 1;
  host[0].started := false;
  undefine host[0].first;
  host[0].done := 0;
  host[0].waiting := false;
  undefine host[0].stamp;
end;

-- Lets the liveness checks see every state with no restart to come.
rule "host 0 will not restart"
  may_restart
==>
begin
  may_restart := false;
end;

-- Image

rule "image restarts"
  image_restart & !image_restarted & !any_command_in_flight()
==>
begin
  image_restarted := true;
  image_start := 1;
  for e: entry_t do
    clear_entry(e);
  endfor;

  -- Only an unstamped command whose host is still waiting for it may run
  -- again.
  for h: host_t do
    if host[h].waiting & !stamped_command(host[h].done) then
      may_rerun[host[h].session][host[h].done] := true;
    endif;
  endfor;
end;

-- Network

ruleset p: place_t do
  rule "deliver"
    network[p].kind != Free
  ==>
  var d: datagram_t;
  begin
    d := network[p];
    clear_place(p);
    switch d.kind
      case Command:
        image_receive(d);
      case Reply:
        host_receive(d.client, d);
      else
        error "datagram of no known kind";
    endswitch;
  end;

  rule "lose"
    network[p].kind != Free
  ==>
  begin
    clear_place(p);
  end;
end;

ruleset p: place_t; q: place_t do
  rule "duplicate"
    network[p].kind != Free & network[q].kind = Free
  ==>
  begin
    network[q] := network[p];
  end;
end;

-- Properties

invariant "one stored reply per client"
  forall e: entry_t do forall f: entry_t do
    (e != f & stored[e].valid & stored[f].valid) -> stored[e].client != stored[f].client
  endforall endforall;

invariant "accepted commands were executed"
  forall h: host_t do forall i: index_t do
    (host[h].started & i < host[h].done)
    -> (executed[host[h].session][i] > 0 | refused[host[h].session][i])
  endforall endforall;

liveness "host 0 completes its session"
  host[0].done = COMMANDS;

liveness "host 1 completes its session"
  host[1].done = COMMANDS;
