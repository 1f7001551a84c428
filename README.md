# Weywot-SGC

Weywot-SGC is the near-memory scatter-gather copy engine of a CXL memory
pooling switch. It takes two-element descriptors on a 256-bit stream, checks
them against a segment table, holds overlapping copies and host writes in
order, copies each element through a lane of 64 staging lines onto two 256-bit
fabric ports, and returns completions in descriptor order per host. It is
implemented in ASAP7 at a 1.0625 GHz core clock (941 ps) in three levels:
the copy lane `sgc_lane` (four instances), the control partition `sgc_ctrl`
and the top `sgc_top`, with 21 SRAM macros.

![sgc_top placed](runs/img/sgc_top_place.png)

The picture shows `sgc_top` after detailed placement (run top-p1): `u_ctrl`
and `u_lane0` to `u_lane3` in one row with 10 um channels, the west port
registers and the register file along the west edge, and the switch in the
south strip under the two lanes above the fabric pins. The placed partitions
are in `runs/img/sgc_lane_place.png` and `runs/img/sgc_ctrl_place.png`.

## Status

Both partitions and the ECO revision's lane are signed off on the current
RTL (runs ctrl-r18, lane-r16 and eco-r16). The top is not signed off. Its
last judged run, top-r7, misses setup by 124.8 ps, hold by 90.4 ps at FF,
slew on 652 pins at SS and port skew at every corner (judged without the
function, power and IR checks; DRC passes). Its new run top-r8, with the
clock taps balanced again on the routed layout and a slew limit on the
partitions' pins, was judged by the timing, clock and electrical checks
only: setup -107.0 ps at SS into the switch's port registers, hold
-125.6 ps at SS on one input path (`axil_rst_n`), output hold to -37.4 ps
on the AXI4-Lite outputs, 76 slew pins at SS and port skew 0.7 ps over at
FF (`runs/top_balance_pass.rst`, section 3). The RTL is frozen at commit
49c8e0f. Its mends since the freeze at 5079ccc (`runs/mend_pass.rst`,
section 1): a destination line's first beat waits until the source lines
that its two beats read are staged, so no write starts in the drain window
after `rst_n`; the ordering port takes a request only while fewer than six
accepted requests lack a grant, so no accepted request waits out of sight
of control's element check; and control holds six requests, so requests
held by copies no longer delay those that pass. Each mend has a test in the
bench that fails on the earlier RTL. Bench, coverage and mutants pass at
every level and in the ECO revision on the final bench (bench-r3,
`runs/mutants.rst`). The mends were laid out by new runs from synthesis, so
no ECO script or metal change of the earlier layouts is left to run.

Both partitions were rebuilt from synthesis in an empty build folder with
the flow of the last pass (`runs/vt_pass.rst`), whose threshold-voltage
swaps now skip the port pin that ends a path at an output (e619ba3); the
lane then took the new closure stage (4348196).

Two revisions are delivered (specification, section 1.2). The ECO revision,
which copies poisoned lines and completes with the poisoned-data status, is
held as patches in `eco/` that `make eco-tree` applies to a copy of the
sources; its testbench, sign-off configurations (`signoff/sgc_lane_eco.toml`,
`signoff/sgc_top_eco.toml`) and the ECO stage on the routed lane
(`flow/scripts/eco.tcl`) are in place, and CI runs its bench, coverage and
the lane's mutants. `make handoff` writes the hand-off views of every
level of both revisions (`doc/integration.rst`, section 9). Its steps last
ran, by hand, on lane-r16, eco-r16, ctrl-r19 and top-r7
(`runs/last_miss_pass.rst`, section 7), so the top's views are of a top
that is not signed off; they were not written again from top-r8.

What ran in this pass (`runs/top_balance_pass.rst`):

- Read on top-r7's final database with sign-off's extraction: its 61 clock
  taps, balanced to one arrival on placement estimates, arrive 66 ps later
  on the mean and 35 ps apart (standard deviation) once routed, net by
  net on the long tree nets; and the lanes' 2,168 fabric-side input pins
  see 516 ps of slew on the mean and up to 1,493 ps, against the
  libraries' 320 ps. The partitions' views carry no slew limit, so neither
  the flow nor sign-off's slew check looked at those pins; that is the
  slow edge behind the flat-timing misses into the lanes.
