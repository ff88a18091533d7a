Verification of the latency equalizer
=====================================

The latency equalizer is verified at its ports by one self-checking
testbench, ``tb/leq_tb.sv`` (top ``leq_tb``). It was written from Interface of
the latency equalizer, not from the RTL, and it never looks inside the design,
which stands once as ``dut``. A reference model of the same rules,
``model/leq_model.py``, is kept beside it with its own tests. A monitor on the
SRAM macros' pins, compiled in only for the project's own runs, and four
formal proofs under ``formal/`` answer what the ports cannot show.

How the testbench is built
--------------------------

Every clock and reset pin is driven by the testbench. ``core_clk`` runs at the
period given by ``+period_ns`` (0.9375 ns), and ``cfg_clk`` at half its rate
with aligned rising edges. Each lane clock starts at a random phase and runs
at 1.875 ns with a small frequency offset, so that its phase drifts by more
than one full period over the run. At the end of every run the testbench
prints, for each lane, the start phase and the drift that it measured at the
pins. The start phase is the time of the lane's first rising edge after a
``cfg_clk`` rising edge, and the drift is the shift of its last edge against a
clock of exactly 1.875 ns, in lane periods. Edges of an overflow burst are
left out, and a lane that ran a burst gets no drift figure.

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

The scoreboard also counts what a receiver of the results sees: keys in,
results out, and results that came early (before cycle *t* + L of their key),
late (after it) or not at all. Every run prints these counts with its seed.

Macro reads
~~~~~~~~~~~

The banks read their macros only for a release, so a read at any other edge
reaches no port. To check it, ``tb/leq_macro_reads.sv`` binds a monitor to
every ``fakeregfile_128x64`` model. It counts each rising edge of a macro's
read clock with its read enable high, and notes the row. When the monitor is
compiled in and the run is given ``+macro_reads``, the scoreboard checks at
every core edge that either no macro is read or each of the 19 macros is read
once, all at the same row. Reads must come exactly at the edge three cycles
before a key's result, which ends cycle 1 of the release (Plan of the latency
equalizer, section Release), and each key must read the row after the
previous key's. The edges from one cycle before to eight after a ``core_rst_n``
fall are left open. A run with ``+macro_reads`` fails if the monitor is
missing.

The monitor is the one place where a run looks inside the design. The sign-off
command refuses a bench that does so (its ``design`` check reports
``bench/inside`` for the ``bind``), so the monitor is not listed in
``design.json``. The sign-off runs build the testbench without it, and the
macro read check then stays off. It runs in ``make bench``, ``make depth4``
and ``make d4-bench``.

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
from the sign-off run of 2026-12-26 described under Results, on one thread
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
     - 0.6 s
   * - ``+test=drift``
     - Lane returns at the deadline, at the late point and inside the window,
       at L 64, 22, 120, 40 and 90, with drifting lane clocks.
     - 26 us
     - 1.4 s
   * - ``+test=latency``
     - Back-to-back keys at L 16 and L 120, returns 1 to 200 cycles late,
       every latency from 16 to 120 on both sides of the table deadline,
       slack against known arrival times, latency writes in flight.
     - 23 us
     - 1.4 s
   * - ``+test=sparse``
     - First keys after a core reset skipping each source, sparse masks, two
       sources writing one slot in a cycle, keys naming no source, returns
       with no slot, idle table ports named again at every slot of the ring,
       missing returns realigned by resets and disables.
     - 13 us
     - 0.9 s
   * - ``+test=resets``
     - Each reset alone and all together in mid-traffic, at the minimum
       length and longer, then the first key after it.
     - 26 us
     - 1.2 s
   * - ``+test=handshake``
     - Resets in each phase of an AXI transfer, of the intake handshake, of a
       lane word crossing and of a settings transfer into the core. Table
       words on every edge across a core reset.
     - 12 us
     - 0.6 s
   * - ``+test=drain``
     - Late returns across a drain point, returns in the due cycle, lane
       resets just before a core edge and while the lane is disabled, keys
       right after a lane joins, settings writes with keys in flight.
     - 11 us
     - 0.6 s
   * - ``+test=registers``
     - Reset values, unmapped addresses, responses, strobes, address and data
       order, overlapped requests, counter clears, lane buffer overflow, OVFL
       across lane and core resets, slack reads, MISS clears in the middle of
       a run of releases, disabled sources.
     - 16 us
     - 0.9 s
   * - ``+test=protocol``
     - The cases of the slot protocol model check, a return meeting its own
       release, a return 200 cycles late while its slot is reused at L 120,
       lane resets with returns owed.
     - 8 us
     - 0.5 s
   * - ``+test=random +seed=1`` to ``+seed=3``
     - Twenty rounds of random traffic, each ending in a random reset,
       settings write or full register check.
     - 20 to 21 us
     - 1.1 s each

All twelve runs took 11.4 s together in the run under Results, with a
second sign-off run on the same machine.
The ``drift`` run also serves the specification's run with random start
phases and a full period of drift (see Phase and drift).

Releases 1.6 and 1.7 add three tests, from ``mend/tb.patch``, which the parts
apply to their copy of the testbench after their other patches. Each checks a
rule of Interface of the latency equalizer that releases 1.0 to 1.5 miss. A
design file holds twelve runs at most, so the ``drain`` run ends with
``join_cut`` and ``join_stop`` and the ``registers`` run with ``slack_cut``,
each from the settings after reset, and the sign-off bench runs them there.
Each also runs alone under its own name.

.. list-table::
   :header-rows: 1
   :widths: 22 58 10 10

   * - Test
     - What it covers
     - Simulated
     - Wall time
   * - ``+test=join_cut``
     - Lane 0 joins, and ``qdr_rst_n0`` falls before its write side reports,
       swept from 4 cycles before the join's B handshake to 3 after it. The
       reset is held for 600 cycles, lane 0 is disabled while it is out, and a
       later ``LATENCY`` or ``SRC_EN`` write gives a drain point, after which
       ``req_ready`` must be high within 16 cycles and stay high.
     - 10 us
     - under 1 s
   * - ``+test=join_stop``
     - ``rld_rclk1`` stops during a lane reset, the lane rejoins and holds
       ``req_ready`` low, and ``SRC_EN`` = 0x37 then disables it. ``req_ready``
       must be high within 16 cycles of that drain point for 3,000 cycles, and
       after the clock returns, lane 3 must rejoin and its keys hit.
     - 4.4 us
     - under 1 s
   * - ``+test=slack_cut``
     - A ``SLACK[4]`` read with ``axil_rready`` low, cut off by ``cfg_rst_n``
       at 12 points from 1 ps to 6 ns after its address edge, each kept 100 ps
       or more from a clock edge. A fall before the load edge must keep the
       minimum, a later one must clear it, and a slack formed in the load
       cycle must count in the minimum either way.
     - 4.4 us
     - under 1 s

``make mend-selftest`` builds the compact part's testbench on its sources
without ``mend/rtl.patch`` and runs the three there, and the ``drain`` and
``registers`` runs, where each must fail on its own check (``req_ready low ... after the drain point`` and ``SLACK[4]
reads 000000ff after a read cut off``). It runs ``slack_cut`` once more on
the mended RTL with the slack of the clear cycle dropped, where it must fail
on the load cycle's slack. The runs leave ``req_ready`` to their own checks
in two windows where the scoreboard's rule is looser than the run's: after
the join in ``join_cut``, where a fall 3 or 4 cycles before the handshake
lets ``req_ready`` rise 5 cycles after the write and a later fall only after
JOIN_WAIT, and from the rejoin to the disable in ``join_stop``.

Running the testbench
---------------------

The sign-off command builds the testbench with Verilator and runs every entry
of ``bench.plusargs``::

    signoff run signoff/leq.toml --only bench

Add ``coverage,mutants`` to ``--only`` for the coverage and mutant figures,
which take about three minutes more. Each run's log and command line are kept
under ``build/signoff/leq/bench/``. To repeat one run, use its ``.cmd`` file
and add ``+trace``, which prints every key, return, release and drain point as
the scoreboard sees it.

``tb/bench.mk`` runs the testbench in the simulator, with the macro read
monitor compiled in. The simulator and its options are named in ``tools/``.
Each run passes only when its last verdict is ``BENCH PASS``, and its log is
kept under ``build/bench/``. The times are wall times on this machine.

.. list-table::
   :header-rows: 1
   :widths: 24 62 14

   * - Target
     - What it runs
     - Time
   * - ``make bench``
     - Every entry of ``bench.plusargs`` with ``+macro_reads``
     - 9 s
   * - ``make bench-selftest``
     - The ``workload`` run on a copy of the RTL whose banks read at every
       edge, which must fail on the macro read check
     - 1 s
   * - ``make depth4``
     - ``workload`` (seed 1) and ``drift`` (seeds 1 to 3) with lane buffers
       of four entries (see Lane buffers of four entries)
     - 5 s
   * - ``make phase-drift``
     - ``drift`` at seeds 1 to 5, written up in the record Phase and drift
       runs
     - 6 s
   * - ``make phase-drift-selftest``
     - The report on a ``drift`` log edited to show one late result, which
       must fail
     - 1 s

Results
-------

The figures below come from this command, run on 2026-12-26 after the checks
for the second mutant draw were added (see Second draw), with two cores and
its output in a working folder::

    signoff run signoff/leq.toml --only lock,design,bench,coverage,mutants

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

The runs before these checks, and the earlier ones before the OVFL check of
the ``registers`` run and the macro read check, gave the same figures and the
same three survivors. The sign-off runs do not compile the macro read monitor
in, and they take no proof, so all three still count as survivors there. Each
is answered below. The survivors of a second draw are answered under Second
draw.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - Mutant
     - Change
     - What was run
     - Result
   * - 29
     - ``rtl/leq_elastic_buffer.sv:99``, lane 0: the write-side reset no
       longer clears ``overflow_toggle``
     - Miter of the lane receiver against the mutated copy, for resets of at
       least the specification's minimum (proof ``overflow_reset``)
     - Proved equal, at EB_DEPTH 8 and 4
   * - 95
     - ``rtl/leq_slot_state.sv:171``, source 4: ``source_live`` read as 1 in
       the pointer update of ``any_pending``
     - Invariant that a table port that is out has no slot pending, on the
       intake, slot state and release (proof ``source_out``)
     - Proved, so the mutant is equal to the RTL
   * - 107
     - ``rtl/leq_bank.sv:33``, source 5: the bank's ``read_enable`` stuck at 1
     - The macro read check, on a copy of the RTL with the mutant applied
     - Caught

