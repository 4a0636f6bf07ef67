.. ===========================================================================
.. index.rst
.. Implementation runs of the slice and the top
.. ===========================================================================

====================
Egersund-BRE Runs
====================

1 Runs
======

Every run that decided something is listed below, failed ones too. Slack is
at the SS corner in the functional mode, with ideal clocks and wires
estimated from placement, so the figures are estimates. Hold, overflow and
DRC columns stay empty until a run reaches the clock tree, global routing
and detailed routing. Area is the die area.

=====  ============  ==========  =========  ========  ========  =====  ========  =====  ==========
Run    Level         Commit      Stage      WNS (ps)  TNS (ps)  Hold   Overflow  DRC    Area (um2)
=====  ============  ==========  =========  ========  ========  =====  ========  =====  ==========
r01    bre_slice     deab732     place      -6.1      -35.0     --     --        --     18,328
r02    bre_engine    deab732     place      -18.5     -18.5     --     --        --     186,233
r03    bre_engine    deab732     place      -20.7     -73.3     --     --        --     186,233
r04    bre_slice     28712e2     place      +1.1      0.0       --     --        --     18,328
r05    bre_slice     28712e2     cts        -0.7      -0.7      +5.4   --        --     18,328
r06    bre_slice     28712e2     groute     --        --        --     27,259    --     18,328
r07    bre_engine    28712e2     gplace     --        --        --     --        --     186,233
r08    bre_engine    7ab27ef     place      -3.6      -3.6      --     --        --     186,233
r09    bre_slice     7f71768     groute     -2.6      -17.9     --     24        --     18,328
r10    bre_slice     fab004f     groute     +1.0      0.0       met    89        --     --
r11    bre_slice     a36ad54     route      -32.4     -406.8    -5.4   0         0      18,976
r12    bre_engine    2b7fd11     groute     +1.5      0.0       -8.0   20,704    --     192,100
r12    bre_engine    4af1018     groute     --        --        --     0         --     210,661
r13    bre_engine    6d726d8     groute     -437.1    --        --     0         --     210,661
r14    bre_engine    ca4610d     groute     -316.1    -42405.7  --     0         --     210,661
r15    bre_slice     66095b3     eco        +15.0     0.0       +0.2   0         0      18,976
r16    bre_engine    66095b3     groute     -380.4    -65823.1  --     0         --     210,661
r17    bre_engine    c67486b     cts        -94.9     -504.3    --     --        --     210,661
r18    bre_engine    7720833     route      -281.9    -14941.9  -21.9  0         0      210,661
r19    bre_engine    629ef1c     groute     -309.5    --        -3.7   0         --     210,661
r20    bre_engine    a1583ba     groute     -307.3    -11527.5  -3.7   0         --     210,661
r21    bre_engine    44b8417     groute     -321.9    -5324.5   +2.0   0         --     210,661
r22    bre_slice     abbcefa     eco        +15.1     0.0       +0.5   0         0      18,976
r23    bre_engine    abbcefa     route      -274.7    -19478.1  -3.8   0         0      210,661
r24    bre_engine    abbcefa     groute     -178.9    -9996.9   +0.3   0         --     210,661
r25    bre_engine    abbcefa     cts        -33.6     -88.8     +5.4   --        --     210,661
r26    bre_slice     c2a3df5     groute     +0.7      0.0       --     0         --     18,976
r27    bre_engine    2171fb5     cts        -91.1     -2692.7   +6.3   --        --     210,661
r28    bre_engine    b03d837     cts        -15.2     -46.5     -7.4   --        --     210,661
r29    bre_slice     df766f9     groute     --        --        --     0         --     18,976
r30    bre_slice     27b0cb7     eco        +14.9     0.0       +0.4   0         0      18,976
r31    bre_engine    8af5849     groute     -143.7    -8131.7   -23.2  0         --     210,661
r32    bre_slice     d1c52c2     eco        +14.7     0.0       +0.4   0         0      18,976
r33    bre_engine    8fa8021     groute     -127.3    -5763.2   -19.9  0         --     210,661
r34    bre_engine    dba6766     groute     -620.9    -35530.2  -13.6  0         --     210,661
r35    bre_slice     a3c4a62     eco        +15.6     0.0       +0.6   0         0      18,918
r36    bre_engine    4a71d7a     groute     -1668.5   -62004.4  -66.3  0         --     210,661
r37    bre_engine    ddf928c     groute     -63.7     -8256.0   -42.2  0         --     210,661
r38    bre_engine    d224c3c     cts        -94.5     --        +10.0  --        --     210,661
r39    bre_slice     706e8fb     eco        +15.2     0.0       +0.7   0         0      18,976
r40    bre_engine    7d1433b     cts        -6.8      -6.8      +11.7  --        --     210,661
r41    bre_slice     53042c6     eco        +15.2     0.0       +0.7   0         0      18,976
r42    bre_slice     5d7f5dd     eco        +15.1     0.0       +0.9   0         0      18,976
r43    bre_engine    53042c6     cts        -34.9     -88.1     -77.8  --        --     210,661
r44    bre_engine    714c108     eco        -24.7     -89.8     -31.4  0         0      210,661
r45    bre_engine    0e6aae3     eco        +15.2     0.0       -0.5   0         0      210,661
r46    bre_slice     90f272d     eco        --        --        --     0         173    18,976
r47    bre_engine    62951e2     eco        +5.7      --        -15.4  0         0      210,661
r47b   bre_engine    9115551     eco        +8.9      --        -3.4   0         0      210,661
r48    bre_slice     05d7c6b     eco        --        --        --     0         369    18,976
r49    bre_engine    9115551     groute     -63.0     -761.2    +8.4   0         --     210,661
r50    bre_engine    d573e4b     eco        -1.2      -1.2      -7.0   0         0      210,661
r51    bre_engine    114496d     groute     -60.3     -4,221.5  +10.0  0         --     210,661
r52    bre_engine    839e28d     eco        +7.0      0.0       +8.2   0         0      210,661
r53a   bre_engine    2c5bd85     eco        -44.5     -48.7     +8.3   0         0      210,661
r53b   bre_engine    9454fc4     eco        +7.3      0.0       +8.3   0         0      210,661
r53    bre_engine    9454fc4     eco        +7.3      0.0       +8.3   0         0      210,661
r54a   bre_engine    8d419a8     eco        -10.1     -10.1     +8.6   0         0      210,661
r54    bre_engine    450be67     eco        -5.2      -5.2      +8.8   0         0      210,661
r55a   bre_engine    8e59c65     eco        +17.0     0.0       +8.5   0         0      210,661
r55    bre_engine    3fd779e     eco        +17.0     0.0       +8.5   0         0      210,661
=====  ============  ==========  =========  ========  ========  =====  ========  =====  ==========

