Sign-off's clock skew figure
============================

Sign-off reported ``clock_skew_ns`` as 0.079103 (79.1 ps) for run L16, with
no limit against it. The figure is the spread of the register clock arrivals
in shift mode at SS. In that mode one clock, ``scan_clk``, is defined on all
six clock ports, so the figure spans all six trees. It is the offset between
the lane trees and the ``core_clk`` tree, not a skew within a domain.

Where the figure comes from
---------------------------

Sign-off's timing output of run L16 lists the clock arrival of every register
(the midpoint between early and late) for each mode and corner. In shift mode
at SS these run over all 10,156 register clock pins from 158.5 to 237.6 ps:

.. list-table::
   :header-rows: 1

   * - Register
     - Tree
     - Arrival at SS (ps)
   * - ``g_lane[1].u_lane_rx.u_buffer.g_entry[1].entry_data[56]``
     - ``qdr_rclk1``
     - 158.5
   * - ``g_lane[3].u_lane_rx.u_buffer.read_data[31]`` (behind the lane's
       read clock gate)
     - ``core_clk``
     - 237.6

The difference is 79.103 ps, the reported figure. The same spread is 61.2 ps
at TT and 53.5 ps at FF. The functional mode times each tree under its own
clock, and there the widest spread within one clock is 18.4 ps (``core_clk``
at FF). The per-clock arrival figures of the report show the offset between
the trees at SS:

.. list-table::
   :header-rows: 1

   * - Clock, functional mode
     - Mean arrival at SS (ps)
     - Earliest to latest (ps)
   * - ``core_clk``
     - 229.2
     - 221.0 to 237.6
   * - ``cfg_clk``
     - 234.1
     - 232.2 to 235.1
   * - ``qdr_rclk0``
     - 166.1
     - 164.0 to 168.4
   * - ``qdr_rclk1``
     - 161.4
     - 158.5 to 164.6
   * - ``rld_rclk0``
     - 163.3
     - 160.4 to 170.7
   * - ``rld_rclk1``
     - 185.5
     - 182.4 to 194.8
   * - ``scan_clk``, shift mode
     - 201.5
     - 158.5 to 237.6

The specification's 80 ps skew limit holds per domain, so the figure to hold
against it is the spread within each tree, which is at most 18.4 ps. The
project's clock check gives the same figures on this layout. The report's ``port_skew_ns``
(43.0 ps) is also taken in shift mode at SS, from the same lane 1 entry flop
to the mean arrival of 201.5 ps.

Paths between the trees in shift mode
-------------------------------------

The shift mode was timed on the L16 layout in the path script's session, with
each register put in the tree of the clock port that its clock comes from.
Only ``core_clk`` and ``cfg_clk`` exchange data with a hold check:

.. list-table::
   :header-rows: 1

   * - From, to
     - Hold end points
     - Worst hold at FF (ps)
     - Worst hold at SS (ps)
   * - ``cfg_clk``, ``core_clk``
     - 526
     - +22.6
     - +92.3
   * - ``core_clk``, ``cfg_clk``
     - 23
     - +53.6
     - +94.3
   * - a lane tree and any other tree
     - 0
     -
     -

The worst of them runs from ``u_csr.read_toggle`` to
``u_csr.read_toggle_seen``. Its launch clock arrives at 110.4 ps and its
capture clock at 140.9 ps at FF (213.9 and 248.2 ps at SS). The functional
mode times the same path on the same trees, because ``cfg_clk`` and
``core_clk`` are timed together there, and sign-off gives it +22.6 ps at FF in
both modes. Shift mode adds nothing to it.

Between a lane tree and the ``core_clk`` tree there are 150 setup end points
for each lane and 5 the other way, all with more than 9.3 ns of slack at SS.
The shift constraints leave hold out on the data pins of every lane crossing,
because with ``scan_en`` at 1 each of those flops loads its scan input, and no
scan chain crosses from one tree to another. So the 79.1 ps between the
earliest lane flop and the latest ``core_clk`` flop reaches no path that is
timed for hold in shift mode.

The offset would show if those crossings were ever timed with every clock
port on one test clock, as in a capture cycle with ``scan_en`` at 0, which the
constraints do not define. With the lane exclusions taken out of the shift
constraints, the lane to ``core_clk`` paths miss hold by up to 48.4 ps at SS.
The worst is the lane 2 write pointer bit 1 into its ``core_clk``
synchronizer, launched at 151.5 ps and captured at 259.5 ps. At FF the same
path misses by 42.9 ps (86.3 and 152.6 ps). Such a mode would need the
crossings left out as they are in shift mode, or the lane and core clocks
pulsed apart.

What was not checked
--------------------

The session without the lane exclusions was run once for this record and is
not part of the project. The typical corner was not timed here.
