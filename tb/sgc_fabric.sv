// =============================================================================
// sgc_fabric.sv : two fabric ports over one sparse memory image
// =============================================================================

`timescale 1ns/1ps

module sgc_fabric
  import sgc_pkg::*;
(
  input  longint               cycle,

  output logic                 fab0_rd_req_ready,
  input  logic                 fab0_rd_req_valid,
  input  logic [LINE_W-1:0]    fab0_rd_req_addr,
  input  logic [FAB_TAG_W-1:0] fab0_rd_req_tag,
  output logic                 fab0_rd_rsp_valid,
  input  logic                 fab0_rd_rsp_ready,
  output logic [FAB_TAG_W-1:0] fab0_rd_rsp_tag,
  output logic [BEAT_W-1:0]    fab0_rd_rsp_data,
  output logic                 fab0_rd_rsp_last,
  output logic                 fab0_rd_rsp_poison,
  input  logic                 fab0_wr_valid,
  output logic                 fab0_wr_ready,
  input  logic [LINE_W-1:0]    fab0_wr_addr,
  input  logic [FAB_TAG_W-1:0] fab0_wr_tag,
  input  logic [BEAT_W-1:0]    fab0_wr_data,
  input  logic [STRB_W-1:0]    fab0_wr_strb,
  input  logic                 fab0_wr_last,
  input  logic                 fab0_wr_poison,
  output logic                 fab0_wr_ack_valid,
  output logic [FAB_TAG_W-1:0] fab0_wr_ack_tag,
  output logic                 fab0_wr_ack_err,

  output logic                 fab1_rd_req_ready,
  input  logic                 fab1_rd_req_valid,
  input  logic [LINE_W-1:0]    fab1_rd_req_addr,
  input  logic [FAB_TAG_W-1:0] fab1_rd_req_tag,
  output logic                 fab1_rd_rsp_valid,
  input  logic                 fab1_rd_rsp_ready,
  output logic [FAB_TAG_W-1:0] fab1_rd_rsp_tag,
  output logic [BEAT_W-1:0]    fab1_rd_rsp_data,
  output logic                 fab1_rd_rsp_last,
  output logic                 fab1_rd_rsp_poison,
  input  logic                 fab1_wr_valid,
  output logic                 fab1_wr_ready,
  input  logic [LINE_W-1:0]    fab1_wr_addr,
  input  logic [FAB_TAG_W-1:0] fab1_wr_tag,
  input  logic [BEAT_W-1:0]    fab1_wr_data,
  input  logic [STRB_W-1:0]    fab1_wr_strb,
  input  logic                 fab1_wr_last,
  input  logic                 fab1_wr_poison,
  output logic                 fab1_wr_ack_valid,
  output logic [FAB_TAG_W-1:0] fab1_wr_ack_tag,
  output logic                 fab1_wr_ack_err
);

  // ---------------------------------------------------------------------------
  // Settings, written by the testbench
  // ---------------------------------------------------------------------------
  int          rd_latency        = 24;
  int          rd_jitter         = 16;
  int          ack_latency       = 40;
  int          ack_jitter        = 16;
  int          rd_req_ready_pct  = 100;
  int          rsp_valid_pct     = 100;
  int          wr_ready_pct      = 100;
  int          port_sel          = 0;
  int          poison_beats      = 3;
  int          rsp_gap_pct       = 0;
  int          rsp_gap_max       = 0;
  bit          pause_rsp         = 1'b0;
  bit          pause_ack         = 1'b0;
  bit          stall_after_beat0 = 1'b0;
  int          stall_cycles      = 0;
  bit          checking          = 1'b0;
  bit          enabled           = 1'b0;
  longint      quiet_from        = -1;
  longint      quiet_until       = -1;
  longint      cut_from          = -1;
  bit          cut_seen          = 1'b0;
  longint unsigned rng           = 64'h1234_5678_9ABC_DEF1;

  // ---------------------------------------------------------------------------
  // Memory image and line sets
  // ---------------------------------------------------------------------------
  bit [511:0]  mem         [bit [LINE_W-1:0]];
  bit          poison_line [bit [LINE_W-1:0]];
  bit          err_line    [bit [LINE_W-1:0]];
  bit          hold_rsp    [bit [LINE_W-1:0]];
  bit          hold_ack    [bit [LINE_W-1:0]];

  // ---------------------------------------------------------------------------
  // Outstanding work
  // ---------------------------------------------------------------------------
  typedef struct {
    bit [LINE_W-1:0]    addr;
    bit [FAB_TAG_W-1:0] tag;
    longint             due;
    int                 epoch;
    bit                 spurious;
  } read_t;

  typedef struct {
    bit [LINE_W-1:0]    addr;
    bit [FAB_TAG_W-1:0] tag;
    bit [511:0]         data;
    bit [63:0]          strb;
    longint             due;
    int                 epoch;
    bit                 spurious;
  } write_t;

  typedef struct {
    bit [LINE_W-1:0]    addr;
    bit [511:0]         data;
    bit [63:0]          strb;
    bit                 poison;
    longint             time_seen;
    int                 epoch;
  } write_event_t;

  read_t        rd_pend   [2][$];
  write_t       ack_pend  [2][$];
  write_event_t wr_events [$];

  bit           rd_tag_busy [128];
  bit           wr_tag_busy [128];
  int           rd_line_out [bit [LINE_W-1:0]];
  int           wr_line_out [bit [LINE_W-1:0]];
  int           rd_count    [bit [LINE_W-1:0]];
  longint       first_rd    [bit [LINE_W-1:0]];
  int           first_lane  [bit [LINE_W-1:0]];
  longint       last_rsp    [bit [LINE_W-1:0]];
  longint       first_wr    [bit [LINE_W-1:0]];
  longint       last_wr     [bit [LINE_W-1:0]];
  bit           log_wr_lanes;
  int           wr_lane_log [2][$];
  longint       last_ack    [bit [LINE_W-1:0]];
  int           epoch;
  int           errors;
  longint       drops_expected;
  longint       rd_lines [2];
  longint       wr_lines [2];
  longint       rd_requests;
  longint       acks_sent;

  // ---------------------------------------------------------------------------
  // Port state
  // ---------------------------------------------------------------------------
  logic                 rd_req_valid [2];
  logic [LINE_W-1:0]    rd_req_addr  [2];
  logic [FAB_TAG_W-1:0] rd_req_tag   [2];
  logic                 rd_rsp_ready [2];
  logic                 wr_valid     [2];
  logic [LINE_W-1:0]    wr_addr      [2];
  logic [FAB_TAG_W-1:0] wr_tag       [2];
  logic [BEAT_W-1:0]    wr_data      [2];
  logic [STRB_W-1:0]    wr_strb      [2];
  logic                 wr_last      [2];
  logic                 wr_poison    [2];

  bit                   req_ready_q  [2];
  bit                   wr_ready_q   [2];
  bit                   rsp_busy     [2];
  bit                   rsp_beat     [2];
  read_t                rsp_cur      [2];
  bit [511:0]           rsp_line     [2];
  bit [1:0]             rsp_poison   [2];
  bit                   rsp_valid_q  [2];
  bit [FAB_TAG_W-1:0]   rsp_tag_q    [2];
  bit [BEAT_W-1:0]      rsp_data_q   [2];
  bit                   rsp_last_q   [2];
  bit                   rsp_poison_q [2];
  int                   rsp_gap_left [2];
  bit                   ack_valid_q  [2];
  bit [FAB_TAG_W-1:0]   ack_tag_q    [2];
  bit                   ack_err_q    [2];
  int                   stall_left   [2];

  bit                   req_seen_q   [2];
  bit [LINE_W-1:0]      req_addr_q   [2];
  bit [FAB_TAG_W-1:0]   req_tag_q    [2];
  bit                   wr_seen_q    [2];
  bit [LINE_W-1:0]      wr_addr_q    [2];
  bit [FAB_TAG_W-1:0]   wr_tag_q     [2];
  bit [BEAT_W-1:0]      wr_data_q    [2];
  bit [STRB_W-1:0]      wr_strb_q    [2];
  bit                   wr_last_q    [2];

  bit                   wr_mid       [2];
  longint               offer_start  [2];
  bit [LINE_W-1:0]      beat0_addr   [2];
  bit [FAB_TAG_W-1:0]   beat0_tag    [2];
  bit [BEAT_W-1:0]      beat0_data   [2];
  bit [STRB_W-1:0]      beat0_strb   [2];
  bit                   beat0_poison [2];
  int                   beat0_epoch  [2];

  write_t               inject_ack   [2][$];
  read_t                inject_rsp   [2][$];

  // ---------------------------------------------------------------------------
  // Pin mapping
  // ---------------------------------------------------------------------------
  assign rd_req_valid[0] = fab0_rd_req_valid;
  assign rd_req_addr[0]  = fab0_rd_req_addr;
  assign rd_req_tag[0]   = fab0_rd_req_tag;
  assign rd_rsp_ready[0] = fab0_rd_rsp_ready;
  assign wr_valid[0]     = fab0_wr_valid;
  assign wr_addr[0]      = fab0_wr_addr;
  assign wr_tag[0]       = fab0_wr_tag;
  assign wr_data[0]      = fab0_wr_data;
  assign wr_strb[0]      = fab0_wr_strb;
  assign wr_last[0]      = fab0_wr_last;
  assign wr_poison[0]    = fab0_wr_poison;
  assign rd_req_valid[1] = fab1_rd_req_valid;
  assign rd_req_addr[1]  = fab1_rd_req_addr;
  assign rd_req_tag[1]   = fab1_rd_req_tag;
  assign rd_rsp_ready[1] = fab1_rd_rsp_ready;
  assign wr_valid[1]     = fab1_wr_valid;
  assign wr_addr[1]      = fab1_wr_addr;
  assign wr_tag[1]       = fab1_wr_tag;
  assign wr_data[1]      = fab1_wr_data;
  assign wr_strb[1]      = fab1_wr_strb;
  assign wr_last[1]      = fab1_wr_last;
  assign wr_poison[1]    = fab1_wr_poison;

  assign fab0_rd_req_ready  = req_ready_q[0];
  assign fab0_rd_rsp_valid  = rsp_valid_q[0];
  assign fab0_rd_rsp_tag    = rsp_tag_q[0];
  assign fab0_rd_rsp_data   = rsp_data_q[0];
  assign fab0_rd_rsp_last   = rsp_last_q[0];
  assign fab0_rd_rsp_poison = rsp_poison_q[0];
  assign fab0_wr_ready      = wr_ready_q[0];
  assign fab0_wr_ack_valid  = ack_valid_q[0];
  assign fab0_wr_ack_tag    = ack_tag_q[0];
  assign fab0_wr_ack_err    = ack_err_q[0];
  assign fab1_rd_req_ready  = req_ready_q[1];
  assign fab1_rd_rsp_valid  = rsp_valid_q[1];
  assign fab1_rd_rsp_tag    = rsp_tag_q[1];
  assign fab1_rd_rsp_data   = rsp_data_q[1];
  assign fab1_rd_rsp_last   = rsp_last_q[1];
  assign fab1_rd_rsp_poison = rsp_poison_q[1];
  assign fab1_wr_ready      = wr_ready_q[1];
  assign fab1_wr_ack_valid  = ack_valid_q[1];
  assign fab1_wr_ack_tag    = ack_tag_q[1];
  assign fab1_wr_ack_err    = ack_err_q[1];

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0];
  endfunction

  function automatic bit chance(int pct);
    if (pct >= 100) return 1'b1;
    if (pct <= 0) return 1'b0;
    return (rand32() % 100) < pct;
  endfunction

  function automatic void fail(string text);
    $display("BENCH FAIL fabric at cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // default contents, the same function as the reference model's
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

  function automatic bit [511:0] mem_line(bit [LINE_W-1:0] line);
    if (mem.exists(line)) return mem[line];
    return pattern(line);
  endfunction

  function automatic void host_write(bit [LINE_W-1:0] line, bit [511:0] data);
    mem[line] = data;
  endfunction

  function automatic bit port_of(bit [LINE_W-1:0] line);
    int bit_index;
    bit_index = (port_sel > LINE_W - 1) ? LINE_W - 1 : port_sel;
    return line[bit_index];
  endfunction

  function automatic bit mem_first(output bit [LINE_W-1:0] line);
    return mem.first(line);
  endfunction

  function automatic bit mem_next(inout bit [LINE_W-1:0] line);
    return mem.next(line);
  endfunction

  function automatic int lane_reads(int lane);
    int count;
    count = 0;
    for (int p = 0; p < 2; p++) begin
      foreach (rd_pend[p][i]) begin
        if (rd_pend[p][i].tag[6:5] == lane && rd_pend[p][i].epoch == epoch && !rd_pend[p][i].spurious) count++;
      end
      if (rsp_busy[p] && rsp_cur[p].tag[6:5] == lane && rsp_cur[p].epoch == epoch) count++;
    end
    return count;
  endfunction

  function automatic int reads_outstanding();
    int count;
    count = 0;
    for (int p = 0; p < 2; p++) count += rd_pend[p].size() + int'(rsp_busy[p]);
    return count;
  endfunction

  function automatic int writes_outstanding();
    int count;
    count = 0;
    for (int p = 0; p < 2; p++) count += ack_pend[p].size() + int'(wr_mid[p]);
    return count;
  endfunction

  // a read or write of the line that has started and not finished
  function automatic bit line_busy(bit [LINE_W-1:0] line);
    if (rd_line_out.exists(line) && rd_line_out[line] > 0) return 1'b1;
    if (wr_line_out.exists(line) && wr_line_out[line] > 0) return 1'b1;
    for (int p = 0; p < 2; p++) begin
      if (rd_req_valid[p] && rd_req_addr[p] == line) return 1'b1;
      if (wr_valid[p] && wr_addr[p] == line) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit next_write(output bit [LINE_W-1:0] line, output bit [63:0] strb, output bit poison);
    write_event_t item;
    if (wr_events.size() == 0) return 1'b0;
    item   = wr_events.pop_front();
    line   = item.addr;
    strb   = item.strb;
    poison = item.poison;
    return 1'b1;
  endfunction

  function automatic bit cut_pending();
    return (wr_mid[0] && stall_left[0] > 4) || (wr_mid[1] && stall_left[1] > 4);
  endfunction

  function automatic void new_epoch();
    epoch++;
    rd_line_out.delete();
  endfunction

  function automatic void add_spurious_rsp(int port, bit [FAB_TAG_W-1:0] tag);
    read_t item;
    item.addr     = '0;
    item.tag      = tag;
    item.due      = cycle;
    item.epoch    = epoch;
    item.spurious = 1'b1;
    inject_rsp[port].push_back(item);
  endfunction

  function automatic void add_spurious_ack(int port, bit [FAB_TAG_W-1:0] tag);
    write_t item;
    item.addr     = '0;
    item.tag      = tag;
    item.data     = '0;
    item.strb     = '0;
    item.due      = cycle;
    item.epoch    = epoch;
    item.spurious = 1'b1;
    inject_ack[port].push_back(item);
  endfunction

  // ---------------------------------------------------------------------------
  // Transfers at the rising edge that ends this cycle, after drive() has set
  // this cycle's inputs; state changes here reach the pins at the next drive()
  // ---------------------------------------------------------------------------
  function automatic void sample();
    bit quiet;
    quiet = quiet_from >= 0 && cycle >= quiet_from && cycle < quiet_until;
    for (int p = 0; p < 2; p++) begin

      // read requests
      if (checking && rd_req_valid[p]) begin
        if (quiet) fail($sformatf("port %0d read request to line %h inside the reset or drain window", p, rd_req_addr[p]));
        if (req_seen_q[p] && (rd_req_addr[p] != req_addr_q[p] || rd_req_tag[p] != req_tag_q[p]))
          fail($sformatf("port %0d read request changed while waiting for ready", p));
      end
      req_seen_q[p] = rd_req_valid[p] && !req_ready_q[p];
      req_addr_q[p] = rd_req_addr[p];
      req_tag_q[p]  = rd_req_tag[p];
      if (rd_req_valid[p] && req_ready_q[p]) begin
        read_t item;
        if (checking && port_of(rd_req_addr[p]) != p[0])
          fail($sformatf("read of line %h on port %0d, PORT_SEL %0d", rd_req_addr[p], p, port_sel));
        if (checking && rd_tag_busy[rd_req_tag[p]])
          fail($sformatf("read tag %h reused while outstanding", rd_req_tag[p]));
        item.addr     = rd_req_addr[p];
        item.tag      = rd_req_tag[p];
        item.due      = cycle + rd_latency + ((rd_jitter > 0) ? (rand32() % (rd_jitter + 1)) : 0);
        item.epoch    = epoch;
        item.spurious = 1'b0;
        rd_pend[p].push_back(item);
        rd_tag_busy[item.tag] = 1'b1;
        if (rd_line_out.exists(item.addr)) rd_line_out[item.addr]++;
        else rd_line_out[item.addr] = 1;
        if (rd_count.exists(item.addr)) rd_count[item.addr]++;
        else rd_count[item.addr] = 1;
        if (!first_rd.exists(item.addr)) begin
          first_rd[item.addr]   = cycle;
          first_lane[item.addr] = int'(item.tag[6:5]);
        end
        rd_requests++;
      end

      // read responses
      if (rsp_valid_q[p] && rd_rsp_ready[p]) begin
        if (!rsp_beat[p]) begin
          rsp_beat[p] = 1'b1;
          // a read tag is outstanding until the first beat of its response
          if (!rsp_cur[p].spurious) rd_tag_busy[rsp_cur[p].tag] = 1'b0;
          // idle cycles between the beats of a line are legal, with nothing else between them
          if (rsp_gap_pct > 0 && chance(rsp_gap_pct)) rsp_gap_left[p] = 1 + int'(rand32() % rsp_gap_max);
        end else begin
          read_t done;
          done = rsp_cur[p];
          rsp_busy[p] = 1'b0;
          rsp_beat[p] = 1'b0;
          rd_lines[p]++;
          if (done.spurious || done.epoch != epoch) begin
            drops_expected++;
          end
          if (!done.spurious) begin
            if (done.epoch == epoch && rd_line_out.exists(done.addr)) rd_line_out[done.addr]--;
            last_rsp[done.addr] = cycle;
          end
        end
      end

      // writes
      if (checking && wr_valid[p]) begin
        if (wr_seen_q[p] && (wr_addr[p] != wr_addr_q[p] || wr_tag[p] != wr_tag_q[p] || wr_data[p] != wr_data_q[p]
                             || wr_strb[p] != wr_strb_q[p] || wr_last[p] != wr_last_q[p]))
          fail($sformatf("port %0d write beat changed while waiting for ready", p));
        if (quiet && !wr_mid[p])
          fail($sformatf("port %0d write to line %h inside the reset or drain window", p, wr_addr[p]));
      end
      if (wr_valid[p] && !wr_seen_q[p]) offer_start[p] = cycle;
      wr_seen_q[p] = wr_valid[p] && !wr_ready_q[p];
      wr_addr_q[p] = wr_addr[p];
      wr_tag_q[p]  = wr_tag[p];
      wr_data_q[p] = wr_data[p];
      wr_strb_q[p] = wr_strb[p];
      wr_last_q[p] = wr_last[p];
      if (wr_valid[p] && wr_ready_q[p]) begin
        if (!wr_mid[p]) begin
          if (checking && wr_last[p]) fail($sformatf("port %0d first beat of line %h has _last set", p, wr_addr[p]));
          if (checking && port_of(wr_addr[p]) != p[0])
            fail($sformatf("write of line %h on port %0d, PORT_SEL %0d", wr_addr[p], p, port_sel));
          if (checking && wr_tag_busy[wr_tag[p]])
            fail($sformatf("write tag %h reused while outstanding", wr_tag[p]));
          wr_mid[p]       = 1'b1;
          beat0_addr[p]   = wr_addr[p];
          beat0_tag[p]    = wr_tag[p];
          beat0_data[p]   = wr_data[p];
          beat0_strb[p]   = wr_strb[p];
          beat0_poison[p] = wr_poison[p];
          beat0_epoch[p]  = epoch;
          wr_tag_busy[wr_tag[p]] = 1'b1;
          if (wr_line_out.exists(wr_addr[p])) wr_line_out[wr_addr[p]]++;
          else wr_line_out[wr_addr[p]] = 1;
          if (!first_wr.exists(wr_addr[p])) first_wr[wr_addr[p]] = cycle;
          if (log_wr_lanes) wr_lane_log[p].push_back(int'(wr_tag[p][6:5]));
          if (stall_after_beat0) begin
            stall_left[p] = stall_cycles;
            stall_after_beat0 = 1'b0;
          end
        end else begin
          write_t item;
          write_event_t seen;
          if (checking && !wr_last[p]) fail($sformatf("port %0d second beat of line %h without _last", p, beat0_addr[p]));
          if (checking && (wr_addr[p] != beat0_addr[p] || wr_tag[p] != beat0_tag[p]))
            fail($sformatf("port %0d second beat %h/%h does not match first beat %h/%h",
                           p, wr_addr[p], wr_tag[p], beat0_addr[p], beat0_tag[p]));
          // a second beat already on offer when the reset came may go as it is
          if (checking && cut_from >= 0 && beat0_epoch[p] != epoch) begin
            cut_seen = 1'b1;
            if (offer_start[p] >= cut_from && wr_strb[p] != '0)
              fail($sformatf("port %0d write to line %h cut by the reset ends with strobes %h", p, wr_addr[p], wr_strb[p]));
          end
          item.addr     = beat0_addr[p];
          item.tag      = beat0_tag[p];
          item.data     = {wr_data[p], beat0_data[p]};
          item.strb     = {wr_strb[p], beat0_strb[p]};
          item.due      = cycle + ack_latency + ((ack_jitter > 0) ? (rand32() % (ack_jitter + 1)) : 0);
          item.epoch    = beat0_epoch[p];
          item.spurious = 1'b0;
          ack_pend[p].push_back(item);
          seen.addr      = item.addr;
          seen.data      = item.data;
          seen.strb      = item.strb;
          seen.poison    = beat0_poison[p] | wr_poison[p];
          seen.time_seen = cycle;
          seen.epoch     = item.epoch;
          wr_events.push_back(seen);
          last_wr[item.addr] = cycle;
          wr_mid[p] = 1'b0;
          wr_lines[p]++;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Inputs for the rising edge that ends this cycle
  // ---------------------------------------------------------------------------
  function automatic void pick_response(int p);
    int choices [$];
    int pick;
    if (inject_rsp[p].size() != 0) begin
      rsp_cur[p]    = inject_rsp[p].pop_front();
      rsp_line[p]   = {16{32'hD00D_F00D}};
      rsp_poison[p] = 2'b00;
      rsp_busy[p]   = 1'b1;
      rsp_beat[p]   = 1'b0;
      return;
    end
    foreach (rd_pend[p][i]) begin
      if (rd_pend[p][i].due <= cycle && !hold_rsp.exists(rd_pend[p][i].addr)) choices.push_back(i);
    end
    if (choices.size() == 0) return;
    pick = choices[rand32() % choices.size()];
    rsp_cur[p] = rd_pend[p][pick];
    rd_pend[p].delete(pick);
    rsp_line[p] = mem_line(rsp_cur[p].addr);
    rsp_poison[p] = 2'b00;
    if (poison_line.exists(rsp_cur[p].addr)) begin
      // poisoned data is garbage, so a copy of it can never pass as the source
      rsp_line[p] = ~rsp_line[p];
      case (poison_beats)
        1:       rsp_poison[p] = 2'b01;
        2:       rsp_poison[p] = 2'b10;
        3:       rsp_poison[p] = 2'b11;
        default: rsp_poison[p] = 2'b01 << (rand32() % 2);
      endcase
    end
    rsp_busy[p] = 1'b1;
    rsp_beat[p] = 1'b0;
  endfunction

  function automatic void pick_ack(int p);
    int choices [$];
    int pick;
    write_t item;
    ack_valid_q[p] = 1'b0;
    if (pause_ack) return;
    if (inject_ack[p].size() != 0) begin
      item = inject_ack[p].pop_front();
      ack_valid_q[p] = 1'b1;
      ack_tag_q[p]   = item.tag;
      ack_err_q[p]   = 1'b0;
      drops_expected++;
      return;
    end
    foreach (ack_pend[p][i]) begin
      if (ack_pend[p][i].due <= cycle && !hold_ack.exists(ack_pend[p][i].addr)) choices.push_back(i);
    end
    if (choices.size() == 0) return;
    pick = choices[rand32() % choices.size()];
    item = ack_pend[p][pick];
    ack_pend[p].delete(pick);
    ack_valid_q[p] = 1'b1;
    ack_tag_q[p]   = item.tag;
    ack_err_q[p]   = err_line.exists(item.addr);

    // the write lands as it is acknowledged, never earlier
    if (!ack_err_q[p]) begin
      bit [511:0] line;
      line = mem_line(item.addr);
      for (int b = 0; b < 64; b++) begin
        if (item.strb[b]) line[b*8 +: 8] = item.data[b*8 +: 8];
      end
      if (item.strb != '0) mem[item.addr] = line;
    end
    wr_tag_busy[item.tag] = 1'b0;
    if (wr_line_out.exists(item.addr)) wr_line_out[item.addr]--;
    last_ack[item.addr] = cycle;
    if (item.epoch != epoch) drops_expected++;
    acks_sent++;
  endfunction

  function automatic void drive();
    for (int p = 0; p < 2; p++) begin
      if (!enabled) begin
        req_ready_q[p] = 1'b0;
        wr_ready_q[p]  = 1'b0;
        ack_valid_q[p] = 1'b0;
        rsp_valid_q[p] = 1'b0;
        continue;
      end
      req_ready_q[p] = chance(rd_req_ready_pct);
      if (!rsp_busy[p] && !pause_rsp && chance(rsp_valid_pct)) pick_response(p);
      if (rsp_gap_left[p] > 0) begin
        rsp_gap_left[p]--;
        rsp_valid_q[p] = 1'b0;
      end else begin
        rsp_valid_q[p] = rsp_busy[p];
      end
      rsp_tag_q[p]    = rsp_cur[p].tag;
      rsp_data_q[p]   = rsp_beat[p] ? rsp_line[p][511:256] : rsp_line[p][255:0];
      rsp_last_q[p]   = rsp_beat[p];
      rsp_poison_q[p] = rsp_valid_q[p] & rsp_poison[p][rsp_beat[p]];
      if (stall_left[p] > 0) begin
        stall_left[p]--;
        wr_ready_q[p] = 1'b0;
      end else begin
        wr_ready_q[p] = chance(wr_ready_pct);
      end
      pick_ack(p);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Start-up state, set explicitly because gate runs fill bench variables
  // ---------------------------------------------------------------------------
  initial begin
    epoch          = 0;
    errors         = 0;
    drops_expected = 0;
    rd_requests    = 0;
    acks_sent      = 0;
    for (int p = 0; p < 2; p++) begin
      req_ready_q[p]  = 1'b0;
      wr_ready_q[p]   = 1'b0;
      rsp_busy[p]     = 1'b0;
      rsp_beat[p]     = 1'b0;
      rsp_poison[p]   = 2'b00;
      rsp_line[p]     = '0;
      rsp_cur[p].tag  = '0;
      rsp_valid_q[p]  = 1'b0;
      rsp_tag_q[p]    = '0;
      rsp_data_q[p]   = '0;
      rsp_last_q[p]   = 1'b0;
      rsp_poison_q[p] = 1'b0;
      rsp_gap_left[p] = 0;
      ack_valid_q[p]  = 1'b0;
      ack_tag_q[p]    = '0;
      ack_err_q[p]    = 1'b0;
      stall_left[p]   = 0;
      req_seen_q[p]   = 1'b0;
      wr_seen_q[p]    = 1'b0;
      wr_mid[p]       = 1'b0;
      offer_start[p]  = 0;
      rd_lines[p]     = 0;
      wr_lines[p]     = 0;
    end
    for (int t = 0; t < 128; t++) begin
      rd_tag_busy[t] = 1'b0;
      wr_tag_busy[t] = 1'b0;
    end
  end

endmodule
