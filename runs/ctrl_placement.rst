.. =============================================================================
.. ctrl_placement.rst : first placements of the control partition
.. =============================================================================

====================================
Control partition, first placements
====================================

1 Runs
======

Five placements of ``sgc_ctrl`` on the outline derived from the first
synthesis (143.2 x 142.6 um, 54%) took the partition from -133 ps to within the
placement target. Each ran synthesis, floorplan, scan swap, global placement
with timing-driven repair and detailed placement on 4 threads, at 8 hazard
entries. Timing is at SS in mode ``func`` with estimated parasitics, ideal
clocks, 28 ps uncertainty and 5% derates.

=========  =======  ========  ===========  ==========================================
Run        Commit   WNS (ps)  TNS (ps)     Worst paths
=========  =======  ========  ===========  ==========================================
ctrl-p1    cafc7f1  -133      -46,919      refusal through hazard end logic, west inputs
ctrl-p2    8d9463b  -73       -18,875      dispatch queue head to the link registers
ctrl-p3    9456d81  -65       -3,175       element length and refusal lookup
ctrl-p4    44b8e7a  -67       -3,887       grant output register after the drain bit
ctrl-p5    44b8e7a  -3.5      -3.5         completion rank register (repair at placement)
=========  =======  ========  ===========  ==========================================

2 ctrl-p1
=========

The split check-and-insert met its own paths. The worst paths started at the
dispatch queue's head pointer, read the entry's slot through the hazard
tracker's table, looked up the descriptor's poison bit, decided a refusal and
ended the refused entry in the hazard tracker's end and mask logic in the same
cycle (30 gate levels, -133 ps). The second group came from ``desc_valid`` and
the other west-side inputs, which had the 763 ps budget of the longest
top-level route although the top's west port registers stand right beside the
west edge (-116 ps into the descriptor queue's input register).

The refusal now reaches the hazard tracker through a register, and the
west-facing ports give the top 450 ps on inputs and 650 ps on outputs.

3 ctrl-p2
=========

Every path left was in ``sgc_dispatch``. The send decision still read the
entry's slot through the hazard tracker and the poison bit through a 16-way
select, then loaded 4 x 128 link bits. The send now reads a per-entry copy of
the poison bit registered a cycle before. An element sent just as its
descriptor is poisoned is aborted by the existing abort logic, and a refusal
waited for the copy and the current bit to agree.

4 ctrl-p3
=========

TNS fell to -3.2 ns. The worst paths were the element length, subtracted from
the table's ends on the way into the link registers, and the refusal's own
lookup into the queue pointers. The length travels in the last of the four link
beats, so it is now subtracted after the send from registered ends and joins
the bundle on the shift into that beat. The refusal reads the registered copy
too, which is not trusted in the cycle after the entry's grant, when it still
belongs to the entry's previous slot.

5 ctrl-p4 and ctrl-p5
=====================

After the dispatch changes every path left was under -67 ps, and the worst ran
from the drain-window bit through the held requests' eligibility to the grant
output register. Its gates were the small ones that synthesis chose without
wires (a NAND2x1 with a 210 ps slew drove 19 fF), and the floorplan's repair
had run without wire estimates. The flow now repairs setup once more on the
placed cells, before detailed placement (flow/scripts/place_repair.tcl). In
ctrl-p5 that resized 13 cells and inserted none::

    final |  0 |  13 |  0 |  0 |  0 | +0.0% |  2.440 | -6104.0 | 0.0 | 0 | desc_ready
    tns max -3.46
    wns max -3.46

The worst path left is a register-to-register path into the completion
sequencer's rank register. 11 of 39,100 standard cells are SLVT. ctrl-p5 ran
the ORFS placement stage alone on ctrl-p4's synthesis and floorplan, because
only the placement hook had changed. The layout picture is
``runs/img/sgc_ctrl_place.png``.

6 Not yet run
=============

The clock tree, routing, parasitic extraction and the sign-off timing of this
placement were not run. Hold was not judged at placement.
