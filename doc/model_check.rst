Model check of the slot protocol
================================

Returns carry no tag, so the block decides from its slot state alone which
slot a return belongs to. The rules for that decision (allocation, in-order
returns per source, the release at the due cycle, the owed count, drain
points, lane resets and the core reset) are checked exhaustively at a reduced
size with two Murphi models and the rumur model checker:

* ``murphi/leq_messages.m`` treats each event as one atomic message and lets
  the events of a cycle happen in any order.
* ``murphi/leq_pipeline.m`` steps the slot pipeline one core cycle at a time,
  with its tables, the claim stage and the bank write register.

The rules themselves are stated in Interface of the latency equalizer,
sections Returns, Late returns and the owed count, Settings and drain points,
and Resets.

Running the models
------------------

You need the Debian package ``rumur`` and gcc. ``make model`` runs
``murphi/run.sh``, which generates each verifier with 4 threads, compiles it
with ``-O2 -mcx16``, runs it with a limit of 5 minutes and keeps the C code,
the binaries and the logs in ``build/murphi/``. It prints one line per step
and fails when a tool is missing, a model finds an error, a run times out, or
a variant of the rules (see below) is not caught. It is not part of CI.

To see a trace, read the log of the run, for example
``build/murphi/leq_pipeline_no_same_cycle_cancel.log``. Each step shows the
rule that fired and the variables that changed.

Sizes
-----

The models keep the design's structure and shrink its numbers. The smallest
size at which keys, returns, releases and slot reuse collide is four slots
and two sources.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Design
     - Models
   * - Slots
     - 128
     - 4
   * - Sources
     - 6
     - 2: source 0 is a lane (it has a lane reset), source 1 a table port
       (software can disable it)
   * - Release offset L - 5
     - 11 to 115
     - 2 and 3
   * - Time counter and due stamps
     - 8 bits
     - 2 bits
   * - Earliest return after acceptance
     - 2 cycles, at the pins
     - 0 cycles, at the claim stage
   * - RET_MAX, from acceptance to the claim stage
     - 240 plus the pin-to-claim path
     - 5 cycles
   * - JOIN_WAIT and RESET_WAIT
     - 256
     - 6 (messages), 7 (pipeline)
   * - Owed count
     - 8 bits
     - 0 to 7, and an error beyond

At an offset of 3 every slot is in use at full rate, and a released slot is
taken again at the very next edge. The design keeps at least 12 slots spare,
so the models check a harder case than the design can meet. A reset or a
register write is one event between two cycles, and a return that a reset
flushes is modelled as arriving and being dropped, which is the harder case
for the slot state.

The message model
-----------------

Its rules are: accept a key with any mask (once per cycle), the return of the
oldest request in flight at a source, the release of the head slot, the next
cycle, a write of ``SRC_EN`` or ``LATENCY``, ``cfg_rst_n``, the drain point, a
lane reset and ``core_rst_n``. The release and the drain point must be taken
in the cycle in which they fall, and every return arrives within RET_MAX
cycles of its key. A return is handled in one step: it claims the source's
oldest pending slot, or it is dropped and counted as late (owed count above
0) or unexpected (source out, disabled, or nothing pending). A return that
the slot state does not expect is an error. Both sources can be disabled in
this model.

It leaves out the pipeline stages, due stamps, bank contents, parity, the
counters' values, the clock crossing of register writes and lane words, and
the report of a lane's write side after a join.

The pipeline model
------------------

One rule is one core cycle. Its inputs are ``req_valid`` with the mask and,
for each source, whether a return is at the claim stage. Register writes,
the lane reset and ``core_rst_n`` fire between cycles. The state holds the
tables of the design:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Table
     - Model
   * - Allocation and release pointers
     - ring pointers over 4 slots, with a count of slots in use
   * - Per slot
     - mask, due stamp, pending and filled bit per source
   * - Per source
     - pointer (the oldest pending slot, found from the tables of the
       cycle), owed count, bank write register (valid, row)
   * - Time counter
     - 2 bits, compared with the head slot's due stamp every cycle
   * - Settings
     - applied and written ``LATENCY`` and ``SRC_EN``, change pending, wait
       counter, lane out

A return at the claim stage in cycle k uses the source's oldest pending slot
of that cycle. A claim loads the write register at edge k+1 and the bank is
written at edge k+2. The release passes the head slot in its due cycle and
samples its pending and filled bits. The only stall is ``req_ready`` low
while a change is pending or a wait runs. The only bypass is the same-cycle
rule: a return whose pointer slot is released in the same cycle is dropped as
late and cancels the release's increment of the owed count.

The constant ``FILLED_BY_WRITE`` sets when the release counts a return:

* true (the default): once the bank write is done, so a return is in time
  when it claims in the due cycle - 2 or earlier (the bank-write deadline).
  A table word sampled at edge *c* claims in cycle *c* + 1, which gives the
  deadline *c* <= due - 3. A return that claims in the due cycle - 1 is
  written after the release has sampled the slot.
