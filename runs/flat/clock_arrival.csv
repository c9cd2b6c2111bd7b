clock,kind,level,group,count,ss_min_ps,ss_max_ps,ss_mean_ps,ff_min_ps,ff_max_ps,ff_mean_ps
core_clk,flops,top,g_link[0].u_return,248,542.8,569.9,552.3,298.8,304.8,301.7
core_clk,flops,top,g_link[1].u_return,248,566.0,569.7,568.0,303.2,315.5,311.7
core_clk,flops,top,g_link[2].u_return,248,544.8,630.9,591.9,287.8,363.5,340.8
core_clk,flops,top,g_link[3].u_return,248,548.4,589.9,571.6,301.8,353.0,339.0
core_clk,flops,top,g_link[4].u_return,248,538.0,566.9,544.5,314.9,328.9,322.6
core_clk,flops,top,g_link[5].u_return,248,566.7,589.8,585.0,315.6,338.8,335.6
core_clk,flops,top,g_link[6].u_return,248,544.6,567.4,552.5,315.6,329.3,326.4
core_clk,flops,top,g_link[7].u_return,248,566.2,581.8,572.9,315.1,334.4,328.3
core_clk,flops,top,u_command,83,564.2,571.3,567.4,304.1,338.7,329.5
core_clk,flops,top,u_core_reset,2,545.3,545.5,545.4,288.3,288.5,288.4
core_clk,flops,top,u_dispatch,817,534.1,600.3,559.5,281.1,364.6,309.5
core_clk,flops,top,u_gate,10,566.0,566.9,566.6,303.1,315.7,313.0
core_clk,flops,top,u_ingress0,187,517.5,567.4,564.8,274.5,304.6,302.2
core_clk,flops,top,u_ingress1,187,517.4,565.3,563.1,274.4,303.1,300.3
core_clk,flops,top,u_port_reset,2,545.3,545.3,545.3,288.3,288.3,288.3
core_clk,flops,top,u_recall,408,548.9,575.6,561.9,304.7,339.6,332.4
core_clk,flops,top,u_recall_out,99,544.5,567.9,549.8,316.1,333.3,329.1
core_clk,flops,top,u_register_file,188,544.0,568.9,545.6,286.5,315.4,288.3
core_clk,flops,top,u_response0,197,558.0,582.7,570.5,315.0,346.4,337.0
core_clk,flops,top,u_response1,197,536.4,567.6,545.6,315.4,328.7,323.0
core_clk,flops,top,u_return_select,57,565.8,567.9,566.9,314.4,316.2,315.3
core_clk,flops,top,u_slice_time,137,544.3,568.9,564.5,286.8,316.2,304.3
core_clk,port,u_bank0,core_clk,1,316.6,316.6,316.6,169.8,169.8,169.8
core_clk,flops,u_bank0,(own),1,539.6,539.6,539.6,310.1,310.1,310.1
core_clk,flops,u_bank0,u_ingress,640,538.0,547.6,542.3,307.4,315.8,311.5
core_clk,flops,u_bank0,u_issue,237,537.6,552.9,542.9,307.4,318.0,311.5
core_clk,flops,u_bank0,u_recall_buffer,2862,538.1,553.9,546.4,307.7,321.8,315.2
core_clk,flops,u_bank0,u_result,483,537.5,552.7,543.8,307.1,317.7,311.0
core_clk,flops,u_bank0,u_walk,444,538.0,550.3,540.2,308.4,315.3,310.5
core_clk,sram,u_bank0,u_arrays.g_half[0].u_tag.u_macro,1,516.8,516.8,516.8,295.6,295.6,295.6
core_clk,sram,u_bank0,u_arrays.g_half[0].u_time.u_macro,1,516.3,516.3,516.3,295.1,295.1,295.1
core_clk,sram,u_bank0,u_arrays.g_half[1].u_tag.u_macro,1,513.4,513.4,513.4,297.4,297.4,297.4
core_clk,sram,u_bank0,u_arrays.g_half[1].u_time.u_macro,1,512.6,512.6,512.6,296.6,296.6,296.6
core_clk,port,u_bank1,core_clk,1,332.7,332.7,332.7,185.4,185.4,185.4
core_clk,flops,u_bank1,(own),1,557.1,557.1,557.1,326.6,326.6,326.6
core_clk,flops,u_bank1,u_ingress,640,555.5,565.1,559.9,323.9,332.2,328.0
core_clk,flops,u_bank1,u_issue,237,555.2,570.5,560.4,323.8,334.4,327.9
core_clk,flops,u_bank1,u_recall_buffer,2862,555.7,571.4,563.9,324.2,338.2,331.7
core_clk,flops,u_bank1,u_result,483,555.0,570.2,561.3,323.6,334.2,327.5
core_clk,flops,u_bank1,u_walk,444,555.6,567.9,557.7,324.9,331.7,326.9
core_clk,sram,u_bank1,u_arrays.g_half[0].u_tag.u_macro,1,534.4,534.4,534.4,312.1,312.1,312.1
core_clk,sram,u_bank1,u_arrays.g_half[0].u_time.u_macro,1,533.9,533.9,533.9,311.6,311.6,311.6
core_clk,sram,u_bank1,u_arrays.g_half[1].u_tag.u_macro,1,531.0,531.0,531.0,313.9,313.9,313.9
core_clk,sram,u_bank1,u_arrays.g_half[1].u_time.u_macro,1,530.1,530.1,530.1,313.1,313.1,313.1
core_clk,port,u_bank2,core_clk,1,297.5,297.5,297.5,170.5,170.5,170.5
core_clk,flops,u_bank2,(own),1,520.9,520.9,520.9,311.3,311.3,311.3
core_clk,flops,u_bank2,u_ingress,640,519.3,528.9,523.7,308.6,316.9,312.6
core_clk,flops,u_bank2,u_issue,237,519.0,534.2,524.2,308.5,319.1,312.6
core_clk,flops,u_bank2,u_recall_buffer,2862,519.5,535.2,527.7,308.9,322.9,316.4
core_clk,flops,u_bank2,u_result,483,518.8,534.0,525.1,308.3,318.9,312.1
core_clk,flops,u_bank2,u_walk,444,519.3,531.6,521.5,309.5,316.4,311.6
core_clk,sram,u_bank2,u_arrays.g_half[0].u_tag.u_macro,1,498.1,498.1,498.1,296.7,296.7,296.7
core_clk,sram,u_bank2,u_arrays.g_half[0].u_time.u_macro,1,497.6,497.6,497.6,296.2,296.2,296.2
core_clk,sram,u_bank2,u_arrays.g_half[1].u_tag.u_macro,1,494.7,494.7,494.7,298.6,298.6,298.6
core_clk,sram,u_bank2,u_arrays.g_half[1].u_time.u_macro,1,493.9,493.9,493.9,297.8,297.8,297.8
core_clk,port,u_bank3,core_clk,1,300.4,300.4,300.4,174.9,174.9,174.9
core_clk,flops,u_bank3,(own),1,523.4,523.4,523.4,315.3,315.3,315.3
core_clk,flops,u_bank3,u_ingress,640,521.8,531.4,526.2,312.6,321.0,316.7
core_clk,flops,u_bank3,u_issue,237,521.4,536.7,526.7,312.6,323.2,316.7
core_clk,flops,u_bank3,u_recall_buffer,2862,522.0,537.7,530.2,312.9,326.9,320.4
core_clk,flops,u_bank3,u_result,483,521.3,536.5,527.6,312.3,322.9,316.2
core_clk,flops,u_bank3,u_walk,444,521.8,534.1,524.0,313.6,320.5,315.7
core_clk,sram,u_bank3,u_arrays.g_half[0].u_tag.u_macro,1,500.6,500.6,500.6,300.8,300.8,300.8
core_clk,sram,u_bank3,u_arrays.g_half[0].u_time.u_macro,1,500.1,500.1,500.1,300.3,300.3,300.3
core_clk,sram,u_bank3,u_arrays.g_half[1].u_tag.u_macro,1,497.2,497.2,497.2,302.6,302.6,302.6
core_clk,sram,u_bank3,u_arrays.g_half[1].u_time.u_macro,1,496.4,496.4,496.4,301.8,301.8,301.8
core_clk,port,u_bank4,core_clk,1,300.6,300.6,300.6,165.7,165.7,165.7
core_clk,flops,u_bank4,(own),1,529.2,529.2,529.2,308.9,308.9,308.9
core_clk,flops,u_bank4,u_ingress,640,527.6,537.2,532.0,306.2,314.5,310.3
core_clk,flops,u_bank4,u_issue,237,527.2,542.5,532.5,306.2,316.7,310.2
core_clk,flops,u_bank4,u_recall_buffer,2862,527.8,543.5,536.0,306.5,320.5,314.0
core_clk,flops,u_bank4,u_result,483,527.1,542.3,533.4,305.9,316.5,309.8
core_clk,flops,u_bank4,u_walk,444,527.6,539.9,529.8,307.2,314.0,309.2
core_clk,sram,u_bank4,u_arrays.g_half[0].u_tag.u_macro,1,506.4,506.4,506.4,294.4,294.4,294.4
core_clk,sram,u_bank4,u_arrays.g_half[0].u_time.u_macro,1,505.9,505.9,505.9,293.9,293.9,293.9
core_clk,sram,u_bank4,u_arrays.g_half[1].u_tag.u_macro,1,503.0,503.0,503.0,296.2,296.2,296.2
core_clk,sram,u_bank4,u_arrays.g_half[1].u_time.u_macro,1,502.2,502.2,502.2,295.4,295.4,295.4
core_clk,port,u_bank5,core_clk,1,338.1,338.1,338.1,202.7,202.7,202.7
core_clk,flops,u_bank5,(own),1,562.3,562.3,562.3,343.7,343.7,343.7
core_clk,flops,u_bank5,u_ingress,640,560.7,570.3,565.1,341.0,349.3,345.1
core_clk,flops,u_bank5,u_issue,237,560.3,575.6,565.6,340.9,351.5,345.0
core_clk,flops,u_bank5,u_recall_buffer,2862,560.9,576.6,569.1,341.3,355.3,348.8
core_clk,flops,u_bank5,u_result,483,560.2,575.4,566.5,340.7,351.3,344.6
core_clk,flops,u_bank5,u_walk,444,560.7,573.0,562.9,342.0,348.8,344.0
core_clk,sram,u_bank5,u_arrays.g_half[0].u_tag.u_macro,1,539.5,539.5,539.5,329.2,329.2,329.2
core_clk,sram,u_bank5,u_arrays.g_half[0].u_time.u_macro,1,539.0,539.0,539.0,328.7,328.7,328.7
core_clk,sram,u_bank5,u_arrays.g_half[1].u_tag.u_macro,1,536.1,536.1,536.1,331.0,331.0,331.0
core_clk,sram,u_bank5,u_arrays.g_half[1].u_time.u_macro,1,535.3,535.3,535.3,330.2,330.2,330.2
core_clk,port,u_bank6,core_clk,1,329.6,329.6,329.6,192.4,192.4,192.4
core_clk,flops,u_bank6,(own),1,557.0,557.0,557.0,334.9,334.9,334.9
core_clk,flops,u_bank6,u_ingress,640,555.4,565.0,559.8,332.2,340.5,336.3
core_clk,flops,u_bank6,u_issue,237,555.1,570.4,560.3,332.2,342.7,336.2
core_clk,flops,u_bank6,u_recall_buffer,2862,555.6,571.4,563.8,332.5,346.5,340.0
core_clk,flops,u_bank6,u_result,483,554.9,570.2,561.2,331.9,342.5,335.8
core_clk,flops,u_bank6,u_walk,444,555.5,567.8,557.6,333.2,340.1,335.2
core_clk,sram,u_bank6,u_arrays.g_half[0].u_tag.u_macro,1,534.3,534.3,534.3,320.4,320.4,320.4
core_clk,sram,u_bank6,u_arrays.g_half[0].u_time.u_macro,1,533.8,533.8,533.8,319.9,319.9,319.9
core_clk,sram,u_bank6,u_arrays.g_half[1].u_tag.u_macro,1,530.9,530.9,530.9,322.2,322.2,322.2
core_clk,sram,u_bank6,u_arrays.g_half[1].u_time.u_macro,1,530.0,530.0,530.0,321.4,321.4,321.4
core_clk,port,u_bank7,core_clk,1,320.9,320.9,320.9,188.5,188.5,188.5
core_clk,flops,u_bank7,(own),1,544.5,544.5,544.5,329.3,329.3,329.3
core_clk,flops,u_bank7,u_ingress,640,542.9,552.5,547.3,326.6,335.0,330.7
core_clk,flops,u_bank7,u_issue,237,542.5,557.8,547.8,326.6,337.2,330.7
core_clk,flops,u_bank7,u_recall_buffer,2862,543.1,558.8,551.3,326.9,340.9,334.4
core_clk,flops,u_bank7,u_result,483,542.4,557.6,548.7,326.3,336.9,330.2
core_clk,flops,u_bank7,u_walk,444,542.9,555.2,545.1,327.6,334.5,329.7
core_clk,sram,u_bank7,u_arrays.g_half[0].u_tag.u_macro,1,521.7,521.7,521.7,314.8,314.8,314.8
core_clk,sram,u_bank7,u_arrays.g_half[0].u_time.u_macro,1,521.2,521.2,521.2,314.3,314.3,314.3
core_clk,sram,u_bank7,u_arrays.g_half[1].u_tag.u_macro,1,518.3,518.3,518.3,316.6,316.6,316.6
core_clk,sram,u_bank7,u_arrays.g_half[1].u_time.u_macro,1,517.5,517.5,517.5,315.8,315.8,315.8
hclk,flops,top,u_core_reset_hclk,2,101.3,101.3,101.3,53.8,53.8,53.8
hclk,flops,top,u_hclk_reset,2,101.5,101.5,101.5,53.7,53.7,53.7
hclk,flops,top,u_register_port,94,100.4,101.9,101.1,52.5,54.2,53.4
