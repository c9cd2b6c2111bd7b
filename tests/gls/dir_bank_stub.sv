// the partitions take no part in a register access, so they hold their outputs low
module dir_bank (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [90:0] req_data,
  output logic        req_credit,
  output logic        wb_credit,
  output logic        res_valid,
  output logic [86:0] res_data,
  input  logic        res_credit,
  input  logic        recall_credit,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  assign req_credit = 1'b0;
  assign wb_credit = 1'b0;
  assign res_valid = 1'b0;
  assign res_data = '0;
  assign scan_out = '0;

endmodule
