Speed 01: release 1.4's first layout at the fast grade
======================================================

Release 1.4 is release 1.3.1's function (counter 9 counts only DLLPs whose CRC fails, ID 0x5D111400) in a
new layout closed at the fast grade, 1.375 GHz, and signed off at both grades. This first layout was built
from the sources of commit 8a2e532 with the constraints at ``SPEED_GRADE=fast`` and every other setting of
release 1.3: its floorplan (outline, pins, SRAM row, fences, spare groups and revision pairs), its clock
trunk and lane taps, setup repair at a 20 ps margin and hold repair at 3 ps. No setting was changed for
speed. Synthesis took the 727 ps clock and reported it met with 3 ps to spare by its own estimate of the
layout (37,441 cells, 16,668 registers). ``make layout`` took 9 min 31 s on eight threads, to GDS with the
hold ECO.

We timed the layout at SS in both grades after placement, after the clock tree and on the routed layout,
with ``make speed-profile`` (scripts/speed_profile.tcl). The sessions read the layout's DEF, the functional
constraints of the grade (scan flops, clock gates, 5% OCV and the 24 ps setup uncertainty included) and the
slow libraries. Before routing the wires are estimated from the placement; the routed layout reads the fast
sign-off run's SS extraction. Each endpoint counts once, in the class of its worst path: port paths by
port group, SRAM reads by the launching macro, and the rest by clock, with core_clk's split by the unit of
the capturing register. "ends" counts the endpoints within 200 ps of failing. The excerpts below are the
reports as generated.

Profile after placement
-----------------------

Clocks are ideal here. Fast grade:

::

    class                        ends     worst     <0   <-25   <-50       TNS  worst path
    tx outputs                     52      89.8      0      0      0       0.0  u_tx_stripe.lane0_q[5]$_DFF_P_/QN -> tx0_data[5]
    north inputs                   85      96.7      0      0      0       0.0  tl_rx_ready -> u_rx_buffer.tlp_credits_q[2]$_DFFE_PP_/D
    north outputs                 105      67.5      0      0      0       0.0  u_rx_frame.rtr_dwen[1]$_DFFE_PP_/QN -> rtr_dwen[1]
    rx inputs                       0     241.4      0      0      0       0.0  rx0_data[7] -> u_lane_rx0.in_word_q[7]$_DFF_P_/D
    SRAM reads                      0     416.0      0      0      0       0.0  u_tx_dll.g_bank[3].u_sram.u_macro/rd_out[57] -> u_tx_dll.g_bank[3].u_sram.rdata[57]$_DFF_P_/D
    core_clk u_ack_sched           22      38.1      0      0      0       0.0  u_ack_sched.countdown[2]$_DFFE_PP_/QN -> u_ack_sched.countdown[15]$_DFFE_PP_/D
    core_clk u_bond                57      46.3      0      0      0       0.0  u_deskew1.read_ptr_q[3]$_DFFE_PP_/QN -> u_bond.flush_q$_DFF_P_/D
    core_clk u_csr                285     -66.3      5      4      1    -184.2  u_csr.g_count[1].error_count_q[0]$_DFF_P_/QN -> u_csr.g_count[1].error_count_q[15]$_DFF_P_/D
    core_clk u_deskew0             18      97.7      0      0      0       0.0  u_deskew1.count_q[1]$_DFFE_PP_/QN -> u_deskew0.count_q[3]$_DFFE_PP_/D
    core_clk u_deskew1             20      72.1      0      0      0       0.0  u_deskew1.count_q[1]$_DFFE_PP_/QN -> u_deskew1.count_q[5]$_DFFE_PP_/D
    core_clk u_dllp_gen           103     -26.9      2      1      0     -35.0  u_dllp_gen.repeat_q[1]$_DFF_P_/QN -> u_dllp_gen.init_phase_q$_DFFE_PP_/D
    core_clk u_fc_credit          106     -26.5      1      1      0     -26.5  u_fc_credit.read_ptr_q[0]$_DFFE_PP_/QN -> u_fc_credit.stage_data_q[3]$_DFFE_PP_/D
    core_clk u_lane_rx0            66      80.6      0      0      0       0.0  u_lane_rx0.read_select_q[3]$_DFFE_PP_/QN -> u_lane_rx0.lane_data[0]$_DFFE_PP_/D
    core_clk u_lane_rx1            65      69.6      0      0      0       0.0  u_lane_rx1.read_gray_q[1]$_DFFE_PP_/QN -> u_lane_rx1.lane_data[31]$_DFFE_PP_/D
    core_clk u_rx_buffer          131      -2.3      1      0      0      -2.3  u_rx_buffer.out_high_q$_DFFE_PP_/QN -> u_rx_buffer.tl_rx_data[18]$_DFFE_PP_/D
    core_clk u_rx_dll             137      15.9      0      0      0       0.0  u_rx_dll.in_data_q[0]$_DFF_P_/QN -> u_rx_dll.expect_q[11]$_DFFE_PP_/D
    core_clk u_rx_frame           357     -44.5      2      1      0     -67.2  u_rx_frame.avail_q[0]$_DFF_P_/QN -> u_rx_frame.avail_q[5]$_DFF_P_/D
    core_clk u_tx_dll             594     -11.3      1      0      0     -11.3  u_tx_dll.ack_in_seq_q[4]$_DFF_P_/QN -> u_tx_dll.ack_apply_ignore_q$_DFF_P_/D
    core_clk u_tx_frame           344      48.6      0      0      0       0.0  u_tx_frame.frame_left_q[1]$_DFFE_PP_/QN -> u_tx_frame.frame_left_q[6]$_DFFE_PP_/D
    core_clk u_tx_stripe           22     160.0      0      0      0       0.0  u_tx_frame.tx_kind_q[2]$_DFF_P_/QN -> u_tx_stripe.centre1_q[9]$_DFF_P_/D
    rx_clk0                         1      63.8      0      0      0       0.0  u_lane_rx0.u_sync_read_gray.q[4]$_DFF_P_/QN -> u_lane_rx0.above_target_q$_DFF_P_/D
    rx_clk1                         1      62.1      0      0      0       0.0  u_lane_rx1.u_sync_read_gray.q[4]$_DFF_P_/QN -> u_lane_rx1.above_target_q$_DFF_P_/D
    hclk                            0     742.7      0      0      0       0.0  haddr[0] -> u_ahb_slave.req_toggle$_DFFE_PP_/D
    other ports                    11       2.3      0      0      0       0.0  u_lane_rx1.g_entry[4].word_q[9]$_DFF_P_/QN -> scan_out[14]

