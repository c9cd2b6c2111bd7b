module request_gate #(
  parameter int BANKS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [BANKS-1:0] mts_bank,
  input  logic             updates_idle,
  output logic             clear_done,
  output logic             broadcast,
  output logic             ports_open
);

  logic [BANKS-1:0] cleared;
  logic             opening;
  logic             started;

  // the first mts beat of each bank after reset marks the end of its clear
  assign clear_done = &cleared;
  assign opening = enable && clear_done;

  // MTIME and LEASE reach every bank before the ports open
  assign broadcast = opening && !started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= '0;
      started <= 1'b0;
      ports_open <= 1'b0;
    end else begin
      cleared <= cleared | mts_bank;
      started <= opening;
      ports_open <= opening && (ports_open || (started && !broadcast && updates_idle));
    end
  end

endmodule
