-- ----------------------------------------------------------------------
-- sf_messages.m
-- Snoop filter protocol, message-level model
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

-- One bank set holds everything. It has one precise way, because with
-- two ways a region of two lines fills the set on its own and no coarse
-- entry could ever be evicted. Two entries are all that two agents with
-- one request each can fill.
const
  AGENTS       : 2;
  REGIONS      : 2;
  REGION_LINES : 2;
  PRECISE_WAYS : 1;
  COARSE_WAYS  : 1;
  ENTRIES      : 2;
  DEPTH        : 2;

-- ======================================================================
-- Fixes
-- ======================================================================

-- The model variants set one of these to false to show that the
-- checks find the fault that it prevents.
const
  FIX_SET_BUSY_ANY_AGE     : true;
  FIX_REGION_SNOOP_WAIT    : true;
  FIX_REGION_BLOCK_ANY_AGE : true;
  FIX_BUSY_UNTIL_BLOCKED   : true;
  FIX_ABORT_WHILE_ARMED    : true;
  FIX_WAKE_ON_LEVEL        : true;
  FIX_IO_WITHOUT_BANKS     : true;

-- ======================================================================
-- Types
-- ======================================================================

-- Agents, regions, line offsets and tracker entries are scalarsets, so
-- the checker folds states that differ only by a renaming.
type
  Agent        : scalarset(AGENTS);
  Region       : scalarset(REGIONS);
  Offset       : scalarset(REGION_LINES);
  Entry        : scalarset(ENTRIES);
  Group        : 0 .. 0;
  Rank         : 0 .. ENTRIES - 1;
  Way          : 0 .. PRECISE_WAYS - 1;
  WaySearch    : -1 .. PRECISE_WAYS - 1;
  WayCount     : 0 .. PRECISE_WAYS;
  CoarseWay    : 0 .. COARSE_WAYS - 1;
  CoarseSearch : -1 .. COARSE_WAYS - 1;
  CoarseCount  : 0 .. COARSE_WAYS;
  Responses    : 0 .. AGENTS;
  Slot         : 0 .. DEPTH - 1;
  Fill         : 0 .. DEPTH;

  LineState    : enum { I, S, U };
  Kind         : enum { RD_SHARED, RD_UNIQUE, EVICT, IO_READ, IO_WRITE };
  SnoopKind    : enum { SNP_SHARED, SNP_INV, SNP_INV_REGION };
  MessageKind  : enum { SNOOP, COMPLETION };
  Phase        : enum { WAITING, IN_BANK, BLOCKING, ANSWERING };
  PowerState   : enum { POWER_ON, ARMED, STOPPING, ISOLATED, BANKS_OFF,
                        WAKING };

  Line : record
    region : Region;
    offset : Offset;
  end;

  AgentBits : array [Agent] of boolean;
  GroupBits : array [Group] of boolean;

  -- mesh
  Message : record
    kind   : MessageKind;
    snoop  : SnoopKind;
    line   : Line;
    region : Region;
    entry  : Entry;
    grant  : LineState;
    fresh  : boolean;
  end;

  Channel : record
    fill : Fill;
    slot : array [Slot] of Message;
  end;

  -- agents
  CacheLine : record
    state : LineState;
    fresh : boolean;
  end;

  Request : record
    pending : boolean;
    kind    : Kind;
    line    : Line;
  end;

  -- bank set, ways kept oldest first
  PreciseWay : record
    line    : Line;
    sharers : AgentBits;
    unique  : boolean;
  end;

  CoarseEntry : record
    region : Region;
    groups : GroupBits;
  end;

  BankSet : record
    ways       : WayCount;
    precise    : array [Way] of PreciseWay;
    coarseWays : CoarseCount;
    coarse     : array [CoarseWay] of CoarseEntry;
  end;

  -- tracker
  TrackerEntry : record
    valid       : boolean;
    rank        : Rank;
    agent       : Agent;
    kind        : Kind;
    line        : Line;
    phase       : Phase;
    offAccepted : boolean;
    blockedBy   : array [Entry] of boolean;
    snapshot    : BankSet;
    snoop       : SnoopKind;
    targets     : AgentBits;
    due         : Responses;
    grant       : LineState;
    evicting    : boolean;
    evictRegion : Region;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  cache       : array [Agent] of array [Region] of array [Offset] of CacheLine;
  memFresh    : array [Region] of array [Offset] of boolean;
  request     : array [Agent] of Request;
  channel     : array [Agent] of Channel;
  bank        : BankSet;
  tracker     : array [Entry] of TrackerEntry;
  power       : PowerState;
  quiet       : boolean;
  wakeRequest : boolean;