Standard grade:

::

    class                        ends     worst     <0   <-25   <-50       TNS  worst path
    tx outputs                     15     162.6      0      0      0       0.0  u_tx_stripe.lane0_q[5]$_DFF_P_/QN -> tx0_data[5]
    north inputs                   26     169.4      0      0      0       0.0  tl_rx_ready -> u_rx_buffer.tlp_credits_q[2]$_DFFE_PP_/D
    north outputs                  18     140.2      0      0      0       0.0  u_rx_frame.rtr_dwen[1]$_DFFE_PP_/QN -> rtr_dwen[1]
    rx inputs                       0     314.1      0      0      0       0.0  rx0_data[7] -> u_lane_rx0.in_word_q[7]$_DFF_P_/D
    SRAM reads                      0     488.7      0      0      0       0.0  u_tx_dll.g_bank[3].u_sram.u_macro/rd_out[57] -> u_tx_dll.g_bank[3].u_sram.rdata[57]$_DFF_P_/D
    core_clk u_ack_sched           19     110.8      0      0      0       0.0  u_ack_sched.countdown[2]$_DFFE_PP_/QN -> u_ack_sched.countdown[15]$_DFFE_PP_/D
    core_clk u_bond                19     119.1      0      0      0       0.0  u_deskew1.read_ptr_q[3]$_DFFE_PP_/QN -> u_bond.flush_q$_DFF_P_/D
    core_clk u_csr                118       6.5      0      0      0       0.0  u_csr.g_count[1].error_count_q[0]$_DFF_P_/QN -> u_csr.g_count[1].error_count_q[15]$_DFF_P_/D
    core_clk u_deskew0              6     170.4      0      0      0       0.0  u_deskew1.count_q[1]$_DFFE_PP_/QN -> u_deskew0.count_q[3]$_DFFE_PP_/D
    core_clk u_deskew1              6     144.8      0      0      0       0.0  u_deskew1.count_q[1]$_DFFE_PP_/QN -> u_deskew1.count_q[5]$_DFFE_PP_/D
    core_clk u_dllp_gen            42      45.8      0      0      0       0.0  u_dllp_gen.repeat_q[1]$_DFF_P_/QN -> u_dllp_gen.init_phase_q$_DFFE_PP_/D
    core_clk u_fc_credit           35      46.2      0      0      0       0.0  u_fc_credit.read_ptr_q[0]$_DFFE_PP_/QN -> u_fc_credit.stage_data_q[3]$_DFFE_PP_/D
    core_clk u_lane_rx0            64     153.3      0      0      0       0.0  u_lane_rx0.read_select_q[3]$_DFFE_PP_/QN -> u_lane_rx0.lane_data[0]$_DFFE_PP_/D
    core_clk u_lane_rx1            57     142.3      0      0      0       0.0  u_lane_rx1.read_gray_q[1]$_DFFE_PP_/QN -> u_lane_rx1.lane_data[31]$_DFFE_PP_/D
    core_clk u_rx_buffer           87      70.5      0      0      0       0.0  u_rx_buffer.out_high_q$_DFFE_PP_/QN -> u_rx_buffer.tl_rx_data[18]$_DFFE_PP_/D
    core_clk u_rx_dll              43      88.6      0      0      0       0.0  u_rx_dll.in_data_q[0]$_DFF_P_/QN -> u_rx_dll.expect_q[11]$_DFFE_PP_/D
    core_clk u_rx_frame           141      28.3      0      0      0       0.0  u_rx_frame.avail_q[0]$_DFF_P_/QN -> u_rx_frame.avail_q[5]$_DFF_P_/D
    core_clk u_tx_dll             315      61.5      0      0      0       0.0  u_tx_dll.ack_in_seq_q[4]$_DFF_P_/QN -> u_tx_dll.ack_apply_ignore_q$_DFF_P_/D
    core_clk u_tx_frame           180     121.3      0      0      0       0.0  u_tx_frame.frame_left_q[1]$_DFFE_PP_/QN -> u_tx_frame.frame_left_q[6]$_DFFE_PP_/D
    rx_clk0                         1     136.5      0      0      0       0.0  u_lane_rx0.u_sync_read_gray.q[4]$_DFF_P_/QN -> u_lane_rx0.above_target_q$_DFF_P_/D
    rx_clk1                         1     134.9      0      0      0       0.0  u_lane_rx1.u_sync_read_gray.q[4]$_DFF_P_/QN -> u_lane_rx1.above_target_q$_DFF_P_/D
    hclk                            0     742.7      0      0      0       0.0  haddr[0] -> u_ahb_slave.req_toggle$_DFFE_PP_/D
    other ports                     7      56.8      0      0      0       0.0  u_lane_rx1.g_entry[4].word_q[9]$_DFF_P_/QN -> scan_out[14]

