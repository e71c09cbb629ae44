-- ============================================================================
-- jbs_desc.m : ring, descriptor and visit protocol of one flow
-- ============================================================================

-- Left out: visits between the beats of one payload message (BURST
-- samples), packets of 6 or 7 samples (4, 5 and 8 already lie across one,
-- two or three slots), more than FLIGHT packets holding a flag or loading,
-- the gain, the rate loop arithmetic (any correction may be decided
-- whenever the crossfade rule allows it), crossfade weights (a crossfade lasts
-- FADE visits instead of 8), the 16-bit start field (starts are kept whole),
-- drop counters and every other flow. Sample times are kept modulo TMOD and
-- compared as TMOD-bit two's complement differences, the way 28-bit times are.

-- ----------------------------------------------------------------- sizes
const
  RING   : 16;
  SPAN   : 4;
  SLOTS  : 4;
  TMOD   : 64;
  HALF   : 32;
  NMIN   : 4;
  NMAX   : 8;
  TARGET : 9;
  FADE   : 2;
  FLIGHT : 2;
  BURST  : 4;

  -- Header offsets s - rp that the sender of an aligned flow uses. Offsets
  -- outside this window fail the header tests exactly like its end points.
  OFF_LO : -1;
  OFF_HI : 12;

-- ----------------------------------------------------------------- readings
  -- Set to false, each switch gives the interface specification as written,
  -- which fails one check. The changes are listed in the protocol check.
  EMPTY_ON_ALIGN  : true;
  TRAIL_START     : true;
  FADE_COVER      : true;
  RING_GUARD      : true;
  CLEAR_FROM_OLD  : true;
  END_NEEDS_ALIGN : true;
  ALIGN_FITS      : true;

  -- true: a sample may be played only after its packet passed the end test
  STRICT_DATA     : false;

type
  time_t  : 0..TMOD-1;
  diff_t  : -HALF..HALF-1;
  pos_t   : 0..RING-1;
  slot_t  : 0..SLOTS-1;
  len_t   : NMIN..NMAX;
  count_t : 0..NMAX;
  fade_t  : 0..FADE;
  corr_t  : enum { KEEP, DROP, INSERT };
  write_t : enum { IDLE, LOAD };

var
  -- shared
  flag    : array [slot_t] of boolean;
  dstart  : array [slot_t] of time_t;
  dlen    : array [slot_t] of len_t;
  rtime   : array [pos_t] of time_t;
  rp      : time_t;
  head    : time_t;
  aligned : boolean;

  -- scheduler
  cstart  : time_t;
  cend    : time_t;
  pending : corr_t;
  fade    : corr_t;
  fleft   : fade_t;
  last    : time_t;

  -- writer
  wphase  : write_t;
  ws      : time_t;
  wn      : len_t;
  wk      : count_t;

-- ----------------------------------------------------------------- arithmetic
function wrap(x : -256..256) : time_t;
begin
  return (x + 4 * TMOD) % TMOD;
end;

function sdiff(a : time_t; b : time_t) : diff_t;
var d : 0..TMOD-1;
begin
  d := (a - b + TMOD) % TMOD;
  if d >= HALF then
    return d - TMOD;
  end;
  return d;
end;

function slot_of(t : time_t) : slot_t;
begin
  return (t % RING) / SPAN;
end;

function later(a : time_t; b : time_t) : time_t;
begin
  if sdiff(a, b) >= 0 then
    return a;
  end;
  return b;
end;

-- sample t is being written by the packet in flight
function in_flight(t : time_t) : boolean;
begin
  return wphase = LOAD & sdiff(t, ws) >= 0 & sdiff(t, ws) < wk;
end;

-- the ring holds sample t of a packet that may be played
function holds(t : time_t) : boolean;
var p : pos_t;
begin
  p := t % RING;
  if isundefined(rtime[p]) then
    return false;
  end;
  if rtime[p] != t then
    return false;
  end;
  return !(STRICT_DATA & in_flight(t));
end;

-- Move every time by -d (d a multiple of SPAN) so that rp lies in the first
-- slot. Differences, positions within slots and slot order are unchanged, so
-- the shifted state behaves exactly like the original.
procedure shift_time(var t : time_t; d : time_t);
begin
  if !isundefined(t) then
    t := wrap(t - d);
  end;
end;

