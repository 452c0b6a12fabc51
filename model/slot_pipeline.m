-- two entries, one sequence value, and time reduced to an epoch bit
const
  ENTRIES: 2;
  SEQ_TOP: 1;

type
  index_t: 0..ENTRIES - 1;
  seq_t: 0..SEQ_TOP;
  net_t: enum { NET_A, NET_B };
  half_t: enum { LOW, HIGH };
  phase_t: 0..3;
  mask_t: enum { MASK_ALL, MASK_LOW, MASK_HIGH };

  -- high half: enable and network A state; low half: acceptance. network B keeps no state here, so its frames touch only the low half
  high_t: record
    enable: boolean;
    sn_a: seq_t;
  end;
  low_t: record
    sn_acc: seq_t;
    t_acc: 0..1;
  end;
  entry_t: record
    high: high_t;
    low: low_t;
  end;

  outcome_t: enum { NONE, MISS, INTEGRITY, TWIN, ACCEPT, EXPIRE };

  result_t: record
    entry: entry_t;
    write: boolean;
    outcome: outcome_t;
  end;

  front_t: record
    valid: boolean;
    index: index_t;
    seq: seq_t;
    skipped: boolean;
    outstanding: 0..1;
  end;

  host_t: record
    request: boolean;
    rest: boolean;
    write: boolean;
    index: index_t;
    half: half_t;
    high: high_t;
    low: low_t;
  end;

var
  -- link-context RAM and the macro's output latch
  mem: array [index_t] of entry_t;
  dout: entry_t;

  -- slot pipeline registers
  phase: phase_t;
  last_b: boolean;
  sweep_index: index_t;
  slot_frame: boolean;
  slot_net: net_t;
  slot_seq: seq_t;
  slot_index: index_t;
  ram_q: entry_t;
  merge_valid: boolean;
  merge_half: half_t;
  write_en: boolean;
  write_q: entry_t;
  write_mask: mask_t;
  decision_valid: boolean;
  decision_outcome: outcome_t;

  -- register-port side
  served: boolean;
  op_q: boolean;
  op_write_q: boolean;
  op_half_q: half_t;
  read_done_q: boolean;
  read_half_q: half_t;

  -- environment
  epoch: 0..1;
  front: array [net_t] of front_t;
  host: host_t;

  -- what each slot began with, for the serial-order check
  pre_slot: entry_t;
  pre_op: entry_t;
  slot_epoch: 0..1;
  slot_op_valid: boolean;
  slot_op_write: boolean;
  slot_op_index: index_t;
  slot_op_half: half_t;
  slot_op_high: high_t;
  slot_op_low: low_t;

function frame_result(e: entry_t; n: net_t; s: seq_t; now: 0..1): result_t;
var r: result_t;
    seen: seq_t;
    pass: boolean;
    expired: boolean;
begin
  r.entry := e;
  if !e.high.enable then
    r.write := false;
    r.outcome := MISS;
    return r;
  end;
  r.write := true;
  seen := 0;
  if n = NET_A then
    seen := e.high.sn_a;
    r.entry.high.sn_a := s;
  end;
  pass := seen = 0 | s != seen;
  if !pass then
    r.outcome := INTEGRITY;
    return r;
  end;
  expired := e.low.sn_acc != 0 & e.low.t_acc != now;
  if e.low.sn_acc = 0 | expired | s != e.low.sn_acc then
    r.outcome := ACCEPT;
    r.entry.low.sn_acc := s;
    r.entry.low.t_acc := now;
  else
    r.outcome := TWIN;
  end;
  return r;
end;

function sweep_result(e: entry_t; now: 0..1): result_t;
var r: result_t;
begin
  r.entry := e;
  r.write := false;
  r.outcome := NONE;
  if e.high.enable & e.low.sn_acc != 0 & e.low.t_acc != now then
    r.write := true;
    r.outcome := EXPIRE;
    r.entry.low.sn_acc := 0;
    r.entry.low.t_acc := 0;
  end;
  return r;
end;

function write_half(e: entry_t; h: half_t; high: high_t; low: low_t): entry_t;
var r: entry_t;
begin
  r := e;
  if h = HIGH then
    r.high := high;
  else
    r.low := low;
  end;
  return r;
end;

function slot_result(e: entry_t; now: 0..1): result_t;
begin
  if slot_frame then
    return frame_result(e, slot_net, slot_seq, now);
  end;
  return sweep_result(e, now);
end;

procedure clear_slot_ghost();
begin
  undefine pre_slot;
  undefine pre_op;
  undefine slot_epoch;
  slot_op_valid := false;
  undefine slot_op_write;
  undefine slot_op_index;
  undefine slot_op_half;
  undefine slot_op_high;
  undefine slot_op_low;
end;

