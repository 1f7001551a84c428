========================================================
The top's closure stage: buffer trees and AXI4-Lite hold
========================================================

The partitions stand as signed off (lane-r16, eco-r16, ctrl-r19); nothing
in them was built again in this pass. Run top-r8's misses were read on its
final database, the top got a closure stage of its own
(``flow/sgc_top/close/route_close.tcl``) after its repair round, and that
stage ran on top-r8's repair round (runs top-r9 and top-r10).

1 What was read on top-r8
=========================

Unless a figure names sign-off, it is from probes with the slow corner
alone on top-r8's final database and sign-off's SS extraction
(``signoff run --only parasitics``), with the flow's constraints.

Setup. The flow reads -113.8 ps (sign-off -107.0 ps) on 222 endpoints: 62
in ``u_switch/u_port0/u_req_reg`` (to -113.8 ps), 91 in
``u_switch/u_port1/u_req_reg`` (to -86.7 ps), 47 in
``u_switch/u_port1/u_wr_reg`` (to -62.4 ps; 34 of them from the input
``fab1_wr_ready``), four in ``u_switch/u_port0/u_rsp_reg`` (to
-104.5 ps), and single endpoints in the switch's first write stage, its
``held_valid`` registers and the lanes' write readies. 188 of the 222 are
launched by registers, most by ``core_reset_n``.

