.. =============================================================================
.. last_miss_pass.rst : the lane's last output hold, the ECO again, the top
.. =============================================================================

===================================================
Lane closure, the ECO revision again, and the top
===================================================

The lane of the RTL freeze 49c8e0f (lane-r15) missed output hold at FF by
0.17 ps on three outputs that the closure stage's own extraction read at
+0.08 ps. The closure stage now takes outputs under a margin, and the lane
(lane-r16) and the ECO lane on it (eco-r16) were signed off. Control's
closure stage ran again with the new script and added nothing, so its
final database was written again from the same layout (ctrl-r19). The top
was rebuilt from synthesis on the views of lane-r16 and ctrl-r19 with its
global route and repair in one-corner sessions (top-r7).

1 The closure stage takes outputs under 2 ps
============================================

The stage (``flow/scripts/route_close.tcl``) chose hold endpoints under zero
in the extraction of the routed layout that the repair stage wrote. On
lane-r15 that extraction read the outputs ``ctl_src_entry[0]``,
``evt_drop[3]`` and ``ctl_src_entry[1]`` at +0.08 ps, and sign-off read them
at -0.17 ps, so the stage left them. It now also takes every output under
2 ps. A delay cell there goes ahead of the output's port buffer and splits
only the net into that buffer. Register pins keep the zero threshold: a
cell ahead of a register pin splits a net whose other loads lose their
extraction to an estimate, which in the 32-cell trial of the earlier pass
(every hold endpoint under 5 ps) read -12.0 ps of hold on those loads.

Run lane-r16 is lane-r14's routed layout with the stage of commit 0788a3f
(8 threads). The stage's log:

.. code-block:: text

   extracted, before the repair: setup -14.9 ps (TNS -27.4 ps), hold -2.9 ps, 1 slew misses
   20 hold endpoints to mend: u_rspbuf1/data_store[1][204]$_DFFE_PP_/SI, ctl_src_valid,
      evt_drop[2], ctl_src_entry[2], ctl_src_entry[0], evt_drop[3], ctl_src_entry[1], ...
   after the repair (new nets estimated): setup 4.1 ps (TNS 0.0 ps), hold 1.0 ps, 0 slew misses
   23 cells added, 46 nets to route again

The 23 cells are the two useful-skew buffers at ``u_rspbuf0/ready`` and
``u_rspbuf1/ready``, one hold cell on a scan input, 19 delay cells ahead of
output port buffers (BUFx2 RVT, each the first of its list that met 5 ps)
and one slew buffer, BUFx4f, on a scan connection of ``u_wrbuf0``. The
changed nets routed clean in two sessions of the incremental router; the
flow then read setup +3.9 ps and hold +1.0 ps, with no slew or capacitance
miss. The stage took 1,218 s.

Sign-off (``runs/signoff_lane_r16.txt``): setup +4.3 ps at SS, hold
+0.99 ps at FF, both modes. Its first run read the two output-hold rows
written for lane-r15 and failed on them alone, since nothing failed under
them any more; with the rows removed the second run gave SIGNOFF PASS with
28 checks. The level checks (floorplan and scan targets, scan shift
through 8 chains, four-state reset) pass on the final database.

2 The ECO revision on lane-r16
==============================

