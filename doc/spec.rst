.. =============================================================================
.. spec.rst : engine specification, floorplan and budgets
.. =============================================================================

==========================
Weywot-SGC specification
==========================

1 Design
========

Weywot-SGC is the near-memory scatter-gather copy engine of a CXL memory
pooling switch. The switch die carries four engines, one for each pair of
pooled-memory ports, and this specification covers one. It is built in ASAP7 at
a core clock of 1.0625 GHz (941 ps), with about 224,000 cells at the first
synthesis (section 9.1) and 21 SRAM macros. The ports, formats, registers and
the behaviour seen at the pins are specified in the Weywot-SGC interface, which
this document does not repeat.

1.1 Levels and instances
------------------------

The engine is built and signed off in three levels, each with its own limits.

=============  ==========================================================  ====================
Level          Contents                                                    Instances
=============  ==========================================================  ====================
``sgc_lane``   copy lane partition, hardened once                          ``u_lane0`` to
                                                                           ``u_lane3``
``sgc_ctrl``   control partition                                           ``u_ctrl``
``sgc_top``    switch, register file, clock divider, port registers and    top
               the five partitions
=============  ==========================================================  ====================

The sizing parameter ``HAZ_ENTRIES`` in the package ``sgc_pkg`` sets the number
of in-flight copies that the hazard tracker holds. It was set to 8 at the
first synthesis (section 9.1).

1.2 Revisions
-------------

Two revisions are delivered. In the base revision a poisoned read response
stops its descriptor. In the ECO revision a poisoned line is staged and written
with ``_poison`` set, and the element runs to its end and reports poisoned data
on the lane's existing status field. The ECO is made on the routed lane. It
changes the staging write enable and the abort term beside the staging macros
and the lane's end status, and adds one flop for each element context of the
lane and about ten gates (section 4.6). The clock tree, macros, pins and
outlines stay frozen, and at most 1.5% of the lane's instances may be added or
moved. The base revision therefore already holds the poison vector, the
rotator's poison path, the ``_poison`` write pins, the 2-bit lane status with
both poison codes and the control logic that maps both codes to completion
statuses.

2 Data formats
==============

The formats seen at the pins, with their bit maps, are in the Weywot-SGC
interface, section 3. Line addresses are 40 bits, byte addresses 46 bits and
host IDs 8 bits. The internal formats are given below, and the package
``sgc_pkg`` holds every width, map and code.

A granted element travels from control to its lane as a 128-bit bundle, sent as
four 32-bit beats on consecutive cycles, beat 0 (bits [31:0]) first.

==========  ===============  ======================================================
Bits        Field            Description
==========  ===============  ======================================================
[117:0]     element          Element as in the descriptor, with ``src_seg`` and
                             ``dst_seg`` sent as zero
[121:118]   entry            Hazard entry index
[127:122]   reserved         Zero
==========  ===============  ======================================================

A lane reports the end of an element with a 2-bit status, which control maps to
a completion status.

====  ===================  =======================================  ==================
Code  Lane status          Cause                                    Completion status
====  ===================  =======================================  ==================
0     ok                   every line copied and acknowledged       0
1     write error          an acknowledgement had ``_err``          3
2     poisoned read        base revision, or stopped by control     4
3     poisoned data        ECO revision only                        5
====  ===================  =======================================  ==================

Each table entry of 128 bits is split over two macros. The ``lo`` macro holds
bits [63:0] and the ``hi`` macro bits [127:64].

A hazard entry holds the fields below. Dispatch keeps the lane of each entry
beside it.

====================  =====  ==========================================================
Field                 Bits   Meaning
====================  =====  ==========================================================
valid                 1      entry in use
source range          80     first and last source line
destination range     92     first and last destination byte
source pointer        12     first source line not yet read into staging
destination pointer   12     first destination line whose write is not yet
                             acknowledged
descriptor slot       4      the descriptor's place in the completion sequencer
element               1      element 0 or 1 of the descriptor
====================  =====  ==========================================================

An element spans at most 1,025 lines, so a line of the element and its pointer
are always less than 2,048 apart, and each pointer keeps only its low 12 bits.

3 Control partition
===================

The control partition takes at most one element a cycle through the units
below, in order.

=================  ==========================================================  =======================
Unit               Function                                                    Storage
=================  ==========================================================  =======================
``sgc_descq``      descriptor queue                                            one ``fakeram7_64x256``
``sgc_split``      issues element 0, then element 1, with the header           flops
``sgc_segchk``     segment check of both ends of every element                 four ``fakeram_256x64``
``sgc_hazard``     copy overlap and ordering checks, ``HAZ_ENTRIES`` entries   flops
``sgc_dispatch``   sends each granted element to a lane with credit            flops
``sgc_cplseq``     completions in descriptor order per host                    flops
=================  ==========================================================  =======================

3.1 Descriptor queue
--------------------

The queue holds 64 descriptors in one single-port macro. A flop bypass serves
an empty queue, and a two-entry prefetch buffer lets writes and reads take
turns on the single port. The queue takes and gives one descriptor a cycle
while the bypass serves it, and one every other cycle each way while the macro
holds descriptors.

3.2 Split and segment check
---------------------------

``sgc_split`` computes each element's last source line and last destination
byte one stage ahead of the check and flags a range that wraps. ``sgc_segchk``
keeps the table twice. Copy A (``u_tab_a_lo``, ``u_tab_a_hi``) is read at the
source segment and copy B (``u_tab_b_lo``, ``u_tab_b_hi``) at the destination
segment in the same cycle. Base, limit, owner and permission are compared in
the next cycle from the registered macro outputs. Element 0's result waits one
cycle for element 1's, so that a descriptor is passed or refused whole.

A table write from the register file goes to both copies, and a table read uses
copy A. Either one takes the macro ports for one cycle and stalls the check in
that cycle. An access overwrites the registered macro outputs, so it waits
while the compare stage holds an element that the hazard tracker has not taken.
A write is acknowledged one cycle after it is carried out and a read two
cycles after. The rule for the pass, the fault codes and their precedence are
in the Weywot-SGC interface, section 4.1.

A chain state of 256 bits, one for each host, records whether the host's
current gather list is being aborted. It is applied at check time and cleared
by ``rst_n``. Segment faults are found in descriptor order at check time, so
every later descriptor of the list is refused as aborted in chain before it
reaches the hazard tracker.

3.3 Hazard tracker
------------------

An element is compared with every valid entry in three ways:

- the new destination against the entry's source, by line
- the new destination against the entry's destination, by byte
- the new source against the entry's destination, by line

Byte compares of destinations let disjoint writes to one line pass, so a
gather list with unaligned pieces does not serialize. Two reads never conflict.
The element is also compared, over its source lines and destination lines,
with the line of every held ordering request and of the request in the compare
stage. With no match and a free entry the element is granted and written into
the free entry. A matching element waits, and the queue behind it waits too.

Seen from outside, the check-and-insert takes one cycle, so an element checked
in the cycle after a grant sees the entry written by that grant. Inside it is
split into two steps, because the compare of every entry, OR reduction, grant
and entry write in one cycle missed 941 ps when the unit was placed alone
(section 9.3).

Elements reach the check register through a front register, with a skid
register behind it that takes a pushed element while the front register is
occupied. The check register loads only from the front register, so the wide
compares start from flops. This holds an element one cycle longer than a
direct load would, and the path still accepts one element a cycle.

- **Hit bits ahead.** In every cycle the element in the front register is
  compared with each valid entry that does not end in that cycle, each held
  request that is not granted in that cycle, and the request in the compare
  stage. One hit bit for each entry and each request place is registered and
  goes with the element into the check register. While the element waits, a
  bit clears when its entry ends or its request is granted.
- **Grant.** In the grant cycle the element is compared with the element
  granted in the cycle before, from a registered copy of its ranges (bypass
  a), and with the request in the compare stage (bypass b). It is granted when
  none of its hit bits is set, neither compare matches and a free entry is
  offered. If it waits, a match of either compare is added to its bits.

The split is safe because entries are written only by a grant of the element
under check, and requests join the held places only through the compare stage.
Every entry or request that can cover the element in the grant cycle has
therefore been compared, either one cycle earlier or in the grant cycle. A hit
bit found a cycle early can be out of date only through an entry that has ended
or a request that has been granted, and those bits clear on the same edge. The
element is therefore granted in the same cycle as a full compare in the grant
cycle would grant it, and a request without contention is granted as before.

