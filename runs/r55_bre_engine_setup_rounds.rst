.. ===========================================================================
.. r55_bre_engine_setup_rounds.rst
.. The top's patch in rounds that repair setup and slew after each route,
.. built from a clean build folder and signed off by make signoff
.. ===========================================================================

==========================================================================
r55 Setup and slew repaired after the patch's routes
==========================================================================

1 Run
=====

r54, the top built from a clean checkout, missed setup at SS by 5.2 ps
at one endpoint (``u_lsu_port.read_slot[0]`` to
``u_slice3/access_wdata[6]``) and had 11 pins over the 0.32 ns slew
limit at FF. r54a, a build of the same flow with another tree stage,
missed output setup by 9.0 ps at ``lsu_rsp_valid``. The ECO stage's
first patch round repairs setup and slew on its input and then routes
its cells; the second round read the routed result for hold alone. So
whatever the first round's route left short went to sign-off unrepaired,
and which endpoint that was depended on the build.

r55a tries the mended patch on r54's routed and swapped top. r55 is the
top from an empty build folder at 8 threads, signed off by one run of
``make -k signoff``.

2 The change (8e59c65)
======================

=========================  ================================================
Part                       What it does now
=========================  ================================================
Rounds (mk/backend.mk)     after the first round, rounds 2 to 4 each read
                           flat timing's hold of their input (the last
                           round's routed and extracted result) and run
                           the hold, slew and setup parts again. A round
                           that adds and resizes nothing routes nothing,
                           writes its input (with any flavour swaps) as
                           its result, and ends the rounds. The last
                           round's result is the stage's ``eco.odb``.
Setup                      endpoints short of 15 ps at any corner,
                           register and output endpoints alike. On the
                           path at the endpoint's worst corner, the stage
                           with the longest delay takes the next faster
                           threshold flavour, which keeps its outline and
                           wires, or else the next stronger size. A change
                           stands where the endpoint's worst slack rises
                           by 1 ps or more, the total negative slack grows
                           at no corner, and hold through the cell stays at
                           the 8 ps target at every corner.
Slew                       where the driver's own slew is under half the
                           300 ps target at every corner, the slew comes
                           from the wire: the net's loads over 240 ps go
                           to a repeater halfway to their centre, as loads
                           over 60 um from their driver do. Other drivers
                           of near loads step up in size, three sizes at
                           most, until those loads are within the target.
=========================  ================================================

The slew rule comes from r54's misses. All 11 pins over 0.32 ns and 15
more over 0.30 ns were loads of one net: ``place16373``, a BUFx10 whose
output slew is 19 ps at FF, drives 71 loads strung along 41 um of one
row, and the far loads read 330 ps. Sized up to BUFx24 in a trial of the
old rule, the driver left them at 322 ps.

3 Trial r55a
============

r55a is r54's top after the ECO stage's swaps (``eco_swapped``, routed
at 450be67) with the patch of 8e59c65 in a separate work tree, 8
threads. The stage's view after each round (eco_patchN.rpt):

=====  ================  ============  ==========  =========  ==========
Round  Added, resized,   Nets routed   Setup SS    Hold FF    Slew over
       flavour swaps     again                                300 / 320 ps
=====  ================  ============  ==========  =========  ==========
1      139, 3, 2         276           +13.6 ps    +8.5 ps    3 / 0
2      3, 0, 4           6             +17.0 ps    +8.5 ps    0 / 0
3      6, 0, 0           12            +17.0 ps    +8.5 ps    0 / 0
4      0, 0, 0           0             +17.0 ps    +8.5 ps    0 / 0
=====  ================  ============  ==========  =========  ==========

Round 1 found 93 pins over 300 ps and put 61 repeaters on their nets.
Its setup part took ``lsu_rsp_valid`` from -6.4 to +20.3 ps with a
faster flavour on its register, and ``u_slice3/access_wdata[2]`` from
-11.5 to +23.7 ps with a faster flavour on ``u_lsu_port.read_slot[0]``
and three stronger cells. Round 2 put a delay cell ahead of the one LSU
landing register short in flat timing, two repeaters on the nets of the
3 pins left over 300 ps, and a faster flavour on three registers and a
gate for the ``u_barriers`` endpoints at 13.6 ps. Round 3 read 6 ingress endpoints
short of the 3 ps target in flat timing of round 2's result and put an
HB1xp67 ahead of each input buffer. Round 4 found nothing to repair.

After the stage's final database was written (``make
build/bre_engine/final/bre_engine.gds``), ``signoff run --only
slack,electrical,clocks`` (6 jobs, not recorded) read:

    PASS electrical 13 of 13; PASS slack 36 of 36; PASS clocks 16 of 16
    figures: setup_slack_ns=0.016978 hold_slack_ns=0.008461

With signoff/pending's rows for the top's setup and slew taken out
(2cbc778), ``signoff run --only slack`` on r54's final database (4 jobs)
reads SIGNOFF FAIL: ``setup/func/SS`` -0.005235 ns, 1 of 15,262
endpoints. On r54a's final database the same run reads SIGNOFF FAIL:
``output_setup/func/SS`` -0.009003 ns at ``lsu_rsp_valid``, 1 of 378
endpoints. So the slack check without a pending row fails on r54 and
r54a and passes on r55a.

4 The clean build r55
=====================

