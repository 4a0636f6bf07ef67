.. ===========================================================================
.. design_review.rst
.. Architecture review findings, fixes and covering tests
.. ===========================================================================

===========================
Egersund-BRE Design Review
===========================

1 Findings
==========

The architecture of the engine was reviewed before design work by working
concrete cases through it: area and pins against the floorplan, timing
budgets across boundaries and corners, clocks, resets and power, and the
design's own hazards. Serious findings break a function or miss a target.
Lesser findings are wrong figures or outcomes left undefined. Every finding
is fixed in the Egersund-BRE Specification.

The findings are listed below with the failing case, the severity, the fix
and the test or run that covers each. Tests are runs of the top-level
testbench.

+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| ID  | Failing case                             | Severity | Fix                                  | Covered by            |
+=====+==========================================+==========+======================================+=======================+
| D1  | A store waits in slice 3 behind a load   | serious  | A store-pending bit per sub-bank in  | ``+test=hazards``,    |
|     | that has no response credit, and a       |          | ``bre_access``. A reduce to a        | ``+test=ordering``    |
|     | reduce to its word is at the queue head. |          | sub-bank with a pending store is     |                       |
|     | The reduce issues and reads the old      |          | held at I until the store has        |                       |
|     | word, the store writes, and the reduce   |          | written, and the port window of      |                       |
|     | then writes over it. The store is lost,  |          | store and reduce is stated.          |                       |
|     | or in the ECO the reduce is lost after   |          |                                      |                       |
|     | its barrier counted it.                  |          |                                      |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| D2  | A reduce stream with g[0] fixed reads    | serious  | A waiting LSU access blocks reduce   | ``+test=hazards``     |
|     | sub-banks 0 and 1 in turn, so one of the |          | issue to its sub-banks, so it waits  |                       |
|     | pair is written every cycle and a        |          | at most five cycles once its         |                       |
|     | two-word load to it never wins.          |          | response buffer has room.            |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| D3  | A load to slice 0 loses a cycle to a W   | serious  | One landing register per slice at    | ``+test=hazards``     |
|     | write, and a load to slice 1 reaches the |          | the first merge level. A slice sends |                       |
|     | shared merge register in the same cycle. |          | a response only with the credit for  |                       |
|     | With no ready across the boundary one    |          | its landing register, and the        |                       |
|     | response is lost or returned twice.      |          | latency stays six cycles.            |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| D4  | 76 words of a remote tile are applied    | serious  | Signed 22-bit count, decrements      | ``+test=barriers``    |
|     | before the local arm of 4096 bytes. If   |          | always applied, the arm adds its     |                       |
|     | the arm loads the count, or unarmed      |          | count, completion when armed and at  |                       |
|     | decrements are dropped, the count ends   |          | zero. A pending bit per barrier and  |                       |
|     | at +1216 and ``lsu_done`` never comes.   |          | output posts every completion of one |                       |
|     |                                          |          | cycle.                               |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| D5  | ``core_rst_n`` falls mid-cycle, and the  | serious  | The synchronizer output, asserted    | ``+test=reset_core``  |
|     | registered readies stay high until the   |          | asynchronously, forces               |                       |
|     | next edge, where a flit or a load is     |          | ``net_in_ready`` and                 |                       |
|     | taken while the buffers are cleared.     |          | ``lsu_req_ready`` low. Transfers     |                       |
|     |                                          |          | accepted before the reset are        |                       |
|     |                                          |          | discarded, as specified, and clock   |                       |
|     |                                          |          | gate enables include the reset.      |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| D6  | The fabric copy of the core reset clears | serious  | ERROR is decided once, in the        | ``+test=ahb``         |
|     | 2 to 3 fabric cycles after release, so   |          | address phase, from the synchronized |                       |
|     | an access in that window ends with       |          | copy, whose release is stated in     |                       |
|     | ERROR, and a short core reset can be     |          | fabric cycles. A crossing in flight  |                       |
|     | missed. A stale acknowledge after a      |          | waits for the core and completes.    |                       |
|     | fabric reset can complete a new request. |          | The acknowledge synchronizer has no  |                       |
|     |                                          |          | reset, and a new request waits for   |                       |
|     |                                          |          | the acknowledge to be low.           |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| D7  | Stage A3 held leading-zero count,        | serious  | A2 adds with leading-zero            | sign-off of r15:      |
|     | normalize shift, round increment and     |          | anticipation and normalizes. A3      | setup met after the   |
|     | pack, about 26 gates against the 18 that |          | rounds by selecting the sum or the   | ECO stage,            |
|     | fit at SS, and missed setup by 300 to    |          | sum plus one, adjusts the exponent   | ``+test=arith``       |
|     | 450 ps.                                  |          | and packs.                           |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| D8  | The slice outline left out about 3,300   | serious  | The slice is 137 um by 128 um and    | floorplan check in    |
|     | scan flops, so 130 um by 128 um was 53   |          | the top 580 um by 315 um, corrected  | CI, outline target at |
|     | to 56% utilized.                         |          | from the first synthesis, with room  | RTL freeze            |
|     |                                          |          | for hold buffers on the SRAM inputs. |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| D9  | A full match of the store's word against | serious  | Match on sub-bank and the low four   | ``+test=ordering`` of |
|     | R to W takes 65 to 72 cells, and         |          | row bits against R to A3 only, about | the ECO testbench;    |
|     | steering the store into the existing     |          | 35 gates and 2 flops joined through  | ECO run, open         |
|     | comparators costs about 65 ps on the     |          | one gate at the end of the path. The |                       |
|     | tight path, beyond the ECO's 60 cells    |          | base keeps each stage's sub-bank and |                       |
|     | and its slack reserve.                   |          | row beside ``bre_issue``, about 10%  |                       |
|     |                                          |          | free sites and 60 ps of slack.       |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| L1  | A read-to-write distance of four would   | lesser   | Distance of five kept. The tile      | ``+test=workload``    |
|     | put every read of a sequential stream on |          | figure is measured with no LSU       |                       |
|     | the sub-bank being written. With five, a |          | traffic.                             |                       |
|     | one-cycle bubble costs a second cycle    |          |                                      |                       |
|     | once.                                    |          |                                      |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| L2  | Credit counts were not stated against    | lesser   | Each count is stated with its loop,  | ``+test=random``,     |
|     | their loops, and their state after a     |          | and a core reset sets every counter  | ``+test=reset_core``  |
|     | core reset was not defined.              |          | to full.                             |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| L3  | Unused opcodes, unused request kinds and | lesser   | Each has a defined outcome and an    | ``+test=unused``      |
|     | arm counts that are not a multiple of 16 |          | ERROR bit.                           |                       |
|     | had no defined outcome.                  |          |                                      |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| L4  | The LSU input path through an enable mux | lesser   | Inputs are captured without an       | placed timing of the  |
|     | came to about 1,240 ps, beyond the       |          | enable mux into a two-entry skid     | top, port budgets     |
|     | period.                                  |          | register, and ``lsu_req_ready``      |                       |
|     |                                          |          | comes from a flop.                   |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| L5  | The ingress margin was given as 600 ps   | lesser   | Corrected to about 550 ps and about  | placed timing of the  |
|     | and the R stage as 850 ps.               |          | 800 ps.                              | top and the slice     |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+

