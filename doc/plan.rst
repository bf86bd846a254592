Plan
====

Tullamore-REASM reassembles the TCP segments of one direction of a 2x200GbE inline
intrusion-prevention chip. The chip carries two instances. Segments come from the
connection tracker on a 256-bit credit link, each with a 64-bit descriptor that names one of
1,024 flow slots. The block puts every flow back into sequence order, sends contiguous runs
with their saved DFA state to two pattern-scanner ports, and sends what it can't keep in
order to the slow path on an AXI4-Stream punt port. What is seen at the ports and registers
is specified in the Interface document. This one is the specification of the inside, with
its floorplan and clocking.

We build it in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Figures marked
"estimate" rest on the plan's area figures or on the SRAMs' typical-only timing views, and
are replaced by measured ones as the flow reaches them.

Levels and names
----------------

=========  =================  ===================  ==============  ===============================
level      module             instances            cells           macros
=========  =================  ===================  ==============  ===============================
top        ``reasm_top``      1                    12,000 own      none of its own
bank       ``reasm_bank``     ``u_bank0`` to       85,000 each     4 x ``fakeram_256x128`` data,
                              ``u_bank3``                          2 x ``fakeram_256x128`` hole
                                                                   list, 2 x ``fakeram7_256x32``
                                                                   link
release    ``reasm_release``  ``u_release``        19,000          4 x ``fakeram_256x64`` state
=========  =================  ===================  ==============  ===============================

The bank and the release are hardened once each and the bank is placed four times, which
gives 36 macros. The bank's planned size is its synthesized size at ``HOLES`` = 3, about
85,000 cells, because its function does not fit the first estimate of 22,000. The figures
for the top and the release are still the first estimates. There is one clock (``clk``)
with two modes, ``func`` at 1.000 ns and ``shift`` at 10.000 ns, and one synchronous reset
(``rst_n``).
Every partition has four scan chains and the top has four of its own, 24 in all.

Only four modules name a kit cell: ``reasm_sram_256x128``, ``reasm_sram_256x64``,
``reasm_sram_256x32`` and ``reasm_clock_gate``. Every register of 32 bits or more that
loads on an enable is gated by ``reasm_clock_gate``, with ``scan_en`` as its test enable.
The shared widths, kinds, reason codes and register addresses are in ``reasm_pkg``.

``HOLES`` (holes per flow) sizes the bank. It was planned at 4, with 3 to 6 accepted after
the first synthesis, and throughput is the same across that range. The first synthesis of
the bank (hierarchical, slow corner) gave 70,817 cells at 4 and 67,802 at 3, against the
estimate of 22,000, so ``HOLES`` is 3, the value nearest the estimate. That also gives the
64 KB window of TCP without window scaling. The counts per unit are in the runs record of
cell counts.

The bank is synthesized flat and the release and the top keep their module hierarchy. The
bank's worst paths cross the writer, the outbound arbiter, the reader and the free lists in
one cycle, and a mapping per module times every module input as if it arrived with the
clock. On the same RTL the flat mapping gave -119 ps against -212 ps at synthesis, and about
5,000 fewer cells. Instance names keep their unit's path (``u_classify/...``), so reports
and ECO scripts still find each unit's registers.

Rate
----

200 Gb/s is 25.0 GB/s, or 781 million 32-byte beats a second. That is the worst case for
payload, since every segment also carries at least 78 bytes of headers and framing on the
wire (Ethernet 26 with preamble and CRC, gap 12, IPv4 20, TCP 20), more than the 31 bytes
that its last beat can leave empty. A quarter more for read-modify-write and configuration
gives 977 MHz, so we run at 1.0 GHz and the workload must reach 0.781 payload beats a cycle.

The segment rate is bounded the same way. The shortest frame takes 84 bytes of wire, so the
block sees at most 0.30 segments a cycle. A bank was planned to take one beat a cycle with a
new segment every second cycle (its hole list is read and written once per segment), which
would cover the whole block's beat and segment rates even when every flow lands in one bank.

The bench checks that per-bank figure with short segments and with full-size ones. Its
results are in the interface's "Bank rate".

Two parts of the release are sized for it. The DFA state RAM has one port, and each run needs
a read and a write, so at this rate the port is busy in every cycle. Run starts are at least
two cycles apart, and a start goes ahead of a bank's single waiting write, which takes the
next cycle (see "SRAM access budget"). A run's beats also wait two cycles in the release for
the state read and the port binding, so the run class of each bank has ``OB_RUN_WAIT`` = 2
more outbound credits than the punt class (see "Credit loops and buffers").

Data flow
---------

Data runs west to east. The top takes the ingress link on the west edge, tags each packet
with its destination (bank ``flow[9:8]``, or the target of a config packet) and drives
every beat into banks 0 and 2, with one valid each. Banks 0 and 2 pass every beat on to
banks 1 and 3 through a registered feedthrough, and each bank buffers only the beats tagged
for it. Each bank keeps its 256 flows in order, buffers out-of-order bytes in cells and
sends runs and punt records to the release partition. Banks 1 and 3 send straight across
the gap, and banks 0 and 2 through an outbound feedthrough in bank 1 or 3. The release adds
the DFA state to each run, binds it to a scanner port on the east edge, takes the returned
states, and merges punt records and config answers onto the punt port on the north edge.
Config packets for the release travel as bank 1's punt records.

The top's crossings were reworked after the first full pass. With the ingress beat, the
release's config bus and the outbound buses of banks 0 and 2 running along the channels,
global route of the top left 20,184 overflowed edges, 16,884 of them on M6, and flat clock
insertion was 1,244 ps against 590 (run top-r7). Now no wide bus runs along a channel, and
every crossing is a short gap between two registered pins (see "Floorplan").

Top
---

The top's own logic is one unit, ``top_ingress`` (``u_ingress``), placed in the west strip
and the west end of the spine. Nothing but repeaters stands along a channel. The top wires
the partitions to each other and the release's scanner, state-return and punt ports straight
to the pins.

=====  ===================================================================
cycle  ingress stage
=====  ===================================================================
0      beat at the ``in_*`` pins
1      capture register (no logic before it), target tag decoded
2      ingress register (``ig_*`` with two valids), at the pins of banks 0 and 2
3      feedthrough register of bank 0 or 2, at the pins of banks 1 and 3
=====  ===================================================================

The target tag has 3 bits and five values, bank 0 to 3 or ``TAG_RELEASE`` (4). It is
decided on a packet's first beat, held by the top and given to every later beat of the
packet. A config packet (kind 3 or 4) with ``desc[2]`` set is tagged for the release, so
targets 4 to 7 all go there, and one with target 0 to 3 for that bank. Every other kind,
reserved kinds included, is tagged for bank ``flow[9:8]``. A beat with no first beat before
it since reset takes the held value. That traffic is undefined, but it can't hang the block.

The ingress register loads in the cycle after capture and is clock-gated on a valid beat.
``ig_sop``, ``ig_eop``, ``ig_tag``, ``ig_desc`` and ``ig_data`` are the same nets for banks
0 and 2. ``ig_valid`` of bank 0 is high for tags 0, 1 and ``TAG_RELEASE``, and that of bank
2 for tags 2 and 3. The data fields have no reset, and both valids are cleared while the
top is in reset.

The tracker's credits are shared by the whole block. The top keeps a 5-bit count of
credits owed to the tracker, which is ``INGRESS_CREDITS`` (20) in reset and gives one
``in_credit`` pulse a cycle while it is not zero. Each bank's ``ig_credit`` is registered at
the top (four flops), and every registered pulse adds one credit owed, up to four a cycle.
``in_credit`` is high in a cycle when the count is not zero or a registered pulse is there,
and the count takes the pulses in and the ``in_credit`` pulse out. The first pulse is
sampled 3 cycles after the first cycle that samples ``rst_n`` high, and the 20 come in
consecutive cycles. A bank returns a credit when it takes a beat out of its input buffer
(see "Credit loops and buffers").

