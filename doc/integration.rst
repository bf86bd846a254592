Integration notes
=================

The chip carries two instances of ``reasm_top``, one per direction. Each is a hard block,
1.8 times as wide as tall, with its ingress on the west edge, the scanner and state-return
ports on the east edge, the punt port on the north edge and clock, reset and scan on the
south edge. What the ports do is specified in the Interface document. Here we give what the
chip needs to place, clock, power and connect the block, and how the views it takes are
built.

The outline follows from the placed partitions and is derived in the Plan document
(Floorplan). Run top-r7, on the partitions of the earlier crossings, placed them in a die
of 553.392 x 307.260 um. The outline of this revision is final only with its own placed
partitions.

Inside
------

=================  =================  ===========  =====================================
instance           module             orientation  place
=================  =================  ===========  =====================================
``u_bank0``        ``reasm_bank``     R0           north row, west
``u_bank1``        ``reasm_bank``     R0           north row, east
``u_bank2``        ``reasm_bank``     MX           south row, west
``u_bank3``        ``reasm_bank``     MX           south row, east
``u_release``      ``reasm_release``  R0           east edge, full height
=================  =================  ===========  =====================================

The top's own logic is small: the capture register of ``in_*``, the target tag, the
ingress register that drives banks 0 and 2, the shared credit count, the reset pipeline and
its scan chain. It stands in the west strip and at the west end of the spine. Beats for
banks 1 and 3 pass through a registered feedthrough in bank 0 or 2, and the outbound
records of banks 0 and 2 pass through bank 1 or 3 to the release, so every wide crossing
goes straight across one gap.

Pins
----

=====  ======  =====  =====  ==============================================
edge   inputs  outs   layer  ports
=====  ======  =====  =====  ==============================================
west   323     1      M4     ``in_*``, ``in_credit``
east   152     794    M4     ``ps0_*``, ``ps1_*``, ``sr0_*``, ``sr1_*``
north  1       362    M5     ``punt_*``
south  27      24     M5     ``clk``, ``rst_n``, ``scan_*``
=====  ======  =====  =====  ==============================================

That is 1,684 signal pins, four tracks apart. The ingress pins are centred on the spine.
The east and north pins each stand opposite the release pin they are wired to, so the punt
pins sit over the release and toward the north-east corner, and the slow path should be
placed there. The south pins are centred on the channel between the bank columns, with
``clk`` in the middle of the group and the scan inputs and outputs at its two ends.

Every output comes straight from a flop. Every input goes straight to a flop, except
``psN_credit`` and ``punt_tready``, which pass one level of logic first. Every port is
sampled and launched on the rising edge of ``clk``.

Port budgets
------------

A budget is the neighbour's share of the cycle, outside the block, counted from the mean
clock arrival at our registers. The minimum delay is 0 on every port, so a neighbour may
change an input right after the clock. Inputs are taken as driven by
``BUFx2_ASAP7_75t_R``, outputs drive 5 fF and the punt outputs 10 fF.

==============================================================  ===  ======  ========
ports                                                           dir  func    shift
==============================================================  ===  ======  ========
``in_valid``, ``in_sop``, ``in_eop``, ``in_desc``, ``in_data``  in   400 ps  3,000 ps
``in_credit``                                                   out  400 ps  3,000 ps
``psN_*`` other than ``psN_credit``                             out  400 ps  3,000 ps
``psN_credit``, ``srN_*``                                       in   450 ps  3,000 ps
``punt_*`` other than ``punt_tready``                           out  550 ps  3,000 ps
``punt_tready``                                                 in   550 ps  3,000 ps
``rst_n``, ``scan_en``, ``scan_in``                             in   400 ps  3,000 ps
``scan_out``                                                    out  400 ps  3,000 ps
==============================================================  ===  ======  ========

``func`` runs at 1.000 ns with ``scan_en`` low and ``shift`` at 10.000 ns with ``scan_en``
high. Both modes take 30 ps of setup and 5 ps of hold uncertainty, 5% derates on cells and
nets, transitions of at most 120 ps on data and 60 ps on the clock. The punt port leaves
the neighbour the largest share, because its pins stand right above the release and its
wires inside the block are short.