2 RTL findings
==============

The RTL was reviewed in the same way against the Egersund-BRE Interface
Specification. The faults it found are fixed in the RTL, and the weaknesses
that remain are stated in the specifications. They are listed below in the
same form.

+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| ID  | Failing case                             | Severity | Fix                                  | Covered by            |
+=====+==========================================+==========+======================================+=======================+
| R1  | A flit with an unused opcode reaches the | lesser   | ERROR_ADDR also captures the address | ``+test=unused``, no  |
|     | registers in the same core cycle as a    |          | when the write clears bit 0 in the   | directed test of the  |
|     | write that clears ERROR bit 0. The bit   |          | same cycle.                          | same cycle            |
|     | stays set, but ERROR_ADDR kept the       |          |                                      |                       |
|     | address of the older flit.               |          |                                      |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| R2  | STATUS busy fell one cycle before the    | lesser   | Busy also covers the egress          | ``+test=ahb``, no     |
|     | last ``net_out_done`` post, because it   |          | completion register.                 | directed test of the  |
|     | left out the egress register.            |          |                                      | last cycle            |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| R3  | A fabric reset that spans no             | lesser   | After a fabric reset the slave       | ``+test=reset_fabric``|
|     | ``fabric_clk`` edge comes just after the |          | raises no request for 7 fabric       | (S4)                  |
|     | slave raised a request. The core's       |          | cycles (S4), which replaced the      |                       |
|     | acknowledge of the abandoned request can |          | minimum reset length of four         |                       |
|     | rise only about 0.4 ns before the        |          | ``fabric_clk`` edges first given     |                       |
|     | slave first samples it for a new         |          | here.                                |                       |
|     | request, and a later rise would complete |          |                                      |                       |
|     | the new request with no core access.     |          |                                      |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| R4  | Barrier 0 is armed with 0 bytes in every | lesser   | None in the RTL. The order and the   | analysis only         |
|     | cycle and completes in every cycle. A    |          | bound of 2n cycles for barrier n,    |                       |
|     | pending completion of barrier 5 is not   |          | once no lower barrier is armed       |                       |
|     | posted on either output for as long as   |          | again, are stated in the             |                       |
|     | that goes on, because the lowest pending |          | specification.                       |                       |
|     | barrier is posted first.                 |          |                                      |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| R5  | ``core_rst_n`` falls while the LSU       | serious  | The skid register and the ingress    | ``+test=reset_core``  |
|     | offers a store, which it withdraws       |          | buffer load an entry only when       | (a store and a flit   |
|     | during the reset. ``lsu_req_ready`` is   |          | ``lsu_req_ready`` or                 | offered from edge 1,  |
|     | already low, but the skid register's     |          | ``net_in_ready`` itself is high,     | 2 or 3 after falls at |
|     | clock gates followed its internal ready, |          | which includes the asynchronous      | five phases of the    |
|     | which stays high for two edges. The      |          | close.                               | cycle)                |
|     | store was taken at the first or second   |          |                                      |                       |
|     | edge and written one edge before its     |          |                                      |                       |
|     | slice was reset, so a word changed that  |          |                                      |                       |
|     | no accepted store wrote. A flit was      |          |                                      |                       |
|     | taken the same way and reached its       |          |                                      |                       |
|     | slice's queue, where only the slice      |          |                                      |                       |
|     | reset stopped it.                        |          |                                      |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+

