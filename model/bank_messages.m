-- =============================================================================
-- bank_messages.m
-- Bank, AXI manager and L2 message model
-- =============================================================================
-- Not modelled: more than one bank, sets and nibble positions beyond the
-- constants below, paired nibbles, the tag walk after rst_n, credit pulse
-- timing, the pseudo-LRU order (the victim is any way) and the overlap of two
-- requests in E5 and E6 (one request is in the access stage at a time).
--
-- Tag values are abstracted: every copy of a nibble holds 1 when it is the
-- newest committed value and 0 when it is stale. A drain makes every other
-- copy of its nibble stale.

-- =============================================================================
-- Size and rule switches
-- =============================================================================

const
  NWAY          : 2;
  NLINE         : 3;
  NNIB          : 2;
  NREQ          : 1;

  RULE2         : true;
  RULE3         : true;
  RULE5         : true;
  FILL_ERR_INV  : true;
  DRAIN_ERR_END : true;
  SOFT_ERRORS   : true;

type
  Line      : scalarset(NLINE);
  Way       : 0..NWAY-1;
  Nib       : 0..NNIB-1;
  Val       : 0..1;
  Count     : 0..NREQ;
  Kind      : enum { LOOKUP, DRAIN };
  MissState : enum { M_IDLE, M_EVICT, M_FILL_REQ, M_FILL_WAIT };
  WrState   : enum { WR_IDLE, WR_GRANTED, WR_DATA, WR_SENT };
  RdState   : enum { RD_IDLE, RD_READY, RD_SENT, RD_DATA };

  Request : record
    kind : Kind;
    line : Line;
    nib  : Nib;
  end;

  WayEntry : record
    valid : boolean;
    dirty : boolean;
    line  : Line;
    data  : array [Nib] of Val;
  end;

  LineData : array [Nib] of Val;

var
  -- request FIFO and the access in E5..E6
  fifo       : array [0..NREQ-1] of Request;
  fifo_count : Count;
  access     : boolean;
  access_hit : boolean;
  access_way : Way;
  access_val : Val;
  access_old : boolean;

  -- array and write buffer
  ways       : array [Way] of WayEntry;
  wb_valid   : boolean;
  wb_line    : Line;
  wb_mask    : array [Nib] of boolean;
  wb_data    : LineData;
  wb_written : boolean;

  -- miss handler and victim buffer
  miss       : MissState;
  miss_line  : Line;
  miss_way   : Way;
  evict_req  : boolean;
  evict_busy : boolean;
  vb_line    : Line;
  vb_data    : LineData;
  fill_req   : boolean;

  -- AXI manager and L2
  grant      : boolean;
  wr         : WrState;
  wr_line    : Line;
  wr_data    : LineData;
  rd         : RdState;
  rd_line    : Line;
  rd_data    : LineData;
  rd_error   : boolean;
  mem        : array [Line] of LineData;
  bad        : array [Line] of boolean;

  -- false after a failed write-back until the next drain of the nibble
  known      : array [Line] of array [Nib] of boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function hit_way(l : Line) : Way;
begin
  for w : Way do
    if ways[w].valid & ways[w].line = l then
      return w;
    endif;
  endfor;
  error "hit_way called on a line that is not held";
end;

function held(l : Line) : boolean;
begin
  return exists w : Way do ways[w].valid & ways[w].line = l endexists;
end;

function victim_way(w : Way) : boolean;
begin
  return miss != M_IDLE & miss_way = w;
end;

-- value that a lookup would return after any fill it needs
function current(l : Line; n : Nib) : Val;
begin
  if wb_valid & wb_line = l & wb_mask[n] then
    return wb_data[n];
  endif;
  for w : Way do
    if ways[w].valid & ways[w].line = l & !victim_way(w) then
      return ways[w].data[n];
    endif;
  endfor;
  if evict_busy & wr = WR_IDLE & vb_line = l then
    return vb_data[n];
  endif;
  if evict_busy & wr = WR_GRANTED & vb_line = l then
    return vb_data[n];
  endif;
  if wr = WR_DATA & vb_line = l then
    return vb_data[n];
  endif;
  if wr = WR_SENT & wr_line = l then
    return wr_data[n];
  endif;
  return mem[l][n];
end;

procedure make_stale(l : Line; n : Nib);
begin
  mem[l][n] := 0;
  for w : Way do
    if ways[w].valid & ways[w].line = l then
      ways[w].data[n] := 0;
    endif;
  endfor;
  if wb_valid & wb_line = l then
    wb_data[n] := 0;
  endif;
  if evict_busy & vb_line = l then
    vb_data[n] := 0;
  endif;
  if wr = WR_SENT & wr_line = l then
    wr_data[n] := 0;
  endif;
  if rd = RD_DATA & rd_line = l then
    rd_data[n] := 0;
  endif;
