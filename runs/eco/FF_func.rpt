lysekil_awc timing at FF in func mode

input        file                                                             sha256
layout       build/eco/final/lysekil_awc.def                                  fcfa680851d2b8d62cc99c7db326394b97de86775eff9f3b8c1e9591815b5e50
parasitics   build/signoff/full/parasitics/FF.spef                            5e72b6fd9ae6c93a90c9a3d76215637dbe0fb642a6a4c2ec434971f010c9e8da
constraints  constraints/lysekil_awc_func.sdc                                 4f05ef00ece206f84306ecedc447f6ece9ef69acb0ea2ff31d0f76f7b3ed5d54

Liberty FF, RVT, LVT, SLVT, fakeram7_128x64, fakeram_256x64, fakeregfile_64x64
Clock gate arcs mended in asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib, asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib, asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib
Derates -early 0.95, -cell_delay -late 1.11, -net_delay -late 1.05
Endpoints 25075: crossings 140, ports 401, bank_read 256, transport 512, window 3319, FIR 4565, gain 2839, sequencer 10605, loader 233, AHB 155, other 2050

--------------------------------------------------------------------------
Hold
--------------------------------------------------------------------------

Hold slack by group at FF, func (ps)

group      endpoints  timed  worst_ps     tns_ps failing
crossings        140    138      27.2        0.0       0
ports            401    390      13.7        0.0       0
bank_read        256    256      54.3        0.0       0
transport        512    512      18.5        0.0       0
window          3319   3319      11.9        0.0       0
FIR             4565   4565      11.7        0.0       0
gain            2839   2839      12.3        0.0       0
sequencer      10605  10601      12.3        0.0       0
loader           233    233      14.2        0.0       0
AHB              155    155      16.8        0.0       0
other           2050   1995       7.5        0.0       0

all            25075  25003       7.5

Worst paths, up to 1 for each group (ps)

Cell delay includes the buffers and inverters, which are also given apart.

group         slack stages     data  cell   buf  wire    skew  limit
crossings      27.2      4     82.2   87%   87%   13%       -  BUFx4_ASAP7_75t_R A to Y 24 ps
           scan_in[6] -> g_channel[3].u_channel.u_window.tag_offset_q[6]$_DFF_P_/SI, input at 182 ps
ports          13.7      3     54.9   84%   60%   16%       -  BUFx4_ASAP7_75t_R A to Y 17 ps
           ahb_hwdata[31] -> u_cdc.payload_wdata_q[31]$_DFFE_PP_/D, input at 173 ps
bank_read      54.3      5     72.7   95%   22%    5%    17.1  SDFHx4_ASAP7_75t_SL CLK to QN 23 ps
           u_crossbar.select_q[37]$_SDFF_PP0_/QN -> u_crossbar.read_data_q[173]$_DFF_P_/D
transport      18.5      1     38.5   97%    0%    3%     5.5  SDFHx4_ASAP7_75t_R CLK to QN 37 ps
           g_channel[2].u_channel.u_window.fifo_q[194]$_DFFE_PP_/QN -> g_channel[2].u_channel.u_window.transport_q[24]$_DFF_P_/SI
window         11.9      1     28.2  100%    0%    0%     0.9  SDFHx1_ASAP7_75t_SL CLK to QN 28 ps
           g_channel[0].u_channel.u_window.tag_count_q[8]$_DFF_P_/QN -> g_channel[0].u_channel.u_window.tag_offset_q[6]$_DFF_P_/SI
FIR            11.7      1     24.7  100%    0%    0%     0.4  SDFHx1_ASAP7_75t_SL CLK to QN 25 ps
           g_channel[3].u_channel.u_fir.filtered_q[16]$_DFF_P_/QN -> g_channel[3].u_channel.u_fir.sum_q[22]$_DFF_P_/SI
gain           12.3      1     24.9  100%    0%    0%     0.1  SDFHx1_ASAP7_75t_SL CLK to QN 25 ps
           g_channel[0].u_channel.u_fir.filtered_q[2]$_DFF_P_/QN -> g_channel[0].u_channel.u_gain.low_q[91]$_DFF_P_/SI
sequencer      12.3      1     25.1  100%    0%    0%     0.3  SDFHx1_ASAP7_75t_SL CLK to QN 25 ps
           g_channel[0].u_channel.u_sequencer.req_word[3]$_DFFE_PP_/QN -> g_channel[0].u_channel.u_sequencer.next_q[42]$_DFFE_PP_/SI
loader         14.2      1     30.2   99%    0%    1%     0.7  SDFHx1_ASAP7_75t_SL CLK to QN 30 ps
           u_loader.write_valid_q$_DFF_P_/QN -> u_loader.write_addr_q[11]$_DFF_P_/SI
AHB            16.8      1     32.2  100%    0%    0%     0.4  SDFHx4_ASAP7_75t_R CLK to QN 32 ps
           u_ahb_slave.desc_wdata_q[2]$_DFFE_PP_/QN -> u_ahb_slave.desc_wdata_q[20]$_DFFE_PP_/SI
other           7.5      1     25.2  100%    0%    0%     0.3  DFFASRHQNx1_ASAP7_75t_SL CLK to QN 25 ps
           u_core_rst_async.g_async.release_q[0]$_DFF_PN0_/QN -> u_core_rst_async.g_async.release_q[1]$_DFF_PN1_/D

--------------------------------------------------------------------------
Clock arrival
--------------------------------------------------------------------------

Arrival of the rising edge at the clock pins at FF, func (ps)

clock      sinks      count arrival      min     mean      max     skew
clk_core   registers  11128 late       207.1    217.5    229.4     22.3
clk_core   registers  11128 early      173.1    181.5    191.7     18.6
clk_core   memories      24 late       212.0    222.9    235.0     23.0
clk_core   memories      24 early      178.0    187.4    197.4     19.4
clk_fabric registers    268 late       204.4    206.8    211.0      6.6
clk_fabric registers    268 early      171.4    173.4    176.8      5.4
clk_fabric memories       4 late       250.4    269.8    303.8     53.3
clk_fabric memories       4 early      210.9    227.0    255.6     44.7
