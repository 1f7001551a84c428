.. =============================================================================
.. hold_budget_pass.rst : the hold split between levels, clock leaves on the
.. clock layers, the top's shared clock delay (lane-r11, ctrl-r13 to ctrl-r15,
.. top-t5)
.. =============================================================================

=====================================================
Hold split between levels, clock leaves, shared delay
=====================================================

Both partitions were rebuilt from synthesis in the build folder that the
previous pass left (the lane on 8 threads at nice 2, control on 6). The top's
trial ran in a clone of 404dad9 with the clock balance script of this pass,
on the partitions' tree views of the previous pass.

1 What changed
==============

- Hold budget between levels (02844c7; the specification's partition port
  budgets). A partition output changes no earlier than 20 ps after the mean
  clock arrival (minimum output delay -20 ps) and a partition input may
  change from 20 ps after it (minimum input delay 20 ps), in place of 0 and
  0. The sum is the same, so the margin for the top's skew between the
  levels' mean arrivals is unchanged; 20 ps lies under the scan flop's
  clock-to-output at FF (SDFHx1, LVT: 26.8 ps at its smallest load and input
  slew, read from the kit's FF Liberty). The reset, ``scan_en`` and scan
  ports keep 0. The sign-off configurations' port entries follow (sdc
  passed on ctrl-r11's layout with the new constraints, 761 s).
- The lane's tree goes back to the tree builder's own leaf clustering, as
  in lane-r6.
- The top's clock balance places the delay that every tap below a tree net
  needs once ahead of that net, from the root down, and only the rest at
  each tap (fd93e47), and reports the taps' spread at FF (742944c).
- Clock leaves on the clock layers (817d803,
  ``flow/scripts/leaf_layers.tcl``, the end of the partitions' global-route
  stage). The global router keeps M4 to M6 only for clock nets that carry
  no register clock pin (it applies the clock range to a net only when none
  of its pins is a register clock), so every leaf took the signal layers.

2 Clock leaves at global route
==============================

Guide lengths of control's 645 leaf nets on ctrl-r13's tree database, one
thread, read from the guides after each variant (scripts in the scratch
folder, not committed):

==========================  ======  ======  ======  ======  ======  ======
Variant (um of guides)      M1      M2      M3      M4      M5      M6
==========================  ======  ======  ======  ======  ======  ======
flow's global route         4,200   12,444  10,927  2,122   408     202
``-use_cugr``               4,178   4,208   13,284  8,460   2,991   2,665
leaves again on M4 to M6    4,200   4,231   4,230   14,584  10,253  136
==========================  ======  ======  ======  ======  ======  ======

The flow's global route put 86% of the leaves' guides on M2 and M3. The
second router (``-use_cugr``), which applies the clock range to every clock
net, left 25,237 tracks of wire overflow on the whole design and is not used.
Routing the leaf nets alone again with the signal range narrowed to M4 to M6
(``grt::add_net_to_route``) kept every other net's guides (46,096 nets
before and after) and left M2 and M3 only the stacks down to the pins; that
second route saw 2.1% use of the upper layers, since it counts the leaves
alone. The detailed route of this variant is ctrl-r14's.

3 The lane, lane-r11 (flow of 02844c7)
======================================

Global route without overflow (41.4% use, M2 50.9%, M3 50.7%). After the
flow's repair: setup +2.4 ps, hold -10.8 ps, which the hold pass left
(43 delay cells on endpoints within the 10 ps margin): the only endpoint
under 0 was ``lane_rst_n`` from the reset input, whose minimum input delay
stays 0 and whose setup slack is under the delay cell's cost (read on the
global-route database in a session of its own). lane-r10 had read -9.4 ps
setup and -15.7 ps hold there.

