.. ===========================================================================
.. r01_bre_slice_place.rst
.. First full-size placement of the bank slice
.. ===========================================================================

=====================================
r01 Bank slice placement, first pass
=====================================

1 Run
=====

The slice was synthesized at full size (``LANES`` = 4) and taken through the
floorplan, power grid, scan flop replacement and placement with
``make slice-place`` at four threads. Timing is at SS with ideal clocks, 5%
derates, 30 ps of setup uncertainty and the SRAM's typical view derated by
10%. The SRAM model is typical only, so every slack here is an estimate.

The main figures of the run are these.

======================================  ====================================
Item                                    Value
======================================  ====================================
Cells after synthesis                   20,788 and 4 SRAMs
Cells after placement                   22,208, and 3,897 taps
Cell area                               3,169.5 um2
Die                                     139.104 um x 131.760 um
Utilization (cells, taps and SRAMs)     50.2%
LVT, RVT, SLVT                          30.4%, 64.0%, 5.6%
WNS, TNS at SS                          -6.1 ps, -35.0 ps
Run time of the place stage             about 5 minutes
======================================  ====================================

2 Worst path
============

The timing-driven global placement started from a worst slack of -774 ps,
which repair brought to -6.1 ps. The worst path is the rounding increment of
the FP32 adder in stage A3 of lane 2::

  Startpoint: g_lane[2].u_lane.u_fp32.normalized_a2[27]$_DFF_P_
  Endpoint: g_lane[2].u_lane.result[8]$_DFF_P_
       2    1.2   23.4   51.4  464.5 v _22520_/Y (OR3x1_ASAP7_75t_R)
       2    2.0   16.7   32.7  497.2 v _22525_/Y (OR2x2_ASAP7_75t_L)
  ...
                              1128.1   data arrival time
                                -6.1   slack (VIOLATED)

The increment was mapped as a chain of about 28 OR, NOR and NAND levels
across the significand. The slack is within the 5% of the period (59 ps)
allowed at this stage, so nothing was changed. The fix that follows is in
the RTL: form the incremented significand with a prefix incrementer, or
form it in A2, so that A3 only selects, as the specification's stage table
states.

3 Layout
========

The four SRAMs stand R0 along the north edge, each with its 13 um channel
on its west side. The logic fills the south band and the channels west of
SRAMs 1 and 2. The channel west of SRAM 0 and the east end of the band are
nearly empty, because the placement density of 0.6 gathers the cells. All
819 signal pins of the request and return buses lie on the south edge. The
bounding box of the issue logic's flops has 52% free sites, above the 10%
kept for the ECO.

.. image:: images/r01_bre_slice_place.png

4 Not checked
=============

No clock tree, hold, routing, IR drop or DRC was run. The floorplan check
(checks/floorplan.tcl) passed on this database, and the sign-off command's
early run passed its lock, tap, exception, constraint and SDC checks.