eco-r16 is the ECO stage (``make ECO_ALONE=1 eco-sgc_lane eco-final-sgc_lane``)
on lane-r16's final database. Its sign-off (``runs/signoff_eco_r16.txt``)
gives SIGNOFF PASS with 29 checks: setup +4.3 ps at SS, hold +0.99 ps at
FF, 44 cells added, 14 removed, 1 resized and none moved (0.098% of the
base lane's 44,736 placed cells), 136 nets routed again, and no change to
the frozen clock tree, pins, outline or placement.

The level checks of the ECO lane first failed on their floorplan check,
which looked for ``2_floorplan.odb`` beside the ECO's final database; the
ECO variant has none. ``scripts/level_checks.sh`` now takes
``SGC_START_ODB``, which ``make signoff-eco`` points at the base lane's
floorplan, and the floorplan checker given a missing floorplan database
fails. With it the ECO lane's level checks pass.

3 Control, ctrl-r19
===================

Control's closure stage ran again, since its script changed. It read setup
+5.3 ps and hold +6.8 ps in its extraction, found no hold endpoint to mend
and added no cell, so the stage copied the repair stage's layout, and the
final stage and the timing views were written again from it (ctrl-r19).
Its sign-off run (``runs/signoff_ctrl_r19.txt``, 4 threads) gives SIGNOFF
PASS with 28 checks and the same recorded figures as ctrl-r18 (setup
+4.4 ps at SS, hold +6.7 ps at FF), and the level checks pass.

4 The top, top-r7
=================

The top was built from synthesis on the views of lane-r16 and ctrl-r19
with the flow of f877456 (10 threads, nice 4). Its global route and the
repair there ran with the slow corner alone (``route_corners`` in the
Makefile). In top-r6's two-corner session the divided clock took the slow
latency at the fast corner, and the repair at global route read -170.1 ps
of hold on 2,057 endpoints. Sessions of one corner on top-r6's tree
database read -25.7 ps on 6 endpoints at FF and -43.1 ps of setup at SS.

The tree stage still repairs in a two-corner session: it found 1,969 hold
endpoints and put in 1,462 hold buffers. The balance after the tree set 62
taps to 676.5 ps at SS on placement estimates (partitions 538.5 to
676.5 ps).

=========================================  ==========  ==========  ==========
Step (SS unless named)                     Setup (ps)  Hold (ps)   Slew pins
=========================================  ==========  ==========  ==========
global route, after its repair (flow)      -119.1      -55.8       --
one-corner probes of that database         -70.6       -36.7 (FF)  --
detailed route, extracted                  -81.4       -80.1       90
slow round, on its estimates               -78.0       +10.1       12
slow round, routed and extracted           -124.8      -28.2       652
=========================================  ==========  ==========  ==========

Detailed routing ended clean in 57 minutes (peak 21.7 GB). The slow repair
round added 22 hold buffers and 783 slew buffers for 2,149 pins, destroyed
the wires of all 31,599 signal nets and routed them again: global route
took 15.6 minutes to clear its overflow, and detailed route ended clean
after about 55 minutes. On that route the slew misses rose from 12 on the
round's estimates to 652, on the switch's write-port select nets. The
fast round, which repairs hold at FF, had started its extraction when it
was stopped, since its route would not have ended in the session. The
final stage and GDS were then run by hand on the slow round's database
(``make -f $FLOW_HOME/Makefile ... do-finish do-gds``), so no stamp of the
repair or final stage was written, and the next ``make`` runs both again.

The worst setup path runs from ``core_reset_n`` through the switch's
write-port gating to the lanes' write readies. The register's branch of
the tree reaches it at 799.6 ps routed, against the 676.5 ps to which the
taps were balanced on placement estimates:

.. code-block:: text

   509.6 ^ sgc_share_913935/Y (BUFx12_ASAP7_75t_SL)
   617.6 ^ clkbuf_leaf_33_clk/Y (BUFx12_ASAP7_75t_SL)
   799.6 ^ core_reset_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)   (after 7 balance buffers)
  1321.0 v sgc_slew_57718023/Y (BUFx4_ASAP7_75t_SL)         (151.6 ps)
  1322.2 v u_lane0/wr0_ready (sgc_lane)
   -78.0   slack (VIOLATED)                                 (slow round, estimates)

Sign-off (``runs/signoff_top_r7.txt``) ran without DRC, power, IR drop and
the function checks. DRC then ran alone (``--only lock,drc``, 6 threads)
and passed in 3,018 s, on 265 of the die's 1,323 windows, with 375,274
markers in the 19 rules that the command does not judge. LVS,
routing, placement, structure, crossings, grid, macros, SDC, exceptions
and corners pass, and so does levels: lane-r16 and ctrl-r19 are SIGNOFF
PASS. The misses:

==================================  ==========================================================  ===========
Item                                Worst                                                       Endpoints
==================================  ==========================================================  ===========
setup/func/SS                       -124.8 ps, ``core_reset_n`` to ``u_lane1/wr1_ready``         109
output_setup/func/SS                -31.6 ps, ``core_reset_n`` to ``fab1_rd_rsp_ready``          2
hold/func/SS, hold/shift/SS         -28.2 ps, ``u_lane0/wr1_data[200]`` into ``u_wr1_stage0``    39
hold/func/TT, hold/shift/TT         -61.9 ps, ``u_lane0/wr1_strb[5]`` into ``u_wr1_stage0``      350, 356
hold/func/FF, hold/shift/FF         -90.4 ps, the same path                                      1,261, 1,359
slew, both modes                    693.6 ps at SS, ``u_switch/u_port0/_2373_/A2``               652 (SS)
port_skew/func/SS, TT, FF           71.1 ps at SS (limit 47.05 ps)                               55 (SS)
==================================  ==========================================================  ===========

The hold misses are the lanes' write outputs into the switch's gated first
write stage, whose branch behind its clock gate is reached after the
lanes' launch, and at TT and FF they are what the stopped fast round
would have repaired.

The top's pending rows, keyed to top-r4's items, were judged by this run:
nothing failed under the rows for output hold, clock slew at TT,
unconstrained endpoints and the levels, which were removed, and hold at
TT and in shift, slew in shift and port skew at TT and FF failed under no
row and now have rows of their own. The three slew rows became one row
for slew in both modes, and the port-skew row one for every corner of
mode ``func``, since every item under them fails.

