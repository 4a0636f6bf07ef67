.. ===========================================================================
.. specification.rst
.. Egersund-BRE architecture, pipelines, floorplan and budgets
.. ===========================================================================

==========================
Egersund-BRE Specification
==========================

1 Design
========

Egersund-BRE is the bulk-reduction engine of one SM's shared memory. Other
SMs of a thread-block cluster stream tiles into this shared memory as
asynchronous reduce operations, and adders beside the banks apply each one as
a read-modify-write. The engine also serves the SM's own load/store unit
(LSU), counts the bytes that each of 16 barriers expects, and posts
completion to the LSU and to the network. A 32-bit AHB-Lite port on a
separate clock gives access to status and error registers.

Storage is 128 KB in 32 single-port SRAMs of 256 words by 128 bits (the
ASAP7 macro ``fakeram_256x128``), four in each of eight bank slices. The
engine is built in ASAP7 and runs at 850 MHz at the slow corner.

The main figures of the design are listed below.

=============================  ================================================
Item                           Value
=============================  ================================================
Storage                        128 KB, 8 slices of 4 sub-banks
Flit                           32 bytes (two 16-byte words)
Reduce operations              FP32 add, paired BF16 add, INT32 add, min, max
Adder lanes per slice          4 (``LANES``), one 16-byte word per cycle
Tile throughput                one flit per cycle
Local load latency             6 core cycles, port to port, uncontended
Same-word reduce loop          3 cycles (at most 4 allowed)
Barriers                       16, signed 22-bit byte counts
Core clock                     850 MHz (1.176 ns), SS 0.63 V 100 C
Fabric clock                   500 MHz, asynchronous to the core clock
Cells, estimate                17,000 at the top, 25,000 per slice
=============================  ================================================

2 Levels and names
==================

The design has two levels, and the slice is hardened once and placed eight
times. The names in the next table are used unchanged in the RTL, the
constraints, the flow and the sign-off configurations.

====================  ============  ======  =============  ================
Level                 Module        Copies  Cell estimate  Cell ceiling
====================  ============  ======  =============  ================
Top                   bre_engine    1       17,000         34,000
Bank slice partition  bre_slice     8       25,000         50,000
====================  ============  ======  =============  ================

The ECO revision is signed off as ``bre_slice_eco`` and ``bre_engine_eco``
against the same limits as the base, with its frozen objects listed in its
own configuration.

Shared constants are in the package ``bre_pkg``. The size parameter
``LANES`` (adder lanes per slice) is 4. The RTL supports 2 and 4, because a
128-bit word holds four 32-bit elements, and the value is set once in the
package and never overridden at an instance.

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``bre_sram``, ``bre_clock_gate`` (kit cell ``ICGx1_ASAP7_75t_R``,
test enable from ``scan_en``), ``bre_sync`` (two flops, no reset) and
``bre_reset_sync`` (asynchronous assertion, two-flop release, bypass in test
mode).

3 Clocks, resets and modes
==========================

The two clocks are asynchronous to each other. They are listed below with
their periods in each mode.

==============  ====================  ============  ==========================
Clock           Functional period     Shift period  Clocks
==============  ====================  ============  ==========================
``core_clk``    1.176 ns (850 MHz)    10 ns         every unit but the AHB-Lite
                                                    slave
``fabric_clk``  2.0 ns (500 MHz)      10 ns         AHB-Lite slave and its side
                                                    of the crossing
==============  ====================  ============  ==========================

The sign-off modes are ``func`` (main mode) and ``shift``. Clock uncertainty
is 30 ps for setup and 8 ps for hold in both modes. Setup binds at SS
(0.63 V, 100 C), and hold is checked at SS and FF. Timing uses 5% on-chip
variation on cells and nets, and the SRAM, which has only a typical view, is
derated by 10%.

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
through a ``bre_reset_sync`` in each domain at the top. Apart from those
synchronizers every flop has a synchronous reset or none, because no ASAP7
scan flop has an asynchronous reset.

The core synchronizer's output falls at any time in the cycle, so it drives
no flop's reset. It passes through two more flops (a ``bre_sync``) to give
``top_reset_n``, which asserts and releases at an edge and is the reset of
every other top flop and the reset term of every clock gate enable. Each
slice receives ``top_reset_n`` through its own register and uses it as a
synchronous reset, one edge after the top. The core synchronizer's output
also clears three more ``bre_reset_sync``, each placed beside the output
pins that it closes from the moment ``core_rst_n`` falls until the edge at
which ``top_reset_n`` is released. They are listed in the following table.

=================================  =============================================
Synchronizer                       Outputs closed
=================================  =============================================
``u_net_port_core_reset_sync``     ``net_in_ready``, ``net_out_credit_valid``,
                                   ``net_out_done_valid``
