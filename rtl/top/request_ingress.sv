module request_ingress
  import boyle_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic             open,
  input  logic             writebacks_open,

  input  logic             port_valid,
  output logic             port_ready,
  input  logic [REQ_W-1:0] port_data,
  output logic             accepted,

  output logic             head_valid,
  output logic [REQ_W-1:0] head_data,
  input  logic             head_taken
);

  logic             ready;
  logic             skid_valid;
  logic [REQ_W-1:0] skid_data;
  logic             advance;
  logic             skid_next;
  logic             writeback_offered;

  // ready drops with the reset itself, before the next edge
  assign port_ready = ready && port_enable;
  assign accepted = port_valid && port_ready;
  assign advance = !head_valid || head_taken;

  // ready is granted only while the skid entry is empty, so a held head never loses a request
  assign skid_next = advance ? 1'b0 : (skid_valid || accepted);

  // A closed port looks at the offered opcode for one cycle and takes a WRITEBACK at the next edge,
  // which the sender still holds. A request taken at this edge says nothing about the next offer.
  assign writeback_offered = port_valid && !accepted && (port_data[REQ_W-1 -: 3] == XOP_WRITEBACK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (advance) begin
        head_valid <= skid_valid || accepted;
      end
      skid_valid <= skid_next;
      ready <= !skid_next && (open || (writebacks_open && writeback_offered));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head_data <= skid_valid ? skid_data : port_data;
    end
  end

  // the skid register samples whenever it is free, to keep valid off the data enables
  always_ff @(posedge clk) begin
    if (!advance && !skid_valid) begin
      skid_data <= port_data;
    end
  end

endmodule
