eco-t1: the scripted timing ECO tried on release-r8's routed database
=====================================================================

flow/eco.mk (``make -f flow/partitions.mk release-timing-eco``) runs B0's ECO script
(flow/b0/eco.tcl) under the A0 constraints on a routed partition. It was tried on a copy of
release-r8's routed database (old port budgets in the layout, the new ones in the SDC), at
4 threads, with the displacement limit at 20 um.

Three faults of the script showed on the way and are fixed in it:

- The SDC was read before the parasitics and without ``::clock_tree_built``, so the port
  budgets counted from ideal clocks: port hold read +16.2 ps where sign-off found -28.4 ps.
  Read after the extraction with the tree marked as built, the script reads -28.3 ps.
- Clock gates were do-not-touch, and ``repair_design`` stopped (RSZ-3006) on a scan-enable
  net whose load was a gate's SE pin. Gates stay free now; their masters are dont-use.
- Repair ran on global-route estimates, which found 24 transitions over the limit where the
  extraction has 595. It now repairs on the extraction.

The detailed router then stopped on a register's scan-enable pin with no access point
(DRT-1231); the script now destroys that net's wires and routes again, which carried on.

Round 1, slow corner for setup, both corners for hold (``b0_round1.rpt``)::

  figure                           before      after
  setup_wns                         -48.2     -252.0
  setup_tns                       -3842.7  -109551.2
  hold_wns_slow                     -28.3      -24.5
  hold_tns_slow                   -2428.2      -84.7
  hold_wns_fast                     -24.3      -24.9
  hold_tns_fast                   -2652.7     -107.6
  slew_violations                   595.0      578.0
  slew_worst                        156.6      435.9

  cells added 657, resized 13, Vt-swapped 58, moved 5 in this round
  nets routed again in this round: 1304 of 69840 signal nets (1.87%)

Hold TNS fell by 97%, but setup and the worst transition got far worse: the retry after
DRT-1231 routed the whole scan-enable net again, and where it and the other changed nets
went was not looked into. Round 2 was stopped. The stage is not part of ``make signoff``,
and its result is not used. Not checked: which nets carry the new setup misses, the
router's violations after the retry, sign-off.
