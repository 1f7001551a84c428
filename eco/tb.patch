diff -ruN a/tb/sgc_fabric.sv b/tb/sgc_fabric.sv
--- a/tb/sgc_fabric.sv	2026-12-24 01:45:14.064959053 +0000
+++ b/tb/sgc_fabric.sv	2026-12-24 01:45:55.442265656 +0000
@@ -114,7 +114,7 @@
     bit [LINE_W-1:0]    addr;
     bit [511:0]         data;
     bit [63:0]          strb;
-    bit                 poison;
+    bit [1:0]           poison;
     longint             time_seen;
     int                 epoch;
   } write_event_t;
@@ -186,6 +186,7 @@
   bit [BEAT_W-1:0]      wr_data_q    [2];
   bit [STRB_W-1:0]      wr_strb_q    [2];
   bit                   wr_last_q    [2];
+  bit                   wr_poison_q  [2];
 
   bit                   wr_mid       [2];
   longint               offer_start  [2];
@@ -344,7 +345,7 @@
     return 1'b0;
   endfunction
 
-  function automatic bit next_write(output bit [LINE_W-1:0] line, output bit [63:0] strb, output bit poison);
+  function automatic bit next_write(output bit [LINE_W-1:0] line, output bit [63:0] strb, output bit [1:0] poison);
     write_event_t item;
     if (wr_events.size() == 0) return 1'b0;
     item   = wr_events.pop_front();
@@ -454,18 +455,19 @@
       // writes
       if (checking && wr_valid[p]) begin
         if (wr_seen_q[p] && (wr_addr[p] != wr_addr_q[p] || wr_tag[p] != wr_tag_q[p] || wr_data[p] != wr_data_q[p]
-                             || wr_strb[p] != wr_strb_q[p] || wr_last[p] != wr_last_q[p]))
+                             || wr_strb[p] != wr_strb_q[p] || wr_last[p] != wr_last_q[p] || wr_poison[p] != wr_poison_q[p]))
           fail($sformatf("port %0d write beat changed while waiting for ready", p));
         if (quiet && !wr_mid[p])
           fail($sformatf("port %0d write to line %h inside the reset or drain window", p, wr_addr[p]));
       end
       if (wr_valid[p] && !wr_seen_q[p]) offer_start[p] = cycle;
-      wr_seen_q[p] = wr_valid[p] && !wr_ready_q[p];
-      wr_addr_q[p] = wr_addr[p];
-      wr_tag_q[p]  = wr_tag[p];
-      wr_data_q[p] = wr_data[p];
-      wr_strb_q[p] = wr_strb[p];
-      wr_last_q[p] = wr_last[p];
+      wr_seen_q[p]   = wr_valid[p] && !wr_ready_q[p];
+      wr_addr_q[p]   = wr_addr[p];
+      wr_tag_q[p]    = wr_tag[p];
+      wr_data_q[p]   = wr_data[p];
+      wr_strb_q[p]   = wr_strb[p];
+      wr_last_q[p]   = wr_last[p];
+      wr_poison_q[p] = wr_poison[p];
       if (wr_valid[p] && wr_ready_q[p]) begin
         if (!wr_mid[p]) begin
           if (checking && wr_last[p]) fail($sformatf("port %0d first beat of line %h has _last set", p, wr_addr[p]));
@@ -513,7 +515,7 @@
           seen.addr      = item.addr;
           seen.data      = item.data;
           seen.strb      = item.strb;
-          seen.poison    = beat0_poison[p] | wr_poison[p];
+          seen.poison    = {wr_poison[p], beat0_poison[p]};
           seen.time_seen = cycle;
           seen.epoch     = item.epoch;
           wr_events.push_back(seen);
diff -ruN a/tb/sgc_scoreboard.sv b/tb/sgc_scoreboard.sv
--- a/tb/sgc_scoreboard.sv	2026-12-24 01:45:14.065033282 +0000
+++ b/tb/sgc_scoreboard.sv	2026-12-24 01:45:45.732525685 +0000
@@ -15,14 +15,13 @@
   // ---------------------------------------------------------------------------
   localparam int MODE_COPY   = 0;
   localparam int MODE_NONE   = 1;
