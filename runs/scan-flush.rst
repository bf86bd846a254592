Scan flush, placed partitions
=============================

``scripts/scan_flush.sh`` traced and shifted every chain of the placed bank (bank
placement 2, commit ff31c3d) and the placed release (release placement 4, commit ff31c3d),
with the ASAP7 cell models in Verilator, ``scan_en`` high and a PRBS15 sequence per chain.

=======  =====  ======  =========  ===================  ======
level    chain  length  inverting  buffers on the path  result
=======  =====  ======  =========  ===================  ======
bank     0      2719    yes        13                   pass
bank     1      2719    yes        35                   pass
bank     2      2719    yes        40                   pass
bank     3      2719    yes        43                   pass
release  0      4086    no         7                    pass
release  1      4086    no         46                   pass
release  2      4086    no         20                   pass
release  3      4087    yes        18                   pass
=======  =====  ======  =========  ===================  ======

The traced chains hold every scan flop of the stitch reports (10,876 in the bank and 16,345
in the release). With ``--break`` the script cuts one scan input in its copy of the netlist,
and the run then fails::

    break: scan input of u_input/g_entry\[0\].desc_word\[25\]$_DFF_P_ left open
    chain 1: length 2719, inverting, 143 of 256 bits wrong from bit 0, fail
    FAIL

The platform's flop and clock-gate models change in the same simulation step, so a flop
behind a clock gate took its neighbour's new value and a chain came out one flop short.
``scan_flush_flop.sv`` passes the flop output on one step later.

The partition stitch makes hops of up to 285 um in the bank, and it doesn't group flops by
clock gate, so shift paths cross gated and free branches.

Top, on the tree of top-r1
--------------------------

At the top a chain runs from a ``scan_in`` port into a partition's ``scan_in`` pin, through
the partition's own chain and out of its ``scan_out`` pin of the same bit, or, for chains 20
to 23, through the top's own flops. ``scripts/scan_flush.sh`` now takes the partitions'
databases after the top's: it traces each partition in its own database, goes on through
the partition with that chain's length and sense, and simulates the top's netlist with the
partitions' netlists. A partition chain that no scan input reaches, or one reached twice,
fails.

::

    scripts/scan_flush.sh build/top/results/asap7/reasm_top/base/4_cts.odb \
      build/bank/results/asap7/reasm_bank/base/3_place.odb \
      build/release/results/asap7/reasm_release/base/3_place.odb

The databases are the top's after the tree (5,350 hold buffers) and the placed partitions of
commit 41f96c2.

=====  ===============  ======  =========  ===========  ======
chain  through, chain   length  inverting  top buffers  result
=====  ===============  ======  =========  ===========  ======
0      u_bank0 0        3,132   no         16           pass
1      u_bank0 1        3,137   yes        16           pass
2      u_bank0 2        3,136   no         17           pass
3      u_bank0 3        3,137   yes        16           pass
4      u_bank1 0        3,132   no         8            pass
5      u_bank1 1        3,137   yes        8            pass
6      u_bank1 2        3,136   no         9            pass
7      u_bank1 3        3,137   yes        9            pass
8      u_bank2 0        3,132   no         15           pass
9      u_bank2 1        3,137   yes        16           pass
10     u_bank2 2        3,136   no         16           pass
11     u_bank2 3        3,137   yes        16           pass
12     u_bank3 0        3,132   no         8            pass
13     u_bank3 1        3,137   yes        7            pass
14     u_bank3 2        3,136   no         7            pass
15     u_bank3 3        3,137   yes        8            pass
16     u_release 0      4,087   yes        13           pass
17     u_release 1      4,083   yes        17           pass
18     u_release 2      4,087   yes        18           pass
19     u_release 3      4,088   no         12           pass
20     top's flops      1,250   no         520          pass
21     top's flops      1,250   no         207          pass
22     top's flops      1,250   no         243          pass
23     top's flops      1,249   yes        202          pass
=====  ===============  ======  =========  ===========  ======

All 24 chains pass: 71,512 flops in the chains, 4,999 of them the top's own, and "top
buffers" counts the buffers and inverters at the top only. With ``--break`` the middle flop
of chain 20 loses its scan input, and the run fails:

::

    break: scan input of u_ingress/stage_beat\[289\]$_DFF_P_ left open
    chain 20: length 1250, non-inverting, 131 of 256 bits wrong from bit 1, fail
    FAIL

Each run took 72 minutes (44 to build, 27 to shift 4,344 cycles) on a full machine.

Flat, the top is four banks, the release and its own cells, some 440,000 cells. Verilator
had not finished its front end after 54 minutes, nor Icarus its compile after 29, while
Icarus took 24 minutes for the release alone. Each partition is therefore verilated once,
as a hierarchical block (``hier_block``), and the blocks are built one at a time, since in
parallel make verilated each block twice into one folder and the C++ build then failed. The
loop warnings (``UNOPTFLAT``) that the block boundaries cause are waived.

The first attempt, on the placed top, also showed that the top's stitch had left the tie and
buffer that drove ``scan_out[20]`` to ``[23]`` in place, on nets named like the ports, so the
written netlist had two drivers on each of those bits. ``flow/top/scan_stitch.tcl`` now
removes them, and in top-r1 they were taken out of ``4_cts.odb`` with the same code.

With Icarus, the release alone (placement of commit 41f96c2) passes all four chains (4,087,
4,083, 4,087 and 4,088 flops).

Not run: the routed top, and the partitions after their own trees.
