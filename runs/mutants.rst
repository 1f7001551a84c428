.. =============================================================================
.. mutants.rst : mutant check at every level
.. =============================================================================

================
Mutant check
================

1 Figures
=========

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and the benches must catch 26 and 14 of them. Each
survivor gets a better test, or the reason why no legal stimulus can catch it,
and the design is not changed to remove one.

The first three benches were judged before run bench-r2. The second bench
added checks derived from the interface for what the first survivors changed:
a read tag outstanding until the first beat of its response, no other line
between the two beats of a response, a bound on completions of other hosts
passing a ready one, an abort that never stands for a later element, element
placement on lanes held open by earlier copies, and exact drop counts for tags
named while nothing is outstanding. The third added directed checks of the
hazard tracker's progress pointers, held lines next to an element,
oldest-first grants to one line, and a write error from every completion slot
and lane.

The bench of run bench-r2 adds three directed checks. A completion sweep lets
a chain of 15 descriptors of one host leave slowly while a ready completion of
another host waits in the lowest slot, and bounds how many pass it. The queue
turns check counts acceptances while the descriptor queue's single-port macro
drains and fills. The write turns check makes two lanes share one write port
and fails if one lane writes more than two lines in a row while the other has
lines waiting. Each level was run with
``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 2``.

The results of every bench are listed below.

=========  ============  ================  ================  ==============  ==============
Level      Bench         All modules       Control logic     Lines           Branches
=========  ============  ================  ================  ==============  ==============
sgc_lane   first         25 of 30          18 of 20          --              --
sgc_ctrl   first         23 of 30          15 of 20          --              --
sgc_top    first         23 of 30          19 of 20          --              --
sgc_lane   second        26 of 30          19 of 20          --              --
sgc_ctrl   second        22 of 30          17 of 20          --              --
sgc_top    second        26 of 30          20 of 20          --              --
sgc_lane   third         26 of 30          19 of 20          --              --
sgc_ctrl   third         28 of 30          17 of 20          --              --
sgc_top    third         28 of 30          20 of 20          --              --
sgc_lane   bench-r2      26 of 30          19 of 20          598 of 598      281 of 281
sgc_ctrl   bench-r2      30 of 30          18 of 20          693 of 693      280 of 280
sgc_top    bench-r2      28 of 30          20 of 20          1,591 of 1,591  722 of 722
=========  ============  ================  ================  ==============  ==============

Mutants that the command proved equivalent, or set aside by its rule, are
redrawn and not counted. In run bench-r2 these were three at the lane, three at
control and two at the top. Every run of the bench passed with no mutant on,
and the twelve runs took 8 to 11 s of simulation together.

The top's counter saturation branch is excluded from coverage, because it
needs 2^32 counted events and a write can only clear a counter. The top was
run twice in bench-r2, first without that exclusion (723 of 724 branches) and
then with it, with the same mutant results.

2 Survivors of run bench-r2
===========================

None of the nine survivors changes an outcome that the interface defines, for
the reasons below. A temporary probe, bound into the RTL for all twelve runs
and not kept in the repository, counted the conditions named in each reason.

2.1 Refusal at dispatch (control 95 and 106, top 20)
----------------------------------------------------

- ctrl 95: ``rtl/ctrl/sgc_cplseq.sv:155``, ``end_index[4]`` inverted in
  ``~end_index[k]`` (``close0``)
- ctrl 106: ``rtl/ctrl/sgc_cplseq.sv:155``, ``end_index[4]`` stuck at 1 in
  ``~end_index[k]`` (``close0``)
- top 20: ``rtl/ctrl/sgc_ctrl.sv:362``, ``refuse_entry[1]`` stuck at 0

Event 4 of the completion sequencer and the registered refusal carry only
refusals at dispatch, and no refusal can occur. A refused element must be
element 1 of a descriptor whose element 0 has ended with a poisoned read,
because element 0 is checked, granted and dispatched first. Once element 0 has
been sent, element 1 is at the head of the dispatch queue. A lane holds
``LANE_QUEUE`` = ``ceil(HAZ_ENTRIES / 4)`` elements, so the lanes together have
at least as many credits as the tracker has entries, and an entry is freed in
the same cycle as its lane's credit returns. While element 1 holds an entry,
some lane has a credit, and element 1 waits at most three cycles for that
lane's link. Element 0 needs longer than that to cross its link, be read and
end, so element 1 has always been sent before the poison is known at dispatch.
The probe counted no refusal in the twelve runs.

2.2 Write port arbiter (top 22)
-------------------------------

- top 22: ``rtl/top/sgc_rr_arbiter.sv:39``, the constant in
  ``grant_index + 1'b1`` inverted (``u_switch.u_port1.u_wr_arb.first``)

The write port's arbiter never has the lane that owns the port among its
candidates. The mutant starts the search at the owner rather than just after
it, which gives the same grant in every reachable state. The mutant is
equivalent, but the command's proof did not finish.

2.3 Second beat's line place (lane 19)
--------------------------------------

- lane 19: ``rtl/lane/sgc_wrgen.sv:162``, bit 3 of ``open_seq`` stuck at 0

``open_seq`` only fills the line place of a second beat in the write buffer.
A tag's line place is read only at its acknowledgement, and it was written
from the first beat of the line in the cycle in which that beat took the tag.
The place carried by a second beat is therefore never read, and the mutant is
equivalent.

2.4 Poison of a step without a read (lane 26)
---------------------------------------------

- lane 26: ``rtl/lane/sgc_rotate.sv:350``, ``step_read`` inverted in
  ``read_poison & step_read`` (``issue_meta``)

In the base revision a poisoned response aborts its element before the rotator
reads the line, so no read step of a live element sees poison, and a step
without a read writes only bytes that come from the previous beat, where the
step's own flag is masked. The probe counted no poisoned read step of a live
element and no such step with a byte above the offset. The flag matters only
in the ECO revision, where poisoned lines are copied.

2.5 Drain end of an aborted element (lane 29)
---------------------------------------------

- lane 29: ``rtl/lane/sgc_rotate.sv:175``, ``ctx_issued[cur_elem]`` stuck at 1
  (``drain_done``)

A staging slot is allocated when its read is issued, and the read generator
stops an aborted element in the cycle after the abort. Whenever the rotator
finds no slot of the aborted element left, the generator has already finished
with it, so the term never decides the drain. In 114 cycles of the twelve runs
in which a drain could end, ``ctx_issued`` was set in every one.

2.6 Last free write tag (lane 10 and 92)
----------------------------------------

- lane 10: ``rtl/lane/sgc_wrgen.sv:115``, ``many[2*i] | many[2*i+1]`` stuck at
  0 (``several_free``)
- lane 92: ``rtl/lane/sgc_wrgen.sv:216``, ``&tag_wanted`` stuck at 1
  (``last_turn``)

Both change only the cycle in which one of a lane's two write ports takes its
next tag while few tags are free. Mutant 10 misses "several free" when every
free tag lies in 16 to 31, and mutant 92 also flips the turn for the last free
tag in cycles in which only one port wants it. Tags, lines, strobes, data and
acknowledgements stay correct. The probe found the changed condition with both
ports waiting in 12 cycles (10) and the extra turn in 301 cycles (92), and
every run passed. The interface does not fix when a lane starts a line on one
port relative to the other, since each port has its own backpressure, so a
check would need a cycle model of the lane's write side.
