Integration notes
=================

The latency equalizer ``leq`` is a flat ASAP7 block with 19 SRAM macros,
placed twice on the chip, once per search pipeline. These notes tell you what
the chip must give each copy and how to use its hand-off views. What the
ports and registers do is specified in Interface of the latency equalizer.

Outline
-------

The outline was frozen at RTL freeze and the layout keeps it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 189.54 x 120.42 um, origin at the lower left corner
   * - core
     - 185.22 x 116.10 um, lower left corner at (2.16, 2.16)
   * - signal routing inside
     - M1 to M7
   * - power mesh
     - M7, M8 and M9, with the supply pins on the M9 straps

The abstract has obstructions on every metal from M1 to M9, so you should
route no top-level signal across the block.

Pins
----

Every signal pin is a 0.024 um wide shape that reaches 0.084 um into the
block from the die edge. North and south pins are on M5, which runs
vertically, and east and west pins on M4, which runs horizontally. Within a
stretch the pins follow the order in the table, west to east on the north and
south edges and south to north on the east and west edges. A bus runs from
bit 0 upward.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Stretch (um)
     - Pins
     - Order
   * - north
     - M5
     - 4.16 to 185.38
     - 205
     - ``req_valid``, ``req_ready``, ``req_key``, ``req_mask``, ``res_valid``,
       ``res_key``, ``res_hit``, ``res_perr``, ``res_miss``, ``res_data``,
       with ``core_clk`` (at 93.90) and ``core_rst_n`` at the middle
   * - south
     - M5
     - 3.16 to 47.47
     - 147
     - ``qdr_rdata0``, with ``qdr_rvalid0``, ``qdr_rclk0`` (at 25.31) and
       ``qdr_rst_n0`` at the middle
   * - south
     - M5
     - 49.47 to 93.77
     - 147
     - the same for lane ``qdr_*1``, ``qdr_rclk1`` at 71.63
   * - south
     - M5
     - 95.77 to 140.08
     - 147
     - the same for lane ``rld_*0``, ``rld_rclk0`` at 117.90
   * - south
     - M5
     - 142.08 to 186.38
     - 147
     - the same for lane ``rld_*1``, ``rld_rclk1`` at 164.22
   * - east
     - M4
     - 21.60 to 116.26
     - 290
     - ``tbl_valid0``, ``tbl_data0``, ``tbl_valid1``, ``tbl_data1``
   * - west
     - M4
     - 54.48 to 116.26
     - 100
     - the AXI4-Lite channels AW, W, B, AR and R, with ``cfg_clk`` (at 85.07)
       and ``cfg_rst_n`` at the middle
   * - west
     - M4
     - 4.16 to 38.40
     - 17
     - ``scan_en``, ``scan_in``, ``scan_out``

Place each copy so that its south edge faces the PHY row, its north edge the
search core and its east edge the table memories.

Clocks
------

The block has six clock pins. The last column gives how long after the clock
pin each clock reaches the block's registers on average, which the port
budgets count from.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Mean arrival at the registers, SS
   * - ``core_clk``
     - 937.5 ps
     - from the chip PLL
     - 230.3 ps
   * - ``cfg_clk``
     - 1.875 ns
     - ``core_clk`` divided by two, rising edges aligned at the pins
     - 234.2 ps
   * - ``qdr_rclk0``, ``qdr_rclk1``, ``rld_rclk0``, ``rld_rclk1``
     - 1.875 ns
     - forwarded by each PHY, asynchronous to every other clock
     - 162.0 to 187.2 ps

``cfg_clk`` and ``core_clk`` are timed together as synchronous clocks, so you
must deliver both from one clock generator with their rising edges aligned
at the block's pins. Inside the block their mean arrivals at the registers
lie 3.9 ps apart at SS.

Each lane's data must change between 0.15 and 0.90 ns after the rising edge
of its lane clock at the block's pins. The lane clock may drift against
``core_clk`` without bound.

In shift mode the tester drives one 100 MHz clock on all six clock pins.

