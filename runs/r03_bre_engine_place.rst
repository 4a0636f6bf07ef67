.. ===========================================================================
.. r03_bre_engine_place.rst
.. Top placement with the slice abstract
.. ===========================================================================

=========================================
r03 Top placement with the slice abstract
=========================================

1 Run
=====

The top was placed as in r02, with the core reset synchronizer held in the
middle of the spine. The slices are placed as macros from the abstract and
timing model of the placed slice (r01), the north row R0 and the south row
MX, so every slice's pins face the spine. Slack is at SS with ideal clocks
and estimated wires, and rests on the slice's model, which itself holds
typical-only SRAM timing, so it is an estimate.

The main figures of the run are these.

======================================  ====================================
Item                                    Value
======================================  ====================================
Cells after synthesis                   14,385 and 8 slices
Cells after placement                   18,605, and 8,195 taps
Cell area                               3,423.4 um2
Die                                     590.544 um x 315.360 um
Channels between slices                 9.936 um
Spine                                   47.52 um
Utilization (cells, taps and slices)    82.4%
LVT, RVT, SLVT                          50.9%, 48.8%, 0.2%
WNS, TNS at SS                          -20.7 ps, -73.3 ps
Run time of the place stage             10 to 13 minutes
======================================  ====================================

2 Worst path
============

The worst paths are the LSU response outputs. The response register sits in
the spine, and its data crosses the south row of slices to the pins on the
south edge, about 150 um, which leaves 381 ps of the 765 ps budget::

  Startpoint: u_lsu_port.lsu_rsp_rdata[240]$_DFF_P_
  Endpoint: lsu_rsp_rdata[240] (output port clocked by core_clk)
       1    2.8   47.7   99.7   99.7 v u_lsu_port.lsu_rsp_rdata[240]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
       1   23.0   48.6   53.2  153.0 v wire12242/Y (BUFx6f_ASAP7_75t_R)
       1   10.7   30.8   79.1  232.1 v wire12241/Y (BUFx6f_ASAP7_75t_R)
       1    0.8   16.4   22.0  254.1 ^ _13917_/Y (INVx2_ASAP7_75t_R)
       1   27.4  119.5   58.3  312.4 ^ place9526/Y (BUFx3_ASAP7_75t_L)
       1   10.2   41.1   84.9  397.3 ^ output11861/Y (BUFx4_ASAP7_75t_SL)
                              401.7   data arrival time
                              -20.7   slack (VIOLATED)

The scan flop has only an inverted output, so an inverter rides on the
path, and repair left it at the far end behind two wire buffers, with a
further buffer ahead of the port buffer. The slack is within the 5% of the
period allowed at this stage. The next attempt puts the inverter at the
register, drives the wire with one strong buffer, and moves the response
register toward the south edge of the spine.

3 Layout
========

The picture shows the two rows of slices, the spine and the edge pins. At
the scale of the die the spine's cells barely show.

.. image:: images/r03_bre_engine_place.png

4 Not checked
=============

No clock tree, hold, routing, IR drop or DRC was run at the top. The
sign-off command's early run on the synthesized top passed its lock,
exception, constraint and SDC checks; with no Liberty for the slice yet at
that point, paths into and out of the slices were not judged there.
