release-r14v: release-r14 after the Vt ECO
==========================================

release-r14v is release-r14's routed database after ``make release-vt-eco THREADS=4``
(flow/vt_eco.mk, flow/common/vt_eco.tcl). The ECO moves the cells on the failing setup paths
to the next faster flavour of the same footprint (R to L, L to SL), so no cell moves and no
wire changes. The GDS is streamed again and the parasitics are extracted again. ``make signoff``
runs the stage on both partitions after the supply ECO.

Cause and fix
-------------

release-r14 missed setup at the slow corner by 25.8 ps on 9 endpoints. The worst path runs
from ``u_queue``'s state entries through a chain of five placement buffers in ``u_queue`` and
three in ``u_return`` into ``set_valid[0]`` (``set_valid[1]`` follows at -18.5 ps). Others run
from ``gen_input[3]``'s punt buffer into ``u_punt/u_output/punt_beat[1]`` (-21.9 ps) and from
its ``edge_valid`` into ``gen_input[2]``'s punt buffer count (-8.9 ps). No setup repair runs
after the router, so the routed wire took what global route had left (+1.7 ps).

The script times the routed database under constraints/reasm_release_func.sdc with both
corners' Liberty and the routed extraction read for each corner. Before any swap it read
-25.8 ps at the slow corner on 9 endpoints and +1.8 ps of hold at the fast corner, where
sign-off had -25.8 ps and +1.6 ps. One round took every cell on the 9 paths one flavour faster
and met setup, so the loop stopped there. Every swapped cell keeps at least 34.3 ps of hold
at both corners, and none was undone. The script's summary::

  [INFO FLW-1304] vt eco: round 1, 81 cells on 9 paths swapped, setup was -25.784041671527508 ps
  worst slack (ps)           before      after
  setup, slow                 -25.8       13.0
  hold, fast                    1.8        1.8
  hold, slow                   26.2       26.2
  setup misses, slow              9          0
  [INFO FLW-1306] vt eco: 81 cells swapped, 0 undone for hold

The swaps are 30 from R to L and 51 from L to SL. Of the 81 cells, 45 are buffers and 7 are
inverters. No register, clock cell or clock gate was swapped.

Sign-off
--------

``signoff run signoff/reasm_release.toml -j 4 --only slack,electrical,drc,lvs`` on the
edited database, GDS and extraction::

  SIGNOFF FAIL reasm_release (not signed off): 2 passed; failed: slack; open: electrical

Slack failed only on the pending setup row, which nothing fails under any more. With the row
removed from signoff/pending, ``--only slack`` passes (36 of 36 items)::

  SIGNOFF PARTIAL reasm_release (not signed off): 1 passed

==============================  ======================  ======================
figure                          release-r14             release-r14v
==============================  ======================  ======================
setup, slow corner              -25.8 ps, 9 endpoints   +13.0 ps
setup, typical / fast           +87.2 / +125.3 ps       +87.2 / +125.3 ps
hold, slow / typical / fast     +26.1 / +12.0 / +1.6    +26.1 / +12.0 / +1.6 ps
slew over 120 ps, slow          529 pins                529 pins (worst 247 ps)
DRC, LVS                        pass                    pass
SLVT share (make vt-mix)        17.96%                  18.04%
==============================  ======================  ======================

The worst setup path now runs from ``gen_input[2]``'s punt buffer ``select[6]`` into
``u_punt/u_output/punt_beat[269]``. The transitions over the limit are the same pins as
before, which the ECO does not address.

Full sign-off
-------------

``signoff run signoff/reasm_release.toml -j 4 --record`` on the same database::

  SIGNOFF OPEN reasm_release (not signed off): 21 passed; open: bench, coverage, mutants,
  gatesim, electrical, goals

Every check passes but those on pending rows: the bench's rate parts (and with them coverage,
mutants and gate simulation), the 529 slow-corner transitions and the die-area goal. Setup
+13.0 ps and hold +1.6 ps at sign-off, 84,664 timed endpoints. The record rows are in
runs/signoff.csv. The release's timing views for the next top run are written from this
database.