The clock is not the cause. Measured as the flow's balance measures them
(the mean of a tap's registers, midway between early and late), the taps
read 765.7 to 876.8 ps at SS; ``u_switch/u_port0/u_req_reg``'s two gates
read 773.8 and 781.5 ps and ``core_reset_n``'s leaf 773.2 ps, against a
mean of the port registers of 813.7 ps (sign-off, clocks check). The
worst path's 92 ps between the launch at 819.0 ps and the capture at
727.4 ps is the 5% derate on the clock paths below their common point,
``clkbuf_0_clk``.

The data path is. From ``core_reset_n`` (x = 278 um, y = 44 um) to the
switch's port 0 (x = 389 um) the reset runs through eleven buffers that the
repair rounds strung out to x = 450 um and back, 460 ps of the path's
918 ps. The repair round's setup repair ran 340 passes between -97.6 and
-109.4 ps on the switch's clock-gate enables without changing that string.

Hold. From the input ``axil_rst_n`` into ``axil_reset_core_n``: -125.6 ps
at SS and -90.3 ps at FF in sign-off; the input's budget counts from the
divider's clock gate (547.7 ps) and the register's clock arrives at
820.7 ps. The AXI4-Lite readies and valids: -2.4 ps at SS and -15.7 ps
at FF in func, to -37.4 ps at FF in shift, where ``axil_rst_n`` is on
clk_core. These paths have 169 ps of setup at SS.

Layout checks of top-r8 (``signoff run --only size,equiv,structure,
crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs``):
size, placement, structure, crossings, equivalence, grid, macros, power
(286.3 mW), routing, IR, LVS and DRC pass; frozen and antenna have nothing
to judge (``runs/signoff_top_r8_layout.txt``). The run shared the machine
with other jobs; its DRC took 73 minutes on six processes.

2 The closure stage
===================

``flow/sgc_top/close/route_close.tcl`` runs twice on the repair round's
route (``5_4_route_slow+fast.odb``) and its extraction; the partitions keep
their own closure script, and their stamps stand.

The first session loads both corners. It takes out every buffer of the
trees that carry a string of three or more buffers on the 400 worst setup
paths (nets that clock anything and the ports' own buffers are left), has
the resizer build those trees again (``repair_design``, then
``repair_timing`` for setup with 10 ps of margin), repairs hold with the
resizer, and repairs slew with a margin of 20% and buffers beside the pins
that stay over 85% of the limit. In a trial of its first steps with the
slow corner alone, the estimates went from -107.0 ps (TNS -8.75 ns) to
-27.0 ps (TNS -0.05 ns). The stage's run took 7 trees and 90 buffers
out; on its estimates setup went to -25.3 ps after the setup repair and
-24.3 ps (TNS -70.1 ps) at the end, hold to -5.3 ps, slew to 5 pins.

The second session loads the slow corner alone, so that the constraints
time hold from ``axil_rst_n``, and puts delay cells (HB4xp67) ahead of the
endpoints of hold paths from ``axil_rst_n`` (target 40 ps at SS) and ahead
of the port buffers of the AXI4-Lite outputs (target 75 ps), while the
path keeps 60 ps of setup before each cell. The targets cover the fast
corner and shift mode from sign-off's readings of top-r8 (section 1),
with a delay cell about 0.65 times as fast at FF as at SS; they are not
proven by this session, which sees neither.

Two trials of the stage failed and taught its present form. With both
corners loaded, the divided clock's latency is wrong at both corners: the
first trial read -334.0 ps into ``axil_reset_core_n`` and -144.1 ps at
``axil_arready``, with 28 to 33 ps of setup at SS, where sign-off reads
-125.6 ps, -2.4 ps and 169 ps; its delay-cell step stopped on that
setup. The second trial's first session ended with a Tcl error after its
global route, since the script had been edited while the session read it;
nothing of it was kept. A buffer ahead of ``core_reset_n``'s clock pin,
for the port skew at FF (0.7 ps over), cost its setup paths 20.5 ps in the
first trial, and was left out.

3 Run top-r9: the route did not converge
========================================

The stage as first committed (ec3f763) global-routed each session's
changed nets with five congestion iterations. Its first session took the
same 7 trees and 90 buffers out and ended at -24.3 ps of setup (TNS
-70.1 ps), -5.3 ps of hold and 5 slew pins on its estimates, with 1,008
cells new, resized or moved and the wires of 907 nets destroyed. Its
second session read the slow corner as sign-off does (hold -125.6 ps into
``axil_reset_core_n``, +1.2 to +12.5 ps at the AXI4-Lite outputs) and put
in 9 delay cells:

=============================  ===========  ===========  ======  ===========
endpoint                       hold before  hold after   cells   setup after
=============================  ===========  ===========  ======  ===========
``axil_reset_core_n`` D        -125.6 ps    +31.8 ps     2       -21.7 ps
``axil_reset_n`` D             +22.9 ps     +113.3 ps    1       --
``axil_arready``               +2.2 ps      +79.5 ps     1       --
``axil_awready``               +1.2 ps      +77.7 ps     1       --
``axil_bvalid``                +6.3 ps      +77.8 ps     1       --
``axil_rvalid``                +7.0 ps      +79.4 ps     1       --
``axil_wready``                +12.5 ps     +103.6 ps    1       --
``axil_phase``                 +61.0 ps     +138.5 ps    1       --
=============================  ===========  ===========  ======  ===========

(slow corner, flow's constraints, the session's estimates for new nets)

An HB4xp67 gave 77 to 91 ps at SS, where the step had counted on about
30, so the second cell into ``axil_reset_core_n`` took its setup from
about +60 ps to -21.7 ps. That path has no room at every corner: its
setup and hold slacks at SS add up to about 10 ps (the input's 750 ps
budget on clk_axil against a clk_core capture 941 ps later, less the
uncertainties and the 5% derates on about 700 ps of clock on each side,
with no common path to credit), and the fast corner needs about 0.72
times the slow corner's delay for hold where a delay cell gives 0.50 to
0.66 times (HB4xp67 RVT 0.50, LVT 0.57, SLVT 0.61 at small load; BUFx12
SLVT 0.66). So no delay meets hold at FF and setup at SS together; the
item stays open (``signoff/pending``).

The detailed route (flow/scripts/route_eco.tcl, 12 threads) did not
converge: 49,903 markers after pass 0, then 15,219, 12,470, 9,970 and
8,959 after passes 1 to 4, 17 minutes a pass. The markers of pass 4 lie
in the switch's region (x 300 to 450 um, y 20 to 60 um): 8,959 in all,
7,949 of them at y 40 to 60 um. The repair round's route of top-r8, with
guides from thirty congestion iterations, had 4,414 after pass 1 and
ended clean after 65 minutes. The route was stopped after 90 minutes.

4 Run top-r10: slower than the repair round's route, stopped for time
=====================================================================

The stage again (cd8af1f), with thirty congestion iterations in each
session's global route, the only change. Both sessions made the same
changes as in top-r9 (7 trees, 90 buffers out; -24.3 ps of setup on the
estimates; the same 9 delay cells). The global routes took 20 and 17
minutes and left an overflow of 2,506 and 2,455. The detailed route had
57,186 markers after pass 0 (21 minutes) and 9,527 after pass 1
(15 minutes), where top-r9 had 49,903 and 15,219 and the repair round's
route of top-r8 29,610 and 4,414; pass 2 stood at 8,758 at 70%. It was
stopped 54 minutes in, since the passes left would not end with the time
that a sign-off needs before this pass ended.

So the closure's changes do not yet route. The markers lie in the
switch's region, where the rebuilt trees end. Its cells do not crowd it:
between x 300 and 460 um and y 20 and 60 um the closure's database holds
15,364 cells of 2,232.5 um2 in 6,400 um2, against 14,892 cells of
2,163.7 um2 on the repair round's route. That the new nets' wires crowd
it, where the repair round's changes (more nets, 2,898, but of other
kinds) did not, is the likely cause and was not proven. Neither run made a final database;
the top's final stage stays on its repair stage, and top-r8 stays the top's
latest judged layout. Next: the new trees' buffers are placed by the
legalizer among locked cells; routing the region's nets again with the
changed ones, or a lower placement density there, are the next trials,
judged at global route by the overflow in that region.

5 Other runs of this pass
=========================

- The ECO lane was built again by make (eco-r17): the ECO source tree's
  stamp had changed, since its inputs take in the constraints folder, where
  the top's constraints had changed. Its synthesis, ECO stage (35 minutes)
  and final stage ran on lane-r16; sign-off passes
  (``runs/signoff_eco_r17.txt``) and its recorded figures equal eco-r16's.
  The ECO top was built on it and top-r8 (``make eco-final-sgc_top
  abstract-eco-sgc_top``).
- top-r8 with every check of the command but DRC
  (``runs/signoff_top_r8_full.txt``, ``--record``): SIGNOFF PARTIAL, 25
  checks pass (the function checks, bench, coverage, mutants, gate-level
  simulation, LVS, IR, power and the rest), and slack, clocks and
  electrical are open, every failing item under its row; DRC passed in
  the layout run of section 1. The ECO top on top-r8 and eco-r17, judged
  the same way (``runs/signoff_top_eco_r8.txt``): 26 checks pass, and it
  fails the base top's items; with the ECO top's rows written again for
  them, a second run of the timing, clock and electrical checks reads
  every failing item open under its row. DRC did not run on the ECO top;
  its GDS is the base top's with the ECO lane's, whose DRC runs passed.
- The top's level checks on top-r8 (``scripts/level_checks.sh sgc_top``,
  with the IR of the layout run of section 1): floorplan, scan shift (44
  chains, longest 1,377 flops, 1,696 s of shift), four-state reset (150
  checks) and the IR sum (worst 15.92 mV, 2.27%, on VDD at ``u_lane1``, 13.88 mV of it in the top's grid) pass; flat
  timing misses in all four runs (``signoff/pending``, row flat_timing).
  At FF it reads hold misses out of the lanes and control into the top's
  logic (-26.3 ps from ``u_lane0``'s outputs, 116 endpoints) that the
  top's sign-off on the partitions' views reads as passing.
- The ECO top's level checks (top-r8's netlist with eco-r17's lane):
  floorplan, scan shift (44 chains, 1,217 s of shift) and the four-state
  reset and the IR sum pass; flat timing misses as on the base top (func
  SS setup -107.0 ps and hold -125.6 ps, func FF hold -90.3 ps on 557
  endpoints, shift hold -99.7 ps at SS and -89.5 ps at FF). With the top's
  and the ECO top's scan shift passing, the scan-shift row left
  ``signoff/pending``.
