-- A command frame is one token here, a response header two entries and a
-- payload one entry. READ_BLOCK reads one word and RING_READ one record.
-- The address check of READ_BLOCK touches no shared state and is left out.

const
  SEQ_MOD: 4;
  WINDOW: 2;
  COMMANDS: 3;
  LOSSES: 2;
  NONCE_MOD: 2;
  COMMAND_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  READOUT_DEPTH: 1;
  HEADER_ENTRIES: 2;

  -- the readout is cancelled and its fifo cleared on a cable loss
  FLUSH_READOUT: true;

  -- RING_ISSUE waits until the usb side has sent the previous records
  RING_WAITS_FOR_BULK: true;

  -- host_link drops a pending readout request on a loss, keeps the status of a
  -- first execution at its access, and answers a repeated bad command BAD_ARGUMENT
  REQUEST_DROPPED_ON_LOSS: true;
  STATUS_KEPT_AT_ACCESS: true;
  REPEAT_KEEPS_BAD_ARGUMENT: true;

  -- the link returns only when no READ_BLOCK word is being read; the model also
  -- passes without it, because the word then precedes the RESYNC echo
  BLOCK_HOLDS_RELEASE: true;

type
  seq_t: 0..SEQ_MOD-1;
  id_t: 0..COMMANDS-1;
  tag_t: 0..COMMANDS;
  nonce_t: 0..NONCE_MOD-1;
  op_t: enum {WRITE, READ_BLOCK, RING_READ, RESYNC};
  status_t: enum {OK, REPEAT, SEQUENCE, BAD_ARGUMENT, BAD_ADDRESS};

  -- bad is an unmapped address for WRITE and a record count of 0 for RING_READ
  command_t: record
    seq: seq_t;
    op: op_t;
    bad: boolean;
    id: id_t;
    nonce: nonce_t;
  end;

  header_t: record
    seq: seq_t;
    op: op_t;
    status: status_t;
    id: id_t;
    nonce: nonce_t;
    expected: seq_t;
  end;

  entry_kind_t: enum {START, BYTE, LAST, BULK_LOW, BULK_HIGH};

  entry_t: record
    kind: entry_kind_t;
    header: header_t;
    count: 0..1;
  end;

  command_queue_t: record
    count: 0..COMMAND_DEPTH;
    entry: array [0..COMMAND_DEPTH-1] of command_t;
  end;

  response_queue_t: record
    count: 0..RESPONSE_DEPTH;
    entry: array [0..RESPONSE_DEPTH-1] of entry_t;
  end;

  readout_queue_t: record
    count: 0..READOUT_DEPTH;
    entry: array [0..READOUT_DEPTH-1] of tag_t;
  end;

  pending_t: record
    op: op_t;
    bad: boolean;
    id: id_t;
    sent: boolean;
  end;

  host_mode_t: enum {NORMAL, NEED_RESYNC, RESYNC_WAIT};
  link_state_t: enum {FRAME, DECIDE, REGISTER_ISSUE, REGISTER_WAIT, RING_ISSUE,
                      HEADER, PAYLOAD, BLOCK, BULK_LOW_STATE, BULK_HIGH_STATE};
  quiet_t: enum {RUNNING, COUNTING, EXPIRED};
  source_t: enum {SOURCE_RESPONSE, SOURCE_BULK_COUNT, SOURCE_BULK};

