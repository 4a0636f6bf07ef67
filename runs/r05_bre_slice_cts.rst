.. ===========================================================================
.. r05_bre_slice_cts.rst
.. Slice clock tree and repair at both corners
.. ===========================================================================

=====================================
r05 Slice clock tree
=====================================

1 Run
=====

The clock tree was built on the placed slice of r01 (flow/cts.tcl), with
the SDC read again after the tree so that the port budgets count from the
mean clock arrival, and setup and hold repaired at SS and FF together with
a hold margin of 10 ps. Parasitics are estimated from placement.

2 First try and fix
===================

In the first try the SRAM clock pins were hung on a latency-padding net of
the tree builder, 360 ps late, and hold repair needed 959 buffers. The
script now hangs them only on ungated leaf nets of the register tree
(``clkbuf_leaf_*``), which brought the hold buffers to 585.

The figures of both tries are listed below against the placed slice.

==========================  ================  ================  ================
Item                        r01, ideal clock  first try         final script
==========================  ================  ================  ================
Cells                       22,208            26,797            25,244
Cell area (um2)             3,169.5           3,582.1           3,467.4
Utilization                 50.2%             52.5%             51.8%
Setup WNS, TNS at SS (ps)   -6.1, -35.0       -1.7, -10.9       -0.7, -0.7
Setup WNS at FF (ps)        --                +181              +193
Hold WNS at SS, FF (ps)     --                +17.2, +5.2       +14.6, +5.4
Hold buffers                --                959               585
==========================  ================  ================  ================

Register clock latency at SS lies between 260 and 340 ps, nine tenths of it
between 280 and 320 ps. The SRAM clock pins arrive at about 130 ps::

  130.1         network latency g_subbank[2].u_sram.u_macro/clk
          328.9 network latency u_issue.a2_row[1]$_DFF_P_/CLK

The worst setup path ends at ``g_lane[1].u_lane.integer_a1[30]``, and the
worst hold path at FF is the write data of sub-bank 1's SRAM.

3 Not checked
=============

The tree was built before the chains were stitched (r04), so it has to be
built again on the stitched slice. The picture of the tree was not saved.
