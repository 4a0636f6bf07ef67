.. ===========================================================================
.. r50_bre_engine_port_reset.rst
.. The top on the repaired register port, with slew limits in the slice's
.. views and wide clock leaves split
.. ===========================================================================

======================================================================
r50 The top on the repaired register port and slice views with a limit
======================================================================

1 Run
=====

r50 is the top rebuilt from synthesis on a new build machine, at 8
threads throughout, with ``make engine-final THREADS=8``. It is the first
top on the RTL of d454a99, which repairs two faults of the register port
at resets (README, RTL freeze). Its slice is rebuilt from the same
scripts as r42 and reads the same figures (28,999 cells, setup +15.1 ps
at SS after its ECO stage), and its own ``signoff run`` reads SIGNOFF
PASS with 29 checks passing.

Against r47b it carries three changes of the flow:

- the slice's timing views carry the cells' 320 ps slew limit on every
  input pin and bus (``limit_input_slew``, 99d74a7), so that the top's
  repair binds on the wires into the slices. r47 had 1,776 of the 4,496
  slice input pins over 300 ps, up to 860 ps, and flat timing missed
  setup there by 105.6 ps,
- the tree stage's split of clock leaves also takes every leaf of cells
  whose pins span more than 30 um, whatever its estimate, and leaves
  nets that reach a slice alone (99d74a7). r47's worst leaf (16 flops
  along 60 um) had read under 40 ps on the estimate and 165.4 ps at TT
  once routed,
- the AHB port's new reset synchronizer is anchored 5 um inside the west
  edge beside ``ahb_hreadyout``. The anchor now steps inward from its
  ports' nearest edge (d573e4b); the first build of this tree stopped at
  placement with no row under the synchronizer at x = 0.035 um.

The synthesized netlist (14,496 cells) was made at d454a99. The commits
after it change a comment of ``bre_ahb_regs`` and the anchor procedure of
the placement settings, which synthesis does not read, so synthesis was
not run again; floorplan to final ran at d573e4b.

2 Tree and global route
=======================

=========================================  ============  ============
Figure                                     r47b          r50
=========================================  ============  ============
Slew repairs at placement (violations)     not kept      1,276, 498
                                                         and 39
LSU port registers, spread after balance   117.9 ps      56.0 ps
Clock split                                33 copies,    158 copies,
                                           98 pins       925 pins
                                                         (63 wide nets)
Scan enable buffers                        443           387 (3 levels)
Setup after the tree (SS)                  -54.0 ps      -1.7 ps
Hold repair of the tree stage              4,942         81 buffers,
                                           buffers       284 resized
First slew repair on global routes         not kept      1,284 violations,
                                                         1,644 buffers
Setup, global route (closed, SS)           -56.3 ps      -46.9 ps
TNS, global route (closed)                 -1,388.6 ps   -379.3 ps
Hold at FF, global route (closed)          +10.1 ps      +10.2 ps
Slew violations on the closed route        19            50
Global route overflow                      0             0
Cells after global route                   29,060        30,725
=========================================  ============  ============

The first slew repair on global routes found 1,284 violations, against
r49's 2,062 with the limit set on every pin at that stage alone, because
placement's repair had already bound most of the slices' input wires.
The tree stage's hold repair started from -96.4 ps at FF on a scan input
of ``u_lsu_port.g_landing[6].data[16]`` and left +18.1 ps. Why it needed
81 buffers where r47 needed 4,942 was not read. The tree stage
left the AHB port's 47 registers 74.9 ps apart after the balance.

3 Detailed route and ECO stage
==============================

The router ended with no violation after 24.7 minutes of detailed
routing. The ECO stage made 293 threshold swaps, 5 of them along missing
hold paths and 47 for slew (pins over 288 ps from 199 to 154, 32 over
320 ps). In the stage's own view it left setup at -1.2 ps at SS on
``lsu_rsp_valid`` against its output budget, and hold at -7.0 ps at FF
on ``u_lsu_port.g_entry[0].wdata[99]`` D, an LSU input register.

.. image:: images/r50_bre_engine_final.png

4 Sign-off and own checks
=========================

The slice's ``signoff run signoff/bre_slice.toml -j 6`` on the rebuilt
r42 slice reads::

  SIGNOFF PASS bre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/bre_engine.toml --record -j 8`` on r50's final
database (63 minutes, with r47b's pending rows; its figures are in
runs/signoff.csv) reads::

  SIGNOFF FAIL bre_engine (not signed off): 26 passed; failed: slack; open: clocks, electrical

Setup is met at every corner (+1.0 ps at the worst), and DRC, LVS,
routing, crossings, IR drop, the bench, coverage and mutants pass. Power
is 275.5 mW at the workload. The slack check fails on hold at TT, which
no pending row covered, since r47b met hold there. What stays open:

==============================  =====================================  =====================================
Item                            r47b                                   r50
==============================  =====================================  =====================================
Hold at FF                      -3.4 ps, 1 endpoint                    -9.1 ps, 4 endpoints (21.9 ps in all)
Hold at TT                      met                                    -1.8 ps, 1 endpoint
Slew at SS                      up to 0.364 ns, 11 pins                up to 0.395 ns, 21 pins (15 of them
                                                                       slice inputs, now judged)
Clock slew at TT                165.4 ps, 27 pins                      61.6 ps, 1 pin
Port skew at SS                 63.9 ps, 44 registers over             66.9 ps, 2 registers over (63.6 ps,
                                                                       13 over at FF)
==============================  =====================================  =====================================

