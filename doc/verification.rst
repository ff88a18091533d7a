Verification of the latency equalizer
=====================================

The latency equalizer is verified at its ports by one self-checking
testbench, ``tb/leq_tb.sv`` (top ``leq_tb``). It was written from Interface of
the latency equalizer, not from the RTL, and it never looks inside the design,
which stands once as ``dut``. A reference model of the same rules,
``model/leq_model.py``, is kept beside it with its own tests.

How the testbench is built
--------------------------

Every clock and reset pin is driven by the testbench. ``core_clk`` runs at the
period given by ``+period_ns`` (0.9375 ns), and ``cfg_clk`` at half its rate
with aligned rising edges. Each lane clock starts at a random phase and runs
at 1.875 ns with a small frequency offset, so that its phase drifts by more
than one full period over the run. The least drift of the four lanes is
printed at the end of every run.

The ports are driven by bus models:

* The intake model offers keys when ``req_ready`` is high, and offers keys
  that must not be taken while it is low.
* The lane models deliver words on their own rclk, with data changing at a
  random time 0.15 to 0.90 ns after the edge. A burst mode runs a lane clock
  at 500 ps to fill its buffer, because no overflow can happen at 1.875 ns.
* The table models drive words at ``core_clk`` and random data when idle.
* The AXI4-Lite master waits a random number of cycles on address, data and
  response, and is reset with ``cfg_rst_n``.
* The reset agent places every reset edge between ``core_clk`` edges, at a
  random phase, so that the cycle in which a reset falls is well defined.

The scoreboard is a model of the specification inside the testbench. It keeps
the slots, the pending slots and owed count of every source, the drain points,
the waits and the resets. Counters and slack minima are held as ranges, which
widen where the specification allows either outcome and which each register
read pins to the value read. In every core cycle it checks the result port
(key, hit, parity error and miss per source, data, and all zeros without a
result) and ``req_ready``. Every register read is compared with the model. A
monitor checks the AXI4-Lite handshakes at every ``cfg_clk`` edge, including
that no port takes a transfer while the logic behind it is in reset, and
every output is checked to hold between rising edges of its clock. A run ends
with ``BENCH PASS`` when it saw no mismatch and checked at least one result,
and a watchdog ends a run that hangs with ``BENCH FAIL``.

The reference model ``model/leq_model.py`` runs a trace of keys, returns,
resets and register accesses and reports every mismatch with the expected
results. ``tests/test_model.py`` runs the cases in ``tests/cases/`` and checks
that wrong expectations in them are caught. You run it with::

    python3 tests/test_model.py

The testbench does not call the model, and it uses no DPI. Both use the same
margins where the specification leaves a cycle open (see
Assumptions).

Runs
----

The runs are listed in ``design.json`` under ``bench.plusargs``. Times are
from the sign-off run of 2026-12-25 described under Results, on one thread
each.

.. list-table::
   :header-rows: 1
   :widths: 22 58 10 10

   * - Plusargs
     - What the run covers
     - Simulated
     - Wall time
   * - ``+test=workload``
     - One key in and one result out per cycle at L 64 for 12,000 cycles,
       each lane named by every second key. Prints the throughput figure.
     - 12 us
     - 1.0 s
   * - ``+test=drift``
     - Lane returns at the deadline, at the late point and inside the window,
       at L 64, 22, 120, 40 and 90, with drifting lane clocks.
     - 26 us
     - 1.8 s
   * - ``+test=latency``
     - Back-to-back keys at L 16 and L 120, returns 1 to 200 cycles late,
       every latency from 16 to 120 on both sides of the table deadline,
       slack against known arrival times, latency writes in flight.
     - 23 us
     - 1.7 s
   * - ``+test=sparse``
     - First keys after a core reset skipping each source, sparse masks, two
       sources writing one slot in a cycle, keys naming no source, returns
       with no slot, missing returns realigned by resets and disables.
     - 12 us
     - 1.2 s
   * - ``+test=resets``
     - Each reset alone and all together in mid-traffic, at the minimum
       length and longer, then the first key after it.
     - 26 us
     - 1.4 s
   * - ``+test=handshake``
     - Resets in each phase of an AXI transfer, of the intake handshake, of a
       lane word crossing and of a settings transfer into the core. Table
       words on every edge across a core reset.
     - 12 us
     - 0.7 s
   * - ``+test=drain``
     - Late returns across a drain point, returns in the due cycle, lane
       resets just before a core edge and while the lane is disabled, keys
       right after a lane joins, settings writes with keys in flight.
     - 11 us
     - 0.7 s
   * - ``+test=registers``
     - Reset values, unmapped addresses, responses, strobes, address and data
       order, overlapped requests, counter clears, lane buffer overflow, OVFL
       across lane and core resets, slack reads, disabled sources.
     - 15 us
     - 1.0 s
   * - ``+test=protocol``
     - The cases of the slot protocol model check, a return meeting its own
       release, a return 200 cycles late while its slot is reused at L 120,
       lane resets with returns owed.
     - 8 us
     - 0.4 s
   * - ``+test=random +seed=1`` to ``+seed=3``
     - Twenty rounds of random traffic, each ending in a random reset,
       settings write or full register check.
     - 20 us each
     - 1.1 to 1.3 s