var
  -- host
  host_mode: host_mode_t;
  host_next_id: 0..COMMANDS;
  losses: 0..LOSSES;
  host_nonce: nonce_t;
  host_count: 0..WINDOW;
  host_pending: array [0..WINDOW-1] of pending_t;
  receiving: boolean;
  received: header_t;
  received_fresh: boolean;

  -- cable and usb domain
  cable: boolean;
  quiet: quiet_t;
  usb_reset: boolean;
  source: source_t;
  bulk_count: 0..1;
  bulk_left: 0..1;
  bulk_done_toggle: boolean;
  bulk_done_seen: boolean;

  -- crossing fifos
  command_fifo: command_queue_t;
  response_fifo: response_queue_t;
  readout_fifo: readout_queue_t;

  -- host_link framer and executor
  state: link_state_t;
  window: command_t;
  window_full: boolean;
  window_check: boolean;
  current: command_t;
  expected: seq_t;
  last_executed: seq_t;
  any_executed: boolean;
  status: status_t;
  last_status: status_t;
  first_execution: boolean;
  execute: boolean;
  outstanding: boolean;
  block_word: boolean;
  payload_length: 0..1;
  header_index: 0..HEADER_ENTRIES-1;
  register_valid: boolean;
  register_write: boolean;
  read_request_valid: boolean;
  ring_outstanding: boolean;
  bulk_done_last: boolean;

  -- host_link clock-loss detector
  link_down: boolean;
  usb_clock_lost: boolean;
  return_seen: boolean;
  flush_outstanding: boolean;

  -- register file
  register_busy: boolean;

  -- ring_crossing handshakes
  request_flight: boolean;
  request_tag: tag_t;
  request_count: 0..1;
  request_with_flush: boolean;
  flush_pending_match: boolean;
  flush_flight: boolean;
  done_flight: boolean;

  -- ring_readout
  commit_left: 0..1;
  readout_tag: tag_t;
  flush_pending_sdram: boolean;

  -- ghost
  executed: array [id_t] of boolean;

procedure push_command(var q: command_queue_t; c: command_t);
begin
  q.entry[q.count] := c;
  q.count := q.count + 1;
end;

procedure pop_command(var q: command_queue_t);
begin
  for i: 0..COMMAND_DEPTH-2 do
    if i + 1 < q.count then q.entry[i] := q.entry[i+1]; else undefine q.entry[i]; end;
  end;
  undefine q.entry[COMMAND_DEPTH-1];
  q.count := q.count - 1;
end;

procedure clear_commands(var q: command_queue_t);
begin
  q.count := 0;
  for i: 0..COMMAND_DEPTH-1 do undefine q.entry[i]; end;
end;

procedure push_entry(var q: response_queue_t; e: entry_t);
begin
  q.entry[q.count] := e;
  q.count := q.count + 1;
end;

procedure pop_entry(var q: response_queue_t);
begin
  for i: 0..RESPONSE_DEPTH-2 do
    if i + 1 < q.count then q.entry[i] := q.entry[i+1]; else undefine q.entry[i]; end;
  end;
  undefine q.entry[RESPONSE_DEPTH-1];
  q.count := q.count - 1;
end;

procedure clear_entries(var q: response_queue_t);
begin
  q.count := 0;
  for i: 0..RESPONSE_DEPTH-1 do undefine q.entry[i]; end;
end;

procedure pop_record(var q: readout_queue_t);
begin
  for i: 0..READOUT_DEPTH-1 do
    if i + 1 < q.count then q.entry[i] := q.entry[i+1]; else undefine q.entry[i]; end;
  end;
  q.count := q.count - 1;
end;

procedure clear_records(var q: readout_queue_t);
begin
  q.count := 0;
  for i: 0..READOUT_DEPTH-1 do undefine q.entry[i]; end;
end;

procedure drop_oldest_pending();
begin
  for i: 0..WINDOW-2 do
    if i + 1 < host_count then host_pending[i] := host_pending[i+1]; else undefine host_pending[i]; end;
  end;
  undefine host_pending[WINDOW-1];
  host_count := host_count - 1;
end;

function host_base(): seq_t;
begin
  return (host_next_id + SEQ_MOD - host_count) % SEQ_MOD;
end;

function first_unsent(): 0..WINDOW;
var n: 0..WINDOW;
begin
  n := host_count;
  for i: 0..WINDOW-1 do
    if i < host_count & n = host_count & !host_pending[i].sent then n := i; end;
  end;
  return n;
end;

