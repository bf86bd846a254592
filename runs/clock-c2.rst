Clock pass 2: LVT trees, and the release planned for them
=========================================================

The tree step of both partitions again, on clock-c1's placements, with the flow of commit
1c95b52: ``make -o partition-plan -f flow/partitions.mk bank-cts THREADS=4`` beside the
release's equivalent. The release was then planned again for the cells that its new tree
adds (commit 4982ffc) and placed and built through the tree once more.

Changes
-------

* The tree, the gate clones and the free-register buffers are LVT (``CTS_ARGS`` in
  ``flow/common/settings.mk``, ``pre_cts.tcl``), and so are the SRAMs' own buffers.
* Register clusters are cut by half perimeter as well as by count, at 30 um, and the tree
  builder's leaf buffers take up to 16 drivers within 25 um (40 um before).
* Every tree buffer below the first level whose loads' centre lies more than 30 um away
  moves to that centre before the SRAMs are hung on the tree (``post_cts.tcl``)::

      [INFO FLW-1005] clock gates: 122 split into 1645, free registers under 166 buffers
      [INFO FLW-1008] tree buffers: 3 moved to their loads' centre
      [INFO FLW-1006] clock nets: 29 trunk nets at double spacing

Release
-------

Figures on ``4_cts.odb`` at the slow corner and, for the slew, the typical corner
(placement parasitics, clock wire on M5, no derates), from the same scratch script as
clock-c1::

    latency flop     n  16337 min  265.9 p1  276.4 mean  289.6 p99  302.8 max  306.3
    latency sram     n      4 min  296.7 p1  296.7 mean  300.2 p99  305.8 max  305.8
    slew at sinks (typical)  max 26.6
    PORTSKEW SS mean 289.6 ps over 16341 registers; 2801 port registers, worst 36.9 ps from the mean

The registers now hang seven cells below the pin, since the 1,811 drivers gave the H-tree a
fourth level, but each stage is 22 to 55 ps. The project's check (``make clock-tree``),
which without a SPEF estimates every clock wire at the platform's 51 ohm/um, reads 281.7 to
355.2 ps on the same database::

    flop      sinks  16341, unclocked 0, insertion max 355.2 min 281.7 mean 329.6 ps
    flops and SRAMs: insertion max 355.2 ps (limit 320), skew 73.6 ps (limit 100)
    FAIL

The new tree costs area. After the tree step the release held 10,882.4 um2 of standard
cells, 53.6% of its free core (clock-c1: 10,747.8 um2, 52.9%), with 2,703 hold buffers
(2,485) and 273 more gate clones. The plan now takes the release's growth from this run
(1.207 from synthesis), which sizes it at 0.439 of its synthesized cells: 71.712 x 326.70
um, 23,428 um2 of die. The bank's height stays 146.88 um.

==============================  ===================  ===================
release, slow corner            clock-c1             clock-c2
==============================  ===================  ===================
insertion, flop and SRAM        307.6 to 380.0 ps    265.9 to 306.3 ps
mean                            331.9 ps             289.6 ps
clock-pin slew, typical         66.0 ps              26.6 ps
port registers from the mean    not measured         36.9 ps
project check (51 ohm/um)       not run              281.7 to 355.2 ps
cells after the tree step       10,747.8 um2, 52.9%  10,882.4 um2, 53.6%
hold buffers                    2,485                2,703
==============================  ===================  ===================

Bank
----

The bank's tree step took 22 minutes (clock-c1: 26). The same figures::

    [INFO FLW-1005] clock gates: 36 split into 1236, free registers under 156 buffers
    [INFO FLW-1008] tree buffers: 4 moved to their loads' centre
    [INFO RSZ-0032] Inserted 1039 hold buffers.
    latency flop     n  12859 min  244.5 p1  271.1 mean  288.4 p99  328.7 max  336.4
    latency sram     n      8 min  291.1 p1  291.1 mean  309.3 p99  341.6 max  341.6
    slew at sinks (typical)  max 26.8
    PORTSKEW SS mean 288.4 ps over 12867 registers; 703 port registers, worst 42.2 ps from the mean

