.. ===========================================================================
.. r35_bre_slice_slew.rst
.. Slice slew and clock slew mended at their cause
.. ===========================================================================

===================================================
r35 Slice slew and clock slew mended at their cause
===================================================

1 Run
=====

The two electrical items that r22's sign-off left open were traced on its
final database and mended together: a copy of the read half select for
each byte group in the RTL, a clock buffer beside every sink that stands
more than the specification's 30 um from its driver, and a 30% margin on
the global route stage's slew repair. The slice was rebuilt from
synthesis with ``make slice-groute`` and then ``make slice-final`` at 4
threads, in a worktree of its own with the scripts of commit a3c4a62, and
judged at global route before it was routed in detail. ``signoff run
--only electrical,clocks`` then judged the final slice in an output
folder of its own.

2 Slew at the read select
=========================

Synthesis had merged ``r_half`` into ``r_subbank[0]``, which holds the
same bit, and that one flop drove the half select of the queue read at
1,024 AO21 inputs: each of the 128 read data bits selects its half in
all four queue entries, in both polarities. Placement's buffer tree for
it spread along the whole band, and one of its leaves was a BUFx10 with
102 loads, whose far pins read 486 ps at SS after extraction. A 30%
margin on the slew repair alone had left 37 pins over in a trial of r22.

``bre_issue`` now keeps 16 copies of ``r_half``, one for each byte group
of the word, under a keep attribute, and ``bre_request_queue`` selects
each byte group with its own copy. Synthesis kept the 16 flops, placement
spread them along the band beside their groups (x = 33 to 108 um), and on
the final database their trees reach 1,044 loads with no net wider than
33 pins. The slice bench at 4 and 2 lanes and the top bench pass, the
mutants are caught at 29 of 30 and 16 of 20 as before, and the ECO
patches still apply.

3 Other slew misses
===================

The other 21 pins of r22 were on six nets, all within 58 ps of the limit
at SS:

- SRAM write data driven up a channel from the band by an AO21x1 of the
  write mux (``wd_in[87]`` of sub-bank 0, ``wd_in[125]`` of sub-bank 3),
- the R-stage forward select ``u_issue.r_forward`` (10 pins on a BUFx5
  leaf of 41) and a W-stage write select ``u_issue.w_write[0]`` (4 pins),
- a lane result bit and a store data bit behind 67 to 79 um of wire.

Each was repaired at global route against the estimate and came out
worse once extracted. The stage's repair now takes a 30% margin on slew
and capacitance in the slice, as the top's does. It found 39 nets and
added 55 buffers (r22: 30 nets, 40 buffers).

4 Clock sinks
=============

The builder serves a few free registers straight from its top branches,
so ``u_queue.reduce_credit`` stood 89 um from ``clkbuf_2_0_0`` and read
81.3 ps of clock slew at TT, and flow/cts.tcl hangs each SRAM on the
nearest free leaf, 106 to 117 um away. After the tree, the slice's own
step (flow/cts_bre_slice.tcl) gives every sink beyond 30 um a clock
buffer beside it, fed from the net ahead of its old driver, so that it
keeps its number of stages. It added 17 buffers for 29 sinks::

  after_tree: u_queue.reduce_credit$_SDFF_PN0_/CLK from clkbuf_2_1_0_core_clk_regs to clkbuf_near_7
  after_tree: 17 buffers for sinks beyond 30 um
  after_tree: 85.6 um g_subbank\[1\].u_sram.u_macro/clk
  after_tree: 29.7 um u_queue.g_entry\[2\].addr\[6\]$_DFF_P_/CLK

No row crosses the SRAM row, so an SRAM pin's buffer stands on the
band's top row below its channel, 85.6 um from the pin. The SRAM clock
pins read 97 to 175 ps at TT (r22: 160 to 209 ps). Sign-off's clock
slew check leaves macro pins out, but the 30 um of the Egersund-BRE
Specification, section 3.1, is not met at the four SRAMs.

5 Results
=========

The flow's figures up to the routed database (SS setup and FF hold,
functional mode) and sign-off's after the ECO stage are compared with r22
in the following table. Hold cells are the cells named ``hold*`` on the
final database.

=================================  ==============  ==============
Figure                             r22             r35
=================================  ==============  ==============
Cells, synthesized                 23,507          23,105
Cells, placed                      25,152          24,631
Setup after the tree               +0.4 ps         -5.5 ps
Hold buffers of the tree stage     3,125           3,598
Setup, global route (closed)       -33.9 ps        -6.6 ps
Hold at FF, global route (closed)  -4.9 ps         -10.8 ps
Global route overflow              0               0
Router passes                      13              10
Setup, routed                      -52.1 ps        -1.5 ps
Hold at FF, routed                 -2.0 ps         -1.8 ps
ECO swaps                          105             55
Sign-off setup at SS, after ECO    +15.1 ps        +15.6 ps
Sign-off hold at FF, after ECO     +0.5 ps         +0.6 ps
Cells, routed                      29,376          29,068
Hold cells                         3,704           3,862
Die                                141.696 um x    141.264 um x
                                   133.920 um      133.920 um
Utilization                        52.0%           52.1%
Slew pins over, SS / TT / FF       96 / 75 / 78    2 / 0 / 0
Worst slew                         0.524 ns (FF)   0.349 ns (SS)
Worst clock slew, TT               81.3 ps         49.8 ps
Port register spread, SS           23.0 ps         39.8 ps
=================================  ==============  ==============

The first run of the two checks failed the clock slew row of
signoff/pending, under which nothing failed any more, and the row was
removed. Run again, the checks read::

  OPEN  electrical   11 of 13 items passed, 223 s
        fail slew/func/SS: 2 pins over; worst place5066/A 0.3487 ns (at most 0.32), _37088_/Y 0.3328 ns (at most 0.32)
  PASS  clocks       10 of 10 items passed, 512 s

The clock slew item read 49.752 ps at ``u_queue.head_row[1]``, with none
of 4,022 pins over, and ``u_queue.reduce_credit`` read 10.5 ps. The
slew row of signoff/pending now carries r35's two pins. Both are on one
net, the write data of sub-bank 0 at ``wd_in[86]``, where an AO21x1 of
the write mux drives 25 um of wire to the buffer at its channel's mouth,
the same kind of net as r22's ``wd_in[87]``. The margin did not reach
it, and the write muxes of the SRAM data are the next place to look.

6 Sign-off and own checks
=========================

With the row removed, the whole ``signoff run`` on r35, in a folder of
its own, gave SIGNOFF OPEN with 27 checks passing and electrical open on
the two pins above. Slack passed in both modes at every corner (+15.6 ps
at SS, +0.6 ps at FF), and DRC, LVS, routing, the bench on RTL and
netlists, coverage, mutants, equivalence, IR drop (0.14%) and power
(33.0 mW) passed. The project's floorplan, threshold and scan shift
checks pass on the placed slice: 7 chains of at most 575 flops, 4,022
scan flops, SLVT 0.6% placed and 1.9% after the ECO stage.

7 Not checked
=============

The port register spread rose from 23.0 to 39.8 ps
(``u_issue.r_valid`` at 313.4 ps against a mean of 273.6 ps at SS),
within its 58.8 ps, and the port-register check was not run. The tree
stage's hold buffers rose with the new placement, while the tree step
alone on r22's placement had taken them from 3,125 to 3,092.

The new synthesis has less cell area, so the floorplan made the die one
0.432 um column narrower than r22's, which the top's outline and its
channels between slices (then 10.37 um) must follow. The top has not been
built on this slice, its views were not written, and the ECO layout
(r32), made on r22's database, has not been made again.