-- ======================================================================
-- Helpers
-- ======================================================================

-- Both agents share one group, so a group snoop also reaches an agent
-- that holds nothing.
function GroupOf(a : Agent) : Group;
begin
  return 0;
end;

function Caching(k : Kind) : boolean;
begin
  return k = RD_SHARED | k = RD_UNIQUE;
end;

function IoKind(k : Kind) : boolean;
begin
  return k = IO_READ | k = IO_WRITE;
end;

function CountValid() : 0 .. ENTRIES;
var n : 0 .. ENTRIES;
begin
  n := 0;
  for f : Entry do
    if tracker[f].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- mesh channel to one agent, snoops and completions stay in order
procedure Push(var c : Channel; m : Message);
begin
  c.slot[c.fill] := m;
  c.fill := c.fill + 1;
end;

procedure Pop(var c : Channel);
begin
  for i : 0 .. DEPTH - 2 do
    c.slot[i] := c.slot[i + 1];
  end;
  undefine c.slot[DEPTH - 1];
  c.fill := c.fill - 1;
end;

-- a write makes every other copy stale, memory too unless I/O wrote it
procedure NewValue(l : Line; byIo : boolean; w : Agent);
begin
  memFresh[l.region][l.offset] := byIo;
  for a : Agent do
    if (byIo | a != w) & cache[a][l.region][l.offset].state != I then
      cache[a][l.region][l.offset].fresh := false;
    end;
    for i : Slot do
      if i < channel[a].fill then
        if channel[a].slot[i].kind = COMPLETION
         & channel[a].slot[i].line = l
         & channel[a].slot[i].grant != I then
          channel[a].slot[i].fresh := false;
        end;
      end;
    end;
  end;
end;

procedure DropLine(a : Agent; r : Region; o : Offset);
begin
  if cache[a][r][o].state = U then
    memFresh[r][o] := cache[a][r][o].fresh;
  end;
  cache[a][r][o].state := I;
  undefine cache[a][r][o].fresh;
end;

-- ======================================================================
-- Bank set
-- ======================================================================

function FindLine(s : BankSet; l : Line) : WaySearch;
begin
  for w : Way do
    if w < s.ways then
      if s.precise[w].line = l then
        return w;
      end;
    end;
  end;
  return -1;
end;

function FindRegion(s : BankSet; r : Region) : CoarseSearch;
begin
  for c : CoarseWay do
    if c < s.coarseWays then
      if s.coarse[c].region = r then
        return c;
      end;
    end;
  end;
  return -1;
end;

procedure RemoveWay(var s : BankSet; w : Way);
begin
  for v : Way do
    if v >= w & v < PRECISE_WAYS - 1 then
      s.precise[v] := s.precise[v + 1];
    end;
  end;
  undefine s.precise[PRECISE_WAYS - 1];
  s.ways := s.ways - 1;
end;

procedure AddWay(var s : BankSet; l : Line; a : Agent; unique : boolean);
begin
  for b : Agent do
    s.precise[s.ways].sharers[b] := (b = a);
  end;
  s.precise[s.ways].line := l;
  s.precise[s.ways].unique := unique;
  s.ways := s.ways + 1;
end;

-- fold every way of region r into group bits and free those ways
procedure MergeRegion(var s : BankSet; r : Region; var groups : GroupBits);
var w : WayCount;
begin
  for g : Group do
    groups[g] := false;
  end;
  w := 0;
  while w < s.ways do
    if s.precise[w].line.region = r then
      for a : Agent do
        if s.precise[w].sharers[a] then
          groups[GroupOf(a)] := true;
        end;
      end;
      RemoveWay(s, w);
    else
      w := w + 1;
    end;
  end;
end;

procedure RemoveCoarse(var s : BankSet; c : CoarseWay);
begin
  for v : CoarseWay do
    if v >= c & v < COARSE_WAYS - 1 then
      s.coarse[v] := s.coarse[v + 1];
    end;
  end;
  undefine s.coarse[COARSE_WAYS - 1];
  s.coarseWays := s.coarseWays - 1;
end;

procedure ClearSet(var s : BankSet);
begin
  undefine s;
  s.ways := 0;
  s.coarseWays := 0;
end;

-- ======================================================================
-- Lookup decision
-- ======================================================================

