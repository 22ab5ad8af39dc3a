-- Slice pipeline model

const
  INDICES : 3;
  PIXELS : 1;
  ENTRIES : 2;
  LANES : 2;
  FULL : 3;
  SINGLE_SAMPLE : false;
  GRANT_UPDATES_PIPELINE : true;
  RELEASE_UPDATES_DECISION : true;
  DECISION_SEES_RELEASE : false;
  OWN_INDEX_TEST : true;
  MASK_GRANTED : true;
  MASK_PREVIOUS_GRANT : true;
  REPEATED_RELEASES : false;
  DRAIN_CYCLES : 24;

type
  Index : 0..INDICES-1;
  IndexInput : 0..INDICES;
  Word : 0..(INDICES+1)/2-1;
  WordCount : 0..(INDICES+1)/2;
  Half : 0..1;
  Pixel : 0..PIXELS-1;
  Mask : 0..FULL;
  Coverage : 1..FULL;
  Entry : 0..ENTRIES-1;
  EntryInput : 0..ENTRIES;
  Credit : 0..ENTRIES;
  Lane : 0..LANES-1;
  Phase : enum { Free, Issued, Granted, Woken };

  Data : record
    pixel : Pixel;
    coverage : Mask;
  end;

  Fragment : record
    valid : boolean;
    index : Index;
    pixel : Pixel;
    coverage : Coverage;
    depends : array [Entry] of boolean;
    ahead : boolean;
    data : Mask;
    set : Mask;
    cleared : Mask;
  end;

  Waiter : record
    valid : boolean;
    index : Index;
    pixel : Pixel;
    coverage : Coverage;
    blocking : Mask;
    depends : array [Entry] of boolean;
  end;

  Write : record
    valid : boolean;
    set : array [Pixel] of Mask;
    cleared : array [Pixel] of Mask;
  end;

  Release : record
    valid : boolean;
    index : Index;
    legal : boolean;
  end;

  TableRead : record
    valid : boolean;
    word : Word;
    retire : array [Half] of boolean;
    data : array [Half] of Data;
  end;

var
  -- rasterizer, shader cluster and reference
  phase : array [Index] of Phase;
  fragment : array [Index] of Data;
  released : array [Index] of Data;
  older : array [Index] of array [Index] of boolean;
  repeatable : array [Index] of boolean;
  credits : Credit;

  -- intake stages I3, I4, I5
  intake : Fragment;
  readout : Fragment;
  decision : Fragment;

  -- wait queue
  entry : array [Entry] of Waiter;
  age : array [Entry] of array [Entry] of boolean;
  eligible : array [Entry] of boolean;
  granted_entry : EntryInput;
  previous_entry : EntryInput;

  -- grant register
  gnt_valid : boolean;
  gnt_index : Index;

  -- scoreboard word and its queued write
  scoreboard : array [Pixel] of Mask;
  queued : Write;

  -- release path
  rls : array [Lane] of Release;
  inflight : array [Index] of boolean;
  pending : array [Index] of boolean;
  fifo : array [Word] of Word;
  fifo_count : WordCount;
  table_read : TableRead;
  table : array [Index] of Data;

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

function Present(w : Word; h : Half) : boolean;
begin
  return w * 2 + h < INDICES;
end;

function IndexOf(w : Word; h : Half) : Index;
begin
  return w * 2 + h;
end;

-- scoreboard value with the queued write applied
function Held(p : Pixel) : Mask;
begin
  if queued.valid then
    return Either(Without(scoreboard[p], queued.cleared[p]), queued.set[p]);
  endif;
  return scoreboard[p];
end;

function NoDepends(d : array [Entry] of boolean) : boolean;
begin
  return forall e : Entry do !d[e] endforall;
end;

function Live(i : Index) : boolean;
begin
  return phase[i] != Free;
end;

function InputAllowed(in_index : IndexInput; in_pixel : Pixel; in_coverage : Coverage;
                      lane0 : IndexInput; lane1 : IndexInput; drain : boolean) : boolean;
