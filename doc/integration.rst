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

The block is delivered in two revisions. The base revision leaves to
software the order of a network reduce and a later local store to the same
word, and the ECO revision orders them in the slice (section 8). Both
revisions share the top's layout.

The status of both levels and both revisions, with the current runs and
their figures, is kept in the Status section of the Egersund-BRE README.
The few figures in these notes are from those runs, and each names the run
that measured it.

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
registers are delayed to meet the slices' port registers.

The engine's clock pins are on its west edge, and the slice's ``core_clk`` pin
is in the middle of its spine-facing edge. The chip's tree must reach the
engine's clock pin earlier than the chip registers on the other side of each
port, by the engine's clock latency to its port registers. The hand-off
constraints carry the mean clock arrival of each level's registers at their
own corner, and the top's functional scan ports carry that mean as their delay
(section 10). The port skew of the current top and the spread of its port
registers are given in the Status section of the Egersund-BRE README.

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
| ``test_mode``                      | west   | core_clk    | 588 ps  |         |
+------------------------------------+--------+-------------+---------+---------+
| ``scan_en``, ``scan_in``,          | west   | core_clk    | 0 ps    | 0 ps    |
| ``scan_out``                       |        |             |         |         |
+------------------------------------+--------+-------------+---------+---------+
| ``core_rst_n``, ``fabric_rst_n``   | west   | none        | no      |         |
|                                    |        |             | share   |         |
+------------------------------------+--------+-------------+---------+---------+

``test_mode`` gets 50% of the core period. The two resets are asserted
asynchronously and their assertion has no relation to either clock, so the
constraints time both from the pin with no share outside the engine, and bound
their assertion to 1 ns inside it, from the pin to the reset synchronizers and
to the ready ports that they close. Their release passes a synchronizer and
has no hold relation. The scan ports carry no functional data, so in the
functional mode they get no share outside the engine and their paths need only
fit in one core cycle. In scan shift every port but the resets, which the
tester holds released, gets 50% of 10 ns. The LSU budget of 765 ps leaves
about 400 ps inside the engine on both the request and the load-data paths,
which is why the port registers have no enable mux in front of them.

The current top's results at its ports are given in the Status section of
the Egersund-BRE README.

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

Sign-off of r42 met every slice budget at every corner in both modes, with
setup slack of +15.1 ps at SS and hold slack of +0.9 ps at FF. The slice's
timing views give every input the cells' slew limit of 320 ps, so that the
level above bounds the wires into them. Flat timing of the current top with
this slice is given in the Status section of the Egersund-BRE README.

4 Reset sequence
================

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
through a synchronizer in each domain, and the clocks must run while a reset
is asserted. They can be asserted and released in either order, and each one
alone affects only its own domain. After power-up both must be asserted
until both clocks run, and the SRAM contents are not defined until they have
been written.

Either clock may stop outside reset. The other domain keeps running, ID and
CONFIG are still served, and an access to a core-domain register waits until
``core_clk`` runs.

The chip must also meet these conditions at a core reset:

- The network's credit counter for the engine is reset by the same
  ``core_rst_n``, so it is zero from the fall of the reset, because the
  engine only posts four credits once the reset ends.
- The LSU abandons every load in flight when ``core_rst_n`` is asserted,
  because no response will come.
- Software treats stores and reduces accepted before the reset as possibly
  unwritten. To each word, a later store or reduce from one port is never
  written when an earlier one from that port is not.

A register access that is crossing to the core when a core reset begins is
performed exactly once and ends OKAY. When the core performed it before its
own reset acted, a read returns the register's value from before the reset.
Otherwise the access waits for the reset to end, and a read returns the
value after it. A write never acts twice, and every later access gets its
own register. While a core reset is in progress, a new access to a
core-domain register ends with ERROR, and ID and CONFIG remain readable.

Either reset may be a pulse of any length. After a fabric reset the slave
raises no new request for 7 ``fabric_clk`` edges, which covers a stale
acknowledge from the core for any core period up to 1.5 fabric periods.