procedure SnoopAgent(var t : TrackerEntry; a : Agent; k : SnoopKind);
begin
  t.snoop := k;
  t.targets[a] := true;
  t.due := t.due + 1;
end;

procedure SnoopGroups(var t : TrackerEntry; groups : GroupBits; k : SnoopKind);
begin
  for a : Agent do
    if groups[GroupOf(a)] then
      SnoopAgent(t, a, k);
    end;
  end;
end;

procedure SnoopSharers(var t : TrackerEntry; sharers : AgentBits; k : SnoopKind);
begin
  for a : Agent do
    if sharers[a] & (IoKind(t.kind) | a != t.agent) then
      SnoopAgent(t, a, k);
    end;
  end;
end;

-- Reads the set as it was at issue and writes the whole set back, as
-- the bank does, so two accesses to one set in flight lose an update.
procedure Decide(var t : TrackerEntry);
var
  s      : BankSet;
  c      : CoarseSearch;
  w      : WaySearch;
  victim : Region;
  merged : GroupBits;
begin
  s := t.snapshot;
  undefine t.snapshot;
  c := FindRegion(s, t.line.region);
  w := FindLine(s, t.line);
  for a : Agent do
    t.targets[a] := false;
  end;
  t.due := 0;
  t.grant := I;
  t.evicting := false;

  -- coarse hit, line snoops to every agent of the marked groups
  if c >= 0 then
    switch t.kind
    case RD_SHARED:
      SnoopGroups(t, s.coarse[c].groups, SNP_SHARED);
      s.coarse[c].groups[GroupOf(t.agent)] := true;
      t.grant := S;
    case RD_UNIQUE:
      SnoopGroups(t, s.coarse[c].groups, SNP_INV);
      s.coarse[c].groups[GroupOf(t.agent)] := true;
      t.grant := U;
    case EVICT:
    case IO_READ:
      SnoopGroups(t, s.coarse[c].groups, SNP_SHARED);
    case IO_WRITE:
      SnoopGroups(t, s.coarse[c].groups, SNP_INV);
    end;

  -- precise hit
  elsif w >= 0 then
    switch t.kind
    case RD_SHARED:
      if s.precise[w].unique then
        SnoopSharers(t, s.precise[w].sharers, SNP_SHARED);
        s.precise[w].unique := false;
      end;
      s.precise[w].sharers[t.agent] := true;
      t.grant := S;
    case RD_UNIQUE:
      SnoopSharers(t, s.precise[w].sharers, SNP_INV);
      for a : Agent do
        s.precise[w].sharers[a] := (a = t.agent);
      end;
      s.precise[w].unique := true;
      t.grant := U;
    case EVICT:
      s.precise[w].sharers[t.agent] := false;
      if !exists a : Agent do s.precise[w].sharers[a] end then
        RemoveWay(s, w);
      end;
    case IO_READ:
      if s.precise[w].unique then
        SnoopSharers(t, s.precise[w].sharers, SNP_SHARED);
        s.precise[w].unique := false;
      end;
    case IO_WRITE:
      SnoopSharers(t, s.precise[w].sharers, SNP_INV);
      RemoveWay(s, w);
    end;

  -- miss, caching requests allocate
  elsif Caching(t.kind) then
    if t.kind = RD_SHARED then
      t.grant := S;
    else
      t.grant := U;
    end;

    -- set full, merge the region of the oldest way
    if s.ways = PRECISE_WAYS then
      victim := s.precise[0].line.region;
      MergeRegion(s, victim, merged);
      cover "merge" true;

      -- both coarse ways taken, the oldest region is invalidated
      if s.coarseWays = COARSE_WAYS then
        assert exists g : Group do s.coarse[0].groups[g] end
          "coarse entry without groups";
        t.evicting := true;
        t.evictRegion := s.coarse[0].region;
        SnoopGroups(t, s.coarse[0].groups, SNP_INV_REGION);
        RemoveCoarse(s, 0);
        cover "coarse eviction" true;
      end;
      s.coarse[s.coarseWays].region := victim;
      s.coarse[s.coarseWays].groups := merged;
      s.coarseWays := s.coarseWays + 1;

      -- the request's own region went coarse, its line had no holder
      if victim = t.line.region then
        s.coarse[s.coarseWays - 1].groups[GroupOf(t.agent)] := true;
        bank := s;
        return;
      end;
    end;
    AddWay(s, t.line, t.agent, t.kind = RD_UNIQUE);
  end;

  bank := s;
