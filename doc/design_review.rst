Design review
=============

The plan was reviewed before design work began, by reviewers who had no part
in it and who read only the requirements and the plan. Each fault below was
shown with a failing case. The table gives the fix that the design carries
and the test or run that covers it. Rows R1 to R11 come from the first review
of the plan, rows S1 to S5 from a second one, rows P1 onwards from the
project's own work, rows C1 to C7 from a review of the layout of run L13
and its records, rows F1 to F3 from a review of release 1.0, rows G1 to G3
from a review of release 1.1, rows D1 to D8 from a review of the depth-4
part's plan before its first layout, and row D9 from the work on that part.
Row H1 comes from a review of release 1.2. Rows V1 to V10 come from a review
of the spare plan of release 1.3 by a reviewer with no part in it, who read
the requirements, the plan and the layout of a trial insertion. Two trial
insertions ran in the build folder while the plan was derived, so the review
came after them and before the insertion that release 1.3 is built from.
Rows W1 to W5 come from those trials. Rows X1 to X10 come from a review of
the plan of release 1.4 (Plan of the latency equalizer, Release 1.4) by a
reviewer with no part in it, who read the requirements, the interface change,
the plan and the release 1.3 netlist before the first insertion. Rows Y1 to
Y10 come from a review of the plan of release 1.5 (Plan of the latency
equalizer, Release 1.5) by a reviewer with no part in it, who read the
requirements, the plan, the part's scripts and its first placement and
routing, trial P0. The review came after trial P0 had been placed and
routed, not before the part's first layout, and before the layout that the
part is built from.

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
     - EB_DEPTH is 8. The constraints state the pointer bound from EB_DEPTH
       (the plan, section Clocks): 350 ps at a depth of 4 and the
       specification's 600 ps from a depth of 5.
     - ``make depth4`` (in CI): the ``workload`` run and three ``drift`` runs
       at EB_DEPTH 4 on the RTL, all passing; the ``registers`` run's exact
       overflow count holds only at EB_DEPTH 8 (Verification of the latency
       equalizer, section Lane buffers of four entries)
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
   * - P8
     - The release 1.0 abstract obstructed the block shape by shape on every
       layer. Any change inside the block, such as the release 1.1 ECO,
       changes such an abstract (several hundred obstruction shapes differed),
       and it shows the chip gaps between the block's wires that the
       integration notes already tell it not to route through.
     - medium
     - The abstract obstructs every layer that the block uses whole. Its
       outline, pins and supply pins are byte for byte those of the abstract
       of run L16, and the release 1.1 abstract equals the release 1.0 one.
     - ``make eco-abstract`` in ``make signoff``; it fails on an abstract
       with one pin shape moved (``eco-abstract-selftest``)
   * - C1
     - The own SRAM power check held each SRAM's workload power to 4 mW. A
       lane is named by at most every second key, so a lane SRAM draws about
       3.5 mW in any legal workload, and the check could never pass.
     - medium
     - The check holds each of the 19 SRAMs' workload power plus the power
       that the drop analysis adds (``[power] macro_mw``) to at least 4 mW,
       and prints both figures for each SRAM.
     - own check ``own-cells`` (lowest SRAM 3.541 + 0.500 = 4.041 mW in run
       L16); it fails on ``tests/cases/own/sram_power_low.tsv``
   * - C2
     - The floorplan derived the die from the netlist's area on every run, so
       the outline moved between runs (189.2 x 119.9 um in L11, 189.5 x
       120.4 um in L13), after chip integration had reserved it.
     - medium
     - The die (189.54 x 120.42 um) and core (185.22 x 116.10 um at 2.16,
       2.16) are constants of the floorplan step, which prints the
       utilization that the netlist gives in them. The floorplan check holds
       the die, the core and the utilization.
     - ``make check-floorplan``; sign-off goal ``die_area_um2``
   * - C3
     - The Gray spread depended on placement. Lane 1's write pointer spread
       130.5 ps of the 150 ps allowed in L13: its synchronizer followed its
       core-side loads, and bit 0 crossed through a slew buffer and a
       rebuffer on a long wire while the other bits went through one
       inverter. The report also counted from the launch flop's clock pin,
       which hides the launch clock's skew.
     - high
     - Each of the eight pointer buses has an exclusive fence with its
       pointer flops, both synchronizer stages and the inverters between
       them, made where timing-driven placement put the bus. The layout
       constraints bound each bit at 180 ps, so repair shortens any bit that
       drifts. The report counts from the launch clock's port, adds the
       capture clock spread, and covers the eight buses at SS and FF.
     - own check ``own-gray`` (worst spread 4.8 ps, worst bit 107.0 ps from
       its launch pin, in run L16); its bad input is now the one of F2
   * - C4
     - The lane buffer entries spilled outside the south lane band, which was
       too small for the lanes' flops, so the floorplan did not match the
       plan.
     - medium
     - The bands are sized from the logic that they hold, with every flop at
       its scan twin's area. The lane band grew from 15.12 to 19.44 um, and
       the macro placer's halo is the plan's 1.08 um. A picture of the placed
       cells coloured by unit is kept with the run records. The lane trees
       went from 160.8 to 199.6 ps (L14) to 155.9 to 193.3 ps at SS, and the
       Gray spread stayed under 5 ps.
     - ``make units`` (lanes keep 51 to 66% of their area in the lane band
       in run L16, against 36 to 52% before); own checks ``own-clocks`` and
       ``own-gray``
   * - C5
     - Three surviving mutants (29, 95, 107) were argued equivalent from the
       RTL, not shown. Mutant 107 (a bank's read enable stuck at 1) reads the
       macros every cycle, a real power defect.
     - medium
     - See Verification of the latency equalizer, section Surviving
       mutants, for what was run for each.
     - 107: the macro read monitor of ``make bench`` catches it, and
       ``bench-selftest`` repeats the failure; 95: proved equal by
       k-induction (``make formal``, proof ``source_out``); 29: proved equal
       by a miter under resets of the minimum length (proof
       ``overflow_reset``). Each proof fails on its bad input
       (``formal-selftest``). The sign-off bench runs without the monitor and
       takes no proof, so sign-off still lists the three as survivors.
   * - C6
     - No worst paths were on record for the final layout.
     - low
     - ``make paths`` reports the worst setup path at SS and the worst hold
       path at FF of every timing group in both modes, and the run records
       keep the excerpts with a line on what limits each group.
     - ``make paths`` on run L16; it fails on
       ``tests/cases/own/table_paths_false.sdc``
   * - C7
     - Run L13 was assembled from separate steps in a clone without the
       specification's limits beside it, so the limits were not compared, and
       the own SRAM power check failed.
     - high
     - One ``make signoff`` from a clean checkout, with the limits beside it,
       runs every stage, the sign-off command and every own check.
     - run L16
   * - F1
     - The thinnest path of release 1.0, shift-mode hold at FF from
       ``req_key[15]`` into ``u_intake.key[15]``, read +3.0 ps in sign-off and
       +19.4 ps in the project's path script, so the script misled the next
       fix.
     - medium
     - The gap was in the clocks, not the data path. With ``scan_en`` at 1
       the kit's clock gate Liberty passed no rising edge, so 5,255 register
       clock pins had no clock, and the constraints were read before the
       parasitics and for both corners at once. The tester's reference
       register moved from 109.9 to 120.2 ps, and vias extracted at zero ohm
       put the capture clock at 133.0 instead of 139.2 ps. The script's
       setup now reads the clock gate arcs as sign-off does, uses the kit's
       via resistance, reads the parasitics first and times one corner per
       session, and a register without a clock is a miss.
     - ``make paths`` on run L16 gives +3.0 ps on the path, and every group's
       worst path in both modes within 0.1 ps of sign-off (run record Path
       script against sign-off)
   * - F2
     - The Gray bus check was seen to fail only on a placed layout without
       clock trees, where the bit limits failed too, so the spread limit was
       never shown to fail on its own.
     - low
     - The self-test routes two delay cells in front of bit 1 of lane 0's
       write pointer in the routed layout and requires the spread of that bus
       at SS to be the report's only miss.
     - ``make own-selftest-gray``: 212.1 ps of spread at SS with the bit at
       306.7 ps, every other figure as in run L16 (run record Gray bus check
       on a delayed pointer bit)
   * - F3
     - The sign-off figure ``clock_skew_ns`` (79.1 ps in run L16) was read as
       a skew between domains from the numbers alone.
     - low
     - It is the spread of all register clock arrivals in shift mode at SS,
       where ``scan_clk`` drives all six trees: from the earliest
       ``qdr_rclk1`` flop (158.5 ps) to the latest ``core_clk`` flop
       (237.6 ps). No path timed for hold in shift mode joins a lane tree to
       another tree. The only cross-tree hold checks are between
       ``cfg_clk`` and ``core_clk``, worst +22.6 ps at FF, as in the
       functional mode, so nothing needs a fix.
     - run record Sign-off's clock skew figure, from run L16
   * - P9
     - At depth 4 the ``registers`` run failed on the release 1.1 sources
       with 15 mismatches (``lane 0 burst of 63 words: UNEXP 0 to 34, OVFL 0
       to 27``). A full four-entry buffer drops words on back-to-back lane
       edges under the run's 500 ps lane clock, and the overflow toggle
       flipped twice within one core period, so two drops a burst were lost.
     - high
     - The part's drops wait in a count on the lane side, and the toggle
       flips at most every second lane edge, which holds each level longer
       than a core period (``d4/overflow.patch``, 152 cells). The crossing
       stays one bit under its 600 ps bound.
     - testbench run ``registers`` at depth 4 (every burst counted whole,
       ``lane 0: 63 words, 34 counted unexpected, 29 dropped``); Depth-4 part,
       section The overflow toggle at depth 4
   * - P10
     - The first layout of the depth-4 part (run D4-L1) ended the flow at
       -825 ps on 4,715 endpoints, such as ``scan_in[7]`` to a lane entry.
       The scan swap removes the synchronizer flops that the pointer bounds
       name. At depth 4 the pointer bound (350 ps) differs from the other
       lane bounds, and the flow kept it with no end, as a 350 ps bound on
       every path from the core and lane clocks.
     - high
     - The swap unsets every exception from a clock once the flops are
       swapped, and the tree step reads the constraints again, as before.
       Release 1.0's floorplan constraints hold no such exception at that
       point, so its flow is unchanged.
     - run D4-L2: placed +57.1 ps, flow end +6.2 ps setup and hold; runs L19 and L20
       rebuilt release 1.0 with its final DEF equal to run L18's
   * - G1
     - The ``ERRORS`` checks drove no counter to saturation, swept the
       sampling point around a counter edge for bit 17 alone, and placed an
       event in a clear's cycle only for the MISS counters, and there only
       against a range. An ``ERRORS`` bit that drops at saturation, a bit of
       another kind sampled a cycle late, or a clear that loses the event
       passed every run.
     - medium
     - The release 1.1 testbench patch drives a counter of every kind past
       0xFFFF through the ports, sweeps ``ERRORS`` against its counter
       around the first event and around the clear for every kind, and
       clears a counter of every kind exactly at one of its events with an
       exact expected count.
     - runs ``registers`` and ``protocol`` on releases 1.1 and 1.2; 20
       hand-made faults, each failing (run record ERRORS at saturation,
       around counter edges and at a clear)
   * - G2
     - Two survivors of the second mutant draw, a bank write enable stuck at
       1 and ``axil_rdata`` kept through the register reset, were argued
       equal, not shown.
     - low
     - Proof ``bank_write`` shows the first equal at every port. Proof
       ``read_data`` shows the second equal wherever the specification
       defines the ports, and the Registers section now says that
       ``axil_rdata`` is defined only while ``axil_rvalid`` is high, so the
       second is set aside.
     - ``make formal`` and ``make formal-selftest`` (bad inputs fail at
       steps 273, 260 and 1; run record Proofs for the second mutant draw)
   * - G3
     - The Gray check's 600 ps bit limit and 900 ps data bound had never
       been seen to fail, so a check that skipped either comparison would
       have passed.
     - low
     - Two more routed bad layouts: every read pointer bit of lane 0
       delayed with only the last taken past 600 ps, and one data bit of
       lane 0's core read flop taken past 900 ps. Each self-test requires
       its own limit at SS to be the only miss.
     - ``make own-selftest-gray-bit`` (634.5 ps, spread 88.9 ps) and ``make
       own-selftest-gray-data`` (1131.4 ps) on run L18 (run record Gray bus
       check on a delayed pointer bit)
   * - D1
     - The part's first feed points centred the chip's bump array on the
       smaller die. The grid counts from the core origin, so every ``VDD``
       pad then covered one strap instead of two, and ``VDD`` feed points fell
       from 42 to 30. A model of the top mesh put the drop at 2.74 to 2.81%,
       and 3.09% with the array 6 um lower.
     - high
     - The array keeps its pitch and its place against the die's south-west
       corner, so every pad lies over release 1.0's straps and the 90 feed
       points are unchanged (``flow/bumps.py``, which gives release 1.0's
       list for release 1.0's die). The integration notes ask the chip to
       place the part so.
     - sign-off ``ir`` on the part: 2.28% in run L20; the drop at other
       array positions was not analysed
   * - D2
     - The lane row was rounded down to the macro row step, which took the
       lane band to 10.80 um, under its own least height of 12 um. At
       release 1.0's measured placement growth of 29% the lanes would have
       filled it to about 80%.
     - high
     - The floorplan step rounds the lane row up wherever rounding down
       takes the band under its least height (12.96 um for the part;
       release 1.0's plan is unchanged), and the floorplan check fails a band
       under its least height.
     - ``check-floorplan`` fails on the 10.80 um plan (``FAIL lane band
       10.80 um, least 12.0 um``); ``make d4-units``: 52 to 78% of each lane
       in the lane band in runs D4-L2, L19 and L20
   * - D3
     - The first form of the overflow change crossed a two-bit count, a Gray
       bus that the constraints bounded only at 600 ps and that the Gray
       check did not report.
     - high
     - The part keeps the one-bit toggle and holds each level for two lane
       periods instead (row P9), so no new bus crosses.
     - ``signoff`` ``crossings`` on the part; own check ``own-gray``
   * - D4
     - The part's changed buffer had no mutants or coverage in CI, and the
       proof that answers release 1.0's overflow reset survivor cannot run on
       it.
     - medium
     - ``make d4-function`` runs coverage and mutants as well, in CI. The
       part's survivor of the same kind is answered by a proof on the part's
       buffer (Verification of the latency equalizer).
     - ``make d4-ci``; the part's mutant draw: 29 of 30 and 19 of 20;
       ``make d4-formal`` (proof ``d4_overflow_reset``) and ``make
       d4-formal-selftest`` (two bad inputs, steps 118 and 98)
   * - D5
     - Every pin of the part moves, and the south pins stand at 0.286 um
       (25 of 584 gaps leave four free tracks), so the part's abstract is not
       release 1.1's. Both parts keep the top cell name ``leq``.
     - low
     - The integration notes give the part's pins, say that a chip holds one
       part, and how to rename one part's views together if it must hold
       both.
     - ``make d4-views-check``; Integration notes, section Depth-4 part
   * - D6
     - The lane macro channels shrink from 14.11 to 12.60 um while their
       contents do not, so they fill to about 62 to 70%.
     - low
     - Kept. The channel rows stay over their least width of 10 um.
     - run D4-L2: 0 router violations, global route overflow 3 edges at
       placement
   * - D7
     - Nothing checked that the part's constraints carry the 350 ps pointer
       bound. A session without the depth variable would bound the pointers
       at 600 ps, which breaks the buffer's timing loop at depth 4.
     - medium
     - ``scripts/sdc_pointer_bound.py`` reads the bound on every pointer
       bit in the part's written functional constraints.
     - ``make d4-depth`` (24 bits at 350 ps); it fails on a constraint file
       with the 600 ps bound (``make d4-depth-selftest``)
   * - D8
     - The plan said the part's pointers had 3 bits as at release 1.0 (4
       there), gave release 1.0's lane trees as 156 to 193 ps, the scan
       pins' pitch as 1.5 um, and did not say that the north band changed.
     - low
     - Corrected in Plan of the latency equalizer, section Depth-4 part.
     - the plan
   * - D9
     - The ``overflow_reset`` cover ``toggle_cleared`` named
       ``u_gold.write_reset`` and ``u_gold.u_buffer.overflow_toggle`` in a
       harness that the Verilog reader reads apart from the design. Both
       became implicitly declared wires with no driver, so the solver set
       them freely, and the cover was reached at step 80 without showing a
       set toggle meeting a reset.
     - low
     - The proof script brings both signals out as ports and the harness
       connects them; the cover is now reached at step 106 on the real
       signals. The other harnesses, read with the design in one compile,
       were shown to resolve their names (a claim that must fail did, and a
       misspelt name stops the read). The proof's assertions compare ports
       only, so its verdict does not change.
     - ``make formal`` (``overflow_reset`` cover at step 106) and ``make
       formal-selftest``; no model log shows an implicitly declared wire
   * - H1
     - In the depth-4 part, the wait of dropped words saturates at 7, after
       which drops of that lane are not counted in ``OVFL[n]``. No run
       reached it (branch coverage 99.4%), and the interface did not say
       when ``OVFL[n]`` can undercount.
     - medium
     - The interface states the lane clock rates and conditions under which
       the count is exact and what it misses beyond them (Interface of the
       latency equalizer, section OVFL in release 1.2). A testbench run,
       ``drop_wait`` (``d4/tb.patch``), fills each lane's wait with
       ``core_clk`` stopped and checks the stated count. The RTL is
       unchanged.
     - ``make d4-drop-wait``; ``make d4-drop-wait-selftest`` (a wait of 3
       drops fails with ``OVFL[0] gained 3, expected 6``); sign-off coverage
       of the part, 168 of 168 branches
   * - V1
     - The frozen ``clock_tree`` option failed on the trial: the sign-off
       command counts every added flop as a change to the tree (62 spare
       flops), so the plan's reason for keeping it did not hold.
     - high
     - The spare flops are the only exceptions (``spare_g*_flop_a``,
       ``spare_g*_flop_b``), with the reason that each CLK is on its own
       group's low tie, which the own spare check confirms.
     - sign-off ``frozen`` on the release 1.3 layout; ``make spare-check``
       (ties) and ``make spare-clock-selftest``
   * - V2
     - The own scan check counts every scan flop of the netlist and would
       fail on 62 spare flops in no chain.
     - high
     - ``scripts/scan_shift.py`` leaves out a spare flop only while its CLK,
       SE and SI are on its own group's low tie, and prints the count.
     - ``own-scan`` on the release 1.3 netlist; ``make spare-scan-selftest``
       (one spare flop's SE on ``scan_en`` gives ``MISS spare_g00_flop_a is
       in no chain``)
   * - V3
     - The configuration still held the goals of an earlier 36-group plan
       (612 cells, 432 nets) against the plan's 527 and 372. On the trial the
       command counted 496 cells added (the 31 high ties, which have no
       connection, are not counted) and 91 nets rerouted.
     - medium
     - The goals follow the plan's rule for the final plan: the pool with its
       ties (722) and the tie nets with 10 neighbours a group (456).
     - sign-off goals ``cells_added`` and ``nets_rerouted`` on release 1.3
   * - V4
     - The reach's cost model took 31 ps for the spare at a light load and a
       linear drive. Timed from the Liberty tables at SS, AND5x1 alone takes
       75 ps, and a fix at 30 um costs 144 to 158 ps rather than 104, so the
       register block's 30 um did not meet the plan's own rule.
     - high
     - ``scripts/fix_cost.tcl`` times the fix's chain for every kind at SS,
       and the plan takes the slowest kind (AND5x1) for every unit, with a
       margin of 10 ps: 20 um in the register block, 30 um in the intake and
       slot state, 40 um elsewhere. The pool grew to 38 groups.
     - ``make spare-plan`` (derives the plan again and compares it with the
       committed one); ``make spare-check`` (reach per unit)
   * - V5
     - One group cannot hold a larger fix: a new register at a free address
       takes about 20 cells, a 16-bit read word 8 groups. The pool lacked a
       hold cell, a strong driver, a third inverter for the flops' QN, and
       any OR.
     - medium
     - Every group has an HB1xp67 hold cell, a BUFx4 in place of the BUFx2 and
       three inverters. An OR2 is an AO21 with one input on the high tie, an
       OR3 a NOR3 and an inverter. No clock gate is kept: an enable is a hold
       loop through the AO22. The spare check reports how many complete
       groups lie within reach of each cell, which bounds the largest fix at
       a place. A fix wider than those groups must take cells from further
       groups and be timed for it.
     - Plan of the latency equalizer, section Release 1.3; ``make
       spare-check`` (fewest and median groups within reach per unit)
   * - V6
     - The north edge's result flops (``res_hit``) had one complete group
       within 40 um on the trial, so a pipeline bit on the result bus could
       not be fixed from spares nearby.
     - medium
     - The final plan adds groups for reach in the release unit (three by
       share, three for reach). Each ``res_hit`` flop now has a group within
       10.7 to 27.9 um and one to four within 40 um.
     - ``make spare-check``; the spare list
   * - V7
     - The database's ``dont_touch`` did not reach the hand-off: the written
       constraints, the DEF and the netlist carry no such mark, and the
       integration notes did not mention the pool.
     - high
     - The views step appends ``set_dont_touch`` on every spare cell and tie
       net by name to both written constraint files, and the integration
       notes have a section on the pool.
     - ``make spare-views-check`` (722 of 722 cells and 76 of 76 nets kept
       in each file); ``make spare-dont-touch-selftest`` (release 1.1's
       constraints fail)
   * - V8
     - Tie nets jump to M4 in about half the groups, and the tie check was
       widened from M3 to M4 to pass. The jumps lie over the spare flops,
       whose D and SI bars share one M2 track.
     - low
     - A flop's D goes to the first tie and its SI, SE and CLK to the
       second. The router still jumps to M4 for under 1 um in 41 of 76 tie
       nets, so M4 stays the highest tie layer. Every spare input is reached
       by its own via, so a cut stays metal-only.
     - ``make spare-check`` (highest tie layer M4) and its layer case, which
       fails a tie net on M5
   * - V9
     - Joining a spare flop's clock was priced at one sink of 0.6 fF. The
       stub to a leaf adds about 0.17 fF an um, enough to move a leaf's
       arrival by a few ps, and the block's hold margin at FF is small.
     - low
     - The integration notes give the stub's load, ask for hold at FF to be
       timed against the flops beside it, and every group has a hold cell.
     - Integration notes, section Spare cells (release 1.3)
   * - V10
     - The frozen table held no layer, although the neighbours that the
       router moved reached at most M5.
     - low
     - ``layers`` holds M6 to M9 and their vias.
     - sign-off ``frozen`` on release 1.3
   * - W1
     - The tie nets took the names of their tie cells, and the netlist
       reader refused the final netlist (a signal and a cell of one name), so
       every check of the first trial that reads the netlist stopped.
     - high
     - The tie nets are ``spare_gNN_low_a`` and ``spare_gNN_low_b``.
     - sign-off ``equiv``, ``gatesim`` and ``power`` on release 1.3; the
       spare check's synthetic cases use the same names
   * - W2
     - Groups placed at the nearest cell of their unit were legalised up to
       6.5 um from their centres in dense rows.
     - medium
     - Group centres go to places with room (a 5.4 um square at most 55%
       filled, clear of the macros), and the plan allows 5 um of spread. The
       farthest spare cell is now 3.56 um from its centre.
     - the stage's log (``farthest spare cell``); ``make spare-check``
   * - W3
     - Taken at the 1st percentile of each unit's slack with a 20 ps margin,
       the reach needed 76 groups (3.6% of the placed cells).
     - medium
     - The reach follows the 5th percentile with a 10 ps margin, and the
       plan states what a fix on a tighter path needs.
     - Plan of the latency equalizer, section Release 1.3
   * - W4
     - Holding the incremental route to M2 and M3 made every wire above M3 a
       violation (91,631), so the tie nets cannot be kept off M4 that way.
     - low
     - The route keeps its layers, and the tie check allows M4 (V8).
     - ``make spare-layout`` (0 router violations)
   * - W5
     - The project's clock and path checks failed on the spare flops, whose
       clock pins no clock reaches.
     - medium
     - Both leave out a spare flop only while its CLK is on its own group's
       low tie, and print the count.
     - ``make spare-timing``, ``own-clocks`` on release 1.3; ``make
       spare-clock-selftest`` (one spare CLK off its tie gives ``MISS 1
       register clock pins are reached by no clock``)
   * - X1
     - The interface said that a lane reset leaves ``ERR`` as it is. In
       traffic the reset sets it: keys that name the source while it is out
       count in ``MISS[s]``, and its words before the rejoin in ``UNEXP[s]``.
       The bench tried only quiet resets.
     - high
     - The interface states what each reset does to ``ERR``, the returns
       counted in ``UNEXP[s]`` after a core reset with traffic included. The
       bench adds a lane reset and a core reset in traffic.
     - Interface of the latency equalizer, *ERR, from release 1.4*;
       Verification of the latency equalizer, *STATUS bit 15, release 1.4*
   * - X2
     - After release 1.4, ``get_cells spare_g*`` returns 21 cells that carry
       the function, still ``dont_touch``, some with inputs on a tie, while
       the integration notes call every spare tied with an open output. A
       chip-level change that follows the notes could break ``ERR``.
     - high
     - The written constraints of the views name the spares in use, the
       integration notes list them, and the spare list marks them. The
       constraint check compares the named cells with the change and fails
       on a missing or extra name.
     - ``make metal-views-check``; ``make metal-views-selftest`` (release
       1.3's constraints, which name none, give ``MISS spare_g11_and2 is in
       use by the change but not listed``)
   * - X3
     - The plan's logic check covered only the AND of the zero nets: with
       the taps of address bits 2 and 3 swapped it still passed, while the
       register's data then differs from the RTL.
     - medium
     - ``flow/status_plan.py`` also checks the register's new data against
       the plan's function in all 128 cases of the zero tree and the six
       other taps, each tap taken as the plan states.
     - ``make metal-plan``; ``make metal-plan-selftest`` (the swapped taps
       give ``MISS u_csr.status_data_15 differs from the plan's data``)
   * - X4
     - The layer hold (``set_routing_layers`` on a routed database) is the
       setting that the machine's notes say can stop at old guides, the
       plan's trial was not recorded, and the alternatives covered only
       timing.
     - medium
     - The trial is recorded with its commands and result, and the plan
       names a fallback (the change's nets routed in a scratch session in
       which every other net is special).
     - run records, Status route trial; sign-off ``frozen`` layers on
       release 1.4
   * - X5
     - M4 changes only because whole nets are rerouted; five of the six tie
       nets use M4 too, which the plan did not say.
     - low
     - The plan states it. M4 stays open, since the nets' own wiring and the
       tie nets already use it.
     - Plan of the latency equalizer, Release 1.4, Layers; ``make
       metal-masks``
   * - X6
     - The plan said that the data pins are not selected in ``shift``, but
       the kit's scan flop times its data pin in both modes. The shortest new
       path has a lower bound of 54.7 ps of hold at FF.
     - low
     - The plan states the bound and that both modes count.
     - sign-off hold at FF in ``func`` and ``shift`` on release 1.4
   * - X7
     - The release 1.0 sentence on read timing (a read taken at edge *c*
       returns the register as it stood after edge *c* + 1, with
       ``axil_rvalid`` high from that edge) does not say whether edges are
       core or ``cfg_clk`` edges, and ``ERR`` relies on it.
     - low
     - The interface counts the edges in ``core_clk``: the read returns the
       register as it stood after core edge *c* + 1, and ``axil_rvalid``
       rises at the next ``cfg_clk`` edge, *c* + 2. ``STATUS`` bit 1 then
       shows ``req_ready`` of cycle *c* + 1, and a ``LATENCY`` read taken
       where the write takes effect returns the new value. The bench checks
       all three.
     - Verification of the latency equalizer, *Read timing and STATUS in a
       core reset*; ``make metal-faults`` (faults ``ready_one_cycle_late``,
       ``rvalid_one_cycle_late``, ``latency_read_stale``)
   * - X8
     - Several statements could not be checked exactly: the first read after
       ``cfg_rst_n`` was timed from the synchronizer's release, the clear of
       the last counter ignored an event in the clear cycle, the register
       table called ``ERRORS`` release 1.1 only, and ``STATUS`` bits 0 and
       7:2 during a core reset are not stated.
     - low
     - The interface restates the first three, and states ``STATUS`` in a
       core reset: from the third core edge after the fall to the drain point
       that ends RESET_WAIT, bit 0 reads 1 and bits 7:2 read 0, and the
       drain point clears bit 0 at the edge at which ``req_ready`` rises. The
       bench compares every field there.
     - Interface of the latency equalizer, *ERR, from release 1.4* and
       *STATUS in a core reset*; Verification of the latency equalizer,
       *Read timing and STATUS in a core reset*; ``make metal-faults``
       (faults ``pending_cleared_in_reset``, ``out_set_in_reset``,
       ``pending_one_cycle_late``)
   * - X9
     - Software cannot tell a 1.3 part, whose bit 15 reads 0, from a 1.4 part:
       the block has no release field.
     - low
     - The integration notes say that the release must come from the chip's
       own identification, and that only ``ERRORS`` is valid before 1.4.
     - Integration of the latency equalizer, Release 1.4
   * - X10
     - The second alternative took one of lane 0's groups, the goal of 120
       rerouted nets rested on a rate, the frozen layers left out V9 and Pad,
       and the plan did not say which kinds the spent groups keep.
     - low
     - The alternative takes ``spare_g27`` and ``spare_g20``, the goal states
       its basis with the trial, the frozen table holds V9 and Pad, and the
       plan lists what the three groups keep.
     - Plan of the latency equalizer, Release 1.4
   * - Y1
     - The floorplan step did not run again when the part's outline
       arguments changed, so the first layout was built on trial P0's die
       (core 1.633:1) under the new outline's name, and the part's sign-off
       never ran the floorplan check. P0's die also met the area goal.
     - high
     - The arguments are kept in a stamp file that the plan and the placement
       inputs name, and the part's sign-off runs the floorplan check.
     - ``make compact-floorplan-check`` (die 169.344 x 107.46 um, core
       1.600); with the part's arguments the check fails on P0's placed
       design, on the frozen outline and on 18 macros off their slots
   * - Y2
     - The plan placed the part under 15 pads of the bump array, but all 20
       lie wholly over the die within a 1.7 x 1.1 um window.
     - high
     - The part sits at the window's centre, under all 20 pads (60 VDD and
       90 VSS feed points).
     - sign-off ``ir`` on the part
   * - Y3
     - The place on the array was given in the feed point script's own
       terms, without a tolerance, and a second copy an odd number of pitches
       away would see the nets swapped.
     - high
     - The plan and the integration notes give the pad centres and nets in
       the part's coordinates, the tolerance and the parity rule.
     - Integration notes, Compact part (release 1.5), Power and the bump
       array
   * - Y4
     - The drop had no figure, and doubling the M8 and M9 straps was said to
       halve the top mesh's resistance while M7 keeps its pitch.
     - medium
     - The text says that M8 and M9 halve and M7 stays. The drop is measured
       with the doubled straps and, in a trial, with release 1.0's straps.
     - sign-off ``ir`` on the part; run record of the compact part, trial G1
   * - Y5
     - The plan had no spare pool, and release 1.3's rule for a place with
       room (at most 55% filled) leaves thousands of the part's cells with no
       group within reach at the part's density.
     - high
     - The plan adds the pool by release 1.3's method. Groups by share keep
       the 55% rule, groups added for reach may stand at up to 70%, and the
       fix cost is read in 5 um steps. 39 groups, every unit within its
       distance, the part signed off and its views written with the pool.
     - ``make compact-spare-checks`` (plan, pool check with its two bad
       inputs, ``dont_touch`` in the views); sign-off of the part
   * - Y6
     - That the earlier releases are unchanged was claimed but not shown,
       and the part was missing from make signoff, make clean and CI.
     - high
     - make signoff compares the final DEFs of releases 1.0 to 1.4 with run
       L23's checksums and builds, signs off and releases the part; make
       clean and CI take it.
     - ``make defs-check`` with ``make defs-check-selftest``; CI group
       ``compact-ci``
   * - Y7
     - The routing risk lies in the table row's channels and its west end,
       where every congestion hotspot of P0 sat, not at the north edge.
     - medium
     - The plan derives the table row's demand and asks for no overflow at
       global route. Not met: the part's global route ended with 19 tracks
       over on 19 gcell edges of M6, each one track over the capacity that
       the 25% layer adjustment leaves and each with free tracks, 17 of them
       at the pin edges of table macros; after timing repair one edge stayed
       one track over, at the west pin edge of the table macro
       ``g_source[4]`` macro 1 (103.74 to 104.31 um, 74.10 to 74.67 um). The
       layout was kept because detailed routing ended with 0 violations and
       the sign-off command's DRC (on its
       sample of windows) and LVS pass; removing the overflow would
       take a new layout and release.
     - the part's global route in runs C2 and L27 (the same figures in
       both); Plan of the latency equalizer, Release 1.5, Layout settings and
       Attempts; Releases, Release 1.5, Known limitations
   * - Y8
     - The plan did not show that the outline is the smallest: none of the
       items listed binds at that size.
     - medium
     - The plan shows that the next smaller 1.6:1 core breaks the middle band
       and the channel rows.
     - Plan of the latency equalizer, Release 1.5, What limits the outline
   * - Y9
     - The floorplan check's utilization range and north band for the part
       were not derived, and the check reads release 1.0's settings.
     - low
     - The plan gives both with their basis and says which settings the
       check reads.
     - Plan of the latency equalizer, Release 1.5, Layout settings
   * - Y10
     - Several figures were slightly off (the bands' 48.9 um, the logic's
       share of the free core, pin steps), and no Gray figure was planned.
     - low
     - The plan is corrected, and the Gray bus report of the part is kept
       with its run records.
     - ``make compact-own-checks`` (Gray bus report at SS and FF)