``rst_n`` goes through one common flop and then one flop per destination (``reset_top``,
``reset_bank[k]``, ``reset_release``), each placed near its partition. Every partition
registers its copy once more, so the top's logic leaves reset 2 cycles after the pin and the
partitions 3 cycles after it (``RESET_DELAY``). ``psN_credit`` and ``srN_*`` pass through
the same number of flops without reset inside the release, so an event in the first cycle
after reset reaches logic that is already out of reset.

Bank
----

A bank takes a beat a cycle and classifies a new packet every second cycle at most.

==========  =================  =========================================================
unit        instance           contents
==========  =================  =========================================================
input       ``u_input``        input register with the tag compare, 20-beat buffer with
                               a header pointer that runs ahead of the data pointer,
                               ``ig_credit``
classify    ``u_classify``     hole-list pipeline, per-slot flags, return queue,
                               counters, cell accounting, flush snapshots,
                               conflict hold and retry register
free cells  ``u_free_even``,   free bitmap of one half and two free indices fetched
            ``u_free_odd``     ahead
writer      ``u_writer``       job queue, beat register, aligner, cell and link writes,
                               merge entries, pending link, overlap walk and
                               compare, alerts, beat copies and verdict of conflict
                               candidates, punts, straight-through runs, config
                               answers, ``POLICY``, ``ALERTS``
reader      ``u_reader``       stored runs along the chain, flushes, CONFLICT records
                               sent from their copies, cell frees, frees of kept
                               cells at a return
outbound    ``u_outbound``     writer and reader onto ``ob_*``, credits and packet lock
                               per class
==========  =================  =========================================================

The eight SRAM wrappers sit at the top of ``reasm_bank``: ``u_data_even_low``,
``u_data_even_high``, ``u_data_odd_low``, ``u_data_odd_high``, ``u_hole_low``,
``u_hole_high``, ``u_link_even`` and ``u_link_odd``.

=========  ==========================================================================
cycle      stage
=========  ==========================================================================
0          ``ig_valid`` at the bank pins
1          input register and ingress feedthrough register
2          own beat written into the 20-entry buffer
2 or 3     header issued, hole-list read on an even cycle of the free-running phase
issue + 1  RAM read data
issue + 2  read data registered, bypass from the result register, classify and
           rebuild, writer job built
issue + 3  write-back of the entry (always an odd cycle), job into the writer queue
issue + 4  writer takes the job, first beat processed
issue + 5  ``ob_*`` register, ``ob_valid`` at the pins
=========  ==========================================================================

A segment in order to an idle flow leaves on ``ob_*`` 8 cycles after it reached the bank
pins, or 9 on the unfavourable phase.

Every ``ig_*`` input goes straight to a flop. The input register loads every valid beat
with its tag, and the ingress feedthrough register loads from the same pins in the same
cycle, so ``igf_*`` is one register after ``ig_*``. A beat is the bank's own when its tag is
``{0, bank_id}``, or when it is ``TAG_RELEASE`` and ``bank_id`` is ``RELEASE_CONFIG_BANK``
(1). Only own beats are written into the input buffer. The others are dropped there, since
they have already gone on through the feedthrough. ``bank_id`` is tied to k at the top and
registered once inside before use.

The bank also carries its neighbour's outbound stream and returns, from ``obf_*`` to
``obx_*`` and from ``rbf_*`` to ``rbx_*``. These and the ingress feedthrough are plain
one-cycle registers without logic (three ``bank_feedthrough`` instances). Their valid,
credit and done bits reset to 0 while the bank is in reset, and their wide fields are
clock-gated on the valid. Every bank has all three, because the four places share one
hardened bank. The ingress feedthrough of banks 1 and 3 is left open at the top, and the
outbound and return feedthroughs of banks 0 and 2 are tied to 0 at their inputs and left
open at their outputs. Synthesis must keep every feedthrough register.

Bank 1 executes no config packet whose target is 4 to 7. It sends it on to the release as
a config request, a one-beat record of the punt class (``ob_class`` = 1, ``ob_sop`` =
``ob_eop`` = 1) in the order of its other records. Its ``ob_info`` has bit
``OB_INFO_REQUEST`` (6) set and reason ``REASON_CONFIG``, and its ``ob_data`` is laid out
like a bank's config answer:

========  ===============================
bits      content
========  ===============================
31:0      write data (``in_data[31:0]``)
41:34     address (``desc[17:10]``)
53:42     tag (``desc[29:18]``)
54        write (kind 3)
57:55     target (``desc[2:0]``)
========  ===============================

Every other bit of ``ob_data`` is 0, and so are ``ob_keep``, ``ob_seq`` and ``ob_slot``.
The request touches no hole list, counter or register of the bank. Its beat leaves the
input buffer like any other, so its credit returns.

The hole list is read only on even cycles and written three cycles later, always on an odd
cycle, so a read never meets a write on the single port. The next operation on the same
slot is read two cycles later and still gets the old word, so classify takes the result
register instead (the slots are compared in the cycle before). The classify and rebuild
cycle compares the segment with the expected sequence number and every island and rebuilds
the entry. This is the bank's critical loop. SRAM outputs are registered before any logic,
because the macros' 218 ps clock-to-output (typical view, 10% derate, estimate) leaves too
little of the cycle. The link RAMs are the one exception.

Per-slot flags live in flops (open, busy, slow and first-run). A state return is marked on
its slot and queued in a done queue of 128 entries. The slot's next data segment acts on it in
its own classify cycle, clearing busy and possibly starting a stored run, so most returns need
no hole-list access of their own. An entry whose mark a segment has cleared is dropped at the
head. A marked head takes an issue slot of its own when no header waits or the waiting header
is a config packet, and ahead of a data header only once it is 224 to 256 cycles old or 96
returns are queued. With 48 busy flows of one bank in turn a flow comes back about every 96
cycles, so a shorter wait would spend an issue slot on nearly every return. The age comes
from marks of the queue's write position taken every 32 cycles. The fill limit leaves room
for the ``RUN_CAP`` runs out and the jobs in flight.

A config packet is issued only after the returns queued ahead of it, with nothing in flight
and the tail queue (see "Runs") empty, so its register reads see those returns acted on and
their tail cells free. It does not wait for the reader's frees of kept cells.

A return changes the hole-list entry only through this pipeline, in the classify cycle of
its slot's next data segment or in an issue slot of its own, so the result-register bypass
orders it with that slot's segments. The cells freed at a return and the new chain head are
decided in that classify cycle, and no unit writes the entry outside the pipeline. A
segment's write-back can therefore never undo a run's update of the head or the unsent
count (R15).

Hole-list entry
~~~~~~~~~~~~~~~

Each slot has one entry in the two hole-list RAMs, read and written as one 256-bit word.
The entry lists the islands of bytes received past the expected sequence number. Hole k is
the gap before island k, so ``HOLES`` islands give ``HOLES`` closed holes, and the open end
lies past the last island. Offsets count from the expected sequence number, and their width
O sets the window.

============================================  ========  ==================================
field                                         bits      meaning
============================================  ========  ==================================
``expected``                                  32        first byte not yet received in order
``unsent``                                    O + 1     in-order bytes not yet released
``head_cell``                                 8         cell holding the release point
``tail_valid``, ``tail_cell``                 1 + 8     cell holding byte expected - 1
``island[k].start``, ``island[k].end``        2 O + 1   offsets of island k, end 0 if unused
``island[k].first_cell``, ``.last_cell``      16        first and last cell of island k
``held_half``, ``held_cells``                 1 + 10    cells the run out has sent, and the
                                                        half of the first of them
``held_kept``, ``held_head``                  1 + 8     the run out is straight-through and
                                                        keeps its cells, the first of them
``held_bytes``                                14        bytes that run has sent
============================================  ========  ==================================

The release point is ``expected`` less ``unsent``. A cell's half is bit 5 of its sequence
position, so 8-bit indices are enough. The island end carries one bit more than its start,
so that an island may end exactly at the window edge. The entry takes
84 + O + (2 O + 17) HOLES bits.

=====  ===  ======  ===============  ===============  ============
HOLES  O    window  islands (built)  holes (planned)  largest O
=====  ===  ======  ===============  ===============  ============
3      16   64 KB   247              205              17
4      14   16 KB   278, no fit      225              11
5      13   8 KB    312, no fit      249              7
6      11   2 KB    329, no fit      255              5
=====  ===  ======  ===============  ===============  ============

