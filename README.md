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

![The routed top, run top-r8: four banks (blue), the release (green), the top's own cells in the west strip and repeaters along the spine and the channel (orange)](runs/pictures/top-r8-final.png)

The specification is doc/plan.rst, the ports and rules are in doc/interface.rst, the review
table is doc/design_review.rst and the run records are in runs/.

Status
------

The design is **not signed off**. The figures below come from the layouts of commit 323f91b
(bank-r13, release-r14 and top-r8, each judged by a recorded run of `signoff` 1.6d);
later commits change only documents, run records and signoff/pending. Older figures name
their run. This revision of the bank's RTL mends a hang in the writer (a finish that waited
for a link RAM it kept busy itself), a freed tail cell that a queued job of its flow could
still link from, returns that took a hole-list slot of their own, a header pointer that lost
a cycle on packets of odd length, kept-cell frees that held up the writer, and stale bytes
counted for punted segments. Each has a test in the bench (parts hang, relinked, segments,
slowreturns, oddpackets, keptcells and stale, in the runs named in tests/cases/make_cases.py).
Shift mode now times every scan flop (the constraints hold the scan flops' SE pins instead of
the scan_en port, which had held every clock gate shut in the timer: 14,267 of the bank's
17,464 scan flops were unclocked in shift mode), `make signoff` builds and judges B0 too, and
the top's clock nets keep their double spacing through routing (58 nets in top-r8).

Closed:

