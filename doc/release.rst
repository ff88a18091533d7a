Releases
========

Release 1.3
-----------

Release 1.3 is release 1.1 with a pool of spare cells in its routed layout,
so that a later fix to the function costs metal and via masks only (Plan of
the latency equalizer, section Release 1.3). Its ports, pins, outline,
registers, clock trees, constraints and function are release 1.1's, and its
abstract is release 1.1's byte for byte. It is built from commit 538fd00.
The depth-4 part, release 1.2, stays as released and has no spare cells.

The pool
~~~~~~~~

38 groups of 19 cells, 722 cells in all, with 76 tie nets. Each group holds
three INVx1, one each of BUFx4, NAND2x1, NOR2x1, AND2x2, AO21x1, AO22x1,
XOR2x2, NOR3x1, AND4x1, AND5x1 and HB1xp67, two SDFHx1, two TIELOx1 and one
TIEHIx1, all RVT. By kind the pool holds 114 INVx1, 76 SDFHx1, 76 TIELOx1
and 38 of each other cell. Every cell of the function has a complete group
within 40 um, 30 um in the intake and slot state and 20 um in the register
block. The spare list (run record Spare cell list, and
``runs/spare_list.csv``) gives every group and cell, and the integration
notes say how a metal-only change uses them.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 against 1.1
   * - RTL, function
     - none; the final netlist is proved equal to release 1.1's RTL
   * - layout
     - 722 spare and tie cells added in free sites, 111 nets routed or
       rerouted (76 tie nets, 35 neighbours); no release 1.1 cell moved,
       resized or removed, and no wire from M6 up changed
   * - abstract (``leq.lef``)
     - equal to release 1.1's, byte for byte
   * - netlist
     - release 1.1's with the pool
   * - written constraints
     - release 1.1's, with ``set_dont_touch`` on every spare cell and tie
       net
   * - timing models, parasitics
     - rebuilt from the layout in ``build/flow/views_r13``

Before and after
~~~~~~~~~~~~~~~~

Both columns come from the same run, L21, whose release 1.1 figures equal
run L20's. Every sign-off figure of both is in the run record Sign-off
figures of releases 1.1 and 1.3.

.. list-table::
   :header-rows: 1

   * - Figure (run L21)
     - Release 1.1
     - Release 1.3
     - Limit
   * - setup WNS, func, SS / TT / FF
     - +62.96 / +164.79 / +197.99 ps
     - +62.96 / +164.79 / +197.99 ps
     - 0
   * - hold WNS, func, SS / FF
     - +26.82 / +9.28 ps
     - +26.79 / +9.28 ps
     - 0
   * - hold WNS, shift, SS / FF
     - +26.13 / +2.77 ps
     - +26.13 / +2.78 ps
     - 0
   * - setup WNS, shift, SS
     - +6.290 ns
     - +6.290 ns
     - 0
   * - insertion delay, skew per domain, SS
     - at most 237.6 ps, at most 16.5 ps
     - at most 237.6 ps, at most 16.5 ps
     - 350 ps, 80 ps
   * - Gray spread, worst bit, buffer data, SS
     - 4.3, 107.1, 280.1 ps
     - 4.3, 107.1, 280.1 ps
     - 150, 600, 900 ps
   * - static drop, VDD
     - 2.716%
     - 2.716%
     - 3%
   * - SLVT share
     - 0%
     - 0%
     - 25%
   * - throughput
     - 1,066.7 Mkeys/s
     - 1,066.7 Mkeys/s
     - 1,066.6 Mkeys/s
   * - cells of the function, placed
     - 35,831
     - 35,831
     -
   * - spare and tie cells of the pool
     - none
     - 722
     -
   * - cell area, utilization
     - 6,069.1 um2, 53.56%
     - 6,151.7 um2, 53.94%
     -
   * - power in the workload at TT, leakage
     - 108.78 mW, 2.458 mW
     - 108.78 mW, 2.458 mW
     -
   * - wire length, vias
     - 285,464 um, 353,516
     - 285,972 um, 356,196
     -

