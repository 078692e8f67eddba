-- Slot table of the sample store among sequencer, bank streams, MAC and hold

const
  -- 0 is the design. Planted faults:
  --   1 a ping start writes slot 0 of its bank even when it is held
  --   2 a ping starts before the MAC array has the previous ping's partners
  --   3 a hold is accepted on a slot that is not complete
  --   4 replay words carry no stream tag and are never flushed
  --   5 the write count is retired when a word leaves the FIFO, not the pads
  --   6 hold and release do not wait for a readback in progress
  --   7 the quantizer writes before the bank has taken its write command
  --   8 the sequencer ignores the sram peer-reset flag
  --   9 the replay covers the current record, not the shorter partner's
  --  10 the sequencer ignores the link peer-reset flag
  --  11 readback words are passed on without their tag check
  --  12 readback reads go ahead of replay reads
  --  13 an SRAM reset does not drain the readback FIFO
  --  14 the readback engine's time-out does not stop the bank's readback
  --  15 the readback engine does not watch bank_ready while it waits
  fault: 0;
  -- timeouts on the cross-domain waits, which may fire at any time
  backstop: true;
  -- the readback engine's own time-out, and whether the host reads back
  readback_timeout: true;
  readback: true;

  -- records of one cell as well as two, so that a partner can be shorter
  SHORTEST: 1;
  CELLS: 2;
  RESETS: 2;
  NONE: 4;
  OLD: 3;

  -- readback tags are two bits, and the read pipeline and readback FIFO
  -- together hold this many words
  TAGS: 4;
  READBACK_WORDS: 1;
  READBACK_LONGEST: 2;
  -- readbacks of any part of the held record, or only of all of it
  readback_parts: true;

type
  bank_t: 0..1;
  slot_t: 0..3;
  slot_ref_t: 0..4;
  cell_t: 0..CELLS-1;
  count_t: 0..CELLS;
  credit_t: 0..2;
  command_t: enum { NoCommand, WriteStart, ReplayStart, StreamStop };
  mode_t: enum { Idle, Writing, Replaying };
  domain_t: enum { Link, Sram, Core };
  tag_t: 0..TAGS-1;
  readback_length_t: 0..READBACK_LONGEST;
  readback_queue_t: 0..READBACK_WORDS;
  engine_state_t: enum { EngineIdle, EngineWaiting, EngineAnswer };

  -- ghost: what a readback word holds when the bank reads it
  readback_data_t: enum { HeldData, NotHeld, BeingWritten, OtherData };

  -- Readbacks are named by age like pings: 0 is the last one the engine
  -- started, 1 the one before. Nothing older is ever in flight.
  readback_age_t: 0..1;

  -- Pings are named by age: 0 is the last ping started, 1 the one before,
  -- and OLD any older one. Every start ages them all.
  age_t: 0..OLD;

  ping_state_t: record
    active: boolean;
    slot: slot_t;
    length: count_t;
    partner: slot_ref_t;
    partner_cells: count_t;
    dropped: boolean;
    received: count_t;
    quantized: count_t;
    settled: boolean;
    correlated: count_t;
  end;

  write_word_t: record
    valid: boolean;
    age: age_t;
    cell: cell_t;
  end;

  pad_word_t: record
    valid: boolean;
    slot: slot_t;
    age: age_t;
    cell: cell_t;
  end;

  -- good is a ghost: the word was the partner data its stream asked for
  replay_word_t: record
    valid: boolean;
    age: age_t;
    cell: cell_t;
    good: boolean;
  end;

  readback_word_t: record
    tag: tag_t;
    age: readback_age_t;
    cell: cell_t;
    data: readback_data_t;
  end;

  bank_state_t: record
    command: command_t;
    command_slot: slot_t;
    command_age: age_t;
    command_cells: count_t;
    mode: mode_t;
    slot: slot_t;
    age: age_t;
    cells: count_t;
    next_cell: count_t;
    write: write_word_t;
    pad: pad_word_t;
    replay: replay_word_t;
    -- words pushed and not yet retired at the pads, and retires not yet
    -- seen by the core side
    in_flight: credit_t;
    unseen: credit_t;

    -- readback, core side, and a start in the command FIFO
    readback_open: boolean;
    readback_tag: tag_t;
    readback_stopped: boolean;
    readback_command: boolean;
    readback_command_tag: tag_t;
    readback_command_slot: slot_t;
    readback_command_cell: cell_t;
    readback_command_words: readback_length_t;

    -- readback, SRAM side
    readback_left: readback_length_t;
    readback_slot: slot_t;
    readback_next: cell_t;
    readback_read_tag: tag_t;
    readback_age: readback_age_t;

    -- read pipeline and readback FIFO, oldest first
    readback_words: array [0..READBACK_WORDS-1] of readback_word_t;
    readback_word_count: readback_queue_t;
  end;

  -- The engine takes the held slot at the start and waits for the words
  -- first .. first + words - 1.
  engine_t: record
    state: engine_state_t;
    slot: slot_t;
    first: cell_t;
    words: readback_length_t;
    received: readback_length_t;
    start_pending: boolean;
    returned: boolean;
  end;