end;

procedure pop_fifo();
begin
  for i : 0..NREQ-1 do
    if i < NREQ-1 then
      fifo[i] := fifo[i+1];
    endif;
  endfor;
  undefine fifo[NREQ-1];
  fifo_count := fifo_count - 1;
  access := false;
  undefine access_hit;
  undefine access_way;
  undefine access_val;
  undefine access_old;
end;

procedure clear_wb();
begin
  wb_valid := false;
  undefine wb_line;
  undefine wb_data;
  undefine wb_written;
  for n : Nib do
    wb_mask[n] := false;
  endfor;
end;

procedure end_miss();
begin
  miss := M_IDLE;
  undefine miss_line;
  undefine miss_way;
end;

-- =============================================================================
-- Start state
-- =============================================================================

ruleset b : Line; failing : boolean do
  startstate "L2 set-up"
  begin
    undefine fifo;
    fifo_count := 0;
    access := false;
    undefine access_hit;
    undefine access_way;
    undefine access_val;
    undefine access_old;

    for w : Way do
      ways[w].valid := false;
      ways[w].dirty := false;
      undefine ways[w].line;
      undefine ways[w].data;
    endfor;
    clear_wb();

    miss := M_IDLE;
    undefine miss_line;
    undefine miss_way;
    evict_req := false;
    evict_busy := false;
    undefine vb_line;
    undefine vb_data;
    fill_req := false;

    grant := false;
    wr := WR_IDLE;
    undefine wr_line;
    undefine wr_data;
    rd := RD_IDLE;
    undefine rd_line;
    undefine rd_data;
    undefine rd_error;

    for l : Line do
      bad[l] := failing & l = b;
      for n : Nib do
        mem[l][n] := 1;
        known[l][n] := true;
      endfor;
    endfor;
  end;
end;

-- =============================================================================
-- Requests from the top
-- =============================================================================

ruleset l : Line; n : Nib do
  rule "send lookup"
    fifo_count < NREQ
  ==>
  begin
    fifo[fifo_count].kind := LOOKUP;
    fifo[fifo_count].line := l;
    fifo[fifo_count].nib := n;
    fifo_count := fifo_count + 1;
  end;
end;

ruleset l : Line; n : Nib do
  rule "send drain"
    fifo_count < NREQ
  ==>
  begin
    fifo[fifo_count].kind := DRAIN;
    fifo[fifo_count].line := l;
    fifo[fifo_count].nib := n;
    fifo_count := fifo_count + 1;
  end;
end;

-- =============================================================================
-- Lookup pipeline
-- =============================================================================

rule "E5 array read"
  fifo_count > 0 & !access & miss = M_IDLE
==>
begin
  access := true;
  access_hit := held(fifo[0].line);
  access_old := false;
  if access_hit then
    access_way := hit_way(fifo[0].line);
    access_val := ways[access_way].data[fifo[0].nib];
  endif;
end;

rule "E6 hit"
  access & access_hit
==>
var
  req   : Request;
  value : Val;
begin
  req := fifo[0];

  if access_hit & req.kind = LOOKUP then
    value := access_val;
    if wb_valid & wb_line = req.line & wb_mask[req.nib] then
      value := wb_data[req.nib];
    endif;
    if known[req.line][req.nib] then
      assert value = 1 "lookup returned a stale nibble";
    endif;
    pop_fifo();

  elsif access_hit & req.kind = DRAIN then
    -- a drain for another line waits here until the buffer line is freed
    if !wb_valid | wb_line = req.line then
      if !wb_valid then
        wb_valid := true;
        wb_line := req.line;
        for n : Nib do
          wb_data[n] := 0;
        endfor;
      endif;
      make_stale(req.line, req.nib);
      wb_mask[req.nib] := true;
      wb_data[req.nib] := 1;
      wb_written := false;
      known[req.line][req.nib] := true;
      pop_fifo();
    endif;
  endif;
end;

-- =============================================================================
-- Write buffer
-- =============================================================================

rule "write buffer drain write"
  wb_valid & !wb_written
==>
var
  w : Way;
begin
  w := hit_way(wb_line);
  for n : Nib do
    if wb_mask[n] then
      ways[w].data[n] := wb_data[n];
    endif;
  endfor;
  ways[w].dirty := true;
  wb_written := true;
  if access & fifo[0].kind = LOOKUP then
    access_old := true;
  endif;
end;

rule "write buffer free"
  wb_valid & wb_written & (!RULE2 | !(access & access_old))
==>
begin
  clear_wb();
end;

-- =============================================================================
-- Miss handler
-- =============================================================================

