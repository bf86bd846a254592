Release full pass 3
===================

``reasm_release`` from a clean build to GDS, on the RTL of commit c710dc7 and the flow of
main, in ``build/release`` of the ``pd-bank`` work tree at 6 threads, beside bank-r2. The
plan's bank height of 136.08 um makes the release 305.10 um tall, so its core is 64.37 x
304.56 um.

Detailed route of release-r2
----------------------------

Before this pass, the global route of release-r2 was routed again with a report after each
iteration, to learn what the violations were. After the second iteration (25,754
violations) the report held these kinds, mostly on M2 and M3 and spread over the whole
width, densest between 80 and 180 um of height, where the crossing passes the state RAM
column::

    Lef58EolKeepOut on M2 4,371, on M3 3,505, on M4 1,439
    Short on M3 3,700, on M2 1,309
    Metal Spacing on M3 3,282
    Lef58SpacingEndOfLine on M3 1,222
    Lef58CutSpacingTable on V3 1,003

These are net against net, not pins or the grid. Global route had left M3 at 66% with a
reserve of only 5% (and M5 with none), which the detailed router can't keep to on the
layer that also serves pin access. This pass keeps those reserves, so the same is expected.

Placement, tree and global route
--------------------------------

From ``3_place_summary.txt`` and the tree and route logs::

    slow  setup worst     -8.7 ps  total      -16.7 ps
    cells 53135 (scan flops 16345, clock gates 122), area 9952.1 um2, utilization 59.3%
    flavours: SLVT 21.8%, LVT 27.6%, RVT 50.6% of cells
    [INFO FLW-1005] clock gates: 122 split into 1372, free registers under 128 buffers
    [INFO RSZ-0032] Inserted 3241 hold buffers.

Repair after the tree stopped at -127.0 ps setup, on the enable of a clone of the punt
output gate, and -127.8 ps hold. Global route ended without overflow (M2 49.9%, M3 70.1%,
M4 30.1%, M5 54.7%, M6 10.4%). With global-route parasitics (``flow/bank/report_tree.tcl``
run on this database)::

    slow  setup worst   -167.2 ps  total     -15201.7 ps  endpoints    731
    slow  hold  worst   -156.6 ps  total     -38824.3 ps  endpoints   1509
    fast  hold  worst   -107.7 ps  total     -29418.9 ps  endpoints   1685
    slow  registers  16345 pins  latency   328.2 to   469.2 ps, mean   361.7, spread  141.0
    slow  srams          4 pins  latency   359.8 to   438.7 ps, mean   382.5, spread   78.9

Detailed route and finish
-------------------------

Two iterations of the detailed router took 90 minutes at 6 threads and 12.4 GB::

    [INFO DRT-0199]   Number of violations = 58432.
    [INFO DRT-0199]   Number of violations = 28240.

As in release-r2, they are end-of-line keep-out (the report lists the first 10,000), 7,015
shorts, 4,829 spacing, 2,693 end-of-line spacing, 1,515 cut spacing, 599 to be checked
again, 272 cut shorts and 110 off-grid shapes. The release needs more vertical room than
M3 and M5 give beside and over its RAM column at this width. Either the release grows wider,
which its plan ties to the bank height and the 1.8 : 1 outline, or fewer nets cross it
north to south.

Own checks and sign-off
-----------------------

``make release-supply-eco`` connected the supply pins of 280 tree cells (see bank-r2). The
project's own checks on ``6_final.odb``::

    cells 58381, SLVT share 20.32% (limit 32.0%)                                  PASS
    hold buffer area 2.20% of cell area (limit below 10.0%)                       PASS
    flops and SRAMs: insertion max 436.0 ps (limit 320), skew 155.4 ps (limit 100)  FAIL
    chains 0 to 3: 4,083 to 4,088 flops, 256 bits each, pass                      PASS

``signoff run signoff/reasm_release.toml --record``, the checks that did not pass::

    FAIL  structure    unread_input: ob0_info[6], ob0_info[7] and 6 more (allowed since, with their reason)
    FAIL  lvs          shorts: 1085 shorts
    FAIL  electrical   slew/func/SS: 1527 pins over; worst gen_input[3].u_input/place27166/A 0.6413 ns
    FAIL  slack        setup/func/SS: -0.20391 ns, reset_n to gen_input[3]'s punt buffer select[4]
                       output_setup/func/SS: -0.05312 ns, rc_credit
                       hold/func/SS: -0.16576 ns, scan_in[0] to a punt buffer entry's SI
    FAIL  rtl          registers: 2015 of 16232 registers' next states differ from the RTL
                       outputs: rb1_credit[0], rb2_credit[0], rb3_credit[0]
                       macros: 36 of 300 macro inputs differ (u_state3.u_macro/addr_in[0] first)
    FAIL  gatesim      final/test=workload and latency, every start state: psN_valid high in reset
    ERROR power, ir    the workload fails on the final netlist
    FAIL  drc          12 of 15 rule groups in 44 sampled windows (M4 and M5 bends and spacing first)
    OPEN  routing      the router's violations (cut shorts on V2 first)
    OPEN  clocks       port_skew/func/SS: 83.5 ps (at most 50); slew/func/TT: 120.3 ps (at most 60)
    FAIL  mutants      all: 56.667 % (at least 85), 17 of 30 caught

The ``rtl`` check compares the final netlist with the RTL, and ``equiv`` the synthesized
netlist: the latter passes, so a step between synthesis and the final netlist changed the
release's logic. The bank, built by the same flow, passes both. The step is not found in
this pass.

The verdict line::

    SIGNOFF FAIL reasm_release (not signed off): 15 passed; failed: mutants, gatesim, rtl,
    structure, power, ir, drc, lvs, slack, electrical; open: routing, clocks

At this level 13 of 30 mutants survive the bench, against 2 of 30 at the top level. The bench has to reach into the punt
arbiter, the beat buffers' pointers and the return entries' clock gates.
