Models
======

Two Murphi models check the block's protocol before the RTL that carries it. The messages
model (``model/reasm_messages.m``) follows packets, config requests, runs, state returns,
``rb_done`` and credits between the tracker, the top's credit counter, two banks, the
release and two scanners, with close, re-open and a reset of the block. The hole-list model
(``model/reasm_holelist.m``) runs the bank's hole-list pipeline cycle by cycle, with its
read phase, result register bypass and overlap walk. Both are explicit-state models checked
by rumur, at the smallest sizes at which requests collide. A third model, a search in C,
sizes the release's state queue.

``make model`` builds and runs them. It is not part of CI. It needs the Debian package
``rumur``, compiles each generated verifier with ``cc -O2 -mcx16`` and runs it on 4 threads
with a limit of 300 s. A verifier that reports an error, or is stopped at the limit, fails
the target. ``MODEL_BUILD`` sets the build folder. The messages model runs three times. The
base run has no reset, the second raises ``RUN_CAP`` to 2 and the third allows one reset and
sends one config packet instead of two.

=============================  ===========  ===========  ======  ===========
check                          states       rules fired  time    peak memory
=============================  ===========  ===========  ======  ===========
messages                       20,779,335   107,306,595   122 s   1.38 GB
messages, ``RUN_CAP`` 2        25,105,392   134,524,081   154 s   1.61 GB
messages, one reset            19,067,129   102,859,138   126 s   1.27 GB
hole list                      9,360,256    44,367,488   137 s   0.46 GB
=============================  ===========  ===========  ======  ===========

The messages rows are from one run of ``make MODEL_BUILD=<folder> model-reasm_messages
model-reasm_messages_cap2 model-reasm_messages_reset`` (rumur 2025.02.02, gcc 12.4, 7 min 4 s
in all). The hole-list row is from the last full ``make model`` run, before the messages
model took in revision 1, and the hole-list model has not changed since. Every check ended
with "No error found" and every cover property was hit.

Messages model
--------------

The tracker sends open, close and data packets for the flows of bank 1, beats for bank 0
and config packets for the release, each against one of ``INGRESS_CREDITS`` shared credits.
A beat is seen by bank 0's input register and its ingress feedthrough register in the same
step. Bank 0 writes its own beats into its input buffer, and the feedthrough carries every
beat to bank 1, which writes its own beats and the release's config beats into its input
buffer and drops bank 0's. The feedthrough register can hold a beat while the tracker waits.
A beat taken out of either buffer adds one credit owed at the top, and each ``in_credit``
pulse moves one owed credit to the tracker. A reset sets the owed count to
``INGRESS_CREDITS`` and clears the tracker's count, the buffers and the feedthrough.

Each slot may be opened twice and two opens are shared by both slots. A flow incarnation
sends two units, in either order, and a unit stands for one beat and one cell. Bank 1 keeps
open, busy, slow and first-run per slot, with the release point, the expected sequence
number and the out-of-order units held past it. It starts a run from the release point
when the slot is not busy, sends runs and punt records on ``ob_*`` in two classes with one
credit each, and takes ``rb_done``. Any data segment of an open flow may be punted by a
limit (window, holes, pool or walk in one choice), which turns the flow slow and flushes
its unsent units. A config beat taken out of bank 1's buffer becomes a one-beat punt-class
record in the bank's punt queue, in order with the punt records.

The release binds a run to either scanner port, gives it state 0 on a first run or the
stored state otherwise, counts runs against ``RUN_CAP``, and takes returns into a state
return queue. A config request at the head of its punt input is taken, and its credit
returned, only when the answer queue has room. The punt port sends the head of the punt
input or the oldest answer, in either order, and may be held off for any number of steps.
Each scanner has a one-beat buffer, returns its credits and returns each run once.