The planned layout kept ``HOLES`` closed holes of start offset, end offset and the cell
before each, the open end as a start offset and a tail cell, and 5 bits of flags, which is
53 + 8 HOLES + (2 HOLES + 2) O bits. The island layout needs two cells per island, one more
than a hole, and the kept cells of a straight-through run need 23 bits more, so at 4 to 6
holes the entry no longer fits the word with the package's offsets, and an elaboration check
stops the build. The last column gives the widest offset that fits. At 4 holes that is 11
bits (a 2 KB window), so only ``HOLES`` = 3 is available today, with 9 bits left. 16 bits
(64 KB) is also the largest window that TCP reaches without window scaling, and the package
keeps it there at 3 holes.

A segment is punted WINDOW when its end offset does not fit O bits, or when the in-order
bytes not yet released would reach 2^O. The second test comes before the cell check, like
the first.

Cells and links
~~~~~~~~~~~~~~~

A cell is 32 bytes of sequence space aligned to 32. Its half is ``seq[5]``, so consecutive
cells of a run alternate halves. Each half holds 256 cells in two 256x128 macros (low and
high 16 bytes), with a 256-bit free bitmap and two free indices fetched ahead.

The first and last cells of a segment are either cells named in the entry or new cells
that classify takes from the index queues. The writer takes the cells in between. Classify
promises a segment with new bytes ceil(cells spanned / 2) cells of each half, and the writer
returns what it did not use when the job ends. A segment that is only compared takes no cell
and promises none, unless it is a conflict candidate (see "Overlaps"). 16 cells of each half
are kept for in-order data, so a segment that is out of order, or has new bytes after an
island it overlaps, is punted NO_CELL when fewer than its promise plus 16 are free in either
half. Every promise is tested against the free count, which therefore stays within 0 to 256.
``FREE_EVEN`` and ``FREE_ODD`` report the free cells not promised to a segment in flight,
not held by a run out and not waiting to be freed (tail queue and kept cells, see "Runs").

Each free-cell unit fetches indices ahead into a queue of four for classify and a queue of
one for the writer's middle cells. When its bitmap is empty, the writer's queue takes the
newest index of the classify queue. Classify takes the oldest, and both stay within the
promised cells, so a flow that fills the whole pool can't leave the writer waiting on
indices that classify will never use.

The writer writes one cell per beat and, on the last beat of a segment, the trailing cell
in the other half. A boundary cell that already holds bytes is read once at the start of the
job unless a merge entry holds it. For each new cell the writer sets the link of the cell
before it. A link entry holds only the next cell's index (the cell positions come from the
hole list).

The writer keeps the trailing partial cells of recent jobs in four merge entries, two per
half (cell, slot, data, valid and dirty). A job's first or last boundary cell found there
needs no read. The trailing cell of a job that hands the reader no task is kept only in its
entry (dirty) and is not written to the RAM yet. It is written when its way is reused (into
the RAM slot that the new trailing cell leaves free), when the flow's next reader task is
handed over, or before a compare job of the flow reads its cells. Every other write to a
cell held in an entry, and the release of a tail cell from the tail queue, drops the entry's
copy. A trailing cell of a job that starts a run or a flush is written through, as the reader
may read it at once. A new entry takes the way that holds the cell, else a free or clean way,
else the dirty ways in turn.

The last beat of a segment also sets the link to the trailing cell, in the link RAM that its
first link does not use, so that beat would occupy both link RAMs. That second link waits
in a pending register and is written in the next cycle in which the writer leaves its link
RAM free (usually the first beat of the next job, which links nothing when its first cell is
an old one). It is always written before a reader task is handed over and before a compare
walk, the only reads that can reach it.

Runs
~~~~

A flow with in-order data and no run out starts a run. A segment that starts exactly at the
expected sequence number of an idle flow with nothing unsent, and ends at or before the
flow's first buffered byte, goes straight through as received (with keep and the sequence
number of byte 0), so it needs no SRAM read and alignment doesn't add beats. A segment that
reaches into a buffered island is stored and merged first, and its run reads the cells, so
a first-wins port can't show the scanner bytes that differ from the stored ones (R16).

Cut-through is allowed only if the segment ends at or before the first buffered byte (the
start of island 0). A segment that reaches into island 0 is stored instead, its overlap is
compared and merged first, and the run then reads the joined bytes from the cells. A
first-wins port therefore never shows the scanner new bytes that differ from the stored
ones.

A return acted on when the flow has nothing unsent also frees the partly filled last cell
(``tail_cell``), unless island 0 starts in that cell (R17). Classify decides this in the
classify cycle of the return and clears ``tail_valid``, so the segment in the same cycle
starts a new cell. A job of the flow classified before that cycle, while the run was out, may
still wait in the writer. Such a job is an island or a compare that starts at or past the
expected sequence number, since a job that stores in-order bytes makes ``unsent`` non-zero
and the return then frees nothing. It can link from the tail cell as its left cell, and a
compare can walk to the cell and read it.

The cell therefore waits in a tail queue of four in classify, marked with the count of jobs
pushed to the writer before the freeing one. It is released once the writer holds no more
jobs than were pushed since the mark, so every earlier job has left it. The release puts it
back in the bitmap through a fourth release port of the free-cell unit, drops the writer's
merge entry for it and counts it free. Issue keeps the jobs in flight and in the writer to
four, so the queue can't overflow. The reader's frees need no such wait, because the writer
hands the reader a task only after every job ahead has finished and its pending link is
written.

The cells that a run sends count as held until the bank acts on its return. When the run
starts, classify records in the entry how many cells it covers up to the release point and
the half of the first.

A straight-through run writes every cell and link of its segment as a stored segment would,
and its cells stay in the chain until its return (R9). Classify marks them kept and records
the first of them and the bytes sent (``held_kept``, ``held_head``, ``held_bytes``). The
classify cycle that acts on the return gives its job the kept cells, and the writer hands them
to the reader with that job's task. The reader keeps them in a free queue of four entries,
apart from its runs and flushes, so a return does not wait for the reader's tasks. It walks
them from ``held_head``, one link a cycle, puts each back in the bitmap and counts it free.
It does this while it holds no run or flush, because the flow's next run would otherwise
wait a cycle for every kept cell, and it goes on to the next entry without an idle cycle, so
that it keeps up with a return every second cycle. A
stored run's cells are still put back in the bitmap by the reader as it reads them, and only
the count keeps the pool from lending them out before the return. Keeping them too would
take a second walk of every stored cell at the return, which the link RAMs can't carry at
full rate (see "SRAM access budget").

Otherwise the reader follows the chain at one cell a cycle. It reads the link of cell k and
the data of cell k-1 in the same cycle, so it uses the link RAM of one half and the data RAM
of the other. The link read data drives the other link RAM's address directly, the only
unregistered SRAM output, and is captured in a register when the run stalls. A partly sent
last cell stays as the new head (R1). The writer has priority on the data RAMs, and a reader
refused for two cycles makes the writer stall one beat.

A data punt for WINDOW, HOLES, NO_CELL or WALK clears the entry, turns the flow slow and
flushes what is buffered after the punted segment. Flushes work from a snapshot of the old
entry (two snapshot registers), and issue waits while a snapshot is held. CONFLICT does the
same through an operation of its own (see "Conflicts").

Overlaps
~~~~~~~~

Classify compares the segment with the bytes it still holds before the expected sequence
number and with every island. The bytes before the expected sequence number are the unsent
ones and, while a straight-through run is out, the bytes it has sent. A segment that overlaps
exactly one of these regions goes to the writer as a compare job. It carries the compare
range, the region's first cell (``held_head`` while a straight-through run is out, else the
head cell for bytes before the expected sequence number, the island's first cell otherwise)
and that cell's position. A straight-through run that ended on a cell boundary leaves no tail
cell, but its last cell stays in the chain until the bank acts on the return. While such a run
is out, the flow's next new cell is linked from that last cell, so a compare walks from the
sent bytes on into the unsent ones. The entry takes only the new bytes, and these must lie on
one side of the region, so the usual append, prepend, fill and join apply to them. A segment
with no new bytes leaves the entry as it was. Bytes before the release point are counted in
``STALE_BYTES`` unless the segment is punted, those of a conflict candidate only once the
writer's verdict finds no conflict.

