bank-r6: the revised bank stalls in global route at its north-west corner
==========================================================================

bank-r6 is the first build of the revised bank (RTL of d827c63, flow of 3854bc4, 7 threads):
registered feedthroughs, a 20-beat input buffer and the port budgets split by the top wire.
It was placed beside release-r8 and run through the clock tree and into global route.

Placement and tree
------------------

At placement the revised bank holds 110,821 cells, 15,487.6 um2, 49.2% of its core of
258.34 x 157.14 um (die 40,734 um2). Setup is -63.0 ps (TNS -6.43 ns) at the slow corner,
in the hole-list compare (``u_classify.stage2_seq_end`` into ``u_classify.left_half``, 28
cells). The feedthrough paths that failed by up to 142 ps with 150 ps inside the partition
(run1's placement, before the split of the port budgets) no longer appear among the worst.
After the tree step 2,016 hold buffers were inserted, and setup repair ended near -60 ps.

Global route
------------

Global route did not converge. It ran more than 50 minutes of extra iterations, and took
the double spacing off a clock net to make room::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_7_0_clk
  [INFO GRT-0102] Start extra iteration 27/30

A separate global route of its clock-tree database with five iterations and congestion
allowed gives the cause::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              764359        422605           55.29%             2 /  0 / 67
  M3             1188935        631361           53.10%             0 /  2 / 16
  M4              839055        396424           47.25%             2 /  0 / 110
  M5             1015603        195612           19.26%             1 /  6 / 545
  M6              854034        327363           38.33%             3 /  0 / 631
  Total          4661986       1973365           42.33%             8 /  8 / 1369

Binned by 20 um squares, 646 of the 1,369 overflowed tracks lie in the square at x 0 to 20,
y 140 to 160 um, the north end of the west edge. The nets there are ``obf_*``: the outbound
feedthrough's input pins stood on M4 against the hole-list SRAM (x 0 to 16.7 um, y 71.3 to
155.3 um), where M4 is blocked and only M5 and M6 reach them. The rest lies over the
abutting even and odd data SRAMs (x 140 to 200 um), mostly the SRAMs' read data and repair
nets.

At placement (``3_place.odb``, the same five iterations) the bank has 964 overflowed tracks
and none at the north-west corner: they lie over the abutting even and odd data SRAMs
(x 160 to 200 um), the SRAMs' read data and repair nets. The corner's overflow comes with
the tree step, which adds hold and repair buffers, and which of them stand at the ``obf_*``
pins was not looked into.

Tries
-----

bank-r7 moved the outbound group below the SRAM row, beside the ingress group at the spine
end of both edges, with every crossing pin on every M4 track (commit 7e7eb60). Global route
at its placement, five iterations::

  M2              768122        462731           60.24%             4 /  1 / 174
  M3             1188935        729763           61.38%             0 /  5 / 1068
  M4              839055        446003           53.16%             4 /  0 / 109
  M5             1015603        304975           30.03%             0 /  5 / 726
  M6              854034        373474           43.73%             2 /  1 / 51
  Total          4665749       2316946           49.66%            10 / 12 / 2128

2,076 of the 2,128 overflowed tracks lie in the south-west 40 um, where ``ig_*`` and
``obf_*`` (1,450 and 1,275 of the overflow reports name them) come in on adjacent M4 tracks
and turn up on M3 and M5. That is worse than bank-r6's 964, so the pins went back to the
north end (commit c1831d0) and bank-r7 and release-r9 were stopped after placement and in
their tree step.

A last try ran the flow's global route of bank-r6's tree database again with congestion
allowed and ten iterations (``GLOBAL_ROUTE_ARGS='-allow_congestion -congestion_iterations
10'``), to let the detailed router judge what is left::

  M2              764359        427232           55.89%             3 /  0 / 90
  M4              839055        397031           47.32%             3 /  0 / 116
  M5             1015603        215679           21.24%             0 /  5 / 608
  M6              854034        328927           38.51%             3 /  0 / 270
  Total          4661986       2010435           43.12%             9 /  7 / 1096

The incremental global route after the step's repair then stopped on the same congestion
(``[ERROR GRT-0116] Global routing finished with congestion``), so the detailed router did
not run.

Open
----

The revised bank has no routed layout. The next tries, in order: keep the outbound pins at
the north end and find which cells the tree step puts at the ``obf_*`` pins; leave the
west-edge pins a channel of their own beside the hole-list SRAM; and relieve the data SRAM
pair, where M6 is the only east-west layer. Not checked: detailed route, extraction,
sign-off.
