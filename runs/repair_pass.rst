.. =============================================================================
.. repair_pass.rst : run lane-r6 and the repair stage on control (ctrl-r7)
.. =============================================================================

=======================================================
The lane's route, lane-r6, and the repair after routing
=======================================================

1 The lane's detailed route, run lane-r6
========================================

The lane's route stage ran again from the tree of lane-r5 (same stamps, frozen
RTL 5079ccc, flow inputs of ababdfd), on 8 threads, with control's repair
beside it on 7. The router wrote a database after each pass
(``set_debug_level DRT snapshot 1``, passed as ``PRE_DETAIL_ROUTE_TCL`` on
make's command line, which changes no stamp), so that a stopped route can be
looked at and taken up again. The global route took 8 min 15 s; its result
equalled lane-r5's, and every pass of the detailed route gave lane-r5's
marker count up to pass 12.

The detailed route ended clean after 19 passes in 3 h 42 min (peak 19.2 GB):

======  ==============  ========  ======  ==============  ========
Pass    Kind            Markers   Pass    Kind            Markers
======  ==============  ========  ======  ==============  ========
0       optimization    27,471    10      guides          69
1       optimization    7,297     11      guides          66
2       optimization    6,257     12      guides          66
3       optimization    1,145     13      stubborn        5
4       optimization    560       14      guides          3
5       optimization    278       15      guides          3
6       optimization    211       16      stubborn        11
7       optimization    181       17      optimization    11
8       optimization    135       18      guides          0
9       optimization    95
======  ==============  ========  ======  ==============  ========

Pass 13, the stubborn-tile pass at which lane-r5 was stopped after 35
minutes, took 30 min and removed 61 of the 66 markers. The lane therefore
routes clean on its floorplan and reserves; what it lacks is time, since
passes 10 to 16 work on a few tiles near the write buffers on one or two
threads.

2 The lane's routed layout before repair, judged by sign-off
============================================================

The routed layout (``5_3_fillcell.odb``) was finished to GDS in a flow
variant of its own (``r6raw``: ``do-finish do-gds``, 4 threads) and judged
by one ``signoff run`` into ``build/signoff/sgc_lane_r6raw``. 25 checks pass,
among them ``drc``, ``lvs``, ``routing``, ``equiv``, ``rtl``, ``gatesim``,
``ir``, ``power``, ``bench``, ``coverage`` and ``mutants``. It fails on:

- ``slack``: setup -43.4 ps at SS, ``u_wrbuf1/count[1]`` to
  ``u_wrbuf1/wr_data[11]`` (18 of 20,262 endpoints, -0.28 ns in all);
  output ``wr0_data[170]`` -7.2 ps (6 endpoints); hold -12.0 ps at FF and
  -4.1 ps at TT from ``cfg_port_sel[3]`` into ``port_sel_q[3]`` (42
  endpoints at FF), and -0.7 ps at SS from ``rst_n`` into ``lane_rst_n``.
- ``electrical``: 83 pins over the 320 ps slew limit at SS (59 at TT, 69 at
  FF), worst 435.4 ps at ``u_wrbuf1/_6820_/A2``.
- ``clocks``: clock slew 88.0 ps at TT (limit 60) on 12 of 9,951 clock pins,
  worst ``u_wrbuf1/side_store[2][14]``.
- ``record``: the variant has no row in ``runs/signoff.csv``.

Excerpt of the run's summary line::

  SIGNOFF FAIL sgc_lane_r6raw (not signed off): 25 passed; failed: slack,
  clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
  levels, faults

The repair stage's extraction read the same layout at -43.4 ps setup and
-12.5 ps hold, so the flow's extracted figures and sign-off's agree within
0.5 ps, as they did on control (ctrl-r6).

3 The repair stage, changed
===========================

``flow/scripts/route_repair.tcl`` and the ``repair-LEVEL`` rule changed as
follows; each change answers a measurement of this pass.

- A partition repairs both corners in one round (``CORNERS="slow fast"``,
  the one extraction read for each corner) and routes once. The router
  passes over the whole block in each pass however small the change, about
  15 minutes a pass on control, so two rounds cost two routes. The top keeps
  one corner a round for its divided clock.
- The slew margin after extraction is 10% and the hold margin 10 ps. With
  the shared 30% control's repair found 176 slew violations where sign-off
  reads 28, and inserted 173 buffers; with 10% it found 10 and inserted 8.
- Hold endpoints that ``repair_timing`` leaves get a BUFx2 RVT on their own
  pin while their setup slack is at least 22 ps (FLW-0946). On control,
  ``repair_timing -hold`` inserted nothing on the 55 inputs from the lanes
  that missed hold at FF by up to 7.8 ps, although their setup slack at SS
  was 23 to 36 ps (RSZ-0064).
- Pins over the slew limit less the margin that ``repair_design`` leaves
  (it falls back on wire-load models after extraction, EST-0027 and
  RSZ-0075) get a BUFx4 beside them that drives them alone (FLW-0947), and a
  last pass of design and setup repair follows.
- The router writes a database after each pass into
  ``drt_snapshots_repair_CORNERS`` and a marker report after each pass.
- A route stopped by DRT-1231 (a pin without an access point) destroys the
  wires of the nets on that cell and on every cell within 2 um and routes
  again, up to four times (FLW-0949).

Both added buffer steps were tried on control first: the hold buffers alone
took setup to -4.6 ps and left 8 slew pins, which the slew buffers and the
last setup pass took back.

4 The repair stage on control, run ctrl-r7
==========================================

The round ran on ctrl-r6's routed layout (``5_3_fillcell.odb``, 7 threads):

==================================================================  ==========  ==========  ==========
Step                                                                Setup (ps)  Hold (ps)   Slew pins
==================================================================  ==========  ==========  ==========
extracted, before repair                                            -91.8       -7.8        28
4 clock-sink buffers for 21 sinks
repair_design: 8 buffers on 10 nets
repair_timing -setup: 240 resized (207 by Vt), 3 buffers, 3 clones  +0.07
repair_timing -hold: nothing inserted                                           -7.8
56 hold buffers                                                     -4.6        +1.6        8
4 slew buffers for 26 pins, last setup pass (12 by Vt)              +0.1        +1.6        0
==================================================================  ==========  ==========  ==========

The figures are the flow's on the extracted parasitics with estimates for
the changed nets. Legalization moved no unchanged cell (largest move of a
changed cell 1.7 um); 306 cells are new, resized or moved, and 817 nets were
routed again.

The detailed route is incremental: nets that keep their wires stay fixed in
the first three passes, and only the 817 nets are routed there. It still
passes over the whole block, and the new nets' shorts against the fixed
wires are left to the later passes:

=========  ===============================================  =========================
Attempt    Markers after passes 0, 1, 2                     Stop
=========  ===============================================  =========================
1          8,499                                            DRT-1231 in pass 1 on
                                                            ``u_cplseq/host_q[9][3]``
                                                            SE; 189 nets freed
2          7,367, 6,331                                     DRT-1231 in pass 2 on
                                                            ``u_descq/in_data_q[1][14]``
                                                            SI; 239 nets freed
3          9,977, 9,489, 9,481; then 7,931, 6,720,          ended after 64 passes with
           6,462, 6,406, ... 6,290 after pass 13                    6,289 markers
=========  ===============================================  =========================

Neither register named by DRT-1231 was changed by the repair: each has the
master and location of the routed layout (read from both databases). Their
scan pins sit on nets that the hold buffers changed. Each attempt cost 30 to
40 minutes before the error. The third attempt stalled: from pass 14 on its
passes took no time and left 6,289 markers, and the router stopped at its
64th pass. The repair stage then wrote the layout, whose extraction read
setup -305.4 ps, hold -0.3 ps, 55 slew and 5 capacitance misses, and the
final stage ran on it. That layout is not a result: the repair stage now
fails when the route leaves markers (FLW-0950), and its stamps were removed.
Control was not judged by sign-off in this pass. The cause of the stall has
not been found; the marker report of the last pass is in the run's reports.

The lane's round was run again later, beside it, to see its route: it stopped
once on DRT-1231 in pass 0 (``rsp_data_q[211]`` SE, 155 nets freed), and the
second attempt converged normally, with 8,826, 1,183, 827, 287, 209, 150,
125, 110 and 81 markers after passes 0 to 8. (This record first said that
it was stopped there; it was not. It ended clean after pass 12, and its
result is run lane-r7 in ``route_repair_pass.rst``.)

5 The repair stage on the lane (trial)
======================================

The round ran on lane-r6's routed layout on 8 threads, and was first stopped
at the start of its detailed route, since the machine had no memory for a
second route beside control's (its later route is in section 4):

=============================================  ==========  ==========  ==========
Step                                           Setup (ps)  Hold (ps)   Slew pins
=============================================  ==========  ==========  ==========
extracted, before repair                       -43.4       -12.5       92
11 clock-sink buffers for 37 sinks
repair_design: 104 buffers on 109 nets
repair_timing -setup: 20 resized               -6.1
repair_timing -hold: 93 buffers                            -12.5
38 hold buffers                                -6.1        -6.4        3
55 slew buffers for 110 pins, last setup pass  +0.2        -6.4        0
=============================================  ==========  ==========  ==========

322 cells are new, resized or moved, and 594 nets would be routed again. The
setup that the repair left is at the write buffer's clock gate enable
(``u_wrbuf0/_8437_/ENA``, from ``wr0_ready``), which the repair took to +0.2
ps. The hold that it left (-6.4 ps) is on ``port_sel_q[3]`` from
``cfg_port_sel[3]`` and the other inputs whose setup slack is under the 22
ps that the hold buffers keep; these need the port registers' clock closer to
the mean arrival, not more delay.

6 Not run
=========

Control's and the lane's routes after repair, their GDS, sign-off and
views; the top's detailed route, repair and sign-off; flat timing; the ECO
stage on the routed lane; the hand-off views. The lane's routed layout
before repair (section 2) is the first routed lane on the frozen RTL and the
base that the ECO stage needs once the lane is repaired.
