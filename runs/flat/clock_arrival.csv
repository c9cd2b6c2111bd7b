clock,kind,level,group,count,ss_min_ps,ss_max_ps,ss_mean_ps,ff_min_ps,ff_max_ps,ff_mean_ps
core_clk,flops,top,g_link[0].u_return,248,413.7,420.1,414.9,274.7,282.1,276.1
core_clk,flops,top,g_link[1].u_return,248,409.7,429.1,412.7,278.3,293.5,283.5
core_clk,flops,top,g_link[2].u_return,248,416.2,423.6,420.3,272.7,282.8,276.3
core_clk,flops,top,g_link[3].u_return,248,409.9,429.5,413.2,265.6,292.5,270.7
core_clk,flops,top,g_link[4].u_return,248,407.4,428.8,413.6,277.1,293.1,281.6
core_clk,flops,top,g_link[5].u_return,248,411.0,429.4,414.8,283.2,293.6,285.7
core_clk,flops,top,g_link[6].u_return,248,409.3,429.6,413.8,274.4,293.7,277.9
core_clk,flops,top,g_link[7].u_return,248,410.1,429.5,413.9,274.3,293.7,277.3
core_clk,flops,top,u_command,83,418.3,429.2,419.9,291.5,300.3,298.7
core_clk,flops,top,u_core_reset,2,419.4,419.4,419.4,280.5,280.5,280.5
core_clk,flops,top,u_dispatch,817,405.8,430.0,419.5,272.4,294.4,278.3
core_clk,flops,top,u_gate,10,418.9,430.2,427.7,279.0,293.6,290.6
core_clk,flops,top,u_ingress0,187,390.5,421.1,419.5,261.8,282.1,280.0
core_clk,flops,top,u_ingress1,187,390.4,420.9,419.4,261.7,281.4,279.8
core_clk,flops,top,u_port_reset,2,419.4,419.4,419.4,280.5,280.5,280.5
core_clk,flops,top,u_recall,408,404.1,430.4,414.2,281.7,297.0,290.5
core_clk,flops,top,u_recall_out,99,405.6,429.2,408.0,287.3,293.5,288.4
core_clk,flops,top,u_register_file,188,418.4,430.3,419.7,279.3,294.0,280.7
core_clk,flops,top,u_response0,197,380.8,429.7,406.7,261.1,294.0,278.9
core_clk,flops,top,u_response1,197,382.2,429.5,400.1,255.5,297.3,275.0
core_clk,flops,top,u_return_select,57,428.3,430.2,429.3,292.6,294.4,293.4
core_clk,flops,top,u_slice_time,137,418.6,430.4,421.4,278.9,293.8,282.7
core_clk,port,u_bank0,core_clk,1,202.3,202.3,202.3,134.2,134.2,134.2
core_clk,flops,u_bank0,(own),1,391.3,391.3,391.3,263.3,263.3,263.3
core_clk,flops,u_bank0,u_ingress,640,385.5,392.4,389.6,255.4,264.8,260.1
core_clk,flops,u_bank0,u_issue,237,386.4,407.8,393.3,259.5,274.1,264.5
core_clk,flops,u_bank0,u_recall_buffer,2862,383.9,409.3,398.8,254.7,277.0,266.6
core_clk,flops,u_bank0,u_result,483,384.7,405.5,390.6,258.9,272.5,263.0
core_clk,flops,u_bank0,u_walk,444,386.8,407.9,400.1,259.3,273.9,267.1
core_clk,sram,u_bank0,u_arrays.g_half[0].u_tag.u_macro,1,366.0,366.0,366.0,244.9,244.9,244.9
core_clk,sram,u_bank0,u_arrays.g_half[0].u_time.u_macro,1,369.7,369.7,369.7,246.2,246.2,246.2
core_clk,sram,u_bank0,u_arrays.g_half[1].u_tag.u_macro,1,369.8,369.8,369.8,249.8,249.8,249.8
core_clk,sram,u_bank0,u_arrays.g_half[1].u_time.u_macro,1,369.5,369.5,369.5,249.5,249.5,249.5
core_clk,port,u_bank1,core_clk,1,212.1,212.1,212.1,144.7,144.7,144.7
core_clk,flops,u_bank1,(own),1,400.7,400.7,400.7,273.6,273.6,273.6
core_clk,flops,u_bank1,u_ingress,640,394.9,401.8,399.0,265.8,275.1,270.5
core_clk,flops,u_bank1,u_issue,237,395.8,417.2,402.8,269.8,284.5,274.8
core_clk,flops,u_bank1,u_recall_buffer,2862,393.3,418.8,408.2,265.0,287.3,276.9
core_clk,flops,u_bank1,u_result,483,394.2,414.9,400.0,269.3,282.9,273.3
core_clk,flops,u_bank1,u_walk,444,396.2,417.3,409.5,269.7,284.3,277.5
core_clk,sram,u_bank1,u_arrays.g_half[0].u_tag.u_macro,1,375.5,375.5,375.5,255.3,255.3,255.3
core_clk,sram,u_bank1,u_arrays.g_half[0].u_time.u_macro,1,379.1,379.1,379.1,256.5,256.5,256.5
core_clk,sram,u_bank1,u_arrays.g_half[1].u_tag.u_macro,1,379.3,379.3,379.3,260.2,260.2,260.2
core_clk,sram,u_bank1,u_arrays.g_half[1].u_time.u_macro,1,378.9,378.9,378.9,259.8,259.8,259.8
core_clk,port,u_bank2,core_clk,1,213.9,213.9,213.9,147.5,147.5,147.5
core_clk,flops,u_bank2,(own),1,403.1,403.1,403.1,276.7,276.7,276.7
core_clk,flops,u_bank2,u_ingress,640,397.3,404.2,401.4,268.8,278.2,273.6
core_clk,flops,u_bank2,u_issue,237,398.2,419.6,405.2,272.9,287.6,277.9
core_clk,flops,u_bank2,u_recall_buffer,2862,395.7,421.2,410.6,268.1,290.4,280.0
core_clk,flops,u_bank2,u_result,483,396.6,417.3,402.4,272.3,285.9,276.4
core_clk,flops,u_bank2,u_walk,444,398.6,419.7,411.9,272.7,287.3,280.5
core_clk,sram,u_bank2,u_arrays.g_half[0].u_tag.u_macro,1,377.9,377.9,377.9,258.3,258.3,258.3
core_clk,sram,u_bank2,u_arrays.g_half[0].u_time.u_macro,1,381.5,381.5,381.5,259.6,259.6,259.6
core_clk,sram,u_bank2,u_arrays.g_half[1].u_tag.u_macro,1,381.7,381.7,381.7,263.2,263.2,263.2
core_clk,sram,u_bank2,u_arrays.g_half[1].u_time.u_macro,1,381.3,381.3,381.3,262.9,262.9,262.9
core_clk,port,u_bank3,core_clk,1,212.8,212.8,212.8,149.1,149.1,149.1
core_clk,flops,u_bank3,(own),1,401.8,401.8,401.8,278.3,278.3,278.3
core_clk,flops,u_bank3,u_ingress,640,395.9,402.9,400.1,270.4,279.7,275.1
core_clk,flops,u_bank3,u_issue,237,396.8,418.3,403.8,274.4,289.1,279.4
core_clk,flops,u_bank3,u_recall_buffer,2862,394.3,419.8,409.3,269.6,291.9,281.6
core_clk,flops,u_bank3,u_result,483,395.2,416.0,401.1,273.9,287.5,277.9
core_clk,flops,u_bank3,u_walk,444,397.3,418.4,410.6,274.3,288.9,282.1
core_clk,sram,u_bank3,u_arrays.g_half[0].u_tag.u_macro,1,376.5,376.5,376.5,259.9,259.9,259.9
core_clk,sram,u_bank3,u_arrays.g_half[0].u_time.u_macro,1,380.2,380.2,380.2,261.1,261.1,261.1
core_clk,sram,u_bank3,u_arrays.g_half[1].u_tag.u_macro,1,380.3,380.3,380.3,264.8,264.8,264.8
core_clk,sram,u_bank3,u_arrays.g_half[1].u_time.u_macro,1,380.0,380.0,380.0,264.4,264.4,264.4
core_clk,port,u_bank4,core_clk,1,199.0,199.0,199.0,133.2,133.2,133.2
core_clk,flops,u_bank4,(own),1,387.9,387.9,387.9,262.3,262.3,262.3
core_clk,flops,u_bank4,u_ingress,640,382.1,389.1,386.3,254.4,263.8,259.1
core_clk,flops,u_bank4,u_issue,237,383.0,404.4,390.0,258.4,273.1,263.4
core_clk,flops,u_bank4,u_recall_buffer,2862,380.5,406.0,395.5,253.6,276.0,265.6
core_clk,flops,u_bank4,u_result,483,381.4,402.2,387.3,257.9,271.5,261.9
core_clk,flops,u_bank4,u_walk,444,383.5,404.6,396.8,258.3,272.9,266.1
core_clk,sram,u_bank4,u_arrays.g_half[0].u_tag.u_macro,1,362.7,362.7,362.7,243.9,243.9,243.9
core_clk,sram,u_bank4,u_arrays.g_half[0].u_time.u_macro,1,366.4,366.4,366.4,245.1,245.1,245.1
core_clk,sram,u_bank4,u_arrays.g_half[1].u_tag.u_macro,1,366.5,366.5,366.5,248.8,248.8,248.8
core_clk,sram,u_bank4,u_arrays.g_half[1].u_time.u_macro,1,366.2,366.2,366.2,248.5,248.5,248.5
core_clk,port,u_bank5,core_clk,1,205.8,205.8,205.8,144.7,144.7,144.7
core_clk,flops,u_bank5,(own),1,395.0,395.0,395.0,274.0,274.0,274.0
core_clk,flops,u_bank5,u_ingress,640,389.2,396.1,393.3,266.2,275.5,270.9
core_clk,flops,u_bank5,u_issue,237,390.1,411.5,397.1,270.2,284.9,275.2
core_clk,flops,u_bank5,u_recall_buffer,2862,387.6,413.1,402.6,265.4,287.7,277.3
core_clk,flops,u_bank5,u_result,483,388.5,409.2,394.4,269.6,283.2,273.7
core_clk,flops,u_bank5,u_walk,444,390.6,411.7,403.9,270.1,284.6,277.8
core_clk,sram,u_bank5,u_arrays.g_half[0].u_tag.u_macro,1,369.8,369.8,369.8,255.6,255.6,255.6
core_clk,sram,u_bank5,u_arrays.g_half[0].u_time.u_macro,1,373.5,373.5,373.5,256.9,256.9,256.9
core_clk,sram,u_bank5,u_arrays.g_half[1].u_tag.u_macro,1,373.6,373.6,373.6,260.6,260.6,260.6
core_clk,sram,u_bank5,u_arrays.g_half[1].u_time.u_macro,1,373.3,373.3,373.3,260.2,260.2,260.2
core_clk,port,u_bank6,core_clk,1,207.9,207.9,207.9,144.1,144.1,144.1
core_clk,flops,u_bank6,(own),1,397.9,397.9,397.9,273.8,273.8,273.8
core_clk,flops,u_bank6,u_ingress,640,392.1,399.1,396.3,266.0,275.3,270.7
core_clk,flops,u_bank6,u_issue,237,393.0,414.5,400.0,270.0,284.7,275.0
core_clk,flops,u_bank6,u_recall_buffer,2862,390.5,416.0,405.5,265.2,287.5,277.1
core_clk,flops,u_bank6,u_result,483,391.4,412.2,397.3,269.5,283.1,273.5
core_clk,flops,u_bank6,u_walk,444,393.5,414.6,406.8,269.9,284.5,277.6
core_clk,sram,u_bank6,u_arrays.g_half[0].u_tag.u_macro,1,372.7,372.7,372.7,255.4,255.4,255.4
core_clk,sram,u_bank6,u_arrays.g_half[0].u_time.u_macro,1,376.4,376.4,376.4,256.7,256.7,256.7
core_clk,sram,u_bank6,u_arrays.g_half[1].u_tag.u_macro,1,376.5,376.5,376.5,260.4,260.4,260.4
core_clk,sram,u_bank6,u_arrays.g_half[1].u_time.u_macro,1,376.2,376.2,376.2,260.0,260.0,260.0
core_clk,port,u_bank7,core_clk,1,207.0,207.0,207.0,145.6,145.6,145.6
core_clk,flops,u_bank7,(own),1,396.2,396.2,396.2,274.9,274.9,274.9
core_clk,flops,u_bank7,u_ingress,640,390.4,397.4,394.6,267.0,276.4,271.7
core_clk,flops,u_bank7,u_issue,237,391.3,412.7,398.3,271.0,285.7,276.0
core_clk,flops,u_bank7,u_recall_buffer,2862,388.8,414.3,403.8,266.2,288.6,278.2
core_clk,flops,u_bank7,u_result,483,389.7,410.5,395.6,270.5,284.1,274.6
core_clk,flops,u_bank7,u_walk,444,391.8,412.9,405.1,270.9,285.5,278.7
core_clk,sram,u_bank7,u_arrays.g_half[0].u_tag.u_macro,1,371.0,371.0,371.0,256.5,256.5,256.5
core_clk,sram,u_bank7,u_arrays.g_half[0].u_time.u_macro,1,374.7,374.7,374.7,257.8,257.8,257.8
core_clk,sram,u_bank7,u_arrays.g_half[1].u_tag.u_macro,1,374.8,374.8,374.8,261.4,261.4,261.4
core_clk,sram,u_bank7,u_arrays.g_half[1].u_time.u_macro,1,374.5,374.5,374.5,261.1,261.1,261.1
hclk,flops,top,u_core_reset_hclk,2,70.9,70.9,70.9,43.7,43.7,43.7
hclk,flops,top,u_hclk_reset,2,71.3,71.3,71.3,44.1,44.1,44.1
hclk,flops,top,u_register_port,94,70.4,71.8,71.2,43.4,44.8,44.1