end;

-- ======================================================================
-- Tracker
-- ======================================================================

function SameLineOlder(e : Entry) : boolean;
begin
  return exists f : Entry do
    f != e & tracker[f].valid & tracker[f].line = tracker[e].line
    & tracker[f].rank < tracker[e].rank
  end;
end;

function Blocked(e : Entry) : boolean;
begin
  return exists f : Entry do tracker[e].blockedBy[f] end;
end;

function SetBusy(e : Entry) : boolean;
begin
  return exists f : Entry do
    f != e & tracker[f].valid
    & ((tracker[f].phase = IN_BANK
        & (FIX_SET_BUSY_ANY_AGE | tracker[f].rank < tracker[e].rank))
     | (tracker[f].phase = BLOCKING & FIX_BUSY_UNTIL_BLOCKED))
  end;
end;

function BankAccessInFlight() : boolean;
begin
  return exists f : Entry do
    tracker[f].valid & (tracker[f].phase = IN_BANK | tracker[f].phase = BLOCKING)
  end;
end;

-- an entry of the evicted region has its result and no completion sent
function RegionCompletionOwed(e : Entry) : boolean;
begin
  return exists f : Entry do
    f != e & tracker[f].valid
    & (tracker[f].phase = BLOCKING | tracker[f].phase = ANSWERING)
    & tracker[f].line.region = tracker[e].evictRegion
  end;
end;

procedure Retire(e : Entry);
begin
  for f : Entry do
    if tracker[f].valid & tracker[f].rank > tracker[e].rank then
      tracker[f].rank := tracker[f].rank - 1;
    end;
    if tracker[f].valid then
      tracker[f].blockedBy[e] := false;
    end;
  end;
  undefine tracker[e];
  tracker[e].valid := false;
end;

procedure Unblock(e : Entry);
begin
  for f : Entry do
    if tracker[f].valid then
      tracker[f].blockedBy[e] := false;
    end;
  end;
  tracker[e].evicting := false;
  undefine tracker[e].evictRegion;
end;

-- class 0 credit, a free entry takes the request
procedure Accept(e : Entry; a : Agent);
begin
  alias q : request[a] do
    undefine tracker[e];
    tracker[e].valid := true;
    tracker[e].rank := CountValid() - 1;
    tracker[e].agent := a;
    tracker[e].kind := q.kind;
    tracker[e].line := q.line;
    tracker[e].phase := WAITING;
    tracker[e].evicting := false;
    tracker[e].due := 0;
    for f : Entry do
      tracker[e].blockedBy[f] := f != e & tracker[f].valid & tracker[f].evicting
        & tracker[f].evictRegion = q.line.region;
    end;

    -- banks-off entry and wake
    if Caching(q.kind) & (power = ARMED | power = STOPPING)
       & FIX_ABORT_WHILE_ARMED then
      power := POWER_ON;
      cover "banks-off aborted" true;
    end;
    if !FIX_WAKE_ON_LEVEL & Caching(q.kind) & power = BANKS_OFF then
      wakeRequest := true;
    end;
    if !FIX_IO_WITHOUT_BANKS then
      tracker[e].offAccepted := (power = BANKS_OFF);
    end;
  end;
end;

-- ======================================================================
-- Start
-- ======================================================================

startstate "empty"
begin
  for a : Agent do
    for r : Region do
      for o : Offset do
        cache[a][r][o].state := I;
        undefine cache[a][r][o].fresh;
      end;
    end;
    undefine request[a];
    request[a].pending := false;
    undefine channel[a];
    channel[a].fill := 0;
  end;
  for r : Region do
    for o : Offset do
      memFresh[r][o] := true;
    end;
  end;
  ClearSet(bank);
  for e : Entry do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
  power := POWER_ON;
  quiet := false;
  wakeRequest := false;
end;

-- ======================================================================
-- Agents
-- ======================================================================

-- An agent sends a request only while a tracker entry is free, which is
-- what the class 0 credits ensure. Each agent also issues the I/O
-- requests, which it does not cache.
procedure Send(e : Entry; a : Agent; k : Kind; r : Region; o : Offset);
begin
  request[a].pending := true;
  request[a].kind := k;
  request[a].line.region := r;
  request[a].line.offset := o;
  Accept(e, a);
end;

function MaySend(e : Entry; a : Agent) : boolean;
begin
  return !quiet & !tracker[e].valid & !request[a].pending;
end;

