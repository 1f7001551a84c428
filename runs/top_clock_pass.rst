==================================================================
The top's divided clock, the shift exception and the closure route
==================================================================

The partitions stand as signed off (lane-r16, eco-r17, ctrl-r19); nothing
in them was built again in this pass. Run top-r8 stays the top's latest
judged layout until a run below says otherwise.

1 The hold miss from axil_rst_n is clk_axil's place in the tree
===============================================================

Probes with one corner a session on top-r8's final database, sign-off's
extraction of it and the flow's constraints (scan_en held by the mode, as
sign-off holds it) read the path from the input ``axil_rst_n`` into
``axil_reset_core_n``, a clk_core register:

- The input's budget counts from a clk_axil register near clk_axil's mean
  arrival (``u_regs/counter[9]``). clk_axil's registers arrive at a mean of
  676.2 ps at SS and clk_core's at 813.7 ps; at FF 487.5 and 578.1 ps. The
  balance after the tree measures clk_core's taps only, and the divider's
  gate and the 80 ps of tree below it left clk_axil 137.5 ps early at SS.
- ``axil_reset_core_n`` is clocked at 820.7 ps (late, SS). The hold miss,
  -125.6 ps at SS, -100.9 ps at TT and -90.3 ps at FF, is that gap, less
  the common path's credit (62.1 ps at SS). It shrinks from SS to FF as
  the clock tree does (0.72 times), which is why the delay cells of runs
  top-r9 and top-r10, which shrink about half as much, met it at no
  corner without breaking setup at SS.

Eight BUFx12 of the tree's kind ahead of the divider's clock gate move
every clk_axil register together:

=======  ========  ========  ========  ========  =====================
buffers  hold SS   setup SS  hold TT   hold FF   clk_core to clk_axil,
                                                 hold FF
=======  ========  ========  ========  ========  =====================
0        -125.6    193.9     -100.9    -90.3     101.4
6        -16.1     71.4      --        -17.8     20.5
7        --        --        --        -5.7      7.0
8        +20.5     +30.5     +13.6     +6.4      -6.5
=======  ========  ========  ========  ========  =====================

(ps; hold and setup into ``axil_reset_core_n`` from ``axil_rst_n``; the
last column is the worst hold from clk_core to clk_axil, paths with 359 ps
of setup at SS)

With eight, clk_axil's mean is 830.9 ps at SS (clk_core 813.7 ps) and
589.8 ps at FF (578.1 ps). The AXI4-Lite ports keep their budgets, which
count from clk_axil's own mean. The hold that clk_core to clk_axil loses is
given back by delay cells at FF (section 3).

Two LVT buffers in place of the last two SLVT ones on ``core_reset_n``'s
clock chain move that register 1.5 ps later at FF and 5.6 ps at SS; it
stood 47.7 ps before the port registers' mean at FF on top-r8, against the
47.05 ps limit.

2 Shift mode: the D input of a scan flop in shift
=================================================

In shift, sign-off's shift mode read hold from ``axil_rst_n`` into
``axil_reset_core_n``'s D at -60.0 ps (SS) on top-r8, and -77.1 ps and
-64.5 ps at SS and FF in the probes with eight clock buffers, where the
input counts from clk_core's mean with a minimum of 0. A delay meeting it
at FF would cost more functional setup than the path has. In shift,
scan_en holds every scan flop's SE at 1 and the flop takes SI, so D is
not captured: ``signoff/sgc_top_shift_scan.sdc`` makes that hold a false
path, read after the shift constraints by both top configurations and by
the flat timing of shift mode, and only where the timer's constant at the
flop's SE is 1.

- With it, a probe with eight clock buffers read shift hold at SS at
  +32.2 ps (worst of the design).
- With the functional constraints, where SE is 0, the file stops:
  ``SE of axil_reset_core_n$_DFF_P_ is 0 in shift, not 1``.
