-- Snoop filter message protocol

const
  CLUSTERS : 2;
  LINES : 3;
  WAYS : 2;
  PORTS : 2;
  REQ_DEPTH : 1;
  RSP_DEPTH : 1;
  VICTIM_DEPTH : 2;
  CREDITS : 1;
  ACCEPTED_DEPTH : 2;
  DEVICE : false;

  -- Each fix can be turned off to reproduce the failure that it prevents
  FIX_VICTIM_UNTIL_CREDIT : true;
  FIX_BI_AFTER_RESPONSE : true;
  FIX_EVICT_LEGAL : true;
  FIX_LINE_ON_ONE_PORT : true;
  FIX_GRANT_BY_PRESENCE : true;

type
  Cluster : scalarset(CLUSTERS);
  Line : scalarset(LINES);
  Port : scalarset(PORTS);
  Way : 0..WAYS-1;
  WaySearch : 0..WAYS;

  Op : enum { READ_SHARED, READ_UNIQUE, EVICT, QUERY, INVALIDATE };
  CacheState : enum { CACHE_I, CACHE_S, CACHE_E, CACHE_M };
  SnoopFlag : enum { FLAG_NONE, FLAG_DOWNGRADE, FLAG_DROP };

  Presence : array [Cluster] of boolean;

  Request : record
    device : boolean;
    cluster : Cluster;
    op : Op;
    line : Line;
  end;

  Response : record
    device : boolean;
    cluster : Cluster;
    op : Op;
    line : Line;
    snoop : Presence;
    exclusive : boolean;
  end;

  RequestQueue : record
    count : 0..REQ_DEPTH;
    entry : array [0..REQ_DEPTH-1] of Request;
  end;

  ResponseQueue : record
    count : 0..RSP_DEPTH;
    entry : array [0..RSP_DEPTH-1] of Response;
  end;

  Accepted : record
    count : 0..ACCEPTED_DEPTH;
    entry : array [0..ACCEPTED_DEPTH-1] of Request;
  end;

  Copy : record
    state : CacheState;
    filling : boolean;
    flag : SnoopFlag;
    evicting : boolean;
  end;

  Entry : record
    valid : boolean;
    line : Line;
    presence : Presence;
    exclusive : boolean;
  end;

  Victim : record
    line : Line;
    presence : Presence;
    sent : boolean;
    wait : array [Port] of 0..RSP_DEPTH;
  end;

  Invalidation : record
    line : Line;
    targets : Presence;
  end;

var
  cache : array [Cluster] of array [Line] of Copy;
  device_busy : boolean;
  request_queue : array [Port] of RequestQueue;
  response_queue : array [Port] of ResponseQueue;
  accepted : array [Port] of Accepted;
  ways : array [Way] of Entry;
  victim_count : 0..VICTIM_DEPTH;
  victims : array [0..VICTIM_DEPTH-1] of Victim;
  credits : 0..CREDITS;
  bi_count : 0..CREDITS;
  bi_out : array [0..CREDITS-1] of Invalidation;

-- Helpers

function Empty() : Presence;
var result : Presence;
begin
  for c : Cluster do
    result[c] := false;
  end;
  return result;
end;

function IsEmpty(set : Presence) : boolean;
begin
  for c : Cluster do
    if set[c] then
      return false;
    end;
  end;
  return true;
end;

function FindWay(l : Line) : WaySearch;
begin
  for w : Way do
    if ways[w].valid & ways[w].line = l then
      return w;
    end;
  end;
  return WAYS;
end;

function FreeWay() : WaySearch;
begin
  for w : Way do
    if !ways[w].valid then
      return w;
    end;
  end;
  return WAYS;
end;

function VictimPresence(l : Line) : Presence;
var result : Presence;
begin
  result := Empty();
  for i : 0..VICTIM_DEPTH-1 do
    if i < victim_count & victims[i].line = l then
      for c : Cluster do
        result[c] := result[c] | victims[i].presence[c];
      end;
    end;
  end;
  return result;
end;

function NeedsVictim(r : Request) : boolean;
begin
  return (r.op = READ_SHARED | r.op = READ_UNIQUE) & FindWay(r.line) = WAYS & FreeWay() = WAYS;
end;

-- A cluster has one request outstanding at a time
function Idle(c : Cluster) : boolean;
begin
  for l : Line do
    if cache[c][l].filling | cache[c][l].evicting then
      return false;
    end;
  end;
  return true;
