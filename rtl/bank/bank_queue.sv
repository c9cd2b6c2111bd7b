module bank_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 89
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [DEPTH-1:0]   entry_valid;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [WIDTH-1:0]   entry_data [DEPTH];

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index <= '0;
      entry_valid <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_index == INDEX_W'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_index == INDEX_W'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = push && write_index == INDEX_W'(i);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry_data[i] = stored;
  end

  assign head_valid = entry_valid[read_index];
  assign head_data = entry_data[read_index];

endmodule
