-- ----------------------------------------------------------------------------
-- messages.m    Credits, slots and ordering window of one input
-- ----------------------------------------------------------------------------

-- The occupied slots of the input are kept as records in arrival order, which
-- is also the order of every class queue. A window entry is a loaded record,
-- and its age is its load order. Slot numbers are left out because every free
-- slot is alike, so a slot is overwritten exactly when a TLP starts while no
-- slot is free.
--
-- Output 0 is the input's own port, which carries only tile completions, and
-- output 1 carries the forwarded traffic. A TLP sent to output 0 is one that
-- the parser ends: a posted request or a completion is dropped, and a
-- non-posted request becomes a tile completion. Bit 0 of HOLD makes the
-- partner of output 1 keep every non-posted credit after its first, and bit 1
-- makes the partner of output 0 keep every completion credit after its first.
-- RESTART = 1 lets the input's ready fall at any time. MUTANT selects a
-- known-bad variant for the failure runs, and 0 is the design.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  SLOTS    : 4;
  MINIMUM  : 1;
  TARGET   : 1;
  W        : 4;
  NP_CAP   : 1;
  TCPL_CAP : 1;
  OUTPUTS  : 2;
  HOLD     : 0;
  RESTART  : 1;
  MUTANT   : 0;

-- Failure runs
--   1  restart advertises slots that are still occupied
--   2  ready waits until every class holds its full credit target
--   3  no window cap for non-posted entries
--   4  no window cap for tile completions
--   5  a completion may pass an older posted request
--   6  a TLP cut by the restart keeps its slot
--   7  no class minimum in the credit rule
--   8  a TLP cut by the restart is queued

type
  out_t     : 0..OUTPUTS-1;
  queue_t   : enum { P, NP, CPL, TCPL };
  credit_t  : enum { CR_P, CR_NP, CR_CPL };
  session_t : enum { UP, DOWN, RESTARTED };
  count_t   : 0..SLOTS;
  index_t   : 0..SLOTS-1;
  entry_t   : 0..W;
  age_t     : 0..W-1;

  tlp_rec : record
    queue  : queue_t;
    out    : out_t;
    data   : boolean;
    loaded : boolean;
    age    : age_t;
    old    : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  tlp        : array[index_t] of tlp_rec;
  held       : count_t;
  loaded     : entry_t;
  filling    : boolean;
  fill       : tlp_rec;
  leaked     : array[credit_t] of count_t;

  advertised : array[credit_t] of 0..TARGET;
  known      : array[credit_t] of 0..TARGET;
  sending    : boolean;
  ready      : boolean;
  session    : session_t;

  credit     : array[out_t] of array[credit_t] of boolean;
  hold_np    : boolean;
  hold_tc    : boolean;

-- ----------------------------------------------------------------------------
-- Slot counts
-- ----------------------------------------------------------------------------
function CreditOf(q : queue_t) : credit_t;
begin
  switch q
  case P:    return CR_P;
  case CPL:  return CR_CPL;
  else       return CR_NP;
  endswitch;
end;

-- tile completions take completion credits of the output
function CreditFor(q : queue_t) : credit_t;
begin
  switch q
  case P:    return CR_P;
  case NP:   return CR_NP;
  else       return CR_CPL;
  endswitch;
end;

function Occupied(c : credit_t) : count_t;
var n : count_t;
begin
  n := leaked[c];
  for k : index_t do
    if k < held then
      if CreditOf(tlp[k].queue) = c then
        n := n + 1;
      endif;
    endif;
  end;
  if filling then
    if CreditOf(fill.queue) = c then
      n := n + 1;
    endif;
  endif;
  return n;
end;

function Unused() : count_t;
var n : count_t;
begin
  n := SLOTS - held;
  if filling then
    n := n - 1;
  endif;
  for c : credit_t do
    n := n - leaked[c];
  end;
  return n;
end;

-- the allocator's own count of free slots
function FreeSlots() : count_t;
var n : count_t;
begin
  n := Unused();
  if MUTANT = 1 then
    for k : index_t do
      if k < held then
        if tlp[k].old then
          n := n + 1;
        endif;
      endif;
    end;
  endif;
  return n;
end;

function Promised() : 0..3*TARGET;
var n : 0..3*TARGET;
begin
  n := 0;
  for c : credit_t do
    n := n + advertised[c];
  end;
  return n;
end;

function InWindow(q : queue_t) : entry_t;
var n : entry_t;
begin
  n := 0;
  for k : index_t do
    if k < held then
      if tlp[k].loaded & tlp[k].queue = q then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

procedure Append(r : tlp_rec);
begin
  tlp[held] := r;
  tlp[held].loaded := false;
  undefine tlp[held].age;
  held := held + 1;
