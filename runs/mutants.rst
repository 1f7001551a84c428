.. =============================================================================
.. mutants.rst : mutant check at every level
.. =============================================================================

================
Mutant check
================

1 Figures
=========

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and the benches must catch 26 and 14 of them. The first
runs used the bench as first written. The bench then gained checks derived
from the interface for what the survivors changed: a read tag outstanding
until the first beat of its response, no other line between the two beats of
a response, a bound on how many completions of other hosts can pass a ready
one, an abort that never stands for a later element, element placement on
lanes held open by earlier copies, and exact drop counts for tags named while
nothing is outstanding. The second runs used that bench.

=========  ============  ================  ================
Level      Bench         All modules       Control logic
=========  ============  ================  ================
sgc_lane   first         25 of 30          18 of 20
sgc_ctrl   first         23 of 30          15 of 20
sgc_top    first         23 of 30          19 of 20
sgc_lane   second        26 of 30          19 of 20
sgc_ctrl   second        22 of 30          17 of 20
sgc_top    second        26 of 30          20 of 20
sgc_lane   third         26 of 30          19 of 20
sgc_ctrl   third         28 of 30          17 of 20
sgc_top    third         28 of 30          20 of 20
=========  ============  ================  ================

The third bench adds directed checks of the hazard tracker's progress pointers
at every entry, held lines next to an element, oldest-first grants to one line
from any held place, a write error from every completion slot and lane, and a
bound of 15 completions of other hosts passing a ready one. With it every
level meets both bars. Two survivors of control's control-logic draw in
``sgc_dispatch`` (an abort naming the wrong entry, and the abort guard
watching the wrong lane's link) change the outcome at the ports and still owe
a directed test that places an element on a chosen lane and entry. The
completion sequencer picks round-robin over its 16 slots rather than between
hosts, which the interface's wording does not match, and a refusal at dispatch
can no longer occur at 8 entries; both are open for the next revision.

With the second bench the lane and the top met both bars, and the control
partition met the control-logic bar and missed the other by four. The
control partition's draw differs between the two runs because one mutant was
set aside by the command's rule and redrawn. Each survivor below is owed a
better test, and the design is not changed to remove one.

2 Survivors of the second runs
==============================

The survivors are listed as the command printed them.

sgc_lane
--------

- 10 (all): ``rtl/lane/sgc_wrgen.sv:115: 'many[2*i] | many[2*i+1] | (any[2*i] & any[2*i+1])' stuck at 0 in 'many[2*i] | many[2*i+1]', in the logic of u_wrgen.several_free``
- 19 (all): ``rtl/lane/sgc_wrgen.sv:162: bit 3 of the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_wrgen.open_seq (Yosys's $mux, pin Y, bit 3 of 6)``
- 26 (all): ``rtl/lane/sgc_rotate.sv:350: u_rotate.step_read inverted in 'read_poison & step_read', in the logic of u_rotate.issue_meta``
- 29 (all): ``rtl/lane/sgc_rotate.sv:175: 'ctx_issued[cur_elem]' stuck at 1, in the logic of u_rotate.drain_done``
- 92 (control): ``rtl/lane/sgc_wrgen.sv:216: '&tag_wanted' stuck at 1, in the logic of u_wrgen.last_turn``

sgc_ctrl
--------

- 10 (all): ``rtl/ctrl/sgc_hazard.sv:622: bit 9 of 'held_line_q[r]' inverted in 'dst_ptr_q[e][EQ_W-1:0] == held_line_q[r][EQ_W-1:0]', in the logic of u_hazard.dst_pass (Yosys's $eq, pin B, bit 9 of 11)``
- 12 (all): ``rtl/ctrl/sgc_hazard.sv:98: bit 32 of '(equal >> span) & equal' inverted in '(equal >> span) & equal', in the logic of u_hazard.enter_held_hit (Yosys's $and, pin B, bit 32 of 49)``
- 18 (all): ``rtl/ctrl/sgc_dispatch.sv:247: bit 1 of a constant inverted in 'if (need_abort[e] & (lane_q[e] == LANE_W'(l))) begin', in the logic of u_dispatch.abort_entry (Yosys's $mux, pin B, bit 1 of 3)``
- 20 (all): ``rtl/ctrl/sgc_hazard.sv:237: 'src_entry[ENTRY_W*l +: ENTRY_W] == ENTRY_W'(e)' stuck at 0, in the logic of u_hazard.src_step``
- 21 (all): ``rtl/ctrl/sgc_dispatch.sv:237: bit 0 of 'lane_q[e]' stuck at 1, in the logic of u_dispatch.need_abort (Yosys's $memrd_v2, pin DATA, bit 0 of 2)``
- 23 (all): ``rtl/ctrl/sgc_cplseq.sv:158: bit 0 of the value after 'rank_next[s] = event_rank[k];' inverted, in the logic of u_cplseq.rank_next (Yosys's $mux, pin Y, bit 0 of 2)``
- 24 (all): ``rtl/ctrl/sgc_hazard.sv:411: '~end_hit[e]' inverted, in the logic of u_hazard.stay_entry_hit``
- 30 (all): ``rtl/ctrl/sgc_hazard.sv:238: 'dst_entry[ENTRY_W*l +: ENTRY_W] == ENTRY_W'(e)' stuck at 1 in 'dst_valid[l] & (dst_entry[ENTRY_W*l +: ENTRY_W] == ENTRY_W'(e))', in the logic of u_hazard.dst_step``
- 95 (control): ``rtl/ctrl/sgc_cplseq.sv:155: u_cplseq.end_index[4] inverted in '~end_index[k]', in the logic of u_cplseq.close0``
- 96 (control): ``rtl/ctrl/sgc_descq.sv:128: u_descq.do_read stuck at 0 in 'do_write | do_read', in the logic of u_descq.read_turn_q``
- 106 (control): ``rtl/ctrl/sgc_cplseq.sv:155: u_cplseq.end_index[4] stuck at 1 in '~end_index[k]', in the logic of u_cplseq.close0``

sgc_top
-------

- 0 (all): ``rtl/ctrl/sgc_hazard.sv:94: bit 5 of '~b' stuck at 1, in the logic of u_ctrl.u_hazard.enter_held_hit (Yosys's $not, pin Y, bit 5 of 46)``
- 20 (all): ``rtl/ctrl/sgc_ctrl.sv:362: u_ctrl.refuse_entry[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 4)``
- 22 (all): ``rtl/top/sgc_rr_arbiter.sv:39: bit 0 of a constant inverted in 'grant_index + 1'b1', in the logic of u_switch.u_port1.u_wr_arb.first``
- 29 (all): ``bit 3 of 'older_q[r] & ~leave' stuck at 0 in 'memwr_v2', in the logic of u_ctrl.u_hazard.older_q (Yosys's $memwr_v2, pin DATA, bit 3 of 4)``

