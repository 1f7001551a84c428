=====================================================================
The registered reset's trunk, slew by sizing, and hold in shift mode
=====================================================================

The partitions stand as signed off (lane-r16, eco-r17, ctrl-r19); nothing
in them was built again in this pass. The top's closure stage was given new
work in its first session and a fourth session, and ran again on top-r8's
repair round as run top-r12.

1 Probes on top-r11
===================

Each probe read top-r11's final database with sign-off's extraction of it
(``parasitics/SS.spef`` of the run behind ``runs/signoff_top_r11_full.txt``)
and the flow's functional constraints, the slow corner alone. The probe
read the same worst setup as sign-off (-113.0 ps; TNS -9.74 ns against
sign-off's -9.71 ns).

The 218 setup misses at SS (sign-off's list) fall in families by their
startpoints (the output ``axil_phase`` aside):

=====================================================  =========  ========
startpoint                                             endpoints  worst ps
=====================================================  =========  ========
``core_reset_n`` (the registered reset)                165        -113.0
``u_lane3/rsp0_ready`` into port 0's response enables  4          -104.5
``fab1_wr_ready`` (input)                              34         -79.5
``u_switch/u_port0/u_rsp_reg/out_data[*]``             2          -59.5
``u_switch/u_port*/owner_copy[*]``                     7          -44.8
others (``ord_req_valid``, ``desc_data``, a skid)      6          -13.1
=====================================================  =========  ========

The reset's tree: from the register at (278, 44) um the trunk runs through
``place13698`` (325, 43), ``wire18460`` down at (373, 11), ``rebuffer22326``
(398, 21), then east to ``rebuffer20809`` and ``place13697`` at x = 450 um
and back west through ``rebuffer23715`` and ``rebuffer23714`` to
``place13692`` (401, 44) and ``rebuffer24050`` (400, 42), whose loads are
the switch's port registers; ``u_switch/place13693`` (432, 41) hangs from
the same detour. 62 of the misses pass through ``place13692`` and 97
through ``place13693``.

====================================================================  =========
edit (slow corner, sign-off's extraction, changed nets estimated)     setup ps
====================================================================  =========
none                                                                  -113.0
the three loads moved onto ``rebuffer22326``'s net,                   -104.5
``rebuffer23714`` taken out (reset paths alone: -38.6)
and design repair (20% margin: 661 buffers) and setup repair          -46.5
the same with design repair at 5% (10 buffers, 8 resized)             -46.5
and ``wire18460``, ``rebuffer22326`` moved onto the trunk's           0.0
line, not legalized
the same, legalized at (349.97, 42.66) and (398.36, 45.36) um         -23.0
====================================================================  =========

What stayed at -46.5 ps and then -23.0 ps were the reset's paths to the
lanes' write readies, which leave the trunk after ``rebuffer22326``.

The slew that the design repair left came from small drivers on long nets:
a BUFx3 of the low threshold voltage driving 64 um to a lane's pin (707 ps
at the pin), a scan flop's output driving 30 um (597 ps), a BUFx6f driving
37 loads 60 um away (427 ps), and ``u_lane3/rdq_ready`` 103 um from a
BUFx24 (552 ps). The stage now makes such drivers larger, or puts a buffer
halfway along the net.

In shift, the flow's timer found no path from the AXI4-Lite inputs at all,
where sign-off read -63.7 ps of hold at FF on top-r11. The flow's timer
drops the hold check of a scan flop's D input while the case analysis holds
SE at 1; sign-off's keeps it. With the case analysis on ``scan_en`` lifted
after the constraints, the probe read -80.8 ps at FF from ``axil_wdata[31]``
into ``u_regs/w_data[31]``, a little more pessimistic than sign-off.

2 The closure stage
===================

``flow/sgc_top/close/route_close.tcl`` now runs four sessions on the repair
round's route and extraction (the Makefile's ``close`` rule):

- main (both corners): the three loads of the reset's tree moved onto
  ``rebuffer22326``'s net, each pin first checked to lie on the tree at the
  same polarity; the buffer left with no load taken out; the two trunk
  buffers moved and legalized; design repair at a 5% margin; setup repair
  that keeps every buffer (in a trial without that setting it took out the
  hold cells on the paths from ``ord_req_valid`` and left -12.0 ps of hold
  at FF); larger drivers, or a buffer, on nets over 300 ps of slew; delay
  cells ahead of hold endpoints between clk_core registers under 3 ps at FF;
  then twice legalized, estimated again and repaired;
- axil (slow corner alone): clk_axil's eight buffers, the AXI4-Lite delay
  cells as before, then setup repaired at SS once more, since the first
  session's two corners misjudge the divided clock (and read
  ``u_lane3/rsp0_data[204]`` at better than -21.6 ps where this session
  reads -51.3 ps);
