.. =============================================================================
.. interface.rst : ports, formats, registers and behaviour at the pins
.. =============================================================================

=======================
Weywot-SGC interface
=======================

1 Overview
==========

Weywot-SGC copies data between pooled-memory lines for the hosts of a CXL
memory pooling switch. Descriptors arrive from the fabric-manager mailbox on a
256-bit stream, and each holds one or two elements. An element copies 1 B to
64 KB from a line-aligned source to a destination at any byte address. The
engine checks both ends of every element against a segment table, reads the
source lines and writes the destination lines on two 256-bit fabric ports, and
returns one completion per descriptor on a 64-bit stream. A host write
announced on the ordering port is granted only once every copy that passed the
hazard check before its request arrived (section 5) has finished with its line.
An AXI4-Lite slave holds the registers and gives access to the segment table.

Every port is synchronous to ``clk`` (the core clock ``clk_core``, 941 ps) or
to ``clk_axil``, which the engine makes from ``clk_core`` at 1,882 ps. Each
rising edge of ``clk_axil`` coincides with a rising edge of ``clk_core``.

2 Ports
=======

Every top port has its own register next to its pin. The budget of a group is
the delay that the logic outside the engine may take in mode ``func``, as input
or output delay counted from the mean clock arrival at the engine's registers.
In mode ``shift`` every port has 30% of the 10 ns period. Streams use valid and
ready, and a transfer takes place in a cycle in which both are high. A sender
holds valid and its data until the transfer.

2.1 Clock, reset and scan
-------------------------

These ports lie at the centre of the south edge, with a budget of 380 ps
against ``clk_core``.

=============  ====  =====  ========  ====================================================
Port           Dir   Width  Clock     Description
=============  ====  =====  ========  ====================================================
``clk``        in    1      clk_core  Core clock, 941 ps in ``func`` and 10 ns in ``shift``
``rst_n``      in    1      clk_core  Core domain reset, synchronous, active low (section 7)
``scan_en``    in    1      clk_core  Scan shift enable. Low in ``func``
``scan_in``    in    44     clk_core  Scan chain inputs, assigned as in section 2.6
``scan_out``   out   44     clk_core  Scan chain outputs, assigned as in section 2.6
=============  ====  =====  ========  ====================================================

2.2 Descriptor and completion streams
-------------------------------------

Both streams lie on the west edge, with a budget of 380 ps against
``clk_core``.

===============  ====  =====  ========  =================================================
Port             Dir   Width  Clock     Description
===============  ====  =====  ========  =================================================
``desc_valid``   in    1      clk_core  Descriptor offered
``desc_ready``   out   1      clk_core  Descriptor taken. Low while ``ENABLE`` is 0
``desc_data``    in    256    clk_core  Descriptor (section 3.1)
``cpl_valid``    out   1      clk_core  Completion offered
``cpl_ready``    in    1      clk_core  Completion taken
``cpl_data``     out   64     clk_core  Completion (section 3.2)
===============  ====  =====  ========  =================================================

2.3 Ordering port
-----------------

The ordering port lies on the west edge, with a budget of 470 ps against
``clk_core``, because the coherence point sits across the die.

==================  ====  =====  ========  ==============================================
Port                Dir   Width  Clock     Description
==================  ====  =====  ========  ==============================================
``ord_req_valid``   in    1      clk_core  Host write announced
``ord_req_ready``   out   1      clk_core  Request taken
``ord_req_addr``    in    40     clk_core  Line address of the host write
``ord_req_host``    in    8      clk_core  Host ID of the writer
``ord_gnt_valid``   out   1      clk_core  Grant offered
``ord_gnt_ready``   in    1      clk_core  Grant taken
``ord_gnt_addr``    out   40     clk_core  Line address, echoed from the request
``ord_gnt_host``    out   8      clk_core  Host ID, echoed from the request
==================  ====  =====  ========  ==============================================

2.4 AXI4-Lite port
------------------

The AXI4-Lite port lies on the west edge, with a budget of 750 ps. Its
channels are timed against ``clk_axil``. ``axil_phase`` is launched on
``clk_core`` so that a master on ``clk_core`` can find the edges of
``clk_axil``, as the Weywot-SGC integration notes describe in section 1.

