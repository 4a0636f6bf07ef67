.. ===========================================================================
.. r02_bre_engine_place_reset.rst
.. First top placement, reset path to the ready ports
.. ===========================================================================

==================================================
r02 Top placement, reset path to the ready ports
==================================================

1 Run
=====

The top was placed with the slice's abstract and its timing model from r01
(``make engine-place``, four threads). The eight slices are macros, so only
the top's own 14,385 synthesized cells were placed.

2 Cause
=======

The worst slack was -18.5 ps, on the path from ``core_rst_n`` through the
core reset synchronizer's asynchronous clear to ``lsu_req_ready``. That path
is bounded by ``set_max_delay 1000`` because the specification asks the
ready ports to fall at once with the reset. The reset pin is on the west
edge, while ``lsu_req_ready`` is in the middle of the south edge and
``net_in_ready`` in the middle of the north edge, so the clear crosses half
of the die wherever the synchronizer stands, and the placer had no reason
to keep it near the middle.

3 Fix
=====

A guide region now holds the core reset synchronizer in the middle of the
spine (``placement_guides`` in flow/settings/bre_engine.tcl, 46% to 54% of
the width and 44% to 56% of the height), so that both ready ports are about
equally far from it. With the region the reset paths no longer lead the
top's slack (r03), where the worst path is an LSU output.

=====================  ================  ================
Item                   r02               r03
=====================  ================  ================
Worst path             reset to ready    LSU output
WNS at SS (ps)         -18.5             -20.7
=====================  ================  ================

4 Not kept
==========

No report of this run is kept beyond the figures above, and its layout
picture was not saved.