At the fast grade five classes have endpoints below 0. The error counters of u_csr miss by 66.3 ps (TNS
-184.2 ps) on the 16-bit saturating increment, and u_rx_frame by 44.5 ps on its slot-availability count.
The flow's timing repair after the tree closes these: they are +102.2 and +45.8 ps on the routed layout.

Profile after the clock tree
----------------------------

The tree is propagated on wires estimated from the placement. Fast grade:

::

    class                        ends     worst     <0   <-25   <-50       TNS  worst path
    tx outputs                     72     -71.9     72     72     35   -3430.9  u_tx_stripe.lane0_q[16]$_DFF_P_/QN -> tx0_data[16]
    north inputs                  201      40.7      0      0      0       0.0  rtr_ready -> u_rx_frame.avail_q[1]$_DFF_P_/D
    north outputs                  26     130.4      0      0      0       0.0  u_rx_buffer.tl_rx_dwen[0]$_DFFE_PP_/QN -> tl_rx_dwen[0]
    rx inputs                       0     275.5      0      0      0       0.0  rx0_data[5] -> u_lane_rx0.in_word_q[5]$_DFF_P_/D
    SRAM reads                      0     376.5      0      0      0       0.0  u_rx_buffer.u_mem_low.u_macro/rd_out[38] -> u_rx_buffer.u_mem_low.rdata[38]$_DFF_P_/D
    core_clk u_ack_sched           20      55.4      0      0      0       0.0  u_ack_sched.acknak_seq[7]$_DFF_P_/QN -> u_ack_sched.countdown[1]$_DFFE_PP_/D
    core_clk u_bond                71      33.9      0      0      0       0.0  u_deskew1.read_ptr_q[0]$_DFFE_PP_/QN -> u_bond.flush_q$_DFF_P_/D
    core_clk u_csr                160      85.9      0      0      0       0.0  u_csr.g_count[7].error_count_q[0]$_DFF_P_/QN -> u_csr.g_count[7].error_count_q[15]$_DFF_P_/D
    core_clk u_deskew0             17     160.7      0      0      0       0.0  u_deskew1.count_q[0]$_DFFE_PP_/QN -> u_deskew0.count_q[3]$_DFFE_PP_/D
    core_clk u_deskew1             39     127.4      0      0      0       0.0  u_rst_core.stage4_q$_DFF_P_/QN -> u_deskew1.read_ptr_q[3]$_DFFE_PP_/D
    core_clk u_dllp_gen           100      38.6      0      0      0       0.0  u_fc_credit.present_type_q[0]$_DFFE_PP_/QN -> u_dllp_gen.frame_q[77]$_DFFE_PP_/D
    core_clk u_fc_credit          208      36.4      0      0      0       0.0  u_rx_buffer.freed_type[0]$_DFF_P_/QN -> u_fc_credit.last_type_q[0]$_DFFE_PP_/D
    core_clk u_lane_rx0            37      86.5      0      0      0       0.0  u_lane_rx0.u_sync_write_gray.q[3]$_DFF_P_/QN -> u_lane_rx0.fill_low_q$_DFF_P_/D
    core_clk u_lane_rx1            74      91.6      0      0      0       0.0  u_lane_rx1.u_sync_write_gray.q[3]$_DFF_P_/QN -> u_lane_rx1.fill_low_q$_DFF_P_/D
    core_clk u_rx_buffer           72      29.8      0      0      0       0.0  u_rx_buffer.phase_q$_DFF_P_/QN -> u_rx_buffer.staged_q[2]$_DFF_P_/D
    core_clk u_rx_dll             150      41.0      0      0      0       0.0  u_rx_dll.crc_q[5]$_DFFE_PP_/QN -> u_rx_dll.fin_class_q[0]$_DFFE_PP_/D
    core_clk u_rx_frame           340       6.3      0      0      0       0.0  u_rx_frame.read_odd_q[3]$_DFFE_PP_/QN -> u_rx_frame.r1_odd_q[22]$_DFF_P_/D
    core_clk u_tx_dll             801      25.8      0      0      0       0.0  u_tx_dll.g_bank[0].u_sram.rdata[1]$_DFF_P_/QN -> u_tx_dll.extra_carry_q$_DFFE_PP_/D
    core_clk u_tx_frame           357      47.2      0      0      0       0.0  u_tx_dll.queue_read_q[0]$_DFFE_PP_/QN -> u_tx_frame.total_q[4]$_DFFE_PP_/D
    core_clk u_tx_stripe           40     118.6      0      0      0       0.0  u_rst_core.stage4_q$_DFF_P_/QN -> u_tx_stripe.lane0_q[1]$_DFF_P_/D
    rx_clk0                         0     210.3      0      0      0       0.0  u_lane_rx0.write_gray_q[4]$_DFFE_PP_/QN -> u_lane_rx0.g_entry[7].u_gate.u_icg/ENA
    rx_clk1                         0     141.8      0      0      0       0.0  u_lane_rx1.g_entry[9].word_q[16]$_DFF_P_/QN -> scan_out[14]
    hclk                            0     650.2      0      0      0       0.0  haddr[0] -> u_ahb_slave.req_toggle$_DFFE_PP_/D
    other ports                     6     141.8      0      0      0       0.0  u_lane_rx1.g_entry[9].word_q[16]$_DFF_P_/QN -> scan_out[14]

