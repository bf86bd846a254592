Tullamore-REASM
===============

Tullamore-REASM is the TCP segment reassembly engine of a 2x200GbE inline
intrusion-prevention chip, one instance per direction. It takes segments from the
connection tracker on a 256-bit credit link, keeps 1,024 flows in order in four bank
partitions, and releases contiguous runs with each flow's saved DFA state through a
4-to-2 crossbar to two pattern-scanner ports. Segments it can't keep go to the slow path on
an AXI4-Stream punt port. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts and the project's own floorplan, pin, macro, power-grid and scan
scripts.

![The routed top, run top-r5: four banks (blue), the release (green), the top's own cells in the margins, the spine and the channels (orange), clock cells (red)](runs/pictures/top-final.png)

The specification is doc/plan.rst, the ports and rules are in doc/interface.rst, the review
table is doc/design_review.rst and the run records are in runs/.

Status
------

Figures below come from bank-r4e (bank-r4, a clean build of main at commit 9263431, after
the clock-wire ECO stage of commit 77e19cc), release-r5 (a clean build at 9263431, eight
router iterations) and top-r5e (top-r5's routed top, built on the partitions' routed views
with the flow of commit 1e5d8a2 and five router iterations, merged on bank-r4e's GDS), all
on the frozen RTL. Sign-off runs name their commit. A figure that comes from another run
names it. The design is **not signed off**. The release's flow changed after release-r5
(state RAMs in the east corners, global route with the bank's reserves, the router's own
iteration limit); release-r6 on that flow was still routing at this commit (see Open).

RTL freeze: the RTL of commit c710dc7 is frozen. From here on, every RTL change needs a
reason from a report, a review row or a failing test. No RTL has changed since.

Closed:

- Specification, interface notes, review table R1 to R20, two Murphi models (both pass) and
  the reference model.
- Full RTL at every level. CONFLICT is built: a changed retransmission of bytes already
  sent on a last-wins port is punted CONFLICT, its buffered bytes are flushed and the flow
  turns slow, with or without new bytes in it.
- All twelve bench runs pass. The workload reaches 0.819 payload beats a cycle and the idle
  latency is 17 cycles. Each level's bench runs all twelve tests. Coverage passes at
  every level: 99.7% of lines and 98.9% of branches at the top, 99.6% and 98.5% at the
  bank's level, 100% and 100% at the release's.
- Mutants pass at every level: the top catches 28 of 30 and 20 of 20 in control logic, the
  bank's level 30 of 30 and 18 of 20, the release's 28 of 30 and 20 of 20 (commit a4e7392).
  The top's survivors 5 and 28 only delay a reader access by a cycle. The release's change
  only the order in which the crossbar binds banks after a grant on port 1, or hold open
  the clock gate of a counter that then adds zero. The bank's two control survivors make
  the reader wait for a link cycle it does not use, and guard a stored range of 513 cells,
  which the pool of 512 can't hold.
- Every level is routed to GDS and has a whole `signoff run --record` run, every check
  included, in runs/signoff.csv, each SIGNOFF OPEN with every miss on the pending list:
  bank-r4e (commit 18c3be0, 23 passed), release-r5 (commit c469f5e, 21 passed) and the top,
  top-r5e (commit 5c8ffe0, 21 passed, LVS included). rtl, equiv, gatesim, bench, coverage,
  mutants and power pass at every level. The top's run needed a swap file on the 47 GB
  machine: it peaked at 43.8 GB with 6 GB swapped out in its LVS step.
- The bank's layout (bank-r4e): the router ends at 0 violations, and sign-off's routing,
  DRC and LVS checks pass. bank-r4's last markers were on M5 clock wires at double width,
  which the kit's deck does not allow where they meet a via stack or the clock pin; the
  clock trunk rule now keeps double spacing on M5 at the minimum width (double width and
  spacing on M6), and a scripted ECO stage (`bank-clock-eco`) rerouted the routed bank's
  trunk nets under it.
- The top's grid and macros: the top's M6 straps stand at the partitions' M6 supply heights
  and each of the release's 57 VDD and 57 VSS M6 pins is joined to the channel strap beside
  it, and sign-off's grid check passes on the routed top, as does its macro check now that
  the top is built on the partitions' routed views (top-r5).
- Scan flush through the four chains of each routed partition and through all 24 chains
  of the routed top with its routed partitions (top-r5: 1,252 to 4,086 flops a chain). The
  four-state reset check passes. SLVT share and hold-buffer area are within their limits
  at every level, and the top's floorplan check passes 92 of 92 rules (top-r5).
- Flat timing times every register in both modes (top-r5: 0 of 72,856 unclocked).

Open:

- LVS at the top: 51 shorts, VDD to VSS among them, and no open (top-r5e); they come from
  the router's unfinished shorts. The partitions are traced to their pins and not checked
  inside; the bank's own run passes LVS and DRC on the same GDS, the release's has 304
  shorts (release-r5).
- Detailed route. The bank's router ends at 0 violations (bank-r4e). The release's ends at
  14,693 after eight (release-r5), almost all in one band across its middle, y 100 to
  200 um beside the RAM column, where global route saw no overflow; LVS finds 304 shorts
  there. Global route with the bank's reserves showed why: 10,020 overflowed tiles in that
  band, all vertical, where the RAM column took a quarter of the width from the crossbar's
  wiring. With the RAMs moved into the east corners the same global route has none
  (release-r6, runs/release-r6.rst); release-r6's detailed route was still running at this
  commit. The top's ends at 7,469 after five (top-r5; top-r2 100,687 after
  two), 6,372 of them over the west ends of banks 0 and 2, mostly M6 shorts, and none over
  the release; sign-off's routing check counts 9,333 markers.
- Global route at the top: 20,613 overflowed edges (top-r5; top-r3 55,097). None lies over
  the release any more: the state-return and credit inputs, which enter on its east and
  north edges where no row stands, are left out of hold repair, and their hold is left to
  the tree (-108.3 ps after the tree step). The overflow now lies at the spine's west end,
  which holds the ingress's stage register and its control: the nets that do not fit there
  cross the west ends of banks 0 and 2, where the partitions leave no capacity below M7.
- Clock trees. Inside a partition insertion reaches 430.1 ps (bank-r4e) and 417.9 ps
  (release-r5) against 320, with 124.6 and 131.6 ps of skew. At the top the tree is
  balanced to the partitions' insertion with delay buffers: the partitions' clock pins come
  at 498 to 600 ps and the top's flops at about 1,030 ps at the slow corner (top-r4's
  tree, which top-r5 repeats), so flat insertion reaches 1,288.6 ps and flat skew 524.1 ps against 590 and
  100 (top-r5e flat).