=================  ====  =====  ========  ===============================================
Port               Dir   Width  Clock     Description
=================  ====  =====  ========  ===============================================
``axil_rst_n``     in    1      clk_axil  AXI4-Lite domain reset, synchronous, active low
``axil_phase``     out   1      clk_core  High in each core cycle that ends on a rising
                                          edge of ``clk_axil``
``axil_awvalid``   in    1      clk_axil  Write address valid
``axil_awready``   out   1      clk_axil  Write address ready
``axil_awaddr``    in    12     clk_axil  Write byte address
``axil_wvalid``    in    1      clk_axil  Write data valid
``axil_wready``    out   1      clk_axil  Write data ready
``axil_wdata``     in    32     clk_axil  Write data
``axil_wstrb``     in    4      clk_axil  Write byte strobes
``axil_bvalid``    out   1      clk_axil  Write response valid
``axil_bready``    in    1      clk_axil  Write response ready
``axil_bresp``     out   2      clk_axil  OKAY (0) or SLVERR (2)
``axil_arvalid``   in    1      clk_axil  Read address valid
``axil_arready``   out   1      clk_axil  Read address ready
``axil_araddr``    in    12     clk_axil  Read byte address
``axil_rvalid``    out   1      clk_axil  Read data valid
``axil_rready``    in    1      clk_axil  Read data ready
``axil_rdata``     out   32     clk_axil  Read data
``axil_rresp``     out   2      clk_axil  OKAY (0) or SLVERR (2)
=================  ====  =====  ========  ===============================================

2.5 Fabric ports
----------------

The two fabric ports lie on the south edge, with a budget of 420 ps against
``clk_core``. The pins of ``fab0`` lie under ``u_lane1`` and those of
``fab1`` under ``u_lane2``. The table lists port 0, and port 1 has the same
signals with the prefix ``fab1_``.

=======================  ====  =====  ========  ==========================================
Port                     Dir   Width  Clock     Description
=======================  ====  =====  ========  ==========================================
``fab0_rd_req_valid``    out   1      clk_core  Read request offered
``fab0_rd_req_ready``    in    1      clk_core  Read request taken
``fab0_rd_req_addr``     out   40     clk_core  Source line address
``fab0_rd_req_tag``      out   7      clk_core  Read tag (section 3.4)
``fab0_rd_rsp_valid``    in    1      clk_core  Response beat offered
``fab0_rd_rsp_ready``    out   1      clk_core  Response beat taken
``fab0_rd_rsp_tag``      in    7      clk_core  Tag of the request answered
``fab0_rd_rsp_data``     in    256    clk_core  Half a line, bytes 0 to 31 or 32 to 63
``fab0_rd_rsp_last``     in    1      clk_core  High on the second beat of a line
``fab0_rd_rsp_poison``   in    1      clk_core  Line is poisoned
``fab0_wr_valid``        out   1      clk_core  Write beat offered
``fab0_wr_ready``        in    1      clk_core  Write beat taken
``fab0_wr_addr``         out   40     clk_core  Destination line address
``fab0_wr_tag``          out   7      clk_core  Write tag (section 3.4)
``fab0_wr_data``         out   256    clk_core  Half a line
``fab0_wr_strb``         out   32     clk_core  Byte enables of the beat
``fab0_wr_last``         out   1      clk_core  High on the second beat of a line
``fab0_wr_poison``       out   1      clk_core  Beat carries poisoned data
``fab0_wr_ack_valid``    in    1      clk_core  Write acknowledged. There is no ready
``fab0_wr_ack_tag``      in    7      clk_core  Tag of the write acknowledged
``fab0_wr_ack_err``      in    1      clk_core  Write failed
=======================  ====  =====  ========  ==========================================

2.6 Scan chains
---------------

The 44 chains are assigned to the levels as follows. A chain holds at most
1,500 flops.

=================  ===========================
Bits               Chains of
=================  ===========================
[7:0]              ``u_ctrl``
[8N+15:8N+8]       ``u_laneN`` (N = 0 to 3)
[43:40]            the top's own logic
=================  ===========================

3 Formats
=========

Bit 0 is the least significant bit of every format.

3.1 Descriptor and element
--------------------------

A descriptor holds a header and two element slots.

===========  ===============  ==========================================================
Bits         Field            Description
===========  ===============  ==========================================================
[7:0]        ``host``         Host ID of the requester
[15:8]       ``tag``          Descriptor tag, returned in the completion
[16]         ``chain``        1 when the next descriptor of this host is in the same
                              gather list
