.. ===========================================================================
.. r18_bre_engine_routed.rst
.. Top rebuilt with its tree repaired on global-route delays, then routed
.. ===========================================================================

=====================================================================
r18 Top with its tree repaired on global-route delays, then routed
=====================================================================

1 Run
=====

The top was rebuilt in the main checkout at 8 threads by ``make
engine-groute`` at commit 7720833, from synthesis, on the final slice
views of r15, and then taken on by ``make engine-final engine-views``.
Three changes came in since r17:

- Flow sessions bound ``scan_en`` by the shift mode's test-input budget
  (half the 10 ns shift period) instead of one core cycle. Sign-off holds
  it constant in both modes. In r17 the flow's view had read -435.9 ps at
  a scan enable, and setup repair had spent its moves there.
- The tree stage routes the standing tree globally and derates each tree
  cell and net to its global-route delay before the slices are balanced
  and the tree is repaired (``calibrate_tree`` in flow/cts_bre_engine.tcl).
- Setup repair on global routes keeps every buffer
  (flow/groute_bre_engine.tcl).

2 Why the tree is calibrated
============================

Probes on r17's tree compared the placement estimate with global routes
in one session (the probes' scripts are not in the repository; what they
ran is the flow's own global route on r17's tree database):

- Clock nets of 9 or more pins read 1.22 times their estimated wire
  capacitance on global routes, nets of 3 to 8 pins 1.27 times, and the
  slices' own lines 1.09 times. The worst were the gated branches of the
  LSU port's landing and entry registers and of the crossbar rows, under
  the crowded south edge and spine, at up to 2.63 times.
- The landing register ``u_lsu_port.g_landing[4].data[109]`` was clocked
  554.2 ps after the edge on the placement estimate and 644.2 ps on
  global routes (SS); its hold from slice 4 went from +74.9 to -1.2 ps at
  SS and from +23.4 to -32.5 ps at FF.
- With the derates of ``calibrate_tree`` on the placement estimate, that
  path read +7.2 ps at SS and -29.9 ps at FF, and the design's hold TNS
  -11,888 ps against -18,902 ps on global routes.

The routed slice's own tree had read within 7 ps of its global routes
(r15: 343.2 ps at global route, 336.6 ps routed, at SS), so global
routes are taken as the nearer figure for the routed top.

3 Result to global route
========================

Placement gave 18,551 cells (WNS -52.1 ps, TNS -105.9 ps). The
calibration derated 578 cells and 547 nets of the tree, by 0.91 to 3.00
(median 1.23). The slices' pins arrived at::

  u_slice0  290.0 ps   u_slice4  295.6 ps
  u_slice1  271.2 ps   u_slice5  239.9 ps
  u_slice2  351.4 ps   u_slice6  345.7 ps
  u_slice3  432.6 ps   u_slice7  422.2 ps

against targets of 269 to 308 ps. The two east slices stand about 290 um
from the nearest tap of the tree, and slices 2 and 6 about 120 um; the
lines reach them 80 to 150 ps late. After the tree, 42 scan-output
lines, 1,145 repeaters on long wires and hold repair (13,558 buffers,
hold still -15.7 ps at ``slice_reset_n[4]``'s scan input), the top had
33,903 cells.

Global routing had no overflow. Its setup repair stopped twice at the
same gcell edge, whose usage had wrapped below zero (GRT-0228), before
its first report line, the second time after the calibration's guides
had been dropped from the tree's database (commit cdd6b38). A scratch
session on a copy of the tree database, with buffer removal left out of
setup repair, ran through; the flow then took that option
(commit 7720833), and the stage ran through in 33 minutes, 15 of them
in repair::

  before repair   setup -309.1 ps at u_lsu_port.lsu_rsp_rdata[2]/D, 893 endpoints
  setup repair    -227.8 ps at lsu_rsp_valid, 23 endpoints, 1,565 cells resized
  hold repair     96 endpoints (-70.8 ps), 191 buffers, then +0.026 ps

.. image:: images/r18_bre_engine_groute.png

With the routes made whole again, the stage's report reads::

  cells 34,370, utilization 76.1 %, SLVT 2.1 %
  setup SS  scan_out[54] (output)                  -274.2 ps  TNS -10,601.6 ps
  setup FF  lsu_rsp_valid (output)                  -82.5 ps
  hold  SS  u_crossbar.g_row[1].data[231]/SI        -11.7 ps
  hold  FF  u_lsu_port.arm_units[10]/SI             -21.1 ps

4 Detailed route and after
==========================

Detailed routing (``make engine-final``, 8 threads, at most 64 passes)
converged slowly at first, then came clean after 22 passes in 2 hours 42
minutes. Violations after each pass (the router's own count), and the
pass's time::

  pass 0   23,818   26 min      pass 8    1,436   5 min    pass 16   16   1 min
  pass 1   11,231   28 min      pass 9    1,330   7 min    pass 17   16   5 min
  pass 2   10,138   12 min      pass 10     844   7 min    pass 18   12   0 min
  pass 3    4,080    9 min      pass 11     552   9 min    pass 19   12   0 min
  pass 4    3,120    6 min      pass 12     384   8 min    pass 20   12   0 min
  pass 5    2,435    5 min      pass 13     230   4 min    pass 21    0   6 min
  pass 6    2,010    4 min      pass 14     232   7 min
  pass 7    1,821    4 min      pass 15      89   6 min

After pass 2 they were spacing, end-of-line keep-out and shorts on M2 to
M4 above all (eolKeepOut 1,236 on M2, 899 on M3 and 1,826 on M4; shorts
597, 552 and 688), the layers that carry the spine's buses and reach the
cells' pins. Global routing had found room for every net with the
top's layer adjustments (M2 0.25, M3 0.20, M4 0.10), which leave the
detailed router less slack than the slice's (0.30, 0.25, 0.15).

The antenna check found no violation. On the extracted routes, in the
flow's view (scan_en free), the route stage's report reads::

  setup SS  scan_out[27] (output)                   -281.9 ps
  setup FF  scan_out[55] (output)                    -58.7 ps
  hold  SS  u_lsu_port.g_landing[5].data[84]/SI      -10.5 ps
  hold  FF  u_lsu_port.g_landing[0].data[9]/SI       -21.9 ps
  TNS (max)                                       -14,941.9 ps

The ECO stage, the final database and GDS, the views and the top's
sign-off followed in the same make; see section 5 where they finished.
