module bank_result
  import boyle_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // beats of one lookup, taken at the write edge
  input  logic                  push_first,
  input  logic [LINK_RES_W-1:0] first_beat,
  input  logic                  push_second,
  input  logic [LINK_RES_W-1:0] second_beat,
  input  logic                  parity_report,
  input  logic [SET_W-1:0]      parity_set,
  input  logic [WAY_W-1:0]      parity_way,
  input  logic [TAG_W-1:0]      parity_tag,

  // beats of their own
  input  logic                  recall_valid,
  input  link_recall_t          recall,
  output logic                  recall_sent,
  input  logic                  recall_credit,
  input  logic                  mts_beat_due,
  input  logic [TIME_W-1:0]     mts,
  input  logic                  walking,
  output logic                  mts_beat_sent,

  input  logic                  lookup_busy,
  output logic                  result_room,

  output logic                  res_valid,
  output logic [LINK_RES_W-1:0] res_data,
  input  logic                  res_credit
);

  localparam int DEPTH = 4;
  localparam int CREDIT_W = $clog2(RESULT_CREDITS + 1);

  logic [LINK_RES_W-1:0] entry [DEPTH];
  logic [2:0]            added;
  logic [1:0]            head;
  logic [1:0]            tail;
  logic [1:0]            tail_second;
  logic [2:0]            count;
  logic                  pop;
  logic [1:0]            credits;
  logic                  recall_credit_q;
  logic [CREDIT_W-1:0]   result_credits;
  logic                  result_credit_q;
  logic                  direct;
  logic                  lead_push;
  logic [LINK_RES_W-1:0] lead_beat;
  logic                  ring_first;
  logic                  send;
  logic                  report_valid;
  logic [SET_W-1:0]      report_set;
  logic [WAY_W-1:0]      report_way;
  logic [TAG_W-1:0]      report_tag;
  logic                  side_push;
  logic                  parity_sent;
  logic [LINK_RES_W-1:0] side_beat;
  link_command_t         parity_beat;
  link_mts_t             mts_beat;

  // the first beat of a cycle goes straight to the output register when nothing waits and a credit is in hand
  assign direct = count == '0 && result_credits != '0;
  assign lead_push = push_first || side_push;
  assign lead_beat = push_first ? first_beat : side_beat;
  assign ring_first = lead_push && !direct;
  assign pop = count != '0 && result_credits != '0;
  assign send = pop || (direct && lead_push);
  assign added = {2'b00, ring_first} + {2'b00, push_second};

  // beats of their own take cycles without a lookup write
  always_comb begin
    parity_beat = '0;
    parity_beat.kind = LRES_PARITY;
    parity_beat.set = report_set;
    parity_beat.way = report_way;
    parity_beat.tag = report_tag;
    mts_beat = '0;
    mts_beat.kind = LRES_MTS;
    mts_beat.mts = mts;
    mts_beat.walk_active = walking;
  end

  always_comb begin
    recall_sent = 1'b0;
    parity_sent = 1'b0;
    mts_beat_sent = 1'b0;
    side_beat = mts_beat;
    if (!lookup_busy && count != 3'(DEPTH)) begin
      if (recall_valid && credits != '0) begin
        recall_sent = 1'b1;
        side_beat = recall;
      end else if (report_valid) begin
        parity_sent = 1'b1;
        side_beat = parity_beat;
      end else if (mts_beat_due) begin
        mts_beat_sent = 1'b1;
        side_beat = mts_beat;
      end
    end
  end

  assign side_push = recall_sent || parity_sent || mts_beat_sent;

  // a lookup starts with at most one beat waiting, and a beat of its own may join it in that
  // cycle, so its write cycle never waits
  assign result_room = count <= 3'd1 && !report_valid;

  // output queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= pop ? count + added - 3'd1 : count + added;
    end
  end

  // ring of waiting beats
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head + {1'b0, pop};
      tail <= tail + added[1:0];
    end
  end

  assign tail_second = tail + 2'd1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (ring_first && tail == 2'(i)) begin
        entry[i] <= lead_beat;
      end else if (push_second && (direct ? tail : tail_second) == 2'(i)) begin
        entry[i] <= second_beat;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (direct || pop) begin
      res_data <= direct ? lead_beat : entry[head];
    end
  end

  // credit pulses are registered at the boundary
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recall_credit_q <= 1'b0;
      result_credit_q <= 1'b0;
    end else begin
      recall_credit_q <= recall_credit;
      result_credit_q <= res_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 2'd1;
      result_credits <= CREDIT_W'(RESULT_CREDITS);
    end else begin
      credits <= credits + {1'b0, recall_credit_q} - {1'b0, recall_sent};
      result_credits <= result_credits + CREDIT_W'(result_credit_q) - CREDIT_W'(send);
    end
  end

  // parity reports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_valid <= 1'b0;
    end else if (parity_report) begin
      report_valid <= 1'b1;
    end else if (parity_sent) begin
      report_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (parity_report) begin
      report_set <= parity_set;
      report_way <= parity_way;
      report_tag <= parity_tag;
    end
  end

endmodule
