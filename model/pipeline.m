-- ----------------------------------------------------------------------------
-- pipeline.m    S1 and S2 scheduler pipeline, one rule per core edge
-- ----------------------------------------------------------------------------

-- Every rule is one core clock edge. All registers take their next value
-- from the values before the edge: the window clears the entry granted at the
-- last edge and loads at most one entry, S1 registers a candidate bit and a
-- rank bit for each entry of the window as it was, without the entry granted
-- at the last edge, and S2 registers grants from those bits, the masks, the
-- busy counters and the credit counters. In the group (input, output and
-- class) granted at the last edge the head is rank 1, in every other rank 0.
-- The rule parameters are the environment of that edge: the TLP kind loaded
-- into each window and the one credit unit, if any, that an output partner
-- returns. A loaded entry is younger than every entry present.
--
-- One credit counter of each output and class stands for the header and data
-- counters: a TLP needs one unit for its header and one for each data beat.
-- The partner's buffer is kept by the model alone and receives a TLP at its
-- grant, which is earlier than the fixed latency delivers it.
--
-- RATE = 1 is the throughput run: unlimited credits, a load on every edge
-- that the window has room, and a count of the edges on which output 0 sends
-- no beat. MUTANT selects a known-bad variant for the
-- failure runs, and 0 is the design.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  INPUTS     : 1;
  OUTPUTS    : 1;
  W          : 4;
  RANKS      : 2;
  CAP        : 3;
  KIND_MASK  : 15;
  KIND_MASK1 : 15;
  MACRO      : 1;
  RATE       : 0;
  MAX_IDLE   : 0;
  STALL      : 2;
  MUTANT     : 0;

-- TLP kinds, bit 4*o + 2*c + v of KIND_MASK (input 0) and KIND_MASK1 (input 1)
--   c = 0 posted request, v = 0 one beat, v = 1 two beats
--   c = 1 completion,     v = 0 header only, v = 1 one beat

-- Failure runs
--   1  S2 takes rank 0 in the group granted at the last edge too
--   2  S2 takes the oldest rank that passes every mask, credits included
--   3  the credit counter is debited one edge after the grant
--   4  the window clears a granted entry two edges after the grant
--   5  a completion candidate ignores an older posted entry
--   6  S1 keeps the entry granted at the last edge
-- RANKS = 1 leaves S2 no second rank, a failure run of the rate.

type
  in_t     : 0..INPUTS-1;
  out_t    : 0..OUTPUTS-1;
  class_t  : enum { P, CPL };
  size_t   : enum { HDR, ONE, TWO };
  entry_t  : 0..W-1;
  count_t  : 0..W;
  rank_t   : 0..1;
  kind_t   : 0..4*OUTPUTS;
  kind1_t  : 0..(INPUTS = 2 ? 4*OUTPUTS : 0);
  credit_t : 0..CAP;
  return_t : 0..2*OUTPUTS;

  entry_rec : record
    valid   : boolean;
    class   : class_t;
    out     : out_t;
    size    : size_t;
    first   : 0..1;
    age     : entry_t;
    granted : boolean;
  end;

  grant_rec : record
    valid : boolean;
    entry : entry_t;
  end;

  request_rec : record
    valid : boolean;
    class : class_t;
    entry : entry_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  win       : array[in_t] of array[entry_t] of entry_rec;
  parity    : array[in_t] of 0..1;
  cand      : array[in_t] of array[entry_t] of boolean;
  rank      : array[in_t] of array[entry_t] of rank_t;
  last      : array[in_t] of grant_rec;
  before    : array[in_t] of grant_rec;
  in_busy   : array[in_t] of 0..1;
  in_macro  : array[in_t] of 0..2;          -- 2 when no data beat was read last
  class_ptr : array[in_t] of class_t;
  out_busy  : array[out_t] of 0..1;
  diagonal  : 0..1;

  counter   : array[out_t] of array[class_t] of credit_t;
  returned  : array[out_t] of array[class_t] of 0..1;
  debit     : array[out_t] of array[class_t] of credit_t;
  held      : array[out_t] of array[class_t] of credit_t;

  started   : boolean;
  idle      : 0..MAX_IDLE+1;
  wait      : array[in_t] of 0..STALL+1;

