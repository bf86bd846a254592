Clock pass 3: the bank's tree on the revised RTL
================================================

The bank's tree step on the placement of the revised RTL (registered feedthroughs and the
20-beat input buffer), a bank of 258.3 x 157.7 um, copied from a placement run of main at
2edbc75. The tries ran the tree step's first half in a scratch session as in clock-c1 (gate
split, tree, legalisation, and ``post_cts.tcl`` up to the port budgets, without repair) and
were read with the same scratch script: slow corner for insertion, typical corner for the
clock-pin slew, placement parasitics, clock wire on M5, no derates. The release's
placement of the same RTL was run through the same tries.

Cause
-----

With the flow of 2edbc75 the bank's 1,776 gate clones and 178 free buffers made 140 leaf
clusters. The tree builder adds an H-tree level while a region holds more than 15 clusters,
so the bank got a fourth level of ``BUFx12`` with edges up to 69 ps, and every register sat
a stage deeper than on the old RTL::

    [INFO CTS-0019]  Total number of sinks after clustering: 140.
    [INFO CTS-0017]     Max level of the clock tree: 4.
    latency flop     n  17360 min  268.5 p1  306.5 mean  323.5 p99  340.7 max  344.1
    level 4 stage(in->next in) n  17368 min   38.3 p1   42.5 mean   50.7 p99   61.3 max   61.8 {'BUFx12_ASAP7_75t_L': 17368}

The mean came to 323.5 ps, over the window's upper end. The early end was again one cluster
of 12 ``u_reader`` registers whose free buffer the builder had hung on a fourth-level net, a
stage short (268.5 ps). At three levels the late end was the buffers above the leaf
buffers, each driving 11 to 19 of them over a region up to 90 x 115 um:
``clkbuf_3_7_0_clk`` took 34 ps of wire to its farthest leaf buffer, with a 64 ps edge.

Fixes
-----

* The bank's leaf clusters take up to 20 drivers within 30 um (``flow/bank/config.mk``), which
  gives 112 clusters and three H-tree levels. The release keeps 16 within 25 um.
* Every gate clone or free buffer that hangs fewer stages below the root than the deepest ones
  gets a ``BUFx24`` in front of it, one for all such drivers on a net (``post_cts.tcl``).
* Every net above the leaf buffers whose loads span more than 60 um of half perimeter is split
  at the median of its longer side, and a copy of its buffer drives the second half. Both
  buffers stand at the centres of their halves.
* The SRAMs' own clock buffers are ``BUFx16f`` (``BUFx12`` took 38 to 48 ps into the 25 fF
  clock pin).

::

    [INFO FLW-1010] wide branches: 8 split in two
    [INFO FLW-1009] short branches: 1 drivers under 1 added buffers

Tries
-----

=====  ======================================================  ===================  ==============
try    change (bank)                                            sinks, slow corner   mean
=====  ======================================================  ===================  ==============
B0     flow of 2edbc75                                          268.5 to 344.1 ps    323.5 ps
B1     B0 with a buffer in front of short branches              289.0 to 344.1 ps    323.6 ps
B2     B1 without ``BUFx12`` in the tree's buffer list          289.5 to 345.5 ps    325.3 ps
B3     B1 with clusters of 20 within 30 um (three levels)       277.9 to 342.1 ps    311.1 ps
B7     B3 with wide nets split                                  277.2 to 325.9 ps    303.3 ps
B10    B7 with ``BUFx16f`` SRAM buffers (flow)                  277.2 to 321.4 ps    303.4 ps
B12    B10 with a ``BUFx16f`` root                              278.6 to 323.4 ps    304.2 ps
B13    B10 with level-2 nets split as well                      268.9 to 322.5 ps    304.7 ps
B15    B10 with clusters of 20 within 27 um (115, four levels)  280.8 to 341.9 ps    315.3 ps
B16    B10 with clusters of 19 within 30 um (115, four levels)  292.2 to 348.8 ps    315.5 ps
B17    B10 with every tree buffer over 5 um from its loads      282.6 to 325.2 ps    307.3 ps
       moved
=====  ======================================================  ===================  ==============

In B2 the tree builder still chose ``BUFx12`` for the fourth level. The level count follows
the cluster count closely: 115 clusters (B15, B16) already gave four levels again, so 112 has
little room, and a bank that grows further will need the clusters looked at again.

Results
-------

Try B10 is the flow at the last commit. The release's tree keeps its four levels and its
16 clusters within 25 um, and takes only the shared changes of ``post_cts.tcl``::

    bank     latency flop     n  17360 min  277.2 p1  288.8 mean  303.4 p99  318.0 max  321.4
    bank     latency sram     n      8 min  286.4 p1  286.4 mean  306.4 p99  318.0 max  318.0
    release  latency flop     n  19080 min  259.6 p1  265.0 mean  280.7 p99  293.9 max  297.7
    release  latency sram     n      4 min  266.3 p1  266.3 mean  280.0 p99  294.5 max  294.5

==============================  ===================  ===================  ===================  ===================
slow corner, typical for slew   bank, 2edbc75        bank, now            release, 2edbc75     release, now
==============================  ===================  ===================  ===================  ===================
flop insertion                  268.5 to 344.1 ps    277.2 to 321.4 ps    263.0 to 304.3 ps    259.6 to 297.7 ps
SRAM insertion                  324.4 to 342.9 ps    286.4 to 318.0 ps    281.8 to 302.0 ps    266.3 to 294.5 ps
mean                            323.5 ps             303.4 ps             286.4 ps             280.7 ps
clock-pin slew, typical         32.5 ps              32.7 ps              30.1 ps              30.1 ps
port registers from the mean    45.1 ps              48.2 ps              39.2 ps              33.5 ps
H-tree levels                   4                    3                    4                    4
==============================  ===================  ===================  ===================  ===================

The release stays inside the window of 250 to 320 ps. The bank misses it at the late end by
1.4 ps: 37 registers lie above 320 ps and 172 above 318 ps, all under the east second-level
buffer ``clkbuf_2_3_0_clk`` and 154 of them on two leaf buffers (``clkbuf_leaf_45_clk`` and
``clkbuf_leaf_40_clk``, 20 loads each, 47 ps edges). The latest is ``u_outbound_through`` at
321.4 ps. The early end has 27 ps to spare, so the whole
bank would fit if its tree were about 5 ps faster. The port registers come within 48.2 ps
of the mean, close to the limit of 50 ps.

Not checked
-----------

* The bank's tree step in the flow (``do-cts`` on the copied placement, 2 threads) had not
  finished its setup repair when this record was written, so its hold buffers, its area
  after the tree step and its figures after repair are not given. Its setup repair stood
  at -255.1 ps on a gate clone's enable in ``u_ingress_through`` after 760 moves.
* The release's tree step in the flow was not run, only its try.
* A second pass of the wide-net split, on the halves that still span over 60 um, failed
  in its script and was not measured.
* Every figure is an estimate from placement parasitics. The fast corner, the shift mode and
  the project's check (``make clock-tree``) were not run.