end;

-- Mesh stop keeps a line on the port of its unanswered requests
function PortAllowed(l : Line; p : Port) : boolean;
begin
  if !FIX_LINE_ON_ONE_PORT then
    return true;
  end;
  for q : Port do
    if q != p then
      for i : 0..ACCEPTED_DEPTH-1 do
        if i < accepted[q].count then
          if accepted[q].entry[i].line = l then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

procedure ClearEntry(w : Way);
begin
  ways[w].valid := false;
  undefine ways[w].line;
  undefine ways[w].presence;
  undefine ways[w].exclusive;
end;

procedure Enqueue(p : Port; r : Request);
begin
  assert request_queue[p].count < REQ_DEPTH "request queue overflow";
  request_queue[p].entry[request_queue[p].count] := r;
  request_queue[p].count := request_queue[p].count + 1;
  assert accepted[p].count < ACCEPTED_DEPTH "accepted list overflow";
  accepted[p].entry[accepted[p].count] := r;
  accepted[p].count := accepted[p].count + 1;
end;

procedure ClusterRequest(c : Cluster; l : Line; op : Op; p : Port);
var r : Request;
begin
  r.device := false;
  r.cluster := c;
  r.op := op;
  r.line := l;
  Enqueue(p, r);
end;

-- Apply a snoop at its target, or hold it for the fill that the target awaits
procedure Snoop(c : Cluster; l : Line; drop : boolean);
begin
  if drop then
    cache[c][l].state := CACHE_I;
    if cache[c][l].filling then
      cache[c][l].flag := FLAG_DROP;
    end;
  else
    if cache[c][l].state = CACHE_E | cache[c][l].state = CACHE_M then
      cache[c][l].state := CACHE_S;
    end;
    if cache[c][l].filling & cache[c][l].flag = FLAG_NONE then
      cache[c][l].flag := FLAG_DOWNGRADE;
    end;
  end;
end;

-- Filter lookup, applied in issue order

procedure Lookup(p : Port; victim_way : Way);
var
  r : Request;
  rsp : Response;
  w : WaySearch;
  bit : Presence;
  vp : Presence;
  snoop : Presence;
  next : Presence;
  n : 0..VICTIM_DEPTH;
begin
  r := request_queue[p].entry[0];
  for i : 0..REQ_DEPTH-1 do
    if i + 1 < REQ_DEPTH then
      request_queue[p].entry[i] := request_queue[p].entry[i+1];
    end;
  end;
  undefine request_queue[p].entry[REQ_DEPTH-1];
  request_queue[p].count := request_queue[p].count - 1;

  bit := Empty();
  if !r.device then
    bit[r.cluster] := true;
  end;
  vp := VictimPresence(r.line);
  snoop := Empty();
  w := FindWay(r.line);

  rsp.device := r.device;
  if !r.device then
    rsp.cluster := r.cluster;
  end;
  rsp.op := r.op;
  rsp.line := r.line;
  rsp.exclusive := false;

  switch r.op
  case READ_SHARED:
    if w != WAYS then
      for c : Cluster do
        snoop[c] := ways[w].exclusive & ways[w].presence[c] & !bit[c];
        next[c] := ways[w].presence[c] | bit[c];
      end;
      ways[w].presence := next;
      ways[w].exclusive := (next = bit);
    end;

  case READ_UNIQUE:
    if w != WAYS then
      for c : Cluster do
        snoop[c] := ways[w].presence[c] & !bit[c];
      end;
      ways[w].presence := bit;
      ways[w].exclusive := true;
    end;

  case EVICT:
    if w != WAYS then
      for c : Cluster do
        next[c] := ways[w].presence[c] & !bit[c];
      end;
      if IsEmpty(next) then
        ClearEntry(w);
      else
        ways[w].presence := next;
      end;
    end;

  case QUERY:
    if w != WAYS then
      for c : Cluster do
        snoop[c] := ways[w].exclusive & ways[w].presence[c];
      end;
    end;

  case INVALIDATE:
    if w != WAYS then
      snoop := ways[w].presence;
      ClearEntry(w);
    end;
  endswitch;

  -- Allocate on a read miss, evicting the chosen way of a full set
  if (r.op = READ_SHARED | r.op = READ_UNIQUE) & w = WAYS then
    w := FreeWay();
    if w = WAYS then
      w := victim_way;
      if !IsEmpty(ways[w].presence) then
        assert victim_count < VICTIM_DEPTH "victim buffer overflow";
        n := victim_count;
        victims[n].line := ways[w].line;
        victims[n].presence := ways[w].presence;
        victims[n].sent := false;
        for q : Port do
          victims[n].wait[q] := response_queue[q].count;
        end;
        victim_count := n + 1;
      end;
    end;
    ways[w].valid := true;
    ways[w].line := r.line;
    ways[w].presence := bit;
    ways[w].exclusive := true;
  end;

  -- Add pending victims to the snoop targets
  for c : Cluster do
    if r.op = READ_SHARED | r.op = READ_UNIQUE then
      snoop[c] := snoop[c] | (vp[c] & !bit[c]);
    elsif r.op = QUERY | r.op = INVALIDATE then
      snoop[c] := snoop[c] | vp[c];
    end;
  end;

  -- Grant a read exclusive only when its response presence is its own bit
  if r.op = READ_UNIQUE then
    rsp.exclusive := true;
  elsif r.op = READ_SHARED & !FIX_GRANT_BY_PRESENCE then
    w := FindWay(r.line);
    rsp.exclusive := ways[w].exclusive;
  elsif r.op = READ_SHARED then
    w := FindWay(r.line);
    rsp.exclusive := true;
    for c : Cluster do
      if (ways[w].presence[c] | vp[c]) != bit[c] then
        rsp.exclusive := false;
      end;
    end;
  end;
  rsp.snoop := snoop;

  assert response_queue[p].count < RSP_DEPTH "response queue overflow";
  response_queue[p].entry[response_queue[p].count] := rsp;
  response_queue[p].count := response_queue[p].count + 1;
