.. ===========================================================================
.. r53_bre_engine_patch_rounds.rst
.. The top's patch with flat timing's hold and each port's spread, in two
.. rounds
.. ===========================================================================

==========================================================================
r53 The top's patch with flat timing's hold and each port's spread
==========================================================================

1 Run
=====

r53 is r50's routed top (floorplan to route at d573e4b, 8 threads) with
the ECO stage's patch at 9454fc4: the threshold swaps of the stage are
r50's own (eco_swapped), and the patch runs in two rounds on them, each
routed incrementally and extracted on its own. The final stage, the
picture, sign-off and the own checks ran at 9454fc4, 8 threads.

It answers the misses that r50 and r52 left against r47b (the figures
that the requirements of the layout's repair name): the AHB port's reset
synchronizer clocked 73 ps ahead of its port's other registers, the
LSU and ingress registers that meet hold in the stage's view and miss it
in flat timing, and hold at TT, which r50 missed.

=========================  ================================================
Change                     What it does
=========================  ================================================
Flat timing's hold         flow/flat_hold.tcl times the patch's input flat,
                           with every slice's final netlist and
                           extraction, one corner a session, and lists the
                           top's endpoints under 40 ps of hold. The patch
                           takes each one's figure plus the view's change
                           since as a second target of 3 ps beside the
                           view's 8 ps.
Port spread                each port's registers, grouped as the project's
                           port-register check groups them, are brought
                           within 54 ps of the port's latest at SS: a
                           buffer or a chain of up to three ahead of each
                           leaf's early registers, judged by arithmetic on
                           one cell's delay against sign-off's window, the
                           launch's setup and the data pins' hold.
Sites of delay cells       a delay cell for a data pin whose driver is a
                           buffer feeding only registers' data pins, with
                           an input wire of 20 um at most, goes ahead of
                           that buffer, and the buffer's wire to the
                           registers stays as routed.
Two rounds                 the first round (eco_patch1) makes every kind of
                           repair; flat timing of its routed result is
                           read again, and the second (eco) repairs hold
                           alone.
=========================  ================================================

2 Attempts
==========

- r53a (2c5bd85): one round with the delay cells at the data pins. It
  added 239 cells (156 delay cells, 19 clock cells for port spread, 5 for
  port skew, one for clock slew, 58 wire repeaters), resized 3 and routed
  451 nets again to 0 violations. The router laid the nets of 19 LSU
  input buffers again on M3 side by side over their 34 um to the
  registers, and each one's capacitance rose by 10 to 14 fF (net16671,
  that of ``lsu_req_wdata[12]``: 11.5 to 25.9 fF). The stage's view read
  setup -44.5 ps at SS at ``u_lsu_port.g_entry[1].wdata[12]``, behind an
  ``HB2xp67`` whose stage took 196.8 ps where the session had counted
  56.8 ps, and -3.9 and -0.3 ps at the two ``addr[0]`` entry registers.
  It was not signed off.
- r53b (the first round of 9454fc4 alone): the cells ahead of the
  buffers. 214 cells added (131 delay cells, 111 of them ahead of input
  buffers; 19 clock cells for port spread; 5 for port skew; 1 for clock
  slew; 58 repeaters), 3 resized, 426 nets routed again (3,526
  violations after the first pass, 0 at the end, 14.9 minutes).
  Its full ``signoff run --record`` read SIGNOFF PASS with 29 checks
  passing, but flat timing read hold -17.3 ps at SS and -5.4 ps at FF at
  ``u_ingress.g_entry[3].valid``, which read +3.7 ps at SS before the
  patch: the route of the delay cell's net at ``g_entry[0].valid`` moved
  the arrival at the other loads of the same buffer. The port-register
  check failed on the LSU port's spread of 60.6 ps.
- r53: r53b's first round (the same database, rebuilt by make as
  eco_patch1 with the same figures) and the second round. Flat timing of
  eco_patch1 read 5 of the top's endpoints under 3 ps; the second round
  put 4 ``HB1xp67`` delay cells ahead of them (three ingress ``valid``
  entries at their D pins and one LSU input buffer, ``input16648``, for
  both entries of ``wdata[108]``), moved none more than 0.9 um and routed
  6 nets again to 0 violations.

3 Stage figures
===============

From eco_patch1.rpt and eco.rpt (each round's own extraction, SS and FF
in one session):

=========================================  ============  ============
Figure                                     r52           r53
=========================================  ============  ============
Setup at SS                                +7.0 ps       +7.3 ps
                                                         (``u_slice7/
                                                         access_wdata[4]``)