-  localparam int MODE_POISON = 2;
   localparam int MODE_ZOMBIE = 3;
 
   localparam int OP_ELEMENT  = 0;
   localparam int OP_HOST     = 1;
 
   // the status that a poisoned read gives in this revision
-  localparam logic [3:0] POISON_STATUS = ST_POISON_READ;
+  localparam logic [3:0] POISON_STATUS = ST_POISON_DATA;
 
   typedef struct {
     bit [7:0]  host;
@@ -73,15 +72,14 @@
   int          replayed;
 
   bit [511:0]  exp_val    [bit [LINE_W-1:0]];
-  bit [511:0]  exp_alt    [bit [LINE_W-1:0]];
   bit [63:0]   exp_any    [bit [LINE_W-1:0]];
-  bit [63:0]   exp_either [bit [LINE_W-1:0]];
 
   int          errors;
   longint      fault_count;
   longint      poison_count;
   longint      wrerr_count;
   longint      completions;
+  longint      poisoned_beats;
 
   function automatic void fail(string text);
     $display("BENCH FAIL scoreboard at cycle %0d: %s", cycle, text);
@@ -112,11 +110,16 @@
     return pattern(line);
   endfunction
 
+  // the fabric returns a poisoned line inverted, and the copy must carry that
+  function automatic bit [511:0] read_of(bit [LINE_W-1:0] line);
+    if (poison_line.exists(line)) return ~val_of(line);
+    return val_of(line);
+  endfunction
+
   function automatic bit [63:0] unknown_of(bit [LINE_W-1:0] line);
     bit [63:0] out;
     out = '0;
     if (exp_any.exists(line)) out |= exp_any[line];
-    if (exp_either.exists(line)) out |= exp_either[line];
     return out;
   endfunction
 
@@ -138,11 +141,24 @@
     return out;
   endfunction
 
+  // beats that take a strobed byte from a poisoned source line
+  function automatic bit [1:0] beat_poison(int e, bit [LINE_W-1:0] line, bit [63:0] strb);
+    longint position;
+    longint source;
+    bit [1:0] out;
+    out = '0;
+    for (int b = 0; b < 64; b++) begin
+      if (!strb[b]) continue;
+      position = longint'(line) * 64 + b - longint'(elems[e].dst_byte);
+      source   = longint'(elems[e].src_line) + (position >> 6);
+      if (poison_line.exists(source[LINE_W-1:0])) out[b / 32] = 1'b1;
+    end
+    return out;
+  endfunction
+
   function automatic void touch(bit [LINE_W-1:0] line);
     if (!exp_val.exists(line))    exp_val[line]    = pattern(line);
     if (!exp_any.exists(line))    exp_any[line]    = '0;
-    if (!exp_either.exists(line)) exp_either[line] = '0;
-    if (!exp_alt.exists(line))    exp_alt[line]    = '0;
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -268,7 +284,6 @@
       poisoned     = touches_set(d.elem0, 1'b1) || (d.elem1_valid && touches_set(d.elem1, 1'b1));
       failed_write = touches_set(d.elem0, 1'b0) || (d.elem1_valid && touches_set(d.elem1, 1'b0));
       if (poisoned) begin
-        mode = MODE_POISON;
         rec.allowed = 16'(1) << POISON_STATUS;
       end else if (failed_write) begin
         rec.allowed = 16'(1) << ST_WRITE_ERROR;
@@ -299,9 +314,6 @@
       MODE_COPY:
         if (elems[e].writes != elems[e].lines)
           fail($sformatf("element %0d completed with %0d of %0d lines written", e, elems[e].writes, elems[e].lines));
-      MODE_POISON:
-        if (elems[e].writes > elems[e].lines)
-          fail($sformatf("element %0d wrote %0d lines of %0d", e, elems[e].writes, elems[e].lines));
       default: ;
     endcase
     remove_live(e);
@@ -334,10 +346,11 @@
   // ---------------------------------------------------------------------------
   // Write seen on a fabric port
   // ---------------------------------------------------------------------------
-  function automatic void write_seen(bit [LINE_W-1:0] line, bit [63:0] strb, bit poison);
+  function automatic void write_seen(bit [LINE_W-1:0] line, bit [63:0] strb, bit [1:0] poison);
     bit [63:0] mask;
