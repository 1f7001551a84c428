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
RTL (runs ctrl-r18, lane-r16 and eco-r17). `make signoff` on a clean checkout,
run twice on two machines (ce58b80 and 5e64844), rebuilt both partitions side
by side to the same sign-off figures, SIGNOFF PASS (lane-r17 and ctrl-r20,
lane-r18 and ctrl-r21, `runs/clean_build_pass.rst`). No clean checkout has
yet been taken through the top's and the ECO revision's sign-off: top-r13
stopped in detailed routing when its session ended; top-r14, taken on in
the same build folder in a later session, finished its route (1.7 h) and
repair (1.8 h) stages and was in its closure stage's detailed route, with
one marker left and some passes taking 30 minutes, when that session ended
(section 5 there). The partitions take about three hours, and the top's
stages, its sign-off and the ECO revision's more than the rest of a
session. The top is not signed off, in
either revision. Its latest layout is top-r12: top-r8's repair round taken
through the top's closure stage of commit 4ba0848, its route finished by
hand with the marker step that the stage now runs itself, and the final
stage (`runs/top_trunk_pass.rst`; the stage's stamp was not written, so
`make` from the committed files runs the closure stage again). Judged on timing, clocks and slew
(`runs/signoff_top_r12_timing.txt`), it passes what top-r11 missed in hold
(func at FF, and shift at every corner) and at `axil_phase`. It misses:

- setup at SS, -116.6 ps on 123 endpoints (-6.85 ns in all; top-r11:
  -113.0 ps on 218, -9.71 ns): five endpoints from `u_lane3/rsp0_ready`
  into port 0's response enables, and 117 from `core_reset_n`, port 1's
  request registers (down to -98.7 ps) and the lanes' write readies (-103.0
  to -50.8 ps), and the inputs `desc_data[182]` and `desc_data[103]` by
  1.0 and 0.3 ps; port 0's request registers, top-r11's worst, now pass;
- output setup at SS, -5.3 ps at `fab1_rd_rsp_ready` from `core_reset_n`;
- port skew at FF: `core_reset_n`'s register 47.33 ps before the port
  registers' mean, against 47.05 ps (top-r11 passed);
- slew on 23 pins at SS, 15 at TT and 14 at FF (top-r11: 76, 27 and 37).

The worst setup on top-r11 was the registered reset's trunk: its buffers ran
from x = 278 um down to y = 11 um, on to x = 450 um and back to x = 400 um,
where the switch's port registers are. The closure stage now moves three of
the trunk's loads onto a nearer net of the same tree (same polarity,
checked), takes out the buffer left with no load, moves two trunk buffers
onto the trunk's line, repairs slew and setup with the resizer and makes
the drivers of long nets larger. On its estimates this met setup; routed,
the shortened trunk's net, which now drives four loads, and the nets given
larger drivers came out longer than estimated, and the reset's paths to
port 1 and to the lanes' readies ended worse than on top-r11. In shift the
flow's timer drops a scan flop's D hold check while the case analysis holds
SE at 1, where sign-off keeps it; the stage's shift session lifts that case
analysis after the constraints and put 179 delay cells after 62 AXI4-Lite
input buffers, within the setup that func leaves them. Hold from
`axil_rst_n` into `axil_reset_n`'s and `axil_reset_core_n`'s D inputs is
a false path while scan_en holds their SE at 1
(`signoff/sgc_top_shift_scan.sdc`, read by sign-off's shift mode, the
hand-off of the shift-mode SDC, the flat timing and the stage's shift
session); `axil_rst_n` keeps its hold checks
at the AXI4-Lite outputs.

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
level of both revisions (`doc/integration.rst`, section 9); each mode's SDC
is written from the SDC files that the level's sign-off configuration lists
for that mode, which `make ci` checks (`scripts/check_handoff_sdc.py`).
With this hand-off, the base revision's views of the partitions were written
from lane-r18 and ctrl-r21 (both passing); the top's views and the ECO
revision's have not been written with it, since no top built by the current
files has reached its final stage. They were last written from top-r12 and
eco-r17 by the earlier hand-off, whose SDC of the top's shift mode lacks
the two hold false paths that sign-off reads in shift, and they are of a
top that is not signed off.

