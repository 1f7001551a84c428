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

Not signed off. The RTL of every unit, the testbench, the reference model, the
model-checked ordering rules, the constraints, synthesis and the floorplans are
in place, and the RTL is frozen at commit 8b40155 (`runs/full_pass.rst`).
Scan chains are stitched by location at every level, and the partitions'
clock trees carry the SRAM clock pins on register leaves.

Control is routed to GDS and judged by a whole `signoff run` in both modes
(runs ctrl-r2 and ctrl-r3, the same figures). Routing, DRC, LVS,
equivalence, grid, IR, power, structure, crossings, bench, gate-level runs,
coverage and mutants pass, and the project's own floorplan, scan shift and
reset checks pass on its final database. Its open items are setup
(-89.7 ps at SS) and hold (-7.3 ps at FF), slew on the hazard tracker's
registers, clock slew in two gated branches, and the comparison with the RTL,
whose register pairs appear to be thrown off by arrays that synthesis turned
into memories and renamed; a run that confirms this is still owed
(`runs/routing_pass.rst`).

The lane is routed to GDS and judged by a whole `signoff run` in both modes
(run lane-r3), after its placement was spread and its global routing reserve
set per layer. Routing, DRC, LVS, equivalence, the comparison with the RTL,
grid, IR, power, gate-level runs, coverage and mutants pass, and the
project's own floorplan, scan shift and reset checks pass on its final
database. Its failed items, now listed, are setup (-35.0 ps at SS) and hold
(-7.9 ps at FF), slew (106 pins, the worst in the write buffers) and clock
slew (23 pins).