startstate "reset"
begin
  for i: index_t do
    mem[i].high.enable := false;
    mem[i].high.sn_a := 0;
    mem[i].low.sn_acc := 0;
    mem[i].low.t_acc := 0;
  end;
  undefine dout;
  phase := 3;
  last_b := false;
  sweep_index := 0;
  slot_frame := false;
  undefine slot_net;
  undefine slot_seq;
  undefine slot_index;
  undefine ram_q;
  merge_valid := false;
  undefine merge_half;
  write_en := false;
  undefine write_q;
  undefine write_mask;
  decision_valid := false;
  undefine decision_outcome;
  served := false;
  op_q := false;
  undefine op_write_q;
  undefine op_half_q;
  read_done_q := false;
  undefine read_half_q;
  epoch := 0;
  for n: net_t do
    front[n].valid := false;
    undefine front[n].index;
    undefine front[n].seq;
    front[n].skipped := false;
    front[n].outstanding := 0;
  end;
  host.request := false;
  host.rest := false;
  undefine host.write;
  undefine host.index;
  undefine host.half;
  undefine host.high;
  undefine host.low;
  clear_slot_ghost();
end;

-- front ends offer header records and hold them until taken
ruleset n: net_t; i: index_t; s: 1..SEQ_TOP do
  rule "front end offers a record"
    !front[n].valid
  ==>
  begin
    front[n].valid := true;
    front[n].index := i;
    front[n].seq := s;
    front[n].skipped := false;
  end;
end;

-- register-port requests, held stable until done; the host writes an entry disabled or enabled and fresh, and clears or sets the acceptance
ruleset i: index_t; enable: boolean do
  rule "host writes a high half"
    !host.request & !host.rest
  ==>
  begin
    host.request := true;
    host.write := true;
    host.index := i;
    host.half := HIGH;
    host.high.enable := enable;
    host.high.sn_a := 0;
    undefine host.low;
  end;
end;

ruleset i: index_t; accepted: boolean do
  rule "host writes a low half"
    !host.request & !host.rest
  ==>
  begin
    host.request := true;
    host.write := true;
    host.index := i;
    host.half := LOW;
    undefine host.high;
    host.low.t_acc := 0;
    if accepted then
      host.low.sn_acc := SEQ_TOP;
    else
      host.low.sn_acc := 0;
    end;
  end;
end;

ruleset i: index_t; h: half_t do
  rule "host reads a half"
    !host.request & !host.rest
  ==>
  begin
    host.request := true;
    host.write := false;
    host.index := i;
    host.half := h;
    undefine host.high;
    undefine host.low;
    end;
end;

rule "time passes"
  true
==>
begin
  epoch := 1 - epoch;
end;

-- one rising edge of core_clk
rule "clock"
  true
==>
var cycle: phase_t;
    take: boolean;
    take_b: boolean;
    host_op: boolean;
    ram_users: 0..3;
    ram_read: boolean;
    ram_write: boolean;
    ram_index: index_t;
    ram_data: entry_t;
    ram_mask: mask_t;
    done: boolean;
    merged: entry_t;
    r: result_t;
    before: result_t;
    after: result_t;
    written: entry_t;
    final_ok: boolean;
    next_dout: entry_t;
    next_dout_valid: boolean;
    next_ram_q: entry_t;
    next_ram_q_valid: boolean;
