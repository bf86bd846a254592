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

![The routed top, run top-r9: four banks (blue), the release (green), the top's own cells in the west strip and repeaters along the spine and the channel (orange)](runs/pictures/top-r9-final.png)

The specification is doc/plan.rst, the ports and rules are in doc/interface.rst, the review
table is doc/design_review.rst and the run records are in runs/.

Status
------

The design is **not signed off**. The figures below come from the layouts of commit 79c9d8e
(bank-r14, release-r15 and top-r9, built from a clean build folder on one machine and each
judged by a run of `signoff` 1.6d; the top's run was stopped by the out-of-memory killer
during DRC, and neither its DRC nor its LVS was judged). Later commits change the bank's RTL
(a segment without new bytes is charged no cell, commit 0cfae0f) and the bank's M5 strap
offset (commit db8862e), which no layout has yet, and otherwise only documents, run records,
signoff/pending and the top's IR feed points, which were written again from top-r9's placed
database. Older figures name their run. Shift mode times every scan flop, because the shift
constraints hold the scan flops' SE pins rather than the scan_en port. `make signoff` builds
and judges B0 as well as A0, and the top's clock nets keep their double spacing through
routing.

Closed:

- Every bench run passes, in sign-off's bench at every level (15 of 15 items) and in
  `make sim` (12 of 12). Workload 0.9284 payload beats a cycle over 25,337 cycles, idle
  latency 16 cycles. Coverage passes at every level (release-r15's run: 100% of 405 lines
  and 140 branches), and so do mutants, each level with its own draw: bank 30 of 30 and 17
  of 20 in control logic (one more proved equivalent), release 28 of 30 and 18 of 20, top 26
  of 30 (one set aside) and 20 of 20. The survivors are listed under Open.
- The release (release-r15) routes clean and passes routing, DRC, LVS, IR drop, clocks,
  equivalence, the RTL match, crossings and gate simulation, and meets hold at every corner
  (+12.6 ps at the fast corner). Its own checks pass: SLVT 15.3%, hold buffers 5.7% of cell
  area, insertion 242.6 to 309.6 ps with 67.0 ps of skew, scan flush on all four chains.
- The bank (bank-r14) passes IR drop, clocks, equivalence, crossings, gate simulation and
  the RTL match (11 of 58,196 compare points rest on 20,000 random cycles, not on a proof).
  Its own checks pass for the Vt mix (12.4% SLVT), hold buffers (1.5%) and scan flush. The Vt ECO took its setup from -198.4 to -116.2 ps (12,566 cells swapped).
- The top (top-r9) passes IR drop with feed points on its own grid, meets hold at every
  corner, and has no unconstrained endpoint. Gate simulation passes at every level, so the
  pending gatesim row is gone.
- CI from a clean clone of 79c9d8e with an empty HOME passed in 11 minutes: design, bench
  (15 of 15), coverage and mutants PASS, every early run PARTIAL, the floorplan check 17 of 17.

Open:

- BANK SETUP. -116.2 ps at the slow corner after the Vt ECO (bank-r14), 918 endpoints, in
  the writer's one-cycle compare landing (RAM read, beat rotation, byte compare and
  reduction). It needs pipeline stages in the writer. Hold misses by 0.8 ps at the fast
  corner on one input (bank_id[1]). Insertion reaches 365.1 ps against the partition's 320.
- BANK ROUTING. The router stalled at 361 violations and ended at 503 after 20 iterations
  (bank-r13: 42), all between VSS and east-edge pins. The M5 strap offset that cleared the
  west edge puts the last VSS strap at x 266.19 to 266.31 um, on the east pins' M4 tracks.
  LVS finds one short there, VSS to three igf_data pins, and DRC 6 rules.
- RELEASE. Setup -11.6 ps on 10 endpoints after the Vt ECO, from punt_tready into the punt
  output's clock gate, and slew over 120 ps on 380 pins.
- TOP (top-r9). Global route left 582 overflowed edges, 495 on M6, in the west strip beside
  banks 0 and 2, where the ingress nets meet the banks' west pins; the router ended at 314
  violations after its five iterations, and sign-off finds 297 M6 shorts there. top-r8 had
  no overflow on bank-r13's views, and the cause of the change is not traced. Setup -89.5 ps
  (scan_in[0] into bank 0), output setup -17.0 ps, slew over 120 ps on 263 pins, hold
  buffers 12.6% of the top's own cell area.
- FLAT TIMING (own check on top-r9 with both partitions): setup -145.9 ps, skew 177.2 ps
  against 100, and 694 sinks unclocked in the functional mode, a cause not traced.
- B0 is not built on this revision, and the hand-off was not run on it.
- Mutants: eleven survivors need sharper tests. Bank draw: classify's done_step bit 1, the
  reader's link_needed and the writer's cell_a_any. Release draw: the crossbar's round-robin
  bit 1, the dropped-count gate's reset term, a state port's write_take and a bank input's
  start_first. Top draw: the state queue's take_b, bank 3's reader_waited, a writer job word
  bit and the writer's data_read.
