Cell counts
===========

The requirements estimate 22,000 cells per bank, 19,000 in the release partition and 12,000
at the top. The bank was synthesized with the flow's own settings (hierarchical, slow
corner, ``-noabc``, stock ABC left out) from the RTL of commit 5479318, once at each of the
two ``HOLES`` values that the entry allows, in scratch runs beside the placement run.

====================  ===========  ===========  ====================
unit                  HOLES = 4    HOLES = 3    flops (HOLES = 3)
====================  ===========  ===========  ====================
``u_classify``        24,459       22,927       3,674
``u_writer``          16,473       16,856       2,252
``u_reader``          13,992       12,126       1,069
``u_input``           8,636        8,636        2,890
``u_free_even/odd``   2 x 2,754    2 x 2,754    2 x 300
``u_outbound``        1,582        1,582        351
bank total            70,817       67,802       10,843
====================  ===========  ===========  ====================

With the stock ABC mapping instead of ``-noabc`` the bank came to 67,547 cells at
``HOLES`` = 3, so the count does not come from the mapping. It comes from the flops (the
8-beat input buffer alone is 2,890) and from the per-slot flags, the island compare and
rebuild, and the writer's aligner and merge.

``HOLES`` is therefore 3. The function that followed (overlap compare, held cells, merge
entries) and the timing work moved the count as below, all at ``HOLES`` = 3 with the same
flow settings.

=======  ==============================================  ============  ======
commit   change                                          mapping       cells
=======  ==============================================  ============  ======
5479318  first synthesis at HOLES = 3                    hierarchical  67,802
465075c  overlap compare, held-cell count                hierarchical  78,864
1f06390  merge entries (1,096 flops), walk ring, R17     hierarchical  89,419
2302e49  timing restructure merged                       flat          80,021
c998119  CONFLICT: beat copies, issue hold, retry         flat          83,299
37d80b9  classify stage 2 in carry chains (bank-p11)     flat          85,485
f2fcbc2  writer half and merge hits in registers (p12)   flat          84,419
=======  ==============================================  ============  ======

The bank is still more than three times the estimate and above the 1.5 times of the size
setting (66,000), so the size check is listed as open. The writer (about 35,000 cells
before the flat mapping, 3,748 flops) is where the next reduction has to come from: its
merge entries' hit, victim and write-back selects are 256 bits wide each.
