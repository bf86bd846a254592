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

![The routed top, run top-r7: four banks (blue), the release (green), the top's own cells in the margins, the spine and the channels (orange), clock cells (red)](runs/pictures/top-final.png)

The specification is doc/plan.rst, the ports and rules are in doc/interface.rst, the review
table is doc/design_review.rst and the run records are in runs/.

Status
------

Figures below come from bank-r5, release-r7 and top-r7, all built from a clean checkout
with the flow of commit e6e8780 on the frozen RTL (the top placed on the partitions'
routed views, one corner a session), and each with a whole `signoff run --record` run:
bank-r5 on commit 34db846, release-r7 on 6a420d4 and top-r7 on a23b696. A figure that comes
from another run names it. The design is **not signed off**.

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
  included, in runs/signoff.csv, with every miss on the pending list: bank-r5 SIGNOFF OPEN
  (23 passed), release-r7 SIGNOFF OPEN (24 passed) and top-r7 SIGNOFF OPEN (21 passed).
  rtl, equiv, gatesim, bench, coverage, mutants and power pass at every level. The top's run needs a
  swap file on a 47 GB machine (top-r5e peaked at 43.8 GB in its LVS step).
- Both partitions' layouts are clean: the router ends at 16 violations in the bank, which
  the supply ECO's strap-end trim clears, and at none in the release, and sign-off's
  routing, DRC and LVS checks pass at both (bank-r5, release-r7), with no ECO stage. The
  release's state RAMs now stand in the east corners (release-r6): down the middle they
  took a quarter of the width from the crossbar's wiring, and release-r5 had left 14,693
  router violations and 304 LVS shorts there.
- The top's grid and macros: the top's M6 straps stand at the partitions' M6 supply heights
  and each of the release's 57 VDD and 57 VSS M6 pins is joined to the channel strap beside
  it; sign-off's grid and macro checks pass on the routed top (top-r7).
- Scan flush through the four chains of each routed partition (bank-r5, release-r7) and
  through all 24 chains of the routed top with its routed partitions (top-r7: 1,252 to
  4,086 flops a chain). The four-state reset check passes. SLVT share and hold-buffer area
  are within their limits at every level, and the top's floorplan check passes 92 of 92
  rules (top-r7).
- Flat timing times every register in both modes (top-r7: 0 of 72,856 unclocked).

Open:

- The top's routing: the router ends at 6,899 violations after five iterations (top-r7;
  top-r5 7,469), and sign-off's routing check counts 8,678 markers, 6,442 of them M6
  shorts. Global route leaves 20,184 overflowed edges, 16,884 on M6: the partitions leave
  the top no capacity below M7, M7 runs north-south, and the spine's west end, which holds
  the ingress's stage register and its control, can't hold all its east-west nets.
  LVS finds 68 shorts, VDD to VSS among them, and no open (top-r7); they come from the
  router's unfinished shorts. The deck's DRC fails 12 rules in its 348 sampled windows,
  553 markers, 409 of them M6 bends, all in the top's own wiring (top-r7; top-r5e 913 in
  18 rules). The partitions are traced to their pins at the top and pass LVS and DRC in
  their own runs; the top's levels check stays open while their own runs say OPEN.
- Clock trees. Inside a partition insertion reaches 443.3 ps (bank-r5) and 401.0 ps
  (release-r7) against 320, with 136.6 and 98.1 ps of skew. At the top the tree is
  balanced to the partitions' insertion with delay buffers, so the top's flops come at
  about 1,000 ps at the slow corner, and flat insertion reaches 1,244.2 ps with 523.1 ps of
  skew, against 590 and 100 (top-r7 flat).
- Clock wires: the plan's double width can't be drawn in the kit. Its deck forbids any M5
  to M7 shape whose width across is an even multiple of the layer's minimum (M5.W.3 to
  M7.W.3), and the width tables allow nothing between one and five times the minimum; the
  double-width wires broke those rules on M5 (bank-r4) and M6 (release-r6). The trunk rule
  now keeps the minimum width with double spacing on M5 and M6 in the partitions' trunk
  nets (flow of commit e6e8780). The top's clock nets carry no rule at all: the top's
  `assign_ndr -all_clocks` (flow/top/post_cts.tcl) gives it to none of them (no net
  carries it in top-r6's or top-r7's DEF), so the top's double spacing is not built.