+    bit [1:0]  expected;
     longint    key;
-    if (poison) fail($sformatf("write to line %h carries poison in the base revision", line));
+    poisoned_beats += poison[0] + poison[1];
     foreach (live[i]) begin
       int e;
       e = live[i];
@@ -346,10 +359,14 @@
       key  = (longint'(e) << 24) | longint'(line - elems[e].dst_first);
       if (line_seen.exists(key)) continue;
       mask = line_mask(e, line);
-      // a stopped element or one cut by a reset can leave a line partly written
+      // an element cut by a reset can leave a line partly written
       if (strb == mask || (elems[e].mode != MODE_COPY && (strb & ~mask) == '0)) begin
         line_seen[key] = 1'b1;
         elems[e].writes++;
+        expected = beat_poison(e, line, strb);
+        if (poison != expected)
+          fail($sformatf("write to line %h of element %0d with strobes %h has _poison %b on beats 1 and 0, expected %b",
+                         line, e, strb, poison, expected));
         return;
       end
     end
@@ -369,7 +386,7 @@
     foreach (live[i]) begin
       int e;
       e = live[i];
-      if (elems[e].mode == MODE_COPY || elems[e].mode == MODE_POISON) elems[e].mode = MODE_ZOMBIE;
+      if (elems[e].mode == MODE_COPY) elems[e].mode = MODE_ZOMBIE;
     end
     for (int h = 0; h < 256; h++) begin
       foreach (host_queue[h][i]) begin
@@ -449,30 +466,16 @@
         exp_any[line] |= mask;
         continue;
       end
-      if (elems[e].mode == MODE_COPY && err_line.exists(line)) continue;
+      if (err_line.exists(line)) continue;
       s1 = elems[e].src_line + LINE_W'(k);
       s0 = s1 - 1;
-      joined         = {val_of(s1), val_of(s0)};
+      joined         = {read_of(s1), read_of(s0)};
       joined_unknown = {unknown_of(s1), unknown_of(s0)};
       fresh          = 512'(joined >> ((64 - offset) * 8));
       fresh_unknown  = 64'(joined_unknown >> (64 - offset));
       wide           = expand(mask);
-      if (elems[e].mode == MODE_COPY) begin
-        exp_val[line]    = (exp_val[line] & ~wide) | (fresh & wide);
-        exp_any[line]    = (exp_any[line] & ~mask) | (fresh_unknown & mask);
-        exp_either[line] = exp_either[line] & ~mask;
-      end else begin
-        bit [63:0]  now_any;
-        bit [63:0]  now_either;
-        bit [511:0] either_wide;
-        now_any     = ((exp_any[line] | exp_either[line]) | fresh_unknown) & mask;
-        now_either  = mask & ~now_any;
-        either_wide = expand(now_either);
-        exp_alt[line]    = (exp_alt[line] & ~either_wide) | (exp_val[line] & either_wide);
-        exp_val[line]    = (exp_val[line] & ~wide) | (fresh & wide);
-        exp_any[line]    = (exp_any[line] & ~mask) | now_any;
-        exp_either[line] = (exp_either[line] & ~mask) | now_either;
-      end
+      exp_val[line] = (exp_val[line] & ~wide) | (fresh & wide);
+      exp_any[line] = (exp_any[line] & ~mask) | (fresh_unknown & mask);
     end
   endfunction
 
@@ -484,7 +487,6 @@
         touch(ops[replayed].line);
         exp_val[ops[replayed].line]    = ops[replayed].data;
         exp_any[ops[replayed].line]    = '0;
-        exp_either[ops[replayed].line] = '0;
       end
       replayed++;
     end
@@ -495,17 +497,12 @@
   // ---------------------------------------------------------------------------
   function automatic bit line_matches(bit [LINE_W-1:0] line, bit [511:0] actual);
     bit [511:0] value;
-    bit [511:0] alt;
     bit [63:0]  any;
-    bit [63:0]  either;
-    value  = val_of(line);
-    alt    = exp_alt.exists(line) ? exp_alt[line] : '0;
-    any    = exp_any.exists(line) ? exp_any[line] : '0;
-    either = exp_either.exists(line) ? exp_either[line] : '0;
+    value = val_of(line);
+    any   = exp_any.exists(line) ? exp_any[line] : '0;
     for (int b = 0; b < 64; b++) begin
       if (any[b]) continue;
       if (actual[b*8 +: 8] == value[b*8 +: 8]) continue;
-      if (either[b] && actual[b*8 +: 8] == alt[b*8 +: 8]) continue;
       return 1'b0;
     end
     return 1'b1;
@@ -556,6 +553,7 @@
     poison_count   = 0;
     wrerr_count    = 0;
     completions    = 0;
+    poisoned_beats = 0;
     for (int h = 0; h < 256; h++) aborting[h] = 1'b0;
   end
 
diff -ruN a/tb/sgc_tb.sv b/tb/sgc_tb.sv
--- a/tb/sgc_tb.sv	2026-12-24 01:45:14.065139191 +0000
+++ b/tb/sgc_tb.sv	2026-12-24 02:33:26.959501704 +0000
@@ -638,7 +638,7 @@
   always @(negedge clk) begin
     bit [LINE_W-1:0] line;
     bit [63:0]       strb;
-    bit              poison;
+    bit [1:0]        poison;
     bit              edge_next;
 
     // AXI4-Lite reset as the next clk_axil edge will see it
@@ -963,6 +963,16 @@
     if (was_read(line)) fail($sformatf("%s: line %h was read at cycle %0d", what, line, u_fabric.first_rd[line[39:0]]));
   endtask
 
+  function automatic void expect_copied(int elem, string what);
+    if (u_sb.elems[elem].writes != u_sb.elems[elem].lines)
+      fail($sformatf("%s: element %0d wrote %0d of its %0d lines", what, elem, u_sb.elems[elem].writes, u_sb.elems[elem].lines));
+  endfunction
+
+  function automatic void expect_poisoned_beats(longint start_count, int count, string what);
+    if (u_sb.poisoned_beats - start_count != count)
+      fail($sformatf("%s: %0d write beats carried _poison, expected %0d", what, u_sb.poisoned_beats - start_count, count));
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Ordering requests
   // ---------------------------------------------------------------------------
@@ -2210,17 +2220,46 @@
   // ---------------------------------------------------------------------------
   task automatic run_poison();
     longint     t_err;
+    longint     beats;
     bit [117:0] e0;
     bit [117:0] e1;
     bit [117:0] blocker;
     bit [31:0]  data;
     int         first;
+    int         late;
+    int         id_src;
+    int         id_dst;
 
     set_enable(1'b1);
     u_fabric.rd_jitter = 60;
 
+    // one poisoned line, aligned and at destination offset 16 (DR-09)
+    for (int offset = 0; offset <= 16; offset += 16) begin
+      beats = u_sb.poisoned_beats;
+      e0 = fresh(3, 20 * 64, offset);
+      mark_poison(src_of(e0) + 7);
+      first = send(3, 1'b0, e0);
+      wait_idle(3000, "poison offset");
+      expect_copied(first, "poison offset");
+      expect_poisoned_beats(beats, (offset == 0) ? 2 : 3, "poison offset");
+    end
+
+    // poison on the last line, which spreads over two lines or lands in one beat
+    beats = u_sb.poisoned_beats;
+    e0 = fresh(3, 10 * 64 + 56, 16);
+    mark_poison(src_of(e0) + 10);
+    e1 = fresh(4, 5 * 64 + 20);
+    mark_poison(src_of(e1) + 5);
+    first = send(3, 1'b0, e0);
+    late  = send(4, 1'b0, e1);
+    wait_idle(3000, "poison last line");
+    expect_copied(first, "poison last line");
+    expect_copied(late, "poison last line");
+    expect_poisoned_beats(beats, 4, "poison last line");
+
     // poisoned line in a two-lane descriptor, then more work (DR-08)
     for (int which = 0; which < 2; which++) begin
+      beats = u_sb.poisoned_beats;
       e0 = fresh(1, 64 * 64);
       e1 = fresh(1, 65536, 8);
       if (which == 0) mark_poison(src_of(e0) + 2);
@@ -2230,22 +2269,22 @@
       void'(send(1, 1'b0, fresh(1, 8192, 3), 1'b1, fresh(1, 8192)));
       void'(send(2, 1'b0, fresh(2, 8192), 1'b1, fresh(2, 4096, 17)));
       wait_idle(20000, "poison two lanes");
-      if (u_sb.elems[first + (1 - which)].writes > 512)
-        fail($sformatf("poison two lanes: the sibling element wrote %0d lines after the poisoned read",
-                       u_sb.elems[first + (1 - which)].writes));
+      expect_copied(first, "poison two lanes");
+      expect_copied(first + 1, "poison two lanes");
+      expect_poisoned_beats(beats, (which == 0) ? 2 : 3, "poison two lanes");
     end
 
-    // an abort sent for one descriptor never stands for a later sibling's own
+    // siblings of poisoned elements run to their ends on every lane
     u_fabric.poison_beats = 0;
     for (int lanes_held = 0; lanes_held < LANES; lanes_held++) begin
       bit [117:0] held [$];
       int         early;
-      int         late;
       for (int i = 0; i < lanes_held; i++) begin
         held.push_back(fresh(3, 64));
         hold_acks(dst_line_of(held[i]), 1);
         void'(send(3, 1'b0, held[i]));
       end
+      beats = u_sb.poisoned_beats;
       e0 = fresh(1, 4096);
       mark_poison(src_of(e0));
       early = send(1, 1'b0, e0, 1'b1, fresh(1, 65536, 5));
@@ -2257,27 +2296,67 @@
       wait_cycles(150);
       foreach (held[i]) release_acks(dst_line_of(held[i]), 1);
       wait_idle(20000, "poison later sibling");
-      if (u_sb.elems[early + 1].writes > 512)
-        fail($sformatf("poison later sibling: the first sibling wrote %0d lines after the poisoned read", u_sb.elems[early + 1].writes));
-      if (u_sb.elems[late].writes > 512)
-        fail($sformatf("poison later sibling: the second sibling wrote %0d lines after the poisoned read", u_sb.elems[late].writes));
+      for (int k = 0; k < 2; k++) begin
+        expect_copied(early + k, "poison later sibling");
+        expect_copied(late + k, "poison later sibling");
+      end
+      expect_poisoned_beats(beats, 4, "poison later sibling");
     end
 
-    // the sibling waits at the hazard check, so it copies nothing
+    // the sibling waits at the hazard check for the blocker, then copies
     u_fabric.poison_beats = 0;
     blocker = fresh(1, 128);
     hold_acks(dst_line_of(blocker), 3);
     void'(send(1, 1'b0, blocker));
-    wait_written(dst_line_of(blocker) + 1, 400, "poison refused sibling");
+    wait_written(dst_line_of(blocker) + 1, 400, "poison waiting sibling");
     e0 = fresh(1, 512);
     e1 = element(1, 1, dst_line_of(blocker), alloc_dst(1, 3) * 64, 128);
     mark_poison(src_of(e0));
     first = send(1, 1'b0, e0, 1'b1, e1);
     wait_cycles(300);
-    release_acks(dst_line_of(blocker), 3);
-    wait_idle(3000, "poison refused sibling");
     if (u_sb.elems[first + 1].writes != 0)
-      fail("poison refused sibling: the sibling element that had not started was copied");
+      fail("poison waiting sibling: the sibling was copied before the blocker ended");
+    release_acks(dst_line_of(blocker), 3);
+    wait_idle(3000, "poison waiting sibling");
+    expect_copied(first, "poison waiting sibling");
+    expect_copied(first + 1, "poison waiting sibling");
+
+    // host writes held on a poisoned source line and on a destination line that takes its bytes
+    beats = u_sb.poisoned_beats;
+    e0 = fresh(1, 32 * 64, 16);
+    mark_poison(src_of(e0) + 12);
+    hold_rsps(src_of(e0) + 12, 1);
+    hold_acks(dst_line_of(e0) + 13, 1);
+    first = send(1, 1'b0, e0);
+    wait_read(src_of(e0) + 12, 400, "poison held host write");
+    id_src = request(src_of(e0) + 12, 3, 1'b1, host_data(21));
+    id_dst = request(dst_line_of(e0) + 13, 4, 1'b1, host_data(22));
+    wait_cycles(200);
+    if (granted(id_src) || granted(id_dst))
+      fail("poison held host write: a host write was granted before the copy had read the poisoned line");
+    release_rsps(src_of(e0) + 12, 1);
+    wait_granted(id_src, 400, "poison held host write on the source");
+    wait_written(dst_line_of(e0) + 13, 400, "poison held host write");
+    wait_cycles(100);
+    if (granted(id_dst))
+      fail("poison held host write: the destination's host write was granted before the copy's write was acknowledged");
+    release_acks(dst_line_of(e0) + 13, 1);
+    wait_granted(id_dst, 400, "poison held host write on the destination");
+    wait_idle(3000, "poison held host write");
+    expect_copied(first, "poison held host write");
+    expect_poisoned_beats(beats, 3, "poison held host write");
+
+    // completions of one host in descriptor order, short copies behind poisoned ones
+    beats = u_sb.poisoned_beats;
+    for (int i = 0; i < 4; i++) begin
+      e0 = fresh(2, 8192, 16 * (i % 2));
+      mark_poison(src_of(e0) + 40 + 20 * i);
+      void'(send(2, 1'b0, e0));
+      void'(send(2, 1'b0, fresh(2, 64)));
+      void'(send(3, 1'b0, fresh(3, 128, 5)));
+    end
+    wait_idle(8000, "poison completion order");
+    expect_poisoned_beats(beats, 10, "poison completion order");
 
     // short poisoned copies, single and in chains
     for (int i = 0; i < 6; i++) begin
