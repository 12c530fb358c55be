lysekil_awc timing at SS in func mode

input        file                                                             sha256
layout       build/eco/final/lysekil_awc.def                                  fcfa680851d2b8d62cc99c7db326394b97de86775eff9f3b8c1e9591815b5e50
parasitics   build/signoff/full/parasitics/SS.spef                            5e72b6fd9ae6c93a90c9a3d76215637dbe0fb642a6a4c2ec434971f010c9e8da
constraints  constraints/lysekil_awc_func.sdc                                 4f05ef00ece206f84306ecedc447f6ece9ef69acb0ea2ff31d0f76f7b3ed5d54

Liberty SS, RVT, LVT, SLVT, fakeram7_128x64, fakeram_256x64, fakeregfile_64x64
Clock gate arcs mended in asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib, asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib, asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
Derates -early 0.95, -cell_delay -late 1.11, -net_delay -late 1.05
Endpoints 25075: crossings 140, ports 401, bank_read 256, transport 512, window 3319, FIR 4565, gain 2839, sequencer 10605, loader 233, AHB 155, other 2050

--------------------------------------------------------------------------
Setup
--------------------------------------------------------------------------

Setup slack by group at SS, func (ps)

group      endpoints  timed  worst_ps     tns_ps failing
crossings        140    140     180.8        0.0       0
ports            401    401      21.3        0.0       0
bank_read        256    256      40.3        0.0       0
transport        512    512     281.2        0.0       0
window          3319   3319      78.2        0.0       0
FIR             4565   4565      14.9        0.0       0
gain            2839   2839      15.4        0.0       0
sequencer      10605  10601      24.6        0.0       0
loader           233    233     126.8        0.0       0
AHB              155    155     907.4        0.0       0
other           2050   1995      50.5        0.0       0

all            25075  25016      14.9

Worst paths, up to 3 for each group (ps)

Cell delay includes the buffers and inverters, which are also given apart.

group         slack stages     data  cell   buf  wire    skew  limit
crossings     180.8     11    467.3   97%   56%    3%    23.0  depth, largest SDFHx2_ASAP7_75t_L CLK to QN 68 ps
           u_cdc.command_q$_SDFF_PP0_/QN -> u_cdc.command_channel_q[0]$_DFFE_PP_/D
crossings     199.4     11    433.2   96%   56%    4%    23.0  depth, largest SDFHx2_ASAP7_75t_L CLK to QN 68 ps
           u_cdc.command_q$_SDFF_PP0_/QN -> u_cdc.c_wdata[12]$_DFFE_PP_/D
crossings     209.7     11    411.9   96%   52%    4%    38.6  depth, largest SDFHx2_ASAP7_75t_L CLK to QN 68 ps
           u_cdc.command_q$_SDFF_PP0_/QN -> u_cdc.c_wdata[26]$_DFFE_PP_/D
ports          21.3      8    268.8   94%   67%    6%       -  depth, largest AO222x2_ASAP7_75t_L A1 to Y 52 ps
           load_valid -> u_loader.beat_data_q[32]$_DFFE_PP_/D, input at 692 ps
ports          23.3      8    253.7   94%   59%    6%       -  depth, largest OA222x2_ASAP7_75t_R B1 to Y 55 ps
           load_valid -> u_loader.beat_data_q[37]$_DFFE_PP_/D, input at 692 ps
ports          24.7      6    264.1   95%   57%    5%       -  AO222x2_ASAP7_75t_R A1 to Y 77 ps
           load_valid -> u_loader.beat_addr_q[4]$_DFFE_PP_/D, input at 692 ps
bank_read      40.3      8    572.5   94%   30%    6%    57.5  fakeram_256x64 clk to rd_out[61] 253 ps
           u_bank_array.g_bank[0].u_bank_ram.u_macro/rd_out[61] -> u_crossbar.read_data_q[253]$_DFF_P_/D
bank_read      41.0      9    560.2   93%   27%    7%    58.9  fakeram_256x64 clk to rd_out[59] 253 ps
           u_bank_array.g_bank[0].u_bank_ram.u_macro/rd_out[59] -> u_crossbar.read_data_q[59]$_DFF_P_/D
bank_read      43.1     10    571.2   95%   31%    5%    58.4  fakeram_256x64 clk to rd_out[49] 253 ps
           u_bank_array.g_bank[0].u_bank_ram.u_macro/rd_out[49] -> u_crossbar.read_data_q[113]$_DFF_P_/D
transport     281.2      7    325.3   97%   70%    3%    52.3  SDFHx1_ASAP7_75t_R CLK to QN 88 ps
           u_crossbar.read_data_q[7]$_DFF_P_/QN -> g_channel[0].u_channel.u_window.transport_q[7]$_DFF_P_/D
