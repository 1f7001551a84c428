.. =============================================================================
.. routing_pass.rst : the lane's routability, runs lane-r3, ctrl-r3, top-r2
.. =============================================================================

=====================================================
Lane routability and the second pass of every level
=====================================================

1 Runs
======

The build folder of the earlier runs was lost, so every level was built again
from synthesis in this pass: control on commit dbff579 (run ctrl-r3, the
configuration of ctrl-r2), the lane on the commits of section 2 (run
lane-r3), and the top on 949cd6c against the partitions' views written from
their clock-tree databases (run top-r2, ``ABSTRACT_STAGE=4_cts`` on make's
command line). The RTL is that of the freeze commit 8b40155.

=========  =======  =====================  ========  ==========  ==========  ========  ============
Run        Commit   Stage                  WNS (ps)  TNS (ps)    Hold bufs   Overflow  DRT markers
=========  =======  =====================  ========  ==========  ==========  ========  ============
lane-r3    e31adeb  clock tree             --        --          559         --        --
lane-r3    e31adeb  global route           -10.3     -19.7       159         0         --
lane-r3    e31adeb  detailed route         --        --          --          --        0 (9 passes)
lane-r3    e31adeb  final                  -23.3     -582        --          --        0
ctrl-r3    dbff579  global route           -26.1     -26.9       158         0         --
ctrl-r3    dbff579  detailed route         --        --          --          --        0 (10 passes)
ctrl-r3    dbff579  final                  -89.7     -4,601      --          --        0
top-r2     949cd6c  clock tree             --        --          2,210       --        --
top-r2     949cd6c  global route           -452.9    -20,716     368         0         --
=========  =======  =====================  ========  ==========  ==========  ========  ============

The figures are the flow's own at SS under the flow's constraints
(``scan_en`` free). The clock-tree rows give only the hold buffers, since the
flow's report of that stage precedes the repair in ``POST_CTS_TCL``.

2 Lane placement and hold repair
================================

Experiments started from the lane's floorplan in folders of their own, and
were judged by a global route of the placed database (before the clock
tree), at a reserve of 0.25 on every layer:

==========================================================  =========  ==============  ==========
Placement                                                   Overflow   Wire length     Mean use
==========================================================  =========  ==============  ==========
configuration of lane-r2 (density 0.60, placer sees 0.15)   412        574,311 um      47.9%
placer sees a reserve of 0.30                               0          566,673 um      47.3%
as above, one site of padding on each side of a cell        0          552,800 um      46.3%
placer sees 0.30, density 0.54                              0          526,614 um      44.1%
==========================================================  =========  ==============  ==========

The routability-driven placer spreads cells only where its own global-route
estimate overflows, and with the floorplan's reserve of 0.15 it saw no
congestion in the west half, where lane-r2 later overflowed. The last row was
taken: the placer sees a reserve of 0.30 (``PRE_GLOBAL_PLACE_TCL``,
flow/sgc_lane/place_layers.tcl) and spreads to a density of 0.54.

On that placement the repair after the clock tree found 7,634 hold endpoints
under the 20 ps margin, stopped at its area limit (+10.1%) after 6,223 hold
buffers, and left hold at -16 ps. An STA session on the tree database, with
the 7,064 hold buffers at the top of the hierarchy taken out (those inside
the units stayed), counted the hold slack of every scan input at FF: 6,101 of
9,952 lay between 10 and 20 ps, beside the 8 ps of hold uncertainty, and 305
were negative. Most of the buffers were spent on the 20 ps margin. The configuration of lane-r2 had met the same limit after
1,501 buffers, with hold at -11 ps. With a margin of 10 ps the repair
inserted 559 hold buffers (+2.1%) and ended at -16 ps on the input
``lane_rst_n`` path only.

The same session showed that the staging memories' clock pins sit at the end
of long leaf nets: ``u_stage2``'s ``wclk`` arrived 108 ps after its leaf
buffer at FF, so its write data needed up to 147 ps of hold delay, and one
leaf net serves both east memories. A buffer of its own beside each memory
clock pin would remove most of that. It is not made in this pass, since the
script is shared with control, whose run was in flight.