Every slack of release 1.3 is within 0.2 ps of release 1.1's (``make
spare-compare``), and every other figure within 2%, except those that the
pool moves by design: the cells, the cell area (+1.4%) and the utilization.
The power's figures are the sign-off command's at the workload, in which the
spares switch nothing, and its leakage moves by 0.1 uW.

Sign-off
~~~~~~~~

One ``make signoff`` from a clean checkout of commit 538fd00, with the
specification's limits beside it (run L21), built all four releases and
signed off each, with each earlier release's figures compared with the
record.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - release 1.0, ``signoff/leq.toml``
     - SIGNOFF PASS, 29 passed; own checks and views read-back pass
   * - release 1.1, ``signoff/leq_eco.toml``
     - SIGNOFF PASS, 30 passed (``frozen`` included); own checks, views
       read-back and the abstract comparison pass
   * - release 1.3, ``signoff/leq_spare.toml``
     - SIGNOFF PASS, 30 passed (``frozen`` with its goals included); own
       checks, the spare checks, views read-back, the abstract comparison,
       the final netlist's proof and the comparison with release 1.1 pass
   * - release 1.2, ``signoff/leq_d4.toml``
     - SIGNOFF PASS, 29 passed (goal ``die_area_um2`` included); own
       checks, views read-back, the final netlist's proof, the depth checks
       and the ``drop_wait`` run with its bad input pass
   * - release 1.3, ``--release`` on the same layout
     - SIGNOFF PASS, 30 passed, ``record`` 16 of 16; not applicable:
       antenna, rebuilt, levels, faults

The records are in the run records Final sign-off, Spare pool of release 1.3
and Release runs, with the command's output.

Known limitations
~~~~~~~~~~~~~~~~~

Those of releases 1.1 and 1.0 hold for 1.3 too. Further:

* The pool guarantees one complete group within each cell's reach. The
  median is two to five groups, and one at the fewest in every unit, so a
  wider fix takes cells from further groups and must be timed for it.
* A fix on a path below its unit's 5th-percentile setup slack cannot take an
  AND5 at the full reach.
* A spare flop that joins the function is not scanned unless the change
  also joins it to a chain.
* About half the tie nets jump to M4 for under 1 um.
* The spare plan was reviewed after two trial insertions in the build
  folder, not before the first one.

Release 1.2
-----------

Release 1.2 is the depth-4 part: release 1.1 with lane buffers of four
entries instead of eight, laid out from the RTL on its own smaller outline
(Depth-4 part). The specification accepts a depth of 4 to 8 with throughput
and latencies unchanged, so the ports, registers, clocks, modes and timing
budgets are release 1.1's, ``ERRORS`` included. It is for a chip that needs
the area more than the deeper buffers, and it is built from commit 90a081b.

What changes against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against 1.1
   * - RTL
     - the top's ``EB_DEPTH`` default at 4 (``d4/depth.patch``), and the lane
       buffer's drops passed to the overflow toggle at most every second lane
       edge (``d4/overflow.patch``), without which the testbench's
       ``registers`` run lost two drops a burst at depth 4 (design review P9)
   * - outline
     - die 180.468 x 114.48 um (20,660 um2) against 189.54 x 120.42 um, sized
       from the part's own synthesis at 54% and 1.6:1 (Plan of the latency
       equalizer, section Depth-4 part)
   * - pins
     - the same edges, layers and order; every pin moves, and the south pins
       stand at 0.286 um instead of 0.301 um
   * - abstract and views
     - the part's own, in ``build/d4/flow/views``; the top cell keeps the
       name ``leq``, so a chip holds one part or the other (Integration notes,
       section Depth-4 part)
   * - power grid and feed points
     - the same grid from the same core origin, fed by the same bump array at
       the same place against the die's south-west corner
   * - constraints
     - the same files; the Gray pointer bound follows the depth to 350 ps

