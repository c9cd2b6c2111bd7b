module bank_walk
  import boyle_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  // slice time updates
  input  logic                ltime_load,
  input  logic                mtime_load,
  input  logic [TIME_W-1:0]   update_time,
  input  logic                lease_load,

  // lookup events
  input  logic                lookup_busy,
  input  logic                step_issue,
  input  logic                step_done,
  input  logic                line_filled,
  input  logic                walk_request,
  input  logic [TIME_W-1:0]   walk_request_base,
  input  logic [OFFSET_W:0]   walk_request_offset,
  input  logic                mts_raise,
  input  logic [TIME_W-1:0]   mts_raise_base,
  input  logic [OFFSET_W-1:0] mts_raise_offset,
  input  logic                mts_beat_sent,

  output logic                clearing,
  output logic                walking,
  output logic [SET_W-1:0]    pointer,
  output logic                step_forced,
  output logic                hold_requests,
  output logic [TIME_W-1:0]   base,
  output logic [TIME_W-1:0]   new_base,
  output logic [OFFSET_W:0]   delta_negated,
  output logic [TIME_W-1:0]   ltime,
  output logic [TIME_W-1:0]   fill_time,
  output logic [OFFSET_W-1:0] lease,
  output logic [TIME_W-1:0]   mts,
  output logic                mts_beat_due
);

  localparam logic [TIME_W-1:0] HALF_RANGE = TIME_W'(32'h8000);
  localparam logic [TIME_W-1:0] STALE_LAG = TIME_W'(32'h4000_0000);
  localparam logic [OFFSET_W-1:0] LEASE_RESET = OFFSET_W'(10);

  logic [TIME_W-1:0] mtime;
  logic              empty;
  logic              load_pending;
  logic              load_apply;
  logic              starting;
  logic              walk_begin;
  logic              walk_needed;
  logic [5:0]        idle_count;

  logic              pending_valid;
  logic [TIME_W-1:0] pending_base;
  logic              request_valid_q;
  logic [TIME_W-1:0] request_base_q;
  logic [OFFSET_W:0] request_offset_q;
  logic              raise_valid_q;
  logic [TIME_W-1:0] raise_base_q;
  logic [OFFSET_W-1:0] raise_offset_q;

  logic              candidate_valid;
  logic [TIME_W-1:0] candidate;
  logic [OFFSET_W+1:0] offset_below_half;
  logic              stale_q;
  logic [TIME_W-1:0] stale_candidate;
  logic [TIME_W-1:0] base_lag;
  logic [TIME_W-1:0] mts_lag;
  logic              stale;
  logic              fold_valid;
  logic [TIME_W-1:0] fold_base;
  logic [TIME_W-1:0] raise_time;
  logic [TIME_W-1:0] mts_raised;
  logic [TIME_W-1:0] mts_next;
  logic [TIME_W-1:0] delta_full;

  // slice times and lease
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ltime <= '0;
      mtime <= '0;
      lease <= LEASE_RESET;
    end else begin
      if (ltime_load) begin
        ltime <= update_time;
      end
      if (mtime_load) begin
        mtime <= update_time;
      end
      if (lease_load) begin
        lease <= update_time[OFFSET_W-1:0];
      end
    end
  end

  // walk requests from the lookup and from a stale base, each registered once before the fold
  assign base_lag = ltime - base;
  assign mts_lag = ltime - mts;
  assign stale = !clearing && !walking && !starting && !pending_valid && !request_valid_q && !candidate_valid
              && ((!base_lag[TIME_W-1] && base_lag >= STALE_LAG) || (!mts_lag[TIME_W-1] && mts_lag >= STALE_LAG));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_q <= 1'b0;
      candidate_valid <= 1'b0;
      stale_q <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      request_valid_q <= walk_request;
      candidate_valid <= request_valid_q;
      stale_q <= stale;
      pending_valid <= fold_valid;
    end
  end

  // the offset less half the range, as a signed value, so the candidate takes one wide add
  assign offset_below_half = {1'b0, request_offset_q} - {2'b00, HALF_RANGE[OFFSET_W-1:0]};

  always_ff @(posedge clk) begin
    if (walk_request) begin
      request_base_q <= walk_request_base;
      request_offset_q <= walk_request_offset;
    end
    if (request_valid_q) begin
      candidate <= request_base_q + {{(TIME_W-OFFSET_W-2){offset_below_half[OFFSET_W+1]}}, offset_below_half};
    end
    stale_candidate <= ltime - HALF_RANGE;
  end

  // a stale base is folded in only when nothing else is kept, since it is checked again every cycle
  always_comb begin
    fold_valid = pending_valid && !walk_begin;
    fold_base = pending_base;
    if (candidate_valid) begin
      fold_base = fold_valid ? time_max(pending_base, candidate) : candidate;
      fold_valid = 1'b1;
    end else if (stale_q && !fold_valid) begin
      fold_base = stale_candidate;
      fold_valid = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      pending_base <= fold_base;
    end
  end

  // clear after reset, then walks
  assign delta_full = new_base - base;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      walking <= 1'b0;
      starting <= 1'b0;
      pointer <= '0;
    end else if (clearing) begin
      pointer <= pointer + 1'b1;
      if (pointer == '1) begin
        clearing <= 1'b0;
      end
    end else if (starting) begin
      starting <= 1'b0;
      walking <= walk_needed;
    end else if (walking) begin
      if (step_done) begin
        pointer <= pointer + 1'b1;
        if (pointer == '1) begin
          walking <= 1'b0;
        end
      end
    end else if (walk_begin) begin
      starting <= 1'b1;
    end
  end

  // a kept trigger that is no longer ahead of the base only raises mts
  assign walk_begin = !clearing && !walking && !starting && pending_valid;

  always_ff @(posedge clk) begin
    if (walk_begin) begin
      new_base <= pending_base;
      walk_needed <= time_after(pending_base, base);
    end
    if (starting) begin
      delta_negated <= (delta_full[TIME_W-1:OFFSET_W] != '0) ? {1'b1, OFFSET_W'(0)} : -{1'b0, delta_full[OFFSET_W-1:0]};
    end
  end

  // a step is forced after 64 cycles without one
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_count <= '0;
    end else if (!walking || step_issue) begin
      idle_count <= '0;
    end else if (!step_forced) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  assign step_forced = walking && idle_count == '1;

  // base and an empty bank's load from MTIME
  assign load_apply = load_pending && !lookup_busy && !walking && !starting;
  assign hold_requests = load_pending && !walking && !starting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base <= '0;
      empty <= 1'b1;
      load_pending <= 1'b0;
    end else begin
      if (walking && step_done && pointer == '1) begin
        base <= new_base;
      end else if (load_apply) begin
        base <= mtime;
      end
      if (line_filled) begin
        empty <= 1'b0;
      end
      if (line_filled || clearing) begin
        load_pending <= 1'b0;
      end else if (mtime_load && empty) begin
        load_pending <= 1'b1;
      end else if (load_apply) begin
        load_pending <= 1'b0;
      end
    end
  end

  // mts is raised one edge after the lookup, with the fill time kept beside it
  assign raise_time = raise_base_q + TIME_W'(raise_offset_q);
  assign mts_raised = raise_valid_q ? time_max(mts, raise_time) : mts;

  always_comb begin
    mts_next = mts_raised;
    if (starting) begin
      mts_next = time_max(mts_raised, new_base);
    end
    if (load_apply) begin
      mts_next = mtime;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      raise_valid_q <= 1'b0;
    end else begin
      raise_valid_q <= mts_raise;
    end
  end

  always_ff @(posedge clk) begin
    if (mts_raise) begin
      raise_base_q <= mts_raise_base;
      raise_offset_q <= mts_raise_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mts <= '0;
      fill_time <= '0;
      mts_beat_due <= 1'b0;
    end else begin
      mts <= mts_next;
      fill_time <= time_max(mts_next, mtime);
      if (clearing && pointer == '1) begin
        mts_beat_due <= 1'b1;
      end else if (starting && walk_needed) begin
        mts_beat_due <= 1'b1;
      end else if (walking && step_done && pointer == '1) begin
        mts_beat_due <= 1'b1;
      end else if (!load_apply && mts_next != mts) begin
        mts_beat_due <= 1'b1;
      end else if (mts_beat_sent) begin
        mts_beat_due <= 1'b0;
      end
    end
  end

endmodule