- CI's early sign-off of the synthesized top, whose flop has no SE yet,
  first stopped on it with a TypeError (the lookup gave the timer an
  empty pin); the file now looks the pin up by its library name and makes
  no exception where there is none.
- On top-r8's final database, sign-off's sdc, constrained and exceptions
  checks pass with it (20, 19 and 3 items).

3 The closure stage, three sessions and the route of every net
==============================================================

``flow/sgc_top/close/route_close.tcl`` now runs three sessions on the
repair round's route and extraction, then routes every signal net again:

- main (both corners): the registered reset's buffer tree built again,
  hold and slew repaired; then, twice, the changed cells legalized, their
  nets estimated again and setup and hold repaired once more;
- axil (slow corner alone): the eight clock buffers, put in before the
  constraints are read, then delay cells at the AXI4-Lite outputs and
  other hold endpoints from ``axil_rst_n``, and a list of the setup at SS
  of the endpoints that the next session may delay;
- fast (fast corner alone): delay cells (HB1xp67) ahead of the hold
  endpoints from clk_core to clk_axil and of the AXI4-Lite outputs under
  15 ps at FF, within that setup; the two LVT buffers on
  ``core_reset_n``'s clock; then the wires of every signal net destroyed
  and all of them routed globally again.

Attempts of run top-r11 that were stopped:

- The first put the clock buffers in after the constraints were read. The
  timer kept clk_axil's latency from before the edit and read the same
  slacks before and after; the session then stopped on an AXI4-Lite
  output driven by a gate rather than a port buffer (STA-0511). The
  buffers now go in ahead of the constraints, and such an output is left
  out of the list.
- In the same attempt the second session read -134.6 ps of setup at SS
  where the first had ended at -24.3 ps: legalization among the locked
  cells had moved new buffers up to 55 um. The first session now
  legalizes and repairs twice more.
- The second attempt rebuilt the seven trees that the worst paths named
  (1,021 changed cells). Its global route of every net had not ended
  after 70 minutes: after thirty congestion iterations it took the
  non-default rule off one of the switch's clock nets and began thirty
  more, twice. It was stopped, and the first session now rebuilds the
  registered reset's tree alone.
- The third attempt rebuilt the registered reset's tree alone: 46
  buffers out, then the design repair's buffers on the nets that they had
  split, 924 changed cells in the first session. Its global route of every
  net again took the non-default rule off a switch clock net after thirty
  congestion iterations and began thirty more; it was stopped after 45
  minutes. The first session now builds no tree again (``rebuilt_roots``
  is empty), and the third session routes only the changed nets, between
  the wires of the others.

4 Run top-r11: the stage on top-r8's repair round
=================================================

``make close-sgc_top`` at commit 45b66a4, then ``make final-sgc_top
abstract-sgc_top``:

- main: nothing changed;
- axil: the eight clock buffers; hold from ``axil_rst_n`` into
  ``axil_reset_core_n`` +20.5 ps with 30.5 ps of setup at SS (no delay
  cell: under 60 ps of setup); one HB4xp67 at ``axil_reset_n`` (+22.9 to
  +113.3 ps) and at each of six AXI4-Lite outputs (from -16.7 to -5.3 ps
  to +59.7 to +138.5 ps at SS; five of them stopped under the 75 ps target
  with 50.8 to 55.2 ps of setup left); 15 cells, 23 nets;
- fast: 17 endpoints under 15 ps at FF: 13 registers from clk_core to
  clk_axil (-9.3 to +12.8 ps) took 21 HB1xp67 and ended at +15.0 to
  +25.7 ps; four outputs (+13.7 to +14.4 ps) were left for want of setup;
  the two LVT buffers on ``core_reset_n``'s clock;
- route: 57 nets routed globally (152 um), then in detail in 39 minutes
  with 12 threads, 166 markers after the first pass and none after the
  seventh.