All twelve runs took 7.8 s together.

Running the testbench
---------------------

The Makefile has no target for the testbench. The sign-off command builds it
with Verilator and runs every entry of ``bench.plusargs``::

    signoff run signoff/leq.toml --only bench

Add ``coverage,mutants`` to ``--only`` for the coverage and mutant figures,
which take about three minutes more. Each run's log and command line are kept
under ``build/signoff/leq/bench/``. To repeat one run, use its ``.cmd`` file
and add ``+trace``, which prints every key, return, release and drain point as
the scoreboard sees it.

Results
-------

The figures below come from this command, run on 2026-12-25::

    signoff run signoff/leq.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - Runs passed
     - 12 of 12
     - all
   * - Lines covered
     - 457 of 457 (100%)
     - 90%
   * - Branches covered
     - 164 of 164 (100%)
     - 90%
   * - Mutants caught, all modules
     - 29 of 30 (96.7%), 2 more proved equivalent
     - 85%
   * - Mutants caught, control logic
     - 18 of 20 (90%)
     - 70%
   * - Throughput in the workload run
     - 1,066.7 M keys/s
     - one key per cycle

The run before the OVFL check of the ``registers`` run was added, with its
output in a working folder, gave the same figures and the same three
survivors. The check does not change them, for the reason given below.

Surviving mutants
-----------------

No legal stimulus was found that shows any of the three survivors at a port
or register. Each is argued below to be equivalent under the rules of the
specification. These are arguments from the RTL, not proofs.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Disposition
   * - 29
     - ``rtl/leq_elastic_buffer.sv:99``, lane 0: the write-side reset no
       longer clears ``overflow_toggle``
     - Equivalent for resets of at least the minimum length
   * - 95
     - ``rtl/leq_slot_state.sv:171``, source 4: ``source_live`` read as 1 in
       the pointer update of ``any_pending``
     - Equivalent, since a table port leaves only when nothing is pending
   * - 107
     - ``rtl/leq_bank.sv:33``, source 5: the bank's ``read_enable`` stuck at 1
     - Equivalent, since the extra reads reach no output

Mutant 29. A dropped word toggles ``overflow_toggle`` on the lane clock, and
the core counts each change that it sees through a synchronizer, unless the
core side of the lane is in reset. Both sides take their reset from the same
pin (the lane reset ANDed with ``core_rst_n``). The core side is in reset from
the second ``core_clk`` edge after the pin falls, and a change made after the
fall reaches the edge detector no earlier than the third, so the clear of the
toggle is never counted. The core side leaves reset four core edges after the
pin rises, which with the 20-cycle minimum is long after the clear. For the
rest of the write-side reset, once the read pointer's reset has crossed to the
lane clock, both buffer pointers sit at their reset value, so no word is
dropped and the mutant's toggle does not move. A drop before that is seen
while the core side is still in reset. What remains is the stored parity of
the toggle, which no output shows, because OVFL counts changes.

The ``registers`` run now leaves lane 0 with an odd number of drops before
three lane resets and one core reset, and checks OVFL[0] exactly after each.
With the lane reset cut to 3 core cycles, below the minimum, that check fails
on the RTL as it stands (OVFL[0] reads 14, expected 13) and passes with the
mutant, so it sees the difference wherever the difference reaches the
register. At 4 cycles both pass.