function nonce_in_flight(n: nonce_t): boolean;
var found: boolean;
begin
  found := false;
  for i: 0..COMMAND_DEPTH-1 do
    if i < command_fifo.count then
      if command_fifo.entry[i].op = RESYNC & command_fifo.entry[i].nonce = n then found := true; end;
    end;
  end;
  for i: 0..RESPONSE_DEPTH-1 do
    if i < response_fifo.count then
      if response_fifo.entry[i].kind = START then
        if response_fifo.entry[i].header.op = RESYNC & response_fifo.entry[i].header.nonce = n then found := true; end;
      end;
    end;
  end;
  if window_full then
    if window.op = RESYNC & window.nonce = n then found := true; end;
  end;
  if receiving then
    if received.op = RESYNC & received.nonce = n then found := true; end;
  end;
  if state != FRAME then
    if current.op = RESYNC & current.nonce = n then found := true; end;
  end;
  return found;
end;

function command_room(): boolean;
begin
  return cable & !usb_reset & command_fifo.count < COMMAND_DEPTH;
end;

procedure send_command(n: 0..WINDOW-1);
var c: command_t;
begin
  c.seq := (host_base() + n) % SEQ_MOD;
  c.op := host_pending[n].op;
  c.bad := host_pending[n].bad;
  c.id := host_pending[n].id;
  undefine c.nonce;
  push_command(command_fifo, c);
  host_pending[n].sent := true;
end;

-- a whole frame with a good crc, as the host sees it
procedure host_takes_frame(r: header_t; keep_last: boolean);
var done: 0..SEQ_MOD-1;
var p: pending_t;
begin
  if host_mode = RESYNC_WAIT then
    if r.op = RESYNC & r.nonce = host_nonce then
      done := (r.expected + SEQ_MOD - host_base()) % SEQ_MOD;
      assert done <= host_count "resync shows more executed than sent";
      for i: 0..WINDOW-1 do
        if i < host_count & host_pending[i].op = WRITE then
          assert (i < done) = executed[host_pending[i].id] "resync disagrees with the writes executed";
        end;
      end;

      -- the host may repeat the newest executed command to learn its answer
      for i: 0..WINDOW-1 do
        if i < done & !(keep_last & i = done - 1) then drop_oldest_pending(); end;
      end;
      for i: 0..WINDOW-1 do
        if i < host_count then host_pending[i].sent := false; end;
      end;
      host_mode := NORMAL;
    end;

  elsif host_mode = NORMAL & r.op != RESYNC & host_count > 0 & r.seq = host_base() then
    p := host_pending[0];
    assert r.id = p.id "stale response taken as the answer to a later command";
    assert r.op = p.op "response opcode differs";
    if r.status = SEQUENCE then
      host_mode := NEED_RESYNC;
    else
      if p.op = WRITE & p.bad then
        assert r.status = BAD_ADDRESS "refused write answered as done";
      elsif p.op = RING_READ & p.bad then
        assert r.status = BAD_ARGUMENT "bad RING_READ answered as done";
      else
        assert r.status = OK | r.status = REPEAT "good command answered with an error";
      end;
      if p.op = RING_READ & !p.bad then
        assert received_fresh "stale readout data taken as the answer to a later command";
      end;
      drop_oldest_pending();
    end;

  elsif host_mode = NORMAL & r.op != RESYNC & r.status != SEQUENCE then
    for i: 1..WINDOW-1 do
      if i < host_count then
        assert !(r.id = host_pending[i].id & r.seq = (host_base() + i) % SEQ_MOD) "responses out of order";
      end;
    end;
  end;
end;

