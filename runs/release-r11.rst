release-r11: the release with its inputs at the moved bank pins
================================================================

release-r11 is the revised release (RTL of d827c63) with the die-facing port budgets of
commit 1a99293, the repair hook after global route as bounded in commit b6304c3, and its bank
inputs on the west edge at the heights of the banks' moved outbound groups (34.0 um above and
below the spine), built at 7 threads beside bank-r9; its build tree is at commit 46e2d07's
flow.

Placement met setup (WNS 0). The tree step's setup repair met too (+5.7 ps; 41 endpoints
had missed before it), with 4,218 hold buffers and -11.2 ps left on one scan input.
Global route converged after two extra iterations with no overflow (wirelength 891,962 um).
The hook's figures at the slow corner on global-route parasitics::

  [INFO FLW-1101] before repair at global route: setup -24.9 ps, hold -14.7 ps
  repair_design: 36 slew violations, 62 buffers
  repair_timing -setup: +0.143 ps
  repair_timing -hold (margin 20 ps): 4,435 endpoints, 260 buffers, -14.7 ps left
  [INFO FLW-1103] after hold repair at global route: setup -52.7 ps, hold -14.7 ps
  repair_timing -setup: +0.399 ps
  [INFO FLW-1102] after repair at global route: setup 0.4 ps, hold -14.7 ps

The step took 35.5 minutes. The -14.7 ps is a scan input
(``gen_input[0].u_input/u_punt_buffer/gen_entry[3].value[86]``, SI) that neither hold repair
mends.

Detailed route (violations after each of the router's iterations, ``5_2_route.log``)::

  0th 41113   1st 12122   2nd 11549   3rd 3667   4th 2824   5th 2623   6th 2400
  7th 2281    8th 2016    9th 1837    10th 1553  11th 1101  12th 1071  13th 938
  14th 861    15th 822    16th 812    17th 5551   18th 2124  19th 1540

release-r8, with its inputs at the north and south ends, reached 0 in eight iterations
(36,646, 7,585, 6,884, 428, 30, 26, 26, 0). The moved inputs enter the release near the
middle of its west edge, in the band where the run heads of the four inputs meet the
crossbar and its scanner ports, which release-r5 had already shown to be the release's most
crowded region (doc/plan.rst, Floorplan).

The flow's final report: setup -45.0 ps (TNS -0.36 ns). Picture:
runs/pictures/release-r11-final.png.

Sign-off (``signoff run signoff/reasm_release.toml --record``, build tree at 46e2d07)::

  SIGNOFF FAIL reasm_release (not signed off): 21 passed; failed: routing, drc, lvs, slack;
  open: electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==============================  ======================  ======================
figure                          release-r8              release-r11
==============================  ======================  ======================
setup, slow corner              -103.9 ps, 272 ends     -31.5 ps, 29 ends
hold, slow / fast               -28.4 / -24.7 ps        -19.8 / -19.9 ps, 5 ends
output setup                    -18.0 ps                passes
slew over 120 ps, slow          595 pins                511 pins (worst 273 ps)
routing, DRC, LVS               pass                    1,540 router violations,
                                                        6 DRC rules, 114 shorts
clocks                          passes                  passes (10 of 10)
==============================  ======================  ======================

The setup miss is ``ob1_data[181]`` into ``gen_input[1].u_input/edge_data[181]``, and the hold
misses are scan inputs (``scan_in[1]`` into ``u_config/returns[10]``). The routing, DRC and LVS
markers all lie in the west edge's input pin field, x 0.4 to 7 um, y 240 to 276 um, among
input 0's edge registers and bank 0's stream (``ob0_*``). So the budgets and the repair after
global route fixed what they aimed at, and the moved inputs broke the release's routing; the
next release layout must give the mid-edge inputs room (or the bank's outbound groups move
up toward the SRAM row, which takes the release's inputs outward). The recorded figures are
in runs/signoff.csv.
