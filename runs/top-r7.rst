Top pass 7: a clean build on the routed views of bank-r5 and release-r7
=======================================================================

``reasm_top`` from a clean checkout, on the RTL of commit c710dc7 and the flow of commit
e6e8780, as ``make signoff`` builds it: the routed partitions' views written one corner a
session (``make -f flow/top.mk bank-abstract release-abstract``, from ``6_final``), then
``make -f flow/top.mk top-place top-cts top-grt top-route top-final top-supply-eco
THREADS=8``. The top's GDS holds bank-r5's and release-r7's GDS. Die 553.392 x 307.260 um,
core 551.664 x 306.720 um.

Flow
----

==============  =========  =========
step            seconds    peak MB
==============  =========  =========
global place    66         1,495
clock tree      141        1,380
global route    285        2,404
detailed route  1,781      8,484
final report    65         1,605
==============  =========  =========

Timing repair at placement ended at -0.4 ps. The tree step inserted 2,981 hold buffers.
Global route accepted 20,184 overflowed edges (16,884 on M6, 38 on M7; top-r5 20,613). The
router's five iterations (``DETAILED_ROUTE_END_ITERATION = 4``)::

    51342  24896  12284  7904  6899

against top-r5's 7,469 and top-r6's 7,469 at the end. The clock rule of
``flow/top/post_cts.tcl`` reached no net again (``6_final.def`` has no net with
``clock_double``).

Own checks
----------

On the routed top and the routed partitions::

    cells 35275, SLVT share 12.81% (limit 32.0%)                      PASS
    hold buffers 2981, 295.6 um2: 5.93% of cell area (limit 10.0%)    PASS
    FLOORPLAN CHECK PASS: 92 of 92 rules met (channels 1.056 to 11.736 um)
    reset four-state check                                            PASS
    scan flush: 24 chains of 1,252 to 4,086 flops, through the routed partitions  PASS

Flat timing (``make flat-timing``, the three levels' final netlists and extractions; 0 of
72,856 registers unclocked in every run):

====================  ==========  ==========  =================  ==========
mode, corner          setup ps    hold ps     insertion max ps   skew ps
====================  ==========  ==========  =================  ==========
func, slow            -338.6      -159.9      1,244.2            523.1
func, fast            +60.3       -156.1      783.8              348.2
shift, slow           +6,424.3    -164.2      1,244.2            523.1
shift, fast           +6,628.8    -160.7      783.8              348.2
====================  ==========  ==========  =================  ==========

top-r5e, on bank-r4e and release-r5: setup -485.6 ps, hold -173.1 ps slow and -160.6 ps
fast, insertion 1,288.6 ps, skew 524.1 ps.

Sign-off
--------

``signoff run signoff/reasm_top.toml --record -j 6`` on commit a23b696 (the top's pending
rows brought to this run's figures from a first run of its routing, timing, supply and
macro checks, not recorded) ended **SIGNOFF OPEN** after 83 minutes: 21 passed; open:
routing, ir, drc, lvs, slack, clocks, electrical, levels. Figures in ``runs/signoff.csv``.
LVS reported after 34 minutes and DRC after 81 (348 windows).

=============  ===========================================================================
check          result
=============  ===========================================================================
passed         lock, placement, size, grid, structure, design, crossings, parasitics,
               corners, bench, exceptions, equiv, constrained, sdc, macros, gatesim,
               power (255.3 mW, each partition at its own run's figure), coverage, rtl,
               mutants, goals
lvs            68 shorts, VDD to VSS among them, and no open (top-r5e: 51); the partitions
               traced to their pins
drc            12 rules, 553 markers in the deck's 348 sampled windows, all in the top's
               own wiring: M6 may not bend (409), M4 spacing (48), M7 spacing (32), M4
               bends (12), M7 bends (11), V4 spacing (11), then M5 and M6 spacing and V5
               spacing (top-r5e: 18 rules, 913)
routing        8,678 markers: 6,442 shorts on M6, 647 V6 cut spacing, 397 shorts on M7
slack          setup -338.6 ps at the slow corner (``reset_common`` into ``reset_top``, 425
               of 12,952 endpoints); hold -122.5 ps at the fast corner (``rst_n`` into
               ``reset_common``, 508 endpoints), -36.1 ps slow; output hold -19.2 ps slow
clocks         port-register skew 219.5 ps at the slow corner (224 of 331 over 50 ps);
               clock slew 62.5 ps at the typical corner on 9 pins
electrical     slew over 120 ps on 847 pins at the slow corner (``reset_top``'s D worst,
               1.01 ns), and 1,309 ports meet logic with no buffer
ir             VSS drop 1.69% against 1.5% in the west column's spine; VDD passes
levels         the partitions' own runs (bank-r5, release-r7) say OPEN, not PASS
=============  ===========================================================================
