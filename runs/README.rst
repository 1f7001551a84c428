.. =============================================================================
.. README.rst : table of runs
.. =============================================================================

====
Runs
====

Every flow run that decided something is listed below, with its record. Timing
is at SS (0.63 V, 100 C) in mode ``func``, with 28 ps setup uncertainty and 5%
derates, on estimated parasitics and ideal clocks until a clock tree is built.
Area is the placed standard-cell and macro area that the flow reports. A dash
means that the stage was not reached.

=========  =======  ====================  ========  ===========  ======  ========  =====  ============
Run        Commit   Stage reached         WNS (ps)  TNS (ps)     Hold    Overflow  DRC    Area (um2)
=========  =======  ====================  ========  ===========  ======  ========  =====  ============
lane-p0    67770d3  global placement      -165      -28,349      --      --        --     7,281
lane-p1    d71b6d1  detailed placement    -59       -155         --      --        --     7,318
lane-p2    d71b6d1  detailed placement    -6.9      -26          --      --        --     7,318
lane-p3    5584fa1  detailed placement    0.0       0            --      --        --     7,318
ctrl-p1    cafc7f1  detailed placement    -133      -46,919      --      --        --     --
ctrl-p2    8d9463b  detailed placement    -73       -18,875      --      --        --     --
ctrl-p3    9456d81  detailed placement    -65       -3,175       --      --        --     --
ctrl-p4    44b8e7a  detailed placement    -67       -3,887       --      --        --     --
ctrl-p5    5584fa1  detailed placement    -3.5      -3.5         --      --        --     10,151
top-p1     6dc8d81  detailed placement    0.0       0            --      --        --     83,963
lane-r1    5d457c9  detailed routing      -16.1     --           -0.8    0         --     --
ctrl-r1    5d457c9  GDS, sign-off         -98       -6,037       -17     0         0      10,590
lane-r2    8b40155  detailed routing      -104.5    -663         --      0         --     --
ctrl-r2    8b40155  GDS, sign-off         -89.7     -4,458       -7.3    0         0      10,916
top-r1     32a4675  detailed routing      -585      -25,830      --      0         --     --
bench-r2   072e4f7  bench, coverage       --        --           --      --        --     --
ctrl-r3    dbff579  GDS, sign-off         -89.7     -4,458       -7.3    0         0      10,916
lane-r3    e31adeb  GDS, sign-off         -35.0     -1,431       -7.9    0         0      7,989
top-r2     949cd6c  global routing        -452.9    -20,716      --      0         --     --
top-r3     ec91565  GDS, sign-off         -500.1    -16,870      -177    0         15     84,539
ctrl-r4    6e0e6d9  GDS, sign-off         -93.0     -2,083       -31.6   0         0      10,920
top-r4     63eb3ec  GDS, sign-off         -324.4    -90,990      -179    0         0      84,600
ctrl-r5    c026f7d  detailed routing      -2.5      -10          -11.3   0         --     --
lane-r4    bb4cf83  detailed routing      +0.1      0            -20.6   0         --     --
top-t1     1ab6f1e  global routing        -285.5    -7,483       --      487       --     84,777
top-t2     1ab6f1e  global routing        -234.4    -11,514      --      0         --     --
top-t3     d8b2ed8  global routing        -131.5    -30,104      --      0         --     --
lane-r5    ababdfd  detailed routing      +0.1      0            -20.6   0         66     7,900
ctrl-r6    ababdfd  GDS, sign-off         -91.8     -3,847       -7.6    0         0      10,854
top-r5     ababdfd  global routing        -6.9      -36          +1.8    0         --     85,202
lane-r6    ababdfd  GDS, sign-off         -43.4     -282         -12.0   0         0      --
ctrl-r7    68490c9  detailed routing      +0.1      0            +1.6    0         6,289  --
lane-r7    68490c9  GDS                   -57.5     -824         -115.4  0         0      --
ctrl-r8    0fb588c  GDS, sign-off         -198.5    -15,630      +1.3    0         0      --
lane-r8    0fb588c  GDS, sign-off         -10.1     -114         -137.0  0         0      --
ctrl-r9    cfdfd9b  GDS, sign-off         -149.1    -4,690       -4.3    0         0      --
lane-r9    831ac0b  detailed routing      +0.7      0            --      0         2      --
ctrl-r10   808265e  GDS, sign-off         -51.4     -634         -15.8   0         0      --
lane-r10   404dad9  detailed routing      -9.4      --           -15.7   0         35     --
top-t4     5124991  global routing        -155.9    -20,658      -61.6   0         --     --
ctrl-r11   404dad9  GDS, sign-off         -35.6     -400         -13.2   0         0      --
lane-r11   02844c7  detailed routing      +2.4      --           -10.8   0         18     --
ctrl-r13   02844c7  detailed routing      +2.6      --           +1.0    0         11823  --
ctrl-r14   817d803  detailed routing      +2.6      --           +1.0    0         10745  --
top-t5     fd93e47  global routing        -134.3    -183         -47.7   0         --     --
ctrl-r15   d8feb4a  GDS, sign-off         -47.4     -1,044       -1.8    0         0      --
lane-r12   12ccd39  GDS, sign-off         -2.1      -3.5         +6.6    0         0      --
ctrl-r16   12ccd39  GDS, sign-off         -0.14     -0.39        +9.3    0         0      --
ctrl-r17   27b1914  GDS, SIGNOFF PASS     +5.6      0            +9.5    0         0      --
lane-r13   27b1914  GDS, sign-off         -2.8      -4.5         +6.7    0         0      --
eco-r13    3772600  GDS, sign-off         -2.1      -2.9         +6.7    0         0      --
bench-r3   47a5079  bench, coverage       --        --           --      --        --     --
ctrl-r18   e619ba3  GDS, SIGNOFF PASS     +4.4      0            +6.7    0         0      --
lane-r14   e619ba3  GDS, sign-off         -15.0     -27.7        -2.8    0         0      --
top-r6     e619ba3  global routing        -157.9    -277         -170.1  0         --     --
eco-r14    e619ba3  GDS, sign-off         -15.1     -27.8        -2.8    0         0      --
lane-r15   4348196  GDS, sign-off         +3.9      0            -0.17   0         0      --
eco-r15    4348196  GDS, SIGNOFF PASS     +3.9      0            +0.4    0         0      --
lane-r16   0788a3f  GDS, SIGNOFF PASS     +4.3      0            +0.99   0         0      --
eco-r16    f877456  GDS, SIGNOFF PASS     +4.3      0            +0.99   0         0      --
ctrl-r19   0788a3f  GDS, SIGNOFF PASS     +4.4      0            +6.7    0         0      --
top-r7     f877456  GDS, sign-off         -124.8    -2,659       -90.4   0         0      --
top-r8     3fc5e0d  GDS, sign-off         -107.0    -8,748       -125.6  0         0      --
top-r9     ec3f763  detailed routing      -24.3     -70          -5.3    2,506     8,959  --
eco-r17    cd8af1f  GDS, SIGNOFF PASS     +4.3      0            +0.99   0         0      --
top-r10    cd8af1f  detailed routing      -24.3     -70          -5.3    2,506     9,527  --
top-r11    45b66a4  GDS, sign-off         -113.0    -9,712       -0.08   0         0      --
top-r12    4ba0848  GDS, sign-off         -116.6    -6,847       +0.24   6         0      --
lane-r17   ce58b80  GDS, SIGNOFF PASS     +4.3      0            +0.99   0         0      --
ctrl-r20   ce58b80  GDS, SIGNOFF PASS     +4.4      0            +6.7    0         0      --
top-r13    ce58b80  detailed routing      --        --           --      --        --     --
lane-r18   5e64844  GDS, SIGNOFF PASS     +4.3      0            +0.99   0         0      --
ctrl-r21   5e64844  GDS, SIGNOFF PASS     +4.4      0            +6.7    0         0      --
top-r14    5e64844  closure-stage route   --        --           --      0         1      --
=========  =======  ====================  ========  ===========  ======  ========  =====  ============

