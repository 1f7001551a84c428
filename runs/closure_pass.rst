.. =============================================================================
.. closure_pass.rst : fixes of the first full pass, runs lane-r4, ctrl-r5, top-t1, top-t2
.. =============================================================================

==================================
Fixes of the first full pass
==================================

1 RTL
=====

Three RTL changes follow the review of the first full pass (design review,
section 2). Each was run through the sign-off command's lock, design, bench,
coverage and mutant checks at every level before it was committed, and all
passed. The partitions' RTL is the same from c026f7d on, and the RTL is
frozen at 5079ccc.

=======  ==========================================================  =============================
Commit   Change                                                      Reason
=======  ==========================================================  =============================
c026f7d  control's completion port carries its 20 live bits, each    R4-08
         abort index is sized by ``HAZ_ENTRIES``, and the west port
         register drives the constant bits at the pins
1ab6f1e  write stage for the lane farthest from each fabric port,    R4-03
         and a copy of the write owner for each 32-bit group
5079ccc  lane-facing handshakes of the switch wait for its copy of   review of the write stages
         the lanes' reset register; ``wr_owner`` kept apart
=======  ==========================================================  =============================

A stage for every lane and port was tried first. Its 5,384 flops took the
top's own logic to about 26,000 cells against the ceiling of 22,000, and its
scan chains to 9,436 flops on 4 chains, which the stitching refused (FLW-0911,
at most 1,500 a chain). Only the two runs longer than a lane pitch are staged.

The review of the write stages found that a one-cycle ``rst_n`` let a staged
lane's pre-reset beat out into the drain window. The bench's ``core_reset``
run now ends with two one-cycle resets while the fabric holds every write
back. On 1ab6f1e it fails:

.. code-block:: text

   fail run/test=core_reset: BENCH FAIL fabric at cycle 4467: port 0 write to
   line 01800004f2 inside the reset or drain window

On 5079ccc it passes, with the other 11 runs, coverage (7 of 7 items at the
top) and mutants. The workload run gives 991 read and 998 write lines per
1,000 cycles (990 and 997 before).

2 The lane's global route, run lane-r4
======================================

Run lane-r4 rebuilt the lane from synthesis on c026f7d with the SLVT clock
buffers. Its global route stopped twice with overflow beside the write pins of
the south edge (x = 38 to 45 um), which lane-r3 had routed with the same
reserves:

.. code-block:: text

   M5              381492        147452           38.65%             0 /  4 / 19
   Total          1754724        844992           48.16%             2 /  4 / 22
   [ERROR GRT-0116] Global routing finished with congestion.

With 5% in place of 15% reserved on M5 the overflow fell only to 18. Two
global routes of the tree database with other reserves, run side by side
without repair, decided the next setting.

==========================================  ========  ===========
Reserve on M2, M3, M4, M5, M6               Overflow  Use of M2-M6
==========================================  ========  ===========
0.35, 0.30, 0.15, 0.15, 0.15 (lane-r3)      22        48.2%
0.35, 0.30, 0.15, 0.05, 0.15                18        47.4%
0.30, 0.25, 0.10, 0.05, 0.10                0         40.3%
0.40, 0.30, 0.15, 0.05, 0.05                0         45.3%
==========================================  ========  ===========

The third setting routed in 2 min 36 s without extra iterations and the
fourth needed 8 min 30 s of them, so the third was taken. The flow's global
route then ended without overflow at 40.3% use, with setup met (+0.1 ps, TNS
0) and hold at -20.6 ps on ``port_sel_q[3]`` after 108 hold buffers.

3 The top's clock, trials top-t1 to top-t3
==========================================

The top's trials ran on 1ab6f1e against the partitions' views from their
trees (lane-r4 before its rebuild for the reserves, and ctrl-r5), in folders
of their own (flow variants ``t2`` and ``t3``), and stopped at global route.
Their figures are the flow's, at SS under the flow's constraints, on
placement parasitics.

In top-t1 the tree builder matched the partitions' insertion delays with
chains of up to 18 delay buffers at the root, so the top's register leaves
arrived at 636 to 779 ps and the partition ends (pin plus the mean inside
arrival of the views, 212 ps in the lane and 226 ps in control) at 578 to 618
ps. The balancing after the tree then set 53 taps to within 758.9 to 778.5 ps
of a target of 763.7 ps with 224 buffers. Its first versions grouped every
register of a leaf net with the net's other loads, which on the clock port's
net is the whole tree, and ran away to 1,360 ps. It now delays only the
registers of a leaf, or a clock gate with its registers, so that a gate's
enable keeps its time.