Its detailed route converged slowly: 31,207 markers after pass 0, 8,775
after pass 1, 697 after pass 4, 230 after pass 9, 92 after pass 11, then 59,
42, 42, 44, 41, 41, 26 and 18 after pass 19. From pass 12 on a pass took about 25
min on one effective thread (cpu time close to wall time), the markers
mostly metal spacing on M3. It was stopped unfinished at landing, so the
lane has no routed layout of this pass, and its figures remain lane-r8's.
The leaf route of 817d803 did not apply to it.

4 Control
=========

ctrl-r13 (flow of 02844c7)
--------------------------

Global route without overflow (32.5% use). Before the hold pass: hold
-12.2 ps (``rst``), setup +16.9 ps; after it, with 68 delay cells, hold
+1.0 ps and setup +2.6 ps (ctrl-r12: -10.4 ps and +3.1 ps). Its detailed
route had 33,313 markers after pass 0 and 11,823 after pass 1, and was
stopped in pass 2 to run ctrl-r14, which is the same run with the leaves
routed again on the clock layers.

ctrl-r14 (flow of 817d803)
--------------------------

ctrl-r13 again from its tree database, with the leaves routed again on M4
to M6 at the end of the global-route stage. Its global route and hold pass
repeated ctrl-r13's figures (hold +1.0 ps, setup +2.6 ps, 68 delay cells).
The 650 leaf nets' guides moved from 12,697 um on M2 and 11,197 um on M3
(2,129 on M4, 380 on M5) to 14,574 um on M4 and 10,253 um on M5, with 4,221
um left on each of M2 and M3 for the pin stacks. The detailed route read
33,597 markers after pass 0, 11,931 after pass 1 and 10,745 after pass 2,
about 30 min a pass as in ctrl-r12, whose tree had the same non-default
rule; it was stopped in pass 3, since it could not end before this pass
landed, and control was started again without the rule (ctrl-r15).

ctrl-r15 (flow of d8feb4a)
--------------------------

The tree builder's own clustering without its non-default rule, as in
ctrl-r10, with the hold split and the leaves on M4 to M6. Rebuilt from
synthesis; route stage 50.7 min, finish 4.1 min, views 1.9 min.

At global route (no overflow, 32.0% use) the hold pass added 86 delay cells
and ended at +5.9 ps hold and +2.6 ps setup; the 650 leaf nets' guides then
moved from 12,563 um on M2 and 11,126 um on M3 to 14,580 um on M4 and
10,250 um on M5. The detailed route ended clean after 10 passes (29,285,
9,731, 8,293, 1,095, 233, 51, 21, 17, 17 and 0 markers), in about half the
time of the routes with the non-default rule.

Sign-off (``signoff run -j 6 --record signoff/sgc_ctrl.toml``, 17 min):
SIGNOFF FAIL, 25 checks passed. The one failure was the pending row
``sgc_ctrl:clocks``, under which nothing failed any more; the row is
removed.

==========================================  ============  ==============
Figure                                      ctrl-r11      ctrl-r15
==========================================  ============  ==============
clock slew at TT (limit 60 ps)              221.1 ps      36.1 ps
port skew at SS (limit 47.05 ps)            19.7 ps       18.3 ps
mean clock arrival at SS                    288.6 ps      293.0 ps
setup at SS                                 -35.6 ps      -47.4 ps
setup endpoints failing, total              37, -0.40 ns  84, -1.04 ns
hold, func, worst corner                    -13.2 ps FF   met
hold, shift, FF                             met           -1.8 ps
slew pins over 320 ps at SS, worst          10, 330.9 ps  30, 419.0 ps
power at TT                                 36.3 mW       37.2 mW
static IR drop                              0.34%         0.29%
placed instances                            --            46,598
==========================================  ============  ==============

