bank-r9: outbound groups below the SRAM row
===========================================

bank-r9 is the revised bank (RTL of d827c63) with the data RAMs paired by word half and the
outbound groups on both long edges 34.0 um above the spine edge, right above the ingress
groups and below the SRAM row (commit b6304c3), built at 7 and then 8 threads beside
release-r11. Picture of its placement: runs/pictures/bank-r9-place.png.

Global route at placement
-------------------------

The same check as for bank-r6 and bank-r8 (five extra iterations, congestion allowed)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              767925        402919           52.47%             0 /  0 /  0
  M3             1188935        526151           44.25%             0 /  0 /  0
  M4              839055        366933           43.73%             0 /  0 /  0
  M5             1015603        115763           11.40%             0 /  0 /  0
  M6              854034        257494           30.15%             0 /  0 /  0
  Total          4665552       1669260           35.78%             0 /  0 /  0

wirelength 1,162,655 um (bank-r8 1,197,745, bank-r6 1,272,747), M6 demand 257,494 (bank-r8
307,602). Placement setup -112.8 ps (TNS -100.0 ns).

Tree and global route
---------------------

The tree step's setup repair ended at -194.1 ps on the reader's task clock-gate enables
(``u_reader.g_task[0].u_gate.u_icg_split18/ENA``), with 254 hold buffers and hold -29.1 ps
at an SRAM's write-data pin. The flow's global route converged after 8 extra iterations
(bank-r8: 16) with no overflow, wirelength 1,229,500 um (bank-r8 1,323,784)::

  Total          4662154       1766168           37.88%             0 /  0 /  0

and setup on global-route parasitics read -218.0 ps before repair (bank-r8 -308.1 ps), hold
-35.0 ps. So the wire detour of bank-r8 is gone, and what is left is logic: the worst path
(tree database, placement parasitics) runs from ``u_writer.differ_a[20]`` through about 30
gates of the writer's compare and the task push into ``u_reader.g_task[1]``'s clock-gate
enable, 1,013 ps of data path, launched at 409 ps and captured by a gate clocked at 264 ps.
That is an RTL pipeline fault (the writer's compare result steers the reader's task entry
in the same cycle), not a floorplan one; it is not fixed in this run.

Setup repair at global route took about 20 s an iteration (-258.8 ps after 15), so the run
was stopped and the step restarted with the bank's bound of 30 iterations (commit 422416c).
The bound did not hold (the repair's own iteration count passed 81 at a bound of 30, still at
-245.3 ps), so the step was stopped again and restarted with setup repair off at global route
for the bank (``REASM_GRT_SETUP_ITERATIONS = 0``): the hook then repairs transitions and hold
only.

With setup repair off, the hook's hold repair did not stop at its bound either: after 2,010 of
its iterations (bound 1,500) it had inserted 2,086 buffers (+0.6% area) and stood at
-35.0 ps on one scan input (``u_classify.rebuild_bound[5]``, SI) that it could not mend, so
the step was stopped a third time at 23:24. The bounds that ``repair_timing`` takes
(``-max_iterations``) do not limit the loop that its log counts; a bound by buffer share or
a hold margin that leaves scan inputs out is for the next run.

To learn whether the revised bank routes in detail, the step then ran once more without the
hook (``FLOW_ARGS=POST_GLOBAL_ROUTE_TCL=``, not the committed configuration) into detailed
route. The router's violations after each iteration (``5_2_route.log``, 52 minutes at 8
threads)::

  46011 7960 6874 512 301 299 287 286 282 271 255 254 242 237 236 98 19 34 8 7

so the revised bank routes in detail to 7 violations after 20 iterations (bank-r5, the old RTL,
was left with 16, all cleared by the supply ECO). The flow's final report on the routed layout (``6_finish.rpt``,
its own extraction): setup -237.3 ps (TNS -360.5 ns), ``u_writer.differ_a[20]`` into
``u_reader.g_task[0]``'s clock-gate enable, and hold -38.3 ps, ``scan_in[3]`` into
``u_classify.rebuild_bound[5]``'s scan input. No sign-off run was made of this layout.
