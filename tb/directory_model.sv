`timescale 1ns/1ps

package directory_model_pkg;

  import bench_pkg::*;

  class line_record;
    line_t line;
    bit present;
    bit exclusive;
    int owner;
    int way;
    stamp_t wts;
    stamp_t rts;
    bit flush_pending;
    int holder;
    logic [127:0] owners_seen;
    logic [127:0] owning;
    logic [127:0] recall_cause;
    logic [127:0] flush_cause;
    int in_flight;
    int in_flight_channel[2];
    int owed[2];

    // surviving versions, oldest first; version 0 is the memory image
    int version_number[$];
    bit version_timed[$];
    stamp_t version_time[$];
    int next_version;
    bit read_seen;
    stamp_t max_read;
    bit lease_seen;
    stamp_t max_lease;

    function new(line_t address);
      line = address;
      owner = -1;
      holder = -1;
      way = -1;
      wts = '0;
      rts = '0;
      max_read = '0;
      max_lease = '0;
      version_number.push_back(0);
      version_timed.push_back(0);
      version_time.push_back('0);
      next_version = 1;
    endfunction

    function int find_version(int number);
      foreach (version_number[i])
        if (version_number[i] == number)
          return i;
      return -1;
    endfunction
  endclass

  class request_snapshot;
    request_t request;
    int channel;
    int accepted;
    bit lease_seen;
    stamp_t max_lease;
    bit quiet;
    bit owner;
    int lease;
    bit predicted;
    bit refused;
    bit time_later;
    bit park;
    bit miss;
    int op;
    bit data;
    stamp_t wts;
    stamp_t rts;
    stamp_t fill_low;
    stamp_t fill_high;
    int recall_op;
    int recall_owner;
    line_t recall_line;
  endclass

  class directory_model;
    line_record lines[line_t];
    line_t set_lines[int][$];
    request_snapshot snapshots[int];
    int set_busy[int];
    int set_owed[int];
    line_t place_line[int];
    line_t place_flushed[int];
    stamp_t bank_mts[8];
    stamp_t mtime;
    stamp_t ltime;
    bit times_valid;
    int lease;
    bit lease_moving;
    int lease_floor;
    int answer_order[logic [37:0]][$];
    int flush_owner[8];
    line_t flush_line[8];

    // closed ports answer READ and WRITE with RETRY, and around a CONTROL write either outcome is legal
    bit ports_refuse;
    bit ports_switching;

    // slot of each line's last FILL, and cycle of each core's last answer for a line
    int fill_slot[line_t];
    int answer_cycle[logic [43:0]];

    // counters
    int taken;
    int retries;
    int completed;
    int misses;
    int write_grants;
    int fills;
    int recalls;
    int flushes;
    bit [31:0] recall_handshakes;
    int recall_repeats;
    bit recall_open[line_t];
    int exact_checks;

    function new();
      lease = 10;
      mtime = '0;
      ltime = '0;
      foreach (bank_mts[b])
        bank_mts[b] = '0;
    endfunction

    function line_record get(line_t line);
      if (!lines.exists(line)) begin
        lines[line] = new(line);
        set_lines[set_key(line)].push_back(line);
      end
      return lines[line];
    endfunction

    // while the ports are closed a write loads MTIME as written, and the banks take it at enable
    function void mtime_written(stamp_t value, bit enabled);
      if (!enabled) begin
        mtime = value;
        ltime = times_valid ? later_of(ltime, value) : value;
        foreach (bank_mts[b])
          bank_mts[b] = value;
        times_valid = 1;
        return;
      end
      mtime = later_of(mtime, value);
      ltime = later_of(ltime, value);
      foreach (bank_mts[b])
        bank_mts[b] = later_of(bank_mts[b], value);
      times_valid = 1;
    endfunction

    function stamp_t fill_low(int bank);
      return later_of(bank_mts[bank], mtime);
    endfunction

    function stamp_t fill_high();
      stamp_t high;
      high = later_of(mtime, ltime - 32'h4000_0000);
      foreach (bank_mts[b])
        high = later_of(high, bank_mts[b]);
      return high;
    endfunction

    // set contents as the commands left them
    function bit way_valid(int bank, int set, int way);
      return place_line.exists(place_of(bank, set, way));
    endfunction

    function line_record way_record(int bank, int set, int way);
      return get(place_line[place_of(bank, set, way)]);
    endfunction

    function bit victim_owned(int bank, int set);
      for (int way = 0; way < 8; way++) begin
        if (!way_valid(bank, set, way))
          return 0;
        if (!way_record(bank, set, way).exclusive)
          return 0;
      end
      return 1;
    endfunction

    function void predict(request_snapshot snapshot, line_record record);
      request_t request;
      stamp_t version;
      bit match;
      int bank;
      int set;
      request = snapshot.request;
      bank = bank_of(request.line);
      set = int'(set_of(request.line));
      version = request.pts - 32'(request.vdiff);
      match = request.vdiff != VDIFF_NONE && record.present && version == record.wts;
      snapshot.predicted = 1;
      if (request.op > OP_WRITEBACK) begin
        snapshot.op = NACK;
        return;
      end
      if (request.op == OP_WRITEBACK) begin
        snapshot.op = WB_ACK;
        snapshot.data = record.present && record.exclusive && record.owner == request.core;
        return;
      end
      if (record.present && record.exclusive) begin
        snapshot.park = 1;
        if (record.owner != request.core) begin
          snapshot.recall_op = RECALL;
          snapshot.recall_owner = record.owner;
          snapshot.recall_line = request.line;
        end
        return;
      end
      if (!record.present) begin
        if (victim_owned(bank, set)) begin
          line_record victim;
          victim = way_record(bank, set, 0);
          snapshot.park = 1;
          snapshot.recall_op = FLUSH;
          snapshot.recall_owner = victim.owner;
          snapshot.recall_line = victim.line;
          return;
        end
        snapshot.miss = 1;
        snapshot.data = 1;
        snapshot.fill_low = fill_low(bank);
        snapshot.fill_high = fill_high();
        snapshot.op = request.op == OP_READ ? GRANT_S : GRANT_E;
        return;
      end
      snapshot.data = !match;
      snapshot.wts = record.wts;
      if (request.op == OP_READ) begin
        snapshot.op = GRANT_S;
        snapshot.rts = later_of(later_of(record.rts, record.wts + 32'(lease)), request.pts + 32'(lease));
      end else begin
        snapshot.op = GRANT_E;
        snapshot.rts = record.rts;
      end
    endfunction

    function void accepted(request_t request, int channel);
      request_snapshot snapshot;
      line_record record;
      int key;
      record = get(request.line);
      key = set_key(request.line);
      if (trace_set == key + 1)
        $display("trace %0d: accept ch %0d core %0d txn %0d op %0d %s pts %h vdiff %h present %0d way %0d", cycle,
                 channel, request.core, request.txn, request.op, line_name(request.line), request.pts, request.vdiff,
                 record.present, record.way);
      snapshot = new();
      snapshot.request = request;
      snapshot.channel = channel;
      snapshot.accepted = cycle;
      taken++;

      // refused with no trace in the set, the line or LTIME
      if ((request.op == OP_READ || request.op == OP_WRITE) && ports_refuse && !ports_switching) begin
        snapshot.refused = 1;
        snapshot.predicted = 1;
        snapshot.op = RETRY;
        snapshots[request.core * 64 + request.txn] = snapshot;
        return;
      end
      snapshot.lease_seen = record.lease_seen;
      snapshot.max_lease = record.max_lease;
      snapshot.quiet = !set_busy.exists(key) && !set_owed.exists(key);
      snapshot.owner = record.holder == request.core;
      snapshot.lease = lease_moving ? lease_floor : lease;

      // requests for one set that meet in the block may be served in either order
      if (set_busy.exists(key))
        foreach (snapshots[other])
          if (set_key(snapshots[other].request.line) == key && !snapshots[other].refused)
            snapshots[other].predicted = 0;
      if (snapshot.quiet && !lease_moving && !ports_switching)
        predict(snapshot, record);
      if (request.op == OP_READ || request.op == OP_WRITE) begin
        note_causes(request, key);
        answer_order[{request.line, 1'(channel)}].push_back(request.core * 64 + request.txn);
      end
      snapshots[request.core * 64 + request.txn] = snapshot;
      set_busy[key] = set_busy.exists(key) ? set_busy[key] + 1 : 1;
      record.in_flight++;
      record.in_flight_channel[channel]++;

      // a request that may yet be refused raises LTIME only when it is served
      if (ports_switching && request.op <= OP_WRITE)
        snapshot.time_later = 1;
      else if (request.op <= OP_WRITEBACK)
        ltime = later_of(ltime, request.pts);
      if (request.op == OP_WRITEBACK && record.holder == request.core)
        record.holder = -1;
    endfunction

    // owners that a request can wait on, by a RECALL of its own line or a FLUSH of another line in its set
    function void note_causes(request_t request, int key);
      line_record record;
      record = get(request.line);
      foreach (set_lines[key][i]) begin
        line_record other;
        other = get(set_lines[key][i]);
        if (other.line == request.line)
          other.recall_cause |= other.owning & ~(128'(1) << request.core);
        else
          other.flush_cause |= other.owning;
      end
      if (request.op != OP_WRITE)
        return;
      record.owning[request.core] = 1;
      foreach (snapshots[other])
        if (set_key(snapshots[other].request.line) == key && snapshots[other].request.op <= OP_WRITE) begin
          if (snapshots[other].request.line != request.line)
            record.flush_cause[request.core] = 1;
          else if (snapshots[other].request.core != request.core)
            record.recall_cause[request.core] = 1;
        end
    endfunction

    function void count_owed(line_t line, int channel, int change);
      line_record record;
      int key;
      key = set_key(line);
      if (!set_owed.exists(key))
        set_owed[key] = 0;
      set_owed[key] = set_owed[key] + change;
      if (set_owed[key] == 0)
        set_owed.delete(key);
      record = get(line);
      record.owed[channel] = record.owed[channel] + change;
    endfunction

    function void check_exact(request_snapshot snapshot, response_t response);
      string name;
      name = $sformatf("core %0d txn %0d op %0d %s pts %h vdiff %h", snapshot.request.core, snapshot.request.txn,
                       snapshot.request.op, line_name(snapshot.request.line), snapshot.request.pts,
                       snapshot.request.vdiff);
      if (snapshot.park) begin
        expect_true(response.op != NACK && response.op != WB_ACK, {"parked request answered wrongly: ", name});
        return;
      end
      exact_checks++;
      if (snapshot.refused) begin
        expect_true(response.op == RETRY,
                    $sformatf("%s: taken with the ports closed, answered with op %0d", name, response.op));
        return;
      end
      if (response.op == RETRY && (walks_allowed || snapshot.request.op == OP_WRITEBACK && walks_allowed))
        return;
      expect_true(response.op == snapshot.op,
                  $sformatf("%s: response op %0d, expected %0d", name, response.op, snapshot.op));
      if (response.op != snapshot.op || snapshot.op == NACK)
        return;
      if (walks_allowed && snapshot.data == 0)
        expect_true(response.data == 0 || snapshot.op != WB_ACK, {"writeback data flag: ", name});
      else
        expect_true(response.data == snapshot.data,
                    $sformatf("%s: data %0d, expected %0d", name, response.data, snapshot.data));
      if (snapshot.op == WB_ACK)
        return;
      if (snapshot.miss) begin
        stamp_t fill;
        stamp_t lease_end;
        fill = response.wts;
        expect_true(not_before(fill, snapshot.fill_low),
                    $sformatf("%s: fill time %h before bank mts or MTIME %h", name, fill, snapshot.fill_low));
        if (quiet_only && !walks_allowed)
          expect_true(not_before(snapshot.fill_high, fill),
                      $sformatf("%s: fill time %h after every mts and MTIME %h", name, fill, snapshot.fill_high));
        lease_end = later_of(fill + 32'(snapshot.lease), snapshot.request.pts + 32'(snapshot.lease));
        if (snapshot.op == GRANT_S)
          expect_true(walks_allowed ? not_before(response.rts, lease_end) : response.rts == lease_end,
                      $sformatf("%s: miss rts %h, expected %h", name, response.rts, lease_end));
        else
          expect_true(response.rts == fill, $sformatf("%s: write miss rts %h, wts %h", name, response.rts, fill));
        return;
      end
      if (walks_allowed) begin
        expect_true(not_before(response.wts, snapshot.wts),
                    $sformatf("%s: wts %h below %h", name, response.wts, snapshot.wts));
        expect_true(not_before(response.rts, snapshot.rts),
                    $sformatf("%s: rts %h below %h", name, response.rts, snapshot.rts));
      end else begin
        expect_true(response.wts == snapshot.wts,
                    $sformatf("%s: wts %h, expected %h", name, response.wts, snapshot.wts));
        expect_true(response.rts == snapshot.rts,
                    $sformatf("%s: rts %h, expected %h", name, response.rts, snapshot.rts));
      end
    endfunction

    // requests for one line replay in arrival order, and one bank keeps the order of its results
    function void check_order(request_t request, response_t response, int channel, string name);
      logic [37:0] key;
      int position;
      key = {request.line, 1'(channel)};
      position = -1;
      if (answer_order.exists(key))
        foreach (answer_order[key][i])
          if (answer_order[key][i] == request.core * 64 + request.txn)
            position = i;
      if (position < 0)
        return;
      if (response.op != RETRY)
        expect_true(position == 0, $sformatf("%s: answered ahead of %0d earlier requests for the line on its channel",
                                             name, position));
      answer_order[key].delete(position);
      if (answer_order[key].size() == 0)
        answer_order.delete(key);
    endfunction

    // every answer, in port order
    function void responded(request_t request, response_t response, int channel);
      request_snapshot snapshot;
      line_record record;
      string name;
      int key;
      if (trace_set == set_key(request.line) + 1)
        $display("trace %0d: response ch %0d core %0d txn %0d op %0d -> op %0d data %0d wts %h rts %h", cycle, channel,
                 request.core, request.txn, request.op, response.op, response.data, response.wts, response.rts);
      key = request.core * 64 + request.txn;
      record = get(request.line);
      name = $sformatf("core %0d txn %0d op %0d %s", request.core, request.txn, request.op, line_name(request.line));
      if (!snapshots.exists(key)) begin
        fail({"response without an accepted request: ", name});
        return;
      end
      snapshot = snapshots[key];
      snapshots.delete(key);
      answer_cycle[{7'(request.core), request.line}] = cycle;
      if (!snapshot.refused) begin
        set_busy[set_key(request.line)]--;
        if (set_busy[set_key(request.line)] == 0)
          set_busy.delete(set_key(request.line));
        record.in_flight--;
        record.in_flight_channel[channel]--;
      end
      if (snapshot.time_later && response.op != RETRY)
        ltime = later_of(ltime, request.pts);
      expect_true(snapshot.channel == channel, {"response on the other channel: ", name});
      if (request.op == OP_READ || request.op == OP_WRITE)
        check_order(request, response, channel, name);

      // fields every response keeps
      expect_true(response.zero == 0, {"nonzero low bits: ", name});
      case (request.op)
        OP_READ: expect_true(response.op == GRANT_S || response.op == RETRY,
                             $sformatf("%s: READ answered with op %0d", name, response.op));
        OP_WRITE: expect_true(response.op == GRANT_E || response.op == RETRY,
                              $sformatf("%s: WRITE answered with op %0d", name, response.op));
        OP_WRITEBACK: expect_true(response.op == WB_ACK || response.op == RETRY,
                                  $sformatf("%s: WRITEBACK answered with op %0d", name, response.op));
        default: expect_true(response.op == NACK, $sformatf("%s: reserved op answered with %0d", name, response.op));
      endcase
      if (response.op >= WB_ACK)
        expect_true(response.wts == 0 && response.rts == 0, {"times in a non-grant response: ", name});
      if (response.op >= RETRY)
        expect_true(response.data == 0, {"data flag in RETRY or NACK: ", name});
      if (snapshot.predicted)
        check_exact(snapshot, response);

      case (response.op)
        GRANT_S, GRANT_E: begin
          if (response.op == GRANT_S) begin
            expect_true(not_before(response.rts, request.pts + 32'(snapshot.lease)),
                        $sformatf("%s: rts %h before pts %h plus lease %0d", name, response.rts, request.pts,
                                  snapshot.lease));
            expect_true(not_before(response.rts, response.wts + 32'(snapshot.lease)),
                        $sformatf("%s: rts %h before wts %h plus lease", name, response.rts, response.wts));
          end
          expect_true(not_before(response.rts, response.wts),
                      $sformatf("%s: rts %h before wts %h", name, response.rts, response.wts));
          if (snapshot.lease_seen)
            expect_true(not_before(response.rts, snapshot.max_lease),
                        $sformatf("%s: lease end %h below earlier grant %h", name, response.rts, snapshot.max_lease));
          if (response.data == 0)
            expect_true(request.vdiff != VDIFF_NONE && request.pts - 32'(request.vdiff) == response.wts,
                        $sformatf("%s: no data, but the request holds %h and the grant is %h", name,
                                  request.pts - 32'(request.vdiff), response.wts));
          record.wts = record.lease_seen ? later_of(record.wts, response.wts) : response.wts;
          record.rts = record.lease_seen ? later_of(record.rts, response.rts) : response.rts;
          record.max_lease = record.lease_seen ? later_of(record.max_lease, response.rts) : response.rts;
          record.lease_seen = 1;
          if (response.op == GRANT_E) begin
            write_grants++;
            expect_true(record.holder < 0 || record.holder == request.core,
                        $sformatf("%s: second owner, core %0d still holds the line", name, record.holder));
            record.exclusive = 1;
            record.owner = request.core;
            record.holder = request.core;
            record.owners_seen[request.core] = 1;
          end
          if (response.data)
            count_owed(request.line, channel, 1);
          if (snapshot.miss)
            misses++;
          completed++;
        end
        WB_ACK: begin
          record.owning[request.core] = 0;
          expect_true(!response.data || snapshot.owner,
                      $sformatf("%s: writeback from a core that does not own the line answered with data 1", name));
          if (response.data) begin
            count_owed(request.line, channel, 1);
            recall_open.delete(request.line);
            if (record.exclusive && record.owner == request.core) begin
              record.exclusive = 0;
              record.owner = -1;
              record.wts = later_of(record.wts, request.pts - 32'(request.vdiff));
              record.rts = later_of(record.rts, request.pts);
              if (record.flush_pending) begin
                record.flush_pending = 0;
                bank_mts[bank_of(request.line)] = later_of(bank_mts[bank_of(request.line)], request.pts);
              end
            end
          end
          completed++;
        end
        RETRY: begin
          retries++;
          if (request.op == OP_WRITEBACK && snapshot.owner)
            record.holder = request.core;
        end
        default: ;
      endcase
    endfunction

    function void check_command(line_record record, int slot, string what);
      expect_true(record.owed[slot] > 0 || record.in_flight_channel[slot] > 0,
                  $sformatf("%s on slot %0d for %s with no request of that channel", what, slot,
                            line_name(record.line)));
    endfunction

    function void fill_seen(int bank, int set, int way, logic [21:0] tag, int slot);
      line_t line;
      line_record record;
      int place;
      int lowest_invalid;
      string name;
      line = make_line(tag, 8'(set), bank);
      record = get(line);
      place = place_of(bank, set, way);
      name = $sformatf("FILL bank %0d set %0d way %0d of %s", bank, set, way, line_name(line));
      if (trace_set == bank * 256 + set + 1)
        $display("trace %0d: %s slot %0d", cycle, name, slot);
      check_command(record, slot, "FILL");
      fills++;
      expect_true(!record.present, {name, ": line already present"});
      lowest_invalid = -1;
      for (int other = 7; other >= 0; other--)
        if (!way_valid(bank, set, other))
          lowest_invalid = other;
      // a line that left by a flush writeback refills its own way while no fill has reused it
      for (int other = 7; other >= 0; other--)
        if (!way_valid(bank, set, other) && place_flushed.exists(place_of(bank, set, other)) &&
            place_flushed[place_of(bank, set, other)] == line)
          lowest_invalid = other;
      if (lowest_invalid >= 0)
        expect_true(way == lowest_invalid, $sformatf("%s: way %0d was free", name, lowest_invalid));
      place_flushed.delete(place);
      if (way_valid(bank, set, way)) begin
        line_record victim;
        victim = way_record(bank, set, way);
        expect_true(!victim.exclusive, $sformatf("%s: fills over owned %s", name, line_name(victim.line)));
        if (quiet_only)
          for (int other = 0; other < 8; other++) begin
            line_record candidate;
            if (other == way || !way_valid(bank, set, other))
              continue;
            candidate = way_record(bank, set, other);
            if (!candidate.exclusive && is_after(victim.rts, candidate.rts) && !is_after(ltime, victim.rts + 32'd16))
              fail($sformatf("%s: victim rts %h, way %0d has %h", name, victim.rts, other, candidate.rts));
          end
        bank_mts[bank] = later_of(bank_mts[bank], victim.rts);
        victim.present = 0;
        victim.way = -1;
      end
      place_line[place] = line;
      record.present = 1;
      record.way = way;
      fill_slot[line] = slot;
      count_owed(line, slot, -1);
    endfunction

    function void read_seen(int bank, int set, int way, int slot);
      string name;
      name = $sformatf("READ bank %0d set %0d way %0d slot %0d", bank, set, way, slot);
      if (trace_set == bank * 256 + set + 1)
        $display("trace %0d: %s", cycle, name);
      if (!way_valid(bank, set, way)) begin
        fail({name, ": way holds no line"});
        return;
      end
      check_command(way_record(bank, set, way), slot, "READ");
      count_owed(place_line[place_of(bank, set, way)], slot, -1);
    endfunction

    function void writeback_seen(int bank, int set, int way, logic [21:0] tag, int slot);
      line_t line;
      line_record record;
      string name;
      line = make_line(tag, 8'(set), bank);
      record = get(line);
      name = $sformatf("WB_ACCEPT bank %0d set %0d way %0d slot %0d of %s", bank, set, way, slot, line_name(line));
      if (trace_set == bank * 256 + set + 1)
        $display("trace %0d: %s", cycle, name);
      expect_true(way_valid(bank, set, way) && place_line[place_of(bank, set, way)] == line,
                  {name, ": way holds another line"});
      check_command(record, slot, "WB_ACCEPT");
      count_owed(line, slot, -1);
      if (record.flush_pending) begin
        place_flushed[place_of(bank, set, way)] = line;
        place_line.delete(place_of(bank, set, way));
        record.present = 0;
        record.way = -1;
      end
    endfunction

    function void recall_seen(int op, int owner, line_t line, int zero);
      line_record record;
      string name;
      record = get(line);
      name = $sformatf("recall op %0d to core %0d for %s", op, owner, line_name(line));
      recall_handshakes++;
      expect_true(op == RECALL || op == FLUSH, {name, ": bad opcode"});
      expect_true(zero == 0 && line[3:0] == SLICE, {name, ": slice or zero field"});
      expect_true(record.owners_seen[owner] || record.in_flight > 0,
                  {name, ": core never owned the line"});
      check_cause(op, owner, record, name);
      if (recall_open.exists(line))
        recall_repeats++;
      recall_open[line] = 1;
      if (op == FLUSH) begin
        expect_true(record.present, {name, ": flush of a line not present"});
        flush_owner[bank_of(line)] = owner;
        flush_line[bank_of(line)] = line;
        record.flush_pending = 1;
        flushes++;
      end else
        recalls++;
    endfunction

    // a RECALL needs another request waiting on the line, a FLUSH a miss in its set that evicts it
    function bit cause_seen(int op, int owner, line_record record);
      if (op == RECALL)
        return record.recall_cause[owner];
      return op == FLUSH && record.flush_cause[owner];
    endfunction

    function void check_cause(int op, int owner, line_record record, string name);
      foreach (snapshots[key]) begin
        request_snapshot cause;
        string parked;
        cause = snapshots[key];
        if (!cause.predicted || cause.recall_op == 0 || cause.recall_line != record.line || cause.recall_owner != owner)
          continue;
        parked = $sformatf("core %0d txn %0d op %0d %s", cause.request.core, cause.request.txn, cause.request.op,
                           line_name(cause.request.line));

        // a recall held since an earlier ownership can meet this prediction, so another opcode fails only out of bounds
        check_count++;
        if (op == cause.recall_op)
          cause.recall_op = 0;
        else if (!cause_seen(op, owner, record))
          fail($sformatf("%s: the park of %s needs op %0d", name, parked, cause.recall_op));
        return;
      end
      if (op == RECALL)
        expect_true(cause_seen(op, owner, record),
                    {name, ": no request of another core has waited on the line while that core could own it"});
      else if (op == FLUSH)
        expect_true(cause_seen(op, owner, record),
                    {name, ": no request for another line of the set has met it while that core could own it"});
    endfunction

    // timestamp order across all cores
    function void record_read(int core, line_t line, stamp_t at, longint value);
      line_record record;
      int index;
      string name;
      record = get(line);
      name = $sformatf("core %0d read of %s at %h", core, line_name(line), at);
      if (line_of_value(value) != line) begin
        fail($sformatf("%s: data of line %h", name, line_of_value(value)));
        return;
      end
      index = record.find_version(version_of_value(value));
      if (index < 0) begin
        fail($sformatf("%s: version %0d is lost or unknown", name, version_of_value(value)));
        return;
      end
      check_count++;
      if (record.version_timed[index] && is_after(record.version_time[index], at))
        fail($sformatf("%s: version %0d written later, at %h", name, version_of_value(value),
                       record.version_time[index]));
      if (index + 1 < record.version_number.size() && !is_after(record.version_time[index + 1], at))
        fail($sformatf("%s: returns version %0d, but version %0d was written at %h", name,
                       version_of_value(value), record.version_number[index + 1], record.version_time[index + 1]));
      record.max_read = record.read_seen ? later_of(record.max_read, at) : at;
      record.read_seen = 1;
    endfunction

    function void check_lease(int core, line_t line, stamp_t lease_end, longint value);
      line_record record;
      int index;
      record = get(line);
      index = record.find_version(version_of_value(value));
      if (index >= 0 && index + 1 < record.version_number.size())
        expect_true(is_after(record.version_time[index + 1], lease_end),
                    $sformatf("core %0d lease to %h on %s overlaps version %0d written at %h", core, lease_end,
                              line_name(line), record.version_number[index + 1], record.version_time[index + 1]));
    endfunction

    function bit is_current(line_t line, longint value);
      line_record record;
      record = get(line);
      return version_of_value(value) == record.version_number[record.version_number.size() - 1] &&
             line_of_value(value) == line;
    endfunction

    function longint current_value(line_t line);
      line_record record;
      record = get(line);
      return value_of(line, record.version_number[record.version_number.size() - 1]);
    endfunction

    function longint record_store(int core, line_t line, stamp_t at);
      line_record record;
      string name;
      int last;
      record = get(line);
      last = record.version_number.size() - 1;
      name = $sformatf("core %0d store to %s at %h", core, line_name(line), at);
      expect_true(record.holder == core, $sformatf("%s: core %0d holds the line", name, record.holder));
      if (record.read_seen)
        expect_true(is_after(at, record.max_read), $sformatf("%s: not after a read at %h", name, record.max_read));
      if (record.lease_seen)
        expect_true(is_after(at, record.max_lease), $sformatf("%s: not after a lease to %h", name, record.max_lease));
      if (record.version_timed[last])
        expect_true(is_after(at, record.version_time[last]), {name, ": not after the previous version"});
      record.version_number.push_back(record.next_version);
      record.version_timed.push_back(1);
      record.version_time.push_back(at);
      record.next_version++;
      return value_of(line, record.next_version - 1);
    endfunction

    // core reset: owned versions not in the data array or memory are lost
    function void core_reset();
      foreach (lines[line]) begin
        line_record record;
        int keep;
        record = lines[line];
        keep = memory.exists(line) ? record.find_version(version_of_value(memory[line])) : 0;
        if (keep < 0) begin
          fail($sformatf("memory holds an unknown version of %s", line_name(line)));
          keep = 0;
        end
        while (record.version_number.size() > keep + 1) begin
          void'(record.version_number.pop_back());
          void'(record.version_timed.pop_back());
          void'(record.version_time.pop_back());
        end
        record.present = 0;
        record.exclusive = 0;
        record.owner = -1;
        record.holder = -1;
        record.way = -1;
        record.flush_pending = 0;
        record.in_flight = 0;
        record.in_flight_channel = '{0, 0};
        record.owed = '{0, 0};
        record.owners_seen = '0;
        record.owning = '0;
        record.recall_cause = '0;
        record.flush_cause = '0;
      end
      snapshots.delete();
      answer_order.delete();
      set_busy.delete();
      set_owed.delete();
      place_line.delete();
      place_flushed.delete();
      recall_open.delete();
      foreach (bank_mts[b])
        bank_mts[b] = '0;
      mtime = '0;
      ltime = '0;
      times_valid = 0;
      ports_refuse = 0;
      ports_switching = 0;
      taken = 0;
      retries = 0;
      recall_handshakes = 0;
    endfunction
  endclass

  directory_model model;

endpackage
