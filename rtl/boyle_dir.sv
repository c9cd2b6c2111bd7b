module boyle_dir
  import boyle_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // request channels
  input  logic         xrq0_valid,
  output logic         xrq0_ready,
  input  logic [95:0]  xrq0_data,
  input  logic         xrq1_valid,
  output logic         xrq1_ready,
  input  logic [95:0]  xrq1_data,

  // response channels
  output logic         xrs0_valid,
  input  logic         xrs0_ready,
  output logic [95:0]  xrs0_data,
  output logic         xrs1_valid,
  input  logic         xrs1_ready,
  output logic [95:0]  xrs1_data,

  // data-array commands
  output logic         dac_valid,
  input  logic         dac_ready,
  output logic [39:0]  dac_data,

  // owner recall
  output logic         orc_valid,
  input  logic         orc_ready,
  output logic [47:0]  orc_data,

  // register port
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic [3:0]   slice_id,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic                  bank_req_valid [WAYS];
  logic [LINK_REQ_W-1:0] bank_req_data [WAYS];
  logic                  bank_req_credit [WAYS];
  logic                  bank_wb_credit [WAYS];
  logic                  bank_res_valid [WAYS];
  logic [LINK_RES_W-1:0] bank_res_data [WAYS];
  logic                  bank_res_ready [WAYS];
  logic                  bank_recall_credit [WAYS];
  logic                  core_rst_n_sync;

  // top chains 0 to 3 are stitched after placement
  assign scan_out[3:0] = '0;

  dir_bank u_bank0 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .req_valid     (bank_req_valid[0]),
    .req_data      (bank_req_data[0]),
    .req_credit    (bank_req_credit[0]),
    .wb_credit     (bank_wb_credit[0]),
    .res_valid     (bank_res_valid[0]),
    .res_data      (bank_res_data[0]),
    .res_ready     (bank_res_ready[0]),
    .recall_credit (bank_recall_credit[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  dir_bank u_bank1 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .req_valid     (bank_req_valid[1]),
    .req_data      (bank_req_data[1]),
    .req_credit    (bank_req_credit[1]),
    .wb_credit     (bank_wb_credit[1]),
    .res_valid     (bank_res_valid[1]),
    .res_data      (bank_res_data[1]),
    .res_ready     (bank_res_ready[1]),
    .recall_credit (bank_recall_credit[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  dir_bank u_bank2 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .req_valid     (bank_req_valid[2]),
    .req_data      (bank_req_data[2]),
    .req_credit    (bank_req_credit[2]),
    .wb_credit     (bank_wb_credit[2]),
    .res_valid     (bank_res_valid[2]),
    .res_data      (bank_res_data[2]),
    .res_ready     (bank_res_ready[2]),
    .recall_credit (bank_recall_credit[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  dir_bank u_bank3 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .req_valid     (bank_req_valid[3]),
    .req_data      (bank_req_data[3]),
    .req_credit    (bank_req_credit[3]),
    .wb_credit     (bank_wb_credit[3]),
    .res_valid     (bank_res_valid[3]),
    .res_data      (bank_res_data[3]),
    .res_ready     (bank_res_ready[3]),
    .recall_credit (bank_recall_credit[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  dir_bank u_bank4 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .req_valid     (bank_req_valid[4]),
    .req_data      (bank_req_data[4]),
    .req_credit    (bank_req_credit[4]),
    .wb_credit     (bank_wb_credit[4]),
    .res_valid     (bank_res_valid[4]),
    .res_data      (bank_res_data[4]),
    .res_ready     (bank_res_ready[4]),
    .recall_credit (bank_recall_credit[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  dir_bank u_bank5 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .req_valid     (bank_req_valid[5]),
    .req_data      (bank_req_data[5]),
    .req_credit    (bank_req_credit[5]),
    .wb_credit     (bank_wb_credit[5]),
    .res_valid     (bank_res_valid[5]),
    .res_data      (bank_res_data[5]),
    .res_ready     (bank_res_ready[5]),
    .recall_credit (bank_recall_credit[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  dir_bank u_bank6 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .req_valid     (bank_req_valid[6]),
    .req_data      (bank_req_data[6]),
    .req_credit    (bank_req_credit[6]),
    .wb_credit     (bank_wb_credit[6]),
    .res_valid     (bank_res_valid[6]),
    .res_data      (bank_res_data[6]),
    .res_ready     (bank_res_ready[6]),
    .recall_credit (bank_recall_credit[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  dir_bank u_bank7 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .req_valid     (bank_req_valid[7]),
    .req_data      (bank_req_data[7]),
    .req_credit    (bank_req_credit[7]),
    .wb_credit     (bank_wb_credit[7]),
    .res_valid     (bank_res_valid[7]),
    .res_data      (bank_res_data[7]),
    .res_ready     (bank_res_ready[7]),
    .recall_credit (bank_recall_credit[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[35:32]),
    .scan_out      (scan_out[35:32])
  );

endmodule
