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
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                  bank_req_valid [WAYS];
  logic [LINK_REQ_W-1:0] bank_req_data [WAYS];
  logic                  bank_req_credit [WAYS];
  logic                  bank_wb_credit [WAYS];
  logic                  bank_res_valid [WAYS];
  logic [LINK_RES_W-1:0] bank_res_data [WAYS];
  logic                  bank_res_credit [WAYS];
  logic                  bank_recall_credit [WAYS];
  logic                  core_rst_n_sync;
  logic                  hclk_rst_n_sync;
  logic                  port_rst_n;
  logic                  core_ready_hclk;

  localparam int BANKS = 8;

  // request side
  logic [1:0]                        ports_accepted;
  logic [1:0]                        head_valid;
  logic [1:0][REQ_W-1:0]             head_data;
  logic [1:0]                        head_taken;
  logic [1:0]                        head_refused;
  logic [1:0]                        dispatch_valid;
  logic [1:0]                        dispatch_taken;
  logic [1:0]                        refusal_valid;
  logic [1:0]                        refusal_taken;
  logic [1:0]                        pts_valid;
  logic [1:0][TIME_W-1:0]            head_pts;
  logic                              updates_idle;
  logic [BANKS-1:0]                  link_req_valid;
  logic [BANKS-1:0][LINK_REQ_W-1:0]  link_req_data;
  logic [BANKS-1:0]                  link_req_credit;
  logic [BANKS-1:0]                  link_wb_credit;

  // return side
  logic [BANKS-1:0]                  link_res_valid;
  logic [BANKS-1:0][LINK_RES_W-1:0]  link_res_data;
  logic [BANKS-1:0]                  link_res_credit;
  logic [BANKS-1:0]                  link_recall_credit;
  logic [BANKS-1:0]                  return_valid;
  logic [BANKS-1:0][LINK_RES_W-1:0]  return_data;
  logic [BANKS-1:0][TIME_W-1:0]      return_rts;
  logic [BANKS-1:0]                  return_pop;
  logic [1:0]                        response_space;
  logic [1:0]                        response_push;
  logic [1:0][REQ_W-1:0]             response_data;
  logic [1:0]                        response_tag;
  logic [1:0]                        response_valid;
  logic                              command_held;
  logic                              command_valid;
  logic                              recall_valid;
  logic [1:0]                        retry_sent;
  logic                              command_space;
  logic                              command_push;
  logic [39:0]                       command_data;
  logic [BANKS-1:0]                  holding_free;
  logic [BANKS-1:0]                  recall_load;
  logic                              recall_space;
  logic                              recall_push;
  logic [47:0]                       recall_data;
  logic                              mts_valid;
  logic [TIME_W-1:0]                 mts;
  logic [BANKS-1:0]                  mts_bank;
  logic                              walk_active;
  logic                              parity_seen;

  // slice time and registers
  logic [TIME_W-1:0]                 ltime;
  logic [TIME_W-1:0]                 mtime;
  logic                              ltime_send;
  logic                              mtime_send;
  logic                              lease_send;
  logic                              mtime_write;
  logic [TIME_W-1:0]                 mtime_value;
  logic [OFFSET_W-1:0]               lease;
  logic                              enable;
  logic                              clear_done;
  logic                              broadcast;
  logic                              ports_open;
  logic                              refusing;
  logic                              register_request;
  logic [3:0]                        register_index;
  logic                              register_write;
  logic [31:0]                       register_wdata;
  logic                              register_acknowledge;
  logic [31:0]                       register_rdata;
  logic                              register_reset_pending;
  logic                              register_reset_seen;

  // the top's own chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // a reset of its own for the port gates, so the outputs see a short path and not the reset tree
  reset_sync u_port_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hclk_rst_n_sync)
  );

  // the register port sees a core reset at once, however short, and until the core side is out of it
  reset_sync u_core_reset_hclk (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_ready_hclk)
  );

  // request ingress
  request_ingress u_ingress0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .port_enable (port_rst_n),
    .open       (ports_open),
    .refusing   (refusing),
    .port_valid (xrq0_valid),
    .port_ready (xrq0_ready),
    .port_data  (xrq0_data),
    .accepted   (ports_accepted[0]),
    .head_valid (head_valid[0]),
    .head_data  (head_data[0]),
    .head_refused (head_refused[0]),
    .head_taken (head_taken[0])
  );

  request_ingress u_ingress1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .port_enable (port_rst_n),
    .open       (ports_open),
    .refusing   (refusing),
    .port_valid (xrq1_valid),
    .port_ready (xrq1_ready),
    .port_data  (xrq1_data),
    .accepted   (ports_accepted[1]),
    .head_valid (head_valid[1]),
    .head_data  (head_data[1]),
    .head_refused (head_refused[1]),
    .head_taken (head_taken[1])
  );

  // READ and WRITE taken on closed ports are answered RETRY at the return side, and reach no bank
  assign dispatch_valid = head_valid & ~head_refused;
  assign refusal_valid = head_valid & head_refused;
  assign head_taken = dispatch_taken | refusal_taken;

  // dispatch
  request_dispatch #(
    .BANKS (BANKS)
  ) u_dispatch (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .head_valid   (dispatch_valid),
    .head_data    (head_data),
    .head_taken   (dispatch_taken),
    .pts_valid    (pts_valid),
    .pts          (head_pts),
    .ltime_send   (ltime_send),
    .mtime_send   (mtime_send || broadcast),
    .lease_send   (lease_send || broadcast),
    .ltime        (ltime),
    .mtime        (mtime),
    .lease        (lease),
    .updates_idle (updates_idle),
    .req_credit   (link_req_credit),
    .wb_credit    (link_wb_credit),
    .link_valid   (link_req_valid),
    .link_data    (link_req_data)
  );

  // bank links
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_link
    assign bank_req_valid[bank] = link_req_valid[bank];
    assign bank_req_data[bank] = link_req_data[bank];
    assign link_req_credit[bank] = bank_req_credit[bank];
    assign link_wb_credit[bank] = bank_wb_credit[bank];
    assign link_res_valid[bank] = bank_res_valid[bank];
    assign link_res_data[bank] = bank_res_data[bank];
    assign bank_res_credit[bank] = link_res_credit[bank];
    assign bank_recall_credit[bank] = link_recall_credit[bank];

    return_buffer u_return (
      .clk        (core_clk),
      .rst_n      (core_rst_n_sync),
      .scan_en    (scan_en),
      .link_valid (link_res_valid[bank]),
      .link_data  (link_res_data[bank]),
      .link_credit (link_res_credit[bank]),
      .head_valid (return_valid[bank]),
      .head_data  (return_data[bank]),
      .head_rts   (return_rts[bank]),
      .pop        (return_pop[bank])
    );
  end

  // return
  return_select #(
    .BANKS (BANKS)
  ) u_return_select (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .head_valid     (return_valid),
    .head_data      (return_data),
    .head_rts       (return_rts),
    .pop            (return_pop),
    .response_space (response_space),
    .response_push  (response_push),
    .response_data  (response_data),
    .response_tag   (response_tag),
    .retry_sent     (retry_sent),
    .refusal_valid  (refusal_valid),
    .refusal_data   (head_data),
    .refusal_taken  (refusal_taken),
    .command_space  (command_space),
    .command_push   (command_push),
    .command_data   (command_data),
    .holding_free   (holding_free),
    .recall_load    (recall_load),
    .mts_valid      (mts_valid),
    .mts            (mts),
    .mts_bank       (mts_bank),
    .walk_active    (walk_active),
    .parity_seen    (parity_seen)
  );

  // a response with data waits while its command is queued behind a stalled one
  output_queue #(
    .WIDTH (REQ_W)
  ) u_response0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .scan_en   (scan_en),
    .push      (response_push[0]),
    .push_data (response_data[0]),
    .push_tag  (response_tag[0]),
    .hold      (command_held),
    .space     (response_space[0]),
    .held      (),
    .out_valid (response_valid[0]),
    .out_ready (xrs0_ready),
    .out_data  (xrs0_data)
  );

  output_queue #(
    .WIDTH (REQ_W)
  ) u_response1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .scan_en   (scan_en),
    .push      (response_push[1]),
    .push_data (response_data[1]),
    .push_tag  (response_tag[1]),
    .hold      (command_held),
    .space     (response_space[1]),
    .held      (),
    .out_valid (response_valid[1]),
    .out_ready (xrs1_ready),
    .out_data  (xrs1_data)
  );

  output_queue #(
    .WIDTH (40)
  ) u_command (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .scan_en   (scan_en),
    .push      (command_push),
    .push_data (command_data),
    .push_tag  (1'b0),
    .hold      (1'b0),
    .space     (command_space),
    .held      (command_held),
    .out_valid (command_valid),
    .out_ready (dac_ready),
    .out_data  (dac_data)
  );

  // valid outputs drop with the reset itself, before the next edge
  assign xrs0_valid = response_valid[0] && port_rst_n;
  assign xrs1_valid = response_valid[1] && port_rst_n;
  assign dac_valid = command_valid && port_rst_n;

  // owner recall
  recall_select #(
    .BANKS (BANKS)
  ) u_recall (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .slice_id      (slice_id),
    .load          (recall_load),
    .load_data     (return_data),
    .holding_free  (holding_free),
    .recall_credit (link_recall_credit),
    .queue_space   (recall_space),
    .queue_push    (recall_push),
    .queue_data    (recall_data)
  );

  output_queue #(
    .WIDTH (48)
  ) u_recall_out (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .scan_en   (scan_en),
    .push      (recall_push),
    .push_data (recall_data),
    .push_tag  (1'b0),
    .hold      (1'b0),
    .space     (recall_space),
    .held      (),
    .out_valid (recall_valid),
    .out_ready (orc_ready),
    .out_data  (orc_data)
  );

  assign orc_valid = recall_valid && port_rst_n;

  // slice time
  slice_time u_slice_time (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .pts_valid   (pts_valid),
    .pts         (head_pts),
    .mts_valid   (mts_valid),
    .mts         (mts),
    .write_valid (mtime_write),
    .write_time  (mtime_value),
    .enable      (enable),
    .ltime       (ltime),
    .mtime       (mtime),
    .ltime_send  (ltime_send),
    .mtime_send  (mtime_send)
  );

  request_gate #(
    .BANKS (BANKS)
  ) u_gate (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .enable       (enable),
    .mts_bank     (mts_bank),
    .updates_idle (updates_idle),
    .clear_done   (clear_done),
    .broadcast    (broadcast),
    .ports_open   (ports_open),
    .refusing     (refusing)
  );

  // register port
  register_port #(
    .RECALL_DEPTH (RECALL_DEPTH)
  ) u_register_port (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst_n         (hclk_rst_n_sync),
    .core_in_reset (!core_ready_hclk),
    .slice_id      (slice_id),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .request       (register_request),
    .request_index (register_index),
    .request_write (register_write),
    .request_wdata (register_wdata),
    .acknowledge   (register_acknowledge),
    .response_data (register_rdata),
    .core_reset_pending (register_reset_pending),
    .core_reset_seen    (register_reset_seen)
  );

  register_file u_register_file (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .request          (register_request),
    .request_index    (register_index),
    .request_write    (register_write),
    .request_wdata    (register_wdata),
    .acknowledge      (register_acknowledge),
    .response_data    (register_rdata),
    .reset_pending    (register_reset_pending),
    .reset_seen       (register_reset_seen),
    .ltime            (ltime),
    .mtime            (mtime),
    .clear_done       (clear_done),
    .walk_active      (walk_active),
    .ports_open       (ports_open),
    .request_accepted (ports_accepted),
    .retry_sent       (retry_sent),
    .parity_seen      (parity_seen),
    .recall_sent      (orc_valid && orc_ready),
    .enable           (enable),
    .lease            (lease),
    .lease_send       (lease_send),
    .mtime_write      (mtime_write),
    .mtime_value      (mtime_value)
  );

  dir_bank u_bank0 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .req_valid     (bank_req_valid[0]),
    .req_data      (bank_req_data[0]),
    .req_credit    (bank_req_credit[0]),
    .wb_credit     (bank_wb_credit[0]),
    .res_valid     (bank_res_valid[0]),
    .res_data      (bank_res_data[0]),
    .res_credit    (bank_res_credit[0]),
    .recall_credit (bank_recall_credit[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:8]),
    .scan_out      (scan_out[13:8])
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
    .res_credit    (bank_res_credit[1]),
    .recall_credit (bank_recall_credit[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:14]),
    .scan_out      (scan_out[19:14])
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
    .res_credit    (bank_res_credit[2]),
    .recall_credit (bank_recall_credit[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[25:20]),
    .scan_out      (scan_out[25:20])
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
    .res_credit    (bank_res_credit[3]),
    .recall_credit (bank_recall_credit[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:26]),
    .scan_out      (scan_out[31:26])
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
    .res_credit    (bank_res_credit[4]),
    .recall_credit (bank_recall_credit[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[37:32]),
    .scan_out      (scan_out[37:32])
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
    .res_credit    (bank_res_credit[5]),
    .recall_credit (bank_recall_credit[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[43:38]),
    .scan_out      (scan_out[43:38])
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
    .res_credit    (bank_res_credit[6]),
    .recall_credit (bank_recall_credit[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[49:44]),
    .scan_out      (scan_out[49:44])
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
    .res_credit    (bank_res_credit[7]),
    .recall_credit (bank_recall_credit[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:50]),
    .scan_out      (scan_out[55:50])
  );

endmodule
