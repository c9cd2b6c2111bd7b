`timescale 1ns/1ps

module boyle_dir_tb;

  import bench_pkg::*;
  import directory_model_pkg::*;
  import core_agent_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] FABRIC_STATUS = 12'h004;
  localparam logic [11:0] CONTROL = 12'h010;
  localparam logic [11:0] LEASE = 12'h014;
  localparam logic [11:0] LTIME = 12'h018;
  localparam logic [11:0] MTIME = 12'h01C;
  localparam logic [11:0] STATUS = 12'h020;
  localparam logic [11:0] REQUEST_COUNT = 12'h024;
  localparam logic [11:0] RETRY_COUNT = 12'h028;
  localparam logic [11:0] PARITY_ERRORS = 12'h02C;
  localparam int RECALL_DEPTH = 20;
  localparam logic [31:0] IDENTITY = {8'd0, 8'(RECALL_DEPTH), 8'd8, 4'd0, SLICE};

  real period_ns;
  real hclk_period_ns;
  string test_name;
  int seed = 0;

  logic core_clk;
  logic core_rst_n;
  logic hclk;
  logic hresetn;
  logic flush;

  logic        xrq0_valid;
  logic        xrq0_ready;
  logic [95:0] xrq0_data;
  logic        xrq1_valid;
  logic        xrq1_ready;
  logic [95:0] xrq1_data;
  logic        xrs0_valid;
  logic        xrs0_ready;
  logic [95:0] xrs0_data;
  logic        xrs1_valid;
  logic        xrs1_ready;
  logic [95:0] xrs1_data;
  logic        dac_valid;
  logic        dac_ready;
  logic [39:0] dac_data;
  logic        orc_valid;
  logic        orc_ready;
  logic [47:0] orc_data;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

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
    .xrs0_ready    (xrs0_ready),
    .xrs0_data     (xrs0_data),
    .xrs1_valid    (xrs1_valid),
    .xrs1_ready    (xrs1_ready),
    .xrs1_data     (xrs1_data),
    .dac_valid     (dac_valid),
    .dac_ready     (dac_ready),
    .dac_data      (dac_data),
    .orc_valid     (orc_valid),
    .orc_ready     (orc_ready),
    .orc_data      (orc_data),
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
    .slice_id      (SLICE),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  crossbar_port #(.CHANNEL(0)) u_channel0 (
    .clock          (core_clk),
    .flush          (flush),
    .request_valid  (xrq0_valid),
    .request_ready  (xrq0_ready),
    .request_data   (xrq0_data),
    .response_valid (xrs0_valid),
    .response_ready (xrs0_ready),
    .response_data  (xrs0_data)
  );

  crossbar_port #(.CHANNEL(1)) u_channel1 (
    .clock          (core_clk),
    .flush          (flush),
    .request_valid  (xrq1_valid),
    .request_ready  (xrq1_ready),
    .request_data   (xrq1_data),
    .response_valid (xrs1_valid),
    .response_ready (xrs1_ready),
    .response_data  (xrs1_data)
  );

  data_array_model u_data_array (
    .clock         (core_clk),
    .flush         (flush),
    .slice_id      (SLICE),
    .command_valid (dac_valid),
    .command_ready (dac_ready),
    .command_data  (dac_data)
  );

  recall_network u_recall (
    .clock        (core_clk),
    .flush        (flush),
    .recall_valid (orc_valid),
    .recall_ready (orc_ready),
    .recall_data  (orc_data)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns))
      hclk_period_ns = 5.0;
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  initial begin
    hclk = 0;
    #0.31;
    forever #(hclk_period_ns / 2.0) hclk = !hclk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // a register access that runs beside the test, for resets that arrive in its middle
  bit background_start = 0;
  bit background_done = 0;
  bit background_write = 0;
  logic [11:0] background_address;
  logic [31:0] background_value;
  bit background_error = 0;
  logic [31:0] background_data = '0;

  // ports stay closed from a core reset until software opens them
  bit ports_closed = 0;
  bit enable_written = 0;
  bit control_enable = 0;
  bit fabric_reset_active = 0;
  int closed_violations = 0;

  always @(negedge core_clk) begin
    #0.03;
    if (ports_closed) begin
      if (xrs0_valid || xrs1_valid || dac_valid || orc_valid) begin
        closed_violations++;
        if (closed_violations < 4)
          fail("a response, command or recall is offered while the ports are closed");
      end
      if (xrq0_ready || xrq1_ready) begin
        if (!enable_written)
          fail("request ready before CONTROL.enable is set");
        ports_closed = 0;
      end
    end
  end

  always @(negedge hclk)
    if (fabric_reset_active) begin
      expect_true(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "register port not idle during the fabric reset");
    end

  // helpers
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  function automatic void traffic(bit on);
    u_channel0.traffic_on = on;
    u_channel1.traffic_on = on;
  endfunction

  function automatic bit bench_idle();
    return all_idle() && u_channel0.idle() && u_channel1.idle() && u_data_array.idle() &&
           u_recall.due.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!bench_idle() && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!bench_idle())
      fail($sformatf("traffic did not drain in %0d cycles", limit));
    core_cycles(4);
  endtask

  function automatic void stop_random();
    core_group::stop();
  endfunction

  function automatic void act(int core, int kind, line_t line, int step = 1);
    action_t action;
    action.kind = kind;
    action.line = line;
    action.step = step;
    action.jump = 0;
    cores[core].script.push_back(action);
  endfunction

  function automatic void act_at(int core, int kind, line_t line, stamp_t at);
    action_t action;
    action.kind = kind;
    action.line = line;
    action.jump = 1;
    action.at = at;
    cores[core].script.push_back(action);
  endfunction

  function automatic void act_raw(int core, int op, line_t line, stamp_t at, int vdiff);
    action_t action;
    action.kind = ACT_RAW;
    action.op = op;
    action.line = line;
    action.jump = 1;
    action.at = at;
    action.vdiff = vdiff;
    cores[core].script.push_back(action);
  endfunction

  function automatic stamp_t latest_lease();
    stamp_t latest;
    latest = model.mtime;
    foreach (model.lines[line])
      if (model.lines[line].lease_seen)
        latest = later_of(latest, model.lines[line].max_lease);
    return latest;
  endfunction

  task automatic write_mtime(stamp_t value);
    u_ahb.write_register(MTIME, value);
    model.mtime_written(value, control_enable);
  endtask

  task automatic write_control(logic [31:0] value);
    if (value[0])
      enable_written = 1;
    u_ahb.write_register(CONTROL, value);
    control_enable = value[0];
  endtask

  task automatic write_lease(int value);
    u_ahb.write_register(LEASE, value);
    model.lease = value;
    core_cycles(40);
  endtask

  // the software step after a core reset
  task automatic open_ports(stamp_t start);
    logic [31:0] value;
    int polls;
    @(negedge hclk);
    polls = 0;
    do begin
      u_ahb.read_register(FABRIC_STATUS, value);
      polls++;
    end while (value[0] && polls < 200);
    expect_true(!value[0], "FABRIC_STATUS still shows the core domain in reset");
    polls = 0;
    do begin
      bit error;
      u_ahb.access(0, STATUS, 3'b010, '0, value, error);
      if (error)
        value = '0;
      polls++;
    end while (!value[0] && polls < 400);
    expect_true(value[0], "STATUS.clear_done never set");
    expect_true(!value[2], "request ports open before enable");
    write_mtime(start);
    write_control(32'h1);
    polls = 0;
    do begin
      u_ahb.read_register(STATUS, value);
      polls++;
    end while (!value[2] && polls < 100);
    expect_true(value[2], "STATUS shows the request ports closed after enable");
  endtask

  task automatic assert_core_reset();
    // the reset falls between clock edges, and the port outputs must follow it at once
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 0;
    flush = 1;
    ports_closed = 1;
    enable_written = 0;
    control_enable = 0;
    #0.01;
    expect_true(!xrq0_ready && !xrq1_ready && !xrs0_valid && !xrs1_valid && !dac_valid && !orc_valid,
                "port outputs do not fall with core_rst_n");
    @(negedge core_clk);
    #0.05;
    model.core_reset();
    foreach (cores[i])
      cores[i].reset();
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1;
    flush = 0;
  endtask

  task automatic power_on(stamp_t start);
    core_rst_n = 0;
    hresetn = 0;
    flush = 1;
    ports_closed = 1;
    enable_written = 0;
    control_enable = 0;
    core_cycles(12);
    @(negedge core_clk);
    core_rst_n = 1;
    flush = 0;
    @(negedge hclk);
    hresetn = 1;
    open_ports(start);
  endtask

  function automatic line_t pick_line(int bank, int set, int tag);
    return make_line(22'(tag), 8'(set), bank);
  endfunction

  function automatic void spread_pool(int first, int last, int lines_per_bank, int sets_per_bank, int tag_base);
    core_group::pools(first, last, lines_per_bank, sets_per_bank, tag_base);
  endfunction

  function automatic void random_traffic(int first, int last, int writes, int evicts, int step, int outstanding);
    core_group::random(first, last, writes, evicts, step, outstanding);
  endfunction

  function automatic int completed();
    return model.completed;
  endfunction

  task automatic check_counters();
    logic [31:0] value;
    u_ahb.read_register(REQUEST_COUNT, value);
    expect_true(value == 32'(model.taken), $sformatf("REQUEST_COUNT %0d, requests taken %0d", value, model.taken));
    u_ahb.read_register(RETRY_COUNT, value);
    expect_true(value == 32'(model.retries), $sformatf("RETRY_COUNT %0d, RETRY sent %0d", value, model.retries));
    u_ahb.read_register(LTIME, value);
    expect_true(not_before(value, model.ltime) && not_before(later_of(model.ltime, latest_lease()), value),
                $sformatf("LTIME %h, expected %h or a lease end above it", value, model.ltime));
    u_ahb.read_register(MTIME, value);
    expect_true(not_before(value, model.mtime), $sformatf("MTIME %h below the value written %h", value, model.mtime));
    u_ahb.read_register(PARITY_ERRORS, value);
    expect_true(value == 0, $sformatf("PARITY_ERRORS %0d without a parity fault", value));
  endtask

  task automatic finish_run();
    $display("summary: test %s, %0d cycles, %0d requests taken, %0d completed, %0d retries, %0d misses",
             test_name, cycle, model.taken, model.completed, model.retries, model.misses);
    $display("summary: %0d exact predictions, %0d checks, %0d fills, %0d recalls, %0d flushes, %0d command beats",
             model.exact_checks, check_count, model.fills, model.recalls, model.flushes, u_data_array.beats);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  task automatic measure(int core, int kind, line_t line, int expected, string label, inout int worst, input int step = 1);
    int latency;
    act(core, kind, line, step);
    wait_idle();
    latency = cores[core].channel == 0 ? u_channel0.latency_last : u_channel1.latency_last;
    $display("latency: %s %0d edges", label, latency);
    if (expected > 0)
      expect_true(latency == expected, $sformatf("%s answered after %0d edges, expected %0d", label, latency, expected));
    if (expected == 7 && latency > worst)
      worst = latency;
  endtask

  // runs
  task automatic run_workload();
    int start_completed;
    int start_cycle;
    int rate;
    quiet_only = 0;
    power_on(32'h0000_1000);
    traffic(1);
    spread_pool(0, CORES - 1, 64, 64, 'h100);
    core_group::warm(0, CORES - 1);
    wait_idle();

    // warm hits and renewals spread evenly over the banks
    rotate_banks = 1;
    bank_rotation = '{0, 4};
    random_traffic(0, CORES - 1, 0, 0, 3, 8);
    core_cycles(300);
    start_completed = completed();
    start_cycle = cycle;
    u_channel0.offered_cycles = 0;
    u_channel0.blocked_cycles = 0;
    u_channel1.offered_cycles = 0;
    u_channel1.blocked_cycles = 0;
    core_cycles(4000);
    rate = (completed() - start_completed) * 1000 / (cycle - start_cycle);
    $display("workload: channel 0 offered in %0d and held off in %0d of %0d cycles, channel 1 in %0d and %0d",
             u_channel0.offered_cycles, u_channel0.blocked_cycles, cycle - start_cycle, u_channel1.offered_cycles,
             u_channel1.blocked_cycles);

    // the same mix with banks drawn at random
    rotate_banks = 0;
    core_cycles(200);
    start_completed = completed();
    start_cycle = cycle;
    core_cycles(1500);
    $display("FIGURE random_bank_requests_per_kcycle %0d", (completed() - start_completed) * 1000 / (cycle - start_cycle));

    // LEASE raised under traffic, so some steps arrive while a bank takes a request
    model.lease_floor = model.lease;
    model.lease_moving = 1;
    for (int step = 1; step <= 16; step++) begin
      u_ahb.write_register(LEASE, 10 + 2 * step);
      core_cycles(40);
      model.lease_floor = 10 + 2 * step;
      core_cycles(40);
    end
    model.lease = model.lease_floor;
    model.lease_moving = 0;
    stop_random();
    wait_idle();
    check_counters();
    expect_true(model.misses == 512, $sformatf("%0d misses in a warm workload", model.misses));
    $display("FIGURE requests_per_kcycle %0d", rate);
  endtask

  task automatic run_latency();
    int worst;
    line_t first;
    line_t second;
    line_t third;
    quiet_only = 1;
    power_on(32'h0000_2000);
    traffic(1);
    for (int i = 0; i < 4; i++)
      cores[i].max_outstanding = 1;
    first = pick_line(2, 10, 'h200);
    second = pick_line(5, 40, 'h201);
    third = pick_line(7, 200, 'h202);
    worst = 0;
    measure(0, ACT_LOAD, first, 8, "read miss", worst);
    measure(1, ACT_LOAD, first, 7, "read hit with data", worst);
    measure(1, ACT_LOAD, first, 7, "renewal", worst, 20);
    measure(1, ACT_STORE, first, 7, "upgrade", worst);
    measure(0, ACT_LOAD, second, 8, "read miss", worst);
    measure(3, ACT_STORE, second, 7, "write hit with data", worst);
    measure(3, ACT_EVICT, second, 0, "owner writeback", worst);
    measure(2, ACT_STORE, third, 8, "write miss", worst);
    act_raw(0, 5, third, cores[0].pts, VDIFF_NONE);
    wait_idle();
    expect_true(u_channel0.latency_last == 7, $sformatf("NACK after %0d edges", u_channel0.latency_last));
    for (int i = 0; i < 16; i++) begin
      line_t line;
      line = pick_line(i % 8, 100 + i, 'h210);
      measure(i % 4, ACT_LOAD, line, 8, "read miss", worst, 0);
      measure((i + 1) % 4, ACT_LOAD, line, 7, "read hit with data", worst, 0);
    end
    check_counters();
    $display("FIGURE hit_latency_cycles %0d", worst);
  endtask

  task automatic run_misses();
    line_t shared_set[9];
    line_t owned_set[9];
    stamp_t start;
    int start_completed;
    int start_cycle;
    int start_misses;
    start = 32'h0000_3000;
    quiet_only = 1;
    power_on(start);
    traffic(1);

    // evict and refill one line back to back
    for (int i = 0; i < 9; i++)
      shared_set[i] = pick_line(3, 17, 'h300 + i);
    for (int i = 0; i < 8; i++)
      act_at(0, ACT_LOAD, shared_set[i], start + 480 + 32'(i));
    wait_idle();
    act_at(2, ACT_LOAD, pick_line(0, 1, 'h3F0), start + 2000);
    wait_idle();
    act_at(4, ACT_LOAD, shared_set[8], start + 2000);
    act_at(1, ACT_STORE, shared_set[0], start + 100);
    wait_idle();
    act(0, ACT_LOAD, shared_set[0], 0);
    wait_idle();

    // nine owned lines in one set
    for (int i = 0; i < 9; i++)
      owned_set[i] = pick_line(6, 33, 'h340 + i);
    for (int i = 0; i < 8; i++)
      act(i + 8, ACT_STORE, owned_set[i]);
    wait_idle();
    act(20, ACT_LOAD, owned_set[8]);
    wait_idle();
    expect_true(model.flushes == 1, $sformatf("%0d flushes for a miss into a set of owned lines", model.flushes));
    act(21, ACT_LOAD, owned_set[0], 40);
    act(22, ACT_LOAD, owned_set[1], 40);
    wait_idle();

    // a mix with misses, owned lines and evictions
    quiet_only = 0;
    spread_pool(0, CORES - 1, 96, 8, 'h380);
    random_traffic(0, CORES - 1, 15, 5, 3, 4);
    core_cycles(300);
    start_completed = completed();
    start_misses = model.misses;
    start_cycle = cycle;
    core_cycles(3000);
    $display("FIGURE miss_requests_per_kcycle %0d", (completed() - start_completed) * 1000 / (cycle - start_cycle));
    $display("misses: %0d of %0d requests completed in the window", model.misses - start_misses,
             completed() - start_completed);
    stop_random();
    wait_idle();
    check_counters();
  endtask

  task automatic run_owned_writes();
    line_t flag;
    line_t full_set[8];
    line_t owned_set[8];
    line_t spare[14];
    int other_loads;
    int start_completed;
    int start_cycle;
    int start_writes;
    quiet_only = 0;
    power_on(32'h0000_4000);
    traffic(1);

    // 25 readers of one owned line with the recall channel held
    flag = pick_line(4, 77, 'h400);
    act(0, ACT_STORE, flag);
    wait_idle();
    recall_hold = 1;
    for (int i = 1; i <= 25; i++)
      act(i, ACT_LOAD, flag, i);
    for (int i = 26; i < 30; i++)
      for (int j = 0; j < 6; j++)
        act(i, ACT_LOAD, pick_line(4, 100 + i * 8 + j, 'h410), 1);
    core_cycles(600);
    other_loads = 0;
    for (int i = 26; i < 30; i++)
      other_loads += cores[i].loads;
    expect_true(other_loads == 24, $sformatf("%0d of 24 other reads served while recalls were held", other_loads));
    expect_true(orc_valid, "no recall waits while orc_ready is low");
    expect_true(model.retries > 0, "no RETRY while 25 readers wait on one owned line");
    recall_hold = 0;
    wait_idle();
    for (int i = 1; i <= 25; i++)
      expect_true(cores[i].loads == 1, $sformatf("reader core %0d did not read the flag line", cores[i].id));

    // a full recall buffer, and a set whose every way waits on a recall
    for (int i = 0; i < 8; i++) begin
      full_set[i] = pick_line(0, 200, 'h440 + i);
      owned_set[i] = pick_line(0, 201, 'h450 + i);
    end
    for (int i = 0; i < 14; i++)
      spare[i] = pick_line(0, 202 + i / 7, 'h460 + i);
    for (int i = 0; i < 8; i++) begin
      act(i, ACT_STORE, full_set[i]);
      act(i, ACT_STORE, owned_set[i]);
    end
    for (int i = 0; i < 14; i++)
      act(i % 8, ACT_STORE, spare[i]);
    wait_idle();
    foreach (cores[i]) begin
      cores[i].retried = 0;
      cores[i].loads = 0;
    end
    recall_hold = 1;
    for (int i = 0; i < 8; i++)
      act(8 + i, ACT_LOAD, full_set[i], 1);
    core_cycles(100);
    act(16, ACT_LOAD, pick_line(0, 200, 'h448), 1);
    core_cycles(60);
    for (int i = 0; i < RECALL_DEPTH - 8; i++)
      act(17 + i, ACT_LOAD, spare[i], 1);
    core_cycles(100);
    act(30, ACT_LOAD, spare[13], 1);
    act(31, ACT_LOAD, pick_line(0, 201, 'h458), 1);
    core_cycles(200);
    expect_true(cores[16].retried > 0, "a miss into a set whose every way waits on a recall was not retried");
    expect_true(cores[30].retried > 0, $sformatf("a request for an owned line parked beyond %0d recall entries",
                                                 RECALL_DEPTH));
    expect_true(cores[31].retried > 0, "a miss over an owned victim parked with the recall buffer full");
    expect_true(cores[16 + RECALL_DEPTH - 8].retried == 0,
                $sformatf("RETRY before %0d recall entries were in use", RECALL_DEPTH));
    recall_hold = 0;

    // cores left over below the largest depth read their lines now
    for (int i = RECALL_DEPTH - 8; i < 13; i++)
      act(17 + i, ACT_LOAD, spare[i], 1);
    wait_idle();
    for (int i = 8; i < 32; i++)
      expect_true(cores[i].loads > 0, $sformatf("core %0d did not read its owned line", cores[i].id));

    // writes to owned lines, at the recall buffer depth
    spread_pool(0, CORES - 1, 8, 8, 'h420);
    random_traffic(0, CORES - 1, 100, 0, 2, 2);
    core_cycles(400);
    start_completed = completed();
    start_writes = model.write_grants;
    start_cycle = cycle;
    core_cycles(3000);
    $display("FIGURE owned_writes_per_kcycle %0d", (model.write_grants - start_writes) * 1000 / (cycle - start_cycle));
    $display("owned writes: %0d requests completed, %0d recalls, %0d retries", completed() - start_completed,
             model.recalls, model.retries);
    stop_random();
    wait_idle();
    check_counters();
  endtask

  task automatic run_core_reset();
    line_t held;
    logic [31:0] value;
    int taken_before;
    quiet_only = 0;
    power_on(32'h0000_5000);
    traffic(1);

    // core 3 holds a long lease on the line that is written first after the reset
    held = pick_line(1, 9, 'h500);
    act_at(3, ACT_LOAD, held, 32'h0000_5000 + 4000);
    wait_idle();
    spread_pool(4, CORES - 1, 32, 16, 'h510);
    random_traffic(4, CORES - 1, 20, 5, 2, 4);
    core_cycles(600);

    // a core-side access in flight when the reset arrives ends with ERROR
    @(negedge hclk);
    start_background(0, LTIME, '0);
    hclk_cycles(2);
    expect_true(!ahb_hreadyout, "the register read ended before the core reset");
    assert_core_reset();
    wait (background_done);
    expect_true(background_error, "register access in flight at the core reset ended with OKAY");
    hclk_cycles(4);
    u_ahb.read_register(LEASE, value, 1);
    u_ahb.read_register(FABRIC_STATUS, value);
    expect_true(value[0], "FABRIC_STATUS does not show the core reset");
    u_ahb.check_register(ID, IDENTITY);
    core_cycles(10);

    // the first request after the reset is offered at once and waits for the ports
    act(1, ACT_STORE, held, 1);
    release_core_reset();
    open_ports(latest_lease() + 32'h0002_0000);
    wait_idle();
    expect_true(cores[1].stores == 1, "the write after the core reset did not complete");
    u_ahb.check_register(LEASE, 32'd10);

    // traffic again after the reset
    taken_before = model.taken;
    spread_pool(0, CORES - 1, 32, 16, 'h510);
    random_traffic(0, CORES - 1, 20, 5, 2, 4);
    core_cycles(1500);
    stop_random();
    wait_idle();
    expect_true(model.taken > taken_before + 100, "little traffic after the core reset");
    check_counters();
  endtask

  task automatic run_fabric_reset();
    logic [31:0] value;
    int start_completed;
    stamp_t raised;
    quiet_only = 0;
    power_on(32'h0000_6000);
    write_lease(16);
    traffic(1);
    spread_pool(0, CORES - 1, 32, 16, 'h600);
    random_traffic(0, CORES - 1, 10, 2, 2, 4);
    core_cycles(500);

    // a core-side write in flight when the fabric reset arrives still lands
    raised = 32'h0000_6800;
    @(negedge hclk);
    start_background(1, MTIME, raised);
    hclk_cycles(3);
    expect_true(!ahb_hreadyout, "the register write ended before the fabric reset");
    #(hclk_period_ns * 0.3);
    hresetn = 0;
    start_completed = completed();
    wait (background_done);
    hclk_cycles(1);
    fabric_reset_active = 1;

    // a transfer offered during the reset is not taken
    u_ahb.write_register(LEASE, 32'h55);
    hclk_cycles(8);
    expect_true(completed() > start_completed + 20, "traffic stopped during the fabric reset");

    // an access in the first cycle after the reset
    @(negedge hclk);
    hresetn = 1;
    fabric_reset_active = 0;
    u_ahb.check_register(LEASE, 32'd16);
    u_ahb.check_register(ID, IDENTITY);
    u_ahb.check_register(FABRIC_STATUS, 32'h0);
    u_ahb.check_register(CONTROL, 32'h1);
    u_ahb.check_register(STATUS, 32'h5, 32'h5);
    u_ahb.read_register(MTIME, value);
    expect_true(not_before(value, raised), $sformatf("MTIME %h: the write in flight at the fabric reset was lost", value));
    model.mtime_written(value, 1);
    core_cycles(500);
    stop_random();
    wait_idle();
    check_counters();

    // a fabric reset at each phase of a core-side access
    for (int delay = 0; delay < 8; delay++) begin
      @(negedge hclk);
      start_background(delay % 2, LEASE, 32'd16);
      core_cycles(delay * 2);
      #(hclk_period_ns * 0.3);
      hresetn = 0;
      wait (background_done);
      hclk_cycles(2);
      @(negedge hclk);
      hresetn = 1;
      u_ahb.check_register(LEASE, 32'd16);
    end
    u_ahb.check_register(CONTROL, 32'h1);
  endtask

  task automatic run_backpressure();
    quiet_only = 0;
    power_on(32'h0000_7000);
    traffic(1);
    response_stall = '{30, 30};
    command_stall = 30;
    recall_stall = 30;
    fill_delay = 30;
    read_delay = 8;
    writeback_delay = 30;
    recall_delay = 20;
    spread_pool(0, CORES - 1, 24, 4, 'h700);
    random_traffic(0, CORES - 1, 25, 5, 2, 4);
    core_cycles(2000);

    // responses, commands and recalls held off together
    hold_all = 1;
    core_cycles(40);
    hold_all = 0;
    core_cycles(1000);
    stop_random();
    wait_idle();
    $display("backpressure: %0d recalls, %0d flushes, %0d retries, %0d short reads, %0d fills, %0d writebacks",
             model.recalls, model.flushes, model.retries, u_data_array.short_reads, u_data_array.long_fills,
             u_data_array.long_writebacks);
    check_counters();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit error;
    int waits;
    logic [11:0] unmapped[6];
    quiet_only = 1;
    core_rst_n = 0;
    hresetn = 0;
    ports_closed = 1;
    core_cycles(12);
    core_rst_n = 1;
    flush = 0;
    @(negedge hclk);
    hresetn = 1;
    do
      u_ahb.read_register(FABRIC_STATUS, value);
    while (value[0]);

    // reset values
    u_ahb.check_register(ID, IDENTITY);
    u_ahb.check_register(CONTROL, 32'h0);
    u_ahb.check_register(LEASE, 32'h0000_000A);
    u_ahb.check_register(LTIME, 32'h0);
    u_ahb.check_register(MTIME, 32'h0);
    u_ahb.check_register(STATUS, 32'h0, 32'hFFFF_FFFE);
    u_ahb.check_register(REQUEST_COUNT, 32'h0);
    u_ahb.check_register(RETRY_COUNT, 32'h0);
    u_ahb.check_register(PARITY_ERRORS, 32'h0);

    // error responses
    unmapped = '{12'h008, 12'h00C, 12'h030, 12'h034, 12'h100, 12'hFFC};
    foreach (unmapped[i]) begin
      u_ahb.read_register(unmapped[i], value, 1);
      u_ahb.write_register(unmapped[i], 32'h1, 1);
    end
    u_ahb.read_register(12'h012, value, 1);
    u_ahb.read_register(12'h001, value, 1);
    u_ahb.write_register(12'h015, 32'h1, 1);
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      u_ahb.access(1, LEASE, 3'(size), 32'h1234, value, error);
      expect_true(error, $sformatf("write of size %0d answered OKAY", size));
      u_ahb.access(0, ID, 3'(size), '0, value, error);
      expect_true(error, $sformatf("read of size %0d answered OKAY", size));
    end
    u_ahb.check_register(LEASE, 32'h0000_000A);

    // read-only registers ignore writes
    u_ahb.write_register(ID, 32'hFFFF_FFFF);
    u_ahb.write_register(FABRIC_STATUS, 32'hFFFF_FFFF);
    u_ahb.write_register(LTIME, 32'h1234_5678);
    u_ahb.write_register(STATUS, 32'hFFFF_FFFF);
    u_ahb.write_register(REQUEST_COUNT, 32'h99);
    u_ahb.write_register(RETRY_COUNT, 32'h99);
    u_ahb.check_register(ID, IDENTITY);
    u_ahb.check_register(FABRIC_STATUS, 32'h0);
    u_ahb.check_register(LTIME, 32'h0);
    u_ahb.check_register(REQUEST_COUNT, 32'h0);
    u_ahb.check_register(RETRY_COUNT, 32'h0);

    // writable registers
    u_ahb.write_register(LEASE, 32'hABCD_0014);
    u_ahb.check_register(LEASE, 32'h0000_0014);
    u_ahb.write_register(LEASE, 32'h0000_000A);

    // MTIME loads as written while the ports are closed
    write_mtime(32'h0000_8000);
    u_ahb.check_register(MTIME, 32'h0000_8000);
    write_mtime(32'h0010_0000);
    u_ahb.check_register(MTIME, 32'h0010_0000);
    write_mtime(32'h0000_7000);
    u_ahb.check_register(MTIME, 32'h0000_7000);
    u_ahb.check_register(LTIME, 32'h0010_0000);
    u_ahb.write_register(PARITY_ERRORS, 32'h5);
    u_ahb.check_register(PARITY_ERRORS, 32'h0);

    // enable opens the ports, and the wait states of a core-side access
    do
      u_ahb.read_register(STATUS, value);
    while (!value[0]);
    write_control(32'hFFFF_FFFF);
    u_ahb.check_register(CONTROL, 32'h1);
    u_ahb.check_register(STATUS, 32'h5, 32'h7);

    // while enabled a write only raises MTIME
    write_mtime(32'h0000_6000);
    u_ahb.check_register(MTIME, 32'h0000_7000);
    write_mtime(32'h0000_7800);
    u_ahb.check_register(MTIME, 32'h0000_7800);
    u_ahb.check_register(LTIME, 32'h0010_0000);
    traffic(1);
    for (int i = 0; i < 6; i++)
      act(i, ACT_LOAD, pick_line(i, 20 + i, 'h900), 3);
    wait_idle();
    u_ahb.check_register(REQUEST_COUNT, 32'd6);
    u_ahb.check_register(RETRY_COUNT, 32'd0);
    check_counters();

    // clearing enable closes the ports
    write_control(32'h0);
    core_cycles(20);
    u_ahb.check_register(STATUS, 32'h1, 32'h7);
    act(6, ACT_LOAD, pick_line(6, 40, 'h900), 3);
    core_cycles(100);
    expect_true(cores[6].outstanding.size() == 0 && cores[6].script.size() == 1 || !xrq0_ready,
                "a request was taken with enable clear");
    expect_true(model.taken == 6, "a request was taken with enable clear");
    write_control(32'h1);
    u_ahb.check_register(STATUS, 32'h5, 32'h7);
    wait_idle(2000);
    expect_true(model.taken == 7, "the waiting request was not taken after enable");

    // core-side registers during a core reset
    assert_core_reset();
    hclk_cycles(4);
    u_ahb.read_register(LEASE, value, 1);
    u_ahb.write_register(CONTROL, 32'h1, 1);
    u_ahb.check_register(ID, IDENTITY);
    u_ahb.check_register(FABRIC_STATUS, 32'h1);
    release_core_reset();
    waits = 0;
    do begin
      u_ahb.read_register(FABRIC_STATUS, value);
      waits++;
    end while (value[0] && waits < 50);
    u_ahb.check_register(CONTROL, 32'h0);
    u_ahb.check_register(MTIME, 32'h0);
    u_ahb.check_register(LTIME, 32'h0);
    u_ahb.check_register(REQUEST_COUNT, 32'h0);
    u_ahb.check_register(LEASE, 32'h0000_000A);

    // a core reset at each phase of a core-side access
    for (int delay = 0; delay < 8; delay++) begin
      @(negedge hclk);
      start_background(delay % 2, LEASE, 32'h0000_000A);
      core_cycles(delay * 2);
      assert_core_reset();
      wait (background_done);
      expect_true(background_error || delay % 2 == 1 || background_data == 32'h0000_000A,
                  $sformatf("LEASE read cut by a core reset returned %h with OKAY", background_data));
      hclk_cycles(2);
      release_core_reset();
      waits = 0;
      do begin
        u_ahb.read_register(FABRIC_STATUS, value);
        waits++;
      end while (value[0] && waits < 50);
      u_ahb.check_register(LEASE, 32'h0000_000A);
    end
  endtask

  task automatic run_review_cases();
    line_t line;
    quiet_only = 0;
    power_on(32'h0000_8000);
    traffic(1);
    fill_delay = 60;
    writeback_delay = 60;
    read_delay = 1;

    // a fill on one slot and a read of its way on the other
    for (int i = 0; i < 8; i++) begin
      line = pick_line(i, 50 + i, 'h800 + i);
      act(0, ACT_LOAD, line);
      act(1, ACT_LOAD, line);
    end
    wait_idle();

    // a replayed read right behind an owner's writeback accept
    for (int i = 0; i < 8; i++) begin
      line = pick_line(i, 60 + i, 'h810 + i);
      act(2, ACT_STORE, line);
    end
    wait_idle();
    for (int i = 0; i < 8; i++) begin
      line = pick_line(i, 60 + i, 'h810 + i);
      act(3, ACT_LOAD, line);
      act(5, ACT_STORE, line);
    end
    wait_idle();

    // two writers of one shared line with the first grant held back
    grant_delay = 40;
    for (int i = 0; i < 4; i++) begin
      line = pick_line(7, 90 + i, 'h880);
      act(4, ACT_LOAD, line);
      act(7, ACT_LOAD, line);
      wait_idle();
      act(4, ACT_STORE, line);
      act(7, ACT_STORE, line);
      wait_idle();
    end
    grant_delay = 0;
    expect_true(cores[4].recalls_held + cores[7].recalls_held > 0, "no recall reached a core before its grant");

    // a writeback racing a recall
    recall_delay = 10;
    for (int i = 0; i < 4; i++) begin
      line = pick_line(2, 120 + i, 'h8A0);
      act(8, ACT_STORE, line);
      wait_idle();
      act(9, ACT_LOAD, line);
      act(8, ACT_EVICT, line);
      wait_idle();
    end
    recall_delay = 0;

    // writebacks from a core that does not own the line, and reserved opcodes
    line = pick_line(3, 130, 'h8B0);
    act(10, ACT_LOAD, line);
    wait_idle();
    act_raw(12, OP_WRITEBACK, line, cores[10].pts, 0);
    act_raw(12, OP_WRITEBACK, pick_line(3, 131, 'h8B0), cores[10].pts, 0);
    for (int op = 3; op < 8; op++)
      act_raw(14, op, line, cores[14].pts, VDIFF_NONE);
    wait_idle();
    act(11, ACT_LOAD, line, 20);
    wait_idle();

    // a writeback from a core that does not own an owned line changes nothing
    line = pick_line(4, 132, 'h8B0);
    act(13, ACT_STORE, line);
    wait_idle();
    act_raw(12, OP_WRITEBACK, line, cores[13].pts + 4, 2);
    wait_idle();
    act(15, ACT_LOAD, line, 8);
    wait_idle();
    expect_true(cores[15].cache.exists(line) && cores[15].cache[line].value == model.current_value(line),
                "the owner's store was not read after a writeback from another core");

    for (int bank = 0; bank < 8; bank++)
      bank_cases(bank);
    return_order(1);
    return_order(0);
    fill_recall_buffers();

    // a lease of 0x400 keeps the low seven bits of every lease end in the victim sets at zero
    write_lease(32'h400);
    for (int bank = 0; bank < 8; bank++)
      victim_order(bank, 32'h0000_9000 + 32'h1000 * bank);
    write_lease(10);
    check_counters();
  endtask

  task automatic bank_cases(int bank);
    line_t line;
    line_t owned[9];
    line_t flushed;
    int flushes;
    int loads;

    // tags with their high bits set
    for (int way = 0; way < 8; way++)
      act(0, ACT_LOAD, pick_line(bank, 160, 'h3FFFC0 + way));
    wait_idle();
    for (int way = 0; way < 8; way++)
      act(2, ACT_LOAD, pick_line(bank, 160, 'h3FFFC0 + way));
    wait_idle();

    // a miss into a set of owned lines flushes way 0 and fills it
    for (int way = 0; way < 9; way++)
      owned[way] = pick_line(bank, 162, 'hC20 + way);
    act(16, ACT_STORE, owned[0]);
    wait_idle();
    for (int way = 1; way < 8; way++)
      act(16 + way, ACT_STORE, owned[way]);
    wait_idle();
    flushes = model.flushes;
    act(24, ACT_LOAD, owned[8]);
    wait_idle();
    expect_true(model.flushes == flushes + 1, $sformatf("bank %0d: %0d flushes for a miss into a set of owned lines",
                                                        bank, model.flushes - flushes));
    expect_true(model.flush_line[bank] == owned[0] && model.flush_owner[bank] == cores[16].id,
                $sformatf("bank %0d: FLUSH to core %0d for %h, expected core %0d for the line in way 0", bank,
                          model.flush_owner[bank], model.flush_line[bank], cores[16].id));
    expect_true(model.lines[owned[8]].way == 0, $sformatf("bank %0d: the miss behind a FLUSH filled way %0d", bank,
                                                          model.lines[owned[8]].way));
    act(25, ACT_LOAD, owned[0]);
    wait_idle();

    // with recalls held, readers of an owned line park in order and the rest of the set is served
    line = pick_line(bank, 163, 'hC30);
    act(26, ACT_STORE, line);
    act(27, ACT_LOAD, pick_line(bank, 163, 'hC31));
    wait_idle();
    recall_hold = 1;
    for (int reader = 1; reader < 6; reader += 2) begin
      act(reader, ACT_LOAD, line);
      core_cycles(6);
    end
    loads = cores[28].loads;
    act(28, ACT_LOAD, pick_line(bank, 163, 'hC31));
    act(28, ACT_LOAD, pick_line(bank, 163, 'hC32));
    core_cycles(120);
    expect_true(cores[28].loads == loads + 2,
                $sformatf("bank %0d: reads of other lines in the set of a parked line waited on its recall", bank));
    recall_hold = 0;
    wait_idle();
  endtask

  // every recall-buffer entry of every bank in use, first by readers of one line, then by misses over owned lines
  task automatic fill_recall_buffers();
    int loads;
    int recalls;
    int flushes;
    for (int bank = 0; bank < 8; bank++)
      act(30, ACT_STORE, pick_line(bank, 168, 'hC50));
    wait_idle();
    recall_hold = 1;
    for (int reader = 0; reader < 32; reader++)
      if (reader % 2 == 1 || reader < 8)
        for (int bank = 0; bank < 8; bank++)
          act(reader, ACT_LOAD, pick_line(bank, 168, 'hC50));
    core_cycles(300);
    loads = cores[8].loads;
    for (int bank = 0; bank < 8; bank++)
      act(8, ACT_LOAD, pick_line(bank, 168, 'hC51));
    core_cycles(150);
    expect_true(cores[8].loads == loads + 8, "reads of other lines in sets with parked readers waited on a recall");
    recall_hold = 0;
    wait_idle();

    for (int bank = 0; bank < 8; bank++)
      for (int way = 0; way < 24; way++)
        act((bank * 24 + way) % 32, ACT_STORE, pick_line(bank, 165 + way / 8, 'hC60 + way % 8));
    wait_idle();
    recalls = model.recalls;
    flushes = model.flushes;
    recall_hold = 1;
    for (int bank = 0; bank < 8; bank++)
      for (int miss = 0; miss < RECALL_DEPTH; miss++)
        act((bank * RECALL_DEPTH + miss + 7) % 32, ACT_LOAD, pick_line(bank, 165 + miss / 8, 'hC70 + miss % 8));
    core_cycles(400);
    recall_hold = 0;
    wait_idle();
    expect_true(model.recalls == recalls, $sformatf("%0d RECALLs for misses over owned lines", model.recalls - recalls));
    expect_true(model.flushes - flushes > 8 * RECALL_DEPTH - 16,
                $sformatf("%0d FLUSHes for %0d misses over owned lines", model.flushes - flushes, 8 * RECALL_DEPTH));

    // entries freed by one line's writeback are reused by later readers of another line, which must replay last
    for (int bank = 0; bank < 8; bank++) begin
      act(28, ACT_STORE, pick_line(bank, 169, 'hCA0));
      act(30, ACT_STORE, pick_line(bank, 169, 'hCA1));
    end
    wait_idle();
    recall_hold = 1;
    for (int bank = 0; bank < 8; bank++)
      for (int core = 1; core < 32; core += 2)
        act(core, ACT_LOAD, pick_line(bank, 169, 'hCA0));
    core_cycles(150);
    for (int bank = 0; bank < 8; bank++)
      for (int core = 0; core < 8; core += 2)
        act(core, ACT_LOAD, pick_line(bank, 169, 'hCA1));
    core_cycles(80);
    for (int bank = 0; bank < 8; bank++)
      act(28, ACT_EVICT, pick_line(bank, 169, 'hCA0));
    core_cycles(300);
    for (int bank = 0; bank < 8; bank++) begin
      for (int core = 8; core < 28; core += 2)
        act(core, ACT_LOAD, pick_line(bank, 169, 'hCA1));
      for (int core = 1; core < 12; core += 2)
        act(core, ACT_LOAD, pick_line(bank, 169, 'hCA1));
    end
    core_cycles(150);
    recall_hold = 0;
    wait_idle();
  endtask

  // responses waiting in every bank leave a channel round robin
  task automatic return_order(int channel);
    int order[$];
    bit seen[8];
    for (int bank = 0; bank < 8; bank++)
      for (int copy = 0; copy < 2; copy++)
        act(2 * bank + 1 - channel, ACT_LOAD, pick_line(bank, 164, 'hC40 + 2 * channel + copy));
    wait_idle();
    response_hold[channel] = 1;
    for (int bank = 0; bank < 8; bank++)
      for (int copy = 0; copy < 2; copy++)
        act(2 * bank + channel, ACT_LOAD, pick_line(bank, 164, 'hC40 + 2 * channel + copy));
    core_cycles(150);
    u_channel0.answer_banks.delete();
    u_channel1.answer_banks.delete();
    response_hold[channel] = 0;
    wait_idle();
    order = channel == 0 ? u_channel0.answer_banks : u_channel1.answer_banks;
    expect_true(order.size() == 16, $sformatf("channel %0d: %0d of 16 held responses", channel, order.size()));
    for (int i = 2; i < 10 && i < order.size(); i++) begin
      expect_true(!seen[order[i]], $sformatf("channel %0d: bank %0d answered twice in one round, order %p", channel,
                                             order[i], order));
      seen[order[i]] = 1;
    end
  endtask

  // victim classes, with a lease long enough that leases outlast LTIME
  task automatic victim_order(int bank, stamp_t start);
    line_t line[10];
    int lowest;
    for (int way = 0; way < 10; way++)
      line[way] = pick_line(bank, 161, 'hC10 + way);
    for (int way = 0; way < 8; way++) begin
      act_at(way, ACT_LOAD, line[way], start + 32'h400 - 32'h80 * way);
      wait_idle();
    end

    // hits that keep the stored lease end, twice, so the second reads back what the first stored
    for (int reader = 9; reader < 11; reader++)
      for (int way = 0; way < 8; way++) begin
        act_at(reader, ACT_LOAD, line[way], start + 32'h20);
        wait_idle();
      end

    // no lease has ended, so the lowest rts goes
    act_at(8, ACT_LOAD, line[8], start + 32'h400);
    wait_idle();
    expect_true(model.lines[line[8]].way == 7, $sformatf("bank %0d: a miss over live leases took way %0d, not way 7",
                                                         bank, model.lines[line[8]].way));

    // every lease has ended, so the lowest way goes
    act_at(10, ACT_LOAD, pick_line(bank, 170, 'hC1F), start + 32'hC00);
    wait_idle();
    core_cycles(64);
    act_at(11, ACT_LOAD, line[9], start + 32'hC00);
    wait_idle();
    lowest = model.lines[line[9]].way;
    expect_true(lowest == 0, $sformatf("bank %0d: a miss over ended leases took way %0d, not way 0", bank, lowest));

    // live leases a few units apart in shuffled order, each miss taking the lowest
    begin
      int spread[$];
      for (int way = 0; way < 8; way++)
        spread.push_back(way * 4 + $urandom_range(3));
      spread.shuffle();
      for (int way = 0; way < 8; way++) begin
        act_at(way, ACT_LOAD, pick_line(bank, 171, 'hC80 + way), start + 32'hC20 + 32'(spread[way]));
        wait_idle();
      end
    end
    for (int miss = 0; miss < 8; miss++) begin
      line_t incoming;
      stamp_t least;
      lowest = -1;
      for (int way = 0; way < 8; way++) begin
        line_record record;
        record = model.way_record(bank, 171, way);
        if (lowest < 0 || is_after(least, record.rts)) begin
          lowest = way;
          least = record.rts;
        end
      end
      incoming = pick_line(bank, 171, 'hC90 + miss);
      act_at(12 + miss, ACT_LOAD, incoming, start + 32'hC40);
      wait_idle();
      expect_true(model.lines[incoming].way == lowest,
                  $sformatf("bank %0d: a miss took way %0d, but way %0d has the lowest rts %h", bank,
                            model.lines[incoming].way, lowest, least));
    end
  endtask

  task automatic run_times();
    stamp_t base;
    stamp_t now;
    quiet_only = 0;
    walks_allowed = 1;
    base = 32'h0001_0000;
    power_on(base);
    traffic(1);

    // far above the base, below it, and near the top of the offsets
    act_at(0, ACT_LOAD, pick_line(2, 5, 'hA00), base + 80000);
    act_at(1, ACT_LOAD, pick_line(2, 6, 'hA00), base - 5000);
    act_at(2, ACT_LOAD, pick_line(3, 7, 'hA00), base + 32'hFFF0);
    act_at(3, ACT_LOAD, pick_line(3, 8, 'hA00), base + 32'hFFF8);
    wait_idle();
    act(1, ACT_LOAD, pick_line(2, 6, 'hA00), 20);
    wait_idle();

    // a renewal after a rebase
    act_at(4, ACT_LOAD, pick_line(5, 9, 'hA10), base + 100);
    wait_idle();
    act_at(5, ACT_LOAD, pick_line(5, 10, 'hA10), base + 32'h0002_0000);
    wait_idle();
    core_cycles(800);
    act(4, ACT_LOAD, pick_line(5, 9, 'hA10), 30);
    wait_idle();

    // quiet banks fall 2^30 behind LTIME and walk to it before their next request
    for (int bank = 1; bank < 8; bank++)
      act_at(23 + bank, ACT_LOAD, pick_line(bank, 11, 'hA20), base + 50);
    wait_idle();
    now = base;
    for (int step = 1; step <= 4; step++) begin
      now = base + 32'h1000_0000 * step + (step == 4 ? 32'h0010_0000 : 0);
      act_at(7, ACT_LOAD, pick_line(0, 12 + step, 'hA30), now);
      wait_idle();
      core_cycles(1000);
    end
    for (int bank = 1; bank < 8; bank++) begin
      cores[23 + bank].retried = 0;
      act_at(23 + bank, ACT_LOAD, pick_line(bank, 11, 'hA20), now + 16);
    end
    act_at(8, ACT_LOAD, pick_line(6, 12, 'hA20), now + 20);
    wait_idle();
    for (int bank = 1; bank < 8; bank++)
      expect_true(cores[23 + bank].retried == 0,
                  $sformatf("bank %0d: RETRY for a time near LTIME after the bank fell 2^30 behind", bank));

    // times that cross 2^32
    for (stamp_t target = now + 32'h3000_0000; is_after(32'hFFFF_FF00, target); target += 32'h3000_0000) begin
      write_mtime(target);
      act_at(9, ACT_LOAD, pick_line(1, 20, 'hA40), target + 8);
      wait_idle();
      core_cycles(1000);
      now = target;
    end
    write_mtime(32'hFFFF_FF00);
    core_cycles(1000);
    act_at(10, ACT_LOAD, pick_line(4, 21, 'hA50), 32'hFFFF_FFF8);
    act_at(11, ACT_LOAD, pick_line(4, 22, 'hA50), 32'hFFFF_FFFC);
    wait_idle();
    act(10, ACT_STORE, pick_line(4, 21, 'hA50), 8);
    act(11, ACT_STORE, pick_line(4, 22, 'hA50), 8);
    wait_idle();
    act_at(12, ACT_LOAD, pick_line(4, 21, 'hA50), 32'h0000_0040);
    act_at(13, ACT_LOAD, pick_line(4, 22, 'hA50), 32'h0000_0040);
    wait_idle();
    for (int i = 14; i < 18; i++)
      act_at(i, ACT_LOAD, pick_line(i % 8, 30 + i, 'hA60), 32'h0000_0100 + 32'(i));
    wait_idle();

    // a fill time that the bank cannot hold, for a read and a write miss
    now = model.mtime;
    act_at(18, ACT_LOAD, pick_line(3, 79, 'hA80), now + 32'h100);
    wait_idle();
    write_mtime(now + 32'h0003_0000);
    core_cycles(40);
    act_at(18, ACT_LOAD, pick_line(3, 80, 'hA80), now + 32'h200);
    act_at(19, ACT_STORE, pick_line(3, 81, 'hA80), now + 32'h204);
    wait_idle();

    // an owner writeback whose rts the bank cannot hold; a stale walk may have left the base near LTIME
    now = later_of(model.mtime, model.ltime) + 32'h100;
    act_at(20, ACT_STORE, pick_line(5, 82, 'hA80), now);
    wait_idle();
    act_at(20, ACT_LOAD, pick_line(5, 82, 'hA80), now + 32'h0002_0000);
    wait_idle();
    cores[20].retried = 0;
    act(20, ACT_EVICT, pick_line(5, 82, 'hA80));
    wait_idle();
    expect_true(cores[20].retried > 0, "a writeback whose rts cannot be held was not retried");
    act(21, ACT_LOAD, pick_line(5, 82, 'hA80), 8);
    wait_idle();

    // two walks started together in one bank, with reads behind them
    now = model.ltime;
    act_at(22, ACT_LOAD, pick_line(6, 83, 'hA80), now + 32'h0002_0000);
    act_at(23, ACT_LOAD, pick_line(6, 84, 'hA80), now + 32'h0004_0000);
    for (int i = 24; i < 32; i++)
      act_at(i, ACT_LOAD, pick_line(6, 85 + i, 'hA80), now + 32'h0004_0000 + 32'(i));
    wait_idle();

    // a walk keeps every time above its new base, so a renewal after it confirms the version exactly
    now = later_of(model.ltime, model.mtime) + 32'h0004_0000;
    for (int bank = 0; bank < 8; bank++)
      act_at(bank, ACT_LOAD, pick_line(bank, 90, 'hAC0), now);
    wait_idle();
    core_cycles(800);
    for (int bank = 0; bank < 8; bank++)
      for (int way = 0; way < 8; way++)
        act_at(8 + way, ACT_STORE, pick_line(bank, 91, 'hAC0 + way), now + 32'h3000);
    wait_idle();
    for (int bank = 0; bank < 8; bank++)
      for (int way = 0; way < 8; way++)
        act(8 + way, ACT_EVICT, pick_line(bank, 91, 'hAC0 + way));
    wait_idle();

    // a move of 0x8106 sets both low bits of the negated step that plain offsets leave clear
    for (int bank = 0; bank < 8; bank++)
      act_at(16 + bank, ACT_LOAD, pick_line(bank, 92, 'hAC0), now + 32'h8106);
    wait_idle();
    core_cycles(800);
    for (int bank = 0; bank < 8; bank++)
      for (int way = 0; way < 8; way++)
        act_at(8 + way, ACT_LOAD, pick_line(bank, 91, 'hAC0 + way), now + 32'h3100);
    wait_idle();
    for (int bank = 0; bank < 8; bank++)
      for (int way = 0; way < 8; way++) begin
        line_t line;
        line = pick_line(bank, 91, 'hAC0 + way);
        expect_true(cores[8 + way].cache.exists(line) && cores[8 + way].cache[line].wts == now + 32'h3000 &&
                    cores[8 + way].cache[line].rts == now + 32'h3100 + 32'(model.lease),
                    $sformatf("%s: renewal after a walk does not keep wts %h", line_name(line), now + 32'h3000));
      end
  endtask

  task automatic run_counterexamples();
    line_t line;
    line_t other;
    quiet_only = 0;
    power_on(32'h0000_9000);
    traffic(1);

    // recall_meets_outstanding_write
    line = pick_line(3, 44, 'hB00);
    grant_delay = 60;
    act(0, ACT_STORE, line);
    core_cycles(20);
    act(1, ACT_LOAD, line);
    wait_idle();
    grant_delay = 0;
    expect_true(cores[0].recalls_held == 1, "the recall that met an outstanding write was not held");
    expect_true(cores[1].cache.exists(line) && cores[1].cache[line].value == model.current_value(line),
                "the reader did not get the data of the owner's store");

    // writeback_behind_blocked_head
    line = pick_line(5, 45, 'hB10);
    act(2, ACT_STORE, line);
    wait_idle();
    // the owner must see the recall only after the buffer has filled, whatever the random draws
    recall_delay = 150;
    recall_delay_fixed = 1;
    act(3, ACT_LOAD, line);
    core_cycles(40);
    recall_hold = 1;
    for (int i = 4; i < RECALL_DEPTH + 7; i++)
      act(i, ACT_LOAD, line);
    core_cycles(60);
    hold_all = 1;
    core_cycles(30);
    hold_all = 0;
    recall_hold = 0;
    wait_idle();
    recall_delay = 0;
    recall_delay_fixed = 0;
    expect_true(model.retries > 0, "no RETRY once the recall buffer was full");
    for (int i = 3; i < RECALL_DEPTH + 7; i++)
      expect_true(cores[i].loads == 1, $sformatf("core %0d did not read the line behind the writeback", cores[i].id));

    // grant_after_lease_passed
    line = pick_line(6, 46, 'hB20);
    other = pick_line(2, 47, 'hB20);
    act(28, ACT_LOAD, line, 0);
    act(28, ACT_LOAD, other, 0);
    act_at(28, ACT_TICK, line, 32'h0000_A000);
    grant_delay = 30;
    wait_idle();
    grant_delay = 0;
    expect_true(cores[28].loads == 0, "a grant whose lease had passed served a load");
    act(28, ACT_LOAD, line, 0);
    wait_idle();
    expect_true(cores[28].loads == 1 && cores[28].renewals == 1, "the core did not renew the passed grant");
    check_counters();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("trace_set=%d", trace_set))
      trace_set++;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    model = new();
    build_cores();
    core_rst_n = 0;
    hresetn = 0;
    flush = 1;
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "misses": run_misses();
      "owned_writes": run_owned_writes();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "review_cases": run_review_cases();
      "times": run_times();
      "counterexamples": run_counterexamples();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin
    int watchdog_cycles;
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = 60000;
    core_cycles(watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
    finish_run();
  end


  initial
    forever begin
      @(negedge hclk);
      if (background_start) begin
        background_start = 0;
        u_ahb.access(background_write, background_address, 3'b010, background_value, background_data,
                     background_error);
        background_done = 1;
      end
    end

  task automatic start_background(bit write, logic [11:0] address, logic [31:0] value);
    background_write = write;
    background_address = address;
    background_value = value;
    background_done = 0;
    background_start = 1;
    @(negedge hclk);
  endtask

endmodule
