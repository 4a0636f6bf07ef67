.. ===========================================================================
.. r14_bre_engine_slice_clocks.rst
.. Top trial with the slices on lines of their own
.. ===========================================================================

==============================================
r14 Top trial with the slices on lines of their own
==============================================

1 Run
=====

The top was built in a scratch clone of commit 59f79d3, stage by stage at
6 threads, with the later versions of cts_bre_engine.tcl that commit
ca4610d holds. The slice's views were its placed abstract and Liberty
written from its clock-tree database (estimated wires), so that the
slices' insertion delay was present before the slice was routed. The run
stopped in hold repair on global routes.

2 Chains
========

Stitching now orders each chain by clock domain. Two of the top's ten
chains hold both clocks, and each changes clock once, through a lockup
latch::

  scan chains 10, flops 5376, longest 538, wire 22398.3 um, lockup latches 2

3 Slice clocks
==============

After the tree, the top registers on ``core_clk`` arrived between 474.7
and 594.4 ps at SS (median 543.9 ps). Each slice's pin was then fed from
the tap of the tree whose arrival, with a repeated line, came nearest the
registers within 150 um less the slice's own 272.2 ps:

======  ==========  =============  ==============
Slice   Target      Pin (macro     Pin (own line)
        (ps)        tree, r13)     (ps)
======  ==========  =============  ==============
0       260.6       about 300      245.1
1       269.8       about 300      247.7
2       273.7       about 300      287.3
3       279.3       about 300      391.7
4       263.3       about 300      250.3
5       267.9       about 300      249.0
6       271.1       about 300      285.2
7       284.4       about 300      390.4
======  ==========  =============  ==============

Slices 3 and 7 stand 305 um east of the tree's root, which itself arrives
at 170.8 ps, so no line reaches them earlier. Taking taps from the root
wire and the upper nets as well made every slice later (282 to 475 ps),
since each line slows every branch below its tap.

4 Global route
==============

Global routing had no overflow. Before its repair::

  core_clk     u_lsu_port.lsu_rsp_rdata[33]/D          -316.1 ps
  path delay   u_ahb_regs.u_cdc.core_index[2]/SE        -179.1 ps
  hold, SS     u_slice4 to u_lsu_port.g_landing[4]      -78.4 ps

Setup repair left 18 endpoints, the worst the scan outputs of the east
slices (``scan_out[21]`` at -233.7 ps). Their path crosses 560 um to the
west edge with a wire of 274 um unbuffered between two placement buffers,
after the slice's 488 ps from its clock pin to ``scan_out``. Hold repair
inside the incremental global route ran for 55 minutes without finishing
and was stopped. The top's tree read up to 668.8 ps on global routes,
against 594.4 ps on the placement estimate.

5 Fixes
=======

- The flow's SDC bounds ``scan_en`` into the fabric registers by the core
  period; the crossing bound of 1 ns was less than its tree alone.
  Sign-off holds ``scan_en`` constant.
- Every top wire over 250 um gets repeaters after the slices are hung (in
  a test on this database, 1,056 buffers on 703 nets).
- Hold repair after the tree keeps 50 ps of margin, and global route
  repairs only real misses.