What ran in this pass (`runs/top_trunk_pass.rst`):

- Probes on top-r11 with its sign-off extraction sorted the setup misses
  into families and sized the trunk edits (reset paths -113.0 to -38.6 ps
  from the moved loads; -23.0 ps with the moves legalized and the repairs).
- The closure stage: the trunk edits, slew and setup repair, hold cells at
  FF in the first session; a setup repair at SS in the second; the new
  shift session; a marker step after a route that ends with markers
  (`flow/sgc_top/close/route_markers.tcl`).
- top-r12: the stage's sessions, then the route by hand (the first route
  session stopped at two markers after 26 passes, the marker step, a
  session stopped on a pin without access, and a session that routed with
  no marker after 23 passes); final and abstract by their rules' commands.
- Sign-off of top-r12: timing, clocks and slew
  (`runs/signoff_top_r12_timing.txt`); every check but DRC (`runs/signoff_top_r12_full.txt`: SIGNOFF PARTIAL, 25
  checks pass, slack, clocks and electrical open with every failing item
  under its row); the layout checks, DRC included, all pass
  (`runs/signoff_top_r12_layout.txt`); the ECO top
  built on it and judged on timing, clocks and slew with the same misses
  (`runs/signoff_top_eco_r12_timing.txt`); the top's level checks
  (floorplan, scan shift and four-state reset pass; flat timing MISSED, its
  figures in the table; the IR sum passed when run again on the
  all-but-DRC run, its first run having found no report).

