release-r14: the release with a reset register per unit
========================================================

release-r14 is the release of commit 323f91b (RTL and flow as at 459b710 for the release, with
the bank's revised RTL setting the outline through the partition plan: bank height 162.00 um,
where release-r13 had 157.68). Built at 6 threads beside bank-r13. Its sign-off ran on the
same tree, after the supply ECO, and is the first under the shift constraints that time every
scan flop.

Placement, tree and global route
--------------------------------

Setup met at placement (0.0 ps) and after the tree (+0.1 ps). The thirteen reset copies took
the reset off the worst paths: release-r13's -31.6 ps came from one register driving the
whole release. Hold repair after the tree inserted 5,485 buffers (2.7% of area). Global route
had no overflow (wirelength 910,604 um). The hook's figures::

  [INFO FLW-1101] before repair at global route: setup -39.1 ps, hold -6.3 ps
  [WARNING FLW-1106] hold repair at global route stopped: RSZ-0060
  [INFO FLW-1103] after hold repair at global route: setup 1.7 ps, hold 1.7 ps
  [INFO FLW-1102] after repair at global route: setup 1.7 ps, hold 1.7 ps

Detailed route
--------------

Violations after each of the router's iterations (``5_2_route.log``)::

  34632 6968 6011 288 48 22 18 17 17 3 3 0

Picture: runs/pictures/release-r14-final.png.

Sign-off
--------

``signoff run signoff/reasm_release.toml --record``, after the supply ECO::

  SIGNOFF FAIL reasm_release (not signed off): 20 passed; failed: gatesim, slack;
  open: bench, coverage, mutants, electrical, goals

Slack fails on its pending hold row, which nothing fails under any more, and gatesim on the
bench's rate parts, which fail on the netlists as on the RTL. Both rows are mended in
signoff/pending. Bench, coverage and mutants are open on the bank's segment rate.

==============================  ====================  ====================
figure                          release-r13           release-r14
==============================  ====================  ====================
setup, slow corner              -31.6 ps, 56 ends     -25.8 ps, 9 ends
hold, slow / typical / fast     -5.4 / -12.2 / -15.8  +26.1 / +12.0 / +1.6 ps
slew over 120 ps, slow          337 pins              529 pins (worst 247 ps)
routing, DRC, LVS               pass                  pass
clocks                          pass (skew 44.9 ps)   pass (skew 55.6 ps, ports 27.1)
IR drop                         pass                  pass (0.44%)
wire length                     757,692 um            776,380 um
die                             26,331 um2            26,368 um2
==============================  ====================  ====================

The setup miss is ``u_queue``'s state entry into ``u_return``'s ``set_valid`` (9 endpoints,
109.7 ps in all). Global route ended at +1.7 ps, and no setup repair runs after the router,
so the routed wire took the rest. The transitions over the limit are left by repair_design,
which last runs after the tree.

The project's own checks on the routed database (same tree)::

  cells 69180, SLVT share 17.96% (limit 32.0%)                      PASS
  hold buffer area 3.84% of cell area (limit below 10.0%)           PASS
  flops and SRAMs: insertion max 314.4 ps (limit 320), skew 71.9 ps PASS
  scan flush: four chains of 4,772 to 4,774 flops, 256 bits each  PASS

The hold-buffer check now also counts the mending's delay cells (6,567 buffers in all).

Timing ECO (not finished)
-------------------------

One round of ``release-timing-eco`` (flow/eco.mk, 4 threads, default displacement) ran on a
copy of the routed database. Its repair inserted 161 buffers on 115 nets over the slew limit,
11 hold buffers, and 3 buffers and 6 resizes on the 9 setup endpoints. Its incremental
detailed route stopped three times on DRT-1231 (a pin without access point: the SE or SI pin
of a punt-buffer flop beside a new buffer); each time the script destroyed that net's wires
and routed again, and the fourth attempt was still running at the end of the session. No
figure of it is used.
