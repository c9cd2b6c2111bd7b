clock,kind,level,group,count,ss_min_ps,ss_max_ps,ss_mean_ps,ff_min_ps,ff_max_ps,ff_mean_ps
core_clk,flops,top,g_link[0].u_return,248,403.2,422.7,412.6,263.2,282.8,271.6
core_clk,flops,top,g_link[1].u_return,248,412.5,425.1,416.3,272.2,288.2,274.6
core_clk,flops,top,g_link[2].u_return,248,405.8,424.7,418.0,267.1,282.6,271.2
core_clk,flops,top,g_link[3].u_return,248,404.6,422.9,414.8,263.1,287.7,270.7
core_clk,flops,top,g_link[4].u_return,248,403.9,423.1,411.3,263.3,287.5,270.7
core_clk,flops,top,g_link[5].u_return,248,423.0,428.0,425.3,278.3,288.1,281.1
core_clk,flops,top,g_link[6].u_return,248,407.2,423.4,414.2,269.8,288.5,274.0
core_clk,flops,top,g_link[7].u_return,248,412.6,423.0,419.2,273.9,288.1,278.0
core_clk,flops,top,u_command,83,408.2,423.1,411.0,269.3,288.0,271.7
core_clk,flops,top,u_core_reset,2,420.7,421.0,420.9,282.5,282.7,282.6
core_clk,flops,top,u_dispatch,817,411.3,427.8,418.6,262.9,287.6,273.0
core_clk,flops,top,u_gate,10,422.3,423.9,423.2,280.8,288.4,286.7
core_clk,flops,top,u_ingress0,187,406.8,423.3,422.0,273.9,282.6,280.8
core_clk,flops,top,u_ingress1,187,406.8,424.5,422.3,273.9,284.4,282.0
core_clk,flops,top,u_port_reset,2,420.9,421.0,420.9,282.6,282.7,282.7
core_clk,flops,top,u_recall,408,406.1,423.7,415.3,265.3,288.2,274.8
core_clk,flops,top,u_recall_out,99,417.0,423.4,419.6,274.6,288.1,276.7
core_clk,flops,top,u_register_file,188,419.3,423.3,421.3,280.0,287.5,282.3
core_clk,flops,top,u_response0,197,379.8,423.8,403.1,250.2,288.0,263.7
core_clk,flops,top,u_response1,197,387.1,423.1,399.7,252.3,287.4,262.9
core_clk,flops,top,u_return_select,57,421.9,423.9,422.7,286.5,288.4,287.3
core_clk,flops,top,u_slice_time,137,419.5,423.4,421.5,278.9,288.0,281.6
core_clk,port,u_bank0,core_clk,1,205.6,205.6,205.6,137.9,137.9,137.9
core_clk,flops,u_bank0,(own),1,395.0,395.0,395.0,267.3,267.3,267.3
core_clk,flops,u_bank0,u_ingress,640,389.2,396.2,393.4,259.4,268.7,264.1
core_clk,flops,u_bank0,u_issue,237,390.1,411.6,397.1,263.4,278.1,268.4
core_clk,flops,u_bank0,u_recall_buffer,2862,387.6,413.1,402.6,258.6,280.9,270.6
core_clk,flops,u_bank0,u_result,483,388.5,409.3,394.4,262.9,276.5,266.9
core_clk,flops,u_bank0,u_walk,444,390.6,411.7,403.9,263.3,277.9,271.1
core_clk,sram,u_bank0,u_arrays.g_half[0].u_tag.u_macro,1,369.8,369.8,369.8,248.9,248.9,248.9
core_clk,sram,u_bank0,u_arrays.g_half[0].u_time.u_macro,1,373.5,373.5,373.5,250.1,250.1,250.1
core_clk,sram,u_bank0,u_arrays.g_half[1].u_tag.u_macro,1,373.6,373.6,373.6,253.8,253.8,253.8
core_clk,sram,u_bank0,u_arrays.g_half[1].u_time.u_macro,1,373.3,373.3,373.3,253.5,253.5,253.5
core_clk,port,u_bank1,core_clk,1,198.2,198.2,198.2,135.9,135.9,135.9
core_clk,flops,u_bank1,(own),1,388.4,388.4,388.4,265.8,265.8,265.8
core_clk,flops,u_bank1,u_ingress,640,382.6,389.5,386.7,257.9,267.3,262.7
core_clk,flops,u_bank1,u_issue,237,383.5,404.9,390.4,262.0,276.7,267.0
core_clk,flops,u_bank1,u_recall_buffer,2862,381.0,406.4,395.9,257.2,279.5,269.1
core_clk,flops,u_bank1,u_result,483,381.8,402.6,387.7,261.4,275.0,265.5
core_clk,flops,u_bank1,u_walk,444,383.9,405.0,397.2,261.8,276.4,269.6
core_clk,sram,u_bank1,u_arrays.g_half[0].u_tag.u_macro,1,363.1,363.1,363.1,247.4,247.4,247.4
core_clk,sram,u_bank1,u_arrays.g_half[0].u_time.u_macro,1,366.8,366.8,366.8,248.7,248.7,248.7
core_clk,sram,u_bank1,u_arrays.g_half[1].u_tag.u_macro,1,367.0,367.0,367.0,252.3,252.3,252.3
core_clk,sram,u_bank1,u_arrays.g_half[1].u_time.u_macro,1,366.6,366.6,366.6,252.0,252.0,252.0
core_clk,port,u_bank2,core_clk,1,209.1,209.1,209.1,146.7,146.7,146.7
core_clk,flops,u_bank2,(own),1,400.4,400.4,400.4,277.1,277.1,277.1
core_clk,flops,u_bank2,u_ingress,640,394.6,401.5,398.7,269.3,278.6,274.0
core_clk,flops,u_bank2,u_issue,237,395.5,416.9,402.4,273.3,288.0,278.3
core_clk,flops,u_bank2,u_recall_buffer,2862,393.0,418.4,407.9,268.5,290.8,280.4
core_clk,flops,u_bank2,u_result,483,393.8,414.6,399.7,272.7,286.4,276.8
core_clk,flops,u_bank2,u_walk,444,395.9,417.0,409.2,273.2,287.7,280.9
core_clk,sram,u_bank2,u_arrays.g_half[0].u_tag.u_macro,1,375.1,375.1,375.1,258.7,258.7,258.7
core_clk,sram,u_bank2,u_arrays.g_half[0].u_time.u_macro,1,378.8,378.8,378.8,260.0,260.0,260.0
core_clk,sram,u_bank2,u_arrays.g_half[1].u_tag.u_macro,1,378.9,378.9,378.9,263.7,263.7,263.7
core_clk,sram,u_bank2,u_arrays.g_half[1].u_time.u_macro,1,378.6,378.6,378.6,263.3,263.3,263.3
core_clk,port,u_bank3,core_clk,1,210.1,210.1,210.1,148.9,148.9,148.9
core_clk,flops,u_bank3,(own),1,400.4,400.4,400.4,278.8,278.8,278.8
core_clk,flops,u_bank3,u_ingress,640,394.6,401.5,398.7,270.9,280.3,275.6
core_clk,flops,u_bank3,u_issue,237,395.5,416.9,402.5,274.9,289.6,279.9
core_clk,flops,u_bank3,u_recall_buffer,2862,393.0,418.5,408.0,270.1,292.5,282.1
core_clk,flops,u_bank3,u_result,483,393.9,414.6,399.7,274.4,288.0,278.5
core_clk,flops,u_bank3,u_walk,444,396.0,417.0,409.3,274.8,289.4,282.6
core_clk,sram,u_bank3,u_arrays.g_half[0].u_tag.u_macro,1,375.2,375.2,375.2,260.4,260.4,260.4
core_clk,sram,u_bank3,u_arrays.g_half[0].u_time.u_macro,1,378.9,378.9,378.9,261.7,261.7,261.7
core_clk,sram,u_bank3,u_arrays.g_half[1].u_tag.u_macro,1,379.0,379.0,379.0,265.3,265.3,265.3
core_clk,sram,u_bank3,u_arrays.g_half[1].u_time.u_macro,1,378.7,378.7,378.7,265.0,265.0,265.0
core_clk,port,u_bank4,core_clk,1,197.3,197.3,197.3,131.4,131.4,131.4
core_clk,flops,u_bank4,(own),1,386.3,386.3,386.3,260.5,260.5,260.5
core_clk,flops,u_bank4,u_ingress,640,380.5,387.4,384.6,252.6,262.0,257.3
core_clk,flops,u_bank4,u_issue,237,381.4,402.8,388.4,256.6,271.3,261.6
core_clk,flops,u_bank4,u_recall_buffer,2862,378.9,404.4,393.8,251.8,274.2,263.8
core_clk,flops,u_bank4,u_result,483,379.8,400.5,385.6,256.1,269.7,260.2
core_clk,flops,u_bank4,u_walk,444,381.8,402.9,395.1,256.5,271.1,264.3
core_clk,sram,u_bank4,u_arrays.g_half[0].u_tag.u_macro,1,361.1,361.1,361.1,242.1,242.1,242.1
core_clk,sram,u_bank4,u_arrays.g_half[0].u_time.u_macro,1,364.7,364.7,364.7,243.4,243.4,243.4
core_clk,sram,u_bank4,u_arrays.g_half[1].u_tag.u_macro,1,364.9,364.9,364.9,247.0,247.0,247.0
core_clk,sram,u_bank4,u_arrays.g_half[1].u_time.u_macro,1,364.5,364.5,364.5,246.7,246.7,246.7
core_clk,port,u_bank5,core_clk,1,208.3,208.3,208.3,147.3,147.3,147.3
core_clk,flops,u_bank5,(own),1,398.3,398.3,398.3,276.9,276.9,276.9
core_clk,flops,u_bank5,u_ingress,640,392.4,399.4,396.6,269.1,278.4,273.8
core_clk,flops,u_bank5,u_issue,237,393.3,414.8,400.3,273.1,287.8,278.1
core_clk,flops,u_bank5,u_recall_buffer,2862,390.8,416.3,405.8,268.3,290.6,280.2
core_clk,flops,u_bank5,u_result,483,391.7,412.5,397.6,272.5,286.2,276.6
core_clk,flops,u_bank5,u_walk,444,393.8,414.9,407.1,273.0,287.5,280.7
core_clk,sram,u_bank5,u_arrays.g_half[0].u_tag.u_macro,1,373.0,373.0,373.0,258.5,258.5,258.5
core_clk,sram,u_bank5,u_arrays.g_half[0].u_time.u_macro,1,376.7,376.7,376.7,259.8,259.8,259.8
core_clk,sram,u_bank5,u_arrays.g_half[1].u_tag.u_macro,1,376.8,376.8,376.8,263.5,263.5,263.5
core_clk,sram,u_bank5,u_arrays.g_half[1].u_time.u_macro,1,376.5,376.5,376.5,263.1,263.1,263.1
core_clk,port,u_bank6,core_clk,1,207.6,207.6,207.6,144.8,144.8,144.8
core_clk,flops,u_bank6,(own),1,398.1,398.1,398.1,274.8,274.8,274.8
core_clk,flops,u_bank6,u_ingress,640,392.3,399.2,396.4,267.0,276.3,271.7
core_clk,flops,u_bank6,u_issue,237,393.2,414.6,400.2,271.0,285.7,276.0
core_clk,flops,u_bank6,u_recall_buffer,2862,390.7,416.1,405.6,266.2,288.5,278.1
core_clk,flops,u_bank6,u_result,483,391.6,412.3,397.4,270.4,284.0,274.5
core_clk,flops,u_bank6,u_walk,444,393.6,414.7,406.9,270.9,285.4,278.6
core_clk,sram,u_bank6,u_arrays.g_half[0].u_tag.u_macro,1,372.9,372.9,372.9,256.4,256.4,256.4
core_clk,sram,u_bank6,u_arrays.g_half[0].u_time.u_macro,1,376.5,376.5,376.5,257.7,257.7,257.7
core_clk,sram,u_bank6,u_arrays.g_half[1].u_tag.u_macro,1,376.7,376.7,376.7,261.4,261.4,261.4
core_clk,sram,u_bank6,u_arrays.g_half[1].u_time.u_macro,1,376.3,376.3,376.3,261.0,261.0,261.0
core_clk,port,u_bank7,core_clk,1,208.3,208.3,208.3,146.8,146.8,146.8
core_clk,flops,u_bank7,(own),1,398.5,398.5,398.5,276.5,276.5,276.5
core_clk,flops,u_bank7,u_ingress,640,392.7,399.7,396.9,268.7,278.0,273.4
core_clk,flops,u_bank7,u_issue,237,393.6,415.0,400.6,272.7,287.4,277.7
core_clk,flops,u_bank7,u_recall_buffer,2862,391.1,416.6,406.1,267.9,290.2,279.8
core_clk,flops,u_bank7,u_result,483,392.0,412.8,397.9,272.1,285.8,276.2
core_clk,flops,u_bank7,u_walk,444,394.1,415.2,407.4,272.6,287.2,280.3
core_clk,sram,u_bank7,u_arrays.g_half[0].u_tag.u_macro,1,373.3,373.3,373.3,258.1,258.1,258.1
core_clk,sram,u_bank7,u_arrays.g_half[0].u_time.u_macro,1,377.0,377.0,377.0,259.4,259.4,259.4
core_clk,sram,u_bank7,u_arrays.g_half[1].u_tag.u_macro,1,377.1,377.1,377.1,263.1,263.1,263.1
core_clk,sram,u_bank7,u_arrays.g_half[1].u_time.u_macro,1,376.8,376.8,376.8,262.7,262.7,262.7
hclk,flops,top,u_core_reset_hclk,2,79.3,79.3,79.3,48.2,48.2,48.2
hclk,flops,top,u_hclk_reset,2,78.3,78.3,78.3,46.9,46.9,46.9
hclk,flops,top,u_register_port,94,77.8,79.2,78.5,46.6,48.2,47.3