[17]         ``elem1_valid``  1 when element 1 is present. Element 0 is always present
[19:18]      reserved         Written as zero and ignored
[137:20]     element 0        First element
[255:138]    element 1        Second element, ignored when ``elem1_valid`` is 0
===========  ===============  ==========================================================

An element has the fields below, with bits counted from the start of its slot.

===========  ===============  ==========================================================
Bits         Field            Description
===========  ===============  ==========================================================
[7:0]        ``src_seg``      Segment table index for the source
[15:8]       ``dst_seg``      Segment table index for the destination
[55:16]      ``src_line``     Source line address (64-byte lines)
[101:56]     ``dst_byte``     Destination byte address
[117:102]    ``len_m1``       Byte count minus one (1 B to 64 KB)
===========  ===============  ==========================================================

3.2 Completion and status
-------------------------

A completion has the fields below.

===========  ===============  ==========================================================
Bits         Field            Description
===========  ===============  ==========================================================
[7:0]        ``host``         Host ID of the descriptor
[15:8]       ``tag``          Descriptor tag
[19:16]      ``status``       Status code, listed below
[20]         ``chain``        Chain bit of the descriptor
[63:21]      reserved         Zero
===========  ===============  ==========================================================

The status codes are listed below with the counter that each one advances
(section 6.6).

====  ========================  ===========================================  ================
Code  Status                    Meaning                                      Counter
====  ========================  ===========================================  ================
0     done                      Both elements copied                         none
1     source segment fault      A source failed its check. Nothing copied    ``FAULT_COUNT``
2     destination segment       A destination failed its check. Nothing      ``FAULT_COUNT``
      fault                     copied
3     write error               A write was acknowledged with ``_err``       ``WRERR_COUNT``
4     poisoned read             Base revision. A read returned poison and    ``POISON_COUNT``
                                the descriptor was stopped
5     poisoned data             ECO revision. Poisoned lines were copied     ``POISON_COUNT``
                                with ``_poison`` set
6     aborted in chain          An earlier descriptor of the gather list     none
                                had a segment fault. Nothing copied
====  ========================  ===========================================  ================

3.3 Segment table entry
-----------------------

The table has 256 entries of 128 bits. Software reads and writes them through
``SEG_DATA0`` to ``SEG_DATA3`` (section 6.4), which hold bits [31:0] to
[127:96] in turn.

===========  ================  =========================================================
Bits         Field             Description
===========  ================  =========================================================
[39:0]       ``base_line``     First line of the segment
[79:40]      ``limit_line``    Last line of the segment, inclusive
[87:80]      ``owner``         Host ID that owns the segment
[88]         ``perm_read``     Segment may be a source
[89]         ``perm_write``    Segment may be a destination
[127:90]     reserved          Written as zero. Stored and read back, with no effect
===========  ================  =========================================================

3.4 Fabric tag
--------------

Read requests and writes carry a 7-bit tag. Read tags and write tags are
separate spaces, so a read and a write can carry the same value.

===========  ==============================================
Bits         Field
===========  ==============================================
[6:5]        lane that issued the request (0 to 3)
[4:0]        lane tag, one of 32 read or 32 write tags
===========  ==============================================

4 Copy operation
================

4.1 Segment check
-----------------

Elements are checked in the order in which their descriptors were accepted,
element 0 before element 1. An element passes when all of the following
hold:

- Its source lines ``src_line`` to ``src_line + ceil((len_m1 + 1) / 64) - 1``
  lie within ``base_line`` to ``limit_line`` of entry ``src_seg``, that entry's
  ``owner`` equals the descriptor's ``host`` and its ``perm_read`` is 1.
- Its destination lines ``dst_byte >> 6`` to ``(dst_byte + len_m1) >> 6`` lie
  within ``base_line`` to ``limit_line`` of entry ``dst_seg``, that entry's
  ``owner`` equals ``host`` and its ``perm_write`` is 1.
- Neither range wraps past the top of its address space (40-bit lines, 46-bit
  bytes).

Both elements of a descriptor are checked before either is copied. A
descriptor with a failing element copies nothing and completes with the status
of the first failure, taking element 0 before element 1 and, within an
element, the source (status 1) before the destination (status 2). A range that
wraps fails its own end's check, with status 1 for the source and 2 for the
destination. Each element is checked against the table as it stands in that
element's own check cycle.

4.2 Reads and writes
--------------------

