bank-r12: the reader's current task loads after its pop
========================================================

bank-r12 is the bank of commit ca893ec: bank-r11 with the reader's current task register given
its own valid flag, loading in the cycle after a pop, so that the task queue's clock-gate
enables start from flops. It was built at 5 threads (bank-r11 at 8) beside release-r13's
sign-off and ECO, to global route.

==============================  ============  ============
figure                          bank-r11      bank-r12
==============================  ============  ============
placement setup, slow           -61.2 ps      -143.0 ps
placement setup TNS             -15.8 ns      -120.3 ns
setup after the tree            -191.5 ps     -164.8 ps
worst endpoint after the tree   task gate     differ_a_any
setup at global route           -201.5 ps     -248.3 ps
global route overflow           0             0
==============================  ============  ============

The reader's task gates are gone from the worst paths after the tree. What is left is the
writer itself: the worst endpoints at placement and after the tree are the compare flags
(``u_writer.differ_a_any``, from the job's sequence bits through the beat rotation and the
byte compare of the RAM read), the data RAMs' write data (from the merge entries' valid bits)
and the free list's early queue. The placement differs from bank-r11's by far more than the
one-flop change explains: at another thread count the placer found a layout 82 ps worse, so a
single placement of this bank is not enough to judge an RTL change by, and the comparison
between bank-r11 and bank-r12 needs the same thread count. The run was stopped after global
route's first figure (setup -248.3 ps, hold -10.6 ps, no overflow, wirelength 1,247,324 um).

What the bank needs next is a pipeline stage in the writer's compare landing (the byte
compare of the RAM read and the rotated beat in one cycle with the reduction) and in its RAM
write path, with the bench run again.
