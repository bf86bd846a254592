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

![The top after its clock tree, run top-r1: four banks (blue), the release (green), the top's own cells in the spine and margins (orange)](runs/pictures/top-cts.png)

The specification is doc/plan.rst, the ports and rules are in doc/interface.rst, the review
table is doc/design_review.rst and the run records are in runs/.

Status
------

Figures below come from commit d9ec977 unless a run names another. The design is **not
signed off**: no level has a routed database, GDS or a full `signoff run` yet.

Closed:

- Specification, interface notes, review table R1 to R19, two Murphi models (both pass) and
  the reference model.
- Full RTL at every level, with ``HOLES`` = 3 after the first synthesis. CONFLICT is built:
  a changed retransmission of bytes already sent on a last-wins port is punted CONFLICT, its
  buffered bytes are flushed and the flow turns slow, with or without new bytes in it.
- All twelve bench runs pass in about 20 s. The workload reaches 0.819 payload beats a
  cycle and the idle latency is 17 cycles. The former bank misses (a retransmission over
  sent bytes with new bytes, a run that ended on a cell boundary, the free counts of an
  open flow after 1,460 and 16,000 bytes) are cases of the ``overlap`` and ``pool`` runs.
- The bench catches 28 of 30 mutants over all modules and 20 of 20 in control logic, and
  covers 99.7% of the RTL's lines and 98.8% of its branches (CI on commit 3272d5f).
  Survivors 5 and 28 only delay a reader access by a cycle.
- Placement at 1.0 GHz within 50 ps at every level: bank -35.6 ps (bank-p12), release
  -34.3 ps (release-r2), top +2.1 ps (top-r1), with scan flops and clock gates in the
  netlist.
- Scan flush through all 24 chains of the top with the placed partitions below it, the
  four-state reset check, and CI.

Open:

- No level is routed. The release routes globally without overflow, but its detailed
  route was stopped at 38,774 violations in the router's second iteration (release-r2). The
  top's global route does not converge, because the 11.7 um spine carries the ingress
  buffer and its 330-bit beats and is about 2.5 times short of horizontal tracks (top-r1).
  A 30 um spine still overflows, so the ingress needs another home or the floorplan a wider
  spine, which the 12 um channel rule does not allow (review row R20). The bank, in a first
  pass of commit 41f96c2's RTL without timing repair after placement, routes globally without
  overflow once M3, M5 and M6 are derated less (bank-r1). Its detailed route had not ended
  when this was written.
- Clock trees. The release's tree over split clock gates has 71 ps of skew after repair
  and 95 ps at global route, but a mean insertion of 329 ps against 320. The bank's stock
  tree, not yet built the release's way, reaches its registers at 449 to 553 ps and its
  SRAMs at up to 682 ps. The top's tree
  reaches the partition pins at 349 to 373 ps against 240 planned and its own flops with
  303 ps of skew (estimate, placement-stage views).
- Setup and hold after the tree: release -114.3 ps (``punt_tready`` into a clock gate's
  enable) and -81.7 ps hold, top -44.1 ps (a gating check in the ingress), bank -477.4 ps
  and -173.7 ps hold without repair (bank-r1, on RTL before the timing work of bank-p12).
- GDS, partition views from routed databases, flat timing (the script is written and has
  not run on a routed design), IR drop and every full `signoff run`.
- The bank synthesizes to 84,419 cells against the size setting's bar of 66,000 and the
  requirements' estimate of 22,000.
- Placed utilization is 57% to 59% in the partitions against 52% and 54%, because repair
  adds cells after the floorplan is sized.
- The die follows the partitions' synthesized areas, so the bank's growth has moved it from
  530.064 x 294.300 um to 545.616 x 302.940 um.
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
| coverage, lines and branches | 90% each | 99.7% and 98.8% | CI, 3272d5f | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | CI, 3272d5f | met |
| setup at placement, 1.0 GHz, slow corner | WNS at least -50 ps | bank -35.6 ps, release -34.3 ps, top +2.1 ps | bank-p12, release-r2, top-r1 | met |
| setup after the clock tree | WNS 0 | release -114.3 ps (global route), top -44.1 ps, bank -477.4 ps (no repair) | release-r2, top-r1, bank-r1 | open |
| hold after the clock tree | 0 | release -81.7 ps (fast, global route), top +8.4 ps (fast), bank -173.7 ps (no repair) | release-r2, top-r1, bank-r1 | open |
| clock insertion, pin to every flop and SRAM | at most 590 ps (320 inside a partition) | release 305 to 400 ps (mean 329); bank 449 to 553 ps, SRAMs up to 682 ps; top 349 to 373 ps to the partition pins (240 planned), up to 857 ps flat (estimate) | release-r2, bank-r1, top-r1 | open |
| clock skew | at most 100 ps | release 95 ps; bank 103 ps (233 with the SRAMs); top's own flops 303 ps | release-r2, bank-r1, top-r1 | open |
| SLVT share | at most 32% per level | bank 7.6%, release 20.7%, top 11.4% | bank-p12, release-r2, top-r1 | met before routing |
| hold buffers | under 10% of cell area | release 2,614 buffers; top 5,350 | release-r2, top-r1 | estimate |
| utilization | bank 52%, release 54% | 57.0% and 59.3% placed (52% and 54% at the floorplan) | bank-p12, release-r2 | open |
| outline | 1.8 times as wide as tall | 545.616 x 302.940 um (1.801) | top-r1 | met |
| channels | at most 12 um | 1.728 to 11.70 um | top-r1 | met, but the spine does not route |
| pin edges and layers | as specified | floorplan check 92 of 92 rules | top-r1 | met |
| global route | no overflow | release 0, bank 0; top 197,046 horizontal, in the spine | release-r2, bank-r1, top-r1 | open for the top |
| detailed route | no violation | release 38,774 at 70% of the second iteration, stopped | release-r2 | open |
| input and output delays, transition limits | as specified | in the SDC of each mode, early sign-off passes on every level | CI, d9ec977 | met before routing |
| static IR drop, SRAM power | 3% per rail; 2.0, 1.4, 0.9 mW | not run | | open |
| cells | estimate 22,000 bank, 19,000 release, 12,000 top | bank 84,419 synthesized | bank-p12 | open |
| scan | four chains per partition, 24 in all | the top's 24 chains flush through the placed partitions (71,512 flops) | scan-flush record, top-r1 | met before routing |
| reset | no control output unknown after reset | Icarus four-state check passes | 61b1915 | met |

Test command
------------

```
make ci THREADS=8
```

It runs `signoff run signoff/reasm_top.toml --only lock,design,bench,coverage,mutants` on
the top, the bank through global placement with its constraint, macro and supply checks,
`signoff run --early` on every level, and the floorplan check. `.ci/run` calls it after
installing what it needs. From a clean clone of 3272d5f it passed in 22 minutes with one
other 4-thread job on the machine: bench, coverage and mutants PASS, every early run
PARTIAL, the floorplan check 16 of 16.

Other targets:

| target | what it does |
|---|---|
| `make sim` | the twelve bench runs in Verilator, one verdict line each |
| `make model` | the two Murphi models (outside CI, about 7 minutes at 4 threads; needs the Debian package `rumur`) |
| `make -f flow/partitions.mk bank-place` | bank synthesis, floorplan and placement (likewise `release-place`) |
| `make -f flow/top.mk bank-abstract release-abstract top-place` | partition views and the top through placement |
| `make reset-xcheck`, `make scan-flush`, `make vt-mix`, `make hold-buffers`, `make clock-tree` | the project's own checks of what the sign-off command does not measure |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level and the project's own checks, flat timing included |
| `make flat-timing` | the top's and both partitions' final netlists and extractions read flat in sta, both modes at both corners, with insertion and skew |

Tools
-----

The project needs these installed tools: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`, default /opt/orfs/flow), Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD, KLayout, Python 3 and, for `make model`, rumur from Debian.