5 The ECO top
=============

The ECO top is top-r7's final DEF streamed with the ECO lane's GDS. Its
recipe (``make eco-final-sgc_top``) had not run before, and it failed
twice here. It gave ``ADDITIONAL_LEFS`` on the command line, which drops
the RVT and SLVT cell LEFs that the platform appends to that variable, so
the merge met 120 cells without a LEF; the top's configuration now takes
the lane's LEF from ``SGC_LANE_LEF``. Its log folder did not exist, so
the merge's ``tee`` failed; the recipe now makes it. The GDS was then
merged by hand with the recipe's commands, since the top's final stage
has no stamp in this run.

Its sign-off (the top's checks and the frozen check,
``signoff/sgc_top_eco.toml``, in ``runs/signoff_top_r7.txt``) reads the
base top's misses: setup -124.8 ps, hold -28.1 ps at SS and -90.4 ps at
FF, the same slew pins and port skew. LVS, the frozen check and the
levels pass. The ECO top's rows in ``signoff/pending`` name these items.

6 Flat timing
=============

``scripts/flat_timing.sh final`` ran on the final databases of top-r7,
lane-r16 and ctrl-r19 with the flow's parasitics. It now also measures
the lanes' fabric-side inputs against their 450 ps budget (commits
e9c039e and 70cead0; the first made the script's own fault tests end in
an error, since their small netlists have no such pins, and CI failed on
it).

.. code-block:: text

   edge                    setup WNS    setup TNS   ends   hold WNS     hold TNS   ends
   u_lane0 in                 -568.6     -28656.6    308      177.6          0.0      0
   u_lane0 out                 -31.7        -31.7      1      -76.1      -4969.6    163
   u_lane3 in                 -253.2     -25650.8    336      283.8          0.0      0
   whole design               -568.6     -89213.2   1206      -76.1      -7644.3    298

   lane       pins    arrival   mean clk     used  latest at
   u_lane0     542     1531.8      692.9    838.8  u_lane0/input527/A
   u_lane1     542     1494.6      693.5    801.1  u_lane1/input527/A
   u_lane2     542     1420.9      696.8    724.0  u_lane2/input520/A
   u_lane3     542     1467.3      702.1    765.2  u_lane3/input520/A

At FF it reads setup -115.7 ps and hold -108.2 ps, and in shift hold
-24.4 ps at SS and -100.3 ps at FF. Flat timing reads the paths into the
lanes far worse than the top's sign-off, which
reads -124.8 ps at worst. On the worst path, a read-response bit sent
from ``u_switch/u_port0/u_rsp_reg`` to all four lanes, the net from the
top's slew buffer to the hold cell behind ``u_lane0``'s pin reads
1,032.8 ps. What was read, without a proof of the cause: the net is
``rsp0_data[51]`` to the four lanes, driven by one BUFx4 slew buffer of
the repair round (216.3 ps of slew at its output on 126 fF), with 15.1 kOhm
of segments in the top's extraction, the largest 2.7 kOhm. In the lane,
the pin feeds a hold delay cell (HB4xp67) ahead of its register. The
lane's timing view gives that pin a scalar setup time (-76.5 ps at SS),
so the top's sign-off does not see how the slew at the pin slows the
lane's first cell, and flat timing does. So the fabric-side budget
is not shown to hold: flat timing reads 724.0 to 838.8 ps against 450 ps,
and its cause is open. On the tree databases (estimated parasitics) the
same measure read 401.4 to 480.5 ps.

7 Hand-off views
================

``make handoff`` needs the top's final stage stamp, which top-r7 lacks, so
its steps were run by hand: the top's timing views, base and ECO, with the
commands of the ``abstract-sgc_top`` and ``abstract-eco-sgc_top`` recipes
(one corner a session), then ``scripts/handoff.sh`` for each level of each
revision. All six ended ``HANDOFF PASS`` with 12 files each in
``build/handoff/REVISION/LEVEL``. The top's views are those of top-r7,
which is not signed off.

8 Not done
==========

- The top is not signed off. Its fast repair round did not run, power,
  IR drop and the function checks were not run on it, and its level
  checks (scan shift, reset, IR sum) did not run.
- The top's taps are balanced on placement estimates; routed, the worst
  path's launch register is 123 ps later than the balance target. The
  balance should be taken again on the routed or extracted tree.
- The slow repair round's full reroute turned 12 estimated slew pins into
  652; the top should repair slew with the margin that the partitions
  use, or route only the changed nets.
- The gap between flat timing and the top's sign-off is not proven; the
  lane's scalar setup times and the weakly driven broadcast nets are the
  reading of section 6. The 450 ps budget of the fabric-side inputs is not
  shown to hold.
- ``make handoff`` itself did not run (its steps ran by hand, section 7).
