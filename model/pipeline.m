-- ----------------------------------------------------------------------------
-- pipeline.m    S1 and S2 scheduler pipeline, one rule per core edge
-- ----------------------------------------------------------------------------

-- Every rule is one core clock edge. All registers take their next value
-- from the values before the edge: the window clears the entry granted at the
-- last edge and loads at most one entry, S1 registers the candidates of the
-- window as it was, and S2 registers grants from the S1 candidates, the masks,
-- the busy counters and the credit counters. The rule parameters are the
-- environment of that edge: the TLP kind loaded into each window and the
-- one credit unit, if any, that an output partner returns.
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
  RANKS      : 3;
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
--   1  S2 masks only the grant of the last edge
--   2  S2 takes the oldest rank that passes every mask, credits included
--   3  the credit counter is debited one edge after the grant
--   4  the window clears a granted entry two edges after the grant
--   5  a completion candidate ignores an older posted entry

type
  in_t     : 0..INPUTS-1;
  out_t    : 0..OUTPUTS-1;
  class_t  : enum { P, CPL };
  size_t   : enum { HDR, ONE, TWO };
  entry_t  : 0..W-1;
  count_t  : 0..W;
  rank_t   : 0..RANKS-1;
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

  cand_rec : record
    valid : boolean;
    entry : entry_t;
    size  : size_t;
    first : 0..1;
    stale : boolean;
  end;

  grant_rec : record
    valid : boolean;
    entry : entry_t;
  end;

  request_rec : record
    valid : boolean;
    class : class_t;
    rank  : rank_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  win       : array[in_t] of array[entry_t] of entry_rec;
  parity    : array[in_t] of 0..1;
  cand      : array[in_t] of array[out_t] of array[class_t] of array[rank_t] of cand_rec;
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
function Recent(i : in_t; e : entry_t) : boolean;
begin
  if last[i].valid & last[i].entry = e then
    return true;
  endif;
  return MUTANT != 1 & before[i].valid & before[i].entry = e;
end;

function Fits(i : in_t; o : out_t; c : class_t; x : cand_rec) : boolean;
begin
  if RATE = 0 & counter[o][c] < Need(x.size) then
    return false;
  endif;
  if MACRO = 1 & in_macro[i] != 2 & x.size != HDR & x.first = in_macro[i] then
    return false;
  endif;
  return true;
end;

-- The oldest rank that was not granted on the last two edges is the only one
-- that may be granted, so that a rank never passes an older one that lacks
-- credits or would share a macro read.
function Pick(i : in_t; o : out_t; c : class_t) : request_rec;
var q : request_rec;
begin
  q.valid := false;
  q.class := c;
  q.rank := 0;
  for r : rank_t do
    if !q.valid & cand[i][o][c][r].valid & !Recent(i, cand[i][o][c][r].entry) then
      if MUTANT != 2 | Fits(i, o, c, cand[i][o][c][r]) then
        q.valid := true;
        q.rank := r;
      endif;
    endif;
  end;
  if q.valid & !Fits(i, o, c, cand[i][o][c][q.rank]) then
    q.valid := false;
  endif;
  if in_busy[i] != 0 | out_busy[o] != 0 then
    q.valid := false;
  endif;
  return q;
end;

