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
     - 394, 439, 423
     - 257, 295, 280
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
     - 215, 215, 215
     - 147, 147, 147
   * - ``core_clk``
     - u_bank1
     - flops
     - 4667
     - 396, 421, 409
     - 267, 290, 278
   * - ``core_clk``
     - u_bank1
     - sram
     - 4
     - 378, 382, 381
     - 257, 262, 260
   * - ``core_clk``
     - u_bank2
     - port
     - 1
     - 211, 211, 211
     - 146, 146, 146
   * - ``core_clk``
     - u_bank2
     - flops
     - 4667
     - 393, 418, 406
     - 267, 289, 277
   * - ``core_clk``
     - u_bank2
     - sram
     - 4
     - 375, 379, 378
     - 257, 262, 260
   * - ``core_clk``
     - u_bank3
     - port
     - 1
     - 207, 207, 207
     - 145, 145, 145
   * - ``core_clk``
     - u_bank3
     - flops
     - 4667
     - 388, 414, 401
     - 266, 288, 276
   * - ``core_clk``
     - u_bank3
     - sram
     - 4
     - 370, 374, 373
     - 256, 261, 259
   * - ``core_clk``
     - u_bank4
     - port
     - 1
     - 215, 215, 215
     - 144, 144, 144
   * - ``core_clk``
     - u_bank4
     - flops
     - 4667
     - 397, 422, 409
     - 265, 287, 275
   * - ``core_clk``
     - u_bank4
     - sram
     - 4
     - 379, 383, 382
     - 255, 260, 258
   * - ``core_clk``
     - u_bank5
     - port
     - 1
     - 208, 208, 208
     - 146, 146, 146
   * - ``core_clk``
     - u_bank5
     - flops
     - 4667
     - 390, 415, 403
     - 267, 289, 277
   * - ``core_clk``
     - u_bank5
     - sram
     - 4
     - 372, 376, 375
     - 257, 262, 260
   * - ``core_clk``
     - u_bank6
     - port
     - 1
     - 216, 216, 216
     - 151, 151, 151
   * - ``core_clk``
     - u_bank6
     - flops
     - 4667
     - 399, 425, 412
     - 273, 295, 283
   * - ``core_clk``
     - u_bank6
     - sram
     - 4
     - 381, 385, 384
     - 263, 268, 266
   * - ``core_clk``
     - u_bank7
     - port
     - 1
     - 211, 211, 211
     - 149, 149, 149
   * - ``core_clk``
     - u_bank7
     - flops
     - 4667
     - 394, 419, 406
     - 270, 292, 281
   * - ``core_clk``
     - u_bank7
     - sram
     - 4
     - 376, 380, 379
     - 260, 265, 263
   * - ``hclk``
     - top
     - flops
     - 98
     - 71, 73, 72
     - 44, 46, 45