- The top's constraints now set the 320 ps limit on every pin of the
  design (`set_max_transition 320 [current_design]`). On top-r7's database
  sign-off then fails slew on 2,413 pins at SS, where it had read 652.
- The top's flow: the balance after the tree estimates clock wires at
  1.25 times M5's values (the factor with the least mean error on top-r7);
  the repair stage is one round with both corners loaded
  (`flow/sgc_top/route/route_repair.tcl`) that first balances the taps
  again on the extraction (`flow/sgc_top/route/route_balance.tcl`) and
  then routes only the nets that it changed. The shared repair script is
  unchanged, so the partitions' stamps stand.
- top-r8 (synthesis on the views of lane-r16 and ctrl-r19): detailed route
  clean, -94.5 ps of setup and -66.9 ps of hold on the flow's extraction
  before the round. The balance took the taps from 671.5 to 873.1 ps to
  762.2 to 873.1 ps against a target of 770.5 ps; the latest are clock
  gates of the switch with no delay buffers above them to take out. The
  round's repair ended at -68.8 ps of setup and +10.0 ps of hold on its
  estimates, and its route of the changed nets ended clean after 72
  minutes, as long as a full route. One corner at a time on that route
  and the flow's extraction: setup -107.0 ps at SS into the switch's port
  registers (TNS -8.75 ns); hold -125.6 ps at SS and -90.3 ps at FF into
  `axil_reset_core_n` from the input `axil_rst_n`, -15.7 ps at FF on the
  AXI4-Lite readies and valids, and -0.2 ps into the switch's first write
  stage, where top-r7 read -90.4 ps on 1,261 endpoints; 76 slew pins at
  SS. The misses on clk_axil's side are on paths that a session with both
  corners leaves out or reads wrong. Sign-off with the timing, clock and
  electrical checks on its final database (`runs/signoff_top_r8.txt`)
  reads the same setup and hold, output hold to -37.4 ps on the AXI4-Lite
  outputs, 76 slew pins at SS, and port skew 47.7 ps at FF (0.7 ps over;
  SS and TT pass). DRC, LVS, the function, power and IR checks and the
  top's level checks did not run on it, and the ECO top was not built on
  it: the ECO top's rows in `signoff/pending` still name top-r7's ECO top.

The pass before it (`runs/last_miss_pass.rst`; the one before that is in
`runs/mend_pass.rst`):

- The lane is signed off: run lane-r16 gives SIGNOFF PASS (28 checks pass,
  `runs/signoff_lane_r16.txt`): setup +4.3 ps at SS, hold +0.99 ps at FF
  in both modes, no slew miss. The level checks pass on it.
- The closure stage after the repair stage (`flow/scripts/route_close.tcl`,
  `make close-NAME`) mends each last miss with one cell and routes only the
  nets that it splits: a buffer ahead of a missing register's clock pin
  where its launch side has room, a delay cell ahead of a hold miss, and a
  buffer halfway along a slew net. It takes register endpoints under zero
  in the flow's extraction and outputs under 2 ps, since sign-off read
  three of lane-r15's outputs 0.25 ps worse than that extraction. On the
  lane it adds 23 cells; on control none.
- The ECO lane is signed off: run eco-r16, the ECO stage on lane-r16, gives
  SIGNOFF PASS (29 checks pass, `runs/signoff_eco_r16.txt`). It changes
  0.098% of the base lane's cells (44 added, 14 removed, 1 resized, none
  moved; limit 1.5%) and keeps the frozen clock tree, macros, pins, outline
  and placement. Setup +4.3 ps at SS, hold +0.99 ps at FF. Its level checks
  pass, with the base lane's floorplan as the start of its utilization.
- Control, ctrl-r18, is signed off (SIGNOFF PASS, 28 checks,
  `runs/signoff_ctrl_r18.txt`): setup +4.4 ps at SS, hold +6.7 ps at FF.
  Its closure stage ran again with the new script and added no cell, and
  the final database written again from it (ctrl-r19) gives the same
  SIGNOFF PASS and figures (`runs/signoff_ctrl_r19.txt`).
