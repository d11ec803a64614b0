const
  DEPTH : 2;                            -- RX FIFO words, also the credit limit
  QUEUE : 2;                            -- correction queue entries
  SEQUENCE : 4;                         -- beat numbers, counted modulo
  WIRE : DEPTH + 1;                     -- one place more than credit allows, to catch an overrun

  -- Protocol choices. The specified protocol has every one true and ROOM_NEEDED 2.
  FLUSH_CREDITS : true;
  HELD_ARRIVAL_CREDITS : true;
  LINK_RESET_RESTARTS_CREDITS : true;
  POINTERS_CLEAR_BY_HANDSHAKE : true;
  WAIT_FOR_ACKNOWLEDGE_LOW : true;
  HANDSHAKE_KEEPS_STATE_IN_RESET : true;
  TRANSMITTER_LEAVES_RESET_FIRST : true;
  COUNT_LOOKUPS_IN_FLIGHT : true;
  ROOM_NEEDED : 2;

type
  pointer_t : 0..2 * DEPTH - 1;
  credit_t : 0..DEPTH;
  sequence_t : 0..SEQUENCE - 1;
  wire_t : 0..WIRE;
  lookup_t : 0..2 * QUEUE;

var
  -- TRANSMITTER
  transmitter_reset : boolean;
  credits : credit_t;
  next_sequence : sequence_t;

  -- LINK WIRES
  beats_in_flight : wire_t;
  beat_on_wire : array[0..WIRE - 1] of sequence_t;   -- oldest first
  credits_in_flight : credit_t;

  -- WRITE SIDE, LINK CLOCK
  link_reset : boolean;
  write_pointer : pointer_t;
  read_pointer_seen : pointer_t;
  credits_owed : credit_t;
  stop_request : boolean;
  flushed : boolean;
  link_flush_pending : boolean;         -- a link reset waits for its flush
  acknowledge_seen : boolean;
  read_request_seen : boolean;

  -- FIFO WORDS
  word : array[0..DEPTH - 1] of record
    full : boolean;
    sequence : sequence_t;
  end;

  -- READ SIDE, CORE CLOCK
  core_reset : boolean;
  read_pointer : pointer_t;
  write_pointer_seen : pointer_t;
  read_request : boolean;
  acknowledge : boolean;
  stop_request_seen : boolean;
  queued : 0..QUEUE;
  lookups : lookup_t;

  -- DELIVERY RECORD
  expected : sequence_t;
  outstanding : 0..SEQUENCE;
  lost : array[sequence_t] of boolean;

-- POINTER ARITHMETIC

function distance(ahead : pointer_t; behind : pointer_t) : pointer_t;
begin
  return (ahead + 2 * DEPTH - behind) % (2 * DEPTH);
end;

function next_pointer(pointer : pointer_t) : pointer_t;
begin
  return (pointer + 1) % (2 * DEPTH);
end;

function held() : pointer_t;
begin
  return distance(write_pointer, read_pointer_seen);
end;

-- SIDE STATES

function write_side_open() : boolean;
begin
  return !link_reset & !link_flush_pending & !stop_request;
end;

function credit_return_open() : boolean;
begin
  return write_side_open() & !read_request_seen;
end;

function read_side_open() : boolean;
begin
  return !core_reset & !read_request & !acknowledge & !stop_request_seen;
end;

function queue_room() : boolean;
var
  free : -2 * QUEUE..QUEUE;
begin
  free := QUEUE - queued;
  if COUNT_LOOKUPS_IN_FLIGHT then
    free := free - lookups;
  end;
  return free >= ROOM_NEEDED;
end;

-- RULE GUARDS

function can_send() : boolean;
begin
  return !transmitter_reset & credits > 0;
end;

function can_sample_read_pointer() : boolean;
begin
  return write_side_open() & read_pointer_seen != read_pointer;
end;

function can_return_credit() : boolean;
begin
  return credit_return_open() & credits_owed > 0;
end;

function can_request_stop() : boolean;
begin
  return !stop_request
       & (!acknowledge_seen | !WAIT_FOR_ACKNOWLEDGE_LOW)
       & (link_reset | link_flush_pending | read_request_seen);
end;

function can_flush() : boolean;
begin
  return stop_request & acknowledge_seen & !flushed;
end;

function can_release() : boolean;
begin
  return stop_request & flushed & !link_reset & !read_request_seen;
end;

function can_sample_write_pointer() : boolean;
begin
  return read_side_open() & write_pointer_seen != write_pointer;
end;

function can_clear_read_side() : boolean;
begin
  return stop_request_seen & !acknowledge;
end;

function can_drop_acknowledge() : boolean;
begin
  return acknowledge & !stop_request_seen;
end;

function can_drop_read_request() : boolean;
begin
  return read_request & !core_reset & acknowledge;
end;

function can_read() : boolean;
begin
  return read_side_open() & write_pointer_seen != read_pointer & queue_room();
