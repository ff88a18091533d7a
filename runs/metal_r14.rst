Status bit 15 in metal
======================

Run L23 built release 1.4 as a stage of ``make signoff``, on the routed
release 1.3 layout that the same run had just built and signed off. The plan
and its review are in Plan of the latency equalizer, section Release 1.4,
and design review rows X1 to X10. Before it, the same stage ran once in the
build folder on run L21's release 1.3 layout (S14-T1), after the review, and
its sign-off was repeated with ``--record`` (S14-T2). Both gave the layout
that run L23 rebuilt, net for net.

.. image:: layout_r14.png
   :width: 600

The picture shows the register block (x 0 to 50 um, y 55 to 115 um) with the
21 spare cells of the change marked in yellow and its new nets in a second
colour, with the wiring hidden.

The stage
---------

``flow/status_eco.tcl`` printed::

    status: before setup 30.5 ps, hold 4.3 ps
    status: 76 pins joined, 21 nets created, 61 nets to route
    status: all 93672 cells kept, each at its place and size
    status: after setup 30.5 ps, hold 4.3 ps

Its slack figures are the flow's own, with both corners in one session. The
incremental route, held to M2 to M4, started with 6 violations (4 metal
spacing and 1 short on M2, 1 cut spacing on V3) and ended with none after one
more pass. The stage takes under two minutes, and the final report and GDS
five more.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``frozen``, run L23)
     - Plan
     - Measured
     - Goal
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0, 0, 0, 0
     - 0 each
   * - ``nets_rerouted``
     - 61 and up to one neighbour each
     - 64
     - at most 120
   * - layers V0 and V4 to Pad
     - held
     - unchanged
     -

The router moved three neighbours besides the 61 nets of the change. The
frozen table also held the placement, the base layers (fill included), the
clock tree, the ports, pins, pin order and outline.

Measured against predicted
--------------------------

``make metal-measured`` on the final layout, at SS in ``func`` with the
project's own extraction, through each tap and the first new cell that it
feeds (run records, Status measured):

.. list-table::
   :header-rows: 1

   * - Path
     - Predicted slack
     - Measured slack
     - Measured minus predicted arrival
   * - worst, from ``errors_zero_20`` through ``spare_g22`` and ``spare_g21``
     - +167.7 ps
     - +237.4 ps
     - -72.1 ps
   * - from ``errors_zero_22``, the worst predicted
     - +165.4 ps
     - +239.5 ps
     - -76.5 ps
   * - release 1.3 data of bit 15, through the AO21
     - +295.2 ps
     - +300.2 ps
     - -7.4 ps
   * - read decode, from ``cfg_clk``
     - +1,234.5 to +1,574.6 ps
     - +1,224.6 to +1,561.5 ps
     - -14.6 to +10.7 ps

Over the 34 paths the difference runs from -79.0 to +10.7 ps. The model
prices each stage at the mean of its wires, so a wire between two spares is
charged to both of them: one spare agrees within 15 ps, and chains of four or
five are up to 79 ps pessimistic. The plan's Reach section now says so.

Masks
-----

``make metal-masks`` compared every GDS layer of releases 1.3 and 1.4
(run records, Mask list):

::

    Masks changed: M2, M3, M4, V1, V2, V3

M1 did not change, since the router reaches every pin from M2. No base layer,
no layer from V4 up and no text changed.

The pool check
--------------

``make metal-check`` on the final layout, with the change's 21 cells taken
by name from ``flow/status_change.txt``::

    Spare inputs on their ties: 1466 inputs, 76 tie nets, besides the 54 inputs that the change joins
    Open spare outputs: 625 of 625, besides the 21 cells of the change
    Pool: 35 of 38 groups complete, 722 cells (plan 722), 76 tie nets (plan 76)
    Result: PASS

Reach to the nearest complete group, with ``spare_g11``, ``spare_g21`` and
``spare_g22`` spent: every unit within its distance but the register block,
whose farthest cell (``_28056_``) lies 23.54 um from one, against 20 um, with
492 of its 3,842 cells beyond 20 um and one complete group within 20 um at
the median. With a spare of ``spare_g21`` moved onto a net of the change, the
check fails with ``MISS tie spare_g21_xor2/A is on u_csr.status_zero, which
no tie of spare_g21 drives``.

Sign-off
--------

``signoff run signoff/leq_metal.toml`` in run L23 gave SIGNOFF PASS with 30
checks passed: ``frozen`` 20 of 20 against release 1.3's final layout,
``goals`` 7 of 7, ``record`` 16 of 16 against the rows of S14-T2, and
``equiv`` proving the final netlist equal to the resynthesised release 1.4
RTL. The release run on the same layout passed too, with the release flag
set (run records, Release runs). ``make metal-equiv`` proved the final
netlist EQUIVALENT to the release 1.4 RTL, and ``make metal-compare`` found
every slack group within 0.3 ps of release 1.3's and every other figure
within 2%, but the counts that each release takes from its own start.

What was not checked
--------------------

* The new nets' antenna ratios: the kit gives no antenna data, and the
  sign-off command's ``antenna`` check is not applicable on ASAP7.
* Crosstalk on the rerouted nets, as for the rest of the block.
* The DRC deck ran on a sample of the die's windows, as for every release.
