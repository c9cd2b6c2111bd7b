module return_buffer
  import boyle_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  link_valid,
  input  logic [LINK_RES_W-1:0] link_data,
  output logic                  link_ready,

  output logic                  head_valid,
  output logic [LINK_RES_W-1:0] head_data,
  output logic [TIME_W-1:0]     head_rts,
  input  logic                  pop
);

  // two entries so that the registered ready still allows a beat every cycle
  logic [LINK_RES_W-1:0] entry [2];
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  write;
  link_response_t        response;

  assign write = link_valid && link_ready;
  assign count_next = count + {1'b0, write} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      link_ready <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      link_ready <= count_next != 2'd2;
    end
  end

  // the link enters the entries with no logic ahead of the flops
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write && (write_pointer == 1'(index))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [LINK_RES_W-1:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= link_data;
    end

    assign entry[index] = stored;
  end

  assign head_valid = count != '0;
  assign head_data = entry[read_pointer];

  // rts travels as its distance from wts
  assign response = head_data;
  assign head_rts = response.wts + TIME_W'(response.lease);

endmodule
