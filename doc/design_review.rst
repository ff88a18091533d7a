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
     - TBD
   * - R2
     - Arrival slack needs each slot's due cycle at every return, so three
       readers want it in one cycle when sources 0 and 4 are named by every
       key.
     - high
     - The write cycle is stored in the bank row's spare bits, and slack is
       formed at release as due cycle minus write cycle.
     - TBD
   * - R3
     - A pointer that moves only after a return stays one slot behind when the
       first key after reset does not name its source.
     - medium
     - The pointer is the oldest pending slot of its source, found every cycle,
       or the allocation pointer when none is pending.
     - TBD
   * - R4
     - After slot reuse, a search that follows a dropped late return lands on
       new keys' slots and misaligns the source.
     - high
     - Per-source owed count. A released slot without its return adds one, a
       return while the count is above zero is dropped and subtracts one.
     - TBD
   * - R5
     - Returns in flight across a lane or core reset are written as hits into
       later keys' slots.
     - high
     - A lane reset takes the source out until the next drain point, which has
       a join wait. After ``core_rst_n``, ``req_ready`` stays low for 256
       cycles and in-flight returns are dropped.
     - TBD
   * - R6
     - A port accepts a transfer at the edge where reset takes effect.
     - medium
     - Ready flops are cleared one flop stage ahead of the logic behind them.
     - TBD
   * - R7
     - A reflected Gray pointer of 12 states wraps with three bits changing.
     - high
     - Pointers count through a cyclic single-step code of 2 x EB_DEPTH
       states, with an assertion of one bit per step.
     - TBD
   * - R8
     - Lane pin to bank write is 8.8 core cycles at worst, not 7.
     - medium
     - The specification states 9 cycles with its derivation, against the
       limit of 10.
     - TBD
   * - R9
     - The lane tree is about 210 ps at SS, so hold needs about 100 ps of data
       delay on all 584 lane inputs.
     - medium
     - 230 ps budget per lane tree and one hold chain per input pin ahead of its
       fanout.
     - TBD
   * - R10
     - Macro power from the Liberty is 21% above 4 mW per SRAM, 43% at the
       table cluster.
     - medium
     - The grid is sized for the Liberty figures, and every SRAM is checked to
       draw at least 4 mW in the workload.
     - TBD
   * - R11
     - A cell count tuned at synthesis misses the placed size by about 11,000
       cells.
     - medium
     - EB_DEPTH is chosen from the placed count, and the core is sized at 54%
       with scan flops included.
     - TBD
