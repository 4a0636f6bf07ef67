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

The slice is signed off. Run r42 (its flow at 5d7f5dd, on its frozen
outline of 141.696 um x 133.920 um) reads SIGNOFF PASS in its full
`signoff run --record` (28 checks pass) and again in `signoff run
--release` (29 checks pass, the recorded figures among them): setup
+15.1 ps at SS and hold +0.9 ps at FF in both modes, slew and clock slew
within their limits at every corner. Its last slew miss (r39: 0.517 ns on
one write data net of the SRAMs) came from the incremental global route
after repair, which sent that net to the south edge and back; the global
route stage now repairs slew once more on its final routes, and the ECO
stage gives the driver of any pin still over 288 ps a faster flavour
(r42 record). The project's own checks pass on r42's final database:
floorplan, threshold share, port registers, ECO room, scan shift, and
four-state on the RTL.

The ECO revision of the slice (r32, `make slice-eco-layout` on the r22
slice) adds 57 cells and moves none. Its full sign-off is SIGNOFF OPEN
with 26 checks passing, frozen and goals among them, and every pin that
fails slew or clock slew is one that the base fails too. On r42, the
signed-off base, the same patch does not route. With the new cells at
the centres of their pins (r46) the router stalls at 173 to 182
violations around the match compare of `u_access`, incremental, on the
same guides and on a fresh global route alike, with the new cells padded
by up to four sites. Spread over emptier 5 um squares (r48a, r48b) the
patch stalled at 407 and 369 violations, and a fresh global route of
the whole block overflowed. The r42 base has free sites beside the
compare but no routing room there, so the stage keeps the centres
(cf114a4), and the ECO waits on a smaller patch or a base with room kept
beside `u_access`. The top has not been signed off with the ECO slice.

The top is signed off. Run r55 is the top built from an empty build
folder at 8 threads, on the slice of r54's clean build (which repeats
r42), and judged by one run of `make -k signoff` at 3fd779e (r55
record). Its full `signoff run --record` reads
SIGNOFF PASS with 29 checks passing, and `signoff run --release` at
6cc2b06 reads SIGNOFF PASS with 30 (the recorded figures among them): setup +17.0 ps at SS (the worst
corner; +18.8 ps on outputs), hold +8.5 ps at FF, +13.0 ps at TT and
+18.8 ps at SS, no pin over the 0.32 ns slew limit (worst 0.2996 ns),
clock slew 32.0 ps, port skew 53.2 ps, IR drop 0.88%, and DRC, LVS,
routing, crossings, power, equivalence, the bench, coverage, mutants and
levels pass. The slice's sign-off in the same run reads SIGNOFF PASS
with r42's figures. Of the project's own checks on r55, port registers
(ingress 41.2 ps, egress 43.9 ps, LSU port 58.5 ps, AHB port 19.4 ps of
spread at SS), floorplan, threshold share (SLVT 2.4%), scan shift on 66
chains, four-state and ECO room pass; flat timing meets hold (+5.2 ps at
SS, +0.9 ps at FF) and the shift mode, and fails on setup, -30.3 ps at
SS inside `u_slice3` at `u_access.first_wdata[32]` (TNS -970.1 ps).
`make -k signoff` therefore exits non-zero, as it does for the ECO
slice's layout, which stopped again at 173 violations in the same run,
so the ECO revision's sign-off targets behind it did not run.

The top's flow carries the clock plan of the Egersund-BRE Specification,
section 3.1, and each reset synchronizer that closes port outputs is
placed beside those outputs. Since 4a71d7a the LSU port's merge grant is
a register and `lsu_rsp_valid` has a synchronizer of its own (RTL freeze,
below). r36, the first top on that RTL, met setup inside its global
route repair, but its closed route read -1,668.5 ps at SS with 408 slew
violations, because global placement had filled the 4.3 um port strip
north of the slices with 657 ingress entry registers, whose nets then
detoured. Global placement now keeps the strips clear (ddf928c). r37,
built that way, closed its global route in 3 minutes with 35 slew
violations and -54.2 ps at SS as its worst functional path (an LSU
input whose entry register is clocked 159 ps early), and hold short by
44.8 ps on scan inputs of the landing registers. Its detailed route and
trial r38's global route (r38 also blocks the channels between the
slices and puts a delay cell on each load pin that the resizer's hold
repair leaves short) were cut off when the build machine was replaced,
and have no result (r37 record).