procedure move_time(var dst : time_t; src : time_t; d : time_t);
begin
  if isundefined(src) then
    undefine dst;
  else
    dst := wrap(src - d);
  end;
end;

procedure normalise();
var d     : time_t;
    j     : slot_t;
    rtemp : array [pos_t] of time_t;
    ftemp : array [slot_t] of boolean;
    stemp : array [slot_t] of time_t;
    ltemp : array [slot_t] of len_t;
begin
  if aligned then
    d := rp - rp % SPAN;
    if d != 0 then
      for p : pos_t do
        move_time(rtemp[p], rtime[(p + d) % RING], d);
      end;
      for k : slot_t do
        j := (k + d / SPAN) % SLOTS;
        ftemp[k] := flag[j];
        move_time(stemp[k], dstart[j], d);
        if isundefined(dlen[j]) then
          undefine ltemp[k];
        else
          ltemp[k] := dlen[j];
        end;
      end;
      for p : pos_t do
        move_time(rtime[p], rtemp[p], 0);
      end;
      for k : slot_t do
        flag[k] := ftemp[k];
        move_time(dstart[k], stemp[k], 0);
        if isundefined(ltemp[k]) then
          undefine dlen[k];
        else
          dlen[k] := ltemp[k];
        end;
      end;
      shift_time(rp, d);
      shift_time(head, d);
      shift_time(cstart, d);
      shift_time(cend, d);
      shift_time(last, d);
      shift_time(ws, d);
    end;
  end;
end;

-- ----------------------------------------------------------------- flag bank
procedure flag_set(k : slot_t);
begin
  if flag[k] then
    error "flag set on an owned slot";
  end;
  flag[k] := true;
end;

procedure flag_clear(k : slot_t);
begin
  if flag[k] & sdiff(dstart[k], rp) >= 0 then
    error "flag cleared before the scheduler reached its packet";
  end;
  if flag[k] then
    undefine dstart[k];
    undefine dlen[k];
  end;
  flag[k] := false;
end;

-- ----------------------------------------------------------------- ring
procedure ring_write(t : time_t);
var p : pos_t;
begin
  p := t % RING;
  if aligned & sdiff(t, rp) < -1 then
    -- behind every read, so the sample can never be played
    undefine rtime[p];
  else
    if aligned & !isundefined(rtime[p]) & rtime[p] != t & sdiff(rtime[p], rp) >= -1 then
      error "ring write over a sample still to be read";
    end;
    rtime[p] := t;
  end;
end;

-- Forget samples that no read can reach before they are written again. A
-- sample outside the coverage interval and outside every flagged or loading
-- packet can only be covered by a later packet, which writes it first.
function live(t : time_t) : boolean;
begin
  if in_flight(t) then
    return true;
  end;
  if !aligned then
    return false;
  end;
  if sdiff(t, rp) < -1 then
    return false;
  end;
  if !isundefined(cend) then
    if sdiff(t, cstart) >= 0 & sdiff(t, cend) < 0 then
      return true;
    end;
  end;
  for k : slot_t do
    if flag[k] then
      if sdiff(t, dstart[k]) >= 0 & sdiff(t, dstart[k]) < dlen[k] then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure ring_trim();
begin
  for p : pos_t do
    if !isundefined(rtime[p]) then
      if !live(rtime[p]) then
        undefine rtime[p];
      end;
    end;
  end;
  if aligned & TRAIL_START & !isundefined(cend) then
    if sdiff(cstart, rp) < -3 then
      cstart := wrap(rp - 3);
    end;
  end;
  if aligned & !isundefined(last) then
    if sdiff(last, rp) < -2 then
      last := wrap(rp - 2);
    end;
  end;
end;

-- a new time base keeps only the samples of packets that hold a flag
procedure ring_rebase();
var keep : boolean;
begin
  for p : pos_t do
    if !isundefined(rtime[p]) then
      keep := false;
      for k : slot_t do
        if flag[k] then
          if sdiff(rtime[p], dstart[k]) >= 0 & sdiff(rtime[p], dstart[k]) < dlen[k] then
            keep := true;
          end;
        end;
      end;
      if !keep then
        undefine rtime[p];
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------- writer
procedure align(s : time_t);
begin
  rp      := wrap(s - TARGET);
  head    := s;
  aligned := true;
  fade    := KEEP;
  fleft   := 0;
  undefine last;
  if EMPTY_ON_ALIGN then
    undefine cstart;
    undefine cend;
  end;
  ring_rebase();
  ring_trim();
