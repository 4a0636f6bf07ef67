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

4 Detailed route and ECO stage
==============================

``make engine-route`` and then ``make engine-final`` at 8 threads, on the
same build. The router ended with no violation after 9 passes, in 28.5
minutes. The ECO stage first stopped on the top's SDC: its scan ports'
delays come from the mean clock arrival of the one corner that sign-off
loads, and the stage loads both. The stage (d0cb97f, run on this build) now takes the flow's own view
there, with ``scan_en`` held low as sign-off holds it (the slice's ECO
database came out byte for byte as before).

=========================================  ============  ============
Figure                                     Routed        After ECO
=========================================  ============  ============
Setup at SS                                -122.5 ps     -24.7 ps
Hold at SS                                 -12.5 ps      -12.5 ps
Hold at FF                                 -31.4 ps      -31.4 ps
TNS at SS                                  --            -89.8 ps
Threshold swaps                            --            326
Of them for slew                           --            133
Cells                                      27,639        27,639
SLVT share                                 --            2.4%
=========================================  ============  ============

The worst setup path, both routed and after the ECO stage, is the LSU
port's write data to ``u_slice7/access_wdata[34]``. The hold misses are
landing registers' data inputs (``u_lsu_port.g_landing[2].data[68]`` at
FF), which the ECO stage's hold swaps could not slow without losing
setup. The slew swaps took the pins over 288 ps only from 2,193 to
2,111, and 1,691 stay over 320 ps in the stage's view.

.. image:: images/r44_bre_engine_final.png

5 Sign-off and own checks
=========================

``signoff run signoff/bre_engine.toml --record`` on r44's final database
(52 minutes at 8 jobs; its figures are in runs/signoff.csv) reads::

  SIGNOFF FAIL bre_engine (not signed off): 24 passed; failed: crossings, slack, levels; open: clocks, electrical

DRC, LVS, routing, IR drop, power (276.1 mW at the workload), the bench,
coverage, mutants, equivalence, gate simulation, SDC, constraints,
exceptions and goals pass. Against r23's sign-off:

==============================  =================================  =====================================
Item                            r23                                r44
==============================  =================================  =====================================
Setup at SS                     -32.5 ps, 10 endpoints             -24.7 ps, 4 endpoints
Output setup at SS              -100.4 ps (lsu_rsp_valid and 2)    -3.7 ps (lsu_rsp_valid)
Hold at FF                      -4.3 ps, 4 endpoints               -31.4 ps, 411 endpoints
Hold at TT and SS               met                                -21.8 ps (86), -12.5 ps (5)
Port skew at SS                 92.5 ps, 358 registers over        74.6 ps, 2 registers over
Clock slew at TT                170.3 ps, 10 pins                  250.6 ps, 45 pins
Slew                            up to 0.414 ns, 15 to 22 pins      up to 1.835 ns, 53 pins at SS
Crossings                       pass                               4 unlisted
Levels                          open on the slice                  the slice signed off; row removed
==============================  =================================  =====================================

Causes, as far as they were read:

- setup: the LSU port's read slot select to ``u_slice7/access_wdata[34]``,
  a buffer tree whose last wire to the slice pin is long,
- hold: the landing registers' data inputs from the slices' response
  outputs (``u_slice2/response_data[68]`` to
  ``u_lsu_port.g_landing[2].data[68]``),
- crossings: ``u_ahb_regs.u_cdc.done_rdata[3:0]`` lost their names in
  synthesis (``_21728_`` to ``_21731_``), so the qualified crossing's
  entry for ``done_rdata`` does not reach them,
- slew: the SETN pins of ``u_fabric_core_reset_sync`` at 1.835 ns. The
  row first named the reset net from its port. Reading the routed
  database afterwards showed that these pins, with the unused set inputs
  and first-stage data inputs of five more reset synchronizers (18 pins),
  hang on the one tie-high net that synthesis leaves (``_12700_``, from
  ``TIEHIx1`` cell ``_21732_`` at the north-east corner), 379 um by
  336 um of wire,
- levels: its row waited on the slice, which is now signed off, so it
  is removed.

signoff/pending now carries these figures, one row per failing item.
A second sign-off of the same database with the renewed rows, without
``--record`` (``signoff run``, at 4a1fc33, its own output folder), reads
SIGNOFF OPEN for bre_engine: 26 checks pass, and crossings, slack,
clocks and electrical are open, each miss under its row.

The project's own checks on the final database, each with the command
that mk/signoff.mk gives it:

- floorplan: first FAIL, because hold repair put an HB4 delay cell on
  the scan enable's tree and the check followed only BUF cells; with HB
  cells counted as buffers (300f41b) it passes: 10 chains, longest 539
  flops, all 5,385 scan flops on scan_en, signals on M2 to M7,
- threshold share: pass, SLVT 2.4% of 27,639 cells,
- port registers: FAIL, the LSU port's registers spread 120.2 ps
  (598.5 to 718.7 ps) and the ingress's 83.6 ps at SS on the routed
  database, against 60 ps,
- scan shift: pass on all chains of the final netlist,
- flat timing (checks/flat_timing.sh): FAIL, setup -140.3 ps at SS
  (``u_slice7/u_access.first_wdata[34]``) and hold -37.3 ps at SS and
  -63.6 ps at FF (``u_ingress.g_entry[*].data``) in both modes.
