Path script against sign-off
============================

The thinnest path of run L16 is the shift-mode hold at FF from ``req_key[15]``
into ``u_intake.key[15]``. Sign-off gave it +3.0 ps and the project's path
script (``make paths``) +19.4 ps, on the same routed layout. The data path is
the same in both, 48 ps from the pin through the port buffer and two hold
buffers. The 16.4 ps lay in the clocks: the register that the input delay
counts from, and the capture clock.

Sign-off, run L16, shift mode at FF (``timing/shift/FF/hold.rpt``)::

                    0.0103    0.0012    0.1099 ^ u_csr.axil_rvalid$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0000    0.1099 v input external delay
                    0.0066    0.0000    0.1579 v u_intake.key[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    0.0230    0.0028    0.1392 ^ u_intake.key[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                        0.0030   slack (MET)

Path script, run L16, before the change::

        120.2           launch scan_clk at g_source[3].u_writer.write_data[10]$_DFF_P_/CLK, the reference register
        168.1      0.0  u_intake.key[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        148.6           required: scan_clk edge 0.0, clock +133.0, hold +7.7, uncertainty and CRPR +8.0
                        slack +19.4

Cause
-----

Four differences in the timing session added up. The first was the largest.
In the kit's sequential library each clock gate (ICGx4 and ICGx8DC) has two
arcs from CLK to GCLK: a falling arc with the condition ``(ENA) + (!ENA *
SE)`` and an unconditional arc that carries the rising edge. Shift mode holds
``scan_en`` at 1, so the timer finds the condition true and then disables the
unconditional arc as a default arc. The rising clock edge stops at all 54
clock gates. ``report_disabled_edges`` in the old session shows it on every
gate::

    g_lane[0].u_lane_rx.u_root_gate.u_cell CLK GCLK constant SE=1
    g_source[0].u_bank.u_write_gate.u_cell CLK GCLK constant SE=1

Sign-off reads its own copy of the sequential libraries, in which that one
``when`` line is removed from each clock gate. In the old session 5,255
register clock pins had no rising clock in shift mode (the 5,236 flops of the
four lane buffers behind their root, entry and read gates, and 19 macro clock
pins). The mean clock arrival at FF was then taken over 4,920 registers of the
``core_clk`` and ``cfg_clk`` trees (131.9 ps) instead of all 10,156
(116.5 ps), so the input delays counted from a ``core_clk`` register. The same
fault left every path into or out of those flops untimed in the old shift
report.

The second was the order of reading. The session read the constraints before
it extracted the parasitics, so the constraints chose the reference register
from clock arrivals without wires. Sign-off reads the parasitics first, and
again after the constraints.

The third was the corners. A session with SS and FF picks the register whose
arrival is nearest the mean at both corners. Sign-off times each corner in a
session of its own, and picks ``u_csr.axil_rvalid`` at FF and
``g_lane[3].u_lane_rx.u_enable_sync.sync_stage2`` at SS.

The fourth was via resistance. The technology LEF gives the cut layers none,
so the old extraction took every via as a short. Sign-off sets the kit's
figures (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7) before it
extracts. That moved the capture clock at ``u_intake.key[15]`` from 133.0 to
139.2 ps.

Each row below adds one change to the session before it, on the L16 layout in
shift mode at FF.

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - Launch (ps)
     - Capture clock (ps)
     - Slack (ps)
   * - path script of run L16
     - ``g_source[3].u_writer.write_data[10]``
     - 120.2
     - 133.0
     - +19.4
   * - with the kit's via resistance
     - ``g_source[3].u_writer.write_data[10]``
     - 125.6
     - 139.2
     - +18.7
   * - and the clock gate arc
     - ``g_lane[3].u_lane_rx.u_buffer.g_entry[4].entry_data[102]``
     - 98.5
     - 139.2
     - -8.4
   * - and the parasitics before the constraints
     - ``g_lane[3].u_lane_rx.u_enable_sync.sync_stage2``
     - 104.8
     - 139.2
     - -2.0
   * - and FF in a session of its own (path script now)
     - ``u_csr.axil_rvalid``
     - 109.9
     - 139.2
     - +3.0
   * - sign-off, run L16
     - ``u_csr.axil_rvalid``
     - 109.9
     - 139.2
     - +3.0

Change
------

The shared session setup (``scripts/timing_setup.tcl``) now reads a copy of
each sequential library without the clock gate condition, written beside the
report, and fails if the condition is not found. It gives the vias the kit's
resistance from the platform's RC settings, extracts and reads the parasitics
before the constraints, and reads them again after. It takes its corners from
``OWN_CORNERS`` and keeps SS and FF together by default, which the clock and
Gray bus checks need. The path script times only the corners of its session
and adds an earlier session's results to its report. ``make paths`` runs setup
at SS and hold at FF in two sessions for each mode. The path script also
reports a miss for any register clock pin that no rising clock edge reaches.
Run with the kit's library as it stands, it failed on 5,255 pins, the first
``g_lane[0].u_lane_rx.u_buffer.g_entry[0].entry_data[0]$_DFF_P_/CLK``.

The extraction now writes the same parasitics as sign-off's, line for line
apart from the date.

.. list-table::
   :header-rows: 1

   * - Figure, run L16
     - Sign-off
     - Script before
     - Script after
   * - ``req_key[15]`` to ``u_intake.key[15]``, shift, hold at FF
     - +3.0
     - +19.4
     - +3.0
   * - worst setup, func, SS
     - +63.0
     - +65.8
     - +63.0
   * - worst hold, func, FF
     - +9.3
     - +9.9
     - +9.3
   * - worst setup, shift, SS
     - +6289.6
     - +6335.6
     - +6289.6
   * - worst hold, shift, FF
     - +3.0
     - +10.4
     - +3.0

The worst path of every group in both modes now has the same slack, to
0.1 ps, as sign-off gives for its end point. Before the change they differed
by up to 6.0 ps in the functional mode (north outputs setup, +119.2 against
+113.2). In shift mode the worst setup moved by 46 ps and the shift registers'
setup by 62 ps, because the lane paths that had been untimed are now found.
"Worst paths by timing group" holds the new figures.

The clock and Gray bus checks share the session setup, and their L16 figures
move with the via resistance. The latest ``core_clk`` register at SS moves
from 231.8 to 237.6 ps and the ``core_clk`` skew at FF from 16.9 to 18.4 ps,
which are now sign-off's figures for every clock. The latest Gray pointer bit
moves from 354.1 to 359.9 ps at SS (lane 2 read pointer), and no bus spread
moves by more than 0.7 ps. Both checks still pass, and both still fail on
their bad inputs, as does ``make paths-selftest``.

What was not checked
--------------------

The path script times setup at SS and hold at FF only. Sign-off's figures for
the typical corner, hold at SS and setup at FF have no counterpart in it. The
sessions of the three middle rows of the first table were run once on the L16
layout for this record and are not part of the project. ``make paths`` now
takes about six minutes on four threads, against four and a half before.