- Eleven of the twelve bench runs pass. Workload 0.9170 payload beats a cycle, idle latency
  16 cycles (sign-off's bench at 323f91b). The hang, relinked, oddpackets and stale parts fail
  on the RTL of 021b79d and pass now, and keptcells fails with the reader's free chaining term
  inverted by hand.
- The release (release-r14) routes clean and passes routing, DRC, LVS, IR drop (0.44%),
  clocks (skew 55.6 ps, port skew 27.1 ps), equivalence and crossings, and meets hold at
  every corner, with a reset register per unit (release-r13's single one missed setup by
  31.6 ps). The own checks pass on it: SLVT 18.0%, hold buffers 3.8% of cell area,
  insertion 242.5 to 314.4 ps, scan flush on all four chains. After the Vt ECO
  (release-r14v) it meets setup at the slow corner by 13.0 ps, and DRC and LVS pass on the
  new GDS.
- The bank (bank-r13) passes DRC, IR drop, clocks, size and hold at every corner; its own
  checks pass for the Vt mix (8.9% SLVT), hold buffers (1.2%) and scan flush.
- The top on the routed partitions (top-r8) routes globally with no overflow and in detail to
  18 violations after five iterations (top-r7 on the first pass: 20,184 overflowed edges and
  6,899 violations). Its clock trunk reaches the banks' pins at 238.3 to 239.1 ps.
- CI from a clean clone of 66a7ae3 with an empty HOME passed in 15.6 minutes.

Open:

- BANK RATE. One bank alone does not take a new segment every second cycle with short
  segments: 48 flows of bank 0 in 32-byte segments reach 0.4445 segments a cycle (0.4842 with
  23-cycle returns), and in 64-byte segments 0.3751 (run returns, parts segments and
  slowreturns, against 0.5). Both limits are in the release: its DFA state RAM has one port
  with return writes first, and a run's first beat waits two cycles there for its state, so
  a far bank spends its 6 outbound credits in 8 cycles (Interface, "Bank rate"). The run
  fails, so sign-off's coverage, mutants and gate simulation are not judged. A mutant draw on
  a scratch copy of the bench without the two rate parts caught 25 of 30 and 20 of 20 in
  control logic, with the three older survivors left.
- BANK SETUP. -185.6 ps at the slow corner (bank-r13), 3,139 endpoints, in the writer's
  one-cycle compare landing (RAM read, beat rotation, byte compare and reduction), with its
  RAM write path and the free list's early queue close behind; output setup -83.2 ps. It needs
  pipeline stages in the writer. Insertion reaches 349.5 ps against the partition's 320.
- BANK ROUTING. The router left 42 violations after 20 iterations, all between VSS and pins
  on the bank's west edge (x 0.25 to 0.30 um), and LVS finds those 12 shorts.
- RELEASE. Slew over 120 ps on 529 pins. The -25.8 ps of setup on 9 endpoints is closed by
  the Vt ECO (release-r14v, 81 cells one flavour faster), but only slack, electrical, DRC and
  LVS were judged on it, and its views, the top and flat timing are not rebuilt from it
  (runs/release-r14v.rst).
- TOP (top-r8). Its sign-off run had judged everything but DRC when these figures were taken,
  so its verdict and record rows are missing (runs/top-r8.rst, signoff/pending). Setup
  -22.5 ps (scan_in into the release), hold -14.9 ps at the fast corner on the release's
  state-return inputs (96 endpoints), the release's clock pin at 258.9 ps against 240, two
  unconstrained feedthrough inputs (u_bank1/obf_info[7] and u_bank3/obf_info[7]), and the IR
  check's feed points, which lie off the grid of the new die.
- No B0 run, flat timing or hand-off exists for this revision. The scripted timing ECO
  (flow/eco.mk) is not part of ``make signoff``.
- Die areas: the bank is 162.00 um tall and the release follows it; both stay over the goals
  of 37,000 and 24,000 um2.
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
| accepted payload beats a cycle (workload) | at least 0.781 | 0.9170 | bench, 323f91b | met |
| idle first-beat latency | at most 24 cycles | 16 | bench, 323f91b | met |
| bench runs | all pass | 11 of 12; run returns fails its rate parts (one bank: 0.4445 segments a cycle in 32-byte segments, 0.3751 in 64-byte ones, against 0.5) | bench, 323f91b | open |
| coverage, lines and branches | 90% each | not judged while a bench run fails; top 99.7% and 98.9% at 8af4bfe's bench of twelve runs (before the rate parts) | 8af4bfe | open |
| mutants | the command's bar | not judged while a bench run fails; a scratch draw without the two rate parts caught 25 of 30 and 20 of 20 in control logic, three older survivors listed | 323f91b | open |
| setup at placement, 1.0 GHz, slow corner | WNS at least -50 ps | bank -83.0 ps, release 0.0 ps (placement repair) | bank-r13, release-r14 | open in the bank |
| setup at sign-off, slow corner | WNS 0 | bank -185.6 ps (outputs -83.2 ps); release +13.0 ps after the Vt ECO (release-r14 -25.8 ps on 9 endpoints); top -22.5 ps on 6 (outputs -1.4 ps); first-pass flat -338.6 ps (top-r7) | bank-r13, release-r14v, top-r8 | open |
| hold at sign-off | 0 | bank and release met at every corner; top -14.9 ps at the fast corner on the release's state-return inputs (96 endpoints) | bank-r13, release-r14, top-r8 | open at the top |
| clock insertion, pin to every flop and SRAM | 250 to 320 ps inside a partition, 590 ps flat | routed and extracted: bank 258.7 to 349.5 ps, release 242.5 to 314.4 ps (own check); the top's trunk at the banks' pins 238.3 to 239.1 ps and the release's 258.9 ps, top flops 535.9 to 597.8 ps after the tree (flow estimate); flat not measured on this revision | bank-r13, release-r14, top-r8 | open |
| clock skew | at most 100 ps | bank 90.8 ps, release 71.9 ps (own check); sign-off's clock checks pass in the bank and the release (release skew 55.6 ps) | bank-r13, release-r14 | met in the partitions, flat not measured |
| SLVT share | at most 32% per level | bank 8.9%, release 18.0%, top 14.6% | bank-r13, release-r14, top-r8 | met |
| hold buffers | under 10% of cell area | bank 1.2%, release 3.8%, top 12.5% of its own 527 um2 (the check now counts the mending's delay cells too) | bank-r13, release-r14, top-r8 | open at the top |
| utilization | bank 52%, release 54% | release 52.8% routed (release-r8, revised RTL); bank 49.2% placed (bank-r6), not routed; first pass 57.3% and 59.4% placed | release-r8, bank-r6 | met in the release, open in the bank |
| outline | 1.8 times as wide as tall | 553.392 x 307.260 um (1.801) | top-r7 | met |
| channels | at most 12 um | 1.056 to 11.736 um | top-r7 routed | met |
| global route | no overflow | bank 0, release 0, top 0 on the routed partitions | bank-r13, release-r14, top-r8 | met |
| detailed route | no violation | bank 42 after 20 iterations, all at west-edge pins against VSS; release 0; top 18 after five iterations | bank-r13, release-r14, top-r8 | met in the release, open elsewhere |
| LVS | clean | bank 12 shorts to VSS at west-edge pins; release clean; top 1 short through the router's V6 shorts beside bank 0 | bank-r13, release-r14, top-r8 | open |
| DRC, the deck's sampled windows | no marker | bank and release pass; top-r8's check was still running when these figures were taken (top-r7: 553 markers) | bank-r13, release-r14, top-r8 | met in the partitions |
| static IR drop, SRAM power | 3% per rail (1.5% at the top); 2.0, 1.4, 0.9 mW | bank and release pass (release 0.44%); the top's check stops on a feed point that lies off its new grid | bank-r13, release-r14, top-r8 | open for the top |
| cells | estimate 22,000 bank, 19,000 release, 12,000 top | bank 104,641 synthesized, within sign-off's size bar; release 51,134 synthesized | bank-r13, release-r14 | met by the size check |
| scan | four chains per partition, 24 in all | bank-r13 and release-r14 flush on all four chains; top-r8's flush of its 24 chains through them was still building when these figures were taken (top-r7 flushed all 24) | bank-r13, release-r14 | met in the partitions |
| reset | no control output unknown after reset | Icarus four-state check passes | 323f91b | met |

Test command
------------

```
make ci THREADS=8
```

It runs `signoff run signoff/reasm_top.toml --only lock,design,bench,coverage,mutants` on
the top, the bank through global placement with its constraint, macro and supply checks,
`signoff run --early` on every level, and the floorplan check. `.ci/run` calls it after
installing what it needs. From a clean clone of 66a7ae3, with an empty HOME, it passed in
15.6 minutes on a machine busy with flow runs: design PASS; bench, coverage and mutants OPEN
on the pending rows of the bank's segment rate (the run returns fails its rate parts); every
early run PARTIAL; the floorplan check 17 of 17. The commits after it change only the README,
runs/ and signoff/pending.

Other targets:

| target | what it does |
|---|---|
| `make sim` | the twelve bench runs in Verilator, one verdict line each (returns fails its rate parts) |
| `make model` | the two Murphi models (outside CI, about 7 minutes at 4 threads; needs the Debian package `rumur`) |
| `make -f flow/partitions.mk bank-place` | bank synthesis, floorplan and placement (likewise `release-place`) |
| `make -f flow/partitions.mk bank-cts bank-grt bank-route bank-final bank-supply-eco` | the bank's later steps one at a time (likewise for the release); `bank-clock-eco` is the scripted ECO stage that bank-r4e ran on a database built before the trunk rule's minimum width; `bank-timing-eco` and `release-timing-eco` repair a routed partition's last misses in rounds (runs/eco-t1.rst; not yet used by any build) |
| `make release-vt-eco` | the routed release's failing setup paths one Vt flavour faster, in place, then its GDS and extraction again (likewise `bank-vt-eco`; runs/release-r14v.rst) |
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
