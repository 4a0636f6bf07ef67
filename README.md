# Egersund-BRE

Egersund-BRE is the cluster bulk-reduction engine of a GPU SM's shared memory.
Other SMs of a thread-block cluster stream tiles into this SM's shared memory as
reduce flits, and adders beside the banks apply each one as a read-modify-write
(FP32 add, paired BF16 add, INT32 add, signed min and max). The engine also
serves the SM's load/store unit, counts the bytes of 16 transaction barriers and
posts their completion, and has an AHB-Lite register port on its own clock.
Storage is 128 KB in 32 SRAMs of 256 x 128 bits. The design is built in ASAP7 at
850 MHz as a top level (`bre_engine`) around eight copies of a hardened bank
slice (`bre_slice`), each with four SRAMs and four adder lanes.

![Routed bank slice: four SRAMs along the north edge with their pin channels, logic in the band that faces the spine](runs/images/r11_bre_slice_final.png)

## Status

The slice has been rebuilt from a clean build folder through the whole
flow, with an ECO stage of threshold swaps on its routed database, and
through a full `signoff run` (r22, at abbcefa). Its verdict is SIGNOFF
OPEN: 25 checks pass, setup and hold among them at every corner and in
both modes, and slew at 78 to 96 pins and the clock slew at one pin
stand in signoff/pending. No scan enable pin misses slew any more, since
the flow bounds `scan_en` by the shift budget. The top has been built
by make through the whole flow once (r18, commits 7720833 and a9395ff)
and through a full `signoff run` (at e30591c): SIGNOFF FAIL, 21 checks
pass, LVS, DRC, routing, power, IR drop and the grid among them. Of its
failures, the structure, netlist simulation and shift-mode constraint
checks pass on the same database after later commits (a partial run at
629ef1c, section below). The crossing check needs chains that end in
the core domain, and slew, hold, setup inside the top and port skew
need the flow changes made since, with which the top has been rebuilt
four times (r19 to r21, r23). The slew repairs on global routes, the
HB delay cells for hold repair (5,980 to 6,138 hold cells at the tree
stage against 13,581) and the chains that end in the core domain are in
r23. Its global route read -230.4 ps at SS on a scan output and
-183.0 ps inside the top on network port inputs behind shared HB4 delay
cells, with no overflow, and its detailed route ended clean after 22
passes (2 h 07 min, against r18's 2 h 42 min). On extracted routes it
reads -274.7 ps at SS (scan_out[50]), TNS -19,478.1 ps and hold
-3.8 ps at FF, and after the ECO stage's 690 threshold swaps -255.8 ps
(scan_out[54]), TNS -2,704.1 ps and hold -3.4 ps at FF in the flow's
view. Its final database and views were made, and flat timing on it
reads -269.7 ps at SS and hold -15.6 ps at FF (r18: -286.4 and
-22.9 ps); its own checks and sign-off were not run at this commit. Trials of a clock trunk for the east slices (r24) and
of port-register clock balance (r25) improved the top's tree and global
route, and are not yet in the flow. The scan outputs of the east slices
miss the specification's functional scan-port budget (-289.3 ps in
r18's sign-off). Nothing is signed off.

RTL is frozen at commit 9ff07bf (section below). The figures in the
table come from the runs it names. Figures that rest on the SRAM's
typical-only model are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice, routed | 850 MHz at SS | met at every corner in both modes (setup +15.1 ps at SS, hold +0.5 ps at FF) | sign-off of r22, abbcefa |
| Core clock, top | 850 MHz at SS | sign-off: setup -96.6 ps at SS inside the top (20 endpoints), -289.3 ps on `scan_out[27]` (the functional scan-port budget); hold -13.3 ps at SS (96 endpoints), -21.9 ps at FF (345); shift mode: setup met but on the two scan outputs whose chains end in the fabric domain (-4,327.3 ps); flat (629ef1c): functional setup -286.4 ps at SS, hold -22.9 ps at FF, shift setup -4,327.3 ps on the same two scan outputs | r18 (a9395ff), sign-off at e30591c and 629ef1c |
| Slice routing | no overflow, no DRC | global route 0, router 0 after 13 passes, DRC deck 0 | r22 |
| Top routing | no overflow, no DRC | global route overflow 0, router 0 after 22 passes, antenna 0; sign-off: 0 opens in 37,265 nets, 0 shorts, 0 violations; DRC deck 0 judged markers on 427 of 2,135 windows (r18). Router 0 after 22 passes (r23) | r18, sign-off at e30591c; r23 |
| Local load latency | at most 6 cycles | 6 | bench workload, 4af1018 |
| Same-word reduce spacing | at most 4 cycles | 3 | bench workload, 4af1018 |
| 4 KB tile over two slices | at most 148 cycles | 141 | bench workload, 4af1018 |
| Cells, slice | about 25,000 (ceiling 50,000) | 23,507 synthesized, 29,376 routed | r22 |
| Cells, top | about 17,000 (ceiling 34,000) | 18,551 placed, 33,903 after the tree (13,558 hold buffers), 34,370 routed | r18 |
| Slice utilization | 52% | 52.0% routed | r22 |
| Channels between slices | at most 12 um | 9.936 um | r12 |
| SLVT share | at most 32% | slice 1.9%, top 4.5%, each after its ECO stage (own check) | r22, r18 |
| Scan chains | at most about 600 flops | slice 7 x 573 at most, top 10 x 538 at most with 2 lockup latches; shift simulation passes on the final slice and on all 66 chains of the final top | r22, r18 (check at 5624756) |
| Static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.20%, top 0.88% (VSS; VDD 0.84%) | sign-off of r22, sign-off of r18 |
| Power, slice | (no limit) | 32.9 mW at the workload, 29.9 mW of it in the SRAMs | sign-off of r22 |
| Power, top | (no limit) | 275.1 mW at the workload at TT, 263.2 mW of it in the eight slices | sign-off of r18 |
| Sign-off at both levels | SIGNOFF PASS | slice OPEN (25 checks pass, 2 items pending); top FAIL (21 checks pass; gatesim, structure, crossings, slack, clocks, electrical and sdc fail, of which gatesim, structure and sdc pass at 629ef1c on the same database) | r22, r18 |
| ECO revision | 60 cells added, 300 moved | RTL and testbench patched (eco/); layout of the slice by `make slice-eco-layout` on the r22 slice: 49 cells added, 0 moved, 11 swapped; ECO sign-off of the slice run in part, with frozen, goals, placement, routing, equivalence, slack, grid, structure, macros, LVS and DRC passing, the base's clock slew miss unchanged, and slew failing at 6 pins more than the base; the top's ECO sign-off not run | r30, 27b0cb7 |

### RTL freeze

RTL is frozen at commit 9ff07bf; the slice's own units last changed at
8776fd1. Later changes need a reason from a report, a review or a failing
test.

The top changed after the freeze, at commit a031235, to fix finding R5 of
the Egersund-BRE Design Review, section 2. The LSU skid register and the
ingress buffer now load an entry only while their own ready port is high,
so a store offered as `core_rst_n` closes the port is never written. The
slice's RTL is unchanged, and the top's runs listed here were built before
this commit.

The slice's outline follows from its synthesized netlist at 52%
utilization:

| Item | Slice | Top |
|---|---|---|
| Placed cells (area) | 25,154 (3,527.8 um2) | 18,411 (3,387.4 um2) |
| Macro area | 5,617.9 um2 (4 SRAMs) | 151,807.4 um2 (8 slices) |
| Die | 141.696 um x 133.920 um (18,975.9 um2) | 609.552 um x 345.600 um (210,661 um2) |
| Core | 139.536 um x 131.760 um (18,385.3 um2) | 605.232 um x 341.280 um (206,553.6 um2) |

### Closed

- The specification, the interface with its ordering windows and the
  behavior of each reset alone, the integration notes and the plan review
  with two rounds of findings (doc/).
- The bit-exact reference model and its arithmetic vectors, and the Murphi
  models of the completion protocol and the slice pipeline (model/).
- The full RTL, frozen as above, with the D7 fix whole: A3 only selects
  and packs.
- The testbench: 12 runs pass in under 3 s. Coverage passes at both levels
  (in CI since the freeze). In `signoff run --only
  lock,design,bench,coverage,mutants` at bb3f734, slice mutants are caught
  at 29 of 30 and 16 of 20, and top mutants at 28 of 30 and 19 of 20.
  All eight survivors are proved equivalent to the design with `test_mode`
  and `scan_en` low (tests/equivalence, in CI, Egersund-BRE Design Review,
  section 3).
- The slice through routing, the ECO stage, GDS and a full `signoff run`
  (r22, at abbcefa): setup and hold at every corner and mode, placement,
  grid, routing, DRC, LVS, equivalence, crossings, parasitics, IR drop,
  power, exceptions, the bench on RTL and netlist, coverage and mutants
  pass; slew and one clock pin's slew stand open.
- Scan chains ordered by clock domain, with a lockup latch where a chain
  changes clock (two in the top's chains 56 and 57).
- The scan shift simulation of the final top passes on all 66 chains
  (r18). Its first run failed three of the top's chains: the kit's
  models have no delay, so a register whose clock passes more tree
  buffers than its neighbour's took its neighbour's new bit. The check
  now gives each flop and latch of its netlist copy a 20 ps output delay
  (checks/scan_shift.sh), and CI runs it on a cut and a crossed chain,
  which must fail.
- The top's full `signoff run` (r18, at e30591c): LVS, DRC, routing,
  power, IR drop, grid, placement, macros, parasitics, corners,
  exceptions, equivalence, the bench, coverage and mutants pass.
- The project's own checks: flat timing across the hierarchy
  (checks/flat_timing.sh) and port registers (checks/port_registers.tcl),
  each with spoiled cases in CI; the floorplan, scan shift, threshold and
  port-register checks pass on the final slice of r22.

### Open

- Slice sign-off items in signoff/pending (r22): slew at 78 to 96 pins,
  up to 0.52 ns against 0.32 ns, and clock slew at one pin at TT
  (81.3 ps against 60 ps, `u_queue.reduce_credit`, whose H-tree leaf
  buffer stands up to 92 um away). 75 of the slew pins hang on one BUFx10
  net of 102 AO21 inputs behind `u_issue.r_subbank[0]`. The global route
  stage repairs slew only ahead of its setup and hold repair and the
  closing of the route, and its own view on the closed route already
  reads 54 pins over. A trial that gave that repair a 30% margin for
  extraction cut the misses to 26 to 37 pins, worst 0.337 ns, with setup
  and hold still met, but left four clock pins at 116.1 ps (r22's
  record, section 3); a larger margin is the next step. Repairing slew again on the closed route did not finish:
  the second incremental route had not closed after 55 minutes. The scan enable
  pins, over the limit in r15 because the setup repair took buffers out
  of their tree, pass since the flow bounds `scan_en` by the shift
  budget. The ECO stage only swaps threshold flavours: an ECO that added
  cells left hundreds of routing violations after an hour of the router
  (r15). A clock buffer beside each register over 50 um from its tree
  buffer was tried on r15's databases and is not in the flow.
- The slice's SRAM clock pins hang 100 to 106 um from their leaf
  buffers, partly on M3, and read 125 to 241 ps of slew at TT in r15's
  sign-off, which judges clock slew at register pins only. The clock
  buffer trial above moved that leaf net from M5 to M3, and hold at FF before repair
  went from -11.3 to -95.5 ps. The SRAMs need a leaf of their own near
  their pins, or the leaf a rule for its layers.
- The top: the scan outputs of the east slices miss their 50% output
  budget, by -289.7 ps on `scan_out[27]` after the ECO stage (r18). The
  specification gives scan ports half the period in the functional mode
  at both levels, and a slice's chain runs straight
  from the slice's `scan_out` to the top's, so the two halves add up to
  the whole cycle before any wire of the top: the slice's own path to
  `scan_out[6]` takes 592 ps from its clock pin. This item stays open,
  in signoff/pending, as a budget that the specification misstates for
  test ports; in the shift
  mode, where the tester uses them, the budget is 5 ns. A line of strong
  repeaters on each long scan output (flow/cts_bre_engine.tcl, after r16)
  cut the top's part to 289 ps for 500 um in a trial after the tree.
- The top's tree reads slower on global routes than on the placement
  estimate, most under the crowded south edge and spine (clock nets up to
  2.6 times their estimated capacitance). The tree stage now routes the
  tree globally and derates each tree cell and net to its global-route
  delay before the slices are balanced and the tree repaired, which left
  96 hold endpoints for repair on global routes instead of 819 (r18
  against r17). The tree still spreads the top's registers over about
  175 ps (486 to 662 ps at SS), and the lines to slices 2, 3, 6 and 7
  reach them 80 to 150 ps later than the registers around them ask; the
  LSU port's inputs and outputs carry the cost in hold buffers and setup.
- Setup repair inside the incremental global route of the top stopped
  twice on a gcell edge whose usage had wrapped below zero (GRT-0228);
  with buffer removal left out (flow/groute_bre_engine.tcl) it runs
  through. The cause in the router is not known.
- Hold at the top misses by up to 21.9 ps at FF on scan inputs of the
  LSU port's landing registers (345 endpoints, sign-off of r18), and
  flat timing reads -17.1 ps at SS and -22.9 ps at FF (r18). Hold met
  inside r18's incremental global route and missed once that route had
  closed; the global route stage now closes it and repairs hold a second
  time, and the ECO stage's hold swaps are kept while setup stays where
  it was (d218774). r19's global route read -3.7 ps at FF once closed,
  against r18's -21.1 ps; it has not been routed yet.
- Slew at the top: 801 pins over the limit at SS in sign-off of r18, up
  to 0.607 ns against 0.32 ns on the ingress entries' data inputs. The
  global route stage had repaired slew only ahead of its setup and hold
  repair, with no margin for extraction, and left test_mode and a
  constant output undriven across the die. It now buffers or ties such
  ports and repairs slew again at a 30% margin (d218774). r19's global
  route stage still ended with 62 violations in its own view (worst
  650 ps), since its second hold round and the closing of the route came
  after that repair; the same repair on r19's closed route left 9, so it
  now runs once more there. The rest are on one gated clock's tree nets
  (`u_lsu_port.g_landing[0]`), which the tree stage leaves at up to
  372 ps on global routes.
- The slices' clock lines: each slice hangs on a tap of the top's tree
  by a line of repeaters, and the lines of the slices furthest east are
  too slow for their targets. In r23 slices 3 and 7 arrive 107 and
  116 ps late at the tree stage, on lines from the root net, which the
  clock reaches 180 ps after the port, over M4 at 0.6 to 0.72 ps/um. A
  late slice clock lengthens its scan output's path and calls for hold
  delay on the paths into the slice. A trial (r24) with a trunk of SLVT
  repeaters from the clock port and the clock nets on M5 to M7 brought
  them 90 and 117 ps earlier on global routes, setup at SS from -230.4
  to -178.9 ps and hold at FF to +0.3 ps; it has not been routed in
  detail and is not in the flow. From this port the slice furthest east
  cannot reach its target at these buffer speeds.
- Setup at the top's inputs: r23's global route misses at 469 register
  endpoints (TNS -10,366.9 ps at SS), most on `lsu_req_wdata` into the
  LSU port's entries (291 endpoints, -169.0 ps) and `net_in_data` into
  the ingress entries (49, -183.0 ps). Those inputs hold at the port
  registers' mean clock arrival with no outside delay, so registers
  clocked late take the difference as hold delay, which their setup
  budget then lacks, and some of the tree stage's HB4 delay cells drive
  several loads (277 ps on one of four loads). The tree builder hangs
  the LSU entries' gates behind six delay buffers and the response gate
  straight on a leaf, so the LSU port's registers spread 160 to 206 ps
  on global routes. A trial that balances each port's registers after
  the tree's calibration (r25) took the tree stage from -85.8 to
  -33.6 ps at SS and the `lsu_req` hold cells from 626 to 279, but the
  LSU port still spreads about 106 ps on global routes; it has not been
  routed and is not in the flow.
- Setup inside the top: -96.6 ps at SS on `u_lsu_port.lsu_rsp_rdata`
  (20 endpoints, r18): a priority chain, two long wires and a capture
  register on the response gate, whose clock arrives 160 ps before the
  launching register's. The same registers stand 110 ps before the port
  registers' mean (sign-off's port skew, 18 of 1,948 port registers over
  58.8 ps at SS), and 28 clock pins in the AHB port's crossing exceed
  60 ps of slew at TT (202 ps). Probes on r20's tree found the causes:
  the crossing registers of `fabric_clk` hang on leaves whose buffers
  stand about 170 um away; the gated trees of the response gate and of
  `u_lsu_port.g_landing[0]` stop after one level, so one buffer drives
  12 to 14 leaf buffers over 140 um; and `lsu_rsp_rdata[2]` and `[92]`
  sit on a leaf beside the response tree's branch buffer, 56 ps ahead of
  its far leaves. A trial that buffers such nets by groups of loads
  after the tree (r20's tree and global route rerun beside the main
  build) cut clock pins over 60 ps at TT on global routes from 49 to 21,
  but its unequal depths put the response tree's far group 60 ps late
  and one mended leaf in the spine detoured (hold -113 ps at FF). It is
  not in the flow.
- Crossings at the top: two of r18's chains ended in the fabric domain,
  so their scan outputs took fabric registers in the functional mode.
  Chains now begin and end in the core domain, with a lockup latch at
  each change (four in r19's placement); sign-off has not yet seen it.
- The top's own port-register check fails on insertion delay: the LSU
  port's 828 registers spread 153.4 ps (452.5 to 605.9 ps) and the AHB
  port's 46 spread 62.2 ps, against 60 ps (r18, on the final database
  with its extraction). The floorplan and threshold checks pass on it.
- The top's detailed route took 2 h 42 min in r18: 23,818 violations
  after its first pass and over a thousand until its tenth, on M2 to M4
  under the spine's buses. r20's, with 1,560 more cells from the slew
  repairs, read 33,793 after its first pass and 5,686 after its ninth,
  and was stopped (runs/r19_bre_engine_rebuild.rst, section 5). Raising
  the global-route adjustments (M2 0.45, M3 0.40, M4 0.30) left overflow
  in the spine after ten extra iterations in a probe, so the tracks there
  are the limit; fewer hold cells (HB delay cells, 6b0f9e7) are the first
  remedy.
- The top's cell count after global route is 34,370 (r18), 35,547
  with r19's slew repair and 35,930 in r20, about 13,600 of them hold
  buffers: the slices' own trees spread 180 to 299 ps between
  their fast and slow paths, and the top's registers that read the
  slices need the difference as hold delay. The specification's cell
  figure for the top is 34,000; sign-off bounds the synthesized cells
  at 1.5 times it.
- The clock tree of the slice is unbalanced between gated and free
  registers (about 104 ps against 294 ps at SS), which costs 3,064 hold
  cells; freeing the kit's hold delay cells for hold repair alone cut them
  to 2,309 in a trial (r11).
- The ECO revision's full sign-off at both levels. The slice's ECO layout
  (r30) passes frozen, goals, placement, routing, equivalence, slack,
  grid, structure, macros, LVS and DRC. Its slew check fails at 102 pins at
  SS, 6 more than the base: the ECO's compare reads a queue head row bit
  behind an INVx1 that the stage reuses, which then drives 0.379 ns at
  the compare's XNOR. The slice's bench, gate simulation, coverage,
  mutants, crossings, power, IR drop and the timing checks other than
  slack were not run on the ECO slice, nor was any check of the top with
  the ECO slice's views (Egersund-BRE Specification, section 12). The Murphi pipeline model still holds the store only while
  a reduce to its sub-bank is in R to A3, where the RTL matches on entry,
  holds the store until R to A3 are empty and the queue until the store is
  granted. The model has not been run with that rule.
- Known weaknesses, listed in the Egersund-BRE Design Review: barrier
  completions are posted lowest barrier first. The bench's
  load-burst check holds the slice to the grant timing it has today,
  which the interface leaves open. The bench holds the RTL's assertions
  off from power-up until the reset has been low for 14 core cycles (the
  netlist runs start from random values), so an assertion that fails in
  that window is not reported.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3
with numpy and pytest, ImageMagick for the run pictures, and Debian's rumur for
the Murphi models.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top
and `--only lock,design,bench,coverage` on the slice, the unit tests, the
four-state reset simulation, the spoiled cases of the flat timing and
port-register checks, the ECO testbench on the ECO RTL and on the base
RTL, where it must fail, the flow through placement of the slice with its
placed views, the scan shift simulation of its chains and that check's
spoiled cases, the synthesis of
the top, `signoff run --early` on both levels, the floorplan, scan and
threshold checks, and the equivalence proofs of the surviving mutants, and
ends with a line of passed and failed steps. The proofs take about five
minutes on three cores.

| Target | Does |
|---|---|
| `make slice-place`, `make engine-place` | flow to placement, stage by stage (`synth`, `floorplan`, `pdn`, `scan`, `place`) |
| `make slice-cts`, `slice-groute`, `slice-route`, `slice-eco`, `slice-final` (and `engine-`) | clock tree, global route with repair, detailed route, threshold swaps on the routed database, final database and GDS |
| `make slice-views`, `make engine-views` | abstract LEF and one Liberty model per corner of the routed level, a session each |
| `make slice-views-placed` | the same from the placed slice, for CI's early run of the top |
| `make signoff` | every level to GDS, `signoff run` on the slice and then the top, and the own checks (`make -k` shows every verdict) |
| `make signoff-record` | the same sign-off runs with `--record`, renewing runs/signoff.csv |
| `make test` | the testbench and the unit tests |
| `make model` | the Murphi models |
| `make eco-rtl`, `make eco-bench`, `make eco-bench-base`, `make eco-synth` | the ECO revision's patched RTL and testbench under build/eco, its testbenches on the ECO RTL (the top's, and the slice's at 4 and 2 lanes), the top's on the base RTL, where it must fail, and its slice synthesis against the base's |
| `make slice-eco-layout`, `make slice-eco-views` | the ECO hold term patched into the final routed slice (build/bre_slice_eco), and its abstract and timing views for the top |
| `make signoff-slice-eco`, `make signoff-engine-eco`, `make check-eco-scan` | sign-off of the ECO slice against its base, of the top with the ECO slice's views, and the scan shift through the ECO slice's chains |
| `make check-floorplan`, `make check-scan`, `make check-vt`, `make check-four-state` | the own checks on the placed slice |
| `make check-flat-timing`, `make check-port-registers` | flat timing across the hierarchy, and port registers, on the final layouts |
| `make picture RUN=r11 LEVEL=bre_slice STAGE=final` | a run picture in runs/images (STAGE defaults to place) |

Thread count is set by `THREADS` (default 8), and results are repeatable at a
fixed count. Build output goes to build/.

## Layout

| Folder | Holds |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench |
| sim/ | simulation models of the SRAM and the clock gate cell |
| model/ | reference model, vector generator, Murphi models |
| tests/ | unit tests, test inputs (tests/cases) and CI steps |
| eco/ | the ECO revision's patches to the RTL and the testbench |
| constraints/ | SDC of each level, both modes |
| flow/ | Yosys and OpenROAD scripts, settings by stage |
| signoff/ | sign-off configurations and the specification's limits |
| designs/ | design descriptions for the sign-off command |
| checks/ | the project's own checks |
| doc/ | specification, interface, integration notes, review, models |
| runs/ | run table and records |