Top-t2 builds the tree without the partitions' insertion delays
(``-no_insertion_delay``). The top's leaves then arrived at 275 to 619 ps and
the partitions at 553 to 675 ps, and 889 buffers set 64 taps to 668.9 to
688.2 ps against 674.8 ps, 89 ps lower than top-t1.

====================================  ===========  ===========
Figure at SS after the tree           top-t1       top-t2
====================================  ===========  ===========
target arrival                        763.7 ps     674.8 ps
taps after balancing                  758.9-778.5  668.9-688.2
delay buffers                         224          889
worst setup, repaired                 -285.5 ps    -216.2 ps
violating endpoints                   13           6
hold buffers                          1,464        1,890
global route overflow                 487          0
====================================  ===========  ===========

Top-t1's global route overflowed by 487 (412 on M4, 75 on M6) at 25% use,
at the boundary of ``u_lane1`` and ``u_lane2`` in the south strip, where the
response broadcasts and the write buses of the far lanes cross. Top-t2 routed
the same placement without overflow at 24.8% use. Its repair after global
routing reached -234.4 ps on 744 endpoints (TNS -5.1 ns) before it was
stopped, against -419.0 ps and -49.3 ns in top-r4.

The worst path of both trials runs from ``axil_rst_n`` to the core-clock
register ``axil_reset_core_n``. Read in full, its clk_axil launch took the
slow delays up to the divider and its clk_axil capture at the next edge the
fast ones (``clk`` pin 68.1 ps against 34.6 ps, each divider delay buffer
20.8 ps against 12.2 ps), the corner mixing that the flow's two-corner
session gives a generated clock. The branch behind the divider had also been
delayed to about 827 ps at SS against 650 to 690 ps for the core registers,
because the shared balancing of that branch measured it in the same session.
Top-t3 balances the divided branch as one more tap with the generated clock
taken away while the taps are measured.

Top-t3 set 65 taps to 668.9 to 688.2 ps at SS, the divider's clock gate among
them (542.7 ps before), with 898 delay buffers. Its first attempt crashed the
timer (signal 11 in ``enqueueRefPinInputDelays``) after the constraints had
been read and clk_axil deleted, and its second delayed two of the register
file's gates behind the divider's gate twice (to about 800 ps), which the
outermost-gate rule removed. After the tree its worst setup path under the
flow's constraints was -63.8 ps at ``u_west_ports/u_ord_gnt_reg``, hold met
at both corners, and no scan connection or switch write register was among
the worst paths. Global routing ended without overflow at 24.8% use. Its
repair reached setup -131.5 ps and then hold repair, which stood at -87.6 ps
on ``u_switch/u_wr1_stage0/skid_data`` under the two-corner constraints when
this record was written.

4 Partitions, runs ctrl-r5 and lane-r4
======================================

Control was rebuilt from synthesis on c026f7d (6 threads, beside the lane on
8). After the tree 962 hold buffers went in. Global routing ended without
overflow at 32.0% use, with setup at -2.5 ps (TNS -10 ps) and hold at -11.3 ps
on ``end_entry_q`` (the ``lane_end_entry`` inputs), against -93.0 ps setup at
sign-off for ctrl-r4. Its detailed routing was slow to converge on 6
threads: 31,711 markers after the first pass, 9,118 after the third and 31
from the eleventh on, against 1 h 13 min to a clean result on 10 threads for
ctrl-r4. After 3 h 46 min, in its 13th pass over the stubborn tiles, the
kernel's out-of-memory killer stopped it (signal 9, 18.98 GB resident):

.. code-block:: text

   Out of memory: Killed process 24425 (openroad.bin) total-vm:19558692kB,
   anon-rss:18975156kB

The lane's detailed routing (about 18 GB), the top's global route of top-t3
and a CI run of this landing shared the 47 GB at the time. Two detailed
routes side by side fit the machine, but not with a CI run beside them.

The lane's global route and its repair took 11 min. Its detailed routing on 8
threads had 69 markers left after 2 h 30 min, when this record was
written.

5 Not done
==========

- The repair stage after routing (``flow/scripts/route_repair.tcl``) has run
  only as far as its placement legalization, on control's tree database with
  placement parasitics (39 cells changed, 63 nets to be routed again). It has
  not run on a routed database, so its extraction, routing and effect on the
  sign-off figures are not known.
- Neither partition reached GDS, and no sign-off run, scan shift, reset or
  floorplan check ran on the new databases.
- The top was not built on the new RTL or on routed views, flat timing did
  not run with the balanced clock, and no top picture of the merged layout
  was drawn.
- ``make signoff`` from a clean checkout was not run.
