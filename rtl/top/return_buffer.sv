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

  // a ring written only by the link, so the late pop reaches nothing near the bank pins
  logic [LINK_RES_W-1:0] entry [DEPTH];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [1:0]            count;
  logic                  popped;
  link_response_t        response;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                  gated_clk;
    logic [LINK_RES_W-1:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (link_valid && (write_pointer == 2'(index))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= link_data;
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (link_valid) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? '0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? '0 : read_pointer + 2'd1;
      end
      count <= count + 2'(link_valid) - 2'(pop);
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

  assign head_valid = count != '0;
  assign head_data = entry[read_pointer];

  // rts travels as its distance from wts
  assign response = head_data;
  assign head_rts = response.wts + TIME_W'(response.lease);

endmodule
