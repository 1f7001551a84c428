// =============================================================================
// sgc_regs.sv : AXI4-Lite register file on clk_axil
// =============================================================================

module sgc_regs
  import sgc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  // axil_rst_n as it comes from the port. The readies and valids are low
  // while it is asserted, also before clk_axil's first edge has loaded rst_n:
  // in a reset of both domains the divider holds clk_axil stopped, and the
  // four-state reset simulation of run top-r3 found them unknown for the
  // first 3 to 5 cycles after rst_n ended.
  input  logic                        port_rst_n,

  // AXI4-Lite slave
  input  logic                        axil_awvalid,
  output logic                        axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                 axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        axil_wvalid,
  output logic                        axil_wready,
  input  logic [31:0]                 axil_wdata,
  input  logic [3:0]                  axil_wstrb,
  output logic                        axil_bvalid,
  input  logic                        axil_bready,
  output logic [1:0]                  axil_bresp,
  input  logic                        axil_arvalid,
  output logic                        axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                 axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        axil_rvalid,
  input  logic                        axil_rready,
  output logic [31:0]                 axil_rdata,
  output logic [1:0]                  axil_rresp,

  // settings and table command to the core domain
  output logic                        enable,
  output logic [PORT_SEL_W-1:0]       port_sel,
  output logic [SEG_W-1:0]            seg_index,
  output logic [SEG_ENTRY_W-1:0]      seg_data,
  output logic                        table_pending,
  output logic                        table_write,

  // core domain state and events
  input  logic                        status_idle,
  input  logic [PORT_SEL_W-1:0]       port_sel_core,
  input  logic                        table_issued,
  input  logic                        table_done,
  input  logic [SEG_ENTRY_W-1:0]      table_rdata,
  input  logic [5:0]                  drop_increment,
  input  logic [1:0]                  fault_increment,
  input  logic [1:0]                  poison_increment,
  input  logic [1:0]                  wrerr_increment
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int COUNTERS    = 4;
  localparam int DROP        = 0;
  localparam int FAULT       = 1;
  localparam int POISON      = 2;
  localparam int WRERR       = 3;

  // ---------------------------------------------------------------------------
  // Address decode on word addresses
  // ---------------------------------------------------------------------------
  function automatic logic is_mapped(input logic [9:0] word);
    return (word <= REG_SEG_CMD[11:2]) || ((word >= REG_DROP_COUNT[11:2]) && (word <= REG_WRERR_COUNT[11:2]));
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic logic [31:0] add_saturating(input logic [31:0] count, input logic [5:0] increment);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(increment);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Write address and data registers
  // ---------------------------------------------------------------------------
  logic                 aw_held;
  logic [9:0]           write_word;
  logic                 w_held;
  logic [31:0]          w_data;
  logic [3:0]           w_strb;
  logic                 b_pending;
  logic [1:0]           b_resp;
  logic                 write_fire;

  assign axil_awready = port_rst_n && rst_n && !aw_held;
  assign axil_wready  = port_rst_n && rst_n && !w_held;
  assign axil_bvalid  = port_rst_n && b_pending;
  assign axil_bresp   = b_resp;

  assign write_fire   = aw_held && w_held && (!b_pending || axil_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      b_pending <= 1'b0;
    end else begin
      if (axil_awvalid && !aw_held) begin
        aw_held <= 1'b1;
      end else if (write_fire) begin
        aw_held <= 1'b0;
      end
      if (axil_wvalid && !w_held) begin
        w_held <= 1'b1;
      end else if (write_fire) begin
        w_held <= 1'b0;
      end
      if (write_fire) begin
        b_pending <= 1'b1;
      end else if (axil_bready) begin
        b_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axil_awvalid && !aw_held) begin
      write_word <= axil_awaddr[11:2];
    end
    if (axil_wvalid && !w_held) begin
      w_data <= axil_wdata;
      w_strb <= axil_wstrb;
    end
    if (write_fire) begin
      b_resp <= is_mapped(write_word) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  logic                 table_busy;
  logic                 table_unlocked;
  logic [1:0]           command;

  assign table_busy     = table_pending || table_issued;
  assign table_unlocked = write_fire && !table_busy;
  assign command        = w_data[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable   <= 1'b0;
      port_sel <= '0;
    end else if (write_fire && w_strb[0]) begin
      if (write_word == REG_ENABLE[11:2]) begin
        enable <= w_data[0];
      end
      if (write_word == REG_PORT_SEL[11:2]) begin
        port_sel <= w_data[PORT_SEL_W-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Segment table access, frozen while a command is outstanding
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_index <= '0;
    end else if (table_unlocked && w_strb[0] && (write_word == REG_SEG_INDEX[11:2])) begin
      seg_index <= w_data[SEG_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_data <= '0;
    end else if (table_pending && table_done && !table_write) begin
      seg_data <= table_rdata;
    end else if (table_unlocked) begin
      for (int n = 0; n < 4; n++) begin
        if (write_word == REG_SEG_DATA0[11:2] + 10'(n)) begin
          seg_data[32*n +: 32] <= merge_bytes(seg_data[32*n +: 32], w_data, w_strb);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_write   <= 1'b0;
    end else if (table_pending) begin
      if (table_done) begin
        table_pending <= 1'b0;
      end
    end else if (table_unlocked && w_strb[0] && (write_word == REG_SEG_CMD[11:2])) begin
      if ((command == 2'd1) || (command == 2'd2)) begin
        table_pending <= 1'b1;
        table_write   <= (command == 2'd1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters, saturating, cleared by any write
  // ---------------------------------------------------------------------------
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][5:0]  increment;

  assign increment[DROP]   = drop_increment;
  assign increment[FAULT]  = 6'(fault_increment);
  assign increment[POISON] = 6'(poison_increment);
  assign increment[WRERR]  = 6'(wrerr_increment);

  // An increment that arrives with a clearing write is counted after the clear.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n) begin
        counter[c] <= '0;
      end else if (write_fire && (write_word == REG_DROP_COUNT[11:2] + 10'(c))) begin
        counter[c] <= 32'(increment[c]);
      end else begin
        counter[c] <= add_saturating(counter[c], increment[c]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------
  logic                 ar_held;
  logic [9:0]           read_word;
  logic                 r_pending;
  logic [31:0]          r_data;
  logic [1:0]           r_resp;
  logic                 read_fire;
  logic [31:0]          read_value;
  logic [31:0]          status;

  assign axil_arready = port_rst_n && rst_n && !ar_held;
  assign axil_rvalid  = port_rst_n && r_pending;
  assign axil_rdata   = r_data;
  assign axil_rresp   = r_resp;

  assign read_fire    = ar_held && (!r_pending || axil_rready);

  assign status = {29'd0, table_busy, (port_sel_core == port_sel), status_idle};

  always_comb begin
    case (read_word)
      REG_ID[11:2]:           read_value = ID_VALUE;
      REG_ENABLE[11:2]:       read_value = {31'd0, enable};
      REG_PORT_SEL[11:2]:     read_value = {26'd0, port_sel};
      REG_STATUS[11:2]:       read_value = status;
      REG_SEG_INDEX[11:2]:    read_value = {24'd0, seg_index};
      REG_SEG_DATA0[11:2]:    read_value = seg_data[31:0];
      REG_SEG_DATA1[11:2]:    read_value = seg_data[63:32];
      REG_SEG_DATA2[11:2]:    read_value = seg_data[95:64];
      REG_SEG_DATA3[11:2]:    read_value = seg_data[127:96];
      REG_DROP_COUNT[11:2]:   read_value = counter[DROP];
      REG_FAULT_COUNT[11:2]:  read_value = counter[FAULT];
      REG_POISON_COUNT[11:2]: read_value = counter[POISON];
      REG_WRERR_COUNT[11:2]:  read_value = counter[WRERR];
      default:                read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held   <= 1'b0;
      r_pending <= 1'b0;
    end else begin
      if (axil_arvalid && !ar_held) begin
        ar_held <= 1'b1;
      end else if (read_fire) begin
        ar_held <= 1'b0;
      end
      if (read_fire) begin
        r_pending <= 1'b1;
      end else if (axil_rready) begin
        r_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axil_arvalid && !ar_held) begin
      read_word <= axil_araddr[11:2];
    end
    if (read_fire) begin
      r_data <= read_value;
      r_resp <= is_mapped(read_word) ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
