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
     - 517, 631, 563
     - 274, 365, 320
   * - ``core_clk``
     - u_bank0
     - port
     - 1
     - 317, 317, 317
     - 170, 170, 170
   * - ``core_clk``
     - u_bank0
     - flops
     - 4667
     - 538, 554, 545
     - 307, 322, 314
   * - ``core_clk``
     - u_bank0
     - sram
     - 4
     - 513, 517, 515
     - 295, 297, 296
   * - ``core_clk``
     - u_bank1
     - port
     - 1
     - 333, 333, 333
     - 185, 185, 185
   * - ``core_clk``
     - u_bank1
     - flops
     - 4667
     - 555, 571, 562
     - 324, 338, 330
   * - ``core_clk``
     - u_bank1
     - sram
     - 4
     - 530, 534, 532
     - 312, 314, 313
   * - ``core_clk``
     - u_bank2
     - port
     - 1
     - 298, 298, 298
     - 170, 170, 170
   * - ``core_clk``
     - u_bank2
     - flops
     - 4667
     - 519, 535, 526
     - 308, 323, 315
   * - ``core_clk``
     - u_bank2
     - sram
     - 4
     - 494, 498, 496
     - 296, 299, 297
   * - ``core_clk``
     - u_bank3
     - port
     - 1
     - 300, 300, 300
     - 175, 175, 175
   * - ``core_clk``
     - u_bank3
     - flops
     - 4667
     - 521, 538, 529
     - 312, 327, 319
   * - ``core_clk``
     - u_bank3
     - sram
     - 4
     - 496, 501, 499
     - 300, 303, 301
   * - ``core_clk``
     - u_bank4
     - port
     - 1
     - 301, 301, 301
     - 166, 166, 166
   * - ``core_clk``
     - u_bank4
     - flops
     - 4667
     - 527, 544, 534
     - 306, 320, 312
   * - ``core_clk``
     - u_bank4
     - sram
     - 4
     - 502, 506, 504
     - 294, 296, 295
   * - ``core_clk``
     - u_bank5
     - port
     - 1
     - 338, 338, 338
     - 203, 203, 203
   * - ``core_clk``
     - u_bank5
     - flops
     - 4667
     - 560, 577, 568
     - 341, 355, 347
   * - ``core_clk``
     - u_bank5
     - sram
     - 4
     - 535, 540, 537
     - 329, 331, 330
   * - ``core_clk``
     - u_bank6
     - port
     - 1
     - 330, 330, 330
     - 192, 192, 192
   * - ``core_clk``
     - u_bank6
     - flops
     - 4667
     - 555, 571, 562
     - 332, 346, 338
   * - ``core_clk``
     - u_bank6
     - sram
     - 4
     - 530, 534, 532
     - 320, 322, 321
   * - ``core_clk``
     - u_bank7
     - port
     - 1
     - 321, 321, 321
     - 188, 188, 188
   * - ``core_clk``
     - u_bank7
     - flops
     - 4667
     - 542, 559, 550
     - 326, 341, 333
   * - ``core_clk``
     - u_bank7
     - sram
     - 4
     - 518, 522, 520
     - 314, 317, 315
   * - ``hclk``
     - top
     - flops
     - 98
     - 100, 102, 101
     - 52, 54, 53