=========================  ========  ====================================================
constant                   value     meaning
=========================  ========  ====================================================
``SLOT_COUNT``             2         slots of bank 1 (symmetric)
``PORT_COUNT``             2         scanner ports (symmetric)
``UNIT_COUNT``             2         units a flow incarnation sends
``OPEN_LIMIT``             2         opens per slot, ``OPEN_TOTAL`` 2 for both
``RESET_LIMIT``            0, 1      resets of the block
``INGRESS_CREDITS``        2         shared credits, entries of each bank input buffer
``OTHER_BEATS``            1         beats for bank 0
``CONFIG_COUNT``           2, 1      config packets for the release (1 with a reset)
``ANSWER_DEPTH``           1         release answer queue
``OB_CREDITS``             1         outbound credits per class
``SCAN_DEPTH``             1         scanner buffer beats
``RUN_CAP``                1, 2      runs of the bank awaiting return, also the queue depth
``PUNT_QUEUE``             2         punt records and config requests waiting in bank 1
=========================  ========  ====================================================

The model has 28 rules (43 after the rulesets are expanded) and a state of 368 bits (358
with one config packet). It checks:

- The first beat of every run carries the DFA state last returned for that flow
  incarnation, or 0 after its open (checked at the scanner).
- A run start for a slot with a run out is an error, and so is a second run of a slot
  ending before the first returned. Busy must be set while the slot has a run anywhere (in
  the bank's outbound, at the release, at a scanner or as a ``done`` in flight).
- Every unit has one place. A scanner must receive the next unit of its flow in sequence
  and only from a run, and the punt port only units that were flushed or punted.
- The tracker's credits, the beat in the feedthrough (if it is bank 1's), the beats in both
  bank input buffers and the credits owed add up to ``INGRESS_CREDITS`` in every state. The
  outbound and scanner credits are conserved as well.
- No beat is written into a full bank input buffer, and the tracker never holds more than
  ``INGRESS_CREDITS`` credits.
- Every config request passes the feedthrough, bank 1's buffer, its punt queue, ``ob_*``,
  the release's punt input and the answer queue once each, and its answer leaves on the
  punt port once, in request order. A request lost in a reset is never answered.
- The verifier is built with stuck-state deadlock detection. A rule that does nothing is
  enabled only when everything is home (no run out, no unit or request in flight, every
  config request answered or lost in a reset, every credit back with the tracker).
- The state RAM is undefined after a reset, so a read before the flow's first return is an
  error, and a return from before the reset must be dropped.
- A message that a state does not expect is an error. This covers a ``done`` for a slot
  that is not busy, a run beat without a run start, a sop inside a run, a scanner beat
  without a credit, a credit past the buffer size, a second ``done`` in flight, a full
  return or punt queue, a beat of bank 0 taken by bank 1 and a config request taken or
  answered twice.

Every rule moves a packet, request, beat, credit or return forward or uses up the tracker's
budget, so no state can repeat. A state from which no rule can fire is therefore the only
form a deadlock can take, and the drained states are the only ones allowed to end a path.
This includes holding the punt port off. Every state reached while it is held off, among
them the states in which ingress has stopped because every credit is waiting behind it,
must still reach a drained state once it sends again. We use this instead of a liveness
property, because rumur's liveness pass alone needed more than 5 minutes at the sizes of
the model before revision 1.

========================================================  ==========  =============  ==========
cover                                                     base        ``RUN_CAP`` 2  one reset
========================================================  ==========  =============  ==========
re-opened slot waits for its old run                      143,599     153,255        108,360
run start held at ``RUN_CAP``                             1,445,611   vacuous        1,136,968
both scanners hold a run                                  vacuous     8,752          vacuous
return from before the reset                              vacuous     vacuous        106,992
flow turns slow with a run out                            4,383,558   5,395,834      3,828,833
close with a run out                                      6,184,714   7,957,686      5,204,310
feedthrough holds a beat of bank 1 over a beat in bank 0  788,887     954,132        712,417
every credit in bank 1's input buffer                     2,417,918   2,835,872      1,734,104
config request waits for answer room                      926,722     1,135,855      vacuous
punt record behind a waiting config request               419,442     478,919        vacuous
ingress stopped behind the punt port                      340,762     387,247        vacuous
========================================================  ==========  =============  ==========

