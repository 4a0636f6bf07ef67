.. ===========================================================================
.. interface.rst
.. Egersund-BRE ports, transfers, ordering, resets and registers
.. ===========================================================================

====================================
Egersund-BRE Interface Specification
====================================

1 Design at its ports
=====================

The engine (``bre_engine``) has three interfaces on ``core_clk``: network
ingress on the north edge, network egress beside it, and the load/store unit
(LSU) port on the south edge. The AHB-Lite register port on the west edge runs
on ``fabric_clk``. Every output port is driven from a register. The core reset
also gates ``net_in_ready``, ``lsu_req_ready`` and the four event valids, and
the fabric reset gates ``ahb_hreadyout`` low until the AHB-Lite slave can take
a transfer (section 6).

Throughout this document an edge is a rising edge of the port's clock. A
transfer is accepted at the edge at which its valid and ready are both
sampled high, and cycle counts are differences between such edges. Widths
come from the package ``bre_pkg``. The address map, the arithmetic and the
pipelines are given in the Egersund-BRE Specification, sections 4, 6 and 7.

2 Top-level ports
=================

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

==================  ===  =====  ==============================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================
``core_clk``        in   1      core clock, 850 MHz
``core_rst_n``      in   1      core reset, active low, asynchronous assertion
``fabric_clk``      in   1      AHB-Lite clock, 500 MHz, asynchronous to
                                ``core_clk``
``fabric_rst_n``    in   1      fabric reset, active low, asynchronous
                                assertion
``scan_en``         in   1      scan shift enable, also clock gate test enable
``test_mode``       in   1      1 in scan test, reset synchronizers bypassed
``scan_in``         in   66     chain inputs, slice i on ``[7i+6:7i]``, top on
                                ``[65:56]``
``scan_out``        out  66     chain outputs, same order
==================  ===  =====  ==============================================

``scan_en`` and ``test_mode`` must be low in functional operation.

2.2 Network ingress
-------------------

The ingress port takes one reduce flit per accepted transfer. Its ports are
listed below, all on ``core_clk``.

====================  ===  =====  ============================================
Port                  Dir  Width  Description
====================  ===  =====  ============================================
``net_in_valid``      in   1      flit offered
``net_in_ready``      out  1      engine can take a flit
``net_in_addr``       in   12     flit address
``net_in_opcode``     in   3      reduce operation (section 3.2)
``net_in_barrier``    in   4      barrier that counts the flit's words
``net_in_data``       in   256    operand, half 0 in ``[127:0]``
====================  ===  =====  ============================================

2.3 Network egress
------------------

The egress port returns ingress credits and posts barrier completions. It
has no ready. Its ports are listed below, all on ``core_clk``.

==========================  ===  =====  ======================================
Port                        Dir  Width  Description
==========================  ===  =====  ======================================
``net_out_credit_valid``    out  1      credits returned in this cycle
``net_out_credit_count``    out  3      number of credits returned
``net_out_done_valid``      out  1      one barrier completion posted
``net_out_done_barrier``    out  4      barrier that completed
==========================  ===  =====  ======================================

2.4 Load/store unit
-------------------

The LSU port takes loads, stores and barrier arms, returns load data and
posts barrier completions. Its ports are listed below, all on ``core_clk``.

======================  ===  =====  ==========================================
Port                    Dir  Width  Description
======================  ===  =====  ==========================================
``lsu_req_valid``       in   1      request offered
``lsu_req_ready``       out  1      engine can take a request
``lsu_req_kind``        in   2      load, store, arm (section 3.3)
``lsu_req_addr``        in   12     flit address, or barrier in ``[3:0]``
``lsu_req_mask``        in   2      store halves, bit h for half h
``lsu_req_tag``         in   6      load tag, returned with the data
``lsu_req_wdata``       in   256    store data, or arm byte count in
                                    ``[19:0]``
``lsu_rsp_valid``       out  1      load response, no ready
``lsu_rsp_tag``         out  6      tag of the load
``lsu_rsp_rdata``       out  256    whole flit, half 0 in ``[127:0]``
``lsu_done_valid``      out  1      one barrier completion posted
``lsu_done_barrier``    out  4      barrier that completed
======================  ===  =====  ==========================================

2.5 AHB-Lite register port
--------------------------

The register port is an AHB-Lite slave with 32-bit data. Its ports are
listed below, all on ``fabric_clk``.

===================  ===  =====  =============================================
Port                 Dir  Width  Description
===================  ===  =====  =============================================
``ahb_hsel``         in   1      slave selected
``ahb_haddr``        in   12     byte address
``ahb_htrans``       in   2      IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
``ahb_hwrite``       in   1      1 write, 0 read
``ahb_hsize``        in   3      transfer size, only 2 (32 bits) is served
``ahb_hwdata``       in   32     write data, in the data phase
``ahb_hready``       in   1      previous transfer complete on the bus
``ahb_hrdata``       out  32     read data
``ahb_hreadyout``    out  1      slave's transfer complete
``ahb_hresp``        out  1      0 OKAY, 1 ERROR
===================  ===  =====  =============================================

