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

![The routed top, run top-r10: four banks (blue), the release (green), the top's own cells in the west strip and repeaters along the spine and the channel (orange)](runs/pictures/top-r10-final.png)

The specification is doc/plan.rst, the ports and rules are in doc/interface.rst, the review
table is doc/design_review.rst and the run records are in runs/.

Status
------

The design is **not signed off**. The figures below come from the layouts of commit 1a6da2c:
bank-r15 and top-r10, built from a clean build folder on one machine, and release-r15 (commit
79c9d8e, whose release RTL and flow are unchanged since). Each level was judged by `signoff`
1.6d. The top's run went in three parts (every check but DRC and LVS, then LVS alone, then DRC alone). Later commits add three bench parts (two in commit c041ba3 and edgecells in commit 18addcd, none of which a layout needs) and otherwise change only documents, run records and signoff/pending.
Older figures name their run. Shift mode times every scan flop, because the shift constraints
hold the scan flops' SE pins rather than the scan_en port. `make signoff` builds and judges B0
as well as A0, and the top's clock nets keep their double spacing through routing.

Closed:

- Every bench run passes, in sign-off's bench at every level (15 of 15 items) and in
  `make sim` (12 of 12). Workload 0.9284 payload beats a cycle over 25,337 cycles, idle
  latency 16 cycles. Coverage passes at every level, and so do mutants, each level with its
  own draw: bank 30 of 30 and 17 of 20 (one more proved equivalent), release 28 of 30 and 19 of 20, top 27 of 30 (one set aside) and
  20 of 20. The survivors are listed under Open. The overlap run's edgecells part fails when
  a new first or last cell beside one island is taken from the wrong half, which we ran as
  the inverted conditions of classify's overlap_first_half and overlap_last_half (both
  passed every run before the part).
- The bank (bank-r15) routes clean (0 violations after 8 iterations) and passes routing, DRC,
  LVS, IR drop, clocks, equivalence, crossings and gate simulation, and meets hold at every
  corner. The RTL match passes, with 11 of 58,196 compare points resting on 20,000 random cycles rather than a proof. Its own checks pass for the Vt mix (11.4% SLVT), hold buffers (1.1%) and scan
  flush.
- The release (release-r15) routes clean and passes routing, DRC, LVS, IR drop, clocks,
  equivalence, the RTL match, crossings and gate simulation, and meets hold at every corner
  (+12.6 ps at the fast corner). Its own checks pass: SLVT 15.3%, hold buffers 5.7% of cell
  area, insertion 242.6 to 309.6 ps with 67.0 ps of skew, scan flush on all four chains.
- The top (top-r10) routes clean (0 violations after four iterations) and passes routing, DRC
  (468 sampled windows), LVS,
  IR drop with feed points on its own grid, clocks, equivalence, the RTL match, crossings and
  gate simulation, meets hold at every corner (+14.2 ps), and has no unconstrained endpoint.
  It flushes all 24 scan chains through both partitions (own check).
- CI from a clean clone of cf00e41 with an empty HOME passed in 12.1 minutes: design, bench
  (15 of 15), coverage and mutants PASS, every early run PARTIAL, the floorplan check 17 of 17.

Open:

- BANK SETUP. -90.7 ps at the slow corner after the Vt ECO (bank-r15), 422 endpoints, most
  in the writer's one-cycle compare landing (RAM read, beat rotation, byte compare and
  reduction). It needs pipeline stages in the writer. Insertion reaches 333.6 ps against the
  partition's 320.
- RELEASE. Setup -11.6 ps on 10 endpoints after the Vt ECO, from punt_tready into the punt
  output's clock gate, and slew over 120 ps on 380 pins.
- TOP (top-r10). Setup -46.7 ps on 10 endpoints (scan_in[18] across the die into the
  release's scan input), output setup -13.8 ps, slew over 120 ps on 211 pins, hold buffers
  12.5% of the top's own cell area. Global route still counts 1,391 overflowed edges, all in
  the column of cells that holds banks 0 and 2's east-edge pins, which the floorplan does not
  yet place by the rule it applies to the west edges; the detailed router cleared them.
- FLAT TIMING (own check). top-r10 read flat with bank-r15 and release-r15: setup -92.5 ps and skew 143.9 ps against 100 at the slow corner (106.6 ps at the fast one); insertion 554.2 ps is within 590 and hold is met (+6.1 ps at the fast corner). The 694 feedthrough registers of banks 0 and 2, whose inputs the top ties off, are stopped by clock gates held off in the functional mode, and no other sink is left without a clock.
- B0 is not built on this revision, and the hand-off was not run on it.
- Mutants: nine survivors. Bank draw: classify's done_step bit 1 and the reader's
  link_needed only move events by a few cycles that the interface leaves free (all 12 runs
  pass on each, with only cycle shifts in their logs), and the writer's cell_a_any term is
  equivalent by reading of the RTL (it matters only for a 513-cell segment, which every half
  punts NO_CELL). Release draw: the crossbar pointer's reset value, which only
  swaps the scanner ports of the first two runs after reset (the interface leaves the port to
  the block), the dropped-count gate's reset term, equivalent by reading of the RTL (the register adds a
  step that reset holds at 0), and bank 1's state write waiting for a first run, which moves
  one return by a cycle that no rule bounds. Top draw: the state queue's take_b at its ninth entry, which
  matters only when entries 0 to 7 are all taken by banks holding one state each, so it needs
  eight banks (equivalent by reading of the RTL), and bank 3's reader_waited and bank 2's
  data_read, which only hold a stored run's or a flush's RAM reads behind the writer's (all
  12 runs pass on each with the same run and record logs).