startstate
begin
  host_mode := NORMAL;
  host_next_id := 0;
  losses := 0;
  host_nonce := 0;
  host_count := 0;
  for i: 0..WINDOW-1 do undefine host_pending[i]; end;
  receiving := false;
  undefine received;
  received_fresh := false;

  cable := true;
  quiet := RUNNING;
  usb_reset := true;
  source := SOURCE_RESPONSE;
  undefine bulk_count;
  undefine bulk_left;
  bulk_done_toggle := false;
  bulk_done_seen := false;

  clear_commands(command_fifo);
  clear_entries(response_fifo);
  clear_records(readout_fifo);

  state := FRAME;
  undefine window;
  window_full := false;
  window_check := false;
  undefine current;
  expected := 0;
  last_executed := 0;
  any_executed := false;
  status := OK;
  last_status := OK;
  undefine first_execution;
  undefine execute;
  outstanding := false;
  undefine block_word;
  undefine payload_length;
  undefine header_index;
  register_valid := false;
  undefine register_write;
  read_request_valid := false;
  ring_outstanding := false;
  bulk_done_last := false;

  -- the device reset starts with the link down and the usb domain held
  link_down := true;
  usb_clock_lost := true;
  return_seen := false;
  flush_outstanding := false;

  register_busy := false;

  request_flight := false;
  undefine request_tag;
  undefine request_count;
  request_with_flush := false;
  flush_pending_match := false;
  flush_flight := false;
  done_flight := false;

  commit_left := 0;
  undefine readout_tag;
  flush_pending_sdram := false;

  for i: id_t do executed[i] := false; end;
end;

-- host

ruleset op: op_t; bad: boolean do
  rule "host sends a new command"
    op != RESYNC & !(op = READ_BLOCK & bad)
    & host_mode = NORMAL & host_count < WINDOW & host_next_id < COMMANDS
    & first_unsent() = host_count & command_room()
  ==>
  begin
    host_pending[host_count].op := op;
    host_pending[host_count].bad := bad;
    host_pending[host_count].id := host_next_id;
    host_pending[host_count].sent := false;
    host_count := host_count + 1;
    host_next_id := host_next_id + 1;
    send_command(host_count - 1);
  end;
end;

rule "host sends again what the resync left"
  host_mode = NORMAL & first_unsent() < host_count & command_room()
==>
begin
  send_command(first_unsent());
end;

-- The time-out is long against the link, so it fires only once the
-- command path is quiet.
rule "host repeats its oldest command"
  host_mode = NORMAL & host_count > 0 & host_pending[0].sent
  & command_room() & command_fifo.count = 0
==>
begin
  send_command(0);
end;

-- the real nonce is random over 32 bits, so here it is any value not in flight
ruleset nonce: nonce_t do
  rule "host sends resync"
    host_mode = NEED_RESYNC & command_room() & !nonce_in_flight(nonce)
  ==>
  var c: command_t;
  begin
    host_nonce := nonce;
    c.seq := host_next_id % SEQ_MOD;
    c.op := RESYNC;
    c.bad := false;
    undefine c.id;
    c.nonce := nonce;
    push_command(command_fifo, c);
    host_mode := RESYNC_WAIT;
  end;
end;

-- cable

rule "cable loss"
  cable & losses < LOSSES
==>
begin
  losses := losses + 1;
  cable := false;
  if quiet = RUNNING then quiet := COUNTING; end;
  host_mode := NEED_RESYNC;
  receiving := false;
  undefine received;
  received_fresh := false;
end;

-- a loss shorter than the detector's 32 cycles goes unnoticed by the device
rule "cable plugged in"
  !cable
==>
begin
  cable := true;
  quiet := RUNNING;
end;

-- usb domain

rule "usb domain leaves reset"
  cable & usb_reset & !usb_clock_lost
==>
begin
  usb_reset := false;
end;

ruleset keep_last: boolean do
  rule "transmitter sends a byte or a record"
    cable & !usb_reset
    & ((source != SOURCE_BULK & response_fifo.count > 0)
       | (source = SOURCE_BULK & readout_fifo.count > 0))
    & (keep_last -> (host_mode = RESYNC_WAIT & receiving & source = SOURCE_RESPONSE))
  ==>
  var e: entry_t;
  var complete: boolean;
  begin
    complete := false;
    switch source
    case SOURCE_RESPONSE:
      e := response_fifo.entry[0];
      pop_entry(response_fifo);
      switch e.kind
      case START:
        receiving := true;
        received := e.header;
        received_fresh := true;
      case LAST:
        complete := true;
      case BULK_LOW:
        bulk_count := e.count;
        source := SOURCE_BULK_COUNT;
      else
      end;

    case SOURCE_BULK_COUNT:
      pop_entry(response_fifo);
      if bulk_count = 0 then
        complete := true;
        source := SOURCE_RESPONSE;
      else
        bulk_left := bulk_count;
        source := SOURCE_BULK;
      end;
      undefine bulk_count;

    case SOURCE_BULK:
      if receiving then
        if received.op != RING_READ | readout_fifo.entry[0] != received.id then
          received_fresh := false;
        end;
      end;
      pop_record(readout_fifo);
      bulk_left := bulk_left - 1;
      if bulk_left = 0 then
        bulk_done_toggle := !bulk_done_toggle;
        undefine bulk_left;
        complete := true;
        source := SOURCE_RESPONSE;
      end;
    end;

    -- the crc follows the last byte at once
    if complete & receiving then
      host_takes_frame(received, keep_last);
      receiving := false;
      undefine received;
      received_fresh := false;
    end;
  end;
