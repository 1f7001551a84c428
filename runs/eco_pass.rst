.. =============================================================================
.. eco_pass.rst : runs lane-r5, ctrl-r6, top-r5 and the ECO revision's first runs
.. =============================================================================

====================================================
Partition routes, top-r5 and the ECO revision
====================================================

1 Partitions, runs lane-r5 and ctrl-r6
======================================

Both partitions were built again from the configurations of lane-r4 and
ctrl-r5, the lane on 8 threads and control on 7 (``NUM_CORES`` on make's
command line; control's configuration gives 6), side by side and with no
other detailed route beside them. Control started at the tree, whose stamp
was still valid. The lane was rebuilt from synthesis, because a comment in its
configuration had changed after lane-r4 and the stage stamps hash the whole
file. Both runs repeated their predecessors exactly where they overlap: the
lane's global route ended with hold at -20.648 ps on ``port_sel_q[3]`` as in
lane-r4, and control's detailed route gave the same marker counts as ctrl-r5
pass for pass.

The detailed routes did not converge. The table gives the markers left after
each pass.

======  ========================  ========================
Pass    lane-r5 (started 02:04)   ctrl-r6 (started 01:48)
======  ========================  ========================
0       27,471                    31,711
1       7,297                     10,510
2       6,257                     9,118
3       1,145                     1,578
4       560                       522
5       278                       381
6       211                       254
7       181                       208
8       135                       151
9       95                        51
10      69                        34
11      66                        31
12      66                        31
======  ========================  ========================

From pass 11 on each pass ran on one thread for 13 to more than 35 minutes.
Control's 13th pass, a stubborn-tile pass of 52 minutes, removed its last 31
markers, and its detailed route ended clean at 05:53 after 4 h 5 min. The
lane was still at 66 markers in its 13th pass at 05:41 and was stopped, so
that the top's detailed route could use its memory. The markers of pass 10, from the router's own
report (``5_route_drc.rpt-10.rpt``), sit in two small areas:

=========  =======  ====================================  ==================================
Level      Markers  Area                                  Kinds
=========  =======  ====================================  ==================================
lane-r5    60 of 69 x = 30 to 50 um, y = 30 to 50 um,      28 metal spacing, 18 end-of-line
                    the write buffers' cells at 62% of     keep-out, 12 shorts, 8 cut spacing;
                    the area                               12 involve VDD or VSS
ctrl-r6    18 of 34 x = 60 to 70 um, y = 70 to 80 um,      13 metal spacing, 8 shorts, 7
                    in ``u_hazard``                        end-of-line keep-out; 10 involve
                                                           VDD or VSS
=========  =======  ====================================  ==================================

A map of cell density in 10 um tiles shows neither area as exceptional: the
lane lies at 50 to 65% nearly everywhere between its macros, and control's
densest tiles (72 to 81%) are elsewhere. The partitions' grid joins the M2
rails to the M5 straps with a via stack at every crossing, every 2.7 um along
each row, which takes M3 and M4 tracks in every area. That stack, and the
lane's 256-bit buses, are the likely cause of the slow tail, but no run has
yet tested either.

The repair stage's first round gained a step that puts a buffer of the tree's cell beside
every register clock pin over 60 ps of slew at SS. On lane-r5's tree, with
placement parasitics, one pin (``u_rspbuf0/data_store[0][24]``) had 88.1 ps
at TT and 91.9 ps at SS, 29 um from its leaf driver; with its buffer it had
17.2 ps.

1.1 Control's routed layout
---------------------------

The repair stage after routing ran for the first time on a routed database,
control's. Its extraction, in a session of its own, and its repair at SS
gave:

.. code-block:: text

   [INFO FLW-0940] extracted at slow, before repair: setup -91.8 ps, hold 4.1 ps, 28 slew, 0 capacitance misses
   [INFO FLW-0944] 4 clock buffers for 21 sinks over 60.0 ps of slew at SS
   [INFO FLW-0941] 419 cells new, resized or moved, 1033 nets routed again

Repair design inserted 173 buffers on 168 nets, and timing repair ended at
+0.07 ps on the parasitics as read and estimated, with 246 cells resized
(218 of them to another threshold voltage). The detailed route of the 1,033
nets then worked on the whole block: its first pass found 11,897 markers and
was still running after 21 minutes, when it was stopped, because the stage
could not reach sign-off before the end of the session. The new cells and
the resized ones land on wires of nets that were not rerouted. The router's
time on such a change is the next item for the stage (the sign-off command's
closing notes describe destroying the wires around the changes, or all wires
while keeping the guides).

The routed layout before repair was finished to GDS in a folder of its own
(flow variant ``r6raw``) and judged by a whole sign-off run, with a copy of
``signoff/sgc_ctrl.toml`` that names that folder, and by the level checks.

=====================================  ==========================  ==========================
Figure                                 ctrl-r4 (sign-off)          ctrl-r6, before repair
=====================================  ==========================  ==========================
setup at SS                            -93.0 ps, TNS -2.08 ns      -91.8 ps, TNS -3.85 ns,
                                                                   148 endpoints
worst setup path                       ``u_hazard`` compare        ``front_dst_first_q[37]``
                                                                   to ``entry_hit_q[1]``
output setup                           -6.6 ps                     -13.5 ps (``cpl_valid``)
hold                                   -31.6 ps at SS              -7.6 ps at FF, -2.4 ps at
                                                                   TT, met at SS
                                                                   (``lane_end_entry``)
slew pins over 320 ps at SS            8                           28, worst 365 ps
clock slew at TT                       62.6 ps on 2 pins           113.0 ps on 8 pins
port skew at SS (limit 47.05 ps)       49.5 ps                     26.1 ps
clock latency at SS                    285 ps                      268 ps
routing, DRC, LVS                      pass                        pass (0 markers)
static IR drop                         0.21%                       0.20%
power at TT                            36.5 mW                     37.0 mW
=====================================  ==========================  ==========================

The verdict was FAIL on ``slack``, ``clocks``, ``electrical`` and ``record``
(the figures moved), with the other 25 checks passed, equivalence, gate
simulation and mutants among them. The flow's extracted setup figure (-91.8
ps) equals the sign-off command's (-91.77 ps), so the repair stage reads the
same timing as sign-off at SS. The level checks passed scan shift (8 chains,
171 s) and the four-state reset; the floorplan check found no tree database
in the variant's folder and passed once it was copied there (utilization
51.1% at the start and 56.0% final, SLVT 2.80%, longest chain 898 flops).