What it gains
~~~~~~~~~~~~~

Against release 1.1, in the same run L20: 9.5% of the die (2,164 um2), 18% of
the cell area (1,090 um2), 2,328 registers and 3,947 placed cells. The lane
trees are 18 to 48 ps shorter at SS. The power at the workload falls only from
108.78 to 108.38 mW, because the 19 SRAMs draw 82 mW of it in either part and
the entries that go were clock-gated while idle. The static drop falls from
2.72% to 2.28%. Setup at SS has 29 ps less slack (+33.5 ps), on the slot
state's pointer search, which synthesis mapped with its synchronous reset in
front of the flop. Every figure of both parts from run L20 is in the run
record Release 1.1 and release 1.2 side by side.

Sign-off
~~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
90a081b, with the specification's limits beside it (run L20), built releases
1.0, 1.1 and 1.2 and signed off each.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - release 1.0, ``signoff/leq.toml``
     - SIGNOFF PASS, 28 passed; own checks and views read-back pass
   * - release 1.1, ``signoff/leq_eco.toml``
     - SIGNOFF PASS, 29 passed (``frozen`` included); own checks, views
       read-back and the abstract comparison pass
   * - release 1.2, ``signoff/leq_d4.toml``
     - SIGNOFF PASS, 28 passed (goal ``die_area_um2`` at 20,660 um2
       included); own checks, views read-back, the final netlist's proof and
       the depth checks pass
   * - release 1.2, ``--release`` on the same layout
     - SIGNOFF PASS, 29 passed, ``record`` 16 of 16; not applicable: frozen,
       antenna, rebuilt, levels, faults

The records are in the run records Final sign-off and Release runs, with the
command's output, and the part's layout is drawn in ``runs/layout_d4.png``.

Known limitations
~~~~~~~~~~~~~~~~~

Those of releases 1.1 and 1.0 hold for 1.2 too. Further:

* The part's chip placement must put its south-west corner where release
  1.0's was against the bump array; other placements were not analysed.
* The count of waiting drops saturates at 7, which only the ``drop_wait``
  run reaches, with ``core_clk`` stopped. Beyond the conditions that the
  interface states, ``OVFL[n]`` undercounts (Interface of the latency
  equalizer, section OVFL in release 1.2). The design file's twelve runs
  cover 167 of 168 branches, and ``drop_wait`` the last.
* Hold in shift mode at FF is +2.3 ps, the part's thinnest margin.

Release 1.1
-----------

Release 1.1 adds one read-only register, ``ERRORS`` at 0x0C, whose bit n is 1
while error counter n is nonzero, so that software finds the counters to read
with one access (Interface of the latency equalizer, section ERRORS, from
release 1.1). Nothing else at the ports or registers changes. It is built as
a functional ECO on the routed release 1.0 layout, so the pins, outline and
clock trees that chip integration has taken stay as they are (ECO of release
1.1). It is built from commit 765aefe.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 against 1.0
   * - RTL
     - ``leq_csr`` only, by ``eco/rtl.patch``: 0x0C mapped for reads and
       writes, its read value the counters' nonzero flags
   * - layout
     - 181 cells added in free sites inside the register block's area, 702
       nets rerouted; no 1.0 cell moved, resized or removed
   * - abstract (``leq.lef``)
     - equal to the release 1.0 abstract, byte for byte
   * - timing models, netlist, parasitics, constraints
     - rebuilt from the ECO's layout in ``build/flow/views_r11``; the models'
       figures differ from 1.0's by fractions of a picosecond, and the
       written constraints may name another reference register at the same
       mean clock arrival
   * - testbench and reference model
     - ``ERRORS`` checked against the model in the runs that exercise the
       counters (``eco/tb.patch``, ``eco/model.patch``)

The release 1.0 abstract of run L16 obstructed the block shape by shape. Any
change inside the block changes such an abstract, so both releases now write
it with every layer that the block uses obstructed whole (design review P8).
Its outline, pins and supply pins are byte for byte those of run L16's, and
the integration notes already ask you to route nothing across the block. If
your chip has taken run L16's abstract, replace it once with this one.