end;

-- sdram domain, ring_readout and the sdram side of ring_crossing

rule "readout request reaches the sdram side"
  request_flight
==>
begin
  if !flush_pending_sdram then
    commit_left := request_count;
    readout_tag := request_tag;
    if request_count = 0 then undefine readout_tag; end;
  end;
  request_flight := false;
  undefine request_tag;
  undefine request_count;
  request_with_flush := false;
end;

rule "flush reaches the sdram side"
  flush_flight
==>
begin
  flush_flight := false;
  flush_pending_sdram := true;
end;

rule "controller reads a record into the readout fifo"
  commit_left > 0 & !flush_pending_sdram & readout_fifo.count < READOUT_DEPTH
==>
begin
  readout_fifo.entry[readout_fifo.count] := readout_tag;
  readout_fifo.count := readout_fifo.count + 1;
  commit_left := commit_left - 1;
  if commit_left = 0 then undefine readout_tag; end;
end;

-- A request sent with the flush arrives within a cycle of it, so it is
-- taken or ignored before the flush clears the readout.
rule "flush clears the readout"
  flush_pending_sdram & !(request_flight & request_with_flush)
==>
begin
  commit_left := 0;
  undefine readout_tag;
  clear_records(readout_fifo);
  flush_pending_sdram := false;
  done_flight := true;
end;

-- synchronizer outputs reaching the match domain

rule "flush done reaches the match side"
  done_flight
==>
begin
  done_flight := false;
  flush_outstanding := false;
end;

-- the link returns 31 cycles after the usb reset, long after this
-- synchronizer has settled
rule "bulk done toggle reaches the match side"
  bulk_done_seen != bulk_done_toggle
==>
begin
  bulk_done_seen := bulk_done_toggle;
end;

-- One match clock edge of host_link, the register file and the match side
-- of ring_crossing. Every register takes its next value from those before
-- the edge.

