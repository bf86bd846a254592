Bank placement 12 and 13
========================

``make -f flow/partitions.mk bank-place THREADS=5`` on commit f2fcbc2 (bank-p12), and with
``BANK_WORK=build/bank_b PARTITION_PLAN=build/plan_b/partitions.mk`` on commit 6a2bf5a
(bank-p13), each with its own partition plan. Both start from main at 61b1915, whose bank
logic is that of bank-p11. Flat mapping, no port regions.

From ``3_place_summary.txt`` of bank-p12::

    slow  setup worst    -35.6 ps  total    -4106.7 ps
    fast  hold  worst     -7.4 ps  total      -11.8 ps
    cells 92966 (scan flops 12859, clock gates 36), area 12592.8 um2, utilization 57.0%
        -35.6   4  u_outbound.ob_slot[7]$_DFF_P_/QN -> ob_slot[7]
        -34.6  24  u_classify.stage2_recent$_DFF_P_/QN -> u_classify.r_walk$_DFF_P_/D
        -33.5   4  rb_done -> u_classify.done_in_valid$_DFF_P_/D

Cause and fix
-------------

Every one of the 300 worst paths of bank-p11 started in the writer, at ``job.seq[5]``,
``beat_count[0]`` or the merge entries' half select. The half of the beat's cell was an
exclusive-or of both, and it picked the free list, the RAM half, the trailing cell's merge
entry and the outbound beat. The walk ring index and the beat's region cell were sums of a
head job field and the beat count. Each merge entry hit compared the entry's index with the
boundary cell behind a half select, and its 256-bit selects fed the RAM write data. The
data RAMs' address and write data were also chosen behind ``beat_done``, which is the
latest signal of the writer.

We keep the half, both walk ring indices and the region cell in registers, loaded with
the beat flags for beat 0 of a new head job and stepped with each beat. Each merge entry
holds two flags that tell whether its index is the head job's first or last cell. They
are formed when the head job is loaded or the entry is written, so a hit is the valid bit
and one flag. The trailing cell is the job's last cell, so its half and its entry hit
follow from the head job without the cell's own index. The data RAMs' address and write
data are picked by step and phase alone, as only one access can use a half in a cycle,
and the beat decision only gates the enables. The free list finds its cell one-hot, so
the bit taken from the bitmap needs no encoder and decoder.

None of this changes a cycle. A side-by-side testbench ran the old and new writer, and the
old and new free list, on random inputs for 3 and 2 million cycles with no difference at
the ports. It compares the new registers with the sums they replace and catches a wrong
trailing cell index. All twelve bench logs are identical to those of main, and the reset
X-check passes.

bank-p12 is led by output ports of the outbound register (``ob_*``) and by the return inputs
``rb_done`` and ``rb_done_slot``, four or five cells each, which depend on where the port
flops are placed. The worst internal paths are classify's stage 2 to ``r_walk`` (-34.6 ps),
the writer's rotation by ``job.seq[4:0]`` into the RAM write data and the differing bytes
(-27.1 ps) and the free bitmap's find-first into the classify queue (-21.1 ps).

bank-p13 adds a register for the pending bit of classify's done queue head and lets the
writer's take gate the free bitmap by group. The head's select from 256 flops led global
placement of bank-p12 at -230 ps, but it had left the 300 worst paths after repair. bank-p13
placed worse, led by output ports of ``ob_data`` (-101.5 ps) and the writer's rotation
(-64.4 ps), and the bitmap's loop came to -46.4 ps. We reverted both changes (commit
c710dc7), so the branch holds the logic of bank-p12.

=====================  ==========  ==========  ==========
item                   bank-p11    bank-p12    bank-p13
=====================  ==========  ==========  ==========
RTL                    37d80b9     f2fcbc2     6a2bf5a
WNS, slow (ps)         -150.7      -35.6       -101.5
TNS, slow (ns)         -252.8      -4.1        -22.2
hold, fast (ps)        -6.7        -7.4        -8.0
worst internal (ps)    -150.7      -34.6       -64.4
cells, synthesized     85,485      84,419      82,491
cells, placed          94,960      92,966      92,127
=====================  ==========  ==========  ==========

The worst internal row leaves out paths from or to a port. bank-p13 saves about 1,900
synthesized cells against bank-p12. The two changes were not placed apart, so we can't
say which of them cost the slack, or how much of it comes from where the port flops
landed.

Not checked: hold repair, the clock tree, routing. The side-by-side testbenches are
scratch work and are not in the repository.