The pipeline model of section 10 checks this structure with a single
registered conflict bit, which is conservative, and both bypasses. It shows a
counterexample when either bypass is removed. The clearing of single hit bits
as entries end and requests are granted is not modelled. A third bypass (c)
would be needed only by a request side that reads entry state one cycle old.
The RTL forms each request's mask from the current entry flops, in which the
entry written in the previous cycle is already valid, so the RTL has bypasses
(a) and (b) and not (c).

The offered entry takes the ranges of the element in the check register in
every cycle, granted or not, and only its valid bit waits for the grant. This
keeps the grant off the wide load enables.

The free entry is chosen from flops. After a grant, the next index is the
lowest free entry of the valid flops other than the one just written. An entry
whose end control takes in cycle t shows free from t + 1 and can be written
from t + 2. When the only free entry is written, the next element waits a cycle
even if another entry frees in that cycle. An element in the cycle after a
grant therefore compares against the new entry and never overwrites it.

The lanes report progress for each entry in line order (section 4.4). A source
pulse moves the entry's source pointer on by one line and a destination pulse
moves the destination pointer on by one line. The end pulse frees the entry.

3.4 Ordering check
------------------

``sgc_hazard`` holds up to six ordering requests (``ORD_HELD``), counting the
one in the compare stage. A request taken from the top's port register is
registered in the compare stage and compared there with the current entry
flops. An entry holds it when its source range contains the line at or past
the source pointer, or its destination line range contains the line at or
past the destination pointer, after the pulses and ends that control takes in
that cycle. The mask of holding entries is latched as formed. Each bit clears
when its entry ends or a pulse steps the entry's pointer off the line, so a
freed and reused entry never holds the request. Pointers are kept in 12 bits,
and both tests are exact because a set bit means that the pointer is at most
1,024 lines before the line. A request is eligible in the cycle in which its
mask is clear and the drain window has ended, read straight from the mask
flops. The clearing relies on pulses in line order, one step a cycle
(section 4.4). A pointer that skipped the line would hold the request for
ever, which fails toward a hang and never toward an early grant.

An element that covers a held or arriving request's line waits until that
request is granted, so copies inserted later never hold it. Two held requests
to one line therefore become eligible in the same cycle. The oldest eligible
request is granted, one a cycle, so a request never overtakes an older one to
its line and no separate check is kept. Each grant echoes its request and
leaves through a grant register with a skid register behind it.

Control's ``ord_req_ready`` comes from a flop. It is set for the next cycle
when more places are free after this cycle than requests are accepted in it, so
one place stays free for the request after the one accepted. A place freed by a
grant can be taken from the next cycle. The top's port takes a request at the
pins only while fewer than ``ORD_HELD`` accepted requests have not had their
grants taken by its grant register (``u_ord_gnt_reg`` in ``sgc_west_ports``).
The port register, the compare stage and the held places therefore never hold
more than six requests between them, and control is ready whenever the port
register holds a request. Every request reaches the compare stage two cycles
after its acceptance at the pins, so a request that waits for a copy never
delays the arrival of another.

For the drain window of ``DRAIN_CYCLES`` cycles after ``rst_n`` (Weywot-SGC
interface, section 7.2) no grant is given, because writes of copies cleared by
the reset can still land. The window counts from the end of control's own
registered reset, and its end reaches the eligibility register a cycle late.
Requests voided by ``rst_n`` are never granted, and their requesters send them
again.

The ordering path has five register stages, listed in section 9.4.

3.5 Dispatch
------------

``sgc_dispatch`` sends the granted elements in grant order, each with its
entry index, to a lane. Of the lanes with credit whose link is free or in its
last beat, it takes the one with the most credit, the lowest index on a tie. A
lane holds up to ``LANE_QUEUE`` = ``ceil(HAZ_ENTRIES / 4)`` elements (2 at 8
entries), each from its last link beat until its end pulse, so every lane
starts with that many credits, and dispatch waits while no lane has one. The
link to a lane is 32 bits wide, so an element takes four beats.

3.6 Completion sequencer
------------------------

``sgc_cplseq`` keeps up to ``INFLIGHT_DESC`` (16) descriptors in flight, each
in a slot with its host and status. A new descriptor takes the lowest free slot
and is linked to the youngest descriptor of its host still in flight. A
descriptor is ready once both elements have ended or been refused and the
descriptor that it is linked to has left. At most one descriptor of each host
is ready at a time. The ready ones are picked round-robin over the 16 slots,
one a cycle, and not between hosts. Completions of different hosts can
therefore pass each other, and at most 15 others are picked ahead of a ready
descriptor. When the two elements end differently, poisoned read takes
precedence over poisoned data, poisoned data over write error, and write error
over done. The status codes are in the Weywot-SGC interface, sections 4.1 and
4.5.

In the base revision a poisoned read ends the whole descriptor. A sibling
element that has not been sent to a lane is refused at dispatch and counts as
a poisoned read. Otherwise control sends an abort with the sibling's entry
index to the sibling's lane, only after the element's last link beat, so a
lane never sees an abort before the element that it names. The completion
waits until both elements have ended.

3.7 Register side
-----------------

``ENABLE`` at 0 lowers ``desc_ready`` at once, through a gate after the top's
port register, while accepted work and the ordering port go on. Control has no
enable of its own. ``STATUS.IDLE`` is 1 only when every accepted descriptor has
completed and its completion has been sent. It counts descriptors in the
queue, the prefetch buffer, the splitter, the checker, the hazard input,
dispatch, the lanes and the sequencer, including one being accepted in the
current cycle, and it requires that no tag is outstanding. The top ANDs in its
own port registers. Idle stays 0 until the drain window after a core reset has
ended. The core's copy of ``PORT_SEL`` is loaded only while the engine is
disabled and idle. It is kept through ``rst_n`` alone and cleared when both
resets are asserted.

A table access arrives as a one-cycle ``tab_req`` with ``tab_we``,
``tab_index`` and ``tab_wdata`` stable. ``tab_ack`` pulses for one cycle when
the access is done, with ``tab_rdata`` valid and held until the next request.
A ``tab_req`` while a request is pending is ignored. Control takes no request
while it is in reset, because no port accepts a transfer while the logic
behind it is in reset, and a pending request is dropped by the reset. The
register file's core side issues a request only while neither its own copy of
``rst_n`` nor the one a register earlier is asserted, and issues a request cut
by ``rst_n`` again afterwards. A table write applies to elements checked after
it.

4 Copy lane partition
=====================

A lane copies its queued elements in order, at up to half a line a cycle in
each direction. Every lane port has its own register beside its pin, except
the write readies ``wr0_ready`` and ``wr1_ready``, which drive the load enables
of the write output registers (section 9.6).

4.1 Read generation
-------------------

``sgc_rdgen`` splits an element into line reads, at most one every two cycles,
while a read tag and a staging line slot are free. It starts the next element
as soon as the current one's last read is issued. Of its 32 read tags it
issues the lowest free one. A tag is released when the first beat of its
response is in the lane's port register and can be issued again in that
cycle. The second beat follows on the same port with no other line between,
so it is placed without the tag.

After ``rst_n`` the lane issues no read for ``DRAIN_CYCLES`` (512) cycles from
the release of its own registered reset. Writes need no hold of their own,
because the rotator begins no destination line before a source line of it has
been read and staged (section 4.3).

4.2 Response inputs and staging
-------------------------------

Read responses enter on two inputs, one for each fabric port, each with a
buffer of six beats. Each buffer's ready is registered. It is set for the
next cycle when the count after this cycle is less than 6 minus the present
ready, which keeps room for the beat that may be taken in this cycle and the
one after. The two buffers take turns beat by beat into staging, one beat a
cycle.

``sgc_stage`` holds 64 lines in four ``fakeregfile_128x64`` (``u_stage0`` to
``u_stage3``). Each macro holds 64 bits of a 256-bit beat, and its row is the
line slot times two plus the beat. One beat is written and one read each cycle.
A 64-bit poison vector beside the macros holds one bit for each line slot.
Slots are handed out as a ring in source order, and a slot is freed once the
rotator has read its last needed beat.

