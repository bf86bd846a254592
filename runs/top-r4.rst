Top pass 4: routed views, the release's inputs out of hold repair
==================================================================

``reasm_top`` on the RTL of commit c710dc7, in ``build/top`` of the ``topsign`` work tree:
``make -f flow/top.mk top-synth top-floorplan top-place top-cts top-grt`` at 6 threads,
then the router at 8 threads (``top-step`` for ``5_2_route`` to ``5_route.sdc``). The flow
is that of commit 1e5d8a2 without its delay cell for hold repair and with two router
iterations: both changes came after this run. The partitions below it are
bank-r4 and release-r5, now read through the views of their routed databases
(``make -f flow/top.mk bank-abstract release-abstract``, from ``6_final`` with its
extraction, one openroad session a corner). The die and partition outlines are those of
top-r3.

Routed views
------------

The views of the clock-tree stage, on which top-r2 and top-r3 were built, carried the
partitions' tree with placement parasitics and before the last repair. The routed views
give a shorter tree inside both partitions (clock tree path arcs, ps)::

    view              corner   bank min / max     release min / max
    clock-tree stage  fast     204.3 / 411.0      193.6 / 305.6
    routed            fast     173.0 / 269.5      161.7 / 260.2
    clock-tree stage  slow     339.7 / 584.0      308.2 / 447.4
    routed            slow     302.9 / 427.9      278.6 / 408.4

With the routed views the top also reads the LEF that sign-off compares against.

The release's east and north inputs
-----------------------------------

In top-r3 hold repair put 1,235 buffers on the ``sr*`` state-return, ``ps*_credit`` and
``punt_tready`` inputs. These ports run straight to the release's pins on its east and
north edges, no row lies east or north of the release, so the buffers stood west of it
and each net crossed it twice: 6,906 of the overflow in top-r3's congestion report lay over
the release. ``flow/top/post_cts.tcl`` now marks those nets do-not-touch while the tree
step repairs, and their hold is left to the tree::

    [INFO FLW-1043] post_cts: 153 release input nets kept out of repair

Tree step: repair_design inserted 1,729 buffers on 837 nets, setup repair ended at
-101.5 ps (top-r3: -144.0 ps) on the enable of a spine gate clone, and hold repair
inserted 4,579 buffers (top-r3: 7,377) and stopped at -108.3 ps on
``u_release/sr0_state[3]``, one of the nets left out. Legalization moved no cell more
than 67 um.

Global route
------------

Ten extra iterations, overflow accepted, as in top-r3::

    M2   1654    M4   1527    M6   17186    other layers 339    total 20706   (top-r3 55,097)

None of the congestion report's 10,002 places lies over the release. 11,323 of the
overflow lies in the west bank column and 135 in the west strip, 7,449 of it at x under
40 um, almost all horizontal and where the capacity is 0, that is over the west ends of
banks 0 and 2. The nets named most are the ingress's read-select and enable nets, from
cells at x 8 to 30 um in the spine to repair's wire buffers at x 70 to 96 um, and the
``ig_desc`` and ``ig_data`` nets to the banks' pins at the west end of the spine. The
spine's west end holds the ingress's stage register and its control, and the router takes
the nets that do not fit there across the banks' west ends.

The west inputs' hold
---------------------

3,104 of the 4,579 hold buffers stand on ``in_data`` and ``in_desc``, about ten BUFx2 a
bit, in the 8.6 um west strip. A minimum-delay report through ``in_data[5]`` at the fast
corner on ``4_cts.odb`` (placement parasitics) shows why: the port budget counts from the
early edge of ``u_ingress/gen_entry[0].value[94]`` (517.9 ps), the register nearest the
mean, and the edge register ``u_ingress/edge_data[5]`` is clocked on its late edge at
603.5 ps, so with the library's hold the input must arrive 85 ps after it leaves. Gated and
ungated registers are balanced within about 15 ps (means of 572 to 606 ps under each of the
28 gates against 593 ps for the rest, late edges), so most of the 85 ps is the 5% derate
on both sides of a 550 to 600 ps tree. The tree is that long because it is balanced to the
partitions' insertion: at the fast corner seven wire buffers take the port's edge to the
root (97 ps), the partition pins come at 299 to 353 ps (banks) and 363 to 410 ps (release)
after up to 11 delay buffers, and the register tree starts behind 15 delay buffers
(394 ps), so that the top's flops come at 588 ps (median; 1,033 ps at the slow corner).

Detailed route
--------------

Two iterations, 8 threads, 29 minutes, 9.0 GB at its peak::

    [INFO DRT-0199]   Number of violations = 50897.
    [INFO DRT-0199]   Number of violations = 26692.

top-r2 had 172,170 and 100,687. Of the 23,710 markers in ``5_route_drc.rpt``, 19,155 lie
over banks 0 and 2 (the west column), 1,660 in its spine, 2,260 in its margins, 410 in the
west strip and none over the release; 10,000 are shorts, 6,838 end-of-line keep-outs and
3,222 cut spacing, on M6 first (9,410), then M7 and V6. They are global route's overflow
over the banks' west ends.

Finish and sign-off trials
--------------------------

The finish (fill cells, extraction), GDS and supply ECO ran without a stop (36,837 cells,
SLVT 12.07%). Two partial sign-off runs read this layout:

``signoff run signoff/reasm_top.toml --only lvs`` ran alone on the machine for 48 minutes.
Its process held about 10 GB for the first 35 minutes, then grew to 49.0 GB, and the
kernel's out-of-memory killer stopped it (``anon-rss:49007164kB``); it reported nothing.
Sign-off's LVS traces the GDS's metal and vias to every pin, the partitions' GDS included,
in its own process, so the top's run carries four banks and the release at once.

``--only grid,macros,placement,ir,power`` (5 minutes)::

    PASS  placement    4 of 4 items passed
    FAIL  grid         7 of 8 items passed
            fail pending/*: nothing fails under the pending row reasm_top:grid: remove the row
    FAIL  macros       11 of 12 items passed
            fail pending/*: nothing fails under the pending row reasm_top:macros: remove the row
    PASS  power        3 of 3 items passed
    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 1.6101 % (at most 1.5), 11.3 mV at wire21230 (116.586, 157.95)

So the top's grid is whole with the release joined, and the partitions' views agree with
the LEF the top was built on; both pending rows went. top-r5 repeats the tree step with the
delay cell and routes with five iterations.
