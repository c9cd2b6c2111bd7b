`timescale 1ns/1ps

module recall_network
  import bench_pkg::*;
  import directory_model_pkg::*;
  import core_agent_pkg::*;
(
  input  logic        clock,
  input  logic        flush,
  input  logic        recall_valid,
  output logic        recall_ready,
  input  logic [47:0] recall_data
);

  int target[$];
  int kind[$];
  line_t line[$];
  int due[$];
  int stall_run = 0;
  int taken = 0;

  initial
    recall_ready = 1;

  always @(negedge clock) begin
    if (flush) begin
      target.delete();
      kind.delete();
      line.delete();
      due.delete();
    end
    if (recall_hold || hold_all)
      recall_ready <= 0;
    else if (stall_run > 0) begin
      stall_run--;
      recall_ready <= 0;
    end else if (recall_stall > 0 && $urandom_range(99) < recall_stall) begin
      stall_run = $urandom_range(6);
      recall_ready <= 0;
    end else
      recall_ready <= 1;

    #0.02;
    if (recall_valid && recall_ready && !flush) begin
      int owner;
      line_t address;
      owner = int'(recall_data[45:39]);
      address = recall_data[38:2];
      taken++;
      model.recall_seen(int'(recall_data[47:46]), owner, address, int'(recall_data[1:0]));
      if (core_index(owner) < 0)
        fail($sformatf("recall to core %0d, which does not exist", owner));
      else begin
        target.push_back(core_index(owner));
        kind.push_back(int'(recall_data[47:46]));
        line.push_back(address);
        if (recall_delay_fixed)
          due.push_back(cycle + recall_delay);
        else
          due.push_back(cycle + 1 + (recall_delay > 0 ? $urandom_range(recall_delay) : 0));
      end
    end

    // the recall network keeps no order, so each recall lands after its own delay
    for (int i = 0; i < due.size(); i++)
      if (due[i] <= cycle) begin
        cores[target[i]].recall(kind[i], line[i]);
        target.delete(i);
        kind.delete(i);
        line.delete(i);
        due.delete(i);
        i--;
      end
  end

endmodule
