.. =============================================================================
.. last_miss_pass.rst : the lane's last output hold, the ECO again, the top
.. =============================================================================

===================================================
Lane closure, the ECO revision again, and the top
===================================================

The lane of the RTL freeze 49c8e0f (lane-r15) missed output hold at FF by
0.17 ps on three outputs that the closure stage's own extraction read at
+0.08 ps. The closure stage now takes outputs under a margin, and the lane
(lane-r16) and the ECO lane on it (eco-r16) were signed off. Control's
closure stage ran again with the new script and added nothing, so its
final database was written again from the same layout (ctrl-r19). The top
was rebuilt from synthesis on the views of lane-r16 and ctrl-r19 with its
global route and repair in one-corner sessions (top-r7).

1 The closure stage takes outputs under 2 ps
============================================

The stage (``flow/scripts/route_close.tcl``) chose hold endpoints under zero
in the extraction of the routed layout that the repair stage wrote. On
lane-r15 that extraction read the outputs ``ctl_src_entry[0]``,
``evt_drop[3]`` and ``ctl_src_entry[1]`` at +0.08 ps, and sign-off read them
at -0.17 ps, so the stage left them. It now also takes every output under
2 ps. A delay cell there goes ahead of the output's port buffer and splits
only the net into that buffer. Register pins keep the zero threshold: a
cell ahead of a register pin splits a net whose other loads lose their
extraction to an estimate, which in the 32-cell trial of the earlier pass
(every hold endpoint under 5 ps) read -12.0 ps of hold on those loads.

Run lane-r16 is lane-r14's routed layout with the stage of commit 0788a3f
(8 threads). The stage's log:

.. code-block:: text

   extracted, before the repair: setup -14.9 ps (TNS -27.4 ps), hold -2.9 ps, 1 slew misses
   20 hold endpoints to mend: u_rspbuf1/data_store[1][204]$_DFFE_PP_/SI, ctl_src_valid,
      evt_drop[2], ctl_src_entry[2], ctl_src_entry[0], evt_drop[3], ctl_src_entry[1], ...
   after the repair (new nets estimated): setup 4.1 ps (TNS 0.0 ps), hold 1.0 ps, 0 slew misses
   23 cells added, 46 nets to route again

The 23 cells are the two useful-skew buffers at ``u_rspbuf0/ready`` and
``u_rspbuf1/ready``, one hold cell on a scan input, 19 delay cells ahead of
output port buffers (BUFx2 RVT, each the first of its list that met 5 ps)
and one slew buffer, BUFx4f, on a scan connection of ``u_wrbuf0``. The
changed nets routed clean in two sessions of the incremental router; the
flow then read setup +3.9 ps and hold +1.0 ps, with no slew or capacitance
miss. The stage took 1,218 s.

Sign-off (``runs/signoff_lane_r16.txt``): setup +4.3 ps at SS, hold
+0.99 ps at FF, both modes. Its first run read the two output-hold rows
written for lane-r15 and failed on them alone, since nothing failed under
them any more; with the rows removed the second run gave SIGNOFF PASS with
28 checks. The level checks (floorplan and scan targets, scan shift
through 8 chains, four-state reset) pass on the final database.

2 The ECO revision on lane-r16
==============================

eco-r16 is the ECO stage (``make ECO_ALONE=1 eco-sgc_lane eco-final-sgc_lane``)
on lane-r16's final database. Its sign-off (``runs/signoff_eco_r16.txt``)
gives SIGNOFF PASS with 29 checks: setup +4.3 ps at SS, hold +0.99 ps at
FF, 44 cells added, 14 removed, 1 resized and none moved (0.098% of the
base lane's 44,736 placed cells), 136 nets routed again, and no change to
the frozen clock tree, pins, outline or placement.

The level checks of the ECO lane first failed on their floorplan check,
which looked for ``2_floorplan.odb`` beside the ECO's final database; the
ECO variant has none. ``scripts/level_checks.sh`` now takes
``SGC_START_ODB``, which ``make signoff-eco`` points at the base lane's
floorplan, and the floorplan checker given a missing floorplan database
fails. With it the ECO lane's level checks pass.

3 Control, ctrl-r19
===================

Control's closure stage ran again, since its script changed. It read setup
+5.3 ps and hold +6.8 ps in its extraction, found no hold endpoint to mend
and added no cell, so the stage copied the repair stage's layout, and the
final stage and the timing views were written again from it (ctrl-r19).
Its sign-off run (``runs/signoff_ctrl_r19.txt``, 4 threads) gives SIGNOFF
PASS with 28 checks and the same recorded figures as ctrl-r18 (setup
+4.4 ps at SS, hold +6.7 ps at FF), and the level checks pass.
