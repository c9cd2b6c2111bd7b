module request_dispatch
  import boyle_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [1:0]                           head_valid,
  input  logic [1:0][REQ_W-1:0]                head_data,
  output logic [1:0]                           head_taken,
  output logic [1:0]                           pts_valid,
  output logic [1:0][TIME_W-1:0]               pts,

  input  logic                                 ltime_send,
  input  logic                                 mtime_send,
  input  logic                                 lease_send,
  input  logic [TIME_W-1:0]                    ltime,
  input  logic [TIME_W-1:0]                    mtime,
  input  logic [OFFSET_W-1:0]                  lease,
  output logic                                 updates_idle,

  input  logic [BANKS-1:0]                     req_credit,
  input  logic [BANKS-1:0]                     wb_credit,
  output logic [BANKS-1:0]                     link_valid,
  output logic [BANKS-1:0][LINK_REQ_W-1:0]     link_data
);

  // request channel decode
  xreq_t             request [2];
  line_t             line [2];
  logic [1:0][BANK_W-1:0] target;
  logic [1:0]        is_writeback;
  logic [1:0]        eligible;
  logic              conflict;
  logic              channel_one_first;
  link_req_t         request_beat [2];

  // bank state
  logic [2:0]        req_credits [BANKS];
  logic [1:0]        wb_credits [BANKS];
  logic [BANKS-1:0]  req_available;
  logic [BANKS-1:0]  wb_available;
  logic [BANKS-1:0]  ltime_pending;
  logic [BANKS-1:0]  mtime_pending;
  logic [BANKS-1:0]  lease_pending;
  logic [BANKS-1:0]  grant_zero;
  logic [BANKS-1:0]  grant_one;
  logic [BANKS-1:0]  send_mtime;
  logic [BANKS-1:0]  send_lease;
  logic [BANKS-1:0]  send_ltime;
  logic [BANKS-1:0]  load;
  logic [BANKS-1:0]  req_credit_seen;
  logic [BANKS-1:0]  wb_credit_seen;

  link_req_t         update_beat [BANKS];

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    assign request[channel] = head_data[channel];
    assign line[channel] = request[channel].line;
    assign target[channel] = bank_hash(request[channel].line);
    assign is_writeback[channel] = request[channel].op == XOP_WRITEBACK;

    assign eligible[channel] = head_valid[channel]
                               && (is_writeback[channel] ? wb_available[target[channel]]
                                                         : req_available[target[channel]]);

    always_comb begin
      request_beat[channel] = '0;
      request_beat[channel].kind = LREQ_REQUEST;
      request_beat[channel].channel = 1'(channel);
      request_beat[channel].core = request[channel].core;
      request_beat[channel].txn = request[channel].txn;
      request_beat[channel].tag = line[channel].tag;
      request_beat[channel].set = line[channel].set;
      request_beat[channel].pts = request[channel].pts;
      request_beat[channel].vdiff = request[channel].vdiff;
      case (request[channel].op)
        XOP_READ:      request_beat[channel].op = BOP_READ;
        XOP_WRITE:     request_beat[channel].op = BOP_WRITE;
        XOP_WRITEBACK: request_beat[channel].op = BOP_WRITEBACK;
        default:       request_beat[channel].op = BOP_ILLEGAL;
      endcase
    end

    // reserved opcodes leave LTIME alone
    assign pts_valid[channel] = head_taken[channel] && (request[channel].op <= XOP_WRITEBACK);
    assign pts[channel] = request[channel].pts;
  end

  // same-bank conflict: channel 0 first, then alternate
  assign conflict = eligible[0] && eligible[1] && (target[0] == target[1]);
  assign head_taken[0] = eligible[0] && !(conflict && channel_one_first);
  assign head_taken[1] = eligible[1] && !(conflict && !channel_one_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_one_first <= 1'b0;
    end else if (conflict) begin
      channel_one_first <= !channel_one_first;
    end
  end

  assign updates_idle = !(|mtime_pending) && !(|lease_pending);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic gated_clk;

    assign grant_zero[bank] = head_taken[0] && (target[0] == BANK_W'(bank));
    assign grant_one[bank] = head_taken[1] && (target[1] == BANK_W'(bank));

    // update beats fill cycles that carry no request
    assign send_mtime[bank] = !grant_zero[bank] && !grant_one[bank] && mtime_pending[bank];
    assign send_lease[bank] = !grant_zero[bank] && !grant_one[bank] && !mtime_pending[bank] && lease_pending[bank];
    assign send_ltime[bank] = !grant_zero[bank] && !grant_one[bank] && !mtime_pending[bank] && !lease_pending[bank]
                              && ltime_pending[bank];
    assign load[bank] = grant_zero[bank] || grant_one[bank] || mtime_pending[bank] || lease_pending[bank]
                        || ltime_pending[bank];

    assign req_available[bank] = req_credits[bank] != '0;
    assign wb_available[bank] = wb_credits[bank] != '0;

    always_comb begin
      update_beat[bank] = '0;
      if (send_mtime[bank]) begin
        update_beat[bank].kind = LREQ_MTIME;
        update_beat[bank].pts = mtime;
      end else if (send_lease[bank]) begin
        update_beat[bank].kind = LREQ_LEASE;
        update_beat[bank].pts = TIME_W'(lease);
      end else begin
        update_beat[bank].kind = LREQ_LTIME;
        update_beat[bank].pts = ltime;
      end
    end

    // credits come back across the channel, so they are registered before the count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_credit_seen[bank] <= 1'b0;
        wb_credit_seen[bank] <= 1'b0;
        req_credits[bank] <= 3'd4;
        wb_credits[bank] <= 2'd2;
      end else begin
        req_credit_seen[bank] <= req_credit[bank];
        wb_credit_seen[bank] <= wb_credit[bank];
        req_credits[bank] <= req_credits[bank] + {2'b00, req_credit_seen[bank]}
                             - {2'b00, (grant_zero[bank] && !is_writeback[0]) || (grant_one[bank] && !is_writeback[1])};
        wb_credits[bank] <= wb_credits[bank] + {1'b0, wb_credit_seen[bank]}
                            - {1'b0, (grant_zero[bank] && is_writeback[0]) || (grant_one[bank] && is_writeback[1])};
      end
    end

    // a change seen in the cycle its beat leaves keeps the flag for one more beat
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mtime_pending[bank] <= 1'b0;
        lease_pending[bank] <= 1'b0;
        ltime_pending[bank] <= 1'b0;
      end else begin
        mtime_pending[bank] <= mtime_send || (mtime_pending[bank] && !send_mtime[bank]);
        lease_pending[bank] <= lease_send || (lease_pending[bank] && !send_lease[bank]);
        ltime_pending[bank] <= ltime_send || (ltime_pending[bank] && !send_ltime[bank]);
      end
    end

    // hash register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_valid[bank] <= 1'b0;
      end else begin
        link_valid[bank] <= load[bank];
      end
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load[bank]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (grant_zero[bank]) begin
        link_data[bank] <= request_beat[0];
      end else if (grant_one[bank]) begin
        link_data[bank] <= request_beat[1];
      end else begin
        link_data[bank] <= update_beat[bank];
      end
    end
  end

endmodule