Mutant 107. A copy of the RTL was made in a working folder with a second bank
module, ``read_enable`` tied to 1, used for source 5 alone. The ``workload``
run with the monitor and ``+macro_reads`` failed on it in both Verilator and
the simulator, at the first edge after the power-up window::

    [9032] MISMATCH cycle 7: 3 macro reads with no key due for release
    [9969] MISMATCH cycle 8: 3 macro reads with no key due for release

All twelve runs failed the same way, and all twelve passed on the RTL, in both
simulators. ``make bench-selftest`` repeats the failure with every bank
mutated.

Mutant 95. The mutant changes the next state of ``any_pending`` only when
``source_live`` is 0 and ``any_pending`` is 1. The ``source_out`` proof shows
that no reachable state has both for sources 4 and 5, so in every reachable
state the two designs take the same step, and they never part. The proof
needs the accounting of the release as well, and it is split in two (see
Formal proofs). Both parts pass on the RTL, and both pass on the mutated copy
as well, as they must for an equal design.

Mutant 29. The ``overflow_reset`` proof compares the lane receiver with a copy
whose buffer is mutated, from any common input, with every lane reset held for
at least 20 core edges and 10 lane edges. ``overflow``, ``word_valid``,
``lane_out`` and ``write_ready`` stay equal in every cycle after the first
reset. Cover statements reach a counted overflow and a reset that clears a
toggle which a drop has set, so the proof is not empty. With resets allowed as
short as 3 core edges and 1 lane edge the miter fails (step 118): words
dropped during a short reset move the mutant's toggle, and its core side,
already out of reset, counts the change. The ``registers`` run shows the other
direction at a 3-cycle reset, where the RTL counts its own clear (OVFL[0]
reads 14, expected 13).

Second draw
~~~~~~~~~~~

A second draw of mutants was run for review, with ``--seed 2`` added to the
command under Results. Before the checks below, it left four survivors on the
release 1.1 sources, all in release 1.0 logic. The draw on the release 1.0
sources holds the same mutants but one, these four among them. The table gives
the numbers and lines of the release 1.1 draw. In the release 1.0 draw mutant 16
is number 15, at ``rtl/leq_csr.sv:262``.

.. list-table::
   :header-rows: 1
   :widths: 8 36 20 36

   * - Mutant
     - Change
     - Seen at the ports
     - Answer
   * - 0
     - ``rtl/leq_source_writer.sv:55``, source 3: the bank write enable
       ``write_valid`` stuck at 1
     - no
     - proved equal (proof ``bank_write``)
   * - 16
     - ``rtl/leq_csr.sv:263``: ``axil_rdata`` no longer cleared by the
       ``cfg_clk`` domain's reset
     - only while ``axil_rvalid`` is low
     - set aside, equal wherever the specification defines the ports (proof
       ``read_data``). It differs only in ``axil_rdata`` while
       ``axil_rvalid`` is low, and the own reset check fails on it.
   * - 95
     - ``rtl/leq_slot_state.sv:174``, source 5: ``alloc_wraps`` read as 0
       where a parked pointer takes a new allocation
     - yes
     - caught by a new check in the ``sparse`` run
   * - 100
     - ``rtl/leq_csr.sv:333``, ``MISS[2]``: an event in the cycle of a clear
       is added to the old count
     - yes
     - caught by a new check in the ``registers`` run

Mutant 95 of the second draw. When table port 1 has no slot pending, its
pointer parks on the slot that the next key naming it takes. If that is the
last slot of the ring, the mutant fails to note that the allocation pointer
has wrapped below the pointer. A second key that names the port and is taken
before the first key's return is then lost when that return arrives. The
pointer moves to the allocation pointer instead of the second key's slot, so
the second key's return counts in ``UNEXP[5]``, and its result reports a hit
with the stale row of an earlier key. The ``sparse`` run now sends 128 rounds
of seven keys. The first two keys of a round name both table ports, whose
returns come 4 cycles after each key, and the other five name one lane or no
source, so both ports have nothing pending when the next round starts. Seven
has no common factor with 128, so the first key of one round takes the last
slot wherever the ring stands, which the ports do not show. The second key's
table 0 word fails parity, so that its result carries table 1's data. On a
copy of the RTL with the mutant the run fails at the same point in the
simulator and in Verilator (built without assertions, as the sign-off
command builds its mutants)::

    [8646219] MISMATCH cycle 9220: key 730d8f: res_data 9cde1280ab222726d02fac9a6ca854cb, expected 5afa226e82aa77e92686a9d9bc157bea
    [10871141] MISMATCH cycle 11593: UNEXP[5] reads 2, expected 1..1

The slot state's own assertion on the wrap flag fires too in the project's
runs. The release 1.0 testbench's ``drift`` and ``latency`` runs also fail on
this mutant, because their traffic happens to meet the case. The ``ERRORS``
reads of the patched testbench shift that traffic, which is why the mutant
survived the release 1.1 draw.

Mutant 100. When a write clears ``MISS[2]`` in the core cycle in which a
release counts in it, the mutant adds the event to the old count. The
specification counts such an event after the clear. The ``registers`` run now
clears each MISS counter in the middle of a run of releases that all count in
it. At L 16, runs of 16 back-to-back keys name all six sources, and every
return comes 4 cycles after the late point, so each key adds one to every
MISS counter and, with its late return, one to every LATE counter. The first
run fills the counters. Each of the six that follow clears one MISS counter
with a write whose clear falls near the eighth release. The specification
does not say in which cycle from the due cycle to the result cycle a release
counts. So the counter must read at least the number of keys whose due cycle
is at or after the cycle before the clear's edge, and at most the number whose
result cycle is (4 to 9 here). A counter that keeps its old count reads at
least 16 more. On a copy of the RTL with the mutant the run fails in both
simulators with::

    [12494891] MISMATCH cycle 13325: MISS[2] reads 64, expected 4..9

Every other counter clear of the testbench is written with no key in flight,
which is why no run met the case before.

Mutant 0. The mutant writes source 3's bank at every core edge instead of only
after a claim. Its write register takes the pointer's slot and the source's
word in every cycle, so the extra write at edge *e* goes to the row that the
pointer held in cycle *e* - 2. A row of source 3 reaches a port only when a
release reports a hit or a parity error for source 3. That needs the source
live in the slot's due cycle D and the slot not pending at the pointer then.
While the source is live, the pointer leaves a pending slot only by a claim or
by the release of that slot, which reports a miss. So the slot S was claimed
in some cycle c before D, its own write reaches the macro at edge c + 2, no
later than D + 1, and the macro reads the row at edge D + 2. From cycle c + 1
on the pointer lies after S. It moves only forward, to a named slot after it
or to the allocation pointer, which is never a slot in flight (the
``accounting`` part of the ``source_out`` proof), and it cannot come back to S
before the release has passed S. No extra write therefore reaches row S from
edge c + 3 to edge D + 2. Every other extra write goes to a row whose next
read reports a miss for source 3, or which a claim rewrites whole (all 152
bits) before its read. The release uses a row only for a source that hits or
fails parity, so no output changes. The mutant only keeps the write clock of
the source's three macros running, which costs power. The slot state's
assertion that the pointer stays between the release and allocation pointers
holds in every run of the testbench.

The ``bank_write`` proof shows this (see Formal proofs). Its harness holds the
intake, the slot state, the release and source 3's writer, leaves every other
input free, and models the banks by one row of the ring, any row. It shows
that every row which the release uses for source 3 holds the word that its
claim wrote, with no write at the read edge, in both designs. The macro
behaviour that it assumes is listed in the run record Proofs for the second
mutant draw. A writer that keeps its last claimed slot fails the proof at
step 273. The claim that no extra write reaches a row in flight fails on the
RTL at step 260, which shows that the mutant does write rows in use and that
the proof rests on the claim's rewrite.

Mutant 16. The mutant keeps ``axil_rdata`` through a ``cfg_rst_n`` reset,
where the RTL clears it. Interface of the latency equalizer, section
Registers, defines ``axil_rdata`` only while ``axil_rvalid`` is high. The
``read_data`` proof compares the register unit with the mutated copy from any
common state, with free inputs, clocks and resets, on releases 1.0 and 1.1.
Every register but ``axil_rdata`` stays equal, and so does ``axil_rdata``
while ``axil_rvalid`` is high. No check written from the specification can
catch the mutant, so it is set aside. The sign-off command, which compares
every output in every cycle, still counts it as a survivor. The RTL clears the
read data so that no output is unknown after reset, and the own reset check
(``own-reset``) holds it to that. On a copy of the RTL with the mutant the
four-state run fails::

    reset-x: axil_rdata is unknown at 19.698 ns
    axil_rdata: unknown in 266 samples, first at 19.698 ns

The RTL passes the same run with no output unknown in 488 samples.

The function checks were run again on 2026-12-26 with the new checks, on both
releases and both draws, two at a time with two cores each. Every run passed
its twelve bench runs, coverage stayed at 100% of lines and branches, and the
survivors left are answered above.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 16 16

   * - Release and draw
     - Mutants caught, all modules
     - Mutants caught, control logic
     - Survivors
     - Wall time
   * - 1.0, first draw
     - 29 of 30, 2 more proved equivalent
     - 18 of 20
     - 29, 95, 107
     - 4 min 47 s
   * - 1.1, first draw
     - 29 of 30, 2 more proved equivalent
     - 18 of 20
     - 29, 95, 107
     - 5 min 16 s
   * - 1.0, ``--seed 2``
     - 28 of 30
     - 20 of 20
     - 0, 15
     - 3 min 36 s
   * - 1.1, ``--seed 2``
     - 28 of 30 (28 before the new checks)
     - 20 of 20 (18 before)
     - 0, 16
     - 4 min 1 s

The new checks take 0.9 us of simulated time in the ``sparse`` run (12.4 to
13.3 us in release 1.0, 12.5 to 13.4 us with the ``ERRORS`` checks) and 0.4 us
in the ``registers`` run. The random latencies drawn after them change, so the
``registers`` run as a whole goes from 15.4 to 16.1 us in release 1.0 and from
19.0 to 19.1 us in release 1.1. Both checks pass on the RTL of both releases
in both simulators, and ``make bench`` passes all twelve runs.

Formal proofs
-------------