end;

procedure on_header(s : time_t; n : len_t);
var k : slot_t;
begin
  if wphase != IDLE then
    error "header inside a packet";
  end;
  k := slot_of(s);
  if aligned & sdiff(s, rp) < 0 then
    -- late
  elsif aligned & sdiff(wrap(s + n), rp) > RING - (RING_GUARD ? 1 : 0) then
    -- overflow
  elsif ALIGN_FITS & !aligned & n + TARGET > RING - 1 then
    -- overflow of the aligning packet
  elsif flag[k] then
    -- slot taken
  else
    if !aligned then
      align(s);
    end;
    dstart[k] := s;
    dlen[k]   := n;
    wphase    := LOAD;
    ws        := s;
    wn        := n;
    wk        := 0;
  end;
end;

-- sample 0 shares its beat with header word 4, then BURST samples a message
procedure on_beat();
var m : count_t;
begin
  if wphase != LOAD | wk = wn then
    error "payload beat outside a packet";
  end;
  m := BURST;
  if wk = 0 then
    m := 1;
  elsif wk + m > wn then
    m := wn - wk;
  end;
  for j : 0..BURST-1 do
    if j < m then
      ring_write(wrap(ws + wk + j));
    end;
  end;
  wk := wk + m;
end;

procedure on_last(err : boolean);
var k : slot_t;
begin
  if wphase != LOAD | wk != wn then
    error "packet end before its last beat";
  end;
  k := slot_of(ws);
  if err | (aligned & sdiff(ws, rp) < 0) | (END_NEEDS_ALIGN & !aligned) then
    -- late or error: the flag stays clear
    if !flag[k] then
      undefine dstart[k];
      undefine dlen[k];
    end;
    if STRICT_DATA then
      for j : 0..NMAX-1 do
        if j < wn then
          if !isundefined(rtime[wrap(ws + j) % RING]) then
            if rtime[wrap(ws + j) % RING] = wrap(ws + j) then
              undefine rtime[wrap(ws + j) % RING];
            end;
          end;
        end;
      end;
    end;
  else
    flag_set(k);
    if aligned then
      head := later(head, wrap(ws + wn));
    end;
  end;
  wphase := IDLE;
  undefine ws;
  undefine wn;
  undefine wk;
end;

-- ----------------------------------------------------------------- scheduler
-- sample t feeds the output
procedure check_sample(t : time_t);
begin
  if !holds(t) then
    error "played sample is not the accepted sample of its time";
  end;
end;

procedure on_visit(decide : corr_t);
var old     : time_t;
    k       : slot_t;
    s       : time_t;
    e       : time_t;
    near    : time_t;
    covered : boolean;
begin
  -- step 1
  if aligned & sdiff(head, rp) <= 0 then
    aligned := false;
    undefine rp;
    undefine head;
    undefine last;
    if EMPTY_ON_ALIGN then
      undefine cstart;
      undefine cend;
    end;
  end;

  if aligned then
    -- step 2
    old := rp;
    if pending = DROP then
      rp    := wrap(rp + 1);
      fade  := DROP;
      fleft := FADE;
    elsif pending = INSERT then
      rp    := wrap(rp - 1);
      fade  := INSERT;
      fleft := FADE;
    end;
    pending := decide;

    -- step 3
    k := slot_of(rp);
    if flag[k] then
      s := dstart[k];
      e := wrap(s + dlen[k]);
      if slot_of(s) != k then
        error "descriptor read from a slot it does not start in";
      end;
      if sdiff(s, rp) <= 1 then
        if isundefined(cend) then
          cstart := s;
          cend   := e;
        elsif sdiff(e, cend) > 0 then
          if sdiff(s, cend) <= 0 then
            cend := e;
            if TRAIL_START then
              cstart := later(cstart, wrap(rp - 1));
            end;
          else
            cstart := s;
            cend   := e;
          end;
        end;
      end;
    end;

    -- step 4
    covered := !isundefined(cend);
    if covered then
      covered := sdiff(rp, cstart) >= 0 & sdiff(rp, cend) < 0;
    end;
    -- crossfade neighbour
    near := rp;
    if fleft > 0 then
      if fade = INSERT then
        near := wrap(rp + 1);
      else
        near := wrap(rp - 1);
      end;
    end;
    if FADE_COVER & covered & near != rp then
      if sdiff(near, cstart) < 0 | sdiff(near, cend) >= 0 then
        -- taken as the new sample
        near := rp;
      end;
    end;

    -- step 5
    if covered then
      check_sample(rp);
      check_sample(near);
      if !isundefined(last) then
        if sdiff(rp, last) < 0 | (sdiff(rp, last) = 0 & !(fade = INSERT & fleft = FADE)) then
          error "covered samples out of order";
        end;
      end;
      last   := rp;
    elsif flag[k] then
      if sdiff(s, rp) <= 0 & sdiff(e, rp) > 0 then
        error "underrun while the sample is held";
      end;
    end;

    -- step 6
    rp := wrap(rp + 1);
    if !CLEAR_FROM_OLD then
      old := wrap(rp - 1);
    end;
    if slot_of(rp) = (slot_of(old) + 1) % SLOTS then
      flag_clear(slot_of(old));
    end;
    if fleft > 0 then
      fleft := fleft - 1;
      if fleft = 0 then
        fade := KEEP;
      end;
    end;
    ring_trim();
    if !isundefined(cend) then
      if EMPTY_ON_ALIGN & sdiff(cend, rp) < -1 then
        undefine cstart;
        undefine cend;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------- start