-- ----------------------------------------------------------------------------
-- Kinds and needs
-- ----------------------------------------------------------------------------
function KindAllowed(i : in_t; k : kind_t) : boolean;
begin
  if k = 0 then
    return true;
  endif;
  if i = 0 then
    return (KIND_MASK >> (k - 1)) % 2 = 1;
  endif;
  return (KIND_MASK1 >> (k - 1)) % 2 = 1;
end;

function KindOut(k : kind_t) : out_t;
begin
  return (k - 1) / 4;
end;

function KindClass(k : kind_t) : class_t;
begin
  if ((k - 1) / 2) % 2 = 0 then
    return P;
  endif;
  return CPL;
end;

function KindSize(k : kind_t) : size_t;
begin
  if ((k - 1) / 2) % 2 = 0 then
    if (k - 1) % 2 = 0 then return ONE; endif;
    return TWO;
  endif;
  if (k - 1) % 2 = 0 then return HDR; endif;
  return ONE;
end;

function Need(s : size_t) : credit_t;
begin
  switch s
  case HDR: return 1;
  case ONE: return 2;
  else      return 3;
  endswitch;
end;

function Beats(s : size_t) : 1..2;
begin
  if s = TWO then return 2; endif;
  return 1;
end;

function Valid(i : in_t) : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if win[i][e].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

function LoadOk(i : in_t; k : kind_t) : boolean;
begin
  if !KindAllowed(i, k) then
    return false;
  endif;
  if k != 0 & Valid(i) = W then
    return false;
  endif;
  if RATE = 1 & k = 0 & Valid(i) < W then
    return false;
  endif;
  return true;
end;

-- at most one credit comes back on an edge, r - 1 = 2*o + c
function Returns(r : return_t; o : out_t; c : class_t) : 0..1;
begin
  if r = 2*o + (c = CPL ? 1 : 0) + 1 then
    return 1;
  endif;
  return 0;
end;

function ReturnOk(r : return_t) : boolean;
begin
  if RATE = 1 then
    return r = 0;
  endif;
  return forall o : out_t do forall c : class_t do
    Returns(r, o, c) = 0 | held[o][c] > 0
  end end;
end;

-- ----------------------------------------------------------------------------
-- S2 masks
-- ----------------------------------------------------------------------------
-- The group of input i granted at the last edge
function Behind(i : in_t; o : out_t; c : class_t) : boolean;
begin
  if MUTANT = 1 | !last[i].valid then
    return false;
  endif;
  return win[i][last[i].entry].out = o & win[i][last[i].entry].class = c;
end;

function Fits(i : in_t; o : out_t; c : class_t; e : entry_t) : boolean;
begin
  if RATE = 0 & counter[o][c] < Need(win[i][e].size) then
    return false;
  endif;
  if MACRO = 1 & in_macro[i] != 2 & win[i][e].size != HDR & win[i][e].first = in_macro[i] then
    return false;
  endif;
  return true;
end;

-- Only the head rank of a group may be granted, and the credit and macro
-- checks apply to it alone, so that a rank never passes an older one that
-- lacks credits or would share a macro read.
function Pick(i : in_t; o : out_t; c : class_t) : request_rec;
var
  q    : request_rec;
  head : rank_t;
begin
  q.valid := false;
  q.class := c;
  undefine q.entry;
  if Behind(i, o, c) then
    head := 1;
  else
    head := 0;
  endif;
  for r : rank_t do
    for e : entry_t do
      if !q.valid & cand[i][e] & rank[i][e] = r
         & win[i][e].out = o & win[i][e].class = c then
        if (MUTANT != 2 & r = head) | (MUTANT = 2 & r >= head & Fits(i, o, c, e)) then
          q.valid := true;
          q.entry := e;
        endif;
      endif;
    end;
  end;
  if q.valid then
    if !Fits(i, o, c, q.entry) | in_busy[i] != 0 | out_busy[o] != 0 then
      q.valid := false;
      undefine q.entry;
    endif;
  endif;
  return q;
