Integration notes
=================

These notes are for the chip team that places two copies of ``leq``, one per
search pipeline. The ports and registers are specified in the interface
document. This page covers what the chip must provide and what the hand-off
views contain.

Hand-off views
--------------

``make views`` writes the views of the final layout under ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the block's layout, with the 19 ``fakeregfile_128x64`` macros left as
       empty cells, to be merged with the memory views
   * - LEF
     - abstract for placement at the top
   * - Liberty, one file for each of SS, TT and FF
     - timing views of the block's ports, written from constraints without a
       driving cell so that the top's own drivers are not counted twice
   * - netlist
     - the final Verilog netlist, scan chains included
   * - SPEF
     - the block's parasitics at each corner
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``, the two modes

Clocks
------

``core_clk`` and ``cfg_clk`` must come from one clock generator with their
rising edges aligned: ``cfg_clk`` is ``core_clk`` divided by two, and the
block times the paths between them as synchronous paths. The tree of
``cfg_clk`` inside the block is balanced to that of ``core_clk``, so the top
must deliver both to the pins with the same insertion delay.

Each lane clock comes from its PHY with the lane's data. The data must change
between 0.15 and 0.90 ns after the rising edge of the lane clock at the
block's pins, and the lane clock may drift against ``core_clk`` without
bound. Each lane clock is treated as asynchronous to every other clock.

In shift mode the tester drives one 100 MHz clock on all six clock pins and
holds every reset pin high.

Resets
------

Every reset pin is active low and may be asserted at any time. It must be held
low for at least 20 ``core_clk`` cycles (18.75 ns) with every clock running.
The AXI4-Lite master must be reset with ``cfg_rst_n``.

Memory returns
--------------

Each memory must return its words in the order of the keys that name it, no
earlier than 2 core cycles after the key was accepted, and within 240 core
cycles (RET_MAX). Words that arrive after their key's deadline are dropped and
counted as late, but a word later than RET_MAX can be taken for a later key
after a reset or after a source joins.

Each lane may be named by at most every second key, since a lane delivers one
word per lane clock cycle at half the core rate.

Power
-----

The block's supplies, ``VDD`` and ``VSS``, are pins on the M9 straps of its
grid. The grid was checked with supply bumps placed on those straps as the
sign-off configuration lists them, so the top's bumps or straps must reach
the same straps at a pitch no coarser than that. The static drop inside the
block is counted against the specification's 3% per rail, so the top's own
drop comes on top of it.

Signals route on M1 to M7. M8 and M9 carry only the power mesh.

Scan
----

There are eight chains, ``scan_in[i]`` to ``scan_out[i]``, each within one
clock domain (see the interface document). The scan flops have an inverting
output, so a chain inverts its data once per flop. The chain order is written
by the flow beside the final netlist.
