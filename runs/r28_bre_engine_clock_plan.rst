.. ===========================================================================
.. r28_bre_engine_clock_plan.rst
.. Top rebuilt with its clock plan, to global route
.. ===========================================================================

=================================================
r28 Top rebuilt with its clock plan, to global route
=================================================

1 Run
=====

The top was built by ``make engine-groute`` at b03d837 on 8 threads, from
synthesis with the RTL of review finding R5, on r22's slice, in a scratch
worktree. The flow carries the clock plan of the Egersund-BRE
Specification, section 3.1, as tried in r27: a trunk to the spine's
centre, a symmetric tree to the slice pins, port-register balance, the
slices aligned to the top's registers, and copies of shared hold delay
cells. The first tree stage, at df0ac2c, copied every shared delay cell
beside its loads (371 copies) and stopped in legalization, with six
ingress flops left without a site (DPL-0036). b03d837 copies only cells
on paths with less than 100 ps of setup slack, starting on the
original's site.

2 Tree stage
============

The stage's own lines show the slices meeting the top's registers after
five buffers at the port, and the ports balanced:

::

  spine_tree: 20 buffers, centre at 302.4 172.8 um, trunk of 4 from the port
  balance_ports: after net_in_  1106 registers, 511.4 to 577.5 ps, spread 66.1 ps
  balance_ports: after lsu_      828 registers, 510.7 to 581.4 ps, spread 70.7 ps
  balance_ports: after ahb_       46 registers, 199.7 to 215.1 ps, spread 15.3 ps
  align_slices: round 2, top registers 640.3 ps, slice registers 634.0 ps (pins 320.6 to 322.6 ps)

It found 6,694 hold misses before repair and left setup at -15.2 ps at
SS (TNS -46.5 ps, on ``u_lsu_port.lsu_rsp_rdata[136]``) with 165 hold
buffers and 219 resized cells; hold repair stopped at -7.4 ps at FF
(RSZ-0064). r23's tree stage read -66.8 ps with 6,138 hold cells.

The tree stage's database is drawn below: the ingress and LSU registers
in the middle of the spine's north and south sides, and the spine's
cells along it.

.. image:: images/r28_bre_engine_cts.png

3 Global route
==============

The first global route closed in 6 minutes without overflow. Before its
repair it read -580.0 ps at SS on ``u_slice3/scan_en`` (the flow's 5 ns
bound on the scan enable tree), -140.4 ps on a crossing's 1 ns bound
(``u_ahb_regs.u_cdc.done_rdata``) and -77.4 ps of hold at FF on an LSU
input. Setup repair left three endpoints, the worst -64.2 ps on
``lsu_rsp_valid``, behind the port's reset synchronizer as in r23's
sign-off:

::

  final |  0 | 403 | 65 | 9 | 28 | +0.0% | -64.193 | -37049.2 | -140.4 | 3 | lsu_rsp_valid

Slew repair at the 30% margin then added 918 buffers on 799 nets, and
hold repair found 499 misses, which it brought from -85.3 to -45.9 ps at
FF by resizing 77 cells, without inserting a delay cell (RSZ-0066). It
copied 43 shared delay cells on setup-critical paths into 109 copies,
and tied ``net_out_credit_count[1]`` beside its port, which is where
r23 had left its old tie cell without a load; whether this one is gone
can only be read from the stage's database. Legalization then moved 11,808 um of cells (r23: 4,871 um),
and closing the route took about 40 minutes.
The second round's slew repair on the closed route (``repair_design``
at the 30% margin over 31,765 nets) had not finished after 30 minutes,
where r23's took a few, and the run was stopped there, so the stage's
own report and database do not exist. The cause was not traced.

The run table's row gives the tree stage's figures.

4 Weaknesses
============

The run was made on r22's slice, whose tree the specification's slice
targets do not yet describe, and it was not routed in detail. The
top's registers arrive about 640 ps after the port, so on-chip variation
costs each port input about 60 ps of setup. The output path from the LSU
port's reset synchronizer to ``lsu_rsp_valid`` and the response merge
were not restructured.