end;

-- ----------------------------------------------------------------------------
-- Checks at each grant
-- ----------------------------------------------------------------------------
procedure CheckGrant(i : in_t; o : out_t; c : class_t; e : entry_t; clearing : grant_rec);
begin
  if !win[i][e].valid | (clearing.valid & clearing.entry = e) then
    error "grant of a cleared window entry";
  endif;
  if win[i][e].granted then
    error "window entry granted twice";
  endif;
  assert win[i][e].out = o & win[i][e].class = c "candidate does not match its entry";

  for f : entry_t do
    if f != e & win[i][f].valid then
      if !win[i][f].granted & win[i][f].age < win[i][e].age & win[i][f].out = o then
        if win[i][f].class = P then
          error "grant passed an older posted request";
        endif;
        if c = CPL then
          error "completions out of order";
        endif;
      endif;
    endif;
  end;

  if RATE = 0 & held[o][c] + Need(win[i][e].size) > CAP then
    error "output credit exceeded";
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  for i : in_t do
    for e : entry_t do
      undefine win[i][e];
      win[i][e].valid := false;
    end;
    parity[i] := 0;
    for e : entry_t do
      cand[i][e] := false;
      undefine rank[i][e];
    end;
    undefine last[i];
    last[i].valid := false;
    undefine before[i];
    before[i].valid := false;
    in_busy[i] := 0;
    in_macro[i] := 2;
    class_ptr[i] := P;
  end;
  for o : out_t do
    out_busy[o] := 0;
    for c : class_t do
      counter[o][c] := CAP;
      returned[o][c] := 0;
      debit[o][c] := 0;
      held[o][c] := 0;
    end;
  end;
  diagonal := 0;
  started := false;
  idle := 0;
  for i : in_t do
    wait[i] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core clock edge
