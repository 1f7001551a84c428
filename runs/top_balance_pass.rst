=====================================================
The top's clock taps, its repair round and pin slews
=====================================================

The partitions stand as signed off (lane-r16, eco-r16, ctrl-r19); nothing
in them was built again in this pass. The top was read on run top-r7's
final database and sign-off extraction, its flow was changed where the
reading showed a cause, and it was built again from synthesis (top-r8).

1 What was read on top-r7
=========================

All figures in this section are from probes on top-r7's final database
(``6_final.odb``) with sign-off's SS extraction, one corner loaded.

Clock taps. The balance after the tree sets every top register leaf,
clock gate and partition clock pin to one arrival on placement estimates
(676.5 ps in top-r7). On the final placement those estimates still read
the 61 taps at 671.3 to 696.3 ps; the extraction reads them at 691.2 to
828.4 ps, 66.3 ps later on the mean (standard deviation 35.5 ps, and a
correlation of 0.14 between the two readings). The difference sits on the
long tree nets: the net from ``sgc_share_913935`` to 14 leaf buffers read
101.5 fF extracted against 69.5 fF estimated, and the next leaf buffer's
stage took 113.2 ps against 61.3 ps; the trunk ``clkbuf_1_1_0_clk`` took
104.2 ps against 55.0 ps; a wire buffer on the way to ``u_ctrl``, 121.3 ps
against 46.7 ps. Those nets run on M4 and M5, and the extraction gives them
about 44 ohm/um and 0.32 fF/um on the mean, where the estimate takes M5's
19.3 ohm/um and 0.17 fF/um.

Scaling the estimate's clock wire values moved the mean, not the spread:

==========================  ================  ===============  ===========
clock wire values           mean difference   std. deviation   correlation
==========================  ================  ===============  ===========
M5's (the flow's)           +66.3 ps          35.5 ps          0.14
1.25 times M5's             -8.0 ps           32.2 ps          0.48
1.5 times M5's              -90.8 ps          48.7 ps          0.45
the extraction's means      -290.3 ps         123.0 ps         --
==========================  ================  ===============  ===========

(difference: extracted less estimated arrival, over the 61 taps)

So the spread is net by net, and only a balance on the routed layout can
remove it. The latest taps were the clock gates of the switch's write
stages (780 to 828 ps) and of the west port registers (785 to 794 ps),
and ``u_ctrl``'s pin (809.8 ps); the lanes' pins read 691 to 700 ps.
top-r7's worst setup path launched from ``core_reset_n``'s register at
810 ps, its hold misses were the lanes' write outputs into
``u_switch/u_wr1_stage0`` (gate at 826.5 ps), and its port skew came from
the same spread.

Slew at the partitions' pins. The timing views of the partitions carry no
slew limit on their pins, so neither the flow's repair nor the slew check
looks at the slew there. On top-r7 the lanes' 2,168 fabric-side input pins
read 516 ps of slew on the mean at SS and up to 1,492.8 ps
(``u_lane0/rsp0_data[51]``, one BUFx4 driving the four lanes over 126 fF),
against the libraries' 320 ps. This is the cause that flat timing showed:
it reads the lane's first cell behind such a pin (a hold delay cell) with
the slow edge, where the lane's view gives a scalar setup time.

2 Changes to the top's flow
===========================

- The balance after the tree estimates clock wires at 1.25 times M5's
  values (``flow/sgc_top/post_cts.tcl``), the factor whose mean error was
  smallest above.