Hold, global-route overflow and DRC are judged only after the clock tree and
routing. For ctrl-r1 to ctrl-r3 and lane-r3 the slack is the sign-off run's (SS setup,
FF hold); for lane-r1, lane-r2 and top-r1 it is the flow's at global route,
since their routing did not end in the session; the same holds for top-r2.
For top-r3 and top-r4 the slack is the sign-off run's (SS setup and hold), DRC is the
detailed router's marker count, and the area includes the five partitions. For ctrl-r4 the hold is at SS. bench-r2 is the bench,
coverage and mutant run of every level (``runs/mutants.rst``). For ctrl-r5 and
lane-r4 the slack is the flow's at global route, since their detailed routing
did not end in the session. The trials top-t1 to top-t3 ran on the partitions'
views from their trees; their slack is the flow's after the tree (top-t1) or
during the repair at global route (top-t2, top-t3), under the flow's
two-corner constraints, in which the divided clock mixes the corners.
For lane-r5 the slack is the flow's at global route and DRC is the marker
count after the last finished pass of a detailed route that had not ended.
For ctrl-r6 the slack is the sign-off run's on the routed layout before the
repair stage (SS setup, FF hold), judged from a folder of its own. For top-r5 the slack is read after the tree in sessions of one corner
each (SS setup, FF hold) on the partitions' tree views, and the area includes
the five partitions. For lane-r6 the slack is the sign-off run's on the
routed layout before the repair stage (SS setup, FF hold), judged from a
folder of its own; its detailed route ended clean. For ctrl-r7 (the repair
stage on ctrl-r6's routed layout, flow of the commit that records it) the
slack is the flow's after the repair on extracted parasitics with estimates
for the changed nets, and DRC is the marker count at which its third
incremental route stalled; that layout is not a result. For lane-r7 (the repair
stage on lane-r6's routed layout, flow of 68490c9) the slack is the flow's on
the extraction of its route after repair, which ended clean; it was finished
to GDS and not judged by sign-off. For ctrl-r8 and lane-r8 (the repair stage
on ctrl-r6's and lane-r6's routed layouts, flow of 0fb588c) the slack is the
sign-off run's on the final database (SS setup; hold at SS for the lane,
the worst corner at control). ctrl-r9 was built from synthesis in an empty
build folder with the flow of cfdfd9b, whose repair stage routes every
signal net again; its slack is the sign-off run's (SS setup, FF hold), after
its five memory clock nets were renamed in place (``full_reroute_pass.rst``,
section 1). For lane-r9 (the same rebuild, flow of 831ac0b) the slack is the
flow's at global route and DRC is the marker count of its detailed route,
which had not ended when the record was written. ctrl-r10 (flow of 808265e,
setup repaired with 50 ps in hand before routing) was judged by sign-off on
its routed layout before the repair stage (SS setup, SS hold), finished to
GDS in a copy of its build folder; its repair stage's result is in the
record.

From ctrl-r11 and lane-r10 on (flows of 404dad9 and later) the partitions
have no repair stage after routing. ctrl-r11's slack is the sign-off run's
(SS setup, FF hold). For lane-r10 the slack is the flow's at global route
and DRC the marker count after pass 10 of its detailed route, which the
machine's memory stopped (``margin_pass.rst``, section 3). top-t4 ran in a
copy of the repository on views of the partitions' trees of this pass; its
slack is the flow's after the repair at global route, in the two-corner
session (setup at SS, hold at FF).

For lane-r11, ctrl-r13 and ctrl-r14 (``hold_budget_pass.rst``) the slack is
the flow's at global route after its hold pass, and DRC the marker count
after the last finished pass of a detailed route that was stopped
unfinished. top-t5 ran in a copy of the repository (404dad9 with the clock
balance of fd93e47) on top-t4's placement and views; its slack is the
flow's after the repair at global route in the two-corner session, its TNS
that of the 8 failing endpoints. ctrl-r15's slack is the sign-off run's (SS
setup; the hold column is shift mode at FF, since functional hold passes).
For lane-r12 and ctrl-r16 (``vt_pass.rst``; route stage with the flow of
f05a2c3, repair stage with that of 12ccd39) the slack is the sign-off run's
(SS setup, FF hold, both modes). ctrl-r17 and lane-r13 are their routed
layouts with the repair stage of 8b653c9 (control) and 27b1914 (the lane),
which 27b1914 names for both since control's step opened no setup net;
slack is the sign-off run's. eco-r13 is the ECO stage on lane-r13's final
database; its slack is the sign-off run's of ``signoff/sgc_lane_eco.toml``.

bench-r3 is the function checks of every level and of the ECO revision on
the final bench of the RTL freeze 49c8e0f (``mutants.rst``). ctrl-r18 and
lane-r14 were built from synthesis in an empty build folder on that RTL
(``mend_pass.rst``); their slack is the sign-off run's (SS setup, FF hold,
both modes). lane-r15 is lane-r14 with the closure stage of 4348196; its
hold column is output hold at FF, since register hold passes. eco-r14 and
eco-r15 are the ECO stage on lane-r14's and lane-r15's final databases,
judged by ``signoff/sgc_lane_eco.toml``. top-r6 ran on the views of ctrl-r18
and lane-r14; its slack is the flow's during the repair at global route in
the two-corner session (setup after the setup repair, hold before the hold
repair), and it was stopped there.

