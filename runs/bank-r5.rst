Bank full pass 5: a clean build with the minimum-width trunk rule
=================================================================

``reasm_bank`` from a clean checkout to GDS, on the RTL of commit c710dc7 and the flow of
commit e6e8780, on a new machine whose build folder started empty, at 7 threads:
``make -j2 -f flow/partitions.mk partition-plan THREADS=7``, then ``make -f
flow/partitions.mk bank-place bank-cts bank-grt bank-route bank-final bank-supply-eco
THREADS=7``. The release (release-r7) and, later, the top were built beside it. The flow
differs from bank-r4's in one point: the clock trunk rule keeps the minimum width on M6 as
well as on M5, with double spacing on both (``flow/common/post_cts.tcl``), so no clock-wire
ECO follows. The partition plan came out as before: bank 230.256 x 136.080 um, core
230.256 x 135.540 um (y 0.270 to 135.810 um).

Same placement and tree as bank-r4
----------------------------------

Placement gave bank-r4's figures (setup -36.1 ps at the slow corner, 93,787 cells,
12,653.4 um2, utilization 57.3%) and the tree step again inserted 2,925 hold buffers.
Global route ended without overflow: 955,074 um, M3 53.1%, M5 19.9% and M6 31.7% of
their resources.

Times and peak memory from the flow's logs:

==============  =========  =========
step            seconds    peak MB
==============  =========  =========
global place    481        1,966
clock tree      908        2,462
global route    584        3,748
detailed route  2,648      15,435
final report    407        3,860
==============  =========  =========

The detailed router's counts, iteration by iteration::

    36661  6169  4855  181  28  23  23  10  10  8  7  7  7  7  7  17  16  16

All 16 that it left lie on M5 at y 0.23 to 0.32 um, beside the south edge: ingress
wires (``ig_data[93]``, ``ig_data[95]``, ``ig_data[150]`` and others, ``ig_desc[46]`` and
``ig_desc[47]``) against VSS, shorts, spacing and end-of-line (``5_route_drc.rpt``). The
supply ECO then cut 5 M5 straps back to their outermost vias (1.955 um in all) and
connected 244 do-not-touch cells, and sign-off's routing check passes on the result. The
finish report gives setup WNS -208.5 ps and TNS -112.4 ns at the slow corner (bank-r4:
-195.9 ps, -115.3 ns).

Own checks
----------

On ``6_final.odb`` and ``6_final.spef`` (``make vt-mix``, ``hold-buffers``, ``clock-tree``
and ``scan-flush``)::

    cells 98391, SLVT share 8.18% (limit 32.0%)                       PASS
    hold buffers 2925, 213.3 um2: 1.60% of cell area (limit 10.0%)    PASS
    flop  sinks 12867, insertion max 443.3 min 306.7 mean 357.5 ps
    sram  sinks 8, insertion max 414.6 min 326.9 mean 379.1 ps
    flops and SRAMs: insertion max 443.3 ps (limit 320), skew 136.6 ps (limit 100)  FAIL
    chain 0: length 3211, inverting, 256 bits, pass
    chain 1 to 3: length 3216, non-inverting, 256 bits, pass               PASS

Sign-off
--------

``signoff run signoff/reasm_bank.toml --record -j 6`` on commit 34db846 (the bank's pending
rows brought to this run's figures from a first run of the layout, timing and size checks,
not recorded) ended **SIGNOFF OPEN** after 32 minutes: 23 passed; open: size, slack,
clocks, electrical. Figures in ``runs/signoff.csv``.

=============  ===========================================================================
check          result
=============  ===========================================================================
passed         lock, placement, grid, structure, design, crossings, lvs (7 of 7),
               coverage, parasitics, corners, bench, equiv, macros, routing (6 of 6),
               power (51.33 mW), exceptions, constrained, sdc, gatesim (24 of 24), drc (3
               of 3), ir, mutants, rtl (7 of 7)
slack          setup -208.5 ps at the slow corner (``u_writer.job[419]`` into
               ``u_outbound.ob_data[245]``, 2,171 of 27,591 endpoints; bank-r4e -197.3);
               output setup -111.5 ps (``ob_seq[12]``, 337 of 343); hold -82.1 ps slow and
               -52.7 ps fast, ``scan_in[1]`` into the reset register's scan input first
clocks         port-register skew 60.3 ps at the slow corner (31 of 671 port registers over
               50 ps), clock slew 105.2 ps at the typical corner (54 pins over 60 ps)
electrical     slew over 120 ps on 522 pins at the slow corner (worst ``place42443/A``,
               369 ps), and 7 scan ports meet their flops with no buffer between
size           76,322 cells, buffers and ties aside, against 66,000
=============  ===========================================================================

The bank's layout passes routing, DRC and LVS straight from the flow, with no ECO stage:
bank-r4 needed the clock-wire ECO for its M5 trunk wires, and its sampled DRC windows had
missed the double-width M6 wires that the deck also forbids.
