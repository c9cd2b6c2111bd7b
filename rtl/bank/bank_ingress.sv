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

  logic                  beat_valid;
  logic [LINK_REQ_W-1:0] beat;
  logic [1:0]            beat_kind;
  logic [1:0]            beat_op;
  logic                  beat_request;
  logic                  beat_writeback;
  logic                  request_queued;
  logic [ENTRY_W-1:0]    request_entry;
  logic                  writeback_queued;
  logic [ENTRY_W-1:0]    writeback_entry;

  // link register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat <= req_data;
  end

  assign beat_kind = beat[LINK_REQ_W-1 -: 2];
  assign beat_op = beat[LINK_REQ_W-4 -: 2];
  assign beat_request = beat_valid && beat_kind == LREQ_REQUEST && beat_op != BOP_WRITEBACK;
  assign beat_writeback = beat_valid && beat_kind == LREQ_REQUEST && beat_op == BOP_WRITEBACK;

  // update beats
  assign ltime_load = beat_valid && beat_kind == LREQ_LTIME;
  assign mtime_load = beat_valid && beat_kind == LREQ_MTIME;
  assign lease_load = beat_valid && beat_kind == LREQ_LEASE;
  assign update_time = beat[VDIFF_W +: TIME_W];

  // a beat goes straight to the lookup when its queue is empty, and is queued only if not taken
  bank_queue #(
    .DEPTH (4),
    .WIDTH (ENTRY_W)
  ) u_request_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (beat_request && (request_queued || !request_pop)),
    .push_data  (beat[ENTRY_W-1:0]),
    .head_valid (request_queued),
    .head_data  (request_entry),
    .pop        (request_pop && request_queued)
  );

  bank_queue #(
    .DEPTH (2),
    .WIDTH (ENTRY_W)
  ) u_writeback_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (beat_writeback && (writeback_queued || !writeback_pop)),
    .push_data  (beat[ENTRY_W-1:0]),
    .head_valid (writeback_queued),
    .head_data  (writeback_entry),
    .pop        (writeback_pop && writeback_queued)
  );

  assign request_valid = request_queued || beat_request;
  assign request = {LREQ_REQUEST, request_queued ? request_entry : beat[ENTRY_W-1:0]};
  assign writeback_valid = writeback_queued || beat_writeback;
  assign writeback = {LREQ_REQUEST, writeback_queued ? writeback_entry : beat[ENTRY_W-1:0]};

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
