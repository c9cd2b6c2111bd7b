.. list-table::
   :header-rows: 1

   * - clock
     - instance
     - sinks
     - count
     - SS min, max, mean (ps)
     - FF min, max, mean (ps)
   * - ``core_clk``
     - top
     - flops
     - 4555
     - 400, 441, 424
     - 261, 298, 281
   * - ``core_clk``
     - u_bank0
     - port
     - 1
     - 209, 209, 209
     - 140, 140, 140
   * - ``core_clk``
     - u_bank0
     - flops
     - 4667
     - 391, 416, 403
     - 261, 283, 272
   * - ``core_clk``
     - u_bank0
     - sram
     - 4
     - 373, 377, 376
     - 251, 256, 254
   * - ``core_clk``
     - u_bank1
     - port
     - 1
     - 213, 213, 213
     - 146, 146, 146
   * - ``core_clk``
     - u_bank1
     - flops
     - 4667
     - 395, 420, 407
     - 266, 288, 277
   * - ``core_clk``
     - u_bank1
     - sram
     - 4
     - 377, 381, 380
     - 256, 261, 259
   * - ``core_clk``
     - u_bank2
     - port
     - 1
     - 212, 212, 212
     - 147, 147, 147
   * - ``core_clk``
     - u_bank2
     - flops
     - 4667
     - 394, 419, 406
     - 268, 290, 278
   * - ``core_clk``
     - u_bank2
     - sram
     - 4
     - 376, 380, 379
     - 258, 263, 260
   * - ``core_clk``
     - u_bank3
     - port
     - 1
     - 208, 208, 208
     - 146, 146, 146
   * - ``core_clk``
     - u_bank3
     - flops
     - 4667
     - 390, 415, 402
     - 267, 289, 277
   * - ``core_clk``
     - u_bank3
     - sram
     - 4
     - 372, 376, 374
     - 257, 262, 260
   * - ``core_clk``
     - u_bank4
     - port
     - 1
     - 217, 217, 217
     - 145, 145, 145
   * - ``core_clk``
     - u_bank4
     - flops
     - 4667
     - 398, 424, 411
     - 266, 288, 276
   * - ``core_clk``
     - u_bank4
     - sram
     - 4
     - 380, 384, 383
     - 256, 261, 258
   * - ``core_clk``
     - u_bank5
     - port
     - 1
     - 213, 213, 213
     - 150, 150, 150
   * - ``core_clk``
     - u_bank5
     - flops
     - 4667
     - 395, 420, 408
     - 271, 293, 281
   * - ``core_clk``
     - u_bank5
     - sram
     - 4
     - 377, 381, 380
     - 261, 266, 264
   * - ``core_clk``
     - u_bank6
     - port
     - 1
     - 214, 214, 214
     - 149, 149, 149
   * - ``core_clk``
     - u_bank6
     - flops
     - 4667
     - 397, 423, 410
     - 271, 293, 281
   * - ``core_clk``
     - u_bank6
     - sram
     - 4
     - 380, 383, 382
     - 261, 266, 264
   * - ``core_clk``
     - u_bank7
     - port
     - 1
     - 213, 213, 213
     - 150, 150, 150
   * - ``core_clk``
     - u_bank7
     - flops
     - 4667
     - 395, 421, 408
     - 271, 294, 282
   * - ``core_clk``
     - u_bank7
     - sram
     - 4
     - 378, 381, 380
     - 262, 266, 264
   * - ``hclk``
     - top
     - flops
     - 98
     - 71, 74, 72
     - 44, 46, 45
