Clock pass 1: both trees at the new outlines, and what they spend
=================================================================

Both partitions from the RTL of commit c710dc7 (unchanged at 0803118) through the clock
tree, side by side at 4 threads each: ``make -f flow/partitions.mk partition-plan``, then
``make -o partition-plan -f flow/partitions.mk bank-place bank-cts THREADS=4`` beside the
release's equivalent. The flow is 0803118's with one change, the outline planning of
``flow/common/partition_plan.py`` (commit fa8393b). The tree is the one that bank-r5 and
release-r7 were built with.

Outlines
--------

The plan now sizes each floorplan so that the routed cells land at 51% (bank) and 53%
(release) of the core less the macros. Placement repair, the tree and hold repair grew the
cells of bank-r5 from 11,459.9 um2 synthesized to 13,347.3 um2 routed (1.165), and those of
release-r7 from 9,018.7 to 10,716.0 um2 (1.188), so the floorplans were sized at 0.438 and
0.446 of the synthesized cells::

    # bank 241.488 x 146.88 um, release 70.848 um wide, die 592.272 x 328.86 um, gaps 38.45 um together
    [INFO FLW-0902] bank: cells 11459.9 um2, macros 9129.1 um2, die 241.49 x 146.88 um, utilization 43.7%
    [INFO FLW-0902] release: cells 9018.7 um2, macros 2809.0 um2, die 70.85 x 326.70 um, utilization 44.4%

=====================================  ==================  ==================
figure                                 bank                release
=====================================  ==================  ==================
die                                    35,470 um2          23,146 um2
placement: cells, area, utilization    93,715, 12,655.8    53,830, 10,002.0
                                       um2, 48.3%          um2, 49.3%
after the tree step: cells, area       98,050, 13,325.5    58,273, 10,747.8
                                       um2                 um2
after the tree step: utilization       50.8%               52.9%
hold buffers                           2,721               2,485
=====================================  ==================  ==================

Areas are standard cells without taps and fill (``make hold-buffers``), over the core less
the macros (26,210.3 and 20,298.8 um2). The placement figures match bank-r5 and release-r7
(12,653.4 and 9,978.3 um2), so the outline changed nothing but the room.

Where the latency goes
----------------------

Every clock pin's latest rising arrival was read on ``4_cts.odb`` at the slow corner and,
in a second session, at the typical corner, with placement parasitics, the clock wire on M5
and no derates, and each was traced back through its drivers to the clock pin (a scratch
script, not kept). The registers hang six cells below the pin: the root ``BUFx12`` at the
pin, three H-tree levels of ``BUFx24``, the leaf ``BUFx24`` and the gate clone or free
buffer. Each stage costs 40 to 75 ps in RVT at the slow corner (release)::

    level 0 BUFx12 (root)      49.0 to  50.0 ps
    level 1 BUFx24             53.7 to  54.6
    level 2 BUFx24             41.3 to  46.0
    level 3 BUFx24             50.1 to  75.2
    level 4 BUFx24 (leaf)      55.4 to  77.0
    level 5 ICGx5 / BUFx12     43.9 to  77.0

The levels below the H-tree spread the arrivals. The worst gate clones and free buffers
drive clusters that were cut by count only and reach 45 to 80 um of half perimeter: 51 gate
clones over 45 um took up to 74 ps with a 73 ps edge, against 48 ps below 10 um. Gate
clones and free buffers arrived together (means 332.3 and 329.1 ps), and so did the SRAMs
on their own buffers (325.0 to 359.5 ps), so neither needs balancing.

In the bank, the level-3 buffers stood where their branches start, up to 60 um from their
loads: ``clkbuf_3_2_0_clk`` at (113, 93) um drove 12 leaf buffers at x = 20 to 60 um, and
``clkbuf_3_3_0_clk`` at (112, 44) um eight at y = 71 to 129 um. Level 3 took up to 119 ps
there and the leaf level up to 108 ps. The tree builder puts a branch's buffer at the
branch's start, and in the wide bank the branches' sinks lie far to one side.

==============================  ===================  ===================
slow corner, flop and SRAM      bank                 release
==============================  ===================  ===================
insertion                       315.3 to 440.4 ps    307.6 to 380.0 ps
mean                            356.8 ps             331.9 ps
clock-pin slew, typical         up to 121.8 ps       up to 66.0 ps
                                (33 pins over 60)    (6 pins over 60)
==============================  ===================  ===================

Tries
-----

Tries on the same ``3_place.odb`` ran the tree step's first half in a scratch session:
the gate split, the tree, legalisation and the SRAM and root placement of
``post_cts.tcl``, without repair. The bank's try with the present flow (315.3 to 440.3 ps)
matched its flow run within 0.1 ps.

=====  =========================================================  ===================  ===================
try    change                                                     release              bank
=====  =========================================================  ===================  ===================
T1     LVT tree, clones and free buffers, clusters also cut at    257.4 to 310.3 ps
       20 um of half perimeter
T2     T1 with RVT clones and free buffers                        265.3 to 322.8 ps
T3     T1 with leaf buffers within 25 um                          265.6 to 306.9 ps
T4/B4  T3 with clusters cut at 30 um                              256.3 to 302.5 ps    241.3 to 383.4 ps
T5/B5  T4 with RVT clones and free buffers                        264.4 to 316.3 ps    257.8 to 395.7 ps
B6     T4 with leaf buffers of 12                                                      272.7 to 380.0 ps
B8     T4 with every tree buffer at its loads' centre                                  232.9 to 342.5 ps
B9     B8 with leaf buffers within 18 um                                               250.0 to 378.6 ps
T6     B8                                                         277.3 to 319.8 ps
B11    T4, buffers over 30 um from their loads' centre moved      273.9 to 319.2 ps    244.5 to 341.6 ps
=====  =========================================================  ===================  ===================

In LVT every stage is about a fifth faster at the slow corner (``BUFx24`` at 30 fF: 39.9
against 50.7 ps). Cutting the clusters at 20 um of half perimeter split the release's 122
gates into 2,041 clones (1,372 before), about 215 um2 more, and 30 um held them to 1,645
for nearly the same spread. Moving every tree buffer (T6) also moved the release's
first-level buffers off the root, which then drove their 54 um branches itself, and the
registers came 17 ps later. Smaller leaf clusters (B6, B9) gave the bank a fourth H-tree
level, and ``-repair_clock_nets`` then strung up to three buffers from another flavour on
the eastern branch.

The flow takes T4 with buffers moved as in B11, except the root and the first level
(commit 1c95b52). Not decided here: the bank's remaining tail (B11, one leaf branch at up
to 90 ps, the 10 registers of a clone hung straight on a level-3 net at 244.5 ps), which
clock-c2 measures on the flow's own run.

Not checked
-----------

Slack after the tree was not reported: the flow's tree report precedes ``post_cts.tcl``
(-590.8 and -436.5 ps there, with ideal port budgets), and ``make bank-report-tree`` was not
run. All figures are estimates from placement parasitics.
