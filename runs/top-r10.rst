top-r10: the top on bank-r15 with the widened west strip
=========================================================

top-r10 is the top of commit 1a6da2c on the routed views of bank-r15 and release-r15 (after
their Vt ECOs), each view written in a session of its own corner. Built at 8 threads; from
synthesis to the flow's final step it took 15 minutes. The IR check's feed points were
written again from its placed database.

Floorplan
---------

top-r9's 582 overflowed global-route edges beside banks 0 and 2 had two causes, found by
global-routing top-r9's clock-tree database again with the banks moved, in a script of its own
(the platform's layer adjustments, the top's pre-global-route hook, 2 threads). It counts more
overflow than the flow's run of the same database (3,210 against 582), so only the changes
between its rows are read:

=====================================================  ========  =============================
banks moved                                            overflow  where
=====================================================  ========  =============================
none (top-r9 as built)                                 3,210     west strip, banks 1 and 3
all four 0.432 um west                                 640       west strip
banks 0 and 2 1.296 um east (west strip 10.368 um)     527       banks 1 and 3, some west
banks 0 and 2 2.592 um east (west strip 11.664 um)     2,802     channel only (now 7.3 um)
=====================================================  ========  =============================

- The west strip (9.072 um) has too few north-south tracks for the ingress fan-out to banks 0
  and 2 on both sides of the spine. Since the M7 band over the partitions' edges, those nets
  can't drop onto a bank's edge from M7, so the router took them over the bank and back inside
  it, where no horizontal track exists.
- The global router reaches a partition's west-edge pin only from the cell west of the one
  that holds it. Banks 1 and 3's west edges at 285.552 um lay 0.552 um into a 0.57 um
  global-route cell, so their pins sat in a cell that the bank's obstruction covers.

die.tcl now gives the west strip 11.664 um and picks the channel and release gaps so that each
west edge lies 0.08 to 0.33 um into its cell; post_global_route.tcl checks that on the router's
own grid. A trial top on bank-r14 and release-r15's views with this floorplan (3 threads)
routed globally with no overflow and ended detailed routing at 0 violations (765, 88, 40, 0).

top-r10 has a west strip of 11.664 um, a channel and a release gap of 9.936 um each and an
east gap of 2.160 um::

  [INFO FLW-0978] u_bank0: west edge 0.264 um into its global-route cell
  [INFO FLW-0978] u_bank1: west edge 0.276 um into its global-route cell
  [INFO FLW-0978] u_release: west edge 0.288 um into its global-route cell

Tree and routes
---------------

The clock trunk put the banks' pins at 235.2 to 236.7 ps and the release's at 237.9 ps, and
the top's 670 registers at 533.4 to 592.2 ps after two delay buffers (flow estimates after the
tree). Global route left 1,391 overflowed edges (1,382 on M4, wirelength 93,352 um), every one
of them in the column of cells at x 275.88 to 276.45 um that holds banks 0 and 2's east-edge
pins (the banks end at 276.480 um, 0.03 um into the next cell). The east edges are not yet
placed by the rule that places the west edges. The detailed router nevertheless ended at no
violation after four iterations (top-r9: 314 after five)::

  791 173 74 0

Picture: runs/pictures/top-r10-final.png.

Sign-off
--------

``signoff run signoff/reasm_top.toml -j 4 --record --only`` every check but DRC and LVS, then
LVS and DRC each in a run of their own (``--only lvs``, ``--only drc``), since at the top DRC
is most of a run and top-r9's whole run was stopped for memory::

  SIGNOFF FAIL reasm_top (not signed off): 21 passed; failed: routing; open: slack, electrical,
  levels, goals; not run: drc, lvs

Routing fails only on its pending row, under which nothing fails any more, so the row goes.
Bench (15 of 15), coverage, mutants, equivalence, the RTL match, crossings, gate simulation,
clocks and IR drop pass. Setup misses by 46.7 ps on 10 of 4,923 endpoints (223.3 ps in all),
scan_in[18] into the release's scan_in[2], and output setup by 13.8 ps on u_bank0/scan_out[1]
to scan_out[1]. Hold is met (+14.2 ps). Slew is over 120 ps on 211 pins at the slow corner,
worst u_release/scan_in[0] at 311.9 ps. LVS, in its run of its own (39 minutes at 2 cores), passes: every pin is on its net, the partitions traced to their pins and not checked inside, so its pending row goes too. That run's record item ends in an error, since LVS gives no figure to record. DRC, in its run of its own (73 minutes at 11 cores, restarted from a run at 4 cores that would have taken over two hours), finds nothing in the deck's 468 sampled windows, so its pending row goes as well.

==============================  ====================  ====================
figure                          top-r9                top-r10
==============================  ====================  ====================
overflow at global route        582 (west strip)      1,391 (banks' east edge)
router violations               314                   0
setup, slow corner              -89.5 ps, 8 ends      -46.7 ps, 10 ends
output setup                    -17.0 ps              -13.8 ps
hold, fast corner               met                   met (+14.2 ps)
slew over 120 ps, slow          263 pins              211 pins
==============================  ====================  ====================

The project's own checks on the final database (same tree)::

  cells 4013, SLVT share 14.03% (limit 32.0%)                      PASS
  hold buffers 646, 65.9 um2, 12.51% (limit below 10.0%)           FAIL
  scan flush of all 24 chains through both partitions' final databases   PASS

Flat timing (``make flat-timing`` on top-r10, bank-r15 and release-r15, both modes at both
corners) fails on skew and setup::

  func slow setup: worst -92.5 ps, total -59209.8 ps
  func fast hold: worst 6.1 ps, total 0.0 ps
  func slow clock: sinks 95938, stopped by a gate held off 694, unclocked 0, insertion max 554.2 ps, skew 143.9 ps
  func fast clock: sinks 95938, stopped by a gate held off 694, unclocked 0, insertion max 380.2 ps, skew 106.6 ps

The 694 sinks are the outbound and return feedthrough registers of banks 0 and 2, whose
inputs the top ties off, so their clock gates stay off in the functional mode; none is left
without a clock in either mode. Insertion stays within the flat 590 ps and hold is met, but
skew is over 100 ps (top-r9: 177.2) and setup misses (top-r9: -145.9). B0 was not built on
this revision.
