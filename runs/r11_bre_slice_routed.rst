.. ===========================================================================
.. r11_bre_slice_routed.rst
.. Slice taken through routing to GDS
.. ===========================================================================

====================================
r11 Slice routed to GDS
====================================

1 Run
=====

The slice was built from a clean clone of commit fab004f with ``make
slice-groute THREADS=4``, and from the global route database on with
commit a36ad54, whose only change to the slice's inputs is the detailed
route stage (``make slice-final slice-views``). The slice's RTL and
constraints are the same at every later commit up to RTL freeze. The lane
adder is the committed D7 version (8776fd1).

2 Stages
========

The table gives each stage's stage report at SS. Slack after the tree is
with propagated clocks; the global route column is after repair on global
route parasitics, and the routed column with extracted parasitics at SS
and FF. In the flow's own sessions ``scan_en`` is free and timed in one
cycle, so the routed setup miss below lies on a scan enable path, which
sign-off holds constant in both modes.

=============================  ==========  ==========  ==========  ==========
Item                           place       cts         groute      route
=============================  ==========  ==========  ==========  ==========
Cells                          25,154      28,689      29,236      29,236
Cell area (um2)                3,527.8     3,858.3     3,909.0     3,909.0
Utilization                    49.9%       51.7%       51.9%       51.9%
Setup WNS at SS (ps)           +0.7        -1.7        -20.5       -73.7
Hold WNS at FF (ps)            --          (margin)    -0.8        -5.4
Global route overflow          --          --          0           --
Router violations              --          --          --          0
=============================  ==========  ==========  ==========  ==========

The die is 141.696 um by 133.920 um. The slice synthesized to 23,511
cells, so placement, the tree, hold repair and repair on global route
added a quarter. Hold repair after the tree inserted 3,064 cells, most of
them on scan paths between gated and free registers and on the SRAM write
data, and left the worst hold 5.7 ps short of its 10 ps margin
(RSZ-0064).

Global routing needed 16 of its extra iterations to clear the overflow
that r10 could not. Detailed routing took 74 minutes at four threads and
reached zero violations in its tenth iteration::

  Number of violations = 16408 / 5278 / 4594 / 566 / 148 / 54 / 26 / 20 / 20 / 0

The worst routed setup path at SS ends at ``operand_old[7]`` through its
scan enable pin. The worst hold path at FF is a shift path into
``operand_old[23]`` at -5.4 ps. Total wire length is 274,425 um.

.. image:: images/r11_bre_slice_final.png

3 Clock tree
============

The tree is unbalanced between gated and free branches, as in r10. At SS
the registers behind clock gates are clocked at about 104 ps, the free
registers at about 294 ps and the SRAM clock pins at 177 to 191 ps, which
costs the hold cells above. The model written for the top gives the spread
as the minimum and maximum clock tree paths of ``core_clk`` (160 and 299
ps at SS).

A trial on this run's placed database (scratch copy) freed the kit's hold
delay cells (HB1xp67 to HB4xp67) for hold repair only. Hold was then met
with its whole margin, with 2,309 hold cells instead of 3,064 and the same
setup (-1.5 ps). The flow does not use it yet.

4 Repair on the routed slice, tried and dropped
===============================================

Sign-off of this database (section 5) missed setup by 32 ps and hold by
5.4 ps, and found slews of up to 0.48 ns on scan enable pins. A repair
stage on the routed database was tried: the SPEF read for both corners,
``repair_design`` and setup and hold repair inside an incremental global
route, unchanged cells locked while the new ones were legalized, the
wires of every changed cell's nets removed, and detailed routing again.
It inserted 16 slew buffers, 165 hold buffers and 14 clones, and routed
clean, but sign-off then found setup 296 ps short on 228 endpoints::

  clone11112/Y (BUFx8_ASAP7_75t_R)    327.5 ps    27.5 fF

With the band's cells locked, the clones and buffers were legalized far
from their drivers. The stage is not in the flow; the figures of this
record and of sign-off come from the detailed route without it.

5 Sign-off
==========

``signoff run signoff/bre_slice.toml`` ran in full on this database at
commit 4af1018 (``--record``, four cores, 33 minutes). Of its checks, 24
pass, six have nothing to judge, and three fail by the items that
signoff/pending lists. A run of those three alone with the pending list
in place marks them OPEN, and a second full run at commit 2b8fa24 gave
SIGNOFF OPEN with 25 checks passing, the record among them::

  FAIL  slack        33 of 36 items passed
        fail setup/func/SS: -0.032373 ns (at least 0), u_issue.a1_forward$_SDFF_PN0_/QN
             to g_lane[0].u_lane.u_fp32.aligned_a1[4]$_SDFF_PP0_/D; 32 of 8593 endpoints miss
        fail hold/func/FF: -0.005403 ns (at least 0), g_lane[0].u_lane.integer_a1[27]$_DFF_P_/QN
             to operand_old[23]$_DFF_P_/SI; 5 of 8593 endpoints miss
  FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 105.45 ps (at most 60), u_queue.reduce_credit$_SDFF_PN0_/CLK
  FAIL  electrical   7 of 13 items passed
        fail slew/func/FF: 190 pins over; worst g_lane[2].u_lane.u_bf16_high.exponent_a1[2]$_DFF_P_/SE
             0.5244 ns (at most 0.32)

The main figures of the run are listed below.

==============================  ===============================
Figure                          Value
==============================  ===============================
Setup WNS, TNS at SS            -32.4 ps, -406.8 ps
Setup WNS at FF                 +319 ps
Hold WNS at SS, TT, FF          +9.2, +1.0, -5.4 ps
Clock latency, skew at SS       275 ps, 67 ps
Port-register skew              29 ps
Power at the workload           32.9 mW (29.9 mW in the SRAMs)
Static IR drop                  0.14% (1.0 mV)
DRC                             0 (20,653 markers in 12 stock classes)
Router violations               0
Wire length                     274,426 um, 365,002 vias
Utilization                     51.9%
Mutants caught                  29 of 30, 16 of 20 in control
Gate simulation                 24 of 24 runs pass
==============================  ===============================

The gate simulation failed in a first full run, before commit 9ff07bf:
from random flop values, the crossbar's credit bound fired at the first
edge, before the reset reached the top's registers. The top's assertions
now wait for the port synchronizers.

6 Own checks
============

On the final database and netlist, the floorplan and scan target check,
the SLVT share (2.6%), the port-register structure check and the scan
shift simulation of the 7 chains pass. The port registers' clock spread
and flat timing need the top.
