Hand-off views read back
========================

Run L16 built the hand-off views with ``make signoff`` from a clean checkout
of commit 97d547c (see the final sign-off record), and ``make views-check``
read them back in two sessions of the router: the abstract with the netlist
and parasitics, and the slow timing model with the functional constraints.
Both passed. ``make views-check-selftest`` ran the first session on an
abstract with one pin moved, and it failed as it must. The model comparison
between corners and the hand timing of the netlist below were made once, on
an earlier layout of commit 38e609b, and are marked so.

The views follow the partition rules of the sign-off command's closing notes.
Each timing model is written in a session of its own with one corner's
Liberty loaded, and the fast model's clock-to-output is its own
(``req_ready``, first table entry: 312.1 ps at SS, 223.4 ps at TT,
172.8 ps at FF, on the layout of commit 38e609b). The models are written with every ``set_driving_cell`` of
the constraints ignored. A model written with the drivers kept came out
identical, so the router's model writer does not count the clock port's
driver into the arcs either way.

Abstract and netlist
--------------------

The abstract is 189.54 x 120.42 um, the frozen die. Every signal pin reaches
the edge that the plan gives it, lies inside its planned stretch, follows the
planned order, and is on the layer whose direction suits its edge. No pin is
above M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Plan
   * - north
     - M5
     - 205
     - 205, ``req_valid`` to ``res_data[127]`` from 4.16 to 185.38 um
   * - south
     - M5
     - 588
     - four stretches of 147, one per lane, from 3.16 to 186.38 um
   * - east
     - M4
     - 290
     - 290, ``tbl_valid0`` to ``tbl_data1[143]`` from 21.60 to 116.26 um
   * - west
     - M4
     - 117
     - 100 AXI4-Lite and ``cfg_*`` pins from 54.48 to 116.26 um, 17 scan
       pins from 4.16 to 38.40 um
   * - supplies
     - M9
     - ``VDD`` and ``VSS``, 17 straps each
     - 

The clock pins sit where the plan puts them::

    views:   cfg_clk    west   M4  at  85.068 um
    views:   core_clk   north  M5  at  93.900 um
    views:   qdr_rclk0  south  M5  at  25.308 um
    views:   qdr_rclk1  south  M5  at  71.628 um
    views:   rld_rclk0  south  M5  at 117.900 um
    views:   rld_rclk1  south  M5  at 164.220 um

