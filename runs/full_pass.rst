.. =============================================================================
.. full_pass.rst : first pass of every level to GDS and sign-off
.. =============================================================================

=====================================
First pass through every level
=====================================

1 Runs
======

Runs lane-r2 and ctrl-r2 rebuilt both partitions from synthesis on commit
8b40155, which is also the RTL freeze (section 6). Run top-r1 built the top
on commits 28f9e3e to 32a4675 against the partitions' views written from
their clock-tree databases (``ABSTRACT_STAGE=4_cts`` on make's command
line). The table gives the flow's own figures at SS with the flow's
constraints (``scan_en`` free); hold excludes the flow's margin.

=========  =====================  ========  ==========  ==========  ========  ============
Run        Stage                  WNS (ps)  TNS (ps)    Hold bufs   Overflow  DRT markers
=========  =====================  ========  ==========  ==========  ========  ============
lane-r2    clock tree             -7.4      -43         1,501       --        --
lane-r2    global route           -104.5    -663        303         0         --
lane-r2    detailed route         --        --          --          --        14,276 (3 passes)
ctrl-r2    global route           -26.1     -26.9       158         0         --
ctrl-r2    detailed route         --        --          --          --        0 (13 passes)
ctrl-r2    final                  -89.7     -4,601      --          --        0
top-r1     clock tree             -409      --          2,355       --        --
top-r1     global route           -585      -25,830     4           0         --
=========  =====================  ========  ==========  ==========  ========  ============

The lane's clock-tree figures are from a separate STA session on its
database, since the flow's report of that stage precedes the repair in
POST_CTS_TCL. The top's clock-tree row comes from the second of its three
runs, before the hold exception between the two clocks (section 4).

2 Flow changes before the pass
==============================

- Repair keeps 20% of the slew and capacitance limits in hand
  (``SLEW_MARGIN``, ``CAP_MARGIN``), the partitions' hold margin rose from 10
  to 20 ps, and the clock gates are ICGx4.
- The scan ports of the partitions have a functional budget of 650 ps on each
  side of a pin, in the flow as at sign-off, so that the chain heads are
  repaired for shift hold and functional setup together. In ctrl-r1 they had
  the whole cycle in the flow and 763 ps at sign-off, and failed by 98 ps.
- The lanes' and the hazard tracker's assertions wait until a reset has been
  seen, since the gate-level runs start from random state.

3 Lane routing
==============

With the floorplan's layer adjustment of 0.15, global routing of lane-r2 had
no overflow at 43% mean use (M3 53%). The detailed router then left 45,149,
15,536 and 14,276 violations after its first three passes, on every layer
(M3 spacing 2,001, M2 end-of-line keep-out 2,244, M4 1,782, shorts of about
800 on each of M2 to M4), at 25 to 30 minutes a pass on 8 threads and 21 GB.
That is the behaviour of lane-r1, which had not converged after five hours.

A reserve of 0.30 and then 0.20 in global routing alone, set by a hook
before the global router that was given on make's command line and is not
kept, failed with congestion (GRT-0116). About 1,800 gcells were over
capacity by one to three horizontal tracks, all in the west half of the lane
between x = 25 and 53 um, where the response and write buffers of port 0 and
the rotator sit. This points to the placement there, not to the router's
settings. So that the pass ends, lane-r2 was routed again at 0.15 with
``NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=16`` on make's command line, so
that the detailed router stops after 16 passes. flow/sgc_lane/config.mk keeps
8 threads and no cap.

At global route the lane's worst path ran from the ``wr1_ready`` input into a
clock gate of write buffer 1: the enable net had 370 ps of slew and 123 ps of
wire, and the gate's setup took 85 ps. The chains' hold buffers (HB cells)
drive some long scan connections, which left 732 ps of slew at one SI pin.
Both may ease with the same placement change.

The capped run reached its fourth pass (14,839 violations at 30% of it) and
was then killed by the kernel for want of memory (22 GB), when a CI check was
started beside it and the top's detailed routing. The lane therefore has no
routed database from this pass.

4 Top clock tree
================

The first top run stopped in pin access (DRT-0073) on ``u_ctrl/clk`` and on
each lane's ``ack0_err``. The partitions' origins (15.000, 55.000) lay off the
routing grid, so their pins missed the top's tracks. The origins are now
rounded down to 0.432 um in x and 0.192 um in y, and the channels are
9.61 to 9.77 um wide.

The tree builder delays the top's core registers by a chain of clock buffers
to meet the partitions' insertion delay, but it balances the registers behind
the divider's clock gate on their own. After the first tree, the ``clk_axil``
registers were 330 ps ahead of the ``clk_core`` registers, and the lanes'
clock pins saw 318 ps of slew at the end of a 560 um wire. With the tree's
wires buffered every 60 um (``CTS_BUF_DISTANCE``) the gap was 94.7 ps, and
five clock buffers ahead of the gate (flow/scripts/post_cts.tcl) brought it to
5.1 ps at SS.