A vacuous cover is written to hold in every state at that size, because ``RUN_CAP`` 1
cannot have both ports busy, ``RUN_CAP`` 2 never holds a start, the base run has no reset
and a single config request never waits for answer room.

What the messages model leaves out:

- byte contents, overlaps, alerts and policies, the hole list and the cell pool (one punt
  choice stands for every limit)
- config packets for the banks, the answers' contents and status, reserved kinds and
  counters other than what the checks need
- banks 2 and 3, which mirror banks 0 and 1 on their own valid, and the top's tag logic. A
  beat's tag follows from its kind.
- the flows of bank 0 and its outbound. Its beats are only written into its buffer and
  taken out, and bank 0's ``ob_*`` through bank 1's outbound feedthrough is not modelled.
- the top's capture and ingress registers, and the ``ig_credit`` and top credit registers.
  They are plain delays, and the tracker sending later or a credit owed later stands for
  them.
- the merge of the four banks' punt records with the answers, and its lock from first beat
  to last. The model sends one beat per step from either source.
- the choice of return port. Both ports take a return the same way, and two returns in one
  cycle are two steps in some order.
- timing. The model has no cycles, so the ingress and outbound loops, the latency and the
  return queue's drain rate are not checked. ``INGRESS_CREDITS`` is 2, not 16,
  ``ANSWER_DEPTH`` 1, not the specification's 2, ``OB_CREDITS`` 1, not 4 to 8, and
  ``RUN_CAP`` 1 or 2, not 16.
- the specification's return queue inside the bank. A return there is marked on its slot
  and acted on in the slot's next classify cycle. In the model ``rb_done`` clears busy when
  it arrives.
- a reset together with two config packets, and three opens. Either made a run take more
  than 300 s.
- punt packet framing (``punt_tlast``), which is checked by the bench

What we had to decide for the model:

- The feedthrough register empties in the cycle after it loads, so bank 0 loads no new beat
  while it holds one. The model therefore lets the tracker send only while the
  feedthrough is empty, which loses no order the RTL can produce.
- A copy of bank 0's beat in the feedthrough holds no credit, because its credit is held by
  bank 0's buffer. The conservation check counts the feedthrough only for bank 1's beats.
- A config request goes into bank 1's punt queue, so it needs a free punt queue entry
  before bank 1 takes its beat, like a punt.
- The sizes. ``INGRESS_CREDITS`` 2 lets both banks hold a beat at once and fills one buffer,
  and two config packets against one answer entry make a request wait at the head of the
  punt input with punt records behind it.

Hole-list model
---------------

The model follows one bank's hole-list pipeline through every cycle. A free-running phase
bit toggles each cycle. The segment at the head of the input buffer is read on an even
cycle, the RAM output appears the next cycle, the registered read data is classified and
rebuilt the cycle after, and the result register is written back one cycle later.

=========  ==========================================================================
cycle      hole-list pipeline
=========  ==========================================================================
r          read (even cycles only, no walk in progress)
r + 1      RAM output
r + 2      registered read data, or the result register if it holds the same slot;
           classify and rebuild into the result register
r + 3      write-back from the result register (odd cycle)
=========  ==========================================================================

The next sop reaches the head when the last beat of the segment ahead has left, so two
reads are at least two cycles apart. An accepted segment that overlaps stored bytes walks
d links, and no read is issued in the d cycles after its classify. The tables are the
hole-list RAM of each slot, the slow flags, the result register and, in each read stage, a
flag that says whether the data read is still the slot's newest entry. A rebuild that
changes a slot's entry clears that flag in reads of the slot in flight, so the model never
carries stale copies of an entry and still knows when one would be used. An open takes the
same read, classify and write-back slot as a data segment.