An element copies byte ``src_line * 64 + i`` to byte ``dst_byte + i`` for
``i`` from 0 to ``len_m1``. The engine issues one read request for each source
line and one write for each destination line that the element touches, each
exactly once. An element's reads, and its writes, go out in ascending line
order on each port. Its requests on the two ports can pass each other while
one port is stalled. Elements of different descriptors run at the same time on
different lanes, so the fabric sees their requests interleaved.

A request goes to ``fab1`` when bit ``PORT_SEL`` of its line address is 1, and
to ``fab0`` otherwise. A read uses the source line address and a write the
destination line address. ``PORT_SEL`` values from 40 to 63 select bit 39.

A write is one line of two beats. Beat 0 carries bytes 0 to 31 of the line
with ``_last`` low, and beat 1 carries bytes 32 to 63 with ``_last`` high. Byte
``k`` of a beat is ``_data[8k+7:8k]`` and is enabled by ``_strb[k]``. A strobe
is set exactly for the bytes that the element writes, so the first and last
lines of an element can be partial, and a beat can have no strobe set. Both
beats carry the same ``_addr`` and ``_tag``, and no beat of another line comes
between them on the port. Beat 0 is offered only once every source line that
the line takes bytes from has been read and its response taken, so beat 1 never
waits for a read. Beat 1 is offered no later than the cycle after beat 0 is
transferred, and a port never waits for it. A read response uses the same beat
and byte order.

A read tag is outstanding from the transfer of its read request until the
transfer of the first beat of its response. A write tag is outstanding from the
transfer of the first beat of its write until its acknowledgement. The engine
never issues a tag that is outstanding. It can issue a read tag again before
the second beat of that tag's last response has been transferred, and takes
that beat by its port's line order (section 4.3).

4.3 Fabric protocol
-------------------

The fabric must meet the rules below, and the testbench's fabric model must
keep to them.

- A response or acknowledgement carries the tag of its request and returns on
  the port that carried the request.
- Responses to different requests can come back in any order.
- The two beats of a response are consecutive transfers on their port, beat 0
  first. ``_tag`` is the same on both, and ``_poison`` on either beat poisons
  the line.
- An acknowledgement is presented for one cycle per line, with no ready. Both
  ports can acknowledge in the same cycle.
- A write applies only the bytes whose strobes are set, so writes to disjoint
  bytes of one line can be applied in either order.
- Every response and acknowledgement arrives within the fabric's worst round
  trip, which the Weywot-SGC integration notes bound in section 2.

``fabN_rd_req_ready`` and ``fabN_wr_ready`` can be low in any cycle.
``fabN_rd_rsp_ready`` comes from a skid register at the pin, which passes beats
in order to the lane that each tag names. A beat for a lane whose buffer for
port N is full therefore holds up the beats behind it, whatever their lane. A
lane takes one beat a cycle from its two buffers together.

4.4 Throughput
--------------

With elements of 4 KB or more, aligned or not, whose lines fall evenly on the
two ports, every fabric ready high and a fabric that answers each request
within 56 cycles of taking it, apart from the wait for its port's response
beats, the engine reads at least 980 lines and writes at least 980 lines on
the two ports together per 1,000 cycles, averaged over 10,000 cycles of steady
state.

The fabric's round trip runs from the transfer of a read request at the pins
to the transfer of the last beat of its response, or from the transfer of a
write's first beat to its acknowledgement. Cycles in which a response is held
only because its port is carrying other response beats are not counted. The
lines fall evenly when each port carries half of the lines read and half of
the lines written.

4.5 Errors
----------

In the base revision, a read response with ``_poison`` stops its element. The
element then issues no further reads and begins no further destination line.
A line is begun only once every source line that it takes bytes from has been
read (section 4.2), so no line that takes a byte of the poisoned line is
written, and no byte of the poisoned line is written. A line already begun is
still written, and its beat 1 can have every strobe at zero. The destination
range therefore holds undefined data. The other element of the descriptor is
refused before it starts, or stopped in the same way. The descriptor completes
with status 4 once both elements have every response and acknowledgement in.
In the base revision ``_poison`` is low on every write.

In the ECO revision, a poisoned line is copied like any other, with the data
of its response, and neither element of the descriptor is stopped. A write
beat has ``_poison`` set exactly when one of its strobed bytes is taken from a
poisoned source line. The descriptor completes with status 5, and status 4
does not occur.