- hold: the worst of the four misses is at
  ``u_lsu_port.g_entry[0].wdata[99]`` D, from ``lsu_req_wdata[99]``
  through one input buffer; the other three were not read.
  Sign-off's path at FF takes the port's arrival at the clock pin of
  ``u_lsu_port.g_landing[0].data[112]`` (347.2 ps), and the capture
  register's clock comes at 398.6 ps, so the 23 ps of input buffer (of
  the slowest flavour already) and 26 ps of wire do not cover it. The
  capture clock passes ``clkbuf_split_21``, one of the tree stage's new
  copies: the copies hang on the net one level above their leaf, which
  now drives 13 loads and 50.1 fF (47.1 ps), and the copy adds 38.4 ps.
  The split runs after the stage's port balance, so the balance never
  saw these arrivals. The ECO stage's swaps along the path did not close
  the miss,
- slew: ``place14806`` A (0.395 ns) and ``u_slice5/reduce_data[92]``
  lead. Of the 21 pins at SS, 15 are slice inputs on the crossbar's
  reduce buses, which the models now limit; on r47 1,776 slice inputs
  were over 0.3 ns and up to 0.860 ns, unjudged,
- clock slew: only ``slice_reset_n[2]`` at 61.6 ps; the landing leaves
  are met,
- port skew: ``u_net_port_core_reset_sync.second_stage`` at 515.6 ps
  against the 582.5 ps mean at SS, and the LSU response registers at FF
  (``u_lsu_port.lsu_rsp_rdata[213]`` at 435.3 ps against 371.7 ps).

The project's own checks on the same database:

- floorplan: pass (10 chains, longest 539 flops, all 5,385 scan flops
  chained, signals on M2 to M7),
- threshold share: pass, SLVT 2.0% of 30,725 cells,
- scan shift: pass on all 66 chains,
- port registers: FAIL. The ready ports' structure passes (r47b read
  ``net_in_ready`` as an OR2; it is now a NOR2 of two registers'
  inverted outputs). The spreads fail: LSU port 107.4 ps, ingress
  92.7 ps and AHB port 78.8 ps against 60 ps. The AHB port's new
  synchronizer is clocked at 100.9 ps against the port's mean of
  174.3 ps, and the tree stage's balance did not move it,
- flat timing: FAIL. Setup at SS in the functional mode is -42.3 ps at
  ``lsu_rsp_valid`` (TNS -1,368.6 ps), against r47b's -105.6 ps (TNS
  -24,467.8 ps) at the slices' inputs. Hold is -34.1 ps at SS and
  -26.9 ps at FF at ``u_lsu_port.g_entry[0].wdata[99]`` D.

5 Result
========

=========================================  ============  ============
Figure                                     r47b          r50
=========================================  ============  ============
Setup, sign-off (worst corner)             +8.9 ps       +1.0 ps
Flat timing setup at SS                    -105.6 ps     -42.3 ps
Flat timing TNS at SS                      -24,467.8 ps  -1,368.6 ps
Flat timing hold at SS, FF                 -15.1, -3.4   -34.1, -26.9
Cells (routed)                             29,060        30,725
Power at the workload                      276.1 mW      275.5 mW
=========================================  ============  ============

The next change that this points to is to split the wide leaves ahead
of the port balance, so that the balance and its calibration see the
copies' arrivals.

6 r51: the split ahead of the balance, judged at global route
==============================================================

r51 is a trial of that change, from r50's placed database in a second
checkout of 114496d, with one more call of ``split_slow_clock_loads``
right after the spine tree and ahead of the calibration and balance, the
call at the end of the stage kept. Its first two attempts (6 threads)
stopped in the second split with ``invalid command name "NULL"``
(cts.tcl, line 101): the second call numbered its copies from 0 again,
and ``odb::dbInst_create`` gave no instance for a name that the first
call had used. The third attempt, at 8 threads, skips names in use and
keeps the span rule to the tree's own ``clknet_*`` nets
(``make engine-groute THREADS=8``).

=========================================  ============  ============
Figure (tree stage)                        r50           r51
=========================================  ============  ============
Clock split, first call                    --            152 copies,
                                                         878 pins
Clock split, last call                     158 copies,   2 copies,
                                           925 pins      2 pins
Ingress spread after the balance           45.5 ps       21.4 ps
Egress spread after the balance            43.7 ps       16.7 ps
LSU port spread after the balance          56.0 ps       55.6 ps
AHB port spread after the balance          74.9 ps       15.4 ps
Hold at FF before the stage's repair       -96.4 ps      -107.1 ps
Hold buffers of the stage's repair         81            6,073
Setup after the tree (SS)                  -1.7 ps       +1.1 ps
Cells after the tree                       26,714        26,865
=========================================  ============  ============

The copies now take part in the balance, and the ingress and AHB port
spreads halve or better, while the LSU port's stays at 55.6 ps. The
stage's hold repair started from -107.1 ps at FF and reported 6,073
buffers, with 151 more cells than r50 after the stage, which was not
read further. On global routes the trial is worse on setup:

=========================================  ============  ============
Figure (global route, closed)              r50           r51
=========================================  ============  ============
First slew repair                          1,284         1,386
                                           violations    violations
Setup at SS                                -46.9 ps      -60.3 ps
TNS                                        -379.3 ps     -4,221.5 ps
Hold at FF                                 +10.2 ps      +10.0 ps
Slew violations on the closed route        50            59
Cells                                      30,725        30,898
=========================================  ============  ============

The worst path ends at ``u_lsu_port.g_entry[0].wdata[11]`` D, an LSU
input register. The run was stopped after its global route stage and
not routed. The split ahead of the balance is not in the flow; the
fixes of the trial's two faults (names in use, and the span rule on
``clknet_*`` nets alone) are not in it either, since the flow calls the
split once.
