.. =============================================================================
.. top_pass.rst : the top on the routed partitions, run top-r3
.. =============================================================================

=========================================
The top on the routed partitions' views
=========================================

1 Runs
======

Run top-r3 built the top from synthesis on commit ec91565 against the views
of the routed partitions (lane-r3 and ctrl-r3, ``make ABSTRACT_STAGE=6_final
final-sgc_top``), each view written in a session of its own per corner from
an SDC without ``set_driving_cell``. It is the first top with a GDS and a
whole sign-off run. The table gives the flow's own figures at SS under the
flow's constraints (``scan_en`` free).

==========  ======================  ========  ==========  =========  ========  ============
Run         Stage                   WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRT markers
==========  ======================  ========  ==========  =========  ========  ============
top-r3      global route            -491.5    -10,974     -274.6     0         --
top-r3      detailed route          --        --          --         --        15 (64 passes)
top-r3      final                   -510.4    -29,955     -199.6     --        15
==========  ======================  ========  ==========  =========  ========  ============

The tree took 120 delay buffers and 1,691 hold buffers, and the clock
divider's branch 8 clock buffers (clk_axil 151.8 ps ahead of clk_core before,
11.1 ps after). Global routing used 23.3% of M2 to M7 with no overflow and
added 203 hold buffers. Detailed routing took 1 h 44 min on 6 threads with a
peak of 18.6 GB, and ran all 64 passes because 15 markers stayed. The top has
34,035 instances (3,839 um2 of cells and the five partitions).

The GDS merge of the final stage stopped, because the top's configuration
gave it no layouts of the partitions (``LEF Cell 'sgc_lane' has no matching
GDS/OAS cell``). The top's GDS of this run was merged by the same ORFS
target with the partitions' ``6_final.gds`` on the command line; the
Makefile now passes them to the top's final stage itself.

2 Routing markers at control's west edge
========================================

All 15 markers lie at x = 14.5 um, the west edge of ``u_ctrl``:

.. code-block:: text

   Viol/Layer          M4     M6
   Metal Spacing        1      3
   Short                0     11

Control's pins on that edge are M6 stubs of 0.192 um. The top's M6 straps
are cut at the partition's edge, and a VSS strap ended 0.128 um from the
pins in its rows, so the router could neither pass it nor keep its spacing.
The same place gives sign-off's routing, DRC (M6.AUX.3, M6.S.1) and LVS
shorts. ``flow/pdn/sgc_top.tcl`` now gives the partitions' grid a halo of
1 um, which stops the top's own straps short of each partition. On the
floorplan of top-r3 that grid ends the VSS strap 1.368 um from control
(1.176 um for VDD). The rows already end 2 um from a partition, so no cell
loses its rails. The top has not been routed with it.

3 Clock tree and worst paths
============================

A probe of the top's placed database gave these mean clock arrivals at SS
(placement parasitics): 863.5 ps at the top's registers and 483 to 507 ps at
the partitions' clock pins. With the views' insertion (midway 289 ps for a
lane and 300 ps for control), the partitions' registers see about 780 to
805 ps, so the tree clocks the top's registers 60 to 80 ps late at SS and
matches at FF (523.7 ps against 508 to 554 ps). ``-delay_buffer_derate 0.6``
gave the same 120 delay buffers and the same arrivals.

The worst paths are not in the balance of the tree:

- ``fab1_wr_ready`` to a clock gate of the switch's write port (``clone_1_u_switch/u_port1/u_wr_reg/_2626_``,
  -500.1 ps at sign-off). The port's 420 ps count from the mean-arrival
  register (926 ps), the gate's clock arrives at 782 ps, since its branch is
  balanced after it, and five buffers of 46 to 100 ps carry the enable from
  the south edge to a clone of the gate that timing repair placed far from
  the pin.
- Hold from ``u_ctrl/tab_rdata`` into ``u_regs/seg_data`` (-176.6 ps at SS,
  -149.8 ps at FF) and from the AXI4-Lite inputs into ``u_regs`` in shift
  (-187.0 ps): the register file's clock is the divided branch, which ends
  later than both sources.
- Scan ports across the die: an output register drives ``scan_out[43]``
  through 487 ps of wire at 1,469 ps of slew.

4 Sign-off run
==============

``signoff run signoff/sgc_top.toml -j 4 --out build/signoff/sgc_top_r3
--record`` (``patience = 3``) ended FAIL after 1 h 19 min, the longest check
being DRC:

=============  =======  ==============================================================
Check          Result   Figures
=============  =======  ==============================================================
bench          pass     15 items, line rates 990 and 997 per 1,000 cycles
gatesim        pass     24 of 24 gate-level runs
rtl, equiv     pass     the top's own registers and outputs proved
coverage       pass     7 items
mutants        pass     2 items
grid, power    pass     272.5 mW at TT
slack          fail     setup -500.1 ps (SS), hold -176.6 ps (SS), -149.8 ps (FF)
electrical     fail     329 slew pins at SS, worst 687 ps; one capacitance pin
clocks         fail     clock slew 409 ps at TT on 73 pins; port skew 74.5 ps on 320
ir             fail     4.14% on VSS, 3.64% on VDD (top's limit 2.5%)
routing        fail     15 markers of section 2
drc            fail     4 M6.AUX.3 and 2 M6.S.1 at the same place
lvs            fail     one short, the same place
structure      fail     2 constant outputs and 4 unread inputs not listed
crossings      fail     92 crossings from control outputs tied low
constrained    fail     48 endpoints fed by the same tied outputs
levels         fail     lane-r3 FAIL, ctrl-r3 OPEN
=============  =======  ==============================================================

The constant outputs (``axil_bresp[0]``, ``axil_rresp[0]``) and unread
inputs (``axil_araddr[1:0]``, ``axil_awaddr[1:0]``) follow from the register
map, and are listed under ``[[allow]]`` since. The 92 crossings come from
control's reserved completion bits and the top bit of each lane's abort
index, which the partition ties low, so its view has no clock arc for them;
they are listed as static since. Neither change has been judged by a run.
Every failed item stands in ``signoff/pending``.

5 Flat timing
=============

``scripts/flat_timing.sh final`` read the three levels' final netlists and
flow parasitics, each partition instance by path, and timed both modes at SS
and FF in 1,540 s. Every session missed. Slack by partition edge, in ps:

======================  =========  ==========  =========  ==========
Edge                    Setup SS   Setup FF    Hold SS    Hold FF
======================  =========  ==========  =========  ==========
into ``u_ctrl``         -21.7      167.6       147.7      83.0
out of ``u_ctrl``       -73.9      241.3       -169.4     -145.9
inside ``u_ctrl``       -93.0      229.8       40.5       10.9
into ``u_lane3``        -437.0     -6.0        204.0      148.3
out of ``u_lane3``      -344.4     -39.6       120.6      68.8
inside ``u_lane1``      -34.9      291.9       20.5       -5.0
``u_lane3`` to control  25.3       231.2       429.8      297.4
whole design            -437.0     -212.9      -169.4     -145.9
======================  =========  ==========  =========  ==========

Control's setup inside (-93.0 ps) is close to its own sign-off figure
(-89.7 ps), and hold inside ``u_lane1`` reads -5.0 ps at FF. The paths into
the lanes are those of section 3. In shift mode setup holds everywhere, and
hold misses by 132.4 ps at SS (14 endpoints) and 67.4 ps at FF (8).

6 Control's comparison with the RTL
===================================

The cause given in the earlier record is confirmed. After the first
``memory -nomap`` of synthesis, control's arrays had these shapes:

==========================  ===========  ================
Array                       RTL          After synthesis
==========================  ===========  ================
``u_cplseq.pred_q``         16 x 4       2 x 32
``u_dispatch.lane_q``       8 x 2        2 x 8
``u_hazard.src_last_q``     8 x 40       2 x 160
``u_hazard.dst_ptr_q``      8 x 12       2 x 48
``u_dispatch.link_data_q``  4 x 128      4 x 106
==========================  ===========  ================

``memory_map`` named the flops after the new rows, so the netlist's
``pred_q[0][4]`` is the RTL's ``pred_q[1][0]``. A Yosys equivalence of the
stock mapping, renamed back, against arrays mapped to flops first proved
12,525 of 12,525 points, so the logic was right and only the names moved.
Control's synthesis now maps arrays to flops word by word before the coarse
passes (``flow/sgc_ctrl/synth.tcl``), for 266 more cells (+0.12% area). On
that netlist, placed only to the floorplan, ``signoff run --only rtl``
proved 401 of 401 outputs and 6,730 of 6,730 registers; the old netlist on
the same stand-in failed as ctrl-r3 did. The lane's netlist is the same
with or without the change, and the lane is left as it was. The routed
control has not been rebuilt on the new netlist.

7 Repair on extracted wires
===========================

A repair on the routed lane's extracted wires was tried and taken out of the
flow. Extracted, lane-r3 read setup -23.3 ps, hold -18.7 ps, 106 slew misses
(sign-off's count) and 35 clock pins over 55 ps at SS. Clock buffers for
those pins, ``repair_design`` and ``repair_timing`` brought setup to +2.6 ps
and left hold at -18.7 ps on the ``ctl_elem_data`` inputs, with 454 cells
new or changed. Routing them again failed each time:

- In the session that had extracted, detailed routing counted 924,186
  violations a third of the way through its first pass.
- With the extraction in a session of its own, it stopped on
  ``u_wrbuf0/data_store[0][55]`` (DRT-1231, no access point on SE), a flop
  that the repair had not touched, also after the nets of every neighbour
  of a changed cell were rerouted.
- A site of padding around new cells ended in GRT-0229 at the end of the
  incremental global route.
- With that pin's net rerouted, the first pass ended at 27,952 violations
  and the second took longer than a pass of the lane's full routing, so it
  was stopped.

8 IR sum
========

``scripts/ir_sum.py`` added the top's drop at each partition's supply pins
to the partition's own drop from its sign-off run. Control's rails reach
2.21% and 2.23%, and seven of the eight lane rails exceed 3%, worst
``u_lane3`` VSS at 4.48% (28.97 mV from the top's grid and 2.36 mV in the
lane). The top's grid, not the lanes', takes most of it.

9 Next
======

- Top: build it again with the grid's halo, then judge the clock gates of
  the switch's ports (enables from the south edge), the register file's
  hold against the divided branch, the scan ports' wires, and the grid's
  drop of 4.1%.
- Control: rebuild from the new synthesis and run its whole sign-off.
- Lane: repair after routing by a full detailed route from the repaired
  database's guides, since the incremental route did not stay local.
