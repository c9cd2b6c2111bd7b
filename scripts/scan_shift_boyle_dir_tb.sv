`timescale 1ns/10ps

module scan_shift_boyle_dir_tb;

  logic clk = 0;
  logic [55:0] scan_in;
  logic [55:0] scan_out;

  // both clocks shift at 100 MHz, and no chain mixes them
  always #5 clk = ~clk;

  boyle_dir dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .xrq0_valid    (1'b0),
    .xrq0_ready    (),
    .xrq0_data     ('0),
    .xrq1_valid    (1'b0),
    .xrq1_ready    (),
    .xrq1_data     ('0),
    .xrs0_valid    (),
    .xrs0_ready    (1'b0),
    .xrs0_data     (),
    .xrs1_valid    (),
    .xrs1_ready    (1'b0),
    .xrs1_data     (),
    .dac_valid     (),
    .dac_ready     (1'b0),
    .dac_data      (),
    .orc_valid     (),
    .orc_ready     (1'b0),
    .orc_data      (),
    .hclk          (clk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .slice_id      ('0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_driver #(
    .CHAINS (56)
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
