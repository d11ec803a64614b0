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
  RELEASE_AFTER_POINTERS_ZERO : true;
  TRANSMITTER_LEAVES_RESET_FIRST : true;
  COUNT_LOOKUPS_IN_FLIGHT : true;
  HANDSHAKE_HOLDS_THROUGH_RESET : true;
  FRESH_ACK_AFTER_RESET : true;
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

  -- LINK SIDE, WRITE END
  link_reset : boolean;
  link_pending : boolean;               -- the link reset's request not yet up against a low acknowledge
  link_request : boolean;
  core_ack : boolean;
  link_run : boolean;
  link_clear : boolean;                 -- write pointer cleared since the link side last ran
  write_pointer : pointer_t;
  read_pointer_copy : pointer_t;        -- synchronizer output
  read_pointer_seen : pointer_t;        -- read pointer already credited
  credits_owed : credit_t;
  link_ack_seen : boolean;
  core_request_seen : boolean;

  -- FIFO WORDS
  word : array[0..DEPTH - 1] of record
    full : boolean;
    sequence : sequence_t;
  end;

  -- CORE SIDE, READ END
  core_reset : boolean;
  core_pending : boolean;               -- the core reset's request not yet up against a low acknowledge
  core_request : boolean;
  link_ack : boolean;
  core_run : boolean;
  core_clear : boolean;                 -- read pointer cleared since the core side last ran
  read_pointer : pointer_t;
  write_pointer_copy : pointer_t;       -- synchronizer output
  core_ack_seen : boolean;
  link_request_seen : boolean;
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

function link_up() : boolean;
begin
  return !link_reset & !link_pending & !link_request & !link_ack_seen;
end;

function core_seen_stopped() : boolean;
begin
  return core_request_seen | link_ack_seen;
end;

function link_seen_stopped() : boolean;
begin
  return core_ack_seen | link_request_seen;
end;

function core_pointer_seen_zero() : boolean;
begin
  return read_pointer_copy = 0 | !RELEASE_AFTER_POINTERS_ZERO;
end;

function link_pointer_seen_zero() : boolean;
begin
  return write_pointer_copy = 0 | !RELEASE_AFTER_POINTERS_ZERO;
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

function link_unit_reset() : boolean;
begin
  return link_reset | link_request | link_ack | link_request_seen | link_ack_seen;
end;

function core_unit_reset() : boolean;
begin
  return core_reset | core_request | core_ack | core_request_seen | core_ack_seen;
end;

-- RULE GUARDS

function can_send() : boolean;
begin
  return !transmitter_reset & credits > 0;
end;

function can_clear_link_side() : boolean;
begin
  return (!link_reset | HANDSHAKE_HOLDS_THROUGH_RESET) & !link_run & !link_clear & core_seen_stopped();
end;

function can_raise_core_ack() : boolean;
begin
  return (!link_reset | HANDSHAKE_HOLDS_THROUGH_RESET) & !core_ack & core_request_seen & (link_clear | !POINTERS_CLEAR_BY_HANDSHAKE);
end;

function can_drop_core_ack() : boolean;
begin
  return (!link_reset | HANDSHAKE_HOLDS_THROUGH_RESET) & core_ack & !core_request_seen & core_pointer_seen_zero();
end;

function can_raise_link_request() : boolean;
begin
  return link_pending & !link_request & !link_ack_seen;
end;

function can_take_up_link_request() : boolean;
begin
  return link_pending & link_request & !link_ack_seen;
end;

function can_drop_link_request() : boolean;
begin
  return !link_reset & link_request & link_ack_seen & (link_clear | !POINTERS_CLEAR_BY_HANDSHAKE)
       & core_pointer_seen_zero();
end;

function can_start_link_side() : boolean;
begin
  return !link_reset & !link_run & !link_pending & !link_request & !link_ack_seen & !core_request_seen & !core_ack
       & (link_clear | !HANDSHAKE_HOLDS_THROUGH_RESET | !POINTERS_CLEAR_BY_HANDSHAKE);
end;

function can_count_freed() : boolean;
begin
  return link_run & read_pointer_copy != read_pointer_seen;
end;

function can_return_credit() : boolean;
begin
  return link_run & link_up() & credits_owed > 0;
end;

function can_clear_core_side() : boolean;
begin
  return (!core_reset | HANDSHAKE_HOLDS_THROUGH_RESET) & !core_run & !core_clear & link_seen_stopped();
end;

function can_raise_link_ack() : boolean;
begin
  return (!core_reset | HANDSHAKE_HOLDS_THROUGH_RESET) & !link_ack & link_request_seen & (core_clear | !POINTERS_CLEAR_BY_HANDSHAKE);
end;

