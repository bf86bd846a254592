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

![The revised top at global route, run top-p12: four banks (blue), the release (green), the top's own cells in the west strip and repeaters along the spine and the channel (orange)](runs/pictures/top-p12.png)

The specification is doc/plan.rst, the ports and rules are in doc/interface.rst, the review
table is doc/design_review.rst and the run records are in runs/.

Status
------

The design is **not signed off**. Its RTL was revised after the first full pass (runs
bank-r5, release-r7 and top-r7, all on commit e6e8780's flow and the RTL of c710dc7), whose
top could not be routed. The revision's reason is top-r7's global route (20,184 overflowed
edges, 16,884 on M6) and flat clock insertion (1,244 ps against 590). Every wide bus that
ran along a top channel now passes through the neighbouring bank in a registered
feedthrough, the ingress buffer moved into the banks with 20 credits shared by the whole
block, and config for the release travels through bank 1's punt class (review rows R21 to
R23). Figures of the first pass below name their run; they are of the old RTL. The figures
of the revised RTL come from runs built from the flow of commits up to ca893ec (bank-r12,
release-r13, top-p12); each names its run and commit. Since bank-r9 the bank's RTL has three
timing changes that keep its cycle behaviour except where noted: the writer registers
whether a cell differs beside its byte mask, the reader registers the writer's task on its
way in, and the reader's current task loads in the cycle after a pop (one cycle more per
task, workload 0.9211 to 0.9179 beats a cycle).

Closed on the revised RTL:

- Specification, interface notes, review table R1 to R23 and the message model (two banks,
  one behind a feedthrough, and a config beat for the release; three sizes pass, 19 to 25
  million states each).
- All twelve bench runs pass, with new cases for one bank alone at one beat a cycle through
  a feedthrough, resets with beats in the feedthroughs, config through a feedthrough,
  continuation beats of another bank and 40 release config reads behind a punt stall (R21).
  Workload 0.9179 payload beats a cycle, idle latency 16 cycles (sign-off's bench at
  ca893ec; 0.9211 at d827c63, runs/credits-n20.rst).
- The sign-off groups lock, design, bench, coverage and mutants pass on the top's
  configuration at ca893ec and 459b710; the same three mutants survive and are listed as open weaknesses
  of the bench. The four-state reset check passes at 52b3b5a.
- The revised release routes clean with its inputs beside the spine (release-r13: 0 router
  violations after 11 iterations, where release-r11 left 1,540): global placement is held to
  half the rows over its input pin fields. Its recorded sign-off run passes routing, DRC,
  LVS, clocks (skew 44.9 ps), IR drop, equivalence, gate simulation and mutants.
- The scripted timing ECO on a routed partition now helps: one round on release-r8 took
  setup from -48.2 to -41.2 ps, hold TNS from -2,428 to -22 ps and transitions over the
  limit from 595 to 77 (runs/eco-t2.rst; eco-t1 had lost 204 ps of setup to delay cells
  that it timed without wire).
- With the die-facing budgets and the repair after global route, the release passes output
  setup (release-r11 and release-r13).
- CI from a clean clone of 46e2d07 with an empty HOME passed in 11.1 minutes (bench,
  coverage, mutants, every early run, and the floorplan check 17 of 17 on the revised bank).
- The revised bank routes globally with no overflow, at placement and after the tree
  (bank-r9: data RAMs paired by word half, outbound groups below the SRAM row; bank-r6 had
  964 and 1,369 overflowed tracks and never finished global route).
- The top routes globally with no overflow on the tree-step views of the moved pins
  (top-p12) as on the placed views before (top-p11), and every crossing keeps more than 248 ps
  of setup slack. The top's clock rule reaches its nets after the tree (59 nets, top-p11).
- Clock trees: on the revised placements the bank's flops sit 277 to 321 ps and its SRAMs 286
  to 318 ps after its clock pin (clock-c3, placement parasitics), clock slew at most 33 ps at
  the typical corner. The routed revised release (release-r8, extracted) has its registers at
  241.0 to 299.4 ps and passes sign-off's clock check whole. the top's designed trunk
  reaches the partitions' pins at 237 to 255 ps and the top's flops at 534 to 583 ps
  (top-p11).

Open:

- BANK SETUP. The revised bank routes globally with no overflow (bank-r9 to bank-r12), and
  bank-r9 routed in detail to 7 violations. Its setup is open: -164.8 ps after the tree and
  -248.3 ps at global route (bank-r12, ca893ec). The registered compare flag, task and current
  task took the reader's task gates off the worst paths (runs/bank-r10.rst to bank-r12.rst);
  what is left is the writer's one-cycle compare landing (RAM read, beat rotation, byte
  compare and reduction), its RAM write path and the free list's early queue, all at about
  25 levels. They need pipeline stages in the writer, with the bench run again. Placements at
  different thread counts differed by 82 ps (bank-r11 at 8 threads -61.2 ps, bank-r12 at 5
  threads -143.0 ps). No sign-off run of the revised bank exists.
