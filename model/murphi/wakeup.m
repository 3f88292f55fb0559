const
  ENTRIES: 4;
  CREDITS: ENTRIES - 2;
  SHADER: 3;                    -- quads dispatched and not yet returned
  IN_FLIGHT: 5;                 -- quads between dispatch and release
  LAST_AGE: 6;                  -- cycles from the issue edge to the release cycle
  READ_AGE_0: 0;                -- park read, banks 0 and 1 read at the next edge
  READ_AGE_1: 1;                -- banks 2 and 3 read at the next edge
  COLOR_AGE_0: 1;               -- pixels 0 and 1 take the park read data
  COLOR_AGE_1: 2;               -- pixels 2 and 3 take the park read data
  WRITE_AGE: 5;                 -- bank write at the next edge
  GRANT_PHASE: 1;               -- the arbiter grants in this phase

type
  Pixel: 0..1;                  -- pixel 0 stands for banks 0 and 1, pixel 1 for banks 2 and 3
  Count: 0..3;
  Age: 0..LAST_AGE;
  Entry: scalarset(ENTRIES);
  ShaderSlot: scalarset(SHADER);
  Coverage: array[Pixel] of boolean;
  Ordinals: array[Pixel] of Count;

  -- one quad location and one tile buffer, so a ticket is its ordinals and credit
  Quad: record
    valid: boolean;
    covers: Coverage;
    ordinal: Ordinals;
    credit: boolean;
  end;

  Color: record                 -- check only: which quad the color belongs to
    valid: boolean;
    covers: Coverage;
    ordinal: Ordinals;
  end;

  ParkEntry: record
    valid: boolean;
    covers: Coverage;
    ordinal: Ordinals;
    credit: boolean;
    satisfied: array[Pixel] of boolean;
  end;

  Stage: record
    valid: boolean;
    entry: Entry;
    covers: Coverage;
    ordinal: Ordinals;
    credit: boolean;
  end;

var
  phase: 0..1;
  dispatchCount: array[Pixel] of Count;
  retireCount: array[Pixel] of Count;
  credits: 0..CREDITS + IN_FLIGHT;
  shader: array[ShaderSlot] of Quad;
  place: Quad;                  -- partition input register
  park: array[Entry] of ParkEntry;
  older: array[Entry] of array[Entry] of boolean;
  parkColor: array[Entry] of Color;
  parkOut: Color;
  pipe: array[Age] of Stage;
  bankVersion: array[Pixel] of Count;   -- check only: writes seen by each pixel

-- HELPERS

function pending(p: Pixel): Count;
begin
  return (dispatchCount[p] + 4 - retireCount[p]) % 4;
end;

function inFlight(): 0..IN_FLIGHT + 8;
var n: 0..IN_FLIGHT + 8;
begin
  n := 0;
  for s: ShaderSlot do
    if shader[s].valid then n := n + 1; end;
  end;
  if place.valid then n := n + 1; end;
  for e: Entry do
    if park[e].valid then n := n + 1; end;
  end;
  for a: Age do
    if pipe[a].valid then n := n + 1; end;
  end;
  return n;
end;

function creditsHeld(): 0..IN_FLIGHT + 8;
var n: 0..IN_FLIGHT + 8;
begin
  n := 0;
  for s: ShaderSlot do
    if shader[s].valid then if shader[s].credit then n := n + 1; end; end;
  end;
  if place.valid then if place.credit then n := n + 1; end; end;
  for e: Entry do
    if park[e].valid then if park[e].credit then n := n + 1; end; end;
  end;
  for a: Age do
    if pipe[a].valid then if pipe[a].credit then n := n + 1; end; end;
  end;
  return n;
end;

function ready(e: Entry): boolean;
begin
  return park[e].valid & park[e].satisfied[0] & park[e].satisfied[1];
end;

function anyReady(): boolean;
begin
  return exists e: Entry do ready(e) end;
end;

function oldestReady(e: Entry): boolean;
begin
  return ready(e) & !(exists j: Entry do j != e & ready(j) & older[j][e] end);
end;

function anyFreeEntry(): boolean;
begin
  return exists e: Entry do !park[e].valid end;
end;

-- The park port is read at the edge after an issue and a read goes first.
function parkWrites(): boolean;
begin
  return place.valid & !pipe[READ_AGE_0].valid & anyFreeEntry();
end;

function noticeAllowed(c0: boolean; c1: boolean): boolean;
var dependent: boolean;
begin
  dependent := (c0 & pending(0) != 0) | (c1 & pending(1) != 0);
  if (c0 & pending(0) = 3) | (c1 & pending(1) = 3) then
    return false;
  end;
  if dependent & credits = 0 then
    return false;
  end;
  return (exists s: ShaderSlot do !shader[s].valid end) & inFlight() < IN_FLIGHT;
