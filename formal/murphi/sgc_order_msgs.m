-- =============================================================================
-- sgc_order_msgs.m : sgc_hazard ordering messages, copies and host writes
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and rule switches
-- -----------------------------------------------------------------------------
-- ORDERED_SRC_PULSES, ORDERED_DST_PULSES 1: a lane pulses a line only after
-- every earlier line of the element has finished. 0: one pulse for each
-- finished line, in any order.
-- DRAIN_HOLD 1: no grant until the drain window after rst_n has ended.
const
  LINES              : 4;
  ENTRIES            : 2;
  HELD               : 2;
  HOSTS              : 2;
  MAX_LEN            : 2;
  ORDERED_SRC_PULSES : 1;
  ORDERED_DST_PULSES : 1;
  DRAIN_HOLD         : 1;

type
  line_t       : 0..LINES-1;
  pointer_t    : 0..LINES;
  entry_t      : scalarset(ENTRIES);
  slot_t       : 0..HELD-1;
  count_t      : 0..HELD;
  host_t       : scalarset(HOSTS);
  length_t     : 1..MAX_LEN;
  offset_t     : 0..MAX_LEN-1;
  line_state_t : enum { L_IDLE, L_ISSUED, L_DONE, L_PULSED };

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
  end;

  lane_rec_t : record
    rd : array[offset_t] of line_state_t;
    wr : array[offset_t] of line_state_t;
  end;

  request_t : record
    line : line_t;
    host : host_t;
    mask : array[entry_t] of boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  entry        : array[entry_t] of entry_rec_t;
  lane         : array[entry_t] of lane_rec_t;
  check_valid  : boolean;
  check_elem   : element_t;
  held         : array[slot_t] of request_t;
  held_count   : count_t;
  stale_write  : array[line_t] of boolean;
  draining     : boolean;
  host_waiting : array[host_t] of array[line_t] of count_t;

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

-- Control's view, from the pointers that the pulses have moved
function control_pending(e : entry_t; x : line_t) : boolean;
begin
  if !entry[e].valid then
    return false;
  end;
  if covers(entry[e].elem.src, entry[e].elem.len, x) & x >= entry[e].src_ptr then
    return true;
  end;
  if covers(entry[e].elem.dst, entry[e].elem.len, x) & x >= entry[e].dst_ptr then
    return true;
  end;
  return false;
end;

-- The fabric's view: a line still to be read, or a write not yet acknowledged
function copy_touches(e : entry_t; x : line_t) : boolean;
begin
  if !entry[e].valid then
    return false;
  end;
  if covers(entry[e].elem.src, entry[e].elem.len, x) then
    if lane[e].rd[x - entry[e].elem.src] = L_IDLE | lane[e].rd[x - entry[e].elem.src] = L_ISSUED then
      return true;
    end;
  end;
  if covers(entry[e].elem.dst, entry[e].elem.len, x) then
    if lane[e].wr[x - entry[e].elem.dst] = L_IDLE | lane[e].wr[x - entry[e].elem.dst] = L_ISSUED then
      return true;
    end;
  end;
  return false;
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

function requests_of(h : host_t; x : line_t) : count_t;
var count : count_t;
begin
  count := 0;
  for i : slot_t do
    if i < held_count then
      if held[i].host = h & held[i].line = x then
        count := count + 1;
      end;
    end;
  endfor;
  return count;
end;

-- -----------------------------------------------------------------------------
-- Held request upkeep
-- -----------------------------------------------------------------------------
-- Clear every mask bit whose entry has passed the line or freed.
procedure refresh_masks();
begin
  for i : slot_t do
    if i < held_count then
      for e : entry_t do
        held[i].mask[e] := held[i].mask[e] & control_pending(e, held[i].line);
      endfor;
    end;
  endfor;
end;

procedure remove_request(i : slot_t);
begin
  for j : slot_t do
    if j >= i & j + 1 < held_count then
      held[j] := held[j + 1];
    end;
  endfor;
  held_count := held_count - 1;
  undefine held[held_count];
end;

procedure clear_entry(e : entry_t);
begin
  undefine entry[e];
  entry[e].valid := false;
  undefine lane[e];
end;