Clock
-----

``clk`` rises from the south pin through the channel between the bank columns to a hub at
the spine, where matched branches feed each partition's clock pin and the top's own
registers. The specification's window, at the slow corner:

===========================================  ================================
item                                         limit
===========================================  ================================
top, block pin to each partition clock pin   240 ps, less at most 20 ps
inside a partition, clock pin to every       250 to 320 ps
flop and SRAM
top's own registers, from the block pin      490 to 560 ps
insertion, flat                              at most 590 ps
skew, flat                                   at most 100 ps
===========================================  ================================

The tracker, the scanners and the slow path should place their port registers' clock
arrival at our mean arrival, since the port budgets count from it.

None of these figures is measured yet for this revision, since no layout of it has been
routed. The hand-off writes the slow-corner arrivals of each level beside its views
(registers of each level, and at the top each partition's clock pin as well), and
``make clock-tree`` and ``make flat-timing`` measure the window on the routed levels. The
last routed layout, of the earlier crossings (top-r7 on bank-r5 and release-r7, before the
designed partition trunk), had a flat insertion of 1,244.2 ps and a flat skew of 523.1 ps
at the slow corner, with 443.3 ps (bank-r5) and 401.0 ps (release-r7) inside the
partitions.

Reset
-----

``rst_n`` is synchronous and active low, and resets the whole block. It must be low for at
least 4 cycles. It is registered twice at the top and once more in each partition, so the
top's logic leaves reset 2 cycles after the pin and the partitions 3 cycles after it. The
outputs may therefore show transfers for up to three cycles after ``rst_n`` is first
sampled low, and the neighbours ignore every output of the block while ``rst_n`` is low.

The neighbours share the reset and have duties while it is low:

- the tracker drops the packet it was sending, keeps ``in_valid`` low, clears its credit
  count to 0 and treats every slot as closed afterwards
- each scanner drops the runs and beats it holds, forgets the credits it had given and
  never returns a state for a run that began before the reset
- the slow path discards a punt packet whose ``punt_tlast`` it has not received

A credit or a state return in the first cycle after ``rst_n`` rises is taken. Such a
return finds no run out, so it is dropped and counted. ``punt_tready`` has no effect in
that cycle, because ``punt_tvalid`` is still low.

Credit loops
------------

============  =========================  =============================================
loop          credits                    neighbour's part
============  =========================  =============================================
ingress       20, shared by the block,   at most 6 cycles from ``in_credit`` sampled to
              pulsed after reset         the next beat at the pins
scanner N     given by the scanner       buffer depth after reset, at most 63
                                         outstanding, at least 5 more than its own
                                         part of the loop for a beat a cycle
state return  none, can't be held off    up to 23 cycles from a run's last beat to its
                                         return costs a bank no run rate
============  =========================  =============================================

The first ``in_credit`` pulse comes 3 cycles after ``rst_n`` rises, and the twenty come in
consecutive cycles. The tracker keeps one count for the whole block and may spend every
credit on one bank. The block's part of the ingress loop is at most 13 cycles, so with the
tracker at 6 cycles the 20 credits keep the link at one beat a cycle. One bank alone takes
less than that with short segments (Interface, "Bank rate").

The punt port is AXI4-Stream, and ``punt_tready`` may be held low for any time. Nothing is
lost, but records back up into the banks, config requests for the release wait in bank 1,
and held off long enough the punt port stops ingress for the whole block through the
shared credits. This is flow control, not a deadlock. The slow path must keep draining the
port for the block to keep taking segments, and config answers leave on the punt port too.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and its supply pins are its M7 straps. They
run north-south over the whole die, 0.544 um wide, with a VDD and a VSS strap in every
10.8 um (5.4 um apart), and join the partitions' M6 supply pins and the top's own M5 and
M6 straps.

The chip's M8 straps run east-west over the block, each rail every 21.6 um, with VDD at
5.4 um plus a multiple of 21.6 um from the south edge and VSS at 16.2 um plus a multiple.
A feed point is a crossing of such a strap with one of our M7 straps of the same net, so
the feed points of each net lie on a 10.8 um by 21.6 um grid. The top's sign-off takes its
IR sources at exactly these points. ``make top-feed-points`` prints them from the top's
floorplan in the form that the sign-off configuration reads. The list there now comes from
top-r7's floorplan (VDD 51 straps by 14 chip straps, 714 points, and VSS 53 by 14, 742
points), and is printed again from this revision's floorplan once it exists.