- Timing. Flat, the slow corner misses setup by 338.6 ps (the top's reset register into
  reset_top) and hold by 159.9 ps, and the fast corner misses hold by 156.1 ps; in shift
  mode hold misses by 164.2 and 160.7 ps (top-r7 flat, on bank-r5 and release-r7). Inside
  the partitions: bank setup -208.5 ps and hold -82.1 ps slow, -52.7 ps fast (bank-r5),
  release setup -135.9 ps and hold -89.3 ps slow, -65.7 ps fast (release-r7). At the top,
  on the views, setup -338.6 ps (reset_common into reset_top, over a reset wire that the
  router took round the west end's congestion) and hold -122.5 ps at the fast corner
  (top-r7).
- Electrical: slew misses at every level, 847 pins at the top (top-r7, reset_top's D
  worst); scan ports reach their flops without a buffer in both partitions (the flow buffers
  ports before global placement, and the chains are stitched after it), and 1,309 of the
  top's ports meet logic with no buffer (the flow leaves them unbuffered).
- Static IR drop at the top: VSS 1.69% against 1.5% (top-r7), in the west column's spine,
  with each partition at its own run's power (top 255.3 mW in all).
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
| setup at placement, 1.0 GHz, slow corner | WNS at least -50 ps | bank -36.1 ps, release +1.4 ps, top -0.4 ps (placement repair) | bank-r5, release-r7, top-r7 | met |
| setup at sign-off, slow corner | WNS 0 | bank -208.5 ps (outputs -111.5 ps); release -135.9 ps (outputs -22.9 ps); top -338.6 ps on the views; flat -338.6 ps | bank-r5, release-r7, top-r7 | open |
| hold at sign-off | 0 | bank -82.1 ps slow, -52.7 ps fast; release -89.3 ps slow, -65.7 ps fast; top -36.1 ps slow, -122.5 ps fast on the views; flat -159.9 ps slow, -156.1 ps fast | bank-r5, release-r7, top-r7 | open |
| clock insertion, pin to every flop and SRAM | at most 320 ps inside a partition, 590 ps flat | bank 306.7 to 443.3 ps, release 302.9 to 401.0 ps; flat 1,244.2 ps | bank-r5, release-r7, top-r7 flat | open |
| clock skew | at most 100 ps | bank 136.6 ps, release 98.1 ps; flat 523.1 ps | bank-r5, release-r7, top-r7 flat | open |
| SLVT share | at most 32% per level | bank 8.2%, release 20.2%, top 12.8% (routed) | bank-r5, release-r7, top-r7 | met |
| hold buffers | under 10% of cell area | bank 1.6%, release 1.6%, top 5.9% (routed) | bank-r5, release-r7, top-r7 | met |
| utilization | bank 52%, release 54% | 57.3% and 59.4% placed (52% and 54% at the floorplan) | bank-r5, release-r7 | open |
| outline | 1.8 times as wide as tall | 553.392 x 307.260 um (1.801) | top-r7 | met |
| channels | at most 12 um | 1.056 to 11.736 um | top-r7 routed | met |
| global route | no overflow | bank 0; release 0 (the bank's reserves, RAMs in the corners; 10,020 with the RAM column, release-r5); top 20,184 | bank-r5, release-r7, top-r7 | open for the top |
| detailed route | no violation | bank 16, all cleared by the supply ECO's strap-end trim (sign-off's routing check passes); release 0; top 6,899 after five iterations (8,678 markers in sign-off's check) | bank-r5, release-r7, top-r7 | open for the top |
| LVS | clean | bank clean; release clean; top 68 shorts, no open, partitions traced to their pins | bank-r5, release-r7, top-r7 | open for the top |
| DRC, the deck's sampled windows | no marker | bank and release pass; top 553 markers in 12 rules, 409 of them M6 bends | bank-r5, release-r7, top-r7 | open for the top |
| static IR drop, SRAM power | 3% per rail (1.5% at the top); 2.0, 1.4, 0.9 mW | bank and release within their limits; top VSS 1.69% against 1.5%, VDD within | bank-r5, release-r7, top-r7 | open for the top |
| cells | estimate 22,000 bank, 19,000 release, 12,000 top | bank 76,322 at sign-off (buffers and ties aside), 84,419 synthesized | bank-r5 | open |
| scan | four chains per partition, 24 in all | every routed level flushes on all its chains, the top's 24 through the routed partitions | bank-r5, release-r7, top-r7 | met |
| reset | no control output unknown after reset | Icarus four-state check passes | d002bee | met |

Test command
------------

```
make ci THREADS=8
```

It runs `signoff run signoff/reasm_top.toml --only lock,design,bench,coverage,mutants` on
the top, the bank through global placement with its constraint, macro and supply checks,
`signoff run --early` on every level, and the floorplan check. `.ci/run` calls it after
installing what it needs. From a clean clone of a23b696, with an empty HOME, it passed in
13 minutes: bench, coverage and mutants PASS, every early run PARTIAL, the floorplan check
16 of 16. The commits after it change only the README, runs/ and signoff/pending.

Other targets:

| target | what it does |
|---|---|
| `make sim` | the twelve bench runs in Verilator, one verdict line each |
| `make model` | the two Murphi models (outside CI, about 7 minutes at 4 threads; needs the Debian package `rumur`) |
| `make -f flow/partitions.mk bank-place` | bank synthesis, floorplan and placement (likewise `release-place`) |
| `make -f flow/partitions.mk bank-cts bank-grt bank-route bank-final bank-supply-eco` | the bank's later steps one at a time (likewise for the release); `bank-clock-eco` is the scripted ECO stage that bank-r4e ran on a database built before the trunk rule's minimum width |
| `make -f flow/top.mk bank-abstract release-abstract top-place` | partition views and the top through placement, then `top-cts`, `top-grt`, `top-route`, `top-final` and `top-supply-eco` |
| `make reset-xcheck`, `make scan-flush`, `make vt-mix`, `make hold-buffers`, `make clock-tree` | the project's own checks of what the sign-off command does not measure |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level and the project's own checks, flat timing included; the top's run peaks at about 44 GB, so a machine of 47 GB needs swap for it |
| `make flat-timing` | the top's and both partitions' final netlists and extractions read flat in sta, both modes at both corners, with insertion and skew |

Tools
-----

The project needs these installed tools: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`, default /opt/orfs/flow), Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD, KLayout, Python 3 and, for `make model`, rumur from Debian.
