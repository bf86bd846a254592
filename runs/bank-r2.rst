Bank full pass 2
================

``reasm_bank`` from a clean build to GDS, on the RTL of commit c710dc7 (the bank RTL of
bank-p12) and the flow of main, in ``build/bank`` of the ``pd-bank`` work tree at 8
threads: ``make -f flow/partitions.mk bank-place bank-cts bank-grt bank-route bank-final``,
then ``make -f flow/top.mk bank-abstract``. The plan's bank height is 136.08 um, so the
core is 230.26 x 135.54 um.

Placement
---------

From ``3_place_summary.txt``::

    slow  setup worst    -36.1 ps  total    -5677.3 ps
    fast  hold  worst     -7.6 ps  total      -14.9 ps
    cells 93787 (scan flops 12859, clock gates 36), area 12653.4 um2, utilization 57.3%
    flavours: SLVT 7.6%, LVT 19.0%, RVT 73.4% of cells
       -36.1   4  u_outbound.ob_slot[6]$_DFF_P_/QN -> ob_slot[6]
       -34.5  24  u_classify.stage2_recent$_DFF_P_/QN -> u_classify.r_walk$_DFF_P_/D

Clock tree and global route
---------------------------

This is the first bank tree built the release's way: the 36 clock gates split into 1,018
clones that drive their registers directly, and each SRAM on a ``BUFx12`` of its own fed
from the nearest register-tree net. Repair after the tree stopped at -123.6 ps setup on the
``ob_keep[17]`` output and -98.6 ps hold, with 2,925 hold buffers. Global route ended
without overflow (M2 59.6%, M3 53.2%, M4 40.4%, M5 19.9%, M6 31.7%), without repair
(``SKIP_INCREMENTAL_REPAIR``). From ``make -f flow/partitions.mk bank-report-tree
REPORT_STAGE=5_1_grt`` (global-route parasitics)::

    slow  setup worst   -121.2 ps  total    -104329.8 ps  endpoints   2599
    slow  hold  worst    -71.7 ps  total     -13821.2 ps  endpoints    321
    fast  hold  worst    -40.4 ps  total      -8524.0 ps  endpoints    359
    slow  registers  12859 pins  latency   346.1 to   451.9 ps, mean   381.4, spread  105.8
    slow  srams          8 pins  latency   370.9 to   435.6 ps, mean   400.5, spread   64.6
    fast  registers  12859 pins  latency   163.8 to   231.9 ps, mean   184.7, spread   68.1

=====================================  ==================  ==================  ==========
item                                   bank-r1             bank-r2             plan
=====================================  ==================  ==================  ==========
registers, slow                        449 to 553 ps       346 to 452 ps       320 ps
SRAM clock pins, slow                  up to 682 ps        371 to 436 ps       320 ps
setup at global route                  -726.9 ps           -121.2 ps           0
hold at global route (fast)            -204.3 ps           -40.4 ps            0
=====================================  ==================  ==================  ==========

Detailed route and finish
-------------------------

The first full pass stops the detailed router after two iterations
(``DETAILED_ROUTE_END_ITERATION = 1``). It took 68 minutes at 8 threads and 15.8 GB::

    [INFO DRT-0199]   Number of violations = 36286.
    [INFO DRT-0199]   Number of violations = 6397.

The 6,397 left are 3,059 end-of-line keep-out, 1,217 spacing, 707 end-of-line spacing, 626
shorts, 558 to be checked again, 148 cut spacing, 71 off-grid and 10 cut shorts
(``5_route_drc.rpt``). The antenna check found none. Finish took 16 minutes, 14 of them in
the final report, which reads the extraction: setup -187.3 ps and -110.0 ns total, hold
-75.2 ps, both at the slow corner, and 217.8 ps of setup skew. The three views were then
written from ``6_final.odb``, one openroad session each.

Own checks and sign-off
-----------------------

``make bank-supply-eco`` connected the supply pins of 244 tree cells first. The tree step
had marked its buffers do-not-touch before it connected their supplies, and
``global_connect`` skips such cells, so the grid check found 488 pins on no net. The flow
now connects before it marks (``flow/common/post_cts.tcl``).

The project's own checks on ``6_final.odb``::

    cells 98391, SLVT share 8.18% (limit 32.0%)                                   PASS
    hold buffer area 1.60% of cell area (limit below 10.0%)                       PASS
    flops and SRAMs: insertion max 430.8 ps (limit 320), skew 124.3 ps (limit 100)  FAIL
    chains 0 to 3: 3,211 to 3,216 flops, 256 bits each, pass                      PASS

``signoff run signoff/reasm_bank.toml --record`` ran twice. The first run (commit d002bee)
had reported every check but ``rtl`` after 90 minutes when the session ended. The second
ran on commit da0331e, whose partition benches run all twelve tests and whose bench no
longer judges outputs in the cycles right after ``scan_en`` falls. It ended **SIGNOFF
OPEN** after 61 minutes: 19 checks passed, and every miss is on the pending list. The
record is in ``runs/signoff.csv``. The checks that did not pass::

    OPEN  size         cells: 76322 cells (at most 66000), buffers and ties aside
    OPEN  lvs          shorts: 310 shorts
    OPEN  electrical   slew/func/SS: 544 pins over; worst place42443/A 0.3343 ns (at most 0.12)
    OPEN  slack        setup/func/SS: -0.1873 ns, u_writer.job[419] to u_outbound.ob_data[245]
                       output_setup/func/SS: -0.12959 ns, ob_keep[17]
                       hold/func/SS: -0.084225 ns, scan_in[1] to reset_n's SI
    OPEN  clocks       slew/func/TT: 105.98 ps (at most 60); port_skew/func/SS/clk: 60.6 ps (at most 50)
    OPEN  routing      the router's violations (2,352 end-of-line keep-out on M2 first)
    OPEN  drc          8 of 11 rule groups in 68 sampled windows (M4 and M5 bends and spacing)
    OPEN  mutants      all: 83.3 % (at least 85), 25 of 30 caught

RTL comparison (``rtl``, 61 minutes, 11 of 40,380 points on random cycles), equivalence,
gate-level simulation, the bench through the top, coverage, structure, grid, crossings,
SDC, parasitics, corners, macros, power (51.3 mW) and IR drop passed.

Coverage and mutants depend on the bench's runs. With only the workload and latency runs,
the first run measured 87.4% of lines and 84.9% of branches and caught 18 of 30 mutants.
With all twelve runs the bank's level covers 99.6% of lines and 98.5% of branches and
catches 25 of 30, one short of the bar. The survivors are in the classifier (overlap
halves, region end, the reset of ``retry_valid``).
