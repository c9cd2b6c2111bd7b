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
     - 395, 437, 425
     - 266, 308, 287
   * - ``core_clk``
     - u_bank0
     - port
     - 1
     - 209, 209, 209
     - 139, 139, 139
   * - ``core_clk``
     - u_bank0
     - flops
     - 4667
     - 389, 414, 402
     - 259, 281, 269
   * - ``core_clk``
     - u_bank0
     - sram
     - 4
     - 371, 375, 374
     - 249, 254, 252
   * - ``core_clk``
     - u_bank1
     - port
     - 1
     - 217, 217, 217
     - 148, 148, 148
   * - ``core_clk``
     - u_bank1
     - flops
     - 4667
     - 398, 423, 410
     - 268, 290, 279
   * - ``core_clk``
     - u_bank1
     - sram
     - 4
     - 380, 384, 383
     - 258, 263, 261
   * - ``core_clk``
     - u_bank2
     - port
     - 1
     - 199, 199, 199
     - 138, 138, 138
   * - ``core_clk``
     - u_bank2
     - flops
     - 4667
     - 380, 406, 393
     - 258, 280, 269
   * - ``core_clk``
     - u_bank2
     - sram
     - 4
     - 363, 366, 365
     - 248, 253, 251
   * - ``core_clk``
     - u_bank3
     - port
     - 1
     - 212, 212, 212
     - 148, 148, 148
   * - ``core_clk``
     - u_bank3
     - flops
     - 4667
     - 394, 419, 407
     - 269, 291, 279
   * - ``core_clk``
     - u_bank3
     - sram
     - 4
     - 376, 380, 379
     - 259, 264, 262
   * - ``core_clk``
     - u_bank4
     - port
     - 1
     - 205, 205, 205
     - 138, 138, 138
   * - ``core_clk``
     - u_bank4
     - flops
     - 4667
     - 388, 413, 400
     - 259, 282, 270
   * - ``core_clk``
     - u_bank4
     - sram
     - 4
     - 370, 374, 373
     - 250, 254, 252
   * - ``core_clk``
     - u_bank5
     - port
     - 1
     - 217, 217, 217
     - 154, 154, 154
   * - ``core_clk``
     - u_bank5
     - flops
     - 4667
     - 399, 424, 412
     - 275, 298, 286
   * - ``core_clk``
     - u_bank5
     - sram
     - 4
     - 381, 385, 384
     - 265, 270, 268
   * - ``core_clk``
     - u_bank6
     - port
     - 1
     - 222, 222, 222
     - 156, 156, 156
   * - ``core_clk``
     - u_bank6
     - flops
     - 4667
     - 406, 431, 418
     - 278, 300, 288
   * - ``core_clk``
     - u_bank6
     - sram
     - 4
     - 388, 392, 391
     - 268, 273, 271
   * - ``core_clk``
     - u_bank7
     - port
     - 1
     - 210, 210, 210
     - 147, 147, 147
   * - ``core_clk``
     - u_bank7
     - flops
     - 4667
     - 392, 417, 404
     - 268, 290, 278
   * - ``core_clk``
     - u_bank7
     - sram
     - 4
     - 374, 378, 376
     - 258, 263, 261
   * - ``hclk``
     - top
     - flops
     - 98
     - 67, 69, 68
     - 41, 43, 42
