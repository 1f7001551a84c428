.. =============================================================================
.. clean_build_pass.rst : make signoff from a clean checkout (runs lane-r17,
.. ctrl-r20 and top-r13)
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