end;

procedure clearStage(a: Age);
begin
  pipe[a].valid := false;
  undefine pipe[a].entry;
  undefine pipe[a].covers;
  undefine pipe[a].ordinal;
  undefine pipe[a].credit;
end;

procedure clearEntry(e: Entry);
begin
  park[e].valid := false;
  undefine park[e].covers;
  undefine park[e].ordinal;
  undefine park[e].credit;
  undefine park[e].satisfied;
  for j: Entry do
    older[e][j] := false;
    older[j][e] := false;
  end;
end;

procedure clearQuad(var q: Quad);
begin
  q.valid := false;
  undefine q.covers;
  undefine q.ordinal;
  undefine q.credit;
end;

procedure clearColor(var c: Color);
begin
  c.valid := false;
  undefine c.covers;
  undefine c.ordinal;
end;

-- ONE CLOCK CYCLE

procedure clock(noticeCover: 0..3; grant: boolean);
var
  release: Stage;
  retireNow: array[Pixel] of Count;
  retireNext: array[Pixel] of Count;
  issued: boolean;
  issueEntry: Entry;
  issueStage: Stage;
  written: boolean;
  c0: boolean;
  c1: boolean;
  dependent: boolean;
  freeSlot: ShaderSlot;
  allocate: Entry;
  found: boolean;
begin
  -- the notice stage reads the registered retire counts
  c0 := noticeCover = 1 | noticeCover = 3;
  c1 := noticeCover = 2 | noticeCover = 3;
  dependent := (c0 & pending(0) != 0) | (c1 & pending(1) != 0);

  -- release broadcast, bypassed to this cycle's park write
  retireNow := retireCount;
  release := pipe[LAST_AGE];
  for p: Pixel do
    retireNext[p] := retireCount[p];
    if release.valid then
      if release.covers[p] then
        retireNext[p] := (retireCount[p] + 1) % 4;
      end;
    end;
  end;

  -- bank and park reads see only writes of earlier edges
  if pipe[READ_AGE_0].valid then
    if pipe[READ_AGE_0].covers[0] & bankVersion[0] != pipe[READ_AGE_0].ordinal[0] then
      error "pixel 0 read before its predecessor's write";
    end;
    if !(parkColor[pipe[READ_AGE_0].entry].valid
         & parkColor[pipe[READ_AGE_0].entry].covers = pipe[READ_AGE_0].covers
         & parkColor[pipe[READ_AGE_0].entry].ordinal = pipe[READ_AGE_0].ordinal) then
      error "park read returns another quad's color";
    end;
  end;
  if pipe[READ_AGE_1].valid then
    if pipe[READ_AGE_1].covers[1] & bankVersion[1] != pipe[READ_AGE_1].ordinal[1] then
      error "pixel 1 read before its predecessor's write";
    end;
  end;
  for a: Age do
    if pipe[a].valid & (a = COLOR_AGE_0 | a = COLOR_AGE_1) then
      if !(parkOut.valid & parkOut.covers = pipe[a].covers & parkOut.ordinal = pipe[a].ordinal) then
        error "park read data changed before its last use";
      end;
    end;
  end;

  -- select: the oldest ready entry issues at the slot boundary
  issued := false;
  if grant then
    for e: Entry do
      if oldestReady(e) then
        issued := true;
        issueEntry := e;
      end;
    end;
    if !issued then
      error "grant without a ready entry";
    end;
    for p: Pixel do
      if park[issueEntry].covers[p] & retireNow[p] != park[issueEntry].ordinal[p] then
        error "issue of a quad whose pixel is not yet released";
      end;
    end;
    issueStage.valid := true;
    issueStage.entry := issueEntry;
    issueStage.covers := park[issueEntry].covers;
    issueStage.ordinal := park[issueEntry].ordinal;
    issueStage.credit := park[issueEntry].credit;
  end;

  -- park write of the input register into any free entry
  written := parkWrites();
  if written & pipe[READ_AGE_0].valid then
    error "park port read and written at one edge";
  end;
  found := false;
  for e: Entry do
    if !found & !park[e].valid then
      found := true;
      allocate := e;
    end;
  end;

  -- END OF CYCLE

  -- park macro
  if pipe[READ_AGE_0].valid then
    parkOut := parkColor[pipe[READ_AGE_0].entry];
    clearColor(parkColor[pipe[READ_AGE_0].entry]);
  end;

  -- bank write
  if pipe[WRITE_AGE].valid then
    for p: Pixel do
      if pipe[WRITE_AGE].covers[p] then
        bankVersion[p] := (bankVersion[p] + 1) % 4;
      end;
    end;
  end;

  -- release updates retire counts and satisfied bits
  if release.valid then
    retireCount := retireNext;
    for e: Entry do
      if park[e].valid then
        for p: Pixel do
          if release.covers[p] & park[e].covers[p] & park[e].ordinal[p] = retireNext[p] then
            park[e].satisfied[p] := true;
          end;
        end;
      end;
    end;
    if release.credit then
      credits := credits + 1;
    end;
  end;

  -- blend pipeline shifts
  for a := LAST_AGE to 1 by -1 do
    pipe[a] := pipe[a - 1];
  end;
  if issued then
    pipe[0] := issueStage;
    clearEntry(issueEntry);
  else
    clearStage(0);
  end;

  -- new park entry, compared with the retire counts after the release
  if written then
    for j: Entry do
      older[j][allocate] := park[j].valid;
      older[allocate][j] := false;
    end;
    park[allocate].valid := true;
    park[allocate].covers := place.covers;
    park[allocate].ordinal := place.ordinal;
    park[allocate].credit := place.credit;
    for p: Pixel do
      park[allocate].satisfied[p] := !place.covers[p] | place.ordinal[p] = retireNext[p];
    end;
    parkColor[allocate].valid := true;
    parkColor[allocate].covers := place.covers;
    parkColor[allocate].ordinal := place.ordinal;
    clearQuad(place);
  end;

  -- dispatch notice
  if noticeCover != 0 then
    found := false;
    for s: ShaderSlot do
      if !found & !shader[s].valid then
        found := true;
        freeSlot := s;
      end;
    end;
    shader[freeSlot].valid := true;
    shader[freeSlot].covers[0] := c0;
    shader[freeSlot].covers[1] := c1;
    for p: Pixel do
      if shader[freeSlot].covers[p] then
        shader[freeSlot].ordinal[p] := dispatchCount[p];
        dispatchCount[p] := (dispatchCount[p] + 1) % 4;
      else
        shader[freeSlot].ordinal[p] := 0;
      end;
    end;
    shader[freeSlot].credit := dependent;
    if dependent then
      credits := credits - 1;
    end;
  end;

  phase := 1 - phase;
