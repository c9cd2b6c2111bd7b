run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,slvt_pct
dir_bank-r1,dir_bank,bf7a383+edits,3_place,-306.3,-129222.2,-8.6,,,3165.2,20771,47.6,13.2
dir_bank-r2,dir_bank,bf7a383+edits,3_place,-60.2,-6196.3,-4.8,,,3215.7,21337,48.4,21.4
dir_bank-r3,dir_bank,bf7a383,3_place,-97.4,-12351.6,-8.0,,,3218.3,21214,51.5,19.6
dir_bank-r4,dir_bank,bf7a383,4_cts,-125.6,-14813.5,5.0,,,3362.4,22617,53.8,20.5
dir_bank-r4,dir_bank,bf7a383,5_route,-114.1,-13374.5,7.0,28,0,3380.1,22835,54.1,20.3
boyle_dir-r1,boyle_dir,26a75cb,3_place,-415.1,-89084.0,-0.8,,,2545.8,19119,3.0,5.9
boyle_dir-r2,boyle_dir,26a75cb,3_place,-531.7,-10211.7,-0.9,28930,,2552.0,19271,3.0,7.8
boyle_dir-r3,boyle_dir,26a75cb,4_cts,-12.9,-20.1,5.5,,,2751.5,20922,3.2,7.2
boyle_dir-r4,boyle_dir,26a75cb,3_place,-712.7,-142984.6,0.1,48904,,3098.1,24786,3.7,6.5
dir_bank-r5,dir_bank,fc0bf67,3_place,-2.3,-5.9,18.8,,,3782.5,23434,51.3,22.0
dir_bank-r5,dir_bank,fc0bf67,4_cts,23.6,0.0,9.9,,,3947.7,25217,53.6,15.2
dir_bank-r5,dir_bank,fc0bf67,5_route,18.4,0.0,10.3,71,0,4013.7,25996,54.5,14.8
dir_bank-r5,dir_bank,fc0bf67,6_final,32.9,0.0,8.9,71,0,4013.7,25996,54.5,14.8
boyle_dir-r5,boyle_dir,3ba400e,3_place,-942.1,-269697.1,14.6,161469,,3827.5,27908,14.4,12.1
boyle_dir-r5,boyle_dir,3ba400e,4_cts,-99.6,-4101.3,2.8,,,3905.8,27855,14.7,12.7
boyle_dir-r6,boyle_dir,a47ebf6,3_place,63.6,0.0,1.8,5,,3282.4,21562,9.8,7.4
boyle_dir-r6,boyle_dir,a47ebf6,4_cts,4.1,0.0,-3.0,,,4115.7,29658,12.3,8.7
dir_bank-r6,dir_bank,38743d3,3_place,52.1,0.0,16.1,,,3707.4,23223,50.3,23.1
dir_bank-r6,dir_bank,38743d3,4_cts,28.7,0.0,10.0,,,3819.6,23445,51.8,11.6
dir_bank-r6,dir_bank,38743d3,5_route,6.3,0.0,10.6,48,0,3815.1,23520,51.8,9.9
dir_bank-r6,dir_bank,38743d3,6_final,27.3,0.0,6.7,48,0,3815.1,23520,51.8,9.9
boyle_dir-r7,boyle_dir,43ff2be,3_place,38.2,0.0,1.8,8,,3300.9,22532,9.8,4.4
boyle_dir-r7,boyle_dir,43ff2be,4_cts,21.1,0.0,5.5,1,,3638.5,24998,10.8,8.1
boyle_dir-r7,boyle_dir,43ff2be,5_route,-108.5,-118.9,5.4,1,0,3980.3,27689,11.8,8.5
boyle_dir-r7,boyle_dir,43ff2be,6_final,66.0,0.0,5.1,1,0,3980.3,27689,11.8,8.5
boyle_dir-r7b,boyle_dir,43ff2be,6_final,87.7,0.0,1.2,2,0,3885.5,27035,11.6,10.0
boyle_dir-r8,boyle_dir,43ff2be,5_route,22.8,0.0,6.3,,0,3983.5,27655,11.9,10.2
boyle_dir-r8,boyle_dir,43ff2be,6_final,54.1,0.0,7.7,,0,4020.0,28137,12.0,10.0
dir_bank-r7,dir_bank,38743d3,3_place,46.3,0.0,18.0,,,3744.4,23502,53.3,26.6
dir_bank-r7,dir_bank,38743d3,4_cts,39.4,0.0,10.0,,,3802.1,24021,54.1,21.5
dir_bank-r7,dir_bank,38743d3,5_route,10.7,0.0,10.0,12,0,3808.4,24124,54.2,21.2
dir_bank-r7,dir_bank,38743d3,6_final,20.0,0.0,11.8,12,0,3826.2,24368,54.5,21.0
boyle_dir-r9,boyle_dir,43ff2be,3_place,,,,33857,,,,,
boyle_dir-r10,boyle_dir,43ff2be,3_place,104.9,0.0,12.2,24,,3345.9,23005,11.9,7.3
boyle_dir-r10,boyle_dir,43ff2be,4_cts,19.4,0.0,5.3,,,3788.4,25672,13.4,10.8
boyle_dir-r10,boyle_dir,43ff2be,5_route,-161.2,-25373.2,5.9,259,0,4729.8,37282,16.8,18.2
boyle_dir-r10,boyle_dir,43ff2be,6_final,41.5,0.0,8.3,259,0,4754.7,37622,16.9,18.0
boyle_dir-r11,boyle_dir,43ff2be,3_place,-25.6,-45.7,9.0,0,,3536.9,24998,12.5,5.2
boyle_dir-r11,boyle_dir,43ff2be,4_cts,8.5,0.0,5.3,,,3775.7,25510,13.4,11.2
boyle_dir-r11,boyle_dir,43ff2be,5_route,29.1,0.0,5.9,52,0,4709.6,36424,16.7,15.0
boyle_dir-r11,boyle_dir,43ff2be,6_final,65.6,0.0,7.2,52,0,4717.4,36530,16.7,15.0
boyle_dir-r12a,boyle_dir,43ff2be,3_place,9.6,0.0,9.0,179253,,3462.0,24436,16.0,8.2
boyle_dir-r12b,boyle_dir,43ff2be,3_place,-147.6,-922.9,9.5,161880,,3695.4,27305,17.1,11.7
boyle_dir-r13,boyle_dir,43ff2be,3_place,68.6,0.0,11.0,64,,3338.5,22664,11.8,4.5
boyle_dir-r13,boyle_dir,43ff2be,6_final,55.3,0.0,8.2,,0,4713.0,36140,16.7,14.8
boyle_dir-r14,boyle_dir,43ff2be,3_place,68.6,0.0,11.0,64,,3338.5,22664,11.8,4.5
boyle_dir-r14,boyle_dir,43ff2be,4_cts,59.3,0.0,5.5,,,3716.2,24967,13.2,10.2
boyle_dir-r14,boyle_dir,43ff2be,5_route,9.4,0.0,4.3,804,0,4509.4,33564,16.0,14.9
boyle_dir-r14,boyle_dir,43ff2be,6_final,63.5,0.0,5.2,,0,4509.8,33569,16.0,14.9
boyle_dir-r15,boyle_dir,43ff2be,3_place,69.2,0.0,12.3,1282,,3313.7,22773,11.7,4.9
boyle_dir-r15,boyle_dir,43ff2be,6_final,50.0,0.0,5.1,,0,4563.7,34822,16.2,18.6
boyle_dir-r16,boyle_dir,43ff2be,3_place,69.2,0.0,12.3,1282,,3313.7,22773,11.7,4.9
boyle_dir-r16,boyle_dir,43ff2be,4_cts,8.2,0.0,5.2,,,3750.4,24696,13.3,10.8
boyle_dir-r16,boyle_dir,43ff2be,5_route,30.8,0.0,5.1,6288,0,4498.0,33476,15.9,15.4
boyle_dir-r16,boyle_dir,43ff2be,6_final,53.0,0.0,6.3,,0,4498.6,33484,15.9,15.4
boyle_dir-r17,boyle_dir,43ff2be,3_place,69.2,0.0,12.3,1282,,3313.7,22773,11.7,4.9
boyle_dir-r17,boyle_dir,43ff2be,4_cts,32.9,0.0,13.2,,,3765.4,24879,13.3,10.7
boyle_dir-r17,boyle_dir,43ff2be,5_route,7.7,0.0,13.1,2471,0,4554.6,34688,16.1,17.8
boyle_dir-r17,boyle_dir,43ff2be,6_final,64.9,0.0,13.1,,0,4556.8,34718,16.2,17.8
dir_bank-r8,dir_bank,43ff2be+spine12_links,3_place,60.4,0.0,15.7,,,3710.9,23146,52.5,21.1
dir_bank-r8,dir_bank,43ff2be+spine12_links,4_cts,33.4,0.0,10.0,,,3760.6,23400,53.2,17.0
dir_bank-r8,dir_bank,43ff2be+spine12_links,5_route,14.1,0.0,10.2,,0,3769.0,23467,53.3,15.5
dir_bank-r8,dir_bank,43ff2be+spine12_links,6_final,23.5,0.0,12.7,,0,3784.4,23679,53.5,15.3
boyle_dir-r18,boyle_dir,43ff2be+spine12_links,3_place,-48.2,-1598.5,11.4,75874,,3001.8,21199,13.9,10.8
boyle_dir-r19,boyle_dir,43ff2be,3_place,-105.5,-231.1,12.0,681,,3322.9,23571,11.8,5.7
boyle_dir-r19,boyle_dir,43ff2be,4_cts,37.0,0.0,13.1,,,3715.0,25337,13.2,12.9
boyle_dir-r19,boyle_dir,43ff2be,5_route,-72.7,-148.6,13.4,571,0,3765.8,25367,13.3,12.4
boyle_dir-r19,boyle_dir,43ff2be,6_final,57.6,0.0,13.1,,0,3850.3,26113,13.6,12.0
boyle_dir-eco1,boyle_dir,43ff2be+eco1,7_eco,57.2,0.0,13.0,,0,3891.0,26520,13.8,11.9
boyle_dir-eco1,boyle_dir,43ff2be+eco1,6_final,57.0,0.0,13.0,,0,3891.0,26520,13.8,11.9
boyle_dir-eco2,boyle_dir,43ff2be+eco1+eco2,7_eco,57.2,0.0,13.0,,0,3894.7,26577,13.8,11.9
boyle_dir-eco2,boyle_dir,43ff2be+eco1+eco2,6_final,57.0,0.0,13.0,,0,3894.7,26577,13.8,11.9
dir_bank_900-r1,dir_bank,38743d3,6_final,-119.0,-46966.0,,,,3826.2,24368,54.5,21.0
boyle_dir_900-r1,boyle_dir,43ff2be+eco1+eco2,6_final,-119.0,-325795.3,,,,3894.7,26577,13.8,11.9
dir_bank_900-r2,dir_bank,38743d3,3_place,36.4,0.0,14.5,,,3844.7,24836,54.7,24.4
dir_bank_900-r2,dir_bank,38743d3,4_cts,10.8,0.0,10.0,,,3888.9,25046,55.3,19.9
dir_bank_900-r2,dir_bank,38743d3,5_route,14.9,0.0,10.0,49,0,3890.6,25086,55.4,19.8
dir_bank_900-r2,dir_bank,38743d3,6_final,25.0,0.0,12.8,49,0,3900.4,25220,55.5,19.7
boyle_dir_900-r2,boyle_dir,43ff2be+eco1+eco2,3_place,67.6,0.0,9.7,,,3336.1,23491,11.8,7.3
boyle_dir_900-r2,boyle_dir,43ff2be+eco1+eco2,4_cts,-22.2,-22.2,13.0,,,3725.7,25071,13.2,12.9
boyle_dir_900-r2,boyle_dir,43ff2be+eco1+eco2,5_route,-22.0,-22.0,12.9,1213,0,3735.6,25119,13.2,14.9
boyle_dir_900-r2,boyle_dir,43ff2be+eco1+eco2,6_final,8.9,0.0,12.5,,0,3814.7,25802,13.5,14.5
boyle_dir_900-r3,boyle_dir,43ff2be+eco1+eco2,6_final,8.3,0.0,13.0,,0,3816.7,25834,13.5,14.5
boyle_dir_900-r4,boyle_dir,43ff2be+eco1+eco2,3_place,38.1,0.0,9.6,,,3330.7,23374,11.8,6.7
boyle_dir_900-r4,boyle_dir,43ff2be+eco1+eco2,4_cts,-16.4,-16.4,13.1,,,3691.0,25135,13.1,12.9
boyle_dir_900-r4,boyle_dir,43ff2be+eco1+eco2,5_route,-124.1,-223.3,12.9,1340,0,3709.8,25162,13.1,15.2
boyle_dir_900-r4,boyle_dir,43ff2be+eco1+eco2,6_final,12.2,0.0,13.2,,0,3789.7,25882,13.4,14.8
dir_bank-r8,dir_bank,6f24806,3_place,55.6,0.0,13.3,,,3833.8,24175,54.6,18.2
dir_bank-r8,dir_bank,6f24806,4_cts,18.2,0.0,9.9,,,3899.8,24598,55.5,13.8
dir_bank-r8,dir_bank,6f24806,5_route,11.4,0.0,10.3,0,0,3904.9,24669,55.6,13.0
dir_bank-r8,dir_bank,6f24806,6_final,25.3,0.0,12.5,,0,3921.3,24895,55.8,12.9
boyle_dir-r20,boyle_dir,6f24806,3_place,25.4,0.0,8.1,,,3380.3,23770,12.0,5.4
boyle_dir-r20,boyle_dir,6f24806,4_cts,56.4,0.0,13.0,,,3722.7,25337,13.2,9.8
boyle_dir-r20,boyle_dir,6f24806,5_route,-138.2,-310.6,13.0,6162,0,3801.5,25417,13.5,10.8
boyle_dir-r20,boyle_dir,6f24806,6_final,26.1,0.0,13.3,,0,3890.9,26184,13.8,10.4
dir_bank_900-r3,dir_bank,6f24806,3_place,43.4,0.0,16.6,,,4054.0,26542,57.7,30.2
dir_bank_900-r3,dir_bank,6f24806,4_cts,25.1,0.0,10.1,,,4087.3,26927,58.2,24.9
dir_bank_900-r3,dir_bank,6f24806,5_route,9.8,0.0,10.0,0,0,4090.1,26992,58.2,23.7
dir_bank_900-r3,dir_bank,6f24806,6_final,20.0,0.0,11.4,,0,4107.0,27223,58.4,23.5
boyle_dir_900-r5,boyle_dir,eb77f8d,3_place,-77.1,-1220.8,8.2,,,3426.9,24642,12.1,8.1
boyle_dir_900-r5,boyle_dir,eb77f8d,4_cts,-9.8,-17.8,13.1,,,3735.5,26056,13.2,12.3
boyle_dir_900-r5,boyle_dir,eb77f8d,5_route,-4.3,-4.9,13.2,50,0,3737.0,26010,13.2,12.6
boyle_dir_900-r5,boyle_dir,eb77f8d,6_final,15.9,0.0,12.7,,0,3811.2,26664,13.5,12.3
boyle_dir-r21,boyle_dir,3bd4004,3_place,6.3,0.0,10.5,,,3437.3,24612,12.2,5.8
boyle_dir-r21,boyle_dir,3bd4004,4_cts,39.4,0.0,13.1,,,3803.9,26332,13.5,9.4
boyle_dir-r21,boyle_dir,3bd4004,5_route,-77.7,-77.7,11.6,2758,0,3863.2,26440,13.7,10.1
boyle_dir-r21,boyle_dir,3bd4004,6_final,57.5,0.0,12.9,,0,3945.8,27215,14.0,9.9
boyle_dir_900-r6,boyle_dir,2615164,6_final,-17.6,-17.6,13.0,,0,,27321,,12.8
boyle_dir_900-r7,boyle_dir,3bd4004,3_place,-35.8,-46.7,8.7,,,3435.5,24370,12.2,6.2
boyle_dir_900-r7,boyle_dir,3bd4004,4_cts,19.2,0.0,13.1,,,3740.4,25799,13.3,11.9
boyle_dir_900-r7,boyle_dir,3bd4004,5_route,-157.2,-710.3,12.9,3941,0,3766.2,25731,13.3,11.5
boyle_dir_900-r7,boyle_dir,3bd4004,6_final,38.2,0.0,13.1,,0,3831.4,26319,13.6,11.2
boyle_dir-r22,boyle_dir,3bd4004,3_place,6.3,0.0,10.5,,,3437.3,24612,12.2,5.8
boyle_dir-r22,boyle_dir,3bd4004,4_cts,42.1,0.0,13.1,,,3759.5,26141,13.3,12.1
boyle_dir-r22,boyle_dir,3bd4004,5_route,-23.0,-23.0,12.9,3853,0,3801.8,26194,13.5,12.3
boyle_dir-r22,boyle_dir,3bd4004,6_final,107.0,0.0,13.5,,0,3871.0,26797,13.7,12.0
boyle_dir_900-r8,boyle_dir,3bd4004,3_place,-35.8,-46.7,8.7,,,3435.5,24370,12.2,6.2
boyle_dir_900-r8,boyle_dir,3bd4004,4_cts,7.5,0.0,13.0,,,3790.9,26062,13.4,10.1
boyle_dir_900-r8,boyle_dir,3bd4004,5_route,-175.5,-1656.5,12.9,1423,0,3806.0,26168,13.5,10.5
boyle_dir_900-r8,boyle_dir,3bd4004,6_final,3.1,0.0,13.1,,0,3867.9,26700,13.7,10.3
