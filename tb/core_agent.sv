`timescale 1ns/1ps

package core_agent_pkg;

  import bench_pkg::*;
  import directory_model_pkg::*;

  localparam int ACT_LOAD = 0;
  localparam int ACT_STORE = 1;
  localparam int ACT_EVICT = 2;
  localparam int ACT_RAW = 3;
  localparam int ACT_TICK = 4;

  typedef struct {
    int kind;
    line_t line;
    int step;
    bit jump;
    stamp_t at;
    int op;
    int vdiff;
  } action_t;

  class cache_entry;
    bit owned;
    stamp_t wts;
    stamp_t rts;
    longint value;
  endclass

  // the low two bits of a core number differ between cores, so every bit of an owner field is exercised
  function automatic int core_id(int index);
    return index * 4 + index % 4;
  endfunction

  function automatic int core_index(int id);
    return (id / 4 < CORES && id % 4 == (id / 4) % 4) ? id / 4 : -1;
  endfunction

  class core_agent;
    int index;
    int id;
    int channel;
    stamp_t pts;
    cache_entry cache[line_t];
    line_t order[$];
    int capacity;
    request_t outstanding[int];
    bit busy[line_t];
    bit writeback_busy[line_t];
    request_t resend[$];
    int resend_at[$];
    request_t urgent[$];
    line_t held[$];
    bit keep_recalls;
    line_t kept[$];
    action_t script[$];
    int next_txn;

    // random traffic
    bit random_traffic;
    line_t pool[$];
    int write_percent;
    int evict_percent;
    int pts_step;
    int max_outstanding;

    // statistics
    int loads;
    int stores;
    int renewals;
    int retried;
    int recalls_held;
    int recalls_dropped;

    function new(int position);
      index = position;
      id = core_id(position);
      channel = position % 2;
      pts = '0;
      capacity = 64;
      max_outstanding = 8;
      pts_step = 2;
    endfunction

    function void reset();
      cache.delete();
      order.delete();
      outstanding.delete();
      busy.delete();
      writeback_busy.delete();
      resend.delete();
      resend_at.delete();
      urgent.delete();
      held.delete();
      keep_recalls = 0;
      kept.delete();
      script.delete();
      random_traffic = 0;
    endfunction

    function bit idle();
      return outstanding.size() == 0 && script.size() == 0 && urgent.size() == 0 && held.size() == 0 &&
             kept.size() == 0;
    endfunction

    function int take_txn();
      for (int i = 0; i < 64; i++) begin
        next_txn = (next_txn + 1) % 64;
        if (!outstanding.exists(next_txn))
          return next_txn;
      end
      return -1;
    endfunction

    function int held_vdiff(line_t line);
      stamp_t difference;
      if (!cache.exists(line))
        return VDIFF_NONE;
      pts = later_of(pts, cache[line].wts);
      difference = pts - cache[line].wts;
      return difference <= 32'h7FE ? int'(difference) : VDIFF_NONE;
    endfunction

    function request_t make_request(int op, line_t line, int vdiff);
      request_t request;
      request.op = op;
      request.core = id;
      request.txn = take_txn();
      request.line = line;
      request.pts = pts;
      request.vdiff = vdiff;
      request.sends = 1;
      outstanding[request.txn] = request;
      if (op == OP_READ || op == OP_WRITE)
        busy[line] = 1;
      return request;
    endfunction

    // the owner gives up the line and keeps a shared copy up to its rts
    function request_t make_writeback(line_t line);
      request_t request;
      cache_entry entry;
      stamp_t difference;
      entry = cache[line];
      difference = entry.rts - entry.wts;
      request = make_request(OP_WRITEBACK, line, difference > 32'h7FE ? 'h7FE : int'(difference));
      request.pts = entry.rts;
      request.value = entry.value;
      outstanding[request.txn] = request;
      entry.owned = 0;
      writeback_busy[line] = 1;
      return request;
    endfunction

    function void install(line_t line, bit owned, stamp_t wts, stamp_t rts, longint value);
      if (!cache.exists(line)) begin
        cache[line] = new();
        order.push_back(line);
      end
      cache[line].owned = owned;
      cache[line].wts = wts;
      cache[line].rts = rts;
      cache[line].value = value;
      while (order.size() > capacity) begin
        line_t victim;
        victim = order.pop_front();
        if (!cache.exists(victim))
          continue;
        if (busy.exists(victim) || writeback_busy.exists(victim)) begin
          order.push_back(victim);
          break;
        end
        if (cache[victim].owned)
          urgent.push_back(make_writeback(victim));
        cache.delete(victim);
      end
    endfunction

    function void load_local(line_t line);
      cache_entry entry;
      stamp_t at;
      entry = cache[line];
      at = later_of(pts, entry.wts);
      pts = at;
      if (entry.owned)
        entry.rts = later_of(entry.rts, at);
      model.record_read(id, line, at, entry.value);
      loads++;
    endfunction

    function void store_local(line_t line);
      cache_entry entry;
      stamp_t at;
      entry = cache[line];
      at = later_of(pts, entry.rts + 1);
      entry.value = model.record_store(id, line, at);
      entry.wts = at;
      entry.rts = at;
      pts = at;
      stores++;
    endfunction

    // returns 1 with a request, 0 when the action was done locally or must wait
    function int perform(action_t action, output request_t request);
      line_t line;
      cache_entry entry;
      line = action.line;
      if (action.kind == ACT_TICK) begin
        pts = action.jump ? action.at : pts + 32'(action.step);
        return 0;
      end
      if (busy.exists(line) || writeback_busy.exists(line))
        return -1;
      if (action.jump)
        pts = action.at;
      else
        pts = pts + 32'(action.step);
      entry = cache.exists(line) ? cache[line] : null;
      case (action.kind)
        ACT_LOAD: begin
          if (entry != null && (entry.owned || !is_after(later_of(pts, entry.wts), entry.rts))) begin
            load_local(line);
            return 0;
          end
          if (entry != null)
            renewals++;
          request = make_request(OP_READ, line, held_vdiff(line));
          return 1;
        end
        ACT_STORE: begin
          if (entry != null && entry.owned) begin
            store_local(line);
            return 0;
          end
          request = make_request(OP_WRITE, line, held_vdiff(line));
          return 1;
        end
        ACT_EVICT: begin
          if (entry != null && entry.owned) begin
            request = make_writeback(line);
            return 1;
          end
          if (entry != null)
            cache.delete(line);
          return 0;
        end
        default: begin
          request = make_request(action.op, line, action.vdiff);
          request.raw = 1;
          if (action.op == OP_WRITEBACK)
            request.value = model.current_value(line);
          outstanding[request.txn] = request;
          return 1;
        end
      endcase
    endfunction

    function action_t random_action();
      action_t action;
      int roll;
      roll = $urandom_range(99);
      action.line = pool[$urandom_range(pool.size() - 1)];

      // spread evenly: each channel walks the banks in turn, half a turn apart
      if (rotate_banks) begin
        int per_bank;
        per_bank = pool.size() / 8;
        action.line = pool[bank_rotation[channel] * per_bank + $urandom_range(per_bank - 1)];
      end
      action.step = $urandom_range(pts_step);
      action.kind = roll < write_percent ? ACT_STORE : roll < write_percent + evict_percent ? ACT_EVICT : ACT_LOAD;
      return action;
    endfunction

    function bit next_request(output request_t request);
      if (resend.size() > 0 && resend_at[0] <= cycle) begin
        request = resend.pop_front();
        void'(resend_at.pop_front());
        request.sends++;
        outstanding[request.txn] = request;
        return 1;
      end
      if (urgent.size() > 0) begin
        request = urgent.pop_front();
        return 1;
      end
      if (outstanding.size() >= max_outstanding)
        return 0;
      for (int attempt = 0; attempt < 4; attempt++) begin
        action_t action;
        int result;
        if (script.size() > 0)
          action = script[0];
        else if (random_traffic && pool.size() > 0)
          action = random_action();
        else
          return 0;
        result = perform(action, request);
        if (result < 0)
          return 0;
        if (script.size() > 0)
          void'(script.pop_front());
        else if (result > 0 && rotate_banks)
          bank_rotation[channel] = (bank_rotation[channel] + 1) % 8;
        if (result > 0)
          return 1;
      end
      return 0;
    endfunction

    function void recall(int op, line_t line);
      if (keep_recalls) begin
        kept.push_back(line);
        return;
      end
      if (busy.exists(line)) begin
        held.push_back(line);
        recalls_held++;
        return;
      end
      if (cache.exists(line) && cache[line].owned)
        urgent.push_back(make_writeback(line));
      else
        recalls_dropped++;
    endfunction

    // recalls kept back by a directed case are answered as if they had just arrived
    function void answer_kept();
      keep_recalls = 0;
      while (kept.size() > 0)
        recall(RECALL, kept.pop_front());
    endfunction

    function void release_held(line_t line);
      line_t keep[$];
      foreach (held[i])
        if (held[i] != line)
          keep.push_back(held[i]);
        else if (cache.exists(line) && cache[line].owned)
          urgent.push_back(make_writeback(line));
        else
          recalls_dropped++;
      held = keep;
    endfunction

    function void respond(request_t request, response_t response, longint value);
      line_t line;
      string name;
      line = request.line;
      name = $sformatf("core %0d txn %0d %s", id, request.txn, line_name(line));
      outstanding.delete(request.txn);
      case (response.op)
        RETRY: begin
          outstanding[request.txn] = request;
          resend.push_back(request);
          resend_at.push_back(cycle + $urandom_range(1, 4));
          retried++;
        end
        WB_ACK: begin
          writeback_busy.delete(line);
          expect_true(response.data || request.raw,
                      {"writeback of an owned line dropped: ", name});
        end
        GRANT_S: begin
          if (!response.data) begin
            if (!cache.exists(line)) begin
              fail({"renewal granted to a core that holds no copy: ", name});
              busy.delete(line);
              return;
            end
            value = cache[line].value;
          end
          model.check_lease(id, line, response.rts, value);
          install(line, 0, response.wts, response.rts, value);
          if (!is_after(later_of(pts, response.wts), response.rts))
            load_local(line);
          busy.delete(line);
          release_held(line);
        end
        GRANT_E: begin
          if (!response.data) begin
            if (!cache.exists(line)) begin
              fail({"upgrade granted to a core that holds no copy: ", name});
              busy.delete(line);
              return;
            end
            value = cache[line].value;
          end
          expect_true(model.is_current(line, value),
                      $sformatf("%s: write grant with version %0d of line %h, not the current one", name,
                                version_of_value(value), line_of_value(value)));
          install(line, 1, response.wts, response.rts, value);
          store_local(line);
          busy.delete(line);
          release_held(line);
        end
        default: busy.delete(line);
      endcase
    endfunction
  endclass

  core_agent cores[CORES];

  // class methods are not inlined at each call, which keeps the simulator build small
  class core_group;
    static function void pools(int first, int last, int lines_per_bank, int sets_per_bank, int tag_base);
      for (int i = first; i <= last; i++) begin
        cores[i].pool.delete();
        for (int bank = 0; bank < 8; bank++)
          for (int line = 0; line < lines_per_bank; line++)
            cores[i].pool.push_back(make_line(22'(tag_base + line / sets_per_bank),
                                              8'((line % sets_per_bank) * 3), bank));
      end
    endfunction

    static function void random(int first, int last, int writes, int evicts, int step, int outstanding);
      for (int i = first; i <= last; i++) begin
        cores[i].write_percent = writes;
        cores[i].evict_percent = evicts;
        cores[i].pts_step = step;
        cores[i].max_outstanding = outstanding;
        cores[i].random_traffic = 1;
      end
    endfunction

    static function void stop();
      for (int i = 0; i < CORES; i++)
        cores[i].random_traffic = 0;
    endfunction

    static function void warm(int first, int last);
      for (int i = 0; i < cores[first].pool.size(); i++) begin
        action_t action;
        action.kind = ACT_LOAD;
        action.line = cores[first].pool[i];
        action.step = 1;
        cores[first + i % (last - first + 1)].script.push_back(action);
      end
    endfunction
  endclass

  function automatic void build_cores();
    foreach (cores[i])
      cores[i] = new(i);
  endfunction

  function automatic bit all_idle();
    foreach (cores[i])
      if (!cores[i].idle())
        return 0;
    return 1;
  endfunction

endpackage