lane-r16 is lane-r14's routed layout with the closure stage of 0788a3f,
which also takes outputs under 2 ps of hold; eco-r16 is the ECO stage on
its final database, judged by ``signoff/sgc_lane_eco.toml`` as committed in
f877456. Their slack is the sign-off run's (SS setup, FF hold, both modes).
ctrl-r19 is ctrl-r18's layout, whose closure stage ran again with the
script of 0788a3f and added no cell; its slack is the sign-off run's.
top-r7 was built from synthesis on the views of lane-r16 and ctrl-r19 with
the flow of f877456; its final stage ran by hand on the route of its slow
repair round, and its slack is the sign-off run's (SS setup, FF hold);
its DRC count is that of the sign-off command's DRC run of its own.
top-r8 was built from synthesis on the same views, to detailed routing
with the flow of 3e6415b and through its repair round and final stage
with that of 3fc5e0d; its slack is the sign-off run's with the timing,
clock and electrical checks alone (SS setup and TNS, SS hold; FF hold
-90.3 ps), and its DRC count is the detailed router's.
top-r9 and top-r10 are the top's closure stage on top-r8's repair round;
their slack is the closure session's on its estimates (both corners, SS
setup and TNS, worst hold), their overflow the global route's of the
changed nets, and their DRC count the detailed router's markers when the
route was stopped (top-r9 after its fifth pass, top-r10 after its second);
neither made a final database. eco-r17 is the ECO stage on lane-r16 built
again by make; its slack is the sign-off run's.
top-r11 is the closure stage of 45b66a4 on top-r8's repair round (clk_axil
delayed to clk_core's arrival, delay cells for hold, no tree rebuilt, the
changed nets routed between the others' wires) and the final stage; its
slack is the sign-off run's with the timing, clock and electrical checks
(SS setup and TNS, FF hold in func; in shift hold is -63.7 ps at FF), its
overflow the global route's of the changed nets and its DRC count the
detailed router's. Three earlier attempts of top-r11 were stopped in the
closure stage (``top_clock_pass.rst``, section 3).
top-r12 is the closure stage of 4ba0848 on top-r8's repair round (the
registered reset's trunk shortened, slew and setup repaired, delay cells for
hold at FF and in shift), its route finished by hand with the marker step
and the final stage (``top_trunk_pass.rst``, section 3); its slack is the
sign-off run's with the timing, clock and electrical checks (SS setup and
TNS, worst hold of every mode and corner), its overflow the global route's
of the changed nets (six, left to the detailed router) and its DRC count
the detailed router's.