3 Transfers and encodings
=========================

3.1 Handshakes
--------------

``net_in`` and ``lsu_req`` are valid/ready ports. A transfer happens at each
edge at which valid and ready are both high, one per edge at most. Once
valid is high, the sender must hold it and the request unchanged until the
transfer happens. Ready comes from a register and never depends on valid in
the same cycle.

The port pins are captured straight into a buffer entry at every edge at
which ready is high, and the entry is kept only when valid was high. Ready
for the next edge is therefore computed as if that capture holds a transfer.
Outside reset, ``net_in_ready`` is low while the ingress buffer is full, and
``lsu_req_ready`` while the skid register is full. Ready can also be low for
one cycle with one entry still free, when the ingress buffer held 3 flits or
the skid register held one request and the capture turned out empty. No
transfer is lost or duplicated in that case, and ready is high again after
one cycle.

``lsu_rsp``, ``lsu_done``, ``net_out_credit`` and ``net_out_done`` have no
ready. Each cycle in which one of their valids is high is one event, and the
receiver must take every event.

3.2 Reduce opcodes
------------------

The opcode selects the operation applied to each 32-bit element of both
words, as listed below. The arithmetic rules are given in the Egersund-BRE
Specification, section 7.

======  =========  ===========================================================
Opcode  Name       Outcome
======  =========  ===========================================================
0       FP32 add   ``old + operand``, binary32, round to nearest even
1       BF16 add   ``old + operand`` in each 16-bit half, bfloat16
2       INT32 add  ``old + operand``, wrapping
3       INT32 min  signed minimum of ``old`` and ``operand``
4       INT32 max  signed maximum of ``old`` and ``operand``
5 to 7  unused     flit taken and counted, both words keep their value,
                   ERROR bit 0 set
======  =========  ===========================================================

A flit with an unused opcode still passes through the pipeline as a reduce,
so it meets other requests to its words exactly as a reduce does (section 5).

3.3 Request kinds
-----------------

The request kind selects which fields the engine reads, as listed below.
Fields not named are ignored.

====  ======  ==============================  ================================
Kind  Name    Fields used                     Outcome
====  ======  ==============================  ================================
0     load    addr, tag                       one response with the whole flit
1     store   addr, mask, wdata               half h written when mask bit h
                                              is 1, no response
2     arm     addr[3:0], wdata[19:0]          barrier armed, no response
3     unused  none                            taken, no effect, no response,
                                              ERROR bit 1 set
====  ======  ==============================  ================================

A store writes whole 16-byte words, because the SRAM has no write mask. A
store with mask 0 is taken and has no effect. An arm adds its byte count
``wdata[19:0]`` to barrier ``addr[3:0]`` with the low four bits ignored, so
the count is rounded down to a multiple of 16. When those bits are not zero,
ERROR bit 2 is also set.

4 Loads, credits and completions
================================

4.1 Load latency and order
--------------------------

A load accepted at edge k returns its response with ``lsu_rsp_valid`` sampled
high at edge k+6 when nothing else is in the way (section 5.1). Contention
adds cycles. An access waits for earlier accesses to its slice, at most five
cycles (six at 2 lanes) for writes already in the pipeline on its sub-banks,
and at most seven cycles for the response merge. A load also waits while its
slice's response buffer has no room, and reduces keep using its sub-banks in
that time, so the wait for writes counts from the cycle in which the buffer
has room. One slice returns at most one response every four cycles.

Every accepted load gets exactly one response, unless a core reset comes
first. ``lsu_rsp_tag`` is the load's ``lsu_req_tag``, which the engine
carries without comparing it. Responses to loads of one slice (equal
``addr[2:0]``) return in acceptance order, and loads of different slices
may return in any order. No more than about 50 loads can be in flight,
fewer than the 64 tags, so the LSU can keep every tag unique.

4.2 Ingress credits
-------------------

The network keeps a credit counter for the engine. One credit is one entry
of the 4-entry ingress buffer, which holds one flit. The counter is in the
core reset domain, so ``core_rst_n`` clears it to zero and holds it there
while asserted, at power-up and at a core reset alone alike. The engine
returns a credit when it frees an entry, which is when the flit leaves the
buffer for its slice. In normal operation ``net_out_credit_count`` is 1
whenever ``net_out_credit_valid`` is high, because at most one entry frees
per cycle. Once every core reset ends, the engine posts count 4, once, for
the whole buffer (section 6.1), and it posts nothing between the fall of
``core_rst_n`` and that post. The network therefore holds at most 4
credits, and exactly 4 whenever the engine has no flit in its buffer. It
sends a flit only while it holds a credit, and ``net_in_ready`` still
governs each transfer.

When a flit accepted at edge k leaves the buffer at once, its credit is
sampled by the network at k+2. A network that adds the credit to its count
at that edge and raises valid for the next flit from the following edge has
that flit accepted at k+4, so four credits sustain one flit per cycle.