* false: once the return has claimed its slot, so it is in time when it
  claims in the due cycle - 1 or earlier. This matches the deadline that
  Interface of the latency equalizer, section Deadlines, now states
  (a table word sampled at edge *c* claims in cycle *c*, in time for a due
  cycle of *c* + 1 or later).

``make model`` checks both. The model leaves out the five result stages after
the due cycle (a fixed delay), the bank and meta macro reads, parity,
``SLACK``, the counters' values, lane buffers and their clock crossing, and
only two latencies are written.

What is checked
---------------

Each return in flight carries a ghost tag: the age of its key (a source is
named by at most one key per cycle) and whether the key still holds its slot,
has been released, or was accepted before a reset or a join (stale).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - How
   * - Ownership
     - A claim must take the slot of the key that the oldest return in flight
       belongs to, so the k-th return of a source goes to the k-th key that
       named it. A return dropped as late must belong to a released key, and
       one dropped as unexpected must be stale or come from a source that is
       out or disabled.
   * - Data
     - A released key reports a hit for a source only if its own return set
       the filled bit, and a key whose own return was in time reports a hit.
   * - Order
     - Every slot is released in ring order exactly L - 5 cycles after its key
       was accepted, no slot passes its due cycle, and the ring never
       overflows.
   * - Deadlock
     - Some rule is always enabled (the checker's own deadlock check), and
       ``req_ready`` is high again within a fixed number of cycles after the
       last register write or ``core_rst_n``. In the pipeline model the
       bound is the release offset + 2 + JOIN_WAIT cycles, which is exact,
       since the check fails at one cycle less. In the design's numbers that
       is L + 253 cycles after the write reaches the core.

Results
-------

From ``make model`` with 4 threads on the project's build machine, which
takes 6 minutes 16 seconds with the variants:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 10 10

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Messages
     - 12,161,516
     - 73,067,862
     - 42 s
     - no error
   * - Pipeline, filled by the bank write
     - 10,876,048
     - 70,243,272
     - 140 s
     - no error
   * - Pipeline, filled by the claim
     - 10,876,048
     - 70,243,272
     - 129 s
     - no error

The waits were also run shorter by hand. The pipeline model fails with
RESET_WAIT = 4 and passes with 5, which is RET_MAX. It fails with JOIN_WAIT =
0 and passes with 1, because the last key before a drain point was accepted
at least L - 4 cycles before it, so its returns are that much older when the
wait starts. The message model, where returns of a cycle may follow the
acceptance of a key, needs RESET_WAIT of RET_MAX + 1 and JOIN_WAIT of
RET_MAX - 1. So RESET_WAIT must cover the whole of RET_MAX measured to the
claim stage, which the design's 256 cycles do for 240 cycles to the pins and
at most 10 more to the claim stage.

Decisions for the specification
-------------------------------

The models check rules 1 to 5, since each variant that drops one of them
fails. Rules 6 and 7 settle cases that the rules leave open, and the models
assume them. Rules 3 to 6 are not yet stated in the specification.

#. The owed count of a source that stays enabled and in is kept at a drain
   point. The variant that clears it fails.
#. A return that would claim the slot that the release passes in the same
   cycle is dropped as late and cancels that release's increment. The
   variant without the cancel fails.
#. Allocating a slot clears its filled bits, and a bank write that completes
   at the same edge does not set them. A release that clears them and a write
   that wins at the same edge fail. This applies when the release counts a
   return by its bank write.
#. The pointer that a return uses in a cycle must already include the claim,
   allocation and release of the cycle before. A search result one cycle old
   fails on back-to-back returns.
#. A drain point during RESET_WAIT or JOIN_WAIT never ends the wait. A join
   restarts the wait at JOIN_WAIT and never shortens it. The variant in which
   a drain point without a join ends the wait fails.
#. With the release counting a return by its bank write, a return that claims
   in the due cycle - 1 is written after the release has sampled the slot.
   The key reports ``res_miss[s]``, the owed count does not change, and the
   return counts in ``LATE[s]``.
#. After ``core_rst_n`` every enabled source is in at the end of RESET_WAIT
   with an owed count of 0, without a write of ``SRC_EN``.

Variants and testbench cases
----------------------------

Each variant sets one rule constant false. ``make model`` runs them and
expects each to fail on the named check. Variants run on one thread, so that
the trace is the shortest, except the filled-bit variant, which needs 4
threads to finish within the limit. Its 4-thread trace can differ from run
to run. The table gives the shortest trace of each, the filled-bit one from
a run on one thread (15,126,881 states, 433 s).

.. list-table::
   :header-rows: 1
   :widths: 25 20 40 15

   * - Constant set false
     - Model
     - Check that fails
     - Steps
   * - ``KEEP_OWED``
     - messages
     - expected return dropped as unexpected
     - 8
   * - ``KEEP_WAIT``
     - messages
     - return not expected by the slot state
     - 7
   * - ``KEEP_OWED``
     - pipeline
     - expected return dropped as unexpected
     - 8
   * - ``SAME_CYCLE_CANCEL``
     - pipeline
     - return dropped as late while its key waits
     - 6
   * - ``ALLOCATION_CLEARS_FILLED``
     - pipeline
     - hit carries another key's return
     - 8
   * - ``POINTER_CURRENT``
     - pipeline
     - expected return dropped as unexpected
     - 3

Each counterexample below is followed by the testbench case that covers it.
The cases use the table port ``tbl0`` (source 4, ``req_mask`` = 0x10), whose
timing is exact, at L = 16 (write ``LATENCY`` and wait for ``req_ready``
first). Key X is accepted at edge *t*\ :sub:`X` and its due cycle is
*t*\ :sub:`X` + 11. A claim in cycle k means a ``tbl0`` word sampled at edge
k - 1 with the bank-write deadline, or at edge k with the specification's
present deadline. Each case also checks that every other result is as the
specification says and that ``UNEXP[4]`` stays 0 unless stated.

Owed count kept at a drain point (``KEEP_OWED``)
    Trace: key A names the lane and gets no return, A is released (owed 1), a
    write of ``SRC_EN`` disables the other source, and the drain point clears
    the owed count. A's return then arrives with nothing pending and is
    counted as unexpected. With that count not checked, the same variant
    writes A's return into the slot of the next key that names the lane.

    Case: send key A and hold back its word. After A's result
    (``res_miss[4]`` = 1), write ``SRC_EN`` = 0x3F and wait for ``req_ready``.
    Send key B, then A's word (data D\ :sub:`A`) on the next cycle, then B's
    word (D\ :sub:`B`) in time. Expect ``LATE[4]`` = 1, ``UNEXP[4]`` = 0,
    and B's result with ``res_hit[4]`` = 1 and ``res_data`` = D\ :sub:`B`.
    Run it once more without key B, with A's word sent after the drain point:
    ``LATE[4]`` = 1 and ``UNEXP[4]`` = 0.

Same-cycle cancel (``SAME_CYCLE_CANCEL``)
    Trace: key A names the lane, three keys with mask 0 fill the ring. In A's
    due cycle A's return reaches the claim stage and key E, which names the
    lane, takes A's slot. Without the cancel the owed count becomes 1, so E's
    return in the next cycle is dropped as late although E is waiting.

    Case: send key A and key B at *t*\ :sub:`A` + 3, both naming ``tbl0``.
    Send A's word so that it claims in A's due cycle (edge *t*\ :sub:`A` + 10,
    or *t*\ :sub:`A` + 11 with the specification's present deadline) and
    B's word at the next edge. Expect A: ``res_miss[4]`` = 1. Expect B:
    ``res_hit[4]`` = 1 with B's data. Expect ``LATE[4]`` = 1 and
    ``MISS[4]`` = 1.

Filled bits cleared at allocation (``ALLOCATION_CLEARS_FILLED``)
    Trace: key A names the lane, three keys with mask 0 fill the ring. A's
    return claims in the cycle before A's due cycle, so its bank write lands
    after the release. A is released with a miss, and key B, which names the
    lane, takes A's slot at the edge where A's write lands. B gets no return,
    yet reports a hit with A's word. Runs on 4 threads also find B taking the
    slot some cycles after the write, as it does in the design.

    Case: send key A with its word claiming in cycle *t*\ :sub:`A` + 10
    (edge *t*\ :sub:`A` + 9). Send 127 keys with mask 0, then key B, which
    takes A's slot, and hold back B's word until after B's result. Expect A:
    ``res_miss[4]`` = 1 and ``LATE[4]`` + 1 (with the specification's present
    deadline A hits instead). Expect B: ``res_miss[4]`` = 1,
    ``res_hit[4]`` = 0 and ``res_data`` = 0.

Current pointer (``POINTER_CURRENT``)
    Trace: keys A and B name the lane on consecutive cycles. A's return
    claims A's slot, and B's return follows in the next cycle. A pointer found
    a cycle earlier still points at A's slot, which is no longer pending, so
    B's return is dropped as unexpected.

    Case: send keys A and B on consecutive edges, and their words at the
    earliest allowed edges, 2 cycles after each key. Repeat with a key of
    mask 0 between A and B, and with B at the edge where A's word arrives.
    Expect a hit with its own data for every key and ``LATE[4]`` =
    ``UNEXP[4]`` = 0.

Wait kept at a drain point (``KEEP_WAIT``)
    Trace: key A names the lane. ``core_rst_n`` is asserted, and a write of
    ``SRC_EN`` that disables the other source makes a drain point with no
    join inside RESET_WAIT. Without the rule the drain point ends the wait,
    key B, which names the lane, is accepted, and A's return arrives and is
    written into B's slot.

    Case: send key A and hold back its word. Assert ``core_rst_n`` for 20
    cycles. Right after its release write ``SRC_EN`` = 0x1F. Expect
    ``req_ready`` = 0 in every cycle until 256 cycles after the release. Send
    A's word 200 cycles after *t*\ :sub:`A` (it counts in ``UNEXP[4]``),
    then key B as soon as ``req_ready`` is high, with its word in time.
    Expect B: ``res_hit[4]`` = 1 with B's data.
