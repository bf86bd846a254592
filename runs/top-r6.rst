Top pass 6: built on the partitions' clock-tree views, not signed off
=====================================================================

``reasm_top`` from a clean checkout, on the RTL of commit c710dc7 and the flow of commit
e6e8780, at 4 threads: ``make -f flow/top.mk bank-abstract release-abstract
ABSTRACT_SOURCE=4_cts`` once bank-r5 and release-r7 had their trees, then ``make -f
flow/top.mk top-place top-cts top-grt top-route top-final THREADS=4`` while both partitions
were still routing, and, once they were finished, their routed views (one corner a
session), ``top-step STEP=gds`` and the supply ECO. The aim was to have the top ready when
the partitions were; the run is kept only for what it showed.

What it showed
--------------

* The macro check of a sign-off run on the layout, timing and supply checks (``--only
  slack,clocks,electrical,ir,routing,grid,macros,placement``, not recorded) failed on both
  partitions: the top was made with LEF obstructions that end at y 135.927 um in the bank
  (the tree-step database's extent), where the routed bank's LEF has them reach 136.061 um,
  and likewise for the release. The top's router could use that strip. The top must be
  placed on the views of the finished partitions, as ``make signoff`` does; top-r7 is.
* The top's clock rule reached no net: ``assign_ndr -all_clocks`` in
  ``flow/top/post_cts.tcl`` left no net with ``clock_double`` in ``6_final.def``, so the
  top's routing is that of a flow without the rule. Global route overflowed 20,248 edges
  (16,739 on M6; top-r5 20,613) and the router's counts were top-r5's to the unit::

    51831  28201  13418  8610  7469

* Flat timing (``make flat-timing``, on this top and the routed bank-r5 and release-r7):

  ====================  ==========  ==========  =================  ==========
  mode, corner          setup ps    hold ps     insertion max ps   skew ps
  ====================  ==========  ==========  =================  ==========
  func, slow            -289.4      -257.2      1,318.4            638.7
  func, fast            +187.1      -196.7      818.7              410.9
  shift, slow           +6,356.5    -280.9      1,318.4            638.7
  shift, fast           +6,602.5    -210.8      818.7              410.9
  ====================  ==========  ==========  =================  ==========

  Hold is worse than top-r5e's (-173.1 ps slow, -160.6 ps fast): the top's hold repair
  worked against the tree-step views, whose partition arcs differ from the routed ones.

* Own checks on the routed top: 35,462 cells, SLVT share 12.67% and hold buffers 3,237
  (6.53% of cell area), both within their limits. The floorplan check met 91 of 92 rules;
  the release's state RAM rule still described release-r5's column and has since been
  brought to the plan (see release-r7). The scan flush was stopped before it ended, when
  this top was set aside.
