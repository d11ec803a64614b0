const
  QUEUE : 3;                            -- correction queue entries

  -- Pipeline choices. The specified pipeline has every one true and ROOM_NEEDED 2.
  COUNT_LOOKUPS_IN_FLIGHT : true;
  COUNT_WAITING_MESSAGES : true;
  READ_WAITS_FOR_LAST_LOOKUP : true;
  DRAIN_OLDEST_FIRST : true;
  BOUNDARY_WRITE_IN_DRAIN_CYCLE : true;
  ROOM_NEEDED : 2;

type
  -- Spin A has boundary slot 0 in the map, spin B has no entry.
  message_t : enum { INVALID, SPIN_B, SPIN_A_ZERO, SPIN_A_ONE };
  host_t : enum { IDLE, MAP_ACCESS, COUPLING_ACCESS, BOUNDARY_WRITE_ZERO, BOUNDARY_WRITE_ONE, START, STOP };
  index_t : 0..1;
  count_t : 0..QUEUE;
  pending_t : 0..QUEUE + 3;

var
  -- RX FIFO OUTPUT
  beat_valid : boolean;
  beat : array[index_t] of message_t;
  next_message : index_t;

  -- BOUNDARY MAP READ
  lookup_valid : boolean;
  lookup : message_t;

  -- CORRECTION QUEUE
  queued : count_t;
  queue : array[0..QUEUE - 1] of boolean;          -- value for slot 0, oldest first
  drained_last : boolean;                          -- entry drained last cycle, still reserved

  -- BOUNDARY STATE AND FIELDS
  boundary_bit : boolean;
  late_valid : boolean;
  late_value : boolean;
  field_bit : boolean;                             -- boundary value that the tile fields hold

  -- RUN CONTROL
  running : boolean;
  sweeping : boolean;

  -- CHECKS
  pending : pending_t;                             -- corrections read from the FIFO and not yet drained
  last_value : boolean;                            -- value the slot must hold once the pipeline is empty

-- MAP TABLE

function mapped(message : message_t) : boolean;
begin
  return message = SPIN_A_ZERO | message = SPIN_A_ONE;
end;

function correction_value(message : message_t) : boolean;
begin
  return message = SPIN_A_ONE;
end;

-- READ DECISION

function messages_in_flight() : 0..3;
var
  count : 0..3;
begin
  count := 0;
  if COUNT_WAITING_MESSAGES & beat_valid then
    count := count + 2 - next_message;
  end;
  if lookup_valid then
    count := count + 1;
  end;
  return count;
end;

function queue_room() : boolean;
var
  free : -4..QUEUE;
begin
  free := QUEUE - queued;
  if drained_last then
    free := free - 1;
  end;
  if COUNT_LOOKUPS_IN_FLIGHT then
    free := free - messages_in_flight();
  end;
  return free >= ROOM_NEEDED;
end;

function output_free(host : host_t) : boolean;
begin
  if !beat_valid then
    return true;
  end;
  if next_message = 0 then
    return false;
  end;
  return host != MAP_ACCESS | !READ_WAITS_FOR_LAST_LOOKUP;
end;

-- UPDATE BUS

function drain_slot(host : host_t; trial : boolean) : boolean;
begin
  if running then
    return !sweeping & !trial & host != COUPLING_ACCESS;
  end;
  return host != BOUNDARY_WRITE_ZERO & host != BOUNDARY_WRITE_ONE;
end;

-- INPUTS OF ONE CYCLE

function legal_host(host : host_t) : boolean;
begin
  switch host
  case IDLE:
    return true;
  case MAP_ACCESS:
    return beat_valid;
  case COUPLING_ACCESS:
    return running & !sweeping;
  case BOUNDARY_WRITE_ZERO, BOUNDARY_WRITE_ONE, START:
    return !running;
  case STOP:
    return running;
  end;
end;

function legal_cycle(ready : boolean; first : message_t; second : message_t;
                     host : host_t; trial : boolean; sweep_done : boolean) : boolean;
begin
  -- A beat that is not read this cycle is the same as none, so only read beats are offered.
  if ready then
    if !(output_free(host) & queue_room()) then
      return false;
    end;
    if first = INVALID & second = INVALID then
      return false;
    end;
  else
    if first != INVALID | second != INVALID then
      return false;
    end;
  end;
  if trial & !(running & !sweeping & host != COUPLING_ACCESS) then
    return false;
  end;
  if sweep_done & !sweeping then
    return false;
  end;
  return legal_host(host);