- Every pending row is keyed to the items that fail, so a new failure
  under the same check gives SIGNOFF FAIL. The lane's rows were shown
  against lane-r14 and lane-r15, and its last two rows were removed on
  lane-r16, under which nothing failed any more. The top's rows were
  judged by top-r7's sign-off run: four rows under which nothing failed
  (output hold, clock slew at TT, unconstrained endpoints, levels) were
  removed, and the new misses (hold at TT and in shift, slew in shift,
  port skew at TT and FF) have rows of their own, as do the ECO top's.
  Judged again, every failing item of either top is open under its row.
- The top, run top-r7, was built from synthesis on the views of lane-r16
  and ctrl-r19. Its global route and the repair there now run with the
  slow corner alone, since in a two-corner session the divided clock takes
  the slow latency at the fast corner (top-r6 read -170.1 ps of hold on
  2,057 endpoints there). Detailed routing ended clean. The repair round
  at SS then added 783 slew buffers and routed every net again, which
  ended clean but read 652 slew pins and setup -124.8 ps once extracted.
  The round at FF, which repairs hold there, was stopped for time, and the
  final database and GDS were made by hand from the SS round's route.
- top-r7's sign-off, without power, IR and the function checks
  (`runs/signoff_top_r7.txt`; DRC in a run of its own, which passes): setup -124.8 ps at SS from `core_reset_n`
  to the lanes' write readies (109 endpoints), output setup -31.6 ps,
  hold -28.2 ps at SS and -90.4 ps at FF into the switch's gated first
  write stage (1,261 endpoints at FF), 652 slew pins at SS and port skew
  71.1 ps. Placement, structure, crossings, grid, macros, routing, SDC,
  exceptions and the other timing items pass. The worst setup path's
  launch register is clocked at 799.6 ps, where the taps were balanced to
  676.5 ps on placement estimates. The ECO top (the same top with the ECO
  lane's GDS and views) reads the same figures.
- Flat timing on the final databases (func at SS) reads setup -568.6 ps
  into `u_lane0`, far below the top's sign-off on the same paths: a
  read-response net broadcast to the four lanes reads 1,032.8 ps from the
  top's slew buffer to the hold cell behind `u_lane0`'s pin. Against the
  450 ps budget of the lanes' fabric-side inputs it reads 724.0 to
  838.8 ps. The gap to sign-off is not proven. The lane's timing view
  gives that pin a scalar setup time, so the top's sign-off does not see
  how the slow edge on the broadcast net (one BUFx4 for 126 fF to four
  lanes) slows the lane's first cell.

Open items stand in `signoff/pending` with their figures.

![sgc_top routed, run top-r8 (not signed off)](runs/img/sgc_top_r8.png)

![sgc_ctrl routed, run ctrl-r18](runs/img/sgc_ctrl_r18.png)

![sgc_lane routed, run lane-r16](runs/img/sgc_lane_r16.png)

## Targets and measured results

Each figure names the run that made it and the commit it ran on. Timing is at
SS (0.63 V, 100 C) in mode `func` with 5% derates and 28 ps setup uncertainty.
The top's figures come from runs top-r7 and top-r8 on the RTL of 49c8e0f,
each row naming its run; top-r7 was judged by sign-off without the
function, power and IR checks, top-r8 by its timing, clock and electrical
checks alone.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Line rate, reads | at least 980 lines per 1,000 cycles | 991 | `signoff --only bench`, workload run, bench-r3, 47a5079 |
| Line rate, writes | at least 980 lines per 1,000 cycles | 997 | `signoff --only bench`, workload run, bench-r3, 47a5079 |
| Ordering decision | at most 6 cycles after the request | 5 cycles at most, over 50 grants without contention, with requests held by copies beside them | bench ordering run, bench-r3, 47a5079 |
| Lane setup slack, placed | no worse than -47 ps at placement | 0 ps | lane-p3, 5584fa1 |
| Control setup slack, placed | no worse than -47 ps at placement | -3.5 ps, TNS -3.5 ps | ctrl-p5, 5584fa1 |
| Top setup slack, placed | no worse than -47 ps at placement | 0 ps (`func`); -8.5 ps on `scan_en` paths with the flow's constraints | top-p1, 6dc8d81 |
| Setup and hold at sign-off | no negative slack, SS and FF, both modes | control: setup +4.4 ps (SS), hold +6.7 ps (FF, both modes), SIGNOFF PASS; lane: setup +4.3 ps (SS), hold +0.99 ps (FF, both modes), SIGNOFF PASS; ECO lane: setup +4.3 ps (SS), hold +0.99 ps (FF), SIGNOFF PASS; top: setup -107.0 ps (SS), hold -125.6 ps (SS) and -90.3 ps (FF) on one input path, output hold -37.4 ps (FF, shift), not signed off (timing, clock and electrical checks only) | ctrl-r18, e619ba3; lane-r16, 0788a3f; eco-r16, f877456; top-r8, 3fc5e0d |
| Lane setup slack, global route | (flow's figure, no target) | -10.3 ps, TNS -19.7 ps, 44 hold endpoints | lane-r3, e31adeb |
| Clock tree, control | skew at port registers at most 47 ps, clock slew at most 60 ps | port skew 38.3 ps at SS (mean 289.8 ps), clock slew 52.1 ps at TT, clocks check passes | ctrl-r18, e619ba3 |
| Power, control | (workload activity) | 37.5 mW at TT | ctrl-r18, e619ba3 |
| Power, lane | (workload activity) | 54.7 mW at TT | lane-r16, 0788a3f |
| Clock tree, lane | skew at port registers at most 47 ps, clock slew at most 60 ps | mean latency 280.2 ps at SS, port skew 33.6 ps at SS, clock slew 35.3 ps at TT, clocks check passes | lane-r16, 0788a3f |
| Clock tree, top | skew at port registers at most 47 ps, clock slew at most 60 ps | port skew passes at SS and TT, 47.7 ps at FF (1 of 2,560 port registers over) | top-r8, 3fc5e0d (sign-off, clocks check) |
| Clock tree, top, balanced on the routed layout (flow's figure) | one arrival for every register of the engine | 63 taps at 671.5 to 873.1 ps at SS routed; after the balance 762.2 to 873.1 ps against a target of 770.5 ps (14 shared and 12 own delay buffers out, 94 in; changed nets estimated) | top-r8 repair round, 3fc5e0d |
| Clock tree, top, balanced (trial, flow's figure) | one arrival for every register of the engine | 65 taps at 668.9 to 688.2 ps at SS against a target of 674.8 ps, on placement parasitics | top-t3, d8b2ed8, on the partitions' tree views |
| Power, top | (workload activity) | 273.2 mW at TT, the partitions included | top-r4, 63eb3ec |
| Flat timing | no negative slack across the hierarchy | func SS: setup -107.1 ps into `u_lane3` (-19.5 to -59.5 ps into the other lanes), hold -125.6 ps on the `axil_rst_n` input path; the lanes' fabric-side inputs take 497.4 to 826.7 ps of their 450 ps budget; FF and shift not run (top-r7: setup -568.6 ps, 724.0 to 838.8 ps of the budget, caused by up to 1,493 ps of slew at the lanes' pins) | top-r8, 3fc5e0d |
| Routing and DRC, top | no violation | detailed routing clean, routing and LVS pass; DRC passes (0 markers judged, the deck on 265 of 1,323 windows) | top-r7, f877456 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | bench-r3, 47a5079; control again in ctrl-r18, the lane in lane-r16 |
| Lane cells | planned 22,000, ceiling 44,000 | 35,872 logic cells (buffers and ties aside) of 39,227 synthesized, 44,736 placed and routed | lane-r16, 0788a3f |
| Control cells | planned 21,000, ceiling 42,000 | 37,798 logic cells (buffers and ties aside) of 41,369 synthesized, 48,892 placed and routed | ctrl-r18, e619ba3 |
| Top cells | planned 11,000, ceiling 22,000 | 19,823 logic cells of 21,417 synthesized, 30,362 placed and routed | top-r7, f877456 |
| Starting utilization | lane 52%, control 54% | lane 50.0% (54.9% routed), control 53.1% (57.9% routed) | level checks on the final databases of lane-r16 (0788a3f) and ctrl-r18 (e619ba3) |
| Die aspect | about 3:1 | 623.3 x 207.6 um, 3.00:1 | top-p1, 6dc8d81 |
| Channels | at most 12 um | 9.61 to 9.77 um with the partitions on the routing grid | top-r1 floorplan, 28f9e3e |
| SLVT cells | at most 35% per level | lane 5.21%, control 5.33% and top 2.51% routed | lane-r16 (0788a3f) and ctrl-r18 (e619ba3), level checks; top-r4 |
| Static IR drop | 3% per rail, 2.5% of it in the top's grid and 0.5% in a partition | control 0.30% (ctrl-r18, e619ba3), lane 0.29% (lane-r16, 0788a3f); top alone 1.94% (VDD) and 1.65% (VSS); summed at each partition, worst 2.35% (u_lane1 VDD), control 1.07% | ctrl-r4, 6e0e6d9; lane-r3, e31adeb; top-r4, 63eb3ec |
| Scan chains | at most 1,500 flops a chain | lane 8 chains of at most 1,348, control 8 of at most 926, top 4 of at most 1,104 | level checks of lane-r16 (0788a3f) and ctrl-r18 (e619ba3); final checks of top-r4 (63eb3ec) |
| Pin edges | every port on its planned edge, fabric ports under their lanes | every pin on its edge at every level, fab0 under `u_lane1` and fab1 under `u_lane2` | level checks of lane-r16 (0788a3f) and ctrl-r18 (e619ba3); final checks of top-r4 |
| Four-state reset | no control output unknown after each reset | passes at every level, on the RTL and on the final netlists | level checks of lane-r16 (0788a3f) and ctrl-r18 (e619ba3); final checks of top-r4 |
| Mutants | 26 of 30 and 14 of 20 | lane 26 and 19, control 30 and 17, top 27 and 20 | bench-r3, 47a5079 (runs/mutants.rst) |
| ECO changes on the routed lane | added and moved cells at most 1.5% of the base lane's | 0.098% (44 added, 14 removed, 1 resized, 0 moved), SIGNOFF PASS | eco-r16 on lane-r16, f877456 |
| Mutants, ECO revision | 26 of 30 and 14 of 20 | lane 26 and 18 | `signoff --only mutants` on the ECO tree, bench-r3, 47a5079 |
| Clock tree, top, balanced (flow's figure) | one arrival for every register of the engine | 64 taps at 693.7 to 712.1 ps at SS against a target of 699.6 ps, on placement parasitics | top-r5, ababdfd, on the partitions' tree views |
| Clock tree, top, balanced (trial, flow's figure) | one arrival for every register of the engine | 65 taps at 691.7 to 710.7 ps at SS against a target of 697.7 ps, 933 delay buffers, on placement parasitics | top-t4, 5124991, on the partitions' tree views of ctrl-r11 and lane-r10 |
| Clock tree, top, shared delay (trial, flow's figure) | one arrival for every register of the engine | 65 taps at 691.9 to 710.4 ps at SS against 697.7 ps with 471 delay buffers; top taps 460.3 to 497.1 ps at FF against the partitions' 471.5 to 484.8 ps; on placement parasitics | top-t5, clone of 404dad9 with fd93e47's balance, on the views of top-t4 |

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks at every
level, the self-tests of the project's own checks on small faulty inputs, the
reference model's tests, the lane's flow through global placement with the
project's own constraint and floorplan checks, and `signoff run --early` at
every level. `make signoff` rebuilds every level, the lane and control side
by side (8 and 6 threads), runs the whole sign-off and then
`scripts/level_checks.sh`, the project's own checks of each final
database (floorplan targets, scan shift and four-state reset on the final
netlist, and at the top flat timing and the IR sum across the levels).
Each stage's wall time is appended to `stage_times.txt` in its level's results
folder. `make model` runs the Murphi models (outside CI).

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and Debian's `rumur`
for `make model`.

## Documents

- `doc/spec.rst`: the specification, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, formats, registers and the outcome wherever
  requests meet.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `doc/integration.rst`: integration notes.
- `formal/murphi/README.rst`: the ordering models and their results.
- `runs/`: the table of runs and a record of each run that decided something.
