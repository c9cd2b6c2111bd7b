clock,kind,level,group,count,ss_min_ps,ss_max_ps,ss_mean_ps,ff_min_ps,ff_max_ps,ff_mean_ps
core_clk,flops,top,g_link[0].u_return,248,418.7,426.0,423.6,275.7,282.5,277.1
core_clk,flops,top,g_link[1].u_return,248,422.5,433.4,427.6,281.1,294.7,284.9
core_clk,flops,top,g_link[2].u_return,248,417.1,428.2,422.4,273.0,280.9,275.0
core_clk,flops,top,g_link[3].u_return,248,420.8,432.5,426.9,272.6,292.2,279.0
core_clk,flops,top,g_link[4].u_return,248,421.9,433.4,426.6,279.5,294.3,282.8
core_clk,flops,top,g_link[5].u_return,248,423.5,432.2,426.5,280.4,293.8,283.4
core_clk,flops,top,g_link[6].u_return,248,413.8,433.2,418.6,272.6,294.9,276.7
core_clk,flops,top,g_link[7].u_return,248,421.1,433.5,422.8,279.4,295.2,280.4
core_clk,flops,top,u_command,83,413.0,432.2,417.5,275.3,293.6,278.3
core_clk,flops,top,u_core_reset,2,416.5,416.5,416.5,277.7,277.8,277.7
core_clk,flops,top,u_dispatch,817,413.5,435.8,423.3,269.0,294.6,277.8
core_clk,flops,top,u_gate,10,416.8,432.7,429.4,278.0,294.3,290.8
core_clk,flops,top,u_ingress0,187,405.0,418.0,416.7,272.1,279.2,277.9
core_clk,flops,top,u_ingress1,187,405.0,418.5,416.4,272.0,280.5,277.9
core_clk,flops,top,u_port_reset,2,416.5,416.5,416.5,277.7,277.7,277.7
core_clk,flops,top,u_recall,408,410.8,438.7,425.5,273.7,294.3,284.3
core_clk,flops,top,u_recall_out,99,420.6,432.9,427.4,282.1,293.7,284.6
core_clk,flops,top,u_register_file,188,416.0,432.5,421.6,277.7,293.9,282.7
core_clk,flops,top,u_response0,197,398.1,432.1,413.7,261.5,293.5,273.8
core_clk,flops,top,u_response1,197,394.3,432.7,415.7,257.4,294.7,274.1
core_clk,flops,top,u_return_select,57,431.0,433.7,432.7,292.9,295.2,294.2
core_clk,flops,top,u_slice_time,137,415.4,433.6,420.0,277.0,295.4,281.5
core_clk,port,u_bank0,core_clk,1,208.6,208.6,208.6,140.2,140.2,140.2
core_clk,flops,u_bank0,(own),1,398.1,398.1,398.1,269.6,269.6,269.6
core_clk,flops,u_bank0,u_ingress,640,392.2,399.2,396.4,261.8,271.1,266.5
core_clk,flops,u_bank0,u_issue,237,393.2,414.6,400.1,265.8,280.5,270.8
core_clk,flops,u_bank0,u_recall_buffer,2862,390.6,416.1,405.6,261.0,283.3,272.9
core_clk,flops,u_bank0,u_result,483,391.5,412.3,397.4,265.2,278.8,269.3
core_clk,flops,u_bank0,u_walk,444,393.6,414.7,406.9,265.7,280.2,273.4
core_clk,sram,u_bank0,u_arrays.g_half[0].u_tag.u_macro,1,372.8,372.8,372.8,251.2,251.2,251.2
core_clk,sram,u_bank0,u_arrays.g_half[0].u_time.u_macro,1,376.5,376.5,376.5,252.5,252.5,252.5
core_clk,sram,u_bank0,u_arrays.g_half[1].u_tag.u_macro,1,376.6,376.6,376.6,256.2,256.2,256.2
core_clk,sram,u_bank0,u_arrays.g_half[1].u_time.u_macro,1,376.3,376.3,376.3,255.8,255.8,255.8
core_clk,port,u_bank1,core_clk,1,214.6,214.6,214.6,146.8,146.8,146.8
core_clk,flops,u_bank1,(own),1,403.3,403.3,403.3,275.8,275.8,275.8
core_clk,flops,u_bank1,u_ingress,640,397.4,404.4,401.6,267.9,277.3,272.6
core_clk,flops,u_bank1,u_issue,237,398.4,419.8,405.3,271.9,286.6,276.9
core_clk,flops,u_bank1,u_recall_buffer,2862,395.8,421.3,410.8,267.1,289.5,279.1
core_clk,flops,u_bank1,u_result,483,396.7,417.5,402.6,271.4,285.0,275.4
core_clk,flops,u_bank1,u_walk,444,398.8,419.9,412.1,271.8,286.4,279.6
core_clk,sram,u_bank1,u_arrays.g_half[0].u_tag.u_macro,1,378.0,378.0,378.0,257.4,257.4,257.4
core_clk,sram,u_bank1,u_arrays.g_half[0].u_time.u_macro,1,381.7,381.7,381.7,258.6,258.6,258.6
core_clk,sram,u_bank1,u_arrays.g_half[1].u_tag.u_macro,1,381.8,381.8,381.8,262.3,262.3,262.3
core_clk,sram,u_bank1,u_arrays.g_half[1].u_time.u_macro,1,381.5,381.5,381.5,262.0,262.0,262.0
core_clk,port,u_bank2,core_clk,1,211.2,211.2,211.2,146.2,146.2,146.2
core_clk,flops,u_bank2,(own),1,400.2,400.2,400.2,275.4,275.4,275.4
core_clk,flops,u_bank2,u_ingress,640,394.4,401.3,398.5,267.5,276.8,272.2
core_clk,flops,u_bank2,u_issue,237,395.3,416.7,402.3,271.5,286.2,276.5
core_clk,flops,u_bank2,u_recall_buffer,2862,392.8,418.3,407.8,266.7,289.0,278.7
core_clk,flops,u_bank2,u_result,483,393.7,414.4,399.5,271.0,284.6,275.0
core_clk,flops,u_bank2,u_walk,444,395.8,416.8,409.1,271.4,286.0,279.2
core_clk,sram,u_bank2,u_arrays.g_half[0].u_tag.u_macro,1,375.0,375.0,375.0,257.0,257.0,257.0
core_clk,sram,u_bank2,u_arrays.g_half[0].u_time.u_macro,1,378.7,378.7,378.7,258.2,258.2,258.2
core_clk,sram,u_bank2,u_arrays.g_half[1].u_tag.u_macro,1,378.8,378.8,378.8,261.9,261.9,261.9
core_clk,sram,u_bank2,u_arrays.g_half[1].u_time.u_macro,1,378.4,378.4,378.4,261.5,261.5,261.5
core_clk,port,u_bank3,core_clk,1,207.0,207.0,207.0,145.3,145.3,145.3
core_clk,flops,u_bank3,(own),1,395.8,395.8,395.8,274.4,274.4,274.4
core_clk,flops,u_bank3,u_ingress,640,390.0,396.9,394.1,266.5,275.9,271.3
core_clk,flops,u_bank3,u_issue,237,390.9,412.3,397.8,270.6,285.2,275.6
core_clk,flops,u_bank3,u_recall_buffer,2862,388.4,413.8,403.3,265.8,288.1,277.7
core_clk,flops,u_bank3,u_result,483,389.2,410.0,395.1,270.0,283.6,274.1
core_clk,flops,u_bank3,u_walk,444,391.3,412.4,404.6,270.4,285.0,278.2
core_clk,sram,u_bank3,u_arrays.g_half[0].u_tag.u_macro,1,370.5,370.5,370.5,256.0,256.0,256.0
core_clk,sram,u_bank3,u_arrays.g_half[0].u_time.u_macro,1,374.2,374.2,374.2,257.3,257.3,257.3
core_clk,sram,u_bank3,u_arrays.g_half[1].u_tag.u_macro,1,374.3,374.3,374.3,260.9,260.9,260.9
core_clk,sram,u_bank3,u_arrays.g_half[1].u_time.u_macro,1,374.0,374.0,374.0,260.6,260.6,260.6
core_clk,port,u_bank4,core_clk,1,215.4,215.4,215.4,144.3,144.3,144.3
core_clk,flops,u_bank4,(own),1,404.2,404.2,404.2,273.3,273.3,273.3
core_clk,flops,u_bank4,u_ingress,640,398.4,405.3,402.5,265.5,274.8,270.2
core_clk,flops,u_bank4,u_issue,237,399.3,420.7,406.2,269.5,284.2,274.5
core_clk,flops,u_bank4,u_recall_buffer,2862,396.8,422.2,411.7,264.7,287.0,276.6
core_clk,flops,u_bank4,u_result,483,397.6,418.4,403.5,268.9,282.6,273.0
core_clk,flops,u_bank4,u_walk,444,399.7,420.8,413.0,269.4,284.0,277.1
core_clk,sram,u_bank4,u_arrays.g_half[0].u_tag.u_macro,1,378.9,378.9,378.9,254.9,254.9,254.9
core_clk,sram,u_bank4,u_arrays.g_half[0].u_time.u_macro,1,382.6,382.6,382.6,256.2,256.2,256.2
core_clk,sram,u_bank4,u_arrays.g_half[1].u_tag.u_macro,1,382.7,382.7,382.7,259.9,259.9,259.9
core_clk,sram,u_bank4,u_arrays.g_half[1].u_time.u_macro,1,382.4,382.4,382.4,259.5,259.5,259.5
core_clk,port,u_bank5,core_clk,1,207.9,207.9,207.9,145.9,145.9,145.9
core_clk,flops,u_bank5,(own),1,397.3,397.3,397.3,275.3,275.3,275.3
core_clk,flops,u_bank5,u_ingress,640,391.5,398.4,395.6,267.4,276.7,272.1
core_clk,flops,u_bank5,u_issue,237,392.4,413.8,399.4,271.4,286.1,276.4
core_clk,flops,u_bank5,u_recall_buffer,2862,389.9,415.4,404.9,266.6,288.9,278.6
core_clk,flops,u_bank5,u_result,483,390.8,411.5,396.6,270.9,284.5,274.9
core_clk,flops,u_bank5,u_walk,444,392.9,413.9,406.2,271.3,285.9,279.1
core_clk,sram,u_bank5,u_arrays.g_half[0].u_tag.u_macro,1,372.1,372.1,372.1,256.9,256.9,256.9
core_clk,sram,u_bank5,u_arrays.g_half[0].u_time.u_macro,1,375.8,375.8,375.8,258.1,258.1,258.1
core_clk,sram,u_bank5,u_arrays.g_half[1].u_tag.u_macro,1,375.9,375.9,375.9,261.8,261.8,261.8
core_clk,sram,u_bank5,u_arrays.g_half[1].u_time.u_macro,1,375.6,375.6,375.6,261.4,261.4,261.4
core_clk,port,u_bank6,core_clk,1,216.2,216.2,216.2,151.4,151.4,151.4
core_clk,flops,u_bank6,(own),1,406.7,406.7,406.7,281.4,281.4,281.4
core_clk,flops,u_bank6,u_ingress,640,400.9,407.8,405.0,273.5,282.9,278.3
core_clk,flops,u_bank6,u_issue,237,401.8,423.2,408.7,277.6,292.2,282.6
core_clk,flops,u_bank6,u_recall_buffer,2862,399.3,424.7,414.2,272.8,295.1,284.7
core_clk,flops,u_bank6,u_result,483,400.1,420.9,406.0,277.0,290.6,281.1
core_clk,flops,u_bank6,u_walk,444,402.2,423.3,415.5,277.4,292.0,285.2
core_clk,sram,u_bank6,u_arrays.g_half[0].u_tag.u_macro,1,381.4,381.4,381.4,263.0,263.0,263.0
core_clk,sram,u_bank6,u_arrays.g_half[0].u_time.u_macro,1,385.1,385.1,385.1,264.3,264.3,264.3
core_clk,sram,u_bank6,u_arrays.g_half[1].u_tag.u_macro,1,385.2,385.2,385.2,267.9,267.9,267.9
core_clk,sram,u_bank6,u_arrays.g_half[1].u_time.u_macro,1,384.9,384.9,384.9,267.6,267.6,267.6
core_clk,port,u_bank7,core_clk,1,211.4,211.4,211.4,149.1,149.1,149.1
core_clk,flops,u_bank7,(own),1,401.1,401.1,401.1,278.7,278.7,278.7
core_clk,flops,u_bank7,u_ingress,640,395.3,402.3,399.5,270.8,280.1,275.5
core_clk,flops,u_bank7,u_issue,237,396.2,417.7,403.2,274.8,289.5,279.8
core_clk,flops,u_bank7,u_recall_buffer,2862,393.7,419.2,408.7,270.0,292.3,282.0
core_clk,flops,u_bank7,u_result,483,394.6,415.4,400.5,274.3,287.9,278.3
core_clk,flops,u_bank7,u_walk,444,396.7,417.8,410.0,274.7,289.3,282.5
core_clk,sram,u_bank7,u_arrays.g_half[0].u_tag.u_macro,1,375.9,375.9,375.9,260.3,260.3,260.3
core_clk,sram,u_bank7,u_arrays.g_half[0].u_time.u_macro,1,379.6,379.6,379.6,261.5,261.5,261.5
core_clk,sram,u_bank7,u_arrays.g_half[1].u_tag.u_macro,1,379.7,379.7,379.7,265.2,265.2,265.2
core_clk,sram,u_bank7,u_arrays.g_half[1].u_time.u_macro,1,379.4,379.4,379.4,264.8,264.8,264.8
hclk,flops,top,u_core_reset_hclk,2,72.7,72.7,72.7,45.6,45.7,45.7
hclk,flops,top,u_hclk_reset,2,72.4,72.4,72.4,45.3,45.3,45.3
hclk,flops,top,u_register_port,94,70.7,73.4,72.2,44.3,46.1,45.1