end;

procedure Remove(k : index_t);
var a : age_t;
begin
  if tlp[k].loaded then
    a := tlp[k].age;
    for j : index_t do
      if j < held then
        if tlp[j].loaded & tlp[j].age > a then
          tlp[j].age := tlp[j].age - 1;
        endif;
      endif;
    end;
    loaded := loaded - 1;
  endif;
  for j : index_t do
    if j >= k & j + 1 < held then
      tlp[j] := tlp[j + 1];
    endif;
  end;
  held := held - 1;
  undefine tlp[held];
end;

procedure Complete();
begin
  fill.data := true;
  if fill.out != 0 | fill.queue = TCPL then
    Append(fill);
  endif;
  filling := false;
  undefine fill;
end;

-- ----------------------------------------------------------------------------
-- Credit rule of the slot allocator
-- ----------------------------------------------------------------------------
function CanAdvertise(c : credit_t) : boolean;
var
  free    : count_t;
  promise : 0..3*TARGET;
  need    : 0..3*MINIMUM;
begin
  if advertised[c] >= TARGET then
    return false;
  endif;

  free := FreeSlots();
  promise := Promised();
  if free <= promise then
    return false;
  endif;

  need := 0;
  if MUTANT != 7 then
    for d : credit_t do
      if d != c & Occupied(d) + advertised[d] < MINIMUM then
        need := need + MINIMUM - Occupied(d) - advertised[d];
      endif;
    end;
  endif;
  return free - promise - 1 >= need;
end;

function AdvertiseDone() : boolean;
begin
  if MUTANT = 2 then
    return forall c : credit_t do advertised[c] = TARGET end;
  endif;
  return forall c : credit_t do !CanAdvertise(c) end;
end;

-- ----------------------------------------------------------------------------
-- Window rules
-- ----------------------------------------------------------------------------
function Loadable(q : queue_t) : boolean;
begin
  switch q
  case NP:
    return MUTANT = 3 | InWindow(NP) < NP_CAP;
  case TCPL:
    return MUTANT = 4 | InWindow(TCPL) < TCPL_CAP;
  else
    return true;
  endswitch;
end;

-- oldest entry of its output and queue, and no older posted entry to its output
function Candidate(k : index_t) : boolean;
begin
  for j : index_t do
    if j < held then
      if tlp[j].loaded & tlp[j].age < tlp[k].age & tlp[j].out = tlp[k].out then
        if tlp[j].queue = tlp[k].queue then
          return false;
        endif;
        if tlp[j].queue = P & !(MUTANT = 5 & tlp[k].queue = CPL) then
          return false;
        endif;
      endif;
    endif;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Properties checked at each delivery
-- ----------------------------------------------------------------------------
procedure CheckDelivery(k : index_t);
begin
  assert tlp[k].data "header and data of a slot from different TLPs";
  for j : index_t do
    if j < k & tlp[j].out = tlp[k].out then
      if tlp[j].queue = P then
        if tlp[k].queue = P then
          error "posted requests out of order";
        else
          error "request or completion passed an older posted request";
        endif;
      endif;
      if tlp[j].queue = tlp[k].queue & tlp[k].queue != NP then
        error "completions out of order";
      endif;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  undefine tlp;
  held := 0;
  loaded := 0;
  filling := false;
  undefine fill;

  for c : credit_t do
    leaked[c] := 0;
    advertised[c] := 0;
    known[c] := 0;
  end;
  sending := false;
  ready := false;
  session := RESTARTED;

  for o : out_t do
    for c : credit_t do
      credit[o][c] := true;
    end;
  end;
  hold_np := HOLD % 2 = 1;
  hold_tc := HOLD / 2 = 1;
end;

-- ----------------------------------------------------------------------------
-- Link partner sends
-- ----------------------------------------------------------------------------
-- Output 0 stands for a TLP that the parser ends.
ruleset q : queue_t; o : out_t do
  rule "partner sends header"
    q != TCPL & ready & !sending & known[CreditOf(q)] > 0
  ==>
  var
    c : credit_t;
  begin
    c := CreditOf(q);
    known[c] := known[c] - 1;
    if session != UP then
      error "TLP while not ready";
    endif;
    if filling then
      error "TLP start inside a TLP";
    endif;
    if advertised[c] = 0 then
      error "input credit exceeded";
    endif;
    advertised[c] := advertised[c] - 1;
    if Unused() = 0 then
      error "slot overwritten";
    endif;

    filling := true;
    fill.queue := q;
    fill.out := o;
    fill.data := false;
    fill.old := false;

    if q = NP then
      if o = 0 then
        fill.queue := TCPL;
      endif;
      Complete();
    elsif RESTART = 0 then
      Complete();
    else
      sending := true;
    endif;
  end;