3 Lane global routing
=====================

The global router's reserve is now set per layer (``PRE_GLOBAL_ROUTE_TCL``,
flow/sgc_lane/route_layers.tcl), to keep M2 and M3 for the cells' pin access.

=================================  ==========  ==========  ====================================
Reserve (M2, M3, M4 to M6)         Overflow    Mean use    Outcome
=================================  ==========  ==========  ====================================
0.5, 0.3, 0.15                     0           51.8%       repair after global routing rerouted
                                                           each repeater through congested
                                                           gcells: a tenth of the nets in 30
                                                           minutes, stopped
0.25 on every layer                1           50.2%       fails (probe on the tree database)
0.2 on every layer                 0           43.5%       probe only
0.35, 0.3, 0.15                    0           47.2%       taken (lane-r3)
=================================  ==========  ==========  ====================================

With the last, the repair after global routing took a few minutes: 1,261
buffers in 525 nets for slew and capacitance, setup repair to -10.3 ps (TNS
-19.7 ps, 2 endpoints) and 159 hold buffers, with 44 hold endpoints left. In
lane-r2 setup was -104.5 ps at the same point. The congestion that remains
lies in a band at x = 30 to 50 um over the south third of the lane, where the
write buffers of both ports and the response buffer of port 0 overlap: all
three are drawn towards the rotator in the centre and the fabric pins on the
south edge.

4 Lane detailed routing
=======================

The detailed router of lane-r3 ran on 8 threads for 2 hours 18 minutes, at
up to 20.1 GB. Its passes left these violations:

=====  ==========  ========
Pass   Violations  Minutes
=====  ==========  ========
0      27,795      19.6
1      6,088       22.9
2      5,178       19.2
3      368         12.1
4      90          4.8
5      47          18.2
6      41          6.5
7      41          6.5
8      0           24.7
=====  ==========  ========

