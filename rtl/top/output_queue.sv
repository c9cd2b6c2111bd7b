module output_queue #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [1:0]       push_tag,
  input  logic             hold,
  output logic             space,
  output logic [1:0]       skid_tag,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic [1:0]       stored_tag;
  logic             advance;
  logic             candidate_valid;
  logic [1:0]       candidate_tag;
  logic             load;
  logic             skid_next;

  // push is only allowed with space, so a full skid entry never sees one
  assign space = !skid_valid;
  assign advance = !out_valid || out_ready;
  assign candidate_valid = skid_valid || push;
  assign candidate_tag = skid_valid ? stored_tag : push_tag;

  // a tagged entry waits in the skid register while hold is asserted
  assign load = advance && candidate_valid && !(hold && (candidate_tag != 2'b00));
  assign skid_next = !load && candidate_valid;
  assign skid_tag = skid_next ? candidate_tag : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      stored_tag <= 2'b00;
    end else begin
      if (advance) begin
        out_valid <= load;
      end
      skid_valid <= skid_next;
      stored_tag <= skid_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= skid_valid ? skid_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && push && !load) begin
      skid_data <= push_data;
    end
  end

endmodule
