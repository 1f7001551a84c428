.. =============================================================================
.. mend_pass.rst : RTL mends of 49c8e0f and the levels rebuilt on them
.. =============================================================================

=======================================
RTL mends and the levels rebuilt
=======================================

Simulation at the engine's pins on the layout freeze of 5079ccc showed three
faults, in both revisions. Their mends form the RTL freeze of commit
49c8e0f. Both partitions were then rebuilt from synthesis in an empty build
folder with the flow of e619ba3, the lane on 8 threads at nice 2 and control
on 6, side by side (runs lane-r14 and ctrl-r18). A closure stage after the
repair stage then mended the lane's last misses (lane-r15, flow of
4348196). The ECO revision was made on lane-r14 (eco-r14) and again on
lane-r15 (eco-r15). The top was started on the partitions' new views
(top-r6) and stopped at global route.

1 Faults and mends
==================

The table below gives each fault with its cause and mend.

=============================  =========================================  =========================================
Fault                          Cause                                      Mend (49c8e0f)
=============================  =========================================  =========================================
A write line starts in the     The rotator let a step that reads nothing  A line's first beat waits until every
drain window after ``rst_n``,  go at once, so beat 0 of a line that       source line that its two beats read is
takes the acknowledgement of   takes no byte left before any source line  staged. No write starts without a read,
an older write with tag 0,     was staged. The write generator takes      which the drain window withholds.
and the line is granted        any acknowledgement whose tag is busy.
before it is written
A request accepted while       The port's two-entry request register      The port takes a request while fewer
control's four places are      held accepted requests out of sight of     than six accepted requests lack a grant
full is held by a later copy   the element check, so an element checked   taken by the grant register. Control
                               meanwhile was granted first.               holds six, so it takes each request in
                                                                          the cycle after its acceptance.
Grants without contention      Requests held by copies took the places    Six places (``ORD_HELD``), counted
leave at up to t + 9           that passing requests need, and the free-  together with the port. The free-place
                               place count read 8 less the free places.   count is taken from a vector.
=============================  =========================================  =========================================

2 Tests
=======

Each fault has a test in the project's bench (commit 7ebf944) that fails on
the RTL of the earlier freeze and passes on 49c8e0f. The messages of the
earlier RTL are these:

.. code-block:: text

   core_reset:  port 0 write to line 0180000c06 inside the reset or drain window
                write tag 00 reused while outstanding
   ordering:    a copy accepted after the request ... read in cycle 609, before
                the request's grant
   ordering:    offered 7 cycles after its acceptance, not 5 (and 9)

The ordering run now measures latency beside requests that copies hold: 50
grants without contention, the longest 5 cycles after the request. The sign-off
command's function checks were run again on the final bench (bench-r3,
``runs/mutants.rst``): bench and coverage pass at every level and in the ECO
revision, at 991 lines read and 997 written per 1,000 cycles in the workload
run, and the mutant thresholds are met at every level.

3 Layout
========

Both partitions routed without overflow and ended their detailed routes clean
(control in 12 passes, 25,608 markers after the first; the lane in 12, 36,019
after the first). The figures below are the flow's and the sign-off runs'.

==========================================  ==============  ==============
Figure                                      ctrl-r18        lane-r14
==========================================  ==============  ==============
setup at global route, after the hold pass  +1.6 ps         -3.8 ps
hold at global route, after the hold pass   +7.2 ps         +2.0 ps
route stage                                 48.7 min        57.9 min
extracted setup before the swaps            -46.4 ps        -32.5 ps
extracted setup after the repair stage      +5.3 ps         -14.9 ps
cells swapped to a faster threshold         349             68
repair stage                                13.6 min        41.3 min
sign-off verdict, checks passed             PASS, 28        OPEN, 26
setup at SS (sign-off)                      +4.4 ps         -15.0 ps
hold, worst corner (sign-off)               +6.7 ps FF      -2.8 ps FF
slew pins over 320 ps                       0               1, 342.3 ps
clock slew at TT                            52.1 ps         35.3 ps
port skew at SS (limit 47.05 ps)            38.3 ps         33.5 ps
power at TT                                 37.5 mW         54.7 mW
static IR drop                              0.30%           0.29%
placed instances                            48,892          44,713
SLVT share (level checks)                   5.33%           5.21%
==========================================  ==============  ==============

The lane's repair stage needed three sessions of its route of the repaired
slew nets: the first two stopped on DRT-1231 at the D pins of
``u_wrbuf0/data_store[1][129]`` and ``[1][160]``, and the third, with the
wires around both pins freed, ended clean.