end;

-- Start

startstate "reset"
begin
  for c : Cluster do
    for l : Line do
      cache[c][l].state := CACHE_I;
      cache[c][l].filling := false;
      undefine cache[c][l].flag;
      cache[c][l].evicting := false;
    end;
  end;
  device_busy := false;
  for p : Port do
    request_queue[p].count := 0;
    undefine request_queue[p].entry;
    response_queue[p].count := 0;
    undefine response_queue[p].entry;
    accepted[p].count := 0;
    undefine accepted[p].entry;
  end;
  for w : Way do
    ClearEntry(w);
  end;
  victim_count := 0;
  undefine victims;
  credits := CREDITS;
  bi_count := 0;
  undefine bi_out;
end;

-- Clusters

ruleset c : Cluster; l : Line; p : Port do

  rule "read shared"
    cache[c][l].state = CACHE_I & Idle(c)
    & PortAllowed(l, p)
    & request_queue[p].count < REQ_DEPTH
  ==>
  begin
    ClusterRequest(c, l, READ_SHARED, p);
    cache[c][l].filling := true;
    cache[c][l].flag := FLAG_NONE;
  end;

  rule "read unique"
    (cache[c][l].state = CACHE_I | cache[c][l].state = CACHE_S) & Idle(c)
    & PortAllowed(l, p)
    & request_queue[p].count < REQ_DEPTH
  ==>
  begin
    ClusterRequest(c, l, READ_UNIQUE, p);
    cache[c][l].filling := true;
    cache[c][l].flag := FLAG_NONE;
  end;

  rule "evict"
    cache[c][l].state != CACHE_I & Idle(c)
    & PortAllowed(l, p)
    & request_queue[p].count < REQ_DEPTH
  ==>
  begin
    ClusterRequest(c, l, EVICT, p);
    cache[c][l].state := CACHE_I;
    cache[c][l].evicting := true;
  end;

  -- Stands for one core's notice while another core of the cluster keeps the line
  rule "evict while another core holds"
    !FIX_EVICT_LEGAL
    & cache[c][l].state = CACHE_S & Idle(c)
    & PortAllowed(l, p)
    & request_queue[p].count < REQ_DEPTH
  ==>
  begin
    ClusterRequest(c, l, EVICT, p);
    cache[c][l].evicting := true;
  end;

endruleset;

-- Non-caching requester

