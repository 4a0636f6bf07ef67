.. ===========================================================================
.. r46_bre_slice_eco_routing.rst
.. The ECO layout on the signed-off r42 slice, and its routing
.. ===========================================================================

=========================================================
r46 The ECO layout on the signed-off slice: routing trials
=========================================================

1 Runs
======

``make slice-eco-layout`` on r42's final database (the signed-off
slice), at 6 threads, four times in a row while the top's r45 ran beside
it. The patch is the same in each: 2 new registers, 51 of the 69 cone
cells copied, 57 cells added, none moved. What changed between the runs
is how the stage places and routes it:

- r46a, at e1c1ba6: the router stops
  with DRT-1231 (no access point) on the SE pin of
  ``g_lane[2].u_lane.u_bf16_low.subtract_a1``, a lane register beside
  the patch on net ``net173``; that net's wire is then taken off and
  the router starts again. It stalled at 182 violations from its eighth
  pass to its 64th, and the stage stopped with 181.
- r46b (fe02981): after twelve passes on the patch, every signal and
  clock wire is taken off and the block routed again on the same
  guides. The whole-block route started at 17,024 violations and was
  stopped after that first pass, taken then to go the same way; it has
  no result.
- r46c (4aad5d2, af014a2): each new cell keeps two free sites on either
  side while it is legalized, and the whole-block route runs on a fresh
  global route, as the base's own stage makes it. Incremental: 178 after
  eight passes; whole block on fresh guides: 17,751, 6,036, 4,876, 747,
  288, 192, 179, then 178 from its eighth pass to its 64th.
- r46d (90f272d): four free sites beside each
  new cell. Incremental: 173 after eight passes; whole block on fresh
  guides: 17,131, 5,682, 4,949, 580, 269, 181, 179, then 173 to 176 from
  its eighth pass to its 64th.

2 Where the violations lie
==========================

In r46a and r46c the violations crowd the XNOR rows of the match compare
of ``u_access``, 70 to 95 um by 10 to 25 um (55 of 182 in one 5 um
square at 85 um by 15 um in r46a). They are shorts and end-of-line and
spacing errors on M2 to M4, a quarter of them against the supply's vias.
In r46c, 81 of the 178 lie over a new cell, most over the patch's
OA222x2, OA211x2 and AO222x2 gates, and most of the rest over the scan
flops beside them. The base's free sites in that area were 16% to 46%
of each 5 um square (fillers and decaps of r42's final database), so the patch had sites to go to; what the router
cannot resolve is the pin access of the patch's many-input gates
against their neighbours. The same patch on r22's slice (r30, r32)
routed clean in seven passes.

3 Result
========

No trial routed clean, and the stage stopped each time with its
violations written (``route_violations.odb``, ``route_drc.rpt``). The
stall does not move with the router's starting point (incremental, the
same guides, a fresh global route) nor much with the patch's spacing
(182, 178, 173), so the next step is in the patch itself: its
many-input gates (OA222x2, AO222x2, OA211x2) against the lane's scan
flops, and the SE pin of ``subtract_a1`` that loses its access point in
every first route. The ECO's sign-offs at both levels wait on it.
