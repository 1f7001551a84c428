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
RTL (runs ctrl-r18, lane-r16 and eco-r17). The top is not signed off, in
either revision. Its latest layout, top-r8, was judged by every check of
the command but the DRC in one run and by the layout checks, DRC
included, in another (`runs/signoff_top_r8_full.txt`,
`runs/signoff_top_r8_layout.txt`): everything passes except setup
(-107.0 ps at SS into the switch's port registers), hold on one input path
(`axil_rst_n` into `axil_reset_core_n`, -125.6 ps at SS, -90.3 ps at FF),
output hold at the AXI4-Lite readies and valids (to -37.4 ps at FF in
shift), slew on 76 pins at SS and port skew at FF (0.7 ps over). The ECO
top (top-r8 with eco-r17) reads the same misses. A closure stage for the
top (`flow/sgc_top/close/route_close.tcl`) builds the buffer trees on the
worst setup paths again (setup -24.3 ps on its estimates) and mends the
AXI4-Lite output holds, but the detailed route of its changes has not
converged in two runs (top-r9, top-r10), so the top's final stage still
follows its repair stage (`runs/top_close_pass.rst`). The input path from
`axil_rst_n` into `axil_reset_core_n` has about 10 ps between its setup
and hold at SS, and no delay cell meets hold at FF with setup at SS.

The RTL is frozen at commit 49c8e0f. Its mends since the freeze at 5079ccc
(`runs/mend_pass.rst`, section 1): a destination line's first beat waits
until the source lines that its two beats read are staged, so no write
starts in the drain window after `rst_n`; the ordering port takes a request
only while fewer than six accepted requests lack a grant, so no accepted
request waits out of sight of control's element check; and control holds
six requests, so requests held by copies no longer delay those that pass.
Each mend has a test in the bench that fails on the earlier RTL. Bench,
coverage and mutants pass at every level and in the ECO revision on the
final bench (bench-r3, `runs/mutants.rst`). The mends were laid out by new
runs from synthesis, so no ECO script or metal change of the earlier
layouts is left to run.

Two revisions are delivered (specification, section 1.2). The ECO revision,
which copies poisoned lines and completes with the poisoned-data status, is
held as patches in `eco/` that `make eco-tree` applies to a copy of the
sources; its testbench, sign-off configurations (`signoff/sgc_lane_eco.toml`,
`signoff/sgc_top_eco.toml`) and the ECO stage on the routed lane
(`flow/scripts/eco.tcl`) are in place, and CI runs its bench, coverage and
the lane's mutants. `make handoff` writes the hand-off views of every
level of both revisions (`doc/integration.rst`, section 9); it last ran on
lane-r16, eco-r17, ctrl-r19 and top-r8, so the top's views are of a top
that is not signed off.

What ran in this pass (`runs/top_close_pass.rst`):

- Read on top-r8: its setup misses are not the clock's. Its taps read
  765.7 to 876.8 ps at SS, the switch's port-register gates 773.8 to
  781.5 ps against the port registers' mean of 813.7 ps; the worst path
  loses 92 ps to the 5% derates on the clock below the root. The data
  path is: the reset from `core_reset_n` runs through eleven buffers that
  the repair rounds strung out to x = 450 um and back to the switch at
  x = 389 um (460 ps of 918 ps), and the repair round's setup repair did
  not touch them.
- The top's closure stage (`make close-sgc_top`): a session with both
  corners takes out every buffer of the trees that carry strings of three
  or more buffers on the 400 worst setup paths and has the resizer build
  them again, then repairs hold and slew; a session with the slow corner
  alone puts delay cells ahead of the AXI4-Lite hold endpoints, which a
  session with both corners reads wrong (-334 ps where sign-off reads
  -125.6 ps). On top-r8's repair round it ended at -24.3 ps of setup (TNS
  -70 ps) on its estimates and took the outputs' hold at SS from +1 to
  +12 ps to +78 to +104 ps. Its detailed route did not converge: with
  five congestion iterations in its global route (top-r9) 8,959 markers
  after five passes; with thirty (top-r10) 9,527 after two, against 4,414
  after one pass of the repair round's route. The markers lie in the
  switch's region. Both runs were stopped; neither made a final database.
