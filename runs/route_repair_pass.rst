.. =============================================================================
.. route_repair_pass.rst : lane-r7, the causes found in it and in ctrl-r7,
.. and the repair stage's rounds ctrl-r8 and lane-r8
.. =============================================================================

==============================================
The repair stage after routing, second version
==============================================

1 The lane's round of the first version, run lane-r7
=====================================================

The lane's round of the repair stage (flow of 68490c9, on lane-r6's routed
layout, 8 threads) was recorded in ``repair_pass.rst`` as stopped at 81
markers after pass 8. It was not stopped: its detailed route went on and
ended clean after pass 12, 1 h 45 min after it began, and the final stage
ran on it. Markers after each pass, read from the router's marker reports of
that run:

======  ========  ======  ========  ======  ========
Pass    Markers   Pass    Markers   Pass    Markers
======  ========  ======  ========  ======  ========
0       8,826     5       150       10      5
1       1,183     6       125       11      5
2       827       7       110       12      0
3       287       8       81
4       209       9       16
======  ========  ======  ========  ======  ========

The extraction of that layout read setup -57.5 ps (TNS -824 ps), hold
-115.4 ps, 182 slew pins and 50 capacitance misses, against +0.2 ps, -6.4
ps and no slew pin on the repair's own figures. The final stage's report
(``6_finish.rpt`` of that run, read before it was overwritten) gives the two
causes:

- The worst slew pins are the scan inputs of ``u_rspbuf0`` registers (up to
  1,146.6 ps at ``data_store[0][174]`` SI) behind buffers that the repair
  had put on them: ``wire8227``, an HB1xp67, drove 50.8 fF over 48 um of
  scan wire. After ``read_spef`` the resizer has no parasitics source, so it
  judged every net that it built or changed by wire-load models, which
  carry no wire (EST-0027, printed before every repair command).
- The worst hold path (-116.5 ps at FF into ``u_rspbuf0/data_store[4][25]``
  SI) is clocked through ``sgc_clock_sink_58143``, a clock-sink buffer that
  the repair had put beside its one sink, 30 um from the leaf driver; its
  input net then carried 52.2 fF and 386 ps of slew, and 128.7 ps of wire
  delay at FF.

That layout is not a result.

2 Why control's route after repair stalled (ctrl-r7)
=====================================================

The 6,289 markers at which ctrl-r7's third attempt stalled sit on the
boundaries of the router's first-pass tiles (7 global-routing cells, 3.99
um): 3,444 of them (55%) lie within 0.2 um of a tile boundary in x or in y,
where markers spread evenly would put 19%, and most are in the densest part
of the hazard tracker. The router writes the whole routing into
the database after each pass when its snapshots are on
(``set_debug_level DRT snapshot 1``). Each DRT-1231 of ctrl-r7 came after a
finished pass (in pass 1 and in pass 2), and its retry ran in the same
session on that database, so it took the stopped attempt's wires, markers
and all, as fixed routing: the first passes leave nets with wires alone.
The first attempt began with 8,499 markers after pass 0, the second with
7,367 and the third with 9,977. The lane's retry in lane-r7 followed a
DRT-1231 in pass 0, before any snapshot, and converged.

3 The repair stage, changed (42c06ca and 0fb588c)
=================================================

- ``est::set_parasitics_src placement`` after reading the extracted
  parasitics: every unchanged net keeps its extraction, and every net that
  the resizer or the stage's own buffers change gets a Steiner estimate, at
  1.5 times the platform's signal wire values (``u_rspbuf0/_0771_`` read
  20.8 fF of wire extracted, where its 62 um of half-perimeter give 10.8 fF
  at the platform's values; the factor is chosen from that one net). EST-0027
  no longer appears, and the lane's first ``repair_design`` left no slew pin.
- Incremental global routing around the repair is gone: with the resizer
  estimating its own nets it stopped the lane's setup repair with GRT-0703,
  since a session read from disk holds no global routes. After the changes a
  ``global_route`` routes the nets without wires (550 nets on control, 27 s,
  no overflow).
- A cell that only swapped its threshold voltage in place keeps its wires
  and stays locked in legalization: the three Vt flavours of a cell differ
  in the LEF only in their implant layers. Of a cell that kept its place,
  only the nets of pins whose net changed are routed again. On control the
  nets routed again fell from 817 to 550 (1,959 pins), with 238 Vt swaps
  kept.
- A clock-sink buffer stands halfway between the leaf driver and its sinks.
- Where the last setup pass leaves setup, a register whose own paths out
  keep 40 ps of setup and 20 ps of hold gets a clock buffer before its clock
  pin (useful skew). Put before that pass in a trial, 17 such buffers took
  control's hold from +1.7 to -2.1 ps.
- A last hold pass (``repair_timing -hold`` and the stage's hold buffers,
  keeping 22 ps of setup) follows the last setup pass, which removes buffers
  (UnbufferMove) and had taken the lane's hold from -0.2 to -9.7 ps.