The walk is counted from the start that the Interface document gives (Overlap). For an
island classify takes the first overlapped cell's distance from the island's first cell.
For the bytes before the expected sequence number it takes the distance from the first
cell of the region, which starts at the first byte that a straight-through run out has
sent, else at the release point, and adds ``held_cells`` while a stored run is out.
``WALK_LIMIT`` plus the segment's beats is formed in the RAM access cycle, so classify
compares against a register. A segment over the limit, one that overlaps two regions and
one with new bytes on both sides of its island are punted WALK after the cell check (R18).

The writer starts a compare job with a walk from the region's first cell, one link a cycle,
into a ring of eight cell indices. As in the reader, the link RAM's read data drives the next
read address directly. The walk runs on during the compare beats, at most seven cells ahead
of the cell the current beat needs, and a compare beat waits until its cells are in the ring.
Each beat then reads the old cells it touches, waits for the registered read data, sends one
alert record for each cell with a differing byte straight from the compare, and writes the
cell.
New bytes always go in, overlapped bytes only on a last-wins port. A compare beat takes
five cycles. The writer counts ``ALERTS`` and answers that register itself, in order with
the data.

Conflicts
~~~~~~~~~

A changed sent byte is found by the writer's compare, after classify has rebuilt the entry
and after the segment's first beats have been taken. The punt record must still carry the
whole segment as received, and the flush must find the buffered bytes as they were. We
therefore keep such a segment from changing anything until the writer has decided, keep a
copy of its beats in cells, and let a separate operation turn the flow slow.

Classify marks a conflict candidate when a segment overlaps the bytes held before the
expected sequence number and starts before the release point while a straight-through run is
out. Its port must be last-wins, or a ``POLICY`` write must still be on its way to the writer
(classify counts these until the writer takes them), because the writer decides with its own
copy of ``POLICY``. The flags (with and without new bytes) are formed in stage 2 from terms
that are there already and are registered, so the rebuild only selects them. A candidate
without new bytes is an ordinary compare job that leaves the entry as it was. A candidate
with new bytes is an ordinary compare job that stores them, so the entry and the cells take
them before the verdict. A conflict can't take that update back, so its flush leaves the new
bytes out instead (see below).

Issue stops behind a candidate until the writer's verdict, or after a conflict until the
resolving operation has taken its flush snapshot. The one operation issued two cycles after
the candidate is in stage 2 when the stop begins. It is dropped there, kept in a retry
register and issued again after the verdict, ahead of any header, so nothing behind the
candidate is classified against an entry that may yet be cleared.

The writer compares a candidate as any compare job and sends its alerts. Each beat then has
a copy phase, in which the beat is written as received into a free cell of the half of its
first byte and linked from the copy before it, so the copies alternate halves like the cells
of a run. The phase uses no RAM that the compare needs, and the walk skips that cycle. The
cells come from the job's promise, which counts every cell the segment spans, so a candidate
is punted NO_CELL when fewer than its promise are free in a half. A candidate with new bytes
needs cells for them as well, so its promise is doubled. While the alerts of a beat are sent,
its differing bytes before the release point (the job's run start) are tested. On a last-wins
port one such byte sets the verdict, and from that beat on the writer replaces no stored
byte, so the unsent bytes keep their old values. New bytes are still written, because the
entry already holds them.

=======================  ===================  ==============================================
signal                   from, to             meaning
=======================  ===================  ==============================================
``verdict_valid``        writer, classify     a candidate's compare has ended
``verdict_conflict``     writer, classify     a sent byte changed on a last-wins port
``policy_applied``       writer, classify     the writer has taken a ``POLICY`` write
``flush_exclude``        classify, reader     the new bytes of a candidate, left out of the
                                              FLUSH that follows its conflict
=======================  ===================  ==============================================

The candidate's reader task depends on the verdict:

- no conflict: the copies are freed like the kept cells of a returned run, and issue goes on
- conflict: the reader sends the copies as the CONFLICT record (class 1, the segment's port,
  sequence numbers and last keep), frees each copy as it reads it, and classify issues a
  resolving operation for the slot

The resolving operation acts as a data punt does. It sets slow, clears the entry, takes the
flush snapshot and counts ``PUNTS``, and its job hands the reader the FLUSH task behind the
record. The record counts as a flush task for the writer's order rule (see "Outbound"), so
no later record of the bank overtakes it or its flush.

For a candidate with new bytes, classify keeps their range (first byte, last cell and end)
from the candidate's rebuild, and the resolving snapshot is marked to leave it out. The
reader walks and frees the new bytes' cells with the rest of the chain, so none is lost, but
sends none of their bytes. When no island follows them, it ends the FLUSH packet on the cell
of the last byte buffered before them. The range stays valid because no other operation is
issued before that flush ends.

A candidate beat takes six cycles instead of five, and issue stays stopped for the whole
compare. Candidates are retransmissions of bytes whose run has not yet returned, so the copy
writes are left out of the SRAM access budget.

Outbound
~~~~~~~~

``ob_*`` carries one beat a cycle to the release in two classes, scanner runs (0) and punt
records (1), each with its own credits on ``rb_credit``. A stalled punt port therefore
never holds up scanner runs. The punt counter starts at ``OB_CREDITS_FAR`` (6) in banks 0
and 2 and at ``OB_CREDITS_NEAR`` (4) in banks 1 and 3, chosen by ``bank_id[0]``, and the run
counter at ``OB_RUN_WAIT`` (2) more. Both counters are 4 bits. A source keeps the port from its
first beat to its last.
Records of one bank must leave in the order classify made them, and a flush is made before
the jobs behind it on the link, though the reader sends it after the writer has moved on. The
writer therefore starts no punt, compare or answer job while the reader holds a flush task, a
CONFLICT record or a beat of either not yet sent.
``rb_credit`` feeds the credit counters through one level of logic. A config answer leaves
as a class 1 record with reason 0. ``POLICY`` lives in the writer, so a ``POLICY`` read or
write is answered with the writer's value, in order with the data.

Release
-------

==================  ========================  ==============================================
unit                instance                  contents
==================  ========================  ==============================================
bank input          ``gen_input[k].u_input``  steering edge register, run buffer of 8
                                              beats (inputs 0 and 2) or 6 (inputs 1 and 3),
                                              punt buffer of 6 or 4, run-start queue,
                                              ``rb_credit``
state port          ``gen_state[k].u_port``   run-start read, RAM access, ``RUN_CAP``
                                              counter, ``rb_done``
state queue         ``u_queue``               returned states waiting for their RAM write
return              ``u_return``              delay line, runs-out table, accept or drop
crossbar            ``u_crossbar``            port binding, round-robin, scanner ports
punt                ``u_punt``                punt merge, skid and output registers
config              ``u_config``              release registers, config requests, answers
state RAMs          ``u_state0`` to           DFA state RAM of bank k
                    ``u_state3``
==================  ========================  ==============================================

=====  ==========================================================================
cycle  run stage
=====  ==========================================================================
0      beat at the ``obK_*`` pins
1      beat captured by a free entry of its class buffer, steering fields in the
       edge register, state RAM read issued for a run's first beat
2      RAM output into the state register, run ready to be bound to a port
3      crossbar selection into the output register
4      ``psN_valid`` at the pins
=====  ==========================================================================

The class buffers sample the pins directly, and the edge register keeps only the steering
fields, so every beat is registered once at the edge. The state read is issued when the
state port is idle, at most one returned state of that bank waits for its write, and fewer
than ``RUN_CAP`` runs of the bank are counted. A first run takes state 0 and no RAM access, in
the same two cycles. The state port reads one run ahead, so the next run of a bank is ready
while the current one streams. Runs of one bank stay in order and are on at most one port
at a time. Two-beat runs of one bank follow back to back, and a one-beat run followed by
another run of the same bank leaves one idle cycle.

The crossbar and the output register are one stage. The path from a buffer entry through
the head select, the north or south pair, the crossing and the last 2-to-1 is about 8 gates
and one partition height of wire. Port 0 takes the first ready bank in round-robin order
and port 1 the second, and the pointer moves past the last bank granted. Each port's
credit counter is 6 bits. A credit at the pins in cycle 0 can be spent on a beat that is at
the pins in cycle 5.

=====  ==========================================================================
cycle  return stage
=====  ==========================================================================
0      return at the ``srN_*`` pins
1      delay flop (no reset)
2      delay flop, search of the runs-out table
3      delay flop, accept or drop, accepted state into the queue
4      RAM write of bank k, unless an older state of the bank or a run start
       takes the port (see "SRAM access budget")
5      ``rbK_done`` and slot at the pins of bank k, or of bank 1 or 3 for
       banks 0 and 2, which see it one cycle later through the return feedthrough,
       in the cycle after the write
=====  ==========================================================================

The three delay stages match ``RESET_DELAY``. Runs out are kept in a table of ``RUN_CAP``
entries per bank (slot and valid). A run start fills the lowest free entry one cycle after
the start decision, at least two cycles before the run reaches a scanner. When both ports
return the same flow in one cycle, port 1's return is dropped. ``rbK_done`` is sent when
the state is written, so a bank sees at most one done a cycle.

Punt records of the four banks and the release's answers are merged onto the punt port
round-robin, with a source locked from its first beat to its last. An output register and a
skid register take the handshake. ``punt_tready`` is not delay-matched (a ready in the
first cycle after reset meets ``punt_tvalid`` low) and passes one gate before each register
it controls.

A config request for the release is a punt-class record with bit ``OB_INFO_REQUEST`` of its
info set. It comes from bank 1 on input 1, and a request on another input is treated the
same way. It never goes to the punt output. When it is at the head of its input's punt
buffer and the answer queue (``RELEASE_ANSWER_DEPTH`` = 2 entries) has room, ``u_config``
takes it and the buffer pops it, which returns the punt credit to the bank as for any beat.
The answer uses the layout of a bank's answer, source 4 (also for targets 5 to 7, with
status 2) and ``tkeep`` 0x1F, and waits for the punt port like any record. While
``punt_tready`` is low, further requests wait in input 1's punt buffer and in bank 1, and
ingress stops once every credit is spent on beats waiting there, so nothing is lost.