transport     281.2      6    326.6   96%   64%    4%    50.2  SDFHx1_ASAP7_75t_R CLK to QN 102 ps
           u_crossbar.read_data_q[213]$_DFF_P_/QN -> g_channel[3].u_channel.u_window.transport_q[21]$_DFF_P_/D
transport     282.2      6    320.4   98%   62%    2%    55.5  SDFHx2_ASAP7_75t_R CLK to QN 115 ps
           u_crossbar.read_data_q[215]$_DFF_P_/QN -> g_channel[3].u_channel.u_window.transport_q[23]$_DFF_P_/D
window         78.2     18    556.7   95%   48%    5%    42.2  depth, largest SDFHx4_ASAP7_75t_L CLK to QN 59 ps
           u_core_rst.g_sync.stage_q[1]$_DFF_P_/QN -> g_channel[1].u_channel.u_window.head_q[2]$_SDFFE_PP0P_/D
window         80.4     16    546.7   96%   46%    4%    47.6  depth, largest SDFHx1_ASAP7_75t_SL CLK to QN 66 ps
           g_channel[2].u_channel.u_sequencer.state_q[1]$_SDFFE_PP0P_/QN -> g_channel[2].u_channel.u_window.window_q[28]$_SDFFE_PP0P_/D
window         86.4     16    539.9   96%   46%    4%    48.1  depth, largest SDFHx1_ASAP7_75t_SL CLK to QN 66 ps
           g_channel[2].u_channel.u_sequencer.state_q[1]$_SDFFE_PP0P_/QN -> g_channel[2].u_channel.u_window.window_q[64]$_SDFFE_PP0P_/D
FIR            14.9     20    618.2  100%   18%    0%    27.7  depth, largest SDFHx3_ASAP7_75t_SL CLK to QN 81 ps
           g_channel[3].u_channel.u_window.window_q[0]$_SDFFE_PP0P_/QN -> g_channel[3].u_channel.u_fir.product_q[13]$_DFF_P_/D
FIR            15.1     21    615.8   99%   19%    1%    28.8  depth, largest SDFHx1_ASAP7_75t_SL CLK to QN 64 ps
           g_channel[3].u_channel.u_window.window_q[16]$_SDFFE_PP0P_/QN -> g_channel[3].u_channel.u_fir.product_q[41]$_DFF_P_/D
FIR            16.4     15    631.2   99%    8%    1%    15.4  depth, largest SDFHx2_ASAP7_75t_SL CLK to QN 74 ps
           g_channel[0].u_channel.u_fir.taps_current_q[27]$_DFFE_PP_/QN -> g_channel[0].u_channel.u_fir.product_q[95]$_DFF_P_/D
gain           15.4     19    633.3   99%   11%    1%    24.8  depth, largest SDFHx1_ASAP7_75t_SL CLK to QN 50 ps
           g_channel[0].u_channel.u_fir.filtered_q[41]$_DFF_P_/QN -> g_channel[0].u_channel.u_gain.low_q[62]$_DFF_P_/D
gain           15.5     18    630.0   99%   10%    1%    16.2  depth, largest SDFHx4_ASAP7_75t_L CLK to QN 72 ps
           g_channel[3].u_channel.u_fir.filtered_q[69]$_DFF_P_/QN -> g_channel[3].u_channel.u_gain.high_q[95]$_DFF_P_/D
gain           16.0     17    633.6  100%    8%    0%     8.1  depth, largest SDFHx2_ASAP7_75t_L CLK to QN 71 ps
           g_channel[0].u_channel.u_fir.filtered_q[18]$_DFF_P_/QN -> g_channel[0].u_channel.u_gain.low_q[30]$_DFF_P_/D
sequencer      24.6     24    632.2  100%   14%    0%    23.5  depth, largest SDFHx2_ASAP7_75t_SL CLK to QN 70 ps
           g_channel[1].u_channel.u_sequencer.ramp2_target_q[7]$_DFF_P_/QN -> g_channel[1].u_channel.u_sequencer.lane_gain[23]$_SDFFE_PP0P_/D
sequencer      25.1     20    621.9  100%   19%    0%    28.2  depth, largest SDFHx1_ASAP7_75t_SL CLK to QN 64 ps
           g_channel[3].u_channel.u_sequencer.ramp2_target_q[6]$_DFF_P_/QN -> g_channel[3].u_channel.u_sequencer.lane_gain[33]$_SDFFE_PP0P_/D
sequencer      25.1     23    628.8  100%   36%    0%    17.9  depth, largest SDFHx1_ASAP7_75t_L CLK to QN 65 ps
           g_channel[0].u_channel.u_sequencer.ramp2_slope_q[1]$_DFF_P_/QN -> g_channel[0].u_channel.u_sequencer.lane_gain[47]$_SDFFE_PP0P_/D
