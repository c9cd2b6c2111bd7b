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
  output logic             ports_open,
  output logic             refusing
);

  logic [BANKS-1:0] cleared;
  logic             opening;
  logic             started;
  logic             opened;

  // the first mts beat of each bank after reset marks the end of its clear
  assign clear_done = &cleared;
  assign opening = enable && clear_done;

  // MTIME and LEASE reach every bank before the ports open
  assign broadcast = opening && !started;

  // Once the ports have opened after a reset, closed ports still take requests and refuse READ and
  // WRITE, so that an offered request never holds back the writeback that releases a parked one.
  assign refusing = opened && !ports_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= '0;
      started <= 1'b0;
      ports_open <= 1'b0;
      opened <= 1'b0;
    end else begin
      cleared <= cleared | mts_bank;
      started <= opening;
      ports_open <= opening && (ports_open || (started && !broadcast && updates_idle));
      opened <= opened || ports_open;
    end
  end

endmodule
