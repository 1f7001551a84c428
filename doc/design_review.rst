.. =============================================================================
.. design_review.rst : faults found in the plan, fixes and tests
.. =============================================================================

============================
Weywot-SGC design review
============================

1 Review findings
=================

The architecture plan was reviewed before any design work by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through the plan and recomputed its budgets, and reported only
faults that they could show with a failing case. Those are DR-01 to DR-22. A
second reading of the plan, with nothing run, found six more cases, R2-01 to
R2-06, each of which holds for the plan as first written.

R3-01 and R3-02 were raised later, during design work, from the first
synthesis and from a placement of the hazard tracker on its own. Each changes
the architecture, and both await the same independent review as the plan.

Every fix below is now part of the Weywot-SGC specification and the Weywot-SGC
interface. The last column names the testbench run, Murphi model or flow run
that is to exercise each case. A case named ``ordering_*`` is a directed test
made from a counterexample of the Murphi models. The bench runs are
``workload``, ``overlap``, ``ordering``, ``faults``, ``poison``,
``backpressure``, ``core_reset``, ``axil_reset``, ``regs`` and ``random`` with
two seeds. The Murphi models have been run, with the results given in the
Weywot-SGC specification, section 10. The first synthesis of every level and a
placement of the hazard tracker on its own have been run. The bench runs, cases
and other flow runs had not been run when these rows were written.

