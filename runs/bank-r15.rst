bank-r15: the bank with the mended cell charge and centred M5 straps
===================================================================

bank-r15 is the bank of commit 1a6da2c (RTL of 0cfae0f, where a segment without new bytes is
charged no cell unless it is a conflict candidate). Its floorplan centres the M5 strap pairs in
the core (``PDN_M5_OFFSET = centre``). Built at 12 threads from a clean build folder on
release-r15's synthesis; the partition plan kept the height at 162.00 um and the new synthesis
made the bank 264.816 um wide (bank-r14: 266.544). The Vt ECO ran after the supply ECO, and
sign-off ran on the same tree at 6 cores.

Floorplan
---------

The strap pairs that fit with 1 um clear of both core edges are centred::

  [INFO FLW-0930] M5 straps: 49 pairs from 2.712 um in a core 264.816 um wide

so the first pair starts 2.652 um inside the west edge and the last ends 2.652 um inside the
east edge, clear of both edges' M4 pins.

Placement, global route and detailed route
------------------------------------------

Placement repair left -77.3 ps of setup (TNS -29.6 ns) with 118,093 cells, 16,435.3 um2,
48.9% utilization and 7.7% SLVT; the worst paths stay in the writer's compare landing
(``u_writer.task_out[6]`` into ``differ_a_any``, 25 cells). Global route had no overflow
(wirelength 1,271,540 um)::

  [INFO FLW-1101] before repair at global route: setup -148.8 ps, hold 0.8 ps
  [WARNING FLW-1106] hold repair at global route stopped: RSZ-0060
  [INFO FLW-1102] after repair at global route: setup -199.2 ps, hold 1.6 ps

The router reached zero violations in its 8th iteration (bank-r14: 503 after 20)::

  46398 7675 5873 221 15 8 8 0

Picture: runs/pictures/bank-r15-final.png.

Vt ECO
------

``make bank-vt-eco`` ran ten rounds and swapped 11,203 cells, none undone for hold::

  [INFO FLW-1302] vt eco: before, setup -188.0 ps at slow on 1000 endpoints, hold 6.6 ps at fast
  [INFO FLW-1304] vt eco: round 1, 9882 cells on 3073 paths swapped, setup was -188.0 ps
  [INFO FLW-1304] vt eco: round 10, 37 cells on 424 paths swapped, setup was -90.7 ps
  [INFO FLW-1309] vt eco: SLVT share 11.36% before hold undoes, 0 swaps to SL held by the 30.0% cap
  [WARNING FLW-1307] vt eco: setup still misses by -90.7 ps at the slow corner

At 12 threads its hold pass (one timing query per swapped cell and corner) took about 75 of
its 103 minutes.

Sign-off
--------

``signoff run signoff/reasm_bank.toml -j 6 --record``::

  SIGNOFF FAIL reasm_bank (not signed off): 21 passed; failed: routing, drc, lvs, slack;
  open: electrical, goals

Routing, DRC, LVS and hold fail only on their pending rows, under which nothing fails any
more, so those four rows are removed; the bank then fails nothing that is not listed. Bench
(15 of 15), coverage (99.7% of lines, 98.7% of branches), mutants (30 of 30, and 17 of 20 in
control logic with one more proved equivalent), equivalence, crossings, gate simulation,
clocks and IR drop (1.09%) pass. The RTL match passes, but 11 of 58,196 compare points
(``u_reader.next_position_held`` and others) rest on 20,000 random cycles, not on a proof.
DRC finds nothing in the deck's 92 sampled windows, and LVS traces every pin to its net.

Setup misses by 90.7 ps on 422 of 39,536 endpoints (14.7 ns in all), worst
``u_writer.beat_last`` into ``u_reader.position[26]``. Hold is met at every corner (+7.4 ps
at the fast one). Slew is over 120 ps on 278 pins at the slow corner, worst the SE pins of
the writer's clock gates at 163.2 ps. The die is 42,900 um2 against the goal of 37,000.

==============================  ====================  ====================
figure                          bank-r14              bank-r15
==============================  ====================  ====================
setup, slow corner              -116.2 ps, 918 ends   -90.7 ps, 422 ends
hold, fast corner               -0.8 ps, 1 end        met
slew over 120 ps, slow          308 pins              278 pins
router violations               503                   0
LVS shorts                      1                     0
DRC                             6 rules               pass (92 windows)
==============================  ====================  ====================

The project's own checks on the final database (same tree)::

  cells 123539, SLVT share 11.36% (limit 32.0%)                            PASS
  hold buffer area 1.08% of cell area, 2,594 buffers (limit below 10.0%)  PASS
  scan flush: four chains of 4,616 to 4,621 flops, 256 bits each          PASS
  flops and SRAMs: insertion 269.5 to 333.6 ps (limit 320), skew 64.1 ps FAIL

No B0 ECO ran on this database.
