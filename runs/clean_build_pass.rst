.. =============================================================================
.. clean_build_pass.rst : make signoff from a clean checkout (runs lane-r17,
.. ctrl-r20 and top-r13, and lane-r18, ctrl-r21 and top-r14)
.. =============================================================================

==================================
make signoff from a clean checkout
==================================

1 What was run
==============

``make signoff`` on a fresh clone of commit ce58b80, with an empty build
folder, on this machine (15 cores, 48 GB), started at 04:55 UTC on
2026-12-28. No stage result, view or sign-off folder of an earlier run was
present. The lane and control were built side by side (``make -j 2``), as
the target does; their results are runs lane-r17 and ctrl-r20, and the
top's is top-r13.

2 Partitions
============

Wall time of each stage, from ``stage_times.txt`` in each level's results
folder (the views' stage ran later, when the top's synthesis asked for it):

=========  =============  =============
Stage      lane-r17       ctrl-r20
=========  =============  =============
netlist    78 s           126 s
synth      17 s           16 s
floorplan  115 s          127 s
place      507 s          522 s
cts        177 s          521 s
route      4,695 s        4,110 s
repair     3,093 s        786 s
close      1,707 s        78 s
final      262 s          310 s
abstract   145 s          147 s
=========  =============  =============

The final stage wrote each partition's GDS after the final report's DEF,
with both partitions' stages running under the target's two jobs. The
lane's route after its slew repair started three times (two D pins of
``u_wrbuf0`` listed after the first and second sessions, DRT-1231) and its
closure route twice (one pin listed), as the stages provide; control's
routes each ran once.

Sign-off, run by the target (``signoff run signoff/sgc_lane.toml`` and
``signoff/sgc_ctrl.toml``):

- ``SIGNOFF PASS sgc_ctrl: 28 passed``; figures: setup slack +4.373 ps,
  hold slack +6.695 ps, power 37.477 mW, wire length 4.2276e+05 um, 28,786
  timed endpoints, 41,369 synthesized cells.
- ``SIGNOFF PASS sgc_lane: 28 passed``; figures: setup slack +4.295 ps,
  hold slack +0.989 ps, power 54.692 mW, wire length 5.1214e+05 um, 42,054
  timed endpoints, 39,227 synthesized cells.

Every figure that the command printed equals, to its printed digits, the
one in ``signoff.csv`` (lane-r16 and ctrl-r18/ctrl-r19), and the command's
``record`` check passed (17 of 17 items) at both levels. The project's level checks
(floorplan, scan shift, four-state reset) passed at both levels.

3 Top
=====

The top's stages then ran from its synthesis, after the partitions' views
(145 s and 147 s): netlist 42 s, synth 16 s, floorplan 84 s, place 396 s, cts
247 s. Its global route, with the route stage's repairs, took 38 min and
ended without overflow (24.79% use, 1,139,985 um). Its detailed route
began at 09:11 UTC with 27,577 markers after pass 0 and 9,255 after pass
1, and was in pass 2 at 09:59 UTC, when this record was written and the
run was left to stop with the session. The top's repair round, closure
stage, final stage and sign-off, and the ECO revision's stages, were not
reached, so no figure of top-r13 is recorded; the top's figures in
``signoff.csv`` remain those of top-r12, whose route was finished by hand
(``top_trunk_pass.rst``, section 3).

4 Second run, on a new machine
==============================

``make signoff`` on a fresh clone of commit 5e64844, with an empty build
folder, on a new machine of the same size (15 cores, 48 GB), started at
11:09 UTC on 2026-12-28. The Makefile and the flow's files are those of
ce58b80; the commits between change only records. Its results are runs
lane-r18, ctrl-r21 and top-r14.

=========  =============  =============
Stage      lane-r18       ctrl-r21
=========  =============  =============
netlist    66 s           128 s
synth      19 s           18 s
floorplan  108 s          106 s
place      397 s          396 s
cts        141 s          445 s
route      4,181 s        3,709 s
repair     2,943 s        894 s
close      1,446 s        65 s
final      181 s          249 s
abstract   104 s          109 s
=========  =============  =============

The lane's route after its slew repair again started three times (DRT-1231
at the D pins of ``u_wrbuf0/data_store[1][129]`` and ``[1][160]``, each
listed for the next session) and its closure route twice (the pin of
``[1][160]``); control's routes each ran once. Both final stages wrote
their GDS.

Sign-off, run by the target:

- ``SIGNOFF PASS sgc_ctrl: 28 passed``, with the figures of ctrl-r20
  (setup slack +4.373 ps, hold slack +6.695 ps, power 37.477 mW, wire
  length 4.2276e+05 um, 28,786 timed endpoints, 41,369 synthesized cells);
- ``SIGNOFF PASS sgc_lane: 28 passed``, with the figures of lane-r17
  (setup slack +4.295 ps, hold slack +0.989 ps, power 54.692 mW, wire
  length 5.1214e+05 um, 42,054 timed endpoints, 39,227 synthesized cells).

