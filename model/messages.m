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
--
-- The window chooses between queue heads by arrival numbers modulo
-- 2*SLOTS, as the RTL does modulo 256 with 128 slots. An NP or TCPL TLP that
-- has seen SLOTS - 1 later arrivals is old: the classes of the last SLOTS - 1
-- arrivals and a count per class find it, and an old head carries the next
-- number less SLOTS. Two old heads go NP first. The window loads whenever it
-- can, before the next TLP arrives, as the RTL loads on every edge. With
-- KEYS = 0 the window loads the oldest head by arrival order, without
-- numbers, which keeps the restart runs small.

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
  KEYS     : 0;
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
--   9  queue heads compared by their arrival numbers alone

type
  out_t     : 0..OUTPUTS-1;
  queue_t   : enum { P, NP, CPL, TCPL };
  credit_t  : enum { CR_P, CR_NP, CR_CPL };
  session_t : enum { UP, DOWN, RESTARTED };
  count_t   : 0..SLOTS;
  index_t   : 0..SLOTS-1;
  entry_t   : 0..W;
  age_t     : 0..W-1;
  num_t     : 0..2*SLOTS-1;
  recent_t  : 0..SLOTS-2;
  old_t     : -(SLOTS-1)..SLOTS-1;
  kind_t    : enum { OTHER, HELD_NP, HELD_TCPL };

  tlp_rec : record
    queue  : queue_t;
    out    : out_t;
    data   : boolean;
    loaded : boolean;
    age    : age_t;
    old    : boolean;
    num    : num_t;
    later  : 0..SLOTS;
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

  next_num   : num_t;
  recent     : array[recent_t] of kind_t;
  np_old     : old_t;
  tcpl_old   : old_t;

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
var crossing : kind_t;
begin
  if KEYS = 0 then
    tlp[held] := r;
    tlp[held].loaded := false;
    undefine tlp[held].age;
    undefine tlp[held].num;
    undefine tlp[held].later;
    held := held + 1;
    return;
  endif;

  -- the arrival SLOTS - 1 before this one turns old
  crossing := recent[SLOTS-2];
  if crossing = HELD_NP then
    np_old := np_old + 1;
  elsif crossing = HELD_TCPL then
    tcpl_old := tcpl_old + 1;
  endif;
  for k := SLOTS-2 to 1 by -1 do
    recent[k] := recent[k-1];
  end;
  switch r.queue
  case NP:   recent[0] := HELD_NP;
  case TCPL: recent[0] := HELD_TCPL;
  else       recent[0] := OTHER;
  endswitch;

  for k : index_t do
    if k < held then
      if tlp[k].later < SLOTS then
        tlp[k].later := tlp[k].later + 1;
      endif;
    endif;
  end;

  tlp[held] := r;
  tlp[held].loaded := false;
  undefine tlp[held].age;
  tlp[held].num := next_num;
  tlp[held].later := 0;
  next_num := (next_num + 1) % (2*SLOTS);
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

-- first queued TLP of a queue, or held when there is none
function Head(q : queue_t) : count_t;
begin
  for k : index_t do
    if k < held then
      if !tlp[k].loaded & tlp[k].queue = q then
        return k;
      endif;
    endif;
  end;
  return held;
end;

function Eligible(q : queue_t) : boolean;
begin
  return Head(q) < held & Loadable(q);
end;

function Key(q : queue_t) : num_t;
begin
  if MUTANT != 9 & ((q = NP & np_old > 0) | (q = TCPL & tcpl_old > 0)) then
    return (next_num + SLOTS) % (2*SLOTS);
  endif;
  return tlp[Head(q)].num;
end;

-- r's head is younger than q's, modulo 2*SLOTS
function Younger(q : queue_t; r : queue_t) : boolean;
begin
  if MUTANT != 9 & q = NP & r = TCPL & Key(q) = Key(r) then
    return true;
  endif;
  return (Key(q) + 2*SLOTS - Key(r)) % (2*SLOTS) >= SLOTS;
end;

function Picked(q : queue_t) : boolean;
begin
  return Eligible(q)
    & forall r : queue_t do r = q | !Eligible(r) | Younger(q, r) end;
end;

function LoadPossible() : boolean;
begin
  return loaded < W & exists q : queue_t do Eligible(q) end;
end;

-- with the numbers, the window loads before the next TLP arrives
function ArrivalOk() : boolean;
begin
  return KEYS = 0 | !LoadPossible();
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

  next_num := 0;
  for k : recent_t do
    recent[k] := OTHER;
  end;
  np_old := 0;
  tcpl_old := 0;
end;

-- ----------------------------------------------------------------------------
-- Link partner sends
-- ----------------------------------------------------------------------------
-- Output 0 stands for a TLP that the parser ends.
ruleset q : queue_t; o : out_t do
  rule "partner sends header"
    q != TCPL & ready & !sending & known[CreditOf(q)] > 0 & ArrivalOk()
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
  sending & ArrivalOk()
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
  LoadPossible()
==>
var
  oldest : count_t;
  pick   : count_t;
  aged   : 0..2;
begin
  oldest := held;
  pick := held;
  aged := 0;
  for q : queue_t do
    if Eligible(q) then
      if Head(q) < oldest then
        oldest := Head(q);
      endif;
      if KEYS = 1 then
        if Picked(q) then
          if pick != held then
            error "window loads two heads";
          endif;
          pick := Head(q);
        endif;
        if tlp[Head(q)].later >= SLOTS - 1 then
          aged := aged + 1;
        endif;
      endif;
    endif;
  end;
  if KEYS = 0 then
    pick := oldest;
  endif;
  if pick = held then
    error "window loads no head";
  endif;
  if pick != oldest & !(aged = 2 & tlp[pick].queue = NP) then
    error "window loads a younger head";
  endif;

  -- the window age is the load order
  tlp[pick].loaded := true;
  tlp[pick].age := loaded;
  loaded := loaded + 1;
  if KEYS = 1 & tlp[pick].queue = NP then
    np_old := np_old - 1;
  elsif KEYS = 1 & tlp[pick].queue = TCPL then
    tcpl_old := tcpl_old - 1;
  endif;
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

invariant "posted and completion heads stay young"
  KEYS = 0 | MUTANT = 9
  | forall k : index_t do
      k >= held | tlp[k].loaded | tlp[k].queue = NP | tlp[k].queue = TCPL
      | tlp[k].later < SLOTS - 1
    end;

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
