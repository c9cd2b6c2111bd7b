clock,kind,level,group,count,ss_min_ps,ss_max_ps,ss_mean_ps,ff_min_ps,ff_max_ps,ff_mean_ps
core_clk,flops,top,g_link[0].u_return,248,423.1,427.8,426.3,281.5,285.7,284.6
core_clk,flops,top,g_link[1].u_return,248,420.4,428.7,425.7,283.3,287.9,286.1
core_clk,flops,top,g_link[2].u_return,248,420.4,429.3,423.7,274.1,285.8,277.7
core_clk,flops,top,g_link[3].u_return,248,423.6,434.7,430.0,275.5,295.3,285.9
core_clk,flops,top,g_link[4].u_return,248,423.8,435.2,428.6,291.5,300.5,296.4
core_clk,flops,top,g_link[5].u_return,248,423.2,436.0,427.8,282.9,297.3,286.4
core_clk,flops,top,g_link[6].u_return,248,422.3,435.9,427.0,282.5,297.8,286.0
core_clk,flops,top,g_link[7].u_return,248,419.9,435.8,424.1,286.7,297.5,289.8
core_clk,flops,top,u_command,83,421.5,436.1,422.7,284.1,297.4,287.1
core_clk,flops,top,u_core_reset,2,427.0,427.4,427.2,283.6,284.0,283.8
core_clk,flops,top,u_dispatch,817,416.1,434.7,423.6,272.4,305.9,282.2
core_clk,flops,top,u_gate,10,427.0,435.4,433.5,283.6,297.1,294.3
core_clk,flops,top,u_ingress0,187,422.5,427.9,426.0,280.7,284.6,282.7
core_clk,flops,top,u_ingress1,187,402.7,428.2,425.2,269.9,285.2,282.7
core_clk,flops,top,u_port_reset,2,427.0,427.4,427.2,283.6,284.1,283.8
core_clk,flops,top,u_recall,408,422.7,436.7,428.5,295.9,308.1,303.2
core_clk,flops,top,u_recall_out,99,417.6,435.5,423.1,290.0,301.8,295.9
core_clk,flops,top,u_register_file,188,418.3,436.1,420.9,277.8,297.2,280.0
core_clk,flops,top,u_response0,197,394.8,436.6,416.6,266.5,302.1,285.8
core_clk,flops,top,u_response1,197,400.3,436.5,417.5,270.3,302.8,288.7
core_clk,flops,top,u_return_select,57,433.9,436.3,435.1,295.8,297.7,296.8
core_clk,flops,top,u_slice_time,137,418.2,436.4,424.6,277.8,297.8,283.7
core_clk,port,u_bank0,core_clk,1,208.9,208.9,208.9,139.3,139.3,139.3
core_clk,flops,u_bank0,(own),1,396.4,396.4,396.4,267.4,267.4,267.4
core_clk,flops,u_bank0,u_ingress,640,390.6,397.6,394.8,259.6,268.9,264.3
core_clk,flops,u_bank0,u_issue,237,391.5,413.0,398.5,263.6,278.3,268.6
core_clk,flops,u_bank0,u_recall_buffer,2862,389.0,414.5,404.0,258.8,281.1,270.7
core_clk,flops,u_bank0,u_result,483,389.9,410.7,395.8,263.0,276.6,267.1
core_clk,flops,u_bank0,u_walk,444,392.0,413.1,405.3,263.4,278.0,271.2
core_clk,sram,u_bank0,u_arrays.g_half[0].u_tag.u_macro,1,371.2,371.2,371.2,249.0,249.0,249.0
core_clk,sram,u_bank0,u_arrays.g_half[0].u_time.u_macro,1,374.9,374.9,374.9,250.3,250.3,250.3
core_clk,sram,u_bank0,u_arrays.g_half[1].u_tag.u_macro,1,375.0,375.0,375.0,253.9,253.9,253.9
core_clk,sram,u_bank0,u_arrays.g_half[1].u_time.u_macro,1,374.7,374.7,374.7,253.6,253.6,253.6
core_clk,port,u_bank1,core_clk,1,216.6,216.6,216.6,147.7,147.7,147.7
core_clk,flops,u_bank1,(own),1,405.1,405.1,405.1,276.6,276.6,276.6
core_clk,flops,u_bank1,u_ingress,640,399.3,406.2,403.4,268.7,278.1,273.4
core_clk,flops,u_bank1,u_issue,237,400.2,421.6,407.2,272.7,287.4,277.7
core_clk,flops,u_bank1,u_recall_buffer,2862,397.7,423.2,412.7,267.9,290.3,279.9
core_clk,flops,u_bank1,u_result,483,398.6,419.3,404.4,272.2,285.8,276.3
core_clk,flops,u_bank1,u_walk,444,400.7,421.7,414.0,272.6,287.2,280.4
core_clk,sram,u_bank1,u_arrays.g_half[0].u_tag.u_macro,1,379.9,379.9,379.9,258.2,258.2,258.2
core_clk,sram,u_bank1,u_arrays.g_half[0].u_time.u_macro,1,383.6,383.6,383.6,259.5,259.5,259.5
core_clk,sram,u_bank1,u_arrays.g_half[1].u_tag.u_macro,1,383.7,383.7,383.7,263.1,263.1,263.1
core_clk,sram,u_bank1,u_arrays.g_half[1].u_time.u_macro,1,383.3,383.3,383.3,262.8,262.8,262.8
core_clk,port,u_bank2,core_clk,1,198.8,198.8,198.8,137.5,137.5,137.5
core_clk,flops,u_bank2,(own),1,387.9,387.9,387.9,266.7,266.7,266.7
core_clk,flops,u_bank2,u_ingress,640,382.1,389.0,386.2,258.9,268.2,263.6
core_clk,flops,u_bank2,u_issue,237,383.0,404.4,390.0,262.9,277.6,267.9
core_clk,flops,u_bank2,u_recall_buffer,2862,380.5,406.0,395.5,258.1,280.4,270.0
core_clk,flops,u_bank2,u_result,483,381.4,402.1,387.2,262.3,276.0,266.4
core_clk,flops,u_bank2,u_walk,444,383.5,404.5,396.8,262.8,277.4,270.5
core_clk,sram,u_bank2,u_arrays.g_half[0].u_tag.u_macro,1,362.7,362.7,362.7,248.3,248.3,248.3
core_clk,sram,u_bank2,u_arrays.g_half[0].u_time.u_macro,1,366.4,366.4,366.4,249.6,249.6,249.6
core_clk,sram,u_bank2,u_arrays.g_half[1].u_tag.u_macro,1,366.5,366.5,366.5,253.3,253.3,253.3
core_clk,sram,u_bank2,u_arrays.g_half[1].u_time.u_macro,1,366.2,366.2,366.2,252.9,252.9,252.9
core_clk,port,u_bank3,core_clk,1,212.4,212.4,212.4,148.0,148.0,148.0
core_clk,flops,u_bank3,(own),1,401.3,401.3,401.3,277.2,277.2,277.2
core_clk,flops,u_bank3,u_ingress,640,395.5,402.5,399.7,269.3,278.7,274.1
core_clk,flops,u_bank3,u_issue,237,396.4,417.9,403.4,273.4,288.0,278.4
core_clk,flops,u_bank3,u_recall_buffer,2862,393.9,419.4,408.9,268.6,290.9,280.5
core_clk,flops,u_bank3,u_result,483,394.8,415.6,400.7,272.8,286.4,276.9
core_clk,flops,u_bank3,u_walk,444,396.9,418.0,410.2,273.2,287.8,281.0
core_clk,sram,u_bank3,u_arrays.g_half[0].u_tag.u_macro,1,376.1,376.1,376.1,258.8,258.8,258.8
core_clk,sram,u_bank3,u_arrays.g_half[0].u_time.u_macro,1,379.8,379.8,379.8,260.1,260.1,260.1
core_clk,sram,u_bank3,u_arrays.g_half[1].u_tag.u_macro,1,379.9,379.9,379.9,263.7,263.7,263.7
core_clk,sram,u_bank3,u_arrays.g_half[1].u_time.u_macro,1,379.6,379.6,379.6,263.4,263.4,263.4
core_clk,port,u_bank4,core_clk,1,205.2,205.2,205.2,138.3,138.3,138.3
core_clk,flops,u_bank4,(own),1,395.2,395.2,395.2,267.9,267.9,267.9
core_clk,flops,u_bank4,u_ingress,640,389.4,396.3,393.5,260.1,269.4,264.8
core_clk,flops,u_bank4,u_issue,237,390.3,411.7,397.2,264.1,278.8,269.1
core_clk,flops,u_bank4,u_recall_buffer,2862,387.8,413.2,402.7,259.3,281.6,271.2
core_clk,flops,u_bank4,u_result,483,388.6,409.4,394.5,263.5,277.2,267.6
core_clk,flops,u_bank4,u_walk,444,390.7,411.8,404.0,264.0,278.6,271.7
core_clk,sram,u_bank4,u_arrays.g_half[0].u_tag.u_macro,1,369.9,369.9,369.9,249.5,249.5,249.5
core_clk,sram,u_bank4,u_arrays.g_half[0].u_time.u_macro,1,373.6,373.6,373.6,250.8,250.8,250.8
core_clk,sram,u_bank4,u_arrays.g_half[1].u_tag.u_macro,1,373.7,373.7,373.7,254.5,254.5,254.5
core_clk,sram,u_bank4,u_arrays.g_half[1].u_time.u_macro,1,373.4,373.4,373.4,254.1,254.1,254.1
core_clk,port,u_bank5,core_clk,1,216.9,216.9,216.9,154.4,154.4,154.4
core_clk,flops,u_bank5,(own),1,406.3,406.3,406.3,283.8,283.8,283.8
core_clk,flops,u_bank5,u_ingress,640,400.5,407.5,404.7,276.0,285.3,280.7
core_clk,flops,u_bank5,u_issue,237,401.4,422.8,408.4,280.0,294.7,285.0
core_clk,flops,u_bank5,u_recall_buffer,2862,398.9,424.4,413.9,275.2,297.5,287.1
core_clk,flops,u_bank5,u_result,483,399.8,420.6,405.7,279.4,293.0,283.5
core_clk,flops,u_bank5,u_walk,444,401.9,423.0,415.2,279.9,294.4,287.6
core_clk,sram,u_bank5,u_arrays.g_half[0].u_tag.u_macro,1,381.1,381.1,381.1,265.4,265.4,265.4
core_clk,sram,u_bank5,u_arrays.g_half[0].u_time.u_macro,1,384.8,384.8,384.8,266.7,266.7,266.7
core_clk,sram,u_bank5,u_arrays.g_half[1].u_tag.u_macro,1,384.9,384.9,384.9,270.4,270.4,270.4
core_clk,sram,u_bank5,u_arrays.g_half[1].u_time.u_macro,1,384.6,384.6,384.6,270.0,270.0,270.0
core_clk,port,u_bank6,core_clk,1,222.5,222.5,222.5,156.3,156.3,156.3
core_clk,flops,u_bank6,(own),1,413.0,413.0,413.0,286.3,286.3,286.3
core_clk,flops,u_bank6,u_ingress,640,407.2,414.2,411.4,278.4,287.8,283.1
core_clk,flops,u_bank6,u_issue,237,408.1,429.6,415.1,282.4,297.1,287.4
core_clk,flops,u_bank6,u_recall_buffer,2862,405.6,431.1,420.6,277.6,300.0,289.6
core_clk,flops,u_bank6,u_result,483,406.5,427.3,412.4,281.9,295.5,285.9
core_clk,flops,u_bank6,u_walk,444,408.6,429.7,421.9,282.3,296.9,290.1
core_clk,sram,u_bank6,u_arrays.g_half[0].u_tag.u_macro,1,387.8,387.8,387.8,267.9,267.9,267.9
core_clk,sram,u_bank6,u_arrays.g_half[0].u_time.u_macro,1,391.5,391.5,391.5,269.1,269.1,269.1
core_clk,sram,u_bank6,u_arrays.g_half[1].u_tag.u_macro,1,391.6,391.6,391.6,272.8,272.8,272.8
core_clk,sram,u_bank6,u_arrays.g_half[1].u_time.u_macro,1,391.3,391.3,391.3,272.5,272.5,272.5
core_clk,port,u_bank7,core_clk,1,209.6,209.6,209.6,147.0,147.0,147.0
core_clk,flops,u_bank7,(own),1,398.9,398.9,398.9,276.3,276.3,276.3
core_clk,flops,u_bank7,u_ingress,640,393.1,400.0,397.2,268.5,277.8,273.2
core_clk,flops,u_bank7,u_issue,237,394.0,415.4,401.0,272.5,287.2,277.5
core_clk,flops,u_bank7,u_recall_buffer,2862,391.5,417.0,406.5,267.7,290.0,279.6
core_clk,flops,u_bank7,u_result,483,392.4,413.1,398.2,271.9,285.5,276.0
core_clk,flops,u_bank7,u_walk,444,394.5,415.5,407.8,272.3,286.9,280.1
core_clk,sram,u_bank7,u_arrays.g_half[0].u_tag.u_macro,1,373.7,373.7,373.7,257.9,257.9,257.9
core_clk,sram,u_bank7,u_arrays.g_half[0].u_time.u_macro,1,377.4,377.4,377.4,259.2,259.2,259.2
core_clk,sram,u_bank7,u_arrays.g_half[1].u_tag.u_macro,1,377.5,377.5,377.5,262.8,262.8,262.8
core_clk,sram,u_bank7,u_arrays.g_half[1].u_time.u_macro,1,377.2,377.2,377.2,262.5,262.5,262.5
hclk,flops,top,u_core_reset_hclk,2,68.9,69.0,68.9,42.6,42.6,42.6
hclk,flops,top,u_hclk_reset,2,68.4,68.4,68.4,42.2,42.2,42.2
hclk,flops,top,u_register_port,94,67.3,69.1,68.4,41.4,42.9,42.3