end;

-- RESET

startstate "reset"
  phase := 0;
  for p: Pixel do
    dispatchCount[p] := 0;
    retireCount[p] := 0;
    bankVersion[p] := 0;
  end;
  credits := CREDITS;
  for s: ShaderSlot do
    clearQuad(shader[s]);
  end;
  clearQuad(place);
  for e: Entry do
    clearEntry(e);
    clearColor(parkColor[e]);
  end;
  clearColor(parkOut);
  for a: Age do
    clearStage(a);
  end;
end;

-- CLOCK

-- The shader may return any quad it holds, the rasterizer may send any notice
-- that its queue would let out, and the arbiter may give a slot with a ready
-- entry to the drain instead.
ruleset noticeCover: 0..3; grant: boolean do
  rule "clock without a return"
    (noticeCover = 0 | noticeCover = 1 & noticeAllowed(true, false)
      | noticeCover = 2 & noticeAllowed(false, true) | noticeCover = 3 & noticeAllowed(true, true))
    & (grant -> phase = GRANT_PHASE & anyReady())
  ==>
  begin
    clock(noticeCover, grant);
  end;

  ruleset slot: ShaderSlot do
    rule "clock with a return"
      shader[slot].valid & (!place.valid | parkWrites())
      & (noticeCover = 0 | noticeCover = 1 & noticeAllowed(true, false)
        | noticeCover = 2 & noticeAllowed(false, true) | noticeCover = 3 & noticeAllowed(true, true))
      & (grant -> phase = GRANT_PHASE & anyReady())
    ==>
    var returned: Quad;
    begin
      -- the input register loads at the same edge as everything in clock
      returned := shader[slot];
      clearQuad(shader[slot]);
      clock(noticeCover, grant);
      if place.valid then
        error "return into a full input register";
      end;
      place := returned;
    end;
  end;
end;

-- PROPERTIES

invariant "satisfied bits match the retire counts"
  forall e: Entry do
    park[e].valid ->
      forall p: Pixel do
        park[e].satisfied[p] = (!park[e].covers[p] | park[e].ordinal[p] = retireCount[p])
      end
  end;

invariant "age matrix orders every pair of valid entries"
  forall i: Entry do
    forall j: Entry do
      (i != j & park[i].valid & park[j].valid) -> (older[i][j] != older[j][i])
    end
  end;

invariant "at most one quad per pixel between issue and release"
  forall p: Pixel do
    !(exists a: Age do exists b: Age do
          a < b & pipe[a].valid & pipe[b].valid & pipe[a].covers[p] & pipe[b].covers[p]
        end end)
  end;

invariant "at most three quads per pixel in flight"
  forall p: Pixel do pending(p) <= 3 end;

invariant "every taken credit is held by one quad in flight"
  credits + creditsHeld() = CREDITS;

liveness "all quads in flight can be written"
  inFlight() = 0;
