const
  PARK_DEPTH: 4;
  CREDITS: PARK_DEPTH - 2;
  QUADS: 5;                     -- quads between dispatch and merged write
  CREDIT_BIT: true;             -- ticket carries the credit bit

type
  Pixel: 0..1;
  Buffer: 0..1;
  Count: 0..3;
  Slot: scalarset(QUADS);
  Stage: enum { SHADING, PARKED, BLENDING };
  BufferState: enum { FREE, FILLING, CLOSING, DRAINING };
  NoticeKind: enum { EMPTY, QUAD, TILE_END };
  Coverage: array[Pixel] of boolean;

  Ticket: record
    buffer: Buffer;
    ordinal: array[Pixel] of Count;
    credit: boolean;
  end;

  Quad: record
    valid: boolean;
    stage: Stage;
    covers: Coverage;
    ticket: Ticket;
    readyOnArrival: boolean;    -- only used without the credit bit
    owesCredit: boolean;        -- check only, never read by the rules
  end;

var
  dispatchCount: array[Buffer] of array[Pixel] of Count;
  retireCount: array[Buffer] of array[Pixel] of Count;
  bufferState: array[Buffer] of BufferState;
  inFlight: array[Buffer] of 0..QUADS;
  tileBuffer: Buffer;
  headKind: NoticeKind;
  headCover: Coverage;
  credits: 0..CREDITS + QUADS;
  parked: 0..PARK_DEPTH;
  quad: array[Slot] of Quad;
  older: array[Slot] of array[Slot] of boolean;   -- check only

-- HELPERS

function pending(b: Buffer; p: Pixel): Count;
begin
  return (dispatchCount[b][p] + 4 - retireCount[b][p]) % 4;
end;

function isReady(s: Slot): boolean;
begin
  for p: Pixel do
    if quad[s].covers[p] & retireCount[quad[s].ticket.buffer][p] != quad[s].ticket.ordinal[p] then
      return false;
    end;
  end;
  return true;
end;

function sharesPixel(s: Slot; t: Slot): boolean;
begin
  if quad[s].ticket.buffer != quad[t].ticket.buffer then
    return false;
  end;
  for p: Pixel do
    if quad[s].covers[p] & quad[t].covers[p] then
      return true;
    end;
  end;
  return false;
end;

function quadsCovering(b: Buffer; p: Pixel): 0..QUADS;
var n: 0..QUADS;
begin
  n := 0;
  for s: Slot do
    if quad[s].valid then
      if quad[s].ticket.buffer = b & quad[s].covers[p] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function quadsOfBuffer(b: Buffer): 0..QUADS;
var n: 0..QUADS;
begin
  n := 0;
  for s: Slot do
    if quad[s].valid then
      if quad[s].ticket.buffer = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function creditsHeld(): 0..QUADS;
var n: 0..QUADS;
begin
  n := 0;
  for s: Slot do
    if quad[s].valid then
      if quad[s].owesCredit then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function quadsParked(): 0..QUADS;
var n: 0..QUADS;
begin
  n := 0;
  for s: Slot do
    if quad[s].valid then
      if quad[s].stage = PARKED then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function expectsQuads(b: Buffer): boolean;
begin
  return bufferState[b] = FILLING | bufferState[b] = CLOSING;
end;

-- RESET

startstate "reset"
  for b: Buffer do
    for p: Pixel do
      dispatchCount[b][p] := 0;
      retireCount[b][p] := 0;
    end;
    bufferState[b] := FREE;
    inFlight[b] := 0;
  end;
  tileBuffer := 0;
  headKind := EMPTY;
  undefine headCover;
  credits := CREDITS;
  parked := 0;
  for s: Slot do
    quad[s].valid := false;
    undefine quad[s].stage;
    undefine quad[s].covers;
    undefine quad[s].ticket;
    undefine quad[s].readyOnArrival;
    undefine quad[s].owesCredit;
    for t: Slot do
      older[s][t] := false;
    end;
  end;
end;

-- RASTERIZER

ruleset c0: boolean; c1: boolean do
  rule "rasterizer sends a quad notice"
    headKind = EMPTY & (c0 | c1)
  ==>
  begin
    headKind := QUAD;
    headCover[0] := c0;
    headCover[1] := c1;
  end;
end;

rule "rasterizer sends a tile end"
  headKind = EMPTY
==>
begin
  headKind := TILE_END;
end;

-- DISPATCH

function headDependent(): boolean;
begin
  for p: Pixel do
    if headCover[p] & pending(tileBuffer, p) != 0 then
      return true;
    end;
  end;
  return false;
end;

function headHasRoom(): boolean;
begin
  for p: Pixel do
    if headCover[p] & pending(tileBuffer, p) = 3 then
      return false;
    end;
  end;
  return true;
end;

-- A notice that fails any of these waits in its queue.
function headCanLeave(): boolean;
begin
  return (bufferState[tileBuffer] = FREE | bufferState[tileBuffer] = FILLING)
    & headHasRoom() & (!headDependent() | credits > 0);
end;