An acknowledgement with ``_err`` does not stop its element. When the two
elements of a descriptor end differently, the descriptor completes with status
4 if either had a poisoned read, else 5 if either had poisoned data, else 3 if
either had a write error, and else 0.

4.6 Completions and chains
--------------------------

Every accepted descriptor gets exactly one completion, unless ``rst_n``
discards it (section 7.2). A descriptor completes once both elements have
ended or been refused. Completions of one host leave in the order in which its
descriptors were accepted. Completions of different hosts can pass each other.
The engine holds up to 16 accepted descriptors, each in a slot, and picks among
the ready completions of different hosts round-robin over the slots, not
between the hosts. The order between hosts therefore depends on the slots that
their descriptors took. Once a completion is ready, at most 15 completions of
other hosts are picked ahead of it. Up to four picked completions wait on their
way to the pin, so at most 19 completions of other hosts leave after one is
ready.

A gather list is a run of descriptors of one host, each with ``chain`` at 1,
ended by one with ``chain`` at 0. When a descriptor of a list completes with
status 1 or 2, every later descriptor of the list, including the one that ends
it, completes with status 6 and is not checked or copied. Poisoned reads and
write errors affect only their own descriptor.

5 Ordering port
===============

A host announces each write to a line on ``ord_req`` and performs the write
after the engine returns the grant on ``ord_gnt``. An element covers line X
when X lies within its source lines or its destination lines (section 4.1). A
request accepted at the pins in cycle t arrives in cycle t + 2, when it reaches
the compare stage of control's ordering check, and the rules below count from
that cycle.

- **Hold.** When the grant for line X is transferred, every element that
  passed the hazard check before the request arrived has either ended, or has
  read X (the last beat of that response transferred) and had its write to X
  acknowledged, wherever X is in its ranges. So no read of X and no write to X
  by such an element is outstanding at the grant, or issued after it. An element
  that has transferred any fabric request before the request was accepted
  passed the check before it.
- **Later copies.** An element that covers X and has not passed the hazard
  check before the request arrives waits there until the grant has been given,
  and every later element waits behind it. A grant is given when control's
  grant register takes it, from t + 4, so a later element can start while the
  grant still waits at the pin. Such an element never holds the request. The
  order between its accesses to X and the host's own write is free.
- **Grant order.** Each accepted request gets exactly one grant, unless
  ``rst_n`` voids it (section 7.2). A voided request is never granted, and its
  requester must send it again after the reset. The grant echoes the request's
  address and host. Grants can overtake older requests, but never an older
  request to the same line, whatever its host. At most one grant is given a
  cycle, and of the requests ready in one cycle the oldest goes first.
- **Capacity.** The engine holds up to six accepted requests whose grants have
  not been taken by the two-entry grant register at the pins.
  ``ord_req_ready`` is low during a core reset, and otherwise only while six
  accepted requests have not had their grants taken by that register, so at
  least six have not had their grants transferred.
- **Latency.** A request accepted in cycle t is offered on ``ord_gnt_valid`` in
  cycle t + 5, within the limit of six cycles, unless it meets contention.
  Contention is an element that still holds line X, an older request to line
  X, another grant ready in the same cycle or still waiting to leave,
  ``ord_gnt_ready`` low, or the drain window after ``rst_n`` (section 7.2).
- **Independence.** The ordering port works while ``ENABLE`` is 0 and during
  ``axil_rst_n`` alone.

6 Registers
===========

6.1 Access
----------

The register file is an AXI4-Lite slave on ``clk_axil`` with a 12-bit byte
address and 32-bit data. It handles one write and one read at a time. Address
bits [1:0] are ignored. A register byte is written only when its strobe is set,
so ``ENABLE``, ``PORT_SEL``, ``SEG_INDEX`` and ``SEG_CMD`` act only when
``axil_wstrb[0]`` is set, ``SEG_DATA0`` to ``SEG_DATA3`` are written byte by
byte, and a write to a counter clears it whatever its strobes. An address
outside the map returns SLVERR, reads as zero and has no effect when written. A
read whose address is accepted after a write's response has been given returns
the written value. For a read and a write to one register in flight together,
the order is free.

6.2 Register map
----------------

The registers are listed below. Bits outside the stated fields read as zero
and are not written.