The proofs run in SymbiYosys with Yosys's SystemVerilog reader. Each ``.sby``
file in ``formal/`` has a harness in the ``_props.sv`` beside it.
``formal/formal.mk`` runs them, each on one thread, with its work under
``build/formal/``. ``make formal`` runs the proofs, and ``make
formal-selftest`` runs each on a bad input, where it must give a
counterexample on the named assertion. A proof passes only when the tool
exits with 0. The times below are wall times over several runs, and a proof's
time varies with the solver's path. ``make formal`` took 3 min 33 s with
``-j 2`` and 2 min 7 s with ``-j 4``, and ``make formal-selftest`` took 2 min
40 s for its six bad inputs.

A harness reaches into the design by hierarchical name (such as
``u_release.due_line``) only where it is read in one compile with the RTL, as
in ``source_out``, ``bank_write`` and ``read_data``. There every name resolves
to the design's own signal, and a name that does not exist stops the read
with an error. The ``overflow_reset`` harness is read by Yosys's Verilog
reader after the design. That reader takes a hierarchical name as a new wire
that nothing drives, warns that it is implicitly declared and has no driver,
and lets the solver set it at will. Its proof script therefore brings the
buffer signals that the harness needs out as ports with ``expose``. The model
logs of all the proofs now show neither warning.

.. list-table::
   :header-rows: 1
   :widths: 26 14 44 16

   * - Proof and task
     - Engine
     - Shows
     - Result and time
   * - ``source_out`` ``accounting``
     - k-induction (smtbmc, Yices), depth 1
     - The applied latency stays 16 to 120, the release delay line holds no
       key above position L - 6, the slots between the release and
       allocation pointers are exactly the keys in the delay line, and
       ``in_use`` counts those keys and the release stages
     - pass, 56 to 77 s
   * - ``source_out`` ``pending``
     - k-induction (smtbmc, Yices), depth 1
     - Taking the accounting as given: for sources 4 and 5 ``source_live``
       equals the applied enable, no slot is pending while the source is out,
       a pending slot lies between the release and allocation pointers, and
       the search's wrap and low-slot registers agree with them
     - pass, 34 to 107 s
   * - ``overflow_reset`` ``prove``
     - PDR (ABC)
     - The miter of mutant 29 at EB_DEPTH 8
     - pass, 25 to 47 s
   * - ``overflow_reset`` ``prove4``
     - PDR (ABC)
     - The same at EB_DEPTH 4
     - pass, 18 to 24 s
   * - ``overflow_reset`` ``cover``
     - BMC (smtbmc, Yices), 200 steps
     - A counted overflow (step 118) and a reset about to clear a set toggle
       (step 106) are reachable
     - pass, 25 to 31 s
   * - ``bank_write`` ``accounting``
     - k-induction (smtbmc, Yices), depth 1
     - The accounting of ``source_out`` again, on the harness of
       ``bank_write``
     - pass, 60 s
   * - ``bank_write`` ``rows``
     - k-induction (smtbmc, Yices), depth 1
     - Taking the accounting as given: every row that the release uses for
       source 3 holds the word of its claim at the read edge, with no write
       of either design at that edge, for the RTL and mutant 0 of the second
       draw
     - pass, 76 to 85 s
   * - ``read_data`` ``prove``
     - k-induction (smtbmc, Yices), depth 1
     - The release 1.1 register unit against a copy whose reset keeps
       ``axil_rdata``: every other register equal, and ``axil_rdata`` equal
       while ``axil_rvalid`` is high
     - pass, 6 to 8 s
   * - ``read_data`` ``prove10``
     - k-induction (smtbmc, Yices), depth 1
     - The same on release 1.0
     - pass, 6 to 8 s
   * - ``read_data`` ``cover``
     - BMC (smtbmc, Yices), 12 steps
     - A read answered after the two copies' read data have parted is
       reachable
     - reached at step 5, 8 to 9 s
   * - ``source_out`` ``line_short``
     - BMC (ABC), 300 steps
     - Bad input: the delay line claimed one position shorter
     - fails at step 260, 15 s
   * - ``source_out`` ``lane_out``
     - BMC (ABC), 300 steps
     - Bad input: the same claim for lane 0, which a lane reset breaks
     - fails at step 260, 13 s
   * - ``overflow_reset`` ``short``
     - BMC (smtbmc, Yices), 200 steps
     - Bad input: later resets as short as 3 core edges and 1 lane edge
     - fails at step 118, 28 s
   * - ``bank_write`` ``held``
     - BMC (ABC), 300 steps
     - Bad input: a source writer whose write register keeps the slot of its
       last claim
     - fails at step 273, 33 s
   * - ``bank_write`` ``outside``
     - BMC (ABC), 300 steps
     - Bad input: the claim, on the RTL, that no extra write of the mutant
       reaches a row of a key in flight
     - fails at step 260, 42 to 45 s
   * - ``read_data`` ``always``
     - BMC (ABC), 20 steps
     - Bad input: the read data of the two copies equal in every cycle
     - fails at step 1, 8 to 10 s

``source_out``. The harness holds the intake, the slot state and the release,
the smallest set that holds the invariant, because the drain point that takes
a table port out is the intake's, and its condition ``in_use == 0`` means
nothing without the release. The harness drives the two reset flops as the
top does, starts in a reset, and leaves every other input free, with
``source_take`` standing for any behaviour of the source writers. LATENCY is
assumed to hold 16 to 120, which the register guarantees by refusing other
values. The bank and meta data are held at zero, because the release never
reads them to move a slot. The RTL's own assertions are taken out, so the
units are proved only against the harness's. A shadow count of the keys at
each position of the delay line keeps every step of the accounting local. A
single proof of all the invariants did not close: k-induction was stopped
unfinished after 4 to 30 minutes in three forms, and PDR still had some of them
open after 14 minutes. Split in two, the ``pending`` proof takes the accounting as
assumptions, which is sound because the ``accounting`` proof shows them for
every reachable state of the same harness. The invariant does not hold for a
lane, since a lane reset takes the source out with its slots pending and the
pointer parks one cycle later, so the proof covers the table ports only.
Besides the two bad inputs in the table, a copy of the intake whose drain
point ignores ``in_use`` was run once, and the table port's invariant failed
at step 261.

``overflow_reset``. The harness steps on the global clock. ``core_clk``
changes every second step, and the lane clock holds each level for one to six
steps, so its period is anywhere from half a core period to three, at any
phase. The fast end lets the buffer fill and drop words, which the
specification's lane clock never does. Every lane reset is held low for at
least 20 rising edges of ``core_clk`` and 10 of the lane clock, and the first
reset always is, so that both copies leave it in the same state from any
power-up state. The mutated copy is made by ``sed`` from ``rtl/`` into
``build/formal/mutant/``, and the recipe checks that the change took. The
``word`` output is left out of the miter, because ``overflow_toggle`` does not
reach it. k-induction (smtbmc) did not close this proof at depth 50 or 90,
which ended undecided, so PDR is used.

Until the buffer signals were brought out as ports, the ``toggle_cleared``
cover named ``u_gold.write_reset`` and ``u_gold.u_buffer.overflow_toggle`` in
the harness. Both were undriven wires, so the cover was reached at step 80,
the first step after the first reset, and showed nothing about the design.
It is now reached at step 106, where a drop has set the toggle at the lane
edge at which a later reset takes hold, and the next lane edge clears it. The
assertions compare ports only, so the proof and its bad input gave the same
results before and after (``short`` fails ``overflow_equal`` at step 118).

``bank_write``. The harness holds the intake, the slot state and the release
as the ``source_out`` harness does, with source 3 driven through its own
source writer and the takes of the other five sources free. It starts in a
core reset, a reset may come again at any edge, and LATENCY is assumed to
hold 16 to 120. The mutant changes only the enable of the bank's writes, and
``write_valid`` feeds nothing but the bank, so the control state of the two
designs is the same and the harness compares the banks alone. The source
banks and source 3's mask bit in the meta bank are modelled by one row of the
ring, chosen at the start. A row is good when it holds the word that the
claim of its present key wrote. Source 3 is a lane, so it can go out with
slots pending, and the invariants hold for that case too. The ``accounting``
task proves the release accounting again on this harness, and the ``rows``
task takes it as given.

``read_data``. The harness compares ``leq_csr`` with a copy in which the
``cfg_clk`` reset no longer clears ``axil_rdata``. ``formal/formal.mk`` makes
the release 1.1 file by applying ``eco/rtl.patch``, and each mutated copy by
``sed``, with a check that the change took. Both copies start in one common
state, any state. The two clocks take any waveform, which covers ``cfg_clk``
at half the rate of ``core_clk``, and the three resets take any sequence.
Every output of the unit is a register. The harness compares all 28, and
``axil_rdata`` only while ``axil_rvalid`` is high.

The ``source_out``, ``bank_write`` and ``read_data`` harnesses were checked
once on temporary copies with added assertions on hierarchical names. Claims
that the RTL makes true, such as ``u_release.due_line[0]`` equal to the
``release_valid`` output, held in every step checked (40 steps, and 20 for
``read_data``). Each claim that had to fail failed at the earliest step that
the design allows, as the table shows. A misspelt name stopped the read in
every harness.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Harness
     - Claim that had to fail
     - Result
   * - ``source_out``
     - ``u_intake.in_use`` stays below 3
     - fails at step 262, three keys after the 256-cycle wait that follows
       the reset
   * - ``source_out``
     - ``u_slot_state.g_source[4].wrapped`` stays low
     - fails at step 387
   * - ``bank_write``
     - ``u_release.filled[3]`` stays low
     - fails at step 273, the first release that finds a row of source 3
       filled
   * - ``read_data``
     - ``u_gold.read_wait`` stays low after a ``cfg_clk`` reset
     - fails at step 3, at the first address taken after the reset

An undriven wire would have failed each claim at its first checked step. The
same kind of claim on the ``overflow_reset`` harness as it stood failed at
step 80 on ``u_gold.u_buffer.overflow_toggle``, and at step 106 once the
toggle was a port.

Phase and drift
---------------

The specification asks for a testbench run with zero early or late results,
in which each lane clock starts at a random phase and drifts a full period.
``make phase-drift`` runs ``drift`` at five seeds and writes the record Phase
and drift runs with ``scripts/phase_drift_report.py``. The record gives each
lane's start phase and drift, keys in, results out, and early, late and
missing results for every seed. The script fails when a run does not end
with ``BENCH PASS``, has an early, late or missing result, or has a lane that
drifted less than one period. In the run of 2026-12-25 all five seeds
passed, with start phases spread over the whole period, every lane drifting
1.27 to 1.28 periods, and 19,860 to 20,021 keys each with zero early, late or
missing results.

