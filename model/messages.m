-- Interlock message model

const
  INDICES : 4;
  PIXELS : 1;
  FULL : 3;
  OWN_INDEX_TEST : true;
  REPEATED_RELEASES : true;

type
  Index : 0..INDICES-1;
  Word : 0..(INDICES-1)/2;
  Pixel : 0..PIXELS-1;
  Mask : 0..FULL;
  Coverage : 1..FULL;
  Phase : enum { Free, Issued, Woken };
  Entry : record
    pixel : Pixel;
    coverage : Mask;
  end;

var
  -- rasterizer and shader cluster
  phase : array [Index] of Phase;
  fragment : array [Index] of Entry;
  repeatable : array [Index] of boolean;
  older : array [Index] of array [Index] of boolean;
  released : array [Index] of Entry;

  -- wake messages in flight
  wake : array [Index] of boolean;

  -- interlock
  waiting : array [Index] of boolean;
  blocking : array [Index] of Mask;
  depends : array [Index] of array [Index] of boolean;
  inflight : array [Index] of boolean;
  pending : array [Index] of boolean;
  table : array [Index] of Entry;
  scoreboard : array [Pixel] of Mask;

function Both(a : Mask; b : Mask) : Mask;
begin
  return (a + 0) & (b + 0);
end;

function Either(a : Mask; b : Mask) : Mask;
begin
  return (a + 0) | (b + 0);
end;

function Without(a : Mask; b : Mask) : Mask;
begin
  return (a + 0) & (FULL - b);
end;

function WordOf(i : Index) : Word;
begin
  return i / 2;
end;

function Overlaps(i : Index; pixel : Pixel; coverage : Mask) : boolean;
begin
  return fragment[i].pixel = pixel & Both(fragment[i].coverage, coverage) != 0;
end;

function Dependent(i : Index) : boolean;
begin
  return exists j : Index do depends[i][j] endexists;
end;

function OwnIndexHeld(i : Index) : boolean;
begin
  return OWN_INDEX_TEST & pending[i];
end;

function Eligible(i : Index) : boolean;
begin
  return waiting[i] & blocking[i] = 0 & !Dependent(i) & !OwnIndexHeld(i);
end;

procedure Grant(i : Index);
var
  pixel : Pixel;
  coverage : Mask;
begin
  pixel := fragment[i].pixel;
  coverage := fragment[i].coverage;

  -- check order and ownership
  for j : Index do
    if j != i & phase[j] != Free & Overlaps(j, pixel, coverage) then
      assert !older[j][i] "older fragment overlaps a granted one";
      assert phase[j] != Woken & !wake[j] "sample held by two granted fragments";
    endif;
  endfor;
  assert Both(scoreboard[pixel], coverage) = 0 "granted over a set scoreboard sample";

  -- set scoreboard, table and in-flight flag
  scoreboard[pixel] := Either(scoreboard[pixel], coverage);
  table[i] := fragment[i];
  inflight[i] := true;

  -- turn dependencies into blocking samples
  for w : Index do
    if waiting[w] & depends[w][i] then
      depends[w][i] := false;
      blocking[w] := Either(blocking[w], Both(coverage, fragment[w].coverage));
    endif;
  endfor;

  assert !wake[i] "second wake in flight";
  wake[i] := true;
end;

procedure Accept(i : Index; var dropped : boolean);
begin
  dropped := !inflight[i] | pending[i];
  if !dropped then
    inflight[i] := false;
    pending[i] := true;
    released[i] := fragment[i];
  endif;
end;

startstate
begin
  for i : Index do
    phase[i] := Free;
    undefine fragment[i];
    repeatable[i] := false;
    for j : Index do
      older[i][j] := false;
      depends[i][j] := false;
    endfor;
    undefine released[i];
    wake[i] := false;
    waiting[i] := false;
    blocking[i] := 0;
    inflight[i] := false;
    pending[i] := false;
    undefine table[i];
  endfor;
  for p : Pixel do
    scoreboard[p] := 0;
  endfor;
end;

-- intake of a fragment
ruleset i : Index; p : Pixel; c : Coverage; queue : boolean do
  rule "intake"
    phase[i] = Free
  ==>
  var
    unblocked : boolean;
  begin
    assert !waiting[i] & !inflight[i] & !wake[i] "intake of an index still in use";
    phase[i] := Issued;
    repeatable[i] := false;
    fragment[i].pixel := p;
    fragment[i].coverage := c;
    for j : Index do
      older[j][i] := j != i & phase[j] != Free;
    endfor;

    -- collect dependencies and blocking samples
    for j : Index do
      depends[i][j] := j != i & waiting[j] & Overlaps(j, p, c);
    endfor;
    blocking[i] := Both(scoreboard[p], c);

    -- grant at once or take an entry
    unblocked := blocking[i] = 0 & !Dependent(i) & !OwnIndexHeld(i);
    if unblocked & !queue then
      blocking[i] := 0;
      Grant(i);
    else
      waiting[i] := true;
    endif;
  end;
end;

-- grant of a waiter
ruleset i : Index do
  rule "grant waiter"
    Eligible(i)
  ==>
  begin
    waiting[i] := false;
    blocking[i] := 0;
    Grant(i);
  end;
end;

-- wake at the shader cluster
ruleset i : Index do
  rule "wake"
    wake[i]
  ==>
  begin
    assert phase[i] = Issued "wake of a fragment that is not waiting";
    wake[i] := false;
    phase[i] := Woken;
  end;
end;

-- release from the shader cluster
ruleset i : Index do
  rule "release"
    phase[i] = Woken
  ==>
  var
    dropped : boolean;
  begin
    Accept(i, dropped);
    assert !dropped "release of a woken fragment dropped";
    phase[i] := Free;
    repeatable[i] := REPEATED_RELEASES;
    undefine fragment[i];
    for j : Index do
      older[i][j] := false;
      older[j][i] := false;
    endfor;
  end;
end;

-- repeated release before the index is issued again
ruleset i : Index do
  rule "repeated release"
    repeatable[i]
  ==>
  var
    dropped : boolean;
  begin
    Accept(i, dropped);
    assert dropped "repeated release accepted";
    repeatable[i] := false;
  end;
end;

-- serve one release-table word
ruleset w : Word do
  rule "serve"
    exists i : Index do WordOf(i) = w & pending[i] endexists
  ==>
  var
    pixel : Pixel;
    coverage : Mask;
  begin
    for i : Index do
      if WordOf(i) = w & pending[i] then
        assert table[i] = released[i] "release-table entry overwritten before its release was served";
        pixel := table[i].pixel;
        coverage := table[i].coverage;
        assert Both(scoreboard[pixel], coverage) = coverage "release clears a free sample";
        scoreboard[pixel] := Without(scoreboard[pixel], coverage);
        for v : Index do
          if waiting[v] & fragment[v].pixel = pixel then
            blocking[v] := Without(blocking[v], coverage);
          endif;
        endfor;
        pending[i] := false;
        undefine table[i];
        undefine released[i];
      endif;
    endfor;
  end;
end;

-- every fragment is woken
ruleset i : Index do
  liveness "fragment woken"
    phase[i] != Issued;
end;

-- blocking samples are held
invariant "blocking sample not held"
  forall i : Index do
    waiting[i] -> Both(blocking[i], scoreboard[fragment[i].pixel]) = blocking[i]
  endforall;

-- dependencies name older waiters
invariant "dependency on a fragment that is not an older waiter"
  forall i : Index do
    forall j : Index do
      depends[i][j] -> (waiting[i] & waiting[j] & older[j][i])
    endforall
  endforall;
