.. =============================================================================
.. integration.rst : what the switch integrator must provide and know
.. =============================================================================

===============================
Weywot-SGC integration notes
===============================

These notes give what the switch die must provide to one Weywot-SGC engine and
what it may rely on. The ports and their behaviour are in the Weywot-SGC
interface, and the derivations of the figures below are in the Weywot-SGC
specification, section 9.

1 Clocks and axil_phase
=======================

The engine takes one clock on ``clk``, 941 ps in functional mode and 10 ns in
scan shift. It makes ``clk_axil`` at twice that period inside, through a clock
gate, with a rising edge on every other rising edge of ``clk``. No clock leaves
the engine. Instead, ``axil_phase`` is high in each cycle of ``clk`` that ends
on a rising edge of ``clk_axil``.

An AXI4-Lite master on ``clk_core`` uses ``axil_phase`` as a clock enable. At a
rising edge of ``clk`` that ends a cycle with ``axil_phase`` high, it samples
the engine's AXI4-Lite outputs and updates its own AXI4-Lite outputs, and at
other edges it leaves them alone. Its outputs must reach the engine's pins
within 750 ps of the edge at which they change. The engine's outputs can change
up to 1,882 - 750 = 1,132 ps after a ``clk_axil`` edge, later than the next
edge of ``clk``, so the master times its AXI4-Lite inputs as two-cycle paths
(multicycle 2 for setup and 1 for hold), with this enable as the written
reason. ``axil_phase`` itself is a one-cycle path with the 750 ps budget.

The phase of ``clk_axil`` is not fixed after a reset, so the master follows
``axil_phase`` and does not count cycles. ``clk_axil`` stops and
``axil_phase`` stays low while both resets are asserted.

2 Resets and the drain window
=============================

``rst_n`` resets the core domain and ``axil_rst_n`` the AXI4-Lite domain. Both
are synchronous and active low, sampled on ``clk`` and on ``clk_axil``, and
either may be asserted alone.

At power-up both resets are asserted for at least 8 cycles of ``clk`` with the
clock running. ``rst_n`` is then released, and ``axil_rst_n`` is released at
least 8 cycles later. The AXI4-Lite domain needs these cycles because
``clk_axil`` stops while both resets are asserted, and the domain takes its
reset only from the first ``clk_axil`` edge after ``rst_n`` rises. The same
order applies whenever both are asserted together. The segment table holds
unknown data after power-up.

After ``rst_n`` the engine offers no fabric request and no ordering grant for a
drain window of at least 512 cycles, so that answers to requests made before
the reset reach it while none of their tags is in use again. Each partition
counts the window from the release of its own registered reset, two cycles
after ``rst_n`` is first sampled high. The fabric must therefore deliver every
response and acknowledgement of a request accepted before the reset within the
512 cycles that follow the reset. Up to 128 lines (four lanes of 32 read tags)
can be outstanding, and the engine takes no response during the reset, so
their 256 beats can all come through one port at one beat a cycle once the
reset ends. The fabric's worst round trip, under any load, must therefore be
at most 512 - 256 = 256 cycles. Answers that arrive in the window are dropped
and counted in ``DROP_COUNT``.

The fabric is not reset by ``rst_n`` alone. If the reset falls between the two
beats of a write, the engine completes the line with its second beat, which
has every strobe at zero unless it was already on offer, and the fabric
acknowledges it as usual.

Every ordering request accepted before ``rst_n`` whose grant has not been
transferred is voided and never granted. A grant taken in the reset's first
cycle counts as delivered. The switch's reset control, which drives ``rst_n``,
must tell the requesters of the reset, and each requester must send its voided
requests again. The engine accepts them from the first cycle after the reset
and grants them once the drain window has ended, so a host write waits at least
that long after a core reset.

3 Fabric latency
================

The engine moves one 64-byte line read and one written per cycle on elements of
4 KB or more when the lines fall evenly on the two ports, every fabric ready is
high and the fabric answers each request within 56 cycles. This is the rate
that the Weywot-SGC interface promises in section 4.4. The 56 cycles, and the
90 and 122 cycles below, are round trips as that section counts them: from the
transfer of a read request at the pins to the last beat of its response, or
from the first beat of a write to its acknowledgement, without the cycles in
which a response waits only because its port is carrying other response beats.

To carry the line rate, each fabric port must take a read request every other
cycle and a write beat every cycle, and return a response beat every cycle. A
port carries at most half a line a cycle each way, so when one port carries
more than half of the lines, that port sets the rate below one line a cycle.

With two lanes busy, each lane must read every two cycles, and its 32 read
tags cover 64 cycles. The lane's own registers take 3 of those cycles and the
top's registers 3, so the rate holds while a read's whole round trip at the
pins, waits included, stays within about 58 cycles, a margin of 2 cycles over
the stated 56. That figure is derived from the lane's own testbench, on which
the full rate held up to a 61-cycle round trip at the lane's ports and fell to
about 493 lines per 1,000 cycles at 62. It has not been measured at the
engine's pins, so the engine's rate is stated only up to 56 cycles.

With three or four lanes busy each lane needs only a third or a quarter of a
line a cycle, so by the same count the rate is expected to hold while the
fabric answers within about 90 or 122 cycles. These two figures follow from
the tag count alone and are not promised. The lanes can then issue up to two
reads a cycle while the two ports return one line a cycle, so responses wait
at the ports, and the round trips seen at the pins with those waits grow
toward the limit that the tags set while the ports carry the line rate.

4 Port budgets
==============

