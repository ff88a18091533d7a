ECO of release 1.1
==================

Run L18 built the release 1.1 ECO as a stage of ``make signoff``, on the
routed release 1.0 layout that the same run had just built and signed off
(see the final sign-off record). The gate-level change and its derivation
are described in ECO of release 1.1. This record gives what the stage did
and what it cost.

.. image:: layout_r11.png
   :width: 600

The 181 new cells are marked in yellow. They lie among the error counters
and the read data registers of ``u_csr``, in the north-west of the die, as
the close-up shows.

.. image:: layout_r11_csr.png
   :width: 400

The stage
---------

``flow/errors_eco.tcl`` printed::

    errors eco: before setup 30.5 ps, hold 4.3 ps
    errors eco: 181 cells and 181 nets added, 499 1.0 nets reconnected
    errors eco: after setup 30.5 ps, hold 4.3 ps
    errors eco: nothing to repair in the functional mode

Its slack figures are the flow's own, with both corners in one session, and
only steer the repair. The 499 reconnected nets are the 448 counter bits, the
16 read and write address bits, five control registers (``read_wait``,
``cfg_rst``, ``aw_taken``, ``w_taken``, ``axil_bvalid``) and the 30 old data
inputs, as estimated. Legalisation moved the new cells by 74.3 um in all and
at most 1.5 um, with every 1.0 cell locked. The incremental routing started
with 41 violations (32 metal spacing and 6 shorts on M2, 2 spacing on M3, one
cut spacing on V3) and ended with none after two passes, in under a second.
No repair was needed.

The path script then timed both modes on the final layout, and every group
met its constraints. Its figures on the ECO's layout equal the sign-off
command's: shift-mode hold at FF on ``req_key[15]`` at +2.8 ps, and func
hold at FF at +9.3 ps.

Size against the estimate
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``frozen``)
     - Estimate
     - Measured
     - Goal
   * - ``cells_added``
     - 190
     - 181
     - at most 380
   * - ``nets_rerouted``
     - 800
     - 702
     - at most 1,600
   * - ``cells_moved``, ``cells_resized``, ``cells_removed``
     - 0
     - 0, 0, 0
     - 

The router rerouted 702 nets: the 181 new ones, the 499 reconnected ones and
22 neighbours. Synthesis of the patched RTL gives 139 more cells than the
1.0 synthesis (27,175 against 27,036), a netlist that serves only as the
reference of ``equiv``. The ECO's 181 cells leave the old read logic in place
and add to it.

What moved
----------

Sign-off's full table of both releases' figures is in Sign-off figures of
releases 1.0 and 1.1 (``release_figures.rst``, generated). The figures with
a limit or near one:

.. list-table::
   :header-rows: 1

   * - Figure (run L18)
     - Release 1.0
     - Release 1.1
   * - hold WNS, shift, FF
     - +2.98 ps
     - +2.77 ps
   * - hold WNS, shift, SS / TT
     - +26.18 / +9.87 ps
     - +26.13 / +9.84 ps
   * - hold WNS, func, FF
     - +9.27 ps
     - +9.28 ps
   * - setup WNS, func, SS / TT / FF
     - +62.96 / +164.56 / +197.99 ps
     - +62.96 / +164.79 / +197.99 ps
   * - ``cfg_clk`` mean arrival, SS
     - 234.1 ps
     - 233.6 ps
   * - static drop, VDD
     - 2.718% (19.03 mV)
     - 2.716% (19.02 mV)
   * - power, workload at TT
     - 108.83 mW
     - 108.78 mW
   * - cell area, utilization
     - 6,051.5 um2, 53.47%
     - 6,069.1 um2, 53.56%
   * - wire length, vias
     - 283,956 um, 350,919
     - 285,464 um, 353,516

Shift-mode hold at FF lost 0.21 ps on a path with no new cell. The tester's
input delay counts from the clock arrival at ``u_csr.axil_rvalid``, and the
rerouted nets beside the ``cfg_clk`` root changed that net's load from 3.43 to
3.39 fF, so the reference arrives 0.2 ps earlier. The own checks moved by as
little: ``cfg_clk`` insertion at SS from 235.1 to 234.7 ps, Gray bus figures
by at most 0.1 ps. The sign-off DRC's count of markers in rules that stock
blocks also break, which it does not judge, rose from 40,908 to 40,971.