=========  =================  =======  ============  ===============================================
Offset     Register           Access   Reset         Description
=========  =================  =======  ============  ===============================================
0x000      ``ID``             RO       0x53474301    Identification
0x004      ``ENABLE``         RW       0             Bit 0 enables descriptor intake (section 6.5)
0x008      ``PORT_SEL``       RW       0             Bits [5:0] select the address bit that
                                                     picks the fabric port (section 4.2)
0x00C      ``STATUS``         RO       live          Engine state (section 6.3)
0x010      ``SEG_INDEX``      RW       0             Bits [7:0] index the segment table
0x014      ``SEG_DATA0``      RW       0             Entry bits [31:0]
0x018      ``SEG_DATA1``      RW       0             Entry bits [63:32]
0x01C      ``SEG_DATA2``      RW       0             Entry bits [95:64]
0x020      ``SEG_DATA3``      RW       0             Entry bits [127:96]
0x024      ``SEG_CMD``        WO       none          Table command (section 6.4). Reads as zero
0x030      ``DROP_COUNT``     RO, WC   0             Responses and acknowledgements dropped
0x034      ``FAULT_COUNT``    RO, WC   0             Completions with status 1 or 2
0x038      ``POISON_COUNT``   RO, WC   0             Completions with status 4 or 5
0x03C      ``WRERR_COUNT``    RO, WC   0             Completions with status 3
=========  =================  =======  ============  ===============================================

Access RO, WC means read-only, with any write clearing the counter. Writes to
``ID`` and ``STATUS`` have no effect and return OKAY.

6.3 STATUS
----------

``STATUS`` has the fields below.

=====  ======================  ======================================================
Bit    Field                   Description
=====  ======================  ======================================================
0      ``IDLE``                The engine is idle (section 6.5). 0 during a core
                               reset and its drain window
1      ``PORT_SEL_APPLIED``    The core's copy of ``PORT_SEL`` equals the register
2      ``TABLE_BUSY``          A table command is in progress (section 6.4)
=====  ======================  ======================================================

6.4 Segment table access
------------------------

Software writes the entry index to ``SEG_INDEX`` and then a command to
``SEG_CMD``. The command takes the values of ``SEG_INDEX`` and ``SEG_DATA0``
to ``SEG_DATA3`` at the time it is written. Only ``SEG_CMD[1:0]`` is decoded,
as listed below, and bits [31:2] are ignored.

================  ==================================================================
``SEG_CMD[1:0]``  Command
================  ==================================================================
1                 Write entry ``SEG_INDEX`` from ``SEG_DATA0`` to ``SEG_DATA3``
2                 Read entry ``SEG_INDEX`` into ``SEG_DATA0`` to ``SEG_DATA3``
0 or 3            Starts no command, and ``TABLE_BUSY`` stays 0
================  ==================================================================

``TABLE_BUSY`` reads 1 from the response to the write of a command until the
command ends. While it is 1, writes to ``SEG_INDEX``, ``SEG_DATA0`` to
``SEG_DATA3`` and ``SEG_CMD`` are ignored and answered OKAY. A read loads its
result into ``SEG_DATA0`` to ``SEG_DATA3`` when it ends. A command lasts
control's latency for the access plus at most 5 core cycles of hand-over
between the clocks. Control carries it out at once unless an element waits at
the hazard check and holds the segment checker, and then the command waits
until that element moves on. While no element waits there, a command ends no
later than 16 core cycles after its response. The table is not reset, and its
contents are unknown after power-up, so software writes every entry that it
uses.

6.5 Enable and idle
-------------------

``ENABLE`` at 1 lets ``desc_ready`` rise. Once the response to a write of
``ENABLE`` at 0 has been offered for one core cycle, no further descriptor is
accepted. Work already accepted goes on, and so does the ordering port.

``IDLE`` is meaningful while ``ENABLE`` is 0. A read that returns ``IDLE`` at 1,
issued after the response to the write that cleared ``ENABLE``, shows that
every accepted descriptor has completed and had its completion transferred, and
that no read or write of the engine is outstanding on the fabric. Held ordering
requests do not affect ``IDLE``.

The core's copy of ``PORT_SEL`` is taken from the register only while
``ENABLE`` is 0 and the engine is idle, and it follows a change within 16 core
cycles once both hold. Until then requests are routed by the old copy and
``PORT_SEL_APPLIED`` is 0. ``rst_n`` alone keeps the copy.

6.6 Counters
------------