function can_drop_link_ack() : boolean;
begin
  return (!core_reset | HANDSHAKE_HOLDS_THROUGH_RESET) & link_ack & !link_request_seen & link_pointer_seen_zero();
end;

function can_raise_core_request() : boolean;
begin
  return core_pending & !core_request & !core_ack_seen;
end;

function can_take_up_core_request() : boolean;
begin
  return core_pending & core_request & !core_ack_seen;
end;

function can_drop_core_request() : boolean;
begin
  return !core_reset & core_request & core_ack_seen & (core_clear | !POINTERS_CLEAR_BY_HANDSHAKE)
       & link_pointer_seen_zero();
end;

function can_start_core_side() : boolean;
begin
  return !core_reset & !core_run & !core_pending & !core_request & !core_ack_seen & !link_request_seen & !link_ack
       & (core_clear | !HANDSHAKE_HOLDS_THROUGH_RESET | !POINTERS_CLEAR_BY_HANDSHAKE);
end;

function can_read() : boolean;
begin
  return core_run & write_pointer_copy != read_pointer & queue_room();
end;

function synchronizer_moving() : boolean;
begin
  return ((!link_reset | HANDSHAKE_HOLDS_THROUGH_RESET)
          & (link_ack_seen != link_ack | core_request_seen != core_request))
       | ((!core_reset | HANDSHAKE_HOLDS_THROUGH_RESET)
          & (core_ack_seen != core_ack | link_request_seen != link_request))
       | ((!link_reset | POINTERS_CLEAR_BY_HANDSHAKE) & read_pointer_copy != read_pointer)
       | ((!core_reset | POINTERS_CLEAR_BY_HANDSHAKE) & write_pointer_copy != write_pointer);
end;

function protocol_can_move() : boolean;
begin
  return can_send()
       | credits_in_flight > 0
       | beats_in_flight > 0
       | can_clear_link_side()
       | can_raise_core_ack()
       | can_drop_core_ack()
       | can_raise_link_request()
       | can_take_up_link_request()
       | can_drop_link_request()
       | can_start_link_side()
       | can_count_freed()
       | can_return_credit()
       | can_clear_core_side()
       | can_raise_link_ack()
       | can_drop_link_ack()
       | can_raise_core_request()
       | can_take_up_core_request()
       | can_drop_core_request()
       | can_start_core_side()
       | can_read()
       | synchronizer_moving()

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

-- Words that a cleared pointer leaves behind are never read.
procedure abandon_words();
begin
  for i : 0..DEPTH - 1 do
    if word[i].full then
      mark_lost(word[i].sequence);
      word[i].full := false;
      undefine word[i].sequence;
    end;
  end;
end;

-- STOPS
-- A side stops in the step in which it sees the other side's request or acknowledge,
-- as its run register falls with the register that sees it.

procedure stop_link_side();
begin
  if link_run & (link_ack_seen | core_request_seen) then
    if FLUSH_CREDITS then
      assert credits_owed + held() <= DEPTH "more credits owed than the depth";
      credits_owed := credits_owed + held();
    end;
    link_run := false;
    read_pointer_seen := 0;
    if !POINTERS_CLEAR_BY_HANDSHAKE then
      write_pointer := 0;
    end;
  end;
end;

procedure stop_core_side();
begin
  if core_run & (core_ack_seen | link_request_seen) then
    core_run := false;
    if !POINTERS_CLEAR_BY_HANDSHAKE then
      abandon_words();
      read_pointer := 0;
    end;
  end;
end;

-- START

procedure clear_record();
begin
  transmitter_reset := false;
  credits := 0;
  next_sequence := 0;

  beats_in_flight := 0;
  for i : 0..WIRE - 1 do
    undefine beat_on_wire[i];
  end;
  credits_in_flight := 0;

  for i : 0..DEPTH - 1 do
    word[i].full := false;
    undefine word[i].sequence;
  end;

  queued := 0;
  lookups := 0;

  expected := 0;
  outstanding := 0;
  for s : sequence_t do
    lost[s] := false;
  end;
end;

startstate "after a unit reset"
begin
  clear_record();

  link_reset := false;
  link_pending := false;
  link_request := false;
  core_ack := false;
  link_run := true;
  link_clear := false;
  write_pointer := 0;
  read_pointer_copy := 0;
  read_pointer_seen := 0;
  credits_owed := DEPTH;
  link_ack_seen := false;
  core_request_seen := false;

  core_reset := false;
  core_pending := false;
  core_request := false;
  link_ack := false;
  core_run := true;
  core_clear := false;
  read_pointer := 0;
  write_pointer_copy := 0;
  core_ack_seen := false;
  link_request_seen := false;
end;

