// =============================================================================
// sgc_cplseq.sv : completion sequencer, in order per host
// =============================================================================

module sgc_cplseq
  import sgc_pkg::*;
#(
  parameter int SLOT_W = 4,
  parameter int EVENTS = LANES + 1
)
(
  input  logic                       clk,
  input  logic                       rst,

  // chain state of the host under check
  input  logic [HOST_W-1:0]          chain_host,
  output logic                       chain_abort,

  // descriptor allocation
  input  logic                       alloc_valid,
  output logic                       alloc_ready,
  output logic [SLOT_W-1:0]          alloc_slot,
  input  logic [HOST_W-1:0]          alloc_host,
  input  logic [DTAG_W-1:0]          alloc_tag,
  input  logic                       alloc_chain,
  input  logic                       alloc_two,
  input  logic [1:0]                 alloc_fault,
  input  logic                       alloc_abort,

  // element ends
  input  logic [EVENTS-1:0]          end_valid,
  input  logic [EVENTS*SLOT_W-1:0]   end_slot,
  input  logic [EVENTS-1:0]          end_index,
  input  logic [EVENTS*2-1:0]        end_status,
  output logic [INFLIGHT_DESC-1:0]   slot_poisoned,

  // completion port
  output logic                       cpl_valid,
  input  logic                       cpl_ready,
  output logic [CPL_LINK_W-1:0]      cpl_data,

  // completion events
  output logic                       evt_fault,
  output logic                       evt_poison,
  output logic                       evt_wr_err,

  output logic                       busy
);

  localparam int SLOTS = INFLIGHT_DESC;
  localparam int HOSTS = 1 << HOST_W;

  // outcome fixed at the check
  localparam logic [1:0] KIND_COPY  = 2'd0;
  localparam logic [1:0] KIND_SRC   = 2'd1;
  localparam logic [1:0] KIND_DST   = 2'd2;
  localparam logic [1:0] KIND_CHAIN = 2'd3;

  // lane outcomes by precedence
  localparam logic [1:0] RANK_DONE   = 2'd0;
  localparam logic [1:0] RANK_WRERR  = 2'd1;
  localparam logic [1:0] RANK_PDATA  = 2'd2;
  localparam logic [1:0] RANK_PREAD  = 2'd3;

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]  valid_q;
  logic [SLOTS-1:0]  chain_q;
  logic [SLOTS-1:0]  open0_q;
  logic [SLOTS-1:0]  open1_q;
  logic [SLOTS-1:0]  pred_valid_q;
  logic [SLOTS-1:0]  tail_q;
  logic [HOST_W-1:0] host_q  [SLOTS];
  logic [DTAG_W-1:0] tag_q   [SLOTS];
  logic [1:0]        kind_q  [SLOTS];
  logic [1:0]        rank_q  [SLOTS];
  logic [SLOT_W-1:0] pred_q  [SLOTS];

  logic [HOSTS-1:0]  chain_abort_q;

  // ---------------------------------------------------------------------------
  // Chain state, with the descriptor decided this cycle forwarded
  // ---------------------------------------------------------------------------
  logic              alloc_sets_abort;

  assign alloc_sets_abort = ((alloc_fault != 2'd0) | alloc_abort) & alloc_chain;
  assign chain_abort      = (alloc_valid & (alloc_host == chain_host)) ? alloc_sets_abort : chain_abort_q[chain_host];

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_abort_q <= '0;
    end else if (alloc_valid) begin
      chain_abort_q[alloc_host] <= alloc_sets_abort;
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation, lowest free slot
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]  match;
  logic [SLOT_W-1:0] match_slot;
  logic [SLOTS-1:0]  leave;
  logic              copy;

  always_comb begin
    alloc_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (~valid_q[s]) begin
        alloc_slot = SLOT_W'(s);
      end
    end
  end

  assign alloc_ready = ~&valid_q;
  assign copy        = ~alloc_abort & (alloc_fault == 2'd0);

  // youngest descriptor of the same host still in flight
  always_comb begin
    match_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      match[s] = valid_q[s] & tail_q[s] & ~leave[s] & (host_q[s] == alloc_host);
      if (match[s]) begin
        match_slot = SLOT_W'(s);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Element ends
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]  close0;
  logic [SLOTS-1:0]  close1;
  logic [1:0]        rank_next [SLOTS];
  logic [1:0]        event_rank [EVENTS];

  always_comb begin
    for (int k = 0; k < EVENTS; k++) begin
      case (end_status[2*k +: 2])
        LST_OK:          event_rank[k] = RANK_DONE;
        LST_WRITE_ERROR: event_rank[k] = RANK_WRERR;
        LST_POISON_READ: event_rank[k] = RANK_PREAD;
        default:         event_rank[k] = RANK_PDATA;
      endcase
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      close0[s]    = 1'b0;
      close1[s]    = 1'b0;
      rank_next[s] = rank_q[s];
      for (int k = 0; k < EVENTS; k++) begin
        if (end_valid[k] & (end_slot[SLOT_W*k +: SLOT_W] == SLOT_W'(s))) begin
          close0[s] = close0[s] | ~end_index[k];
          close1[s] = close1[s] | end_index[k];
          if (event_rank[k] > rank_next[s]) begin
            rank_next[s] = event_rank[k];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion choice
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]    done;
  logic [SLOTS-1:0]    pick;
  logic [SLOTS-1:0]    above_q;
  logic [SLOTS-1:0]    above_next;
  logic                out_space;
  logic                push;
  logic [SLOT_W-1:0]   pick_slot;
  logic [1:0]          pick_kind;
  logic [1:0]          pick_rank;
  logic [STATUS_W-1:0] pick_status;
  cpl_t                pick_cpl;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      done[s] = valid_q[s] & ~open0_q[s] & ~open1_q[s] & ~pred_valid_q[s];
    end
  end

  sgc_rr_pick #(
    .WIDTH (SLOTS)
  ) u_pick (
    .request    (done),
    .above      (above_q),
    .grant      (pick),
    .above_next (above_next)
  );

  assign push  = (done != '0) & out_space;
  assign leave = push ? pick : '0;

  always_comb begin
    pick_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (pick[s]) begin
        pick_slot = SLOT_W'(s);
      end
    end
  end

  assign pick_kind = kind_q[pick_slot];
  assign pick_rank = rank_q[pick_slot];

  always_comb begin
    case (pick_kind)
      KIND_COPY: begin
        case (pick_rank)
          RANK_WRERR: pick_status = ST_WRITE_ERROR;
          RANK_PDATA: pick_status = ST_POISON_DATA;
          RANK_PREAD: pick_status = ST_POISON_READ;
          default:    pick_status = ST_DONE;
        endcase
      end
      KIND_SRC:  pick_status = ST_SRC_FAULT;
      KIND_DST:  pick_status = ST_DST_FAULT;
      default:   pick_status = ST_CHAIN_ABORT;
    endcase
  end

  assign pick_cpl.reserved = '0;
  assign pick_cpl.chain    = chain_q[pick_slot];
  assign pick_cpl.status   = pick_status;
  assign pick_cpl.tag      = tag_q[pick_slot];
  assign pick_cpl.host     = host_q[pick_slot];

  // ---------------------------------------------------------------------------
  // Slot control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q      <= '0;
      open0_q      <= '0;
      open1_q      <= '0;
      pred_valid_q <= '0;
      tail_q       <= '0;
      above_q      <= '1;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (leave[s]) begin
          valid_q[s] <= 1'b0;
          tail_q[s]  <= 1'b0;
        end else if (alloc_valid & (alloc_slot == SLOT_W'(s))) begin
          valid_q[s]      <= 1'b1;
          tail_q[s]       <= 1'b1;
          open0_q[s]      <= copy;
          open1_q[s]      <= copy & alloc_two;
          pred_valid_q[s] <= match != '0;
        end else begin
          if (alloc_valid & match[s]) begin
            tail_q[s] <= 1'b0;
          end
          if (close0[s]) begin
            open0_q[s] <= 1'b0;
          end
          if (close1[s]) begin
            open1_q[s] <= 1'b0;
          end
          if (push & (pred_q[s] == pick_slot)) begin
            pred_valid_q[s] <= 1'b0;
          end
        end
      end
      if (push) begin
        above_q <= above_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot contents
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc_valid & (alloc_slot == SLOT_W'(s))) begin
        host_q[s]  <= alloc_host;
        tag_q[s]   <= alloc_tag;
        chain_q[s] <= alloc_chain;
        kind_q[s]  <= alloc_abort ? KIND_CHAIN : alloc_fault;
        rank_q[s]  <= RANK_DONE;
        pred_q[s]  <= match_slot;
      end else begin
        rank_q[s]  <= rank_next[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_poisoned[s] = valid_q[s] & (rank_q[s] == RANK_PREAD);
    end
  end

  // ---------------------------------------------------------------------------
  // Completion output with a skid register
  // ---------------------------------------------------------------------------
  logic             out_valid_q;
  logic [CPL_LINK_W-1:0] out_data_q;
  logic                  skid_valid_q;
  logic [CPL_LINK_W-1:0] skid_data_q;
  logic [CPL_LINK_W-1:0] pick_link;
  logic                  taken;

  // The reserved bits and the status code's top bit are constant, so they
  // are driven where the completion leaves the engine.
  assign pick_link = {pick_cpl.chain, pick_cpl.status[CPL_STATUS_W-1:0], pick_cpl.tag, pick_cpl.host};

  assign cpl_valid = out_valid_q & ~rst;
  assign cpl_data  = out_data_q;
  assign taken     = cpl_valid & cpl_ready;
  assign out_space = ~skid_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (~out_valid_q | taken) begin
      out_valid_q  <= skid_valid_q | push;
      skid_valid_q <= 1'b0;
    end else if (push) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~out_valid_q | taken) begin
      out_data_q <= skid_valid_q ? skid_data_q : pick_link;
    end
    if (push) begin
      skid_data_q <= pick_link;
    end
  end

  // ---------------------------------------------------------------------------
  // Events, one cycle per completion
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_fault  <= 1'b0;
      evt_poison <= 1'b0;
      evt_wr_err <= 1'b0;
    end else begin
      evt_fault  <= push & ((pick_status == ST_SRC_FAULT) | (pick_status == ST_DST_FAULT));
      evt_poison <= push & ((pick_status == ST_POISON_READ) | (pick_status == ST_POISON_DATA));
      evt_wr_err <= push & (pick_status == ST_WRITE_ERROR);
    end
  end

  assign busy = (valid_q != '0) | out_valid_q | skid_valid_q;

endmodule
