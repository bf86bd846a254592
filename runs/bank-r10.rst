bank-r10: the compare flag registered, stopped after the tree
=============================================================

bank-r10 is the bank of commit b636d7d. The writer registers whether a cell has a differing
byte beside the byte mask itself, so the 32-bit reduction that led bank-r9's worst path (three
AND gates and a 28 fF net, about 250 ps from the mask's flops) moves behind the RAM read, into
the compare's landing cycle. Built at 8 threads beside release-r12.

==============================  ==================  ==================
figure                          bank-r9             bank-r10
==============================  ==================  ==================
placement setup, slow           -112.8 ps           -124.5 ps
placement setup TNS             -100.0 ns           -76.2 ns
setup after the tree            -194.1 ps           -167.7 ps
worst endpoint after the tree   reader task gate    reader task gate
==============================  ==================  ==================

At placement the differing-byte mask no longer starts the worst paths. They now start at the
job's sequence bits (``u_writer.task_out[5]``) and run through the beat rotation and the
compare into ``differ_b`` and the new flags, and from the last-cell state into the data RAMs'
write data. After the tree the reader's task clock gates were still the worst endpoints
(``u_reader.g_task[0].u_gate``, -167.7 ps), so the push itself is too late for a gate enable.
The run was stopped after the tree, and commit 52b3b5a registers the writer's task on its way
into the reader (bank-r11).
