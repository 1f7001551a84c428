.. =============================================================================
.. rebuild_pass.rst : control and the top rebuilt, runs ctrl-r4 and top-r4
.. =============================================================================

===================================
Control and the top rebuilt
===================================

1 Runs
======

Run ctrl-r4 built control from synthesis on commit 6e0e6d9, with arrays kept
as flops of their own words (``flow/sgc_ctrl/synth.tcl``), 30% of the slew
limit kept in hand by repair, and 10 routing threads. Run top-r4 then built
the top from synthesis on commit 63eb3ec against the views of lane-r3 and
ctrl-r4, each written in a session of its own per corner. The lane was not
rebuilt. The table gives the flow's own figures at SS under the flow's
constraints (``scan_en`` free).

==========  ======================  ========  ==========  =========  ========  ============
Run         Stage                   WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRT markers
==========  ======================  ========  ==========  =========  ========  ============
ctrl-r4     detailed route          --        --          --         0         0 (1 h 13 min)
top-r4      clock tree              -411.4    -10,834     -6.6       --        --
top-r4      global route            -419.0    -49,349     -71.1      0         --
top-r4      detailed route          --        --          --         --        0 (50 min)
==========  ======================  ========  ==========  =========  ========  ============

Control's detailed routing ended clean on 10 threads in 1 h 13 min (peak
21.4 GB), against 2 h 30 min on 6 threads for ctrl-r3. The top's detailed routing ended
clean on 10 threads in 50 min (peak 22.0 GB), against 1 h 44 min and 15
markers for top-r3. At global route the top used 23.7% of M2 to M7 with no
overflow, and hold repair stopped at -71.1 ps on the switch's held requests
after 38 min.

A later ``make bumps`` without ``ABSTRACT_STAGE=6_final`` rewrote both
partitions' views from their placed databases and rebuilt the top's stages
up to the tree before global routing stopped. The views were written again
from the routed databases (control's Liberty files came out with the same
sizes as before), and the top's final database, GDS and netlist of
top-r4 were untouched. The top's chain list had been rewritten too; it was
restored by stitching the top again from the same netlist, views and
settings into a folder of its own, and the floorplan check and scan shift
then passed on it. The Makefile now takes the partitions' views from their
routed databases unless told otherwise.

2 Control, run ctrl-r4
======================

The whole sign-off run of ctrl-r4 (``build/signoff/sgc_ctrl_r4``) passes the
comparison with the RTL for the first time: 401 of 401 outputs and 6,730 of
6,730 registers' next states proved equal, where ctrl-r3 left 4 outputs and
817 registers unproved. The only failure of that run was its own pending row
for ``rtl``, which no longer had anything to hold; with the row removed the
run was repeated (``build/signoff/sgc_ctrl_r4b``) and ends OPEN, with 25
checks passed and slack, clocks and electrical open. The project's own
floorplan, scan shift and reset checks pass on its final database.

The following table compares the two runs of control.

======================  ===============================  ===============================
Item                    ctrl-r3                          ctrl-r4
======================  ===============================  ===============================
rtl                     4 outputs, 817 registers differ  all proved
Setup, SS               -89.7 ps, 163 endpoints          -93.0 ps, 107 endpoints
TNS, SS                 -4.46 ns                         -2.08 ns
Hold                    -7.3 ps (FF)                     -31.6 ps (SS), -27.0 ps (FF)
Slew over 320 ps, SS    117 pins, worst 517 ps           8 pins, worst 332.7 ps
Clock slew over 60 ps   11 pins, worst 112 ps            2 pins, worst 62.6 ps
Port skew, SS           39 ps                            49.5 ps (4 of 1,177 over 47.05)
Power, TT               36.6 mW                          36.5 mW
IR drop                 0.31%                            0.21%
Placed cells            46,170                           46,524
======================  ===============================  ===============================

The larger slew margin removed most of the slew misses and with them part
of the setup total. Hold got worse on the ``lane_end_entry`` inputs into
``end_entry_q``, whose sources at the top are the lanes' outputs; the flow
repairs them with a margin of 20 ps against the view's budget, and sign-off
reads them 27 to 32 ps short. The worst setup path is again in the hazard
tracker (``u_hazard/front_src_last_q[30]`` to ``u_hazard/held_hit_q[3]``).

