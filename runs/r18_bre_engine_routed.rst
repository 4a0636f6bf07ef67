.. ===========================================================================
.. r18_bre_engine_routed.rst
.. Top rebuilt with its tree repaired on global-route delays, then routed
.. ===========================================================================

=====================================================================
r18 Top with its tree repaired on global-route delays, then routed
=====================================================================

1 Run
=====

The top was rebuilt in the main checkout at 8 threads by ``make
engine-groute`` at commit 7720833, from synthesis, on the final slice
views of r15, and then taken on by ``make engine-final engine-views``.
Three changes came in since r17:

- Flow sessions bound ``scan_en`` by the shift mode's test-input budget
  (half the 10 ns shift period) instead of one core cycle. Sign-off holds
  it constant in both modes. In r17 the flow's view had read -435.9 ps at
  a scan enable, and setup repair had spent its moves there.
- The tree stage routes the standing tree globally and derates each tree
  cell and net to its global-route delay before the slices are balanced
  and the tree is repaired (``calibrate_tree`` in flow/cts_bre_engine.tcl).
- Setup repair on global routes keeps every buffer
  (flow/groute_bre_engine.tcl).

2 Why the tree is calibrated
============================

Probes on r17's tree compared the placement estimate with global routes
in one session (the probes' scripts are not in the repository; what they
ran is the flow's own global route on r17's tree database):

- Clock nets of 9 or more pins read 1.22 times their estimated wire
  capacitance on global routes, nets of 3 to 8 pins 1.27 times, and the
  slices' own lines 1.09 times. The worst were the gated branches of the
  LSU port's landing and entry registers and of the crossbar rows, under
  the crowded south edge and spine, at up to 2.63 times.
- The landing register ``u_lsu_port.g_landing[4].data[109]`` was clocked
  554.2 ps after the edge on the placement estimate and 644.2 ps on
  global routes (SS); its hold from slice 4 went from +74.9 to -1.2 ps at
  SS and from +23.4 to -32.5 ps at FF.
- With the derates of ``calibrate_tree`` on the placement estimate, that
  path read +7.2 ps at SS and -29.9 ps at FF, and the design's hold TNS
  -11,888 ps against -18,902 ps on global routes.

The routed slice's own tree had read within 7 ps of its global routes
(r15: 343.2 ps at global route, 336.6 ps routed, at SS), so global
routes are taken as the nearer figure for the routed top.

3 Result to global route
========================

Placement gave 18,551 cells (WNS -52.1 ps, TNS -105.9 ps). The
calibration derated 578 cells and 547 nets of the tree, by 0.91 to 3.00
(median 1.23). The slices' pins arrived at::

  u_slice0  290.0 ps   u_slice4  295.6 ps
  u_slice1  271.2 ps   u_slice5  239.9 ps
  u_slice2  351.4 ps   u_slice6  345.7 ps
  u_slice3  432.6 ps   u_slice7  422.2 ps