3 Open items
============

The ECO's RTL and testbench are done, and the term synthesizes to 45 gates
and 2 flops, above the plan's 35 gates but within the 60 cells allowed. The
ECO run has not been made, so D9 is open until the run shows its added and
moved cells within the limits and the ECO revision passes sign-off at both
levels. No run yet forces the exact cycle of R1 or R2.

The fix of D7 is now whole in the RTL. A2 adds through a prefix carry
tree and forms the rounded significand beside the normalize shift, and A3
only selects and packs. In the slice's synthesized netlist at SS the A3
path fell from 30 gate levels (1318 ps) to 9 (419 ps), and the slice grew
from 20,792 to 23,511 cells.

D8's outlines were corrected again at RTL freeze: the slice is 141.696 um
by 133.920 um from its synthesized netlist at 52%, and the top 609.552 um
by 345.600 um, whose spine grew to 64.8 um after the top's global route
overflowed along it (run r12).

Five slice mutants and three top mutants survive the benches. None of
them changes an output in the functional mode, so each is answered by an
equivalence proof (``tests/equivalence/run.sh``) instead of a test. A proof
joins the design and the mutant in a miter with ``test_mode`` and
``scan_en`` held low, turns every clock gate into an enable, starts both
copies from zeros with a core reset in the first cycle, and runs ABC's
``dprove`` on every output. An undecided proof fails. Four
cases are mutants that do change outputs and must come out different:
reduce issue stopped (``slice_issue_stopped``), lane 1's A3 enable stuck
at 0 (``slice_lane1_a3_stopped``), sub-bank 1's enable stuck at 0
(``slice_sram_disabled``) and a second operand register loaded only in
reset (``slice_operand_copy_in_reset``).

