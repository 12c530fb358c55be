rail VDD   15.89 mV  2.27 %  pass at g_channel[1].u_channel.u_desc_ram.u_macro (109.2100, 74.4000), 156 feed points
rail VSS   15.73 mV  2.25 %  pass at g_channel[0].u_channel.u_desc_ram.u_macro (49.8100, 74.4000), 152 feed points
