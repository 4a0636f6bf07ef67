.. ===========================================================================
.. r26_bre_slice_clock_tree.rst
.. Trial of the slice's planned clock tree
.. ===========================================================================

=========================================
r26 Trial of the slice's planned clock tree
=========================================

1 Cause
=======

r22's slice tree is the builder's own. Its free registers hang on the
ends of the register tree's top branches, so ``u_queue.reduce_credit``
stood 92 um from its driver and missed the clock slew limit, and the
SRAM clock pins stood 100 to 118 um from the leaf buffers they hang on.
The tree stage inserted 3,125 hold buffers, which were taken to come from
the clock spread. They were traced on r22's final database to the
endpoint each hold cell serves:

=========================  ======
Endpoint                   Cells
=========================  ======
Scan input (SI)            2,458
Data input (D)             1,130
SRAM input                 195
Other                      5
=========================  ======

Two thirds are on the shift paths between neighbouring flops of a chain.
Before repair the tree stage found 3,305 hold misses with TNS
-10,725.2 ps, about 3.3 ps each, against the flow's hold margin of 10 ps.
A flop's fast-corner clock-to-QN is about 29 ps, less the SI hold time
of 7 ps, the 8 ps of uncertainty and that margin, so nearly every shift
path needs a delay cell whatever the skew between neighbours.

2 Trial
=======

The tree stage was run on r22's placed database in a scratch worktree
(4 threads), then the whole slice from synthesis at c2a3df5
(8 threads):

- A: leaf clusters at most 20 um across, 20 sinks, ``-balance_levels``,
  a clock buffer at each SRAM clock pin, and the flow's fanout cap of 24;
- B: A, with every register or SRAM pin more than 30 um from its driver
  given a buffer beside it on the same net;
- C: A, with that buffer fed from one level up, so that its sinks keep
  their number of stages.

3 Results
=========

Clock arrivals at register clock pins at the tree stage (SS, late
derate, placement parasitics) are compared in the following table.

=========================  ==============  ==============  ==============  ==============
Figure                     r22             A               B               C
=========================  ==============  ==============  ==============  ==============
Registers                  265.2-314.3 ps  262.1-314.3 ps  262.1-358.3 ps  262.1-305.6 ps
SRAM clock pins            222.1-262.0 ps  229.1-262.8 ps  229.1-262.8 ps  229.1-262.8 ps
Hold buffers               3,125           3,097           3,098           3,084
Setup at SS                +0.4 ps         +0.8 ps         --              +0.7 ps
=========================  ==============  ==============  ==============  ==============

The fanout cap repaired 289 nets with 412 buffers at the tree stage. C
was then run through the flow. Its global route closed without overflow
in 9 minutes, but found 1,653 hold misses, where r22 found a few, and
their 92 buffers with the other repairs moved 4,897 um of cells in
legalization (r22: 3 hold buffers and 784 um). The incremental route
that follows had not finished after 40 minutes, and the run was
stopped.

4 Outcome
=========

The clustering and level balance changed neither the spread nor the
hold cells, so they were taken out again. The hold cells on the shift
paths need a cause of their own (a margin that applies to the shift
paths, or chains ordered by clock arrival), which has not been tried.

5 Second run (r29)
==================

The leaf-distance buffers fed from one level up, the SRAM pin buffers
and the fanout cap were run again without the clustering, through the
whole flow from synthesis at df766f9 on 4 threads. The tree stage read
the registers at 258.8 to 312.7 ps and the SRAM pins at 231.3 to
280.2 ps at SS, with 11 leaf-distance buffers. Global route found 1,354
hold misses, the last repaired on the access buffer's data inputs
(``u_access.first_wdata[170]``), and repaired them with 955 buffers,
which moved 2,769 um of cells. Its incremental route had not finished
after 27 minutes, and the run was stopped. Where the hold misses come
from was not traced. None of the slice's changes is in the flow, and the
slice stays at r22 (changes on a branch of their own, commits c2a3df5
and df766f9).