``RUNS`` counts runs bound to a scanner port, ``RETURNS`` accepted returns and
``DROPPED_RETURNS`` dropped ones. Their increments are registered before the 32-bit adders,
so a read may miss events of the last two cycles.

SRAM access budget
------------------

Every macro is single-port, one access a cycle. The figures below are per cycle at the
highest rate, 0.781 payload beats a cycle all into one bank, or a new segment every second
cycle in that bank.

=====================  ================================================  ==========
SRAM                   accesses                                          per cycle
=====================  ================================================  ==========
hole list (2, as one)  1 read and 1 write per packet (data, open,        1.00
                       close), read on even and write on odd cycles
data half (2, as one)  1 write per cell, 1 read per stored cell sent,    0.78 plus
                       1 read per merged or compared cell                reads
link RAM (each half)   1 write per cell, 1 read per link followed        0.78 plus
                                                                         walks
state RAM (release)    1 read per run start that is not a first run,     1.00
                       1 write per accepted return
=====================  ================================================  ==========

A return uses a hole-list access of its own only in an issue slot that no packet uses,
ahead of a config packet, or once it is 224 to 256 cycles old or 96 returns are queued (see
"Bank"). Otherwise it rides in the access of its slot's next segment, so at full rate returns
add nothing to the hole list's figure.

For the data halves, in-order cells alternate halves, so at 0.781 beats a cycle each half
sees about 0.39 cell writes and at most 0.39 run reads a cycle. Straight-through runs need
no read. The writer has priority, and a reader refused for two cycles stalls the writer for
one beat.

The worst case we know is a busy flow of 64-byte segments at 16 mod 64 whose runs are
stored, because its run is out whenever its next segment arrives. At 0.781 beats a cycle
such a segment (2 beats) comes every 2.56 cycles. It completes the old trailing cell c0
(even), fills c1 (odd) and starts a new trailing cell c2 (even), and its run later reads one
even and one odd cell. Per segment the halves see:

==========================================  ====  ===  ==========
writer                                      even  odd  even/cycle
==========================================  ====  ===  ==========
c0 read, c0 and c2 written, one run read    4     2    1.56
c0 from a merge entry, c2 written through   3     2    1.17
c0 from a merge entry, c2 kept in it        2     2    0.78
==========================================  ====  ===  ==========

Only the last row fits one access a cycle, so the trailing cell must stay in its entry until
the segment after it completes the cell, which writes it once. The link RAMs see one write
and one run read per cell, 0.78 a cycle each. Freeing a stored run's cells at its return
would add one more read per cell (1.17 a cycle), so a stored run still frees its cells as it
reads them. A straight-through run has no run reads, and the walk at its return makes 0.78. The reader reads the link of one half and the
data of the other in the same cycle, and every writer beat uses one data half and the other
half's link RAM, so the two can alternate. Only the last beat, with its second link, would
take both link RAMs, which is why that link waits in the pending register.

Two flows of one bank alternating such segments put both trailing cells in the even half,
so each half has two ways. A miss costs a read and a second write on one half, 0.78 accesses
a cycle at this rate against a spare of 0.22, so no more than about a quarter of these
segments may miss. Three or more such flows alternating in one bank with their trailing
cells in one half miss every time and fall below 0.781. A dirty cell costs one extra write
per run rather than per segment, since it is written back when the flow's next run starts,
at the latest one state-return time after the run before. With the bench's return latency
of 60 to 100 cycles and a segment of each flow every 5 cycles, that is one write in 12 to 20
segments.

The state RAM sees at most one run start and one return per segment of its bank, one access
a cycle on average at a segment every second cycle, so the port can't give up a cycle. It
takes a run start only once the run before has been bound to a scanner port, two cycles after
that run's own start, so starts of a bank are at least two cycles apart. A start goes ahead of
the bank's write when that write's state is the only one of the bank waiting, and the write
takes the next cycle, in which no start can come. With two or more states waiting, writes go
first and no run of the bank starts, and when both scanners return flows of one bank back to
back the queue takes the excess.

Credit loops and buffers
------------------------

A buffer that must sustain one beat a cycle holds one beat per cycle of its credit loop,
counted from a beat leaving the buffer to the next beat arriving in the place it freed.

The ingress credits are shared by the whole block, so the ingress loop runs from a bank's
input buffer through the top and the tracker into a bank's input buffer again. The
tracker's part, from ``in_credit`` at the pin to the next beat at the pins, is at most 6
cycles. The loop is longest for banks 1 and 3, whose beats pass the feedthrough of bank 0
or 2. A beat taken from the buffer of bank 1 in cycle t frees a credit, and the beat sent
with that credit can be taken in cycle t + 15:

=====  ==================================================================
cycle  step
=====  ==================================================================
t      beat taken from the bank buffer, ``ig_credit`` register loads
t+1    ``ig_credit`` at the bank pins, the top's credit register loads
t+2    ``in_credit`` register loads
t+3    ``in_credit`` at the pin
t+9    next beat at the ``in_*`` pins (tracker at most 6 cycles), capture
       register loads
t+10   the top's ingress register loads
t+11   input and feedthrough registers of bank 0 load
t+12   input register of bank 1 loads
t+13   beat written into the buffer
t+14   header pointer passes the beat
t+15   beat can be taken
=====  ==================================================================