ruleset l : Line; p : Port do

  rule "query"
    DEVICE & !device_busy & PortAllowed(l, p) & request_queue[p].count < REQ_DEPTH
  ==>
  var r : Request;
  begin
    r.device := true;
    r.op := QUERY;
    r.line := l;
    Enqueue(p, r);
    device_busy := true;
  end;

  rule "invalidate"
    DEVICE & !device_busy & PortAllowed(l, p) & request_queue[p].count < REQ_DEPTH
  ==>
  var r : Request;
  begin
    r.device := true;
    r.op := INVALIDATE;
    r.line := l;
    Enqueue(p, r);
    device_busy := true;
  end;

endruleset;

-- Bank arbiter and lookup

ruleset p : Port; victim_way : Way do
  rule "issue"
    request_queue[p].count > 0
    & response_queue[p].count < RSP_DEPTH
    & (!(request_queue[p].entry[0].op = READ_SHARED | request_queue[p].entry[0].op = READ_UNIQUE)
       | victim_count < VICTIM_DEPTH)
    & (NeedsVictim(request_queue[p].entry[0]) | victim_way = 0)
  ==>
  begin
    Lookup(p, victim_way);
  end;
endruleset;

-- Oldest victim whose back-invalidation may leave, or VICTIM_DEPTH
function NextToSend() : 0..VICTIM_DEPTH;
begin
  for i : 0..VICTIM_DEPTH-1 do
    if i < victim_count & !victims[i].sent then
      if FIX_BI_AFTER_RESPONSE then
        for q : Port do
          if victims[i].wait[q] != 0 then
            return VICTIM_DEPTH;
          end;
        end;
      end;
      return i;
    end;
  end;
  return VICTIM_DEPTH;
end;

-- Back-invalidation leaves the slice

rule "send back-invalidation"
  NextToSend() < victim_count & credits > 0
==>
var i : 0..VICTIM_DEPTH;
begin
  i := NextToSend();
  credits := credits - 1;
  bi_out[bi_count].line := victims[i].line;
  bi_out[bi_count].targets := victims[i].presence;
  bi_count := bi_count + 1;

  if FIX_VICTIM_UNTIL_CREDIT then
    victims[i].sent := true;
  else
    assert i = 0 "unsent victim behind a released one";
    for j : 0..VICTIM_DEPTH-1 do
      if j + 1 < VICTIM_DEPTH then
        victims[j] := victims[j+1];
      end;
    end;
    undefine victims[VICTIM_DEPTH-1];
    victim_count := victim_count - 1;
  end;
end;

-- Mesh stop

ruleset p : Port do
  rule "deliver response"
    response_queue[p].count > 0
  ==>
  var
    rsp : Response;
    found : boolean;
  begin
    rsp := response_queue[p].entry[0];
    for i : 0..RSP_DEPTH-1 do
      if i + 1 < RSP_DEPTH then
        response_queue[p].entry[i] := response_queue[p].entry[i+1];
      end;
    end;
    undefine response_queue[p].entry[RSP_DEPTH-1];
    response_queue[p].count := response_queue[p].count - 1;

    -- Count the response against back-invalidations that wait for it
    for i : 0..VICTIM_DEPTH-1 do
      if i < victim_count & !victims[i].sent & victims[i].wait[p] > 0 then
        victims[i].wait[p] := victims[i].wait[p] - 1;
      end;
    end;

    -- Check order against the oldest accepted request to the same line
    found := false;
    for i : 0..ACCEPTED_DEPTH-1 do
      if !found & i < accepted[p].count then
        if accepted[p].entry[i].line = rsp.line then
          found := true;
          assert accepted[p].entry[i].device = rsp.device "response out of order on its port";
          if !rsp.device then
            assert accepted[p].entry[i].cluster = rsp.cluster "response out of order on its port";
          end;
          assert accepted[p].entry[i].op = rsp.op "response out of order on its port";
          for j : 0..ACCEPTED_DEPTH-1 do
            if j + 1 < ACCEPTED_DEPTH then
              if j >= i then
                accepted[p].entry[j] := accepted[p].entry[j+1];
              end;
            end;
          end;
          undefine accepted[p].entry[ACCEPTED_DEPTH-1];
          accepted[p].count := accepted[p].count - 1;
        end;
      end;
    end;
    assert found "response to no accepted request";

    -- Apply snoops first, then the requester's own fill
    for c : Cluster do
      if rsp.snoop[c] then
        Snoop(c, rsp.line, rsp.op = READ_UNIQUE | rsp.op = INVALIDATE);
      end;
    end;

    if rsp.device then
      if !device_busy then
        error "device response without a request";
      end;
      device_busy := false;
    elsif rsp.op = EVICT then
      if !cache[rsp.cluster][rsp.line].evicting then
        error "evict response without a notice";
      end;
      cache[rsp.cluster][rsp.line].evicting := false;
    else
      if !cache[rsp.cluster][rsp.line].filling then
        error "fill without a request";
      end;
      switch cache[rsp.cluster][rsp.line].flag
      case FLAG_DROP:
        cache[rsp.cluster][rsp.line].state := CACHE_I;
      case FLAG_DOWNGRADE:
        cache[rsp.cluster][rsp.line].state := CACHE_S;
      else
        if rsp.exclusive then
          cache[rsp.cluster][rsp.line].state := CACHE_E;
        else
          cache[rsp.cluster][rsp.line].state := CACHE_S;
        end;
      endswitch;
      cache[rsp.cluster][rsp.line].filling := false;
      undefine cache[rsp.cluster][rsp.line].flag;
    end;
  end;
