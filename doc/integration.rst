.. ===========================================================================
.. integration.rst
.. Egersund-BRE budgets, clocks, resets and views for chip integration
.. ===========================================================================

===============================
Egersund-BRE Integration Notes
===============================

1 Engine in the chip
====================

The chip has one engine per SM. The engine is delivered as one hard block,
``bre_engine``, which contains eight placements of the hard slice
``bre_slice``. Network ingress and egress are on the north edge, the LSU port
on the south edge, and the AHB-Lite port, clocks, resets and scan ports on
the west edge. Signals use M1 to M7 inside the engine, and M8 and M9 carry
its supply mesh. The ports themselves are specified in the Egersund-BRE
Interface Specification.

2 Clocks
========

The engine takes two clocks with no phase relation between them. They are
listed below with their periods in each mode.

==============  =================  ============  ==========================
Clock           Functional         Scan shift    Uncertainty, setup / hold
==============  =================  ============  ==========================
``core_clk``    1.176 ns           10 ns         30 ps / 8 ps
``fabric_clk``  2.0 ns             10 ns         30 ps / 8 ps
==============  =================  ============  ==========================

Every signal between the domains passes a two-flop synchronizer inside a
four-phase request and acknowledge handshake. The data held beside the
request is bounded by ``set_max_delay`` of at most 1.0 ns and needs no
relation between the clocks. The engine's port budgets count from the mean
clock arrival at its port registers, so the chip's clock tree must deliver
``core_clk`` and ``fabric_clk`` to the engine's clock pins balanced against
the chip registers on the other side of each port.

Inside the engine ``core_clk`` runs from its pin on the west edge along a
trunk of repeaters to the middle of the spine, and from there through a
symmetric tree to the eight slices' clock pins, with a tree of its own for
the top's registers (Egersund-BRE Specification, section 3.1). The top's
registers are delayed to meet the slices' port registers, so the mean
clock arrival at the engine's registers is about 640 ps after the pin at
SS (estimate from the tree stage of run r27, before routing).

3 Port budgets
==============

3.1 Engine
----------

The budgets at the engine's ports are listed below. They are the input and
output delays outside the engine, relative to its port clock. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF in the
engine's constraints.

+------------------------------------+--------+-------------+---------+---------+
| Ports                              | Edge   | Clock       | Input   | Output  |
+====================================+========+=============+=========+=========+
| ``lsu_*``                          | south  | core_clk    | 765 ps  | 765 ps  |
+------------------------------------+--------+-------------+---------+---------+
| ``net_in_*``, ``net_out_*``        | north  | core_clk    | 530 ps  | 530 ps  |
+------------------------------------+--------+-------------+---------+---------+
| ``ahb_*``                          | west   | fabric_clk  | 1.0 ns  | 1.0 ns  |
+------------------------------------+--------+-------------+---------+---------+
| ``core_rst_n``, ``test_mode``      | west   | core_clk    | 588 ps  | 588 ps  |
+------------------------------------+--------+-------------+---------+---------+
| ``scan_en``, ``scan_in``,          | west   | core_clk    | 0 ps    | 0 ps    |
| ``scan_out``                       |        |             |         |         |
+------------------------------------+--------+-------------+---------+---------+
| ``fabric_rst_n``                   | west   | fabric_clk  | 1.0 ns  |         |
+------------------------------------+--------+-------------+---------+---------+

The clock, reset and test mode ports get 50% of their clock's period. The
scan ports carry no functional data, so in the functional mode they get no
share outside the engine and their paths need only fit in one core cycle.
In scan shift every port gets 50% of 10 ns. The LSU budget of 765 ps leaves
about 400 ps inside the engine on both the request and the load-data paths,
which is why the port registers have no enable mux in front of them.

3.2 Slice
---------

The slice's inputs come from top registers across the spine, and its outputs
go to top registers. Its budgets are derived from those top paths and are
listed below as a share of the 1.176 ns period.

+----------------------------------------+---------+-------+--------+------------------+
| Ports                                  | Dir     | Share | Delay  | Top's part       |
+========================================+=========+=======+========+==================+
| ``access_*``                           | in      | 50%   | 588 ps | decode and wire  |
+----------------------------------------+---------+-------+--------+------------------+
| ``reduce_*``, ``response_credit``,     | in      | 35%   | 412 ps | wire only        |
| ``core_rst_n``                         |         |       |        |                  |
+----------------------------------------+---------+-------+--------+------------------+
| ``reduce_credit``, ``access_credit``,  | out     | 50%   | 588 ps | wire to a top    |
| ``response_*``, ``applied_*``          |         |       |        | register         |
+----------------------------------------+---------+-------+--------+------------------+
| ``scan_en``, ``test_mode``,            | in, out | 50%   | 5 ns   | wire only, in    |
|                                        |         |       |        | shift            |
| ``scan_in``, ``scan_out``              |         |       |        |                  |
+----------------------------------------+---------+-------+--------+------------------+

The scan ports are held constant in the functional mode. The farthest slice
pin lies about 290 um along the spine from the middle, where the crossbar,
the LSU request register and the merge sit. A flit, a response credit or the
reset leaves a top register that drives only buffers and wire. Its 412 ps
covers the register's clock to output (about 105 ps at SS) and leaves about
290 ps, with 5% derate, for up to 290 um of buffered M4 or M6. An access
leaves the LSU request register through the slice decode before the same
wire, so it gets 588 ps.

