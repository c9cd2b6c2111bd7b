module bank_recall_buffer
  import boyle_pkg::*;
#(
  parameter int DEPTH = boyle_pkg::RECALL_DEPTH,
  localparam int INDEX_W = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // search in the read cycle, held for the update cycle
  input  logic                search,
  input  logic [TAG_W-1:0]    search_tag,
  input  logic [SET_W-1:0]    search_set,
  input  logic                search_replay,
  input  logic [INDEX_W-1:0]  search_index,
  output logic                line_parked,
  output logic                line_ready,
  output logic                line_flush,
  output logic [WAYS-1:0]     pending_ways,
  output logic                full,

  // update at the write edge
  input  logic                park,
  input  logic                park_replay,
  input  logic [INDEX_W-1:0]  park_index,
  input  logic [TAG_W-1:0]    park_key_tag,
  input  logic [WAY_W-1:0]    park_way,
  input  logic                park_way_valid,
  input  logic [CORE_W-1:0]   park_owner,
  input  logic                park_flush,
  input  logic                park_recall,
  input  logic                park_ready,
  input  logic [LINK_REQ_W-3:0] park_request,
  input  logic                release_entry,
  input  logic [INDEX_W-1:0]  release_index,
  input  logic                line_accept,
  input  logic                line_hold,
  output logic                busy,

  // oldest ready entry
  output logic                replay_valid,
  output logic [INDEX_W-1:0]  replay_index,
  output link_req_t           replay_request,

  // recall to send
  output logic                recall_valid,
  output link_recall_t        recall,
  input  logic                recall_sent
);

  // a parked request without its link kind
  typedef struct packed {
    logic               channel;
    logic [1:0]         op;
    logic [CORE_W-1:0]  core;
    logic [TXN_W-1:0]   txn;
    logic [TAG_W-1:0]   tag;
    logic [SET_W-1:0]   set;
    logic [TIME_W-1:0]  pts;
    logic [VDIFF_W-1:0] vdiff;
  } parked_t;

  logic [DEPTH-1:0]   entry_valid;
  logic [DEPTH-1:0]   entry_ready;
  logic [DEPTH-1:0]   entry_due;
  logic [DEPTH-1:0]   entry_flush;
  typedef struct packed {
    logic [TAG_W-1:0]  key_tag;
    logic [CORE_W-1:0] owner;
    parked_t           request;
  } contents_t;

  contents_t          entry [DEPTH];
  logic [WAY_W-1:0]   entry_way [DEPTH];
  logic [DEPTH-1:0]   entry_holds;

  // older[i][j], i < j, is set when entry i came before entry j
  logic [DEPTH-1:0]   older [DEPTH];

  logic [DEPTH-1:0]   line_match;
  logic [INDEX_W-1:0] free_index;
  logic [DEPTH-1:0]   match_now;
  logic [DEPTH-1:0]   miss_match_now;
  logic [DEPTH-1:0]   set_match_now;
  logic [WAYS-1:0]    pending_now;
  logic [INDEX_W-1:0] free_now;
  logic [DEPTH-1:0]   replay_pick;
  logic [INDEX_W-1:0] replay_next;
  logic               replay_found;
  logic               park_q;
  logic               park_replay_q;
  logic               release_q;
  logic               accept_q;
  logic               hold_q;
  logic [TAG_W-1:0]   key_tag_q;
  logic [WAY_W-1:0]   way_q;
  logic               way_valid_q;
  logic [CORE_W-1:0]  owner_q;
  logic               flush_q;
  logic               recall_q;
  logic               ready_q;
  logic [DEPTH-1:0]   valid_next;
  logic [DEPTH-1:0]   ready_next;
  logic [DEPTH-1:0]   due_next;
  logic [DEPTH-1:0]   flush_next;
  logic [DEPTH-1:0]   candidate;
  logic [INDEX_W-1:0] recall_index;
  logic [INDEX_W-1:0] write_index;
  logic               write_entry;

  // search by the line each entry waits on, and for a miss parked under a flush also by its own line
  always_comb begin
    pending_now = '0;
    for (int i = 0; i < DEPTH; i++) begin
      logic other;
      other = !(search_replay && search_index == INDEX_W'(i));
      set_match_now[i] = entry_valid[i] && entry[i].request.set == search_set;
      match_now[i] = set_match_now[i] && entry[i].key_tag == search_tag && other;
      miss_match_now[i] = set_match_now[i] && entry_flush[i] && entry[i].request.tag == search_tag && other;
      if (set_match_now[i] && entry_holds[i]) begin
        pending_now[entry_way[i]] = 1'b1;
      end
    end
  end

  always_comb begin
    free_now = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_now = INDEX_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search) begin
      line_match <= match_now;
      line_parked <= |(match_now | miss_match_now);
      line_ready <= |((match_now | miss_match_now) & entry_ready);
      line_flush <= |(match_now & entry_flush & ~entry_ready);
      pending_ways <= pending_now;
      full <= &entry_valid;
      free_index <= free_now;
    end
  end

  // the lookup's update comes late from the SRAM read and the buffer is placed away from the
  // lookup, so the update is registered and applied one edge later, and the next lookup waits for it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      park_q <= 1'b0;
      park_replay_q <= 1'b0;
      release_q <= 1'b0;
      accept_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      park_q <= park;
      park_replay_q <= park_replay;
      release_q <= release_entry;
      accept_q <= line_accept;
      hold_q <= line_hold;
    end
  end

  always_ff @(posedge clk) begin
    key_tag_q <= park_key_tag;
    way_q <= park_way;
    way_valid_q <= park_way_valid;
    owner_q <= park_owner;
    flush_q <= park_flush;
    recall_q <= park_recall;
    ready_q <= park_ready;
  end

  assign busy = park_q || park_replay_q || release_q || accept_q || hold_q;

  // entry flags; a replay that completes wakes the requests parked behind it for its line
  assign write_entry = park_q || park_replay_q;
  assign write_index = park_replay_q ? park_index : free_index;

  always_comb begin
    valid_next = entry_valid;
    ready_next = entry_ready;
    due_next = entry_due;
    flush_next = entry_flush;
    for (int i = 0; i < DEPTH; i++) begin
      if (accept_q && line_match[i]) begin
        ready_next[i] = 1'b1;
        due_next[i] = 1'b0;
      end else if (release_q && line_match[i]) begin
        ready_next[i] = 1'b1;
      end else if (hold_q && line_match[i]) begin
        ready_next[i] = 1'b0;
      end
      if (recall_sent && recall_index == INDEX_W'(i)) begin
        due_next[i] = 1'b0;
      end
      if (write_entry && write_index == INDEX_W'(i)) begin
        valid_next[i] = 1'b1;
        ready_next[i] = ready_q;
        due_next[i] = recall_q;
        flush_next[i] = flush_q;
      end
      if (release_q && release_index == INDEX_W'(i)) begin
        valid_next[i] = 1'b0;
        ready_next[i] = 1'b0;
        due_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
      entry_due <= '0;
      entry_flush <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_ready <= ready_next;
      entry_due <= due_next;
      entry_flush <= flush_next;
    end
  end

  // way held by each entry's line, rewritten by every lookup that changes the line's entries.
  // a re-park under a new victim leaves the held entries waiting on its own line, which is absent.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_entry && write_index == INDEX_W'(i)) begin
        entry_way[i] <= way_q;
        entry_holds[i] <= way_valid_q;
      end else if ((accept_q || release_q || hold_q) && line_match[i]) begin
        entry_way[i] <= way_q;
        entry_holds[i] <= way_valid_q && !(hold_q && flush_q);
      end
    end
  end

  // entry contents, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_entry && write_index == INDEX_W'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    contents_t stored;

    always_ff @(posedge entry_clk) begin
      stored.key_tag <= key_tag_q;
      stored.owner <= owner_q;
      stored.request <= park_request;
    end

    assign entry[i] = stored;
  end

  // arrival order
  always_ff @(posedge clk) begin
    if (park_q) begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = i + 1; j < DEPTH; j++) begin
          if (INDEX_W'(j) == free_index) begin
            older[i][j] <= 1'b1;
          end else if (INDEX_W'(i) == free_index) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // oldest ready entry, chosen from the flags as they will be after this edge; an entry parked at
  // this edge is left out for a cycle because its arrival order is not yet recorded
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      candidate[i] = valid_next[i] && ready_next[i] && !(park_q && free_index == INDEX_W'(i));
    end
    for (int i = 0; i < DEPTH; i++) begin
      replay_pick[i] = candidate[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i && candidate[j] && older[j][i]) begin
          replay_pick[i] = 1'b0;
        end
        if (j > i && candidate[j] && !older[i][j]) begin
          replay_pick[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    replay_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (replay_pick[i]) begin
        replay_next = INDEX_W'(i);
      end
    end
  end

  // the choice is registered to keep the age compare off the SRAM address path
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_found <= 1'b0;
    end else begin
      replay_found <= |replay_pick;
    end
  end

  always_ff @(posedge clk) begin
    replay_index <= replay_next;
    replay_request <= {LREQ_REQUEST, entry[replay_next].request};
  end

  assign replay_valid = replay_found;

  // recalls, lowest entry first
  always_comb begin
    recall_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (entry_due[i]) begin
        recall_index = INDEX_W'(i);
      end
    end
  end

  assign recall_valid = |entry_due;

  always_comb begin
    recall = '0;
    recall.kind = LRES_RECALL;
    recall.op = entry_flush[recall_index] ? ORC_FLUSH : ORC_RECALL;
    recall.owner = entry[recall_index].owner;
    recall.set = entry[recall_index].request.set;
    recall.tag = entry[recall_index].key_tag;
  end

endmodule
