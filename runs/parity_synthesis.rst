Parity trees and the clock root
===============================

The placed design of the netlist that L11 signed off missed setup at SS by
170.1 ps on two endpoints (TNS -208.2 ps, run P3), both read capture flops of
the byte parity behind the macros::

    g_source[2].u_bank.g_macro[0].u_sram.u_macro/rdata_out[51]  239.8
    _29851_/Y (XOR2x2_ASAP7_75t_R)                               307.95
    _29852_/SN (FAx1_ASAP7_75t_R)                                493.39
    _29853_/SN (FAx1_ASAP7_75t_R)                                726.74
    u_release.capture_good[2]/D                                 1018.97   slack -170.10

Synthesis had mapped three-input XORs onto the weak full adder cell, whose
outputs slew at 225 to 258 ps. Timing repair after the clock tree mended them
in L11, but the placed design was far outside 5% of the period.

Run L12 barred the full adder in synthesis. The placed design then had WNS
+71.9 ps and TNS 0, with 31,084 placed cells at 51.4% utilization. Its layout
passed every sign-off check but the static drop: VSS read 3.60% (25.2 mV)
against the limit of 3%. Placement had put the ``core_clk`` root buffer, its
trunk buffer and the bank clock buffers side by side in one row at
y = 70.2 um, under the meta macro, and the ten worst points of the drop map
were those cells. In L11 the root had stood in the north band.

Run L13 keeps the full adder barred and gives those buffers 24 sites of
padding on each side before the detailed placement that follows the tree, so
that several straps feed them. The drop fell to 2.70% and the layout signs
off.

.. list-table::
   :header-rows: 1

   * - Figure
     - L11
     - L12
     - L13
   * - placed WNS, SS
     - -170.1 ps (P3)
     - +71.9 ps
     - +71.9 ps
   * - sign-off setup WNS, SS
     - +71.5 ps
     - passed
     - +78.4 ps
   * - static drop, worst net
     - 2.52%
     - 3.60% (VSS)
     - 2.70%
   * - Gray pointer spread, SS
     - 57 ps
     - 
     - 130.5 ps

The Gray spread of L13 is within its 150 ps limit, but with less margin than
L11. It is lane 1's write pointer, whose bits reach their first synchronizer
flops between 157.1 and 287.6 ps.
