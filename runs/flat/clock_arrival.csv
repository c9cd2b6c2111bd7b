clock,kind,level,group,count,ss_min_ps,ss_max_ps,ss_mean_ps,ff_min_ps,ff_max_ps,ff_mean_ps
core_clk,flops,top,g_link[0].u_return,248,404.5,423.3,413.9,264.0,283.2,272.4
core_clk,flops,top,g_link[1].u_return,248,413.2,425.8,418.2,273.8,289.1,275.9
core_clk,flops,top,g_link[2].u_return,248,407.1,425.4,418.4,267.2,283.2,271.4
core_clk,flops,top,g_link[3].u_return,248,405.8,424.2,416.2,263.8,288.7,271.5
core_clk,flops,top,g_link[4].u_return,248,405.2,424.3,412.7,264.1,288.3,271.5
core_clk,flops,top,g_link[5].u_return,248,423.9,428.8,426.0,278.8,289.0,281.6
core_clk,flops,top,g_link[6].u_return,248,409.6,424.6,416.5,271.5,289.4,275.6
core_clk,flops,top,g_link[7].u_return,248,413.4,424.2,419.9,274.3,288.9,278.5
core_clk,flops,top,u_command,83,410.4,424.6,413.1,270.7,289.1,273.1
core_clk,flops,top,u_core_reset,2,421.4,421.5,421.4,282.8,282.9,282.9
core_clk,flops,top,u_dispatch,817,411.5,428.1,419.1,262.9,288.4,273.3
core_clk,flops,top,u_gate,10,422.8,425.1,424.3,281.1,289.3,287.4
core_clk,flops,top,u_ingress0,187,407.2,425.6,422.7,274.1,283.4,281.1
core_clk,flops,top,u_ingress1,187,407.2,425.2,422.9,274.1,284.8,282.4
core_clk,flops,top,u_port_reset,2,421.4,421.5,421.5,282.9,282.9,282.9
core_clk,flops,top,u_recall,408,408.5,424.9,417.3,266.9,289.1,276.0
core_clk,flops,top,u_recall_out,99,418.2,424.7,420.9,275.3,289.0,277.5
core_clk,flops,top,u_register_file,221,419.7,426.5,423.2,280.7,288.4,283.4
core_clk,flops,top,u_response0,197,381.0,425.1,404.8,251.0,288.9,264.7
core_clk,flops,top,u_response1,197,388.7,424.4,401.4,253.2,288.3,264.0
core_clk,flops,top,u_return_select,57,423.2,425.1,424.0,287.4,289.2,288.2
core_clk,flops,top,u_slice_time,138,420.5,424.6,422.4,279.2,289.0,282.1
core_clk,port,u_bank0,core_clk,1,206.1,206.1,206.1,138.2,138.2,138.2
core_clk,flops,u_bank0,(own),1,395.7,395.7,395.7,267.7,267.7,267.7
core_clk,flops,u_bank0,u_ingress,640,389.9,396.8,394.0,259.8,269.1,264.5
core_clk,flops,u_bank0,u_issue,237,390.8,412.2,397.8,263.8,278.5,268.8
core_clk,flops,u_bank0,u_recall_buffer,2862,388.3,413.8,403.2,259.0,281.3,271.0
core_clk,flops,u_bank0,u_result,483,389.2,409.9,395.0,263.3,276.9,267.3
core_clk,flops,u_bank0,u_walk,444,391.3,412.3,404.5,263.7,278.3,271.5
core_clk,sram,u_bank0,u_arrays.g_half[0].u_tag.u_macro,1,370.5,370.5,370.5,249.3,249.3,249.3
core_clk,sram,u_bank0,u_arrays.g_half[0].u_time.u_macro,1,374.1,374.1,374.1,250.5,250.5,250.5
core_clk,sram,u_bank0,u_arrays.g_half[1].u_tag.u_macro,1,374.3,374.3,374.3,254.2,254.2,254.2
core_clk,sram,u_bank0,u_arrays.g_half[1].u_time.u_macro,1,373.9,373.9,373.9,253.9,253.9,253.9
core_clk,port,u_bank1,core_clk,1,199.2,199.2,199.2,136.6,136.6,136.6
core_clk,flops,u_bank1,(own),1,389.4,389.4,389.4,266.5,266.5,266.5
core_clk,flops,u_bank1,u_ingress,640,383.6,390.5,387.7,258.7,268.0,263.4
core_clk,flops,u_bank1,u_issue,237,384.5,405.9,391.4,262.7,277.4,267.7
core_clk,flops,u_bank1,u_recall_buffer,2862,382.0,407.4,396.9,257.9,280.2,269.8
core_clk,flops,u_bank1,u_result,483,382.8,403.6,388.7,262.1,275.7,266.2
core_clk,flops,u_bank1,u_walk,444,384.9,406.0,398.2,262.6,277.1,270.3
core_clk,sram,u_bank1,u_arrays.g_half[0].u_tag.u_macro,1,364.1,364.1,364.1,248.1,248.1,248.1
core_clk,sram,u_bank1,u_arrays.g_half[0].u_time.u_macro,1,367.8,367.8,367.8,249.4,249.4,249.4
core_clk,sram,u_bank1,u_arrays.g_half[1].u_tag.u_macro,1,367.9,367.9,367.9,253.1,253.1,253.1
core_clk,sram,u_bank1,u_arrays.g_half[1].u_time.u_macro,1,367.6,367.6,367.6,252.7,252.7,252.7
core_clk,port,u_bank2,core_clk,1,209.2,209.2,209.2,146.7,146.7,146.7
core_clk,flops,u_bank2,(own),1,400.5,400.5,400.5,277.2,277.2,277.2
core_clk,flops,u_bank2,u_ingress,640,394.7,401.6,398.8,269.3,278.7,274.0
core_clk,flops,u_bank2,u_issue,237,395.6,417.0,402.6,273.4,288.0,278.4
core_clk,flops,u_bank2,u_recall_buffer,2862,393.1,418.6,408.1,268.6,290.9,280.5
core_clk,flops,u_bank2,u_result,483,394.0,414.7,399.8,272.8,286.4,276.9
core_clk,flops,u_bank2,u_walk,444,396.1,417.1,409.4,273.2,287.8,281.0
core_clk,sram,u_bank2,u_arrays.g_half[0].u_tag.u_macro,1,375.3,375.3,375.3,258.8,258.8,258.8
core_clk,sram,u_bank2,u_arrays.g_half[0].u_time.u_macro,1,379.0,379.0,379.0,260.1,260.1,260.1
core_clk,sram,u_bank2,u_arrays.g_half[1].u_tag.u_macro,1,379.1,379.1,379.1,263.7,263.7,263.7
core_clk,sram,u_bank2,u_arrays.g_half[1].u_time.u_macro,1,378.7,378.7,378.7,263.4,263.4,263.4
core_clk,port,u_bank3,core_clk,1,210.4,210.4,210.4,149.1,149.1,149.1
core_clk,flops,u_bank3,(own),1,400.7,400.7,400.7,278.9,278.9,278.9
core_clk,flops,u_bank3,u_ingress,640,394.9,401.8,399.0,271.1,280.4,275.8
core_clk,flops,u_bank3,u_issue,237,395.8,417.2,402.7,275.1,289.8,280.1
core_clk,flops,u_bank3,u_recall_buffer,2862,393.3,418.7,408.2,270.3,292.6,282.2
core_clk,flops,u_bank3,u_result,483,394.1,414.9,400.0,274.5,288.1,278.6
core_clk,flops,u_bank3,u_walk,444,396.2,417.3,409.5,275.0,289.5,282.7
core_clk,sram,u_bank3,u_arrays.g_half[0].u_tag.u_macro,1,375.4,375.4,375.4,260.5,260.5,260.5
core_clk,sram,u_bank3,u_arrays.g_half[0].u_time.u_macro,1,379.1,379.1,379.1,261.8,261.8,261.8
core_clk,sram,u_bank3,u_arrays.g_half[1].u_tag.u_macro,1,379.2,379.2,379.2,265.5,265.5,265.5
core_clk,sram,u_bank3,u_arrays.g_half[1].u_time.u_macro,1,378.9,378.9,378.9,265.1,265.1,265.1
core_clk,port,u_bank4,core_clk,1,197.6,197.6,197.6,131.6,131.6,131.6
core_clk,flops,u_bank4,(own),1,386.7,386.7,386.7,260.7,260.7,260.7
core_clk,flops,u_bank4,u_ingress,640,380.9,387.8,385.0,252.9,262.2,257.6
core_clk,flops,u_bank4,u_issue,237,381.8,403.2,388.8,256.9,271.6,261.9
core_clk,flops,u_bank4,u_recall_buffer,2862,379.3,404.8,394.3,252.1,274.4,264.0
core_clk,flops,u_bank4,u_result,483,380.2,400.9,386.0,256.3,269.9,260.4
core_clk,flops,u_bank4,u_walk,444,382.3,403.3,395.6,256.8,271.3,264.5
core_clk,sram,u_bank4,u_arrays.g_half[0].u_tag.u_macro,1,361.5,361.5,361.5,242.3,242.3,242.3
core_clk,sram,u_bank4,u_arrays.g_half[0].u_time.u_macro,1,365.2,365.2,365.2,243.6,243.6,243.6
core_clk,sram,u_bank4,u_arrays.g_half[1].u_tag.u_macro,1,365.3,365.3,365.3,247.3,247.3,247.3
core_clk,sram,u_bank4,u_arrays.g_half[1].u_time.u_macro,1,365.0,365.0,365.0,246.9,246.9,246.9
core_clk,port,u_bank5,core_clk,1,209.8,209.8,209.8,148.4,148.4,148.4
core_clk,flops,u_bank5,(own),1,399.7,399.7,399.7,278.0,278.0,278.0
core_clk,flops,u_bank5,u_ingress,640,393.9,400.9,398.1,270.2,279.5,274.9
core_clk,flops,u_bank5,u_issue,237,394.8,416.3,401.8,274.2,288.9,279.2
core_clk,flops,u_bank5,u_recall_buffer,2862,392.3,417.8,407.3,269.4,291.7,281.3
core_clk,flops,u_bank5,u_result,483,393.2,414.0,399.1,273.7,287.3,277.7
core_clk,flops,u_bank5,u_walk,444,395.3,416.4,408.6,274.1,288.7,281.8
core_clk,sram,u_bank5,u_arrays.g_half[0].u_tag.u_macro,1,374.5,374.5,374.5,259.6,259.6,259.6
core_clk,sram,u_bank5,u_arrays.g_half[0].u_time.u_macro,1,378.2,378.2,378.2,260.9,260.9,260.9
core_clk,sram,u_bank5,u_arrays.g_half[1].u_tag.u_macro,1,378.3,378.3,378.3,264.6,264.6,264.6
core_clk,sram,u_bank5,u_arrays.g_half[1].u_time.u_macro,1,378.0,378.0,378.0,264.2,264.2,264.2
core_clk,port,u_bank6,core_clk,1,209.6,209.6,209.6,146.2,146.2,146.2
core_clk,flops,u_bank6,(own),1,400.0,400.0,400.0,276.2,276.2,276.2
core_clk,flops,u_bank6,u_ingress,640,394.2,401.1,398.3,268.4,277.7,273.1
core_clk,flops,u_bank6,u_issue,237,395.1,416.5,402.1,272.4,287.1,277.4
core_clk,flops,u_bank6,u_recall_buffer,2862,392.6,418.1,407.6,267.6,289.9,279.5
core_clk,flops,u_bank6,u_result,483,393.5,414.2,399.3,271.8,285.4,275.9
core_clk,flops,u_bank6,u_walk,444,395.6,416.6,408.9,272.3,286.8,280.0
core_clk,sram,u_bank6,u_arrays.g_half[0].u_tag.u_macro,1,374.8,374.8,374.8,257.8,257.8,257.8
core_clk,sram,u_bank6,u_arrays.g_half[0].u_time.u_macro,1,378.5,378.5,378.5,259.1,259.1,259.1
core_clk,sram,u_bank6,u_arrays.g_half[1].u_tag.u_macro,1,378.6,378.6,378.6,262.8,262.8,262.8
core_clk,sram,u_bank6,u_arrays.g_half[1].u_time.u_macro,1,378.2,378.2,378.2,262.4,262.4,262.4
core_clk,port,u_bank7,core_clk,1,209.7,209.7,209.7,147.6,147.6,147.6
core_clk,flops,u_bank7,(own),1,400.0,400.0,400.0,277.4,277.4,277.4
core_clk,flops,u_bank7,u_ingress,640,394.2,401.1,398.3,269.6,278.9,274.3
core_clk,flops,u_bank7,u_issue,237,395.1,416.5,402.0,273.6,288.3,278.6
core_clk,flops,u_bank7,u_recall_buffer,2862,392.6,418.0,407.5,268.8,291.1,280.7
core_clk,flops,u_bank7,u_result,483,393.4,414.2,399.3,273.0,286.6,277.1
core_clk,flops,u_bank7,u_walk,444,395.5,416.6,408.8,273.4,288.0,281.2
core_clk,sram,u_bank7,u_arrays.g_half[0].u_tag.u_macro,1,374.7,374.7,374.7,259.0,259.0,259.0
core_clk,sram,u_bank7,u_arrays.g_half[0].u_time.u_macro,1,378.4,378.4,378.4,260.3,260.3,260.3
core_clk,sram,u_bank7,u_arrays.g_half[1].u_tag.u_macro,1,378.5,378.5,378.5,263.9,263.9,263.9
core_clk,sram,u_bank7,u_arrays.g_half[1].u_time.u_macro,1,378.2,378.2,378.2,263.6,263.6,263.6
hclk,flops,top,u_core_reset_hclk,2,79.2,79.2,79.2,48.1,48.1,48.1
hclk,flops,top,u_hclk_reset,2,78.2,78.2,78.2,46.8,46.8,46.8
hclk,flops,top,u_register_port,94,78.0,79.1,78.5,46.6,48.1,47.3