@@ -2465,12 +2544,11 @@
   endfunction
 
   // Element 1 reads the line that the blocker writes, so it waits at the
-  // hazard check until element 0 has ended on its poisoned read and the
+  // hazard check until element 0 has copied its poisoned line and the
   // blocker has ended, and is then sent to a lane with its descriptor already
-  // poisoned. Its responses are held back meanwhile, so a lane that never
-  // stops it copies every line once they are let go. The held copies belong
-  // to hosts 2 and 3, except a blocker, which the sibling of host 1 must be
-  // allowed to read.
+  // poisoned. Its responses are held back meanwhile, and the lane must copy
+  // every line once they are let go. The held copies belong to hosts 2 and 3,
+  // except a blocker, which the sibling of host 1 must be allowed to read.
   task automatic abort_case(int entry, int lane);
     int         steps [$];
     int         last_fill;
@@ -2483,8 +2561,9 @@
     bit [117:0] e0;
     bit [117:0] e1;
     string      what;
+    longint     beats;
 
-    what    = $sformatf("abort at entry %0d, lane %0d", entry, lane);
+    what    = $sformatf("poisoned sibling at entry %0d, lane %0d", entry, lane);
     blocker = plan_blocker[entry][lane];
     state   = plan_target[entry][lane];
     while (state != 0) begin
