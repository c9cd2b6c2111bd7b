module round_robin #(
  parameter int COUNT = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  input  logic             advance,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] priority_mask;
  logic [COUNT-1:0] masked;
  logic [COUNT-1:0] masked_grant;
  logic [COUNT-1:0] plain_grant;

  // lowest request at or above the pointer, else the lowest overall
  assign masked = request & priority_mask;
  assign masked_grant = masked & (~masked + COUNT'(1));
  assign plain_grant = request & (~request + COUNT'(1));
  assign grant = (|masked) ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance) begin
      priority_mask <= ~(grant | (grant - COUNT'(1)));
    end
  end

endmodule
