top-r9: the top on bank-r14 and release-r15
============================================

top-r9 is the top of commit 79c9d8e on the routed views of bank-r14 and release-r15 (after
their Vt ECOs), each view written in a session of its own corner. Built at 8 threads; from
synthesis to the flow's final step it took 13 minutes. The IR check's feed points were
written again from its placed database (``make -f flow/top.mk top-feed-points-toml``).

Tree and routes
---------------

The clock trunk put the banks' pins at 235.5 to 237.0 ps and the release's at 238.3 ps, and
the top's 670 registers at 532.9 to 578.9 ps after two delay buffers (flow estimates after
the tree). The double spacing stayed on the clock nets through global route::

  [INFO FLW-0973] clock rule: 57 clock nets at double spacing before global route
  [INFO FLW-0975] clock rule: 57 clock nets at double spacing after global route

Global route ended with 582 overflowed edges (wirelength 93,096 um), where top-r8 on
bank-r13's views had none::

  M4     777972   44988   5.78%   3 / 0 /  69
  M6     489557   19497   3.98%   3 / 0 / 495
  Total 7669930  144889   1.89%   9 / 3 / 582

Every overflowed edge of the congestion report lies in the west strip beside banks 0 and 2
(x 0 to 25 um, y 100 to 260 um), where the ingress nets run from the west ports to the
banks' west pins, and most report a capacity of zero. The router's violations after its
five iterations::

  2081 979 585 339 314

The cause of the zero capacity there was not traced in this session; the banks' views are
the only input that changed. Picture: runs/pictures/top-r9-final.png.

Sign-off
--------

``signoff run signoff/reasm_top.toml -j 4 --record`` on the same tree, after the supply ECO.
The machine's out-of-memory killer stopped it after 177 of its 468 DRC windows, when flat
timing started beside it (the run held 44 GB), so it gave no verdict line and wrote no
figures to runs/signoff.csv. LVS was then run alone (``--only lvs``) and had not finished
after 50 minutes, so neither LVS nor DRC was judged. Of the checks it had judged, all passed but slack, electrical and routing (below), and
gate simulation and constrained, which fail only on pending rows under which nothing fails
any more.

Hold is met at every corner (top-r8: -14.9 ps at the fast corner), no endpoint is left
unconstrained (top-r8 had two), IR drop passes with the new feed points, and gate
simulation passes, so those pending rows are removed. Setup misses by 89.5 ps on 8
endpoints, scan_in[0] into bank 0's scan input, across the congested strip. Routing finds
297 M6 shorts between the supply straps and the ingress nets, 19 M7 shorts and 19 other
markers, all in that strip.

==============================  ====================  ====================
figure                          top-r8                top-r9
==============================  ====================  ====================
overflow at global route        0                     582
router violations               18                    314
setup, slow corner              -22.5 ps, 6 ends      -89.5 ps, 8 ends
output setup                    -1.4 ps               -17.0 ps
hold, fast corner               -14.9 ps, 96 ends     met
slew over 120 ps, slow          207 pins              263 pins
==============================  ====================  ====================

The project's own checks on the final database (same tree)::

  cells 3952, SLVT share 13.99% (limit 32.0%)                      PASS
  hold buffers 646, 65.9 of 523.8 um2, 12.59% (limit below 10.0%)  FAIL
  scan flush of all 24 chains through both partitions' final databases    PASS

Flat timing (``make flat-timing`` on top-r9, bank-r14 and release-r15, both modes at both
corners) fails::

  func slow setup: worst -145.9 ps, total -144897.0 ps
  func fast hold: worst 0.6 ps, total 0.0 ps
  func slow clock: sinks 95938, unclocked 694, insertion max 582.8 ps, skew 177.2 ps
  shift slow clock: sinks 96632, unclocked 0, insertion max 582.8 ps, skew 177.2 ps

Insertion stays within the flat 590 ps, but skew is over 100 ps, setup misses, and 694 sinks
have no clock in the functional mode (none in shift mode); that cause was not traced. B0 was
not run on this top.