end;

function synchronizer_moving() : boolean;
begin
  return acknowledge_seen != acknowledge
       | read_request_seen != read_request
       | stop_request_seen != stop_request;
end;

function protocol_can_move() : boolean;
begin
  return can_send()
       | credits_in_flight > 0
       | beats_in_flight > 0
       | can_sample_read_pointer()
       | can_return_credit()
       | can_request_stop()
       | can_flush()
       | can_release()
       | synchronizer_moving()
       | can_sample_write_pointer()
       | can_clear_read_side()
       | can_drop_acknowledge()
       | can_drop_read_request()
       | can_read()
       | (!core_reset & (lookups > 0 | queued > 0));
end;

-- DELIVERY RECORD

procedure skip_lost();
begin
  while outstanding > 0 & lost[expected] do
    lost[expected] := false;
    expected := (expected + 1) % SEQUENCE;
    outstanding := outstanding - 1;
  end;
end;

procedure mark_lost(sequence : sequence_t);
begin
  assert !lost[sequence] "a beat is lost twice";
  lost[sequence] := true;
  skip_lost();
end;

procedure deliver(sequence : sequence_t);
begin
  assert !lost[sequence] "the core reads a beat that was already counted as flushed";
  assert sequence = expected "the core reads a beat out of order, twice, or after one was lost";
  expected := (expected + 1) % SEQUENCE;
  outstanding := outstanding - 1;
  skip_lost();
end;

-- START

startstate "after link reset"
begin
  transmitter_reset := false;
  credits := 0;
  next_sequence := 0;

  beats_in_flight := 0;
  for i : 0..WIRE - 1 do
    undefine beat_on_wire[i];
  end;
  credits_in_flight := 0;

  link_reset := false;
  write_pointer := 0;
  read_pointer_seen := 0;
  credits_owed := DEPTH;
  stop_request := false;
  flushed := false;
  link_flush_pending := false;
  acknowledge_seen := false;
  read_request_seen := false;

  for i : 0..DEPTH - 1 do
    word[i].full := false;
    undefine word[i].sequence;
  end;

  core_reset := false;
  read_pointer := 0;
  write_pointer_seen := 0;
  read_request := false;
  acknowledge := false;
  stop_request_seen := false;
  queued := 0;
  lookups := 0;

  expected := 0;
  outstanding := 0;
  for s : sequence_t do
    lost[s] := false;
  end;
end;

-- TRANSMITTER

rule "transmitter sends a beat"
  can_send()
==>
begin
  assert beats_in_flight < WIRE "more beats on the wire than the depth";
  assert outstanding < SEQUENCE "sequence numbers wrap onto a beat still outstanding";
  beat_on_wire[beats_in_flight] := next_sequence;
  beats_in_flight := beats_in_flight + 1;
  next_sequence := (next_sequence + 1) % SEQUENCE;
  outstanding := outstanding + 1;
  credits := credits - 1;
end;

rule "credit pulse reaches the transmitter"
  credits_in_flight > 0
==>
begin
  credits_in_flight := credits_in_flight - 1;
  assert !transmitter_reset "a credit pulse reaches a transmitter in reset";
  assert credits < DEPTH "a credit pulse pushes the transmitter over its limit";
  credits := credits + 1;
end;

-- WRITE SIDE

rule "beat reaches the write side"
  beats_in_flight > 0
==>
var
  sequence : sequence_t;
  slot : 0..DEPTH - 1;
begin
  sequence := beat_on_wire[0];
  for i : 0..WIRE - 2 do
    if i + 1 < beats_in_flight then
      beat_on_wire[i] := beat_on_wire[i + 1];
    else
      undefine beat_on_wire[i];
    end;
  end;
  undefine beat_on_wire[WIRE - 1];
  beats_in_flight := beats_in_flight - 1;

  if write_side_open() then
    assert held() < DEPTH "a beat arrives at a full FIFO";
    slot := write_pointer % DEPTH;
    assert !word[slot].full "a beat overwrites a word not yet read";
    word[slot].full := true;
    word[slot].sequence := sequence;
    write_pointer := next_pointer(write_pointer);
  else
    -- The FIFO is held in reset, so the beat is dropped and its credit kept for later.
    mark_lost(sequence);
    if HELD_ARRIVAL_CREDITS & !(LINK_RESET_RESTARTS_CREDITS & link_flush_pending) then
      assert credits_owed < DEPTH "more credits owed than the depth";
      credits_owed := credits_owed + 1;
    end;
  end;
end;

rule "write side samples the read pointer"
  can_sample_read_pointer()
==>
begin
  assert credits_owed + distance(read_pointer, read_pointer_seen) <= DEPTH "more credits owed than the depth";
  credits_owed := credits_owed + distance(read_pointer, read_pointer_seen);
  read_pointer_seen := read_pointer;
end;

rule "write side returns a credit"
  can_return_credit()