2 Top, run top-r5
=================

Top-r5 is the first top on the frozen RTL (5079ccc) with the whole balanced
clock of the specification, section 7.1.1. It ran in a folder of its own (flow
variant ``r5``) on ababdfd, against the partitions' views from their trees
(lane-r4 and ctrl-r5), with 4 threads to the tree and 4 and 8 threads after
it.

=======================================  ==========================
Figure after the tree                    top-r5
=======================================  ==========================
taps                                     64
target arrival at SS                     699.6 ps
top leaves before balancing              310.7 to 674.1 ps
partition ends (pin plus inside mean)    514.9 to 699.6 ps
delay buffers                            909
taps after balancing                     693.7 to 712.1 ps
hold buffers                             2,074
=======================================  ==========================

The flow's two-corner session after the tree gave -109.0 ps of setup on
``axil_reset_core_n`` and on the AXI4-Lite outputs. Sessions that load one
corner each, with the same constraints and placement parasitics, read the
tree database as below, so the two-corner figure comes from the mixed
latencies of the divided clock that the sign-off command's closing notes
describe.

===========================  ===========  ===========
One corner a session         Setup        Hold
===========================  ===========  ===========
SS                           -6.85 ps     +20.6 ps
                             TNS -36 ps
FF                           +67.1 ps     +1.8 ps
===========================  ===========  ===========

The worst setup path at SS runs from ``ord_req_addr[19]`` into
``u_west_ports/u_ord_req_reg``. Its input carries three hold buffers (about
300 ps), and the 5% derates on about 700 ps of unshared clock path take about
70 ps of it.

The first global route repaired in the two-corner session. It chased the
same -137.7 ps on ``axil_reset_core_n`` and then a hold miss of -95.9 ps on
``u_switch/held_tag[3]`` for 2 h 30 min, and was stopped. The second global
route left repair to the one-corner repair stage (``SKIP_INCREMENTAL_REPAIR``)
and ended without overflow at 24.66% use in 20 min 40 s:

.. code-block:: text

   M2             1385896        456937           32.97%             0 /  0 /  0
   M4             1300985        405130           31.14%             0 /  0 /  0
   Total          7137937       1760491           24.66%             0 /  0 /  0

Its detailed route was started once the partitions' routes had fallen to one
thread each. The machine's memory guard stopped it after four minutes, with
less than 1.8 GB free beside the two partition routes (17.7 and 19.4 GB). A
second start on 12 threads, after the lane's route was stopped, reached its
second pass (21,587 markers after the first) and was stopped at 06:20 to give
the machine to control's sign-off run.

The synthesized netlist of top-r5 holds 20 owner flops in each fabric port's
write register: ``wr_owner`` (2), ``owner_copy`` (16, eight 32-bit groups) and
``field_owner`` (2), so synthesis kept the owner apart from its copies (design
review R4-19).

