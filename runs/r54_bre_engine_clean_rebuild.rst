.. ===========================================================================
.. r54_bre_engine_clean_rebuild.rst
.. The top rebuilt from a clean checkout, with the patch's router retry
.. and the tree stage's register order mended
.. ===========================================================================

==========================================================================
r54 The top rebuilt from a clean checkout
==========================================================================

1 Run
=====

r54 is the whole flow from an empty build folder on a new build machine,
8 threads: the slice from synthesis to GDS, and the top from synthesis
to GDS. It answers a report that ``make signoff`` on a clean checkout of
fd8b5df stops in the ECO stage's first patch round with DRT-1231 on
``u_lsu_port.g_entry[0].wdata[144]`` D, and so never signs off the top
whose figures runs/signoff.csv held (r53's).

Two faults were found and mended:

=========================  ================================================
Change                     What it does
=========================  ================================================
Router retry (8d419a8)     the patch's detailed route can stop with
                           DRT-1231 on a pin that it finds no access point
                           for. The error that the command returns holds
                           the code alone, so the retry found no pin in it
                           and stopped the stage. Each round's messages
                           now go to a file of their own
                           (``patch_route_round1.log`` and so on), the pins
                           are read from there, and their nets are routed
                           again, four rounds at most.
Register order (450be67)   the tree stage's port balance and the patch's
                           port groups sorted their registers on the
                           database handles, whose text is an address
                           that differs from run to run. They are now
                           sorted by name.
=========================  ================================================

The retry was run on the flow's gcd example for asap7, with a first
round made to stop with DRT-1231 on a real register pin: the round's
file gave the pin, its net's wires were taken off, and the second round
routed clean. In r54a and r54 no round stopped with DRT-1231, so the
retry did not act on the top.

2 Repeatability
===============

r53 was r50's routed top (floorplan to route at d573e4b) with the patch
at 9454fc4, and a clean build of the same flow did not repeat r50. The
slice did repeat r42: its sign-off at 8d419a8 read the same figures as
r42's (setup +15.1 ps at SS, hold +0.9 ps at FF, 32.953 mW), and
runs/signoff.csv's slice rows did not change. The top repeated r50's
synthesis (14,496 cells) and placement (1,276, 498 and 39 slew
violations in placement's three repairs) and then parted in the tree
stage.

Two runs of the tree stage at 8d419a8 on r54a's placed top, 8 threads
each, agreed up to the calibration and parted at the port balance's
first move: one moved ingress ``g_entry[2]`` before ``g_entry[1]``, the
other the reverse, and the LSU port's spread after the balance read
63.0 ps in one. The balance walks its branches in the order of the port
registers, which were sorted on their handles.

With the sort by name (450be67), two runs of the tree stage on the same
placed top at 8 threads wrote the same balance, line for line, and the
same timing report: ingress 45.5 ps, egress 43.7 ps, LSU port 56.9 ps
and AHB port 74.9 ps after the balance (r50: 45.5, 43.7, 56.0 and
74.9 ps). Their databases still differ in the orientation of 5 of
40,454 instances: the clock buffers stacked in one column at x = 306.18 um
(``clkbuf_leaf_13_u_lsu_port.response_clk`` and ``port_delay_12``,
``41``, ``56`` and ``67``), which the placer's ``optimize_mirroring``
turned one way in one run and the other way in the other (HPWL
1,052,151.7 against 1,052,151.3 um). That step is OpenROAD's, and was
not changed. Later stages of a rebuild can therefore still part from r54
by small amounts; no second run past the tree stage was made to measure
how far.

3 Attempt r54a
==============

r54a is the clean build at 8d419a8 from synthesis through the ECO
stage's swaps; its patch rounds ran at 450be67 (the sort by name, which
reached the working copy before the patch stage began).

=========================================  ============  ============
Figure                                     r54a          r54
=========================================  ============  ============
Spread after the balance, LSU port         63.0 ps       56.9 ps
Spread after the balance, AHB port         76.6 ps       74.9 ps
Setup after the tree (SS)                  -3.6 ps       -2.5 ps
Setup, global route (closed, SS)           -80.6 ps      -87.7 ps
TNS, global route (closed)                 -5,077.0 ps   -2,584.9 ps
Detailed route                             0 violations  0 violations
                                           (32.6 min)    (35.3 min)
Setup after route, core_clk (SS)           -151.9 ps     -118.6 ps
ECO stage's threshold swaps                299           402
Patch round 1                              96 added,     137 added,
                                           2 resized,    5 resized,
                                           195 nets      277 nets
Patch round 2                              1 added,      6 added,
                                           2 nets        12 nets
Setup at SS, stage's view                  -10.1 ps      -5.2 ps
                                           (output       (``u_slice3/
                                           ``lsu_rsp_    access_
                                           valid``)      wdata[6]``)
Hold at SS / FF, stage's view              +10.4 /       +18.9 /
                                           +8.6 ps       +8.8 ps
Pins over 320 ps of slew, stage's view     0             11 (28 over
                                                         300 ps)
