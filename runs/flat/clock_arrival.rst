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
     - 487, 606, 556
     - 258, 357, 314
   * - ``core_clk``
     - u_bank0
     - port
     - 1
     - 316, 316, 316
     - 170, 170, 170
   * - ``core_clk``
     - u_bank0
     - flops
     - 4667
     - 536, 553, 544
     - 307, 321, 313
   * - ``core_clk``
     - u_bank0
     - sram
     - 4
     - 512, 516, 514
     - 294, 297, 296
   * - ``core_clk``
     - u_bank1
     - port
     - 1
     - 319, 319, 319
     - 177, 177, 177
   * - ``core_clk``
     - u_bank1
     - flops
     - 4667
     - 541, 558, 548
     - 315, 329, 321
   * - ``core_clk``
     - u_bank1
     - sram
     - 4
     - 516, 520, 518
     - 303, 305, 304
   * - ``core_clk``
     - u_bank2
     - port
     - 1
     - 301, 301, 301
     - 173, 173, 173
   * - ``core_clk``
     - u_bank2
     - flops
     - 4667
     - 524, 540, 531
     - 311, 326, 318
   * - ``core_clk``
     - u_bank2
     - sram
     - 4
     - 499, 503, 501
     - 299, 302, 300
   * - ``core_clk``
     - u_bank3
     - port
     - 1
     - 333, 333, 333
     - 193, 193, 193
   * - ``core_clk``
     - u_bank3
     - flops
     - 4667
     - 554, 570, 561
     - 330, 345, 337
   * - ``core_clk``
     - u_bank3
     - sram
     - 4
     - 529, 533, 531
     - 318, 321, 319
   * - ``core_clk``
     - u_bank4
     - port
     - 1
     - 330, 330, 330
     - 182, 182, 182
   * - ``core_clk``
     - u_bank4
     - flops
     - 4667
     - 557, 573, 564
     - 322, 337, 329
   * - ``core_clk``
     - u_bank4
     - sram
     - 4
     - 532, 536, 534
     - 310, 312, 311
   * - ``core_clk``
     - u_bank5
     - port
     - 1
     - 320, 320, 320
     - 189, 189, 189
   * - ``core_clk``
     - u_bank5
     - flops
     - 4667
     - 542, 558, 549
     - 326, 341, 333
   * - ``core_clk``
     - u_bank5
     - sram
     - 4
     - 517, 521, 519
     - 314, 317, 315
   * - ``core_clk``
     - u_bank6
     - port
     - 1
     - 336, 336, 336
     - 197, 197, 197
   * - ``core_clk``
     - u_bank6
     - flops
     - 4667
     - 562, 578, 569
     - 337, 352, 343
   * - ``core_clk``
     - u_bank6
     - sram
     - 4
     - 537, 541, 539
     - 325, 327, 326
   * - ``core_clk``
     - u_bank7
     - port
     - 1
     - 343, 343, 343
     - 205, 205, 205
   * - ``core_clk``
     - u_bank7
     - flops
     - 4667
     - 564, 581, 572
     - 343, 357, 349
   * - ``core_clk``
     - u_bank7
     - sram
     - 4
     - 540, 544, 542
     - 331, 333, 332
   * - ``hclk``
     - top
     - flops
     - 98
     - 107, 109, 108
     - 56, 58, 56