Resets
------

Every reset pin is active low, may be asserted at any time, and must be held
low for at least 20 ``core_clk`` cycles (18.75 ns) with every clock running.
That is 10 cycles of the 1.875 ns clocks, enough for each synchronizer, its
two following flops and the lane clock gate.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Least length
     - After it ends
   * - ``core_rst_n``
     - ``core_clk``, and the write side of every lane buffer
     - 20 core cycles
     - ``req_ready`` stays low for 256 core cycles
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 20 core cycles
     - the first AXI4-Lite transfer is accepted two ``cfg_clk`` cycles after
       the synchronizer releases
   * - ``qdr_rst_n0``, ``qdr_rst_n1``, ``rld_rst_n0``, ``rld_rst_n1``
     - that lane's clock
     - 20 core cycles
     - the lane stays out until the next drain point, which software forces
       by writing ``SRC_EN``

At power-up, start every clock, assert all six resets together for at least
20 core cycles and release them in any order. Resets together act as each
alone. The AXI4-Lite master must be reset with ``cfg_rst_n``. In shift mode
every reset pin must be held high.

Memory returns
--------------

Each memory must return its words in the order of the keys that name it, no
earlier than 2 core cycles after the key was accepted, and within 240 core
cycles. A word that misses its key's deadline is dropped and counted as late.
Each lane may be named by at most every second key, since a lane delivers one
word per lane clock cycle.

Power
-----

The supply pins are the M9 straps of the block's mesh, 17 for each net,
1.6 um wide at a pitch of 10.8 um, from y = 2.151 to 118.269 um. The
``VDD`` straps are centred at x = 6.76 + 10.8 k um and the ``VSS`` straps at
x = 4.16 + 10.8 k um (k = 0 to 16).

The static drop analysis fed the mesh from an array of 16 um pads in five
columns and four rows, ``VDD`` and ``VSS`` in a checkerboard. Each pad feeds
the M9 straps of its own net that it covers, at its centre row and 6 um
above and below.

.. list-table::
   :header-rows: 1

   * - Net
     - Pad rows (y, um)
     - Straps fed (x, um)
   * - ``VDD``
     - 15 and 75
     - 17.56, 93.16, 168.76
   * - ``VDD``
     - 45 and 105
     - 49.96, 60.76, 125.56, 136.36
   * - ``VSS``
     - 15 and 75
     - 58.16, 133.76
   * - ``VSS``
     - 45 and 105
     - 14.96, 25.76, 90.56, 101.36, 166.16, 176.96

Your bumps or straps must feed the same straps at these points or more
densely. With these feed points the block's own drop was 2.72% (19.0 mV) on
VDD and 2.67% on VSS in the signed-off runs L16 and L18 (both releases),
against the specification's 3% per rail. A drop between your supply and these points adds to it, so it must
stay under 0.28% to keep the rail within 3%.

The analysis carried each SRAM at its workload power plus 0.5 mW, so that
every SRAM was taken at 4 mW or more.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Workload power
     - Carried by the drop analysis
   * - 12 lane bank macros
     - 3.54 to 3.61 mW
     - 4.04 to 4.11 mW
   * - 6 table bank macros and the meta macro
     - 5.55 to 5.60 mW
     - 6.05 to 6.10 mW

Hand-off views
--------------

``make views`` writes the views of release 1.0 into ``build/flow/views``
and those of release 1.1 into ``build/flow/views_r11``, and ``make
views-check`` and ``make eco-views-check`` read them back (see the run record
Hand-off views read back).

