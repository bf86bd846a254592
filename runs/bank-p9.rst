Bank placement 9 to 11
======================

``make -f flow/partitions.mk bank-place THREADS=5`` on commit 7e79f9e (bank-p9), 12a8d21
(bank-p10) and 37d80b9 (bank-p11), each in its own work folder with its own partition plan.
bank-p9 and bank-p10 are on the base of bank-p8 (commit 41f96c2), and bank-p11 joins both
changes with main's CONFLICT (commit ab593af). Flat mapping, no port regions.

From ``3_place_summary.txt`` of bank-p11::

    slow  setup worst   -150.7 ps  total  -252774.5 ps
    fast  hold  worst     -6.7 ps  total      -10.8 ps
    cells 94960 (scan flops 12768, clock gates 35), area 12773.0 um2, utilization 57.5%
       -150.7  28  u_writer.job[378]$_DFF_P_/QN -> u_outbound.ob_keep[3]$_DFF_P_/D
       -147.9  29  u_writer.beat_count[0]$_SDFFE_PP0P_/QN -> u_data_even_high.u_macro/addr_in[2]
       -146.3  29  u_writer.last_half$_DFF_P_/QN -> u_data_even_low.u_macro/wd_in[40]

Cause and fix
-------------

Three terms held up classify's stage 2 in bank-p8. The pending return of the slot was
selected from 256 flops behind the descriptor's slot (about 420 ps of the path to ``r_walk``
in the synthesized netlist). The compares against the islands waited for the sign of the
32-bit offset, and the held region's reach, its walk depth and the release-point test were
each two or three carry chains in a row. We read the pending bit in stage 1 beside the flags and
apply a return that arrives or is consumed in that cycle. Each island compare is now one sum
of the offset and the bound, with the borrow of the offset formed beside it, and the sign
picks between the untrimmed result and that of offset zero. The trimmed segment's cell tests
and the tail-drop test use the low five bits of expected. The held region's reach and depth
use the low 18 bits only, which is exact because a trimmed segment never wraps there.

With classify out of the way, bank-p9 was led by the writer. Every worst path started at
the compares of ``beat_count`` against the head job's beat bounds, which fan out to the
outbound data, the RAM write data and the reader's position. These compares are now
registered, formed for the next beat and for beat 0 of the next head job (bank-p10).

bank-p11 adds CONFLICT's beat copies and sent-byte masks to the same writer logic and is led
by the half select of the beat's cell (``job.seq[5]`` in ``job[378]``).

None of this changes a cycle. The bench logs are identical to those of the base in every
run, and all twelve runs pass on 37d80b9.

=====================  ==========  ==========  ==========  ==========
item                   bank-p8     bank-p9     bank-p10    bank-p11
=====================  ==========  ==========  ==========  ==========
base                   41f96c2     41f96c2     41f96c2     ab593af
WNS, slow (ps)         -302.8      -176.9      -124.1      -150.7
TNS, slow (ns)         -467.8      -330.4      -155.8      -252.8
hold, fast (ps)        +6.1        -7.4        -7.3        -6.7
classify worst (ps)    -302.8      -151.8      -87.2       -80.0
cells, synthesized     80,021      82,010      80,761      85,485
cells, placed          91,428      90,973      89,316      94,960
=====================  ==========  ==========  ==========  ==========

The classify row is the worst path that starts and ends in classify. Main's CONFLICT commit
c998119 was recorded at 83,299 synthesized cells, so the changes add about 2,200 cells, as
each island bound now has a sum of its own where one offset difference was shared. The writer's registered compares took about 1,200 off
(bank-p9 against bank-p10).

Next
----

The writer leads all three runs. ``job.seq[5]`` and ``beat_count[0]`` form the half of the
beat's cell, which selects the RAMs, the outbound word and the write data. Registering that
half and the walk table index like the beat compares is the next step. The merge entries'
hit on ``first_half``/``last_half`` feeds the RAM write data (-146 ps), and the free
bitmap's find-first loop came to -99 ps in bank-p10. Classify's worst is now the busy flag
through the held region to ``first_is_left`` (-80 ps).

Not checked: hold repair, the clock tree, routing. The reset X-check does not build on
main's CONFLICT writer in Icarus (``starting`` and ``idle_beat`` are used before they are
declared), so it was run on a copy with only those two declarations moved, where it passes.