The survivors and their proofs are listed below. The top's BF16 and
new-operand mutants lie in slice 2, so they are proved on the slice, whose
equivalence holds for any inputs and therefore also where it is placed.

+---------+-----------------------------------------+----------------------------+--------------+
| Level   | Mutant                                  | Case                       | Result       |
+=========+=========================================+============================+==============+
| slice   | ``!(second_full && inflight_valid)``    | ``slice_load_room``        | equivalent   |
|         | stuck at 1 in the response room         |                            |              |
+---------+-----------------------------------------+----------------------------+--------------+
| slice   | ``rst_n`` inverted in lane 2's A3       | ``slice_lane2_a3_enable``  | equivalent   |
|         | enable                                  |                            |              |
+---------+-----------------------------------------+----------------------------+--------------+
| slice   | lane 1's A3 enable stuck at 1           | ``slice_lane1_a3_enable``  | equivalent   |
+---------+-----------------------------------------+----------------------------+--------------+
| slice   | ``!rst_n`` stuck at 1 in the issue      | ``slice_a2_enable``        | equivalent   |
|         | logic's A2 enable                       |                            |              |
+---------+-----------------------------------------+----------------------------+--------------+
| slice   | sub-bank 1 enabled in every cycle       | ``slice_sram_enable``      | equivalent   |
+---------+-----------------------------------------+----------------------------+--------------+
| top     | first stage of the LSU port's reset     | ``engine_lsu_port_open``   | equivalent   |
|         | synchronizer stuck at 1                 |                            |              |
+---------+-----------------------------------------+----------------------------+--------------+
| top     | BF16 window underflow of the            | ``slice_bf16_window``      | equivalent   |
|         | ``total[WIDTH-2]`` case stuck at 0      |                            |              |
+---------+-----------------------------------------+----------------------------+--------------+
| top     | ``!rst_n`` stuck at 0 in the            | ``slice_new_enable_lane0`` | equivalent   |
|         | new-operand enable                      | to ``_lane3``              | in 4 steps   |
+---------+-----------------------------------------+----------------------------+--------------+

Each proof rests on the reasons below. The room term is redundant, because
a load is granted only with room, so the second entry and a load in flight
never hold together. The A3 result register, the A2 row and barrier
registers and the idle sub-bank reads only load values that nothing reads
before the next valid load. The synchronized core reset is low for at
least two edges, so the LSU port can open one edge early only after the
top reset has cleared the ready and event registers behind it. The BF16 term is selected
only when both exponents are zero, and the flushed sum is then zero.

The new-operand mutant holds the operand register through a reset, and the
lanes then load different values during the reset. Every stage is loaded
again before its result is written, but ``dprove`` finds no invariant for
four lanes of two copies within 360 s. The mutant is therefore proved in
four steps. Each step compares two versions of the slice that hold a
second operand register, loaded as in the mutant, and lets one more lane
read it, so only that lane is kept. The first version is the design with
an unread register and the last is the mutant with an unread register.

The proofs leave some things out. Each copy starts from zeros rather than
from any equal state. The SRAM is replaced by free read data that both
copies share when they read one address in one cycle, and idle cycles give
both the same word, as the simulation model does. Instances outside
the mutant's reach are cut, with their outputs shared and their inputs
compared, so a mutant that reaches one shows as a difference. At the top
the resets change once per core cycle, so a reset pulse between two edges
is taken as a pulse over one edge.