var
  -- core domain: sequencer, slot table, MAC array, host port
  complete: array [slot_t] of boolean;
  slot_age: array [slot_t] of age_t;
  slot_cells: array [slot_t] of count_t;
  held: slot_ref_t;
  first_ping: boolean;
  last_slot: slot_ref_t;
  peer_link: boolean;
  peer_sram: boolean;
  current: ping_state_t;
  previous: ping_state_t;
  engine: engine_t;

  -- link domain
  armed: boolean;

  -- sram domain
  bank: array [bank_t] of bank_state_t;

  in_reset: array [domain_t] of boolean;

  -- ghosts: which ping's data each slot holds, cell by cell
  owner: array [slot_t] of age_t;
  own: array [slot_t] of array [cell_t] of boolean;
  resets_left: 0..RESETS;

function bank_of(s: slot_t): bank_t;
begin
  return s / 2;
end;

function older(a: age_t): age_t;
begin
  if a = OLD then
    return OLD;
  endif;
  return a + 1;
end;

procedure clear_ping(var p: ping_state_t);
begin
  p.active := false;
  undefine p.slot;
  undefine p.length;
  undefine p.partner;
  undefine p.partner_cells;
  undefine p.dropped;
  undefine p.received;
  undefine p.quantized;
  undefine p.settled;
  undefine p.correlated;
end;

procedure clear_write(var w: write_word_t);
begin
  w.valid := false;
  undefine w.age;
  undefine w.cell;
end;

procedure clear_pad(var w: pad_word_t);
begin
  w.valid := false;
  undefine w.slot;
  undefine w.age;
  undefine w.cell;
end;

procedure clear_replay(var w: replay_word_t);
begin
  w.valid := false;
  undefine w.age;
  undefine w.cell;
  undefine w.good;
end;

procedure clear_command(b: bank_t);
begin
  bank[b].command := NoCommand;
  undefine bank[b].command_slot;
  undefine bank[b].command_age;
  undefine bank[b].command_cells;
end;

procedure stream_idle(b: bank_t);
begin
  bank[b].mode := Idle;
  undefine bank[b].slot;
  undefine bank[b].age;
  undefine bank[b].cells;
  undefine bank[b].next_cell;
end;

procedure issue(b: bank_t; c: command_t; s: slot_t; cells: count_t);
begin
  bank[b].command := c;
  bank[b].command_slot := s;
  bank[b].command_age := 0;
  bank[b].command_cells := cells;
end;

procedure issue_stop(b: bank_t);
begin
  bank[b].command := StreamStop;
  undefine bank[b].command_slot;
  undefine bank[b].command_age;
  undefine bank[b].command_cells;
end;

procedure forget_slot(s: slot_t);
begin
  undefine owner[s];
  for c: cell_t do own[s][c] := false; endfor;
end;

-- The content of a slot that is not complete is forgotten, because nothing
-- may read it and no word for it is queued.
procedure age_all();
begin
  for s: slot_t do
    if complete[s] then
      slot_age[s] := older(slot_age[s]);
      owner[s] := older(owner[s]);
    else
      forget_slot(s);
    endif;
  endfor;
  for b: bank_t do
    if bank[b].command = WriteStart | bank[b].command = ReplayStart then
      bank[b].command_age := older(bank[b].command_age);
    endif;
    if bank[b].mode != Idle then bank[b].age := older(bank[b].age); endif;
    if bank[b].write.valid then bank[b].write.age := older(bank[b].write.age); endif;
    if bank[b].pad.valid then bank[b].pad.age := older(bank[b].pad.age); endif;
    if bank[b].replay.valid then bank[b].replay.age := older(bank[b].replay.age); endif;
  endfor;
end;

-- A pad word cut short by a reset leaves its cell undefined.
procedure tear(b: bank_t);
begin
  if bank[b].pad.valid then
    own[bank[b].pad.slot][bank[b].pad.cell] := false;
  endif;
  clear_pad(bank[b].pad);