Hold at FF                                 +8.2 ps       +8.3 ps
Hold at SS                                 +15.2 ps      +28.5 ps
Pins over 300 ps of slew                   11            7
Pins over 320 ps of slew                   0             0
Register clock pins over 60 ps at SS       0             0 (worst 48.1)
Port registers over 58.8 ps of the mean    0             0 (widest
                                                         +57.1 ps at FF)
Spread at SS, ingress                      75.8 ps       35.5 ps
Spread at SS, egress                       42.9 ps       43.6 ps
Spread at SS, LSU port                     72.7 ps       60.6 ps
Spread at SS, AHB port                     78.8 ps       18.3 ps
Cells                                      30,811        30,943
=========================================  ============  ============

The AHB port's synchronizer (both stages) takes three ``BUFx2`` LVT
ahead of its clock pins, +66.7 ps at SS and +33.5 ps at FF, which brings
it from 100.9 to 161.4 ps against the port's others at 173.2 to
179.7 ps. The ingress's core reset synchronizer's second stage takes
three more (+61.8 ps at SS) beyond the port skew buffer that r52 also
gave it, and the LSU port's two (+41.0 ps). The LSU port's early end is
the leaf of ``u_lsu_port.lsu_rsp_valid``, whose output path keeps
15.7 ps of setup at SS, so no buffer ahead of that leaf is kept; the
port's late end is the two response leaves whose buffers r52 already
made SLVT.

4 Sign-off
==========

The full ``signoff run --record`` at 9454fc4 (8 jobs, runs/signoff.csv)
reads:

    SIGNOFF PASS bre_engine: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

=========================================  ============  ============
Figure (sign-off)                          r52           r53
=========================================  ============  ============
Setup, worst corner (SS)                   +7.0 ps       +7.3 ps
Hold at FF                                 +8.2 ps       +8.3 ps
Hold at TT                                 +16.4 ps      +17.6 ps
Hold at SS                                 +17.6 ps      +28.5 ps
Slew, worst pin at SS                      0.307 ns      0.311 ns
                                                         (``u_ingress.
                                                         g_entry[3].
                                                         data[171]``)
Clock slew at TT                           25.7 ps       32.4 ps
Port skew, core_clk                        57.6 ps at FF 57.1 ps at FF
Port skew, fabric_clk                      --            35.0 ps at FF
                                                         (the AHB
                                                         synchronizer)
Static IR drop                             --            0.88% (VSS;
                                                         VDD 0.84%)
Power at the workload (TT)                 275.6 mW      275.6 mW
Checks passing                             29            29
=========================================  ============  ============

DRC, LVS, routing, crossings, IR drop, grid, placement, macros,
equivalence to the RTL and to the synthesized netlist, the bench on RTL
and netlist, coverage and mutants pass in the same run. r53b's first
round alone read SIGNOFF PASS with 29 checks passing too (setup +7.3 ps,
hold +8.3 ps at FF). ``signoff run --release`` was not run.

5 Own checks
============

On the final database, run by hand with the commands of ``make
own-checks`` for the top:

=========================================  ============  ============
Check                                      r52           r53
=========================================  ============  ============
Flat timing, setup at SS (functional)      -40.4 ps      -40.1 ps
                                                         (``u_slice7/
                                                         u_access.
                                                         first_wdata[4]``,
                                                         TNS -1,513.4 ps)
Flat timing, hold at SS                    -24.9 ps      +3.5 ps
Flat timing, hold at FF                    -6.3 ps       +0.9 ps
Flat timing, shift mode                    hold misses   pass at SS and
                                                         FF
Port registers, spread (limit 60 ps)       FAIL: 75.8,   FAIL: LSU port
                                           72.7, 78.8    60.6 ps;
                                                         ingress 35.5,
                                                         egress 43.6,
                                                         AHB 18.3 ps
Floorplan                                  pass          pass
Threshold share                            SLVT 2.0%     SLVT 2.0% of
                                                         30,943 cells
Scan shift, final netlist                  66 chains     pass, 66 chains
=========================================  ============  ============

Flat timing's setup miss is r47b's kind, inside the slices' access
inputs, and was not aimed at here. The LSU port's spread is 0.6 ps over
the check's limit and within r47b's 108.4 ps.

6 Picture
=========

.. image:: images/r53_bre_engine_final.png

The patch's cells stand along the spine and the port strips, where the
repaired nets run; the picture shows no change at its scale.