- fast (fast corner alone): as before;
- shift (fast corner alone, shift constraints and shift mode's exception):
  delay cells after the input buffers of the AXI4-Lite inputs under 15 ps
  of hold at FF in shift, within the setup at SS in func that the second
  session lists for each input; then the global route of every changed net.

A route that ends with markers now goes through
``flow/sgc_top/close/route_markers.tcl``: the wires of the nets that the
markers name and of every net on a cell within 2 um of them are destroyed,
and a new session routes them (up to twice).

3 Run top-r12
=============

The closure stage of commit 4ba0848 on top-r8's repair round (``make
close-sgc_top``, its four sessions as committed), then the route by hand:

- main: the three loads moved and ``rebuffer23714`` taken out; ``wire18460``
  and ``rebuffer22326`` legalized at (349.97, 42.66) and (398.36, 45.36) um;
  on the stage's estimates with both corners, setup from -104.5 ps to
  -82.4 ps (design repair: 51 slew pins left of 91) and -21.6 ps (setup
  repair; what is left is a path from clk_core to clk_axil that the two
  corners misjudge); the slew step made 35 drivers larger in two rounds (5
  pins left: ``scan_out[43]``, ``scan_out[42]`` and three clock buffers'
  inputs, which it does not touch); 8 delay cells for hold at FF; 92 cells
  new, resized or moved, 185 nets changed;
- axil: the eight clock buffers; hold into ``axil_reset_core_n`` +20.5 ps
  with 30.5 ps of setup at SS; one HB4xp67 at ``axil_reset_n`` and at each
  of five AXI4-Lite outputs; the second setup repair took the session's
  setup at SS from -51.3 ps (``u_lane3/rsp0_data[204]``) to +2.6 ps; 15
  cells, 23 nets;
- fast: 21 HB1xp67 at 13 registers from clk_core to clk_axil, four outputs
  left at 13.7 to 14.4 ps for want of setup; 21 cells, 34 nets;
- shift: 62 AXI4-Lite inputs under 15 ps of hold at FF in shift (-80.5 to
  -42.7 ps), 179 HB4xp67 after their input buffers, two or three each, to
  +18.9 to +51.2 ps; ``axil_rst_n`` (-36.5 ps) left, with 36.1 ps of setup
  into ``axil_reset_core_n``; then the global route of the changed nets
  (15,152 um, 6 overflows left after thirty extra iterations).

The detailed route, with 12 threads:

- the stage's first route session ran 26 passes (5,962 markers after the
  first, 10 after the 16th, 2 from the 20th to the 26th) and was stopped by
  hand after the 26th;
- ``flow/sgc_top/close/route_markers.tcl`` on the router's snapshot of the
  26th pass and its marker report destroyed the wires of 332 nets;
- the next route session stopped at once on DRT-1231 at
  ``u_west_ports/u_ord_req_reg/skid_data[33]$_DFFE_PP_/SI``, which it listed;
- the third freed the wires of 178 nets around that pin and routed with no
  marker after 23 passes (5,395 after the first) in 66 minutes.

The Makefile's close rule now runs the marker step itself when a route ends
with markers; it had not when the first session was stopped. Since the
stage's stamp was not written, the final and abstract stages were run by
their rules' own commands (``flow/scripts/stage.py`` as ``make -n`` prints
them), and so were the ECO top's; ``make`` from the committed files runs the
closure stage again before them.

On the flow's extraction with both corners the route read setup -189.7 ps,
hold -2.1 ps and 23 slew pins at SS, the slew on nets that the slew step had
given larger drivers, which the route made longer than its estimates.

4 Sign-off of top-r12
=====================

Timing, clocks and slew (``runs/signoff_top_r12_timing.txt``, with the
pending rows of top-r11 as they stood):

- pass now: hold in func at FF (top-r11: -0.08 ps), hold in shift at SS, TT
  and FF (top-r11: -63.1, -64.2 and -63.7 ps on 62 to 66 endpoints), output
  setup at ``axil_phase``; the worst hold of every mode and corner is
  +0.24 ps;
- setup at SS: -116.6 ps on 123 endpoints (-6.85 ns in all; top-r11:
  -113.0 ps on 218, -9.71 ns). Five come from ``u_lane3/rsp0_ready`` into
  port 0's response enables (-116.6 ps; top-r11 -104.5 ps), and 117 from
  ``core_reset_n``: 90 of port 1's request registers (down to -98.7 ps;
  top-r11 -88.9 ps) and the lanes' write readies (``u_lane1/wr1_ready``
  -103.0 ps, ``u_lane3/wr1_ready`` -97.7 ps, ``u_lane2/wr0_ready`` -50.8 ps;
  top-r11 -26.4, -25.5 and -38.6 ps). Port 0's request registers, top-r11's
  worst at -113.0 ps, pass (+19.5 ps at ``out_data[25]``);
