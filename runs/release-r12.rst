release-r12: input pin fields held to half the rows, stopped at global route
==========================================================================

release-r12 is the release of commit b636d7d: global placement held to 50% within 8 um of the
west edge over both input pin fields, a buffer beside each scan port, and hold repair at
global route capped at 1.5% buffers. Built at 7 threads beside bank-r10.

Placement
---------

The hold did what it was meant to. Cell area in 3 x 6 um bins beside the edge, upper pin field
(release-r11 against release-r12, from the placed databases)::

  y um     x 0-3   x 3-6            x 0-3   x 3-6
  264      65      64               36      27
  252      74      58               34      33
  240      67      70               30      29
  228      70      57               28      32

and the same in the lower field (25 to 39% against 60 to 76%). Setup met at placement
(+4.8 ps), and after the tree (+1.2 ps), with 4,525 hold buffers.

Global route and the scan inputs
--------------------------------

Global route had no overflow (wirelength 880,711 um). The hook's hold repair then spent 400 of
its iterations without moving the worst endpoint (``gen_input[0]`` punt buffer entry,
``value[88]``, SI, -15.2 ps), reached its buffer cap, and stopped the step with an error
(RSZ-0060). The endpoint is the first flop of chain 3, now behind its port buffer. On the tree
database it read -18.4 ps of hold at the fast corner and only 4.7 ps of setup at the slow one:
``scan_in[3]`` had 150 ps inside the release in the functional mode, and a scan flop's SI needs
about 170 ps of setup there, so no hold buffer fits. The port buffer alone does not mend it.

Changes for the next run (commit 1998c00):

- The scan ports take a crossing's 600 ps outside in the functional mode, as in the bank.
- Hold repair at global route survives its cap, and each endpoint still under zero gets a
  hold buffer at its pin where its setup allows (flow/common/mend_hold.tcl: 108 of 113 such
  endpoints on this tree database, the other 5 the scan inputs above).

The run was stopped there; release-r13 is the next.