- Clocks pass: with the leaves on M4 and M5, clock slew fell to 36.1 ps,
  from 221.1 ps in ctrl-r11 (leaves of at most 20 sinks within 35 um) and
  112.1 ps in ctrl-r10 (the builder's own clustering, as here); none of the
  three had the non-default rule.
- Functional hold passes at every corner: the control-link inputs, which
  missed by 13.2 ps in ctrl-r11, meet the 20 ps split. Shift hold misses by
  1.8 ps at FF on 6 endpoints from ``lane_end_valid``; the shift
  constraints keep a minimum input delay of 0 on the data ports.
- Setup is worse (-47.4 ps at SS from
  ``u_hazard/front_src_last_q[30]`` into ``u_hazard/held_hit_q[0]``, the
  hazard tracker's compare that the requirements name as control's critical
  path), and 30 pins exceed the slew limit (worst 419.0 ps at
  ``u_hazard/_35421_/A1``). Both sit in the hazard tracker; their paths were
  not read further in this pass.
- Level checks (``scripts/level_checks.sh sgc_ctrl``): pass; utilization
  51.1% at the start and 56.3% final, SLVT 4.55% of 46,598 cells, 8 scan
  chains of at most 898 flops, scan shift through every chain and the
  four-state reset simulation on the final netlist.

5 The top's trial top-t5
========================

A clone of 404dad9 with this pass's ``flow/sgc_top/clock_balance.tcl``, on
top-t4's placement and the partitions' tree views of the previous pass
(ctrl-r11, lane-r10), one thread.

==============================================  ==============  ==============
Figure                                          top-t4          top-t5
==============================================  ==============  ==============
delay buffers (shared, own)                     933 (0, 933)    471 (248, 223)
tap spread at SS, target 697.7 ps               691.7 to 710.7  691.9 to 710.4
top taps at FF                                  --              460.3 to 497.1
partitions at FF (pin plus own mean)            --              471.5 to 484.8
hold endpoints after the tree                   2,642           2,179
hold buffers of the repair after the tree       2,301           1,831
global route overflow                           0               0 (23.0% use)
setup after the repair at global route          -155.9 ps       -134.3 ps
setup endpoints failing there                   --              8, -183 ps
hold after the repair at global route           -61.6 ps        -47.7 ps
==============================================  ==============  ==============

top-t5's worst setup endpoint at global route is ``axil_reset_core_n``,
read in the two-corner session in which ``clk_axil`` mixes the corners;
its remaining 7 failing endpoints sum to -49 ps. The repair at global route
could not add hold buffers under its setup margin of 0. The worst hold,
read in a session of the fast corner alone on the global-route parasitics,
runs from ``u_lane0/wr1_data[243]`` into
``u_switch/u_wr1_stage0/skid_data[288]``: the launch reaches the lane's
clock pin at 388.9 ps, the capture reaches the clock gate of
``u_wr1_stage0`` at 526.4 ps through 12 shared and 1 own delay buffers (12
to 17 ps each), and the gate's own subtree then takes 174 ps, of which
97.5 ps from the output of its second-level buffer to the output of the
leaf buffer. The leaf net itself is small (15 register pins within about 10
um, 11.2 to 12.8 fF), so the delay lies in the inner net of the gated
subtree, which the global router already keeps on M4 and up; how far the
registers behind that gate spread was not read. Routing the top's leaves
again on M4 to M7 (a second global route of the same database with
``leaf_layers.tcl``: 478 leaf nets, their guides moved from 9,256 um on M2
and 4,804 um on M3 to 9,573 um on M4 and 4,086 um on M5) left this path at
-48.1 ps, as expected of a cause that is not a leaf. The trial's detailed
route was not run.

6 Not done
==========

- The lane has no routed layout with the hold split or the leaf route, so
  the ECO stage and its sign-off, the top's rebuild on routed views, its
  route and sign-off, flat timing, the hand-off views and the release did
  not run.
- Control's setup (-47.4 ps) and slew pins (30) in the hazard tracker were
  not read further.
- The reset input's minimum input delay stays 0 at both partitions, and
  the shift constraints keep 0 on the data ports: the lane's only hold miss
  at global route and control's shift hold miss sit there.
- The top's trials ran on the previous pass's tree views, not on views of
  routed partitions; no top was routed in detail.