begin
  if in_index = INDICES then
    if in_pixel != 0 | in_coverage != 1 then
      return false;
    endif;
  else
    if phase[in_index] != Free | credits = 0 then
      return false;
    endif;
    if SINGLE_SAMPLE & in_coverage != 1 & in_coverage != 2 & in_coverage != 4 then
      return false;
    endif;
  endif;
  if lane0 = INDICES | LANES = 1 then
    if lane1 != INDICES then
      return false;
    endif;
  endif;
  if lane0 != INDICES then
    if phase[lane0] != Woken & !repeatable[lane0] then
      return false;
    endif;
    if lane1 != INDICES then
      if lane1 = lane0 then
        if phase[lane0] != Woken then
          return false;
        endif;
      elsif phase[lane1] != Woken & !repeatable[lane1] then
        return false;
      endif;
    endif;
  endif;
  if drain & !queued.valid then
    return false;
  endif;
  return true;
end;

-- reference checks at a grant
procedure CheckGrant(i : Index);
begin
  assert phase[i] = Issued "grant of a fragment that is not waiting";
  for j : Index do
    if j != i & Live(j) & fragment[j].pixel = fragment[i].pixel
       & Both(fragment[j].coverage, fragment[i].coverage) != 0 then
      assert !older[j][i] "older fragment overlaps a granted one";
      assert phase[j] = Issued "sample held by two granted fragments";
    endif;
  endfor;
end;

-- merge a later write into a bypass pair
procedure Merge(var set : Mask; var cleared : Mask; later_set : Mask; later_cleared : Mask);
begin
  set := Either(Without(set, later_cleared), later_set);
  cleared := Either(cleared, later_cleared);
end;

-- one clock cycle with its port inputs
procedure Cycle(in_index : IndexInput; in_pixel : Pixel; in_coverage : Coverage;
                lane0 : IndexInput; lane1 : IndexInput; full : boolean; drain : boolean);
var
  accepted : array [Lane] of boolean;
  incoming : array [Index] of boolean;
  selected : boolean;
  from_fifo : boolean;
  select_word : Word;
  retire : array [Index] of boolean;
  own : array [Index] of boolean;
  queued_word : boolean;
  next_fifo : array [Word] of Word;
  next_count : WordCount;
  next_read : TableRead;
  next_pending : array [Index] of boolean;
  release_clear : array [Pixel] of Mask;
  candidate : array [Entry] of boolean;
  chosen : EntryInput;
  grant : boolean;
  from_queue : boolean;
  grant_index : Index;
  grant_pixel : Pixel;
  grant_coverage : Mask;
  decision_blocking : Mask;
  decide_blocking : Mask;
  decision_depends : array [Entry] of boolean;
  unblocked : boolean;
  free_entry : EntryInput;
  set_now : array [Pixel] of Mask;
  next_entry : array [Entry] of Waiter;
  next_eligible : array [Entry] of boolean;
  next_age : array [Entry] of array [Entry] of boolean;
  next_intake : Fragment;
  next_readout : Fragment;
  next_decision : Fragment;
  next_queued : Write;
  lane_index : IndexInput;
  i : Index;
  d : Data;
