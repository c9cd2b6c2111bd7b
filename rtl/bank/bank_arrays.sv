module bank_arrays
  import boyle_pkg::*;
(
  input  logic               clk,

  input  logic               tag_enable,
  input  logic               tag_write,
  input  logic               time_enable,
  input  logic               time_write,
  input  logic [SET_W-1:0]   address,
  input  tag_entry_t         tag_write_data [WAYS],
  input  time_entry_t        time_write_data [WAYS],

  output tag_entry_t         tag_read_data [WAYS],
  output time_entry_t        time_read_data [WAYS]
);

  localparam int HALF = WAYS / 2;

  // ways 0 to 3 in the low array, 4 to 7 in the high one, way 0 in the low bits
  for (genvar a = 0; a < 2; a++) begin : g_half
    logic [127:0] tag_in;
    logic [127:0] tag_out;
    logic [127:0] time_in;
    logic [127:0] time_out;

    for (genvar w = 0; w < HALF; w++) begin : g_way
      assign tag_in[32*w +: 32] = tag_write_data[HALF*a + w];
      assign time_in[32*w +: 32] = time_write_data[HALF*a + w];
      assign tag_read_data[HALF*a + w] = tag_out[32*w +: 32];
      assign time_read_data[HALF*a + w] = time_out[32*w +: 32];
    end

    sram_256x128 u_tag (
      .clk        (clk),
      .enable     (tag_enable),
      .write      (tag_write),
      .address    (address),
      .write_data (tag_in),
      .read_data  (tag_out)
    );

    sram_256x128 u_time (
      .clk        (clk),
      .enable     (time_enable),
      .write      (time_write),
      .address    (address),
      .write_data (time_in),
      .read_data  (time_out)
    );
  end

endmodule
