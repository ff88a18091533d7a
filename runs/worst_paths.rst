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
(``OWN_DEF``, the ECO's final DEF where it exists) once with the functional
constraints and once with the shift constraints, and writes
``build/own/paths/func.txt`` and ``build/own/paths/shift.txt``. The session is
the one of the other own timing scripts (``scripts/timing_setup.tcl``):
parasitics are extracted from the routed layout, and the constraints bring the
5% derates and the uncertainties. The script also marks the clock trees as
built before it reads the constraints, so every port budget counts from the
mean clock arrival at the registers, as it does in sign-off. Both modes take
about four and a half minutes on four threads.

The body of each report, from the line that names the mode to the line before
the result, is valid reStructuredText. Paste it in place of the matching
section below.

A group in which no path is found is a miss, and the script then exits with
status 1. A missing layout or constraints file stops it with status 2. A
negative slack is marked in its excerpt but is not a miss, because slack is
judged by sign-off. ``make paths-selftest`` runs the functional search with
``tests/cases/own/table_paths_false.sdc`` added, which makes every path from
the table inputs false, and passes only when the table inputs are reported as
a miss.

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
core_clk registers   setup at SS  +65.8       ``u_slot_state.g_source[5].pointer[2]$_DFFE_PP_/QN``                    ``u_slot_state.g_source[5].pointer[1]$_DFFE_PP_/D``
core_clk registers   hold at FF   +10.0       ``g_lane[2].u_lane_rx.u_buffer.read_data[61]$_DFF_P_/QN``               ``u_release.merge_pair[185]$_DFF_P_/SI``
north inputs         setup at SS  +87.6       ``req_key[21]``                                                         ``u_intake.key[21]$_DFF_P_/D``
north inputs         hold at FF   +49.4       ``req_key[15]``                                                         ``u_intake.key[15]$_DFF_P_/D``
north outputs        setup at SS  +119.2      ``u_release.res_data[20]$_DFF_P_/QN``                                   ``res_data[20]``
north outputs        hold at FF   +74.2       ``u_release.res_data[38]$_DFF_P_/QN``                                   ``res_data[38]``
ready loop           setup at SS  +133.8      ``u_intake.req_ready$_DFF_P_/QN``                                       ``req_ready``
ready loop           hold at FF   +90.2       ``u_intake.req_ready$_DFF_P_/QN``                                       ``req_ready``
table inputs         setup at SS  +205.4      ``tbl_data0[108]``                                                      ``u_table_rx0.word[108]$_DFF_P_/D``
table inputs         hold at FF   +35.5       ``tbl_data0[35]``                                                       ``u_table_rx0.word[35]$_DFF_P_/D``
AXI ports            setup at SS  +511.3      ``axil_arvalid``                                                        ``u_csr.slack_select[1]$_DFFE_PP_/D``
AXI ports            hold at FF   +33.8       ``axil_wdata[3]``                                                       ``u_csr.write_data[3]$_DFFE_PP_/D``
cfg_clk registers    setup at SS  +134.5      ``u_csr.write_toggle$_DFFE_PP_/QN``                                     ``u_csr.counter[13][11]$_DFFE_PP_/D``
cfg_clk registers    hold at FF   +19.5       ``u_csr.clear_select[18]$_DFFE_PP_/QN``                                 ``u_csr.cfg_src_en[0]$_DFFE_PP_/SI``
lane registers       setup at SS  +848.0      ``g_lane[3].u_lane_rx.u_buffer.write_code[2]$_DFFE_PP_/QN``             ``g_lane[3].u_lane_rx.u_buffer.g_entry[6].u_entry_gate.u_cell/ENA``
lane registers       hold at FF   +9.9        ``g_lane[3].u_lane_rx.u_buffer.g_entry[5].entry_data[4]$_DFF_P_/QN``    ``g_lane[3].u_lane_rx.u_buffer.g_entry[4].entry_data[4]$_DFF_P_/SI``
lane inputs          setup at SS  +716.3      ``qdr_rvalid0``                                                         ``g_lane[0].u_lane_rx.u_buffer.g_entry[4].u_entry_gate.u_cell/ENA``
lane inputs          hold at FF   +74.0       ``qdr_rdata0[36]``                                                      ``g_lane[0].u_lane_rx.u_buffer.g_entry[6].entry_data[36]$_DFF_P_/D``
Gray pointers        setup at SS  +452.5      ``g_lane[2].u_lane_rx.u_buffer.read_code[3]$_DFFE_PP_/QN``              ``g_lane[2].u_lane_rx.u_buffer.u_read_code_sync.sync_stage1[3]$_DFF_P_/D``
buffer data          setup at SS  +586.9      ``g_lane[3].u_lane_rx.u_buffer.g_entry[2].entry_data[132]$_DFF_P_/QN``  ``g_lane[3].u_lane_rx.u_buffer.read_data[132]$_DFF_P_/D``
resets               setup at SS  +483.3      ``core_rst_n``                                                          ``g_lane[0].u_lane_rx.u_write_reset_sync.reset_stage2_n$_DFF_PN0_/RESETN``
other synchronizers  setup at SS  +318.7      ``g_lane[3].u_lane_rx.u_buffer.overflow_toggle$_DFF_P_/QN``             ``g_lane[3].u_lane_rx.u_buffer.u_overflow_sync.sync_stage1$_DFF_P_/D``
===================  ===========  ==========  ======================================================================  ==========================================================================

core_clk registers, setup at SS, slack +65.8 ps::

         Time     Incr  Point
        241.8           launch core_clk edge 0.0 at u_slot_state.g_source[5].pointer[2]$_DFFE_PP_/CLK
        364.3    122.5  u_slot_state.g_source[5].pointer[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                 103.8  ... 3 cells
        531.5     63.4  _41405_/Y (AO221x1_ASAP7_75t_R)
                 387.0  ... 13 cells
        988.6     70.2  _41890_/Y (AO332x1_ASAP7_75t_R)
       1057.4     68.8  _41891_/Y (AO332x1_ASAP7_75t_R)
       1057.4      0.0  u_slot_state.g_source[5].pointer[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
       1123.2           required: core_clk edge 937.5, clock +202.3, setup -16.2, uncertainty and CRPR -0.4
                        slack +65.8

core_clk registers, hold at FF, slack +10.0 ps::

         Time     Incr  Point
        120.8           launch core_clk edge 0.0 at g_lane[2].u_lane_rx.u_buffer.read_data[61]$_DFF_P_/CLK
        157.2     36.4  g_lane[2].u_lane_rx.u_buffer.read_data[61]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        157.3      0.0  u_release.merge_pair[185]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
        147.2           required: core_clk edge 0.0, clock +144.9, hold +7.9, uncertainty and CRPR -5.5
                        slack +10.0

north inputs, setup at SS, slack +87.6 ps::

         Time     Incr  Point
        249.4           launch core_clk at g_source[3].u_writer.write_data[10]$_DFF_P_/CLK, the reference register
        859.4    610.0  req_key[21] (input port), input delay
        893.0     33.7  input337/Y (BUFx2_ASAP7_75t_R)
        921.1     28.1  hold7383/Y (BUFx2_ASAP7_75t_R)
        960.0     39.0  hold7384/Y (BUFx4_ASAP7_75t_R)
       1000.6     40.6  hold7385/Y (BUFx4_ASAP7_75t_R)
       1000.7      0.0  u_intake.key[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       1088.2           required: core_clk edge 937.5, clock +196.8, setup -18.0, uncertainty and CRPR -28.1
                        slack +87.6

north inputs, hold at FF, slack +49.4 ps::

         Time     Incr  Point
        120.2           launch core_clk at g_source[3].u_writer.write_data[10]$_DFF_P_/CLK, the reference register
        150.2     30.0  req_key[15] (input port), input delay
        165.7     15.5  input330/Y (BUFx2_ASAP7_75t_R)
        181.6     15.9  hold7538/Y (BUFx4_ASAP7_75t_R)
        198.1     16.5  hold7539/Y (BUFx4_ASAP7_75t_R)
        198.1      0.0  u_intake.key[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        148.6           required: core_clk edge 0.0, clock +133.0, hold +7.7, uncertainty and CRPR +8.0
                        slack +49.4

north outputs, setup at SS, slack +119.2 ps::

         Time     Incr  Point
        249.3           launch core_clk edge 0.0 at u_release.res_data[20]$_DFF_P_/CLK
        316.0     66.7  u_release.res_data[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        339.7     23.7  _28106_/Y (INVx1_ASAP7_75t_R)
        420.8     81.1  output1027/Y (BUFx2_ASAP7_75t_R)
        429.5      8.8  res_data[20] (output port)
        548.7           required: core_clk edge 937.5, clock +249.4, output delay -610.0, uncertainty and CRPR -28.1
                        slack +119.2

north outputs, hold at FF, slack +74.2 ps::

         Time     Incr  Point
        112.3           launch core_clk edge 0.0 at u_release.res_data[38]$_DFF_P_/CLK
        141.5     29.1  u_release.res_data[38]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        147.6      6.1  _28124_/Y (INVx1_ASAP7_75t_R)
        171.7     24.1  output1046/Y (BUFx2_ASAP7_75t_R)
        172.5      0.8  res_data[38] (output port)
         98.2           required: core_clk edge 0.0, clock +120.2, output delay -30.0, uncertainty and CRPR +8.0
                        slack +74.2

ready loop, setup at SS, slack +133.8 ps::

         Time     Incr  Point
        243.9           launch core_clk edge 0.0 at u_intake.req_ready$_DFF_P_/CLK
        327.2     83.2  u_intake.req_ready$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        347.6     20.4  _28244_/Y (INVx1_ASAP7_75t_L)
        404.5     57.0  output986/Y (BUFx2_ASAP7_75t_L)
        414.9     10.4  req_ready (output port)
        548.7           required: core_clk edge 937.5, clock +249.4, output delay -610.0, uncertainty and CRPR -28.1
                        slack +133.8

ready loop, hold at FF, slack +90.2 ps::

         Time     Incr  Point
        114.9           launch core_clk edge 0.0 at u_intake.req_ready$_DFF_P_/CLK
        152.6     37.7  u_intake.req_ready$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        159.0      6.4  _28244_/Y (INVx1_ASAP7_75t_L)
        179.5     20.5  output986/Y (BUFx2_ASAP7_75t_L)
        188.4      8.9  req_ready (output port)
         98.2           required: core_clk edge 0.0, clock +120.2, output delay -30.0, uncertainty and CRPR +8.0
                        slack +90.2

table inputs, setup at SS, slack +205.4 ps::

         Time     Incr  Point
        249.4           launch core_clk at g_source[3].u_writer.write_data[10]$_DFF_P_/CLK, the reference register
        669.4    420.0  tbl_data0[108] (input port), input delay
        732.3     63.0  input664/Y (BUFx4_ASAP7_75t_R)
        777.9     45.5  hold7281/Y (BUFx4_ASAP7_75t_R)
                  40.5  ... 1 cell
        859.7     41.3  hold7283/Y (BUFx4_ASAP7_75t_R)
                  30.6  ... 1 cell
        890.4      0.0  u_table_rx0.word[108]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       1095.8           required: core_clk edge 937.5, clock +203.2, setup -16.8, uncertainty and CRPR -28.1
                        slack +205.4

table inputs, hold at FF, slack +35.5 ps::

         Time     Incr  Point
        120.2           launch core_clk at g_source[3].u_writer.write_data[10]$_DFF_P_/CLK, the reference register
        120.2      0.0  tbl_data0[35] (input port), input delay
        141.0     20.8  input727/Y (BUFx2_ASAP7_75t_R)
        155.7     14.7  hold7182/Y (BUFx2_ASAP7_75t_R)
                  22.4  ... 2 cells
        194.2     16.1  hold7185/Y (BUFx4_ASAP7_75t_R)
        194.2      0.0  u_table_rx0.word[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        158.7           required: core_clk edge 0.0, clock +143.0, hold +7.7, uncertainty and CRPR +8.0
                        slack +35.5

AXI ports, setup at SS, slack +511.3 ps::

         Time     Incr  Point
        252.5           launch cfg_clk at u_csr.axil_bresp[1]$_DFFE_PP_/CLK, the reference register
       1192.5    940.0  axil_arvalid (input port), input delay
                  89.8  ... 3 cells
       1329.0     46.8  _29350_/Y (AND2x2_ASAP7_75t_R)
                  35.1  ... 1 cell
       1416.2     52.1  _35438_/Y (AND2x2_ASAP7_75t_R)
                  29.5  ... 1 cell
       1496.7     51.0  _35447_/Y (AO32x1_ASAP7_75t_R)
       1496.7      0.0  u_csr.slack_select[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
       2008.0           required: cfg_clk edge 1875.0, clock +212.9, setup -23.6, uncertainty and CRPR -56.2
                        slack +511.3

AXI ports, hold at FF, slack +33.8 ps::

         Time     Incr  Point
        109.0           launch cfg_clk at u_csr.axil_bresp[1]$_DFFE_PP_/CLK, the reference register
        109.0      0.0  axil_wdata[3] (input port), input delay
        122.6     13.7  input24/Y (BUFx2_ASAP7_75t_R)
        134.6     11.9  _32703_/Y (AO32x1_ASAP7_75t_R)
                  22.9  ... 2 cells
        173.5     16.0  hold7409/Y (BUFx4_ASAP7_75t_R)
        173.5      0.0  u_csr.write_data[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
        139.7           required: cfg_clk edge 0.0, clock +127.6, hold +4.1, uncertainty and CRPR +8.0
                        slack +33.8

cfg_clk registers, setup at SS, slack +134.5 ps::

         Time     Incr  Point
        252.9           launch cfg_clk edge 0.0 at u_csr.write_toggle$_DFFE_PP_/CLK
        332.9     79.9  u_csr.write_toggle$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                 223.0  ... 6 cells
        615.4     59.6  _34942_/Y (AO32x1_ASAP7_75t_R)
        679.3     63.8  _34943_/Y (INVx1_ASAP7_75t_R)
                 156.6  ... 3 cells
        896.0     60.1  _34978_/Y (OA33x2_ASAP7_75t_R)
                  50.5  ... 2 cells
        946.5      0.0  u_csr.counter[13][11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
       1081.0           required: core_clk edge 937.5, clock +200.1, setup -28.5, uncertainty and CRPR -28.1
                        slack +134.5

cfg_clk registers, hold at FF, slack +19.5 ps::

         Time     Incr  Point
        109.5           launch cfg_clk edge 0.0 at u_csr.clear_select[18]$_DFFE_PP_/CLK
        145.1     35.7  u_csr.clear_select[18]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        145.1      0.0  u_csr.cfg_src_en[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
        125.7           required: cfg_clk edge 0.0, clock +127.5, hold +5.9, uncertainty and CRPR -7.8
                        slack +19.5

lane registers, setup at SS, slack +848.0 ps::

         Time     Incr  Point
        200.6           launch rld_rclk1 edge 0.0 at g_lane[3].u_lane_rx.u_buffer.write_code[2]$_DFFE_PP_/CLK
        285.2     84.6  g_lane[3].u_lane_rx.u_buffer.write_code[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                  57.4  ... 1 cell
        423.7     81.1  rebuffer2699/Y (INVx1_ASAP7_75t_R)
        519.6     95.9  _30082_/Y (AO32x1_ASAP7_75t_R)
                 410.4  ... 10 cells
       1012.1     82.0  _30107_/Y (AND4x1_ASAP7_75t_R)
       1013.1      1.0  g_lane[3].u_lane_rx.u_buffer.g_entry[6].u_entry_gate.u_cell/ENA (ICGx4_ASAP7_75t_L)
       1861.0           required: rld_rclk1 edge 1875.0, clock +88.6, setup -56.5, uncertainty and CRPR -46.1
                        slack +848.0

lane registers, hold at FF, slack +9.9 ps::

         Time     Incr  Point
         94.0           launch rld_rclk1 edge 0.0 at g_lane[3].u_lane_rx.u_buffer.g_entry[5].entry_data[4]$_DFF_P_/CLK
        130.2     36.1  g_lane[3].u_lane_rx.u_buffer.g_entry[5].entry_data[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        130.2      0.0  g_lane[3].u_lane_rx.u_buffer.g_entry[4].entry_data[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
        120.3           required: rld_rclk1 edge 0.0, clock +111.5, hold +5.9, uncertainty and CRPR +2.8
                        slack +9.9

lane inputs, setup at SS, slack +716.3 ps::

         Time     Incr  Point
          0.0           launch qdr_rclk0 at the pin
        900.0    900.0  qdr_rvalid0 (input port), input delay
        960.7     60.7  input322/Y (BUFx2_ASAP7_75t_R)
       1017.2     56.4  _29368_/Y (AND2x2_ASAP7_75t_R)
       1115.3     98.1  _29374_/Y (AND4x1_ASAP7_75t_R)
       1118.5      3.2  g_lane[0].u_lane_rx.u_buffer.g_entry[4].u_entry_gate.u_cell/ENA (ICGx4_ASAP7_75t_L)
       1834.8           required: qdr_rclk0 edge 1875.0, clock +74.1, setup -58.1, uncertainty and CRPR -56.2
                        slack +716.3

lane inputs, hold at FF, slack +74.0 ps::

         Time     Incr  Point
          0.0           launch qdr_rclk0 at the pin
        150.0    150.0  qdr_rdata0[36] (input port), input delay
        167.4     17.4  input105/Y (BUFx3_ASAP7_75t_R)
        189.4     22.0  hold5929/Y (BUFx2_ASAP7_75t_R)
        189.4      0.0  g_lane[0].u_lane_rx.u_buffer.g_entry[6].entry_data[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        115.4           required: qdr_rclk0 edge 0.0, clock +101.3, hold +6.1, uncertainty and CRPR +8.0
                        slack +74.0

Gray pointers, setup at SS, slack +452.5 ps::

         Time     Incr  Point
          0.0           launch core_clk edge 0.0 at g_lane[2].u_lane_rx.u_buffer.read_code[3]$_DFFE_PP_/CLK
         87.6     87.6  g_lane[2].u_lane_rx.u_buffer.read_code[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        106.9     19.4  _29322_/Y (INVx1_ASAP7_75t_L)
        107.0      0.0  g_lane[2].u_lane_rx.u_buffer.u_read_code_sync.sync_stage1[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        559.5           required: bound 600.0, setup -40.5
                        slack +452.5

buffer data, setup at SS, slack +586.9 ps::

         Time     Incr  Point
          0.0           launch rld_rclk1 edge 0.0 at g_lane[3].u_lane_rx.u_buffer.g_entry[2].entry_data[132]$_DFF_P_/CLK
         79.6     79.6  g_lane[3].u_lane_rx.u_buffer.g_entry[2].entry_data[132]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        130.1     50.4  output1165/Y (BUFx3_ASAP7_75t_R)
        181.2     51.1  _40858_/Y (OA332x1_ASAP7_75t_R)
        245.9     64.7  _40859_/Y (OA211x2_ASAP7_75t_R)
        269.0     23.1  _40860_/Y (OAI21x1_ASAP7_75t_R)
        269.8      0.9  g_lane[3].u_lane_rx.u_buffer.read_data[132]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        856.7           required: bound 900.0, setup -43.3
                        slack +586.9

resets, setup at SS, slack +483.3 ps::

         Time     Incr  Point
        249.4           launch core_clk at g_source[3].u_writer.write_data[10]$_DFF_P_/CLK, the reference register
        249.4      0.0  core_rst_n (input port), input delay
                  63.2  ... 2 cells
        356.2     43.6  rebuffer2272/Y (BUFx3_ASAP7_75t_R)
        396.9     40.7  load_slew4304/Y (BUFx3_ASAP7_75t_R)
        441.5     44.6  _44801_/Y (AND2x2_ASAP7_75t_R)
        442.4      0.9  g_lane[0].u_lane_rx.u_write_reset_sync.reset_stage2_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
        925.6           required: bound 900.0, recovery +25.6
                        slack +483.3

other synchronizers, setup at SS, slack +318.7 ps::

         Time     Incr  Point
          0.0           launch rld_rclk1 edge 0.0 at g_lane[3].u_lane_rx.u_buffer.overflow_toggle$_DFF_P_/CLK
        134.3    134.3  g_lane[3].u_lane_rx.u_buffer.overflow_toggle$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        228.9     94.6  _44812_/Y (INVx1_ASAP7_75t_R)
        229.2      0.3  g_lane[3].u_lane_rx.u_buffer.u_overflow_sync.sync_stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        547.9           required: bound 600.0, setup -52.1
                        slack +318.7

Shift mode
----------

Mode shift. Setup is timed at SS and hold at FF, in ps.

===============  ===========  ==========  ============================================================  =====================================
Group            Check        Slack (ps)  Start                                                         End
===============  ===========  ==========  ============================================================  =====================================
scan chains      setup at SS  +9208.3     ``g_lane[3].u_lane_rx.u_buffer.read_select[2]$_DFFE_PP_/QN``  ``u_table_rx0.word[23]$_DFF_P_/SI``
scan chains      hold at FF   +10.4       ``u_release.res_key[11]$_DFF_P_/QN``                          ``u_release.res_hit[3]$_DFF_P_/SI``
shift registers  setup at SS  +8787.9     ``u_csr.read_address[3]$_DFFE_PP_/QN``                        ``u_csr.axil_rdata[1]$_DFFE_PP_/D``
shift registers  hold at FF   +10.4       ``u_release.res_key[11]$_DFF_P_/QN``                          ``u_release.res_hit[3]$_DFF_P_/SI``
shift ports      setup at SS  +6335.6     ``axil_arvalid``                                              ``u_csr.slack_select[1]$_DFFE_PP_/D``
shift ports      hold at FF   +19.4       ``req_key[15]``                                               ``u_intake.key[15]$_DFF_P_/D``
===============  ===========  ==========  ============================================================  =====================================

scan chains, setup at SS, slack +9208.3 ps::

         Time     Incr  Point
        244.2           launch scan_clk edge 0.0 at g_lane[3].u_lane_rx.u_buffer.read_select[2]$_DFFE_PP_/CLK
        327.9     83.7  g_lane[3].u_lane_rx.u_buffer.read_select[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                  80.6  ... 2 cells
        487.5     79.0  _40328_/Y (INVx1_ASAP7_75t_R)
        582.4     94.9  rebuffer2727/Y (BUFx3_ASAP7_75t_R)
        671.8     89.4  rebuffer2728/Y (BUFx3_ASAP7_75t_R)
        679.1      7.3  u_table_rx0.word[23]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
       9887.4           required: scan_clk edge 10000.0, clock +206.5, setup -40.6, uncertainty and CRPR -278.5
                        slack +9208.3

scan chains, hold at FF, slack +10.4 ps::

         Time     Incr  Point
        116.5           launch scan_clk edge 0.0 at u_release.res_key[11]$_DFF_P_/CLK
        146.5     29.9  u_release.res_key[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        146.5      0.0  u_release.res_hit[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
        136.1           required: scan_clk edge 0.0, clock +134.6, hold +6.7, uncertainty and CRPR -5.2
                        slack +10.4

shift registers, setup at SS, slack +8787.9 ps::

         Time     Incr  Point
        253.2           launch scan_clk edge 0.0 at u_csr.read_address[3]$_DFFE_PP_/CLK
        352.1     98.8  u_csr.read_address[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                 173.3  ... 4 cells
        621.5     96.2  _32838_/Y (OR2x2_ASAP7_75t_R)
        709.7     88.1  _32846_/Y (OR2x2_ASAP7_75t_R)
                 142.8  ... 2 cells
        927.2     74.7  _32897_/Y (OA332x1_ASAP7_75t_R)
                 209.3  ... 5 cells
       1136.5      0.0  u_csr.axil_rdata[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
       9924.4           required: scan_clk edge 10000.0, clock +213.2, setup -23.6, uncertainty and CRPR -265.2
                        slack +8787.9

shift registers, hold at FF, slack +10.4 ps::

         Time     Incr  Point
        116.5           launch scan_clk edge 0.0 at u_release.res_key[11]$_DFF_P_/CLK
        146.5     29.9  u_release.res_key[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        146.5      0.0  u_release.res_hit[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
        136.1           required: scan_clk edge 0.0, clock +134.6, hold +6.7, uncertainty and CRPR -5.2
                        slack +10.4

shift ports, setup at SS, slack +6335.6 ps::

         Time     Incr  Point
        249.4           launch scan_clk at g_source[3].u_writer.write_data[10]$_DFF_P_/CLK, the reference register
       3249.4   3000.0  axil_arvalid (input port), input delay
                  89.8  ... 3 cells
       3385.9     46.8  _29350_/Y (AND2x2_ASAP7_75t_R)
                  35.1  ... 1 cell
       3473.1     52.1  _35438_/Y (AND2x2_ASAP7_75t_R)
                  29.5  ... 1 cell
       3553.6     51.0  _35447_/Y (AO32x1_ASAP7_75t_R)
       3553.6      0.0  u_csr.slack_select[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
       9889.3           required: scan_clk edge 10000.0, clock +212.9, setup -23.6, uncertainty and CRPR -300.0
                        slack +6335.6

shift ports, hold at FF, slack +19.4 ps::

         Time     Incr  Point
        120.2           launch scan_clk at g_source[3].u_writer.write_data[10]$_DFF_P_/CLK, the reference register
        120.2      0.0  req_key[15] (input port), input delay
        135.7     15.5  input330/Y (BUFx2_ASAP7_75t_R)
        151.6     15.9  hold7538/Y (BUFx4_ASAP7_75t_R)
        168.1     16.5  hold7539/Y (BUFx4_ASAP7_75t_R)
        168.1      0.0  u_intake.key[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        148.6           required: scan_clk edge 0.0, clock +133.0, hold +7.7, uncertainty and CRPR +8.0
                        slack +19.4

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
     - A scan connection between two result flops with no cell on it, whose
       capture clock arrives 22 ps after the launch clock.
     - Pad scan inputs that sit beside their chain neighbour with a delay
       cell, since a scan connection has most of a cycle of setup to spare.
   * - north inputs, setup
     - The 610 ps input delay, and 110 ps of hold buffers that the north input
       pad brings in for the shift-mode hold of the same pins.
     - Trade pad against the shift-mode hold of ``req_key`` (+19.4 ps here,
       +3.0 ps in sign-off), or give the intake flops a later clock leaf.
   * - north inputs, hold
     - The 30 ps minimum input delay, met by the same hold buffers.
     - Nothing is needed. The pad is set by shift mode, where the minimum
       input delay is zero.
   * - north outputs, setup
     - Clock to QN, the inverter that restores the polarity (the scan flops
       have only a QN output) and the output buffer, which takes 76 ps into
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
       35 ps to spare.
   * - table inputs, hold
     - The zero minimum input delay, met by two hold buffers.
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
       (101 ps at FF), with one hold buffer on the pin.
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
     - ``core_rst_n`` buffered over five cells (193 ps) to the write reset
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
     - A scan connection between two result flops.
     - As for the ``core_clk`` registers.
   * - shift registers
     - A register read path and the same result flop pair. Shift mode times
       the functional paths although every flop loads its scan input.
     - Nothing is needed.
   * - shift ports, setup
     - The tester's 3 ns input delay on the 10 ns test clock.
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
parasitics are the project's own extraction, so the figures differ from
sign-off's: setup at SS by a few ps (+65.8 here, +63.0 in sign-off), and the
shift-mode hold of ``req_key[15]`` by 16 ps (+19.4 here, +3.0 in sign-off),
which is the figure that counts. In this run no worst path
starts or ends at a macro, so none rests on the macros' typical-only view.