4.3 Completions
---------------

A barrier completes when it is armed and its count reaches zero (the
Egersund-BRE Specification, section 9). Each completion is posted once on
``lsu_done`` and once on ``net_out_done``. The two outputs are independent
and may post one completion in different cycles. Each output posts at most
one completion per cycle, lowest-numbered pending barrier first. A barrier
that completes again before its previous completion has been posted on an
output is posted there only once, although COMPLETED counts both
completions. A low barrier that completes in every cycle holds back every
higher barrier on both outputs for as long as it does so. The bound on that
wait is given in the Egersund-BRE Specification, section 9.

Without contention at the outputs, ``lsu_done_valid`` and
``net_out_done_valid`` are sampled high 4 cycles after the edge at which the
last counted word is written. When that word is word 1 of a flit accepted
uncontended at edge k, this is edge k+14 (k+16 at 2 lanes, section 5.1). When
the arm is the last event, both completion valids are sampled high 4 cycles
after the edge at which the arm is accepted.

A completion is posted only after every word that it counted has been
written to its SRAM, so a load accepted at or after the edge at which
``lsu_done_valid`` is sampled returns those words with the reduces applied.

5 Ordering at the ports
=======================

5.1 Uncontended timing
----------------------

A request is uncontended when the ingress buffer and the slice's queue hold
nothing ahead of it, its slice has no earlier access waiting, every credit it
needs is free, and no write or hold occupies its sub-banks. The edges at which
an uncontended request reaches each point are listed below, for a reduce
accepted at ``net_in`` at edge k, at 4 and at 2 lanes, and an LSU access
accepted at edge j.

+----------------------------------------------+-----------+-----------+---------------+
| Point                                        | Reduce,   | Reduce,   | Store or load |
|                                              | 4 lanes   | 2 lanes   |               |
+==============================================+===========+===========+===============+
| Ingress buffer or skid register              | k         | k         | j             |
+----------------------------------------------+-----------+-----------+---------------+
| Crossbar broadcast register                  | k+1       | k+1       |               |
+----------------------------------------------+-----------+-----------+---------------+
| Slice queue or access buffer                 | k+2       | k+2       | j+1           |
+----------------------------------------------+-----------+-----------+---------------+
| Queue head-word register                     | k+3       | k+3       |               |
+----------------------------------------------+-----------+-----------+---------------+
| SRAM read of word 0, or access to both words | k+4       | k+4       | j+2           |
+----------------------------------------------+-----------+-----------+---------------+
| SRAM read of word 1                          | k+5       | k+6       |               |
+----------------------------------------------+-----------+-----------+---------------+
| SRAM write of word 0                         | k+9       | k+10      |               |
+----------------------------------------------+-----------+-----------+---------------+
| SRAM write of word 1                         | k+10      | k+12      |               |
+----------------------------------------------+-----------+-----------+---------------+
| Load data at the port                        |           |           | j+6           |
+----------------------------------------------+-----------+-----------+---------------+

A store's pending bits take effect at j+1, and a reduce that reaches I from
then on is held until the store has written.

5.2 Windows
-----------

Two requests to one word meet as listed in the following table. For an LSU
access accepted at edge j and a reduce accepted at edge k, the windows are
given in ``d = j - k`` for the word in half h (0 or 1) of the flit, at 4 and
at 2 lanes, with both requests uncontended. Each row holds in the revision
named in its fourth column.

+---------------------+-------------------+-------------------+----------+------------------------------+-------------+
| Requests to one     | Window, 4 lanes   | Window, 2 lanes   | Revision | Uncontended outcome          | In general  |
| word                |                   |                   |          |                              |             |
+=====================+===================+===================+==========+==============================+=============+
| Two reduces         | any               | any               | both     | Applied in ``net_in``        | Same        |
|                     |                   |                   |          | acceptance order             |             |
+---------------------+-------------------+-------------------+----------+------------------------------+-------------+
| Store and reduce    | d <= 2 + h        | d <= 2 + 2h       | both     | The reduce applies to the    | Order free  |
|                     |                   |                   |          | stored value                 |             |
+---------------------+-------------------+-------------------+----------+------------------------------+-------------+
| Store and reduce    | 3 + h <= d <=     | 3 + 2h <= d <=    | base     | The store is lost, and the   | Order free  |
|                     | 6 + h             | 7 + 2h            |          | word ends as earlier value   |             |
|                     |                   |                   |          | OP operand                   |             |
+---------------------+-------------------+-------------------+----------+------------------------------+-------------+
| Store and reduce    | 3 + h <= d <=     | 3 + 2h <= d <=    | ECO      | The store's value is final   | Order free  |
|                     | 6 + h             | 7 + 2h            |          |                              |             |
+---------------------+-------------------+-------------------+----------+------------------------------+-------------+
| Store and reduce    | d >= 7 + h        | d >= 8 + 2h       | both     | The store's value is final   | Order free  |
+---------------------+-------------------+-------------------+----------+------------------------------+-------------+
| Load and reduce     | d <= 6 + h        | d <= 7 + 2h       | both     | The load returns the value   | Order free  |
|                     |                   |                   |          | before the reduce            |             |
+---------------------+-------------------+-------------------+----------+------------------------------+-------------+
| Load and reduce     | d >= 7 + h        | d >= 8 + 2h       | both     | The load returns the value   | Order free  |
|                     |                   |                   |          | after the reduce             |             |
+---------------------+-------------------+-------------------+----------+------------------------------+-------------+
| Two LSU accesses    | any               | any               | both     | Take effect in acceptance    | Same        |
|                     |                   |                   |          | order                        |             |
+---------------------+-------------------+-------------------+----------+------------------------------+-------------+
| Arm and applied     | any               | any               | both     | Order free, completion when  | Same        |
| words of one        |                   |                   |          | the sum reaches zero         |             |
| barrier             |                   |                   |          |                              |             |
+---------------------+-------------------+-------------------+----------+------------------------------+-------------+