ruleset e : Entry; a : Agent; r : Region; o : Offset do

  rule "read shared"
    MaySend(e, a) & cache[a][r][o].state = I
  ==>
  begin
    Send(e, a, RD_SHARED, r, o);
  end;

  rule "read unique"
    MaySend(e, a) & cache[a][r][o].state != U
  ==>
  begin
    Send(e, a, RD_UNIQUE, r, o);
  end;

  -- the line is written back as it leaves the cache
  rule "evict"
    MaySend(e, a) & cache[a][r][o].state != I
  ==>
  begin
    DropLine(a, r, o);
    Send(e, a, EVICT, r, o);
  end;

  rule "io read"
    MaySend(e, a)
  ==>
  begin
    Send(e, a, IO_READ, r, o);
  end;

  rule "io write"
    MaySend(e, a)
  ==>
  begin
    Send(e, a, IO_WRITE, r, o);
  end;

end;

ruleset a : Agent do

  rule "agent takes message"
    channel[a].fill > 0
  ==>
  var
    m : Message;
  begin
    m := channel[a].slot[0];
    Pop(channel[a]);

    switch m.kind
    case COMPLETION:
      assert request[a].pending "completion without a request";
      assert m.line = request[a].line "completion for another line";
      switch request[a].kind
      case RD_SHARED:
        assert m.grant = S "read shared not granted S";
      case RD_UNIQUE:
        assert m.grant = U "read unique not granted U";
      else
        assert m.grant = I "line granted to an evict or I/O request";
      end;
      if m.grant != I then
        cache[a][m.line.region][m.line.offset].state := m.grant;
        cache[a][m.line.region][m.line.offset].fresh := m.fresh;
      end;

      -- a unique line is written at once, the worst case for stale data
      if m.grant = U then
        NewValue(m.line, false, a);
      end;
      undefine request[a];
      request[a].pending := false;

    case SNOOP:
      -- a completion that the snoop covers must never be behind it
      for i : Slot do
        if i < channel[a].fill then
          if channel[a].slot[i].kind = COMPLETION then
            assert !((m.snoop = SNP_INV_REGION
                      & channel[a].slot[i].line.region = m.region)
                   | (m.snoop != SNP_INV_REGION
                      & channel[a].slot[i].line = m.line))
              "snoop overtook a completion";
          end;
        end;
      end;

      switch m.snoop
      case SNP_SHARED:
        if cache[a][m.line.region][m.line.offset].state = U then
          memFresh[m.line.region][m.line.offset]
            := cache[a][m.line.region][m.line.offset].fresh;
          cache[a][m.line.region][m.line.offset].state := S;
        end;
      case SNP_INV:
        DropLine(a, m.line.region, m.line.offset);
      case SNP_INV_REGION:
        for o : Offset do
          DropLine(a, m.region, o);
        end;
      end;

      -- response, counted as it is sent
      alias t : tracker[m.entry] do
        assert t.valid & t.phase = ANSWERING & t.due > 0
          "snoop response not expected";
        t.due := t.due - 1;
        if t.due = 0 & t.evicting then
          Unblock(m.entry);
        end;
      end;
    end;
  end;

end;

-- ======================================================================
-- Home node
-- ======================================================================

