module bank_update
  import boyle_pkg::*;
(
  // lookup in its write cycle
  input  logic                  stage_valid,
  input  logic                  stage_walk,
  input  logic                  stage_replay,
  input  link_req_t             stage_request,
  input  logic [SET_W-1:0]      stage_set,
  input  logic [TIME_W-1:0]     stage_base,
  input  logic [TIME_W-OFFSET_W-1:0] stage_base_high_next,
  input  logic                  pts_lease_fits,
  input  logic [OFFSET_W-1:0]   pts_lease_offset,
  input  logic                  version_valid,
  input  logic [OFFSET_W-1:0]   version_offset,
  input  logic                  owner_rts_fits,
  input  logic [OFFSET_W-1:0]   owner_rts_offset,
  input  logic [OFFSET_W-1:0]   owner_wts_offset,
  input  logic [OFFSET_W:0]     ltime_offset,
  input  logic [TIME_W-1:0]     fill_time,
  input  logic [OFFSET_W-1:0]   lease,
  input  logic [OFFSET_W:0]     delta_negated,

  // set as read
  input  tag_entry_t            tags [WAYS],
  input  time_entry_t           times [WAYS],

  // recall buffer search
  input  logic                  line_parked,
  input  logic                  line_ready,
  input  logic                  line_flush,
  input  logic [WAYS-1:0]       pending_ways,
  input  logic                  buffer_full,

  output logic                  update_done,
  output logic                  step_done,
  output logic                  line_filled,

  // set to write
  output logic                  tag_write,
  output logic                  time_write,
  output tag_entry_t            tag_write_data [WAYS],
  output time_entry_t           time_write_data [WAYS],

  // result beats
  output logic                  push_first,
  output logic [LINK_RES_W-1:0] first_beat,
  output logic                  push_second,
  output logic [LINK_RES_W-1:0] second_beat,
  output logic                  parity_report,
  output logic [WAY_W-1:0]      parity_way,
  output logic [TAG_W-1:0]      parity_tag,

  // recall buffer update
  output logic                  park,
  output logic                  park_replay,
  output logic [TAG_W-1:0]      park_key_tag,
  output logic [WAY_W-1:0]      park_way,
  output logic                  park_way_valid,
  output logic [CORE_W-1:0]     park_owner,
  output logic                  park_flush,
  output logic                  park_recall,
  output logic                  park_ready,
  output logic                  release_entry,
  output logic                  line_accept,
  output logic                  line_hold,

  // walk and mts
  output logic                  walk_request,
  output logic [TIME_W-1:0]     walk_request_base,
  output logic [OFFSET_W:0]     walk_request_offset,
  output logic                  mts_raise,
  output logic [TIME_W-1:0]     mts_raise_base,
  output logic [OFFSET_W-1:0]   mts_raise_offset
);

  localparam logic [OFFSET_W-1:0] WALK_MARK = OFFSET_W'(16'hC000);

  typedef enum logic [3:0] {
    OUT_NONE,
    OUT_NACK,
    OUT_RETRY,
    OUT_PARK_BEHIND,
    OUT_PARK_OWNED,
    OUT_PARK_VICTIM,
    OUT_READ_HIT,
    OUT_WRITE_HIT,
    OUT_FILL,
    OUT_WB_ACCEPT,
    OUT_WB_FLUSH,
    OUT_WB_OTHER,
    OUT_WB_ABSENT
  } outcome_t;

  outcome_t            outcome;
  logic                time_failed;
  logic                is_read;
  logic                is_writeback;
  logic                is_illegal;
  logic                read_done;

  logic [WAYS-1:0]     tag_equal;
  logic [WAYS-1:0]     hit_way;
  logic [WAYS-1:0]     flushed_way;
  logic [WAYS-1:0]     bad_way;
  logic                hit;
  logic [WAY_W-1:0]    hit_index;
  logic [1:0]          hit_state;
  logic [CORE_W-1:0]   hit_owner;
  logic [OFFSET_W:0]   hit_wts_lease;
  logic [OFFSET_W-1:0] hit_read_rts;
  logic [OFFSET_W-1:0] hit_read_lease;
  logic [OFFSET_W-1:0] hit_current_lease;
  logic                hit_version_match;

  logic [OFFSET_W:0]   wts_lease [WAYS];
  logic [OFFSET_W-1:0] read_rts [WAYS];
  logic [OFFSET_W-1:0] read_lease [WAYS];
  logic [OFFSET_W-1:0] current_lease [WAYS];
  logic [WAYS-1:0]     version_match;
  logic [OFFSET_W:0]   wts_low_sum [WAYS];
  logic [OFFSET_W:0]   hit_wts_low_sum;
  logic [TIME_W-1:0]   hit_wts_time;
  logic [TIME_W-1:0]   fill_wts_time;

  logic [WAYS-1:0]     victim;
  logic                victim_found;
  logic                victim_owned;
  logic                victim_shared;
  logic [WAY_W-1:0]    victim_index;
  tag_entry_t          victim_tag;
  logic [OFFSET_W-1:0] victim_rts;

  logic [TIME_W-1:0]   fill_difference;
  logic                fill_fits;
  logic [OFFSET_W-1:0] fill_offset;
  logic [OFFSET_W:0]   fill_lease_sum;
  logic                fill_read_fits;
  logic [OFFSET_W-1:0] fill_read_rts;
  logic [OFFSET_W-1:0] fill_rts;

  tag_entry_t          new_entry;
  logic [OFFSET_W:0]   wts_stepped [WAYS];
  logic [OFFSET_W:0]   rts_stepped [WAYS];
  link_response_t      response;
  link_command_t       command;

  assign is_read = stage_request.op == BOP_READ;
  assign is_writeback = stage_request.op == BOP_WRITEBACK;
  assign is_illegal = stage_request.op == BOP_ILLEGAL;
  assign read_done = stage_valid && (stage_walk || !is_illegal);

  // way compare and parity
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      tag_equal[i] = tags[i].tag == stage_request.tag;
      hit_way[i] = (tags[i].state == ST_SHARED || tags[i].state == ST_EXCLUSIVE) && tag_equal[i];
      flushed_way[i] = tags[i].state == ST_FLUSHED && tag_equal[i];
      bad_way[i] = ^tags[i];
    end
  end

  assign hit = |hit_way;

  // read update of every way, so that only the hit select follows the compare
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      logic rts_first;
      logic rts_over_pts;
      logic wts_over_pts;
      wts_lease[i] = {1'b0, times[i].wts} + {1'b0, lease};
      rts_first = {1'b0, times[i].rts} >= wts_lease[i];
      rts_over_pts = times[i].rts >= pts_lease_offset;
      wts_over_pts = wts_lease[i] >= {1'b0, pts_lease_offset};
      current_lease[i] = times[i].rts - times[i].wts;
      if (rts_first && rts_over_pts) begin
        read_rts[i] = times[i].rts;
        read_lease[i] = current_lease[i];
      end else if (!rts_first && wts_over_pts) begin
        read_rts[i] = wts_lease[i][OFFSET_W-1:0];
        read_lease[i] = lease;
      end else begin
        read_rts[i] = pts_lease_offset;
        read_lease[i] = pts_lease_offset - times[i].wts;
      end
      version_match[i] = version_valid && times[i].wts == version_offset;
      wts_low_sum[i] = {1'b0, stage_base[OFFSET_W-1:0]} + {1'b0, times[i].wts};
    end
  end

  always_comb begin
    hit_index = '0;
    hit_state = '0;
    hit_owner = '0;
    hit_wts_lease = '0;
    hit_read_rts = '0;
    hit_read_lease = '0;
    hit_current_lease = '0;
    hit_version_match = 1'b0;
    hit_wts_low_sum = '0;
    for (int i = 0; i < WAYS; i++) begin
      if (hit_way[i]) begin
        hit_wts_low_sum = hit_wts_low_sum | wts_low_sum[i];
        hit_index = hit_index | WAY_W'(i);
        hit_state = hit_state | tags[i].state;
        hit_owner = hit_owner | tags[i].owner;
        hit_wts_lease = hit_wts_lease | wts_lease[i];
        hit_read_rts = hit_read_rts | read_rts[i];
        hit_read_lease = hit_read_lease | read_lease[i];
        hit_current_lease = hit_current_lease | current_lease[i];
        hit_version_match = hit_version_match | version_match[i];
      end
    end
  end

  // base plus the hit way's wts, with the low half added in every way and the carry chosen last
  assign hit_wts_time = {hit_wts_low_sum[OFFSET_W] ? stage_base_high_next : stage_base[TIME_W-1:OFFSET_W],
                         hit_wts_low_sum[OFFSET_W-1:0]};

  // victim
  bank_victim u_victim (
    .tags          (tags),
    .times         (times),
    .pending_ways  (pending_ways),
    .flushed_ways  (flushed_way),
    .ltime_offset  (ltime_offset),
    .victim        (victim),
    .victim_found  (victim_found),
    .victim_owned  (victim_owned),
    .victim_shared (victim_shared)
  );

  always_comb begin
    victim_index = '0;
    victim_tag = '0;
    victim_rts = '0;
    for (int i = 0; i < WAYS; i++) begin
      if (victim[i]) begin
        victim_index = victim_index | WAY_W'(i);
        victim_tag = victim_tag | tags[i];
        victim_rts = victim_rts | times[i].rts;
      end
    end
  end

  // fill times
  assign fill_difference = fill_time - stage_base;
  assign fill_fits = fill_difference[TIME_W-1] || fill_difference[TIME_W-2:OFFSET_W] == '0;
  assign fill_offset = fill_difference[TIME_W-1] ? '0 : fill_difference[OFFSET_W-1:0];
  assign fill_lease_sum = {1'b0, fill_offset} + {1'b0, lease};
  assign fill_read_fits = fill_fits && !fill_lease_sum[OFFSET_W] && pts_lease_fits;
  assign fill_read_rts = (fill_lease_sum[OFFSET_W-1:0] >= pts_lease_offset) ? fill_lease_sum[OFFSET_W-1:0] : pts_lease_offset;
  assign fill_rts = is_read ? fill_read_rts : fill_offset;
  assign fill_wts_time = fill_difference[TIME_W-1] ? stage_base : fill_time;

  // outcome
  always_comb begin
    outcome = OUT_NONE;
    time_failed = 1'b0;
    if (!stage_valid || stage_walk) begin
      outcome = OUT_NONE;
    end else if (is_illegal) begin
      outcome = OUT_NACK;
    end else if (is_writeback) begin
      if (hit && hit_state == ST_EXCLUSIVE && hit_owner == stage_request.core) begin
        if (line_flush) begin
          outcome = OUT_WB_FLUSH;
        end else if (!owner_rts_fits) begin
          outcome = OUT_RETRY;
          time_failed = 1'b1;
        end else begin
          outcome = OUT_WB_ACCEPT;
        end
      end else if (hit) begin
        outcome = OUT_WB_OTHER;
      end else begin
        outcome = OUT_WB_ABSENT;
      end
    end else if (line_parked && !stage_replay) begin
      outcome = buffer_full ? OUT_RETRY : OUT_PARK_BEHIND;
    end else if (hit && hit_state == ST_EXCLUSIVE) begin
      outcome = (buffer_full && !stage_replay) ? OUT_RETRY : OUT_PARK_OWNED;
    end else if (hit) begin
      if (!is_read) begin
        outcome = OUT_WRITE_HIT;
      end else if (pts_lease_fits && !hit_wts_lease[OFFSET_W]) begin
        outcome = OUT_READ_HIT;
      end else begin
        outcome = OUT_RETRY;
        time_failed = 1'b1;
      end
    end else if (!victim_found) begin
      outcome = OUT_RETRY;
    end else if (victim_owned) begin
      outcome = (buffer_full && !stage_replay) ? OUT_RETRY : OUT_PARK_VICTIM;
    end else if (is_read ? fill_read_fits : fill_fits) begin
      outcome = OUT_FILL;
    end else begin
      outcome = OUT_RETRY;
      time_failed = 1'b1;
    end
  end

  // a time that cannot be held starts a walk from it, and so does a stored rts past the mark
  always_comb begin
    walk_request = 1'b0;
    walk_request_base = stage_base;
    walk_request_offset = '0;
    case (outcome)
      OUT_RETRY: begin
        walk_request = time_failed;
        if (is_writeback || (is_read && !pts_lease_fits)) begin
          walk_request_base = stage_request.pts;
          walk_request_offset = is_writeback ? '0 : {1'b0, lease};
        end else if (hit) begin
          walk_request_offset = hit_wts_lease;
        end else if (!fill_fits) begin
          walk_request_base = fill_time;
          walk_request_offset = is_read ? {1'b0, lease} : '0;
        end else begin
          walk_request_offset = fill_lease_sum;
        end
      end
      OUT_READ_HIT: begin
        walk_request = hit_read_rts > WALK_MARK;
        walk_request_offset = {1'b0, hit_read_rts};
      end
      OUT_FILL: begin
        walk_request = fill_rts > WALK_MARK;
        walk_request_offset = {1'b0, fill_rts};
      end
      OUT_WB_ACCEPT: begin
        walk_request = owner_rts_offset > WALK_MARK;
        walk_request_offset = {1'b0, owner_rts_offset};
      end
      default: begin
        walk_request = 1'b0;
      end
    endcase
  end

  // mts takes a shared victim's rts or a flushed line's returned rts
  assign mts_raise = (outcome == OUT_FILL && victim_shared) || outcome == OUT_WB_FLUSH;
  assign mts_raise_base = (outcome == OUT_WB_FLUSH) ? stage_request.pts : stage_base;
  assign mts_raise_offset = (outcome == OUT_WB_FLUSH) ? '0 : victim_rts;

  assign update_done = stage_valid;
  assign step_done = stage_valid && stage_walk;
  assign line_filled = outcome == OUT_FILL;

  // new tag entry, which depends on the request alone
  always_comb begin
    new_entry = '0;
    new_entry.tag = stage_request.tag;
    if (is_writeback) begin
      new_entry.state = line_flush ? ST_FLUSHED : ST_SHARED;
    end else if (is_read) begin
      new_entry.state = ST_SHARED;
    end else begin
      new_entry.state = ST_EXCLUSIVE;
      new_entry.owner = stage_request.core;
    end
    new_entry.parity = ^{new_entry.tag, new_entry.state, new_entry.owner};
  end

  // walk step, one add a time with the borrow as the saturation
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      wts_stepped[i] = {1'b0, times[i].wts} + delta_negated;
      rts_stepped[i] = {1'b0, times[i].rts} + delta_negated;
    end
  end

  // every word read is written back, changed or not
  assign tag_write = read_done;
  assign time_write = read_done;

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      tag_write_data[i] = tags[i];
      time_write_data[i] = times[i];
      if (stage_walk) begin
        time_write_data[i].wts = wts_stepped[i][OFFSET_W] ? '0 : wts_stepped[i][OFFSET_W-1:0];
        time_write_data[i].rts = rts_stepped[i][OFFSET_W] ? '0 : rts_stepped[i][OFFSET_W-1:0];
      end
      case (outcome)
        OUT_READ_HIT: begin
          if (hit_way[i]) begin
            time_write_data[i].rts = read_rts[i];
          end
        end
        OUT_WRITE_HIT: begin
          if (hit_way[i]) begin
            tag_write_data[i] = new_entry;
          end
        end
        OUT_FILL: begin
          if (victim[i]) begin
            tag_write_data[i] = new_entry;
            time_write_data[i].wts = fill_offset;
            time_write_data[i].rts = fill_rts;
          end
        end
        OUT_WB_ACCEPT: begin
          if (hit_way[i]) begin
            tag_write_data[i] = new_entry;
            time_write_data[i].wts = owner_wts_offset;
            time_write_data[i].rts = owner_rts_offset;
          end
        end
        OUT_WB_FLUSH: begin
          if (hit_way[i]) begin
            tag_write_data[i] = new_entry;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // parity report of the lowest bad entry
  always_comb begin
    parity_way = '0;
    parity_tag = '0;
    for (int i = WAYS - 1; i >= 0; i--) begin
      if (bad_way[i]) begin
        parity_way = WAY_W'(i);
        parity_tag = tags[i].tag;
      end
    end
  end

  assign parity_report = read_done && |bad_way;

  // result beats
  always_comb begin
    response = '0;
    response.kind = LRES_RESPONSE;
    response.channel = stage_request.channel;
    response.core = stage_request.core;
    response.txn = stage_request.txn;
    response.set = stage_set;
    command = '0;
    command.channel = stage_request.channel;
    command.set = stage_set;
    command.tag = stage_request.tag;
    command.kind = LRES_WB_ACCEPT;
    command.way = hit_index;
    case (outcome)
      OUT_NACK: begin
        response.op = XRS_NACK;
      end
      OUT_RETRY: begin
        response.op = XRS_RETRY;
      end
      OUT_READ_HIT: begin
        response.op = XRS_GRANT_S;
        response.wts = hit_wts_time;
        response.lease = hit_read_lease;
        response.data = !hit_version_match;
        response.read_command = !hit_version_match;
        response.way = hit_index;
      end
      OUT_WRITE_HIT: begin
        response.op = XRS_GRANT_E;
        response.wts = hit_wts_time;
        response.lease = hit_current_lease;
        response.data = !hit_version_match;
        response.read_command = !hit_version_match;
        response.way = hit_index;
      end
      OUT_FILL: begin
        response.op = is_read ? XRS_GRANT_S : XRS_GRANT_E;
        response.wts = fill_wts_time;
        response.lease = fill_rts - fill_offset;
        response.data = 1'b1;
        response.way = victim_index;
        command.kind = LRES_FILL;
        command.way = victim_index;
      end
      OUT_WB_ACCEPT, OUT_WB_FLUSH: begin
        response.op = XRS_WB_ACK;
        response.data = 1'b1;
      end
      OUT_WB_OTHER, OUT_WB_ABSENT: begin
        response.op = XRS_WB_ACK;
      end
      default: begin
      end
    endcase
  end

  assign push_second = outcome == OUT_FILL || outcome == OUT_WB_ACCEPT || outcome == OUT_WB_FLUSH;
  assign push_first = push_second || outcome == OUT_NACK || outcome == OUT_RETRY || outcome == OUT_READ_HIT
                   || outcome == OUT_WRITE_HIT || outcome == OUT_WB_OTHER || outcome == OUT_WB_ABSENT;
  assign first_beat = push_second ? LINK_RES_W'(command) : LINK_RES_W'(response);
  assign second_beat = response;

  // recall buffer
  assign park = !stage_replay && (outcome == OUT_PARK_BEHIND || outcome == OUT_PARK_OWNED || outcome == OUT_PARK_VICTIM);
  assign park_replay = stage_replay && (outcome == OUT_PARK_OWNED || outcome == OUT_PARK_VICTIM);
  assign release_entry = stage_valid && stage_replay && !park_replay;
  assign line_accept = outcome == OUT_WB_ACCEPT || outcome == OUT_WB_FLUSH;
  // a replay that parks again holds the requests parked behind it for its line until it completes
  assign line_hold = stage_replay && (outcome == OUT_PARK_OWNED || outcome == OUT_PARK_VICTIM);

  // the way also goes to the entries waiting on the line, so that their marks follow it
  always_comb begin
    park_key_tag = stage_request.tag;
    park_way = hit_index;
    park_way_valid = hit;
    park_owner = hit_owner;
    park_flush = 1'b0;
    park_recall = 1'b0;
    park_ready = 1'b0;
    case (outcome)
      OUT_PARK_BEHIND: begin
        park_ready = line_ready;
      end
      OUT_PARK_OWNED: begin
        park_recall = hit_owner != stage_request.core;
      end
      OUT_PARK_VICTIM: begin
        park_key_tag = victim_tag.tag;
        park_way = victim_index;
        park_way_valid = 1'b1;
        park_owner = victim_tag.owner;
        park_flush = 1'b1;
        park_recall = 1'b1;
      end
      OUT_FILL: begin
        park_way = victim_index;
        park_way_valid = 1'b1;
      end
      OUT_WB_FLUSH: begin
        park_way_valid = 1'b0;
      end
      default: begin
      end
    endcase
  end

endmodule