begin
  -- test and accept releases (R2)
  for k : Index do
    incoming[k] := false;
  endfor;
  for l : Lane do
    accepted[l] := false;
    if rls[l].valid then
      i := rls[l].index;
      if inflight[i] & !pending[i] & !incoming[i] then
        incoming[i] := true;
        accepted[l] := true;
      else
        assert !rls[l].legal "release of a woken fragment dropped";
      endif;
    endif;
  endfor;

  -- select the oldest word, bypassing when the queue is empty
  selected := false;
  from_fifo := false;
  undefine select_word;
  if !full then
    if fifo_count > 0 then
      selected := true;
      from_fifo := true;
      select_word := fifo[0];
    else
      for l : Lane do
        if accepted[l] & !selected then
          selected := true;
          select_word := WordOf(rls[l].index);
        endif;
      endfor;
    endif;
  endif;
  for k : Index do
    retire[k] := selected & WordOf(k) = select_word & (pending[k] | incoming[k]);
    own[k] := pending[k] | incoming[k]
              | (table_read.valid & WordOf(k) = table_read.word & table_read.retire[k % 2]);
    next_pending[k] := (pending[k] | incoming[k]) & !retire[k];
  endfor;

  -- pop and push the word queue
  undefine next_fifo;
  next_count := 0;
  if from_fifo then
    for w : Word do
      if w > 0 & w < fifo_count then
        next_fifo[next_count] := fifo[w];
        next_count := next_count + 1;
      endif;
    endfor;
  else
    for w : Word do
      if w < fifo_count then
        next_fifo[next_count] := fifo[w];
        next_count := next_count + 1;
      endif;
    endfor;
  endif;
  for l : Lane do
    if accepted[l] & !(selected & WordOf(rls[l].index) = select_word) then
      queued_word := false;
      for w : Word do
        if w < next_count then
          if next_fifo[w] = WordOf(rls[l].index) then
            queued_word := true;
          endif;
        endif;
      endfor;
      if !queued_word then
        next_fifo[next_count] := WordOf(rls[l].index);
        next_count := next_count + 1;
      endif;
    endif;
  endfor;

  -- read the release-table word
  undefine next_read;
  next_read.valid := selected;
  if selected then
    next_read.word := select_word;
    for h : Half do
      next_read.retire[h] := false;
      if Present(select_word, h) then
        if retire[IndexOf(select_word, h)] then
          next_read.retire[h] := true;
          next_read.data[h] := table[IndexOf(select_word, h)];
        endif;
      endif;
    endfor;
  endif;

  -- apply the table data of the served word (R3)
  for p : Pixel do
    release_clear[p] := 0;
    set_now[p] := 0;
  endfor;
  if table_read.valid then
    for h : Half do
      if table_read.retire[h] then
        i := IndexOf(table_read.word, h);
        d := table_read.data[h];
        assert d = released[i] "release-table entry overwritten before its release was served";
        assert Both(Held(d.pixel), d.coverage) = d.coverage "release clears a free sample";
        release_clear[d.pixel] := Either(release_clear[d.pixel], d.coverage);
      endif;
    endfor;
  endif;

  -- form the decision fragment's blocking samples (I5)
  if decision.valid then
    decision_blocking := Either(Without(decision.data, decision.cleared), decision.set);
    decide_blocking := decision_blocking;

    -- this cycle's release clears reach the entry that the fragment takes, and the grant decision only
    -- with DECISION_SEES_RELEASE, since the slice decides on the clears of the cycles before
    if RELEASE_UPDATES_DECISION then
      decision_blocking := Without(decision_blocking, release_clear[decision.pixel]);
      if DECISION_SEES_RELEASE then
        decide_blocking := decision_blocking;
      endif;
    endif;
    decision_depends := decision.depends;
  else
    undefine decision_blocking;
    undefine decide_blocking;
    undefine decision_depends;
  endif;

  -- pick the oldest eligible waiter
  for e : Entry do
    candidate[e] := eligible[e];
    if MASK_GRANTED & granted_entry = e then
      candidate[e] := false;
    endif;
    if MASK_GRANTED & MASK_PREVIOUS_GRANT & previous_entry = e then
      candidate[e] := false;
    endif;
    if OWN_INDEX_TEST & candidate[e] then
      if own[entry[e].index] then
        candidate[e] := false;
      endif;
    endif;
  endfor;
  chosen := ENTRIES;
  for e : Entry do
    if candidate[e] & !(exists f : Entry do candidate[f] & age[f][e] endexists) then
      chosen := e;
    endif;
  endfor;

  -- grant a waiter, else the decision fragment
  grant := false;
  from_queue := false;
  undefine grant_index;
  undefine grant_pixel;
  undefine grant_coverage;
  if !full & chosen != ENTRIES then
    grant := true;
    from_queue := true;
    grant_index := entry[chosen].index;
    grant_pixel := entry[chosen].pixel;
    grant_coverage := entry[chosen].coverage;
  elsif !full & decision.valid then
    unblocked := decide_blocking = 0 & NoDepends(decision_depends);
    if OWN_INDEX_TEST & own[decision.index] then
      unblocked := false;
    endif;
    if unblocked then
      grant := true;
      grant_index := decision.index;
      grant_pixel := decision.pixel;
      grant_coverage := decision.coverage;
    endif;
  endif;
  if grant then
    CheckGrant(grant_index);
    assert Both(Without(Held(grant_pixel), release_clear[grant_pixel]), grant_coverage) = 0
      "granted over a held sample";
    set_now[grant_pixel] := grant_coverage;
  endif;

  -- update the waiters
  for e : Entry do
    next_entry[e] := entry[e];
    if entry[e].valid then
      next_entry[e].blocking := Without(entry[e].blocking, release_clear[entry[e].pixel]);
      if from_queue then
        if entry[e].depends[chosen] then
          next_entry[e].depends[chosen] := false;
          next_entry[e].blocking := Either(next_entry[e].blocking,
                                           Both(grant_coverage, entry[e].coverage));
        endif;
      endif;
    endif;
  endfor;

  -- update the decision fragment for a grant in its cycle
  if decision.valid & from_queue & GRANT_UPDATES_PIPELINE then
    if decision_depends[chosen] then
      decision_depends[chosen] := false;
      decision_blocking := Either(decision_blocking, Both(grant_coverage, decision.coverage));
    endif;
  endif;

  -- find the entry the decision fragment would take
  free_entry := ENTRIES;
  for e : Entry do
    if !entry[e].valid & free_entry = ENTRIES then
      free_entry := e;
    endif;
  endfor;

  -- advance I4 to I5
  next_decision := readout;
  if readout.valid then
    if from_queue & GRANT_UPDATES_PIPELINE then
      next_decision.depends[chosen] := false;
    endif;
    if readout.ahead & decision.valid then
      if !(grant & !from_queue & GRANT_UPDATES_PIPELINE) then
        assert free_entry != ENTRIES "wait queue overflow";
        next_decision.depends[free_entry] := true;
      endif;
    endif;
    next_decision.ahead := false;
    Merge(next_decision.set, next_decision.cleared,
          Both(set_now[readout.pixel], readout.coverage),
          Both(release_clear[readout.pixel], readout.coverage));
  endif;

  -- compare and read I3, then advance it to I4
  next_readout := intake;
  if intake.valid then
    for e : Entry do
      next_readout.depends[e] := entry[e].valid & entry[e].pixel = intake.pixel
                                 & Both(entry[e].coverage, intake.coverage) != 0;
    endfor;
    if from_queue & GRANT_UPDATES_PIPELINE then
      next_readout.depends[chosen] := false;
    endif;
    if decision.valid then
      if decision.pixel = intake.pixel & Both(decision.coverage, intake.coverage) != 0 then
        if !(grant & !from_queue & GRANT_UPDATES_PIPELINE) then
          assert free_entry != ENTRIES "wait queue overflow";
          next_readout.depends[free_entry] := true;
        endif;
      endif;
    endif;
    next_readout.ahead := readout.valid & readout.pixel = intake.pixel
                          & Both(readout.coverage, intake.coverage) != 0;
    next_readout.data := Both(scoreboard[intake.pixel], intake.coverage);
    next_readout.set := 0;
    next_readout.cleared := 0;
    if queued.valid then
      Merge(next_readout.set, next_readout.cleared,
            Both(queued.set[intake.pixel], intake.coverage),
            Both(queued.cleared[intake.pixel], intake.coverage));
    endif;
    Merge(next_readout.set, next_readout.cleared,
          Both(set_now[intake.pixel], intake.coverage),
          Both(release_clear[intake.pixel], intake.coverage));
  endif;

  -- write the decision fragment into the wait queue
  next_age := age;
  if grant & from_queue then
    if MASK_GRANTED then
      undefine next_entry[chosen];
    endif;
    next_entry[chosen].valid := false;
    for f : Entry do
      next_age[chosen][f] := false;
      next_age[f][chosen] := false;
    endfor;
  endif;
  if decision.valid & !(grant & !from_queue) then
    assert free_entry != ENTRIES "wait queue overflow";
    next_entry[free_entry].valid := true;
    next_entry[free_entry].index := decision.index;
    next_entry[free_entry].pixel := decision.pixel;
    next_entry[free_entry].coverage := decision.coverage;
    next_entry[free_entry].blocking := decision_blocking;
    next_entry[free_entry].depends := decision_depends;
    for f : Entry do
      next_age[f][free_entry] := next_entry[f].valid & f != free_entry;
      next_age[free_entry][f] := false;
    endfor;
  endif;

  -- register eligibility without this cycle's grant
  for e : Entry do
    next_eligible[e] := false;
    if grant & from_queue & chosen = e then
      next_eligible[e] := Without(entry[e].blocking, release_clear[entry[e].pixel]) = 0
                          & NoDepends(entry[e].depends) & !next_pending[entry[e].index];
    elsif entry[e].valid then
      next_eligible[e] := next_entry[e].blocking = 0 & NoDepends(next_entry[e].depends)
                          & !next_pending[entry[e].index];
    elsif next_entry[e].valid then
      next_eligible[e] := next_entry[e].blocking = 0 & NoDepends(next_entry[e].depends)
                          & !next_pending[next_entry[e].index];
    endif;
  endfor;

  -- queue the scoreboard write
  next_queued := queued;
  if drain then
    for p : Pixel do
      scoreboard[p] := Held(p);
    endfor;
    undefine next_queued;
    next_queued.valid := false;
  endif;
  if exists p : Pixel do release_clear[p] != 0 | set_now[p] != 0 endexists then
    if !next_queued.valid then
      next_queued.valid := true;
      for p : Pixel do
        next_queued.set[p] := 0;
        next_queued.cleared[p] := 0;
      endfor;
    endif;
    for p : Pixel do
      Merge(next_queued.set[p], next_queued.cleared[p], set_now[p], release_clear[p]);
    endfor;
  endif;

  -- retire the served entries
  if table_read.valid then
    for h : Half do
      if table_read.retire[h] then
        i := IndexOf(table_read.word, h);
        undefine released[i];
        if !inflight[i] then
          undefine table[i];
        endif;
      endif;
    endfor;
  endif;

  -- apply the grant
  if grant then
    table[grant_index].pixel := grant_pixel;
    table[grant_index].coverage := grant_coverage;
    inflight[grant_index] := true;
    phase[grant_index] := Granted;
  endif;

  -- deliver the previous grant to the shader cluster
  if gnt_valid then
    assert phase[gnt_index] = Granted "wake of a fragment that is not granted";
    phase[gnt_index] := Woken;
    credits := credits + 1;
  endif;
  gnt_valid := grant;
  if grant then
    gnt_index := grant_index;
  else
    undefine gnt_index;
  endif;
  previous_entry := granted_entry;
  if grant & from_queue then
    granted_entry := chosen;
  else
    granted_entry := ENTRIES;
  endif;

  -- commit the slice registers
  for k : Index do
    if incoming[k] then
      inflight[k] := false;
    endif;
    pending[k] := next_pending[k];
  endfor;
  fifo := next_fifo;
  fifo_count := next_count;
  table_read := next_read;
  entry := next_entry;
  age := next_age;
  eligible := next_eligible;
  queued := next_queued;
  decision := next_decision;
  if !decision.valid then
    undefine decision;
    decision.valid := false;
  endif;
  readout := next_readout;
  if !readout.valid then
    undefine readout;
    readout.valid := false;
  endif;

  -- take the release lanes
  for l : Lane do
    if l = 0 then
      lane_index := lane0;
    else
      lane_index := lane1;
    endif;
    undefine rls[l];
    rls[l].valid := lane_index != INDICES;
    if lane_index != INDICES then
      i := lane_index;
      rls[l].index := i;
      rls[l].legal := phase[i] = Woken;
      if phase[i] = Woken then
        phase[i] := Free;
        released[i] := fragment[i];
        undefine fragment[i];
        for j : Index do
          older[i][j] := false;
          older[j][i] := false;
        endfor;
        repeatable[i] := REPEATED_RELEASES;
      else
        repeatable[i] := false;
      endif;
    endif;
  endfor;

  -- take the intake port
  undefine intake;
  intake.valid := in_index != INDICES;
  if in_index != INDICES then
    i := in_index;
    intake.index := i;
    intake.pixel := in_pixel;
    intake.coverage := in_coverage;
    phase[i] := Issued;
    repeatable[i] := false;
    fragment[i].pixel := in_pixel;
    fragment[i].coverage := in_coverage;
    for j : Index do
      older[j][i] := j != i & Live(j);
    endfor;
    credits := credits - 1;
  endif;
