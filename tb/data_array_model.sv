`timescale 1ns/1ps

module data_array_model
  import bench_pkg::*;
  import directory_model_pkg::*;
(
  input  logic        clock,
  input  logic        flush,
  input  logic [3:0]  slice_id,
  input  logic        command_valid,
  output logic        command_ready,
  input  logic [39:0] command_data
);

  localparam int KIND_READ = 0;
  localparam int KIND_FILL = 1;
  localparam int KIND_WB = 2;

  typedef struct {
    int kind;
    int slot;
    int place;
    line_t line;
    int position;
    int due;
    int number;
    bit evicts;
    line_t evicted;
  } operation_t;

  // each place takes its commands in command order, whatever the slot
  operation_t pending[int][$];
  int active[$];
  line_t place_line[int];
  longint place_value[int];

  // a FILL of a line waits for every earlier command that writes that line's data to memory from another place
  int evictions[line_t][$];
  int enqueued = 0;

  // returns leave each slot in command order
  int issued[2] = '{0, 0};
  int returned[2] = '{0, 0};
  longint finished[2][int];
  int writeback_taken[2] = '{0, 0};

  int stall_run = 0;
  int beats = 0;
  int short_reads = 0;
  int long_fills = 0;
  int long_writebacks = 0;
  int double_beats = 0;

  initial
    command_ready = 1;

  function automatic longint memory_value(line_t line);
    return memory.exists(line) ? memory[line] : value_of(line, 0);
  endfunction

  // a data array drains its lines to memory at a core reset, so none is stale when the directory forgets them
  function automatic void clear();
    foreach (place_line[place])
      memory[place_line[place]] = place_value[place];
    place_line.delete();
    place_value.delete();
    pending.delete();
    active.delete();
    evictions.delete();
    issued = '{0, 0};
    returned = '{0, 0};
    finished[0].delete();
    finished[1].delete();
    writeback_taken = '{0, 0};
    writeback_data[0].delete();
    writeback_data[1].delete();
    writeback_pushed = '{0, 0};
    slot_return[0].delete();
    slot_return[1].delete();
  endfunction

  function automatic void enqueue(int kind, int slot, int bank, int set, int way, logic [21:0] tag);
    operation_t operation;
    operation.kind = kind;
    operation.slot = slot;
    operation.place = place_of(bank, set, way);
    operation.line = make_line(tag, 8'(set), bank);
    operation.line[3:0] = slice_id;
    case (kind)
      KIND_READ: operation.due = cycle + 1 + (read_delay > 0 ? $urandom_range(read_delay) : 0);
      KIND_FILL: operation.due = cycle + 2 + (fill_delay > 0 ? $urandom_range(fill_delay) : 0);
      default: operation.due = cycle + 1 + (writeback_delay > 0 ? $urandom_range(writeback_delay) : 0);
    endcase
    operation.due += slot_delay[slot];
    if (kind == KIND_WB) begin
      operation.position = writeback_taken[slot];
      writeback_taken[slot]++;
    end else begin
      operation.position = issued[slot];
      issued[slot]++;
    end
    operation.number = enqueued++;

    // the line that the place holds when this command lands
    operation.evicts = 0;
    if (place_line.exists(operation.place)) begin
      operation.evicts = 1;
      operation.evicted = place_line[operation.place];
    end
    if (pending.exists(operation.place))
      foreach (pending[operation.place][i])
        if (pending[operation.place][i].kind != KIND_READ) begin
          operation.evicts = 1;
          operation.evicted = pending[operation.place][i].line;
        end
    if (kind == KIND_READ || kind == KIND_WB && operation.evicted == operation.line)
      operation.evicts = 0;
    if (operation.evicts)
      evictions[operation.evicted].push_back(operation.number);

    if (!pending.exists(operation.place) || pending[operation.place].size() == 0)
      active.push_back(operation.place);
    pending[operation.place].push_back(operation);
  endfunction

  function automatic bit eviction_pending(operation_t operation);
    return evictions.exists(operation.line) && evictions[operation.line][0] < operation.number;
  endfunction

  function automatic void eviction_landed(operation_t operation);
    if (!operation.evicts)
      return;
    foreach (evictions[operation.evicted][i])
      if (evictions[operation.evicted][i] == operation.number) begin
        evictions[operation.evicted].delete(i);
        break;
      end
    if (evictions[operation.evicted].size() == 0)
      evictions.delete(operation.evicted);
  endfunction

  function automatic void command(logic [39:0] data);
    beats++;
    if (data[39]) begin
      int op;
      int slot;
      int bank;
      int set;
      int way;
      op = int'(data[38:37]);
      slot = int'(data[36]);
      bank = int'(data[35:33]);
      set = int'(data[32:25]);
      way = int'(data[24:22]);
      if (op == 1) begin
        model.fill_seen(bank, set, way, data[21:0], slot);
        enqueue(KIND_FILL, slot, bank, set, way, data[21:0]);
        long_fills++;
      end else if (op == 2) begin
        model.writeback_seen(bank, set, way, data[21:0], slot);
        enqueue(KIND_WB, slot, bank, set, way, data[21:0]);
        long_writebacks++;
      end else
        fail($sformatf("long command with op %0d", op));
    end else begin
      expect_true(data[19] == 0, "short pair bit 19 set");
      expect_true(data[38] || data[18], "short pair with no valid slot");
      if (data[38] && data[18])
        double_beats++;
      for (int slot = 0; slot < 2; slot++) begin
        logic [19:0] half;
        half = slot == 1 ? data[38:19] : {data[18:0], 1'b0};
        if (!half[19])
          continue;
        expect_true(half[18:15] == 4'd1, $sformatf("short command op %0d on slot %0d", half[18:15], slot));
        model.read_seen(int'(half[14:12]), int'(half[11:4]), int'(half[3:1]), slot);
        enqueue(KIND_READ, slot, int'(half[14:12]), int'(half[11:4]), int'(half[3:1]), '0);
        short_reads++;
      end
    end
  endfunction

  // one operation per place and cycle lands, and only from the head of that place
  function automatic void land();
    int keep[$];
    foreach (active[i]) begin
      int place;
      operation_t operation;
      place = active[i];
      operation = pending[place][0];
      if (operation.due > cycle ||
          operation.kind == KIND_WB && !writeback_data[operation.slot].exists(operation.position) ||
          operation.kind == KIND_FILL && eviction_pending(operation)) begin
        keep.push_back(place);
        continue;
      end
      case (operation.kind)
        KIND_READ: begin
          finished[operation.slot][operation.position] =
            place_line.exists(place) ? place_value[place] : value_of('1, 0);
        end
        KIND_FILL: begin
          if (place_line.exists(place))
            memory[place_line[place]] = place_value[place];
          place_line[place] = operation.line;
          place_value[place] = memory_value(operation.line);
          finished[operation.slot][operation.position] = place_value[place];
        end
        default: begin
          longint value;
          value = writeback_data[operation.slot][operation.position];
          writeback_data[operation.slot].delete(operation.position);
          expect_true(line_of_value(value) == operation.line,
                      $sformatf("slot %0d writeback data of line %h taken for line %h", operation.slot,
                                line_of_value(value), operation.line));
          if (place_line.exists(place) && place_line[place] != operation.line)
            memory[place_line[place]] = place_value[place];
          place_line[place] = operation.line;
          place_value[place] = value;
        end
      endcase
      eviction_landed(operation);
      void'(pending[place].pop_front());
      if (pending[place].size() > 0)
        keep.push_back(place);
      else
        pending.delete(place);
    end
    active = keep;
    for (int slot = 0; slot < 2; slot++)
      while (finished[slot].exists(returned[slot])) begin
        slot_return[slot].push_back(finished[slot][returned[slot]]);
        finished[slot].delete(returned[slot]);
        returned[slot]++;
      end
  endfunction

  function automatic bit idle();
    return active.size() == 0;
  endfunction

  always @(negedge clock) begin
    if (flush)
      clear();
    if (hold_all)
      command_ready <= 0;
    else if (stall_run > 0) begin
      stall_run--;
      command_ready <= 0;
    end else if (command_stall > 0 && $urandom_range(99) < command_stall) begin
      stall_run = $urandom_range(4);
      command_ready <= 0;
    end else
      command_ready <= 1;

    #0.02;
    if (command_valid && command_ready && !flush)
      command(command_data);
    land();
  end

endmodule