end;

-- Readback state

procedure clear_readback_command(b: bank_t);
begin
  bank[b].readback_command := false;
  undefine bank[b].readback_command_tag;
  undefine bank[b].readback_command_slot;
  undefine bank[b].readback_command_cell;
  undefine bank[b].readback_command_words;
end;

procedure clear_readback_word(var w: readback_word_t);
begin
  undefine w.tag;
  undefine w.age;
  undefine w.cell;
  undefine w.data;
end;

procedure readback_idle(b: bank_t);
begin
  bank[b].readback_left := 0;
  undefine bank[b].readback_slot;
  undefine bank[b].readback_next;
  undefine bank[b].readback_read_tag;
  undefine bank[b].readback_age;
end;

procedure drain_readback(b: bank_t);
begin
  for i: 0..READBACK_WORDS-1 do clear_readback_word(bank[b].readback_words[i]); endfor;
  bank[b].readback_word_count := 0;
end;

procedure clear_engine();
begin
  engine.state := EngineIdle;
  undefine engine.slot;
  undefine engine.first;
  undefine engine.words;
  undefine engine.received;
  undefine engine.start_pending;
  undefine engine.returned;
end;

procedure engine_answers(returned: boolean);
begin
  clear_engine();
  engine.state := EngineAnswer;
  engine.returned := returned;
end;

-- Every start ages the readbacks in flight. The host's guard keeps anything
-- older than the last readback from being left.
procedure age_readbacks();
begin
  for b: bank_t do
    for i: 0..READBACK_WORDS-1 do
      if i < bank[b].readback_word_count then
        bank[b].readback_words[i].age := 1;
      endif;
    endfor;
    if bank[b].readback_left > 0 then bank[b].readback_age := 1; endif;
  endfor;
end;

-- Tags are only compared with each other, and the open flag only matters
-- for words in flight. So when no command or word of a bank's readbacks is
-- left, its tag counter is set back to 0 and the flag cleared, which keeps
-- them from multiplying the states.
procedure rename_tags(b: bank_t);
begin
  if !bank[b].readback_command & bank[b].readback_left = 0
     & bank[b].readback_word_count = 0 then
    bank[b].readback_tag := 0;
    bank[b].readback_open := false;
  endif;
end;

-- Both sides of every crossing into the sram domain, and the bank streams
procedure reset_boundary(b: bank_t; drain: boolean);
begin
  clear_command(b);
  stream_idle(b);
  clear_write(bank[b].write);
  tear(b);
  clear_replay(bank[b].replay);
  bank[b].in_flight := 0;
  bank[b].unseen := 0;

  bank[b].readback_open := false;
  bank[b].readback_tag := 0;
  bank[b].readback_stopped := false;
  clear_readback_command(b);
  readback_idle(b);
  if drain then drain_readback(b); endif;
end;

-- A slot is being written while its bank's write stream points at it and a
-- word is queued or its ping has not settled, and while a word for it is at
-- the pads.
function being_written(s: slot_t): boolean;
var b: bank_t;
begin
  b := bank_of(s);
  return (bank[b].pad.valid & bank[b].pad.slot = s)
    | (bank[b].mode = Writing & bank[b].slot = s
       & (bank[b].write.valid
          | (current.active & !current.settled & current.slot = s)));
end;

-- A write word waits at the bank or is in the SRAM's pipeline.
function write_waiting(b: bank_t): boolean;
begin
  return bank[b].write.valid | bank[b].pad.valid;
end;

function replay_wanted(b: bank_t): boolean;
begin
  return bank[b].mode = Replaying & bank[b].next_cell < bank[b].cells
    & !bank[b].replay.valid;
end;

-- what a readback read of cell c of slot s returns
function readback_data(s: slot_t; c: cell_t): readback_data_t;
begin
  if held = NONE then return NotHeld; endif;
  if s != held then return NotHeld; endif;
  if being_written(s) then return BeingWritten; endif;
  if !complete[s] | isundefined(owner[s]) then return OtherData; endif;
  if owner[s] = slot_age[s] & own[s][c] then return HeldData; endif;
  return OtherData;
end;

