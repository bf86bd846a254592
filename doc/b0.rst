B0 stepping
===========

B0 follows A0 with no functional change. The hold uncertainty on ``clk`` rises from 5 to 10 ps
and the transition limit on data nets falls from 120 to 80 ps. We make B0 as an ECO on each
level's routed A0 database, so A0's RTL, scripts and build stay as they are and ``make`` still
rebuilds A0. No RTL or bench change is needed, so there is no patch under ``eco/``.

Constraints
-----------

Each B0 SDC (``constraints/reasm_LEVEL_b0_func.sdc`` and ``_b0_shift.sdc``) sources the A0 file of
the same level and mode and then overrides two lines:

- ``set_clock_uncertainty -hold 10`` on ``clk``
- ``set_max_transition 80`` on the design (clock paths keep their own 60 ps)

Signoff configurations ``signoff/reasm_LEVEL_b0.toml`` include the same locked limits file as A0.
The 10 ps hold uncertainty is a tighter ``[[timing.clock]]`` entry for ``clk``. The 80 ps limit
cannot be repeated there, because the locked file already sets ``max_slew_ns``, so it is held
by the SDC, which the electrical check reads.

The flow
--------

``make -f flow/b0.mk b0-signoff`` runs every level in order: bank, release, then the top on the
B0 partitions' views. For each level:

1. The routed A0 database (``6_final.odb``) is copied to ``build/b0/LEVEL``.
2. The copy is extracted with the flow's own script and rules. This is A0's baseline extraction.
3. ``flow/b0/eco.tcl`` runs up to ``B0_ROUNDS`` (3) rounds in one session, and stops once a round
   leaves no hold miss at either corner, no slew over the limit and no negative setup slack.
4. The GDS is streamed again from the ECO database, and the partitions' timing views are written
   one corner per session, as for A0.
5. ``signoff run signoff/reasm_LEVEL_b0.toml --record`` judges the level.

``make -f flow/b0.mk b0-frozen`` compares what ``[frozen]`` cannot name (see below).

A round
-------

Before the first round, the session records A0's cells and the worst paths of each check (setup
at the slow corner, hold at the fast one) on A0's extraction. Each round reports the timing on
the latest extraction and then:

- Clock nets and the cells that drive them are made do-not-touch. Registers and macros stay free
  for hold buffers on their data pins, but sequential cells are set dont-use, so no register is
  resized.
- Fill is removed and an incremental global route is started. The first round repairs on
  parasitics from the global routes, later rounds on placement estimates, because after an ECO
  route some changed nets' global routes no longer reached every pin (RSZ-0074).
  ``repair_design`` fixes slew and capacitance, and ``repair_timing -hold`` adds hold buffers with a 5 ps margin
  (``B0_HOLD_MARGIN``). Setup is repaired only where that made it negative. Pin swaps, gate
  cloning and buffer removal stay off, so cells are only added, resized or Vt-swapped.
- Cells that the repair left alone, and every clock cell and sink, are locked while the
  legalizer places the new and resized cells within 5 um (``B0_MAX_DISPLACEMENT``). Only if that
  fails are unchanged data cells released, within the same distance. More than 2% of A0's cells
  moved since A0 stops the run.
- Nets on added, resized or moved cells lose their wires and are routed again (a Vt swap keeps
  its footprint and pins, so its nets stay). A clock net among them stops the run. Fill and the
  supply connections go back in.
- The block is extracted and timed again, the round is reported and the database is written.

The rounds share one session because a database written after an ECO route held global-route
guides that the next session could not use: its resizer stopped on RSZ-0074 and its router
crashed.

We expect most hold cells on the short, wide buses between partitions, which are registered at
both ends and also carry setup. These fixes cost setup on the same paths, so the setup slack of
those buses is the figure to watch after each round.

Extraction
----------

OpenRCX has no incremental mode, so each round extracts the whole block with A0's rules, and the
comparison with A0's extraction takes the place of the tool's own checks. We follow the checks of
the article "StarRC incremental ECO flow" (sections 3.3 and 3.4):

- every signal net must appear in the new SPEF
- the total capacitance must not drop against A0's
- untouched nets whose capacitance moved by more than 0.5% are counted, which shows how far the
  new wires disturbed their neighbours
- the twenty worst untouched paths of each check are timed again, and a path whose data delay
  moved by more than 0.5% is flagged

A path is untouched when none of its cells was added, resized, swapped or moved and none of its
nets was routed again, in any round since A0. Per section 4.2 of the same article, a share of
rerouted nets above 8% would make an incremental extraction pointless. We report the share, but
extract in full anyway. The clock nets are never edited, in line with section 4.3.

Round report
------------

Each round writes ``build/b0/LEVEL/reports/asap7/DESIGN/base/b0_roundN.rpt`` and a line of
``build/b0/LEVEL/rounds/rounds.tsv``:

===============================  =============================================================
Column                           Meaning
===============================  =============================================================
added, resized, vt_swapped       cells changed in this round
moved                            A0 cells whose place changed in this round
moved_since_a0, moved_pct        against A0's cells, limit 2%
nets_rerouted                    nets whose wires were removed and routed again
setup/hold/slew before, after    worst slack (ps), hold at both corners, slew misses at 80 ps
untouched_paths                  paths timed again against A0's extraction
paths_over_half_percent          of those, paths whose data delay moved by more than 0.5%
paths_lost                       paths that could no longer be traced
===============================  =============================================================

Frozen items
------------

============================  ==========================================================
Item                          Checked by
============================  ==========================================================
ports, logic, clock tree      ``[frozen]`` against A0's database (``keep``)
pins, pin order, outline      ``[frozen]``
cells removed                 goal ``cells_removed`` at most 0
cells moved                   goal ``moved_share`` (moved over A0's cells) at most 0.02
SRAMs and partitions          ``scripts/check_frozen.py``: master, place, orientation, status
supply grid                   ``scripts/check_frozen.py``: every special wire and via
clock wiring                  ``scripts/check_frozen.py``: the wire of every clock net
============================  ==========================================================

``[frozen] placement`` is not used because it fails on any moved cell, and up to 2% may move.
Its layers entry cannot hold the grid, because it compares signal wires on the same layers.

The detailed router may reroute clock wires near new cells even though their nets are not
touched. On a small routed test block (200 ECO cells) it moved the root clock net's via stack
and dropped the min-area patches of the leaf nets, and ``check_frozen.py`` failed on all six
clock nets. The remedy is to hold those wires as
special nets during the ECO route, as in the post-mask flow, where only a few metal layers may
change (see "PostMask ECO: where the difficulty lies", sections 1 and 3).

Open points
-----------

- The flow has not yet run on a routed A0 database. It was run on a small routed test block.
- ``detailed_route`` may stop with DRT-1231 on nets that were not touched. Their wires must then
  be removed too and the round run again.
- The top's ports stay unbuffered (as in A0), so a hold buffer on a top input lands on the first
  row inside.
