Clock skew at the slow corner, limit 60 ps

clock      view   sinks   min_ps   max_ps  skew_ps
clk_core   late   11128    345.7    379.6     33.9  pass
                 earliest g_channel[0].u_channel.u_sequencer.queue_length_q[93]$_DFFE_PP_/CLK, latest g_channel[3].u_channel.u_sequencer.fetch_queue_q[52]$_DFFE_PP_/CLK
clk_core   early  11128    286.6    313.8     27.2  pass
                 earliest g_channel[0].u_channel.u_sequencer.queue_length_q[93]$_DFFE_PP_/CLK, latest g_channel[3].u_channel.u_sequencer.fetch_queue_q[52]$_DFFE_PP_/CLK
clk_fabric late     268    352.9    364.6     11.7  pass
                 earliest u_ahb_slave.addr_index_q[5]$_DFFE_PP_/CLK, latest u_cdc.rdata_q[10]$_DFFE_PP_/CLK
clk_fabric early    268    294.5    303.3      8.8  pass
                 earliest u_ahb_slave.addr_index_q[5]$_DFFE_PP_/CLK, latest u_cdc.rdata_q[10]$_DFFE_PP_/CLK

clock       late_ps  outside  memory
clk_core      389.5     10.0  u_bank_array.g_bank[0].u_bank_ram.u_macro/clk
clk_core      366.4      0.0  u_bank_array.g_bank[10].u_bank_ram.u_macro/clk
clk_core      366.4      0.0  u_bank_array.g_bank[11].u_bank_ram.u_macro/clk
clk_core      392.9     13.3  u_bank_array.g_bank[12].u_bank_ram.u_macro/clk
clk_core      391.8     12.2  u_bank_array.g_bank[13].u_bank_ram.u_macro/clk
clk_core      392.9     13.4  u_bank_array.g_bank[14].u_bank_ram.u_macro/clk
clk_core      393.5     14.0  u_bank_array.g_bank[15].u_bank_ram.u_macro/clk
clk_core      386.9      7.3  u_bank_array.g_bank[1].u_bank_ram.u_macro/clk
clk_core      370.5      0.0  u_bank_array.g_bank[2].u_bank_ram.u_macro/clk
clk_core      370.1      0.0  u_bank_array.g_bank[3].u_bank_ram.u_macro/clk
clk_core      360.9      0.0  u_bank_array.g_bank[4].u_bank_ram.u_macro/clk
clk_core      360.1      0.0  u_bank_array.g_bank[5].u_bank_ram.u_macro/clk
clk_core      361.5      0.0  u_bank_array.g_bank[6].u_bank_ram.u_macro/clk
clk_core      362.0      0.0  u_bank_array.g_bank[7].u_bank_ram.u_macro/clk
clk_core      388.7      9.1  u_bank_array.g_bank[8].u_bank_ram.u_macro/clk
clk_core      393.3     13.7  u_bank_array.g_bank[9].u_bank_ram.u_macro/clk
clk_core      358.0      0.0  g_channel[0].u_channel.u_tap_ram.u_macro/clk
clk_core      356.4      0.0  g_channel[1].u_channel.u_tap_ram.u_macro/clk
clk_core      359.4      0.0  g_channel[2].u_channel.u_tap_ram.u_macro/clk
clk_core      358.7      0.0  g_channel[3].u_channel.u_tap_ram.u_macro/clk
clk_core      362.0      0.0  g_channel[0].u_channel.u_desc_ram.u_macro/rclk
clk_core      361.9      0.0  g_channel[1].u_channel.u_desc_ram.u_macro/rclk
clk_core      367.9      0.0  g_channel[2].u_channel.u_desc_ram.u_macro/rclk
clk_core      362.6      0.0  g_channel[3].u_channel.u_desc_ram.u_macro/rclk
clk_fabric    423.5     58.9  g_channel[0].u_channel.u_desc_ram.u_macro/wclk
clk_fabric    441.9     77.4  g_channel[1].u_channel.u_desc_ram.u_macro/wclk
clk_fabric    444.7     80.1  g_channel[2].u_channel.u_desc_ram.u_macro/wclk
clk_fabric    508.0    143.5  g_channel[3].u_channel.u_desc_ram.u_macro/wclk
