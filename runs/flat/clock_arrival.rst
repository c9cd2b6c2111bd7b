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
     - 4589
     - 381, 429, 418
     - 251, 289, 275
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
     - 388, 414, 401
     - 259, 281, 270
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
     - 199, 199, 199
     - 137, 137, 137
   * - ``core_clk``
     - u_bank1
     - flops
     - 4667
     - 382, 407, 395
     - 258, 280, 268
   * - ``core_clk``
     - u_bank1
     - sram
     - 4
     - 364, 368, 367
     - 248, 253, 251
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
     - 393, 419, 406
     - 269, 291, 279
   * - ``core_clk``
     - u_bank2
     - sram
     - 4
     - 375, 379, 378
     - 259, 264, 262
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
     - 393, 419, 406
     - 270, 293, 281
   * - ``core_clk``
     - u_bank3
     - sram
     - 4
     - 375, 379, 378
     - 260, 266, 263
   * - ``core_clk``
     - u_bank4
     - port
     - 1
     - 198, 198, 198
     - 132, 132, 132
   * - ``core_clk``
     - u_bank4
     - flops
     - 4667
     - 379, 405, 392
     - 252, 274, 263
   * - ``core_clk``
     - u_bank4
     - sram
     - 4
     - 362, 365, 364
     - 242, 247, 245
   * - ``core_clk``
     - u_bank5
     - port
     - 1
     - 210, 210, 210
     - 148, 148, 148
   * - ``core_clk``
     - u_bank5
     - flops
     - 4667
     - 392, 418, 405
     - 269, 292, 280
   * - ``core_clk``
     - u_bank5
     - sram
     - 4
     - 374, 378, 377
     - 260, 265, 262
   * - ``core_clk``
     - u_bank6
     - port
     - 1
     - 210, 210, 210
     - 146, 146, 146
   * - ``core_clk``
     - u_bank6
     - flops
     - 4667
     - 393, 418, 405
     - 268, 290, 278
   * - ``core_clk``
     - u_bank6
     - sram
     - 4
     - 375, 379, 378
     - 258, 263, 261
   * - ``core_clk``
     - u_bank7
     - port
     - 1
     - 210, 210, 210
     - 148, 148, 148
   * - ``core_clk``
     - u_bank7
     - flops
     - 4667
     - 393, 418, 405
     - 269, 291, 279
   * - ``core_clk``
     - u_bank7
     - sram
     - 4
     - 375, 378, 377
     - 259, 264, 262
   * - ``hclk``
     - top
     - flops
     - 98
     - 78, 79, 79
     - 47, 48, 47
