release-r10: the release's die-facing budgets and repair at global route
=========================================================================

release-r10 is release-r8's layout (inputs at the north and south ends of the west edge)
with the port budgets of commit 1a99293 (punt ports 650 ps outside, scanner and state-return
ports 600) and the first version of the partitions' repair hook after global route
(flow/common/post_global_route.tcl). It was built at 7 threads beside bank-r8, and stopped in
detailed route once commit b6304c3 moved the bank's outbound pins and with them the
release's inputs.

After the tree the setup repair met (+0.48 ps; 48 endpoints had missed before it). With 820 ps
outside, release-r8's routed layout had missed by 103.9 ps from ``punt_tready`` into the punt
output's clock-gate enables. The tree step inserted 4,945 hold buffers and left -15.2 ps on a
scan input it could not mend (``gen_input[2].u_input/u_punt_buffer/gen_entry[2].value[142]``,
SI).

Global route: no overflow. The hook's figures (slow corner, global-route parasitics)::

  [INFO FLW-1101] before repair at global route: setup -45.6 ps, hold -15.4 ps
  repair_design: 37 slew violations, 69 buffers
  repair_timing -setup: +0.143 ps
  repair_timing -hold (margin 20 ps): 4,465 endpoints, 65 buffers, -15.4 ps left, 41 minutes
  [INFO FLW-1102] after repair at global route: setup -83.7 ps, hold -15.4 ps

So hold repair at global route spent 41 minutes on the one scan input, and setup, met after
its repair, read -83.7 ps once the hold buffers were legalized and the nets routed again.
The hook now bounds hold repair (1,500 iterations) and repairs setup a second time after it.
Not checked: detailed route, extraction, sign-off.
