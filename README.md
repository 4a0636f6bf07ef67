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

![Placed bank slice: four SRAMs along the north edge, logic in the band that faces the spine](runs/images/r04_bre_slice_place.png)

## Status

Both levels are synthesized at full size and placed with their scan chains,
and the slice has had a clock tree. The slice does not route yet: its global
routing overflowed in the SRAM row while logic stood in the SRAM channels
(run r06). The rows are now cut across the channels, and the overflow fell
to 24 (run r09). Nothing is signed off. The testbench,
the mutants and coverage pass on the RTL.

The targets are listed below against what has been measured so far. Slack is at
the SS corner with wires estimated from placement, and rests on the SRAM's
typical-only model, so every timing figure is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice, placed | 850 MHz at SS | WNS +1.1 ps, TNS 0 (ideal clock) | r04, 28712e2 |
| Core clock, slice, clock tree | 850 MHz at SS | WNS -0.7 ps; hold +14.6 ps at SS, +5.4 ps at FF | r05, 28712e2 |
| Core clock, top, placed | 850 MHz at SS | WNS -3.6 ps, TNS -3.6 ps (ideal clock) | r08, 7ab27ef |
| Slice routing | no overflow, no DRC | global route overflow 24 after 50 iterations (27,259 in r06) | r09, 7f71768 |
| Local load latency | at most 6 cycles | 6 | bench workload, e4a855d |
| Same-word reduce spacing | at most 4 cycles | 3 | bench workload, e4a855d |
| 4 KB tile over two slices | at most 148 cycles | 141 | bench workload, e4a855d |
| Cells, slice | about 25,000 (ceiling 50,000) | 20,788 synthesized, 22,210 placed | r04, 28712e2 |
| Cells, top | about 17,000 (ceiling 34,000) | 14,385 synthesized, 18,552 placed | r08, 7ab27ef |
| Slice utilization | 52% | 50.2% placed | r04, 28712e2 |
| Channels between slices | at most 12 um | 9.936 um | r03, deab732 |
| SLVT share | at most 32% | slice 5.1%, top 0.0% | r04, r08 |
| Scan chains | at most about 600 flops | slice 7 x 545, top 10 x 538 at most; shift simulation passes on all 66 | r04, r08 |
| LSU, network and AHB-Lite budgets | 765, 530 and 1,000 ps | constrained; early check passes | r01, r03, deab732 |
| Static IR drop | 3% (1.0% slice, 2.0% top) | not run | open |
| Sign-off at both levels | SIGNOFF PASS | not run beyond the early checks | open |
| ECO revision | 60 cells added, 300 moved | not started | open |

`LANES` is 4: the slice then comes to 20,788 cells, nearer the planned 25,000
than the 14,897 of two lanes.

### Closed

- The specification, the interface with its ordering windows, the integration
  notes and the plan review (doc/).
- The bit-exact Python reference model and its 2048 arithmetic vectors (model/,
  tests/cases/).
- Murphi models of the completion protocol and of the slice pipeline, both
  revisions (model/, `make model`, outside CI).
- The full RTL (rtl/).
- The top-level testbench: 12 runs, all passing in about 2.5 s. Mutants are
  caught at 30 of 30 and 19 of 20, and coverage passes.
- Synthesis, floorplan, power grid, scan flop replacement, scan stitching and
  placement of both levels, the top placed with the stitched slice's abstract
  and timing model (r08).

### Open

- Slice routing: the last 24 of global route overflow at the mouths of the
  SRAM channels (r09), then the clock tree on this floorplan, detailed
  routing, antenna repair and GDS, the slice's views from the routed
  database, and the same stages at the top. The top has not been placed
  with the views of the slice of r09.
- The scan shift simulation of the whole engine (66 chains, passing on r08)
  takes about 15 minutes and is not in CI.
- The full `signoff run` at both levels, flat timing across the hierarchy, and
  IR drop.
- The ECO revision and its sign-off.
- The functional-mode multicycle path on `scan_en` at the top rests on the
  tester holding `scan_en` for two cycles around each change. It has no proof
  or assertion yet.
- Known weaknesses, listed in doc/design_review.rst: a fabric reset shorter than
  four `fabric_clk` edges can leave a stale acknowledge in the register
  crossing, and barrier completions are posted lowest barrier first.
- One mutant survives: it removes the reset term from a datapath register's
  clock enable in the slice, which changes no output.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3
with numpy and pytest, ImageMagick for the run pictures, and Debian's rumur for
the Murphi models.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` on the top and
`--only lock,design,bench` on the slice, the unit tests, the four-state reset
simulation, the flow through placement of the slice with the scan shift
simulation of its chains, the synthesis of the top,
`signoff run --early` on both levels, and the floorplan, scan and threshold
checks, and ends with a line of passed and failed steps.

| Target | Does |
|---|---|
| `make slice-place`, `make engine-place` | flow to placement, stage by stage (`synth`, `floorplan`, `pdn`, `scan`, `place`) |
| `make slice-cts`, `slice-route`, `slice-final` (and `engine-`) | clock tree, routing, final database and GDS |
| `make slice-views` | abstract LEF and one Liberty model per corner of the placed slice |
| `make test` | the testbench and the unit tests |
| `make model` | the Murphi models |
| `make check-floorplan`, `make check-scan`, `make check-vt`, `make check-four-state` | the project's own checks |
| `make picture RUN=r04 LEVEL=bre_slice` | a run picture in runs/images, from the place stage |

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