lane-r17, ctrl-r20 and top-r13 are ``make signoff`` on a clean checkout
of ce58b80, and lane-r18, ctrl-r21 and top-r14 on one of 5e64844 on a new
machine (``clean_build_pass.rst``); the partitions' slack is the sign-off
run's (SS setup, worst hold). top-r14 was taken on in the same build folder
(sections 4 and 5 there): its overflow is its global route's, and its DRC
count is the closure stage's detailed route's last pass when recorded; it
has no sign-off figure.

Records:

- ``lane_placement.rst``: lane-p0 to lane-p3.
- ``ctrl_placement.rst``: ctrl-p1 to ctrl-p5.
- ``top_placement.rst``: top-p1, with its WNS under the flow's constraints.
- ``hazard_split.rst``: the hazard tracker's check-and-insert placed alone.
- ``first_layout.rst``: lane-r1 and ctrl-r1, scan stitching, clock trees,
  routing and control's first sign-off run.
- ``full_pass.rst``: lane-r2, ctrl-r2 and top-r1, the lane's routing
  congestion, the top's clock tree and control's second sign-off run.
- ``routing_pass.rst``: lane-r3, ctrl-r3 and top-r2, the lane's placement,
  hold margin and routing reserve, its first GDS and sign-off run, and the
  cause of control's ``rtl`` check.
