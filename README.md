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

The slice has been through the whole flow to GDS and a full `signoff run`
(r11, figures below). Its verdict is SIGNOFF OPEN: 25 checks pass, six
have nothing to judge, and setup, hold, pin slew and clock slew miss by
the figures that signoff/pending lists. The top is being taken through the same stages
with the routed slice's views: it routes globally with no overflow on the
floorplan of r12, but its tree clocks the slices well ahead of its own
registers and misses setup and hold by hundreds of picoseconds (r13). It
has not been detail-routed or signed off. Nothing is signed off.

RTL is frozen at commit 9ff07bf (section below). The figures in the table
come from the runs it names; the slice's sign-off figures come from the
database of r11 (built at fab004f and a36ad54, whose slice inputs equal
those of 4af1018). Figures that rest on the SRAM's typical-only model are
estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice, routed | 850 MHz at SS | setup -32 ps on 32 endpoints; hold -5.4 ps at FF | sign-off of r11, a36ad54 |
| Core clock, top | 850 MHz at SS | global route, before its repair: -437 ps on a scan path from core to fabric registers, -257 ps into the slices; hold -116 ps at SS | r13, 6d726d8 |
| Slice routing | no overflow, no DRC | global route 0, router 0, deck 0 beyond the stock classes | r11 |
| Top routing | no overflow, no DRC | global route overflow 0 (20,704 before the r12 floorplan); not detail-routed | r13, 6d726d8 |
| Local load latency | at most 6 cycles | 6 | bench workload, 4af1018 |
| Same-word reduce spacing | at most 4 cycles | 3 | bench workload, 4af1018 |
| 4 KB tile over two slices | at most 148 cycles | 141 | bench workload, 4af1018 |
| Cells, slice | about 25,000 (ceiling 50,000) | 23,511 synthesized, 29,236 routed | r11 |
| Cells, top | about 17,000 (ceiling 34,000) | 18,411 placed, 25,826 after the tree (6,782 hold buffers) | r13, 6d726d8 |
| Slice utilization | 52% | 51.9% routed | r11 |
| Channels between slices | at most 12 um | 9.936 um | r12 |
| SLVT share | at most 32% | slice 2.6% routed, top 0.5% after the tree | r11, r13 |
| Scan chains | at most about 600 flops | slice 7 x 573 at most; shift simulation passes on the routed slice | r11 |
| Static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.14% | sign-off of r11 |
| Power, slice | (no limit) | 32.9 mW at the workload, 29.9 mW of it in the SRAMs | sign-off of r11 |
| Sign-off at both levels | SIGNOFF PASS | slice OPEN (5 items pending); top not run | r11 |
| ECO revision | 60 cells added, 300 moved | not started | open |

### RTL freeze

RTL is frozen at commit 9ff07bf; the slice's own units last changed at
8776fd1. Later changes need a reason from a report, a review or a failing
test. The slice's outline follows from its synthesized netlist at
52% utilization:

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
  (in CI since this freeze); slice mutants are caught at 29 of 30 and 16
  of 20, top mutants at 28 of 30 and 19 of 20 (at a894e20).
- The slice through routing, GDS and a full `signoff run`: placement,
  grid, routing, DRC, LVS, equivalence, crossings, power, IR drop, gate
  simulation, coverage and mutants pass.
- The project's own checks: flat timing across the hierarchy
  (checks/flat_timing.sh) and port registers (checks/port_registers.tcl),
  each with spoiled cases in CI; the floorplan, scan shift, threshold and
  port-register checks pass on the routed slice.

### Open

- Slice sign-off items in signoff/pending: setup -32 ps on the lanes' A1
  alignment path, hold -5.4 ps on five shift paths, slew of the scan
  enable pins (0.52 ns against 0.32 ns) and clock slew at 5 pins (105 ps
  against 60 ps). The flow has no working repair on the routed database:
  one tried locked the placed cells and legalized new ones far from their
  drivers (r11, section 4).
- The top: its tree clocks the slices' pins at about 300 ps and its own
  registers at up to 710 ps, so paths into the slices miss setup (-257 ps
  at global route) and paths out of them hold (-116 ps); the slices' clock
  pins need hanging at the point of the tree that balances their own
  insertion (r13). Detailed routing, GDS, `signoff run`, flat timing, IR
  drop with the slices' power (the command takes each slice's own run,
  32.9 mW) and the top's own checks are not done. `make signoff` runs them
  all.
- The top's scan chains change between `core_clk` and `fabric_clk` 22
  times in chain 56 with no lockup latch (trial placement of r12): the
  stitcher knows no clock domains yet, and the shift paths between the
  domains miss the 1 ns crossing bound by 437 ps (r13).
- The clock tree of the slice is unbalanced between gated and free
  registers (about 104 ps against 294 ps at SS), which costs 3,064 hold
  cells; freeing the kit's hold delay cells for hold repair alone cut them
  to 2,309 in a trial (r11).
- The ECO revision and its sign-off.
- Known weaknesses, listed in doc/design_review.rst: after a core reset,
  a store offered while the ready port is already low may still be written
  in the two or three edges before the delayed reset acts; barrier
  completions are posted lowest barrier first; five slice mutants survive
  without any port-visible change. The bench's load-burst check holds the
  slice to the grant timing it has today, which the interface leaves open.
- Three top mutants survive and still need better tests: the LSU port
  synchronizer's first stage stuck at 1 (the bench accepts the first ready
  at either of two edges), a BF16 window-underflow term in a lane, and the
  reset term of a slice's new-entry enable.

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
port-register checks, the flow through placement of the slice with its
placed views and the scan shift simulation of its chains, the synthesis of
the top, `signoff run --early` on both levels, and the floorplan, scan and
threshold checks, and ends with a line of passed and failed steps.

| Target | Does |
|---|---|
| `make slice-place`, `make engine-place` | flow to placement, stage by stage (`synth`, `floorplan`, `pdn`, `scan`, `place`) |
| `make slice-cts`, `slice-groute`, `slice-route`, `slice-final` (and `engine-`) | clock tree, global route with repair, detailed route, final database and GDS |
| `make slice-views`, `make engine-views` | abstract LEF and one Liberty model per corner of the routed level, a session each |
| `make slice-views-placed` | the same from the placed slice, for CI's early run of the top |
| `make signoff` | every level to GDS, `signoff run` on the slice and then the top, and the own checks (`make -k` shows every verdict) |
| `make signoff-record` | the same sign-off runs with `--record`, renewing runs/signoff.csv |
| `make test` | the testbench and the unit tests |
| `make model` | the Murphi models |
| `make check-floorplan`, `make check-scan`, `make check-vt`, `make check-four-state` | the own checks on the placed slice |
| `make check-flat-timing`, `make check-port-registers` | flat timing across the hierarchy, and port registers, on the final layouts |
| `make picture RUN=r11 LEVEL=bre_slice STAGE=final` | a run picture in runs/images (STAGE defaults to place) |

Thread count is set by `THREADS` (default 4), and results are repeatable at a
fixed count. Build output goes to build/.

## Layout

| Folder | Holds |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench |
| sim/ | simulation models of the SRAM and the clock gate cell |
| model/ | reference model, vector generator, Murphi models |
| tests/ | unit tests, test inputs (tests/cases) and CI steps |
| constraints/ | SDC of each level, both modes |
| flow/ | Yosys and OpenROAD scripts, settings by stage |
| signoff/ | sign-off configurations and the specification's limits |
| designs/ | design descriptions for the sign-off command |
| checks/ | the project's own checks |
| doc/ | specification, interface, integration notes, review, models |
| runs/ | run table and records |