@@ -2532,6 +2611,7 @@
     e1  = element(1, 1, dst, alloc_dst(1, 9) * 64 + 16, 512);
     mark_poison(src_of(e0));
     hold_rsps(dst, 8);
+    beats = u_sb.poisoned_beats;
     first = send(1, 1'b0, e0, 1'b1, e1);
     wait_event("rd", src_of(e0), 300, what, at);
     if (at >= 0 && u_fabric.first_lane[40'(src_of(e0))] != plan_lane(state))
@@ -2546,12 +2626,12 @@
     end
     release_rsps(dst, 8);
     wait_cycles(150);
-    if (u_sb.elems[first + 1].writes != 0)
-      fail($sformatf("%s: the sibling of a poisoned read wrote %0d lines, so it was not stopped",
-                     what, u_sb.elems[first + 1].writes));
 
     for (int e = 0; e < HAZ_ENTRIES; e++) if (plan_field(state, e) != 0) release_acks(dst_line_of(held[e]), 1);
     wait_idle(3000, what);
+    expect_copied(first, what);
+    expect_copied(first + 1, what);
+    expect_poisoned_beats(beats, 2, what);
   endtask
 
   task automatic run_abort();
@@ -3348,7 +3428,7 @@
       "overlap":      budget = 40000;
       "ordering":     budget = 60000;
       "faults":       budget = 25000;
-      "poison":       budget = 30000;
+      "poison":       budget = 60000;
       "backpressure": budget = 60000;
       "core_reset":   budget = 30000;
       "axil_reset":   budget = 40000;
