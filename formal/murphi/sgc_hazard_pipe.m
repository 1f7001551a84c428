-- =============================================================================
-- sgc_hazard_pipe.m : sgc_hazard check-and-insert pipeline, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and rule switches
-- -----------------------------------------------------------------------------
-- FREE_RULE 1: after a grant the next index is the lowest free entry other
-- than the one just written. 0: the second-lowest free entry of the flops.
-- LAST_GRANT_CHECK 1: the element under check is compared with the entry
-- written in the previous cycle, which its registered conflict bit missed.
-- SAME_CYCLE_CHECK 1: the element under check is compared with the request
-- arriving in the compare stage in the same cycle.
-- REQUEST_LAST_GRANT_CHECK 1: the arriving request is compared with the entry
-- written in the previous cycle, which a one-cycle-old entry copy misses.
-- STALE_REQUEST_STATE 1: the request side reads a copy of the entry table one
-- cycle old. 0: it reads the entry flops.
const
  LINES                    : 3;
  ENTRIES                  : 2;
  LANE_SLOTS               : 2;
  HELD                     : 2;
  MAX_LEN                  : 1;
  ELEMENT_CHOICES          : 6;
  FREE_RULE                : 1;
  LAST_GRANT_CHECK         : 1;
  SAME_CYCLE_CHECK         : 1;
  REQUEST_LAST_GRANT_CHECK : 1;
  STALE_REQUEST_STATE      : 1;

type
  line_t       : 0..LINES-1;
  pointer_t    : 0..LINES;
  entry_t      : 0..ENTRIES-1;
  lane_t       : 0..LANE_SLOTS-1;
  slot_t       : 0..HELD-1;
  count_t      : 0..HELD;
  length_t     : 1..MAX_LEN;
  progress_t   : 0..MAX_LEN;
  request_in_t : 0..LINES;
  action_t     : enum { A_NONE, A_SRC, A_DST, A_BOTH, A_END };
  choice_t     : 0..ELEMENT_CHOICES;

  element_t : record
    src : line_t;
    dst : line_t;
    len : length_t;
  end;

  entry_rec_t : record
    valid   : boolean;
    elem    : element_t;
    src_ptr : pointer_t;
    dst_ptr : pointer_t;
    lane    : lane_t;
  end;

  entry_table_t : array[entry_t] of entry_rec_t;

  -- lines that each entry still reads or writes, as the request side sees them
  holds_t : array[entry_t] of array[line_t] of boolean;

  request_t : record
    line : line_t;
    mask : array[entry_t] of boolean;
  end;

  pulse_t : record
    valid : boolean;
    entry : entry_t;
  end;

  -- what the lane and the fabric have really done
  lane_rec_t : record
    active : boolean;
    entry  : entry_t;
    elem   : element_t;
    read   : progress_t;
    acked  : progress_t;
  end;

-- -----------------------------------------------------------------------------
-- Flops
-- -----------------------------------------------------------------------------
var
  check_valid  : boolean;
  check_elem   : element_t;
  conflict_q   : boolean;
  entry        : entry_table_t;
  seen         : holds_t;
  last_valid   : boolean;
  last_index   : entry_t;
  alloc_index  : entry_t;
  alloc_ok     : boolean;
  arrive_valid : boolean;
  arrive_line  : line_t;
  held         : array[slot_t] of request_t;
  held_count   : count_t;
  src_pulse    : array[lane_t] of pulse_t;
  dst_pulse    : array[lane_t] of pulse_t;
  end_pulse    : array[lane_t] of pulse_t;
  lane         : array[lane_t] of lane_rec_t;

-- -----------------------------------------------------------------------------
-- Range functions
-- -----------------------------------------------------------------------------
function covers(first : line_t; len : length_t; x : line_t) : boolean;
begin
  return x >= first & x < first + len;
end;

function ranges_meet(a : line_t; a_len : length_t; b : line_t; b_len : length_t) : boolean;
begin
  return a < b + b_len & b < a + a_len;
end;

