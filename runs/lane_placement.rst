.. =============================================================================
.. lane_placement.rst : first placements of the copy lane
.. =============================================================================

=============================
Copy lane, first placements
=============================

1 Runs
======

Four placements of ``sgc_lane`` decided its outline and its fabric-side port
budgets. Each ran synthesis, floorplan, scan swap, global placement with
timing-driven repair and detailed placement on 4 threads. Timing is at SS in
mode ``func`` with estimated parasitics, ideal clocks, 28 ps uncertainty and
5% derates.

=========  ========================  =====================  ========  ===========  ======
Run        Outline (um)              Stage reached          WNS (ps)  TNS (ps)     Util.
=========  ========================  =====================  ========  ===========  ======
lane-p0    84.7 x 105.0 (plan)       global placement       -165      -28,349      86%
lane-p1    105.7 x 142.6             detailed placement     -59       -155         52%
lane-p2    105.7 x 142.6             detailed placement     -6.9      -26          52%
lane-p3    105.7 x 142.6             detailed placement     0.0       0            52%
=========  ========================  =====================  ========  ===========  ======

2 lane-p0: the plan's outline
=============================

The plan sized the lane for 23,500 cells at 0.14 um2 each. Synthesis gave
41,944 cells and 10,310 flops, and global placement reported the core 86% full.
The tool's lines were::

    Design area 7281 um^2 86% utilization.
    wns max -165.44
    tns max -28348.82

Detailed placement did not finish legally on this outline (DPL-0036). The
response and write buffers alone hold about 6,600 flops, which the plan had
counted as about 1,500 cells. The outline was therefore derived again from the
measured area after the scan swap (6,436 um2), at the specification's 52%, with
the row height chosen to keep the top at 3:1 (flow/floorplan/plan.py).

3 lane-p1: the derived outline
==============================

On 105.7 x 142.6 um the lane placed legally at 52%. The worst paths were
register-to-output paths at the fabric-side ports (``rdq_tag[4]`` -59 ps,
``wr1_valid`` -20 ps), which had 150 ps for clock-to-output and a wire across
the lane, and two register-to-register paths near -6 ps. The uniform 763 ps
budget had been set for the longest top-level route (control to the far lane),
while the switch registers every fabric-side signal in the south strip right
below each lane.

4 lane-p2: budgets by distance
==============================

The fabric-side inputs and the response readies now give the top 450 ps and
the other fabric-side outputs 650 ps (constraints/sgc_lane_func.sdc, with the
reason beside each). The worst paths left are register-to-register, at -6.9 ps
on the response buffers' ready flops and -6.3 ps on the rotator's beat credit.
No cell is SLVT (38,851 standard cells). The layout picture is
``runs/img/sgc_lane_place.png``.

5 lane-p3: repair on placed cells
=================================

The flow now repairs setup once more on the placed cells before detailed
placement (flow/scripts/place_repair.tcl), as the control partition needed.
On the lane it resized three cells and the last two paths closed::

    final |  0 |  3 |  0 |  0 |  0 | +0.0% |  1.519 | -6104.0 | 0.0 | 0 | u_rspbuf0/ready$_DFF_P_/D
    tns max 0.00
    wns max 0.00

The layout picture is ``runs/img/sgc_lane_place.png``.

6 Not yet run
=============

The clock tree, routing, parasitic extraction and the sign-off timing of this
placement were not run. Hold was not judged at placement.
