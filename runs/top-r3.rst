Top pass 3: the joined grid, to global route
============================================

``reasm_top`` on the RTL of commit c710dc7 and the flow of commit 9263431, in ``build/top``
of the ``bank3`` work tree at 4 threads: ``make -f flow/top.mk top-synth top-floorplan
top-place top-cts top-grt``. The partitions below it are bank-r4 and release-r5, read
through views written from their clock-tree stage (``ABSTRACT_SOURCE=4_cts``), one
openroad session a corner. The die and partition outlines are those of top-r2: die
553.392 x 307.260 um, bank 230.256 x 136.080 um, release 64.368 x 305.100 um. The run
stops at global route: its overflow is not low enough for detailed routing.

The grid
--------

In top-r2 the release's supply was an island: the top's M7 straps over it met the top's
grid nowhere else, because the release spans the die's height. The top's M6 straps now
stand at the partitions' M6 supply heights (``flow/top/pdn.tcl``, offset 1.617 um,
ground first), and ``flow/top/post_pdn.tcl`` joins each of the release's M6 supply pins
on its west edge to the channel strap beside it::

    post_pdn: VDD: 57 of 57 release pins joined on M6
    post_pdn: VSS: 57 of 57 release pins joined on M6

``check_power_grid -net VDD`` and ``-net VSS`` on ``2_floorplan.odb``::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Sign-off's grid and macro checks have not read this top: it has no routed database.

Placement and tree
------------------

From ``make -f flow/top.mk top-report REPORT_STAGE=3_place`` and ``REPORT_STAGE=4_cts``
(placement parasitics)::

    3_place  func  slow  setup worst      0.6 ps  total        0.0 ps
    3_place  func  fast  hold  worst    -48.2 ps  total    -3958.0 ps
    4_cts    func  slow  setup worst   -144.0 ps  total   -18074.7 ps
    4_cts    func  fast  hold  worst   -117.3 ps  total     -117.3 ps
    4_cts    shift fast  hold  worst   -125.6 ps  total     -128.1 ps
    cells 29515 (scan flops 5011, clock gates 14), area 4192.3 um2, utilization 17.3%
    flavours: SLVT 12.7%, LVT 58.1%, RVT 29.2% of cells

The tree step's setup is -144.0 ps against top-r2's -237.2 ps, with the repair_design that
now follows the tree (``flow/top/post_cts.tcl``). Its hold repair inserted 7,377 buffers
(top-r2: 5,741) and stopped at -111.3 ps on ``u_release/punt_tready``. The legalizer then
moved cells by up to 9,259 sites across and 1,111 rows up or down: hold buffers of the
inputs on the east side found no free row there, since only a 1.728 um strip lies between
the release and the die's east edge.

Global route
------------

Global route took 13 minutes, with ten extra iterations and the overflow accepted
(``-allow_congestion``), as in top-r2::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              669636        336040           50.18%             4 /  0 / 11372
    M3              859188        259533           30.21%             1 /  2 / 16
    M4              661866        298365           45.08%             4 /  0 / 5214
    M5              634216        133600           21.07%             1 /  3 / 399
    M6              417961        175679           42.03%             5 /  0 / 37889
    M7             2789142        177499            6.36%             1 /  2 / 207
    Total          6032009       1380716           22.89%            16 /  7 / 55097

The congestion report lists 10,003 places. Summed by place, with their overflow:

===========================================  ========  ==========================================
place                                        overflow  nets named first
===========================================  ========  ==========================================
over the release (x from 487 um)             6,906     ``sr0_state``, ``sr1_state``, ``sr*_flow``
                                                       and the hold buffers on them
banks, channels and margins                  3,034     ``ig_data``, ``ig_desc``, ingress edge
                                                       registers
west strip (x under 20 um)                   1,047     ``in_*`` ports' hold buffers
gap west of the release                      65
===========================================  ========  ==========================================

Of the nets named, 2,958 are ``sr0_state`` and ``sr1_state`` and 10,478 are buffer nets.
The state-return inputs enter on the east edge, their hold buffers stand west of the
release, and their nets cross it twice. 6,449 of the 6,450 places over the release have
no horizontal capacity at all in the report, so the router pushed those crossings through
the release's obstruction. This is top-r2's cause, and the grid fix does
not touch it: the hold that those ports need has to be met inside the release or with
rows east of it.

Why those inputs need hold buffers, from a minimum-delay report through
``u_release/sr0_state[5]`` on ``4_cts.odb`` at the fast corner (placement parasitics).
The port budgets count from the register that sign-off's ``at_mean_arrival`` picks, here
``u_ingress/gen_entry[3].value[168]``, clocked at 539.2 ps through an entry's clock gate
and 13 delay buffers that the tree put in front of it. The release's clock pin is reached
at 412.6 ps, and its view asks for 266.0 ps of hold behind that pin, so the input must
arrive after 683.6 ps. It leaves the port at 563.4 ps, and nine hold buffers make up the
rest (slack +23.5 ps)::

    539.17 ^ u_ingress/gen_entry[3].value[168]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    563.44 v sr0_state[5] (in)
    707.14 v u_release/sr0_state[5] (reasm_release)        after hold28765 ... hold26621
    412.60 ^ u_release/clk (reasm_release)
    683.59   library hold time

So the release's registers are clocked later than the top's reference register, by about
140 ps at the fast corner. For them to meet, the release's clock pin would have to come
about 140 ps earlier, or the top's registers that much later; the plan's split (240 ps to a
partition's clock pin, 320 ps inside) balances them. Until then each bit of ``sr*_state``, ``sr*_flow`` and ``punt_tready`` then
pays for the difference in hold buffers on the east side, where there are no rows.

The floorplan check on ``5_1_grt.odb`` (``make -f flow/top.mk top-check``)::

    FLOORPLAN CHECK PASS: 92 of 92 rules met

Not run: detailed route, finish, sign-off and flat timing of this top. The top's sign-off
figures are still top-r2's.
