.. ===========================================================================
.. r13_bre_engine_routing.rst
.. Top clock tree and global route on the routed slice's views
.. ===========================================================================

=============================================
r13 Top clock tree and global route
=============================================

1 Run
=====

The top was built with ``make engine-final THREADS=4`` at commit 6d726d8
in the main checkout, from synthesis on, with the views of the routed
slice of r11 (``make slice-views``) and the floorplan of r12. The first
try, at commit 4af1018, stopped in hold repair after the tree (RSZ-0060,
6,560 buffers, hold 15 ps short), so the top's hold repair may now add up
to 60% buffers.

2 Result
========

Placement gave 18,411 cells at 75.3% utilization (the slices count as
macros). The tree and its hold repair brought the top to 25,826 cells,
6,782 of them hold buffers. Global routing had no overflow after six extra
iterations::

  Total         13770952       2172903           15.78%             0 /  0 /  0

.. image:: images/r13_bre_engine_cts.png

Timing after the tree misses in three ways, all from the same causes.

==============================================  ============  ============
Path                                            After tree    Global route
==============================================  ============  ============
Scan shift, core to fabric register (SS)        -325.3 ps     -437.1 ps
Top register to slice input (SS)                --            -257.3 ps
LSU skid register input (SS)                    -73.5 ps      --
Hold, shift path into a landing register (SS)   -28.3 ps      -115.7 ps
==============================================  ============  ============

The tree clocks the slices' pins at about 300 ps and the top's registers
at up to 710 ps, while the slices' own trees add 160 to 299 ps (their
models' clock tree paths at SS)::

  710.2 source latency u_lsu_port.response_credit[7]$_SDFF_PN0_/CLK ^
 -303.2 target latency u_slice7/core_clk ^
  422.9 setup skew

So a top register launches up to 250 ps after the slice register that
captures it, which costs the paths into the slices their setup and the
paths out of them their hold. The builder put the slices on a macro tree
of their own, as the SRAMs were in the slice before their clock pins were
hung on the register tree.

The scan chain of the top's west end mixes ``core_clk`` and
``fabric_clk`` registers, 22 times in chain 56 at r12, and the functional
mode's crossing bound of 1 ns then applies to the shift paths between
them. Sign-off holds ``scan_en`` at 0 in the functional mode, but its
shift mode keeps the same crossing bound.

3 Next
======

The slices' clock pins need to hang at the point of the top's tree that
balances their own insertion, and the stitcher needs clock domains, with a
lockup latch at each change or a chain of their own for the fabric
registers.
