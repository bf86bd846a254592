Design review
=============

The plan was reviewed before design work by working concrete cases through it in ordinary
operation, at its limits and mode changes, and against its budgets. Each finding below
gives the failing case, its severity, the fix now in the plan (or why there is none) and
the bench run or flow run that covers it. Bench runs are named by their ``+test=`` value.
R15 to R19 come from a second pass over the plan, made the same way, and R20 from the
top's first global route. R21 to R23 come from a pass over revision 1 (the top's crossings
through registered feedthroughs in the banks, the ingress buffer in the banks, one clock
window for every partition), made the same way. Rows written before revision 1 give the
fix as it stands now.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A stored run freed its partly sent last cell. One flow sends bytes 0 to 99 straight
       through, 100 to 139 into cells c3 and c4, then 140 to 439. The second run sends 100
       to 139 and frees c4, which must still take bytes 140 to 159.
     - high
     - A cell is freed only once its last byte is sent and the run's state has returned.
       A partly sent last cell stays as the chain head.
     - ``holes``, those three segments on a busy flow against the reference model
   * - R2
     - Stored runs read one cell every two cycles because the link RAM output was
       registered. A flow of 1460-byte segments at 200 GbE needs 0.742 cells a cycle, so
       at 0.5 the backlog grows by 0.24 a cycle and the pool is gone in about 2,100 cycles.
     - high
     - One link RAM's output drives the other's address directly, one link a cycle for
       runs and walks.
     - ``workload`` with every run stored (returns slower than a segment), and the bank's
       placed-timing record naming the link path
   * - R3
     - Credit buffers were smaller than their loops. The top had 8 credits over a 9-cycle
       loop (0.89 beats a cycle) and the bank 4 credits over a 5 to 8 cycle loop (0.80 to
       0.50).
     - high
     - The tracker's credits are shared by the whole block, 20 of them over a loop of at
       most 19 cycles at a packet start (tracker's part at most 6), and every bank's input
       buffer holds all 20 beats. The release's class buffers hold 6 beats for banks 0 and 2 (7-cycle loop)
       and 4 for banks 1 and 3 (5-cycle loop).
     - ``onebank``, one beat a cycle to bank 1 and then bank 3 with the tracker at 6 cycles,
       printing the accepted rate
   * - R4
     - Aligning to cells raised the beat count past what ``ob_*`` carries. A 64-byte
       segment at offset 16 fills three cells, so 2-beat segments would need 1.48 beats a
       cycle.
     - medium
     - Straight-through beats go on as received with keep and the sequence number of byte
       0. The cell writer can write both halves in one cycle.
     - ``workload`` with 64-byte segments at misaligned offsets
   * - R5
     - A hole-list write-back met a read three cycles later on the single port, and once a
       read waited, one bypass register missed an update. With segments of 3, 2, 2, 2 and
       2 beats, where the second and fourth 2-beat segments share a slot, the later one
       rebuilt from a stale entry.
     - high
     - Reads only on even cycles of a free-running phase bit, write-backs always on odd
       cycles, one bypass register.
     - ``sameslot`` (same-slot segments two and three cycles apart), and the hole-list
       pipeline model, which includes the phase
   * - R6
     - One long overlap walk stopped all four banks. A 32-byte retransmission into the end
       of a 384-cell island walks 383 links, bank 0's buffer fills, its beat blocks the
       shared ingress buffer and banks 1 to 3 fall to 0.03 beats a cycle.
     - high
     - Walks are capped at ``WALK_LIMIT`` = 8 links. A deeper overlap punts the segment
       (WALK) and turns the flow slow.
     - ``overlap``, a deep overlap with the punt checked and the other banks' rate
       printed
   * - R7
     - Runs, returns and credits in flight across a reset. A run out before the reset
       returns after its slot is re-opened and its first run sent, ``done`` clears busy
       while the new run is out, and two runs are out at once.
     - high
     - ``rst_n`` resets the whole core clock domain. The tracker and scanners drop what is
       in flight while it is low and the tracker clears its credit count. A return for a
       slot with no run out is dropped and counted.
     - ``reset``, in mid-traffic with returns and credits in flight, neighbours following
       the Interface rules, and a stray return and a credit in the first cycle after
       reset
   * - R8
     - Punts for the window or the hole limit stranded a flow's buffered bytes. A flow
       with every hole taken has its next out-of-order segment punted, the holes fill, the
       expected sequence number stops at the punted bytes and every later byte waits until
       close.
     - high
     - Every data punt turns the flow slow, flushes its cells to the punt port in sequence
       order and punts its later segments until it is opened again.
     - ``holes``, the hole-limit case and its retransmissions, every byte once on a
       scanner port or the punt port
   * - R9
     - Overlaps of bytes already sent got no comparison. On a last-wins port, a
       retransmission of a straight-through segment with one byte changed arrives 30 cycles
       later and is dropped without an alert.
     - medium
     - Sent cells stay in the chain until the run's state returns and a retransmission in
       that time is compared. A difference raises an alert, and on a last-wins port the
       flow turns slow. Older bytes are dropped and counted, listed as a limitation. As
       built, only straight-through runs keep their cells. A segment without new bytes is
       decided by the writer from a copy of its beats and punted CONFLICT. One that also
       brings new bytes is punted WALK.
     - ``overlap``, a changed retransmission while the run is out (alerts, CONFLICT, FLUSH
       and SLOW records) and after it has returned (``STALE_BYTES``)
   * - R10
     - A punt port held off for long stops the whole block's ingress through the shared
       credits.
     - low
     - None. It is flow control, not a deadlock, and the slow path must drain. The
       Interface document states it.
     - ``config``, punt port held off with traffic in every bank, then released, nothing
       lost
   * - R11
     - The margins could not carry two outbound buses. With bank 1's outbound pins on its
       north edge, 680 nets cross a vertical cut of a 12 um margin with about 437 M4 and M6
       tracks (770 with all of M2), and two 12 um margins leave the spine 9 um, fewer
       tracks than the 330-net ingress.
     - high
     - ``ob_*`` and ``rb_*`` on the bank's east edge at the outbound corner, so banks 1
       and 3 go straight into the release. Banks 0 and 2 pass through the outbound
       feedthrough of bank 1 or 3, so no outbound bus runs along a margin. Margins and
       spine are about 11 um each.
     - top global route with its congestion map, floorplan check in CI
   * - R12
     - The data halves overflowed for a busy in-order flow of short misaligned segments.
       64-byte segments at offset 16 at 0.781 beats a cycle give the even half a
       read-modify-write read, two writes and a run read per segment, 1.56 accesses a cycle
       on one port.
     - high
     - A merge register holds the trailing partial cell of the last flow written, so a
       flow that continues in order needs no read.
     - ``workload`` with this case and the accesses of each half counted
   * - R13
     - The state RAM had no headroom when both returns name one bank. Run-start reads on
       even cycles left 0.5 writes a cycle, both scanners returning bank 0 flows back to
       back bring 2 a cycle, and the queue overflows while ``srN`` can't be held off.
     - medium
     - A run start may go ahead of a single waiting state of its bank, whose write takes the
       next cycle. With two or more waiting, the bank writes one a cycle and starts no run. A
       counter caps the runs of a bank awaiting their return or write at ``RUN_CAP`` = 16,
       so a shared queue of 12 can always hold the returns (state queue model, which fails
       at 11).
     - ``returns``, both returns for one bank in the same cycles, no state lost, and its
       rate parts
   * - R14
     - The release's north-south crossing (two 256-bit candidates and the punt stream,
       about 1,160 nets against about 1,330 vertical tracks) is tight.
     - low
     - None needed so far. With the vertical layers' global-route reserve at 0.05 on M3
       and 0 on M5, the release routes globally without overflow (run release-r2). Its
       detailed route has not finished, so the crossing is not closed yet.
     - release global route with its congestion map (release-r2)
   * - R15
     - A state return could undo a segment's hole-list update, or the reverse. A segment of
       slot S reads chain head 10, the return of S frees cells 10 to 13 and writes head 14,
       and the segment's write-back restores head 10. Another flow then takes cells 10 to
       13 and the next run of S sends that flow's bytes.
     - high
     - A return changes the entry only through the hole-list pipeline, in the classify cycle
       of the slot's next segment or in an issue slot of its own, so the bypass orders it
       with the slot's segments.
     - ``returns``, a return of one slot swept over the cycles before and after a segment
       of that slot, with two other flows of the bank taking the freed cells
   * - R16
     - Straight-through sent the wrong bytes on a first-wins port. An idle flow expects
       1000 and holds 1100 to 1199 behind a hole. A segment with 1000 to 1149 arrives whose
       bytes from 1100 differ, and going straight through it gives the scanner the new
       1100 to 1149 instead of the stored ones.
     - high
     - A segment goes straight through only if it ends at or before the flow's first
       buffered byte. Otherwise it is stored and merged by the port's policy, and the run
       reads its cells.
     - ``overlap``, that case on a first-wins and a last-wins port, with its alerts
   * - R17
     - Idle flows kept their partly filled last cells and could hold half the pool. With
       all 256 slots of a bank idle, each stream ending at byte 16 of an even cell, the
       bank holds 256 even cells, and the next 100 in-order bytes of any flow are punted
       NO_CELL.
     - medium
     - A partly filled last cell is freed when the bank acts on its run's return if every
       byte it received has been sent, once the writer holds no job taken before that
       return. The flow's next segment starts a new cell.
     - ``pool``, 256 idle flows, ``FREE_EVEN`` read back, then 100 in-order bytes
   * - R18
     - The walk limit sent flows with ordinary retransmissions to the slow path. With 1000
       to 2459 missing and 2460 to 5379 buffered as one island of 93 cells, a repeat of
       3920 to 5379 overlaps first about 46 links into the island and is punted WALK.
     - medium
     - Only the links before the first overlapped cell count, since the walk then keeps step
       with the segment's beats. A segment is punted WALK when that cell lies more than
       ``WALK_LIMIT`` plus its own beats past the start of the walk.
     - ``overlap``, that retransmission unchanged and with one byte changed
   * - R19
     - Two busy flows of one bank that alternate 64-byte segments at 16 mod 64 miss the
       single merge register every time. The even half then sees four accesses per two
       beats, and the bank falls to about 0.5 beats a cycle against 0.781.
     - high
     - Two merge entries per half hold the trailing cells of recent jobs, and a trailing
       cell stays only in its entry until the flow's next run or compare. Three or more
       such flows in one bank still fall to about 0.5 beats a cycle, which the
       specification lists as a limitation.
     - ``workload``, such pairs in every bank's mix and a phase of bank 0's pair alone with
       its accepted rate printed
   * - R20
     - The spine cannot carry the top's ingress logic. In the first pass past the top's
       tree, the 11.7 um spine holds 17,495 of the top's 31,002 cells, the 12-entry ingress
       buffer of 330-bit beats among them, and needs 140 to 710 horizontal tracks more than
       its about 520 along most of its length. The margins stay nearly empty.
     - high
     - The top keeps no ingress buffer. Each bank buffers its own beats, banks 1 and 3
       get theirs through the ingress feedthrough of bank 0 or 2, and the top's own logic
       stands in the west strip and at the west end of the spine, so nothing but
       repeaters runs along a channel (Plan, Routing tracks). The router also had no M7
       over the partitions, because it blocks every layer over a block-class instance, so
       they pass as core-class cells while it runs.
     - top global route with its congestion map (top-r1, top-r2). Before revision 1 the
       top still overflowed (top-r7: 20,184 edges, 16,884 on M6). The revised top's global
       route has not been run.
   * - R21
     - Config beats for the release lost their credit once the top kept no buffer. A config
       read went onto ``rc_*``, no bank buffer returned ``ig_credit`` for it, and after N
       such beats ``in_credit`` never rose again. Returning the credit at capture instead
       lets config reads pile up without limit in the release while ``punt_tready`` is
       low. A 2-bit bank tag could not name the release either.
     - high
     - The target tag has five values. A config beat for the release passes through bank
       1's input buffer and outbound punt class, and returns its credit like any beat. The
       release takes the request only when its 2-entry answer queue has room.
     - bench run ``config``: 40 config reads for the release with ``punt_tready`` held low
       and then released, every credit back and every answer seen once
   * - R22
     - The clock rules did not keep flat skew within 100 ps. Bank sinks 240 to 320 ps
       after its pin and release sinks 190 to 270 ps, each within their own limits, give
       flat arrivals of 430 to 560 ps with top branches at 240 ps, 130 ps of skew. The
       first pass had the release 42 ps faster than the bank.
     - medium
     - One window of 250 to 320 ps after the clock pin for every partition, top branches
       at 240 ps less at most 20 ps, and the top's own registers in the flat window of 490
       to 560 ps. Flat insertion is then at most 560 ps and flat skew at most 90 ps.
     - the clock-tree check (``scripts/check_clock_tree.tcl``) on each partition, and flat
       timing (``scripts/flat_timing.tcl``) at the slow and fast corners
   * - R23
     - Sizing A0 exactly to the utilization limit left B0 no room. B0 raises hold
       uncertainty from 5 to 10 ps inside the same outline, and about 912 SRAM inputs and
       690 crossing inputs per bank fail again. Half of them with one delay cell take a
       bank from 52.0% to 52.2% and the release to 54.3%.
     - medium
     - A0's outline keeps about 1% of cell area for B0, and the die-area goals include it
       (bank 37,000 um2, release 24,000 um2, top 199,000 um2).
     - each B0 round's record, which gives utilization with the cells added