- Clock wires: the plan's double width can't be drawn in the kit. Its deck forbids any M5
  to M7 shape whose width across is an even multiple of the layer's minimum (M5.W.3 to
  M7.W.3), and the width tables allow nothing between one and five times the minimum; the
  double-width wires broke those rules on M5 (bank-r4) and M6 (release-r6). The trunk rule
  now keeps the minimum width with double spacing on M5 and M6 in the partitions' trunk
  nets (flow of commit e6e8780). The top's clock nets carry no rule at all: the top's
  `assign_ndr -all_clocks` (flow/top/post_cts.tcl) gives it to none of them (no net
  carries it in top-r6's DEF), so the top's double spacing is not built.
- Timing. Flat, the slow corner misses setup by 485.6 ps (the top's reset register into
  reset_top, over a routed reset wire of 96.8 fF that the router took round the west end's
  congestion) and hold by 173.1 ps; the fast corner misses hold by 160.6 ps (top-r5e flat,
  on bank-r4e). Inside the partitions: bank setup -197.3 ps and hold -83.1 ps (bank-r4e), release setup
  -375.1 ps and hold -123.7 ps (release-r5; setup -126.1 ps in release-r4). The release's
  worst path goes from input 3's punt buffer near its south end to the punt arbiter at its
  north end and back within one cycle, over two long wires (0.26 and 0.34 ns).
- Electrical: slew misses at every level, 807 pins at the top (top-r5, reset_top's D
  worst); scan ports reach their flops without a buffer in both partitions (the flow buffers
  ports before global placement, and the chains are stitched after it), and 1,309 of the
  top's ports meet logic with no buffer (the flow leaves them unbuffered).
- The bank has 76,322 cells at sign-off, buffers and ties aside, against the size bar of
  66,000 and the requirements' estimate of 22,000.
- Placed utilization is 57% to 59% in the partitions against 52% and 54%, because repair
  adds cells after the floorplan is sized.
- ``signoff/pending`` lists every miss with its figure.

Limitations of the design, as the specification states them: bytes that a returned run has
already sent are dropped and counted without a comparison, three or more alternating
misaligned flows in one bank fall to about 0.5 beats a cycle, a punt port held off long
enough stops ingress for the whole block through the credits, and ``FREE_EVEN`` and
``FREE_ODD`` read low for one cycle per kept cell after a long straight-through run returns.

Targets and results
-------------------

| target | limit | measured | run or commit | state |
|---|---|---|---|---|
| accepted payload beats a cycle (workload) | at least 0.781 | 0.819; 0.823 for two interleaved flows of one bank | bench, d9ec977 | met |
| idle first-beat latency | at most 24 cycles | 17 | bench, d9ec977 | met |
| bench runs | all pass | 12 of 12 | bench, d9ec977; every level's sign-off run | met |
| coverage, lines and branches | 90% each | top 99.7% and 98.9%; bank 99.6% and 98.5%; release 100% and 100% | a4e7392; bank-r2 on da0331e; release-r4 | met |
| mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20; bank 30 of 30 and 18 of 20; release 28 of 30 and 20 of 20 | a4e7392 | met |
| setup at placement, 1.0 GHz, slow corner | WNS at least -50 ps | bank -36.1 ps, release -28.9 ps, top -0.3 ps | bank-r4, release-r5, top-r4 (top-r5's placement) | met |
| setup at sign-off, slow corner | WNS 0 | bank -197.3 ps (outputs -128.9 ps); release -375.1 ps (outputs -83.1 ps); top -485.6 ps on the views; flat -485.6 ps | bank-r4e, release-r5, top-r5e | open |
| hold at sign-off | 0 | bank -83.1 ps slow, -54.0 ps fast; release -123.7 ps slow, -90.1 ps fast; top -54.4 ps slow, -124.6 ps fast on the views; flat -173.1 ps slow, -160.6 ps fast | bank-r4e, release-r5, top-r5e | open |
| clock insertion, pin to every flop and SRAM | at most 320 ps inside a partition, 590 ps flat | bank 305.5 to 430.1 ps, release 286.3 to 417.9 ps; flat 1,288.6 ps | bank-r4e, release-r5, top-r5e flat | open |
| clock skew | at most 100 ps | bank 124.6 ps, release 131.6 ps; flat 524.1 ps | bank-r4e, release-r5, top-r5e flat | open |
| SLVT share | at most 32% per level | bank 8.2%, release 20.4%, top 12.9% (routed) | bank-r4 (netlist as bank-r4e), release-r5, top-r5 | met |
| hold buffers | under 10% of cell area | bank 1.6%, release 1.9%, top 4.6% (routed) | bank-r4, release-r5, top-r5 | met |
| utilization | bank 52%, release 54% | 57.3% and 59.4% placed (52% and 54% at the floorplan) | bank-r4, release-r5 | open |
| outline | 1.8 times as wide as tall | 553.392 x 307.260 um (1.801) | top-r5 | met |
| channels | at most 12 um | 1.056 to 11.736 um | top-r5 routed | met |
| global route | no overflow | bank 0; release 0 with its own reserves, 10,020 with the bank's (release-r5), 0 with the bank's and the RAMs in the corners (release-r6); top 20,613 | bank-r4, release-r5, release-r6, top-r5 | open for the top |
| detailed route | no violation | bank 0 (bank-r4e; 43 after 20 iterations in bank-r4), release 14,693 after eight, top 7,469 after five | bank-r4e, release-r5, top-r5 | open |
| LVS | clean | bank clean; release 304 shorts (from the router's shorts); top 51 shorts, no open, partitions traced to their pins (run with a swap file, 43.8 GB peak) | bank-r4e, release-r5, top-r5e | open |
| static IR drop, SRAM power | 3% per rail (1.5% at the top); 2.0, 1.4, 0.9 mW | bank and release within their limits; top VSS 1.70% against 1.5% with each bank at its own run's 51.33 mW (top-r5's 1.54% counted no partition power), VDD within | bank-r4e, release-r5, top-r5e | open |
| cells | estimate 22,000 bank, 19,000 release, 12,000 top | bank 76,322 at sign-off (buffers and ties aside), 84,419 synthesized | bank-r4e | open |
| scan | four chains per partition, 24 in all | every routed level flushes on all its chains, the top's 24 through the routed partitions | bank-r4, release-r5, top-r5 | met |
| reset | no control output unknown after reset | Icarus four-state check passes | d002bee | met |

Test command
------------

```
make ci THREADS=8
```

It runs `signoff run signoff/reasm_top.toml --only lock,design,bench,coverage,mutants` on
the top, the bank through global placement with its constraint, macro and supply checks,
`signoff run --early` on every level, and the floorplan check. `.ci/run` calls it after
installing what it needs. From a clean clone of bca1f57, with an empty HOME, it passed in
11 minutes: bench, coverage and mutants PASS, every early run PARTIAL, the floorplan check
16 of 16. The commits after it change only the README, runs/ and signoff/pending.

Other targets:

| target | what it does |
|---|---|
| `make sim` | the twelve bench runs in Verilator, one verdict line each |
| `make model` | the two Murphi models (outside CI, about 7 minutes at 4 threads; needs the Debian package `rumur`) |
| `make -f flow/partitions.mk bank-place` | bank synthesis, floorplan and placement (likewise `release-place`) |
| `make -f flow/partitions.mk bank-cts bank-grt bank-route bank-final bank-supply-eco bank-clock-eco` | the bank's later steps one at a time (likewise for the release, which has no clock-wire ECO) |
| `make -f flow/top.mk bank-abstract release-abstract top-place` | partition views and the top through placement, then `top-cts`, `top-grt`, `top-route`, `top-final` and `top-supply-eco` |
| `make reset-xcheck`, `make scan-flush`, `make vt-mix`, `make hold-buffers`, `make clock-tree` | the project's own checks of what the sign-off command does not measure |
| `make signoff` | every level from a clean checkout to GDS (the bank's clock-wire ECO included), the sign-off command on each level and the project's own checks, flat timing included; the top's run peaks at about 44 GB, so a machine of 47 GB needs swap for it |
| `make flat-timing` | the top's and both partitions' final netlists and extractions read flat in sta, both modes at both corners, with insertion and skew |

Tools
-----

The project needs these installed tools: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`, default /opt/orfs/flow), Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD, KLayout, Python 3 and, for `make model`, rumur from Debian.
