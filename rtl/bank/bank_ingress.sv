module bank_ingress
  import boyle_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  req_valid,
  input  logic [LINK_REQ_W-1:0] req_data,
  output logic                  req_credit,
  output logic                  wb_credit,

  // slice time updates
  output logic                  ltime_load,
  output logic                  mtime_load,
  output logic                  lease_load,
  output logic [TIME_W-1:0]     update_time,

  // queue heads
  output logic                  request_valid,
  output link_req_t             request,
  input  logic                  request_pop,
  output logic                  writeback_valid,
  output link_req_t             writeback,
  input  logic                  writeback_pop
);

  // the kind field is left out of the queues, since only requests are queued
  localparam int ENTRY_W = LINK_REQ_W - 2;

  logic [1:0]         beat_kind;
  logic [1:0]         beat_op;
  logic               is_request;
  logic               is_writeback;
  logic [ENTRY_W-1:0] request_entry;
  logic [ENTRY_W-1:0] writeback_entry;

  assign beat_kind = req_data[LINK_REQ_W-1 -: 2];
  assign beat_op = req_data[LINK_REQ_W-4 -: 2];
  assign is_request = req_valid && beat_kind == LREQ_REQUEST;
  assign is_writeback = is_request && beat_op == BOP_WRITEBACK;

  // update beats are registered here and applied a cycle later, to keep the late link input short
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ltime_load <= 1'b0;
      mtime_load <= 1'b0;
      lease_load <= 1'b0;
    end else begin
      ltime_load <= req_valid && beat_kind == LREQ_LTIME;
      mtime_load <= req_valid && beat_kind == LREQ_MTIME;
      lease_load <= req_valid && beat_kind == LREQ_LEASE;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && beat_kind != LREQ_REQUEST) begin
      update_time <= req_data[VDIFF_W +: TIME_W];
    end
  end

  bank_queue #(
    .DEPTH (4),
    .WIDTH (ENTRY_W)
  ) u_request_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (is_request && !is_writeback),
    .push_data  (req_data[ENTRY_W-1:0]),
    .head_valid (request_valid),
    .head_data  (request_entry),
    .pop        (request_pop)
  );

  bank_queue #(
    .DEPTH (2),
    .WIDTH (ENTRY_W)
  ) u_writeback_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (is_writeback),
    .push_data  (req_data[ENTRY_W-1:0]),
    .head_valid (writeback_valid),
    .head_data  (writeback_entry),
    .pop        (writeback_pop)
  );

  assign request = {LREQ_REQUEST, request_entry};
  assign writeback = {LREQ_REQUEST, writeback_entry};

  // credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_credit <= 1'b0;
      wb_credit <= 1'b0;
    end else begin
      req_credit <= request_pop;
      wb_credit <= writeback_pop;
    end
  end

endmodule
