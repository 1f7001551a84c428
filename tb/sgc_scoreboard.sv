// =============================================================================
// sgc_scoreboard.sv : expected memory image and completions
// =============================================================================

`timescale 1ns/1ps

module sgc_scoreboard
  import sgc_pkg::*;
(
  input  longint cycle
);

  // ---------------------------------------------------------------------------
  // Element modes
  // ---------------------------------------------------------------------------
  localparam int MODE_COPY   = 0;
  localparam int MODE_NONE   = 1;
  localparam int MODE_POISON = 2;
  localparam int MODE_ZOMBIE = 3;

  localparam int OP_ELEMENT  = 0;
  localparam int OP_HOST     = 1;

  // the status that a poisoned read gives in this revision
  localparam logic [3:0] POISON_STATUS = ST_POISON_READ;

  typedef struct {
    bit [7:0]  host;
    bit [7:0]  tag;
    bit        chain;
    bit [15:0] allowed;
    int        elem0;
    int        elem1;
    bit        done;
    bit        lost;
    longint    accepted;
    longint    completed;
  } desc_rec_t;

  typedef struct {
    bit [LINE_W-1:0] src_line;
    bit [LINE_W-1:0] src_last;
    bit [BYTE_W-1:0] dst_byte;
    bit [LINE_W-1:0] dst_first;
    bit [LINE_W-1:0] dst_last;
    int              len;
    int              mode;
    int              desc;
    int              writes;
    int              lines;
  } elem_rec_t;

  typedef struct {
    int              kind;
    int              elem;
    bit [LINE_W-1:0] line;
    bit [511:0]      data;
  } op_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  bit [127:0]  seg_table   [int];
  bit          poison_line [bit [LINE_W-1:0]];
  bit          err_line    [bit [LINE_W-1:0]];
  desc_rec_t   descs [$];
  elem_rec_t   elems [$];
  int          live  [$];
  int          host_queue [256][$];
  bit          aborting   [256];
  bit          line_seen  [longint];
  bit [63:0]   line_strb  [longint];
  longint      line_cycle [longint];
  op_t         ops [$];
  int          replayed;

  bit [511:0]  exp_val    [bit [LINE_W-1:0]];
  bit [511:0]  exp_alt    [bit [LINE_W-1:0]];
  bit [63:0]   exp_any    [bit [LINE_W-1:0]];
  bit [63:0]   exp_either [bit [LINE_W-1:0]];

  int          errors;
  longint      fault_count;
  longint      poison_count;
  longint      wrerr_count;
  longint      completions;

  function automatic void fail(string text);
    $display("BENCH FAIL scoreboard at cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // ---------------------------------------------------------------------------
  // Memory access
  // ---------------------------------------------------------------------------
  function automatic bit [511:0] pattern(bit [LINE_W-1:0] line);
    bit [511:0] out;
    for (int w = 0; w < 16; w++) begin
      bit [63:0] mix;
      bit [31:0] word;
      mix  = 64'(line) * 64'h9E37_79B1 + 64'(w) * 64'h85EB_CA77;
      word = mix[31:0];
      word = word ^ (word >> 15);
      mix  = 64'(word) * 64'h2C1B_3C6D;
      word = mix[31:0];
      word = word ^ (word >> 12);
      out[w*32 +: 32] = word;
    end
    return out;
  endfunction

  function automatic bit [511:0] val_of(bit [LINE_W-1:0] line);
    if (exp_val.exists(line)) return exp_val[line];
    return pattern(line);
  endfunction

  function automatic bit [63:0] unknown_of(bit [LINE_W-1:0] line);
    bit [63:0] out;
    out = '0;
    if (exp_any.exists(line)) out |= exp_any[line];
    if (exp_either.exists(line)) out |= exp_either[line];
    return out;
  endfunction

  function automatic bit [511:0] expand(bit [63:0] mask);
    bit [511:0] out;
    for (int b = 0; b < 64; b++) out[b*8 +: 8] = {8{mask[b]}};
    return out;
  endfunction

  function automatic bit [63:0] line_mask(int e, bit [LINE_W-1:0] line);
    longint first;
    longint last;
    longint base;
    bit [63:0] out;
    first = longint'(elems[e].dst_byte);
    last  = first + elems[e].len - 1;
    base  = longint'(line) * 64;
    for (int b = 0; b < 64; b++) out[b] = (base + b >= first) && (base + b <= last);
    return out;
  endfunction

  function automatic void touch(bit [LINE_W-1:0] line);
    if (!exp_val.exists(line))    exp_val[line]    = pattern(line);
    if (!exp_any.exists(line))    exp_any[line]    = '0;
    if (!exp_either.exists(line)) exp_either[line] = '0;
    if (!exp_alt.exists(line))    exp_alt[line]    = '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Segment check (element source, then destination)
  // ---------------------------------------------------------------------------
  function automatic void set_entry(int index, bit [127:0] entry);
    seg_table[index] = entry;
  endfunction

  function automatic logic [3:0] check_element(bit [117:0] e, bit [7:0] host);
    elem_t      elem;
    bit [127:0] entry;
    bit [40:0]  src_last;
    bit [46:0]  dst_last_byte;
    bit [LINE_W-1:0] dst_first;
    bit [LINE_W-1:0] dst_last;
    elem = elem_t'(e);
    src_last = {1'b0, elem.src_line} + 41'(elem.len_m1 >> 6);
    if (!seg_table.exists(elem.src_seg)) begin
      fail($sformatf("test uses segment %0d before writing it", elem.src_seg));
      return ST_SRC_FAULT;
    end
    entry = seg_table[elem.src_seg];
    if (src_last[40] || entry[87:80] != host || !entry[88]
        || elem.src_line < entry[39:0] || src_last[39:0] > entry[79:40]) return ST_SRC_FAULT;
    dst_last_byte = {1'b0, elem.dst_byte} + 47'(elem.len_m1);
    dst_first = elem.dst_byte[BYTE_W-1:6];
    dst_last  = dst_last_byte[BYTE_W-1:6];
    if (!seg_table.exists(elem.dst_seg)) begin
      fail($sformatf("test uses segment %0d before writing it", elem.dst_seg));
      return ST_DST_FAULT;
    end
    entry = seg_table[elem.dst_seg];
    if (dst_last_byte[46] || entry[87:80] != host || !entry[89]
        || dst_first < entry[39:0] || dst_last > entry[79:40]) return ST_DST_FAULT;
    return ST_DONE;
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptor accepted at the port
  // ---------------------------------------------------------------------------
  function automatic int add_element(bit [117:0] e, int desc, int mode);
    elem_t     elem;
    elem_rec_t rec;
    bit [46:0] last_byte;
    elem = elem_t'(e);
    last_byte     = {1'b0, elem.dst_byte} + 47'(elem.len_m1);
    rec.src_line  = elem.src_line;
    rec.src_last  = elem.src_line + LINE_W'(elem.len_m1 >> 6);
    rec.dst_byte  = elem.dst_byte;
    rec.dst_first = elem.dst_byte[BYTE_W-1:6];
    rec.dst_last  = last_byte[BYTE_W-1:6];
    rec.len       = int'(elem.len_m1) + 1;
    rec.mode      = mode;
    rec.desc      = desc;
    rec.writes    = 0;
    rec.lines     = int'(rec.dst_last - rec.dst_first) + 1;
    elems.push_back(rec);
    live.push_back(elems.size() - 1);
    if (mode != MODE_NONE) begin
      op_t op;
      op.kind = OP_ELEMENT;
      op.elem = elems.size() - 1;
      op.line = '0;
      op.data = '0;
      ops.push_back(op);
    end
    return elems.size() - 1;
  endfunction

  function automatic bit touches_set(bit [117:0] e, bit source);
    elem_t elem;
    bit [LINE_W-1:0] first;
    bit [LINE_W-1:0] last;
    bit [46:0] last_byte;
    elem = elem_t'(e);
    if (source) begin
      first = elem.src_line;
      last  = elem.src_line + LINE_W'(elem.len_m1 >> 6);
      foreach (poison_line[line]) if (line >= first && line <= last) return 1'b1;
    end else begin
      last_byte = {1'b0, elem.dst_byte} + 47'(elem.len_m1);
      first = elem.dst_byte[BYTE_W-1:6];
      last  = last_byte[BYTE_W-1:6];
      foreach (err_line[line]) if (line >= first && line <= last) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int desc_accepted(bit [255:0] data);
    desc_t      d;
    desc_rec_t  rec;
    logic [3:0] status;
    int         id;
    int         mode;
    bit         poisoned;
    bit         failed_write;
    d  = desc_t'(data);
    id = descs.size();
    rec.host      = d.host;
    rec.tag       = d.tag;
    rec.chain     = d.chain;
    rec.done      = 1'b0;
    rec.lost      = 1'b0;
    rec.accepted  = cycle;
    rec.completed = -1;
    rec.elem1     = -1;
    mode = MODE_COPY;
    if (aborting[d.host]) begin
      status = ST_CHAIN_ABORT;
      aborting[d.host] = d.chain;
      mode = MODE_NONE;
    end else begin
      status = check_element(d.elem0, d.host);
      if (status == ST_DONE && d.elem1_valid) status = check_element(d.elem1, d.host);
      if (status != ST_DONE) begin
        aborting[d.host] = d.chain;
        mode = MODE_NONE;
      end
    end
    rec.allowed = 16'(1) << status;
    if (mode == MODE_COPY) begin
      poisoned     = touches_set(d.elem0, 1'b1) || (d.elem1_valid && touches_set(d.elem1, 1'b1));
      failed_write = touches_set(d.elem0, 1'b0) || (d.elem1_valid && touches_set(d.elem1, 1'b0));
      if (poisoned) begin
        mode = MODE_POISON;
        rec.allowed = 16'(1) << POISON_STATUS;
      end else if (failed_write) begin
        rec.allowed = 16'(1) << ST_WRITE_ERROR;
      end
    end
    descs.push_back(rec);
    descs[id].elem0 = add_element(d.elem0, id, mode);
    if (d.elem1_valid) descs[id].elem1 = add_element(d.elem1, id, mode);
    host_queue[d.host].push_back(id);
    return id;
  endfunction

  // ---------------------------------------------------------------------------
  // Completion seen at the port
  // ---------------------------------------------------------------------------
  function automatic void remove_live(int e);
    foreach (live[i]) begin
      if (live[i] == e) begin
        live.delete(i);
        return;
      end
    end
  endfunction

  function automatic longint line_key(int e, bit [LINE_W-1:0] line);
    return (longint'(e) << 24) | longint'(line - elems[e].dst_first);
  endfunction

  // A copy that meets a stopped element may start once that element has
  // ended, before the stopped element's completion is taken. Its writes to
  // lines that the stopped element never wrote were then given to the stopped
  // element. Such a write, taken after this copy was accepted and with exactly
  // this copy's strobes, is moved to the copy.
  function automatic void claim_writes(int e);
    for (int k = 0; k < elems[e].lines; k++) begin
      bit [LINE_W-1:0] line;
      longint          own;
      line = elems[e].dst_first + LINE_W'(k);
      own  = line_key(e, line);
      if (line_seen.exists(own)) continue;
      for (int p = e - 1; p >= 0; p--) begin
        longint key;
        if (elems[p].mode == MODE_COPY || elems[p].mode == MODE_NONE) continue;
        if (line < elems[p].dst_first || line > elems[p].dst_last) continue;
        key = line_key(p, line);
        if (!line_seen.exists(key) || line_strb[key] != line_mask(e, line)) continue;
        if (line_cycle[key] <= descs[elems[e].desc].accepted) continue;
        line_seen[own]  = 1'b1;
        line_strb[own]  = line_strb[key];
        line_cycle[own] = line_cycle[key];
        line_seen.delete(key);
        elems[p].writes--;
        elems[e].writes++;
        break;
      end
    end
  endfunction

  function automatic void check_writes(int e);
    if (e < 0) return;
    if (elems[e].mode == MODE_COPY && elems[e].writes != elems[e].lines) claim_writes(e);
    case (elems[e].mode)
      MODE_COPY:
        if (elems[e].writes != elems[e].lines)
          fail($sformatf("element %0d completed with %0d of %0d lines written", e, elems[e].writes, elems[e].lines));
      MODE_POISON:
        if (elems[e].writes > elems[e].lines)
          fail($sformatf("element %0d wrote %0d lines of %0d", e, elems[e].writes, elems[e].lines));
      default: ;
    endcase
    remove_live(e);
  endfunction

  function automatic void completion(bit [63:0] data);
    cpl_t c;
    int   id;
    c = cpl_t'(data);
    completions++;
    if (c.reserved != '0) fail($sformatf("completion %h has reserved bits set", data));
    if (host_queue[c.host].size() == 0) begin
      fail($sformatf("completion for host %0d tag %0d with none outstanding", c.host, c.tag));
      return;
    end
    id = host_queue[c.host].pop_front();
    if (c.tag != descs[id].tag || c.chain != descs[id].chain || !descs[id].allowed[c.status]) begin
      fail($sformatf("host %0d completion tag %0d status %0d chain %0d, expected tag %0d status mask %b chain %0d",
                     c.host, c.tag, c.status, c.chain, descs[id].tag, descs[id].allowed[6:0], descs[id].chain));
    end
    descs[id].done      = 1'b1;
    descs[id].completed = cycle;
    if (c.status == ST_SRC_FAULT || c.status == ST_DST_FAULT) fault_count++;
    if (c.status == ST_POISON_READ || c.status == ST_POISON_DATA) poison_count++;
    if (c.status == ST_WRITE_ERROR) wrerr_count++;
    check_writes(descs[id].elem0);
    check_writes(descs[id].elem1);
  endfunction

  // ---------------------------------------------------------------------------
  // Write seen on a fabric port
  // ---------------------------------------------------------------------------
  function automatic void write_seen(bit [LINE_W-1:0] line, bit [63:0] strb, bit poison);
    bit [63:0] mask;
    longint    key;
    if (poison) fail($sformatf("write to line %h carries poison in the base revision", line));
    foreach (live[i]) begin
      int e;
      e = live[i];
      if (elems[e].mode == MODE_NONE) continue;
      if (line < elems[e].dst_first || line > elems[e].dst_last) continue;
      // noted for each element tried, so the one that takes the write keeps it
      if (!line_seen.exists(line_key(e, line))) begin
        line_strb[line_key(e, line)]  = strb;
        line_cycle[line_key(e, line)] = cycle;
      end
      key  = (longint'(e) << 24) | longint'(line - elems[e].dst_first);
      if (line_seen.exists(key)) continue;
      mask = line_mask(e, line);
      // a stopped element or one cut by a reset can leave a line partly written
      if (strb == mask || (elems[e].mode != MODE_COPY && (strb & ~mask) == '0)) begin
        line_seen[key] = 1'b1;
        elems[e].writes++;
        return;
      end
    end
    fail($sformatf("write to line %h with strobes %h belongs to no element in flight", line, strb));
    foreach (elems[e]) begin
      if (line >= elems[e].dst_first && line <= elems[e].dst_last)
        $display("  element %0d of descriptor %0d covers it: mode %0d, %0d of %0d lines written, strobes %h, completed %0d, lost %0d",
                 e, elems[e].desc, elems[e].mode, elems[e].writes, elems[e].lines, line_mask(e, line),
                 descs[elems[e].desc].done, descs[elems[e].desc].lost);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset: work in flight is lost, its destinations become unknown
  // ---------------------------------------------------------------------------
  function automatic void core_reset();
    foreach (live[i]) begin
      int e;
      e = live[i];
      if (elems[e].mode == MODE_COPY || elems[e].mode == MODE_POISON) elems[e].mode = MODE_ZOMBIE;
    end
    for (int h = 0; h < 256; h++) begin
      foreach (host_queue[h][i]) begin
        descs[host_queue[h][i]].lost = 1'b1;
        descs[host_queue[h][i]].done = 1'b1;
      end
      host_queue[h].delete();
      aborting[h] = 1'b0;
    end
  endfunction

  // zombies can write until the drain window has passed
  function automatic void forget_zombies();
    for (int i = live.size() - 1; i >= 0; i--) begin
      if (elems[live[i]].mode == MODE_ZOMBIE || descs[elems[live[i]].desc].lost) live.delete(i);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Host writes granted on the ordering port
  // ---------------------------------------------------------------------------
  function automatic void host_write(bit [LINE_W-1:0] line, bit [511:0] data, int before_elem);
    op_t op;
    op.kind = OP_HOST;
    op.elem = -1;
    op.line = line;
    op.data = data;
    if (before_elem < 0) begin
      ops.push_back(op);
      return;
    end
    for (int i = replayed; i < ops.size(); i++) begin
      if (ops[i].kind == OP_ELEMENT && ops[i].elem >= before_elem) begin
        ops.insert(i, op);
        return;
      end
    end
    ops.push_back(op);
  endfunction

  // move a host write once the order it took has been seen
  function automatic void move_host_write(bit [LINE_W-1:0] line, int before_elem);
    op_t op;
    for (int i = ops.size() - 1; i >= replayed; i--) begin
      if (ops[i].kind == OP_HOST && ops[i].line == line) begin
        op = ops[i];
        ops.delete(i);
        host_write(line, op.data, before_elem);
        return;
      end
    end
    fail($sformatf("no host write to line %h to move", line));
  endfunction

  // ---------------------------------------------------------------------------
  // Replay in element order
  // ---------------------------------------------------------------------------
  function automatic void apply_element(int e);
    int         offset;
    int         count;
    bit [LINE_W-1:0] line;
    bit [LINE_W-1:0] s0;
    bit [LINE_W-1:0] s1;
    bit [1023:0] joined;
    bit [127:0]  joined_unknown;
    bit [511:0]  fresh;
    bit [63:0]   fresh_unknown;
    bit [63:0]   mask;
    bit [511:0]  wide;
    offset = int'(elems[e].dst_byte[5:0]);
    count  = elems[e].lines;
    for (int k = 0; k < count; k++) begin
      line = elems[e].dst_first + LINE_W'(k);
      mask = line_mask(e, line);
      touch(line);
      if (elems[e].mode == MODE_ZOMBIE) begin
        exp_any[line] |= mask;
        continue;
      end
      if (elems[e].mode == MODE_COPY && err_line.exists(line)) continue;
      s1 = elems[e].src_line + LINE_W'(k);
      s0 = s1 - 1;
      joined         = {val_of(s1), val_of(s0)};
      joined_unknown = {unknown_of(s1), unknown_of(s0)};
      fresh          = 512'(joined >> ((64 - offset) * 8));
      fresh_unknown  = 64'(joined_unknown >> (64 - offset));
      wide           = expand(mask);
      if (elems[e].mode == MODE_COPY) begin
        exp_val[line]    = (exp_val[line] & ~wide) | (fresh & wide);
        exp_any[line]    = (exp_any[line] & ~mask) | (fresh_unknown & mask);
        exp_either[line] = exp_either[line] & ~mask;
      end else begin
        bit [63:0]  now_any;
        bit [63:0]  now_either;
        bit [511:0] either_wide;
        now_any     = ((exp_any[line] | exp_either[line]) | fresh_unknown) & mask;
        now_either  = mask & ~now_any;
        either_wide = expand(now_either);
        exp_alt[line]    = (exp_alt[line] & ~either_wide) | (exp_val[line] & either_wide);
        exp_val[line]    = (exp_val[line] & ~wide) | (fresh & wide);
        exp_any[line]    = (exp_any[line] & ~mask) | now_any;
        exp_either[line] = (exp_either[line] & ~mask) | now_either;
      end
    end
  endfunction

  function automatic void replay();
    while (replayed < ops.size()) begin
      if (ops[replayed].kind == OP_ELEMENT) begin
        apply_element(ops[replayed].elem);
      end else begin
        touch(ops[replayed].line);
        exp_val[ops[replayed].line]    = ops[replayed].data;
        exp_any[ops[replayed].line]    = '0;
        exp_either[ops[replayed].line] = '0;
      end
      replayed++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Comparison against the fabric's image
  // ---------------------------------------------------------------------------
  function automatic bit line_matches(bit [LINE_W-1:0] line, bit [511:0] actual);
    bit [511:0] value;
    bit [511:0] alt;
    bit [63:0]  any;
    bit [63:0]  either;
    value  = val_of(line);
    alt    = exp_alt.exists(line) ? exp_alt[line] : '0;
    any    = exp_any.exists(line) ? exp_any[line] : '0;
    either = exp_either.exists(line) ? exp_either[line] : '0;
    for (int b = 0; b < 64; b++) begin
      if (any[b]) continue;
      if (actual[b*8 +: 8] == value[b*8 +: 8]) continue;
      if (either[b] && actual[b*8 +: 8] == alt[b*8 +: 8]) continue;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit exp_first(output bit [LINE_W-1:0] line);
    return exp_val.first(line);
  endfunction

  function automatic bit exp_next(inout bit [LINE_W-1:0] line);
    return exp_val.next(line);
  endfunction

  // ---------------------------------------------------------------------------
  // Queries
  // ---------------------------------------------------------------------------
  function automatic int outstanding();
    int count;
    count = 0;
    for (int h = 0; h < 256; h++) count += host_queue[h].size();
    return count;
  endfunction

  function automatic bit accepted_before_all_done(longint limit);
    for (int h = 0; h < 256; h++) begin
      foreach (host_queue[h][i]) begin
        if (descs[host_queue[h][i]].accepted < limit) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit live_covers(bit [LINE_W-1:0] line);
    foreach (live[i]) begin
      int e;
      e = live[i];
      if (elems[e].mode == MODE_NONE) continue;
      if (line >= elems[e].src_line && line <= elems[e].src_last) return 1'b1;
      if (line >= elems[e].dst_first && line <= elems[e].dst_last) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    replayed       = 0;
    errors         = 0;
    fault_count    = 0;
    poison_count   = 0;
    wrerr_count    = 0;
    completions    = 0;
    for (int h = 0; h < 256; h++) aborting[h] = 1'b0;
  end

endmodule