ruleset e : Entry do

  rule "issue to bank"
    tracker[e].valid & tracker[e].phase = WAITING
    & (power = POWER_ON | power = ARMED)
    & !SameLineOlder(e) & !Blocked(e) & !SetBusy(e)
  ==>
  begin
    tracker[e].snapshot := bank;
    tracker[e].phase := IN_BANK;
  end;

  rule "bank result"
    tracker[e].valid & tracker[e].phase = IN_BANK
  ==>
  begin
    Decide(tracker[e]);
    if tracker[e].evicting then
      tracker[e].phase := BLOCKING;
    else
      tracker[e].phase := ANSWERING;
    end;
  end;

  -- the evicted region blocks its entries one step after the result
  rule "register region block"
    tracker[e].valid & tracker[e].phase = BLOCKING
  ==>
  begin
    for f : Entry do
      if f != e & tracker[f].valid
         & tracker[f].line.region = tracker[e].evictRegion
         & (FIX_REGION_BLOCK_ANY_AGE | tracker[f].rank > tracker[e].rank) then
        tracker[f].blockedBy[e] := true;
      end;
    end;
    tracker[e].phase := ANSWERING;
  end;

  ruleset a : Agent do
    rule "send snoop"
      tracker[e].valid & tracker[e].phase = ANSWERING & tracker[e].targets[a]
      & channel[a].fill < DEPTH
      & (tracker[e].snoop != SNP_INV_REGION | !FIX_REGION_SNOOP_WAIT
         | !RegionCompletionOwed(e))
    ==>
    var
      m : Message;
    begin
      undefine m;
      m.kind := SNOOP;
      m.snoop := tracker[e].snoop;
      if tracker[e].snoop = SNP_INV_REGION then
        m.region := tracker[e].evictRegion;
        cover "region snoop sent" true;
      else
        m.line := tracker[e].line;
      end;
      m.entry := e;
      Push(channel[a], m);
      tracker[e].targets[a] := false;
    end;
  end;

  rule "send completion"
    tracker[e].valid & tracker[e].phase = ANSWERING & tracker[e].due = 0
    & !exists a : Agent do tracker[e].targets[a] end
    & channel[tracker[e].agent].fill < DEPTH
  ==>
  var
    m : Message;
  begin
    assert !SameLineOlder(e) "completions out of order";
    undefine m;
    m.kind := COMPLETION;
    m.line := tracker[e].line;
    m.entry := e;
    m.grant := tracker[e].grant;
    m.fresh := memFresh[m.line.region][m.line.offset];
    if tracker[e].kind = IO_READ then
      assert m.fresh "I/O read got stale data";
    end;
    if tracker[e].kind = IO_WRITE then
      NewValue(m.line, true, tracker[e].agent);
    end;
    Push(channel[tracker[e].agent], m);
    Retire(e);
  end;

  -- I/O requests and evicts need no lookup while every cache is flushed
  rule "io without banks"
    tracker[e].valid & tracker[e].phase = WAITING & power = BANKS_OFF
    & !Caching(tracker[e].kind) & (FIX_IO_WITHOUT_BANKS | tracker[e].offAccepted)
    & !SameLineOlder(e)
  ==>
  begin
    for a : Agent do
      tracker[e].targets[a] := false;
    end;
    tracker[e].grant := I;
    tracker[e].phase := ANSWERING;
    cover "io request answered without banks" true;
  end;

end;

-- ======================================================================
-- Power sequencer
-- ======================================================================

-- software arms only with every cache flushed and idle
rule "arm"
  !quiet & power = POWER_ON
  & forall a : Agent do
      !request[a].pending
      & forall r : Region do
          forall o : Offset do cache[a][r][o].state = I end
        end
    end
==>
begin
  power := ARMED;
end;

rule "off command"
  !quiet & power = ARMED
==>
begin
  power := STOPPING;
end;

rule "isolate"
  power = STOPPING & !BankAccessInFlight()
==>
begin
  power := ISOLATED;
end;

rule "banks off"
  power = ISOLATED
==>
begin
  power := BANKS_OFF;
  cover "banks off" true;
end;

rule "wake"
  power = BANKS_OFF
  & (( FIX_WAKE_ON_LEVEL
     & exists e : Entry do
         tracker[e].valid & tracker[e].phase = WAITING
         & Caching(tracker[e].kind)
       end)
   | (!FIX_WAKE_ON_LEVEL & wakeRequest))
==>
begin
  power := WAKING;
  wakeRequest := false;
end;

-- the filter starts empty after every wake
rule "woken"
  power = WAKING
==>
begin
  ClearSet(bank);
  power := POWER_ON;
  cover "banks woken" true;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "single writer"
  forall r : Region do
    forall o : Offset do
      forall a : Agent do
        cache[a][r][o].state = U
        -> forall b : Agent do b = a | cache[b][r][o].state = I end
      end
    end
  end;

invariant "no stale copy"
  forall a : Agent do
    forall r : Region do
      forall o : Offset do
        cache[a][r][o].state != I -> cache[a][r][o].fresh
      end
    end
  end;

-- From any state with no access in the bank and no message on its way,
-- agents and software may fall quiet. Every open request must then
-- complete, so a state that can no longer change while a request is open
-- is reported as a deadlock.
rule "fall quiet"
  !quiet & forall b : Agent do channel[b].fill = 0 end
  & !exists f : Entry do
      tracker[f].valid & (tracker[f].phase = IN_BANK | tracker[f].phase = BLOCKING)
    end
==>
begin
  quiet := true;
end;

rule "quiet ends"
  quiet & forall a : Agent do !request[a].pending end
==>
begin
  quiet := false;
end;