- top-r8 judged in full: the layout checks (DRC, LVS, routing, grid,
  macros, IR, power and the rest) pass, and every other check of the
  command but the DRC ran in a second run; the failing items are those
  above, each under its row in `signoff/pending`. The top's level checks
  on top-r8: floorplan, scan shift (44 chains, longest 1,377 flops), the
  four-state reset and the IR sum (worst 2.27%, on VDD at `u_lane1`) pass;
  flat timing misses at SS and FF in both modes, and at FF it reads hold
  misses out of the lanes into the top's logic (-26.3 ps, 116 endpoints
  from `u_lane0`) that the top's sign-off on the partitions' views reads
  as passing.
- The ECO lane was built again by make (eco-r17; its stamp chain had
  changed with the constraints folder) and passes sign-off with eco-r16's
  figures; the ECO top was built on it and top-r8 and judged without DRC
  (`runs/signoff_top_eco_r8.txt`): the base top's misses, under rows of
  its own.
- The integration notes' open items no longer say that the top has no
  layout.

Earlier passes: `runs/top_balance_pass.rst` (the top's taps balanced on
the routed layout, the slew limit on the partitions' pins, top-r8),
`runs/last_miss_pass.rst` (lane-r16 and eco-r16 signed off, control's
ctrl-r19, top-r7) and the records listed in `runs/README.rst`.

Open items stand in `signoff/pending` with their figures.

![sgc_top routed, run top-r8 (not signed off)](runs/img/sgc_top_r8.png)

![sgc_ctrl routed, run ctrl-r18](runs/img/sgc_ctrl_r18.png)

![sgc_lane routed, run lane-r16](runs/img/sgc_lane_r16.png)

## Targets and measured results

Each figure names the run that made it and the commit it ran on. Timing is at
SS (0.63 V, 100 C) in mode `func` with 5% derates and 28 ps setup uncertainty.
The top's figures come from runs top-r7 and top-r8 on the RTL of 49c8e0f,
each row naming its run; top-r8 was judged by every check of the command,
in two runs (the layout checks with DRC, and all checks but DRC), and by
the top's level checks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Line rate, reads | at least 980 lines per 1,000 cycles | 991 | `signoff --only bench`, workload run, bench-r3, 47a5079 |
| Line rate, writes | at least 980 lines per 1,000 cycles | 997 | `signoff --only bench`, workload run, bench-r3, 47a5079 |
| Ordering decision | at most 6 cycles after the request | 5 cycles at most, over 50 grants without contention, with requests held by copies beside them | bench ordering run, bench-r3, 47a5079 |
| Lane setup slack, placed | no worse than -47 ps at placement | 0 ps | lane-p3, 5584fa1 |
| Control setup slack, placed | no worse than -47 ps at placement | -3.5 ps, TNS -3.5 ps | ctrl-p5, 5584fa1 |
| Top setup slack, placed | no worse than -47 ps at placement | 0 ps (`func`); -8.5 ps on `scan_en` paths with the flow's constraints | top-p1, 6dc8d81 |
| Setup and hold at sign-off | no negative slack, SS and FF, both modes | control: setup +4.4 ps (SS), hold +6.7 ps (FF, both modes), SIGNOFF PASS; lane: setup +4.3 ps (SS), hold +0.99 ps (FF, both modes), SIGNOFF PASS; ECO lane: setup +4.3 ps (SS), hold +0.99 ps (FF), SIGNOFF PASS; top: setup -107.0 ps (SS), hold -125.6 ps (SS) and -90.3 ps (FF) on one input path, output hold -37.4 ps (FF, shift), not signed off; ECO top the same | ctrl-r18, e619ba3; lane-r16, 0788a3f; eco-r17, cd8af1f; top-r8, 3fc5e0d, and its ECO top |
| Lane setup slack, global route | (flow's figure, no target) | -10.3 ps, TNS -19.7 ps, 44 hold endpoints | lane-r3, e31adeb |
| Clock tree, control | skew at port registers at most 47 ps, clock slew at most 60 ps | port skew 38.3 ps at SS (mean 289.8 ps), clock slew 52.1 ps at TT, clocks check passes | ctrl-r18, e619ba3 |
| Power, control | (workload activity) | 37.5 mW at TT | ctrl-r18, e619ba3 |
| Power, lane | (workload activity) | 54.7 mW at TT | lane-r16, 0788a3f |
| Clock tree, lane | skew at port registers at most 47 ps, clock slew at most 60 ps | mean latency 280.2 ps at SS, port skew 33.6 ps at SS, clock slew 35.3 ps at TT, clocks check passes | lane-r16, 0788a3f |
| Clock tree, top | skew at port registers at most 47 ps, clock slew at most 60 ps | port skew passes at SS and TT, 47.7 ps at FF (1 of 2,560 port registers over) | top-r8, 3fc5e0d (sign-off, clocks check) |
| Clock tree, top, balanced on the routed layout (flow's figure) | one arrival for every register of the engine | 63 taps at 671.5 to 873.1 ps at SS routed; after the balance 762.2 to 873.1 ps against a target of 770.5 ps (14 shared and 12 own delay buffers out, 94 in; changed nets estimated) | top-r8 repair round, 3fc5e0d |
| Clock tree, top, balanced (trial, flow's figure) | one arrival for every register of the engine | 65 taps at 668.9 to 688.2 ps at SS against a target of 674.8 ps, on placement parasitics | top-t3, d8b2ed8, on the partitions' tree views |
| Power, top | (workload activity) | 286.3 mW at TT, the partitions included | top-r8, 3fc5e0d (sign-off, power check) |
| Flat timing | no negative slack across the hierarchy | func SS: setup -107.1 ps into `u_lane3` (-19.5 to -59.5 ps into the other lanes), hold -125.6 ps on the `axil_rst_n` input path; the lanes' fabric-side inputs take 497.4 to 826.7 ps of their 450 ps budget; func FF: hold -90.3 ps (556 endpoints), -26.3 ps out of `u_lane0`; shift: hold -99.7 ps (SS) and -89.3 ps (FF), setup passes (top-r7: setup -568.6 ps at func SS) | top-r8, 3fc5e0d (level checks) |
| Routing and DRC, top | no violation | detailed routing clean, routing and LVS pass; DRC passes (0 markers judged, the deck on 265 of 1,323 windows) | top-r8, 3fc5e0d (sign-off, layout checks) |
| Coverage | 90% of lines and branches | 100% and 100% at every level | bench-r3, 47a5079; control again in ctrl-r18, the lane in lane-r16 |
| Lane cells | planned 22,000, ceiling 44,000 | 35,872 logic cells (buffers and ties aside) of 39,227 synthesized, 44,736 placed and routed | lane-r16, 0788a3f |
| Control cells | planned 21,000, ceiling 42,000 | 37,798 logic cells (buffers and ties aside) of 41,369 synthesized, 48,892 placed and routed | ctrl-r18, e619ba3 |
| Top cells | planned 11,000, ceiling 22,000 | 19,823 logic cells of 21,417 synthesized, 30,362 placed and routed | top-r7, f877456 |
| Starting utilization | lane 52%, control 54% | lane 50.0% (54.9% routed), control 53.1% (57.9% routed) | level checks on the final databases of lane-r16 (0788a3f) and ctrl-r18 (e619ba3) |
| Die aspect | about 3:1 | 623.3 x 207.6 um, 3.00:1 | top-p1, 6dc8d81 |
| Channels | at most 12 um | 9.61 to 9.77 um with the partitions on the routing grid | top-r1 floorplan, 28f9e3e |
| SLVT cells | at most 35% per level | lane 5.21%, control 5.33% and top 6.58% routed | lane-r16 (0788a3f), ctrl-r18 (e619ba3) and top-r8 (3fc5e0d), level checks |
| Static IR drop | 3% per rail, 2.5% of it in the top's grid and 0.5% in a partition | control 0.30% (ctrl-r18, e619ba3), lane 0.29% (lane-r16, 0788a3f); top alone 1.98% (VDD, 13.88 mV) and 1.68% (VSS, 11.78 mV); summed at each partition, worst 2.27% (u_lane1 VDD), control 1.12% | top-r8, 3fc5e0d (level checks, IR sum) |
| Scan chains | at most 1,500 flops a chain | lane 8 chains of at most 1,348, control 8 of at most 926, top 4 of at most 1,377; scan shift passes at every level | level checks of lane-r16 (0788a3f), ctrl-r18 (e619ba3) and top-r8 (3fc5e0d) |
| Pin edges | every port on its planned edge, fabric ports under their lanes | every pin on its edge at every level, fab0 under `u_lane1` and fab1 under `u_lane2` | level checks of lane-r16 (0788a3f) and ctrl-r18 (e619ba3); level checks of top-r8 (3fc5e0d) |
| Four-state reset | no control output unknown after each reset | passes at every level, on the RTL and on the final netlists | level checks of lane-r16 (0788a3f) and ctrl-r18 (e619ba3); level checks of top-r8 (3fc5e0d) |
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
