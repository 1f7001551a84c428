=====================================================================
The registered reset's trunk, slew by sizing, and hold in shift mode
=====================================================================

The partitions stand as signed off (lane-r16, eco-r17, ctrl-r19); nothing
in them was built again in this pass. The top's closure stage was given new
work in its first session and a fourth session, and ran again on top-r8's
repair round as run top-r12.

1 Probes on top-r11
===================

Each probe read top-r11's final database with sign-off's extraction of it
(``parasitics/SS.spef`` of the run behind ``runs/signoff_top_r11_full.txt``)
and the flow's functional constraints, the slow corner alone. The probe
read the same worst setup as sign-off (-113.0 ps, TNS -9.74 ns).

The 218 setup misses at SS fall in families by their startpoints:

=====================================================  =========  ========
startpoint                                             endpoints  worst ps
=====================================================  =========  ========
``core_reset_n`` (the registered reset)                165        -113.0
``u_lane3/rsp0_ready`` into port 0's response enables  4          -104.5
``fab1_wr_ready`` (input)                              34         -79.5
``u_switch/u_port0/u_rsp_reg/out_data[204]``           1          -59.5
``u_switch/u_port1/owner_copy[*]``                     5          -44.8
others (``ord_req_valid``, ``desc_data``, ...)         9          -31.7
=====================================================  =========  ========

The reset's tree: from the register at (278, 44) um the trunk runs through
``place13698`` (325, 43), ``wire18460`` down at (373, 11), ``rebuffer22326``
(398, 21), then east to ``rebuffer20809`` and ``place13697`` at x = 450 um
and back west through ``rebuffer23715`` and ``rebuffer23714`` to
``place13692`` (401, 44) and ``rebuffer24050`` (400, 42), whose loads are
the switch's port registers; ``u_switch/place13693`` (432, 41) hangs from
the same detour. 62 of the misses pass through ``place13692`` and 97
through ``place13693``.

==============================================================  ===========
edit (slow corner, sign-off's extraction, changed nets estimated)  setup ps
==============================================================  ===========
none                                                            -113.0
the three loads moved onto ``rebuffer22326``'s net,             -104.5
``rebuffer23714`` taken out (reset paths alone: -38.6)
and design repair (20% margin: 661 buffers) and setup repair    -46.5
the same with design repair at 5% (10 buffers, 8 resized)       -46.5
and ``wire18460``, ``rebuffer22326`` moved onto the trunk's     0.0
line, not legalized
the same, legalized at (349.97, 42.66) and (398.36, 45.36) um   -23.0
==============================================================  ===========

What stayed at -46.5 ps and then -23.0 ps were the reset's paths to the
lanes' write readies, which leave the trunk after ``rebuffer22326``.

The slew that the design repair left came from small drivers on long nets:
a BUFx3 of the low threshold voltage driving 64 um to a lane's pin (707 ps
at the pin), a scan flop's output driving 30 um (597 ps), a BUFx6f driving
37 loads 60 um away (427 ps), and ``u_lane3/rdq_ready`` 103 um from a
BUFx24 (552 ps). The stage now makes such drivers larger, or puts a buffer
halfway along the net.

In shift, the flow's timer found no path from the AXI4-Lite inputs at all,
where sign-off read -63.7 ps of hold at FF on top-r11. The flow's timer
drops the hold check of a scan flop's D input while the case analysis holds
SE at 1; sign-off's keeps it. With the case analysis on ``scan_en`` lifted
after the constraints, the probe read -80.8 ps at FF from ``axil_wdata[31]``
into ``u_regs/w_data[31]``, a little more pessimistic than sign-off.

2 The closure stage
===================

``flow/sgc_top/close/route_close.tcl`` now runs four sessions on the repair
round's route and extraction (the Makefile's ``close`` rule):

- main (both corners): the three loads of the reset's tree moved onto
  ``rebuffer22326``'s net, each pin first checked to lie on the tree at the
  same polarity; the buffer left with no load taken out; the two trunk
  buffers moved and legalized; design repair at a 5% margin; setup repair
  that keeps every buffer (in a trial without that setting it took out the
  hold cells on the paths from ``ord_req_valid`` and left -12.0 ps of hold
  at FF); larger drivers, or a buffer, on nets over 300 ps of slew; delay
  cells ahead of hold endpoints between clk_core registers under 3 ps at FF;
  then twice legalized, estimated again and repaired;
- axil (slow corner alone): clk_axil's eight buffers, the AXI4-Lite delay
  cells as before, then setup repaired at SS once more, since the first
  session's two corners misjudge the divided clock (and read
  ``u_lane3/rsp0_data[204]`` at better than -21.6 ps where this session
  reads -51.3 ps);
- fast (fast corner alone): as before;
- shift (fast corner alone, shift constraints and shift mode's exception):
  delay cells after the input buffers of the AXI4-Lite inputs under 15 ps
  of hold at FF in shift, within the setup at SS in func that the second
  session lists for each input; then the global route of every changed net.

A route that ends with markers now goes through
``flow/sgc_top/close/route_markers.tcl``: the wires of the nets that the
markers name and of every net on a cell within 2 um of them are destroyed,
and a new session routes them (up to twice).
