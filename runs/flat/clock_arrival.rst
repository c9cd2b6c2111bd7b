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
     - 381, 430, 415
     - 256, 300, 281
   * - ``core_clk``
     - u_bank0
     - port
     - 1
     - 202, 202, 202
     - 134, 134, 134
   * - ``core_clk``
     - u_bank0
     - flops
     - 4667
     - 384, 409, 397
     - 255, 277, 265
   * - ``core_clk``
     - u_bank0
     - sram
     - 4
     - 366, 370, 369
     - 245, 250, 248
   * - ``core_clk``
     - u_bank1
     - port
     - 1
     - 212, 212, 212
     - 145, 145, 145
   * - ``core_clk``
     - u_bank1
     - flops
     - 4667
     - 393, 419, 406
     - 265, 287, 276
   * - ``core_clk``
     - u_bank1
     - sram
     - 4
     - 376, 379, 378
     - 255, 260, 258
   * - ``core_clk``
     - u_bank2
     - port
     - 1
     - 214, 214, 214
     - 148, 148, 148
   * - ``core_clk``
     - u_bank2
     - flops
     - 4667
     - 396, 421, 408
     - 268, 290, 279
   * - ``core_clk``
     - u_bank2
     - sram
     - 4
     - 378, 382, 381
     - 258, 263, 261
   * - ``core_clk``
     - u_bank3
     - port
     - 1
     - 213, 213, 213
     - 149, 149, 149
   * - ``core_clk``
     - u_bank3
     - flops
     - 4667
     - 394, 420, 407
     - 270, 292, 280
   * - ``core_clk``
     - u_bank3
     - sram
     - 4
     - 376, 380, 379
     - 260, 265, 263
   * - ``core_clk``
     - u_bank4
     - port
     - 1
     - 199, 199, 199
     - 133, 133, 133
   * - ``core_clk``
     - u_bank4
     - flops
     - 4667
     - 380, 406, 393
     - 254, 276, 264
   * - ``core_clk``
     - u_bank4
     - sram
     - 4
     - 363, 366, 365
     - 244, 249, 247
   * - ``core_clk``
     - u_bank5
     - port
     - 1
     - 206, 206, 206
     - 145, 145, 145
   * - ``core_clk``
     - u_bank5
     - flops
     - 4667
     - 388, 413, 400
     - 265, 288, 276
   * - ``core_clk``
     - u_bank5
     - sram
     - 4
     - 370, 374, 373
     - 256, 261, 258
   * - ``core_clk``
     - u_bank6
     - port
     - 1
     - 208, 208, 208
     - 144, 144, 144
   * - ``core_clk``
     - u_bank6
     - flops
     - 4667
     - 390, 416, 403
     - 265, 288, 276
   * - ``core_clk``
     - u_bank6
     - sram
     - 4
     - 373, 376, 375
     - 255, 260, 258
   * - ``core_clk``
     - u_bank7
     - port
     - 1
     - 207, 207, 207
     - 146, 146, 146
   * - ``core_clk``
     - u_bank7
     - flops
     - 4667
     - 389, 414, 402
     - 266, 289, 277
   * - ``core_clk``
     - u_bank7
     - sram
     - 4
     - 371, 375, 374
     - 256, 261, 259
   * - ``hclk``
     - top
     - flops
     - 98
     - 70, 72, 71
     - 43, 45, 44
