-- =============================================================================
-- commit_pipeline.m
-- Cycle model of issue, store queue and commit
-- =============================================================================
-- Not modelled: more than one bank and one metadata line (every bundle is one
-- merged request), second issue cycles, translation, rule evaluation beyond
-- the memory tag, more than two memory operations or one store per bundle,
-- out-of-order store-queue release, which needs two banks, and a second
-- nibble, so a store never meets a load of a neighbouring nibble. Deadlock is
-- found by the checker's stuttering test, because every input is free on
-- every edge.
--
-- Every rule firing is one clk edge. Store tags are abstracted to a version
-- count modulo 3, incremented by every store of the nibble at commit.

-- =============================================================================
-- Size and rule switches
-- =============================================================================

const
  NSLOT       : 3;
  NSQ         : 2;
  NBANK       : 3;
  NSPINE      : 2;
  NNIB        : 1;
  NVQ         : 1;

  LOADS_ONLY  : false;
  CONTINUOUS  : false;
  ONE_MISS    : false;
  OTHER_BANK  : false;
  TRACK_AGE   : false;
  LAT_LIMIT   : 9;
  MAXAGE      : 12;

  RULE1       : true;
  RULE6       : true;
  SAME_CYCLE  : true;

type
  Slot       : 0..NSLOT-1;
  SlotCount  : 0..NSLOT;
  Entry      : 0..NSQ-1;
  EntryCount : 0..NSQ;
  BankCount  : 0..NBANK;
  SpineCount : 0..NSPINE;
  Nib        : 0..NNIB-1;
  Val        : 0..2;
  Age        : 0..MAXAGE;
  Position   : 0..1;
  Code       : 0..NNIB*(3*NNIB+2);
  OpKind     : enum { NONE, LOAD, STORE };
  ReqKind    : enum { LOOKUP, DRAIN };

  Op : record
    kind : OpKind;
    nib  : Nib;
  end;

  Ops : array [Position] of Op;

  Bundle : record
    ops    : Ops;
    entry  : Entry;
    older  : array [Entry] of boolean;
    issued : boolean;
    done   : boolean;
    resp   : array [Nib] of Val;
    age    : Age;
    fast   : boolean;
    behind : boolean;
  end;

  SqEntry : record
    busy      : boolean;
    gen       : boolean;
    nib       : Nib;
    tag       : Val;
    committed : boolean;
    drained   : boolean;
    merged    : boolean;
    wait      : array [Slot] of boolean;
  end;

  Request : record
    kind  : ReqKind;
    slot  : Slot;
    entry : Entry;
  end;

  Source : record
    valid : boolean;
    entry : Entry;
    gen   : boolean;
  end;

var
  -- intake registers E0..E2
  e0_valid    : boolean;
  e0_ops      : Ops;
  e0_age      : Age;
  e0_behind   : boolean;
  r1_valid    : boolean;
  r1_slot     : Slot;
  r2_valid    : boolean;
  r2_slot     : Slot;

  -- bundle queue
  slots       : array [Slot] of Bundle;
  bq_head     : Slot;
  bq_count    : SlotCount;

  -- store queue
  sq          : array [Entry] of SqEntry;
  sq_head     : Entry;
  sq_count    : EntryCount;

  -- spine queue, bank FIFO, access pipeline
  spine       : array [0..NSPINE-1] of Request;
  spine_count : SpineCount;
  bank        : array [0..NBANK-1] of Request;
  bank_count  : BankCount;
  accessing   : boolean;
  miss_wait   : boolean;
  replay      : boolean;
  credit      : BankCount;
  credit_back : BankCount;
  bank_tag    : array [Nib] of Val;

  -- response register E6, head select E7
  rsp_valid   : boolean;
  rsp         : Request;
  rsp_tag     : array [Nib] of Val;
  sel_valid   : boolean;
  sel_slot    : Slot;
  sel         : array [Position] of Source;

  -- violation queue and architectural tags
  vq_count    : 0..NVQ;
  arch        : array [Nib] of Val;
  missed      : boolean;
  held_valid  : boolean;
  held_slot   : Slot;
  miss_open   : boolean;
  miss_owner  : Slot;