::

    Clock arrivals, ps (port-register window +-36.4 ps for core_clk)
    core_clk  mean  316.7  min  283.9  max  355.9  registers 15322
    rx_clk0   mean  135.3  min  126.6  max  148.2  registers 635
    rx_clk1   mean  172.0  min  162.2  max  198.0  registers 635
    hclk      mean   65.0  min   63.1  max   66.3  registers 76
    
    Port registers against their clock's mean arrival, ps (negative: earlier)
    group                  clock     count earliest   latest     mean outside  earliest register
    tx outputs             core_clk     72    -16.3      9.7     -3.4       0  u_tx_stripe.lane1_q[14]$_DFF_P_/CLK
    north inputs           core_clk    364    -30.3     20.2    -13.6       0  u_fc_credit.g_fifo[1].fifo_need_q[1]$_DFF_P_/CLK
    north outputs          core_clk    143    -24.7     14.7     -6.5       0  u_fc_credit.ready_q$_DFF_P_/CLK
    rx0 inputs             rx_clk0      36     -8.3     -6.9     -7.6       0  u_lane_rx0.in_word_q[31]$_DFF_P_/CLK
    rx1 inputs             rx_clk1      36     -9.0     -4.4     -5.9       0  u_lane_rx1.in_word_q[15]$_DFF_P_/CLK
    AHB inputs             hclk         32     -1.6      1.2      0.1       0  u_ahb_slave.req_wdata[14]$_DFFE_PP_/CLK
    AHB outputs            hclk         34     -1.3      1.3      0.0       0  u_ahb_slave.hrdata[1]$_DFFE_PP_/CLK
    outside: registers more than max(5% of the period, 30 ps) from the mean; lane end (latest tx register, late) 350.5 ps

Standard grade:

::

    class                        ends     worst     <0   <-25   <-50       TNS  worst path
    tx outputs                     72       0.8      0      0      0       0.0  u_tx_stripe.lane0_q[16]$_DFF_P_/QN -> tx0_data[16]
    north inputs                  146     113.5      0      0      0       0.0  rtr_ready -> u_rx_frame.avail_q[1]$_DFF_P_/D
    north outputs                   0     203.1      0      0      0       0.0  u_rx_buffer.tl_rx_dwen[0]$_DFFE_PP_/QN -> tl_rx_dwen[0]
    rx inputs                       0     348.2      0      0      0       0.0  rx0_data[5] -> u_lane_rx0.in_word_q[5]$_DFF_P_/D
    SRAM reads                      0     449.3      0      0      0       0.0  u_rx_buffer.u_mem_low.u_macro/rd_out[38] -> u_rx_buffer.u_mem_low.rdata[38]$_DFF_P_/D
    core_clk u_ack_sched           16     128.1      0      0      0       0.0  u_ack_sched.acknak_seq[7]$_DFF_P_/QN -> u_ack_sched.countdown[1]$_DFFE_PP_/D
    core_clk u_bond                48     106.6      0      0      0       0.0  u_deskew1.read_ptr_q[0]$_DFFE_PP_/QN -> u_bond.flush_q$_DFF_P_/D
    core_clk u_csr                 14     158.6      0      0      0       0.0  u_csr.g_count[7].error_count_q[0]$_DFF_P_/QN -> u_csr.g_count[7].error_count_q[15]$_DFF_P_/D
    core_clk u_dllp_gen            35     111.3      0      0      0       0.0  u_fc_credit.present_type_q[0]$_DFFE_PP_/QN -> u_dllp_gen.frame_q[77]$_DFFE_PP_/D
    core_clk u_fc_credit           59     109.2      0      0      0       0.0  u_rx_buffer.freed_type[0]$_DFF_P_/QN -> u_fc_credit.last_type_q[0]$_DFFE_PP_/D
    core_clk u_lane_rx0             2     159.2      0      0      0       0.0  u_lane_rx0.u_sync_write_gray.q[3]$_DFF_P_/QN -> u_lane_rx0.fill_low_q$_DFF_P_/D
    core_clk u_lane_rx1            29     154.8      0      0      0       0.0  u_lane_rx1.g_entry[6].word_q[10]$_DFF_P_/QN -> u_lane_rx1.lane_data[10]$_DFFE_PP_/D
    core_clk u_rx_buffer           25     102.5      0      0      0       0.0  u_rx_buffer.phase_q$_DFF_P_/QN -> u_rx_buffer.staged_q[2]$_DFF_P_/D
    core_clk u_rx_dll              80     113.8      0      0      0       0.0  u_rx_dll.crc_q[5]$_DFFE_PP_/QN -> u_rx_dll.fin_class_q[0]$_DFFE_PP_/D
    core_clk u_rx_frame           119      79.1      0      0      0       0.0  u_rx_frame.read_odd_q[3]$_DFFE_PP_/QN -> u_rx_frame.r1_odd_q[22]$_DFF_P_/D
    core_clk u_tx_dll             364      98.5      0      0      0       0.0  u_tx_dll.g_bank[0].u_sram.rdata[1]$_DFF_P_/QN -> u_tx_dll.extra_carry_q$_DFFE_PP_/D
    core_clk u_tx_frame           199     120.0      0      0      0       0.0  u_tx_dll.queue_read_q[0]$_DFFE_PP_/QN -> u_tx_frame.total_q[4]$_DFFE_PP_/D
    core_clk u_tx_stripe            1     191.3      0      0      0       0.0  u_rst_core.stage4_q$_DFF_P_/QN -> u_tx_stripe.lane0_q[1]$_DFF_P_/D
    rx_clk0                         0     283.0      0      0      0       0.0  u_lane_rx0.write_gray_q[4]$_DFFE_PP_/QN -> u_lane_rx0.g_entry[7].u_gate.u_icg/ENA
    rx_clk1                         0     196.3      0      0      0       0.0  u_lane_rx1.g_entry[9].word_q[16]$_DFF_P_/QN -> scan_out[14]
    hclk                            0     650.2      0      0      0       0.0  haddr[0] -> u_ahb_slave.req_toggle$_DFFE_PP_/D
    other ports                     1     196.3      0      0      0       0.0  u_lane_rx1.g_entry[9].word_q[16]$_DFF_P_/QN -> scan_out[14]