Sign-off
~~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
765aefe, with the specification's limits beside it (run L18), built
both releases and signed off each.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - release 1.0, ``signoff/leq.toml``
     - SIGNOFF PASS, 28 passed; own checks and views read-back pass
   * - release 1.1, ``signoff/leq_eco.toml``
     - SIGNOFF PASS, 29 passed (``frozen`` included); own checks, views
       read-back and the abstract comparison pass
   * - release 1.1, ``--release`` on the same layout
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults

The records are in the run records Final sign-off, ECO of release 1.1 and
Release runs, with the command's output.

.. list-table::
   :header-rows: 1

   * - Figure (run L18)
     - Release 1.0
     - Release 1.1
     - Limit
   * - setup WNS at SS, func
     - +63.0 ps
     - +63.0 ps
     - 0
   * - hold WNS at FF, func / shift
     - +9.3 ps / +3.0 ps
     - +9.3 ps / +2.8 ps
     - 0
   * - static drop, VDD
     - 2.718%
     - 2.716%
     - 3%
   * - Gray spread, worst bit, SS
     - 4.3 ps, 107.1 ps
     - 4.3 ps, 107.1 ps
     - 150, 600 ps
   * - insertion delay, skew per domain
     - at most 237.6 ps, at most 18.4 ps
     - at most 237.6 ps, at most 18.4 ps
     - 350 ps, 80 ps
   * - power in the workload at TT
     - 108.83 mW
     - 108.78 mW
     - 
   * - placed cells, utilization
     - 35,650, 53.5%
     - 35,831, 53.6%
     - 
   * - throughput
     - 1,066.7 Mkeys/s
     - 1,066.7 Mkeys/s
     - 1,066.6 Mkeys/s

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.0 below hold for 1.1 too. Further:

* The ECO's gate-level change was derived by hand from the RTL change and is
  proved equal to the synthesized patched RTL by the sign-off command and to
  the patched RTL by the equivalence checker.
* Since run L19 the ``ERRORS`` checks drive a counter of every kind to
  saturation and sweep every kind around its edges and its clear. They do not
  saturate every counter, and they leave the lanes' LATE and UNEXP out of the
  sweeps (Verification of the latency equalizer, section ERRORS checks of
  release 1.1).

Release 1.0
-----------

Release 1.0 hands the latency equalizer ``leq`` to chip integration: the
block at full size, flat in ASAP7 at a 937.5 ps core clock, with 19 SRAM
macros, built from commit 97d547c of this repository. The commits after it
add the records of the release runs and change no design, constraint or flow
file.

What it delivers
~~~~~~~~~~~~~~~~

The views are written by ``make views`` into ``build/flow/views`` and read
back by ``make views-check``. How to use them is described in Integration
notes.

.. list-table::
   :header-rows: 1

   * - Item
     - File or source
   * - layout
     - ``leq.gds``, with the SRAM macros as empty cells
   * - abstract
     - ``leq.lef``
   * - timing models at SS, TT and FF
     - ``leq_slow.lib``, ``leq_typical.lib``, ``leq_fast.lib``
   * - netlist
     - ``leq.v``
   * - parasitics
     - ``leq.spef``
   * - constraints of both modes
     - ``leq_func.sdc``, ``leq_shift.sdc``, written from
       ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - spread and worst bit of each Gray bus at SS and FF, from the routed
       layout
     - ``make own-gray`` on the final layout
   * - testbench run with zero early or late results, each rclk at a random
       phase and drifting a full period
     - ``make phase-drift``, written up in the run record Phase and drift
   * - specification, interface and integration notes
     - Plan of the latency equalizer, Interface of the latency equalizer,
       Integration notes

You can rebuild every item from a clean checkout with ``make signoff``,
which runs the flow to GDS, the ECO, the views, the sign-off command and the
project's own checks.

