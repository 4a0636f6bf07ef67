.. ===========================================================================
.. r33_bre_engine_groute_trials.rst
.. Two top trials judged at global route
.. ===========================================================================

======================================
r33 Two top trials judged at global route
======================================

1 Runs
======

Both trials start from r31's databases on r22's slice and end with the
global route stage's own report on the closed route. Each ran in a
scratch worktree with its own build folder.

=====  ==========  ===================================  ========  =======
Run    Commit      Change against r31                   From      Threads
=====  ==========  ===================================  ========  =======
r33    8fa8021     slew repair at the margin ahead of   tree      8
                   the setup repair
r34    dba6766     r33, and the LSU landing registers   place     4
                   held to the port registers' window
=====  ==========  ===================================  ========  =======

2 Slew repair ahead of setup repair (r33)
=========================================

In r31 the stage repaired setup first and then slew and capacitance at
the 30% margin, whose 825 buffers the setup repair never saw. With the
order turned round, the margin repair added 849 buffers on 711 nets, and
setup repair then left 2 endpoints instead of 5::

  final |  0 | 373 | 48 | 10 | 26 | +0.0% | -68.025 | -36796.7 | -74.9 |  2 | lsu_rsp_valid

The stage's report on the closed route reads as follows.

=================================  ==============  ==============
Check                              r31             r33
=================================  ==============  ==============
Setup at SS, core_clk              -143.7 ps       -127.3 ps
TNS at SS                          -8,131.7 ps     -5,763.2 ps
Setup at SS, 1 ns crossing bound   -34.1 ps        -17.7 ps
Hold at SS                         -10.1 ps        +11.2 ps
Hold at FF                         -23.2 ps        -19.9 ps
Slew violations, stage's view      46              76
Cells                              28,518          28,495
=================================  ==============  ==============

The worst path is still the response merge (``lsu_rsp_rdata[52]``), whose
landing registers are clocked late. The order of r33 is in the flow.

3 Landing registers in the port window (r34)
============================================

r34 rebuilt the tree stage from r31's placement with the landing
registers as a fifth group of the port balance, named by their
instances, and then ran r33's global route stage. The balance moved
their gates up their buffer chains, but could not bring ``g_landing[6]``
into the window::

  balance_ports: before u_lsu_port.g_landing* 2096 registers, 511.4 to 704.4 ps, spread 193.0 ps
  balance_ports: after u_lsu_port.g_landing* 2096 registers, 553.6 to 641.5 ps, spread 87.9 ps

The tree stage read -6.2 ps of setup at SS and -14.3 ps of hold at FF
(140 hold buffers). Inside the incremental route, setup repair reached
-35.1 ps on ``lsu_rsp_valid`` with 7 endpoints left (r33: -68.0 ps), but
closing the route took 18 minutes on one thread (r31 and r33: 2) and
left 384 slew and 49 capacitance violations in the stage's view. The
closed route then read -620.9 ps at SS on an ingress input::

  net_in_data[35] (in)          40.1 fF   slew 173.7   109.2  1272.9
  hold15787/Y (HB4xp67)   4     51.8 fF   slew 1227.4  545.0  2033.4

The port's own net and a hold cell with four loads ran over long routes
that the margin repair had not seen. The four entry registers of that
bit stand in the north port strip, at y = 341 um above the north slices,
where r31's placement put them beside their pins, and the hold cell
stands 44 um east of them in the same 4.3 um strip. Why that strip's
routes grew in r34 and not in r33 was not traced, so the landing group
is not in the flow, and the run shows only that the merge improves
inside the route when the landing registers move into the window.

4 Not run
=========

Neither trial was routed in detail or signed off.