ruleset s: Slot do
  rule "quad notice leaves its queue"
    headKind = QUAD & !quad[s].valid & headCanLeave()
  ==>
  var
    b: Buffer;
    dependent: boolean;
  begin
    b := tileBuffer;
    dependent := headDependent();
    if dependent then
      credits := credits - 1;
    end;

    quad[s].valid := true;
    quad[s].stage := SHADING;
    quad[s].covers := headCover;
    quad[s].ticket.buffer := b;
    quad[s].ticket.credit := dependent;
    quad[s].owesCredit := dependent;
    for p: Pixel do
      if headCover[p] then
        quad[s].ticket.ordinal[p] := dispatchCount[b][p];
        dispatchCount[b][p] := (dispatchCount[b][p] + 1) % 4;
      else
        undefine quad[s].ticket.ordinal[p];
      end;
    end;
    if !CREDIT_BIT then
      undefine quad[s].ticket.credit;
    end;

    for t: Slot do
      older[t][s] := quad[t].valid & t != s;
      older[s][t] := false;
    end;

    bufferState[b] := FILLING;
    inFlight[b] := inFlight[b] + 1;
    headKind := EMPTY;
    undefine headCover;
  end;
end;

rule "tile end leaves its queue"
  headKind = TILE_END & (bufferState[tileBuffer] = FREE | bufferState[tileBuffer] = FILLING)
==>
begin
  bufferState[tileBuffer] := CLOSING;
  tileBuffer := 1 - tileBuffer;
  headKind := EMPTY;
end;

-- SHADER RETURN AND PARK

ruleset s: Slot do
  rule "shader returns a quad into the park"
    quad[s].valid & quad[s].stage = SHADING & parked < PARK_DEPTH
  ==>
  begin
    if !expectsQuads(quad[s].ticket.buffer) then
      error "return for a buffer that is free or draining";
    end;
    quad[s].stage := PARKED;
    parked := parked + 1;
    if CREDIT_BIT then
      undefine quad[s].readyOnArrival;
    else
      quad[s].readyOnArrival := isReady(s);
    end;
  end;

  rule "ready quad issues"
    quad[s].valid & quad[s].stage = PARKED & isReady(s)
  ==>
  begin
    quad[s].stage := BLENDING;
    parked := parked - 1;
  end;

  -- MERGED WRITE AND RELEASE

  rule "merged write releases its pixels"
    quad[s].valid & quad[s].stage = BLENDING
  ==>
  var
    b: Buffer;
    giveBack: boolean;
  begin
    b := quad[s].ticket.buffer;
    if !expectsQuads(b) then
      error "release for a buffer that is free or draining";
    end;

    for p: Pixel do
      if quad[s].covers[p] then
        if retireCount[b][p] != quad[s].ticket.ordinal[p] then
          error "merged write out of ordinal order";
        end;
        retireCount[b][p] := (retireCount[b][p] + 1) % 4;
      end;
    end;

    -- Shift the counts and ordinals of each released pixel so that its retire
    -- count reads zero. Every rule uses only differences modulo four, so the
    -- shifted state behaves the same and the wrap needs no states of its own.
    for p: Pixel do
      if quad[s].covers[p] then
        for t: Slot do
          if quad[t].valid & t != s then
            if quad[t].ticket.buffer = b & quad[t].covers[p] then
              quad[t].ticket.ordinal[p] := (quad[t].ticket.ordinal[p] + 3) % 4;
            end;
          end;
        end;
        dispatchCount[b][p] := (dispatchCount[b][p] + 3) % 4;
        retireCount[b][p] := (retireCount[b][p] + 3) % 4;
      end;
    end;

    if CREDIT_BIT then
      giveBack := quad[s].ticket.credit;
    else
      giveBack := !quad[s].readyOnArrival;
    end;
    if giveBack then
      credits := credits + 1;
    end;

    inFlight[b] := inFlight[b] - 1;
    quad[s].valid := false;
    undefine quad[s].stage;
    undefine quad[s].covers;
    undefine quad[s].ticket;
    undefine quad[s].readyOnArrival;
    undefine quad[s].owesCredit;
    for t: Slot do
      older[s][t] := false;
      older[t][s] := false;
    end;
  end;
end;

-- TILE BUFFERS

ruleset b: Buffer do
  rule "closing buffer starts its drain"
    bufferState[b] = CLOSING & inFlight[b] = 0
  ==>
  begin
    bufferState[b] := DRAINING;
  end;

  rule "drain ends"
    bufferState[b] = DRAINING
  ==>
  begin
    bufferState[b] := FREE;
  end;
end;

-- PROPERTIES

invariant "no earlier quad on a pixel is still in flight at a merged write"
  forall s: Slot do
    forall t: Slot do
      (quad[s].valid & quad[t].valid & quad[s].stage = BLENDING & sharesPixel(s, t)) -> !older[t][s]
    end
  end;

invariant "at most three quads per pixel in flight, as the counts say"
  forall b: Buffer do
    forall p: Pixel do
      pending(b, p) = quadsCovering(b, p)
      & pending(b, p) <= 3
    end
  end;

invariant "credits stay within the pool"
  credits <= CREDITS;

invariant "every taken credit is held by exactly one quad in flight"
  credits + creditsHeld() = CREDITS;

invariant "park never overflows and its count is exact"
  parked = quadsParked() & parked <= PARK_DEPTH;

invariant "a buffer drains only with no quad of it in flight"
  forall b: Buffer do
    bufferState[b] = DRAINING ->
      (forall s: Slot do !(quad[s].valid & quad[s].ticket.buffer = b) end)
  end;

invariant "buffer in-flight count is exact"
  forall b: Buffer do
    inFlight[b] = quadsOfBuffer(b)
  end;

liveness "all quads in flight can be written"
  forall s: Slot do !quad[s].valid end;

liveness "the queue head can always leave"
  headKind = EMPTY;