In the flow's session both corners are loaded, and there ``clk_axil`` takes
the slow corner's latency up to the divider at the fast corner too. Hold from
``clk_core`` to ``clk_axil`` then read up to 330 ps short (control's
``tab_rdata`` into the register file), and repair spent 2,355 buffers on it.
The flow now leaves that hold to sign-off, which times one corner a session.
A multicycle on ``scan_en`` without ``-end`` had first put the hold check of
the ``clk_axil`` registers 7.5 ns late, which cost 416 buffers before it was
seen.

At global route the top had no overflow at 23% mean use, with setup at
-585 ps and 47 hold misses under the flow's constraints. An STA session on
that database with placement estimates put the worst setup paths on the scan
connections into ``u_lane3`` and ``u_lane2`` (-446 to -166 ps), on
``scan_out[43]`` (-326 ps, a chain tail in the register file 480 ps of wire
from its pin), on a clock gate of the switch's port 1 write register
(-323 ps) and on ``axil_reset_core_n`` (-251 ps). Detailed routing was
still running when this record was written. The top's views of the partitions
come from their clock-tree databases, so its tree and repair were balanced to
a latency that the routed partitions do not have exactly, and the top must be
rebuilt on the final views before its sign-off run.

5 Sign-off
==========

``signoff run signoff/sgc_ctrl.toml -j 3`` (build/signoff/sgc_ctrl_r2, 34
minutes, configuration of this record's commit less the constant-output
entries) ended OPEN: 21 checks passed and 6 stood open. Against ctrl-r1, the
scan ports no longer fail, setup improved from -98 to -89.7 ps, hold from
-16.8 to -7.3 ps, and the pins over the slew limit at SS fell from 834 to 117.

=================  ====================================================================
Check              Result (ctrl-r2)
=================  ====================================================================
slack              setup -89.7 ps at SS, 163 endpoints, TNS -4.46 ns, in the hazard
                   tracker; outputs ``cpl_data`` -32 ps; hold -7.3 ps at FF on the
                   ``lane_end_valid`` inputs, 68 endpoints
electrical         117 pins over 320 ps at SS, worst 517 ps at a hazard tracker SI
clocks             clock slew 112 ps at TT on 11 pins of the hazard tracker's gated
                   branches; mean latency 308 ps at SS, skew 86 ps, port skew 39 ps
structure          48 constant outputs, the reserved completion bits and the top bit
                   of each lane's abort index; now listed, and the check passes in a
                   run of its own
rtl                4 outputs (``lane_abort_valid``) and 817 registers differ from the
                   RTL; equivalence with the synthesized netlist passes
gatesim            24 of 24 runs fail from random start 3 at cycle 4, with
                   ``axil_awready`` high in the AXI4-Lite reset
power, IR          36.6 mW at TT on the workload, 31.9 mW of it in the macros; drop
                   0.31% (limit 0.5%)
drc, lvs, routing  0 violations, 0 router markers; LVS traced to the cells' pins
coverage           lines 693 of 693, branches 280 of 280; mutants 30 of 30, 18 of 20
=================  ====================================================================

The critical path starts at ``u_hazard/src_last_q[0][110]``, an SDFHx1 whose
QN drives 20 fF at 260 ps of slew, and runs through the range compare into
``entry_hit_q``. Setup was -26 ps at global route and fell by 64 ps once the
routed wires were extracted, as in ctrl-r1. The slew margin removed most of
the slew misses but not this drop, so the next pass needs a repair on the
extracted wires after detailed routing.

In the gate-level runs both resets are low at the start. ``clk_axil`` is
stopped then, as specified, so the register file's reset register is not
clocked and its readies keep their random start state. The bench judged them
from the first predicted ``clk_axil`` edge. It now judges them only from an
edge while one of the resets is high, which the rule that no output is judged
before its reset has acted asks for. AXI4-Lite does not require a slave's
readies to be low in reset. With that change ``signoff run --only
bench,gatesim`` on control (build/signoff/ctrl_gatesim) passed all 24 runs on
the synthesized and the final netlist.

The project's own checks of the final database (``scripts/level_checks.sh
sgc_ctrl``) passed: SLVT 1.18% of 46,170 cells, utilization 51.7% at the start
and 56.3% routed, the keep-out empty, 934 pins on their edges, 8 chains of at
most 1,046 flops, the scan shift through every chain and 46 reset checks of
the four-state simulation.

6 Not run or not closed
=======================

The RTL is frozen at commit 8b40155, whose last change guards the lanes' and
the hazard tracker's assertions until a reset has been seen. From here an RTL
change needs a reason from a report, a review or a failing test, written in its
commit and here. One such change followed, commit 5563d99, on the
reset of the AXI4-Lite outputs (``rebuild_pass.rst``), and the RTL is frozen
there. Two findings stand without an RTL change. The dispatcher's
refusal of a sibling element never happens, since a lane always has credit for
every hazard entry (runs/mutants.rst), and the lane's ``open_seq`` is never
read.

Not run in this pass: the lane's and the top's sign-off runs, flat timing and
the IR sum across the levels, and the project's own checks on the lane's and
the top's final databases. The cause of the ``rtl`` check's register
differences in control is not yet found. The gate-level runs of the new bench
were repeated for control only.
