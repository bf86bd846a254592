Release pass 7: release-r6 from a clean checkout, with the minimum-width M6 trunk rule
======================================================================================

``reasm_release`` from a clean checkout to GDS, on the RTL of commit c710dc7 and the flow
of commit e6e8780, on a new machine whose build folder started empty, at 5 threads:
``make -o partition-plan -f flow/partitions.mk release-place release-cts release-grt
release-route release-final release-supply-eco THREADS=5``, after the partition plan that
the bank's run (bank-r5) made. The flow is release-r6's (state RAMs in the east corners,
global route with the bank's reserves, up to 19 router iterations) with one change: the
clock trunk rule keeps the minimum width on M6 too (``flow/common/post_cts.tcl``), since
release-r6's double-width M6 trunk wire broke the deck's M6.W.3. Its database was lost with
its machine before it was signed off (see release-r6). Release 64.368 x 305.100 um, core
64.368 x 304.560 um (y 0.270 to 304.830 um).

Same run as release-r6
----------------------

Every step repeated release-r6's figures, at 5 threads here against 4 (to global route) and
6 (router) there:

======================================  ===========================
figure                                  release-r7
======================================  ===========================
placement: setup, slow corner           +1.4 ps
placement: cells, area, utilization     53,436, 9,978.3 um2, 59.4%
tree step: setup after repair           -113.8 ps
tree step: hold after repair            -85.7 ps, 2,380 buffers
global route, the bank's reserves       0 overflow, 859,574 um
global route usage                      M3 80.3%, M5 66.6%, M6 9.8%
finish report, slow corner              setup WNS -135.9 ps, TNS -38.9 ns
======================================  ===========================

The router's counts matched release-r6's iteration by iteration, ending at none::

    44698  12320  11694  1518  389  190  108  91  38  31  25  24  24  0

Times and peak memory from the flow's logs:

==============  =========  =========
step            seconds    peak MB
==============  =========  =========
global place    340        1,471
clock tree      250        1,801
global route    1,125      2,978
detailed route  4,166      12,191
final report    279        2,874
==============  =========  =========

The supply ECO cut 10 M5 straps back to their outermost vias (4.082 um in all) and
connected 268 do-not-touch cells.

The layout is clean
-------------------

A first sign-off run on the layout checks, size and timing (``--only
lvs,drc,routing,slack,clocks,electrical,size``, not recorded) passed routing, DRC (M6.W.3
no longer fails) and LVS, and failed only on the pending rows for those three, which came
from release-r5 and were then removed. Its slack, clock and electrical figures are the
recorded run's below.

Own checks
----------

On ``6_final.odb`` and ``6_final.spef``::

    cells 57769, SLVT share 20.24% (limit 32.0%)                      PASS
    hold buffers 2380, 173.5 um2: 1.62% of cell area (limit 10.0%)    PASS
    flop  sinks 16341, insertion max 401.0 min 302.9 mean 355.3 ps
    sram  sinks 4, insertion max 386.1 min 324.1 mean 362.1 ps
    flops and SRAMs: insertion max 401.0 ps (limit 320), skew 98.1 ps (limit 100)   FAIL
    chain 0: length 4085, inverting, 256 bits, pass
    chain 1: length 4081, inverting, 256 bits, pass
    chain 2: length 4085, inverting, 256 bits, pass
    chain 3: length 4086, non-inverting, 256 bits, pass                PASS

The floorplan check's release rule (``scripts/check_floorplan.py``) still asked for
release-r5's column with its pins east, and failed on this placement; the rule now follows
the plan as release-r6 changed it (one column against the east edge, in two abutting
pairs, one at each end, pins west). On this run's ``6_final.odb`` it passes, 13 of 13
rules; on the bad input that ``tests/cases/floorplan_bad_release.py`` makes from this
run's ``3_place.odb`` (bank 3's RAM flipped to MY and moved 10 um west) it fails::

    FAIL  release state RAMs: 4 256x64 macros, ['R0', 'MY', 'R0', 'R0'], one column against the east edge: False, a pair at each end: True
    FLOORPLAN CHECK FAIL: 9 of 13 rules met

Sign-off
--------

``signoff run signoff/reasm_release.toml --record -j 6`` on commit 6a420d4 (the release's
pending rows brought to this run's figures) ended **SIGNOFF OPEN**: 24 passed; open: slack,
clocks, electrical. Figures in ``runs/signoff.csv``. A first start of the same run ended
FAIL on gatesim, power and ir, whose simulator builds were stopped from outside the run by
a mistaken ``kill`` aimed at another job's compiler processes; the run was repeated whole.

=============  ===========================================================================
check          result
=============  ===========================================================================
passed         lock, placement, size, grid, structure, design, macros, crossings,
               coverage, equiv, lvs (7 of 7), rtl (6 of 6), bench, parasitics, corners,
               power (31.41 mW), routing (6 of 6), gatesim (24 of 24), drc (3 of 3, 44 of
               217 windows), ir, mutants, exceptions, constrained, sdc
slack          setup -135.9 ps at the slow corner (input 3's punt buffer select register
               into ``u_punt/u_output/punt_beat[275]``, 894 of 34,341 endpoints;
               release-r5 -375.1); -38.3 ps typical (``punt_tready`` into the punt output's
               clock gate enable), -5.5 ps fast (``sr1_flow[3]``); output setup -22.9 ps
               (``ps0_data[65]``, 666 of 1,205); hold -89.3 ps slow (``sr0_state[37]`` into
               ``u_return``), -70.6 typical and -65.7 fast (``ob1_seq[8]`` into input 1's
               edge register)
clocks         clock slew 80.7 ps at the typical corner (61 pins over 60 ps); port-register
               skew passes (release-r5: 57.3 ps)
electrical     slew over 120 ps on 1,194 pins at the slow corner (worst a punt buffer's
               ``place34219/A``, 296 ps), and the eight scan ports meet their flops with no
               buffer between
=============  ===========================================================================

The release now passes routing, DRC and LVS, which release-r5 failed on 14,693 router
violations and 304 shorts.