The budget of each port group is in the Weywot-SGC interface, section 2.
Fabric ports have 420 ps, the ordering port 470 ps, the descriptor and
completion streams and the clock, reset and scan pins 380 ps, and the
AXI4-Lite port 750 ps, in mode ``func``. Each is the delay that the logic and
wiring outside the engine may take, counted from the mean clock arrival at the
engine's registers. The integrator's clock tree must therefore balance its own
registers against the engine's clock insertion delay, which the hand-off
Liberty views carry. In scan shift every port has 30% of the 10 ns period.

The fabric pins are on the south edge, ``fab0`` under ``u_lane1`` and ``fab1``
under ``u_lane2``. The descriptor, completion, ordering and AXI4-Lite pins are
on the west edge, and clock, reset and scan pins at the centre of the south
edge.

5 Power and IR drop
===================

The engine's static drop is held to 3% per rail from the bumps to every cell,
2.5% in the top's grid and 0.5% inside each partition. The analysis assumes
16 um bumps on a 50 um pitch for each rail, about 10 by 3 bumps a rail over the
530 by 170 um die, with each rail fed over the whole footprint of each bump.
The top's grid is on M8 and M9. A package with fewer or smaller bumps over the
engine, or with feeds that drop more before the bumps, uses up margin that the
engine does not have.

The analysis assumes the macro powers below. The power of the logic comes from
the activity of the testbench's workload run and is reported with the sign-off
results.

========================  =====  ==============  ==========
Macro                     Count  Power each      Total
========================  =====  ==============  ==========
``fakeregfile_128x64``    16     4 mW            64 mW
``fakeram_256x64``        4      3 mW            12 mW
``fakeram7_64x256``       1      5 mW            5 mW
all macros                21                     81 mW
========================  =====  ==============  ==========

6 Scan
======

The engine has 44 scan chains on ``scan_in`` and ``scan_out``, assigned as in
the Weywot-SGC interface, section 2.6, with at most 1,500 flops a chain. Shift
runs at 100 MHz with ``scan_en`` high, which opens every clock gate, so
``clk_axil`` follows ``clk``. Loading the longest chain takes 15 us.
``scan_en`` must be low in functional operation.

7 Software rules
================

Software that drives the engine keeps to the rules below.

- Write every segment table entry before any descriptor uses it. The table is
  not reset.
- Revoke or shrink a segment only after clearing ``ENABLE`` and reading
  ``STATUS.IDLE`` at 1, because a table write applies only to elements checked
  after it.
- Change ``PORT_SEL`` only with ``ENABLE`` at 0 and ``STATUS.IDLE`` at 1, and
  wait for ``STATUS.PORT_SEL_APPLIED`` before setting ``ENABLE`` again.
- Wait for ``STATUS.TABLE_BUSY`` at 0 before writing a table command,
  ``SEG_INDEX`` or ``SEG_DATA``.
- Never give an element whose own source and destination share a line. Split
  it into elements that do not overlap.
- After ``rst_n``, treat every descriptor without a completion as lost, with
  its destination undefined.
- After ``axil_rst_n``, set ``PORT_SEL`` and ``ENABLE`` again.

8 Revisions
===========

Two revisions of the engine are delivered with the same pins, outline, macros
and clock tree. They differ only inside the four lanes, by the functional ECO
of the Weywot-SGC specification, section 4.6.

=====================  ===============================  ===============================
Behaviour              Base revision                    ECO revision
=====================  ===============================  ===============================
poisoned read line     stops the element and the        copied, written with ``_poison``
                       sibling element                  on the beats that take its bytes
completion status      4 (poisoned read)                5 (poisoned data)
``fabN_wr_poison``     always low                       set as above
=====================  ===============================  ===============================

Control and the top's own logic are identical in both. The ECO lane keeps the
base lane's pins and timing budgets, so the same SDC serves both revisions.

9 Hand-off views
================

``make handoff`` writes the views below for each level of each revision into
``build/handoff/REVISION/LEVEL/`` (REVISION is ``base`` or ``eco``, LEVEL is
``sgc_lane``, ``sgc_ctrl`` or ``sgc_top``), with a SHA-256 manifest. The top's
GDS holds the partitions' layouts. Each Liberty view is written in a session
that loads only its own corner.

=============================  ==================================================
File                           Use
=============================  ==================================================
``LEVEL.gds``                  layout for the chip's GDS merge and DRC
``LEVEL.lef``                  abstract for placement and routing of the parent
``LEVEL_slow.lib``             timing at SS, for setup of the parent
``LEVEL_typical.lib``          timing at TT, for power and clock slew
``LEVEL_fast.lib``             timing at FF, for hold of the parent
``LEVEL.v``                    final netlist, for equivalence and gate simulation
``LEVEL_CORNER.spef``          extracted parasitics of the final layout, for
                               ``slow``, ``typical`` and ``fast``
``LEVEL_func.sdc``             functional mode constraints, written flat
``LEVEL_shift.sdc``            scan shift mode constraints, written flat
=============================  ==================================================

The kit's extraction rules hold one model, so the three SPEF files of a level
carry the same parasitics. Each SDC file holds every constraint that the
level's sign-off reads for that mode and revision, in the order it reads
them: the files are read on the final layout with the clock tree built and
written back by the timer as one file, so it needs none of the project's
scripts. In shift mode the top's file also holds the hold false paths from
``axil_rst_n`` to the D inputs of the registers ``axil_reset_core_n`` and
``axil_reset_n``, whose scan-enable is held at 1 there, so that D is not
captured.

10 Open items
=============

The engine is not signed off in either revision. The open items, each with
its latest figure and run, stand in ``signoff/pending`` of the repository,
the runs are recorded under ``runs/``, and the README's table of targets
gives the latest measured figure of each. The main one for an integrator is
that the top is not signed off, so its hand-off views are not final.
