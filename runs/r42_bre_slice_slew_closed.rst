.. ===========================================================================
.. r42_bre_slice_slew_closed.rst
.. Slice slew mended at the global route stage, and the slice signed off
.. ===========================================================================

=================================================================
r41, r42 Slice slew mended at the global route stage, signed off
=================================================================

1 Runs
======

r39 (its record) left the slice SIGNOFF OPEN on slew alone: 0.517 ns at
SS against 0.32 ns on the write data net ``_19579_`` of sub-banks 0 and 2,
driven by the write mux's INVx1 ``_39929_``. The build machine was new
again, so both runs start from an empty build folder at 8 threads.

- r41: ``make slice-route`` at dc36462 (the flow of r39), then the ECO
  stage at 53042c6, whose threshold swaps now also give the driver of
  every pin over 288 ps (10% inside the limit) the next faster flavour,
  guarded by hold and setup.
- r42: from the global route stage at 5d7f5dd, which repairs slew and
  capacitance a second time on the routes that the incremental route
  left after repair, then ``make slice-final``, the full ``signoff run
  --record`` and the project's own checks.

2 Cause
=======

r41's route repeats r39's to the figure (routed setup -13.7 ps at SS,
same cell count), so the net could be read on it. ``_19579_`` has 26 um
between its pins at y = 47.5 um, and its routed wire carries 27.7 fF
(``report_net`` on r41's extraction). The global route stage's guides for
the net run from x = 42 um down to the south edge (y = 1.1 um), east, and
back up to x = 69 um: the detailed router followed the guide. On
placement estimates the same net reads 88 ps, and the stage's repair
(with its 30% margin) ran on the routes before the incremental route
that follows repair, which routes every changed net again. The detour
came from that second route, which nothing repaired.

r41's ECO swaps took the pins over 288 ps from 37 to 11, but a faster
flavour cannot carry 27.7 fF: the INVx1 went to SLVT and the far input
still read 396.3 ps at SS, with 3 more pins at 320.9 to 323.5 ps (r41's
ECO log and a report on its extraction).

3 Results
=========

In r42 the second repair on the final global routes found 23 slew
violations (with the margin) and mended them with 28 buffers on 21 nets
and 3 resized cells. The flow's figures are the stage reports' worst
paths in the functional mode (setup at SS, hold at FF); the ECO row and
below are on the database that sign-off reads.

=====================================  ==============  ==============
Figure                                 r41             r42
=====================================  ==============  ==============
Cells, synthesized                     23,109          23,109
Setup after the tree                   -3.1 ps         -3.1 ps
Hold buffers of the tree stage         3,256           3,256
Setup, global route (closed)           -11.7 ps        -11.5 ps
Hold at FF, global route (closed)      -4.1 ps         -4.1 ps
Router violations at the end           0               0
Setup, routed                          -13.7 ps        -11.3 ps
Hold at FF, routed                     +0.7 ps         +0.9 ps
ECO threshold swaps                    190             95
Of them for slew                       7               1
Pins over 288 ps before / after slew   37 / 11         10 / 0
Setup at SS after the ECO stage        +15.2 ps        +15.1 ps
Hold at FF after the ECO stage         +0.7 ps         +0.9 ps
Cells, routed                          28,971          28,999
Utilization                            51.9%           51.9%
=====================================  ==============  ==============

r42's router ended with no violation after its 9th pass, in 15 minutes.

.. image:: images/r42_bre_slice_final.png

4 Own checks on r42
===================

Each was run by hand on the final database with the command that
mk/signoff.mk gives it:

- floorplan: pass, 7 chains, longest 575 flops, all 4,022 flops on scan,
  signals on M2 to M5,
- threshold share: pass, SLVT 2.1% of 28,999 cells against 32%,
- port registers: pass, spread 40.3 ps (reduce), 31.5 ps (access),
  28.5 ps (response) and 19.6 ps (applied) at SS against 58.8 ps,
- ECO room: pass, 34.9% free sites, setup slack 441.4 ps on the
  queue-ready path and 265.3 ps on the SRAM address path at SS,
- scan shift: pass on all 7 chains of the final netlist,
- four-state (``make check-four-state``, on the RTL): pass.

5 Sign-off
==========

The first ``signoff run --record`` on r42 read SIGNOFF FAIL with 27 checks
passing, because slew now passed at every corner and the pending row of
r39 had nothing left under it::

  fail pending/slew/*: nothing fails under the pending row bre_slice:electrical:slew/*: remove the row

With the row removed, the second run (its figures are those in
runs/signoff.csv) reads::

  SIGNOFF PASS bre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +15.1 ps at SS and hold +0.9 ps at FF in both modes, 17,792 timed
endpoints, power 33.0 mW at the workload. The ``--release`` run is in
section 6.

6 Release run
=============

``signoff run signoff/bre_slice.toml --release`` on the same database,
after the recorded run, compared the figures against runs/signoff.csv as
well and reads::

  SIGNOFF PASS bre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

7 Not done
==========

The ECO layout (r32) was made on r22's database and has not been made
again on r42, so the ECO slice is not signed off on this base.
