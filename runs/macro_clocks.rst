Macro clocks
============

The plan clocks each macro about 60 ps ahead of its write registers, so that
the macros' 50 ps hold is met without delay cells on the 152-bit write data.

Run L1 took the bank clock gates off the tree before the tree was built and
hung them afterwards straight on the nearest tree net. Each small gate then
drove three 25 fF macro clock pins over 40 um, with a 132 ps slew::

    3    8.5  131.8   79.4  233.9 ^ g_source[0].u_bank.u_write_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
    1   25.3   51.0   66.8  303.8 ^ macro_clock4354/Y (BUFx8_ASAP7_75t_L)

The macros were clocked 35 to 45 ps after their write registers, and hold
repair put delay cells on the write data. Each bank gate is now the largest
gate, placed between its three macros, a strong buffer drives each macro pin,
and each gate hangs on its tree net through a buffer of its own, chosen by
timing among the nearby nets and three sizes.

Run L4 reached GDS with 4,200 hold buffers, among them 130 chains of five on
the write data of banks 0 and 3, at the far ends of the lane bank row, whose
macros led their registers by only 14 ps. A trunk buffer now sits behind the
``core_clk`` root and carries every register, and the bank gates hang on the
root net above it. Every bank's macros then led their registers by 42 to
68 ps.

Run L9 sized every clock gate of the RTL up before the tree, so that each
gate drives its own first level. The lane trees went from 223, 232, 246 and
267 ps to 192, 201, 231 and 233 ps (``qdr_rclk0``, ``qdr_rclk1``,
``rld_rclk0``, ``rld_rclk1``), and ``core_clk`` skew from 20 to 9 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - L1
     - L4
     - L11
   * - macro lead over write registers
     - -35 to -45 ps
     - 14 ps at the far banks
     - 48 to 66 ps
   * - lane tree insertion, SS
     - 
     - 223 to 267 ps
     - 188 to 224 ps