Only the tx outputs fail, all 72 of them at the fast grade (35 below -50 ps, TNS -3,430.9 ps), and the
worst meets by 0.8 ps at the standard grade. The estimate puts the lane end at 350.5 ps and core_clk's mean
at 316.7 ps, where the routed layout has 271.4 ps and 260.9 ps. The estimate charges clock wires at the
platform's clock resistance (0.051 ohm/um in its setRC.tcl), about 2.7 times M5's and 4.3 times M6's, on
which the trunk and taps run, so after the tree it sees the tx paths some 70 to 80 ps worse than they are.
The flow's repair after the tree works on the same estimate: the database after that repair still reads
-71.9 ps. The port registers sit within 30.3 ps of the mean, inside the 36.4 ps window.

Profile of the routed layout
----------------------------

Sign-off's SS extraction. Fast grade:

::

    class                        ends     worst     <0   <-25   <-50       TNS  worst path
    tx outputs                     72      35.6      0      0      0       0.0  u_tx_stripe.lane0_q[0]$_DFF_P_/QN -> tx0_data[0]
    north inputs                  178      84.3      0      0      0       0.0  tl_tx_valid -> u_fc_credit.g_fifo[0].u_gate.u_icg/ENA
    north outputs                  45     144.7      0      0      0       0.0  u_rx_buffer.tl_rx_dwen[0]$_DFFE_PP_/QN -> tl_rx_dwen[0]
    rx inputs                       0     272.9      0      0      0       0.0  rx0_data[15] -> u_lane_rx0.in_word_q[15]$_DFF_P_/D
    SRAM reads                      0     375.5      0      0      0       0.0  u_rx_buffer.u_mem_low.u_macro/rd_out[38] -> u_rx_buffer.u_mem_low.rdata[38]$_DFF_P_/D
    core_clk u_ack_sched           18      86.5      0      0      0       0.0  u_tx_frame.count_q[1]$_DFF_P_/QN -> u_ack_sched.countdown[1]$_DFFE_PP_/D
    core_clk u_bond                69      66.5      0      0      0       0.0  u_deskew0.read_ptr_q[0]$_DFFE_PP_/QN -> u_bond.flush_q$_DFF_P_/D
    core_clk u_csr                 52     102.2      0      0      0       0.0  u_csr.g_count[6].error_count_q[0]$_DFF_P_/QN -> u_csr.g_count[6].error_count_q[15]$_DFF_P_/D
    core_clk u_deskew0              1     194.9      0      0      0       0.0  u_deskew1.count_q[0]$_DFFE_PP_/QN -> u_deskew0.count_q[3]$_DFFE_PP_/D
    core_clk u_deskew1             12     151.0      0      0      0       0.0  u_bond.flush_q$_DFF_P_/QN -> u_deskew1.arrival_valid_q$_DFF_P_/D
    core_clk u_dllp_gen            94      42.5      0      0      0       0.0  u_fc_credit.present_type_q[1]$_DFFE_PP_/QN -> u_dllp_gen.frame_q[67]$_DFFE_PP_/D
    core_clk u_fc_credit          177      60.9      0      0      0       0.0  u_fc_credit.delta_data_valid_q[2]$_DFF_P_/QN -> u_fc_credit.g_type[2].avail_data_q[10]$_DFF_P_/D
    core_clk u_lane_rx0            34      93.4      0      0      0       0.0  u_lane_rx0.u_sync_write_gray.q[3]$_DFF_P_/QN -> u_lane_rx0.fill_low_q$_DFF_P_/D
    core_clk u_lane_rx1            66     100.3      0      0      0       0.0  u_lane_rx1.u_sync_write_gray.q[3]$_DFF_P_/QN -> u_lane_rx1.fill_low_q$_DFF_P_/D
    core_clk u_rx_buffer           81      45.7      0      0      0       0.0  u_rx_buffer.room_q[1]$_DFF_P_/QN -> u_rx_buffer.room_q[8]$_DFF_P_/D
    core_clk u_rx_dll             147      35.1      0      0      0       0.0  u_rx_dll.crc_q[5]$_DFFE_PP_/QN -> u_rx_dll.fin_class_q[0]$_DFFE_PP_/D
    core_clk u_rx_frame           261      45.8      0      0      0       0.0  u_rx_frame.hunt_q$_DFF_P_/QN -> u_rx_frame.left_q[6]$_DFFE_PP_/D
    core_clk u_tx_dll             629      44.9      0      0      0       0.0  u_tx_dll.acked_q[1]$_DFFE_PP_/QN -> u_tx_dll.oldest_start_q[9]$_DFFE_PP_/D
    core_clk u_tx_frame           348      47.0      0      0      0       0.0  u_tx_frame.frame_left_q[1]$_DFFE_PP_/QN -> u_tx_frame.frame_left_q[6]$_DFFE_PP_/D
    core_clk u_tx_stripe            3     168.6      0      0      0       0.0  u_rst_core.stage4_q$_DFF_P_/QN -> u_tx_stripe.lane0_q[22]$_DFF_P_/D
    rx_clk0                         0     217.5      0      0      0       0.0  u_lane_rx0.write_index_q[1]$_DFFE_PP_/QN -> u_lane_rx0.write_gray_q[3]$_DFFE_PP_/D
    rx_clk1                         0     206.8      0      0      0       0.0  u_lane_rx1.write_index_q[1]$_DFFE_PP_/QN -> u_lane_rx1.write_gray_q[3]$_DFFE_PP_/D
    hclk                            0     661.1      0      0      0       0.0  haddr[0] -> u_ahb_slave.req_toggle$_DFFE_PP_/D