-- ----------------------------------------------------------------------------
ruleset load0 : kind_t; load1 : kind1_t; back : return_t do
  rule "edge"
    LoadOk(0, load0)
    & (INPUTS = 1 | LoadOk(1, load1))
    & ReturnOk(back)
  ==>
  var
    req       : array[in_t] of array[out_t] of request_rec;
    gnt       : array[in_t] of boolean;
    gnt_out   : array[in_t] of out_t;
    gnt_class : array[in_t] of class_t;
    gnt_entry : array[in_t] of entry_t;
    gnt_size  : array[in_t] of size_t;
    row_free  : array[in_t] of boolean;
    col_free  : array[out_t] of boolean;
    col_size  : array[out_t] of size_t;
    col_used  : array[out_t] of boolean;
    next_cand : array[in_t] of array[entry_t] of boolean;
    next_rank : array[in_t] of array[entry_t] of rank_t;
    clearing  : grant_rec;
    live      : array[entry_t] of boolean;
    same      : 0..W;
    posted    : boolean;
    d         : 0..1;
    o         : 0..1;
    c         : class_t;
    e         : entry_t;
    a         : entry_t;
    free      : entry_t;
    found     : boolean;
    k         : kind_t;
    ret       : 0..1;
    any       : boolean;
    waiting   : array[in_t] of boolean;
    moving    : boolean;
  begin
    -- output 0 sends a beat in this cycle
    moving := out_busy[0] != 0;

    -- work waiting while every credit is back
    for i : in_t do
      waiting[i] := RATE = 0
        & (exists f : entry_t do win[i][f].valid & !win[i][f].granted end)
        & (forall p : out_t do forall q : class_t do counter[p][q] = CAP end end);
    end;

    -- S2 reads the entry registers of every candidate
    for i : in_t do
      for f : entry_t do
        if cand[i][f] & !win[i][f].valid then
          error "candidate on a cleared window entry";
        endif;
      end;
    end;

    -- S2 requests, one class for each input and output
    for i : in_t do
      gnt[i] := false;
      undefine gnt_out[i];
      undefine gnt_class[i];
      undefine gnt_entry[i];
      undefine gnt_size[i];
      row_free[i] := true;
      for p : out_t do
        req[i][p].valid := false;
        undefine req[i][p].class;
        undefine req[i][p].entry;
        for step := 0 to 1 do
          if !req[i][p].valid then
            if (step = 0) = (class_ptr[i] = P) then
              c := P;
            else
              c := CPL;
            endif;
            req[i][p] := Pick(i, p, c);
          endif;
        end;
      end;
    end;

    -- wavefront with rotating priority diagonal
    for p : out_t do
      col_free[p] := true;
      col_used[p] := false;
      undefine col_size[p];
    end;
    for step := 0 to 1 do
      d := (diagonal + step) % 2;
      for i : in_t do
        o := (i + d) % 2;
        if o < OUTPUTS then
          if req[i][o].valid & row_free[i] & col_free[o] then
            row_free[i] := false;
            col_free[o] := false;
            gnt[i] := true;
            gnt_out[i] := o;
            gnt_class[i] := req[i][o].class;
            gnt_entry[i] := req[i][o].entry;
            gnt_size[i] := win[i][req[i][o].entry].size;
          endif;
        endif;
      end;
    end;

    -- checks and the partners' buffers
    any := false;
    for i : in_t do
      if MUTANT = 4 then
        clearing := before[i];
      else
        clearing := last[i];
      endif;
      if gnt[i] then
        CheckGrant(i, gnt_out[i], gnt_class[i], gnt_entry[i], clearing);
        col_used[gnt_out[i]] := true;
        col_size[gnt_out[i]] := gnt_size[i];
        any := true;
      endif;
    end;

    -- credit counters, returns registered at this edge count from the next
    for p : out_t do
      for q : class_t do
        ret := Returns(back, p, q);
        counter[p][q] := counter[p][q] + returned[p][q];
        if MUTANT = 3 then
          counter[p][q] := counter[p][q] - debit[p][q];
          debit[p][q] := 0;
        endif;
        held[p][q] := held[p][q] - ret;
        returned[p][q] := ret;
      end;
    end;
    for i : in_t do
      if gnt[i] & RATE = 0 then
        held[gnt_out[i]][gnt_class[i]] := held[gnt_out[i]][gnt_class[i]] + Need(gnt_size[i]);
        if MUTANT = 3 then
          debit[gnt_out[i]][gnt_class[i]] := Need(gnt_size[i]);
        else
          counter[gnt_out[i]][gnt_class[i]] := counter[gnt_out[i]][gnt_class[i]] - Need(gnt_size[i]);
        endif;
      endif;
    end;

    -- busy outputs
    for p : out_t do
      if col_used[p] then
        out_busy[p] := Beats(col_size[p]) - 1;
      elsif out_busy[p] > 0 then
        out_busy[p] := out_busy[p] - 1;
      endif;
    end;

    for i : in_t do
      if MUTANT = 4 then
        clearing := before[i];
      else
        clearing := last[i];
      endif;

      -- S1 from the window before this edge, without the last edge's grant
      for f : entry_t do
        live[f] := win[i][f].valid
          & !(MUTANT != 6 & last[i].valid & last[i].entry = f);
      end;
      for f : entry_t do
        next_cand[i][f] := false;
        undefine next_rank[i][f];
        if live[f] then
          same := 0;
          posted := false;
          for g : entry_t do
            if g != f & live[g] & win[i][g].age < win[i][f].age & win[i][g].out = win[i][f].out then
              if win[i][g].class = win[i][f].class then
                same := same + 1;
              endif;
              if win[i][g].class = P & !(MUTANT = 5 & win[i][f].class = CPL) then
                posted := true;
              endif;
            endif;
          end;
          if same < RANKS & (win[i][f].class = P | !posted) then
            next_cand[i][f] := true;
            next_rank[i][f] := same;
          endif;
        endif;
      end;

      -- busy input and macro of its last beat
      if gnt[i] then
        in_busy[i] := Beats(gnt_size[i]) - 1;
        if gnt_size[i] = HDR | MACRO = 0 then
          in_macro[i] := 2;
        else
          in_macro[i] := (win[i][gnt_entry[i]].first + Beats(gnt_size[i]) - 1) % 2;
        endif;
        if gnt_class[i] = P then
          class_ptr[i] := CPL;
        else
          class_ptr[i] := P;
        endif;
        win[i][gnt_entry[i]].granted := true;
      elsif in_busy[i] > 0 then
        in_busy[i] := 0;
      else
        in_macro[i] := 2;
      endif;

      -- window load into the lowest entry free before this edge
      found := false;
      for f : entry_t do
        if !found & !win[i][f].valid then
          free := f;
          found := true;
        endif;
      end;

      -- window clearing one edge after the grant
      if clearing.valid then
        e := clearing.entry;
        assert win[i][e].valid & win[i][e].granted "window clears an entry not granted";
        a := win[i][e].age;
        undefine win[i][e];
        win[i][e].valid := false;
        for f : entry_t do
          if win[i][f].valid then
            if win[i][f].age > a then
              win[i][f].age := win[i][f].age - 1;
            endif;
          endif;
        end;
      endif;

      -- the loaded entry is younger than every entry present
      if i = 0 then
        k := load0;
      else
        k := load1;
      endif;
      if k != 0 then
        win[i][free].valid := true;
        win[i][free].class := KindClass(k);
        win[i][free].out := KindOut(k);
        win[i][free].size := KindSize(k);
        win[i][free].granted := false;
        win[i][free].age := Valid(i) - 1;
        if MACRO = 1 then
          win[i][free].first := parity[i];
          if KindSize(k) != HDR then
            parity[i] := (parity[i] + Beats(KindSize(k))) % 2;
          endif;
        else
          win[i][free].first := 0;
        endif;
      endif;

      -- grant history
      before[i] := last[i];
      if MUTANT != 4 then
        undefine before[i].entry;
      endif;
      undefine last[i];
      last[i].valid := gnt[i];
      if gnt[i] then
        last[i].entry := gnt_entry[i];
      endif;
      if !before[i].valid then
        undefine before[i].entry;
      endif;
    end;
    cand := next_cand;
    rank := next_rank;

    if INPUTS * OUTPUTS > 1 then
      diagonal := (diagonal + 1) % 2;
    endif;

    -- stall count
    for i : in_t do
      if waiting[i] & !gnt[i] then
        if wait[i] <= STALL then
          wait[i] := wait[i] + 1;
        endif;
      else
        wait[i] := 0;
      endif;
    end;

    -- throughput count
    if RATE = 1 then
      if any then
        started := true;
        idle := 0;
      elsif moving then
        idle := 0;
      elsif started then
        if idle <= MAX_IDLE then
          idle := idle + 1;
        endif;
      endif;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "credit counters match the partners"
  MUTANT = 3 | RATE = 1
  | forall o : out_t do forall c : class_t do
      counter[o][c] + returned[o][c] + held[o][c] = CAP
    end end;

invariant "one beat a cycle"
  idle <= MAX_IDLE;

-- A deadlock shows as work that waits with every credit back, because the
-- partners can always return every credit.
invariant "grant within a bounded wait"
  forall i : in_t do wait[i] <= STALL end;

cover "grants on consecutive edges"
  RATE = 1 | MUTANT != 0 | exists i : in_t do before[i].valid & last[i].valid end;

cover "window full"
  RATE = 1 | exists i : in_t do Valid(i) = W end;
