lysekil_awc timing at SS in shift mode

input        file                                                             sha256
layout       build/eco/final/lysekil_awc.def                                  fcfa680851d2b8d62cc99c7db326394b97de86775eff9f3b8c1e9591815b5e50
parasitics   build/signoff/full/parasitics/SS.spef                            5e72b6fd9ae6c93a90c9a3d76215637dbe0fb642a6a4c2ec434971f010c9e8da
constraints  constraints/lysekil_awc_shift.sdc                                8a1b0a8ca1d20bb08985d8805d5c1dad6bce22f1b8f9e4af97abbeb64268c9de

Liberty SS, RVT, LVT, SLVT, fakeram7_128x64, fakeram_256x64, fakeregfile_64x64
Clock gate arcs mended in asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib, asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib, asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
Derates -early 0.95, -cell_delay -late 1.11, -net_delay -late 1.05
Endpoints 25075: crossings 140, ports 1657, bank_read 256, transport 512, window 2863, FIR 4553, gain 2699, sequencer 10025, loader 232, AHB 142, other 1996

--------------------------------------------------------------------------
Setup
--------------------------------------------------------------------------

Setup slack by group at SS, shift (ps)

group      endpoints  timed  worst_ps     tns_ps failing
crossings        140    140    3269.1        0.0       0
ports           1657   1657    2206.3        0.0       0
bank_read        256    256    9276.3        0.0       0
transport        512    512    9517.2        0.0       0
window          2863   2863    9337.5        0.0       0
FIR             4553   4553    9250.9        0.0       0
gain            2699   2699    9251.4        0.0       0
sequencer      10025  10021    8169.2        0.0       0
loader           232    232    9362.8        0.0       0
AHB              142    142    8050.4        0.0       0
other           1996   1936    4783.7        0.0       0

all            25075  25011    2206.3

Worst paths, up to 3 for each group (ps)

Cell delay includes the buffers and inverters, which are also given apart.

group         slack stages     data  cell   buf  wire    skew  limit
crossings    3269.0     14    695.0   94%   54%    6%       -  depth, largest OR3x4_ASAP7_75t_R A to Y 95 ps
           rst_fabric_n -> u_cdc.rdata_q[17]$_DFFE_PP_/D, input at 0 ps
crossings    3276.0     14    687.6   94%   55%    6%       -  depth, largest OR3x4_ASAP7_75t_R A to Y 95 ps
           rst_fabric_n -> u_cdc.rdata_q[23]$_DFFE_PP_/D, input at 0 ps
crossings    3276.0     14    690.3   94%   55%    6%       -  depth, largest OR3x4_ASAP7_75t_R A to Y 95 ps
           rst_fabric_n -> u_cdc.rdata_q[22]$_DFFE_PP_/D, input at 0 ps
ports        2206.0      8    363.7   90%   61%   10%       -  depth, largest BUFx5_ASAP7_75t_R A to Y 65 ps
           rst_fabric_n -> ahb_hreadyout, input at 0 ps
ports        2222.0      8    348.1   90%   67%   10%       -  depth, largest BUFx5_ASAP7_75t_R A to Y 67 ps
           rst_fabric_n -> ahb_hresp, input at 0 ps
ports        3159.0     18    807.5   95%   54%    5%       -  depth, largest OR2x4_ASAP7_75t_R A to Y 75 ps
           rst_fabric_n -> u_cdc.payload_wdata_q[24]$_DFFE_PP_/D, input at 0 ps
bank_read    9276.0      8    572.5   94%   30%    6%    57.5  fakeram_256x64 clk to rd_out[61] 253 ps
           u_bank_array.g_bank[0].u_bank_ram.u_macro/rd_out[61] -> u_crossbar.read_data_q[253]$_DFF_P_/D
bank_read    9277.0      9    560.2   93%   27%    7%    58.9  fakeram_256x64 clk to rd_out[59] 253 ps
           u_bank_array.g_bank[0].u_bank_ram.u_macro/rd_out[59] -> u_crossbar.read_data_q[59]$_DFF_P_/D
bank_read    9279.0     10    571.2   95%   31%    5%    58.4  fakeram_256x64 clk to rd_out[49] 253 ps
           u_bank_array.g_bank[0].u_bank_ram.u_macro/rd_out[49] -> u_crossbar.read_data_q[113]$_DFF_P_/D