- Die areas stay over the goals: bank 43,180 against 37,000 um2, release 29,760 against
  24,000 um2.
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
| accepted payload beats a cycle (workload) | at least 0.781 | 0.9284 | bench, 79c9d8e | met |
| idle first-beat latency | at most 24 cycles | 16 | bench, 79c9d8e | met |
| bench runs | all pass | 12 of 12 (`make sim`); sign-off's bench 15 of 15 items at every level | 79c9d8e, bank-r14, release-r15, top-r9 | met |
| coverage, lines and branches | 90% each | 100% and 100% (405 lines, 140 branches); passes at every level | release-r15, bank-r14, top-r9 | met |
| mutants | the command's bar (85% of all, 70% in control) | bank 30 of 30 and 17 of 20, release 28 of 30 and 18 of 20, top 26 of 30 and 20 of 20; eleven survivors listed | bank-r14, release-r15, top-r9 | met, survivors open |
| setup at placement, 1.0 GHz, slow corner | WNS at least -50 ps | bank -106.0 ps, release +5.1 ps | bank-r14, release-r15 | open in the bank |
| setup at sign-off, slow corner | WNS 0 | bank -116.2 ps on 918 endpoints; release -11.6 ps on 10; top -89.5 ps on 8 (outputs -17.0 ps); flat -145.9 ps (own check) | bank-r14, release-r15, top-r9 | open |
| hold at sign-off | 0 | release and top met at every corner, flat met (+0.6 ps); bank -0.8 ps on one endpoint at the fast corner | bank-r14, release-r15, top-r9 | open in the bank |
| clock insertion, pin to every flop and SRAM | 250 to 320 ps inside a partition, 590 ps flat | routed and extracted: bank 295.2 to 365.1 ps, release 242.6 to 309.6 ps (own check); flat at most 582.8 ps (own check) | bank-r14, release-r15, top-r9 | open in the bank |
| clock skew | at most 100 ps | bank 70.0 ps, release 67.0 ps (own check); sign-off's clock checks pass at every level; flat 177.2 ps, with 694 sinks unclocked in the functional mode (own check) | bank-r14, release-r15, top-r9 | met in the partitions, open flat |
| SLVT share | at most 32% per level | bank 12.4%, release 15.3%, top 14.0% | bank-r14, release-r15, top-r9 | met |
| hold buffers | under 10% of cell area | bank 1.5%, release 5.7%, top 12.6% of its own 524 um2 | bank-r14, release-r15, top-r9 | open at the top |
| utilization | bank 52%, release 54% | bank 48.9% and release 47.7% placed | bank-r14, release-r15 | met at placement |
| outline | 1.8 times as wide as tall | 646.704 x 359.100 um (1.801) | top-r9 | met |
| global route | no overflow | bank 0, release 0, top 582 (495 on M6, west strip) | bank-r14, release-r15, top-r9 | open at the top |
| detailed route | no violation | bank 503 after 20 iterations; release 0; top 314 after five iterations | bank-r14, release-r15, top-r9 | met in the release, open elsewhere |
| LVS | clean | bank 1 short (VSS to three igf_data pins); release clean; top not judged (a run of LVS alone had not finished after 50 minutes) | bank-r14, release-r15, top-r9 | open |
| DRC, the deck's sampled windows | no marker | release passes; bank 6 rules at the east edge, where the router left its VSS shorts; top not judged (its run was stopped for memory) | bank-r14, release-r15, top-r9 | met in the release |
| static IR drop | 3% per rail (1.5% at the top) | pass at every level | bank-r14, release-r15, top-r9 | met |
| cells | estimate 22,000 bank, 19,000 release, 12,000 top | bank 120,002 and release 67,747 placed, within sign-off's size bar | bank-r14, release-r15 | met by the size check |
| scan | four chains per partition, 24 in all | bank-r14 and release-r15 flush on all four chains; the top flushes all 24 chains through them | bank-r14, release-r15, top-r9 | met |
| reset | no control output unknown after reset | Icarus four-state check passes (`make reset-xcheck`) | 79c9d8e | met |
| B0 ECO | signed off | not built on this revision | none | open |

Test command
------------

```
make ci THREADS=8
```

It runs `signoff run signoff/reasm_top.toml --only lock,design,bench,coverage,mutants` on
the top, the bank through global placement with its constraint, macro and supply checks,
`signoff run --early` on every level, and the floorplan check. `.ci/run` calls it after
installing what it needs. From a clean clone of 79c9d8e, with an empty HOME, it passed in
11 minutes on a machine busy with flow runs: design, bench, coverage and mutants PASS, every
early run PARTIAL, and the floorplan check 17 of 17. The commits after it change only
documents, run records, signoff/pending and the top's IR feed points.

Other targets:

| target | what it does |
|---|---|
| `make sim` | the twelve bench runs in Verilator, one verdict line each |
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
