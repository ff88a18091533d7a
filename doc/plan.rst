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
7.4 ns, or 7.9 core cycles: about 0.23 ns of lane tree, the Gray write pointer
at the first synchronizer flop within 0.6 ns of the pointer flop's clock, one
missed core edge, the second synchronizer flop, the read into the core read
flop (where the word takes its slot), the bank write register and the macro
write. The specification states 9 cycles against its limit of 10, and the
interface document's deadlines are drawn from that figure. The shortest path
from capture to taking a slot is 2 core cycles.

At L = 16 a key is due 11 cycles after it is accepted. A lane word taken
2 cycles after acceptance, the earliest that a memory may return, is then
guaranteed in time only when it is captured within 3 core periods of
acceptance, so lanes at the smallest latencies hit only with fast memories.
Table words, which are synchronous, are in time up to 10 cycles after
acceptance at L = 16.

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

The pointer bound follows from the buffer depth. A word written at a lane edge
frees its entry for the write side after two crossings of at most B each, a
wait of up to one core period for a core edge, two more core periods for the
second stage and the read, and two lane periods for the write side's stages.
The write side needs the entry again EB_DEPTH lane periods after it wrote it,
so 2B must be at most (EB_DEPTH - 2) x 1.875 ns - 3 x 0.9375 ns, less the
clocks' setup uncertainty. That allows 384 ps at a depth of 4 and more than
600 ps from a depth of 5, so the constraints bound the pointers at 350 ps at a
depth of 4 and at the specification's 600 ps above it.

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

Floorplan
---------

The outline was derived once, from the netlist at the RTL freeze, and is
reserved by chip integration. ``flow/floorplan.py`` holds it as constants and
places the macro rows and pins in it from the synthesized netlist.

Outline
~~~~~~~

The core was sized so that the placed cell area, scan flops included, plus
the 5,337 um2 of the 19 macros fills 54% of it. The synthesis at the freeze
gave 4,592 um2 of logic and 10,136 flops. Swapping every flop for its scan
twin adds 739 um2, and placement, the trees and repair add about 15%, so the
placed estimate is 6,130 um2. The core is then (6,130 + 5,337) / 0.54 =
21,235 um2, at 1.6:1 about 185.2 x 116.1 um once its edges are snapped to the
row and track grids. The frozen outline is:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 189.54 x 120.42 um (22,824 um2)
   * - core
     - 185.22 x 116.10 um (21,504 um2), at 2.16, 2.16 um
   * - core margin
     - 2.16 um on every side

The floorplan step prints the utilization that the netlist gives in this
outline, and the floorplan check holds the placed design to 49 to 59%.

Size
~~~~

The plan counted about 50,000 placed cells with EB_DEPTH at 8, of which about
1,400 cells an entry. The design gives fewer. A synthesis at EB_DEPTH 4 has
24,078 cells against 27,055 at 8, so one entry (144 flops in each of the four
lanes, its clock gate and its share of the read multiplexer) costs about 744
cells at synthesis, half the planned figure. Placement adds the lane hold
chains, the macro and shift-mode hold cells, repair buffers and the trees,
about 30%. At the maximum EB_DEPTH of 8 the block has 35,650 placed cells
in run L16 (35,257 in L13), some 30% under the estimate. No logic was added to reach the estimate.

Bands
~~~~~

From south to north the core holds five bands. Each logic band is sized from
the logic that it holds: every flop counts at its scan twin's area, the sum
grows by the 15% that placement adds, and the band is filled to 62%. The
middle band takes what is left. The lane band's 19.44 um comes from the lanes'
1,975 um2. The north band needs less than its least height of 13 um, which
keeps the table macro row at 71.28 um. One row step higher, the east-most
table macro lies further from its nearest VDD feed, and its static drop rose
from 2.72% to 2.95%.

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - Contents
   * - lanes
     - 2.16 to 21.60
     - each lane's capture, buffer entries and write pointer above its quarter
       of the south edge
   * - lane banks
     - 21.60 to 55.20
     - the twelve lane macros in one row, each source's three above its own
       lane, in mirrored pairs; the pin edges of a pair face one 14 um channel
       that holds the lane's read side (read multiplexer and core read flop),
       the write registers, read capture flops and parity trees
   * - middle
     - 55.20 to 71.28
     - the Gray pointer fences, the release's hit gating and pairwise OR, and
       the rest of the lanes' read side
   * - table and meta
     - 71.28 to 104.88
     - the six table macros at the east end near the table pins, the meta
       macro at the middle, and the slot state, intake and registers at the
       west end near the AXI4-Lite pins
   * - north
     - 104.88 to 118.26
     - the final merge and the result registers under their pins, with
       ``core_clk`` entering at the middle of the north edge

A picture of the placed cells coloured by unit (``make units``) is kept with
the run records, with each unit's area by band. In the layout of run L16 the
lanes keep 51 to 66% of their area in the lane band. The rest is each lane's
read side, which sits in the channel of its own macros, where the source
writer takes the word. Until run L13 the band counted the flops at their plain
area and held only 36 to 52% of the lanes, and the entries spilled into the
channels and the middle band.

Each macro row starts on a multiple of 2.16 um, the least common multiple of
the row height and the M4 track pitch, so the macros' M4 pins lie on tracks.
Each macro is moved by whole sites until no M5 track crosses its pin stubs,
since the router otherwise drops a via onto them beside the macro's M4
supply pins. Macros keep a halo of 1.08 um, and the macro placer's halo is
set to the same, since at its default of 10 um it blocks the channels.

Gray pointer fences
~~~~~~~~~~~~~~~~~~~

Each of the eight Gray pointer buses (a write and a read pointer for each
lane) has an exclusive fence that holds its four pointer flops, both stages
of its synchronizer and the inverters between them. The fence is sized for
45% fill and made where timing-driven global placement put the bus. The
layout constraints bound each pointer bit at 180 ps from its launch pin, so
that timing repair shortens any bit that would widen the bus's spread. Without
them the synchronizer followed its core-side loads, and in run L13 one bit
crossed 130 ps after the others through a slew buffer on a long wire.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Mean pitch
   * - south
     - the four lanes, each with its clock in the middle of its data pins
     - 588
     - 0.30 um
   * - north
     - intake and result, with ``core_clk`` and ``core_rst_n`` in the middle
     - 205
     - 0.90 um
   * - east
     - table ports
     - 290
     - 0.40 um
   * - west
     - AXI4-Lite, ``cfg_clk``, ``cfg_rst_n``, scan
     - 117
     - 0.98 um

North and south pins are on M5 (0.048 um tracks) and east and west pins on M4,
so even the south edge leaves about five free tracks between pins.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps that also cross every macro's
M4 supply pins, and an M7, M8 and M9 mesh at a 10.8 um pitch whose M9 straps
are the block's supply pins. At a 21.6 um mesh the drop was 5%, at 10.8 um it
is 2.7% with the bump array that the sign-off configuration lists (16 um pads
in five columns and four rows). The drop analysis takes each SRAM at its
workload power plus 0.5 mW, so that every SRAM is counted at 4 mW or more.

Clock trees
~~~~~~~~~~~

