Top full pass 1
===============

First pass of ``reasm_top`` past placement, in ``build/top`` of the ``top-pd`` work tree
(commit 41f96c2 plus the flow changes below), 3 threads. The partitions are the fresh
placements of 41f96c2: the bank (90,440 cells, 225.504 x 133.920 um) and the release
(52,222 cells, 65.232 x 300.780 um). Their views were written from ``3_place.odb`` with
``make -f flow/top.mk bank-abstract release-abstract``, one openroad session for each
corner. The partitions have no tree yet, so every figure below that involves a partition's
clock rests on the planned insertion in their views and is an estimate.

The pass stopped at global route. The spine overflows by far more than the router can
move, so there is no routed database, no GDS and no whole sign-off of a layout.

Views of a placed partition
---------------------------

A placed partition's clock is one unbuffered net to every flop. Two parts of its view came
from that net and both misled the top's tree:

* ``clk`` took the whole net's capacitance as its pin load (1,571 fF in the bank, 1,465 fF
  in the release). The tree builder drove two partitions from one BUFx24, whose edge of
  597 ps became a 4.4 ns delay in the next buffer. Clock arrivals at the top came out at
  3.0 to 6.7 ns, and timing repair after the tree stopped at -2,097 ps setup and -2,985 ps
  hold.
* The insertion was written as zero, so a top balanced to it would clock its own flops about
  320 ps ahead of the partitions' flops.

``flow/top/abstract.tcl`` now writes, for a placed partition only, the plan's insertion
inside a partition as an ideal latency, so that the model's arcs and its clock-tree paths
agree (320 ps slow, 208 ps typical and 147 ps fast, the latter two scaled by the delay of a
BUFx4 chain at each corner), and the input of a BUFx24 as the ``clk`` load (2.19 fF slow,
2.61 fF fast). The clock-to-output of ``ps0_data[128]`` in the release's slow view is then
465.5 ps, the release's own 145.5 ps plus 320. The drivers stay out of the views' SDC, as
before.

Floorplan and placement
-----------------------

The die is 545.616 x 302.940 um, not the 530.064 x 294.300 um of top-p10, because the
release is now 300.780 um tall. Margins are 11.70 um, the west strip 9.072, the channel
9.936, the release gap 8.640 and the east gap 1.728 um. ``make -f flow/top.mk top-check``
passes all 92 floorplan rules. The feed points in ``signoff/reasm_top.toml`` were written
again for this outline (52 VDD and 51 VSS straps).

From ``3_place_func.txt`` (placement parasitics, ideal clocks)::

    func  slow  setup worst      2.1 ps  total        0.0 ps
    func  fast  hold  worst   -128.3 ps  total  -143696.1 ps
    func  top to banks (ig_*)           160.6 ps
    func  top to release (rc_*)         561.6 ps
    cells 24568 (scan flops 4999, clock gates 14), area 4040.6 um2
    flavours: SLVT 11.8%, LVT 50.9%, RVT 37.3% of cells

The hold figure is the planned 147 ps of partition insertion against an ideal top clock and
is not repaired before the tree.

Clock tree
----------

Two runs stopped before the tree was usable:

* Detailed placement after the tree failed on three leaf buffers of the west port registers
  (``DPL-0036``). The legalizer keeps every cell that is not in the ``west_ports`` group out
  of that region, and the strip is all region. ``pre_cts.tcl`` now removes the region, whose
  work ends with global placement.
* The run with the old views (above). It also showed that the tree step erases
  ``DETAIL_PLACEMENT_ARGS``, so ``post_cts.tcl`` reads the limit as
  ``REASM_MAX_DISPLACEMENT``.

The third run built the tree with the new views (``make -f flow/top.mk top-step STEP=cts``,
placement unchanged, since it reads neither part of the views). From the tree step and
``4_cts_func.txt`` (placement parasitics, clock wires on M5)::

    [INFO CTS-0036]  inserted 14 delay buffers
    [INFO RSZ-0032] Inserted 5350 hold buffers.
    func  slow  setup worst    -44.1 ps  total     -358.7 ps
    func  slow  hold  worst     10.7 ps  total        0.0 ps
    func  fast  hold  worst      8.4 ps  total        0.0 ps
    shift fast  hold  worst      2.2 ps  total        0.0 ps
    func  top to banks (ig_*)            34.0 ps