- RELEASE. release-r13's recorded sign-off (build tree at ca893ec, layout of 1998c00): SIGNOFF
  FAIL, 21 passed, failing routing, DRC and LVS only because their pending rows said they
  would (those rows are removed); setup -31.6 ps on the release's reset, whose one register
  drives every synchronous reset in the release (848 ps of buffered wire); hold -15.8 ps fast
  on rst_n into that register, which had 150 ps inside when the layout was built (reset and
  scan now take a crossing's 600 ps outside, commit e5ac12a); slew over 120 ps on 337 pins
  (runs/release-r13.rst). Commit 459b710 gives each unit of the release its own reset
  register, all loaded from ``rst_n`` in the same cycle and kept apart in synthesis (the bench
  passes and the release synthesizes with its 13 copies); no layout of it exists yet.
- The bank's and the top's rows in signoff/pending still come from the first pass where no
  recorded run of the revised level exists, and their recorded runs in runs/signoff.csv are
  those of bank-r5 and top-r7.
- The top on the routed views of the revised partitions: detailed route, LVS, DRC, IR drop,
  flat timing and sign-off. On the tree-step views of the moved pins it routes globally with
  no overflow and every crossing keeps over 248 ps of setup slack (top-p12).
- The release's clock branch at the top is 254.3 ps against 240 ps (top-p12).
- No top run has been routed with its clock rule: top-p11 and top-p12 took it off at global
  route, which the flow no longer does.
- The scripted timing ECO (flow/eco.mk) is not part of ``make signoff``. A round on
  release-r13 took setup to -19.1 ps, met hold at both corners and left 34 transitions over
  the limit, but the router left 1,540 violations on its new repeaters in the crossbar band,
  so that layout was not signed off (runs/release-r13.rst).
- Die areas: the revised bank is 258.336 x 157.680 um (40,734 um2) and the release about
  26,300 um2 at the outlines that keep 1% of cell area for B0 under 52% and 54%, against
  the goals of 37,000 and 24,000 um2; the goals assumed about 6% more cells, while the 20-beat
  input buffer that one bank alone needs adds about 3,800 flops a bank.
- B0 (flow/b0.mk) and the hand-off views (flow/handoff.mk) are scripted and were tried only
  on placed databases or a small design; no B0 run exists.
- ``signoff/pending`` lists every miss with its figure.

Limitations of the design, as the specification states them: bytes that a stored run has
sent, or a straight-through run once it has returned, are dropped and counted without a
comparison, three or more alternating misaligned flows in one bank fall to about 0.5 beats
a cycle, a punt port held off long enough stops ingress for the whole block through the
credits, and ``FREE_EVEN`` and ``FREE_ODD`` read low for at least a cycle per kept cell after a
long straight-through run returns.

Targets and results
-------------------

| target | limit | measured | run or commit | state |
|---|---|---|---|---|
| accepted payload beats a cycle (workload) | at least 0.781 | 0.9179 | bench, ca893ec | met |
| idle first-beat latency | at most 24 cycles | 16 | bench, ca893ec | met |
| bench runs | all pass | 12 of 12, one bank alone at 1.000 beats a cycle | bench, ca893ec | met |
| coverage, lines and branches | 90% each | top 99.7% and 98.9%; bank 99.6% and 98.5%; release 100% and 100% | a4e7392; bank-r2 on da0331e; release-r4 | met |
| mutants | the command's bar | top configuration passes, 3 survivors listed (runs/credits-n20.rst); release passes (release-r13, 93.3%); bank configuration not run on the revised RTL | ca893ec | met at the top and the release |
| setup at placement, 1.0 GHz, slow corner | WNS at least -50 ps | bank -36.1 ps, release +1.4 ps, top -0.4 ps (placement repair) | bank-r5, release-r7, top-r7 | met |
| setup at sign-off, slow corner | WNS 0 | bank -208.5 ps (outputs -111.5 ps; revised bank -248.3 ps at global route, bank-r12, not routed); release -31.6 ps on its reset fanout, outputs pass (release-r13); top -338.6 ps on the views; flat -338.6 ps | bank-r5, bank-r12, release-r13, top-r7 | open |
| hold at sign-off | 0 | bank -82.1 ps slow, -52.7 ps fast (revised bank-r9 -38.3 ps in the flow's report); release -5.4 ps slow, -15.8 ps fast, one endpoint (release-r13); top -36.1 ps slow, -122.5 ps fast on the views; flat -159.9 ps slow, -156.1 ps fast | bank-r5, release-r13, top-r7 | open |
| clock insertion, pin to every flop and SRAM | 250 to 320 ps inside a partition, 590 ps flat | estimates on placement: bank 277.2 to 321.4 ps, release 259.6 to 297.7 ps (clock-c3); top pins 237.2 to 254.7 ps, top flops 533.6 to 582.9 ps (top-p11); routed first pass: flat 1,244.2 ps (top-r7) | clock-c3, top-p11 | open |
| clock skew | at most 100 ps | bank 136.6 ps, release 98.1 ps; flat 523.1 ps | bank-r5, release-r7, top-r7 flat | open |
| SLVT share | at most 32% per level | bank 8.2%, release 18.6% (release-r8), top 12.8% (routed) | bank-r5, release-r7, top-r7 | met |
| hold buffers | under 10% of cell area | bank 1.6%, release 2.2% (release-r8), top 5.9% (routed) | bank-r5, release-r7, top-r7 | met |
| utilization | bank 52%, release 54% | release 52.8% routed (release-r8, revised RTL); bank 49.2% placed (bank-r6), not routed; first pass 57.3% and 59.4% placed | release-r8, bank-r6 | met in the release, open in the bank |
| outline | 1.8 times as wide as tall | 553.392 x 307.260 um (1.801) | top-r7 | met |
| channels | at most 12 um | 1.056 to 11.736 um | top-r7 routed | met |
| global route | no overflow | revised bank 0 (bank-r9 to bank-r12; bank-r6 failed with GRT-0116); revised release 0 (release-r13); top 0 on the tree-step views (top-p12; top-r7 20,184) | bank-r12, release-r13, top-p12 | met |
| detailed route | no violation | revised bank 7 after 20 iterations (bank-r9, run without the repair hook); revised release 0 with its inputs beside the spine (release-r13; release-r11 1,540); top 6,899 after five iterations (top-r7) | bank-r9, release-r13, top-r7 | met in the release, open elsewhere |
| LVS | clean | bank clean (bank-r5, first pass); release clean (release-r13); top 68 shorts, no open, partitions traced to their pins | bank-r5, release-r13, top-r7 | open at the top |
| DRC, the deck's sampled windows | no marker | bank passes (bank-r5, first pass); release passes (release-r13); top 553 markers in 12 rules, 409 of them M6 bends | bank-r5, release-r13, top-r7 | open at the top |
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
installing what it needs. From a clean clone of 459b710, with an empty HOME, it passed in
16.7 minutes on a machine busy with flow runs: bench, coverage and mutants PASS, every early
run PARTIAL, the floorplan check 17 of 17 (18 of 18 on a placed bank, whose check of the
outbound pins' height fails on bank-r8's placement). The commits after it change only the
README, runs/ and signoff/pending.

Other targets:

| target | what it does |
|---|---|
| `make sim` | the twelve bench runs in Verilator, one verdict line each |
| `make model` | the two Murphi models (outside CI, about 7 minutes at 4 threads; needs the Debian package `rumur`) |
| `make -f flow/partitions.mk bank-place` | bank synthesis, floorplan and placement (likewise `release-place`) |
| `make -f flow/partitions.mk bank-cts bank-grt bank-route bank-final bank-supply-eco` | the bank's later steps one at a time (likewise for the release); `bank-clock-eco` is the scripted ECO stage that bank-r4e ran on a database built before the trunk rule's minimum width; `bank-timing-eco` and `release-timing-eco` repair a routed partition's last misses in rounds (runs/eco-t1.rst; not yet used by any build) |
| `make -f flow/top.mk bank-abstract release-abstract top-place` | partition views and the top through placement, then `top-cts`, `top-grt`, `top-route`, `top-final` and `top-supply-eco` |
| `make reset-xcheck`, `make scan-flush`, `make vt-mix`, `make hold-buffers`, `make clock-tree` | the project's own checks of what the sign-off command does not measure |
| `make signoff` | every level from a clean checkout to GDS and B0's ECO on each (flow/b0.mk), the sign-off command on every level of both and the project's own checks on each, flat timing included; the top's run peaks at about 44 GB, so a machine of 47 GB needs swap for it |
| `make flat-timing` | the top's and both partitions' final netlists and extractions read flat in sta, both modes at both corners, with insertion and skew |

Tools
-----

The project needs these installed tools: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`, default /opt/orfs/flow), Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD, KLayout, Python 3 and, for `make model`, rumur from Debian.