-- ----------------------------------------------------------------------------
-- Checks at each grant
-- ----------------------------------------------------------------------------
procedure CheckGrant(i : in_t; o : out_t; c : class_t; x : cand_rec);
var e : entry_t;
begin
  e := x.entry;
  if x.stale | !win[i][e].valid then
    error "grant of a cleared window entry";
  endif;
  if win[i][e].granted then
    error "window entry granted twice";
  endif;
  assert win[i][e].out = o & win[i][e].class = c & win[i][e].size = x.size
    "candidate does not match its entry";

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

  if RATE = 0 & held[o][c] + Need(x.size) > CAP then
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
    for o : out_t do
      for c : class_t do
        for r : rank_t do
          undefine cand[i][o][c][r];
          cand[i][o][c][r].valid := false;
        end;
      end;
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
    gnt_cand  : array[in_t] of cand_rec;
    row_free  : array[in_t] of boolean;
    col_free  : array[out_t] of boolean;
    col_size  : array[out_t] of size_t;
    col_used  : array[out_t] of boolean;
    next_cand : array[in_t] of array[out_t] of array[class_t] of array[rank_t] of cand_rec;
    clearing     : grant_rec;
    n         : 0..RANKS;
    blocked   : boolean;
    d         : 0..1;
    o         : 0..1;
    c         : class_t;
    e         : entry_t;
    a         : entry_t;
    free      : entry_t;
    found     : boolean;
    k         : kind_t;
    x         : cand_rec;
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

    -- S2 requests, one class for each input and output
    for i : in_t do
      gnt[i] := false;
      row_free[i] := true;
      for p : out_t do
        req[i][p].valid := false;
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
            gnt_cand[i] := cand[i][o][req[i][o].class][req[i][o].rank];
          endif;
        endif;
      end;
    end;

    -- checks and the partners' buffers
    any := false;
    for i : in_t do
      if gnt[i] then
        CheckGrant(i, gnt_out[i], gnt_class[i], gnt_cand[i]);
        col_used[gnt_out[i]] := true;
        col_size[gnt_out[i]] := gnt_cand[i].size;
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
        held[gnt_out[i]][gnt_class[i]] := held[gnt_out[i]][gnt_class[i]] + Need(gnt_cand[i].size);
        if MUTANT = 3 then
          debit[gnt_out[i]][gnt_class[i]] := Need(gnt_cand[i].size);
        else
          counter[gnt_out[i]][gnt_class[i]] := counter[gnt_out[i]][gnt_class[i]] - Need(gnt_cand[i].size);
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
      -- S1 from the window before this edge
      if MUTANT = 4 then
        clearing := before[i];
      else
        clearing := last[i];
      endif;
      for p : out_t do
        for q : class_t do
          n := 0;
          blocked := false;
          for r : rank_t do
            undefine next_cand[i][p][q][r];
            next_cand[i][p][q][r].valid := false;
          end;
          for age := 0 to W-1 do
            for f : entry_t do
              if win[i][f].valid then
                if win[i][f].age = age & win[i][f].out = p then
                  if win[i][f].class = P & !(MUTANT = 5 & q = CPL) then
                    if q = CPL then
                      blocked := true;
                    endif;
                  endif;
                  if win[i][f].class = q & !blocked & n < RANKS then
                    next_cand[i][p][q][n].valid := true;
                    next_cand[i][p][q][n].entry := f;
                    next_cand[i][p][q][n].size := win[i][f].size;
                    next_cand[i][p][q][n].first := win[i][f].first;
                    next_cand[i][p][q][n].stale := clearing.valid & clearing.entry = f;
                    n := n + 1;
                  endif;
                endif;
              endif;
            end;
          end;
        end;
      end;

      -- busy input and macro of its last beat
      if gnt[i] then
        in_busy[i] := Beats(gnt_cand[i].size) - 1;
        if gnt_cand[i].size = HDR | MACRO = 0 then
          in_macro[i] := 2;
        else
          in_macro[i] := (gnt_cand[i].first + Beats(gnt_cand[i].size) - 1) % 2;
        endif;
        if gnt_class[i] = P then
          class_ptr[i] := CPL;
        else
          class_ptr[i] := P;
        endif;
        win[i][gnt_cand[i].entry].granted := true;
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
      undefine last[i];
      last[i].valid := gnt[i];
      if gnt[i] then
        last[i].entry := gnt_cand[i].entry;
      endif;
      if !before[i].valid then
        undefine before[i];
        before[i].valid := false;
      endif;
    end;
    cand := next_cand;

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
