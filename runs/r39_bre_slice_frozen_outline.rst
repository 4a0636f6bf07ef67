.. ===========================================================================
.. r39_bre_slice_frozen_outline.rst
.. Slice rebuilt on its frozen outline
.. ===========================================================================

==========================================
r39 Slice rebuilt on its frozen outline
==========================================

1 Run
=====

r35 (its record) mended the slice's slew and clock slew, but its
floorplan derived the die from the synthesized cell area, and the smaller
netlist made it one 0.432 um column narrower than the outline frozen with
the RTL. Since ed4fb14 the settings give the frozen die of 141.696 um x
133.920 um, and the floorplan only checks that the planned area fits
(51.0% of the core against the planned 52%) and that the die lies on the
column and row-pair grid. r39 is ``make slice-final`` at 8 threads from
an empty build folder on a new build machine, at 706e8fb (r35's changes
and that outline merged), followed by the full ``signoff run --record``
and the project's own checks on the final database.

2 Results
=========

The flow's figures are the stage reports' worst paths in the functional
mode (setup at SS, hold at FF); the ECO row and below are on the database
that sign-off reads.

=================================  ==============  ==============
Figure                             r35            r39
=================================  ==============  ==============
Cells, synthesized                 23,105          23,109
Cells, placed                      24,631          24,645
Setup after the tree               -5.5 ps         -3.1 ps
Hold buffers of the tree stage     3,598           3,256
Setup, global route (closed)       -6.6 ps         -11.7 ps
Hold at FF, global route (closed)  -10.8 ps        -4.1 ps
Global route overflow              0               0
Router violations at the end       0               0
Setup, routed                      -1.5 ps         -13.7 ps
Hold at FF, routed                 -1.8 ps         +0.7 ps
ECO threshold swaps                55              184
Setup at SS after the ECO stage    +15.6 ps        +15.2 ps
Hold at FF after the ECO stage     +0.6 ps         +0.7 ps
Cells, routed                      29,068          28,971
Die                                141.264 um x    141.696 um x
                                   133.920 um      133.920 um
Utilization                        52.1%           51.9%
=================================  ==============  ==============

The tree stage added 9 buffers beside clock sinks beyond 30 um (r35: 17).
The router ended with no violation after its 5th optimization pass, in
20 minutes.

3 Own checks
============

Each was run by hand on the final database, with the command that
mk/signoff.mk gives it:

- floorplan: pass, signals on M2 to M5, 4,022 flops, all scan flops,
- threshold share: pass, SLVT 2.4% of 28,971 cells against 32%,
- port registers: pass on structure, spread 43.8 ps (reduce), 32.9 ps
  (access), 29.3 ps (response) and 20.8 ps (applied) at SS against the
  58.8 ps that sign-off allows,
- ECO room: pass, 35.1% free sites in the ECO's region, setup slack
  441.2 ps on the queue-ready path and 256.8 ps on the SRAM address path
  at SS,
- scan shift: pass on all 7 chains of the final netlist.

4 Sign-off
==========

The first full ``signoff run --record`` gave SIGNOFF FAIL with 27 checks
passing: electrical failed on slew at 4 pins at SS and 1 at TT, which
the pending row of r35 (SS only) did not cover::

  fail slew/func/TT: 1 pins over; worst _39955_/A2 0.3708 ns (at most 0.32)
  fail slew/func/SS: 4 pins over; worst _39955_/A2 0.5174 ns (at most 0.32), _39931_/A2 0.464 ns (at most 0.32)

Traced on the final database, both pins are the A2 inputs of the AO21x1
gates that make the write data bit 127 of sub-banks 0 and 2, on one net
driven by an INVx1 of the write mux (``_39929_``) at x = 68.1 um, 26 um
from the farther gate: the same kind of net as r35's ``wd_in[86]``. The
row in signoff/pending now carries r39's figures for every corner, and
the second full run with ``--record`` (whose figures runs/signoff.csv
holds) reads::

  SIGNOFF OPEN bre_slice (not signed off): 27 passed; open: electrical

Slack passes in both modes at every corner (+15.2 ps at SS, +0.7 ps at
FF), and DRC, LVS, routing, clocks (clock slew among them), the bench on
RTL and netlists, coverage, mutants, equivalence, IR drop and power
(33.0 mW) pass. The mutant check lists its known survivors as before.

5 Not done
==========

The ECO layout (r32) was made on r22's database and has not been made
again on r39, and the top has not been built on r39's views yet (its
build was started after this run). The four-state check was not rerun on
this RTL.
