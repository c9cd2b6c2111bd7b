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

  localparam int DEPTH = RESULT_CREDITS;

  // entry 0 is the head; entries move one place toward it on a pop, so the head needs no read mux
  logic [DEPTH-1:0]      full;
  logic [DEPTH-1:0]      behind_full;
  logic [DEPTH-1:0]      land;
  logic [DEPTH-1:0]      shift;
  logic [LINK_RES_W-1:0] entry [DEPTH+1];
  link_response_t        response;

  assign behind_full = {1'b0, full[DEPTH-1:1]};
  assign entry[DEPTH] = '0;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                  gated_clk;
    logic                  below_full;
    logic [LINK_RES_W-1:0] stored;

    if (index == 0) begin : g_head
      assign below_full = 1'b1;
    end else begin : g_body
      assign below_full = full[index-1];
    end

    // the beat lands at the first free place after this cycle's pop
    assign land[index] = link_valid && (pop ? (full[index] && !behind_full[index])
                                            : (!full[index] && below_full));
    assign shift[index] = pop && behind_full[index];

    clock_gate u_gate (
      .clk       (clk),
      .enable    (land[index] || shift[index]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= shift[index] ? entry[index+1] : link_data;
    end

    assign entry[index] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full[index] <= 1'b0;
      end else begin
        full[index] <= (pop ? behind_full[index] : full[index]) || land[index];
      end
    end
  end

  // each freed entry returns one credit to the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credit <= 1'b0;
    end else begin
      link_credit <= pop;
    end
  end

  assign head_valid = full[0];
  assign head_data = entry[0];

  // rts travels as its distance from wts
  assign response = head_data;
  assign head_rts = response.wts + TIME_W'(response.lease);

endmodule