Earlier passes: `runs/top_clock_pass.rst` (clk_axil's place in the tree,
the shift exception, top-r11), `runs/top_close_pass.rst` (top-r8 judged in
full, the first form of the closure stage, top-r9, top-r10, eco-r17),
`runs/top_balance_pass.rst` (the top's taps balanced on the routed layout,
the slew limit on the partitions' pins, top-r8),
`runs/last_miss_pass.rst` (lane-r16 and eco-r16 signed off, control's
ctrl-r19, top-r7) and the records listed in `runs/README.rst`.

Open items stand in `signoff/pending` with their figures.

![sgc_top routed, run top-r12 (not signed off)](runs/img/sgc_top_r12.png)

![sgc_ctrl routed, run ctrl-r18](runs/img/sgc_ctrl_r18.png)

![sgc_lane routed, run lane-r16](runs/img/sgc_lane_r16.png)

## Targets and measured results

Each figure names the run that made it and the commit it ran on. Timing is at
SS (0.63 V, 100 C) in mode `func` with 5% derates and 28 ps setup uncertainty.
The top's figures come from runs top-r7, top-r8, top-r11 and top-r12 on the
RTL of 49c8e0f, each row naming its run; top-r8 and top-r12 were judged by
every check of the command, in two runs each (the layout checks with DRC,
and all checks but DRC), and by the top's level checks; top-r11 by every
check of the command, and not by the level checks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Line rate, reads | at least 980 lines per 1,000 cycles | 991 | `signoff --only bench`, workload run, bench-r3, 47a5079 |
| Line rate, writes | at least 980 lines per 1,000 cycles | 997 | `signoff --only bench`, workload run, bench-r3, 47a5079 |
| Ordering decision | at most 6 cycles after the request | 5 cycles at most, over 50 grants without contention, with requests held by copies beside them | bench ordering run, bench-r3, 47a5079 |
| Lane setup slack, placed | no worse than -47 ps at placement | 0 ps | lane-p3, 5584fa1 |
| Control setup slack, placed | no worse than -47 ps at placement | -3.5 ps, TNS -3.5 ps | ctrl-p5, 5584fa1 |
| Top setup slack, placed | no worse than -47 ps at placement | 0 ps (`func`); -8.5 ps on `scan_en` paths with the flow's constraints | top-p1, 6dc8d81 |
| Setup and hold at sign-off | no negative slack, SS and FF, both modes | control: setup +4.4 ps (SS), hold +6.7 ps (FF, both modes), SIGNOFF PASS; lane: setup +4.3 ps (SS), hold +0.99 ps (FF, both modes), SIGNOFF PASS; ECO lane: setup +4.3 ps (SS), hold +0.99 ps (FF), SIGNOFF PASS; top: setup -116.6 ps (SS, 123 endpoints: `u_lane3/rsp0_ready` into port 0's response enables and `core_reset_n` into port 1's request registers and the lanes' write readies), output setup -5.3 ps (SS, `fab1_rd_rsp_ready`); hold passes in both modes at every corner (+0.24 ps worst); not signed off; ECO top the same (top-r11: setup -113.0 ps on 218 endpoints, hold -0.08 ps at FF in func and -63.7 ps at FF in shift) | ctrl-r18, e619ba3; lane-r16, 0788a3f; eco-r17, cd8af1f; top-r12, 4ba0848, and its ECO top (`runs/signoff_top_r12_timing.txt`, `runs/signoff_top_eco_r12_timing.txt`) |
| Lane setup slack, global route | (flow's figure, no target) | -10.3 ps, TNS -19.7 ps, 44 hold endpoints | lane-r3, e31adeb |
| Clock tree, control | skew at port registers at most 47 ps, clock slew at most 60 ps | port skew 38.3 ps at SS (mean 289.8 ps), clock slew 52.1 ps at TT, clocks check passes | ctrl-r18, e619ba3 |
| Power, control | (workload activity) | 37.5 mW at TT | ctrl-r18, e619ba3 |
| Power, lane | (workload activity) | 54.7 mW at TT | lane-r16, 0788a3f |
| Clock tree, lane | skew at port registers at most 47 ps, clock slew at most 60 ps | mean latency 280.2 ps at SS, port skew 33.6 ps at SS, clock slew 35.3 ps at TT, clocks check passes | lane-r16, 0788a3f |
| Clock tree, top | skew at port registers at most 47 ps, clock slew at most 60 ps | port skew misses at FF by 0.28 ps: `core_reset_n`'s register 47.33 ps before the mean (0.532 against 0.5793 ns), 1 of 2,560 port registers; every other clock item passes (top-r11 passed all); clk_axil's mean at 830.9 ps against clk_core's 813.7 ps at SS on the stage's estimates | top-r12, 4ba0848 (sign-off, clocks check) |
| Clock tree, top, balanced on the routed layout (flow's figure) | one arrival for every register of the engine | 63 taps at 671.5 to 873.1 ps at SS routed; after the balance 762.2 to 873.1 ps against a target of 770.5 ps (14 shared and 12 own delay buffers out, 94 in; changed nets estimated) | top-r8 repair round, 3fc5e0d |
| Clock tree, top, balanced (trial, flow's figure) | one arrival for every register of the engine | 65 taps at 668.9 to 688.2 ps at SS against a target of 674.8 ps, on placement parasitics | top-t3, d8b2ed8, on the partitions' tree views |
| Power, top | (workload activity) | 286.4 mW at TT, the partitions included (top-r11: 286.4 mW) | top-r12, 4ba0848 (sign-off, power check) |
| Flat timing | no negative slack across the hierarchy | func SS: setup -141.7 ps into `u_lane1` (from `core_reset_n` into its write buffer), -131.0, -96.0 and -27.2 ps into `u_lane3`, `u_lane2` and `u_lane0`, -77.3 ps out of `u_lane3` (827 endpoints, -55.7 ns in all); hold passes; the lanes' fabric-side inputs take 465.9 to 706.4 ps of their 450 ps budget; func FF: hold -25.4 ps (562 endpoints), -19.5 ps out of `u_lane0`; shift: SS passes, FF hold -35.1 ps (40 endpoints within the top) (top-r8: func SS setup -107.1 ps, fabric-side inputs 497.4 to 826.7 ps, func FF hold -90.3 ps, shift hold -99.7 and -89.3 ps) | top-r12, 4ba0848 (level checks) |
| Routing and DRC, top | no violation | detailed routing clean (after the marker step, `runs/top_trunk_pass.rst`), routing and LVS pass; DRC passes (0 markers judged, the deck on 265 of 1,323 windows) | top-r12, 4ba0848 (sign-off, layout checks, `runs/signoff_top_r12_layout.txt`); top-r11 and top-r8 the same |
| Coverage | 90% of lines and branches | 100% and 100% at every level | bench-r3, 47a5079; control again in ctrl-r18, the lane in lane-r16 |
| Lane cells | planned 22,000, ceiling 44,000 | 35,872 logic cells (buffers and ties aside) of 39,227 synthesized, 44,736 placed and routed | lane-r16, 0788a3f |
| Control cells | planned 21,000, ceiling 42,000 | 37,798 logic cells (buffers and ties aside) of 41,369 synthesized, 48,892 placed and routed | ctrl-r18, e619ba3 |
| Top cells | planned 11,000, ceiling 22,000 | 19,823 logic cells of 21,417 synthesized, 30,362 placed and routed | top-r7, f877456 |
| Starting utilization | lane 52%, control 54% | lane 50.0% (54.9% routed), control 53.1% (57.9% routed) | level checks on the final databases of lane-r16 (0788a3f) and ctrl-r18 (e619ba3) |
| Die aspect | about 3:1 | 623.3 x 207.6 um, 3.00:1 | top-p1, 6dc8d81 |
| Channels | at most 12 um | 9.61 to 9.77 um with the partitions on the routing grid | top-r1 floorplan, 28f9e3e |
| SLVT cells | at most 35% per level | lane 5.21%, control 5.33% and top 6.74% routed | lane-r16 (0788a3f), ctrl-r18 (e619ba3) and top-r12 (4ba0848), level checks |
| Static IR drop | 3% per rail, 2.5% of it in the top's grid and 0.5% in a partition | control 0.30% (ctrl-r18, e619ba3), lane 0.29% (lane-r16, 0788a3f); top alone 1.98% (VDD, 13.88 mV) and 1.68% (VSS, 11.78 mV); summed at each partition, worst 2.27% (u_lane1 VDD), control 1.12% | top-r12, 4ba0848 (`scripts/ir_sum.py` on the all-but-DRC sign-off run; top-r8 the same) |
| Scan chains | at most 1,500 flops a chain | lane 8 chains of at most 1,348, control 8 of at most 926, top 4 of at most 1,377; scan shift passes at every level | level checks of lane-r16 (0788a3f), ctrl-r18 (e619ba3) and top-r12 (4ba0848) |
| Pin edges | every port on its planned edge, fabric ports under their lanes | every pin on its edge at every level, fab0 under `u_lane1` and fab1 under `u_lane2` | level checks of lane-r16 (0788a3f) and ctrl-r18 (e619ba3); level checks of top-r12 (4ba0848) |
| Four-state reset | no control output unknown after each reset | passes at every level, on the RTL and on the final netlists | level checks of lane-r16 (0788a3f) and ctrl-r18 (e619ba3); level checks of top-r12 (4ba0848) |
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
reference model's tests, the check that the hand-off writes each mode's SDC
from the SDC files that the level's sign-off configuration lists for that
mode (`scripts/check_handoff_sdc.py`), the lane's flow through global placement with the
project's own constraint and floorplan checks, and `signoff run --early` at
every level. `make signoff` rebuilds every level, the lane and control side
by side (8 and 6 threads), runs the whole sign-off and then
`scripts/level_checks.sh`, the project's own checks of each final
database (floorplan targets, scan shift and four-state reset on the final
netlist, and at the top flat timing and the IR sum across the levels).
It judges the partitions, then builds and judges the top and the ECO
revision even when a level before was not signed off, and exits with 1
when any level is not signed off; while the top is open (Status), that is
its exit status. A layout that can't be built ends it at once. Every call
of the flow's Makefile runs its goals one after another (`-j1`), whatever
jobs `make` was given.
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