function fits(first : line_t; len : length_t) : boolean;
begin
  return first + len <= LINES;
end;

function element_conflicts(e : entry_t; n : element_t) : boolean;
begin
  if !entry[e].valid then
    return false;
  end;
  return ranges_meet(n.dst, n.len, entry[e].elem.src, entry[e].elem.len)
       | ranges_meet(n.dst, n.len, entry[e].elem.dst, entry[e].elem.len)
       | ranges_meet(n.src, n.len, entry[e].elem.dst, entry[e].elem.len);
end;

function element_holds_request(n : element_t; x : line_t) : boolean;
begin
  return covers(n.src, n.len, x) | covers(n.dst, n.len, x);
end;

-- An entry holds line x while its source range has x at or past the source
-- pointer, or its destination range has x at or past the destination pointer.
function entry_pending(r : entry_rec_t; x : line_t) : boolean;
begin
  if !r.valid then
    return false;
  end;
  if covers(r.elem.src, r.elem.len, x) & x >= r.src_ptr then
    return true;
  end;
  if covers(r.elem.dst, r.elem.len, x) & x >= r.dst_ptr then
    return true;
  end;
  return false;
end;

function table_holds() : holds_t;
var h : holds_t;
begin
  for f : entry_t do
    for x : line_t do
      h[f][x] := entry_pending(entry[f], x);
    endfor;
  endfor;
  return h;
end;

function lane_pending(l : lane_t; x : line_t) : boolean;
begin
  if !lane[l].active then
    return false;
  end;
  if covers(lane[l].elem.src, lane[l].elem.len, x) & x >= lane[l].elem.src + lane[l].read then
    return true;
  end;
  if covers(lane[l].elem.dst, lane[l].elem.len, x) & x >= lane[l].elem.dst + lane[l].acked then
    return true;
  end;
  return false;
end;

-- Element number c, counting the elements that fit and whose source and
-- destination share no line.
function choice_element(c : choice_t) : element_t;
var count : choice_t;
    elem  : element_t;
begin
  count := 0;
  for n : length_t do
    for s : line_t do
      for d : line_t do
        if fits(s, n) & fits(d, n) & !ranges_meet(s, n, d, n) then
          count := count + 1;
          if count = c then
            elem.src := s;
            elem.dst := d;
            elem.len := n;
            return elem;
          end;
        end;
      endfor;
    endfor;
  endfor;
  error "element choice out of range";
  return elem;
end;

function element_count() : choice_t;
var count : 0..LINES * LINES * MAX_LEN;
begin
  count := 0;
  for n : length_t do
    for s : line_t do
      for d : line_t do
        if fits(s, n) & fits(d, n) & !ranges_meet(s, n, d, n) then
          count := count + 1;
        end;
      endfor;
    endfor;
  endfor;
  return count;
end;

-- -----------------------------------------------------------------------------
-- Grant of the element under check
-- -----------------------------------------------------------------------------
-- Only the registered conflict bit and the two bypass compares are seen here.
function element_granted() : boolean;
begin
  if !check_valid | !alloc_ok | conflict_q then
    return false;
  end;
  if LAST_GRANT_CHECK = 1 & last_valid then
    if element_conflicts(last_index, check_elem) then
      return false;
    end;
  end;
  if SAME_CYCLE_CHECK = 1 & arrive_valid then
    if element_holds_request(check_elem, arrive_line) then
      return false;
    end;
  end;
  return true;
end;

-- Conflict of the element that the check flops hold next cycle, against the
-- entries, held requests and arriving request of this cycle.
function conflict_ahead(n : element_t) : boolean;
begin
  for f : entry_t do
    if element_conflicts(f, n) then
      return true;
    end;
  endfor;
  for i : slot_t do
    if i < held_count then
      if element_holds_request(n, held[i].line) then
        return true;
      end;
    end;
  endfor;
  if arrive_valid then
    if element_holds_request(n, arrive_line) then
      return true;
    end;
  end;
  return false;
end;

