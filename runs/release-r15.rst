release-r15: the release with the 12-entry state queue
======================================================

release-r15 is the release of commit 79c9d8e: a run start goes ahead of a single waiting
state write, the state queue holds 12 entries, and each bank has two more run credits. Built
at 6 threads beside bank-r14 (8 threads), from a clean build folder, with the bank height of
162.00 um from the partition plan. The Vt ECO ran after the supply ECO with the 30% SLVT cap.
Sign-off ran on the same tree at 6 cores.

Placement, tree and global route
--------------------------------

Placement repair left +5.1 ps of setup and +3.1 ps of hold at the fast corner, with 67,747
cells, 12,837.8 um2 and 47.7% utilization (SLVT 18.2%). The worst paths now run through the
state queue's valid bits (``u_queue/valid[11]`` into ``valid[6]``, 26 cells), which the
larger queue made longer. Global route had no overflow (wirelength 1,004,954 um)::

  [INFO FLW-1101] before repair at global route: setup -37.7 ps, hold -1.7 ps
  [INFO FLW-1103] after hold repair at global route: setup -1.0 ps, hold 11.1 ps
  [INFO FLW-1102] after repair at global route: setup -0.9 ps, hold 11.1 ps

Detailed route
--------------

Violations after each of the router's iterations (``5_2_route.log``)::

  39306 7618 6160 266 48 24 23 23 5 5 5 0

Picture: runs/pictures/release-r15-final.png.

Vt ECO
------

``make release-vt-eco`` (20 endpoints a round) swapped 189 cells in two rounds and then found
no faster flavour left on the 10 worst paths::

  [INFO FLW-1302] vt eco: before, setup -28.5 ps at slow on 51 endpoints, hold 12.6 ps at fast
  [INFO FLW-1304] vt eco: round 2, 56 cells on 20 paths swapped, setup was -11.6 ps
  [WARNING FLW-1303] vt eco: round 3, 10 paths at -11.6 ps and no cell left to swap
  [INFO FLW-1309] vt eco: SLVT share 15.30% before hold undoes, 0 swaps to SL held by the 30.0% cap

Sign-off
--------

``signoff run signoff/reasm_release.toml -j 6 --record``::

  SIGNOFF FAIL reasm_release (not signed off): 23 passed; failed: gatesim, slack;
  open: electrical, goals

Routing, DRC, LVS, IR drop, clocks, equivalence, the RTL match, crossings, bench (15 of 15),
coverage and mutants pass, and hold is met at every corner (+12.6 ps at the fast corner).
Gate simulation fails only on signoff/pending's gatesim row, under which nothing fails any
more, so the row is removed. The die (29,760 um2) stays over its goal of 24,000 um2.

Setup misses by 11.6 ps on 10 endpoints, from ``punt_tready`` into the punt output's
clock-gate enable (``u_punt/u_output/u_output_gate/u_icg_split4/ENA``). It is an input path
against its port budget, so neither the tree's repair nor the Vt ECO can shorten the
budget's share of it. Slew stays over 120 ps on 380 pins at the slow corner, worst in the
punt buffers' select logic (``gen_input[2].u_input/u_punt_buffer/_5577_/B2``, 186.3 ps).

==============================  ====================  ====================
figure                          release-r14           release-r15
==============================  ====================  ====================
setup, slow corner              -25.8 ps, 9 ends      -11.6 ps, 10 ends
slew over 120 ps, slow          529 pins (247 ps)     380 pins (186 ps)
cells after routing             69,180                82,485
routed wire length              776,380 um            857,516 um
hold, fast corner               +1.6 ps               +12.6 ps
die                             26,368 um2            29,760 um2
==============================  ====================  ====================

The project's own checks on the final database (same tree)::

  cells 82485, SLVT share 15.30% (limit 32.0%)                             PASS
  hold buffers 11432, 833.4 um2, 5.71% of cell area (limit below 10.0%)   PASS
  scan flush: four chains of 5,492 to 5,496 flops, 256 bits each          PASS
  flops and SRAMs: insertion 242.6 to 309.6 ps (limit 320), skew 67.0 ps PASS

No B0 ECO ran on this database.
