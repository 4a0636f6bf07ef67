===============================
Egersund-BRE protocol models
===============================

1 Models
========

Two Murphi models check the engine's ordering and completion protocol. The
message model follows every request, credit, applied word and completion
between the network, the top and two slices, and treats a message that its
receiver does not expect as an error. The pipeline model runs one slice cycle
by cycle, with its request queue, access buffer, the stages I, R, A1, A2, A3
and W, the response buffer and the landing credit. Both are checked with
Rumur, which generates a C verifier from the model.

Data is abstracted. A word holds the generation of the last store to it and a
record of the reduces applied since that store, so that a lost store or a lost
reduce changes the word. Both models run at the smallest size at which the
requests still collide.

2 Message model
===============

2.1 Contents
------------

The message model (``model/protocol.m``) contains the parts listed below. Each
transfer between two parts is a rule of its own, so every interleaving of the
loops is explored.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Modelled behaviour
   * - Network
     - Sends two flits, each to either slice and counted by its own barrier,
       only with an ingress credit. Expects one ``net_out_done`` per barrier.
   * - Ingress and egress
     - Ingress buffer, one credit posted per freed entry, the whole depth
       posted after reset.
   * - Crossbar
     - Credit counter per slice for the request queue and for the access
       buffer, credits returning as messages.
   * - Slice
     - Request queue (one credit per freed entry, after the second word
       issues), in-order pipeline with the read-modify-write at W, access
       buffer, store-pending hold of reduce issue, response buffer, landing
       credit.
   * - Merge
     - Landing register per slice, landing credit returned when the merge
       takes the entry.
   * - Barriers
     - Signed count, armed flag, a pending bit per barrier for ``lsu_done``
       and for ``net_out_done``, lowest-numbered pending barrier posted first.
   * - LSU
     - Loads slice 0, stores slice 0, arms both barriers, and loads the flit
       of each barrier after its ``lsu_done``.

The network may start once the store is in the access buffer of slice 0,
which is the point from which the ordering rule of the specification applies.
The arms can therefore arrive before, between or after the applied words.

2.2 Checks
----------

