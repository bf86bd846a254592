Release pass 6: the state RAMs in the east corners
==================================================

``reasm_release`` on release-r5's RTL and partition plan, with the flow of this record's
commit: the four state RAMs in two pairs against the east edge (``flow/release/macros.tcl``),
global route with the bank's reserves (``flow/release/pre_global_route.tcl``), the clock
trunk rule at the minimum width on M5 (``flow/common/post_cts.tcl``) and up to 19 router
iterations. Built in a work folder of its own at 4 threads through global route
(``release-place release-cts``, then global route with ``PRE_GLOBAL_ROUTE_TCL`` set to the
bank's file, whose commands the release's file now repeats), and routed at 6 threads. Pins,
outline and netlist are release-r5's, so the release's LEF view, and with it the top, does
not change.

Why
---

release-r5's router left 14,693 violations after eight iterations, 12,900 of them in the
two channels beside the RAM column at y 100 to 200 um, on the nets of the input run
buffers, the crossbar and the punt buffers (its ``5_route_drc.rpt``, counted by place and
net name), while its global route, which kept 5% of M3 and none of M5 in reserve, had found
no overflow.

Global route with the bank's reserves, on release-r5's tree-step database, still had
10,020 overflowed tiles after 20 of 50 extra iterations, when it was stopped; 10,000 of them
vertical, in a band across the whole width (tiles per 8 um by 20 um bin)::

    y um   x 0    8   16   24   32   40   48   56
    200      1    2    0    0    3    6    6    4
    180    166  166  150  171  156  146  172  154
    160    349  330  345  345  350  331  368  311
    140    460  425  442  447  451  461  466  394
    120    249  233  247  244  256  237  249  232
    100     48   47   40   43   60   46   51   60

In that band the four bank inputs' run heads (329 bits each) meet the crossbar and its two
scanner ports (397 bits each, pins on the east edge at y 104 to 200 um), and the south
inputs' punt heads (335 bits each) pass north, while the RAM column took 17 of the 64 um
of width over 172 um of the height. The RAMs carry only 64-bit state.

Results
-------

RAMs at x 47.628 um, orientation R0 (pins facing west); y 2.16 and 45.36 um (banks 2 and 3),
218.16 and 261.36 um (banks 1 and 0).

======================================  ===========================  ===========================
figure                                  release-r5 (RAM column)      release-r6 (RAM corners)
======================================  ===========================  ===========================
placement: setup, slow corner           -28.9 ps                     +1.4 ps
placement: cells, utilization           53,626, 59.4%                53,436, 59.4%
tree step: setup after repair           -125.4 ps                    -113.8 ps
tree step: hold after repair            -96.8 ps, 2,783 buffers      -85.7 ps, 2,380 buffers
global route, the bank's reserves       10,020 tiles at extra        0 overflow (4 tiles at
                                        iteration 20, stopped        extra iteration 20)
global route usage                      M3 71.7%, M5 54.2% (own      M3 80.3%, M5 66.6%
                                        reserves)
global route wire length                844,386 um (own reserves)    859,574 um
======================================  ===========================  ===========================

The tree step's worst setup path is now the punt output's clock gate enable
(``u_punt/u_output/u_output_gate``), and its worst hold endpoint a punt buffer entry's scan
input.

A first attempt at this run is not counted: the flow made the floorplan again, with the
old macro script, when that script's file changed on disk between two make calls, and so it
repeated release-r5 with only the new trunk rule. Its router's first three iterations
(59,980, 31,315 and 30,625, then stopped) matched release-r5's (60,312, 31,625 and 30,431),
so the trunk rule alone changes nothing there. Its global route with the bank's reserves
overflowed as release-r5's did (10,023 tiles at extra iteration 20).

Detailed route
--------------

At 6 threads the router ended with no violation after 14 iterations, in 67 minutes and at
most 12.1 GB::

    iteration   0      1      2      3     4    5    6    7   8   9   10  11  12  13
    violations  44698  12320  11694  1518  389  190  108  91  38  31  25  24  24  0

The finish report gave setup WNS -135.9 ps and TNS -38.9 ns at the slow corner (release-r5:
-375.1 ps, -77.1 ns). The supply ECO trimmed 10 strap ends and connected 268 do-not-touch
cells, and the views were written one corner a session; the LEF differs from release-r5's
only by small obstructions at the east edge (x 64.35 um).

Layout checks
-------------

``signoff run signoff/reasm_release.toml --only lvs,drc,routing`` on that database, in a
folder of its own, not recorded: **lvs** and **routing** passed (release-r5: 304 LVS
shorts), and **drc** failed on one rule, M6.W.3, with 2 markers at (13.72, 180.75) and
(13.08, 180.75) um on the trunk net ``clknet_3_6_0_clk``: its double-width M6 wire, 64 nm
across, is an even multiple of the layer's minimum width, which the deck forbids. The
bank's trunk rule has the same double width on M6, and its sign-off DRC passed only
because none of its sampled windows held such a wire. The trunk rule now keeps the
minimum width on M6 too (``flow/common/post_cts.tcl``), and the top's rule on M5 to M7
(``flow/top/post_cts.tcl``).

No sign-off record
------------------

The machine that held this run's database was replaced before its timing checks and its
recorded sign-off run, and the database went with it; the own checks that had started on it
left no result in the repository. The figures above come from the flow's logs and reports
as read during the run. The next release run (release-r7) is built from a clean checkout
with the minimum-width M6 rule.