4.3 Rotation and writes
-----------------------

``sgc_rotate`` reads staging in source order and rotates by the destination
offset. Its 32-byte rotator joins the previous beat with the current one and
makes 32 byte enables, partial on the first and last lines. It has the five
stages below.

=====  ==================================================================
Stage  Work
=====  ==================================================================
1      staging read address
2      macro read
3      macro output register
4      join with the previous beat, 16- and 8-byte rotate, byte enables
       and poison
5      4-, 2- and 1-byte rotate into the write buffer
=====  ==================================================================

A destination line's first beat is stepped only once every source line that
the line's two beats read is staged: the slot at the free pointer when either
beat reads, and the slot after it too when the first beat frees its slot and
the second beat reads on. No line is therefore begun before a source line of
it has been staged, and its second beat can follow the first at once, held
only by its port's write buffer.

A destination beat is poisoned when a source line that it takes bytes from is
poisoned, so ``_poison`` is set on a beat only when that beat writes a byte
from a poisoned line.

``sgc_wrgen`` issues the two beats of each line on one of two write outputs,
one for each fabric port, each with a buffer of four beats. A buffer place is
reserved for each beat at the rotator step. It tracks 32 write tags and their
acknowledgements. A write tag is taken when a line's first beat enters the
output register. Port 0 takes the lowest free tag and port 1 the highest, and a
single remaining tag goes to the port with a first beat waiting, alternating on
a tie. The first write beat of a line leaves about 9 cycles after the second
response beat that completes it reaches the lane's port.

4.4 Progress reports
--------------------

The lane reports to control, each with the element's entry index:

- a source pulse for each source line, sent only once that line and every
  earlier line of the element are in staging
- a destination pulse for each destination line, sent only once that line and
  every earlier destination line of the element are acknowledged
- an end pulse with the 2-bit status, after every other pulse of the element
  and once all its responses and acknowledgements have arrived

At most one source and one destination pulse go out a cycle. Destination
lines take places in a ring of 64 in rotator order and leave it in order, which
keeps the destination pulses in line order. The end pulse comes at least one
cycle after the last pulse, and its status 2 takes precedence over 1. Because
pulses follow line order, control can move the pointers on by one line a pulse
even when the two ports finish lines out of order.

4.5 Poison, abort and drops
---------------------------

In the base revision a poisoned read response, or an abort from control, stops
the element's reads and drops its remaining lines. No further source or
destination pulse is sent. A poisoned beat sets the element's abort flag from
the staging write register, at least a cycle before its line can count as
staged, so the rotator never begins a line that takes bytes from it. A first
beat that reaches the write generator after the stop is dropped. Lines already
in the write buffers still go out, and a line whose first beat was kept gets
its second beat, with every strobe and ``_poison`` at zero if that beat reaches
the write generator after the stop. The element ends, with its status, only
after every read response and acknowledgement that it has outstanding has
arrived, so late responses never land in a staging slot that a later element
reuses.

An abort is honoured from the cycle of the element's last link beat. An abort
that meets the element's end leaves status 0. The lane ignores an abort that
names an entry it no longer holds, and ends an element that is still queued at
once with status 2.

A response or acknowledgement for a tag that is not outstanding is dropped and
pulsed on ``evt_drop`` (bit 0 for port 0 responses, bit 1 for port 1
responses, bits 2 and 3 for the acknowledgements), once for each line at its
first beat or for each acknowledgement. When both ports return a first beat
with one tag in one cycle, port 1's line is dropped.

4.6 Functional ECO
------------------

The ECO revision changes the signals below, all beside the staging macros of
the routed lane.

.. list-table::
   :header-rows: 1
   :widths: 34 28 38

   * - Signal
     - Base revision
     - ECO revision
   * - ``u_stage.stage_write``, the write enable of all four macros
     - ``write_valid & ~write_poison``
     - ``write_valid``
   * - ``u_stage.poison_abort_valid``, which sets ``u_rdgen.ctx_aborted``
     - ``write_valid & write_poison``
     - 0
   * - ``u_wrgen.poisoned[e]``, one new flop for each element context e
     - none
     - set by ``write_valid & write_poison & (write_elem == e)``, cleared
       with ``write_error[e]`` when ``u_wrgen`` ends element e
   * - D input of ``u_wrgen.ctl_end_status``
     - aborted ? 2 : write error ? 1 : 0
     - aborted ? 2 : poisoned data ? 3 : write error ? 1 : 0

The set term is the gate that drives ``poison_abort_valid`` in the base
revision. In the ECO revision it leaves ``u_stage`` as ``poison_write_valid``,
with ``poison_write_elem``, and the abort input of ``u_rdgen`` is tied low.
The lane's ports, the macros, the clock gates and every width stay as they
are. A poisoned line always sets its element's flag before the element ends,
because the element ends only after the rotator has read its last line from
staging.

A lane has ``LANE_QUEUE`` element contexts, so the ECO adds two flops at 8
entries. The requirements estimate three flops, which would match 12 entries,
and about 60 gates. The change was synthesized with Yosys on its own, with the
hierarchy kept and the lane's other logic as inputs, and mapped to ASAP7 RVT
cells without the flow's excluded cells. It gives the counts below.

==================  ===========  ===========  ===========
Cells               Base         ECO          Added
==================  ===========  ===========  ===========
flops               2            4            2
gates               15           23           8
area (um2)          1.82         3.21         1.39
==================  ===========  ===========  ===========

A synthesis of the whole patched lane maps ``u_wrgen`` and ``u_stage`` afresh
and changes several hundred of their cells, so these counts are taken on the
changed logic alone.

5 Top
=====

5.1 Switch
----------

``sgc_switch`` connects the four lanes to the two fabric ports. A request goes
to the port that owns its line address (Weywot-SGC interface, section 4.2).
A read request passes a register for its lane in the switch, which selects the
port by the address bit, and then the port's register at the pin. The switch
takes one request every two cycles from each lane, and the requests of the
four lanes are taken round-robin for each port. The lane register was added
because the port select, the arbiter and the multiplexer did not fit the
partition budget of section 9.6 in one cycle.

The write output of the lane farthest from each port passes a two-entry skid
register, the write stage, which is placed at that lane's south edge below its
write pins. These are ``u_lane3`` for port 0, whose pins lie under ``u_lane1``,
and ``u_lane0`` for port 1 under ``u_lane2``. The other lanes' write outputs
reach the port directly. Each port's write register takes whole lines
round-robin from the four lanes, and the lane that may write is held in a
register. That register has nine copies beside the multiplexer, one for each
32-bit group of the beat with its four strobes and one for the address, tag,
``_last`` and ``_poison``, and each copy selects only its own group. Responses
pass one skid register at the pin and are broadcast to every lane's input for
that port, and the tag's lane field selects the taker. The skid register passes
beats in order, so a beat for a lane whose buffer for that port is full holds
up the beats behind it, and a lane drains its two buffers together at one beat
a cycle (section 4.2). Acknowledgements are routed by the tag's lane field.
Every ready that the top gives a lane comes from a flop.

The registers that each path passes in the top are listed below.

====================  ======  ==================================================
Path                  Cycles  Registers
====================  ======  ==================================================
read request          2       lane register, port register
write beat            1 or 2  write stage (farthest lane only), port write
                              register
read response         1       skid register at the pin
acknowledgement       1       acknowledgement register
====================  ======  ==================================================

The write stages are meant to stand as listed below. A lane's ``wr0_*`` pins
lie about 23 to 50 um from its west edge and its ``wr1_*`` pins about 55 to
83 um. The floorplan does not yet hold them there. The placer sets them by
their connections, and in the first placement of this RTL ``u_wr0_stage3``
spread over x = 382 to 558 um (mean 474 um), between ``u_lane3``'s pins at
537 to 564 um and port 0, with its ready flop about 104 um from the
``wr0_valid`` pin.

==========================  ====================================================
Instance                    Place
==========================  ====================================================
``u_switch/u_wr0_stage3``   south strip under ``u_lane3``, below its ``wr0_*``
                            pins, in the top half of the strip
``u_switch/u_wr1_stage0``   south strip under ``u_lane0``, below its ``wr1_*``
                            pins, in the top half of the strip
