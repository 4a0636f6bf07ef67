.. ===========================================================================
.. r52_bre_engine_patch.rst
.. The top's routed database patched with new and resized cells
.. ===========================================================================

===================================================================
r52 The top's routed database patched with new and resized cells
===================================================================

1 Run
=====

r52 is r50's routed top (floorplan to route at d573e4b, 8 threads) with
a new last step of its ECO stage. The threshold swaps of the stage
(eco.tcl, eco_apply.tcl) are r50's own, kept as eco_swapped; the patch
(flow/eco_patch.tcl, at 839e28d) then adds and resizes cells on the
routed database, legalizes them with every other cell locked and routes
their nets again incrementally, and flow/eco_patch_timing.tcl extracts
and times the result in a session of its own. The final stage, the
picture and sign-off ran at 839e28d, 8 threads.

The patch aims at the misses that r50's sign-off left (r50 record):

=====================  ==================================================
Miss on r50            Repair
=====================  ==================================================
Hold at FF and TT      the smallest HB delay cell ahead of each data pin
                       short of 8 ps at either corner, kept where setup
                       at the pin keeps 8 ps; 22 cells, all
                       ``HB1xp67``, 7 on LSU input and response register
                       D pins (among them
                       ``u_lsu_port.g_entry[0].wdata[99]``, -7.0 to
                       +11.9 ps at FF in the stage's view) and 15 on scan
                       inputs
Port skew              a clock buffer ahead of each leaf's early port
                       registers, the fastest of three that brings them
                       inside 52.8 ps of the mean (5 kept, all
                       ``BUFx12f`` SLVT, +17 ps at SS and +10 ps at FF),
                       and the leaf buffer and the balance's delay
                       buffer above it in SLVT for the two late LSU
                       response leaves (-16.9 ps at SS and -6.5 ps at FF)
Clock slew             ``slice_reset_n[2]`` takes a leaf buffer of its
                       own beside the wire repeater that it shared with
                       a leaf 88 um away (+28.3 ps at SS)
Slew                   a ``BUFx6f`` halfway along each load over 300 ps
                       that lies more than 60 um from its driver (58),
                       and one driver a size up for 28 near loads
Setup                  the cell with the longest stage on each path
                       under 15 ps at SS a size up: on ``lsu_rsp_valid``
                       the ``NOR2x1p5`` that drives a ``BUFx24`` and the
                       output buffer, -1.2 to +14.9 ps in the stage's
                       view
=====================  ==================================================

A repair is chosen by arithmetic on r50's routed extraction: a new cell's
own delay at each corner is read from the session's timing once it
stands, and it is kept only where the slacks that it spends were there
before, at both corners. 86 cells were added and 3 resized, none moved
more than 6.9 um in legalization, and 179 nets were routed again.

2 Attempts
==========

The run took five attempts, each from eco_swapped, with the same
choices wherever it reached them:

- the first routed clean in 14 minutes, and stopped after the route:
  ``detailed_route`` under ``tee -variable`` returned the error
  ``invalid command name "ontinue"``. The router is now called plainly.
  Its choices had missed every register whose name holds brackets,
  since the database escapes them and timing does not, so its port skew
  repair had seen 6 registers only,
- the second stopped with signal 11 in the timer after clock buffers
  were made and taken out again several times for one leaf. One cell now
  takes each candidate by a swap, and is taken out once at most,
- the third upsized the clock tree's root buffers for setup: a path's
  pins run from its endpoint back through the clock tree, and were read
  the other way round. The data path now ends at the launching
  register's clock pin. It was stopped before its route,
- the fourth lost its route when a loop variable overwrote the folder
  name (``$out``),
- the fifth routed clean (3,424 violations after the first pass, 0 after
  the fifth, 15 minutes) and wrote the database and its SPEF, then
  stopped with a double free when it read that SPEF back into the
  edited session. Extraction and timing now run in a session of their
  own (flow/eco_patch_timing.tcl), which was run on that database; the
  patch's notes were taken from its log into eco.rpt.

3 Stage figures
===============

From eco.rpt (the stage's own extraction, SS and FF in one session):

=========================================  ============  ============
Figure                                     r50           r52
=========================================  ============  ============
Setup at SS                                -1.2 ps       +7.0 ps
                                           (ECO view)    (``u_slice7/
                                                         access_wdata[4]``)
Hold at FF                                 -7.0 ps       +8.2 ps
Hold at SS                                 --            +15.2 ps
Pins over 300 ps of slew                   93            11
Pins over 320 ps of slew                   21 (sign-off) 0
Register clock pins over 60 ps at SS       1             0 (worst 40.5)
Port registers over 58.8 ps of the mean    2 at SS, 13   0 (widest
                                           at FF         +57.6 ps at FF)
                                           (sign-off)
Cells                                      30,725        30,811
=========================================  ============  ============

4 Sign-off
==========

The first full ``signoff run --record`` at 839e28d read SIGNOFF FAIL with
26 checks passing: every item of slack, clocks and electrical passed, and
each of the three checks failed only because a pending row of r50 (hold
at FF and TT, port skew, clock slew and slew) had nothing left under it.
With those five rows taken out of signoff/pending, the second full run
(same databases, 8 jobs, ``--record``, runs/signoff.csv) reads:

    SIGNOFF PASS bre_engine: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

=========================================  ============  ============
Figure (sign-off)                          r50           r52
=========================================  ============  ============
Setup, worst corner (SS)                   +1.0 ps       +7.0 ps
Hold at FF                                 -9.1 ps       +8.2 ps
                                           (4 endpoints)
Hold at TT                                 -1.8 ps       +16.4 ps
Hold at SS                                 met           +17.6 ps
Slew, worst pin at SS                      0.395 ns      0.307 ns
                                           (21 over)     (``u_slice3/
                                                         reduce_data[52]``)
Clock slew at TT                           61.6 ps       25.7 ps
                                           (1 pin over)  (none over)
Port skew, core_clk                        2 over at SS, 57.6 ps at FF,
                                           13 at FF      none over
Power at the workload (TT)                 275.5 mW      275.6 mW
Checks passing                             26            29
=========================================  ============  ============

DRC, LVS, routing, crossings, IR drop, grid, placement, macros,
equivalence to the RTL and to the synthesized netlist, the bench on RTL
and netlist, coverage and mutants pass in the same run. ``signoff run
--release`` was not run.

5 Own checks
============

On the final database, run by hand with the commands of ``make
own-checks`` for the top:

- floorplan: pass (10 chains, the longest 539 flops),
- threshold share: pass, SLVT 2.0% of 30,811 cells,
- port registers: FAIL on spread, ingress 75.8 ps, LSU port 72.7 ps
  (r50: 107.4 ps), AHB port 78.8 ps against 60 ps; the structure passes,
- flat timing: FAIL, setup -40.4 ps at SS inside ``u_slice7`` on
  ``u_access.first_wdata[4]`` (TNS -1,560.4 ps; r50: -42.3 ps at
  ``lsu_rsp_valid``), hold -24.9 ps at SS and -6.3 ps at FF at LSU input
  registers (r50: -34.1 and -26.9 ps),
- scan shift: pass on all 66 chains of the final netlist.

6 Picture
=========

.. image:: images/r52_bre_engine_final.png

The patch's cells stand along the spine and the port strips, where the
repaired nets run; the picture shows no change at its scale.