Lane-r2 had left 45,149, 15,536 and 14,276 after its first three passes. The
violations that remain after pass 5 are 29 metal spacing, 8 end-of-line
keep-out, 5 shorts (two of them with VDD), 3 end-of-line spacing and 2 cut
spacing (the router's report at pass 5), 36 of the 47 at x = 20 to 50 um and
y = 30 to 60 um, the north end of the congested band of section 3.

The ninth pass ended with no violation. After the final stage the flow's own
report gave setup -23.3 ps (TNS -582 ps) at SS and 44 hold endpoints; the
picture of the routed lane is ``runs/img/sgc_lane_final.png``. Views of the
routed lane and of control were then written from their final databases
(``make ABSTRACT_STAGE=6_final abstract-sgc_lane abstract-sgc_ctrl``), one
corner a session; the top has not yet been built on them.

``signoff run signoff/sgc_lane.toml -j 6 --out build/signoff/sgc_lane_r3
--record`` judged the routed lane in both modes:

It ended FAIL: 24 checks passed and three failed, whose items now stand in
signoff/pending (the lane had no rows of its own before this run):

=================  ====================================================================
Check              Result (lane-r3)
=================  ====================================================================
slack              setup -35.0 ps at SS from the ``wr0_ready`` input into a clock gate
                   of write buffer 0, 103 of 20,264 endpoints, TNS -1.43 ns; outputs
                   ``wr0_data`` -3.2 ps (3 endpoints); hold -7.9 ps at FF from the
                   ``ctl_elem_data`` inputs, 39 endpoints
electrical         106 pins over the 320 ps slew limit at SS (73 at TT, 70 at FF), worst
                   711 ps at ``u_wrbuf1/data_store[2][41]`` SI
clocks             clock slew 157 ps at TT (limit 60) on 23 of 9,952 clock pins, worst
                   ``u_wrbuf1/side_store[0][22]``; mean latency 316 ps at SS, skew
                   105 ps, port skew 35 ps
rtl, equiv         pass: the lane has no arrays that synthesis renames
drc, lvs, routing  0 violations, 0 router markers; LVS traced to the cells' pins
gatesim            24 of 24 runs pass
power, IR          53.7 mW at TT on the workload, 39.5 mW of it in the memories; drop
                   0.41% (limit 0.5%)
coverage           lines and branches 100%; mutants 26 of 30 and 19 of 20 (bars 85%
                   and 70%)
=================  ====================================================================

The worst setup path and the worst slew and clock-slew pins lie in the write
buffers, whose logic fills the band of section 3. The whole list of slew
misses was not sorted by unit in this pass.

``scripts/level_checks.sh sgc_lane`` passed on the final database:
utilization 50.0% at the start and 54.9% routed, SLVT 1.12% of 44,464
cells, 1,349 pins on their edges, the four memories fixed on tracks with
their pins toward the logic, 8 chains of at most 1,360 flops, the scan shift
through every chain (143 s) and 32 checks of the four-state reset simulation.

7 Next
======

- Lane: spread the write buffers of the two ports apart and away from the
  response buffer of port 0 (placement regions, or the port order on the
  south edge), so that the band of section 3 empties and routing takes less
  than two hours; give each staging memory clock pin a buffer of its own.
- Control: keep the sequencer's and the dispatcher's arrays out of memory
  inference and run ``rtl`` again; repair setup on the extracted wires after
  detailed routing (the hazard tracker loses 64 ps there).
- Top: build it again on the routed partitions' views, then its whole
  sign-off run, flat timing and the IR sum.

5 Control
=========

Run ctrl-r3 repeated ctrl-r2 from synthesis with the same configuration and
gave the same figures to the picosecond: setup -26.1 ps at global route and
-89.7 ps (TNS -4.60 ns) after routing, 211 hold buffers after the tree and
158 after global routing. Its detailed routing ended with no violation after
10 passes. ``signoff run signoff/sgc_ctrl.toml -j 3 --out
build/signoff/sgc_ctrl_r3 --record`` ended OPEN with 23 checks passed (gate-level
runs included) and four open, with the figures of ctrl-r2: ``slack``,
``electrical``, ``clocks`` and ``rtl``. ``scripts/level_checks.sh sgc_ctrl``
passed (floorplan targets, scan shift through the 8 chains in 107 s, and the
four-state reset simulation).

The ``rtl`` check's list of unproved points (``rtl/points.txt`` of the run)
shows where its register pairs go wrong. The final netlist has
``u_cplseq.pred_q[0][0]`` to ``[0][31]`` and ``[1][0]`` to ``[1][31]``,
where the RTL declares 16 words of 4 bits, and it keeps 106 bits of each
``link_data_q`` word, where the RTL has 122. Synthesis turned these arrays
into memories, joined and trimmed their words, and mapped them to flops named
after the new words, so the check pairs ``pred_q[1][0]`` of the netlist (a
bit of word 8) with ``pred_q[1][0]`` of the RTL. This explains the registers
that differ and those without a partner; it is not yet confirmed by a
synthesis that keeps the arrays as registers, and the four
``lane_abort_valid`` outputs are not yet traced to it.

6 Top
=====

Run top-r2 built the top on 949cd6c against the views of lane-r3 and ctrl-r3
written from their clock-tree databases. The tree builder added 98 delay
buffers to meet the partitions' insertion delay, and six clock buffers ahead
of the divider's gate brought ``clk_axil`` from 104.3 ps ahead of
``clk_core`` to 3.3 ps behind it. Repair after the tree added 2,210 hold
buffers and 368 more after global routing. Global routing had no overflow
(M6 23.7%, M7 4.7%); setup was -452.9 ps with a TNS of -20.7 ns and 116 hold
endpoints missed, under the flow's constraints. The worst setup paths in the
flow's report run from ``scan_in[32]`` into ``u_lane3`` (-452.9 ps), from the
reset register ``core_reset_n`` into ``u_lane0`` (-330.5 ps) and from the scan
lockup latch ``scan_lockup_43`` into the register file (-203.0 ps); the worst
hold path is ``axil_rst_n`` into ``axil_reset_core_n`` (-243.3 ps), as in
top-r1.

The top's detailed routing took 15.8 GB in its first pass beside the lane's
19.3 GB and control's sign-off run, so it was stopped to keep the lane's
routing alive. The top has no GDS from this pass.