::

    Clock arrivals, ps (port-register window +-36.4 ps for core_clk)
    core_clk  mean  260.9  min  227.7  max  282.1  registers 15322
    rx_clk0   mean  123.4  min  119.6  max  128.0  registers 635
    rx_clk1   mean  155.1  min  150.5  max  168.5  registers 635
    hclk      mean   61.0  min   59.6  max   62.1  registers 76
    
    Port registers against their clock's mean arrival, ps (negative: earlier)
    group                  clock     count earliest   latest     mean outside  earliest register
    tx outputs             core_clk     72    -27.4     -8.1    -17.5       0  u_tx_stripe.lane1_q[14]$_DFF_P_/CLK
    north inputs           core_clk    364    -17.9     14.4     -7.7       0  u_rx_buffer.tlp_credits_q[4]$_DFFE_PP_/CLK
    north outputs          core_clk    143    -17.6     14.4      2.7       0  u_rx_buffer.tl_rx_sop$_DFFE_PP_/CLK
    rx0 inputs             rx_clk0      36     -2.5     -0.6     -1.3       0  u_lane_rx0.in_word_q[8]$_DFF_P_/CLK
    rx1 inputs             rx_clk1      36     -4.3      1.7     -0.2       0  u_lane_rx1.in_word_q[15]$_DFF_P_/CLK
    AHB inputs             hclk         32     -1.2      1.0     -0.2       0  u_ahb_slave.req_wdata[14]$_DFFE_PP_/CLK
    AHB outputs            hclk         34     -0.9      0.7      0.1       0  u_ahb_slave.hrdata[1]$_DFFE_PP_/CLK
    outside: registers more than max(5% of the period, 30 ps) from the mean; lane end (latest tx register, late) 271.4 ps

Standard grade:

::

    class                        ends     worst     <0   <-25   <-50       TNS  worst path
    tx outputs                     72     108.3      0      0      0       0.0  u_tx_stripe.lane0_q[0]$_DFF_P_/QN -> tx0_data[0]
    north inputs                   65     157.0      0      0      0       0.0  tl_tx_valid -> u_fc_credit.g_fifo[0].u_gate.u_icg/ENA
    north outputs                   0     217.5      0      0      0       0.0  u_rx_buffer.tl_rx_dwen[0]$_DFFE_PP_/QN -> tl_rx_dwen[0]
    rx inputs                       0     345.6      0      0      0       0.0  rx0_data[15] -> u_lane_rx0.in_word_q[15]$_DFF_P_/D
    SRAM reads                      0     448.3      0      0      0       0.0  u_rx_buffer.u_mem_low.u_macro/rd_out[38] -> u_rx_buffer.u_mem_low.rdata[38]$_DFF_P_/D
    core_clk u_ack_sched           16     159.2      0      0      0       0.0  u_tx_frame.count_q[1]$_DFF_P_/QN -> u_ack_sched.countdown[1]$_DFFE_PP_/D
    core_clk u_bond                27     139.3      0      0      0       0.0  u_deskew0.read_ptr_q[0]$_DFFE_PP_/QN -> u_bond.flush_q$_DFF_P_/D
    core_clk u_csr                 11     174.9      0      0      0       0.0  u_csr.g_count[6].error_count_q[0]$_DFF_P_/QN -> u_csr.g_count[6].error_count_q[15]$_DFF_P_/D
    core_clk u_dllp_gen            31     115.2      0      0      0       0.0  u_fc_credit.present_type_q[1]$_DFFE_PP_/QN -> u_dllp_gen.frame_q[67]$_DFFE_PP_/D
    core_clk u_fc_credit           34     133.6      0      0      0       0.0  u_fc_credit.delta_data_valid_q[2]$_DFF_P_/QN -> u_fc_credit.g_type[2].avail_data_q[10]$_DFF_P_/D
    core_clk u_lane_rx0             1     166.1      0      0      0       0.0  u_lane_rx0.u_sync_write_gray.q[3]$_DFF_P_/QN -> u_lane_rx0.fill_low_q$_DFF_P_/D
    core_clk u_lane_rx1             5     173.0      0      0      0       0.0  u_lane_rx1.u_sync_write_gray.q[3]$_DFF_P_/QN -> u_lane_rx1.fill_low_q$_DFF_P_/D
    core_clk u_rx_buffer           18     118.4      0      0      0       0.0  u_rx_buffer.room_q[1]$_DFF_P_/QN -> u_rx_buffer.room_q[8]$_DFF_P_/D
    core_clk u_rx_dll              66     107.8      0      0      0       0.0  u_rx_dll.crc_q[5]$_DFFE_PP_/QN -> u_rx_dll.fin_class_q[0]$_DFFE_PP_/D
    core_clk u_rx_frame           113     118.6      0      0      0       0.0  u_rx_frame.hunt_q$_DFF_P_/QN -> u_rx_frame.left_q[6]$_DFFE_PP_/D
    core_clk u_tx_dll             296     117.7      0      0      0       0.0  u_tx_dll.acked_q[1]$_DFFE_PP_/QN -> u_tx_dll.oldest_start_q[9]$_DFFE_PP_/D
    core_clk u_tx_frame           165     119.7      0      0      0       0.0  u_tx_frame.frame_left_q[1]$_DFFE_PP_/QN -> u_tx_frame.frame_left_q[6]$_DFFE_PP_/D
    rx_clk0                         0     290.2      0      0      0       0.0  u_lane_rx0.write_index_q[1]$_DFFE_PP_/QN -> u_lane_rx0.write_gray_q[3]$_DFFE_PP_/D
    rx_clk1                         0     279.5      0      0      0       0.0  u_lane_rx1.write_index_q[1]$_DFFE_PP_/QN -> u_lane_rx1.write_gray_q[3]$_DFFE_PP_/D
    hclk                            0     661.1      0      0      0       0.0  haddr[0] -> u_ahb_slave.req_toggle$_DFFE_PP_/D