-- -----------------------------------------------------------------------------
-- Lane inputs allowed in a cycle
-- -----------------------------------------------------------------------------
-- A destination line is acknowledged only after its source line is staged.
-- The end pulse follows the element's last pulse by at least one cycle.
function action_ok(l : lane_t; a : action_t) : boolean;
begin
  if a = A_NONE then
    return true;
  end;
  if !lane[l].active then
    return false;
  end;
  switch a
  case A_SRC:
    return lane[l].read < lane[l].elem.len;
  case A_DST:
    return lane[l].acked < lane[l].read;
  case A_BOTH:
    return lane[l].read < lane[l].elem.len & lane[l].acked < lane[l].read;
  case A_END:
    return lane[l].read = lane[l].elem.len & lane[l].acked = lane[l].elem.len;
  end;
  return false;
end;

procedure clear_pulse(var p : pulse_t);
begin
  p.valid := false;
  undefine p.entry;
end;

procedure clear_lane(l : lane_t);
begin
  undefine lane[l];
  lane[l].active := false;
end;

procedure clear_entry(e : entry_t);
begin
  undefine entry[e];
  entry[e].valid := false;
end;

-- -----------------------------------------------------------------------------
-- Start after reset
-- -----------------------------------------------------------------------------
startstate "reset"
begin
  assert element_count() = ELEMENT_CHOICES "ELEMENT_CHOICES does not match the sizes";
  check_valid := false;
  undefine check_elem;
  conflict_q := false;
  for e : entry_t do
    clear_entry(e);
  endfor;
  if STALE_REQUEST_STATE = 1 then
    seen := table_holds();
  else
    undefine seen;
  end;
  last_valid := false;
  undefine last_index;
  alloc_index := 0;
  alloc_ok := true;
  arrive_valid := false;
  undefine arrive_line;
  undefine held;
  held_count := 0;
  for l : lane_t do
    clear_pulse(src_pulse[l]);
    clear_pulse(dst_pulse[l]);
    clear_pulse(end_pulse[l]);
    clear_lane(l);
  endfor;
end;

