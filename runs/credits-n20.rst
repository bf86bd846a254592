credits-n20: shared ingress credits for the revised crossings
==============================================================

The revised top keeps no ingress buffer, so the tracker's credits are shared by the whole
block and every bank buffers up to N beats. The loop derived from the pipeline is 15 cycles
for banks 1 and 3 (tracker at 6 cycles), and N was first set to 16, one cycle to spare.

The bench's ``onebank`` run sends two long stale retransmissions to bank 1 alone and then to
bank 3, with the tracker at its slowest, and fails below one beat a cycle. At 16 credits:

::

  BENCH ERROR ... accepted 0.9971 beats per cycle in bank1, at least 1.000 expected

Each window lost 3 cycles at the one packet boundary. A packet's first beat leaves the buffer
when its header is taken, but its later beats wait for the writer to take the packet's job,
about four cycles later. Those beats hold their credits for the extra cycles, so a packet
start needs about 19 credits in flight. The derivation had counted only the beats of one
packet that follow each other.

Copies of the RTL with only ``INGRESS_CREDITS`` changed (bench and RTL together), ``make sim``
with ``onebank``, ``workload`` and ``latency``:

=======  ==============================  ==================  ============
credits  onebank, bank 1 / bank 3        workload            idle latency
=======  ==============================  ==================  ============
16       0.9971 / 0.9971, fail           0.8896              16
18       0.9980 / 0.9980, fail           0.9213              16
19       0.9990 / 0.9990, fail           0.9214              16
20       1.0000 / 1.0000, pass           0.9217              16
=======  ==============================  ==================  ============

N is 20 (commit 653b42e onward). Every bank's input buffer holds 20 beats, which adds
about 3,800 flops a bank over the first pass's 8 entries. A copy of the RTL with 15 credits
against a bench that expects 16 fails on the missing credit (``tracker holds 15 of 16``), so
the bench's credit count is seen to fail.

On the committed RTL (d827c63) all twelve runs of ``make sim`` pass, and the sign-off
groups run on the top's configuration (``signoff run signoff/reasm_top.toml --only
lock,design,bench,coverage,mutants``) pass:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  bench        15 of 15 items passed, 23 s
  PASS  coverage     3 of 3 items passed, 42 s
  PASS  mutants      2 of 2 items passed, 439 s
        note: survivor 5 (all): rtl/reasm_bank.sv:422: '!reader_first' inverted, in the logic of u_bank3.reader_waited
        note: survivor 26 (all): rtl/bank_writer.sv:210: u_bank3.u_writer.g_job[1].job_word[161] stuck at 1
        note: survivor 29 (all): bit 0 of 'data_read[last_half] = 1'b1' stuck at 1 in 'or', in the logic of u_bank2.u_writer.data_read
  figures: bench_accepted_beats_per_cycle=0.9211 bench_cycles=25535 bench_idle_latency_cycles=16

The three survivors stand as weaknesses of the bench. Survivor 5 makes the reader wait for
a link cycle it does not use, as in the first pass. Survivors 26 and 29 are new and have no
better test yet. The bank's and the release's own configurations were not run on this RTL.
