-- Bank pass pipeline, one set

const
  WRITE_QUEUE_DEPTH : 6;
  HISTORY_CYCLES : 3;
  DRAIN_LIMIT : 3;

  -- Turned off to reproduce the failure that it prevents
  FIX_WRITE_DUE : true;

  -- Tag way 0, tag way 1, sampler row, RRPV word
  LOCATIONS : 4;
  WAY0 : 0;
  WAY1 : 1;
  SAMPLER : 2;
  RRPV : 3;
  NO_WAY : 2;

type
  Location : 0..LOCATIONS-1;
  WayChoice : 0..NO_WAY;
  Fresh : array [Location] of boolean;

  -- A lookup between the macro read (B1) and the patch (B4)
  Lookup : record
    valid : boolean;
    fresh : Fresh;
  end;

  -- Result of B4, waiting in B5
  Update : record
    valid : boolean;
    way : WayChoice;
    sampler : boolean;
    rrpv : boolean;
  end;

  WriteEntry : record
    way : WayChoice;
    sampler : boolean;
  end;

var
  -- Top: launch register, due register and owed slots
  launch : boolean;
  due_q : boolean;
  owed : 0..WRITE_QUEUE_DEPTH;

  -- Bank: B0, macro read (B1), B2 and B3 registers, B4 result
  b0 : boolean;
  b1 : Lookup;
  b2 : Lookup;
  b3 : Lookup;
  b4 : Update;
  write_due : boolean;

  -- Write queue for the 1RW macros
  queue_count : 0..WRITE_QUEUE_DEPTH;
  queue : array [0..WRITE_QUEUE_DEPTH-1] of WriteEntry;
  head_age : 0..DRAIN_LIMIT;

  -- Cycles since the newest update of each location reached its macro
  history_held : array [Location] of boolean;
  history_age : array [Location] of 0..HISTORY_CYCLES;

-- An update of x that its macro does not hold yet
function Pending(x : Location) : boolean;
begin
  if b4.valid then
    if (x = RRPV & b4.rrpv) | (x = SAMPLER & b4.sampler) | (x = b4.way & x < NO_WAY) then
      return true;
    end;
  end;
  for i : 0..WRITE_QUEUE_DEPTH-1 do
    if i < queue_count then
      if (x = SAMPLER & queue[i].sampler) | (x = queue[i].way & x < NO_WAY) then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure Idle(var stage : Lookup);
begin
  stage.valid := false;
  undefine stage.fresh;
end;

procedure Retire(var stage : Update);
begin
  stage.valid := false;
  undefine stage.way;
  undefine stage.sampler;
  undefine stage.rrpv;
end;

-- Mark a newer update of x in every lookup that has read the macros
procedure Supersede(x : Location);
begin
  if b1.valid then b1.fresh[x] := false; end;
  if b2.valid then b2.fresh[x] := false; end;
  if b3.valid then b3.fresh[x] := false; end;
end;

startstate "reset"
begin
  launch := false;
  due_q := false;
  owed := 0;
  b0 := false;
  Idle(b1);
  Idle(b2);
  Idle(b3);
  Retire(b4);
  write_due := false;
  queue_count := 0;
  undefine queue;
  head_age := 0;
  for x : Location do
    history_held[x] := false;
    undefine history_age[x];
  end;
end;

-- One clock edge: the top may launch a request and B4 takes one outcome
ruleset issue : boolean; way : WayChoice; sampler : boolean; rrpv : boolean do
  rule "clock"
    (!issue | !FIX_WRITE_DUE | (owed = 0 & !due_q))
    & (b3.valid | (way = NO_WAY & !sampler & !rrpv))
  ==>
  var
    read : Fresh;
    written : array [Location] of boolean;
    entry : WriteEntry;
    due_pulse : boolean;
  begin
    due_pulse := write_due;

    -- Check the B4 view against the newest update of every location
    if b3.valid then
      for x : Location do
        assert b3.fresh[x] | Pending(x) | history_held[x] "stale data at B4";
      end;
    end;

    -- Read the macros for the lookup that leaves B0, before any write at this edge
    for x : Location do
      read[x] := !Pending(x);
      written[x] := false;
    end;

    -- Drain the oldest queued write into a macro slot that no lookup reads
    if !b0 & queue_count > 0 then
      if queue[0].way != NO_WAY then
        written[queue[0].way] := true;
      end;
      if queue[0].sampler then
        written[SAMPLER] := true;
      end;
      for i : 0..WRITE_QUEUE_DEPTH-1 do
        if i + 1 < WRITE_QUEUE_DEPTH then
          queue[i] := queue[i+1];
        end;
      end;
      undefine queue[WRITE_QUEUE_DEPTH-1];
      queue_count := queue_count - 1;
      head_age := 0;
    elsif queue_count > 0 then
      assert head_age < DRAIN_LIMIT "queued write starved";
      head_age := head_age + 1;
    end;

    -- Write the RRPV word and queue the 1RW writes of the B4 result
    write_due := false;
    if b4.valid then
      if b4.rrpv then
        written[RRPV] := true;
      end;
      if b4.way != NO_WAY | b4.sampler then
        assert queue_count < WRITE_QUEUE_DEPTH "write queue overflow";
        if queue_count = 0 then
          head_age := 0;
        end;
        entry.way := b4.way;
        entry.sampler := b4.sampler;
        queue[queue_count] := entry;
        queue_count := queue_count + 1;
        write_due := true;
      end;
    end;

    -- Age the history
    for x : Location do
      if history_held[x] then
        if history_age[x] + 1 >= HISTORY_CYCLES then
          history_held[x] := false;
          undefine history_age[x];
        else
          history_age[x] := history_age[x] + 1;
        end;
      end;
    end;

    -- Register the B4 outcome and shift the lookups
    if b3.valid then
      b4.valid := true;
      b4.way := way;
      b4.sampler := sampler;
      b4.rrpv := rrpv;
    else
      Retire(b4);
    end;
    b3 := b2;
    b2 := b1;
    if b0 then
      b1.valid := true;
      b1.fresh := read;
    else
      Idle(b1);
    end;

    -- The new B4 result supersedes every snapshot taken so far
    if b4.valid then
      if b4.way != NO_WAY then
        Supersede(b4.way);
      end;
      if b4.sampler then
        Supersede(SAMPLER);
      end;
      if b4.rrpv then
        Supersede(RRPV);
      end;
    end;

    -- Start the history of a location once its newest update is in the macro
    for x : Location do
      if written[x] & !Pending(x) then
        history_held[x] := true;
        history_age[x] := 0;
      end;
    end;

    b0 := launch;

    -- Top: give one slot to each owed write, then launch
    if FIX_WRITE_DUE & (owed > 0 | due_q) then
      owed := owed + (due_q ? 1 : 0) - 1;
    end;
    due_q := due_pulse;
    launch := issue;
  end;
endruleset;
