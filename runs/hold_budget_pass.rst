.. =============================================================================
.. hold_budget_pass.rst : the hold split between levels, clock leaves on the
.. clock layers, the top's shared clock delay (lane-r11, ctrl-r13, ctrl-r14,
.. top-t5)
.. =============================================================================

====================================================
Hold split between levels, clock leaves, shared delay
====================================================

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

(detailed route, sign-off: below)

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

(below)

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

(below)
