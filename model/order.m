-- Unit ordering, faults and MBIST drain at message level

const
  NI : 3;
  NB : 2;
  NW : 2;
  NBANK : 1;
  SLOTS : 2;
  SQ : 2;
  RB : 2;
  WQ : 1;
  LANES : 2;
  FAULTS : 2;
  MBISTS : 1;

  -- The program starts at tag 14, so its tags wrap from 15 to 0.
  TAG0 : 14;

  -- Value of a word after MBIST. Store i writes i + 1, and the TCM starts at 0.
  X : NI + 1;

  -- Planted rule breaks, each expected to fail
  PLANT_STORE_AHEAD : false;
  PLANT_NO_HAZARD : false;
  PLANT_DRAIN_INPUT_BUFFERS : false;

type
  tag_t : 0..15;
  inst_t : 0..NI-1;
  inst_or_none : -1..NI-1;
  beat_t : 0..NB-1;
  count_t : 0..NB;
  word_t : 0..NW-1;
  bank_t : 0..NBANK-1;
  value_t : 0..X;
  kind_t : enum { LOAD, STORE };
  mask_t : array [word_t] of boolean;

  -- QUEUED: accepted, not dispatched (store queue or load dispatch stage)
  -- RETURNED: every lane back in the return buffer
  state_t : enum { IDLE, QUEUED, FAULTED, DISPATCHED, RETURNED, RESPONDED };

  entry_t : record
    inst : inst_t;
    beat : beat_t;
    lanes : mask_t;
    fault : boolean;
  end;

  buffer_t : record
    count : 0..2;
    entry : array [0..1] of entry_t;
  end;

  slot_t : record
    valid : boolean;
    tag : tag_t;
    beat : beat_t;
    word : word_t;
    value : value_t;
  end;

  wq_t : record
    valid : boolean;
    word : word_t;
    value : value_t;
    tag : tag_t;
  end;

  bank_r : record
    load : array [0..SLOTS-1] of slot_t;
    store : array [0..SLOTS-1] of slot_t;
    wq : array [0..WQ-1] of wq_t;
  end;

  mbist_t : enum { MB_OFF, MB_LIMIT, MB_DRAIN };
  fault_t : enum { F_NONE, F_FOUND, F_REPORTED };

var
  -- core
  kind : array [inst_t] of kind_t;
  sent : array [inst_t] of count_t;
  completed : array [inst_t] of boolean;
  faults_left : 0..FAULTS;
  mbists_left : 0..MBISTS;
  ref : array [word_t] of value_t;

  -- top
  inbuf : array [kind_t] of buffer_t;
  accepted : array [inst_t] of count_t;
  first : array [inst_t] of beat_t;
  state : array [inst_t] of array [beat_t] of state_t;
  lanes : array [inst_t] of array [beat_t] of mask_t;
  data : array [inst_t] of array [beat_t] of array [word_t] of value_t;
  fault : fault_t;
  fault_inst : inst_t;
  fault_beat : beat_t;
  load_credit : array [bank_t] of 0..SLOTS;
  store_credit : array [bank_t] of 0..SLOTS;
  mbist : mbist_t;
  mbist_limit : inst_or_none;

  -- banks
  bank : array [bank_t] of bank_r;
  mem : array [word_t] of value_t;

-- Ages and names

function older(a : tag_t; b : tag_t) : boolean;
var d : 0..15;
begin
  d := (b + 16 - a) % 16;
  return d >= 1 & d <= 7;
end;

function tag_of(i : inst_t) : tag_t;
begin
  return (TAG0 + i) % 16;
end;

function inst_of(t : tag_t) : inst_t;
begin
  return (t + 16 - TAG0) % 16;
end;

function bank_of(w : word_t) : bank_t;
begin
  return w % NBANK;
end;

function lanes_in(m : mask_t; b : bank_t) : 0..NW;
var n : 0..NW;
begin
  n := 0;
  for w : word_t do
    if m[w] & bank_of(w) = b then n := n + 1; endif;
  endfor;
  return n;
end;

function overlap(a : mask_t; b : mask_t) : boolean;
begin
  return exists w : word_t do a[w] & b[w] endexists;
end;

-- Counts derived from the beat states

function store_queue_used() : 0..NI*NB;
var n : 0..NI*NB;
begin
  n := 0;
  for i : inst_t do for b : beat_t do
    if kind[i] = STORE & state[i][b] = QUEUED then n := n + 1; endif;
  endfor; endfor;
  return n;
