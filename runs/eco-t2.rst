eco-t2: why the timing ECO lost setup on release-r8, and one round after the fix
===============================================================================

In eco-t1, one round of flow/b0/eco.tcl on release-r8's routed database cut hold TNS by 97%
but took setup from -48.2 to -252.0 ps and the worst transition from 157 to 436 ps. We
repeated the repair on a fresh copy of the same database, stopped it before legalization and
timed the result on placement estimates for every net. Then we ran one full round with the
fixed script.

Cause
-----

The resizer had the wrong cells and no wire model for the nets it made. Two faults of the
script combine:

- The script opens the database with ``read_db``, so the flow's dont-use list
  (``DONT_USE_CELLS``, which excludes ``*xp*``) was never set. The repair used delay cells:
  499 HB4xp67 hold buffers, and 111 of the 158 repeaters that ``repair_design`` put on long
  nets were HB1xp67.
- No parasitics source was set (``EST-0027 no estimated parasitics. Using wire load models``
  before each repair). The extraction covers the nets that the repair leaves alone, but every
  net that it makes or changes was timed without wire. A weak HB1xp67 on a long net therefore
  looked fine, and so did hold buffers on paths with little setup slack.

The repeated repair, in the resizer's own view and on placement estimates of the same
netlist (no routing)::

  resizer's view after repair        setup +0.6 ps, TNS 0, 49 transitions, worst 141.3 ps
  placement estimate, before repair  setup +1.3 ps, TNS 0, 1 transition, worst 135.7 ps
  placement estimate, after repair   setup -105.1 ps, TNS -9,590.8 ps, 141 transitions, worst 324.6 ps
  failing setup endpoints            308, of which 308 pass a cell that the repair added

The worst path on those estimates runs through one of the HB1xp67 repeaters::

  7   19.4  316.3  135.9  622.9 ^ u_punt/wire50046/Y (HB1xp67_ASAP7_75t_SL)

eco-t1's routed transition report shows the same cells::

  gen_input[2].u_input/u_punt_buffer/wire50066/Y  120.00  427.38 -307.38 (VIOLATED)
  u_punt/wire50046/Y                    120.00  373.38 -253.38 (VIOLATED)

Neither legalization nor the router caused the loss. Legalization moved no cell more than
7.5 um in eco-t1 or 7.0 um in eco-t2. eco-t1 moved 5 A0 cells and eco-t2 moved none. The
DRT-1231 stop hits the same scan-enable pin
(``gen_input[3].u_input/u_run_buffer/gen_entry[2].value[262]$_DFF_P_/SE``) in both runs,
whatever the repair did, so it comes from the A0 database and not from the edits. Its net
(net44675) is routed again on the retry. Both attempts run pin access and track assignment
over the whole block (778,636 guides in the first, 599,394 in the second, after the
failure). The retry's first iteration found 4,553 violations across the die, and seven
iterations brought that to 0. Every net is routed again from its guide, not only the changed
ones. Net ``_0_``, for example, keeps its pins, cells and places but has new wires. In
eco-t2 the extraction shows 13,102 untouched nets whose capacitance changed by more than
0.5%, but the two untouched hold paths moved by less than 0.1 ps.

Fix
---

In flow/b0/eco.tcl:

- ``set_dont_use $::env(DONT_USE_CELLS)`` after ``read_db``. flow/eco.mk and flow/b0.mk
  both pass the list.
- In each round, after ``remove_fillers`` and ``global_route -start_incremental``,
  ``estimate_parasitics -placement`` runs and the extraction is read over it. Untouched nets
  keep the extraction, and nets that the repair makes or changes get a Steiner estimate. Made
  before ``remove_fillers``, the estimate left nets pending, and ``repair_design`` stopped
  with ``EST-0104 inconsistent parasitics state``.
- Each detailed-route attempt writes its own log (``b0_round<N>_route<attempt>.log``),
  because the retry used to overwrite the first attempt's log. The round report names the
  nets routed again for DRT-1231 and the A0 cells moved.

flow/eco.mk prints rounds.tsv with a real tab as separator, because ``$'\t'`` is not
understood by /bin/sh.

Round 1 with the fix
--------------------

The run used ``make -f flow/partitions.mk release-timing-eco THREADS=3
PARTITION_PLAN=build/plan/partitions.mk ECO_ROUNDS=1`` with ``B0_MAX_DISPLACEMENT=20`` in
the environment, as eco-t1 did. It took 58 minutes, and ``do-gds`` and the final extraction
ran too. Slow corner for setup, both corners for hold (``b0_round1.rpt``):

===============================  ===========  ===========  ===========
figure                           before       eco-t1       eco-t2
===============================  ===========  ===========  ===========
setup WNS, slow (ps)             -48.2        -252.0       -41.2
setup TNS, slow (ps)             -3,842.7     -109,551.2   -3,622.2
hold WNS, slow (ps)              -28.3        -24.5        -11.0
hold TNS, slow (ps)              -2,428.2     -84.7        -21.8
hold WNS, fast (ps)              -24.3        -24.9        -19.8
hold TNS, fast (ps)              -2,652.7     -107.6       -73.3
transitions over 120 ps          595          578          77
worst transition (ps)            156.6        435.9        156.2
===============================  ===========  ===========  ===========

The round added 916 cells: 723 BUFx2 hold buffers, 170 repeaters from ``repair_design``
and 23 from setup repair, with no delay cell among them. It also resized 5 cells,
swapped the Vt of 29 and moved no A0 cell. It counts 1,780 of 70,099 signal nets as routed
again (2.54%), and the router ended with 0 violations. The worst setup path
(``punt_beat[205]``) passes a new BUFx6f repeater (``wire50068``) after ``place41974``.
On that driver's net eco-t1 had placed an HB1xp67 (``wire50066``), which reached 427 ps.

Open points
-----------

- Setup repair still reads +0.08 ps after the repair and the routed round -41.2 ps, so the
  placement estimate still reads the routed wires of changed nets low. Setup improves on A0,
  but the round does not close it.
- Hold is not closed: ``RSZ-0064`` leaves 19.8 ps at the fast corner, on scan-in pins. The
  script has no ``insert_buffer -load_pins`` step for those endpoints.
- 67 of the 77 transitions left, the worst among them, are clock-gate SE pins
  (``u_icg_split*/SE``), which ``repair_design`` did not change. This was not looked into.
- The untouched-path check found no setup path among the 200 worst that avoids every edited
  cell and net, so it measures no setup drift of the untouched nets. It kept only two hold
  paths.
- The detailed router routes every net again, so "nets routed again" understates the change.
  After a failed attempt the database holds fewer guides. We did not find out why.
- The script does not write 6_final.v, which still holds A0's netlist after the ECO.

Not checked: a second round, flow/b0.mk's B0 stage, sign-off (DRC, LVS, the project's clock
check) on the edited database, and which endpoints of the remaining setup misses were failing
before the round.