-- Every pointer starts at any value, with both domains and the transmitter in reset. Under
-- the held handshake the requests, acknowledges and pending marks start at any value, and a
-- reset marks a request as pending while it is down. Both power-on resets last longer than
-- the synchronizer delay, so each copy starts at its source's value.
ruleset written : pointer_t; read : pointer_t; handshake : 0..63 do
  startstate "power-on"
  begin
    clear_record();
    transmitter_reset := true;

    link_reset := true;
    link_pending := FRESH_ACK_AFTER_RESET;
    link_request := true;
    core_ack := false;
    link_run := false;
    link_clear := false;
    write_pointer := written;
    read_pointer_copy := read;
    read_pointer_seen := 0;
    credits_owed := DEPTH;
    link_ack_seen := false;
    core_request_seen := false;

    core_reset := true;
    core_pending := FRESH_ACK_AFTER_RESET;
    core_request := true;
    link_ack := false;
    core_run := false;
    core_clear := false;
    read_pointer := read;
    write_pointer_copy := written;
    core_ack_seen := false;
    link_request_seen := false;

    if HANDSHAKE_HOLDS_THROUGH_RESET then
      -- without the wait a reset raises the request at once
      link_request := handshake % 2 = 1 | !FRESH_ACK_AFTER_RESET;
      core_ack := handshake / 2 % 2 = 1;
      core_request := handshake / 4 % 2 = 1 | !FRESH_ACK_AFTER_RESET;
      link_ack := handshake / 8 % 2 = 1;
      link_pending := FRESH_ACK_AFTER_RESET & (handshake / 16 % 2 = 1 | !link_request);
      core_pending := FRESH_ACK_AFTER_RESET & (handshake / 32 = 1 | !core_request);
      link_ack_seen := link_ack;
      core_request_seen := core_request;
      core_ack_seen := core_ack;
      link_request_seen := link_request;
    end;

    if !POINTERS_CLEAR_BY_HANDSHAKE then
      write_pointer := 0;
      read_pointer_copy := 0;
      read_pointer := 0;
      write_pointer_copy := 0;
    end;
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

-- LINK SIDE

rule "beat reaches the link side"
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

  if link_up() & link_run then
    assert held() < DEPTH "a beat arrives at a full FIFO";
    slot := write_pointer % DEPTH;
    assert !word[slot].full "a beat overwrites a word not yet read";
    word[slot].full := true;
    word[slot].sequence := sequence;
    write_pointer := next_pointer(write_pointer);
  elsif link_up() then
    -- The FIFO is held by a unit reset, so the beat is dropped and credited later.
    mark_lost(sequence);
    if HELD_ARRIVAL_CREDITS then
      assert credits_owed < DEPTH "more credits owed than the depth";
      credits_owed := credits_owed + 1;
    end;
  else
    mark_lost(sequence);
  end;
end;

rule "link side sees the core side stopped and clears"
  can_clear_link_side()
==>
begin
  link_clear := true;
  if POINTERS_CLEAR_BY_HANDSHAKE then
    abandon_words();
  end;
  write_pointer := 0;
end;

rule "link side acknowledges the core request"
  can_raise_core_ack()
==>
begin
  core_ack := true;
end;

rule "link side drops the acknowledge"
  can_drop_core_ack()
==>
begin
  core_ack := false;
end;

rule "link side raises its request"
  can_raise_link_request()
==>
begin
  link_request := true;
end;

rule "link side takes up its request"
  can_take_up_link_request()
==>
begin
  link_pending := false;
end;

rule "link side drops its request"
  can_drop_link_request()
==>
begin
  link_request := false;
end;

rule "link side starts"
  can_start_link_side()
==>
begin
  link_run := true;
  link_clear := false;
end;

rule "link side counts freed beats"
  can_count_freed()
==>
var
  freed : pointer_t;
begin
  freed := distance(read_pointer_copy, read_pointer_seen);
  if !POINTERS_CLEAR_BY_HANDSHAKE & freed > held() then
    -- the old rule clips an advance that a cleared read pointer causes
    freed := held();
  end;
  assert freed <= held() "the core frees more beats than the link side holds";
  assert credits_owed + freed <= DEPTH "more credits owed than the depth";
  credits_owed := credits_owed + freed;
  read_pointer_seen := (read_pointer_seen + freed) % (2 * DEPTH);
end;

rule "link side returns a credit"
  can_return_credit()
==>
begin
  credits_owed := credits_owed - 1;
  assert credits_in_flight < DEPTH "more credit pulses on the wire than the depth";
  credits_in_flight := credits_in_flight + 1;
end;

-- SYNCHRONIZERS
-- A copy takes its source's present value at any later time, each on its own, so a
-- request can be seen before or after a pointer that changed with it.

rule "link side synchronizes the acknowledge"
  (!link_reset | HANDSHAKE_HOLDS_THROUGH_RESET) & link_ack_seen != link_ack