3 RTL change after the freeze
=============================

Run top-r3's four-state reset simulation found the AXI4-Lite readies and
valids unknown for the first 3 to 5 cycles of a reset of both domains. In
that reset the clock divider holds ``clk_axil`` stopped, so the register
file's reset register on ``clk_axil`` stays unknown until the first divided
edge after ``rst_n`` ends. The register file now forces ``axil_awready``,
``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` low
while ``axil_rst_n`` is asserted at the port (commit 5563d99). The register
file's own reset is unchanged.

Before the commit, the top's four-state reset simulation passed on the RTL
(150 checks) and on the new top netlist with the routed partitions'
netlists (150 checks), and the top's bench, coverage and mutant runs passed
(``signoff run --only lock,design,bench,coverage,mutants``). The new path
from ``axil_rst_n`` to the five outputs is timed on ``clk_axil`` with the
AXI4-Lite budgets at both ends (382 ps). This is the last RTL change that
the first full pass called for, and the RTL is frozen at commit 5563d99.

4 Top changes
=============

The top was rebuilt with five changes, each from a finding of run top-r3.

=======================  ==============================================================
Change                   Finding of top-r3
=======================  ==============================================================
Grid halo of 1 um        15 routing markers where a top M6 strap ended 0.128 um from
                         control's pins
Pin spans rounded        two fabric pins outside ``u_lane2``
Lockup latch on ``clk``  the worst setup path (-500.1 ps): repair cloned a switch clock
                         gate beside the latch in the west strip, so the gate's enable
                         from ``fab1_wr_ready`` crossed the die
Grid: M7 every 5 um,     IR drop 4.14%; in copies of the top-r3 database the lanes'
M8 2.0 um, M9 3.2 um,    drop fell from 19.4 to 12.7 mV and the switch's response
one more M6 pair         registers' from 17.3 to 10.4 mV
Bump feed points         one feed point per strap read the spreading into a 1.6 um
                         strap as grid drop; the array began at the die's corner, so
                         VSS had 36 bumps to VDD's 48
=======================  ==============================================================

The new bump model alone, on the top-r3 database (``signoff run --only
power,ir`` on a copy of the configuration), read 2.87% on VSS and 2.95% on
VDD in place of 4.14% and 3.64%. The flow also leaves hold from
``axil_rst_n`` to sign-off: in its two-corner session the divided clock keeps
the slow latency at the fast corner, and hold from that port read -389 ps
where a session with the fast corner alone reads +22 ps.

In the copies of the database the partitions' current enters through their
M6 pins only, as in sign-off's analysis. Spread over the pins, the same
grid read 5 to 7 mV at the lanes, so most of the lanes' figure comes from
the current running along their own M6 pins to the analysis's feed node.

The whole sign-off run of top-r4 (``build/signoff/sgc_top_r4``, 6 jobs)
passes routing, LVS, structure, crossings and IR, which failed in top-r3;
these five ended as failures only on their own pending rows, which had
nothing left to hold and are removed. DRC passes as well: the deck ran on 265 of the die's 1,323
windows and judged no marker outside the 19 rules that stock blocks break too.
The run also gives 273.2 mW at TT, 17,890 synthesized and 28,400 placed
cells.

=======================  ===============================  ===============================
Item                     top-r3                           top-r4
=======================  ===============================  ===============================
Setup, SS                -500.1 ps, 477 endpoints         -324.4 ps, 1,421 endpoints
TNS, SS                  -16.87 ns                        -90.99 ns
Hold, SS                 -176.6 ps                        -179.2 ps
Slew over 320 ps, SS     329 pins, worst 687 ps           453 pins, worst 520.9 ps
Clock slew over 60 ps    73 pins, worst 409 ps            76 pins, worst 253.1 ps
Port skew, SS            74.5 ps, 320 registers over      110.3 ps, 584 registers over
IR drop                  4.14% (VSS), 3.64% (VDD)         1.65% (VSS), 1.94% (VDD)
Routing markers          15                               0
LVS                      one short                        pass
Pin sides                two fabric pins misplaced        pass
Four-state reset         5 of 75 checks fail              pass
=======================  ===============================  ===============================

The lockup latch removed the worst path of top-r3. Setup now misses by
-324.4 ps on the scan ports' paths into ``u_lane3`` (``scan_in[34]`` to
``u_lane3/scan_in[2]``), which cross the die from the clock pins' channel, and
most of the total (about -65 ns) is in the switch's write-port registers,
whose data comes through the ``wr_owner`` select from all four lanes
(``u_switch/u_port0/u_wr_reg/wr_data``, -308.7 ps on 211 endpoints, against
-87.1 ps on 102 of port 1 in top-r3). The cause of that growth has not been
found; M7, which those wires use, now carries twice the straps. Hold from
``u_ctrl/tab_rdata`` into ``u_regs/seg_data`` is unchanged, and the path
from ``axil_rst_n`` to ``axil_rvalid``, which the flow leaves to sign-off,
misses hold by 34.8 ps at SS on 5 outputs.

Flat timing (``scripts/flat_timing.sh final``, flow parasitics) misses in
both modes. The table gives the whole design's worst figures.

============  ==========  ========  =========  =============
Mode, corner  Setup (ps)  TNS (ns)  Hold (ps)  Hold TNS (ns)
============  ==========  ========  =========  =============
func, SS      -567.4      -315.3    -190.9     -50.4
func, FF      -87.2       -0.28     -129.6     -49.8
shift, SS     3,873.1     0         -221.9     -1.71
shift, FF     3,912.5     0         -130.7     -1.15
============  ==========  ========  =========  =============

At SS the worst setup is into ``u_lane3`` (622 endpoints) and ``u_lane2``
(476), the lanes farthest from the switch's port registers, and the worst hold
is out of ``u_ctrl`` (129 endpoints), as in top-r3 (-437.0 ps and -169.4
ps). The IR sum (``scripts/ir_sum.py`` on top-r4, lane-r3 and ctrl-r4) passes
on all 10 rails, worst ``u_lane1`` VDD at 2.35% (13.57 mV from the top and
2.87 mV in the lane); in top-r3 it failed on 7 rails, worst 4.48%. The
level-check run took its IR sum before the top's report was written and
failed for want of it; the IR sum was run again once it was.

The project's own checks of the top's final database pass: the floorplan
targets (SLVT 2.51%, aspect 3.00:1, channels 9.61 to 9.77 um, every pin on
its edge, 4 chains of at most 1,104 flops), the scan shift through all 44
chains of the whole engine (1,370 s in Icarus) and the four-state reset
simulation.

5 Repair tried on the routed lane
=================================

A swap to faster threshold voltages on the lane's routed database
(lane-r3), which needs no new routing because ASAP7's flavours share their
outlines and pins, was tried with OpenROAD's ``repair_timing -sequence
vt_swap`` on sign-off's parasitics. The resizer also changed drive
strengths, which move pins, and two cells had to be given back their drive.
The result on the flow's timer:

==============  =========  ===========
Figure          lane-r3    after swap
==============  =========  ===========
Setup           -23.3 ps   -25.7 ps
TNS             -533.4 ps  -33.9 ps
Hold            -18.7 ps   -25.1 ps
Cells swapped   --         253
==============  =========  ===========

The worst path did not improve and hold got worse, so the swap was not taken
into the flow. The lane stays at lane-r3.

6 Not run or not closed
=======================

Open at every level are setup, hold, slew and clock slew (control, the lane
and the top) and port skew (control and the top), each in
``signoff/pending`` with its figure, and the top's 48 unconstrained endpoints
behind control's tied outputs. The lane was not rebuilt, and its views and
sign-off are those of lane-r3. The top's scan ports into the far lanes, the
switch's write-port select, the hold into the register file and the output
hold from ``axil_rst_n`` need design or flow changes that were not made in
this pass. The VT swap of section 5 was not tried on control or the top.