Lane buffers of four entries
----------------------------

The specification accepts an EB_DEPTH of 4 to 8, and the design is built at
8. ``make depth4`` runs the testbench with ``tb/leq_depth4.sv`` as a second
top, which sets ``leq_tb.dut.EB_DEPTH`` to 4 by ``defparam`` and stops the run
if the buffers do not show it. Verilator takes no ``defparam`` across more than
one level, so these runs are in the simulator alone. The ``workload`` run at
seed 1 and the ``drift`` runs at seeds 1 to 3 pass, with the full throughput
(12,000 keys and results in 12,000 cycles), zero early or late results and
the macro read check on.

The other ten runs were also tried once at EB_DEPTH 4, outside ``make
depth4``. All pass but ``registers``, which fails its overflow checks: each
64-edge burst leaves two words counted in neither UNEXP nor OVFL (63 words,
34 unexpected and 27 dropped). The burst runs the lane clock at 500 ps, far
above the specification's lane clock. A four-entry buffer fills before the
core starts to read, so words are dropped on consecutive 500 ps edges and
``overflow_toggle`` changes twice within one core cycle, which the
synchronizer cannot see. At the specification's 1.875 ns no buffer overflows,
so the register's figure is not at stake there. The release 1.0 and 1.1
sources keep their buffer, and the ``registers`` run's exact count holds for
them only at EB_DEPTH 8. The depth-4 part passes its drops on in a way that
keeps the count exact at depth 4 (see Depth-4 part).

ERRORS checks of release 1.1
----------------------------

Release 1.1 adds the read-only register ``ERRORS`` at 0x0C (Interface of the
latency equalizer, section ERRORS, from release 1.1). The release 1.0
testbench stays as it is in ``tb/leq_tb.sv``. Its checks of ``ERRORS`` are a
patch, ``eco/tb.patch``, which ``make eco-sources`` applies together with the
RTL and model patches to a copy under ``build/r11/src/``. ``make
eco-function`` runs the sign-off command's design and testbench checks on that
copy, and the command under Results of release 1.1 adds coverage and mutants.

The scoreboard predicts ``ERRORS`` from the same counter ranges that a counter
read is compared with, at the same point of the run. Bit n must be 1 when the
range of error counter n lies above 0, and 0 when the range is exactly 0. It
may take either value inside an open range, and the bits read then pin the
ranges as a counter read does. Bits 31:28 must read 0, and a read or a write
of 0x0C must give OKAY. Address 0x0C is no longer in the ``registers`` run's
list of unmapped addresses, and 0x0E, which is not word-aligned, takes its
place.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Check
     - Run
     - What it shows
   * - Full register check
     - every run
     - ``ERRORS`` is read with the other registers wherever a run compares
       them all with the model, so every run that makes errors checks it
       against its counters.
   * - Each counter alone
     - ``registers``
     - At L 24 every counter is cleared. Each source then gets a parity
       error, a missing return, the late return that the missing one leaves
       owed, and a word with no slot, one at a time, and each lane gets an
       overflow burst. After every step ``ERRORS`` must hold exactly the bits
       of the counters counted so far, so each of the 28 bits must rise with
       its own counter's first event. The counters are then cleared one at a
       time in random order, with random data and strobes, and each clear
       must drop exactly its own bit.
   * - Writes with every counter set
     - ``registers``
     - Three writes of 0x0C (all ones, zero, random data and strobes) with
       all 28 counters nonzero, then a full register check. No counter may
       be cleared, ``LATENCY`` and ``SRC_EN`` must keep their values, and no
       change may be pending.
   * - Writes with a lane out
     - ``registers``
     - Two writes of 0x0C after a lane reset, one of them with 0x11, which
       is a legal value of both settings. A drain point would let the lane
       rejoin and hold ``req_ready`` low for JOIN_WAIT, so ``STATUS`` must
       still show the lane out and ``req_ready`` must stay high.
   * - Sweep around the first event
     - ``protocol``
     - Every ``PERR`` and ``MISS`` counter at L 28, every ``LATE`` and
       ``UNEXP`` counter at L 16, and every ``OVFL`` with bursts started
       300 ps after a core edge. Each step clears the counters, sends one
       event and reads ``ERRORS`` or one counter at a set edge from it, on
       both phases of ``cfg_clk``. The bit and the counter read at the same
       edge must agree, and each counter must read 0 and then nonzero in the
       sweep.
   * - Sweep around the clear
     - ``registers``
     - Each of the 28 counters is given a count and cleared with a read of
       ``ERRORS`` or of the counter in flight beside the clearing write,
       offered from one ``cfg_clk`` edge before the write to two after it.
       The two reads at the same distance must agree, and each counter must
       read its count and then 0.
   * - Clear at an event's edge
     - ``protocol``
     - The counters of the first sweep, the lanes' ``LATE`` and ``UNEXP``
       included, get three events in consecutive cycles, the middle one
       counting at the clear's edge, and must then read exactly 2. For
       ``OVFL`` the clear meets the first drop of a burst, and the whole
       burst must count (6 words at EB_DEPTH 8, 10 at 4).
   * - Saturation
     - ``registers``
     - At L 16 a key is taken in every cycle, 65,735 in all. Table port 0
       returns in the due cycle (``LATE[4]``, ``MISS[4]``), table port 1
       returns with a parity error (``PERR[5]``), and all four lanes run
       500 ps bursts with no slot waiting (``UNEXP[0]`` to ``UNEXP[3]``,
       ``OVFL[0]`` to ``OVFL[3]``). The eleven counters must read 0xFFFF,
       and one more burst must leave them there.
   * - Saturation, second phase
     - ``registers``
     - At L 32 a key is taken in every cycle, naming every lane and one
       table port, in two parts of 65,735 keys. In the first, table port 0
       returns with a parity error (``PERR[4]``), table port 1 sends a word
       with no slot in every cycle (``UNEXP[5]``), and every lane is flooded
       with 500 ps words that fail parity, which fill each slot in time
       (``PERR[0]`` to ``PERR[3]``). In the second, table port 1 returns a
       cycle late (``LATE[5]``, ``MISS[5]``), table port 0 sends the words
       with no slot (``UNEXP[4]``), and the lanes' flood starts once each
       owes 24 returns, so that every slot misses and every word is late
       (``LATE`` and ``MISS`` of each lane). The seventeen counters must read
       0xFFFF, and must still read it after 64 more keys of each part. All
       28 counters then hold 0xFFFF, and each clear, in random order, must
       drop exactly its own bit.

The first-event sweep takes each kind's event at an edge that the testbench
places, so that every step meets it at the same point. A lane word at a random
phase counts in a cycle that the lane crossing leaves open, so the lanes' late
and unexpected words come on a timed burst, whose first word is captured
800 ps after the reference edge. Each late word follows the release of a key
that names the lane and gets no return. The lanes count three edges after the
table ports, inside the same window. The specification gives no order for a
read and a write of the same counter in flight together, so in the sweep around
the clear the counter read is compared with ``ERRORS`` and not with the model.

The second saturation phase floods the lanes because a lane at 1.875 ns needs
two core cycles for each word, and a lane buffer of four entries cannot take words
faster than that without dropping some. A flooded buffer stays full, and the
core takes one word of it in every cycle, at either depth. The words that find
no slot count in the lane's ``UNEXP`` or ``OVFL``, which the first phase has
already driven to 0xFFFF. The phase adds about 133,000 cycles to the
``registers`` run.

The checks lengthen the ``registers`` run to 227 us of simulated time (16 us
in release 1.0) and the ``protocol`` run to 38 us (8 us). The watchdogs of the
two runs grow by the cycles that the checks add, 222,000 and 30,000. The lane
clocks still take their drift from the planned length, so that the other
stimulus of both runs is unchanged. The other runs gain only their extra
reads. The patched testbench passes all twelve runs on the patched RTL in
Verilator and in the simulator, the latter with the macro read check on (run
record ERRORS at saturation, around counter edges and at a clear).

Read timing and STATUS in a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same patch checks the read timing and the ``STATUS`` fields in a core reset
as Interface of the latency equalizer states them (sections Registers and
STATUS in a core reset). The scoreboard keeps the ``req_ready`` output of the
last 64 cycles and the edge that took each read address.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Check
     - Run
     - What it shows
   * - ``STATUS`` bit 1
     - every run
     - At every ``STATUS`` read, bit 1 must equal ``req_ready`` in the cycle
       after the edge that took the address.
   * - ``axil_rvalid``
     - every run
     - At every read, ``axil_rvalid`` must be high from the first
       ``cfg_clk`` edge after the one that took the address.
   * - ``LATENCY`` beside its write
     - ``registers``
     - ``LATENCY`` is written with a read of it in flight beside the write,
       offered from one ``cfg_clk`` edge before the write's address and data
       to two after them. The read must return the old value when taken
       before the write takes effect, and the new one when taken at that
       edge or later.
   * - Fields in a core reset
     - every run
     - From the third edge after a core reset falls until ``req_ready``
       rises at the end of RESET_WAIT, bits 0, 7:2, 13:8 and 22:16 must read
       1, 0, 0x3F and 64. A lane whose own reset is asserted after the core
       reset ends is left open there. A read that samples an earlier edge is
       compared with the model as it stood when the reset took effect.
   * - Sweep around a core reset
     - ``registers``
     - Six core resets of 20 to 22 cycles, every second one with a lane out.
       Each has one ``STATUS`` read taken between two edges before the fall
       and three after it, one in the reset, one in RESET_WAIT, and reads every six
       edges from 246 to 276 edges after the rise. Together the reads sample
       every edge from the second before the fall to the fourth after it, and
       the edges on both sides of the rise of ``req_ready``, which comes 261
       edges after the last edge before ``core_rst_n`` rises.

These checks add about 3,000 cycles to the ``registers`` run.

Bad inputs
~~~~~~~~~~