The entry holds the expected sequence number, up to ``HOLES`` holes and the start of the
open end. The specification stores islands instead (hole k is the gap before island k), and
the two hold the same information.

=================  =====  ========================================================
constant           value  meaning
=================  =====  ========================================================
``SLOT_COUNT``     2      slots of one bank
``SPACE``          6      bytes of sequence space of slot 0, no wrap
``OTHER_SPACE``    4      bytes of sequence space of slot 1
``HOLES``          2      holes per entry
``MAX_LENGTH``     3      bytes per segment, one beat each
``WALK_LIMIT``     2      links
=================  =====  ========================================================

The model has 3 rules (39 after expansion, one for each packet offered and one idle cycle)
and a state of 183 bits. Every cycle it checks:

- that classify never rebuilds from read data that misses an earlier segment of its slot,
  and that the result register is the slot's newest entry whenever it is taken
- that the rebuilt entry, the decision (accept, stale, holes punt, walk punt, slow punt,
  open) and the walk depth match the same results computed from a byte map of the slot, in
  which bytes are released in order, each once, and only if received
- so that a segment that needs a third hole is punted and turns the flow slow, and an
  overlap deeper than ``WALK_LIMIT`` links likewise
- that the RAM never sees a read and a write in one cycle, and that write-backs fall on odd
  cycles

Every input sequence the offer rule allows is explored, which includes segments of 3, 2,
2, 2 and 2 beats back to back in which the second and fourth 2-beat segments share a slot
(design review, R5).

=====================================================  ==========
cover                                                  hits
=====================================================  ==========
segment reads its slot the cycle after a write-back    1,953,176
bypass replaces a stale read                           8,555,688
segment accepted with an overlap walk                  8,291,241
segment would open a third hole                        56,481
overlap deeper than the walk limit                     1,041,544
segment of a slow flow                                 1,168,868
retransmission before expect                           3,465,833
walk stalls a waiting segment                          515,788
=====================================================  ==========

What the hole-list model leaves out:

- window punts. With 6 bytes of space, a window that still lets a third hole form can't be
  crossed. A window punt writes the same empty entry as a holes or walk punt, and its
  decision is a compare on the segment end.
- sequence wrap, close and data for a closed slot
- the data path (aligner, cells, merge, link RAMs and runs). The walk is modelled only as
  the stall it causes.
- state returns, which the specification sends through the classify slot
- ``HOLES`` is 2, not 4, and ``WALK_LIMIT`` is 2, not 8. A byte stands for a cell, and a
  segment is at most 3 beats.
- slot 1 only uses its first 4 bytes. Slot identity enters the pipeline only through the
  slot compare of the bypass, and a full second slot made the run take over 500 s.

Rules the models fixed
----------------------

Each of these is a rule of the specification.

1. ``busy`` is set when the bank starts a run and cleared only by ``rb_done`` for that
   slot. Open and close leave it unchanged.
2. The bytes of a run are fixed when it starts. Close, re-open and a slow turn flush only
   bytes that no run has taken, and a run that has started is sent to its last beat.
3. Open sets first-run and the run start clears it. A re-opened slot that is still busy
   buffers its data, and after the old run's ``done`` its first run starts from state 0.
4. The release never reads the DFA state RAM for a first run. The RAM is not reset.
5. A state return is checked against the slot's run-out flag when it arrives. A return for
   a slot with no run out is dropped there and takes no queue entry, RAM write or
   ``rb_done``.
6. A run counts against ``RUN_CAP`` from its start until its returned state has been
   written from the return queue into the state RAM, not only until the return is taken.
7. A scanner drops the runs it holds while ``rst_n`` is low and never returns a state for
   a run that began before the reset. A return sampled in the first cycle after ``rst_n``
   rises is taken and, finding no run out, dropped and counted.
8. After a reset the tracker holds no credit and the block holds no scanner credit. The
   block pulses ``in_credit`` ``INGRESS_CREDITS`` times and each scanner pulses its buffer
   depth. Pulses in flight at the reset are lost on both sides.