The slice keeps the rest of the period. From a ``reduce_*`` pin to the queue
register it has about 660 ps, and from an ``access_*`` pin to the access
register about 495 ps, after uncertainty, setup and derate. An output
register has about 430 ps to reach its pin, and the top has about 520 ps of
wire to its landing, credit or barrier register. Flat timing of the engine
checks every boundary path against the real wire.

4 Reset sequence
================

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
through a synchronizer in each domain, and the clocks must run while a reset
is asserted. They can be asserted and released in either order, and each one
alone affects only its own domain. After power-up both must be asserted
until both clocks run, and the SRAM contents are not defined until they have
been written.

The chip must also meet these conditions at a core reset:

- The network's credit counter for the engine is reset by the same
  ``core_rst_n``, so it is zero from the fall of the reset, because the
  engine only posts four credits once the reset ends.
- The LSU abandons every load in flight when ``core_rst_n`` is asserted,
  because no response will come.
- Software treats stores and reduces accepted before the reset as possibly
  unwritten, and a register write crossing at the time of the reset as
  possibly performed twice.

Either reset may be a pulse of any length. After a fabric reset the slave
raises no new request for 7 ``fabric_clk`` edges, which covers a stale
acknowledge from the core for any core period up to 1.5 fabric periods.

The AHB-Lite master may present a transfer as soon as ``fabric_rst_n``
rises, provided its ``ahb_hready`` follows the engine's ``ahb_hreadyout``,
as in a system with one slave. ``ahb_hreadyout`` is low from the first
``fabric_clk`` edge of the reset until the slave's own reset is released. With other slaves on the bus, the
interconnect must pass this wait state to the master. While a core reset is
in progress, accesses to core-domain registers end with ERROR, and ID and
CONFIG remain readable.

Some outputs are gated by a reset synchronizer or a reset port, and the
constraints must time these paths as well as the register paths:

- ``net_in_ready``, ``lsu_req_ready``, ``lsu_rsp_valid``,
  ``lsu_done_valid``, ``net_out_credit_valid`` and ``net_out_done_valid``
  are gated by a second core reset synchronizer, one beside each edge
  (``u_net_port_core_reset_sync``, ``u_lsu_port_core_reset_sync``), whose
  flops are cleared asynchronously through the first one. The path
  therefore starts at ``core_rst_n`` as well as at those flops, and in
  ``test_mode`` it runs straight from ``core_rst_n``.

``test_mode`` and ``scan_en`` must be low in functional operation. With
``test_mode`` high, the reset synchronizers pass the port resets straight
through, so scan test controls the resets directly from the ports.

Sign-off holds ``scan_en`` at 0 in the functional mode and at 1 in shift,
so its own changes are not timed there. The tester must change ``scan_en``
only between shift cycles, with the 10 ns shift period for its tree to
settle before the next edge. The flow bounds the tree at both levels by
the shift mode's test-input budget, 5 ns from the port.

5 Slice views
=============

The slice is hardened once, and the top uses its views as listed below.

=====================  =======================================================
View                   Use at the top
=====================  =======================================================
LEF abstract           placement and routing of the top, with the outline,
                       the pins on the spine-facing edge and obstructions on
                       M1 to M5
Liberty, per corner    top timing during implementation at SS, FF and TT
Netlist                gate-level simulation, flat timing and LVS of the
                       top
SPEF, per corner       flat timing of the top with the slice's own
                       parasitics
SDC                    the slice's own clock, modes and port budgets
GDS                    merged into the top's layout
=====================  =======================================================

Each Liberty view is written in a session with only its own corner loaded,
so the fast view carries the fast clock to output and hold at the top is
not hidden. The top's clock tree is built to the slice clock latency that
the views give.

The north row places the slice as built (R0), with its pins on its south
edge facing the spine. The south row places it mirrored about the x axis
(MX), which turns the pin edge north to face the spine and keeps every SRAM
pin on the west side of its macro. The slice uses no layer above M5, so the
top routes its network buses over the north row and its LSU buses over the
south row on M6 and M7. The ECO revision of the slice keeps the outline,
pins and clock tree of the base, so the top takes its views in place of the
base views with no other change.

6 Supply
========

The slice's grid runs on M1 to M5 and crosses the SRAMs' M4 supply rails
with M5 straps. Its supply pins are those M5 straps. The top's mesh runs on
M8 and M9 and reaches each slice's M5 pins through via stacks over the
slice. The chip feeds the M9 mesh from its own supply.

The static drop limit of 3% per rail is shared between the levels, 1.0% in
the slice and 2.0% at the top, with every SRAM taken at 5 mW at full
activity. The chip's own drop down to the engine's M9 mesh is outside that
3%.

7 Scan
======

The engine has full scan with 66 chains, shifted at 100 MHz on both clocks.
The chains are assigned to the ports as listed below.

==================  =====================  ======  ===========================
Chains              Ports                  Count   Flops per chain
==================  =====================  ======  ===========================
Slice i (0 to 7)    ``scan_in[7i+6:7i]``   7 each  about 540
Top's own           ``scan_in[65:56]``     10      about 540
==================  =====================  ======  ===========================

``scan_out`` follows the same order. Slice i is the slice that
``addr[2:0] = i`` selects. ``scan_en`` selects shift in every scan flop and
enables every clock gate for test. The kit's scan flop has only an inverted
output, so a chain may invert its data, and patterns must be generated from
the stitched netlist. No chain ends on the first stage of a synchronizer.