transport    9517.0      7    325.3   97%   70%    3%    52.3  SDFHx1_ASAP7_75t_R CLK to QN 88 ps
           u_crossbar.read_data_q[7]$_DFF_P_/QN -> g_channel[0].u_channel.u_window.transport_q[7]$_DFF_P_/D
transport    9517.0      6    326.6   96%   64%    4%    50.2  SDFHx1_ASAP7_75t_R CLK to QN 102 ps
           u_crossbar.read_data_q[213]$_DFF_P_/QN -> g_channel[3].u_channel.u_window.transport_q[21]$_DFF_P_/D
transport    9518.0      6    320.4   98%   62%    2%    55.5  SDFHx2_ASAP7_75t_R CLK to QN 115 ps
           u_crossbar.read_data_q[215]$_DFF_P_/QN -> g_channel[3].u_channel.u_window.transport_q[23]$_DFF_P_/D
window       9338.0     14    541.2   98%   49%    2%    31.4  depth, largest AO32x2_ASAP7_75t_R B2 to Y 80 ps
           g_channel[3].u_channel.u_window.tail_q[0]$_SDFFE_PP0P_/QN -> g_channel[3].u_channel.u_window.fifo_q[227]$_DFFE_PP_/D
window       9338.0     14    519.6   98%   11%    2%    37.7  depth, largest SDFHx2_ASAP7_75t_SL CLK to QN 74 ps
           g_channel[2].u_channel.u_window.tag_count_q[9]$_DFF_P_/QN -> g_channel[2].u_channel.u_window.fifo_q[224]$_DFFE_PP_/D
window       9340.0     15    535.6   98%   23%    2%    21.3  depth, largest SDFHx1_ASAP7_75t_SL CLK to QN 65 ps
           g_channel[0].u_channel.u_window.tag_count_q[8]$_DFF_P_/QN -> g_channel[0].u_channel.u_window.fifo_q[43]$_DFFE_PP_/D
FIR          9251.0     20    618.2  100%   18%    0%    27.7  depth, largest SDFHx3_ASAP7_75t_SL CLK to QN 81 ps
           g_channel[3].u_channel.u_window.window_q[0]$_SDFFE_PP0P_/QN -> g_channel[3].u_channel.u_fir.product_q[13]$_DFF_P_/D
FIR          9251.0     21    615.8   99%   19%    1%    28.8  depth, largest SDFHx1_ASAP7_75t_SL CLK to QN 64 ps
           g_channel[3].u_channel.u_window.window_q[16]$_SDFFE_PP0P_/QN -> g_channel[3].u_channel.u_fir.product_q[41]$_DFF_P_/D
FIR          9252.0     15    631.2   99%    8%    1%    15.4  depth, largest SDFHx2_ASAP7_75t_SL CLK to QN 74 ps
           g_channel[0].u_channel.u_fir.taps_current_q[27]$_DFFE_PP_/QN -> g_channel[0].u_channel.u_fir.product_q[95]$_DFF_P_/D
gain         9251.0     19    633.3   99%   11%    1%    24.8  depth, largest SDFHx1_ASAP7_75t_SL CLK to QN 50 ps
           g_channel[0].u_channel.u_fir.filtered_q[41]$_DFF_P_/QN -> g_channel[0].u_channel.u_gain.low_q[62]$_DFF_P_/D
gain         9251.0     18    630.0   99%   10%    1%    16.2  depth, largest SDFHx4_ASAP7_75t_L CLK to QN 72 ps
           g_channel[3].u_channel.u_fir.filtered_q[69]$_DFF_P_/QN -> g_channel[3].u_channel.u_gain.high_q[95]$_DFF_P_/D
gain         9252.0     17    633.6  100%    8%    0%     8.1  depth, largest SDFHx2_ASAP7_75t_L CLK to QN 71 ps
           g_channel[0].u_channel.u_fir.filtered_q[18]$_DFF_P_/QN -> g_channel[0].u_channel.u_gain.low_q[30]$_DFF_P_/D
