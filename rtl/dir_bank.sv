module dir_bank
  import boyle_pkg::*;
#(
  parameter int RECALL_DEPTH = 16
) (
  input  logic                  core_clk,
  input  logic                  rst_n,

  // request link
  input  logic                  req_valid,
  input  logic [LINK_REQ_W-1:0] req_data,
  output logic                  req_credit,
  output logic                  wb_credit,

  // result link
  output logic                  res_valid,
  output logic [LINK_RES_W-1:0] res_data,
  input  logic                  res_ready,
  input  logic                  recall_credit,

  // test
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
