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
  localparam logic [11:0] RECALL_COUNT = 12'h030;
  localparam int RECALL_DEPTH = 20;

  // hclk edges from the one at which the register port sees the synchronized acknowledge to its answer
  localparam int ANSWER_DELAY = 3;
  localparam logic [31:0] IDENTITY = {8'd0, 8'(RECALL_DEPTH), 8'd8, 4'd0, SLICE};

  real period_ns;
  real hclk_period_ns;
  string test_name;
  int seed = 0;
  int watchdog_cycles = 60000;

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
  realtime core_reset_time;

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

  // the close reaches the ports some cycles after the OKAY, and STATUS[2] shows when it has
  task automatic set_enable(bit enable);
    logic [31:0] value;
    int polls;
    model.ports_switching = 1;
    write_control(32'(enable));
    polls = 0;
    do begin
      u_ahb.read_register(STATUS, value);
      polls++;
    end while (value[2] != enable && polls < 100);
    expect_true(value[2] == enable, $sformatf("STATUS[2] reads %0d after enable was set to %0d", value[2], enable));
    model.ports_refuse = !enable;
    model.ports_switching = 0;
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
    core_reset_time = $realtime;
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
    power_on_closed();
    open_ports(start);
  endtask

  task automatic power_on_closed();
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
    check_recall_count();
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

    // the cases of the model's counterexamples follow with every core free again
    for (int i = 0; i < 4; i++)
      cores[i].max_outstanding = 8;
    counterexamples();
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
    refill_after_flush(4, 8);
    refill_after_flush(0, 8);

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
    owned_mix(3000);
    $display("misses: %0d FLUSHes and %0d RECALLs in all", model.flushes, model.recalls);
    check_counters();
  endtask

  // a line flushed out of way 2 and written back is refilled by the read parked behind the miss, while other
  // flushes free ways 0 and 1 in the same cycles, and its grant must bring the written-back data. Owners keep
  // their recalls until the step that answers them.
  task automatic refill_after_flush(int bank, int set);
    line_t owned[8];
    line_t absent[3];
    int recalls;
    int flushes;
    int version;
    for (int way = 0; way < 8; way++)
      owned[way] = pick_line(bank, set, 'h3A0 + way);
    for (int way = 0; way < 3; way++)
      absent[way] = pick_line(bank, set, 'h3B0 + way);
    for (int core = 17; core < 26; core++) begin
      cores[core].loads = 0;
      cores[core].stores = 0;
    end

    // eight owners fill the set in way order
    for (int way = 0; way < 8; way++) begin
      cores[9 + way].keep_recalls = 1;
      act(9 + way, ACT_STORE, owned[way]);
      wait_idle();
    end
    for (int way = 0; way < 8; way++)
      expect_true(model.lines[owned[way]].way == way,
                  $sformatf("%s filled way %0d, expected way %0d", line_name(owned[way]), model.lines[owned[way]].way,
                            way));
    recalls = model.recalls;
    flushes = model.flushes;

    // reads of ways 0 and 1 park on their RECALLs
    act(17, ACT_LOAD, owned[0]);
    act(18, ACT_LOAD, owned[1]);
    core_cycles(60);
    expect_true(model.recalls == recalls + 2, $sformatf("%0d RECALLs for reads of two owned lines",
                                                        model.recalls - recalls));

    // a miss skips the ways with a recall pending and flushes way 2, and a read of way 2's line parks behind it
    act(19, ACT_LOAD, absent[2]);
    core_cycles(60);
    expect_true(model.flushes == flushes + 1 && model.flush_line[bank] == owned[2],
                $sformatf("%0d FLUSHes, the last for %h, expected one for %h in way 2", model.flushes - flushes,
                          model.flush_line[bank], owned[2]));
    act(20, ACT_LOAD, owned[2]);
    core_cycles(60);
    expect_true(model.recalls == recalls + 2 && model.flushes == flushes + 1,
                "a read of a line under FLUSH sent a recall");

    // ways 0 and 1 come back shared and are written by two new owners
    cores[9].answer_kept();
    cores[10].answer_kept();
    core_cycles(80);
    expect_true(cores[17].loads == 1 && cores[18].loads == 1, "the reads of ways 0 and 1 were not served");
    cores[22].keep_recalls = 1;
    cores[23].keep_recalls = 1;
    act(22, ACT_STORE, owned[0]);
    act(23, ACT_STORE, owned[1]);
    core_cycles(60);
    expect_true(cores[22].stores == 1 && cores[23].stores == 1, "the writes of ways 0 and 1 were not granted");

    // two more misses flush ways 0 and 1
    act(24, ACT_LOAD, absent[0]);
    core_cycles(30);
    act(25, ACT_LOAD, absent[1]);
    core_cycles(60);
    expect_true(model.flushes == flushes + 3, $sformatf("%0d FLUSHes for three misses into a set of owned lines",
                                                        model.flushes - flushes));

    // writebacks of ways 0 and 2 are taken in one cycle, way 1's in the next
    @(posedge core_clk);
    #0.1;
    cores[22].answer_kept();
    cores[11].answer_kept();
    @(posedge core_clk);
    #0.1;
    cores[23].answer_kept();
    for (int way = 0; way < 8; way++)
      cores[9 + way].answer_kept();
    wait_idle();
    version = version_of_value(model.current_value(owned[2]));
    expect_true(cores[20].cache.exists(owned[2]) && cores[20].cache[owned[2]].value == model.current_value(owned[2]),
                $sformatf("%s refilled after its FLUSH: the read parked behind the miss got version %0d, expected %0d",
                          line_name(owned[2]), cores[20].cache.exists(owned[2]) ?
                          version_of_value(cores[20].cache[owned[2]].value) : -1, version));
    expect_true(cores[24].loads == 1 && cores[25].loads == 1 && cores[19].loads == 1,
                "a miss parked under a FLUSH was not served");
  endtask

  // twelve lines for each set, written often and recalled late, so misses meet owned ways with recalls pending
  task automatic owned_mix(int cycles);
    spread_pool(0, CORES - 1, 24, 2, 'h3C0);
    random_traffic(0, CORES - 1, 40, 5, 2, 4);
    recall_delay = 20;
    core_cycles(cycles);
    stop_random();
    wait_idle();
    recall_delay = 0;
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

  // a fabric reset follows on the traffic that the core reset left running
  task automatic run_resets();
    run_core_reset();
    fabric_reset_cases();
    reload_below_held_time();
  endtask

  // neither the link register nor the bank's copy of its beat is reset, so a bank's last beat before a core
  // reset, here LTIME 0x5000_0040, is still held after it; with no lease left, MTIME may then be loaded far
  // below that time and must read back as loaded
  task automatic reload_below_held_time();
    stamp_t start;
    start = 32'h0000_6000;
    open_ports(32'h5000_0000);
    write_lease(10);
    act_at(2, ACT_LOAD, pick_line(3, 12, 'h620), 32'h5000_0040);
    wait_idle();
    u_ahb.check_register(LTIME, 32'h5000_0040);
    core_cycles(100);
    assert_core_reset();
    core_cycles(10);
    release_core_reset();
    open_ports(start);
    core_cycles(1500);
    u_ahb.check_register(MTIME, start);
    u_ahb.check_register(LTIME, start);
  endtask

  task automatic fabric_reset_cases();
    logic [31:0] value;
    int start_completed;
    stamp_t raised;
    write_lease(16);
    traffic(1);
    spread_pool(0, CORES - 1, 32, 16, 'h600);
    random_traffic(0, CORES - 1, 10, 2, 2, 4);
    core_cycles(500);

    // a core-side write in flight when the fabric reset arrives still lands
    raised = later_of(model.mtime, model.ltime) + 32'h0000_0800;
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
    fabric_reset_write(32'h0000_0021);

    // at half the hclk period the core side takes the request after the reset's first hclk edge
    period_ns = hclk_period_ns / 2.0;
    core_cycles(4);
    fabric_reset_write(32'h0000_0022);
    period_ns = 1.25;
    core_cycles(4);
    both_resets();
  endtask

  // both resets fall during a LEASE read and rise on one hclk edge, and the first access after each
  task automatic both_resets();
    @(negedge hclk);
    start_background(0, LEASE, '0);
    hclk_cycles(1);
    hresetn = 0;
    assert_core_reset();
    wait (background_done);
    hclk_cycles(1);
    fabric_reset_active = 1;
    hclk_cycles(4);
    @(negedge hclk);
    hresetn = 1;
    fabric_reset_active = 0;
    release_core_reset();
    u_ahb.check_register(FABRIC_STATUS, 32'h1);
    wait_core_domain();
    u_ahb.check_register(LEASE, 32'h0000_000A);
    u_ahb.check_register(CONTROL, 32'h0);
  endtask

  // a fabric reset just after the first edge of a LEASE write's data phase, which raised the request
  task automatic fabric_reset_write(logic [31:0] value);
    logic [31:0] data;
    bit error;
    fork
      u_ahb.access(1, LEASE, 3'b010, value, data, error);
      begin
        @(posedge ahb_hsel);
        repeat (2) @(posedge hclk);
        #(hclk_period_ns * 0.1);
        hresetn = 0;
      end
    join
    hclk_cycles(1);
    fabric_reset_active = 1;
    hclk_cycles(4);
    @(negedge hclk);
    hresetn = 1;
    fabric_reset_active = 0;
    u_ahb.check_register(LEASE, value);
    write_lease(16);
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
    int read_retries;
    int write_retries;
    int fills;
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
    u_ahb.check_register(RECALL_COUNT, 32'h0);

    // error responses
    unmapped = '{12'h008, 12'h00C, 12'h034, 12'h03C, 12'h100, 12'hFFC};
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
    u_ahb.write_register(RECALL_COUNT, 32'h99);
    u_ahb.check_register(ID, IDENTITY);
    u_ahb.check_register(FABRIC_STATUS, 32'h0);
    u_ahb.check_register(LTIME, 32'h0);
    u_ahb.check_register(REQUEST_COUNT, 32'h0);
    u_ahb.check_register(RETRY_COUNT, 32'h0);
    u_ahb.check_register(RECALL_COUNT, 32'h0);

    // writable registers
    u_ahb.write_register(LEASE, 32'hABCD_0014);
    u_ahb.check_register(LEASE, 32'h0000_0014);
    u_ahb.write_register(LEASE, 32'h0000_000A);

    // MTIME loads as write_retries while the ports are closed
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

    // clearing enable closes the ports, which refuse reads and writes until enable is set again
    set_enable(0);
    u_ahb.check_register(STATUS, 32'h1, 32'h7);
    read_retries = cores[6].retried;
    write_retries = cores[7].retried;
    fills = model.fills;
    act(6, ACT_LOAD, pick_line(6, 40, 'h900), 3);
    act(7, ACT_STORE, pick_line(5, 40, 'h900), 3);
    core_cycles(100);
    expect_true(cores[6].retried >= read_retries + 2 && cores[6].busy.exists(pick_line(6, 40, 'h900)),
                $sformatf("a read offered to the closed ports got %0d RETRYs in 100 cycles",
                          cores[6].retried - read_retries));
    expect_true(cores[7].retried >= write_retries + 2 && cores[7].busy.exists(pick_line(5, 40, 'h900)),
                $sformatf("a write offered to the closed ports got %0d RETRYs in 100 cycles",
                          cores[7].retried - write_retries));
    expect_true(model.fills == fills, "a request taken with the ports closed filled its line");
    set_enable(1);
    wait_idle(2000);
    expect_true(cores[6].loads == 1 && cores[7].stores == 1, "the refused requests were not served after enable");
    check_counters();
    parked_while_closed(2);
    parked_while_closed(0);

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

    // LTIME follows the leases from here, for the refused reads
    open_ports(32'h0000_3000);
    for (int channel = 0; channel < 2; channel++) begin
      writeback_behind_refused(0, channel);
      writeback_behind_refused(3, channel);
    end
  endtask

  // a read parked on an owned line when enable is cleared is still answered while the ports stay closed, and the
  // owner offers its writeback until the block takes it
  task automatic parked_while_closed(int bank);
    line_t line;
    int recalls;
    int loads;
    int waited;
    line = pick_line(bank, 44, 'h910);
    act(1, ACT_STORE, line, 3);
    wait_idle();
    cores[1].keep_recalls = 1;
    recalls = model.recalls;
    loads = cores[2].loads;
    act(2, ACT_LOAD, line, 3);
    core_cycles(40);
    expect_true(model.recalls == recalls + 1, "a read of an owned line sent no RECALL");

    set_enable(0);
    cores[1].answer_kept();
    waited = 0;
    while (cores[2].busy.exists(line) && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    expect_true(!cores[2].busy.exists(line),
                $sformatf("a read taken before enable was cleared is unanswered %0d cycles later with the ports closed",
                          waited));
    if (!cores[2].busy.exists(line)) begin
      expect_true(cores[2].loads == loads + 1 && cores[2].cache.exists(line) &&
                  cores[2].cache[line].value == model.current_value(line),
                  "the read answered with the ports closed did not get the owner's data");
      u_ahb.check_register(CONTROL, 32'h0);
      u_ahb.check_register(STATUS, 32'h1, 32'h5);
    end
    $display("registers: bank %0d read parked at the close answered after %0d cycles", bank, waited);
    set_enable(1);
    wait_idle(2000);
  endtask

  // Reads offered on both channels after the close are taken and refused, so the writeback that releases a read
  // parked before the close can pass them on its channel. The refused reads carry a pts past every lease, so LTIME
  // shows whether they took part in it.
  task automatic writeback_behind_refused(int bank, int channel);
    line_t line;
    line_t refused[2];
    int owner;
    int reader;
    int retried[2];
    int recalls;
    int flushes;
    int fills;
    int loads;
    int waited;
    stamp_t late;
    logic [31:0] value;
    owner = 8 + channel;
    reader = 11;
    line = pick_line(bank, 46, 'h920 + channel);
    refused[0] = pick_line(bank, 47, 'h930 + channel);
    refused[1] = pick_line(bank, 48, 'h940 + channel);

    // a read parks on an owned line whose owner keeps the recall
    act(owner, ACT_STORE, line, 3);
    wait_idle();
    cores[owner].keep_recalls = 1;
    recalls = model.recalls;
    flushes = model.flushes;
    loads = cores[reader].loads;
    act(reader, ACT_LOAD, line, 3);
    core_cycles(40);
    expect_true(model.recalls == recalls + 1, $sformatf("bank %0d: a read of an owned line sent no RECALL", bank));

    // each channel holds a read offered to the closed port
    set_enable(0);
    fills = model.fills;
    late = later_of(model.ltime, latest_lease()) + 32'h100;
    for (int i = 0; i < 2; i++) begin
      retried[i] = cores[12 + i].retried;
      act_at(12 + i, ACT_LOAD, refused[i], late);
    end
    core_cycles(30);
    for (int i = 0; i < 2; i++)
      expect_true(cores[12 + i].retried > retried[i],
                  $sformatf("bank %0d: a read offered on channel %0d to the closed port got no RETRY in 30 cycles",
                            bank, i));

    // the owner's writeback comes on the given channel behind the read offered there
    cores[owner].answer_kept();
    waited = 0;
    while (cores[reader].busy.exists(line) && waited < 3000) begin
      core_cycles(1);
      waited++;
    end
    expect_true(!cores[reader].busy.exists(line),
                $sformatf("bank %0d: a read parked before the close is unanswered after %0d cycles %s %0d", bank,
                          waited, "with the ports closed and the owner's writeback offered on channel", channel));
    expect_true(cores[reader].loads == loads + 1 && cores[reader].cache.exists(line) &&
                cores[reader].cache[line].value == model.current_value(line),
                $sformatf("bank %0d: the parked read answered with the ports closed did not get the owner's data", bank));
    $display("registers: bank %0d, writeback on channel %0d, the parked read waited %0d cycles", bank, channel,
             waited);

    // the refused reads go on getting RETRY, with no command, recall or time of their own
    core_cycles(100);
    for (int i = 0; i < 2; i++)
      expect_true(cores[12 + i].busy.exists(refused[i]) && cores[12 + i].retried >= retried[i] + 4,
                  $sformatf("bank %0d: the read on channel %0d got %0d RETRYs while the ports were closed", bank, i,
                            cores[12 + i].retried - retried[i]));
    expect_true(model.fills == fills && model.recalls == recalls + 1 && model.flushes == flushes,
                $sformatf("bank %0d: %0d FILLs, %0d RECALLs and %0d FLUSHes after the close", bank,
                          model.fills - fills, model.recalls - recalls - 1, model.flushes - flushes));
    u_ahb.read_register(LTIME, value);
    expect_true(!is_after(value, later_of(model.ltime, latest_lease())) && is_after(late, value),
                $sformatf("bank %0d: LTIME %h with the ports closed, refused reads at %h", bank, value, late));
    u_ahb.check_register(CONTROL, 32'h0);
    u_ahb.check_register(STATUS, 32'h1, 32'h5);

    // after enable the refused reads are served
    set_enable(1);
    wait_idle(3000);
    for (int i = 0; i < 2; i++)
      expect_true(cores[12 + i].cache.exists(refused[i]) &&
                  cores[12 + i].cache[refused[i]].value == model.current_value(refused[i]),
                  $sformatf("bank %0d: the read refused on channel %0d was not served after enable", bank, i));
    check_counters();
  endtask

  // core reset stepped across core-side accesses
  int window_accesses = 0;
  int window_hits = 0;
  int window_errors = 0;

  // requests taken after the ports open, for the counters
  task automatic window_traffic();
    act(0, ACT_LOAD, pick_line(1, 5, 'hE00), 1);
    act(17, ACT_LOAD, pick_line(2, 6, 'hE01), 1);
    act(1, ACT_STORE, pick_line(3, 7, 'hE02), 1);
    wait_idle();
    act(18, ACT_LOAD, pick_line(3, 7, 'hE02), 1);
    wait_idle();
  endtask

  task automatic wait_core_domain();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      u_ahb.read_register(FABRIC_STATUS, value);
      polls++;
    end while (value[0] && polls < 50);
    expect_true(!value[0], "FABRIC_STATUS still shows the core domain in reset");
  endtask

  // gives a register a value other than 0 and its reset value, after a core reset
  task automatic window_prepare(logic [11:0] address, output logic [31:0] expected);
    logic [31:0] value;
    bit error;
    int polls;
    model.lease = 10;
    case (address)
      CONTROL: begin
        write_control(32'h1);
        expected = 32'h1;
      end
      LEASE: begin
        u_ahb.write_register(LEASE, 32'h0000_1234);
        expected = 32'h0000_1234;
      end
      LTIME, MTIME: begin
        write_mtime(32'h0012_3450);
        expected = 32'h0012_3450;
      end
      STATUS: begin
        polls = 0;
        do begin
          u_ahb.access(0, STATUS, 3'b010, '0, value, error);
          polls++;
        end while (!(value[0] && !error) && polls < 400);
        expect_true(value[0], "STATUS.clear_done never set");
        expected = 32'h1;
      end
      default: begin
        open_ports(latest_lease() + 32'h100);
        window_traffic();
        expected = address == RECALL_COUNT ? model.recall_handshakes : 32'(model.taken);
      end
    endcase
  endtask

  function automatic logic [31:0] window_written(logic [11:0] address);
    case (address)
      CONTROL: return 32'h1;
      LEASE: return 32'h0000_1234;
      MTIME: return 32'h0012_3450;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit window_writable(logic [11:0] address);
    return address == CONTROL || address == LEASE || address == MTIME || address == PARITY_ERRORS;
  endfunction

  // the reset falls at the given core_clk edge after the address phase starts, 0.3 of a period after it
  task automatic window_step(bit write, logic [11:0] address, int step, realtime answer_offset,
                             logic [31:0] expected);
    logic [31:0] data;
    bit error;
    realtime answer;
    realtime crossed;
    string name;
    fork
      u_ahb.access(write, address, 3'b010, expected, data, error);
      begin
        @(posedge ahb_hsel);
        repeat (step) @(posedge core_clk);
        assert_core_reset();
      end
    join
    answer = u_ahb.address_rise + answer_offset;
    crossed = answer - (1 + ANSWER_DELAY) * hclk_period_ns;
    name = $sformatf("%s of %h with the core reset %0d core cycles into the access: %s, %h",
                     write ? "write" : "read", address, step, error ? "ERROR" : "OKAY", data);
    window_accesses++;
    if (error)
      window_errors++;
    expect_true(u_ahb.answer_rise < answer + 4 * hclk_period_ns, {name, ", answered more than four cycles late"});
    if (core_reset_time > crossed && core_reset_time < answer)
      window_hits++;
    if (core_reset_time > answer)
      expect_true(!error && (write || data == expected), {name, ", reset after the answer"});
    else if (core_reset_time < crossed - period_ns)
      expect_true(error, {name, ", reset before the acknowledge crossed"});
    else if (core_reset_time < answer - 3 * hclk_period_ns)
      expect_true(error, {name, ", reset before edge A-3"});
    else if (core_reset_time > answer - 2 * hclk_period_ns)
      expect_true(!error && (write || data == expected), {name, ", reset after edge A-2"});
    else
      expect_true(error || write || data == expected, {name, $sformatf(", expected ERROR or OKAY with %h", expected)});

    // back out of reset, where a write never lands late
    core_cycles(2);
    release_core_reset();
    wait_core_domain();
    if (write && window_writable(address))
      u_ahb.check_register(address, address == LEASE ? 32'h0000_000A : 32'h0);
  endtask

  // one access without reset gives the answer edge, then the reset is stepped across it
  task automatic window_sweep(bit write, logic [11:0] address);
    logic [31:0] expected;
    logic [31:0] data;
    bit error;
    realtime crossed;
    realtime answer_offset;
    int steps;
    if (write)
      expected = window_written(address);
    else
      window_prepare(address, expected);
    fork
      u_ahb.access(write, address, 3'b010, expected, data, error);
      begin
        @(posedge ahb_hsel);
        repeat (2) @(posedge hclk);
        repeat (3) @(posedge core_clk);
        repeat (2) @(posedge hclk);
        crossed = $realtime;
      end
    join
    expect_true(!error && (write || data == expected),
                $sformatf("%s of %h without reset: %s, %h, expected %h", write ? "write" : "read", address,
                          error ? "ERROR" : "OKAY", data, expected));
    expect_true(u_ahb.answer_rise > crossed + (0.5 + ANSWER_DELAY) * hclk_period_ns &&
                u_ahb.answer_rise < crossed + (1.5 + ANSWER_DELAY) * hclk_period_ns,
                $sformatf("access to %h answered %.2f ns after the acknowledge crossed, expected %0d hclk cycles",
                          address, u_ahb.answer_rise - crossed, 1 + ANSWER_DELAY));
    answer_offset = u_ahb.answer_rise - u_ahb.address_rise;
    steps = int'($ceil((answer_offset + hclk_period_ns / 2.0) / period_ns)) + 1;
    for (int step = 0; step <= steps; step++) begin
      if (step > 0 && !write)
        window_prepare(address, expected);
      window_step(write, address, step, answer_offset, expected);
    end
  endtask

  // core_rst_n changes 0.3 of an hclk period after a rising edge of hclk, so that edge 1 is the next one
  task automatic core_reset_on_hclk(bit level);
    @(posedge hclk);
    #(hclk_period_ns * 0.3);
    core_rst_n = level;
    core_reset_time = $realtime;
    flush = !level;
    if (!level) begin
      ports_closed = 1;
      enable_written = 0;
      control_enable = 0;
      model.core_reset();
      foreach (cores[i])
        cores[i].reset();
    end
  endtask

  // FABRIC_STATUS and LEASE read with the address phase taken at each hclk edge after core_rst_n falls
  // and after it rises
  task automatic reset_edges();
    logic [31:0] value;
    bit error;
    string name;
    for (int released = 0; released < 2; released++)
      for (int number = 1; number <= 7; number++)
        for (int core_side = 0; core_side < 2; core_side++) begin
          if (released) begin
            assert_core_reset();
            hclk_cycles(3);
          end else begin
            wait_core_domain();
          end
          core_reset_on_hclk(released);
          repeat (number - 1)
            @(negedge hclk);
          u_ahb.access(0, core_side ? LEASE : FABRIC_STATUS, 3'b010, '0, value, error);
          name = $sformatf("%s read with its address phase at edge %0d after core_rst_n %s: %s, %h",
                           core_side ? "LEASE" : "FABRIC_STATUS", number, released ? "rose" : "fell",
                           error ? "ERROR" : "OKAY", value);
          expect_true(u_ahb.address_rise > core_reset_time + (number - 1) * hclk_period_ns &&
                      u_ahb.address_rise < core_reset_time + number * hclk_period_ns, {name, ", taken at another edge"});
          if (!core_side)
            expect_true(!error && (number == (released ? 5 : 3) || value[0] == (released ? number < 5 : number > 3)),
                        name);
          else if (!released)
            expect_true(error, name);
          else
            expect_true(number == 5 ? error || value == 32'h0000_000A : error == (number < 5) &&
                        (error || value == 32'h0000_000A), name);
          if (!released) begin
            hclk_cycles(2);
            release_core_reset();
          end
        end
  endtask

  task automatic run_reset_window();
    logic [11:0] reads[$];
    logic [11:0] writes[$];
    quiet_only = 1;
    reads = '{CONTROL, LEASE, LTIME, MTIME, STATUS, REQUEST_COUNT, RECALL_COUNT};
    writes = '{CONTROL, LEASE, LTIME, MTIME, STATUS, REQUEST_COUNT, PARITY_ERRORS, RECALL_COUNT};
    power_on_closed();
    watchdog_cycles *= 3;
    wait_core_domain();
    traffic(1);
    foreach (reads[i])
      window_sweep(0, reads[i]);
    foreach (writes[i])
      window_sweep(1, writes[i]);
    $display("reset_window: %0d accesses cut by a core reset, %0d with the reset inside the window, %0d ERROR",
             window_accesses, window_hits, window_errors);
    reset_edges();
    expect_true(window_hits > 0, "no core reset fell between the acknowledge crossing and the answer");
    cut_write_sweep();
  endtask

  // after a core reset the ports stay closed until MTIME and enable are written, also when a short core reset
  // cuts one of those writes
  int cut_errors = 0;

  task automatic wait_clear_done();
    logic [31:0] value;
    bit error;
    int polls;
    polls = 0;
    do begin
      u_ahb.access(0, STATUS, 3'b010, '0, value, error);
      polls++;
    end while (!(value[0] && !error) && polls < 400);
    expect_true(value[0] && !error, "STATUS.clear_done never set");
  endtask

  task automatic cut_write(logic [11:0] address, realtime start, realtime width);
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    string name;
    int failed;
    wait_clear_done();
    fork
      u_ahb.access(1, address, 3'b010, window_written(address), data, error);
      begin
        @(posedge ahb_hsel);
        @(posedge hclk);
        #(start);
        core_rst_n = 0;
        core_reset_time = $realtime;
        flush = 1;
        ports_closed = 1;
        enable_written = 0;
        control_enable = 0;
        model.core_reset();
        foreach (cores[i])
          cores[i].reset();
        #(width);
        core_rst_n = 1;
        flush = 0;
      end
    join
    name = $sformatf("write of %h to %h cut by a core reset %.3f ns after its address edge and %.3f ns long (%s)",
                     window_written(address), address, start, width, error ? "ERROR" : "OKAY");
    if (error)
      cut_errors++;
    failed = error_count;
    wait_core_domain();
    wait_clear_done();
    u_ahb.read_register(CONTROL, value);
    expect_true(value == 32'h0, $sformatf("%s: CONTROL reads %h", name, value));
    u_ahb.read_register(LEASE, value);
    expect_true(value == 32'h0000_000A, $sformatf("%s: LEASE reads %h", name, value));
    u_ahb.read_register(MTIME, value);
    expect_true(value == 32'h0, $sformatf("%s: MTIME reads %h", name, value));
    u_ahb.read_register(LTIME, value);
    expect_true(value == 32'h0, $sformatf("%s: LTIME reads %h", name, value));
    u_ahb.read_register(STATUS, value);
    expect_true(value[2] == 0, $sformatf("%s: STATUS reads %h, the request ports are open", name, value));
    core_cycles(60);
    expect_true(!xrq0_ready && !xrq1_ready, {name, ": request ready high before MTIME and enable were written"});
    $display("reset_window: %s, %0d failing checks", name, error_count - failed);
  endtask

  task automatic cut_write_sweep();
    realtime starts[$];
    realtime widths[$];
    int earlier_errors;
    starts = '{0.2, 0.429, 1.1, 1.7, 3.0};
    widths = '{2.6, 2.835, 3.3, 4.0};
    earlier_errors = error_count;
    foreach (starts[i])
      foreach (widths[j])
        cut_write(CONTROL, starts[i], widths[j]);
    for (int i = 1; i < 4; i += 2)
      for (int j = 1; j < 4; j += 2) begin
        cut_write(LEASE, starts[i], widths[j]);
        cut_write(MTIME, starts[i], widths[j]);
      end
    $display("reset_window: %0d register writes cut by a short core reset, %0d answered ERROR, %0d failing checks",
             starts.size() * widths.size() + 8, cut_errors, error_count - earlier_errors);

    // the ports open once both writes follow the clear
    open_ports(32'h0000_1000);
  endtask

  // MTIME written with enable 0 right after a core reset, one value after LTIME each time
  task automatic run_mtime_write();
    stamp_t written[3];
    logic [31:0] value;
    int polls;
    quiet_only = 1;
    written = '{32'h3FFF_F000, 32'h4000_1000, 32'h7FFF_F000};
    foreach (written[i]) begin
      if (i == 0) begin
        power_on_closed();
      end else begin
        assert_core_reset();
        hclk_cycles(4);
        release_core_reset();
      end
      polls = 0;
      do begin
        u_ahb.read_register(FABRIC_STATUS, value);
        polls++;
      end while (value[0] && polls < 50);
      u_ahb.check_register(LTIME, 32'h0);

      // the value reads back at once and again later, and LTIME follows it
      write_mtime(written[i]);
      u_ahb.read_register(MTIME, value);
      expect_true(value == written[i], $sformatf("MTIME written %h with enable 0 reads %h", written[i], value));
      u_ahb.read_register(LTIME, value);
      expect_true(value == written[i], $sformatf("LTIME %h after MTIME %h was written with enable 0", value,
                                                 written[i]));
      core_cycles(40);
      u_ahb.read_register(MTIME, value);
      expect_true(value == written[i], $sformatf("MTIME written %h with enable 0 reads %h 40 cycles later",
                                                 written[i], value));

      // the banks take it as base and mts at enable, so every first fill is at the value
      polls = 0;
      do begin
        u_ahb.read_register(STATUS, value);
        polls++;
      end while (!value[0] && polls < 400);
      expect_true(value[0], "STATUS.clear_done never set");
      write_control(32'h1);
      polls = 0;
      do begin
        u_ahb.read_register(STATUS, value);
        polls++;
      end while (!value[2] && polls < 100);
      expect_true(value[2], "STATUS shows the request ports closed after enable");
      traffic(1);
      for (int bank = 0; bank < 8; bank++)
        act_at(i * 8 + bank, ACT_LOAD, pick_line(bank, 30 + i, 'hB80), written[i] + 32'h10);
      wait_idle();
      for (int bank = 0; bank < 8; bank++) begin
        line_t line;
        line = pick_line(bank, 30 + i, 'hB80);
        expect_true(cores[i * 8 + bank].cache.exists(line) && cores[i * 8 + bank].cache[line].wts == written[i],
                    $sformatf("bank %0d: the first fill after MTIME %h was written is not at that time", bank,
                              written[i]));
      end
      check_counters();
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
    recall_and_flush(0);
    recall_and_flush(1);
    replays_park_again();
    second_miss_parks(5, 200);
    second_miss_parks(0, 200);
    victim_replay_holds(5, 210);
    victim_replay_holds(0, 210);

    // a lease of 0x400 keeps the low seven bits of every lease end in the victim sets at zero
    write_lease(32'h400);
    for (int bank = 0; bank < 8; bank++)
      victim_order(bank, 32'h0000_9000 + 32'h1000 * bank);
    write_lease(10);
    refill_after_eviction();
    check_counters();
  endtask

  function automatic bit holds_current(int core, line_t line);
    return cores[core].cache.exists(line) && cores[core].cache[line].value == model.current_value(line);
  endfunction

  // Slot-0 commands land 60 cycles after their beat and slot-1 commands at once. A line whose written-back
  // data sits in way 0 is evicted by a FILL on slot 0, and a read of it offered 2 to 7 cycles after that FILL
  // refills it into way 1 on slot 1. The refill must bring the written-back data. Each gap has sets of its own.
  task automatic refill_after_eviction();
    int banks[2];
    line_t written[2:7][2];
    line_t shared[2:7][2][8];
    stamp_t start;
    stamp_t late;
    banks = '{4, 0};
    fill_delay = 0;
    writeback_delay = 0;
    read_delay = 0;
    slot_delay = '{60, 0};

    // the line is written on channel 0, recalled by a read on channel 1 and joined by a shared line in way 1
    start = later_of(model.ltime, latest_lease()) + 32'h10;
    for (int gap = 2; gap <= 7; gap++)
      foreach (banks[i]) begin
        written[gap][i] = pick_line(banks[i], 222 + gap, 'hF00);
        for (int way = 1; way < 8; way++)
          shared[gap][i][way] = pick_line(banks[i], 222 + gap, 'hF00 + way);
        act_at(16, ACT_STORE, written[gap][i], start);
      end
    wait_idle();
    for (int gap = 2; gap <= 7; gap++)
      foreach (banks[i])
        act_at(17, ACT_LOAD, written[gap][i], start + 32'h10);
    wait_idle();
    for (int gap = 2; gap <= 7; gap++)
      foreach (banks[i]) begin
        expect_true(holds_current(17, written[gap][i]),
                    $sformatf("bank %0d, gap %0d: the read that recalled the line did not get the owner's data",
                              banks[i], gap));
        act_at(18, ACT_LOAD, shared[gap][i][1], start + 32'h20);
      end
    wait_idle();

    // LTIME passes the leases of ways 0 and 1, and ways 2 to 7 take live leases
    late = start + 32'h1000;
    act_at(19, ACT_LOAD, pick_line(6, 22, 'hF10), late);
    wait_idle();
    for (int gap = 2; gap <= 7; gap++)
      foreach (banks[i])
        for (int way = 2; way < 8; way++)
          act_at(18 + way, ACT_LOAD, shared[gap][i][way], late);
    wait_idle();

    // a miss on channel 0 evicts way 0, and a read of the evicted line on channel 1 refills it into way 1
    for (int gap = 2; gap <= 7; gap++)
      foreach (banks[i]) begin
        line_t incoming;
        int waited;
        incoming = pick_line(banks[i], 222 + gap, 'hF08);
        act_at(26, ACT_LOAD, incoming, late);
        waited = 0;
        while (!model.get(incoming).present && waited < 100) begin
          core_cycles(1);
          waited++;
        end
        core_cycles(gap);
        act_at(27, ACT_LOAD, written[gap][i], late);
        wait_idle();
        refill_checks(banks[i], gap, "a recall", incoming, written[gap][i], 26, 27);
      end

    refill_after_flush_writeback(banks, start);
    slot_delay = '{0, 0};
    fill_delay = 60;
    writeback_delay = 60;
    read_delay = 1;
  endtask

  // the line leaves way 0 by a flush writeback, the miss that flushed it fills way 0 on slot 0, and the only
  // shared way, way 1, takes the refill on slot 1
  task automatic refill_after_flush_writeback(int banks[2], stamp_t start);
    line_t owned[2:7][2][8];
    for (int way = 0; way < 8; way++) begin
      for (int gap = 2; gap <= 7; gap++)
        foreach (banks[i]) begin
          owned[gap][i][way] = pick_line(banks[i], 230 + gap, 'hF20 + way);
          act_at(16 + way, ACT_STORE, owned[gap][i][way], start + 32'h1100);
        end
      wait_idle();
    end

    for (int gap = 2; gap <= 7; gap++)
      foreach (banks[i]) begin
        line_t written;
        line_t incoming;
        int bank;
        int flushes;
        int waited;
        bank = banks[i];
        written = owned[gap][i][0];
        incoming = pick_line(bank, 230 + gap, 'hF28);
        cores[16].keep_recalls = 1;
        flushes = model.flushes;
        act_at(26, ACT_LOAD, incoming, start + 32'h1110);
        waited = 0;
        while (model.flushes == flushes && waited < 100) begin
          core_cycles(1);
          waited++;
        end
        expect_true(model.flushes == flushes + 1 && model.flush_line[bank] == written,
                    $sformatf("bank %0d, gap %0d: a miss into a set of owned lines sent %0d FLUSHes, the last for %h",
                              bank, gap, model.flushes - flushes, model.flush_line[bank]));

        // way 1 is written back by its owner and stays shared
        act(17, ACT_EVICT, owned[gap][i][1]);
        core_cycles(40);
        expect_true(!cores[17].writeback_busy.exists(owned[gap][i][1]),
                    $sformatf("bank %0d, gap %0d: the writeback of way 1 was not answered", bank, gap));

        cores[16].answer_kept();
        waited = 0;
        while (!model.get(incoming).present && waited < 200) begin
          core_cycles(1);
          waited++;
        end
        core_cycles(gap);
        act_at(27, ACT_LOAD, written, start + 32'h1110);
        wait_idle();
        refill_checks(bank, gap, "a flush writeback", incoming, written, 26, 27);
      end
  endtask

  task automatic refill_checks(int bank, int gap, string cause, line_t incoming, line_t written, int miss,
                               int refill);
    expect_true(model.get(incoming).way == 0 && model.get(written).way == 1 &&
                model.fill_slot.exists(incoming) && model.fill_slot[incoming] == 0 && model.fill_slot[written] == 1,
                $sformatf("bank %0d, gap %0d: after %s the miss filled way %0d and the refill way %0d, expected 0 and 1",
                          bank, gap, cause, model.get(incoming).way, model.get(written).way));
    expect_true(holds_current(miss, incoming),
                $sformatf("bank %0d, gap %0d: the miss that evicted the line after %s did not get its data", bank,
                          gap, cause));
    expect_true(holds_current(refill, written),
                $sformatf("bank %0d, gap %0d: the refill of a line evicted after %s did not bring the written-back data",
                          bank, gap, cause));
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

  // a RECALL and a FLUSH parked at once in every bank, both behind a recall that is still held
  task automatic recall_and_flush(int pass);
    line_t stale[8];
    line_t recalled[8];
    line_t missed[8];
    line_t victim[8];
    int recalls;
    int flushes;
    int loads;
    int set;
    set = 172 + 3 * pass;
    for (int bank = 0; bank < 8; bank++) begin
      stale[bank] = pick_line(bank, set, 'hD00);
      recalled[bank] = pick_line(bank, set + 1, 'hD10);
      missed[bank] = pick_line(bank, set + 2, 'hD28);
      act(24, ACT_STORE, stale[bank]);
      act(25, ACT_STORE, recalled[bank]);
      for (int way = 0; way < 8; way++)
        act(16 + way, ACT_STORE, pick_line(bank, set + 2, 'hD20 + way));
    end
    wait_idle();
    for (int bank = 0; bank < 8; bank++)
      victim[bank] = model.way_record(bank, set + 2, 0).line;
    recalls = model.recalls;
    flushes = model.flushes;

    // the recall of a read stays held after its line is written back and the read is served
    recall_hold = 1;
    for (int bank = 0; bank < 8; bank++)
      act(26, ACT_LOAD, stale[bank]);
    core_cycles(60);
    loads = cores[26].loads;
    for (int bank = 0; bank < 8; bank++)
      act(24, ACT_EVICT, stale[bank]);
    core_cycles(100);
    expect_true(cores[26].loads == loads + 8,
                $sformatf("%0d of 8 reads served after the owner's writeback while its recall was held",
                          cores[26].loads - loads));

    // the first pass parks the miss first, the second the read
    for (int bank = 0; bank < 8; bank++)
      act(pass == 0 ? 28 : 27, ACT_LOAD, pass == 0 ? missed[bank] : recalled[bank]);
    core_cycles(20);
    for (int bank = 0; bank < 8; bank++)
      act(pass == 0 ? 27 : 28, ACT_LOAD, pass == 0 ? recalled[bank] : missed[bank]);
    core_cycles(60);
    recall_hold = 0;
    wait_idle();
    expect_true(model.recalls == recalls + 16 && model.flushes == flushes + 8,
                $sformatf("%0d RECALLs and %0d FLUSHes, expected 16 and 8", model.recalls - recalls,
                          model.flushes - flushes));
    for (int bank = 0; bank < 8; bank++) begin
      expect_true(model.flush_line[bank] == victim[bank],
                  $sformatf("bank %0d: FLUSH for %h, expected %h in way 0", bank, model.flush_line[bank],
                            victim[bank]));
      expect_true(model.lines[missed[bank]].way == 0,
                  $sformatf("bank %0d: the miss behind a FLUSH filled way %0d", bank, model.lines[missed[bank]].way));
    end
  endtask

  // two writes and three reads parked in turn on an owned line in every bank: each read that replays
  // behind a write finds the line owned again, parks in its own entry and sends one RECALL
  task automatic replays_park_again();
    int queue[5];
    int recalls;
    int loads[5];
    int stores[5];
    queue = '{1, 3, 5, 7, 9};
    for (int bank = 0; bank < 8; bank++)
      act(0, ACT_STORE, pick_line(bank, 180, 'hD40));
    wait_idle();
    recalls = model.recalls;
    foreach (queue[i]) begin
      loads[i] = cores[queue[i]].loads;
      stores[i] = cores[queue[i]].stores;
    end
    recall_hold = 1;
    foreach (queue[i]) begin
      for (int bank = 0; bank < 8; bank++)
        act(queue[i], i % 3 == 0 ? ACT_STORE : ACT_LOAD, pick_line(bank, 180, 'hD40));
      core_cycles(8);
    end
    core_cycles(40);
    recall_hold = 0;
    wait_idle();
    expect_true(model.recalls == recalls + 24,
                $sformatf("%0d RECALLs for two writes and three reads parked in every bank, expected 24",
                          model.recalls - recalls));
    foreach (queue[i])
      expect_true(i % 3 == 0 ? cores[queue[i]].stores == stores[i] + 8 : cores[queue[i]].loads == loads[i] + 8,
                  $sformatf("core %0d did not complete its parked request in every bank", cores[queue[i]].id));
  endtask

  function automatic int answered_at(int core, line_t line);
    logic [43:0] key;
    key = {7'(cores[core].id), line};
    return model.answer_cycle.exists(key) ? model.answer_cycle[key] : -1;
  endfunction

  // a second read of a line whose miss waits on a FLUSH parks behind the first, with no message of its own
  task automatic second_miss_parks(int bank, int set);
    line_t absent;
    int recalls;
    int flushes;
    int first;
    int second;
    for (int way = 0; way < 8; way++) begin
      cores[way].keep_recalls = 1;
      act(way, ACT_STORE, pick_line(bank, set, 'hE40 + way));
      wait_idle();
    end
    absent = pick_line(bank, set, 'hE48);
    recalls = model.recalls;
    flushes = model.flushes;

    // channel 0 misses and flushes way 0, then channel 1 reads the same line with the writeback held
    act(16, ACT_LOAD, absent);
    for (int wait_cycles = 0; wait_cycles < 100 && model.flushes == flushes; wait_cycles++)
      core_cycles(1);
    expect_true(model.flushes == flushes + 1 && model.flush_owner[bank] == cores[0].id,
                $sformatf("bank %0d: a miss into a set of owned lines sent %0d FLUSHes, the last to core %0d", bank,
                          model.flushes - flushes, model.flush_owner[bank]));
    core_cycles(4);
    act(17, ACT_LOAD, absent);
    core_cycles(80);
    expect_true(model.flushes == flushes + 1 && model.recalls == recalls,
                $sformatf("bank %0d: a second read of a line under a miss's FLUSH sent %0d more FLUSHes %s%0d RECALLs",
                          bank, model.flushes - flushes - 1, model.flushes > flushes + 1 ?
                          $sformatf("(the last to core %0d for %h) and ", model.flush_owner[bank],
                                    model.flush_line[bank]) : "and ", model.recalls - recalls));

    // the writeback frees way 0, and the first read fills it before the second is served
    cores[0].answer_kept();
    core_cycles(200);
    for (int way = 1; way < 8; way++)
      cores[way].answer_kept();
    wait_idle();
    first = answered_at(16, absent);
    second = answered_at(17, absent);
    expect_true(cores[16].cache.exists(absent) && cores[17].cache.exists(absent),
                $sformatf("bank %0d: the two reads parked on one miss were not both granted", bank));
    expect_true(model.fill_slot.exists(absent) && model.fill_slot[absent] == 0 && model.lines[absent].way == 0,
                $sformatf("bank %0d: the line missed first on channel 0 was filled from slot %0d into way %0d", bank,
                          model.fill_slot.exists(absent) ? model.fill_slot[absent] : -1, model.lines[absent].way));
    expect_true(first >= 0 && second >= first,
                $sformatf("bank %0d: the second read was answered at cycle %0d, ahead of the first at %0d", bank,
                          second, first));
  endtask

  // a read of a flushed line replays into a full set and parks again under a new victim, and the read
  // parked behind it for the same line must wait for it, not take a victim of its own
  task automatic victim_replay_holds(int bank, int set);
    line_t ways[8];
    line_t kept;
    line_t flushed;
    line_t incoming;
    line_t probe;
    int recalls;
    int flushes;
    int repeats;
    int first;
    int second;
    for (int way = 0; way < 8; way++) begin
      ways[way] = pick_line(bank, set, 'hE50 + way);
      act(16 + way, ACT_STORE, ways[way]);
      wait_idle();
    end
    kept = ways[0];
    flushed = ways[1];
    incoming = pick_line(bank, set, 'hE58);
    probe = pick_line(bank, set, 'hE59);
    for (int way = 0; way < 8; way++)
      cores[16 + way].keep_recalls = 1;
    cores[3].keep_recalls = 1;
    cores[5].keep_recalls = 1;
    recalls = model.recalls;
    flushes = model.flushes;
    repeats = model.recall_repeats;

    // a write parks on way 0, a miss flushes way 1, and two reads of the flushed line park behind it
    act(3, ACT_STORE, kept);
    core_cycles(20);
    act(5, ACT_STORE, incoming);
    core_cycles(20);
    expect_true(model.recalls == recalls + 1 && model.flushes == flushes + 1 && model.flush_line[bank] == flushed &&
                model.flush_owner[bank] == cores[17].id,
                $sformatf("bank %0d: %0d RECALLs and %0d FLUSHes for a write of way 0 and a miss, the FLUSH for %h",
                          bank, model.recalls - recalls, model.flushes - flushes, model.flush_line[bank]));
    act(7, ACT_LOAD, flushed);
    core_cycles(20);
    act(9, ACT_LOAD, flushed);
    core_cycles(20);

    // way 0 goes to the writer, then the flush writeback lets the miss fill way 1 and wakes both reads
    cores[16].answer_kept();
    core_cycles(60);
    expect_true(answered_at(3, kept) > 0,
                $sformatf("bank %0d: the write parked on way 0 was not granted after its writeback", bank));
    cores[17].answer_kept();
    core_cycles(80);
    expect_true(model.lines[incoming].present && model.lines[incoming].way == 1,
                $sformatf("bank %0d: the miss behind the FLUSH of way 1 filled way %0d", bank,
                          model.lines[incoming].way));

    // the first read flushes way 0, and the second read stays parked behind it
    expect_true(model.recalls == recalls + 1 && model.flushes == flushes + 2 && model.flush_line[bank] == kept &&
                model.flush_owner[bank] == cores[3].id,
                $sformatf("bank %0d: %0d FLUSHes after the reads of a flushed line replayed, expected 2, the last %s",
                          bank, model.flushes - flushes,
                          $sformatf("for %h to core %0d", model.flush_line[bank], model.flush_owner[bank])));
    expect_true(!cores[7].cache.exists(flushed) && !cores[9].cache.exists(flushed),
                $sformatf("bank %0d: a read of the flushed line was granted while way 0 was still owned", bank));

    // only way 0 has a recall pending, so the next miss flushes way 1
    act(11, ACT_LOAD, probe);
    core_cycles(40);
    expect_true(model.flushes == flushes + 3 && model.flush_line[bank] == incoming &&
                model.flush_owner[bank] == cores[5].id,
                $sformatf("bank %0d: a miss with a recall pending on way 0 sent FLUSH %0d for %h to core %0d, not way 1",
                          bank, model.flushes - flushes, model.flush_line[bank], model.flush_owner[bank]));

    // writebacks let both reads and the miss complete
    cores[3].answer_kept();
    core_cycles(60);
    cores[5].answer_kept();
    for (int way = 0; way < 8; way++)
      cores[16 + way].answer_kept();
    wait_idle();
    first = answered_at(7, flushed);
    second = answered_at(9, flushed);
    expect_true(first >= 0 && second > first,
                $sformatf("bank %0d: the reads parked on one line were answered at cycles %0d and %0d, out of order",
                          bank, first, second));
    expect_true(model.lines[flushed].way == 0 && model.lines[probe].way == 1,
                $sformatf("bank %0d: the reads filled way %0d and the last miss way %0d, expected 0 and 1", bank,
                          model.lines[flushed].way, model.lines[probe].way));
    expect_true(cores[7].cache.exists(flushed) && cores[7].cache[flushed].value == model.current_value(flushed) &&
                cores[9].cache.exists(flushed) && cores[9].cache[flushed].value == model.current_value(flushed) &&
                cores[11].cache.exists(probe) && cores[11].cache[probe].value == model.current_value(probe),
                $sformatf("bank %0d: a read granted after the flushes does not hold the line's last data", bank));
    expect_true(model.recalls == recalls + 1 && model.flushes == flushes + 3 && model.recall_repeats == repeats,
                $sformatf("bank %0d: %0d RECALLs and %0d FLUSHes, %0d sent while one for the line was outstanding",
                          bank, model.recalls - recalls, model.flushes - flushes, model.recall_repeats - repeats));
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
    walk_cases();
  endtask

  // after a core reset every bank base is the MTIME written at enable, so a walk's base is known exactly
  task automatic walk_cases();
    stamp_t base;
    stamp_t trigger;
    line_t kept;
    int lowest[8];
    stamp_t least[8];
    logic [31:0] value;
    stop_random();
    wait_idle();
    assert_core_reset();
    hclk_cycles(4);
    release_core_reset();
    base = latest_lease() + 32'h0002_0000;

    // MTIME goes up in two writes, each less than 2^30 after LTIME, to keep clear of the MTIME write miss
    do
      u_ahb.read_register(FABRIC_STATUS, value);
    while (value[0]);
    write_mtime(base - 32'h2000_0000);
    open_ports(base);
    write_lease(32'h4000);

    // a line written back 0x20 above the coming walk's base
    for (int bank = 0; bank < 8; bank++)
      act_at(0, ACT_STORE, pick_line(bank, 3, 'hAE0), base + 32'h4120);
    wait_idle();
    for (int bank = 0; bank < 8; bank++)
      act(0, ACT_EVICT, pick_line(bank, 3, 'hAE0));
    for (int bank = 0; bank < 8; bank++)
      act_at(18, ACT_LOAD, pick_line(bank, 2, 'hAE8), base + 32'h100);
    wait_idle();

    // eight owned ways, and with recalls held a miss that flushes way 0 and a read of way 0's line behind it
    for (int way = 0; way < 8; way++) begin
      for (int bank = 0; bank < 8; bank++)
        act_at(way, ACT_STORE, pick_line(bank, 1, 'hAF0 + way), base + 32'h4140 + 32'(way == 0 ? 16 : way));
      wait_idle();
    end
    recall_hold = 1;
    for (int bank = 0; bank < 8; bank++)
      act_at(16, ACT_LOAD, pick_line(bank, 1, 'hAF8), base + 32'h4400);
    core_cycles(20);

    // ways 1 to 7 written back and read again, so each holds a live lease, the lowest in way 5
    for (int way = 1; way < 8; way++)
      for (int bank = 0; bank < 8; bank++)
        act(way, ACT_EVICT, pick_line(bank, 1, 'hAF0 + way));
    core_cycles(150);
    for (int way = 1; way < 8; way++)
      for (int bank = 0; bank < 8; bank++)
        act_at(8 + way, ACT_LOAD, pick_line(bank, 1, 'hAF0 + way), base + 32'h4300 + 32'(4 * ((way + 2) % 7)));
    core_cycles(200);
    for (int bank = 0; bank < 8; bank++)
      act_at(17, ACT_LOAD, pick_line(bank, 1, 'hAF0), base + 32'h4400);
    core_cycles(20);
    for (int bank = 0; bank < 8; bank++) begin
      lowest[bank] = -1;
      for (int way = 1; way < 8; way++) begin
        line_record record;
        record = model.way_record(bank, 1, way);
        if (lowest[bank] < 0 || is_after(least[bank], record.rts)) begin
          lowest[bank] = way;
          least[bank] = record.rts;
        end
      end
    end

    // a hit whose rts offset becomes 0xC100 starts a walk to base + 0x4100, and LTIME stays at 0x8100
    trigger = base + 32'h8100;
    for (int bank = 0; bank < 8; bank++)
      act_at(19, ACT_LOAD, pick_line(bank, 2, 'hAE8), trigger);
    core_cycles(60);

    // the writeback and both replays come during the walk, behind its pointer; the read of the flushed
    // line then misses over eight live leases, and the lowest rts goes
    recall_hold = 0;
    wait_idle();
    for (int bank = 0; bank < 8; bank++) begin
      expect_true(lowest[bank] == 5 && is_after(least[bank], trigger),
                  $sformatf("bank %0d: way %0d has the lowest rts %h", bank, lowest[bank], least[bank]));
      expect_true(model.lines[pick_line(bank, 1, 'hAF8)].way == 0,
                  $sformatf("bank %0d: the miss behind a FLUSH filled way %0d", bank,
                            model.lines[pick_line(bank, 1, 'hAF8)].way));
      expect_true(model.lines[pick_line(bank, 1, 'hAF0)].way == lowest[bank],
                  $sformatf("bank %0d: a miss during a walk took way %0d, but way %0d has the lowest rts %h", bank,
                            model.lines[pick_line(bank, 1, 'hAF0)].way, lowest[bank], least[bank]));
    end

    // the line above the walk's base keeps its wts, so its renewal confirms the version
    core_cycles(800);
    for (int bank = 0; bank < 8; bank++)
      act_at(0, ACT_LOAD, pick_line(bank, 3, 'hAE0), base + 32'h4180);
    wait_idle();
    for (int bank = 0; bank < 8; bank++) begin
      kept = pick_line(bank, 3, 'hAE0);
      expect_true(cores[0].cache.exists(kept) && cores[0].cache[kept].wts == base + 32'h4120,
                  $sformatf("%s: renewal after a walk to %h does not keep wts %h", line_name(kept), base + 32'h4100,
                            base + 32'h4120));
    end
    write_lease(10);
    check_counters();
  endtask

  task automatic counterexamples();
    line_t line;
    line_t other;
    quiet_only = 0;
    foreach (cores[i]) begin
      cores[i].loads = 0;
      cores[i].renewals = 0;
      cores[i].recalls_held = 0;
    end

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

  // RECALL_COUNT at rest, against the model's count of recall handshakes
  task automatic check_recall_count();
    logic [31:0] value;
    u_ahb.read_register(RECALL_COUNT, value);
    expect_true(value == model.recall_handshakes,
                $sformatf("RECALL_COUNT %0d, recalls sent %0d", value, model.recall_handshakes));
  endtask

  // the model counts a handshake half a cycle before its edge and the design two edges after it, and the
  // core side takes the value at least one hclk cycle after the address phase, so a read under traffic
  // lies between the model's count before the access and its count at the end
  task automatic bound_recall_count(string label, output logic [31:0] value);
    logic [31:0] low;
    low = model.recall_handshakes;
    u_ahb.read_register(RECALL_COUNT, value);
    expect_true(value - low <= model.recall_handshakes - low,
                $sformatf("%s: RECALL_COUNT %0d outside %0d to %0d", label, value, low, model.recall_handshakes));
  endtask

  task automatic recall_traffic(int cycles);
    spread_pool(0, CORES - 1, 8, 8, 'hA40);
    random_traffic(0, CORES - 1, 60, 5, 2, 2);
    core_cycles(cycles);
  endtask

  task automatic run_recall_count();
    line_t owned[9];
    logic [31:0] value;
    bit error;
    int recalls;
    int flushes;
    quiet_only = 0;
    power_on(32'h0000_A000);
    traffic(1);
    u_ahb.check_register(RECALL_COUNT, 32'h0);
    recall_stall = 30;

    // a FLUSH and a RECALL in every bank, with orc_ready held off at random
    for (int bank = 0; bank < 8; bank++) begin
      for (int way = 0; way < 9; way++)
        owned[way] = pick_line(bank, 40, 'hA00 + way);
      for (int way = 0; way < 8; way++)
        act(way, ACT_STORE, owned[way]);
      wait_idle();
      flushes = model.flushes;
      act(8, ACT_LOAD, owned[8]);
      wait_idle();
      expect_true(model.flushes == flushes + 1, $sformatf("bank %0d: no FLUSH for a miss into a set of owned lines",
                                                          bank));
      recalls = model.recalls;
      act(9, ACT_LOAD, owned[1]);
      wait_idle();
      expect_true(model.recalls == recalls + 1, $sformatf("bank %0d: no RECALL for a read of an owned line", bank));
    end
    check_recall_count();

    // traffic with recalls
    recalls = model.recalls;
    flushes = model.flushes;
    recall_traffic(600);
    bound_recall_count("under traffic", value);
    core_cycles(600);
    stop_random();
    wait_idle();
    $display("recall_count: %0d RECALL and %0d FLUSH under traffic", model.recalls - recalls,
             model.flushes - flushes);
    expect_true(model.recalls > recalls, "traffic sent no RECALL");
    check_recall_count();

    // a core reset alone under traffic clears the count
    recall_traffic(400);
    bound_recall_count("before the core reset", value);
    @(negedge hclk);
    start_background(0, RECALL_COUNT, '0);
    hclk_cycles(2);
    expect_true(!ahb_hreadyout, "the RECALL_COUNT read ended before the core reset");
    assert_core_reset();
    wait (background_done);
    expect_true(background_error, "RECALL_COUNT read in flight at the core reset ended with OKAY");
    hclk_cycles(4);
    u_ahb.read_register(RECALL_COUNT, value, 1);
    core_cycles(10);
    release_core_reset();

    // the port sees the release through a synchronizer, so the first read may still get ERROR, and no recall
    // can be sent before the ports reopen, so an OKAY must give 0
    u_ahb.access(0, RECALL_COUNT, 3'b010, '0, value, error);
    $display("recall_count: read in the first cycle after the core reset: %s, %0d", error ? "ERROR" : "OKAY", value);
    expect_true(error || value == 0, $sformatf("RECALL_COUNT %0d with OKAY just after the core reset", value));
    do
      u_ahb.read_register(FABRIC_STATUS, value);
    while (value[0]);
    u_ahb.check_register(RECALL_COUNT, 32'h0);
    open_ports(latest_lease() + 32'h0002_0000);
    recall_traffic(600);
    stop_random();
    wait_idle();
    expect_true(model.recall_handshakes > 0, "no recall after the core reset");
    check_recall_count();

    // a fabric reset alone under traffic leaves the count running
    recall_traffic(400);
    bound_recall_count("before the fabric reset", value);
    @(negedge hclk);
    start_background(0, RECALL_COUNT, '0);
    hclk_cycles(2);
    #(hclk_period_ns * 0.3);
    hresetn = 0;
    wait (background_done);
    hclk_cycles(1);
    fabric_reset_active = 1;
    recalls = model.recall_handshakes;
    hclk_cycles(16);
    expect_true(model.recall_handshakes != recalls, "no recall sent during the fabric reset");

    // a read in the first cycle after the release is served normally
    @(negedge hclk);
    hresetn = 1;
    fabric_reset_active = 0;
    bound_recall_count("just after the fabric reset", value);
    core_cycles(200);
    stop_random();
    wait_idle();
    check_recall_count();

`ifdef RECALL_COUNT_PRESET
    // wrap, from a count preset inside the design
    core_cycles(4);
    dut.u_register_file.recall_count = 32'hFFFF_FFF0;
    model.recall_handshakes = 32'hFFFF_FFF0;
    check_recall_count();
    recall_traffic(300);
    bound_recall_count("across the wrap", value);
    stop_random();
    wait_idle();
    expect_true(model.recall_handshakes < 32'h0001_0000, "the count did not pass 2^32");
    check_recall_count();
    $display("recall_count: wrapped to %0d", model.recall_handshakes);
`else
    $display("recall_count: wrap case not compiled in, it needs RECALL_COUNT_PRESET");
`endif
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
      "resets": run_resets();
      "mtime_write": run_mtime_write();
      "reset_window": run_reset_window();
      "recall_count": run_recall_count();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "review_cases": run_review_cases();
      "times": run_times();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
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
