.. ===========================================================================
.. r07_bre_engine_place_diverged.rst
.. Top placement with the stitched slice, diverged
.. ===========================================================================

===================================================
r07 Top placement with the stitched slice, diverged
===================================================

1 Run
=====

The top was placed with the views of the slice of r04, which carries its
scan chains, with the flow of r03 and the top's own chains stitched after
global placement. The run was made twice, at three and at four threads,
and both traces were the same. Global placement never converged::

       1000 |   0.8409 |  9.249846e+05 |   -0.62% |  3.42e-12 |
  [ERROR GPL-0305] RePlAce diverged

The overflow stayed between 0.85 and 0.89 from iteration 1,000 on, where r03
had reached 0.776, and the stage stopped before the chains were stitched.

2 Cause and fix
===============

The only difference from r03 was the slice's views. The top's placement
also held a guide region of 1,788 um2 for the two flops of the core reset
synchronizer (r02), placed by the Nesterov placer as a region of its own at
a utilization of 0.04%. The next run (r08) left the region out, and global
placement then converged at iteration 362.

3 Not kept
==========

No picture of this run was saved.