RTL is frozen at commit 9ff07bf, with later changes at the top
(section below). The figures in the table come from the runs it names.
Figures that rest on the SRAM's typical-only model are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice, routed | 850 MHz at SS | met at every corner in both modes (setup +15.1 ps at SS, hold +0.9 ps at FF) | sign-off of r42, 5d7f5dd |
| Core clock, top | 850 MHz at SS | sign-off: met at every corner in both modes (setup +17.0 ps at SS, its worst corner, +99.6 ps at TT; hold +8.5 ps at FF, +13.0 ps at TT, +18.8 ps at SS); flat: hold met (+5.2 ps at SS, +0.9 ps at FF), setup -30.3 ps at SS inside `u_slice3` at `u_access.first_wdata[32]` | sign-off of r55 and flat timing, 3fd779e |
| Top clock plan | specification, section 3.1 | tree stage: slice pins within 1.7 ps; ingress 45.5 ps, egress 43.7 ps, LSU port 56.9 ps, AHB port 74.9 ps of spread in the stage's calibrated view; routed and patched (own check): ingress 41.2 ps, egress 43.9 ps, LSU port 58.5 ps, AHB port 19.4 ps; sign-off's port skew 53.2 ps against 58.8 ps | r55 at 3fd779e |
| Slice routing | no overflow, no DRC | global route 0, router 0 after 9 passes; sign-off's DRC and routing pass | r42 |
| Top routing | no overflow, no DRC | global route 0, router 0; the patch's four rounds routed 276, 6, 12 and 0 nets again to 0 violations; sign-off: routing and DRC pass | r55 |
| Local load latency | at most 6 cycles | 6 | bench workload, sign-off of r55 at 3fd779e |
| Same-word reduce spacing | at most 4 cycles | 3 | bench workload, sign-off of r55 at 3fd779e |
| 4 KB tile over two slices | at most 148 cycles | 141 | bench workload, sign-off of r55 at 3fd779e |
| Cells, slice | about 25,000 (ceiling 50,000) | 23,105 synthesized (sign-off), 28,999 routed | r42 |
| Cells, top | about 17,000 (ceiling 34,000) | 14,488 synthesized (sign-off), 30,970 routed | r55 |
| Slice utilization | 52% | 51.9% routed | r42 |
| Channels between slices | at most 12 um | 9.936 um | r12 |
| SLVT share | at most 32% | slice 2.1% (r42), top 2.4% (r55), each after its ECO stage (own check) | r42, r55 |
| Scan chains | at most about 600 flops | slice 7 x 575 at most, top 10 x 539 at most; shift simulation passes on the final slice and on the final top | r42, r55 (own checks) |
| Static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.12% (VDD; VSS 0.10%), top 0.88% (VSS; VDD 0.84%) | sign-off of r42, sign-off of r55 |
| Power, slice | (no limit) | 33.0 mW at the workload | sign-off of r42 |
| Power, top | (no limit) | 275.6 mW at the workload | sign-off of r55 |
| Sign-off at both levels | SIGNOFF PASS | slice PASS (28 checks pass in `--record`, 29 in `--release`; r55's run read the same figures); top PASS in `--record` (29 checks pass) and in `--release` (30 checks pass) | slice r42 at 5d7f5dd, r55; top r55 at 3fd779e, `--release` at 6cc2b06 |
| ECO revision | 60 cells added, 300 moved | RTL and testbench patched (eco/); layout of the slice by `make slice-eco-layout` on the r22 slice: 57 cells added, 0 moved, 21 swapped; full ECO sign-off of the slice OPEN (26 checks pass), with slew and clock slew failing only at the base's own pins; on r42 the patch does not route (173 to 182 violations at the centres, four trials; 407 and 369 spread, with a fresh global route overflowing); the top's ECO sign-off not run | r32, d1c52c2; r46; r48 |

### RTL freeze

RTL is frozen at commit 9ff07bf; the slice's own units last changed at
8776fd1. Later changes need a reason from a report, a review or a failing
test.

The top changed after the freeze, at commit a031235, to fix finding R5 of
the Egersund-BRE Design Review, section 2. The LSU skid register and the
ingress buffer now load an entry only while their own ready port is high,
so a store offered as `core_rst_n` closes the port is never written.

It changed again at 4a71d7a, with the reports of r31 and r33 as reason.
The LSU port's round-robin grant is a register, loaded with the choice
among the landing registers as the coming edge loads them, so that only
the 262-bit select lies between the landing and response registers, and
`lsu_rsp_valid` is closed by a reset synchronizer of its own beside its
pin (Egersund-BRE Specification, sections 3 and 6.2). The ordering run
gained a merge-order case, which kills the one new mutant. Runs r36 to
r38 are built on this RTL, r23 and r31 to r34 before it.

It changed again at d454a99, for two faults of the register port at
resets. A fabric reset pulse that spans no edge of `fabric_clk` left the
registered ready high, so the next address phase was taken while the
slave was in reset and dropped with an OKAY response: `ahb_hreadyout` is
closed by a reset synchronizer of its own beside its pin
(`u_ahb_port_reset_sync`), as the core ports are. A short core reset
after the fabric side had seen the crossing's acknowledge cleared that
acknowledge, so the core took the request still in its synchronizer as
a new one and every later access was answered one behind: the core side
keeps its acknowledge through a core reset until the request falls. The
top's smoke test and the crossing's unit test (tests/cdc) hold both
cases. The slice is not touched; r50 is the first top on this RTL.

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
  models of the completion protocol and the slice pipeline (model/). The
  pipeline model's ECO revision follows the ECO RTL's hold term (match on
  entry, store held until R to A3 are empty, queue held until the store is
  granted) and passes with aliased and with distinct rows, 4,480,352 and
  4,757,984 states. Every broken variant fails, two new ones of the ECO
  rule among them (d4585b8).
- The full RTL, frozen as above, with the D7 fix whole: A3 only selects
  and packs.
- The testbench: 12 runs pass in under 3 s. Coverage passes at both levels
  (in CI since the freeze). In `signoff run --only
  lock,design,bench,coverage,mutants` at bb3f734, slice mutants are caught
  at 29 of 30 and 16 of 20, and top mutants at 28 of 30 and 19 of 20.
  All eight survivors are proved equivalent to the design with `test_mode`
  and `scan_en` low (tests/equivalence, in CI, Egersund-BRE Design Review,
  section 3).
- The slice signed off: r42 reads SIGNOFF PASS in its full `signoff run
  --record` and in `signoff run --release` (r42 record).
- The top signed off: r55 reads SIGNOFF PASS in its full `signoff run
  --record`, within `make -k signoff` at 3fd779e, and in `signoff run
  --release` at 6cc2b06 (r55 record).
- Both levels build to GDS from a clean checkout (r54 at 450be67, and
  the top again in r55, 8 threads). The slice's rebuild repeats r42's
  sign-off figures, and r55's top repeats r54's from the global route on,
  through the ECO stage's swaps, to the same extraction.
- The slice through routing, the ECO stage, GDS and a full `signoff run`
  (r22, signed off again at 0296df6 on the top's RTL): setup and hold at
  every corner and mode, placement, grid, routing, DRC, LVS, equivalence,
  crossings, parasitics, IR drop, power, exceptions, the bench on RTL and
  netlist, coverage and mutants pass; slew and one clock pin's slew stand
  open.
- The ECO revision of the slice through layout and a full `signoff run`
  (r32): frozen, goals and 24 further checks pass, and slew and clock
  slew fail only at the base's own pins.
- Scan chains ordered by clock domain, with a lockup latch where a chain
  changes clock (two in the top's chains 56 and 57).
- The scan shift simulation of the final top passes on all 66 chains
  (r18, and r23 at 29f2692). Its first run failed three of the top's chains: the kit's
  models have no delay, so a register whose clock passes more tree
  buffers than its neighbour's took its neighbour's new bit. The check
  now gives each flop and latch of its netlist copy a 20 ps output delay
  (checks/scan_shift.sh), and CI runs it on a cut and a crossed chain,
  which must fail.
- The top's full `signoff run` (r23, at 9d44516): LVS, DRC, routing,
  crossings, power, IR drop, grid, placement, macros, parasitics,
  corners, exceptions, constraints, equivalence, structure, gate
  simulation, the bench, coverage and mutants pass.
- The slice's timing views carry the cells' 320 ps slew limit on every
  input (99d74a7), so the top bounds the wires into the slices (r50).
- Review finding R5: a store or flit offered as a core reset closes its
  port is never written (a031235), with a bench case that fails on the
  old RTL.
- The ECO's queue hold has a case in the ECO slice testbench (78f54d1)
  and in the top-level hazards run of the ECO testbench (076e041). In
  both, a store matches a reduce in flight while reduces stream to the
  slice's other two sub-banks, and the store and a load behind it must
  wait no longer than any LSU access. The ECO RTL passes both, the slice
  case at 4 and 2 lanes. An ECO RTL without the queue hold fails the
  slice case with waits of 83 and 165 cycles, and the hazards run with
  waits of 82 to 84 cycles (Egersund-BRE protocol models, section 5).
  The ECO sign-off configurations run the top-level testbench, so their
  bench check now includes the case. It passes in `signoff run
  signoff/bre_slice_eco.toml --only lock,design,bench` at 076e041.
  Sign-off's mutant check has not been run with it.
- The project's own checks: flat timing across the hierarchy
  (checks/flat_timing.sh) and port registers (checks/port_registers.tcl),
  each with spoiled cases in CI; the floorplan, scan shift, threshold and
  port-register checks pass on the final slice of r22, and the floorplan,
  scan shift and threshold checks on the final top of r23.
- The ECO's room on the closed slice (checks/eco_room.tcl, in CI on the
  placed slice and on a spoiled copy that must fail): on r22's final
  database 36.4% of the sites within 10 um of `bre_issue`'s registers are
  free, and setup slack at SS is 495.4 ps on the queue-ready paths and
  140.9 ps on the SRAM address paths, against the specification's 10%
  and 60 ps.
- `make handoff` collects both revisions' databases, GDS, netlists,
  chain files, SPEF, per-corner SDC and the slice's abstract and timing
  models under build/handoff. It was tried on copies of r22 and r23 only.

### Open

- The LSU port's clocks on global routes: its gated clock nets detour to
  about twice their span in the crowded band along the spine's south
  edge, and the tree stage's calibration misses them (r31 record). In
  r44 the port's registers spread 56.8 ps at the tree stage and
  120.2 ps on the routed database (own check), in r47b 117.9 ps and
  108.4 ps, in r50 56.0 ps and 107.4 ps. The ECO stage's patch brings
  them to 58.5 ps in r55, within the port-register check's 60 ps.
- The slice's hold cells serve mostly scan shift paths, which need a
  delay cell at the flow's 10 ps hold margin whatever the tree.
- The top's port clock arrival is set by the tree stage's balance
  before its split of wide leaves, which adds delay that the balance
  never sees (r50 record); the ECO stage's patch mends the ports after
  routing. A trial with the split ahead of the balance (r51) took the
  tree stage's ingress spread from 45.5 to 21.4 ps and the AHB port's
  from 74.9 to 15.4 ps, but read -60.3 ps of setup at SS on the closed
  global route (r50: -46.9 ps) and TNS -4,221.5 ps (r50: -379.3 ps), so
  it is not in the flow.
- Flat timing of r55 misses setup by 30.3 ps at SS inside `u_slice3` at
  `u_access.first_wdata[32]` (TNS -970.1 ps), on the access inputs that
  sign-off's hierarchical view meets (+17.0 ps at the same slice's
  `access_wdata[2]`); the slice's timing view and the flat netlist
  disagree there, and that difference has not been traced.
- Repeatability: the tree stage orients 5 of its 40,454 instances,
  stacked clock buffers, either way from run to run (OpenROAD's
  `optimize_mirroring`). In r55 that did not reach the global route,
  which placed and oriented every instance as r54's did, but a rebuild
  is not shown to repeat in every case.
- The patch's rounds stop after the fourth. In r55 the fourth found
  nothing to repair; a build whose fourth round still routes would go to
  sign-off without the check that the later rounds make, and the stage
  does not stop on that.
- The ECO layout on r42 (r46, r48): the router stalls at 173 to 182
  violations with the patch's cells at their centres, around the match
  compare, and spreading them over emptier squares did worse (407 and
  369, and a fresh global route overflowed). The SE pin of
  `g_lane[2].u_lane.u_bf16_low.subtract_a1` loses its access point in
  every first route, and the stage routes that net again (e1c1ba6). The
  base has free sites beside the compare but no routing room; a smaller
  patch or a base with room kept beside `u_access` is what remains.
- The ECO revision's sign-off at the top. The slice's ECO layout (r32,
  `make slice-eco-layout` on a copy of the r22 slice) adds 57 cells and
  moves none, and its full sign-off is OPEN: every check passes but slew
  (95, 75 and 78 pins at SS, TT and FF) and clock slew (81.2 ps), whose
  failing pins are all the base's. No check of the top with the ECO
  slice's views has been run, and those views have not been written.
  Sign-off's frozen table has no item for the supply grid, which the stage
  does not touch.
- Release 1.0. `signoff run --release` passes on the base revision at
  both levels: the slice (r42) and the top (r55). The ECO revision's
  slice does not route on the r42 base, so that revision has no sign-off
  on it and none at the top, and neither revision is released.
- The register port's repair at resets (d454a99) has these known limits.
  The crossing's acknowledge is cleared in a core reset only once the
  synchronized request reads low, so at power-up it relies on the fabric
  reset with `fabric_clk` running (the four-state check applies both
  resets and passes). The tests run both clocks at one fixed phase, the
  crossing's unit test sends reads only, and neither a reset release
  within a synchronizer's setup or hold window nor a fabric pulse shorter
  than a flop's minimum clear width can be shown in RTL simulation.
- The Interface Specification's bound of six cycles of waiting for writes
  at 2 lanes is reached only by the ECO revision's matched store; at 2
  lanes the base revision waits at most one. The slice's order-window
  test sends single-half stores only, so the windows of a load and of a
  store of both halves at e = 6 rest on a separate slice simulation and
  are not in the tests.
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
| `make slice-cts`, `slice-groute`, `slice-route`, `slice-eco`, `slice-final` (and `engine-`) | clock tree, global route with repair, detailed route, threshold swaps on the routed database (at the top followed by a patch of new and resized cells for hold in the view and in flat timing, port skew, each port's spread of clock arrival, clock slew, slew and setup, routed incrementally, then further rounds that check and repair hold, slew and setup at every corner on the last round's routed result until a round adds and resizes nothing, three at most: flow/eco_patch.tcl, which reads flat timing's hold of each round's input from flow/flat_hold.tcl), final database and GDS |
| `make slice-views`, `make engine-views` | abstract LEF and one Liberty model per corner of the routed level, a session each |
| `make slice-views-placed` | the same from the placed slice, for CI's early run of the top |
| `make signoff` | every level to GDS, `signoff run` on the slice and then the top, the ECO revision, and the own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv from the same runs); it ends with a non-zero status while a miss listed under Open stands (the ECO slice's layout, which does not route on r42, and flat timing among them), and without `-k` make stops at the first failing target, after the slice's and the top's sign-off have run (`make -k` shows every verdict) |
| `make signoff-record` | the same sign-off runs with `--record`, renewing runs/signoff.csv |
| `make test` | the testbench and the unit tests |
| `make model` | the Murphi models |
| `make eco-rtl`, `make eco-bench`, `make eco-bench-base`, `make eco-synth` | the ECO revision's patched RTL and testbench under build/eco, its testbenches on the ECO RTL (the top's, and the slice's at 4 and 2 lanes), the top's on the base RTL, where it must fail, and its slice synthesis against the base's |
| `make slice-eco-layout`, `make slice-eco-views` | the ECO hold term patched into the final routed slice (build/bre_slice_eco), and its abstract and timing views for the top |
| `make signoff-slice-eco`, `make signoff-engine-eco`, `make check-eco-scan` | sign-off of the ECO slice against its base, of the top with the ECO slice's views, and the scan shift through the ECO slice's chains |
| `make handoff` (`handoff-base`, `handoff-eco`) | the hand-off of both revisions (or one) under build/handoff: databases, GDS, netlists, chain files, SPEF and flat SDC of each level per corner, and the slice's abstract and timing models |
| `make check-floorplan`, `make check-scan`, `make check-vt`, `make check-four-state` | the own checks on the placed slice |
| `make check-flat-timing`, `make check-port-registers`, `make check-eco-room` | flat timing across the hierarchy, and port registers, on the final layouts, and the room that the final slice keeps for the ECO |
| `make picture RUN=r11 LEVEL=bre_slice STAGE=final` | a run picture in runs/images (STAGE defaults to place) |

Thread count is set by `THREADS` (default 8). r55, the top of the table, was
built at 8 threads throughout. At that count the slice's rebuild repeated
r42's sign-off figures and r55's top repeated r54's from the global route
on; the tree stage's mirroring of stacked clock buffers can differ from run
to run (Open). Build
output goes to build/.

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