sequencer    8169.0     31   1764.8   97%   91%    3%   -54.5  depth, largest SDFHx2_ASAP7_75t_R CLK to QN 107 ps
           u_ahb_slave.desc_half_q$_DFFE_PP_/QN -> g_channel[0].u_channel.u_desc_ram.u_macro/wmask_in[62]
sequencer    8170.0     31   1764.8   97%   91%    3%   -54.5  depth, largest SDFHx2_ASAP7_75t_R CLK to QN 107 ps
           u_ahb_slave.desc_half_q$_DFFE_PP_/QN -> g_channel[0].u_channel.u_desc_ram.u_macro/wmask_in[63]
sequencer    8238.0     29   1696.8   97%   91%    3%   -54.5  depth, largest SDFHx2_ASAP7_75t_R CLK to QN 107 ps
           u_ahb_slave.desc_half_q$_DFFE_PP_/QN -> g_channel[0].u_channel.u_desc_ram.u_macro/wmask_in[60]
loader       9363.0      9    489.4   95%   73%    5%    42.3  depth, largest SDFHx1_ASAP7_75t_R CLK to QN 108 ps
           u_loader.beat_data_q[56]$_DFFE_PP_/QN -> u_loader.write_data_q[56]$_DFF_P_/D
loader       9364.0     10    484.1   95%   73%    5%    42.5  depth, largest SDFHx1_ASAP7_75t_R CLK to QN 106 ps
           u_loader.beat_data_q[57]$_DFFE_PP_/QN -> u_loader.write_data_q[57]$_DFF_P_/D
loader       9371.0     10    479.8   95%   75%    5%    43.0  depth, largest SDFHx1_ASAP7_75t_R CLK to QN 94 ps
           u_loader.beat_data_q[59]$_DFFE_PP_/QN -> u_loader.write_data_q[59]$_DFF_P_/D
AHB          8050.0     33   1846.8   97%   89%    3%     0.0  depth, largest SDFHx2_ASAP7_75t_R CLK to QN 107 ps
           u_ahb_slave.desc_half_q$_DFFE_PP_/QN -> u_ahb_slave.desc_half_q$_DFFE_PP_/D
AHB          9465.0      7    411.7   99%   42%    1%    16.5  depth, largest OR3x4_ASAP7_75t_R A to Y 96 ps
           u_ahb_slave.write_q[0]$_SDFF_PP0_/QN -> u_ahb_slave.desc_waddr_q[2]$_DFFE_PP_/D
AHB          9465.0      7    409.7   99%   42%    1%    17.8  depth, largest OR3x4_ASAP7_75t_R A to Y 96 ps
           u_ahb_slave.write_q[0]$_SDFF_PP0_/QN -> u_ahb_slave.desc_waddr_q[0]$_DFFE_PP_/D
other        4784.0      4    124.0   96%   50%    4%       -  SDFHx1_ASAP7_75t_SL CLK to QN 57 ps
           u_cdc.c_index[1]$_DFFE_PP_/QN -> scan_lockup_7/D
other        9286.0     17    586.5   95%   59%    5%    37.3  depth, largest AO332x1_ASAP7_75t_R C2 to Y 69 ps
           u_cdc.command_channel_q[1]$_DFFE_PP_/QN -> u_cdc.reply_rdata_q[16]$_DFFE_PP_/D
other        9295.0     16    571.4   97%   45%    3%    13.2  depth, largest SDFHx1_ASAP7_75t_SL CLK to QN 67 ps
           u_loader.write_valid_q$_DFF_P_/QN -> u_bank_array.g_bank[12].u_bank_ram.u_macro/addr_in[2]

--------------------------------------------------------------------------
Hold
--------------------------------------------------------------------------

Hold slack by group at SS, shift (ps)

group      endpoints  timed  worst_ps     tns_ps failing
crossings        140    138      80.0        0.0       0
ports           1657   1650      48.6        0.0       0
bank_read        256    256     107.0        0.0       0
transport        512    512      42.0        0.0       0
window          2863   2863      25.8        0.0       0
FIR             4553   4553      25.0        0.0       0
gain            2699   2699      25.5        0.0       0
sequencer      10025  10021      26.2        0.0       0
loader           232    232      35.4        0.0       0
AHB              142    142      51.4        0.0       0
other           1996   1936      19.5        0.0       0