lane-r14's misses, each a pending row of its own until lane-r15:

- Setup -15.0 ps at SS from the input ``rst_n`` into ``u_rspbuf1/ready``
  and ``u_rspbuf0/ready`` (2 endpoints). The path is two SLVT buffers and an
  SLVT ``OA211x2`` (78 ps). The two registers hang on early leaves of the
  register tree and are clocked at 232 ps at SS, where the reference pin of
  the port budgets is clocked at 299 ps, so the 763 ps reset budget leaves
  them too little.
- Hold -2.8 ps at FF and -2.0 ps at TT, in both modes, on the scan
  connection from ``scan_in[7]`` into ``u_rspbuf1/data_store[1][204]``, and
  output hold -1.0 ps at FF on ``ctl_src_valid`` and three more outputs.
  The repair stage repairs hold only on the nets that miss slew.
- One scan connection at 342.3 ps of slew (``u_wrbuf0/data_store[2][17]``
  SI), which the repair of the slew nets left.

The resizer's own repair on the nets of the missing paths alone was tried
first, in a scratch folder on the lane's database after the first
threshold-voltage swaps. Its setup repair stopped with signal 11 in the
global router (``getPinGridPositions``, from its buffer removal and
rebuffering), and with those moves left out neither setup sizing nor the
hold repair changed a cell.

Control's level checks and the lane's pass: the floorplan targets (control
53.1% at the start and 57.9% final, the lane 50.0% and 54.9%), 8 scan chains
each (longest 926 and 1,348 flops) shifted on the final netlist, and the
four-state reset simulation.

4 Closure stage, lane-r15
=========================

The closure stage (``flow/scripts/route_close.tcl``, ``make close-NAME``,
commit 4348196) runs after the repair stage on its extraction. It puts one
cell on each miss with ``insert_buffer`` and routes only the nets that the
cells split, in sessions of ``route_eco.tcl``:

- setup into a register whose launch side has room: a buffer ahead of the
  register's clock pin, so that it captures later
- hold: a delay cell ahead of the pin, or ahead of an output's port buffer
- slew: a buffer halfway along the net

Each cell is the fastest of its list that meets 5 ps at both corners with no
new miss on its pins. On lane-r14 it put an ``HB1xp67`` and a ``BUFx2``
ahead of the two ready registers' clock pins, ``BUFx2`` cells ahead of the
scan connection and of three outputs' port buffers, and a ``BUFx4f``
halfway along the slew net: 7 cells and 14 nets (flow's estimate: setup
+4.1 ps, hold +0.1 ps, no slew miss). The route of those nets stopped on
DRT-1231 at ``u_wrbuf0/data_store[1][160]`` D in its first session and ended
clean in the second; the stage took 27.9 minutes, and its extraction read
setup +3.9 ps and hold +0.1 ps. On control the stage adds no cell.

==========================================  ==============  ==============
Sign-off figure                             lane-r14        lane-r15
==========================================  ==============  ==============
setup at SS                                 -15.0 ps        +3.9 ps
hold at FF, registers                       -2.8 ps         met
output hold at FF                           -1.0 ps, 4      -0.17 ps, 3
slew pins over 320 ps                       1               0
checks passed of 28, with each run's rows    26              27
placed instances                            44,713          44,720
==========================================  ==============  ==============

lane-r15 is open only on output hold at FF in both modes, -0.17 ps on
``ctl_src_entry[0]``, ``evt_drop[3]`` and ``ctl_src_entry[1]``, which the
flow's extraction read at +0.08 ps and more, so the stage, which takes
endpoints under zero, left them. A variant that took every hold endpoint
under 5 ps put in 32 cells, 3 endpoints finding no cell, and its estimate
then read -468.2 ps of setup on one endpoint and -12.0 ps of hold. The hold
figure is on the other loads of ``u_rotate/_05598_``, a net one of whose
loads took a delay cell: a net that a cell splits loses its extracted
parasitics for a Steiner estimate, which reads the driver faster. The setup
figure was not traced (``report_checks`` found no path under zero), and the
variant was not used. The level
checks pass on lane-r15.

5 The ECO revision, eco-r14 and eco-r15
=======================================