=================================  ==================  =========
item                               this run            plan
=================================  ==================  =========
top, clock pin to partition pin    349 to 373 ps       240 ps
top's own flops                    554 to 857 ps       n/a
partition flops (pin + planned)    669 to 693 ps       590 ps
skew, top's flops                  303 ps              100 ps
=================================  ==================  =========

Figures are at the slow corner with the SDC's derates. The top's flops sit where they
should against the partitions (92% of them between 600 and 750 ps, mean 685 ps), but the
whole tree is 110 to 130 ps later than the plan. The port wire and three long-wire buffers
take 105 ps before the root, and the macro tree (five partitions and the 14 clock gates)
takes three levels with an average sink wire of 319 um. The latest flops are
``reset_common`` and two ``stage_beat`` bits at the south edge (857 ps), behind five
long-wire buffers. ``make -f scripts/checks.mk clock-tree`` on ``4_cts.odb`` fails
(insertion 929.5 ps, skew 600.0 ps). It uses the platform's clock wire and counts the
partitions' clock pins among the flops, so its skew is pin to flop.

The setup miss is the gating check of ``u_ingress/u_spine_gate``. The gate is on the macro
tree and clocked at 340 ps, while the flop that launches its enable is at 760 ps. Of the
5,350 hold buffers, 3,553 stand in the west strip, about 13 on each ``in_*`` input into
the edge registers. Those registers hang behind four long-wire buffers and are clocked 113
ps after the mean arrival at the fast corner (469 against 356 ps), so ``in_data[8]``
missed hold by 120 ps before repair. Before repair the worst hold was -296 ps (fast) into
``reset_common``, and the write from ``stage_beat`` into the entries crosses from the free
tree (about 320 ps at the fast corner) to the gated entry branches (about 470 ps).

Global route
------------

``make -f flow/top.mk top-step STEP=grt`` was stopped by hand at the eleventh extra
iteration, after 19 minutes, because the horizontal overflow did not fall. From the
congestion reports::

    iteration              5 (first 20,000 tiles)     10
    horizontal overflow    192,559                    197,046
    vertical overflow      134,228                    51,183

The spine holds 17,495 of the top's 31,002 cells after the tree (3,347 flops, 8,142 gates,
4,383 long-wire and slew buffers, 814 hold buffers, 723 clock cells and 86 other buffers)
in 11.7 um. Its horizontal capacity is about 520 tracks (M2, M4 and M6 after the
derating), and the overflow runs from x = 60 to 420 um at a mean of 140 to 710 tracks a
column beyond it, up to 2,940 where the spine crosses the channel. The router spills into
the banks, where it has no horizontal track (14,567 of the overflowing tiles have a
capacity of zero). The north and south margins stay nearly empty.

.. image:: pictures/top-cts.png

The picture (``flow/common/layout_image.py`` on ``4_cts.odb``) shows the banks in blue, the
release in green, the top's cells in orange and clock cells in red: the spine and the
channel are full and the margins nearly empty.

The ingress buffer (twelve entries of 330 bits) was placed in the spine from top-p6 on, and
its wiring was never part of the plan's track count, which gives the spine the 388 nets of
the bank ingress and ``rc_*``.

Spine experiment
----------------

``REASM_SPINE=30`` (``flow/top/die.tcl``) makes the spine 30.24 um tall, at the same width
(die 545.616 x 321.480 um), which breaks the plan's 12 um gap rule. It served only to
measure. Synthesis, floorplan and placement ran as above in ``build/top-spine30``. Its
tree step stopped in hold repair at the buffer limit (``RSZ-0060``, 5,671 buffers, the
last ones on the ``in_*`` registers), so both outlines were routed globally from
``3_place.odb`` in a scratch session (``global_route`` with the flow's arguments, no
tree):