==========================  ====================================================

The two stages add 1,346 flops, each holding two entries of 335 bits and 3
control flops, and the owner copies add 36, so each port has 20 owner flops
with ``wr_owner`` itself. ``wr_owner`` drives the ready decode and the
arbiter, and each copy only its own group. A stage for every lane and port
was weighed first. Its 5,384 flops would have taken the top's own logic to
about 26,000 cells, over the ceiling of 22,000, so only the two runs of more
than one lane pitch are staged.

Each port's write register keeps its beat state through ``rst_n`` alone,
because the fabric is not reset and waits for the rest of a line. A beat 1
already on offer is sent as it is. A beat 1 that is missing after beat 0 has
been taken goes out with every strobe at zero and ``_last`` high, and a beat 0
not yet taken is withdrawn. A beat held in a write stage counts as missing,
because the stages clear with ``rst_n``. When both resets are asserted the
write registers clear at once.

Each lane registers ``rst_n`` once more, so in the first cycle after a reset
the lanes still offer what they held before it. The switch keeps a copy of
that register, and every handshake that faces a lane (read request ready,
write readies and the write stages' inputs) waits for it. A reset of one
cycle then sends nothing into the drain window.

5.1.1 Write path timing
~~~~~~~~~~~~~~~~~~~~~~~

In the first routed top the write buses of all four lanes met the port's select
directly, and the port write registers missed setup by up to 308.7 ps. The
budget below gives that path about 400 ps of slack, so most of the miss came
from the wiring of the structure rather than its logic depth. A lane output
drove the whole run of up to 255 um along the strip, one select net reached
about 1,000 multiplexer inputs spread over four 256-bit buses, and each lane's
ready crossed the same distance into its clock-gate enables. The write stages
give the run a top flop at each end and put the ready to the lane next to its
pins, and the copies confine each select net to one group.

The budget takes the LVT flop of section 9.3 (94 ps clock-to-Q, 25 ps setup),
0.6 ps/um for buffered wire on M4 to M7 at SS, 35 ps for a logic level
(estimate), and the 5% derate on clock-to-Q, wire and logic. Of the 941 ps
period, 28 ps of uncertainty leaves 913 ps. The longest run is from
``u_lane3``'s ``wr0_*`` pins to the ``fab0`` write register under ``u_lane1``,
and from ``u_lane0``'s ``wr1_*`` pins to the ``fab1`` register under
``u_lane2``, about 215 um along the strip and 40 um across it.

====================================  ========================================  ========  =======
Path                                  Parts                                     Needed    Slack
====================================  ========================================  ========  =======
lane pin to write stage               178 ps in the lane, 40 um (24 ps), 2      302 ps    611 ps
                                      levels, setup
write stage to port write register    94 ps, 255 um (153 ps), 4 levels          431 ps    482 ps
                                      (multiplexer, skid select, enable),
                                      setup
owner copy to port write register     94 ps, one buffer, 20 um, 4 levels,       320 ps    593 ps
                                      setup
port to write stage, ready            94 ps, 1 level, 255 um, 2 levels, then    410 ps    363 ps
                                      a clock-gate enable (40 ps setup) whose
                                      clock is about 140 ps early
write stage ready to lane pin         94 ps, 40 um                              124 ps    326 ps
previous path, lane pin to port       178 ps in the lane, 255 um, 4 levels,     511 ps    402 ps
register                              setup
previous ready, port to lane pin      94 ps, 1 level, 255 um                    296 ps    154 ps
====================================  ========================================  ========  =======

The time needed by each path is its derated delay plus setup, and the slack is
913 ps less that time, or 773 ps less it for the clock-gate enable. A ready to
a lane is counted against the 450 ps that section 9.6 gives the top on the
lane's fabric-side inputs.
These figures are estimates until the next routed top.

5.1.2 Write latency and line rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write stage adds one cycle to the write beats of the farthest lane on its
port. Read requests, responses and acknowledgements are not delayed, so the
read tag loop of section 9.5 and its limit of a 58-cycle round trip stand. A
stage passes a beat every cycle while its port takes from it, and the port
moves to the next lane in the cycle after a line's last beat, so each port
still carries a write beat every cycle.

A write tag is held from the load of the line's first beat into the lane's
output register until its acknowledgement reaches the lane's input register.
The engine's registers in that loop are the lane's output register, the
write stage, the port write register, the acknowledgement register and the
lane's acknowledgement register, 5 cycles where there were 4 for a staged
lane and port. At a line every
two cycles a lane's 32 write tags cover 64 cycles, so the write rate holds for
a fabric round trip of up to 59 cycles, 3 cycles over the 56 of the Weywot-SGC
interface, section 4.4. The workload run measures both rates at 48 to 56
cycles. A hazard entry is held one cycle longer, about 265 cycles for a 4 KB
element, which leaves the estimate of section 9.1 unchanged.

The ordering decision does not pass the switch, so its five register stages of
section 9.4 stand and a grant without contention still leaves in cycle t + 5.
A host write that waits for a copy is granted one cycle later than before,
because the copy's writes reach the fabric one cycle later, and such a wait is
contention, which the six-cycle limit excludes.

5.2 Register file
-----------------

``sgc_regs`` is the AXI4-Lite slave on ``clk_axil`` (Weywot-SGC interface,
section 6). A core-domain event of one core cycle is held until the next rising
edge of ``clk_axil``, so none is missed, and it reaches its counter 3 to 5 core
cycles after the partition signals it. An increment that arrives with a
clearing write is counted after the clear.

A table command is handed to control as ``tab_req`` on the core side, and it
stays issued through ``rst_n`` alone until ``tab_ack`` comes, because control
answers every request. ``TABLE_BUSY`` is the OR of the command pending on the
``clk_axil`` side and the request issued on the core side. Only ``SEG_CMD[1:0]``
is decoded.

5.3 Clock divider
-----------------

``sgc_clkdiv`` makes ``clk_axil`` from ``clk_core`` through the wrapper
``sgc_clock_gate``, whose integrated clock gate has its enable driven by a
toggle flop. The gate's test enable is ``scan_en``, so in shift every register
sees the scan clock. The toggle is reset only while both resets are asserted,
so ``clk_axil`` runs through a reset of either domain alone. ``axil_phase``
comes from a port register that duplicates the toggle.

5.4 Port registers
------------------

Every top port has its own register next to its pin. Descriptors,
completions, ordering requests and grants each take one register cycle through
the top. Every ready of a domain is gated by that domain's registered reset, so
it is low from the reset's first cycle and no port accepts a transfer while the
logic behind it is in reset. Output valids are not gated. They come from port
registers that clear in the first cycle of the registered reset, so they are
low from its second cycle.

6 Memories
==========

The engine uses 21 macros of three kinds, each behind a wrapper.

======================  =====================  =====  ======================  ===============
Macro                   Unit                   Count  Wrapper                 Size (um)
======================  =====================  =====  ======================  ===============
``fakeram7_64x256``     descriptor queue       1      ``sgc_sram_64x256``     33.25 x 46.80
``fakeram_256x64``      segment table          4      ``sgc_sram_256x64``     16.72 x 42.00
``fakeregfile_128x64``  lane staging           16     ``sgc_regfile_128x64``  8.36 x 33.60
======================  =====================  =====  ======================  ===============

The kit ships no simulation model that matches the LEF of
``fakeram7_64x256`` or ``fakeregfile_128x64``, so the project writes its own
models of all three, with the LEF's pin names. The single-port models return
the old word on a read during a write and hold their output while ``ce_in`` is
low. The register file model writes under a bit mask on ``wclk`` and reads on
``rclk``, returning the old word when one row is written and read in one cycle.
These models carry no timing, so every figure that depends on the macros'
timing or power rests on the kit's abstract views and is an estimate.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The engine has two clocks, both derived from the port ``clk``.

============  =============================  =========  ========  ==========================
Clock         Source                         func       shift     Registers
============  =============================  =========  ========  ==========================
``clk_core``  port ``clk``                   941 ps     10 ns     everything but the
                                                                  register file
``clk_axil``  clock gate in ``sgc_clkdiv``   1,882 ps   10 ns     ``sgc_regs`` and the
                                                                  AXI4-Lite port registers
============  =============================  =========  ========  ==========================

The two clocks are synchronous and their rising edges are aligned, so no path
between them has a synchronizer or a timing exception. A path between the
domains is timed over one core cycle, its worst edge pair. There is no
asynchronous clock. The ``clk_axil`` leaves, which lie behind the gate, are
brought to the arrival of the ``clk_core`` leaves (section 7.1.1).

7.1.1 Clock distribution
~~~~~~~~~~~~~~~~~~~~~~~~

Every register of the engine is clocked at one target arrival. Each
partition has its own tree of SLVT ``BUFx12`` buffers from its ``clk`` pin,
and its views report the mean arrival at its registers (212 ps in the lane
and 226 ps in control at SS, from the trees of runs lane-r4 and ctrl-r5
before routing). At the top the clock pin stands in the south channel west of
``u_lane1``. The tree builder buffers the top's wires every 60 um and counts
each partition's insertion from its view, and the top is then balanced tap by
tap.

=====================  ====================================================
Tap                    Delay set after the tree
=====================  ====================================================
partition clock pin    buffers ahead of the pin, to the target less the
                       partition's mean inside arrival
top clock gate         buffers ahead of the gate's clock pin, so that the
                       gate and its registers move together
other top leaf net     buffers ahead of its registers only
=====================  ====================================================

The target is the later of the latest partition and the 90th percentile of
the top's leaf means, and leaves later than it keep their arrival. In the
first balanced tree (run top-t1, at SS on placement parasitics) the target
was 763.7 ps, and 224 buffers on 53 taps brought every tap to between 758.9
and 778.5 ps. That balance measures the ``clk_core`` taps only. The
``clk_axil`` branch is delayed by the top's closure stage on the routed
layout: eight buffers ahead of the divider's clock gate bring its mean
arrival from 137.5 ps before the ``clk_core`` registers' to 17.2 ps after
them at SS (830.9 against 813.7 ps) and 11.7 ps after them at FF (probes on
run top-r8). Seven would leave the input ``axil_rst_n``, which counts from a
``clk_axil`` register and is caught by a ``clk_core`` register, short of
hold at FF.

The skew budget between levels follows from the derates. The 5% OCV derate
applies to the part of the clock path that two registers do not share. On a
path between two partitions the paths part at the top's tree, below the root,
so nearly the whole arrival is not common. At a target of about 770 ps the
derates then cost about 0.05 x 770 x 2 = 77 ps of a path's margin in the worst
case, of which the 28 ps setup uncertainty holds none. The port budgets of
section 9.6 leave the top 450 to 763 ps of a path that crosses a partition
edge, and 613 ps between two partitions. The balanced taps stay within 20 ps of
each other, so the skew and OCV of a path between levels take about 100 ps of
the top's share. Flat timing across the hierarchy measures the arrival at every
register of every level (``scripts/flat_timing.sh``, file
``clock_arrival.txt``).

7.2 Resets
----------

Each domain has its own synchronous active-low reset, ``rst_n`` for the core
domain and ``axil_rst_n`` for the AXI4-Lite domain, and each may be asserted
alone. The top registers ``rst_n`` on ``clk_core`` and ``axil_rst_n`` on
``clk_axil``. Each partition registers the top's copy of ``rst_n`` again at its
edge, so its logic enters and leaves reset one cycle after the top's.

``rst_n`` alone clears the queue, the checks, the hazard entries, the held
ordering requests (voided, never granted), the lanes, the sequencer and the
switch, except for the write beat of section 5.1. It keeps the segment table
and the register file. The drain window then keeps the lanes from issuing any
read, and so any write, and control from giving any grant. Each partition
counts its window from the release of its own registered reset. The window
lasts longer than the fabric's worst round trip, as the Weywot-SGC integration
notes require in section 2. Descriptors are accepted from the first cycle
after the reset.

``axil_rst_n`` alone returns the register file to its defaults, and the core
domain finishes what it has accepted. While both resets are asserted the
toggle holds ``clk_axil`` stopped, so the register file takes its reset once
``rst_n`` has risen. The outcome of each reset at the pins, cycle by cycle, is
in the Weywot-SGC interface, section 7.

7.3 Modes
---------

The engine is timed in the two modes below.

=========  ===========  ==========  ===================  ======================
Mode       ``scan_en``  ``clk``     Clock gates          Port budgets
=========  ===========  ==========  ===================  ======================
``func``   low          941 ps      enabled by logic     Weywot-SGC interface,
                                                         section 2
``shift``  high         10 ns       all open             30% of the period
=========  ===========  ==========  ===================  ======================

Uncertainty is 28 ps for setup and 8 ps for hold in both modes. Setup is timed
at SS (0.63 V, 100 C), and hold at SS and FF, with 5% OCV on cells and nets.

7.4 Scan
--------

Every register is a scan flop. ASAP7's ``SDFH*`` flops have no asynchronous
reset and their output inverts, so every reset is synchronous. Chains are
stitched by location after placement, at most 1,500 flops a chain, and a chain
that passes between ``clk_axil`` and ``clk_core`` leaves gets a lockup latch at
the crossing. The RTL declares the scan ports and ties the partitions'
``scan_out`` low until the chains are stitched. The 44 chains are assigned as
follows:

=========================  ======  ==============  ===============================
Level                      Chains  Top bits        Capacity at 1,500 flops
=========================  ======  ==============  ===============================
``u_ctrl``                 8       [7:0]           12,000
``u_laneN`` (N = 0 to 3)   8       [8N+15:8N+8]    12,000 each
top                        4       [43:40]         6,000
=========================  ======  ==============  ===============================

At the first synthesis a lane has 10,253 flops and the top's own logic 3,897,
within the 12,000 and 6,000 that their chains hold. A full load of the longest
chain takes 1,500 cycles of 10 ns, 15 us.

7.5 Clock gating
----------------

Clock gates are ``ICGx*`` cells with ``SE`` on ``scan_en``, so every gate is
open in shift. Gates written in the RTL sit behind ``sgc_clock_gate``.
Synthesis adds gates on wide enables, such as the staging and hazard entry
registers. In the top's own logic the first synthesis inferred few of them
(section 9.1).

8 Floorplan
===========

8.1 Die and partitions
----------------------

The die is 623.3 by 207.6 um (3.00:1). The partitions stand in one row,
142.6 um tall, with plain channels of 10 um between them, at most the 12 um
allowed. The regions are listed from west to east. The outlines are those
that the floorplan generator (``flow/floorplan/plan.py``) derives from the
first-synthesis sizes (section 9.2).

==================  ==================  ==============================================
Region              Size (um)           Contents
==================  ==================  ==============================================
west strip          15 wide             west port registers, ``sgc_regs``,
                                        ``sgc_clkdiv``
``u_ctrl``          143.2 x 142.6       control partition
``u_lane0`` to      105.7 x 142.6 each  copy lanes, with 10 um channels between the
``u_lane3``                             partitions
south strip         55 high             ``sgc_switch``, fabric port registers and
                                        the six port buses
north channel       10.1 high           control-to-lane links
==================  ==================  ==============================================

The width adds up to 15 + 143.2 + 4 x (10 + 105.7) + 2.2 = 623.2 um, with
2.2 um east of ``u_lane3``, snapped up to the site grid, and the height to
55 + 142.6 + 10.1 = 207.6 um.

8.2 Strips and channels
-----------------------

No horizontal top wire can cross a partition, because partitions use M1 to M6
and the top's only other signal layer, M7, is vertical. Top wiring therefore
runs in the strips and channels.

Each fabric port carries a read-request bus (49 signals), a response bus
(267), a write bus (339) and an acknowledgement bus (9), 664 signals a port.
Between ``u_lane1`` and ``u_lane2`` the buses of both ports cross, about 1,330
signals. The horizontal layers M2, M4 and M6 give 25.9, 20.8 and 15.6 tracks a
micron, so the 45 um strip has about 2,800 tracks, and about 2,100 after the
global router's 25% adjustment. The buses use about 63% of these, and the rest
serves the switch's own cells and the power grid. The strip's height is
confirmed at global route.

Each lane's link to control has 55 signals (33 for the element, 5 for the
abort, 5 each for the source and destination pulses, 7 for the end), 220
signals at the cut east of control. With the drop events and ``PORT_SEL``
about 240 signals run in the north channel, against about 560 adjusted tracks
in 12 um.