Ninety-eight in a hundred registers now lie within 271 to 329 ps, but both ends still miss
the window. The late end is one level-3 branch: ``clkbuf_3_6_0_clk`` drives 13 leaf
buffers over most of the bank's north-east quarter with a 55 ps edge, its loads' centre
lies within 30 um of it, so it stays, and its wire takes another 50 ps to the farthest
leaves (``u_writer`` entry 3 at 336.4 ps, and ``u_data_odd_high`` at 341.6 ps on its own
buffer). The early end is 10 registers of one gate clone (``u_reader`` queue 1) that the
builder hung straight on a level-3 net as a cluster of its own, one stage short (244.5 ps).
The project's check reads 282.7 to 452.1 ps here with its 51 ohm/um clock wires.

==============================  ===================  ===================
bank, slow corner               clock-c1             clock-c2
==============================  ===================  ===================
insertion, flop and SRAM        315.3 to 440.4 ps    244.5 to 341.6 ps
mean                            356.8 ps             288.4 ps
clock-pin slew, typical         121.8 ps             26.8 ps
port registers from the mean    not measured         42.2 ps
project check (51 ohm/um)       not run              282.7 to 452.1 ps
cells after the tree step       13,325.5 um2, 50.8%  13,311.2 um2, 50.8%
hold buffers                    2,721                1,039
==============================  ===================  ===================

The tighter tree took 1,682 hold buffers out of the bank (123.1 um2), which paid for its
218 extra gate clones and 28 free buffers, so the bank stays at 50.8%.

Release at its new outline
--------------------------

Floorplan, placement and tree step again at 0.439, ``make -o partition-plan -f
flow/partitions.mk release-place release-cts THREADS=4``::

    [INFO FLW-0902] release: cells 9018.7 um2, macros 2809.0 um2, die 71.71 x 326.70 um, utilization 43.8%
    cells 53791 (scan flops 16337, clock gates 122), area 10004.1 um2, utilization 48.6%
    [INFO FLW-1005] clock gates: 122 split into 1631, free registers under 172 buffers
    [INFO RSZ-0032] Inserted 2869 hold buffers.
    latency flop     n  16337 min  262.6 p1  271.4 mean  286.9 p99  303.0 max  311.4
    latency sram     n      4 min  282.1 p1  282.1 mean  294.6 p99  307.2 max  307.2
    slew at sinks (typical)  max 26.9
    PORTSKEW SS mean 286.9 ps over 16341 registers; 2801 port registers, worst 31.2 ps from the mean

After the tree step the release holds 10,888.5 um2 of standard cells, 52.9% of its free
core of 20,580.6 um2. Placement's worst setup slack at the slow corner is +0.5 ps. The
project's check reads 272.7 to 368.5 ps with its 51 ohm/um clock wires.

Outlines for the next RTL
-------------------------

The plan sizes each outline from the synthesized cells, so cells that the next RTL adds
get their room at the same factor. With about 1,200 um2 more routed cells in the bank and
300 um2 in the release (1,030 and 249 um2 synthesized, at the growth above), the plan
gives a bank of 250.128 x 151.20 um (37,819 um2) and a release of 71.712 x 335.34 um
(24,048 um2), computed with the plan's own formulas, not run. Both exceed the limits'
die-area goals of 37,000 and 24,000 um2. The release only follows the bank, whose height
grows with the top's 1.8 : 1 rule. At 37,000 um2 the bank can hold about 14,150 um2 of
routed cells at 51%, about 840 um2 more than now.

Not checked
-----------

* Every insertion figure is an estimate from placement parasitics with the clock wire on
  M5, the flow's own setting. On clock-c1's trees it came within 9 ps of the extracted
  figures of bank-r5 (306.7 to 443.3 ps) and within 5 to 21 ps of release-r7's (302.9 to
  401.0 ps), at their own outlines, while the project's check without a SPEF, at 51 ohm/um, reads up to 110 ps
  more here. No tree has been routed or extracted.
* Slack after the tree, the fast corner and the shift mode were not reported.
* ``scripts/check_floorplan.py`` now expects 0.438 and 0.439; its utilization rule was
  not run on these placements.
