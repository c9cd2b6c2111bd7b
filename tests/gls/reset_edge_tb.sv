`timescale 1ps/1ps

module reset_edge_tb;

  localparam int HCLK_PERIOD = 5000;
  localparam int CORE_PHASE = 400;
  localparam int RESET_LENGTH = 20000;
  localparam int SETTLE_CYCLES = 6;
  localparam int ACCESS_LIMIT = 32;
  localparam int DRIVE_DELAY = 1000;
  localparam logic [11:0] LEASE = 12'h014;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  logic        hclk = 1'b0;
  logic        core_clk = 1'b0;
  logic        hresetn = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic [1:0]  port_state;
  logic        port_request;
  logic        port_hreadyout;
  logic        port_hresp;
  logic [1:0]  port_settle;

  always #(HCLK_PERIOD / 2) hclk = !hclk;

  // core clock period in ps, 1250 unless +core_period= gives the product's own
  int core_period = 1250;

  initial begin
    void'($value$plusargs("core_period=%d", core_period));
    #CORE_PHASE;
    forever begin
      #(core_period / 2) core_clk = 1'b1;
      #(core_period - core_period / 2) core_clk = 1'b0;
    end
  end

  // one subordinate on the bus, so its own hreadyout is the bus's hready
  assign ahb_hready = ahb_hreadyout;

  boyle_dir dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .xrq0_valid    (1'b0),
    .xrq0_ready    (),
    .xrq0_data     (96'd0),
    .xrq1_valid    (1'b0),
    .xrq1_ready    (),
    .xrq1_data     (96'd0),
    .xrs0_valid    (),
    .xrs0_ready    (1'b1),
    .xrs0_data     (),
    .xrs1_valid    (),
    .xrs1_ready    (1'b1),
    .xrs1_data     (),
    .dac_valid     (),
    .dac_ready     (1'b1),
    .dac_data      (),
    .orc_valid     (),
    .orc_ready     (1'b1),
    .orc_data      (),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .slice_id      (4'd3),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (56'd0),
    .scan_out      ()
  );

  // port flops as the netlist names them
  `include "port_flops.svh"

  function automatic string state_name(logic [1:0] state);
    case (state)
      IDLE: return "IDLE";
      START: return "START";
      WAIT: return "WAIT";
      ERROR: return "ERROR";
      default: return "X";
    endcase
  endfunction

  function automatic string flops_text();
    return $sformatf("state=%s request=%b hreadyout=%b hresp=%b settle=%0d", state_name(port_state),
                     port_request, port_hreadyout, port_hresp, port_settle);
  endfunction

  // Each state fixes the request, hreadyout and hresp flops that it holds. In WAIT the request
  // is up until the acknowledge and the settle count runs after it, never both.
  function automatic bit flops_agree();
    if ($isunknown({port_state, port_request, port_hreadyout, port_hresp, port_settle})) begin
      return 1'b0;
    end
    if (port_state != WAIT && port_settle != 2'd0) begin
      return 1'b0;
    end
    case (port_state)
      IDLE: return !port_request && port_hreadyout;
      START: return !port_request && !port_hreadyout && !port_hresp;
      WAIT: return (port_request != (port_settle != 2'd0)) && !port_hreadyout && !port_hresp;
      default: return !port_request && !port_hreadyout && port_hresp;
    endcase
  endfunction

  // trial record
  bit     watching;
  time    first_edge;
  int     target_edge;
  logic [1:0] target_state;
  string  phase_seen;
  string  disagreement;
  bit     reset_released;

  // sampled at mid-cycle, when every flop of the port has settled
  always @(negedge hclk) begin
    int last_edge;
    if (watching) begin
      last_edge = (longint'($time) - longint'(first_edge) - HCLK_PERIOD / 2) / HCLK_PERIOD;
      if (last_edge == target_edge - 1) begin
        phase_seen = state_name(port_state);
        if (port_state !== target_state && disagreement == "") begin
          disagreement = $sformatf("before edge %0d, expected %s: %s", target_edge,
                                   state_name(target_state), flops_text());
        end
      end
      if (!flops_agree() && disagreement == "") begin
        disagreement = $sformatf("after edge %0d: %s", last_edge, flops_text());
      end
    end
  end

  // A word read from the caller's posedge. Ends with done low when the address phase or the data
  // phase does not end within ACCESS_LIMIT edges.
  task automatic read_word(input logic [11:0] address, output bit done, output bit error, output int cycles);
    int waited;
    done = 1'b0;
    error = 1'b0;
    cycles = 0;
    #DRIVE_DELAY;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < ACCESS_LIMIT);
    #DRIVE_DELAY;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (waited >= ACCESS_LIMIT) begin
      return;
    end
    while (!done && cycles < ACCESS_LIMIT) begin
      @(posedge hclk);
      cycles++;
      if (ahb_hready === 1'b1) begin
        done = 1'b1;
        error = ahb_hresp;
      end
    end
  endtask

  function automatic string outcome(bit done, bit error);
    return !done ? "HANG" : error ? "ERROR" : "OKAY";
  endfunction

  // counts of one run
  int trials;
  int passed;
  int disagreed;
  int first_hang;
  int second_hang;
  int second_error;
  int access_okay;
  int access_error;
  int phase_missed;
  int failed_low;
  int failed_high;

  task automatic trial(input int edge_index, input logic [1:0] expected, input int offset, input bit control,
                       input string phase);
    bit    first_done;
    bit    first_error;
    int    first_cycles;
    bit    second_done;
    bit    second_error_seen;
    int    second_cycles;
    longint reset_time;
    bit    failed;

    hresetn = 1'b0;
    core_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (4) @(posedge hclk);
    #DRIVE_DELAY;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge hclk);

    // the address phase is taken at the next edge, edge 0 of the trial
    // time is unsigned, so the offset is added in signed arithmetic
    reset_time = longint'($time) + HCLK_PERIOD * (edge_index + 1) + offset;
    first_edge = $time + HCLK_PERIOD;
    target_edge = edge_index;
    target_state = expected;
    disagreement = "";
    phase_seen = "";
    reset_released = 1'b0;
    watching = 1'b1;
    fork
      begin
        if (!control) begin
          #(reset_time - longint'($time));
          core_rst_n = 1'b0;
          #RESET_LENGTH;
          core_rst_n = 1'b1;
        end
        reset_released = 1'b1;
      end
    join_none

    read_word(LEASE, first_done, first_error, first_cycles);
    wait (reset_released);
    @(posedge hclk);
    repeat (SETTLE_CYCLES) @(posedge hclk);
    read_word(LEASE, second_done, second_error_seen, second_cycles);
    watching = 1'b0;

    failed = disagreement != "" || !first_done || !second_done || second_error_seen;
    trials++;
    if (!failed) begin
      passed++;
    end else begin
      failed_low = offset < failed_low ? offset : failed_low;
      failed_high = offset > failed_high ? offset : failed_high;
    end
    if (disagreement != "") disagreed++;
    if (!first_done) first_hang++;
    if (!second_done) second_hang++;
    if (second_done && second_error_seen) second_error++;
    if (first_done && first_error) access_error++;
    if (first_done && !first_error) access_okay++;
    if (phase_seen != state_name(expected)) phase_missed++;

    $display("trial %s %s offset %0d ps at %0d ps: access %s after %0d, next %s after %0d, flops %s%s",
             phase, control ? "control" : "reset", offset, control ? 0 : reset_time,
             outcome(first_done, first_error), first_cycles,
             outcome(second_done, second_error_seen), second_cycles,
             disagreement == "" ? "agree" : "disagree ", disagreement);
  endtask

  initial begin
    string phase;
    int    first;
    int    last;
    int    step;
    int    edge_index;
    logic [1:0] expected;

    if (!$value$plusargs("phase=%s", phase)) phase = "wait";
    if (!$value$plusargs("first=%d", first)) first = -1000;
    if (!$value$plusargs("last=%d", last)) last = -200;
    if (!$value$plusargs("step=%d", step)) step = 1;

    case (phase)
      "address": begin edge_index = 0; expected = IDLE; end
      "start": begin edge_index = 1; expected = START; end
      "wait": begin edge_index = 2; expected = WAIT; end
      default: $fatal(1, "unknown phase %s: address, start or wait", phase);
    endcase
    if (first <= -HCLK_PERIOD / 2 || last >= 0 || step <= 0 || first > last) begin
      $fatal(1, "offsets %0d to %0d by %0d: they must lie within half a period before the edge", first, last, step);
    end

    failed_low = last + 1;
    failed_high = first - 1;

    // an access with no reset sets the phase of each edge and must end OKAY
    trial(edge_index, expected, 0, 1'b1, phase);
    if (passed != 1 || access_okay != 1 || phase_missed != 0) begin
      $fatal(1, "control access failed, so the trials cannot be read");
    end
    trials = 0;
    passed = 0;
    access_okay = 0;

    for (int offset = first; offset <= last; offset += step) begin
      trial(edge_index, expected, offset, 1'b0, phase);
    end

    $display("summary %s offsets %0d to %0d by %0d ps: %0d trials, %0d disagree, %0d access hangs, %0d next-access hangs, %0d next-access errors, %0d not in %s before the edge; access OKAY %0d, ERROR %0d",
             phase, first, last, step, trials, disagreed, first_hang, second_hang, second_error, phase_missed,
             state_name(expected), access_okay, access_error);
    if (passed != trials) begin
      $display("failing offsets %s: %0d to %0d ps", phase, failed_low, failed_high);
    end
    $display("reset_edge %s: %0d passed, %0d failed", phase, passed, trials - passed);
    if (passed != trials || phase_missed != 0) begin
      $error("reset_edge %s: %0d of %0d trials failed", phase, trials - passed, trials);
    end
    $finish;
  end

endmodule