end;

function return_buffer_used() : 0..NI*NB;
var n : 0..NI*NB;
begin
  n := 0;
  for i : inst_t do for b : beat_t do
    if kind[i] = LOAD & (state[i][b] = DISPATCHED | state[i][b] = RETURNED) then
      n := n + 1;
    endif;
  endfor; endfor;
  return n;
end;

function load_slots_used(k : bank_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : 0..SLOTS-1 do
    if bank[k].load[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function store_slots_used(k : bank_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : 0..SLOTS-1 do
    if bank[k].store[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function older_beat(j : inst_t; c : beat_t; i : inst_t; b : beat_t) : boolean;
begin
  return j < i | (j = i & c < b);
end;

function fully_accepted_before(i : inst_t) : boolean;
begin
  return forall j : inst_t do j >= i | completed[j] | accepted[j] = NB endforall;
end;

function refused(i : inst_t; b : beat_t) : boolean;
begin
  if fault != F_NONE then
    if fault_inst < i then return true; endif;
    if fault_inst = i & fault_beat <= b then return true; endif;
  endif;
  if mbist = MB_DRAIN then return true; endif;
  if mbist = MB_LIMIT & i > mbist_limit then return true; endif;
  return false;
end;

function unit_empty() : boolean;
begin
  return (forall i : inst_t do forall b : beat_t do state[i][b] = IDLE endforall endforall)
    & fault != F_FOUND
    & (forall k : bank_t do
         load_credit[k] = SLOTS & store_credit[k] = SLOTS
         & (forall q : 0..WQ-1 do !bank[k].wq[q].valid endforall)
       endforall);
end;

-- Slot and entry clearing

procedure clear_slot(var s : slot_t);
begin
  s.valid := false;
  undefine s.tag;
  undefine s.beat;
  undefine s.word;
  undefine s.value;
end;

procedure clear_wq(var e : wq_t);
begin
  e.valid := false;
  undefine e.word;
  undefine e.value;
  undefine e.tag;
end;

procedure clear_beat(i : inst_t; b : beat_t);
begin
  state[i][b] := IDLE;
  undefine lanes[i][b];
  undefine data[i][b];
end;

procedure pop(var f : buffer_t);
begin
  if f.count = 2 then
    f.entry[0] := f.entry[1];
  endif;
  undefine f.entry[1];
  if f.count = 1 then undefine f.entry[0]; endif;
  f.count := f.count - 1;
end;

procedure clear_buffer(var f : buffer_t);
begin
  f.count := 0;
  undefine f.entry;
end;

-- Start: every mix of loads and stores

ruleset k0 : kind_t; k1 : kind_t; k2 : kind_t do
startstate "program"
  kind[0] := k0;
  kind[1] := k1;
  kind[2] := k2;
  for i : inst_t do
    sent[i] := 0;
    completed[i] := false;
    accepted[i] := 0;
    first[i] := 0;
    for b : beat_t do clear_beat(i, b); endfor;
  endfor;
  faults_left := FAULTS;
  mbists_left := MBISTS;
  for w : word_t do
    ref[w] := 0;
    mem[w] := 0;
  endfor;
  for p : kind_t do clear_buffer(inbuf[p]); endfor;
  fault := F_NONE;
  undefine fault_inst;
  undefine fault_beat;
  mbist := MB_OFF;
  undefine mbist_limit;
  for k : bank_t do
    load_credit[k] := SLOTS;
    store_credit[k] := SLOTS;
    for s : 0..SLOTS-1 do
      clear_slot(bank[k].load[s]);
      clear_slot(bank[k].store[s]);
    endfor;
    for q : 0..WQ-1 do clear_wq(bank[k].wq[q]); endfor;
  endfor;
endstartstate;
endruleset;

-- Core sends the next beat of each port

ruleset p : kind_t; w0 : boolean; w1 : boolean; bad : boolean do
rule "core sends a beat"
  (w0 | w1) & (LANES = 2 | !(w0 & w1))
  & (!bad | faults_left > 0)
  & fault != F_REPORTED
  & mbist != MB_DRAIN
  & inbuf[p].count < 2
  & exists i : inst_t do kind[i] = p & sent[i] < NB endexists
==>
var i : inst_t;
var n : 0..2;
begin
  i := 0;
  while kind[i] != p | sent[i] = NB do i := i + 1; endwhile;
  n := inbuf[p].count;
  inbuf[p].entry[n].inst := i;
  inbuf[p].entry[n].beat := sent[i];
  inbuf[p].entry[n].lanes[0] := w0;
  inbuf[p].entry[n].lanes[1] := w1;
  inbuf[p].entry[n].fault := bad;
  inbuf[p].count := n + 1;
  sent[i] := sent[i] + 1;
  if bad then faults_left := faults_left - 1; endif;
endrule;
endruleset;

-- Acceptance as a beat leaves the input buffer

ruleset p : kind_t do
rule "accept"
  inbuf[p].count > 0
  & !refused(inbuf[p].entry[0].inst, inbuf[p].entry[0].beat)
  & (p = STORE | fully_accepted_before(inbuf[p].entry[0].inst))
  & (p = LOAD | inbuf[p].entry[0].fault | store_queue_used() < SQ)
==>
var e : entry_t;
begin
  e := inbuf[p].entry[0];
  pop(inbuf[p]);
  assert accepted[e.inst] = e.beat "beat accepted out of order";
  accepted[e.inst] := e.beat + 1;
  lanes[e.inst][e.beat] := e.lanes;
  if e.fault then
    state[e.inst][e.beat] := FAULTED;
    if fault = F_NONE | e.inst < fault_inst then
      fault := F_FOUND;
      fault_inst := e.inst;
      fault_beat := e.beat;
    endif;
  else
    state[e.inst][e.beat] := QUEUED;
  endif;
endrule;
endruleset;

-- Dispatch to the banks

ruleset i : inst_t; b : beat_t do
rule "dispatch load beat"
  kind[i] = LOAD & state[i][b] = QUEUED
  & (forall j : inst_t do forall c : beat_t do
       !(older_beat(j, c, i, b) & kind[j] = LOAD & state[j][c] = QUEUED)
     endforall endforall)
  & (PLANT_NO_HAZARD
     | forall j : inst_t do forall c : beat_t do
         !(j < i & kind[j] = STORE & state[j][c] = QUEUED & overlap(lanes[j][c], lanes[i][b]))
       endforall endforall)
  & (forall k : bank_t do lanes_in(lanes[i][b], k) <= load_credit[k] endforall)
  & return_buffer_used() < RB
==>
var s : 0..SLOTS;
begin
  for w : word_t do
    if lanes[i][b][w] then
      alias k : bank[bank_of(w)] do
        s := 0;
        while s < SLOTS & k.load[s].valid do s := s + 1; endwhile;
        if s = SLOTS then error "load lane arrives at a bank with no free slot"; endif;
        k.load[s].valid := true;
        k.load[s].tag := tag_of(i);
        k.load[s].beat := b;
        k.load[s].word := w;
      endalias;
      load_credit[bank_of(w)] := load_credit[bank_of(w)] - 1;
    endif;
  endfor;
  state[i][b] := DISPATCHED;
endrule;

rule "dispatch store beat"
  kind[i] = STORE & state[i][b] = QUEUED
  & (forall j : inst_t do forall c : beat_t do
       !(older_beat(j, c, i, b) & kind[j] = STORE & state[j][c] = QUEUED)
     endforall endforall)
  & (forall j : inst_t do j >= i | completed[j]
       | (accepted[j] = NB & !(fault != F_NONE & fault_inst = j)) endforall)
  & (PLANT_STORE_AHEAD
     | forall j : inst_t do forall c : beat_t do
         !(j < i & kind[j] = LOAD & state[j][c] = QUEUED)
       endforall endforall)
  & (forall k : bank_t do lanes_in(lanes[i][b], k) <= store_credit[k] endforall)
==>
var s : 0..SLOTS;
begin
  for w : word_t do
    if lanes[i][b][w] then
      alias k : bank[bank_of(w)] do
        s := 0;
        while s < SLOTS & k.store[s].valid do s := s + 1; endwhile;
        if s = SLOTS then error "store lane arrives at a bank with no free slot"; endif;
        k.store[s].valid := true;
        k.store[s].tag := tag_of(i);
        k.store[s].beat := b;
        k.store[s].word := w;
        k.store[s].value := i + 1;
      endalias;
      store_credit[bank_of(w)] := store_credit[bank_of(w)] - 1;
    endif;
  endfor;
  state[i][b] := DISPATCHED;
endrule;
endruleset;

-- Bank: per-word age order, write queue and drain

ruleset k : bank_t; s : 0..SLOTS-1 do
rule "bank serves a load"
  bank[k].load[s].valid
  & !(exists t : 0..SLOTS-1 do
        bank[k].store[t].valid & bank[k].store[t].word = bank[k].load[s].word
        & older(bank[k].store[t].tag, bank[k].load[s].tag)
      endexists)
==>
var v : value_t;
var i : inst_t;
var b : beat_t;
var w : word_t;
begin
  w := bank[k].load[s].word;
  i := inst_of(bank[k].load[s].tag);
  b := bank[k].load[s].beat;
  v := mem[w];
  for q : 0..WQ-1 do
    if bank[k].wq[q].valid & bank[k].wq[q].word = w then
      assert older(bank[k].wq[q].tag, bank[k].load[s].tag) "load sees a younger store";
      v := bank[k].wq[q].value;
    endif;
  endfor;

  -- return buffer
  if state[i][b] != DISPATCHED | !lanes[i][b][w] | !isundefined(data[i][b][w]) then
    error "response for a lane the return buffer does not expect";
  endif;
  data[i][b][w] := v;
  clear_slot(bank[k].load[s]);
  if load_credit[k] = SLOTS then error "load credit beyond the slot count"; endif;
  load_credit[k] := load_credit[k] + 1;
  if forall u : word_t do !lanes[i][b][u] | !isundefined(data[i][b][u]) endforall then
    state[i][b] := RETURNED;
  endif;
endrule;

rule "store enters the write queue"
  bank[k].store[s].valid
  & !(exists t : 0..SLOTS-1 do
        bank[k].load[t].valid & bank[k].load[t].word = bank[k].store[s].word
        & older(bank[k].load[t].tag, bank[k].store[s].tag)
      endexists)
  & !(exists t : 0..SLOTS-1 do
        bank[k].store[t].valid & bank[k].store[t].word = bank[k].store[s].word
        & older(bank[k].store[t].tag, bank[k].store[s].tag)
      endexists)
  & (exists q : 0..WQ-1 do
       !bank[k].wq[q].valid | bank[k].wq[q].word = bank[k].store[s].word
     endexists)
==>
var q : 0..WQ;
begin
  q := 0;
  while q < WQ & !(bank[k].wq[q].valid & bank[k].wq[q].word = bank[k].store[s].word) do
    q := q + 1;
  endwhile;
  if q = WQ then
    q := 0;
    while bank[k].wq[q].valid do q := q + 1; endwhile;
  endif;
  bank[k].wq[q].valid := true;
  bank[k].wq[q].word := bank[k].store[s].word;
  bank[k].wq[q].value := bank[k].store[s].value;
  bank[k].wq[q].tag := bank[k].store[s].tag;
  clear_slot(bank[k].store[s]);
  if store_credit[k] = SLOTS then error "store credit beyond the slot count"; endif;
  store_credit[k] := store_credit[k] + 1;
endrule;
endruleset;

ruleset k : bank_t; q : 0..WQ-1 do
rule "drain"
  bank[k].wq[q].valid
==>
begin
  mem[bank[k].wq[q].word] := bank[k].wq[q].value;
  clear_wq(bank[k].wq[q]);
endrule;
endruleset;

-- In-order return buffer to the response port

ruleset i : inst_t; b : beat_t do
rule "response"
  kind[i] = LOAD & state[i][b] = RETURNED
  & (forall j : inst_t do forall c : beat_t do
       !(older_beat(j, c, i, b) & kind[j] = LOAD
         & (state[j][c] = DISPATCHED | state[j][c] = RETURNED))
     endforall endforall)
==>
begin
  -- core: responses in program order
  for j : inst_t do for c : beat_t do
    if older_beat(j, c, i, b) & kind[j] = LOAD & !completed[j] & c >= first[j]
       & state[j][c] != RESPONDED then
      error "response out of program order";
    endif;
  endfor; endfor;
  state[i][b] := RESPONDED;
endrule;
endruleset;

-- Completion in tag order

ruleset i : inst_t do
rule "completion"
  !completed[i]
  & (forall j : inst_t do j >= i | completed[j] endforall)
  & ((fault = F_FOUND & fault_inst = i
      & forall c : beat_t do c < first[i] | c >= fault_beat
          | state[i][c] = (kind[i] = LOAD ? RESPONDED : DISPATCHED) endforall)
     | (!(fault != F_NONE & fault_inst = i) & accepted[i] = NB
        & forall c : beat_t do c < first[i]
            | state[i][c] = (kind[i] = LOAD ? RESPONDED : DISPATCHED) endforall))
==>
var last : beat_t;
begin
  -- core: completion tag and data
  for j : inst_t do
    if j < i & !completed[j] then error "completion out of tag order"; endif;
  endfor;
  if fault = F_FOUND & fault_inst = i then
    last := fault_beat;
  else
    last := NB - 1;
  endif;
  for c : beat_t do
    if c >= first[i] & (c <= last & !(fault = F_FOUND & fault_inst = i & c = fault_beat)) then
      for w : word_t do
        if lanes[i][c][w] then
          if kind[i] = STORE then
            ref[w] := i + 1;
          elsif ref[w] != X & data[i][c][w] != ref[w] then
            error "load returns a value other than the youngest older store's";
          endif;
        endif;
      endfor;
      clear_beat(i, c);
    endif;
  endfor;

  if fault = F_FOUND & fault_inst = i then
    fault := F_REPORTED;
  else
    completed[i] := true;
    accepted[i] := 0;
    first[i] := 0;
  endif;
endrule;
endruleset;

-- req_flush after a fault completion

rule "flush"
  fault = F_REPORTED
==>
var f : inst_t;
begin
  f := fault_inst;
  for p : kind_t do
    for n : 0..1 do
      if n < inbuf[p].count then
        if older_beat(inbuf[p].entry[n].inst, inbuf[p].entry[n].beat, f, fault_beat) then
          error "input buffer holds a beat older than the fault";
        endif;
      endif;
    endfor;
    clear_buffer(inbuf[p]);
  endfor;

  for i : inst_t do
    for b : beat_t do
      if (i = f & b >= fault_beat) | i > f then
        if state[i][b] = DISPATCHED | state[i][b] = RETURNED | state[i][b] = RESPONDED then
          error "a squashed beat has taken effect";
        endif;
        clear_beat(i, b);
      endif;
    endfor;
    if i > f then
      assert !completed[i] "a younger instruction completed before the fault";
      accepted[i] := 0;
      sent[i] := 0;
    endif;
  endfor;
  accepted[f] := fault_beat;
  first[f] := fault_beat;
  sent[f] := fault_beat;
  fault := F_NONE;
  undefine fault_inst;
  undefine fault_beat;
endrule;

-- MBIST start, drain and run

rule "mbist start"
  mbists_left > 0 & mbist = MB_OFF
==>
var y : inst_or_none;
begin
  y := -1;
  for i : inst_t do
    if accepted[i] > 0 | completed[i] then y := i; endif;
  endfor;
  mbist := MB_LIMIT;
  mbist_limit := y;
  mbists_left := mbists_left - 1;
endrule;

rule "mbist readies drop"
  mbist = MB_LIMIT
  & forall i : inst_t do i > mbist_limit | completed[i] | accepted[i] = NB endforall
==>
begin
  mbist := MB_DRAIN;
  undefine mbist_limit;
endrule;

rule "mbist runs"
  mbist = MB_DRAIN & unit_empty()
  & (!PLANT_DRAIN_INPUT_BUFFERS | forall p : kind_t do inbuf[p].count = 0 endforall)
==>
begin
  for w : word_t do
    mem[w] := X;
    ref[w] := X;
  endfor;
  mbist := MB_OFF;
endrule;

-- Properties

invariant "credits, slots and returns add up"
  forall k : bank_t do
    load_credit[k] + load_slots_used(k) = SLOTS
    & store_credit[k] + store_slots_used(k) = SLOTS
  endforall;

invariant "store queue and return buffer within size"
  store_queue_used() <= SQ & return_buffer_used() <= RB;

invariant "finished unit holds the reference image"
  (forall i : inst_t do completed[i] endforall) & unit_empty()
  -> forall w : word_t do ref[w] = X | mem[w] = ref[w] endforall;

-- A finished program idles here, so a state with no rule enabled is a deadlock.
rule "finished"
  (forall i : inst_t do completed[i] endforall) & unit_empty()
==>
begin
end;
