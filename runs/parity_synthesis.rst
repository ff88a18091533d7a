Parity trees at placement
=========================

The placed design of the final netlist misses setup at SS by 170.1 ps on two
endpoints (TNS -208.2 ps), both read capture flops of the byte parity behind
the macros::

    g_source[2].u_bank.g_macro[0].u_sram.u_macro/rdata_out[51]  239.8
    _29851_/Y (XOR2x2_ASAP7_75t_R)                               307.95
    _29852_/SN (FAx1_ASAP7_75t_R)                                493.39
    _29853_/SN (FAx1_ASAP7_75t_R)                                726.74
    u_release.capture_good[2]/D                                 1018.97   slack -170.10

Synthesis had mapped three-input XORs onto the weak full adder cell, whose
outputs slew at 225 to 258 ps. Timing repair after the clock tree mends them,
and the routed layout meets setup with +71.5 ps (run L11).

Run L12 barred the full adder in synthesis. The placed design then had WNS
+71.9 ps and TNS 0, with 31,084 placed cells at 51.4% utilization. The
layout that followed reached GDS and sign-off, where every check passed but
the static drop: VSS read 3.60% (25.2 mV) against the limit of 3%. The
placement had put the ``core_clk`` root buffer, its trunk buffer and the bank
clock buffers in one row at y = 70.2 um, just under the meta macro, and the
ten worst points of the drop map were those cells. L11 had them in the north
band.

The setting was taken back, and L11 stays the signed-off layout. Barring the
full adder again needs the clock root kept out of the row under the table
and meta macros, or its buffers spread over several grid straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - L11 netlist
     - L12
   * - placed WNS, SS
     - -170.1 ps
     - +71.9 ps
   * - placed TNS
     - -208.2 ps
     - 0
   * - sign-off setup WNS, SS
     - +71.5 ps
     - passed
   * - static drop, VSS
     - 2.52% (worst of both nets)
     - 3.60%