The top is routed to GDS on the views of the routed partitions and judged by
a whole `signoff run` in both modes (run top-r3, `runs/top_pass.rst`). Bench,
gate-level runs, the comparison with the RTL, equivalence, coverage, mutants,
grid and power pass. Setup (-500.1 ps at SS, from the fabric ports into the
switch's clock gates), hold (-176.6 ps, into the register file), slew, clock
slew and port skew, static IR drop (4.14%), and 15 routing markers at
control's west edge, which also give its DRC and LVS failures, are open. The
markers come from a top M6 strap that ended 0.128 um from control's pins; the
top's grid now stops 1 um short of the partitions, and the top has not been
rebuilt on it. Flat timing across the hierarchy misses in both modes
(-437.0 ps setup into `u_lane3` at SS, -169.4 ps hold out of `u_ctrl`).
The project's own checks of the top's final database pass SLVT, aspect,
channels, chains and layers, and fail on two fabric pins that are not under
their lane. The scan shift passes through all 44 chains of the whole engine.
The four-state reset simulation fails: in the joint reset the AXI4-Lite
readies and valids are unknown for their first 3 to 5 cycles, before the
divided clock's first edge.

The cause of control's failed comparison with the RTL is confirmed: synthesis
joined and trimmed the words of arrays that it made memories of, and named
their flops after the new words. Control's synthesis now keeps arrays as
flops of their own words, and the check proves every output and register on
that netlist at the floorplan; the routed control predates the change. Open
items stand in `signoff/pending` with their figures.

![sgc_top routed, run top-r3](runs/img/sgc_top_final.png)

![sgc_ctrl routed](runs/img/sgc_ctrl_final.png)

![sgc_lane routed, run lane-r3](runs/img/sgc_lane_final.png)

## Targets and measured results

Each figure names the run that made it and the commit it ran on. Timing is at
SS (0.63 V, 100 C) in mode `func` with 5% derates and 28 ps setup uncertainty.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Line rate, reads | at least 980 lines per 1,000 cycles | 990 | `signoff --only bench`, workload run, 44b8e7a |
| Line rate, writes | at least 980 lines per 1,000 cycles | 997 | `signoff --only bench`, workload run, 44b8e7a |
| Ordering decision | at most 6 cycles after the request | 5 cycles at most, 32 grants | bench ordering run, 9902eb6 |
| Lane setup slack, placed | no worse than -47 ps at placement | 0 ps | lane-p3, 5584fa1 |
| Control setup slack, placed | no worse than -47 ps at placement | -3.5 ps, TNS -3.5 ps | ctrl-p5, 5584fa1 |
| Top setup slack, placed | no worse than -47 ps at placement | 0 ps (`func`); -8.5 ps on `scan_en` paths with the flow's constraints | top-p1, 6dc8d81 |
| Setup and hold at sign-off | no negative slack, SS and FF, both modes | control: setup -89.7 ps (SS), hold -7.3 ps (FF); lane: setup -35.0 ps (SS), hold -7.9 ps (FF); top: setup -500.1 ps (SS), hold -176.6 ps (SS), -149.8 ps (FF) | ctrl-r2, 8b40155; ctrl-r3, dbff579 (the same); lane-r3, e31adeb; top-r3, ec91565 |
| Lane setup slack, global route | (flow's figure, no target) | -10.3 ps, TNS -19.7 ps, 44 hold endpoints | lane-r3, e31adeb |
| Clock tree, control | skew at port registers at most 47 ps, clock slew at most 60 ps | mean latency 308 ps at SS, skew 86 ps, port skew 39 ps, clock slew 112 ps at TT on 11 pins | ctrl-r2, 8b40155; ctrl-r3, dbff579 |
| Power, control | (workload activity) | 36.6 mW at TT, 31.9 mW of it in the macros | ctrl-r2, 8b40155; ctrl-r3, dbff579 |
| Power, lane | (workload activity) | 53.7 mW at TT, 39.5 mW of it in the macros | lane-r3, e31adeb |
| Clock tree, lane | skew at port registers at most 47 ps, clock slew at most 60 ps | mean latency 316 ps at SS, skew 105 ps, port skew 35 ps, clock slew 157 ps at TT on 23 pins | lane-r3, e31adeb |
| Clock tree, top | skew at port registers at most 47 ps, clock slew at most 60 ps | mean latency 876 ps at SS, port skew 74.5 ps (320 of 2,602 port registers over), clock slew 409 ps at TT on 73 pins | top-r3, ec91565 |
| Power, top | (workload activity) | 272.5 mW at TT, the partitions included | top-r3, ec91565 |
| Flat timing | no negative slack across the hierarchy | func SS: setup -437.0 ps into `u_lane3`, hold -169.4 ps out of `u_ctrl`; func FF: setup -212.9 ps, hold -145.9 ps; shift: hold -132.4 ps (SS) | top-r3, ec91565 |
| Routing and DRC, top | no violation | 15 markers, 6 DRC errors and one LVS short at control's west edge | top-r3, ec91565 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | bench-r2, 072e4f7; control again in ctrl-r2 and ctrl-r3, the lane in lane-r3 |
| Lane cells | planned 22,000, ceiling 44,000 | 39,123 synthesized, 38,851 placed | first synthesis, lane-p3, 5584fa1 |
| Control cells | planned 21,000, ceiling 42,000 | 39,095 synthesized at 8 entries, 46,170 routed | ctrl-r2, 8b40155 |
| Top cells | planned 11,000, ceiling 22,000 | 17,983 synthesized, 21,452 placed | first synthesis, top-p1, 6dc8d81 |
| Starting utilization | lane 52%, control 54% | lane 50.0% (54.9% routed), control 51.7% (56.3% routed) | level checks on the final databases of lane-r3 (e31adeb) and ctrl-r3 (dbff579) |
| Die aspect | about 3:1 | 623.3 x 207.6 um, 3.00:1 | top-p1, 6dc8d81 |
| Channels | at most 12 um | 9.61 to 9.77 um with the partitions on the routing grid | top-r1 floorplan, 28f9e3e |
| SLVT cells | at most 35% per level | lane 1.12%, control 1.18% and top 3.61% routed | lane-r3, ctrl-r3, top-r3 |
| Static IR drop | 3% per rail, 0.5% of it in a partition | control 0.31%, lane 0.41%; top alone 4.14% (VSS) and 3.64% (VDD); summed at each partition, worst 4.48% (u_lane3 VSS), control 2.23% | ctrl-r2, 8b40155; ctrl-r3, dbff579; lane-r3, e31adeb; top-r3, ec91565 |
| Scan chains | at most 1,500 flops a chain | lane 8 of 1,121 to 1,360, control 8 of at most 1,046 | lane-r3 stitching, e31adeb; ctrl-r3 final check, dbff579 |
| Mutants | 26 of 30 and 14 of 20 | lane 26 and 19, control 30 and 18, top 28 and 20 | bench-r2, 072e4f7 (runs/mutants.rst) |

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's `lock`, `design`, `bench` and `mutants` checks at every level, the
self-tests of the project's own checks on small faulty inputs, the
reference model's tests, the lane's flow through global placement with the
project's own constraint and floorplan checks, and `signoff run --early` at
every level. `make signoff` rebuilds every level, runs the whole sign-off and
then `scripts/level_checks.sh`, the project's own checks of each final
database (floorplan targets, scan shift and four-state reset on the final
netlist, and at the top flat timing and the IR sum across the levels).
`make model` runs the Murphi models (outside CI).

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
