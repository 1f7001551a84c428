.. =============================================================================
.. hazard_split.rst : the hazard tracker's check-and-insert, placed alone
.. =============================================================================

=======================================================
Hazard tracker, one-cycle check-and-insert placed alone
=======================================================

1 Runs
======

The hazard tracker's one-cycle check-and-insert was placed on its own at 8 and
16 entries, before and after it was split into a compare one cycle ahead and
two bypass compares in the grant cycle. Each run synthesized the unit with
Yosys (macros absent), placed it with OpenROAD on 4 threads with an ideal
clock and no OCV, and repaired timing. The scripts and logs were kept in the
working folder of that study and are not part of the flow.

============================================  =====  ========  ==================================
Run                                           Entr.  WNS (ps)  Worst path
============================================  =====  ========  ==================================
one-cycle compare, RVT, first trial            12    -468      compare, OR reduction, grant
one-cycle compare, RVT, first trial            16    -507      the same
one-cycle compare, LVT, flow-like synthesis     8    0         grant to entry valid, +15 ps
one-cycle compare, LVT, flow-like synthesis    16    -69       grant to entry valid
split compare, LVT, flow-like synthesis         8    0         free-entry choice, 874 ps
split compare, LVT, flow-like synthesis        16    0         compare ahead, 907 ps
split compare, RVT, flow-like synthesis         8    -94       compare ahead
split compare, RVT, flow-like synthesis        16    -285      compare ahead
============================================  =====  ========  ==================================

2 Diagnosis and fix
===================

In the first trial the compare and OR reduction took about 765 ps over 14
levels, and the grant's fan-out to the entry write enables about 290 ps more,
against 904 ps. Much of that came from the trial's own mapping (a 13-level
chain and about 18 buffers into the check register's selects, with no clock
gates). Synthesized as the flow does it, with LVT cells, the one-cycle compare
met at 8 entries and missed by 69 ps at 16, the top of the range that the
specification allows.

The split keeps the one-cycle decision seen from outside and moves the wide
compares a cycle ahead (specification, section 3.3). It meets at 8 and at 16
entries with LVT cells, with the grant decided about 760 ps into the cycle at
8 entries. RVT cells do not meet, so the flow maps with LVT first. The split
adds 172 flops for the front register and a second copy of the arriving
line, and saves the subtractors of the old mask clearing, so the unit's size
is within 1% of the old one at 8 entries.

3 Figures that rest on this study only
======================================

These runs had no OCV, no clock tree and the unit without its neighbours.
The partition's own placements are in ``runs/ctrl_placement.rst``.