Every clock gate of the RTL is sized up before the tree is built, so that it
drives its own first level. The bank gates are taken off ``core_clk`` before
the tree and hung on its root afterwards, each through a buffer of its own,
so that the macros are clocked ahead of their write registers (in run L16
the macro clock pins see the edge at 131 to 170 ps at SS, the registers at
216 to 232 ps), and hold repair covers what their 50 ps hold still needs. A trunk
buffer behind the root carries the registers. The strong buffers at the
root are spread over several grid straps, because side by side in one row
they raised the static drop there to 3.6%. ``cfg_clk`` is balanced to
``core_clk`` within 10 ps. The lane trees come to 163 to 193 ps at SS in run
L16, within the 230 ps budget, and each lane data input gets a hold chain ahead of its
fanout to the eight entries.

The specification's skew limit of 80 ps holds for every clock pin of a
domain, the macros' included, and in shift mode ``scan_clk`` drives all six
trees as one domain. With a 60 ps lead the macro clock pins of releases 1.0
to 1.5 stand 96 to 104 ps ahead of the latest registers, so releases 1.6 and
1.7 change the tree in their own settings (``compact/config.mk`` and
``d4/config.mk``), and release 1.0's settings keep its layout:

* The macros lead their input registers by 30 ps (``LEQ_MACRO_LEAD``).
  Hold repair covers the rest of the macros' 50 ps hold.
* No bank gate hangs on the ``core_clk`` port's own net
  (``LEQ_MACRO_PORT_NET`` = 0). Gates hung there came out 35 to 45 ps
  earlier in the routed layout than their estimate at the tree (trial K1).
* An estimated macro arrival more than 50 ps ahead of the ``core_clk``
  registers' mean is costly in the choice of a tree net
  (``LEQ_MACRO_FLOOR``).
* Each lane tree is delayed by a cell at its port to within 50 ps of the
  ``core_clk`` registers (``LEQ_LANE_GAP``). The depth-4 part's lane trees
  were 85 ps short of ``core_clk``, which the shift mode's domain counts.

Depth-4 part
------------

Release 1.2 is a second part built from the release 1.1 sources with
``EB_DEPTH`` at 4, for a chip that does not need the deeper lane buffers. It
has its own layout on a smaller outline. Throughput, latencies, ports and
registers are those of release 1.1.

Depth and sources
~~~~~~~~~~~~~~~~~

The part's sources are the 1.0 files with the release 1.1 patches and two
more, applied in ``build/d4/src`` by ``make d4-sources``. ``d4/depth.patch``
sets the top's ``EB_DEPTH`` default to 4, so synthesis, the testbench and the
sign-off command all elaborate the part at depth 4 without a parameter of
their own. The constraints take the same depth from ``LEQ_EB_DEPTH``, which
the part's make and its sign-off configuration set, and bound the 3-bit
pointers at 350 ps (Clocks above).

``d4/overflow.patch`` changes how the lane buffer passes its drops to the
overflow toggle. At depth 4 the testbench's ``registers`` run, whose bursts
drive a lane clock of 500 ps, lost two drops a burst on the 1.1 sources (15
mismatches such as ``lane 0 burst of 63 words: UNEXP 0 to 34, OVFL 0 to 27``).
A full depth-4 buffer drops words on back-to-back lane edges before the first
read pointer step comes back, and a toggle that flips twice within one core
period loses both flips. In the part the drops wait in a small count on the
lane side, and the toggle flips at most every second lane edge, so each level
lasts longer than a core period for any lane clock down to 469 ps. The
crossing stays a single-bit toggle under the same 600 ps bound. At depth 8 the
buffer never drops on two lane edges in a row in that run, which is why
releases 1.0 and 1.1 pass it. At the specification's lane clock no buffer of
depth 4 or more overflows at all.

Outline
~~~~~~~

The first synthesis of the part gives 24,470 cells, 3,809 um2 of logic and
7,820 flops. The scan twins add 570 um2, and with the 15% that placement adds
the placed estimate is 5,036 um2. With 96 um2 of taps and the 5,337 um2 of
the 19 macros at 54%, the core is 19,404 um2, 176.15 x 110.16 um at 1.6:1
on the row and track grids. The outline is frozen at:

.. list-table::
   :header-rows: 1

   * - Item
     - Depth-4 part
     - Release 1.0
   * - die
     - 180.468 x 114.48 um (20,660 um2)
     - 189.54 x 120.42 um (22,824 um2)
   * - core
     - 176.148 x 110.16 um (19,404 um2), at 2.16, 2.16 um
     - 185.22 x 116.10 um (21,504 um2)
   * - estimated utilization
     - 54.0%
     - 53.8%

The floorplan step takes the part's die as ``--die 180.468 114.48``. Without
it the step writes release 1.0's plan unchanged, and so does the floorplan
check. The first synthesis had an earlier form of the overflow change, and
the present sources give 24,415 cells and an estimate of 53.9% in the same
outline.

Bands and macro rows
~~~~~~~~~~~~~~~~~~~~

The bands are derived as for release 1.0 from the part's own logic. The lanes
hold 1,126 um2, against 1,975 um2 at depth 8, because each lane keeps four
entries of 144 flops instead of eight. At 62% they need 11.9 um, and the band
takes its least height of 12 um. Rounded down to the macro row's 2.16 um step
that would leave 10.80 um, so the floorplan step rounds the lane row up
wherever rounding down takes the band under its least height. Release 1.0's
19.44 um band is not affected. The lane band is 12.96 um, which the lanes fill
to 57% by the plan's estimate. In release 1.0 the lanes grew 29% in
placement rather than 15%, since the hold chains and the lane trees do not
shrink with the depth, and at that growth the band is about 66% full. The
middle band keeps 16.08 um and the north band, with the same release merge and
result registers as at depth 8, gets 13.92 um over its least height of 13 um.
The floorplan check now fails a plan whose bands are under their least
heights.

.. list-table::
   :header-rows: 1

   * - Band
     - y (um), depth-4 part
     - y (um), release 1.0
   * - lanes
     - 2.16 to 15.12
     - 2.16 to 21.60
   * - lane banks
     - 15.12 to 48.72
     - 21.60 to 55.20
   * - middle
     - 48.72 to 64.80
     - 55.20 to 71.28
   * - table and meta
     - 64.80 to 98.40
     - 71.28 to 104.88
   * - north
     - 98.40 to 112.32
     - 104.88 to 118.26

The lane macros move south with the lane band, and each source's three stay
above its own lane. Each pair's channel is 12.60 um between pin edges (14.11
at release 1.0), which leaves 10.44 um of rows after the halos for the
lane's read side, the source writer's write registers and the read capture
and parity of both macros. Those do not shrink with the depth, so the
channels fill to about 62 to 70% against 61% at release 1.0. The table macros
and the meta macro keep their places relative to the east end and the
middle, 4 to 9 um further west. The release's hit gating and pairwise OR stay
in the middle band, between the two macro rows, and the final merge in the
north band under the result pins.

Pins
~~~~

Every pin keeps its edge and its order. The south edge is 176.1 um long, so
each lane's 147 pins take 42.0 um at a mean pitch of 0.286 um (0.301 um at
release 1.0), 5.96 M5 tracks of 0.048 um. Snapped to tracks, 25 of the 584
gaps leave four free tracks and the rest five. North, 205 pins at 0.84 um;
east, 290 pins at 0.34 um; west, 100 AXI4-Lite and clock pins at 0.65 um and
17 scan pins at 1.6 um. Every pin moves against release 1.0, so the part's
abstract is its own.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.0's (``flow/pdn.tcl``), counted from the same core
origin, so the M9 straps lie at the same x positions. The chip's bumps keep
their pitch (37.9 x 30.1 um, 16 um pads, five columns and four rows), and the
part is placed with its south-west corner where release 1.0's was against
them. Each pad then lies over the same straps as at release 1.0, and the
90 feed points are the same. ``flow/bumps.py`` generates them for either die.
Centred on the smaller die instead, every VDD pad would cover one strap
rather than two, and the VDD feed points fall from 42 to 30. The macros stand
about 5% closer together along both rows and the lane macro row is 6.5 um
nearer the south edge. The drop is checked at placement, with every SRAM at
its workload power plus 0.5 mW.

