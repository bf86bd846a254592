Bank full pass 1
================

First pass of ``reasm_bank`` past placement. Placement is a clean build of commit 41f96c2
(``make -f flow/partitions.mk bank-place``, 6 threads), copied with its timestamps into
``build/bank`` of the bank-pd work tree. The clock tree and everything after it ran there
with ``THREADS=4``, on that commit plus the flow changes below. The core is 225.50 x
133.38 um, with the three SRAM pairs and the link RAMs along the north edge.

Placement
---------

The bank RTL is that of bank-p8. The flow has changed since (``SDFHx4`` output flops, chain
ends near the scan pins, ``scan_en`` free in the flow), and this placement reads better.
From ``3_place_summary.txt``::

    slow  setup worst   -231.4 ps  total  -439345.5 ps
    slow  hold  worst     -4.0 ps  total       -4.0 ps
    fast  setup worst      9.1 ps  total        0.0 ps
    fast  hold  worst     -6.5 ps  total      -10.6 ps
    cells 90440 (scan flops 12542, clock gates 35), area 12163.6 um2, utilization 58.1%
       -231.4  36  u_classify.stage2_desc[0]$_DFF_P_/QN -> u_classify.r_walk$_DFF_P_/D

Clock tree
----------

``make -f flow/partitions.mk bank-cts THREADS=4`` with the settings of main. The tree
builder counts the 35 clock gates as macro sinks and gives them a tree of their own (three
levels, nine leaf buffers), puts the 2,896 free registers on a register tree of five to
six levels, and then balances the two::

    [INFO CTS-0011]  Clock net "clk" for macros has 35 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2896 sinks.
    [INFO CTS-0036]  inserted 20 delay buffers

Four of the delay buffers stand in front of the whole register tree and two in front of
most gates, about 150 ps and 75 ps at the slow corner. Behind each gate is a subtree of
two or three levels for up to 785 registers. ``BUFx24`` takes 45 to 70 ps a stage at the
slow corner, because the H-tree segments are long. The figures below are from
``flow/bank/report_tree.tcl`` (``make -f flow/partitions.mk bank-report-tree``), with
placement parasitics and the clock wire on M5::

    slow  registers  12542 pins  latency   449.2 to   552.6 ps, mean   500.5, spread  103.4
    slow  srams          8 pins  latency   525.4 to   681.9 ps, mean   584.3, spread  156.5
    slow  gates         35 pins  latency   235.0 to   387.8 ps, mean   294.7, spread  152.7
    fast  registers  12542 pins  latency   211.5 to   268.6 ps, mean   238.7, spread   57.0
    fast  srams          8 pins  latency   252.2 to   385.3 ps, mean   301.8, spread  133.1

A tree of ``BUFx12`` only (``-buf_list`` and ``-root_buf``) was built once to see whether
smaller stages help, as they did on a 52,000-cell block. Here it was worse (455 to 582 ps,
126 ps of spread, six levels on the register tree), so it was not kept.

The SRAMs are clocked late. ``post_cts.tcl`` hangs each on the register-tree leaf whose
driver stands nearest its clock pin, and four of them found the same leaf, with wires of
5, 39, 65 and 91 um to their pins. That leaf buffer takes 90 ps and the wire 128 ps more,
so ``u_data_odd_low`` is clocked at 664 ps where the writer registers that feed it are
clocked at 408 ps::

     90.10  535.87 ^ clkbuf_leaf_64_clk_regs/Y (BUFx24_ASAP7_75t_R)
    128.18  664.05 ^ u_data_odd_low.u_macro/clk (fakeram_256x128)
    ...
    -145.38   slack (VIOLATED)

Hold repair
-----------

The first tree went into the stock repair with the settings of main. Setup repair worked on
the enable of ``u_writer.g_job[1].u_gate.u_icg`` (-477.4 ps, clocked 200 ps before the mean
of its registers) and gained 97 ps in 260 iterations, so it was stopped, and the next runs
left setup to the RTL work with ``SETUP_SLACK_MARGIN=-500``. Hold repair then started
from 6,771 endpoints (-173.7 ps, -89.0 ns with the 10 ps margin)::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -173.705 | -89029.844 | u_data_odd_low.u_macro/wd_in[109]
         3000 |      30 |    3378 |            0 |    +1.9% | -139.829 | -38723.109 | u_data_odd_low.u_macro/wd_in[109]
         5000 |      30 |    5572 |            0 |    +2.6% | -139.829 | -34359.703 | u_data_odd_low.u_macro/wd_in[109]
         5590 |      30 |    6166 |            0 |    +2.8% | -139.829 | -34109.027 | u_data_odd_low.u_macro/wd_in[109]

The last 2,800 buffers took only 4.6 ns off the total in 12 minutes, so the repair was
stopped after 34 minutes. The SRAM inputs can't be mended by buffers at any sensible count (up to
256 ps of skew on about 1,100 pins), and the scan hops are a stitch matter. This pass
therefore goes on with no timing repair after placement (``HOLD_SLACK_MARGIN=-1000`` as
well), so that every hold miss is measured at sign-off as it stands. The database of that
run is ``4_cts.odb``::

    slow  setup worst   -477.4 ps  total    -627095.8 ps  endpoints   4908
    slow  hold  worst   -145.4 ps  total     -44678.7 ps  endpoints   1572
    fast  setup worst    -68.7 ps  total       -102.0 ps  endpoints      3
    fast  hold  worst   -173.7 ps  total     -89029.8 ps  endpoints   4277

