top-p12: the top on the tree-step views of bank-r9 and release-r11
====================================================================

top-p12 checks the top against the moved outbound pins (commit b6304c3: the banks' outbound
groups 34.0 um above the spine edge, the release's inputs at the same heights) before the
partitions are routed. Its views are written from bank-r9's and release-r11's tree-step
databases (``ABSTRACT_SOURCE`` left to the newest stage, ``4_cts``), one corner a session;
floorplan, placement, tree and global route at 3 threads.

Global route, no overflow (M6 4.15% used, M7 0.39%)::

  Total          7824653        156166            2.00%             0 /  0 /  0

Clock (``4_1_cts.log``): bank pins 235.1 to 235.8 ps, the release's pin 254.3 ps (past
240 ps, as in top-p11), 670 top registers at 530.1 to 580.5 ps.

Crossings at global route, worst setup slack at the slow corner (``report_func.log``)::

  func  top to banks (ig_*)           341.4 ps
  func  ingress feedthrough (igf_*)    254.5 ps
  func  banks to top (ig_credit)      315.5 ps
  func  outbound feedthrough (obf_*)    248.3 ps
  func  banks to release (ob_*)       448.9 ps
  func  release to banks (rb_*)       271.4 ps
  func  return feedthrough (rbf_*)    414.4 ps

Whole top: setup -48.9 ps at the slow corner (TNS -0.25 ns), hold -44.7 ps at the fast
corner (TNS -4.47 ns), on views whose clock latency is the tree step's, not the routed
partitions'. Which paths carry them was not looked into. Picture:
runs/pictures/top-p12.png. Not checked: detailed route, sign-off.
