Top pass 5: delay cells for hold, five router iterations, sign-off without LVS
==============================================================================

``reasm_top`` on the RTL of commit c710dc7 and the flow of commit 1e5d8a2. The tree step
was run again on top-r4's placement (``3_place.odb`` copied to ``build/top5`` of the
``topsign`` work tree; synthesis, floorplan and placement are top-r4's), then global
route, at 6 threads (``make -f flow/top.mk top-step STEP=cts``, then ``STEP=grt``), the
router at 6 threads, and the finish, GDS and supply ECO at 8. The partitions below it
are bank-r4 and release-r5 through their routed views, as in top-r4.

Hold repair with a delay cell
-----------------------------

In top-r4 hold repair put about ten BUFx2 on each ``in_data`` and ``in_desc`` bit, 3,104
cells in the west strip. ``flow/top/post_cts.tcl`` now lets repair use the kit's delay cell
HB4xp67 (about 34 ps at the fast corner against 13 ps for BUFx2, at 1.4 times the area)
while it repairs, and puts it back on the don't-use list afterwards::

    tree step     setup repair  -101.5 ps (as top-r4)
    hold repair   2,269 buffers and 196 resized cells (top-r4: 4,579 buffers),
                  stopped at -108.3 ps on u_release/sr0_state[3], left to the tree
    on in_data and in_desc: 949 hold cells (top-r4: 3,104)

From ``make -f flow/top.mk top-report`` on ``4_cts.odb`` (placement parasitics)::

    4_cts  func   slow  setup worst  -112.5 ps   total  -1883.4 ps
    4_cts  func   fast  hold  worst  -106.3 ps   total -12269.5 ps
    4_cts  shift  fast  hold  worst  -127.7 ps   total -15592.0 ps

Global route ended at 20,613 overflowed edges (top-r4: 20,706), with M6 at 16,899, so
the overflow does not come from the hold buffers: it is the spine's west end (top-r4's
record). On the final database, the spine's first 100 um (x under 100 um, about
1,070 um2) hold, besides clock buffers, 4,269 cells: 2,661 of the ingress's read and
control logic, 184 flops of its stage register, 1,024 wire buffers and 223 slew buffers
that repair put on long nets, and 177 hold buffers.

Detailed route and finish
-------------------------

Five iterations (``DETAILED_ROUTE_END_ITERATION = 4`` in ``flow/top/config.mk``), 6 threads,
56 minutes, 8.4 GB at its peak::

    [INFO DRT-0199]   Number of violations = 52126.
    [INFO DRT-0199]   Number of violations = 27277.
    [INFO DRT-0199]   Number of violations = 12931.
    [INFO DRT-0199]   Number of violations = 8719.
    [INFO DRT-0199]   Number of violations = 7469.

Of the 7,469 markers in ``5_route_drc.rpt``, 6,372 lie over banks 0 and 2, 570 in the west
column's spine, 289 in its margins, 181 in the west strip and 57 further east; 5,547 are
shorts, 5,304 of all markers on M6. Nothing lies over the release. The finish (fill
cells, extraction, 6_final), GDS and supply ECO then ran without a stop (34,527 cells).

Own checks
----------

On ``6_final.odb`` with the routed bank-r4 and release-r5 below it::

    cells 34527, SLVT share 12.88% (limit 32.0%)                                PASS
    hold buffers 2269, 225.9 um2, 4.59% of cell area (limit below 10.0%)        PASS
    FLOORPLAN CHECK PASS: 92 of 92 rules met

Scan flush on the routed top (``make scan-flush`` with both partitions' final databases)
passes on all 24 chains, 1,252 to 4,086 flops long.

Flat timing
-----------

``make flat-timing`` on top-r5's final netlist and extraction with bank-r4's four times and
release-r5's once below it::

    parasitics: 675 drivers without, 0 of them with loads, 0 partly annotated
    func slow setup: worst -485.6 ps, total -473859.2 ps
    func slow hold: worst -169.9 ps, total -32631.9 ps
    func slow clock: sinks 72856, unclocked 0, insertion max 1288.6 ps, skew 524.1 ps
    func fast setup: worst -81.3 ps, total -1367.3 ps
    func fast hold: worst -158.0 ps, total -37398.3 ps
    func fast clock: sinks 72856, unclocked 0, insertion max 809.5 ps, skew 345.5 ps
    shift slow setup: worst 6426.0 ps, total 0.0 ps
    shift slow hold: worst -171.1 ps, total -33219.8 ps
    shift fast setup: worst 6619.9 ps, total 0.0 ps
    shift fast hold: worst -161.1 ps, total -38962.2 ps

Every corner fails (top-r2: setup -1,353.5 ps, hold -256.7 ps, insertion 1,257.3 ps and
skew 614.4 ps at the slow corner). The worst setup path is the same as sign-off's on the
views: ``reset_common`` into ``reset_top``, whose last wire the router took round the west
end's congestion (96.8 fF, a 1.25 ns edge at the flop).

Sign-off
--------

A whole run would stop in its LVS, as top-r4's LVS-only run did (49.0 GB). So the run
names every other check: ``signoff run signoff/reasm_top.toml --record --only
lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record -j 12``
on commit 18ee520, 71 minutes, with at most 30.6 GB in use on the machine (CI ran beside it
for 15 minutes); its figures are the top's rows in
runs/signoff.csv. A first start at ``-j 4`` was stopped after 25 minutes, when its DRC
had begun on 348 windows of about two minutes each::

    PASS  lock, placement, size, grid, design, structure, crossings, parasitics, corners,
          macros, bench, equiv, exceptions, constrained, sdc, power, coverage, gatesim, rtl,
          mutants, goals
    N/A   frozen, antenna, rebuilt, faults, record (15 figures written to runs/signoff.csv)
    OPEN  electrical   6 of 13 items passed: slew/func/SS 807 pins over, worst reset_top's D
                       at 1.252 ns; port_buffers 1,309 ports with no buffer
    OPEN  slack        19 of 30 items passed: setup/func/SS -0.48563 ns, reset_common to
                       reset_top, 386 of 12,952 endpoints; hold/func/FF -0.12464 ns, rst_n to
                       reset_common, 503 endpoints; output_hold/func/SS -0.026538 ns,
                       u_release/ps1_eop, 134 of 1,181
    OPEN  clocks       5 of 10 items passed: port_skew/func/SS 223.6 ps (at most 50),
                       reset_common's clock at 1.213 ns against a mean of 0.990; clock slew
                       64.6 ps at the typical corner on reset_release
    OPEN  routing      4 of 38 items passed: 9,333 markers, 6,598 of them M6 shorts
    OPEN  ir           1 of 2 items passed: drop/VSS 1.5393 % (at most 1.5), 10.8 mV at
                       wire21230 (116.586, 157.95); VDD within
    OPEN  drc          3 of 21 items passed: the GDS matches the database (wires and cells);
                       18 rules fail with 936 markers in 348 of 1,736 windows, M6 bends (423)
                       and V6 spacing (189) first; 150,010 markers in 18 rules that stock
                       blocks break too are not judged
    OPEN  levels       0 of 2 items passed: no run of bank's or release's own has judged
                       this GDS under this work tree's build/signoff
    SIGNOFF PARTIAL reasm_top (not signed off): 21 passed; open: routing, ir, drc, slack,
    clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record;
    not run: lvs

Every miss is on the pending list. The texts of its ``drc`` and ``levels`` rows were
written after this run with its figures (the rows were there during the run, with
top-r2's text); the grid and macro rows went before it, after an earlier partial run on
this layout showed both checks passing.
