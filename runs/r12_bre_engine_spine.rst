.. ===========================================================================
.. r12_bre_engine_spine.rst
.. Top global route overflow along the spine
.. ===========================================================================

=============================================
r12 Top global route overflow along the spine
=============================================

1 Run
=====

The top was taken through placement and its clock tree in a scratch clone
of commit 2b7fd11, stage by stage with the flow's scripts, on views of
the r11 slice written from its global route database (the routed views
were not ready). The slice's abstract is the same in both; its clock tree
paths differ by about 20 ps. Global routing of this top was then tried on
its own with three extra iterations.

2 Result
========

The tree met setup at SS by 1.5 ps and left hold 8 ps short at FF on one
shift path, but global routing overflowed by 20,704, nearly all of it on
the horizontal layers::

  M2              982114        466068           47.46%             7 /  1 / 3732
  M4             1119220        504205           45.05%             7 /  1 / 4939
  M6             1795095        409406           22.81%             7 /  0 / 7721
  M7             3144083        139039            4.42%             1 /  8 / 1744
  Total          9566534       2148712           22.46%            24 / 32 / 20704

The overflow lies along the middle of the spine (about 5,000 within 120 um
of its centre), where the crossbar's broadcast buses and the eight 256-bit
return paths of the merge converge, and at the middle of the south edge
(1,887), where the LSU pins were packed at the minimum pitch. The vertical
layers were hardly used.

3 Fix
=====

Commit 4af1018 makes the spine 64.8 um tall instead of 47.52, lowers the
horizontal layer adjustments of the top (M2 0.25, M4 0.10, M6 0.10), sets
the edge pins at least 0.4 um apart, and adds a 4.32 um strip of rows
between the slices and each die edge. A first try without the strip
spread the pins but could not legalize 197 port buffers (DPL-0036), since
the slices then stood on the core's edge. With all four changes the
placed top routed globally with no overflow::

  M2             1685083        487731           28.94%             0 /  0 /  0
  M4             1817453        565273           31.10%             0 /  0 /  0
  M6             2393704        289696           12.10%             0 /  0 /  0

The top's die grows from 600.912 um by 319.680 um to 609.552 um by
345.600 um.
The spine's cells fill a little over a tenth of its rows, so the growth is
for wiring only.

4 Not checked
=============

The global route after the fix ran on the placed database, without the
clock tree. The routed top is recorded in r13.