The ECO stage (``make ECO_ALONE=1 eco-sgc_lane eco-final-sgc_lane``) ran on
lane-r14 and again on lane-r15. Its patch, found between the base and ECO
syntheses of this RTL, adds 35 gates and the two ``poisoned`` flags and
gives 15 base gates as dead; 12 of them stood in the base layout and were
removed with two buffers that the base flow's repair put on their nets
(``u_stage/place5107`` and ``place5108``), so the sign-off configuration's
frozen list now names those. On lane-r15 the stage added 42 cells, removed
14 and resized 1 (0.09% of the base lane's cells, limit 1.5%) in 26
minutes.

eco-r14 on lane-r14 was OPEN with 27 checks passing, its open items being
lane-r14's own misses. eco-r15 on lane-r15 failed its first sign-off run
only on the two output-hold rows written for it, under which nothing
failed: its worst output hold, at ``ctl_src_entry[0]``, reads +0.4 ps where
the base lane's reads -0.17 ps, after the ECO's own route and repair. With
those rows removed the run was made again and gave SIGNOFF PASS with 29
checks passing (``runs/signoff_eco_r15.txt``): setup +3.9 ps at SS, hold
+0.4 ps at FF, no slew miss, frozen placement, tree, pins and outline kept,
0.094% of the base lane's cells changed, and the ECO lane's mutants at 26
of 30 and 18 of 20.

6 The top, top-r6
=================

The top was started from synthesis on ctrl-r18's and lane-r14's final
views with the flow of e619ba3 (10 threads, nice 4). It placed in 5.2
minutes and built its tree in 3.7. Global route ended without overflow
(23.5% of the resources used). The repair at global route, in the flow's
two-corner session, took setup from -233.7 ps on 404 endpoints (worst at
``u_lane1/wr1_ready``) to -157.9 ps on 9 (TNS -276.7 ps, worst at
``axil_reset_core_n``). Its hold repair started at -170.1 ps on 2,057
endpoints (TNS -65.9 ns, worst ``u_switch/u_wr1_stage0/skid_data[313]``) and
stood at -114.1 ps after 850 iterations, when the run was stopped to give
the cores to the lane's closure stage and the ECO. These are the misses of
trials top-t4 and top-t5 (``runs/README.rst``): the divided clock mixes the
corners in a two-corner session, and the switch's gated write stages are
clocked after their ungated valid registers. The top has no routed layout
on this RTL.

7 Pending rows keyed to items
=============================

The lane's rows of the earlier pass were keyed to the whole ``slack`` and
``electrical`` checks. lane-r14's sign-off run, which read them, ended OPEN
with seven slack items and six electrical items failing, where the rows named
one setup path and one slew pin. Each row is now keyed to one item or to a
set of items that all fail (``slew/*``). The lane's layout judged again with
the new rows (``--only lock,slack,electrical``) shows each failing item open
under its own row (``runs/signoff_lane_r14.txt``). lane-r15's first sign-off
run, which read those rows, failed on the five rows under which nothing
failed any more, as the command's rule asks. With the rows rewritten for
lane-r15, the only failing items are the two output-hold items, each under
its own row (``runs/signoff_lane_r15.txt``).

The ECO lane's rows went the same way: eco-r14 failed the same items as
lane-r14, and eco-r15 failed only on its two output-hold rows, which were
removed. Control has no row. The top's rows, which covered ``slack``,
``electrical``, ``clocks``, ``constrained`` and ``levels`` whole, are keyed
to the items that top-r4's rows name, and its levels row to the items that
name the lane (``*lane*``). No top sign-off run has judged them yet.

8 Not done
==========

- The lane is not signed off: lane-r15 misses output hold by 0.17 ps. The
  closure stage should take hold endpoints to its target with some margin
  below zero, once the cause of the 32-cell variant's setup figure is known.
- The top was not routed or signed off on this RTL. Its pending rows are
  keyed to the items that top-r4's rows name (in mode ``func``, where those
  rows give no mode, and at every corner for the output hold, whose corner
  they do not give), and the levels row to the lane's items. No top
  sign-off run has yet shown that they cover exactly what fails. The 450 ps budget of the fabric-side inputs
  was not checked in flat timing across the levels, which needs a routed
  top.
- The guards added to the repair stage (the port pin skipped by the swaps in
  e619ba3) were not seen to fail on a bad input.
- The closure stage's branch for a miss that no cell mends takes the cell
  out with ``remove_buffers``; it ran only in the 32-cell variant, three
  times, and whether it left that variant's -468.2 ps was not read.
- The ECO top, ``make handoff`` and the release did not run, since the top
  has no routed layout on this RTL.
