Release full pass 4
===================

``reasm_release`` again from synthesis to GDS, on the RTL of commit c710dc7 and the flow
of commit 3724e0c with the tree-supply fix of 22dc462, in the ``pd-rel`` work tree at 6
threads. It keeps the partition plan of bank-r2 and release-r3 (``make -o
partition-plan``), so its outline is unchanged: core 64.37 x 304.56 um.

Why a fourth pass
-----------------

Sign-off's RTL comparison of release-r3 failed on 2,015 registers, and its gate-level
workload saw ``psN_valid`` high in reset. Equivalence between the synthesized and the
final netlist passed, so the layout had changed nothing, and the two misses had other
causes.

- Synthesis. The release is synthesized with hierarchy, and its small unpacked arrays
  became Yosys memories. Before mapping them to registers, the synthesis script widened
  each one that is read whole: ``out_valid`` (four words of 16 bits) became two words of
  32, so the register named ``out_valid[1][0]`` held the RTL's ``out_valid[2][0]``.
  Sign-off pairs registers by name, so it compared the wrong bits and could pair none
  downstream of them. ``mem.json`` of release-r3 lists 13 arrays kept as memories.
  ``flow/release/synth_canonicalize.tcl`` now maps every array to registers before the
  synthesis script runs. Sign-off's RTL comparison of the new synthesized netlist passed in
  2 minutes, against 48 minutes to fail before.
- The bench. During the first reset the bench raises ``scan_en`` for two cycles to open
  every clock gate. A netlist with scan then shifts its chains, the release's reset
  register among them, and the outputs are not in reset until that register has been
  loaded again. The bench now judges outputs in reset from the fourth cycle after
  ``scan_en`` falls. With that change the gate-level runs of release-r3's own final netlist
  pass (``signoff run --only gatesim``, 4 of 4 tests from every start state).

A first attempt stopped after the tree: ``post_cts.tcl`` connected the tree's supplies after
the parasitic estimate, and ``repair_design`` then refused the estimate (EST-0104). The
connection now comes first (commit 22dc462).

Results
-------

=======================================  ==================  ==================
item                                     release-r3          release-r4
=======================================  ==================  ==================
synthesized flops                        16,345              16,337
placement, setup (slow)                  -8.7 ps             -26.3 ps
placement, utilization                   59.3%               59.3%
after the tree, setup (flow)             -127.0 ps           -119.6 ps
hold buffers                             3,241               3,056
global route overflow                    0                   0
detailed route, two iterations           28,240              30,346
cells at the finish (own check)          58,381              58,505
SLVT share                               20.32%              20.24%
hold buffer area                         2.20%               2.07%
insertion, flops and SRAMs               281 to 436 ps       281 to 432 ps
skew                                     155.4 ps            150.9 ps
=======================================  ==================  ==================

Pin access took 20 minutes and global route 13, on a machine shared with the top's
sign-off run. The detailed router took 78 minutes at 6 threads and 11.9 GB::

    [INFO DRT-0199]   Number of violations = 58504.
    [INFO DRT-0199]   Number of violations = 30346.

The violations are of the same kinds and in the same place as release-r3's: the crossing
beside the RAM column.

Own checks and sign-off
-----------------------

``make release-supply-eco`` ran after the finish, as for release-r3, over the 276 tree
cells marked do-not-touch. It does not report whether any of them was still unconnected,
since the flow now connects them before the mark. The project's own checks on
``6_final.odb``::

    cells 58505, SLVT share 20.24% (limit 32.0%)                                  PASS
    hold buffers 3056, 222.8 um2, 2.07% of cell area (limit below 10.0%)          PASS
    flops and SRAMs: insertion max 431.9 ps (limit 320), skew 150.9 ps (limit 100)  FAIL
    scan flush, chains 0 to 3                                                     PASS

``signoff run signoff/reasm_release.toml --record`` on commit de680cf (the ``relsign``
work tree, whose build folder holds this run) ended **SIGNOFF OPEN** after 52 minutes: 21
checks passed and every miss is on the pending list. The RTL comparison (9 minutes),
equivalence, gate-level simulation from every start state, bench, coverage (100% of lines
and branches), mutants, structure, grid, crossings, power (31.5 mW) and IR drop pass. The
misses::

    OPEN  lvs          shorts: 955 shorts
    OPEN  electrical   slew/func/SS: 923 pins over; worst u_punt/place29491/A 0.4588 ns (at most 0.12)
                       port_buffers: 8 ports meet logic with no buffer or pad between (scan_in, scan_out)
    OPEN  slack        setup/func/SS: -0.12614 ns, punt_tready to a clone of the punt output gate's ENA
                       output_setup/func/SS: -0.11408 ns, ps0_flow[8]
                       hold/func/SS: -0.15326 ns, scan_in[0] to a punt buffer entry's SI
    OPEN  clocks       port_skew/func/SS/clk: 85.8 ps (at most 50); slew/func/TT: 91.2 ps (at most 60)
    OPEN  routing      the router's violations
    OPEN  drc          13 of 16 rule groups in the sampled windows (M4 and M5 bends and spacing first)

The top of this pass still holds release-r3's layout and views. release-r4 has the same
outline and pins, so the top can take it in its next pass.
