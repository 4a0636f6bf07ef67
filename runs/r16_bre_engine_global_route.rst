.. ===========================================================================
.. r16_bre_engine_global_route.rst
.. Top tree and global route on the slice of r15
.. ===========================================================================

==============================================
r16 Top tree and global route on the slice of r15
==============================================

1 Run
=====

The top was built in the main checkout at 8 threads. Synthesis,
floorplan, grid, scan and placement ran under ``make engine-route`` at
commit c10aecb on views of the slice's ECO database of that time, which
had lost the wires of 203 nets (r15). The make was stopped in the tree,
whose hold repair with the settings' 50 ps margin had added 20,326 hold
buffers for 8,874 endpoints, more than the top's cell ceiling. The tree
and global route were then run stage by stage from that placement with
commit 66095b3's scripts, which keep 20 ps for the tree's hold repair,
while the slice's views were being written again from its final ECO
database. The tree's session read the new slow view and the old fast
one. A plain ``make`` rebuilds the top from its floorplan.

2 Result
========

Placement gave 18,313 cells, with ten chains of at most 538 flops and two
lockup latches. The tree, the slices' lines, the repeaters on wires over
250 um (1,238 buffers on 721 nets) and hold repair at 20 ps (9,726
buffers for 6,568 endpoints) brought it to 29,857 cells.

.. image:: images/r16_bre_engine_cts.png

The slices' pins arrived at 229.6 to 289.4 ps, the two east slices at
366.1 and 370.7 ps, against targets of 228 to 250 ps (the top's registers
around each slice less 298.9 ps, the routed slice's slow insertion).
After the tree::

  core_clk   scan_out[55] (output)    -120.6 ps   TNS -1295.0 ps
  hold, SS   u_crossbar.g_row[1].addr[0]/SI   +16.9 ps

Global routing had no overflow. Before its repair::

  core_clk     scan_out[21] (output)                       -380.4 ps
  fabric_clk   u_ahb_regs.ahb_hresp/SE                      -57.8 ps
  hold, SS     u_lsu_port.g_entry[0].wdata[9]/D            -114.7 ps
  TNS          -65,823.1 ps

3 Cause
=======

The east slices' scan outputs leave 488 ps after their clock pins and
then cross 560 um of spine to the scan ports on the west edge, against an
output budget of half a cycle. Their slices stand 300 um east of the
tree's root (170 ps), which no line from the tree reaches before about
366 ps. On global routes the top's tree reads up to 75 ps slower than the
placement estimate had it, so paths launched early in the tree and
captured late, such as the LSU inputs into ``g_entry``, lose hold and
the scan outputs lose setup.

Setup repair on global routes left 21 endpoints, all but a few of them
scan outputs, the worst ``scan_out[55]`` at -320.1 ps, and hold repair
then found 853 endpoints still short (worst -116.9 ps at SS, in
``u_lsu_port.g_landing``).

4 Scan output budget
====================

The specification gives every port half the period in the functional
mode, at the slice and at the top. A slice's chain runs straight from the
slice's ``scan_out`` to the top's port, so the slice may take half the
cycle and the top's port may need the other half before any wire of the
top. Slice 7 takes 592.4 ps from its clock pin to ``scan_out[6]``. A
trial of the tree stage with each long scan output driven by a line of
BUFx12f repeaters every 80 um (the later flow/cts_bre_engine.tcl)
brought the top's part to 289 ps for 500 um::

  scan_out[55]   -137.8 ps    scan_out[27]   -143.3 ps
  scan_out[49]    -82.4 ps    scan_out[21]    -88.3 ps
  scan_out[0]    +237.9 ps

The misses that remain are the specification's budget, which counts the
scan ports in the functional mode, where no tester reads them. In the
shift mode they have 5 ns.

Run r17 then rebuilt the top with ``make engine-groute`` from its
floorplan on the final slice views, with those lines in the flow. After
the tree it had 29,300 cells (9,108 hold buffers for 6,356 endpoints),
the slices' pins at the same arrivals as here (231.5 to 366.6 ps), and::

  core_clk   scan_out[27] (output)    -94.9 ps    TNS -504.3 ps
  hold, SS   u_ingress.g_entry[2].addr[2]/D   +21.2 ps

Its global route had no overflow (15.97% of the resources used). Before
repair the flow's view read -435.9 ps at the scan enable of
``u_lsu_port.g_landing[0].data[248]``, a path that exists only because
flow sessions time ``scan_en`` within one cycle (sign-off holds it
constant), and hold -74.2 ps at SS on a shift path into
``u_lsu_port.g_landing[4]``. Its repair was still running when this
record was written.