8.3 Lane
--------

In each lane two staging macros stand stacked on the west side, mirrored so
that their pins face east, and two stand on the east side facing west. The
rotator and the staging logic fill the channel of about 60 um between them,
which carries about 840 macro pins and the 256-bit buses. Free sites are left
next to the staging write-enable logic for the ECO. The fabric-side pins are on
the lane's south edge and the control-side pins on its north edge. The 1,265
fabric-side pins take about a third of the M3 and M5 tracks of the 84 um edge.

8.4 Control
-----------

The four table macros stand along the north edge as two facing pairs. The pins
of each pair face a shared channel of about 15 um that opens south into the
logic. The descriptor-queue macro stands at the west edge below the table
pairs, with its pins facing east. The hazard tracker fills the centre. The 20
by 20 um monitor keep-out lies off centre in the south-east quadrant, at least
10 um from any macro, as a hard placement blockage and an M1 to M6 routing
blockage.

8.5 Pins and layers
-------------------

The fabric pins are on the south edge, with ``fab0`` under ``u_lane1`` and
``fab1`` under ``u_lane2``. The descriptor, completion, ordering and AXI4-Lite
pins are on the west edge, and clock, reset and scan pins at the centre of the
south edge. Partitions route on M1 to M6 and the top on M1 to M7, with M8 and
M9 for power only.