loader        126.8      9    489.4   95%   73%    5%    42.3  depth, largest SDFHx1_ASAP7_75t_R CLK to QN 108 ps
           u_loader.beat_data_q[56]$_DFFE_PP_/QN -> u_loader.write_data_q[56]$_DFF_P_/D
loader        128.5     10    484.1   95%   73%    5%    42.5  depth, largest SDFHx1_ASAP7_75t_R CLK to QN 106 ps
           u_loader.beat_data_q[57]$_DFFE_PP_/QN -> u_loader.write_data_q[57]$_DFF_P_/D
loader        134.9     10    479.8   95%   75%    5%    43.0  depth, largest SDFHx1_ASAP7_75t_R CLK to QN 94 ps
           u_loader.beat_data_q[59]$_DFFE_PP_/QN -> u_loader.write_data_q[59]$_DFF_P_/D
AHB           907.4     33   1846.8   97%   89%    3%     0.0  depth, largest SDFHx2_ASAP7_75t_R CLK to QN 107 ps
           u_ahb_slave.desc_half_q$_DFFE_PP_/QN -> u_ahb_slave.desc_half_q$_DFFE_PP_/D
AHB          2293.0      9    434.9   99%   61%    1%    22.3  depth, largest BUFx5_ASAP7_75t_R A to Y 65 ps
           u_fabric_rst.g_sync.stage_q[1]$_DFF_P_/QN -> u_ahb_slave.desc_wen_q[0]$_SDFF_PP0_/D
AHB          2322.0      7    411.7   99%   42%    1%    16.5  depth, largest OR3x4_ASAP7_75t_R A to Y 96 ps
           u_ahb_slave.write_q[0]$_SDFF_PP0_/QN -> u_ahb_slave.desc_waddr_q[2]$_DFFE_PP_/D
other          50.5     17    586.5   95%   59%    5%    37.3  depth, largest AO332x1_ASAP7_75t_R C2 to Y 69 ps
           u_cdc.command_channel_q[1]$_DFFE_PP_/QN -> u_cdc.reply_rdata_q[16]$_DFFE_PP_/D
other          59.3     16    571.4   97%   45%    3%    13.2  depth, largest SDFHx1_ASAP7_75t_SL CLK to QN 67 ps
           u_loader.write_valid_q$_DFF_P_/QN -> u_bank_array.g_bank[12].u_bank_ram.u_macro/addr_in[2]
other          60.2     17    572.0   94%   54%    6%    40.3  depth, largest AO332x1_ASAP7_75t_R C2 to Y 71 ps
           u_cdc.command_channel_q[1]$_DFFE_PP_/QN -> u_cdc.reply_rdata_q[22]$_DFFE_PP_/D

--------------------------------------------------------------------------
Hold
--------------------------------------------------------------------------

Hold slack by group at SS, func (ps)

group      endpoints  timed  worst_ps     tns_ps failing
crossings        140    138      80.0        0.0       0
ports            401    390      48.6        0.0       0
bank_read        256    256     107.0        0.0       0
transport        512    512      42.0        0.0       0
window          3319   3319      25.8        0.0       0
FIR             4565   4565      25.0        0.0       0
gain            2839   2839      25.5        0.0       0
sequencer      10605  10601      26.2        0.0       0
loader           233    233      35.4        0.0       0
AHB              155    155      51.4        0.0       0
other           2050   1995      19.5        0.0       0

all            25075  25003      19.5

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

Worst pins at SS, func, transition in ps and capacitance in fF, over 691 clock nets

net    check          limit    worst    slack violations  pin
clock  transition      50.0     48.7      1.3          0  clkbuf_0_clk_fabric/A
data   transition      90.0     83.2      6.8          0  hold145650/A
clock  capacitance     92.2     10.2     81.9          0  g_channel[1].u_channel.u_clock_gate.u_cell/GCLK
data   capacitance     23.0      4.2     18.8          0  _120690_/Y

--------------------------------------------------------------------------
Clock arrival
--------------------------------------------------------------------------

Arrival of the rising edge at the clock pins at SS, func (ps)

clock      sinks      count arrival      min     mean      max     skew
clk_core   registers  11128 late       354.6    371.4    389.4     34.8
clk_core   registers  11128 early      294.0    307.4    322.0     28.0
clk_core   memories      24 late       366.1    382.6    404.3     38.2
clk_core   memories      24 early      305.2    319.3    337.0     31.8
clk_fabric registers    268 late       357.5    361.2    369.2     11.7
clk_fabric registers    268 early      298.0    300.9    306.8      8.8
clk_fabric memories       4 late       430.8    462.5    517.6     86.8
clk_fabric memories       4 early      360.8    387.0    432.7     71.9
