-- Bank pipeline cycle by cycle: slots, age matrix, write queue, forwarding and drain

const
  NOPS : 4;
  LSLOTS : 2;
  SSLOTS : 2;
  WQ : 2;
  NW : 2;
  NBYTE : 2;

  -- The queue drains ahead of loads from three quarters full, which is 2 of 2 entries here.
  NEARLY_FULL : 2;

  -- Planted rule breaks, each expected to fail
  PLANT_NO_SAME_CYCLE_MATCH : false;
  PLANT_ST_OLDER_LOW : false;
  PLANT_MERGE_INTO_WRITE : false;
  PLANT_MATCH_FREED_ENTRY : false;

type
  op_t : 0..NOPS-1;
  value_t : 0..NOPS;
  word_t : 0..NW-1;
  byte_t : 0..NBYTE-1;
  entry_t : 0..WQ-1;
  pos_t : 0..LSLOTS+SSLOTS-1;
  bytes_t : array [byte_t] of boolean;
  data_t : array [byte_t] of value_t;
  match_t : array [entry_t] of boolean;

  op_r : record
    store : boolean;
    word : word_t;
    be : bytes_t;
  end;

  -- Positions 0 to LSLOTS-1 are load slots, the rest store slots.
  slot_r : record
    valid : boolean;
    op : op_t;
    match : match_t;
  end;

  wq_r : record
    valid : boolean;
    word : word_t;
    bv : bytes_t;
    data : data_t;
  end;

  read_r : record
    valid : boolean;
    op : op_t;
    match : match_t;
  end;

  drain_r : record
    valid : boolean;
    entry : entry_t;
    data : data_t;
  end;

var
  prog : array [op_t] of op_r;
  dispatched : array [op_t] of boolean;
  responded : array [op_t] of boolean;
  load_credit : 0..LSLOTS;
  store_credit : 0..SSLOTS;
  load_credit_out : boolean;
  store_credit_out : boolean;

  slot : array [pos_t] of slot_r;
  age : array [pos_t] of array [pos_t] of boolean;
  wq : array [entry_t] of wq_r;
  head : entry_t;
  count : 0..WQ;
  rd : read_r;
  dr : drain_r;
  dw : drain_r;
  mem : array [word_t] of data_t;

-- Program helpers

function is_load_pos(p : pos_t) : boolean;
begin
  return p < LSLOTS;
end;

function overlap(a : bytes_t; b : bytes_t) : boolean;
begin
  return exists x : byte_t do a[x] & b[x] endexists;
end;

function expected(k : op_t; x : byte_t) : value_t;
var v : value_t;
begin
  v := 0;
  for j : op_t do
    if j < k & prog[j].store & prog[j].word = prog[k].word & prog[j].be[x] then
      v := j + 1;
    endif;
  endfor;
  return v;
end;

function final_value(w : word_t; x : byte_t) : value_t;
var v : value_t;
begin
  v := 0;
  for j : op_t do
    if prog[j].store & prog[j].word = w & prog[j].be[x] then v := j + 1; endif;
  endfor;
  return v;
end;

function next_op(store : boolean) : 0..NOPS;
var k : 0..NOPS;
begin
  k := 0;
  while k < NOPS & (prog[k].store != store | dispatched[k]) do k := k + 1; endwhile;
  return k;
end;

function word_of(p : pos_t) : word_t;
begin
  return prog[slot[p].op].word;
end;

function full(e : entry_t) : boolean;
begin
  return forall x : byte_t do wq[e].bv[x] endforall;
end;

-- Entry k places behind the head, 0 being the oldest
function at(k : 0..WQ-1) : entry_t;
begin
  return (head + k) % WQ;
end;

-- Oldest of a set of valid slots, or none
function oldest(set : array [pos_t] of boolean; none : 0..LSLOTS+SSLOTS) : 0..LSLOTS+SSLOTS;
var r : 0..LSLOTS+SSLOTS;
begin
  r := none;
  for p : pos_t do
    if set[p] & (forall q : pos_t do q = p | !set[q] | !age[q][p] endforall) then r := p; endif;
  endfor;
  return r;
end;

procedure clear_slot(p : pos_t);
begin
  slot[p].valid := false;
  undefine slot[p].op;
  undefine slot[p].match;
  for q : pos_t do
    undefine age[p][q];
    undefine age[q][p];
  endfor;
end;

procedure clear_entry(e : entry_t);
begin
  wq[e].valid := false;
  undefine wq[e].word;
  undefine wq[e].bv;
  undefine wq[e].data;