At 4 lanes and d = 7, a load or a store of both halves meets the reduce's
writes of word 0 at k+9 and of word 1 at k+10 on its sub-banks. Both writes
win, and the access takes all its sub-banks in one cycle, so it acts at k+11,
after both writes. The load then returns both words after the reduce, and the
store is final in both halves. Such an access is contended in the sense of
section 5.1, because a write occupies its sub-banks, and the rows for half 1
do not apply to it. A store of half 1 alone at d = 7 takes its sub-bank at k+9
and is lost in the base revision, as its row states.

Over a whole flit, a store and a reduce are therefore order free for 3 <= d <=
6 in the base revision and for d = 3 in the ECO revision. At 2 lanes they are
order free for 3 <= d <= 9 in the base revision and for 3 <= d <= 4 in the ECO
revision, and a load and a reduce for 8 <= d <= 9. Each word always ends with
one of the outcomes in its rows, and a load returns each 128-bit word whole,
either before or after the reduce. Requests whose flit addresses differ never
affect each other's data.

5.3 Contention
--------------

Every cycle that a reduce waits (for a credit, in the ingress buffer or the
queue, for its sub-bank, or on a hazard hold) moves its read and write one
cycle later. Every cycle that an access waits (in the skid register, for an
access credit, for room in the response buffer, or for its sub-bank) moves
its SRAM access one cycle later.
The outcome of each word then follows from the order at its sub-bank:

- A reduce that reaches I after the store has entered the slice's access
  buffer applies to the stored value.
- A store that writes after the reduce's read and before its write is lost
  in the base revision. In the ECO revision no store writes there. A store
  that enters the slice after the reduce's read waits for the write, and its
  value is final.
- A store that writes after the reduce's write is final.
- A load returns the value after the reduce only when it reads after the
  reduce's write, because loads are never forwarded.

In the ECO revision a store is compared, as it enters the slice's access
buffer, with the queue head and the reduces in R, A1 and A2 (and A3 at 2
lanes). It is matched when one of them uses a sub-bank that the store writes
and has the same flit address bits [7:4]. A matched store waits until R to A3
(A4 at 2 lanes) are empty and no W write uses its sub-banks, which takes at
most 5 cycles (6 at 2 lanes), and the slice issues no reduce until the store
is granted. Accesses behind the store in the slice wait with it. A store to a
flit that shares only bits [7:0] of its address with a reduce can therefore be
delayed, although its data are not affected.

The following orders hold under any contention, and software uses them to
order a store and a reduce to one word:

- A reduce accepted after the response to a load of the same flit, where
  the load was accepted after the store, applies to the stored value.
- A store or load accepted at or after the edge at which ``lsu_done_valid``
  is sampled for the reduce's barrier comes after every reduce counted by
  that completion.

5.4 Shared resources
--------------------

Requests that meet on a resource other than a word are resolved as listed
below. Nothing is dropped or duplicated in any of these cases.

========================================  ====================================
Resource                                  Outcome
========================================  ====================================
Sub-bank, in one cycle                    W write first, then LSU access,
                                          then reduce issue, loser waits
Sub-bank, LSU access waiting              reduce issue to it blocked, access
                                          waits at most 5 cycles (6 at 2
                                          lanes) once its response buffer
                                          has room
Request queue, matched store waiting      ECO only: reduce issue blocked
                                          until the store is granted, store
                                          waits at most 5 cycles (6 at 2
                                          lanes)
Response merge                            round-robin over 8 landing
                                          registers, each response once
Barrier count, in one cycle               all applied words and the arm of
                                          the cycle are added together
Completion outputs                        one post per cycle each, lowest
                                          barrier first
ERROR bit, set and cleared in one cycle   bit stays set
========================================  ====================================

6 Resets
========

6.1 Core reset alone
--------------------