==>
begin
  credits_owed := credits_owed - 1;
  assert credits_in_flight < DEPTH "more credit pulses on the wire than the depth";
  credits_in_flight := credits_in_flight + 1;
end;

rule "write side requests a FIFO reset"
  can_request_stop()
==>
begin
  stop_request := true;
  flushed := false;
end;

rule "write side flushes"
  can_flush()
==>
begin
  -- A link reset has already regranted the full depth, so its flush returns nothing.
  if FLUSH_CREDITS & !(LINK_RESET_RESTARTS_CREDITS & link_flush_pending) then
    assert credits_owed + held() <= DEPTH "more credits owed than the depth";
    credits_owed := credits_owed + held();
  end;
  write_pointer := 0;
  read_pointer_seen := 0;
  flushed := true;
  link_flush_pending := false;
end;

rule "write side releases the FIFO"
  can_release()
==>
begin
  stop_request := false;
end;

rule "write side synchronizes the acknowledge"
  acknowledge_seen != acknowledge
==>
begin
  acknowledge_seen := acknowledge;
end;

rule "write side synchronizes the read request"
  read_request_seen != read_request
==>
begin
  read_request_seen := read_request;
end;

-- READ SIDE

rule "read side synchronizes the stop request"
  stop_request_seen != stop_request
==>
begin
  stop_request_seen := stop_request;
end;

rule "read side samples the write pointer"
  can_sample_write_pointer()
==>
begin
  write_pointer_seen := write_pointer;
end;

rule "read side clears and acknowledges"
  can_clear_read_side()
==>
begin
  for i : 0..DEPTH - 1 do
    if word[i].full then
      mark_lost(word[i].sequence);
      word[i].full := false;
      undefine word[i].sequence;
    end;
  end;
  read_pointer := 0;
  write_pointer_seen := 0;
  acknowledge := true;
end;

rule "read side drops the acknowledge"
  can_drop_acknowledge()
==>
begin
  acknowledge := false;
end;

rule "read side drops its reset request"
  can_drop_read_request()
==>
begin
  read_request := false;
end;

rule "core reads a beat"
  can_read()
==>
var
  slot : 0..DEPTH - 1;
begin
  slot := read_pointer % DEPTH;
  assert word[slot].full "the core reads a word that holds no beat";
  deliver(word[slot].sequence);
  word[slot].full := false;
  undefine word[slot].sequence;
  read_pointer := next_pointer(read_pointer);
  lookups := lookups + 2;
end;

rule "lookup writes a correction"
  !core_reset & lookups > 0
==>
begin
  lookups := lookups - 1;
  assert queued < QUEUE "the correction queue overflows";
  queued := queued + 1;
end;

rule "correction drains"
  !core_reset & queued > 0
==>
begin
  queued := queued - 1;
end;

-- RESETS

rule "link reset asserts at both ends"
  !link_reset
==>
begin
  link_reset := true;
  transmitter_reset := true;
  credits := 0;
  for i : 0..WIRE - 1 do
    if i < beats_in_flight then
      mark_lost(beat_on_wire[i]);
    end;
    undefine beat_on_wire[i];
  end;
  beats_in_flight := 0;
  credits_in_flight := 0;
  credits_owed := DEPTH;
  link_flush_pending := true;
  flushed := false;
  if !POINTERS_CLEAR_BY_HANDSHAKE then
    write_pointer := 0;
    read_pointer_seen := 0;
  end;
  if !HANDSHAKE_KEEPS_STATE_IN_RESET then
    stop_request := false;
    acknowledge_seen := false;
    read_request_seen := false;
  end;
end;

rule "transmitter leaves reset"
  transmitter_reset
==>
begin
  transmitter_reset := false;
end;

rule "write side leaves link reset"
  link_reset & (!TRANSMITTER_LEAVES_RESET_FIRST | !transmitter_reset)
==>
begin
  link_reset := false;
end;

rule "core reset asserts"
  !core_reset
==>
begin
  core_reset := true;
  read_request := true;
  queued := 0;
  lookups := 0;
  if !POINTERS_CLEAR_BY_HANDSHAKE then
    read_pointer := 0;
    write_pointer_seen := 0;
  end;
  if !HANDSHAKE_KEEPS_STATE_IN_RESET then
    acknowledge := false;
    stop_request_seen := false;
  end;
end;

rule "core reset releases"
  core_reset
==>
begin
  core_reset := false;
end;

-- INVARIANTS

invariant "credits are conserved outside a link reset"
  !link_reset & !link_flush_pending
  -> credits + beats_in_flight + held() + credits_in_flight + credits_owed = DEPTH;

invariant "the write side never counts more than the depth"
  held() <= DEPTH;

invariant "the read side never sees more than the depth"
  distance(write_pointer_seen, read_pointer) <= DEPTH;

invariant "some protocol rule is enabled unless a reset is held"
  core_reset | link_reset | transmitter_reset | protocol_can_move();
