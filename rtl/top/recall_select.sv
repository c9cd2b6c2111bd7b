module recall_select
  import boyle_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [SLICE_W-1:0]                slice_id,

  input  logic [BANKS-1:0]                  load,
  input  logic [BANKS-1:0][LINK_RES_W-1:0]  load_data,
  output logic [BANKS-1:0]                  holding_free,
  output logic [BANKS-1:0]                  recall_credit,

  input  logic                              queue_space,
  output logic                              queue_push,
  output logic [47:0]                       queue_data
);

  logic [BANKS-1:0]       holding_valid;
  logic [47:0]            holding [BANKS];
  logic [BANKS-1:0]       grant;
  logic [47:0]            selected;

  round_robin #(
    .COUNT (BANKS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (holding_valid & {BANKS{queue_space}}),
    .advance (queue_push),
    .grant   (grant)
  );

  assign holding_free = ~holding_valid;
  assign queue_push = |grant;

  always_comb begin
    selected = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      selected |= holding[bank] & {48{grant[bank]}};
    end
  end

  assign queue_data = selected;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic         gated_clk;
    link_recall_t beat;
    orc_t         message;
    line_t        line;

    assign beat = load_data[bank];

    // the bank field comes back from the hash, the slice field from the strap
    always_comb begin
      line.tag = beat.tag;
      line.set = beat.set;
      line.bank_field = bank_field_of(BANK_W'(bank), beat.set, beat.tag);
      line.slice = slice_id;
      message.op = beat.op;
      message.owner = beat.owner;
      message.line = line;
      message.zero = '0;
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load[bank]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [47:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= message;
    end

    assign holding[bank] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holding_valid[bank] <= 1'b0;
        recall_credit[bank] <= 1'b0;
      end else begin
        holding_valid[bank] <= load[bank] || (holding_valid[bank] && !grant[bank]);
        recall_credit[bank] <= grant[bank];
      end
    end
  end

endmodule