``u_lsu_port_core_reset_sync``     ``lsu_req_ready``, ``lsu_done_valid``
``u_lsu_response_reset_sync``      ``lsu_rsp_valid``
=================================  =============================================

The three release at the same edge. ``lsu_rsp_valid`` lies 113 um east of
the other two LSU outputs, and one flop with its buffer and test-mode gate
could not reach all three within the LSU budget. The ready registers rise
one edge after the release, so the first transfer is accepted at the edge
at which the slices leave reset.

A core reset alone clears the queues, buffers, pipelines and barriers, and
sets every credit counter to full. Flits in the ingress buffer are
discarded, and the network's counter for the engine, which the same
``core_rst_n`` clears, receives the whole buffer back as one post of 4 once
the reset ends. SRAM contents are kept through a core reset and are not
defined after power-up. A fabric reset alone returns the AHB-Lite slave to
idle while the core keeps running. A fourth ``bre_reset_sync`` of
``fabric_rst_n`` (``u_ahb_port_reset_sync``), placed beside
``ahb_hreadyout``, holds that pin low from the moment ``fabric_rst_n``
falls, so that even a pulse that spans no edge of ``fabric_clk`` holds off
the next address phase. The slave raises no request for 7 fabric cycles
after its reset is released, so that the core's acknowledge of an
abandoned request cannot complete a new one. A core reset keeps the
crossing's acknowledge up until the request that it answers has fallen,
so that an access is never performed twice. The behavior
of each port during and after each reset is given in the Egersund-BRE
Interface Specification, section 6.