end;

function Empty() : boolean;
begin
  return (forall i : Index do phase[i] = Free & !pending[i] & !inflight[i] endforall)
         & (forall e : Entry do !entry[e].valid endforall)
         & (forall p : Pixel do Held(p) = 0 endforall)
         & !intake.valid & !readout.valid & !decision.valid
         & !table_read.valid & fifo_count = 0 & !gnt_valid;
end;

startstate
begin
  for i : Index do
    phase[i] := Free;
    undefine fragment[i];
    undefine released[i];
    for j : Index do
      older[i][j] := false;
    endfor;
    repeatable[i] := false;
    inflight[i] := false;
    pending[i] := false;
    undefine table[i];
  endfor;
  credits := ENTRIES;

  undefine intake;
  intake.valid := false;
  undefine readout;
  readout.valid := false;
  undefine decision;
  decision.valid := false;

  for e : Entry do
    undefine entry[e];
    entry[e].valid := false;
    for f : Entry do
      age[e][f] := false;
    endfor;
    eligible[e] := false;
  endfor;
  granted_entry := ENTRIES;
  previous_entry := ENTRIES;

  gnt_valid := false;
  undefine gnt_index;

  for p : Pixel do
    scoreboard[p] := 0;
  endfor;
  undefine queued;
  queued.valid := false;

  for l : Lane do
    undefine rls[l];
    rls[l].valid := false;
  endfor;
  undefine fifo;
  fifo_count := 0;
  undefine table_read;
  table_read.valid := false;
