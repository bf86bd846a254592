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

![The top after global route, run top-r2: four banks (blue), the release (green), the top's own cells in the margins, the spine and the channels (orange), the ingress buffer in the north and south margins on the west half](runs/pictures/top-grt.png)

The specification is doc/plan.rst, the ports and rules are in doc/interface.rst, the review
table is doc/design_review.rst and the run records are in runs/.

Status
------

Figures below come from the first full pass (runs bank-r2, release-r3 and top-r2 on the RTL
of commit c710dc7 and the flow of commit 14c5056, whose partitions' supply pins were
connected by the ECO stage of d002bee) unless a row names another run. The design is
**not signed off**.

RTL freeze: the RTL of commit c710dc7 is frozen. From here on, every RTL change needs a
reason from a report, a review row or a failing test.

Closed:

- Specification, interface notes, review table R1 to R20, two Murphi models (both pass) and
  the reference model.
- Full RTL at every level. CONFLICT is built: a changed retransmission of bytes already
  sent on a last-wins port is punted CONFLICT, its buffered bytes are flushed and the flow
  turns slow, with or without new bytes in it.
- All twelve bench runs pass. The workload reaches 0.819 payload beats a cycle and the idle
  latency is 17 cycles. At the top level the bench catches 28 of 30 mutants and 20 of 20 in
  control logic (CI on 95a8f4f, and the sign-off mutants check again on a4e7392). Survivors
  5 and 28 only delay a reader access by a cycle. Drawn at a partition's level, the bank's
  mutants are caught 30 of 30 and 18 of 20 in control logic, the release's 28 of 30 and 20
  of 20 (a4e7392). The release's survivors change only the order in which the crossbar
  binds banks after a grant on port 1, or hold open the clock gate of a counter that then
  adds zero. The bank's two control survivors make the reader wait for a link cycle it does
  not use, and guard a stored range of 513 cells, which the pool of 512 can't hold.
- Both partitions are routed to GDS (bank-r2, release-r3), with views written from the
  routed databases, one openroad session for each corner. The release's whole `signoff run
  --record` ended SIGNOFF FAIL, and its figures are in runs/signoff.csv. The bank's had
  reported every check but ``rtl`` (the final netlist against the RTL), and so had no
  verdict and no record yet, when this was written.
- The ingress buffer no longer fills the spine (review row R20): it stands in the north and
  south margins west of the channel, split by bit. The global router now has M7 over the
  partitions, which it had blocked.
- Scan flush through the four chains of the routed bank and of the routed release, and
  through all 24 chains of the top on placed partitions (top-r1). The four-state reset
  check passes. SLVT share and hold-buffer area are within their limits in both routed
  partitions.

Open:

- Detailed route. The first full pass stops the router after two iterations, which left
  6,397 violations in the bank and 28,240 in the release, most of them end-of-line and
  spacing rules on M2 and M3. The release's north-south crossing needs more vertical
  tracks than M3 and M5 give at its width (release-r3).
- The top (top-r2) is placed (+0.5 ps), through its tree (-237.2 ps setup and -117.9 ps
  hold, placement parasitics) and globally routed with 61,411 overflowed edges accepted,
  on the partitions' clock-tree views. Its detailed route was still running when this was
  written, so it has no GDS and no sign-off run, and flat timing, which needs its final
  netlist, has not run.
- The release's final netlist no longer matches its RTL: sign-off's comparison finds 2,015
  registers whose next states differ, and the gate-level workload sees ``psN_valid`` high
  in reset. The synthesized netlist matches, so a layout step changed the logic. The step
  is not found yet, and the release's power and IR drop were not measured for it.
- Timing at sign-off. Bank: setup -187.3 ps (``u_writer`` into ``u_outbound``), output
  ports -129.6 ps, hold -84.2 ps. Release: setup -203.9 ps (reset register into the punt
  buffers), outputs -53.1 ps, hold -165.8 ps. Repair ran after the tree only, and hold
  repair stopped on scan inputs and shift paths.
- Clock trees. Insertion inside a partition reaches 431 ps in the bank and 436 ps in the
  release against 320 planned, with 124 and 155 ps of skew against 100 (own check on the
  routed databases). The top's tree was built on the partitions' clock-tree views.
- Coverage. Sign-off measures it at each level. At the top level the bench covers 99.7% of
  lines and 98.8% of branches (CI on 95a8f4f), at the bank level 87.4% and 84.9% of the
  bank's files (bank-r2), under 90%, and the release passes (release-r3). Why the top-level
  figure hides the bank's misses is not yet understood.
- Flat timing (the script is written and has not run on a routed top), static IR drop and
  the top's whole `signoff run`.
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
| bench runs | all pass | 12 of 12 | bench, d9ec977 | met |
| coverage, lines and branches | 90% each | top level 99.7% and 98.8%; bank level 87.4% and 84.9%; release level passes | CI 95a8f4f; bank-r2; release-r3 | open |
| mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20; bank 30 of 30 and 18 of 20; release 28 of 30 and 20 of 20 | CI 95a8f4f; a4e7392 | met |
| setup at placement, 1.0 GHz, slow corner | WNS at least -50 ps | bank -36.1 ps, release -8.7 ps, top +0.5 ps | bank-r2, release-r3, top-r2 | met |
| setup at sign-off, slow corner | WNS 0 | bank -187.3 ps (outputs -129.6 ps); release -203.9 ps (outputs -53.1 ps); top not run | bank-r2, release-r3 | open |
| hold at sign-off | 0 | bank -84.2 ps slow, -55.3 ps fast; release -165.8 ps slow, -113.8 ps fast (scan inputs and shift paths first) | bank-r2, release-r3 | open |
| clock insertion, pin to every flop and SRAM | at most 320 ps inside a partition, 590 ps flat | bank 306 to 431 ps, release 281 to 436 ps (own check, routed); flat not run | bank-r2, release-r3 | open |
| clock skew | at most 100 ps | bank 124 ps, release 155 ps (own check, routed) | bank-r2, release-r3 | open |
| SLVT share | at most 32% per level | bank 8.2%, release 20.3% (routed), top 12.7% (placed) | bank-r2, release-r3, top-r2 | met for the partitions |
| hold buffers | under 10% of cell area | bank 1.6%, release 2.2% (routed) | bank-r2, release-r3 | met for the partitions |
| utilization | bank 52%, release 54% | 57.3% and 59.3% placed (52% and 54% at the floorplan) | bank-r2, release-r3 | open |
| outline | 1.8 times as wide as tall | 553.392 x 307.260 um (1.801) | top-r2 | met |
| channels | at most 12 um | 1.728 to 11.70 um | top-r2 | met |
| global route | no overflow | bank 0, release 0, top 61,411 | bank-r2, release-r3, top-r2 | open for the top |
| detailed route | no violation | bank 6,397, release 28,240 after two iterations; top not finished | bank-r2, release-r3, top-r2 | open |
| LVS | clean | bank 310 shorts (from the router's shorts); release 1,085 shorts | bank-r2, release-r3 | open |
| static IR drop, SRAM power | 3% per rail; 2.0, 1.4, 0.9 mW | bank within its limits; release not measured | bank-r2, release-r3 | open |
| cells | estimate 22,000 bank, 19,000 release, 12,000 top | bank 76,322 at sign-off (buffers and ties aside), 84,419 synthesized | bank-r2 | open |
| scan | four chains per partition, 24 in all | routed bank and release flush on all four chains; the top's 24 on placed partitions | bank-r2, release-r3, top-r1 | met, the routed top not yet |
| reset | no control output unknown after reset | Icarus four-state check passes | d002bee | met |

Test command
------------

```
make ci THREADS=8
```

It runs `signoff run signoff/reasm_top.toml --only lock,design,bench,coverage,mutants` on
the top, the bank through global placement with its constraint, macro and supply checks,
`signoff run --early` on every level, and the floorplan check. `.ci/run` calls it after
installing what it needs. From a clean clone of 95a8f4f it passed in 29 minutes beside the
layout runs: bench, coverage and mutants PASS, every early run PARTIAL, the floorplan check
16 of 16. From a clean clone of 5cb3352, the last commit that changes more than documents and
records, it passed again in 33 minutes.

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
