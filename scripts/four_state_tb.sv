`timescale 1ns/1ps

module four_state_tb;

  localparam logic [11:0] FABRIC_STATUS = 12'h004;
  localparam logic [11:0] CONTROL = 12'h010;
  localparam logic [11:0] MTIME = 12'h01C;
  localparam logic [11:0] STATUS = 12'h020;
  localparam int TRAFFIC_CYCLES = 2000;

  logic        core_clk = 0;
  logic        hclk = 0;
  logic        core_rst_n = 0;
  logic        hresetn = 0;
  logic        xrq0_valid = 0;
  logic        xrq0_ready;
  logic [95:0] xrq0_data = '0;
  logic        xrq1_valid = 0;
  logic        xrq1_ready;
  logic [95:0] xrq1_data = '0;
  logic        xrs0_valid;
  logic [95:0] xrs0_data;
  logic        xrs1_valid;
  logic [95:0] xrs1_data;
  logic        dac_valid;
  logic [39:0] dac_data;
  logic        orc_valid;
  logic [47:0] orc_data;
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [35:0] scan_out;

  always #0.625 core_clk = ~core_clk;
  always #2.5 hclk = ~hclk;

  boyle_dir dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .xrq0_valid    (xrq0_valid),
    .xrq0_ready    (xrq0_ready),
    .xrq0_data     (xrq0_data),
    .xrq1_valid    (xrq1_valid),
    .xrq1_ready    (xrq1_ready),
    .xrq1_data     (xrq1_data),
    .xrs0_valid    (xrs0_valid),
    .xrs0_ready    (1'b1),
    .xrs0_data     (xrs0_data),
    .xrs1_valid    (xrs1_valid),
    .xrs1_ready    (1'b1),
    .xrs1_data     (xrs1_data),
    .dac_valid     (dac_valid),
    .dac_ready     (1'b1),
    .dac_data      (dac_data),
    .orc_valid     (orc_valid),
    .orc_ready     (1'b1),
    .orc_data      (orc_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .slice_id      (4'h5),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // controls by clock domain
  localparam int CORE_CONTROLS = 6 + 8 * 6;
  localparam int FABRIC_CONTROLS = 2;

  logic [CORE_CONTROLS-1:0]   core_controls;
  logic [FABRIC_CONTROLS-1:0] fabric_controls;
  string                      core_names [CORE_CONTROLS];
  string                      fabric_names [FABRIC_CONTROLS];

  assign core_controls[5:0] = {xrq0_ready, xrq1_ready, xrs0_valid, xrs1_valid, dac_valid, orc_valid};
  assign core_controls[11:6] = {dut.u_bank0.req_valid, dut.u_bank0.req_credit, dut.u_bank0.wb_credit,
                                dut.u_bank0.res_valid, dut.u_bank0.res_credit, dut.u_bank0.recall_credit};
  assign core_controls[17:12] = {dut.u_bank1.req_valid, dut.u_bank1.req_credit, dut.u_bank1.wb_credit,
                                 dut.u_bank1.res_valid, dut.u_bank1.res_credit, dut.u_bank1.recall_credit};
  assign core_controls[23:18] = {dut.u_bank2.req_valid, dut.u_bank2.req_credit, dut.u_bank2.wb_credit,
                                 dut.u_bank2.res_valid, dut.u_bank2.res_credit, dut.u_bank2.recall_credit};
  assign core_controls[29:24] = {dut.u_bank3.req_valid, dut.u_bank3.req_credit, dut.u_bank3.wb_credit,
                                 dut.u_bank3.res_valid, dut.u_bank3.res_credit, dut.u_bank3.recall_credit};
  assign core_controls[35:30] = {dut.u_bank4.req_valid, dut.u_bank4.req_credit, dut.u_bank4.wb_credit,
                                 dut.u_bank4.res_valid, dut.u_bank4.res_credit, dut.u_bank4.recall_credit};
  assign core_controls[41:36] = {dut.u_bank5.req_valid, dut.u_bank5.req_credit, dut.u_bank5.wb_credit,
                                 dut.u_bank5.res_valid, dut.u_bank5.res_credit, dut.u_bank5.recall_credit};
  assign core_controls[47:42] = {dut.u_bank6.req_valid, dut.u_bank6.req_credit, dut.u_bank6.wb_credit,
                                 dut.u_bank6.res_valid, dut.u_bank6.res_credit, dut.u_bank6.recall_credit};
  assign core_controls[53:48] = {dut.u_bank7.req_valid, dut.u_bank7.req_credit, dut.u_bank7.wb_credit,
                                 dut.u_bank7.res_valid, dut.u_bank7.res_credit, dut.u_bank7.recall_credit};
  assign fabric_controls = {ahb_hreadyout, ahb_hresp};

  string port_names [6] = '{"xrq0_ready", "xrq1_ready", "xrs0_valid", "xrs1_valid", "dac_valid", "orc_valid"};
  string link_names [6] = '{"req_valid", "req_credit", "wb_credit", "res_valid", "res_credit", "recall_credit"};

  initial begin
    for (int i = 0; i < 6; i++)
      core_names[5 - i] = port_names[i];
    for (int bank = 0; bank < 8; bank++)
      for (int i = 0; i < 6; i++)
        core_names[6 + 6 * bank + 5 - i] = $sformatf("u_bank%0d.%s", bank, link_names[i]);
    fabric_names[1] = "ahb_hreadyout";
    fabric_names[0] = "ahb_hresp";
  end

  // unknown controls after each reset ends
  bit core_checking;
  bit fabric_checking;
  int core_cycles;
  int fabric_cycles;
  int core_unknown [CORE_CONTROLS];
  int fabric_unknown [FABRIC_CONTROLS];
  realtime core_first [CORE_CONTROLS];
  realtime fabric_first [FABRIC_CONTROLS];

  always @(negedge core_clk)
    if (core_checking) begin
      core_cycles++;
      for (int i = 0; i < CORE_CONTROLS; i++)
        if ($isunknown(core_controls[i])) begin
          if (core_unknown[i] == 0)
            core_first[i] = $realtime;
          core_unknown[i]++;
        end
    end

  always @(negedge hclk)
    if (fabric_checking) begin
      fabric_cycles++;
      for (int i = 0; i < FABRIC_CONTROLS; i++)
        if ($isunknown(fabric_controls[i])) begin
          if (fabric_unknown[i] == 0)
            fabric_first[i] = $realtime;
          fabric_unknown[i]++;
        end
    end

  // register access at the falling edge of hclk
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                 output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = write_data;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 1000) begin
      @(negedge hclk);
      waits++;
    end
    read_data = ahb_hrdata;
    error = ahb_hresp !== 1'b0 || waits == 1000;
  endtask

  int failures;
  int offered;
  int taken;

  task automatic judge(input string name, input int unknown, input int cycles, input realtime first);
    if (cycles == 0) begin
      $display("FAIL %s: never checked", name);
      failures++;
    end else if (unknown) begin
      $display("FAIL %s: unknown in %0d of %0d cycles, first at %0.3f ns", name, unknown, cycles, first);
      failures++;
    end else
      $display("PASS %s: known in all %0d cycles after reset", name, cycles);
  endtask

  initial begin
    logic [31:0] value;
    bit error;
    int polls;
    logic [1:0] accepted;

    failures = 0;

    // resets
    repeat (8)
      @(negedge hclk);
    hresetn = 1;
    fabric_checking = 1;
    repeat (8)
      @(negedge core_clk);
    core_rst_n = 1;
    core_checking = 1;

    // software start after a core reset
    polls = 0;
    do begin
      register_access(0, FABRIC_STATUS, '0, value, error);
      polls++;
    end while (value[0] !== 1'b0 && polls < 100);
    register_access(1, MTIME, 32'h0000_0100, value, error);
    if (error) begin
      $display("FAIL register port: the write of MTIME ended with ERROR");
      failures++;
    end
    register_access(1, CONTROL, 32'h0000_0001, value, error);
    polls = 0;
    do begin
      register_access(0, STATUS, '0, value, error);
      polls++;
    end while (value[2] !== 1'b1 && polls < 500);
    if (value[2] !== 1'b1) begin
      $display("FAIL traffic: request ports still closed after %0d polls of STATUS", polls);
      failures++;
    end

    // requests with known random fields on both channels
    offered = 0;
    taken = 0;
    accepted = '0;
    repeat (TRAFFIC_CYCLES) begin
      @(negedge core_clk);
      taken += accepted[0] + accepted[1];
      if (accepted[0] || !xrq0_valid) begin
        xrq0_valid = $urandom_range(1);
        xrq0_data = {$urandom, $urandom, $urandom};
        offered += xrq0_valid;
      end
      if (accepted[1] || !xrq1_valid) begin
        xrq1_valid = $urandom_range(1);
        xrq1_data = {$urandom, $urandom, $urandom};
        offered += xrq1_valid;
      end
      accepted = {xrq1_valid && xrq1_ready, xrq0_valid && xrq0_ready};
    end
    xrq0_valid = 0;
    xrq1_valid = 0;
    repeat (200)
      @(negedge core_clk);

    $display("     %0d requests taken of %0d offered", taken, offered);
    if (taken == 0) begin
      $display("FAIL traffic: no request was taken");
      failures++;
    end
    for (int i = 5; i >= 0; i--)
      judge(core_names[i], core_unknown[i], core_cycles, core_first[i]);
    for (int bank = 0; bank < 8; bank++)
      for (int i = 5 + 6 * bank + 6; i >= 6 + 6 * bank; i--)
        judge(core_names[i], core_unknown[i], core_cycles, core_first[i]);
    for (int i = FABRIC_CONTROLS - 1; i >= 0; i--)
      judge(fabric_names[i], fabric_unknown[i], fabric_cycles, fabric_first[i]);
    if (failures) begin
      $display("FAIL four-state: %0d items", failures);
      $error("four-state check failed");
    end else
      $display("PASS four-state: every control known after reset");
    $finish;
  end

endmodule