Every class meets at the fast grade. The worst path is u_rx_dll's CRC into the frame class, +35.1 ps,
then the tx outputs at +35.6 ps, u_dllp_gen +42.5, u_tx_dll +44.9, u_rx_buffer +45.7 and u_rx_frame +45.8.
The ports' own budgets are far from binding: north inputs +84.3 ps, north outputs +144.7, rx inputs +272.9,
SRAM reads +375.5 (an estimate). Every port register lies within 27.4 ps of its clock's mean arrival, the
tx registers 8.1 to 27.4 ps ahead of it, so the 36.4 ps window holds without a [[timing.offset]] entry.
The latest tx register's late arrival is 271.4 ps here; the clock report, on its own extraction of the
routed layout, gives the lane end as 260.9 ps. Each of the 717 port registers' arrivals against its clock's mean is listed
in runs/speed-01/port_registers_fast.txt, generated by the same session; the arrivals do not depend on the
grade.

Clocks, congestion and the layout picture
-----------------------------------------

The clock report of the routed layout (SS, functional mode):

=========  ======  ============  =========  =========  ========
Clock      Sinks   Insertion     Skew       Lane end   Release 1.3
=========  ======  ============  =========  =========  ========
core_clk   15,328  201.2-305.8   69.5       260.9      201.2-292.1, 55.0, lane end 251.8
rx_clk0    635     105.0-137.1   7.8        134.5      109.7-140.9, 8.3
rx_clk1    635     134.6-180.1   18.2       168.3      122.0-157.2, 13.4
hclk       76      53.1-65.8     2.5        -          50.6-63.2, 2.6
=========  ======  ============  =========  =========  ========

.. image:: ../doc/images/placement-speed01.png

.. image:: ../doc/images/congestion-speed01.png

The pictures are the placement by unit with the fences and the global route's congestion map (``make
maps``). core_clk's skew rose from 55.0 to 69.5 ps, under the 80 ps limit, and its latest sink from 292.1 to 305.8 ps.
On sign-off's SS extraction with the OCV derate, the latest sink is the receive buffer's low SRAM clock pin
(316.5 ps), 10.6 ps after the latest registers (deskew 0's entry 17, 306.0 ps), and the earliest are lane 1's
read-side registers and the status register (246 to 247 ps).
The global route's congestion map has no gcell over capacity (worst 0.71), and the placement picture shows
release 1.3's arrangement of units in the same fences. Gray buses: worst 140.6 ps, largest spread 48.1 ps
(u_lane_rx0.read_gray_q), against 640 ps and 200 ps.

Sign-off of the first layout
----------------------------

Both configurations ran in full on this layout at commit 297a2a5, with release 1.3.1's bench (before the
bench for both grades):

