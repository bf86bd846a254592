Release full pass 2
===================

Second pass of ``reasm_release`` past placement. Synthesis is that of commit 41f96c2 (the
release RTL has not changed since ff31c3d), and the flow is the one committed with this
record, except where a step below says otherwise. The partition is 66.96 x 292.14 um as in
release-r1, from a bank height of 129.60 um, the one the top's die (530.064 x 294.300 um)
was derived from. The partition plan derived afresh from main's bank synthesis gives
133.92 um instead (bank core 30,052 um2, die 545.616 x 302.94 um), so the plan and the
top's die no longer agree. This pass keeps the top's die and leaves that to the floorplan.
Placement ran with 4 threads and the later stages with 6.

Placement
---------

Scan chains are now stitched by clock net: the flops of each gate (and the free ones) form
one group, the groups follow a serpentine of their centres and the flops of a group a
serpentine of their own, so a chain changes branch of the tree only where a group ends. Of
the 16,341 hops, 128 change clock net (70.9 mm of Manhattan length in all). ``scan_en`` is
free in the flow's copy of the SDC, and placement buffered it: 698 buffers to its 16,467
pins, at most 42 loads a net. From ``3_place_summary.txt``::

    slow  setup worst    -34.3 ps  total     -487.7 ps
    fast  hold  worst     -7.8 ps  total      -22.1 ps
    cells 52804 (scan flops 16345, clock gates 122), area 9916.9 um2, utilization 59.3%
    flavours: SLVT 22.2%, LVT 27.0%, RVT 50.8% of cells
    -34.3  19  reset_n$_DFF_P_/QN -> gen_input[2].u_input/u_punt_buffer/select[0]$_SDFF_PN0_/D

The worst paths run from the single reset register through 19 to 24 cells into the punt
buffers' control of the two south inputs. Global placement ended at a routing congestion
of 1.30 (GPL-0056), which it could not lower.

Clock tree
----------

Of the 16,345 flops, 13,878 sit behind the 122 gates: 32 beat-buffer entries and the two
scanner output registers of about 330 flops each, the punt output and skid registers of
361, and smaller gates down to 64 return entries of 8. The tree builder's own handling of
gates (a tree of the gates, one tree under each gate, delay buffers in front of the free
registers) gave the 232 to 629 ps of release-r1.

Each gate is now split into clones, one for every cluster of at most 13 of its flops,
placed at the cluster's centre, and the free flops get a ``BUFx12`` for each cluster of at
most 24 (``pre_cts.tcl``). The tree is built over these 1,500 drivers alone, with the
builder's gate handling off (``-no_insertion_delay``) and the driver nets skipped, so
every flop sits one driver below the tree's leaves. The SRAMs get a ``BUFx12`` of their
own at the same depth: their clock pin takes 25 fF, as much as a cluster. The tree's
buffers are marked dont_touch before repair, and only the tree's own nets (13 of them) get
the double-width rule.

Tries on ``3_place.odb``, right after the tree and before legalization and repair, with
the clock wire on M5 (latencies at the slow corner, every flop)::

    try    driver      cluster   leaf clusters      levels   min    mean   max
    split  ICGx8DC     24        builder's choice   6        327    350    400
    A      ICGx5       13        builder's choice   6        342    362    415
    B      ICGx5       13        30 within 60 um    4        314    341    400
    E      ICGx5       13        16 within 40 um    5        321    343    394

``ICGx8DC`` drives twice the cluster, but its enable setup is 110 ps at the slow corner
against 60 ps for ``ICGx5``, which the gate enables can't spare. E went into the flow
(``CTS_ARGS``), with a ``BUFx12`` root that keeps the clock port's edge under 60 ps.

Two stage runs were stopped and are not kept. In the first, repair swapped the flavour of
64 tree buffers to speed single paths (``BUFx24_ASAP7_75t_SL``), and the arrivals spread
over 174 ps. In the second, setup repair held at -140 ps for 1,000 moves without gain, so
setup repair is now bounded to 300 moves, ahead of hold repair. The clones' shared enable
and test-enable nets, up to 28 pins that placement never buffered, got ``repair_design``
first (415 buffers in 76 nets).

Figures on ``4_cts.odb`` (placement parasitics, clock wire on M5)::

    slow  latency 299.6 to 370.2 ps, mean 323.6 ps   (1st to 99th percentile 302.7 to 352.3)
    fast  latency 173.9 to 230.3 ps, mean 193.4 ps
    gate clock pins 24 to 70 ps ahead of the mean
    slow  setup worst  -138.5 ps  total  -16801.0 ps
    slow  hold  worst   -94.9 ps  total  -71400.8 ps
    fast  hold  worst   -72.4 ps  total  -59576.8 ps

Hold repair put in 2,614 buffers (10,809 in release-r1) and stopped with 3,370 endpoints
found, because the rest would break setup. The worst are input ports into registers on
late clusters: ``rc_wdata[13]`` into ``u_config/request_wdata[13]``, whose free-flop
cluster driver (``clock_leaf_65``) takes 73 ps with a 60 ps edge, since halving by count
alone left that cluster 30 um long. A port path here has about 20 ps (estimate) between
its setup and hold limits (150 ps less 64 ps of derate on the two clock latencies, the
setup and hold times and the uncertainties), so a register 60 ps late can't be mended by
delay.

The setup misses are the gate enables: the gate's clock comes 24 to 70 ps ahead of the
mean, and its enable setup is 60 ps against about 25 ps at a flop. ``punt_tready`` into
``u_punt/u_output/u_output_gate`` reads -104.4 ps; the Plan (Timing) gives it 190 ps
inside the release, while the SDC and the sign-off port entry give it 150. The reset
register's paths into the south punt buffers read -138.5 ps.