-- A command crosses within a few cycles and a stopped readback's last word
-- leaves the FIFO within about 30, while two readbacks start at least one
-- command on the wire apart (90 byte times, 86 core cycles). So at a start
-- no command is still queued and nothing of the readback before the last
-- is left. Only planted faults 13 and 14 leave anything at all.
function readback_settled(): boolean;
begin
  return forall b: bank_t do
    !bank[b].readback_command
    & (bank[b].readback_left = 0 | bank[b].readback_age = 0)
    & forall i: 0..READBACK_WORDS-1 do
        i < bank[b].readback_word_count -> bank[b].readback_words[i].age = 0
      endforall
  endforall;
end;

function write_credit(b: bank_t): boolean;
begin
  return bank[b].in_flight + bank[b].unseen < 2;
end;

function write_idle(b: bank_t): boolean;
begin
  return bank[b].in_flight = 0 & bank[b].unseen = 0;
end;

function mac_done(p: ping_state_t): boolean;
begin
  return p.dropped | p.correlated = p.length;
end;

procedure drop(var p: ping_state_t);
begin
  p.dropped := true;
  p.settled := true;
end;

startstate
begin
  for s: slot_t do
    complete[s] := false;
    undefine slot_age[s];
    undefine slot_cells[s];
    forget_slot(s);
  endfor;
  held := NONE;
  first_ping := true;
  last_slot := NONE;
  peer_link := false;
  peer_sram := false;
  clear_ping(current);
  clear_ping(previous);
  clear_engine();

  armed := false;

  for b: bank_t do
    bank[b].pad.valid := false;
    reset_boundary(b, true);
  endfor;

  for d: domain_t do in_reset[d] := false; endfor;
  resets_left := RESETS;
end;

-- Sequencer

-- A ping starts only after the MAC array has taken the previous ping's last
-- partner word and the previous ping's slot has settled. It also waits until
-- no word of an earlier stream is left in a write or replay FIFO, so a stream
-- is never confused with one two pings older.
ruleset skip_hold: boolean; length: SHORTEST..CELLS do
  rule "ping starts"
    !in_reset[Core] & !peer_link & !peer_sram
    & bank[0].command = NoCommand & bank[1].command = NoCommand
    & write_idle(0) & write_idle(1)
    & ((!bank[0].replay.valid & !bank[1].replay.valid) | fault = 4)
    & (!current.active
       | (current.settled & (mac_done(current) | (fault = 2 & !previous.active))))
    & (!skip_hold | fault = 1)
  ==>
  var b: bank_t;
      s: slot_t;
      partner: slot_ref_t;
      cells: count_t;
  begin
    age_all();

    if current.active & !mac_done(current) then
      previous := current;
    endif;

    if first_ping | last_slot = NONE then
      b := 0;
    else
      b := 1 - bank_of(last_slot);
    endif;

    if held = b * 2 & !skip_hold then
      s := b * 2 + 1;
    else
      s := b * 2;
    endif;

    -- the partner covers the cells that both records hold
    partner := NONE;
    cells := 0;
    if !first_ping & last_slot != NONE then
      if complete[last_slot] then
        if slot_age[last_slot] = 1 then
          partner := last_slot;
          cells := slot_cells[last_slot];
          if length < cells | fault = 9 then
            cells := length;
          endif;
        endif;
      endif;
    endif;

    complete[s] := false;
    undefine slot_age[s];
    undefine slot_cells[s];
    forget_slot(s);

    current.active := true;
    current.slot := s;
    current.length := length;
    current.partner := partner;
    current.partner_cells := cells;
    current.dropped := false;
    current.received := 0;
    current.quantized := 0;
    current.settled := false;
    current.correlated := 0;

    -- a port in reset takes no command, so the ping is dropped at once
    if in_reset[Sram] then
      drop(current);
    else
      issue(b, WriteStart, s, length);
      if partner != NONE then
        issue(1 - b, ReplayStart, partner, cells);
      else
        issue_stop(1 - b);
      endif;
    endif;

    if in_reset[Link] then
      drop(current);
    else
      armed := !current.dropped;
    endif;

    last_slot := s;
    first_ping := false;
  end;
end;

rule "ping settles complete"
  !in_reset[Core] & current.active & !current.settled
  & current.quantized = current.length
  & write_idle(bank_of(current.slot))
  & (!peer_sram | fault = 8)
==>
begin
  complete[current.slot] := true;
  slot_age[current.slot] := 0;
  slot_cells[current.slot] := current.length;
  current.settled := true;
end;

rule "sequencer sees a link reset"
  !in_reset[Core] & peer_link
==>
begin
  if current.active & !current.settled & current.received < current.length
     & fault != 10 then
    drop(current);
  endif;
  armed := false;
  peer_link := false;
end;