- signoff/silistra_dll.toml: 28 checks passed; failed electrical (one port_buffers item: hresetn meets
  logic with no buffer) and record (setup slack 107.8 ps against release 1.3's recorded 54.1 ps). Goals 8
  of 8: setup +107.8 ps, hold +6.0 ps, power 75.2 mW (an estimate), cells 9,593.6 um2. 29 min 16 s.
- signoff/silistra_dll_fast.toml: slack, clocks (port-register arrivals) and every layout check pass, with
  setup +35.1 ps at SS (+117.8 TT, +164.2 FF) and hold +6.0 ps. The bench failed 6 of 12 runs and the rule
  that some run applies each clock's period (the recovered clocks ran at 0.7998 and 0.8002 ns), so coverage,
  mutants, gate simulation, power, IR and the bench goals could not run. electrical failed as in the standard
  grade, and record has no row yet. 15 min 56 s.
- The own checks pass: clock report, Gray buses, SLVT 5.9%, four-state reset on RTL and netlist, scan shift
  through all 16 chains (core chains 1,173 and 1,174 flops), floorplan with 654 spares free, no global-route
  edge over capacity, 649 hold buffers (release 1.3: 848).

Sign-off with the bench for both grades
---------------------------------------

Once the testbench ran both grades (record "Bench grades: the testbench at 0.8 ns and 0.72727 ns"), both
configurations ran in full again on the same layout, with ``--record``, at commit da07d92 (34 min 36 s for
the two, one after the other):

::

    SIGNOFF OPEN silistra_dll (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN silistra_dll_fast (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one item open in each is the hresetn port buffer, which stands in signoff/pending. Everything else
passes, the bench, gate simulation on both netlists, coverage and mutants included:

============================  ===============================  ===============================
Figure                        Standard grade                   Fast grade
============================  ===============================  ===============================
setup, func SS / TT / FF      +107.8 / +190.6 / +237.0 ps      +35.1 / +117.8 / +164.2 ps
setup, scan SS                +187.7 ps                        +187.7 ps
hold, FF / SS / TT            +6.0 / +11.5 / +11.5 ps          +6.0 / +11.5 / +11.5 ps
power on the workload, TT     75.2 mW (goal 76.5)              79.5 mW (goal 84.5)
static IR drop                1.90%                            2.08%
cell area                     9,593.6 um2 (goal 9,900)         9,593.6 um2
goals                         8 of 8                           11 of 11
faults                        9 of 9 (2 more at a release)     none listed
bench list, simulation        37.0 s                           29.1 s
mutants                       27 of 30, 19 of 20               27 of 30, 19 of 20
coverage, lines / branches    99.35% / 98.82%                  99.35% / 98.82%
============================  ===============================  ===============================

Power and IR drop are estimates on the SRAM model. Sign-off charges 5 mW for each SRAM at both grades, as
the locked limit says, so the fast grade's 2.08% is below the plan's estimate of 2.60% to 2.66% with 5.5 mW
for each SRAM. The power goals of both grades are met, and the fast grade draws 1.057 times the standard
grade's power, less than the clock ratio of 1.1, because the SRAMs' fixed 30 mW does not scale.

Hand-off views of the first layout
----------------------------------

``make handoff`` built and read back every view of this layout at commit e988b89 in 9 min 23 s, with the
standard grade's constraints (SPEED_GRADE unset) and the standard run's extraction:

::

    compare_lef: PASS: outline, pins, directions and pin shapes identical
    Timing model build/handoff/lib/silistra_dll_SS.lib against handoff/release-1.3-arcs-SS.txt: 1864 arcs, first table entries, ps
    1644 arcs differ by more than 2 ps
    rx_rst1_n        rx_clk1    setup_rising     rise_constraint     222.24    -75.60  -297.84
    rx_rst1_n        rx_clk1    hold_rising      rise_constraint    -144.47    108.17  +252.64
    tl_tx_data[0]    core_clk   setup_rising     fall_constraint     160.21     -7.29  -167.50
    ppm_runs: 6 passed, 0 failed

The abstract is release 1.3's, as the plan requires. The timing models are new, since the layout is: 1,644,
1,578 and 1,475 of the 1,864 arcs moved by more than 2 ps at SS, TT and FF. The largest moves are the
rx_rst1_n recovery arcs, which in release 1.3 ran through a hold delay cell, and the transmit data inputs'
setup, now up to 167.5 ps shorter. The ppm runs on the RTL and the shipped netlist at 0.8 ns gave the
counts of the bench record at 0.8 ns. The hand-off gives no timing views of the fast grade.

Causes and the fixes planned for the closure
--------------------------------------------

- tx outputs: +35.6 ps at the fast grade, with the lane end at 260.9 ps against the plan's 240 ps. The
  flow's repair after the tree saw these paths about 70 ps worse than the routed layout has them. Fix:
  estimate clock wires at the trunk's M5 and M6 resistance (set_wire_rc -clock) in the flow's repair after
  the tree, so that repair sees the tx paths as they are, and take the lane end towards 240 ps by the trunk
  only if the margin falls below the 10 ps goal. The tx registers stay inside the 36.4 ps window without a
  [[timing.offset]] entry.
- Port registers and the clock trunk: every port register is within 27.4 ps of the mean. Fix: none; the
  closure keeps the tap targets and checks the window at every corner.
- core_clk's skew, 69.5 ps: the receive buffer's low SRAM clock pin is the latest sink, 10.6 ps after the
  latest register leaf. Fix: move that pin's tap earlier and bring the deskew fence's latest leaves in, aiming
  at release 1.3's 55 ps.
- core_clk internal paths: +35.1 ps (u_rx_dll CRC to the frame class) to +47.0 ps over the busy units.
  Fix: none beyond keeping the 20 ps repair margin; SLVT is at 5.9% of 25% and no path needs it yet.
- north inputs and outputs, rx inputs, SRAM reads, rx_clk0, rx_clk1, hclk: no endpoint within 35 ps of
  failing. Fix: none.
- hresetn: placement's timing repair rebuffered the hresetn port (rebuffer4072) and left the two reset
  synchronizer flops on the port net, and the flow holds the reset ports' buffers only after the tree. Fix:
  hold those buffers from the moment the ports are buffered, ahead of placement's repair.
- RTL: no report calls for an RTL change. The worst path of every class meets the fast grade's 10 ps goal by
  25 ps or more.

Open
----

- The hand-off builds one grade's timing views, the standard grade's.
- The profile's estimates before routing are pessimistic for the clock tree (above); they rank the classes
  correctly but overstate the tx outputs' miss.
