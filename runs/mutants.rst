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
sgc_lane   freeze        26 of 30          19 of 20          all             all
sgc_ctrl   freeze        30 of 30          17 of 20          all             all
sgc_top    freeze        27 of 30          19 of 20          all             all
sgc_lane   bench-r3      26 of 30          19 of 20          all             all
sgc_ctrl   bench-r3      30 of 30          17 of 20          all             all
sgc_top    bench-r3      27 of 30          20 of 20          all             all
=========  ============  ================  ================  ==============  ==============

Mutants that the command proved equivalent, or set aside by its rule, are
redrawn and not counted. In run bench-r2 these were three at the lane, three at
control and two at the top. Every run of the bench passed with no mutant on,
and the twelve runs took 8 to 11 s of simulation together.

The top's counter saturation branch is excluded from coverage, because it
needs 2^32 counted events and a write can only clear a counter. The top was
run twice in bench-r2, first without that exclusion (723 of 724 branches) and
then with it, with the same mutant results.

The rows marked freeze are the check that the sign-off command drew on the RTL
of commit 49c8e0f, with the rotator's first-beat rule, the six held ordering
requests and the ordering port's request count. It passed its thresholds at
every level, with every line and branch covered, and it redrew three mutants at
the lane, three at control and two at the top. Its survivors are judged in
section 2. One of them, top 96, is caught by a count added to the queue turns
check, and the scoreboard's attribution of writes was mended at the same time
(section 3). Neither change alters the stimulus of a run. The rows marked
bench-r3 are the command's check run again with both changes, on the same RTL
(``signoff run --only lock,design,bench,coverage,mutants`` at each level, 4
jobs): bench and coverage pass at every level, top 96 is caught, and the
other survivors are those of the freeze check, with the same numbers. The
hand-applied mutants of sections 2.7 to 2.9 were run through the twelve runs.

2 Survivors
===========

The survivors below carry the numbers of the freeze check, with the number of
run bench-r2 in brackets where it changed. None of them except top 96 changes
an outcome that the interface defines, for the reasons below. Temporary
probes, bound into scratch copies of the RTL for all twelve runs and not kept
in the repository, counted the conditions named in each reason. The counts in
sections 2.1, 2.4, 2.5, 2.7 and 2.8 are those of the current bench, with the
bench's arguments as the command passes them (``+verilator+rand+reset+1``). The
counts in section 2.6 are those of run bench-r2, because the write generator
has not changed since and those two conditions were not probed again.

2.1 Refusal at dispatch (control 95 and 107, top 21)
----------------------------------------------------

- ctrl 95: ``rtl/ctrl/sgc_cplseq.sv:155``, ``end_index[4]`` inverted in
  ``~end_index[k]`` (``close0``)
- ctrl 107 (106): ``rtl/ctrl/sgc_cplseq.sv:155``, ``end_index[4]`` stuck at 1
  in ``~end_index[k]`` (``close0``)
- top 21 (20): ``rtl/ctrl/sgc_ctrl.sv:362``, ``refuse_entry[1]`` stuck at 0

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

2.2 Write port arbiter (top 23)
-------------------------------

- top 23 (22): ``rtl/top/sgc_rr_arbiter.sv:39``, bit 0 of the constant in
  ``grant_index + 1'b1`` inverted (``u_switch.u_port1.u_wr_arb.first``)

The write port's arbiter never has the lane that owns the port among its
candidates. The mutant starts the search at the owner rather than just after
it, which gives the same grant in every reachable state. The mutant is
equivalent, but the command's proof did not finish.

2.3 Second beat's line place (lane 19)
--------------------------------------

- lane 19: ``rtl/lane/sgc_wrgen.sv:162``, bit 3 of the value loaded into
  ``open_seq`` stuck at 0 (the multiplexer after ``if (!rst_n)``, bit 3 of 6)

``open_seq`` only fills the line place of a second beat in the write buffer.
A tag's line place is read only at its acknowledgement, and it was written
from the first beat of the line in the cycle in which that beat took the tag.
The place carried by a second beat is therefore never read, and the mutant is
equivalent.

2.4 Poison of a step without a read (lane 25)
---------------------------------------------

- lane 25 (26): ``rtl/lane/sgc_rotate.sv:371``, ``step_read`` inverted in
  ``read_poison & step_read`` (``issue_meta``)

In the base revision a poisoned response aborts its element before the rotator
reads the line, so no read step of a live element sees poison, and a step
without a read writes only bytes that come from the previous beat, where the
step's own flag is masked. The first-beat rule of commit 49c8e0f changes only
when a live step may go, not these flags. Of the 48 steps in the twelve runs
that met a poisoned staged line, the probe found none that was a read step or
a data step of a live element. The flag matters only in the ECO revision,
where poisoned lines are copied.

2.5 Drain end of an aborted element (lane 28)
---------------------------------------------

- lane 28 (29): ``rtl/lane/sgc_rotate.sv:191``, ``ctx_issued[cur_elem]`` stuck
  at 1 (``drain_done``)