-- -----------------------------------------------------------------------------
-- Control receives lane messages
-- -----------------------------------------------------------------------------
procedure receive_src_pulse(e : entry_t);
begin
  if !entry[e].valid then
    error "source pulse for a free entry";
  end;
  if entry[e].src_ptr >= entry[e].elem.src + entry[e].elem.len then
    error "source pulse past the end of the element";
  end;
  entry[e].src_ptr := entry[e].src_ptr + 1;
  refresh_masks();
end;

procedure receive_dst_pulse(e : entry_t);
begin
  if !entry[e].valid then
    error "destination pulse for a free entry";
  end;
  if entry[e].dst_ptr >= entry[e].elem.dst + entry[e].elem.len then
    error "destination pulse past the end of the element";
  end;
  entry[e].dst_ptr := entry[e].dst_ptr + 1;
  refresh_masks();
end;

procedure receive_end(e : entry_t);
begin
  if !entry[e].valid then
    error "element end for a free entry";
  end;
  if entry[e].src_ptr != entry[e].elem.src + entry[e].elem.len
   | entry[e].dst_ptr != entry[e].elem.dst + entry[e].elem.len then
    error "element end before both pointers reached the end";
  end;
  clear_entry(e);
  refresh_masks();
end;

-- -----------------------------------------------------------------------------
-- Start after reset
-- -----------------------------------------------------------------------------
startstate "reset"
begin
  for e : entry_t do
    clear_entry(e);
  endfor;
  check_valid := false;
  undefine check_elem;
  undefine held;
  held_count := 0;
  for x : line_t do
    stale_write[x] := false;
  endfor;
  draining := false;
  for h : host_t do
    for x : line_t do
      host_waiting[h][x] := 0;
    endfor;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Descriptor stream
-- -----------------------------------------------------------------------------
-- An element whose source and destination share a line is left out, because
-- the lane does not order its own reads against its own writes.
ruleset s : line_t; d : line_t; n : length_t do
  rule "element reaches the check"
    !check_valid & fits(s, n) & fits(d, n) & !ranges_meet(s, n, d, n)
  ==>
  begin
    check_valid := true;
    check_elem.src := s;
    check_elem.dst := d;
    check_elem.len := n;
  end;
end;

-- Matching elements wait, and so does the queue behind them.
ruleset e : entry_t do
  rule "element inserted"
    check_valid
    & !entry[e].valid
    & (forall f : entry_t do !element_conflicts(f, check_elem) endforall)
    & (forall i : slot_t do i < held_count -> !element_holds_request(check_elem, held[i].line) endforall)
  ==>
  begin
    entry[e].valid := true;
    entry[e].elem := check_elem;
    entry[e].src_ptr := check_elem.src;
    entry[e].dst_ptr := check_elem.dst;
    for i : offset_t do
      if i < check_elem.len then
        lane[e].rd[i] := L_IDLE;
        lane[e].wr[i] := L_IDLE;
      end;
    endfor;
    check_valid := false;
    undefine check_elem;
  end;
end;

-- -----------------------------------------------------------------------------
-- Lane and fabric
-- -----------------------------------------------------------------------------
ruleset e : entry_t; i : offset_t do
  rule "read issued"
    entry[e].valid & !draining & i < entry[e].elem.len
    & lane[e].rd[i] = L_IDLE
    & (i = 0 | lane[e].rd[i - 1] != L_IDLE)
  ==>
  begin
    assert !stale_write[entry[e].elem.src + i] "copy reads a line that a write from before rst_n can still change";
    lane[e].rd[i] := L_ISSUED;
  end;

  rule "read response"
    entry[e].valid & i < entry[e].elem.len & lane[e].rd[i] = L_ISSUED
  ==>
  begin
    lane[e].rd[i] := L_DONE;
  end;

  rule "write issued"
    entry[e].valid & !draining & i < entry[e].elem.len
    & lane[e].wr[i] = L_IDLE
    & (lane[e].rd[i] = L_DONE | lane[e].rd[i] = L_PULSED)
    & (i = 0 | lane[e].wr[i - 1] != L_IDLE)
  ==>
  begin
    assert !stale_write[entry[e].elem.dst + i] "copy writes a line that a write from before rst_n can still change";
    lane[e].wr[i] := L_ISSUED;
  end;

  rule "write acknowledged"
    entry[e].valid & i < entry[e].elem.len & lane[e].wr[i] = L_ISSUED
  ==>
  begin
    lane[e].wr[i] := L_DONE;
  end;

  rule "source pulse"
    entry[e].valid & i < entry[e].elem.len & lane[e].rd[i] = L_DONE
    & (ORDERED_SRC_PULSES = 0 | i = 0 | lane[e].rd[i - 1] = L_PULSED)
  ==>
  begin
    lane[e].rd[i] := L_PULSED;
    receive_src_pulse(e);
  end;

  rule "destination pulse"
    entry[e].valid & i < entry[e].elem.len & lane[e].wr[i] = L_DONE
    & (ORDERED_DST_PULSES = 0 | i = 0 | lane[e].wr[i - 1] = L_PULSED)
  ==>
  begin
    lane[e].wr[i] := L_PULSED;
    receive_dst_pulse(e);
  end;
