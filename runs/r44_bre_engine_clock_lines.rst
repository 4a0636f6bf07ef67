.. ===========================================================================
.. r44_bre_engine_clock_lines.rst
.. The top on the signed-off slice, with clock lines for late branches
.. ===========================================================================

==================================================================
r43, r44 The top on the signed-off slice, with lines for late branches
==================================================================

1 Runs
======

r40 (README) ran the tree stage on r39's views and left the response
synchronizer of ``lsu_rsp_valid`` (one register on ``clkbuf_leaf_63``)
228.4 ps after the window, because the stage moved the leaf's input to an
earlier but farther net and counted only the source pin's arrival.

- r43: ``make engine-cts`` at 53042c6 in a worktree of its own, on r41's
  views, at 6 threads. Each move of a late branch up its chain is now
  timed after estimating its new wire, and undone if it leaves the
  branch no nearer its window.
- r44: ``make engine-groute`` at 714c108 on r42's views (the signed-off
  slice), at 8 threads. A branch still late after its moves takes a line
  of clock buffers of its own: one BUFx12 beside the driver of a node
  higher up, then one every 100 um to the branch. Up to five nodes are
  tried, each timed on its new wires, and the nearest to the window is
  kept if it beats the branch as it stands.

2 Findings of r43
=================

The timed moves undid the move of ``clkbuf_leaf_63`` (a line from
``clknet_2_2_1`` would have missed by 225.7 ps against 110.4 ps), but the
kept moves hung the moved branches' wires on the same few trunk nets
(``clknet_2_2_1``, then ``clknet_2_2_0`` and ``clknet_1_1_2``), which
slowed everything below them. The leaf ended at 799.4 ps, the LSU port's
registers spread 257.9 ps (242.1 ps before balance), and the tree stage
read -34.9 ps at SS on ``lsu_rsp_valid`` (the synchronizer clocked at
828.9 ps against a mean near 624 ps) and -77.8 ps of hold at FF on a scan
input of ``u_lsu_port.response_credit[7]`` (tree stage report).

3 Results
=========

Figures from the stage reports and the tree stage log, at SS for setup
and FF for hold.

=========================================  ============  ============  ============
Figure                                     r40           r43           r44
=========================================  ============  ============  ============
LSU port registers after balance (spread)  --            257.9 ps      56.8 ps
Ingress registers after balance (spread)   --            136.8 ps      66.0 ps
Setup after the tree                       -6.8 ps       -34.9 ps      -1.7 ps
Hold at FF after the tree                  +11.7 ps      -77.8 ps      +17.0 ps
Hold buffers of the tree stage             4,888         87            523
Setup, global route (closed)               --            --            -56.4 ps
TNS, global route (closed)                 --            --            -298.0 ps
Hold at FF, global route (closed)          --            --            -2.1 ps
Global route overflow                      --            --            0
Cells after global route                   --            --            27,639
=========================================  ============  ============  ============

In r44, 11 branches took lines (two ingress gates among them, whose
miss the rebuilt line left at 19.5 and 42.8 ps as before) (``clkbuf_leaf_62`` from 183.7 ps late
to within its window, ``clkbuf_leaf_63`` from 58.0 ps), and two found no
line that did better. Before balance, r44's LSU port registers spread
227.3 ps and its ingress registers 150.0 ps. The second slew repair of the global route stage
found 20 violations and buffered 20 nets.

The closed global route's worst paths:

- ``lsu_req_addr[10]`` to ``u_lsu_port.g_entry[1].addr[10]``, -56.4 ps:
  the input passes two HB4 delay cells (221 ps) ahead of its input
  buffer, and the entry register is clocked at 525.2 ps, 95.7 ps before
  the launch clock's 620.9 ps.
- ``u_lsu_port.read_slot[0]`` to ``u_slice3/access_wdata[34]``, -45.1 ps:
  the select fans out through seven buffers, and the last wire to the
  slice pin takes 255.0 ps and arrives with 768.7 ps of slew.

Detailed routing was started on r44's global route (within 5% of the
period, no overflow); its result is in section 4.

4 Detailed route
================

Not finished when this record was written.
