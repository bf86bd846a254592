bank-r14: the bank of the release's run-rate revision
=====================================================

bank-r14 is the bank of commit 79c9d8e. Its RTL is bank-r13's except for the bank credit
counters, which widen to 4 bits for the two extra run credits. Built at 8 threads beside
release-r15 from a clean build folder; the partition plan kept the height at 162.00 um
(utilization target 0.438). The Vt ECO (4,000 endpoints a round, SLVT capped at 30%) ran
after the supply ECO, and sign-off ran on the same tree at 6 cores.

Placement, tree and global route
--------------------------------

Placement repair left -106.0 ps of setup (TNS -33.8 ns) with 120,002 cells, 16,574.4 um2,
48.9% utilization and 7.9% SLVT. The worst paths stay in the writer's compare landing
(``u_writer.task_out[6]`` into ``differ_b_any``, 28 cells). Global route had no overflow
(wirelength 1,282,819 um); hold repair stopped at its buffer cap, and the mending step found
no delay cell for the two endpoints left::

  [INFO FLW-1101] before repair at global route: setup -158.6 ps, hold -10.5 ps
  [WARNING FLW-1106] hold repair at global route stopped: RSZ-0060
  [INFO FLW-1105] hold mending pass 1: 0 delay cells for 2 endpoints under zero
  [INFO FLW-1102] after repair at global route: setup -159.9 ps, hold -10.1 ps

Detailed route
--------------

Violations after each of the router's 20 iterations (``5_2_route.log``)::

  46759 7781 6190 591 426 422 392 391 388 376 361 361 361 361 361 361 356 605 516 503

The count stalled at 361 from the 10th iteration and rose again in the last four, so this
layout ends with more violations than bank-r13 (42). They moved from the west edge to the
east edge: with the M5 strap offset of 1.65 um that cleared the west edge, the last VSS M5
strap now lands at x 266.19 to 266.31 um of the 266.544 um die, and its via stack's pads in
every row meet the east-edge M4 pins at x 266.25 to 266.31 um (strap positions read from
the final database). Picture:
runs/pictures/bank-r14-final.png.

Vt ECO
------

``make bank-vt-eco`` ran ten rounds and swapped 12,566 cells (4 undone for hold). It took
setup from -198.4 ps to -116.2 ps, and the cap held no swap::

  [INFO FLW-1302] vt eco: before, setup -198.4 ps at slow on 1000 endpoints, hold -1.2 ps at fast
  [INFO FLW-1304] vt eco: round 1, 10726 cells on 3644 paths swapped, setup was -198.4 ps
  [INFO FLW-1304] vt eco: round 10, 38 cells on 916 paths swapped, setup was -118.7 ps
  [INFO FLW-1309] vt eco: SLVT share 12.42% before hold undoes, 0 swaps to SL held by the 30.0% cap
  [WARNING FLW-1307] vt eco: setup still misses by -116.2 ps at the slow corner

Sign-off
--------

``signoff run signoff/reasm_bank.toml -j 6 --record``::

  SIGNOFF FAIL reasm_bank (not signed off): 19 passed; failed: gatesim, rtl, drc, slack;
  open: routing, lvs, electrical, goals

Bench (15 of 15), coverage, mutants (30 of 30, and 17 of 20 in control logic), equivalence,
crossings, clocks and IR drop pass. The RTL match now passes, where bank-r13 left 1,894
points unmatched, but it is not a full proof: 11 of 58,196 compare points
(``u_reader.next_position_held`` and others) rest on 20,000 random cycles. Gate simulation
and the RTL match fail only on their pending rows, under which nothing fails any more, so
both rows are removed. DRC fails on 6 rules, all at the east edge. The die is 43,180 um2
against the goal of 37,000.

Setup misses by 116.2 ps on 918 of 39,537 endpoints (36.5 ns in all), in the writer's
compare landing (``u_writer.task_out[5]`` into ``differ_b_any``). Hold misses by 0.8 ps at
the fast corner on one endpoint, ``bank_id[1]`` into ``bank_number[1]``, in both modes. The
output setup miss of bank-r13 is gone. LVS finds one short, VSS to ``igf_data[1]``,
``igf_data[18]`` and ``igf_data[181]``. Slew is over 120 ps on 308 pins at the slow corner,
worst ``u_writer.merge_data[187]``'s SI pin at 154.7 ps.

==============================  ====================  ====================
figure                          bank-r13              bank-r14
==============================  ====================  ====================
setup, slow corner              -185.6 ps, 3,139      -116.2 ps, 918 ends
output setup                    -83.2 ps              met
hold, fast corner               met                   -0.8 ps, 1 end
slew over 120 ps, slow          286 pins              308 pins
router violations               42                    503
LVS shorts                      12                    1
==============================  ====================  ====================

The project's own checks on the final database (same tree)::

  cells 126509, SLVT share 12.41% (limit 32.0%)                            PASS
  hold buffer area 1.45% of cell area (limit below 10.0%)                 PASS
  scan flush: four chains of 4,616 to 4,621 flops, 256 bits each          PASS
  flops and SRAMs: insertion 295.2 to 365.1 ps (limit 320), skew 70.0 ps FAIL

Insertion rose from bank-r13's 349.5 ps, and its cause was not traced. No B0 ECO ran on this database.
