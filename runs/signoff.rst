Final sign-off
==============

Run L11 rebuilt the block from a clean tree with ``make signoff``: synthesis,
floorplan and placement in about a minute, the clock trees in 44 s, global
and detailed routing in 21 s, the final report and GDS in 12 s, the ECO in
11 s, the views in 2 minutes, the sign-off command in 21.5 minutes and the
project's own checks in 3 minutes. Its only failing check was ``record``,
since ``runs/signoff.csv`` did not exist yet. Run again with ``--record`` on
the same layout, it gave SIGNOFF PASS.

Run L13 (see ``parity_synthesis.rst``) is the layout that the project now
signs off. It was built in a fresh clone of the repository: ``make place``,
then ``make views picture`` after the change to the tree script, then
``signoff run signoff/leq.toml --record`` and ``make -k own-checks``. The
sign-off command gave SIGNOFF PASS with 27 checks passed
(``signoff_L13.txt``). The clone had no specification lock beside it, so
``lock`` was not applicable there; it passes in the project's own checkout.
``signoff.csv`` holds the figures that run wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - L11
     - L13
   * - setup WNS, func, SS / TT / FF
     - +71.5 / +152.0 / +190.3 ps
     - +78.4 / +161.0 / +195.1 ps
   * - hold WNS, func, SS / TT / FF
     - +30.9 / +19.0 / +9.6 ps
     - +27.9 / +15.7 / +7.2 ps
   * - setup WNS, shift, SS
     - +6.14 ns
     - +6.31 ns
   * - clock latency and skew (sign-off)
     - 233 ps, 56 ps
     - 223 ps, 57 ps
   * - insertion, SS (``clock_report.txt``)
     - 188 to 232 ps
     - 170 to 223 ps
   * - Gray spread and worst bit, SS (``gray_bus_report.txt``)
     - 57 ps, 214 ps
     - 130.5 ps, 287.6 ps
   * - buffer data to the core read flop, SS
     - 307 ps
     - 288 ps
   * - power, workload at TT, with the 9.5 mW added to the SRAMs
     - 109.8 mW
     - 109.0 mW
   * - static IR drop
     - 2.52%
     - 2.70% (18.9 mV)
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - cells at synthesis, placed cells, utilization
     - 26,748, 35,223, 53.7%
     - 27,036, 35,257, 53.4%
   * - die
     - 189.2 x 119.9 um (22,683 um2)
     - 189.5 x 120.4 um (22,824 um2)
   * - core
     - 184.9 x 115.6 um
     - 185.2 x 116.1 um

What these figures leave out, as the command's notes say:

* The macros have only a typical timing view, so every path through them is
  an estimate, derated by 10%.
* ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
* The DRC deck ran on 50 of the die's 247 windows, and 40,615 markers in 16
  rules that stock blocks also break were not judged.
* One set of RC rules serves both the slow and the fast corner.

The lane SRAMs draw 3.54 to 3.62 mW in the workload, under the 4 mW that
design review R10 asked for, so the project's ``own-cells`` check fails and
stands in ``signoff/pending``. The project's other checks (clock trees, Gray
buses, scan shift through all eight chains, and the four-state reset check on
the RTL and the netlist) pass on L13.