-- =============================================================================
-- Helpers
-- =============================================================================

function slot_index(i : SlotCount) : Slot;
begin
  return (bq_head + i) % NSLOT;
end;

function entry_index(i : EntryCount) : Entry;
begin
  return (sq_head + i) % NSQ;
end;

function has_store(ops : Ops) : boolean;
begin
  return exists p : Position do ops[p].kind = STORE endexists;
end;

function commit_ready() : boolean;
begin
  return bq_count > 0 & slots[bq_head].done & sel_valid
         & sel_slot = bq_head & vq_count < NVQ;
end;

-- youngest older store-queue entry written by a store to nibble n
function select_source(s : Slot; n : Nib) : Source;
var
  result : Source;
  e      : Entry;
begin
  result.valid := false;
  undefine result.entry;
  undefine result.gen;
  for i : EntryCount do
    if i < sq_count then
      e := entry_index(i);
      if slots[s].older[e] & sq[e].busy & sq[e].nib = n then
        result.valid := true;
        result.entry := e;
        result.gen := sq[e].gen;
      endif;
    endif;
  endfor;
  return result;
end;

-- trace input code: 0 is no bundle, then every pair of operations with at
-- most one store
function code_ops(c : Code) : Ops;
var
  ops   : Ops;
  count : 0..NNIB*(3*NNIB+2);
begin
  count := 0;
  for k0 : OpKind do
    for n0 : Nib do
      for k1 : OpKind do
        for n1 : Nib do
          if k0 != NONE & !(k0 = STORE & k1 = STORE) & (k1 = NONE -> n1 = 0) then
            count := count + 1;
            if count = c then
              ops[0].kind := k0;
              ops[0].nib := n0;
              ops[1].kind := k1;
              ops[1].nib := n1;
              if k1 = NONE then
                undefine ops[1].nib;
              endif;
              return ops;
            endif;
          endif;
        endfor;
      endfor;
    endfor;
  endfor;
  error "trace code out of range";
end;

procedure clear_request(var r : Request);
begin
  undefine r.kind;
  undefine r.slot;
  undefine r.entry;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "reset"
begin
  e0_valid := false;
  undefine e0_ops;
  undefine e0_age;
  undefine e0_behind;
  r1_valid := false;
  undefine r1_slot;
  r2_valid := false;
  undefine r2_slot;

  undefine slots;
  bq_head := 0;
  bq_count := 0;

  for e : Entry do
    sq[e].busy := false;
    sq[e].gen := false;
    undefine sq[e].nib;
    undefine sq[e].tag;
    undefine sq[e].committed;
    undefine sq[e].drained;
    undefine sq[e].merged;
    undefine sq[e].wait;
  endfor;
  sq_head := 0;
  sq_count := 0;

  undefine spine;
  spine_count := 0;
  undefine bank;
  bank_count := 0;
  accessing := false;
  miss_wait := false;
  replay := false;
  credit := NBANK;
  credit_back := 0;

  rsp_valid := false;
  undefine rsp;
  undefine rsp_tag;
  sel_valid := false;
  undefine sel_slot;
  undefine sel;

  vq_count := 0;
  missed := false;
  held_valid := false;
  undefine held_slot;
  miss_open := false;
  undefine miss_owner;
  for n : Nib do
    bank_tag[n] := 0;
    arch[n] := 0;
  endfor;
end;

-- =============================================================================
-- One clk edge
-- =============================================================================

