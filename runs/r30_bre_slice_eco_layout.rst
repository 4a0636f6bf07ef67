.. ===========================================================================
.. r30_bre_slice_eco_layout.rst
.. ECO hold term patched into the routed r22 slice
.. ===========================================================================

================================================
r30 ECO hold term patched into the routed slice
================================================

1 Run
=====

``make slice-eco-layout`` was run at 4 threads on a copy of the r22 slice
(final database, its extraction and chain file), with the ECO RTL and the
unit synthesis made by ``make eco-rtl eco-synth`` at the same commit. The
stage took 1,692 s, of which about 22 minutes were the detailed router's
pin access and its passes over the whole block::

  1153, 235, 193, 16, 1, 1, 0

The patch copied 43 of the 65 cells that the unit synthesis puts in the
cones of the two match flops. The other 22 were buffers, inverter pairs
and inverters that the slice already had on the same register outputs.
Flat synthesis had merged two of the cone's registers with the lanes'
copies, and the stage found them by clock gate and input registers::

  eco: u_issue.a2_valid is merged into g_lane\[2\].u_lane.valid_a1$_SDFF_PN0_
  eco: u_issue.a3_valid is merged into g_lane\[2\].u_lane.valid_a2$_SDFF_PN0_
  eco: queue hold joins 1 loads of _00362_, store hold joins 2 loads of _18856_

2 Capture of the match
======================

The first run of the stage kept the unit synthesis's flavours (RVT and
LVT). Its routed database missed setup by 137.7 ps on the new flops, from
the access ports through the compare::

  u_access.first_matched$_DFF_P_/D  (SDFHx1_ASAP7_75t_L) 1379.88 1517.59 -137.71 (VIOLATED)
  u_access.second_matched$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1368.09 1478.44 -110.35 (VIOLATED)

The access inputs arrive at half the period (588 ps), and the compare
takes nine gates after the port's hold buffer. The unit synthesis maps for
a full cycle and does not see that budget. With the copied gates swapped
to SLVT on the same database, the design's worst setup slack returned to
+14.9 ps, on the lanes' path of the base. The stage now creates every new
gate as SLVT. The same run also showed that ``filler_placement`` ignores
filler put back by name and fills over it, so the stage now fills every
gap and gives each filler that matches the base's master and place its
old name again.

The second run wrote its final database after extracting in the same
session. Sign-off's routing check then passed 5 of 18 items, with 8,290
``Min_Area`` markers on M2 and 3,440 ``Corner_Spacing`` markers on M3
among the failures, and noted that no wire had a patch, because
extraction drops the router's patches. The stage now extracts each
checkpoint in a session of its own and keeps the routed database of its
own session, and the routing check passes.

3 Results
=========

The figures of the stage's own report (SS, functional mode, sign-off's
view with ``scan_en`` low, extracted parasitics) are listed below.

=====================  ========  ==========  ===========
Setup slack at SS, ps  Base      Patched     After swaps
=====================  ========  ==========  ===========
Queue-ready paths      495.4     461.9       537.6
Store grant paths      104.7     105.3       105.5
SRAM address pins      140.9     142.7       142.7
SRAM enable pins       104.7     105.3       155.0
Match flops            --        75.0        75.0
Design                 15.1      14.3        14.3
=====================  ========  ==========  ===========

Eleven cells on the queue-ready and SRAM enable paths took a faster
flavour of the same outline after routing, so no wire moved. The changes
in cells and nets are listed below.

============================  ===============================================
Item                          Value
============================  ===============================================
Cells added                   49 (43 copied, 4 join gates, 2 flops)
Cells moved                   0
Cells swapped                 11
Nets with new pins            99
Filler kept in place          92,732 of 93,089, and 148 new
Clock leaves                  ``clknet_leaf_12_u_access.first_clk`` (5.2 um),
                              ``clknet_leaf_9_u_access.second_clk`` (2.9 um)
Scan                          chain 4, from 573 to 575 flops
============================  ===============================================

The scan shift simulation passes on the ECO netlist with its chain file
(``make check-eco-scan``, 7 of 7 chains).

4 Sign-off
==========

``signoff run signoff/bre_slice_eco.toml --only
frozen,goals,placement,routing,equiv,slack -j 3`` gave SIGNOFF PARTIAL
with all six checks passing in 7.6 minutes::

  PASS  frozen       6 of 6 items passed, 137 s
  PASS  equiv        6 of 6 items passed, 235 s
  PASS  routing      6 of 6 items passed, 336 s
  PASS  slack        36 of 36 items passed, 448 s
  PASS  goals        3 of 3 items passed, 0 s

Its figures against the base's sign-off (r22) are listed below.

=======================  ==============  ==============
Figure                   r22             r30
=======================  ==============  ==============
Cells added              --              49 (at most 60)
Cells moved              --              0 (at most 300)
Cells resized            --              11
Nets rerouted            --              287
Setup, worst             +15.1 ps        +14.9 ps
Hold, worst (FF)         +0.5 ps         +0.4 ps
Cell area                3,924.3 um2     3,930.7 um2
Utilization              52.0%           52.1%
Wire length              275,090 um      277,139 um
Router violations        0               0
=======================  ==============  ==============

Equivalence is proved against the flat synthesis of the ECO RTL, with
``scan_en`` held low. The frozen check held placement, the clock tree,
pins, pin order and outline, with the two match flops as the only new
clock sinks.

A second run, ``--only structure,clocks,electrical,grid,macros,antenna,lvs,drc``
(28 minutes), passed grid, structure, macros, LVS and DRC (42 of 210
windows, 21,077 markers in the rules that stock blocks break), and antenna
is not applicable in the kit. It ended SIGNOFF FAIL, because the rows
below were added to signoff/pending while it ran. The electrical check fails as on the base, and at SS on 6 pins
more (102 against 96)::

  fail slew/func/SS: 102 pins over; worst _36174_/A1 0.4861 ns (at most 0.32)
  eco_hold_70/A                  0.320000    0.378885   -0.058885 (VIOLATED)
  u_issue.r_row[1]$_DFF_P_/D     0.320000    0.358764   -0.038764 (VIOLATED)
  _21599_/Y                      0.320000    0.358611   -0.038611 (VIOLATED)

The new misses lie on the net of ``_21599_``, the INVx1 on queue head row
bit 1, which the stage reused for the compare's XNOR. A compare inverter of
its own (one cell more) is the next step, and the row stands in
signoff/pending. The clocks check fails as on the base, at 81.3 ps on
``u_queue.reduce_credit`` (1 of 4,009 clock pins at TT), and stands there
too.

5 Not run
=========

The slice's bench, gate simulation, coverage, mutants, RTL proof,
crossings, power, IR drop, and the timing checks other than slack and
electrical (corners, parasitics, sdc, constrained, exceptions) were not
run on the ECO slice. No check of ``signoff/bre_engine_eco.toml`` was run,
so the top with the ECO slice's views is not judged.