end;

ruleset e : entry_t do
  rule "element end"
    entry[e].valid
    & (forall i : offset_t do i < entry[e].elem.len -> (lane[e].rd[i] = L_PULSED & lane[e].wr[i] = L_PULSED) endforall)
  ==>
  begin
    receive_end(e);
  end;
end;

-- -----------------------------------------------------------------------------
-- Ordering port
-- -----------------------------------------------------------------------------
ruleset x : line_t; h : host_t do
  rule "host write request"
    held_count < HELD
  ==>
  begin
    held[held_count].line := x;
    held[held_count].host := h;
    for e : entry_t do
      held[held_count].mask[e] := control_pending(e, x);
    endfor;
    held_count := held_count + 1;
    host_waiting[h][x] := host_waiting[h][x] + 1;
  end;
end;

-- A grant may overtake an older request, but never one to the same line.
ruleset i : slot_t do
  rule "grant"
    i < held_count
    & (DRAIN_HOLD = 0 | !draining)
    & (forall e : entry_t do !held[i].mask[e] endforall)
    & (forall j : slot_t do j < i -> held[j].line != held[i].line endforall)
  ==>
  var x : line_t;
      h : host_t;
  begin
    x := held[i].line;
    h := held[i].host;
    for e : entry_t do
      assert !copy_touches(e, x) "host write granted while a copy still reads or writes the line";
    endfor;
    assert !stale_write[x] "host write granted while a write from before rst_n can still land";
    for j : slot_t do
      if j < i then
        assert held[j].line != x "grant overtakes an older request to the same line";
      end;
    endfor;

    -- host side
    if host_waiting[h][x] = 0 then
      error "grant for a request that the host did not make";
    end;
    host_waiting[h][x] := host_waiting[h][x] - 1;

    remove_request(i);
  end;
end;

-- -----------------------------------------------------------------------------
-- rst_n
-- -----------------------------------------------------------------------------
-- Writes already in the fabric still land during the drain window. Held
-- requests are voided, so the hosts stop waiting for them.
rule "rst_n"
  true
==>
begin
  for e : entry_t do
    if entry[e].valid then
      for i : offset_t do
        if i < entry[e].elem.len then
          if lane[e].wr[i] = L_ISSUED then
            stale_write[entry[e].elem.dst + i] := true;
          end;
        end;
      endfor;
    end;
    clear_entry(e);
  endfor;
  check_valid := false;
  undefine check_elem;
  undefine held;
  held_count := 0;
  for h : host_t do
    for x : line_t do
      host_waiting[h][x] := 0;
    endfor;
  endfor;
  draining := true;
end;

ruleset x : line_t do
  rule "write from before rst_n lands"
    stale_write[x]
  ==>
  begin
    stale_write[x] := false;
  end;
end;

-- The drain window is longer than the fabric's worst round trip.
rule "drain window ends"
  draining & (forall x : line_t do !stale_write[x] endforall)
==>
begin
  draining := false;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "every copy still on a held line is in the request's mask"
  forall i : slot_t do
    i < held_count ->
      forall e : entry_t do
        copy_touches(e, held[i].line) -> held[i].mask[e]
      endforall
  endforall;

invariant "in-flight copies never overlap"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & entry[e].valid & entry[f].valid) -> !element_conflicts(e, entry[f].elem)
    endforall
  endforall;

invariant "host waiting counts match the held requests"
  forall h : host_t do
    forall x : line_t do
      host_waiting[h][x] = requests_of(h, x)
    endforall
  endforall;

liveness "every held request can be granted"
  held_count = 0;

liveness "the element at the check can be inserted"
  !check_valid;
