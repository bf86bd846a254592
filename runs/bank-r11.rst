bank-r11: the writer's task registered into the reader
======================================================

bank-r11 is the bank of commit 52b3b5a: bank-r10's registered compare flag, and the writer's
task registered on its way into the reader, with the queue's space counting the registered
task. Built at 8 threads beside release-r13.

==============================  ============  ============  ============
figure                          bank-r9       bank-r10      bank-r11
==============================  ============  ============  ============
placement setup, slow           -112.8 ps     -124.5 ps     -61.2 ps
placement setup TNS             -100.0 ns     -76.2 ns      -15.8 ns
setup after the tree            -194.1 ps     -167.7 ps     -191.5 ps
setup at global route           -218.0 ps     not run       -201.5 ps
global route overflow           0             not run       0
==============================  ============  ============  ============

At placement the registered task took the worst paths off the reader's task gates, and the
bank's total negative slack fell to a sixth. The worst paths now run from the writer's job
(``u_writer.task_out[11]``) into the link RAM's chip enable (-61.2 ps, 23 cells) and through
the compare into the new flags.

After the tree the reader's task gates were the worst endpoints again
(``u_reader.g_task[1].u_gate``, -191.5 ps). The enables start from the registered task now,
but they also take the reader's own pop, which comes out of the walk, the RAM grants and the
writer's yield in the same cycle: the current register loaded in the cycle of the pop. Commit
ca893ec gives the current register its own valid flag and loads it in the cycle after a pop,
so that the enables start from flops (bank-r12). The bench's workload figure went from 0.9189
to 0.9179 beats a cycle with it, and the idle latency stayed at 16 cycles.

Global route had no overflow (wirelength 1,234,640 um). Its hook added 1,820 hold buffers and
stopped at its cap on the reset register (``rst_n`` into ``reset_n``, -16.8 ps), which the
820 ps reset budget of this commit left no setup room to mend (see release-r13). Detailed route
was stopped after its first iteration (34,496 violations), to give bank-r12 the machine.