9. Runs and punt records have their own outbound credits, so a flush goes on while run
   starts wait at ``RUN_CAP``, and a held punt port never holds a run.
10. ``rb_done`` is sent once per return taken, so it never arrives for a slot that is not
    busy.
11. Hole-list reads go out only on even cycles of the free-running phase bit, and the
    write-back follows three cycles after its read, on an odd cycle. The RAM needs no other
    arbitration.
12. A segment's sop stays at the head of the bank input buffer until its hole-list read is
    issued. Reads therefore never fall behind the input, and two reads are always at least
    two cycles apart.
13. Classify takes the result register whenever its slot equals the segment's slot, and
    the RAM data otherwise. The result register keeps its value until the next classify,
    so no age compare is needed.
14. Open takes a read, classify and write-back slot like a data segment. It writes an
    entry with the expected sequence number and no holes, and it clears slow.
15. In an entry, hole 0 starts at the expected sequence number whenever there is a hole.
    With no hole, the open end starts there too.
16. A segment that lies wholly before the expected sequence number, and a segment of a slow
    flow, leave the entry as it is, and it is still written back.
17. The hole count is taken from the rebuilt list, after the segment has trimmed, filled
    and split holes and added the gap before itself. A segment that needs more than
    ``HOLES`` holes is punted (HOLES) and the flow turns slow. A holes, walk or window punt
    writes back an entry with no holes and the open end at the expected sequence number,
    because the flow's cells are flushed.
18. The walk depth is the number of stored cells from the end of the nearest hole before
    the first overlapped cell up to the last overlapped cell. A depth over ``WALK_LIMIT`` is
    punted (WALK). An accepted walk of d links stops new hole-list reads for the d cycles
    after its classify, and a segment whose read has gone out continues.
19. The ingress credits are shared by all banks. A beat taken out of any bank's input
    buffer returns one credit through the top's owed count, and every bank input buffer
    holds ``INGRESS_CREDITS`` beats, because all credits may be spent on one bank.
20. A release config request travels as a punt-class record of bank 1, in order with its
    punt records. The release takes it from the head of its punt input only when the answer
    queue has room, and the answer waits for the punt port like any record. A held punt
    port therefore stops ingress through the credits and loses nothing.

Findings
--------

Rules 6, 7 and 12 come from model versions that followed the plan more literally. The bench
cases drawn from them are in ``tests/cases/model_counterexamples.txt``.

Run count released at the return (rule 6). A version of the messages model that lowered
the run count as soon as the return was taken failed after 85,431 states with "state return
queue overflow". Flow 0 sent two units, the first run returned, ``done`` started the second
run, and the second run returned before the first return's write had left the queue, so two
returns met a one-entry queue. In the RTL the queue drains faster than a run can come back,
but that rests on timing the model does not have. We count a run until its state is stored.

Return from before the reset (rule 7). A version that let a scanner deliver a held return
at any time after the reset failed after 128,914 states with "return of a run from before
the reset was taken". Flow 0 had a run returned by the scanner but not yet taken when the
reset came. After the reset the slot was re-opened, got data and started its first run, and
the old return then arrived and was taken as that run's return. Its ``done`` would have let
a second run start. The delay-matched first cycle is the only time such a return can
arrive, and there the slot has no run out.

Reads falling behind the input (rule 12, design review R5). We removed the phase, let a read
go out in any cycle in which no write-back holds the port, and let a segment's beats leave
the input while its read waits in a two-entry header queue. The model failed after
60,409,165 states (417 s) with "segment rebuilds from an entry that misses an earlier
segment of its slot". Seven segments on two slots ended with three reads in consecutive
cycles (12, 13 and 14). The segment read in cycle 14 belonged to the slot read in cycle 12,
whose write-back came in cycle 15, and by its classify in cycle 16 the result register held
the slot read in cycle 13. With the phase removed but the input holding its head until the
read, and a new segment at most every second cycle, the model passed (6,939,218 states,
79 s). So both rules 11 and 12 are needed. The
phase removes read and write arbitration and bounds the wait, and the held head keeps the
reads two cycles apart.