Full scan uses ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` at
both levels. The ports are declared in the RTL with outputs tied low until
the flow stitches the chains. With ``test_mode`` high the reset
synchronizers pass the port resets directly. The chain counts follow from a
length of at most about 600 flops. A slice has about 3,750 flops, so it has
7 chains of about 540. The top has 10 chains of its own, about 540 flops
each for its 5,400 flops, and the engine carries 8 x 7 + 10 = 66 at its
ports. No chain ends on the first stage of a
synchronizer.

3.1 Clock distribution
----------------------

Each level has one clock tree for its gated and free registers, and the
trees are planned so that registers that talk across the slice boundary
see the same clock. In the slice, every register and SRAM clock pin must
stand within 30 um of the buffer that drives it, and each SRAM clock pin
hangs on a buffer placed at the pin. The slice's timing model carries
the clock insertion delay of its port registers, and the top balances
against it. The tree targets are given in the following table, at SS
with 5% on-chip variation.

==================================================  =====================
Target                                              Limit
==================================================  =====================
Slice, spread of register clock arrivals            58.8 ps (5% of the
                                                    period)
Slice, insertion delay to any register              350 ps
Slice, SRAM clock arrival                           0 to 50 ps before the
                                                    registers' mean
Slice, distance from a sink to its driving buffer   30 um
Top, spread of the eight slice clock pins           10 ps
Top, registers' mean against the slices' port       25 ps
registers
Top, each interface's port registers against the    35 ps early to 10 ps
mean of their clock's registers                     late
==================================================  =====================

The SRAM is clocked slightly early on purpose, because its inputs need 50 ps of
hold at every corner, and its read data then reaches the R stage sooner.

The core clock enters the top on the west edge. A trunk of repeaters at
most 150 um apart takes it along the spine to the spine's centre, from
where a symmetric tree drives the eight slice clock pins. The tree halves
the pin columns at each level along the spine's middle and then turns
north and south to the pins, so that every pin sits behind the same
buffers and the same length of wire (four buffers and about 260 um). The
top's own registers hang on the port through a tree of their own. The
side that comes early, the slices' port registers (pin arrival plus the
slice model's insertion delay) or the top's registers, is delayed by
buffers in series at its root. Each interface's port registers are then
brought into the window of the table by moving their clock gate or leaf
buffer up the tree or by a buffer ahead of an early leaf. Hold repair at
the top gives each load of a delay cell on a path with less than 100 ps
of setup slack a copy of its own, because a delay cell with several
loads is slow on the setup side.

4 Address map
=============

Every request carries a 12-bit flit address ``addr[11:0]``, and the byte
address of the flit is ``addr`` x 32. The low three bits select the slice, so
consecutive flits rotate over all eight slices. The remaining nine bits
``g = addr[11:3]`` form the slice address that is sent to the slice.

The fields of the flit address are these.

================  ==========  ================================================
Field             Bits        Use
================  ==========  ================================================
Slice             addr[2:0]   one of 8 slices
Slice address g   addr[11:3]  sent to the slice as ``reduce_addr`` or
                              ``access_addr``
SRAM row          g[8:1]      row in each of the flit's two sub-banks
Sub-bank select   g[0]        with the half h, sub-bank ``{g[0], h}``
================  ==========  ================================================

A flit is two 16-byte words. Half 0 is ``data[127:0]`` and half 1 is
``data[255:128]``. Half h of the flit is stored in sub-bank ``{g[0], h}``
(index 0 to 3), so the two words of a flit are always in different SRAMs.
Within a word, element i of four is ``bits[32i+31:32i]``.

5 Units
=======

5.1 Top
-------

The top contains the shared logic on the spine. Its units are listed below.

=====================  =======================================================
Unit                   Function
=====================  =======================================================
``bre_ingress``        4-entry flit buffer written straight from the port,
                       ``net_in_ready`` from a register
``bre_crossbar``       slice decode, credit counter per slice and path, flit
                       broadcast register per slice row, access decode
``bre_lsu_port``       2-entry request skid register without an enable mux,
                       arm decode, landing register per slice, two-level
                       round-robin response merge
``bre_barriers``       16 transaction-count barriers and their pending
                       completions
``bre_egress``         credit and completion egress to the network
``bre_ahb_regs``       AHB-Lite slave on ``fabric_clk`` and the register file
``bre_cdc``            four-phase request and acknowledge crossing to the
                       core-domain registers
=====================  =======================================================

5.2 Slice
---------

Each slice contains four sub-banks and the read-modify-write pipeline that
serves them. Its units are listed below.

=====================  =======================================================
Unit                   Function
=====================  =======================================================
``bre_request_queue``  4-entry queue of network flits, registered head word,
                       one credit per freed entry
``bre_access``         2-entry buffer of LSU loads and stores, one credit per
                       freed entry, store-pending bit per sub-bank
``bre_issue``          sub-bank arbitration, same-word hazard detection, hold
                       and forwarding control
``bre_lane``           ``LANES`` copies, each one 32-bit element per cycle in
                       three stages
``bre_response``       2-entry load response buffer, sent only with the
                       credit for the slice's landing register at the top
``bre_sram``           four sub-banks of 256 x 128 bits
=====================  =======================================================

5.3 Sub-bank arbitration
------------------------

Every sub-bank takes one access per cycle. The W-stage write has priority,
then an LSU access, then a reduce issue from the queue. A loser waits in its
own register. A waiting LSU access also blocks reduce issue to its
sub-banks, so it waits at most five cycles for the writes already in the
pipeline. A load at the head of the access buffer raises no claim while the
response buffer has no room for it, and reduces keep issuing to its
sub-banks in that time, so the five cycles count from the cycle in which the
response buffer has room. A store in the access buffer sets the pending bit
of each sub-bank that it writes, and a reduce to such a sub-bank is held at
I until the store has written. The bit is set when the store enters the
buffer and cleared when its words have been written.

5.4 Credits
-----------

Every buffer that is fed across a register boundary is guarded by a credit
counter at its sender. A core reset sets each counter to full. The following
table gives each count against the length of its loop, which is the number
of cycles from the edge at which the sender uses a credit to the first edge
at which a transfer can use the same credit again. The return time is
counted from the edge at which the buffer samples the transfer to the edge
at which the sender samples the credit.

===================  =====  ==========  ======  =====  =======================
Buffer               Count  Counter at  Return  Loop   Rate sustained
===================  =====  ==========  ======  =====  =======================
Ingress buffer       4      network     2       4      one flit per cycle
Slice request queue  4      crossbar    5       7      4 flits per 7 cycles
Slice access buffer  2      crossbar    2       3      2 accesses per 3 cycles
Landing register     1      slice       2       4      one response per 4
                                                       cycles
===================  =====  ==========  ======  =====  =======================

A queue entry is freed when the second word of its flit leaves the R stage,
because R reads the operand from the entry. The queue credit therefore
returns 5 cycles after the slice samples ``reduce_valid``, and the crossbar
sends again with it 2 cycles later. Four credits in 7 cycles carry 0.57 flit
per cycle, above the 0.5 flit per cycle that a slice applies at 4 lanes.

The ingress credit of a flit accepted at edge k is sampled by the network at
k+2 when the flit leaves the buffer at once. The loop of four cycles holds
for a network that counts the credit at that edge and raises valid for the
next flit from the following edge. An access credit is sampled by the
crossbar 2 cycles after the slice samples ``access_valid``. The landing
register's credit reaches the slice 2 cycles after the slice's response is
sampled, and a waiting response leaves 2 cycles after the credit, so one
slice returns at most one load every four cycles. A sequential load stream
rotates over the eight slices, so the port still returns one load per
cycle.

6 Pipelines
===========

6.1 Reduce pipeline
-------------------

A flit becomes two word operations, h = 0 and then h = 1. At 4 lanes the
pipeline takes one word per cycle, and at 2 lanes one word every two cycles.
The stages are listed below.

=====  =======================================================================
Stage  Work
=====  =======================================================================
I      queue head wins its sub-bank, SRAM address and enable driven, hazard
       check against R to W
R      SRAM read data (218 ps, 240 ps derated), sub-bank select, operand
       register, forward from W
A1     operand forward from W, flush, unpack, exponent compare, swap,
       alignment shift, sticky, integer add and compare
A2     significand add with leading-zero anticipation, normalize shift
A3     round to nearest even by selecting the sum or the sum plus one,
       exponent adjust, special values, pack, result register
W      SRAM write, applied event to the top
=====  =======================================================================

The SRAM samples the read address at the end of I and the write at the end
of W, so the read-to-write distance is five cycles. A sequential stream
rotates over the four sub-banks, and a distance of four would put every read
on the sub-bank being written. With five, a one-cycle bubble in the stream
(a load, or a hold) costs a second cycle once.

A reduce to a word that an older reduce holds in R to W takes the older
result from the W register. At a spacing of three cycles it is forwarded
into A1, and at four into the R capture. At a spacing of one or two cycles
the younger reduce is held at I. The same-word loop is therefore three
cycles. LSU accesses are never forwarded.

At 2 lanes each word takes two passes through the lanes, the first element
pair in the A1 cycle and the second in the A2 cycle, and a stage A4 is added
ahead of W. The figures of the pipeline change as listed below.

==================================  ===========  ===========
Item                                4 lanes      2 lanes
==================================  ===========  ===========
Stages between I and W              R, A1 to A3  R, A1 to A4
Read-to-write distance              5            6
Issue rate                          one word     one word
                                    per cycle    per 2 cycles
Same-word hold at I, spacing        1 to 2       1 to 3
Forward into A1, spacing            3            4
Forward into the R capture          4            5
Same-word loop                      3            4
==================================  ===========  ===========

6.2 Local load
--------------

A local load takes six cycles from port to port without contention. The
cycles are listed below, counted from the edge at which the request is
accepted.

=====  ============  =========================================================
Cycle  Where         Work
=====  ============  =========================================================
0      top           ``lsu_req_*`` captured in the request skid register
1      top to slice  slice decode and credit check, spine wire, access
                     buffer in the slice
2      slice         sub-bank arbitration, SRAM address and enable for both
                     words of the flit
3      slice         SRAM read, response register
4      slice to top  landing register of the slice
5      top           merge of the landing registers, LSU response register
6      port          ``lsu_rsp_*`` sampled valid by the LSU
=====  ============  =========================================================

A store follows the same path and writes both words at the end of cycle 2.
The six cycles are architectural, so no stage can be added. Responses of one
slice leave in request order. The merge arbitrates round-robin among the
eight landing registers, so responses of different slices may return out of
order, and a response waits at most seven cycles for the merge. The merge
takes the first full landing register above the slice that it took last,
wrapping after slice 7, and keeps that position over idle cycles. Its grant
is a register, loaded at each edge with the round-robin choice
among the landing registers as that edge loads them, so that only the
262-bit select lies between the landing and response registers.

6.3 Network reduce path
-----------------------

Without contention a reduce accepted at ``net_in`` at edge k is written
straight into an ingress buffer entry at k, because the port has no separate
capture register. It is loaded into the crossbar's broadcast register for
its slice row at k+1, into the slice's queue at k+2 and into the queue's
head-word register at k+3. Word 0 is read at k+4 and written at k+9, and
word 1 is read at k+5 and written at k+10. An LSU access has no broadcast
register, and it goes from the skid register through the slice decode
straight to the slice's access buffer.

A 4 KB tile is 128 flits. Its flits rotate over ``8 / LANES`` slices (two at
4 lanes), each of which takes one flit per two cycles, so the tile streams
at one flit per cycle. The last flit's second word is written 137 cycles
after the first flit is accepted, and ``lsu_done_valid`` for the tile's
barrier is sampled 4 cycles later, at 141 cycles, within the target of 148
cycles (``+test=workload`` at commit e4a855d).

7 Arithmetic
============

Every reduce computes ``old OP operand`` on each 32-bit element, where
``old`` is the word in memory and ``operand`` the flit's element, and writes
the result back. The opcodes are listed below.

======  =========  ============================================================
Opcode  Name       Operation on each element
======  =========  ============================================================
0       FP32 add   IEEE 754 binary32 add, round to nearest even
1       BF16 add   two bfloat16 adds, one in each 16-bit half
2       INT32 add  two's complement add, wrapping
3       INT32 min  signed minimum
4       INT32 max  signed maximum
5 to 7  unused     no change, word written back with its old value
======  =========  ============================================================

Floating-point adds follow these rules. Subnormal operands are flushed to
zero of the same sign before the add. A result whose rounded magnitude is
below 2^-126 is flushed to zero of the same sign. Any NaN result (a NaN
operand, or infinities of opposite sign) is the canonical quiet NaN
0x7FC00000. Overflow rounds to an infinity. An exact zero sum of operands of
opposite sign is +0, and (-0) + (-0) is -0. Each BF16 half (1 sign, 8
exponent and 7 fraction bits) follows the same rules in its 16 bits, with
the canonical NaN 0x7FC0 and the flush threshold 2^-126.

A flit with an unused opcode is counted by its barrier like any other, its
two words are applied words, and ERROR bit 0 is set (Egersund-BRE Interface
Specification, section 7).

8 Ordering
==========

The network does not fix the order in which flits reach a bank, so FP
results follow the order of arrival at each slice's queue. The reference
model takes that order from the bank. The following table gives the outcome
wherever two requests meet on one word, and the revision in which each row
holds. Windows in cycles at the ports are given in the Egersund-BRE
Interface Specification, section 5.

+-----------------------------------+----------+-----------------------------------------+
| Case                              | Revision | Outcome                                 |
+===================================+==========+=========================================+
| Two reduces to one word           | both     | Applied in the order in which they      |
|                                   |          | were accepted at ``net_in``             |
+-----------------------------------+----------+-----------------------------------------+
| Two LSU accesses to one word      | both     | Take effect in acceptance order         |
+-----------------------------------+----------+-----------------------------------------+
| Load and an unfinished reduce to  | both     | The load returns the value before or    |
| one word                          |          | after the reduce, the order is free     |
+-----------------------------------+----------+-----------------------------------------+
| Store in the access buffer, and a | both     | The reduce applies to the stored value  |
| reduce to its word not yet issued |          |                                         |
+-----------------------------------+----------+-----------------------------------------+
| Reduce in R to A3, then a store   | base     | The store may be lost, and software     |
| to its word                       |          | must order the two                      |
+-----------------------------------+----------+-----------------------------------------+
| Reduce in R to A3, then a store   | ECO      | The store waits until the reduce has    |
| to its word                       |          | written, and its value is final         |
+-----------------------------------+----------+-----------------------------------------+
| Store and reduce accepted at      | both     | Order free, each word ends with one of  |
| their ports within the stated     |          | the outcomes of the rows above for its  |
| window                            |          | revision                                |
+-----------------------------------+----------+-----------------------------------------+
| Arm and applied words of one      | both     | Order free, the barrier completes when  |
| barrier                           |          | their sum reaches zero                  |
+-----------------------------------+----------+-----------------------------------------+
| Barrier completion                | both     | Posted only after every counted word    |
|                                   |          | has been written to its SRAM            |
+-----------------------------------+----------+-----------------------------------------+

9 Barriers
==========

Each of the 16 barriers holds a signed 22-bit byte count (two's complement,
wrapping) and an armed flag, both cleared by a core reset. Every applied
word (a word written by the W stage, including the words of a flit with an
unused opcode) subtracts 16 from the barrier named in its flit, whether or
not the barrier is armed. An arm adds its byte count and sets the flag. All
events of one cycle are applied together. A barrier completes in the cycle
in which it is armed and its count is zero after that cycle's updates. The
flag is then cleared, and one pending bit for ``lsu_done`` and one for
``net_out_done`` are set.

An arm carries a 20-bit byte count, of which the low four bits are ignored.
A tile's words can be applied before its arm, so the count must hold a
deficit as large as the largest arm, 2^20 - 16 bytes, as well as that arm
itself. That needs 21 bits with sign, and the count has one more. Every
update is a multiple of 16 bytes, so the count is kept in 16-byte units and
its four low bits, always zero, are not stored.

Up to eight words (one per slice) and one arm reach the barriers in each
cycle. The applied words are registered as they arrive, and their count per
barrier is registered once more before the update, so a completion is
posted on ``lsu_done`` and ``net_out_done`` 4 cycles after the top samples
the last ``applied_valid`` that it counts.

Each output posts one completion per cycle, lowest-numbered pending barrier
first, so completions of one cycle are all posted. A completion whose
pending bit is still set from an earlier completion of the same barrier is
merged with it and posted once, although COMPLETED counts both. A low
barrier that completes in every cycle (an arm of 0 bytes in every cycle)
holds back every higher barrier for as long as it does so. When no barrier
below n is armed after barrier n completes, each of them can post at most
twice more, once for a pending completion and once for the arm that it
holds, so barrier n is posted at most 2n cycles later than it would be
alone.

10 Floorplan
============

10.1 Slice
----------

The slice is a rectangle on M1 to M5 with its supply pins on M5. The four
SRAMs stand in one row along the north edge, all R0. Each has a channel of
13 um on its west side, where all its pins are on M4. The queue, issue logic
and lanes fill the band between the SRAMs and the south edge, which faces
the spine and holds every signal pin.

The outline is set by its area at 52% utilization, counting the SRAMs.

=================================================  =============
Item                                               Area (um2)
=================================================  =============
SRAMs, 4 x 16.72 um x 84.0 um                      5,618
Scan flops, about 3,300 ``SDFHx1`` at 0.36 um2     1,200
Other cells, about 21,700 at 0.10 um2 on average   2,200
Cells and SRAMs                                    9,018
Outline, 137 um x 128 um                           17,536
Utilization                                        51.4%
=================================================  =============

The outline holds 3,500 um2 of cells at exactly 52%, which leaves about
100 um2 for hold buffers on the SRAM inputs at FF. The first synthesis
corrects the cell area and with it the width. The height is the SRAM's
84 um plus a logic band of 44 um. The SRAM row takes 4 x (16.72 + 13) =
119 um of the width.

The SRAM pins come in groups along its west side. Read data (``rd_out``) is
nearest the band, 0 to 37 um up, write data (``wd_in``) 39 to 76 um, and
address, write enable, chip enable and clock 78 to 84 um, at the far end.
Each SRAM has 267 signal pins, and its 13 um channel has 361 M3 and 270 M5
tracks, so the buses use less than half of the vertical tracks. The I-stage
address path crosses the whole channel, about 85 um.

The south edge is 137 um long and carries about 835 signal pins, one every
0.16 um. Pins on every fourth M3 and M5 track give about 1,660 places, twice
the count.

10.2 Top
--------

The top holds two rows of four slices along a central spine. The north row
is placed as built (R0) and the south row mirrored about the x axis (MX), so
the pins of every slice face the spine and every SRAM keeps its pins on the
west side. The outline is derived in the following table.

========================================  =========  =========
Item                                      Width, um  Height, um
========================================  =========  =========
Slices, 4 x 137 and 2 x 128               548        256
Channels between slices, 3 x 10           30
Spine                                                48
Edge margin for port buffers              2          11
Outline                                   580        315
========================================  =========  =========

The channels are 10 um wide, within the limit of 12 um. The ingress buffer
and the barriers sit at the middle of the spine's north side, the LSU
request and response registers at the middle of its south side, and the
AHB-Lite slave and crossing at its west end. Each reset synchronizer that
closes port outputs is placed above the mean position of those output
pins, 5 um inside the edge. Network buses cross the north
row and LSU buses the south row on M6 and M7, above the slices. Signals use
M1 to M7, and M8 and M9 carry the supply mesh down to the slices' M5 pins.

The spine's height is set by its wiring rather than its cells. The top has
about 5,300 flops, most of them in the ingress buffer, the landing registers
and the skid register, and about 3,100 um2 of cells, which fill about 11% of
the spine. The first merge level selects among the four landing registers of
each half within that half. The widest cut, beside the middle of the spine,
then carries the flit broadcast (273 wires), the access broadcast (275) and
the merged response bus of that half (263). These 811 wires use about half
of the 1,750 M4 and M6 tracks in 48 um.

11 Budgets
==========

11.1 Pipeline stage
-------------------

Every stage is a register-to-register path in one core cycle. The logic
that fits one stage at SS is derived below, with kit values for the scan
flop at typical slews and loads.

=============================================  ========
Item                                           ps
=============================================  ========
Clock period                                   1,176
Setup uncertainty                              -30
Clock to output, ``SDFHx1`` at SS              -105
Setup, scan mux included                       -40
Local skew and clock derate, allowance         -20
5% late derate on the remaining path           -47
Logic and wire                                 934
=============================================  ========

A two-input gate with its wire takes about 50 ps at SS, so a stage holds
about 18 gates. The FP32 adder is split over A1 to A3 to fit this.

The R stage starts at the SRAM's output instead of a flop. With the SRAM's
218 ps read derated by 10% to 240 ps, the same sum leaves about 800 ps for
the read bus from the SRAM pins to the lanes and the R-stage logic. The I
stage ends at the SRAM's inputs, whose setup of 50 ps is 55 ps derated, and
leaves about 920 ps, including the 85 um to the address pins.

11.2 Ports
----------

Port budgets count from the mean clock arrival at the port registers. Every
port input goes straight into a flop without an enable mux, and every port
output comes from a flop. The share left inside the top is derived below
with the same flop values.

===========================  =======  =========  ========  =================
Path                         Period   Outside    Inside    For the wire
===========================  =======  =========  ========  =================
LSU input, south edge        1,176    765        411       about 325 ps
LSU output, south edge       1,176    765        411       about 265 ps
Network input, north edge    1,176    530        646       about 550 ps
Network output, north edge   1,176    530        646       about 490 ps
AHB-Lite input, west edge    2,000    1,000      1,000     about 885 ps
AHB-Lite output, west edge   2,000    1,000      1,000     about 825 ps
===========================  =======  =========  ========  =================

The last column is the inside share less 30 ps of uncertainty, the flop's
setup (inputs) or clock to output (outputs), and 5% derate. The LSU and
network registers are about 140 um from their edge, across a slice row on M6
and M7. An enable mux in front of the LSU capture flop would bring the input
path to about 1,240 ps, beyond the period, so the request enters a two-entry
skid register and ``lsu_req_ready`` comes from a flop. Crossings between the
clock domains are bounded by ``set_max_delay`` of at most 1.0 ns.

11.3 Power grid
---------------

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The slice is given 1.0% (7 mV at the nominal 0.7 V) and the
top 2.0% (14 mV). The top's mesh carries the current of all eight slices
over 580 um, while a slice's grid carries only its own. Each SRAM is taken
at 5 mW at full activity, about 7.1 mA, so the SRAMs draw about 29 mA in a
slice and 230 mA in the engine, in addition to the logic's current from the
workload run.

11.4 Threshold voltage
----------------------

SLVT cells are used only where RVT cells miss timing. They are at most 32%
of the cells at each level, about 8,000 in a slice and 5,400 at the top at
the estimated sizes.

12 ECO revision
===============

The base revision leaves to software the order of a network reduce and a
later local store to the same word. The ECO revision holds such a store in
the slice until the reduce has written, so the stored value is final. The
change is a hold term in ``bre_issue`` and ``bre_access``, and the top is
unchanged.

12.1 Hold term
--------------

A store is compared with the reduce pipeline when it enters the access
buffer. The compared words are those that can be in R to A3 when the store
reaches arbitration: the queue head, whether or not it issues, and the
reduces in R, A1 and A2. At 2 lanes A3 is compared as well, because the
match must then cover A4. A word matches when its sub-bank is one that the
store writes and its row agrees with the store's in the low four bits. The
result is kept with the entry, in one flop for each of the two entries of
the access buffer. A reduce that reaches I after the store has entered needs
no compare, because the store's pending bits hold it.

While a matched store is at the head of the access buffer, the request
queue issues nothing, and the store is not granted until R to A3 are empty.
W needs no match, because its write wins the sub-bank, for one cycle at
most. A matched store therefore waits at most five cycles, which is the
bound of every LSU access. The queue hold is joined to the same-word hold,
and the store hold to the grant, each through one gate at the end of the
path. Both kinds of false match (a queue head that does not issue, and a
row that agrees only in its low four bits) delay the store and the reduces
behind it, and change no data.

The figures of the term are listed below. The gate count comes from
synthesis of the slice with ``bre_issue`` and ``bre_access`` kept as
separate modules, in both revisions, because a flat synthesis maps the
whole slice afresh and its total moves by far more than the term.

===============================  ==============================================
Item                             Value
===============================  ==============================================
Compared words                   queue head, R, A1, A2 (and A3 at 2 lanes)
Bits compared for each word      sub-bank, row bits [3:0]
Flops added                      2, one for each access buffer entry
Gates added, synthesized         45 at 4 lanes (1,168 to 1,213 in the two
                                 units, without port buffers)
Cells of the flat slice          23,511 in the base, 23,254 in the ECO
Longest wait of a matched store  5 cycles
===============================  ==============================================

The plan allowed about 35 gates. To keep the term within 60 added and 300
moved cells, the base keeps each stage's sub-bank and row beside
``bre_issue``, about 10% free sites around it, and at least 60 ps of setup
slack on the store grant and queue-ready paths. Macros, the supply grid,
the clock tree and pins are frozen.

12.2 Sources and tests
----------------------

The ECO's changes to the RTL and the testbenches are kept as patches in
``eco/``, so that the base revision still builds from its own sources.
``make eco-rtl`` copies the RTL, the top-level testbench and the slice
testbench to ``build/eco`` and applies the patches there, and it stops when
a patch does not apply exactly. The testbench patch sets ``ECO_REVISION`` in
both testbenches. The top-level runs ``+test=ordering`` and
``+test=model_cases`` then require the stored value wherever the ECO orders
the store after the reduce, and the slice testbench expects no lost store
in its order windows. The slice testbench also sends a store that matches a
reduce in flight while reduces to the other two sub-banks stream behind that
reduce. The store and a load behind it must wait no longer than any LSU
access, which is five cycles at 4 lanes and six at 2 lanes, where the
read-to-write distance is six. The top-level run ``+test=hazards`` sends such
a store over the LSU port 3 to 6 cycles after the reduce, to the reduce's
flit and to a flit that differs from it only in row bit 4, with a load of
the same flit at the next edge. That load must return within 11 cycles, the
uncontended 6 and the store's wait of at most 5. The make targets are listed
below.

=========================  ====================================================
Target                     Work
=========================  ====================================================
``make eco-rtl``           patched copies of the RTL and the testbench
``make eco-bench``         every top-level run on the ECO RTL, then the
                           slice testbench at 4 and 2 lanes
``make eco-bench-base``    ``+test=ordering`` of the ECO testbench on the base
                           RTL, which must fail
``make eco-synth``         synthesis of the ECO slice into
                           ``build/eco/bre_slice``, and of the issue and
                           access units apart in both revisions, with the
                           cells of each against the base
``make slice-eco-layout``  the hold term patched into the routed base slice,
                           with its netlist, database, GDS and chain file in
                           ``build/bre_slice_eco``
``make slice-eco-views``   abstract and timing views of the ECO slice for
                           the top
``make check-eco-scan``    scan shift through the ECO slice's chains
=========================  ====================================================

The ordering run takes a store to one half of a flit into the slice 0 to 5
cycles after the reduce has read that half, on every sub-bank, so that the
reduce is in R, A1, A2, A3 or W, or has written. Its outcomes in the two
revisions are listed below.

==========  ===========================  ===========================
Distance    Base                         ECO
==========  ===========================  ===========================
0 to 3      store lost                   stored value final
4 and 5     stored value final           stored value final
==========  ===========================  ===========================

A store that shares only the sub-bank and the low four row bits with a
reduce keeps its data in both revisions. In the ECO revision a load behind
it returns 5 cycles later than in the base, on every sub-bank.

12.3 Layout
-----------

The ECO is made on the final database of the routed base slice, which the
base flow rebuilds from its own sources. The two match flops are the
registers that the ECO RTL adds, and their input cones are copied from the
synthesis of the issue and access units. Register names match between
that netlist and the slice, so the cone is joined at the same registers
and ports. Buffers of the unit netlist are left out, and an inverter pair
becomes the net ahead of it. Every other inverter of the cone is added as
a new cell, because the slice's own inverters are sized for their base
loads. A register that flat
synthesis merged with an equal one (the stage valid bits of the issue unit
and the lanes) is found by its clock gate and its input registers. The
hold term then enters the base logic through one gate at each join:

======================  ==============================================================
Join                    Gate
======================  ==============================================================
Queue hold              every functional load of ``head_hold`` takes
                        ``head_hold`` or ``store_match``
Store hold              the conflict of the access head's sub-banks with the W write
                        takes ``store_match`` with a reduce in R to A3
======================  ==============================================================

The conflict net is the one whose cone holds exactly the access head's
sub-bank registers and the W write one-hot, because the RTL reads that
conflict only in the grant. New gates are SLVT, since the match is captured
from the access ports, which have half the period inside the slice.

New cells are placed in the free sites nearest the pins that they connect
to, with every other cell locked. Each match flop joins the nearest leaf of
its own entry's gated clock, and is spliced into a scan chain ahead of a
flop on that leaf. The touched nets are routed again incrementally. The
frozen objects and the limits of the ECO are listed below.

======================  ==============================================================
Item                    Rule
======================  ==============================================================
Frozen                  macros, supply grid, clock tree cells and places, pins and
                        outline; the two match flops are the only new clock sinks
Cells added             at most 60
Cells moved             at most 300
Slack                   queue-ready, store grant and SRAM address paths at least as in
                        the base, by threshold swaps on the routed database
Slew                    no pin over its limit that the base has under it, by a faster
                        flavour of the net's driver
======================  ==============================================================

13 Verification
===============

The self-checking testbench drives the engine at its ports, with the slices
tested where they stand in the top. Its runs are listed below.

========================  ====================================================
Run                       Content
========================  ====================================================
``+test=workload``        sustained tile stream, figures and power activity
``+test=random``          random traffic at all ports, seeds 1 and 2
``+test=ordering``        each row of the ordering rules, a store 0 to 5
                          cycles behind a reduce's read on every sub-bank,
                          a store that matches a reduce only in part
``+test=hazards``         store behind a stalled load, LSU starvation,
                          colliding responses
``+test=barriers``        late arm, simultaneous completions
``+test=reset_core``      core reset in mid-traffic at six offsets and
                          lengths, paced network credits, store and load in
                          the first ready cycle, untouched words kept
``+test=reset_fabric``    fabric reset in mid-traffic, short pulses during a
                          crossing, access presented as the master leaves
                          reset
``+test=ahb``             register map, ERROR cases, access after each reset
``+test=unused``          unused opcodes, request kinds and arm counts
``+test=arith``           rounding, flush, NaN and integer edge cases
``+test=model_cases``     the Murphi counterexamples as port sequences
========================  ====================================================

The workload run prints three figures against their targets, which are
listed below.

======================  ===================================================  ======
Figure                  Measured as                                          Target
======================  ===================================================  ======
``tile_cycles``         4 KB tile over ``8 / LANES`` slices, first flit      148
                        accepted to ``lsu_done``
``load_cycles``         longest uncontended load, port to port               6
``same_word_cycles``    cycles per flit in a stream to one address           4
======================  ===================================================  ======
