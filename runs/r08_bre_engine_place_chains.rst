.. ===========================================================================
.. r08_bre_engine_place_chains.rst
.. Top placement with scan chains, no guide region
.. ===========================================================================

==============================================
r08 Top placement with scan chains
==============================================

1 Run
=====

The top was placed as in r07 with the guide region left out. Global
placement converged at iteration 362 with an overflow of 0.099, and the
top's 5,373 scan flops were stitched into its 10 chains, of 537 or 538
flops. Slack is at SS with ideal clocks and estimated wires, and rests on
the slice's model.

The figures are compared with r03 below.

=================================  ==============  ==============
Item                               r03             r08
=================================  ==============  ==============
Top scan chains                    none            10 x 537 or 538
Cells after placement              18,605          18,552
Cell area (um2)                    3,423.4         3,372.9
SLVT share                         0.2%            0.0%
WNS, TNS at SS (ps)                -20.7, -73.3    -3.6, -3.6
Worst path                         LSU output      reset to ready
=================================  ==============  ==============

2 Worst path
============

The worst path runs from the core reset synchronizer's second flop through
the ready gate to ``lsu_req_ready``, with 381 ps left under the output
budget of 765 ps::

  Startpoint: u_core_reset_sync.second_stage$_DFF_PN0_
  Endpoint: lsu_req_ready (output port clocked by core_clk)
       2    2.2   70.0  121.2  262.3 ^ _16388_/Y (INVx4_ASAP7_75t_SL)
  ...
                              384.6   data arrival time
                               -3.6   slack (VIOLATED)

An inverter driving 51 fF of wire takes 121 ps of it. The LSU response
outputs of r03 now meet. The slack is within 5% of the period.

The run was repeated in the main checkout at commit 7ab27ef with the same
figures, and the scan shift simulation of the whole engine on that database
(``checks/scan_shift.sh bre_engine``, with the placed slice of the same
build) passed on all 66 chains, the slices' 56 and the top's 10, in about
15 minutes.

.. image:: images/r08_bre_engine_place.png

3 Not checked
=============

The run was made in a scratch copy holding the flow of commit 28712e2 with
the region left out, which is the flow of commit 7ab27ef. No clock tree, routing
or sign-off was run at the top.