=====================  ============================  ===================
extra iteration        spine 11.7 um                 spine 30.24 um
=====================  ============================  ===================
5                      over 37,719 (H 22,416)        6,484 (H 625)
10                     over 40,441 (H 27,288)        6,018 (H 394)
20                     over 40,641 (H 26,297)        548 (H 534)
30, final report       stopped at 21                 9,567 (GRT-0116)
=====================  ============================  ===================

The 11.7 um reports stop at 10,000 tiles a direction, so their sums are lower bounds. The
30 um spine ends with 377 congested tiles (386 horizontal and 84 vertical overflow in the
last report). The final report's total of 9,567 is mostly on the vertical layers, M5
(6,611) and M7 (2,515), and the earlier reports put the vertical overflow on single nets
that cross the banks from margin to spine. A 30 um spine nearly routes the placed top,
without its tree and 5,000 hold buffers, so the spine needs more than that, or the ingress
less wiring across it.

Scan flush
----------

``scripts/scan_flush.sh`` on ``4_cts.odb`` with the partitions' placed databases flushes all
24 chains (16 through the banks, 4 through the release, 4 of the top's own flops), and fails
with ``--break`` on chain 20 (131 of 256 bits wrong). The chains, and the fix of the
stitch that the first attempt showed, are in the scan flush record.

Sign-off
--------

The early run on the tree's database ends ``SIGNOFF PARTIAL``: placement (taps), exceptions,
constrained and sdc pass in both modes, with 28,192 timed endpoints::

    signoff run signoff/reasm_top.toml --early build/top/results/asap7/reasm_top/base/4_cts.odb

``signoff run signoff/reasm_top.toml --only project,function,logic,layout,timing,lvs``, so
everything but drc, took 6 minutes and ends ``SIGNOFF FAIL``:

* pass: design, size (9,521 synthesized cells of the top's own) and goals (0.8184 accepted
  beats per cycle, idle latency 17 cycles)
* open (pending rows of before): bench (run ``test=overlap``) and mutants
* fail: gatesim (``test=overlap`` on the synthesized netlist, and no final netlist), coverage
  (``test=overlap``), record (no row in ``runs/signoff.csv``)
* error, for want of ``6_final.odb``: equiv, rtl, structure, crossings, placement, macros,
  grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical,
  sdc, constrained, exceptions and levels
* not applicable: lock, frozen, rebuilt and faults

``signoff/pending`` has a row for each miss that this pass measured (routing, clocks, setup
slack, grid) and for the function and project checks above. The checks that only lacked the
routed database have none.

Fix and next
------------

* The spine needs room for the ingress buffer, or the buffer needs another home. Both are
  changes to the plan's floorplan, for the team to decide.
* The clock tree misses 240 ps to the partition pins. A trunk of our own up the channel to
  a hub at the spine, with the partition pins and the clock gates taken off the tree builder's
  macro tree, is the next step. The west port registers must be clocked at the mean arrival
  at every corner.
* The release's supply pins are still not reached by the top grid (``PSM-0069`` on
  ``u_release/VDD`` and ``VSS`` in the placement and tree reports), as in top-p10.

=========================  ==============  ====================  =========================
item                       top-p10         this pass             note
=========================  ==============  ====================  =========================
die                        530.064 x       545.616 x             new partition outlines
                           294.300 um      302.940 um
WNS, placement             -1.7 ps         +2.1 ps               ideal clocks
WNS, tree                  n/a             -44.1 ps              clock-gate enable
hold, tree (fast)          n/a             +8.4 ps               5,350 hold buffers
cells                      n/a             24,568 placed,
                                           31,002 at the tree
overflow                   n/a             197,046 H,            not converging, stopped
                                           51,183 V
DRC, GDS, routed sign-off  not run         not reached
=========================  ==============  ====================  =========================

Not checked: detailed routing, extraction, DRC, LVS, IR drop and every sign-off check that
needs the routed database, flat timing with the partitions' netlists, and the partitions'
own trees, whose insertion is the plan's figure here.