The netlist links against the kit's LEFs with 35,669 instances of 135
masters, the 19 SRAM macros among them, and every master has a slow corner
Liberty. Its 1,200 ports and the abstract's 1,200 signal pins match in name
and direction. The SPEF annotates every net that has a load. The 274 drivers
that it leaves out are SRAM read outputs that nothing reads (bits 24 to 63 of
each bank's third macro and 34 bits of the meta macro). The functional
constraints view names nothing that the netlist lacks.

Slow model at the ports
-----------------------

The model's arcs count from the block's clock pins. The budgets count from
the mean clock arrival at the registers, which the netlist and SPEF give at
SS as 230.3 ps for ``core_clk`` and 234.2 ps for ``cfg_clk`` (162.0 to
187.2 ps for the lane clocks). Each slack at a pin is therefore shifted by
that arrival, except on the lanes, whose budgets count from rclk at the pin.
In the table, the allowed delay is the budget plus the slack: the latest
input arrival or the longest outside output delay for setup, and the
earliest input change or the least outside output delay for hold, each from
the mean register edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Budget (ps)
     - Worst port
     - Slack (ps)
     - Allowed (ps)
   * - north inputs
     - setup
     - 610
     - ``req_key[23]``
     - 111.8
     - 721.8
   * - 
     - hold
     - 30
     - ``req_valid``
     - 105.6
     - -75.6
   * - north outputs
     - setup
     - 610
     - ``res_data[20]``
     - 91.8
     - 701.8
   * - 
     - hold
     - 30
     - ``res_key[3]``
     - 115.9
     - -85.9
   * - east inputs
     - setup
     - 420
     - ``tbl_data0[108]``
     - 225.4
     - 645.4
   * - 
     - hold
     - 0
     - ``tbl_data0[6]``
     - 110.6
     - -110.6
   * - west inputs
     - setup
     - 940
     - ``axil_arvalid``
     - 527.9
     - 1,467.9
   * - 
     - hold
     - 0
     - ``axil_rready``
     - 101.2
     - -101.2
   * - west outputs
     - setup
     - 940
     - ``axil_rdata[8]``
     - 595.9
     - 1,535.9
   * - 
     - hold
     - 0
     - ``axil_rdata[29]``
     - 112.7
     - -112.7
   * - south inputs, ``qdr_*0``
     - setup / hold
     - 900 / 150 after rclk
     - ``qdr_rvalid0`` / ``qdr_rdata0[77]``
     - 708.3 / 29.8
     - 1,608.3 / 120.2
   * - south inputs, ``qdr_*1``
     - setup / hold
     - 900 / 150 after rclk
     - ``qdr_rvalid1`` / ``qdr_rdata1[3]``
     - 717.5 / 28.0
     - 1,617.5 / 122.0
   * - south inputs, ``rld_*0``
     - setup / hold
     - 900 / 150 after rclk
     - ``rld_rvalid0`` / ``rld_rdata0[133]``
     - 723.1 / 27.7
     - 1,623.1 / 122.3
   * - south inputs, ``rld_*1``
     - setup / hold
     - 900 / 150 after rclk
     - ``rld_rvalid1`` / ``rld_rdata1[143]``
     - 758.8 / 29.2
     - 1,658.8 / 120.8

Every budget holds with the model, the least margin being 27.7 ps of hold on
``rld_rdata0[133]``. On the layout of commit 38e609b the same slacks were
also taken once by hand from the netlist and SPEF views with the functional
constraints view. There the two agreed within 15 ps on the outputs and 2 ps
on the lanes, and on the inputs of ``core_clk`` and ``cfg_clk`` the model
read 20 to 22 ps better, because the netlist's own timing also applies the
5% derates to the clock arrival of the register from which the budgets
count, and the model cannot. That comparison is not part of the check and
was not repeated on L16.

Every worst path starts or ends at a flop or a clock gate, so none of these
figures passes through an SRAM. The SRAMs' typical-only view matters to the
models only inside the block, where any arc through a macro is an estimate.

Abstracts of both releases
--------------------------

Run L18 built the views of both releases from one clean checkout. The abstract
of release 1.1 equals that of release 1.0 byte for byte (``make
eco-abstract``)::

    views: release 1.0 abstract 17395b5c4d47caa2, release 1.1 abstract 17395b5c4d47caa2
    views: the release 1.1 abstract equals release 1.0's

Both are written with every layer that the block uses obstructed whole. Run
L16 wrote the abstract with each shape obstructed, and such an abstract
changed in several hundred obstruction shapes between the two releases, which
is why the form was changed (design review P8). Everything in the abstract
above its obstructions (the outline, the site, every signal pin and the
supply straps, 9,660 lines) is byte for byte that of run L16. The read-back of
the release 1.1 views (``make eco-views-check``) passed as that of 1.0 did,
with the same least margin, 27.7 ps of hold on a lane input at SS.
``make eco-abstract-selftest`` moved the first pin shape by 0.144 um in a copy
of the abstract, and the comparison failed as it must.

Bad input
---------

``make views-check-selftest`` moves ``req_valid`` to the south edge of a copy
of the abstract (``tests/cases/own/abstract_pin_moved.txt``) and runs the
abstract session on it. The session ends with exit status 1::

    MISS pin req_valid is on the south edge, the plan puts it on the north edge
    views: 1 misses
    selftest: the read-back failed on the bad abstract, as expected

Not checked
-----------

The GDS is the ECO's own file, copied, so it was not read back here. The
sign-off command reads it for DRC and LVS. The shift mode's constraints view
was not read against the netlist, and only the slow model was held against
the budgets. The typical and fast models were compared with it only through
the clock-to-output figures above. The abstract's obstructions and the
SPEF's values were not examined.