end;

-- The full and drain inputs stand for the rest of the bank. A full write queue holds grants and
-- the release select, and drain writes this word's queued entry into the array.
ruleset in_index : IndexInput; in_pixel : Pixel; in_coverage : Coverage;
        lane0 : IndexInput; lane1 : IndexInput; full : boolean; drain : boolean do
  rule "cycle"
    InputAllowed(in_index, in_pixel, in_coverage, lane0, lane1, drain)
  ==>
  begin
    Cycle(in_index, in_pixel, in_coverage, lane0, lane1, full, drain);
  end;
end;

-- Run the slice from here with no intake, no stall, every woken fragment released at once and
-- the queued write drained each cycle. It must empty within DRAIN_CYCLES, which checks progress
-- from every reachable state without storing the states on the way.
rule "drain"
  !Empty()
==>
var
  lanes : array [Lane] of IndexInput;
  count : 0..LANES;
begin
  for n : 1..DRAIN_CYCLES do
    if !Empty() then
      for l : Lane do
        lanes[l] := INDICES;
      endfor;
      count := 0;
      for i : Index do
        if phase[i] = Woken & count < LANES then
          lanes[count] := i;
          count := count + 1;
        endif;
      endfor;
      Cycle(INDICES, 0, 1, lanes[0], lanes[LANES-1], false, queued.valid);
    endif;
  endfor;
  assert Empty() "slice does not drain";
end;

-- blocking samples are held
invariant "blocking sample not held"
  forall e : Entry do
    entry[e].valid -> Both(entry[e].blocking, Held(entry[e].pixel)) = entry[e].blocking
  endforall;

-- dependencies name older waiters
invariant "dependency on an entry that is not an older waiter"
  forall e : Entry do
    forall f : Entry do
      (entry[e].valid & entry[e].depends[f]) -> (entry[f].valid & age[f][e])
    endforall
  endforall;
