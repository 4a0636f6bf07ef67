.. ===========================================================================
.. r32_bre_slice_eco_own_inverter.rst
.. ECO slice with its own compare inverters
.. ===========================================================================

=============================================
r32 ECO slice with its own compare inverters
=============================================

1 Run
=====

``make slice-eco-layout THREADS=4`` was run on a copy of the r22 slice
(final database, its extraction and chain file), with the ECO RTL and unit
synthesis of ``make eco-rtl eco-synth`` at the same commit. Every base
stage's input hash equalled the stored one, and make was given
``-o build/bre_slice/final/bre_slice.gds`` so that no base stage could run.
The stage was run three times, at 64a695d, 9fc1852 and d1c52c2. The third
run is r32, and took 1,664 s.

In r30 the stage used the base's INVx1 ``_21599_`` on queue head row bit 1
for the compare as well, and the longer net put 6 pins at SS over the slew
limit that the base has under it. The stage now adds every inverter of the
cone as a new SLVT cell, so no base inverter gains a load. The patch grows
from 49 to 57 cells, of the 60 allowed::

  eco: 51 of 65 cone cells copied
  eco: 57 cells added by the patch

2 Runs that failed
==================

The first run routed clean (0 violations, 0 antenna nets) and then stopped
in the threshold swaps::

  eco: setup slack at SS after the patch, ps: store_match 78.5 queue_ready 483.5 store_grant 100.3 sram_address 139.2 sram_enable 100.3 design 14.7
  [ERROR STA-0515] positional arguments not supported.

The store grant and SRAM enable groups had lost 4.4 ps, so the swap loop
entered them for the first time, and their pin lists were expanded into
positional arguments of ``find_timing_paths``. r30 had entered only the
queue-ready group, which has one pin. The selection is now built as a list
(9fc1852).

Sign-off of the second run failed the frozen check, because a swap in the
store grant group took the access buffer's clock gate to LVT::

  fail clock_tree: 1 changes: u_access.u_second_gate.u_cell (was ICGx1_ASAP7_75t_R on clkbuf_leaf_5_core_clk.Y at 72.144 8.64 R0, is ICGx1_ASAP7_75t_L ...)

The same run had 97 pins over the slew limit at SS, one more than the
base. The extra pin lies on ``net6155``, whose connections did not change
but whose route the detailed router changed beside the patch (33.30 fF in
the base, 33.69 fF after)::

  _37995_/A                               0.320000    0.320354   -0.000354 (VIOLATED)

Clock gates now keep their flavour, and a pin that the patch puts over the
slew limit gets its net's driver in a faster flavour of the same outline.
The swap is kept only when the number of misses falls and neither setup
nor hold gets worse (d1c52c2)::

  eco: 1 pins newly over the slew limit, 0 after driver swaps

3 Results
=========

The figures of the stage's own report (SS, functional mode, extracted
parasitics) are listed below.

=====================  ========  ==========  ===========
Setup slack at SS, ps  Base      Patched     After swaps
=====================  ========  ==========  ===========
Queue-ready paths      495.4     483.5       539.7
Store grant paths      104.7     100.3       276.7
SRAM address pins      140.9     139.2       247.6
SRAM enable pins       104.7     100.3       288.9
Match flops            --        78.5        78.5
Design                 15.1      14.7        14.7
=====================  ========  ==========  ===========

Twenty cells on the failing paths and the driver ``place6155`` (BUFx5 to
SLVT) took a faster flavour, so no wire moved. The changes in cells and
nets are listed below.

============================  ===============================================
Item                          Value
============================  ===============================================
Cells added                   57 (51 copied, 4 join gates, 2 flops)
Cells moved                   0
Cells swapped                 21
Nets with new pins            104
Filler kept in place          92,647 of 93,089, and 218 new
Clock leaves                  ``clknet_leaf_12_u_access.first_clk`` (5.1 um),
                              ``clknet_leaf_9_u_access.second_clk`` (2.9 um)
Scan                          chain 4, from 573 to 575 flops
============================  ===============================================

The scan shift simulation passes on the ECO netlist with its chain file
(``make check-eco-scan``, 7 of 7 chains).

4 Sign-off
==========

``signoff run signoff/bre_slice_eco.toml -j 4 --record`` ran every check in
about 33 minutes and gave SIGNOFF OPEN. Its only failures stand in
signoff/pending, and both are misses of the base::

  OPEN  electrical   7 of 13 items passed, 355 s
        fail slew/func/SS: 95 pins over; worst _36174_/A1 0.4861 ns (at most 0.32)
        fail slew/func/TT: 75 pins over; worst _36174_/A1 0.4943 ns (at most 0.32)
        fail slew/func/FF: 78 pins over; worst _36174_/A1 0.5235 ns (at most 0.32)
  OPEN  clocks       8 of 10 items passed, 1116 s
        fail slew/func/TT: 81.211 ps (at most 60), u_queue.reduce_credit$_SDFF_PN0_/CLK; 1 of 4009 pins over
  SIGNOFF OPEN bre_slice_eco (not signed off): 26 passed; open: clocks, electrical

The shift mode fails at the same pins. Every pin over the slew limit is
also over it in the base's sign-off of r22 (96 at SS, 75 at TT, 78 at FF).
The one fewer at SS is ``_37308_/B``, which lies on ``net6155`` behind the
driver that the stage swapped. The figures against the base (r22) and r30
are listed below.

=======================  ==============  ==============  ==============
Figure                   r22             r30             r32
=======================  ==============  ==============  ==============
Cells added              --              49              57 (at most 60)
Cells moved              --              0               0 (at most 300)
Cells resized            --              11              21
Nets rerouted            --              287             327
Setup, worst             +15.1 ps        +14.9 ps        +14.7 ps
Hold, worst (FF)         +0.5 ps         +0.4 ps         +0.4 ps
Slew misses, SS/TT/FF    96/75/78        102/--/--       95/75/78
Clock slew, worst (TT)   81.3 ps         81.3 ps         81.2 ps
Cell area                3,924.3 um2     3,930.7 um2     3,931.0 um2
Utilization              52.0%           52.1%           52.1%
Wire length              275,090 um      277,139 um      277,084 um
Router violations        0               0               0
=======================  ==============  ==============  ==============

Frozen, goals, equivalence with the ECO RTL, the bench, gate simulation,
coverage, mutants, crossings, power, IR drop, LVS and DRC (42 of 210
windows, 21,079 markers in the rules that stock blocks break) pass. The
record check wrote 15 figures to runs/signoff.csv.

5 Open
======

The ECO slice is not signed off while the base's slew and clock slew
misses stand. No check of ``signoff/bre_engine_eco.toml`` was run, and no
views of the ECO slice were written for it (``make slice-eco-views``), so
the top with the ECO slice is not judged. The stage writes no layout
picture.