-- Every ping that still writes or replays has lost its stream.
rule "sequencer sees an sram reset"
  !in_reset[Core] & peer_sram
==>
begin
  if fault != 8 then
    if current.active & !current.dropped
       & (!current.settled | (current.partner != NONE & !mac_done(current))) then
      armed := false;
      drop(current);
    endif;
    if previous.active & !previous.dropped & previous.partner != NONE
       & !mac_done(previous) then
      drop(previous);
    endif;
  endif;
  peer_sram := false;
end;

-- Link and quantizer

rule "link delivers a cell"
  !in_reset[Link] & !in_reset[Core] & armed
  & current.active & !current.dropped & current.received < current.length
==>
begin
  current.received := current.received + 1;
  if current.received = current.length then
    armed := false;
  endif;
end;

-- any link fault: code, CRC, marker, index, or a front end that never starts
rule "link drops the ping"
  !in_reset[Link] & !in_reset[Core] & armed
  & current.active & !current.dropped & current.received < current.length
==>
begin
  armed := false;
  drop(current);
end;

-- The readout waits until the bank has taken its write command, so no word
-- reaches the bank ahead of its stream. The write FIFO's full flag uses the
-- retire count that crossed back, and covers the FIFO and the pad stage.
rule "quantizer reads out a cell"
  !in_reset[Core] & !in_reset[Sram] & (!peer_sram | fault = 8)
  & current.active & !current.dropped & current.quantized < current.received
  & !bank[bank_of(current.slot)].write.valid
  & write_credit(bank_of(current.slot))
  & (bank[bank_of(current.slot)].command = NoCommand | fault = 7)
==>
var b: bank_t;
begin
  b := bank_of(current.slot);
  bank[b].write.valid := true;
  bank[b].write.age := 0;
  bank[b].write.cell := current.quantized;
  bank[b].in_flight := bank[b].in_flight + 1;
  current.quantized := current.quantized + 1;
end;

-- MAC array. It finishes the previous ping before it starts on the current one.

procedure take_partner(var p: ping_state_t; age: age_t);
var b: bank_t;
begin
  b := bank_of(p.partner);
  assert bank[b].replay.age = age "partner word of another stream";
  assert bank[b].replay.cell = p.correlated "partner cells out of order";
  assert bank[b].replay.good "partner is not the previous ping's data";
  clear_replay(bank[b].replay);
  p.correlated := p.correlated + 1;
end;

function wants(p: ping_state_t; age: age_t; b: bank_t): boolean;
begin
  return p.active & !p.dropped & p.partner != NONE & bank_of(p.partner) = b
    & p.correlated < p.quantized & p.correlated < p.partner_cells
    & (bank[b].replay.age = age | fault = 4);
end;

-- cells past the partner's record are flagged and skipped
function skips(p: ping_state_t): boolean;
begin
  return p.active & !p.dropped & p.correlated < p.quantized
    & (p.partner = NONE | p.correlated >= p.partner_cells);
end;

ruleset b: bank_t do
  rule "MAC takes a partner word"
    !in_reset[Core] & bank[b].replay.valid
    & ((previous.active & wants(previous, 1, b))
       | (!previous.active & wants(current, 0, b)))
  ==>
  begin
    if previous.active then
      take_partner(previous, 1);
    else
      take_partner(current, 0);
    endif;
  end;

  rule "MAC discards a word of another stream"
    !in_reset[Core] & bank[b].replay.valid & fault != 4
    & !(previous.active & !previous.dropped & previous.partner != NONE
        & bank_of(previous.partner) = b & bank[b].replay.age = 1)
    & !(current.active & !current.dropped & current.partner != NONE
        & bank_of(current.partner) = b & bank[b].replay.age = 0)
  ==>
  begin
    clear_replay(bank[b].replay);
  end;
end;

rule "MAC skips a cell without partner"
  !in_reset[Core]
  & ((previous.active & skips(previous)) | (!previous.active & skips(current)))
==>
begin
  if previous.active then
    previous.correlated := previous.correlated + 1;
  else
    current.correlated := current.correlated + 1;
  endif;
end;

rule "previous ping leaves the MAC array"
  previous.active & mac_done(previous)
==>
begin
  clear_ping(previous);
end;

-- Timeouts on cross-domain waits

rule "MAC times out on the replay"
  backstop & !in_reset[Core] & !previous.active & current.active & !current.dropped
  & current.partner != NONE & current.correlated < current.quantized
  & current.correlated < current.partner_cells
==>
begin
  drop(current);
