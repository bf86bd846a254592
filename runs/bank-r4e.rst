Bank clock-wire ECO on bank-r4
==============================

bank-r4's routed database, its GDS and its views, rebuilt by one scripted stage,
``make -f flow/partitions.mk bank-clock-eco THREADS=8`` (flow of commit 77e19cc), in a copy
of bank-r4's ``build/bank``. No cell moves and the netlist is unchanged; only clock trunk
wires, one scan-enable net and the fill cells are laid again.

Why
---

bank-r4's sign-off run failed drc and routing only on M5 clock wires at double width: the
deck's "M5 may not bend" (6 markers) and "M5 horizontal width may not be an even integer
multiple of its minimum width" (3), and 25 routing markers, 24 of them where the ``clk``
port's double-width wire leaves its minimum-width pin on the south edge (x 115.1 um). The
other two places were short M5 stubs of 0.048 um width between a VIA45 and a VIA56, on
``clknet_0_clk`` and ``clknet_2_2_0_clk``, with the router's minimum-area patch at the
default width beside them (read in ``6_final.def``).

Attempts
--------

1. ``clk`` at the default rule, the two tree nets routed again at double width, fill cells
   in place: the router stopped with DRT-1231, no access point on the SE pin of
   ``u_classify.snapshot_next[112]``, a net that was not touched.
2. As 1, with the fill cells removed first and placed again after: the same pin, the same
   stop.
3. As 2, and that pin's net (``net55262``, scan enable) routed again too: 9 router markers,
   all "Rect Only" on M5 of the two tree nets, at new stubs of the same kind.
4. The rule's M5 width set to the minimum, double spacing kept on M5 and M6 and double width
   on M6, all 12 trunk nets and ``net55262`` routed again: **0 violations** after five
   iterations (54, 1, 1, 1, 0).

Attempt 4 is the committed stage (``flow/common/clock_wire_eco.tcl``), and
``flow/common/post_cts.tcl`` now builds the rule that way from the start, in both
partitions. It took 22 minutes at 8 threads (router peak 16.3 GB)::

    [INFO FLW-1103] clock wire ECO: clock_double on M5 from 0.048 to 0.024 um wide, spacing 0.048 um
    [INFO FLW-1108] clock wire ECO: net55262 on u_classify.snapshot_next\[112\]$_DFF_P_/SE is routed again
    [INFO FLW-1110] clock wire ECO: 13 nets routed again, 12 of them under clock_double

The stage then streams the GDS again and extracts ``6_final.spef`` again
(``flow/common/extract_spef.tcl``). Views written from it (``make -f flow/top.mk
bank-abstract``, one corner a session): the LEF is unchanged, and the clock-tree path arcs
came out 5 to 7 ps shorter (slow corner: minimum 302.9 to 297.8 ps, maximum 427.9 to
420.5 ps).

Sign-off
--------

``signoff run signoff/reasm_bank.toml --record -j 6`` on commit 18c3be0 (the pending list
without the bank's routing and drc rows) ended **SIGNOFF OPEN** after 50 minutes: 23
passed; open: size, slack, clocks, electrical. Figures in ``runs/signoff.csv``.

=============  ===========================================================================
check          result
=============  ===========================================================================
passed         lock, placement, design, structure, grid, crossings, macros, equiv, lvs (7 of
               7), parasitics, corners, bench, coverage, routing (6 of 6), exceptions,
               constrained, sdc, power, gatesim, drc (3 of 3, 68 of 336 windows), ir,
               mutants, rtl
slack          setup -197.3 ps at the slow corner (``u_writer.job[419]`` into
               ``u_outbound.ob_data[245]``, 2,239 of 27,591 endpoints; bank-r4 -195.9);
               output setup -128.9 ps (``ob_keep[17]``, 337 of 343); hold -83.1 ps slow,
               -63.4 typical and -54.0 fast, ``scan_in[1]`` into the reset register's scan
               input first (bank-r4: -84.9 and -55.9)
clocks         port-register skew 60.0 ps at the slow corner (30 of 671 port registers over
               50 ps), clock slew 103.8 ps at the typical corner (49 pins over 60 ps)
electrical     slew over 120 ps on 586 pins at the slow corner (worst ``place42443/A``,
               343 ps), and 7 scan ports meet their flops with no buffer between
size           76,322 cells, buffers and ties aside, against 66,000
=============  ===========================================================================

With drc and lvs both passing on this GDS, the top's sign-off takes the bank as a checked
macro (see top-r5e).
