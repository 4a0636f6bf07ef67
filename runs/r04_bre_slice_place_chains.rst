.. ===========================================================================
.. r04_bre_slice_place_chains.rst
.. Slice placement with scan chains stitched
.. ===========================================================================

==========================================
r04 Slice placement with scan chains
==========================================

1 Run
=====

The slice was placed as in r01, with the scan chains now stitched by
location right after global placement (flow/stitch.tcl). The run was made
twice at four threads, and both runs gave the same figures.

The figures are compared with r01 below.

=================================  ==============  ==============
Item                               r01             r04
=================================  ==============  ==============
Scan chains                        none            7 x 545 flops
Added chain wire (estimate)        --              6.76 mm
Cells after placement              22,208          22,210
Utilization                        50.2%           50.2%
SLVT share                         5.6%            5.1%
WNS, TNS at SS (ps)                -6.1, -35.0     +1.1, 0.0
=================================  ==============  ==============

2 Result
========

The chains cost no slack. The change in WNS is placement noise, and the
worst path now starts at ``scan_en``, which reaches about 3,800 scan enable
pins in one cycle. The scan shift simulation of the placed netlist
(checks/scan_shift.sh) passed on all seven chains, whose odd length returns
the pattern inverted. It failed, as it must, on a copy with two scan inputs
swapped and one chain cut (4 passed, 3 failed).

.. image:: images/r04_bre_slice_place.png

3 Not checked
=============

No clock tree, routing or sign-off was run in this record. The stitched
slice's views have not yet carried the top through placement (r07).