8.6 Power grid and bumps
------------------------

Partitions carry power on M1 to M6 with their supply pins on M6. The top's grid
is on M8 and M9 and reaches the partitions through M7 straps, whose widths are
set from the full power of the lane row. The IR analysis feeds each rail over
the footprints of 16 um bumps on a 50 um pitch per rail, about 10 by 3 bumps
for each rail over the die. The bump size, pitch and feed are assumptions of
this specification, and the Weywot-SGC integration notes state them for the
package in section 5.

9 Budgets
=========

The budgets are summarized below and derived in the sections that follow. The
project's own scripts measure those that the sign-off command does not.

=====================  ========================================================
Item                   Budget
=====================  ========================================================
cells                  lane 42,000, control about 38,400 at 8 entries, top
                       17,600, from the first synthesis
core area              (cells + macros) / 0.52 in a lane, / 0.54 in control
logic per cycle        710 ps with RVT flops, 745 ps with LVT flops
ordering decision      5 register stages against 6 cycles
fabric round trip      at most 56 cycles, port waits not counted, for the full
                       line rate with lines even on the two ports
partition ports        763 ps on links between partitions, 450 ps in and 650 ps
                       out beside the switch and the west strip
static IR drop         3% per rail, 2.5% top grid and 0.5% in a partition
SLVT                   at most 35% of the cells of each level
channels               at most 12 um between partitions
=====================  ========================================================

9.1 Cells and HAZ_ENTRIES
-------------------------

The plan estimated 22,000 cells for a lane plus about 1,500 for its response
and write buffers, 21,000 for control at 12 entries and 11,000 for the top's
own logic. The first synthesis (Yosys on the ASAP7 cells) found every level
larger, and its counts below replace those estimates as the planned sizes.
They are first-synthesis figures, before timing repair and hold buffers, and
the placement will refine them.

=============  ===================  ==================  ========  ==========================
Level          Plan                 First synthesis     Flops     Main cause
=============  ===================  ==================  ========  ==========================
``sgc_lane``   23,500               about 42,000        10,253    response and write
                                                                  buffers
``sgc_ctrl``   21,000 at 12         47,400 at 12        not       hazard tracker
               entries              entries, about      counted
                                    38,400 at 8
``sgc_top``    11,000               about 17,600        3,897     enables not clock-gated
engine         about 126,000        about 224,000
=============  ===================  ==================  ========  ==========================

In a lane the response and write buffers alone take about 6,600 flops, where
the plan counted about 1,500 cells for them. A beat carries 256 bits of data,
so six response beats on each of two ports hold 3,072 data flops, and four
write beats on each of two ports hold 2,048 more with their addresses and
strobes beside them.

Control's largest unit is the hazard tracker, at about 2,300 cells an entry
against the 1,000 that the plan assumed. Its counts are listed below, with the
slack of the one-cycle check-and-insert when the hazard tracker was placed on
its own.

=================  ============  ================================
``HAZ_ENTRIES``    Hazard cells  Placed slack of check-and-insert
=================  ============  ================================
16                 41,023        about -507 ps
12                 31,816        about -470 ps
8                  22,839        not run
=================  ============  ================================

Control at 8 entries is about 47,400 - (31,816 - 22,839) = 38,400 cells
(estimate). These counts are of the unsplit check-and-insert and treat enable
flops as multiplexers. Control with the split check of section 3.3 is counted
again at the next synthesis, and the figure is recorded in the run records.

The top's own logic has an extra read-request register for each lane in the
switch, a flop behind every ready that it gives a lane, and a register for the
write grant. Its 17,600 cells were synthesized with few clock gates inferred,
and about 11,100 remain with the enables of 8 or more flops clock-gated.

``HAZ_ENTRIES`` is set within 8 to 16 to bring control nearest its planned
21,000 cells. Control exceeds that at every size, so ``HAZ_ENTRIES`` is 8. The
requirements state that the line rate holds from 8 entries up, and an
estimate agrees. A 4 KB element holds its entry for 128 cycles of reads at
half a line a cycle, plus about 136 cycles for its last line to return, be
written and be acknowledged at a 56-cycle fabric round trip, so about 264
cycles (estimate). At one line a cycle an element starts every 64
cycles, so about 4 entries are in use, and one element queued at each of the
two busy lanes makes about 6. Eight entries leave the rest for overlap waits.

9.2 Core area
-------------

Core area is (cells x 0.14 um2 + macro area) / utilization, with about 0.14
um2 a cell after scan. The macro areas come from the LEF sizes in section 6:
280.9 um2 for a ``fakeregfile_128x64``, 702.2 um2 for a ``fakeram_256x64`` and
1,556.1 um2 for the ``fakeram7_64x256``.

A lane's four macros take 1,124 um2 and control's five take 4,365 um2.
Control's outline must also hold the 400 um2 keep-out.

The outlines of section 8 were derived with this rule from the plan's sizes, a
lane of 84 by 105 um for 23,500 cells and control of 130 by 105 um for 21,000
cells at 52% and 54%. At the first-synthesis sizes of section 9.1 the rule
needs more core area than those outlines give. The outlines are therefore
re-derived from the first-synthesis sizes at the first placement, and the
figures are recorded in the run records.

The strips of the top are about 26,000 um2 and are sized by their wiring, not
by cell area. The top's 17,600 cells take about 2,460 um2 of them.

9.3 Logic per cycle
-------------------

Of the 941 ps period, 28 ps of uncertainty leaves 913 ps. The 5% OCV derates
the launching flop's clock-to-Q and the logic, so the logic may take
(913 ps - setup) / 1.05 - clock-to-Q. The ``SDFHx1`` figures below are read
from the kit's SS Liberty tables at an assumed clock and data slew of 40 ps and
an assumed load of 5.76 fF.

======  =============  ========  ==============  ==========
Flops   Clock-to-Q     Setup     Logic allowed   Budget
======  =============  ========  ==============  ==========
RVT     125 ps         33 ps     713 ps          710 ps
LVT     94 ps          25 ps     752 ps          745 ps
======  =============  ========  ==============  ==========

The budgets sit a few picoseconds under the computed figures, to cover the
derate on the unshared clock leaves and slews worse than assumed. The hazard
and switch paths get LVT flops, and every operand, the free-entry choice and
the range ends come from flops.

The hazard check-and-insert was first built with its range compares, OR
reduction, grant and entry write in one cycle. Placed on its own it missed
941 ps by about 470 ps at 12 entries and 507 ps at 16, and the compare with
its OR reduction took 765 ps over 14 logic levels. It is therefore split
(section 3.3), so that the grant cycle holds only the two bypass compares and
the grant. The early compare still has the full compare and OR reduction in
one cycle, now without the grant and entry write, and at 8 entries a shallower
OR tree. Its placed timing at 8 entries has not been run.

9.4 Ordering decision latency
-----------------------------

