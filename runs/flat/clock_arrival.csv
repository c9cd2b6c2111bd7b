clock,kind,level,group,count,ss_min_ps,ss_max_ps,ss_mean_ps,ff_min_ps,ff_max_ps,ff_mean_ps
core_clk,flops,top,g_link[0].u_return,248,418.5,425.8,424.2,275.2,283.3,277.4
core_clk,flops,top,g_link[1].u_return,248,421.8,437.0,430.0,280.2,297.6,286.8
core_clk,flops,top,g_link[2].u_return,248,416.2,427.6,422.1,272.4,282.7,274.7
core_clk,flops,top,g_link[3].u_return,248,425.7,435.8,430.3,276.9,295.7,281.3
core_clk,flops,top,g_link[4].u_return,248,424.4,437.3,429.8,281.8,297.0,284.8
core_clk,flops,top,g_link[5].u_return,248,425.6,435.4,428.9,281.7,296.4,285.0
core_clk,flops,top,g_link[6].u_return,248,418.1,435.7,423.0,275.9,296.8,280.0
core_clk,flops,top,g_link[7].u_return,248,425.7,436.2,427.4,282.8,297.3,283.8
core_clk,flops,top,u_command,83,411.4,435.6,416.0,273.9,295.9,277.1
core_clk,flops,top,u_core_reset,2,415.6,415.7,415.6,277.0,277.0,277.0
core_clk,flops,top,u_dispatch,817,412.5,437.7,423.4,268.5,297.1,277.9
core_clk,flops,top,u_gate,10,416.1,435.7,431.5,277.6,296.8,292.6
core_clk,flops,top,u_ingress0,187,405.0,418.0,416.3,272.1,279.5,277.7
core_clk,flops,top,u_ingress1,187,405.0,418.9,415.8,272.1,280.8,277.4
core_clk,flops,top,u_port_reset,2,415.6,415.6,415.6,277.0,277.0,277.0
core_clk,flops,top,u_recall,408,408.1,441.3,425.8,271.0,296.6,284.6
core_clk,flops,top,u_recall_out,99,418.7,437.7,430.5,281.0,295.8,287.0
core_clk,flops,top,u_register_file,188,416.1,435.1,421.5,277.3,296.1,282.7
core_clk,flops,top,u_response0,197,401.8,434.5,415.3,263.9,295.8,274.7
core_clk,flops,top,u_response1,197,399.7,435.5,418.3,260.9,297.1,276.0
core_clk,flops,top,u_return_select,57,433.8,436.9,435.5,295.3,297.5,296.6
core_clk,flops,top,u_slice_time,137,415.3,436.6,420.7,277.1,297.9,282.3
core_clk,port,u_bank0,core_clk,1,208.6,208.6,208.6,140.2,140.2,140.2
core_clk,flops,u_bank0,(own),1,398.0,398.0,398.0,269.6,269.6,269.6
core_clk,flops,u_bank0,u_ingress,640,392.2,399.1,396.3,261.8,271.1,266.5
core_clk,flops,u_bank0,u_issue,237,393.1,414.5,400.1,265.8,280.5,270.8
core_clk,flops,u_bank0,u_recall_buffer,2862,390.6,416.1,405.5,261.0,283.3,272.9
core_clk,flops,u_bank0,u_result,483,391.5,412.2,397.3,265.3,278.9,269.3
core_clk,flops,u_bank0,u_walk,444,393.6,414.6,406.8,265.7,280.3,273.5
core_clk,sram,u_bank0,u_arrays.g_half[0].u_tag.u_macro,1,372.8,372.8,372.8,251.3,251.3,251.3
core_clk,sram,u_bank0,u_arrays.g_half[0].u_time.u_macro,1,376.4,376.4,376.4,252.5,252.5,252.5
core_clk,sram,u_bank0,u_arrays.g_half[1].u_tag.u_macro,1,376.6,376.6,376.6,256.2,256.2,256.2
core_clk,sram,u_bank0,u_arrays.g_half[1].u_time.u_macro,1,376.2,376.2,376.2,255.8,255.8,255.8
core_clk,port,u_bank1,core_clk,1,213.4,213.4,213.4,145.8,145.8,145.8
core_clk,flops,u_bank1,(own),1,402.0,402.0,402.0,274.8,274.8,274.8
core_clk,flops,u_bank1,u_ingress,640,396.2,403.1,400.3,266.9,276.2,271.6
core_clk,flops,u_bank1,u_issue,237,397.1,418.5,404.1,270.9,285.6,275.9
core_clk,flops,u_bank1,u_recall_buffer,2862,394.6,420.1,409.5,266.1,288.4,278.1
core_clk,flops,u_bank1,u_result,483,395.5,416.2,401.3,270.4,284.0,274.4
core_clk,flops,u_bank1,u_walk,444,397.6,418.6,410.8,270.8,285.4,278.6
core_clk,sram,u_bank1,u_arrays.g_half[0].u_tag.u_macro,1,376.8,376.8,376.8,256.4,256.4,256.4
core_clk,sram,u_bank1,u_arrays.g_half[0].u_time.u_macro,1,380.4,380.4,380.4,257.6,257.6,257.6
core_clk,sram,u_bank1,u_arrays.g_half[1].u_tag.u_macro,1,380.6,380.6,380.6,261.3,261.3,261.3
core_clk,sram,u_bank1,u_arrays.g_half[1].u_time.u_macro,1,380.2,380.2,380.2,261.0,261.0,261.0
core_clk,port,u_bank2,core_clk,1,212.3,212.3,212.3,147.1,147.1,147.1
core_clk,flops,u_bank2,(own),1,401.2,401.2,401.2,276.2,276.2,276.2
core_clk,flops,u_bank2,u_ingress,640,395.4,402.3,399.5,268.3,277.7,273.0
core_clk,flops,u_bank2,u_issue,237,396.3,417.7,403.3,272.3,287.0,277.3
core_clk,flops,u_bank2,u_recall_buffer,2862,393.8,419.3,408.7,267.6,289.9,279.5
core_clk,flops,u_bank2,u_result,483,394.7,415.4,400.5,271.8,285.4,275.9
core_clk,flops,u_bank2,u_walk,444,396.8,417.8,410.0,272.2,286.8,280.0
core_clk,sram,u_bank2,u_arrays.g_half[0].u_tag.u_macro,1,376.0,376.0,376.0,257.8,257.8,257.8
core_clk,sram,u_bank2,u_arrays.g_half[0].u_time.u_macro,1,379.6,379.6,379.6,259.1,259.1,259.1
core_clk,sram,u_bank2,u_arrays.g_half[1].u_tag.u_macro,1,379.8,379.8,379.8,262.7,262.7,262.7
core_clk,sram,u_bank2,u_arrays.g_half[1].u_time.u_macro,1,379.4,379.4,379.4,262.4,262.4,262.4
core_clk,port,u_bank3,core_clk,1,208.2,208.2,208.2,146.2,146.2,146.2
core_clk,flops,u_bank3,(own),1,397.0,397.0,397.0,275.3,275.3,275.3
core_clk,flops,u_bank3,u_ingress,640,391.2,398.1,395.3,267.4,276.8,272.1
core_clk,flops,u_bank3,u_issue,237,392.1,413.5,399.0,271.4,286.1,276.4
core_clk,flops,u_bank3,u_recall_buffer,2862,389.6,415.0,404.5,266.6,289.0,278.6
core_clk,flops,u_bank3,u_result,483,390.4,411.2,396.3,270.9,284.5,275.0
core_clk,flops,u_bank3,u_walk,444,392.5,413.6,405.8,271.3,285.9,279.1
core_clk,sram,u_bank3,u_arrays.g_half[0].u_tag.u_macro,1,371.7,371.7,371.7,256.9,256.9,256.9
core_clk,sram,u_bank3,u_arrays.g_half[0].u_time.u_macro,1,375.4,375.4,375.4,258.2,258.2,258.2
core_clk,sram,u_bank3,u_arrays.g_half[1].u_tag.u_macro,1,375.5,375.5,375.5,261.8,261.8,261.8
core_clk,sram,u_bank3,u_arrays.g_half[1].u_time.u_macro,1,375.2,375.2,375.2,261.5,261.5,261.5
core_clk,port,u_bank4,core_clk,1,216.7,216.7,216.7,145.2,145.2,145.2
core_clk,flops,u_bank4,(own),1,405.5,405.5,405.5,274.2,274.2,274.2
core_clk,flops,u_bank4,u_ingress,640,399.7,406.6,403.8,266.3,275.6,271.0
core_clk,flops,u_bank4,u_issue,237,400.6,422.0,407.5,270.3,285.0,275.3
core_clk,flops,u_bank4,u_recall_buffer,2862,398.1,423.5,413.0,265.5,287.8,277.5
core_clk,flops,u_bank4,u_result,483,398.9,419.7,404.8,269.8,283.4,273.8
core_clk,flops,u_bank4,u_walk,444,401.0,422.1,414.3,270.2,284.8,278.0
core_clk,sram,u_bank4,u_arrays.g_half[0].u_tag.u_macro,1,380.2,380.2,380.2,255.8,255.8,255.8
core_clk,sram,u_bank4,u_arrays.g_half[0].u_time.u_macro,1,383.9,383.9,383.9,257.0,257.0,257.0
core_clk,sram,u_bank4,u_arrays.g_half[1].u_tag.u_macro,1,384.0,384.0,384.0,260.7,260.7,260.7
core_clk,sram,u_bank4,u_arrays.g_half[1].u_time.u_macro,1,383.7,383.7,383.7,260.4,260.4,260.4
core_clk,port,u_bank5,core_clk,1,212.7,212.7,212.7,149.8,149.8,149.8
core_clk,flops,u_bank5,(own),1,402.4,402.4,402.4,279.4,279.4,279.4
core_clk,flops,u_bank5,u_ingress,640,396.6,403.5,400.7,271.6,280.9,276.3
core_clk,flops,u_bank5,u_issue,237,397.5,418.9,404.5,275.6,290.3,280.6
core_clk,flops,u_bank5,u_recall_buffer,2862,395.0,420.5,409.9,270.8,293.1,282.7
core_clk,flops,u_bank5,u_result,483,395.9,416.6,401.7,275.0,288.6,279.1
core_clk,flops,u_bank5,u_walk,444,397.9,419.0,411.2,275.4,290.0,283.2
core_clk,sram,u_bank5,u_arrays.g_half[0].u_tag.u_macro,1,377.2,377.2,377.2,261.0,261.0,261.0
core_clk,sram,u_bank5,u_arrays.g_half[0].u_time.u_macro,1,380.8,380.8,380.8,262.3,262.3,262.3
core_clk,sram,u_bank5,u_arrays.g_half[1].u_tag.u_macro,1,381.0,381.0,381.0,265.9,265.9,265.9
core_clk,sram,u_bank5,u_arrays.g_half[1].u_time.u_macro,1,380.6,380.6,380.6,265.6,265.6,265.6
core_clk,port,u_bank6,core_clk,1,214.2,214.2,214.2,149.2,149.2,149.2
core_clk,flops,u_bank6,(own),1,404.7,404.7,404.7,279.3,279.3,279.3
core_clk,flops,u_bank6,u_ingress,640,398.9,405.9,403.1,271.4,280.7,276.1
core_clk,flops,u_bank6,u_issue,237,399.8,421.3,406.8,275.4,290.1,280.4
core_clk,flops,u_bank6,u_recall_buffer,2862,397.3,422.8,412.3,270.6,292.9,282.6
core_clk,flops,u_bank6,u_result,483,398.2,419.0,404.1,274.9,288.5,278.9
core_clk,flops,u_bank6,u_walk,444,400.3,421.4,413.6,275.3,289.9,283.1
core_clk,sram,u_bank6,u_arrays.g_half[0].u_tag.u_macro,1,379.5,379.5,379.5,260.9,260.9,260.9
core_clk,sram,u_bank6,u_arrays.g_half[0].u_time.u_macro,1,383.2,383.2,383.2,262.1,262.1,262.1
core_clk,sram,u_bank6,u_arrays.g_half[1].u_tag.u_macro,1,383.3,383.3,383.3,265.8,265.8,265.8
core_clk,sram,u_bank6,u_arrays.g_half[1].u_time.u_macro,1,383.0,383.0,383.0,265.5,265.5,265.5
core_clk,port,u_bank7,core_clk,1,213.1,213.1,213.1,150.4,150.4,150.4
core_clk,flops,u_bank7,(own),1,402.7,402.7,402.7,279.9,279.9,279.9
core_clk,flops,u_bank7,u_ingress,640,396.9,403.8,401.0,272.1,281.4,276.8
core_clk,flops,u_bank7,u_issue,237,397.8,419.2,404.8,276.1,290.8,281.1
core_clk,flops,u_bank7,u_recall_buffer,2862,395.3,420.8,410.3,271.3,293.6,283.2
core_clk,flops,u_bank7,u_result,483,396.2,416.9,402.0,275.5,289.1,279.6
core_clk,flops,u_bank7,u_walk,444,398.3,419.3,411.6,276.0,290.5,283.7
core_clk,sram,u_bank7,u_arrays.g_half[0].u_tag.u_macro,1,377.5,377.5,377.5,261.5,261.5,261.5
core_clk,sram,u_bank7,u_arrays.g_half[0].u_time.u_macro,1,381.2,381.2,381.2,262.8,262.8,262.8
core_clk,sram,u_bank7,u_arrays.g_half[1].u_tag.u_macro,1,381.3,381.3,381.3,266.5,266.5,266.5
core_clk,sram,u_bank7,u_arrays.g_half[1].u_time.u_macro,1,380.9,380.9,380.9,266.1,266.1,266.1
hclk,flops,top,u_core_reset_hclk,2,73.0,73.0,73.0,45.8,45.8,45.8
hclk,flops,top,u_hclk_reset,2,72.7,72.7,72.7,45.5,45.5,45.5
hclk,flops,top,u_register_port,94,70.8,73.5,72.3,44.3,46.2,45.3