-- -----------------------------------------------------------------------------
-- One core cycle
-- -----------------------------------------------------------------------------
-- choice: element entering the check flops, 0 for none. request: line of
-- the request entering the compare stage, LINES for none. a0, a1: outputs of
-- the two lane slots, so LANE_SLOTS must stay 2.
ruleset choice : choice_t; request : request_in_t; a0 : action_t; a1 : action_t do
  rule "cycle"
    (request < LINES -> held_count + (arrive_valid ? 1 : 0) < HELD)
    & (choice > 0 -> (!check_valid | element_granted()))
    & action_ok(0, a0) & action_ok(1, a1)
  ==>
  var
    table_now     : entry_table_t;
    holds_now     : holds_t;
    view          : holds_t;
    element_grant : boolean;
    written       : entry_t;
    next_valid    : boolean;
    next_elem     : element_t;
    next_conflict : boolean;
    new_lane      : lane_t;
    lane_found    : boolean;
    arrive_mask   : array[entry_t] of boolean;
    eligible      : boolean;
    grant_slot    : slot_t;
    request_grant : boolean;
    grant_line    : line_t;
    ready_ok      : boolean;
    next_index    : entry_t;
    next_ok       : boolean;
    action        : action_t;
    e             : entry_t;
    skip          : boolean;
  begin
    table_now := entry;
    holds_now := table_holds();
    if STALE_REQUEST_STATE = 1 then
      view := seen;
    else
      view := holds_now;
    end;

    -- check and insert
    element_grant := element_granted();
    written := alloc_index;
    ready_ok := !check_valid | element_grant;

    -- conflict bit for the next cycle
    next_valid := false;
    undefine next_elem;
    if check_valid & !element_grant then
      next_valid := true;
      next_elem := check_elem;
    elsif choice > 0 then
      next_valid := true;
      next_elem := choice_element(choice);
    end;
    next_conflict := false;
    if next_valid then
      next_conflict := conflict_ahead(next_elem);
    end;

    -- compare the arriving request
    for f : entry_t do
      arrive_mask[f] := false;
      if arrive_valid then
        arrive_mask[f] := view[f][arrive_line];
      end;
    endfor;
    if REQUEST_LAST_GRANT_CHECK = 1 & arrive_valid & last_valid then
      if entry_pending(table_now[last_index], arrive_line) then
        arrive_mask[last_index] := true;
      end;
    end;

    -- grant the oldest held request that is clear
    request_grant := false;
    undefine grant_slot;
    undefine grant_line;
    for i : slot_t do
      if i < held_count & !request_grant then
        eligible := true;
        for f : entry_t do
          if held[i].mask[f] then
            if view[f][held[i].line] then
              eligible := false;
            end;
          end;
        endfor;
        if eligible then
          request_grant := true;
          grant_slot := i;
          grant_line := held[i].line;
        end;
      end;
    endfor;
    if request_grant then
      for l : lane_t do
        assert !lane_pending(l, grant_line) "host write granted while a copy still reads or writes the line";
      endfor;
      for j : slot_t do
        if j < grant_slot then
          assert held[j].line != grant_line "a grant overtakes an older request to the same line";
        end;
      endfor;
    end;

    -- free entry for the next cycle
    next_ok := false;
    next_index := 0;
    if FREE_RULE = 1 then
      for f : entry_t do
        if !next_ok & !table_now[f].valid & !(element_grant & f = written) then
          next_ok := true;
          next_index := f;
        end;
      endfor;
    else
      skip := element_grant;
      for f : entry_t do
        if !next_ok & !table_now[f].valid then
          if skip then
            skip := false;
          else
            next_ok := true;
            next_index := f;
          end;
        end;
      endfor;
    end;

    -- pulses registered last cycle update the entries
    for l : lane_t do
      if src_pulse[l].valid then
        e := src_pulse[l].entry;
        if !entry[e].valid then
          error "source pulse for a free entry";
        end;
        if entry[e].lane != l then
          error "source pulse from a lane that does not own the entry";
        end;
        if entry[e].src_ptr >= entry[e].elem.src + entry[e].elem.len then
          error "source pulse past the end of the element";
        end;
        entry[e].src_ptr := entry[e].src_ptr + 1;
      end;
      if dst_pulse[l].valid then
        e := dst_pulse[l].entry;
        if !entry[e].valid then
          error "destination pulse for a free entry";
        end;
        if entry[e].lane != l then
          error "destination pulse from a lane that does not own the entry";
        end;
        if entry[e].dst_ptr >= entry[e].elem.dst + entry[e].elem.len then
          error "destination pulse past the end of the element";
        end;
        entry[e].dst_ptr := entry[e].dst_ptr + 1;
      end;
      if end_pulse[l].valid then
        e := end_pulse[l].entry;
        if !entry[e].valid then
          error "element end for a free entry";
        end;
        if entry[e].lane != l then
          error "element end from a lane that does not own the entry";
        end;
        if entry[e].src_ptr != entry[e].elem.src + entry[e].elem.len
         | entry[e].dst_ptr != entry[e].elem.dst + entry[e].elem.len then
          error "element end before both pointers reached the end";
        end;
        clear_entry(e);
      end;
    endfor;

    -- lane outputs of this cycle, seen by control next cycle
    for l : lane_t do
      if l = 0 then
        action := a0;
      else
        action := a1;
      end;
      clear_pulse(src_pulse[l]);
      clear_pulse(dst_pulse[l]);
      clear_pulse(end_pulse[l]);
      if action = A_SRC | action = A_BOTH then
        lane[l].read := lane[l].read + 1;
        src_pulse[l].valid := true;
        src_pulse[l].entry := lane[l].entry;
      end;
      if action = A_DST | action = A_BOTH then
        lane[l].acked := lane[l].acked + 1;
        dst_pulse[l].valid := true;
        dst_pulse[l].entry := lane[l].entry;
      end;
      if action = A_END then
        end_pulse[l].valid := true;
        end_pulse[l].entry := lane[l].entry;
        clear_lane(l);
      end;
    endfor;

    -- entry write and dispatch
    if element_grant then
      assert !table_now[written].valid "a valid entry is overwritten";
      lane_found := false;
      new_lane := 0;
      for l : lane_t do
        if !lane_found & !lane[l].active then
          lane_found := true;
          new_lane := l;
        end;
      endfor;
      if !lane_found then
        error "more elements in flight than lanes can hold";
      end;
      entry[written].valid := true;
      entry[written].elem := check_elem;
      entry[written].src_ptr := check_elem.src;
      entry[written].dst_ptr := check_elem.dst;
      entry[written].lane := new_lane;
      lane[new_lane].active := true;
      lane[new_lane].entry := written;
      lane[new_lane].elem := check_elem;
      lane[new_lane].read := 0;
      lane[new_lane].acked := 0;
      last_valid := true;
      last_index := written;
    else
      last_valid := false;
      undefine last_index;
    end;
    alloc_index := next_index;
    alloc_ok := next_ok;

    -- held requests: masks read through the same view as the grant
    for i : slot_t do
      if i < held_count then
        for f : entry_t do
          if held[i].mask[f] then
            held[i].mask[f] := view[f][held[i].line];
          end;
        endfor;
      end;
    endfor;
    if request_grant then
      for j : slot_t do
        if j >= grant_slot & j + 1 < held_count then
          held[j] := held[j + 1];
        end;
      endfor;
      held_count := held_count - 1;
      undefine held[held_count];
    end;
    if arrive_valid then
      held[held_count].line := arrive_line;
      for f : entry_t do
        held[held_count].mask[f] := arrive_mask[f];
      endfor;
      held_count := held_count + 1;
    end;

    -- request-side copy of the table, left undefined while nothing reads it
    if STALE_REQUEST_STATE = 1 then
      if held_count > 0 | request < LINES then
        seen := holds_now;
      else
        undefine seen;
      end;
    end;

    -- input flops
    if request < LINES then
      arrive_valid := true;
      arrive_line := request;
    else
      arrive_valid := false;
      undefine arrive_line;
    end;
    if ready_ok then
      if choice > 0 then
        check_valid := true;
        check_elem := choice_element(choice);
      else
        check_valid := false;
        undefine check_elem;
      end;
    end;
    conflict_q := next_conflict;

    -- the last written index matters only to a compare in the next cycle
    if !check_valid & !arrive_valid then
      last_valid := false;
      undefine last_index;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "no two in-flight elements own one entry"
  forall l : lane_t do
    forall m : lane_t do
      (l != m & lane[l].active & lane[m].active) -> lane[l].entry != lane[m].entry
    endforall
  endforall;

invariant "every copy in a lane has its own valid entry"
  forall l : lane_t do
    lane[l].active ->
      (entry[lane[l].entry].valid
       & entry[lane[l].entry].lane = l
       & entry[lane[l].entry].elem.src = lane[l].elem.src
       & entry[lane[l].entry].elem.dst = lane[l].elem.dst
       & entry[lane[l].entry].elem.len = lane[l].elem.len)
  endforall;

invariant "pointers never run ahead of the lane"
  forall l : lane_t do
    lane[l].active ->
      (entry[lane[l].entry].src_ptr <= lane[l].elem.src + lane[l].read
       & entry[lane[l].entry].dst_ptr <= lane[l].elem.dst + lane[l].acked)
  endforall;

invariant "every copy still on a held line is in the request's mask"
  forall i : slot_t do
    i < held_count ->
      forall l : lane_t do
        lane_pending(l, held[i].line) -> held[i].mask[lane[l].entry]
      endforall
  endforall;

invariant "in-flight copies never overlap"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & entry[e].valid & entry[f].valid) -> !element_conflicts(e, entry[f].elem)
    endforall
  endforall;

liveness "every request can be granted"
  held_count = 0 & !arrive_valid;

liveness "the element at the check can be inserted"
  !check_valid;
