module return_buffer
  import boyle_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  link_valid,
  input  logic [LINK_RES_W-1:0] link_data,
  output logic                  link_credit,

  output logic                  head_valid,
  output logic [LINK_RES_W-1:0] head_data,
  output logic [TIME_W-1:0]     head_rts,
  input  logic                  pop
);

  logic                  backing_clk;
  logic [LINK_RES_W-1:0] newest;
  logic [LINK_RES_W-1:0] older;
  logic [1:0]            waiting;
  logic                  head_free;
  logic                  refill;
  logic                  bypass;
  logic                  head_clk;
  logic [LINK_RES_W-1:0] head_next;
  logic                  popped;
  link_response_t        response;

  // backing entries
  // every link beat shifts in, also one that goes straight to the head. the waiting beats are then
  // always the latest arrivals, and the late pop reaches no register beside the bank pins
  clock_gate u_backing_gate (
    .clk       (clk),
    .enable    (link_valid),
    .scan_en   (scan_en),
    .gated_clk (backing_clk)
  );

  always_ff @(posedge backing_clk) begin
    newest <= link_data;
    older <= newest;
  end

  // head register
  assign head_free = !head_valid || pop;
  assign refill = head_free && (waiting != '0);
  assign bypass = head_free && (waiting == '0) && link_valid;

  always_comb begin
    case (waiting)
      2'd0:    head_next = link_data;
      2'd1:    head_next = newest;
      default: head_next = older;
    endcase
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (refill || bypass),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next;
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      waiting <= '0;
    end else begin
      if (head_free) begin
        head_valid <= refill || bypass;
      end
      if (link_valid && !head_free) begin
        waiting <= waiting + 2'd1;
      end else if (!link_valid && refill) begin
        waiting <= waiting - 2'd1;
      end
    end
  end

  // the credit is registered twice, first beside the decision and then beside the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
      link_credit <= 1'b0;
    end else begin
      popped <= pop;
      link_credit <= popped;
    end
  end

  // rts travels as its distance from wts
  assign response = head_data;
  assign head_rts = response.wts + TIME_W'(response.lease);

endmodule