The patched testbench must fail on the release 1.0 RTL, where 0x0C answers
SLVERR. It does so in all twelve runs, in both simulators, at the first full
register check of each run. The other inputs are faults made in a copy of the
patched RTL, in ``leq_csr``. Each was tried in the ``registers`` and
``protocol`` runs. The faults of the first table were run in both simulators
with the same verdicts, and three of the faults of the second table were run
in Verilator as well as the simulator, with the same first lines.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Input
     - Runs that fail
     - First mismatch
   * - Release 1.0 RTL
     - all twelve
     - ``read of 0c: response 2, expected 0``
   * - Bit 5 (``LATE[1]``) taken from ``MISS[1]``
     - ``registers``
     - ``ERRORS bit 5 (LATE[1]) reads 1, counter expected 0..0``
   * - Bit 13 (``LATE[3]``) stuck at 0
     - ``registers``, ``protocol``
     - ``ERRORS bit 13 (LATE[3]) reads 0, counter expected 59..59``
   * - Bit 28 set while ``PERR[0]`` is nonzero
     - ``registers``, ``protocol``
     - ``ERRORS reads 10191111, bits 31:28 not 0``
   * - A write of 0x0C also clears ``LATE[2]``
     - ``registers``
     - ``ERRORS bit 9 (LATE[2]) reads 0, counter expected 1..1``
   * - A write of 0x0C forces a drain point
     - ``registers``
     - ``req_ready 0, expected 1``, four cycles after the first write
   * - ``ERRORS`` taken from flags registered one core cycle after the
       counters
     - ``protocol``
     - ``PERR[0] read at edge 4 from its event: ERRORS bit 0 is 0 but the
       counter reads 1``

The last fault passed the ``registers`` run of the first form of the patch,
because every read of ``ERRORS`` there came after the counters had settled.
The sweep around the clear now reads ``ERRORS`` beside a clearing write in
that run, and the ``PERR`` fault of the same kind below fails it.

Each fault of the second table acts on every counter of one kind, and there
is one fault for each of the five kinds in each row.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Input
     - Runs that fail
     - First mismatch
   * - Bit held at 0 while its counter is 0xFFFF
     - ``registers``
     - ``ERRORS bit 17 (LATE[4]) reads 0, counter expected 65535..65535``,
       and the same for bits 20 (``PERR[5]``), 18 (``MISS[4]``), 3
       (``UNEXP[0]``) and 24 (``OVFL[0]``)
   * - Bits of one kind taken from flags registered one core cycle late
     - ``registers``, ``protocol``
     - ``LATE[4] read at edge 1 from its event: ERRORS bit 17 is 0 but the
       counter reads 1``, and for ``PERR`` in ``registers`` ``PERR[0] read
       at edge 2 from the write that clears it: ERRORS bit 0 is 1 but the
       counter reads 0``
   * - An event at the clear's edge added to the old count
     - ``protocol``, and ``registers`` for ``MISS``
     - ``PERR[0] reads 9, expected 2..2``, and ``OVFL[0] reads 30, expected
       6..6`` (50, expected 10, at EB_DEPTH 4)
   * - An event at the clear's edge lost
     - ``protocol``
     - ``MISS[0] reads 1, expected 2..2``, and ``OVFL[0] reads 5, expected
       6..6`` (9, expected 10, at EB_DEPTH 4)

The lost ``MISS`` event passes the ``registers`` run, whose MISS clears allow
a range of counts, so only the exact count at the clear's edge finds it. The
four ``OVFL`` faults were also run on the sources of the depth-4 part, with
the same verdicts.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The figures come from this command on the patched sources, run on 2026-12-26
beside the release 1.0 run under Results::

    signoff run signoff/leq_eco.toml --only lock,design,bench,coverage,mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
     - Bar
   * - Runs passed
     - 12 of 12
     - 12 of 12
     - all
   * - Lines covered
     - 460 of 460 (100%)
     - 457 of 457 (100%)
     - 90%
   * - Branches covered
     - 166 of 166 (100%)
     - 164 of 164 (100%)
     - 90%
   * - Mutants caught, all modules
     - 29 of 30 (96.7%), 2 more proved equivalent
     - 29 of 30 (96.7%), 2 more proved equivalent
     - 85%
   * - Mutants caught, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 70%
   * - Time of the twelve runs
     - 10.5 s
     - 11.4 s
     -

The survivors are mutants 29, 95 and 107, at the same lines as in release 1.0,
and they are answered under Surviving mutants. The draw has no mutant in the
``ERRORS`` logic. A second draw (``--seed 2``) was run for review. Its one
mutant in the ``ERRORS`` logic, the comparison ``counter[n] != '0`` of the
read data stuck at 1, was caught by the ``handshake`` run. Its survivors lie
in release 1.0 logic and are answered under Second draw.

The table's figures come from the patch before the saturation, sweep and
clear checks were added. With those checks, the mutants of release 1.1 give
the same figures, 29 of 30 (96.7%) and 18 of 20 (90%) of the control logic,
and the same survivors 29, 95 and 107. In the run record ERRORS at
saturation, around counter edges and at a clear, the twelve runs took 19.9 s
of processor time on a shared machine, against 12.0 s before the checks.

With the second saturation phase, the lanes' ``LATE`` and ``UNEXP`` in the
sweeps and the read timing checks, the command without ``mutants`` passes all
twelve runs, with 460 of 460 lines and 166 of 166 branches covered. The runs
took 22.1 to 25.8 s in Verilator over two runs. The mutants of those checks
were drawn on release 1.4 (Results of release 1.4). A clear at the edge of a
later drop of a burst than the first is not checked.

Depth-4 part
------------

Release 1.2 is a part built from the release 1.1 sources with lane buffers of
four entries (Plan of the latency equalizer, section Depth-4 part). ``make
d4-sources`` applies ``eco/rtl.patch``, ``eco/model.patch``,
``eco/tb.patch``, ``d4/depth.patch``, ``d4/overflow.patch`` and
``d4/tb.patch``, in that order, to a copy under ``build/d4/src/``. ``d4/depth.patch`` sets the top's
EB_DEPTH default to 4, so the testbench, Verilator and the sign-off command
all elaborate the part at depth 4 with no ``defparam``. ``d4/overflow.patch``
changes how the lane buffer passes its drops to the overflow toggle. The
testbench is the patched testbench of release 1.1 with one run more,
``drop_wait`` (``d4/tb.patch``). ``d4/design.json`` lists the same twelve runs
as release 1.1's, the most that a design file holds, so the part's sign-off
configuration lists ``drop_wait`` as a bench of its own, which the sign-off
command's coverage and mutant checks run and its bench check does not.

Overflow count at depth 4
~~~~~~~~~~~~~~~~~~~~~~~~~

On the release 1.1 sources at depth 4, the ``registers`` run failed with 15
mismatches, such as::

    lane 0 burst of 63 words: UNEXP 0 to 34, OVFL 0 to 27

Each 500 ps burst lost two drops. A full buffer of four entries drops words
on back-to-back lane edges before the first step of the read pointer comes
back, and a toggle that flips twice within one core period shows the core no
change. In the part the drops wait in a count on the lane side, and the
toggle flips at most every second lane edge, so each level lasts longer than
a core period for any lane clock down to 469 ps. The run now passes with
exact counts, for example::

    lane 0: 63 words, 34 counted unexpected, 29 dropped at a full buffer

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 sources at depth 4
     - Depth-4 part
   * - ``registers`` run
     - fails, 15 mismatches
     - passes
   * - Lane 0 burst of 63 words
     - 34 unexpected, 27 dropped
     - 34 unexpected, 29 dropped

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

``make d4-function`` runs the sign-off command's design, testbench, coverage
and mutant checks on the part with ``signoff/leq_d4.toml``. The figures below
are those of the part's sign-off in run L20, the same as in runs L19 and
D4-L2. The bars are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run L20
     - Bar
   * - Runs passed
     - 12 of 12
     - all
   * - Lines covered
     - 100%
     - 90%
   * - Branches covered
     - 167 of 168 (99.4%)
     - 90%
   * - Mutants caught, all modules
     - 29 of 30 (96.7%)
     - 85%
   * - Mutants caught, control logic
     - 19 of 20 (95%)
     - 70%

The branch not taken in run L20 is the saturation of the lane buffer's
drop count at 7 (line 121 of ``rtl/leq_elastic_buffer.sv`` in the patched
copy). None of the twelve runs reaches it. While ``core_clk`` runs and the
lane clock is slower than 469 ps, at most 2 drops wait, so only a stopped
``core_clk`` fills the wait. The ``drop_wait`` run does that on every lane,
with bursts of 12 to 41 drops, and checks ``OVFL[n]`` against the count that
Interface of the latency equalizer, section OVFL in release 1.2, states. With
it, the part's branches are covered 168 of 168 (sign-off's coverage check).
``make d4-drop-wait-selftest`` runs it on a wait of 3 drops, where it fails
on its first case (``OVFL[0] gained 3, expected 6``).

The survivors in run L20 are these.

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - Mutant
     - Change
     - What was run
     - Result
   * - 30
     - ``rtl/leq_elastic_buffer.sv``, lane 0: ``write_reset`` read as 0 in
       the logic of the overflow toggle
     - The same kind of change as mutant 29 of release 1.0. The proof
       ``d4_overflow_reset`` compares the part's lane receiver with the
       mutated copy, for resets of at least the specification's minimum
       (run record Overflow toggle reset proof of the depth-4 part).
     - Proved, so the mutant is equal to the RTL
   * - 97
     - ``rtl/leq_slot_state.sv:171``, source 4: ``source_live`` read as 1 in
       the pointer update of ``any_pending``
     - The ``source_out`` proof. The part's intake, slot state and release
       are the files of release 1.0, and the mutant is mutant 95 of the
       first draw.
     - Proved, so the mutant is equal to the RTL

The ``d4_overflow_reset`` proof compares the depth-4 part's lane receiver
with a copy whose buffer keeps ``overflow_toggle`` running through the
write-side reset. It uses the clocks and reset lengths of ``overflow_reset``
and reads the sources that ``make d4-sources`` builds. ``make d4-formal``
runs the proof (PDR, 27 to 53 s) and its covers: a drop moves the mutant's
toggle during a reset, a reset is about to clear a set toggle, two drops wait
in the count, and an overflow is counted (steps 94 to 106). ``make
d4-formal-selftest`` runs two bad inputs, and each fails ``overflow_equal``:
later resets of 3 core and 1 lane edges (step 118), and a buffer whose
write-side reset clears neither ``drops_pending`` nor ``overflow_flipped``
(step 98). The proof script brings the buffer's signals out as ports, so the
covers read the real signals. CI runs both in ``make d4-ci``. Left unreset
on its own, ``drops_pending`` was proved equal too (PDR, 128 s), and so was
``overflow_flipped`` with one added assertion; both together are not.

