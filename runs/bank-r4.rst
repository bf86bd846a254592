Bank full pass 4: a clean build of main
=======================================

``reasm_bank`` from a clean checkout to GDS, on the RTL of commit c710dc7 and the flow of
commit 9263431, in ``build/bank`` of the ``bank3`` work tree at 8 threads:
``make -f flow/partitions.mk bank-synth release-synth partition-plan``, ``bank-place``,
``bank-cts``, ``make -f flow/top.mk bank-abstract ABSTRACT_SOURCE=4_cts`` (views for the
top, into ``build/bank/abstract_cts``), then ``bank-grt bank-route bank-final
bank-supply-eco``. It is the first bank built in one go with the router running to the end
(``DETAILED_ROUTE_END_ITERATION = 19``) and the strap-end trim in the supply ECO. The
partition plan came out as before: bank 230.256 x 136.080 um, core 230.26 x 135.54 um.

Same result as bank-r2 and bank-r3
----------------------------------

Every step repeated the earlier runs: placement gave bank-r2's figures (setup -36.1 ps,
93,787 cells, 12,653.4 um2, utilization 57.3%), the tree step's repair again stopped at
-123.6 ps setup and -98.6 ps hold with 2,925 hold buffers, global route ended without
overflow, and the detailed router, at 8 threads here against 12 in bank-r3, gave bank-r3's
counts iteration by iteration, ending at 43::

    iteration   0      1     2    3   4   5   6   7   8   9  10  11  12  13  14  15  16  17  18  19
    violations  36286  6397  5181 265 67  60  59  59  43  42  42  36  36  36  36  33  50  44  43  43

Times and peak memory from the flow's log:

==============  =========  =========
step            seconds    peak MB
==============  =========  =========
detailed place  172        1,598
clock tree      1,085      2,457
global route    753        3,702
detailed route  4,259      20,615
final report    433        3,800
==============  =========  =========

The final report gives setup WNS -195.9 ps and TNS -115.3 ns, as bank-r3. The supply
ECO::

    [INFO FLW-1041] strap ends: 5 M5 straps cut back to their outermost vias, 1.955 um in all
    [INFO FLW-1022] supply pins: every cell's supply pins are on a net (244 do-not-touch cells connected)

Own checks
----------

On ``6_final.odb`` after the supply ECO::

    cells 98391, SLVT share 8.18% (limit 32.0%)                                     PASS
    hold buffers 2925, 213.3 um2 (standard cells 13347.3 um2)                       PASS
    flops and SRAMs: insertion max 437.6 ps (limit 320), skew 126.8 ps (limit 100)  FAIL
    scan flush: chain 0 3,211 flops (inverting), chains 1 to 3 3,216 flops, 256 bits  PASS

Sign-off, the layout checks first
---------------------------------

``signoff run signoff/reasm_bank.toml --only lvs,drc,routing,clocks,electrical -j 4``
(commit 9263431, its own output folder) ended SIGNOFF FAIL only because LVS passed under a
pending row that said it would not:

=============  ===========================================================================
check          result
=============  ===========================================================================
lvs            clean; ``nothing fails under the pending row reasm_bank:lvs: remove the row``
routing        25 markers, all on M5 of double-width clock wires: 24 non-rectangular
               shapes where the ``clk`` port's wire leaves the south edge (x 115.1 um), one
               spacing on ``clknet_2_2_0_clk``
drc            2 of 5 rule groups fail: M5 may not bend (6) and M5 horizontal width an even
               multiple of its minimum (3), at the same clock wires
clocks         port-register skew 62.7 ps at the slow corner (31 of 671 port registers
               over 50 ps), clock slew 103.8 ps at the typical corner (49 pins over 60 ps)
electrical     slew over 120 ps on 585 pins at the slow corner, and 7 scan ports meet
               their flops with no buffer between (``port_buffers``)
=============  ===========================================================================

None of the router's 21 markers at the south-edge straps appears in sign-off's checks of
the trimmed layout. The pending rows were brought to these figures (commit e086beb), and
the whole run followed.

Whole sign-off run
------------------

``signoff run signoff/reasm_bank.toml -j 5 --record`` in the ``bank3`` work tree at
commit e086beb ended **SIGNOFF OPEN** after 51 minutes: 21 checks passed and every miss is
on the pending list. Its figures are in ``runs/signoff.csv``::

    SIGNOFF OPEN reasm_bank (not signed off): 21 passed; open: size, routing, drc, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============  ===========================================================================
check          result
=============  ===========================================================================
passed         lock, placement, structure, design, grid, crossings, equiv, coverage, lvs
               (7 of 7), macros, parasitics, corners, bench, power, exceptions,
               constrained, sdc, ir, gatesim (24 of 24), mutants, rtl (50 minutes)
slack          setup -195.9 ps at the slow corner (``u_writer.job[419]`` into
               ``u_outbound.ob_data[245]``, 2,200 of 27,591 endpoints); output setup
               -131.6 ps (``ob_keep[17]``, 337 of 343 outputs); hold -84.9 ps slow and
               -55.9 ps fast, ``scan_in[1]`` into the reset register's scan input first;
               the typical and fast corners miss setup by 29.4 and 6.2 ps
size           76,322 cells, buffers and ties aside, against 66,000
routing, drc   as in the layout checks above
clocks         as above
electrical     as above
=============  ===========================================================================

Against bank-r2's recorded run, LVS and the router's shorts are gone; setup is 8.6 ps
worse and hold 0.7 ps worse, from the wires that the later router iterations moved.