end;

rule "partner sends payload"
  sending
==>
begin
  sending := false;
  if !filling then
    error "payload without a header";
  endif;
  Complete();
end;

-- ----------------------------------------------------------------------------
-- Credit advertisement and flow control restart
-- ----------------------------------------------------------------------------
ruleset c : credit_t do
  rule "advertise credit"
    session != DOWN & CanAdvertise(c)
  ==>
  begin
    advertised[c] := advertised[c] + 1;
    if RESTART = 0 then
      known[c] := advertised[c];
    endif;
  end;

  -- Before the restart an update can still carry an old limit.
  rule "credit update"
    known[c] != advertised[c]
  ==>
  begin
    if session = DOWN then
      known[c] := TARGET;
    else
      known[c] := advertised[c];
    endif;
  end;
end;

rule "ready falls"
  RESTART = 1 & session != DOWN
==>
begin
  ready := false;
  session := DOWN;
  sending := false;
  for c : credit_t do
    known[c] := 0;
  end;
end;

rule "receive restart"
  session = DOWN
==>
begin
  for c : credit_t do
    advertised[c] := 0;
  end;
  if filling then
    if MUTANT = 6 then
      leaked[CreditOf(fill.queue)] := leaked[CreditOf(fill.queue)] + 1;
    elsif MUTANT = 8 & (fill.out != 0 | fill.queue = TCPL) then
      Append(fill);
    endif;
    filling := false;
    undefine fill;
  endif;
  if MUTANT = 1 then
    for k : index_t do
      if k < held then
        tlp[k].old := true;
      endif;
    end;
  endif;
  session := RESTARTED;
end;

rule "ready rises"
  session = RESTARTED & AdvertiseDone()
  & forall c : credit_t do known[c] = advertised[c] end
==>
begin
  ready := true;
  session := UP;
end;

-- ----------------------------------------------------------------------------
-- Window load and grant
-- ----------------------------------------------------------------------------
rule "window loads oldest head"
  loaded < W
  & exists k : index_t do
      k < held & !tlp[k].loaded & Loadable(tlp[k].queue)
    end
==>
var
  done : boolean;
begin
  done := false;
  for k : index_t do
    if !done & k < held then
      if !tlp[k].loaded & Loadable(tlp[k].queue) then
        tlp[k].loaded := true;
        tlp[k].age := loaded;
        loaded := loaded + 1;
        done := true;
      endif;
    endif;
  end;
end;

ruleset k : index_t do
  rule "grant"
    k < held & tlp[k].loaded & Candidate(k)
    & credit[tlp[k].out][CreditFor(tlp[k].queue)]
  ==>
  begin
    CheckDelivery(k);
    credit[tlp[k].out][CreditFor(tlp[k].queue)] := false;
    Remove(k);
  end;
end;

-- ----------------------------------------------------------------------------
-- Output partners
-- ----------------------------------------------------------------------------
ruleset o : out_t; c : credit_t do
  rule "output credit return"
    !credit[o][c]
    & !(o = 1 & c = CR_NP & hold_np)
    & !(o = 0 & c = CR_CPL & hold_tc)
  ==>
  begin
    credit[o][c] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "partner credits within advertised"
  session != UP | forall c : credit_t do known[c] <= advertised[c] end;

invariant "promised credits within free slots"
  MUTANT = 1 | Promised() <= FreeSlots();

invariant "window caps"
  MUTANT = 3 | MUTANT = 4 | (InWindow(NP) <= NP_CAP & InWindow(TCPL) <= TCPL_CAP);

-- From every state, some order of events empties the tile.
liveness "tile drains"
  HOLD != 0
  | (held = 0 & !filling & ready
     & forall c : credit_t do known[c] = TARGET end);

-- With credits withheld for ever, everything else still drains.
liveness "posted and completions pass withheld credits"
  HOLD = 0
  | (ready & known[CR_P] > 0 & known[CR_CPL] > 0
     & forall k : index_t do
         k >= held
         | (tlp[k].queue = NP & hold_np)
         | (tlp[k].queue = TCPL & hold_tc)
       end);

cover "restart with occupied slots"
  RESTART = 0 | (session = RESTARTED & held > 0);

cover "held-back request older than a loaded posted request"
  MUTANT = 3
  | exists j : index_t do
      exists k : index_t do
        j < k & k < held
        & !tlp[j].loaded & tlp[j].queue = NP
        & tlp[k].loaded & tlp[k].queue = P
      end
    end;

cover "window full"
  loaded = W | W > SLOTS;