The message model checks these properties.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Ownership
     - Every credit loop is conserved (ingress, queue and access per slice,
       landing per slice). A flit, access or response that reaches a full
       buffer, and a credit beyond the loop's depth, are errors.
   * - Completion
     - ``lsu_done`` comes only for a barrier that the LSU armed and waits on,
       ``net_out_done`` only after the barrier's flits were sent, each once.
   * - Data
     - The first load sees neither the later store nor any reduce. A load
       issued after ``lsu_done`` sees the store and every word its barrier
       counted.
   * - Deadlock
     - Every state ends in the state where all requests are complete
       (Rumur's check for states with no enabled rule).

2.3 Sizes and what is left out
------------------------------

The model runs with two slices, one flit address per slice (two words), two
flits, two barriers of 32 bytes, an ingress buffer of one flit, a request queue
of one flit, an access buffer of two entries, a response buffer of one entry
and a pipeline of two words. Depths of one make every credit loop stall. These
parts are left out: cycle timing and sub-bank arbitration (covered by the
pipeline model), reduce order within a word, the register port, resets,
unused opcodes and request kinds, arm counts that are not a multiple of 16,
and the count's wrap at 22 bits.

3 Pipeline model
================

3.1 Contents
------------

The pipeline model (``model/pipeline.m``) advances one slice by one core cycle
per rule. The environment chooses in each cycle whether the crossbar sends a
flit (only with a queue credit), whether the LSU sends a load or a store (only
with an access credit) and whether the merge takes the landing register. The
slice is modelled register by register.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Table or stage
     - Modelled behaviour
   * - Request queue
     - Flits in arrival order, the head issuing half 0 then half 1, a credit
       pulse when the entry is freed.
   * - Access buffer
     - Loads and stores in order, a credit pulse per granted entry. A store
       pends on every sub-bank of its mask until its grant. In the ECO
       revision each entry keeps the match flag set as it entered.
   * - I
     - Hold on the same word in R or A1, on a pending store, on an eligible
       LSU access that uses the sub-bank and, in the ECO revision, while a
       matched store is at the head of the access buffer. Sub-bank priority
       is W, then the LSU, then the reduce.
   * - R, A1, A2, A3, W
     - Sub-bank, row and operand per stage. R captures the SRAM word or the W
       result of the same word. A1 takes the W result of the same word, checks
       the operand and adds. W writes the SRAM.
   * - Response path
     - Response buffer, one landing credit, landing register, merge.

The base revision assumes the software ordering rule and never sends a store
to a word while a reduce to that word is issuing or in R, A1 or A2. The ECO
revision drops that rule and follows the hold term of the ECO RTL. A store is
compared, in the cycle in which it enters the access buffer, with the queue
head (whether or not the head issues in that cycle) and with R, A1 and A2,
and the result is kept with the entry. While a matched store is at the head of
the access buffer, no reduce issues, and the store is granted only once R to A3
are empty and W does not use its sub-banks. A word matches when its sub-bank
is one that the store writes and its row agrees with the store's in the
compared bits.

The constant ``ALIASED_ROWS`` sets whether rows 0 and 1 agree in the four
compared row bits, as rows 0 and 16 do, or differ there, as rows 0 and 1 do.
The same-word hazards always compare the whole row. With aliased rows every
sub-bank match is a match, which is the worst case of false matches, and with
distinct rows only the true matches remain. The ECO revision is checked both
ways.

3.2 Checks
----------

The pipeline model checks these properties.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Ownership
     - Queue, access and landing credits are conserved in every cycle. A flit,
       access or response that reaches a full buffer, and a landing credit
       returned twice, are errors. Load responses return once each, in request
       order.
   * - Data and order
     - Each reduce takes its place in its word's order when it issues at I.
       At A1 its operand must equal the value left by the store and reduces
       before it in that order. A load must see every store that entered the
       access buffer before it. Once the slice is idle, memory equals the
       reference.
   * - Progress
     - An eligible LSU access at the head waits at most 5 cycles. The queue
       head issues within 2 cycles while no LSU access is buffered.

3.3 Sizes and what is left out
------------------------------

The model runs with one slice, two rows and two sub-banks (``g[0]`` fixed, so
a flit's two words go to sub-banks 0 and 1), a request queue of 2 flits, an
access buffer of 2 entries, a response buffer of 1 entry and 4 lanes (one word
per cycle). Only row 0 carries data. Row 1 is traffic that collides with it by
sub-bank, loads go to row 0 only because a load reads both sub-banks whatever
its row, and stores to row 1 write both words. The reduce count is kept modulo
2 and the response sequence modulo 2, which still shows a single lost or
repeated event at the point where it happens.

These parts are left out: sub-banks 2 and 3, the 2-lane mode with its ECO
compare of A3, the queue depth of 4 and response depth of 2, the cycle between
a load's grant and its response register (the model reserves the response
entry at the grant), the crossbar and spine latency, applied events and
barriers (covered by the message model), arithmetic, resets and scan. Progress
is checked with bounded wait counters instead of Rumur's liveness property,
whose proof did not finish within minutes at this size. Reduce progress while
the LSU keeps the access buffer busy is not bounded (see section 6).

Without sub-banks 2 and 3, at most one reduce can issue while a matched store
waits, because the store's pending bits block one of the two words of every
flit. The model therefore shows a missing queue hold only as a wait of 6
cycles. In the slice, a stream of reduces to the other two sub-banks would
keep R to A3 busy and the store waiting for as long as the stream lasts. Both
testbenches of the ECO revision cover that case (section 5).

4 Results
=========

The correct models were run with 4 threads by ``model/run_models.sh`` at
commit d4585b8. The table gives the states explored and the run time.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 14

   * - Run
     - Verdict
     - States
     - Time (s)
   * - ``protocol``
     - pass
     - 250,902
     - 2
   * - ``pipeline_base``
     - pass
     - 1,467,832
     - 44
   * - ``pipeline_eco`` (aliased rows)
     - pass
     - 4,480,352
     - 98
   * - ``pipeline_eco_exact`` (distinct rows)
     - pass
     - 4,757,984
     - 104

Both wait bounds are tight. With the LSU bound at 4, and with the reduce bound
at 1, the pipeline model fails in both revisions. A matched store reaches the
LSU bound as well, because a bound of 4 on matched stores alone fails in the
ECO revision. No run uses more than 0.25 GB.

5 Counterexamples
=================

Each broken variant is a value of the constant ``VARIANT`` in its model. The
checker must fail on every one of them, and ``run_models.sh --broken`` runs
them all. At commit d4585b8 every variant failed with the error listed below,
each within 13 s. The table gives the error each shows and the scenario
written from it for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 28 26 24

   * - Variant
     - Change
     - Error found
     - Scenario
   * - ``NO_STORE_PENDING``
     - Reduce issue ignores a buffered store
     - Stale operand at A1 (store lost)
     - ``model_store_behind_load``
   * - ``NO_LSU_BLOCK``
     - A waiting access does not hold reduce issue
     - LSU access starved
     - ``model_load_under_stream``
   * - ``NO_HOLD_A1``
     - No hold at a same-word spacing of two
     - Stale operand at A1
     - ``model_same_word_spacing``
   * - ``NO_FORWARD_A1``
     - No forward from W into A1
     - Stale operand at A1
     - ``model_same_word_spacing``
   * - ``NO_FORWARD_R``
     - No forward from W into the R capture
     - Stale operand at A1
     - ``model_same_word_spacing``
   * - ``STORE_RACE``
     - Base revision without the software rule
     - Stale operand at A1 (store lost)
     - ``model_reduce_then_store``
   * - ``ECO_NO_HEAD_MATCH``
     - ECO revision, incoming store not compared with the queue head
     - Stale operand at A1, or drained memory that differs from the
       reference (store lost)
     - ``model_reduce_then_store``
   * - ``ECO_NO_QUEUE_HOLD``
     - ECO revision, reduce issue goes on while a matched store waits
     - LSU access starved (a matched store waits 6 cycles)
     - slice case ``matched store under a reduce stream on the other
       sub-banks``, and ``store_under_stream`` in ``+test=hazards``
   * - ``SHARED_LANDING``
     - One landing register for two slices, no credit
     - Response reaches a full landing register
     - ``model_response_collision``
   * - ``ARM_LOADS_COUNT``
     - Arm loads the count
     - Deadlock, barrier never completes
     - ``model_arm_late``
   * - ``NO_PENDING_BITS``
     - One completion register per output
     - Deadlock, completion overwritten
     - ``model_two_completions``
   * - ``EARLY_APPLIED``
     - Applied word posted at issue
     - Load after ``lsu_done`` misses a word
     - ``model_load_after_done``
   * - ``CREDIT_PER_WORD``
     - Queue credit per issued word
     - Queue credits not conserved
     - ``model_credit_stream``

The scenarios are kept in ``tests/cases`` as port sequences with their
expected outcome, except the queue hold's, which is a case of the slice
testbench and of the top-level hazards run in the ECO revision. The two ECO
variants were also made as changes
to the ECO RTL at the same commit and run in the testbenches. Without the head
compare, ``+test=ordering`` and ``+test=model_cases`` fail on the RTL
assertion that no store writes between the read and the write of its word.
Without the queue hold, the ordering, model, random, hazard and workload runs
pass, because none of them streams reduces to the other two sub-banks of a
slice while a matched store waits.

The slice case for the queue hold was added to the ECO testbench at commit
78f54d1. A store to both words of a flit enters the slice four cycles after a
reduce to that flit, so that it matches the reduce in flight, and 40 flits to
the other two sub-banks follow the reduce in the queue. The store's wait,
counted from its access credit, and the latency of a load behind it must stay
within the wait of any LSU access, which is 5 cycles at 4 lanes and 6 at 2
lanes. At that commit the ECO RTL passes with waits of 4 and 6 cycles. The
ECO RTL without the queue hold fails at both lane counts, because its store
waits until the stream ends, 83 cycles at 4 lanes and 165 at 2 lanes. At that
commit every top-level run still passed on that variant.

The top-level case was added to the hazards run of the ECO testbench at commit
076e041, because the sign-off configurations of the ECO revision run the
top-level testbench. On slice 6 a reduce to one sub-bank pair is followed at
``net_in`` by 40 flits to the other pair. A store to both words of the
reduce's flit, or of a flit that differs from it only in row bit 4, is
accepted 3 to 6 cycles after the reduce, and a load of the same flit at the
next edge. The store has no response, so its wait is taken as the load's
latency less the uncontended 6 cycles. The store must wait at most 5 cycles,
and the load must return within 11 with the stored words. At that commit the
ECO RTL passes with waits of 5, 5, 4 and 4 cycles at distances 3 to 6, on
both pairs and for both flits. The ECO RTL without the queue hold fails the
hazards run at distances 4 to 6, where the store waits 84, 83 and 82 cycles,
and its other eleven runs pass. At distance 3 it passes, because the matched
reduce's second word is still the queue head, held by the store's pending
bits, and the stream cannot pass it.

6 Rules the specification must state
====================================

The models had to fix the points below, which the plan leaves open. The
specification and the RTL must follow them, or the models must be changed
with them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Point
     - Rule used in the models
   * - Store-pending bit
     - The bit of a sub-bank is the OR over the access buffer's store entries
       whose mask includes it. It is set in the cycle after the store enters
       and cleared in the cycle the last such store is granted. A single set
       and clear flag must not be used, because the first of two buffered
       stores to one sub-bank clears it while the second still waits.
   * - Order point of a reduce
     - A reduce's place relative to a store is fixed when it issues at I. A
       store that is in the access buffer before that cycle applies first. A
       store entering in the issue cycle applies after it.
   * - Hold at I
     - A reduce is held while the same word is in R or A1. It issues with the
       same word in A2 or A3, and waits on a same-word W only through the
       sub-bank priority. Same-word issues are therefore at least 3 cycles
       apart.
   * - Forwarding
     - The W result replaces the R capture when R holds the same word, and
       the A1 operand when A1 holds the same word. The LSU path never
       forwards.
   * - LSU grant
     - An access is granted in one cycle for every sub-bank it uses (both for
       a load, the mask for a store) or not at all. A load is eligible only
       when a response entry is free, counting loads already granted.
   * - LSU block
     - An eligible access at the buffer head holds reduce issue to each sub-bank
       it uses from its first eligible cycle. It then waits at most 5 cycles.
   * - Base software rule
     - The store must not reach arbitration while a reduce to its word is in
       R to A3. A reduce in A3 is safe because its W write wins the sub-bank
       in the next cycle.
   * - ECO hold
     - A store is compared as it enters the access buffer with the queue
       head and with R, A1 and A2, and the result stays with the entry. While
       a matched store is at the head, the request queue issues nothing, and
       the store waits until R to A3 are empty and W does not use its
       sub-banks. The store is granted within 5 cycles.
   * - Queue credit
     - One credit per flit, returned when the second word issues.
   * - Landing credit
     - The slice's credit, a credit returning and the landing register's
       entry always sum to one.
   * - Applied word
     - Posted to the barriers only after W has written the word, so that a
       load issued after ``lsu_done`` sees it.
   * - Completions
     - Each barrier has its own pending bit per output. Each output posts
       one completion per cycle, lowest-numbered barrier first.
   * - Reduce progress
     - LSU priority lets a continuous stream of accesses to a slice hold its
       reduce issue. Reduce progress relies on gaps in the LSU traffic to that
       slice, which the specification should state.

7 Running the models
====================

``model/run_models.sh`` generates, compiles and runs the models into the
folder given as its argument (``build/model`` by default) and prints one line
per run with its verdict, states and time. It exits non-zero when a run fails,
cannot be compiled or runs past 300 seconds.

.. code-block:: sh

   model/run_models.sh                                 # correct models
   model/run_models.sh --variant pipeline NO_LSU_BLOCK # one broken variant
   model/run_models.sh --broken                        # every variant must fail

A broken variant run exits non-zero when the checker finds its error, which is
the expected outcome. The script keeps each variant's revision beside its
expected error, so that the ECO variants run with ``ECO`` set to 1. The models
need the Debian package ``rumur`` and a C compiler.