Clock trees and lane crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane tree drives half the entry flops of release 1.0 (576 and their four
clock gates), so its insertion delay should fall below 1.0's 163 to 193 ps at
SS. Each Gray pointer bus has 3 bits (4 at release 1.0) and its own fence.
The pointer bound is 350 ps, and the layout bound of 180 ps per bit stays.

Release 1.3: spare cells
------------------------

Release 1.3 is release 1.1 with a pool of spare cells added to its routed
layout, so that a later fix to the function needs new metal and via masks
only. Every release 1.1 cell stays where it is, at its size. The pool is
placed in free sites after the fill is removed, its inputs are tied, and only
its tie nets are routed. The depth-4 part has no spare cells.

Kinds
~~~~~

The kinds follow from the fixes that this block is likely to need. The
release 1.1 ECO, a typical register-block change, used 181 cells of nine
kinds: 84 AND5x1, 32 AND4x1, 30 INVx1, 28 AO21x1, 2 AND2x2, 2 NOR2x1 and one
each of NOR3x1, AND3x1 and AND3x4 (``flow/errors_eco.tcl``). Its zero detects
and address decodes are wide ANDs, and each read data bit took one term more
through an AO21. The usual metal fixes add to these an inverted bit, a bit
gated or multiplexed by a condition, a term added to a decode, a bit held or
retimed by a flop, a buffered net and a hold fix. Each group holds one cell
for each of these, three inverters and two flops.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Use in a fix
   * - ``inv_a``, ``inv_b``, ``inv_c``
     - INVx1
     - invert a bit or a multiplexer's select, or give a flop's Q, since
       SDFHx1 has only QN
   * - ``buf``
     - BUFx4
     - buffer a net or drive a wide fan-out, as the ECO's AND3x4 did
   * - ``nand2``, ``nor2``, ``and2``
     - NAND2x1, NOR2x1, AND2x2
     - gate a bit with an enable, add a synchronous reset term
   * - ``ao21``
     - AO21x1
     - add a term to a read data bit or an OR of ANDs, or an OR2 with one
       input on the high tie
   * - ``ao22``
     - AO22x1
     - a 2:1 multiplexer with an inverter on the select, or a flop's hold
       loop
   * - ``xor2``
     - XOR2x2
     - invert a bit under a condition, a compare or parity term
   * - ``nor3``, ``and4``, ``and5``
     - NOR3x1, AND4x1, AND5x1
     - decode up to five bits; an AND3 is an AND4 with one input on the high
       tie, and an OR3 a NOR3 and an inverter
   * - ``hold``
     - HB1xp67
     - a hold fix, above all where a fix joins a spare flop to a clock leaf
   * - ``flop_a``, ``flop_b``
     - SDFHx1
     - hold or retime a bit on ``core_clk``, ``cfg_clk`` or a lane clock

Every spare is an RVT cell. The block has no SLVT cell, so the SLVT share
stays at 0%. The flops are SDFHx1, the cell of every register in the block,
so a spare flop times as its neighbours do. The RTL resets every register
synchronously, as a term ahead of D, so a spare flop has no reset pin and a
fix takes its reset term from the group's ``and2`` or ``nor2``. There is no
spare clock gate: a fix that enables a register uses the hold loop through
``ao22``. A spare flop's pins are tied as follows:

.. list-table::
   :header-rows: 1

   * - Pin
     - Tie
     - Reason
   * - CLK
     - low
     - The flop adds no load to any clock tree and never switches, so no
       tree, skew or insertion figure of release 1.1 moves. A fix cuts the
       tie and joins CLK to the nearest leaf net of the clock that it needs
       (Using a spare in the integration notes gives the cost).
   * - SE, SI
     - low
     - The flop is outside every scan chain, so the chains and their shift
       simulation are those of release 1.1. A fix that wants the flop scanned
       can join it to a chain by metal (SE to ``scan_en``, SI to a neighbour's
       output), with the chain's order written down again.
   * - D
     - low
     - A held input, so the flop keeps one state once its clock arrives.

The lanes get the same groups. A fix in a lane buffer, such as a pointer
compare, a drop count bit or a flag held for a cycle, is plausible, and its
flops then take the lane clock.

Count and grouping
~~~~~~~~~~~~~~~~~~

A group is the 16 spares above and three tie cells: two TIELOx1, which share
the group's 40 inputs at 20 each, and one TIEHIx1, whose output stays open
for a fix that needs a constant 1. A group is 19 cells.

The groups are shared out by each unit's cell count, as in the placement
picture by unit (Floorplan, Bands), so that dense units get more groups.
``flow/spare_plan.py`` is asked for 28 groups over the block, leaves the clock
trees out of the share and rounds each unit's share to a whole number of
groups, which gives 27 groups by share (the table below). Within a unit, the groups go to the
centres of its cells (k-means), each moved to the nearest place with room: a
square of 5.4 um, 1.08 um clear of any macro, that the cells fill to at most
55%. Groups are then added, at the place that serves the most cells, until
every cell reaches a group within its unit's distance (below), less 5 um for
the group's own spread. That gives 38 groups, 722 cells (2.0% of release
1.1's 35,831 placed cells) and 76 tie nets.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Groups by share
     - Groups for reach
   * - lane 0 to lane 3
     - 2,795 to 2,844
     - 2 each
     - 1 (lane 3)
   * - source writers, table receivers, banks
     - 8,226
     - 7
     - 1
   * - release
     - 3,921
     - 3
     - 3
   * - intake and slot state
     - 8,006
     - 6
     - 1
   * - registers and reset synchronizers
     - 3,842
     - 3
     - 4
   * - clock trees
     - 584
     - 0
     - 1
   * - total
     - 35,831
     - 27
     - 11

By kind, the pool holds 114 INVx1, 76 SDFHx1, 76 TIELOx1 and 38 of each other
kind. ``flow/spare_plan.py`` derives the plan from the routed release 1.1
layout, the setup slack of its register inputs and the cost of a fix, and
writes ``flow/spare_groups.json`` and ``flow/spare_groups.tcl``, which are
committed. ``make spare-plan`` derives it again and fails if the committed
files differ.

Reach
~~~~~

A fix puts a spare between a driver and its load. The wire runs from the cut
to the spare and back, so a group at a distance *d* adds the spare's delay
and two wires of *d*. ``scripts/fix_cost.tcl`` times that chain for every
kind at SS: an INVx1 driver with 20 ps of input slew drives a wire of *d* to
the spare, which drives a wire of *d* to a 1 fF load, with the kit's signal
wire of 0.173 fF/um (its 32.3 Ohm/um added as r c d^2), less the same INVx1
driving the load alone. AND5x1 is the slowest kind, and its cost is taken for
every unit, since a fix may need any kind:

.. list-table::
   :header-rows: 1

   * - Distance
     - 10 um
     - 20 um
     - 30 um
     - 40 um
   * - AND5x1 (slowest)
     - 101.0 ps
     - 128.8 ps
     - 157.9 ps
     - 188.5 ps
   * - AO21x1
     - 66.3 ps
     - 95.0 ps
     - 123.8 ps
     - 153.2 ps
   * - INVx1
     - 39.2 ps
     - 68.8 ps
     - 100.7 ps
     - 132.1 ps

Each unit's distance is the largest step of 10 um at which that fix still
leaves 10 ps on the unit's 5th-percentile setup slack at SS in ``func``,
capped at 40 um, beyond which a fix wants a buffer of its own. The 10 ps
allow for a route about 4 um longer than the distance. The slack was timed
on the routed release 1.1 layout of run L20 with the project's own extraction
(``scripts/endpoint_slack.tcl``, run by ``make spare-plan``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Register inputs
     - Worst slack (ps)
     - 5th percentile (ps)
     - Distance (um)
   * - lane 0, 1, 2
     - 1,349 each
     - 306.6 to 325.6
     - 368.6 to 393.9
     - 40
   * - lane 3
     - 1,349
     - 179.2
     - 296.1
     - 40
   * - source writers, table receivers, banks
     - 2,612
     - 147.6
     - 463.5
     - 40
   * - release
     - 1,663
     - 179.1
     - 252.4
     - 40
   * - intake and slot state
     - 1,114
     - 63.0
     - 178.9
     - 30
   * - registers and reset synchronizers
     - 627
     - 100.2
     - 144.4
     - 20
   * - clock trees
     - none
     -
     -
     - 40

A cell's distance to a group is measured to the farthest cell of that group,
since a fix may need any kind. The own spare check (Verification of the
latency equalizer, section Spare pool) measures the final layout and fails
above the distance of the cell's unit. It also reports how many complete
groups lie within that distance of each cell, which bounds the largest fix
that one place can take.

The release 1.4 change, the first routed fix from the pool, checked this
model: one spare came within 15 ps of the measured figure, and chains of
three to five came out 16 to 79 ps faster than predicted, since the model
charges a wire between two spares twice (Release 1.4, Measured against
predicted). A chain should price each such wire once.

Note that a fix on a path below its unit's 5th percentile cannot take an
AND5 at the full distance. The slot state's tightest paths (63 to 179 ps) and
the register block's (100 to 144 ps) then need a nearer group, a faster kind
(an AO21 at 20 um costs 95 ps) or a fix that spends no spare on the path
itself. Every fix must be timed before it is committed.

Ties
~~~~

Each group's inputs are tied to its own two low ties, inside the group's few
um, so that a metal fix cuts an input off the tie net and joins it to the
function. A flop's D goes to the first tie and its SI, SE and CLK to the
second. The outputs stay open. The tie nets are constants with no timing
arc, so they have no hold or slew to meet. The router keeps them on M2 and
M3, with short M4 jumps (under 1 um) over the rows where the flops' own M2
bars leave no track, and never above M4.

Names
~~~~~

Every spare and tie cell is ``spare_gNN_KIND`` (``spare_g07_xor2``,
``spare_g07_tie_low_a``), and the tie nets are ``spare_gNN_low_a`` and
``spare_gNN_low_b``. The stage marks every spare, tie cell and tie net
``dont_touch`` in the database, so that no later step removes, resizes or
buffers them, and the written constraints of the hand-off views carry the
same mark by name. The chip's ECO team finds them with ``get_cells
spare_g*``.

Scan and clocks
~~~~~~~~~~~~~~~

The spare flops are in no scan chain and on no clock tree (Kinds above). The
shift simulation through every chain runs on the release 1.3 netlist as on
release 1.1's. The project's own clock, path and scan checks, which fail a
register that no clock reaches or that no chain holds, leave out a spare flop
only while its CLK (and for the scan check its SE and SI) is on its own
group's low tie.

Stage
~~~~~

``make spare-layout`` runs ``flow/spare_cells.tcl`` on the routed release 1.1
database in a flow variant of its own (``r13``) and saves a database after
each step:

#. remove the fill (``6_0_spare_unfilled.odb``)
#. lock every release 1.1 cell, create each group at its centre, tie its
   inputs, legalise the new cells into free sites, unlock
   (``6_0_spare_placed.odb``)
#. route the tie nets (``6_0_spare_routed.odb``)
#. fill again (``6_1_fill.odb``), then the flow's final report and GDS

Sign-off
~~~~~~~~

``signoff/leq_spare.toml`` includes the specification's limits unchanged. Its
frozen table starts from release 1.1's final layout:

.. list-table::
   :header-rows: 1

   * - Keep option
     - Kept
     - Reason
   * - ports, pins, pin_order, outline
     - yes
     - the abstract must equal release 1.1's
   * - clock_tree
     - yes
     - the spare flops join no tree
   * - placement
     - yes
     - no release 1.1 cell moves or goes
   * - layers M6 to M9 and their vias
     - yes
     - the tie nets stay on M4 and below, and the neighbours that the router
       moves to make room for them stay under M6
   * - netlist
     - no
     - the pool adds cells and nets by design
   * - logic
     - no
     - the spares are new cells, which this option allows only as buffers,
       inverter pairs or clones
   * - base_layers
     - no
     - the pool is new base layers, which this release exists to spend

The clock tree comparison counts every added flop as a change to the tree,
so the 76 spare flops are the only exceptions (``spare_g*_flop_a`` and
``spare_g*_flop_b``). Their clock pins are on their groups' low ties, which
the own spare check confirms. The goals follow from this plan:
``cells_added`` at most 722, the pool with its ties, and ``nets_rerouted`` at
most 456, the 76 tie nets with a margin of 10 neighbours a group. The release
1.1 ECO moved 22 neighbours for 181 cells, about 2 for every 17 to 19 cells,
so the margin is four to five times that rate. Run L21 moved 35 neighbours,
under one a group.

Release 1.4: STATUS bit 15 in metal
-----------------------------------

Release 1.4 adds ``STATUS`` bit 15 (``ERR``, Interface of the latency
equalizer, section *ERR, from release 1.4*) to the routed release 1.3 layout
by joining spare cells of its pool to existing nets. No cell is added, moved,
resized or removed, and the fill stays, so the chip orders new metal and via
masks only. This section was written before the first insertion. Its
figures come from ``make metal-plan`` (``flow/status_plan.py``) on the release
1.3 layout of run L21, and the run records hold them in full (Status plan).
Design review rows X1 to X10 list what the review of this plan found and how
each point was settled.

Function and taps
~~~~~~~~~~~~~~~~~

The change is the OR of the 28 counter flags, gated by a read of ``STATUS``
and added to the read data bit 15 ahead of its register, as release 1.1 added
each flag of ``ERRORS``. It taps these nets of the release 1.3 netlist:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Logic
   * - ``u_csr.errors_zero_N`` (N = 0 to 27)
     - AND4x1 of the release 1.1 change
     - 1 while counter N is 0 (``flow/errors_eco.tcl``)
   * - ``u_csr.errors_read_upper``
     - AND4x1 of the release 1.1 change
     - read address bits 7 to 4 all 0
   * - ``u_csr.errors_read_lower``
     - AND3x1 of the release 1.1 change
     - read address bits 1 and 0 both 0, and the register reset low
   * - ``_00787_``, ``_00788_``
     - QN of ``u_csr.read_address[2]`` and ``[3]``
     - the inverted address bits 2 and 3
   * - ``_16077_``
     - INVx1 ``_32895_`` of synthesis
     - ``read_wait`` or the register reset: the load enable of the read data
       registers. Traced in the netlist as the inverse of an AND2x2 of
       ``read_wait``'s QN and a buffered double inverse of ``cfg_rst``'s QN.
   * - ``u_csr.errors_data_15``
     - AO21x1 of the release 1.1 change
     - the release 1.3 data of ``axil_rdata[15]``'s register

The new logic, by net:

.. list-table::
   :header-rows: 1

   * - New net
     - Function
   * - ``u_csr.status_zero``
     - AND of all 28 ``errors_zero_N``: no counter is nonzero
   * - ``u_csr.status_error``
     - NOR2 of ``_00788_`` and ``status_zero``: address bit 3 and some counter
       nonzero
   * - ``u_csr.status_read``
     - AND4 of ``_16077_``, ``_00787_``, ``errors_read_upper`` and
       ``errors_read_lower``: a read loads the data, out of register reset,
       with address bits 7 to 4, 2, 1 and 0 at 0
   * - ``u_csr.status_data_15``
     - AO21 of ``status_error`` and ``status_read``, ORed with
       ``errors_data_15``; it becomes the data pin of
       ``u_csr.axil_rdata[15]$_DFFE_PP_``

The term is 1 only when a read of 0x08 loads the read data, and then the
release 1.3 data of bit 15 is 0, since ``STATUS`` bit 15 read 0. Elsewhere the
term is 0 and the register keeps the release 1.3 data. The counters are
sampled by the same register and at the same edge as for ``ERRORS``, so
``ERR`` has the sampling and timing that the interface states.
``flow/status_plan.py`` derives the function of every new net from the cells'
truth tables. It fails unless ``status_zero`` is the AND of all 28 zero
nets, each taken once, and unless the register's new data equals the
function above in all 128 cases of ``status_zero`` and the six other taps,
each tap taken as this table states. With the taps of address bits 2 and 3
swapped it fails (``make metal-plan-selftest``). The proof of the final
netlist against the release 1.4 RTL settles the whole change.

Groups and gates
~~~~~~~~~~~~~~~~

The tree is split by where the zero detects lie. Seven counters west of the
read data join in ``spare_g21``, twelve north and east in ``spare_g22``, and
nine south in ``spare_g11``. The roots of the second and third join the
first's AND5, and the decode and the final AO21 are in ``spare_g21`` too, 10
um from the register. Only zero nets are tapped, not the counters' flags,
since the flags run up to M7 and rerouting them would open those layers. An
input that the pool has only as an inverted flag takes an inverter of its
group ahead of a NOR. ``flow/status_change.txt`` lists every connection and
is read by the stage itself.

.. list-table::
   :header-rows: 1

   * - Group
     - Unit
     - Cells taken
     - Counters
     - Farthest input
   * - ``spare_g21``
     - registers
     - ``and5``, ``and4``, ``and2``, ``ao21``, ``ao22``, ``nor2``, ``nor3``,
       ``inv_a``, ``inv_b``, ``inv_c`` (10)
     - 16 to 19 and 23 to 25, and the other groups' roots
     - 25.1 um (``spare_g22``'s root)
   * - ``spare_g22``
     - registers
     - ``and5``, ``and4``, ``and2``, ``ao21``, ``ao22``, ``nor2``, ``inv_a``,
       ``inv_b`` (8)
     - 1 to 8, 15 and 20 to 22
     - 21.8 um (``errors_zero_20``)
   * - ``spare_g11``
     - registers
     - ``and5``, ``and4``, ``and2`` (3)
     - 0, 9 to 14, 26 and 27
     - 15.8 um (``errors_zero_26``)

Inputs of a taken cell that the change does not use stay on their low tie:
``B`` of ``spare_g22_ao21``, and ``B1`` and ``B2`` of both ``ao22`` cells,
which then act as AND2. The generated figures give each cell's farthest
input and the slack of the path that it joins.

Timing
~~~~~~

The new paths run from the counters on ``core_clk`` to ``axil_rdata[15]`` on
``cfg_clk``, one core period, since ``cfg_clk`` is ``core_clk`` divided by
two and edge-aligned. The zero nets arrive at 493 to 518 ps at SS in
``func``, and the register's data pin requires 1,072.2 ps from ``core_clk``.
Each stage is priced by the pool's model (Release 1.3, Reach) at the mean of
the wire into it and the wire out of it, which is the model's own geometry of
a spare between a driver and a load, interpolated between the 10 um steps.
The slowest path, from ``errors_zero_22`` through ``spare_g22``'s AND4 and
AND5 and ``spare_g21``'s AND5, NOR2 and AO21, costs 391.2 ps by the model
and is predicted at 165.4 ps of slack. The read decode paths start on
``cfg_clk`` and are predicted above 1.2 ns. The release 1.1 data of bit 15
passes one AO21 more, predicted at 295.2 ps of slack, against 361.9 ps in
release 1.3. The measured figures are in *Measured against predicted* below.

Every new path leaves a register through at least four cells (the zero
nets) or a decode of at least two, and none joins a clock. The kit's scan
flop times its data pin in ``shift`` too, with no condition on the scan
enable, so hold counts in both modes. The shortest new path, from
``read_address[3]`` through the NOR2 and the AO21, has a lower bound of 54.7
ps of hold at FF without its new wire, against 75.8 ps for the register's
worst hold path in release 1.3, from an STA session on the release 1.3
netlist and parasitics. Both modes are timed at FF by the sign-off run.

Layers
~~~~~~

The taps are reached from M1 to M3, and two of the nets to be rerouted
(``u_csr.errors_data_15`` and ``_00788_``) already use M4, so M4 changes
whatever the new nets use. The change may therefore use M1 to M4 and vias V1
to V3. The stage's global route is held to these layers (``set_routing_layers
-signal M2-M4`` before the incremental route). A trial reroute of three
nets that ran up to M7 on the release 1.3 database came back on M1 to M4 with
nothing else changed and no DRC marker (run records, Status route trial).
Five of the six tie nets of the three groups use M4 as well. The
``[frozen]`` table holds V0 and every layer from V4 up. Should the router
stop at old guides (DRT-0155) or leave these layers, the fallback is to
route the change's nets in a scratch session from the DEF in which every
other net is special, and to splice their wiring into the patched DEF.

Nets and goals
~~~~~~~~~~~~~~

The change routes 21 new nets and reroutes 34 existing ones (the 28 zero
nets, the five decode taps and the old data net of bit 15) and the six tie
nets of the three groups, whose taken inputs leave them: 61 nets. The trial
reroute moved no neighbour, the release 1.3 run moved 35 for 76 short tie
nets, and the 1.1 ECO 22 for 181 cells. The new nets are longer (442 um of
new wire in all) and held to M2 to M4 in the densest part of the register
block, so the goal allows about one neighbour for every net of the change:
``nets_rerouted`` at most 120. ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` are 0.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/leq_metal.toml`` includes the specification's limits unchanged. Its
design is the release 1.4 sources and its netlist the resynthesised release
1.4 RTL. Its frozen table starts from release 1.3's final layout:

.. list-table::
   :header-rows: 1

   * - Keep option
     - Kept
     - Reason
   * - ports, pins, pin_order, outline
     - yes
     - the abstract must equal release 1.3's
   * - clock_tree
     - yes
     - the change joins no clock
   * - placement, base_layers
     - yes
     - no cell is added, moved, resized or removed, and the fill stays
   * - layers V0 and V4 to Pad
     - yes
     - the change is routed on M1 to M4
   * - netlist
     - no
     - the change reconnects spare cells by design
   * - logic
     - no
     - the change adds a function, which this option allows only as sizes,
       buffers, inverter pairs, clones or pin swaps

``except`` is empty: the spare flops stay on their ties and on no tree.

The pool after the change
~~~~~~~~~~~~~~~~~~~~~~~~~

Three of the 38 groups are spent, all in the register block, and 35 stay
complete. Of their 57 cells, 21 are used. The others stay tied, and a later
fix may still take them, but the spare check counts only complete groups for
reach. With ``spare_g11``, ``spare_g21`` and ``spare_g22`` spent, the farthest
register block cell is 23.54 um from a complete group, against the unit's 20
um, and 492 of its 3,842 cells lie beyond 20 um. Every other unit keeps its
distance (``make spare-check`` with these groups left out of the reach, on
the release 1.3 layout of run L21). A later fix in the register block must
therefore be timed with the longer wire, or take the remaining cells of a
spent group. These are ``buf``, ``nand2``, ``xor2``, ``hold`` and both flops
in ``spare_g21``, which has no inverter left; ``buf``, ``nand2``, ``nor3``,
``xor2``, ``inv_c``, ``hold`` and the flops in ``spare_g22``; and all but
``and5``, ``and4`` and ``and2`` in ``spare_g11``. None of the three has an
AND4 or AND5 left. The nearest complete groups of the register block are
``spare_g27`` (35.1, 90.2) and ``spare_g26`` (2.7, 94.5). The generated spare
list marks every used cell.

Alternatives
~~~~~~~~~~~~

If the change misses timing from these spares, these are tried in order,
each from the release 1.3 database:

#. Another mapping in the same groups: the latest branches enter each AND5
   on its fastest pin, and the far counters of ``spare_g22`` (1 and 20 to
   22) change places with nearer ones of ``spare_g21`` where that shortens
   the longest wire into a first stage.
#. Other groups: ``spare_g27`` (registers, north) and ``spare_g20`` (clock
   trees, west) take the farthest counters, so that no wire into a first
   stage is longer than 12 um. Neither is one of a lane's groups.
#. Taps nearer the read data register: the AO21 moves to a group beside the
   register and the release 1.1 flags of the nearest counters are tapped
   where they end.

After three well-founded attempts a miss stays in ``signoff/pending`` with
its figure and cause. No base-layer cell is added to reach a target, since
that would no longer be a metal-only change.

Measured against predicted
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make metal-measured`` times every path of the change on the routed
release 1.4 layout with the project's own extraction, at SS in ``func``,
through the tap and the first new cell that it feeds, and sets the figures
beside the prediction (run records, Status measured):

.. list-table::
   :header-rows: 1

   * - Paths
     - Stages
     - Measured minus predicted arrival
   * - counters through ``spare_g22`` or ``spare_g11``
     - 4 or 5, one wire of 21 to 25 um
     - -79.0 to -56.3 ps
   * - counters through ``spare_g21`` alone
     - 3 or 4
     - -46.9 to -15.9 ps
   * - release 1.3 data of bit 15
     - 1 (the AO21)
     - -7.4 ps
   * - read decode, from ``cfg_clk``
     - 1 or 2
     - -14.6 to +10.7 ps

The worst path, from ``errors_zero_20``, has 237.4 ps of slack against a
prediction of 167.7 ps. The model is therefore right for one spare and
pessimistic for a chain, by up to 79 ps (20%) over five stages. Priced stage
by stage, it charges every wire between two spares to both of them, as the
wire out of the first and as the wire into the second. The Reach section
stands for a fix of one spare. For a chain, a later fix should price each
wire between two spares once.

Release 1.5: the compact part
-----------------------------

Release 1.5 is release 1.4's function at the largest buffer depth (8), laid
out afresh from its RTL on the smallest outline that meets every target.
Two blocks sit on every chip, and the outline of releases 1.0, 1.1, 1.3 and
1.4 comes from the specification's starting utilization of 54%, which leaves
about half of the core to routing and fill. The part's goal is a die of at
most 18,260 um2, 80% of release 1.1's 22,824 um2. It departs from the
starting utilization by design. Every other target is the specification's.

Sources
~~~~~~~

The part's sources are the 1.0 files with release 1.1's patches and release
1.4's ``STATUS`` patches on top (``eco/rtl.patch``, ``eco/model.patch``,
``eco/tb.patch``, ``eco/status_rtl.patch``, ``eco/status_model.patch``,
``eco/status_tb.patch``), applied in ``build/compact/src`` by ``make
compact-sources``. ``EB_DEPTH`` stays at the top's default of 8.
``STATUS`` bit 15 comes from synthesis here. The bench is release 1.4's,
with every run of release 1.4's design file.

What limits the outline
~~~~~~~~~~~~~~~~~~~~~~~

The synthesis of the part gives 27,145 cells, 4,605 um2 of logic and 10,136
flops. The scan twins add 739 um2, and with the 15% that placement adds the
placed estimate is 6,145 um2. With 85 um2 of taps and the 5,337 um2 of the
19 macros, the part needs 11,567 um2 of core.

The largest core of 1.6:1 whose die (with the 2.16 um margin) stays within
18,260 um2 is 103.32 um high. On the row grid that gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.1
   * - die
     - 169.344 x 107.46 um (18,198 um2, 79.7%)
     - 189.54 x 120.42 um (22,824 um2)
   * - core
     - 165.024 x 103.14 um (17,020 um2), aspect 1.600
     - 185.22 x 116.10 um (21,504 um2), aspect 1.595
   * - estimated utilization
     - 68.0%
     - 53.8%

The logic then fills 53% of the core that the macros leave (63% once their
halos are taken off too), against 38% at release 1.1. The outline is set by these items, each checked
before the first layout:

* Macro rows. The two rows of 33.6 um macros take 67.2 um of the 103.14 um
  core height, so 35.9 um are left for three logic bands against 48.9 um at
  release 1.1. The bands are sized at a fill of 75% instead of 62%, and the
  north band may fall to 7 um (13 um at release 1.0, where it held the table
  row at a height that kept its drop under 2.95%; the part's grid is set
  below). The bands come to 17.28 um for the lanes, 9.60 um in the middle
  and 9.06 um in the north. Each band keeps at least 8 rows.
* Channels. Each pair of lane macros now has 27.5 um of width, so the
  channel between its pin edges is 10.77 um and its rows 8.61 um wide,
  against 14.0 and 11.8 um. In the routed release 1.1 layout the six
  channels hold 205 to 273 um2 of cells at 51 to 69% of their rows. In the
  part the same cells would fill 71 to 94% of the channel rows, so some of
  the write registers and parity trees must sit at the channel mouths. The
  floorplan step's least channel row width is set to 8.6 um for the part
  (10 um at release 1.0).
* Pins. At the shorter edges the pin step falls by 11%: 0.267 um on the
  south edge (about 5.6 M5 tracks a pin), 0.785 um on the north edge, 0.289
  um on the east edge (M4), 0.564 um for the AXI4-Lite pins on the west
  edge. Every pin stays on its side in release 1.1's order.
* The release merge. The north band shrinks from 13.4 to 9.1 um while the
  result registers and the final merge keep their 749 um2 (placed
  estimate), which fills 50% of it. The merge's wires from the table row and
  from the middle band must pass over the table macros or between them.
* Table row. The table row's channels and its west end, which holds the
  slot state, intake and registers, carry most of the wires between the
  north band and the rest: in release 1.1, 1,369 of the 1,720 vertical
  crossings of the row pass through its west end, which narrows from 82.9
  to 73.0 um in the part. In the trial layout P0 every congestion hotspot of
  global route lay at a table macro's pin edge or in that west end, and none
  in the north band. Global route must end with no overflow. The part
  does not meet this: see Layout settings below.
* Lane band and Gray buses. The lane band falls from 19.44 to 17.28 um.
  Its 2,271 um2 of placed lane logic (every flop at its scan twin's area)
  would fill 80% of it, so the read side keeps sitting in its macros'
  channels, as at release 1.1. The middle band that holds the eight Gray
  pointer fences falls from 16.08 to 9.60 um. Each fence holds 16 cells at
  45% fill in 3.1 x 3.2 um, so each still fits, in the middle band or in a
  channel. The 180 ps bound per pointer bit and the specification's bounds
  on the spread stand.
* Static drop. The same 19 macros and logic draw about 109 mW from 18,198
  um2 instead of 22,824 um2, 25% more per area.

The next smaller 1.6:1 core (163.296 x 102.06 um, a die of 17,831 um2)
breaks two of the floorplan's rules: with the macro rows on their 2.16 um
grid the middle band falls to 7.44 um, under its 8.1 um, and the channel
rows to 8.34 um, under the 8.6 um that the channel cells need at 94% fill.
The part's outline is therefore both the largest that the goal allows and
the smallest that the floorplan admits.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's bump array keeps its pitch (37.908 x 30.105 um, 16 um pads, VDD
and VSS in a checkerboard). Five columns and four rows of pads need 167.6 x
106.3 um, so all 20 pads can lie wholly over the part's die. The part is
placed so that the pad centres fall at x = 8.85 + 37.908 i and y = 8.57 +
30.105 j um (i = 0 to 4, j = 0 to 3) in the part's own coordinates, with VDD
where i + j is even, so the south-west pad is a VDD pad. Every pad stays
over the die while the part moves by up to 0.85 um east or west and 0.57 um
north or south of that place. Each copy on the chip must keep that parity:
a copy shifted by an odd number of pad pitches would see the nets swapped,
which was not analysed.

Release 1.1's drop was 2.72% with the same 20 pads over a larger die. The
part's logic and macros draw 25% more current per area, so each strap
carries more. The part therefore doubles the M8 and M9 straps (5.4 um
pitch for each net's straps instead of 10.8 um, ``LEQ_TOP_STRAP_PITCH`` in
``compact/config.mk``), which halves the resistance of those two layers and
puts two or three straps of its own net under every pad. M7 carries signals
and keeps its pitch, so the path from M8 down is release 1.0's. The feed
points come from ``flow/bumps.py --die 169.344 107.46 --at 10.1 6.48
--strap-pitch 5.4``: 60 VDD and 90 VSS points, three along each strap under
a pad. The ``--at`` place counts from release 1.0's corner on the array.
Every SRAM is taken at its workload power plus 0.5 mW, as in the earlier
releases.

The sign-off command measured the drop on the routed part with both grids
under the same 20 pads:

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps of each net
     - VDD
     - VSS
     - Run
   * - 10.8 um apart, as release 1.0
     - 2.92%
     - 3.17%, over the 3% limit (at a clock buffer of the macros)
     - trial G1
   * - 5.4 um apart
     - 1.90%
     - 2.09%
     - run C2

Layout settings
~~~~~~~~~~~~~~~

``compact/config.mk`` includes release 1.0's settings and changes two:
global placement's target density rises from 0.60 to 0.70, since the logic
fills 55% of the free core, and the top straps as above. The floorplan,
pin, macro and grid scripts are release 1.0's. The floorplan step and its
check take the part's outline and band settings as arguments, and
``flow/pdn.tcl`` and ``flow/bumps.py`` take the strap pitch and the place
on the array. Without the arguments each writes release 1.0's results
unchanged, and a clean ``make signoff`` compares every earlier release's
final DEF with run L23's. The floorplan check holds the part's placed
utilization to 63 to 73%, around the estimate of 68.0% (P0 placed at
65.0%), and its north band to 7 um. It reads the routing layers from
release 1.0's settings, which the part's settings include unchanged.

The rule that global route end with no overflow is not met. The part's
global route (runs C2 and L27) ended with 19 tracks over on 19 gcell
edges, all on M6, each one track over the capacity that the flow's 25%
layer adjustment leaves and each with free tracks; 17 of them lie at the
pin edges of the upper row's table macros, and two in the north band.
After timing repair the incremental global route left one edge one track
over, at the west pin edge of the table macro ``g_source[4]`` macro 1
(103.74 to 104.31 um by 74.10 to 74.67 um). The layout was kept for
release 1.5 because detailed routing ended with 0 violations and the
sign-off command's DRC (on its sample of windows) and LVS pass on it. Removing the overflow at its
cause, the table macros' pin edges, needs a new layout, and with it a new
release and the part's full sign-off.

Spare pool
~~~~~~~~~~

The part carries a pool of spare cells, planned for its own layout by the
method of release 1.3 (Release 1.3, Kinds to Stage). The pool is added to
the routed part after its ECO, in a stage of its own, so no cell of the part
moves and a later fix needs new metal and via masks only. ``STATUS`` bit 15
comes from synthesis in the part, so no spare is in use.

Each group holds release 1.3's 16 spares and three ties, 19 cells. The plan
asks for 28 groups, as release 1.3 does, because the function and its units
are the same, and shares them out by each unit's cell count. That gives 26
groups by share, one fewer than release 1.3, because the source writers'
share rounds to 6 groups instead of 7. Groups are then added until every cell
reaches one within its unit's distance, which gives 39 groups, 741 cells
(2.1% of the part's 35,572 cells) and 78 tie nets. By kind, the pool holds 117
INVx1, 78 SDFHx1, 78 TIELOx1 and 39 of each other kind.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Groups by share
     - Groups for reach
   * - lane 0, 1, 2
     - 2,689 to 2,878
     - 2 each
     - 0
   * - lane 3
     - 2,915
     - 2
     - 1
   * - source writers, table receivers, banks
     - 8,077
     - 6
     - 1
   * - release
     - 3,965
     - 3
     - 2
   * - intake and slot state
     - 8,050
     - 6
     - 2
   * - registers and reset synchronizers
     - 3,566
     - 3
     - 6
   * - clock trees
     - 619
     - 0
     - 1
   * - total
     - 35,572
     - 26
     - 13

Release 1.3 puts every group at a place with room, a square of 5.4 um that
the cells fill to at most 55%. The part's logic fills 55% of the core that
the macros leave, against 38% at release 1.1, and that rule fails on the
part: with the distances below, 639 cells of the register block and the slot
state have no such place within reach (run C1). The groups by share therefore keep the 55%
rule, and a group added for reach may stand where the cells fill up to 70%
(``--reach-room-fill 0.70`` of ``flow/spare_plan.py``, which release 1.3
leaves at 55%, so its plan is unchanged). A first trial that let every group
stand at 70% (trial C1-T1, 41 groups) failed the spare check, because the
second flop of ``spare_g36`` in the slot state found no free site nearer than
8.9 um and both tie nets of that group were routed up to M6. With the rule
above, the farthest spare cell lies 3.56 um from its group's centre, as at
release 1.3, and four cells moved over 12 rows, the farthest
(``spare_g30_flop_b``) by 4.3 um.

The cost of a fix is release 1.3's (Release 1.3, Reach), timed in steps of 5
um instead of 10 um. At 10 um steps the register block would get 10 um, since
an AND5 at 20 um costs 128.8 ps, and a group would then have to stand within
5 um of the cells once its own spread is allowed for. For a fix of one spare
the model stays as it is, because release 1.4 measured it within 15 ps
(Release 1.4, Measured against predicted). The correction of that
measurement applies to chains only: a fix through several spares prices
each wire between two spares once, so a chain inside one group costs the two
wires of the distance, the delay of each spare and the short wires inside
the group. The distances below are derived for one spare and do not move.
You must still time a chain before it is committed. The slack was timed on
the routed part of run C-P1 with the project's own extraction.

.. list-table::
   :header-rows: 1

   * - Unit
     - Register inputs
     - Worst slack (ps)
     - 5th percentile (ps)
     - AND5x1 fix (ps)
     - Distance (um)
   * - lane 0 to lane 3
     - 1,349 each
     - 168.2 to 228.5
     - 303.3 to 382.1
     - 188.5
     - 40
   * - source writers, table receivers, banks
     - 2,612
     - 177.5
     - 446.4
     - 188.5
     - 40
   * - release
     - 1,665
     - 156.9
     - 241.0
     - 188.5
     - 40
   * - intake and slot state
     - 1,113
     - 60.1
     - 156.9
     - 143.1
     - 25
   * - registers and reset synchronizers
     - 626
     - 58.6
     - 127.5
     - 114.8
     - 15
   * - clock trees
     - none
     -
     -
     -
     - 40

The spare check measures every cell's reach to the farthest cell of the
nearest complete group on the final layout. Release 1.4 spent three groups of
release 1.3's register block (Release 1.4, The pool after the change), so 492
of that unit's cells lie beyond its 20 um, with no complete group in reach of
some of them. The part's pool is complete. Its register block and slot state
have shorter distances than release 1.3's, because their 5th-percentile slack
is lower (127.5 and 156.9 ps against 144.4 and 178.9 ps), and every cell
meets them. The register block now reaches a complete group within 12.61 um,
nearer than release 1.3 did before the change.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.3, run L21
     - Release 1.3 after release 1.4
     - Release 1.5, run C1
   * - lane 0 to lane 3
     - 40 um, largest 32.08 to 36.61 um
     - 40 um, largest 32.08 to 36.61 um
     - 40 um, largest 30.83 to 36.61 um, fewest 1, median 2 or 3
   * - source writers, table receivers, banks
     - 40 um, largest 36.34 um
     - unchanged
     - 40 um, largest 37.15 um, fewest 1, median 3
   * - release
     - 40 um, largest 35.32 um
     - unchanged
     - 40 um, largest 37.37 um, fewest 1, median 7
   * - intake and slot state
     - 30 um, largest 25.97 um
     - unchanged
     - 25 um, largest 22.22 um, fewest 1, median 3
   * - registers and reset synchronizers
     - 20 um, largest 17.06 um
     - 20 um, largest 23.54 um, 492 cells beyond
     - 15 um, largest 12.61 um, fewest 1, median 3
   * - clock trees
     - 40 um, largest 33.24 um
     - 40 um, largest 33.45 um
     - 40 um, largest 33.99 um, fewest 1, median 3

Each entry gives the distance and the largest reach. For the part it also
gives the fewest and the median number of complete groups within the
distance of a cell.

The ties, names, scan and clock rules are release 1.3's (Release 1.3, Ties,
Names, and Scan and clocks). On the final layout of run C1 all 1,560 spare
inputs are on their own group's low ties, all 663 spare outputs and high ties
are open, the longest of the 78 tie nets is ``spare_g04_low_a`` at 10.93 um,
and the highest tie layer is M4. The stage marks every spare, tie cell and
tie net ``dont_touch`` in the database, and the hand-off views written from
the layout with the pool keep 741 of 741 spare cells and 78 of 78 tie nets
in both modes' constraints. You find the groups with ``get_cells spare_g*``,
and the spare list of the part (``runs/spare_list_compact.rst``) gives each
group's centre and cells.

``make compact-spare-layout`` runs release 1.3's stage
(``flow/spare_cells.tcl``) on the part's routed and ECO'd database in a flow
variant of its own (``spare``), then the flow's final report and GDS, and
then times both modes with the path script, which fails on a negative slack
in any group. ``make compact-spare-checks`` derives the plan again and fails
if the committed ``compact/spare_groups.json`` or ``compact/spare_groups.tcl``
differs, runs the spare check and its two bad inputs, and checks the
``dont_touch`` marks in the views. Without the groups of lane 0 the check
finds 968 lane 0 cells out of reach, the first ``_34194_`` at 45.71 um, and
with ``spare_g00_and5/E`` off its tie it reports that pin on no net.

.. list-table::
   :header-rows: 1

   * - Figure (run C1)
     - Before the pool
     - With the pool
   * - setup, the stage's own session at SS and FF
     - 30.3 ps
     - 30.3 ps
   * - hold, the stage's own session at SS and FF
     - 3.1 ps
     - 3.1 ps
   * - ``func`` setup at SS, worst group (``core_clk`` registers)
     - +58.6 ps
     - +58.6 ps
   * - ``func`` hold at FF, worst group (``core_clk`` registers)
     - +5.9 ps
     - +6.0 ps
   * - ``shift`` hold at FF, worst group (shift ports)
     - +3.5 ps
     - +3.5 ps
   * - router violations, incremental detailed route
     - 88 at the first pass
     - 0 after the fourth pass

The path script moved no group by more than 0.5 ps, and run C3 signed off
the layout with the pool (SIGNOFF PASS, 28 checks passed).

Attempts
~~~~~~~~

Each outline is judged at placement and global route before routing. Three
well-founded outlines that miss the goal end the attempt.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outline
     - Result
   * - P0
     - die 170.964 x 106.38 um (18,187 um2), die at 1.6:1
     - placed with 38 ps of setup slack at SS and an overflow of 15 at the
       check's global route, but the core came to 1.633:1 and failed the
       floorplan check's aspect of 1.6 +- 0.02. The outline was resized so
       that the core is 1.6:1. The plan did not yet depend on its arguments,
       so P0 was also routed once: +30.7 ps of setup, 0 router violations.
   * - P1
     - die 169.344 x 107.46 um (18,198 um2), core at 1.600
     - the part's outline. Placed at 64.9% with 89.0 ps of setup slack at
       SS and an overflow of 28 at the check's global route; after the
       trees, global route left 19 tracks of overflow on 19 gcell edges of
       M6, each one track over, and after timing repair one edge one track
       over at a table macro's pin edge (Layout settings); detailed routing
       ended with 0 violations. The sign-off command passed every
       check of the specification on it (run C2): setup +58.6 ps at SS, hold
       +5.95 ps at FF in ``func`` and +3.49 ps in ``shift``.

RTL freeze
----------

The RTL is frozen at commit 98ce26e. A later change to the RTL needs a
reason from a report, a review or a failing test, given in its commit
message.