Bypass removed. With classify always taking the RAM data, the model failed after 494 states
(excluding opens): two 2-beat segments of one slot, back to back, were read in cycles 2 and
4, and the second rebuilt from the entry before the first, whose write-back came in cycle
5. This confirms that the bypass is needed and is the smallest bench case for it.

A broken rule is caught. For one run of the model before revision 1 we let ``rb_done`` clear busy in every slot of the bank
and ran ``make model``. The messages check stopped after 67,932 states in under a second:
``invariant "busy covers every run out" failed``. Slot 1's run had returned, and its
``done`` cleared busy for slot 0, whose run was still leaving the bank on ``ob_*``. With
the rule restored the check passed again (12,370,276 states, 103 s).

Revision 1. The messages model with two banks, the shared credits, the feedthrough and
config packets for the release found no counterexample in the contract's protocol. To see
that the answer-room rule is checked, we let the release take a config request whatever
the answer queue held. The check stopped after 1,247 states in under a second with an index
out of range in the answer queue: the second request was taken while the first answer
waited for the punt port.

Model corrections. The first revision 1 version kept the top's capture and ingress
registers as a queue of their own and sent three opens with a reset. It was still running
at 300 s with about 59 million states. Without that queue it was still running at 120 s, so
the base run sends two opens and the reset has its own run with one config packet. The
first messages run kept a return held across the reset in the same
entry as the new run's return, and failed when both existed. They are now separate, which
is what the scanner does. The first sizes were too large. The messages model with two
ingress credits, a punt output register and two opens for each slot was still running after
15 minutes and 114 million states. The hole-list model with 8 bytes and whole entries in
its read registers was still running after 400 s and 28.5 million states. At 6 bytes for
both slots it passed every assertion (36,743,930 states, 1,111 s), and we then cut it to the
sizes above.

State queue model
-----------------

The state queue model (``model/reasm_state_queue.c``) tries every pattern of run starts and
accepted returns in the four banks against the release's shared queue of returned states,
and finds the most entries taken in a cycle. These are the waiting states and the cycle's
arrivals, less the writes that no run start can put off, whose entries take arrivals of the
same cycle. ``make model-state-queue``, which is part of ``make model``, compiles it with
``cc -O2`` and runs it with ``ENTRIES`` read from the RTL. It fails when more entries can be
taken than the queue holds, or when no depth is found.

Each bank is its count of waiting states, its runs started and not yet accepted, and whether
it started a run in the cycle before. A bank may start a run when it started none in the
cycle before, has at most one state waiting and counts fewer than ``RUN_CAP`` runs. The start
is either a read, which puts the bank's write off by a cycle, or a first run, which leaves
the RAM to the write. A bank with a waiting state otherwise writes one. Up to two returns are
accepted a cycle, each for a run of its bank that has not returned. Banks are alike, so a
block state is kept with its banks sorted, and the search runs breadth first from reset.

===========================  ============  ======  ============  ======  ===========
check                        block states  cycles  most taken    time    peak memory
===========================  ============  ======  ============  ======  ===========
state queue, 12 entries      12,371,849    50      12            41 s    57 MB
===========================  ============  ======  ============  ======  ===========

The row is from one run of ``make model-state-queue`` (gcc 12.4). At a depth of 11 the same
search fails. A copy of the search in which no run starts while a state of its bank waits
gives 9 for one bank and 10 for four, the figures derived by hand for that rule.

What the state queue model leaves out:

- scanner latency. A return may be accepted in the cycle after its start, which covers
  every latency.
- slots. A start never reads a slot whose state waits, because the bank sends no run of a
  flow before its ``rb_done``, and the messages model checks that order.
- port binding and the bank's run starts. A start may come in any cycle that the rule allows.
- reset
