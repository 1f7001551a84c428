.. =============================================================================
.. first_synthesis.rst : cell counts and the hazard tracker's size
.. =============================================================================

=================
First synthesis
=================

1 Cell counts
=============

The table below gives the cell counts of each level from the flow's own
synthesis (hierarchical, LVT and RVT, clock gates on enables of 16 flops or
more, before the scan swap). The first row of each level is the first
synthesis of the full RTL and the second the one that the placements of
``runs/README.rst`` used. Counts include the level's macros (and, at the top,
the five partition instances) as one cell each.

=========  =======  ========  ========  ===========  ==========  ==================
Level      Commit   Cells     Flops     Clock gates  Plan        Ceiling (limits)
=========  =======  ========  ========  ===========  ==========  ==================
sgc_lane   67770d3  41,944    10,310    41           23,500      44,000
sgc_lane   5584fa1  39,123    9,952     40           23,500      44,000
sgc_ctrl   67770d3  48,883    7,093     53           21,000      42,000
sgc_ctrl   5584fa1  39,107    6,563     54           21,000      42,000
sgc_top    67770d3  17,930    4,106     29           11,000      22,000
sgc_top    6dc8d81  17,983    4,108     29           11,000      22,000
=========  =======  ========  ========  ===========  ==========  ==================

Every level is above its planned size and below its ceiling. The lane's
response and write buffers hold about 6,600 flops, six beats a port for
responses and four for writes as the review's DR-05 requires, where the plan
had counted about 1,500 cells for them. ASAP7 has no flop with an enable, so
every held bit outside a gated group also costs a multiplexer. The control
partition's size is set mostly by the hazard tracker, whose range compares
grow with ``HAZ_ENTRIES``. The corrected planned sizes are those of the second
rows, and the outlines were derived from their placed areas
(flow/floorplan/plan.py).

2 HAZ_ENTRIES
=============

The hazard tracker was synthesized at 8, 12 and 16 entries with the control
partition around it. With the one-cycle compare as first written, Yosys mapped
the control partition to about 47,400 cells at 12 entries, with the tracker
alone at 31,816, 22,839 at 8 and 41,023 at 16. ``HAZ_ENTRIES`` is set to 8,
the value within 8 to 16 that brings the partition nearest its planned 21,000
cells. The line rate holds at 8 entries: the bench's workload run measured 990
lines read and 997 written per 1,000 cycles (commit 9396159).

At 16 entries the check-and-insert was placed on its own against the clock,
as ``runs/hazard_split.rst`` records.