The AHB-Lite master may present a transfer as soon as ``fabric_rst_n``
rises, provided its ``ahb_hready`` follows the engine's ``ahb_hreadyout``,
as in a system with one slave. A synchronizer of ``fabric_rst_n`` beside the
pin holds ``ahb_hreadyout`` low from the moment the reset falls, and the
first address phase is taken at the fourth ``fabric_clk`` edge after the
rise (the fifth when the rise falls within the setup or hold window of the
synchronizer's first flop). This holds for a fabric reset of any length,
including a pulse that spans no edge of ``fabric_clk``. With other slaves on
the bus, the interconnect must pass this wait state to the master.

Some outputs are gated by a reset synchronizer or a reset port, and the
constraints must time these paths as well as the register paths:

- ``net_in_ready``, ``lsu_req_ready``, ``lsu_rsp_valid``,
  ``lsu_done_valid``, ``net_out_credit_valid`` and ``net_out_done_valid``
  are gated by second core reset synchronizers placed beside their pins
  (``u_net_port_core_reset_sync``, ``u_lsu_port_core_reset_sync`` and
  ``u_lsu_response_reset_sync``), whose flops are cleared asynchronously
  through the first one. The path therefore starts at ``core_rst_n`` as well
  as at those flops, and in ``test_mode`` it runs straight from
  ``core_rst_n``.
- ``ahb_hreadyout`` is gated by a synchronizer of ``fabric_rst_n`` placed
  beside its pin (``u_ahb_port_reset_sync``), whose flops ``fabric_rst_n``
  clears directly. The path starts at ``fabric_rst_n`` as well as at those
  flops, and in ``test_mode`` it runs straight from ``fabric_rst_n``.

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
not hidden. The views are written without the input driving cell of the
slice's constraints, which the model would otherwise count into every arc.
The top's clock tree is built to the slice clock latency that the views
give.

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

Both levels have one supply, ``VDD`` and ``VSS``. The slice's grid runs on
M1 to M5 and crosses the SRAMs' M4 supply rails with M5 straps, which run
to the die edge and are its supply pins. The top's M6 straps cross every
slice and take its M5 pins, and the top's mesh rises through M7 to M8 and
M9. The M9 straps are the engine's supply pins, and the chip feeds them
from its own supply.

The supply pins and the static drop limit of each level are listed below.
The static drop limit of 3% per rail is shared between the levels, because
their drops add, and every SRAM is taken at 5 mW at full activity.

======  ===================================  ==========
Level   Supply pins                          Drop limit
======  ===================================  ==========
Slice   M5 straps, 0.120 um wide, a pair     1.0%
        every 2.976 um
Engine  M9 straps, 1.6 um wide, a pair       2.0%
        every 21.6 um
======  ===================================  ==========

The static drop of each level, and the run whose sign-off measured it,
are given in the README's Status. The chip's own drop down to the
engine's M9 mesh is outside the 3%.

7 Scan
======

The engine has full scan with 66 chains, shifted at 100 MHz on both clocks.
The chains are assigned to the ports as listed below. The longest chain
of each level as built, and the run that built it, are given in the
README's Status.

==================  =====================  ======
Chains              Ports                  Count
==================  =====================  ======
Slice i (0 to 7)    ``scan_in[7i+6:7i]``   7 each
Top's own           ``scan_in[65:56]``     10
==================  =====================  ======

``scan_out`` follows the same order. Slice i is the slice that
``addr[2:0] = i`` selects. ``scan_en`` selects shift in every scan flop and
enables every clock gate for test. The kit's scan flop has only an inverted
output, so a chain may invert its data, and patterns must be generated from
the stitched netlist. No chain ends on the first stage of a synchronizer.
The top's chains 56 and 57 each pass a lockup latch where they change from
one clock to the other. The chain files of the hand-off list every chain's
flops in order from scan input to scan output, without the lockup latches.

The project's scan shift simulation passes a pattern through every chain
of the final slice and of the final top of the runs that the README's
Status names.

8 Revisions
===========

The ECO revision adds a hold term to the slice. A local store that meets a
reduce of the same word in the slice's read-modify-write pipeline waits
until the reduce has written, where the base revision loses the store
(Egersund-BRE Specification, section 12). The top, the slice's outline,
pins, macros, supply grid and clock tree are the same in both revisions,
so the top takes the ECO slice's views in place of the base views and is
not rebuilt.

The ordering at the engine's ports differs in one row of the Egersund-BRE
Interface Specification, section 5.2. For a store accepted at edge j and a
reduce accepted at edge k, with ``d = j - k`` and h the half of the flit
that holds the word, the row reads as follows.

+-------------------------+----------------------------------------+----------------------------+
| Requests to one word    | Base                                   | ECO                        |
+=========================+========================================+============================+
| Store and reduce,       | the store is lost, and the word ends   | the store's value is final |
| 3 + h <= d <= 6 + h     | as the earlier value combined with the |                            |
| (3 + 2h <= d <= 7 + 2h  | reduce's operand                       |                            |
| at 2 lanes)             |                                        |                            |
+-------------------------+----------------------------------------+----------------------------+

At 4 lanes and d = 7, a store of both halves meets the reduce's writes of
both words on its sub-banks and writes after them, so in the base revision
too its value is final in both halves. A store of half 1 alone at d = 7 is
lost in the base revision. In the ECO revision a load behind a matched store
can return up to 5 cycles later than in the base (6 at 2 lanes).

9 Estimates
===========

The SRAM (``fakeram_256x128``) has a timing view at the typical corner only,
which the constraints derate by 10% either way at every corner. Its delays
enter every timing figure of the slice, the slice's Liberty views and, through
them, the timing of the top, so all of those are estimates. The figures most
exposed are the SRAM's own paths. In the project's ECO-room check of r42,
setup slack at SS was 265.3 ps on the SRAM address path, and the R stage
starts at the SRAM's read output.

The SRAM has no power view beyond that typical model, and the static drop
takes each SRAM at 5 mW. The power of the slice and of the engine at the
workload, given in the README's Status, and the drops of section 6
therefore rest on assumed SRAM figures and are estimates as well.

10 Hand-off files
=================

``make handoff`` collects both revisions into ``build/handoff/base`` and
``build/handoff/eco``. It first brings each level up to date, so a level
whose sources have changed since its last build is rebuilt, which takes
hours at the top. ``make handoff-base`` and ``make handoff-eco`` make one
revision each. Every folder holds the files listed below, in which LEVEL is
``bre_slice`` or ``bre_engine``, MODE is ``func`` or ``shift``, and CORNER
is SS, TT or FF.

==============================  ===========================================
File                            Content
==============================  ===========================================
``LEVEL.odb``                   final OpenROAD database, with fill
``LEVEL.gds``                   final layout, the top with its slices
                                merged in
``LEVEL.v``                     final netlist, scan chains and clock tree
                                included, fill left out
``LEVEL_chains.txt``            scan chains, one line each, flops in shift
                                order
``LEVEL_CORNER.spef``           parasitics of the routed level
``LEVEL_MODE_CORNER.sdc``       constraints of one mode, written flat
``bre_slice.lef``               abstract of the slice
``bre_slice_CORNER.lib``        timing model of the slice
``SHA256SUMS``                  checksums of the files above
==============================  ===========================================

The files of each revision come from the build folders listed below. The
top's files are the same in both revisions, apart from its GDS and its
constraints.

============================  ============================  ==============================
Files                         Base                          ECO
============================  ============================  ==============================
Slice database, GDS, netlist  ``build/bre_slice/final``     ``build/bre_slice_eco/final``
Slice abstract and models     ``build/bre_slice/views``     ``build/bre_slice_eco/views``
Slice parasitics              ``build/bre_slice``           ``build/bre_slice_eco``
Top database and netlist      ``build/bre_engine/final``    ``build/bre_engine/final``
Top GDS                       ``build/bre_engine/final``    the base top's DEF streamed
                                                            again with the ECO slice's GDS
Top parasitics                ``build/bre_engine``          ``build/bre_engine``
Top constraints               timed with the base slice's   timed with the ECO slice's
                              models                        models
============================  ============================  ==============================

The parasitics are those of the flow's extraction after its ECO stage,
from which fill adds nothing. ASAP7's extraction rules hold a single
process corner, so the three SPEF files of a level carry the same
parasitics. The SDC files are the level's own constraints as sign-off
reads them, with ``scan_en`` held by case analysis. Times are in ps and
capacitances in fF, as in the ASAP7 Liberty. The port budgets count from
the mean clock arrival of the level's registers at the file's corner, so
the inputs and outputs refer to a register's clock pin near that mean
(``-reference_pin``), and the top's functional scan ports carry that mean
as a number. Each file therefore belongs to its corner.

The hand-off carries the layouts of whatever runs the build folder holds
for the current sources.