end;

-- Start: every program of NOPS loads and stores (at most four)

ruleset o0 : 0..11; o1 : 0..11; o2 : 0..11; o3 : 0..11 do
startstate "program"
  for k : op_t do
    alias c : (k = 0 ? o0 : (k = 1 ? o1 : (k = 2 ? o2 : o3))) do
      prog[k].store := c >= 6;
      prog[k].word := (c % 6) / 3;
      for x : byte_t do
        prog[k].be[x] := (c % 3 = 0) | (c % 3 = x + 1);
      endfor;
    endalias;
    dispatched[k] := false;
    responded[k] := false;
  endfor;
  load_credit := LSLOTS;
  store_credit := SSLOTS;
  load_credit_out := false;
  store_credit_out := false;
  for p : pos_t do
    slot[p].valid := false;
    undefine slot[p].op;
    undefine slot[p].match;
  endfor;
  undefine age;
  for e : entry_t do clear_entry(e); endfor;
  head := 0;
  count := 0;
  rd.valid := false;
  undefine rd.op;
  undefine rd.match;
  dr.valid := false;
  undefine dr.entry;
  undefine dr.data;
  dw.valid := false;
  undefine dw.entry;
  undefine dw.data;
  for w : word_t do for x : byte_t do mem[w][x] := 0; endfor; endfor;
endstartstate;
endruleset;

-- Start the queue's next entry: a write for a whole word, otherwise a read
procedure start_drain(place : 0..WQ; var busy : array [word_t] of boolean;
                      var new_dw : drain_r; var new_dr : drain_r);
begin
  if place < count then
    alias e : at(place) do
      if !busy[wq[e].word] then
        if full(e) & !new_dw.valid then
          new_dw.valid := true;
          new_dw.entry := e;
          busy[wq[e].word] := true;
        elsif !full(e) then
          new_dr.valid := true;
          new_dr.entry := e;
          busy[wq[e].word] := true;
        endif;
      endif;
    endalias;
  endif;
end;

-- One clock cycle. The top may dispatch the next load lane and the next store
-- lane, and the bank may start a drain in any cycle with an idle macro.

ruleset send_load : boolean; send_store : boolean; drain_go : boolean do
rule "cycle"
  (!send_load | (next_op(false) < NOPS
     & load_credit + (load_credit_out ? 1 : 0) > 0
     & forall j : op_t do
         !(j < next_op(false) & prog[j].store & !dispatched[j]
           & prog[j].word = prog[next_op(false)].word
           & overlap(prog[j].be, prog[next_op(false)].be)
           & !(send_store & j = next_op(true)))
       endforall))
  & (!send_store | (next_op(true) < NOPS
     & store_credit + (store_credit_out ? 1 : 0) > 0
     & forall j : op_t do
         !(j < next_op(true) & !prog[j].store & !dispatched[j]
           & !(send_load & j = next_op(false)))
       endforall))
