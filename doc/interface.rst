Interface
=========

Tullamore-REASM takes TCP segments for one direction of the chip from the connection
tracker, puts each of 1,024 flows back into sequence order and hands contiguous runs of
bytes to two pattern-scanner ports, each run with the DFA state it starts from. What the
block can't keep in order goes to the slow path on the punt port, with a reason code.
Configuration packets share the ingress link and are answered on the punt port.

This note gives what is seen at the pins of ``reasm_top`` and in its registers. It is
written for the delivered build, ``HOLES`` = 3. Everything runs on one clock, ``clk``. A
cycle is one rising edge of ``clk``, and a signal is "sampled" at that edge.

Ports
-----

Input and output delays are the neighbour's share of the 1.000 ns cycle, counted from the
mean clock arrival at our registers. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and may
change 0 ps after the clock. Outputs drive 5 fF, punt outputs 10 fF. In ``shift`` mode
every port has 3.0 ns on each side.

=============  =====================================  ===  =====  ====  ===============
group          port                                   dir  width  edge  delay (func)
=============  =====================================  ===  =====  ====  ===============
ingress        ``in_valid``, ``in_sop``, ``in_eop``   in   1      W     400 ps
ingress        ``in_desc``                            in   64     W     400 ps
ingress        ``in_data``                            in   256    W     400 ps
ingress        ``in_credit``                          out  1      W     400 ps
scanner N      ``psN_valid``, ``psN_sop``,            out  1      E     400 ps
               ``psN_eop``
scanner N      ``psN_data``                           out  256    E     400 ps
scanner N      ``psN_keep``                           out  32     E     400 ps
scanner N      ``psN_seq``                            out  32     E     400 ps
scanner N      ``psN_flow``                           out  10     E     400 ps
scanner N      ``psN_state``                          out  64     E     400 ps
scanner N      ``psN_credit``                         in   1      E     450 ps
return N       ``srN_valid``                          in   1      E     450 ps
return N       ``srN_flow``                           in   10     E     450 ps
return N       ``srN_state``                          in   64     E     450 ps
punt           ``punt_tvalid``, ``punt_tlast``        out  1      N     550 ps
punt           ``punt_tdata``                         out  256    N     550 ps
punt           ``punt_tkeep``                         out  32     N     550 ps
punt           ``punt_tuser``                         out  72     N     550 ps
punt           ``punt_tready``                        in   1      N     550 ps
clock          ``clk``                                in   1      S     (middle of edge)
reset          ``rst_n``                              in   1      S     400 ps
scan           ``scan_en``                            in   1      S     400 ps
scan           ``scan_in``                            in   24     S     400 ps
scan           ``scan_out``                           out  24     S     400 ps
=============  =====================================  ===  =====  ====  ===============

N is 0 or 1. Every output comes straight from a flop. Every input goes straight to a flop,
except ``psN_credit`` and ``punt_tready``, which may pass one level of logic first.

Clock, reset and scan
---------------------

``clk`` runs at 1.000 ns in ``func`` (``scan_en`` = 0) and 10.000 ns in ``shift``
(``scan_en`` = 1). Insertion from the pin to every flop and SRAM is at most 590 ps at the
slow corner, with at most 100 ps of skew, so the tracker and the scanners can line up
their own trees with ours. The integration notes give the figures per partition.

``rst_n`` is active low and synchronous to ``clk``. It resets the whole core clock domain,
which is the whole block. Inside, it is registered twice at the top and once more in each
partition, so the partitions leave reset 3 cycles after the pin (``RESET_DELAY``) and the
top's own logic 2 cycles after it. ``rst_n`` must be held low for at least 4 cycles.

After a reset:

- every slot is closed, with no holes, no buffered bytes and no run out
- every cell is free (``FREE_EVEN`` and ``FREE_ODD`` read 256)
- every counter and register reads 0, so every port is first-wins
- the scanner credit counters are 0 and no state return is awaited

The DFA state RAMs are not cleared. Their contents are never used after a reset, because a
slot's first run after an open starts from state 0.