A host write's decision must leave the top at most six cycles after the
request is accepted (Weywot-SGC interface, section 5). The path has five
register stages, so without contention the grant is offered in cycle t + 5 for
a request accepted in cycle t, one cycle inside the limit.

=====  =======================================  ==============
Cycle  Register                                 Level
=====  =======================================  ==============
t + 1  ``ord_req`` port register                top
t + 2  request in the compare stage             ``sgc_ctrl``
t + 3  held place and its mask registers        ``sgc_ctrl``
t + 4  grant register, control output           ``sgc_ctrl``
t + 5  ``ord_gnt`` port register                top
=====  =======================================  ==============

9.5 Throughput and fabric latency
---------------------------------

A fabric port moves a 256-bit beat a cycle each way, half a 64-byte line, so
two ports carry one line a cycle each way. A lane issues a read at most every
two cycles and writes and reads one staging beat a cycle, so it moves half a
line a cycle, and at least two lanes must be busy for the line rate. The bar of
the Weywot-SGC interface, section 4.4, is 980 lines per 1,000 cycles, averaged
over 10,000 cycles, with the lines even on the two ports. A port that carries
more than half of the lines sets the rate below one line a cycle. An unaligned
4 KB element writes 65 lines for every 64 that it reads, so when writes run at
the line rate, reads run at 64/65 of it, 985 lines per 1,000 cycles. The bar
allows for this. The tag loop below counts every cycle at the pins, waits at
the port included, while the 56 cycles of the bar leave out the cycles in which
a response waits only for other response beats of its port.

With two lanes busy, each must run at half a line a cycle. A read tag is held
from its issue to the first beat of its response in the lane's port register,
and 32 tags at a read every two cycles cover 64 cycles. The engine's own
registers take 6 of them.

=========================  ================================================  ======
Part of the tag loop       Registers                                         Cycles
=========================  ================================================  ======
lane                       the lane's own registers in the loop              3
top, request               switch register for the lane, port register       2
top, response              skid register at the pin                          1
=========================  ================================================  ======

The line rate therefore holds for a fabric round trip of up to about
64 - 6 = 58 cycles at the pins, 2 cycles more than the 56 that the Weywot-SGC
interface states in section 4.4. On the lane's own testbench an aligned
stream read and wrote 500 lines per 1,000 cycles, and an unaligned one read
498 and wrote 500. The full rate held while the round trip at the lane's ports
was 61 cycles or less, and 62 gave about 493 lines. The 58 cycles at the pins
are derived from that figure and the top's three registers and have not been
measured at the top, where the workload run checks the rate at 56 cycles.

A write tag is held from the first beat entering the lane's output register to
its acknowledgement, with one top register each way, and two outward for the
staged lane of each port (section 5.1.2). The workload run measures both
directions. With three or four lanes busy each lane needs only a third or a
quarter of a line a cycle, so by the same count the rate is expected to hold
while the fabric answers within about 90 or 122 cycles, waits at the port not
counted. These figures are not promised. The lanes can then issue up to two
reads a cycle while the two ports return one line a cycle, so responses wait at
the ports and the round trips at the pins, waits included, grow while the ports
carry the line rate. The staging buffer holds a line from its read to its last
use by the rotator, about 70 cycles at 56, against 64 slots at half a line a
cycle, or 128 cycles, so it does not limit the rate.

9.6 Partition port budgets
--------------------------

Each partition is closed alone against input and output delays counted from
the mean clock arrival at its registers. A port with its own register beside
the pin leaves the partition 150 ps of the 913 ps that remain after the setup
uncertainty: the clock-to-output of ``SDFHx1`` (67 ps at SS) or its setup time
(40 ps), one buffer (28 ps), the 5% derate, a short wire and 30 ps of skew
against the mean arrival. Such a port takes an input or output delay of
763 ps. A link between two partitions then leaves the top 613 ps between the
two registers, for a run of up to about 460 um of north channel from control
to the far lane, and a path from a register of the top to such a port has
about 690 ps after that register's clock-to-output. Buffered wire at SS is
taken as about 0.6 ps a micron (estimate), so the 460 um run needs about
280 ps.

The ports between a partition and the top's own registers in the south and
west strips are split differently. Their inputs get 450 ps, which leaves the
partition 463 ps, enough to take an input straight into its load enables.
Their outputs get 650 ps, which leaves the partition 263 ps to bring an output
from a register anywhere in its width. The delays of mode ``func`` are listed
below with the time that each leaves inside the partition.

=========  ======================================================  ======  ======
Level      Ports                                                   Delay   Inside
=========  ======================================================  ======  ======
lane       control links (``ctl_*``), ``cfg_port_sel``,            763 ps  150 ps
           ``evt_drop``, ``rst_n``
lane       fabric-side inputs (``rdq_ready``, ``rsp0_*``,          450 ps  463 ps
           ``rsp1_*``, ``wr0_ready``, ``wr1_ready``, ``ack0_*``,
           ``ack1_*``)
lane       response readies (``rsp0_ready``, ``rsp1_ready``)       450 ps  463 ps
lane       read request and write outputs (``rdq_*``, ``wr0_*``,   650 ps  263 ps
           ``wr1_*``)
control    lane links (``lane_*``), ``rst_n``                      763 ps  150 ps
control    west-facing inputs (``desc_*``, ``cpl_*``, ``ord_*``,   450 ps  463 ps
           ``tab_*``)
control    west-facing outputs (``desc_*``, ``cpl_*``, ``ord_*``,  650 ps  263 ps
           ``tab_*``, ``status_*``, ``evt_*``)
both       ``scan_in``, ``scan_out``                               650 ps  263 ps
=========  ======================================================  ======  ======

The lane's fabric-side inputs all come from registers in the switch. The read
request and write readies come from the arbiters right below the lane, over
about 60 um. Read responses and acknowledgements are broadcast from the port
registers under ``u_lane1`` and ``u_lane2`` to all four lanes, about 230 um to
``u_lane0`` and ``u_lane3``, and these runs set the 450 ps. The switch
registers the two response readies at once.

Most partition ports have their own register beside the pin. The ports below
drive logic directly, and the 450 ps of their group leaves the partition time
for it.

=========  ========================================  ==============================================
Level      Ports                                     Drive
=========  ========================================  ==============================================
lane       ``wr0_ready``, ``wr1_ready``              load enables of the write output registers
control    ``desc_valid``, ``cpl_ready``,            load enables of the descriptor queue, the
           ``ord_req_valid``, ``ord_gnt_ready``      completion output, the ordering compare stage
                                                     and the grant register
=========  ========================================  ==============================================

Hold is split at the pin. A partition output changes no earlier than 20 ps
after the mean clock arrival (minimum output delay -20 ps), and a partition
input is taken to change no earlier than 20 ps after it (minimum input delay
20 ps), so each level is hold-clean alone and the two sides of a link add up
as a split of 0 and 0 would. 20 ps lies under the clock-to-output of the scan
flop at FF (``SDFHx1``, LVT: 26.8 ps at its smallest load and input slew), so an
output register clocked at the mean meets its side without a buffer. With
0 ps on both sides, the receiving side carried the whole hold of its port
registers. Control's port registers sit on the ungated branch of its tree,
whose delay buffers put them about 20 ps before the mean at SS and up to 37 ps
after it at FF, and a hold buffer there costs more setup at SS than those
paths have (run ctrl-r11: -13.2 ps at FF on 66 control-link inputs, with 35 to
45 ps of setup slack). A partition's reset input comes from the top's reset
register (``core_reset_n``) and takes the same split. The scan ports keep
minimum delays of 0 ps, since the top joins them to its own pins.

In shift every partition data port has 30% of the 10 ns period (3,000 ps) and
the same 20 ps hold split (0.2% of the period), as the partitions' port
registers still drive them and sign-off times them into the receiving
registers' data pins. Flat timing across the hierarchy checks these budgets
on the assembled engine, and it depends on the top clock tree matching the
partitions' insertion delay.

9.7 Static IR drop
------------------

The static drop is limited to 3% per rail in all. The drops of the levels add,
so the limit is shared between them.

==================================================  =======  ===============
Part of the path                                    Share    At 0.63 V
==================================================  =======  ===============
bumps through the top's grid to partition pins      2.5%     15.8 mV
partition supply pins to its cells                  0.5%     3.2 mV
total                                               3.0%     18.9 mV
==================================================  =======  ===============