A staging slot is allocated when its read is issued, and the read generator
stops an aborted element in the cycle after the abort. Whenever the rotator
finds no slot of the aborted element left, the generator has already finished
with it, so the term never decides the drain. In 113 cycles of the twelve runs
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

2.7 Reset value of a held request's age row (top 29)
----------------------------------------------------

- top 29: bit 3 of a constant inverted in a ``$memwr_v2`` cell (pin ``DATA``,
  bit 3 of 6), in the logic of ``u_ctrl.u_hazard.older_q``

The constant is the reset value of ``older_q[5]``
(``rtl/ctrl/sgc_hazard.sv:693``), as the command's mutated netlist shows. After
a reset, place 5 of the held requests therefore counts place 3 as older. A
place's row of ``older_q`` is read only while the place holds a request, in the
grant choice (``eligible[r]`` needs ``held_valid_q[r]``) and in the assertion
``no_same_line_pass`` (through ``leave[r]``). A place takes a request only
through ``arrive_slot[r]``, which loads the row in the same edge. The reset
value is never read, so the mutant is equivalent. The command did not prove
it.

With the mutant applied, all twelve runs passed. The probe found the changed
bit in a free place 5 in every run (2,913 to 33,126 cycles a run). A request
arrived in place 5 once in the ordering run and once in the core reset run, and
place 5 never held a request with the row that it had from a reset.

2.8 Held destination mask through a reset (control 101)
-------------------------------------------------------

- ctrl 101: ``rtl/ctrl/sgc_hazard.sv:703``, ``rst`` stuck at 0 in
  ``dst_hold_q[r] <= dst_hold_next[r]`` (``u_hazard.dst_hold_q``)

The mutant keeps a held request's destination mask through a reset.
``dst_hold_q[r]`` is read only in ``eligible[r]``, together with
``held_valid_q[r]``, which the reset clears. A place holds a request again only
through ``arrive_slot[r]``, which loads the mask from ``arrive_dst`` in the
same edge. A mask left from before a reset is never read, so the mutant is
equivalent. The command's proof reached its limit of 8 time frames without a
result.

With the mutant applied, all twelve runs passed. A probe kept a copy of the
mask with the reset and compared the two. They differed in 6,017 to 66,236
place-cycles a run, never in a place that held a request, and 8 arrivals
replaced a differing mask. These differences come from the state at power-up,
which the power-up reset no longer clears. With the simulator's state at zero
instead, the masks never differed, because no run resets the engine while a
request is held on a destination line.

2.9 Descriptor queue writes (top 96, caught)
--------------------------------------------

- top 96: ``rtl/ctrl/sgc_descq.sv:79``, ``~(want_read & read_turn_q)`` stuck
  at 0 in ``want_write & ~(want_read & read_turn_q)`` (``do_write``)

With the term at 0, ``do_write`` is never set, as the command's mutated
netlist shows. The queue's macro is never written, so descriptors reach the
checker only through the bypass, and the engine stops taking descriptors
about 64 earlier than it should. The queue turns check waited until the port
stopped accepting, but did not count the descriptors taken. It now counts them
behind a stopped completion port and fails below 80, the 16 completion slots
and the 64 places of the queue (Weywot-SGC specification, section 3.1). The
correct RTL takes 93. With the mutant applied, the faults run fails and the
other eleven pass:

.. code-block:: text

   queue turns: 29 descriptors accepted with the completion port stopped
   BENCH FAIL at cycle 9467: queue turns: 29 descriptors accepted with the
   completion port stopped, fewer than the 16 slots and 64 queue places

2.10 Abort of a context in the ECO revision (ECO lane 30 and 93)
----------------------------------------------------------------

The ECO lane's check (``signoff run -j 3 signoff/sgc_lane_eco.toml --only
lock,design,bench,coverage,mutants``) caught 26 of 30 and 18 of 20. Its
survivors 10, 19, 28 and 92 are the base lane's mutants of sections 2.3, 2.5
and 2.6 on the same statements. The two below are new, and they carry the
numbers of the ECO check. The ECO patch leaves ``sgc_rdgen.sv`` as it is, so
the line numbers are those of the base RTL.

- lane 30: ``rtl/lane/sgc_rdgen.sv:158``, ``abort_entry_q[0]`` inverted in
  ``ctx_entry[e] == ENTRY_W'(abort_entry)`` (``g_ctx[1].abort_here``)
- lane 93: ``rtl/lane/sgc_rdgen.sv:167``, ``g_ctx[0].alloc_here`` stuck at 0
  as the condition of ``end else if (alloc_here)`` (``ctx_aborted``)

