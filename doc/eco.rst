ECO of release 1.1
==================

Release 1.1 adds the ``ERRORS`` register at 0x0C (see *ERRORS, from release
1.1* in the interface specification). It is built as a functional ECO on the
routed release 1.0 layout, so that a chip that has taken the 1.0 abstract keeps
its pins, outline and clock trees. The 1.0 RTL, constraints and the scripts
that build its layout are unchanged, and ``make`` still builds the 1.0 layout
first. Only the views script changed, to write the abstract with every used
layer obstructed whole (design review P8).

Sources
-------

The change is kept as three patches that ``make eco-sources`` applies to a copy
of the 1.0 sources in ``build/r11/src``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``eco/rtl.patch``
     - ``leq_csr``: 0x0C mapped for reads and writes, and its read value
   * - ``eco/model.patch``
     - the reference model and its cases
   * - ``eco/tb.patch``
     - the testbench checks of ``ERRORS``

Synthesis of the patched RTL (``make eco-synth``) gives the reference netlist
that the sign-off command proves the ECO's netlist equal to.

Gate-level change
-----------------

The RTL change alters the next-state function of three register groups in
``u_csr`` and adds no register:

* ``axil_rdata[27:0]`` take bit n of ``ERRORS`` on a read of 0x0C,
* ``axil_rresp[1]`` gives OKAY for a read of 0x0C,
* ``axil_bresp[1]`` gives OKAY for a write of 0x0C.

The patch is derived from the RTL change by hand, on these grounds. In 1.0 a
read of 0x0C selects no register, so the read data loaded for it is 0. The new
data input of ``axil_rdata[n]`` is therefore the old one ORed with a term that
is 1 only when the read data is loaded for 0x0C (``read_wait`` high,
``cfg_rst`` low, read address 0x0C) and counter n is nonzero. In the same
cycle the old ``axil_rresp[1]`` input is 1 (SLVERR), and it is ANDed with the
inverse of that term. ``axil_bresp[1]`` is treated alike, with the term of a
write that commits to 0x0C. Every signal of the patch is taken at a register's
output, since the registers keep their RTL names and polarity. The old logic
stays as it is and keeps driving its loads.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - read of 0x0C, out of reset (one AND4, NOR3, AND3, AND3)
     - 4
   * - flag of each of 28 counters: three AND5 and an AND4 over the 16
       inverted bits, an inverter
     - 140
   * - OR into each of 28 read data bits (AO21)
     - 28
   * - read response (inverter, AND2)
     - 2
   * - write of 0x0C and write response
     - 7
   * - total
     - 181

``flow/errors_eco.tcl`` makes this change on the routed database. It takes
out the fillers, locks every 1.0 cell, adds the cells and reconnects the
register inputs, and places the new cells. A cell that drives a register's
data pin goes beside that register. Every other new cell goes to the centre of
the cells that drive its inputs, so each counter's flag is formed among the
counter's own flops: its 16 taps stay short, and one wire a counter runs to
the read data register. The script then legalises the new cells into free
sites, destroys the wires of every net whose pins changed, and routes
incrementally. It then fills and extracts, times the
functional mode and repairs it where the change broke something. Its timing
report and repair steps repeat those of the 1.0 ECO script
(``flow/eco.tcl``), which stays as release 1.0 built it. The flow's
final report and GDS merge run on the result as a flow variant of its own
(``r11``). Last, the path script (``make paths``) times every timing group of
both modes on the final layout, at SS for setup and FF for hold, each corner
in a session of its own, and a negative slack fails the stage. Its setup
agrees with the sign-off command's to 0.1 ps (design review F1).

The equivalence of the result is proved twice: the sign-off command's
``equiv`` proves the ECO's netlist equal to the synthesized patched RTL, and
``make eco-equiv`` proves it equal to the patched RTL with the equivalence
checker (``tools/README.rst``).

Building it
-----------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-sources``
     - the patched copy of the sources in ``build/r11/src``
   * - ``make eco-synth``
     - synthesis of the patched RTL, the reference of ``equiv``
   * - ``make eco-layout``
     - the ECO on the routed 1.0 database, to the final report and GDS
   * - ``make eco-equiv``
     - the equivalence proof of the ECO's netlist against the patched RTL
   * - ``make eco-function``
     - the sign-off command's design and testbench checks on the patched
       sources (in CI)
   * - ``make views``
     - the views of both releases, the 1.1 views in ``build/flow/views_r11``
   * - ``make eco-abstract``
     - the byte-for-byte comparison of the two abstracts
   * - ``make eco-own-checks``, ``make eco-views-check``
     - the project's own checks and the views read-back on the ECO's layout
   * - ``make eco-picture``
     - the ECO's layout with its new cells marked

``make signoff`` builds both releases from a clean build folder and runs the
sign-off command on each configuration (``signoff/leq.toml`` and
``signoff/leq_eco.toml``), and the own checks and views read-back on each
layout.

The sign-off configuration
--------------------------

``signoff/leq_eco.toml`` includes the same locked limits as release 1.0. Its
sources are the patched copy (``eco/design.json``), its reference netlist the
synthesized patched RTL, and its layout the ECO's. Its ``[frozen]`` table
compares the ECO's layout with the routed 1.0 layout and keeps the ports,
pins and their order, the outline, the clock trees and the placement. Since
no 1.0 cell is moved, resized or removed, the placement needs no exception.
The new cells are all in ``u_csr`` and named ``u_csr.errors_*_eco``. The
goals on ``cells_added`` and ``nets_rerouted`` are twice the estimate below.

Estimate
--------

This estimate was written before the first ECO run, and the sign-off goals of
the ECO are set at twice it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (maximum)
   * - ``cells_added``
     - 190: the 181 cells above, and up to 10 buffers from repair on the read
       term, which loads 29 pins
     - 380
   * - ``nets_rerouted``
     - 800: 190 new nets, 499 1.0 nets whose pins change (448 counter bits,
       16 address bits, 5 control registers, 30 old data nets), and about 15%
       more where the router moves neighbours
     - 1600

Result
------

The figures below come from run L18, one ``make signoff`` from a clean
checkout that built both releases (run record ECO of release 1.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
     - Goal
   * - ``cells_added``
     - 190
     - 181, all in ``u_csr``
     - at most 380
   * - ``nets_rerouted``
     - 800
     - 702
     - at most 1,600
   * - ``cells_moved``, ``cells_resized``, ``cells_removed``
     - 0
     - 0, 0, 0
     - 
   * - legalisation of the new cells
     - 
     - at most 1.5 um from their places
     - 
   * - repair
     - 
     - none needed
     - 

The change costs 17.6 um2 of cells (6,051.5 to 6,069.1 um2) and 0.08 points
of utilization (53.47% to 53.56%). Every slack, clock arrival and Gray bus
figure of release 1.0 moved by less than half a picosecond, the static drop
by 0.002 points and the power by 0.06 mW. The largest move on a path near its limit is shift
hold at FF on ``req_key[15]``, from +3.0 to +2.8 ps. That path has no new
cell on it. The tester's input delay counts from the clock arrival at
``u_csr.axil_rvalid``, and the rerouted nets near the ``cfg_clk`` root
changed that net's load from 3.43 to 3.39 fF, which makes the reference
arrive 0.2 ps earlier. Sign-off's own table of every figure of both releases
is the run record Sign-off figures of releases 1.0 and 1.1.