all            25075  25002      19.5

Worst paths, up to 1 for each group (ps)

Cell delay includes the buffers and inverters, which are also given apart.

group         slack stages     data  cell   buf  wire    skew  limit
crossings      80.0      3     96.1  100%   15%    0%     0.0  SDFHx1_ASAP7_75t_SL CLK to QN 53 ps
           u_cdc.c_wdata[13]$_DFFE_PP_/QN -> u_cdc.c_wdata[13]$_DFFE_PP_/D
ports          48.6      3    117.8   81%   55%   19%       -  BUFx2_ASAP7_75t_R A to Y 39 ps
           ahb_hwdata[8] -> u_cdc.payload_wdata_q[8]$_DFFE_PP_/D, input at 301 ps
bank_read     107.0      5    132.5   97%   23%    3%    32.1  SDFHx4_ASAP7_75t_SL CLK to QN 40 ps
           u_crossbar.select_q[37]$_SDFF_PP0_/QN -> u_crossbar.read_data_q[173]$_DFF_P_/D
transport      42.0      1     52.8   99%    0%    1%     0.8  SDFHx2_ASAP7_75t_SL CLK to QN 52 ps
           g_channel[3].u_channel.u_window.tag_offset_q[7]$_DFF_P_/QN -> g_channel[3].u_channel.u_window.transport_q[28]$_DFF_P_/SI
window         25.8      1     44.5  100%    0%    0%     0.3  SDFHx4_ASAP7_75t_SL CLK to QN 44 ps
           g_channel[1].u_channel.u_window.tag_count_q[10]$_DFF_P_/QN -> g_channel[1].u_channel.u_window.fifo_q[16]$_DFFE_PP_/SI
FIR            25.0      1     44.0  100%    0%    0%     0.3  SDFHx1_ASAP7_75t_SL CLK to QN 44 ps
           g_channel[3].u_channel.u_fir.filtered_q[16]$_DFF_P_/QN -> g_channel[3].u_channel.u_fir.sum_q[22]$_DFF_P_/SI
gain           25.5      1     44.3  100%    0%    0%     0.1  SDFHx1_ASAP7_75t_SL CLK to QN 44 ps
           g_channel[0].u_channel.u_fir.filtered_q[2]$_DFF_P_/QN -> g_channel[0].u_channel.u_gain.low_q[91]$_DFF_P_/SI
sequencer      26.2      1     44.9  100%    0%    0%     0.3  SDFHx1_ASAP7_75t_SL CLK to QN 45 ps
           g_channel[0].u_channel.u_sequencer.req_word[3]$_DFFE_PP_/QN -> g_channel[0].u_channel.u_sequencer.next_q[42]$_DFFE_PP_/SI
loader         35.4      1     53.9  100%    0%    0%     0.6  SDFHx1_ASAP7_75t_SL CLK to QN 54 ps
           u_loader.write_valid_q$_DFF_P_/QN -> u_loader.write_addr_q[11]$_DFF_P_/SI
AHB            51.4      1     67.8  100%    0%    0%     0.5  SDFHx4_ASAP7_75t_R CLK to QN 68 ps
           u_ahb_slave.desc_wdata_q[2]$_DFFE_PP_/QN -> u_ahb_slave.desc_wdata_q[20]$_DFFE_PP_/SI
other          19.5      1     45.2  100%    0%    0%     0.2  DFFASRHQNx1_ASAP7_75t_SL CLK to QN 45 ps
           u_core_rst_async.g_async.release_q[0]$_DFF_PN0_/QN -> u_core_rst_async.g_async.release_q[1]$_DFF_PN1_/D

--------------------------------------------------------------------------
Transition and capacitance
--------------------------------------------------------------------------

Worst pins at SS, shift, transition in ps and capacitance in fF, over 691 clock nets

net    check          limit    worst    slack violations  pin
clock  transition      50.0     48.7      1.3          0  clkbuf_0_clk_fabric/A
data   transition      90.0     83.2      6.8          0  hold145650/A
clock  capacitance     92.2     10.2     81.9          0  g_channel[1].u_channel.u_clock_gate.u_cell/GCLK
data   capacitance     23.0      4.2     18.8          0  _120690_/Y
