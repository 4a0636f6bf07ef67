.. ===========================================================================
.. r31_bre_engine_anchored_sync.rst
.. Top rebuilt with anchored port synchronizers, to global route
.. ===========================================================================

=============================================================
r31 Top rebuilt with anchored port synchronizers, to global route
=============================================================

1 Run
=====

The top was built by ``make engine-final`` on 8 threads, from synthesis
at 0296df6 (RTL of review finding R5, the clock plan of b03d837, the SDC
of e02bf74) on r22's slice. Two changes were new. Placement fixes each
port's reset synchronizer above the mean of the pins that it gates, and
the global route stage closes its incremental route once, without the
second slew and hold repair that had stalled r28.

The first global route stage crashed once its repairs were done::

  Signal 11 received
   2# odb::dbBlockCallBackObj::removeOwner() in /usr/local/bin/openroad.bin
   3# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

The new ``groute_after_hold`` closed the incremental route, and
groute.tcl then closed it a second time. 8af5849 opens an empty one for
the stage to close, and the stage was run again from the tree stage's
database with the same figures up to the crash. The make run was
stopped at the start of detailed routing, for the reasons of section 5.

2 Placement
===========

The anchors were set as intended::

  place: 2 cells of u_lsu_port_core_reset_sync.* anchored at 314.226 4.86 um
  place: 2 cells of u_net_port_core_reset_sync.* anchored at 375.462 340.47 um

On the tree stage's database and the placement estimate, the output
``lsu_rsp_valid`` now misses by 17.1 ps at SS, against 100.4 ps at
sign-off of r23. The path still has 367 ps between the synchronizer's
clock pin and the port. The test-mode multiplexer behind the
synchronizer (an OA21) was placed in the spine among the LSU port's
capture logic, 23.5 fF of wire from the second stage, and the event gate
(a NOR2) drives 35.8 fF towards the port::

  u_lsu_port_core_reset_sync.second_stage/QN   76.1   721.7
  place13290/Y (BUFx10)    23.5 fF             36.8   758.5
  _13244_/Y (OA21x2)                           60.6   819.1
  _21492_/Y (NOR2x1)                           27.8   846.9
  place11851/Y (BUFx24)    35.8 fF             40.7   926.4
  output14345/Y (BUFx12f)                      85.8  1012.3

``lsu_done_valid`` missed by 15.1 ps and ``lsu_req_ready`` by 10.8 ps in
the same view.

The placement stage's picture shows the LSU port packed along the spine's
south edge and the ingress along its north edge, with some ingress
registers in the port strip above the north slices.

.. image:: images/r31_bre_engine_place.png

3 Tree stage
============

The balance of the port registers closed the LSU port's spread from 242.3
to 41.4 ps in the stage's calibrated view, and the slice pins came within
1.4 ps of each other::

  balance_ports: before lsu_      828 registers, 483.8 to 726.1 ps, spread 242.3 ps
  balance_ports: after lsu_      828 registers, 554.5 to 595.9 ps, spread 41.4 ps
  balance_ports: after net_in_  1106 registers, 554.4 to 614.4 ps, spread 60.1 ps
  align_slices: round 2, top registers 637.4 ps, slice registers 633.0 ps (pins 319.7 to 321.1 ps)

Setup repair brought the stage from -112.1 ps to +0.2 ps at SS, and hold
repair from -199.7 ps to -23.4 ps within its 20 ps margin, with 93 hold
buffers (RSZ-0064). The stage's report reads setup +0.9 ps at SS and hold
+23.2 ps at FF.

4 Global route
==============

The route closed without overflow. Setup repair inside the incremental
route left 5 endpoints, the LSU outputs behind the synchronizer. Slew
repair at the 30% margin then added 825 buffers on 698 nets, and hold
repair brought 127 endpoints from -41.3 ps to -10.9 ps at FF by resizing
76 cells, without inserting a delay cell (RSZ-0066)::

  final |  0 | 418 | 94 | 13 | 23 | +0.0% | -86.674 | -36808.2 | -148.4 |  5 | lsu_rsp_valid
  final | 76 |   0 |  0 | +0.0% | -10.860 | -184.273 | u_lsu_port.g_entry[0].wdata[251]$_DFF_P_/D

Closing the route took 2 minutes (r28: about 40) and left 46 slew
violations and no capacitance violation in the stage's view. On the
closed route the stage's report reads the following.

===========================  ==================================================
Check                        Worst
===========================  ==================================================
Setup at SS, core_clk        -143.7 ps, ``u_lsu_port.lsu_rsp_rdata[151]``
Setup at SS, 1 ns bound      -34.1 ps, ``u_ahb_regs.u_cdc.done_rdata[17]``
Hold at SS                   -10.1 ps, ``u_lsu_port.above_last[4]`` (scan input)
Hold at FF                   -23.2 ps, ``u_ingress.g_entry[2].data[82]`` (scan input)
Cells                        28,518
===========================  ==================================================

5 Why the run was not routed in detail
======================================

Setup on the closed global route missed by 12% of the period, over the
5% that the flow allows before detailed routing. Three causes were read:

- The LSU port's gated clock nets detour on global routes. On r28's tree
  database, 610 clock nets carried 7,701.5 fF on the placement estimate
  and 8,703.0 fF on global routes, but the LSU port's nets grew by 1.5 to
  2.2 times. ``clknet_1_0_0`` of ``g_entry[1]`` went from 34.3 to 63.4 fF,
  and its leaf buffer from 38.1 to 110.9 ps. All those nets lie in the
  band of about 10 um along the spine's south edge where placement packs
  the LSU port. Two of them, the first level under the gates of
  ``g_entry[0]`` and ``g_landing[6]``, were routed over 165.3 and
  135.7 um of M5 and M6 for pins 70.7 and 54.5 um apart.
- The tree stage's calibration, which derates each tree cell and net to
  its delay on global routes, does not follow those nets. On r31's tree
  database the calibrated view and the global routes read at SS:

  ============================  ==========  ==============
  Clock pin                     Calibrated  Global routes
  ============================  ==========  ==============
  LSU port registers, range     577.4 to    598.4 to
                                663.6 ps    685.6 ps
  LSU port registers, median    618.2 ps    637.9 ps
  ``g_entry[1]`` (LSU input)    577.5 ps    638.1 ps
  ``g_landing[7]`` (merge)      693.4 ps    733.8 ps
  ``lsu_rsp_rdata[151]``        609.3 ps    609.4 ps
  Top registers, mean           634.0 ps    645.5 ps
  ============================  ==========  ==============

  The landing registers launch the response merge 124 ps after its
  capture registers, which is most of the -143.7 ps. They are not port
  registers, so the port balance does not place them.
- The slew repair at the 30% margin runs after the setup repair, and its
  825 buffers were not seen by it.

The same global route of r31's tree database with the clock on M4 to M7,
as in r23, put the LSU port's registers later still (median 677.8 ps,
``g_landing[7]`` 812.0 ps, top registers' mean 693.9 ps), so the clock
stays on M5 to M7.

6 Not run
=========

Detailed routing, the ECO and final stages, sign-off and the own checks
were not run on r31, so the top's pending rows still give r23's figures.
