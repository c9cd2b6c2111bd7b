`timescale 1ns/1ps

module ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  import bench_pkg::*;

  int transfers = 0;
  int errors_seen = 0;

  // edges of the last access: the one that took its address phase and the one that answered it
  realtime rise_time;
  realtime address_rise;
  realtime answer_rise;

  always @(posedge hclk)
    rise_time = $realtime;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = '0;
  end

  // callers may come from core_clk timing, so every access starts on a falling edge of hclk
  task automatic access(input bit write, input logic [11:0] address, input logic [2:0] size,
                        input logic [31:0] write_data, output logic [31:0] read_data, output bit error);
    bit error_first;
    int waits;
    @(negedge hclk);
    while (!hreadyout)
      @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = write_data;
    address_rise = rise_time;
    error_first = 0;
    waits = 0;
    while (!hreadyout) begin
      error_first = hresp;
      waits++;
      @(negedge hclk);
      if (waits > 2000) begin
        fail($sformatf("register access to %h never ends", address));
        break;
      end
    end
    answer_rise = rise_time;
    read_data = hrdata;
    error = hresp;
    if (error)
      expect_true(error_first, $sformatf("ERROR response to %h without its first cycle", address));
    transfers++;
    if (error)
      errors_seen++;
    @(negedge hclk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    access(1, address, 3'b010, value, unused, error);
    expect_true(error == expect_error,
                $sformatf("register write %h to %h: %s response", value, address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value,
                               input bit expect_error = 0);
    bit error;
    access(0, address, 3'b010, '0, value, error);
    expect_true(error == expect_error,
                $sformatf("register read of %h: %s response", address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = '1);
    logic [31:0] value;
    read_register(address, value);
    expect_true((value & mask) == (expected & mask),
                $sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

endmodule
