.. ===========================================================================
.. r27_bre_engine_spine_tree.rst
.. Trial of the spine tree and port balance at the top
.. ===========================================================================

======================================================
r27 Trial of the spine tree and port balance at the top
======================================================

1 Cause
=======

In r23 each slice hung on a line of its own from a tap of the top's
register tree, and the taps near the west port left the east slices
107 and 116 ps late (slices 3 and 7 at 360.5 and 405.7 ps against
targets of 253.9 and 290.1 ps). The LSU port's registers spread 153 ps
and the AHB port's 62 ps, and the tree stage took 6,138 hold cells, some
of them HB4 cells with several loads on setup-critical inputs.

2 Trial
=======

The clock plan of the Egersund-BRE Specification, section 3.1, was run
at the tree stage on r23's placed database with r22's slice views, in a
scratch worktree at 2171fb5 on 4 threads (flow/cts.tcl with the top's
steps in flow/cts_bre_engine.tcl):

- a trunk of four SLVT BUFx16f from the west port to the spine's centre,
  and a symmetric tree of 16 buffers from there to the eight slice clock
  pins, which the script finds by query;
- the port-register balance of r25 (variant B), with the AHB port added;
- buffers in series at the root of whichever side is early, the slices'
  port registers (pin arrival plus the slice model's 312.5 ps) or the
  top's registers;
- one copy of a hold delay cell for each further load.

3 Results
=========

The stage's own lines show the slices and the top's registers meeting
after five buffers at the port:

::

  spine_tree: 20 buffers, centre at 302.4 172.8 um, trunk of 4 from the port
  align_slices: round 0, top registers 566.0 ps, slice registers 650.6 ps (pins 337.2 to 339.6 ps)
  align_slices: round 1, top registers 603.7 ps, slice registers 633.2 ps (pins 319.8 to 322.2 ps)
  align_slices: round 2, top registers 637.5 ps, slice registers 633.2 ps (pins 319.8 to 322.2 ps)
  split_hold_cells: 243 copies for 126 delay cells with several loads

The tree stages of r23 and of this trial are compared in the following
table (SS unless named, the stage's calibrated view). r23's port spreads
are those of its global routes, from r25's record.

================================  ==============  ==============
Figure                            r23             r27
================================  ==============  ==============
Slice pin arrivals                265.7-360.5 ps  319.8-322.2 ps
LSU port spread                   160 ps          57.7 ps
Ingress spread                    89-94 ps        75.8 ps
Egress spread                     27-31 ps        19.6 ps
AHB port spread                   43-45 ps        24.0 ps
Hold cells                        6,138           918 + 243 copies
Cells                             26,676          26,901
Setup                             -66.8 ps        -91.1 ps
TNS                               -1,704.8 ps     -2,692.7 ps
Hold at SS                        +18.2 ps        +24.8 ps
Hold at FF                        -0.4 ps         +6.3 ps
================================  ==============  ==============

The worst path runs from ``net_in_data[77]`` into
``u_ingress.g_entry[2].data[77]``, through three HB4 cells in series
(195, 179 and 148 ps at SS). Its launch counts from the mean arrival of
the top's registers on the late derate (630.8 ps), and its capture
register arrives at 547.4 ps on the early derate.

4 Weaknesses
============

The top's registers now arrive at about 640 ps at SS, since they are
delayed to meet the slices' port registers. With 5% on-chip variation
that insertion puts about 60 ps between a port's launch reference on the
late derate and its capture on the early one, which every port input
pays in setup and every port output in hold. Lower insertion in the
slice and on the trunk would shrink it. The ingress entries still spread
76 ps, so their inputs carry stacked hold cells. The trial was not
routed, and it ran on r23's placement and r22's views.