The loop is 15 cycles for banks 1 and 3 and 14 for banks 0 and 2 while beats of one packet
follow each other. The header pointer stops on a start beat until classify takes the header,
which it does on even cycles only, and passes up to two entries a cycle when the second is a
body beat already written. It thus catches up after each wait, and packets of an odd number
of beats still pass a beat a cycle (the bench's ``oddpackets`` run, 3 and 5 beats).

At the start of a packet the loop is longer: the header is taken at once, but the packet's
other beats wait until the writer takes its job, about four cycles later, so the beats behind
them stay in the buffer for those cycles. A packet of bank 1 or 3 thus
holds up to 19 credits. The tracker gets ``INGRESS_CREDITS`` = N = 20 credits after reset,
so one bank alone can take a beat a cycle with one credit to spare. The bench's ``onebank``
run measures it at the tracker's slowest (6 cycles) with two long packets for bank 1 and then
bank 3. In copies of the RTL with 18 and 19 credits the same run lost one to three cycles at
every packet start (0.998 and 0.999 beats a cycle), and with 20 it holds 1.000.

Every bank's input buffer holds N beats, not a share of them, because all N credits may be
spent on beats for one bank. A bank that stops taking beats therefore holds up the others
only when every credit is spent on beats waiting for it.

The outbound loop of banks 1 and 3 is 4 cycles. A beat at the release pins in cycle 0 is in
the edge register in cycle 1 and, while its class buffer is empty, leaves from there at once.
Its credit is at the bank pins in cycle 2, feeds the bank's counter directly, and the next
beat on that credit is at the release pins in cycle 4. Banks 0 and 2 add one cycle each way
through bank 1 or 3 (``obx_*`` out, ``rbx_*`` back), so their loop is 6 cycles. A run's first
beat that finds no run start queued ahead of it waits two more cycles, one for its state read
and one to bind a port, and the beats behind it wait with it. At a run every second cycle
every beat of one- and two-beat runs waits that long.

=============  ====  =========  =====================  ===========  ======================
bank           loop  with wait  punt entries           run entries  beats a cycle, short
                                                                    runs
=============  ====  =========  =====================  ===========  ======================
0 and 2        6     8          ``OB_CREDITS_FAR`` 6   8            1.00
1 and 3        4     6          ``OB_CREDITS_NEAR`` 4  6            1.00
=============  ====  =========  =====================  ===========  ======================

Each class buffer of a release input holds as many beats as its bank has credits for that
class. The punt credits cover the loop, and the run class has ``OB_RUN_WAIT`` = 2 more to
cover the loop with the wait. The bench measures the far case (see "Rate"). A copy of the RTL
with 7 run credits in bank 0 fell to 0.4454 segments a cycle at 64 bytes, and a copy of the
``returns`` run with its flows in bank 1 held 0.5000 in every window.

A config request for the release needs no credit of its own for its answer. It waits at
the head of input 1's punt buffer until the release's 2-entry answer queue has room, and
what stands behind it waits in bank 1 and, through the shared credits, at the tracker.

The returned states of all banks wait for their RAM write in one shared queue of 12
entries (bank, slot and state, 74 bits). The depth follows from ``RUN_CAP`` = 16 and the
state port's rule:

- a run counts against the cap of its bank from its start until its state is written, and a
  return is accepted only for a run that counts and has not returned
- at most two returns arrive a cycle
- a bank with two or more waiting states writes one a cycle and starts no run, and a bank
  with one writes it in that cycle or, behind a run start, in the next
- for one bank alone, a stretch with two or more waiting begins with at most 3 and takes no
  run start, so with q waiting at its start at most 16 - q returns arrive in it, two a cycle
  at most against one write, which leaves at most 9 waiting
- an entry written in a cycle takes an arrival of the same cycle only when no run start
  can put the write off (two or more states of the bank waiting, or the port busy with the
  run before or at ``RUN_CAP``), which keeps the start decision out of the allocation
- for all four banks an exhaustive search over run starts and arrivals gives at most 12
  entries taken in a cycle

``srN`` can't be held off, so the queue must never overflow, and 12 entries are enough. The
search is the state queue model (``make model-state-queue``). It takes the depth from the
RTL and fails at 11. Without the limit of one waiting state a bank could keep starting runs
with states waiting, and only ``RUN_CAP`` would bound the queue. A start never reads a slot
whose state waits, because the bank sends no run of a flow before its ``rbK_done``, which
follows the write, so no bypass from the queue is needed.

The cap also sets the scanner latency that full rate allows. A run counts from its start
(cycle 1 of the release) until its write, 4 cycles after its return at the pins, or 5 when
a run start puts the write off. At one run every second cycle per bank, 16 runs cover 32
cycles, so 3 + L + S + 4 must stay within 32 for runs of L beats and a scanner latency S from
the last beat to the return at the pins. For runs of one or two beats S may be up to 23
cycles. The count falls at the state write, before the bank acts on the return. The
``slowreturns`` run finds 23-cycle returns no slower than 1-cycle ones, at a run every second
cycle (see "Rate"), and a copy of it with 24-cycle returns fell to 0.4864 segments a cycle at
64 bytes. A scanner that takes longer lowers that bank's run rate, and it can turn one busy
flow slow (Interface, State return).

The scanner's credit loop is the scanner's part plus 5 cycles in the block. A credit at the
pins in cycle 0 passes ``RESET_DELAY`` flops and the counter and can be spent on a beat that
is at the pins in cycle 5, so a scanner that wants a beat a cycle gives at least 5 credits
more than its own part of the loop.

Latency
-------

The limit for an in-order segment to an idle flow, first beat at the pins to ``psN_valid``,
is 24 cycles. The plan gave 15 (top 3, bank 7, release 5). The bank takes one cycle more
than planned, because its writer stage sits between the write-back and the outbound
register, and the release one cycle less, because its crossbar and output register are one
stage. The top takes 2 cycles to the pins of banks 0 and 2. Banks 1 and 3 get their beats
one cycle later through the ingress feedthrough, and banks 0 and 2 reach the release one
cycle later through the outbound feedthrough, so every bank comes to the same total.

========================================  ====  ==============  ==============
part                                      plan  banks 0 and 2   banks 1 and 3
========================================  ====  ==============  ==============
top, ``in_*`` pins to bank pins           3     2               3
bank, ``ig_*`` pins to ``ob_*`` pins      7     8 or 9          8 or 9
outbound feedthrough to the release pins  0     1               0
release, ``obK_*`` to ``psN_*`` pins      5     4               4
total                                     15    15 or 16        15 or 16
========================================  ====  ==============  ==============

The total is 15 cycles, or 16 on the unfavourable phase of the hole-list read, which leaves
8 cycles for stages that timing may ask for. The bench's ``latency`` run measures 16 cycles
at the pins (``FIGURE idle_latency_cycles``, ``make sim`` on the RTL of this revision).

Floorplan
---------

The die is a rectangle 1.8 times as wide as tall, with data flowing west to east. Banks 0
and 1 sit in the north row and banks 2 and 3, mirrored about x (MX), in the south row, so
all four have their ingress pins at the spine end of the west edge and their outbound pins
at the end nearest a margin. The release stands full height at the east edge. The top's
own logic stands in the west strip and at the west end of the spine. Every gap between
partitions, or between a partition and the die edge, is at most 12 um.

::

    north: punt pins over the release
    +--------------------------------------------------------------------+
    |  north margin                                                      |
    |        +------------------+  ob   +------------------+ ob, obx  +--+ |
    |        |  u_bank0 (R0)    | ====> |  u_bank1 (R0)    | =======> |  | |
    |        |                  |       |                  |          |u_| |
    |   ig   |                  |  igf  |                  |          |re| |
    | =====> |                  | ====> |                  |          |le| |
    |  west  +------------------+       +------------------+          |as| |
    |  strip   spine: the top's logic at the west end, clock hub      |e | |
    |        +------------------+       +------------------+          |  | |
    | =====> |                  | ====> |                  |          |  | |
    |   ig   |                  |  igf  |                  |          |  | |
    |        |  u_bank2 (MX)    | ====> |  u_bank3 (MX)    | =======> |  | |
    |        +------------------+  ob   +------------------+ ob, obx  +--+ |
    |  south margin                                                      |
    +--------------------------------------------------------------------+
    south: clk in the middle, rst_n, scan

Utilization is the routed design's standard-cell area (taps and fill excluded) over the
core area less the macros, at most 52% in the bank and 54% in the release. B0 adds hold
and slew cells inside the same frozen outline and must meet the same figures (see "B0
revision"), so the A0 outline keeps about 1% of cell area for them. The die-area goals at
sign-off are derived from the last routed partitions with that room included:

=======  ========================  ================  ===========================  ==========
level    routed cells              die at the limit  added to cell area           goal
=======  ========================  ================  ===========================  ==========
bank     13,347 um2 (bank-r5)      34,936 um2        about 6% (feedthrough and    37,000 um2
                                                     input-buffer registers),
                                                     1% for B0
release  10,716 um2 (release-r7)   22,694 um2        about 6% (longer outbound    24,000 um2
                                                     loops, config), 1% for B0
=======  ========================  ================  ===========================  ==========

The top's goal is 199,000 um2, the 1.8 : 1 outline around two rows of banks at 37,000 um2
and the release at 24,000 um2, with margins and gaps of at most 12 um.

The top's die script reads the partition outlines from their abstracts and places them:

- the height is three margins and two banks, each margin 11 um rounded up to whole rows,
  unless the release with 1.08 um above and below it is taller, in which case the margins
  share the rest
- the width is 1.8 times the height, rounded up to 0.432 um (9 M5 tracks, 8 sites)
- the spare width (die less two banks and the release) first gives each gap its floor and
  then goes 30% to the west strip (the top's own logic), 30% to the channel between the bank
  columns (clock trunk, crossings from bank 0 to bank 1 and bank 2 to bank 3), 25% to the
  gap before the release (crossings of banks 1 and 3) and the rest east of the release
  (scanner pins only)
- banks 2 and 3 (MX) sit one margin above the south edge and banks 0 and 1 (R0) one margin
  and one bank higher, with the release centred in height

Two banks and the release across must close that outline with every gap at most 12 um,
which sets the bank's shape. With h the bank height, m = 11 um the margin, A_b and A_r the
core areas of a bank and the release, and G the four column gaps together (each at most
12 um), the outline closes when

::

    1.8 (2 h + 3 m) = 2 A_b / h + A_r / (2 h + 3 m - 1) + G

The flow solves this again from every synthesis (``flow/common/partition_plan.py``) and
sets the bank height on the 2.16 um grid. The floorplan check in CI fails if a gap exceeds
12 um. Run top-r7 placed the partitions in a die of 553.392 x 307.260 um.

Bank pins and inside
~~~~~~~~~~~~~~~~~~~~

The ingress group (``ig_*``, then ``ig_credit`` and ``bank_id``) is on the west edge at
the spine end, and the ingress feedthrough ``igf_*`` leaves the east edge at the same
height. The outbound group stands right above it, below the SRAM row. ``ob_*`` and ``rb_*``
are on the east edge with ``obx_*`` and ``rbf_*`` above them, and ``obf_*`` and ``rbx_*`` are
on the west edge at the height of ``ob_*``. ``clk`` is in the middle of the south edge, which
faces the hub, with reset and scan beside it. Banks 2 and 3 are mirrored, so in them the
ingress pins sit at the north end of the west edge, the outbound pins above them, and
``clk`` faces north.
Every crossing at the top is therefore a gap of at most 12 um between two registered pins.
These short, wide crossings are where B0 expects its fast-corner hold fixes, so A0 closes
them with setup margin and keeps whitespace beside their registers.

East and west pins are on M4, two tracks (0.096 um) apart, so a group of about 340 takes
about 33 um of edge. All of them stand below the SRAM row. The ingress groups start 1 um
from the spine edge (``ig_*`` on the west, ``igf_*`` on the east). The outbound groups start
34.0 um from it on both edges: the stream of the bank to the west (``obf_*``, ``rbx_*``) on the
west edge, and at the same height on the east edge the bank's own stream (``ob_*``, ``rb_*``),
with the stream passed through (``obx_*``, ``rbf_*``) above it, to about 101 um. At the north
end (bank-r6, bank-r8) the 351 nets of the outbound feedthrough crossed the whole SRAM row,
where M6 is the only east-west layer, and took the tracks that the writer's nets between the
data channels need: after the tree those went round under the RAM wall on M2 and M3, and one
select net took 591 ps of wire (bank-r8).

The bank's macros take 9,130 um2. They stand along the north edge as mirrored pairs (MY on
the west, R0 on the east), so that the pins of both, on the west edge of each in R0, face
one shared logic channel. The pairs are the hole list (beside the ingress pins), the low
128 bits of the even and odd data words, and their high 128 bits, with the two link RAMs
stacked back to back east of the high pair so that each output reaches the other's address
across the link channel. Each channel holds the logic that serves its pair. The writer's
merge and compare and the reader's landing mux work byte lane by byte lane on one even and
one odd word, so a lane meets both of its RAMs in one channel. Paired by even and odd half
instead (bank-r6), every lane's write and read data crossed the wall of abutting RAMs
between the data channels, where M6 is the only east-west layer, and global route at
placement overflowed 964 tracks there; paired by word half, 52 after five iterations
(bank-r8).

The release's inputs for banks 1 and 0 rise on its west edge from 34.0 um above the top of
the spine, bank 1's first, and those for banks 3 and 2 fall from 34.0 um below its bottom,
each at the height of the bank pins it meets. ``clk`` is in the middle of the west edge, facing the hub, with reset and
scan beside it. The scanner and return pins are on the east edge and the punt pins on the
north edge. Its four state RAMs stand in one column against the east edge, in two abutting
pairs, one at each end, with their pins facing west: banks 0 and 1 in the north-east
corner, banks 2 and 3 in the south-east. Down the middle, the column took 17 of the 64 um
of width over 172 um of the height, where the bank inputs' run heads meet the crossbar and
the punt heads pass north. Global route with the bank's reserves then overflowed 10,020
tiles in that band, and none with the RAMs in the corners (runs release-r5 and release-r6).
Beside the spine the input pins meet rows that placement fills as densely as the rest of the
release (60 to 75% in release-r11), and the router left 1,540 violations among the pin escapes
of the upper field. Global placement is therefore held to half the rows within 8 um of the edge
over both pin fields. The detailed placer treats a partial blockage as a full one, so the hold
is lifted once global placement ends.

Routing tracks
~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7. M7 is vertical, so every east-west
top net runs in a margin, the spine or a gap. Horizontal tracks are M2 (36 nm pitch), M4
(48 nm) and M6 (64 nm), about 36.5 a um on M4 and M6 together.

No wide bus runs along a channel. Every wide crossing goes straight across one gap:

=============================================  ===============  ===========================
crossing                                       nets             gap
=============================================  ===============  ===========================
top to banks 0 and 2 (``ig_*``)                325 shared, two  west strip, at the spine
                                               valids
bank 0 to 1 and 2 to 3 (``igf_*``)             326              channel, at the spine end
bank 0 to 1 and 2 to 3 (``ob_*``, ``rb_*``)    340 and 11       channel, beside ``igf_*``
bank 1 or 3 to the release                     2 x 351          gap before the release
=============================================  ===============  ===========================

Along the spine run only narrow nets of the top, the ``ig_credit`` pulses of banks 1 and 3,
the reset copies and the clock. The margins carry none of the block's buses. The release's
own north-south crossing is two scanner candidates of 399 nets each and the punt stream of
362, about 1,160 nets, against M3 beside the state RAM column and M5 over its width (about
2,900 tracks at a width of 69 um, estimate).

Clocking
--------

The clock enters in the middle of the south edge and rises through the channel between the
bank columns to a hub at the spine. From there matched branches feed the four bank clock
pins, the release's and the top's own registers in the west strip and at the west end of
the spine. Every partition's clock pin is in the middle of the edge that faces the hub.

=============================================  ================================
item, slow corner                              limit
=============================================  ================================
top, block pin to each partition clock pin     240 ps, less at most 20 ps
inside a partition, clock pin to every flop    250 to 320 ps
and SRAM
the top's own registers, from the block pin    490 to 560 ps
insertion, flat                                at most 590 ps (planned 560 ps)
skew, flat                                     at most 100 ps (planned 90 ps)
=============================================  ================================

The window inside a partition is the same in the bank and the release, so partitions with
different trees still land together. With branches of 220 to 240 ps every partition sink
lies 470 to 560 ps after the block's pin. The top's own registers are balanced into the
same flat window rather than to a partition pin plus an abstract latency. Flat insertion
is then at most 560 ps and flat skew at most 90 ps, and the rest up to 590 and 100 ps is
margin. The SRAM clock pins hang on the register tree, not on a tree of their own.

Clock nets are routed at the minimum width with double spacing, on M5 and M6 inside the
partitions and up to M7 at the top. The kit's width rules forbid double width on M5 to M7
(they allow no width between one and five times the minimum), so the wider spacing is all
that the clock nets get.

Timing
------

Every partition port is registered at both ends, so a crossing is an output register, a
partition pin, the top wire and an input register, and it closes in one cycle without help
from skew. Of the 1,000 ps we take 30 ps of uncertainty and 100 ps of skew. The remaining
870 ps is split by the length of the top wire. A crossing between neighbouring partitions
(ingress, outbound and return buses, through the feedthroughs) is a gap of at most 12 um, so
each partition keeps 370 ps inside and the gap about 100 ps with its wire and repeaters, 882 ps
with 5% OCV, which the margin of the uncertainty covers. Keeping 150 ps inside, as the first
pass did, put the feedthrough registers of a 258 um wide bank out of reach: at placement of the
revised bank the paths from ``obf_*`` and ``ig_*`` into them failed by up to 142 ps (run1,
placement), because the SRAM row keeps logic away from the pins at the north end. A crossing
that runs along the spine (``ig_credit`` of banks 1 and 3 to the top's west strip) keeps
150 ps inside each partition and 450 ps for the top wire and its buffers (788 ps with 5% OCV).
The reset and scan ports come from the top's registers beside each partition and take the
budget of a crossing. With 150 ps inside, a scan flop's SI (about 170 ps of setup at the slow
corner) and a reset register clocked 38 ps ahead of the mean had no room for the delay their
hold needs (release-r12 and release-r13). The partition constraints hold these figures as
their port budgets (600 ps and 820 ps outside).

The scanner, return and punt ports pass through the top as wires to the release, so their
budget at the block pins covers the release's inside and the top wire together.
The die's pins for these ports stand opposite the release's pins across one margin, so the
top needs about 100 ps of wire and buffer beyond the specification's budget at the die pin.
The punt ports keep 650 ps outside the release (550 at the die), and the scanner and
state-return ports the 600 ps of a crossing (400 and 450 at the die). With 820 ps outside
(release-r8), ``punt_tready`` had 150 ps inside for its buffer, one gate and the enables of
the punt output's clock gates, whose clock pins sit about 68 ps ahead of the mean arrival,
and missed by 103.9 ps.

The block's own ports take the budgets of the Interface document (Ports), counted from the
mean clock arrival. Setup uncertainty is 30 ps and hold 5 ps. Transitions are at most
120 ps on data nets and 60 ps on clocks. The flow repairs at the slow and the fast corner,
with the SRAMs' typical-only views derated by 10%, and every figure that rests on those
views is an estimate. The fakeram inputs need 50 ps of hold at every corner, so room for about five
buffers is left near each macro input.

Power
-----

The partitions have M1/M2 rails and M5 and M6 straps at 5.4 um pitch, with M5 straps at
2.7 um pitch over the SRAMs to reach their M4 supply bars, and supply pins on M6. The top
puts M7 straps over everything (a VDD and VSS pair every 10.8 um), joined to the partitions'
M6 pins. The chip's M8 straps feed our M7 straps where they cross, at the points given in
the Integration notes (Power).

Static IR drop is 3% per rail in all, 1.5% in each partition and 1.5% at the top, because
the drops of the two levels add.

==================  ==========  =====  ============
macro               power each  count  total
==================  ==========  =====  ============
fakeram_256x128     2.0 mW      24     48.0 mW
fakeram_256x64      1.4 mW      4      5.6 mW
fakeram7_256x32     0.9 mW      8      7.2 mW
==================  ==========  =====  ============

A bank carries 13.8 mW of macros and the release 5.6 mW.

Vt mix
------

Flops and the clock tree use RVT. Repair moves to LVT and then SLVT, with SLVT at most 32%
of the cells at every level. Hold buffers stay under 10% of cell area.

B0 revision
-----------

B0 is the next stepping. It raises hold uncertainty to 10 ps and cuts the data-net
transition limit to 80 ps, with no functional change. It is an ECO on the routed A0
database, proved equivalent to the frozen A0 netlist.

- Frozen are the clock tree, the SRAMs, the pins, the outlines and the power grid.
- Cells may be added, resized or Vt-swapped, and legalization may move at most 2% of a
  partition's cells.
- Setup keeps zero TNS.
- Each round records the cells added, resized and moved, and how far the twenty worst
  untouched paths moved from A0's extraction.

We expect the fast-corner hold fixes on the short, wide buses between partitions, which
also carry setup. A0 therefore closes those crossings with setup margin and keeps
whitespace near the port registers. A0's outline also keeps about 1% of cell area for the
B0 cells, because the outline is frozen (see "Floorplan").

Models
------

The bank's hole-list pipeline and the messages between tracker, bank, release and scanners
are model-checked before their RTL. What the models fixed, and what they leave out, is in
the Models document.

Status of the RTL
-----------------

The bank RTL does not yet do everything the Interface document asks. In ``make sim`` the
``workload`` run measures the accepted rate (``FIGURE accepted_beats_per_cycle``) and the
``latency`` run the idle latency (``FIGURE idle_latency_cycles``). On the RTL of this revision
every run of ``make sim`` passes, with 0.9284 beats a cycle and 16 cycles. The ``overlap``
run also covers a last-wins retransmission over sent bytes that brings new bytes and a
retransmission over a straight-through run that ended on a cell boundary, and the ``pool`` run reads the free counts of an open flow that has sent
everything. At its end ``overlap`` also sends changed bytes over a straight-through run out
with nothing unsent (CONFLICT on the last-wins port, with and without new bytes) and a
retransmission that starts in returned bytes before the held region and ends in the unsent
bytes, which must not be punted WALK. At the end of ``pool`` one island holds 224 cells of
each half of bank 2, so the free search of a half reaches its upper groups with every cell
below them taken.

- No bench run fills the release's state queue past 9 of its 12 entries, and a mutant that
  flips a bit of the second entry picked for two returns in one cycle survives ``make bench``
  (``u_queue.take_b``). The state queue model covers the depth, not that choice.
- A candidate stops issue in its bank until its compare ends, which takes six cycles a beat.
  A candidate on a first-wins port behind a ``POLICY`` write that has not reached the writer
  is held and copied too, although the writer's verdict is exact.
- Only ``HOLES`` = 3 elaborates (see Hole-list entry).
- The bank does not elaborate in Icarus, so the reset X-check can't run. The classify stage
  selects fields of the packed island array with loop indices, and ``reasm_bank`` connects
  rows of the two-dimensional early-index array to ports, which Icarus rejects. The other
  bank units elaborate.
- Three or more busy flows of one bank that alternate 64-byte segments with their trailing
  cells in one half miss the merge entries every time and fall below 0.781 (see "SRAM
  access budget"). Each miss reads its first cell before the job starts, two cycles that
  the writer waits. In a scratch run outside the bench (bank 0 alone, 64-byte segments at
  16 mod 64, returns after 60 to 100 cycles, a beat a cycle offered) two flows reached
  0.826 beats a cycle, three 0.516 and four 0.482.

Limitations
-----------

- Bytes that a stored run has sent, even while it is out, and bytes of a straight-through
  run that has returned have left the block. They are dropped and counted in
  ``STALE_BYTES`` without a comparison, so a changed retransmission of them raises no
  alert.
- A punt port held off long enough stops ingress for the whole block through the credits.
  This is flow control and nothing is lost, but the slow path must drain.
- ``POLICY`` is per bank. A port's policy is set by writing all four banks.
- An overlap whose first overlapped cell lies more than 8 links plus the segment's beats
  into the chain turns its flow slow rather than stall the shared ingress.
