.. ===========================================================================
.. r47_bre_engine_scan_tree.rst
.. The top with a scan enable tree, clock leaves split on the lower layers'
.. estimate, the closed route's slew repair with a margin and hold swaps
.. along whole paths
.. ===========================================================================

==========================================================================
r47 The top with a scan enable tree and r45's misses taken at their causes
==========================================================================

1 Run
=====

r47 is the top rebuilt from its floorplan on r42's views (the signed-off
slice), at 8 threads, with one change for each cause that r45's sign-off
and own checks had shown:

- clock slew (r45: 162.4 ps at TT on 43 landing register clock pins):
  the leaves of the landing registers' gated trees are routed on M2 to
  M4, not on the clock layers (the leaf of
  ``u_lsu_port.g_landing[4].data[32]``: 45 um of M2, 44 um of M3 and
  46 um of M4, 4.8 kohm in r45's extraction), where the tree stage's
  estimate counts a Steiner length on M5. The split of slow clock pins
  now judges slew with the clock wires at M2 and M3's mean, and gives a
  copy of the driver to each group of slow pins within 20 um (be1394d),
- slew (r45: up to 0.461 ns at 42 pins at SS): the global route stage's
  last slew repair, after the route has closed, takes the stage's 30%
  margin (be1394d),
- hold at FF (r45: -0.5 ps, ``u_barriers.net_pending[3]``): the two
  gates on the path were already of the slowest flavour and the
  launching register was not tried. The ECO stage now tries every cell of
  a missing path back to its launching register (be1394d). On r45's
  database this took the miss to +0.01 ps by swapping
  ``u_barriers.net_pending[2]`` to RVT, with setup at +6.3 ps,
- flat timing's two nets without parasitics (r45): both were buffers
  that the clock split had left without loads, the leaf buffer of
  ``u_lsu_port.g_landing[7]`` and a wire length buffer ahead of two
  reset registers of the slices. Such buffers are now removed (f49ef93),
- flat timing's -166.8 ps on the scan enable (r45): placement's repair
  had hung the top's 5,410 scan enable pins on one chain of 45 buffers
  (3.4 ns from the port's buffer to the last slice). The tree stage now
  takes those buffers off and builds a tree of groups of at most 24 pins
  within 30 um, each behind a BUFx12f at its centre (62951e2).

Commits: floorplan to placement at be1394d (the same netlist as r45;
the floorplan to placement stages ran again because the settings file
changed), the tree stage at 62951e2, the later stages on the same flow.

2 Tree and global route
=======================

=========================================  ============  ============
Figure                                     r45           r47
=========================================  ============  ============
LSU port registers, spread after balance   117.9 ps      117.9 ps
Slice clock pins (tree stage, SS)          319.0 to      319.0 to
                                           320.4 ps      320.4 ps
Scan enable buffers                        219 (chain)   443 (4 levels)
Clock split                                11 copies,    33 copies,
                                           71 pins       98 pins
Setup after the tree (SS)                  -51.1 ps      -54.0 ps
Hold buffers of the tree stage             1,462         4,942
Setup, global route (closed, SS)           -63.6 ps      -56.3 ps
TNS, global route (closed)                 -496.2 ps     -1,306.5 ps
Hold at FF, global route (closed)          -17.6 ps      -25.7 ps
Delay cells at slice outputs               938 (756)     889 (713)
Slew violations on the closed route        45            19
Global route overflow                      0             0
Cells after global route                   28,786        28,983
=========================================  ============  ============

The tree stage's hold repair started from -147.6 ps at FF on a scan
input of ``u_lsu_port.g_landing[4].data[88]`` and put 3,445 of the
top's delay cells on scan inputs; why r47's tree needed three times
r45's hold buffers was not read. The split found only 98 pins over 40 ps
on its new estimate, and the leaf of r45's worst pin
(``clknet_leaf_4`` of ``g_landing[4]``) was not among them. The last
slew repair added 255 buffers on 330 nets after the hold repair, and the
closed route read -25.7 ps of hold at FF on scan inputs of the landing
registers (``g_landing[6].data[48]`` to ``g_landing[4].data[223]``), where
the hold repair had left +0.6 ps.

3 Detailed route and ECO stage
==============================

The router ended with no violation in 38.1 minutes. The ECO stage's
threshold swaps (361 in all, 35 of them along missing hold paths and 55
for slew) left setup at +5.7 ps at SS and hold at -15.4 ps at FF on the
scan input above, in the stage's view with ``scan_en`` held low.

.. image:: images/r47_bre_engine_final.png

4 Sign-off and own checks
=========================

``signoff run signoff/bre_engine.toml --record -j 8`` on r47's final
database (with r45's pending rows, 55 minutes; its figures are in
runs/signoff.csv until a later run records its own) reads::

  SIGNOFF OPEN bre_engine (not signed off): 26 passed; open: slack, clocks, electrical

Every check outside the three open groups passes, DRC and LVS among
them. Setup is met at every corner (+4.4 ps at the worst) and power is
276.1 mW at the workload. What stays open:

==============================  =====================================  =====================================
Item                            r45                                    r47
==============================  =====================================  =====================================
Hold at FF                      -0.5 ps, 1 endpoint                    -15.4 ps, 14 endpoints (scan inputs
                                                                       of the landing registers)
Slew at SS                      up to 0.461 ns, 42 pins                up to 0.359 ns, 4 pins (1 at TT)
Clock slew at TT                162.4 ps, 43 pins                      177.6 ps, 25 pins
Port skew at SS                 67.8 ps, 1 register over               63.0 ps, 24 registers over
                                                                       (62.8 ps, 26 at FF)
==============================  =====================================  =====================================

- slew: ``u_lsu_port.g_landing[7].data[182]`` D (0.359 ns) and
  ``u_lsu_port.lsu_rsp_rdata[155]`` D, on the slices' response outputs;
  the scan enable pins are met,
- clock slew: ``u_lsu_port.g_landing[4].data[225]`` and the rest of
  the landing leaves that the split did not see,
- port skew: the LSU port's registers, now early as well as late
  (``u_lsu_port.g_entry[1].wdata[64]`` at 532.5 ps against the 595.5 ps
  mean at SS).

The project's own checks on the same database:

- floorplan: pass (10 chains, longest 539 flops, every scan flop on
  ``scan_en``, signals on M2 to M7),
- threshold share and scan shift: pass,
- flat timing: FAIL. Every net with a load is annotated now (r45: two
  nets without parasitics), and the scan enable no longer leads. Setup
  at SS in the functional mode is -104.4 ps (TNS -24,870.3 ps) at the
  slices' inputs: ``u_lsu_port.read_slot[0]`` reaches
  ``u_slice3/u_access.first_wdata[174]`` through a BUFx4 that drives
  61.2 fF across the spine, 325 ps to the slice's first cell. On r47,
  1,776 of the slices' 4,496 input pins read over 0.3 ns of slew at SS
  and the worst 0.860 ns (``u_slice4/reduce_data[106]``); the slices'
  timing models carry no slew limit, so neither the flow's repair nor
  sign-off binds there. Hold reads -15.6 ps at SS
  (``u_ingress.g_entry[2].data[152]`` D) and -15.4 ps at FF,
- port registers: FAIL, the LSU port's registers spread 107.6 ps and the
  ingress's 84.5 ps against 60 ps. ``net_in_ready`` is driven by an
  OR2x2 and an inverter, which the check reads as an OR2 and fails (it
  takes two-input AND, NAND and NOR gates); the same two cells stand in
  the synthesized netlist.

5 r47b: hold repaired again after the last slew repair
======================================================

r47b starts from r47's tree stage database and runs the global route
stage onward at 9115551, at 6 threads (``make engine-final THREADS=6``
in a second checkout of the same commit, beside r47's sign-off). Its
one change: the global route stage's last slew repair, which r47 had
added after the hold repair, is followed by a second hold repair inside
the same incremental route, at a margin of 10 ps. That repair found 97
endpoints at -25.7 ps at FF and left +10.1 ps with 77 delay cells.

=========================================  ============  ============
Figure                                     r47           r47b
=========================================  ============  ============
Setup, global route (closed, SS)           -56.3 ps      -56.3 ps
TNS, global route (closed)                 -1,306.5 ps   -1,388.6 ps
Hold at FF, global route (closed)          -25.7 ps      +10.1 ps
Cells after global route                   28,983        29,060
Router                                     0 violations, 0 violations,
                                           38.1 min (8)  41.8 min (6)
Hold at FF, routed                         -25.1 ps      -3.4 ps
After the ECO stage: setup at SS, hold FF  +5.7, -15.4   +8.9, -3.4
=========================================  ============  ============

``signoff run signoff/bre_engine.toml --record -j 8`` on r47b's final
database, copied into the project's own build folder (51 minutes; its
figures are in runs/signoff.csv), reads::

  SIGNOFF OPEN bre_engine (not signed off): 26 passed; open: slack, clocks, electrical

Setup is met at every corner (+8.9 ps at the worst), DRC, LVS and
routing pass, and power is 276.1 mW at the workload. A first run in the
second checkout failed ``levels`` and read 12.5 mW of power, because
that checkout's build folder held no sign-off of the slice; its
figures were not kept.

==============================  =====================================  =====================================
Item                            r47                                    r47b
==============================  =====================================  =====================================
Hold at FF                      -15.4 ps, 14 endpoints                 -3.4 ps, 1 endpoint
                                                                       (``u_ahb_regs.u_cdc.done_rdata[1]``
                                                                       to a landing register's scan input)
Slew at SS                      up to 0.359 ns, 4 pins (1 at TT)       up to 0.364 ns, 11 pins (6 at TT, 6 at
                                                                       FF)
Clock slew at TT                177.6 ps, 25 pins                      165.4 ps, 27 pins
Port skew at SS                 63.0 ps, 24 registers over             63.9 ps, 44 registers over
                                                                       (62.5 ps, 25 at FF)
==============================  =====================================  =====================================

The second hold repair's delay cells cost slew: r47b's worst pin is
``hold_block_output_666`` A (0.364 ns at SS), then
``u_lsu_port.lsu_rsp_rdata[155]`` D, and at FF two B2 inputs of logic
gates (``_14535_``, ``_15520_``, 0.333 ns). Own checks on r47b: floorplan,
threshold share (SLVT 2.1% of 29,060 cells) and scan shift (66 chains)
pass; port registers fail (LSU port 108.4 ps, ingress 83.3 ps, and
``net_in_ready`` as in r47); flat timing fails with setup -105.6 ps at SS
(TNS -24,467.8 ps) at the slices' inputs, hold -15.1 ps at SS
(``u_ingress.g_entry[2].data[152]`` D) and -3.4 ps at FF, and every net
with a load annotated. r47b is the top's last sign-off; signoff/pending
carries its figures.

6 r49: the cells' slew limit on every pin, judged at global route
=================================================================

A trial of the slices' input slew, on r47's tree stage database, in a
third checkout of 9115551 with one change to the global route stage's
slew repair ahead of the hold repair: ``set_max_transition 320
[current_design]`` before it, so that the limit binds at the slices'
input pins, which their models leave without one. ``make engine-groute
THREADS=8``. The repair found 2,062 slew violations and inserted 2,832
buffers on 1,945 nets, in 44 minutes (r45's two trials of the same
limit had been stopped after 5 and 9). The closed route then read 88
slew violations against r47b's 19, and after the stage's last repairs:

=========================================  ============  ============
Figure (global route, closed)              r47b          r49
=========================================  ============  ============
Setup at SS                                -56.3 ps      -63.0 ps
TNS                                        -1,388.6 ps   -761.2 ps
Hold at FF                                 +10.1 ps      +8.4 ps
Cells                                      29,060        31,385
=========================================  ============  ============

The slices' input slew on r49's global routes was not measured, and the
trial was not routed. It costs 2,325 cells against the specification's
ceiling of 34,000 at the top, and the stage's run time grows by about
half an hour. It was not adopted this session; the record keeps its
figures for the choice between it and a slew limit written into the
slice's views.