ruleset code : Code; miss : boolean; fill : boolean; viol_ready : boolean do
  rule "clk edge"
    (LOADS_ONLY -> code <= 1)
    & (CONTINUOUS -> code != 0)
    & (miss -> (accessing & !replay & !(ONE_MISS & missed)))
    & (miss & OTHER_BANK -> (!held_valid & bank[0].kind = LOOKUP))
    & (fill -> (miss_wait | held_valid))
    & (viol_ready -> vq_count > 0)
    & (LOADS_ONLY -> (vq_count > 0 -> viol_ready))
  ==>
  var
    do_commit    : boolean;
    free_entry   : boolean;
    slots_after  : SlotCount;
    entries_after: EntryCount;
    e0_moves     : boolean;
    r1_moves     : boolean;
    r2_issues    : boolean;
    trace_ready  : boolean;
    drain_ok     : boolean;
    found        : boolean;
    drain_entry  : Entry;
    pushes       : SpineCount;
    used         : BankCount;
    eligible     : BankCount;
    hit          : boolean;
    next_head    : SlotCount;
    head         : Slot;
    value        : Val;
    new_slot     : Slot;
    new_entry    : Entry;
    head_req     : Request;
  begin
    -- decisions from the registers before the edge
    do_commit := commit_ready();
    head := bq_head;

    free_entry := false;
    if sq_count > 0 then
      free_entry := sq[sq_head].committed & sq[sq_head].merged
                    & (!RULE1 | !(exists s : Slot do sq[sq_head].wait[s] endexists));
    endif;

    -- issue of the E2 lookup, then one drain, to the spine queue
    used := 0;
    pushes := 0;
    r2_issues := false;
    if r2_valid then
      if credit > 0 & spine_count - (spine_count > 0 ? 1 : 0) + 1 <= NSPINE then
        r2_issues := true;
        used := 1;
        pushes := 1;
      endif;
    endif;

    -- drains go in program order, so only the oldest undrained entry may go
    drain_ok := false;
    found := false;
    for i : EntryCount do
      if i < sq_count & !found then
        if !sq[entry_index(i)].drained then
          found := true;
          if sq[entry_index(i)].committed then
            drain_ok := true;
            drain_entry := entry_index(i);
          endif;
        endif;
      endif;
    endfor;
    if drain_ok then
      if !(credit - used > 0
           & spine_count - (spine_count > 0 ? 1 : 0) + pushes + 1 <= NSPINE) then
        drain_ok := false;
      endif;
    endif;

    -- intake moves
    e0_moves := false;
    r1_moves := !r1_valid | r2_issues | !r2_valid;
    if e0_valid & r1_moves then
      e0_moves := true;
    endif;

    slots_after := bq_count - (do_commit ? 1 : 0) + (e0_moves ? 1 : 0);
    entries_after := sq_count - (free_entry ? 1 : 0)
                     + ((e0_moves & has_store(e0_ops)) ? 1 : 0);
    trace_ready := (!e0_valid | e0_moves) & slots_after < NSLOT
                   & entries_after < NSQ;

    -- E8 commit of the head bundle
    if do_commit then
      for p : Position do
        if slots[head].ops[p].kind != NONE then
          value := slots[head].resp[slots[head].ops[p].nib];
          if sel[p].valid then
            assert sq[sel[p].entry].gen = sel[p].gen "store-queue entry reused before its E8 read";
            value := sq[sel[p].entry].tag;
          endif;
          if RULE6 & p = 1 then
            if slots[head].ops[0].kind = STORE
               & slots[head].ops[0].nib = slots[head].ops[1].nib then
              value := arch[slots[head].ops[1].nib];
            endif;
          endif;
          assert value = arch[slots[head].ops[p].nib] "access missed the youngest older store";

          if slots[head].ops[p].kind = STORE then
            arch[slots[head].ops[p].nib] := (arch[slots[head].ops[p].nib] + 1) % 3;
            sq[slots[head].entry].tag := arch[slots[head].ops[p].nib];
            sq[slots[head].entry].committed := true;
          endif;
        endif;
      endfor;

      -- the record reaches the port at once when the queue is empty after this edge
      if TRACK_AGE & slots[head].fast & !slots[head].behind
         & vq_count = (viol_ready ? 1 : 0) then
        assert slots[head].age + 1 <= LAT_LIMIT "hit latency over the limit";
      endif;

      for e : Entry do
        if sq[e].busy then
          sq[e].wait[head] := false;
        endif;
      endfor;
      if miss_open then
        if miss_owner = head then
          miss_open := false;
          undefine miss_owner;
        endif;
      endif;
      undefine slots[head];
      bq_head := (bq_head + 1) % NSLOT;
      bq_count := bq_count - 1;
      vq_count := vq_count + 1;
    endif;

    if viol_ready then
      vq_count := vq_count - 1;
    endif;

    -- E7 head select for the bundle that is head after this edge
    next_head := bq_count;
    if next_head > 0 then
      sel_valid := true;
      sel_slot := bq_head;
      for p : Position do
        if slots[bq_head].ops[p].kind != NONE then
          sel[p] := select_source(bq_head, slots[bq_head].ops[p].nib);
        else
          sel[p].valid := false;
          undefine sel[p].entry;
          undefine sel[p].gen;
        endif;
      endfor;
    else
      sel_valid := false;
      undefine sel_slot;
      undefine sel;
    endif;

    -- E7 response into the bundle slot or the store queue
    if rsp_valid then
      if rsp.kind = LOOKUP then
        slots[rsp.slot].done := true;
        slots[rsp.slot].resp := rsp_tag;
        if TRACK_AGE then
          slots[rsp.slot].fast := slots[rsp.slot].age + 1 = 7;
        endif;
      else
        sq[rsp.entry].merged := true;
      endif;
    endif;
    rsp_valid := false;
    clear_request(rsp);
    undefine rsp_tag;

    -- bank E6 result, then the next E5 access
    credit := credit + credit_back;
    credit_back := 0;
    eligible := bank_count;
    if accessing then
      hit := replay | !miss;
      head_req := bank[0];

      -- bundles in flight behind a miss wait for it at E8 and are not hits
      if !hit & TRACK_AGE & head_req.kind = LOOKUP then
        miss_open := true;
        miss_owner := head_req.slot;
        for s : Slot do
          if !isundefined(slots[s].behind) then
            slots[s].behind := true;
          endif;
        endfor;
        if e0_valid then
          e0_behind := true;
        endif;
      endif;

      -- a miss in another bank leaves this bank running and answers on the fill
      if !hit & OTHER_BANK then
        held_valid := true;
        held_slot := head_req.slot;
        missed := ONE_MISS;
      endif;

      if hit | OTHER_BANK then
        if hit then
          rsp_valid := true;
          rsp := head_req;
        endif;
        if hit & head_req.kind = LOOKUP then
          rsp_tag := bank_tag;
        elsif hit then
          bank_tag[sq[head_req.entry].nib] := sq[head_req.entry].tag;
        endif;
        for i : 0..NBANK-1 do
          if i < NBANK-1 then
            bank[i] := bank[i+1];
          endif;
        endfor;
        clear_request(bank[NBANK-1]);
        bank_count := bank_count - 1;
        eligible := eligible - 1;
        credit_back := 1;
        replay := false;
      else
        miss_wait := true;
        replay := true;
        missed := ONE_MISS;
      endif;
    endif;
    accessing := !miss_wait & eligible >= 1;
    if fill & held_valid then
      slots[held_slot].done := true;
      slots[held_slot].resp := bank_tag;
      held_valid := false;
      undefine held_slot;
    elsif fill then
      miss_wait := false;
    endif;

    -- E4 spine queue into the bank
    if spine_count > 0 then
      assert bank_count < NBANK "bank entry without a credit";
      bank[bank_count] := spine[0];
      bank_count := bank_count + 1;
      for i : 0..NSPINE-1 do
        if i < NSPINE-1 then
          spine[i] := spine[i+1];
        endif;
      endfor;
      clear_request(spine[NSPINE-1]);
      spine_count := spine_count - 1;
    endif;

    -- E3 issue, lookups ahead of a drain of the same edge
    if r2_issues then
      spine[spine_count].kind := LOOKUP;
      spine[spine_count].slot := r2_slot;
      undefine spine[spine_count].entry;
      spine_count := spine_count + 1;
      slots[r2_slot].issued := true;
      credit := credit - 1;
    endif;
    if drain_ok then
      spine[spine_count].kind := DRAIN;
      undefine spine[spine_count].slot;
      spine[spine_count].entry := drain_entry;
      spine_count := spine_count + 1;
      sq[drain_entry].drained := true;
      credit := credit - 1;
      for s : Slot do
        sq[drain_entry].wait[s] := false;
      endfor;
      for i : SlotCount do
        if i < bq_count then
          if slots[slot_index(i)].issued
             & (SAME_CYCLE | !(r2_issues & slot_index(i) = r2_slot)) then
            sq[drain_entry].wait[slot_index(i)] := true;
          endif;
        endif;
      endfor;
    endif;

    -- store-queue release
    if free_entry then
      for s : Slot do
        if !isundefined(slots[s].older[sq_head]) then
          slots[s].older[sq_head] := false;
        endif;
      endfor;
      sq[sq_head].busy := false;
      undefine sq[sq_head].nib;
      undefine sq[sq_head].committed;
      undefine sq[sq_head].drained;
      undefine sq[sq_head].merged;
      undefine sq[sq_head].wait;
      sq_head := (sq_head + 1) % NSQ;
      sq_count := sq_count - 1;
    endif;

    -- ages
    if TRACK_AGE then
      for s : Slot do
        if !isundefined(slots[s].age) then
          if slots[s].age < MAXAGE then
            slots[s].age := slots[s].age + 1;
          endif;
        endif;
      endfor;
      if e0_valid & e0_age < MAXAGE then
        e0_age := e0_age + 1;
      endif;
    endif;

    -- E2, E1, E0 registers
    if r2_issues | !r2_valid then
      r2_valid := r1_valid;
      if r1_valid then
        r2_slot := r1_slot;
      else
        undefine r2_slot;
      endif;
    endif;

    if r1_moves then
      r1_valid := false;
      undefine r1_slot;
    endif;

    if e0_moves then
      assert bq_count < NSLOT "bundle slot taken without a free slot";
      new_slot := (bq_head + bq_count) % NSLOT;
      bq_count := bq_count + 1;
      slots[new_slot].ops := e0_ops;
      slots[new_slot].issued := false;
      slots[new_slot].done := false;
      undefine slots[new_slot].resp;
      if TRACK_AGE then
        slots[new_slot].age := e0_age;
      else
        undefine slots[new_slot].age;
      endif;
      if TRACK_AGE then
        slots[new_slot].fast := false;
        slots[new_slot].behind := e0_behind;
      else
        undefine slots[new_slot].fast;
        undefine slots[new_slot].behind;
      endif;
      for e : Entry do
        slots[new_slot].older[e] := sq[e].busy;
      endfor;
      undefine slots[new_slot].entry;
      if has_store(e0_ops) then
        assert sq_count < NSQ "store-queue entry taken without a free entry";
        new_entry := entry_index(sq_count);
        sq_count := sq_count + 1;
        slots[new_slot].entry := new_entry;
        sq[new_entry].busy := true;
        sq[new_entry].gen := !sq[new_entry].gen;
        undefine sq[new_entry].tag;
        sq[new_entry].committed := false;
        sq[new_entry].drained := false;
        sq[new_entry].merged := false;
        for s : Slot do
          sq[new_entry].wait[s] := false;
        endfor;
        for p : Position do
          if e0_ops[p].kind = STORE then
            sq[new_entry].nib := e0_ops[p].nib;
          endif;
        endfor;
      endif;
      r1_valid := true;
      r1_slot := new_slot;
      e0_valid := false;
      undefine e0_ops;
      undefine e0_age;
      undefine e0_behind;
    endif;

    if code != 0 & trace_ready then
      e0_valid := true;
      e0_ops := code_ops(code);
      e0_age := 0;
      e0_behind := miss_open;
      if !TRACK_AGE then
        undefine e0_age;
        undefine e0_behind;
      endif;
    endif;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "bank credits conserved"
  credit + credit_back + spine_count + bank_count = NBANK;