``core_rst_n`` can be asserted for any length of time while ``core_clk``
runs. Its effect is listed below.

+------------------------------------+----------------------------------------------+
| Item                               | Effect                                       |
+====================================+==============================================+
| ``net_in_ready`` and               | low from the moment ``core_rst_n`` falls,    |
| ``lsu_req_ready``                  | without waiting for an edge                  |
+------------------------------------+----------------------------------------------+
| ``net_out_credit_valid``,          | low from the moment ``core_rst_n`` falls,    |
| ``net_out_done_valid``,            | without waiting for an edge                  |
| ``lsu_rsp_valid`` and              |                                              |
| ``lsu_done_valid``                 |                                              |
+------------------------------------+----------------------------------------------+
| Ingress buffer, queues, access and | emptied, and the credits of flits in the     |
| response buffers, pipelines,       | ingress buffer are not returned one by one   |
| landing registers                  |                                              |
+------------------------------------+----------------------------------------------+
| Transfers accepted before the      | discarded: a load gets no response, a store  |
| reset                              | or reduce may or may not have been written   |
+------------------------------------+----------------------------------------------+
| Flits and requests presented after | never taken, and no word is written by them  |
| ``core_rst_n`` falls               |                                              |
+------------------------------------+----------------------------------------------+
| Barriers                           | count 0, unarmed, no pending completions     |
+------------------------------------+----------------------------------------------+
| Core-domain registers              | reset values (section 7.2)                   |
+------------------------------------+----------------------------------------------+
| Credit counters                    | full                                         |
+------------------------------------+----------------------------------------------+
| SRAM contents                      | kept                                         |
+------------------------------------+----------------------------------------------+
| Fabric domain                      | keeps running (section 6.3)                  |
+------------------------------------+----------------------------------------------+

Inside the engine the reset acts at an edge. The output of the reset
synchronizer passes through two more flops, and every register of the top
is cleared at the same edge, the third or fourth after ``core_rst_n`` falls.
Each slice is cleared one edge later. In the edges before that, the ports
and the event valids are already held low, so no transfer is accepted and
no event is posted. The ingress buffer and the skid register load an entry
only at an edge at which ``net_in_ready`` or ``lsu_req_ready`` itself is
high, so a flit or store presented in those edges is not taken into the
engine and never reaches an SRAM. Its words keep their values whether or not
the sender offers it again after the reset.

The sender and the engine sample the same ready. Only a fall of ``core_rst_n``
within a flop's setup time of an edge can be resolved differently on the two
sides, and a store or flit presented at that edge is then treated as one
accepted before the reset. Of the stores and reduces accepted before the
reset, those written are written in order. To each word, a later store or
reduce from one port is never written when an earlier one from that port is
not.

