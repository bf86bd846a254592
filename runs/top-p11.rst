top-p11: the revised top crossings at global route
===================================================

The top of the revised RTL (registered feedthroughs in the banks, no ingress buffer at the
top) was built through global route on the placement-stage views of the revised partitions
(run1: bank and release placed with the RTL of commit d827c63 and the flow of 629543b). The
top's flow is that of commit b4ae926, four threads. The partitions' views carry the abstract
latency of 320 ps at their clock pins. Nothing was detailed-routed.

.. image:: pictures/top-p11.png

The die is 631.152 x 350.460 um (1.801). The top's own cells stand in the west strip at
the spine (1,455 cells in the region, 10.31 um wide), and the spine and the channel carry
repeaters only.

Global route
------------

Global route leaves no overflow on any layer (top-r7: 20,184 overflowed edges, 16,884 on
M6)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              907458         24188            2.67%             0 /  0 /  0
  M4              856405         59631            6.96%             0 /  0 /  0
  M6              549594         20476            3.73%             0 /  0 /  0
  M7             3629573         14758            0.41%             0 /  0 /  0
  Total          7859943        156732            1.99%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 99221 um

Clock
-----

The first trunk of BUFx12 45 um apart reached the partitions' pins at 585 ps. The stages took
about 45 ps each at the slow corner, and the BUFx2 that drives the clock port took 103 ps
into the first buffer 44 um up the channel. The trunk is now SLVT BUFx16f 120 um apart with
the first at the pin. A try that built the trunk before the tree builder ran lost it to the
builder's latency balancing (the partitions' pins went from 220 to 454 ps), so the trunk is
built after the builder's tree of the top's own flops. That tree's root stood in the west
strip behind 14 of the builder's wire repeaters from the pin, and the top's flops came at
872 to 903 ps. The repeaters are now replaced by a sixth branch from the hub. The last run
gives, with placement parasitics at the slow corner::

  [INFO FLW-1056] clock balance: u_bank0 pin at 238.0 ps
  [INFO FLW-1056] clock balance: u_bank1 pin at 237.2 ps
  [INFO FLW-1056] clock balance: u_release pin at 254.7 ps
  [WARNING FLW-1057] clock balance: the latest partition pin is at 254.7 ps, past 240 ps
  [INFO FLW-1059] clock balance: 670 top registers at 533.6 to 582.9 ps, mean 550.8 ps, after 2 delay buffers
  [INFO FLW-1061] clock nets: double spacing on 59 nets

The release's branch runs 450 um from the pin and misses the 240 ps branch target by 14.7 ps.
With the partitions' windows of clock-c3 (bank 277 to 321 ps, release 260 to 298 ps after
their pins), flat arrivals would span about 514 to 583 ps, inside 590 ps and 100 ps of skew.
That figure is an estimate from two runs. Flat timing on routed views was not run. The top's
clock rule now reaches its nets (59 nets, top-r7 none).

Timing
------

``make -f flow/top.mk top-report REPORT_STAGE=5_1_grt``::

  func  slow  setup worst    -42.6 ps  total     -267.0 ps
  func  slow  hold  worst    -41.1 ps  total    -5431.0 ps
  func  fast  setup worst    112.2 ps  total        0.0 ps
  func  fast  hold  worst      4.1 ps  total        0.0 ps
  func  top to banks (ig_*)           509.0 ps
  func  ingress feedthrough (igf_*)    523.2 ps
  func  banks to top (ig_credit)      362.5 ps
  func  outbound feedthrough (obf_*)    473.1 ps
  func  banks to release (ob_*)       586.5 ps
  func  release to banks (rb_*)       496.5 ps
  func  return feedthrough (rbf_*)    514.0 ps
  shift slow  hold  worst    -59.0 ps  total    -8163.0 ps

Every crossing has more than 360 ps of setup slack (top-r7: -338.6 ps worst). The worst
setup path is ``scan_in[11]`` into bank 2's scan input in the functional mode, 13 repeaters
across 450 um from the south edge, which the flow times with ``scan_en`` free. Hold at the
slow corner (-41.1 ps) and in shift mode (-59.0 ps) stays open after the flow's hold repair
and was not looked into.

Not checked: detailed route, extraction, sign-off, flat timing, IR drop. The views are
placement-stage views with an abstract latency, not the routed partitions.