end;

rule "MAC times out on the previous replay"
  backstop & !in_reset[Core] & previous.active & !previous.dropped
  & previous.partner != NONE
==>
begin
  drop(previous);
end;

rule "sequencer times out on the write"
  backstop & !in_reset[Core] & current.active & !current.settled
  & current.quantized = current.length
==>
begin
  drop(current);
end;

-- Bank controllers

ruleset b: bank_t do
  -- One ordered crossing carries all of a bank's stream commands, and a start
  -- ends the stream before it.
  rule "bank takes its command"
    !in_reset[Sram] & !in_reset[Core] & bank[b].command != NoCommand
  ==>
  begin
    switch bank[b].command
      case WriteStart:
        bank[b].mode := Writing;
        bank[b].slot := bank[b].command_slot;
        bank[b].age := bank[b].command_age;
        undefine bank[b].cells;
        undefine bank[b].next_cell;
      case ReplayStart:
        bank[b].mode := Replaying;
        bank[b].slot := bank[b].command_slot;
        bank[b].age := bank[b].command_age;
        bank[b].cells := bank[b].command_cells;
        bank[b].next_cell := 0;
      case StreamStop:
        stream_idle(b);
      else
        error "bank: command of no known kind";
    endswitch;
    clear_command(b);
  end;

  -- A word of another stream is dropped here, and still counts as retired.
  rule "bank moves a word to the pads"
    !in_reset[Sram] & !in_reset[Core] & bank[b].write.valid & !bank[b].pad.valid
  ==>
  begin
    if bank[b].mode = Writing & bank[b].write.age = bank[b].age then
      bank[b].pad.valid := true;
      bank[b].pad.slot := bank[b].slot;
      bank[b].pad.age := bank[b].write.age;
      bank[b].pad.cell := bank[b].write.cell;
      if fault = 5 then
        bank[b].in_flight := bank[b].in_flight - 1;
        bank[b].unseen := bank[b].unseen + 1;
      endif;
    else
      bank[b].in_flight := bank[b].in_flight - 1;
      bank[b].unseen := bank[b].unseen + 1;
    endif;
    clear_write(bank[b].write);
  end;

  rule "bank writes the SRAM"
    !in_reset[Sram] & bank[b].pad.valid
  ==>
  var s: slot_t;
      c: cell_t;
  begin
    s := bank[b].pad.slot;
    c := bank[b].pad.cell;
    assert held = NONE | s != held "held slot written";

    if isundefined(owner[s]) then
      owner[s] := bank[b].pad.age;
    elsif owner[s] != bank[b].pad.age then
      owner[s] := bank[b].pad.age;
      for k: cell_t do own[s][k] := false; endfor;
    endif;
    for k: cell_t do
      assert k >= c | own[s][k] "slot written out of cell order";
    endfor;
    own[s][c] := true;

    if fault != 5 then
      bank[b].in_flight := bank[b].in_flight - 1;
      bank[b].unseen := bank[b].unseen + 1;
    endif;
    clear_pad(bank[b].pad);
  end;

  -- Writes go first, then replay, and readback takes what is left.
  rule "bank reads a replay word"
    !in_reset[Sram] & !in_reset[Core]
    & bank[b].mode = Replaying & bank[b].next_cell < bank[b].cells
    & !bank[b].replay.valid & !bank[b].write.valid & !bank[b].pad.valid
  ==>
  var s: slot_t;
      c: cell_t;
  begin
    s := bank[b].slot;
    c := bank[b].next_cell;
    assert !being_written(s) "slot replayed while it is written";
    bank[b].replay.valid := true;
    bank[b].replay.age := bank[b].age;
    bank[b].replay.cell := c;
    bank[b].replay.good := !isundefined(owner[s]);
    if bank[b].replay.good then
      bank[b].replay.good := owner[s] = older(bank[b].age) & own[s][c];
    endif;
    bank[b].next_cell := c + 1;
  end;

  rule "bank takes a readback start"
    !in_reset[Sram] & !in_reset[Core] & bank[b].readback_command
  ==>
  begin
    bank[b].readback_left := bank[b].readback_command_words;
    bank[b].readback_slot := bank[b].readback_command_slot;
    bank[b].readback_next := bank[b].readback_command_cell;
    bank[b].readback_read_tag := bank[b].readback_command_tag;
    bank[b].readback_age := 0;
    clear_readback_command(b);
  end;

  rule "bank reads a readback word"
    !in_reset[Sram] & !in_reset[Core]
    & bank[b].readback_left > 0 & bank[b].readback_word_count < READBACK_WORDS
    & !write_waiting(b) & (!replay_wanted(b) | fault = 12)
  ==>
  var c: cell_t;
      n: 0..READBACK_WORDS-1;
  begin
    assert !replay_wanted(b) "readback read ahead of a replay read";
    c := bank[b].readback_next;
    n := bank[b].readback_word_count;
    bank[b].readback_words[n].tag := bank[b].readback_read_tag;
    bank[b].readback_words[n].age := bank[b].readback_age;
    bank[b].readback_words[n].cell := c;
    bank[b].readback_words[n].data := readback_data(bank[b].readback_slot, c);
    bank[b].readback_word_count := n + 1;

    bank[b].readback_left := bank[b].readback_left - 1;
    if bank[b].readback_left = 0 then
      readback_idle(b);
    else
      bank[b].readback_next := c + 1;
    endif;
    rename_tags(b);
  end;

  -- The readback FIFO is read every core cycle. A word passes when the
  -- readback is open and the tag is the current one, and the engine takes it
  -- only while it waits for this bank.
  rule "core side takes a readback word"
    !in_reset[Core] & !in_reset[Sram] & bank[b].readback_word_count > 0
  ==>
  var word: readback_word_t;
  begin
    word := bank[b].readback_words[0];
    for i: 0..READBACK_WORDS-1 do
      if i + 1 < READBACK_WORDS then
        bank[b].readback_words[i] := bank[b].readback_words[i + 1];
      else
        clear_readback_word(bank[b].readback_words[i]);
      endif;
    endfor;
    bank[b].readback_word_count := bank[b].readback_word_count - 1;

    if bank[b].readback_open & (word.tag = bank[b].readback_tag | fault = 11)
       & engine.state = EngineWaiting & bank_of(engine.slot) = b then
      assert word.age = 0 "readback word of an ended readback";
      assert word.cell = engine.first + engine.received "readback words out of order";
      assert word.data != NotHeld "readback word from a slot not held";
      assert word.data != BeingWritten "readback word from a slot being written";
      assert word.data = HeldData "readback word is not the held ping's data";
      engine.received := engine.received + 1;
      if engine.received = engine.words then
        engine_answers(true);
      endif;
    endif;
    rename_tags(b);
  end;

  rule "retire count crosses to the core"
    !in_reset[Core] & bank[b].unseen > 0
  ==>
  begin
    bank[b].unseen := 0;
  end;