``make d4-bench`` runs the twelve runs and ``drop_wait`` in the simulator,
the twelve with the macro read check on, and all of them passed on 2026-12-26 (run record ERRORS at
saturation, around counter edges and at a clear). The ``workload`` run gives
1,066.7 M keys/s on the part, as on release 1.1. With release 1.1's later
checks (the second saturation phase, whose lane flood suits a buffer of four
entries, the lanes' sweeps and the read timing), the sign-off command's
design, testbench and coverage checks pass on the part, with 464 of 464 lines
and 168 of 168 branches, and the twelve runs took 18.6 to 23.8 s in Verilator
over two runs.

Depth checks
~~~~~~~~~~~~

The depth checks hold the part to four entries in every lane, in the RTL as
the testbench builds it, in both netlists and in the written constraints.
``make d4-checks`` runs ``make d4-depth`` after the sign-off command, and CI
runs the netlist check on the synthesized netlist and ``make
d4-depth-selftest``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it runs
   * - ``make d4-depth``
     - The ``protocol`` run with ``d4/leq_depth_probe.sv`` as a second top,
       which prints ``depth: lane N buffer built with 4 entries`` for each
       lane and stops the run on any other depth. Then
       ``scripts/netlist_depth.py`` on the synthesized and final netlists,
       which requires entry clock gates and 144 data flops for each of
       entries 0 to 3 of each lane and no others, and
       ``scripts/sdc_pointer_bound.py`` on the written functional
       constraints, which requires a maximum delay of exactly 350 ps on the
       first synchronizer stage of each of the 3 bits of both Gray pointers
       of every lane.
   * - ``make d4-depth-selftest``
     - The same three checks on depth 8, where each must fail: the probe on
       the release 1.1 RTL, the netlist check on release 1.0's synthesized
       netlist, and the bound check on a constraint file with the 600 ps
       bound.

Phase and drift at depth 4
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make d4-phase-drift`` runs ``drift`` at seeds 1 to 5 on the part and writes
its own record Phase and drift runs, with the same script and the same rules
as ``make phase-drift``. In the runs of 2026-12-26 all five seeds passed, with
every lane drifting 1.275 to 1.282 periods and 19,933 to 20,050 keys each,
and gave zero early, late or missing results.

Own checks of the layout
------------------------

Besides the sign-off command, the project holds the final layout to the
specification's figures that the command does not judge. ``make signoff``
runs the first five and the views read-back on the layout of each release,
and the comparison of the two abstracts, and each check is seen to fail once
on a bad input (``make own-selftest``, ``make paths-selftest``, ``make
views-check-selftest``, ``make eco-abstract-selftest``). All passed on both
layouts of run L18, and all the self-tests failed as they must on that run's
release 1.0 layout and views. The ECO stage also runs ``paths`` on its own
layout and fails on a negative slack in any group.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - What it holds
     - Bad input
   * - ``own-clocks``
     - insertion delay at most 350 ps and skew at most 80 ps in each domain,
       at SS and FF
     - ``core_clk`` at a period of 1,000 ps
   * - ``own-gray``
     - each pointer bus's spread at its first synchronizer (from the launch
       clock's port) at most 150 ps, each bit at most 600 ps and the buffer
       data at most 900 ps from the launch pin
     - three routed bad layouts, each of which must miss only its own limit
       at SS: two delay cells in front of bit 1 of lane 0's write pointer
       (spread), four in front of every bit of lane 0's read pointer and one
       more in front of its last bit (bit limit), and eight in front of one
       data bit of lane 0's core read flop (data bound)
   * - ``own-cells``
     - SLVT share at most 25%, and each SRAM's workload power plus the power
       added for the drop analysis at least 4 mW
     - a power table with one SRAM at 2.1 mW
   * - ``own-scan``
     - a shift through every chain of the final netlist
     - two flops swapped in a chain's order
   * - ``own-reset``
     - no output unknown after the minimum reset, on the RTL and the netlist
     - a reset synchronizer that never asserts
   * - ``paths``
     - a worst path in every timing group of both modes
     - every table input path made false; the kit's clock gate library,
       whose gates pass no rising edge with ``scan_en`` at 1 (register
       clock pins without a clock)
   * - ``eco-abstract``
     - the release 1.1 abstract equal to the release 1.0 abstract
     - a copy of the abstract with one pin shape moved by 0.144 um
   * - ``views-check``
     - the abstract's pins against the plan, the netlist's link, and the slow
       model against the port budgets
     - ``req_valid`` moved to the south edge of a copy of the abstract

Each Gray limit has a bad input of its own (``own-selftest-gray``,
``own-selftest-gray-bit`` and ``own-selftest-gray-data``), built from the
routed layout each time the self-test runs. The bit case delays the whole bus,
so that its spread stays under 150 ps, and takes only one bit over 600 ps,
because the check reports each bit over the limit on its own line. The three
cases were run on the release 1.1 layout of run L18 and on a routed layout of
the depth-4 part, and each ended with its one expected miss. Every miss of
these cases is at SS, so the FF side of each limit has not been seen to fail
(run record Gray bus check on a delayed pointer bit).

Spare pool
----------

Release 1.3 adds 38 groups of spare cells to the routed release 1.1 layout
(Plan of the latency equalizer, section Release 1.3). Its function is
release 1.1's, so the sign-off command's design, bench, coverage and mutant
checks run on release 1.1's sources under ``signoff/leq_spare.toml``, and
the final netlist, pool included, is proved equal to release 1.1's RTL
(``make spare-equiv``). The drift runs on those sources pass at five seeds
(``make spare-phase-drift``, run record ``phase_drift_r13.rst``).

The own checks of release 1.0 run on the release 1.3 layout as on the
others (``make spare-own-checks``). The clock, path and scan checks fail a
register that no clock reaches or that no chain holds, so each leaves out a
spare flop only while its pins are on its own group's low tie, and prints how
many it left out. These checks hold the pool itself:

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Check
     - What it holds
     - Bad input
   * - ``spare-check``
     - every cell of the function within its unit's distance of a complete
       group, measured to the group's farthest cell; every spare input on its
       group's low tie as the plan assigns it, no foreign pin or port on a tie
       net, every spare output and high tie open, every tie net routed on M1
       to M4 and at most 25 um long, and the plan's groups, cells and tie
       nets all present with the plan's cells
     - the groups of lane 0 removed (reach misses); one input,
       ``spare_g00_and5/E``, taken off its tie (a floating input)
   * - ``spare-check-cases``
     - the same check on a small written layout that passes, in CI, where no
       routed layout is built
     - the two bad inputs above, a spare output on a function net, a
       function pin on a tie net, a wrong cell, a tie net on M5, a tie net
       36 um long
   * - ``own-clocks``, ``paths``
     - as for the other releases, with the spare flops left out
     - one spare flop's CLK off its tie (``make spare-clock-selftest``)
   * - ``own-scan``
     - the shift through every chain, with the spare flops left out
     - one spare flop's SE on ``scan_en`` (``make spare-scan-selftest``)
   * - ``spare-views-check``
     - the views read back, and every spare cell and tie net kept
       ``dont_touch`` in both written constraint files
     - release 1.1's constraints, which keep none
       (``make spare-dont-touch-selftest``)
   * - ``spare-abstract``
     - release 1.3's abstract equal to release 1.1's byte for byte
     - a copy of the abstract with one pin shape moved by 0.144 um
       (``make spare-abstract-selftest``)
   * - ``spare-compare``
     - every slack of release 1.3 within 2 ps of release 1.1's in the same
       run, and every other figure within 2%, except those that the pool
       moves (cells, area, utilization, power) and run times
     - release 1.3's report with setup at SS 3 ps worse
       (``make spare-compare-selftest``)
   * - ``spare-plan``
     - the committed group plan equal to the plan derived again from the
       routed release 1.1 layout
     - no written case; it failed as it must while the generator was
       changed ahead of the committed plan

``make signoff`` runs all of them after release 1.3's sign-off run, and CI
runs ``spare-check-cases`` and the sign-off command's design and bench
checks of release 1.3's configuration (``make spare-function``).

STATUS bit 15, release 1.4
--------------------------

Release 1.4 adds ``ERR``, bit 15 of ``STATUS``, which reads 1 while any of
the 28 error counters is nonzero (Interface of the latency equalizer, section
ERR, from release 1.4). Its model and testbench checks are the patches
``eco/status_model.patch`` and ``eco/status_tb.patch``. ``make
metal-sources`` applies them after the RTL patch to a copy of the release 1.1
sources under ``build/r14/src/``, and the release 1.0 and 1.1 files stay as
they are. ``make metal-model-test`` runs the model cases on that copy, and
``make metal-function`` runs the sign-off command's design, testbench and
coverage checks on it.

The model takes ``ERR`` from the same counter ranges as ``ERRORS``. The bit
must be 1 when one range lies above 0 and 0 when every range is exactly 0,
and may take either value otherwise. A 0 read then pins every counter to 0,
and a 1 lifts the only counter that may be nonzero. Bits 14 and 31:23 must
read 0. Two ``STATUS`` reads of the model cases (``lane_reset_rejoin`` and
``table_deadline``) come after an error and now expect ``ERR`` set. Four new
tests cover the first event, the last clear, open ranges and a saturated
counter, each with values that must fail.

The scoreboard checks ``ERR`` at every ``STATUS`` read of every run. It notes
at each core edge whether some counter range lies above 0 and whether some
range may be nonzero. A read taken at edge R shows the counters as they stood
after edge R + 1. ``ERR`` may read 1 if some counter may be nonzero at an
edge within 12 of that one, and 0 if every counter may be 0 at an edge from
12 before it up to it. The window covers the cycles by which the scoreboard
counts a lane word ahead of the design and a release after it. It looks back
only for a 0, because the scoreboard clears a counter three edges before the
design does and never after it. Where no range moves in the window, the bit
read narrows the ranges as in the model. A lane burst leaves its lane's
``UNEXP`` and ``OVFL`` open until they are read, since the scoreboard does
not count burst words. The runs print how many reads they checked (235 in
``registers``, 386 in all twelve).

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Check
     - Run
     - What it shows
   * - Each counter alone
     - ``registers``
     - At L 24 every counter is cleared and ``ERR`` must read 0. Each
       counter is then made the only nonzero one in turn: for each source a
       parity error, a missing return, the late word that takes the return
       it left owed, and a word with no slot, and for each lane a burst
       whose ``UNEXP`` count is cleared after it. ``ERRORS`` must show that
       counter alone, ``ERR`` must read 1, and after the counter's clear,
       with random data and strobes, 0. The ``MISS`` clear ahead of each
       ``LATE`` step must also bring ``ERR`` back to 0.
   * - Last clear
     - ``registers``
     - All 28 counters are counted and then cleared in random order.
       ``ERR`` must read 1 after each of the first 27 clears and 0 after the
       last.
   * - Saturation
     - ``registers``
     - ``STATUS`` is read after each clear of the saturation check of
       release 1.1, so ``ERR`` is checked while all 28 counters hold
       0xFFFF and as they are cleared.
   * - Sweep around the first event
     - ``protocol``
     - The sweeps of ``PERR``, ``MISS`` and ``UNEXP`` of release 1.1 also
       read ``STATUS`` at each edge of their window, with every other counter
       cleared before the event. ``ERR`` must equal the OR of that kind's
       counters read at the same edge, and must step from 0 to 1 inside the
       window.
   * - Sweep around the clear
     - ``registers``
     - ``PERR[4]``, ``UNEXP[5]``, ``OVFL[0]`` and ``PERR[1]``, each the only
       nonzero counter, are cleared with a ``STATUS`` read in flight beside
       the write, offered from one ``cfg_clk`` edge before the write to two
       after it, and again with a read of the counter. ``ERR`` must agree
       with the counter read at the same distance, and must read both 1 and
       0 in the sweep.
   * - Resets
     - ``registers``
     - ``PERR[5]`` is given two parity errors, so that its count is even. A
       ``STATUS`` read held through a ``cfg_rst_n`` reset must be taken by
       the sixth ``cfg_clk`` edge after it and read ``ERR`` = 1. A lane
       reset must keep ``ERR`` at 1, and a ``core_rst_n`` reset must clear
       it, each read about ten core cycles into the reset and at the first
       ``cfg_clk`` edge after it ends. A lane reset with every counter at 0
       must leave ``ERR`` at 0. After new counts, every reset together must
       give ``ERR`` = 0 in the read held through it.
   * - Lane reset in mid-traffic
     - ``registers``
     - At L 24 every counter is cleared, and ``ERR`` and ``ERRORS`` must
       read 0. Traffic with no error runs through a lane reset of 20 core
       cycles and for 80 cycles after it, so keys name the lane while it is
       out and its words arrive after the reset ends. With the lane still
       out, ``ERR`` must read 1, and ``ERRORS`` must show that lane's
       ``MISS`` and ``UNEXP`` and no counter of another source. Its ``LATE``
       may be set too, because words near the reset edge are left open.
       ``ERR`` must still read 1 after the rejoin.
   * - Core reset in mid-traffic
     - ``registers``
     - At L 120 every counter is cleared. Keys whose returns come 60 to 67
       cycles later are offered for 150 cycles, stop for 70 and run again
       for 24, when a ``core_rst_n`` reset of 20 core cycles falls. The gap
       keeps every return in flight clear of the end of the reset, and the
       testbench fails if a return is due at the pins before the first
       ``cfg_clk`` edge after it. ``ERR`` must read 0 there. The returns
       then arrive during RESET_WAIT, and after it ``ERR`` must read 1 with
       ``ERRORS`` showing ``UNEXP`` counters alone.

The sweep around the first event leaves out ``LATE`` and ``OVFL``. A late
return also counts in ``MISS``, and a burst also counts in its lane's
``UNEXP``, which the sweep does not read at each edge. ``OVFL`` is therefore
checked alone only after the burst's ``UNEXP`` count has been cleared, since
no event counts in ``OVFL`` alone.

The reads during and just after a core reset compare every field of
``STATUS`` with the values of a core reset (Read timing and STATUS in a core
reset, in release 1.1's checks). The first form of these checks left bits 0
and 7:2 open there, while the interface did not state them.

The checks lengthen the ``registers`` run to 235 us of simulated time (227 us
in release 1.1) and the ``protocol`` run to 41 us (38 us), and their
watchdogs grow by 10,000 and 3,000 cycles. The patched testbench passes all
twelve runs on the release 1.4 RTL in the simulator and in Verilator. On the
release 1.1 RTL, whose bit 15 reads 0, it fails eleven of them at the first
``STATUS`` read after an error. The ``workload`` run, with one ``STATUS``
read, passes there.

Faults of the ERR logic
~~~~~~~~~~~~~~~~~~~~~~~

``make metal-faults`` makes each fault below in a copy of the release 1.4
``leq_csr.sv`` and runs ``registers`` and ``protocol`` on it, four faults at
a time, with the macro read check on. A fault is caught only when a run ends
with the testbench's own ``BENCH FAIL``. The target writes a summary to
``build/r14/bench/faults.txt`` and fails unless every fault is caught. It
took 2 to 3 minutes for the 68 faults of both tables with
``METAL_FAULT_JOBS=4`` on four cores. ``make signoff``
runs it, and CI runs ``make metal-bench-fault``, which takes ``LATE[3]`` out
of the OR and must see the ``registers`` run fail with ``STATUS ERR with LATE[3]
alone nonzero: reads 0, expected 1``. That target itself failed as it must
when it was given counter 99, which does not exist, and so left the design
whole (the run passed), and when it was given counter 12, whose run reports
``PERR[3]`` instead.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Fault
     - Runs that fail
     - First mismatch
   * - Counter n taken out of the OR, for each n from 0 to 27
     - ``registers``, and ``protocol`` for ``UNEXP[4]``
     - ``STATUS ERR with LATE[3] alone nonzero: reads 0, expected 1``, and
       the same line with its own counter for 26 others. For ``MISS[0]``
       the scoreboard's check of an earlier read comes first.
   * - ``ERR`` stuck at 0
     - both
     - ``STATUS ERR of the read taken at edge 2172 reads 0, expected 1 from
       the counters``
   * - ``ERR`` stuck at 1, or inverted
     - both
     - ``STATUS ERR of the read taken at edge 310 reads 1, expected 0 from
       the counters``
   * - ``ERR`` in bit 14
     - both
     - ``STATUS 00407f02, expected 00403f00 under mask ffff7ffd``
   * - ``ERR`` in bit 23
     - both
     - ``STATUS 00c03f02, expected 00403f00 under mask ffff7ffd``
   * - AND of the counters in place of the OR
     - both
     - ``STATUS ERR of the read taken at edge 2172 reads 0, expected 1 from
       the counters``
   * - Bit 0 of each counter in place of the whole count
     - ``registers``
     - ``STATUS ERR before a cfg reset: reads 0, expected 1``
   * - A counter at 0xFFFF left out
     - ``registers``
     - ``STATUS ERR of the read taken at edge 107226 reads 0, expected 1
       from the counters``
   * - ``ERR`` registered one core cycle late
     - both
     - ``PERR[4] read at edge 2 from the write that clears it: STATUS ERR
       is 1 but the counter reads 0``, and in ``protocol`` ``STATUS ERR
       read at edge 4 from a PERR event is 0, but the PERR counters read
       there give 1``
   * - ``ERR`` held until a core reset
     - both
     - ``STATUS ERR of the read taken at edge 23230 reads 1, expected 0
       from the counters``
   * - ``ERR`` cleared by a ``cfg_rst_n`` reset until the next event
     - ``registers``
     - ``STATUS ERR in the first read after a cfg reset: reads 0, expected
       1``
   * - ``ERR`` cleared by any counter clear until the next event
     - ``registers``
     - ``STATUS ERR of the read taken at edge 2606 reads 0, expected 1 from
       the counters``
   * - ``ERR`` taken from the counters of the sources in service only
     - ``registers``
     - ``STATUS ERR with lane 0 out after a reset in mid-traffic: reads 0,
       expected 1``

The bit 0 fault survived the first form of the checks, whose reset steps
counted a single parity error. They now count two, as above. The fault that
leaves out the counters of sources that are out passed both runs before the
two reset cases in mid-traffic were added, and only the lane reset case
catches it.

No fault of ``leq_csr.sv`` is known that only the core reset case catches.
That case fails on ``ERR`` armed by a core reset only at the next event
counted while ``req_ready`` is high, with ``STATUS ERR after RESET_WAIT of a
core reset in mid-traffic: reads 0, expected 1``, but the core reset model
case of the ``protocol`` run catches that fault as well, so it is not in the
list. The first read after that reset failed as it must when a temporary
copy of the testbench held ``ERR`` at 1 through it, and the check of the
stimulus failed when another copy left out the gap in the keys.

The faults of the second table stand for the checks of release 1.1's patch that
came with the second saturation phase, the lanes' sweeps and the read timing.
Each is given the line that the new check reports, and counts as caught only
when a failing run reports that line. Each was also run on the testbench
without those checks, and passed both runs there. The line check failed as it
must when ``latency_read_stale`` was given a line that it never reports
(``LATENCY read 2 edges after``): the summary then lists the fault as
``SURVIVED``.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Fault
     - Runs that fail
     - Line
   * - ``STATUS`` bit 0 cleared by the core reset
     - ``registers``
     - ``STATUS 00403f00 read at edge 17572, 10 edges after a core reset
       fell: expected 00403f01 under mask ffff7ffd``
   * - ``STATUS`` bits 5:2 set by the core reset
     - ``registers``
     - ``STATUS 00403f3d read at edge 17572, 10 edges after a core reset
       fell: expected 00403f01 under mask ffff7ffd``
   * - ``STATUS`` bit 0 held one core cycle after each drain point
     - ``registers``
     - ``STATUS 00293f03, expected 00293f00 under mask ffff7ffd``, the read
       that samples the rise of ``req_ready`` at the end of RESET_WAIT
   * - ``STATUS`` bit 1 from ``req_ready`` registered one core cycle late
     - ``registers``
     - ``STATUS bit 1 of the read taken at edge 18844 reads 0, but req_ready
       was 1 in cycle 18845``
   * - ``axil_rvalid`` one ``cfg_clk`` cycle late
     - both
     - ``axil_rvalid low in the cfg_clk cycle after the read address taken at
       edge 294``
   * - ``LATENCY`` read from a copy registered one ``cfg_clk`` cycle late
     - ``registers``
     - ``LATENCY read 0 edges after the write of 40 takes effect reads 41,
       expected 40``
   * - ``ERRORS`` bits of the lanes' ``LATE`` rising one core cycle after
       their counters
     - ``protocol``
     - ``LATE[0] read at edge 4 from its event: ERRORS bit 1 is 0 but the
       counter reads 1``
   * - The same for the lanes' ``UNEXP``
     - ``protocol``
     - ``UNEXP[0] read at edge 4 from its event: ERRORS bit 3 is 0 but the
       counter reads 1``
   * - A lane's late word at the clear's edge lost
     - ``protocol``
     - ``LATE[0] reads 1, expected 2..2``
   * - A lane's unexpected word at the clear's edge lost
     - ``protocol``
     - ``UNEXP[0] reads 1, expected 2..2``
   * - Counter n let wrap past 0xFFFF, for each of the 17 counters of the
       second saturation phase
     - ``registers``
     - ``PERR[0] after the second saturation phase: register 40 reads 199,
       expected 65535``, and the same line with its own counter and address
       for the 16 others

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The figures come from these two commands on the patched sources, runs
metal_bench_h2 and metal_mutants_h::

    signoff run signoff/leq_metal.toml --only lock,design,bench,coverage --out build/signoff/metal_bench_h2
    signoff run signoff/leq_metal.toml --only mutants --out build/signoff/metal_mutants_h

Run metal_bench_h2 has the two reset cases in mid-traffic. The mutants were
not run again after them, so their figures are those of the testbench
without these cases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.1
     - Bar
   * - Runs passed
     - 12 of 12
     - 12 of 12
     - all
   * - Lines covered
     - 464 of 464 (100%)
     - 460 of 460 (100%)
     - 90%
   * - Branches covered
     - 166 of 166 (100%)
     - 166 of 166 (100%)
     - 90%
   * - Mutants caught, all modules
     - 29 of 30 (96.7%), 2 more proved equivalent
     - 29 of 30 (96.7%), 2 more proved equivalent
     - 85%
   * - Mutants caught, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 70%

The twelve runs took 19.3 s in Verilator. The survivors are mutants 29, 95
and 107 at the same lines as in releases 1.0 and 1.1, answered under
Surviving mutants. The draw has no mutant in the new lines of
``leq_csr.sv``, the ``any_error`` term and the ``STATUS`` read word. A second draw (``--seed 2``) has none there either, and its survivors
are mutants 0 and 16 of the second draw of release 1.1, answered under Second
draw. Draws 3 and 4, run for review as well, have no mutant in the new lines,
and their survivors lie in release 1.0 logic. The faults above stand in for mutants of the new lines, since they hold
each bit of that logic stuck, inverted, moved or delayed.

Release 1.1's later checks (the second saturation phase, the lanes' sweeps,
the read timing and ``STATUS`` in a core reset) were run with the same two
commands. The mutant draw is the same, so it was run both on the testbench
before those checks and with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the checks
     - With the checks
     - Bar
   * - Runs passed
     - 12 of 12
     - 12 of 12
     - all
   * - Lines covered
     - 464 of 464 (100%)
     - 464 of 464 (100%)
     - 90%
   * - Branches covered
     - 166 of 166 (100%)
     - 166 of 166 (100%)
     - 90%
   * - Mutants caught, all modules
     - 29 of 30 (96.7%), 2 more proved equivalent
     - 29 of 30 (96.7%), 2 more proved equivalent
     - 85%
   * - Mutants caught, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 70%
   * - Time of the twelve runs in Verilator
     - 20.1 s
     - 19.5 to 24.8 s
     -
   * - ``registers`` and ``protocol`` runs
     - 7.9 s and 1.7 s
     - 10.8 to 15.0 s and 1.5 to 2.0 s
     -

The survivors are again mutants 29, 95 and 107. The draw has no mutant in the
lines that the new checks aim at, so the faults of the second table stand in
for them. The times are those of the sign-off command's own report on a
shared machine, from one run before the checks and two with them, and they
vary by about a third from run to run.

The layout of release 1.4 has checks of its own, in ``make metal-checks``,
each seen to fail once on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - What it holds
     - Bad input
   * - ``make metal-plan``
     - the change's logic from the cells' truth tables (the AND of the 28
       zero nets, and the register's new data in all 128 cases), and the
       committed plan figures equal to those of the release 1.3 layout
     - the taps of address bits 2 and 3 swapped (``make
       metal-plan-selftest``)
   * - ``make metal-check``
     - the pool check with the change's 21 cells taken by name: each of
       their pins on the net that the change gives it, every other spare
       tied with an open output, and the reach of the 35 complete groups
       reported by unit
     - an input of ``spare_g21_xor2``, which the change does not name,
       moved onto a net of the change (``make metal-check-selftest``)
   * - ``make metal-masks``
     - the GDS layers that differ from release 1.3's, which must be metal or
       via layers that the plan opens (M1 to M4, V1 to V3)
     - release 1.3 against release 1.1, whose pool is new base layers (``make
       metal-masks-selftest``)
   * - ``make metal-views-check``
     - both written constraint files keep the whole pool ``dont_touch`` and
       name exactly the change's cells as in use
     - release 1.3's constraints, which name none (``make
       metal-views-selftest``)
   * - ``make metal-abstract``
     - the abstract equal to release 1.3's, byte for byte
     - one pin shape moved (``make metal-abstract-selftest``)
   * - ``make metal-equiv``
     - the final netlist equal to the release 1.4 RTL
     - none: the verdict is the equivalence checker's
   * - ``make metal-compare``
     - every slack group within 2 ps of release 1.3's and every other
       figure within 2%
     - the comparison script's case of release 1.3 (``make
       spare-compare-selftest``)
   * - ``make metal-measured``
     - each path of the change timed through its tap and first new cell,
       beside the plan's prediction
     - none: a record, not a check

