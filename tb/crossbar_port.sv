`timescale 1ns/1ps

module crossbar_port
  import bench_pkg::*;
  import directory_model_pkg::*;
  import core_agent_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clock,
  input  logic        flush,
  output logic        request_valid,
  input  logic        request_ready,
  output logic [95:0] request_data,
  input  logic        response_valid,
  output logic        response_ready,
  input  logic [95:0] response_data
);

  request_t staged;
  bit staged_valid = 0;
  int next_core = 0;
  request_t outstanding[int];
  int accepted_at[int];

  // grants that wait for their data, and answers held back from the core
  request_t waiting_request[$];
  response_t waiting_response[$];
  request_t delayed_request[$];
  response_t delayed_response[$];
  longint delayed_value[$];
  int delayed_until[$];

  int stall_run = 0;
  int accepted_count = 0;
  int offered_cycles = 0;
  int blocked_cycles = 0;
  int answered_count = 0;
  int grant_count = 0;
  int latency_last = 0;
  int latency_max = 0;
  int latency_hits[$];
  int answer_banks[$];
  bit traffic_on = 0;

  initial begin
    request_valid = 0;
    request_data = '0;
    response_ready = 1;
  end

  function automatic void clear();
    staged_valid = 0;
    outstanding.delete();
    accepted_at.delete();
    waiting_request.delete();
    waiting_response.delete();
    delayed_request.delete();
    delayed_response.delete();
    delayed_value.delete();
    delayed_until.delete();
  endfunction

  function automatic bit idle();
    return !staged_valid && outstanding.size() == 0 && waiting_request.size() == 0 &&
           delayed_request.size() == 0;
  endfunction

  function automatic void deliver(request_t request, response_t response, longint value);
    int index;
    index = core_index(request.core);
    if (grant_delay > 0 && (response.op == GRANT_E || response.op == GRANT_S)) begin
      delayed_request.push_back(request);
      delayed_response.push_back(response);
      delayed_value.push_back(value);
      delayed_until.push_back(cycle + grant_delay);
      return;
    end
    cores[index].respond(request, response, value);
  endfunction

  function automatic void pick_request();
    for (int i = 0; i < CORES; i++) begin
      int index;
      index = (next_core + i) % CORES;
      if (cores[index].channel != CHANNEL)
        continue;
      if (cores[index].next_request(staged)) begin
        staged_valid = 1;
        next_core = index + 1;
        return;
      end
    end
  endfunction

  function automatic void take_response(response_t response);
    request_t request;
    int key;
    key = response.core * 64 + response.txn;
    if (!outstanding.exists(key)) begin
      fail($sformatf("channel %0d response op %0d to core %0d txn %0d, which has no request outstanding", CHANNEL,
                     response.op, response.core, response.txn));
      return;
    end
    request = outstanding[key];
    outstanding.delete(key);
    latency_last = cycle + 1 - accepted_at[key];
    accepted_at.delete(key);
    if (latency_last > latency_max)
      latency_max = latency_last;
    answered_count++;
    answer_banks.push_back(bank_of(request.line));
    model.responded(request, response, CHANNEL);
    if (response.op == GRANT_S || response.op == GRANT_E) begin
      grant_count++;
      if (response.data) begin
        waiting_request.push_back(request);
        waiting_response.push_back(response);
        return;
      end
    end
    if (response.op == WB_ACK && response.data) begin
      writeback_data[CHANNEL][writeback_pushed[CHANNEL]] = request.value;
      writeback_pushed[CHANNEL]++;
    end
    deliver(request, response, 0);
  endfunction

  always @(negedge clock) begin
    if (flush)
      clear();

    // offer a request
    if (!staged_valid && traffic_on && !flush)
      pick_request();
    request_valid <= staged_valid;
    request_data <= staged_valid ? pack_request(staged) : '0;

    // response backpressure, never longer than a few cycles
    if (hold_all || response_hold[CHANNEL])
      response_ready <= 0;
    else if (stall_run > 0) begin
      stall_run--;
      response_ready <= 0;
    end else if (response_stall[CHANNEL] > 0 && $urandom_range(99) < response_stall[CHANNEL]) begin
      stall_run = $urandom_range(5);
      response_ready <= 0;
    end else
      response_ready <= 1;

    #0.02;
    if (request_valid)
      offered_cycles++;
    if (request_valid && !request_ready)
      blocked_cycles++;
    if (request_valid && request_ready) begin
      int key;
      key = staged.core * 64 + staged.txn;
      if (outstanding.exists(key))
        fail($sformatf("core %0d reuses txn %0d", staged.core, staged.txn));
      outstanding[key] = staged;
      accepted_at[key] = cycle + 1;
      model.accepted(staged, CHANNEL);
      accepted_count++;
      staged_valid = 0;
    end
    if (response_valid && response_ready)
      take_response(unpack_response(response_data));

    // pair grants with returned data in order
    while (waiting_request.size() > 0 && slot_return[CHANNEL].size() > 0) begin
      request_t request;
      response_t response;
      longint value;
      request = waiting_request.pop_front();
      response = waiting_response.pop_front();
      value = slot_return[CHANNEL].pop_front();
      if (line_of_value(value) != request.line)
        fail($sformatf("channel %0d: grant to core %0d for %s paired with data of line %h", CHANNEL, request.core,
                       line_name(request.line), line_of_value(value)));
      deliver(request, response, value);
    end
    while (delayed_request.size() > 0 && delayed_until[0] <= cycle) begin
      cores[core_index(delayed_request[0].core)].respond(delayed_request[0], delayed_response[0], delayed_value[0]);
      void'(delayed_request.pop_front());
      void'(delayed_response.pop_front());
      void'(delayed_value.pop_front());
      void'(delayed_until.pop_front());
    end

    // every request is answered in bounded time
    if (cycle % 64 == 0)
      foreach (accepted_at[key])
        if (cycle - accepted_at[key] > RESPONSE_LIMIT) begin
          fail($sformatf("channel %0d: core %0d txn %0d %s unanswered for %0d cycles", CHANNEL, key / 64, key % 64,
                         line_name(outstanding[key].line), cycle - accepted_at[key]));
          accepted_at[key] = cycle;
        end
  end

endmodule
