Release full pass 5: straps off the west edge, eight router iterations
======================================================================

``reasm_release`` from a clean checkout to GDS, on the RTL of commit c710dc7 and the flow
of commit 9263431, in ``build/release`` of the ``bank3`` work tree at 6 threads, beside
bank-r4: ``make -f flow/partitions.mk release-place``, ``release-cts``, ``make -f
flow/top.mk release-abstract ABSTRACT_SOURCE=4_cts`` (views for top-r3), then
``release-grt release-route release-final release-supply-eco``. The partition plan is
unchanged: release 64.368 x 305.100 um, core 64.37 x 304.56 um.

Two changes from release-r4
---------------------------

- The M5 straps start 1.65 um in from the partition's edge (``PDN_M5_OFFSET`` in
  ``flow/release/config.mk``), not 0.3 um. In release-r4 the west pins' M4 wires on the
  rail rows ran into the via stacks of the first strap, at x 0.24 to 0.55 um, and about a
  quarter of its router violations lay there.
- The detailed router runs eight iterations (``DETAILED_ROUTE_END_ITERATION = 7``) instead
  of two.

Placement, tree and global route
--------------------------------

From ``3_place_summary.txt``::

    slow  setup worst    -28.9 ps  total      -75.3 ps
    fast  hold  worst     -8.0 ps  total      -20.6 ps
    cells 53626 (scan flops 16337, clock gates 122), area 9981.2 um2, utilization 59.4%
    flavours: SLVT 21.8%, LVT 27.5%, RVT 50.7% of cells

The supply check after placement found every VDD and VSS shape connected with the moved
straps. The tree step's repair stopped at -125.4 ps setup (a punt buffer's select
register) and -96.8 ps hold, with 2,783 hold buffers. Global route took 22 minutes and
ended without overflow.

Detailed route
--------------

Eight iterations, about 21 to 24 minutes each at 6 threads and up to 12.8 GB::

    iteration   0      1      2      3      4      5      6      7
    violations  60312  31625  30431  19417  17065  16173  15210  14693

The first two iterations gave about what release-r4's did (58,504 and 30,346). The router's
report after the fifth iteration (``5_route_drc.rpt-5.rpt``, 16,173 markers) places them:

=====================================  =======
place                                  markers
=====================================  =======
x under 2 um (the west edge)           469
x 0 to 16 um                           2,989
x 32 to 64 um                          13,129
y 100 to 200 um                        15,806
=====================================  =======

The west edge, where release-r4 had about 7,600, now holds 469. The rest lie in one band
across the middle of the release, y 100 to 200 um, mostly east of x 32 um beside the RAM
column: end-of-line keep-out (5,893), shorts (5,349) and spacing (2,020), 8,765 of them on
M3. Among the nets named first are the punt buffers' split clock nets
(``gen_input[1].u_input/u_punt_buffer/entry_clock[1]_split3``). Global route saw no
overflow there, so the shortage is likely at the pins and vias, which global route does
not model, rather than in the tracks between cells; not yet traced further.

The final report (``5_route_drc.rpt``, 14,693 markers) has the same shape: 449 at x under
2 um, 12,155 east of x 32 um, 14,587 between y 100 and 200 um; 5,226 end-of-line
keep-out, 5,077 shorts and 1,777 spacing, 8,093 on M3. The router took 175 minutes.

``runs/pictures/release-final.png``, drawn from ``6_final.odb`` by
``flow/common/layout_image.py``, shows the cells (orange), clock cells (red) and the four
RAMs in one column west of the middle; the band lies east of that column, where every
north-south net of the release's east half must pass beside the RAMs.

.. image:: pictures/release-final.png

Finish
------

The flow's final report gives setup WNS -375.1 ps and TNS -77.1 ns, against -126.1 ps at
release-r4's sign-off. The supply ECO::

    [INFO FLW-1041] strap ends: 7 M5 straps cut back to their outermost vias, 3.773 um in all
    [INFO FLW-1022] supply pins: every cell's supply pins are on a net (277 do-not-touch cells connected)

Own checks
----------

On ``6_final.odb`` after the supply ECO::

    cells 58426, SLVT share 20.42% (limit 32.0%)                                    PASS
    hold buffers 2783, 203.0 um2 (standard cells 10758.0 um2), 1.89%                PASS
    flops 286.3 to 417.9 ps, SRAMs 305.0 to 394.0 ps: insertion max 417.9 ps
      (limit 320), skew 131.6 ps (limit 100)                                        FAIL
    scan flush: chains 0 to 3, 4,081 to 4,086 flops, 256 bits each                 PASS

Sign-off
--------

``signoff run signoff/reasm_release.toml -j 8 --record`` in the ``bank3`` work tree at
commit c469f5e ended **SIGNOFF OPEN** after 29 minutes: 21 checks passed and every miss is
on the pending list (whose release rows still gave release-r4's figures; they were brought
to these afterwards). Its figures are in ``runs/signoff.csv``::

    SIGNOFF OPEN reasm_release (not signed off): 21 passed; open: routing, drc, lvs, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============  ===========================================================================
check          result
=============  ===========================================================================
passed         lock, placement, grid, size, structure, design, crossings, macros,
               parasitics, corners, equiv, bench, rtl, coverage, power, gatesim (24 of
               24), ir, mutants, exceptions, constrained, sdc
lvs            304 shorts (release-r4: 955)
routing        29 of 33 rule items fail, cut shorts on V2 (158), V3 and V4 among them
drc            10 of 13 rule groups fail in 44 sampled windows, most between x 40 and
               51 um and y 101 and 188 um
slack          setup -375.1 ps at the slow corner (the reset register into
               ``gen_input[3].u_input/u_punt_buffer/select[0]``, 997 of 34,341 endpoints);
               output setup -83.1 ps (893 of 1,205 outputs); hold -123.7 ps slow
               (``scan_in[0]`` into a punt buffer entry's scan input) and -90.1 ps fast
               (``rc_target[0]`` into ``u_config/request_target[0]``)
clocks         port-register skew 57.3 ps at the slow corner (12 of 2,769 over 50 ps),
               clock slew 100.0 ps at the typical corner (143 pins over 60 ps)
electrical     slew over 120 ps on 1,224 pins at the slow corner, worst 770 ps, and the
               eight scan ports meet their flops with no buffer between
=============  ===========================================================================

Against release-r4: LVS shorts fell from 955 to 304, hold from -153.3 to -123.7 ps, output
setup from -114.1 to -83.1 ps and port-register skew from 85.8 to 57.3 ps, but setup fell
from -126.1 to -375.1 ps and 1,224 pins miss slew against 923. The band across the middle
is what the next release pass has to open up: the router cannot finish there. Whether the
new setup and slew misses run through it is not yet traced.