ruleset w : Way do
  rule "E6 miss, choose victim"
    access & !access_hit & miss = M_IDLE
    & !(evict_busy & ways[w].valid
        & (ways[w].dirty | (wb_valid & wb_line = ways[w].line)))
  ==>
  var
    victim : LineData;
  begin
    miss := M_FILL_REQ;
    miss_line := fifo[0].line;
    miss_way := w;
    access := false;
    undefine access_hit;
    undefine access_way;
    undefine access_val;
    undefine access_old;

    if ways[w].valid then
      victim := ways[w].data;

      -- victim held in the write buffer takes its nibbles and is written back
      if wb_valid & wb_line = ways[w].line then
        if RULE3 then
          for n : Nib do
            if wb_mask[n] then
              victim[n] := wb_data[n];
            endif;
          endfor;
          ways[w].dirty := true;
          clear_wb();
        endif;
      endif;

      if ways[w].dirty then
        vb_line := ways[w].line;
        vb_data := victim;
        evict_req := true;
        evict_busy := true;
        if RULE5 then
          miss := M_EVICT;
        endif;
      endif;
    endif;

    if miss = M_FILL_REQ then
      fill_req := true;
    endif;
  end;
end;

rule "bank sees evict_grant"
  grant
==>
begin
  assert evict_req "evict_grant without a pending eviction";
  grant := false;
  evict_req := false;
  wr := WR_DATA;
end;

rule "manager samples eviction data"
  wr = WR_DATA
==>
begin
  wr_line := vb_line;
  wr_data := vb_data;
  wr := WR_SENT;
end;

ruleset e : boolean do
  rule "bank sees evict_done"
    wr = WR_SENT
  ==>
  begin
    assert evict_busy "evict_done without an eviction in flight";
    if e then
      for n : Nib do
        known[wr_line][n] := false;
      endfor;
    else
      mem[wr_line] := wr_data;
    endif;
    wr := WR_IDLE;
    undefine wr_line;
    undefine wr_data;
    evict_busy := false;
    undefine vb_line;
    undefine vb_data;
    if miss = M_EVICT then
      miss := M_FILL_REQ;
      fill_req := true;
    endif;
  end;
end;

rule "manager grants eviction"
  evict_req & !grant & wr = WR_IDLE
==>
begin
  grant := true;
  wr := WR_GRANTED;
end;

rule "manager takes fill request"
  fill_req & rd = RD_IDLE
==>
begin
  rd := RD_READY;
  rd_line := miss_line;
end;

rule "bank sees fill_req_ready"
  rd = RD_READY
==>
begin
  assert fill_req & miss = M_FILL_REQ "fill_req_ready without a fill request";
  fill_req := false;
  miss := M_FILL_WAIT;
  rd := RD_SENT;
end;

ruleset e : boolean do
  rule "L2 reads line"
    rd = RD_SENT & (!e | bad[rd_line] | SOFT_ERRORS) & (e | !bad[rd_line])
  ==>
  begin
    assert !(evict_busy & vb_line = rd_line) "fill read passed an unacknowledged write of its line";
    rd_error := e;
    if e then
      for n : Nib do
        rd_data[n] := 0;
      endfor;
    else
      rd_data := mem[rd_line];
    endif;
    rd := RD_DATA;
  end;
end;

rule "bank sees fill_valid"
  rd = RD_DATA
==>
begin
  assert miss = M_FILL_WAIT & miss_line = rd_line "fill_valid without a fill in flight";

  if !rd_error then
    ways[miss_way].valid := true;
    ways[miss_way].dirty := false;
    ways[miss_way].line := miss_line;
    ways[miss_way].data := rd_data;
    end_miss();

  else
    if FILL_ERR_INV then
      ways[miss_way].valid := false;
      ways[miss_way].dirty := false;
      undefine ways[miss_way].line;
      undefine ways[miss_way].data;
    endif;
    if fifo[0].kind = LOOKUP | DRAIN_ERR_END then
      pop_fifo();
    endif;
    end_miss();
  endif;

  rd := RD_IDLE;
  undefine rd_line;
  undefine rd_data;
  undefine rd_error;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "a line is valid in at most one way"
  forall a : Way do forall b : Way do
    (a != b & ways[a].valid & ways[b].valid) -> ways[a].line != ways[b].line
  endforall endforall;

invariant "a write-buffer line is held in the array"
  wb_valid -> held(wb_line);

invariant "newest nibble owned by buffer or array"
  forall l : Line do forall n : Nib do
    known[l][n] -> current(l, n) = 1
  endforall endforall;

invariant "a line that always fails is never allocated"
  forall w : Way do
    ways[w].valid -> !bad[ways[w].line]
  endforall;

liveness "every request is answered"
  fifo_count = 0;