Both mutants sit in lane 0, the instance that the check mutates. Mutant 30
makes an abort stop context 1 when the entry named differs from the context's
own in bit 0, and spares it when the entry is its own. In the mutated netlist
the select of mutant 93 drives only the multiplexer ahead of
``ctx_aborted[0]``. An element that takes context 0 then keeps the context's
old flag, or sets it on an abort in the same cycle, instead of loading
``link_aborted``. Either change needs an abort at the lane (``abort_valid_q``)
or a ``ctx_aborted`` bit already set.

No abort reaches a lane in the ECO revision. Control sends one only for a sent
entry whose completion slot ranks as a poisoned read (``slot_poisoned`` in
``sgc_dispatch``). A slot takes that rank only from an end event with status
``LST_POISON_READ``, and its rank is loaded as done when the slot is taken.
The refusal event carries the same status, but a refusal needs a poisoned slot
in the cycle before. A lane ends an element with ``LST_POISON_READ`` only when
the element's ``ctx_aborted`` bit is set. In the ECO revision
``poison_abort_valid`` of ``sgc_stage`` is tied to 0, so that bit is set only
by an abort from control. Every abort therefore needs an earlier one, and
reset clears the valid and flag bits of the loop (the lanes' ``abort_valid_q``
and ``ctx_aborted``, and control's ``lane_abort_valid``, end valid bits and
slot valid bits). A poisoned line ends its element with ``LST_POISON_DATA``
instead, and the descriptor completes with status 5 (Weywot-SGC interface,
section 4.5). Neither mutant can change an outcome that the interface defines,
so both are unreachable in this revision. The command's proofs take the lane's
inputs as free, so they can drive an abort. They gave no result for 30 and a
difference for 93.

Each mutant was applied by hand to lane 0 alone, in a scratch copy of the ECO
tree, through a parameter on the lane and its read generator. A probe bound
into every lane and into control counted the conditions above. The bench was
built with the command's Verilator command line and run as the command runs a
mutant (``+verilator+seed+1 +verilator+rand+reset+1``). All twelve runs passed
with each mutant, and their logs matched those of the same copy without a
mutant, apart from paths and run times. The scratch copy was not kept in the
repository.

The counts below are sums over the twelve runs, from the first reset on. They
were the same with mutant 30, with mutant 93 and with neither.

=========================================================  ===========
Condition                                                  Count
=========================================================  ===========
cycles with ``abort_valid_q`` high, four lanes             0
cycles with a ``ctx_aborted`` bit set, four lanes          0
element ends with ``LST_POISON_READ``, four lanes          0
cycles with a poisoned-read slot in control                0
refusals at dispatch                                       0
element ends with ``LST_POISON_DATA``, four lanes          77
poisoned beats written to staging, four lanes              87
lane 0 cycles with context 1 live and the compare changed  58,905
allocations of context 0 in lane 0                         280
of these, ``link_aborted`` unlike the kept flag            0
=========================================================  ===========

3 Scoreboard attribution of writes
==================================

The scoreboard gives each write to the first element in acceptance order that
is still open and can take it. An element of a poisoned descriptor can take any
subset of its strobes, because it can stop with lines unwritten. A later copy
that meets such an element may start once the element has ended, which can be
before the poisoned descriptor's completion is taken. The copy's writes to
lines that the stopped element never wrote were then given to the stopped
element, and the copy completed short. Two seeds outside the sign-off list
failed in this way on a correct engine:

.. code-block:: text

   random +seed=23:       element 235 completed with 22 of 24 lines written
   backpressure +seed=5:  element 67 completed with 2 of 6 lines written

In the first, lines ``0180000df9`` and ``0180000dfa`` of element 235 were
written in cycles 27,728 and 27,730 and given to element 233, whose poisoned
descriptor completed in cycle 27,882. In the second, four lines of element 67
were written in cycles 8,586 to 8,605 and given to element 59, whose
descriptor completed in cycle 8,938. Both copies had been accepted long
before those writes.

Giving a write first to an element that is not stopped was tried and rejected.
It hands a stopped element's own write to a later copy that is still waiting,
and the copy's own write then finds no open element once the stopped
descriptor has completed (five of random seeds 1 to 30 failed so). The
scoreboard now keeps the acceptance order, and a copy that completes short
takes back each missing line from a stopped element or one cut by a reset, if
that element took a write to the line after the copy was accepted, with exactly
the copy's strobes. No rule is loosened. A copy must still have one write with
its exact strobes on every line, a write is moved only when its time and
strobes fit the copy, and the final memory image is compared as before.

The results of the current RTL before and after the mend are listed below,
with ``+verilator+seed+1`` and no other simulator argument.

=====================  =================================  ========================
Runs                   Before                             After
=====================  =================================  ========================
12 sign-off runs       12 pass                            12 pass
random, seeds 1 to 30  29 pass, seed 23 fails             30 pass
backpressure, 1 to 10  9 pass, seed 5 fails               10 pass
=====================  =================================  ========================

The twelve sign-off runs also pass with ``+verilator+rand+reset+1``, and each
takes 0.1 to 1.2 s of wall time. The two seeds were not run on the RTL before
commit 49c8e0f with the mended scoreboard.
