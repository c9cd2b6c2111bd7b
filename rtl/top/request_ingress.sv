module request_ingress
  import boyle_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic             open,
  input  logic             refusing,

  input  logic             port_valid,
  output logic             port_ready,
  input  logic [REQ_W-1:0] port_data,
  output logic             accepted,

  output logic             head_valid,
  output logic [REQ_W-1:0] head_data,
  output logic             head_refused,
  input  logic             head_taken
);

  logic             ready;
  logic             skid_valid;
  logic [REQ_W-1:0] skid_data;
  logic             advance;
  logic             skid_next;
  logic             closed;
  logic             refuse;
  logic             skid_refused;

  // ready drops with the reset itself, before the next edge
  assign port_ready = ready && port_enable;
  assign accepted = port_valid && port_ready;
  assign advance = !head_valid || head_taken;

  // ready is granted only while the skid entry is empty, so a held head never loses a request
  assign skid_next = advance ? 1'b0 : (skid_valid || accepted);

  // a closed port still takes every request, so that no offered READ or WRITE holds a writeback
  // behind it, and marks each READ and WRITE for a RETRY
  assign refuse = closed && ((port_data[REQ_W-1 -: 3] == XOP_READ) || (port_data[REQ_W-1 -: 3] == XOP_WRITE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_refused <= 1'b0;
      skid_valid <= 1'b0;
      skid_refused <= 1'b0;
      ready <= 1'b0;
      closed <= 1'b0;
    end else begin
      if (advance) begin
        head_valid <= skid_valid || accepted;
        head_refused <= skid_valid ? skid_refused : refuse;
      end
      if (!advance && !skid_valid) begin
        skid_refused <= refuse;
      end
      skid_valid <= skid_next;
      ready <= !skid_next && (open || refusing);
      closed <= !open;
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