startstate "reset"
begin
  for k : slot_t do
    flag[k] := false;
    undefine dstart[k];
    undefine dlen[k];
  end;
  for p : pos_t do
    undefine rtime[p];
  end;
  undefine rp;
  undefine head;
  aligned := false;
  undefine cstart;
  undefine cend;
  pending := KEEP;
  fade    := KEEP;
  fleft   := 0;
  undefine last;
  wphase  := IDLE;
  undefine ws;
  undefine wn;
  undefine wk;
end;

-- ----------------------------------------------------------------- sender
function used(n : len_t) : boolean;
begin
  return n = 4 | n = 5 | n = 8;
end;

-- packets in flight: the one loading and those holding a flag
function owned() : 0..SLOTS;
var c : 0..SLOTS;
begin
  c := 0;
  for k : slot_t do
    if flag[k] then
      c := c + 1;
    end;
  end;
  return c;
end;

ruleset off : OFF_LO..OFF_HI; n : len_t do
  rule "header, aligned flow"
    wphase = IDLE & aligned & owned() < FLIGHT & used(n)
  ==>
  begin
    on_header(wrap(rp + off), n);
  end;
end;

-- With nothing left from the last time base, only s mod SPAN matters.
ruleset s : time_t; n : len_t do
  rule "header, flow not aligned"
    wphase = IDLE & !aligned & owned() < FLIGHT & used(n)
    & (s < SPAN | owned() > 0 | !isundefined(cend))
  ==>
  begin
    on_header(s, n);
    normalise();
  end;
end;

rule "payload beat"
  wphase = LOAD & wk < wn
==>
begin
  on_beat();
end;

ruleset err : boolean do
  rule "packet end"
    wphase = LOAD & wk = wn
  ==>
  begin
    on_last(err);
    ring_trim();
  end;
end;

-- ----------------------------------------------------------------- scheduler
-- a correction may be decided when no crossfade runs at the next visit
ruleset decide : corr_t do
  rule "visit"
    decide = KEEP
    | (aligned & fleft <= 1 & (pending = KEEP | FADE <= 1))
  ==>
  begin
    on_visit(decide);
    ring_trim();
    normalise();
  end;
end;

-- ----------------------------------------------------------------- properties
invariant "flag only on a descriptor of its own slot"
  forall k : slot_t do
    flag[k] -> (!isundefined(dstart[k]) & slot_of(dstart[k]) = k)
  end;

invariant "no flag left behind the read pointer"
  aligned ->
    forall k : slot_t do
      flag[k] -> sdiff(dstart[k], wrap(rp - rp % SPAN)) >= 0
    end;

-- Deadlock is checked as safety: a stopped flow holds no flag, so its next
-- packet always aligns it, and a starving aligned flow gives up its alignment
-- within RING visits.
invariant "a flow that is not aligned holds no flag"
  !aligned -> forall k : slot_t do !flag[k] end;

-- a drop may carry rp one past head before step 1 sees it
invariant "head at most one ring ahead of rp"
  aligned -> (sdiff(head, rp) >= -1 & sdiff(head, rp) <= RING);