end;

-- Host port: hold, release and readback

-- The command engine finishes a readback, reply included, before it takes
-- the next command.
function engine_free(): boolean;
begin
  return engine.state = EngineIdle | fault = 6;
end;

ruleset s: slot_t do
  rule "host holds a complete ping"
    !in_reset[Core] & engine_free() & held = NONE & (complete[s] | fault = 3)
  ==>
  begin
    held := s;
  end;
end;

rule "host releases the hold"
  !in_reset[Core] & engine_free() & held != NONE
==>
begin
  held := NONE;
end;

-- The engine takes the held slot and checks bank_ready in the same step,
-- which stands for its three checking cycles.
ruleset first: cell_t; words: 1..READBACK_LONGEST; stale: boolean do
  rule "host asks for a readback"
    readback & !in_reset[Core] & engine.state = EngineIdle & held != NONE
    & first + words <= slot_cells[held] & readback_settled()
    & (readback_parts | (first = 0 & words = slot_cells[held]))
    & (!stale | bank[bank_of(held)].readback_stopped)
  ==>
  var b: bank_t;
  begin
    age_readbacks();

    -- a word of the stopped readback, still in the FIFO
    b := bank_of(held);
    if stale & bank[b].readback_word_count < READBACK_WORDS then
      bank[b].readback_words[bank[b].readback_word_count].tag := bank[b].readback_tag;
      bank[b].readback_words[bank[b].readback_word_count].age := 1;
      bank[b].readback_word_count := bank[b].readback_word_count + 1;
    endif;
    for other: bank_t do bank[other].readback_stopped := false; endfor;

    if in_reset[Sram] then
      engine_answers(false);
    else
      engine.state := EngineWaiting;
      engine.slot := held;
      engine.first := first;
      engine.words := words;
      engine.received := 0;
      engine.start_pending := true;
    endif;
  end;
end;

-- The start reaches the bank's core side a cycle after the engine begins to
-- wait, and a start while the bank is not ready is ignored.
rule "core side opens the readback"
  !in_reset[Core] & engine.state = EngineWaiting & engine.start_pending
