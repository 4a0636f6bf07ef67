.. ===========================================================================
.. r36_bre_engine_registered_grant.rst
.. Top with the registered merge grant, stopped at global route
.. ===========================================================================

==============================================================
r36 Top with the registered merge grant, stopped at global route
==============================================================

1 Run
=====

r36 rebuilt the top from synthesis at 4a71d7a on r22's slice views, with
8 threads, through the global route stage. Two RTL changes answer the two
worst paths of r31 and r33:

- the LSU port's round-robin grant is a register, loaded with the choice
  among the landing registers as the coming edge loads them, so that only
  the 262-bit select lies between the landing and response registers
  (r33: -127.3 ps at SS from ``above_last`` through the grant to
  ``lsu_rsp_rdata``)
- ``lsu_rsp_valid``, 113 um east of ``lsu_req_ready`` and
  ``lsu_done_valid``, is closed by a synchronizer of its own,
  ``u_lsu_response_reset_sync``, anchored 5 um above its pin (r31: -86.7 ps
  at SS inside the global route repair)

The engine's bench, coverage and mutant checks passed on the new RTL
(``signoff run --only lock,design,bench,coverage,mutants``, PARTIAL with 5
checks passing and the three known survivors). The new control mutant on
the pointer's hold over idle cycles is killed by a merge-order case in the
ordering run.

2 Results
=========

The stage reports read as follows. The tree stage's figures are in its
calibrated view, which derates each clock net by its detour on a trial
global route.

=================================  ===============  ===============
Check                              r33              r36
=================================  ===============  ===============
Place, WNS at SS (ideal clocks)    --               +2.9 ps
Tree, setup at SS                  +0.9 ps (r31)    -64.3 ps
Tree, hold at FF                   +23.2 ps (r31)   -71.4 ps
Global route repair, setup         -68.0 ps         +0.3 ps
Global route repair, hold          -10.9 ps         -6.4 ps
Closed route, setup at SS          -127.3 ps        -1,668.5 ps
Closed route, TNS at SS            -5,763.2 ps      -62,004.4 ps
Closed route, 1 ns crossing bound  -17.7 ps         -2.0 ps
Closed route, hold at FF           -19.9 ps         -66.3 ps
Slew / capacitance violations      76 / 0           408 / 94
Time to close the route            2 min            23 min
=================================  ===============  ===============

Inside the repair both RTL changes did what they were meant to: setup
repair ended with no violating endpoint, against two in r33, and the
merge had moved off the list of worst paths::

  final |  0 | 386 | 52 | 7 | 11 | +0.0% |  0.337 | -33864.4 |  0.0 |  0 | u_lsu_port.lsu_rsp_rdata\[151\]$_DFF_P_/D

The tree stage was worse than r31's. The new synchronizer's two flops,
alone on a leaf at the south edge, arrived at 794.7 ps against a window
of 551.3 to 596.3 ps, and moving the leaf up its chain left them 149.5 ps
late::

  balance_ports: clkbuf_leaf_63_core_clk_regs 149.5 ps late, clock from clknet_2_2_1_core_clk_regs
  balance_ports: after lsu_      829 registers, 542.4 to 794.7 ps, spread 252.3 ps

3 Cause of the closed route's misses
====================================

The closing of the incremental route took 23 minutes, and every worst path
lies in the north port strip. Global placement had again put 657 ingress
entry registers into that 4.32 um strip beside their pins (r31: 671), with
494 buffers and 326 other cells. On the closed route a scan net of three
pins within 31 um carried 85.8 fF and a two-pin hold net 79.8 fF, so the
router had taken them far round the strip::

  2   85.8 1114.2  309.7  926.9 ^ u_ingress.g_entry[2].data[68]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  1    1.1  110.1 1136.6 2063.5 ^ hold22054/Y (HB4xp67_ASAP7_75t_R)
  1   79.8 1947.6  644.0 2707.5 ^ hold16792/Y (HB4xp67_ASAP7_75t_R)

With the entries in the strip, their outputs, four entries of 276 bits,
cross the north slices to the spine on M6 and M7, where only the 276 input
wires would cross with the entries in the spine. The specification places
the ingress buffer at the middle of the spine's north side. The south
strip held 218 registers, the LSU response registers among them.

4 Fix
=====

Global placement now keeps every cell out of the north and south strips,
except for a window of 10 um around the pins of each anchored synchronizer.
The blockages are taken away before the first legalization, so that the
port buffers and the repair's buffers still go beside their pins
(``block_port_strips`` in the top's settings). Run r37 tries it.

5 Not checked
=============

r36 was not routed in detail, since its closed global route missed by far
more than 5% of the period. No sign-off check ran on its databases.
The closed route's other endpoints were not listed one by one, so how
much of the TNS lies outside the north strip is not known.