end;

-- START

startstate "stopped and empty"
begin
  beat_valid := false;
  for i : index_t do
    undefine beat[i];
  end;
  undefine next_message;

  lookup_valid := false;
  undefine lookup;

  queued := 0;
  for i : 0..QUEUE - 1 do
    undefine queue[i];
  end;
  drained_last := false;

  boundary_bit := false;
  late_valid := false;
  undefine late_value;
  field_bit := false;

  running := false;
  sweeping := false;

  pending := 0;
  last_value := false;
end;

-- CORE CYCLE

ruleset ready : boolean; first : message_t; second : message_t;
        host : host_t; trial : boolean; sweep_done : boolean do
rule "core cycle"
  legal_cycle(ready, first, second, host, trial, sweep_done)
==>
var
  pending_at_start : pending_t;
  lookup_issues : boolean;
  write : boolean;
  write_value : boolean;
  drain : boolean;
  value : boolean;
  late_next_valid : boolean;
  late_next_value : boolean;
begin
  pending_at_start := pending;
  lookup_issues := beat_valid & host != MAP_ACCESS;
  write := lookup_valid & mapped(lookup);
  if write then
    write_value := correction_value(lookup);
  end;
  drain := queued > 0 & drain_slot(host, trial);
  late_next_valid := false;

  -- DRAIN
  if drain then
    if DRAIN_OLDEST_FIRST then
      value := queue[0];
      for i : 0..QUEUE - 2 do
        if i + 1 < queued then
          queue[i] := queue[i + 1];
        else
          undefine queue[i];
        end;
      end;
      undefine queue[QUEUE - 1];
    else
      value := queue[queued - 1];
      undefine queue[queued - 1];
    end;
    queued := queued - 1;
    pending := pending - 1;

    if running then
      if value != boundary_bit then
        assert field_bit != value "a correction reaches the fields twice";
        field_bit := value;
        if BOUNDARY_WRITE_IN_DRAIN_CYCLE then
          boundary_bit := value;
        else
          late_next_valid := true;
          late_next_value := value;
        end;
      end;
    else
      boundary_bit := value;
    end;
  end;

  -- HOST BOUNDARY WRITE
  if host = BOUNDARY_WRITE_ZERO | host = BOUNDARY_WRITE_ONE then
    boundary_bit := host = BOUNDARY_WRITE_ONE;
    if pending_at_start = 0 then
      last_value := boundary_bit;
    end;
  end;

  -- LATE BOUNDARY WRITE
  if late_valid then
    boundary_bit := late_value;
  end;
  late_valid := late_next_valid;
  if late_next_valid then
    late_value := late_next_value;
  else
    undefine late_value;
  end;

  -- QUEUE WRITE FROM MAP DATA
  if write then
    assert queued < QUEUE "the correction queue overflows";
    queue[queued] := write_value;
    queued := queued + 1;
  end;

  -- LOOKUP
  if lookup_issues then
    lookup := beat[next_message];
    lookup_valid := true;
    if next_message = 1 then
      beat_valid := false;
      undefine beat;
      undefine next_message;
    else
      next_message := 1;
    end;
  else
    lookup_valid := false;
    undefine lookup;
  end;

  -- FIFO READ
  if ready then
    beat_valid := true;
    beat[0] := first;
    beat[1] := second;
    next_message := 0;
    if mapped(first) then
      pending := pending + 1;
      last_value := correction_value(first);
    end;
    if mapped(second) then
      pending := pending + 1;
      last_value := correction_value(second);
    end;
  end;

  drained_last := drain;

  -- RUN CONTROL
  if sweep_done then
    sweeping := false;
    field_bit := boundary_bit;
  end;
  if host = START then
    running := true;
    sweeping := true;
  end;
  if host = STOP then
    running := false;
    sweeping := false;
  end;
end;
end;

-- INVARIANTS

function mapped_waiting() : 0..2;
var
  count : 0..2;
begin
  count := 0;
  if beat_valid then
    for i : index_t do
      if i >= next_message & mapped(beat[i]) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "every correction read is waiting, looked up, queued or applied exactly once"
  pending = mapped_waiting() + (lookup_valid & mapped(lookup) ? 1 : 0) + queued;

invariant "the fields follow the boundary state while running"
  running & !sweeping & !late_valid -> field_bit = boundary_bit;

invariant "an empty pipeline leaves the last value in the slot"
  !beat_valid & !lookup_valid & queued = 0 & !late_valid -> boundary_bit = last_value;