No port accepts a transfer while the logic behind it is in reset. While ``rst_n`` is low
the block ignores ``in_valid``, ``psN_credit``, ``srN_valid`` and ``punt_tready``.
``in_credit``, ``psN_valid`` and ``punt_tvalid`` may still show transfers for up to three
cycles after ``rst_n`` is first sampled low (the internal reset is that far behind the
pin), and are low from then until ``rst_n`` is sampled high again. The neighbours ignore
every output of the block while ``rst_n`` is low.

The neighbours share the reset. While ``rst_n`` is low:

- the tracker drops any packet it was sending, keeps ``in_valid`` low and clears its credit
  count to 0, and afterwards treats every slot as closed
- each scanner drops the runs and beats it holds and forgets the credits it had given, and
  it never returns a state for a run that began before the reset
- the slow path discards a punt packet whose ``punt_tlast`` it has not received

An access in the first cycle after ``rst_n`` rises is taken. ``psN_credit`` and ``srN_*``
are delayed inside by as many registers as the reset, so an event sampled in the first
cycle with ``rst_n`` high reaches logic that is already out of reset. A credit there is
counted, and a state return there finds no run out, so it is dropped and counted in
``DROPPED_RETURNS``. An event sampled while ``rst_n`` is still low is ignored.
``punt_tready`` is not delayed, because ``punt_tvalid`` is low in that cycle and a ready
then has no effect. The tracker holds no credit in that cycle, so it can't send a beat
before the first ``in_credit`` pulse.

