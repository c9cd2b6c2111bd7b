module return_select
  import boyle_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [BANKS-1:0]                  head_valid,
  input  logic [BANKS-1:0][LINK_RES_W-1:0]  head_data,
  input  logic [BANKS-1:0][TIME_W-1:0]      head_rts,
  output logic [BANKS-1:0]                  pop,

  input  logic [1:0]                        response_space,
  output logic [1:0]                        response_push,
  output logic [1:0][REQ_W-1:0]             response_data,
  output logic [1:0]                        response_tag,
  output logic [1:0]                        retry_sent,

  input  logic [1:0]                        refusal_valid,
  input  logic [1:0][REQ_W-1:0]             refusal_data,
  output logic [1:0]                        refusal_taken,

  input  logic                              command_space,
  output logic                              command_push,
  output logic [39:0]                       command_data,

  input  logic [BANKS-1:0]                  holding_free,
  output logic [BANKS-1:0]                  recall_load,

  output logic                              mts_valid,
  output logic [TIME_W-1:0]                 mts,
  output logic [BANKS-1:0]                  mts_bank,
  output logic                              walk_active,
  output logic                              parity_seen
);

  // head classification
  logic [BANKS-1:0]       is_fill;
  logic [BANKS-1:0]       is_wb_accept;
  logic [BANKS-1:0]       is_misc;
  logic [BANKS-1:0]       long_ready;
  logic [1:0][BANKS-1:0]  slot_of;
  logic [1:0][BANKS-1:0]  fill_reply;
  logic [1:0][BANKS-1:0]  accept_reply;
  logic [1:0][BANKS-1:0]  short_read;
  logic [1:0][BANKS-1:0]  plain;
  logic [1:0][BANKS-1:0]  response_request;
  logic [1:0][BANKS-1:0]  response_grant;
  logic [BANKS-1:0]       long_grant;
  logic [BANKS-1:0]       misc_grant;
  logic [BANK_W-1:0]      long_bank;

  // a FILL or WB_ACCEPT in flight on a slot pairs with the next data-bearing response of its kind there
  logic [1:0]             fill_waiting;
  logic [1:0][BANK_W-1:0] fill_bank;
  logic [1:0]             accept_waiting;
  logic [1:0][BANK_W-1:0] accept_bank;

  logic                   any_long;
  logic                   any_short;
  logic                   long_turn;
  logic                   long_first;
  logic [1:0]             short_sent;

  link_response_t         response [BANKS];
  link_command_t          command [BANKS];
  link_mts_t              mts_beat [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_classify
    logic [2:0] kind;
    logic       channel;
    logic       is_response;
    logic       grant_data;
    logic       accept_data;

    assign response[bank] = head_data[bank];
    assign command[bank] = head_data[bank];
    assign mts_beat[bank] = head_data[bank];
    assign kind = response[bank].kind;
    assign channel = response[bank].channel;

    assign slot_of[0][bank] = !channel;
    assign slot_of[1][bank] = channel;
    assign is_response = head_valid[bank] && (kind == LRES_RESPONSE);
    assign is_fill[bank] = head_valid[bank] && (kind == LRES_FILL);
    assign is_wb_accept[bank] = head_valid[bank] && (kind == LRES_WB_ACCEPT);
    assign recall_load[bank] = head_valid[bank] && (kind == LRES_RECALL) && holding_free[bank];
    assign is_misc[bank] = head_valid[bank] && (kind > LRES_RECALL);

    // data-bearing responses that pair with a long command
    assign grant_data = response[bank].data && !response[bank].read_command
                        && ((response[bank].op == XRS_GRANT_S) || (response[bank].op == XRS_GRANT_E));
    assign accept_data = response[bank].data && (response[bank].op == XRS_WB_ACK);

    assign long_ready[bank] = command_space
                              && ((is_fill[bank] && !fill_waiting[channel])
                                  || (is_wb_accept[bank] && !accept_waiting[channel]));

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic mine;
      logic waits;

      assign mine = is_response && slot_of[slot][bank];
      assign fill_reply[slot][bank] = mine && grant_data && fill_waiting[slot]
                                      && (fill_bank[slot] == BANK_W'(bank));
      assign accept_reply[slot][bank] = mine && accept_data && accept_waiting[slot]
                                        && (accept_bank[slot] == BANK_W'(bank));

      // other banks' data-bearing responses wait behind a paired one
      assign waits = (fill_waiting[slot] && response[bank].data && (response[bank].op != XRS_WB_ACK))
                     || (accept_waiting[slot] && accept_data);
      assign short_read[slot][bank] = mine && !fill_reply[slot][bank] && !waits && response[bank].read_command;
      assign plain[slot][bank] = mine && !fill_reply[slot][bank] && !accept_reply[slot][bank] && !waits
                                 && !response[bank].read_command;
    end
  end

  // long command or short reads, alternating when both wait
  assign any_long = |long_ready;
  assign any_short = command_space && ((response_space[0] && (|short_read[0]))
                                       || (response_space[1] && (|short_read[1])));
  assign long_turn = any_long && (!any_short || long_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_first <= 1'b0;
    end else if (any_long && any_short) begin
      long_first <= !long_turn;
    end
  end

  round_robin #(
    .COUNT (BANKS)
  ) u_long (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (long_ready & {BANKS{long_turn}}),
    .advance (long_turn),
    .grant   (long_grant)
  );

  always_comb begin
    long_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (long_grant[bank]) begin
        long_bank |= BANK_W'(bank);
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_response
    xrsp_t selected;
    xreq_t refused;
    logic  refused_last;

    // a refused request goes ahead of the banks, but never twice in a row, so both keep moving
    assign refused = refusal_data[slot];
    assign refusal_taken[slot] = refusal_valid[slot] && response_space[slot] && !refused_last;

    assign response_request[slot] = {BANKS{response_space[slot] && !refusal_taken[slot]}}
                                    & (plain[slot] | fill_reply[slot] | accept_reply[slot]
                                       | (short_read[slot] & {BANKS{command_space && !long_turn}}));

    round_robin #(
      .COUNT (BANKS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (response_request[slot]),
      .advance (|response_grant[slot]),
      .grant   (response_grant[slot])
    );

    always_comb begin
      selected = '0;
      if (refusal_taken[slot]) begin
        selected.op = XRS_RETRY;
        selected.core = refused.core;
        selected.txn = refused.txn;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (response_grant[slot][bank]) begin
          selected.op |= response[bank].op;
          selected.core |= response[bank].core;
          selected.txn |= response[bank].txn;
          selected.wts |= response[bank].wts;
          selected.rts |= head_rts[bank];
          selected.data |= response[bank].data;
        end
      end
    end

    assign response_push[slot] = (|response_grant[slot]) || refusal_taken[slot];
    assign response_data[slot] = selected;
    assign response_tag[slot] = selected.data;
    assign retry_sent[slot] = response_push[slot] && (selected.op == XRS_RETRY);
    assign short_sent[slot] = |(response_grant[slot] & short_read[slot]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        refused_last <= 1'b0;
      end else if (response_push[slot]) begin
        refused_last <= refusal_taken[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_waiting[slot] <= 1'b0;
        fill_bank[slot] <= '0;
        accept_waiting[slot] <= 1'b0;
        accept_bank[slot] <= '0;
      end else begin
        if (|(long_grant & is_fill & slot_of[slot])) begin
          fill_waiting[slot] <= 1'b1;
          fill_bank[slot] <= long_bank;
        end else if (|(response_grant[slot] & fill_reply[slot])) begin
          fill_waiting[slot] <= 1'b0;
        end
        if (|(long_grant & is_wb_accept & slot_of[slot])) begin
          accept_waiting[slot] <= 1'b1;
          accept_bank[slot] <= long_bank;
        end else if (|(response_grant[slot] & accept_reply[slot])) begin
          accept_waiting[slot] <= 1'b0;
        end
      end
    end
  end

  // command packing
  always_comb begin
    dac_pair_t pair;
    dac_long_t long_command;

    pair = '0;
    long_command = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (long_grant[bank]) begin
        long_command.op |= is_fill[bank] ? DAC_LONG_FILL : DAC_LONG_WB_ACCEPT;
        long_command.slot |= command[bank].channel;
        long_command.set |= command[bank].set;
        long_command.way |= command[bank].way;
        long_command.tag |= command[bank].tag;
      end
      if (response_grant[0][bank] && short_read[0][bank]) begin
        pair.slot0.bank |= BANK_W'(bank);
        pair.slot0.set |= response[bank].set;
        pair.slot0.way |= response[bank].way;
      end
      if (response_grant[1][bank] && short_read[1][bank]) begin
        pair.slot1.bank |= BANK_W'(bank);
        pair.slot1.set |= response[bank].set;
        pair.slot1.way |= response[bank].way;
      end
    end
    long_command.is_long = 1'b1;
    long_command.bank = long_bank;
    pair.slot0.valid = short_sent[0];
    pair.slot0.op = short_sent[0] ? DAC_SHORT_READ : 4'd0;
    pair.slot1.valid = short_sent[1];
    pair.slot1.op = short_sent[1] ? DAC_SHORT_READ : 4'd0;
    command_data = long_turn ? long_command : pair;
  end

  assign command_push = long_turn || (|short_sent);

  // mts and parity beats, one a cycle
  round_robin #(
    .COUNT (BANKS)
  ) u_misc (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (is_misc),
    .advance (|is_misc),
    .grant   (misc_grant)
  );

  always_comb begin
    logic [2:0] kind;

    kind = '0;
    mts = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (misc_grant[bank]) begin
        kind |= mts_beat[bank].kind;
        mts |= mts_beat[bank].mts;
      end
    end
    mts_valid = (|misc_grant) && (kind == LRES_MTS);
    parity_seen = (|misc_grant) && (kind == LRES_PARITY);
  end

  assign mts_bank = misc_grant & {BANKS{mts_valid}};

  // each bank's walk bit is kept from its latest mts beat
  logic [BANKS-1:0] walking;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_walk
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walking[bank] <= 1'b0;
      end else if (mts_bank[bank]) begin
        walking[bank] <= mts_beat[bank].walk_active;
      end
    end
  end

  assign walk_active = |walking;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_pop
    assign pop[bank] = response_grant[0][bank] || response_grant[1][bank] || long_grant[bank] || misc_grant[bank]
                       || recall_load[bank];
  end

endmodule