The top carries most of the drop because its grid spreads the current from the
bumps across the die, while a partition is at most 130 um wide with its own
dense grid under its M6 pins. The macros are assumed to draw 4 mW per
``fakeregfile_128x64``, 3 mW per ``fakeram_256x64`` and 5 mW for the
``fakeram7_64x256``, 81 mW in all. The 64 mW of the lane row's macros alone
come to about 1.8 W/mm2 over the four lane outlines. The power of the logic
comes from the activity of the workload run and is not yet known.

9.8 Threshold voltage mix
-------------------------

Synthesis maps the logic to LVT and RVT cells, and the flops and clock gates
come from the first flavour named, LVT. The clock tree is built of SLVT
buffers, which took about 13% off the insertion delay against LVT for a few
dozen cells a level. Timing repair may swap any cell on a failing path to its
SLVT twin, at placement, after the tree, at global route and in the repair
rounds after routing, and it is the only source of SLVT logic. At the
partitions the last step before the final database swaps cells on the
remaining setup and slew misses of the routed, extracted layout one flavour
faster (RVT to LVT, LVT to SLVT). In this library a cell's three flavours
share one layout apart from the implant layers, so no wire changes. A cell is
swapped only where its pins keep 15 ps of hold at both corners, and registers,
clock gates and the tree stay as built. The share is
held to at most 35% of the standard cells of each level, counted by the
project's floorplan check, so no unit has a quota of its own. The units that
are expected to take SLVT are listed below with the reason.

=======================  ==================================================
Unit                     Path that may use SLVT
=======================  ==================================================
``sgc_hazard``           the compare and grant of the split check-and-insert
                         (section 3.3), control's critical path
``sgc_wrbuf``            the write ready into the output register's clock
                         gates, whose clock arrives ahead of the flops
``sgc_fabric_port``      the write select and the skid of the staged lanes
=======================  ==================================================

At TT an SLVT buffer leaks about 10 times as much as its LVT twin and 100
times as much as the RVT one (13.7 nW, 1.36 nW and 0.14 nW for ``BUFx2``), and
leakage at SS is about 7 times that at TT. At the 1 to 2.5% of cells that
repair has swapped so far (runs lane-r3, ctrl-r4, top-r4) leakage is a small
part of each level's power, and the 35% bound, if it were reached, would
multiply the logic's leakage by about 4 against all-LVT logic. The static
drop follows the total current, so it would grow with the leakage share, and
section 9.7 keeps its margin against the figures of the power check.

10 Model checking of the ordering rules
=======================================

The ordering rules of ``sgc_hazard`` are model-checked in Murphi, in two models
at the smallest size at which two copies and two requests meet on one line.
The split check-and-insert of section 3.3 was modelled before its RTL. The
models, their properties and their runs are described in "Murphi models of the
sgc_hazard ordering rules", which this section summarizes.

The message model holds the entry table, one lane for each entry, the element
at the check, the held requests with their masks and the writes from before
``rst_n`` that can still land. It checks that no grant is given while a copy
still reads or writes the line or an old write can still land, that every copy
on a held line is in the request's mask, that no grant overtakes an older
request to its line, that in-flight copies never overlap, that every held
request can be granted and every waiting element inserted, and that no
unexpected pulse, end or grant arrives. The pipeline model takes one core
cycle a step, with every state read from flops. It models the split check with
its registered conflict bit and bypasses, the free-entry choice, the entry
ownership and the registered lane pulses, and checks in addition that no valid
entry is overwritten and that control's pointers never run ahead of the lane.

The runs are listed below, on Debian's ``rumur`` 2025.02.02 with four threads,
on a host shared with other jobs. The specified pipeline model has a request
side that reads the entry table one cycle old, with bypass (c). The second
pipeline run has the request side of the RTL, which reads the current entry
flops without bypass (c).

==========================================  ================================  =========  =====  ========
Model                                       Size                              States     Time   Result
==========================================  ================================  =========  =====  ========
message                                     4 lines, elements of 1 or 2       1,696,080  68 s   no error
                                            lines, 2 entries, 2 held
                                            requests, 2 hosts
pipeline, request side one cycle old        3 lines, elements of 1 line,      403,285    171 s  no error
                                            2 entries, 2 held requests
pipeline, request side on the entry flops   as above                          165,216    67 s   no error
==========================================  ================================  =========  =====  ========

Each model has switches that restore a rule of the plan as first written or
leave out one bypass of the split check. Each such variant was run on one
thread and failed as expected, and each counterexample is a directed test of
the testbench.

===================================  ================================================  =================================
Rule restored or bypass left out     Failure                                           Test
===================================  ================================================  =================================
second-lowest free entry             a valid entry is overwritten                      ``ordering_free_entry_reuse``
no bypass (a)                        two in-flight copies overlap                      ``ordering_back_to_back_overlap``
no bypass (b)                        a copy on a held line escapes the mask            ``ordering_same_cycle_request``
no bypass (c), request side one      a copy on a held line escapes the mask            ``ordering_request_after_grant``
cycle old
source pulses for each finished      a copy on a held line escapes the mask            ``ordering_src_pulse_order``
line
destination pulses for each          a copy on a held line escapes the mask            ``ordering_dst_pulse_order``
finished line
grants during the drain window       a host write is granted while an old write can    ``ordering_reset_drain``
                                     still land
===================================  ================================================  =================================

Both models leave out byte ranges, so unaligned destinations and the byte
compare of destinations are not modelled, and the stricter line compare stands
in for them. They also leave out elements whose own source and destination
share a line, descriptors, the segment check, completions, chains, poison,
backpressure on ``ord_gnt``, lane queues, tags and staging. The message model
has no cycle timing. The pipeline model was cut to single-line elements to
stay under five minutes, so the order of pulses within an element rests on
the message model. It leaves out ``rst_n``, the drain window, the top's port
registers and the grant output register, so the six-cycle limit is checked
only by the testbench. It does not model a request side that reads an entry's
fields from different cycles, nor the RTL's use of the pulses and ends taken
in the same cycle when it forms and clears a mask. That use is safe by the
argument that such a pulse or end reports a line already finished, and it has
not been model-checked.

The models settled the points below, which this specification now states.

- An element compared in the same cycle as a request is ordered after it and
  waits for the grant (section 3.3).
- A mask bit clears when its entry's pointer passes the line or the entry
  frees, so a freed and reused entry never holds the request (section 3.4).
- Pulses go in line order on both the source and the destination side
  (section 4.4).
- An entry whose end control takes in cycle t shows free from t + 1 and can be
  written from t + 2. When the only free entry is written, the next element
  waits a cycle even if another entry frees in that cycle (section 3.3).
- One request is granted a cycle, the oldest eligible first, and a request
  passed over for another is under contention (section 3.4).
- Control's ``ord_req_ready`` comes from flops and is low while the held
  requests and the request in the compare stage fill the six places (section
  3.4).
- The result of an element whose own source and destination share a line is
  undefined (Weywot-SGC interface, section 8).
- Requests voided by ``rst_n`` are never granted, and the requesters must send
  them again (Weywot-SGC integration notes, section 2).
- During the drain window descriptors are accepted and elements are inserted
  into entries, but the lanes issue no fabric request and no grant is given.
- The check-and-insert is split into a registered conflict bit and a grant
  that needs bypasses (a) and (b) and no other on the element side (section
  3.3).
- A request side that reads entry state one cycle old needs bypass (c), and one
  that reads the entry flops needs no bypass. The RTL reads the entry flops.
- The request side reads an entry's valid bit, ranges and pointers as of one
  cycle.
- The mask of an arriving request is latched as formed. Clearing its bits in
  the arrival cycle through state one cycle old would drop the bit of bypass
  (c) at once, and a trial of the pipeline model with that update failed.
- In the pipeline model a waiting element is released from t + 2 when what
  it waits for leaves in cycle t, because the model forms the registered
  conflict from the table before the leaving end is applied. The RTL leaves
  out an entry that ends and a request that leaves in the same cycle, so it
  releases the element in t + 1, as the unsplit check did. That same-cycle
  clearing is not in the model and was checked only by simulation of the
  RTL against a full one-cycle compare.