Scan uses 24 chains. ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` belong to bank k
(k = 0 to 3), ``[19:16]`` to the release partition and ``[23:20]`` to the top's own
flops. ``scan_en`` also opens every clock gate. It must be 0 in functional operation.

Ingress
-------

A packet is one or more beats with ``in_valid`` high. ``in_sop`` marks the first beat,
``in_eop`` the last, and ``in_desc`` is sampled with ``in_sop`` (ignored on other beats).
A beat is taken in every cycle that ``in_valid`` is high. Beats of one packet may have
idle cycles between them. Packets are never interleaved.

Descriptor
~~~~~~~~~~

=======  ======  ===============================================================
bits     field   meaning
=======  ======  ===============================================================
9:0      flow    slot number, bank = ``flow[9:8]``, slot in the bank = ``flow[7:0]``
41:10    seq     sequence number of segment byte 0
55:42    length  bytes, 1 to 16383 for data, ignored for the other kinds
58:56    kind    0 data, 1 open, 2 close, 3 config write, 4 config read, 5 to 7 reserved
60:59    port    selects the overlap policy (bit ``port`` of ``POLICY``)
63:61    zero
=======  ======  ===============================================================

A data packet, and a packet of a reserved kind, has ceil(length/32) beats and at least
one. Byte i of the segment is byte i mod 32 of beat
i/32 (byte j of a beat is ``in_data[8j+7:8j]``). Bytes past the length in the last beat are
don't-care. Open, close, config write and config read are single beats (``in_sop`` =
``in_eop`` = 1). A packet whose beat count doesn't match its length is undefined.

A config packet reuses the descriptor fields:

=======  =======  ==============================================================
bits     field    meaning
=======  =======  ==============================================================
2:0      target   0 to 3 bank k, 4 release, 5 to 7 no target
17:10    address  register address
33:18    tag      returned in the answer, bits 11:0 only
=======  =======  ==============================================================

The write data is ``in_data[31:0]`` of the beat. Bits that a config packet does not use are
ignored. Data, open, close and reserved kinds go to bank ``flow[9:8]``, and config packets
to their target. Config packets with target 4 to 7
all go to the release, which answers 5 to 7 with status 2.

Credits
~~~~~~~

After reset the block pulses ``in_credit`` 20 times in consecutive cycles. The first pulse
is sampled at most 16 cycles after the first cycle that samples ``rst_n`` high (3 cycles in
this design). After that it gives one pulse for every beat that a bank takes out of its
input buffer. The tracker sends a beat only with a credit in hand, and a beat sent without
one is undefined. The credits are shared by the whole block, so the tracker keeps one count
for all banks and the release, and may spend all 20 on beats for one bank.

A bank takes a header only on every second cycle. A beat that its bank can take at once
therefore gives its pulse 8 or 9 cycles after it was at the pins (9 or 10 for banks 1 and 3),
by the phase of that cycle. The tracker's part of the credit loop (from ``in_credit``
sampled to the next beat at the pins) is at most 6 cycles. For beats that their bank can take
at once, the block's part is at most 13 cycles, including the wait of a packet's later beats
for its header, so 20 credits keep the link at one beat a cycle even when every beat goes to
one bank. Whether the bank takes its beats that fast is given in "Bank rate". Later beats of a
punted segment may wait longer for the release's punt class.

Each bank buffers the beats steered to it, up to 20, and config packets for the release
are buffered by bank 1. A bank that can't take its next beat holds up only its own beats,
and beats for the other banks go on. It stops ingress for the whole block only when all
20 credits sit in front of it, in its buffer or on their way to it.

Bank rate
~~~~~~~~~

A bank takes one beat a cycle, with a new segment every second cycle. Full-size segments
come close (bank 0 alone takes 0.9602 data beats a cycle in the bench's ``onebank`` run). For
short segments the bench sends 48 flows of bank 0 in-order segments in turn, each sent
straight through as a run of its own, and measures these segment rates, against 0.5:

=======  ======================  =======================  =============================
segment  returns after 1 cycle   returns after 23 cycles  bench runs
=======  ======================  =======================  =============================
32 B     0.5000                  0.5000                   ``segments``, ``slowreturns``
64 B     0.5000                  0.5000                   ``slowreturns``
=======  ======================  =======================  =============================

At this rate the bank's DFA state RAM in the release is busy in every cycle, with a read at
each run start and a write at each return. The beats of such runs also wait two cycles in the
release for their state and their scanner port, which the bank's outbound credits cover.

Scanner ports
-------------

A run carries contiguous, in-order bytes of one flow, starting at the flow's release point
(its first byte not yet sent). ``psN_sop`` marks its first beat and ``psN_eop`` its last.
A run stays on one port until its last beat. A port carries one run at a time, so runs of
different flows interleave only across the two ports. Beats of a run may have idle cycles
between them. The block chooses the port and where a run ends.

On every beat:

- ``psN_keep`` marks a contiguous, non-empty set of bytes
- ``psN_seq`` is the sequence number of byte 0 of the beat, so byte j (``keep`` bit j
  set) has sequence number ``psN_seq`` + j modulo 2^32
- ``psN_flow`` is the 10-bit flow
- ``psN_state`` is the DFA state that the run starts from, the same on every beat of the
  run (0 on a flow's first run after an open, otherwise the state returned for the flow's
  previous run)

Beats need not be aligned to 32 bytes of sequence space. A segment sent straight through
keeps its received beats, and a run read from the buffer is aligned to cells. Receivers use
``keep`` and ``seq`` only, never the alignment. Bytes with ``keep`` low are don't-care.

Every byte of a flow reaches the scanners exactly once, in sequence order across runs,
unless it is punted or flushed. A flow has at most one run out at a time.

Scanner credits
~~~~~~~~~~~~~~~

A port's credit count is 0 after reset. The scanner returns its buffer depth as
``psN_credit`` pulses, one credit per cycle with the pin high, and one more for every beat
it frees. The block sends a beat on port N only with a credit. The counter is 6 bits, so
the scanner must never have more than 63 credits outstanding with the block. A credit
sampled at the pins in one cycle can be spent on a beat that is at the pins 5 cycles later,
so a scanner needs at least 5 credits plus its own part of the loop to take a beat a
cycle.

State return
~~~~~~~~~~~~

After a run's last beat the scanner returns ``srN_valid``, ``srN_flow`` and ``srN_state``
exactly once per run, on either return port, whichever port carried the run. A return
can't be held off and is taken in the cycle it is sampled. The flow's next run starts only
after its bank has acted on the return, and starts from the returned state.

A return whose flow has no run out is dropped and counted in ``DROPPED_RETURNS``. Two
returns for the same flow in one cycle break the once-per-run rule. The one on port 0 is
then taken and the one on port 1 dropped and counted.

The release stores the returned state, 4 cycles after the return is at the pins at the
earliest, and passes the return on to the flow's bank. The bank acts on it later. It then
clears busy, frees the run's cells and starts the flow's next run if bytes are waiting. Until
then the run counts as out everywhere in this note. The bank acts on a return at the first
of:

- the slot's next data segment, unless that is punted CLOSED or SLOW or is wholly stale
- a cycle in which the bank could take a packet and none waits, or the next packet is a
  config packet
- a cycle in which the bank could take a packet, once the return has waited 224 to 256 cycles
  in the bank or 96 returns of the bank are waiting

On a bank that has a packet waiting whenever it could take one, a flow whose bytes wait for
its return, and that sends nothing more, therefore starts its next run up to about 256 cycles
after the return.

At most ``RUN_CAP`` = 16 runs of one bank await their return at a time, counted from the start
until the release has stored the returned state, whether or not the bank has acted on it. The
block holds further run starts of that bank until one returns. At the cap the bank stops
taking beats at a segment that would start a run, once the few run starts that the bank and
the release can queue are waiting, until a run of the bank returns. With every credit spent on
that bank, ingress stops as it does behind a held punt port.

A scanner may take up to 23 cycles from a run's last beat to its return at the pins without
slowing a bank whose runs have one or two beats. The bench's ``slowreturns`` run measures no
loss at 23 cycles against 1 (see "Bank rate"). One busy flow keeps up with returns after up to
23 cycles too, in every bank, with 64-byte segments at 0.781 beats a cycle and with evenly
spaced full-size segments at 0.742. Its bytes wait in cells while its run is out, so with
returns after 60 to 100 cycles it runs out of cells and turns slow (NO_CELL). A slower scanner
lowers that bank's run rate but loses nothing, except that it can turn such a flow slow.

Punt port
---------

The punt port is AXI4-Stream. A packet is a run of beats ending with ``punt_tlast``.
``punt_tvalid`` never drops before its beat is taken, and ``punt_tdata``, ``punt_tkeep``,
``punt_tuser`` and ``punt_tlast`` are stable while ``punt_tvalid`` is high and
``punt_tready`` low. The block does not wait for ``punt_tready`` before raising
``punt_tvalid``. Packets are whole, never interleaved, and may have idle cycles between
their beats.

``punt_tuser`` is repeated on every beat of a packet except for ``seq``:

=======  ======  ==================================================================
bits     field   meaning
=======  ======  ==================================================================
9:0      flow    flow of the record (0 on a config answer)
41:10    seq     sequence number of byte 0 of this beat (0 on a config answer)
45:42    reason  reason code, below
47:46    port    ``port`` of the punted or alerting segment, 0 on flushes and answers
50:48    source  0 to 3 bank k, 4 release
58:51    zero    register address on a config answer
70:59    zero    tag bits 11:0 on a config answer
71       zero
=======  ======  ==================================================================

Reason codes
~~~~~~~~~~~~

Codes 10 to 15 are never used.

======  ==========  ==================================================================
code    name        used when
======  ==========  ==================================================================
0       CONFIG      answer to a config packet
1       WINDOW      a data segment's last byte lies past the window
2       HOLES       a data segment would open one hole more than ``HOLES``
3       NO_CELL     a data segment finds too few free cells
4       WALK        a data segment overlaps buffered bytes deeper than ``WALK_LIMIT``,
                    or an overlap that can't be compared (see "Overlap")
5       SLOW        a data segment for a flow that is already slow
6       FLUSH       buffered bytes of a flow that has just turned slow
7       CLOSED      a data segment for a slot that is not open, or buffered bytes
                    flushed by a close or a re-open
8       ALERT       an arriving cell whose overlap bytes differ from the stored copy
9       CONFLICT    last-wins overlap that differs from bytes already sent
======  ==========  ==================================================================

Record formats
~~~~~~~~~~~~~~

There are four kinds of punt packet.

Punted segments (reasons 1 to 5, 7 and 9) leave as they were received, in the same beats
and order, with ``punt_tdata`` equal to ``in_data``. ``punt_tkeep`` is all ones except
on the last beat, where it marks bytes 0 to (length-1) mod 32. ``seq`` is the segment's
seq plus 32 times the beat number. ``punt_tlast`` is on the last beat.

Flushed bytes (reason 6, and reason 7 after a close or re-open) leave as one packet per
flush, one beat per 32-byte cell that holds buffered bytes, in sequence order. Their
``port`` is 0, because the bytes of one flush may have come in on several ports. ``seq`` is
the cell base (a multiple of 32), byte j of the beat has sequence number base + j, and
``punt_tkeep`` marks the buffered bytes of that cell, which need not be contiguous. A flush
with no buffered bytes makes no packet.

Each alert is a packet of one beat, made for each arriving cell whose overlap differs from
the stored copy. ``punt_tdata`` holds the arriving bytes at their cell positions,
``punt_tkeep`` marks the bytes that differ, and ``seq`` is the cell base.

A config answer is one beat with reason 0. ``punt_tdata[31:0]`` is the read data, or for a
write the value now in the register. ``punt_tdata[33:32]`` holds the status, which is 0
when done, 1 for an unknown address (read 0, write ignored) and 2 when there is no such
target (data 0). Address and tag are returned in ``punt_tuser[58:51]`` and ``[70:59]``.
The other bits of ``punt_tdata`` are 0, and ``punt_tkeep`` is not defined on an answer.

Bytes with ``punt_tkeep`` low are don't-care in every kind of packet.

Order and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~

Records of one bank leave in the order the bank made them. A punted segment comes before
the flush that it causes. The order of a segment's alerts against its own punt record and
the FLUSH that follows is free. The release's answers leave in the order of their config
packets. A release answer is made after every record that bank 1 made for packets ahead of
its config packet on the link, and leaves after them. Its order against bank 1's later
records, and against the records of the other banks, is free. Records of different banks
may leave in any order.

``punt_tready`` may be held low for any time. Records then wait in the block and nothing
is lost. A bank that can't send a record stops taking beats out of its input buffer, and a
config packet for the release waits in bank 1 once two answers of the release wait for the
port. Held off long enough, the punt port stops ingress for the whole block through the
shared credits, when all 20 are spent on beats waiting in such banks, and ``in_credit``
stops. This is flow control, not a deadlock, and traffic resumes when the slow path drains
the port. Scanner runs have their own credits inside the block and are not held up by the
punt port.

Config registers
----------------

Every config packet is answered by exactly one config answer. A config packet with target
5 to 7 is answered by the release with status 2 and source 4. Answers wait for the punt
port like any record. A bank's config packets wait behind its records, and those of the
release wait behind bank 1's records, as in "Order and back-pressure". Counters are 32 bits, count up from 0 after
reset and wrap. A write to a read-only register is ignored and answered
with status 0 and the register's value. Unlisted addresses answer status 1. Bits not
listed read 0.

Bank k (target k, source k):

=======  ===============  ====  ====================================================
address  name             mode  content
=======  ===============  ====  ====================================================
0x00     ``POLICY``       rw    [3:0] bit p set makes port p last-wins
0x01     ``SEGMENTS``     ro    data segments (length 1 or more) received
0x02     ``PUNTS``        ro    data segments punted (reasons 1 to 5, 7 and 9)
0x03     ``ALERTS``       ro    alert records made
0x04     ``STALE_BYTES``  ro    bytes dropped without comparison (see "Stale bytes")
0x05     ``DROPPED``      ro    packets of a reserved kind and data of length 0
0x06     ``FREE_EVEN``    ro    [8:0] free cells in the even half, see "Cells"
0x07     ``FREE_ODD``     ro    [8:0] free cells in the odd half, see "Cells"
=======  ===============  ====  ====================================================

Release (target 4, source 4):

=======  ===================  ====  ================================================
address  name                 mode  content
=======  ===================  ====  ================================================
0x00     ``RUNS``             ro    runs started
0x01     ``RETURNS``          ro    state returns taken
0x02     ``DROPPED_RETURNS``  ro    state returns dropped (no run out for the flow)
0x03     ``SCRATCH``          rw    [31:0] no function
=======  ===================  ====  ================================================

A read of a counter gives its value at some cycle between the packet's arrival and its
answer. Segments still in flight may or may not be counted.

Flow behaviour
--------------

Each bank owns 256 slots. A slot is open or closed. An open slot has an expected sequence
number (the next in-order byte), the in-order bytes it has not yet released, up to
``HOLES`` = 3 holes with the bytes received past them, and three flags, busy (a run is out),
slow and first-run. Sequence numbers compare modulo 2^32, so a byte is before the expected
sequence number when the 32-bit difference is negative as a signed number.

Packets of one bank are handled in link order. For the bytes of every slot, the outcome is
that of handling each packet completely before the next, whatever the spacing between
packets of one slot (a same-slot segment may follow two cycles behind the one before). The
one exception is the NO_CELL test within a few cells of the limit (see "Cells").
Packets of different banks are independent.

Open and close
~~~~~~~~~~~~~~

An open sets the slot open with expected sequence number = seq, no holes, slow cleared and
first-run set. If the slot still holds unsent bytes (a re-open), they are first flushed
with reason CLOSED, as for a close.

A close sets the slot closed and flushes every buffered byte not yet sent to a scanner, in
sequence order, with reason CLOSED. A close of a closed slot has no effect.

Neither an open nor a close clears busy. A run that is out when its slot is closed or
re-opened still completes on its port, and its return is still taken. Only that return
clears busy, so a slot never has two runs out. A re-opened slot that is still busy buffers
its data until the old run's return is taken, and its first run then starts from state 0.
The old run's cells are freed when that return is taken.

A segment followed on the link by a close of its own slot is handled first. Its bytes are
either sent in a run that starts before the close or flushed by the close. Which of the two
depends on timing, and every byte appears exactly once on a scanner port or the punt port.

Data for a slot that is not open is punted with reason CLOSED. The slot does not turn slow.

In-order data and runs
~~~~~~~~~~~~~~~~~~~~~~

A data segment that covers the expected sequence number advances it past the segment and
past any bytes already received behind it. A flow with unsent in-order bytes and no run out
starts a run. A segment that starts exactly at the expected sequence number of a flow with
no run out and no unsent bytes, and ends at or before the flow's first buffered byte, is
sent through as received. A segment that reaches into a buffered island is stored and
merged by its port's policy like any other overlap, and the run then reads its bytes from
the cells, so a first-wins port never shows the scanner bytes that differ from the stored
ones. Otherwise, too, the run reads its bytes from the buffer. We call a run of the first
case straight-through and every other run stored.

The latency of the first case, from the cycle ``in_sop`` is sampled to the cycle the first
``psN_valid`` of its run is high, is at most 24 cycles when there is no other traffic and
the port holds a credit.

Window and holes
~~~~~~~~~~~~~~~~

Offsets count from the expected sequence number and are O bits wide, 16 at ``HOLES`` = 3.
A segment whose last byte lies at offset 2^O or more (65536, a 64 KB window) is punted with
reason WINDOW. A segment with bytes on both sides of the expected sequence number plus
2^31 is undefined. A flow also holds at most 2^O - 1 in-order bytes not yet sent,
and an in-order segment that would take it past that is punted with reason WINDOW as well.
At ``HOLES`` = 3 the cell pool (16 KB a bank) runs out first, so that case ends in NO_CELL.

A segment past the expected sequence number is buffered. It may open a hole, fill one,
shrink one, split one or join two islands. A segment that would leave more than ``HOLES``
holes is punted with reason HOLES.

Cells
~~~~~

Bytes are buffered in 32-byte cells aligned to 32 in sequence space. A cell whose base is
an even multiple of 32 lives in the even half, otherwise in the odd half. Each half has 256
cells.

A data segment with new bytes is charged, in each half, half the cells it spans, rounded up,
the cells that its flow already holds included. The last 16 free cells of each half are kept
for in-order data, which here means a segment that starts at or before the expected sequence
number. A segment is punted NO_CELL when a half has fewer free cells than its charge, plus 16
if it is out of order or has new bytes after an island it overlaps. With 100 cells free in
each half and an island in cells 32 and 33, a segment from the expected sequence number over
cells 0 to 179 (charge 90) is therefore punted NO_CELL, and one over cells 0 to 167 (charge
84) WALK (see "Overlap").

A segment without new bytes is only compared, so it is charged nothing and never punted
NO_CELL, except a conflict candidate. That is a segment that starts before the release point
and reaches into the bytes sent by a straight-through run that is out, on a last-wins port,
or on any port while a ``POLICY`` write to its bank is still in flight in the bank. Its beats
are copied into cells, so it is charged half the cells it spans, twice that when it also has
new bytes, the reserve does not apply to it, and it is punted NO_CELL when a half has fewer
free cells than its charge. No segment is charged more cells than are free, so ``FREE_EVEN``
and ``FREE_ODD`` stay between 0 and 256.

The charge counts as used from the segment's classification until the bank has written it,
and the cells it did not use then come back. Within a few cells of the limit, the verdict
therefore depends on how closely a segment follows the bank's other segments, those of its
own slot included, and on when the bank acts on returns.

A cell is freed once its last byte has been sent and the bank has acted on the return of the
run that sent it (see "State return"). A stored run takes each cell out of its chain as it
reads it, and the cell counts as held until then. A partly filled last cell is freed by that
return too when every byte it received has been sent, and the flow's next segment then starts
in a new cell. It comes free once the bank has written every segment it took before the
return. The kept cells of a straight-through run come free after the return, at most one a
cycle, while the bank reads no stored run or flush. The cells of a flush come free as the flush
reads them, before its record leaves the punt port. Until a cell comes free, ``FREE_EVEN``,
``FREE_ODD`` and the NO_CELL test count it as held. Apart from the kept cells of a
straight-through run, only a cell that still holds unsent bytes stays in the chain, so idle
flows hold no cells.

``FREE_EVEN`` and ``FREE_ODD`` count the cells neither held by a flow nor charged to a
segment in flight. A config packet is taken only after its bank has acted on the returns
waiting ahead of it and the partly filled cells they free have come free, so a read counts
them. The kept cells of those returns may still be on their way back, at most one a cycle. On
a bank whose pins have been quiet, the two registers give the free cells exactly once that
is done.

Overlap
~~~~~~~

Bytes that arrive again while the block still holds a copy are compared with it. That
covers unsent bytes and bytes sent by a straight-through run that is out (kept until its
return). The segment's ``port`` selects the policy from bit ``port`` of the bank's
``POLICY``:

- first-wins (0) keeps the stored bytes
- last-wins (1) replaces stored bytes that are not yet sent with the new ones

Every arriving cell with a differing byte makes one alert record (reason ALERT) and counts
in ``ALERTS``. On a last-wins port, a differing byte that was already sent turns the flow
slow, because the scanner has the first copy. The segment is then punted with reason
CONFLICT and the buffered bytes are flushed. A CONFLICT segment changes nothing that is
buffered. None of its bytes is stored and no buffered byte is replaced, so the FLUSH packet
carries the buffered bytes as they were before it, and its own bytes leave only in its punt
record. Identical bytes are dropped silently. The new bytes of a partly overlapping segment
are buffered as usual.

A segment is compared with one region, either the bytes held before the expected sequence
number or one island. A segment that overlaps two regions (two islands, or the bytes
before the expected sequence number and an island), or that has new bytes on both sides of
the island it overlaps, is punted WALK.

Overlapped cells are found by following the flow's chain, which links its buffered cells
in sequence order with the holes skipped. The walk is counted in links from a start that
depends on the region:

- an island, one link before the island's first cell
- the bytes before the expected sequence number, the first cell that the run out has sent,
  or the release point when no run is out

A stored run has taken the cells it has sent out of the chain, but they still count. With a
stored run out, a segment that starts before the release point therefore counts its walk
from the release point plus the cells that run has sent. A run that was out when the slot
was re-opened counts as no run. The walk follows one link a cycle to the cell of the first
overlapped byte while the bank's input waits, and from there keeps step with the segment's
beats. If that cell lies more than ``WALK_LIMIT`` = 8 links plus the segment's beats
(ceil(length / 32)) past the start of the walk, the segment is punted with reason WALK. A
retransmission of B beats therefore holds the bank's input for at most B + 8 cycles beyond
its own beats, and an ordinary full-size retransmission into a long island is compared
rather than punted.

Stale bytes
~~~~~~~~~~~

Bytes before the expected sequence number that the block no longer holds are dropped and
counted in ``STALE_BYTES`` without a comparison. A stored run takes each cell out of its
flow's chain as it reads it, so the bytes it has sent are stale even while it is out. A
straight-through run keeps its cells until its return, and its bytes are stale from then
on. A segment made only of stale bytes leaves no output. Bytes of a punted segment,
CONFLICT included, are not counted. This is a limitation of the design. A changed
retransmission of bytes that a stored run has sent, or that the scanner has finished,
raises no alert.

Slow flows
~~~~~~~~~~

A data punt for WINDOW, HOLES, NO_CELL, WALK or CONFLICT turns the flow slow. Its buffered
unsent bytes follow the punted segment as one FLUSH packet, and every later data segment
of the flow is punted with reason SLOW until the slot is opened again. A close of a slow
flow finds nothing to flush.

Which punt applies
~~~~~~~~~~~~~~~~~~

A data segment is checked in this order, and the first test that holds decides its reason:

1. slot not open (CLOSED)
2. flow slow (SLOW)
3. last byte past the window (WINDOW)
4. more than ``HOLES`` holes after the segment (HOLES)
5. not enough free cells (NO_CELL)
6. walk deeper than ``WALK_LIMIT``, or an overlap that can't be compared (WALK)
7. last-wins port and a differing byte already sent (CONFLICT)

Alerts are made for a segment that reaches the compare, CONFLICT included. A segment
punted by tests 1 to 6 is not compared.

Reserved kinds and empty data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Packets of a reserved kind (5 to 7) and data packets of length 0 are dropped by bank
``flow[9:8]`` and counted in its ``DROPPED``. They make no output.

Requests that meet
------------------

==========================================  ===============================================
case                                        outcome
==========================================  ===============================================
segment, then close of its slot             segment handled first, each byte once on a
                                            scanner port or punted CLOSED
re-open while a run is out                  unsent bytes flushed CLOSED, data buffered until
                                            the return, next run from state 0
same-slot segments 2 or 3 cycles apart      as if handled one after the other
two returns for one bank in one cycle       both taken, no state lost
return and next run start of one slot       the run starts after the bank acts on the
                                            return and carries the returned state
run on one port, return on the other        taken as on the same port
two returns for one flow in one cycle       port 0 taken, port 1 dropped and counted
stray return (no run out)                   dropped, counted in ``DROPPED_RETURNS``
config write to ``POLICY`` and data of      data behind the write on the link uses the
that port                                   new value, data ahead of it the old one
config read and counted events in flight    either value (events of the last few
                                            cycles may be missed)
punt records of different banks             order free, each packet whole
records of one bank                         in the order made
config answer and punt records              an answer from bank k is ordered with bank k's
                                            records, a release answer leaves after every
                                            record bank 1 made before its config packet,
                                            other orders free
config packets for the release              answered in the order sent
credit or return in the first cycle after   taken
reset
==========================================  ===============================================