- The detailed route runs in sessions of its own (``route_eco.tcl``). A
  DRT-1231 lists the pin and ends the session; the next session reads the
  repaired layout from disk and frees the wires around every listed pin
  before it routes.

4 The rounds on control and on the lane, runs ctrl-r8 and lane-r8
=================================================================

Both ran from their routed layouts (ctrl-r6, lane-r6) side by side, control
on 8 threads and the lane on 7, with the flow of 0fb588c. The repair's own
figures (extracted parasitics, Steiner estimates on the changed nets):

==========================================  ==================  ==================
Step                                        Control             Lane
==========================================  ==================  ==================
extracted, before repair                    -91.8 / -7.8 / 28   -43.4 / -12.5 / 92
clock-sink buffers                          4 for 21 sinks      11 for 37 sinks
hold buffers after repair_timing -hold      57                  42
after them                                  -10.0 / +1.7 / 8    -19.1 / -0.2 / 0
slew buffers                                3 for 12 pins       3 for 5 pins
useful-skew clock buffers                   none needed         1
after the last setup pass                   +0.1 / +1.7 / 0     -12.5 / -9.7 / 0
last hold pass: hold buffers                0                   11
after the last hold pass                    +0.1 / +1.7 / 0     -12.5 / -3.2 / 0
Vt swaps kept in place                      238                 55
cells new, resized or moved                 258                 460
nets routed again (pins)                    550 (1,959)         808 (3,007)
==========================================  ==================  ==================

Each figure is setup (ps) / hold (ps) / slew pins. The lane's setup that
stays is from ``rst_n`` through one buffer and one OA211 into
``u_rspbuf1/ready`` (-12.5 ps), which sits on the port registers' clock
branch, 54 ps before the mean arrival at SS with derates, while the input's
budget counts from the mean; its hold that stays is on the control link
inputs (``ctl_elem_data``, ``ctl_abort_entry``), whose registers on that
branch are 25 ps after the mean at FF. Those inputs have less setup slack
than a hold buffer costs, so the branch's placement against the mean at
both corners, not more delay, is the fix; it is listed.

The detailed routes, each in sessions of its own:

- Control, first session: 4,462 markers after pass 0, then DRT-1231 in
  pass 1 at ``u_cplseq/host_q[9][3]`` SE (the pin of ctrl-r7's first stop);
  187 nets around it were freed for the next session. Second session:
  5,561, 1,091, 860, 129, 87, 71, 35, 35, 2 and 0 markers after passes 0 to
  9, in 2 h 15 min.
- Lane, first session: DRT-1231 in pass 0 at ``rsp_data_q[211]`` SE (the
  pin of lane-r7's stop); 154 nets freed. Second session: 9,049, 1,293,
  983, 301, 198, 113, 80, 43, 32, 31, 17, 9, 9 and 0 markers after passes 0
  to 13, in 2 h 16 min.

The register of each stop was unchanged and every net on it kept its
wires (read from control's repaired layout: the scan enable net of
``host_q[9][3]`` has 35 pins and its wires), so DRT-1231 comes from a net
with wires that a later pass rips up, not from a net that the repair
changed. The repair stage took 2 h 55 min on control and 2 h 35 min on the
lane, nearly all of it in the detailed route; peaks were 21.4 and 18.7 GB.

The extraction of each routed result, read by the route session:

==========  ==========  ==========  ==========  ===================
Level       Setup (ps)  Hold (ps)   Slew pins   Capacitance misses
==========  ==========  ==========  ==========  ===================
control     -198.5      +1.6        6           0
lane        -10.1       -137.0      36          0
==========  ==========  ==========  ==========  ===================

Hold on control and setup on the lane came out near the repair's own
figures; the rest did not, and in each case the cause is a net that the
incremental route detoured far beyond its estimate:

- Control's worst setup path runs through ``u_hazard/_16960_``, the output
  of ``u_hazard/_21994_`` (AO221x2) with two loads: 42.8 fF, 290 ps of slew
  and 131.2 ps of wire delay at SS, in the hazard tracker, the densest part
  of the block.
- The lane's worst hold path (-137.0 ps at SS, scan path into
  ``u_rspbuf0/data_store[4][25]`` SI) is clocked through the clock-sink
  buffer ``sgc_clock_sink_58143``, now halfway between its leaf driver and
  its sink. The leaf net before it, ``clknet_leaf_30_u_rspbuf0/_4736_``,
  grew from 27.6 fF before the repair to 47.1 fF, with 444 ps of slew at the
  buffer's input.
- The lane's slew pins are the inputs of buffers that ``repair_design``
  put on long scan and write-buffer nets (``wire8260`` and others, up to
  465 ps) and of ``u_wrbuf0`` logic behind one rerouted net (up to 581.6
  ps).

The router's global routes for the changed nets were made with no
knowledge of the wires already in place (the global router skipped every
net with wires, and read 1.55% usage on control), and the detailed router
then went round the fixed wires. A repair after routing therefore gains
only where it leaves wires alone: a change of threshold voltage in place
keeps every wire, while a resized cell or a new buffer has its nets routed
again through the densest areas. The clock-sink buffers are taken out of
the stage (040bd6b).

5 Sign-off of ctrl-r8 and lane-r8
=================================

Each final database was judged by one ``signoff run --record`` (6 cores,
both side by side; 1,214 s for the lane). Summary lines::

  SIGNOFF FAIL sgc_ctrl (not signed off): 25 passed; failed: clocks, record;
  open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
  faults

  SIGNOFF FAIL sgc_lane (not signed off): 25 passed; failed: record; open:
  slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
  levels, faults

``clocks`` on control and ``record`` on both failed only because a pending
row had nothing left under it (``nothing fails under the pending row ...:
remove the row``); the rows are removed. So control now meets hold at every
corner and its clock checks (clock slew 50.8 ps at TT against 60, port skew
26.4 ps at SS against 47.05), and misses only setup and slew. DRC, LVS,
routing, equivalence, gate simulation, IR drop (control 0.20%, lane 0.29%)
and the bench pass at both.

=================  ===============================  ===============================
Item               Control, ctrl-r8                 Lane, lane-r8
=================  ===============================  ===============================
setup, SS          -198.5 ps, 131 endpoints,        -10.1 ps, 30 endpoints,
                   TNS -15.63 ns                    TNS -0.11 ns
hold               met (+1.3 ps)                    -137.0 ps (SS), -132.9 ps (FF),
                                                    26 endpoints at FF
slew pins, SS      6, worst 454.7 ps                36, worst 581.6 ps
clock slew, TT     50.8 ps                          143.9 ps on 23 pins
port skew, SS      26.4 ps                          34.6 ps
clock latency, SS  268.2 ps                         259.6 ps
power, TT          37.1 mW                          54.4 mW
=================  ===============================  ===============================

At the lane the control link inputs now miss hold by at most 5.7 ps at FF
(``ctl_elem_data[2]``), against -12.0 ps before repair; the larger misses are
the scan and data inputs of ``u_rspbuf0`` and ``u_wrbuf`` registers behind
the rerouted clock leaves. The layouts are in ``img/sgc_ctrl_r8.png`` and
``img/sgc_lane_r8.png``.

``scripts/level_checks.sh`` passed on both final databases: floorplan
targets (utilization 56.1% and 54.3% routed, SLVT 3.37% and 4.45%, 8 scan
chains each, longest 898 and 1,340 flops), scan shift through every chain
on the final netlist (100 s and 157 s in Icarus) and the four-state reset
simulation.

6 What follows for the next round
=================================

The two rounds show where a repair after routing on these blocks gains and
where it loses. It gains where it changes a cell's threshold voltage in
place (238 cells on control, no wire touched) and where it adds short hold
buffers (control's hold is met). It loses where the incremental route has to
find new paths through the densest areas for nets that it changed, and there
the loss exceeded the gain at control's setup and at the lane's slew. A
trial on control with ``MATCH_CELL_FOOTPRINT`` set (repair only, not routed)
still resized 51 cells across footprints and reached the same figures, so
that setting alone does not keep the wires. Two ways are left: a detailed
route of the whole repaired layout from a fresh global route, in which every
net finds its path with the others (about 4 hours at control), or a repair
restricted to Vt swaps and hold buffers, with setup left to the
placement-stage margins. The clock slew of the lane is the tree builder's:
its ``u_rspbuf0`` leaves span about 60 um.

7 The ECO stage on lane-r8 (trial, stopped)
===========================================

The ECO stage (``make ECO_ALONE=1 NUM_CORES=8 eco-sgc_lane
eco-final-sgc_lane``, flow of a58620e) ran on lane-r8's final database. Its
log gives:

- base lane, extracted: setup -14.0 ps (TNS -409.5 ps), hold -137.0 ps, 36
  slew pins;
- 19 dead cells removed (15 of the 19 that the netlists give); the two new
  ``u_wrgen/poisoned`` flops joined the clock leaf ``clknet_leaf_109_clk_regs``
  (2.4 and 0.6 um from its sinks) and scan chains 6 and 5; 9 of 58 joined
  pins moved to a nearer buffered copy; 83 nets routed again;
- the detailed route stopped after pass 0 (608 markers) with DRT-1231 at
  ``u_wrbuf0/data_store[1][102]`` SI, and the stage's own retry in the same
  session, with the nets beside the new cells freed, counted 30,650
  markers after its pass 0.

It was stopped there, 1 h into the run, since it could not end before this
pass's records. The ECO script's retry runs in the same session, as the
repair stage's did in ctrl-r7; it is listed to be moved to sessions of its
own, as ``route_eco.tcl`` does.

8 Not run
=========

The top's rebuild on the new partition views, its route, repair and
sign-off; flat timing; the clock arrival table; the ECO stage's route to its
end and the ECO sign-off; the hand-off views. A round of the stage without the
clock-sink buffers (040bd6b) has not run.