The reset ends in the same order. The synchronizer releases at the second or
third edge after ``core_rst_n`` rises, the top leaves reset two edges later,
and the slices one edge after the top. ``net_in_ready`` and ``lsu_req_ready``
are first sampled high at the sixth edge after ``core_rst_n`` rises (the
seventh when the rise falls within the setup or hold window of the
synchronizer's first flop), which is the edge at which the slices leave reset,
so no transfer is accepted while any logic behind a port is still in reset.
``net_out_credit_valid`` is sampled high once with ``net_out_credit_count`` =
4 at the same edge. The first transfer accepted at either port after the reset
is handled as any other. These edges hold for a pulse of any length, including
one that spans no edge of ``core_clk``.

The network learns of the reset from ``core_rst_n`` itself, because its
credit counter for the engine is reset by the same signal (section 4.2).
Its counter is zero from the fall of ``core_rst_n``, the engine posts
nothing until the post of 4, and the counter ends at 4.

6.2 Fabric reset alone
----------------------

The slave's registers have a synchronous reset behind the fabric reset
synchronizer. A second synchronizer of ``fabric_rst_n``
(``u_ahb_port_reset_sync``), placed beside the pin, gates ``ahb_hreadyout``
low from the moment ``fabric_rst_n`` falls, without waiting for an edge, until
the slave can take a transfer. ``ahb_hresp`` is OKAY from the first edge of
``fabric_clk`` after the fall. The core and its ports keep running.

A master that leaves reset with ``fabric_rst_n`` may present a transfer at
once. In a system with this one slave its ``ahb_hready`` follows
``ahb_hreadyout``, so the address phase is held until the slave can take it.
Both synchronizers release at the second edge of ``fabric_clk`` after
``fabric_rst_n`` rises, and the slave raises its registered ready at the
third, so the first address phase that the slave samples is at the fourth edge
(the fifth when the rise falls within the setup or hold window of the
synchronizer's first flop). The same edge applies after a fabric reset of any
length, including a pulse that spans no edge of ``fabric_clk``, because the
port's synchronizer closes ``ahb_hreadyout`` as soon as the reset falls. The
slave does not drive ``ahb_hreadyout`` high in reset, as AHB-Lite prefers, so
the master sees a wait state instead. A master must keep ``ahb_htrans`` IDLE
while ``fabric_rst_n`` is low.

A core-domain access in flight is abandoned. Its read data is lost. Its
request may already have reached the core, so the core access may still be
performed after the reset has been asserted, and a write (to ERROR, for
example) may take effect.

The core may still answer the abandoned request after the reset. To keep that
acknowledge from completing a new access, the slave raises no request for 7
edges of ``fabric_clk`` after it leaves reset, and then only once it sees the
acknowledge low. An acknowledge of the old request is low in the core 4 core
cycles after the request falls, at the latest, and is seen low by the slave 3
fabric cycles after that. The request falls at the first edge of the reset,
and the slave raises a new one 9 edges later at the earliest, so the hold
covers a core period of up to 1.5 fabric periods. That bound includes both
modes (1.176 ns against 2.0 ns, and 10 ns against 10 ns). The first access to
a core-domain register after a fabric reset therefore takes up to 5 more wait
states, and the fabric reset may be of any length, including a pulse that
spans no edge of ``fabric_clk``.

6.3 Core reset at the AHB-Lite port
-----------------------------------

The fabric side holds a synchronized copy of the core reset. It is asserted
as soon as ``core_rst_n`` falls and released at the second or third edge of
``fabric_clk`` after ``core_rst_n`` rises. Whether an access to a
core-domain register ends with ERROR is decided once, in its address phase,
from that copy. Counted from the rise of ``core_rst_n`` in ``fabric_clk``
edges, an address phase sampled at the second edge or earlier ends with
ERROR, one sampled at the fourth edge or later is served, and one at the
third may have either outcome.

A core-domain access already crossing when the core reset begins completes
with OKAY and is performed exactly once. The core side of the crossing keeps
its acknowledge through the reset until the request that it answers has
fallen, so the core never takes that request a second time. One of two
things happens:

- The core performed the access before its own reset acted (section 6.1),
  on the state from before the reset, and a read returns the register's
  value from before the reset.
- The core had not yet performed the access. It waits for the core to leave
  reset and is performed then, so a read returns the register's value after
  the reset and a write acts on the reset state.

A write never acts twice, and every later access is answered from its own
register. ID and CONFIG are served normally during a core reset.

6.4 Summary
-----------

Each port's state during and after each reset is summarized below. Edges
are those of the port's own clock, counted from the rise of the reset named
in the column. The later edge of each pair applies when the rise falls
within the setup or hold window of the synchronizer's first flop.

+------------------+--------------------+--------------------+--------------------+
| Port             | During core reset  | After core reset   | Fabric reset       |
|                  |                    |                    |                    |
+==================+====================+====================+====================+
| ``net_in``       | ready low          | ready high at edge | unaffected         |
|                  |                    | 6 or 7             |                    |
+------------------+--------------------+--------------------+--------------------+
| ``lsu_req``      | ready low          | ready high at edge | unaffected         |
|                  |                    | 6 or 7             |                    |
+------------------+--------------------+--------------------+--------------------+
| ``net_out``      | no events          | 4 credits once,    | unaffected         |
|                  |                    | edge 6 or 7        |                    |
+------------------+--------------------+--------------------+--------------------+
| ``lsu_rsp``,     | no events          | normal             | unaffected         |
| ``lsu_done``     |                    |                    |                    |
+------------------+--------------------+--------------------+--------------------+
| AHB ID, CONFIG   | served             | served             | ready low from the |
|                  |                    |                    | fall, served from  |
|                  |                    |                    | edge 4 or 5        |
+------------------+--------------------+--------------------+--------------------+
| AHB core-domain  | ERROR              | served from edge 4 | ready low from the |
| registers        |                    |                    | fall, served from  |
|                  |                    |                    | edge 4 or 5, up to |
|                  |                    |                    | 5 more wait states |
+------------------+--------------------+--------------------+--------------------+

7 Register map
==============

7.1 Transfers
-------------

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` are high. ERROR is the two-cycle response of AHB-Lite:
``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high. ERROR follows
the address phase with no wait state. The response to each case is listed
below.

============================================  ================================
Case                                          Response
============================================  ================================
``ahb_hsel`` low, or htrans IDLE or BUSY      OKAY, no wait state
``ahb_hsize`` other than 2                    ERROR
``ahb_haddr[1:0]`` not zero                   ERROR
Address not in the map                        ERROR
Core-domain register during a core reset      ERROR (section 6.3)
Write to ID or CONFIG                         OKAY, no wait state, ignored
Write to a read-only core-domain register     OKAY after the crossing, ignored
Any other read or write                       OKAY
============================================  ================================

ID and CONFIG answer with no wait state. An access to a core-domain register
holds ``ahb_hreadyout`` low while its request and acknowledge cross between
the clocks, for at most 16 cycles of ``fabric_clk`` while the core is out of
reset, and 5 more for the first such access after a fabric reset. A
core-domain read returns the register as it stood in one core cycle during the
access. ``ahb_hrdata`` is zero except in the last cycle of an OKAY read, where
it carries the read data.

7.2 Registers
-------------

The registers are listed below. Offsets are byte addresses on
``ahb_haddr``, and every other address is unmapped.

================  ============  ======  ======  ==========  ==================
Offset            Name          Access  Domain  Reset       Content
================  ============  ======  ======  ==========  ==================
0x000             ID            RO      fabric  0x42524501  identification
0x004             CONFIG        RO      fabric  0x001008    sizes, below
                                                then LANES
0x008             STATUS        RO      core    0           armed flags, busy
0x00C             ERROR         RW1C    core    0           error flags, below
0x010             ERROR_ADDR    RO      core    0           first unused-opcode
                                                            flit address
0x014             APPLIED       RO      core    0           applied words
0x018             COMPLETED     RO      core    0           barrier completions
0x040 + 4n        COUNT[n]      RO      core    0           count of barrier n,
                                                            n = 0 to 15
================  ============  ======  ======  ==========  ==================

7.3 Fields
----------

The fields of CONFIG, STATUS and ERROR are listed below. Bits not listed
read as 0.

==========  =======  =========================================================
Register    Bits     Field
==========  =======  =========================================================
CONFIG      [7:0]    ``LANES`` (4 in the delivered design)
CONFIG      [15:8]   slices, 8
CONFIG      [23:16]  barriers, 16
STATUS      [15:0]   armed flag of barriers 15 to 0
STATUS      [16]     busy, set while a buffer, queue or pipeline stage holds work
ERROR       [0]      unused opcode
ERROR       [1]      unused request kind
ERROR       [2]      arm count not a multiple of 16
==========  =======  =========================================================

Writing 1 to an ERROR bit clears it, and writing 0 leaves it. When a new
error of a kind and a write that clears its bit meet in one core cycle, the
bit stays set. Bit 0 is set no later than the applied events of the
offending flit's words.

ERROR_ADDR[11:0] takes the flit address of a flit with an unused opcode while
ERROR bit 0 is clear, and keeps it while the bit is set. The address is
captured as the flit leaves the ingress buffer for its slice, so flits are
seen in ``net_in`` acceptance order. Bit 0 is set at the edge at which
ERROR_ADDR captures the flit's address. A flit whose error meets a write that
clears bit 0 in the same core cycle is captured, and the bit stays set.
APPLIED counts applied words over all slices, including the words of flits
with unused opcodes, and COMPLETED counts barrier completions, including those
merged into one post (section 4.3). Both wrap at 2^32. COUNT[n] is barrier n's
signed 22-bit byte count, whose four low bits are always zero, sign-extended
to 32 bits.

8 Slice ports
=============

8.1 Ports
---------

The slice (``bre_slice``) is placed eight times in the top, with every
input going to a register and every output coming from one, so no ready
crosses its boundary. Its ports are listed below, all on ``core_clk``.

=====================  ===  =====  ===========================================
Port                   Dir  Width  Description
=====================  ===  =====  ===========================================
``core_clk``           in   1      core clock
``core_rst_n``         in   1      registered core reset from the top,
                                   synchronous
``scan_en``            in   1      scan shift enable
``test_mode``          in   1      scan test
``scan_in``            in   7      chain inputs
``scan_out``           out  7      chain outputs
``reduce_valid``       in   1      flit from the crossbar
``reduce_addr``        in   9      slice address g
``reduce_opcode``      in   3      reduce operation
``reduce_barrier``     in   4      barrier of the flit
``reduce_data``        in   256    operand, half 0 in ``[127:0]``
``reduce_credit``      out  1      one queue entry freed
``access_valid``       in   1      LSU access from the top
``access_store``       in   1      0 load, 1 store
``access_addr``        in   9      slice address g
``access_mask``        in   2      store halves
``access_tag``         in   6      load tag
``access_wdata``       in   256    store data
``access_credit``      out  1      one access buffer entry freed
``response_valid``     out  1      load response to the landing register
``response_tag``       out  6      tag of the load
``response_data``      out  256    whole flit
``response_credit``    in   1      landing register entry taken by the merge
``applied_valid``      out  1      one reduce word written
``applied_barrier``    out  4      barrier of that word
=====================  ===  =====  ===========================================

8.2 Transfers
-------------

Each valid that is high at an edge is one transfer, and the slice never
drops a transfer that the credits allow. The credit rules are these:

- The top may send one flit per edge on ``reduce_*`` while it holds a queue
  credit. It holds 4 after reset, uses one per flit and gets one back for
  each cycle in which ``reduce_credit`` is high.
- The top may send one access per edge on ``access_*`` while it holds an
  access credit. It holds 2 after reset and gets one back for each cycle in
  which ``access_credit`` is high.
- The slice holds one response credit after reset. It raises
  ``response_valid`` for one cycle per load only while it holds the credit,
  and gets the credit back when ``response_credit`` is high.
- ``applied_valid`` is high for one cycle for each word written by the W
  stage, two per flit, and the top samples it at the edge that writes the
  word.

Loads and stores of one slice take effect in the order in which they arrive,
and responses leave in that order. A flit with an unused opcode keeps both
words and still gives two applied events. The slice select bits
(``addr[2:0]``) are decoded at the top and do not reach the slice.

Without contention, an access sampled at edge b reaches the SRAM at b+1, and
a load's ``response_valid`` is sampled high at b+3. A flit sampled at edge a
is loaded into the queue's head-word register at a+1, so word 0 is read at
a+2 and written at a+7, and word 1 is read at a+3 and written at a+8.

The credits come back as listed below, each counted from the edge at which
the slice samples the transfer, or the credit, to the edge at which the
other side samples the answer.

==================================  ===========================  ======
From                                To                           Cycles
==================================  ===========================  ======
``reduce_valid``                    ``reduce_credit``            5
``access_valid``                    ``access_credit``            2
``response_credit``                 waiting ``response_valid``   2
==================================  ===========================  ======

8.3 Windows at the slice ports
------------------------------

The ordering rules of section 5 hold at the slice, with windows given in
``e = b - a`` instead of d, where a store, load or flit is sampled as in
section 8.2. At 2 lanes word 0 of a flit sampled at edge a is read at a+2
and written at a+8, and word 1 is read at a+4 and written at a+10. The
uncontended outcomes for the word in half h are listed below, at 4 and at 2
lanes, each with the revision in which it holds.

+------------------+---------------------+-----------------------+----------+------------------------------------+
| Requests to one  | Window, 4 lanes     | Window, 2 lanes       | Revision | Uncontended outcome                |
| word             |                     |                       |          |                                    |
+==================+=====================+=======================+==========+====================================+
| Store and reduce | e <= h + 1          | e <= 2h + 1           | both     | reduce applies to the stored value |
+------------------+---------------------+-----------------------+----------+------------------------------------+
| Store and reduce | h + 2 <= e <= h + 5 | 2h + 2 <= e <= 2h + 6 | base     | store lost                         |
+------------------+---------------------+-----------------------+----------+------------------------------------+
| Store and reduce | h + 2 <= e <= h + 5 | 2h + 2 <= e <= 2h + 6 | ECO      | store final                        |
+------------------+---------------------+-----------------------+----------+------------------------------------+
| Store and reduce | e >= h + 6          | e >= 2h + 7           | both     | store final                        |
+------------------+---------------------+-----------------------+----------+------------------------------------+
| Load and reduce  | e <= h + 5          | e <= 2h + 6           | both     | value before the reduce            |
+------------------+---------------------+-----------------------+----------+------------------------------------+
| Load and reduce  | e >= h + 6          | e >= 2h + 7           | both     | value after the reduce             |
+------------------+---------------------+-----------------------+----------+------------------------------------+

The top adds one cycle more to the reduce path than to the access path, so
d = e + 1.

At 4 lanes and e = 6, a load or a store of both halves meets the reduce's
writes of word 0 at a+7 and of word 1 at a+8 on its sub-banks. Both writes
win, and the access takes all its sub-banks in one cycle, so it acts at a+9,
after both writes. The load then returns both words after the reduce, and the
store is final in both halves. Such an access is contended in the sense of
section 5.1, because a write occupies its sub-banks, and the rows for half 1
do not apply to it. A store of half 1 alone at e = 6 takes its sub-bank at
a+7 and is lost in the base revision, as its row states. At 2 lanes the two
writes are two cycles apart, so an access meets at most one of them and the
rows hold for every access.

A reduce that waits in the slice (behind other flits in the queue, behind a
claim of an LSU access, or on a pending store) moves these edges later. The
following rules hold under any traffic:

- A store sampled at ``e <= h + 1`` (``e <= 2h + 1`` at 2 lanes) comes
  first, and the reduce applies to the stored value. Its pending bit is set
  at edge b and keeps the reduce from reading from edge b+1 on, while word h
  is read at a+2+h (a+2+2h at 2 lanes) or later, so ``e <= 1`` covers both
  words of the flit.
- A store or load sampled at or after the edge that sets ``applied_valid``
  for word h, one edge before the top samples it, comes after the reduce.
  The store's value is final, and the load returns the value after the
  reduce.
- In the ECO revision only, a store sampled at or after the edge at which
  word h is read comes after the reduce, and its value is final.

Between these, the order is free.

8.4 Slice reset
---------------

``core_rst_n`` at the slice is synchronous. At every edge at which it is
sampled low, the queue, the access and response buffers and the pipeline are
emptied, the response credit is set to one, and every output is low after
that edge. SRAM contents are kept. The slice takes ``reduce_*``,
``access_*`` and ``response_credit`` at every edge at which ``core_rst_n``
is sampled high, including the first. The top must present no transfer and
no credit at an edge at which the slice's reset is sampled low, and it sets
its own queue and access credit counters to full. No credit is returned for
entries that the reset empties.