- The repair stage of the top runs one round with both corners loaded, as
  the partitions' rounds did, in a script of its own
  (``flow/sgc_top/route/route_repair.tcl``; the shared script is an input of
  the partitions' stages and stays unchanged). The round first balances the
  taps again on the extraction (``flow/sgc_top/route/route_balance.tcl``),
  then repairs as before, and routes only the nets that it changed; top-r7's
  full route after its slow round took 15.6 minutes of global and 83
  minutes of detailed routing and turned 12 slew pins into 652.
- The balance on the routed layout takes as its target the median arrival
  of the taps that have no delay buffers of their own (the clock gates and
  a few leaves), since those can only be made later. Later taps lose
  buffers from the delay chains that the first balance shared between taps,
  where every tap below is late, then from their own chains; earlier taps
  get buffers beside their own chain's last buffer, or before their loads.
  A buffer is taken out only where the nets that change join two delay
  buffers side by side, or (the last of a tap's own chain) lead to the tap's
  loads. A first form that took out whole chains put registers onto the
  shared nets above them, and the estimates of those nets made the taps on
  them up to 58 ps later. On top-r7's final database the trial took setup
  from -133.9 to -112.8 ps and hold at FF from -90.4 to -67.6 ps, with
  taps at 755.3 to 828.4 ps against a target of 765.6 ps (0 shared and 5
  own buffers taken out, 77 put in); the rest of setup there was on data
  paths that top-r7's slow round had lengthened, and on the AXI4-Lite
  outputs, which a session with both corners reads late.
- The estimator is set up on the placement before the extraction is read:
  ``est::estimate_parasitic_net`` on a changed net stopped the session with
  SIGSEGV (in ``computeAverageCutResistance``) when no estimate had run
  before it.
- The closure stage (``flow/scripts/route_close.tcl``) now also follows the
  top's repair stage, on the round's route and extraction.
- The top's constraints set the libraries' 320 ps slew limit on every pin
  of the design (``set_max_transition 320 [current_design]``), so that the
  partitions' pins have one. On top-r7's final placement the line put 791
  partition pins over the limit on estimates, and the resizer's design
  repair cleared them with 904 buffers on 460 nets. Sign-off reads the
  line too: ``signoff run signoff/sgc_top.toml --only lock,sdc,electrical``
  on top-r7's final database with the new constraints failed slew on
  2,413 pins at SS (1,794 at TT, 1,732 at FF, in both modes), the worst
  ``u_lane0/rsp0_data[51]`` at 1.493 ns, where top-r7's own sign-off had
  read 652.
- The top runs with 12 threads.

The partitions' stamps were checked against these changes: copies of their
stamps in a scratch build folder all read up to date.

3 The top, top-r8
=================

top-r8 is the top built from synthesis on the views of lane-r16 and
ctrl-r19 (12 threads, nice 4): synthesis to detailed route with the flow
of commit 3e6415b, the repair stage with that of 3fc5e0d (the two differ
only in the repair stage's scripts and the Makefile). A first start at
f20846e, without the slew line, was stopped in its global-route stage
and built again once the line was in.

=============================================  ==========  ==========  =========
Step (flow's figures; SS unless named)         Setup (ps)  Hold (ps)   Slew pins
=============================================  ==========  ==========  =========
tree stage, after its repair (both corners)    -108.0      -9.0        --
global route, after its repair (SS alone)      -40.2       -14.6       --
detailed route, extracted (both corners)       -94.5       -66.9       201
after the balance on the routed layout         -115.1      -62.3       201
after the round's repair (estimates)           -68.8       +10.0       7
changed nets routed, extracted (both corners)  -107.0      -6.6        91
=============================================  ==========  ==========  =========

- Placement: the design repair, with the new slew limit on the
  partitions' pins, put in 4,221, 1,240 and 355 buffers in its three
  passes (1,654, 659 and 187 slew misses); the design was 84,741 um2
  (67%) after detailed placement.
- Tree stage: the balance after the tree (clock wires at 1.25 times M5's
  values) set 64 taps to 764.0 ps (the latest partition end, ``u_ctrl``)
  with 226 shared and 194 own delay buffers, 758.3 to 781.9 ps on its
  estimates. The stage's repair, with both corners loaded, put in 2,008
  hold buffers (1,462 in top-r7). Its worst setup, -108.0 ps into
  ``axil_reset_core_n``, is an input on clk_axil, whose latency a session
  with both corners reads wrong.
- Global route: 2,730 buffers for 1,838 slew misses on the routes'
  estimates; no overflow. Detailed route ended clean in 65 minutes
  (peak 23.3 GB).
- Routed, the taps read 671.5 to 873.1 ps at SS. The 30 taps without
  delay buffers of their own gave the target 770.5 ps; the partitions read
  715.1 to 746.7 ps. The balance took out 14 shared and 12 own buffers
  and put in 94, and left the taps at 762.2 to 873.1 ps: the clock gates of
  the switch's second fabric port (844 to 851 ps) and of
  ``u_wr0_stage3`` (870 to 873 ps) have no buffers of their own above
  their gate to take out.
- The round's repair then put in 42 hold buffers and 7 slew buffers, 8
  clock buffers before registers that missed setup, and changed 1,543
  cells (709 of them threshold-voltage swaps in place); 2,897 nets had
  changed pins and the wires of 1,486 were destroyed. Its worst setup on
  its estimates, -68.8 ps, is from ``core_reset_n``'s register (clocked at
  815.5 ps, on a chain of one buffer that the balance cannot take out) to
  the output ``ord_req_ready``.
- The round's global route of the changed nets between the others' wires
  ended with an overflow of 371 and stopped the first session
  (GRT-0116); the guides are now kept with their overflow. In its first
  session the balance also stopped, with EST-0104, as recorded in
  section 2.
- The detailed route of the changed nets read every net's guides and ran
  as long as a full route: its first pass found 29,610 markers (27,577 in
  the route before repair), and it ended clean after 72 minutes, the last
  9 markers on M2 and M3 against the supply rails in the switch's strip
  (x 386 to 416 um, y 40 to 45 um) taking a dozen passes. No antenna
  fault. On its extraction, with both corners loaded, the flow reads
  setup -107.0 ps, hold -6.6 ps and 91 slew pins.

One corner at a time, on the same database and extraction (probes with
the committed constraints, ``scan_en`` free as in the flow):

- SS: setup -107.0 ps into ``u_switch/u_port0/u_req_reg/out_data[25]``,
  on the switch's fabric request, response and write port registers and
  their clock gates' enables (TNS -8.75 ns); hold -125.6 ps into
  ``axil_reset_core_n`` from the input ``axil_rst_n``, every other
  endpoint +32.0 ps or more.
- FF: setup +120.5 ps; hold -90.3 ps into ``axil_reset_core_n``, -15.7 ps
  on the AXI4-Lite readies and valids, -0.2 ps into
  ``u_switch/u_wr1_stage0`` (top-r7: -90.4 ps there, on 1,261 endpoints).

Slew: 76 pins over the limit at SS, 37 at FF. The hold misses on
``axil_rst_n`` and on the AXI4-Lite outputs are those that the round, with
both corners loaded, leaves to sign-off (the constraints take hold from
``axil_rst_n`` and from clk_core to clk_axil out of such sessions); no
one-corner round has repaired them. The setup misses are on data paths
into the switch's port registers, behind clock gates that the balance left
at 800 to 873 ps.

Sign-off on top-r8's final database (``runs/signoff_top_r8.txt``;
``--only lock,corners,parasitics,slack,clocks,electrical``, so no DRC,
LVS, function, power or IR checks):

- setup -106.95 ps at SS from ``core_reset_n`` to
  ``u_switch/u_port0/u_req_reg/out_data[25]``, 214 of 8,311 endpoints,
  -8.75 ns in all (top-r7: -124.8 ps); output setup passes (top-r7:
  -31.6 ps);
- hold -125.6, -100.9 and -90.3 ps at SS, TT and FF in func, and -60.0,
  -54.0 and -53.5 ps in shift, all into ``axil_reset_core_n`` from the
  input ``axil_rst_n`` (1 or 2 of 13,759 endpoints; top-r7: -90.4 ps at
  FF on 1,261 endpoints into the switch's first write stage);
- output hold on the AXI4-Lite readies and valids: -2.4, -10.9 and
  -15.7 ps (func, SS to FF) and -30.2, -34.1 and -37.4 ps (shift);
- slew: 76 pins at SS, 27 at TT and 37 at FF, now with the limit on the
  partitions' pins (top-r7: 652 at SS without it, 2,413 with it);
- port skew passes at SS and TT and misses at FF by 0.7 ps (47.7 ps,
  ``core_reset_n``'s register; top-r7: 71.1 ps at SS);
- parasitics and corners pass.

Flat timing on top-r8's final databases with the flow's parasitics
(``scripts/flat_timing.sh final func_SS``, SS in func only, 592 s): setup
-107.1 ps into ``u_lane3`` and -19.5 to -59.5 ps into the other lanes
(733 endpoints, -20.9 ns in all; top-r7: -568.6 ps), -65.1 ps out of
``u_lane3``; hold -125.6 ps on the input path above. The lanes'
fabric-side inputs take 497.4 to 826.7 ps of their 450 ps budget
(top-r7: 724.0 to 838.8 ps). FF and shift were not run.

The first run also found the pending row for output setup empty. The
top's rows were written again for these items (``signoff/pending``) and
judged by a second run with the same checks: SIGNOFF PARTIAL, with slack,
clocks and electrical open and every failing item under its row. The ECO top was not built
on top-r8; its rows still name top-r7's ECO top.

4 Not done
==========

- top-r8 was judged only by the timing, clock and electrical checks; DRC,
  LVS, the function, power and IR checks and the top's level checks did
  not run on it, and flat timing ran at SS in func only.
- The next steps read from top-r8: a repair round with the slow corner
  alone and one with the fast corner alone after this one (for the setup
  into the switch's port registers and the hold on ``axil_rst_n`` and the
  AXI4-Lite outputs), or the closure stage (``make close-sgc_top``); and
  the clock gates of the switch, whose own trees under the gate arrive 30
  to 100 ps after the target, need an earlier branch or stronger gates.
- The ECO top was not built on top-r8.
- The route of the changed nets after the round took as long as a full
  route, since the detailed router read every net's guides.
- The guards in the repair and closure stages were not seen to fail on a
  bad input.

