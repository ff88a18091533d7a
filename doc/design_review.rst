Design review
=============

The plan was reviewed before design work began, by reviewers who had no part
in it and who read only the requirements and the plan. Each fault below was
shown with a failing case. The table gives the fix that the design carries
and the test or run that covers it. Rows R1 to R11 come from the first review
of the plan, rows S1 to S5 from a second one, and rows P1 onwards from the
project's own work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The release and the due compare share the meta macro's one read port.
       At L = 16 with keys on consecutive cycles, two rows are needed at one
       edge.
     - high
     - Due stamps are kept in flops in the slot state. The meta macro is read
       once, at the due cycle.
     - testbench run ``latency``: back-to-back keys at L = 16 and L = 120, every result at exactly L
   * - R2
     - Arrival slack needs each slot's due cycle at every return, so three
       readers want it in one cycle when sources 0 and 4 are named by every
       key.
     - high
     - The write cycle is stored in the bank row's spare bits, and slack is
       formed at release as due cycle minus write cycle.
     - testbench runs ``latency`` and ``registers``: ``SLACK[s]`` against known arrival cycles
   * - R3
     - A pointer that moves only after a return stays one slot behind when the
       first key after reset does not name its source.
     - medium
     - The pointer is the oldest pending slot of its source, found every cycle,
       or the allocation pointer when none is pending.
     - testbench runs ``sparse`` and ``protocol``; Murphi case 4 (pointer one cycle old)
   * - R4
     - After slot reuse, a search that follows a dropped late return lands on
       new keys' slots and misaligns the source.
     - high
     - Per-source owed count. A released slot without its return adds one, a
       return while the count is above zero is dropped and subtracts one.
     - testbench runs ``latency`` and ``protocol``: returns 1 to 200 cycles late at L = 16 and 120; Murphi pipeline model
   * - R5
     - Returns in flight across a lane or core reset are written as hits into
       later keys' slots.
     - high
     - A lane reset takes the source out until the next drain point, which has
       a join wait. After ``core_rst_n``, ``req_ready`` stays low for 256
       cycles and in-flight returns are dropped.
     - testbench run ``resets``: each reset alone and together in mid-traffic, then the first key; Murphi case 5
   * - R6
     - A port accepts a transfer at the edge where reset takes effect.
     - medium
     - Ready flops are cleared one flop stage ahead of the logic behind them.
     - testbench run ``handshake``: resets in every phase of an intake and AXI handshake
   * - R7
     - A reflected Gray pointer of 12 states wraps with three bits changing.
     - high
     - Pointers count through a cyclic single-step code of 2 x EB_DEPTH
       states, with an assertion of one bit per step.
     - assertion in ``leq_elastic_buffer`` (one bit per step); testbench run ``drift``
   * - R8
     - Lane pin to bank write is 8.8 core cycles at worst, not 7.
     - medium
     - The specification states 9 cycles with its derivation, against the
       limit of 10.
     - testbench run ``drift``: lane words at the deadline hit, past the late point miss, at random phase
   * - R9
     - The lane tree is about 210 ps at SS, so hold needs about 100 ps of data
       delay on all 584 lane inputs.
     - medium
     - 230 ps budget per lane tree and one hold chain per input pin ahead of its
       fanout.
     - hold chains on the lane inputs in the layout; sign-off ``slack`` at FF; own check ``own-clocks``
   * - R10
     - Macro power from the Liberty is 21% above 4 mW per SRAM, 43% at the
       table cluster.
     - medium
     - The grid is sized for the Liberty figures. The specification's 4 mW per
       SRAM at full rate is the power that the static drop analysis carries for
       each SRAM: every one of the 19 SRAMs is checked to carry its workload
       power plus the power that the drop analysis adds (``[power] macro_mw``)
       of at least 4 mW, and the check prints both figures for each SRAM.
     - sign-off ``ir`` and ``power``; own check ``own-cells``, which fails on
       the bad input ``tests/cases/own/sram_power_low.tsv`` (see P5 and C1)
   * - R11
     - A cell count tuned at synthesis misses the placed size by about 11,000
       cells.
     - medium
     - EB_DEPTH is chosen from the placed count, and the core is sized at 54%
       with scan flops included.
     - run table in runs/: cells at the first synthesis and the first placement
   * - S1
     - A drain point clears the owed count while a late return is in flight
       (L = 16, a 30-cycle return), so the return is written into the next
       key's slot.
     - high
     - Owed counts of running sources are kept across drain points. Returns
       must reach the pins within RET_MAX = 240 cycles, and the waits after a
       core reset and after a join are 256 cycles.
     - testbench run ``drain``; Murphi case 1
   * - S2
     - A return written in its slot's due cycle leaves the owed count one too
       high, and the next return of the source is dropped.
     - high
     - A return that meets its slot's release in the same cycle is dropped as
       late and cancels that release's increment.
     - testbench runs ``drain`` and ``protocol``; Murphi case 2
   * - S3
     - An asynchronously asserted reset is sampled by synchronous flops in
       running logic, so part of a lane's state misses the edge.
     - high
     - Every reset synchronizer is followed by two plain flops, so both reset
       edges are synchronous. Ready flops take the first, the logic the second.
     - testbench runs ``drain`` (lane reset 5 ps before a core edge) and
       ``handshake``; sign-off ``crossings``
   * - S4
     - A reset cannot flush the write side of a lane whose clock is gated, and
       stale words are read after the lane is enabled.
     - high
     - The write-side reset forces the lane's root clock gate open.
     - testbench run ``drain`` (reset while disabled, then enable)
   * - S5
     - Keys are accepted before a newly enabled lane can capture their
       returns, so a 2-cycle return is lost.
     - high
     - After a drain point at which a lane joins, ``req_ready`` stays low for
       JOIN_WAIT and until the lane's write side reports, through a
       synchronizer, that its clock runs and its reset has ended.
     - testbench run ``drain`` (2-cycle returns right after a join)
   * - P1
     - The first RTL decided a slot 7 cycles before its result, over the
       specification's limit of 6 from due cycle to result port.
     - high
     - The banks are read from the due cycle itself, 5 cycles before the
       result, one edge after the last in-time write.
     - testbench runs ``latency`` and ``drift`` on both sides of the deadline
   * - P2
     - The plan keeps an 8-bit due stamp per slot and compares the head slot
       with a time counter. It needs 1,024 flops and a 128-to-1 select in the
       release loop.
     - low
     - The release is a delay line of the allocations, L - 5 stages long. The
       latency changes only at a drain point, when the line is empty, so the
       release cycle is the same.
     - testbench runs ``latency`` (latency writes with keys in flight) and
       ``drain``
   * - P3
     - A disabled lane's clock is gated, so its words cannot be counted as
       unexpected, as the first specification asked.
     - low
     - The specification says that a disabled lane's words are not captured
       and not counted.
     - testbench run ``registers``
   * - P4
     - ``axil_rdata`` was unknown from reset until the first read.
     - low
     - The read data is reset with the rest of the read channel.
     - own check ``own-reset``
   * - P5
     - Each lane is named by at most every second key, so a legal workload
       writes a lane SRAM at half rate, and the twelve lane SRAMs draw 3.54 to
       3.62 mW, under the 4 mW that R10's check asks for.
     - medium
     - No legal workload reaches 4 mW on a lane SRAM. The static IR analysis
       adds 0.5 mW to every SRAM, so that each is taken at 4 mW or more; the
       check was changed to hold that sum (C1).
     - own check ``own-cells``: the lowest SRAM carries 3.556 + 0.500 =
       4.056 mW on the layout of run L13; sign-off ``ir``
   * - P6
     - At EB_DEPTH = 4 a lane at full rate drops words once the Gray pointer
       crossing takes more than about 400 ps, and the constraints allow
       600 ps.
     - medium
     - EB_DEPTH is 8. A depth of 4 would need a 350 ps bound on the Gray bits.
     - not covered by a committed test; seen in a unit simulation of the lane
       receiver at depths 4 to 8
   * - P7
     - The Murphi models showed three rules that the first specification did
       not state: allocation must clear a slot's filled state, the pointer
       must include the previous cycle's claim and release, and no drain point
       may end a wait.
     - medium
     - The RTL keeps no filled bits past a release and updates the pointer in
       the same cycle, and the specification states that a wait is never cut
       short.
     - testbench run ``protocol``; Murphi cases 3, 4 and 5
