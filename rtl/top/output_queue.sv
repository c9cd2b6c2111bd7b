module output_queue #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             push_tag,
  input  logic             hold,
  output logic             space,
  output logic             held,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_full;
  logic             out_pending;
  logic             skid_full;
  logic             skid_pending;
  logic [WIDTH-1:0] skid_data;
  logic             head_free;
  logic             out_full_next;
  logic             out_pending_next;
  logic             skid_full_next;
  logic             head_clk;
  logic             skid_clk;

  // push comes only with space, so a full skid entry never sees one
  assign space = !skid_full;

  // out_ready reaches only these terms and the head data enable
  assign head_free = !out_full || (out_valid && out_ready);
  assign out_full_next = !head_free || skid_full || push;
  assign skid_full_next = !head_free && (skid_full || push);
  assign held = skid_full_next;

  // a tagged entry is not offered while hold is asserted, and once offered it stays so
  always_comb begin
    if (!head_free) begin
      out_pending_next = out_pending && hold;
    end else if (skid_full) begin
      out_pending_next = skid_pending && hold;
    end else begin
      out_pending_next = push_tag && hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      out_pending <= 1'b0;
      out_valid <= 1'b0;
      skid_full <= 1'b0;
      skid_pending <= 1'b0;
    end else begin
      out_full <= out_full_next;
      out_pending <= out_pending_next;
      out_valid <= out_full_next && !out_pending_next;
      skid_full <= skid_full_next;
      skid_pending <= (skid_full ? skid_pending : push_tag) && hold;
    end
  end

  // the late ready drives one clock gate, not the enables of the whole word
  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_free),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= skid_full ? skid_data : push_data;
  end

  // the skid register samples whenever it is empty, to keep push off the data enables
  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (!skid_full),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

endmodule