At the fast corner 3,241 of the hold misses end on a scan input, 307 on a data input and
about 700 on SRAM inputs (``wd_in``, ``addr_in``, ``ce_in``, ``we_in``).

Global route
------------

``make -f flow/partitions.mk bank-grt THREADS=4`` on that ``4_cts.odb``, M2 to M6, with the
platform's 25% derating on every layer. Pin access took 1,300 s. The overflow fell and
then rose again, so the step was stopped at the sixteenth iteration::

    iteration              5        10        15
    overflow           6,309     3,033     3,847
    horizontal         5,324     2,445     3,415

Nearly all of it lay between x = 130 and 162 um and y = 60 and 133 um, over
``u_data_even_low`` and ``u_data_odd_high``. The pairs stand back to back there, so the
wall is 33.5 um wide and 84 um tall with no channel, and every net between the even and
the odd channel crosses it. The SRAMs block M1 to M4, which leaves M6 as the only
east-west layer over them, and the M6 straps and the derating take 32% of it. The rest
was vertical, at the mouth under the odd channel (x = 150 to 190 um, y = 40 to 60 um).

``flow/bank/pre_global_route.tcl`` lowers the derating to 10% on M5 and M6 and to 15% on
M3, and leaves M2 and M4 at 25%. With it the router converged in 643 s::

    iteration              5        10        15     final
    overflow             233        28         3         0

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              506670        297230           58.66%             0 /  0 /  0
    M3              791247        435782           55.08%             0 /  0 /  0
    M4              560138        228603           40.81%             0 /  0 /  0
    M5              711969        173219           24.33%             0 /  0 /  0
    M6              630294        197881           31.40%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 939780 um

The stock step then runs ``repair_design`` on global-route parasitics. It reported the
first 1,000 of 93,509 nets within a minute and nothing more in the next 23 minutes, so it
was stopped, and the step ran a third time with ``SKIP_INCREMENTAL_REPAIR=1``. Slew and
capacitance were last repaired at placement. It routed as before (1,211 s of pin access,
613 s of routing, no overflow). On global-route parasitics (``REPORT_STAGE=5_1_grt``)::

    slow  setup worst   -726.9 ps  total    -933454.7 ps  endpoints   4932
    slow  hold  worst   -179.9 ps  total     -77521.3 ps  endpoints   1891
    fast  setup worst   -199.0 ps  total      -1788.2 ps  endpoints     22
    fast  hold  worst   -204.3 ps  total    -123971.4 ps  endpoints   4361
    slow  registers  12542 pins  latency   435.2 to   697.5 ps, mean   504.9, spread  262.3
    slow  srams          8 pins  latency   528.9 to   698.8 ps, mean   595.1, spread  169.9

The worst setup path now runs through an ``INVx1`` that takes 644 ps on its routed load,
which the skipped repair would have buffered. The registers spread over 262 ps on routed
clock nets, against 103 ps estimated at the tree; which leaf nets grew was not examined.

Detailed routing started at 12:10 on ``5_1_grt.odb`` (``make -f flow/partitions.mk
bank-route THREADS=4``, ``DETAILED_ROUTE_END_ITERATION=30``), followed in the same
background job by ``bank-final``, ``make -f flow/top.mk bank-abstract`` and the full
sign-off. Their results are not part of this record.

Results
-------

==========================  ==============  ==================  ==============
item                        placement       clock tree          global route
==========================  ==============  ==================  ==============
WNS, slow (ps)              -231.4          -477.4              -726.9
TNS, slow (ns)              -439.3          -627.1              -933.5
hold, slow / fast (ps)      -4.0 / -6.5     -145.4 / -173.7     -179.9 / -204.3
registers, slow (ps)        ideal           449 to 553          435 to 698
SRAM clock pins, slow (ps)  ideal           525 to 682          529 to 699
cells                       90,440          92,277              92,277
overflow                    n/a             n/a                 6,309, then 0
==========================  ==============  ==================  ==============

The tree misses the plan. Insertion is 553 ps to the last register and 682 ps to the
last SRAM, against 320 ps inside a partition. The registers alone spread over 103 ps and
over 233 ps with the SRAMs, against 100 ps. The overflow column gives the fifth
iteration with the platform's derating, then the final one with the bank's.

Next
----

* The SRAM clock pins need their own branch. The register tree has no leaf in the upper
  channels of the odd pair and the link RAMs, whose registers are all gated, so four SRAMs
  share one leaf. One ``BUFx24`` beside each clock pin, fed from the net above its leaf,
  was tried on ``4_cts.odb`` without repair. It brought the SRAMs to 520 to 597 ps and the
  worst hold to -99.7 ps slow and -101.7 ps fast, but 742 SRAM inputs still failed at the
  fast corner, because four such buffers on one net 110 um wide take 144 ps. A small tree
  of its own for the SRAM pins, balanced to the register mean, is the next step.
* Insertion and spread come from balancing 35 gated subtrees, each spread over much of the
  partition, against the register tree with delay buffers. Gates cloned by region, so
  that each subtree stays local, would shorten both sides.
* Scan chains ordered by clock branch (3,241 hold misses on scan inputs at the fast
  corner), then hold repair with a count of the buffers it needs.
* The wall of ``u_data_even_low`` and ``u_data_odd_high`` in the floorplan, or fewer nets
  across it, so that global route passes with the platform's derating.
* Why ``repair_design`` stalls on global-route parasitics.

Not checked in this pass: setup and hold repair after placement, the incremental repair
at global route, detailed routing and everything after it.
