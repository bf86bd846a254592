release-r13: the release routes clean with its inputs beside the spine
=====================================================================

release-r13 is the release of commit 1998c00: release-r12's pin fields held to half the rows
in global placement, scan ports at a crossing's 600 ps outside, and the hold mending step at
global route. Built at 7 threads beside bank-r11. Its sign-off ran on the build tree at
commit ca893ec, whose constraints also give reset a crossing's budget (commit e5ac12a); the
layout was built with reset at 820 ps outside.

Placement, tree and global route
--------------------------------

Setup met at placement (+6.6 ps) and after the tree (+2.4 ps). Hold repair after the tree
inserted 6,202 buffers (3.0% of area) and stopped on the reset register at -16.6 ps, where
reset's 150 ps inside left no setup room (23.7 ps of setup, -31.6 ps of hold on the tree
database). Global route had no overflow (wirelength 886,354 um). The hook's figures::

  [INFO FLW-1101] before repair at global route: setup -46.0 ps, hold -20.5 ps
  [WARNING FLW-1106] hold repair at global route stopped: RSZ-0060
  [INFO FLW-1105] hold mending pass 1: 0 delay cells for 1 endpoints under zero
  [INFO FLW-1102] after repair at global route: setup 1.1 ps, hold -20.0 ps

The scan inputs that stopped release-r11 and release-r12 met hold once they had 600 ps
outside.

Detailed route
--------------

Violations after each of the router's iterations (``5_2_route.log``, 53 minutes)::

  27371 7077 6271 405 62 31 23 23 1 1 1 0

release-r11, with the same pins and no hold over the pin fields, ended at 1,540 after 19
iterations. The flow's final report: setup -31.6 ps (TNS -0.60 ns), hold met at the slow
corner, 337 transitions over 120 ps. Picture: runs/pictures/release-r13-final.png.

Sign-off
--------

``signoff run signoff/reasm_release.toml --record``, after the supply ECO::

  SIGNOFF FAIL reasm_release (not signed off): 21 passed; failed: routing, drc, lvs;
  open: slack, electrical, goals

Routing, DRC and LVS fail only because their pending rows said they would (the command asks
for the rows to go): the router left no violation, the deck's windows found no marker outside
the stock rules, and LVS found no short or open.

==============================  ====================  ====================
figure                          release-r11           release-r13
==============================  ====================  ====================
setup, slow corner              -31.5 ps, 29 ends     -31.6 ps, 56 ends
hold, slow / fast               -19.8 / -19.9 ps      -5.4 / -15.8 ps, 1 end
slew over 120 ps, slow          511 pins              337 pins (worst 159 ps)
routing, DRC, LVS               fail                  pass
clocks                          pass                  pass (skew 44.9 ps)
wire length                     786,896 um            757,692 um
==============================  ====================  ====================

The setup miss is the release's reset: ``reset_n``, its one reset register, drives the
synchronous reset of the whole release through 848 ps of buffered wire, and reaches the far
punt buffer of input 2 31.6 ps late. The hold miss is ``rst_n`` into that register, which the
constraints now give room to mend. Both are for the next release run, along with a copy of
the reset register per input (an RTL change that needs the bench).

Timing ECO round
----------------

One round of the fixed ECO script (``make -f flow/partitions.mk release-timing-eco
ECO_ROUNDS=1`` at 4 threads, ``B0_MAX_DISPLACEMENT=20`` as in eco-t2, build tree at ca893ec, so
reset and scan at 600 ps outside) ran on a copy of the routed database after the supply ECO.
Its own figures (``rounds.tsv``, extraction after the round)::

  figure                     before      after
  setup WNS, slow            -31.6 ps    -19.1 ps
  setup TNS, slow            -0.60 ns    -0.029 ns
  hold WNS, fast             -15.9 ps    +7.1 ps
  hold WNS, slow             -5.3 ps     +39.8 ps
  transitions over 120 ps    337         34 (worst 168 ps)
  cells added / resized      135 / 2, 12 Vt swaps, no A0 cell moved

The router did not finish it. It stopped twice on pins with no access point (DRT-1231, a D
and an SE pin of input buffer entries, whose nets the ECO had not changed) and routed again
each time, and its third attempt stayed at 1,540 violations from its fifth iteration to its
twentieth: shorts and end-of-line spacing on M2 to M4, most of them at y 140 to 200 um and x 40
to 60 um, on the new repeaters' nets (``gen_state[0].u_port/net48455`` and its neighbours),
in the band where the crossbar meets the scanner ports. So the round's timing is what the
release can reach by repair, but its layout is not usable, and no sign-off was run on it.
Not looked into: why the repeaters' nets could not be routed in that band (the ECO legalizes
new cells only, with the rest locked, and the router's incremental pass), and whether a
displacement of 5 um, the script's default, routes.
