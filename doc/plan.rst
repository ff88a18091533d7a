Plan of the latency equalizer
=============================

The latency equalizer sits between the search core of a packet-search
processor and the six memories that answer its keys: two QDR-IV lanes, two
RLDRAM3 lanes and two on-chip table ports. Each memory answers with its own
latency. The block holds every key in a slot until its programmed latency has
passed, gathers the memories' words into per-source banks, and then drives one
result with the data of the best hit. Two copies sit on the chip, one per
search pipeline.

The block is flat, in ASAP7, at a core clock of 937.5 ps (1,066.7 MHz), with
19 ``fakeregfile_128x64`` macros (two-clock 1R1W, 128 x 64). What is seen at
its ports and registers is in the interface document. This document gives the
structure, the clocking, the floorplan and the budgets behind them.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - intake
     - ``leq_intake``
     - handshake, slot allocation, due stamp, meta write, the drain and wait
       controls behind ``req_ready``
   * - slot state
     - ``leq_slot_state``
     - per slot the due stamp and mask in flops, per source the pointer to the
       oldest pending slot (a two-level find-first over 128 slots, one result
       per cycle)
   * - lane receivers (4)
     - ``leq_lane_rx``, ``leq_elastic_buffer``
     - capture on the lane clock into an EB_DEPTH-entry flop buffer, Gray
       pointers across to ``core_clk``, read into the core read flop
   * - table receivers (2)
     - ``leq_table_rx``
     - table word capture at the east edge
   * - source writers (6)
     - ``leq_source_writer``
     - owed count, claim of the pointer slot, late and unexpected returns,
       bank write with the write cycle
   * - banks (6 + meta)
     - ``leq_bank``
     - three macros a source (bits 63:0, 127:64, and 143:128 with the write
       cycle in the spare bits), one macro for key ID, mask and intake flags,
       clocks behind gates
   * - release
     - ``leq_release``
     - time counter, due compare, read issue, parity, hit vector, priority
       merge, arrival slack, result registers
   * - registers
     - ``leq_csr``
     - AXI4-Lite slave, settings, counters and slack minima

The library cells are behind wrappers: ``leq_sram_128x64`` (the macro, with a
behavioural model of its own because the kit's model has other ports),
``leq_clock_gate`` (an integrated clock gate with a test enable),
``leq_sync`` (two-flop synchronizer) and ``leq_reset_sync``.

Pipelines
---------

Release
~~~~~~~

The release takes 5 cycles from the due compare to the result register, so a
key accepted at edge *t* is due in cycle *t* + L - 5. The smallest latency of
16 leaves 11 cycles between acceptance and the due cycle, which covers the
fastest return path (a table word) with room.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Where
   * - 0
     - the head slot's due stamp equals the time counter; read address and
       per-source filled state are registered, one copy of the address for
       each bank row
     - slot state, west of the table row
   * - 1
     - macro read
     - banks
   * - 2
     - read capture and byte parity beside each macro
     - channels of the bank rows
   * - 3
     - hit gating, and a pairwise OR of neighbouring sources
     - between the bank rows and the north band
   * - 4
     - final merge
     - north band
   * - 5
     - result register, driving ``res_*``
     - under the north pins

Lane write path
~~~~~~~~~~~~~~~

From the rclk edge that captures a word to the macro write, the worst case is
8.25 ns, or 8.8 core cycles: 1.875 ns of the lane's half rate plus its tree,
the pointer at the first synchronizer by 0.6 ns later, one missed core edge,
and then one core cycle each for the second synchronizer, the read into the
core read flop, the transit register, the bank write register and the write.
The specification states 9 cycles against its limit of 10. The shortest path
is 4 core cycles, and the interface document's deadline window comes from the
two.

The worst return on a lane that is named by every second key, at L = 16, must
be captured 9 cycles before the due cycle, so 2 cycles after acceptance is the
earliest and L - 14 the latest capture for a hit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Domain
   * - ``core_clk``
     - chip PLL
     - 0.9375 ns
     - 28.1 / 8 ps
     - intake, slot state, banks, release, core side of the lanes, counters
   * - ``cfg_clk``
     - ``core_clk`` / 2, edge-aligned
     - 1.875 ns
     - 56.3 / 8 ps
     - AXI4-Lite and settings
   * - ``qdr_rclk0``, ``qdr_rclk1``, ``rld_rclk0``, ``rld_rclk1``
     - PHY, drifting
     - 1.875 ns
     - 56.3 / 8 ps
     - write side of each lane buffer
   * - ``scan_clk`` (shift mode)
     - tester, on all six clock pins
     - 10 ns
     - 300 / 8 ps
     - every scan flop

``cfg_clk`` and ``core_clk`` are timed together as synchronous clocks, so the
registers pass their settings to the core and read the counters over ordinary
one-cycle paths. Each lane clock is asynchronous to every other clock. Its
Gray pointer bits are bounded at 600 ps each with a spread of at most 150 ps
at the first synchronizer, and the buffer data is bounded at 900 ps from the
entry flops to the core read flop, qualified by the synchronized pointer.

The two modes are ``func`` and ``shift``. In ``shift`` one clock,
``scan_clk``, is defined on all six clock pins, ``scan_en`` is 1, and every
clock gate is open through its test-enable pin.

Resets
------

Each domain's reset passes through a reset synchronizer and two plain flops.
Ready flops are cleared by the first plain flop and the logic by the second.
In the core domain that is 2 + 2 = 4 core cycles from the pin to the logic. In
a lane domain it is 4 cycles of 1.875 ns, 7.5 ns, plus the lane's clock gate,
which the write-side reset opens. The specification asks for 20 core cycles
(18.75 ns), which leaves more than two lane cycles of margin for a drifting
lane clock.

The waits after ``core_rst_n`` and after a source joins are 256 core cycles.
They cover RET_MAX (240 cycles from acceptance to the pin) plus the 9-cycle
lane path, rounded up to a power of two so that the counter is a plain 8-bit
count.
