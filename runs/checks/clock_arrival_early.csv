clock,kind,level,group,count,ss_min_ps,ss_max_ps,ss_mean_ps,ff_min_ps,ff_max_ps,ff_mean_ps
core_clk,flops,top,g_link[0].u_return,167,1229.7,1663.4,1650.4,588.0,733.7,729.3
core_clk,flops,top,g_link[1].u_return,167,1229.7,1663.4,1650.4,588.0,733.7,729.3
core_clk,flops,top,g_link[2].u_return,167,1229.7,1663.4,1650.4,588.0,733.7,729.3
core_clk,flops,top,g_link[3].u_return,167,1229.7,1663.4,1650.4,588.0,733.7,729.3
core_clk,flops,top,g_link[4].u_return,167,1229.7,1663.4,1650.4,588.0,733.7,729.3
core_clk,flops,top,g_link[5].u_return,167,1229.7,1663.4,1650.4,588.0,733.7,729.3
core_clk,flops,top,g_link[6].u_return,167,1229.7,1663.4,1650.4,588.0,733.7,729.3
core_clk,flops,top,g_link[7].u_return,167,1229.7,1663.4,1650.4,588.0,733.7,729.3
core_clk,flops,top,u_command,84,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,top,u_core_reset,2,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,top,u_dispatch,801,1229.7,1693.7,1651.4,588.0,747.2,732.7
core_clk,flops,top,u_gate,10,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,top,u_ingress0,187,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,top,u_ingress1,187,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,top,u_recall,408,1229.7,1563.4,1543.8,588.0,689.1,683.1
core_clk,flops,top,u_recall_out,98,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,top,u_register_file,183,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,top,u_response0,196,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,top,u_response1,196,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,top,u_return_select,49,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,top,u_slice_time,104,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,port,u_bank0,core_clk,1,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,u_bank0,(own),1619,1892.4,1900.1,1895.7,794.7,801.3,798.7
core_clk,sram,u_bank0,u_tag_array0.u_macro,1,1841.4,1841.4,1841.4,768.0,768.0,768.0
core_clk,sram,u_bank0,u_tag_array1.u_macro,1,1846.8,1846.8,1846.8,773.7,773.7,773.7
core_clk,sram,u_bank0,u_time_array0.u_macro,1,1845.8,1845.8,1845.8,769.7,769.7,769.7
core_clk,sram,u_bank0,u_time_array1.u_macro,1,1846.4,1846.4,1846.4,773.4,773.4,773.4
core_clk,port,u_bank1,core_clk,1,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,u_bank1,(own),1619,1892.4,1900.1,1895.7,794.7,801.3,798.7
core_clk,sram,u_bank1,u_tag_array0.u_macro,1,1841.4,1841.4,1841.4,768.0,768.0,768.0
core_clk,sram,u_bank1,u_tag_array1.u_macro,1,1846.8,1846.8,1846.8,773.7,773.7,773.7
core_clk,sram,u_bank1,u_time_array0.u_macro,1,1845.8,1845.8,1845.8,769.7,769.7,769.7
core_clk,sram,u_bank1,u_time_array1.u_macro,1,1846.4,1846.4,1846.4,773.4,773.4,773.4
core_clk,port,u_bank2,core_clk,1,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,u_bank2,(own),1619,1892.4,1900.1,1895.7,794.7,801.3,798.7
core_clk,sram,u_bank2,u_tag_array0.u_macro,1,1841.4,1841.4,1841.4,768.0,768.0,768.0
core_clk,sram,u_bank2,u_tag_array1.u_macro,1,1846.8,1846.8,1846.8,773.7,773.7,773.7
core_clk,sram,u_bank2,u_time_array0.u_macro,1,1845.8,1845.8,1845.8,769.7,769.7,769.7
core_clk,sram,u_bank2,u_time_array1.u_macro,1,1846.4,1846.4,1846.4,773.4,773.4,773.4
core_clk,port,u_bank3,core_clk,1,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,u_bank3,(own),1619,1892.4,1900.1,1895.7,794.7,801.3,798.7
core_clk,sram,u_bank3,u_tag_array0.u_macro,1,1841.4,1841.4,1841.4,768.0,768.0,768.0
core_clk,sram,u_bank3,u_tag_array1.u_macro,1,1846.8,1846.8,1846.8,773.7,773.7,773.7
core_clk,sram,u_bank3,u_time_array0.u_macro,1,1845.8,1845.8,1845.8,769.7,769.7,769.7
core_clk,sram,u_bank3,u_time_array1.u_macro,1,1846.4,1846.4,1846.4,773.4,773.4,773.4
core_clk,port,u_bank4,core_clk,1,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,u_bank4,(own),1619,1892.4,1900.1,1895.7,794.7,801.3,798.7
core_clk,sram,u_bank4,u_tag_array0.u_macro,1,1841.4,1841.4,1841.4,768.0,768.0,768.0
core_clk,sram,u_bank4,u_tag_array1.u_macro,1,1846.8,1846.8,1846.8,773.7,773.7,773.7
core_clk,sram,u_bank4,u_time_array0.u_macro,1,1845.8,1845.8,1845.8,769.7,769.7,769.7
core_clk,sram,u_bank4,u_time_array1.u_macro,1,1846.4,1846.4,1846.4,773.4,773.4,773.4
core_clk,port,u_bank5,core_clk,1,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,u_bank5,(own),1619,1892.4,1900.1,1895.7,794.7,801.3,798.7
core_clk,sram,u_bank5,u_tag_array0.u_macro,1,1841.4,1841.4,1841.4,768.0,768.0,768.0
core_clk,sram,u_bank5,u_tag_array1.u_macro,1,1846.8,1846.8,1846.8,773.7,773.7,773.7
core_clk,sram,u_bank5,u_time_array0.u_macro,1,1845.8,1845.8,1845.8,769.7,769.7,769.7
core_clk,sram,u_bank5,u_time_array1.u_macro,1,1846.4,1846.4,1846.4,773.4,773.4,773.4
core_clk,port,u_bank6,core_clk,1,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,u_bank6,(own),1619,1892.4,1900.1,1895.7,794.7,801.3,798.7
core_clk,sram,u_bank6,u_tag_array0.u_macro,1,1841.4,1841.4,1841.4,768.0,768.0,768.0
core_clk,sram,u_bank6,u_tag_array1.u_macro,1,1846.8,1846.8,1846.8,773.7,773.7,773.7
core_clk,sram,u_bank6,u_time_array0.u_macro,1,1845.8,1845.8,1845.8,769.7,769.7,769.7
core_clk,sram,u_bank6,u_time_array1.u_macro,1,1846.4,1846.4,1846.4,773.4,773.4,773.4
core_clk,port,u_bank7,core_clk,1,1229.7,1229.7,1229.7,588.0,588.0,588.0
core_clk,flops,u_bank7,(own),1619,1892.4,1900.1,1895.7,794.7,801.3,798.7
core_clk,sram,u_bank7,u_tag_array0.u_macro,1,1841.4,1841.4,1841.4,768.0,768.0,768.0
core_clk,sram,u_bank7,u_tag_array1.u_macro,1,1846.8,1846.8,1846.8,773.7,773.7,773.7
core_clk,sram,u_bank7,u_time_array0.u_macro,1,1845.8,1845.8,1845.8,769.7,769.7,769.7
core_clk,sram,u_bank7,u_time_array1.u_macro,1,1846.4,1846.4,1846.4,773.4,773.4,773.4
hclk,flops,top,u_core_reset_hclk,2,74.8,74.8,74.8,36.4,36.4,36.4
hclk,flops,top,u_hclk_reset,2,74.8,74.8,74.8,36.4,36.4,36.4
hclk,flops,top,u_register_port,94,74.8,74.8,74.8,36.4,36.4,36.4