Spread at SS: ingress, egress              30.5, 42.7 ps 41.2, 43.9 ps
Spread at SS: LSU port, AHB port           56.5,         58.5, 19.4 ps
                                           123.8 ps
Cells                                      31,049        30,965
=========================================  ============  ============

r54's first round found 93 pins over 300 ps of slew (r54a: 72) and put
59 repeaters on their nets and 2 stronger drivers; after its route 28
pins stood over 300 ps and 11 over 320 ps. Flat timing of its input
read 65 of the top's endpoints under the 3 ps target and the second
round's input 6, which the second round served with 6 HB1xp67 delay
cells ahead of ingress input buffers. The second round repairs hold
alone, so the setup and slew that the first round's route left stand.

r54a's patch left the AHB port at 123.8 ps of spread: the three buffers
that would bring two early registers on ``clkbuf_split_8_net`` up
(+66.3 ps at SS) cost more than their slacks or sign-off's window could
spend, and were left out. Its full ``signoff run`` at 450be67 (6 jobs,
not recorded) read SIGNOFF FAIL on one item: output setup at SS,
-9.0 ps from ``u_lsu_port.lsu_rsp_valid`` to ``lsu_rsp_valid``, 1 of 378
endpoints. Its other 29 checks passed; frozen, antenna, rebuilt and
faults were not applicable.

4 Sign-off of r54
=================

The full ``signoff run --record`` at 450be67 (14 jobs, runs/signoff.csv,
with the two misses below listed in signoff/pending) reads:

    SIGNOFF OPEN bre_engine (not signed off): 27 passed; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

=========================================  ============  ============
Figure (sign-off)                          r53           r54
=========================================  ============  ============
Setup, worst corner (SS)                   +7.3 ps       -5.2 ps, 1 of
                                                         15,262
                                                         endpoints
Setup at TT                                --            +94.4 ps
Hold at FF                                 +8.3 ps       +8.8 ps
Hold at TT                                 +17.6 ps      +13.0 ps
Hold at SS                                 +28.5 ps      +18.9 ps
Slew                                       0.311 ns at   11 pins over
                                           worst         0.32 ns at FF
                                                         (worst
                                                         0.3298 ns,
                                                         ``_14886_/C2``)
Clock slew                                 32.4 ps       32.0 ps
Port skew                                  57.1 ps       53.2 ps
Static IR drop                             0.88%         0.88% (VSS;
                                                         VDD 0.84%)
Power at the workload (TT)                 275.6 mW      275.6 mW
Checks passing                             29            27
=========================================  ============  ============

The setup miss runs from ``u_lsu_port.read_slot[0]`` to the slice input
``u_slice3/access_wdata[6]``, which the stage's view after the patch also
read (-5.2 ps). The slew misses are the pins that the first patch
round's repeaters and stronger drivers did not bring under 0.32 ns. The
ECO stage's second round repairs hold alone, so neither was repaired
after the first round's route. Both stand as listed misses with their
figures. ``signoff run --release`` was not run.

A first full run of r54's sign-off, from a separate work tree of the
same commit, read its slack and electrical figures as above, but
failed ``levels`` because the slice's own sign-off lay in another
build folder, and so counted no slice power; its figures were not
kept.

5 Own checks
============

On r54's final database, with the commands of ``make own-checks`` for the
top:

=========================================  ============  ============
Check                                      r53           r54
=========================================  ============  ============
Flat timing, setup at SS (functional)      -40.1 ps      -61.9 ps
                                                         (``u_slice3/
                                                         u_access.
                                                         first_wdata[52]``,
                                                         TNS -4,917.3 ps)
Flat timing, hold at SS                    +3.5 ps       +4.6 ps
Flat timing, hold at FF                    +0.9 ps       +0.9 ps
Flat timing, shift mode                    pass          pass at SS and
                                                         FF
Port registers, spread (limit 60 ps)       FAIL: LSU     pass: ingress
                                           port 60.6 ps  41.2, egress
                                                         43.9, LSU port
                                                         58.5, AHB port
                                                         19.4 ps
Floorplan                                  pass          pass
Threshold share                            SLVT 2.0%     SLVT 2.4% of
                                                         30,965 cells
Scan shift, final netlist                  pass, 66      pass, 66 chains
                                           chains
=========================================  ============  ============

Flat timing's setup miss is r47b's kind, inside the slices' access
inputs.

6 Picture
=========

.. image:: images/r54_bre_engine_final.png
