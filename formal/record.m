-- record line deadline of one partition's write master, cycle by cycle
-- A record line waits in the spill line until it is written into a record ring or leaves by the bypass. The
-- next record that meets a record in the assembly register forms the next line, and the spill line must have
-- left by then. The model keeps the front's record arrivals, the assembly register, the spill line, the
-- patient and urgent rule of rtl/port/hds_wr_master.sv, and the four record rings as room or no room. Line
-- writes take banks as the plan bounds them: both header banks never in two cycles in a row, both payload
-- banks in at most two cycles in a row. A ring fills only by a record line write, a read-back gives one ring
-- room again in any cycle, and one pair always keeps room in both rings (the hold). Every other choice of the
-- design (direct path, bypass, pair and ring choice, whether a patient line finds its bank) is free.

const
  HEADER: 0;
  PAYLOAD: 1;

type
  pair_t: 0..1;
  bank_t: 0..1;
  busy_t: 0..3;
  run_t: 0..2;
  front_t: enum { IDLE, ONE_BEAT, FIRST, MIDDLE, LAST };
  target_t: 0..4;

var
  -- front: a packet in progress, and the empty cycle after a one-beat packet
  in_packet: boolean;
  stall: boolean;
  -- record stages: the front register, the first delay stage and the record of this cycle
  later: boolean;
  next: boolean;
  now: boolean;
  -- records in hand
  assembly: boolean;
  spill: boolean;
  -- rings with room, and the line-write history
  room: array [pair_t] of array [bank_t] of boolean;
  header_both_last: boolean;
  payload_both_run: run_t;

function bit(mask: busy_t; b: bank_t): boolean;
begin
  if b = 0 then
    return mask = 1 | mask = 3;
  else
    return mask = 2 | mask = 3;
  end;
end;

function open_pairs(): boolean;
begin
  return (room[HEADER][0] & room[HEADER][1]) | (room[PAYLOAD][0] & room[PAYLOAD][1]);
end;

-- target 0 writes nothing, 1 to 4 name pair and bank
function target_pair(t: target_t): pair_t;
begin
  if t >= 3 then return PAYLOAD; else return HEADER; end;
end;

function target_bank(t: target_t): bank_t;
begin
  if t = 2 | t = 4 then return 1; else return 0; end;
end;

-- the rule of the design: a waiting line is patient (after the W reads) while the next line cannot be formed
-- within three cycles, or within two while both header rings have room; otherwise it is urgent
function patient_line(): boolean;
var
  none_in_hand: boolean;
  one_in_hand: boolean;
  wait_three: boolean;
  wait_two: boolean;
begin
  none_in_hand := !assembly & !now;
  one_in_hand := assembly != now;
  wait_three := (none_in_hand & !(next & later)) | (one_in_hand & !next & !later);
  wait_two := none_in_hand | (one_in_hand & !next);
  return wait_three | (wait_two & room[HEADER][0] & room[HEADER][1]);
end;

-- a free bank whose ring has room, in either pair
function free_bank(header_busy: busy_t; payload_busy: busy_t): boolean;
begin
  return exists b: bank_t do
    (room[HEADER][b] & !bit(header_busy, b)) | (room[PAYLOAD][b] & !bit(payload_busy, b))
  end;
end;

procedure clock(front: front_t; header_busy: busy_t; payload_busy: busy_t;
                direct: boolean; out_first: boolean; out_second: boolean; bypass: boolean;
                target: target_t; fills: boolean; freed: target_t);
var
  written: boolean;
  leaves: boolean;
  direct_assembly: boolean;
  direct_new: boolean;
  form_line: boolean;
  to_assembly: boolean;
  busy: boolean;
begin
  -- the write of this cycle
  written := false;
  if target != 0 then
    if target_pair(target) = HEADER then
      busy := bit(header_busy, target_bank(target));
    else
      busy := bit(payload_busy, target_bank(target));
    end;
    assert spill & !bypass & room[target_pair(target)][target_bank(target)] & !busy "write without room or bank";
    written := true;
  end;
  leaves := (spill & bypass) | written;

  -- assembly register and spill line
  direct_assembly := !spill & direct & assembly & out_first;
  direct_new := !spill & direct & now & (!assembly | direct_assembly) & out_second;
  form_line := now & !direct_new & assembly & !direct_assembly;
  to_assembly := now & !direct_new & !form_line;
  assert !(form_line & spill & !leaves) "a waiting record line is overwritten";

  -- ring room: a write may fill its ring, a read-back gives one ring room again
  if written & fills then
    room[target_pair(target)][target_bank(target)] := false;
  end;
  if freed != 0 then
    room[target_pair(freed)][target_bank(freed)] := true;
  end;
  assume open_pairs() "the hold keeps one pair with room in both rings";

  -- registers
  spill := form_line | (spill & !leaves);
  assembly := to_assembly | (assembly & !direct_assembly & !form_line);
  now := next;
  next := later;
  later := front = ONE_BEAT | front = LAST;
  stall := front = ONE_BEAT;
  in_packet := front = FIRST | front = MIDDLE;
  header_both_last := header_busy = 3;
  if payload_busy = 3 then
    payload_both_run := payload_both_run + 1;
  else
    payload_both_run := 0;
  end;
end;

function front_allowed(front: front_t): boolean;
begin
  switch front
  case IDLE: return true;
  case ONE_BEAT, FIRST: return !in_packet & !stall;
  case MIDDLE, LAST: return in_packet;
  end;
end;

startstate "reset"
  in_packet := false;
  stall := false;
  later := false;
  next := false;
  now := false;
  assembly := false;
  spill := false;
  for p: pair_t do
    for b: bank_t do
      room[p][b] := true;
    end;
  end;
  header_both_last := false;
  payload_both_run := 0;
end;

ruleset front: front_t; header_busy: busy_t; payload_busy: busy_t; direct: boolean; out_first: boolean;
        out_second: boolean; bypass: boolean; target: target_t; fills: boolean; freed: target_t do
  rule "cycle"
    front_allowed(front) &
    !(header_busy = 3 & header_both_last) &
    !(payload_busy = 3 & payload_both_run = 2) &
    (spill | (!bypass & target = 0)) &
    (!spill | (!direct & !out_first & !out_second)) &
    -- an urgent line is written whenever a free bank with room exists
    !(spill & !bypass & !patient_line() & target = 0 & free_bank(header_busy, payload_busy)) &
    (target = 0 | (spill & !bypass & room[target_pair(target)][target_bank(target)] &
      !(target_pair(target) = HEADER & bit(header_busy, target_bank(target))) &
      !(target_pair(target) = PAYLOAD & bit(payload_busy, target_bank(target))))) &
    (target != 0 | !fills) &
    (freed = 0 | !room[target_pair(freed)][target_bank(freed)])
  ==>
    clock(front, header_busy, payload_busy, direct, out_first, out_second, bypass, target, fills, freed);
  end;
end;