==>
var b: bank_t;
begin
  b := bank_of(engine.slot);
  engine.start_pending := false;
  if !in_reset[Sram] then
    bank[b].readback_open := true;
    bank[b].readback_tag := (bank[b].readback_tag + 1) % TAGS;
    bank[b].readback_command := true;
    bank[b].readback_command_tag := bank[b].readback_tag;
    bank[b].readback_command_slot := engine.slot;
    bank[b].readback_command_cell := engine.first;
    bank[b].readback_command_words := engine.words;
  endif;
end;

-- The stop goes through the command FIFO behind the start, and until it
-- arrives the bank may still read. Its words wait in the FIFO at most a few
-- tens of cycles, and the core side drops every one alike, before and after
-- the next start. The model therefore lets the stop take effect at once and
-- only marks the bank, and the next readback may find one such word ahead of
-- its own.
rule "readback engine times out"
  readback_timeout & !in_reset[Core] & engine.state = EngineWaiting
  & !engine.start_pending
==>
var b: bank_t;
begin
  b := bank_of(engine.slot);
  if fault = 14 then
    -- no stop, so the bank reads on and the core side stays open
  elsif !in_reset[Sram] then
    bank[b].readback_open := false;
    clear_readback_command(b);
    readback_idle(b);
    drain_readback(b);
    rename_tags(b);
    bank[b].readback_stopped := true;
  endif;
  engine_answers(false);
end;

rule "readback reply leaves the host port"
  !in_reset[Core] & engine.state = EngineAnswer
==>
begin
  clear_engine();
end;

-- Domain resets, each alone. A reset drains both sides of every crossing on
-- its boundary and sets the sequencer's sticky flag for that domain.

rule "link domain enters reset"
  resets_left > 0 & !in_reset[Link] & !in_reset[Sram] & !in_reset[Core]
==>
begin
  resets_left := resets_left - 1;
  in_reset[Link] := true;
  armed := false;
  peer_link := true;
end;

rule "sram domain enters reset"
  resets_left > 0 & !in_reset[Link] & !in_reset[Sram] & !in_reset[Core]
==>
begin
  resets_left := resets_left - 1;
  in_reset[Sram] := true;
  for b: bank_t do
    reset_boundary(b, fault != 13);
  endfor;
  peer_sram := true;

  -- bank_ready stays low for longer than a core cycle, so a waiting engine
  -- always sees it and answers at once
  if engine.state = EngineWaiting & fault != 15 then
    engine_answers(false);
  endif;
end;

rule "core domain enters reset"
  resets_left > 0 & !in_reset[Link] & !in_reset[Sram] & !in_reset[Core]
==>
begin
  resets_left := resets_left - 1;
  in_reset[Core] := true;
  for s: slot_t do
    complete[s] := false;
    undefine slot_age[s];
    undefine slot_cells[s];
  endfor;
  held := NONE;
  first_ping := true;
  last_slot := NONE;
  peer_link := false;
  peer_sram := false;
  clear_ping(current);
  clear_ping(previous);
  clear_engine();
  armed := false;
  for b: bank_t do
    reset_boundary(b, true);
  endfor;
end;

ruleset d: domain_t do
  rule "domain leaves reset"
    in_reset[d]
  ==>
  begin
    in_reset[d] := false;
  end;
end;

-- Lets the liveness checks see every state with no further reset to come.
rule "no further resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- Ownership

invariant "only a complete slot is held"
  held = NONE | complete[held];

invariant "a held slot is never the write slot"
  held = NONE | !(current.active & !current.settled & current.slot = held);

invariant "only a complete slot is a partner"
  (!current.active | current.dropped | current.partner = NONE
   | mac_done(current) | complete[current.partner])
  & (!previous.active | previous.dropped | previous.partner = NONE
     | mac_done(previous) | complete[previous.partner]);

invariant "a complete slot holds its ping"
  forall s: slot_t do
    complete[s] -> (!isundefined(owner[s]) & owner[s] = slot_age[s]
                    & forall c: cell_t do c < slot_cells[s] -> own[s][c] endforall)
  endforall;

-- Progress, with no further reset to come

liveness "a ping can start"
  current.active & current.received = 0 & !current.dropped;

liveness "a ping can be correlated in full"
  current.active & !current.dropped & current.partner != NONE
  & current.correlated = current.length & current.partner_cells = current.length;

liveness "a readback can return its words"
  !readback | (engine.state = EngineAnswer & engine.returned);