Global route
------------

Global route ran from ``4_cts.odb`` with the layer reserves of ``pre_global_route.tcl``,
through a scratch script that does what the flow's step does, less the pin access ahead of
it (27 minutes on 4 threads in the stopped stage run; detailed routing repeats it) and
less the repair after it. Tries without pin access, 2 threads::

    reserve M2 / M3 / M4 / M5 / M6        result
    0.25 on every layer                    not done after 15 iterations (stopped)
    0.25 / 0.15 / 0.15 / 0.10 / 0.10       6,864 over (M3 3,563, M5 3,264) after 3
    0.25 / 0.10 / 0.15 / 0.05 / 0.10       451, 611, 485 tiles over at 10, 20, 30 (stage run, stopped)
    0.25 / 0.05 / 0.10 / 0.00 / 0.10       none over after 6 extra iterations, 295 s

The overflow that stayed was all at the spine's height (y 120 to 180 um) across the whole
width, where the bank inputs from north and south meet the crossbar, the scanner ports and
the configuration path from the spine. The last reserves went into the flow. From the log
of the scratch run with 6 threads::

    M2   46.81%    M3   66.39%    M4   28.81%    M5   52.22%    M6   10.70%
    Total          2601342       1157333           44.49%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 793370 um

Figures with global-route parasitics on ``5_1_grt.odb``::

    slow  latency 304.6 to 399.9 ps, mean 329.4 ps   (1st to 99th percentile 310.1 to 376.6)
    fast  latency 172.1 to 251.5 ps, mean 194.4 ps
    slow  setup worst  -114.3 ps  total  -15146.8 ps   (punt_tready)
    slow  hold  worst  -105.2 ps  total  -68789.2 ps
    fast  hold  worst   -81.7 ps  total  -60405.4 ps

The worst hold endpoints are all port paths: ``rc_*`` into ``u_config/request_*``, the
bank inputs into ``edge_*`` and ``scan_in`` into the first flop of a chain.

========================  ======================  ==========================
item                      release-r1              release-r2
========================  ======================  ==========================
WNS, placement            +0.7 ps                 -34.3 ps
TNS, placement            0                       -0.49 ns
hold, placement (fast)    -7.6 ps                 -7.8 ps
clock latency, slow       232 to 629 ps           300 to 370 ps (tree),
                                                  305 to 400 ps (global route)
WNS, tree                 -199.4 ps               -138.5 ps
hold, tree (slow/fast)    -140.3 / -93.4 ps       -94.9 / -72.4 ps
hold buffers              10,809                  2,614
cells at the tree         64,938                  57,383
cell area at the tree     11,536 um2              10,672 um2 (63.8%)
overflow                  19,151, not converged   0
scan hops across nets     not counted             128 of 16,341
========================  ======================  ==========================

The placement figures differ from release-r1 on the same RTL: the chain order, the
buffered ``scan_en`` and the timing-driven placement itself changed, and the worst paths
are now the reset register's. They are estimates with ideal clocks, like all placement
figures.

Detailed route
--------------

Detailed routing ran on ``5_1_grt.odb`` through the flow's step (6 threads, at most 20
iterations on the command line, ``SKIP_REPORT_METRICS=1``). Pin access took 23 minutes and
the first iteration 32 minutes::

    [INFO DRT-0199]   Number of violations = 52595.
    [INFO DRT-0267] cpu time = 03:03:20, elapsed time = 00:32:28, memory = 10239.02 (MB)

The second iteration had brought the count to 38,774 at 70% of its work, 24 minutes in,
when the run was stopped.

At that rate the 20 iterations would have taken far longer than the pass had left. No DRC
report was written (the router writes one every fifth iteration), so the violations' kinds
and places are not known. The thin reserves that let global route converge (M3 0.05, M5 0)
are the first suspect, the crowding at the spine's height the second.

Sign-off
--------

There is no ``6_final.odb``, GDS or abstract, and ``signoff run`` was not run. The misses
measured by the flow are in ``signoff/pending``. Not checked at all: electrical limits
(the clock port's edge read 15 ps after the root buffer moved to the pin, and ``scan_en``
is buffered, but no full electrical report was run) and the port registers' offsets
against the sign-off rule at the fast corner.

The flush of the Scan flush record (``scripts/scan_flush.sh``) ran on ``4_cts.odb``, after
the gate split. Its Verilator build stopped at first, because the cluster buffers and
their nets had the same names (``clock_leaf_114``), which Verilog does not allow in one
module. The buffers are now named ``clock_leaf_buffer_N`` and ``clock_macro_buffer_N``,
and the flush of a copy renamed so passed on all four chains (4,087, 4,087, 4,083 and
4,088 flops, with 808, 556, 766 and 719 buffers on the paths).

Next
----

* Free-flop clusters are cut by count only, and one of them (``clock_leaf_65``) came out
  30 um long and 60 ps late, with the reset register and the ``rc_*`` input registers on
  it. Cutting also by length should pull the tail of 400 ps in.
* The gate enables pay the clone's lead (24 to 71 ps) and a 60 ps enable setup. Placement
  times them with ideal clocks; a latency on the gates' clock pins during placement repair
  would let it see them.
* ``punt_tready`` needs the 190 ps that the Plan (Timing) gives it, which the SDC and the
  sign-off port entry don't yet say, or a register in front of its gate.
* Port hold: a port path has about 20 ps between its limits, so input registers must sit
  on clusters near the mean.
* Detailed routing needs a DRC report after its first iteration (``-drc_report_iter_step
  1``) to show where the violations are, before the reserves or the width change again.
* The partition plan from main's bank synthesis (133.92 um) no longer matches the top's
  die. The release width is what gives the crossing its room.
