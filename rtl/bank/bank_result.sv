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
  input  logic                  res_ready
);

  localparam int DEPTH = 4;

  logic [LINK_RES_W-1:0] entry [DEPTH];
  logic [2:0]            added;
  logic [1:0]            head;
  logic [1:0]            tail;
  logic [1:0]            tail_second;
  logic [2:0]            count;
  logic                  pop;
  logic [1:0]            credits;
  logic                  report_valid;
  logic [SET_W-1:0]      report_set;
  logic [WAY_W-1:0]      report_way;
  logic [TAG_W-1:0]      report_tag;
  logic                  side_push;
  logic                  parity_sent;
  logic [LINK_RES_W-1:0] side_beat;
  link_command_t         parity_beat;
  link_mts_t             mts_beat;

  assign pop = count != '0 && res_ready;
  assign added = {2'b00, push_first || side_push} + {2'b00, push_second};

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
  // cycle, so its write cycle never waits. res_ready is left out because it arrives late.
  assign result_room = count <= 3'd1 && !report_valid;

  // output queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= pop ? count + added - 3'd1 : count + added;
    end
  end

  // a ring of four beats, so that res_ready, which arrives late, moves only the head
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
      if ((push_first || side_push) && tail == 2'(i)) begin
        entry[i] <= push_first ? first_beat : side_beat;
      end else if (push_second && tail_second == 2'(i)) begin
        entry[i] <= second_beat;
      end
    end
  end

  assign res_valid = count != '0;
  assign res_data = entry[head];

  // recall credits, one at reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 2'd1;
    end else begin
      credits <= credits + {1'b0, recall_credit} - {1'b0, recall_sent};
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