Tools
~~~~~

Synthesis, place and route, simulation and equivalence run on the installed
tools listed with their versions in ``tools/README.rst``, which also names
the tool behind each step. The other tools are open.

.. list-table::
   :header-rows: 1

   * - Tool
     - Version
     - Used for
   * - OpenROAD-flow-scripts, with its ASAP7 platform
     - the installation in ``$FLOW_HOME``
     - the stock flow that the router runs, and the kit's files
   * - OpenROAD
     - 26Q2
     - the layout picture
   * - KLayout
     - 0.30.8
     - the GDS merge
   * - Verilator
     - 5.046
     - the testbench under the sign-off command
   * - Rumur
     - v2025.02.02-1
     - the Murphi models of the slot protocol
   * - Python
     - 3.11.7
     - the floorplan and the project's own checks
   * - SymbiYosys with Yosys and Yices
     - 0.68, 0.69, 2.7.0
     - the formal proofs of the three surviving mutants (``make formal``)
   * - ``signoff``
     - 1.6d
     - sign-off

Sign-off
~~~~~~~~

From a clean checkout of commit 97d547c, with the specification's limits
beside it, ``make signoff SIGNOFF_FLAGS=--record`` (run L16) built the block
from the RTL to GDS and the views in 21 minutes. The sign-off command gave::

    SIGNOFF PASS leq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks (``own-clocks``, ``own-gray``, ``own-cells``,
``own-scan``, ``own-reset``) and ``make views-check`` all passed on that
layout. ``signoff run signoff/leq.toml --release`` on the same layout then
gave::

    SIGNOFF PASS leq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The records are in the run records Final sign-off and Release runs, with the
command's output.

.. list-table::
   :header-rows: 1

   * - Figure (run L16)
     - Value
     - Limit
   * - setup WNS at SS, func
     - +63.0 ps
     - 0
   * - hold WNS at FF, func / shift
     - +9.3 ps / +3.0 ps
     - 0
   * - static drop, VDD / VSS
     - 2.72% / 2.67%
     - 3%
   * - Gray spread, worst bit, buffer data at SS
     - 4.8 ps, 107.0 ps, 279.6 ps
     - 150, 600, 900 ps
   * - insertion delay, skew per domain
     - at most 234 ps, at most 16.9 ps (18.4 ps with the clock script as
       changed for design review F1)
     - 350 ps, 80 ps
   * - power in the workload at TT
     - 108.8 mW
     - 
   * - placed cells, utilization
     - 35,650, 53.5%
     - 
   * - throughput
     - 1,066.7 Mkeys/s
     - 1,066.6 Mkeys/s

Known limitations
~~~~~~~~~~~~~~~~~

What was not analyzed for the block, and the limits of the timing models,
are given in Integration notes (sections Using the timing models and What was
not analyzed). Further:

* The SRAM macros have a typical timing view only, derated by 10% at every
  corner, so paths through them, their power and the static drop are
  estimates. The drop analysis carries each SRAM at its workload power plus
  0.5 mW.
* DRC ran on 50 of the die's 247 windows, and LVS traced metal and vias to
  the cells' pins without extracting devices, since the kit has no LVS deck.
* The block is built at EB_DEPTH 8. EB_DEPTH 4 is verified on the RTL only,
  where the ``registers`` run's exact overflow count fails under its
  out-of-specification 500 ps lane clock burst.
* Three figures lie within 10% of their limits: the static drop (2.72%) and
  hold at FF in both modes (+9.3 and +3.0 ps). The Final sign-off record
  says what moves each.
* The cell count is about 30% under the 50,000 estimate.

Open items
~~~~~~~~~~

``signoff/pending`` is empty. The sign-off command's mutant check lists
mutants 29, 95 and 107 as survivors, within its bars. The project answers
them outside that check: 107 with the macro read monitor of ``make bench``,
95 and 29 with the proofs of ``make formal`` (Verification of the latency
equalizer, section Surviving mutants).
