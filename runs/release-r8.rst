release-r8: the revised release through sign-off
=================================================

release-r8 is the first routed release of the revised RTL (d827c63: no ``rc_*``, config
requests from input 1's punt class, 6-entry class buffers for inputs 0 and 2) with the flow
of 3854bc4 (LVT clock tree of clock-c3, outline at 0.439 of the synthesized cells, crossing
ports at 600 ps outside). Its bank inputs stand at the north and south ends of the west
edge. Commit 7e7eb60 moved them beside the spine and c1831d0 moved them back, so main builds
this layout again. It was built
beside bank-r6 at 5 threads on a loaded machine and took about two hours from the tree to
GDS. Sign-off ran first without ``--record``
(``signoff run signoff/reasm_release.toml --out build/signoff/release-r8``)::

  SIGNOFF FAIL reasm_release (not signed off): 23 passed; failed: clocks, goals, record;
  open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  FAIL  clocks       10 of 11 items passed, 1300 s
        fail pending/*: nothing fails under the pending row reasm_release:clocks: remove the row
  FAIL  goals        0 of 1 items passed, 0 s
        fail die_area_um2: 26331 (at most 24000)

Routing, DRC, LVS, IR drop, equivalence, gate simulation and mutants pass. The clock check
passes whole, and the pending row that it names was written for release-r7. The project's
own clock check on the extracted layout (``make clock-tree``)::

  flop      sinks  19084, unclocked 0, insertion max 299.4 min 241.0 mean 282.7 ps
  sram      sinks      4, unclocked 0, insertion max 291.1 min 255.1 mean 280.7 ps

so the registers sit 241.0 to 299.4 ps after the release's clock pin, 9 ps early at the low
end of the window of 250 to 320 ps. ``make vt-mix`` and ``make hold-buffers`` on the same
layout pass: SLVT 18.63% of 67,486 cells, hold buffers 3,749 cells, 2.21% of cell area.

================================  ======================  ======================
figure                            release-r7 (old RTL)    release-r8
================================  ======================  ======================
setup, slow corner                -135.9 ps               -103.9 ps
hold, slow corner                 -89.3 ps                -28.4 ps
output setup, slow corner         -22.9 ps                -18.0 ps
slew over 120 ps, slow corner     1,194 pins              595 pins
insertion, registers              302.9 to 401.0 ps       241.0 to 299.4 ps
cell area over core less macros   59.4% (placed)          52.8% (12,391 of 23,482 um2)
die area                          19,639 um2              26,331 um2
================================  ======================  ======================

The worst setup path is ``punt_tready`` into the punt output's clock-gate enable (272 of
40,263 endpoints miss at the slow corner, 32 at the typical one), the worst hold path
``sr0_flow[6]`` into ``u_return``, and four scan outputs still meet logic without a port
buffer. The die area is over its goal of 24,000 um2 because the outline keeps 1% of cell
area for B0 under 54% and the release's height follows the revised bank.

After the pending list was brought to these figures, and with main at the same release
flow once the bank's pin move was reverted, the whole run was repeated with ``--record``
(main at babdaa5)::

  SIGNOFF OPEN reasm_release (not signed off): 24 passed; open: slack, electrical, goals;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Not checked: flat timing with the revised banks, and the release's layout with its inputs
beside the spine.
