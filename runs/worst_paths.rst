Worst paths by timing group
===========================

The figures below come from ``make paths`` on the routed layout of run L16,
the signed-off layout, after the ECO.

The records below give, for each timing group of the latency equalizer, the
worst setup path at SS and the worst hold path at FF on the routed layout, in
both modes, with a note on what limits each group and what would be tried
first if it had to move.

Making the reports
------------------

You run ``make paths``. It times the layout that the project's own checks take
(``OWN_DEF``, the ECO's final DEF where it exists) with the functional and the
shift constraints, and writes ``build/own/paths/func.txt`` and
``build/own/paths/shift.txt``. Each mode takes two sessions, one for setup at
SS and one for hold at FF, because sign-off times every corner in a session of
its own and a port budget counts from the register nearest the mean clock
arrival of the session's corners. The second session adds the first one's
results (``func_setup.data``) to the report. The session setup is the one of
the other own timing scripts (``scripts/timing_setup.tcl``). Parasitics are
extracted from the routed layout with the kit's via resistances and read
before the constraints, and the sequential library is read without the enable
condition on the clock gates' falling arc, as in sign-off. The constraints
bring the 5% derates and the uncertainties. The script also marks the clock
trees as built before it reads the constraints, so every port budget counts
from the mean clock arrival at the registers. Both modes take about six
minutes on four threads. The run record "Path script against sign-off" gives
the reason for each of these settings.

The body of each report, from the line that names the mode to the line before
the result, is valid reStructuredText. Paste it in place of the matching
section below.

A group in which no path is found is a miss, and so is a register clock pin
that no rising clock edge reaches, since its paths would go untimed. The
script then exits with status 1. A missing layout or constraints file stops it
with status 2. A negative slack is marked in its excerpt but is not a miss,
because slack is judged by sign-off. ``make paths-selftest`` runs the
functional setup search at SS with ``tests/cases/own/table_paths_false.sdc``
added, which makes every path from the table inputs false, and passes only
when the table inputs are reported as a miss.

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
     - Checks
   * - core_clk registers
     - between registers and macros on ``core_clk``, clock gate enables
       included
     - setup, hold
   * - north inputs
     - from ``req_valid``, ``req_key`` and ``req_mask``
     - setup, hold
   * - north outputs
     - to the ``res_*`` ports
     - setup, hold
   * - ready loop
     - to ``req_ready``
     - setup, hold
   * - table inputs
     - from ``tbl_valid*`` and ``tbl_data*``
     - setup, hold
   * - AXI ports
     - from and to the ``axil_*`` ports
     - setup, hold
   * - cfg_clk registers
     - launched or captured by a ``cfg_clk`` register, with ``core_clk`` on
       the other side
     - setup, hold
   * - lane registers
     - within each lane clock
     - setup, hold
   * - lane inputs
     - from ``qdr_rvalid*``, ``qdr_rdata*``, ``rld_rvalid*`` and
       ``rld_rdata*``
     - setup, hold
   * - Gray pointers
     - each pointer bit to its first synchronizer flop, both directions
     - bound (600 ps)
   * - buffer data
     - buffer entries to the core read flop
     - bound (900 ps)
   * - resets
     - from the six reset pins
     - bound (900 ps)
   * - other synchronizers
     - source enable, ready and overflow to their first synchronizer flop
     - bound (600 ps)
   * - scan chains (shift)
     - to every scan input
     - setup, hold
   * - shift registers (shift)
     - between all registers
     - setup, hold
   * - shift ports (shift)
     - from every input and to every output
     - setup, hold

The bounded groups are timed for setup only, because the functional
constraints leave hold out on every crossing and reset pin.

Reading an excerpt
------------------

Times are in ps. The first line is the launch clock at the launching
register's clock pin, or for an input port at the register that its input
delay counts from. Lane inputs are timed at the pin, so their launch is at
zero. Each further line is a cell output or the end point, with its delay from
the line before, wire included. The three slowest cells are shown and the
others are folded into one line for each run of them. The required line splits
the required time into the capture edge, the capture clock's arrival, the check
(setup, hold, recovery or output delay) and the rest, which is the clock
uncertainty net of the reconvergence pessimism removal. A bounded crossing
leaves clock latency out, so its launch pin stands at zero and its required
line gives the bound.

Functional mode
---------------

Mode func. Setup is timed at SS and hold at FF, in ps.

===================  ===========  ==========  ======================================================================  ==========================================================================
Group                Check        Slack (ps)  Start                                                                   End
===================  ===========  ==========  ======================================================================  ==========================================================================
core_clk registers   setup at SS  +63.0       ``u_slot_state.g_source[5].pointer[2]$_DFFE_PP_/QN``                    ``u_slot_state.g_source[5].pointer[1]$_DFFE_PP_/D``
core_clk registers   hold at FF   +9.3        ``g_source[0].u_writer.write_data[56]$_DFF_P_/QN``                      ``g_lane[0].u_lane_rx.u_buffer.read_data[44]$_DFF_P_/SI``
north inputs         setup at SS  +91.7       ``req_key[23]``                                                         ``u_intake.key[23]$_DFF_P_/D``
north inputs         hold at FF   +45.4       ``req_key[15]``                                                         ``u_intake.key[15]$_DFF_P_/D``
north outputs        setup at SS  +113.2      ``u_release.res_data[20]$_DFF_P_/QN``                                   ``res_data[20]``
north outputs        hold at FF   +77.6       ``u_release.res_data[34]$_DFF_P_/QN``                                   ``res_data[34]``
ready loop           setup at SS  +129.5      ``u_intake.req_ready$_DFF_P_/QN``                                       ``req_ready``
ready loop           hold at FF   +93.5       ``u_intake.req_ready$_DFF_P_/QN``                                       ``req_ready``
table inputs         setup at SS  +208.1      ``tbl_data0[108]``                                                      ``u_table_rx0.word[108]$_DFF_P_/D``
table inputs         hold at FF   +31.5       ``tbl_data0[74]``                                                       ``u_table_rx0.word[74]$_DFF_P_/D``
AXI ports            setup at SS  +509.8      ``axil_arvalid``                                                        ``u_csr.slack_select[1]$_DFFE_PP_/D``
AXI ports            hold at FF   +33.2       ``axil_wdata[3]``                                                       ``u_csr.write_data[3]$_DFFE_PP_/D``
cfg_clk registers    setup at SS  +136.1      ``u_csr.write_toggle$_DFFE_PP_/QN``                                     ``u_csr.counter[13][11]$_DFFE_PP_/D``
cfg_clk registers    hold at FF   +19.0       ``u_csr.clear_select[18]$_DFFE_PP_/QN``                                 ``u_csr.cfg_src_en[0]$_DFFE_PP_/SI``
lane registers       setup at SS  +844.3      ``g_lane[3].u_lane_rx.u_buffer.write_code[2]$_DFFE_PP_/QN``             ``g_lane[3].u_lane_rx.u_buffer.g_entry[6].u_entry_gate.u_cell/ENA``
lane registers       hold at FF   +9.4        ``g_lane[3].u_lane_rx.u_buffer.g_entry[2].entry_data[29]$_DFF_P_/QN``   ``g_lane[3].u_lane_rx.u_buffer.g_entry[3].entry_data[31]$_DFF_P_/SI``
lane inputs          setup at SS  +715.7      ``qdr_rvalid0``                                                         ``g_lane[0].u_lane_rx.u_buffer.g_entry[4].u_entry_gate.u_cell/ENA``
lane inputs          hold at FF   +70.1       ``qdr_rdata0[36]``                                                      ``g_lane[0].u_lane_rx.u_buffer.g_entry[6].entry_data[36]$_DFF_P_/D``
Gray pointers        setup at SS  +452.4      ``g_lane[2].u_lane_rx.u_buffer.read_code[0]$_DFFE_PP_/QN``              ``g_lane[2].u_lane_rx.u_buffer.u_read_code_sync.sync_stage1[0]$_DFF_P_/D``
buffer data          setup at SS  +586.6      ``g_lane[3].u_lane_rx.u_buffer.g_entry[2].entry_data[132]$_DFF_P_/QN``  ``g_lane[3].u_lane_rx.u_buffer.read_data[132]$_DFF_P_/D``
resets               setup at SS  +480.7      ``core_rst_n``                                                          ``g_lane[0].u_lane_rx.u_write_reset_sync.reset_stage2_n$_DFF_PN0_/RESETN``
other synchronizers  setup at SS  +317.9      ``g_lane[3].u_lane_rx.u_buffer.overflow_toggle$_DFF_P_/QN``             ``g_lane[3].u_lane_rx.u_buffer.u_overflow_sync.sync_stage1$_DFF_P_/D``
===================  ===========  ==========  ======================================================================  ==========================================================================

core_clk registers, setup at SS, slack +63.0 ps::

         Time     Incr  Point
        246.8           launch core_clk edge 0.0 at u_slot_state.g_source[5].pointer[2]$_DFFE_PP_/CLK
        369.1    122.3  u_slot_state.g_source[5].pointer[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                 104.7  ... 3 cells
        537.1     63.4  _41405_/Y (AO221x1_ASAP7_75t_R)
                 388.6  ... 13 cells
        996.0     70.3  _41890_/Y (AO332x1_ASAP7_75t_R)
       1064.9     68.9  _41891_/Y (AO332x1_ASAP7_75t_R)
       1064.9      0.1  u_slot_state.g_source[5].pointer[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
       1127.9           required: core_clk edge 937.5, clock +206.6, setup -16.1, uncertainty and CRPR -0.1
                        slack +63.0

core_clk registers, hold at FF, slack +9.3 ps::

         Time     Incr  Point
        121.3           launch core_clk edge 0.0 at g_source[0].u_writer.write_data[56]$_DFF_P_/CLK
        160.4     39.1  g_source[0].u_writer.write_data[56]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        160.5      0.1  g_lane[0].u_lane_rx.u_buffer.read_data[44]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
        151.2           required: core_clk edge 0.0, clock +150.5, hold +6.5, uncertainty and CRPR -5.7
                        slack +9.3

north inputs, setup at SS, slack +91.7 ps::

         Time     Incr  Point
        250.5           launch core_clk at u_table_rx0.word[59]$_DFF_P_/CLK, the reference register
        860.5    610.0  req_key[23] (input port), input delay
        894.2     33.7  input339/Y (BUFx2_ASAP7_75t_R)
        922.2     28.0  hold7380/Y (BUFx2_ASAP7_75t_R)
        961.2     39.0  hold7381/Y (BUFx4_ASAP7_75t_R)
       1001.8     40.6  hold7382/Y (BUFx4_ASAP7_75t_R)
       1001.8      0.0  u_intake.key[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       1093.5           required: core_clk edge 937.5, clock +201.4, setup -17.3, uncertainty and CRPR -28.1
                        slack +91.7

north inputs, hold at FF, slack +45.4 ps::

         Time     Incr  Point
        122.3           launch core_clk at g_source[0].u_writer.write_data[143]$_DFF_P_/CLK, the reference register
        152.3     30.0  req_key[15] (input port), input delay
        167.8     15.6  input330/Y (BUFx2_ASAP7_75t_R)
        183.7     15.9  hold7538/Y (BUFx4_ASAP7_75t_R)
        200.2     16.5  hold7539/Y (BUFx4_ASAP7_75t_R)
        200.3      0.0  u_intake.key[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        154.9           required: core_clk edge 0.0, clock +139.2, hold +7.8, uncertainty and CRPR +8.0
                        slack +45.4

north outputs, setup at SS, slack +113.2 ps::

         Time     Incr  Point
        255.4           launch core_clk edge 0.0 at u_release.res_data[20]$_DFF_P_/CLK
        322.4     67.0  u_release.res_data[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        346.1     23.7  _28106_/Y (INVx1_ASAP7_75t_R)
        426.4     80.4  output1027/Y (BUFx2_ASAP7_75t_R)
        436.7     10.3  res_data[20] (output port)
        549.9           required: core_clk edge 937.5, clock +250.5, output delay -610.0, uncertainty and CRPR -28.1
                        slack +113.2

north outputs, hold at FF, slack +77.6 ps::

         Time     Incr  Point
        116.9           launch core_clk edge 0.0 at u_release.res_data[34]$_DFF_P_/CLK
        146.3     29.4  u_release.res_data[34]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        152.6      6.2  _28120_/Y (INVx1_ASAP7_75t_R)
        176.4     23.9  output1042/Y (BUFx2_ASAP7_75t_R)
        177.9      1.5  res_data[34] (output port)
        100.3           required: core_clk edge 0.0, clock +122.3, output delay -30.0, uncertainty and CRPR +8.0
                        slack +77.6

ready loop, setup at SS, slack +129.5 ps::

         Time     Incr  Point
        248.8           launch core_clk edge 0.0 at u_intake.req_ready$_DFF_P_/CLK
        332.1     83.3  u_intake.req_ready$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        352.5     20.4  _28244_/Y (INVx1_ASAP7_75t_L)
        408.7     56.2  output986/Y (BUFx2_ASAP7_75t_L)
        420.4     11.7  req_ready (output port)
        549.9           required: core_clk edge 937.5, clock +250.5, output delay -610.0, uncertainty and CRPR -28.1
                        slack +129.5

ready loop, hold at FF, slack +93.5 ps::

         Time     Incr  Point
        119.6           launch core_clk edge 0.0 at u_intake.req_ready$_DFF_P_/CLK
        157.3     37.7  u_intake.req_ready$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        163.8      6.5  _28244_/Y (INVx1_ASAP7_75t_L)
        183.7     19.9  output986/Y (BUFx2_ASAP7_75t_L)
        193.7     10.0  req_ready (output port)
        100.3           required: core_clk edge 0.0, clock +122.3, output delay -30.0, uncertainty and CRPR +8.0
                        slack +93.5

table inputs, setup at SS, slack +208.1 ps::

         Time     Incr  Point
        250.5           launch core_clk at u_table_rx0.word[59]$_DFF_P_/CLK, the reference register
        670.5    420.0  tbl_data0[108] (input port), input delay
        733.9     63.3  input664/Y (BUFx4_ASAP7_75t_R)
        779.8     46.0  hold7281/Y (BUFx4_ASAP7_75t_R)
                  40.5  ... 1 cell
        861.7     41.3  hold7283/Y (BUFx4_ASAP7_75t_R)
                  30.7  ... 1 cell
        892.4      0.1  u_table_rx0.word[108]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       1100.5           required: core_clk edge 937.5, clock +207.7, setup -16.6, uncertainty and CRPR -28.1
                        slack +208.1

table inputs, hold at FF, slack +31.5 ps::

         Time     Incr  Point
        122.3           launch core_clk at g_source[0].u_writer.write_data[143]$_DFF_P_/CLK, the reference register
        122.3      0.0  tbl_data0[74] (input port), input delay
        141.5     19.2  input770/Y (BUFx2_ASAP7_75t_R)
        156.7     15.3  hold7205/Y (BUFx2_ASAP7_75t_R)
                  22.9  ... 2 cells
        195.7     16.0  hold7208/Y (BUFx4_ASAP7_75t_R)
        195.7      0.0  u_table_rx0.word[74]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        164.2           required: core_clk edge 0.0, clock +148.4, hold +7.7, uncertainty and CRPR +8.0
                        slack +31.5

AXI ports, setup at SS, slack +509.8 ps::

         Time     Incr  Point
        254.4           launch cfg_clk at u_csr.cfg_src_en[1]$_DFFE_PP_/CLK, the reference register
       1194.4    940.0  axil_arvalid (input port), input delay
                  89.9  ... 3 cells
       1330.7     46.4  _29350_/Y (AND2x2_ASAP7_75t_R)
                  35.8  ... 1 cell
       1418.8     52.3  _35438_/Y (AND2x2_ASAP7_75t_R)
                  29.7  ... 1 cell
       1499.6     51.1  _35447_/Y (AO32x1_ASAP7_75t_R)
       1499.7      0.1  u_csr.slack_select[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
       2009.4           required: cfg_clk edge 1875.0, clock +214.1, setup -23.4, uncertainty and CRPR -56.2
                        slack +509.8

AXI ports, hold at FF, slack +33.2 ps::

         Time     Incr  Point
        110.6           launch cfg_clk at u_csr.write_data[5]$_DFFE_PP_/CLK, the reference register
        110.6      0.0  axil_wdata[3] (input port), input delay
        124.3     13.7  input24/Y (BUFx2_ASAP7_75t_R)
        136.3     11.9  _32703_/Y (AO32x1_ASAP7_75t_R)
                  22.9  ... 2 cells
        175.3     16.0  hold7409/Y (BUFx4_ASAP7_75t_R)
        175.3      0.0  u_csr.write_data[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
        142.1           required: cfg_clk edge 0.0, clock +129.6, hold +4.5, uncertainty and CRPR +8.0
                        slack +33.2

cfg_clk registers, setup at SS, slack +136.1 ps::

         Time     Incr  Point
        254.4           launch cfg_clk edge 0.0 at u_csr.write_toggle$_DFFE_PP_/CLK
        334.5     80.1  u_csr.write_toggle$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                 223.1  ... 6 cells
        618.2     60.7  _34942_/Y (AO32x1_ASAP7_75t_R)
        681.7     63.5  _34943_/Y (INVx1_ASAP7_75t_R)
                 157.0  ... 3 cells
        899.0     60.2  _34978_/Y (OA33x2_ASAP7_75t_R)
                  50.5  ... 2 cells
        949.5      0.0  u_csr.counter[13][11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
       1085.7           required: core_clk edge 937.5, clock +204.5, setup -28.2, uncertainty and CRPR -28.1
                        slack +136.1

cfg_clk registers, hold at FF, slack +19.0 ps::

         Time     Incr  Point
        111.0           launch cfg_clk edge 0.0 at u_csr.clear_select[18]$_DFFE_PP_/CLK
        146.7     35.8  u_csr.clear_select[18]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        146.8      0.1  u_csr.cfg_src_en[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
        127.8           required: cfg_clk edge 0.0, clock +129.4, hold +6.2, uncertainty and CRPR -7.7
                        slack +19.0

lane registers, setup at SS, slack +844.3 ps::

         Time     Incr  Point
        202.6           launch rld_rclk1 edge 0.0 at g_lane[3].u_lane_rx.u_buffer.write_code[2]$_DFFE_PP_/CLK
        287.1     84.6  g_lane[3].u_lane_rx.u_buffer.write_code[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                  57.0  ... 1 cell
        426.4     82.2  rebuffer2699/Y (INVx1_ASAP7_75t_R)
        522.5     96.1  _30082_/Y (AO32x1_ASAP7_75t_R)
                 411.6  ... 10 cells
       1016.1     82.1  _30107_/Y (AND4x1_ASAP7_75t_R)
       1017.5      1.4  g_lane[3].u_lane_rx.u_buffer.g_entry[6].u_entry_gate.u_cell/ENA (ICGx4_ASAP7_75t_L)
       1861.9           required: rld_rclk1 edge 1875.0, clock +89.5, setup -56.6, uncertainty and CRPR -46.0
                        slack +844.3

lane registers, hold at FF, slack +9.4 ps::

         Time     Incr  Point
         96.0           launch rld_rclk1 edge 0.0 at g_lane[3].u_lane_rx.u_buffer.g_entry[2].entry_data[29]$_DFF_P_/CLK
        132.1     36.1  g_lane[3].u_lane_rx.u_buffer.g_entry[2].entry_data[29]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        132.2      0.1  g_lane[3].u_lane_rx.u_buffer.g_entry[3].entry_data[31]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
        122.8           required: rld_rclk1 edge 0.0, clock +114.1, hold +6.0, uncertainty and CRPR +2.8
                        slack +9.4

lane inputs, setup at SS, slack +715.7 ps::

         Time     Incr  Point
          0.0           launch qdr_rclk0 at the pin
        900.0    900.0  qdr_rvalid0 (input port), input delay
        961.0     61.0  input322/Y (BUFx2_ASAP7_75t_R)
       1017.9     56.9  _29368_/Y (AND2x2_ASAP7_75t_R)
       1115.8     97.9  _29374_/Y (AND4x1_ASAP7_75t_R)
       1119.7      3.9  g_lane[0].u_lane_rx.u_buffer.g_entry[4].u_entry_gate.u_cell/ENA (ICGx4_ASAP7_75t_L)
       1835.4           required: qdr_rclk0 edge 1875.0, clock +74.7, setup -58.1, uncertainty and CRPR -56.2
                        slack +715.7

lane inputs, hold at FF, slack +70.1 ps::

         Time     Incr  Point
          0.0           launch qdr_rclk0 at the pin
        150.0    150.0  qdr_rdata0[36] (input port), input delay
        167.1     17.1  input105/Y (BUFx3_ASAP7_75t_R)
        189.9     22.9  hold5929/Y (BUFx2_ASAP7_75t_R)
        190.0      0.0  g_lane[0].u_lane_rx.u_buffer.g_entry[6].entry_data[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        119.9           required: qdr_rclk0 edge 0.0, clock +104.7, hold +7.1, uncertainty and CRPR +8.0
                        slack +70.1

Gray pointers, setup at SS, slack +452.4 ps::

         Time     Incr  Point
          0.0           launch core_clk edge 0.0 at g_lane[2].u_lane_rx.u_buffer.read_code[0]$_DFFE_PP_/CLK
         87.9     87.9  g_lane[2].u_lane_rx.u_buffer.read_code[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        107.0     19.1  _29328_/Y (INVx1_ASAP7_75t_L)
        107.1      0.1  g_lane[2].u_lane_rx.u_buffer.u_read_code_sync.sync_stage1[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        559.5           required: bound 600.0, setup -40.5
                        slack +452.4

buffer data, setup at SS, slack +586.6 ps::

         Time     Incr  Point
          0.0           launch rld_rclk1 edge 0.0 at g_lane[3].u_lane_rx.u_buffer.g_entry[2].entry_data[132]$_DFF_P_/CLK
         79.8     79.8  g_lane[3].u_lane_rx.u_buffer.g_entry[2].entry_data[132]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        129.7     49.8  output1165/Y (BUFx3_ASAP7_75t_R)
        181.1     51.4  _40858_/Y (OA332x1_ASAP7_75t_R)
        245.9     64.8  _40859_/Y (OA211x2_ASAP7_75t_R)
        269.0     23.1  _40860_/Y (OAI21x1_ASAP7_75t_R)
        270.1      1.1  g_lane[3].u_lane_rx.u_buffer.read_data[132]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        856.7           required: bound 900.0, setup -43.3
                        slack +586.6

resets, setup at SS, slack +480.7 ps::

         Time     Incr  Point
        250.5           launch core_clk at u_table_rx0.word[59]$_DFF_P_/CLK, the reference register
        250.5      0.0  core_rst_n (input port), input delay
                  63.2  ... 2 cells
        358.0     44.3  rebuffer2272/Y (BUFx3_ASAP7_75t_R)
        399.2     41.2  load_slew4304/Y (BUFx3_ASAP7_75t_R)
        443.9     44.8  _44801_/Y (AND2x2_ASAP7_75t_R)
        445.1      1.1  g_lane[0].u_lane_rx.u_write_reset_sync.reset_stage2_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
        925.8           required: bound 900.0, recovery +25.8
                        slack +480.7

other synchronizers, setup at SS, slack +317.9 ps::

         Time     Incr  Point
          0.0           launch rld_rclk1 edge 0.0 at g_lane[3].u_lane_rx.u_buffer.overflow_toggle$_DFF_P_/CLK
        133.9    133.9  g_lane[3].u_lane_rx.u_buffer.overflow_toggle$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        229.5     95.6  _44812_/Y (INVx1_ASAP7_75t_R)
        230.0      0.5  g_lane[3].u_lane_rx.u_buffer.u_overflow_sync.sync_stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        547.9           required: bound 600.0, setup -52.1
                        slack +317.9

Shift mode
----------

Mode shift. Setup is timed at SS and hold at FF, in ps.

===============  ===========  ==========  ============================================================  ===================================================================
Group            Check        Slack (ps)  Start                                                         End
===============  ===========  ==========  ============================================================  ===================================================================
scan chains      setup at SS  +9203.3     ``g_lane[3].u_lane_rx.u_buffer.read_select[2]$_DFFE_PP_/QN``  ``u_table_rx0.word[23]$_DFF_P_/SI``
scan chains      hold at FF   +9.3        ``g_source[0].u_writer.write_data[56]$_DFF_P_/QN``            ``g_lane[0].u_lane_rx.u_buffer.read_data[44]$_DFF_P_/SI``
shift registers  setup at SS  +8725.6     ``g_lane[3].u_lane_rx.u_buffer.write_code[2]$_DFFE_PP_/QN``   ``g_lane[3].u_lane_rx.u_buffer.g_entry[6].u_entry_gate.u_cell/ENA``
shift registers  hold at FF   +9.3        ``g_source[0].u_writer.write_data[56]$_DFF_P_/QN``            ``g_lane[0].u_lane_rx.u_buffer.read_data[44]$_DFF_P_/SI``
shift ports      setup at SS  +6289.6     ``qdr_rvalid0``                                               ``g_lane[0].u_lane_rx.u_buffer.g_entry[4].u_entry_gate.u_cell/ENA``
shift ports      hold at FF   +3.0        ``req_key[15]``                                               ``u_intake.key[15]$_DFF_P_/D``
===============  ===========  ==========  ============================================================  ===================================================================

scan chains, setup at SS, slack +9203.3 ps::

         Time     Incr  Point
        250.6           launch scan_clk edge 0.0 at g_lane[3].u_lane_rx.u_buffer.read_select[2]$_DFFE_PP_/CLK
        334.8     84.2  g_lane[3].u_lane_rx.u_buffer.read_select[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                  80.5  ... 2 cells
        494.0     78.8  _40328_/Y (INVx1_ASAP7_75t_R)
        588.6     94.6  rebuffer2727/Y (BUFx3_ASAP7_75t_R)
        678.5     89.9  rebuffer2728/Y (BUFx3_ASAP7_75t_R)
        688.9     10.4  u_table_rx0.word[23]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
       9892.2           required: scan_clk edge 10000.0, clock +211.7, setup -40.8, uncertainty and CRPR -278.7
                        slack +9203.3

scan chains, hold at FF, slack +9.3 ps::

         Time     Incr  Point
        121.3           launch scan_clk edge 0.0 at g_source[0].u_writer.write_data[56]$_DFF_P_/CLK
        160.4     39.1  g_source[0].u_writer.write_data[56]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        160.5      0.1  g_lane[0].u_lane_rx.u_buffer.read_data[44]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
        151.2           required: scan_clk edge 0.0, clock +150.5, hold +6.5, uncertainty and CRPR -5.7
                        slack +9.3

shift registers, setup at SS, slack +8725.6 ps::

         Time     Incr  Point
        202.6           launch scan_clk edge 0.0 at g_lane[3].u_lane_rx.u_buffer.write_code[2]$_DFFE_PP_/CLK
        287.1     84.6  g_lane[3].u_lane_rx.u_buffer.write_code[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                  57.0  ... 1 cell
        426.4     82.2  rebuffer2699/Y (INVx1_ASAP7_75t_R)
        522.5     96.1  _30082_/Y (AO32x1_ASAP7_75t_R)
                 411.6  ... 10 cells
       1016.1     82.1  _30107_/Y (AND4x1_ASAP7_75t_R)
       1017.5      1.4  g_lane[3].u_lane_rx.u_buffer.g_entry[6].u_entry_gate.u_cell/ENA (ICGx4_ASAP7_75t_L)
       9743.1           required: scan_clk edge 10000.0, clock +89.5, setup -56.6, uncertainty and CRPR -289.8
                        slack +8725.6

shift registers, hold at FF, slack +9.3 ps::

         Time     Incr  Point
        121.3           launch scan_clk edge 0.0 at g_source[0].u_writer.write_data[56]$_DFF_P_/CLK
        160.4     39.1  g_source[0].u_writer.write_data[56]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        160.5      0.1  g_lane[0].u_lane_rx.u_buffer.read_data[44]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
        151.2           required: scan_clk edge 0.0, clock +150.5, hold +6.5, uncertainty and CRPR -5.7
                        slack +9.3

shift ports, setup at SS, slack +6289.6 ps::

         Time     Incr  Point
        207.4           launch scan_clk at g_lane[3].u_lane_rx.u_enable_sync.sync_stage2$_DFF_P_/CLK, the reference register
       3207.4   3000.0  qdr_rvalid0 (input port), input delay
       3268.4     61.0  input322/Y (BUFx2_ASAP7_75t_R)
       3325.3     56.9  _29368_/Y (AND2x2_ASAP7_75t_R)
       3423.2     97.9  _29374_/Y (AND4x1_ASAP7_75t_R)
       3427.1      3.9  g_lane[0].u_lane_rx.u_buffer.g_entry[4].u_entry_gate.u_cell/ENA (ICGx4_ASAP7_75t_L)
       9716.7           required: scan_clk edge 10000.0, clock +74.7, setup -58.1, uncertainty and CRPR -300.0
                        slack +6289.6

shift ports, hold at FF, slack +3.0 ps::

         Time     Incr  Point
        109.9           launch scan_clk at u_csr.axil_rvalid$_DFFE_PP_/CLK, the reference register
        109.9      0.0  req_key[15] (input port), input delay
        125.5     15.6  input330/Y (BUFx2_ASAP7_75t_R)
        141.4     15.9  hold7538/Y (BUFx4_ASAP7_75t_R)
        157.9     16.5  hold7539/Y (BUFx4_ASAP7_75t_R)
        157.9      0.0  u_intake.key[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        154.9           required: scan_clk edge 0.0, clock +139.2, hold +7.8, uncertainty and CRPR +8.0
                        slack +3.0

What limits each group
----------------------

.. list-table::
   :header-rows: 1

   * - Group and check
     - Limited by
     - First step if it had to move
   * - core_clk registers, setup
     - The next-slot search of one source in ``u_slot_state``, about 20 cells
       of 25 to 50 ps each with little wire between them.
     - Build the 128-bit find-first as a wider prefix tree, or let timing
       repair put the chain on SLVT cells within the specification's 25%
       share.
   * - core_clk registers, hold
     - A scan connection with no cell on it, from a source writer flop into
       lane 0's core read flop, whose clock comes through the lane's read
       clock gate 29 ps after the launch clock.
     - Pad scan inputs that sit beside their chain neighbour with a delay
       cell, since a scan connection has most of a cycle of setup to spare.
   * - north inputs, setup
     - The 610 ps input delay, and 110 ps of hold buffers that the north input
       pad brings in for the shift-mode hold of the same pins.
     - Trade pad against the shift-mode hold of ``req_key`` (+3.0 ps), or
       give the intake flops a later clock leaf.
   * - north inputs, hold
     - The 30 ps minimum input delay, met by the same hold buffers.
     - Nothing is needed. The pad is set by shift mode, where the minimum
       input delay is zero.
   * - north outputs, setup
     - Clock to QN, the inverter that restores the polarity (the scan flops
       have only a QN output) and the output buffer, which takes 80 ps into
       the pin load.
     - Use a stronger output buffer, or place the result flops nearer their
       pins.
   * - north outputs, hold
     - The 30 ps minimum output delay.
     - Nothing is needed.
   * - ready loop, setup
     - The same three stages as a result port, from the ready flop beside its
       pin.
     - Use a stronger output buffer, since the flop already sits beside its
       pin.
   * - ready loop, hold
     - The 30 ps minimum output delay.
     - Nothing is needed.
   * - table inputs, setup
     - The 420 ps input delay, then the port buffer and four hold buffers
       (220 ps together) on the way to the capture flop in ``u_table_rx0``.
     - Give the table inputs a smaller hold pad, since their hold at FF has
       31 ps to spare.
   * - table inputs, hold
     - The zero minimum input delay, met by four hold buffers.
     - Nothing is needed.
   * - AXI ports, setup
     - The 940 ps input delay on ``cfg_clk``, then the read channel's
       select decode (``axil_arvalid`` to ``slack_select``).
     - Nothing is needed.
   * - AXI ports, hold
     - The zero minimum input delay.
     - Nothing is needed.
   * - cfg_clk registers, setup
     - A ``cfg_clk`` register captured at the next ``core_clk`` edge, half a
       ``cfg_clk`` period later, through the counter update logic.
     - Register the write toggle in the ``core_clk`` domain before the counter
       logic.
   * - cfg_clk registers, hold
     - A scan connection between two register flops.
     - As for the ``core_clk`` registers.
   * - lane registers, setup
     - The write pointer decode to an entry clock gate enable, against the
       1.875 ns lane period.
     - Nothing is needed.
   * - lane registers, hold
     - A scan connection between two entry flops of lane 3.
     - As for the ``core_clk`` registers.
   * - lane inputs, setup
     - The late edge of the data window (900 ps), then the valid decode to an
       entry clock gate enable.
     - Nothing is needed.
   * - lane inputs, hold
     - The early edge of the data window (150 ps) against the lane tree
       (105 ps at FF), with one hold buffer on the pin.
     - The margin allows a shorter hold chain, or a later lane tree if the
       tree has to grow.
   * - Gray pointers
     - Clock to QN of a read pointer flop and the inverter to its
       synchronizer, both inside the bus's fence (107 ps).
     - Nothing is needed. The fence and the 180 ps layout bound hold every
       bus's spread under 5 ps.
   * - buffer data
     - An entry flop through a buffer and three cells of the read multiplexer
       to the core read flop.
     - Nothing is needed.
   * - resets
     - ``core_rst_n`` buffered over five cells (195 ps) to the write reset
       synchronizer of lane 0.
     - Nothing is needed.
   * - other synchronizers
     - The overflow toggle of lane 3 and a weak inverter (95 ps) to its
       synchronizer.
     - Nothing is needed.
   * - scan chains, setup
     - A chain hop from a lane 3 read select flop to a table capture flop.
     - Nothing is needed at 10 ns.
   * - scan chains, hold
     - The scan connection into lane 0's core read flop, as for the
       ``core_clk`` registers.
     - As for the ``core_clk`` registers.
   * - shift registers
     - The write pointer decode of lane 3 to an entry clock gate enable, and
       the same scan connection. Shift mode times the functional paths
       although every flop loads its scan input.
     - Nothing is needed.
   * - shift ports, setup
     - The tester's 3 ns input delay on the 10 ns test clock, then the valid
       decode of lane 0 to an entry clock gate enable.
     - Nothing is needed.
   * - shift ports, hold
     - The tester's zero minimum input delay at ``req_key``, met by the north
       input pad.
     - This figure sets the pad. Any pad taken off to give the north inputs
       setup comes out of this margin first.

What was not checked
--------------------

The scan ports of the functional mode belong to no group. Hold on the bounded
crossings and the reset pins is not timed, by the constraints' design. The
script times setup at SS and hold at FF only, so the typical corner, hold at
SS and setup at FF have no figures here. Every worst path above has the same
slack, to 0.1 ps, as sign-off gives for its end point in run L16. In this run
no worst path starts or ends at a macro, so none rests on the macros'
typical-only view.
