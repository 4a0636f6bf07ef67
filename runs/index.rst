.. ===========================================================================
.. index.rst
.. Implementation runs of the slice and the top
.. ===========================================================================

====================
Egersund-BRE Runs
====================

1 Runs
======

Every run that decided something is listed below, failed ones too. Slack is
at the SS corner in the functional mode, with ideal clocks and wires
estimated from placement, so the figures are estimates. Hold, overflow and
DRC columns stay empty until a run reaches the clock tree, global routing
and detailed routing. Area is the die area.

=====  ============  ==========  =========  ========  ========  ====  ========  =====  ==========
Run    Level         Commit      Stage      WNS (ps)  TNS (ps)  Hold  Overflow  DRC    Area (um2)
=====  ============  ==========  =========  ========  ========  ====  ========  =====  ==========
r01    bre_slice     deab732     place      -6.1      -35.0     --    --        --     18,328
r02    bre_engine    deab732     place      -18.5     -18.5     --    --        --     186,233
r03    bre_engine    deab732     place      -20.7     -73.3     --    --        --     186,233
=====  ============  ==========  =========  ========  ========  ====  ========  =====  ==========

Run r02 was made with the flow just before that commit, without the guide
region that holds the core reset synchronizer in the middle of the spine.

2 Records
=========

Each run that decided something has a record of its own:

- r01_bre_slice_place.rst, the first placement of the slice
- r02_bre_engine_place_reset.rst, the top's reset path to the ready ports
- r03_bre_engine_place.rst, the top placed with the slice's abstract

The layout pictures in images/ are the place stage's own picture
(``save_image`` in flow/place.tcl, supply nets hidden), scaled down by
``make picture``.
