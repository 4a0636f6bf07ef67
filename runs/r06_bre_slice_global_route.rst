.. ===========================================================================
.. r06_bre_slice_global_route.rst
.. Slice global route overflow across the SRAM row
.. ===========================================================================

==================================================
r06 Slice global route, overflow in the SRAM row
==================================================

1 Run
=====

Global routing of the slice after its clock tree (r05) ran pin access for
3.6 minutes and 50 overflow iterations for about 33 minutes, on M2 to M5
with layer adjustments of 0.35 on M2 and 0.25 above, and stopped::

  [ERROR GRT-0116] Global routing finished with congestion. Check the
  congestion regions in the DRC Viewer.
  violation type: Horizontal congestion
    srcs: net:g_subbank\[0\].u_sram.rdata\[113\] net:net4011
    comment: capacity:0 usage:2 overflow:2

The overflow was 27,259 over 13,257 gcells and 3,278 nets. Detailed
routing, antenna repair and the GDS of a routed slice were therefore not
run.

2 Cause
=======

99.5% of the overflow lies in the SRAM row, and 88% on gcells of zero
capacity over the SRAMs. Inside the slice only M3 and M5 pass over an
SRAM, and both are vertical, so no wire can cross an SRAM from east to
west. The placer had put 9,081 cells in the channels between the SRAMs,
and nets joining cells in two channels at the same height were routed
across the SRAM between them (cell ``_14094_`` runs from (74, 71) to
(46, 71), across SRAM 1). The floorplan, not the routing settings, is at
fault: the plan gives the channels to the SRAM pins and their hold
buffers, while the logic belongs in the band below the SRAMs.

3 Trials
========

Short trials of three iterations each, in a scratch copy, are listed below.

===================================================  ================
Setup                                                 Overflow
===================================================  ================
Flow as run, adjustment 0.35 on M2, 0.25 above        27,259 (50 iterations)
Adjustment 0.10 on every layer                        25,987
Soft placement blockages over the channels            19,837
Hard placement blockages over the channels            placement failed (DPL-0036)
===================================================  ================

With 0.10 on every layer the overflow was 15,007 on M2, 571 on M3, 10,216
on M4 and 193 on M5, which again points at horizontal wires over the SRAMs.

4 Next
======

The next floorplan keeps the logic out of the SRAM channels, apart from the
SRAM pins' own buffers, and gives the band below the SRAMs the area that
the logic needs at the placement density, which makes the slice taller. A
hard blockage alone left the band too small (DPL-0036). Judging the new
floorplan at global route comes before any detailed routing.
