.. ===========================================================================
.. r15_bre_slice_eco.rst
.. Slice rebuilt at 8 threads, with threshold swaps on the routed database
.. ===========================================================================

==============================================
r15 Slice rebuilt, with an ECO of threshold swaps
==============================================

1 Run
=====

The slice was rebuilt from a clean build folder with ``make slice-final
slice-views`` at 8 threads, from commit 59f79d3 on, and the ECO stage was
then developed on its routed database (commits ca4610d to the one that
records this run). Placement, tree and routing repeat r11 exactly, at 8
threads where r11 ran at 4: 25,154 placed cells (+0.7 ps), 28,689 after
the tree, and 29,236 routed with no violation after ten passes of the
router (42 minutes)::

  16408, 5278, 4594, 566, 148, 54, 26, 20, 20, 0

2 Repair on the routed database
===============================

Sign-off's view of the functional mode (``scan_en`` held low, clocks
propagated, the flow's own extraction at both corners) read exactly what
sign-off had read on r11: setup -32.4 ps with TNS -406.8 ps on the lanes'
A1 alignment path, and hold -5.4 ps at FF on shift paths into
``operand_old``. Four forms of the ECO stage were tried:

==============================================  ===============================  =====================================
ECO                                             Changes                          Result
==============================================  ===============================  =====================================
Sizing, buffering, hold buffers at 15 ps        1,348 cells, 2,710 nets rerouted  21,008 router violations after pass 1
Same, hold buffers at 8 ps                      243 cells, 549 nets rerouted      671 violations after 7 passes, 60 min
Flavour swaps inside an incremental route       58 swaps                          185 to 203 nets left without wires
Swaps chosen, then made on a fresh database     63 swaps, no net rerouted         see section 3
==============================================  ===============================  =====================================

The first two were stopped. The third showed that the incremental global
route, which the resizer needs before any swap (without it the swap
crashes in the router's callback), takes the wires off every net of a
swapped cell. The stage now chooses its swaps in one session and makes
them on the routed database in a second one, which checks that no signal
net has lost its wire. That check failed on the third form, as it should.

Hold misses are mended by giving the first cell behind each missing
endpoint that has a slower twin its next slower flavour, while setup
stays met. Five flops feeding the scan inputs of ``operand_old`` took R
for L. The choosing session read -3.2 ps after them, on wires it had
partly lost; the database with the swaps made, extracted again, reads
+0.2 ps.

3 Result
========

=======================  ==============  ==============
Item                     Routed          After the ECO
=======================  ==============  ==============
Setup, func, SS          -32.4 ps        +15.0 ps
TNS, func, SS            -406.8 ps       0
Hold, FF                 -5.6 ps         +0.2 ps
SLVT share               2.6%            2.8%
=======================  ==============  ==============

The figures are the flow's, in sign-off's view. Slew at the scan enable
pins of the lanes (up to 0.52 ns against 0.32 ns) needs buffers, which
the ECO no longer adds.

4 Sign-off
==========

``signoff run signoff/bre_slice.toml --record`` on the final database of
this run gave SIGNOFF OPEN: 25 checks pass and two stand open in
signoff/pending::

  setup_slack_func_SS_ns   0.015014     hold_slack_func_FF_ns   0.000224
  ir_drop_pct              0.1409       power_mw                32.898
  router_violations        0            drc_violations          0
  clock_slew_ps            105.448      utilisation_pct         51.94

The open items are the slew at 171 to 190 scan enable pins in the lanes
(up to 0.524 ns against 0.32 ns) and the clock slew at 5 pins at TT
(105.4 ps against 60 ps). The project's own floorplan, scan shift,
threshold share and port-register checks pass on the final slice.