endruleset;

-- A back-invalidation acts on the copy that its target holds now
ruleset c : Cluster; i : 0..CREDITS-1 do
  rule "apply back-invalidation"
    i < bi_count & bi_out[i].targets[c]
  ==>
  begin
    cache[c][bi_out[i].line].state := CACHE_I;
    bi_out[i].targets[c] := false;
  end;
endruleset;

-- Credits return in send order once every target has invalidated
rule "return credit"
  bi_count > 0 & IsEmpty(bi_out[0].targets)
==>
begin
  if credits = CREDITS then
    error "credit returned with none outstanding";
  end;
  if FIX_VICTIM_UNTIL_CREDIT then
    if victim_count = 0 | !victims[0].sent then
      error "release with no sent victim";
    end;
    assert victims[0].line = bi_out[0].line "release of the wrong victim";
    for j : 0..VICTIM_DEPTH-1 do
      if j + 1 < VICTIM_DEPTH then
        victims[j] := victims[j+1];
      end;
    end;
    undefine victims[VICTIM_DEPTH-1];
    victim_count := victim_count - 1;
  end;
  for j : 0..CREDITS-1 do
    if j + 1 < CREDITS then
      bi_out[j] := bi_out[j+1];
    end;
  end;
  undefine bi_out[CREDITS-1];
  bi_count := bi_count - 1;
  credits := credits + 1;
end;

-- Properties

function Holds(c : Cluster; l : Line) : boolean;
begin
  if cache[c][l].state != CACHE_I then
    return true;
  end;
  if cache[c][l].filling & cache[c][l].flag != FLAG_DROP then
    for p : Port do
      for i : 0..RSP_DEPTH-1 do
        if i < response_queue[p].count then
          if !response_queue[p].entry[i].device then
            if response_queue[p].entry[i].cluster = c
               & response_queue[p].entry[i].line = l
               & response_queue[p].entry[i].op != EVICT then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function Tracked(c : Cluster; l : Line) : boolean;
var
  w : WaySearch;
  vp : Presence;
begin
  w := FindWay(l);
  if w != WAYS then
    if ways[w].presence[c] then
      return true;
    end;
  end;
  vp := VictimPresence(l);
  if vp[c] then
    return true;
  end;
  for p : Port do
    for i : 0..RSP_DEPTH-1 do
      if i < response_queue[p].count then
        if response_queue[p].entry[i].line = l
           & response_queue[p].entry[i].snoop[c]
           & (response_queue[p].entry[i].op = READ_UNIQUE | response_queue[p].entry[i].op = INVALIDATE) then
          return true;
        end;
      end;
    end;
  end;
  for i : 0..CREDITS-1 do
    if i < bi_count then
      if bi_out[i].line = l & bi_out[i].targets[c] then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "inclusion"
  forall c : Cluster do
    forall l : Line do
      Holds(c, l) -> Tracked(c, l)
    end
  end;

invariant "single writer"
  forall l : Line do
    forall a : Cluster do
      forall b : Cluster do
        (a != b & (cache[a][l].state = CACHE_E | cache[a][l].state = CACHE_M))
        -> cache[b][l].state = CACHE_I
      end
    end
  end;
