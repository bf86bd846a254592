bank-r8: the data RAMs paired by word half; global route converges, and the writer's nets go round the RAM wall
=================================================================================================================

bank-r8 is the revised bank (RTL of d827c63) with the data RAMs paired by word half and a
10.8 um strip of rows along the west edge (commit 2a9d3fa), built at 7 threads beside
release-r10. It ran through placement, the tree and global route; the run was stopped in the
global-route step's timing repair.

Global route at placement
-------------------------

The same global route as bank-r6's placement check (five extra iterations, congestion
allowed, ``3_place.odb``)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              764870        390215           51.02%             0 /  0 /  0
  M3             1187999        555540           46.76%             0 /  0 /  0
  M4              837379        329093           39.30%             1 /  0 /  2
  M5             1012028        141715           14.00%             0 /  2 /  2
  M6              854034        307602           36.02%             1 /  0 / 48
  Total          4656310       1724165           37.03%             2 /  2 / 52

against 964 overflowed tracks for bank-r6, with wirelength 1,197,745 um against 1,272,747.
Of the 52, 37 lie over the wall of abutting RAMs between the two data channels (x 160 to
200 um, y 100 to 120 um). Placement setup -73.3 ps (TNS -43.5 ns).

Tree and global route
---------------------

The tree step inserted 2,781 hold buffers; its setup repair ended at -90.6 ps
(``u_reader.landing_label[8]``, and the ingress feedthrough's clock-gate enables). The flow's
global route converged after 16 extra iterations with no overflow (wirelength 1,323,784 um)::

  Total          4652675       1896374           40.76%             0 /  0 /  0

On global-route parasitics, though, setup read -308.1 ps before repair, and repair went the
wrong way (-377.3 ps after 300 iterations, ``obx_data[18]``). A separate global route of the
tree database with the same result (run ``dbg_8a``) gives the worst path::

  u_writer.g_entry[0].valid_bit -> ... place62382 (BUFx6f, 9 loads, 60.1 fF)
    -> _110118_ (OA211x2)   590.8 ps        -> u_data_even_high.u_macro/wd_in[68]
  slack -422.8 ps

The writer's select net runs from x 156 um (the low channel) to loads at x 195 to 209 um
(the high channel). Its guides go down from y 136 um to y 67 um, under the RAM row, and back
up, almost all on M2 and M3 (110 M3 and 128 M2 guide boxes, 2 on M6). M6 over the RAM wall
between the channels was taken by the 351 nets of the outbound feedthrough, which enter at
the north end of the west edge and leave at the north end of the east edge, so they cross
the whole RAM row, where M6 is the only east-west layer.

Conclusion
----------

Pairing by word half removes the RAM wall's overflow at placement, but the outbound
feedthrough still fills M6 over the RAM row once the tree's cells are in. The next run
(bank-r9) moves the outbound groups on both long edges below the RAM row, right above the
ingress groups (34.0 um from the spine edge, every other M4 track), drops the west strip
that only served the old pin position, and the release's inputs follow to the same heights.
Not checked: detailed route, extraction, sign-off.