against targets of 269 to 308 ps. The two east slices stand about 290 um
from the nearest tap of the tree, and slices 2 and 6 about 120 um; the
lines reach them 80 to 150 ps late. After the tree, 42 scan-output
lines, 1,145 repeaters on long wires and hold repair (13,558 buffers,
hold still -15.7 ps at ``slice_reset_n[4]``'s scan input), the top had
33,903 cells.

Global routing had no overflow. Its setup repair stopped twice at the
same gcell edge, whose usage had wrapped below zero (GRT-0228), before
its first report line, the second time after the calibration's guides
had been dropped from the tree's database (commit cdd6b38). A scratch
session on a copy of the tree database, with buffer removal left out of
setup repair, ran through; the flow then took that option
(commit 7720833), and the stage ran through in 33 minutes, 15 of them
in repair::

  before repair   setup -309.1 ps at u_lsu_port.lsu_rsp_rdata[2]/D, 893 endpoints
  setup repair    -227.8 ps at lsu_rsp_valid, 23 endpoints, 1,565 cells resized
  hold repair     96 endpoints (-70.8 ps), 191 buffers, then +0.026 ps

.. image:: images/r18_bre_engine_groute.png

With the routes made whole again, the stage's report reads::

  cells 34,370, utilization 76.1 %, SLVT 2.1 %
  setup SS  scan_out[54] (output)                  -274.2 ps  TNS -10,601.6 ps
  setup FF  lsu_rsp_valid (output)                  -82.5 ps
  hold  SS  u_crossbar.g_row[1].data[231]/SI        -11.7 ps
  hold  FF  u_lsu_port.arm_units[10]/SI             -21.1 ps

4 Detailed route and after
==========================

Detailed routing (``make engine-final``, 8 threads, at most 64 passes)
converged slowly at first, then came clean after 22 passes in 2 hours 42
minutes. Violations after each pass (the router's own count), and the
pass's time::

  pass 0   23,818   26 min      pass 8    1,436   5 min    pass 16   16   1 min
  pass 1   11,231   28 min      pass 9    1,330   7 min    pass 17   16   5 min
  pass 2   10,138   12 min      pass 10     844   7 min    pass 18   12   0 min
  pass 3    4,080    9 min      pass 11     552   9 min    pass 19   12   0 min
  pass 4    3,120    6 min      pass 12     384   8 min    pass 20   12   0 min
  pass 5    2,435    5 min      pass 13     230   4 min    pass 21    0   6 min
  pass 6    2,010    4 min      pass 14     232   7 min
  pass 7    1,821    4 min      pass 15      89   6 min

After pass 2 they were spacing, end-of-line keep-out and shorts on M2 to
M4 above all (eolKeepOut 1,236 on M2, 899 on M3 and 1,826 on M4; shorts
597, 552 and 688), the layers that carry the spine's buses and reach the
cells' pins. Global routing had found room for every net with the
top's layer adjustments (M2 0.25, M3 0.20, M4 0.10), which leave the
detailed router less slack than the slice's (0.30, 0.25, 0.15).

The antenna check found no violation. On the extracted routes, in the
flow's view (scan_en free), the route stage's report reads::

  setup SS  scan_out[27] (output)                   -281.9 ps
  setup FF  scan_out[55] (output)                    -58.7 ps
  hold  SS  u_lsu_port.g_landing[5].data[84]/SI      -10.5 ps
  hold  FF  u_lsu_port.g_landing[0].data[9]/SI       -21.9 ps
  TNS (max)                                       -14,941.9 ps

.. image:: images/r18_bre_engine_route.png

5 ECO stage, final and views
============================

The ECO stage first stopped the make. In sign-off's view (scan_en held
low) it found 541 setup endpoints, the worst ``scan_out[27]`` at
-289.7 ps, and hold -13.9 ps at SS and -21.9 ps at FF. Its repair, told
to use only threshold swaps (``-sequence vt_swap``; the resizer reported
the move sequence as VTSwapSpeed alone), changed 920 cells: 844 swaps,
but in a last phase after the swaps (the resizer's last-gasp moves, which
the slice's repair, with every endpoint met, never reached) it also
sized 61 cells up and 15 to a matching footprint. The stage's own guard
stopped it on the first new outline (``place9893``, BUFx10 to BUFx12f).

Commit a9395ff leaves that phase out. ``make engine-final engine-views``
then ran the slice's ECO stage again, which gave the same 63 swaps and
the same views as before, and the top's: 842 threshold swaps and no
other change, TNS -3,480.2 ps at the ends against -13,716.5 ps before,
and the worst setup and hold unchanged (-289.7 ps at ``scan_out[27]``,
-13.9 ps at SS and -21.9 ps at FF), since the scan outputs' paths have
no faster flavour left and the hold step keeps no swap while the design
misses setup. SLVT rose to 4.5% of the top's cells. The final stage
then wrote the top's database, netlist, DEF and GDS with the slices'
GDS, and the views stage its abstract and timing views.

6 Checks on the final top
=========================

Each ran on the final database, netlist and extraction of this run:

- Flat timing (checks/flat_timing.sh: the top's netlist with each
  slice's netlist and extraction, in sta, one corner a session), in the
  functional mode::

    SS  setup -286.4 ps at scan_out[27], TNS -17,085.7 ps
        hold  -17.1 ps at u_ingress.g_entry[3].data[119]/D
    FF  setup  -69.3 ps at scan_out[55], TNS -307.7 ps
        hold  -22.9 ps at u_lsu_port.g_landing[0].data[17]/D

  In the shift mode it reads -5,115.3 ps at SS and -4,763.6 ps at FF,
  both on ``lsu_rsp_valid`` (TNS -248,102.1 ps at SS), with the same
  hold as above. There the test mode passes the core reset straight
  through the synchronizers to the ready and valid ports, and the
  constraints bound that path by the reset's 1 ns maximum delay while
  the port keeps the shift mode's 5 ns output delay, which no path can
  meet. All four sessions fail.
- Port registers (checks/port_registers.tcl) fail on insertion delay.
  Its first run on the top stopped with a script error: a port-to-port
  path brings the top's own instance among the start points, which has
  no database instance. The check now passes over that instance, and
  reads (SS, ps)::

    group      registers   mean    min     max    spread
    net_in_         1106   574.0   550.0   603.0   53.1
    net_out_           9   568.8   549.1   591.4   42.3
    lsu_             828   568.2   452.5   605.9  153.4   over 60
    ahb_              46   167.5   158.0   220.1   62.2   over 60

  Its structure part passes (ready ports, 558 skid flops for 279 LSU
  inputs).
- Floorplan (checks/floorplan.tcl) passes: 10 chains, the longest 538
  flops, all 5,376 scan flops chained, every scan flop on scan_en,
  signals on M2 to M7.
- Threshold share (checks/vt_share.tcl) passes: SLVT 1,547 of 34,370
  cells, 4.5%, against 32%.
- Scan shift simulation of the final netlist (checks/scan_shift.sh, 21
  minutes in Icarus) fails: 63 of 66 chains pass (the slices' 56 and
  seven of the top's ten), and three of the top's fail, chain 57 with 296
  of 701 bits wrong from pattern bit 53, chain 58 with 340 from bit 0
  and chain 59 with 323 from bit 55. Chain 57 is the one of the two with
  a lockup latch that fails; 56 passes. The cause has not been looked
  into: the simulation has no delays, so threshold swaps and hold
  buffers change no bit of it, and the top's shift simulation had not
  been run on a routed netlist before.

7 Partial sign-off
==================

``signoff run signoff/bre_engine.toml --only placement,macros,grid,
routing,antenna,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,corners -j 8`` ran on the final top, in a folder of its own.
What it had printed when this record was written (the routing, clocks,
sdc, constrained and exceptions checks were still running)::

  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4
  PASS  grid         7 of 7
  PASS  macros       7 of 7
  PASS  parasitics   3 of 3
  PASS  corners      11 of 11
  FAIL  electrical   7 of 13: slew, 801 pins over at SS (458 at FF), worst
                     0.607 ns against 0.32 ns at u_ingress.g_entry[1].data[34]/D
  FAIL  slack        24 of 39:
        setup/func/SS          -96.6 ps  u_lsu_port.above_last[1] to lsu_rsp_rdata[2], 20 endpoints
        output_setup/func/SS  -289.3 ps  u_slice3/scan_out[6] to scan_out[27], 21 endpoints
        output_setup/func/TT  -152.5 ps  scan_out[55];  FF -68.6 ps
        hold/func/SS           -13.3 ps  net_in_data[119] to u_ingress.g_entry[3].data[119], 96 endpoints
        hold/func/TT           -16.2 ps  105 endpoints
        hold/func/FF           -21.9 ps  u_crossbar.g_row[1].data[122] to g_landing[0].data[9]/SI, 345 endpoints
        output_setup/shift/SS -5118.4 ps  core_rst_n to lsu_rsp_valid, 8 endpoints
        setup/shift/SS        -486.3 ps  core_rst_n to u_crossbar.g_row[0].u_gate ENA, 711 endpoints

The shift-mode misses are the reset bound of section 6. The functional
setup miss inside the top, -96.6 ps on the LSU response data, did not
show in the ECO stage's report, which lists the worst endpoint of each
group only. The function groups, power, IR drop, the DRC deck and LVS
were not part of this run.

8 Full sign-off
===============

``signoff run signoff/bre_engine.toml -j 8 --record`` ran on the final top
of r18 in a folder of its own, at commit e30591c (the top's constraints
of that commit, and the bench, design description and sign-off settings
of 65d3552 and before). It took 1 h 55 min. Verdict: SIGNOFF FAIL,
21 checks pass; gatesim, structure, crossings, slack, clocks,
electrical and sdc fail; levels is OPEN (the slice's own verdict). Its
figures are in runs/signoff.csv (rows ``bre_engine``). Excerpt::

  PASS  lock, size, design, bench, equiv, coverage, rtl, mutants
  PASS  lvs          7 of 7   (asap7 has no LVS deck: metal and vias
                              traced to the cells' pins, slices not
                              looked into)
  PASS  power        4 of 4   275.1 mW at TT on the workload, 263.2 mW
                              of it the eight slices at 32.9 mW each
  PASS  ir           2 of 2   VDD 0.84%, VSS 0.88% (5.9 and 6.2 mV, at
                              most 2%), at u_slice3
  PASS  grid 7 of 7, placement 4 of 4, parasitics 3 of 3, corners 11 of
        11, macros 7 of 7, exceptions 3 of 3, constrained 19 of 19
  PASS  routing      6 of 6   0 opens of 37,265 nets, 0 shorts, 0
                              violations, 1,292,933 um of wire
  PASS  drc          3 of 3   258 rules on 427 of 2,135 windows, 0
                              judged markers (234,185 in 18 rules that
                              stock blocks break too)
  FAIL  structure    5 of 7   net_out_credit_count[1] constant;
                              ahb_hwdata[31:3], ahb_htrans[0] unread
  FAIL  gatesim      0 of 24  every run on both netlists stopped at the
                              first edge in a slice's assertion
  FAIL  crossings    6 of 7   scan_out[56] and [57] take fabric-domain
                              flops with no qualifier
  FAIL  sdc          22 of 23 limits/shift: a 10 ns set_max_delay (at
                              most 1 ns)
  FAIL  clocks       11 of 16 port skew at SS 110.1 ps at
                              u_lsu_port.lsu_rsp_rdata[2] (at most
                              58.8 ps, 18 of 1,948 port registers);
                              clock slew at TT 202 ps at
                              u_ahb_regs.u_cdc.core_wdata[0] (28 of
                              5,394 pins over 60 ps)
  FAIL  electrical   7 of 13  slew at 801 pins at SS (505 TT, 458 FF),
                              worst 0.607 ns at the ingress entries'
                              data[34]
  FAIL  slack        29 of 39 func: setup -96.6 ps at SS inside the top
                              (20 endpoints), scan outputs -289.3 ps SS,
                              -152.5 ps TT, -68.6 ps FF; hold -13.3 ps
                              SS (96 endpoints), -16.2 ps TT, -21.9 ps FF
                              (345); shift: hold as in func, setup met

What each failure was, and what was done:

- structure: the AHB-Lite port writes only the error register's three
  write-one-to-clear bits, so hwdata[31:3] is unread, htrans[1] alone
  tells an active transfer, and the credit count is 0, 1 or 4. Listed
  under [[allow]] with those reasons (73b4658).
- gatesim: the netlist runs start every register at a random value. The
  top passes the reset to each slice through registers without an
  asynchronous clear, so a slice's reset input stood high over its first
  edges with a random state, and the slice's assertions, gated by it,
  fired. The bench now holds assertions off until the power-on reset has
  been low for 14 core cycles (b3d8d79). The 48 runs of the synthesized
  netlist (12 tests from four starts), repeated by hand from sign-off's
  own commands, then pass; the final netlist's runs were not repeated by
  hand.
- crossings: the stitcher put each chain's largest domain first, so two
  chains ended in the fabric domain. Chains now begin and end in the core
  domain (d218774); this needs a rebuild of the top.
- sdc: e30591c had bounded the resets and one scan path in the shift mode
  by 5 and 10 ns, which the specification's 1 ns limit on any maximum
  delay forbids. The shift mode now holds both resets released by case
  analysis, as the tester does, and the other bound is gone (629ef1c).
- clocks, electrical, slack: the top's tree and the repair on global
  routes; see section 9.

A partial run on the same database at 629ef1c (``--only gatesim,
structure,sdc,slack,constrained,exceptions,crossings -j 6``, folder of its
own, 46 minutes)::

  PASS  structure    7 of 7
  PASS  gatesim      24 of 24
  PASS  sdc          23 of 23
  PASS  constrained  19 of 19
  PASS  exceptions   3 of 3
  FAIL  crossings    6 of 7   scan_out[56] takes u_ahb_regs.u_cdc.core_write
  FAIL  slack        23 of 36 func as in the full run; shift: hold as in
                              func, and scan_out[56] and [57] -4,327.3 ps
                              at SS (fabric-domain chain ends against
                              the crossing's 1 ns bound and the port's
                              5 ns output delay)

The shift mode's reset misses of the full run (-5,118.4 ps at the ready
ports, -486.3 ps at 711 endpoints) are gone with the resets held.

Flat timing (checks/flat_timing.sh) ran again at 629ef1c on r18's final
netlists and extractions. It now names the 30 input ports that drive
nothing (ahb_hwdata[31:3], ahb_htrans[0]) and counts every other net
annotated::

  mode   corner   setup ps     TNS ps    hold ps  verdict
  func   SS         -286.4   -17085.7      -17.1  FAIL   scan_out[27]
  func   FF          -69.3     -307.7      -22.9  FAIL   scan_out[55]
  shift  SS        -4327.3    -8595.1      -17.1  FAIL   scan_out[57]
  shift  FF        -4195.4    -8313.7      -22.9  FAIL   scan_out[57]

9 Causes found on the r18 databases
===================================

Probes on r18's global-route and final databases (their scripts are not
in the repository; they ran the flow's own commands on copies):

- Slew: the global route stage repaired slew before its setup and hold
  repair and not after, with no margin for extraction. Its own view
  still had 167 violations when the stage ended, and the extraction read
  more than its estimate (ingress data[34]: 34 fF and 0.424 ns estimated,
  44 fF and 0.607 ns extracted). test_mode, held by case analysis, has
  no port buffer, and its port drove the eight slices over 140 fF
  (0.553 ns); an output held constant by the logic
  (net_out_credit_count[1]) was driven across the die from a tie cell
  through one buffer, which the resizer does not repair. The scan enable
  tree's last buffers in the LSU landing registers drive 70 pins each.
- Hold: hold met inside the incremental global route (+0.026 ps)
  and read -21.1 ps at FF once the route had closed and
  the hold buffers' nets were estimated on their routes; detailed routing
  left it at -21.9 ps. The ECO stage's hold swaps were all undone by
  their guard, which asked for a worst setup slack of zero while the scan
  outputs miss.
- Setup inside the top, -96.6 ps: a priority chain of seven OA21 cells
  from ``u_lsu_port.above_last[1]``, two long wires (168 and 164 ps) and
  a capture register on the response gate, whose clock arrives 160 ps
  before the launching register's (395 against 554 ps at SS).
- Port skew: the same response gate's registers (``lsu_rsp_rdata``)
  stand 110 ps before the port registers' mean at SS.

On a copy of r18's global route, the repair that d218774 adds (ports
buffered or tied, slew repaired at a 30% margin with test_mode's case
lifted, hold repaired, the route closed and hold repaired again) left 9
slew violations of 167 in the stage's own view, 7 of them on the input
pins of one gated clock's leaf buffers (``u_lsu_port.g_landing[0]``, up
to 372 ps), and hold at +0.04 ps, with 1,196 buffers for slew and 80
then 42 for hold. On r18's routed top, the ECO stage's new hold guard
kept 69 hold swaps. These are probes, not a run of the flow: r19 is the
top rebuilt with them.