The four counters are 32 bits wide and saturate at 0xFFFFFFFF. A completion
advances its counter once. ``DROP_COUNT`` advances once for each response line
and each acknowledgement whose tag is not outstanding, and several can arrive
in one cycle. An event of one core cycle is never missed by the register file.
An event reaches its counter 3 to 5 core cycles after the partition that sees
it signals it, and a read accepted after that shows it. A completion reaches
its counter 4 or 5 core cycles after the sequencer picks it. Up to four picked
completions can wait before the pin (section 4.6), so a counter can run ahead
of the completions received, and a completion that ``rst_n`` then discards is
counted. An increment that reaches a counter in the cycle of a clearing write
is counted after the clear. Events that reach the register file during
``axil_rst_n`` are not counted.

7 Resets
========

7.1 Timing at the pins
----------------------

Each reset pin is sampled at the rising edges of its own clock, ``rst_n`` on
``clk_core`` and ``axil_rst_n`` on ``clk_axil``. Let the pin be sampled low at
the edges that end cycles a to b of that clock. Every ready of the domain is
low in cycles a + 1 to b + 1. The valids are not gated by the reset. They come
from port registers that clear at the end of cycle a + 1, so every valid that
the domain drives is low in cycles a + 2 to b + 1, except for the write beat of
section 7.2, and an offer taken in cycle a + 1 counts as delivered. A transfer
accepted by the engine in cycle a is discarded with the rest of the domain's
work. Cycle b + 2 is the first cycle after the reset, and in it every port of
the domain accepts a transfer under its normal rules.

