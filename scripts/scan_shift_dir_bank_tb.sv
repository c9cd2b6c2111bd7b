`timescale 1ns/10ps

module scan_shift_dir_bank_tb;

  logic clk = 0;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  // shift runs at 100 MHz
  always #5 clk = ~clk;

  dir_bank dut (
    .core_clk      (clk),
    .rst_n         (1'b1),
    .req_valid     (1'b0),
    .req_data      ('0),
    .req_credit    (),
    .wb_credit     (),
    .res_valid     (),
    .res_data      (),
    .res_credit    (1'b0),
    .recall_credit (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_driver #(
    .CHAINS (6)
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
