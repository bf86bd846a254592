Bank full pass 3: detailed route to the end
===========================================

``reasm_bank`` from bank-r2's global route (``5_1_grt.odb``: RTL of commit c710dc7, same
placement and tree), routed again by the flow of commit 2e88bf6, which lets the detailed
router run until no violation is left or for at most 20 iterations
(``DETAILED_ROUTE_END_ITERATION = 19`` in ``flow/bank/config.mk``). Work tree ``pd-b3``,
12 threads: ``do-5_2_route do-5_3_fillcell do-5_route``, ``do-finish do-gds``,
``make -f flow/partitions.mk bank-supply-eco``, ``make -f flow/top.mk bank-abstract``. The
supply ECO was then run again with the strap-end trim of commit fe0ae8f (below).

Detailed route
--------------

The router took 83 minutes at 12 threads and 21.2 GB (bank-r2's two iterations: 68 minutes
at 8 threads). Its first two iterations gave the same counts as bank-r2's, and the rest
cleared all but 43::

    iteration   0      1     2    3   4   5   6   7   8   9  10  11  12  13  14  15  16  17  18  19
    violations  36286  6397  5181 265 67  60  59  59  43  42  42  36  36  36  36  33  50  44  43  43

Of the 43 left (``5_route_drc.rpt``), 21 lie on the south edge, where the pins' M5 wires
meet VSS straps (2 shorts, 10 spacing, 7 end-of-line), and 21 are non-rectangular shapes
on M5 of four clock nets (``clknet_0_clk``, ``clknet_3_7__leaf_clk`` and two more), whose
wires carry the double-width rule. One is a spacing marker on M3.

The five VSS straps at x = 5.64, 11.04, 16.44, 21.84 and 27.24 um run from y = 0.248 um,
below their lowest via at 0.639 um, so their stubs stand beside pins placed on the next M5
track (``ig_data[95]`` at 16.560 um touches the strap's edge at 16.560 um). The stubs carry
no current. ``flow/common/strap_ends.tcl`` cuts every supply strap on M5 back to its
outermost vias where the stub is at least 0.1 um long, as part of the partitions' supply
ECO, which then writes the DEF and streams the GDS again (commit fe0ae8f)::

    [INFO FLW-1041] strap ends: 5 M5 straps cut back to their outermost vias, 1.955 um in all

The router's own count was not run again after the trim; sign-off's routing check and LVS
(below) read the trimmed layout.

Finish
------

The flow's final report, before the trim: setup WNS -195.9 ps, TNS -115.3 ns (bank-r2:
-187.3 ps at sign-off). The LEF of the views is the same file as bank-r2's (compared byte
for byte), so the top's contract with the bank is unchanged.

Own checks
----------

On ``6_final.odb`` after the trim::

    cells 98391, SLVT share 8.18% (limit 32.0%)                                     PASS
    hold buffers 2925, 213.3 um2, 1.60% of cell area (limit below 10.0%)            PASS
    flops 310.8 to 437.6 ps, SRAMs 331.6 to 414.6 ps: insertion max 437.6 ps
      (limit 320), skew 126.8 ps (limit 100)                                        FAIL
    scan flush, chains 0 to 3, 3,216 flops each                                     PASS

The scan flush ran on the database before the trim, which changes no cell or signal wire.

Sign-off
--------

A whole ``signoff run signoff/reasm_bank.toml -j 5`` on the trimmed layout, in a work tree
at commit fe0ae8f, was cut off when its machine was shut down, and its output folder went
with the machine, as did every database of this run. It had reported these checks:

=================  ======================================================================
check              result
=================  ======================================================================
lvs                LVS clean; the check failed only on its pending row
                   ``reasm_bank:lvs`` (310 shorts in bank-r2), which no longer fails
electrical         slew over 120 ps on 585 pins at the slow corner; a new item,
                   ``port_buffers``: 7 scan ports meet their flops with no buffer between
slack              setup -195.9 ps at the slow corner (``u_writer.job[419]`` into
                   ``ob_data[245]``), output setup -131.6 ps, hold -84.9 ps slow and
                   -55.9 ps fast
size               76,322 cells, buffers and ties aside, against 66,000 (as bank-r2)
passed             grid, macros, equiv, coverage, bench, corners, parasitics, design,
                   structure, crossings, placement
not reported       drc, routing, clocks, rtl, gatesim, mutants, power
=================  ======================================================================

No ``--record`` run completed, so ``runs/signoff.csv`` keeps bank-r2's figures. The next
bank run is a clean build of main with the same router settings and strap trim.