Run r02 was made with the flow just before that commit, without the guide
region that holds the core reset synchronizer in the middle of the spine.
Runs r04 to r06 were made in scratch copies with the scripts that commit
28712e2 holds. Runs r05 and r06 started from the placed slice of r01,
without the chains of r04.
The hold column is the worst hold slack at FF, in ps. Run r10 used an
intermediate version of the lane adder with the flow of fab004f, and its
slack is after the clock tree. The figures of r11 are sign-off's, on the
routed database with extracted parasitics. Both rows of r12 ran in scratch
clones with the flow's scripts called stage by stage: the first on views
of the r11 slice's global route database, with slack after the tree, the
second on its placed database only. The slack of r13 is at global route
before its repair, where the worst hold at SS was -115.7 ps. Run r14 ran
in a scratch clone on the slice's tree-stage views, and its slack is at
global route before repair. The figures of r15 are the flow's own in
sign-off's view after the ECO stage, and sign-off passed setup and hold
on that database. The slack of r16 is at global route before its repair.
Run r17 is ``make engine-groute`` on the final slice of r15, with the
lines of repeaters on the slices' scan outputs; its slack is after the
tree, where r16 read -120.6 ps and TNS -1295.0 ps, and it is described in
section 4 of r16's record. Run r18 is ``make engine-groute`` from
synthesis with the tree calibrated to its global-route delays, then
``make engine-final``; its slack is the route stage's own on extracted
routes, in the flow's view, before the ECO stage, and its DRC column is
the router's count. The full sign-off of r18's final top is in sections
8 and 9 of its record. Runs r19 to r21 rebuilt the top with the
flow changes of d218774, a1583ba and 6b0f9e7; their slack is the global
route stage's own after its repairs. r19 and r20 were stopped in
detailed routing, and r21 ended there with its machine. Run r22 rebuilt
the slice in a clean build folder with ``scan_en`` bounded by the shift
budget; its figures are sign-off's after the ECO stage. Run r23 rebuilt
the top on r22's views; its slack is the route stage's own on
extracted routes, before the ECO stage (-255.8 ps and TNS -2,704.1 ps
after it), and its DRC column is the router's count. Run r24 is a trial of r23's tree and global route in a scratch
worktree, with a clock trunk for the east slices and the changes that
its record lists; they are not in the flow. Run r25 is a trial of
port-register clock balance on r24's flow, at the tree stage (variant B
of its record). Runs r26 and r29 are trials of the slice's planned clock
tree through the whole flow, stopped in the incremental route of their
global route stage; r26's slack is its tree stage's (variant C of its
record), and r29 is section 5 of the same record. Run r27 is the top's
clock plan at the tree stage on r23's placement and r22's views, in a
scratch worktree. Run r28 is ``make engine-groute`` with that plan from
synthesis, on r22's slice; its slack is the tree stage's, where hold
repair stopped at -7.4 ps at FF, and it was stopped in its global route
stage's second round of repair. Run r30 is ``make slice-eco-layout`` on a copy of the r22
slice, and its figures are sign-off's on the ECO slice. Run r31 is
``make engine-final`` from synthesis at 0296df6 on r22's slice, with the
global route stage run again at 8af5849 after a crash; its slack is the
global route stage's own on the closed route, and it was stopped before
detailed routing. Run r32 is the
same ECO stage with the compare's own inverters, and its figures are those of
the ECO slice's full sign-off. Runs r33 and r34 are trials of the top's
global route stage on r31's databases, in scratch worktrees, and their
slack is the stage's own on the closed route. Run r35 rebuilt the slice
from synthesis at 4 threads in a worktree of its own, with a copy of the
read half select for each byte group, a buffer beside each far clock
sink and a slew margin on global routes. Its figures are sign-off's after
the ECO stage, and its die is one column narrower than r22's.
Run r36 is ``make engine-groute`` from synthesis at 4a71d7a on r22's
views; its slack is the global route stage's own on the closed route.
Run r37 is the same at ddf928c, with the port strips kept clear during
global placement, and its slack is that of its closed global route; its
detailed route was cut off with its machine. Run r38 is a trial in a
worktree of its own at d224c3c; its slack is the tree stage's, and its
global route stage was cut off with the same machine.
Run r39 rebuilt the slice from synthesis at 8 threads on a new build
machine with r35's changes and the frozen outline; its figures are
sign-off's after the ECO stage. Run r40 is ``make engine-cts`` at
7d1433b on r39's views, at 6 threads; its slack is the tree stage's.
Run r41 is ``make slice-route`` at dc36462 from an empty build folder
and the ECO stage at 53042c6, and r42 the slice again from its global
route stage at 5d7f5dd; both at 8 threads, with sign-off's figures after
the ECO stage. Run r43 is ``make engine-cts`` at 53042c6 in a worktree of
its own on r41's views, at 6 threads, and r44 is ``make engine-groute``
at 714c108 on r42's views, at 8 threads, then routed with its ECO stage;
r43's slack is the tree stage's, r44's sign-off's after the ECO stage
(its TNS the stage's own). Run r45 is the top rebuilt from synthesis on
r42's views at 8 threads (synthesis to placement at e1c1ba6, the tree
stage at b5882c3, the global route stage and on at 0e6aae3), with
sign-off's setup and hold after the ECO stage (its TNS the stage's
own). Run r46 is the ECO layout on r42 in
four trials at 6 threads; its row gives the last trial's stalled
violation count, and none of them routed.
Run r47 is the top rebuilt from its floorplan on r42's views at 8
threads, and r47b its tree stage's database routed again from the global
route stage at 9115551 and 6 threads; their rows give the ECO stage's
setup and sign-off's hold at FF. Run r48 is the ECO layout on r42 with
the patch spread (r48b's stalled count), and r49 a trial of r47's tree
judged at global route. Run r50 is the top rebuilt from synthesis on a
new build machine at 8 threads, floorplan to final at d573e4b on the
rebuilt r42 slice; its row gives the ECO stage's own view, and sign-off
read setup +1.0 ps and hold -9.1 ps at FF. Run r51 is a trial of r50's
placement with the clock split moved ahead of the port balance, judged
at global route at 8 threads after two attempts that stopped in the tree
stage (r50 record). Run r52 is r50's routed top with the ECO stage's new
patch of cells, routed again incrementally at 839e28d and 8 threads; its
row gives the stage's own view after the patch. Runs r53a, r53b and r53
are r50's routed top with the patch extended to flat timing's hold and
each port's spread, at 8 threads: r53a with its delay cells at the data
pins, r53b with them ahead of short-wired buffers (the first round of
9454fc4 alone, signed off), and r53 with the second round for hold;
their rows give the stage's own view. Runs r54a and r54 are the whole
flow from an empty build folder at 8 threads, slice and top from
synthesis: r54a at 8d419a8 through the ECO stage's swaps, with the patch
at 450be67, and r54 at 450be67 from the tree stage on, on r54a's placed
top (the place stage's inputs are the same at both commits); their rows
give the stage's own view after the patch. Run r55a is r54's top after the ECO
stage's swaps with the patch of 8e59c65, whose later rounds repair
setup and slew as well as hold. Run r55 is the top from an empty build
folder at 8 threads, through the swaps at 0bfb9c2 and on from the patch
by ``make -k signoff`` at 3fd779e, on r54's slice; its layout is
r55a's. Their rows give the stage's own view after the last round.

2 Records
=========

Each run that decided something has a record of its own:

- r01_bre_slice_place.rst, the first placement of the slice
- r02_bre_engine_place_reset.rst, the top's reset path to the ready ports
- r03_bre_engine_place.rst, the top placed with the slice's abstract
- r04_bre_slice_place_chains.rst, the slice placed with its scan chains
- r05_bre_slice_cts.rst, the slice's clock tree and repair at both corners
- r06_bre_slice_global_route.rst, the slice's global route overflow
- r07_bre_engine_place_diverged.rst, the top's global placement diverged
- r08_bre_engine_place_chains.rst, the top placed with its scan chains
- r09_bre_slice_channels.rst, the slice with its SRAM channels kept clear
- r10_bre_slice_hold_congestion.rst, hold buffers at the SRAM channel mouths
- r11_bre_slice_routed.rst, the slice routed to GDS and signed off open
- r12_bre_engine_spine.rst, the top's global route overflow along the spine
- r13_bre_engine_routing.rst, the top's clock tree and global route
- r14_bre_engine_slice_clocks.rst, the top's trial with the slices on lines of their own
- r15_bre_slice_eco.rst, the slice rebuilt, with threshold swaps on the routed database
- r16_bre_engine_global_route.rst, the top's tree and global route on the final slice
- r18_bre_engine_routed.rst, the top's tree repaired on global-route delays, and its routing
- r19_bre_engine_rebuild.rst, the top rebuilt with slew and hold repair around global routing (stopped in detailed routing)
- r21_bre_engine_hold_cells.rst, the top rebuilt with HB delay cells for hold repair
- r22_bre_slice_scan_enable.rst, the slice rebuilt with scan_en bounded by the shift budget
- r23_bre_engine_rebuild.rst, the top rebuilt on the r22 slice
- r24_bre_engine_slice_trunk.rst, trial of a clock trunk for the east slices
- r25_bre_engine_port_balance.rst, trial of port-register clock balance at the top
- r26_bre_slice_clock_tree.rst, trials of the slice's planned clock tree (r26 and r29)
- r27_bre_engine_spine_tree.rst, trial of the spine tree and port balance at the top
- r28_bre_engine_clock_plan.rst, the top rebuilt with its clock plan
- r30_bre_slice_eco_layout.rst, the ECO hold term patched into the routed r22 slice
- r31_bre_engine_anchored_sync.rst, the top with its port synchronizers anchored, stopped at global route
- r32_bre_slice_eco_own_inverter.rst, the ECO slice with its own compare inverters, and its full sign-off
- r33_bre_engine_groute_trials.rst, two top trials judged at global route (r33, r34)
- r35_bre_slice_slew.rst, the slice's slew and clock slew mended at their cause
- r36_bre_engine_registered_grant.rst, the top with the registered merge grant, stopped at global route
- r37_bre_engine_port_strips.rst, the top placed with its port strips kept clear (r37, r38)
- r39_bre_slice_frozen_outline.rst, the slice rebuilt on its frozen outline, and its full sign-off
- r42_bre_slice_slew_closed.rst, the slice's last slew miss mended at global route, and the slice signed off (r41, r42)
- r44_bre_engine_clock_lines.rst, the top's late branches on clock lines of their own, routed and signed off (r43, r44)
- r45_bre_engine_slice_outputs.rst, the top with delay cells at the slices' outputs, tie cells at their loads and named crossing flops, routed and signed off
- r46_bre_slice_eco_routing.rst, the ECO patch on the signed-off r42 slice, four routing trials (r46a to r46d)
- r47_bre_engine_scan_tree.rst, the top with a scan enable tree, clock leaves split on the lower layers' estimate and hold swaps along whole paths, routed and signed off (r47, r47b), and a trial of the slice pins' slew judged at global route (r49)
- r48_bre_slice_eco_spread.rst, the ECO patch on the r42 slice spread over emptier squares, two routing trials (r48a, r48b)
- r50_bre_engine_port_reset.rst, the top on the repaired register port, with the cells' slew limit in the slice's views and wide clock leaves split, routed and signed off, and a trial of the split ahead of the port balance (r51)
- r52_bre_engine_patch.rst, r50's routed top patched with new and resized cells for hold, port skew, clock slew, slew and setup, routed again and signed off
- r53_bre_engine_patch_rounds.rst, the patch extended to flat timing's hold and each port's spread, in two rounds, signed off with flat timing's hold met
- r54_bre_engine_clean_rebuild.rst, the top rebuilt from a clean checkout, with the patch's router retry and the tree stage's register order mended
- r55_bre_engine_setup_rounds.rst, the patch in rounds that repair setup and slew after each route (r55a), and the top built from a clean build folder and signed off by ``make -k signoff`` (r55)

The layout pictures in images/ are the place stage's own picture
(``save_image`` in flow/place.tcl, supply nets hidden), or a later stage's
drawn by flow/picture.tcl, scaled down by ``make picture``.
