top-r8: the top on the routed revised partitions
=================================================

top-r8 is the top of commit 323f91b on the routed views of bank-r13 and release-r14, each
view written in a session of its own corner. Built at 8 threads; synthesis to the flow's
final step took about 25 minutes. It is the first top routed with its clock rule kept.

Tree and routes
---------------

The clock trunk put the banks' pins at 238.3 to 239.1 ps and the release's at 258.9 ps,
past the 240 ps the partitions were built for, and the top's 670 registers at 535.9 to
597.8 ps after two delay buffers (flow estimates after the tree). The double spacing stayed
on the clock nets through global route::

  [INFO FLW-0973] clock rule: 58 clock nets at double spacing before global route
  [INFO FLW-0975] clock rule: 58 clock nets at double spacing after global route

Global route had no overflow (wirelength 103,798 um; top-r7 on the first pass had 20,184
overflowed edges). The router's violations after its five iterations::

  811 142 90 22 18

Picture: runs/pictures/top-r8-final.png.

Sign-off
--------

``signoff run signoff/reasm_top.toml --record`` on the same tree, after the supply ECO. Its
DRC check was still running at the end of the session, so the run gave no verdict and wrote
no rows to runs/signoff.csv; the figures below are the checks it had printed.
Setup -22.5 ps at the slow corner (``scan_in[18]`` into the release's scan input, 6 of 4,923
endpoints), output setup -1.4 ps (``u_release/scan_out[2]`` to ``scan_out[18]``), hold
-14.9 ps at the fast corner (``sr0_flow[6]`` into the release, 96 endpoints, in both modes);
top-r7 had -338.6 and -122.5 ps. Slew over 120 ps on 207 pins at the slow corner, worst the
scan outputs (268 ps), and 1,309 ports meet logic with no buffer. The clock checks pass. The
routing check finds 12 M6 short markers (6 shorts through V6) between supply straps and
signal nets at x 11.7 to 11.9 um, along bank 0's west edge, and 6 spacing and end-of-line
markers on M2 and M3. LVS finds one short (top-r7: 68): VDD, VSS, ``ig_data[41]`` and
``ig_desc[7]`` joined through those V6 shorts, and no open. Two inputs of the feedthroughs (``u_bank1/obf_info[7]``
and ``u_bank3/obf_info[7]``, driven by banks 0 and 2) are unconstrained and show as
unlisted crossings. The IR check stops because a feed point of the configuration lies on no
VSS wire of the new die.

The project's own checks: SLVT 14.6% (pass), hold buffers 12.5% of the top's 527 um2 of
cells (fail, against below 10%). The scan flush through the routed partitions was still
building its simulation at the end of the session.
