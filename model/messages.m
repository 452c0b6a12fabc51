-- sequence ring 1..SEQ_TOP, scaled down from 1..255 with the window scaled alike
const
  SEQ_TOP: 9;
  AHEAD_MAX: 4;
  SKEW: 2;
  DEPTH: 3;
  QUIET: 5;
  RESTART_GUARD: 1;
  ZERO_FIRST: 0;

type
  seq_t: 0..SEQ_TOP;
  net_t: enum { NET_A, NET_B };
  copy_t: enum { IN_FLIGHT, ARRIVED, LOST };
  slot_t: 0..DEPTH - 1;
  count_t: 0..DEPTH;
  age_t: 0..SKEW + 1;

  message_t: record
    sn: seq_t;
    copy: array [net_t] of copy_t;
    gap: array [net_t] of 0..2;
    gap_zero: array [net_t] of boolean;
    age: 0..SKEW;
    delivered: boolean;
  end;

  context_t: record
    seen: array [net_t] of boolean;
    sn: array [net_t] of seq_t;
    acc_valid: boolean;
    sn_acc: seq_t;
    age: age_t;
  end;

var
  flight: array [slot_t] of message_t;
  count: count_t;
  next_sn: seq_t;
  sent_this_tick: boolean;
  quiet: 0..QUIET;
  lost_run: array [net_t] of 0..2;
  lost_zero: array [net_t] of boolean;
  ctx: context_t;

function next_of(x: seq_t): seq_t;
begin
  if x = 0 | x = SEQ_TOP then
    return 1;
  end;
  return x + 1;
end;

function distance(a: seq_t; s: seq_t): seq_t;
begin
  if a = 0 then
    return s;
  end;
  return (s + SEQ_TOP - a) % SEQ_TOP;
end;

function ahead(s: seq_t; a: seq_t): boolean;
var d: seq_t;
begin
  if s = a then
    return false;
  end;
  if s = 0 then
    return false;
  end;
  d := distance(a, s);
  return d >= 1 & d <= AHEAD_MAX;
end;

function integrity(n: net_t; s: seq_t): boolean;
begin
  if !ctx.seen[n] | s = 0 then
    return true;
  end;
  return s = next_of(ctx.sn[n]) | s = next_of(next_of(ctx.sn[n]));
end;

function newer_delivered(i: slot_t): boolean;
begin
  for j: slot_t do
    if j > i & j < count then
      if flight[j].delivered then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure retire();
begin
  while count > 0 & flight[0].copy[NET_A] != IN_FLIGHT & flight[0].copy[NET_B] != IN_FLIGHT do
    for j: slot_t do
      if j + 1 < count then
        flight[j] := flight[j + 1];
      end;
    end;
    count := count - 1;
    undefine flight[count];
  end;
end;

startstate "idle"
begin
  undefine flight;
  count := 0;
  next_sn := 0;
  sent_this_tick := false;
  quiet := 0;
  for n: net_t do
    lost_run[n] := 0;
    lost_zero[n] := false;
    ctx.seen[n] := false;
    undefine ctx.sn[n];
  end;
  ctx.acc_valid := false;
  undefine ctx.sn_acc;
  undefine ctx.age;
end;

-- sender, at most one message per tick
ruleset lose_a: boolean; lose_b: boolean do
  rule "send"
    count < DEPTH & !sent_this_tick
  ==>
  var lose: array [net_t] of boolean;
  begin
    lose[NET_A] := lose_a;
    lose[NET_B] := lose_b;
    flight[count].sn := next_sn;
    flight[count].age := 0;
    flight[count].delivered := false;
    for n: net_t do
      if lose[n] then
        flight[count].copy[n] := LOST;
        undefine flight[count].gap[n];
        undefine flight[count].gap_zero[n];
        if lost_run[n] < 2 then
          lost_run[n] := lost_run[n] + 1;
        end;
        lost_zero[n] := lost_zero[n] | next_sn = 0;
      else
        flight[count].copy[n] := IN_FLIGHT;
        flight[count].gap[n] := lost_run[n];
        flight[count].gap_zero[n] := lost_zero[n];
        lost_run[n] := 0;
        lost_zero[n] := false;
      end;
    end;
    count := count + 1;
    next_sn := next_of(next_sn);
    sent_this_tick := true;
    quiet := 0;
    retire();
  end;
end;

-- a restart takes longer than latency plus skew-max when the guard is on
rule "sender reset"
  next_sn != 0 & (RESTART_GUARD = 0 | quiet = QUIET)
==>
begin
  next_sn := 0;
end;

function first_in_flight(n: net_t): slot_t;
var i: slot_t;
begin
  i := 0;
  while flight[i].copy[n] != IN_FLIGHT do
    i := i + 1;
  end;
  return i;
end;

-- with ZERO_FIRST, no frame overtakes a reset frame still in flight on the other network
function overtakes_zero(i: slot_t): boolean;
begin
  for j: slot_t do
    if j < i then
      if flight[j].sn = 0 & (flight[j].copy[NET_A] = IN_FLIGHT | flight[j].copy[NET_B] = IN_FLIGHT) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- each network delivers its oldest copy first
ruleset n: net_t do
  rule "arrive"
    (exists i: slot_t do i < count & flight[i].copy[n] = IN_FLIGHT endexists)
    & (ZERO_FIRST = 0 | !overtakes_zero(first_in_flight(n)))
  ==>
  var i: slot_t;
      s: seq_t;
      pass: boolean;
      accept: boolean;
  begin
    i := first_in_flight(n);
    s := flight[i].sn;
    pass := integrity(n, s);
    ctx.seen[n] := true;
    ctx.sn[n] := s;

    if !pass then
      assert flight[i].gap[n] >= 2 | flight[i].gap_zero[n] "integrity error after fewer than two lost frames";
    else
      accept := !ctx.acc_valid;
      if !accept then
        accept := ctx.age > SKEW | ahead(s, ctx.sn_acc);
      end;
      if accept then
        assert !flight[i].delivered "twin accepted within skew-max";
        assert !newer_delivered(i) "older message delivered after a newer one";
        flight[i].delivered := true;
        ctx.acc_valid := true;
        ctx.sn_acc := s;
        ctx.age := 0;
      else
        assert flight[i].delivered | newer_delivered(i) "first valid copy dropped";
      end;
    end;

    flight[i].copy[n] := ARRIVED;
    undefine flight[i].gap[n];
    undefine flight[i].gap_zero[n];
    retire();
  end;
end;

-- a copy still in flight at SKEW ticks arrives or is lost before time moves on
rule "time passes"
  forall i: slot_t do
    i >= count | flight[i].age < SKEW | (flight[i].copy[NET_A] != IN_FLIGHT & flight[i].copy[NET_B] != IN_FLIGHT)
  endforall
==>
begin
  for i: slot_t do
    if i < count & flight[i].age < SKEW then
      flight[i].age := flight[i].age + 1;
    end;
  end;
  if ctx.acc_valid & ctx.age <= SKEW then
    ctx.age := ctx.age + 1;
  end;
  if quiet < QUIET then
    quiet := quiet + 1;
  end;
  sent_this_tick := false;
end;

rule "sweep clears an expired entry"
  ctx.acc_valid & ctx.age > SKEW
==>
begin
  ctx.acc_valid := false;
  undefine ctx.sn_acc;
  undefine ctx.age;
end;

liveness "an acceptance is always reachable"
  ctx.acc_valid & ctx.age = 0;