r55 began from an empty top build folder; the slice's build folder was
r54's (its sign-off in this run repeated r42's figures and its
runs/signoff.csv rows did not change). ``make build/bre_engine/eco_swapped.odb
build/bre_engine/flat_hold_SS.txt`` ran the top from synthesis through the
ECO stage's swaps and flat timing's hold of their result at 0bfb9c2, 8
threads, while the patch was mended; none of those stages' inputs changed
up to 3fd779e. Then ``make -k -j3 signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` at 3fd779e ran the patch rounds, the final stage,
both levels' sign-off, the ECO revision's targets and the own checks.

Repeatability: r55's tree stage differs from r54's in the orientation of
the same 5 stacked clock buffers as before (``clkbuf_leaf_13_u_lsu_port.
response_clk``, ``port_delay_12``, ``41``, ``56``, ``67``). From the global
route on the two builds agree: the global route read -87.7 ps and TNS
-2,584.9 ps at SS as r54's did, the routed databases place and orient all
40,454 instances alike, the ECO stage swapped the same 402 cells, and the
extraction after the swaps is the same file but for its date line. The
patch rounds then wrote the same notes as r55a, round for round, and the
same extraction of the stage's result. r55's layout is r55a's.

=========================================  ==========================
Stage (r55)                                Figure
=========================================  ==========================
Global route, closed                       0 overflow, -87.7 ps at
                                           SS, TNS -2,584.9 ps
Detailed route                             0 violations, 25.4 minutes
                                           for the stage
ECO stage's threshold swaps                402
Patch rounds 1 to 4                        as r55a (section 3)
Cells, routed                              30,970
=========================================  ==========================

5 Sign-off of r55
=================

``signoff run signoff/bre_engine.toml -j 10 --record`` inside ``make -k
signoff`` reads:

    SIGNOFF PASS bre_engine: 29 passed; not applicable: frozen,
    antenna, rebuilt, faults, record

=========================================  ============  ============
Figure (sign-off)                          r54           r55
=========================================  ============  ============
Setup at SS (worst corner), registers      -5.2 ps       +17.0 ps
                                                         (``u_lsu_port.
                                                         read_slot[0]``
                                                         to ``u_slice3/
                                                         access_wdata[2]``)
Output setup at SS                         +7.0 ps       +18.8 ps
                                                         (``lsu_rsp_valid``)
Setup at TT / FF, the worse of registers   +94.4 /       +99.6 /
and outputs (``lsu_rsp_valid`` at both)    +141.8 ps     +144.2 ps
Hold at FF / TT / SS                       +8.8 / +13.0  +8.5 / +13.0
                                           / +18.9 ps    / +18.8 ps
Slew (limit 0.32 ns)                       11 pins over  0 pins over;
                                           at FF         worst 0.2996 ns
                                                         at SS
Clock slew (limit 60 ps)                   32.0 ps       32.0 ps
Port skew, core clock at SS (58.8 ps)      53.2 ps       53.2 ps
Static IR drop                             0.88%         0.88% (VSS;
                                                         VDD 0.84%)
Power at the workload                      275.6 mW      275.6 mW
Checks passing                             27            29
=========================================  ============  ============

DRC, LVS, routing, crossings, equivalence, the bench, coverage, mutants
and levels pass. The slice's sign-off in the same run reads SIGNOFF PASS
with 28 checks passing, as r42.

Hold at FF fell by 0.3 ps from r54, on a scan input of an LSU landing
register (``g_landing[5].data[251]`` SI), and hold at SS by 0.1 ps; both
stay above the patch's 8 ps target in the stage's view and met in
sign-off.

6 Own checks
============

In the same ``make -k signoff``:

=========================================  ============  ============
Check                                      r54           r55
=========================================  ============  ============
Flat timing, setup at SS (functional)      -61.9 ps,     -30.3 ps,
                                           TNS           TNS -970.1 ps
                                           -4,917.3 ps   (``u_slice3/
                                                         u_access.
                                                         first_wdata[32]``)
Flat timing, hold at SS / FF               +4.6 /        +5.2 / +0.9 ps
                                           +0.9 ps
Flat timing, shift mode                    pass          pass at SS and
                                                         FF
Port registers, spread (limit 60 ps)       pass          pass: ingress
                                                         41.2, egress
                                                         43.9, LSU port
                                                         58.5, AHB port
                                                         19.4 ps
Floorplan, threshold share, scan shift     pass          pass (SLVT
                                                         2.4%; 66
                                                         chains)
Four-state, ECO room (slice)               --            pass
=========================================  ============  ============

Flat timing still fails on setup inside the slices' access inputs, which
sign-off's hierarchical view meets; that miss stays listed in
signoff/pending.

``make -k signoff`` exits non-zero. Besides flat timing, the ECO slice's
layout (``make slice-eco-layout`` on r42) stopped with 173 violations
after its incremental route and a fresh one, as in r46, so the ECO
slice's sign-off, the top's sign-off with the ECO slice's views and the
scan shift through the ECO slice's chains were not run.
``signoff run signoff/bre_engine.toml --release -j 10`` at 6cc2b06,
after the run above, reads SIGNOFF PASS with 30 checks passing, the
record's 18 figures among them; frozen, antenna, rebuilt and faults are
not applicable.

7 Picture
=========

.. image:: images/r55_bre_engine_final.png