- output setup at SS: -5.3 ps at ``fab1_rd_rsp_ready`` from ``core_reset_n``;
- port skew at FF: ``core_reset_n``'s register 47.33 ps before the port
  registers' mean (0.532 against 0.5793 ns), against 47.05 ps;
- slew: 23, 15 and 14 pins at SS, TT and FF in both modes (top-r11: 76, 27
  and 37), worst ``wire21226/A`` at 534.2 ps.

Why the reset's paths to the lanes got worse: a probe with sign-off's
extraction of top-r11 and of top-r12 read the path from ``core_reset_n``
into ``u_lane1/wr1_ready`` stage by stage. ``rebuffer22326``, which now
drives the three moved loads besides its own two, took 70.1 ps where it
took 39.2 ps (40.1 fF against 25.7 fF), and ``rebuffer22325``, its load 53 um
east, 109.7 ps where it took 67.3 ps: 76 ps more, where the stage's
estimates of those nets had read less. Port 1's request registers hang from
``place13693``, one of the moved loads, on the same net.

Every other check but DRC (``runs/signoff_top_r12_full.txt``, with
top-r12's pending rows): SIGNOFF PARTIAL, 25 checks pass (bench, coverage,
mutants, gate-level simulation, equivalence, LVS, IR, power 286.4 mW, the
constraint checks with the widened shift exception, and the rest); slack,
clocks and electrical open with every failing item under its row.
The layout checks, DRC included (``runs/signoff_top_r12_layout.txt``, run
beside the timing run; its DRC ended 47 minutes after the run began, on six
processes), all pass: DRC (0 markers judged, the deck on 265 of 1,323
windows), LVS, routing, grid, macros, IR, power and the rest.

The ECO top, built on top-r12 and eco-r17 by the commands of ``make
eco-final-sgc_top abstract-eco-sgc_top`` and judged the same way
(``runs/signoff_top_eco_r12_timing.txt``), reads the same items within 0.1
ps (setup -116.56 ps on 123 endpoints).

5 Level checks of top-r12
=========================

``scripts/level_checks.sh sgc_top`` on top-r12 (``SGC_SIGNOFF_TOP`` at the
layout run's folder): floorplan (SLVT 6.74%, four scan chains of at most
1,377 flops), scan shift on the final netlist and the four-state reset pass;
flat timing MISSED; its IR sum stopped, since the layout run had not yet
written its report when it ran, and ``scripts/ir_sum.py`` run again on the
all-but-DRC run's folder passed (worst 2.27%, ``u_lane1`` VDD, as on
top-r8). Flat timing:

- func SS: setup -141.7 ps into ``u_lane1`` (``core_reset_n`` into its write
  buffer), -131.0, -96.0 and -27.2 ps into ``u_lane3``, ``u_lane2`` and
  ``u_lane0``, -77.3 ps out of ``u_lane3``; 827 endpoints, -55.7 ns. The
  lanes' fabric-side inputs take 562.8, 465.9, 577.4 and 706.4 ps of their
  450 ps budget (top-r8: 660.2, 497.4, 682.0 and 826.7 ps): the budget is
  not met, and the lanes' and the top's budgets were not changed;
- func FF: hold -25.4 ps on 562 endpoints (top-r8: -90.3 ps on 556),
  -19.5 ps from ``u_lane0``'s outputs; setup +80.1 ps;
- shift: SS met; FF hold -35.1 ps on 40 endpoints within the top (top-r8:
  -89.3 ps on 41).

The hand-off views of the top in both revisions were written again from
top-r12 (``scripts/handoff.sh base sgc_top`` and ``eco sgc_top``, both
passing).

6 What stays open, and the next steps
=====================================

- Setup at SS from ``core_reset_n`` into port 1's request registers and the
  lanes' write readies, and from ``u_lane3/rsp0_ready``. The moved loads
  should hang from a buffer of their own on ``wire18460``'s net, so that
  ``rebuffer22326`` keeps its top-r11 load; the stage's estimates of changed
  nets in the switch's region read short of the routed wires, which a
  trial must judge on the route, not on the estimates.
- Slew on 23 pins, on nets given larger drivers and routed again longer.
- Port skew at FF on ``core_reset_n``'s register, 0.28 ps over.
- Output setup at ``fab1_rd_rsp_ready``, -5.3 ps.
- Flat timing: the lanes' fabric-side input budget and the reset's paths
  into the lanes.