- The reference model's NO_CELL test charges a segment only the cells its flow does not yet
  hold, where the interface and the RTL charge every cell it spans. No bench case comes near
  the limit where the two differ, so the model is not checked there.
- Die areas stay over the goals: bank 42,900 against 37,000 um2, release 29,760 against
  24,000 um2, top 232,231 against 199,000 um2.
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
| accepted payload beats a cycle (workload) | at least 0.781 | 0.9284 | bench, 1a6da2c | met |
| idle first-beat latency | at most 24 cycles | 16 | bench, 1a6da2c | met |
| bench runs | all pass | 12 of 12 (`make sim`); sign-off's bench 15 of 15 items at every level | 1a6da2c and 18addcd, bank-r15, release-r15, top-r10 | met |
| coverage, lines and branches | 90% each | passes at every level (release: 100% of 405 lines and 140 branches) | bank-r15, release-r15, top-r10 | met |
| mutants | the command's bar (85% of all, 70% in control) | bank 30 of 30 and 17 of 20 (one more proved equivalent), release 28 of 30 and 19 of 20, top 27 of 30 and 20 of 20; nine survivors listed | bank-r15, release-r15 (bench of 1a6da2c), top-r10 (bench of c041ba3) | met, survivors open |
| setup at placement, 1.0 GHz, slow corner | WNS at least -50 ps | bank -77.3 ps, release +5.1 ps | bank-r15, release-r15 | open in the bank |
| setup at sign-off, slow corner | WNS 0 | bank -90.7 ps on 422 endpoints; release -11.6 ps on 10; top -46.7 ps on 10 (outputs -13.8 ps); flat -92.5 ps (own check) | bank-r15, release-r15, top-r10 | open |
| hold at sign-off | 0 | met at every level and corner (top +14.2 ps, release +12.6 ps); flat met, +6.1 ps (own check) | bank-r15, release-r15, top-r10 | met |
| clock insertion, pin to every flop and SRAM | 250 to 320 ps inside a partition, 590 ps flat | routed and extracted: bank 269.5 to 333.6 ps, release 242.6 to 309.6 ps (own check); flat at most 554.2 ps (own check) | bank-r15, release-r15, top-r10 | open in the bank |
| clock skew | at most 100 ps | bank 64.1 ps, release 67.0 ps (own check); sign-off's clock checks pass at every level; flat 143.9 ps (own check) | bank-r15, release-r15, top-r10 | met in the partitions, open flat |
| SLVT share | at most 32% per level | bank 11.4%, release 15.3%, top 14.0% | bank-r15, release-r15, top-r10 | met |
| hold buffers | under 10% of cell area | bank 1.1%, release 5.7%, top 12.5% of its own 527 um2 | bank-r15, release-r15, top-r10 | open at the top |
| utilization | bank 52%, release 54% | bank 48.9% and release 47.7% placed | bank-r15, release-r15 | met at placement |
| outline | 1.8 times as wide as tall | 646.704 x 359.100 um (1.801) | top-r10 | met |
| global route | no overflow | bank 0, release 0, top 1,391 (M4, banks 0 and 2's east-edge pins) | bank-r15, release-r15, top-r10 | open at the top |
| detailed route | no violation | bank 0, release 0, top 0 | bank-r15, release-r15, top-r10 | met |
| LVS | clean | bank and release clean; top clean (the partitions traced to their pins) | bank-r15, release-r15, top-r10 | met |
| DRC, the deck's sampled windows | no marker | bank and release pass; top passes in 468 windows | bank-r15, release-r15, top-r10 | met |
| static IR drop | 3% per rail (1.5% at the top) | pass at every level | bank-r15, release-r15, top-r10 | met |
| cells | estimate 22,000 bank, 19,000 release, 12,000 top | bank 118,093 and release 67,747 placed, within sign-off's size bar | bank-r15, release-r15 | met by the size check |
| scan | four chains per partition, 24 in all | bank-r15 and release-r15 flush on all four chains; the top flushes all 24 chains through them | bank-r15, release-r15, top-r10 | met |
| reset | no control output unknown after reset | Icarus four-state check passes (`make reset-xcheck`) | 1a6da2c | met |
| B0 ECO | signed off | not built on this revision | none | open |

Test command
------------

```
make ci THREADS=8
```

It runs `signoff run signoff/reasm_top.toml --only lock,design,bench,coverage,mutants` on
the top, the bank through global placement with its constraint, macro and supply checks,
`signoff run --early` on every level, and the floorplan check. `.ci/run` calls it after
installing what it needs. From a clean clone of cf00e41, with an empty HOME, it passed in
12.1 minutes: design, bench, coverage and mutants PASS (the top's draw leaves the same three
survivors as before), every early run PARTIAL, and the floorplan check 17 of 17. The commits
after it change only this README.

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