On its estimates the stage read setup -107.0 ps at SS throughout (the
reset paths of top-r8, untouched) and 76 slew pins at SS, as on top-r8.

5 Sign-off of top-r11
=====================

Timing, clocks and slew (``runs/signoff_top_r11_timing.txt``, with the
pending rows of top-r8 as they stood):

- passes now: hold in func at SS and TT, the hold into
  ``axil_reset_core_n`` at every corner, output hold in both modes at
  every corner, port skew at FF (and at SS and TT), and every other clock
  item;
- setup at SS: -113.0 ps on 218 endpoints (top-r8: -107.0 ps on 214),
  top-r8's reset paths from ``core_reset_n``, 6 ps later from its two LVT
  clock buffers;
- output setup at SS: -31.7 ps at ``axil_phase``, behind the delay cell
  that the second session put ahead of its port buffer; ``axil_phase`` is
  timed on clk_core and needed none (+61.0 ps of hold at SS). The stage
  now leaves it out of its AXI4-Lite outputs; that form has not run;
- hold in func at FF: -0.08 ps on one endpoint, from ``u_lane0``'s write
  data into the switch's first write stage;
- hold in shift: -63.1, -64.2 and -63.7 ps at SS, TT and FF on 62 to 66
  endpoints, from the AXI4-Lite inputs into the register file's flops and
  clock-gate enables. In shift every register runs on clk_core and the
  inputs count from clk_core's mean, so the eight buffers that bring
  clk_axil to clk_core in func put the register file's flops that much
  later in shift. The shift exception's file was widened to every D and
  ENA input whose SE the timer holds at 1; the hold of those paths then
  passed except at one gate, but the constrained check refused it: 59
  AXI4-Lite ports were left with no hold check, and "a clocked port keeps
  its hold check". It was withdrawn. Delay cells on those inputs, which
  have about 1 ns of setup in func, need a session that times shift mode,
  which the flow does not have;
- slew: 76, 27 and 37 pins at SS, TT and FF, as on top-r8.

Every other check (``runs/signoff_top_r11_full.txt``, every check but DRC,
with top-r11's pending rows): SIGNOFF PARTIAL, 26 checks pass (bench,
coverage, mutants, gate-level simulation, equivalence, LVS, IR, power
286.4 mW and the rest), slack and electrical open with every failing item
under its row. The layout checks with DRC
(``runs/signoff_top_r11_layout.txt``, beside that run; its DRC ended 58
minutes after the run began, on six processes) all pass: DRC, LVS,
routing, grid, macros, IR, power and the rest.

The ECO top, built on top-r11 and eco-r17 by ``make eco-final-sgc_top
abstract-eco-sgc_top`` and judged the same way
(``runs/signoff_top_eco_r11_timing.txt``), reads the same items within
0.05 ps; its pending rows were written again for them, and its row on port
skew removed.

6 What stays open, and the next steps
=====================================

- Setup at SS on the reset paths from ``core_reset_n`` (-113.0 ps). Each
  rebuild of the reset's buffer tree that met setup on its estimates
  changed 900 to 1,000 cells in the switch's region, and none routed. The
  switch's region needs room for it (lower placement density there, or a
  register of the reset per region of its loads) before the next rebuild.
- Hold in shift from the AXI4-Lite inputs (-63.7 ps at FF): a session of
  the closure stage that times shift mode at FF and puts delay cells on
  those inputs, which have about 1 ns of setup in func; or, at the next
  build from synthesis, shift constraints that count the AXI4-Lite inputs
  from the register file's registers, as func does.
- Output setup at ``axil_phase`` (-31.7 ps): the closure stage now leaves
  that output out, and has not run since.
- Hold at FF from ``u_lane0`` into the switch (-0.08 ps, one endpoint),
  and the 76 slew pins of top-r8's repair round.
- The top's level checks (flat timing among them) did not run on
  top-r11; their figures are top-r8's.