begin
  cycle := phase;

  -- slot start and round robin
  take := false;
  take_b := false;
  if phase = 0 & (front[NET_A].valid | front[NET_B].valid) then
    take := true;
    take_b := front[NET_B].valid & (!front[NET_A].valid | !last_b);
  end;

  -- ram users of this cycle
  ram_users := 0;
  ram_read := false;
  ram_write := false;
  undefine ram_index;
  undefine ram_data;
  undefine ram_mask;
  if phase = 0 then
    ram_users := ram_users + 1;
    ram_read := true;
    if !take then
      ram_index := sweep_index;
    elsif take_b then
      ram_index := front[NET_B].index;
    else
      ram_index := front[NET_A].index;
    end;
  end;
  if phase = 3 & write_en then
    ram_users := ram_users + 1;
    ram_write := true;
    ram_index := slot_index;
    ram_data := write_q;
    ram_mask := write_mask;
  end;
  host_op := host.request & !served & (phase = 1 | phase = 2);
  if host_op then
    ram_users := ram_users + 1;
    ram_index := host.index;
    pre_op := mem[host.index];
    if host.write then
      ram_write := true;
      ram_data := write_half(mem[host.index], host.half, host.high, host.low);
      ram_mask := MASK_ALL;
    else
      ram_read := true;
    end;
  end;
  assert ram_users <= 1 "two users of the link-context RAM in one cycle";

  -- register-port done and read data
  done := (op_q & op_write_q) | read_done_q;
  if done then
    assert host.request "done without a request";
  end;
  if read_done_q then
    before := slot_result(pre_slot, slot_epoch);
    if host.index != slot_index then
      before.entry := pre_op;
    end;
    if read_half_q = HIGH then
      assert ram_q.high = pre_op.high | ram_q.high = before.entry.high "register read returned a mixed value";
    else
      assert ram_q.low = pre_op.low | ram_q.low = before.entry.low "register read returned a mixed value";
    end;
  end;

  -- decision, cycle 2
  if phase = 2 then
    merged := ram_q;
    if merge_valid then
      assert host.request "merge uses write data after the request fell";
      merged := write_half(merged, merge_half, host.high, host.low);
    end;
    r := slot_result(merged, epoch);
  end;

  -- the macro holds read data until its next read, but the design may use it only in the cycle after the read
  next_dout_valid := false;
  if ram_read then
    next_dout := mem[ram_index];
    next_dout_valid := true;
  end;
  if ram_write then
    written := mem[ram_index];
    if ram_mask != MASK_LOW then
      written.high := ram_data.high;
    end;
    if ram_mask != MASK_HIGH then
      written.low := ram_data.low;
    end;
    mem[ram_index] := written;
  end;

  -- pin register captures every cycle
  next_ram_q_valid := !isundefined(dout.high.enable);
  if next_ram_q_valid then
    next_ram_q := dout;
  end;
  if next_dout_valid then
    dout := next_dout;
  else
    undefine dout;
  end;
  if next_ram_q_valid then
    ram_q := next_ram_q;
  else
    undefine ram_q;
  end;

  -- register op bookkeeping
  if host_op then
    assert !slot_op_valid "two register ops in one slot";
    slot_op_valid := true;
    slot_op_write := host.write;
    slot_op_index := host.index;
    slot_op_half := host.half;
    if host.write then
      slot_op_high := host.high;
      slot_op_low := host.low;
    end;
  end;
  merge_valid := phase = 1 & host_op & host.write & host.index = slot_index;
  if merge_valid then
    merge_half := host.half;
  else
    undefine merge_half;
  end;

  -- serial-order check after the write-back
  if phase = 3 & !isundefined(slot_epoch) then
    if slot_frame then
      assert decision_valid "frame slot without a decision";
    end;
    final_ok := false;
    before := slot_result(pre_slot, slot_epoch);
    written := before.entry;
    if slot_op_valid & slot_op_write & slot_op_index = slot_index then
      written := write_half(written, slot_op_half, slot_op_high, slot_op_low);
    end;
    if mem[slot_index] = written & (!slot_frame | decision_outcome = before.outcome) then
      final_ok := true;
    end;
    if slot_op_valid & slot_op_write & slot_op_index = slot_index then
      after := slot_result(write_half(pre_slot, slot_op_half, slot_op_high, slot_op_low), slot_epoch);
      if mem[slot_index] = after.entry & (!slot_frame | decision_outcome = after.outcome) then
        final_ok := true;
      end;
    end;
    assert final_ok "slot result is no serial order of the frame and the write";
    if slot_op_valid & slot_op_write & slot_op_index != slot_index then
      assert mem[slot_op_index] = write_half(pre_op, slot_op_half, slot_op_high, slot_op_low) "write lost on another entry";
    end;
  end;

  if phase = 0 then
    clear_slot_ghost();
  end;

  -- decisions leave in cycle 3, one per record
  if phase = 3 & decision_valid then
    assert front[slot_net].outstanding = 1 "decision without a record";
    front[slot_net].outstanding := 0;
  end;

  -- decision registers
  if phase = 2 then
    slot_epoch := epoch;
    write_en := r.write;
    write_q := r.entry;
    write_mask := MASK_ALL;
    if host_op & host.write & host.index = slot_index then
      if host.half = HIGH then
        write_mask := MASK_LOW;
      else
        write_mask := MASK_HIGH;
      end;
    end;
    decision_valid := slot_frame;
    decision_outcome := r.outcome;
  else
    write_en := false;
    undefine write_q;
    undefine write_mask;
    decision_valid := false;
    undefine decision_outcome;
  end;

  -- register port state
  if op_q & !op_write_q then
    read_done_q := true;
    read_half_q := op_half_q;
  else
    read_done_q := false;
    undefine read_half_q;
  end;
  op_q := host_op;
  if host_op then
    op_write_q := host.write;
    op_half_q := host.half;
  else
    undefine op_write_q;
    undefine op_half_q;
  end;
  if host_op then
    served := true;
  elsif !host.request then
    served := false;
  end;

  -- slot registers
  if phase = 0 then
    slot_frame := take;
    if take then
      if take_b then
        slot_net := NET_B;
      else
        slot_net := NET_A;
      end;
      slot_index := front[slot_net].index;
      slot_seq := front[slot_net].seq;
      last_b := take_b;
      assert front[slot_net].outstanding = 0 "record taken before the last was decided";
      front[slot_net].outstanding := 1;
      front[slot_net].valid := false;
      undefine front[slot_net].index;
      undefine front[slot_net].seq;
      front[slot_net].skipped := false;
    else
      undefine slot_net;
      undefine slot_seq;
      slot_index := sweep_index;
      sweep_index := (sweep_index + 1) % ENTRIES;
    end;
    pre_slot := mem[slot_index];
  end;
  phase := (phase + 1) % 4;

  -- environment registers
  for n: net_t do
    if cycle = 0 & front[n].valid then
      assert !front[n].skipped "header record passed over twice";
      front[n].skipped := true;
    end;
  end;
  if cycle = 2 & host.request & !served then
    assert host_op "register request not served in its slot";
  end;
  host.rest := false;
  if done then
    host.request := false;
    host.rest := true;
    undefine host.write;
    undefine host.index;
    undefine host.half;
    undefine host.high;
    undefine host.low;
  end;
end;