The static IR drop budget is 3% per rail, 1.5% in the partitions and 1.5% at the top,
because the drops of the two levels add. It assumes the chip holds every feed point at the
supply. Run top-r7 measured 1.69% on VSS in the west column's spine, over the top's share,
and VDD within it. This revision is not yet measured.

The SRAMs draw 60.8 mW in all (24 x 2.0, 4 x 1.4 and 8 x 0.9 mW).

Revisions
---------

A0 is the first stepping, built by the flow as it stands. B0 is an ECO on the routed A0
databases with hold uncertainty raised to 10 ps and the data-net transition limit cut to
80 ps, and no functional change. Its clock tree, SRAMs, pins, outlines and power grid are
frozen, so B0 keeps A0's outline, pins and feed points, and its netlists, SPEF, timing
views and constraints are new. B0 is built in work folders of its own under ``build/b0/``.

Hand-off views
--------------

Both revisions are handed over with the same views. ``make handoff-a0`` writes A0's into
``build/handoff/a0/``, one folder for each level (``bank``, ``release``, ``top``), from the
routed databases in ``build/bank``, ``build/release`` and ``build/top``. Another revision
calls the same target with its own work folders::

    make -f flow/handoff.mk handoff HANDOFF_REVISION=b0 HANDOFF_BANK_WORK=build/b0/bank \
      HANDOFF_RELEASE_WORK=build/b0/release HANDOFF_TOP_WORK=build/b0/top

which writes into ``build/handoff/b0/``. ``handoff-bank``, ``handoff-release`` and
``handoff-top`` write one level each, and the top needs both partitions' views first.

==============  ================================  =========================================
view            files (MODULE, CORNER, MODE)      content
==============  ================================  =========================================
database        ``MODULE.odb``                    routed OpenROAD database
GDS             ``MODULE.gds``                    layout, the top's merged with both
                                                  partitions
LEF             ``MODULE.lef``                    abstract of each partition and of the top
Liberty         ``MODULE_CORNER.lib``             timing view of each partition and of the
                                                  top, at ``slow``, ``typ`` and ``fast``
netlist         ``MODULE.v``, ``MODULE_power.v``  Verilog, the second with supply pins
SPEF            ``MODULE_CORNER.spef``            extracted parasitics
SDC             ``MODULE_MODE.sdc``               constraints of ``func`` and ``shift``
clock arrivals  ``MODULE_clock_slow.txt``         register arrivals at the slow corner
==============  ================================  =========================================

The top's GDS holds the partitions' layouts only when the top was finished on routed
partitions, which the sign-off's drc and lvs need as well.

Each Liberty view is written in an openroad session of its own with only its corner's
libraries loaded. With several corners loaded, the timer gives the fast view the slow
corner's clock-to-output, which would hide hold misses at the chip. The views are timed from the
flow's constraints without ``set_driving_cell``, because the model would otherwise count
the port's driver into every arc. These are the constraints that the flow closed, with
``scan_en`` free, so the views are of the functional mode. The partitions' views are
written by the same script that writes the top's own partition views, into a separate
folder.

The kit has one set of extraction rules, so the SPEF of every corner is the same extraction
of the routed wires, the one that the Liberty views and flat timing read. The flow's slow
and fast corners are the ones it closes. The typical view and SPEF are given for the chip's
power and typical timing only.

Each SDC is the level's constraint file of that mode, read on the routed database at the
slow corner with the tree built and written out by the timer. The reference register of
every port budget is then named in the file, so the chip's timer reads it without the
sign-off's Tcl procedures. ``set_driving_cell`` stays in these files, since it is part of the interface.