ruleset ready: boolean; answer: boolean; expire: boolean; toggles: boolean; release: boolean do
  rule "match clock"
    (ready -> (register_valid & !register_busy))
    & (answer -> register_busy)
    & (expire -> quiet = COUNTING)
    & (toggles -> (cable & quiet = RUNNING & link_down & !return_seen))
    & (release -> (link_down & !usb_clock_lost & state != REGISTER_WAIT
                   & !(BLOCK_HOLDS_RELEASE & outstanding)
                   & bulk_done_seen = bulk_done_toggle & bulk_done_last = bulk_done_seen))
  ==>
  var was_down: boolean;
  var was_valid: boolean;
  var was_check: boolean;
  var was_status: status_t;
  var hand_ready: boolean;
  var detect: boolean;
  var sent_flush: boolean;
  var found: boolean;
  var e: entry_t;
  var room: boolean;
  var had_word: boolean;
  var outstanding_after: boolean;
  begin
    was_down := link_down;
    was_valid := read_request_valid;
    was_check := window_check;
    was_status := status;
    hand_ready := !request_flight;
    detect := expire & !link_down;
    found := window_full & window_check;
    room := response_fifo.count < RESPONSE_DEPTH;

    -- request word and flush sent on this edge
    sent_flush := false;
    if flush_pending_match then
      flush_flight := true;
      flush_pending_match := false;
      sent_flush := true;
    end;
    if was_valid & hand_ready then
      request_flight := true;
      request_tag := (current.op = RESYNC) ? COMMANDS : current.id;
      request_count := current.bad ? 0 : 1;
      request_with_flush := sent_flush;
    end;
    if sent_flush & request_flight then request_with_flush := true; end;

    -- previous RING_READ still being sent
    if was_down | bulk_done_seen != bulk_done_last then
      ring_outstanding := false;
    elsif was_valid & hand_ready then
      ring_outstanding := true;
    end;
    bulk_done_last := bulk_done_seen;

    -- register file
    if ready then
      register_busy := true;
      if register_write then
        assert !executed[current.id] "write executed twice";
        executed[current.id] := true;
      end;
      undefine register_write;
    end;
    if answer then register_busy := false; end;

    -- framer and executor
    window_check := false;
    switch state
    case FRAME:
      if was_down then
        window_full := false;
        undefine window;
      elsif found then
        current := window;
        window_full := false;
        undefine window;
        state := DECIDE;
      elsif command_fifo.count > 0 & !was_check & !window_full then
        window := command_fifo.entry[0];
        pop_command(command_fifo);
        window_full := true;
        window_check := true;
      end;

    case DECIDE:
      header_index := 0;
      payload_length := 0;
      execute := false;
      first_execution := false;
      if current.op = RESYNC then
        status := OK;
        payload_length := 1;
        state := HEADER;
      elsif current.seq = expected | (any_executed & current.seq = last_executed) then
        execute := true;
        if current.seq = expected then
          status := OK;
          expected := (expected + 1) % SEQ_MOD;
          last_executed := current.seq;
          any_executed := true;
          first_execution := true;
        else
          status := REPEAT;
        end;
        switch current.op
        case WRITE:
          if first_execution then
            register_write := true;
            register_valid := true;
            state := REGISTER_ISSUE;
          else
            status := (last_status = OK) ? REPEAT : last_status;
            state := HEADER;
          end;
        case READ_BLOCK:
          payload_length := 1;
          state := HEADER;
        case RING_READ:
          if current.bad then
            -- a repeat keeps the status register of the previous frame
            if first_execution | REPEAT_KEEPS_BAD_ARGUMENT then
              status := BAD_ARGUMENT;
            else
              status := was_status;
            end;
            state := HEADER;
          else
            payload_length := 1;
            state := RING_ISSUE;
          end;
        end;
      else
        status := SEQUENCE;
        payload_length := 1;
        state := HEADER;
      end;

    case REGISTER_ISSUE:
      if ready then
        register_valid := false;
        state := REGISTER_WAIT;
      end;

    case REGISTER_WAIT:
      if answer then
        if current.op = WRITE & current.bad & status = OK then
          status := BAD_ADDRESS;
        end;
        if STATUS_KEPT_AT_ACCESS & first_execution then
          last_status := status;
        end;
        state := HEADER;
      end;

    case RING_ISSUE:
      if was_down then
        if REQUEST_DROPPED_ON_LOSS then read_request_valid := false; end;
        state := FRAME;
      elsif hand_ready & !was_valid & !(RING_WAITS_FOR_BULK & ring_outstanding) then
        read_request_valid := true;
      elsif was_valid & hand_ready then
        read_request_valid := false;
        state := HEADER;
      end;

    case HEADER:
      if was_down then
        state := FRAME;
      elsif room then
        if header_index = 0 then
          e.kind := START;
          e.header.seq := current.seq;
          e.header.op := current.op;
          e.header.status := status;
          if current.op = RESYNC then
            undefine e.header.id;
            e.header.nonce := current.nonce;
            e.header.expected := expected;
          else
            e.header.id := current.id;
            undefine e.header.nonce;
            undefine e.header.expected;
          end;
          undefine e.count;
          if first_execution then last_status := status; end;
        else
          e.kind := (payload_length = 0) ? LAST : BYTE;
          undefine e.header;
          undefine e.count;
        end;
        push_entry(response_fifo, e);
        if header_index < HEADER_ENTRIES - 1 then
          header_index := header_index + 1;
        elsif current.op = RING_READ & execute & payload_length != 0 then
          state := BULK_LOW_STATE;
        elsif payload_length = 0 then
          state := FRAME;
        elsif current.op = READ_BLOCK & execute & status != SEQUENCE then
          register_write := false;
          register_valid := true;
          block_word := false;
          state := BLOCK;
        else
          state := PAYLOAD;
        end;
      end;

    case PAYLOAD:
      if was_down then
        state := FRAME;
      elsif room then
        e.kind := LAST;
        undefine e.header;
        undefine e.count;
        push_entry(response_fifo, e);
        state := FRAME;
      end;

    -- the word is requested, answered and sent on edges of their own; on a loss the access
    -- in flight still ends here and the word is not sent
    case BLOCK:
      had_word := block_word;
      outstanding_after := ready | (outstanding & !answer);
      if ready then register_valid := false; end;
      if answer & !was_down then block_word := true; end;
      if was_down then
        register_valid := false;
        if !outstanding_after then state := FRAME; end;
      elsif had_word & room then
        e.kind := LAST;
        undefine e.header;
        undefine e.count;
        push_entry(response_fifo, e);
        state := FRAME;
      end;
      outstanding := outstanding_after;

    case BULK_LOW_STATE:
      if was_down then
        state := FRAME;
      elsif room then
        e.kind := BULK_LOW;
        undefine e.header;
        e.count := 1;
        push_entry(response_fifo, e);
        state := BULK_HIGH_STATE;
      end;

    case BULK_HIGH_STATE:
      if was_down then
        state := FRAME;
      elsif room then
        e.kind := BULK_HIGH;
        undefine e.header;
        undefine e.count;
        push_entry(response_fifo, e);
        state := FRAME;
      end;
    end;

    -- clock-loss detector
    if detect then
      link_down := true;
      usb_clock_lost := true;
      return_seen := false;
      if FLUSH_READOUT then
        flush_outstanding := true;
        flush_pending_match := true;
      end;

      -- the usb reset is asserted at once and both link fifos are flushed
      usb_reset := true;
      source := SOURCE_RESPONSE;
      undefine bulk_count;
      undefine bulk_left;
      bulk_done_toggle := false;
      clear_commands(command_fifo);
      clear_entries(response_fifo);
    elsif was_down then
      if usb_clock_lost & return_seen & !flush_outstanding then
        usb_clock_lost := false;
      end;
      if release then
        link_down := false;
      end;
    end;
    if expire then
      if was_down then return_seen := false; end;
      quiet := EXPIRED;
    end;
    if toggles then return_seen := true; end;

    if state = FRAME & !read_request_valid then undefine current; end;
    if state = FRAME then
      undefine first_execution;
      undefine block_word;
      undefine execute;
      undefine payload_length;
      undefine header_index;
      undefine register_write;
    end;
  end;
end;

invariant "a flush is pending only while the link is down"
  flush_outstanding -> link_down;

invariant "a block word is outstanding only in BLOCK"
  outstanding -> state = BLOCK;

cover "a repeated write answered"
  receiving & received.op = WRITE & received.status = REPEAT;
cover "a refused write answered"
  receiving & received.op = WRITE & received.status = BAD_ADDRESS;
cover "a repeated RING_READ issued"
  state = RING_ISSUE & status = REPEAT;
cover "a record sent to the host"
  source = SOURCE_BULK & readout_fifo.count > 0 & receiving & received_fresh;
cover "a register access finishing while the link is down"
  state = REGISTER_WAIT & link_down & usb_clock_lost;
cover "a loss in the release window left undetected"
  quiet = EXPIRED & !link_down & !cable;

liveness "the host can always finish its work"
  host_mode = NORMAL & host_count = 0 & host_next_id = COMMANDS
  & cable & !usb_reset & !link_down & state = FRAME
  & command_fifo.count = 0 & response_fifo.count = 0 & readout_fifo.count = 0
  & source = SOURCE_RESPONSE & !receiving
  & !read_request_valid & !request_flight & !flush_pending_sdram
  & commit_left = 0;