- ``top_pass.rst``: top-r3, the top's first GDS and sign-off run on the
  routed partitions' views, flat timing, the confirmed cause of control's
  ``rtl`` check, and a repair after routing that was taken out again.
- ``rebuild_pass.rst``: ctrl-r4 and top-r4, the RTL change of the freeze,
  the top's grid, bump model, pins and lockup latch, and a threshold-voltage
  swap on the routed lane that was not taken.
- ``closure_pass.rst``: the RTL changes after the review of the first full
  pass, lane-r4's global-route reserves, ctrl-r5, and the top's clock
  trials top-t1 to top-t3.
- ``eco_pass.rst``: lane-r5 and ctrl-r6, whose detailed routes stalled in
  their stubborn-tile passes, top-r5 on the frozen RTL with the balanced
  clock, and the first runs of the ECO revision.
- ``repair_pass.rst``: lane-r6, whose detailed route ended clean, its
  sign-off before repair, the repair stage's changes and its rounds on
  control (ctrl-r7) and the lane.
- ``route_repair_pass.rst``: lane-r7, the causes of its figures and of
  ctrl-r7's stall, the repair stage's second version, and ctrl-r8 and
  lane-r8 with their sign-off runs.
- ``full_reroute_pass.rst``: the tree's memory clock buffers, control's
  GRT-0183, the repair stage's route of every signal net (ctrl-r9 and its
  sign-off run), the ECO stage in phases, lane-r9 and ctrl-r10.
- ``margin_pass.rst``: the partitions without the repair stage, with
  margins and a hold pass before routing (ctrl-r11, ctrl-r12, lane-r10),
  the top's trial top-t4 and the ECO revision's synthesis.
- ``hold_budget_pass.rst``: the hold split between levels, clock leaves
  routed on the clock layers, the top's shared clock delay (lane-r11,
  ctrl-r13 to ctrl-r15, top-t5).
- ``vt_pass.rst``: the lane without the tree's non-default rule, the
  threshold-voltage swaps and the repair of the slew nets on the routed
  partitions, the hold split at the reset input and in shift (lane-r12,
  ctrl-r16, ctrl-r17 signed off, lane-r13).
- ``mend_pass.rst``: the RTL mends of 49c8e0f, ctrl-r18 signed off,
  lane-r14, the closure stage and lane-r15, the ECO runs eco-r14 and
  eco-r15, top-r6, and the pending rows keyed to items.
- ``last_miss_pass.rst``: the closure stage's output margin, lane-r16 and
  eco-r16 signed off, ctrl-r19 and the top on them.
- ``top_balance_pass.rst``: what top-r7 showed on its clock taps and on
  the slew at the partitions' pins, the top's balance on the routed
  layout, and top-r8 through its repair round.
- ``top_close_pass.rst``: what top-r8 showed on its setup and
  AXI4-Lite hold misses, the top's closure stage, top-r9 and top-r10,
  eco-r17, and the top's level checks on top-r8.
- ``top_clock_pass.rst``: clk_axil's place in the top's tree and the
  hold from ``axil_rst_n``, the shift exception at a scan flop's D input,
  the closure stage's three sessions, and top-r11 with its sign-off.
- ``top_trunk_pass.rst``: the families of top-r11's setup misses, the
  registered reset's trunk, the closure stage's four sessions and marker
  step, and top-r12 with its sign-off and level checks.
- ``clean_build_pass.rst``: ``make signoff`` on a clean checkout, twice:
  lane-r17 and ctrl-r20 signed off, and top-r13; lane-r18 and ctrl-r21
  signed off, and top-r14 through its repair stage into its closure stage's
  route.
- ``mutants.rst``: the mutant checks and the judgement of each survivor.
- ``first_synthesis.rst``: cell counts of every level and the choice of
  ``HAZ_ENTRIES``.