The AXI4-Lite port adds one rule: ``axil_awready``, ``axil_wready``,
``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` are also held low by the
``axil_rst_n`` pin itself for as long as it is low, without a register in
between.

7.2 Core reset alone
--------------------

``rst_n`` alone clears the descriptor queue, the checks, the hazard entries,
the held ordering requests, the lanes, the completion sequencer and the
switch. It keeps the segment table and every register.

- Accepted descriptors without a transferred completion are discarded, and
  their destination ranges hold undefined data.
- Accepted ordering requests without a transferred grant are voided and never
  granted. Their requesters must send them again after the reset, as the
  Weywot-SGC integration notes require in section 2.
- Offers not yet taken on ``cpl``, ``ord_gnt`` and ``fabN_rd_req`` are
  withdrawn.
- When beat 0 of a write was transferred and beat 1 was not, the port keeps
  ``fabN_wr_valid`` high through the reset until beat 1 is transferred. A beat
  1 already on offer is sent as it is. Otherwise the port offers a beat 1 with
  the line's ``_addr`` and ``_tag``, ``_last`` high, ``_poison`` low and every
  strobe at zero. A write whose beat 0 was not transferred is withdrawn.
- Acknowledgements presented during the reset are ignored and not counted.

From cycle b + 2, descriptors are accepted when ``ENABLE`` is 1, and ordering
requests are accepted. Cycles b + 2 to b + 513 at least form the drain window.
In it no read request and no grant is offered, and so no write either, apart
from the end of a write line that the reset left open. Responses and
acknowledgements that arrive are dropped and counted in ``DROP_COUNT``. A
second beat whose first beat was taken before the reset is dropped and not
counted. Descriptors that need no fabric access, with a segment fault or
aborted in chain, can complete within the window. Control takes no table
access while it is in reset. A table command in progress when the reset
begins, or written during it, is either carried out before the reset reaches
control or issued to control again once the reset has ended, and it then ends
as usual.

7.3 AXI4-Lite reset alone
-------------------------

``axil_rst_n`` alone returns every register to its reset value. An access in
progress gets no response. ``ENABLE`` falls to 0, so ``desc_ready`` is low from
the start of ``clk_axil`` cycle a + 2 at the latest and stays low until
software sets ``ENABLE`` again. The core domain finishes every descriptor
already accepted, and the ordering port goes on. The core's copy of
``PORT_SEL`` returns to 0 once the reset has ended and the engine is idle. A
table command in progress takes effect if the core domain had taken it before
the reset, and then ``TABLE_BUSY`` reads 1 after the reset until it ends, and
a read's result is not loaded into ``SEG_DATA0`` to ``SEG_DATA3``. Otherwise
the command is dropped.

7.4 Both resets
---------------

While both resets are asserted together, ``clk_axil`` stops and ``axil_phase``
stays low, so the AXI4-Lite domain takes its reset only on ``clk_axil`` edges
that come while ``rst_n`` is high, the first of them just after ``rst_n``
rises. ``axil_rst_n`` must span at least three such edges, which takes at least
8 core cycles with ``rst_n`` high. At power-up both pins are asserted for at
least 8 core cycles with ``clk`` running, and ``rst_n`` is released at least 8
core cycles before ``axil_rst_n``. The engine then does everything of sections
7.2 and 7.3, except that the fabric write registers clear at once, and the
segment table holds unknown data after power-up. The AXI4-Lite readies and
``axil_bvalid`` and ``axil_rvalid`` are low from the cycle in which
``axil_rst_n`` is low, before the first ``clk_axil`` edge (section 7.1).

8 Requests that meet
====================

The table below gives the outcome wherever requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Host write and a copy that reads or writes its line
     - Section 5. The copy's access to the line ends before the grant when the
       copy passed the hazard check before the request arrived, and otherwise
       the copy waits for the grant and its order with the host's write is
       free.
   * - Host write whose request arrives (section 5) while an element that
       covers its line is at the hazard check
     - The element counts as later and waits for the grant.
   * - Two host writes to one line
     - Granted in the order accepted, whatever their hosts.
   * - Host writes to different lines
     - Grants can overtake older requests.
   * - Two copies where the later one's destination meets the earlier one's
       source (by line) or destination (by byte), or its source meets the
       earlier one's destination (by line)
     - The later element, in check order, transfers no fabric request until
       the earlier one has ended, so memory ends as if the two ran one after
       the other in acceptance order. This applies to the two elements of one
       descriptor too.
   * - Two copies writing disjoint bytes of one line
     - No wait. Both writes go out with their own strobes, in either order,
       and the line ends with both sets of bytes.
   * - Two copies reading one line
     - No wait. Each reads the line.
   * - An element whose own source and destination share a line
     - Not ordered. The data written to the shared lines is undefined, so
       software must split such a copy.
   * - Table write and the check of an element using that entry
     - The element sees the old entry if checked before the write and the new
       one after. For descriptors accepted before ``TABLE_BUSY`` falls, the
       order is free and the two elements of one descriptor can see different
       versions. A descriptor accepted after ``TABLE_BUSY`` is seen at 0 is
       checked against the new entry.
   * - Table read and a check
     - Both proceed. The read returns the entry as last written.
   * - A command while a table command is busy
     - Ignored, with an OKAY response.
   * - ``SEG_INDEX`` or ``SEG_DATA`` written while a command is busy
     - Ignored, with an OKAY response. The command uses the values held when
       it was written.
   * - Responses from both ports for one lane in one cycle
     - Both are taken, each into its own buffer. Two acknowledgements in one
       cycle are both taken.
   * - First beats with one tag on both ports in one cycle
     - A fault of the fabric. Port 0's line is taken, and port 1's is dropped
       and counted in ``DROP_COUNT``.
   * - ``ENABLE`` cleared while descriptors wait at the port
     - No descriptor is accepted after the first core cycle of the write
       response. Accepted descriptors complete. Waiting ones stay at the port
       until ``ENABLE`` is set again.
   * - ``PORT_SEL`` written while the engine is enabled or busy
     - The register reads back the new value at once. Routing changes only
       when ``ENABLE`` is 0 and the engine is idle, shown by
       ``PORT_SEL_APPLIED``.
   * - Counter increment and a clearing write in one cycle
     - The increment is counted after the clear.
   * - Completions of several hosts ready in one cycle
     - Sent one a cycle, round-robin over the descriptor slots (section 4.6).
   * - Table command and ``rst_n``
     - The command is carried out before the reset reaches control, or after
       the reset, and ends as usual (section 7.2).
   * - ``rst_n`` alone in mid-traffic
     - Section 7.2. Descriptors and ordering requests in flight are
       discarded, an open write line is finished, and no request or grant is
       offered during the drain window.
   * - Descriptor or ordering request in the first cycle after ``rst_n``
     - Accepted. A copy starts and a grant is given only after the drain
       window. A request voided by the reset is granted only if it is sent
       again.
   * - Late response or acknowledgement after ``rst_n``
     - Dropped and counted in ``DROP_COUNT``.
   * - ``axil_rst_n`` alone in mid-traffic
     - Section 7.3. Registers return to reset values, ``ENABLE`` falls and
       accepted work finishes.
   * - AXI4-Lite access in the first cycle after ``axil_rst_n``
     - Accepted and answered normally.
