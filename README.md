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

![The routed top, run top-r2: four banks (blue), the release (green), the top's own cells in the margins, the spine and the channels (orange), clock cells (red)](runs/pictures/top-final.png)

The specification is doc/plan.rst, the ports and rules are in doc/interface.rst, the review
table is doc/design_review.rst and the run records are in runs/.

Status
------

Figures below come from the first full pass: runs bank-r2 and release-r3 on the RTL of
commit c710dc7, release-r4 on the same RTL with the synthesis of commit 3724e0c, and top-r2
on bank-r2 and release-r3, routed to GDS in this pass. Sign-off runs name their commit. A
figure that comes from another run names it. The design is **not signed off**.

RTL freeze: the RTL of commit c710dc7 is frozen. From here on, every RTL change needs a
reason from a report, a review row or a failing test. No RTL has changed since.

Closed:

- Specification, interface notes, review table R1 to R20, two Murphi models (both pass) and
  the reference model.
- Full RTL at every level. CONFLICT is built: a changed retransmission of bytes already
  sent on a last-wins port is punted CONFLICT, its buffered bytes are flushed and the flow
  turns slow, with or without new bytes in it.
- All twelve bench runs pass. The workload reaches 0.819 payload beats a cycle and the idle
  latency is 17 cycles. Each level's bench now runs all twelve tests. Coverage passes at
  every level: 99.7% of lines and 98.9% of branches at the top, 99.6% and 98.5% at the
  bank's level, 100% and 100% at the release's.
- Mutants pass at every level: the top catches 28 of 30 and 20 of 20 in control logic, the
  bank's level 30 of 30 and 18 of 20, the release's 28 of 30 and 20 of 20 (commit a4e7392).
  The top's survivors 5 and 28 only delay a reader access by a cycle. The release's change
  only the order in which the crossbar binds banks after a grant on port 1, or hold open
  the clock gate of a counter that then adds zero. The bank's two control survivors make
  the reader wait for a link cycle it does not use, and guard a stored range of 513 cells,
  which the pool of 512 can't hold.
- Every level is routed to GDS (bank-r2, release-r3 and release-r4, top-r2). The bank and
  the release have whole `signoff run --record` runs in runs/signoff.csv, both SIGNOFF OPEN:
  19 and 21 checks pass and every miss is on the pending list (bank-r2 on commit da0331e,
  release-r4 on de680cf).
- The RTL comparison and gate-level simulation of the release pass (release-r4). Both
  failures of release-r3 came from the project's own flow and bench: synthesis had widened
  small arrays and so renamed their registers, and the bench judged the outputs while the
  first reset shifted the chains.
- Scan flush through the four chains of each routed partition and through all 24 chains
  of the routed top with its routed partitions. The four-state reset check passes. SLVT
  share and hold-buffer area are within their limits at every level, and the top's
  floorplan check passes 92 of 92 rules.

Open:

- The top's whole sign-off run. Three runs were stopped by the kernel's out-of-memory
  killer in their DRC and LVS stage: two at 21.6 and 24.2 GB beside other runs, the third
  at 44.8 GB alone on the machine of 47 GB. 27 checks had reported: grid, macros,
  electrical, slack (hold and output hold), clocks and routing miss, and the rest pass,
  among them rtl, equiv, gatesim, bench, coverage, mutants and power. runs/signoff.csv has
  no row for the top, and its DRC, LVS and IR drop stand in signoff/pending, the LVS
  row as a limit of the sign-off command on this machine: an LVS-only run grew to 47.9 GB
  and was stopped the same way. The top's own checks, scan flush and flat timing have run.
- Detailed route. The first full pass stops the router after two iterations, which left
  6,397 violations in the bank, 30,346 in the release (release-r4) and 100,687 in the top.
  The release's north-south crossing needs more vertical tracks than M3 and M5 give at its
  width. Most of the top's lie over the release, on M6, V6 and M7, where the top's supply
  straps meet the release's pins and the nets to its east and north pins pass between
  them. LVS shorts and DRC follow from them at every level.
- The release's supply is an island at the top: the M7 straps over it meet the top's grid
  nowhere else, since the release spans the die's height, and sign-off's grid and macro
  checks find ``u_release/VDD`` and ``VSS`` cut off. The top needs straps above M7 or a
  grid link north and south of the release.
- Clock trees. Inside a partition insertion reaches 431 ps (bank) and 432 ps (release)
  against 320, with 124 and 151 ps of skew. At the top the partitions' clock pins come at
  374 to 466 ps against 240, and the top's flops at up to 1,197 ps, so flat insertion
  reaches 1,257 ps and flat skew 614 ps against 590 and 100.
- Timing. Flat, the slow corner misses setup by 1,353 ps (the top's reset register into an
  ingress clock gate's enable, whose net drove 140 fF with a 3.2 ns edge) and hold by
  250 ps (input ports into the top's edge registers). Inside the partitions: bank setup
  -187.3 ps and hold -84.2 ps, release setup -126.1 ps and hold -153.3 ps (release-r4).
  The top's tree step now runs repair_design, which took the tree step's setup from
  -203.0 to -162.1 ps in a trial (top-c1), not yet routed.
- Electrical: slew misses at every level, 2,394 pins at the top (the ingress gate enables).
- The top's placement and tree read the partitions' clock-tree views; the routed views
  differ in their LEF obstructions, which sign-off's macro check flags for the bank.
- The bank has 76,322 cells at sign-off, buffers and ties aside, against the size bar of
  66,000 and the requirements' estimate of 22,000.
- Placed utilization is 57% to 59% in the partitions against 52% and 54%, because repair
  adds cells after the floorplan is sized.
- The flat check's shift mode leaves 57,356 registers untimed, those behind clock gates
  whose test enable the mode holds at 1 (OpenSTA passes no edge through them). Sign-off
  times them at each level.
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
| setup at placement, 1.0 GHz, slow corner | WNS at least -50 ps | bank -36.1 ps, release -26.3 ps, top +0.5 ps | bank-r2, release-r4, top-r2 | met |
| setup at sign-off, slow corner | WNS 0 | bank -187.3 ps (outputs -129.6 ps); release -126.1 ps (outputs -114.1 ps); flat -1,353.5 ps | bank-r2, release-r4, top-r2 flat | open |
| hold at sign-off | 0 | bank -84.2 ps slow, -55.3 ps fast; release -153.3 ps slow, -112.0 ps fast; top -127.1 ps on the views; flat -249.5 ps slow | bank-r2, release-r4, top-r2 | open |
| clock insertion, pin to every flop and SRAM | at most 320 ps inside a partition, 590 ps flat | bank 306 to 431 ps, release 281 to 432 ps; flat 1,257 ps | bank-r2, release-r4, top-r2 flat | open |
| clock skew | at most 100 ps | bank 124 ps, release 151 ps; flat 614 ps | bank-r2, release-r4, top-r2 flat | open |
| SLVT share | at most 32% per level | bank 8.2%, release 20.2%, top 12.7% (routed) | bank-r2, release-r4, top-r2 | met |
| hold buffers | under 10% of cell area | bank 1.6%, release 2.1%, top 8.6% (routed) | bank-r2, release-r4, top-r2 | met |
| utilization | bank 52%, release 54% | 57.3% and 59.3% placed (52% and 54% at the floorplan) | bank-r2, release-r4 | open |
| outline | 1.8 times as wide as tall | 553.392 x 307.260 um (1.801) | top-r2 | met |
| channels | at most 12 um | 1.056 to 11.736 um | top-r2, routed | met |
| global route | no overflow | bank 0, release 0, top 61,411 | bank-r2, release-r4, top-r2 | open for the top |
| detailed route | no violation | bank 6,397, release 30,346, top 100,687 after two iterations | bank-r2, release-r4, top-r2 | open |
| LVS | clean | bank 310 shorts, release 955 shorts (from the router's shorts); top not reported | bank-r2, release-r4 | open |
| static IR drop, SRAM power | 3% per rail; 2.0, 1.4, 0.9 mW | bank and release within their limits; top not reported, the release's supply cut off at the top | bank-r2, release-r4, top-r2 | open |
| cells | estimate 22,000 bank, 19,000 release, 12,000 top | bank 76,322 at sign-off (buffers and ties aside), 84,419 synthesized | bank-r2 | open |
| scan | four chains per partition, 24 in all | every routed level flushes on all its chains, the top's 24 through the routed partitions | bank-r2, release-r4, top-r2 | met |
| reset | no control output unknown after reset | Icarus four-state check passes | d002bee | met |

Test command
------------

```
make ci THREADS=8
```

It runs `signoff run signoff/reasm_top.toml --only lock,design,bench,coverage,mutants` on
the top, the bank through global placement with its constraint, macro and supply checks,
`signoff run --early` on every level, and the floorplan check. `.ci/run` calls it after
installing what it needs. From a clean clone of 5a19d68 it passed in 23 minutes: bench,
coverage and mutants PASS, every early run PARTIAL, the floorplan check 16 of 16. The
commits after it change only the README and the wording of two rows of signoff/pending.

Other targets:

| target | what it does |
|---|---|
| `make sim` | the twelve bench runs in Verilator, one verdict line each |
| `make model` | the two Murphi models (outside CI, about 7 minutes at 4 threads; needs the Debian package `rumur`) |
| `make -f flow/partitions.mk bank-place` | bank synthesis, floorplan and placement (likewise `release-place`) |
| `make -f flow/partitions.mk bank-cts bank-grt bank-route bank-final bank-supply-eco` | the bank's later steps one at a time (likewise for the release) |
| `make -f flow/top.mk bank-abstract release-abstract top-place` | partition views and the top through placement, then `top-cts`, `top-grt`, `top-route`, `top-final` and `top-supply-eco` |
| `make reset-xcheck`, `make scan-flush`, `make vt-mix`, `make hold-buffers`, `make clock-tree` | the project's own checks of what the sign-off command does not measure |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level and the project's own checks, flat timing included |
| `make flat-timing` | the top's and both partitions' final netlists and extractions read flat in sta, both modes at both corners, with insertion and skew |

Tools
-----

The project needs these installed tools: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`, default /opt/orfs/flow), Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD, KLayout, Python 3 and, for `make model`, rumur from Debian.
