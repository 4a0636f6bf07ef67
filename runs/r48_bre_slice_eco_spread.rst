.. ===========================================================================
.. r48_bre_slice_eco_spread.rst
.. The ECO patch on the signed-off r42 slice, spread over emptier squares
.. ===========================================================================

====================================================================
r48 The ECO layout on the signed-off slice: the patch spread out
====================================================================

1 Runs
======

The ECO layout stage (``flow/eco_layout.tcl``) on r42's final database,
at 6 threads, twice, beside the top's r47. The patch is the one of r46:
2 new registers, 51 of the 69 cone cells copied, 57 cells added, none
moved. r46 had left the new cells at the centres of the pins that they
connect to, padded by two or four free sites, and the router stalled at
173 to 182 violations among the match compare's rows of ``u_access``.
A map of the base's cells in 5 um squares (r46d's database, fillers and
decaps left out) read 61% to 95% from 65 to 95 um by 10 to 20 um there,
and 47% to 58% in the squares 5 to 10 um to the north, so both trials
move each new cell, after its centre is found, to the nearest square
within 20 um that stays under a fill bound with it:

- r48a (ae7b1ec, 7c6d6ff): squares under 55% filled. 48 of the 57 cells
  went more than 5 um from their centres, most of them into the few
  squares under the bound at 80 to 90 um by 20 to 30 um. Legalizing
  moved them at most 2.8 um.
- r48b (05d7c6b): squares under 60% filled and holding fewer than two of
  the patch's cells. 47 of the 57 went more than 5 um from their
  centres, and legalizing moved them at most 2.8 um. The block's
  half-perimeter wire length before legalizing read 233,525 um, against
  232,612 um with the cells at their centres (r46).

2 Routing
=========

Violations after each pass of the router, as the stage's log prints
them:

=========================  ====================================================  ==========================
Trial                      Incremental route, pass by pass                       Whole block, fresh guides
=========================  ====================================================  ==========================
r46d (centres, padding 4)  1,005, 210; then 16,859 to 173 by the eighth pass     17,131 down to 173 to 176
r48a (under 55%)           2,113, 470; then 17,293, 6,430, 5,191, 1,051, 564,    global route overflows
                           483, 440, 408, 407                                    (GRT-0116)
r48b (under 60%, two)      2,646, 484; then 17,952, 6,690, 5,222, 818, 440,      global route overflows
                           379, 372, 372, 369                                    (GRT-0116)
=========================  ====================================================  ==========================

In every run the router's second pass stopped with DRT-1231 on the SE
pin of ``g_lane[2].u_lane.u_bf16_low.subtract_a1`` (net ``net173``, the
scan enable net that one new register joins), and the stage routed that
net again; the router then started from about 17,000 violations. In
r48a, 186 of the 407 violations lay in the 10 um square at 80 to 90 um by
20 to 30 um, where the spread had gathered the patch, and 81 were shorts
or spacing against the supply nets.

3 Result
========

Neither spread routed, and both did worse than the centres: the patch's
nets grew longer than the room along them, and a fresh global route of
the whole block overflowed, which it had not with the cells at their
centres. The stage keeps the centres with four sites of padding (cf114a4,
``eco_spread 0``), and the spread stays in the script, switched off, with
these results beside it. The r42 base leaves no routing room for the
patch around the match compare: its free sites there (16% to 46% of each
square, r46) are enough for the cells, not for their wires. What remains
to try is in the patch and the base, not in the stage's placement: fewer
or smaller gates for the hold term, or a base with routing room kept
beside ``u_access``. The ECO's sign-offs at both levels, its views and
the release wait on it.
