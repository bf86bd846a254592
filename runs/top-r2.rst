Top full pass 2
===============

Second pass of ``reasm_top``, RTL of commit c710dc7, in ``build/top2`` of the ``pd-top``
work tree at 4 threads (``make -f flow/top.mk top-place top-cts top-grt top-route
top-final``). The partitions below it are those of bank-r2 and release-r3. The top's
floorplan, placement and tree read their views from the partitions' clock-tree stage
(``ABSTRACT_SOURCE=4_cts``), since the routed views came too late for this session. The
die is 553.392 x 307.260 um (bank 230.256 x 136.080 um, release 64.368 x 305.100 um), with
11.70 um margins, an 8.640 um west strip, a 9.504 um channel, an 8.640 um gap before the
release and 1.728 um east of it.

Ingress buffer
--------------

Review row R20 found the spine full: the ingress buffer's write bus, its read bus and the
spine beat ran side by side in it. ``flow/top/ingress_regions.tcl`` now puts the buffer in
two rectangular regions, the north margin over bank 0 and the south margin under bank 2,
each west of the channel. The split is by bit. Each half takes its entry flops, their read
gates and its bits of the spine register, found backwards from each ``ig_*`` flop::

    [INFO FLW-0989] ingress regions: 432 select buffers removed, 12 read select registers copied
    [INFO FLW-0985] ingress regions: 3393 cells (939 um2) in the north margin, 2557 um2 of rows (37%)
    [INFO FLW-0985] ingress regions: 3393 cells (939 um2) in the south margin, 2557 um2 of rows (37%)

Two placements on the views of top-r1 came first:

=====================================================  =========  ==============================
regions                                                setup ps   worst path
=====================================================  =========  ==============================
entries and read gates only, spine register free       -399.5     read into ``ig_data[101]``
plus the spine register in its half                    -595.0     ``read_select[11]`` to both margins
plus a copy of each read select for the south half     -0.8       (judged further at global route)
=====================================================  =========  ==============================

The read select registers drive their entry's gates in both halves, a bank apart, and the
buffers that repair put over the bank had no row within reach. Synthesis's buffers on
those nets are removed and each register gets a south copy that shares its D input. The
regions end with global placement (``post_global_place.tcl``), because the legalizer keeps
every other cell out of a region.

M7 over the partitions
----------------------

Global route of that placement, on the old views and 30 extra iterations (86 minutes),
still left 139,626 overflowed edges. Of the first 20,000 in the report, 18,888 lie over
banks 0 and 2 with no capacity at all. The router's resource table gave M7 583,884 tracks
with the partitions in place and 4,006,675 with them removed, so it blocks every layer over
a block-class instance, whatever the abstract's obstructions (M1 to M6) say. With the
partition masters set to the core class, M7 came back in full and M6 kept its obstruction.
``pre_global_route.tcl`` does that while the router runs, and ``post_global_route.tcl`` sets
the class back before the database is written.

Placement and tree
------------------

From ``make -f flow/top.mk top-report`` (placement parasitics)::

    3_place   func  slow  setup worst      0.5 ps  total        0.0 ps
    3_place   func  fast  hold  worst    -46.9 ps  total    -3997.2 ps
    4_cts     func  slow  setup worst   -237.2 ps  total   -25310.5 ps
    4_cts     func  fast  hold  worst   -117.9 ps  total     -117.9 ps
    4_cts     func  top to banks (ig_*)            -1.1 ps
    cells 29514 (scan flops 5011, clock gates 14), area 4192.0 um2, utilization 17.3%
    flavours: SLVT 12.7%, LVT 58.1%, RVT 29.2% of cells

The tree step inserted 5,741 hold buffers and stopped setup repair at -203.0 ps on a clone
of the spine register's clock gate (``u_spine_gate``), whose enable comes from the dispatch
logic at the west end and whose clones now stand in both margins.

Global route
------------

Global route accepts the overflow that ten extra iterations leave
(``-allow_congestion``), so that the pass reaches GDS. The double-width rule came off the
clock nets for it: the router relaxed the rule net by net in rounds of ten iterations, and
after 35 minutes with the rule on every clock net, and 15 more with it on the trunks only,
it had not finished. The incremental route that the flow runs after power recovery has no
``-allow_congestion`` of its own and stopped the step once (GRT-0116), so
``pre_global_route.tcl`` adds the option to every call of the router.

=============================================  ========================  =============
run                                            overflow (total)          worst layers
=============================================  ========================  =============
top-r1, tenth extra iteration                  197,046 (horizontal)      spine
regions, M7 blocked, 30 iterations             139,626                   over banks 0, 2
top-r2, 10 iterations                          61,411                    M6 48,550, M2 7,863
=============================================  ========================  =============

The overflow of top-r2 lies in the west strip, where the ``in_*`` ports' hold buffers
stand (about 13 an input in top-r1), and over the release, where the hold buffers of the
``sr*_state`` inputs stand west of it and their nets cross it twice. Both are hold repair on
input ports whose registers (the top's edge registers, the release's state-return
registers) are clocked some 300 to 600 ps after the ports launch. The tree and the port
budgets must settle that (review row R20).

Detailed route
--------------

``make -f flow/top.mk top-route`` (8 threads) started at 18:13. Its first iteration ended
with 172,170 violations, and the second was running when this record was written. Its finish, GDS, own
checks, flat timing and the top's ``signoff run`` were not reached in this session.

Not done in this pass
---------------------

- The views of the routed partitions were not read by the top's placement or tree.
- Top setup and hold were not repaired after the tree.
- Clock insertion and skew at the top were not measured in this pass.
- The top's clock nets are single width in this pass (see Global route).