3 ECO revision
==============

The ECO revision is built from patches in ``eco/`` (``rtl.patch`` for the
lane's RTL, ``tb.patch`` for the testbench), which ``make eco-tree`` applies
to a copy of the sources in ``build/eco/tree``. The bench patch was written
from the specification, without the RTL patch's logic.

=============================================  ===========  ===========
Bench run with the ECO bench                   Base RTL     ECO RTL
=============================================  ===========  ===========
workload, overlap, ordering, faults, resets,   pass         pass
registers
poison                                         FAIL         pass
abort                                          FAIL         pass
backpressure (seed 1), random (seeds 1, 2)     FAIL         pass
=============================================  ===========  ===========

On the base RTL each failing run stops at its first miss (for the poison
run, host 3's completion with status 4 where 5 is expected). On the ECO tree
the lane's lock, design, bench and coverage checks pass (99.3% of lines and
98.9% of branches, the abort paths uncovered), and mutants pass at 27 of 30
and 18 of 20. Four survivors are the base's. A new one, ``ctx_aborted``
stuck at 0 in ``u_rdgen``, cannot be caught in this revision, because control
sends an abort only after a lane reports status 2, which the ECO lane never
does. The ECO top passes design, bench and coverage.

``make eco-synth-sgc_lane`` synthesizes the patched lane with the lane's own
settings, and ``flow/scripts/eco_patch.py`` compares it with the base
synthesis register by register on 4,096 random patterns. It found 8 changed
endpoints (the four staging macros' write enables, ``u_rdgen/ctx_aborted``
and ``u_wrgen/ctl_end_status``), the two new flops ``u_wrgen/poisoned[0]``
and ``[1]``, and a patch of 37 gates and 2 flops that reuses 25 base signals
and removes 19 base gates. The random patterns are not a proof; the sign-off
command's equivalence check of the ECO layout is.

The ECO stage (``flow/scripts/eco.tcl``) ran only on a global-routed copy of
lane-r5, since no routed base lane exists. It stopped after the incremental
global route, as a detailed route of that copy would have routed the whole
lane.

==============================================  =======================
Figure of the trial on the global-routed lane   Value
==============================================  =======================
cells added                                     43 (37 gates, 2 flops,
                                                2 ties, 2 buffers)
cells removed, resized, moved                   19, 2, 0
added and moved against 45,066 instances        0.10% (limit 1.5%)
nets routed again                               87
largest legalization move of a new cell         1.0 um
chains 5 and 6 after the new flops              1,318 flops each
setup at SS, base and ECO (estimated wires)     -15.1 and -15.1 ps
hold, base and ECO (estimated wires)            -14.8 and -14.8 ps
==============================================  =======================

Both new flops joined the existing leaf net ``clknet_leaf_109_clk_regs``.
The whole detailed path of the stage, with its repair and GDS, ran only on
the platform's small ``gcd`` design (no marker after either route). The
stage's checks of the 1.5% limit, chain length, markers left, and missing
cells and library cells were each seen to fail on a broken input; the check
for unrouted nets was not, since the broken inputs tried crashed the router
first.

The same trial showed why the repair stage after routing would fail: on
``gcd``, ``extract_parasitics`` followed by ``detailed_route`` in one session
left 51 pins unvisited (DRT-0206), as the lane had shown in run top-r3. The
repair stage now extracts in a session of its own
(``flow/scripts/route_extract.tcl``) and reads the SPEF.

4 Not done
==========

- Only control reached GDS, without the repair after routing. The lane and
  the top were not routed, so no top sign-off, flat timing or clock arrival
  table ran on the frozen RTL.
- The repair stage's detailed route on control did not end, and its fast
  round did not run.
- ``scripts/gds_picture.py`` first wrote no picture of control's GDS and
  printed nothing: it demanded M7, which a partition lacks, and KLayout ends
  quietly with status 0 on ``SystemExit``. It now draws the layers present and
  raises an error, with status 1, only when none is (seen on a GDS with one
  unrelated layer and on a file that is not GDS). The routed picture in the
  README (``runs/img/sgc_ctrl_r6.png``) is drawn from the database by
  ``scripts/layout_picture.sh``. The top's picture from its merged layout was
  not drawn, since no merged layout exists.
- The SDC writer of ``make handoff`` (``flow/scripts/handoff_sdc.tcl``) ran
  on ctrl-r6's layout in both modes and wrote self-contained constraints with
  ``scan_en`` held at 0 and 1. The rest of ``make handoff`` has not run.