The table lists each case with its severity, its fix and its test.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-01
     - Progress pulses carry no entry index. Once an entry is reused on the
       same lane, the older element's pulses move the newer element's
       pointer, and a host write to the newer source is granted before that
       source is read.
     - serious
     - Every lane pulse, the end pulse included, carries the entry index.
     - bench run ``ordering`` (two elements queued on one lane, host write to
       the second's source), Murphi message model
   * - DR-02
     - One page copied to many hosts keeps inserting copies over the same
       lines. A host write to one of them is held for as long as the stream
       lasts, and in-order grants hold every other host behind it.
     - serious
     - The mask of holding entries is latched on arrival. An element that
       covers a held line waits for its grant. Grants overtake, except an
       older request to the same line.
     - Murphi message model, bench run ``ordering`` with a replication stream
       that bounds the hold
   * - DR-03
     - Unaligned pieces of a gather list share a boundary line with their
       neighbours. Comparing destinations by line serializes them at about a
       quarter of the line rate.
     - serious
     - Destinations are compared with destinations by byte.
     - bench run ``workload`` with unaligned gather lists
   * - DR-04
     - A lane that waits for its last acknowledgement before starting the
       next element gives about 0.64 line a cycle with four lanes in step.
     - serious
     - ``sgc_rdgen`` starts the next element once the last read of the
       current one is issued.
     - bench run ``workload``
   * - DR-05
     - Both ports answer one lane in one cycle, and a single ready per lane
       stalls a port for every lane, leaving 0.72 to 0.85 line a cycle. Writes
       block in the same way.
     - serious
     - Each lane has a response input and a write output for each port, with
       buffers of at least six and four beats. A port's ready depends only on
       its own buffer. Reads are paced at one every two cycles.
     - bench run ``workload`` with random response order across the ports,
       bench run ``backpressure``
   * - DR-06
     - ``rst_n`` with reads outstanding frees their tags. A new read reuses a
       tag, the old response for it arrives, and its data is staged as the new
       line.
     - serious
     - After ``rst_n`` the lanes issue nothing for a drain window longer than
       the fabric's worst round trip. Unknown tags are dropped and counted.
       Held ordering requests are voided.
     - bench run ``core_reset`` with late responses and a descriptor in the
       first cycle after the reset
   * - DR-07
     - With ``desc_valid`` held high, an ``ENABLE`` or ``PORT_SEL`` that only
       applies at idle never takes effect, so the engine cannot be drained or
       reconfigured.
     - serious
     - ``ENABLE`` at 0 lowers ``desc_ready`` at once. ``STATUS.IDLE`` reports
       idle. ``PORT_SEL`` is copied only while disabled and idle.
     - bench run ``regs``, disabling under continuous descriptors and then
       changing ``PORT_SEL``
   * - DR-08
     - In the base revision a poisoned line stops element 0, while element 1 on
       another lane copies all of its 64 KB. Late responses of the stopped
       element land in staging slots that the next element reuses.
     - serious
     - Control refuses or aborts the sibling element. A stopped element ends
       only after its last outstanding response and acknowledgement.
     - bench run ``poison``, a two-lane descriptor followed by another
   * - DR-09
     - In the ECO revision, with a destination offset of 16, a poisoned source
       line spreads over two destination lines. Staging keeps no poison, so
       three flops cannot mark the right lines.
     - serious
     - The base revision has a poison bit for each staging slot and a rotator
       poison path over both source lines of a beat.
     - bench run ``poison`` in the ECO revision with an unaligned poisoned line
   * - DR-10
     - With every lane reaching both ports, the busiest cut of a 30 um south
       strip needs 1,306 to 2,070 horizontal signals against about 1,312 usable
       tracks.
     - serious
     - Buses for each port along the strip, a 45 um strip, partitions about
       105 um tall and a die of about 530 by 170 um.
     - global route of the top: overflow and the congestion map
   * - DR-11
     - The lane row's macros alone draw about 2 W/mm2. With one feed point a
       bump the top's drop exceeds a 1.5% share.
     - serious
     - 2.5% to the top's grid and 0.5% to each partition. Each rail is fed
       over the bump footprint. Straps are sized from the lane row's power.
     - signoff ir at every level, and the project's script that adds the
       levels' drops
   * - DR-12
     - Table macro pairs on the north and south edges of a 115 um tall control
       partition leave 21 um of 118 um for two pin channels and the hazard
       logic.
     - serious
     - Control about 130 um wide, table pairs along the north edge facing
       shared channels, keep-out in the south-east quadrant.
     - control placement: utilization and layout picture, with the
       macro-channel congestion
   * - DR-13
     - At SS the ``SDFHx1`` clock-to-Q and setup leave about 710 ps of logic
       with RVT flops, not the 800 ps assumed for the one-cycle hazard path.
     - serious
     - A 710 ps budget, LVT flops on the hazard and switch paths, and the
       check-and-insert synthesized at 16 entries before the size is set.
     - control placement: timing at 16 entries and at the chosen size
   * - DR-14
     - The ordering path has five register stages, not four.
     - minor
     - The specification lists five, with the grant register as the control
       output.
     - bench run ``ordering``, assertion of the six-cycle limit
   * - DR-15
     - 32 tags at half a line a cycle cover a 56-cycle fabric round trip once
       the engine's own registers are counted. A longer round trip with two
       lanes busy lowers the rate.
     - minor
     - The specification derives the 56-cycle round trip at which the rate
       holds, and the integration notes state it.
     - bench run ``workload`` at a 56-cycle fabric latency
   * - DR-16
     - With one entry free, a free mask taken from the current valid bits lets
       the next element overwrite the entry just granted.
     - minor
     - The free entry is chosen from flops by the grant. The rule is now that
       of R2-01.
     - bench run ``overlap``, inserting back to back with one entry free,
       Murphi pipeline model
   * - DR-17
     - A ready registered beside a registered reset is still high in the
       reset's first cycle, and a transfer taken then is lost.
     - minor
     - Every ready is gated by its domain's registered reset.
     - bench runs ``core_reset`` and ``axil_reset``, checking every ready from
       the first cycle
   * - DR-18
     - With ``HAZ_ENTRIES`` not a multiple of four, lane queues of
       ``HAZ_ENTRIES / 4`` hold fewer elements than can be granted.
     - minor
     - Lane queues of ``ceil(HAZ_ENTRIES / 4)``, and dispatch waits while every
       queue is full.
     - bench run ``overlap`` at the chosen ``HAZ_ENTRIES``
   * - DR-19
     - A divider flop reset by ``rst_n`` stops ``clk_axil`` during a core reset,
       and without a reset it is unknown in a four-state run.
     - minor
     - The toggle is reset only while both resets are asserted.
     - four-state reset simulation, bench run ``axil_reset``
   * - DR-20
     - Registers on ``clk_axil`` miss a one-cycle core event every other cycle.
     - minor
     - Each such event is held until the next ``clk_axil`` edge.
     - bench run ``core_reset``, counting dropped responses in ``DROP_COUNT``
   * - DR-21
     - An element checked against an old table entry can copy into a segment
       after the write that revoked the segment has been acknowledged.
     - minor
     - A table write applies to elements checked after it. Software clears
       ``ENABLE`` and waits for ``STATUS.IDLE`` before revoking.
     - bench run ``faults``, revoking after idle
   * - DR-22
     - A lane of 70 by 115 um has no room for about 1,600 hold buffers on the
       macro inputs.
     - minor
     - Lanes of about 84 by 105 um, derived again after the buffers of DR-05.
       The first synthesis showed that outline too small (R3-02).
     - lane placement: utilization
   * - R2-01
     - Entry 2 frees in the cycle in which entry 5, the offered index, is
       granted. The second-lowest free entry of that cycle is 5 again, so the
       next element overwrites the entry just written, and both elements
       report against it.
     - serious
     - After a grant the next index is the lowest free entry other than the
       one just written, and a freed entry is visible from the next cycle.
     - Murphi pipeline model, case ``ordering_free_entry_reuse``, bench run
       ``overlap`` with an entry freeing beside two back-to-back grants
   * - R2-02
     - Port 1 acknowledges line 201 before port 0 acknowledges line 200. A
       pulse that only names the entry moves the pointer past line 200, and a
       host write to line 200 is granted before the copy's write to it lands.
       Reads returning out of order fail the same way.
     - serious
     - A lane sends source and destination pulses in line order, each only
       after every earlier line of the element has finished, at most one of
       each a cycle, with the end pulse last.
     - Murphi message model, which shows the fault with the rule turned off,
       cases ``ordering_src_pulse_order`` and ``ordering_dst_pulse_order``,
       bench run ``ordering`` with unequal port latencies
   * - R2-03
     - The last element waits at the hazard check behind a held request whose
       grant is stalled by ``ord_gnt_ready``. ``STATUS.IDLE`` reads 1, software
       revokes the destination segment, and the element later copies into it.
     - serious
     - ``STATUS.IDLE`` is 1 only once every accepted descriptor has completed
       and its completion has been sent, wherever it is in the engine.
     - bench run ``regs``, reading ``STATUS`` with an element held behind a
       stalled grant
   * - R2-04
     - A host write and an element that reads its line meet the hazard check in
       one cycle. The new entry is missing from the latched mask, so the
       request is granted before the element has read the line.
     - serious
     - The element under check is compared with the request arriving in the
       same cycle as well as with the held ones, and waits on a match.
     - Murphi pipeline model, case ``ordering_same_cycle_request``, bench run
       ``ordering``
   * - R2-05
     - After ``rst_n`` alone a host write to a line that an old copy write is
       still travelling to is granted at once, and the old write lands after
       the host's.
     - serious
     - Requests are accepted after the reset, but no grant is given until the
       drain window has ended, which counts as contention for the six-cycle
       limit.
     - Murphi message model, which shows the fault with the rule turned off,
       case ``ordering_reset_drain``, bench run ``core_reset``
   * - R2-06
     - ``rst_n`` alone cuts a write between its two beats. The fabric, which is
       not reset, takes the first beat of the next write as the rest of the
       old line.
     - serious
     - A port that has sent beat 0 of a line sends beat 1 before its write
       register clears, with empty strobes unless that beat was already on
       offer.
     - bench run ``core_reset`` with a fabric model that ``rst_n`` does not
       reset
   * - R3-01
     - The plan's check-and-insert compares every entry, OR-reduces the
       matches, grants and writes the entry in one cycle. Placed on its own at
       12 entries this path misses 941 ps by about 470 ps, and the compare
       with its OR reduction alone takes 765 ps.
     - serious
     - The conflict is computed a cycle ahead against every entry and request
       and registered. The grant cycle adds only bypass (a), the entry written
       in the previous cycle, and bypass (b), the request in the compare
       stage. The request side reads the current entry flops, so bypass (c) is
       not needed. A waiting element is released one cycle later.
     - Murphi pipeline model and its variants without each bypass, cases
       ``ordering_back_to_back_overlap`` and ``ordering_request_after_grant``,
       bench runs ``overlap`` and ``ordering``, control placement timing at 8
       entries
   * - R3-02
     - The plan's 22,000 cells per lane, with about 1,500 for the buffers,
       cannot hold buffers of six response beats and four write beats on two
       ports. Their 256-bit beats alone need 5,120 data flops, and the first
       synthesis gives about 42,000 cells and 10,253 flops a lane, so the
       lane outline of 84 by 105 um is too small.
     - serious
     - The planned sizes are re-derived from the first synthesis in the
       specification, section 9.1. The outlines follow at the first
       placement.
     - first synthesis of every level, lane placement: utilization

2 Review of the first full pass
===============================

The records, constraints, flow scripts and pictures of the first full pass
(runs lane-r3, ctrl-r4 and top-r4) were read without running a flow, and
twelve findings came of it, R4-01 to R4-12. R4-13 to R4-16 come from an
independent review of the split check-and-insert and the corrected sizes
(R3-01, R3-02), which worked concrete cases against the RTL and simulated
the hazard tracker alone against a full one-cycle compare at 8, 12 and 16
entries (about 6 million cycles, seven mutants of the tracker caught). It
found no ordering, data or completion fault. R4-17 onwards come from an
independent review of the switch's write stages (R4-03).

The runs named in the last column are recorded in ``runs/closure_pass.rst``.
A run marked as a trial ran on the partitions' views taken from their trees
rather than from their routed databases.

The table lists each finding with its severity, its fix and its run.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R4-01
     - The top's clock is the stock tree. Its registers sit at a mean of 839
       ps at SS, 584 of 2,602 port registers lie outside the 47 ps window,
       and flat timing misses by -567 ps into ``u_lane3``.
     - serious
     - After the tree every top register leaf, every top clock gate and every
       partition clock pin is delayed to one target arrival, a partition
       counting its mean inside arrival from its views (specification,
       section 7.1.1). The partitions' trees are built of SLVT buffers.
       Flat timing writes the arrival of every partition and top unit.
       Since trial top-t4 showed each tap's own chain of 15 to
       20 buffers (933 in all) as non-common latency on paths inside the
       switch, the delay that every tap below a tree net needs goes once
       ahead of that net, from the root down, and only the rest per tap.
     - trials top-t1 to top-t3 at the tree and global route: in top-t3, 65
       taps within 668.9 to 688.2 ps against a target of 674.8 ps at SS;
       trial top-t5 (``runs/hold_budget_pass.rst``): 471 delay buffers in
       place of 933 for the same spread (691.9 to 710.4 ps at SS; 460.3 to
       497.1 ps at FF against the partitions' 471.5 to 484.8 ps), and at
       global route setup -134.3 ps on one two-corner ``clk_axil`` endpoint
       with 8 endpoints failing (top-t4: -155.9 ps, TNS -20.66 ns); hold
       -47.7 ps from the lanes into ``u_switch/u_wr1_stage0``, where the
       gate's own subtree takes 174 ps at FF on global-route parasitics
       (97.5 ps on one inner net of it), against 12 to 15 ps a stage on the
       shared chain; no routed top yet
   * - R4-02
     - Scan connections are timed at the functional clock. The top's worst
       setup path was ``scan_in[34]`` to ``u_lane3/scan_in[2]``.
     - serious
     - With ``scan_en`` held at 0 in ``func`` every scan flop takes D, so
       setup to the partitions' scan inputs, the scan flops' SI pins, the
       lockup latches and the scan outputs is left to ``shift`` (10 ns), and
       hold stays timed in both modes. The comparison of the layout with the
       RTL, which holds ``scan_en`` at 0, is the proof. The top ports'
       locked budgets are unchanged.
     - trials top-t2 and top-t3: no scan connection among the worst paths
       after the tree; no routed top yet
   * - R4-03
     - The switch's write-port registers missed setup by 308.7 ps on 211
       endpoints through the ``wr_owner`` select.
     - serious
     - The write bus of the lane farthest from each port passes a skid
       register under that lane, and the owner register has a copy for each
       32-bit group (specification, section 5.1). A stage for every lane
       and port would have taken the top over its cell ceiling.
     - bench, coverage and mutants on 1ab6f1e and 5079ccc; top-t3 (trial):
       no switch register among the worst paths after the tree
   * - R4-04
     - The flow left hold from ``clk_core`` to ``clk_axil`` and from
       ``axil_rst_n`` to sign-off, which read -179.2 ps into ``u_regs``.
     - serious
     - The repair stage after routing loads one corner a round at the top,
       so the divided clock's latency is right at each, and repairs those
       paths. A partition, which has only ``clk_core``, repairs both corners
       in one round. The two-corner sessions before it still leave the
       top's paths out.
     - run at the partitions only: ctrl-r7 and lane-r7
       (``runs/repair_pass.rst``), then ctrl-r8 and lane-r8, whose routes
       after repair ended clean (``runs/route_repair_pass.rst``), then
       ctrl-r9 with a route of every net after the repair (hold -4.3 ps at
       FF on 21 endpoints, ``runs/full_reroute_pass.rst``); since 5124991
       the partitions have no repair stage (it worsened ctrl-r9 and
       ctrl-r10) and the stage runs at the top only; the top has not been
       routed
   * - R4-05
     - Port hold at the partitions read 27 to 32 ps worse at sign-off than
       in the flow.
     - serious
     - The repair stage reads the committed constraints on the extracted
       routed layout, as sign-off does, and repairs hold there, with a
       buffer on each endpoint pin that the resizer leaves. The measured
       difference is under 0.5 ps (flow -7.8 against sign-off -7.6 ps on
       control, -12.5 against -12.0 ps on the lane), so the margin is 10 ps,
       for the 4 to 6 ps that hold inside a block reads worse in flat
       timing.
     - ctrl-r8: control's hold +1.6 ps after its route after repair, on
       the flow's extraction; lane-r8: the control link inputs stay short
       (-3.2 ps on the repair's figures), since their registers' clock
       branch is 25 ps after the mean at FF and 54 ps before it at SS, so
       their setup slack is under a hold buffer's cost; the cause is the
       branch, not the margin (``runs/route_repair_pass.rst``); ctrl-r9:
       ``lane_end_entry[7]`` -4.3 ps at FF after the route of every net,
       from -2.8 ps on the repair's own figures
       (``runs/full_reroute_pass.rst``); ctrl-r11 (no repair stage, hold
       pass at global route with delay cells on the registers that the
       resizer leaves, ``flow/scripts/grt_hold.tcl``): -13.2 ps at FF on 66
       control-link inputs; on ctrl-r10's database their registers' clock
       arrives 37 ps after the mean at FF and their setup slack is 35 to 45
       ps, under a hold buffer's cost, so the cause is the port registers'
       clock branch (three of the tree builder's delay buffers)
       (``runs/margin_pass.rst``); since 02844c7 hold is split at the pin
       between levels (20 ps each side, specification section 9.6), and
       ctrl-r15 meets functional hold at every corner; shift hold misses by
       1.8 ps at FF on 6 control-link inputs, whose shift constraints keep 0
       (``runs/hold_budget_pass.rst``); with the split at the reset input
       and in shift too (f05a2c3), ctrl-r17 meets hold at every corner in
       both modes (+9.5 ps at FF) and gives SIGNOFF PASS, and lane-r13
       meets hold (+6.7 ps at FF) (``runs/vt_pass.rst``); on the RTL of
       49c8e0f, ctrl-r18 passes (+6.7 ps at FF), and lane-r15, with the
       closure stage's delay cells (``flow/scripts/route_close.tcl``),
       meets register hold and misses output hold by 0.17 ps at FF on
       three outputs (``runs/mend_pass.rst``); with the closure stage taking
       outputs under 2 ps, lane-r16 meets hold (+0.99 ps at FF) and gives
       SIGNOFF PASS (``runs/last_miss_pass.rst``); closed at the
       partitions, open at the top, where top-r7 misses hold by 90.4 ps
       at FF into the switch's gated first write stage after a repair
       round at SS alone (``runs/last_miss_pass.rst``)
   * - R4-06
     - Slew and clock slew misses on nets made after placement (scan
       stitching, routed detours).
     - serious
     - The repair stage repairs slew and capacitance on the extracted
       routed layout and puts a buffer beside the pins that the resizer
       leaves. Buffers on clock sinks were tried and taken out: the
       rerouted leaf net before them was detoured (lane-r8: 27.6 to 47.1
       fF, a hold miss of 137 ps). On the lane's tree the memories' clock
       pins, joined to leaf nets, loaded those leaves (72 to 129 ps at the
       pins, registers beside them up to 56 ps at TT on placement
       estimates), and a register hung on an inner net of the tree at 88 ps:
       each memory clock pin now has a clock buffer of its own, fed from the
       net above its nearest leaf, and registers on inner nets join a leaf
       (831ac0b); no clock pin then read over 50 ps on the same estimates.
     - ctrl-r8 and lane-r8 (``runs/route_repair_pass.rst``): slew pins 28
       to 6 on control and 92 to 36 on the lane after the route after
       repair, the lane's on nets that the incremental route detoured;
       ctrl-r9 (``runs/full_reroute_pass.rst``): 144 slew pins after the
       route of every net, and 153.5 ps of clock slew on one routed leaf of
       the hazard tracker (26.0 fF, 5.2 kOhm of segments), whose tree was
       built without the non-default rule; ctrl-r11 (no repair stage, slew
       repaired with 30% in hand, leaves of at most 20 sinks in 35 um, no
       rule): 10 slew pins at up to 330.9 ps and 221.1 ps of clock slew on
       37 pins, the worst leaves routed mostly on M2 and M3
       (``runs/margin_pass.rst``); the cause: the global router keeps the
       clock layers for inner clock nets only, so every leaf took M2 and M3;
       leaves are now routed again on the clock layers
       (``flow/scripts/leaf_layers.tcl``), and ctrl-r15's clocks pass (36.1
       ps at TT); slew pins remain (30 at SS, worst 419.0 ps, in the hazard
       tracker), and the lane and the top have not run with the leaf route
       (``runs/hold_budget_pass.rst``); after routing the partitions now
       repair the nets that still miss slew alone and route only them again
       (``flow/scripts/route_fix.tcl``): ctrl-r17 has no slew miss and
       passes sign-off, lane-r13 has one pin at 321.5 ps at SS (a scan
       connection) and clock slew 28.4 ps at TT (``runs/vt_pass.rst``);
       on the RTL of 49c8e0f, ctrl-r18 has no slew miss, and lane-r15 has
       none once the closure stage put a buffer halfway along lane-r14's one
       slew net, at 342.3 ps (``runs/mend_pass.rst``); closed at the
       partitions, open at the top: top-r7's repair round at SS read 12
       slew pins on its estimates and 652 at SS once every net was routed
       again (``runs/last_miss_pass.rst``)
   * - R4-07
     - No Vt plan: SLVT was 1.1 to 2.5% of cells against an allowance of
       35% while control and the lane missed setup.
     - minor
     - The specification, section 9.8, gives the plan: SLVT from repair
       only, the units expected to take it, the leakage it costs. Repair
       swaps Vt at every stage, the repair rounds included. The lane's
       clock-gate enable from ``wr0_ready`` was not changed. The partitions'
       repair stage swaps the cells of the last setup and slew misses on
       the routed layout one flavour faster, a change that leaves every
       wire as routed (``flow/scripts/route_vt.tcl``).
     - ctrl-r16 and ctrl-r17: control's hazard-tracker setup from -46.2 ps
       to +5.4 ps on the flow's extraction with 509 swaps, +5.6 ps at
       sign-off, SLVT 5.11% of cells; lane-r13: -7.2 to -1.0 ps, -2.8 ps
       at sign-off on an input path of SLVT cells, SLVT 5.82%
       (``runs/vt_pass.rst``)
   * - R4-08
     - Constant bits crossed a partition boundary: 48 unconstrained
       endpoints and 92 static crossings at the top.
     - minor
     - Control's completion port carries its 20 live bits, each abort index
       is sized by ``HAZ_ENTRIES``, and the west port register drives the
       constant bits at the engine's pins (c026f7d).
     - bench, coverage and mutants on c026f7d; the top's constrained check
       not yet run
   * - R4-09
     - The partitions' runs were older than the top's RTL change.
     - serious
     - Both partitions are being rebuilt on the new freeze.
     - lane-r4 (detailed routing not finished), ctrl-r5 (detailed routing
       stopped by the out-of-memory killer)
   * - R4-10
     - ``make signoff`` built the partitions one after the other.
     - minor
     - ``make signoff`` builds the two partitions side by side (8 and 6
       threads, peaks of about 19 GB each in ctrl-r5 and lane-r4), and every
       stage appends its wall time to ``stage_times.txt``. Every call of the
       flow's Makefile runs its goals one after another, so the final
       stage's GDS step reads the DEF that its report step wrote.
     - lane-r17 and ctrl-r20, ``make signoff`` on a clean checkout of
       ce58b80, and lane-r18 and ctrl-r21, on one of 5e64844 on a new
       machine: both built side by side and SIGNOFF PASS, with the same
       figures (``runs/clean_build_pass.rst``); the top's runs of it,
       top-r13 and top-r14, did not finish in their sessions (top-r14,
       taken on in a second session, was in its closure stage's route with
       one marker left)
   * - R4-11
     - The top's picture showed the partitions as empty boxes.
     - minor
     - ``scripts/gds_picture.py`` draws a merged GDS with its cells and
       wiring. No routed top of the new RTL exists to draw.
     - none yet
   * - R4-12
     - R3-01 and R3-02 had had no review.
     - serious
     - An independent review worked back-to-back descriptors, the bypass
       windows, a request in the compare cycle, a grant and a request in one
       cycle, entry reuse and reset. The drain window, the dispatch side and
       the grant's fan-out timing were not checked.
     - R4-13 to R4-16
   * - R4-13
     - The six-cycle ordering decision lists what counts as contention, and
       all four of control's held places being in use is not in the list. A
       write to an idle line then waited 208 cycles behind four writes held
       by one long copy.
     - minor
     - Control holds six requests and the ordering port takes a request
       only while fewer than six await the grant register at the pins, so
       requests held by copies never delay others (49c8e0f).
     - bench run ``ordering``: three requests beside 3, 2, 1 and 0 held
       requests, each offered at t + 5
   * - R4-14
     - The specification said a waiting element is released from t + 2,
       while the RTL releases it in t + 1, because it clears an ending entry
       and a leaving request in the same cycle. The Murphi pipeline model
       releases it in t + 2 and so does not cover that clearing.
     - minor
     - The specification, section 10, now states the t + 1 release and that
       only simulation covers it.
     - the review's simulation; no bench assertion added
   * - R4-15
     - The corrected sizes of R3-02 are given twice with different figures
       (specification, section 9.1, and the first synthesis record).
     - minor
     - The specification's table stands. The run record is history and is
       left as it was run.
     - none
   * - R4-16
     - R3-01 states a miss of 470 ps at 12 entries, a figure that the run
       record attributes mostly to the trial's own mapping, and the split
       tracker meets its paths only with the flow's LVT cells.
     - minor
     - The specification, section 9.8, now names the hazard tracker as a
       unit that may take SLVT, and the flow maps its logic to LVT first.
     - none
   * - R4-17
     - A one-cycle ``rst_n`` while the lane farthest from a port offers a
       write: the top leaves reset a cycle before the lanes, the write stage
       takes the lane's pre-reset beat, and the port sends it inside the
       drain window and then pairs it with the lane's next line. Unstaged
       lane 0 could leave port 0 open in the same way before the stages.
     - serious
     - The switch keeps a copy of the lanes' reset register, and every
       lane-facing handshake waits for it (5079ccc).
     - bench run ``core_reset``, whose one-cycle resets under write
       backpressure fail on 1ab6f1e and pass on 5079ccc
   * - R4-18
     - The specification said the floorplan places the write stages under
       their lanes, but no flow script does, and the placer put
       ``u_wr0_stage3`` at x = 382 to 558 um against pins at 537 to 564 um.
     - minor
     - The specification now gives the placement as measured. A placement
       region for the stages is not yet made.
     - none
   * - R4-19
     - Synthesis merged ``wr_owner`` into the owner copy of the control
       fields, so that copy also drove the ready decode and the arbiter.
     - minor
     - ``wr_owner`` is kept in a block of its own (5079ccc).
     - synthesized netlist of top-r5: 20 owner flops in each port's write
       register (``wr_owner`` 2, ``owner_copy`` 16, ``field_owner`` 2)
   * - R4-20
     - The specification's throughput section still gave one top register
       each way for the write tag loop.
     - minor
     - Corrected to two outward for a staged lane.
     - none