==>
begin
  link_ack_seen := link_ack;
  stop_link_side();
end;

rule "link side synchronizes the core request"
  (!link_reset | HANDSHAKE_HOLDS_THROUGH_RESET) & core_request_seen != core_request
==>
begin
  core_request_seen := core_request;
  stop_link_side();
end;

rule "link side synchronizes the read pointer"
  (!link_reset | POINTERS_CLEAR_BY_HANDSHAKE) & read_pointer_copy != read_pointer
==>
begin
  read_pointer_copy := read_pointer;
end;

rule "core side synchronizes the acknowledge"
  (!core_reset | HANDSHAKE_HOLDS_THROUGH_RESET) & core_ack_seen != core_ack
==>
begin
  core_ack_seen := core_ack;
  stop_core_side();
end;

rule "core side synchronizes the link request"
  (!core_reset | HANDSHAKE_HOLDS_THROUGH_RESET) & link_request_seen != link_request
==>
begin
  link_request_seen := link_request;
  stop_core_side();
end;

rule "core side synchronizes the write pointer"
  (!core_reset | POINTERS_CLEAR_BY_HANDSHAKE) & write_pointer_copy != write_pointer
==>
begin
  write_pointer_copy := write_pointer;
end;

-- CORE SIDE

rule "core side sees the link side stopped and clears"
  can_clear_core_side()
==>
begin
  core_clear := true;
  if POINTERS_CLEAR_BY_HANDSHAKE then
    abandon_words();
    read_pointer := 0;
  end;
end;

rule "core side acknowledges the link request"
  can_raise_link_ack()
==>
begin
  link_ack := true;
end;

rule "core side drops the acknowledge"
  can_drop_link_ack()
==>
begin
  link_ack := false;
end;

rule "core side raises its request"
  can_raise_core_request()
==>
begin
  core_request := true;
end;

rule "core side takes up its request"
  can_take_up_core_request()
==>
begin
  core_pending := false;
end;

rule "core side drops its request"
  can_drop_core_request()
==>
begin
  core_request := false;
end;

rule "core side starts"
  can_start_core_side()
==>
begin
  core_run := true;
  core_clear := false;
end;

rule "core reads a beat"
  can_read()
==>
var
  slot : 0..DEPTH - 1;
begin
  slot := read_pointer % DEPTH;
  assert word[slot].full "the core reads a word that holds no beat";
  assert distance(write_pointer_copy, read_pointer) <= DEPTH "the core sees more beats than the depth";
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
-- A domain reset raises its side's request and stops that side. The acknowledge and the
-- synchronized copies hold, and the copies go on following their sources. Under the old
-- rules the reset also clears the acknowledge and the copies of the other side's request
-- and acknowledge, or that side's pointer and its copy of the other pointer.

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
  if !LINK_RESET_RESTARTS_CREDITS & link_run then
    -- the flush credits the held beats on top of the full grant
    assert DEPTH + held() <= DEPTH "more credits owed than the depth";
  end;
  credits_owed := DEPTH;
  if !FRESH_ACK_AFTER_RESET then
    link_request := true;
  end;
  link_pending := FRESH_ACK_AFTER_RESET & (link_pending | !link_request);
  link_run := false;
  link_clear := false;
  read_pointer_seen := 0;
  if !HANDSHAKE_HOLDS_THROUGH_RESET then
    core_ack := false;
    link_ack_seen := false;
    core_request_seen := false;
  end;
  if !POINTERS_CLEAR_BY_HANDSHAKE then
    write_pointer := 0;
    read_pointer_copy := 0;
  end;
end;

rule "transmitter leaves reset"
  transmitter_reset
==>
begin
  transmitter_reset := false;
end;

rule "link side leaves reset"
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
  if !FRESH_ACK_AFTER_RESET then
    core_request := true;
  end;
  core_pending := FRESH_ACK_AFTER_RESET & (core_pending | !core_request);
  core_run := false;
  core_clear := false;
  if !HANDSHAKE_HOLDS_THROUGH_RESET then
    link_ack := false;
    core_ack_seen := false;
    link_request_seen := false;
  end;
  queued := 0;
  lookups := 0;
  if !POINTERS_CLEAR_BY_HANDSHAKE then
    abandon_words();
    read_pointer := 0;
    write_pointer_copy := 0;
  end;
end;

rule "core reset releases"
  core_reset
==>
begin
  core_reset := false;
end;

-- INVARIANTS

invariant "credits are conserved"
  credits + beats_in_flight + (link_run ? held() : 0) + credits_in_flight + credits_owed = DEPTH;

invariant "the link side never counts more than the depth"
  link_run -> held() <= DEPTH;

invariant "some protocol rule is enabled unless a reset is held"
  core_reset | link_reset | transmitter_reset | protocol_can_move();