The bench holds the first LSU ready to the sixth edge wherever the reset
rises at least a tenth of a period from a clock edge, as the interface
states.

The top passes its reset to each slice through registers without an
asynchronous clear, so for the first edges after power-up a slice's reset
input can stand high while its state is still random. The slices'
assertions are gated by that input, and in sign-off's netlist runs, which
start from random values, they fired at the first edge. The bench holds
assertions off from power-up until the reset has been low for 14 core
cycles; an assertion that fails in that window is not reported. The
bench's own checks of the ports are not assertions and start two edges
after the reset falls, as before.

A later change to the architecture is reviewed in the same way and added
to these tables.

4 Second review
===============

The reset and credit behavior at the top was reviewed again in the same way.
Each case below held for the plan, and the fix is now in the RTL and the
specifications.

+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| ID  | Failing case                             | Severity | Fix                                  | Covered by            |
+=====+==========================================+==========+======================================+=======================+
| S1  | ``core_rst_n`` falls just before an      | serious  | The synchronizer output only closes  | ``+test=reset_core``  |
|     | edge. The synchronizer output, used as   |          | the ports and event outputs. Every   | (six offsets and      |
|     | the synchronous reset of every top flop, |          | top flop and clock gate takes a copy | lengths), and by      |
|     | reaches some flops in time and others    |          | delayed by two flops, so all are     | construction          |
|     | one edge later. The skid register's read |          | cleared at one edge, and the slices  |                       |
|     | pointer clears but its count does not,   |          | a registered copy of that. Ports     |                       |
|     | an old finished store is sent again, and |          | open at the edge at which the slices |                       |
|     | the slice writes it over a reduced word. |          | leave reset.                         |                       |
|     | Clock gate enables can give short        |          |                                      |                       |
|     | pulses.                                  |          |                                      |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| S2  | A master that leaves reset with          | serious  | ``ahb_hreadyout`` is low while the   | ``+test=reset_fabric``|
|     | ``fabric_rst_n`` presents a write at     |          | slave is in reset, until its own     |                       |
|     | once. The slave is still in reset for    |          | reset is released, so the            |                       |
|     | two edges, answers ready, and ignores    |          | transfer waits in its address phase. |                       |
|     | the write.                               |          |                                      |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| S3  | A core reset alone empties the ingress   | lesser   | The network's counter is in the core | ``+test=reset_core``  |
|     | buffer. The unit, start and return point |          | reset domain and is cleared by       | (paced network)       |
|     | of the network's credits were not        |          | ``core_rst_n``. The engine posts     |                       |
|     | defined, nor how the network learns of   |          | nothing from the fall of the reset   |                       |
|     | the reset.                               |          | and then 4 once, so the network ends |                       |
|     |                                          |          | with exactly 4.                      |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+
| S4  | A fabric reset shorter than a crossing   | serious  | After a fabric reset the slave       | ``+test=reset_fabric``|
|     | round trip. The core's acknowledge of    |          | raises no request for 7 fabric       | (core at the fabric   |
|     | the abandoned read completes the next    |          | cycles, which covers a core period   | period in half of the |
|     | read, which returns the old data, or     |          | up to 1.5 fabric periods. This       | pulses)               |
|     | counts a write done before the core has  |          | replaces the minimum reset length    |                       |
|     | seen it.                                 |          | of R3.                               |                       |
+-----+------------------------------------------+----------+--------------------------------------+-----------------------+

The fix of S1 first left the ports' entries clocked by the internal ready,
so a store presented while ``lsu_req_ready`` was already low could still be
written in the edges before the delayed reset acts. R5 removes that case. A
race between flops cannot be shown in RTL simulation, so the fix of S1 rests
on its construction and the run shows that nothing is lost or duplicated
around it.
