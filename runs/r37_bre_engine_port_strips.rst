.. ===========================================================================
.. r37_bre_engine_port_strips.rst
.. Top placed with its port strips kept clear
.. ===========================================================================

==========================================
r37 Top placed with its port strips kept clear
==========================================

1 Runs
======

Both runs rebuild the top from synthesis on r22's slice views, with the
RTL of 4a71d7a, and keep global placement out of the 4.32 um port strips
along the north and south edges (r36 record, section 4). r37 ran in the
main build folder and r38 in a worktree of its own.

=====  ==========  =============================================  =======
Run    Commit      Change against r36                             Threads
=====  ==========  =============================================  =======
r37    ddf928c     strips blocked during global placement, with   8
                   a 10 um window at each anchored synchronizer
r38    d224c3c     r37, with 2 um windows, the channels between   4
                   the slices blocked too, and a delay cell on
                   each load pin still short of hold at the end
                   of the global route stage
=====  ==========  =============================================  =======

2 Placement
===========

Counted on the placed databases, the strips held the following cells.

========================  ===========  ===========  ===========
Cells in the strip        r36          r37          r38
========================  ===========  ===========  ===========
North, registers          657          158          2
North, buffers            494          364          296
South, registers          218          164          179
South, buffers            810          787          811
========================  ===========  ===========  ===========

With 10 um windows, r37 put 158 ingress entry registers into the north
window around the network port's synchronizer, and it filled the channel
between the second and third slices of each row with cells instead. r38
keeps the ingress buffer along the spine's north side, where the
Egersund-BRE Specification, section 10.2, places it. Its south strip
still holds 175 LSU response registers (``lsu_rsp_rdata`` and
``lsu_rsp_tag``), beside their pins, and the four flops of the two LSU
synchronizers.

3 Global route of r37
=====================

The repair inside the incremental route met setup and hold, and the route
closed in 3 minutes (r36: 23) with 35 slew violations and no
capacitance violation (r36: 408 and 94)::

  final |  0 | 349 | 46 | 3 | 10 | +0.0% |  0.135 | -33976.8 |  0.0 |  0 | u_lsu_port.g_entry\[1\].wdata\[152\]$_DFF_P_/D
  final | 13 |  28 |  0 | +0.0% |  0.140 |  0.000 | u_lsu_port.g_landing[4].data[233]$_DFF_P_/SI
  groute: route closed at 07:16:21
  groute: slew violations on the closed route: 35

On the closed route the worst functional path is an LSU input, whose
entry register is clocked 159 ps before the mean arrival that the port's
budget counts from, behind a delay cell that the tree stage put there for
hold::

  765.0 1439.2 v input external delay
  107.4 1549.0 v hold17034/Y (HB4xp67_ASAP7_75t_R)
  514.8 1690.8   clock network delay (propagated)
  -54.2   slack (VIOLATED)

The two worse endpoints are ``scan_en`` at slices 3 and 7 (-63.7 and
-50.0 ps), which the flow times in one core cycle and sign-off's
functional mode holds at 0. Hold misses by 44.8 ps at SS and 42.2 ps at
FF on scan inputs of the LSU landing registers.

=================================  ===============  ===============
Check                              r36              r37
=================================  ===============  ===============
Tree, setup at SS                  -64.3 ps         -72.2 ps
Tree, hold at FF                   -71.4 ps         +11.2 ps
Tree, hold cells                   530              6,001
Closed route, setup at SS          -1,668.5 ps      -63.7 ps
Closed route, worst functional     --               -54.2 ps
Closed route, TNS at SS            -62,004.4 ps     -8,256.0 ps
Closed route, 1 ns crossing bound  -2.0 ps          -3.9 ps
Closed route, hold at SS           +0.6 ps          -44.8 ps
Closed route, hold at FF           -66.3 ps         -42.2 ps
Slew / capacitance violations      408 / 94         35 / 0
Time to close the route            23 min           3 min
=================================  ===============  ===============

The tree stage's setup miss is ``lsu_rsp_valid`` in its calibrated view.
The new synchronizer's two flops, alone on a leaf at the south edge,
stay 125.8 ps after the port window once their leaf has been moved up its
chain, and the stage's three rounds of moves end there::

  balance_ports: clkbuf_leaf_62_core_clk_regs 125.8 ps late, clock from clknet_2_2_1_core_clk_regs
  balance_ports: after lsu_      829 registers, 537.7 to 805.1 ps, spread 267.4 ps

r37 is within 5% of the period on setup, with no overflow, so its
detailed route was started (section 5).

4 Global route of r38
=====================

r38's tree stage read -94.5 ps at SS on ``lsu_rsp_valid`` (the response
synchronizer's leaf 159.6 ps after the port window) and +10.0 ps of hold
at FF, with 5,656 hold cells. Its global route stage, started on 4
threads, was cut off when the build machine was replaced, and no figure
of it was kept. It has no result.

5 Detailed route of r37
=======================

The detailed route of r37 reached its first optimization pass (15,017
violations after the initial pass) and was cut off by the same machine
replacement. No routed database of r37 exists. Both trials are to be
built again on the slice views of r39, whose netlist and tree differ
from r22's (r35 record), so that the comparison of r37 and r38 is made
at global route on the new slice.
