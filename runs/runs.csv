run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,slvt_pct
dir_bank-r1,dir_bank,bf7a383+edits,3_place,-306.3,-129222.2,-8.6,,,3165.2,20771,47.6,13.2
dir_bank-r2,dir_bank,bf7a383+edits,3_place,-60.2,-6196.3,-4.8,,,3215.7,21337,48.4,21.4
dir_bank-r3,dir_bank,bf7a383,3_place,-97.4,-12351.6,-8.0,,,3218.3,21214,51.5,19.6
dir_bank-r4,dir_bank,bf7a383,4_cts,-125.6,-14813.5,5.0,,,3362.4,22617,53.8,20.5
dir_bank-r4,dir_bank,bf7a383,5_route,-114.1,-13374.5,7.0,28,0,3380.1,22835,54.1,20.3