Mutant 95. For a table port, ``source_live`` follows the applied enable, which
changes only at a drain point or a core reset. A drain point needs every slot
released and no key allocated in that cycle, so ``any_pending`` is 0 when the
source leaves. While it is out, allocation masks it from every key, so
``any_pending`` stays 0 until a later drain point enables it again. The
mutant changes the next state only when ``source_live`` is 0 and
``any_pending`` is 1, which that sequence does not reach. An assertion of
that condition on sources 4 and 5, added to a copy of the RTL, never fired in
the twelve runs.

Mutant 107. The bank registers its read address in every cycle, and with the
read enable stuck at 1 the macros read that row at every edge. The release
captures the bank output at the edge after the read that the due cycle issues,
and at that read both versions load the same row. The extra reads change the
macro output only in cycles whose capture is not used, because the result,
the counters and the slack are all gated by the release's own valid bits. The
mutant costs read power and nothing at the ports.

Either-way windows
------------------

The specification allows either outcome in the first two cases. In the others
it leaves the exact cycle open, and the testbench accepts either outcome
within a margin. In every case the scoreboard keeps its counters consistent
with the outcome seen.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - What the testbench accepts
   * - A lane word captured between 8 and 2 core periods before its slot's
       due cycle
     - Hit or miss. A miss must also count in ``LATE[s]`` and ``MISS[s]``.
       The runs print how many window words hit and how many missed.
   * - A read of ``SLACK[s]`` in the cycle in which a slack is formed
     - The slack shows in that read or in the next one, exactly once
   * - A return of a source from 12 core cycles before to 24 after a drain
       point that changes the source
     - Late, unexpected, or taken by a slot
   * - A lane word within 12 core cycles of a lane or core reset edge
     - Taken, flushed or counted as unexpected
   * - A slot whose due cycle is from 1 cycle before to 5 cycles after the
       cycle in which a lane reset falls
     - Hit or miss for that lane. Later slots must miss.
   * - ``req_ready`` in the cycle in which ``core_rst_n`` falls and the next
     - Either value

Assumptions
-----------

Where the specification leaves a time open, the testbench assumes the
following, and keeps its stimulus away from the open cycles.

* The drain point's exact cycle is open. A second settings write is kept at
  least 6 cycles from the drain point, and ``req_ready`` may take either value
  for 16 cycles after a drain point at which no source joins.
* The cycle in which a ``cfg_rst_n`` reset raises its pending change is open.
  When the defaults differ from the applied settings, no key is offered from
  the fall of the reset until 16 cycles after it rises, and ``req_ready`` is
  not checked then.
* During RESET_WAIT the core runs on the reset settings, with every source
  enabled and L 64, and every lane counts as out. ``STATUS`` is checked
  against that.
* The ends of the waits are taken as exact within a margin. ``req_ready`` must
  be low until 252 cycles after the drain point of a join and until 256
  cycles after the release of ``core_rst_n``, and must be high within 12
  cycles after the end of either wait.
* A lane reset has an open window of 12 core cycles around each edge, for its
  synchronizers, and no drain point is forced within 12 cycles after it ends.
* Returns later than RET_MAX (a return 200 cycles late at L 120) are sent
  only while no drain point or reset is in flight, since RET_MAX binds only
  there.

What is not checked
-------------------

* Counter saturation at 0xFFFF. No run comes near it.
* The ``STATUS`` out bit of a lane that is disabled, in ``SRC_EN`` or in the
  applied enables, which is masked in the comparison.
* Which outcome the design chooses in the either-way windows above, and the
  exact count of words around a lane reset edge, except in the OVFL check of
  the ``registers`` run, where no word arrives near the reset.
* The order of a read and a write of the same counter in flight together.
  The AXI master never has a read and a write in flight at once.
* The cycles left open by the assumptions above.
* Scan. ``scan_en`` is held at 0 in every run.
* Lane clocks other than 1.875 ns, apart from the overflow bursts, and lane
  clocks that stop.
* Netlists. The runs recorded here are on the RTL alone.
