Top sign-off 5e: the whole run, LVS included
============================================

top-r5's routed top, unchanged, with its GDS merged again on bank-r4e's GDS (the bank
after its clock-wire ECO) and release-r5's: ``make -f flow/top.mk top-step STEP=gds`` in
the ``s9`` work tree, whose ``build/bank`` holds bank-r4e and whose ``build/signoff`` holds
bank-r4e's sign-off run. The bank's views were written again from bank-r4e (one corner a
session): the LEF is unchanged, and the clock-tree path arcs are 5 to 7 ps shorter.

First attempt
-------------

``signoff run signoff/reasm_top.toml --record -j 8`` at commit 2d69361 (19:13 UTC), with
a release router run of 6 threads and two global routes beside it: 51 minutes
in, the sign-off process grew from about 12 GB to 41.7 GB within a minute and the kernel's
out-of-memory killer stopped it. A probe then merged the top with the partitions' cells left
empty: sign-off refuses that (``gds/cells``: "reasm_bank is not drawn as in its library"),
so the top's GDS must hold the partitions as drawn. A 40 GB swap file was added to the
machine (``/var/cache/swapfile``, not part of the project), and nothing else ran beside the
second attempt but a release experiment at 4 threads and flat timing.

The whole run
-------------

``signoff run signoff/reasm_top.toml --record -j 8`` at commit 5c8ffe0, 20:12 to 21:28 UTC:
**SIGNOFF OPEN**, 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical,
levels. The sign-off process peaked at 43.8 GB resident with 6 GB in swap, in the LVS step
(2,748 s); DRC took 4,383 s. Figures in ``runs/signoff.csv``.

=============  ===========================================================================
check          result
=============  ===========================================================================
passed         lock, placement, size, grid, structure, design, parasitics, corners,
               crossings, macros, equiv, bench, exceptions, gatesim, constrained, power,
               sdc, coverage, rtl, mutants, goals
lvs            6 of 7 items pass: no open, every port labelled, wells tapped, cells as in
               their libraries; 51 shorts, VDD to VSS among them, the clock nets
               ``clknet_1_0_1_clk_regs`` and ``clknet_2_2_0_clk_regs``, ``reset_release``
               and ``reset_top`` each joined to other nets. The partitions are traced to
               their pins and not checked inside.
routing        9,333 markers, as top-r5 (6,598 M6 shorts, 701 V6 cut spacing, 529 M7 shorts)
drc            18 rules, 913 markers in 348 of 1,736 windows (top-r5: 936)
ir             VSS 1.70% (11.9 mV at ``wire21230``, 116.6, 158.0 um) against 1.5%; VDD
               within
levels         the bank's own run (bank-r4e) judged this GDS and says OPEN; the release
               has no run of its own in this work tree
slack          as top-r5: setup -485.6 ps slow (``reset_common`` into ``reset_top``);
               hold -124.6 ps fast (``rst_n`` into ``reset_common``) and -54.4 ps slow;
               output hold -26.5 ps
clocks         as top-r5: port-register skew 223.6 ps slow, clock slew 64.6 ps typical
electrical     as top-r5: 807 slew pins at the slow corner, 1,309 unbuffered ports
=============  ===========================================================================

Power and IR drop
-----------------

This run found bank-r4e's own run and counts each bank copy with its 51.33 mW: the top's
power is 223.7 mW on the workload (top-r5's record: 18.4 mW, which counted no partition
power, since no partition's run stood in that work tree). The release is still counted by
its Liberty view alone. VSS drop rose from 1.54% to 1.70% with it; the place of the worst
drop is the same.

Flat timing
-----------

``make flat-timing`` with bank-r4e's netlist and extraction, release-r5's and top-r5's:

=====  ======  ==========  ==========  =============  ========
mode   corner  setup ps    hold ps     insertion ps   skew ps
=====  ======  ==========  ==========  =============  ========
func   slow    -485.6      -173.1      1,288.6        524.1
func   fast    -81.3       -160.6      809.5          347.1
shift  slow    +6,425.0    -174.1      1,288.6        524.1
shift  fast    +6,623.0    -164.0      809.5          347.1
=====  ======  ==========  ==========  =============  ========

(top-r5 on bank-r4: slow hold -169.9 ps, fast hold -158.0 ps.) Scan flush was not run
again: no netlist changed.
