clock,kind,level,group,count,ss_min_ps,ss_max_ps,ss_mean_ps,ff_min_ps,ff_max_ps,ff_mean_ps
core_clk,flops,top,g_link[0].u_return,248,531.0,559.8,538.7,292.2,308.6,298.4
core_clk,flops,top,g_link[1].u_return,248,543.7,579.8,546.2,297.5,325.1,300.7
core_clk,flops,top,g_link[2].u_return,248,537.7,559.6,552.4,284.5,312.0,309.7
core_clk,flops,top,g_link[3].u_return,248,538.1,557.4,547.2,296.7,311.2,306.1
core_clk,flops,top,g_link[4].u_return,248,557.5,581.6,560.8,324.5,337.2,333.5
core_clk,flops,top,g_link[5].u_return,248,557.6,580.7,560.2,315.0,324.7,317.4
core_clk,flops,top,g_link[6].u_return,248,550.3,581.9,559.6,324.6,335.0,331.5
core_clk,flops,top,g_link[7].u_return,248,543.6,581.0,549.6,309.2,325.0,312.4
core_clk,flops,top,u_command,83,544.4,580.7,560.2,297.6,327.5,323.9
core_clk,flops,top,u_core_reset,2,538.6,538.6,538.6,285.5,285.5,285.5
core_clk,flops,top,u_dispatch,817,537.5,581.1,549.4,282.9,323.9,299.7
core_clk,flops,top,u_gate,10,559.7,581.1,576.6,298.3,325.0,319.5
core_clk,flops,top,u_ingress0,187,487.0,560.5,552.0,258.5,299.3,293.2
core_clk,flops,top,u_ingress1,187,487.0,561.3,558.6,258.5,300.9,297.5
core_clk,flops,top,u_port_reset,2,538.6,538.6,538.6,285.5,285.6,285.5
core_clk,flops,top,u_recall,408,537.4,581.5,568.3,284.3,350.6,338.8
core_clk,flops,top,u_recall_out,99,553.5,580.6,559.8,324.4,340.3,334.6
core_clk,flops,top,u_register_file,188,537.7,581.4,549.1,284.2,324.3,292.0
core_clk,flops,top,u_response0,197,579.9,605.7,592.5,323.7,357.4,349.1
core_clk,flops,top,u_response1,197,551.9,580.9,564.3,324.0,337.8,333.1
core_clk,flops,top,u_return_select,57,580.1,581.7,580.9,323.6,325.3,324.4
core_clk,flops,top,u_slice_time,137,556.8,581.5,563.0,296.4,326.1,302.9
core_clk,port,u_bank0,core_clk,1,316.3,316.3,316.3,169.6,169.6,169.6
core_clk,flops,u_bank0,(own),1,538.6,538.6,538.6,309.6,309.6,309.6
core_clk,flops,u_bank0,u_ingress,640,537.0,546.6,541.3,306.9,315.2,311.0
core_clk,flops,u_bank0,u_issue,237,536.6,551.9,541.9,306.8,317.4,310.9
core_clk,flops,u_bank0,u_recall_buffer,2862,537.1,552.9,545.4,307.2,321.2,314.7
core_clk,flops,u_bank0,u_result,483,536.5,551.7,542.8,306.6,317.2,310.4
core_clk,flops,u_bank0,u_walk,444,537.0,549.3,539.2,307.8,314.7,309.9
core_clk,sram,u_bank0,u_arrays.g_half[0].u_tag.u_macro,1,515.8,515.8,515.8,295.0,295.0,295.0
core_clk,sram,u_bank0,u_arrays.g_half[0].u_time.u_macro,1,515.3,515.3,515.3,294.5,294.5,294.5
core_clk,sram,u_bank0,u_arrays.g_half[1].u_tag.u_macro,1,512.4,512.4,512.4,296.9,296.9,296.9
core_clk,sram,u_bank0,u_arrays.g_half[1].u_time.u_macro,1,511.5,511.5,511.5,296.1,296.1,296.1
core_clk,port,u_bank1,core_clk,1,319.1,319.1,319.1,176.6,176.6,176.6
core_clk,flops,u_bank1,(own),1,543.2,543.2,543.2,317.7,317.7,317.7
core_clk,flops,u_bank1,u_ingress,640,541.6,551.2,546.0,315.0,323.3,319.0
core_clk,flops,u_bank1,u_issue,237,541.3,556.5,546.5,314.9,325.5,319.0
core_clk,flops,u_bank1,u_recall_buffer,2862,541.8,557.5,550.0,315.3,329.3,322.8
core_clk,flops,u_bank1,u_result,483,541.1,556.3,547.4,314.7,325.3,318.5
core_clk,flops,u_bank1,u_walk,444,541.7,554.0,543.8,315.9,322.8,318.0
core_clk,sram,u_bank1,u_arrays.g_half[0].u_tag.u_macro,1,520.5,520.5,520.5,303.1,303.1,303.1
core_clk,sram,u_bank1,u_arrays.g_half[0].u_time.u_macro,1,520.0,520.0,520.0,302.6,302.6,302.6
core_clk,sram,u_bank1,u_arrays.g_half[1].u_tag.u_macro,1,517.0,517.0,517.0,304.9,304.9,304.9
core_clk,sram,u_bank1,u_arrays.g_half[1].u_time.u_macro,1,516.2,516.2,516.2,304.1,304.1,304.1
core_clk,port,u_bank2,core_clk,1,301.3,301.3,301.3,172.9,172.9,172.9
core_clk,flops,u_bank2,(own),1,525.7,525.7,525.7,314.2,314.2,314.2
core_clk,flops,u_bank2,u_ingress,640,524.1,533.7,528.4,311.5,319.8,315.6
core_clk,flops,u_bank2,u_issue,237,523.7,539.0,529.0,311.4,322.0,315.5
core_clk,flops,u_bank2,u_recall_buffer,2862,524.2,540.0,532.5,311.8,325.8,319.3
core_clk,flops,u_bank2,u_result,483,523.6,538.8,529.9,311.2,321.8,315.1
core_clk,flops,u_bank2,u_walk,444,524.1,536.4,526.3,312.5,319.3,314.5
core_clk,sram,u_bank2,u_arrays.g_half[0].u_tag.u_macro,1,502.9,502.9,502.9,299.7,299.7,299.7
core_clk,sram,u_bank2,u_arrays.g_half[0].u_time.u_macro,1,502.4,502.4,502.4,299.2,299.2,299.2
core_clk,sram,u_bank2,u_arrays.g_half[1].u_tag.u_macro,1,499.5,499.5,499.5,301.5,301.5,301.5
core_clk,sram,u_bank2,u_arrays.g_half[1].u_time.u_macro,1,498.6,498.6,498.6,300.7,300.7,300.7
core_clk,port,u_bank3,core_clk,1,333.4,333.4,333.4,193.1,193.1,193.1
core_clk,flops,u_bank3,(own),1,556.2,556.2,556.2,333.4,333.4,333.4
core_clk,flops,u_bank3,u_ingress,640,554.6,564.2,559.0,330.7,339.0,334.8
core_clk,flops,u_bank3,u_issue,237,554.2,569.5,559.5,330.7,341.2,334.7
core_clk,flops,u_bank3,u_recall_buffer,2862,554.8,570.5,563.0,331.0,345.0,338.5
core_clk,flops,u_bank3,u_result,483,554.1,569.3,560.4,330.4,341.0,334.3
core_clk,flops,u_bank3,u_walk,444,554.6,566.9,556.8,331.7,338.6,333.7
core_clk,sram,u_bank3,u_arrays.g_half[0].u_tag.u_macro,1,533.4,533.4,533.4,318.9,318.9,318.9
core_clk,sram,u_bank3,u_arrays.g_half[0].u_time.u_macro,1,532.9,532.9,532.9,318.4,318.4,318.4
core_clk,sram,u_bank3,u_arrays.g_half[1].u_tag.u_macro,1,530.0,530.0,530.0,320.7,320.7,320.7
core_clk,sram,u_bank3,u_arrays.g_half[1].u_time.u_macro,1,529.2,529.2,529.2,319.9,319.9,319.9
core_clk,port,u_bank4,core_clk,1,330.4,330.4,330.4,181.9,181.9,181.9
core_clk,flops,u_bank4,(own),1,558.8,558.8,558.8,325.1,325.1,325.1
core_clk,flops,u_bank4,u_ingress,640,557.2,566.8,561.6,322.4,330.7,326.5
core_clk,flops,u_bank4,u_issue,237,556.8,572.1,562.1,322.4,333.0,326.4
core_clk,flops,u_bank4,u_recall_buffer,2862,557.4,573.1,565.6,322.7,336.7,330.2
core_clk,flops,u_bank4,u_result,483,556.7,571.9,563.0,322.1,332.7,326.0
core_clk,flops,u_bank4,u_walk,444,557.2,569.5,559.4,323.4,330.3,325.4
core_clk,sram,u_bank4,u_arrays.g_half[0].u_tag.u_macro,1,536.1,536.1,536.1,310.6,310.6,310.6
core_clk,sram,u_bank4,u_arrays.g_half[0].u_time.u_macro,1,535.5,535.5,535.5,310.1,310.1,310.1
core_clk,sram,u_bank4,u_arrays.g_half[1].u_tag.u_macro,1,532.6,532.6,532.6,312.4,312.4,312.4
core_clk,sram,u_bank4,u_arrays.g_half[1].u_time.u_macro,1,531.8,531.8,531.8,311.6,311.6,311.6
core_clk,port,u_bank5,core_clk,1,320.3,320.3,320.3,188.6,188.6,188.6
core_clk,flops,u_bank5,(own),1,543.9,543.9,543.9,329.4,329.4,329.4
core_clk,flops,u_bank5,u_ingress,640,542.3,551.9,546.7,326.7,335.0,330.7
core_clk,flops,u_bank5,u_issue,237,542.0,557.3,547.2,326.6,337.2,330.7
core_clk,flops,u_bank5,u_recall_buffer,2862,542.5,558.2,550.7,327.0,341.0,334.5
core_clk,flops,u_bank5,u_result,483,541.8,557.0,548.1,326.4,337.0,330.2
core_clk,flops,u_bank5,u_walk,444,542.4,554.7,544.5,327.6,334.5,329.7
core_clk,sram,u_bank5,u_arrays.g_half[0].u_tag.u_macro,1,521.2,521.2,521.2,314.8,314.8,314.8
core_clk,sram,u_bank5,u_arrays.g_half[0].u_time.u_macro,1,520.7,520.7,520.7,314.3,314.3,314.3
core_clk,sram,u_bank5,u_arrays.g_half[1].u_tag.u_macro,1,517.8,517.8,517.8,316.7,316.7,316.7
core_clk,sram,u_bank5,u_arrays.g_half[1].u_time.u_macro,1,516.9,516.9,516.9,315.8,315.8,315.8
core_clk,port,u_bank6,core_clk,1,336.1,336.1,336.1,197.3,197.3,197.3
core_clk,flops,u_bank6,(own),1,563.6,563.6,563.6,339.9,339.9,339.9
core_clk,flops,u_bank6,u_ingress,640,562.0,571.6,566.4,337.2,345.5,341.3
core_clk,flops,u_bank6,u_issue,237,561.6,576.9,566.9,337.2,347.7,341.2
core_clk,flops,u_bank6,u_recall_buffer,2862,562.2,577.9,570.4,337.5,351.5,345.0
core_clk,flops,u_bank6,u_result,483,561.5,576.7,567.8,336.9,347.5,340.8
core_clk,flops,u_bank6,u_walk,444,562.0,574.3,564.2,338.2,345.1,340.2
core_clk,sram,u_bank6,u_arrays.g_half[0].u_tag.u_macro,1,540.8,540.8,540.8,325.4,325.4,325.4
core_clk,sram,u_bank6,u_arrays.g_half[0].u_time.u_macro,1,540.3,540.3,540.3,324.9,324.9,324.9
core_clk,sram,u_bank6,u_arrays.g_half[1].u_tag.u_macro,1,537.4,537.4,537.4,327.2,327.2,327.2
core_clk,sram,u_bank6,u_arrays.g_half[1].u_time.u_macro,1,536.6,536.6,536.6,326.4,326.4,326.4
core_clk,port,u_bank7,core_clk,1,342.6,342.6,342.6,204.9,204.9,204.9
core_clk,flops,u_bank7,(own),1,566.5,566.5,566.5,345.8,345.8,345.8
core_clk,flops,u_bank7,u_ingress,640,564.9,574.5,569.3,343.1,351.4,347.2
core_clk,flops,u_bank7,u_issue,237,564.6,579.8,569.8,343.0,353.6,347.1
core_clk,flops,u_bank7,u_recall_buffer,2862,565.1,580.8,573.3,343.4,357.4,350.9
core_clk,flops,u_bank7,u_result,483,564.4,579.6,570.7,342.8,353.4,346.6
core_clk,flops,u_bank7,u_walk,444,564.9,577.3,567.1,344.0,350.9,346.1
core_clk,sram,u_bank7,u_arrays.g_half[0].u_tag.u_macro,1,543.8,543.8,543.8,331.3,331.3,331.3
core_clk,sram,u_bank7,u_arrays.g_half[0].u_time.u_macro,1,543.2,543.2,543.2,330.7,330.7,330.7
core_clk,sram,u_bank7,u_arrays.g_half[1].u_tag.u_macro,1,540.3,540.3,540.3,333.1,333.1,333.1
core_clk,sram,u_bank7,u_arrays.g_half[1].u_time.u_macro,1,539.5,539.5,539.5,332.3,332.3,332.3
hclk,flops,top,u_core_reset_hclk,2,108.6,108.6,108.6,57.1,57.1,57.1
hclk,flops,top,u_hclk_reset,2,107.8,107.9,107.8,56.0,56.0,56.0
hclk,flops,top,u_register_port,94,107.2,109.0,108.0,55.6,57.6,56.4
