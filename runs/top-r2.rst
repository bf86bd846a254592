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

Detailed route and finish
-------------------------

``make -f flow/top.mk top-route`` (8 threads) started at 18:13 and was ended by the stop of
that session after its first iteration. It was run again from the global route
(``5_1_grt.odb``) in the next session, at 8 threads beside the release's and the bank's
work, and took 78 minutes for its two iterations::

    [INFO DRT-0199]   Number of violations = 172170.
    [INFO DRT-0199]   Number of violations = 100687.

Of the 43,000 violations that ``5_route_drc.rpt`` lists by place, 30,600 lie over the
release, almost all on M6, V6 and M7: cut spacing on V6 (8,404), end-of-line keep-out and
shorts on M6 and M7. The top's M7 straps stand over the release every 10.8 um with their
V6 cuts down to its M6 supply pins, and the nets that cross the release to its east and
north pins route between them. A further 8,200 lie over the banks and 2,000 in the
margins and channels.

The finish step stopped in the flow's own drop analysis (PSM-0069, ``u_release/VDD``
unconnected). That analysis places its own sources, and none lands on the M7 straps over
the release, which meet the rest of the top's grid nowhere, since the release spans the
whole height of the die. The chip's M8 feeds those straps, at the points that sign-off's
``[power]`` lists, so the top's configuration now leaves the drop to sign-off
(``PWR_NETS_VOLTAGES`` empty) and the finish was run again. GDS, extraction and the
supply ECO followed (36,275 cells in the top).

Own checks
----------

On ``6_final.odb`` of the top, with the routed bank-r2 and release-r3 below it::

    cells 36275, SLVT share 12.71% (limit 32.0%)                                    PASS
    hold buffers 5741, 418.5 um2, 8.63% of cell area (limit below 10.0%)            PASS
    floorplan: 92 of 92 rules (channels 1.056 to 11.736 um, pin sides, layers,
      clk mid-south, 24 chains)                                                      PASS
    clock tree, top level with extraction:
      partition clock pins 374.1 to 466.3 ps, top flops 374.1 to 1197.4 ps,
      mean 1037.5 ps (limit 240 to the partition pins), skew 823.3 ps                FAIL

The tree puts the top's 5,016 flops, most of them the ingress buffer in the north and
south margins, some 600 ps behind the partitions' clock pins. It is the reason for the
input-port hold buffers in the west strip, and the top's next tree has to start from it.

Scan flush on the routed top (``make scan-flush`` with both partitions' final databases)
passes on all 24 chains, 1,252 to 4,088 flops long, traced through the partitions' own
chains and the 768 to 865 buffers and inverters of the top's.

Flat timing
-----------

``make flat-timing`` reads the top's final netlist with the bank's four times and the
release's once below it, each instance with its own partition's extraction. The first run
stopped on 679 unannotated drivers. They are the tree's dummy loads (``clkload*``) and
unused SRAM outputs, none of which drives a load, so the check now passes over unloaded
drivers and still fails on a loaded one or on partial annotation::

    parasitics: 679 drivers without, 0 of them with loads, 0 partly annotated
    func slow setup: worst -1353.5 ps, total -504914.6 ps
    func slow hold: worst -249.5 ps, total -66186.0 ps
    func slow clock: sinks 72864, unclocked 0, insertion max 1257.3 ps, skew 614.4 ps
    func fast setup: worst -955.9 ps, total -2136.6 ps
    func fast hold: worst -158.8 ps, total -50848.4 ps
    func fast clock: sinks 72864, unclocked 0, insertion max 757.4 ps, skew 360.0 ps
    shift slow hold: worst -256.7 ps, total -68248.8 ps
    shift fast hold: worst -164.7 ps, total -48659.2 ps

Every corner fails. The worst setup path runs from the top's reset register into the
enable of an ingress entry's clock gate, whose net drives gate clones in both margins with
140 fF and a 3.2 ns edge. The worst hold paths are the ``in_*`` ports into the top's edge
registers, clocked 270 ps after the mean. In the shift mode the check counted 57,356
registers unclocked: they sit behind clock gates whose test enable the mode holds at 1, and
OpenSTA passed no edge through such a gate.

The shift mode now sets the gates' test enables low and leaves their enables free, so that
each gated register is clocked through its gate (commit 07b61c0). Run again on the same
files, in the next session::

    shift mode: test enables of 5471 clock gates set low
    shift slow setup: worst 5962.3 ps, total 0.0 ps
    shift slow hold: worst -256.7 ps, total -68626.6 ps
    shift slow clock: sinks 72864, unclocked 0, insertion max 1257.3 ps, skew 614.4 ps
    shift fast setup: worst 6322.5 ps, total 0.0 ps
    shift fast hold: worst -164.7 ps, total -53015.7 ps
    shift fast clock: sinks 72864, unclocked 0, insertion max 757.4 ps, skew 360.0 ps

Every register is now clocked in both modes. Shift-mode hold misses by about as much as the
functional mode, at the same ports.

Clock-tree trial
----------------

The tree step was run again on the placement of top-r2 with ``repair_design`` added before
timing repair (``flow/top/post_cts.tcl``, run top-c1, 4 threads, same views). It found
839 slew misses and inserted 1,723 buffers on 836 nets, and repair then ended at -162.1 ps
setup (``u_bank2/scan_in[2]``) against -203.0 ps without it, with 5,695 hold buffers. The
tree itself is unchanged. It was not taken further.

Sign-off
--------

``signoff run signoff/reasm_top.toml --record`` ran three times, on commits 1e38197,
ed67034 and ed67034, and none finished. Each time the kernel's out-of-memory killer
stopped the sign-off process in its DRC and LVS stage: at 21.6 GB and 24.2 GB beside the
release's detailed route and the flat timing, and at 44.8 GB with nothing else running on
the machine of 47 GB. So runs/signoff.csv has no row for the top. The checks that had
reported, from the second run::

    PASS  placement, size, structure, design, crossings, bench, equiv, parasitics, corners,
          coverage, gatesim, power, rtl, exceptions, constrained, sdc, mutants
    OPEN  grid         connected/VDD, VSS: u_release/VDD and VSS cut off, with the release's
                       edge rail stubs (1,001 pins and shapes each)
    FAIL  macros       lef/reasm_bank: 12 differences from the LEF the layout was made with
                       supply/reasm_release: u_release/VDD and VSS do not reach the grid
    FAIL  electrical   slew/func/SS: 2394 pins over; worst u_ingress/gen_entry[9].u_gate/u_icg/ENA 3.367 ns
    FAIL  slack        hold/func/SS: -0.12706 ns, u_bank2/ig_credit to u_ingress/bank_credit_q[2]
                       output_hold/func/SS: -0.11171 ns, u_release/ps1_state[32] to ps1_state[32]
    OPEN  clocks       port_skew/func/SS/clk: 156.8 ps (at most 50); slew/func/TT: 74.2 ps (at most 60)
    OPEN  routing      4 of 43 items passed (the router's violations)

Setup passes on the partitions' views, which leave out the paths inside the partitions and
the top's clock skew against them; flat timing (above) shows both. The release's supply
is cut off because the top's M7 straps over it meet the rest of the grid nowhere, so the
top needs straps above M7 or a grid link north and south of the release. The bank's LEF
differs because the top was placed on the bank's clock-tree views and sign-off reads the
routed ones.

