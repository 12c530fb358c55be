lysekil_awc timing at TT in func mode

input        file                                                             sha256
layout       build/eco/final/lysekil_awc.def                                  fcfa680851d2b8d62cc99c7db326394b97de86775eff9f3b8c1e9591815b5e50
parasitics   build/signoff/full/parasitics/TT.spef                            5e72b6fd9ae6c93a90c9a3d76215637dbe0fb642a6a4c2ec434971f010c9e8da
constraints  constraints/lysekil_awc_func.sdc                                 4f05ef00ece206f84306ecedc447f6ece9ef69acb0ea2ff31d0f76f7b3ed5d54

Liberty TT, RVT, LVT, SLVT, fakeram7_128x64, fakeram_256x64, fakeregfile_64x64
Clock gate arcs mended in asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib, asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib, asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib
Derates -early 0.95, -cell_delay -late 1.11, -net_delay -late 1.05
Endpoints 25075: crossings 140, ports 401, bank_read 256, transport 512, window 3319, FIR 4565, gain 2839, sequencer 10605, loader 233, AHB 155, other 2050

--------------------------------------------------------------------------
Clock arrival
--------------------------------------------------------------------------

Arrival of the rising edge at the clock pins at TT, func (ps)

clock      sinks      count arrival      min     mean      max     skew
clk_core   registers  11128 late       260.2    272.8    285.4     25.2
clk_core   registers  11128 early      216.6    226.7    237.5     20.9
clk_core   memories      24 late       267.3    280.3    296.0     28.7
clk_core   memories      24 early      223.8    234.7    247.6     23.8
clk_fabric registers    268 late       260.8    263.3    268.9      8.1
clk_fabric registers    268 early      217.7    219.9    224.1      6.4
clk_fabric memories       4 late       316.3    340.3    382.1     65.7
clk_fabric memories       4 early      265.5    285.3    320.1     54.7
