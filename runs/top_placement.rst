.. =============================================================================
.. top_placement.rst : first placement of the top
.. =============================================================================

======================
Top, first placement
======================

1 Run
=====

``sgc_top`` was synthesized with the two partitions as black boxes, floorplanned
on the 623.3 x 207.6 um die (3.00:1) and placed, with the partitions as the
abstracts written from lane-p3 and ctrl-p5 (LEF and Liberty for each corner,
each in a session of its own). The ORFS stages ran one after another on 4
threads. Timing is at SS with estimated parasitics and ideal clocks.

=========  =======  ====================  ===================  ==========  ============
Run        Commit   Constraints           WNS (ps)             TNS (ps)    Area (um2)
=========  =======  ====================  ===================  ==========  ============
top-p1     6dc8d81  flow (scan_en free)   -8.5                 -12.9       83,963
top-p1     6dc8d81  ``func``              0.0                  0           83,963
=========  =======  ====================  ===================  ==========  ============

The area includes the five partitions. The top's own logic is 21,452 standard
cells after placement, of which 4 are SLVT.

2 Reading
=========

With the flow's constraints, which leave ``scan_en`` free so that shift paths
are repaired too, the only failing endpoints are the lanes' ``scan_en`` pins::

    u_lane3/scan_en (sgc_lane)   365.29  373.83   -8.53 (VIOLATED)
    u_lane1/scan_en (sgc_lane)   365.29  369.66   -4.37 (VIOLATED)

Those paths carry the scan enable, which mode ``func`` holds at zero and mode
``shift`` times at 10 ns. Under ``constraints/sgc_top_func.sdc`` no endpoint
fails. Global placement converged with the routability estimate off, as the
floorplan's trial had shown (flow/sgc_top/config.mk). The layout picture is
``runs/img/sgc_top_place.png``: the five partitions in one row with 10 um
channels, the west port registers and the register file along the west edge,
and the switch in the south strip under ``u_lane1`` and ``u_lane2``, where the
fabric pins are.

3 Not yet run
=============

Flat timing across the partition edges, the clock tree, routing and the
top's IR analysis were not run. The top was timed against the partitions'
Liberty views only, which leave out paths inside them.