The ``record`` check passed (17 of 17 items) at both levels, and the level
checks (floorplan, scan shift, four-state reset) passed at both. The
partitions' flow, with its pinned thread counts (8 for the lane, 6 for
control), gave the same figures on both machines.

The top's stages then ran: netlist 32 s, synth 14 s, floorplan 71 s, place
256 s, cts 197 s. Its global route ended at 14:53 UTC without overflow,
with the use and wire length of top-r13 (24.79%, 1,139,985 um). Its
detailed route began at 14:55 UTC; the markers after its passes were
27,577, 9,255, 7,534, 776, 288, 142, 45, 22, 4, 4, 4, 1, 1 and 0, so it
ended with no marker at 15:58 UTC, after 14 passes (top-r13 had had the
same counts after its first two). The route stage then went on to its
extraction and repairs, which were running when this record was written,
and the run was left to stop with the session. The top's repair round,
closure stage, final stage and sign-off, and the ECO revision's stages,
were not reached, so no timing or sign-off figure of top-r14 is recorded.

5 The second run taken on
=========================

The build folder of the second run was still on the machine on
2026-12-28 at 17:08 UTC. The clone was brought to commit dcd769d (records
only since 5e64844) and ``make signoff`` was run again in it at 17:10 UTC,
so that each stage whose stamp matched was skipped. Its log shows every
stage of both partitions "up to date", and the top's up to its route stage,
whose stamp had been written at 15:58 UTC (6,083 s).

Sign-off of the partitions, run again by the target on the same databases:
``SIGNOFF PASS sgc_lane: 28 passed`` and ``SIGNOFF PASS sgc_ctrl: 28
passed`` (17:32 UTC).

The top's repair stage then ran from the routed layout (6,443 s, ended
19:20 UTC). The figures below are the flow's own timer on the extraction
(both corners loaded at once), not sign-off's:

===============================================  =========  ==========  =====
Point in the repair stage                        Setup      Hold        Slew
===============================================  =========  ==========  =====
extracted, before repair                         -94.5 ps   -66.9 ps    201
after the clock balance on the routed layout     -115.1 ps  -62.3 ps    201
after the hold buffers                           -122.7 ps  +10.0 ps    14
after the last setup and hold repairs            -68.8 ps   +10.0 ps    7
route of the changed nets, extracted             -107.0 ps  -6.6 ps     91
===============================================  =========  ==========  =====

The route of the changed nets ended with 0 markers in one session.

The closure stage began at 19:20 UTC. Its four sessions ended by 19:26 UTC:

- main session, on the repair round's extraction: setup -104.5 ps (TNS
  -2,624.0 ps), hold -6.6 ps, 91 slew pins before; -21.6 ps (TNS -21.6 ps),
  -6.6 ps and 5 slew pins after (92 cells new, resized or moved, 185 nets
  changed);
- clk_axil and the AXI4-Lite paths at SS: setup +2.6 ps after its setup
  repair; from ``axil_rst_n`` into ``axil_reset_core_n``, hold 20.5 ps and
  setup 30.5 ps at SS;
- hold at FF: 21 delay cells, 4 endpoints left under 15.0 ps, hold +3.6 ps;
- shift at FF: 179 delay cells after 61 AXI4-Lite inputs, none left under
  15.0 ps.

These too are the stage's estimates before its route. The detailed route of
the changed nets began at about 19:27 UTC. The markers after its passes,
from its log and its marker report of each pass, were 5,962 after pass 0;
1,106, 692, 298, 203, 166, 132, 126, 118, 113 and 86 after passes 1 to 10;
10 after passes 15 to 18; 2 after passes 19 to 31; and 1 from pass 32
(21:00 UTC) on. The one marker left is a short on M3 between VDD and
``u_switch/u_port1/sgc_slew_drive_424087`` at (396.807, 44.533) um. From
pass 41 on, some passes took about 30 minutes each with that one marker:
the reports of passes 41 and 42 were written at 21:07 UTC, those of passes
43 to 45 at 21:37 UTC, that of pass 46 at 22:07 UTC and those of passes 49
to 52 at 22:10 UTC. At 22:20 UTC, when this record was written, the route
was in the pass after them, still with the one marker. The route ends with
no marker or after the router's last pass; a route that ends with markers
hands them to the stage's marker step
(``flow/sgc_top/close/route_markers.tcl``), which was not reached. The run
stops with the session, so the closure stage, the final stage, the top's
sign-off and the ECO revision's stages were not reached, and no sign-off
figure of top-r14 exists.

The hand-off views of both partitions in the base revision were written
from lane-r18 and ctrl-r21 at commit 7ab8cc6, by ``scripts/handoff.sh base
sgc_lane`` and ``scripts/handoff.sh base sgc_ctrl`` run in a clone of that
commit that shares the build folder (HANDOFF PASS, 12 files each). The
top's views and those of the ECO revision were not written, since the top
has no final layout in this build.