Compact part, release 1.5
-------------------------

Release 1.5 is release 1.4's function on a smaller outline (Plan of the
latency equalizer, section Release 1.5). ``make compact-sources`` applies
``eco/rtl.patch``, ``eco/model.patch``, ``eco/tb.patch``,
``eco/status_rtl.patch``, ``eco/status_model.patch`` and
``eco/status_tb.patch``, in that order, to a copy under
``build/compact/src/``, at the top's default ``EB_DEPTH`` of 8. The part's
RTL and testbench are therefore release 1.4's, and ``compact/design.json``
lists the same twelve runs. What this release checks beyond release 1.4 is
its own layout.

``make compact-function`` runs the sign-off command's design and testbench
checks on the part, and CI runs it with the part's flow through placement,
its floorplan check, its early sign-off run and the proof of its placed
netlist. The part's sign-off runs (C3, and L27 from a clean build) add coverage,
mutants, gate-level runs of the synthesized and final netlists, the proof of
the final netlist and every layout check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C3
     - Bar
   * - Runs passed
     - 12 of 12
     - all
   * - Lines and branches covered
     - 464 of 464, 166 of 166
     - 90%
   * - Mutants caught, all modules
     - 29 of 30 (96.7%)
     - 85%
   * - Mutants caught, control logic
     - 18 of 20 (90%)
     - 70%
   * - Gate-level runs, synthesized and final netlists
     - 24 of 24, each from four start states
     - all
   * - Final netlist against the synthesized netlist
     - 10,170 registers and 213 outputs proved equal
     - all

