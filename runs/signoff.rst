Final sign-off
==============

Run L11 rebuilt the block from a clean tree with ``make signoff``: synthesis,
floorplan and placement in about a minute, the clock trees in 44 s, global
and detailed routing in 21 s, the final report and GDS in 12 s, the ECO in
11 s (176 hold cells), the views in 2 minutes, the sign-off command in 21.5
minutes and the project's own checks in 3 minutes. Its only failing check
was ``record``, since ``runs/signoff.csv`` did not exist yet. The sign-off
command was then run once more on the same layout with ``--record``, with
0.5 mW added to every SRAM for the drop analysis, and gave SIGNOFF PASS with
28 checks passed (``signoff_L11.txt``). ``signoff.csv`` holds the figures it
wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, func, SS / TT / FF
     - +71.5 / +152.0 / +190.3 ps, TNS 0
   * - hold WNS, func, SS / TT / FF
     - +30.9 / +19.0 / +9.6 ps
   * - setup WNS, shift, SS
     - +6.14 ns
   * - clock latency and skew (sign-off)
     - 233 ps, 56 ps
   * - insertion, SS (``clock_report.txt``)
     - ``core_clk`` 228, ``cfg_clk`` 232, lanes 188 to 224 ps
   * - Gray pointer spread and worst bit, SS (``gray_bus_report.txt``)
     - 57 ps and 214 ps; buffer data 307 ps
   * - power (workload run, TT)
     - 109.8 mW with the added SRAM power, 100.3 mW without
   * - static IR drop
     - 2.52% (17.6 mV)
   * - router violations, DRC, LVS
     - 0, pass, pass
   * - placed cells, utilization
     - 35,223, 53.7%
   * - die, core
     - 189.2 x 119.9 um (22,683 um2), 184.9 x 115.6 um

What these figures leave out, as the command's notes say:

* The macros have only a typical timing view, so every path through them is
  an estimate, derated by 10%.
* ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
* The DRC deck ran on 46 of the die's 228 windows, and 44,201 markers in 15
  rules that stock blocks also break were not judged.
* One set of RC rules serves both the slow and the fast corner.

The lane SRAMs draw 3.56 to 3.66 mW in the workload, under the 4 mW that
design review R10 asked for, so the project's ``own-cells`` check fails and
stands in ``signoff/pending``.