Release 1.1 changes no port, pin, outline or clock tree, so its abstract is
the release 1.0 abstract byte for byte (``make eco-abstract``), and you can
swap the other views without touching the chip's floorplan. Its models and
written constraints differ from 1.0's by fractions of a picosecond. The
abstract obstructs every layer that the block uses whole. Run L16 wrote it
with each shape obstructed instead, with the same outline and pins, so if
your chip has taken that abstract, take this one once.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``leq.gds``
     - the block with the 19 ``fakeregfile_128x64`` macros as empty cells, to
       be merged with the memory views
   * - abstract
     - ``leq.lef``
     - outline, pins, supply straps and obstructions
   * - timing models
     - ``leq_slow.lib``, ``leq_typical.lib``, ``leq_fast.lib``
     - the functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - netlist
     - ``leq.v``
     - the final netlist with its scan chains, without tap, fill or decap
       cells
   * - parasitics
     - ``leq.spef``
     - one extraction, since the kit has one set of RC rules for every
       corner
   * - constraints
     - ``leq_func.sdc``, ``leq_shift.sdc``
     - the two modes as the finished trees give them

Using the timing models
-----------------------

Load one corner's model with that corner's cell Liberty, in a session or a
scene of its own. Each model was written in a session with only its own
corner loaded, so its clock-to-output and hold figures are its corner's.

The model's arcs count from the block's clock pins and include the block's
clock trees. Each clock pin also has clock tree path arcs, which give your
tree builder the block's insertion delay. The block's port budgets, however,
count from the mean clock arrival at its registers (the last column of the
clock table). Balance your tree so that each clock reaches the block's pin
earlier than it reaches the registers at the other end of the ports by that
arrival. The lane inputs are the exception, since their budgets count from
the lane clock at the pin.

With your clocks balanced that way, the budgets are those of the
specification, and every one of them holds with the slow model.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Least setup and hold slack, SS model
   * - north inputs
     - 610 ps, 30 ps minimum
     - 111.8 ps, 105.6 ps
   * - north outputs
     - 610 ps, 30 ps minimum
     - 91.8 ps, 115.9 ps
   * - east inputs
     - 420 ps
     - 225.4 ps, 110.6 ps
   * - west inputs and outputs
     - 940 ps
     - 527.9 ps, 101.2 ps
   * - south inputs
     - 0.15 to 0.90 ns after rclk at the pin
     - 708.3 ps, 27.7 ps

The models carry no port drivers or loads. The budgets assume that each input
is driven by ``BUFx4_ASAP7_75t_R`` and that each output drives 10 fF, so give
your own drivers and loads. The arcs also carry no on-chip variation, so apply
your 5% derates to the instance as to any cell.

Note these limits:

* The models are of the functional mode only. Time shift mode with the
  netlist, the SPEF and ``leq_shift.sdc``, or hold the scan ports to the
  tester budget of 3 ns in and out.
* On the inputs of ``core_clk`` and ``cfg_clk`` the slow model read 20 to
  22 ps more slack than flat timing of the netlist on an earlier layout, because flat timing also
  derates the clock arrival from which the budgets count. Keep that margin,
  or time those ports flat.
* Exceptions that use ``-to`` or ``-through`` are left out of the models,
  which can make them tighter than the block. In this block those
  exceptions bound the lane crossings.
* The SRAM macros have a typical view only, derated by 10% at every corner.
  No port path passes through a macro, but any figure of the block's internal
  timing that does is an estimate.

Scan
----

There are eight chains, each within one clock domain. Every flop is scanned
except the reset synchronizers, and no chain ends on a synchronizer's first
stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0, 1, 2
     - ``core_clk``
     - 1,778, 1,779, 1,779
   * - 3
     - ``cfg_clk``
     - 120
   * - 4, 5, 6, 7
     - ``qdr_rclk0``, ``qdr_rclk1``, ``rld_rclk0``, ``rld_rclk1``
     - 1,170 each

A load takes 1,779 shift cycles, or 17.8 us at 100 MHz. The scan flops have
only an inverting output, so each flop inverts the data once. The flow writes
the shift order of every chain into ``scan_chains.txt`` in its results folder
(``build/flow/results/asap7/leq/base``).

In shift mode (``leq_shift.sdc``), one 10 ns clock ``scan_clk`` is defined on
all six clock pins with 300 ps of setup uncertainty. ``scan_en`` is held at 1,
which also opens every clock gate through its test enable, and every reset
pin at 1. Every other input and output is given 3 ns of tester delay. Hold is
left out only on the functional data pins of the lane crossing flops, which
load their scan input while ``scan_en`` is 1.

