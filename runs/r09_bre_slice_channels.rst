.. ===========================================================================
.. r09_bre_slice_channels.rst
.. Slice rows cut across the SRAM channels
.. ===========================================================================

=============================================
r09 Slice with its SRAM channels kept clear
=============================================

1 Run
=====

After r06, the floorplan cuts the rows across each SRAM's 13 um pin channel
(the tap cell halo in flow/floorplan_bre_slice.tcl), so that no logic is
placed there and the channels carry only the wiring to the SRAM pins. The
slice was placed with ``make slice-place`` at four threads, and global
routing was then tried on the placed database alone, on M2 to M5 with the
flow's layer adjustments and ``-allow_congestion``, without a clock tree.

The figures are compared with r04 below.

=================================  ==============  ==============
Item                               r04             r09
=================================  ==============  ==============
Cells after placement              22,210          22,301
Tap and end cells                  3,897           747
Utilization                        50.2%           49.9%
WNS, TNS at SS (ps)                +1.1, 0.0       -2.6, -17.9
Global route overflow              27,259 (r06)    24 (141 at 10)
=================================  ==============  ==============

2 Result
========

All the logic now stands in the band between the SRAMs and the spine edge,
and the global route overflow fell from 27,259 to 141 after 10 of its
iterations, in 1 minute 37 seconds::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              297786         88432           29.70%             3 /  0 / 71
  M3              434332        173141           39.86%             0 /  2 /  7
  M4              333392         99174           29.75%             5 /  0 / 58
  M5              301936         67127           22.23%             0 /  3 /  5

A second try of the same database with 50 iterations took 12 minutes 28
seconds and left 24, all horizontal, 5 on M2 and 19 on M4::

  M2              297786         93473           31.39%             1 /  0 /  5
  M4              333392         94629           28.38%             1 /  0 / 19
  Total          1367446        438299           32.05%             2 /  0 / 24

The overflow left lies at the top of the band, below the mouths of the
channels of SRAMs 1 and 2 (x of 48 and 65 um, y of 39 to 47 um), where the
read data comes down from the SRAM pins. The worst setup path now starts
at ``scan_en``. Utilization fell to 49.9% because fewer taps are placed.

.. image:: images/r09_bre_slice_place.png

3 Not checked
=============

Global routing ran on the placed database alone, not in the flow's stage, and no
clock tree, detailed routing or sign-off was run on this floorplan. The
top has not been placed with this slice's views.