The mutant survivors are release 1.4's (29, 95 and 107), answered in
*Surviving mutants*. The project's own checks run on the part's final
layout, the spare pool included: the clock trees, the Gray buses at SS and FF,
the cells (SLVT share and SRAM power), the scan shift through all eight
chains, the four-state check after reset, the floorplan and scan check of
the placed design, the spare pool check with its two bad inputs, the
``dont_touch`` marks in the views, the views read back, and the equivalence
checker on the final netlist against the part's RTL. ``make
compact-phase-drift`` runs the ``drift`` run at five random phase seeds and
writes ``runs/phase_drift_compact.rst``. Every seed passes with no early or
late result.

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
  enabled and L 64. The scoreboard takes every lane as out there, which
  drops its words as unexpected as the design does, and checks ``STATUS``
  against the values of a core reset, which show no lane out.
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

* Counter saturation at 0xFFFF in release 1.0, whose testbench comes nowhere
  near it.
* The ``STATUS`` out bit of a lane that is disabled, in ``SRC_EN`` or in the
  applied enables, which is masked in the comparison.
* Which outcome the design chooses in the either-way windows above, and the
  exact count of words around a lane reset edge, except in the OVFL check of
  the ``registers`` run, where no word arrives near the reset.
* The order of a read and a write of the same counter in flight together,
  which the specification leaves open. The AXI master of release 1.0 never
  has both in flight at once, and the sweep around the clear compares such a
  counter read with ``ERRORS`` only.
* The cycles left open by the assumptions above.
* Scan. ``scan_en`` is held at 0 in every run.
* Lane clocks other than 1.875 ns, apart from the overflow bursts, and lane
  clocks that stop.
* Netlists. The testbench runs recorded here are on the RTL alone. The
  netlists of the depth-4 part are checked for their buffer entries only.
* The macro read check in the sign-off runs, which build the testbench
  without the monitor. Mutant 107 therefore still counts as a survivor there.
* ``axil_rdata`` while ``axil_rvalid`` is low, which the specification
  leaves undefined. Mutant 16 of the second draw changes only that (proof
  ``read_data``) and is set aside.
* A counter clear at a later drop of a burst than the first.
* Lane words at a random phase in the sweeps, which take the lanes' late and
  unexpected words from timed bursts alone.
* ``STATUS`` bits 7:2 in RESET_WAIT for a lane whose own reset is still
  asserted when ``core_rst_n`` rises, which the testbench cannot drive, and
  the rise of ``req_ready`` after the drain point when a lane joins there
  late.
* In the proofs, metastability. A synchronizer flop takes the value before or
  after a change according to the order of the edges, and nothing else.
* In the ``source_out`` proof, the lanes, whose invariant is different, and the
  source writers, which the free ``source_take`` stands for.
* In the ``bank_write`` proof, the macros and the meta bank, which are
  modelled rather than simulated, and the writers of sources other than 3.
  Two structural facts (``write_valid`` feeds only the bank, and the release
  uses a row only under ``filled``) were read from the RTL and not proved.
* In the depth-4 part, the saturation of the lane buffer's drop count, which
  only the ``drop_wait`` run reaches, with ``core_clk`` stopped, and whose
  reach under the proof's clocks stayed undecided (a cover and a PDR bound
  each ran out at 600 s). The part's overflow proof
  covers one lane receiver, at depth 4, with ``scan_en`` at 0, and leaves
  the lane word itself out of the miter (it was undecided after 900 s); the
  toggle and the wait count lie outside that word's input cone.