Depth-4 part
------------

Release 1.7 is the depth-4 part: release 1.1 with lane buffers of four
entries and the mends of the join wait and the ``SLACK`` clear, for a chip
that does not need the deeper buffers. It replaces release 1.2, which lacks
the mends. Its ports, registers, clocks, resets, modes and timing budgets
are release 1.1's, so everything above holds for it except what this
section gives. Its sign-off
figures and its comparison with release 1.1 are in the run records.

Top cell name
~~~~~~~~~~~~~

The part keeps the top cell name ``leq`` in every view (GDS top cell, LEF
macro, Liberty cell, netlist module), because its ports and its RTL
instantiation are release 1.1's. A chip holds one part or the other, not
both. If a chip must hold both, rename one part's views together, all five
of them and the SPEF's design name, before they enter the chip's library,
since two different cells of one name cannot share a library or a GDS.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Depth-4 part
   * - die
     - 180.468 x 114.48 um (20,660 um2), origin at the lower left corner
   * - core
     - 176.148 x 110.16 um, lower left corner at (2.16, 2.16)
   * - signal routing inside, power mesh, obstructions
     - as release 1.0

Every pin keeps its edge, layer and order, and every pin moves, so the
part's abstract replaces release 1.1's wherever the part is used, and the
chip's escape from the PHY row must follow the narrower lane stretches.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stretch (um)
     - Pins
     - Clock pin
   * - north
     - 4.16 to 176.31
     - 205
     - ``core_clk`` at 89.39
   * - south, lane ``qdr_*0``
     - 3.16 to 45.20
     - 147
     - ``qdr_rclk0`` at 24.16
   * - south, lane ``qdr_*1``
     - 47.20 to 89.23
     - 147
     - ``qdr_rclk1`` at 68.22
   * - south, lane ``rld_*0``
     - 91.23 to 133.27
     - 147
     - ``rld_rclk0`` at 112.24
   * - south, lane ``rld_*1``
     - 135.27 to 177.31
     - 147
     - ``rld_rclk1`` at 156.30
   * - east
     - 15.12 to 110.32
     - 290
     -
   * - west, AXI4-Lite
     - 48.00 to 110.32
     - 100
     - ``cfg_clk`` at 78.83
   * - west, scan
     - 4.16 to 31.92
     - 17
     -

The south pins stand at a mean pitch of 0.286 um, 5.96 M5 tracks, against
0.301 um in release 1.0.

Power
~~~~~

The M9 straps lie at release 1.0's x positions, since the grid counts from
the same core origin: 16 ``VDD`` straps at x = 6.76 + 10.8 k um (k = 0 to
15) and 17 ``VSS`` straps at x = 4.16 + 10.8 k um (k = 0 to 16), from y =
2.151 to 112.329 um. The static drop was analysed with release 1.0's 90 feed
points unchanged, which is the same bump array with the part's south-west
corner where release 1.0's was. Place the part on the chip's bump grid in
that way, so that every pad lies over the same straps. Centred on the
smaller die instead, the array covers fewer straps (30 ``VDD`` feed points
instead of 42) and the drop rises.

Views
~~~~~

``make d4-views`` writes the part's views into ``build/d4/flow/views`` with
the same files and names as release 1.0's, and ``make d4-views-check`` reads
them back against the part's plan. Its written constraints bound the Gray
pointer bits at 350 ps, which ``make d4-depth`` checks.

Spare cells (release 1.3)
-------------------------

Release 1.3 is release 1.1 with a pool of spare cells in its layout, for a
later fix that changes metal and via masks only. Its ports, pins, outline,
clock trees, timing budgets and function are release 1.1's, so everything
above holds for it. The depth-4 part (release 1.2) has no spare cells, and
releases 1.0 and 1.1 have none either.

The pool
~~~~~~~~