==>
var ld : 0..NOPS;
var st : 0..NOPS;
var v : data_t;
var macro_busy : array [word_t] of boolean;
var nearly_full : boolean;
var writing : boolean;
var write_entry : entry_t;
var win : 0..LSLOTS+SSLOTS;
var eligible : array [pos_t] of boolean;
var mover : 0..LSLOTS+SSLOTS;
var target : 0..WQ;
var new_dw : drain_r;
var new_dr : drain_r;
var new_rd : read_r;
var next_place : 0..WQ;
var p_fill : 0..LSLOTS;
var s_fill : 0..LSLOTS+SSLOTS;
var freed : boolean;
var allocated : boolean;
var was_word : word_t;
begin
  ld := (send_load ? next_op(false) : NOPS);
  st := (send_store ? next_op(true) : NOPS);

  -- Macro accesses this cycle (scheduled last cycle)
  if rd.valid & dw.valid then
    assert prog[rd.op].word != wq[dw.entry].word "load read and drain write on one macro";
  endif;
  if rd.valid & dr.valid then
    assert prog[rd.op].word != wq[dr.entry].word "load read and drain read on one macro";
  endif;
  if dr.valid & dw.valid then
    assert wq[dr.entry].word != wq[dw.entry].word "drain read and write on one macro";
  endif;

  -- Response: macro word with forwarded bytes, youngest matching entry last
  if rd.valid then
    v := mem[prog[rd.op].word];
    for k : 0..WQ-1 do
      if k < count & rd.match[at(k)] then
        assert wq[at(k)].word = prog[rd.op].word "match vector points at another word";
        for x : byte_t do
          if wq[at(k)].bv[x] then v[x] := wq[at(k)].data[x]; endif;
        endfor;
      endif;
    endfor;
    for x : byte_t do
      if prog[rd.op].be[x] & v[x] != expected(rd.op, x) then
        error "load byte differs from the youngest older store";
      endif;
    endfor;
    responded[rd.op] := true;
  endif;

  -- Drain write frees the head entry at the edge
  writing := dw.valid;
  if writing then
    write_entry := dw.entry;
    assert write_entry = head "drain out of queue order";
  endif;

  -- Store slot to write queue: oldest store with no older load or store to its word
  nearly_full := count >= NEARLY_FULL;
  for p : pos_t do eligible[p] := false; endfor;
  for p : pos_t do
    if !is_load_pos(p) & slot[p].valid then
      eligible[p] := true;
      for q : pos_t do
        if q != p & slot[q].valid & word_of(q) = word_of(p) then
          if age[q][p] then eligible[p] := false; endif;
        endif;
      endfor;
    endif;
  endfor;
  mover := oldest(eligible, LSLOTS + SSLOTS);
  target := WQ;
  allocated := false;
  if mover < LSLOTS + SSLOTS then
    -- merge into the youngest entry of the word unless that entry is written now
    for k : 0..WQ-1 do
      if k < count & wq[at(k)].word = word_of(mover) then target := at(k); endif;
    endfor;
    if target < WQ & writing & !PLANT_MERGE_INTO_WRITE then
      if target = write_entry then target := WQ; endif;
    endif;
    if target = WQ then
      if count < WQ then
        target := at(count);
        allocated := true;
      else
        mover := LSLOTS + SSLOTS;
      endif;
    endif;
  endif;

  -- Next cycle's macro plan: the write after a read goes first
  for w : word_t do macro_busy[w] := false; endfor;
  new_dw.valid := false;
  new_dr.valid := false;
  new_rd.valid := false;
  next_place := (writing ? 1 : 0) + (dr.valid ? 1 : 0);
  if dr.valid then
    new_dw.valid := true;
    new_dw.entry := dr.entry;
    new_dw.data := mem[wq[dr.entry].word];
    macro_busy[wq[dr.entry].word] := true;
  endif;

  -- Nearly full: the drain goes ahead of loads
  if nearly_full then start_drain(next_place, macro_busy, new_dw, new_dr); endif;

  -- Load arbitration: oldest load with no older store to its word in a store slot
  win := LSLOTS;
    for p : pos_t do
      eligible[p] := is_load_pos(p) & slot[p].valid;
      if eligible[p] then
        if macro_busy[word_of(p)] then eligible[p] := false; endif;
        for q : pos_t do
          if !is_load_pos(q) & slot[q].valid & word_of(q) = word_of(p) then
            if age[q][p] then eligible[p] := false; endif;
          endif;
        endfor;
      endif;
    endfor;
    win := oldest(eligible, LSLOTS);
    if win < LSLOTS then macro_busy[word_of(win)] := true; endif;

  if !nearly_full & drain_go then start_drain(next_place, macro_busy, new_dw, new_dr); endif;

  -- Edge: macro write
  if writing then
    for x : byte_t do
      if wq[write_entry].bv[x] then
        mem[wq[write_entry].word][x] := wq[write_entry].data[x];
      else
        mem[wq[write_entry].word][x] := dw.data[x];
      endif;
    endfor;
  endif;

  -- Edge: winner to the read stage
  if win < LSLOTS then
    new_rd.valid := true;
    new_rd.op := slot[win].op;
    new_rd.match := slot[win].match;
    clear_slot(win);
  endif;

  -- Edge: store into the write queue, and match bits of younger loads
  if mover < LSLOTS + SSLOTS then
    if allocated then
      wq[target].valid := true;
      wq[target].word := word_of(mover);
      for x : byte_t do wq[target].bv[x] := false; endfor;
      undefine wq[target].data;
      count := count + 1;
    endif;
    for x : byte_t do
      if prog[slot[mover].op].be[x] then
        wq[target].bv[x] := true;
        wq[target].data[x] := slot[mover].op + 1;
      endif;
    endfor;
    for p : 0..LSLOTS-1 do
      if slot[p].valid & word_of(p) = word_of(mover) then
        slot[p].match[target] := true;
      endif;
    endfor;
  endif;

  -- Edge: the written entry leaves
  if writing then
    for p : 0..LSLOTS-1 do
      if slot[p].valid then slot[p].match[write_entry] := false; endif;
    endfor;
    if new_rd.valid then new_rd.match[write_entry] := false; endif;
    was_word := wq[write_entry].word;
    clear_entry(write_entry);
    head := (head + 1) % WQ;
    count := count - 1;
    if new_dw.valid then
      assert new_dw.entry != write_entry "entry written twice";
    endif;
  endif;

  -- Edge: slot fill from the bank inputs
  p_fill := LSLOTS;
  if ld < NOPS then
    p_fill := 0;
    while p_fill < LSLOTS & slot[p_fill].valid do p_fill := p_fill + 1; endwhile;
    if p_fill = LSLOTS then error "load lane arrives with every load slot full"; endif;
    slot[p_fill].valid := true;
    slot[p_fill].op := ld;
    for e : entry_t do
      slot[p_fill].match[e] := wq[e].valid & wq[e].word = prog[ld].word;
    endfor;
    if PLANT_MATCH_FREED_ENTRY & writing then
      if was_word = prog[ld].word then slot[p_fill].match[write_entry] := true; endif;
    endif;
    if PLANT_NO_SAME_CYCLE_MATCH & mover < LSLOTS + SSLOTS then
      if allocated then slot[p_fill].match[target] := false; endif;
    endif;
    for q : pos_t do
      if q != p_fill & slot[q].valid then
        age[q][p_fill] := true;
        age[p_fill][q] := false;
      endif;
    endfor;
    age[p_fill][p_fill] := false;
  endif;
  if st < NOPS then
    s_fill := LSLOTS;
    while s_fill < LSLOTS + SSLOTS & slot[s_fill].valid do s_fill := s_fill + 1; endwhile;
    if s_fill = LSLOTS + SSLOTS then error "store lane arrives with every store slot full"; endif;
    slot[s_fill].valid := true;
    slot[s_fill].op := st;
    undefine slot[s_fill].match;
    for q : pos_t do
      if q != s_fill & slot[q].valid then
        age[q][s_fill] := true;
        age[s_fill][q] := false;
      endif;
    endfor;
    age[s_fill][s_fill] := false;
    if ld < NOPS then
      -- st_older orders the two lanes of one cycle
      age[s_fill][p_fill] := (st < ld) & !PLANT_ST_OLDER_LOW;
      age[p_fill][s_fill] := !((st < ld) & !PLANT_ST_OLDER_LOW);
    endif;
  endif;

  -- Edge: the moving store's slot frees after the fill is ordered against it
  freed := mover < LSLOTS + SSLOTS;
  if freed then clear_slot(mover); endif;

  -- Edge: credits and registers
  load_credit := load_credit + (load_credit_out ? 1 : 0) - (ld < NOPS ? 1 : 0);
  store_credit := store_credit + (store_credit_out ? 1 : 0) - (st < NOPS ? 1 : 0);
  load_credit_out := win < LSLOTS;
  store_credit_out := freed;
  if ld < NOPS then dispatched[ld] := true; endif;
  if st < NOPS then dispatched[st] := true; endif;
  rd := new_rd;
  dr := new_dr;
  dw := new_dw;
  if !rd.valid then undefine rd; rd.valid := false; endif;
  if !dr.valid then undefine dr; dr.valid := false; endif;
  if !dw.valid then undefine dw; dw.valid := false; endif;
endrule;
endruleset;

-- Properties

function finished() : boolean;
begin
  return (forall k : op_t do dispatched[k] & (prog[k].store | responded[k]) endforall)
    & count = 0 & !rd.valid & !dr.valid & !dw.valid
    & (forall p : pos_t do !slot[p].valid endforall);
end;

function used(first : pos_t; last : pos_t) : 0..LSLOTS+SSLOTS;
var n : 0..LSLOTS+SSLOTS;
begin
  n := 0;
  for p : pos_t do
    if p >= first & p <= last & slot[p].valid then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "credits and slots add up"
  load_credit + (load_credit_out ? 1 : 0) + used(0, LSLOTS-1) = LSLOTS
  & store_credit + (store_credit_out ? 1 : 0) + used(LSLOTS, LSLOTS+SSLOTS-1) = SSLOTS;

invariant "finished bank holds the reference image"
  finished() -> forall w : word_t do forall x : byte_t do
    mem[w][x] = final_value(w, x) endforall endforall;

liveness "every program finishes"
  finished();
