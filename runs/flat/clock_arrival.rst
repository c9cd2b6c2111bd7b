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
     - 380, 428, 416
     - 250, 288, 274
   * - ``core_clk``
     - u_bank0
     - port
     - 1
     - 206, 206, 206
     - 138, 138, 138
   * - ``core_clk``
     - u_bank0
     - flops
     - 4667
     - 388, 413, 400
     - 259, 281, 269
   * - ``core_clk``
     - u_bank0
     - sram
     - 4
     - 370, 374, 373
     - 249, 254, 252
   * - ``core_clk``
     - u_bank1
     - port
     - 1
     - 198, 198, 198
     - 136, 136, 136
   * - ``core_clk``
     - u_bank1
     - flops
     - 4667
     - 381, 406, 394
     - 257, 280, 268
   * - ``core_clk``
     - u_bank1
     - sram
     - 4
     - 363, 367, 366
     - 247, 252, 250
   * - ``core_clk``
     - u_bank2
     - port
     - 1
     - 209, 209, 209
     - 147, 147, 147
   * - ``core_clk``
     - u_bank2
     - flops
     - 4667
     - 393, 418, 406
     - 268, 291, 279
   * - ``core_clk``
     - u_bank2
     - sram
     - 4
     - 375, 379, 378
     - 259, 264, 261
   * - ``core_clk``
     - u_bank3
     - port
     - 1
     - 210, 210, 210
     - 149, 149, 149
   * - ``core_clk``
     - u_bank3
     - flops
     - 4667
     - 393, 418, 406
     - 270, 292, 281
   * - ``core_clk``
     - u_bank3
     - sram
     - 4
     - 375, 379, 378
     - 260, 265, 263
   * - ``core_clk``
     - u_bank4
     - port
     - 1
     - 197, 197, 197
     - 131, 131, 131
   * - ``core_clk``
     - u_bank4
     - flops
     - 4667
     - 379, 404, 392
     - 252, 274, 262
   * - ``core_clk``
     - u_bank4
     - sram
     - 4
     - 361, 365, 364
     - 242, 247, 245
   * - ``core_clk``
     - u_bank5
     - port
     - 1
     - 208, 208, 208
     - 147, 147, 147
   * - ``core_clk``
     - u_bank5
     - flops
     - 4667
     - 391, 416, 404
     - 268, 291, 279
   * - ``core_clk``
     - u_bank5
     - sram
     - 4
     - 373, 377, 376
     - 258, 264, 261
   * - ``core_clk``
     - u_bank6
     - port
     - 1
     - 208, 208, 208
     - 145, 145, 145
   * - ``core_clk``
     - u_bank6
     - flops
     - 4667
     - 391, 416, 403
     - 266, 288, 277
   * - ``core_clk``
     - u_bank6
     - sram
     - 4
     - 373, 377, 376
     - 256, 261, 259
   * - ``core_clk``
     - u_bank7
     - port
     - 1
     - 208, 208, 208
     - 147, 147, 147
   * - ``core_clk``
     - u_bank7
     - flops
     - 4667
     - 391, 417, 404
     - 268, 290, 278
   * - ``core_clk``
     - u_bank7
     - sram
     - 4
     - 373, 377, 376
     - 258, 263, 261
   * - ``hclk``
     - top
     - flops
     - 98
     - 78, 79, 79
     - 47, 48, 47