The pool is 38 groups of 19 cells, 722 cells in all, spread over every part
of the block that holds logic (Plan of the latency equalizer, section
Release 1.3). Every cell of the function has a complete group within 40 um,
30 um in the intake and slot state and 20 um in the register block, measured
to the farthest cell of the group. Each group holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - INVx1
     - 3
   * - BUFx4, NAND2x1, NOR2x1, AND2x2, AO21x1, AO22x1, XOR2x2, NOR3x1,
       AND4x1, AND5x1, HB1xp67
     - 1 each
   * - SDFHx1 (the block's register cell)
     - 2
   * - TIELOx1, each holding half the group's inputs low
     - 2
   * - TIEHIx1, output open, for a fix that needs a constant 1
     - 1

Every spare input is on one of its group's two low tie nets, every spare
output is open, and a spare flop's CLK, SE, SI and D are all held low, so
no spare flop is on a clock tree or in a scan chain. The run record Spare
cell list gives each group's place, unit and cells, and
``runs/spare_list.csv`` gives every spare cell's place.

Finding the spares
~~~~~~~~~~~~~~~~~~

Every cell of the pool is named ``spare_gNN_KIND`` (group ``NN`` from 00 to
37), and the tie nets ``spare_gNN_low_a`` and ``spare_gNN_low_b``, so
``get_cells spare_g*`` finds the pool and ``get_cells spare_g07_*`` one
group. From release 1.4, 21 of these cells carry the function (STATUS bit
15 in metal, below). The block's database marks every spare cell and tie net
``dont_touch``, and both written constraint files of the views end with
``set_dont_touch`` on all of them by name, so that a chip flow that reads
the block's netlist with its constraints keeps them.

Using a spare
~~~~~~~~~~~~~

A metal-only change may touch the routing layers M1 to M7 and their vias.
It may not move, add, remove or swap a cell, and it leaves the cells'
contacts and every base layer, the M8 and M9 supply grid, the pins and the
outline as they are, so that the abstract stays release 1.3's. To use a
spare:

#. Pick a group within reach of the change, and time the change at SS and
   FF with the wires that it adds before you commit it. An AND5 at 40 um
   from the cut costs about 189 ps at SS (129 ps at 20 um, 95 ps for an
   AO21), which the 5% tightest paths of the slot state and the register
   block cannot take.
#. Cut each spare input that the change uses off its tie net, and join it to
   the function's net. Leave the unused inputs of a used spare on the low
   tie, or move them to the group's high tie where the function needs a 1.
   The tie nets lie on M2 and M3, with jumps of under 1 um on M4 in about
   half of them.
#. Join the spare's output to its loads. A spare flop's CLK goes to the
   nearest leaf net of the clock that it needs (``core_clk``, ``cfg_clk``
   or the lane's clock). Its stub adds about 0.17 fF an um to that leaf,
   so a long stub delays every flop on the leaf. Time hold at FF against
   the flops beside it, and use the group's ``hold`` cell where it misses.
   A spare flop with a reset takes it as a term ahead of D, as the RTL
   does, through the group's ``and2`` or ``nor2``, and its Q through an
   inverter, since SDFHx1 has QN only.
#. Run the equivalence check of the changed netlist against the changed RTL,
   and the sign-off of the changed layout against release 1.3's as its
   frozen start, with ``base_layers`` kept.

A spare flop that joins the function is not scanned unless the change also
joins it to a chain by metal (SE to ``scan_en``, SI to a neighbour's
output), with the chain's order written down again.

Views
~~~~~

``make views`` writes release 1.3's views into ``build/flow/views_r13``, with
the same files and names as release 1.0's, and ``make spare-views-check``
reads them back and checks that both constraint files keep the whole pool.
Release 1.3 changes no port, pin, outline, obstruction or clock tree, so its
abstract is release 1.1's byte for byte (``make spare-abstract``), and your
chip swaps it in without a new floorplan. The netlist holds the pool.

STATUS bit 15 in metal (release 1.4)
------------------------------------

Release 1.4 is release 1.3 with ``STATUS`` bit 15 (``ERR``), made from 21 of
its spare cells by new metal and vias alone. Its ports, pins, outline, clock
trees, timing budgets and every base layer are release 1.3's, so everything
above holds for it, and it differs from release 1.3 at the registers in one
bit:

.. list-table::
   :header-rows: 1

   * - Register
     - Releases 1.0 to 1.3
     - Release 1.4
   * - ``STATUS`` bit 15 (``ERR``)
     - reads 0
     - 1 when a read of ``ERRORS`` at the same edge would return a nonzero
       value (Interface of the latency equalizer, *ERR, from release 1.4*)

Software that polls ``STATUS`` for a pending change then learns from the same
access whether any error counter has counted. The block has no release
field, so software cannot tell a release 1.3 part, whose bit 15 reads 0, from
a release 1.4 part with no error. Take the release from the chip's own
identification, and use ``ERR`` only on release 1.4. ``ERRORS`` is valid
from release 1.1.

Masks
~~~~~

The change needs new masks for M2, M3, M4, V1, V2 and V3 only. Every other
GDS layer, M1 and the base layers included, is release 1.3's, as the mask
list that ``make metal-masks`` generates from both releases' GDS shows (run
records, Mask list). A chip built with release 1.3 takes release
1.4 by those six masks.

Spare cells in use
~~~~~~~~~~~~~~~~~~

The change takes these cells of three groups of the register block, which
now carry the function:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells in use
   * - ``spare_g21``
     - ``and5``, ``and4``, ``and2``, ``ao21``, ``ao22``, ``nor2``, ``nor3``,
       ``inv_a``, ``inv_b``, ``inv_c``
   * - ``spare_g22``
     - ``and5``, ``and4``, ``and2``, ``ao21``, ``ao22``, ``nor2``, ``inv_a``,
       ``inv_b``
   * - ``spare_g11``
     - ``and5``, ``and4``, ``and2``

They keep their names and their ``dont_touch``, so that no chip step
resizes or removes them, and both written constraint files of the views
list them on a line of their own (``# Spare cells in use by the function``).
``get_cells spare_g*`` still finds them: never take a cell from that list
for another change. Some of their inputs stay on the group's low tie
(``B`` of ``spare_g22_ao21``, ``B1`` and ``B2`` of both ``ao22`` cells),
which the function needs, so leave those ties as they are too. The run
record Spare cell list of release 1.4 marks every cell in use.

What remains of the pool
~~~~~~~~~~~~~~~~~~~~~~~~

35 of the 38 groups stay complete, and the other 36 cells of the three
spent groups, their ties included, stay as release 1.3 has them. Every unit but the register block
keeps its reach. In the register block, the farthest cell lies 23.54 um from
a complete group, against 20 um before, and 492 of its 3,842 cells lie beyond
20 um. A fix there must be timed with the longer wire or take the cells left
in the spent groups (Plan of the latency equalizer, Release 1.4, The pool
after the change).

Views
~~~~~

``make views`` writes release 1.4's views into ``build/flow/views_r14``.
Its abstract is release 1.3's byte for byte (``make metal-abstract``), so your
chip swaps it in without a new floorplan, and ``make metal-views-check``
reads the views back and checks that both constraint files keep the whole
pool and name exactly the spares in use. The timing models and the netlist
carry the change.

Compact part (release 1.6)
--------------------------

Release 1.6 is release 1.4's function at ``EB_DEPTH`` 8 with the mends of
the join wait and the ``SLACK`` clear, on a die of 80% of release 1.1's. It
replaces release 1.5, which lacks the mends, on the same outline and pins.
Its ports, registers, clocks, resets, modes and timing budgets are release
1.4's, including ``STATUS`` bit 15, so everything above holds for it except
what this section gives. It carries a spare pool of its own.

Top cell name
~~~~~~~~~~~~~

The part keeps the top cell name ``leq`` in every view (GDS top cell, LEF
macro, Liberty cell, netlist module and the SPEF's design name), because its
ports and its RTL instantiation are release 1.4's. A chip holds one part in
both of its copies. A chip that must hold the part beside an earlier part
has to rename one part's views together, all six of them, before they enter
the chip's library, since two different cells of one name cannot share a
library or a GDS. The chip's netlist then instantiates the renamed cell for
that copy.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Compact part
   * - die
     - 169.344 x 107.46 um (18,198 um2), origin at the lower left corner
   * - core
     - 165.024 x 103.14 um, lower left corner at (2.16, 2.16)
   * - signal routing inside, obstructions
     - as release 1.0

Every pin keeps its edge, layer and order, and every pin moves, so the
part's abstract replaces release 1.4's wherever the part is used.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stretch (um)
     - Pins
     - Clock pin
   * - north
     - 4.16 to 165.18
     - 205
     - ``core_clk`` at 83.87
   * - south, lane ``qdr_*0``
     - 3.16 to 42.42
     - 147
     - ``qdr_rclk0`` at 22.81
   * - south, lane ``qdr_*1``
     - 44.42 to 83.67
     - 147
     - ``qdr_rclk1`` at 64.04
   * - south, lane ``rld_*0``
     - 85.67 to 124.93
     - 147
     - ``rld_rclk0`` at 105.32
   * - south, lane ``rld_*1``
     - 126.93 to 166.18
     - 147
     - ``rld_rclk1`` at 146.56
   * - east
     - 19.44 to 103.30
     - 290
     -
   * - west, AXI4-Lite
     - 45.84 to 103.30
     - 100
     - ``cfg_clk`` at 74.27
   * - west, scan
     - 4.16 to 36.24
     - 17
     -

The south pins stand at a step of 0.267 um, 5.6 M5 tracks, against 0.301 um
in release 1.0.

Power and the bump array
~~~~~~~~~~~~~~~~~~~~~~~~

The part's M8 and M9 straps are twice as dense as release 1.0's: 30 ``VDD``
straps at x = 6.76 + 5.4 k um (k = 0 to 29) and 31 ``VSS`` straps at x =
4.16 + 5.4 k um (k = 0 to 30), 1.6 um wide. The static drop was analysed
with all 20 pads of the chip's bump array wholly over the die, their centres
at x = 8.85 + 37.908 i and y = 8.57 + 30.105 j um (i = 0 to 4, j = 0 to 3)
in the part's coordinates, ``VDD`` where i + j is even. Place each copy of
the part so that its pads fall there, within 0.85 um east or west and 0.57
um north or south. A copy placed an odd number of pad pitches away would
find ``VDD`` and ``VSS`` swapped, which was not analysed.

Spare cells
~~~~~~~~~~~

The part carries a pool of its own: 46 groups of release 1.3's 16 spare
kinds and three ties, 874 cells and 92 tie nets, none in use. The rules of
release 1.3 hold for it (Spare cells, release 1.3): you find the groups with
``get_cells spare_g*``, every spare and tie net is ``dont_touch`` in the
database and in both modes' written constraints, and the spare list
(``runs/spare_list_compact.rst``) gives each group's centre and cells. The
part's group names and places are its own, so a fix planned on an earlier
release does not carry over.

Views
~~~~~

``make compact-views`` writes the part's views into
``build/compact/flow/views`` from its final layout, the pool included, with
the same files and names as release 1.0's, and the part's sign-off reads
them back (``make compact-views-check`` reads them against the part's plan).
``make views`` builds them with the other releases' views.

What was not analyzed
---------------------

The following were not analyzed for this block, so the chip must cover them:

* crosstalk delay and noise, which no analysis of the block covers,
* current density and electromigration, since the kit gives no current
  limits,
* dynamic voltage drop, since only the static drop was analyzed,
* antenna effects, since the kit has no antenna rules.

The design rule check ran on a sample of 50 of the die's 247 windows, and LVS
traced metal and vias to the cells' pins without extracting devices.
